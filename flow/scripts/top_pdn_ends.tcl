# STRAP ENDS
# pdngen trims each M7 strap flush with its last cut, and its vias give the
# cuts no M7 enclosure across the strap: the V7 arrays fill the strap's
# width, and the V6 cuts from the rails fill a 0.288 um strap's width as one
# bar. Where such a cut ends a strap, the manual's rules of 11 nm on two
# opposite sides (V6.M7.EN.2, V7.M7.EN.1) have neither pair. This happens at
# the ends of the straps that pdngen's channel repair adds at the minimum
# width, 32 nm, in the strip (V7 cuts 3 nm from the end), and of the strap
# pieces in the middle channel (V6 bars flush with the end). We extend each
# M7 strap 11 nm past every V6 or V7 cut that it does not enclose by 11 nm
# on both sides across its length.
set pdn_ends_enclosure 11
set pdn_ends_block [ord::get_db_block]
set pdn_ends_tech [ord::get_db_tech]
set pdn_ends_m7 [$pdn_ends_tech findLayer M7]
set pdn_ends_dbu [$pdn_ends_tech getDbUnitsPerMicron]
set pdn_ends_margin [expr {round($pdn_ends_enclosure * $pdn_ends_dbu / 1000.0)}]
set pdn_ends_count 0

foreach pdn_ends_net_name {VDD VSS} {
  set pdn_ends_net [$pdn_ends_block findNet $pdn_ends_net_name]
  foreach pdn_ends_swire [$pdn_ends_net getSWires] {
    # Cuts on V6 and V7, in die coordinates
    set cuts {}
    set straps {}
    foreach sbox [$pdn_ends_swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        lassign [$sbox getViaXY] vx vy
        foreach box [$via getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {$layer eq "V6" || $layer eq "V7"} {
            lappend cuts [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
                               [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
          }
        }
      } elseif {[$sbox getTechLayer] eq $pdn_ends_m7} {
        lappend straps $sbox
      }
    }
    foreach strap $straps {
      set x0 [$strap xMin]
      set x1 [$strap xMax]
      set y0 [$strap yMin]
      set y1 [$strap yMax]
      set low $y0
      set high $y1
      foreach cut $cuts {
        lassign $cut cx0 cy0 cx1 cy1
        if {$cx1 <= $x0 || $cx0 >= $x1 || $cy1 <= $y0 || $cy0 >= $y1} {
          continue
        }
        if {$cx0 - $x0 >= $pdn_ends_margin && $x1 - $cx1 >= $pdn_ends_margin} {
          continue
        }
        set low [expr {min($low, $cy0 - $pdn_ends_margin)}]
        set high [expr {max($high, $cy1 + $pdn_ends_margin)}]
      }
      if {$low == $y0 && $high == $y1} {
        continue
      }
      set shape [$strap getWireShapeType]
      odb::dbSBox_destroy $strap
      odb::dbSBox_create $pdn_ends_swire $pdn_ends_m7 $x0 $low $x1 $high $shape
      incr pdn_ends_count
      puts "pdn_ends: $pdn_ends_net_name M7 strap at x [expr {double($x0) / $pdn_ends_dbu}] um, y [expr {double($y0) / $pdn_ends_dbu}] to [expr {double($y1) / $pdn_ends_dbu}] um now [expr {double($low) / $pdn_ends_dbu}] to [expr {double($high) / $pdn_ends_dbu}] um"
    }
  }
}
puts "pdn_ends: $pdn_ends_count M7 straps extended past their end cuts"

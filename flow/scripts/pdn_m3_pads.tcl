# M3 LANDING PADS
# The supply grid's via stacks from the M2 rails leave M3 pads 34 nm long
# in y: 90 by 34 nm under the lane's M5 straps, 18 by 34 nm in the top's
# stacks to M7. The design rule manual (M1-M3 section, S.2) keeps a shape's
# edge of 36 nm or less 25 nm from a longer edge, but the technology LEF
# gives the router that spacing only at line ends under 25 nm, and detailed
# routing runs M3 wires 21 nm beside the lane's pads and 23 nm beside the
# top's. We lay an M3 rectangle of the supply net over each such pad, 38 nm
# long in y, so that its sides count as long edges and the router's 18 nm
# meets the manual (S.1).
set pdn_pads_block [ord::get_db_block]
set pdn_pads_tech [ord::get_db_tech]
set pdn_pads_m3 [$pdn_pads_tech findLayer M3]
set pdn_pads_dbu [$pdn_pads_tech getDbUnitsPerMicron]
set pdn_pads_short [expr {round(0.036 * $pdn_pads_dbu)}]
set pdn_pads_long [expr {round(0.038 * $pdn_pads_dbu)}]
set pdn_pads_count 0

foreach pdn_pads_net_name {VDD VSS} {
  set pdn_pads_net [$pdn_pads_block findNet $pdn_pads_net_name]
  foreach pdn_pads_swire [$pdn_pads_net getSWires] {
    set pads {}
    foreach sbox [$pdn_pads_swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} {
        set via [$sbox getTechVia]
      }
      lassign [$sbox getViaXY] vx vy
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $pdn_pads_m3} {
          continue
        }
        set height [expr {[$box yMax] - [$box yMin]}]
        if {$height > $pdn_pads_short} {
          continue
        }
        set y0 [expr {$vy + ([$box yMin] + [$box yMax] - $pdn_pads_long) / 2}]
        lappend pads [list [expr {$vx + [$box xMin]}] $y0 [expr {$vx + [$box xMax]}] [expr {$y0 + $pdn_pads_long}]]
      }
    }
    foreach pad [lsort -unique $pads] {
      lassign $pad x0 y0 x1 y1
      odb::dbSBox_create $pdn_pads_swire $pdn_pads_m3 $x0 $y0 $x1 $y1 NONE
      incr pdn_pads_count
    }
  }
}
puts "pdn_pads: $pdn_pads_count M3 pads of the supply stacks laid 38 nm long"

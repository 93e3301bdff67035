# The dividers and bypass muxes sit at the west side of the column, level
# with the midpoint of the four lanes' clk_s pins, so that the branches from
# the generator to lanes 0 and 3, and to lanes 1 and 2, are of equal length.
# The clk_s trunk reaches it from the middle channel. Ten sites at each end
# of the rows are left for the end taps.
set block [ord::get_db_block]

# DIVIDER DRIVE
# Each divided clock leaves its divider flop through an inverter to the
# bypass mux. In the first routed top that flop and inverter (SDFHx1 and
# INVx1, regular Vt) took 90 ps of the 127 ps from the flop's clock pin to
# the mux output at SS, all of it added to the divided clocks' lag behind
# clk_s at the lanes' pins. The strongest scan flop and an INVx4, both SLVT,
# took 37 ps off that lag at SS and 14 ps at FF in the same database. They
# cannot be made dont_touch, since scan stitching reconnects the flops, so
# the clock tree script checks that repair has left them as they are.
set divider_flop [[ord::get_db] findMaster SDFHx4_ASAP7_75t_SL]
set divider_inverter [[ord::get_db] findMaster INVx4_ASAP7_75t_SL]
foreach clock {h q} {
  set mux [$block findInst u_clock_gen.u_mux_$clock.u_mux]
  set flop ""
  foreach inst [$block getInsts] {
    if { [string match "u_clock_gen.divide_${clock}*" [$inst getName]] } {
      set flop $inst
    }
  }
  if { $mux == "NULL" || $flop == "" } {
    utl::error FLW 905 "No divider flop or bypass mux for clk_$clock."
  }
  set inverter [[[$mux findITerm A1] getNet] getFirstDriverInst]
  if { $inverter == "NULL" || ![string match "INV*" [[$inverter getMaster] getName]]
       || [[[$inverter findITerm A] getNet] getFirstDriverInst] != $flop } {
    utl::error FLW 906 "clk_$clock's mux input is not an inverter behind [$flop getName]."
  }
  $flop swapMaster $divider_flop
  $inverter swapMaster $divider_inverter
  utl::info FLW 907 "clk_$clock: [$flop getName] is SDFHx4 and [$inverter getName] INVx4, both SLVT."
}

# CLK_Q MUX
# The lanes' clk_q registers come some 15 ps after their clk_s registers at
# the capture crossing before any lag at the pins, so every ps of clk_q's
# lag adds to the divider alignment there (rebuild_13: +100.8 ps at SS with
# 85.5 ps of lag). clk_q's mux is therefore SLVT as well, like the tree of
# clk_q's lane pins in the tree script. clk_h stays on regular cells,
# since the lanes' clk_h registers come before their clk_s registers and a
# shorter lag would move them further apart.
set mux_q [$block findInst u_clock_gen.u_mux_q.u_mux]
set mux_master [[ord::get_db] findMaster [regsub {_ASAP7_75t_[A-Z]+$} [[$mux_q getMaster] getName] {_ASAP7_75t_SL}]]
if { $mux_master == "NULL" } {
  utl::error FLW 908 "No SLVT twin of [[$mux_q getMaster] getName] for clk_q's mux."
}
$mux_q swapMaster $mux_master
utl::info FLW 909 "clk_q: [$mux_q getName] is [$mux_master getName]."

set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set column_left 0
foreach lane {0 1 2 3} {
  set box [[$block findInst u_lane$lane] getBBox]
  set column_left [expr { max($column_left, [ord::dbu_to_microns [$box xMax]]) }]
}
set column_left [expr { 0.054 * ceil($column_left / 0.054 - 1e-6) }]
set pin_sum 0
foreach lane {0 1 2 3} {
  set box [[[$block findInst u_lane$lane] findITerm clk_s] getBBox]
  set pin_sum [expr { $pin_sum + ([$box yMin] + [$box yMax]) / 2 }]
}
set generator_y [ord::dbu_to_microns [expr { $pin_sum / 4 }]]

set generator {}
foreach inst [$block getInsts] {
  if { [string match "u_clock_gen.*" [$inst getName]] } {
    lappend generator [$inst getName]
  }
}
if { [llength $generator] == 0 } {
  utl::error FLW 904 "No clock generator cells found."
}
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set site [ord::microns_to_dbu 0.054]
set row_height [ord::microns_to_dbu 0.27]
set x_start [expr { [ord::microns_to_dbu $column_left] + 10 * $site }]
set x_end [expr { [ord::microns_to_dbu $die_width] - 10 * $site }]
set y [expr { [ord::microns_to_dbu $generator_y] / $row_height * $row_height }]
set x $x_start
foreach name [lsort $generator] {
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  if { $x + $width > $x_end } {
    set x $x_start
    set y [expr { $y - $row_height }]
  }
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set x [expr { $x + $width }]
}

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# DIE GRID
# M7, M8 and M9 straps cover the whole die, and M9 carries the supply pins.
# The rails of the column, the strip and the channels reach M7 directly,
# because the lanes block M5 and would cut straps there into pieces too
# short to connect the channels. The M7 pairs start at 0.394 um, so the
# 1.08 um strip holds the VDD strap of the first pair (0.394 to 0.682 um);
# its VSS strap would overlap the lanes, and pdngen's channel repair gives
# the strip's VSS rails a 32 nm strap at 0.794 um beside each lane instead.
# With the pair 0.1 um further east the rails' via pads ended 0.15 um short
# of the lanes' west pins, and detailed routing left 52 spacing markers on
# the band inputs' last M4 and V3 shapes there. pdngen trims every M7 strap
# flush with its last cut; top_pdn_ends.tcl, run after it, gives those end
# cuts their enclosure.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.2 -pitch 5.4 -offset 0.05
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

add_pdn_connect -grid top -layers {M1 M2}
# One cut a layer from each rail up to M7, because a full via array would
# leave a 0.8 um wall of landing pads on M3 to M6 down the column.
add_pdn_connect -grid top -layers {M2 M7} -max_columns 1
add_pdn_connect -grid top -layers {M7 M8}
# The default via array breaks the V8 spacing rule.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# LANE GRID
# Two rows of cuts at each crossing of a lane strap and an M8 strap. A full
# array would fill the 1.6 um of the M8 strap with landing pads on M6 and
# M7, which the top needs over the lanes for its own wires. The cut pitch
# keeps the V6 cuts 45 nm apart, as the deck requires.
define_pdn_grid -name lanes -macro -cells brc_lane -voltage_domains CORE \
  -grid_over_pg_pins -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 2

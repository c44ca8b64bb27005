# ECO stage, second session: on the first session's database (5_eco1.odb,
# flow/eco_repair.tcl), extracted again in a session of its own, diodes
# where its wires break the antenna ratio, then cell sizing for setup and
# hold repair, and one reroute for both. Further rounds of diodes follow
# while any net breaks the ratio. Writes 5_eco2.odb, which is extracted
# again before the third session (flow/eco_close.tcl) closes what is left.
#
# No design repair here: behind the diodes it read 46 nets over the fanout
# limit of 8, and the buffer trees that it built for them, sized on a
# wire-load estimate, took setup from -0.167 to -1.781 ns and mem_clk to
# -0.496 ns (runs/eco-6, one sg13g2_buf_1 at 1.77 ns).
#
# A detailed route after an extraction in the same session stops on the
# extractor's reordered wires (DRT-1010), so each extraction that a repair
# reads runs in a session of its own. On eco-3's database a sizing round
# with the routed wires extracted took setup from -2.771 to -0.090 ns
# (runs/eco-3). Diodes on the routed wires took release-2's 483 nets to 26
# and then 4, and release-3's 457 to 20, 4 and 1 (runs/release-3).
source flow/eco_common.tcl

eco_open 5_eco1.odb eco1
set block [ord::get_db_block]
slack_report "After the first session, extracted at sign-off's RC corners"
arrival_report "Clock arrivals after the first session, slow corner" [arrivals]

stamp "second round"
remove_fillers
set violations [check_antennas]
stamp "$violations nets over the antenna ratio"
if {$violations > 0} {
  repair_antennas -iterations 1 -ratio_margin 10 -allow_congestion
}
set before [snapshot]
global_route -start_incremental
repair_timing -setup -setup_margin 0.05 -skip_buffering -skip_gate_cloning -skip_buffer_removal -repair_tns 100
repair_timing -hold -hold_margin 0.05 -max_utilization 80
reroute $before {} second

# Further diodes, with room made among the fill cells, while any net breaks
# the ratio
for {set round 2} {$round <= 4} {incr round} {
  set violations [check_antennas]
  stamp "antenna round $round: $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  remove_fillers
  repair_antennas -iterations 1 -ratio_margin 10 -allow_congestion
  filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  global_connect
  detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 15 -verbose 1
}

check_antennas -report_file $build/eco2_antenna.rpt
write_db $build/5_eco2.odb
stamp "done"

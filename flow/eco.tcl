# ECO on the routed database: diodes where the routed wires break the
# antenna ratio, and the detailed router on what changed. The timing of the
# result is measured with extracted parasitics at sign-off's RC corners.
#
# No timing repair is made here. On route-3's database (runs/eco-1) a repair
# at sign-off's RC corners followed by a full reroute, the only reroute that
# ended, took setup from -4.415 to -6.605 ns: the new global route detoured
# nets that the first had kept short (the path into vout_data[46] went from
# 0.10 to 0.57 pF on one net). The incremental reroute of the changed nets
# alone did not end in 13 minutes while the route's overflow stood.
source flow/setup.tcl
read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers

set block [ord::get_db_block]
define_process_corner -ext_model_index 0 typical

# Sign-off times the slow corner with the maximum RC of the kit flow's rules
# and the fast one with the minimum, each about 11% from nominal (the timing
# part of the sign-off command's help): one nominal extraction, scaled for
# each corner.
set rc_scale {slow 1.11 fast 0.89}
proc extract {name} {
  global build platform rc_scale
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set applied 1.0
  foreach {corner scale} $rc_scale {
    set factor [expr {$scale / $applied}]
    adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
    set applied $scale
    write_spef $build/${name}_$corner.spef
  }
  foreach {corner scale} $rc_scale {
    read_spef -corner $corner $build/${name}_$corner.spef
  }
}

proc stamp {what} {
  utl::info FLW 42 "[clock format [clock seconds] -format %H:%M:%S] $what"
}

proc slack_report {title} {
  global build
  set report [open $build/eco_timing.rpt a]
  puts $report $title
  foreach scene {slow fast} {
    foreach clock {pix_clk mem_clk} {
      foreach delay {max min} {
        set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -path_group $clock]
        set slack [expr {[llength $ends] ? [format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]] : "none"}]
        puts $report [format "  %-5s %-8s %-5s %8s ns" $scene $clock [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
      }
    }
  }
  puts $report "  max slew violations [sta::max_slew_violation_count], max capacitance violations [sta::max_capacitance_violation_count]"
  close $report
}

file delete $build/eco_timing.rpt

# Diodes where the routed wires break the antenna ratio, with room made
# among the fill cells, then the router on what changed. On route-3's
# database two rounds took 496 nets to 41 and then 10 (runs/eco-1).
for {set round 1} {$round <= 2} {incr round} {
  stamp "antenna round $round"
  if {[check_antennas] == 0} {
    break
  }
  remove_fillers
  repair_antennas -iterations 1 -ratio_margin 10 -allow_congestion
  filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  global_connect
  detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 15 -verbose 1
}

check_antennas -report_file $build/eco_antenna.rpt
write_db $build/5_eco.odb
stamp "extraction"
extract eco
slack_report "After the ECO, extracted at sign-off's RC corners"
stamp "done"

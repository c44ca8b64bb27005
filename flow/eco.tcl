# ECO on the routed database: repair with extracted parasitics at sign-off's
# RC corners, route again from the global route, then diodes where the
# routed wires break the antenna ratio, and the router's last markers
source flow/setup.tcl
source flow/global_route.tcl
read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers

set block [ord::get_db_block]
define_process_corner -ext_model_index 0 typical

# Sign-off times the slow corner with the kit flow's maximum RC and the fast
# one with its minimum, each about 11% from nominal (the timing part of the
# sign-off command's help). The repair sees the same: one nominal
# extraction, scaled for each corner.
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

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

file delete $build/eco_timing.rpt
stamp "extraction"
extract eco_before
slack_report "Routed database, extracted"

# Timing and electrical repair
stamp "repair"
remove_fillers
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.02 -max_utilization 75 -repair_tns $::env(FLOW_TNS_PERCENT)
repair_timing -hold -hold_margin 0.03 -max_utilization 80
detailed_placement
check_placement -verbose

# The whole design is routed again from a new global route. A detailed route
# over standing wires with new guides ran at a fifth of its first round in 30
# minutes on route-3, and the incremental global reroute of the changed nets
# alone had not ended after 13 minutes (FastRoute's maze routing, with the
# route's 98 overflowing edges standing); a full detailed route takes 23
# minutes there.
stamp "[destroy_wires [signal_nets]] nets unrouted; global route"
route_adjustments
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/eco_congestion.rpt
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
stamp "detailed route"
detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 15 -verbose 1

# Diodes where the routed wires break the antenna ratio, with room made
# among the fill cells, then the router on what changed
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
extract eco_after
slack_report "After the ECO, extracted"
stamp "done"

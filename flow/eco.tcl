# ECO on the routed database: timing and electrical repair with the routed
# wires extracted at sign-off's RC corners, the changed nets rerouted
# incrementally, then diodes where the routed wires break the antenna ratio.
# The result is measured with the same extraction.
#
# On route-3's database (runs/eco-1), whose global route had left 98
# overflowing edges, the incremental reroute of the changed nets did not end
# in 13 minutes, and a full reroute detoured nets that the first had kept
# short (setup -4.415 to -6.605 ns). On cts-4c's database, with 2 edges
# left, the same repair and incremental reroute took 7 s (runs/eco-2); it
# met hold and cut the electrical misses, but setup got 0.1 ns worse, since
# the repair sizes its new buffers for nets that it times without wire
# (runs/eco-3 has a sizing round that answers it; not yet in this stage).
# The repair is made only on a route that leaves at most max_overflow edges.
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

source flow/extract.tcl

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

proc overflow_edges {report} {
  if {![file exists $report]} {
    utl::error FLW 44 "$report is missing"
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

# Nets of the cells that the repair added or resized, and of those that the
# legalization moved
proc changed_nets {before} {
  set nets {}
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [list $cells [dict values $nets]]
}

file delete $build/eco_timing.rpt
set max_overflow 10

# The routed database's parasitics, extracted in a session of their own
# (flow/extract.tcl)
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_routed_$corner.spef
}
slack_report "Routed database, extracted at sign-off's RC corners"

set overflow [overflow_edges $build/route_congestion.rpt]
if {$overflow > $max_overflow} {
  utl::warn FLW 45 "Timing repair skipped: the global route left $overflow overflowing edges."
} else {
  # Repair; new nets are estimated from wire load until extracted. Cells
  # that the repair leaves alone are locked for the legalization, so that
  # only new and resized cells move.
  stamp "repair"
  remove_fillers
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.05 -max_utilization 75 -repair_tns 100
  repair_timing -hold -hold_margin 0.05 -max_utilization 80
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] \
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  lassign [changed_nets $before] cells nets
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  stamp "$cells cells changed, [llength $nets] nets to reroute"
  global_route -end_incremental -allow_congestion -congestion_report_file $build/eco_congestion.rpt
  filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
  global_connect
  stamp "detailed route after the repair"
  detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 15 -verbose 1
}

# Diodes where the routed wires break the antenna ratio, with room made
# among the fill cells, then the router on what changed. On route-3's
# database two rounds took 496 nets to 41 and then 10 (runs/eco-1); on
# release-2's 483 to 26 and then 4, on cts-4c's to 8. A third round runs
# when any is left.
for {set round 1} {$round <= 3} {incr round} {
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

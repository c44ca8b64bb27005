# ECO on the routed database: repair with extracted parasitics, reroute only
# what changed, then the router's leftover violations and antennas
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

proc extract {name} {
  global build platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  read_spef $build/$name.spef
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

# Signal nets of a set of instances
proc signal_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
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

file delete $build/eco_timing.rpt
extract eco_before
slack_report "Routed database, extracted"

# Timing and electrical repair. Legalization may shift neighbours of the new
# and resized cells, so every cell that changed master or place is rerouted.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.02 -max_utilization 75 -repair_tns $::env(FLOW_TNS_PERCENT)
repair_timing -hold -hold_margin 0.03 -max_utilization 80
detailed_placement

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    lappend changed $inst
  }
}
set rerouted [destroy_wires [signal_nets $changed]]
utl::info FLW 40 "ECO: [llength $changed] cells new, resized or moved, $rerouted nets to reroute."

# New guides for every net from a full global route, since the router keeps
# no routes from an earlier session and an incremental reroute stalls on any
# overflow
route_adjustments
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/eco_congestion.rpt

# Diodes where the routed wires still break the antenna ratio, on a global
# route without overflow
if {![file exists $build/eco_congestion.rpt] || ![regexp -line {^violation type:} [read [open $build/eco_congestion.rpt]]]} {
  repair_antennas -iterations 3 -ratio_margin 10
}

filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 10 -verbose 1

# Nets in the router's leftover markers are ripped up and routed again
proc marker_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set file [open $report]
  foreach line [split [read $file] \n] {
    foreach {match name} [regexp -all -inline {net:([^ ]+)} $line] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets $name $net
      }
    }
  }
  close $file
  return [dict values $nets]
}

for {set round 1} {$round <= 2} {incr round} {
  set nets [marker_nets $build/eco_drc.rpt]
  if {![llength $nets]} {
    break
  }
  utl::info FLW 41 "ECO round $round: [llength $nets] nets in router markers rerouted."
  destroy_wires $nets
  detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter 10 -verbose 1
}

check_antennas -report_file $build/eco_antenna.rpt
write_db $build/5_eco.odb

extract eco_after
slack_report "After the ECO, extracted"

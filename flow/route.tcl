# Routing: global route, fill, detailed route
source flow/setup.tcl
source flow/rebuffer.tcl
source flow/global_route.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
# The platform's Metal5 capacitance (8.57e-5 pF/um) is less than half what
# the kit's extraction rules give this block: a fit of extracted wire
# capacitance to routed length per layer over 1,000 nets of cts-4c gave
# 1.66, 1.83, 1.63 and 1.83e-4 pF/um on Metal2 to Metal5, against the
# platform's 1.69, 1.83, 1.66 and 0.86 (runs/rc-1). Long nets that the
# global route puts on Metal5 were estimated at half their load, and the
# repairs below left weak drivers on them.
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.83E-04
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers

# The tree builder's double-spaced rule on the clock roots makes the global
# router start its rounds again each time it drops one of them to ease
# congestion (GRT-0273), so the clock nets route with the default rule.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Incremental reroutes spend their time in FastRoute's maze routing whenever
# any edge overflows (route-2's first start and route-3's, 268 and 1 edges,
# ran for over 10 minutes each), so the stage routes in full again after the
# repairs, and repairs antennas only on a route without overflow.
proc overflow_edges {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

route_adjustments
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/route_congestion_first.rpt -verbose

# Electrical and timing repair with the global route's parasitics
estimate_parasitics -global_routing
repair_design
repair_setup 75
repair_timing -hold -hold_margin 0.05 -max_utilization 80
detailed_placement
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/route_congestion.rpt -verbose

# Diodes on the nets that the global route leaves over the antenna ratio
set overflow [overflow_edges $build/route_congestion.rpt]
if {$overflow == 0} {
  repair_antennas -iterations 3 -ratio_margin 10
} else {
  utl::warn FLW 50 "Antenna repair skipped: the global route leaves $overflow overflowing edges."
}
write_guides $build/route.guide

estimate_parasitics -global_routing

# Timing at the global route
set report [open $build/route_timing.rpt w]
foreach scene {slow fast} {
  foreach clock {pix_clk mem_clk} {
    foreach delay {max min} {
      set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -path_group $clock]
      set slack [expr {[llength $ends] ? [format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]] : "none"}]
      puts $report [format "%-5s %-8s %-5s %8s ns" $scene $clock [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
    }
  }
}
close $report

# Plain fill cells, before the detailed route; decap cells break Metal1 spacing on this kit
filler_placement {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
global_connect
write_db $build/5_global.odb

# The last violations go to the ECO stage, which reroutes their nets
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 15 -verbose 1
write_db $build/5_route.odb

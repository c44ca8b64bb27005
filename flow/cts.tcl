# Clock trees: a scripted trunk for each clock, the tree builder below its
# root gates, then the SDC again with the built tree and timing repair
source flow/setup.tcl
read_db $build/3_place.odb
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers

set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set stage_length 500.0

proc location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# One buffer at a place, driven from net, taking over the given loads
proc add_stage {net loads name point} {
  global block trunk_master
  set inst [odb::dbInst_create $block $trunk_master $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  lassign $point x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# A run of stages from one point to another, the first at the start and the
# last at the end, so that the last one drives the region's tap net
proc add_chain {net loads name from to stages} {
  lassign $from x0 y0
  lassign $to x1 y1
  for {set stage 0} {$stage < $stages} {incr stage} {
    set share [expr {$stages > 1 ? double($stage) / ($stages - 1) : 1.0}]
    set point [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    set net [add_stage $net $loads ${name}_$stage $point]
  }
  return $net
}

proc sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend found $iterm
    }
  }
  return $found
}

# The trunk of one clock: from the port to the centre of its registers. The
# root gates stay beside the units that they clock, since the kit's only scan
# clock gate is a weak one and cannot drive a wire out to its region; the tree
# from the centre brings the clock to them.
proc build_trunk {clock} {
  global block stage_length
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set pin_box [$port getBBox]
  set port_point [list [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]

  set register_pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    lappend register_pins [sta::sta_to_db_pin $pin]
  }
  set centre [centroid $register_pins]

  set length [distance $port_point $centre]
  set stages [expr {max(2, int(ceil($length / $stage_length)))}]
  add_chain $port_net [sinks $port_net] ${clock}_trunk $port_point $centre $stages
  utl::info FLW 20 [format "%s: trunk of %d stages over %.0f um to (%.1f, %.1f)." \
    $clock $stages $length {*}$centre]
}

foreach clock {pix_clk mem_clk} {
  build_trunk $clock
}
detailed_placement

# The tree builder finds each clock from its port. The trunk's nets have one
# sink each and get no tree, so the net at the centre becomes the root of
# every gated tree below it. The kit's fanout limit of 8 binds the clock
# buffers as well.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -repair_clock_nets
detailed_placement
write_db $build/4_tree.odb

# Port budgets follow the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_clock_skew -setup > $build/cts_skew.rpt

# Setup, then hold at both corners with the scan paths included
repair_timing -setup -setup_margin 0.05 -max_utilization 70 -repair_tns $::env(FLOW_TNS_PERCENT)
repair_timing -hold -hold_margin 0.05 -max_utilization 75
detailed_placement
check_placement -verbose
global_connect

write_db $build/4_cts.odb

set report [open $build/cts_timing.rpt w]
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
report_checks -path_delay max -scenes slow -group_path_count 2 -format full_clock_expanded > $build/cts_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 2 -format full_clock_expanded >> $build/cts_paths.rpt
report_design_area >> $build/cts_timing.rpt

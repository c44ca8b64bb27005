# Clock trees: root gates at the centre of each domain behind a scripted
# trunk, scripted branches to the regions, the tree builder for the leaf
# trees only, then padding on the gated side to balance the branches. The
# SDC is read again with the built tree, and timing is repaired.
source flow/setup.tcl
source flow/rebuffer.tcl
read_db $build/3_place.odb
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers
source flow/clock_tree.tcl

set report [open $build/cts_tree.rpt w]

# Trunk, root gates and branches
set domains {}
foreach clock {pix_clk mem_clk} {
  lappend domains [build_domain $clock]
}
detailed_placement

# Leaf trees. Every net handed over is a root of its own, so the tree builder
# balances nothing between them; the padding below does that.
set nets {}
foreach branches $domains {
  foreach net [leaf_nets $branches] {
    lappend nets [$net getName]
  }
}
puts $report "Leaf trees on [llength $nets] nets"
clock_tree_synthesis -clk_nets [join $nets] -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 120 -macro_clustering_size 8 \
  -distance_between_buffers 300
detailed_placement
puts $report "Leaf-tree buffers moved beside their gates: [gate_buffers_beside]"

foreach clock {pix_clk mem_clk} {
  puts $report "$clock: [limit_fanout $clock] nets split for fanout"
}

# Balance from the leaves up
set_propagated_clock [all_clocks]
set added [balance $domains]
puts $report "$added delay cells in all"
detailed_placement
estimate_parasitics -placement
sta::find_timing -full_update
foreach clock {pix_clk mem_clk} {
  lassign [arrival_spread $clock] count earliest latest
  puts $report [format "%s: %d sinks, late arrival %.3f to %.3f ns, spread %.3f ns (slow, placement parasitics)" \
    $clock $count $earliest $latest [expr {$latest - $earliest}]]
}
close $report
write_db $build/4_tree.odb

# Port budgets follow the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
report_clock_skew -setup > $build/cts_skew.rpt

# Slew and fanout first: the enables of cloned gates now reach several
# places. Then setup, and hold at both corners with the scan paths included.
repair_design
repair_setup 70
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

# Final database: antenna check, netlist, extracted parasitics and timing
source flow/setup.tcl
read_db $build/5_eco.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl

check_antennas -report_file $build/final_antenna.rpt
global_connect

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_sdc $build/6_final.sdc

# Parasitics at nominal RC for the typical corner, then scaled to
# sign-off's RC corners as in flow/extract.tcl, one SPEF a corner. The slow
# scene reads the maximum RC and the fast scene the minimum.
source flow/extract.tcl
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
set applied 1.0
foreach {corner scale} $rc_scale {
  set factor [expr {$scale / $applied}]
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  set applied $scale
  write_spef $build/6_final_$corner.spef
}
foreach {corner scale} $rc_scale {
  read_spef -corner $corner $build/6_final_$corner.spef
}

set report [open $build/final_timing.rpt w]
puts $report "Worst slack, extracted at sign-off's RC corners (slow max RC, fast min RC)"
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
report_tns >> $build/final_timing.rpt
report_design_area >> $build/final_timing.rpt
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded > $build/final_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded >> $build/final_paths.rpt

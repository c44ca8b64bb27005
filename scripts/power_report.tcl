# Power of one workload at the typical corner from its SAIF activity

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set out $::env(POWER_OUT)

set_thread_count $::env(POWER_THREADS)

# Design: the placed database, or the routed netlist with its LEF views
if {[info exists ::env(POWER_ODB)]} {
  read_db $::env(POWER_ODB)
} else {
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
  read_verilog $::env(POWER_NETLIST)
  link_design tcon_od
}

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Parasitics: extracted when given, else estimated from placement
if {[info exists ::env(POWER_SPEF)]} {
  read_spef $::env(POWER_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $out/annotation.txt
report_activity_annotation -report_unannotated > $out/unannotated.txt

report_power > $out/power.txt
report_power -format json -digits 6 > $out/power.json
report_power -instances [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -format json -digits 6 > $out/macros.json

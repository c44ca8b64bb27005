# Hand-off views of the routed block: abstract LEF, and a Liberty timing
# model for one corner. Each corner runs in a session of its own, since with
# both loaded the fast model takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set build $::env(FLOW_BUILD)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_suffix.lib
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$suffix.lib
read_db $build/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $build/6_final.spef

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/tcon_od.lef
}
write_timing_model -library_name tcon_od_$corner $build/tcon_od_$corner.lib

# Kit views, corners and parasitics, shared by every stage

set design tcon_od
set build $::env(FLOW_BUILD)

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set slow_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]

# SRAM macros
set line_macro RM_IHPSG13_1P_256x48_c2_bm_bist
set even_macro RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_lefs {}
foreach macro [list $line_macro $even_macro] {
  lappend macro_lefs $kit/sg13g2_sram/lef/$macro.lef
  lappend slow_libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  lappend fast_libs $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

# Cells that no stage may pick on its own
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Floorplan and scan targets that the stages and the checks share
set target_utilization 52
set macro_halo 20
set signal_layers Metal2-Metal5
set scan_chains {pix_clk 6 mem_clk 2}
set sdc $::env(FLOW_SDC)

# Yosys needs only the paths above
if {[info commands read_lef] eq ""} {
  return
}

set_thread_count $::env(FLOW_THREADS)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

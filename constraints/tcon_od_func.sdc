# tcon_od functional mode: pix_clk and mem_clk run asynchronously

# pix_clk, 148.5 MHz
set pix_period 6.734
create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
set_clock_uncertainty -setup 0.2 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

# mem_clk, 166 MHz
set mem_period 6.024
create_clock -name mem_clk -period $mem_period [get_ports mem_clk]
set_clock_uncertainty -setup 0.18 [get_clocks mem_clk]
set_clock_uncertainty -hold 0.05 [get_clocks mem_clk]

# Sign-off holds scan_en and test_mode at their functional values and times
# shift in its own mode. The flow leaves them free, so that the shift paths
# get hold repair with the functional clocks.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # In the flow view only: scan_en and test_mode change only in shift, whose
  # 40 ns setup the shift mode times. At the functional period they are no
  # real path, and timing repair would spend itself on 12,500 scan enables.
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports -filter "direction == output" axi_*]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set pix_outside [at_mean_arrival pix_clk]
set mem_outside [at_mean_arrival mem_clk]

# Video in and out
set_input_delay {*}$pix_outside -max 2.7 [get_ports vin_*]
set_input_delay {*}$pix_outside -min 0 [get_ports vin_*]
set_output_delay {*}$pix_outside -max 2.7 [get_ports vout_*]
set_output_delay {*}$pix_outside -min 0 [get_ports vout_*]

# Status flags
set_output_delay {*}$pix_outside -max [expr {0.4 * $pix_period}] [get_ports stat_*]
set_output_delay {*}$pix_outside -min 0 [get_ports stat_*]

# AXI masters
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$mem_outside -max 3.3 $axi_inputs
set_input_delay {*}$mem_outside -min 0 $axi_inputs
set_output_delay {*}$mem_outside -max 3.3 $axi_outputs
set_output_delay {*}$mem_outside -min 0 $axi_outputs

# Resets, each in its own domain. A reset is asynchronous and has no budget
# against the registers' clock; the delay bound below times it from the
# port. Counted from the mean register arrival, as the other ports are, it
# would start 4.9 ns late (signoff-2 recovery -2.24 ns).
set_input_delay 0 -clock pix_clk [get_ports pix_rst_n]
set_input_delay 0 -clock mem_clk [get_ports mem_rst_n]

# Test ports. Chains 0 to 5 are on pix_clk and chains 6 and 7 on mem_clk.
set pix_test [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$pix_outside -max [expr {0.4 * $pix_period}] $pix_test
set_input_delay {*}$pix_outside -min 0 $pix_test
set_input_delay {*}$mem_outside -max [expr {0.4 * $mem_period}] [get_ports {scan_in[6] scan_in[7]}]
set_input_delay {*}$mem_outside -min 0 [get_ports {scan_in[6] scan_in[7]}]
set pix_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$pix_outside -max [expr {0.4 * $pix_period}] $pix_scan_out
set_output_delay {*}$pix_outside -min 0 $pix_scan_out
set_output_delay {*}$mem_outside -max [expr {0.4 * $mem_period}] [get_ports {scan_out[6] scan_out[7]}]
set_output_delay {*}$mem_outside -min 0 [get_ports {scan_out[6] scan_out[7]}]

# SRAM read
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*" *]

# A macro's clock-to-output is 5.3 ns at the slow corner, so its read data is
# captured two cycles after the read. No macro is accessed in the cycle after
# a read and the capture registers load only in the second cycle, which RTL
# assertions check. Hold stays on the launch edge.
set_multicycle_path -setup 2 -from $srams
set_multicycle_path -hold 1 -from $srams

# Crossings between pix_clk and mem_clk
proc fifo_storage {clock} {
  set cells {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[string match *.storage* [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  return $cells
}
set sync_inputs [get_pins -hierarchical *.stage_1_reg/D]
set pix_storage [fifo_storage pix_clk]
set mem_storage [fifo_storage mem_clk]

# Every signal between the domains lands on the first stage of a two-flop
# synchronizer, or is a FIFO entry read by the other side only after its
# pointer has passed a synchronizer. These paths are bounded by a delay of
# one mem period instead of a clock relationship, and have no hold check.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks pix_clk] -to $sync_inputs
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks mem_clk] -to $sync_inputs
set_max_delay 6.0 -ignore_clock_latency -from $pix_storage -to [get_clocks mem_clk]
set_max_delay 6.0 -ignore_clock_latency -from $mem_storage -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks pix_clk] -to $sync_inputs
set_false_path -hold -from [get_clocks mem_clk] -to $sync_inputs
set_false_path -hold -from $pix_storage -to [get_clocks mem_clk]
set_false_path -hold -from $mem_storage -to [get_clocks pix_clk]

# Resets are asynchronous and released through a synchronizer in their own
# domain, so the ports need only a delay bound and no hold check. The flow
# view, where test_mode is free and a port reaches every flop through the
# bypass that the tester holds static, repairs nothing from them.
set resets [get_ports {pix_rst_n mem_rst_n}]
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_max_delay 6.0 -ignore_clock_latency -from $resets
  set_false_path -hold -from $resets
} else {
  set_false_path -from $resets
}

# With the test ports free in the flow, scan_en reaches the mem domain from
# a launch on pix_clk, which is a crossing, and test_mode is static. Both get
# the crossing bound instead of a hold check.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_max_delay 6.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks mem_clk]
  set_false_path -hold -from [get_ports scan_en] -to [get_clocks mem_clk]
  set_max_delay 6.0 -ignore_clock_latency -from [get_ports test_mode]
  set_false_path -hold -from [get_ports test_mode]
}

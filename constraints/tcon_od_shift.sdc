# tcon_od scan shift: the tester drives both clock ports at 25 MHz

# Clocks
set period 40.0
create_clock -name pix_clk -period $period [get_ports pix_clk]
create_clock -name mem_clk -period $period [get_ports mem_clk]
set_clock_uncertainty -setup 0.2 [get_clocks {pix_clk mem_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {pix_clk mem_clk}]

# Shift holds scan_en high, so every flop takes its chain input and every
# clock gate is open. test_mode is high throughout test, so each reset
# synchronizer passes its port through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets inactive while it shifts. With test_mode high
# each port reaches every flop of its domain directly, and a release timed
# against the 40 ns shift clock is not a case that the tester makes.
set_case_analysis 1 [get_ports {pix_rst_n mem_rst_n}]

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
set budget [expr {0.4 * $period}]

# Scan chains 0 to 5 are on pix_clk and chains 6 and 7 on mem_clk
set pix_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set pix_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$pix_outside -max $budget $pix_scan_in
set_input_delay {*}$pix_outside -min 0 $pix_scan_in
set_output_delay {*}$pix_outside -max $budget $pix_scan_out
set_output_delay {*}$pix_outside -min 0 $pix_scan_out
set_input_delay {*}$mem_outside -max $budget [get_ports {scan_in[6] scan_in[7]}]
set_input_delay {*}$mem_outside -min 0 [get_ports {scan_in[6] scan_in[7]}]
set_output_delay {*}$mem_outside -max $budget [get_ports {scan_out[6] scan_out[7]}]
set_output_delay {*}$mem_outside -min 0 [get_ports {scan_out[6] scan_out[7]}]

# Functional ports of the pix domain
set pix_inputs [get_ports {vin_*}]
set pix_outputs [get_ports {vout_* stat_*}]
set_input_delay {*}$pix_outside -max $budget $pix_inputs
set_input_delay {*}$pix_outside -min 0 $pix_inputs
set_output_delay {*}$pix_outside -max $budget $pix_outputs
set_output_delay {*}$pix_outside -min 0 $pix_outputs

# AXI ports
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$mem_outside -max $budget $axi_inputs
set_input_delay {*}$mem_outside -min 0 $axi_inputs
set_output_delay {*}$mem_outside -max $budget $axi_outputs
set_output_delay {*}$mem_outside -min 0 $axi_outputs

# Crossings between pix_clk and mem_clk. With scan_en high every flop loads
# its chain input and every chain stays inside one domain, so the paths into
# a synchronizer's first stage and out of FIFO storage carry no data in
# shift. They keep the functional bound of one mem period and have no hold
# check.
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
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks pix_clk] -to $sync_inputs
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks mem_clk] -to $sync_inputs
set_max_delay 6.0 -ignore_clock_latency -from $pix_storage -to [get_clocks mem_clk]
set_max_delay 6.0 -ignore_clock_latency -from $mem_storage -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks pix_clk] -to $sync_inputs
set_false_path -hold -from [get_clocks mem_clk] -to $sync_inputs
set_false_path -hold -from $pix_storage -to [get_clocks mem_clk]
set_false_path -hold -from $mem_storage -to [get_clocks pix_clk]

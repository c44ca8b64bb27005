include = "signoff/tcon_od.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# The chip's TopMetal2 taps land on the TopMetal1 straps at five points a
# rail: the strap of each net nearest each corner of the core, and nearest
# its centre
[power]
from_ns = "measure_start_ns"
to_ns = "measure_end_ns"
sources.VDD = [["TopMetal1", 72.06, 19.9], ["TopMetal1", 2491.26, 19.9], ["TopMetal1", 72.06, 1673.54],
  ["TopMetal1", 2491.26, 1673.54], ["TopMetal1", 1281.66, 848.0]]
sources.VSS = [["TopMetal1", 34.26, 19.9], ["TopMetal1", 2453.46, 19.9], ["TopMetal1", 34.26, 1673.95],
  ["TopMetal1", 2453.46, 1673.95], ["TopMetal1", 1243.86, 848.0]]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tcon_od_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcon_od_shift.sdc"]

# Fixed fields of the AXI masters
[[allow]]
what = "constant_output"
names = ["axi_arburst", "axi_arsize", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]",
  "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
  "axi_araddr[5]", "axi_araddr[6]", "axi_awburst", "axi_awsize", "axi_awlen[4]", "axi_awlen[5]",
  "axi_awlen[6]", "axi_awlen[7]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]",
  "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]"]
reason = "every burst is INCR of eight-byte beats, at most 16 beats, from a 128-byte boundary"

[[allow]]
what = "unread_input"
names = ["axi_rlast"]
reason = "the read master counts the beats of each burst"

# Scan flops and chains are added by the flow after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after global placement"

# Asynchronous FIFOs between pix_clk and mem_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_read.u_read_fifo.read_binary[5]_reg", "u_read.u_read_fifo.read_flag_reg",
  "u_read.u_read_fifo.read_gray[*]_reg", "u_read.u_read_fifo.write_binary[5]_reg",
  "u_read.u_read_fifo.write_flag_reg", "u_read.u_read_fifo.write_gray[*]_reg",
  "u_read.u_request_fifo.read_binary[2]_reg", "u_read.u_request_fifo.read_flag_reg",
  "u_read.u_request_fifo.read_gray[*]_reg", "u_read.u_request_fifo.write_binary[2]_reg",
  "u_read.u_request_fifo.write_flag_reg", "u_read.u_request_fifo.write_gray[*]_reg",
  "u_write.u_outcome_fifo.read_binary[2]_reg", "u_write.u_outcome_fifo.read_flag_reg",
  "u_write.u_outcome_fifo.read_gray[*]_reg", "u_write.u_outcome_fifo.write_binary[2]_reg",
  "u_write.u_outcome_fifo.write_flag_reg", "u_write.u_outcome_fifo.write_gray[*]_reg",
  "u_write.u_write_fifo.read_binary[5]_reg", "u_write.u_write_fifo.read_flag_reg",
  "u_write.u_write_fifo.read_gray[*]_reg", "u_write.u_write_fifo.write_binary[5]_reg",
  "u_write.u_write_fifo.write_flag_reg", "u_write.u_write_fifo.write_gray[*]_reg"]
reason = "Gray pointers and link flags of the four FIFOs, each through a two-stage bit_sync; synthesis merged each pointer's top Gray bit with the binary count's"

[[crossing]]
scheme = "qualified"
from = ["u_write.u_write_fifo.storage[*][*]_reg", "u_write.u_outcome_fifo.storage[*][*]_reg",
  "u_read.u_request_fifo.storage[*][*]_reg", "u_read.u_read_fifo.storage[*][*]_reg"]
to = ["u_write.u_write_fifo.rd_data[*]_reg", "u_write.u_outcome_fifo.rd_data[*]_reg",
  "u_read.u_request_fifo.rd_data[*]_reg", "u_read.u_read_fifo.rd_data[*]_reg"]
reason = "FIFO words, read only once the write pointer that covers them has come through its synchronizer"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["pix_rst_n", "mem_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through each domain's own synchronizer"

# Hand-off views committed as generated files (views/README.rst): each must
# equal the one that make views has just rebuilt
[[rebuilt]]
committed = "views/tcon_od.lef"
built = "build/flow/tcon_od.lef"

[[rebuilt]]
committed = "views/tcon_od_slow.lib"
built = "build/flow/tcon_od_slow.lib"

[[rebuilt]]
committed = "views/tcon_od_fast.lib"
built = "build/flow/tcon_od_fast.lib"

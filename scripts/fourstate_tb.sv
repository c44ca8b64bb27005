// Four-state reset run of the gate-level netlist with idle inputs
`timescale 1ns/1ps
module fourstate_tb;

  localparam real PIX_HALF_PERIOD = 3.367;
  localparam real MEM_HALF_PERIOD = 3.012;
  localparam real MEM_PHASE = 1.1;
  localparam integer RESET_CYCLES = 20;
  localparam integer SETTLE_CYCLES = 4;
  localparam integer PIX_OUTPUTS = 10;
  localparam integer MEM_OUTPUTS = 6;

  // Clocks
  reg pix_clk = 1'b0;
  reg mem_clk = 1'b0;

  always #(PIX_HALF_PERIOD) pix_clk = ~pix_clk;

  initial begin
    #(MEM_PHASE);
    forever begin
      mem_clk = 1'b1;
      #(MEM_HALF_PERIOD);
      mem_clk = 1'b0;
      #(MEM_HALF_PERIOD);
    end
  end

  // Controls idle, data unknown, both resets asserted from the start
  reg         pix_rst_n = 1'b0;
  reg         mem_rst_n = 1'b0;
  reg  [47:0] vin_data = 48'bx;
  reg         vin_valid = 1'b0;
  reg         vin_line_start = 1'bx;
  reg         vin_frame_start = 1'bx;
  wire [47:0] vout_data;
  wire        vout_valid;
  wire        vout_line_start;
  wire        vout_frame_start;
  wire [31:0] axi_awaddr;
  wire [7:0]  axi_awlen;
  wire [2:0]  axi_awsize;
  wire [1:0]  axi_awburst;
  wire        axi_awvalid;
  reg         axi_awready = 1'b0;
  wire [63:0] axi_wdata;
  wire [7:0]  axi_wstrb;
  wire        axi_wlast;
  wire        axi_wvalid;
  reg         axi_wready = 1'b0;
  reg  [1:0]  axi_bresp = 2'bx;
  reg         axi_bvalid = 1'b0;
  wire        axi_bready;
  wire [31:0] axi_araddr;
  wire [7:0]  axi_arlen;
  wire [2:0]  axi_arsize;
  wire [1:0]  axi_arburst;
  wire        axi_arvalid;
  reg         axi_arready = 1'b0;
  reg  [63:0] axi_rdata = 64'bx;
  reg  [1:0]  axi_rresp = 2'bx;
  reg         axi_rlast = 1'bx;
  reg         axi_rvalid = 1'b0;
  wire        axi_rready;
  wire        stat_overdrive;
  wire        stat_late_fetch;
  wire        stat_late_packet;
  wire        stat_packet_error;
  wire        stat_axi_error;
  wire        stat_write_overrun;
  reg         scan_en = 1'b0;
  reg         test_mode = 1'b0;
  reg  [7:0]  scan_in = 8'bx;
  wire [7:0]  scan_out;

  tcon_od dut (
    .pix_clk            (pix_clk),
    .mem_clk            (mem_clk),
    .pix_rst_n          (pix_rst_n),
    .mem_rst_n          (mem_rst_n),
    .vin_data           (vin_data),
    .vin_valid          (vin_valid),
    .vin_line_start     (vin_line_start),
    .vin_frame_start    (vin_frame_start),
    .vout_data          (vout_data),
    .vout_valid         (vout_valid),
    .vout_line_start    (vout_line_start),
    .vout_frame_start   (vout_frame_start),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_awsize         (axi_awsize),
    .axi_awburst        (axi_awburst),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wlast          (axi_wlast),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_bresp          (axi_bresp),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .stat_overdrive     (stat_overdrive),
    .stat_late_fetch    (stat_late_fetch),
    .stat_late_packet   (stat_late_packet),
    .stat_packet_error  (stat_packet_error),
    .stat_axi_error     (stat_axi_error),
    .stat_write_overrun (stat_write_overrun),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Control outputs of each domain, flagged while any bit is X or Z. vout_data is checked too, since it
  // must be zero while vout_valid is low.
  wire [PIX_OUTPUTS-1:0] pix_unknown_now = {
    ^vout_data === 1'bx,
    ^vout_valid === 1'bx,
    ^vout_line_start === 1'bx,
    ^vout_frame_start === 1'bx,
    ^stat_overdrive === 1'bx,
    ^stat_late_fetch === 1'bx,
    ^stat_late_packet === 1'bx,
    ^stat_packet_error === 1'bx,
    ^stat_axi_error === 1'bx,
    ^stat_write_overrun === 1'bx
  };
  wire [MEM_OUTPUTS-1:0] mem_unknown_now = {
    ^axi_awvalid === 1'bx,
    ^axi_wvalid === 1'bx,
    ^axi_wlast === 1'bx,
    ^axi_bready === 1'bx,
    ^axi_arvalid === 1'bx,
    ^axi_rready === 1'bx
  };
  reg [8*20-1:0] pix_names [0:PIX_OUTPUTS-1];
  reg [8*20-1:0] mem_names [0:MEM_OUTPUTS-1];
  integer pix_unknown [0:PIX_OUTPUTS-1];
  integer mem_unknown [0:MEM_OUTPUTS-1];
  reg pix_checking = 1'b0;
  reg mem_checking = 1'b0;
  integer pix_cycles = 0;
  integer mem_cycles = 0;
  integer run_cycles;
  integer index;
  integer pix_index;
  integer mem_index;

  initial begin
    pix_names[0] = "vout_data";
    pix_names[1] = "vout_valid";
    pix_names[2] = "vout_line_start";
    pix_names[3] = "vout_frame_start";
    pix_names[4] = "stat_overdrive";
    pix_names[5] = "stat_late_fetch";
    pix_names[6] = "stat_late_packet";
    pix_names[7] = "stat_packet_error";
    pix_names[8] = "stat_axi_error";
    pix_names[9] = "stat_write_overrun";
    mem_names[0] = "axi_awvalid";
    mem_names[1] = "axi_wvalid";
    mem_names[2] = "axi_wlast";
    mem_names[3] = "axi_bready";
    mem_names[4] = "axi_arvalid";
    mem_names[5] = "axi_rready";
    for (index = 0; index < PIX_OUTPUTS; index = index + 1) pix_unknown[index] = 0;
    for (index = 0; index < MEM_OUTPUTS; index = index + 1) mem_unknown[index] = 0;
    if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 400;
  end

  // Each domain's outputs are sampled mid-cycle, from a few cycles after its reset is released
  always @(negedge pix_clk) begin
    if (pix_checking) begin
      for (pix_index = 0; pix_index < PIX_OUTPUTS; pix_index = pix_index + 1) begin
        if (pix_unknown_now[PIX_OUTPUTS - 1 - pix_index]) begin
          if (pix_unknown[pix_index] == 0)
            $display("UNKNOWN %0s at %0t ps", pix_names[pix_index], $time);
          pix_unknown[pix_index] = pix_unknown[pix_index] + 1;
        end
      end
      pix_cycles = pix_cycles + 1;
    end
  end

  always @(negedge mem_clk) begin
    if (mem_checking) begin
      for (mem_index = 0; mem_index < MEM_OUTPUTS; mem_index = mem_index + 1) begin
        if (mem_unknown_now[MEM_OUTPUTS - 1 - mem_index]) begin
          if (mem_unknown[mem_index] == 0)
            $display("UNKNOWN %0s at %0t ps", mem_names[mem_index], $time);
          mem_unknown[mem_index] = mem_unknown[mem_index] + 1;
        end
      end
      mem_cycles = mem_cycles + 1;
    end
  end

  // Resets released apart and off the clock edges
  initial begin
    repeat (RESET_CYCLES) @(posedge pix_clk);
    #1.3;
    pix_rst_n = 1'b1;
    repeat (7) @(posedge mem_clk);
    #0.7;
    mem_rst_n = 1'b1;
  end

  initial begin
    wait (pix_rst_n);
    repeat (SETTLE_CYCLES) @(posedge pix_clk);
    pix_checking = 1'b1;
  end

  initial begin
    wait (mem_rst_n);
    repeat (SETTLE_CYCLES) @(posedge mem_clk);
    mem_checking = 1'b1;
  end

  initial begin
    wait (pix_checking && mem_checking);
    repeat (run_cycles) @(posedge pix_clk);
    @(negedge pix_clk);
    #0.1;
    for (index = 0; index < PIX_OUTPUTS; index = index + 1)
      $display("OUTPUT %0s pix unknown_cycles %0d of %0d", pix_names[index], pix_unknown[index], pix_cycles);
    for (index = 0; index < MEM_OUTPUTS; index = index + 1)
      $display("OUTPUT %0s mem unknown_cycles %0d of %0d", mem_names[index], mem_unknown[index], mem_cycles);
    $display("FOURSTATE DONE");
    $finish;
  end

endmodule

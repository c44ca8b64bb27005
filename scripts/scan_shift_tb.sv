// Scan shift through every chain of the gate-level netlist at the tester's clock
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 1 << 16;
  localparam int SHOWN_MISMATCHES = 5;
  localparam int RESET_CYCLES = 4;
  localparam realtime PERIOD = 40ns;

  // Ports
  logic        pix_clk = 1'b0;
  logic        mem_clk = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        mem_rst_n = 1'b0;
  logic [47:0] vin_data = '0;
  logic        vin_valid = 1'b0;
  logic        vin_line_start = 1'b0;
  logic        vin_frame_start = 1'b0;
  logic [47:0] vout_data;
  logic        vout_valid;
  logic        vout_line_start;
  logic        vout_frame_start;
  logic [31:0] axi_awaddr;
  logic [7:0]  axi_awlen;
  logic [2:0]  axi_awsize;
  logic [1:0]  axi_awburst;
  logic        axi_awvalid;
  logic        axi_awready = 1'b0;
  logic [63:0] axi_wdata;
  logic [7:0]  axi_wstrb;
  logic        axi_wlast;
  logic        axi_wvalid;
  logic        axi_wready = 1'b0;
  logic [1:0]  axi_bresp = '0;
  logic        axi_bvalid = 1'b0;
  logic        axi_bready;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic        axi_arvalid;
  logic        axi_arready = 1'b0;
  logic [63:0] axi_rdata = '0;
  logic [1:0]  axi_rresp = '0;
  logic        axi_rlast = 1'b0;
  logic        axi_rvalid = 1'b0;
  logic        axi_rready;
  logic        stat_overdrive;
  logic        stat_late_fetch;
  logic        stat_late_packet;
  logic        stat_packet_error;
  logic        stat_axi_error;
  logic        stat_write_overrun;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  tcon_od dut (.*);

  // Pattern and chain lengths from the script
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  logic [31:0]       lengths [CHAINS];
  int                cycles;
  int                compared [CHAINS];
  int                mismatches [CHAINS];
  string             pattern_file;
  string             lengths_file;

  task automatic clock_pulse();
    #(PERIOD / 2);
    pix_clk = 1'b1;
    mem_clk = 1'b1;
    #(PERIOD / 2);
    pix_clk = 1'b0;
    mem_clk = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("lengths=%s", lengths_file) ||
        !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("SHIFT ERROR missing or bad plusargs");
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    $readmemh(lengths_file, lengths);
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // Both resets pulsed with the clocks running, then released for the shift
    repeat (RESET_CYCLES) clock_pulse();
    pix_rst_n = 1'b1;
    mem_rst_n = 1'b1;
    repeat (RESET_CYCLES) clock_pulse();

    // Each cycle applies a bit while the clocks are low, strobes scan_out, then shifts on the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (lengths[chain] != 0 && cycle >= int'(lengths[chain])) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern[cycle - int'(lengths[chain])][chain]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= SHOWN_MISMATCHES) begin
              $display("MISMATCH chain %0d cycle %0d expected %b got %b", chain, cycle,
                       pattern[cycle - int'(lengths[chain])][chain], scan_out[chain]);
            end
          end
        end
      end
      #(PERIOD / 4);
      pix_clk = 1'b1;
      mem_clk = 1'b1;
      #(PERIOD / 2);
      pix_clk = 1'b0;
      mem_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d compared %0d mismatches %0d", chain, lengths[chain],
               compared[chain], mismatches[chain]);
    end
    $display("SHIFT DONE cycles %0d", cycles);
    $finish;
  end

endmodule

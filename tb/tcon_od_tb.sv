// Self-checking top-level testbench of tcon_od, driven by the reference model's vectors
module tcon_od_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_CYCLES = 1 << 19;
  localparam int WATCHDOG_CYCLES = 2000;
  localparam int LATENCY = 6;
  localparam int FLAG_LEAD = 5;
  localparam int SHOWN_MISMATCHES = 10;
  localparam int DRAIN_CYCLES = 16;
  localparam realtime MEM_HALF_PERIOD = 3.012ns;
  localparam realtime MEM_PHASE = 1.0ns;
  localparam realtime MEM_RESET_DELAY = 2.1ns;

  // Clocks
  real period_ns = 6.734;
  logic pix_clk = 1'b0;
  logic mem_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      pix_clk = ~pix_clk;
    end
  end

  // The mem clock starts 1 ns in, so at the nominal periods a mem_rst_n change never lands on a mem edge
  initial begin
    #(MEM_PHASE);
    forever begin
      mem_clk = 1'b1;
      #(MEM_HALF_PERIOD);
      mem_clk = 1'b0;
      #(MEM_HALF_PERIOD);
    end
  end

  // Design
  logic        pix_rst_n = 1'b1;
  logic        mem_rst_n = 1'b1;
  logic        mem_reset_next = 1'b0;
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
  logic        axi_awready;
  logic [63:0] axi_wdata;
  logic [7:0]  axi_wstrb;
  logic        axi_wlast;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [63:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic        axi_rvalid;
  logic        axi_rready;

  logic        stat_overdrive;
  logic        stat_late_fetch;
  logic        stat_late_packet;
  logic        stat_packet_error;
  logic        stat_axi_error;
  logic        stat_write_overrun;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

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

  // Frame store and protocol checker
  int pix_cycle = 0;

  axi_frame_store u_memory (
    .clk     (mem_clk),
    .rst_n   (mem_rst_n),
    .pix_cycle (pix_cycle),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  axi_checker u_checker (
    .clk     (mem_clk),
    .rst_n   (mem_rst_n),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  // Vectors
  logic [59:0] stimulus[MAX_CYCLES];
  logic [67:0] expected[MAX_CYCLES];
  int cycles = 0;
  bit loaded = 1'b0;
  string test = "";

  // Results
  int mismatches = 0;
  int format_errors = 0;
  int compared = 0;
  int flag_checks = 0;
  int window_input_pairs = 0;
  int window_output_pairs = 0;
  int latency_max = 0;
  int either_table = 0;
  int either_bypass = 0;
  int rule_errors = 0;
  bit finished = 1'b0;

  // stat_overdrive after each edge, and the edges that sampled a frame start pair of a video line
  bit overdrive_seen[MAX_CYCLES];
  bit frame_start_taken[MAX_CYCLES];

  // Sampling cycle and window flag of each input pair in flight
  int in_flight_cycle[$];
  bit in_flight_window[$];

  function automatic bit file_exists(input string path);
    int fd;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  // $finish only takes effect at the end of the time step, so the calling process is parked here
  task automatic finish_run(input string verdict);
    finished = 1'b1;
    $display("%s", verdict);
    $finish;
    forever begin
      #1ns;
    end
  endtask

  task automatic drive(input logic [59:0] line);
    mem_reset_next = line[55];
    pix_rst_n = line[54];
    vin_frame_start = line[51];
    vin_line_start = line[50];
    vin_valid = line[49];
    vin_data = line[47:0];
  endtask

  task automatic show_mismatch(input int t, input string what, input logic [67:0] line, input logic [5:0] flags);
    mismatches++;
    if (mismatches <= SHOWN_MISMATCHES) begin
      $display("mismatch cycle %0d (%0.3f ns) %s: expected mode %0d valid %b line %b frame %b data %012h flags %06b mask %06b",
               t, $realtime, what, line[67:66], line[49], line[50], line[51], line[47:0], line[64:59], line[58:53]);
      $display("                              got valid %b line %b frame %b data %012h flags %06b",
               vout_valid, vout_line_start, vout_frame_start, vout_data, flags);
    end
  endtask

  // One expect line against the outputs driven after edge t; a set mask bit leaves that flag out
  task automatic compare(input int t);
    logic [67:0] line;
    logic [5:0] flags;
    logic [47:0] bypass;
    bit control_ok;
    bit table_lead;

    line = expected[t];
    flags = {stat_write_overrun, stat_axi_error, stat_packet_error, stat_late_packet, stat_late_fetch, stat_overdrive};
    bypass = (t >= LATENCY) ? stimulus[t - LATENCY][47:0] : 48'd0;
    control_ok = {vout_frame_start, vout_line_start, vout_valid} === line[51:49];
    table_lead = (t >= FLAG_LEAD) ? overdrive_seen[t - FLAG_LEAD] : 1'b0;
    case (line[67:66])
      2'd0: begin
        compared++;
        if (!control_ok || vout_data !== line[47:0]) begin
          show_mismatch(t, "exact", line, flags);
        end else if (line[52] && !table_lead) begin
          show_mismatch(t, "table pair without stat_overdrive five edges before", line, flags);
        end
      end

      // The frame's switch from table to pass-through pairs shows on stat_overdrive five edges earlier
      2'd1: begin
        compared++;
        if (table_lead) begin
          either_table++;
        end else begin
          either_bypass++;
        end
        if (!control_ok || vout_data !== (table_lead ? line[47:0] : bypass)) begin
          show_mismatch(t, table_lead ? "either, table pair" : "either, pass-through pair", line, flags);
        end
      end
      default: begin
      end
    endcase
    if (line[65]) begin
      flag_checks++;
      if (((flags ^ line[64:59]) & ~line[58:53]) != 6'd0 || $isunknown(flags)) begin
        show_mismatch(t, "flags", line, flags);
      end
    end
  endtask

  // Within a frame overdrive can only stop: stat_overdrive rises only at the edge after a frame start pair
  task automatic check_overdrive_flag(input int t);
    overdrive_seen[t] = (stat_overdrive === 1'b1);
    if ($isunknown(stat_overdrive) ||
        (t > 0 && overdrive_seen[t] && !overdrive_seen[t - 1] && !frame_start_taken[t - 1])) begin
      rule_errors++;
      if (rule_errors <= SHOWN_MISMATCHES) begin
        $display("rule cycle %0d (%0.3f ns): stat_overdrive %b after %b, with no frame start sampled at the edge before",
                 t, $realtime, stat_overdrive, overdrive_seen[t > 0 ? t - 1 : 0]);
      end
    end
  endtask

  // Latency matches output pairs to video input pairs in order, the rate counts outputs of the window shifted by six cycles
  task automatic track_pairs(input int t, input bit input_pair, input bit in_window);
    if (!pix_rst_n) begin
      in_flight_cycle.delete();
      in_flight_window.delete();
    end
    if (vout_valid === 1'b1 && t >= LATENCY && stimulus[t - LATENCY][56]) begin
      window_output_pairs++;
    end
    if (vout_valid === 1'b1 && in_flight_cycle.size() > 0) begin
      if (in_flight_window[0]) begin
        if (t - in_flight_cycle[0] > latency_max) begin
          latency_max = t - in_flight_cycle[0];
        end
      end
      void'(in_flight_cycle.pop_front());
      void'(in_flight_window.pop_front());
    end
    if (input_pair) begin
      in_flight_cycle.push_back(t);
      in_flight_window.push_back(in_window);
      if (in_window) begin
        window_input_pairs++;
      end
    end
  endtask

  // mem_rst_n moves 2.1 ns after the pix edge that samples its line, so it is not aligned to either clock
  always @(posedge pix_clk) begin
    logic level;

    level = mem_reset_next;
    #(MEM_RESET_DELAY);
    mem_rst_n = level;
  end

  // Watchdog
  initial begin
    wait (loaded);
    #((cycles + WATCHDOG_CYCLES) * period_ns);
    if (!finished) begin
      $display("watchdog: run exceeds %0d cycles (%0d stimulus + %0d)", cycles + WATCHDOG_CYCLES, cycles, WATCHDOG_CYCLES);
      $display("AXI at the watchdog: %0d transfers open, valid aw %b w %b ar %b",
               u_checker.open_transfers, axi_awvalid, axi_wvalid, axi_arvalid);
      finish_run("BENCH FAIL");
    end
  end

  initial begin
    string folder;
    bit in_window;
    bit in_run;
    bit video_run;
    bit input_pair;
    int quiet;
    int checker_errors;

    #0.25ns;
    if (!$value$plusargs("test=%s", test)) begin
      $display("no +test=NAME given");
      finish_run("BENCH FAIL");
    end
    folder = {"build/vectors/", test, "/"};
    if (!file_exists({folder, "stim.hex"}) || !file_exists({folder, "expect.hex"}) || !file_exists({folder, "axi.txt"})) begin
      $display("missing vectors in %s (stim.hex, expect.hex, axi.txt)", folder);
      finish_run("BENCH FAIL");
    end

    // The lengths come from the first unfilled line: all ones is no legal line in either format
    for (int i = 0; i < MAX_CYCLES; i++) begin
      stimulus[i] = '1;
      expected[i] = '1;
    end
    $readmemh({folder, "stim.hex"}, stimulus);
    $readmemh({folder, "expect.hex"}, expected);
    while (cycles < MAX_CYCLES && stimulus[cycles] !== '1) begin
      cycles++;
    end
    if (cycles == 0 || cycles == MAX_CYCLES || expected[cycles - 1] === '1 || expected[cycles] !== '1) begin
      $display("stim.hex and expect.hex of %s are empty, too long or of different lengths", test);
      finish_run("BENCH FAIL");
    end
    for (int i = 0; i < cycles; i++) begin
      if (stimulus[i][53:52] != 2'd0 || stimulus[i][48] || $isunknown(stimulus[i]) ||
          expected[i][67:66] == 2'd3 || (expected[i][67:66] == 2'd1 && !expected[i][52]) ||
          expected[i][48] || $isunknown(expected[i])) begin
        if (format_errors == 0) begin
          $display("format error in line %0d: stim %015h expect %017h", i, stimulus[i], expected[i]);
        end
        format_errors++;
      end
    end
    loaded = 1'b1;
    $display("bench: test %s, %0d cycles, pix_clk %0.3f ns", test, cycles, period_ns);

    // Resets fall after time 0 so that every flop sees an asserting edge
    #0.25ns;
    pix_rst_n = 1'b0;
    mem_rst_n = 1'b0;

    // The design samples line t at edge t and drives expect line t after it
    in_window = 1'b0;
    in_run = 1'b0;
    video_run = 1'b0;
    drive(stimulus[0]);
    for (int t = 0; t < cycles; t++) begin
      @(posedge pix_clk);
      pix_cycle = t;

      // Measured window
      if (stimulus[t][56] && !in_window) begin
        $display("FIGURE measure_start_ns %0.3f", $realtime);
      end
      if (!stimulus[t][56] && in_window) begin
        $display("FIGURE measure_end_ns %0.3f", $realtime);
      end
      in_window = stimulus[t][56];

      // Runs as the design sees them, a run that starts in reset is skipped to its end
      input_pair = 1'b0;
      if (!vin_valid) begin
        in_run = 1'b0;
      end else if (!in_run) begin
        in_run = 1'b1;
        video_run = vin_line_start && pix_rst_n;
      end
      if (!pix_rst_n) begin
        video_run = 1'b0;
      end
      input_pair = in_run && video_run;
      frame_start_taken[t] = input_pair && vin_frame_start;

      @(negedge pix_clk);
      check_overdrive_flag(t);
      compare(t);
      track_pairs(t, input_pair, in_window);
      if (t + 1 < cycles) begin
        drive(stimulus[t + 1]);
      end else begin
        drive({4'd0, stimulus[t][55:54], 54'd0});
      end
    end
    if (in_window) begin
      @(posedge pix_clk);
      $display("FIGURE measure_end_ns %0.3f", $realtime);
    end

    // The AXI ports must fall quiet before the verdict, else the watchdog ends the run
    quiet = 0;
    while (quiet < DRAIN_CYCLES) begin
      @(posedge mem_clk);
      if (!mem_rst_n || (u_checker.open_transfers == 0 && !axi_awvalid && !axi_wvalid && !axi_arvalid)) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end

    // Figures and verdict
    if (window_input_pairs > 0) begin
      $display("FIGURE pixels_per_clock %0.3f", 2.0 * window_output_pairs / window_input_pairs);
      $display("FIGURE latency_cycles %0d", latency_max);
    end
    checker_errors = u_checker.errors + u_memory.errors;
    $display("bench: %0d cycles compared, %0d flag checks, %0d mismatches, %0d overdrive rule errors, %0d format errors, %0d AXI errors",
             compared, flag_checks, mismatches, rule_errors, format_errors, checker_errors);
    $display("bench: %0d pairs open to timing, %0d left through the table and %0d passed through",
             either_table + either_bypass, either_table, either_bypass);
    $display("bench: frame store took %0d write beats and gave %0d read beats (%0d and %0d bursts)",
             u_memory.written_beats, u_memory.read_beats, u_checker.write_bursts, u_checker.read_bursts);
    if (mismatches == 0 && rule_errors == 0 && format_errors == 0 && checker_errors == 0) begin
      finish_run("BENCH PASS");
    end else begin
      finish_run($sformatf("BENCH FAIL (%0d mismatches, %0d overdrive rule errors, %0d format errors, %0d AXI errors)",
                           mismatches, rule_errors, format_errors, checker_errors));
    end
  end

endmodule

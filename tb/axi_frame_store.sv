// Frame-store memory on both AXI ports, with the timing and faults of the run's axi.txt
module axi_frame_store (
  input  logic        clk,
  input  logic        rst_n,
  input  int          pix_cycle,

  input  logic [31:0] awaddr,
  input  logic [7:0]  awlen,
  input  logic [2:0]  awsize,
  input  logic [1:0]  awburst,
  input  logic        awvalid,
  output logic        awready,
  input  logic [63:0] wdata,
  input  logic [7:0]  wstrb,
  input  logic        wlast,
  input  logic        wvalid,
  output logic        wready,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,

  input  logic [31:0] araddr,
  input  logic [7:0]  arlen,
  input  logic [2:0]  arsize,
  input  logic [1:0]  arburst,
  input  logic        arvalid,
  output logic        arready,
  output logic [63:0] rdata,
  output logic [1:0]  rresp,
  output logic        rlast,
  output logic        rvalid,
  input  logic        rready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ADDRESS_DEPTH = 16;
  localparam int DATA_DEPTH = 64;
  localparam int LINE_BYTES = 2880;
  localparam int MAX_STALLS = 32;
  localparam int MAX_REGIONS = 64;
  localparam logic [1:0] SLVERR = 2'b10;

  int errors = 0;

  // Settings from axi.txt
  int seed = 1;
  int read_latency_min = 1;
  int read_latency_max = 1;
  int write_latency_min = 1;
  int write_latency_max = 1;
  int ready_stall_pct = 0;
  bit visible_at_response = 1'b0;
  int write_stall_cycle[MAX_STALLS];
  int write_stall_length[MAX_STALLS];
  bit write_stall_started[MAX_STALLS];
  int write_stall_count = 0;
  int read_stall_cycle[MAX_STALLS];
  int read_stall_length[MAX_STALLS];
  bit read_stall_started[MAX_STALLS];
  int read_stall_count = 0;
  int response_hold_cycle[MAX_STALLS];
  int response_hold_length[MAX_STALLS];
  bit response_hold_started[MAX_STALLS];
  int response_hold_count = 0;
  int latency_change_cycle[MAX_STALLS];
  int latency_change_min[MAX_STALLS];
  int latency_change_max[MAX_STALLS];
  bit latency_change_started[MAX_STALLS];
  int latency_change_count = 0;
  bit read_error_burst[int];
  bit write_error_burst[int];

  // Pix cycles from which the next read burst gets an error, one burst each, and its latency
  int read_error_after[$];
  int read_error_latency[int];

  // Frame buffers that bursts may reach; with none declared, every address is allowed
  longint region_base[MAX_REGIONS];
  longint region_bytes[MAX_REGIONS];
  int region_count = 0;

  // Sparse storage, one entry per 8-byte word, with a mask of the bytes ever written
  logic [63:0] store_data[int unsigned];
  logic [7:0]  store_written[int unsigned];

  // Per 4 KB page, the next burst offset (-1 after a short last burst) and the offset of a half beat
  int line_next_offset[int unsigned];
  int line_half_offset[int unsigned];

  // Accepted bursts and beats
  logic [31:0] aw_address[$];
  int          aw_beats[$];
  bit          aw_error[$];
  logic [63:0] w_data[$];
  logic [7:0]  w_strobe[$];
  int          b_due[$];
  logic [1:0]  b_response[$];
  int          b_stores[$];
  logic [31:0] ar_address[$];
  int          ar_beats[$];
  bit          ar_error[$];
  int          ar_due[$];

  // With visible_at_response, beats wait here for their burst's response, and a read burst takes
  // its data when its address is accepted. AXI orders nothing between the two channels, so a
  // read sees a write only after that write's response.
  logic [31:0] held_address[$];
  logic [63:0] held_data[$];
  logic [7:0]  held_strobe[$];
  int          held_stores = 0;
  int          presented_stores = 0;
  logic [63:0] ar_data[$];

  int mem_cycle = 0;
  int write_beat = 0;
  int read_beat = 0;
  int write_burst_number = 0;
  int read_burst_number = 0;
  int write_stall_end = 0;
  int read_stall_end = 0;
  int response_hold_end = 0;
  longint unsigned written_beats = 0;
  longint unsigned read_beats = 0;

  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  // The first $error ends a Verilator run, so the verdict line goes out just before it
  task automatic report(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: frame store %s", $realtime, message);
    $error("frame store %s", message);
  endtask

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int pick(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic bit stall_now();
    return int'(next_random() % 100) < ready_stall_pct;
  endfunction

  // Settings
  initial begin
    string test;
    string path;
    string key;
    int fd;
    int count;
    int first;
    int second;
    int third;
    longint base;
    longint bytes;
    bit ended;

    ended = 1'b0;
    if ($value$plusargs("test=%s", test)) begin
      path = {"build/vectors/", test, "/axi.txt"};
      fd = $fopen(path, "r");
      if (fd == 0) begin

        // The testbench reports missing vectors itself
        errors++;
        $display("frame store: cannot open %s", path);
      end else begin
        while (!ended && !$feof(fd)) begin
          count = $fscanf(fd, "%s", key);
          if (count != 1) begin
            break;
          end
          first = 0;
          second = 0;
          count = 1;
          case (key)
            "seed":              count = $fscanf(fd, "%d", seed);
            "read_latency_min":  count = $fscanf(fd, "%d", read_latency_min);
            "read_latency_max":  count = $fscanf(fd, "%d", read_latency_max);
            "write_latency_min": count = $fscanf(fd, "%d", write_latency_min);
            "write_latency_max": count = $fscanf(fd, "%d", write_latency_max);
            "ready_stall_pct":   count = $fscanf(fd, "%d", ready_stall_pct);
            "visible_at_response": begin
              count = $fscanf(fd, "%d", first);
              visible_at_response = (first != 0);
            end
            "write_stall": begin
              count = $fscanf(fd, "%d %d", first, second) - 1;
              if (write_stall_count < MAX_STALLS) begin
                write_stall_cycle[write_stall_count] = first;
                write_stall_length[write_stall_count] = second;
                write_stall_count++;
              end else begin
                report("more write stalls than the memory holds");
              end
            end
            "read_stall": begin
              count = $fscanf(fd, "%d %d", first, second) - 1;
              if (read_stall_count < MAX_STALLS) begin
                read_stall_cycle[read_stall_count] = first;
                read_stall_length[read_stall_count] = second;
                read_stall_count++;
              end else begin
                report("more read stalls than the memory holds");
              end
            end
            "response_hold": begin
              count = $fscanf(fd, "%d %d", first, second) - 1;
              if (response_hold_count < MAX_STALLS) begin
                response_hold_cycle[response_hold_count] = first;
                response_hold_length[response_hold_count] = second;
                response_hold_count++;
              end else begin
                report("more response holds than the memory holds");
              end
            end
            "write_latency_from": begin
              count = $fscanf(fd, "%d %d %d", first, second, third) - 2;
              if (latency_change_count < MAX_STALLS) begin
                latency_change_cycle[latency_change_count] = first;
                latency_change_min[latency_change_count] = second;
                latency_change_max[latency_change_count] = third;
                latency_change_count++;
              end else begin
                report("more write latency changes than the memory holds");
              end
            end
            "read_error": begin
              count = $fscanf(fd, "%d", first);
              read_error_burst[first] = 1'b1;
            end
            "write_error": begin
              count = $fscanf(fd, "%d", first);
              write_error_burst[first] = 1'b1;
            end
            "read_error_after": begin
              count = $fscanf(fd, "%d %d", first, second) - 1;
              read_error_after.push_back(first);
              read_error_latency[first] = second;
            end
            "region": begin
              count = $fscanf(fd, "%d %d", base, bytes) - 1;
              if (region_count < MAX_REGIONS) begin
                region_base[region_count] = base;
                region_bytes[region_count] = bytes;
                region_count++;
              end else begin
                report("more regions than the memory holds");
              end
            end
            "end": ended = 1'b1;
            default: report($sformatf("unknown key '%s' in %s", key, path));
          endcase
          if (count != 1) begin
            report($sformatf("bad value for '%s' in %s", key, path));
          end
        end
        $fclose(fd);
        if (!ended) begin
          report($sformatf("%s has no end line", path));
        end
      end
    end

    if (read_latency_min < 1 || read_latency_max < read_latency_min ||
        write_latency_min < 1 || write_latency_max < write_latency_min ||
        ready_stall_pct < 0 || ready_stall_pct > 99) begin
      report("latency or stall settings out of range");
    end
    for (int i = 0; i < latency_change_count; i++) begin
      if (latency_change_min[i] < 1 || latency_change_max[i] < latency_change_min[i]) begin
        report("write latency change out of range");
      end
    end
    random_state = {32'(seed), ~32'(seed)};
    read_error_after.sort();
    $display("frame store: seed %0d, read latency %0d..%0d, write latency %0d..%0d, ready stalls %0d%%, writes visible at %s, %0d write stalls, %0d read stalls, %0d response holds, %0d read errors, %0d write errors, %0d regions",
             seed, read_latency_min, read_latency_max, write_latency_min, write_latency_max, ready_stall_pct,
             visible_at_response ? "the response" : "the beat",
             write_stall_count, read_stall_count, response_hold_count, read_error_burst.num() + read_error_after.size(),
             write_error_burst.num(), region_count);
  end

  // Storage
  function automatic logic [63:0] read_word(input logic [31:0] address);
    int unsigned key;
    logic [63:0] word;
    logic [7:0] written;

    key = {3'd0, address[31:3]};
    word = {next_random(), next_random()};
    if (store_data.exists(key)) begin
      written = store_written[key];
      for (int b = 0; b < 8; b++) begin
        if (written[b]) begin
          word[8*b +: 8] = store_data[key][8*b +: 8];
        end
      end
    end
    return word;
  endfunction

  task automatic write_word(input logic [31:0] address, input logic [63:0] data, input logic [7:0] strobe);
    int unsigned key;
    logic [63:0] word;
    logic [7:0] written;

    key = {3'd0, address[31:3]};
    word = 64'd0;
    written = 8'd0;
    if (store_data.exists(key)) begin
      word = store_data[key];
      written = store_written[key];
    end
    for (int b = 0; b < 8; b++) begin
      if (strobe[b]) begin
        word[8*b +: 8] = data[8*b +: 8];
      end
    end
    store_data[key] = word;
    store_written[key] = written | strobe;
  endtask

  // Frame-store rules
  function automatic bit inside_regions(input logic [31:0] address, input int beats);
    longint first;
    longint last;

    if (region_count == 0) begin
      return 1'b1;
    end
    first = longint'(address);
    last = first + 8 * beats;
    for (int i = 0; i < region_count; i++) begin
      if (first >= region_base[i] && last <= region_base[i] + region_bytes[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_write_burst(input logic [31:0] address, input int beats);
    int unsigned page;
    int offset;

    page = {12'd0, address[31:12]};
    offset = int'(address[11:0]);
    if (address[2:0] != 3'd0) begin
      report($sformatf("write burst at 0x%08h not aligned to 8 bytes", address));
    end
    if (offset + 8 * beats > LINE_BYTES) begin
      report($sformatf("write burst at 0x%08h, %0d beats, outside the line's %0d bytes", address, beats, LINE_BYTES));
    end
    if (!inside_regions(address, beats)) begin
      report($sformatf("write burst at 0x%08h, %0d beats, outside every frame buffer", address, beats));
    end

    // Bursts of 16 beats in order, a shorter one ends the line
    if (offset != 0 && line_next_offset.exists(page)) begin
      if (line_next_offset[page] < 0) begin
        report($sformatf("write burst at 0x%08h after the line's short last burst", address));
      end else if (line_next_offset[page] != offset) begin
        report($sformatf("write burst at 0x%08h, the line continues at offset 0x%03h", address, line_next_offset[page]));
      end
    end
    line_next_offset[page] = (beats == 16) ? offset + 8 * beats : -1;
  endtask

  task automatic check_write_beat(input logic [31:0] address, input logic [7:0] strobe, input bit last_of_burst);
    int unsigned page;
    int offset;

    page = {12'd0, address[31:12]};
    offset = int'(address[11:0]);
    if (offset == 0) begin
      line_half_offset.delete(page);
    end
    case (strobe)
      8'hFF: begin
        if (line_half_offset.exists(page) && offset > line_half_offset[page]) begin
          report($sformatf("data beat at 0x%08h beyond the line's half beat", address));
        end
      end
      8'h0F: begin
        if (!last_of_burst) begin
          report($sformatf("WSTRB 0x0F at 0x%08h on a beat that is not the last of its burst", address));
        end else if ((offset / 8) % 3 != 1) begin
          report($sformatf("WSTRB 0x0F at 0x%08h, which is no line end of an odd word count", address));
        end
        line_half_offset[page] = offset;
      end
      8'h00: begin
      end
      default: report($sformatf("WSTRB 0x%02h at 0x%08h", strobe, address));
    endcase
  endtask

  task automatic check_read_burst(input logic [31:0] address, input int beats);
    if (address[2:0] != 3'd0) begin
      report($sformatf("read burst at 0x%08h not aligned to 8 bytes", address));
    end
    if (int'(address[11:0]) + 8 * beats > LINE_BYTES) begin
      report($sformatf("read burst at 0x%08h, %0d beats, outside the line's %0d bytes", address, beats, LINE_BYTES));
    end
    if (!inside_regions(address, beats)) begin
      report($sformatf("read burst at 0x%08h, %0d beats, outside every frame buffer", address, beats));
    end
  endtask

  always @(posedge clk or negedge rst_n) begin
    bit write_stalled;
    bit read_stalled;
    bit response_held;
    bit b_busy;
    bit r_busy;

    if (!rst_n) begin

      // Everything in flight is dropped, bursts are counted again
      aw_address.delete();
      aw_beats.delete();
      aw_error.delete();
      w_data.delete();
      w_strobe.delete();
      b_due.delete();
      b_response.delete();
      b_stores.delete();
      held_address.delete();
      held_data.delete();
      held_strobe.delete();
      held_stores = 0;
      presented_stores = 0;
      ar_data.delete();
      ar_address.delete();
      ar_beats.delete();
      ar_error.delete();
      ar_due.delete();
      line_next_offset.delete();
      line_half_offset.delete();
      write_beat = 0;
      read_beat = 0;
      write_burst_number = 0;
      read_burst_number = 0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      bresp <= 2'd0;
      rvalid <= 1'b0;
      rdata <= 64'd0;
      rresp <= 2'd0;
      rlast <= 1'b0;
    end else begin
      mem_cycle++;

      // Scheduled stalls
      for (int i = 0; i < write_stall_count; i++) begin
        if (!write_stall_started[i] && pix_cycle >= write_stall_cycle[i]) begin
          write_stall_started[i] = 1'b1;
          if (mem_cycle + write_stall_length[i] > write_stall_end) begin
            write_stall_end = mem_cycle + write_stall_length[i];
          end
          $display("frame store: write stall of %0d cycles from %0.3f ns", write_stall_length[i], $realtime);
        end
      end
      for (int i = 0; i < read_stall_count; i++) begin
        if (!read_stall_started[i] && pix_cycle >= read_stall_cycle[i]) begin
          read_stall_started[i] = 1'b1;
          if (mem_cycle + read_stall_length[i] > read_stall_end) begin
            read_stall_end = mem_cycle + read_stall_length[i];
          end
          $display("frame store: read stall of %0d cycles from %0.3f ns", read_stall_length[i], $realtime);
        end
      end
      // A new write latency range for the bursts whose last beat comes from a pix cycle on
      for (int i = 0; i < latency_change_count; i++) begin
        if (!latency_change_started[i] && pix_cycle >= latency_change_cycle[i]) begin
          latency_change_started[i] = 1'b1;
          write_latency_min = latency_change_min[i];
          write_latency_max = latency_change_max[i];
          $display("frame store: write latency %0d..%0d from %0.3f ns", write_latency_min, write_latency_max, $realtime);
        end
      end
      // A response hold keeps BVALID low while the responses due queue up behind it
      for (int i = 0; i < response_hold_count; i++) begin
        if (!response_hold_started[i] && pix_cycle >= response_hold_cycle[i]) begin
          response_hold_started[i] = 1'b1;
          if (mem_cycle + response_hold_length[i] > response_hold_end) begin
            response_hold_end = mem_cycle + response_hold_length[i];
          end
          $display("frame store: write responses held for %0d cycles from %0.3f ns", response_hold_length[i], $realtime);
        end
      end
      write_stalled = mem_cycle < write_stall_end;
      read_stalled = mem_cycle < read_stall_end;
      response_held = mem_cycle < response_hold_end;

      // Held beats of the burst whose response is taken
      if (bvalid && bready) begin
        for (int i = 0; i < presented_stores; i++) begin
          write_word(held_address[0], held_data[0], held_strobe[0]);
          void'(held_address.pop_front());
          void'(held_data.pop_front());
          void'(held_strobe.pop_front());
        end
        presented_stores = 0;
      end

      // Write address and data
      if (awvalid && awready) begin
        check_write_burst(awaddr, int'(awlen) + 1);
        aw_address.push_back(awaddr);
        aw_beats.push_back(int'(awlen) + 1);
        aw_error.push_back(write_error_burst.exists(write_burst_number));
        if (write_error_burst.exists(write_burst_number)) begin
          $display("frame store: write burst %0d at 0x%08h gets SLVERR", write_burst_number, awaddr);
        end
        write_burst_number++;
      end
      if (wvalid && wready) begin
        w_data.push_back(wdata);
        w_strobe.push_back(wstrb);
      end

      // Beats go to their burst's addresses once the address is known, an error burst stores nothing
      while (aw_address.size() > 0 && w_data.size() > 0) begin
        logic [31:0] address;

        address = aw_address[0] + 32'(8 * write_beat);
        check_write_beat(address, w_strobe[0], write_beat + 1 == aw_beats[0]);
        if (!aw_error[0] && visible_at_response) begin
          held_address.push_back(address);
          held_data.push_back(w_data[0]);
          held_strobe.push_back(w_strobe[0]);
          held_stores++;
        end else if (!aw_error[0]) begin
          write_word(address, w_data[0], w_strobe[0]);
        end
        void'(w_data.pop_front());
        void'(w_strobe.pop_front());
        written_beats++;
        write_beat++;
        if (write_beat == aw_beats[0]) begin
          b_due.push_back(mem_cycle + pick(write_latency_min, write_latency_max));
          b_response.push_back(aw_error[0] ? SLVERR : 2'b00);
          b_stores.push_back(held_stores);
          held_stores = 0;
          void'(aw_address.pop_front());
          void'(aw_beats.pop_front());
          void'(aw_error.pop_front());
          write_beat = 0;
        end
      end

      // Write response
      b_busy = bvalid && !bready;
      if (!b_busy) begin
        if (b_due.size() > 0 && b_due[0] <= mem_cycle && !response_held) begin
          bvalid <= 1'b1;
          bresp <= b_response[0];
          presented_stores = b_stores[0];
          void'(b_due.pop_front());
          void'(b_response.pop_front());
          void'(b_stores.pop_front());
        end else begin
          bvalid <= 1'b0;
          bresp <= 2'(next_random());
        end
      end

      // Read address
      // A timed error is answered at its own latency. The random latency is drawn all the same, so
      // the later bursts of the run keep theirs.
      if (arvalid && arready) begin
        bit error;
        int latency;

        error = read_error_burst.exists(read_burst_number);
        latency = pick(read_latency_min, read_latency_max);
        if (read_error_after.size() > 0 && pix_cycle >= read_error_after[0]) begin
          error = 1'b1;
          latency = read_error_latency[read_error_after[0]];
          void'(read_error_after.pop_front());
        end
        check_read_burst(araddr, int'(arlen) + 1);
        ar_address.push_back(araddr);
        ar_beats.push_back(int'(arlen) + 1);
        ar_error.push_back(error);
        ar_due.push_back(mem_cycle + latency);
        if (visible_at_response) begin
          for (int i = 0; i < int'(arlen) + 1; i++) begin
            ar_data.push_back(read_word(araddr + 32'(8 * i)));
          end
        end
        if (error) begin
          $display("frame store: read burst %0d at 0x%08h gets SLVERR", read_burst_number, araddr);
        end
        read_burst_number++;
      end

      // Read data in order with random gaps, and noise on data, last and response between beats
      r_busy = rvalid && !rready;
      if (rvalid && rready) begin
        read_beats++;
        read_beat++;
        if (read_beat == ar_beats[0]) begin
          if (visible_at_response) begin
            for (int i = 0; i < ar_beats[0]; i++) begin
              void'(ar_data.pop_front());
            end
          end
          void'(ar_address.pop_front());
          void'(ar_beats.pop_front());
          void'(ar_error.pop_front());
          void'(ar_due.pop_front());
          read_beat = 0;
        end
      end
      if (!r_busy) begin
        if (ar_address.size() > 0 && ar_due[0] <= mem_cycle && !read_stalled && !stall_now()) begin
          rvalid <= 1'b1;
          if (visible_at_response) begin
            rdata <= ar_data[read_beat];
          end else begin
            rdata <= read_word(ar_address[0] + 32'(8 * read_beat));
          end
          rresp <= ar_error[0] ? SLVERR : 2'b00;
          rlast <= read_beat + 1 == ar_beats[0];
        end else begin
          rvalid <= 1'b0;
          rdata <= {next_random(), next_random()};
          rresp <= 2'(next_random());
          rlast <= next_random() > 32'h8000_0000;
        end
      end

      // Ready for the next cycle, with room left for what this edge took
      awready <= !write_stalled && aw_address.size() < ADDRESS_DEPTH && !stall_now();
      wready <= !write_stalled && w_data.size() < DATA_DEPTH && !stall_now();
      arready <= !read_stalled && ar_address.size() < ADDRESS_DEPTH && !stall_now();
    end
  end

endmodule

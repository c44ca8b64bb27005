// AXI write master: stores the reference lines queued in the write FIFO.
// A line header starts the line's bursts of up to 16 beats at 128-byte steps, each address issued
// once the previous one is accepted and fewer than eight bursts await a response. Beats go out as
// they arrive, never ahead of their burst's address. At a frame end mark the master waits for the
// frame's responses and reports whether any was an error. The response of a line's last burst is
// reported as that line's answer, ahead of its frame's outcome, so that the pix side reads a line
// only after its write has been answered. When the pix side drops its link, every addressed burst
// is completed with zero-strobe beats and every response is taken before new work.
module axi_write_master (
  input  logic        mem_clk,
  input  logic        mem_reset_n,
  input  logic        scan_en,

  // write FIFO read side
  input  logic [65:0] fifo_data,
  input  logic        fifo_empty,
  input  logic        fifo_link_up,
  output logic        fifo_pop,

  // outcome FIFO write side: line answers and frame outcomes
  output logic        outcome_push,
  output logic        outcome_line,
  output logic        outcome_error,
  input  logic        outcome_full,

  // AXI write
  output logic [31:0] axi_awaddr,
  output logic [7:0]  axi_awlen,
  output logic [2:0]  axi_awsize,
  output logic [1:0]  axi_awburst,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [63:0] axi_wdata,
  output logic [7:0]  axi_wstrb,
  output logic        axi_wlast,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready
);

  logic        clk;
  logic        gate_enable;

  logic        head_control;
  logic        head_mark;
  logic        line_idle;
  logic        take_header;
  logic        take_mark;

  logic [31:12] line_address;
  logic [4:0]  burst_index;
  logic [8:0]  address_beats_left;
  logic [4:0]  burst_beats;
  logic        new_burst;
  logic [24:0] burst_address;
  logic [3:0]  burst_length;
  logic [24:0] address_register;
  logic [3:0]  length_register;

  logic [8:0]  data_beats_left;
  logic [3:0]  beat_in_burst;
  logic [3:0]  open_bursts;
  logic        last_beat;
  logic        load_beat;
  logic [1:0]  beat_strobe;
  logic        output_free;
  logic [1:0]  output_strobe;
  logic [63:0] skid_data;
  logic [1:0]  skid_strobe;
  logic        skid_last;
  logic        skid_valid;

  logic [3:0]  outstanding;
  logic        response;
  logic        response_error;
  logic        frame_error;
  logic        mark_pending;
  logic [3:0]  mark_responses;
  logic        draining;
  logic        drain_done;
  logic [7:0]  line_ends;
  logic [2:0]  issue_pointer;
  logic [2:0]  answer_pointer;
  logic        outcome_ready;
  logic        line_answer;
  logic [3:0]  lines_before;
  logic [3:0]  lines_after;
  logic        line_push;
  logic        frame_push;

  // Root gate
  assign gate_enable = ~fifo_empty | ~fifo_link_up | draining | axi_awvalid | axi_wvalid
                       | (outstanding != 4'd0) | (data_beats_left != 9'd0) | mark_pending | ~axi_bready
                       | (lines_before != 4'd0) | (lines_after != 4'd0);

  clock_gate u_gate_axi_write (
    .clk         (mem_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk)
  );

  // FIFO head
  assign head_control = fifo_data[65] & fifo_data[64];
  assign head_mark = head_control & fifo_data[63];
  assign line_idle = (data_beats_left == 9'd0);
  assign take_header = ~fifo_empty & head_control & ~head_mark & line_idle & ~draining;
  assign take_mark = ~fifo_empty & head_mark & line_idle & ~draining & ~mark_pending;

  // Address channel
  assign burst_beats = (address_beats_left[8:4] != 5'd0) ? 5'd16 : {1'b0, address_beats_left[3:0]};

  // A new address waits for the cycle after the previous one is accepted, which keeps AWREADY
  // off the long paths; a burst of 16 beats leaves plenty of time.
  assign new_burst = (address_beats_left != 9'd0) & ~axi_awvalid & ~outstanding[3] & ~draining;

  assign burst_address = {line_address, burst_index};
  assign burst_length = 4'(burst_beats - 5'd1);

  always_ff @(posedge clk or negedge mem_reset_n) begin
    if (!mem_reset_n) begin
      axi_awvalid <= 1'b0;
      address_register <= '0;
      length_register <= '0;
      line_address <= '0;
      burst_index <= '0;
      address_beats_left <= '0;
    end else begin
      if (new_burst) begin
        axi_awvalid <= 1'b1;
        address_register <= burst_address;
        length_register <= burst_length;
      end else if (axi_awready) begin
        axi_awvalid <= 1'b0;
      end

      if (take_header) begin
        line_address <= fifo_data[19:0];
        burst_index <= '0;
        address_beats_left <= fifo_data[28:20];
      end else if (drain_done) begin
        address_beats_left <= '0;
      end else if (new_burst) begin
        burst_index <= burst_index + 5'd1;
        address_beats_left <= address_beats_left - {4'b0, burst_beats};
      end
    end
  end

  assign axi_awaddr = {address_register, 7'b0};
  assign axi_awlen = {4'b0, length_register};
  assign axi_awsize = 3'd3;
  assign axi_awburst = 2'b01;

  // Data channel. A beat waits for its burst's address. The output register holds the presented
  // beat until WREADY and a skid register catches the next one, so the FIFO pop depends only on
  // registered state and WREADY stays off the FIFO paths.
  assign last_beat = (beat_in_burst == 4'd15) | (data_beats_left == 9'd1);
  assign load_beat = (data_beats_left != 9'd0) & (open_bursts != 4'd0) & ~skid_valid
                     & (draining | ~fifo_empty);
  assign beat_strobe = {~draining & ~fifo_data[65] & ~fifo_data[64], ~draining & ~fifo_data[65]};
  assign output_free = ~axi_wvalid | axi_wready;

  always_ff @(posedge clk or negedge mem_reset_n) begin
    if (!mem_reset_n) begin
      axi_wvalid <= 1'b0;
      axi_wdata <= '0;
      axi_wlast <= 1'b0;
      output_strobe <= '0;
      skid_data <= '0;
      skid_strobe <= '0;
      skid_last <= 1'b0;
      skid_valid <= 1'b0;
      data_beats_left <= '0;
      beat_in_burst <= '0;
      open_bursts <= '0;
    end else begin
      // Pad beats of a drain keep old data, since their strobes are zero
      if (load_beat) begin
        skid_strobe <= beat_strobe;
        skid_last <= last_beat;
        if (!draining) begin
          skid_data <= fifo_data[63:0];
        end
      end

      if (output_free) begin
        axi_wvalid <= skid_valid | load_beat;
        if (skid_valid) begin
          axi_wdata <= skid_data;
          output_strobe <= skid_strobe;
          axi_wlast <= skid_last;
        end else if (load_beat) begin
          output_strobe <= beat_strobe;
          axi_wlast <= last_beat;
          if (!draining) begin
            axi_wdata <= fifo_data[63:0];
          end
        end
      end
      skid_valid <= ~output_free & (skid_valid | load_beat);

      if (take_header) begin
        data_beats_left <= fifo_data[28:20];
        beat_in_burst <= '0;
      end else if (drain_done) begin
        data_beats_left <= '0;
      end else if (load_beat) begin
        data_beats_left <= data_beats_left - 9'd1;
        beat_in_burst <= last_beat ? 4'd0 : beat_in_burst + 4'd1;
      end

      open_bursts <= open_bursts + {3'b0, new_burst} - {3'b0, load_beat & last_beat};

      // The packer sends exactly the header's beat count before the next control entry
      assert (!(!draining && !fifo_empty && !line_idle && head_control));
    end
  end

  assign fifo_pop = take_header | take_mark | (load_beat & ~draining);
  assign axi_wstrb = {{4{output_strobe[1]}}, {4{output_strobe[0]}}};

  // Responses, line answers and frame outcome. Every response is taken at once. A line answer
  // counts before the frame outcome that waits for the FIFO, or after it when it is the next
  // frame's, so the entries leave in the order of the responses. A count that saturates loses an
  // answer, which only delays that line's reads until the frame's outcome.
  assign response = axi_bvalid & axi_bready;
  assign response_error = response & (axi_bresp != 2'b00);
  assign outcome_ready = mark_pending & (mark_responses == 4'd0);
  assign line_answer = response & line_ends[answer_pointer] & fifo_link_up & ~draining;
  assign line_push = (lines_before != 4'd0) & ~outcome_full & ~draining;
  assign frame_push = outcome_ready & (lines_before == 4'd0) & ~outcome_full & ~draining;
  assign outcome_push = line_push | frame_push;
  assign outcome_line = (lines_before != 4'd0);
  assign drain_done = draining & fifo_link_up & ~axi_awvalid & ~axi_wvalid & ~skid_valid
                      & (open_bursts == 4'd0) & (outstanding == 4'd0);

  // Which addressed bursts end their line, in the order of the responses (at most eight outstanding)
  always_ff @(posedge clk or negedge mem_reset_n) begin
    if (!mem_reset_n) begin
      line_ends <= '0;
      issue_pointer <= '0;
      answer_pointer <= '0;
      lines_before <= '0;
      lines_after <= '0;
    end else begin
      if (new_burst) begin
        line_ends[issue_pointer] <= (address_beats_left == {4'b0, burst_beats});
        issue_pointer <= issue_pointer + 3'd1;
      end
      if (response) begin
        answer_pointer <= answer_pointer + 3'd1;
      end

      if (!fifo_link_up || draining) begin
        lines_before <= '0;
        lines_after <= '0;
      end else if (frame_push) begin
        lines_before <= lines_after + {3'b0, line_answer & (lines_after != 4'd15)};
        lines_after <= '0;
      end else begin
        lines_before <= lines_before - {3'b0, line_push}
                        + {3'b0, line_answer & ~outcome_ready & (lines_before != 4'd15)};
        lines_after <= lines_after + {3'b0, line_answer & outcome_ready & (lines_after != 4'd15)};
      end
    end
  end

  always_ff @(posedge clk or negedge mem_reset_n) begin
    if (!mem_reset_n) begin
      axi_bready <= 1'b0;
      outstanding <= '0;
      frame_error <= 1'b0;
      mark_pending <= 1'b0;
      mark_responses <= '0;
      outcome_error <= 1'b0;
      draining <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      outstanding <= outstanding + {3'b0, new_burst} - {3'b0, response};

      if (!fifo_link_up) begin
        draining <= 1'b1;
      end else if (drain_done) begin
        draining <= 1'b0;
      end

      // Responses arrive in order: first those of a marked frame, then those of the open frame
      if (!fifo_link_up || draining) begin
        mark_pending <= 1'b0;
        frame_error <= 1'b0;
      end else if (take_mark) begin
        mark_pending <= 1'b1;
        mark_responses <= outstanding - {3'b0, response};
        outcome_error <= frame_error | response_error;
        frame_error <= 1'b0;
      end else begin
        if (frame_push) begin
          mark_pending <= 1'b0;
        end
        if (mark_pending && mark_responses != 4'd0) begin
          mark_responses <= mark_responses - {3'b0, response};
          outcome_error <= outcome_error | response_error;
        end else begin
          frame_error <= frame_error | response_error;
        end
      end
    end
  end

endmodule

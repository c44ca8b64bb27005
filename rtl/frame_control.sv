// Frame controller: frame-buffer records, overdrive decision, priming and line fetches.
// Each buffer has a record (base, size, state). A written frame opens the next buffer at its
// start and closes it after its last active line, and the write outcomes from the mem side make
// it written or failed. At the end of the last active line the buffer just written becomes the
// read buffer, and the previous path is started for the next frame when the set that will be
// active has overdrive on. Reference lines are then fetched in order, at most two outstanding,
// each one as soon as its slot has been released.
module frame_control #(
  parameter int TAPS = 4
) (
  input  logic                 pix_clk,
  input  logic                 pix_reset_n,

  // input and configuration
  input  logic                 frame_starting,
  input  logic                 frame_start,
  input  logic                 last_line_done,
  input  logic                 packet_done,
  input  logic                 late_packet,
  input  logic                 idle_expired,
  input  logic                 next_overdrive,
  input  logic [31:12]         next_base_0,
  input  logic [31:12]         next_base_1,
  input  logic [10:3]          next_width,
  input  logic [10:1]          next_height,
  input  logic [2*TAPS*8-1:0]  next_coefficients,
  input  logic [2*TAPS*8-1:0]  active_coefficients,
  input  logic                 write_frame,
  input  logic                 line_cut,
  output logic                 write_buffer,
  output logic                 open_buffer,

  // read path
  output logic                 fetch_valid,
  output logic [31:12]         fetch_address,
  output logic [8:0]           fetch_beats,
  output logic [2:0]           fetch_slot,
  input  logic                 fetch_ready,
  input  logic                 fetch_done,
  input  logic                 read_error,
  input  logic                 read_link_up,

  // previous path
  output logic                 prev_start,
  output logic                 prev_flush,
  output logic                 prev_abort,
  output logic [10:0]          prev_width,
  output logic [10:0]          prev_height,
  output logic [2*TAPS*8-1:0]  prev_coefficients,
  output logic [9:0]           lines_ready,
  input  logic [9:0]           lines_released,

  // current path
  output logic                 od_next,
  input  logic                 late_fetch,

  // write path
  output logic                 write_close,
  input  logic                 write_overrun,
  input  logic                 write_outcome_valid,
  input  logic                 write_outcome_error,
  input  logic                 write_line_answered,
  input  logic                 write_overrun_buffer,
  input  logic                 write_unmarked,
  input  logic                 write_unmarked_buffer,
  input  logic                 write_link_up
);

  localparam int SLOTS = TAPS + 1;

  typedef enum logic [2:0] {
    RECORD_EMPTY,
    RECORD_OPEN,
    RECORD_CLOSED,
    RECORD_WRITTEN,
    RECORD_FAILED
  } record_state_t;

  // Records
  record_state_t record_state [2];
  logic [31:12]  record_base [2];
  logic [10:3]   record_width [2];
  logic [10:1]   record_height [2];
  logic [1:0]    awaiting;
  logic [5:0]    dropping;
  logic [9:0]    answered;

  logic          current_buffer;
  logic          frame_written;
  logic          write_closed;
  logic          read_buffer;
  logic          read_valid;

  // Previous path and fetches
  logic          window;
  logic          reference_active;
  logic          restart_wait;
  logic          flush_request;
  logic [1:0]    hold;
  logic [9:0]    fetch_line;
  logic [9:0]    fetch_limit;
  logic [9:0]    read_lines;
  logic [1:0]    live;
  logic [1:0]    stale;

  record_state_t read_state;
  record_state_t current_state;
  logic          read_usable;
  logic          current_open;
  logic          current_usable;
  logic          size_match;
  logic          decision;
  logic          boundary_start;
  logic          window_packet;
  logic          restart_start;
  logic          restart_keep;
  logic          rollback;
  logic          line_answered;
  logic          read_error_live;
  logic          stop_registered;
  logic          stop;
  logic          flush_event;
  logic          retire;
  logic          reset_lines;
  logic [2:0]    outstanding;
  logic          issue;
  logic          done_live;
  logic          done_stale;
  logic [1:0]    live_after;
  logic [1:0]    stale_after;
  logic          open_write;
  logic          close_write;
  logic          write_failed;
  logic          overrun_failed;
  logic          read_failed;
  logic          outcome_target;
  logic          outcome_take;
  logic          unmarked;
  logic          reopen;
  logic          dropped;
  logic [10:3]   next_read_words;

  // Record views
  assign read_state = record_state[read_buffer];
  assign current_state = record_state[current_buffer];
  assign read_usable = read_valid & (read_state != RECORD_FAILED) & (read_state != RECORD_EMPTY);
  assign current_open = frame_written & (current_state == RECORD_OPEN);
  assign current_usable = frame_written & (current_state != RECORD_FAILED);
  assign size_match = (record_width[read_buffer] == next_width) & (record_height[read_buffer] == next_height);

  // Overdrive decision for a frame starting in this cycle
  assign decision = window & reference_active & next_overdrive & read_valid
                  & (read_state == RECORD_WRITTEN) & size_match & !late_packet & !idle_expired;

  // Starts, restarts and stops of the previous path
  assign boundary_start = last_line_done & next_overdrive & current_usable & read_link_up;
  assign window_packet = window & packet_done;
  assign restart_start = window_packet & next_overdrive & read_usable & read_link_up;
  assign rollback = (fetch_line > 10'(SLOTS));
  assign read_error_live = read_error & (stale == 2'd0);
  assign stop_registered = reference_active
                         & (late_fetch | !read_link_up | read_error_live | (frame_start & !od_next));
  assign stop = stop_registered | (line_cut & reference_active);
  assign flush_event = stop | (window_packet & reference_active);

  // A cut line flushes in its own cycle, so the next line's first pair already finds the FIFO empty
  assign prev_flush = flush_request | (line_cut & reference_active);

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      window <= 1'b0;
      reference_active <= 1'b0;
      restart_wait <= 1'b0;
      flush_request <= 1'b0;
      prev_start <= 1'b0;
      prev_abort <= 1'b0;
      od_next <= 1'b0;
      hold <= 2'd0;
    end else begin
      if (last_line_done) begin
        window <= 1'b1;
      end else if (frame_start) begin
        window <= 1'b0;
      end

      if (last_line_done) begin
        reference_active <= boundary_start;
      end else if (stop) begin
        reference_active <= 1'b0;
      end else if (window_packet) begin
        reference_active <= restart_start;
      end

      // A start at the boundary resets the previous path, so it needs no flush in the same cycle
      flush_request <= (stop_registered | (window_packet & reference_active)) & !boundary_start;
      restart_wait <= restart_start;
      prev_start <= boundary_start | (restart_wait & !stop);

      if (frame_start) begin
        prev_abort <= flush_event;
      end else if (flush_event) begin
        prev_abort <= 1'b1;
      end

      // The decision is taken with the frame's first pair, the rest of the frame start one edge later
      if (frame_starting) begin
        od_next <= decision;
      end

      // lines_released belongs to the old start until the previous path has taken the new one
      if (boundary_start | restart_start | restart_wait) begin
        hold <= 2'd3;
      end else if (hold != 2'd0) begin
        hold <= hold - 2'd1;
      end
    end
  end

  // Fetch scheduling
  assign outstanding = {1'b0, live} + {1'b0, stale};
  // A line of a record whose outcome is still due is read only after its write has been answered:
  // AXI orders nothing between the read and the write channel
  assign line_answered = (read_state == RECORD_WRITTEN)
                       | (awaiting[read_buffer] & (outcome_target == read_buffer) & (dropping == '0)
                          & (fetch_line < answered));
  assign fetch_valid = reference_active & (hold == 2'd0) & line_answered
                     & (fetch_line < read_lines)
                     & (fetch_line < fetch_limit)
                     & (outstanding < 3'd2);
  assign issue = fetch_valid & fetch_ready;

  // The limit trails lines_released by a cycle, which only delays a fetch
  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      fetch_limit <= '0;
    end else begin
      fetch_limit <= lines_released + 10'(SLOTS);
    end
  end

  // Read buffer line geometry, taken at the frame boundary
  assign next_read_words = record_width[current_buffer];

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      read_lines <= '0;
      fetch_beats <= '0;
    end else if (last_line_done) begin
      read_lines <= record_height[current_buffer];
      fetch_beats <= {1'b0, next_read_words} + {2'b00, next_read_words[10:4]} + {8'd0, next_read_words[3]};
    end
  end

  // Requests from before a boundary, a stop or a restart from line 0 complete as stale ones
  assign done_stale = fetch_done & (stale != 2'd0);
  assign done_live = fetch_done & (stale == 2'd0) & (live != 2'd0);
  assign live_after = live + {1'b0, issue} - {1'b0, done_live};
  assign stale_after = stale - {1'b0, done_stale};
  // A restart keeps the fetched lines only when the path is running and no slot has been reused;
  // a stopped path has retired its requests, so it starts again from line 0
  assign restart_keep = restart_start & !rollback & reference_active;
  assign retire = last_line_done | stop | (window_packet & !restart_keep);
  assign reset_lines = last_line_done | (restart_start & !restart_keep);

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      live <= 2'd0;
      stale <= 2'd0;
      lines_ready <= '0;
      fetch_line <= '0;
      fetch_slot <= '0;
      fetch_address <= '0;
    end else begin
      if (!read_link_up) begin
        live <= 2'd0;
        stale <= 2'd0;
      end else if (retire) begin
        live <= 2'd0;
        stale <= stale_after + live_after;
      end else begin
        live <= live_after;
        stale <= stale_after;
      end

      if (reset_lines) begin
        lines_ready <= '0;
      end else if (done_live & !retire) begin
        lines_ready <= lines_ready + 10'd1;
      end

      if (last_line_done) begin
        fetch_address <= record_base[current_buffer];
      end else if (reset_lines) begin
        fetch_address <= record_base[read_buffer];
      end else if (issue) begin
        fetch_address <= fetch_address + 20'd1;
      end

      if (reset_lines) begin
        fetch_line <= '0;
        fetch_slot <= '0;
      end else if (issue) begin
        fetch_line <= fetch_line + 10'd1;
        if (fetch_slot == 3'(SLOTS - 1)) begin
          fetch_slot <= '0;
        end else begin
          fetch_slot <= fetch_slot + 3'd1;
        end
      end
    end
  end

  // The buffer of the frame being written, for the packer to tag its overflows with
  assign open_buffer = current_buffer;

  // Previous path settings
  assign prev_width = {record_width[read_buffer], 3'b000};
  assign prev_height = {record_height[read_buffer], 1'b0};
  assign prev_coefficients = window ? next_coefficients : active_coefficients;

  // Record events
  assign open_write = frame_start & write_frame;
  assign close_write = last_line_done & current_open;
  assign write_failed = frame_written & (line_cut | (frame_start & (current_state == RECORD_OPEN)));
  // An overflow fails the frame the packer was writing, which may have ended already
  assign overrun_failed = write_overrun;
  assign read_failed = read_error_live & read_valid;

  // Outcomes arrive in the order the frames were opened. A frame whose buffer has been opened
  // again has lost its record, and its outcome is dropped: `dropping` counts those still due, and
  // they are the oldest ones. Every later outcome goes to the older awaiting record, the one the
  // next frame would open. An outcome for a record that is still open cannot be its own, so it is
  // left unpaired.
  assign outcome_target = awaiting[write_buffer] ? write_buffer : !write_buffer;
  assign outcome_take = write_outcome_valid & (dropping == '0) & (|awaiting)
                      & (record_state[outcome_target] != RECORD_OPEN);
  // A frame that the packer ends unmarked has no outcome, so its record stops awaiting one. The
  // packer ends a frame at the latest when the next frame's begin reaches it, a few cycles after
  // that frame opens, so the record in that buffer is still the unmarked frame's.
  assign unmarked = write_unmarked & awaiting[write_unmarked_buffer];
  // A buffer opened while its record awaits an outcome that is neither taken nor given up in the
  // same cycle
  assign reopen = open_write & awaiting[write_buffer] & !(outcome_take & (outcome_target == write_buffer))
                & !(unmarked & (write_unmarked_buffer == write_buffer));
  assign dropped = write_outcome_valid & (dropping != '0);

  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      for (int b = 0; b < 2; b++) begin
        record_state[b] <= RECORD_EMPTY;
        record_base[b] <= '0;
        record_width[b] <= '0;
        record_height[b] <= '0;
      end
      awaiting <= 2'b00;
      dropping <= '0;
      answered <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        // Fields of the next buffer are taken at every frame start: nothing reads them until it is opened
        if (frame_start & (write_buffer == 1'(b))) begin
          record_base[b] <= (b == 0) ? next_base_0 : next_base_1;
          record_width[b] <= next_width;
          record_height[b] <= next_height;
        end

        if (open_write & (write_buffer == 1'(b))) begin
          record_state[b] <= RECORD_OPEN;
        end else if (!write_link_up & ((record_state[b] == RECORD_OPEN) | (record_state[b] == RECORD_CLOSED))) begin
          record_state[b] <= RECORD_FAILED;
        end else if (((write_failed & (current_buffer == 1'(b))) | (overrun_failed & (write_overrun_buffer == 1'(b)))
                      | (unmarked & (write_unmarked_buffer == 1'(b))))
                     & ((record_state[b] == RECORD_OPEN) | (record_state[b] == RECORD_CLOSED))) begin
          record_state[b] <= RECORD_FAILED;
        end else if (read_failed & (read_buffer == 1'(b))) begin
          record_state[b] <= RECORD_FAILED;
        end else if (close_write & (current_buffer == 1'(b))) begin
          record_state[b] <= RECORD_CLOSED;
        end else if (outcome_take & (outcome_target == 1'(b)) & (record_state[b] == RECORD_CLOSED)) begin
          record_state[b] <= write_outcome_error ? RECORD_FAILED : RECORD_WRITTEN;
        end

        if (!write_link_up) begin
          awaiting[b] <= 1'b0;
        end else if (open_write & (write_buffer == 1'(b))) begin
          awaiting[b] <= 1'b1;
        end else if ((outcome_take & (outcome_target == 1'(b))) | (unmarked & (write_unmarked_buffer == 1'(b)))) begin
          awaiting[b] <= 1'b0;
        end
      end

      // Reference lines answered of the oldest awaiting record, counted until its outcome arrives;
      // the line answers that come ahead of an outcome to be dropped are not counted
      if (!write_link_up | write_outcome_valid) begin
        answered <= '0;
      end else if (write_line_answered & (dropping == '0) & (|awaiting)) begin
        answered <= answered + 10'd1;
      end

      // Outcomes to be dropped: one more at each reopened buffer, one less at each dropped outcome.
      // Each frame still due holds a frame end mark in the packer (at most 1), the write FIFO (32),
      // the write master (1) or the outcome FIFO (4), so fewer than 63 are ever due, however long
      // the write port stalls.
      if (!write_link_up) begin
        dropping <= '0;
      end else begin
        dropping <= dropping + 6'(reopen) - 6'(dropped);
        assert (!(reopen && !dropped && (dropping == 6'h3f)));
        assert (!(unmarked && outcome_take && (outcome_target == write_unmarked_buffer)));
      end
    end
  end

  // Buffer alternation and write close
  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      write_buffer <= 1'b0;
      current_buffer <= 1'b0;
      frame_written <= 1'b0;
      write_closed <= 1'b0;
      read_buffer <= 1'b0;
      read_valid <= 1'b0;
      write_close <= 1'b0;
    end else begin
      write_close <= write_frame & !write_closed & (frame_starting | last_line_done);

      if (frame_start) begin
        frame_written <= open_write;
        write_closed <= 1'b0;
      end else if (last_line_done) begin
        write_closed <= 1'b1;
      end

      if (open_write) begin
        write_buffer <= !write_buffer;
        current_buffer <= write_buffer;
      end

      if (last_line_done) begin
        read_buffer <= current_buffer;
        read_valid <= frame_written;
      end
    end
  end

endmodule

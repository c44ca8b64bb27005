// Input register (cycle 0), run detection, configuration sets and status flags.
// Each valid run is classed at its first word: a video line when vin_line_start is high, else a
// configuration packet. Video pairs are counted into lines and pairs of the frame, packet words go
// to the parser, which writes the shadow set. At each frame start the pending parts of the shadow
// set move to the active set at the end of the frame's first cycle, and that cycle already shows
// the new set on the outputs.
module input_config #(
  parameter int TAPS = 4,
  parameter int IDLE_LOG2 = 22
) (
  input  logic                 pix_clk,
  input  logic                 pix_reset_n,
  input  logic                 scan_en,

  // video in
  input  logic [47:0]          vin_data,
  input  logic                 vin_valid,
  input  logic                 vin_line_start,
  input  logic                 vin_frame_start,

  // cycle 0
  output logic [47:0]          c0_data,
  output logic                 c0_valid,
  output logic                 c0_line_start,
  output logic                 c0_frame_start,
  output logic                 c0_active,
  output logic                 c0_first_pair,
  output logic                 c0_last_pair,
  output logic [10:0]          c0_line_index,
  output logic [9:0]           c0_pair_index,

  // encoder
  output logic [10:0]          active_width,
  output logic [10:0]          active_height,
  output logic                 write_frame,
  output logic [31:12]         write_base,
  output logic                 line_cut,

  // table
  output logic [647:0]         shadow_table,
  output logic                 table_load,

  // frame controller
  output logic                 frame_starting,
  output logic                 last_line_done,
  output logic                 packet_done,
  output logic                 late_packet,
  output logic                 idle_expired,
  output logic                 next_overdrive,
  output logic [31:12]         next_base_0,
  output logic [31:12]         next_base_1,
  output logic [10:3]          next_width,
  output logic [10:1]          next_height,
  output logic [2*TAPS*8-1:0]  next_coefficients,
  output logic [2*TAPS*8-1:0]  active_coefficients,
  input  logic                 write_buffer,

  // events
  input  logic                 od_frame,
  input  logic                 late_fetch,
  input  logic                 read_error,
  input  logic                 write_overrun,
  input  logic                 write_overrun_buffer,
  input  logic                 write_outcome_valid,
  input  logic                 write_outcome_error,
  input  logic                 write_link_up,

  // status
  output logic                 stat_overdrive,
  output logic                 stat_late_fetch,
  output logic                 stat_late_packet,
  output logic                 stat_packet_error,
  output logic                 stat_axi_error,
  output logic                 stat_write_overrun
);

  logic video_clk;
  logic config_clk;

  logic previous_valid;
  logic first_cycle;
  logic frames_started;
  logic c0_packet_word;
  logic c0_packet_first;

  logic header_sync;
  logic video_start;
  logic packet_start;
  logic video_continues;
  logic packet_continues;
  logic line_active_start;
  logic next_line_in_frame;
  logic [11:0] line_following;
  logic [9:0] pair_following;
  logic [9:0] last_pair_index;
  logic cut_now;

  logic [10:3] width_words;
  logic [10:1] height_pairs;
  logic [31:12] next_base;
  logic next_write;

  logic       write_table;
  logic       write_coefficients;
  logic       write_mode;
  logic       write_size;
  logic [13:0] payload_select;
  logic       packet_end;
  logic       packet_good;
  logic [3:0] packet_part;
  logic       table_pending;

  logic [7:0] packet_age;
  logic [IDLE_LOG2-1:0] idle_count;

  // Root gates
  clock_gate u_gate_video_in (
    .clk         (pix_clk),
    .enable      (vin_valid | previous_valid),
    .test_enable (scan_en),
    .gated_clk   (video_clk)
  );

  clock_gate u_gate_config (
    .clk         (pix_clk),
    .enable      (c0_packet_word | c0_frame_start),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // Run detection
  // After reset the previous cycle is unknown, so a valid first cycle starts a run only when it
  // carries a line start or a packet sync. Anything else is the tail of a run and is ignored.
  assign header_sync = (vin_data[47:32] == 16'h0D5A);
  assign video_start = vin_valid & vin_line_start & (!previous_valid | first_cycle);
  assign packet_start = vin_valid & !vin_line_start & (!previous_valid | (first_cycle & header_sync));
  assign frame_starting = video_start & vin_frame_start;
  // A word held in the register means the previous cycle was valid, so no run can start now
  assign video_continues = vin_valid & c0_valid;
  assign packet_continues = vin_valid & c0_packet_word;

  // Line and pair position
  assign line_following = {1'b0, c0_line_index} + 12'd1;
  assign next_line_in_frame = (line_following < {1'b0, height_pairs, 1'b0});
  assign line_active_start = frame_starting | (frames_started & next_line_in_frame);
  assign pair_following = c0_pair_index + 10'd1;
  assign last_pair_index = {width_words - 8'd1, 2'b11};

  assign last_line_done = c0_last_pair & !next_line_in_frame;
  assign cut_now = c0_active & !c0_last_pair & !vin_valid;

  // Input register
  always_ff @(posedge video_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      previous_valid <= 1'b1;
      first_cycle <= 1'b1;
      frames_started <= 1'b0;
      write_base <= '0;
      c0_data <= '0;
      c0_valid <= 1'b0;
      c0_packet_word <= 1'b0;
      c0_packet_first <= 1'b0;
      c0_line_start <= 1'b0;
      c0_frame_start <= 1'b0;
      c0_active <= 1'b0;
      c0_first_pair <= 1'b0;
      c0_last_pair <= 1'b0;
      c0_line_index <= '0;
      c0_pair_index <= '0;
    end else begin
      previous_valid <= vin_valid;
      first_cycle <= 1'b0;
      frames_started <= frames_started | frame_starting;
      if (frame_starting) begin
        write_base <= next_base;
      end
      c0_data <= vin_data;
      c0_valid <= video_start | video_continues;
      c0_packet_word <= packet_start | packet_continues;
      c0_packet_first <= packet_start;
      c0_line_start <= video_start;
      c0_frame_start <= frame_starting;
      c0_first_pair <= video_start & line_active_start;
      if (video_start) begin
        c0_active <= line_active_start;
        c0_last_pair <= 1'b0;
        c0_pair_index <= '0;
        if (frame_starting) begin
          c0_line_index <= '0;
        end else if (c0_line_index != 11'h7FF) begin
          c0_line_index <= line_following[10:0];
        end
      end else begin
        c0_active <= video_continues & c0_active & !c0_last_pair;
        c0_last_pair <= video_continues & c0_active & !c0_last_pair & (pair_following == last_pair_index);
        if (video_continues & (c0_pair_index != 10'h3FF)) begin
          c0_pair_index <= pair_following;
        end
      end
    end
  end

  // Packets and configuration sets
  packet_parser u_packet_parser (
    .clk                (config_clk),
    .rst_n              (pix_reset_n),
    .word_valid         (c0_packet_word),
    .word_first         (c0_packet_first),
    .run_end            (!vin_valid),
    .word               (c0_data),
    .write_table        (write_table),
    .write_coefficients (write_coefficients),
    .write_mode         (write_mode),
    .write_size         (write_size),
    .payload_select     (payload_select),
    .packet_end         (packet_end),
    .packet_good        (packet_good),
    .packet_part        (packet_part)
  );

  config_registers #(
    .TAPS (TAPS)
  ) u_config_registers (
    .clk                 (config_clk),
    .rst_n               (pix_reset_n),
    .word                (c0_data),
    .payload_select      (payload_select),
    .write_table         (write_table),
    .write_coefficients  (write_coefficients),
    .write_mode          (write_mode),
    .write_size          (write_size),
    .packet_end          (packet_end),
    .packet_good         (packet_good),
    .packet_part         (packet_part),
    .frame_start         (c0_frame_start),
    .shadow_table        (shadow_table),
    .table_pending       (table_pending),
    .active_coefficients (active_coefficients),
    .active_width        (width_words),
    .active_height       (height_pairs),
    .next_coefficients   (next_coefficients),
    .next_overdrive      (next_overdrive),
    .next_write          (next_write),
    .next_base_0         (next_base_0),
    .next_base_1         (next_base_1),
    .next_width          (next_width),
    .next_height         (next_height)
  );

  // The active set is loaded at the end of the frame's first cycle, so that cycle shows the new set
  // from next_*. The line and pair logic above needs the size only from the second pair on.
  assign active_width = c0_frame_start ? {next_width, 3'b000} : {width_words, 3'b000};
  assign active_height = c0_frame_start ? {next_height, 1'b0} : {height_pairs, 1'b0};

  assign next_base = write_buffer ? next_base_1 : next_base_0;

  // Event pulses and the frame being written
  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      line_cut <= 1'b0;
      packet_done <= 1'b0;
      table_load <= 1'b0;
      write_frame <= 1'b0;
    end else begin
      line_cut <= cut_now;
      packet_done <= packet_end & (packet_part[1] | packet_part[2]);
      table_load <= frame_starting & table_pending;
      if (frame_starting) begin
        write_frame <= next_write & write_link_up;
      end else if (cut_now | (write_overrun & (write_overrun_buffer != write_buffer)) | !write_link_up) begin
        write_frame <= 1'b0;
      end
    end
  end

  // Late packet timing
  // The age is loaded with 2 at the edge after a packet's last word, so at a frame start it equals
  // the cycles from that word to the frame's first pair, saturating at 128.
  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      packet_age <= 8'd128;
    end else if (packet_end) begin
      packet_age <= 8'd2;
    end else if (!packet_age[7]) begin
      packet_age <= packet_age + 8'd1;
    end
  end

  assign late_packet = !packet_age[7];

  // Idle timer
  // It restarts one edge after the frame start, at 1, so at the next frame start it holds the gap
  // minus one and has expired when the gap exceeds 2^IDLE_LOG2.
  always_ff @(posedge pix_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      idle_count <= '0;
      idle_expired <= 1'b0;
    end else if (c0_frame_start) begin
      idle_count <= {{(IDLE_LOG2-1){1'b0}}, 1'b1};
      idle_expired <= 1'b0;
    end else if (!idle_expired) begin
      idle_count <= idle_count + 1'b1;
      idle_expired <= &idle_count;
    end
  end

  // Status flags
  status_flags u_status_flags (
    .clk                (pix_clk),
    .rst_n              (pix_reset_n),
    .frame_starting     (frame_starting),
    .od_frame           (od_frame),
    .late_fetch         (late_fetch),
    .overdrive_stop     (cut_now | read_error),
    .late_packet        (late_packet),
    .packet_error       (packet_end & !packet_good),
    .axi_error          (read_error | (write_outcome_valid & write_outcome_error)),
    .write_overrun      (write_overrun | cut_now),
    .stat_overdrive     (stat_overdrive),
    .stat_late_fetch    (stat_late_fetch),
    .stat_late_packet   (stat_late_packet),
    .stat_packet_error  (stat_packet_error),
    .stat_axi_error     (stat_axi_error),
    .stat_write_overrun (stat_write_overrun)
  );

endmodule

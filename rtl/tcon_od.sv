module tcon_od #(
  parameter int TAPS = 4
) (
  input  logic        pix_clk,
  input  logic        mem_clk,
  input  logic        pix_rst_n,
  input  logic        mem_rst_n,

  // video in
  input  logic [47:0] vin_data,
  input  logic        vin_valid,
  input  logic        vin_line_start,
  input  logic        vin_frame_start,

  // video out
  output logic [47:0] vout_data,
  output logic        vout_valid,
  output logic        vout_line_start,
  output logic        vout_frame_start,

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
  output logic        axi_bready,

  // AXI read
  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,
  input  logic        axi_rvalid,
  output logic        axi_rready,

  // status
  output logic        stat_overdrive,
  output logic        stat_late_fetch,
  output logic        stat_late_packet,
  output logic        stat_packet_error,
  output logic        stat_axi_error,
  output logic        stat_write_overrun,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // domain resets
  logic pix_reset_n;
  logic mem_reset_n;

  reset_sync u_pix_reset (
    .clk       (pix_clk),
    .rst_in_n  (pix_rst_n),
    .test_mode (test_mode),
    .rst_out_n (pix_reset_n)
  );

  reset_sync u_mem_reset (
    .clk       (mem_clk),
    .rst_in_n  (mem_rst_n),
    .test_mode (test_mode),
    .rst_out_n (mem_reset_n)
  );

  // cycle 0
  logic [47:0]         c0_data;
  logic                c0_valid;
  logic                c0_line_start;
  logic                c0_frame_start;
  logic                c0_active;
  logic                c0_first_pair;
  logic                c0_last_pair;
  logic [10:0]         c0_line_index;
  logic [9:0]          c0_pair_index;

  // configuration
  logic [10:0]         active_width;
  logic [10:0]         active_height;
  logic                write_frame;
  logic [31:12]        write_base;
  logic                line_cut;
  logic [647:0]        shadow_table;
  logic                table_load;
  logic                frame_starting;
  logic                last_line_done;
  logic                packet_done;
  logic                late_packet;
  logic                idle_expired;
  logic                next_overdrive;
  logic [31:12]        next_base_0;
  logic [31:12]        next_base_1;
  logic [10:3]         next_width;
  logic [10:1]         next_height;
  logic [2*TAPS*8-1:0] next_coefficients;
  logic [2*TAPS*8-1:0] active_coefficients;
  logic                write_buffer;

  // frame control
  logic                od_next;
  logic                od_frame;
  logic                late_fetch;
  logic                prev_start;
  logic                prev_flush;
  logic                prev_abort;
  logic [10:0]         prev_width;
  logic [10:0]         prev_height;
  logic [2*TAPS*8-1:0] prev_coefficients;
  logic [9:0]          lines_ready;
  logic [9:0]          lines_released;

  // fetches
  logic                fetch_valid;
  logic [31:12]        fetch_address;
  logic [8:0]          fetch_beats;
  logic [2:0]          fetch_slot;
  logic                fetch_ready;
  logic                fetch_done;
  logic                fetch_busy;
  logic                read_error;
  logic                read_link_up;
  logic                slot_write;
  logic [2:0]          slot_write_slot;
  logic [7:0]          slot_write_address;
  logic [95:0]         slot_write_data;

  // prefetch FIFO head
  logic [47:0]         prev_pair;
  logic                prev_empty;
  logic                prev_pop;
  logic                prev_busy;

  // reference write
  logic                frame_begin;
  logic                frame_write;
  logic                line_begin;
  logic [31:12]        line_address;
  logic [8:0]          line_beats;
  logic                word_valid;
  logic [95:0]         word;
  logic                write_close;
  logic                write_overrun;
  logic                write_overrun_buffer;
  logic                write_unmarked;
  logic                write_unmarked_buffer;
  logic                write_line_answered;
  logic                open_buffer;
  logic                write_outcome_valid;
  logic                write_outcome_error;
  logic                write_link_up;

  input_config #(
    .TAPS (TAPS)
  ) u_input (
    .pix_clk             (pix_clk),
    .pix_reset_n         (pix_reset_n),
    .scan_en             (scan_en),
    .vin_data            (vin_data),
    .vin_valid           (vin_valid),
    .vin_line_start      (vin_line_start),
    .vin_frame_start     (vin_frame_start),
    .c0_data             (c0_data),
    .c0_valid            (c0_valid),
    .c0_line_start       (c0_line_start),
    .c0_frame_start      (c0_frame_start),
    .c0_active           (c0_active),
    .c0_first_pair       (c0_first_pair),
    .c0_last_pair        (c0_last_pair),
    .c0_line_index       (c0_line_index),
    .c0_pair_index       (c0_pair_index),
    .active_width        (active_width),
    .active_height       (active_height),
    .write_frame         (write_frame),
    .write_base          (write_base),
    .line_cut            (line_cut),
    .shadow_table        (shadow_table),
    .table_load          (table_load),
    .frame_starting      (frame_starting),
    .last_line_done      (last_line_done),
    .packet_done         (packet_done),
    .late_packet         (late_packet),
    .idle_expired        (idle_expired),
    .next_overdrive      (next_overdrive),
    .next_base_0         (next_base_0),
    .next_base_1         (next_base_1),
    .next_width          (next_width),
    .next_height         (next_height),
    .next_coefficients   (next_coefficients),
    .active_coefficients (active_coefficients),
    .write_buffer        (write_buffer),
    .od_frame            (od_frame),
    .late_fetch          (late_fetch),
    .read_error          (read_error),
    .write_overrun       (write_overrun),
    .write_overrun_buffer (write_overrun_buffer),
    .write_outcome_valid (write_outcome_valid),
    .write_outcome_error (write_outcome_error),
    .write_link_up       (write_link_up),
    .stat_overdrive      (stat_overdrive),
    .stat_late_fetch     (stat_late_fetch),
    .stat_late_packet    (stat_late_packet),
    .stat_packet_error   (stat_packet_error),
    .stat_axi_error      (stat_axi_error),
    .stat_write_overrun  (stat_write_overrun)
  );

  frame_control #(
    .TAPS (TAPS)
  ) u_frame (
    .pix_clk             (pix_clk),
    .pix_reset_n         (pix_reset_n),
    .frame_starting      (frame_starting),
    .frame_start         (c0_frame_start),
    .last_line_done      (last_line_done),
    .packet_done         (packet_done),
    .late_packet         (late_packet),
    .idle_expired        (idle_expired),
    .next_overdrive      (next_overdrive),
    .next_base_0         (next_base_0),
    .next_base_1         (next_base_1),
    .next_width          (next_width),
    .next_height         (next_height),
    .next_coefficients   (next_coefficients),
    .active_coefficients (active_coefficients),
    .write_frame         (write_frame),
    .line_cut            (line_cut),
    .write_buffer        (write_buffer),
    .open_buffer         (open_buffer),
    .fetch_valid         (fetch_valid),
    .fetch_address       (fetch_address),
    .fetch_beats         (fetch_beats),
    .fetch_slot          (fetch_slot),
    .fetch_ready         (fetch_ready),
    .fetch_done          (fetch_done),
    .read_error          (read_error),
    .read_link_up        (read_link_up),
    .prev_start          (prev_start),
    .prev_flush          (prev_flush),
    .prev_abort          (prev_abort),
    .prev_width          (prev_width),
    .prev_height         (prev_height),
    .prev_coefficients   (prev_coefficients),
    .lines_ready         (lines_ready),
    .lines_released      (lines_released),
    .od_next             (od_next),
    .late_fetch          (late_fetch),
    .write_close         (write_close),
    .write_overrun       (write_overrun),
    .write_outcome_valid (write_outcome_valid),
    .write_outcome_error (write_outcome_error),
    .write_line_answered (write_line_answered),
    .write_overrun_buffer (write_overrun_buffer),
    .write_unmarked      (write_unmarked),
    .write_unmarked_buffer (write_unmarked_buffer),
    .write_link_up       (write_link_up)
  );

  current_path u_current (
    .pix_clk          (pix_clk),
    .pix_reset_n      (pix_reset_n),
    .scan_en          (scan_en),
    .vin_valid        (vin_valid),
    .c0_data          (c0_data),
    .c0_valid         (c0_valid),
    .c0_line_start    (c0_line_start),
    .c0_frame_start   (c0_frame_start),
    .c0_active        (c0_active),
    .c0_first_pair    (c0_first_pair),
    .c0_last_pair     (c0_last_pair),
    .od_next          (od_next),
    .od_frame         (od_frame),
    .late_fetch       (late_fetch),
    .shadow_table     (shadow_table),
    .table_load       (table_load),
    .prev_pair        (prev_pair),
    .prev_empty       (prev_empty),
    .prev_abort       (prev_abort),
    .prev_pop         (prev_pop),
    .vout_data        (vout_data),
    .vout_valid       (vout_valid),
    .vout_line_start  (vout_line_start),
    .vout_frame_start (vout_frame_start)
  );

  previous_path #(
    .TAPS (TAPS)
  ) u_previous (
    .pix_clk            (pix_clk),
    .pix_reset_n        (pix_reset_n),
    .scan_en            (scan_en),
    .prev_start         (prev_start),
    .prev_flush         (prev_flush),
    .prev_width         (prev_width),
    .prev_height        (prev_height),
    .prev_coefficients  (prev_coefficients),
    .lines_ready        (lines_ready),
    .lines_released     (lines_released),
    .prev_busy          (prev_busy),
    .slot_write         (slot_write),
    .slot_write_slot    (slot_write_slot),
    .slot_write_address (slot_write_address),
    .slot_write_data    (slot_write_data),
    .prev_pair          (prev_pair),
    .prev_empty         (prev_empty),
    .prev_pop           (prev_pop)
  );

  read_path u_read (
    .pix_clk            (pix_clk),
    .mem_clk            (mem_clk),
    .pix_reset_n        (pix_reset_n),
    .mem_reset_n        (mem_reset_n),
    .scan_en            (scan_en),
    .fetch_valid        (fetch_valid),
    .fetch_address      (fetch_address),
    .fetch_beats        (fetch_beats),
    .fetch_slot         (fetch_slot),
    .fetch_ready        (fetch_ready),
    .fetch_done         (fetch_done),
    .read_error         (read_error),
    .read_link_up       (read_link_up),
    .fetch_busy         (fetch_busy),
    .slot_write         (slot_write),
    .slot_write_slot    (slot_write_slot),
    .slot_write_address (slot_write_address),
    .slot_write_data    (slot_write_data),
    .axi_araddr         (axi_araddr),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready)
  );

  encoder u_encoder (
    .pix_clk        (pix_clk),
    .pix_reset_n    (pix_reset_n),
    .scan_en        (scan_en),
    .c0_data        (c0_data),
    .c0_valid       (c0_valid),
    .c0_frame_start (c0_frame_start),
    .c0_active      (c0_active),
    .c0_first_pair  (c0_first_pair),
    .c0_line_index  (c0_line_index),
    .c0_pair_index  (c0_pair_index),
    .width          (active_width[10:3]),
    .write_frame    (write_frame),
    .write_base     (write_base),
    .frame_begin    (frame_begin),
    .frame_write    (frame_write),
    .line_begin     (line_begin),
    .line_address   (line_address),
    .line_beats     (line_beats),
    .word_valid     (word_valid),
    .word           (word)
  );

  write_path u_write (
    .pix_clk             (pix_clk),
    .mem_clk             (mem_clk),
    .pix_reset_n         (pix_reset_n),
    .mem_reset_n         (mem_reset_n),
    .scan_en             (scan_en),
    .frame_begin         (frame_begin),
    .frame_write         (frame_write),
    .line_begin          (line_begin),
    .line_address        (line_address),
    .line_beats          (line_beats),
    .word_valid          (word_valid),
    .word                (word),
    .frame_buffer        (open_buffer),
    .write_close         (write_close),
    .line_cut            (line_cut),
    .write_overrun       (write_overrun),
    .write_overrun_buffer (write_overrun_buffer),
    .write_unmarked      (write_unmarked),
    .write_unmarked_buffer (write_unmarked_buffer),
    .write_outcome_valid (write_outcome_valid),
    .write_outcome_error (write_outcome_error),
    .write_line_answered (write_line_answered),
    .write_link_up       (write_link_up),
    .axi_awaddr          (axi_awaddr),
    .axi_awlen           (axi_awlen),
    .axi_awsize          (axi_awsize),
    .axi_awburst         (axi_awburst),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_wlast           (axi_wlast),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_bresp           (axi_bresp),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready)
  );

  // Scan chains are stitched by the flow; the RTL only declares the ports
  assign scan_out = 8'd0;

endmodule

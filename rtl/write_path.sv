// Reference write path: packer (pix), write FIFO, AXI write master (mem) and the outcome crossing
module write_path (
  input  logic         pix_clk,
  input  logic         mem_clk,
  input  logic         pix_reset_n,
  input  logic         mem_reset_n,
  input  logic         scan_en,

  // from the encoder
  input  logic         frame_begin,
  input  logic         frame_write,
  input  logic         line_begin,
  input  logic [31:12] line_address,
  input  logic [8:0]   line_beats,
  input  logic         word_valid,
  input  logic [95:0]  word,

  // frame controller
  input  logic         frame_buffer,
  input  logic         write_close,
  input  logic         line_cut,
  output logic         write_overrun,
  output logic         write_overrun_buffer,
  output logic         write_unmarked,
  output logic         write_unmarked_buffer,
  output logic         write_outcome_valid,
  output logic         write_outcome_error,
  output logic         write_line_answered,
  output logic         write_link_up,

  // AXI write
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [63:0]  axi_wdata,
  output logic [7:0]   axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready
);

  logic        push;
  logic [65:0] push_data;
  logic        fifo_full;
  logic        fifo_link_up;
  logic        pop;
  logic [65:0] head_data;
  logic        fifo_empty;
  logic        head_link_up;

  logic        outcome_push;
  logic        outcome_line;
  logic        outcome_error;
  logic [1:0]  outcome_data;
  logic        outcome_full;
  logic        outcome_empty;
  logic        outcome_link_up;

  // Frame and line events reach the packer EVENT_DELAY cycles late, in the order of the input. A
  // word leaves the encoder nine cycles after its last pair is in the input register, so a frame
  // begin or cut (two cycles after the pair that follows) needs 8 or more, and a header must still
  // come before the line's first word, twelve cycles after its first pair, which allows 10 at most
  localparam int EVENT_DELAY = 9;

  logic [EVENT_DELAY-1:0] delay_frame_begin;
  logic [EVENT_DELAY-1:0] delay_frame_write;
  logic [EVENT_DELAY-1:0] delay_frame_buffer;
  logic [EVENT_DELAY-1:0] delay_line_begin;
  logic [EVENT_DELAY-1:0] delay_write_close;
  logic [EVENT_DELAY-1:0] delay_line_cut;
  logic                   delay_clk;
  logic                   delay_enable;
  logic [1:0][28:0]       line_queue;
  logic                   queue_write;
  logic                   queue_read;

  // Every delayed event is a one-cycle pulse, so the delay line runs only while one is in it
  assign delay_enable = frame_begin | line_begin | write_close | line_cut
                        | (|delay_frame_begin) | (|delay_line_begin) | (|delay_write_close) | (|delay_line_cut);

  clock_gate u_gate_events (
    .clk         (pix_clk),
    .enable      (delay_enable),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      delay_frame_begin <= '0;
      delay_frame_write <= '0;
      delay_frame_buffer <= '0;
      delay_line_begin <= '0;
      delay_write_close <= '0;
      delay_line_cut <= '0;
    end else begin
      delay_frame_begin <= {delay_frame_begin[EVENT_DELAY-2:0], frame_begin};
      delay_frame_write <= {delay_frame_write[EVENT_DELAY-2:0], frame_begin & frame_write};
      delay_frame_buffer <= {delay_frame_buffer[EVENT_DELAY-2:0], frame_begin & frame_buffer};
      delay_line_begin <= {delay_line_begin[EVENT_DELAY-2:0], line_begin};
      delay_write_close <= {delay_write_close[EVENT_DELAY-2:0], write_close};
      delay_line_cut <= {delay_line_cut[EVENT_DELAY-2:0], line_cut};
    end
  end

  // Line headers wait in a queue of two: line begins are at least seven cycles apart (a line cut
  // after its first pair, then a frame start and a full first line), so at most two are delayed
  always_ff @(posedge delay_clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      line_queue <= '0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
    end else begin
      if (line_begin) begin
        line_queue[queue_write] <= {line_beats, line_address};
        queue_write <= ~queue_write;
      end
      if (delay_line_begin[EVENT_DELAY-1]) begin
        queue_read <= ~queue_read;
      end
    end
  end

  write_packer u_write_packer (
    .pix_clk       (pix_clk),
    .pix_reset_n   (pix_reset_n),
    .scan_en       (scan_en),
    .frame_begin   (delay_frame_begin[EVENT_DELAY-1]),
    .frame_write   (delay_frame_write[EVENT_DELAY-1]),
    .frame_buffer  (delay_frame_buffer[EVENT_DELAY-1]),
    .line_begin    (delay_line_begin[EVENT_DELAY-1]),
    .line_address  (line_queue[queue_read][19:0]),
    .line_beats    (line_queue[queue_read][28:20]),
    .word_valid    (word_valid),
    .word          (word),
    .write_close   (delay_write_close[EVENT_DELAY-1]),
    .line_cut      (delay_line_cut[EVENT_DELAY-1]),
    .write_overrun (write_overrun),
    .overrun_buffer (write_overrun_buffer),
    .frame_unmarked (write_unmarked),
    .unmarked_buffer (write_unmarked_buffer),
    .fifo_push     (push),
    .fifo_data     (push_data),
    .fifo_full     (fifo_full),
    .fifo_link_up  (fifo_link_up)
  );

  async_fifo #(
    .WIDTH      (66),
    .DEPTH_LOG2 (5)
  ) u_write_fifo (
    .wr_clk     (pix_clk),
    .wr_rst_n   (pix_reset_n),
    .wr_push    (push),
    .wr_data    (push_data),
    .wr_full    (fifo_full),
    .wr_free    (),
    .wr_link_up (fifo_link_up),
    .rd_clk     (mem_clk),
    .rd_rst_n   (mem_reset_n),
    .rd_pop     (pop),
    .rd_data    (head_data),
    .rd_empty   (fifo_empty),
    .rd_link_up (head_link_up)
  );

  axi_write_master u_axi_write_master (
    .mem_clk       (mem_clk),
    .mem_reset_n   (mem_reset_n),
    .scan_en       (scan_en),
    .fifo_data     (head_data),
    .fifo_empty    (fifo_empty),
    .fifo_link_up  (head_link_up),
    .fifo_pop      (pop),
    .outcome_push  (outcome_push),
    .outcome_line  (outcome_line),
    .outcome_error (outcome_error),
    .outcome_full  (outcome_full),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready)
  );

  // Line answers and frame outcomes, one entry per answered line and per frame end mark, taken as
  // soon as they arrive
  async_fifo #(
    .WIDTH      (2),
    .DEPTH_LOG2 (2)
  ) u_outcome_fifo (
    .wr_clk     (mem_clk),
    .wr_rst_n   (mem_reset_n),
    .wr_push    (outcome_push),
    .wr_data    ({outcome_line, outcome_error}),
    .wr_full    (outcome_full),
    .wr_free    (),
    .wr_link_up (),
    .rd_clk     (pix_clk),
    .rd_rst_n   (pix_reset_n),
    .rd_pop     (~outcome_empty),
    .rd_data    (outcome_data),
    .rd_empty   (outcome_empty),
    .rd_link_up (outcome_link_up)
  );

  assign write_outcome_valid = ~outcome_empty & ~outcome_data[1];
  assign write_line_answered = ~outcome_empty & outcome_data[1];
  assign write_outcome_error = outcome_data[0];
  assign write_link_up = fifo_link_up & outcome_link_up;

endmodule

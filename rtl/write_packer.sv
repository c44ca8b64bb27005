// Write packer: turns the encoder's 96-bit words into 64-bit write FIFO entries.
// Each reference line is a header {beat count, line address} followed by exactly that many beats,
// two words making three beats, and each written frame ends with a frame end mark. A beat that
// finds the FIFO full, or a cut line, abandons the frame: the rest of the open line is sent as pad
// beats, then the mark, and nothing more until the next frame begins. Only a full FIFO is reported
// as an overrun, with the buffer of the frame it abandons; the frame controller reports a cut line.
// A frame that ends while the mark of an earlier one still waits has pushed nothing, and it gets no
// mark of its own: it is reported as unmarked, with its buffer, so that the frame controller expects
// no outcome for it. The packer thus holds at most one mark, however long the FIFO stays full.
module write_packer (
  input  logic         pix_clk,
  input  logic         pix_reset_n,
  input  logic         scan_en,

  // from the encoder
  input  logic         frame_begin,
  input  logic         frame_write,
  input  logic         frame_buffer,
  input  logic         line_begin,
  input  logic [31:12] line_address,
  input  logic [8:0]   line_beats,
  input  logic         word_valid,
  input  logic [95:0]  word,

  // frame events
  input  logic         write_close,
  input  logic         line_cut,
  output logic         write_overrun,
  output logic         overrun_buffer,
  output logic         frame_unmarked,
  output logic         unmarked_buffer,

  // write FIFO
  output logic         fifo_push,
  output logic [65:0]  fifo_data,
  input  logic         fifo_full,
  input  logic         fifo_link_up
);

  // Entry kinds in bits 65:64; a control entry with bit 63 set is a frame end mark
  localparam logic [1:0] KIND_DATA = 2'b00;
  localparam logic [1:0] KIND_HALF = 2'b01;
  localparam logic [1:0] KIND_PAD = 2'b10;
  localparam logic [1:0] KIND_CONTROL = 2'b11;

  logic        clk;
  logic        gate_enable;

  logic        writing;
  logic        close_pending;
  logic        pending;
  logic        pending_half;
  logic        word_odd;
  logic [63:0] carry;
  logic [8:0]  beats_left;
  logic [8:0]  pad_count;
  logic        mark_due;

  logic        backlog;
  logic        due;
  logic        abandon;
  logic        finish;
  logic        end_frame;
  logic        push_due;
  logic        push_pending;
  logic        push_header;
  logic        push_word;
  logic        push_backlog;
  logic        push_pad;
  logic        push_mark;

  // Root gate
  assign gate_enable = frame_begin | line_begin | word_valid | write_close | line_cut
                       | pending | close_pending | backlog | write_overrun | frame_unmarked
                       | (writing & ~fifo_link_up);

  clock_gate u_gate_write (
    .clk         (pix_clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk)
  );

  // A header or beat is due in the cycle it arrives, so a full FIFO or an
  // unsent backlog at that moment is an overflow.
  assign backlog = (pad_count != 9'd0) | mark_due;
  assign due = writing & (pending | line_begin | word_valid);
  assign abandon = writing & (line_cut | (due & (fifo_full | backlog)));

  // A frame begin while a frame is still open closes the older one
  assign finish = writing & ~abandon
                  & (frame_begin
                     | ((close_pending | write_close) & (beats_left == 9'd0) & ~pending & ~due));
  assign end_frame = abandon | finish;

  // Push selection
  assign push_due = due & ~line_cut & ~fifo_full & ~backlog & ~frame_begin;
  assign push_pending = push_due & pending;
  assign push_header = push_due & ~pending & line_begin;
  assign push_word = push_due & ~pending & ~line_begin;
  assign push_backlog = backlog & ~due & ~fifo_full;
  assign push_pad = push_backlog & (pad_count != 9'd0);
  assign push_mark = push_backlog & (pad_count == 9'd0);

  assign fifo_push = push_due | push_backlog;

  always_comb begin
    fifo_data = {KIND_PAD, 64'b0};
    if (push_pending) begin
      fifo_data = {pending_half ? KIND_HALF : KIND_DATA, carry};
    end else if (push_header) begin
      fifo_data = {KIND_CONTROL, 35'b0, line_beats, line_address};
    end else if (push_word) begin
      fifo_data = {KIND_DATA, word_odd ? {word[31:0], carry[31:0]} : word[63:0]};
    end else if (push_mark) begin
      fifo_data = {KIND_CONTROL, 1'b1, 63'b0};
    end
  end

  // Frame and line state
  always_ff @(posedge clk or negedge pix_reset_n) begin
    if (!pix_reset_n) begin
      writing <= 1'b0;
      close_pending <= 1'b0;
      pending <= 1'b0;
      pending_half <= 1'b0;
      word_odd <= 1'b0;
      carry <= '0;
      beats_left <= '0;
      pad_count <= '0;
      mark_due <= 1'b0;
      write_overrun <= 1'b0;
      overrun_buffer <= 1'b0;
      frame_unmarked <= 1'b0;
      unmarked_buffer <= 1'b0;
    end else if (!fifo_link_up) begin
      // The mem side has dropped or will drop everything queued, so the frame is given up silently
      writing <= 1'b0;
      close_pending <= 1'b0;
      pending <= 1'b0;
      beats_left <= '0;
      pad_count <= '0;
      mark_due <= 1'b0;
      write_overrun <= 1'b0;
      frame_unmarked <= 1'b0;
    end else begin
      if (frame_begin) begin
        writing <= frame_write;
        overrun_buffer <= frame_buffer;
      end else if (end_frame) begin
        writing <= 1'b0;
      end

      close_pending <= writing & ~end_frame & ~frame_begin & (close_pending | write_close);

      if (end_frame) begin
        beats_left <= '0;
      end else if (push_header) begin
        beats_left <= line_beats;
      end else if (push_word || push_pending) begin
        beats_left <= beats_left - 9'd1;
      end

      if (end_frame || push_pending) begin
        pending <= 1'b0;
      end else if (push_word) begin
        pending <= word_odd | (beats_left == 9'd2);
        pending_half <= ~word_odd;
      end

      if (push_header) begin
        word_odd <= 1'b0;
      end else if (push_word) begin
        word_odd <= ~word_odd;
      end

      if (push_word) begin
        carry <= word_odd ? word[95:32] : {32'b0, word[95:64]};
      end

      pad_count <= pad_count + (end_frame ? beats_left : 9'd0) - {8'b0, push_pad};

      // A backlog is only ever left by the end of a frame, and a beat or header due behind it
      // abandons the frame, so a frame that ends with a backlog has pushed nothing and its mark
      // is not needed. The buffer is the one of the frame that ends, taken before a frame begin
      // in the same cycle replaces it.
      if (end_frame & ~backlog) begin
        mark_due <= 1'b1;
      end else if (push_mark) begin
        mark_due <= 1'b0;
      end
      frame_unmarked <= end_frame & backlog;
      unmarked_buffer <= overrun_buffer;
      write_overrun <= abandon & ~line_cut;

      // Words of one line are four cycles apart, and the events arrive behind the words of the
      // lines before them
      assert (!(writing && pending && (line_begin || word_valid)));
      assert (!(writing && line_begin && word_valid));
      assert (!(end_frame && backlog && (beats_left != 9'd0)));
    end
  end

endmodule

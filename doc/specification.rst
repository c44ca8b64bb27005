tcon_od specification
=====================

``tcon_od`` is the overdrive reference path at the end of a 1080p120 timing
controller's video chain. Every input pixel pair goes through a 9x9 overdrive
table together with the same two pixels of the previous frame, and the table's
bilinear result leaves six cycles later. The previous frame is kept in an
external frame store as a compressed reference at half the vertical
resolution, written and read over two AXI4 masters. The codec is the hybrid
image coding of "A hybrid image coding in overdriving for motion blur
reduction in LCD" (adaptive quantization coding of Section 2.2 for luma, block
truncation coding of Section 2.1 for chroma), with one-line blocks because the
reference is already halved vertically.

The block is one flat level in IHP SG13G2. ``pix_clk`` runs at 148.5 MHz and
carries two pixels per cycle, ``mem_clk`` runs at 166 MHz for both AXI ports.
The filter tap count ``TAPS`` (3 to 6) is the sizing parameter. The rule
that chooses it, the built value and the cell counts are under Units and cell
estimates.

Ports, packet formats and status flags are in the interface specification.

Data flow
---------

Writing the reference:

1. The input register captures a pixel pair. The encoder converts both pixels
   to YCbCr and averages their chroma (4:2:2).
2. On an even panel line (line 0, 2, 4, ... of the frame) each 4:2:2 pair is
   written to the even-line store. On the odd line that follows, each pair is
   averaged with its stored partner, which gives one reference line.
3. Every eight reference pixels become one 96-bit codec word.
4. The write packer turns words into 64-bit beats. Beats cross into the mem
   domain through the write FIFO, and the AXI write master stores the line.

Reading the reference and overdriving:

1. The frame controller asks for a reference line. The AXI read master fetches
   it, the beats cross into the pix domain through the read FIFO, and the
   unpacker writes 96-bit words into the line-buffer slot being fetched.
2. For each panel line the ``TAPS`` slots of the filter window are read at the
   same word address, one word every four cycles. One decoder per tap turns
   its word into two 4:2:2 pixels per cycle.
3. The vertical filter combines the taps with the coefficients of the line's
   phase. The result is converted to RGB and pushed into the prefetch FIFO.
4. The current pair leaves the input register, meets its previous-frame pair
   from the prefetch FIFO, and goes through the table's row and column
   selection and two linear interpolations to the output register.

Video timing
------------

Within a line ``vin_valid`` is high on every cycle, so the input is a series
of valid runs. A run whose first cycle has ``vin_line_start`` high is a video
line, and a run whose first cycle has it low is a configuration packet.
``vin_frame_start`` is high together with ``vin_line_start`` on the first pair
of the first line of a frame, and is ignored on any other cycle.

Lines of a frame are counted from 0 at ``vin_frame_start``. Line ``y`` is
active while ``y`` is below the active height ``H``. An active line carries
``W/2`` pairs, where ``W`` is the active width. Pairs beyond ``W/2`` in a line,
and lines from ``H`` on, leave the block unchanged and are not encoded. Video
lines that arrive before the first ``vin_frame_start`` after ``pix_rst_n``
leave the block unchanged too.

Every valid input cycle of a video line produces one valid output cycle six
cycles later. ``vout_line_start`` is high on the first pair of every video
line, and ``vout_frame_start`` is the frame start as taken: high only on the
first pair of a line whose ``vin_frame_start`` is high. Packet words and idle
cycles produce no output: ``vout_valid`` is low and ``vout_data``,
``vout_line_start`` and ``vout_frame_start`` are zero.

A line is cut when its run ends before ``W/2`` pairs. A cut line is still sent
out pair by pair, but it ends overdrive for the rest of the frame (as a late
fetch does, without setting ``stat_late_fetch``) and fails the reference
being written. Every cut active line sets ``stat_write_overrun``, whether or
not the frame is being written.

Configuration
-------------

The configuration is held in two sets. Packets write the shadow set, and at
each ``vin_frame_start`` every part of the shadow set that a good packet has
updated since the last frame start is copied to the active set. The active set
governs the frame that starts.

The parts are the table (81 entries of 8 bits), the coefficients (two phases of
``TAPS`` signed 8-bit values), the mode (overdrive enable, reference write
enable, base addresses of frame buffers 0 and 1) and the active size
(``W``, ``H``). Packet formats and checks are in the interface specification.

After ``pix_rst_n`` both sets hold the defaults below, which pass video
through unchanged and write nothing to the frame store.

.. list-table::
   :header-rows: 1

   * - Part
     - Default
   * - table
     - identity, entry ``T[i][j] = min(32*j, 255)``, which takes code 255 to
       254 because point 8 holds 255
   * - coefficients
     - tap ``h`` = 48 and tap ``h+1`` = 16 in phase 0, 16 and 48 in phase 1,
       others 0 (``h`` is defined under the vertical filter)
   * - mode
     - overdrive off, reference write off, both bases 0
   * - size
     - ``W`` = 1920, ``H`` = 1080

A packet whose header is good writes its part of the shadow set word by word
as it arrives, and every packet is checked when its run ends. A good packet
marks its part pending. A bad packet (wrong sync, unknown type, wrong length,
cut short or too long) sets ``stat_packet_error`` and clears the pending mark
of the part named in its type field. A packet of unknown type names no part
and clears no mark. The shadow copy of a cleared part is then not used until a
good packet of the same type arrives, so a bad table packet after a good one
in the same blanking leaves the active table unchanged.

The frame start is taken at the ``pix_clk`` edge that samples the
``vin_frame_start`` pair. At that edge the overdrive decision and the set-up
of the reference write (``write_frame``, base, table load, write close) are
taken from the set that becomes active, and the status flags start the new
frame. The active set, the pending marks, the frame-buffer records, the frame
controller's window and the idle timer follow one edge later.

A packet is late when ``d < LATE_PACKET_CYCLES`` = 128, where ``d`` counts
``pix_clk`` edges from the edge that samples the packet's last word to the
edge that samples the next ``vin_frame_start`` pair. Every packet run counts,
a bad one too. A late packet still takes effect at that frame start, but the
frame passes through and ``stat_late_packet`` is set. The margin covers the
restart of priming with new coefficients (see the frame controller).

After ``pix_rst_n`` the first cycle is the one sampled at the first
``pix_clk`` edge after the synchronized release, which is the third edge
after the port rises. A valid first cycle starts a video line when it has
``vin_line_start`` high and a packet when its word carries the sync 0x0D5A.
Any other valid first cycle is taken as the tail of a run that was in
progress at the reset, and that run is ignored to its end.

Encoder
-------

The encoder works on the active lines of a frame whose active mode has the
reference write enabled. All arithmetic is on unsigned 8-bit samples unless
stated, and ``>>`` is an arithmetic shift (floor).

Colour conversion (BT.601, studio range):

.. code-block:: text

   Y  = 16  + ((  66 R + 129 G +  25 B + 128) >> 8)
   Cb = 128 + (( -38 R -  74 G + 112 B + 128) >> 8)
   Cr = 128 + (( 112 R -  94 G -  18 B + 128) >> 8)

The pair's chroma is ``Cb = (Cb0 + Cb1 + 1) >> 1`` and likewise ``Cr``, which
gives one 4:2:2 pair ``(Y0, Y1, Cb, Cr)`` per cycle.

Even-line store: pair ``p`` of an even line is kept until pair ``p`` of the
next odd line arrives. Two pairs form one 64-bit word (``p`` even in bits 31:0,
each pair as ``{Cr, Cb, Y1, Y0}`` from bit 31 down), and word ``w = p/2`` goes
to bank ``w mod 2`` at address ``w/2``. Each bank is thus accessed once every
four cycles. The bank's read data is captured two cycles after the read, so a
bank is never accessed in the two cycles after a read and never read and
written in one cycle, which RTL assertions check in simulation.

Line-pair average: for every sample ``s = (e + o + 1) >> 1``, with ``e`` from
the even line and ``o`` from the odd line. The result is reference line
``r = y/2`` for odd line ``y``.

Luma (adaptive quantization over four pixels): with ``mn`` and ``mx`` the
minimum and maximum of the block and ``d = mx - mn``,

.. code-block:: text

   step = (73 d + 64) >> 7                   (8 bits, in quarters of a level)
   code = number of k in 1..7 with 8 (y - mn) >= (2k - 1) step, when step > 0
   code = 0, when step = 0
   decoded y = min(255, mn + ((code * step + 2) >> 2))

so a pixel halfway between two levels takes the upper one. A flat block
(``step`` 0) has every code 0, which the comparison alone would not give.

Chroma (block truncation over four samples of one component): with ``S`` the
sum of the four samples, a sample is high when ``4 s > S``. The high mean and
low mean are the rounded averages of the high and low samples,

.. code-block:: text

   avg(sum, 1) = sum
   avg(sum, 2) = (sum + 1) >> 1
   avg(sum, 3) = (171 sum + 256) >> 9
   avg(sum, 4) = (sum + 2) >> 2

and when no sample is high, the high mean equals the low mean. The formula
for three samples is the definition even where it misses the exact rounded
mean (a sum of 604 gives 202). Decoded, a sample takes the high mean when its
flag is set and the low mean otherwise.

The encoder pipeline drains 11 cycles after the last pair of a line.

Codec word
----------

Eight reference pixels (four 4:2:2 pairs) make one 96-bit word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - luma block 0 (pixels 0 to 3) minimum
   * - 15:8
     - luma block 0 step
   * - 27:16
     - luma block 0 codes, pixel ``i`` in bits ``16+3i`` up
   * - 55:28
     - luma block 1 (pixels 4 to 7), same layout from bit 28
   * - 63:56
     - Cb high mean
   * - 71:64
     - Cb low mean
   * - 75:72
     - Cb flags, pair ``i`` in bit ``72+i``
   * - 95:76
     - Cr block, same layout from bit 76

Frame store
-----------

A reference frame is ``H/2`` lines of ``W/8`` words. Line ``r`` of frame buffer
``b`` starts at ``base[b] + 4096 r``, so no burst crosses a 4 KB boundary. The
words of a line are one little-endian bit stream: beat ``m`` holds bits
``64m`` to ``64m+63``, so two words take three beats. When ``W/8`` is odd the
last beat holds only the upper half of the last word in its low 32 bits and is
written with ``WSTRB`` 0x0F; the unpacker drops the upper half of that beat.
A line of ``B = ceil(3 W / 16)`` beats is written and read as bursts of 16
beats and a last shorter burst. No packer or unpacker state carries from one
line to the next.

Frame buffers alternate. The written frames go to buffers 0, 1, 0, ... from
the first written frame after ``pix_rst_n``, and the other buffer is read. A
frame that is not written (reference write off, or the write link down at its
start) does not advance the alternation.

Write path
----------

The write packer receives a word at most every four cycles and pushes beats
into the write FIFO, which holds 32 entries of 66 bits:

.. list-table::
   :header-rows: 1

   * - Bits 65:64
     - Entry
     - Contents
   * - 00
     - data beat
     - ``WDATA`` in bits 63:0, ``WSTRB`` 0xFF
   * - 01
     - last beat of an odd word count
     - data in bits 31:0, ``WSTRB`` 0x0F
   * - 10
     - pad beat
     - ``WSTRB`` 0
   * - 11, bit 63 low
     - line header
     - beat count in bits 28:20, address bits 31:12 in bits 19:0
   * - 11, bit 63 high
     - frame end mark
     -

Every frame that begins with ``write_frame`` high ends with one frame end
mark, an abandoned frame too, unless the write link drops or the mark of an
earlier frame is still waiting for room in the FIFO. A frame that ends behind
a waiting mark has pushed nothing, since any header or beat due behind that
mark abandons it. It gets no mark of its own, and the packer reports it to
the frame controller as unmarked, with its buffer. The packer therefore holds
at most one mark, however long the FIFO stays full. A close waits until the
open line is complete.

A line's last word leaves the encoder up to 11 cycles after the line's last
pair. The frame and line events (frame begin, line header, write close and
cut) therefore reach the packer through a delay of nine cycles, so that each
arrives behind the encoder's words of the lines before it and the packer sees
everything in the order of the input.

The AXI write master pops a line header, then issues the line's bursts in
order. It issues a burst's address in the cycle after the previous address
has been accepted, while fewer than eight bursts wait for a response, and it
sends each beat when it is in the FIFO, so ``WVALID`` may fall inside a burst.
The presented beat is held in the master's own output register until
``WREADY``, with one skid register behind it. The response of a line's last
burst is that line's answer, and the master reports each answer back to the
pix domain through the outcome FIFO, so that the frame controller can read the
line (see the frame controller). At a frame end mark the master waits for
every outstanding response and then reports the frame's outcome through the
same FIFO, behind the answers of that frame's lines. The outcome is an error
when any response of the frame had a ``BRESP`` other than OKAY.

Stall budget: the frame store may hold ``AWREADY`` or ``WREADY`` low, or delay
``BVALID`` with eight bursts outstanding, for at most 0.5 us at a time. The
derivation is under Derived sizes and margins.

When the FIFO is full and a beat must be pushed, which a stall over the
budget can cause, or when an active line is cut, the write is abandoned: the
packer pushes pad beats for the rest of the line, as fast as the FIFO takes
them, so every burst that has been or will be addressed completes, then pushes
the frame end mark and writes nothing more until the next
``vin_frame_start``. A line header that finds the FIFO full abandons the frame
with the mark alone. The abandoned frame's record is failed. The packer
reports only a full FIFO as an overrun, tagged with the buffer of the frame
that it abandons, and a cut line is flagged where it is detected, at the input
register. Each overflow and each cut line thus sets ``stat_write_overrun``
once, in the frame in which it happens (a cut in the frame of the cut line).

When ``vin_frame_start`` follows the last active line within the encoder's
drain, the frame begin reaches the packer behind that line's words, so its
beats are written unchanged and the frame end mark follows them. The
reference's outcome then comes after the frame start, so the next frame passes
through and no frame is overdriven from that reference.

When the pix side's link drops, the master stops popping, completes every
addressed burst as described under ``pix_rst_n`` alone, takes every response
and drops the answers and outcomes still pending. It resumes only once the
link is up again and nothing is outstanding.

Read path
---------

The frame controller queues line requests (line address and beat count) into
the request FIFO (four entries), at most two outstanding at a time, and the
read path keeps a list of outstanding requests, each with its slot and beat
count, in order. A request always has at least one beat. The AXI read master
splits each request into bursts of at most 16 beats. It issues a burst's
address only while the read FIFO (32 entries of 65 bits: data and an error
flag) has room for that burst and every burst already addressed, so
``RREADY`` stays high. The master counts the beats of each burst and does not
use ``RLAST``.

The unpacker takes beats in order, rebuilds 96-bit words, and writes them to
the slot of the oldest outstanding request at word addresses 0 up. When that
request's last beat arrives, its slot is complete and the request leaves the
list. ``fetch_done`` rises in the same cycle as the slot write of the
request's last word. A beat whose ``RRESP`` is not zero is an error and is
still written to the slot. An error on a request of the current read frame
fails the read record, flushes the previous path and stops fetching until the
next frame boundary. An error on a stale request (one left from before a stop
or restart) only sets ``stat_axi_error``, which every read error sets.

Line buffer
-----------

The line buffer has ``TAPS+1`` slots, each a pair of 256x48 macros (bits 47:0
and 95:48 of a word). A tap read addresses the ``TAPS`` slots of the window at
the same word address in one cycle. The macro's clock-to-output is 5.3 ns at
the slow corner, so read data is captured two cycles after the read: no slot
is accessed in the cycle after a read, and the capture registers load only in
the second cycle. The slot being fetched is written from the unpacker and is
never a tap of the current window.

These access rules are immediate assertions in the RTL. A formal proof by
k-induction of the line buffer, for ``TAPS`` 3 to 6, shows that no macro is
accessed in the cycle after its read, that no macro is read and written in one
cycle, and that a capture loads only from a slot read two cycles earlier and
not accessed in between. Its harness also shows that each captured word is
the word stored in the tap's slot. The proof assumes that a slot write never
targets a slot that a read uses in that cycle or the one before, and it was
seen to fail on three broken copies of the line buffer.

Vertical filter
---------------

Panel line ``y`` sits at reference position ``(y - 0.5)/2``. With
``h = floor((TAPS-1)/2)`` and ``r = floor((y-1)/2)``, panel lines ``2r+1`` and
``2r+2`` share the window of reference lines ``r-h`` to ``r-h+TAPS-1``. Line
``2r+1`` uses phase 0 and line ``2r+2`` phase 1; with the default coefficients
these are positions ``r+0.25`` and ``r+0.75``. Reference lines outside
``0 .. H/2-1`` are replaced by the nearest edge line.

For each of ``Y0``, ``Y1``, ``Cb`` and ``Cr`` of a pair:

.. code-block:: text

   v = clamp((sum over k of c[phase][k] * s[k] + 32) >> 6, 0, 255)

with ``c`` signed 8-bit (64 is unity gain) and ``s[k]`` the decoded sample of
tap ``k``, tap 0 being the top line of the window.

YCbCr to RGB
------------

Both pixels of a pair use the pair's chroma. With ``C = Y - 16``,
``D = Cb - 128`` and ``E = Cr - 128``:

.. code-block:: text

   R = clamp((298 C + 409 E + 128) >> 8, 0, 255)
   G = clamp((298 C - 100 D - 208 E + 128) >> 8, 0, 255)
   B = clamp((298 C + 516 D + 128) >> 8, 0, 255)

Overdrive table
---------------

The table ``T[i][j]`` has 9x9 entries, ``i`` indexing the previous value and
``j`` the current value; point 8 stands for code 256. For each of the six
channels (R, G, B of both pixels), with ``p`` the previous value and ``c`` the
current value:

.. code-block:: text

   i = p >> 5, fp = p & 31, j = c >> 5, fc = c & 31
   a = 32 T[i][j]   + (T[i][j+1]   - T[i][j])   fc
   b = 32 T[i+1][j] + (T[i+1][j+1] - T[i+1][j]) fc
   out = (32 a + (b - a) fp + 512) >> 10

The result lies between the four corners, so it needs no clamp.

Current path
------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - input register
   * - 1
     - transport register; previous pair popped from the prefetch FIFO;
       index and fraction split
   * - 2
     - row selection: rows ``i`` and ``i+1`` (72 bits each) for each channel
   * - 3
     - column selection: four corners for each channel
   * - 4
     - interpolation along the current value (``a``, ``b``)
   * - 5
     - interpolation along the previous value, rounding
   * - 6
     - output register

A pair that is not overdriven takes the bypass, five registers holding the
pair and its flags, and the output register selects between the bypass and the
table path, so the latency is six cycles in every mode. Bypass stages 1 to 3
also carry the current value to the table path and load every pair, while
stages 4 and 5 load only pairs that pass through. The bypass and output
register are on a clock branch of their own that runs whenever video is
present, and the table and interpolation stages are behind a gate that closes
when the frame is not overdriven.

Each channel keeps its row index in six copies, which synthesis must not
merge, to bound the fanout of the row selection. Both interpolations use the
identity ``32 T0 + (T1 - T0) f = T0 + sum over k of (f[k] ? T1 : T0) 2^k``
for the five bits of ``f``, so each is a sum of six rows with no subtractor.

Every pair of an overdriven line pops one previous pair. A pop that finds the
prefetch FIFO empty is a late fetch: ``late_fetch`` pulses one cycle later,
``od_frame`` falls at the edge that takes the pair into the transport
register, and that pair and the rest of the frame pass through. Inside a line
this happens only after a flush of the previous path. An overdriven line whose
run ends before its last pair drops ``od_frame`` without a late fetch. The
table is loaded from the shadow table while the frame-start pair is in the
input register, so ``table_load`` must be high no later than that cycle.

Previous path
-------------

The previous path runs ahead of the current path. It issues one tap read
every four cycles, only when the prefetch FIFO has room for the four pairs of
that word and every pair already in flight. This credit loop sustains one
pair per cycle when the FIFO depth is at least the loop latency ``L`` plus
five pairs, where ``L`` counts the cycles from the room check to a pair ready
to pop:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - room check and tap read issued (macro enable and address)
   * - 1
     - macro access
   * - 2
     - word select and capture registers (the two-cycle path)
   * - 3
     - decoder field register, first pair selected
   * - 4
     - decoded samples registered
   * - 5
     - filter products
   * - 6
     - filter sum, rounding and clamp
   * - 7
     - colour conversion products
   * - 8
     - conversion sums and clamp, FIFO entry written
   * - 9
     - FIFO head register (ready to pop)

This gives ``L`` = 9 for the first pair of a word and the bound
``depth >= 14``. The FIFO holds 24 pairs, which leaves ten pairs of margin.
The capture registers hold each word for its four pairs, so the decoders need
no word register of their own. An immediate assertion in the current path
checks that a pop due after the first pair of an overdriven line finds the
FIFO not empty, unless the previous path was flushed in this frame.

``prev_start`` and ``prev_flush`` both empty the pipeline and the prefetch
FIFO. The coefficients and the size are taken at ``prev_start`` and held for
the frame. A pop while the FIFO is empty is ignored, and the spacing of one
tap read every four cycles is kept across a flush or a start.

The previous path tells the frame controller which reference lines it no
longer needs (``lines_released``). While it runs, this is the tap-0 line of
the next read's window. After the frame's last read or a flush it is ``H/2``
of the latched height, and after reset it is 0. It moves in the cycle after
the read that last used a line.

The previous path produces the pairs of panel lines 0 to ``H-1`` in order,
``W/2`` pairs a line. It starts the reads for the next line as soon as the
last word of the present line has been issued and its window is complete, so
the next line's first pairs are queued while the present line drains.
At the shortest horizontal blanking that the testbench uses (38 cycles at a
width of 512), the FIFO is full with the next line's first 24 pairs when that
line starts, because the present line's last pairs leave the FIFO at one per
cycle while new pairs arrive at one per cycle.

Frame controller
----------------

The frame controller keeps a record for each of the two frame buffers: base
address, active size, and a state of empty, writing (open, then closed after
the last active line), written or failed.

- At ``vin_frame_start`` the active set is taken. If reference write is on and
  the write link is up, the frame is written to the next buffer, whose record
  becomes writing with the active base and size. A frame that starts while
  the write link is down is not written.
- A frame being written fails on a cut line, an overflow of the write FIFO
  while its beats are packed, an error response, a drop of the write link
  (``mem_rst_n`` or ``pix_rst_n``), or when fewer than ``H`` lines arrive
  before the next ``vin_frame_start``. It becomes written when the mem side
  reports that all its responses arrived without error. Outcomes arrive in the
  order the frames were written, and each goes to the older record still
  waiting for one. A frame whose buffer is opened again before its outcome
  arrives has lost its record: its outcome is dropped, as are the answers of
  its lines, however many such frames are still due, and the frame that
  opened the buffer is judged by its own responses. A frame that the packer
  reports as unmarked fails, and no outcome is awaited for it, so each
  opened frame is matched by exactly one outcome or one unmarked report. Ahead of each outcome
  come the answers of the frame's lines (see the write path), and the
  controller counts the answered lines of the oldest record still waiting.
- The previous path's frame boundary is the end of the last active line of
  the current frame. There the buffer just written becomes the read buffer,
  and priming starts when the shadow mode (the part that will be active) has
  overdrive on, the frame that just ended was written and its record has not
  failed, and the read link is up. Priming starts even when the size that
  will be active differs from the record, and that frame then passes through.
  A frame that was not written leaves no read reference, so the next frame
  passes through rather than use a reference two frames old.
- Priming fetches reference lines from line 0 on, one for each slot, and
  fills the prefetch FIFO with the first pairs of panel line 0 as soon as
  that line's window (lines 0 to ``TAPS-2-h``) is in, using the coefficients
  that will be active. Its duration is derived under Derived sizes and
  margins. A line of a record whose outcome is still due is fetched only
  after its answer has arrived, because AXI orders nothing between the read
  and the write channel.
- In an ordinary frame the lines of the first window were answered long
  before its end, so priming does not wait for answers, and the margin for the
  last write response is that of the outcome alone (see the interface
  specification, Frame store). At heights up to ``2 (TAPS + 1)``, or after a
  write stall late in the frame, the lines that priming fetches include some
  that are answered only with the frame's last responses, and the next frame
  is overdriven only if those responses leave time to prime. The overdrive decision still needs the record
  written at ``vin_frame_start`` and does not wait for priming. A frame whose
  record is written while priming still waits is taken as overdriven, its
  first pair finds the prefetch FIFO empty, and it passes through from that
  pair with ``stat_late_fetch``. A frame whose record is not yet written
  passes through without it.
- Every coefficient or mode packet, good or bad, that ends between the frame
  boundary and the next ``vin_frame_start`` flushes the prefetch pipeline.
  Priming then restarts with the set that will be active, or stays stopped
  when that set has overdrive off, and a mode packet that turns overdrive on
  starts it. A restart of a running path keeps the fetches in flight, and
  slots that already hold their lines are not fetched again. When a slot has
  already been reused for a later line, or when the path had stopped (after a
  mode packet with overdrive off, or a drop of the read link), priming
  restarts from reference line 0, and the requests still in flight complete
  as stale ones and are dropped.
- Each fetch that follows is issued when a slot frees, that is when the last
  word of the last panel line that uses the slot's line has been issued. Each
  fetch thus has about two line times to complete.

At each ``vin_frame_start`` the frame is overdriven when all of these hold:
the active mode has overdrive on, the previous path was started for this
frame and has not stopped since, the read buffer's record is written with the
active size, no packet was late, and the gap since the previous
``vin_frame_start`` is at most ``IDLE_CYCLES`` = 2^22 cycles. Otherwise the
frame passes through and the previous path stops.

Inside an overdriven frame every pop checks the prefetch FIFO, and a pop that
finds it empty is a late fetch (see the current path). That pair and the rest
of the frame pass through, ``stat_late_fetch`` is set and the previous path
stops until the next frame boundary. A late fetch that follows a cut line or a
read error in the same frame does not set ``stat_late_fetch``. A
passed-through frame is still written as a reference when reference write is
on.

Clock domains and crossings
---------------------------

Every signal between the domains crosses through an asynchronous FIFO with
Gray pointers or a two-flop synchronizer, each behind a wrapper and bounded by
``set_max_delay`` of 6.0 ns in the constraints. The crossings are the write
FIFO (pix to mem), the request FIFO (pix to mem), the read FIFO (mem to pix),
the write outcome FIFO (mem to pix, four entries of two bits, each a line
answer or a frame outcome and its error) and the link flags of each FIFO. Each
Gray pointer bit and each link flag has a synchronizer of its own, reset to
0.

The shift mode keeps the same bound on these paths and no hold check. With
``scan_en`` high every flop loads its chain input and no chain crosses a
domain, so in shift a synchronizer's data input and the FIFO storage carry
nothing that is captured. The reset ports are bounded by the same 6.0 ns from
port to their synchronizers in the functional mode, and held inactive by
case analysis in shift. Sign-off's functional mode holds ``test_mode`` and
``scan_en`` low; the flow's view leaves them free, so that shift paths get
hold repair.

Resets of one domain
--------------------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. No flop is cleared by the other domain's reset. Each FIFO
half is reset by its own domain only, and the two halves agree on an empty
FIFO through a four-phase link handshake:

1. Each half has a link flag, cleared by its own reset, and sees the other
   half's flag through a two-flop synchronizer.
2. The write half, after its reset or when it sees the read half's flag low,
   stops writing, sets its pointer to 0 and drops its flag. It raises the flag
   again once it has seen the read half's flag low.
3. The read half, when it sees the write half's flag low, stops reading, sets
   its pointer to 0 and drops its flag. It raises the flag once it sees the
   write half's flag high.
4. The write half writes again once it sees the read half's flag high.

The write half raises its flag only after it has seen the read half's flag
low for four cycles in a row, and the read half raises its flag only after it
has seen the write half's flag high for eight cycles in a row. Both counts
cover the synchronizer delay after a reset of either half, and both assume
that the two clocks run. A half whose clock is stopped keeps its flag and
pointer, so a read half reset meanwhile comes up against the old pointer.
While the link is down the write side shows the FIFO full with no free
entries, and the read side shows it empty. The read half holds the head entry in an output register
of its own, so a FIFO holds one entry more than its depth.

A half in reset jumps its Gray pointer to 0 at once, and the other half may
sample it between two values. The other half therefore acts on a synchronized
pointer only three cycles after synchronizing it, and only while it still
sees the link flag high. The link flag falls at the same instant and needs at
most three cycles through its synchronizer, so a jumping pointer is never used.

``pix_rst_n`` alone:

- While it is low ``vout_valid`` is low and the input is ignored. All pix
  state returns to its reset value, so both records are empty and the active
  and shadow sets hold their defaults.
- The mem side drains: it issues no new address and completes every
  addressed write burst. The beats already in the write master's output and
  skid registers when it sees the link fall go out unchanged, and every later
  beat of the burst has ``WSTRB`` zero. It waits for every write response,
  keeps ``RREADY`` high and drops the beats of every accepted read.
  It then meets the pix side at empty FIFOs through the link handshake.

``mem_rst_n`` alone:

- It resets both AXI interfaces, and the memory controller's frame-store
  ports share it. While it is low no AXI valid or ready is asserted and every
  outstanding transaction is dropped on both sides.
- The pix side sees the read FIFO's link fall. It clears its request list,
  marks every slot being fetched empty, restarts the unpacker, ends overdrive
  for the rest of the frame (as a late fetch, setting ``stat_late_fetch``
  only when a line then finds the FIFO empty), and fails the frame being
  written. It issues no request until the link is up again. Overdrive resumes
  at the first frame that is primed after the link is back, from a reference
  whose outcome arrived good, before the reset or after it.

Any access in the first cycle after either reset ends is handled. A video
line or a packet that starts in that cycle is taken as any other, under the
first-cycle rule of the configuration section, and the mem side accepts no
transfer until its link is up.

Clock gating and power
----------------------

Each domain's tree stops near its root at a few root gates, each an
``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper with its test pin on
``scan_en``. A gate's enable is computed only from signals that stay valid
while the gate is closed, that is from flops on the free clock, inputs from
outside the gated unit, and flops behind the gate itself, which hold their
value.

.. list-table::
   :header-rows: 1

   * - Gate
     - Domain
     - Clocks
     - Open while
   * - ``u_gate_video_in``
     - pix
     - input register, run detection, line and pair counters
     - ``vin_valid`` is high now or was in the previous cycle
   * - ``u_gate_config``
     - pix
     - packet parser, shadow and active sets
     - a packet word is in the input register, or a frame starts
   * - ``u_gate_video``
     - pix
     - bypass, output register, ``od_frame``
     - ``vin_valid``, or a valid pair in the input register, the bypass or
       the output register
   * - ``u_gate_table``
     - pix
     - table, row and column selection, interpolation
     - ``table_load``, a pop due, or a valid pair in the table path
   * - ``u_gate_previous``
     - pix
     - sequencer, line buffer and its macros, decoders, filter, converter,
       prefetch FIFO
     - a start or flush, a slot write, a pop, a pair in flight, or a tap read
       possible now
   * - ``u_gate_fetch``
     - pix
     - request list, unpacker
     - a fetch offered or outstanding, a ``fetch_done`` or read error pulse,
       or a slot write
   * - ``u_gate_encoder``
     - pix
     - encoder, even-line store and its macros
     - a pair taken for writing, a frame start, a line begin, or data in the
       encoder pipeline
   * - ``u_gate_events``
     - pix
     - write path event delay
     - a frame begin, line begin, close or cut arrives, or one is in the
       delay
   * - ``u_gate_write``
     - pix
     - write packer
     - a frame or line begin, a word, a close or cut, a pending beat, pad or
       mark, an overrun, or the write link down while writing
   * - ``u_gate_axi_write``
     - mem
     - AXI write master
     - an entry waits, the link is down or draining, ``AWVALID`` or
       ``WVALID`` is high, responses or beats are outstanding, a mark is
       pending, line answers are pending, or ``BREADY`` is not yet up after
       reset
   * - ``u_gate_axi_read``
     - mem
     - AXI read master
     - a request is in progress or waiting, or beats are expected

The tap read that opens ``u_gate_previous`` is one that the sequencer could
issue now, so the gate can close while the prefetch FIFO is full or the
window waits for its lines.

The frame controller, the event registers, late-packet and idle counters and
status flags of the input unit, the reset synchronizers, and both halves of
the four asynchronous FIFOs run on the free-running clocks. Leaf gates come
from the RTL's register enables (Yosys ``clockgate``) below the root gates and
on the free-running parts, so the FIFO storage and the frame controller's
registers are clocked only when they load. The input register's gate opens on
``vin_valid`` itself, so the first word after idle is captured. A root gate
closes only when its unit is idle in its own domain.

No macro is enabled in idle. The duty of the macros in full load is under
Derived sizes and margins.

Scan
----

Full scan with eight chains (``scan_in[7:0]``, ``scan_out[7:0]``), split by
domain and balanced by flop count within a domain: chains 0 to 5 on
``pix_clk`` and chains 6 and 7 on ``mem_clk``. The longest chain sets the
shift length (the release's chain lengths are in the integration notes,
Scan). The chains are stitched after global placement, each along a
vertical stripe of its domain's flops. No chain crosses a domain or ends on
a synchronizer's first stage: a first stage is stitched right ahead of the
flop that it feeds. Each reset synchronizer
passes its port straight through when ``test_mode`` is high, so shift never
drives a domain reset from chain data, and the tester holds both resets
inactive during shift. The scan ports are declared in the RTL with
``scan_out`` tied low there; the flow swaps in scan flops before the power
grid and stitches the chains after global placement.

Units and cell estimates
------------------------

Each unit is estimated from its operators and bit widths. The kit has no adder
cells, so a full adder maps to about four cells and a half adder to two. A
flop or a clock gate is one cell, a 2:1 mux bit about one cell (so an N:1
select costs N-1 cells a bit), a magnitude compare two cells a bit and an
equality compare one. A FIFO counts its storage flops plus its read select.
Buffers are left out, as in the synthesis report, because placement buffers
the netlist again.

.. list-table::
   :header-rows: 1
   :widths: 20 50 14 16

   * - Unit
     - Main operators at ``TAPS`` 4
     - Estimate
     - Synthesis (runs/synth-1)
   * - input and configuration
     - 1,063 flops (shadow table 648, two coefficient sets of 64), 124-bit
       select of the next set, line and pair counters, packet checks,
       late-packet and idle counters
     - 1,620
     - 1,694
   * - frame control
     - 177 flops, 82-bit record selects, 64-bit coefficient select, fetch
       address, line and beat arithmetic
     - 660
     - 841
   * - encoder
     - 38 shift-and-add adders and 12 carry sums for RGB to YCbCr, four
       line-pair averages, AQC (minimum and maximum, five subtractors, 28
       threshold compares of 11 bits), two BTC encoders (sums, flags, the
       multiply by 171), 953 flops
     - 6,230
     - 5,796
   * - write path
     - write FIFO of 32 x 66 flops with a 32:1 read select, outcome FIFO,
       packer entry select and carry, write master with W output and skid
       registers
     - 5,510
     - 6,220
   * - read path
     - read FIFO of 32 x 65 flops with a 32:1 read select, request FIFO of
       4 x 29, request list, unpacker, read master
     - 5,430
     - 5,990
   * - line buffer
     - four 96-bit capture registers behind four 96-bit 5:1 selects, slot
       decode
     - 2,110
     - 2,088
   * - decoders (4)
     - per tap: field selects, two 3 x 8 products with their add and clamp,
       70 flops
     - 1,840
     - 1,452
   * - vertical filter
     - 16 signed 8 x 8 products and their registers, four sums of four
       17-bit terms, rounding and clamp
     - 5,890
     - 6,316
   * - YCbCr to RGB and prefetch FIFO
     - five constant products, six 19-bit sums with clamp, FIFO of 24 x 48
       flops with a 24:1 read select and a head register
     - 3,800
     - 3,315
   * - previous-path sequencer
     - window stepping for each tap, word, line and credit counters, 64-bit
       coefficient register
     - 640
     - 714
   * - overdrive table
     - 81 x 8 entries, six channels of 144-bit 8:1 row selects and 32-bit
       8:1 column selects, 1,812 flops
     - 9,230
     - 5,404
   * - interpolation (6)
     - per channel two 13-bit sums and one 18-bit sum of six rows, each row a
       2:1 select, 39 flops
     - 5,240
     - 4,902
   * - bypass and output register
     - 404 flops, 48-bit output select
     - 540
     - 531
   * - reset synchronizers
     - two flops and a test bypass each
     - 12
     - 6
   * - total
     -
     - 48,750
     - 45,269

The synthesis counts are those of synth-1 with ABC mapping for area under
the ``pix_clk`` period (buffers left out). An earlier synthesis with a
delay-oriented script and no target gave 76,878 cells, most of the excess in
the wide selects of the overdrive table (23,182 cells), which it built as NAND
trees. The estimates agree with the counts within 7% in total. Both lie well
above the planned 32,000 cells, mainly because of flop storage that the plan
did not count: the read and write FIFOs (32 entries of 65 and 66 bits), the
prefetch FIFO (24 pairs) and the shadow table (648 flops). The RTL
frozen now comes to 48,554 cells in release-7's synthesis, 45,648 without
buffers and ties.

``TAPS`` is set to the value whose cell count and macro count come nearest
32,000 cells and twelve macros together. Together means the sum of the two
relative distances, ``|cells - 32000| / 32000 + |macros - 12| / 12``. The
macro count is ``2 (TAPS + 1) + 2``. From the estimates:

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - Estimated cells
     - Macros
     - Distance
   * - 3
     - 45,810
     - 10
     - 0.60
   * - 4
     - 48,750
     - 12
     - 0.52
   * - 5
     - 51,860
     - 14
     - 0.79
   * - 6
     - 55,150
     - 16
     - 1.06

The synthesized counts (synth-1) decide between the two nearest values:

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - Synthesized cells
     - Macros
     - Distance
   * - 3
     - 42,232
     - 10
     - 0.49
   * - 4
     - 45,269
     - 12
     - 0.41

``TAPS`` is therefore 4, as planned.

RTL freeze
----------

The RTL was frozen at the sources of commit 78a3053, which every run from
place-1 to release-5 used, and the outline follows from its measured area
(see Area and utilization). Simulation at the ports then showed three
faults in the reference path (run function-4), and two commits mended
them, each with its reason in its commit message: 5fd716f (priming behind
the write responses, restart of a stopped previous path, events behind the
encoder's words) and 69ed638 (line headers in a two-entry queue); release-6
used those sources. A further fault, the pairing of write outcomes with
records when both buffers are opened again before their outcomes arrive
(run function-5), was mended in a7a7f6b, which release-7 used. Frame end
marks lost in a write stall over several frames (run function-6) were
mended in 0e6da8e. The RTL is now frozen at the sources of 0e6da8e, which
no layout has used yet (run place-6). Any later change to the RTL needs
a reason from a report, a review or a failing test, named in its commit.

Floorplan
---------
The outline is 2,544 x 1,696 um, fixed at RTL freeze (see Area and
utilization). The core runs from (15.36, 15.12) to (2528.64, 1678.32) um,
15 um inside the die edge and snapped to the 0.48 x 3.78 um site. The rules
below are those of the floorplan script, and the coordinates are those of run
place-5 (trial 5e), which the later runs build on.

The ten line macros (596.48 x 118.78 um each) form an array of two columns
and five rows along the north edge, west of the table strip. Each row holds
one slot, with its high half (bits 95:48) in the west column and its low half
in the east column. A macro's signal pins lie on its bottom edge in R0, so the
rows alternate R0 and MX and face each other in pairs across a shared pin
channel of 100 um. From one pair to the next the rows meet back to back with
only the 20 um halo between them, and the last row faces south into the
decoder, filter and converter band.

.. list-table::
   :header-rows: 1

   * - Row
     - Slot
     - Orientation
     - y (um)
   * - 0
     - 0
     - R0
     - 1557.36 to 1676.14
   * - 1
     - 1
     - MX
     - 1338.12 to 1456.90
   * - 2
     - 2
     - R0
     - 1198.26 to 1317.04
   * - 3
     - 3
     - MX
     - 979.02 to 1097.80
   * - 4
     - 4
     - R0
     - 839.16 to 957.94

The west column spans x = 630.72 to 1227.20 um and the east column 1527.52 to
2124.00 um. Over a macro, Metal1 to Metal3 are closed, Metal4 is taken by the
macro's own obstructions and its supply pins, and Metal5 runs horizontally,
so a net can cross the array from north to south only in the 300 um
corridor between the columns or beside the array. The SRAMs' Metal4 supply
pins reach 39 um in from the pin edge. The global router does not count
them, so the placement stage turns each one into a routing obstruction 0.2 um
larger than the pin (route-1 had its shorts there).

The pin channels and the corridor keep one row in three
(``FLOW_BAND_ROWS``). The capture registers, slot multiplexers, address and
enable drivers and the repeaters of the macro buses sit there beside the
pins, at a low density, and the rest of the space is left to the wires
(place-5 compares this with the rowless channels of place-4).

The two even-line macros (784.48 x 118.78 um) sit on the south edge of the
core, both in MX with their pins facing north into the encoder above them.
The west one sits in the corner (x = 15.36 to 799.84 um) and the east one
under the east end of the array (x = 1339.20 to 2123.68 um), both at
y = 15.12 to 133.90 um. Nothing routes north over a macro, so the south pins
sit in the gap between them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Allowed span (um)
   * - north
     - Metal2
     - AXI write channels, ``mem_clk`` and ``mem_rst_n``, AXI read channels,
       west of the array
     - 15 to 307, 312 and 315, 317 to 611
   * - west
     - Metal3
     - ``vin_*``, from above the even-line macros to 60% of the height
     - 154 to 1018
   * - east
     - Metal3
     - ``vout_*``, ``stat_*``
     - whole edge
   * - south
     - Metal2
     - ``pix_clk``, ``pix_rst_n``, ``scan_*``, ``test_mode``
     - 1082 to 1319 (the gap between the even-line macros, within 190 um of
       the middle)

The pin placer picks each pin's place within its span. In place-5
``pix_clk`` sits at x = 1277.76 um on the south edge and ``mem_clk`` at
x = 312.48 um on the north edge.

Four region guides keep the cells of the largest units near their macros and
pins during global placement, and keep other cells out. Each box is sized for
its unit's cell area after scan insertion at a planned density of 45%. The
AXI masters take the north-west under their pins, from the top down. The
encoder takes a strip above the even-line macros, from the west edge of the
core to the east end of the east macro. The decoders, filter and converter
take the band under the array, across its width. The table and
interpolation take the east strip over the whole core height, whose width is
the larger of 230 um and the table box's area over the core height. The
guides are lifted before repair and legalization.

.. list-table::
   :header-rows: 1

   * - Region
     - Box in place-5 (um)
     - Cells
     - Cell area (um2)
     - Density at global placement
   * - axi
     - 15.4, 1572.5 to 610.7, 1678.3
     - 823
     - 27,515
     - 46.1%
   * - encoder
     - 15.4, 153.9 to 2123.7, 272.2
     - 6,211
     - 114,579
     - 48.5%
   * - band
     - 630.7, 624.7 to 2124.0, 819.2
     - 9,025
     - 130,651
     - 48.8%
   * - table
     - 2144.0, 15.1 to 2528.6, 1678.3
     - 10,306
     - 287,546
     - 48.0%

The power grid has straps of both nets on Metal5 and TopMetal1 over the
whole core, macros included:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch for each net (um)
     - Offset (um)
   * - Metal1 (cell rails)
     - horizontal
     - 0.44
     - one row
     -
   * - Metal5
     - horizontal
     - 1.89
     - 37.8
     - 9.45
   * - TopMetal1
     - vertical
     - 7.56
     - 75.6
     - 18.9

TopMetal1 covers about 10% of the area for each net and Metal5 about 5%. The
cell rails connect straight up to TopMetal1 with at most two via columns, to
leave Metal2 to Metal4 to the signals. The SRAM supply pins (``VDD!``,
``VDDARRAY!`` and ``VSS!``) run upright on Metal4 in a lower and an upper row,
38.8 um long, so a Metal5 strap of each net crosses both rows of every macro
and is connected there, and Metal5 connects to TopMetal1 at every crossing.
The block's supply pins are its TopMetal1 straps. The chip's TopMetal2 taps
land on them at five points for each rail: the four corners and the centre.

Derived sizes and margins
-------------------------

Area and utilization
~~~~~~~~~~~~~~~~~~~~

Scan insertion swaps every flop (49.0 um2) for its scan twin (63.5 um2), so
the 12,531 flops take 0.80 mm2 whatever the logic comes to. The outline is
derived from the area measured at the start of global placement, with the
scan flops, the tie cells and the macros in, and before any repair buffer
(run place-3):

.. list-table::
   :header-rows: 1

   * - Item
     - Area (mm2)
   * - line macros, 10 of 596.48 x 118.78 um
     - 0.708
   * - even-line macros, 2 of 784.48 x 118.78 um
     - 0.186
   * - cells, scan flops and tie cells included
     - 1.284
   * - total at the start of global placement
     - 2.178

At 52% the core needs 4.189 mm2. With the core 15 um inside the die on each
side, a 3:2 die of 2,544 x 1,696 um (4,314,624 um2) gives a core of 2,513.3 x
1,665.8 um (4.187 mm2) and a starting utilization of 52.0%. This outline is
fixed at RTL freeze. Runs place-3 to route-1 were made on the earlier outline
of 2,505 x 1,670 um, where the same netlist starts at 53.8%. In place-3 repair
and port buffers took the utilization to 56%, and in cts-1 the tree and hold
buffers to 63%. On the frozen outline, repair, the clock trees with their
padding, the hold buffers and the antenna diodes took the design area to
2,522,052 um2 in release-7 (cells 1,627,192 um2, macros 894,860 um2), 60.3%
of the core.

Macro duty
~~~~~~~~~~

A tap read enables the ``2 TAPS`` line macros of the window once every four
cycles of an active line, and each slot is read on ``TAPS`` of every
``TAPS+1`` pairs of panel lines. A fetch writes ``W/8`` words into both macros of
its slot, and each slot takes one reference line in ``TAPS+1``. Each even-line
bank takes one access every four cycles of every active line of a written
frame, a write on even lines and a read on odd ones. The figures are for
``TAPS`` 4.

.. list-table::
   :header-rows: 1

   * - Macro
     - 1080p120 (1100 x 1125 cycles)
     - 512 x 64 workload (294 x 67 cycles)
   * - line macro in the window, during an active line
     - 240 reads in 1100 cycles, 21.8%
     - 64 reads in 294 cycles, 21.8%
   * - line macro, frame average, reads
     - 16.8%
     - 16.6%
   * - line macro, frame average, fetch writes
     - 2.1%
     - 2.1%
   * - even-line bank, frame average
     - 20.9%
     - 20.8%

The workload power script measures the duty on the final netlist
(release-7, ``full_load``, three measured frames): 19.17% for the line
macros of slots 0 and 1 and 17.54% for the others, 20.79% for each
even-line bank, and no enabled cycle in ``idle``. The frame-average read
share is a little under the table's 16.6% because the window is clamped at
the top and bottom of the frame (248 window reads a frame, not 256).

Frame-store traffic
~~~~~~~~~~~~~~~~~~~

At 1080p120 a reference frame is 540 lines of 360 beats (1,555,200 bytes).
Both ports move 186.6 MB/s on average. On an odd line the write port receives
0.375 beats a cycle (445 MB/s), against a port peak of 1,328 MB/s at
``mem_clk``.

Power and static drop (estimates)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are estimates at the typical corner (1.2 V), not runs. They count the
1080p120 full load with every frame overdriven and written.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Part
     - Basis
     - Power (mW)
   * - SRAM macros
     - per frame 2,073,600 line-macro reads at 37.8 pJ, 259,200 line-macro
       writes at 48.4 pJ, 259,200 even-line reads at 49.6 pJ and as many
       writes at 63.4 pJ, 120 frames a second
     - 14.4
   * - clock of the flops that load every cycle
     - all flops less the FIFO storage, table, configuration and request list
       (about 4,900 on ``pix_clk`` and 500 on ``mem_clk``), 36 fJ a cycle for
       the flop, its clock pin and a share of the tree
     - 29.6
   * - flop outputs
     - a quarter of those flops toggling, 21 fJ each
     - 4.2
   * - other cells
     - 32,400 cells of synth-1 besides flops and gates, 15% toggling,
       12 fJ each
     - 8.7
   * - total
     -
     - 57

At 57 mW each supply net carries 48 mA. The chip's TopMetal2 taps feed each
rail at five points only, the four corners and the centre of the block, so the
grid spreads the current as a sheet. TopMetal1 at 10% cover (0.021 ohm per
square) gives 0.21 ohm per square along its straps and Metal5 at 5% cover
(about 0.05 ohm per square) about 1 ohm per square across them, an effective
sheet of about 0.46 ohm per square. Each feed point then serves a fifth of the
current over a disc of about 535 um radius, and a point-fed sheet drawing a
uniform current ``I`` drops ``I R (1 + 2 ln(R0/r0)) / (4 pi)`` from the feed
(``r0`` about 20 um, the tap's size). With ``I`` = 9.6 mA this is about 3 mV,
and the via stack from Metal1 to TopMetal1 adds about 0.4 mV, so the
estimate is about 4 mV for each net (0.3% of 1.2 V). This is an estimate from a uniform
sheet; the densest region draws about twice the average.

The limit is 1.6% (19.2 mV) at full-load power, which is 2% at 1.25 times
that power. Release-7's sign-off, fed at the five points of each rail at
the bench's full-load activity, came to 67% of that limit (the figures are
in the integration notes, Supplies and static drop). The estimate above is
low, mainly because the full-load power came out at 88.4 mW rather than
57 mW, 42.2 mW of it in the clock network (``make workload-power``,
release-7). The macros draw about 1 mA (line) and 1.7 mA (even-line) each
through their Metal5 straps, which adds well under 0.1 mV. The sign-off drop
check on the routed layout, at the power of the bench workload, decides.

Clock insertion
~~~~~~~~~~~~~~~

The farthest ``pix_clk`` sinks lie about 2.2 mm of tree from the clock pin
(design review, DR-11), so insertion is budgeted by part:

.. list-table::
   :header-rows: 1

   * - Part
     - Budget (ns)
   * - trunk from the ``pix_clk`` pin to the regions, scripted
     - 1.2
   * - root gates, leaf gates and leaf buffers
     - 1.4
   * - margin
     - 0.4
   * - insertion, at most
     - 3.0
   * - skew between launching and capturing registers, at most
     - 0.6

Each domain's tree is built by the clock stage's own script
(``flow/clock_tree.tcl``), level by level:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Where
   * - trunk
     - ``sg13g2_buf_16``, a stage every 500 um at most
     - from the port to the centre of the domain's tree
   * - root gate
     - ``sg13g2_slgcp_1``, followed at once by an ``sg13g2_buf_16``
     - at the centre
   * - branch
     - 1 to 4 ``sg13g2_buf_16``
     - from the centre to each region of the gate's registers, at most
       500 um across and at most eight for each gate
   * - region tree
     - tree builder, 2 or 3 levels
     - over the region
   * - leaf gate
     - ``sg13g2_slgcp_1``, or an ``sg13g2_buf_2`` stand-in for registers
       with no leaf gate
     - centroid of at most 32 registers
   * - leaf tree
     - tree builder, 2 levels of fanout 8
     - over those registers

The centre is the point with the shortest path from the port to the
farthest element. The free-running registers and the SRAM clock pins hang on
a branch of their own, behind a stand-in for the root gate, so that every
register passes the same number of levels and no register is behind more
than two gating levels. Leaf gates with more than 32 registers are cloned in
the netlist, with the same enable and test inputs, and split by location
(cts-2 gives the reason for 32 rather than 64). After the leaf trees are
built, the script measures each region's latest register at the slow corner
and pads the short regions and branches with delay cells on the gated side
of their root gate, up to the latest branch of the domain, so that nothing
but the trunk and the stand-ins runs free in idle.

Two root gates take ``vin_valid`` into their enable (``u_gate_video_in`` and
``u_gate_video``). At the centre they would be clocked about 2 ns before the
registers' mean arrival, which the port budget counts from (DR-18). They
stay with their registers instead, one clone of ``u_gate_video`` for each of
its regions, each behind a free branch from the trunk with the padding above
the gate. The script finds these gates by a fan-in query from each root
gate's enable.

The insertion and skew script (``make clock-insertion``) measures every
``pix_clk`` sink, gated, free-running and macro clock pins alike. On the
final database it reads the final stage's SPEFs at sign-off's RC corners,
the maximum RC at the slow corner and the minimum at the fast one. With
placement parasitics on place-5e the tree gives 2.79 to 3.06 ns at the slow
corner (run cts-2), set by the fetch branch's region at the north of the
array.

As built in release-2 (extracted, slow corner), the latest
and the earliest ``pix_clk`` sink against the budget, part by part (arrival
at the first cell of the next part):

.. list-table::
   :header-rows: 1

   * - Part
     - Budget (ns)
     - Latest sink, ``u_read.u_unpacker.slot_write_data[53]_reg`` (ns)
     - Earliest sink, ``u_encoder.reference_5[11]_reg`` (ns)
   * - trunk, port to root gate
     - 1.2 with the branch
     - 0.452
     - 0.460
   * - root gate, padding and root buffer
     - 1.4 with the leaf levels
     - 0.340 (to 0.792)
     - 0.575 (to 1.035)
   * - branch
     - 1.2 with the trunk
     - 0.589 (to 1.381)
     - 0.669 (to 1.704)
   * - region tree to the leaf gate
     - 1.4 with the gates
     - 0.460 (to 1.841)
     - 0.260 (to 1.964)
   * - leaf gate to the first leaf-tree buffer
     - 1.4 with the gates
     - 1.123 (to 2.964)
     - 0.229 (to 2.193)
   * - leaf tree to the register
     - 1.4 with the gates
     - 0.857 (to 3.821)
     - 0.319 (to 2.512)
   * - insertion
     - 3.0
     - 3.821
     - 2.512

The trunk, root gate and branches take 1.381 ns on the latest path against
their 1.2 ns, 0.18 ns over. Most of the miss lies below the leaf gate: the unpacker's gate
``u_read.u_unpacker._12510_`` drives the 306 um to the first buffer of its
leaf tree itself, and that tree's buffers stand up to 550 um from their
loads. The tree builder puts that buffer at the gate, and the legalization after
it moves both apart in the sparse channel rows. Run cts-4 puts each leaf
tree's first buffer back beside its gate, as this structure intends
(DR-23); routed (cts-4b), it gives 2.35 to 3.09 ns and a skew of 0.74 ns.
The clock stage does so since release-3, which gives 2.36 to 3.12 ns and a
skew of 0.75 ns (``make clock-insertion``, slow corner); the table above is
release-2's. The latest sinks were then the ``vout_data`` registers behind
the clones of ``u_gate_video``, whose feed chains are padded with
placement parasitics and routed longer. Since release-4 the ECO stage takes
delay cells out of those chains on the routed, extracted database (3 cells
there), which gave 2.36 to 2.87 ns and a skew of 0.51 ns in release-4,
within both caps, on the nominal extraction that the script then read.

Release-6 was the first release measured at maximum RC: 2.401 to 3.026 ns
and a skew of 0.625 ns at the slow corner, with its latest sinks behind
clock leaf buffers that the ECO stage's third session had placed far from
their registers. Since release-7 that session moves such registers beside
their clock driver where setup allows, and adds a leaf buffer only where the
group's latest arrival plus 0.2 ns stays inside the caps. Release-7 gives
2.366 to 2.992 ns and a skew of 0.626 ns at the slow corner (0.937 to
1.239 ns and 0.302 ns at the fast corner on minimum RC), so it meets the
insertion cap and misses the skew cap by 26 ps. Its earliest sink is a line
macro's clock pin and its latest a ``vout_data`` register behind the video
clock gate. The span was already 2.371 to 2.965 ns before the third session
by the flow's extraction.

Current-path stages
~~~~~~~~~~~~~~~~~~~

A stage's data, counted from its launching edge with the clock-to-output
included, must arrive by 6.734 - 0.2 (setup uncertainty) - 0.6 (skew) - 0.35
(scan flop setup) = 5.58 ns. With the 5% late derate on cells and nets this
leaves 5.3 ns of nominal delay at the slow corner. The scan flop's setup
(0.35 ns) and clock-to-output (0.30 ns) are from an OpenSTA run of two scan
flops at the slow corner.

.. list-table::
   :header-rows: 1

   * - Stage
     - Logic
     - Arrival in the unit synthesis (ns)
   * - 1
     - pop decision from the prefetch FIFO head to ``od_frame``
     - 2.39, with 2.0 taken for the FIFO head
   * - 2
     - 8:1 row selection, row index fanout
     - 3.44
   * - 3
     - 8:1 column selection
     - 3.15
   * - 4
     - two sums of six rows, 13 bits
     - 4.12
   * - 5
     - sum of six rows, 18 bits, rounding
     - 4.37
   * - 6
     - output select
     - 3.16

The arrivals come from the unit synthesis of the current path (ABC delay
target 6.0 ns, slow corner, ideal clock, no wires). Stage 5 is the longest and
leaves 0.9 ns of the budget for wires and placement.

Write stall
~~~~~~~~~~~

A word of 1.5 beats leaves the encoder every four cycles of an odd line, and
nothing leaves it on an even line. A line header comes once every two panel
lines, so at most one falls in a stall.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``pix_clk`` cycles in 0.5 us
     - 74.25
   * - beats a cycle on an odd line
     - 0.375
   * - beats arriving in 0.5 us
     - 27.8, so 28 entries
   * - line headers in 0.5 us
     - at most 1
   * - write FIFO
     - 32 entries and the head register
   * - margin
     - 3 entries and the head register

The write side sees pops about five cycles late through the pointer
synchronizer. This matters only for the entries popped just before a stall,
about two at 0.375 beats a cycle, and the margin covers them. The reference
model refuses stalls that fill between 29 and 40 entries, where the outcome
depends on the exact AXI timing. For a stall that reaches the next frame
start it adds up the entries frame by frame, and it leaves
``stat_write_overrun`` open in a frame that falls between the two bounds,
since the frames that read that reference during the stall pass through
either way.

Priming
~~~~~~~

A frame can be overdriven from its first pair only when priming has put that
pair in the prefetch FIFO by the frame start, and the pair needs reference
lines 0 to ``TAPS-2-h`` (lines 0 and 1 at ``TAPS`` 4). The read master serves
the requests in order, so these lines arrive one after the other. The read
FIFO sets their rate, because a burst is addressed only while the FIFO has
room for it and for every beat still expected, and the mem side sees the
unpacker's pops about five cycles late. With a read latency of ``R``
``mem_clk`` cycles from the accepted address to the first beat, and the other
beats following at once, every 32 beats take about ``R + 34`` ``mem_clk``
cycles. The unpacker
alone would take 36, so above ``R`` = 2 the FIFO loop sets the rate. The
figures are for ``TAPS`` 4 and ``R`` = 16 (96 ns).

.. list-table::
   :header-rows: 1

   * - Step
     - Width 1920
     - Width 512
   * - end of the last active line to the first request
     - 4 ``pix_clk`` cycles
     - 4 ``pix_clk`` cycles
   * - request crossing to the first read address
     - about 9 ``mem_clk`` cycles
     - about 9 ``mem_clk`` cycles
   * - beats of lines 0 and 1
     - 720
     - 192
   * - those beats, 32 in 50 ``mem_clk`` cycles
     - 1,125 ``mem_clk`` cycles
     - 300 ``mem_clk`` cycles
   * - last beat to the first pair ready to pop (read FIFO crossing, fetch
       done, ``L`` = 9)
     - about 19 ``pix_clk`` cycles
     - about 19 ``pix_clk`` cycles
   * - end of the last active line to ``vin_frame_start``, at least
     - about 1,050 ``pix_clk`` cycles (7.1 us)
     - about 300 ``pix_clk`` cycles (2.0 us)

A frame that starts earlier passes through from its first pair, with
``stat_late_fetch`` when its reference is written (see Frame controller).

tcon_od interface
=================

This is what the block's neighbours see at its ports: the receiver on the
west edge, the panel formatter on the east edge, the memory controller's two
frame-store ports on the north edge, and the chip's test controller. Every
port is a scalar or a packed vector on the level ``tcon_od``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``pix_clk``
     - in
     - 1
     -
     - pixel clock, 148.5 MHz
   * - ``mem_clk``
     - in
     - 1
     -
     - AXI clock, 166 MHz, asynchronous to ``pix_clk``
   * - ``pix_rst_n``
     - in
     - 1
     - async
     - pix domain reset, active low
   * - ``mem_rst_n``
     - in
     - 1
     - async
     - mem domain reset, active low, shared with the controller's ports
   * - ``vin_data``
     - in
     - 48
     - pix
     - pixel 0 in bits 23:0, pixel 1 in bits 47:24, each as R, G, B from the top byte
   * - ``vin_valid``
     - in
     - 1
     - pix
     - a pair or packet word is present
   * - ``vin_line_start``
     - in
     - 1
     - pix
     - first pair of a video line
   * - ``vin_frame_start``
     - in
     - 1
     - pix
     - first pair of a frame, with ``vin_line_start``
   * - ``vout_data``
     - out
     - 48
     - pix
     - overdriven pair, same layout; zero when ``vout_valid`` is low
   * - ``vout_valid``
     - out
     - 1
     - pix
     - a pair is present; no backpressure
   * - ``vout_line_start``
     - out
     - 1
     - pix
     - first pair of a video line
   * - ``vout_frame_start``
     - out
     - 1
     - pix
     - the frame start as taken: high only on the first pair of a line whose
       ``vin_frame_start`` is high
   * - ``axi_aw*``
     - out/in
     -
     - mem
     - ``awaddr[31:0]``, ``awlen[7:0]``, ``awsize[2:0]`` (3), ``awburst[1:0]``
       (INCR), ``awvalid``, ``awready``
   * - ``axi_w*``
     - out/in
     -
     - mem
     - ``wdata[63:0]``, ``wstrb[7:0]``, ``wlast``, ``wvalid``, ``wready``
   * - ``axi_b*``
     - in/out
     -
     - mem
     - ``bresp[1:0]``, ``bvalid``, ``bready``
   * - ``axi_ar*``
     - out/in
     -
     - mem
     - ``araddr[31:0]``, ``arlen[7:0]``, ``arsize[2:0]`` (3), ``arburst[1:0]``
       (INCR), ``arvalid``, ``arready``
   * - ``axi_r*``
     - in/out
     -
     - mem
     - ``rdata[63:0]``, ``rresp[1:0]``, ``rlast``, ``rvalid``, ``rready``
   * - ``stat_*``
     - out
     - 1 each
     - pix
     - status flags, below
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable; also holds every clock gate open
   * - ``test_mode``
     - in
     - 1
     - static
     - high in test: reset synchronizers pass their ports through
   * - ``scan_in``
     - in
     - 8
     - shift
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - shift
     - chain outputs

Both AXI masters use one ID and keep every transfer in order. ``AxSIZE`` is
always 3 (eight bytes), ``AxBURST`` is always INCR, and no burst is longer than
16 beats or crosses a 4 KB boundary.

Video
-----

A line is a run of cycles with ``vin_valid`` high whose first cycle has
``vin_line_start`` high. A run whose first cycle has ``vin_line_start`` low is
a configuration packet. Runs are separated by at least one cycle with
``vin_valid`` low. The output is the input six cycles later, overdriven when
the frame is; a packet word gives no output.

Within a frame overdrive can only stop. The first active pair that finds no
previous-frame pair waiting passes through, and so does every later pair up to
the next ``vin_frame_start``. This is how a late fetch, a read error, a cut
line or a drop of the read link ends overdrive, whichever timing the frame
store gives. ``stat_overdrive`` falls at the edge that takes that pair from the
input register and rises only at the edge after the one that samples a
``vin_frame_start`` pair, so an active pair leaves overdriven exactly when
``stat_overdrive`` was high five edges before it leaves. After a cut line it
falls at the second edge after the one that samples the line's last pair,
before any later pair leaves the input register. With one idle cycle before
the next ``vin_frame_start`` that is the edge that samples the frame start
pair.

After ``pix_rst_n`` the first cycle is the one sampled at the third
``pix_clk`` edge after the port rises, the first edge after the reset
synchronizer releases the domain. There the previous cycle is unknown, so a
valid first cycle starts a line only with ``vin_line_start`` high and a packet
only when its word carries the sync 0x0D5A. Any other valid first cycle is
taken as the tail of a run, and the run is ignored to its end.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - latency, input port to output port
     - 6 ``pix_clk`` edges, in every mode
   * - sustained rate
     - one pair on every cycle of an active line
   * - shortest horizontal blanking
     - 38 cycles at widths up to 512, ``140 W / 1920`` above; with less, a
       frame may end overdrive with ``stat_late_fetch``
   * - vertical blanking for overdrive
     - from the end of the last active line to ``vin_frame_start``, at least
       about 1,050 cycles at a width of 1920 and 300 at 512, for ``TAPS`` 4
       and a read latency of 16 ``mem_clk`` cycles (derived in the
       specification, Priming); with less, a frame whose reference is
       written passes through from its first pair with ``stat_late_fetch``
   * - packet margin before ``vin_frame_start``
     - 128 ``pix_clk`` edges, from the edge that samples the packet's last
       word to the edge that samples the ``vin_frame_start`` pair

Configuration packets
---------------------

Each packet word is 48 bits. The first word is the header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:32
     - sync, 0x0D5A
   * - 31:24
     - type
   * - 23:16
     - length, the number of words after the header
   * - 15:0
     - zero

.. list-table::
   :header-rows: 1

   * - Type
     - Part
     - Length
     - Payload
   * - 0x01
     - table
     - 14
     - entry ``k = 9 i + j`` in byte ``k mod 6`` (bits ``8(k mod 6)`` up) of
       word ``k/6``; the last three bytes are zero
   * - 0x02
     - coefficients
     - 2
     - tap ``k`` of phase ``p`` in byte ``6p + k`` of the 12 payload bytes,
       word 0 holding bytes 0 to 5; signed, 64 is unity; bytes from
       ``TAPS`` on are ignored
   * - 0x03
     - mode
     - 3
     - word 0: bit 0 overdrive enable, bit 1 reference write enable;
       word 1: base of frame buffer 0 in bits 31:0; word 2: base of frame
       buffer 1 in bits 31:0
   * - 0x04
     - size
     - 1
     - bits 10:0 width ``W``, bits 26:16 height ``H``

A packet is good when its sync and type match, its length is the type's, its
run has exactly ``1 + length`` words, and its values are legal: bases with
bits 11:0 zero, ``W`` a multiple of 8 from 8 to 1920, ``H`` even from 2 to
1080. Header bits 15:0, payload bits outside the fields and the unused
payload bytes are not checked.

The payload is written to the shadow set as it arrives, but only after a
header with a good sync, type and length. A good packet marks its part
pending for the next frame start. A bad packet clears the pending mark of the
part named in its type field, even when its sync is wrong, so that part is not
taken until a good packet of the same type arrives. A packet of unknown type
names no part and clears no mark. Every packet run, good or bad, counts for
the late-packet margin. A packet may also come between two lines of a frame,
and it is taken at the next frame start like any other. See the
specification for the shadow and active sets.

Status flags
------------

The flags are in the pix domain. Each sticky flag is cleared at
``vin_frame_start`` and set by its event in the frame that follows; an event
in the cycle of ``vin_frame_start`` counts for the new frame. The sticky flags
and ``stat_late_packet`` change at the edge that samples the
``vin_frame_start`` pair, and ``stat_overdrive`` one edge later.

.. list-table::
   :header-rows: 1

   * - Flag
     - Kind
     - Set by
   * - ``stat_overdrive``
     - level
     - the current frame is being overdriven (falls on a late fetch or a cut
       line)
   * - ``stat_late_fetch``
     - sticky
     - a pair of an overdriven line found the prefetch FIFO empty, unless a
       cut line or a read error stopped overdrive earlier in the frame
   * - ``stat_late_packet``
     - sticky
     - a packet ended less than 128 cycles before this frame's start
   * - ``stat_packet_error``
     - sticky
     - a packet failed its checks
   * - ``stat_axi_error``
     - sticky
     - a read beat with ``RRESP`` not OKAY, or the outcome of a written
       frame that had a ``BRESP`` not OKAY (set when the outcome arrives)
   * - ``stat_write_overrun``
     - sticky
     - the write FIFO overflowed, or an active line was cut, whether or not
       the frame is being written

Frame store
-----------

The block writes one reference frame while it reads the previous one. Each
frame buffer needs ``4096 * H/2`` bytes (2,211,840 bytes at 1080 lines) from
its base. A reference line is read only after the write response of its last
burst has arrived, and responses come in order, so the memory controller may
order reads and writes freely. Each read line must arrive within about two
line times of its request, or the rest of the frame passes through
(``stat_late_fetch``).

The memory controller may stall the write port (``AWREADY``, ``WREADY``, or
``BVALID`` with eight bursts waiting) for at most 0.5 us at a time, which the
write FIFO absorbs. A longer stall fails the reference being written only
when the write FIFO overflows. An overflow and a cut line are the only events
that set ``stat_write_overrun``, and each fails the reference being written.
A stall that the FIFO absorbs only delays the frame's responses and with them
its outcome.

A written frame's outcome reaches its record about two ``mem_clk`` periods and
eight ``pix_clk`` periods after the frame's last write response is accepted,
behind the answer of the frame's last line. The next frame is overdriven only
if that record is written before the edge that samples its
``vin_frame_start`` pair, so the last response must come at least about 70 ns
earlier. At heights up to ``2 (TAPS + 1)``, priming also reads lines whose
responses come last, and the next frame then needs the time to prime after
them (specification, Frame controller). Without it the frame passes through,
with ``stat_late_fetch`` when its record is written. ``RLAST`` is not used,
since the master counts the beats of each burst.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - packet ends in the same cycle as ``vin_frame_start`` can arrive
     - impossible, runs are separated by an idle cycle; a packet ending within
       128 cycles is late
   * - coefficient or mode packet, good or bad, ends between the last active
       line and ``vin_frame_start``
     - the previous path is flushed and priming restarts with the set that
       will be active, or stays stopped when that set has overdrive off
   * - two good packets of one type in one blanking
     - the later one wins
   * - bad packet after a good one of the same type
     - neither is taken at the next frame start
   * - packet with a wrong sync or length whose type field names a part
     - the pending mark of that part is cleared; an unknown type clears none
   * - slot written by a fetch and read by the filter
     - never the same slot: a slot is a tap only once its fetch completed
   * - buffer swap at the end of the last active line
     - the buffer just written becomes the read buffer; its responses may
       still be in flight, and each of its lines is read only after that
       line's response; the next frame is overdriven only if they all
       arrived good at least about 70 ns before its ``vin_frame_start``, and
       at small heights early enough to prime
   * - buffer opened again before the outcome of the frame that last used it
       has arrived
     - that outcome, and the answers of that frame's lines, are dropped; the
       frame that opened the buffer is judged by its own responses, and its
       lines are read only after their own answers
   * - write stall that spans several ``vin_frame_start``
     - each frame whose writes overflow the write FIFO fails and sets
       ``stat_write_overrun`` in its own frame; once the stall has ended and
       the FIFO has drained, frames are written again and the next frame
       with enough blanking is overdriven
   * - ``vin_frame_start`` while the write link is down
     - the frame is not written and the next frame passes through
   * - active line cut short
     - its pairs are sent out as usual; the rest of the frame passes through,
       the reference being written fails and ``stat_write_overrun`` is set
   * - write response with ``BRESP`` not OKAY
     - the frame's reference fails; ``stat_axi_error`` is set when its
       outcome arrives
   * - read beat with ``RRESP`` not OKAY
     - on a line of the current reference, the rest of the frame (or the
       next frame, during priming) passes through and fetching stops until
       the next frame boundary; on a line of an abandoned fetch, only
       ``stat_axi_error``
   * - ``pix_rst_n`` during a write burst
     - the beats already in the write master's output and skid registers go
       out unchanged, every later beat of the burst has ``WSTRB`` zero, and
       its response is taken
   * - ``pix_rst_n`` during a read burst
     - the beats are taken and dropped
   * - ``mem_rst_n`` during any burst
     - the burst is dropped on both sides; the frame being written fails
   * - access in the first cycle after a reset ends
     - a line needs ``vin_line_start`` and a packet the sync 0x0D5A, else the
       run is ignored to its end; AXI waits for the link

Integration notes
-----------------

The integrator provides two free-running clocks, ``pix_clk`` at 148.5 MHz and
``mem_clk`` at 166 MHz, asynchronous to each other. Video passes through with
``mem_clk`` stopped, but references are written and read only while both
clocks run.

``pix_rst_n`` and ``mem_rst_n`` are active low and may be asserted at any
time, alone or together. Each is released inside the block through a two-flop
synchronizer in its own domain, so they need no timing to the clocks. A
``pix_rst_n`` while ``mem_clk`` is stopped must be accompanied or followed by
``mem_rst_n`` before references are written and read again.
``mem_rst_n`` must also reset the memory controller's frame-store ports that
this block masters, so that a reset drops the outstanding transactions on both
sides at once.

In functional use ``scan_en`` and ``test_mode`` are tied low. In scan test
``test_mode`` stays high, so each reset synchronizer passes its port straight
through, and ``scan_en`` is high during shift, which also holds every clock
gate open. The tester drives both clock ports in shift (the shift constraints
assume 25 MHz) and holds ``pix_rst_n`` and ``mem_rst_n`` inactive. Chains 0
to 5 run from ``scan_in[k]`` to ``scan_out[k]`` on ``pix_clk`` and chains 6
and 7 on ``mem_clk``.

The supply pins are the block's TopMetal1 straps of ``VDD`` and ``VSS``. The
chip's grid is expected to feed every strap, at five points along it in the
drop estimate of the specification.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - layout of the block
   * - LEF
     - abstract with pins, supply straps and obstructions
   * - Liberty
     - timing model at each sign-off corner
   * - netlist with scan
     - gate-level netlist with the chains stitched, and the chain lengths
   * - SDC
     - one file for each mode, functional and scan shift
   * - power
     - figures for each bench workload

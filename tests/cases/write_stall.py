# Write stalls: one within the 0.5 us budget, then one long enough to overflow the write FIFO.
# Then small frames whose write responses are held, so that line answers and two outcomes
# leave together and fill the outcome FIFO, and taller frames where one line answer and an
# outcome leave back to back just before a frame start. Last, a stall of 19.2 us over 13
# frames of 8 x 2, after which frames must be overdriven again.

import random

from config import mode_packet, size_packet, table_packet
from stimulus import (BASES, SHORT_SIZE, FrameEvents, FrameTiming, Scenario, interpolating_coefficients, mem_cycles,
                      moving_pattern, overdrive_table, send_frame, send_lines, setup_packets, start_run)
from table import POINTS
from tcon_od import (HOLD_SETTLE_CYCLES, MEM_PERIOD_NS, OUTCOME_EARLIEST, OUTCOME_ROUND_TRIP, PIX_PERIOD_NS,
                     SETTLE_CYCLES, AxiSettings, mem_to_pix)

# Five reference lines of one burst each, so each line is answered by one response
SMALL_SIZE = (16, 10)
SMALL_PERIOD = 96
SMALL_BLANK_LINES = 4

READ_LATENCY = (4, 24)
WRITE_LATENCY = (4, 12)

# Edges from the end of the hold to the frame start that needs the second outcome. The hold
# queues up to ten entries for the outcome FIFO, and priming reads a line only after its answer,
# so the frame start leaves time for both after the hold.
PRIMING_MARGIN = HOLD_SETTLE_CYCLES + 2 * OUTCOME_ROUND_TRIP + SETTLE_CYCLES + mem_to_pix(READ_LATENCY[1])

# Eight reference lines, of which priming reads lines 0 to TAPS at most. The line time lets the
# responses of those lines settle before the last line starts. The held outcome reaches its
# record 10 edges after the hold, and the frame start that needs it comes at the model's bound.
TALL_SIZE = (16, 16)
TALL_PERIOD = 140
OUTCOME_MARGIN = HOLD_SETTLE_CYCLES

# Frames of 8 x 2, a line every 42 cycles, each followed by a mode packet with new bases for both
# buffers, so that every burst's address names its frame. The packet comes 2 to 6 cycles after the
# second line's gap, and the next frame starts 137 to 141 cycles after its last word, clear of the
# late-packet limit of 128 and the model's guard of 8 around it: about 230 cycles a frame. Frames
# outside the stall have 1,500 cycles of blanking.
NARROW_SIZE = (8, 2)
NARROW_GAP = 38
NARROW_BASE = BASES[3]
BASE_STEP = 0x2000
PACKET_GAP = (2, 6)
PACKET_DISTANCE = (137, 141)
BLANKING = 1500

# AWREADY and WREADY low for 19.2 us from a few cycles before a frame start, over 13 frame starts.
# Each frame of the stall pushes a header, two beats and a mark, so the FIFO and the master's
# registers are full in the tenth frame, and the model counts the last three as sure overflows
# (the eighth to tenth may or may not overflow). The frame after the stall starts 1 us after its
# end, when the FIFO has drained, and four more follow after the blanking.
ORDINARY_FRAMES = 3
STALL_FRAMES = 13
AFTER_FRAMES = 4
STALL_LEAD = 8
STALL_NS = 19200
AFTER_STALL_NS = 1000
SEED = 117


def build(taps):
    timing = FrameTiming(SHORT_SIZE)
    small = FrameTiming(SMALL_SIZE, SMALL_PERIOD, SMALL_BLANK_LINES)
    tall = FrameTiming(TALL_SIZE, TALL_PERIOD, SMALL_BLANK_LINES)
    packets = setup_packets(SHORT_SIZE, table=overdrive_table(3), coefficients=interpolating_coefficients(taps, 4))
    stimulus = start_run(packets)

    # Frame 1 meets the short stall on line 5, frame 2 the long one on line 3 and fails,
    # frame 3 passes through and frame 4 is overdriven again
    starts = []
    for frame in range(5):
        events = FrameEvents(blank_packets=[size_packet(*SMALL_SIZE)]) if frame == 4 else None
        starts.append(send_frame(stimulus, timing, moving_pattern(SHORT_SIZE, frame), events))

    stalls = [(starts[1][5] + 20, mem_cycles(500)), (starts[2][3] + 20, 1000)]

    # Small frame 0 passes through on the size change and writes. Its last line's response is
    # held until small frame 1 has written its whole reference, so small frame 1 passes through.
    # At the end of the hold the write master pushes small frame 0's last line answer and
    # outcome, then small frame 1's five line answers and outcome, back to back. Eight entries are
    # twice the outcome FIFO's depth, so the master waits on a full FIFO and both outcomes are
    # pushed while older entries are still in it. Small frame 2 starts PRIMING_MARGIN edges after
    # the hold and is overdriven from small frame 1. The hold ends a little after small frame 1's
    # responses would have settled without it.
    unblanked = FrameTiming(SMALL_SIZE, SMALL_PERIOD, 0)
    small_starts = [send_frame(stimulus, small, moving_pattern(SMALL_SIZE, 0))]
    small_starts.append(send_frame(stimulus, unblanked, moving_pattern(SMALL_SIZE, 1)))
    last_pair = SMALL_SIZE[0] // 2 - 1
    hold_start = small_starts[0][-1]
    hold_end = small_starts[1][-1] + last_pair + SETTLE_CYCLES + mem_to_pix(WRITE_LATENCY[1]) + 9
    hold_length = round((hold_end - hold_start) * PIX_PERIOD_NS / MEM_PERIOD_NS)
    hold_end = hold_start + mem_to_pix(hold_length)
    stimulus.until(hold_end + PRIMING_MARGIN)
    send_frame(stimulus, small, moving_pattern(SMALL_SIZE, 2), FrameEvents(blank_packets=[size_packet(*TALL_SIZE)]))
    holds = [(hold_start, hold_length)]

    # Tall frame 0 passes through on the size change and writes, and tall frame 1 is overdriven
    # with only the response of its last line held. That line's answer and the frame's outcome
    # are then pushed back to back. They are entries 73 and 74 since the link came up (nine for
    # each complete short frame, three for the abandoned one, six for each small frame, nine for
    # tall frame 0 and seven for tall frame 1 before its last line), so the outcome is pushed
    # while the answer is still in the FIFO with the read pointer at 1. Tall frame 2 starts
    # OUTCOME_MARGIN edges after the hold and is overdriven from tall frame 1, whose priming
    # lines were answered before the hold.
    unblanked_tall = FrameTiming(TALL_SIZE, TALL_PERIOD, 0)
    tall_starts = [send_frame(stimulus, tall, moving_pattern(TALL_SIZE, 0))]
    tall_starts.append(send_frame(stimulus, unblanked_tall, moving_pattern(TALL_SIZE, 1)))
    hold_start = tall_starts[1][-1]
    hold_end = tall_starts[1][-1] + last_pair + SETTLE_CYCLES + mem_to_pix(WRITE_LATENCY[1]) + 9
    hold_length = round((hold_end - hold_start) * PIX_PERIOD_NS / MEM_PERIOD_NS)
    hold_end = hold_start + mem_to_pix(hold_length)
    stimulus.until(hold_end + OUTCOME_MARGIN)
    send_frame(stimulus, tall, moving_pattern(TALL_SIZE, 2))
    holds.append((hold_start, hold_length))
    stimulus.idle(200)

    stalls.append(send_long_stall(stimulus, random.Random(SEED)))
    stimulus.idle(200)

    axi = AxiSettings(seed=106, read_latency=READ_LATENCY, write_latency=WRITE_LATENCY, ready_stall_pct=0,
                      write_stalls=stalls, response_holds=holds)
    return Scenario(stimulus, axi)


def send_narrow_frame(stimulus, rng, index):
    """One frame of 8 x 2 and its mode packet; returns the cycle of the packet's last word."""
    gap = rng.randint(*PACKET_GAP)
    send_lines(stimulus, moving_pattern(NARROW_SIZE, index), (NARROW_GAP, NARROW_GAP + gap))
    base = NARROW_BASE + BASE_STEP * (index + 1)
    stimulus.packet(mode_packet(True, True, base, base + BASE_STEP // 2))
    return stimulus.cycle - 2


def send_long_stall(stimulus, rng):
    """The frames of 8 x 2 with a random table; returns the stall."""
    table = tuple(tuple(rng.randrange(256) for _ in range(POINTS)) for _ in range(POINTS))
    stimulus.packets(size_packet(*NARROW_SIZE), table_packet(table),
                     mode_packet(True, True, NARROW_BASE, NARROW_BASE + BASE_STEP // 2))
    stimulus.idle(BLANKING)

    index = 0
    for _ in range(ORDINARY_FRAMES):
        packet_end = send_narrow_frame(stimulus, rng, index)
        stimulus.until(packet_end + BLANKING)
        index += 1

    stall_start = stimulus.cycle - STALL_LEAD
    stall_length = mem_cycles(STALL_NS)
    stall_end = stall_start + mem_to_pix(stall_length)
    for count in range(STALL_FRAMES):
        last_write = stimulus.cycle + NARROW_SIZE[0] + NARROW_GAP - 1
        packet_end = send_narrow_frame(stimulus, rng, index)
        index += 1
        if count < STALL_FRAMES - 1:
            stimulus.until(packet_end + rng.randint(*PACKET_DISTANCE))
    if last_write + OUTCOME_EARLIEST > stall_end:
        raise ValueError(f"the last frame of the stall writes past its end (cycle {last_write})")
    stimulus.until(max(stall_end + round(AFTER_STALL_NS / PIX_PERIOD_NS), packet_end + PACKET_DISTANCE[0]))

    for _ in range(1 + AFTER_FRAMES):
        packet_end = send_narrow_frame(stimulus, rng, index)
        stimulus.until(packet_end + BLANKING)
        index += 1
    return stall_start, stall_length

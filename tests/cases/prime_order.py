# Priming order: reads of reference lines whose writes are still unanswered, at a height of 2
# with late write responses, at widths of 32 and 256, then at a height of 12 behind a write stall
# over the frame's end, then with both buffers opened again before their outcomes arrive

from config import size_packet
from frame_store import bursts_per_line
from stimulus import (FrameEvents, FrameTiming, Scenario, interpolating_coefficients, mem_cycles, moving_pattern,
                      overdrive_table, send_frame, send_lines, setup_packets, start_run)
from tcon_od import AxiSettings

# 38 idle cycles between lines
WIDTH = 32
PERIOD = WIDTH // 2 + 38

# One reference line, written during the last active line. Its response comes 20 to 80 mem_clk
# cycles after its last beat, long after priming could read it.
LOW_SIZE = (WIDTH, 2)
LOW_BLANK_LINES = 30
LOW_FRAMES = 4

# The same with three bursts to the line, where only the last burst's response answers the line.
# The write master's ring of line ends has eight places, and the four frames of one burst before
# leave the middle burst of wide frame 2 at place 3.
WIDE_SIZE = (256, 2)
WIDE_PERIOD = WIDE_SIZE[0] // 2 + 38
WIDE_BLANK_LINES = 10
WIDE_FRAMES = 5

# AWREADY low for 2.2 us from the start of panel line 7, past the frame boundary. Reference lines
# 3 to 5 and the frame end mark, 22 entries, wait in the write FIFO, so the reference is good, and
# priming reads lines 3 and 4 only after their responses. The blanking leaves the settling time
# after the stall, so the next frame is overdriven.
TALL_SIZE = (WIDTH, 12)
TALL_BLANK_LINES = 10
STALL_FRAME = 2
STALL_LINE = 7
STALL_NS = 2200
TALL_FRAMES = 5

# Frames of two lines of 8 pairs, 2 idle cycles between the lines and 2 or 3 to the next frame
# start, four back to back. Each write is answered 75 to 80 mem_clk cycles after its last beat, so
# the third and fourth frames open buffers 0 and 1 again while the outcomes of the first two are
# still due. Those two outcomes are dropped; the fourth frame's record becomes written with its own
# outcome only, and priming reads its line only after its answer. After 1,300 idle cycles a frame
# is overdriven from the fourth frame's reference. The same again with an error response on the
# fourth frame's burst: the frame after the blanking passes through.
REOPEN_SIZE = (16, 2)
REOPEN_GAPS = ((2, 2), (2, 3), (2, 2), (2, 1300))
REOPEN_LATENCY = (75, 80)
REOPEN_END_GAP = 3


def build(taps):
    low = FrameTiming(LOW_SIZE, PERIOD, LOW_BLANK_LINES)
    wide = FrameTiming(WIDE_SIZE, WIDE_PERIOD, WIDE_BLANK_LINES)
    tall = FrameTiming(TALL_SIZE, PERIOD, TALL_BLANK_LINES)
    packets = setup_packets(LOW_SIZE, table=overdrive_table(3), coefficients=interpolating_coefficients(taps, 4))
    stimulus = start_run(packets)

    # Frame 0 writes and the others are overdriven; the first frame of each new size passes through
    frame = 0
    for timing, count, following in ((low, LOW_FRAMES, WIDE_SIZE), (wide, WIDE_FRAMES, TALL_SIZE)):
        for index in range(count):
            events = FrameEvents(blank_packets=[size_packet(*following)]) if index == count - 1 else None
            send_frame(stimulus, timing, moving_pattern(timing.size, frame), events)
            frame += 1
    starts = []
    for index in range(TALL_FRAMES):
        events = FrameEvents(blank_packets=[size_packet(*REOPEN_SIZE)]) if index == TALL_FRAMES - 1 else None
        starts.append(send_frame(stimulus, tall, moving_pattern(TALL_SIZE, frame), events))
        frame += 1
    stall = (starts[STALL_FRAME][STALL_LINE], mem_cycles(STALL_NS))

    # Write bursts so far, numbered from 0 as the frame store counts them
    bursts = (LOW_FRAMES * (LOW_SIZE[1] // 2) * bursts_per_line(LOW_SIZE[0])
              + WIDE_FRAMES * (WIDE_SIZE[1] // 2) * bursts_per_line(WIDE_SIZE[0])
              + TALL_FRAMES * (TALL_SIZE[1] // 2) * bursts_per_line(TALL_SIZE[0]))
    reopen_bursts = (REOPEN_SIZE[1] // 2) * bursts_per_line(REOPEN_SIZE[0])

    latency_change = (stimulus.cycle, *REOPEN_LATENCY)
    errors = []
    for group in range(2):
        for gaps in REOPEN_GAPS:
            send_lines(stimulus, moving_pattern(REOPEN_SIZE, frame), gaps)
            frame += 1
            bursts += reopen_bursts
        if group == 1:
            errors.append(bursts - reopen_bursts)
        send_lines(stimulus, moving_pattern(REOPEN_SIZE, frame), (2, REOPEN_END_GAP))
        frame += 1
        bursts += reopen_bursts
    stimulus.idle(200)

    axi = AxiSettings(seed=110, read_latency=(1, 8), write_latency=(20, 80), write_stalls=[stall],
                      write_errors=errors, write_latency_changes=[latency_change])
    return Scenario(stimulus, axi)

# Priming order: reads of reference lines whose writes are still unanswered, at a height of 2
# with late write responses, at widths of 32 and 256, then at a height of 12 behind a write stall
# over the frame's end

from config import size_packet
from stimulus import (FrameEvents, FrameTiming, Scenario, interpolating_coefficients, mem_cycles, moving_pattern,
                      overdrive_table, send_frame, setup_packets, start_run)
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
    starts = [send_frame(stimulus, tall, moving_pattern(TALL_SIZE, frame + index)) for index in range(TALL_FRAMES)]

    stall = (starts[STALL_FRAME][STALL_LINE], mem_cycles(STALL_NS))
    axi = AxiSettings(seed=110, read_latency=(1, 8), write_latency=(20, 80), write_stalls=[stall])
    return Scenario(stimulus, axi)

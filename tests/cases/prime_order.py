# Priming order: reads of reference lines whose writes are still unanswered, at a height of 2
# with late write responses, then at a height of 12 behind a write stall over the frame's end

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
    tall = FrameTiming(TALL_SIZE, PERIOD, TALL_BLANK_LINES)
    packets = setup_packets(LOW_SIZE, table=overdrive_table(3), coefficients=interpolating_coefficients(taps, 4))
    stimulus = start_run(packets)

    # Frame 0 writes, frames 1 to 3 are overdriven; the last one switches to the tall size
    for frame in range(LOW_FRAMES):
        events = FrameEvents(blank_packets=[size_packet(*TALL_SIZE)]) if frame == LOW_FRAMES - 1 else None
        send_frame(stimulus, low, moving_pattern(LOW_SIZE, frame), events)

    # Tall frame 0 passes through on the size change, the others are overdriven
    starts = [send_frame(stimulus, tall, moving_pattern(TALL_SIZE, LOW_FRAMES + frame)) for frame in range(TALL_FRAMES)]

    stall = (starts[STALL_FRAME][STALL_LINE], mem_cycles(STALL_NS))
    axi = AxiSettings(seed=110, read_latency=(1, 8), write_latency=(20, 80), write_stalls=[stall])
    return Scenario(stimulus, axi)

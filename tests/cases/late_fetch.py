# Late fetch: a read error in priming, a long read stall, a write error response, then a read
# error in the horizontal blanking

from frame_store import bursts_per_line
from stimulus import (SHORT_SIZE, FrameTiming, Scenario, interpolating_coefficients, moving_pattern,
                      overdrive_table, send_frame, setup_packets, start_run)
from tcon_od import AxiSettings

STALL_FRAME = 2
STALL_LINE = 3
ERROR_FRAME = 3
ERROR_LINE = 4
BLANK_ERROR_FRAME = 6
BLANK_ERROR_LINE = 6
BLANK_ERROR_LATENCY = 8


def build(taps):
    timing = FrameTiming(SHORT_SIZE)
    packets = setup_packets(SHORT_SIZE, table=overdrive_table(3), coefficients=interpolating_coefficients(taps, 4))
    stimulus = start_run(packets)

    # Frame 0 writes, its priming gets an error (frame 1 passes), frame 2 meets the read
    # stall, frame 3 gets a write error (frame 4 passes), frame 5 is overdriven again and
    # frame 6 loses its reference after line 6
    starts = []
    for frame in range(BLANK_ERROR_FRAME + 1):
        starts.append(send_frame(stimulus, timing, moving_pattern(SHORT_SIZE, frame)))

    # About four line times without reads
    stall_cycle = starts[STALL_FRAME][STALL_LINE] + 10
    stall_length = 700

    # Every frame writes H/2 lines; the error hits the first burst of one line
    per_frame = SHORT_SIZE[1] // 2 * bursts_per_line(SHORT_SIZE[0])
    write_error = ERROR_FRAME * per_frame + ERROR_LINE * bursts_per_line(SHORT_SIZE[0])

    # The fetch that the end of line 6 releases gets an error, which comes back quickly enough to
    # flush the previous path a few cycles after the line's last pair, while the next line's
    # first pairs are still in flight. Every pair of line 8 on must pass through.
    blank_error = (starts[BLANK_ERROR_FRAME][BLANK_ERROR_LINE], BLANK_ERROR_LATENCY)

    axi = AxiSettings(seed=105, read_latency=(4, 24), write_latency=(4, 24), ready_stall_pct=5,
                      read_stalls=[(stall_cycle, stall_length)], read_errors=[0], write_errors=[write_error],
                      read_errors_after=[blank_error])
    return Scenario(stimulus, axi)

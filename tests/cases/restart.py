# Priming stopped and started again in the vertical blanking: overdrive off and on by mode
# packets while fetches are in flight, and a packet after the read link dropped during priming

import random

from config import coefficient_packet, mode_packet
from stimulus import (BASES, FrameTiming, Scenario, interpolating_coefficients, moving_pattern, send_frame,
                      setup_packets, start_run)
from table import POINTS
from tcon_od import AxiSettings

# 38 idle cycles between lines
SIZE = (32, 12)
PERIOD = SIZE[0] // 2 + 38

# Idle cycles from the last active pair to the mode packet with overdrive off, one for each
# blanking, then between the two mode packets and after the second. With this frame store the
# last priming fetch is back about 80 cycles after the last pair, so the first four packets stop
# priming with fetches in flight and the last one stops it after priming is done.
OFF_DELAYS = (58, 62, 66, 70, 98)
ON_DELAY = 26
AFTER_PACKETS = 2500

# A read stall from the frame boundary (in mem_clk cycles) holds the first priming fetches until
# mem_rst_n drops. By then every response of the reference is in, so its record stays written. The
# packet that starts priming again comes after the link is back and the stall is over.
STALL_CYCLES = 400
DROP_DELAY = 300
DROP_CYCLES = 30
RESTART_DELAY = 500

WRITE_LATENCY = (2, 8)


def random_table(seed):
    generator = random.Random(seed)
    return tuple(tuple(generator.randrange(256) for _ in range(POINTS)) for _ in range(POINTS))


def build(taps):
    timing = FrameTiming(SIZE, PERIOD, 0)
    bases = BASES[:2]
    packets = setup_packets(SIZE, table=random_table(111), coefficients=interpolating_coefficients(taps, 4),
                            bases=bases)
    stimulus = start_run(packets)
    frame = 0

    def blanking_start():
        nonlocal frame
        starts = send_frame(stimulus, timing, moving_pattern(SIZE, frame))
        frame += 1
        return starts[-1] + SIZE[0] // 2 - 1

    # Overdrive off and on after each frame, so every pair of the next one is overdriven
    for delay in OFF_DELAYS:
        last_pair = blanking_start()
        stimulus.until(last_pair + delay + 1)
        stimulus.packet(mode_packet(False, True, *bases))
        stimulus.idle(ON_DELAY - 1)
        stimulus.packet(mode_packet(True, True, *bases))
        stimulus.idle(AFTER_PACKETS - 1)

    # The link drops while the first fetches are held, after the reference's responses are in;
    # a coefficient packet, then a mode packet, starts priming again from reference line 0
    stalls = []
    for restart in (coefficient_packet(interpolating_coefficients(taps, 8)), mode_packet(True, True, *bases)):
        last_pair = blanking_start()
        stalls.append((last_pair + 1, STALL_CYCLES))
        stimulus.until(last_pair + DROP_DELAY)
        stimulus.mem_reset_n = 0
        stimulus.idle(DROP_CYCLES)
        stimulus.mem_reset_n = 1
        stimulus.until(last_pair + RESTART_DELAY)
        stimulus.packet(restart)
        stimulus.idle(AFTER_PACKETS - 1)
    send_frame(stimulus, timing, moving_pattern(SIZE, frame))
    stimulus.idle(200)

    axi = AxiSettings(seed=111, read_latency=(1, 4), write_latency=WRITE_LATENCY, read_stalls=stalls)
    return Scenario(stimulus, axi)

# Frame and line events close behind the video: lines one or two idle cycles apart at width 8,
# a cut last line with the next frame two cycles later, and frames that start one to five idle
# cycles after a complete last line

from config import size_packet
from stimulus import (Scenario, interpolating_coefficients, moving_pattern, overdrive_table, send_lines,
                      setup_packets, start_run)
from tcon_od import AxiSettings

# Width 8 has one word a line, so an odd line's word leaves the encoder after the next odd
# line's first pair when the lines are one or two idle cycles apart
CLOSE_SIZE = (8, 60)
CLOSE_GAPS = (1, 2)

# An overdriven frame at width 8 cannot fetch a reference line every ten cycles, so there only
# lines 4k+1 to 4k+3 come close together and the other gaps let the fetches catch up
WIDE_GAP = 60

CUT_SIZE = (32, 12)
CUT_PAIRS = 12
CUT_GAP = 2

# (width, idle cycles from the last pair to the next frame start)
QUICK_STARTS = ((8, 1), (24, 3), (40, 5), (64, 2))
QUICK_HEIGHT = 12

LINE_GAP = 38
BLANKING = 2500
CLOSE_BLANKING = 600
PACKET_OFFSET = 40


class Frames:
    """Frames of one run, each a new step of the moving pattern."""

    def __init__(self, stimulus):
        self.stimulus = stimulus
        self.count = 0

    def send(self, size, gaps, blanking=0, packet=None, cut=None):
        """Lines after the given gaps, then the vertical blanking with a packet early in it."""
        image = moving_pattern(size, self.count)
        self.count += 1
        starts = send_lines(self.stimulus, image, list(gaps) + [0], cut)
        end = self.stimulus.cycle + blanking
        if packet is not None:
            self.stimulus.idle(PACKET_OFFSET)
            self.stimulus.packet(packet)
        self.stimulus.until(end)
        return starts


def next_size(size):
    return size_packet(*size) if size is not None else None


def close_lines(frames, following):
    """Width 8. Frame 0 passes through with every line close and writes the first reference.
    Frames 1 to 3 are overdriven from the reference before them, so each reference written
    here is read."""
    lines = CLOSE_SIZE[1] - 1
    frames.send(CLOSE_SIZE, [CLOSE_GAPS[y % 2] for y in range(lines)], CLOSE_BLANKING)
    for close in CLOSE_GAPS:
        frames.send(CLOSE_SIZE, [close if y % 4 in (1, 2) else WIDE_GAP for y in range(lines)], CLOSE_BLANKING)
    frames.send(CLOSE_SIZE, [WIDE_GAP] * lines, CLOSE_BLANKING, next_size(following))


def cut_last_line(frames, following):
    """Frame 0 passes through on the new size, frame 1 is overdriven, and frame 2 stops inside
    its last line with the next frame two idle cycles later. The overrun is frame 2's alone,
    frame 3 passes through and writes, and frame 4 is overdriven."""
    lines = CUT_SIZE[1] - 1
    gaps = [LINE_GAP] * lines
    frames.send(CUT_SIZE, gaps, BLANKING)
    frames.send(CUT_SIZE, gaps, BLANKING)
    frames.send(CUT_SIZE, gaps, CUT_GAP, cut=(lines, CUT_PAIRS))
    frames.send(CUT_SIZE, gaps, BLANKING)
    frames.send(CUT_SIZE, gaps, BLANKING, next_size(following))


def quick_starts(frames, following):
    """At each width frame 0 passes through on the new size, and frame 1 starts right after
    frame 0's last line, before frame 0's outcome can arrive. Frame 1 passes through for that
    reason and writes, and frame 2 is overdriven."""
    gaps = [LINE_GAP] * (QUICK_HEIGHT - 1)
    sizes = [(width, QUICK_HEIGHT) for width, _ in QUICK_STARTS] + [following]
    for index, (_, gap) in enumerate(QUICK_STARTS):
        frames.send(sizes[index], gaps, gap)
        frames.send(sizes[index], gaps, BLANKING)
        frames.send(sizes[index], gaps, BLANKING, next_size(sizes[index + 1]))


def setup(size, taps):
    return setup_packets(size, overdrive=True, write=True, table=overdrive_table(3),
                         coefficients=interpolating_coefficients(taps, 4))


def axi_settings():
    return AxiSettings(seed=110, read_latency=(4, 12), write_latency=(4, 12), ready_stall_pct=0)


def build(taps):
    frames = Frames(start_run(setup(CLOSE_SIZE, taps)))
    close_lines(frames, CUT_SIZE)
    cut_last_line(frames, (QUICK_STARTS[0][0], QUICK_HEIGHT))
    quick_starts(frames, None)
    return Scenario(frames.stimulus, axi_settings())

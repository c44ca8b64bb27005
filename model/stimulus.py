# Building blocks for the bench scenarios: cycle stream, frames, packets and test patterns

from dataclasses import dataclass, field

from codec import pack_pair
from config import coefficient_packet, mode_packet, size_packet, table_packet
from table import POINTS
from tcon_od import FRAME_START, LINE_START, MEASURE, MEM_PERIOD_NS, MEM_RESET_N, PIX_RESET_N, VALID, AxiSettings

RESET_CYCLES = 8

# Frame-store bases, far enough apart for the largest frame
BASES = (0x0100_0000, 0x0140_0000, 0x0180_0000, 0x01C0_0000)

# 1080p120 proportions: 2200 x 1125 total, so 294 cycles a line and 67 lines a frame at 512 x 64
FULL_SIZE = (512, 64)
FULL_PERIOD = 294
FULL_BLANK_LINES = 3

# Short frames for the corner-case runs. Three blanking lines leave time for the
# last responses, priming and packets before the next frame.
SHORT_SIZE = (256, 16)
SHORT_PERIOD = 147
SHORT_BLANK_LINES = 3


def line_period(width):
    """Cycles per line at 1080p120 proportions (2200 cycles for 1920 pixels)."""
    return -(-(width // 2) * 294 // 256)


def mem_cycles(nanoseconds):
    return round(nanoseconds / MEM_PERIOD_NS)


class Stimulus:
    """The cycle stream of one run, one stimulus line per pix cycle."""

    def __init__(self):
        self.lines = []
        self.pix_reset_n = 0
        self.mem_reset_n = 0
        self.measure = 0
        for _ in range(RESET_CYCLES):
            self.idle()
        self.pix_reset_n = 1
        self.mem_reset_n = 1

    @property
    def cycle(self):
        return len(self.lines)

    def emit(self, valid=False, line_start=False, frame_start=False, data=0):
        line = data
        line |= VALID if valid else 0
        line |= LINE_START if line_start else 0
        line |= FRAME_START if frame_start else 0
        line |= PIX_RESET_N if self.pix_reset_n else 0
        line |= MEM_RESET_N if self.mem_reset_n else 0
        line |= MEASURE if self.measure else 0
        self.lines.append(line)

    def idle(self, cycles=1):
        for _ in range(cycles):
            self.emit()

    def until(self, cycle):
        if cycle < self.cycle:
            raise ValueError(f"cycle {cycle} already passed ({self.cycle})")
        self.idle(cycle - self.cycle)

    def packet(self, words):
        """One packet run followed by the idle cycle that ends it."""
        for word in words:
            self.emit(valid=True, data=word)
        self.idle()

    def packets(self, *packets):
        for words in packets:
            self.packet(words)

    def video_line(self, pairs, frame_start=False):
        for index, data in enumerate(pairs):
            self.emit(valid=True, line_start=index == 0, frame_start=frame_start and index == 0, data=data)


@dataclass
class FrameTiming:
    size: tuple = SHORT_SIZE
    period: int = SHORT_PERIOD
    blank_lines: int = SHORT_BLANK_LINES

    @property
    def length(self):
        return (self.size[1] + self.blank_lines) * self.period


@dataclass
class FrameEvents:
    """What happens inside one frame besides the video."""
    # packets sent in the horizontal blanking after a line: {line: [packet, ...]}
    line_packets: dict = field(default_factory=dict)
    # packets sent in the vertical blanking, this many cycles after the last active pair
    blank_packets: list = field(default_factory=list)
    blank_offset: int = 40
    # idle cycles between two blanking packets
    blank_spacing: int = 0
    # a packet whose last word comes this many cycles before the next frame start
    late_packet: list = None
    late_distance: int = 60
    # the line whose run ends after this many pairs, and the video stops there
    cut: tuple = None
    # a line whose run ends after this many pairs while the frame goes on
    short_line: tuple = None
    # pix_rst_n low from a pair of a line for this many cycles: (line, pair, cycles)
    pix_reset: tuple = None
    # mem_rst_n low from this many cycles after a line's start: (line, offset, cycles)
    mem_reset: tuple = None
    # mem_rst_n low from this many cycles after the last active pair: (offset, cycles)
    blank_mem_reset: tuple = None


def send_frame(stimulus, timing, image, events=None):
    """One frame from its frame start to the cycle before the next frame start.

    image holds the pairs of every line. Returns the first cycle of every line.
    """
    events = events or FrameEvents()
    start = stimulus.cycle
    width, height = timing.size
    line_starts = []
    for y in range(height):
        line_start = start + y * timing.period
        stimulus.until(line_start)
        line_starts.append(line_start)
        pairs = image[y]
        if events.cut is not None and events.cut[0] == y:
            stimulus.video_line(pairs[:events.cut[1]], frame_start=y == 0)
            return line_starts
        if events.short_line is not None and events.short_line[0] == y:
            pairs = pairs[:events.short_line[1]]
        if events.pix_reset is not None and events.pix_reset[0] == y:
            send_with_pix_reset(stimulus, pairs, events.pix_reset[1], events.pix_reset[2], y == 0)
        elif events.mem_reset is not None and events.mem_reset[0] == y:
            send_with_mem_reset(stimulus, pairs, events.mem_reset[1], events.mem_reset[2], y == 0)
        else:
            stimulus.video_line(pairs, frame_start=y == 0)
        stimulus.idle()
        for words in events.line_packets.get(y, []):
            stimulus.packet(words)
        if y < height - 1 and stimulus.cycle > line_start + timing.period:
            raise ValueError(f"packets after line {y} do not fit the horizontal blanking")

    last_pair = line_starts[-1] + width // 2 - 1
    end = start + timing.length
    if events.blank_mem_reset is not None:
        offset, cycles = events.blank_mem_reset
        stimulus.until(last_pair + offset)
        stimulus.mem_reset_n = 0
        stimulus.idle(cycles)
        stimulus.mem_reset_n = 1
    if events.blank_packets:
        stimulus.until(max(stimulus.cycle, last_pair + events.blank_offset))
        for words in events.blank_packets:
            stimulus.packet(words)
            stimulus.idle(events.blank_spacing)
    if events.late_packet is not None:
        stimulus.until(end - events.late_distance - len(events.late_packet) + 1)
        stimulus.packet(events.late_packet)
    stimulus.until(end)
    return line_starts


def send_lines(stimulus, image, gaps, cut=None):
    """One frame whose lines follow each other after the given idle cycles.

    gaps[y] idle cycles come after line y, the last entry being the start of
    the vertical blanking. With cut = (line, pairs) that line ends after that
    many pairs and the video stops there. Returns the first cycle of every line.
    """
    line_starts = []
    for y, pairs in enumerate(image):
        line_starts.append(stimulus.cycle)
        if cut is not None and cut[0] == y:
            stimulus.video_line(pairs[:cut[1]], frame_start=y == 0)
            return line_starts
        stimulus.video_line(pairs, frame_start=y == 0)
        stimulus.idle(gaps[y])
    return line_starts


def send_with_pix_reset(stimulus, pairs, offset, cycles, frame_start):
    """A line during which pix_rst_n falls; the source keeps sending."""
    stimulus.video_line(pairs[:offset], frame_start=frame_start)
    stimulus.pix_reset_n = 0
    low = stimulus.cycle
    for data in pairs[offset:]:
        stimulus.emit(valid=True, data=data)
    stimulus.until(low + cycles)
    stimulus.pix_reset_n = 1

    # The reset synchronizer releases two edges after the port, so the first cycle taken is the one after next
    stimulus.idle()


def send_with_mem_reset(stimulus, pairs, offset, cycles, frame_start):
    """A line during which mem_rst_n is pulsed; video goes on."""
    stimulus.video_line(pairs[:offset], frame_start=frame_start)
    stimulus.mem_reset_n = 0
    release = stimulus.cycle + cycles
    for data in pairs[offset:]:
        if stimulus.cycle == release:
            stimulus.mem_reset_n = 1
        stimulus.emit(valid=True, data=data)
    stimulus.until(max(release, stimulus.cycle))
    stimulus.mem_reset_n = 1


# Test pattern

BAR_COLOURS = ((255, 255, 255), (0, 0, 0), (255, 24, 0), (12, 200, 255), (250, 240, 16), (40, 0, 150))


def pattern_pixel(x, y, frame):
    """Moving bars, a moving checkerboard and fast ramps, in bands eight lines high."""
    band = (y // 8) % 3
    if band == 0:
        return BAR_COLOURS[((x + 6 * frame) // 12) % len(BAR_COLOURS)]
    if band == 1:
        if (((x + 4 * frame) // 8) + ((y + 2 * frame) // 8)) & 1:
            return (235, 230, 220)
        return (16, 40, 8)
    return ((3 * x + 40 * frame) & 0xFF, (255 - 2 * x - 24 * frame) & 0xFF, (x * y + 77 * frame) & 0xFF)


def moving_pattern(size, frame):
    width, height = size
    image = []
    for y in range(height):
        line = []
        for x in range(0, width, 2):
            line.append(pack_pair(pattern_pixel(x, y, frame), pattern_pixel(x + 1, y, frame)))
        image.append(line)
    return image


# Configuration

def overdrive_table(gain_eighths):
    """Boost towards the new value by gain/8 of the step, clipped to the code range."""
    table = []
    for i in range(POINTS):
        row = []
        for j in range(POINTS):
            value = 32 * j + (gain_eighths * 32 * (j - i)) // 8
            row.append(min(max(value, 0), 255))
        table.append(tuple(row))
    return tuple(table)


def interpolating_coefficients(taps, sharpness):
    """Two phases at 0.25 and 0.75 with a small negative lobe on each side, unity gain."""
    half = (taps - 1) // 2
    phases = []
    for near, far in ((48, 16), (16, 48)):
        weights = [0] * taps
        weights[half] = near + sharpness
        weights[half + 1] = far + sharpness
        weights[half - 1] -= sharpness
        if half + 2 < taps:
            weights[half + 2] -= sharpness
        else:
            weights[half + 1] -= sharpness
        phases.append(tuple(weights))
    return tuple(phases)


def setup_packets(size, overdrive=True, write=True, table=None, coefficients=None, bases=BASES[:2]):
    packets = [size_packet(*size), mode_packet(overdrive, write, *bases)]
    if table is not None:
        packets.append(table_packet(table))
    if coefficients is not None:
        packets.append(coefficient_packet(coefficients))
    return packets


@dataclass
class Scenario:
    stimulus: Stimulus
    axi: AxiSettings


def start_run(packets, first_frame=400):
    """Reset, the packets, then idle up to the first frame start."""
    stimulus = Stimulus()
    stimulus.idle(8)
    stimulus.packets(*packets)
    stimulus.until(first_frame)
    return stimulus

# Cycle-level reference model of tcon_od: stimulus lines in, expected output lines out

import bisect
import math
from dataclasses import dataclass, field

from codec import decode_line, encode_reference_line
from config import ConfigSets
from filter import filter_line
from frame_store import LINE_PITCH, beat_count, bursts_per_line
from table import build_lookup, overdrive_pair

LATENCY = 6
LATE_PACKET_CYCLES = 128
IDLE_CYCLES = 1 << 22
PIX_PERIOD_NS = 6.734
MEM_PERIOD_NS = 6.024

# Margins beyond which an outcome no longer depends on AXI timing. A written
# frame's last responses and the priming reads must be back before the next
# frame start, and a link must be up again before the next frame uses it.
# The memory's largest latency of the run is added to SETTLE_CYCLES.
SETTLE_CYCLES = 250
LINK_SETTLE_CYCLES = 64
LATE_PACKET_GUARD = 8

# A written frame's outcome reaches its record no sooner than this after the frame's last
# active pair: the frame end mark waits for the last word, which leaves the encoder about 11
# cycles after the pair, and the mark and its response then cross to mem_clk and back. A frame
# start within it passes through, and that reference is never read.
OUTCOME_EARLIEST = 20

# Request and beat crossings, address and unpacker of one fetch, beside the memory's latency
FETCH_CROSSING_CYCLES = 64

# Write FIFO entries pushed during a write stall: at most this many always fit,
# at least OVERFLOW_SURE always overflow the 32 entries
OVERFLOW_SAFE = 29
OVERFLOW_SURE = 40

# After a write stall the master takes at most one FIFO entry a mem_clk cycle and one address
# every other cycle, and with eight bursts open it waits for a response. Two cycles an entry and
# one write latency, with OUTCOME_EARLIEST for the pointer crossings, bound the drain.
DRAIN_CYCLES_PER_ENTRY = 2

# Check modes. An EITHER pair is the model's pair or the pass-through pair, and
# stat_overdrive tells which: a frame switches at most once, from table pairs to
# pass-through pairs, and a pair leaves through the table exactly when
# stat_overdrive was high FLAG_LEAD edges before it leaves.
EXACT = 0
EITHER = 1
DONT_CARE = 2
FLAG_LEAD = 5

# Flag bits, stat_overdrive in bit 0 up to stat_write_overrun in bit 5
FLAGS = ("overdrive", "late_fetch", "late_packet", "packet_error", "axi_error", "write_overrun")
FLAG_BIT = {name: 1 << index for index, name in enumerate(FLAGS)}

# Stimulus line fields
MEASURE = 1 << 56
MEM_RESET_N = 1 << 55
PIX_RESET_N = 1 << 54
FRAME_START = 1 << 51
LINE_START = 1 << 50
VALID = 1 << 49
DATA_MASK = (1 << 48) - 1


class ScenarioError(Exception):
    """The stimulus leads to an outcome that the specification leaves to timing."""


def expect_line(mode=EXACT, check=False, flags=0, mask=0, table=False, frame_start=False,
                line_start=False, valid=False, data=0):
    return ((mode << 66) | (int(check) << 65) | (flags << 59) | (mask << 53) | (int(table) << 52)
            | (int(frame_start) << 51) | (int(line_start) << 50) | (int(valid) << 49) | data)


@dataclass
class AxiSettings:
    seed: int = 1
    read_latency: tuple = (4, 16)
    write_latency: tuple = (4, 16)
    ready_stall_pct: int = 0
    # A write burst's data becomes visible at its response, and a read burst takes the memory
    # as it stands when its address is accepted
    visible_at_response: bool = True
    write_stalls: list = field(default_factory=list)
    read_stalls: list = field(default_factory=list)
    read_errors: list = field(default_factory=list)
    write_errors: list = field(default_factory=list)
    # (pix cycle, latency): the first read burst from that cycle gets an error after that many mem cycles
    read_errors_after: list = field(default_factory=list)
    # (pix cycle, mem cycles): BVALID held low from that cycle while the responses due queue up
    response_holds: list = field(default_factory=list)
    # (pix cycle, min, max): the write latency range from that cycle on
    write_latency_changes: list = field(default_factory=list)
    # (base, bytes) of every frame buffer, filled in from the model's run
    regions: list = field(default_factory=list)

    def lines(self):
        text = [f"seed {self.seed}",
                f"read_latency_min {self.read_latency[0]}",
                f"read_latency_max {self.read_latency[1]}",
                f"write_latency_min {self.write_latency[0]}",
                f"write_latency_max {self.write_latency[1]}",
                f"ready_stall_pct {self.ready_stall_pct}",
                f"visible_at_response {int(self.visible_at_response)}"]
        text += [f"write_stall {cycle} {length}" for cycle, length in self.write_stalls]
        text += [f"read_stall {cycle} {length}" for cycle, length in self.read_stalls]
        text += [f"read_error {number}" for number in self.read_errors]
        text += [f"read_error_after {cycle} {latency}" for cycle, latency in self.read_errors_after]
        text += [f"response_hold {cycle} {length}" for cycle, length in self.response_holds]
        text += [f"write_latency_from {cycle} {low} {high}" for cycle, low, high in self.write_latency_changes]
        text += [f"write_error {number}" for number in self.write_errors]
        text += [f"region {base} {size}" for base, size in self.regions]
        return text + ["end"]


def mem_to_pix(mem_cycles):
    return math.ceil(mem_cycles * MEM_PERIOD_NS / PIX_PERIOD_NS)


# After a response hold, the held outcomes reach their records within eight queued responses,
# one mem_clk period and eight pix_clk periods. Line answers share the outcome FIFO, which takes
# four entries a round trip of its pointers (about eleven pix_clk periods), so every four entries
# beyond the first four add a round trip.
HOLD_SETTLE_CYCLES = mem_to_pix(8 + 1) + 8
OUTCOME_ROUND_TRIP = 12


@dataclass
class Run:
    start: int
    length: int
    line: bool
    frame_start: bool


class Record:
    """One frame buffer as the frame controller sees it."""

    def __init__(self, base, width, height):
        self.base = base
        self.width = width
        self.height = height
        self.state = "writing"
        self.end = None
        self.lines = {}
        # last pair of each reference line, and whether a link drop may have found it written
        self.line_ends = {}
        self.unsure = False
        # the write stall over several frames that may or may not have overflowed into this record
        self.stall = None
        self._decoded = None
        self._filtered = {}

    def decoded(self):
        if self._decoded is None:
            self._decoded = [decode_line(encode_reference_line(self.lines[2 * r], self.lines[2 * r + 1]))
                             for r in range(self.height // 2)]
        return self._decoded

    def previous_line(self, panel_line, coefficients, taps):
        cache = self._filtered.setdefault(coefficients, {})
        if panel_line not in cache:
            cache[panel_line] = filter_line(self.decoded(), panel_line, coefficients, taps)
        return cache[panel_line]


class WriteStall:
    """A write stall that reaches the next frame start, counted frame by frame.

    entries is what the write FIFO would hold had nothing overflowed, state is "clear" while
    no frame can have overflowed, "maybe" once one may have, and "overflow" once one has.
    """

    def __init__(self, start, end):
        self.start = start
        self.end = end
        self.entries = 0.0
        self.answers = 0
        self.state = "clear"
        self.drain = 0
        self.settle = 0


class Frame:
    def __init__(self, start, width, height, lookup, coefficients):
        self.start = start
        self.height = height
        self.pairs = width // 2
        self.lookup = lookup
        self.coefficients = coefficients
        self.overdriven = False
        self.computing = False
        self.read_record = None
        self.write_record = None
        self.write_bursts = None
        self.write_error = False
        self.reads_from = None
        self.lines = 0
        self.boundary = None
        self.either_from = None
        self.stop_line = None


class Model:
    def __init__(self, taps):
        self.taps = taps
        self.half = (taps - 1) // 2
        self._lookups = {}

    # Helpers

    def lookup(self, table):
        if table not in self._lookups:
            self._lookups[table] = build_lookup(table)
        return self._lookups[table]

    def next_frame_start(self, cycle):
        index = bisect.bisect_right(self.frame_starts, cycle)
        return self.frame_starts[index] if index < len(self.frame_starts) else None

    def frame_runs(self, frame):
        """Video runs of a frame, from its frame start to the next one."""
        end = self.next_frame_start(frame.start)
        return [run for run in self.runs if run.line and frame.start <= run.start
                and (end is None or run.start < end)]

    def set_flag(self, name):
        self.flags |= FLAG_BIT[name]

    def mask_flags(self, *names):
        for name in names:
            self.mask |= FLAG_BIT[name]

    def status(self):
        flags = self.flags
        if self.frame is not None and self.frame.overdriven:
            flags |= FLAG_BIT["overdrive"]
        return flags

    def check_settle(self, t, what, settle):
        following = self.next_frame_start(t)
        if following is not None and following - t < settle:
            raise ScenarioError(f"{what} at cycle {t} may arrive after the next frame start")

    def regions(self):
        """Frame buffers of the good mode packets, each as large as the tallest reference written."""
        size = LINE_PITCH * (self.tallest_reference // 2)
        return [(base, size) for base in sorted(self.buffer_bases)]

    # Run

    def run(self, stimulus, axi):
        self.stimulus = stimulus
        count = len(stimulus)
        self.expect = [0] * (count + LATENCY)
        self.computed = bytearray(count)
        self.checks = []
        self.dont_care = {0}
        self.scan(stimulus)

        longest_write = max([axi.write_latency[1]] + [high for _, _, high in axi.write_latency_changes])
        self.longest_write = longest_write
        self.write_settle = SETTLE_CYCLES + mem_to_pix(longest_write)
        self.read_settle = SETTLE_CYCLES + mem_to_pix(axi.read_latency[1])
        self.buffer_bases = set()
        self.tallest_reference = 0

        self.config = ConfigSets(self.taps)
        self.pix_reset_state()
        self.write_bursts = 0
        self.read_bursts = 0
        self.link_up_at = 0
        self.pending_write_errors = set(axi.write_errors)
        self.pending_read_errors = set(axi.read_errors)
        self.read_stalls = []
        self.mem_low = False
        stall_at = {}
        for cycle, length in axi.write_stalls:
            stall_at.setdefault(cycle, []).append(("write", length))
        for cycle, length in axi.read_stalls:
            stall_at.setdefault(cycle, []).append(("read", length))
        for cycle, latency in axi.read_errors_after:
            stall_at.setdefault(cycle, []).append(("read_error", latency))
        self.response_holds = [(cycle, cycle + mem_to_pix(length)) for cycle, length in axi.response_holds]
        self.long_stalls = []
        self.stall = None

        in_reset = True
        low_from = 0
        previous_valid = 0
        run = None
        for t, line in enumerate(stimulus):
            if not line & MEM_RESET_N:
                if not self.mem_low and t > 0:
                    self.mem_reset(t)
                    low_from = t
                self.mem_low = True
            elif self.mem_low:
                self.mem_low = False
                self.link_up_at = t + LINK_SETTLE_CYCLES

                # The frame store counts no cycles in reset, so a read stall ends that much later
                self.read_stalls = [end + t - low_from if end > low_from else end for end in self.read_stalls]

            for kind, length in stall_at.get(t, ()):
                if kind == "write":
                    self.write_stall(t, length)
                elif kind == "read":
                    self.read_stall(t, length)
                else:
                    self.read_error_after(t, length)

            valid = line & VALID
            if not line & PIX_RESET_N:
                if not in_reset:
                    self.pix_reset(t)
                in_reset = True
                run = None
                previous_valid = valid
                continue
            if not self.sampled(t):
                previous_valid = valid
                continue
            in_reset = False

            if valid:
                if run is None:
                    # A run already in progress when the reset ended is ignored to its end
                    run = {"kind": "ignored"} if previous_valid else self.start_run(t, line)
                if run["kind"] == "line":
                    self.pair(run, t, line)
                elif run["kind"] == "packet":
                    run["words"].append(line & DATA_MASK)
            elif run is not None:
                self.end_run(run, t - 1)
                run = None
            previous_valid = valid

        if run is not None:
            raise ScenarioError("the stimulus ends inside a run")
        self.checks.append((count - 1, self.status(), self.mask))
        return self.finish(count)

    def scan(self, stimulus):
        """Find the runs and frame starts ahead, for the checks that look forward."""
        self.runs = []
        previous_valid = 0
        for t, line in enumerate(stimulus):
            valid = line & VALID
            if valid and not previous_valid:
                self.runs.append(Run(t, 1, bool(line & LINE_START), bool(line & FRAME_START)))
                if line & FRAME_START and not line & LINE_START:
                    raise ScenarioError(f"frame start without line start at cycle {t}")
            elif valid:
                self.runs[-1].length += 1
                if line & (LINE_START | FRAME_START):
                    raise ScenarioError(f"line or frame start inside a run at cycle {t}")
            elif line & (LINE_START | FRAME_START):
                raise ScenarioError(f"line or frame start without valid at cycle {t}")
            previous_valid = valid
        self.frame_starts = [run.start for run in self.runs if run.frame_start]

    def sampled(self, t):
        """The pix domain acts on cycle t: its reset synchronizer releases two edges after the port."""
        if t < 2:
            return False
        stimulus = self.stimulus
        return bool(stimulus[t - 2] & stimulus[t - 1] & stimulus[t] & PIX_RESET_N)

    def finish(self, count):
        for cycle, flags, mask in self.checks:
            self.expect[cycle] |= (1 << 65) | (flags << 59) | (mask << 53)
        for cycle in self.dont_care:
            if 0 <= cycle < count:
                self.expect[cycle] = (self.expect[cycle] & ~(3 << 66)) | (DONT_CARE << 66)
        return self.expect[:count]

    # Resets

    def pix_reset_state(self):
        self.config.reset()
        self.records = [None, None]
        self.buffers_written = 0
        self.frame = None
        self.read_record = None
        self.primed = False
        self.priming_reads = None
        self.stalled_priming = None
        self.flags = 0
        self.mask = 0
        self.last_frame_start = None
        self.last_good_packet = None

    def pix_reset(self, t):
        self.check_stall_reset(t, "pix")

        # The mem side drains whatever was in flight, so the burst counts are lost
        frame = self.frame
        if frame is not None and frame.write_record is not None:
            self.write_bursts = None
        if self.primed or (frame is not None and frame.reads_from is not None):
            self.read_bursts = None
        self.pix_reset_state()

        # Pairs in the pipeline are lost, and the cycle before the reset edge depends on where the bench samples
        for cycle in range(t, t + LATENCY):
            self.expect[cycle] = 0
        self.dont_care.add(t - 1)

    def mem_reset(self, t):
        self.check_stall_reset(t, "mem")

        # A record keeps its state once every response is in, the others fail
        for record in self.records:
            if record is None or record.state != "writing":
                continue
            written = self.written_at(record, t)
            if written:
                record.state = "written"
            else:
                record.state = "failed"
                record.unsure = written is None
        if self.stalled_priming is not None and t < self.stalled_priming:
            self.stalled_priming = None
        self.write_bursts = None
        self.read_bursts = None
        frame = self.frame
        if frame is None:
            return
        if frame.boundary is None:
            if frame.computing:
                self.mark_either(frame, t - 8, t)
                frame.reads_from = None
                self.mask_flags("late_fetch", "overdrive")
            if frame.write_record is not None:
                self.mask_flags("write_overrun")
        else:
            self.primed = False
            if frame.overdriven:
                self.mask_flags("overdrive")
            if frame.write_record is not None and t - frame.boundary < self.write_settle:
                self.mask_flags("write_overrun")

    # Runs

    def start_run(self, t, line):
        if not line & LINE_START:
            return {"kind": "packet", "words": []}
        if line & FRAME_START:
            self.frame_start(t)
        frame = self.frame
        run = {"kind": "line", "pairs": 0, "active": False, "frame": frame,
               "previous": None, "words": None, "y": None}
        if frame is None:
            return run
        y = frame.lines
        frame.lines += 1
        run["y"] = y
        run["active"] = y < frame.height
        if frame.stop_line is not None and y >= frame.stop_line:
            frame.computing = False
            frame.overdriven = False
        if run["active"] and frame.computing:
            run["previous"] = frame.read_record.previous_line(y, frame.coefficients, self.taps)
        record = frame.write_record
        if run["active"] and record is not None and record.state == "writing":
            run["words"] = record.lines.setdefault(y, [])
        return run

    def pair(self, run, t, line):
        index = run["pairs"]
        run["pairs"] += 1
        data = line & DATA_MASK
        frame = run["frame"]
        mode = EXACT
        output = data
        table = False
        if run["active"] and index < frame.pairs:
            if run["previous"] is not None and frame.computing:
                output = overdrive_pair(frame.lookup, data, run["previous"][index])
                table = True
                self.computed[t] = 1
                if frame.either_from is not None and t >= frame.either_from:
                    mode = EITHER
            if run["words"] is not None:
                run["words"].append(data)
                if run["y"] & 1 and index == frame.pairs - 1:
                    frame.write_record.line_ends[run["y"] // 2] = t
            if run["y"] == frame.height - 1 and index == frame.pairs - 1:
                self.boundary(frame, t)
        self.expect[t + LATENCY] = expect_line(mode=mode, table=table, frame_start=bool(line & FRAME_START),
                                               line_start=index == 0, valid=True, data=output)

    def end_run(self, run, last):
        if run["kind"] == "packet":
            self.packet(run["words"], last)
            return
        if run["kind"] != "line" or not run["active"]:
            return
        frame = run["frame"]
        if run["pairs"] >= frame.pairs:
            return

        # Cut line: overdrive ends for the rest of the frame and the reference fails
        if frame.computing:
            frame.overdriven = False
            frame.computing = False
            frame.reads_from = None
            self.read_bursts = None
        self.set_flag("write_overrun")
        self.fail_write(frame)

    def packet(self, words, last):
        part, good = self.config.receive(words)
        following = self.next_frame_start(last)
        distance = None if following is None else following - last
        if good:
            self.last_good_packet = last
            if part == "mode":
                mode = self.config.shadow["mode"]
                self.buffer_bases.update((mode.base0, mode.base1))
            if distance is not None and abs(distance - LATE_PACKET_CYCLES) <= LATE_PACKET_GUARD:
                raise ScenarioError(f"packet ending at cycle {last} is too close to the late limit")
            if part in ("coefficients", "mode") and self.frame is not None and self.frame.boundary is not None:
                self.window_packet(last)
        else:
            self.set_flag("packet_error")
            if distance is not None and distance < LATE_PACKET_CYCLES + LATE_PACKET_GUARD:
                raise ScenarioError(f"bad packet at cycle {last} ends inside the late window")
            if self.primed and part in ("coefficients", "mode"):
                raise ScenarioError(f"bad {part} packet at cycle {last} after priming started")
            if part in ("coefficients", "mode") and self.restart_ready():
                raise ScenarioError(f"bad {part} packet at cycle {last} may start priming")

    def restart_ready(self):
        """A coefficient or mode packet now would start the stopped previous path."""
        record = self.read_record
        return (not self.primed and self.frame is not None and self.frame.boundary is not None
                and self.config.upcoming("mode").overdrive and record is not None
                and (record.state != "failed" or record.unsure))

    def window_packet(self, t):
        """A good coefficient or mode packet between the frame boundary and the next frame start.

        A running previous path restarts with the upcoming set, or stops when that set has
        overdrive off. A stopped one starts again from reference line 0 when the upcoming set has
        overdrive on and the read buffer's record has not failed.
        """
        if self.primed:
            self.primed = self.config.upcoming("mode").overdrive
        elif self.restart_ready():
            if self.read_record.unsure:
                raise ScenarioError(f"packet at cycle {t} restarts priming on a reference that the link "
                                    f"drop may have failed")
            if self.mem_low or t < self.link_up_at:
                raise ScenarioError(f"packet at cycle {t} may find the read link down")
            self.primed = True
        else:
            return

        # Priming keeps the lines it holds, fetches them again or stops, so the read count is lost
        self.read_bursts = None
        self.priming_reads = None
        if self.primed and self.pending_read_errors:
            raise ScenarioError(f"priming restart at cycle {t} with read errors to come")

    # Frames

    def written_at(self, record, t, primed=False):
        """Whether every response of the record is in by cycle t: True, False, or None when that
        depends on AXI timing. With primed, also whether priming has fetched its lines since."""
        if record.state == "written":
            return True
        if record.state != "writing" or record.end is None or t < record.end:
            return False
        if t - record.end < OUTCOME_EARLIEST:
            return False
        for stall in self.long_stalls:
            if record.end + self.write_settle <= stall.start or record.end >= stall.end + stall.settle:
                continue
            if t < stall.end:
                return False
            if t < stall.end + stall.settle:
                return None
        for start, end in self.response_holds:
            if record.end + self.write_settle <= start or record.end >= end:
                continue
            if not start <= record.end <= end - self.write_settle:
                raise ScenarioError(f"response hold from cycle {start} overlaps the last responses "
                                    f"of the frame ending at cycle {record.end}")
            if t < end:
                return False

            # Priming reads a line only after its response, so held priming lines are fetched after the hold
            settle = self.hold_settle(start, end)
            if primed and self.priming_held(record, start):
                settle += self.read_settle
            return None if t - end < settle else True
        return None if t - record.end < self.write_settle else True

    def hold_settle(self, start, end):
        """Edges after a hold until its outcomes are in. The hold may queue a line answer for each
        of at most eight outstanding bursts, and two frame outcomes."""
        answers = sum(1 for record in self.records if record is not None
                      for line_end in record.line_ends.values() if start < line_end + self.write_settle and line_end < end)
        entries = min(answers, 8) + 2
        return HOLD_SETTLE_CYCLES + OUTCOME_ROUND_TRIP * ((entries - 1) // 4)

    def priming_held(self, record, start):
        """A hold from start may hold the response of a line that priming reads."""
        last = min(self.taps + 1, record.height // 2) - 1
        return start < record.line_ends[last] + self.write_settle

    def record_written(self, record, t):
        written = self.written_at(record, t, primed=True)
        if written is None:
            raise ScenarioError(f"frame start at cycle {t} comes before the reference settles and is primed")
        if written:
            record.state = "written"
        return written

    def frame_start(self, t):
        if t < self.link_up_at:
            raise ScenarioError(f"frame start at cycle {t} while the memory link is down")
        self.checks.append((t - 1, self.status(), self.mask))

        # Close the frame before
        previous = self.frame
        if previous is not None and previous.boundary is None:
            if previous.write_record is not None:
                self.fail_write(previous)
                self.write_bursts = None
            if previous.reads_from is not None:
                self.read_bursts = None

        late = self.last_good_packet is not None and t - self.last_good_packet < LATE_PACKET_CYCLES
        idle = self.last_frame_start is not None and t - self.last_frame_start > IDLE_CYCLES
        self.config.frame_start()
        active = self.config.active
        width, height = active["size"]
        mode = active["mode"]
        frame = Frame(t, width, height, self.lookup(active["table"]), active["coefficients"])

        # Priming that a read stall held must be done, unless the link dropped during the stall
        if self.stalled_priming is not None:
            raise ScenarioError(f"read stall during the priming before cycle {t}")
        if self.primed and any(end > t - self.read_settle for end in self.read_stalls):
            raise ScenarioError(f"read stall ends too close to the frame start at cycle {t}")

        # A record that a long write stall may have failed is certain only while the stall lasts
        record = self.read_record
        if (record is not None and record.stall is not None and t >= record.stall.end and mode.overdrive
                and (record.width, record.height) == (width, height)):
            raise ScenarioError(f"frame start at cycle {t} may read a reference that the write stall "
                                f"may have failed")

        # Overdrive decision
        record = self.read_record if self.primed else None
        overdriven = (mode.overdrive and record is not None and not late and not idle
                      and (record.width, record.height) == (width, height))
        if overdriven and self.record_written(record, t):
            frame.overdriven = True
            frame.computing = True
            frame.read_record = record
            frame.reads_from = self.priming_reads
        elif self.primed:
            # Priming ran for a frame that passes through, so an unknown number of lines was fetched
            self.read_bursts = None
        self.primed = False
        self.priming_reads = None
        self.read_record = None

        # Reference write
        if mode.write:
            buffer = self.buffers_written % 2
            self.buffers_written += 1
            record = Record(mode.base(buffer), width, height)
            self.tallest_reference = max(self.tallest_reference, height)
            self.records[buffer] = record
            frame.write_record = record
            if self.write_bursts is not None:
                first = self.write_bursts
                last = first + (height // 2) * bursts_per_line(width)
                frame.write_bursts = last
                errors = [n for n in self.pending_write_errors if first <= n < last]
                frame.write_error = bool(errors)
                self.pending_write_errors.difference_update(errors)
            elif self.pending_write_errors:
                raise ScenarioError(f"write burst count unknown at frame start {t}")

        # Flags of the new frame
        self.flags = FLAG_BIT["late_packet"] if late else 0
        self.mask = 0
        self.frame = frame
        self.last_frame_start = t

        if self.stall is not None:
            self.stall_frame_start(frame, t)

    def boundary(self, frame, t):
        """End of the last active line: the buffer just written becomes the read buffer."""
        frame.boundary = t

        # Reads of this frame are complete
        if frame.reads_from is not None:
            self.read_bursts = frame.reads_from[1] if frame.computing else None

        # Writes of this frame
        record = frame.write_record
        if record is not None:
            if record.state == "writing":
                record.end = t
                self.write_bursts = frame.write_bursts
            else:
                self.write_bursts = None
            if frame.write_error:
                self.check_settle(t, "write error response", self.write_settle)
                record.state = "failed"
                self.set_flag("axi_error")

        # Priming for the next frame. On a record that a stall may have failed it may start or not.
        self.read_record = record
        if record is not None and record.stall is not None:
            self.read_bursts = None
        primed = (self.config.upcoming("mode").overdrive and record is not None
                  and record.state != "failed")
        if primed and t < self.link_up_at:
            raise ScenarioError(f"frame boundary at cycle {t} while the memory link is down")
        if primed and any(end > t for end in self.read_stalls):
            raise ScenarioError(f"read stall reaches the priming at cycle {t}")
        self.primed = primed
        if not primed:
            return
        if self.read_bursts is None:
            if self.pending_read_errors:
                raise ScenarioError(f"read burst count unknown at the frame boundary {t}")
            return
        lines = record.height // 2
        per_line = bursts_per_line(record.width)
        first = self.read_bursts
        priming = first + min(self.taps - self.half, lines) * per_line
        last = first + lines * per_line
        self.priming_reads = (first, last)
        for number in sorted(self.pending_read_errors):
            if first <= number < priming:
                self.check_settle(t, "read error response", self.read_settle)
                record.state = "failed"
                self.set_flag("axi_error")
                self.pending_read_errors.discard(number)
            elif number < last:
                raise ScenarioError(f"read error {number} falls after priming")

    def fail_write(self, frame):
        record = frame.write_record
        if record is None:
            return
        if frame.write_error:
            raise ScenarioError(f"frame at cycle {frame.start} fails before its write error response")
        record.state = "failed"
        frame.write_bursts = None

    def mark_either(self, frame, cycle, now):
        cycle = max(cycle, frame.start)
        if frame.either_from is None or cycle < frame.either_from:
            frame.either_from = cycle
        for t in range(cycle, now):
            if self.computed[t]:
                self.expect[t + LATENCY] |= EITHER << 66

    # AXI events

    def read_stall(self, t, length):
        stall = mem_to_pix(length)
        self.read_stalls.append(t + stall)
        frame = self.frame
        if frame is None:
            return
        if frame.boundary is not None:
            if self.primed:
                self.stalled_priming = t + stall
            return
        if not frame.computing:
            return
        runs = self.frame_runs(frame)
        if len(runs) < frame.height:
            raise ScenarioError(f"read stall at cycle {t} in a short frame")
        period = runs[1].start - runs[0].start
        last_line = runs[frame.height - 1].start
        if 2 * stall < period:
            return
        if t + stall > last_line - 2 * period:
            raise ScenarioError(f"read stall at cycle {t} reaches the end of the frame")
        self.mark_either(frame, t, t)
        frame.reads_from = None
        self.read_bursts = None
        if stall >= 4 * period and t + 4 * period < last_line:
            # The line buffer holds at most two panel lines ahead, so a later line finds the FIFO empty
            self.set_flag("late_fetch")
            frame.overdriven = False
        else:
            self.mask_flags("late_fetch", "overdrive")

    def read_error_after(self, t, latency):
        """The first read burst from the start of an even active line t gets an error.

        That burst is the fetch released when the previous path ends the line, so the flush
        lands during this line or the next, and every later line of the frame passes through.
        """
        frame = self.frame
        if frame is None or frame.boundary is not None or not frame.computing:
            raise ScenarioError(f"read error after cycle {t} outside an overdriven frame")
        starts = [run.start for run in self.frame_runs(frame)]
        y = starts.index(t) if t in starts else None
        if y is None or y % 2 or y < 2 * (self.half + 1):
            raise ScenarioError(f"read error after cycle {t} is not at the start of an even line from {2 * (self.half + 1)}")
        fetched = y // 2 + self.taps - self.half
        if fetched >= frame.height // 2 or len(starts) < y + 3:
            raise ScenarioError(f"read error after cycle {t} has no fetch or no line after it")
        if mem_to_pix(latency) + FETCH_CROSSING_CYCLES > starts[y + 1] - starts[y]:
            raise ScenarioError(f"read error after cycle {t} may land after the next line")
        self.mark_either(frame, t, t)
        frame.stop_line = y + 2
        frame.reads_from = None
        frame.read_record.state = "failed"
        self.set_flag("axi_error")

    def write_stall(self, t, length):
        if self.stall is not None:
            raise ScenarioError(f"write stall at cycle {t} while an earlier one still counts")
        end = t + mem_to_pix(length)
        following = self.next_frame_start(t)
        if following is not None and end + self.write_settle > following:
            self.long_write_stall(t, end)
            return
        frame = self.frame
        if frame is None or frame.write_record is None or frame.write_record.state != "writing":
            return

        entries = self.stall_entries(frame, t, end)
        if entries <= OVERFLOW_SAFE:
            return
        if entries < OVERFLOW_SURE:
            raise ScenarioError(f"write stall at cycle {t} may or may not overflow ({entries:.1f} entries)")
        self.set_flag("write_overrun")
        self.fail_write(frame)

    def stall_entries(self, frame, start, end=math.inf):
        """Write FIFO entries that a frame pushes from start to end while nothing drains: 1.5 beats
        a word on odd lines and a header a line. A line's half-used last beat is a whole entry."""
        entries = 0.0
        beats = beat_count(2 * frame.pairs)
        for y, run in enumerate(self.frame_runs(frame)):
            if y >= frame.height or not y & 1:
                continue
            line_end = run.start + min(run.length, frame.pairs)
            first = max(run.start, start)
            last = min(line_end, end)
            if last > first:
                entries += 3 * (last - first) / 8
                if last == line_end and run.length >= frame.pairs:
                    entries += beats - 3 * frame.pairs / 8
            if start <= run.start < end:
                entries += 1
        return entries

    def last_write(self, frame):
        """Last pair of the frame's last reference line."""
        runs = self.frame_runs(frame)[:frame.height]
        odd = [run for y, run in enumerate(runs) if y & 1]
        if not odd:
            return None
        return odd[-1].start + min(odd[-1].length, frame.pairs) - 1

    # Write stalls over several frames

    def long_write_stall(self, t, end):
        """AWREADY and WREADY low from t past the next frame start. Nothing leaves the write FIFO
        until end, so the entries add up frame by frame."""
        for start, hold_end in self.response_holds:
            if start < end + self.write_settle and t < hold_end + self.write_settle:
                raise ScenarioError(f"response hold from cycle {start} overlaps the write stall at cycle {t}")
        stall = WriteStall(t, end)
        self.stall = stall
        self.long_stalls.append(stall)
        self.write_bursts = None
        self.update_stall_margins(stall)

        # The frame in progress counts from the stall start, its mark too if it may still be due
        frame = self.frame
        if frame is None or frame.write_record is None or frame.write_record.state != "writing":
            return
        last = self.last_write(frame)
        if last is not None and last + OUTCOME_EARLIEST > t:
            self.stall_frame(stall, frame, t)

    def stall_frame_start(self, frame, t):
        stall = self.stall
        if t < stall.end:
            if frame.write_record is not None:
                self.stall_frame(stall, frame, t)
            return

        # Frames after the stall write only once the FIFO has drained
        record = frame.write_record
        runs = self.frame_runs(frame)
        if record is not None and len(runs) > 1 and runs[1].start < stall.end + stall.drain:
            if stall.state != "clear" or stall.entries + self.stall_entries(frame, t) > OVERFLOW_SAFE:
                raise ScenarioError(f"frame at cycle {t} writes before the write FIFO drains after the stall "
                                    f"ending at cycle {stall.end}")
        if t >= stall.end + stall.drain:
            self.stall = None

    def stall_frame(self, stall, frame, t):
        """One frame's writes inside a long stall.

        A frame fails when its own headers and beats, on top of everything pushed before it in
        the stall, surely overflow the FIFO, and so does every later frame of the stall, since
        the first overflow leaves pad beats or a mark waiting. A frame's own mark never fails it.
        """
        record = frame.write_record
        entries = self.stall_entries(frame, t, stall.end)
        total = stall.entries + entries
        stall.entries = total + 1
        stall.answers += frame.height // 2 + 1
        self.update_stall_margins(stall)
        if stall.state == "clear" and total <= OVERFLOW_SAFE:
            return

        last = self.last_write(frame)
        if last is not None and last + OUTCOME_EARLIEST > stall.end:
            raise ScenarioError(f"frame at cycle {frame.start} writes across the end of the write stall "
                                f"at cycle {stall.end} ({total:.1f} entries)")
        following = self.next_frame_start(frame.start)
        if last is not None and following is not None and last + OUTCOME_EARLIEST > following:
            raise ScenarioError(f"frame at cycle {frame.start} may overflow after the next frame start")
        if stall.state == "overflow" or total >= OVERFLOW_SURE:
            stall.state = "overflow"
            self.set_flag("write_overrun")
            self.fail_write(frame)
            return

        # The frame may or may not overflow. Its own flag is left open, and frames that read its
        # reference during the stall pass through either way.
        if frame.write_error:
            raise ScenarioError(f"frame at cycle {frame.start} may overflow before its write error response")
        stall.state = "maybe"
        self.mask_flags("write_overrun")
        record.state = "failed"
        record.stall = stall
        frame.write_bursts = None

    def update_stall_margins(self, stall):
        """Edges after the stall until the FIFO has drained, and until every outcome is in."""
        entries = math.ceil(stall.entries)
        stall.drain = mem_to_pix(DRAIN_CYCLES_PER_ENTRY * entries + self.longest_write) + OUTCOME_EARLIEST
        stall.settle = (stall.drain + self.write_settle
                        + OUTCOME_ROUND_TRIP * (stall.answers // 4 + 1))

    def check_stall_reset(self, t, domain):
        for stall in self.long_stalls:
            if stall.start <= t < stall.end + stall.settle:
                raise ScenarioError(f"{domain} reset at cycle {t} during the write stall from cycle {stall.start}")

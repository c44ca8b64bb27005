# Whole-path cases: latency, overdrive end to end, late and bad packets, cut lines and resets

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from config import header, mode_packet, size_packet, table_packet  # noqa: E402
from stimulus import FrameEvents, FrameTiming, Stimulus, send_frame, send_lines, setup_packets, start_run  # noqa: E402
from tcon_od import (FLAG_BIT, HOLD_SETTLE_CYCLES, LATENCY, OUTCOME_ROUND_TRIP, SETTLE_CYCLES, AxiSettings, Model,  # noqa: E402
                     ScenarioError, expect_line, mem_to_pix)

SIZE = (16, 4)
TIMING = FrameTiming(SIZE, period=20, blank_lines=14)
GREY = 0x808080_808080
LIGHT = 0xC8C8C8_C8C8C8
BOOSTED = 0xE8E8E8_E8E8E8


def boost_table():
    return tuple(tuple(min(max(32 * j + 16 * (j - i), 0), 255) for j in range(9)) for i in range(9))


def flat(data):
    return [[data] * (SIZE[0] // 2) for _ in range(SIZE[1])]


def fields(line):
    return {"mode": line >> 66, "check": (line >> 65) & 1, "flags": (line >> 59) & 63,
            "mask": (line >> 53) & 63, "frame_start": (line >> 51) & 1, "line_start": (line >> 50) & 1,
            "valid": (line >> 49) & 1, "data": line & ((1 << 48) - 1)}


def run_frames(images, events=None, packets=None):
    """Setup packets, then one frame per image; returns the stimulus, expect lines and frame starts."""
    stimulus = start_run(packets or setup_packets(SIZE, table=boost_table()))
    starts = []
    for index, image in enumerate(images):
        starts.append(stimulus.cycle)
        send_frame(stimulus, TIMING, image, (events or {}).get(index))
    expect = Model(4).run(stimulus.lines, AxiSettings())
    return stimulus, expect, starts


def outputs(expect, start, end):
    return [fields(line)["data"] for line in expect[start:end] if fields(line)["valid"]]


def check_flags(expect, frame_start):
    line = fields(expect[frame_start - 1])
    assert line["check"], "no flag check before the frame start"
    return line["flags"]


class Format(unittest.TestCase):
    def test_expect_layout(self):
        line = expect_line(mode=1, check=True, flags=FLAG_BIT["write_overrun"], mask=FLAG_BIT["overdrive"],
                           frame_start=True, line_start=True, valid=True, data=0xABC)
        self.assertEqual(f"{line:017x}", "7002e" + "000000000abc")


class Latency(unittest.TestCase):
    def test_pass_through_before_first_frame(self):
        stimulus = Stimulus()
        stimulus.idle(20)
        stimulus.video_line([0x111111_222222, 0x333333_444444, 0x555555_666666])
        stimulus.idle()
        stimulus.packet(size_packet(16, 4))
        stimulus.idle(20)
        expect = Model(4).run(stimulus.lines, AxiSettings())
        first = 28
        self.assertEqual([fields(line)["valid"] for line in expect[first + 5:first + 10]], [0, 1, 1, 1, 0])
        output = fields(expect[first + 6])
        self.assertEqual((output["line_start"], output["frame_start"], output["data"]), (1, 0, 0x111111_222222))
        self.assertEqual(fields(expect[first + 8])["data"], 0x555555_666666)
        self.assertFalse(any(fields(line)["valid"] for line in expect[first + 10:]))


class Overdrive(unittest.TestCase):
    def test_uniform_frames(self):
        # Grey 128 is Y 126, decoded flat and filtered to 126, back to 128; 128 to 200 gives 232
        _, expect, starts = run_frames([flat(GREY), flat(LIGHT), flat(LIGHT)])
        self.assertEqual(set(outputs(expect, starts[0], starts[1])), {GREY})
        self.assertEqual(set(outputs(expect, starts[1], starts[2])), {BOOSTED})
        self.assertEqual(check_flags(expect, starts[2]), FLAG_BIT["overdrive"])
        self.assertEqual(fields(expect[starts[1] + 6])["frame_start"], 1)

    def test_size_mismatch_passes_through(self):
        events = {0: FrameEvents(blank_packets=[size_packet(16, 6)])}
        _, expect, starts = run_frames([flat(GREY), [[LIGHT] * 8] * 6], events)
        self.assertEqual(set(outputs(expect, starts[1], len(expect))), {LIGHT})


    def test_outside_active_area(self):
        # Frame 1 has two pairs too many on line 0 and a fifth line; both pass unchanged and are not encoded
        stimulus = start_run(setup_packets(SIZE, table=boost_table()))
        send_frame(stimulus, TIMING, flat(GREY))
        second = stimulus.cycle
        for y in range(5):
            stimulus.until(second + y * TIMING.period)
            stimulus.video_line([LIGHT] * (10 if y == 0 else 8), frame_start=y == 0)
        stimulus.until(second + TIMING.length)
        third = stimulus.cycle
        send_frame(stimulus, TIMING, flat(GREY))
        expect = Model(4).run(stimulus.lines, AxiSettings())

        self.assertEqual(outputs(expect, second, third), [BOOSTED] * 8 + [LIGHT] * 2 + [BOOSTED] * 24 + [LIGHT] * 8)
        # 200 back to 128: a = 3072, b = 2560, (98304 - 4096 + 512) >> 10 = 92
        self.assertEqual(set(outputs(expect, third, len(expect))), {0x5C5C5C_5C5C5C})


class Packets(unittest.TestCase):
    def test_late_packet(self):
        late = {0: FrameEvents(late_packet=mode_packet(True, True, 0x10000, 0x20000), late_distance=60)}
        _, expect, starts = run_frames([flat(GREY), flat(LIGHT), flat(LIGHT)], late)
        self.assertEqual(set(outputs(expect, starts[1], starts[2])), {LIGHT})
        self.assertEqual(check_flags(expect, starts[2]), FLAG_BIT["late_packet"])
        self.assertEqual(fields(expect[-1])["flags"], FLAG_BIT["overdrive"])

    def test_packet_in_time(self):
        early = {0: FrameEvents(late_packet=mode_packet(True, True, 0x10000, 0x20000), late_distance=200)}
        _, expect, starts = run_frames([flat(GREY), flat(LIGHT)], early)
        self.assertEqual(set(outputs(expect, starts[1], len(expect))), {BOOSTED})
        self.assertEqual(fields(expect[-1])["flags"], FLAG_BIT["overdrive"])

    def test_bad_packet(self):
        bad = table_packet(tuple(tuple(0 for _ in range(9)) for _ in range(9)))
        bad[0] = header(0x01, 13)
        events = {0: FrameEvents(blank_packets=[table_packet(tuple(tuple([0] * 9) for _ in range(9))), bad])}
        _, expect, starts = run_frames([flat(GREY), flat(LIGHT)], events)
        self.assertEqual(check_flags(expect, starts[1]), FLAG_BIT["packet_error"])
        self.assertEqual(set(outputs(expect, starts[1], len(expect))), {BOOSTED})


class FrameStore(unittest.TestCase):
    def test_regions_of_good_mode_packets(self):
        # The cut mode packet names a base that no frame buffer uses
        stimulus = start_run([mode_packet(True, True, 0x30000, 0)[:3]] + setup_packets(SIZE, table=boost_table()))
        send_frame(stimulus, TIMING, flat(GREY))
        model = Model(4)
        model.run(stimulus.lines, AxiSettings())
        self.assertEqual(model.regions(), [(0x0100_0000, 8192), (0x0140_0000, 8192)])

    def test_region_lines(self):
        axi = AxiSettings(regions=[(0x0100_0000, 8192)])
        self.assertEqual(axi.lines()[-2:], ["region 16777216 8192", "end"])

    def test_slow_write_responses(self):
        # 250 mem cycles are 224 pix cycles, more than this blanking leaves after the reference's end
        stimulus = start_run(setup_packets(SIZE, table=boost_table()))
        for image in (flat(GREY), flat(LIGHT)):
            send_frame(stimulus, TIMING, image)
        Model(4).run(stimulus.lines, AxiSettings(write_latency=(4, 16)))
        with self.assertRaises(ScenarioError):
            Model(4).run(stimulus.lines, AxiSettings(write_latency=(100, 250)))

    def test_frame_start_right_after_last_line(self):
        # Frame 1 starts two idle cycles after frame 0's last pair, before frame 0's outcome
        # can arrive, so it passes through; frame 2 is overdriven from frame 1
        gaps = [16] * (SIZE[1] - 1)
        stimulus = start_run(setup_packets(SIZE, table=boost_table()))
        starts = [send_lines(stimulus, flat(GREY), gaps + [2])[0]]
        starts.append(send_lines(stimulus, flat(LIGHT), gaps + [400])[0])
        starts.append(send_lines(stimulus, flat(GREY), gaps + [20])[0])
        expect = Model(4).run(stimulus.lines, AxiSettings())
        self.assertEqual(set(outputs(expect, starts[1] + LATENCY, starts[2] + LATENCY)), {LIGHT})
        self.assertEqual(check_flags(expect, starts[2]), 0)
        self.assertEqual(set(outputs(expect, starts[2] + LATENCY, len(expect))), {0x5C5C5C_5C5C5C})

    def test_frame_start_before_outcome_settles(self):
        gaps = [16] * (SIZE[1] - 1)
        stimulus = start_run(setup_packets(SIZE, table=boost_table()))
        for image, blanking in ((flat(GREY), 100), (flat(LIGHT), 20)):
            send_lines(stimulus, image, gaps + [blanking])
        with self.assertRaises(ScenarioError):
            Model(4).run(stimulus.lines, AxiSettings())


class CutLine(unittest.TestCase):
    def test_cut_line_fails_reference(self):
        # Line 1 of frame 1 ends after three pairs, lines 2 and 3 still come
        events = {1: FrameEvents(short_line=(1, 3))}
        _, expect, starts = run_frames([flat(GREY), flat(LIGHT), flat(GREY), flat(LIGHT)], events)
        self.assertEqual(outputs(expect, starts[1], starts[2]), [BOOSTED] * 11 + [LIGHT] * 16)
        self.assertEqual(check_flags(expect, starts[2]), FLAG_BIT["write_overrun"])
        self.assertEqual(set(outputs(expect, starts[2], starts[3])), {GREY})
        self.assertEqual(fields(expect[-1])["flags"], FLAG_BIT["overdrive"])

    def test_video_stops(self):
        stimulus = start_run(setup_packets(SIZE, table=boost_table()))
        starts = []
        for index, image in enumerate([flat(GREY), flat(LIGHT), flat(GREY), flat(LIGHT)]):
            starts.append(stimulus.cycle)
            send_frame(stimulus, TIMING, image, FrameEvents(cut=(1, 3)) if index == 1 else None)
            if index == 1:
                stimulus.idle(300)
        expect = Model(4).run(stimulus.lines, AxiSettings())

        # The frame after the cut has no reference and passes through, the one after that is overdriven
        self.assertEqual(outputs(expect, starts[1], starts[2]), [BOOSTED] * 11)
        self.assertEqual(check_flags(expect, starts[2]), FLAG_BIT["write_overrun"])
        self.assertEqual(set(outputs(expect, starts[2], starts[3])), {GREY})
        self.assertEqual(set(outputs(expect, starts[3], len(expect))), {BOOSTED})

    def test_frame_start_right_after_cut(self):
        # The last line of frame 1 stops after three pairs and frame 2 starts two idle cycles
        # later: the overrun is frame 1's alone, frame 2 writes and frame 3 is overdriven
        gaps = [16] * (SIZE[1] - 1)
        stimulus = start_run(setup_packets(SIZE, table=boost_table()))
        starts = [send_lines(stimulus, flat(GREY), gaps + [300])[0]]
        starts.append(send_lines(stimulus, flat(LIGHT), gaps, cut=(SIZE[1] - 1, 3))[0])
        stimulus.idle(2)
        starts.append(send_lines(stimulus, flat(GREY), gaps + [300])[0])
        starts.append(send_lines(stimulus, flat(LIGHT), gaps + [20])[0])
        expect = Model(4).run(stimulus.lines, AxiSettings())
        self.assertEqual(outputs(expect, starts[1] + LATENCY, starts[2] + LATENCY), [BOOSTED] * 27)
        self.assertEqual(check_flags(expect, starts[2]), FLAG_BIT["write_overrun"])
        self.assertEqual(set(outputs(expect, starts[2] + LATENCY, starts[3] + LATENCY)), {GREY})
        self.assertEqual(check_flags(expect, starts[3]), 0)
        self.assertEqual(set(outputs(expect, starts[3] + LATENCY, len(expect))), {BOOSTED})


class Reset(unittest.TestCase):
    def test_pix_reset_and_packet_right_after(self):
        stimulus = start_run(setup_packets(SIZE, table=boost_table()))
        send_frame(stimulus, TIMING, flat(GREY))
        stimulus.video_line([LIGHT] * 8)
        stimulus.pix_reset_n = 0
        reset = stimulus.cycle
        stimulus.idle(10)
        stimulus.pix_reset_n = 1
        stimulus.idle(2)

        # The mode packet starts in the first cycle that the released domain takes
        first = stimulus.cycle
        stimulus.packets(mode_packet(True, True, 0x10000, 0x20000), size_packet(*SIZE), table_packet(boost_table()))
        stimulus.until(first + 400)
        starts = []
        for image in (flat(GREY), flat(LIGHT)):
            starts.append(stimulus.cycle)
            send_frame(stimulus, TIMING, image)
        expect = Model(4).run(stimulus.lines, AxiSettings())

        self.assertEqual(fields(expect[reset - 1])["mode"], 2)
        self.assertFalse(any(fields(line)["valid"] for line in expect[reset:first]))
        self.assertEqual(check_flags(expect, starts[0]), 0)
        self.assertEqual(set(outputs(expect, starts[0], starts[1])), {GREY})
        self.assertEqual(set(outputs(expect, starts[1], len(expect))), {BOOSTED})


class ReadError(unittest.TestCase):
    def test_error_after_line_start(self):
        # The fetch released by line 4 fails: lines 4 and 5 may pass, from line 6 every pair passes
        size = (16, 16)
        timing = FrameTiming(size, period=80, blank_lines=4)
        stimulus = start_run(setup_packets(size, table=boost_table()))
        starts = [send_frame(stimulus, timing, [[colour] * 8] * 16) for colour in (GREY, LIGHT)]
        expect = Model(4).run(stimulus.lines, AxiSettings(read_errors_after=[(starts[1][4], 8)]))

        modes = [fields(line)["mode"] for line in expect[starts[1][0] + 6:] if fields(line)["valid"]]
        self.assertEqual(modes, [0] * 32 + [1] * 16 + [0] * 80)
        self.assertEqual(outputs(expect, starts[1][0], starts[1][4]), [BOOSTED] * 32)
        self.assertEqual(set(outputs(expect, starts[1][6], len(expect))), {LIGHT})
        self.assertEqual(fields(expect[-1])["flags"], FLAG_BIT["axi_error"])

    def test_error_needs_a_fetch(self):
        size = (16, 16)
        timing = FrameTiming(size, period=80, blank_lines=4)
        stimulus = start_run(setup_packets(size, table=boost_table()))
        starts = [send_frame(stimulus, timing, [[colour] * 8] * 16) for colour in (GREY, LIGHT)]
        for line in (2, 5, 10):
            with self.assertRaises(ScenarioError):
                Model(4).run(stimulus.lines, AxiSettings(read_errors_after=[(starts[1][line], 8)]))


class ResponseHold(unittest.TestCase):
    """Frame 0's responses are held past its end; frame 1 starts some edges after the hold."""

    def run_hold(self, size, period, margin):
        timing = FrameTiming(size, period=period, blank_lines=4)
        stimulus = start_run(setup_packets(size, table=boost_table()))
        lines = send_frame(stimulus, timing, [[GREY] * (size[0] // 2)] * size[1])
        hold_start = lines[-1]
        hold_end = hold_start + 400
        stimulus.until(hold_end + margin)
        second = stimulus.cycle
        send_frame(stimulus, timing, [[LIGHT] * (size[0] // 2)] * size[1])
        axi = AxiSettings(response_holds=[(hold_start, round(400 * 6.734 / 6.024))])
        expect = Model(4).run(stimulus.lines, axi)
        return set(outputs(expect, second, len(expect)))

    def test_held_priming_lines(self):
        # Both reference lines are primed, and their responses come only after the hold
        read_settle = SETTLE_CYCLES + mem_to_pix(16)
        self.assertEqual(self.run_hold(SIZE, 20, -10), {LIGHT})
        for margin in (0, HOLD_SETTLE_CYCLES + 10, HOLD_SETTLE_CYCLES + read_settle - 10):
            with self.assertRaises(ScenarioError):
                self.run_hold(SIZE, 20, margin)
        self.assertEqual(self.run_hold(SIZE, 20, HOLD_SETTLE_CYCLES + read_settle + 10), {BOOSTED})

    def test_priming_lines_answered_before(self):
        # Eight reference lines: lines 0 to 4 are answered long before the hold
        self.assertEqual(self.run_hold((16, 16), 80, HOLD_SETTLE_CYCLES + 10), {BOOSTED})
        with self.assertRaises(ScenarioError):
            self.run_hold((16, 16), 80, HOLD_SETTLE_CYCLES - 10)

    def test_many_line_answers(self):
        # Sixteen reference lines, of which the last seven may be answered after the hold: with two
        # frame outcomes that is nine entries, two round trips of the outcome FIFO beyond four
        settle = HOLD_SETTLE_CYCLES + 2 * OUTCOME_ROUND_TRIP
        self.assertEqual(self.run_hold((16, 32), 20, settle + 4), {BOOSTED})
        with self.assertRaises(ScenarioError):
            self.run_hold((16, 32), 20, settle - 4)


class Restart(unittest.TestCase):
    """Packets in the vertical blanking that stop and start priming."""

    timing = FrameTiming(SIZE, period=20, blank_lines=60)

    def run_blanking(self, events, packets=None, axi=None):
        stimulus = start_run(packets or setup_packets(SIZE, table=boost_table()))
        send_frame(stimulus, self.timing, flat(GREY), events)
        second = stimulus.cycle
        send_frame(stimulus, self.timing, flat(LIGHT))
        expect = Model(4).run(stimulus.lines, axi or AxiSettings())
        return set(outputs(expect, second, len(expect)))

    def test_off_and_on(self):
        off_on = FrameEvents(blank_packets=[mode_packet(False, True, 0x10000, 0x20000),
                                            mode_packet(True, True, 0x10000, 0x20000)], blank_spacing=25)
        self.assertEqual(self.run_blanking(off_on), {BOOSTED})
        off = FrameEvents(blank_packets=[mode_packet(False, True, 0x10000, 0x20000)])
        self.assertEqual(self.run_blanking(off), {LIGHT})

    def test_on_after_boundary(self):
        # Overdrive is off at the frame boundary, so priming starts only with the packet
        packets = setup_packets(SIZE, overdrive=False, table=boost_table())
        on = FrameEvents(blank_packets=[mode_packet(True, True, 0x10000, 0x20000)])
        self.assertEqual(self.run_blanking(None, packets), {LIGHT})
        self.assertEqual(self.run_blanking(on, packets), {BOOSTED})

    def test_link_drop(self):
        # The record is written once its responses settle, and a link drop then leaves it written
        restart = [mode_packet(True, True, 0x10000, 0x20000)]
        late_drop = FrameEvents(blank_mem_reset=(300, 30), blank_packets=restart, blank_offset=500)
        self.assertEqual(self.run_blanking(late_drop), {BOOSTED})
        self.assertEqual(self.run_blanking(FrameEvents(blank_mem_reset=(300, 30))), {LIGHT})
        with self.assertRaises(ScenarioError):
            self.run_blanking(FrameEvents(blank_mem_reset=(100, 30), blank_packets=restart, blank_offset=500))
        with self.assertRaises(ScenarioError):
            self.run_blanking(FrameEvents(blank_mem_reset=(300, 30), blank_packets=restart, blank_offset=360))

    def test_read_stall_in_priming(self):
        # A stall that holds the priming reads leaves the frame to timing unless the link drops in it
        stimulus = start_run(setup_packets(SIZE, table=boost_table()))
        lines = send_frame(stimulus, self.timing, flat(GREY))
        stall = [(lines[-1] + 8, 400)]
        with self.assertRaises(ScenarioError):
            self.run_blanking(None, axi=AxiSettings(read_stalls=stall))
        restart = FrameEvents(blank_mem_reset=(300, 30), blank_packets=[mode_packet(True, True, 0x10000, 0x20000)],
                              blank_offset=600)
        self.assertEqual(self.run_blanking(restart, axi=AxiSettings(read_stalls=stall)), {BOOSTED})


class LongWriteStall(unittest.TestCase):
    """Frames of 8 x 2 about 230 cycles apart while AWREADY and WREADY stay low."""

    size = (8, 2)

    def run_stall(self, stalled, after, blanking=1500):
        """Two frames, then stalled frames inside a stall that ends 80 cycles after the last one
        starts, a frame after cycles more, and one after the blanking."""
        stimulus = start_run(setup_packets(self.size, table=boost_table()))
        starts = []
        self.colours = []

        def frame(tail):
            starts.append(stimulus.cycle)
            self.colours.append((GREY, LIGHT)[len(starts) % 2])
            send_lines(stimulus, [[self.colours[-1]] * 4] * 2, (38, tail))

        frame(blanking)
        frame(blanking)
        stall_start = stimulus.cycle - 8
        for count in range(stalled):
            frame(184 if count < stalled - 1 else 2)
        end = starts[-1] + 80
        length = round((end - stall_start) * 6.734 / 6.024)
        end = stall_start + mem_to_pix(length)
        stimulus.until(end + after)
        frame(blanking)
        frame(200)
        model = Model(4)
        expect = model.run(stimulus.lines, AxiSettings(write_stalls=[(stall_start, length)]))
        return expect, starts

    def test_frames_written_in_the_stall(self):
        # Three frames of four entries fit: the frame after the stall is overdriven once the
        # outcomes have settled, and not before
        expect, starts = self.run_stall(3, 600)
        self.assertEqual(check_flags(expect, starts[-1]), FLAG_BIT["overdrive"])
        for k in range(2, 6):
            self.assertEqual(check_flags(expect, starts[k]) & FLAG_BIT["write_overrun"], 0)
        with self.assertRaises(ScenarioError):
            self.run_stall(3, 150)

    def test_overflow_over_several_frames(self):
        # 13 frames: up to the seventh surely fit, the eighth to tenth may overflow and the
        # last three surely do; the frame after the stall passes through and writes
        expect, starts = self.run_stall(13, 150)
        for k in range(13):
            line = fields(expect[starts[k + 3] - 1])
            overrun, masked = line["flags"] & FLAG_BIT["write_overrun"], line["mask"] & FLAG_BIT["write_overrun"]
            self.assertEqual((bool(overrun), bool(masked)), (k >= 10, 7 <= k < 10), f"stall frame {k + 1}")
        self.assertEqual(check_flags(expect, starts[-1]), 0)
        self.assertEqual(set(outputs(expect, starts[-2] + LATENCY, starts[-1] + LATENCY)), {self.colours[-2]})
        self.assertEqual(fields(expect[-1])["flags"], FLAG_BIT["overdrive"])

    def test_frame_before_the_drain(self):
        with self.assertRaises(ScenarioError):
            self.run_stall(13, 10)


if __name__ == "__main__":
    unittest.main()

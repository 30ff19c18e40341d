import sys
import unittest

from frame import Framer, to_words, SPE_BYTES, H1_TIME, H2_TIME, H3_TIME, MEMBER_TIME
from pointer import Interpreter, encode, I_BITS, D_BITS, CI_WORD, AIS_WORD, NORM, LOP, AIS
from fabric import Fabric, Tributary, group
from align import RING, location, lane_bits, crossing_code, crossing_value, RUN, WAIT, ABSENT
from tsi24 import Chip, Bench
from check import SpeChecker, slot_in_ais
import slotmap

NOMINAL = 3915
FAST = (3915, 3916)
SLOW = (2611, 2610)


class Scenario:
    def __init__(self, tributaries, words, expected, follow=None, clocks=(NOMINAL, NOMINAL), phase=0, contexts=8):
        self.fabric = Fabric(tributaries)
        self.chip = Chip(contexts)
        self.chip.write_standby(words)
        self.chip.request_swap()
        self.bench = Bench(self.chip, self.fabric, clocks[0], clocks[1], phase)
        self.checker = SpeChecker(expected, follow)

    def run(self, frames, each_frame=None):
        def done(number):
            self.checker.frame(self.chip.frames[-1])
            if each_frame is not None:
                each_frame(number)
        self.bench.run(frames, done)


def spaced(adjustments):
    return all(b[0] - a[0] >= 4 for a, b in zip(adjustments, adjustments[1:]))


def group_layout(sources, egress):
    expected = dict(zip(egress, sources))
    follow = {e: egress[0] for e in egress[1:]}
    return expected, follow


class PointerTest(unittest.TestCase):
    def locked(self, value=100):
        interpreter = Interpreter()
        for _ in range(3):
            interpreter.step(*encode(value))
        self.assertEqual(interpreter.state, NORM)
        return interpreter

    def test_interpretation(self):
        interpreter = Interpreter()
        self.assertEqual(interpreter.step(*encode(100)), LOP)
        self.assertEqual(interpreter.step(*encode(100)), LOP)
        self.assertEqual(interpreter.step(*encode(100)), "new")

        # increment and decrement by majority
        self.assertEqual(interpreter.step(*encode(100, invert=I_BITS)), "inc")
        self.assertEqual(interpreter.pointer, 101)
        self.assertEqual(interpreter.step(*encode(101, invert=0b1010100001)), "inc")
        self.assertEqual(interpreter.step(*encode(102, invert=D_BITS)), "dec")
        self.assertEqual(interpreter.pointer, 101)
        self.assertEqual(interpreter.step(*encode(101, invert=0b0001010101)), "dec")
        self.assertEqual(interpreter.pointer, 100)
        self.assertEqual(interpreter.step(*encode(100, invert=0b1010110101)), NORM)
        self.assertEqual(interpreter.pointer, 100)
        self.assertEqual((interpreter.increments, interpreter.decrements), (2, 2))

        # new data flag, also with one bit wrong
        self.assertEqual(interpreter.step(*encode(500, new=True)), "ndf")
        self.assertEqual(interpreter.pointer, 500)
        h1, h2 = encode(600, new=True)
        self.assertEqual(interpreter.step(h1 ^ 0x10, h2), "ndf")
        self.assertEqual(interpreter.pointer, 600)

        # a new value needs three frames in a row
        interpreter.step(*encode(604))
        interpreter.step(*encode(604))
        interpreter.step(*encode(600))
        interpreter.step(*encode(604))
        self.assertEqual(interpreter.pointer, 600)
        interpreter.step(*encode(604))
        self.assertEqual(interpreter.step(*encode(604)), "new")
        self.assertEqual(interpreter.pointer, 604)

    def test_loss_and_ais(self):
        interpreter = self.locked()
        h1, h2 = encode(100)
        for _ in range(7):
            interpreter.step(h1 & 0x0F, h2)
        self.assertEqual(interpreter.state, NORM)
        self.assertEqual(interpreter.step(h1 & 0x0F, h2), LOP)

        # out of range values, and new values that never repeat, count as invalid
        interpreter = self.locked()
        for value in (868, 101, 869, 102, 870, 96, 871):
            interpreter.step(*encode(value))
        self.assertEqual(interpreter.state, NORM)
        self.assertEqual(interpreter.step(*encode(108)), LOP)

        interpreter = self.locked()
        for _ in range(2):
            self.assertEqual(interpreter.step(*AIS_WORD), NORM)
        self.assertEqual(interpreter.step(*AIS_WORD), AIS)
        self.assertEqual(interpreter.step(*encode(200, new=True)), "ndf")

        interpreter = self.locked()
        for _ in range(3):
            interpreter.step(*AIS_WORD)
        interpreter.step(*encode(200))
        interpreter.step(*encode(200))
        self.assertEqual(interpreter.state, AIS)
        self.assertEqual(interpreter.step(*encode(200)), "new")

    def test_ndf_loss(self):
        ndf = encode(300, new=True)

        # from norm, lop on the eighth and no way out on more
        interpreter = self.locked()
        self.assertEqual([interpreter.step(*ndf) for _ in range(7)], ["ndf"] * 7)
        self.assertEqual(interpreter.pointer, 300)
        self.assertEqual([interpreter.step(*ndf) for _ in range(24)], [LOP] * 24)

        # from lop after a reset
        interpreter = Interpreter()
        self.assertEqual([interpreter.step(*ndf) for _ in range(24)], [LOP] * 24)

        # from ais, the ndf that ends it is the first of the run
        interpreter = self.locked()
        for _ in range(3):
            interpreter.step(*AIS_WORD)
        self.assertEqual(interpreter.state, AIS)
        self.assertEqual([interpreter.step(*ndf) for _ in range(8)], ["ndf"] * 7 + [LOP])

        # after a reset one ndf no longer ends lop
        interpreter = Interpreter()
        self.assertEqual(interpreter.step(*ndf), LOP)
        self.assertEqual([interpreter.step(*encode(300)) for _ in range(3)], [LOP, LOP, "new"])

        # release 1.1
        interpreter = Interpreter(ndf_loss=False)
        self.assertEqual([interpreter.step(*ndf) for _ in range(24)], ["ndf"] * 24)

    def test_ndf_run_ends(self):
        ndf = encode(300, new=True)

        # an equal pointer
        interpreter = self.locked()
        for _ in range(7):
            interpreter.step(*ndf)
        self.assertEqual(interpreter.step(*encode(300)), NORM)
        self.assertEqual([interpreter.step(*ndf) for _ in range(8)], ["ndf"] * 7 + [LOP])

        # an ndf out of range is invalid
        interpreter = self.locked()
        for _ in range(7):
            interpreter.step(*ndf)
        self.assertEqual(interpreter.step(*encode(900, new=True)), NORM)
        self.assertEqual(interpreter.pointer, 300)
        self.assertEqual([interpreter.step(*ndf) for _ in range(8)], ["ndf"] * 7 + [LOP])

        # a member pointer's ndf counts, a ci without one does not
        interpreter = self.locked()
        for _ in range(3):
            interpreter.step(*CI_WORD, member=ndf)
        interpreter.step(*CI_WORD)
        self.assertEqual(interpreter.state, NORM)
        events = [interpreter.step(*CI_WORD, member=encode(400, new=True)) for _ in range(8)]
        self.assertEqual(events, ["ndf"] * 7 + [LOP])
        self.assertTrue(interpreter.ci)

        # a reset and a loss of frame clear the run, which only a count in NORM would show
        for clear in (Interpreter.reset, Interpreter.lose):
            interpreter = self.locked()
            for _ in range(5):
                interpreter.step(*ndf)
            self.assertEqual(interpreter.ndf_run, 5)
            clear(interpreter)
            self.assertEqual((interpreter.state, interpreter.ndf_run), (LOP, 0))
            self.assertEqual([interpreter.step(*ndf) for _ in range(8)], [LOP] * 8)

    def test_third_new_before_loss(self):
        h1, h2 = encode(100)
        interpreter = self.locked()
        for _ in range(5):
            interpreter.step(h1 & 0x0F, h2)
        self.assertEqual(interpreter.step(*encode(500)), NORM)
        self.assertEqual(interpreter.step(*encode(500)), NORM)
        self.assertEqual(interpreter.step(*encode(500)), "new")
        self.assertEqual(interpreter.pointer, 500)

        # the invalid count starts again
        for _ in range(7):
            interpreter.step(h1 & 0x0F, h2)
        self.assertEqual(interpreter.state, NORM)
        self.assertEqual(interpreter.step(h1 & 0x0F, h2), LOP)

    def test_new_value_into_loss(self):
        invalid = (0x30, 0x00)
        new = encode(103)

        # the eighth invalid or new frame is the second new one, the third ends lop
        interpreter = self.locked()
        for _ in range(6):
            interpreter.step(*invalid)
        self.assertEqual(interpreter.step(*new), NORM)
        self.assertEqual(interpreter.step(*new), LOP)
        self.assertEqual(interpreter.step(*new), "new")
        self.assertEqual((interpreter.state, interpreter.pointer), (NORM, 103))

        # the eighth is the first new one
        interpreter = self.locked()
        for _ in range(7):
            interpreter.step(*invalid)
        self.assertEqual([interpreter.step(*new) for _ in range(3)], [LOP, LOP, "new"])

        # an invalid eighth frame leaves no count
        interpreter = self.locked()
        for _ in range(5):
            interpreter.step(*invalid)
        interpreter.step(*new)
        interpreter.step(*new)
        self.assertEqual(interpreter.step(*invalid), LOP)
        self.assertEqual([interpreter.step(*new) for _ in range(3)], [LOP, LOP, "new"])

    def test_frame_events(self):
        tributary = Tributary(5, 700)
        tributary.events = {4: "inc", 8: "dec", 12: "dec", 16: "inc", 20: ("ndf", 40), 25: "inc"}
        fabric = Fabric({5: tributary})
        checker = SpeChecker({5: 5})
        for _ in range(30):
            checker.frame(fabric.next_frame())
        events = checker.events[5]
        self.assertEqual([events[n] for n in (4, 8, 12, 16, 20, 25)], ["inc", "dec", "dec", "inc", "ndf", "inc"])
        self.assertEqual(checker.receivers[5].pointer, 41)
        before = [m for stamp, m in checker.good_since(5, 3) if stamp[0] < 20]
        self.assertEqual(before, list(range(5, 22)))
        self.assertEqual(checker.bad_since(5, 3), [((20, 187), 22)])
        self.assertTrue(checker.steady(5, 21, 7))

    def test_pointer_ends(self):
        tributary = Tributary(2, 1)
        tributary.events = {4: "dec", 8: "dec", 12: "inc", 16: "dec", 20: "inc", 24: "inc"}
        checker = SpeChecker({2: 2})
        fabric = Fabric({2: tributary})
        for _ in range(28):
            checker.frame(fabric.next_frame())
        self.assertEqual(checker.receivers[2].pointer, 1)
        self.assertIn(((8, H3_TIME), 10), checker.good_since(2, 3))
        self.assertIn(((12, 269), 14), checker.good_since(2, 3))
        self.assertIn(((13, 273), 15), checker.good_since(2, 3))
        self.assertTrue(checker.steady(2, 3, 23))

    def test_member_pointers(self):
        members = group([6, 7, 8], 300, [0, 120, -80])
        members[7].events = {4: "inc", 9: "dec"}
        members[8].events = {5: "dec", 11: ("ndf", 500)}
        fabric = Fabric(members)
        checker = SpeChecker({6: 6, 7: 7, 8: 8})
        for n in range(16):
            frame = fabric.next_frame()
            self.assertEqual((frame.data[7][H1_TIME], frame.data[7][H2_TIME]), CI_WORD)
            frame.data[6][MEMBER_TIME] = 0x6A
            checker.frame(frame)
        self.assertEqual([checker.receivers[s].pointer for s in (6, 7, 8)], [300, 180, 500])
        self.assertTrue(all(checker.receivers[s].interpreter.ci for s in (7, 8)))
        self.assertFalse(checker.receivers[6].interpreter.ci)
        self.assertEqual(checker.events[7][4], "inc")
        self.assertEqual(checker.events[8][5], "dec")
        for s in (6, 7):
            self.assertTrue(checker.steady(s, 3, 11))
        self.assertTrue(checker.steady(8, 12, 3))
        head = [m for _, m in checker.good_since(6, 2)]
        late = [m for _, m in checker.good_since(7, 2)]
        self.assertEqual(head[:5], late[:5])


class StoreTest(unittest.TestCase):
    def test_layout(self):
        for macro in range(4):
            used = set()
            for slot in range(macro, 24, 4):
                for b in range(RING):
                    m, word, lane = location(slot, b)
                    self.assertEqual(m, macro)
                    self.assertLess(word, 1020)
                    used.add((word, lane))
            self.assertEqual(len(used), 6 * RING)
        for byte in (0, 0x5A, 0xFF):
            for j1 in (0, 1):
                self.assertEqual(bin(lane_bits(byte, j1)).count("1") % 2, 1)

    def test_gray_crossing(self):
        codes = [crossing_code(wp) for wp in range(RING)]
        for a, b in zip(codes, codes[1:] + codes[:1]):
            self.assertEqual(bin(a ^ b).count("1"), 1)
        self.assertEqual([crossing_value(c) for c in codes], list(range(RING)))
        self.assertLess(max(codes), 512)


class FramerTest(unittest.TestCase):
    def test_framing(self):
        fabric = Fabric({s: Tributary(s, 10 * s) for s in range(24)})
        frames = [fabric.next_frame() for _ in range(12)]
        words = [to_words(frame) for frame in frames]
        framer = Framer()
        for w in words[0][100:] + words[1]:
            framer.push(w)
        self.assertFalse(framer.in_frame)
        for w in words[2]:
            framer.push(w)
        self.assertTrue(framer.in_frame)
        self.assertEqual(framer.frames[-1][0].data, frames[2].data)

        # a misplaced marker makes one bad frame, three missing markers lose the frame
        data, spe, marker, parity = words[3][4000]
        words[3][4000] = (data, 0, 1, parity)
        for n in (4, 6, 7, 8):
            words[n][16] = (words[n][16][0], 0, 0, words[n][16][3] ^ 1)
        data, spe, marker, parity = words[4][300]
        words[4][300] = (data ^ 1, spe, marker, parity)
        for w in words[3] + words[4] + words[5] + words[6] + words[7]:
            framer.push(w)
        self.assertTrue(framer.in_frame)
        for w in words[8]:
            framer.push(w)
        self.assertFalse(framer.in_frame)
        self.assertEqual(framer.lof_events, 1)
        self.assertEqual(framer.parity_errors, 1)

        # a marker at another word while confirming is taken instead
        data, spe, marker, parity = words[9][2000]
        words[9][2000] = (data, 0, 1, parity)
        for w in words[9] + words[10]:
            framer.push(w)
        self.assertFalse(framer.in_frame)
        for w in words[11][:20]:
            framer.push(w)
        self.assertTrue(framer.in_frame)


class DatapathTest(unittest.TestCase):
    def test_24_sts1_map(self):
        pairs = [(s, (5 * s + 3) % 24) for s in range(24)]
        tributaries = {s: Tributary(s, (97 * s) % SPE_BYTES) for s in range(24)}
        scenario = Scenario(tributaries, slotmap.single_paths(pairs), {e: s for s, e in pairs})
        scenario.run(10)
        for s, e in pairs:
            self.assertTrue(scenario.checker.steady(e, 4, 5), e)
            self.assertEqual(scenario.chip.paths[s].state, RUN)
        self.assertEqual(scenario.checker.events[3][3], "ndf")

    def test_sts3c_from_23_4_5(self):
        sources = [23, 4, 5]
        egress = [0, 1, 2]
        expected, follow = group_layout(sources, egress)
        scenario = Scenario(group(sources, 200), slotmap.build([(sources, egress)]), expected, follow)
        scenario.run(8)
        checker = scenario.checker
        reference = checker.good_since(0, 3)
        self.assertGreaterEqual(len(reference), 4)
        for e in egress:
            self.assertTrue(checker.steady(e, 3, 4), e)
            self.assertEqual(checker.good_since(e, 3), reference, e)
        self.assertEqual(scenario.chip.frames[-1].data[1][H1_TIME:H2_TIME + 1], bytes(CI_WORD))

    def test_unprovisioned_context(self):
        first = [0, 1, 2]
        second = [6, 7, 8]
        tributaries = group(first, 100)
        tributaries.update(group(second, 600))
        expected, follow = group_layout(first, first)
        scenario = Scenario(tributaries, slotmap.build([(first, first, 3), (second, second, 4)]), expected, follow,
                            contexts=4)
        scenario.run(7)
        self.assertEqual(scenario.chip.paths[0].state, RUN)
        self.assertEqual(scenario.chip.paths[6].state, ABSENT)
        self.assertTrue(scenario.checker.steady(0, 3, 3))
        for frame in scenario.chip.frames:
            self.assertTrue(all(slot_in_ais(frame, e) for e in second))

    def justify(self, clocks, phase):
        sources = list(range(12))
        egress = list(range(12, 24))
        leads = [(37 * i) % 91 - 45 for i in range(12)]
        tributaries = group(sources, 400, leads)
        for s in range(12, 24):
            tributaries[s] = Tributary(s, (61 * s) % SPE_BYTES)

        # upstream adjustments on single members, some in frames where the egress justifies
        tributaries[5].events = {10: "inc", 22: "dec"}
        tributaries[7].events = {14: "dec"}
        tributaries[15].events = {12: "inc", 18: "inc"}
        paths = [(sources, egress)] + [([s], [s - 12]) for s in range(12, 24)]
        expected, follow = group_layout(sources, egress)
        expected.update({s - 12: s for s in range(12, 24)})
        scenario = Scenario(tributaries, slotmap.build(paths, low=30, high=32), expected, follow, clocks, phase)
        scenario.run(34)
        chip = scenario.chip
        checker = scenario.checker
        kind = "dec" if clocks == FAST else "inc"
        for head in [0] + list(range(12, 24)):
            path = chip.paths[head]
            self.assertTrue(any(k == kind for _, k in path.adjustments), head)
            self.assertTrue(spaced(path.adjustments), head)
            e = egress[0] if head == 0 else head - 12
            self.assertGreaterEqual(path.adjustments[0][0] - checker.events[e].index("ndf"), 4, head)
        reference = checker.good_since(12, 4)
        for e in range(24):
            self.assertTrue(checker.steady(e, 4, 25), e)
            self.assertNotIn("ndf", checker.events[e][5:], e)
        for e in egress:
            self.assertEqual(checker.good_since(e, 4), reference, e)
        return checker

    def test_sts12c_beside_sts1_fast(self):
        checker = self.justify(FAST, 60000)
        self.assertIn("dec", checker.events[12])

    def test_sts12c_beside_sts1_slow(self):
        checker = self.justify(SLOW, 0)
        self.assertIn("inc", checker.events[12])

    def skewed(self, pointer, lead, phase, frames=8, events=None):
        sources = [9, 10, 11]
        egress = [3, 4, 5]
        expected, follow = group_layout(sources, egress)
        tributaries = group(sources, pointer, [0, lead, 0])
        tributaries[9].events = events or {}
        scenario = Scenario(tributaries, slotmap.build([(sources, egress)]), expected, follow, phase=phase)
        scenario.run(frames)
        return scenario

    def test_skew_100_phases(self):
        for pointer in (0, 99, 180, 330, 471, 520, 650, 782):
            for phase in (0, 1234567):
                scenario = self.skewed(pointer, 100, phase)
                path = scenario.chip.paths[9]
                checker = scenario.checker
                self.assertEqual(path.state, RUN, pointer)
                self.assertFalse(path.skew_alarm or path.fill_alarm or path.j1_alarm)
                ages = {s: age for s, (_, age) in path.alignments[0].items()}
                self.assertEqual(ages, {9: 0, 10: 100, 11: 0})
                reference = checker.good_since(3, 4)
                for e in (3, 4, 5):
                    self.assertTrue(checker.steady(e, 4, 3), (pointer, phase, e))
                    self.assertEqual(checker.good_since(e, 4), reference)

    def test_upstream_adjustment_after_alignment(self):
        scenario = self.skewed(330, 100, 0, 12, {3: "inc", 4: "inc", 5: "inc", 7: "dec"})
        path = scenario.chip.paths[9]
        self.assertEqual(path.alignments[0][9][1], 0)
        self.assertEqual(len(path.alignments), 1)
        self.assertEqual(path.state, RUN)
        reference = scenario.checker.good_since(3, 3)
        self.assertGreaterEqual(len(reference), 8)
        for e in (3, 4, 5):
            self.assertTrue(scenario.checker.steady(e, 3, 8), e)
            self.assertEqual(scenario.checker.good_since(e, 3), reference)

    def test_skew_limits(self):
        for lead in (380, 382, -382):
            scenario = self.skewed(300, lead, 0)
            self.assertEqual(scenario.chip.paths[9].state, RUN, lead)
            self.assertTrue(scenario.checker.steady(4, 4, 3), lead)
        for lead in (385, 388, 395, 398, -385, -398):
            scenario = self.skewed(300, lead, 0)
            path = scenario.chip.paths[9]
            self.assertTrue(path.skew_alarm, lead)
            self.assertEqual(path.state, WAIT)
            for frame in scenario.chip.frames[2:]:
                self.assertTrue(all(slot_in_ais(frame, e) for e in (3, 4, 5)))

    def test_absent_member(self):
        sources = [0, 1, 2]
        egress = [0, 1, 2]
        expected, follow = group_layout(sources, egress)
        tributaries = group(sources, 50, [0, 60, -30])
        for n in range(8, 14):
            tributaries[2].events[n] = "ais"
        tributaries[2].events[14] = ("ndf", 80)
        scenario = Scenario(tributaries, slotmap.build([(sources, egress)]), expected, follow)
        chip = scenario.chip
        states = []
        scenario.run(22, lambda n: states.append(chip.paths[0].state))
        checker = scenario.checker
        self.assertEqual(states[6], RUN)
        self.assertEqual(states[11], ABSENT)
        for frame in chip.frames[11:14]:
            self.assertTrue(all(slot_in_ais(frame, e) for e in egress))
        self.assertEqual(states[-1], RUN)
        self.assertGreaterEqual(len(chip.paths[0].alignments), 2)
        reference = checker.good_since(0, 17)
        self.assertGreaterEqual(len(reference), 4)
        for e in egress:
            self.assertTrue(checker.steady(e, 17, 4), e)
            self.assertEqual(checker.good_since(e, 17), reference)
        self.assertIn("ndf", checker.events[0][14:18])

    def test_loss_of_frame(self):
        pairs = [(s, s) for s in (0, 8, 16)]
        tributaries = {s: Tributary(s, 200 + s) for s, _ in pairs}
        scenario = Scenario(tributaries, slotmap.single_paths(pairs), {e: s for s, e in pairs})
        chip = scenario.chip
        scenario.run(6)
        self.assertTrue(all(chip.paths[s].state == RUN for s, _ in pairs))
        chip.set_in_frame(False)
        self.assertTrue(all(chip.paths[s].state == ABSENT for s, _ in pairs))
        scenario.run(2)
        self.assertTrue(all(slot_in_ais(chip.frames[-1], e) for _, e in pairs))
        chip.set_in_frame(True)
        scenario.run(9)
        for _, e in pairs:
            self.assertTrue(scenario.checker.steady(e, 12, 3), e)

    def test_ingress_reset(self):
        sources = [3, 11, 19]
        egress = [20, 21, 22]
        expected, follow = group_layout(sources, egress)
        tributaries = group(sources, 500, [0, -70, 90])
        tributaries[2] = Tributary(2, 300)
        expected[2] = 2
        scenario = Scenario(tributaries, slotmap.build([(sources, egress), ([2], [2])]), expected, follow)
        chip = scenario.chip
        scenario.run(6)
        chip.reset_ingress()
        self.assertTrue(all(path.state == ABSENT for path in chip.paths.values()))
        scenario.run(11)
        for frame in chip.frames[6:8]:
            self.assertTrue(all(slot_in_ais(frame, e) for e in expected))
        reference = scenario.checker.good_since(20, 12)
        self.assertGreaterEqual(len(reference), 3)
        for e in expected:
            self.assertIn("ndf", scenario.checker.events[e][9:12], e)
            self.assertTrue(scenario.checker.steady(e, 12, 3), e)
        for e in egress:
            self.assertEqual(scenario.checker.good_since(e, 12), reference)

    def test_swap_every_frame(self):
        group_sources = [0, 1, 2]
        changing = [21, 22, 23]
        singles = list(range(3, 21))
        tributaries = group(group_sources, 120, [0, 40, -40])
        tributaries.update(group(changing, 600))
        for s in singles:
            tributaries[s] = Tributary(s, (53 * s) % SPE_BYTES)
        common = [([s], [s]) for s in singles]
        first = slotmap.build([(group_sources, group_sources, 0)] + common + [([s], [s]) for s in changing], low=30, high=34)
        second = slotmap.build([(changing, changing, 0), (group_sources, group_sources, 1)] + common, low=30, high=34)
        expected, follow = group_layout(group_sources, group_sources)
        expected.update({s: s for s in singles})
        scenario = Scenario(tributaries, first, expected, follow, FAST)
        chip = scenario.chip
        scenario.run(6)
        chip.write_standby(second)

        swaps = []
        swap = chip.swap

        def counted_swap():
            swaps.append(chip.egress_number)
            swap()
        chip.swap = counted_swap
        scenario.run(30, lambda number: chip.request_swap())
        self.assertEqual(len(swaps), 29)
        for head in [0] + singles:
            path = chip.paths[head]
            self.assertTrue(path.adjustments, head)
            self.assertTrue(spaced(path.adjustments), head)
        reference = scenario.checker.good_since(0, 4)
        for e in expected:
            self.assertTrue(scenario.checker.steady(e, 4, 28), e)
            self.assertNotIn("ndf", scenario.checker.events[e][5:], e)
        for e in group_sources:
            self.assertEqual(scenario.checker.good_since(e, 4), reference)

    def test_entry_change_at_swap(self):
        pairs = [(0, 0), (1, 1), (2, 2), (3, 3)]
        swapped = [(0, 1), (1, 0), (2, 2), (3, 3)]
        tributaries = {s: Tributary(s, 100 + 150 * s) for s, _ in pairs}
        scenario = Scenario(tributaries, slotmap.single_paths(pairs), {e: s for s, e in pairs})
        chip = scenario.chip
        scenario.run(6)
        chip.write_standby(slotmap.single_paths(swapped))
        chip.request_swap()
        scenario.checker = SpeChecker({e: s for s, e in swapped})
        scenario.run(1)
        self.assertEqual([chip.paths[s].spacing for s in range(4)], [3, 3, 0, 0])
        scenario.run(6)
        events = scenario.checker.events
        for e in (0, 1):
            self.assertEqual(events[e], ["ndf"] + ["norm"] * 6)
            self.assertTrue(scenario.checker.steady(e, 1, 4), e)
        for e in (2, 3):
            self.assertEqual(events[e], ["lop", "lop", "new"] + ["norm"] * 4)

    def test_hidden_path_shown_at_swap(self):
        pairs = [(0, 0), (1, 1), (2, 2), (3, 3)]
        hidden = slotmap.single_paths(pairs)
        hidden[0] &= ~(0x40 << 10)
        hidden[1] &= ~0x1F
        tributaries = {s: Tributary(s, 100 + 150 * s) for s, _ in pairs}
        scenario = Scenario(tributaries, hidden, {0: 0, 2: 2, 3: 0})
        chip = scenario.chip
        scenario.run(6)
        self.assertTrue(all(chip.paths[s].state == RUN for s in range(4)))
        chip.write_standby(slotmap.single_paths(pairs))
        chip.request_swap()
        scenario.checker = SpeChecker({e: s for s, e in pairs})
        scenario.run(5)

        # the slot only enabled sends its path's pointer from the first frame, without NDF
        first = chip.frames[-5].data[1]
        self.assertEqual((first[H1_TIME], first[H2_TIME]), encode(chip.paths[1].pointer))
        self.assertEqual(first[H3_TIME], 0)
        events = scenario.checker.events
        self.assertEqual(events[1], ["lop", "lop", "new", "norm", "norm"])
        self.assertEqual(events[3], ["ndf"] + ["norm"] * 4)

    def test_stale_j1_after_swap(self):
        sources = [12, 13, 14]
        egress = [6, 7, 8]
        expected, follow = group_layout(sources, egress)
        oldest = []
        for phase in (0, 1300000, 2600000):
            tributaries = group(sources, 650, [0, 300, 150])
            singles = slotmap.single_paths(zip(sources, egress))
            scenario = Scenario(tributaries, singles, dict(zip(egress, sources)), phase=phase)
            chip = scenario.chip
            scenario.run(5)
            self.assertEqual(chip.paths[13].state, RUN)
            chip.write_standby(slotmap.build([(sources, egress)]))
            chip.request_swap()
            serials = {}
            swap = chip.swap

            def recorded_swap():
                serials.update({s: chip.store.serial[s] for s in sources})
                oldest.append(max(chip.store.age[s] for s in sources))
                swap()
            chip.swap = recorded_swap
            scenario.checker = SpeChecker(expected, follow)
            scenario.run(7)
            path = chip.paths[12]
            self.assertEqual(path.state, RUN)
            self.assertFalse(path.j1_alarm)
            alignment = path.alignments[0]
            for s in sources:
                self.assertGreater(alignment[s][0], serials[s], (phase, s))
            reference = scenario.checker.good_since(6, 3)
            self.assertGreaterEqual(len(reference), 3)
            for e in egress:
                self.assertTrue(scenario.checker.steady(e, 3, 3), e)
                self.assertEqual(scenario.checker.good_since(e, 3), reference)
        self.assertGreater(max(oldest), RING)

    def test_map_valid_after_reset(self):
        pairs = [(s, 23 - s) for s in range(24)]
        tributaries = {s: Tributary(s, (31 * s) % SPE_BYTES) for s in range(24)}
        words = slotmap.single_paths(pairs)
        scenario = Scenario(tributaries, words, {e: s for s, e in pairs})
        chip = scenario.chip
        scenario.run(8)
        self.assertTrue(scenario.checker.steady(0, 3, 3))

        # both maps hold the provisioning across rst_n
        chip.write_standby(words)
        chip.request_swap()
        self.assertFalse(chip.write_standby(words))
        self.assertTrue(chip.refused)
        chip.reset()
        self.assertEqual((chip.active, chip.valid, chip.pending), (0, False, False))
        scenario.run(6)
        for frame in chip.frames:
            self.assertTrue(all(slot_in_ais(frame, e) for e in range(24)))
        chip.request_swap()
        scenario.checker = SpeChecker({e: s for s, e in pairs})
        scenario.run(10)
        self.assertTrue(chip.valid)
        for s, e in pairs:
            self.assertTrue(scenario.checker.steady(e, 3, 4), e)

        # a datapath reset keeps the active map while the standby one is half written
        active = chip.active
        chip.write_standby([0] * 8)
        chip.reset_datapath()
        self.assertEqual((chip.active, chip.valid), (active, True))
        scenario.checker = SpeChecker({e: s for s, e in pairs})
        scenario.run(8)
        for s, e in pairs:
            self.assertTrue(scenario.checker.steady(e, 3, 3), e)


if __name__ == "__main__":
    suite = unittest.TestSuite()
    for case in (PointerTest, StoreTest, FramerTest, DatapathTest):
        suite.addTests(unittest.defaultTestLoader.loadTestsFromTestCase(case))
    selected = sys.argv[1:]
    if selected:
        suite = unittest.TestSuite(t for t in suite if any(name in t.id() for name in selected))
    result = unittest.TextTestRunner(verbosity=2, stream=sys.stdout).run(suite)
    failed = len(result.failures) + len(result.errors)
    print(f"{result.testsRun - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)

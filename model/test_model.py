# Reference model self-test

import os
import random
import tempfile
import unittest

import code8b10b
import registers as reg
import rtl_package
import stimulus as stim
from case_file import Case, CaseError, GAP_POLICIES, build_case
from trg_model import Chip, Matcher, PATTERN_SLOTS, SEED_MASK, scramble_byte, word_bits

NEGATIVE = code8b10b.NEGATIVE
POSITIVE = code8b10b.POSITIVE


def bits_to_words(bits):
    return [int(bits[start:start + 80][::-1], 2) for start in range(0, len(bits) - 79, 80)]


def run_lane(chip, lane, words):
    # Feed words to one lane's data path and collect the per-word results
    results = []
    for word in words:
        results.append(chip.lanes[lane].take_word(1, word, len(results)))
    return results


class Code8b10bTest(unittest.TestCase):
    def test_known_code_groups(self):
        # Code groups as IEEE Std 802.3 Table 36-1 and 36-2 list them
        known = {
            (0x1BC, NEGATIVE): "0011111010", (0x1BC, POSITIVE): "1100000101",
            (0x13C, POSITIVE): "1100000110", (0x11C, NEGATIVE): "0011110100",
            (0x1F7, NEGATIVE): "1110101000", (0x000, NEGATIVE): "1001110100",
            (0x000, POSITIVE): "0110001011", (0xB5, NEGATIVE): "1010101010",
            (0xF1, NEGATIVE): "1000110111", (0xF1, POSITIVE): "1000110001",
            (0xEB, POSITIVE): "1101001000", (0x07, POSITIVE): "0001110100",
        }
        for (symbol, running), code in known.items():
            self.assertEqual(code8b10b.encode(symbol, running)[0], code, code8b10b.symbol_name(symbol))

    def test_round_trip_keeps_disparity(self):
        rng = random.Random(1)
        running = NEGATIVE
        decoder_running = None
        symbols = [rng.randrange(256) for _ in range(3000)] + [0x100 | byte for byte in code8b10b.CONTROL_SYMBOLS]
        for symbol in symbols:
            code, running = code8b10b.encode(symbol, running)
            self.assertEqual(abs(code8b10b.disparity(code)) <= 2, True)
            decoded, error, decoder_running = code8b10b.decode(code, decoder_running)
            self.assertEqual((decoded, error), (symbol, False))
            if decoder_running is not None:
                self.assertEqual(decoder_running, running)

    def test_code_errors(self):
        self.assertNotIn(stim.INVALID_CODE, code8b10b.DECODE)
        self.assertEqual(code8b10b.decode(stim.INVALID_CODE, NEGATIVE)[:2], (0x000, True))
        wrong = code8b10b.encode(0x00, POSITIVE)[0]
        self.assertEqual(code8b10b.decode(wrong, NEGATIVE)[:2], (0x00, True))
        self.assertEqual(code8b10b.decode(wrong, None)[:2], (0x00, False))
        self.assertIsNone(code8b10b.decode(wrong, None)[2])
        self.assertEqual(code8b10b.decode(code8b10b.encode(0x03, POSITIVE)[0], None)[2], NEGATIVE)


class ScramblerTest(unittest.TestCase):
    def test_table_matches_bit_rule(self):
        # The bit rule as the interface specification writes it
        rng = random.Random(2)
        for _ in range(2000):
            state = rng.randrange(1 << 23)
            byte = rng.randrange(256)
            expected_state = state
            expected = 0
            for bit in range(8):
                expected |= (((byte >> bit) & 1) ^ ((expected_state >> 22) & 1)) << bit
                feedback = 0
                for tap in (22, 20, 15, 7, 4, 1):
                    feedback ^= (expected_state >> tap) & 1
                expected_state = ((expected_state << 1) & SEED_MASK) | feedback
            self.assertEqual(scramble_byte(state, byte), (expected_state, expected))


class AlignerTest(unittest.TestCase):
    def test_lock_at_every_offset(self):
        for offset in range(10):
            chip = Chip()
            stream = stim.BitStream()
            stream.append("10" * (offset // 2) + "1" * (offset % 2))
            encoder = stim.Encoder8b10b(stream)
            encoder.send([stim.COM, stim.COM] + list(range(1, 7)))
            encoder.send(list(range(0x10, 0x40)))
            results = run_lane(chip, 0, bits_to_words("".join(stream.bits)))
            symbols = [symbol for result in results for symbol in result.symbols]
            self.assertEqual(symbols[:8], [stim.COM] + list(range(1, 7)) + [0x10], "offset %d" % offset)
            self.assertTrue(chip.lanes[0].locked())
            self.assertFalse(any(result.code_error or result.lost for result in results))

    def test_slip_loses_and_relocks(self):
        chip = Chip()
        stream = stim.BitStream()
        encoder = stim.Encoder8b10b(stream)
        encoder.send([stim.COM, stim.COM] + [0x4A] * 30)
        stream.slip(-3)
        encoder.send([stim.COM] + [0x4A] * 9 + [stim.COM] + [0x4A] * 29)
        results = run_lane(chip, 0, bits_to_words("".join(stream.bits)))
        self.assertEqual(sum(result.lost for result in results), 1)
        self.assertTrue(chip.lanes[0].locked())
        self.assertEqual(results[-1].symbols, [0x4A] * 8)

    def test_block_lock_and_descrambling(self):
        chip = Chip()
        chip.write(reg.lane(0, reg.LANE_CTRL), 1)
        chip.write(reg.lane(0, reg.LANE_SEED), 0x1234)
        stream = stim.BitStream()
        stream.append("1" * 37)
        encoder = stim.Encoder128b130b(stream, 0x1234)
        for _ in range(4):
            encoder.ordered_set(stim.skp_block())
        payload = list(range(16))
        for _ in range(4):
            encoder.data(payload)
        results = run_lane(chip, 0, bits_to_words("".join(stream.bits)))
        symbols = [symbol for result in results for symbol in result.symbols]
        self.assertEqual(symbols[:16], [0x100 | byte for byte in stim.skp_block()])
        self.assertEqual(symbols[16:64], payload * 3)

    def test_fourth_header_error_drops_lock(self):
        chip = Chip()
        chip.write(reg.lane(0, reg.LANE_CTRL), 1)
        stream = stim.BitStream()
        encoder = stim.Encoder128b130b(stream)
        for _ in range(6):
            encoder.ordered_set(stim.skp_block())
        for header in ("00", "11", "11"):
            encoder.data(header=header, payload=[0] * 16)
        for _ in range(3):
            encoder.ordered_set(stim.skp_block())
        encoder.data(header="00", payload=[0] * 16)
        encoder.ordered_set(stim.skp_block())
        results = run_lane(chip, 0, bits_to_words("".join(stream.bits)))
        self.assertEqual(sum(result.header_error for result in results), 4)
        self.assertEqual(sum(result.lost for result in results), 1)


class MatcherTest(unittest.TestCase):
    def test_prefix_vector_and_counts(self):
        matcher = Matcher(2)
        for position, symbol in enumerate(stim.fts_set()):
            matcher.set_position(0, 12 + position, symbol, 0x1FF)
        matcher.set_position(1, 15, stim.COM, 0x1FF)
        counts, _ = matcher.word(stim.fts_set() * 2, set())
        self.assertEqual(counts, [0, 0])
        counts, _ = matcher.word([0x11] * 6 + stim.fts_set()[:2], set())
        self.assertEqual(counts, [0, 0])
        counts, _ = matcher.word(stim.fts_set()[2:] + stim.fts_set() + [0x11, 0x22], set())
        self.assertEqual(counts, [2, 1])
        counts, _ = matcher.word(stim.fts_set() * 2, {4})
        self.assertEqual(counts, [1, 1])

    def test_record_of_last_match_lowest_slot(self):
        matcher = Matcher(3)
        for slot in range(3):
            matcher.set_position(slot, 15, 0x1FF if slot < 2 else 0x0AA, 0x1FF)
            matcher.set_config(slot, True, 1, 2, 3)
        matcher.word(list(range(16)), set())
        _, record = matcher.word([0x10, 0x0AA, 0x20, 0x30, 0x40, 0x1FF, 0x50], set())
        self.assertEqual(record, (5, 0, 0x40, 0x30, 0x20))


class PackageTest(unittest.TestCase):
    def test_parameter_skips_comments(self):
        with tempfile.TemporaryDirectory() as directory:
            path = os.path.join(directory, "trg_pkg.sv")
            with open(path, "w") as handle:
                handle.write("package trg_pkg;\n  // parameter int PATTERN_SLOTS = 9;\n"
                             "  parameter int PATTERN_SLOTS = 3;\n  parameter int LANES = 8;\nendpackage\n")
            self.assertEqual(rtl_package.parameter("PATTERN_SLOTS", path), 3)
            with self.assertRaises(ValueError):
                rtl_package.parameter("SYMBOLS", path)

    def test_slot_count_is_accepted(self):
        self.assertIn(PATTERN_SLOTS, range(2, 7))


def program(case, lanes, arcs, global_arcs, counters=(), window=1):
    # FTS in slot 0 of every lane, one table on every lane, the global table
    for lane in lanes:
        for counter, mode, threshold in counters:
            case.write(reg.lane(lane, reg.counter_config(counter)), mode)
            case.write(reg.lane(lane, reg.threshold(counter)), threshold)
        for state, state_arcs in arcs.items():
            for index in range(4):
                word = state_arcs[index] if index < len(state_arcs) else 0
                case.write(reg.lane(lane, reg.table(0, state, index)), word & 0xFFFFFFFF)
                case.write(reg.lane(lane, reg.table(0, state, index) + 4), word >> 32)
        for position, symbol in enumerate(stim.fts_set()):
            case.write(reg.lane(lane, reg.pattern(0, 12 + position)), symbol | (0x1FF << 16))
    for state, state_arcs in global_arcs.items():
        for index, word in enumerate(state_arcs):
            case.write(reg.global_arc_address(state, index), word)
    case.write(reg.WINDOW, window)
    case.write(reg.CONTROL, 0x100 | sum(1 << lane for lane in lanes))
    case.idle(8)


def fts_source(words_with_fts, count):
    # A locked 8b/10b lane with one FTS in each listed word
    stream = stim.BitStream()
    encoder = stim.Encoder8b10b(stream)
    encoder.send([stim.COM, stim.COM] + [0x11] * 22)
    for word in range(3, count):
        encoder.send(stim.fts_set() + [0x11] * 4 if word in words_with_fts else [0x11] * 8)
    return stim.LaneSource(stream)


class SequencerTest(unittest.TestCase):
    trigger = {0: [reg.global_arc(lanes=1, source=0, trigger=True)]}

    def test_timer_event_follows_own_restart(self):
        case = Case("timer", GAP_POLICIES[0])
        program(case, [0], {0: [reg.lane_arc(mask=reg.hit(0), next_state=1, count=reg.actions(c0=reg.RESTART))],
                            1: [reg.lane_arc(mask=reg.threshold_event(0), next_state=2, flags=1)],
                            2: []}, self.trigger, counters=[(0, reg.MODE_TIMER, 20)])
        found = case.play(stim.build_lines({0: fts_source({5}, 60)}, 60))
        self.assertEqual(found, [5 + 6 + 20 + 1 + 5])

    def test_back_to_back_transitions(self):
        case = Case("chain", GAP_POLICIES[0])
        arcs = {state: [reg.lane_arc(mask=reg.hit(0), next_state=state + 1, flags=1)] for state in range(4)}
        arcs[4] = []
        program(case, [0], arcs, self.trigger)
        found = case.play(stim.build_lines({0: fts_source({10, 11, 12, 13, 14}, 40)}, 40))
        self.assertEqual(found, [21, 22, 23, 24])


class GlobalTest(unittest.TestCase):
    def test_held_pulses_are_consumed(self):
        # One set of pulses advances one state; the second set triggers
        case = Case("held", GAP_POLICIES[0])
        every = dict(lanes=0x3, source=0, every=True)
        program(case, [0, 1], {0: [reg.lane_arc(mask=reg.hit(0), next_state=0, flags=1)]},
                {0: [reg.global_arc(next_state=1, **every)],
                 1: [reg.global_arc(next_state=2, trigger=True, **every)]}, window=3)
        sources = {0: fts_source({10, 30}, 50), 1: fts_source({11, 31}, 50)}
        found = case.play(stim.build_lines(sources, 50))
        self.assertEqual(found, [31 + 11])
        self.assertEqual(case.read(reg.STATUS) & 0xF, 2)

    def test_global_flag_round_trip(self):
        # trig_arm moves the state, whose flag moves lane 0, whose lane flag triggers
        case = Case("flag", GAP_POLICIES[0])
        program(case, [0], {0: [reg.lane_arc(mask=reg.global_flag(2), next_state=0, flags=1)]},
                {0: [reg.global_arc(need_arm=True, next_state=1, flags=4)],
                 1: [reg.global_arc(lanes=0x1, source=0, next_state=1, trigger=True)]})
        lines = stim.build_lines({}, 30)
        lines[4].arm = 1
        found = case.play(lines)

        # Move at 5, flag in the event register at 7, lane move at 8, trig_out 5 edges later
        self.assertEqual(found, [4 + 1 + 2 + 1 + 5])


class CaseFileTest(unittest.TestCase):
    def test_files_and_gap_independence(self):
        def builder(case):
            case.write(reg.WINDOW, 2)
            case.read(reg.WINDOW, expect=2)
            case.read(reg.ID, expect=0x4B540800 + PATTERN_SLOTS)
            case.read(reg.TS_LO, mask=0)
            case.play([stim.Line(valid=1, words=[0x1234] + [0] * 7)])

        case = build_case("unit", builder)
        with tempfile.TemporaryDirectory() as directory:
            command_path, lanes_path = case.write_files(directory)
            with open(command_path) as handle:
                lines = handle.read().splitlines()
            self.assertTrue(lines[0].startswith("//"))
            self.assertTrue(all(len(line) == 32 for line in lines[1:]))
            self.assertEqual(lines[-1], "0" * 32)
            with open(lanes_path) as handle:
                rows = handle.read().splitlines()[1:]
            self.assertEqual(len(rows), 1)
            self.assertEqual(int(rows[0], 16), (1 << 640) | 0x1234)
            self.assertTrue(os.path.exists(lanes_path))

    def test_timing_dependent_read_is_refused(self):
        def builder(case):
            case.read(reg.TS_LO)

        with self.assertRaises(CaseError):
            build_case("unit", builder)

    def test_word_bit_order(self):
        self.assertEqual(word_bits(1)[0], "1")
        self.assertEqual(word_bits(1 << 79)[79], "1")


if __name__ == "__main__":
    unittest.main()

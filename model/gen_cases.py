#!/usr/bin/env python3
# Test case generator

import argparse
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import code8b10b
import registers as reg
import stimulus as stim
from case_file import build_case
from trg_model import LANES, OKAY, SLVERR, PATTERN_SLOTS

LATENCY = 11
ALL_LANES = (1 << LANES) - 1
PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(PROJECT, "tests", "cases")


# Programming helpers

def lane_write(case, lane, offset, data, expect=OKAY):
    return case.write(reg.lane(lane, offset), data, expect)


def lane_read(case, lane, offset, mask=0xFFFFFFFF, expect=None, response=OKAY):
    return case.read(reg.lane(lane, offset), mask, expect, response)


def set_coding(case, lane, coding, page=0, initial=0):
    lane_write(case, lane, reg.LANE_CTRL, coding | (page << 2) | (initial << 3))


def realign(case, lane, coding, page=0, initial=0):
    lane_write(case, lane, reg.LANE_CTRL, coding | 2 | (page << 2) | (initial << 3))


def set_pattern(case, lane, slot, symbols, care=0x1FF):
    # Right-align the symbols in the 16 positions and clear the positions before them
    written = case.patterns
    old = written.get((lane, slot), set())
    start = 16 - len(symbols)
    for position in range(16):
        if position >= start:
            symbol = symbols[position - start]
            cared = care if isinstance(care, int) else care[position - start]
            lane_write(case, lane, reg.pattern(slot, position), symbol | (cared << 16))
        elif position in old:
            lane_write(case, lane, reg.pattern(slot, position), 0)
    written[(lane, slot)] = set(range(start, 16))


def set_slot(case, lane, slot, record=False, link=0, lane_number=0, preset=0):
    lane_write(case, lane, reg.slot_config(slot),
               int(record) | (link << 4) | (lane_number << 8) | (preset << 12))


def set_counter(case, lane, counter, mode, source=0, threshold=None):
    lane_write(case, lane, reg.counter_config(counter), mode | (source << 4))
    if threshold is not None:
        lane_write(case, lane, reg.threshold(counter), threshold)


def set_table(case, lane, page, states, compact=False):
    # Write all four arcs of every listed state, disabled where not given.
    # Compact writes skip a low word that the lane's holding register already
    # holds, since the high-word write stores the last low word written.
    for state, arcs in states.items():
        for index in range(4):
            word = arcs[index] if index < len(arcs) else 0
            low = word & 0xFFFFFFFF
            if not compact or case.chip.lanes[lane].table_low != low:
                lane_write(case, lane, reg.table(page, state, index), low)
            lane_write(case, lane, reg.table(page, state, index) + 4, word >> 32)


def set_global(case, states):
    for state, arcs in states.items():
        for index in range(4):
            word = arcs[index] if index < len(arcs) else 0
            case.write(reg.global_arc_address(state, index), word)


def arm(case, lanes=ALL_LANES, global_arm=True, settle=16):
    case.write(reg.CONTROL, lanes | (int(global_arm) << 8))
    case.idle(settle)


def disarm(case, settle=16):
    case.write(reg.CONTROL, 0)
    case.idle(settle)


def random_data(rng, count, avoid=()):
    # Data symbols without control bit, avoiding some values
    result = []
    while len(result) < count:
        value = rng.randrange(256)
        if value not in avoid:
            result.append(value)
    return result


def control_bytes(payload):
    return [0x100 | byte for byte in payload]


class Lane8b10b:
    # 8b/10b transmitter of one lane
    def __init__(self, rng, offset=0, lane=None):
        self.rng = rng
        self.lane = lane
        self.source = stim.LaneSource()
        self.stream = self.source.stream
        self.stream.append("10" * (offset // 2) + "1" * (offset % 2))
        self.encoder = stim.Encoder8b10b(self.stream)

    def stream_offset(self):
        return len(self.stream) % 10

    def send(self, symbols):
        self.encoder.send(symbols)
        return len(self.stream) - 1

    def filler(self, count):
        self.send(random_data(self.rng, count, avoid=(stim.TS1_ID, stim.TS2_ID)))

    def fill_to(self, word, symbol):
        # Send filler until the next symbol is symbol index symbol of the given word
        target = 80 * word + 10 * symbol + self.stream_offset()
        missing = (target - len(self.stream)) // 10
        if missing < 0:
            raise ValueError("stream is already past word %d symbol %d" % (word, symbol))
        self.filler(missing)

    def end_line(self, position):
        return self.source.line_of(position)


class Lane128b130b:
    # 128b/130b transmitter of one lane
    def __init__(self, rng, prefix="", seed=0x7FFFFF, lane=None):
        self.rng = rng
        self.lane = lane
        self.source = stim.LaneSource()
        self.stream = self.source.stream
        self.stream.append(prefix)
        self.encoder = stim.Encoder128b130b(self.stream, seed)

    def ordered_set(self, payload, header="10"):
        self.encoder.ordered_set(payload, header)
        return self.encoder.byte_end(15)

    def data(self, payload=None, header="01", avoid=()):
        if payload is None:
            payload = random_data(self.rng, 16, avoid)
        self.encoder.data(payload, header)
        return self.encoder.byte_end(15)

    def data_blocks(self, count, avoid=()):
        for _ in range(count):
            self.data(avoid=avoid)

    def end_line(self, position):
        return self.source.line_of(position)


def lock_preamble_8b10b(lane_tx, sets=6):
    # Commas for lock, then idle traffic
    lane_tx.send([stim.COM, stim.COM])
    lane_tx.filler(6)
    for _ in range(sets):
        lane_tx.send(stim.skp_set())
        lane_tx.filler(4)


def lock_preamble_128b130b(lane_tx, skp_blocks=5, data_blocks=3):
    for _ in range(skp_blocks):
        lane_tx.ordered_set(stim.skp_block())
    lane_tx.data_blocks(data_blocks)


# Workload

WORKLOAD_CYCLES = 2048
WORKLOAD_BYTE = 0xC5


def workload(case):
    rng = random.Random(11)
    for lane in range(4, 8):
        set_coding(case, lane, 1)
    for lane in range(LANES):
        if lane < 4:
            set_pattern(case, lane, 0, stim.skp_set())
        else:
            set_pattern(case, lane, 0, [WORKLOAD_BYTE])
        set_counter(case, lane, 0, reg.MODE_HITS, source=0)
        set_table(case, lane, 0, {0: [reg.lane_arc(next_state=1, count=reg.actions(c0=reg.STEP))], 1: []})
    arm(case, global_arm=False)

    sources = {}
    for lane in range(4):
        sources[lane] = workload_8b10b(rng)
    for lane in range(4, 8):
        sources[lane] = workload_128b130b(rng, lane)
    case.play(stim.build_lines(sources, WORKLOAD_CYCLES), expect=[])

    # Every word sent is one match
    for lane in range(LANES):
        lane_read(case, lane, reg.counter_value(0), expect=case.valid_words[lane])


def workload_8b10b(rng):
    # The lock word and the next carry no match, so words 2 and 3 carry two SKP each
    lane_tx = Lane8b10b(rng)
    lane_tx.send([stim.COM] + stim.skp_set() + random_data(rng, 3))
    lane_tx.send(stim.skp_set() + random_data(rng, 4))
    for _ in range(2):
        lane_tx.send(stim.skp_set() + stim.skp_set())
    for _ in range(WORKLOAD_CYCLES - 4):
        lane_tx.send(stim.skp_set() + random_data(rng, 4))
    return lane_tx.source


def workload_128b130b(rng, lane):
    # Place one matching byte per word on average, counting from the first
    # byte at which a 16-position prefix vector can be full
    blocks = WORKLOAD_CYCLES * 80 // 130 + 2
    kinds = ["skp" if index < 4 or index % 40 == 0 else "data" for index in range(blocks)]
    payloads = [stim.skp_block() if kind == "skp" else random_data(rng, 16, avoid=(WORKLOAD_BYTE,))
                for kind in kinds]
    by_word = {}
    delivered = 0
    for block in range(3, blocks):
        for byte in range(16):
            word = (130 * block + 9 + 8 * byte) // 80
            if word >= WORKLOAD_CYCLES:
                break
            if delivered >= 15 and kinds[block] == "data":
                by_word.setdefault(word, []).append((block, byte))
            delivered += 1
    placed = 0
    for word in range(WORKLOAD_CYCLES):
        for block, byte in by_word.get(word, [])[:max(0, word + 1 - placed)]:
            payloads[block][byte] = WORKLOAD_BYTE
            placed += 1
    if placed != WORKLOAD_CYCLES:
        raise ValueError("lane %d: placed %d matches in %d words" % (lane, placed, WORKLOAD_CYCLES))
    lane_tx = Lane128b130b(rng)
    for kind, payload in zip(kinds, payloads):
        if kind == "skp":
            lane_tx.ordered_set(payload)
        else:
            lane_tx.data(payload)
    return lane_tx.source


# Trigger latency

def latency(case):
    rng = random.Random(12)
    transmitters = {}
    for lane in range(LANES):
        if lane < 4:
            transmitters[lane] = Lane8b10b(rng)
            set_pattern(case, lane, 0, stim.ts1(0x21, lane, 4))
        else:
            set_coding(case, lane, 1)
            transmitters[lane] = Lane128b130b(rng)
            set_pattern(case, lane, 0, control_bytes(stim.ts1_block(0x21, lane, 4)))
        set_table(case, lane, 0, {0: [reg.lane_arc(mask=reg.hit(0), next_state=0, flags=1)]})
    set_global(case, {0: [reg.global_arc(lanes=ALL_LANES, source=reg.lane_flag(0), trigger=True)]})

    # Lock every lane
    for lane, lane_tx in transmitters.items():
        if lane < 4:
            lock_preamble_8b10b(lane_tx)
            lane_tx.fill_to(8, 0)
        else:
            lock_preamble_128b130b(lane_tx)
    sources = {lane: lane_tx.source for lane, lane_tx in transmitters.items()}
    case.play(stim.build_lines(sources, 8), expect=[])
    for lane in range(LANES):
        lane_read(case, lane, reg.LANE_STATUS, mask=1, expect=1)
    arm(case)

    # Send one TS1 per lane in turn, ending at a different symbol of the word
    ends = {}
    for lane, lane_tx in transmitters.items():
        if lane < 4:
            lane_tx.fill_to(8 + 12 + 24 * lane, 0)
            lane_tx.filler(3 + 2 * lane)
            ends[lane] = lane_tx.send(stim.ts1(0x21, lane, 4))
            lane_tx.filler(8 * 24 * 8)
        else:
            lane_tx.data_blocks(9 + 15 * (lane - 4) + (lane - 4))
            ends[lane] = lane_tx.ordered_set(stim.ts1_block(0x21, lane, 4))
            lane_tx.data_blocks(150)
    length = 8 + 24 * 8
    lines = stim.build_lines(sources, length)
    marks = sorted(transmitters[lane].end_line(ends[lane]) for lane in range(LANES))
    case.play(lines, expect=[mark + LATENCY for mark in marks], marks=marks)


# Lane sequencer

R1_TIMER = 40
R1_STEPS = 3
REWRITE_OLD = 0x5A
REWRITE_NEW = 0xA5

# A timer restarted by the arc that judges a word reaches its threshold
# R1_TIMER edges later, and its event is judged one edge after that
TIMER_TRIGGER = LATENCY + R1_TIMER + 1


def lock_all_8b10b(case, rng, lanes=range(LANES), words=8):
    # Lock every lane in 8b/10b before arming
    transmitters = {lane: Lane8b10b(rng) for lane in lanes}
    for lane_tx in transmitters.values():
        lock_preamble_8b10b(lane_tx)
        lane_tx.fill_to(words, 0)
    sources = {lane: lane_tx.source for lane, lane_tx in transmitters.items()}
    case.play(stim.build_lines(sources, words), expect=[])
    for lane in lanes:
        lane_read(case, lane, reg.LANE_STATUS, mask=1, expect=1)
    return transmitters, sources


def current_word(lane_tx):
    return -(-len(lane_tx.stream) // 80)


def sequencer(case):
    rng = random.Random(13)
    trigger_on_flag0 = {0: [reg.global_arc(lanes=ALL_LANES, source=reg.lane_flag(0), trigger=True)]}

    # Chain every lane: two always-true steps, then four steps on one SKP per word
    always = reg.threshold_event(3)
    chain = {0: [reg.lane_arc(mask=always, next_state=1, flags=2, count=reg.actions(c2=reg.STEP))],
             1: [reg.lane_arc(mask=always, next_state=2, flags=2, count=reg.actions(c2=reg.STEP))]}
    for state in range(2, 6):
        chain[state] = [reg.lane_arc(mask=reg.hit(0), next_state=state + 1, flags=1)]
    chain[6] = []
    for lane in range(LANES):
        set_pattern(case, lane, 0, stim.skp_set())
        set_pattern(case, lane, 1, [REWRITE_OLD])
        set_counter(case, lane, 3, reg.MODE_STEP, threshold=0)
        set_table(case, lane, 0, chain)
    set_global(case, trigger_on_flag0)
    transmitters, sources = lock_all_8b10b(case, rng)
    arm(case)
    for lane in range(LANES):
        lane_read(case, lane, reg.LANE_STATUS, mask=0x1FF, expect=0x003 | (2 << 2))
        lane_read(case, lane, reg.counter_value(2), expect=2)

    # Four SKP words in a row on each lane in turn
    ends = []
    for lane, lane_tx in transmitters.items():
        lane_tx.fill_to(12 + 10 * lane, 0)
        for _ in range(4):
            ends.append((lane, lane_tx.send(stim.skp_set())))
            lane_tx.filler(4)
        lane_tx.fill_to(8 + 96, 0)
    lines = stim.build_lines(sources, 96)
    case.play(lines, expect=[transmitters[lane].end_line(end) + LATENCY for lane, end in ends])
    for lane in range(LANES):
        lane_read(case, lane, reg.LANE_STATUS, mask=0xFC, expect=6 << 2)
    disarm(case)

    # Program page 1 of lanes 0 to 3 and arm onto it; lane 6 keeps running
    # disarmed with a one-symbol pattern in slot 0, whose prefix vector fills
    program_page_1(case)
    set_pattern(case, 6, 0, [REWRITE_OLD])
    arm(case, lanes=0x0F)
    lane_read(case, 3, reg.LANE_STATUS, mask=0x1FF, expect=0x103 | (5 << 2))
    lane_read(case, 0, reg.LANE_STATUS, mask=0x1FF, expect=0x103 | (1 << 2))

    # Lane 0: TS2 in time, TS2 judged with the timer event, then no TS2
    base = current_word(transmitters[0])
    lane_tx = transmitters[0]
    lane_tx.fill_to(base + 4, 0)
    lane_tx.send(stim.ts1(0x21, 0))
    lane_tx.fill_to(base + 14, 0)
    lane_tx.send(stim.ts2(0x21, 0))
    lane_tx.fill_to(base + 24, 0)
    lane_tx.send(stim.ts1(0x21, 0))
    lane_tx.fill_to(base + 25 + R1_TIMER, 0)
    lane_tx.send(stim.ts2(0x21, 0))
    lane_tx.fill_to(base + 110, 0)
    timer_end = lane_tx.send(stim.ts1(0x21, 0))

    # Lane 1: three FTS words, twice; the third step raises the flag one cycle later
    lane_tx = transmitters[1]
    step_ends = []
    for repeat in range(2):
        for number in range(R1_STEPS):
            lane_tx.fill_to(base + 6 + 40 * repeat + 5 * number, 2)
            step_ends.append(lane_tx.send(stim.fts_set()))

    # Lane 2: twenty back-to-back FTS, then five words with an SKP and an FTS
    lane_tx = transmitters[2]
    lane_tx.fill_to(base + 10, 0)
    for _ in range(10):
        lane_tx.send(stim.fts_set() + stim.fts_set())
    for _ in range(5):
        lane_tx.filler(2)
        lane_tx.send(stim.skp_set())
        lane_tx.send(stim.fts_set()[:2])
        lane_tx.send(stim.fts_set()[2:])

    # Lane 3: TS1 on the page-1 initial state
    lane_tx = transmitters[3]
    lane_tx.fill_to(base + 70, 1)
    page_end = lane_tx.send(stim.ts1(0x21, 3))

    length = 180
    page_sources = {lane: sources[lane] for lane in (0, 1, 2, 3, 6)}
    for lane in range(4):
        transmitters[lane].fill_to(base + length, 0)
    transmitters[6].fill_to(current_word(transmitters[6]) + length, 0)
    lines = stim.build_lines(page_sources, length)
    expect = [transmitters[0].end_line(timer_end) + TIMER_TRIGGER,
              transmitters[3].end_line(page_end) + LATENCY]
    expect += [transmitters[1].end_line(step_ends[index]) + LATENCY + 1 for index in (2, 5)]
    case.play(lines, expect=expect)
    lane_read(case, 2, reg.counter_value(2), expect=25)
    lane_read(case, 2, reg.counter_value(3), expect=5)
    lane_read(case, 3, reg.LANE_STATUS, mask=0x1FC, expect=0x100 | (6 << 2))
    lane_read(case, 1, reg.LANE_STATUS, mask=0x1FC, expect=0x100)
    refused_while_armed(case)

    # A refused pattern write between the two halves of a TS1 keeps the prefix
    lane_tx = transmitters[0]
    base = current_word(lane_tx)
    lane_tx.fill_to(base + 8, 0)
    tail = stim.ts1(0x21, 0)
    lane_tx.send(tail[:8])
    case.play(stim.build_lines({0: sources[0]}, 9), expect=[])
    lane_write(case, 0, reg.pattern(1, 3), 0x1FF0000, expect=SLVERR)
    end = lane_tx.send(tail[8:])
    lane_tx.fill_to(base + 9 + 64, 0)
    lines = stim.build_lines({0: sources[0]}, 64)
    case.play(lines, expect=[transmitters[0].end_line(end) + TIMER_TRIGGER])

    # Rewrite a pattern while the lane is idle and both sequencers are disarmed,
    # then arm the lane. On lane 5 only position 15 of slot 1 changes. With a
    # prefix vector kept from before, the new symbol would match at symbols 0,
    # 1 and 10 too; cleared, it matches only at symbols 17 and 24.
    arm(case, lanes=0x0F, global_arm=False)
    lane_write(case, 5, reg.pattern(1, 15), REWRITE_NEW | (0x1FF << 16))
    set_counter(case, 5, 0, reg.MODE_HITS, source=1)
    count_from_13 = {13: [reg.lane_arc(next_state=14, count=reg.actions(c0=reg.STEP, c1=reg.STEP))], 14: []}
    set_table(case, 5, 0, count_from_13)
    set_coding(case, 5, 0, initial=13)

    # Lane 6 turns slot 0 into a full TS1 pattern. Its first symbols are TS1
    # identifiers, which would match at once with the old vector; cleared,
    # only the TS1 that follows matches. Counter 1 counts a slot that does
    # not exist and must stay at 0.
    set_pattern(case, 6, 0, stim.ts1(0x21, 6))
    set_counter(case, 6, 0, reg.MODE_HITS, source=0)
    set_counter(case, 6, 1, reg.MODE_HITS, source=case.chip.slots)
    set_table(case, 6, 0, count_from_13)
    set_coding(case, 6, 0, initial=13)
    arm(case, lanes=0x6F, global_arm=False)

    lane_tx = transmitters[5]
    new = [REWRITE_NEW]
    fill = [random_data(rng, count, avoid=new) for count in (8, 6, 6, 7, 32)]
    lane_tx.send(new + new + fill[0] + new + fill[1] + new + fill[2] + new + fill[3] + fill[4])
    lane_tx = transmitters[6]
    lane_tx.send([stim.TS1_ID] * 9)
    lane_tx.filler(7)
    lane_tx.send(stim.ts1(0x21, 6))
    lane_tx.filler(32)
    case.play(stim.build_lines({5: sources[5], 6: sources[6]}, 8), expect=[])
    lane_read(case, 5, reg.counter_value(0), expect=2)
    lane_read(case, 6, reg.counter_value(0), expect=1)
    lane_read(case, 6, reg.counter_value(1), expect=0)
    disarm(case)

    counter_walk(case, transmitters, sources, rng)


# Every counter of every lane in every mode. The lanes run one program on the
# same symbols, and a lane arc per SKP word reports a threshold event as lane
# flag 0 (reached) or 1 (not reached). The global sequencer triggers only when
# all eight lanes give flag 0 in the same cycle and stops for good when the
# lanes disagree, so every word's threshold events are checked on every lane.
LOCKSTEP = {0: [reg.global_arc(lanes=ALL_LANES, source=reg.lane_flag(0), every=True, trigger=True),
                reg.global_arc(lanes=ALL_LANES, source=reg.lane_flag(1), every=True),
                reg.global_arc(lanes=ALL_LANES, source=reg.lane_flag(0), next_state=1),
                reg.global_arc(lanes=ALL_LANES, source=reg.lane_flag(1), next_state=1)],
            1: []}
WALK_START = 7
WALK_LOOPS = 8
WALK_END = 12
WALK_DEAD = 63
WALK_THRESHOLDS = (9, 6, 12, 5)
WALK_PAIRS = 10
WALK_TAIL = 6


def walk_table():
    states = {WALK_START: [reg.lane_arc(mask=reg.hit(0), next_state=WALK_LOOPS, flags=3,
                                        count=reg.actions(c0=reg.RESTART, c1=reg.RESTART,
                                                          c2=reg.RESTART, c3=reg.RESTART))]}
    for counter in range(4):
        state = WALK_LOOPS + counter
        exit_action = {"c%d" % counter: reg.CLEAR}
        if counter < 3:
            exit_action["c%d" % (counter + 1)] = reg.RESTART
        step = reg.actions(**{"c%d" % counter: reg.STEP})
        states[state] = [
            reg.lane_arc(mask=reg.hit(1), next_state=state + 1, flags=3, count=reg.actions(**exit_action)),
            reg.lane_arc(mask=reg.hit(0) | reg.threshold_event(counter), next_state=state, flags=1, count=step),
            reg.lane_arc(mask=reg.hit(0), next_state=state, flags=2, count=step),
            # True whenever arc 2 is, so it is never taken
            reg.lane_arc(mask=reg.hit(0), next_state=WALK_DEAD, flags=0xF,
                         count=reg.actions(c0=reg.RESTART, c1=reg.RESTART, c2=reg.RESTART, c3=reg.RESTART))]
    states[WALK_END] = [reg.lane_arc(mask=reg.hit(0), next_state=WALK_END, flags=3)]
    return states


def walk_words(rng):
    # Symbol words: SKP words carry one to three SKP, exit words an FTS set and one SKP
    def skp_word():
        count = rng.randint(1, 3)
        return [stim.COM] + [stim.SKP] * count + random_data(rng, 7 - count)

    words = [skp_word()]
    for _ in range(4):
        for _ in range(WALK_PAIRS):
            words.append(skp_word())
            words.append(random_data(rng, 8))
        words.append(stim.fts_set() + [stim.COM, stim.SKP] + random_data(rng, 2))
    for index in range(WALK_TAIL):
        words.append(skp_word() if index % 2 == 0 else random_data(rng, 8))
    return words


def counter_walk(case, transmitters, sources, rng):
    for lane in range(LANES):
        set_coding(case, lane, 0, initial=WALK_START)
        set_pattern(case, lane, 0, [stim.SKP])
        set_pattern(case, lane, 1, stim.fts_set())
        for counter in range(4):
            lane_write(case, lane, reg.threshold(counter), WALK_THRESHOLDS[counter])
        set_table(case, lane, 0, walk_table(), compact=True)
    set_global(case, LOCKSTEP)

    # Rotate the counter modes, so that each counter runs in each mode once
    for shift in range(4):
        modes = [(counter + shift) % 4 for counter in range(4)]
        for lane in range(LANES):
            for counter in range(4):
                lane_write(case, lane, reg.counter_config(counter), modes[counter])
        arm(case)
        words = walk_words(rng)
        for lane_tx in transmitters.values():
            lane_tx.fill_to(current_word(lane_tx), 0)
            for word in words:
                lane_tx.send(word)
            lane_tx.fill_to(current_word(lane_tx) + 2, 0)
        triggers = case.play(stim.build_lines(sources, len(words) + 2))
        for lane in range(LANES):
            if case.chip.lanes[lane].state != WALK_END:
                raise ValueError("counter walk: lane %d ends in state %d" % (lane, case.chip.lanes[lane].state))
        if case.chip.global_state != 0 or len(triggers) < 8:
            raise ValueError("counter walk: %d triggers, global state %d" % (len(triggers), case.chip.global_state))
        # Every counter was cleared on the way, so a counter that kept running shows here
        for lane in range(LANES):
            lane_read(case, lane, reg.LANE_STATUS, mask=0x1FF, expect=0x003 | (WALK_END << 2))
            for counter in range(4):
                lane_read(case, lane, reg.counter_value(counter), expect=0)
        disarm(case)


def program_page_1(case):
    # Lane 0: a timer restarted by the arc that enters state 2
    set_pattern(case, 0, 1, stim.ts1(0x21, 0))
    set_pattern(case, 0, 0, stim.ts2(0x21, 0))
    set_counter(case, 0, 0, reg.MODE_TIMER, threshold=R1_TIMER)
    set_table(case, 0, 1, {
        0: [reg.lane_arc(next_state=1, count=reg.actions(c0=reg.RESTART))],
        1: [reg.lane_arc(mask=reg.hit(1), next_state=2, count=reg.actions(c0=reg.RESTART))],
        2: [reg.lane_arc(mask=reg.hit(0), next_state=1),
            reg.lane_arc(mask=reg.threshold_event(0), next_state=1, flags=1)]})

    # Lane 1: a step counter stepped by the arc that enters state 1
    set_pattern(case, 1, 1, stim.fts_set())
    set_counter(case, 1, 1, reg.MODE_STEP, threshold=R1_STEPS)
    set_table(case, 1, 1, {
        0: [reg.lane_arc(mask=reg.hit(1), next_state=1, count=reg.actions(c1=reg.STEP))],
        1: [reg.lane_arc(mask=reg.threshold_event(1), next_state=2, flags=1),
            reg.lane_arc(next_state=0)],
        2: [reg.lane_arc(next_state=0, count=reg.actions(c1=reg.CLEAR))]})

    # Lane 2: hit counters on FTS and on the SKP still in slot 0
    set_pattern(case, 2, 1, stim.fts_set())
    set_counter(case, 2, 2, reg.MODE_HITS, source=1)
    set_counter(case, 2, 3, reg.MODE_HITS, source=0)
    set_table(case, 2, 1, {
        0: [reg.lane_arc(next_state=1, count=reg.actions(c2=reg.STEP, c3=reg.STEP))],
        1: []})

    # Lane 3: an unconditional arc on page 0's initial state, a TS1 arc on page 1's
    set_pattern(case, 3, 1, stim.ts1(0x21, 3))
    set_table(case, 3, 0, {5: [reg.lane_arc(next_state=9, flags=1)], 9: []})
    set_table(case, 3, 1, {5: [reg.lane_arc(mask=reg.hit(1), next_state=6, flags=1)], 6: []})
    for lane in range(3):
        set_coding(case, lane, 0, page=1)
    set_coding(case, 3, 0, page=1, initial=5)


def refused_while_armed(case):
    # Lanes 0 to 3 and the global sequencer are armed
    lane_write(case, 0, reg.pattern(1, 15), 0x1FF0000, expect=SLVERR)
    lane_write(case, 0, reg.slot_config(1), 1, expect=SLVERR)
    lane_write(case, 0, reg.counter_config(0), reg.MODE_HITS, expect=SLVERR)
    lane_write(case, 0, reg.threshold(0), 7, expect=SLVERR)
    lane_write(case, 1, reg.table(1, 0, 0), 0, expect=SLVERR)
    lane_write(case, 1, reg.table(0, 20, 0) + 4, 0, expect=SLVERR)
    lane_read(case, 1, reg.table(1, 0, 0), expect=0, response=SLVERR)
    case.write(reg.lane_config(0), 3, expect=SLVERR)
    case.write(reg.lane_config(6), 3, expect=SLVERR)
    case.write(reg.global_arc_address(0, 0), 0, expect=SLVERR)
    case.write(reg.GSEQ_INIT, 2, expect=SLVERR)
    case.write(reg.WINDOW, 2, expect=SLVERR)
    case.write(reg.XLANE_CTRL, 0xFF, expect=SLVERR)
    lane_write(case, 3, reg.LANE_SEED, 0x123456)
    lane_write(case, 3, reg.CAP_CTRL, 0x0500)
    lane_write(case, 6, reg.pattern(1, 15), 0x1FF0077, expect=SLVERR)
    lane_write(case, 6, reg.threshold(2), 9, expect=SLVERR)
    lane_write(case, 6, reg.CAP_CTRL, 0x0001)
    lane_read(case, 6, reg.capture(0, 0), expect=0, response=SLVERR)

    # Nothing refused has changed
    lane_read(case, 0, reg.pattern(1, 15), expect=stim.TS1_ID | (0x1FF << 16))
    lane_read(case, 0, reg.slot_config(1), expect=0)
    lane_read(case, 0, reg.counter_config(0), expect=reg.MODE_TIMER)
    lane_read(case, 0, reg.threshold(0), expect=R1_TIMER)
    case.read(reg.lane_config(0), expect=0)
    case.read(reg.global_arc_address(0, 0),
              expect=reg.global_arc(lanes=ALL_LANES, source=reg.lane_flag(0), trigger=True))
    case.read(reg.GSEQ_INIT, expect=0)
    case.read(reg.WINDOW, expect=1)
    case.read(reg.XLANE_CTRL, expect=0)
    lane_read(case, 3, reg.LANE_SEED, expect=0x123456)
    lane_read(case, 3, reg.CAP_CTRL, expect=0x0500)
    lane_read(case, 6, reg.pattern(1, 15), expect=REWRITE_OLD | (0x1FF << 16))
    lane_read(case, 6, reg.threshold(2), expect=0xFFFFFFFF)


# 8b/10b coding

OFFSETS_FIRST = (0, 1, 3, 4, 5, 6, 8, 9)
OFFSETS_SHIFT = (0, 9, 4, 8, 5, 3, 3, 6)
SLIPS = {1: -3, 4: 4}
CAPTURE_POST = 20
# Entry words without the timestamp bits 110 to 95
ENTRY_MASKS = (0xFFFFFFFF, 0xFFFFFFFF, 0x7FFFFFFF, 0xFFFF8000)


def error_program(stop_slot=None):
    # Count code-error words in counter 0, alignment-lost words in counter 1
    errors = reg.CODE_ERROR | reg.ALIGNMENT_LOST
    arcs = [reg.lane_arc(mask=errors, next_state=1, flags=0xC, count=reg.actions(c0=reg.STEP, c1=reg.STEP)),
            reg.lane_arc(mask=reg.CODE_ERROR, next_state=1, flags=4, count=reg.actions(c0=reg.STEP)),
            reg.lane_arc(mask=reg.ALIGNMENT_LOST, next_state=1, flags=8, count=reg.actions(c1=reg.STEP))]
    states = {0: [reg.lane_arc(next_state=1, count=reg.actions(c2=reg.RESTART, c3=reg.RESTART))], 1: list(arcs)}
    if stop_slot is not None:
        states[1].append(reg.lane_arc(mask=reg.hit(stop_slot), next_state=2, flags=1, capture_stop=1))
        states[2] = [(arc & ~(0x3F << 33)) | (2 << 33) for arc in arcs]
    return states


def bubbles(period):
    # Valid low in one cycle of every period
    def valid(lane, cycle):
        return cycle % period != period // 2
    return valid


def read_capture(case, lane, full_entries, every_word=()):
    # Read the ring relative to the last entry written: all four words of the
    # newest entries and of those listed, words 0 and 3 of the others
    lane_read(case, lane, reg.LANE_STATUS, mask=0x200, expect=0)
    case.base(reg.lane(lane, reg.LANE_STATUS), 0xFF0000, 16)
    for distance in range(256):
        words = range(4) if distance < full_entries or distance in every_word else (0, 3)
        for word in words:
            case.read_entry(reg.lane(lane, reg.capture(0, word)), (256 - distance) & 0xFF, ENTRY_MASKS[word])


def coding_8b10b(case):
    rng = random.Random(14)
    transmitters = {lane: Lane8b10b(rng, OFFSETS_FIRST[lane]) for lane in range(LANES)}
    sources = {lane: lane_tx.source for lane, lane_tx in transmitters.items()}
    # Lane 0 stops its capture on a TS2 in slot 1, where the others count SKP
    for lane in range(LANES):
        set_pattern(case, lane, 0, stim.ts1(0x33, lane, 2))
        set_pattern(case, lane, 1, stim.ts2(0x33, 0, 2) if lane == 0 else stim.skp_set())
        set_counter(case, lane, 0, reg.MODE_STEP)
        set_counter(case, lane, 1, reg.MODE_STEP)
        set_counter(case, lane, 2, reg.MODE_HITS, source=0)
        set_counter(case, lane, 3, reg.MODE_HITS, source=1)
    lane_write(case, 0, reg.CAP_CTRL, CAPTURE_POST << 8)
    for lane in range(1, LANES):
        set_table(case, lane, 0, error_program())
    set_table(case, 0, 0, error_program(stop_slot=1))
    set_global(case, {0: [reg.global_arc(lanes=ALL_LANES, source=reg.lane_flag(0), trigger=True)]})
    arm(case)

    # Lock at eight offsets, two TS1, an invalid code group and a wrong-column one
    for lane, lane_tx in transmitters.items():
        lock_preamble_8b10b(lane_tx)
        lane_tx.fill_to(12, 3)
        lane_tx.send(stim.ts1(0x33, lane, 2))
        lane_tx.fill_to(20, 3)
        lane_tx.encoder.send_invalid()
        lane_tx.fill_to(30, 1)
        lane_tx.send(stim.ts1(0x33, lane, 2))
        lane_tx.fill_to(40, 5)
        lane_tx.encoder.send_wrong_column(0x00)
        lane_tx.fill_to(50, 0)
        lane_tx.send(stim.skp_set())
        lane_tx.fill_to(61, 0)
    case.play(stim.build_lines(sources, 60), expect=[])
    for lane in range(LANES):
        lane_read(case, lane, reg.LANE_STATUS, mask=0x1FF, expect=0x003 | (1 << 2))
        lane_read(case, lane, reg.counter_value(0), expect=2)
        lane_read(case, lane, reg.counter_value(1), expect=0)
        lane_read(case, lane, reg.counter_value(2), expect=2)

    # Realign lanes 1 to 7 onto new offsets; lane 1 then gains 3 bits and lane 4
    # loses 4, and both relock
    for lane in range(1, LANES):
        realign(case, lane, 0)
        lane_read(case, lane, reg.LANE_STATUS, mask=1, expect=0)
    for lane in range(1, LANES):
        lane_tx = transmitters[lane]
        shift = (OFFSETS_SHIFT[lane] - lane_tx.stream_offset()) % 10
        lane_tx.stream.append("1" * shift)
        base = current_word(lane_tx)
        lane_tx.send([stim.COM] + random_data(rng, 7) + [stim.COM] + random_data(rng, 7))
        lane_tx.fill_to(base + 6, 2)
        lane_tx.send(stim.ts1(0x33, lane, 2))
        if lane in SLIPS:
            lane_tx.fill_to(base + 20, 4)
            lane_tx.stream.slip(SLIPS[lane])
            lane_tx.send([stim.COM] + random_data(rng, 5) + [stim.COM])
            lane_tx.fill_to(base + 30, 6)
            lane_tx.send(stim.ts1(0x33, lane, 2))
        lane_tx.fill_to(base + 41, 0)
    played = {lane: sources[lane] for lane in range(1, LANES)}
    case.play(stim.build_lines(played, 40), expect=[])
    for lane in range(1, LANES):
        slipped = lane in SLIPS
        lane_read(case, lane, reg.LANE_STATUS, mask=1, expect=1)
        lane_read(case, lane, reg.counter_value(1), expect=int(slipped))
        lane_read(case, lane, reg.counter_value(2), expect=3 + int(slipped))

    # Capture on lane 0 through bubbles, TS1, SKP and code errors, stopped by a TS2
    lane_write(case, 0, reg.CAP_CTRL, 1 | (CAPTURE_POST << 8))
    lane_tx = transmitters[0]
    base = current_word(lane_tx)
    for index in range(26):
        lane_tx.fill_to(base + 10 * index + 1, index % 8)
        if index % 3 == 0:
            lane_tx.send(stim.ts1(0x33, 0, 2))
        elif index % 3 == 1:
            lane_tx.send(stim.skp_set())
        if index % 5 == 2:
            lane_tx.encoder.send_invalid()
        if index % 7 == 4:
            lane_tx.encoder.send_wrong_column(0x03)
    lane_tx.fill_to(base + 270, 4)
    stop_end = lane_tx.send(stim.ts2(0x33, 0, 2))
    lane_tx.fill_to(base + 330, 0)
    lines = stim.build_lines({0: sources[0]}, 330 * 7 // 6 + 1, valid=bubbles(7))
    case.play(lines, expect=[lane_tx.end_line(stop_end) + LATENCY])
    read_capture(case, 0, full_entries=40)
    lane_read(case, 0, reg.CAP_TS_HI, expect=0)
    lane_read(case, 0, reg.LANE_STATUS, mask=0x1FF, expect=0x003 | (2 << 2))
    disarm(case)

    code_sweep(case, rng)
    unknown_disparity(case)


# Lock on the balanced K28.7, which leaves the running disparity unknown, and
# keep it unknown with D21.5 until an unbalanced K28.5 from the column that the
# last K28.7 does not lead to. Lanes 0 to 3 lock early in their word and pass a
# bubble before the K28.5, lanes 4 to 7 lock in the last two groups of a word.
# No code error may be seen before the wrong-column group sent later.
UNKNOWN_LOCK_GROUPS = (2, 3, 4, 2, 6, 7, 7, 6)
UNKNOWN_TEST_GROUPS = (0, 3, 5, 1, 2, 0, 4, 7)
UNKNOWN_WORDS = 10
K28_7 = 0x1FC
D21_5 = 0xB5


def balanced_to(lane_tx, word, symbol):
    # Send D21.5 until the next group starts at symbol index symbol of the given word
    target = 80 * word + 10 * symbol + lane_tx.stream_offset()
    while len(lane_tx.stream) < target:
        lane_tx.send([D21_5])


def unknown_disparity(case):
    rng = random.Random(16)
    transmitters = {}
    for lane in range(LANES):
        realign(case, lane, 0)
        set_table(case, lane, 0, error_program(), compact=True)
        early = lane < 4
        lane_tx = Lane8b10b(rng, OFFSETS_FIRST[lane] if early else 0, lane)
        transmitters[lane] = lane_tx

        # Lock on the second K28.7, in word 2
        lock_running = code8b10b.NEGATIVE if lane % 2 == 0 else code8b10b.POSITIVE
        lock_code = code8b10b.encode(K28_7, lock_running)[0]
        balanced_to(lane_tx, 2, UNKNOWN_LOCK_GROUPS[lane] - 2)
        lane_tx.stream.append(lock_code)
        lane_tx.send([D21_5])
        lane_tx.stream.append(lock_code)

        # Send the first unbalanced group from the other column, which sets the disparity unchecked
        test_code = code8b10b.encode(stim.COM, -lock_running)[0]
        balanced_to(lane_tx, 4 if early else 3, UNKNOWN_TEST_GROUPS[lane])
        lane_tx.stream.append(test_code)
        lane_tx.encoder.running = code8b10b.running_disparity(None, test_code)
        lane_tx.send(random_data(rng, 10))
        lane_tx.encoder.send_wrong_column(0x03)
        lane_tx.fill_to(UNKNOWN_WORDS, 0)
    arm(case, global_arm=False)

    # Skip a cycle on lanes 0 to 3 between words 3 and 4
    def valid(lane, cycle):
        return lane >= 4 or cycle != 4
    sources = {lane: lane_tx.source for lane, lane_tx in transmitters.items()}
    case.play(stim.build_lines(sources, UNKNOWN_WORDS, valid=valid), expect=[])
    for lane in range(LANES):
        lane_read(case, lane, reg.LANE_STATUS, mask=0x1FF, expect=0x003 | (1 << 2))
        lane_read(case, lane, reg.counter_value(0), expect=1)
        lane_read(case, lane, reg.counter_value(1), expect=0)
    disarm(case)


# Every code group in both columns at each of the eight group positions of a
# word, then slips and bursts of commas at every offset, the same bits on all
# eight lanes, which run from table page 1. Alignment-lost and code-error words raise lane flags 0 and 1,
# and the global sequencer triggers on each alignment loss that all lanes see
# in the same cycle and stops for good when the lanes disagree.
SWEEP_FOLLOW = {0x1FC: 0xB5}   # K28.7 then D21.5, which makes no comma across the groups
SWEEP_COUNT_SYMBOL = 0xB5
SWEEP_EPISODES = 150
COMMA_BITS = ("0011111", "1100000")


def sweep_symbols(rng):
    # Greedy cover of (symbol, running disparity, group position)
    symbols = list(range(256)) + [0x100 | byte for byte in code8b10b.CONTROL_SYMBOLS]
    missing = {(symbol, running, position) for symbol in symbols
               for running in (code8b10b.NEGATIVE, code8b10b.POSITIVE) for position in range(8)}
    sent = []
    running = code8b10b.NEGATIVE
    while missing:
        position = len(sent) % 8
        if sent and sent[-1] in SWEEP_FOLLOW:
            symbol = SWEEP_FOLLOW[sent[-1]]
        else:
            choices = sorted(symbol for symbol in symbols if (symbol, running, position) in missing)
            symbol = rng.choice(choices) if choices else rng.choice(symbols[:256])
        missing.discard((symbol, running, position))
        sent.append(symbol)
        running = code8b10b.encode(symbol, running)[1]
    return sent


def pad_groups(rng, lane_tx, first, last):
    # Send data groups until the next group starts at a word position from first to last
    while not first <= len(lane_tx.stream) % 80 <= last:
        lane_tx.send(random_data(rng, 1))


def comma_episode(rng, lane_tx, kind, phase):
    # Upset the alignment, then send commas at the new offset and data. Kind
    # 0 sends a few random bits, 1 raw commas with random gaps, 2 slips the
    # stream, 3 a run of commas five bits apart across a whole word from the
    # given phase, and 4 an invalid code group at the start of a word between
    # the proposing comma, at the end of the word before, and the locking
    # comma, so that the invalid group must not be delivered.
    if kind in (0, 4):
        lane_tx.stream.append("".join(rng.choice("01") for _ in range(rng.randint(1, 9))))
    elif kind == 1:
        bits = ""
        for _ in range(rng.randint(2, 5)):
            bits += rng.choice(COMMA_BITS) + "".join(rng.choice("01") for _ in range(rng.randint(0, 12)))
        lane_tx.stream.append(bits)
    elif kind == 2:
        lane_tx.stream.slip(rng.choice((-3, -1, 1, 2, 5)))
    elif kind == 3:
        pad_groups(rng, lane_tx, 60, 69)
        lane_tx.stream.append("1" * (80 - len(lane_tx.stream) % 80 + phase))
        lane_tx.stream.append("".join("0011111000"[index % 10] for index in range(rng.randint(85, 100))))
    if kind == 4:
        pad_groups(rng, lane_tx, 61, 70)
        lane_tx.send([stim.COM])
        lane_tx.encoder.send_invalid()
        lane_tx.send(random_data(rng, rng.randint(0, 5)) + [stim.COM])
        lane_tx.send(random_data(rng, rng.randint(4, 14)))
    else:
        relock(rng, lane_tx)


def relock(rng, lane_tx):
    # Up to three COMs, then data
    for _ in range(rng.randint(0, 3)):
        lane_tx.send([stim.COM] + random_data(rng, rng.randint(0, 2)))
    lane_tx.send(random_data(rng, rng.randint(4, 14)))


def comma_triple(rng, lane_tx, position):
    # Three commas five bits apart from a word position, then data before the next comma
    while len(lane_tx.stream) % 80 != position:
        lane_tx.stream.append("1")
    lane_tx.stream.append("00111110000011111")
    lane_tx.send(random_data(rng, 3))
    relock(rng, lane_tx)


# Second comma d bits after the first, 5 to 9, and the bits between
CLOSE_COMMAS = {5: "00111" + "1100000", 6: "001111" + "1100000", 7: "0011111" + "1100000",
                8: "0011111" + "1" + "1100000", 9: "0011111" + "01" + "1100000"}


def alternate_to(lane_tx, position, modulus):
    # Send 1010... until the stream length is position modulo modulus
    while len(lane_tx.stream) % modulus != position:
        lane_tx.stream.append("1" if len(lane_tx.stream) % 2 == 0 else "0")


def close_commas(rng, lane_tx, first, distance):
    # Two commas of different offsets from word position first and no comma
    # after them in the word. The next word proposes the first comma's offset
    # again with a COM, sends an invalid code group and locks with a second
    # COM, so the invalid group must not be delivered.
    alternate_to(lane_tx, 79, 80)
    lane_tx.stream.append("0")
    alternate_to(lane_tx, first, 80)
    start = len(lane_tx.stream)
    lane_tx.stream.append(CLOSE_COMMAS[distance])
    alternate_to(lane_tx, 0, 80)
    alternate_to(lane_tx, start % 10, 10)
    lane_tx.send([stim.COM])
    lane_tx.encoder.send_invalid()
    lane_tx.send(random_data(rng, 2) + [stim.COM] + random_data(rng, 8))


def relock_within_word(rng, lane_tx, old_groups, shift, apart):
    # Lock at word offset 0, then in one word send some groups at that
    # offset, a few bits, a proposing and a locking COM, so that the word
    # delivers groups of both offsets. SWEEP_COUNT_SYMBOL follows, which the
    # slot 1 hit counter must not count before its prefix has refilled.
    alternate_to(lane_tx, 0, 10)
    lane_tx.send([stim.COM] + random_data(rng, 2) + [stim.COM])
    lane_tx.send(random_data(rng, 18))
    pad_groups(rng, lane_tx, 0, 0)
    lane_tx.send(random_data(rng, old_groups))
    lane_tx.stream.append("10101010"[:shift])
    lane_tx.send([stim.COM] + random_data(rng, apart - 1) + [stim.COM] + random_data(rng, 3))
    lane_tx.send([SWEEP_COUNT_SYMBOL] * 12 + random_data(rng, 4))


def program_sweep(case, lane, page):
    # Count alignment-lost words, code-error words and the hits of both slots
    set_counter(case, lane, 0, reg.MODE_STEP)
    set_counter(case, lane, 1, reg.MODE_STEP)
    set_counter(case, lane, 2, reg.MODE_HITS, source=0)
    set_counter(case, lane, 3, reg.MODE_HITS, source=1)
    set_table(case, lane, page, {
        1: [reg.lane_arc(next_state=0, count=reg.actions(c2=reg.RESTART, c3=reg.RESTART))],
        0: [reg.lane_arc(mask=reg.ALIGNMENT_LOST | reg.CODE_ERROR, next_state=0, flags=3,
                         count=reg.actions(c0=reg.STEP, c1=reg.STEP)),
            reg.lane_arc(mask=reg.ALIGNMENT_LOST, next_state=0, flags=1, count=reg.actions(c0=reg.STEP)),
            reg.lane_arc(mask=reg.CODE_ERROR, next_state=0, flags=2, count=reg.actions(c1=reg.STEP))]},
        compact=True)


def copies(lane_tx):
    # A source for every lane with the bits of one transmitter
    sources = {}
    for lane in range(LANES):
        source = stim.LaneSource()
        source.stream.append(lane_tx.stream.bits)
        sources[lane] = source
    return sources


def code_sweep(case, rng):
    for lane in range(LANES):
        realign(case, lane, 0, page=1, initial=1)
        set_pattern(case, lane, 0, [stim.COM])
        set_pattern(case, lane, 1, [SWEEP_COUNT_SYMBOL])
        program_sweep(case, lane, 1)
    set_global(case, LOCKSTEP)
    arm(case)

    # One transmitter feeds all lanes; each lane gets its own copy of the words
    lane_tx = Lane8b10b(rng)
    lane_tx.send([stim.COM, stim.COM] + random_data(rng, 6))
    lane_tx.send(sweep_symbols(rng))
    sweep_words = current_word(lane_tx)
    for episode in range(SWEEP_EPISODES):
        comma_episode(rng, lane_tx, episode % 5, episode // 5 % 10)
    for position in range(80):
        comma_triple(rng, lane_tx, position)
    for first in range(0, 80 - 16):
        for distance in CLOSE_COMMAS:
            close_commas(rng, lane_tx, first, distance)
    for old_groups in range(6):
        for shift in range(1, 9):
            for apart in (1, 2):
                relock_within_word(rng, lane_tx, old_groups, shift, apart)
    lane_tx.send([stim.COM, stim.COM] + random_data(rng, 14))
    lane_tx.fill_to(current_word(lane_tx) + 2, 0)
    triggers = case.play(stim.build_lines(copies(lane_tx), len(lane_tx.stream) // 80))
    lost = case.chip.lanes[0].counters[0].value
    if case.chip.global_state != 0 or lost < SWEEP_EPISODES // 2 or any(index < sweep_words + 10 for index in triggers):
        raise ValueError("code sweep: %d losses, global state %d, first loss at %s of %d sweep words"
                         % (lost, case.chip.global_state, triggers[:1], sweep_words))
    for lane in range(LANES):
        lane_read(case, lane, reg.LANE_STATUS, mask=0x1FF, expect=0x103)
        for counter in range(4):
            lane_read(case, lane, reg.counter_value(counter))
    disarm(case)


# 128b/130b coding

BLOCK_PREFIXES = (0, 1, 17, 40, 63, 79, 100, 129)
SEEDS = (0x7FFFFF, 0x7FFFFF, 0x7FFFFF, 0x7FFFFF, 0x1A2B3C, 0x000001, 0x555555, 0x2AAAAA)
DATA_PATTERN = (0xDE, 0xAD, 0xBE, 0xEF)
LOSS_LANES = (2, 5)
REALIGN_LANES = (3, 6)


def data_with_pattern(lane_tx, at):
    # A data block with the data pattern starting at byte at
    payload = random_data(lane_tx.rng, 16)
    payload[at:at + 4] = DATA_PATTERN
    lane_tx.data(payload)


def block_traffic(lane_tx, blocks=None, words=None):
    # SKP, TS1 and data blocks with one data pattern in every fourth block, for a
    # number of blocks or until the stream holds a number of words
    index = 0
    while (index < blocks) if words is None else (len(lane_tx.stream) < 80 * words):
        if index % 10 == 0:
            lane_tx.ordered_set(stim.skp_block())
        elif index % 10 == 5:
            lane_tx.ordered_set(stim.ts1_block(0x44, lane_tx.lane, 6))
        elif index % 4 == 1:
            data_with_pattern(lane_tx, index % 13)
        else:
            lane_tx.data()
        index += 1


def coding_128b130b(case):
    rng = random.Random(15)
    transmitters = {}
    for lane in range(LANES):
        set_coding(case, lane, 1)
        if SEEDS[lane] != 0x7FFFFF:
            lane_write(case, lane, reg.LANE_SEED, SEEDS[lane])
        lane_tx = Lane128b130b(rng, "1" * BLOCK_PREFIXES[lane], SEEDS[lane], lane)
        transmitters[lane] = lane_tx

        # Lane 0 stops its capture on a TS2 block in slot 1, where the others
        # count the data pattern
        set_pattern(case, lane, 0, control_bytes(stim.ts1_block(0x44, lane, 6)))
        if lane == 0:
            set_pattern(case, lane, 1, control_bytes(stim.ts2_block(0x44, 0, 6)))
        else:
            set_pattern(case, lane, 1, list(DATA_PATTERN))
        set_counter(case, lane, 0, reg.MODE_STEP)
        set_counter(case, lane, 1, reg.MODE_STEP)
        set_counter(case, lane, 2, reg.MODE_HITS, source=0)
        set_counter(case, lane, 3, reg.MODE_HITS, source=1)
    sources = {lane: lane_tx.source for lane, lane_tx in transmitters.items()}
    lane_write(case, 0, reg.CAP_CTRL, CAPTURE_POST << 8)
    for lane in range(1, LANES):
        set_table(case, lane, 0, error_program())
    set_table(case, 0, 0, error_program(stop_slot=1))
    set_global(case, {0: [reg.global_arc(lanes=ALL_LANES, source=reg.lane_flag(0), trigger=True)]})
    arm(case)

    # Lock after the slip search, two header errors, and on lanes 2 and 5 a loss;
    # the search after the loss meets false candidates in random data, so the
    # header error count of those lanes is the model's
    for lane, lane_tx in transmitters.items():
        for _ in range(5):
            lane_tx.ordered_set(stim.skp_block())
        block_traffic(lane_tx, 20)
        lane_tx.data(header="00")
        lane_tx.ordered_set(stim.skp_block())
        block_traffic(lane_tx, 20)
        if lane in LOSS_LANES:
            for header in ("00", "11", "11", "00"):
                lane_tx.data(header=header)
        else:
            lane_tx.data(header="11")
        lane_tx.ordered_set(stim.skp_block())
        block_traffic(lane_tx, words=722)
    case.play(stim.build_lines(sources, 720), expect=[])
    for lane in range(LANES):
        lost = lane in LOSS_LANES
        lane_read(case, lane, reg.LANE_STATUS, mask=0x1FF, expect=0x003 | (1 << 2))
        lane_read(case, lane, reg.counter_value(0), expect=None if lost else 2)
        lane_read(case, lane, reg.counter_value(1), expect=None if lost else 0)
        lane_read(case, lane, reg.counter_value(2))
        lane_read(case, lane, reg.counter_value(3))

    # Realign lanes 3 and 6 in the middle of a block; the search starts at the next bit
    for lane in REALIGN_LANES:
        realign(case, lane, 1)
        lane_read(case, lane, reg.LANE_STATUS, mask=1, expect=0)
    for lane in REALIGN_LANES:
        block_traffic(transmitters[lane], words=720 + 602)
    played = {lane: sources[lane] for lane in REALIGN_LANES}
    case.play(stim.build_lines(played, 600), expect=[])
    for lane in REALIGN_LANES:
        lane_read(case, lane, reg.LANE_STATUS, mask=1, expect=1)
        lane_read(case, lane, reg.counter_value(1))
        lane_read(case, lane, reg.counter_value(2))

    # Capture on lane 0 through bubbles and a header error, stopped by a TS2 block
    lane_write(case, 0, reg.CAP_CTRL, 1 | (CAPTURE_POST << 8))
    lane_tx = transmitters[0]
    block_traffic(lane_tx, 40)
    error_start = len(lane_tx.stream)
    lane_tx.data(header="11")
    lane_tx.ordered_set(stim.skp_block())
    block_traffic(lane_tx, 118)
    stop_end = lane_tx.ordered_set(stim.ts2_block(0x44, 0, 6))
    block_traffic(lane_tx, words=720 + 330)
    lines = stim.build_lines({0: sources[0]}, 330, valid=bubbles(9))
    stop_line = lane_tx.end_line(stop_end)
    case.play(lines, expect=[stop_line + LATENCY])
    last_line = stop_line + CAPTURE_POST
    error_lines = {lane_tx.end_line(error_start + 9 + 8 * byte) for byte in range(16)}
    read_capture(case, 0, full_entries=40, every_word={last_line - line for line in error_lines})
    disarm(case)

    block_sweep(case, rng)
    coding_change(case)
    lock_word_bytes(case)


# Header errors, losses, slips of 1 to 129 bits and block sync searches, the
# same bits on all eight lanes, checked in every cycle as in the 8b/10b
# sweep. Ordered-set blocks of 0xFF bytes leave no transition between the
# headers, so a search meets the true header at once.
SWEEP_SEED = 0x35A5C3
SWEEP_SKP_BYTE = 0x100 | stim.SKP_BLOCK_BYTE
BLANK = [0xFF] * 16


def block_episode(rng, lane_tx, kind, slip):
    # Kind 0 sends header errors that stay below a loss, 1 four failing
    # headers in a row, 2 a slip of the given number of bits; after 1 and 2
    # the lane must find the blocks again
    if kind == 0:
        for _ in range(rng.randint(1, 3)):
            lane_tx.data(header=rng.choice(("00", "11")))
            for _ in range(rng.randint(0, 3)):
                lane_tx.data(avoid=(SWEEP_COUNT_SYMBOL,))
        for _ in range(rng.choice((2, 5, 17))):
            if rng.random() < 0.3:
                lane_tx.ordered_set(stim.skp_block())
            else:
                lane_tx.data()
        return
    if kind == 1:
        for _ in range(4):
            lane_tx.ordered_set(BLANK, header=rng.choice(("00", "11")))
    else:
        lane_tx.stream.append("".join(rng.choice("01") for _ in range(slip)))
    for _ in range(6):
        lane_tx.ordered_set(BLANK)
    lane_tx.ordered_set(stim.skp_block())
    lane_tx.data([SWEEP_COUNT_SYMBOL] * 16)
    lane_tx.data()


def block_sweep(case, rng):
    for lane in range(LANES):
        realign(case, lane, 1, initial=1)
        lane_write(case, lane, reg.LANE_SEED, SWEEP_SEED)
        set_pattern(case, lane, 0, [SWEEP_SKP_BYTE])
        set_pattern(case, lane, 1, [SWEEP_COUNT_SYMBOL])
        program_sweep(case, lane, 0)
    set_global(case, LOCKSTEP)
    arm(case)

    lane_tx = Lane128b130b(rng, "", SWEEP_SEED)
    for _ in range(5):
        lane_tx.ordered_set(stim.skp_block())
    lane_tx.data_blocks(3)
    for slip in range(1, 130, 2):
        block_episode(rng, lane_tx, slip % 3, slip)
    for _ in range(4):
        lane_tx.ordered_set(stim.skp_block())
    lane_tx.data_blocks(2)
    triggers = case.play(stim.build_lines(copies(lane_tx), len(lane_tx.stream) // 80))
    lost = case.chip.lanes[0].counters[0].value
    if case.chip.global_state != 0 or lost < 40 or not case.chip.lanes[0].locked():
        raise ValueError("block sweep: %d losses, global state %d" % (lost, case.chip.global_state))
    for lane in range(LANES):
        lane_read(case, lane, reg.LANE_STATUS, mask=0x1FF, expect=0x003)
        for counter in range(4):
            lane_read(case, lane, reg.counter_value(counter))
    disarm(case)


# Both codings changed with traffic before the change and no realign. The
# block search after the return to 128b/130b must start at the first bit of
# the next valid word, whatever the 8b/10b words before held, so the lanes
# lock without a header error. D21.5 has a transition at every bit, which
# would look like a valid header at any position.
SWITCH_8B10B_WORDS = 12
SWITCH_BLOCKS = 16


def coding_change(case):
    rng = random.Random(17)
    transmitters = {}
    for lane in range(LANES):
        set_coding(case, lane, 0, initial=1)
        lane_tx = Lane8b10b(rng, OFFSETS_FIRST[lane], lane)
        lane_tx.send([stim.COM, stim.COM])
        lane_tx.send([D21_5] * (8 * SWITCH_8B10B_WORDS))
        transmitters[lane] = lane_tx
    sources = {lane: lane_tx.source for lane, lane_tx in transmitters.items()}
    case.play(stim.build_lines(sources, SWITCH_8B10B_WORDS), expect=[])
    for lane in range(LANES):
        lane_read(case, lane, reg.LANE_STATUS, mask=0x1, expect=1)

    # Return to 128b/130b, each lane with its own gap before the first header
    transmitters = {}
    for lane in range(LANES):
        set_coding(case, lane, 1, initial=1)
        lane_tx = Lane128b130b(rng, "1" * BLOCK_PREFIXES[lane], SWEEP_SEED, lane)
        lock_preamble_128b130b(lane_tx)
        block_traffic(lane_tx, SWITCH_BLOCKS)
        transmitters[lane] = lane_tx
    arm(case, global_arm=False)
    sources = {lane: lane_tx.source for lane, lane_tx in transmitters.items()}
    words = min(len(lane_tx.stream) for lane_tx in transmitters.values()) // 80
    case.play(stim.build_lines(sources, words), expect=[])
    for lane in range(LANES):
        lane_read(case, lane, reg.LANE_STATUS, mask=0x1FF, expect=0x003)
        lane_read(case, lane, reg.counter_value(0), expect=0)
        lane_read(case, lane, reg.counter_value(1), expect=0)
        lane_read(case, lane, reg.counter_value(2))
        lane_read(case, lane, reg.counter_value(3))
    disarm(case)


# Bytes after the header in the word that acquires block lock. Every lane
# locks on its fourth block, with h1 of that header at its own bit of the
# word, and the slot 0 pattern holds the 16 symbols of that block. The prefix
# vector is clear at lock, so the pattern counts the locking block only when
# all its bytes come through, the first of them from the locking word. The
# first round locks on a SKP block, the second on a data block, which also
# needs the descrambler state LANE_SEED at lock.
LOCK_H1_BITS = (0, 1, 7, 8, 36, 64, 71, 72)
LOCK_SEEDS = (0x000001, 0x1A2B3C, 0x555555, 0x2AAAAA, 0x7FFFFE, 0x3C3C3C, 0x0F0F0F, 0x123456)
LOCK_SKP_AFTER = 4


def lock_word_bytes(case):
    rng = random.Random(19)
    for lane in range(LANES):
        program_sweep(case, lane, 0)
        set_pattern(case, lane, 1, control_bytes(stim.skp_block()))
    for data_lock in (False, True):
        transmitters = {}
        counted = {}
        for lane in range(LANES):
            seed = LOCK_SEEDS[lane] if data_lock else SWEEP_SEED
            realign(case, lane, 1, initial=1)
            lane_write(case, lane, reg.LANE_SEED, seed)

            # Put h1 of the fourth header at the lane's bit of its word
            prefix = (LOCK_H1_BITS[lane] - 3 * 130 - 1) % 80
            lane_tx = Lane128b130b(rng, "1" * prefix, seed, lane)
            for _ in range(3):
                lane_tx.ordered_set(stim.skp_block())
            if data_lock:
                payload = random_data(rng, 16)
                lane_tx.data(payload)
                counted[lane] = 1
            else:
                payload = control_bytes(stim.skp_block())
                lane_tx.ordered_set(stim.skp_block())
                counted[lane] = 1 + LOCK_SKP_AFTER
            for _ in range(LOCK_SKP_AFTER):
                lane_tx.ordered_set(stim.skp_block())
            lane_tx.data_blocks(2)
            set_pattern(case, lane, 0, payload)
            transmitters[lane] = lane_tx
        arm(case, global_arm=False)
        sources = {lane: lane_tx.source for lane, lane_tx in transmitters.items()}
        words = min(len(lane_tx.stream) for lane_tx in transmitters.values()) // 80
        case.play(stim.build_lines(sources, words), expect=[])

        # Slot 0 counts the locking block, slot 1 the SKP blocks delivered
        for lane in range(LANES):
            lane_read(case, lane, reg.LANE_STATUS, mask=0x1FF, expect=0x003)
            lane_read(case, lane, reg.counter_value(0), expect=0)
            lane_read(case, lane, reg.counter_value(1), expect=0)
            lane_read(case, lane, reg.counter_value(2), expect=counted[lane])
            lane_read(case, lane, reg.counter_value(3), expect=LOCK_SKP_AFTER + int(not data_lock))
        disarm(case)


# Cross-lane compare

BLOCK_SKEW_BITS = {0: 0, 1: 20, 2: 50, 3: 0, 4: 0}
BLOCK_DELAY_CYCLES = {0: 0, 1: 0, 2: 0, 3: 5, 4: 8}
BLOCK_DESKEW = {0: 8, 1: 8, 2: 8, 3: 3, 4: 0}
BLOCK_TAG_OFFSET = {0: 0, 1: 2, 2: 6, 3: 50, 4: 80}
SYMBOL_DELAY_CYCLES = {5: 0, 6: 5, 7: 7}
SYMBOL_DESKEW = {5: 7, 6: 2, 7: 0}
XLANE_LINK = 0x44
XLANE_PRESET = 6


def xlane_control(lanes, tolerance, link=True, lane_number=True, preset=True):
    return lanes | (int(link) << 8) | (int(lane_number) << 9) | (int(preset) << 10) | (tolerance << 12)


def delayed(delays):
    # Valid from the lane's delay on, so that a lane's stream starts late
    def valid(lane, cycle):
        return cycle >= delays.get(lane, 0)
    return valid


def ts1_burst(lane_tx, count, missing=(), lane_numbers=None, presets=None):
    # Back-to-back TS1 blocks; a missing one is replaced by a data block
    for index in range(count):
        if index in missing:
            lane_tx.data()
            continue
        lane_number = (lane_numbers or {}).get(index, lane_tx.lane)
        preset = (presets or {}).get(index, XLANE_PRESET)
        lane_tx.ordered_set(stim.ts1_block(XLANE_LINK, lane_number, preset))


def play_blocks(case, transmitters, delays=None):
    # Play until the latest lane has sent what it holds, with every lane padded
    # by the same number of data blocks so that the lanes keep their skew
    delays = delays or {}
    length = max(-(-len(lane_tx.stream) // 80) - lane_tx.source.taken + delays.get(lane, 0)
                 for lane, lane_tx in transmitters.items()) + 2
    valid = delayed(delays) if delays else None
    missing = max(80 * (lane_tx.source.taken + length + 2) - len(lane_tx.stream)
                  for lane_tx in transmitters.values())
    for lane_tx in transmitters.values():
        lane_tx.data_blocks(max(0, -(-missing // 130)))
    sources = {lane: lane_tx.source for lane, lane_tx in transmitters.items()}
    case.play(stim.build_lines(sources, length, valid=valid), expect=[])


def xlane(case):
    rng = random.Random(16)

    # 128b/130b lanes 0 to 4: skews of 20 and 50 bits, whole-cycle delays of 5 and 8
    block_lanes = sorted(BLOCK_SKEW_BITS)
    transmitters = {}
    for lane in block_lanes:
        set_coding(case, lane, 1)
        set_pattern(case, lane, 0, control_bytes(stim.ts1_block(XLANE_LINK, lane, XLANE_PRESET)),
                    care=[0x1FF, 0x1FF, 0x100] + [0x1FF] * 3 + [0x100] + [0x1FF] * 9)
        set_slot(case, lane, 0, record=True, link=14, lane_number=13, preset=9)
        case.write(reg.lane_config(lane), BLOCK_DESKEW[lane] | (lane << 8) | (BLOCK_TAG_OFFSET[lane] << 16))
        lane_tx = Lane128b130b(rng, "1" * BLOCK_SKEW_BITS[lane], lane=lane)
        transmitters[lane] = lane_tx
    case.write(reg.WINDOW, 3)
    case.write(reg.XLANE_CTRL, xlane_control(0x1F, 2))
    arm(case, lanes=0)

    # Lock, then eight back-to-back TS1 that all pair
    for lane_tx in transmitters.values():
        lock_preamble_128b130b(lane_tx)
        ts1_burst(lane_tx, 8)
    play_blocks(case, transmitters, BLOCK_DELAY_CYCLES)
    case.read(reg.XLANE_MATCHES, expect=8)
    case.read(reg.XLANE_MISMATCHES, expect=0)

    # Lane 1 misses the fourth TS1; the others' records must realign on tags.
    # Every TS1 of the burst has its own preset, the same on every lane, so
    # records paired one TS1 apart would mismatch from the gap on.
    presets = {index: XLANE_PRESET + index for index in range(8)}
    for lane_tx in transmitters.values():
        lane_tx.data_blocks(2)
        ts1_burst(lane_tx, 8, missing=(3,) if lane_tx.lane == 1 else (), presets=presets)
    play_blocks(case, transmitters)
    case.read(reg.XLANE_MATCHES, expect=15)
    case.read(reg.XLANE_MISMATCHES, expect=1)

    # A wrong lane number on lane 2 and a wrong preset on lane 0 break two sets
    matches, mismatches = case.chip.matches, case.chip.mismatches
    for lane_tx in transmitters.values():
        lane_tx.data_blocks(2)
        ts1_burst(lane_tx, 8, lane_numbers={1: 7} if lane_tx.lane == 2 else None,
                  presets={5: 3} if lane_tx.lane == 0 else None)
    play_blocks(case, transmitters)
    case.read(reg.XLANE_MATCHES, expect=matches + 6)
    case.read(reg.XLANE_MISMATCHES, expect=mismatches + 2)
    disarm(case)

    # 8b/10b lanes 5 to 7 with deskew 7, 2 and 0; every set raises a trigger
    symbol_lanes = sorted(SYMBOL_DELAY_CYCLES)
    for lane in symbol_lanes:
        set_pattern(case, lane, 0, stim.ts1(XLANE_LINK, lane, XLANE_PRESET),
                    care=[0x1FF, 0x1FF, 0x100] + [0x1FF] * 3 + [0x100] + [0x1FF] * 9)
        set_slot(case, lane, 0, record=True, link=14, lane_number=13, preset=9)
        set_pattern(case, lane, 1, stim.skp_set())
        set_table(case, lane, 0, {0: [reg.lane_arc(mask=reg.hit(0), next_state=0, flags=1)]})
        tag_offset = 8 * SYMBOL_DELAY_CYCLES[lane]
        case.write(reg.lane_config(lane), SYMBOL_DESKEW[lane] | (lane << 8) | (tag_offset << 16))
    case.write(reg.WINDOW, 2)
    case.write(reg.XLANE_CTRL, xlane_control(0xE0, 4))
    set_global(case, {0: [reg.global_arc(lanes=0xE0, source=reg.lane_flag(0), every=True, trigger=True)]})
    symbol_tx = {lane: Lane8b10b(rng, lane=lane) for lane in symbol_lanes}
    for lane, lane_tx in symbol_tx.items():
        lock_preamble_8b10b(lane_tx)
        lane_tx.fill_to(8 + 7, 0)
    symbol_sources = {lane: symbol_tx[lane].source for lane in symbol_lanes}
    case.play(stim.build_lines(symbol_sources, 8 + 7, valid=delayed(SYMBOL_DELAY_CYCLES)), expect=[])
    arm(case, lanes=0xE0)

    # Eight TS1 on each lane, an SKP before the fourth on lane 6, and after the
    # sixth a short SKP in the TS1's last word, which makes no record
    ends = {lane: [] for lane in symbol_lanes}
    for lane, lane_tx in symbol_tx.items():
        lane_tx.fill_to(16, 0)
        for index in range(8):
            if index == 3 and lane == 6:
                lane_tx.send(stim.skp_set())
            if index == 6:
                lane_tx.filler(4)
            ends[lane].append(lane_tx.send(stim.ts1(XLANE_LINK, lane, XLANE_PRESET)))
            if index == 6:
                lane_tx.send(stim.skp_set())
        lane_tx.fill_to(15 + 40, 0)
    lines = stim.build_lines(symbol_sources, 40)
    expect = [max(symbol_tx[lane].end_line(ends[lane][index]) + SYMBOL_DESKEW[lane] for lane in symbol_lanes)
              + LATENCY for index in range(8)]
    case.play(lines, expect=expect)
    case.read(reg.XLANE_MATCHES, expect=8)
    case.read(reg.XLANE_MISMATCHES, expect=0)
    disarm(case)

    transmitters = record_sweep(case, rng, symbol_tx)
    deskew_rotation(case, rng, transmitters)


# Record fields on all eight lanes in 8b/10b. Every slot takes a COM,
# fourteen free symbols and its own identifier, and every symbol of a set
# differs from the fields, so a field taken from the wrong offset breaks the
# set. Sets that differ in one bit between the lanes up to n and the lanes
# after n check each step of the compare.
RECORD_IDS = (stim.TS1_ID, stim.TS2_ID, 0x5B, 0x6D, 0x2E, 0x71)
RECORD_OFFSETS = (((5, 10, 3), (10, 5, 12)), ((10, 5, 12), (5, 10, 3)))
RECORD_LANE_NUMBERS = (0x33, 0xCC)
# Full sweeps on all lanes, then every lane left out once
RECORD_PHASES = ((ALL_LANES, True), (ALL_LANES, True), (0xAA, False), (0x55, False))


def record_avoid(slots):
    # Values that no free symbol or field may take
    return (stim.COM & 0xFF,) + RECORD_IDS[:slots]


def record_symbols(rng, slots, slot, offsets, fields):
    # One set: COM, fourteen distinct data symbols with the fields placed, the identifier
    taken = set(record_avoid(slots)) | set(fields)
    body = []
    while len(body) < 14:
        value = rng.randrange(256)
        if value not in taken:
            taken.add(value)
            body.append(value)
    for offset, value in zip(offsets, fields):
        body[14 - offset] = value
    return [stim.COM] + body + [RECORD_IDS[slot]]


def field_value(rng, slots, clear_bit=None):
    avoid = record_avoid(slots)
    while True:
        value = rng.randrange(256)
        if clear_bit is not None:
            value &= ~(1 << clear_bit)
        if value not in avoid and (clear_bit is None or value | (1 << clear_bit) not in avoid):
            return value


def record_sets(rng, slots, phase, lane_number):
    # Each set gives (slot, link, lane number, preset) for every lane and the intended outcome
    sets = []
    for slot in range(slots):
        for link, preset in ((0x00, 0x00), (0xFF, 0xFF), (field_value(rng, slots), field_value(rng, slots))):
            sets.append(([(slot, link, lane_number, preset)] * LANES, True))
    if not RECORD_PHASES[phase][1]:
        return sets
    field = 1 if phase == 0 else 3
    for last in range(LANES - 1):
        for bit in range(8):
            low = field_value(rng, slots, bit)
            other = field_value(rng, slots)
            for first_value, second_value in ((low, low | (1 << bit)), (low | (1 << bit), low)):
                slot = len(sets) % slots
                lanes = []
                for lane in range(LANES):
                    value = first_value if lane <= last else second_value
                    fields = [slot, other, lane_number, other]
                    fields[field] = value
                    lanes.append(tuple(fields))
                sets.append((lanes, False))
    for lane in range(LANES):
        for bit in range(8):
            slot = len(sets) % slots
            link, preset = field_value(rng, slots), field_value(rng, slots)
            lanes = [(slot, link, lane_number ^ ((1 << bit) if other == lane else 0), preset) for other in range(LANES)]
            sets.append((lanes, False))
    if phase == 1:
        # Slots that differ in one bit between the lanes up to last and the others
        for last in range(LANES - 1):
            for first_slot in range(slots):
                for bit in range((slots - 1).bit_length()):
                    second_slot = first_slot ^ (1 << bit)
                    if second_slot >= slots:
                        continue
                    link, preset = field_value(rng, slots), field_value(rng, slots)
                    lanes = [(first_slot if lane <= last else second_slot, link, lane_number, preset)
                             for lane in range(LANES)]
                    sets.append((lanes, False))
    return sets


def record_sweep(case, rng, symbol_tx):
    transmitters = dict(symbol_tx)
    for lane in range(5):
        set_coding(case, lane, 0)
        transmitters[lane] = Lane8b10b(rng, lane=lane)
        lock_preamble_8b10b(transmitters[lane])
    sources = {lane: lane_tx.source for lane, lane_tx in transmitters.items()}
    slots = case.chip.slots
    for lane in range(LANES):
        for slot in range(slots):
            set_pattern(case, lane, slot, [stim.COM] + [0] * 14 + [RECORD_IDS[slot]],
                        care=[0x1FF] + [0] * 14 + [0x1FF])
    case.write(reg.WINDOW, 1)
    set_global(case, {0: [reg.global_arc(need_mismatch=True, trigger=True)]})

    for phase, (members, _) in enumerate(RECORD_PHASES):
        # The left-out phases keep the settings of the second sweep
        lane_number = RECORD_LANE_NUMBERS[min(phase, 1)]
        offsets = RECORD_OFFSETS[min(phase, 1)]
        if phase < 2:
            for lane in range(LANES):
                case.write(reg.lane_config(lane), lane_number << 8)
                for slot in range(slots):
                    link, lane_offset, preset = offsets[slot % 2]
                    set_slot(case, lane, slot, record=True, link=link, lane_number=lane_offset, preset=preset)
        case.write(reg.XLANE_CTRL, xlane_control(members, 0))
        arm(case, lanes=0)

        # Line the lanes up on a word boundary, then send the same sets on all
        sets = record_sets(rng, slots, phase, lane_number)
        pending = max(current_word(lane_tx) - lane_tx.source.taken for lane_tx in transmitters.values()) + 1
        for lane, lane_tx in transmitters.items():
            lane_tx.fill_to(lane_tx.source.taken + pending, 0)
            for lanes, _ in sets:
                slot, link, lane_field, preset = lanes[lane]
                lane_tx.send(record_symbols(rng, slots, slot, offsets[slot % 2], (link, lane_field, preset)))
            lane_tx.fill_to(current_word(lane_tx) + 4, 0)
        length = pending + 2 * len(sets) + 2
        matches = sum(1 for _, match in sets if match)
        triggers = case.play(stim.build_lines(sources, length))
        if case.chip.matches != matches or case.chip.mismatches != len(sets) - matches or len(triggers) != len(sets) - matches:
            raise ValueError("record sweep phase %d: %d matches and %d mismatches, intended %d and %d"
                             % (phase, case.chip.matches, case.chip.mismatches, matches, len(sets) - matches))
        case.read(reg.XLANE_MATCHES, expect=matches)
        case.read(reg.XLANE_MISMATCHES, expect=len(sets) - matches)
        disarm(case)
    return transmitters


# Every deskew on every lane. A lane with deskew d sends its sets d words
# early, so that all lanes' slot 0 hits reach the global sequencer together,
# which triggers on each and stops for good when the lanes disagree. Deskew
# values 9 to 15 act as 8.
DESKEW_PHASES = [[(lane + phase) % 9 for lane in range(LANES)] for phase in range(9)] + [[8 + lane for lane in range(LANES)]]
DESKEW_SETS = (12, 17, 22, 27)


def deskew_rotation(case, rng, transmitters):
    sources = {lane: lane_tx.source for lane, lane_tx in transmitters.items()}
    case.write(reg.XLANE_CTRL, 0)
    for lane in range(5):
        set_table(case, lane, 0, {0: [reg.lane_arc(mask=reg.hit(0), next_state=0, flags=1)]}, compact=True)
    set_global(case, LOCKSTEP)
    for deskews in DESKEW_PHASES:
        for lane in range(LANES):
            case.write(reg.lane_config(lane), deskews[lane])
        arm(case)
        pending = max(current_word(lane_tx) - lane_tx.source.taken for lane_tx in transmitters.values())
        length = pending + DESKEW_SETS[-1] + 2
        for lane, lane_tx in transmitters.items():
            for line in DESKEW_SETS:
                lane_tx.fill_to(lane_tx.source.taken + pending + line - min(deskews[lane], 8) - 1, 0)
                lane_tx.send(record_symbols(rng, case.chip.slots, 0, (1, 2, 3), (0x11, 0x22, 0x33)))
            lane_tx.fill_to(lane_tx.source.taken + length, 0)
        triggers = case.play(stim.build_lines(sources, length))
        if len(triggers) != len(DESKEW_SETS) or case.chip.global_state != 0:
            raise ValueError("deskew %s: triggers %s" % (deskews, triggers))
        disarm(case)


# Global sequencer

GLOBAL_EVENTS = (
    # (word, lanes, ordered set)
    (10, (0, 3), "ts1"), (11, (1, 2), "ts1"),
    (30, (0, 1, 2), "ts1"), (34, (3,), "ts1"), (36, (0, 1, 2), "ts1"),
    (50, (5,), "ts2"), (70, (6,), "ts2"),
    (90, (0,), "ts1"), (110, (0,), "ts1"),
    (130, (1,), "ts1"),
)
ARM_FROM = 66
QUALIFY_FROM = 105


def global_sequencer(case):
    rng = random.Random(17)
    for lane in range(LANES):
        set_pattern(case, lane, 0, stim.ts1(0x55, lane))
        set_pattern(case, lane, 1, stim.ts2(0x55, lane))
        set_counter(case, lane, 0, reg.MODE_STEP)
        set_counter(case, lane, 1, reg.MODE_STEP)
        set_table(case, lane, 0, {0: [
            reg.lane_arc(mask=reg.hit(0), next_state=0, flags=1),
            reg.lane_arc(mask=reg.hit(1), next_state=0, flags=2),
            reg.lane_arc(mask=reg.global_flag(0), next_state=0, count=reg.actions(c0=reg.STEP)),
            reg.lane_arc(mask=reg.global_flag(1), next_state=0, count=reg.actions(c1=reg.STEP))]})
        lane_write(case, lane, reg.CAP_CTRL, 1)
    case.write(reg.WINDOW, 3)
    set_global(case, {
        0: [reg.global_arc(lanes=0x0F, source=reg.lane_flag(0), every=True, next_state=1)],
        1: [reg.global_arc(lanes=0x0F, source=reg.lane_flag(0), every=True, next_state=2, trigger=True)],
        2: [reg.global_arc(lanes=0xF0, source=reg.lane_flag(1), need_arm=True, next_state=3,
                           trigger=True, flags=1)],
        3: [reg.global_arc(lanes=0x01, source=reg.slot_hit(0), need_qualify=True, next_state=4, flags=2)],
        4: [reg.global_arc(lanes=0x02, source=reg.lane_flag(0), next_state=5, trigger=True,
                           capture_stop=True)],
        5: []})
    case.trig_in(0, 0)
    transmitters, sources = lock_all_8b10b(case, rng)
    arm(case)
    case.read(reg.STATUS, expect=0x10)

    # Events on the lanes; trig_arm and trig_qualify rise part way through
    ends = {}
    for word, lanes, kind in GLOBAL_EVENTS:
        for lane in lanes:
            lane_tx = transmitters[lane]
            lane_tx.fill_to(8 + word - 1, 0)
            ordered_set = stim.ts1(0x55, lane) if kind == "ts1" else stim.ts2(0x55, lane)
            ends[(word, lane)] = lane_tx.send(ordered_set)
    length = 160
    for lane_tx in transmitters.values():
        lane_tx.fill_to(8 + length, 0)
    lines = stim.build_lines(sources, length)
    for cycle, line in enumerate(lines):
        line.arm = int(cycle >= ARM_FROM)
        line.qualify = int(cycle >= QUALIFY_FROM)
    expect = [transmitters[lane].end_line(ends[(word, lane)]) + LATENCY for word, lane in ((36, 0), (70, 6), (130, 1))]
    case.play(lines, expect=expect)

    # State 5 reached, one global flag of each kind in every lane, capture stopped;
    # the high timestamp halves are 0 in any run shorter than 2^32 cycles
    case.read(reg.STATUS, expect=0x35)
    case.read(reg.TRIG_TS_HI, expect=0)
    case.read(reg.TS_LO, mask=0)
    case.read(reg.TS_HI, expect=0)
    for lane in range(LANES):
        lane_read(case, lane, reg.counter_value(0), expect=1)
        lane_read(case, lane, reg.counter_value(1), expect=1)
        lane_read(case, lane, reg.LANE_STATUS, mask=0x200, expect=0)
    disarm(case)
    case.read(reg.STATUS, mask=0x3F, expect=0x25)

    global_holds(case, transmitters)
    global_walk(case, transmitters, rng)


# Held pulses expire on every lane and source. Lanes pulse while the
# sequencer waits for trig_arm, and the state that then names the source
# must wait for a new pulse. A TS1 raises all four lane flags and the slot 0
# hit, a TS2 lane flag 1 and the slot 1 hit.
HOLD_PERIOD = 25


def hold_sources(slots):
    # Lane flags, then the hits that the global sequencer sees, with the ordered set that raises each
    sources = [(reg.lane_flag(flag), "ts1") for flag in range(4)]
    for slot in range(min(slots, 4)):
        sources.append((reg.slot_hit(slot), "ts1" if slot % 2 == 0 else "ts2"))
    return sources


def global_holds(case, transmitters):
    # Slots 2 and 3, where they exist, take the TS1 and TS2 of slots 0 and 1
    sources = {lane: lane_tx.source for lane, lane_tx in transmitters.items()}
    named = hold_sources(case.chip.slots)
    for lane in range(LANES):
        lane_write(case, lane, reg.table(0, 0, 0), reg.lane_arc(mask=reg.hit(0), next_state=0, flags=0xF) & 0xFFFFFFFF)
        lane_write(case, lane, reg.table(0, 0, 0) + 4, reg.lane_arc(mask=reg.hit(0), next_state=0, flags=0xF) >> 32)
        for slot in range(2, min(case.chip.slots, 4)):
            set_pattern(case, lane, slot, stim.ts1(0x55, lane) if slot == 2 else stim.ts2(0x55, lane))
    chain = {}
    for index, (source, _) in enumerate(named):
        chain[2 * index] = [reg.global_arc(need_arm=True, next_state=2 * index + 1, trigger=True)]
        chain[2 * index + 1] = [reg.global_arc(lanes=ALL_LANES, source=source, next_state=(2 * index + 2) % 16,
                                               trigger=True)]
    if 2 * len(named) < 16:
        chain[2 * len(named)] = []
    set_global(case, chain)

    # Each source is named after a trig_arm pulse and met by a new pulse five
    # words later; the other kind of ordered set leaves stale pulses between
    events = []
    for index, (_, kind) in enumerate(named):
        start = 5 + HOLD_PERIOD * index
        events += [("pin", start), (kind, start + 5), ("ts2" if kind == "ts1" else "ts1", start + 12)]
    length = HOLD_PERIOD * len(named) + 10
    for window in (3, 2):
        case.write(reg.WINDOW, window)
        arm(case)
        base = current_word(transmitters[0])
        for lane, lane_tx in transmitters.items():
            for kind, line in events:
                if kind != "pin":
                    lane_tx.fill_to(base + line - 1, 0)
                    lane_tx.send(stim.ts1(0x55, lane) if kind == "ts1" else stim.ts2(0x55, lane))
            lane_tx.fill_to(base + length, 0)
        lines = stim.build_lines(sources, length)
        for kind, line in events:
            if kind == "pin":
                lines[line].arm = 1
        triggers = case.play(lines)
        final = 2 * len(named) % 16
        if case.chip.global_state != final or len(triggers) != 2 * len(named):
            raise ValueError("held pulses: state %d after %d triggers" % (case.chip.global_state, len(triggers)))
        case.read(reg.STATUS, expect=0x30 | final)
        disarm(case)


# Every arc of every global state. The pins choose the arc: trig_arm and
# trig_qualify for arc 0, trig_arm alone for arc 1 (the next state up), a
# TS1 on one of lanes 4 to 7 for arc 2 and trig_qualify alone for arc 3.
# Lanes 0 to 3 count global flags 0 to 3. Arc 3 also stops capture, which
# lane 0 shows once per state.
WALK_LINES = 240
WALK_TS1_LANES = range(4, 8)


def global_walk_arcs(rng):
    arcs = {}
    for state in range(16):
        def fields():
            return dict(next_state=rng.randrange(16), trigger=rng.random() < 0.5, flags=rng.randrange(16),
                        spare=rng.randrange(32))
        arc0 = reg.global_arc(need_arm=True, need_qualify=True, **fields())
        arc1 = reg.global_arc(need_arm=True, **dict(fields(), next_state=(state + 1) % 16))
        arc2 = reg.global_arc(lanes=rng.randrange(1, 16) << 4, source=reg.lane_flag(0), **fields())
        arc3 = reg.global_arc(need_qualify=True, capture_stop=True, **fields())
        arcs[state] = [arc0, arc1, arc2, arc3]
    return arcs


def global_walk(case, transmitters, rng):
    for lane in range(LANES):
        if lane in WALK_TS1_LANES:
            arc = reg.lane_arc(mask=reg.hit(0), next_state=0, flags=1)
        else:
            arc = reg.lane_arc(mask=reg.global_flag(lane), next_state=0, count=reg.actions(c0=reg.STEP))
        set_table(case, lane, 0, {0: [arc]}, compact=True)
    set_global(case, global_walk_arcs(rng))
    case.write(reg.WINDOW, 1)
    arm(case)

    # Random pins, and a TS1 on a random lane of 4 to 7 about every fifth word
    base = current_word(transmitters[4])
    for lane in WALK_TS1_LANES:
        lane_tx = transmitters[lane]
        for word in range(4, WALK_LINES - 4, 2):
            if rng.random() < 0.12:
                lane_tx.fill_to(base + word - 1, 0)
                lane_tx.send(stim.ts1(0x55, lane))
        lane_tx.fill_to(base + WALK_LINES, 0)
    lines = stim.build_lines({lane: transmitters[lane].source for lane in WALK_TS1_LANES}, WALK_LINES)
    for line in lines:
        line.arm = int(rng.random() < 0.6)
        line.qualify = int(rng.random() < 0.5)
    triggers = case.play(lines)
    if len(triggers) < 40:
        raise ValueError("global walk: %d triggers" % len(triggers))
    for lane in range(4):
        lane_read(case, lane, reg.counter_value(0))

    # Arc 3 of each state in turn stops capture
    for target in range(16):
        lane_write(case, 0, reg.CAP_CTRL, 1)
        steps = (target - case.chip.global_state) % 16
        lines = stim.build_lines({}, steps + 6)
        for line in lines[:steps]:
            line.arm = 1
        lines[steps + 1].qualify = 1
        case.play(lines)
        lane_read(case, 0, reg.LANE_STATUS, mask=0x200, expect=0)
        if case.chip.lanes[0].running:
            raise ValueError("global walk: capture still running after state %d" % target)
    disarm(case)




BUILDERS = (
    ("workload", workload),
    ("latency", latency),
    ("sequencer", sequencer),
    ("coding_8b10b", coding_8b10b),
    ("coding_128b130b", coding_128b130b),
    ("xlane", xlane),
    ("global", global_sequencer),
)


def main():
    parser = argparse.ArgumentParser(description="Write the test cases into tests/cases")
    parser.add_argument("--slots", type=int, default=PATTERN_SLOTS,
                        help="pattern slots per lane, default PATTERN_SLOTS of rtl/trg_pkg.sv (%d)" % PATTERN_SLOTS)
    parser.add_argument("--only", action="append", help="build only this case")
    parser.add_argument("--output", default=CASES)
    arguments = parser.parse_args()
    if not 2 <= arguments.slots <= 6:
        parser.error("the cases need 2 to 6 pattern slots, not %d" % arguments.slots)
    print("cases for %d pattern slots into %s" % (arguments.slots, arguments.output), flush=True)
    os.makedirs(arguments.output, exist_ok=True)
    for name, builder in BUILDERS:
        if arguments.only and name not in arguments.only:
            continue
        started = time.time()
        print("case %-16s building" % name, flush=True)
        case = build_case(name, builder, arguments.slots)
        case.write_files(arguments.output)
        print("case %-16s %5d commands %6d lines about %6d cycles  %.1f s"
              % (name, len(case.commands), len(case.lines), case.estimated_cycles(), time.time() - started),
              flush=True)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Radio timer unit vectors
import argparse
from pathlib import Path

from ulc.frontend import symbol_layout
from ulc.timer import SymbolTag, SlotTime, dmrs_symbol, next_slot

SLOT_CYCLES = 61440

# Stimulus actions
SYNC, RESET_ON, RESET_OFF, EXT_CP, LOAD, FLAGS, END = range(7)

# Expected events
SLOT, SYMBOL, REALIGN = range(3)

# Outcome of an edge in the first cycle after a reset, which may start the timer or be missed
BOTH, STARTED, MISSED = range(3)

CASES = [
    'start at the first edge from TIMER_LOAD with both banks at 0',
    'slot, frame and bank counters across the frame wrap, slot 19 to slot 0',
    'edges within two cycles of the boundary change nothing',
    'missing slot sync pulses, the timer runs on',
    'extended CP taken at the next slot start, six symbols with DMRS on symbol 2',
    'lost bits and skip_cov carried in the symbol tag',
    'misplaced pulse in the first half restarts the same slot',
    'misplaced pulse in the second half starts the next slot',
    'pulse three cycles off the boundary realigns',
    'reset in mid-slot, then an edge in the first cycle after reset',
    'realignment numbers the slot from TIMER_LOAD, banks stepped only in the second half',
    'symbol starts at the data origin, slot start plus 260 cycles, four cycles per sample',
]


def log(message):
    print(f'gen timer: {message}', flush=True)


def pack(fields):
    value = 0
    for field, bits in fields:
        value = (value << bits) | (int(field) & ((1 << bits) - 1))
    return value


def pack_tag(tag):
    return pack([(tag.frame, 10), (tag.slot, 5), (tag.sym, 3), (tag.bank3, 2), (tag.bank2, 1),
                 (tag.ext_cp, 1), (tag.dmrs, 1), (tag.skip_cov, 1), (tag.lost_l, 1), (tag.lost_r, 1)])


class Timeline:

    def __init__(self):
        self.actions = []
        self.expected = []

    def act(self, cycle, action, value=0):
        self.actions.append((cycle, action, value))

    def expect(self, cycle, kind, value, case, outcome=BOTH):
        self.expected.append((cycle, kind, value, case, outcome))


def useful_starts(ext_cp):
    return [first + cp_length for first, cp_length in symbol_layout(ext_cp)]


def expect_slot(timeline, boundary, time, ext_cp, case, flags, end, outcome=BOTH, symbol_cases=None):
    # Slot start, then every symbol that starts before the slot is cut at end
    timeline.expect(boundary, SLOT, pack_tag(SymbolTag(time.frame, time.slot, 0, time.bank3,
                                                       time.bank2, ext_cp)), case, outcome)
    for sym, sample in enumerate(useful_starts(ext_cp)):
        if boundary + 4 * sample >= end:
            break
        skip_cov, lost_l, lost_r = flags(sym)
        tag = SymbolTag(time.frame, time.slot, sym, time.bank3, time.bank2, ext_cp,
                        sym == dmrs_symbol(ext_cp), skip_cov, lost_l, lost_r)
        symbol_case = symbol_cases(sym) if symbol_cases else case
        timeline.expect(boundary + 4 * sample, SYMBOL, pack_tag(tag), symbol_case, outcome)


def no_flags(sym):
    return (False, False, False)


def build():
    timeline = Timeline()
    timeline.act(0, RESET_ON)
    timeline.act(100, RESET_OFF)
    timeline.act(0, LOAD, pack([(1023, 10), (17, 5)]))

    # Regular slots from frame 1023 slot 17 across the wrap, edges on or near the boundary
    time = SlotTime(1023, 17, 0, 0)
    boundary = 1000
    offsets = [0, 0, 0, 0, 1, -2, 2]
    cases = [0, 1, 1, 1, 2, 2, 2]
    for k in range(7):
        timeline.act(boundary + offsets[k], SYNC)
        flags = no_flags
        symbol_cases = None
        if k == 5:
            # Set the lost bits around symbols 2 to 4
            timeline.act(boundary + 4 * 4400 - 2000, FLAGS, 0b110)
            timeline.act(boundary + 4 * 6736 - 2000, FLAGS, 0b011)
            timeline.act(boundary + 4 * 11120 - 2000, FLAGS, 0b000)
            flags = lambda sym: {2: (True, True, False), 3: (False, True, True),
                                 4: (False, True, True)}.get(sym, (False, False, False))
            symbol_cases = lambda sym: 5 if sym in (2, 3, 4) else 2
        expect_slot(timeline, boundary, time, False, cases[k], flags, boundary + SLOT_CYCLES,
                    symbol_cases=symbol_cases)
        boundary += SLOT_CYCLES
        time = next_slot(time)

    # Two slots without pulses, the mode changed in the first of them
    expect_slot(timeline, boundary, time, False, 3, no_flags, boundary + SLOT_CYCLES)
    timeline.act(boundary + 30000, EXT_CP, 1)
    boundary += SLOT_CYCLES
    time = next_slot(time)
    expect_slot(timeline, boundary, time, True, 4, no_flags, boundary + SLOT_CYCLES)
    boundary += SLOT_CYCLES
    time = next_slot(time)

    # An extended slot with its pulse, then back to normal CP
    timeline.act(boundary, SYNC)
    expect_slot(timeline, boundary, time, True, 4, no_flags, boundary + SLOT_CYCLES)
    timeline.act(boundary + 30000, EXT_CP, 0)
    boundary += SLOT_CYCLES
    time = next_slot(time)

    # Pulse 10,000 cycles into a slot restarts the same slot, which TIMER_LOAD names
    timeline.act(boundary, SYNC)
    edge = boundary + 10000
    expect_slot(timeline, boundary, time, False, 6, no_flags, edge)
    timeline.act(edge - 200, LOAD, pack([(time.frame, 10), (time.slot, 5)]))
    timeline.act(edge, SYNC)
    timeline.expect(edge, REALIGN, 0, 6)
    boundary = edge
    expect_slot(timeline, boundary, time, False, 6, no_flags, boundary + SLOT_CYCLES)
    boundary += SLOT_CYCLES
    time = next_slot(time)

    # Pulse 40,000 cycles into a slot starts the next one, which TIMER_LOAD names
    timeline.act(boundary, SYNC)
    edge = boundary + 40000
    expect_slot(timeline, boundary, time, False, 7, no_flags, edge)
    ahead = next_slot(time)
    timeline.act(edge - 200, LOAD, pack([(ahead.frame, 10), (ahead.slot, 5)]))
    timeline.act(edge, SYNC)
    timeline.expect(edge, REALIGN, 0, 7)
    boundary = edge
    time = next_slot(time)
    expect_slot(timeline, boundary, time, False, 7, no_flags, boundary + SLOT_CYCLES)
    boundary += SLOT_CYCLES
    time = next_slot(time)

    # Pulse three cycles late restarts the same slot
    edge = boundary + 3
    expect_slot(timeline, boundary, time, False, 8, no_flags, edge)
    timeline.act(edge - 200, LOAD, pack([(time.frame, 10), (time.slot, 5)]))
    timeline.act(edge, SYNC)
    timeline.expect(edge, REALIGN, 0, 8)
    boundary = edge
    expect_slot(timeline, boundary, time, False, 8, no_flags, boundary + SLOT_CYCLES)
    boundary += SLOT_CYCLES
    time = next_slot(time)

    # Pulse three cycles early starts the next slot
    edge = boundary - 3
    timeline.act(edge - 200, LOAD, pack([(time.frame, 10), (time.slot, 5)]))
    timeline.act(edge, SYNC)
    timeline.expect(edge, REALIGN, 0, 8)
    boundary = edge
    expect_slot(timeline, boundary, time, False, 8, no_flags, boundary + SLOT_CYCLES)
    boundary += SLOT_CYCLES
    time = next_slot(time)

    # The board's time base steps forward, so the edge comes in the first half
    # with TIMER_LOAD already one slot ahead. The slot takes that number and
    # keeps its banks.
    timeline.act(boundary, SYNC)
    edge = boundary + 24000
    expect_slot(timeline, boundary, time, False, 10, no_flags, edge)
    ahead = next_slot(time)
    timeline.act(edge - 200, LOAD, pack([(ahead.frame, 10), (ahead.slot, 5)]))
    timeline.act(edge, SYNC)
    timeline.expect(edge, REALIGN, 0, 10)
    boundary = edge
    time = SlotTime(ahead.frame, ahead.slot, time.bank3, time.bank2)
    expect_slot(timeline, boundary, time, False, 10, no_flags, boundary + SLOT_CYCLES)
    boundary += SLOT_CYCLES
    time = next_slot(time)

    # An edge in the second half with TIMER_LOAD far from the timer's count steps
    # the banks and takes the loaded number, and the count runs on from there
    timeline.act(boundary, SYNC)
    edge = boundary + 50000
    expect_slot(timeline, boundary, time, False, 10, no_flags, edge)
    timeline.act(edge - 200, LOAD, pack([(700, 10), (19, 5)]))
    timeline.act(edge, SYNC)
    timeline.expect(edge, REALIGN, 0, 10)
    boundary = edge
    stepped = next_slot(time)
    time = SlotTime(700, 19, stepped.bank3, stepped.bank2)
    expect_slot(timeline, boundary, time, False, 10, no_flags, boundary + SLOT_CYCLES)
    boundary += SLOT_CYCLES
    time = next_slot(time)
    expect_slot(timeline, boundary, time, False, 10, no_flags, boundary + SLOT_CYCLES)
    boundary += SLOT_CYCLES
    time = next_slot(time)

    # Reset in mid-symbol, with an edge in the first cycle after the release
    timeline.act(boundary, SYNC)
    reset_at = boundary + 20000
    expect_slot(timeline, boundary, time, False, 9, no_flags, reset_at)
    timeline.act(reset_at, RESET_ON)
    timeline.act(reset_at + 50, RESET_OFF)
    timeline.act(reset_at - 100, LOAD, pack([(300, 10), (4, 5)]))
    edge = reset_at + 50
    timeline.act(edge, SYNC)
    loaded = SlotTime(300, 4, 0, 0)
    expect_slot(timeline, edge, loaded, False, 9, no_flags, edge + SLOT_CYCLES, STARTED)
    expect_slot(timeline, edge + SLOT_CYCLES, next_slot(loaded), False, 9, no_flags,
                edge + 2 * SLOT_CYCLES, STARTED)

    # Control advances TIMER_LOAD at the edge, so a missed edge starts one slot later
    timeline.act(edge + 100, LOAD, pack([(300, 10), (5, 5)]))
    timeline.act(edge + SLOT_CYCLES, SYNC)
    expect_slot(timeline, edge + SLOT_CYCLES, SlotTime(300, 5, 0, 0), False, 9, no_flags,
                edge + 2 * SLOT_CYCLES, MISSED)
    timeline.act(edge + 2 * SLOT_CYCLES - 1000, END)
    return timeline


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('out', type=Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    timeline = build()
    actions = sorted(timeline.actions, key=lambda action: action[0])
    expected = sorted(timeline.expected, key=lambda event: (event[0], event[1]))
    end = actions[-1][0]
    expected = [event for event in expected if event[0] < end - 300]

    (args.out / 'actions.hex').write_text(''.join(
        f'{pack([(cycle, 24), (action, 4), (value, 26)]):014x}\n' for cycle, action, value in actions))
    (args.out / 'expected.hex').write_text(''.join(
        f'{pack([(case, 4), (outcome, 2), (kind, 2), (cycle, 24), (value, 26)]):015x}\n'
        for cycle, kind, value, case, outcome in expected))
    (args.out / 'cases.txt').write_text(''.join(f'{name}\n' for name in CASES))
    (args.out / 'count.txt').write_text(f'{len(actions)} {len(expected)} {len(CASES)}\n')
    for kind, name in ((SLOT, 'slot starts'), (SYMBOL, 'symbol starts'), (REALIGN, 'realignments')):
        log(f'{sum(1 for event in expected if event[1] == kind)} {name} expected')
    log(f'{len(actions)} actions over {end} cycles written to {args.out}')


if __name__ == '__main__':
    main()

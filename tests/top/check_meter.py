#!/usr/bin/env python3
# Power meter reads against the model

import argparse
import itertools
import json
import re
import sys
from pathlib import Path

from ulc.meter import SideMeter

PS_PER_US = 1e6
METER_CTRL = 0x280
METER_STATUS = 0x284
METER_FILTER = 0x288
METER_THRESHOLD = 0x28C
PENDING = 1 << 31

# A status read this soon after a write may not show the request yet
STATUS_TAKE_PS = 0.2 * PS_PER_US

# A word read this soon after a copy may return the word from before it
# (Interface, Path power and overload)
COPY_READ_PS = 1 * PS_PER_US


def word_of(address):
    # Side and index in the side's nine snapshot words
    if address in (0x290, 0x294):
        return (address - 0x290) // 4, 8
    if 0x2A0 <= address < 0x2C0:
        g = (address - 0x2A0) // 4
        return g // 4, g % 4
    if 0x2C0 <= address < 0x2E0:
        g = (address - 0x2C0) // 4
        return g // 4, 4 + g % 4
    return None


def word_name(address):
    if address in (0x290, 0x294):
        return f'METER_SYMBOLS_{"LR"[(address - 0x290) // 4]}'
    if 0x2A0 <= address < 0x2C0:
        return f'PATH_POWER[{(address - 0x2A0) // 4}]'
    return f'PATH_OVERLOAD[{(address - 0x2C0) // 4}]'


def simulator_counts(log):
    # Take the simulator's own pass and fail counts from its last line
    last = None
    if log.exists():
        with open(log) as handle:
            for line in handle:
                match = re.match(r'top (\S+): (\d+) passed, (\d+) failed', line)
                if match:
                    last = match
    if last is None:
        return None, 0, 1
    return last.group(1), int(last.group(2)), int(last.group(3))


def read_log(path):
    writes, reads, resets = [], [], []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0] in ('write', 'read'):
                entry = (int(fields[1], 16), int(fields[2], 16), float(fields[3]))
                (writes if fields[0] == 'write' else reads).append(entry)
            elif len(fields) == 3 and fields[0] == 'datapath_reset':
                resets.append((int(fields[1]), float(fields[2])))
            else:
                raise ValueError(f'{path}: unparsed line: {line.strip()}')
    return writes, reads, resets


def where(boundary):
    return f'timer slot {boundary["timer_slot"]} symbol {boundary["symbol"]}'


class Replay:
    def __init__(self, plan, writes, choice, resets):
        self.plan = plan
        self.writes = writes
        self.choice = choice
        self.resets = resets
        self.sides = [SideMeter(), SideMeter()]
        self.shift = plan['reset_shift']
        self.threshold = plan['reset_threshold']
        self.number = 0
        self.state_unknown = [False, False]
        self.count_unknown = [False, False]
        self.words_unknown = [False, False]
        self.previous = None
        self.copied_at = None
        self.carried = {}
        self.problems = []

    def end_of(self, boundary, threshold):
        # Update both sides with a symbol and carry out its requests
        for n in self.choice.get(('end', id(boundary)), []):
            if self.writes[n]['address'] == METER_FILTER:
                self.shift = self.writes[n]['value']
        requests = [n for n in self.choice.get(('end', id(boundary)), []) if self.writes[n]['address'] == METER_CTRL]
        if len(requests) > 1:
            self.problems.append(f'two requests carried out at the end of {where(boundary)}, which the case avoids')
        bits = 0
        for n in requests:
            bits |= self.writes[n]['value']
            self.carried[n] = boundary['end_ps']
        snapshot, clear = bool(bits & 1), bool(bits & 2)
        key = f'{threshold}'
        if snapshot:
            self.previous = [list(side.words) for side in self.sides], list(self.words_unknown)
            self.copied_at = boundary['end_ps']
        for s, side in enumerate(self.sides):
            totals = boundary['sides'][s]
            if key not in totals['overloads']:
                self.problems.append(f'no overload counts at threshold {threshold:#x} in the plan')
                return
            measured = totals['measured']
            if measured is None:
                self.state_unknown[s] = self.count_unknown[s] = True
            side.symbol_end(totals['energy'], totals['overloads'][key], bool(measured), self.shift, snapshot, clear)
            if snapshot:
                self.words_unknown[s] = self.state_unknown[s] or self.count_unknown[s]
                self.count_unknown[s] = False
            if clear:
                self.state_unknown[s] = False
        if requests:
            self.number = (self.number + len(requests)) % 65536

    def reset(self):
        for side in self.sides:
            side.reset()
        self.state_unknown = [False, False]
        self.count_unknown = [False, False]
        self.words_unknown = [False, False]
        self.previous = None

    def in_reset(self, at):
        return any(enter <= at < leave for enter, leave in self.resets)

    def status(self, at, seen):
        # Pending from the write until the request is done, and the number
        # raised once per request, with either value just after each change
        options = []
        for lag in (False, True):
            pending, number = False, self.number
            for n, write in enumerate(self.writes):
                if write['address'] != METER_CTRL or write['edge_ps'] > at:
                    continue
                taken = write['edge_ps'] + (STATUS_TAKE_PS if lag else 0.0) <= at
                done = n in self.carried and self.carried[n] + (self.plan['status_lag_ps'] if lag else 0.0) <= at
                if lag and n in self.carried and not done:
                    number = (number - 1) % 65536
                if taken and not done:
                    pending = True
            options.append((PENDING if pending else 0) | number)
        return seen in options, options

    def word(self, address, at, seen):
        side, index = word_of(address)
        if self.in_reset(at):
            return seen == 0, [0], False
        values = [self.sides[side].words[index]]
        unknown = self.words_unknown[side]
        if self.copied_at is not None and self.copied_at <= at < self.copied_at + COPY_READ_PS and self.previous:
            words, unknown_before = self.previous
            if not unknown_before[side]:
                values.append(words[side][index])
        return (not unknown and seen in values), values, unknown

    def run(self, reads, boundaries):
        # Walk the symbol starts and ends, the resets and the reads in time order
        timeline = []
        for boundary in boundaries:
            timeline.append((boundary['start_ps'], 0, 'start', boundary))
            timeline.append((boundary['end_ps'], 1, 'end', boundary))
        for enter, _ in self.resets:
            timeline.append((enter, 2, 'reset', None))
        for n, read in enumerate(reads):
            timeline.append((read[2], 3, 'read', n))
        timeline.sort(key=lambda item: (item[0], item[1]))
        thresholds = {}
        results = []
        for at, _, kind, item in timeline:
            if kind == 'start':
                for n in self.choice.get(('start', id(item)), []):
                    self.threshold = self.writes[n]['value']
                thresholds[id(item)] = self.threshold
            elif kind == 'end':
                self.end_of(item, thresholds.get(id(item), self.threshold))
            elif kind == 'reset':
                self.reset()
            else:
                address, seen, _ = reads[item]
                if address == METER_STATUS:
                    good, values = self.status(at, seen)
                    unknown = False
                else:
                    good, values, unknown = self.word(address, at, seen)
                results.append((item, good, values, unknown))
        return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('case_dir')
    args = parser.parse_args()
    case_dir = Path(args.case_dir)
    name, passed, failed = simulator_counts(case_dir / 'run.log')
    name = name or case_dir.name
    if name is None or (failed and passed == 0):
        print(f'meter {name}: the simulation gave no result')

    # Load the plan and the log of the run
    try:
        with open(case_dir / 'meter_plan.json') as handle:
            plan = json.load(handle)
        writes_seen, reads_seen, resets_seen = read_log(case_dir / 'meter_log.txt')
    except (OSError, ValueError) as error:
        print(f'meter {name}: {error}')
        print(f'top {name}: {passed} passed, {failed + 1} failed')
        return 1
    problems = []
    start = plan['start_ps']
    window, inside = plan['window_ps'], plan['inside_ps']

    # Match the meter writes of the run with the plan, in order
    meter_writes = [w for w in writes_seen if w[0] in (METER_CTRL, METER_FILTER, METER_THRESHOLD) and w[2] >= start]
    if len(meter_writes) != len(plan['writes']):
        problems.append(f'{len(meter_writes)} meter writes in the run against {len(plan["writes"])} planned')
    writes = []
    for (address, value, edge), planned in zip(meter_writes, plan['writes']):
        if (address, value) != (planned['address'], planned['value']):
            problems.append(f'write of 0x{address:03X} = 0x{value:X} at {edge / PS_PER_US:.3f} us where 0x'
                            f'{planned["address"]:03X} = 0x{planned["value"]:X} was planned')
        writes.append(dict(planned, edge_ps=edge, planned_ps=planned['edge_ps']))
    late = [w['edge_ps'] - w['planned_ps'] for w in writes]
    if late:
        print(f'meter {name}: {len(writes)} meter writes, last SCK edges {min(late) / 1e3:+.1f} to '
              f'{max(late) / 1e3:+.1f} ns from the plan', flush=True)

    # Pair the datapath resets of the run, and require them where the plan has one
    resets = []
    entered = None
    for level, at in resets_seen:
        if at < start:
            continue
        if level:
            entered = at
        elif entered is not None:
            resets.append((entered, at))
            entered = None
    if entered is not None:
        resets.append((entered, float('inf')))
    if plan['datapath_reset'] != bool(resets):
        problems.append(f'{len(resets)} datapath resets seen, {"one" if plan["datapath_reset"] else "none"} planned')
    for enter, leave in resets:
        print(f'meter {name}: datapath in reset from {enter / PS_PER_US:.3f} to {leave / PS_PER_US:.3f} us', flush=True)
    boundaries = plan['boundaries']
    for boundary in boundaries:
        if any(enter - inside <= boundary['end_ps'] <= leave + inside for enter, leave in resets):
            problems.append(f'the end of {where(boundary)} meets the datapath reset')

    # Find the boundaries that can take each write: one inside its window,
    # which only a boundary case may have, and the first one after it
    options = []
    for n, write in enumerate(writes):
        kind = 'start' if write['address'] == METER_THRESHOLD else 'end'
        times = [(b[f'{kind}_ps'], b) for b in boundaries]
        edge = write['edge_ps']
        close = [b for t, b in times if abs(t - edge) < inside or abs(t - edge - window) < inside]
        if close:
            problems.append(f'the {write["do"]} write at {edge / PS_PER_US:.3f} us has the {kind} of {where(close[0])} '
                            f'within {inside / 1e3:.0f} ns of its window, too close to tell the candidates')
        within = [b for t, b in times if edge <= t < edge + window]
        after = [b for t, b in times if t >= edge + window][:1]
        if not after:
            problems.append(f'no symbol {kind} takes the {write["do"]} write at {edge / PS_PER_US:.3f} us')
            options.append([])
            continue
        if write['boundary'] and len(within) != 1:
            problems.append(f'the boundary write at {edge / PS_PER_US:.3f} us has {len(within)} symbol ends in its '
                            'window, not one')
        if not write['boundary'] and within:
            problems.append(f'the {write["do"]} write at {edge / PS_PER_US:.3f} us meets the {kind} of '
                            f'{where(within[0])} inside its window')
        options.append([(kind, b) for b in within + after])

    reads = [r for r in reads_seen if r[2] >= start and (r[0] == METER_STATUS or word_of(r[0]) is not None)]
    words = sum(1 for r in reads if r[0] != METER_STATUS)
    statuses = sum(1 for r in reads if r[0] == METER_STATUS)
    if words != plan['word_reads']:
        problems.append(f'{words} snapshot word reads in the run against {plan["word_reads"]} planned')
    if statuses < plan['status_reads']:
        problems.append(f'{statuses} METER_STATUS reads in the run against at least {plan["status_reads"]} planned')

    # Replay the model for every choice that the boundary writes leave free
    free = [n for n, choice in enumerate(options) if len(choice) > 1]
    outcomes = []
    for picks in itertools.product(*[range(len(options[n])) for n in free]):
        chosen = {n: 0 for n in range(len(options)) if options[n]}
        chosen.update(zip(free, picks))
        effective = {}
        for n, pick in chosen.items():
            kind, boundary = options[n][pick]
            effective.setdefault((kind, id(boundary)), []).append(n)
        replay = Replay(plan, writes, effective, resets)
        try:
            results = replay.run(reads, boundaries)
        except (ValueError, OverflowError) as error:
            problems.append(f'the model stops: {error}')
            break
        bad = sum(1 for _, good, _, _ in results if not good)
        outcomes.append((bad, chosen, results, replay.problems))
    if not outcomes:
        problems.append('no replay of the model ran')
        print(f'meter {name}: ' + '\n'.join(problems))
        print(f'top {name}: {passed} passed, {failed + len(problems)} failed')
        return 1
    passing = [outcome for outcome in outcomes if outcome[0] == 0 and not outcome[3]]

    # Report the outcome of each boundary write, which must be told apart
    best = passing[0] if passing else min(outcomes, key=lambda outcome: outcome[0] + len(outcome[3]))
    for n in free:
        edge = writes[n]['edge_ps']
        kind, boundary = options[n][best[1][n]]
        seen = {outcome[1][n] for outcome in passing}
        first = options[n][0][1]
        ahead = (first['end_ps'] - edge) / PS_PER_US
        if len(seen) > 1:
            problems.append(f'the {writes[n]["do"]} write at {edge / PS_PER_US:.3f} us: both candidates give the reads '
                            'of the run')
        print(f'meter {name}: {writes[n]["do"]} written {ahead:.3f} us before the end of {where(first)}, carried '
              f'out at {"that symbol end" if best[1][n] == 0 else "the next one, " + where(boundary)}'
              f'{"" if passing else " in the closest replay"}', flush=True)
    for n, write in enumerate(writes):
        if options[n] and n not in free and write['address'] == METER_CTRL:
            print(f'meter {name}: {write["do"]} written at {write["edge_ps"] / PS_PER_US:.3f} us, carried out at the '
                  f'end of {where(options[n][0][1])}', flush=True)

    # Print every read of the chosen replay
    _, _, results, replay_problems = best
    problems += replay_problems
    meter_passed = meter_failed = 0
    for item, good, values, unknown in results:
        address, seen, at = reads[item]
        label = 'METER_STATUS' if address == METER_STATUS else word_name(address)
        want = ' or '.join(f'0x{value:08X}' for value in values)
        note = '' if good else (', a word of symbols the model does not know' if unknown else f', model {want}')
        if address != METER_STATUS or not good:
            print(f'meter {name}: read {label} = 0x{seen:08X} at {at / PS_PER_US:.3f} us{note}', flush=True)
        meter_passed += good
        meter_failed += not good
        if not good:
            print(f'FAIL meter {name}: {label} read 0x{seen:08X} at {at / PS_PER_US:.3f} us, model {want}')
    for problem in problems:
        print(f'FAIL meter {name}: {problem}')
    meter_failed += len(problems)
    print(f'meter {name}: {meter_passed} reads match the model, {meter_failed} checks fail, '
          f'{len(outcomes)} replays for {len(free)} boundary writes', flush=True)
    print(f'top {name}: {passed + meter_passed} passed, {failed + meter_failed} failed')
    return 1 if failed or meter_failed else 0


if __name__ == '__main__':
    sys.exit(main())

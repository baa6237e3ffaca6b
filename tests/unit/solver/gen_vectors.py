#!/usr/bin/env python3
# Solver unit vectors
import argparse
import sys
from pathlib import Path

import numpy as np

from ulc import chain, traffic
from ulc.arith import bitlen, mag
from ulc.solver import CovarianceState, solve_steps

CASES = Path(__file__).resolve().parents[2] / 'cases'
MASK18 = (1 << 18) - 1
MASK36 = (1 << 36) - 1
LARGEST_R = (1 << 35) - 1
EXPECT_WORDS = 64
SLOT_SOLVER_CYCLES = 46080


def log(message):
    print(f'gen solver: {message}', flush=True)


def pack_complex(value):
    return ((int(value[0]) & MASK18) << 18) | (int(value[1]) & MASK18)


def pack_weights(w, shift):
    word = 0
    for port in range(2):
        for part in range(2):
            word = (word << 18) | (int(w[port][part]) & MASK18)
    return (word << 6) | (int(shift) & 0x3F)


class Record:

    def __init__(self, frame, slot, rb, h, r_new, signature, skip=False, bank3=0,
                 first=False, last=False):
        self.frame, self.slot, self.rb = frame, slot, rb
        self.h = np.asarray(h, dtype=np.int64)
        self.r_new = np.asarray(r_new, dtype=np.int64)
        self.signature = int(signature)
        self.skip, self.bank3 = bool(skip), bank3
        self.first, self.last = first, last

    def words(self):
        head = ((self.frame << 26) | (self.slot << 21) | (self.bank3 << 19) | (int(self.skip) << 18)
                | (self.rb << 11) | (int(self.first) << 10) | (int(self.last) << 9))
        words = [head, self.signature]
        words += [pack_complex(self.h[port][layer]) for port in range(2) for layer in range(2)]
        words += [int(value) & MASK36 for value in self.r_new]
        return words


class Plan:

    def __init__(self):
        self.commands = []
        self.expect = []
        self.state = CovarianceState(3)
        self.written_shift = 3
        self.serial = 0
        self.case_taken = 0
        self.slot_open = None
        self.slot_clean = False
        self.slot_reads = []

    def case(self, name):
        # Start every case from a reset of both domains
        self.commands.append(f'case {name}')
        self.reset('both')
        self.case_taken = 0

    def end_case(self):
        self.commands.append('end_case')

    def shift(self, value):
        # The solver takes the shift with a slot's first record
        self.written_shift = value
        self.commands.append(f'shift {value}')

    def reset(self, which):
        self.commands.append(f'reset {which}')
        if which in ('solver', 'both'):
            self.state.reset()
            self.state.alpha_shift = 3
        self.slot_clean = False

    def wait_taken(self, count):
        self.commands.append(f'wait_taken {count}')

    def wait_idle(self):
        self.commands.append('wait_idle')

    def wait_cycles(self, cycles):
        self.commands.append(f'wait_cycles {cycles}')

    def done_hold(self, cycles):
        self.commands.append(f'done_hold {cycles}')

    def record(self, record, gap=0, send_words=10, spacing=0):
        # Model the record only if it reaches the solver whole
        words = record.words()
        fields = ' '.join(f'{word:09x}' for word in words)
        self.commands.append(f'record {self.serial} {gap} {send_words} {spacing} {fields}')
        entry = [0] * EXPECT_WORDS
        if send_words == 10:
            self.case_taken += 1
            if record.first:
                self.state.alpha_shift = self.written_shift
            used = self.state.select(record.rb, record.r_new, record.signature, record.skip)
            entry = self.expected(record, used)
            if record.first:
                self.slot_open = (record.frame, record.slot)
                self.slot_clean = True
                self.slot_reads = []
            self.slot_reads.append((record.rb, entry[45], entry[46], entry[47]))
        self.expect.append(entry)
        self.serial += 1

    def expected(self, record, used):
        steps = solve_steps(record.h, used)
        entry = [0] * EXPECT_WORDS
        entry[0:4] = [int(value) for value in used]
        entry[4:8] = list(steps['a'])
        entry[8] = steps['sa']
        entry[9:13] = list(steps['a_norm'])
        for layer in range(2):
            row, row_n = steps['g'][layer], steps['g_norm'][layer]
            entry[13 + 4 * layer:17 + 4 * layer] = [row[0][0], row[0][1], row[1][0], row[1][1]]
            entry[23 + 4 * layer:27 + 4 * layer] = [row_n[0][0], row_n[0][1], row_n[1][0], row_n[1][1]]
        entry[21:23] = steps['sg']
        entry[31:33] = steps['q']
        for offset, key in ((33, 'nq'), (35, 'qn'), (37, 't'), (39, 'r0'), (41, 'd'), (43, 'rc')):
            entry[offset:offset + 2] = steps[key]
        for layer in range(2):
            entry[45 + layer] = pack_weights(steps['w'][layer], steps['shift'][layer])
        entry[47] = ((record.slot & 1) << 8) | (record.rb << 1)
        entry[48] = int(steps['q'][0] > 0) | (int(steps['q'][1] > 0) << 1)
        entry[49] = (record.frame << 5) | record.slot
        return entry

    def slot_end(self, expect_done=True, wait=True):
        # A slot cut by a reset sends no command, so a stray done event meets the next slot's
        frame, slot = self.slot_open
        self.slot_open = None
        if not expect_done:
            return
        if not self.slot_clean:
            raise ValueError('a done event was planned for a slot cut by a reset')

        # Read back the slot's weights once its done event has arrived
        reads = []
        for rb, word0, word1, address in self.slot_reads:
            reads += [(address, word0), (address | 1, word1)]
        self.commands.append(f'slot_end {frame} {slot} {int(wait)} {len(reads)}')
        self.commands += [f'read {address:03x} {word:020x}' for address, word in reads]

    def slot(self, frame, slot, records, gap=0, expect_done=True, wait=True):
        for index, record in enumerate(records):
            record.frame, record.slot = frame, slot
            record.first, record.last = index == 0, index == len(records) - 1
            self.record(record, gap=gap)
        self.slot_end(expect_done, wait)

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        (folder / 'commands.txt').write_text('\n'.join(self.commands) + '\n')
        lines = []
        for entry in self.expect:
            lines += [f'{int(value) & ((1 << 80) - 1):020x}' for value in entry]
        (folder / 'expect.hex').write_text('\n'.join(lines) + '\n')


# Record sources

def traffic_records(name):
    # Build records from the chain model, checking the plan's own state against it
    scenario = traffic.load(CASES / f'{name}.toml')
    result = chain.run_variant_a(scenario, keep=False)
    slots = []
    for slot in result.slots:
        tables, time = slot['tables'], slot['time']
        records = []
        for rb, h, r_new in slot.get('records', []):
            signature = int(tables.signature[tables.alloc_map[rb]])
            records.append(Record(time.frame, time.slot, int(rb), h, r_new, signature,
                                  skip=slot['skip_cov'], bank3=time.bank3))
        slots.append((time, records, slot.get('covariance', {}), slot.get('weights', {})))
    return scenario.config['smoothing_shift'], slots


def random_candidate(rng):
    scale = 10.0 ** rng.uniform(-0.3, 5.3)
    h = np.clip(np.round(rng.normal(size=(2, 2, 2)) * scale), -2**17, 2**17 - 1).astype(np.int64)
    if rng.random() < 0.3:
        h[:, rng.integers(2)] = 0
    noise = 10.0 ** rng.uniform(-1, 10.5)
    r11, r22 = np.minimum(np.round(np.abs(rng.normal(size=2)) * noise), LARGEST_R).astype(np.int64)
    rho = rng.uniform(0, 1.6)
    cross = np.clip(np.round(rng.normal(size=2) * np.sqrt(float(r11) * float(r22)) * rho),
                    -2**35, LARGEST_R).astype(np.int64)
    return h, np.array([r11, r22, cross[0], cross[1]], dtype=np.int64)


def candidate_features(h, r):
    steps = solve_steps(h, r)
    keys = {f'sa{steps["sa"]}'}
    for layer in range(2):
        q = steps['q'][layer]
        keys.add(f'q{layer}_' + ('positive' if q > 0 else 'zero' if q == 0 else 'negative'))
        if q > 0:
            keys.add(f't{steps["t"][layer]}')
            keys.add(f's{steps["shift"][layer]}')
        if max(mag(int(part)) for value in steps['g_norm'][layer] for part in value) >= 2**17 - 1:
            keys.add('g_saturated')
        if np.abs(steps['w'][layer]).max() >= 2**17 - 1:
            keys.add('w_saturated')
    if max(abs(int(value)) for value in steps['a_norm']) >= 2**17 - 1:
        keys.add('a_saturated')
    return keys


def edge_records(rng):
    # Hand-made cases first
    cases = []
    zero = np.zeros((2, 2, 2), dtype=np.int64)
    cases.append(('zero channel, zero covariance', zero, [0, 0, 0, 0]))
    cases.append(('zero channel, noise only', zero, [5000, 7000, -1200, 300]))
    low = -2**17
    cases.append(('largest A, R at its largest', np.full((2, 2, 2), low), [LARGEST_R, LARGEST_R, LARGEST_R, 0]))
    opposite = np.full((2, 2, 2), low)
    opposite[1] = 2**17 - 1
    cases.append(('largest A, negative cross term', opposite, [LARGEST_R, LARGEST_R, -2**35, -2**35]))
    single = np.zeros((2, 2, 2), dtype=np.int64)
    single[0][0] = (1, 0)
    single[1][1] = (1, 0)
    cases.append(('q of one, shift -12', single, [0, 0, 0, 0]))
    negative = np.zeros((2, 2, 2), dtype=np.int64)
    negative[0][0] = (1000, 0)
    negative[1][0] = (1000, 0)
    cases.append(('q below zero on layer 0', negative, [0, 0, 3_000_000, 0]))
    swapped = negative[:, ::-1].copy()
    cases.append(('q below zero on layer 1', swapped, [0, 0, 3_000_000, 0]))

    records, covered = [], set()
    for label, h, r in cases:
        keys = candidate_features(h, np.asarray(r))
        covered |= keys
        records.append((label, h, np.asarray(r, dtype=np.int64)))

    # Add random cases while they reach something new
    wanted = {f't{t}' for t in range(256)} | {'q0_negative', 'q1_negative', 'a_saturated'}
    tries = 0
    while not wanted <= covered and tries < 200000:
        tries += 1
        h, r = random_candidate(rng)
        keys = candidate_features(h, r)
        if keys - covered:
            covered |= keys
            records.append(('random', h, r))
    missing = sorted(wanted - covered)
    if missing:
        raise SystemExit(f'gen solver: edge cases miss {missing}')
    shifts = sorted(int(key[1:]) for key in covered if key[0] == 's' and key[1:].lstrip('-').isdigit())
    log(f'{len(records)} edge records after {tries} random tries, every table index, '
        f'layer shifts {shifts[0]} to {shifts[-1]}, '
        + ', '.join(key for key in ('a_saturated', 'g_saturated', 'w_saturated', 'q0_negative',
                                     'q1_negative', 'q0_zero', 'q1_zero') if key in covered))
    return records


# Cases

def case_traffic(plan, name):
    smoothing, slots = traffic_records(name)
    plan.case(f'traffic_{name}')
    plan.shift(smoothing)
    count = 0
    for time, records, covariance, weights in slots:
        for index, record in enumerate(records):
            record.first, record.last = index == 0, index == len(records) - 1

            # Pace records as the estimator does, 24 datapath cycles apart
            plan.record(record, gap=14)
            entry = plan.expect[-1]
            if entry[0:4] != [int(value) for value in covariance[record.rb]]:
                raise SystemExit(f'gen solver: {name} RB {record.rb} covariance disagrees with the chain')
            for layer in range(2):
                w, shift = weights[record.rb]
                if entry[45 + layer] != pack_weights(w[layer], shift[layer]):
                    raise SystemExit(f'gen solver: {name} RB {record.rb} weights disagree')
            count += 1
        plan.slot_end()
    plan.end_case()
    log(f'case traffic_{name}: {count} records in {len(slots)} slots, checked against the chain')


def case_edges(plan, rng):
    records = edge_records(rng)
    plan.case('edge_cases')
    slot = 0
    for start in range(0, len(records), 100):
        chunk = records[start:start + 100]
        batch = []
        for rb, (label, h, r) in enumerate(chunk):
            # Give every slot its own signature so that each RB restarts from R_new
            batch.append(Record(0, 0, rb, h, r, 0x5A000000 + slot))
        plan.slot(3, slot, batch, gap=int(rng.integers(0, 4)))
        slot += 1
    plan.end_case()
    log(f'case edge_cases: {len(records)} records in {slot} slots')


def smoothing_records(rng, rbs, scale=1e8):
    records = {}
    for rb in rbs:
        h = np.round(rng.normal(size=(2, 2, 2)) * 3000).astype(np.int64)
        r11, r22 = np.minimum(np.abs(rng.normal(size=2)) * scale + 1, LARGEST_R)
        cross = np.clip(rng.normal(size=2) * np.sqrt(r11 * r22) * 0.3, -2**35, LARGEST_R)
        r11, r22 = int(r11), int(r22)
        cross = np.round(cross).astype(np.int64)
        records[rb] = (h, np.array([r11, r22, cross[0], cross[1]]))
    return records


def case_smoothing(plan, rng):
    plan.case('smoothing_table')
    rbs = [0, 1, 2, 3, 17, 50, 98, 99]
    signature = {rb: 0x11110000 + rb for rb in rbs}
    slot = 0

    def run_slot(skip=False, changed=(), shift=None, subset=None, scale=1e8):
        nonlocal slot
        if shift is not None:
            plan.shift(shift)
        for rb in changed:
            signature[rb] ^= 0x00FF0000
        fresh = smoothing_records(rng, subset or rbs, scale)
        batch = [Record(0, 0, rb, h, r, signature[rb], skip=skip) for rb, (h, r) in fresh.items()]
        plan.slot(7, slot, batch, gap=int(rng.integers(0, 20)))
        slot += 1

    # First update, then smoothing with each shift
    run_slot(shift=3)
    for shift in range(1, 8):
        run_slot(shift=shift)

    # Skipped update with equal and with changed signatures
    run_slot(skip=True)
    run_slot(skip=True, changed=[1, 50])
    run_slot()

    # Changed signature restarts from R_new
    run_slot(changed=[0, 2, 99], scale=1e9)
    run_slot(subset=[0, 2, 98])

    # Valid bits cleared by a solver reset between slots
    plan.wait_idle()
    plan.wait_cycles(100)
    plan.reset('solver')
    run_slot()
    run_slot(skip=True, subset=[3, 17])
    run_slot(scale=1e10)
    plan.end_case()
    log(f'case smoothing_table: {slot} slots over RBs {rbs}')


def case_rb_spacing(plan, rng):
    plan.case('solver_rb_spacing')
    plan.shift(3)
    pool = smoothing_records(rng, range(100))
    batch = [Record(0, 0, rb, *pool[rb], 0xC0DE0001) for rb in range(100)]

    # All 100 RBs queued at once, so the solver takes one every 16 cycles
    plan.slot(12, 4, batch, gap=0)

    # RB 99 alone in the next slot, then again 2,208 cycles closer than any legal spacing
    for slot, spacing in ((5, 45387), (6, 42768)):
        h, r = smoothing_records(rng, [99])[99]
        plan.record(Record(12, slot, 99, h, r, 0xC0DE0001, first=True, last=True), spacing=spacing)
        plan.slot_end()

    # All 100 RBs again a slot later, then RB 99 alone across a change to extended CP
    plan.wait_cycles(SLOT_SOLVER_CYCLES)
    pool = smoothing_records(rng, range(100))
    plan.slot(12, 7, [Record(0, 0, rb, *pool[rb], 0xC0DE0001) for rb in range(100)], gap=0)
    h, r = smoothing_records(rng, [99])[99]
    plan.record(Record(12, 8, 99, h, r, 0xC0DE0001, first=True, last=True), spacing=44283)
    plan.slot_end()
    plan.end_case()
    log('case solver_rb_spacing: 100 RBs, then RB 99 alone 45,387 and 42,768 cycles later, '
        'then 100 RBs and RB 99 alone 44,283 cycles later')


def case_done(plan, rng):
    plan.case('done_event')
    plan.shift(2)
    pool = smoothing_records(rng, range(100))

    def batch(rbs, signature=0xD0D0D0D0):
        return [Record(0, 0, rb, *pool[rb], signature) for rb in rbs]

    # Plain slots, one of them a single record
    plan.slot(20, 0, batch(range(0, 30)), gap=int(rng.integers(0, 14)))
    plan.slot(20, 1, batch([42]))

    # Solver reset while the slot's records are queued and in the pipeline
    for index, record in enumerate(batch(range(10, 40))):
        record.frame, record.slot, record.first, record.last = 20, 2, index == 0, index == 29
        plan.record(record, gap=0)
    plan.slot_clean = False
    plan.wait_taken(plan.case_taken - 20)
    plan.wait_cycles(37)
    plan.reset('solver')
    plan.slot_end(expect_done=False)
    plan.slot(20, 3, batch(range(0, 20)))

    # Datapath reset with a record half written
    records = batch(range(50, 70))
    for index, record in enumerate(records[:12]):
        record.frame, record.slot, record.first, record.last = 20, 4, index == 0, False
        plan.record(record, gap=2)
    plan.wait_idle()
    plan.record(records[12], send_words=4)
    plan.reset('datapath')
    plan.slot_clean = False
    plan.slot_end(expect_done=False)
    plan.slot(20, 5, batch(range(50, 70)))

    # Records of one slot on both sides of a datapath reset never make a done
    records = batch(range(70, 90))
    for index, record in enumerate(records):
        record.frame, record.slot, record.first, record.last = 20, 6, index == 0, index == 19
        if index == 10:
            plan.wait_idle()
            plan.record(Record(20, 6, 99, *pool[99], 0xD0D0D0D0), send_words=7)
            plan.reset('datapath')
            plan.slot_clean = False
        plan.record(record, gap=1)
    plan.slot_clean = False
    plan.slot_end(expect_done=False)
    plan.slot(20, 7, batch(range(0, 5)))

    # Two slots complete while done_ready is held low
    plan.done_hold(3000)
    plan.slot(20, 8, batch(range(0, 40)), wait=False)
    plan.slot(20, 9, batch(range(40, 80)), wait=False)
    plan.commands.append('wait_done')

    # Solver reset between slots, then a slot at once
    plan.wait_idle()
    plan.wait_cycles(100)
    plan.reset('solver')
    plan.slot(20, 10, batch(range(0, 10)))

    # Datapath reset between slots
    plan.wait_idle()
    plan.reset('datapath')
    plan.slot(20, 11, batch(range(10, 20)))
    plan.end_case()
    log('case done_event: 12 slots, 3 cut by resets')


def case_hazard(plan, rng):
    # Two records for one RB back to back must make the hazard check fire once
    plan.case('hazard_back_to_back')
    plan.shift(3)
    pool = smoothing_records(rng, [5])
    plan.commands.append('expect_hazard 1')
    plan.slot(30, 0, [Record(0, 0, 5, *pool[5], 0xBAD0BAD0)], wait=False)
    plan.slot(30, 1, [Record(0, 0, 5, *pool[5], 0xBAD0BAD0)], wait=False)
    plan.commands.append('wait_done')
    plan.end_case()
    log('case hazard_back_to_back: RB 5 twice, 16 solver cycles apart')


def case_smoothing_change(plan, rng):
    plan.case('smoothing_change_in_slot')
    rbs = range(20)
    plan.shift(2)
    pool = smoothing_records(rng, rbs)
    plan.slot(40, 0, [Record(0, 0, rb, *pool[rb], 0x5A0A0000) for rb in rbs])

    # Write a new shift once the slot's fifth record has been taken
    pool = smoothing_records(rng, rbs)
    records = [Record(40, 1, rb, *pool[rb], 0x5A0A0000, first=rb == 0, last=rb == 19) for rb in rbs]
    for record in records[:5]:
        plan.record(record, gap=2)
    plan.wait_taken(plan.case_taken)
    plan.shift(6)
    for record in records[5:]:
        plan.record(record, gap=2)
    plan.slot_end()

    # The next slot takes it with its first record
    plan.wait_cycles(400)
    pool = smoothing_records(rng, rbs)
    plan.slot(40, 2, [Record(0, 0, rb, *pool[rb], 0x5A0A0000) for rb in rbs])
    plan.end_case()
    log('case smoothing_change_in_slot: shift 2 to 6 after 5 of 20 records of slot 1')


def case_smoothing_after_reset(plan, rng):
    # Records without a first flag after a solver reset smooth with shift 3
    plan.case('smoothing_after_reset')
    rbs = range(4)
    plan.shift(5)
    for _ in range(2):
        pool = smoothing_records(rng, rbs)
        for rb in rbs:
            plan.record(Record(41, 0, rb, *pool[rb], 0x5A0B0000), gap=2)
        plan.wait_idle()
        plan.wait_cycles(200)

    # A slot's first record takes the written shift
    pool = smoothing_records(rng, rbs)
    plan.slot(41, 1, [Record(0, 0, rb, *pool[rb], 0x5A0B0000) for rb in rbs])
    plan.end_case()
    log('case smoothing_after_reset: shift 5 written, two rounds without a first record, then a slot')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folder', type=Path)
    parser.add_argument('--seed', type=int, default=20261221)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    plan = Plan()
    case_traffic(plan, 'short_two_layer')
    case_traffic(plan, 'top_three_slots_a')
    case_edges(plan, rng)
    case_smoothing(plan, rng)
    case_rb_spacing(plan, rng)
    case_done(plan, rng)
    case_hazard(plan, rng)
    case_smoothing_change(plan, rng)
    case_smoothing_after_reset(plan, rng)
    plan.write(args.folder)
    log(f'wrote {len(plan.commands)} commands and {plan.serial} records to {args.folder}')


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
# Control unit vectors
import argparse
import math
from pathlib import Path

import numpy as np

from ulc.control import Control
from ulc.message import (MESSAGE_TYPE, MessageError, encode_body, fragment_body, pack_target,
                         parse_fragment)
from ulc.roms import BUILD_ADDRESS, build_table
from ulc.timer import SlotTime, next_slot

SLOTS = 20480
NO_EDGE = 0xFFFF
MIN_PAYLOAD = 46

# Registers
ID, VERSION, SCRATCH, SOFT_RESET, RESET_STATUS = 0x000, 0x004, 0x008, 0x010, 0x014
TIMER_LOAD, TIMER_STATUS, CP_MODE, SMOOTHING, PATH_GAIN = 0x020, 0x024, 0x028, 0x030, 0x040
LINK_L, LINK_R, PORT0, PORT1 = 0x080, 0x0A0, 0x100, 0x120
FAILOVER_STATUS, FAILOVER_CTRL, MDIO_CMD, MDIO_STATUS = 0x140, 0x144, 0x150, 0x154
IRQ_STATUS, IRQ_ENABLE, LINK_EYE, COUNTER = 0x160, 0x164, 0x180, 0x200
METER_CTRL, METER_STATUS, METER_FILTER, METER_THRESHOLD = 0x280, 0x284, 0x288, 0x28C
METER_SYMBOLS, PATH_POWER, PATH_OVERLOAD = 0x290, 0x2A0, 0x2C0

# Counter numbers of the control domain, as the model names them
CONTROL_COUNTERS = ['accepted', 'early', 'late', 'duplicate', 'malformed', 'dropped_fragments',
                    'other_type']

# Event sources of the testbench and the counter each one feeds
SOURCE_COUNTER = {0: 0, 1: 1, 2: 2, 3: 3, 4: 4, 5: 16, 6: 22, 7: 23, 8: 12, 9: 13, 10: 14,
                  11: 15, 12: 20, 13: 21, 14: 24, 15: 25, 16: 26, 17: 27, 18: 29, 19: 30}
SOURCE_DOMAIN = {0: 'dp', 1: 'dp', 2: 'dp', 3: 'dp', 4: 'dp', 5: 'dp', 6: 'dp', 7: 'dp',
                 8: 'rx0', 9: 'rx1', 10: 'rx0', 11: 'rx1', 12: 'tx', 13: 'tx', 14: 'rx0',
                 15: 'rx1', 16: 'tx', 17: 'tx', 18: 'dp', 19: 'dp'}
COUNTERS = 31
VARIANT_COUNTS = {17: 7, 18: 9}

# Build word that the test's copy of the ROM holds, commit 0x1234567 of a
# golden image, so that BUILD cannot pass as an unused address reading 0
BUILD, BUILD_WORD = 0x00C, 0x1234_5671

# Answer times of a counter read in control cycles, from the cycle after the
# request to the cycle after the answer: a bank that owes a copy answers at
# once, a bank that answers takes about 10, and a time-out takes 34
AT_ONCE = (1, 2)
ANSWERED = (3, 31)
TIMED_OUT = (33, 35)


def log(message):
    print(f'gen control: {message}', flush=True)


def reset_values():
    values = {ID: 0x554C000A, VERSION: 0x104, BUILD: BUILD_WORD, SOFT_RESET: 0x4, SMOOTHING: 3}
    for g in range(8):
        values[PATH_GAIN + 4 * g] = 0x4000
    for base in (LINK_L, LINK_R):
        values[base] = 64
        values[base + 0x08] = (3 << 8) | 24
        values[base + 0x1C] = 1
    for base in (PORT0, PORT1):
        values[base + 0x10] = 0x88B5
        values[base + 0x18] = 1
    return values


class Plan:

    def __init__(self):
        self.lines = []
        self.bytes = bytearray()
        self.words = []
        self.records = 0
        self.cases = []

    def case(self, name):
        self.cases.append(name)
        return len(self.cases) - 1

    def cmd(self, op, case, *args):
        self.lines.append(' '.join([op, f'{case:x}'] + [f'{int(a) & 0xFFFFFFFF:x}' for a in args]))

    def at(self, case, edge, microseconds):
        self.cmd('at', case, edge, microseconds)

    def write(self, case, address, *words):
        self.cmd('qw', case, address, len(words), *words)

    def read(self, case, address, values, masks=None):
        masks = masks or [0xFFFFFFFF] * len(values)
        pairs = [v for pair in zip(values, masks) for v in pair]
        self.cmd('qr', case, address, len(values), *pairs)

    def send(self, case, port, payload, gap=0, edge=NO_EDGE):
        payload = bytes(payload)
        offset = len(self.bytes)
        self.bytes += payload
        self.cmd('send', case, port, offset, len(payload), gap, edge)


def pad(payload):
    return bytes(payload) + bytes(max(0, MIN_PAYLOAD - len(payload)))


def header(index, count, frame, slot, length, kind=MESSAGE_TYPE, spare=0, reserved=(0, 0)):
    target = pack_target(frame, slot) | spare
    return bytes([kind, (index << 4) | count]) + target.to_bytes(2, 'big') + \
        length.to_bytes(2, 'big') + bytes(reserved)


def random_allocations(rng, count, span=100, fill=False):
    # Cut RBs 0 to span - 1 into count runs, keep them with gaps unless filling
    cuts = sorted(rng.choice(np.arange(1, span), size=count - 1, replace=False)) if count > 1 else []
    edges = [0] + [int(c) for c in cuts] + [span]
    allocations = []
    for first, end in zip(edges[:-1], edges[1:]):
        if not fill and end - first > 2:
            first += int(rng.integers(0, 2))
            end -= int(rng.integers(0, 2))
        w0 = rng.integers(-32768, 32768, size=(2, 4, 2))
        w1 = rng.integers(-32768, 32768, size=(2, 4, 2))
        allocations.append((first, end - first, w0, w1))
    order = rng.permutation(len(allocations))
    return [allocations[i] for i in order]


def past_end(body, offset, value):
    # Patch a record byte and keep the length rule of the RB counts
    body = bytearray(body)
    body[offset] = value
    return bytes(body) + bytes(48 * (offset == 3))


def random_refs(rng):
    return rng.integers(-128, 128, size=(100, 12, 2, 2))


class Judge:

    def __init__(self, plan):
        self.plan = plan
        self.model = Control(start=SlotTime(0, 0, 0, 0))
        self.running = False
        self.time = None
        self.accepted = set()
        self.untagged = False

    def start(self, frame, slot):
        self.time = SlotTime(frame, slot, 0, 0)
        self.model.start_slot(self.time)
        self.running = True

    def step(self):
        self.time = next_slot(self.time)
        self.model.start_slot(self.time)

    def stop(self):
        self.running = False

    def control_reset(self):
        self.model.reset(self.time or SlotTime(0, 0, 0, 0))
        self.running = False

    def port_reset(self, port):
        if self.model.pending[port]:
            self.model.counters['dropped_fragments'] += 1
        self.model.pending[port] = []

    def receive(self, case, port, payload):
        # Judge a stopped timer's message as early by placing it far ahead
        saved = self.model.now
        if not self.running:
            try:
                _, _, frame, slot, _ = parse_fragment(payload)
                absolute = (frame * 20 + slot - 5) % SLOTS
                self.model.now = SlotTime(absolute // 20, absolute % 20, 0, 0)
            except MessageError:
                pass
        outcome = self.model.receive(port, payload, 100.0)
        self.model.now = saved
        if outcome == 'accepted':
            self.record(case)
        return outcome

    def record(self, case):
        target = next_slot(self.time)
        tables = self.model.banks3[target.bank3].tables
        self.accepted.add((target.frame, target.slot))
        allocations = len(tables.allocations)
        rbs = [int(rb) for rb in np.flatnonzero(tables.alloc_map >= 0)]
        # Bit 8 of the case word marks a copy whose tags must not be written
        words = [target.frame, target.slot, target.bank3, target.bank2,
                 case | (0x100 if self.untagged else 0), allocations, len(rbs)]

        # Map, weights, signatures, references
        words += [(0x10 | int(a)) if a >= 0 else 0 for a in tables.alloc_map]
        for weights in (tables.w0, tables.w1):
            for a in range(allocations):
                for pol in range(2):
                    for column in range(4):
                        i, q = (int(v) & 0xFFFF for v in weights[a, pol, column])
                        words.append((i << 16) | q)
        words += [int(tables.signature[a]) for a in range(allocations)]
        for rb in rbs:
            words.append(rb)
            for k in range(12):
                sample = tables.refs[12 * rb + k]
                value = 0
                for layer in range(2):
                    for part in range(2):
                        value = (value << 8) | (int(sample[layer, part]) & 0xFF)
                words.append(value)
        self.plan.words += words
        self.plan.records += 1

    def counter(self, name):
        return self.model.counters[name]


class Builder:

    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.plan = Plan()
        self.judge = Judge(self.plan)
        self.counts = {n: 0 for n in range(COUNTERS)}
        self.timer_edge = None

    # Messages

    def message(self, frame, slot, allocations=None, refs=None, max_body=1488):
        if allocations is None:
            allocations = random_allocations(self.rng, int(self.rng.integers(1, 6)), span=40)
        if refs is None:
            refs = random_refs(self.rng)
        return fragment_body(frame, slot, encode_body(allocations, refs), max_body)

    def deliver(self, case, port, payloads, gap=0, edge=NO_EDGE, expect=None):
        # Send the payloads and judge each one as it completes
        outcome = None
        for payload in payloads:
            self.plan.send(case, port, pad(payload), gap, edge)
            outcome = self.judge.receive(case, port, pad(payload))
        if expect is not None and outcome != expect:
            raise SystemExit(f'model gives {outcome} where the case "{self.plan.cases[case]}" '
                             f'expects {expect}')
        return outcome

    def target(self, ahead=1):
        absolute = (self.judge.time.frame * 20 + self.judge.time.slot + ahead) % SLOTS
        return absolute // 20, absolute % 20

    def edge_of(self, slot_index):
        return self.timer_edge + slot_index

    # Checks

    def control_counters(self, case):
        values = [self.judge.counter(name) for name in CONTROL_COUNTERS]
        self.plan.read(case, COUNTER + 4 * 5, values)

    def tags(self, case, slot_index):
        time = self.judge.time
        accepted = (time.frame, time.slot) in self.judge.accepted
        self.plan.at(case, self.edge_of(slot_index), 10)
        self.plan.cmd('tags', case, time.frame, time.slot, time.bank3, time.bank2, int(accepted))

    def events(self, case, source, count, spacing=3):
        self.plan.cmd('events', case, source, count, spacing)
        self.counts[SOURCE_COUNTER[source]] += count

    def clear_domain(self, domain):
        for source, name in SOURCE_DOMAIN.items():
            if name == domain:
                self.counts[SOURCE_COUNTER[source]] = 0

    def all_counters(self, case, dp_running=True):
        values, masks = [], []
        for n in range(COUNTERS):
            value = self.counts[n]
            if 5 <= n <= 11:
                value = self.judge.counter(CONTROL_COUNTERS[n - 5])
            if n in VARIANT_COUNTS:
                value = VARIANT_COUNTS[n] if dp_running else 0
            values.append(value)
            masks.append(0 if n == 19 else 0xFFFFFFFF)
        self.plan.read(case, COUNTER, values, masks)


def build(seed):
    b = Builder(seed)
    plan, judge = b.plan, b.judge

    # Named cases, each closed where its last check has run
    no_accept_in_reset = plan.case('no port accepts a transfer while control is in reset')
    first_reads = plan.case('status fields read their reset values in the first microseconds after reset')
    reset_map = plan.case('every register reads its reset value')
    eye_map = plan.case('LINK_L_EYE and LINK_R_EYE read each lane from its side, other addresses read 0')
    write_read = plan.case('register writes and reads, single and burst')
    field_rules = plan.case('read-only fields, unused bits and ignored values')
    short_write = plan.case('a word cut by CS_N rising is dropped, earlier words stay')
    other_command = plan.case('a command other than 0x02 and 0x0B is ignored')
    settings_case = plan.case('settings reach the other domains')
    load_advance = plan.case('TIMER_LOAD advances by one slot at every slot_sync edge')
    stopped = plan.case('a message while the timer is stopped is early')
    timer_status = plan.case('TIMER_STATUS follows the radio timer')
    single = plan.case('one-fragment message for the next slot is accepted')
    wrap = plan.case('frame wrap run, slot 19 to slot 0 and frame 1023 to 0, bank3 and bank2 from the timer')
    both = plan.case('message on both ports, the first good copy wins, the other is a duplicate')
    same_cycle = plan.case('both ports complete in the same cycle, port 0 is served first')
    broken = plan.case('port 0 copy loses a fragment, the port 1 copy is taken')
    largest = plan.case('largest message, 16 allocations and 100 RBs in four fragments with gaps')
    empty = plan.case('message with no allocations')
    spanning = plan.case('fragments that span a slot boundary are judged at the last fragment')
    early = plan.case('early messages, 2 and 10,239 slots ahead')
    late = plan.case('late messages, current slot, previous slot and 10,240 ahead')
    header_faults = plan.case('malformed fragment headers')
    body_faults = plan.case('malformed message bodies')
    sequence = plan.case('bad fragment sequences')
    other_type = plan.case('a fragment of another type leaves the assembly going')
    irq = plan.case('message drops raise IRQ_STATUS bit 6 and irq, write 1 clears it')
    counting = plan.case('counter reads while the counter counts return a coherent copy')
    counters = plan.case('every counter counts its events')
    rx_reset = plan.case('receive reset of port 0 in mid-message abandons the port 0 copy')
    dp_reset = plan.case('datapath soft reset while traffic runs')
    ctl_reset = plan.case('control reset in mid-message, then a QSPI access and a message in the first cycle')
    cs_in_reset = plan.case('a transfer whose CS_N fell during the control reset is ignored')
    tags = plan.case('slot tags are valid only for slots with an accepted message')
    silent = plan.case('sixty silent slots, then the repeating slot and bank have invalid tags')

    plan.cmd('ready_case', no_accept_in_reset)

    # Status fields in the first microseconds, before RXC runs
    log('register cases')
    plan.read(first_reads, PORT0 + 0x14, [0x0D], [0x1F])
    plan.cmd('rxc', first_reads)
    plan.read(first_reads, RESET_STATUS, [0x304])
    plan.cmd('pins', first_reads, 0b0_0000100_00_00, 0xFFF)
    plan.cmd('close', first_reads)

    # Whole map in two bursts, live status fields as the inputs make them
    values = reset_values()
    values[RESET_STATUS] = 0x304
    values[PORT0 + 0x14] = 0x1D
    values[PORT1 + 0x14] = 0x1D
    plan.read(reset_map, TIMER_LOAD, [0])
    plan.read(reset_map, 0, [values.get(4 * i, 0) for i in range(0x16C // 4)])
    plan.read(reset_map, COUNTER, [values.get(COUNTER + 4 * i, 0) for i in range(COUNTERS)] + [0, 0])
    plan.cmd('close', reset_map)

    # Both eye blocks, nine lanes each and zero above, as the sides answer
    eye_words = []
    for side in range(2):
        for lane in range(16):
            if lane > 8:
                eye_words.append(0)
                continue
            run, tap = (16 + 40 * side + 7 * lane) & 0xFF, (5 + 50 * side + 3 * lane) & 0x7F
            eye_words.append(1 << 31 | run << 16 | tap)
    plan.read(eye_map, LINK_EYE, eye_words)
    plan.cmd('close', eye_map)

    # Single, burst, and address bits 1:0
    plan.write(write_read, SCRATCH, 0xA5C3_0F1E)
    plan.read(write_read, SCRATCH, [0xA5C3_0F1E])
    gains = [0x1000 + 0x0111 * g for g in range(8)]
    plan.write(write_read, PATH_GAIN, *gains)
    plan.read(write_read, PATH_GAIN - 4, [0] + gains + [0])
    plan.write(write_read, SCRATCH + 3, 0x1234_5678)
    plan.read(write_read, SCRATCH + 2, [0x1234_5678])
    link = [80, 0, (5 << 8) | 16, 0x00C0FFEE, 0x00BEEF00, 0x55AA, 0, 0]
    plan.write(write_read, LINK_L, *link)
    plan.read(write_read, LINK_L, [80, 0, (5 << 8) | 16, 0x00C0FFEE, 0x00BEEF00, 0x55AA, 0, 0])
    plan.write(write_read, LINK_R, 100)
    plan.write(write_read, PORT0, 0x0002, 0x11223344, 0x0004, 0, 0x88B6)
    plan.read(write_read, PORT0, [0x0002, 0x11223344, 0x0004, 0, 0x88B6])
    plan.write(write_read, PORT1 + 0x10, 0x88B7)
    plan.write(write_read, PORT0 + 0x18, 0)
    plan.write(write_read, LINK_L + 0x1C, 0)
    plan.cmd('pins', write_read, 0b0_0000100_01_01, 0xFFF)
    plan.write(write_read, CP_MODE, 1)
    plan.write(write_read, SMOOTHING, 5)
    plan.read(write_read, CP_MODE, [1, 0, 5])
    plan.cmd('close', write_read)

    # Read-only, unused and ignored
    plan.write(field_rules, ID, 0xFFFF_FFFF, 0xFFFF_FFFF)
    plan.read(field_rules, ID, [0x554C000A, 0x104])
    plan.write(field_rules, SMOOTHING, 0)
    plan.read(field_rules, SMOOTHING, [5])
    plan.cmd('config', field_rules, 5)
    plan.write(field_rules, PATH_GAIN + 28, 0xFFFF_7777)
    plan.read(field_rules, PATH_GAIN + 28, [0x7777])
    plan.write(field_rules, BUILD, 0xDEAD_BEEF)
    plan.write(field_rules, 0x3FC, 0xDEAD_BEEF)
    plan.read(field_rules, BUILD, [BUILD_WORD])
    plan.read(field_rules, 0x3F8, [0, 0])
    plan.write(field_rules, FAILOVER_CTRL, 0)
    plan.read(field_rules, FAILOVER_STATUS, [0, 0])
    plan.write(field_rules, COUNTER + 4 * 5, 0x1234)
    plan.read(field_rules, COUNTER + 4 * 5, [0])
    plan.cmd('close', field_rules)
    gains[7] = 0x7777

    # CS_N rises before the last nibble of the second word
    plan.cmd('qcut', short_write, PATH_GAIN, 2, 6 + 8 + 7, 0x2222, 0x3333)
    plan.read(short_write, PATH_GAIN, [0x2222, gains[1]])
    plan.cmd('qcut', short_write, SCRATCH, 1, 6 + 7, 0x0BAD_0BAD)
    plan.read(short_write, SCRATCH, [0x1234_5678])
    plan.cmd('close', short_write)
    gains[0] = 0x2222

    plan.cmd('qcmd', other_command, 0x03, SCRATCH, 0x0000_0001)
    plan.cmd('qcmd', other_command, 0x42, SCRATCH, 0x0000_0002)
    plan.read(other_command, SCRATCH, [0x1234_5678])
    plan.cmd('close', other_command)

    settings = gains + [80, 100, 1, 0x88B6, 0x88B7, 0x0002, 0x11223344, 0x0004]

    # TIMER_LOAD steps with the board's slot sync while the datapath is held in reset
    log('timer cases')
    plan.at(load_advance, 0, 100)
    plan.write(load_advance, TIMER_LOAD, (5 << 16) | 18)
    plan.read(load_advance, TIMER_LOAD, [(5 << 16) | 18])
    plan.at(load_advance, 1, 100)
    plan.read(load_advance, TIMER_LOAD, [(5 << 16) | 19])

    # Stopped timer, every complete message early
    plan.at(stopped, 1, 150)
    b.deliver(stopped, 0, b.message(6, 0), edge=1, expect='early')
    plan.at(stopped, 1, 300)
    b.control_counters(stopped)
    plan.cmd('close', stopped)
    plan.at(load_advance, 2, 100)
    plan.read(load_advance, TIMER_LOAD, [(6 << 16) | 0])

    # Start the timer at frame 1023 slot 15 on edge 3
    plan.at(timer_status, 2, 200)
    plan.write(timer_status, TIMER_LOAD, (1023 << 16) | 15)
    plan.at(timer_status, 2, 300)
    plan.write(timer_status, SOFT_RESET, 0)
    b.timer_edge = 3
    judge.start(1023, 15)
    b.tags(timer_status, 0)
    plan.read(timer_status, TIMER_STATUS, [(1 << 31) | (1023 << 16) | 15])
    plan.read(load_advance, TIMER_LOAD, [(1023 << 16) | 16])
    plan.cmd('timer_load', load_advance, 1023, 16)
    plan.cmd('settings', settings_case, *settings)
    plan.cmd('close', settings_case)
    plan.cmd('close', load_advance)
    plan.cmd('close', timer_status)

    k = 0

    def next_slot_checks(case):
        nonlocal k
        k += 1
        judge.step()
        b.tags(case, k)

    # One fragment, accepted
    log('message cases')
    plan.at(single, b.edge_of(k), 150)
    b.deliver(single, 0, b.message(*b.target()), edge=b.edge_of(k), expect='accepted')
    plan.at(single, b.edge_of(k), 400)
    b.control_counters(single)
    next_slot_checks(single)
    plan.cmd('close', single)

    # Frame wrap, changing allocations and fragment sizes
    for step in range(6):
        plan.at(wrap, b.edge_of(k), 20)
        allocations = random_allocations(b.rng, step + 2, span=60)
        b.deliver(wrap, step % 2, b.message(*b.target(), allocations=allocations,
                                             max_body=[1488, 300, 700, 1488, 400, 500][step]),
                  gap=step % 3, edge=b.edge_of(k), expect='accepted')
        plan.at(wrap, b.edge_of(k), 350)
        b.control_counters(wrap)
        next_slot_checks(wrap)
    plan.cmd('close', wrap)

    # Both ports, port 0 well ahead
    plan.at(both, b.edge_of(k), 20)
    payloads = b.message(*b.target(), max_body=600)
    b.deliver(both, 0, payloads, gap=0, edge=b.edge_of(k), expect='accepted')
    b.deliver(both, 1, payloads, gap=2, edge=b.edge_of(k), expect='duplicate')
    plan.at(both, b.edge_of(k), 350)
    b.control_counters(both)
    next_slot_checks(both)
    plan.cmd('close', both)

    # Both ports in lockstep
    plan.at(same_cycle, b.edge_of(k), 20)
    payloads = b.message(*b.target(), max_body=400)
    b.deliver(same_cycle, 0, payloads, gap=0, edge=b.edge_of(k), expect='accepted')
    b.deliver(same_cycle, 1, payloads, gap=0, edge=b.edge_of(k), expect='duplicate')
    plan.at(same_cycle, b.edge_of(k), 350)
    b.control_counters(same_cycle)
    next_slot_checks(same_cycle)
    plan.cmd('close', same_cycle)

    # Port 0 misses its last fragment
    plan.at(broken, b.edge_of(k), 20)
    payloads = b.message(*b.target(), max_body=500)
    assert len(payloads) >= 3
    b.deliver(broken, 0, payloads[:-1], edge=b.edge_of(k), expect=None)
    b.deliver(broken, 1, payloads, gap=1, edge=b.edge_of(k), expect='accepted')
    plan.at(broken, b.edge_of(k), 350)
    b.control_counters(broken)
    next_slot_checks(broken)
    plan.cmd('close', broken)

    # Largest message, whose index 0 on port 0 also abandons the broken copy
    plan.at(largest, b.edge_of(k), 20)
    allocations = random_allocations(b.rng, 16, fill=True)
    payloads = b.message(*b.target(), allocations=allocations)
    assert len(payloads) == 4 and sum(len(p) - 8 for p in payloads) == 5890
    b.deliver(largest, 0, payloads, gap=0, edge=b.edge_of(k), expect='accepted')
    b.deliver(largest, 1, payloads, gap=1, edge=b.edge_of(k), expect='duplicate')
    plan.at(largest, b.edge_of(k), 400)
    b.control_counters(largest)
    next_slot_checks(largest)
    plan.cmd('close', largest)

    # No allocations, padded to the shortest payload
    plan.at(empty, b.edge_of(k), 20)
    b.deliver(empty, 1, b.message(*b.target(), allocations=[]), edge=b.edge_of(k), expect='accepted')
    plan.at(empty, b.edge_of(k), 350)
    b.control_counters(empty)

    # Fragments 0 and 1 late in this slot, the last in the next
    plan.at(spanning, b.edge_of(k), 380)
    payloads = b.message(*b.target(2), max_body=400)
    assert len(payloads) >= 3
    b.deliver(spanning, 0, payloads[:-1], gap=0, edge=b.edge_of(k), expect=None)
    plan.cmd('close', empty)
    next_slot_checks(spanning)
    plan.at(spanning, b.edge_of(k), 20)
    b.deliver(spanning, 0, payloads[-1:], edge=b.edge_of(k), expect='accepted')
    plan.at(spanning, b.edge_of(k), 350)
    b.control_counters(spanning)
    next_slot_checks(spanning)
    plan.cmd('close', spanning)

    # Early, then the good copies one slot later
    plan.at(early, b.edge_of(k), 20)
    b.deliver(early, 0, b.message(*b.target(2)), edge=b.edge_of(k), expect='early')
    b.deliver(early, 1, b.message(*b.target(10239)), edge=b.edge_of(k), expect='early')
    b.deliver(early, 0, b.message(*b.target()), edge=b.edge_of(k), expect='accepted')
    plan.at(early, b.edge_of(k), 350)
    b.control_counters(early)
    next_slot_checks(early)
    plan.at(early, b.edge_of(k), 20)
    b.deliver(early, 1, b.message(*b.target()), edge=b.edge_of(k), expect='accepted')
    plan.at(early, b.edge_of(k), 350)
    b.control_counters(early)
    next_slot_checks(early)
    plan.cmd('close', early)

    # Late, and the next slot left without tables
    plan.at(late, b.edge_of(k), 20)
    b.deliver(late, 0, b.message(*b.target(0)), edge=b.edge_of(k), expect='late')
    b.deliver(late, 1, b.message(*b.target(-1)), edge=b.edge_of(k), expect='late')
    b.deliver(late, 0, b.message(*b.target(10240)), edge=b.edge_of(k), expect='late')
    plan.at(late, b.edge_of(k), 350)
    b.control_counters(late)
    next_slot_checks(late)
    plan.cmd('close', late)

    # Header faults, each dropped before its message completes
    plan.at(header_faults, b.edge_of(k), 20)
    frame, slot = b.target()
    small = encode_body(random_allocations(b.rng, 1, span=3), random_refs(b.rng))
    length = len(small)
    faulty = [
        header(0, 0, frame, slot, length) + small,
        header(1, 1, frame, slot, length) + small,
        header(2, 2, frame, slot, length) + small,
        header(0, 1, frame, 20, length) + small,
        header(0, 1, frame, slot, length, spare=1) + small,
        header(0, 1, frame, slot, length, reserved=(1, 0)) + small,
        header(0, 1, frame, slot, length, reserved=(0, 0x80)) + small,
        header(0, 1, frame, slot, 0) + small,
        header(0, 1, frame, slot, 1489) + bytes(1492),
        header(0, 1, frame, slot, length + 1) + small,
    ]
    for number, payload in enumerate(faulty):
        b.deliver(header_faults, number % 2, [payload], gap=number % 3, edge=b.edge_of(k),
                  expect='malformed')

    # A header fault in mid-message abandons it
    payloads = b.message(frame, slot, allocations=random_allocations(b.rng, 2, span=10), max_body=200)
    bad = bytearray(payloads[1])
    bad[7] = 1
    b.deliver(header_faults, 0, [payloads[0], bytes(bad)], edge=b.edge_of(k), expect='malformed')
    b.deliver(header_faults, 0, payloads[2:], edge=b.edge_of(k), expect='dropped_fragments')
    b.deliver(header_faults, 1, b.message(frame, slot), edge=b.edge_of(k), expect='accepted')
    plan.at(header_faults, b.edge_of(k), 400)
    b.control_counters(header_faults)
    next_slot_checks(header_faults)
    plan.cmd('close', header_faults)

    # Body faults, each complete and dropped whole
    plan.at(body_faults, b.edge_of(k), 20)
    frame, slot = b.target()
    refs = random_refs(b.rng)
    w = b.rng.integers(-32768, 32768, size=(2, 4, 2))
    good = [(10, 5, w, w), (40, 3, w, w)]
    body = encode_body(good, refs)
    bodies = [
        body + b'\x00',
        body[:-1],
        bytes([17, 0]) + body[2:],
        past_end(encode_body([(90, 10, w, w)], refs), 3, 11),
        past_end(encode_body([(99, 1, w, w)], refs), 2, 100),
        encode_body([(10, 0, w, w), (40, 3, w, w)], refs),
        encode_body([(10, 10, w, w), (15, 10, w, w)], refs)[:2 + 136 + 48 * 15],
        encode_body([(10, 10, w, w), (15, 10, w, w)], refs)[:2 + 136] + bytes(48 * 20),
        bytes([2, 1]) + body[2:],
        body[:4] + b'\x01' + body[5:],
        body[:2 + 68 + 3] + b'\x01' + body[2 + 68 + 4:],
    ]
    for number, faulty_body in enumerate(bodies):
        b.deliver(body_faults, number % 2, fragment_body(frame, slot, faulty_body, 300),
                  gap=number % 3, edge=b.edge_of(k), expect='malformed')
    b.deliver(body_faults, 0, fragment_body(frame, slot, body, 300), edge=b.edge_of(k),
              expect='accepted')
    plan.at(body_faults, b.edge_of(k), 400)
    b.control_counters(body_faults)
    next_slot_checks(body_faults)
    plan.cmd('close', body_faults)

    # Sequence faults on port 0, the good copy on port 1 last
    plan.at(sequence, b.edge_of(k), 20)
    frame, slot = b.target()
    body = encode_body(random_allocations(b.rng, 1, span=2), refs)
    parts = [body[:40], body[40:80], body[80:]]

    def piece(index, count, data, frame=frame, slot=slot):
        return header(index, count, frame, slot, len(data)) + data

    b.deliver(sequence, 0, [piece(0, 3, parts[0])], edge=b.edge_of(k), expect=None)
    b.deliver(sequence, 0, [piece(0, 3, parts[0]), piece(1, 3, parts[1])], edge=b.edge_of(k),
              expect=None)
    b.deliver(sequence, 0, [piece(1, 3, parts[1])], edge=b.edge_of(k), expect=None)
    b.deliver(sequence, 0, [piece(2, 3, parts[2])], edge=b.edge_of(k), expect='malformed')
    b.deliver(sequence, 0, [piece(1, 2, parts[1])], edge=b.edge_of(k), expect='dropped_fragments')
    b.deliver(sequence, 0, [piece(0, 3, parts[0]), piece(2, 3, parts[2])], edge=b.edge_of(k),
              expect='malformed')
    b.deliver(sequence, 0, [piece(1, 3, parts[1])], edge=b.edge_of(k), expect='dropped_fragments')
    b.deliver(sequence, 0, [piece(0, 3, parts[0]), piece(1, 2, parts[1] + parts[2])],
              edge=b.edge_of(k), expect='malformed')
    other = b.target(2)
    b.deliver(sequence, 0, [piece(0, 2, parts[0]), piece(1, 2, parts[1] + parts[2], *other)],
              edge=b.edge_of(k), expect='malformed')
    b.deliver(sequence, 0, [piece(0, 3, parts[0]), piece(1, 3, parts[1]), piece(1, 3, parts[1]),
                            piece(2, 3, parts[2])], edge=b.edge_of(k), expect='malformed')

    # Swap two equal pieces of the references, so that only the order is wrong
    body = encode_body(random_allocations(b.rng, 1, span=3, fill=True), refs)
    assert len(body) == 2 + 68 + 48 * 3
    quarters = [body[:70], body[70:118], body[118:166], body[166:]]
    b.deliver(sequence, 1, [piece(0, 4, quarters[0]), piece(2, 4, quarters[2]),
                            piece(1, 4, quarters[1]), piece(3, 4, quarters[3])],
              edge=b.edge_of(k), expect='malformed')
    plan.at(sequence, b.edge_of(k), 250)
    b.control_counters(sequence)
    plan.cmd('close', sequence)

    # Other type in mid-message, then the slot's good copy
    plan.at(other_type, b.edge_of(k), 270)
    strange = bytearray(piece(1, 3, parts[1]))
    strange[0] = 0x02
    b.deliver(other_type, 1, [piece(0, 3, parts[0]), bytes(strange), piece(1, 3, parts[1]),
                              piece(2, 3, parts[2])], edge=b.edge_of(k), expect='accepted')
    plan.at(other_type, b.edge_of(k), 400)
    b.control_counters(other_type)
    next_slot_checks(other_type)
    plan.cmd('close', other_type)

    # Interrupt on drops, cleared by writing 1
    plan.at(irq, b.edge_of(k), 20)
    plan.read(irq, IRQ_STATUS, [0x40], [0x40])
    plan.cmd('pins', irq, 0, 1 << 11)
    plan.write(irq, IRQ_ENABLE, 0x40)
    plan.cmd('wait', irq, 200)
    plan.cmd('pins', irq, 1 << 11, 1 << 11)
    plan.write(irq, IRQ_STATUS, 0x40)
    plan.read(irq, IRQ_STATUS, [0], [0x40])
    plan.cmd('pins', irq, 0, 1 << 11)
    b.deliver(irq, 0, b.message(*b.target(3)), edge=b.edge_of(k), expect='early')
    plan.cmd('idle', irq, 0)
    plan.cmd('wait', irq, 2000)
    plan.cmd('pins', irq, 1 << 11, 1 << 11)
    plan.read(irq, IRQ_STATUS, [0x40], [0x40])
    plan.write(irq, IRQ_ENABLE, 0)
    plan.cmd('wait', irq, 200)
    plan.cmd('pins', irq, 0, 1 << 11)
    b.deliver(irq, 1, b.message(*b.target()), edge=b.edge_of(k), expect='accepted')
    plan.at(irq, b.edge_of(k), 350)
    b.control_counters(irq)
    next_slot_checks(irq)
    plan.cmd('close', irq)

    # Counters while they count, then every counter exact
    log('counter cases')
    plan.at(counting, b.edge_of(k), 20)
    b.events(counting, 0, 30000, 1)
    b.events(counting, 8, 30000, 1)
    b.events(counting, 12, 30000, 1)
    plan.cmd('wait', counting, 2000)
    plan.cmd('coherent', counting, COUNTER + 0, 0, 6)
    plan.cmd('coherent', counting, COUNTER + 4 * 12, 8, 6)
    plan.cmd('coherent', counting, COUNTER + 4 * 20, 12, 6)
    plan.cmd('quiet', counting)
    plan.cmd('close', counting)
    plan.write(counters, IRQ_STATUS, 0xFFFF)
    for source in (14, 15, 16, 17, 18, 19):
        b.events(counters, source, 19 + source, 2 + source)
    plan.cmd('quiet', counters)
    plan.cmd('wait', counters, 2000)
    plan.read(counters, IRQ_STATUS, [0], [0xFEFF])
    for source in range(14):
        b.events(counters, source, 5 + source, 3 + source)
    plan.cmd('quiet', counters)
    plan.cmd('wait', counters, 3000)
    b.all_counters(counters)
    plan.at(counters, b.edge_of(k), 350)
    b.control_counters(counters)
    next_slot_checks(counters)
    plan.cmd('close', counters)

    # Receive reset of port 0 after its first fragment, the port 1 copy taken
    log('reset cases')
    plan.at(rx_reset, b.edge_of(k), 20)
    payloads = b.message(*b.target(), allocations=random_allocations(b.rng, 16, fill=True))
    plan.send(rx_reset, 0, pad(payloads[0]), 2, b.edge_of(k))
    plan.send(rx_reset, 0, pad(payloads[1]), 2, NO_EDGE)
    plan.send(rx_reset, 0, pad(payloads[2]), 2, NO_EDGE)
    judge.receive(rx_reset, 0, pad(payloads[0]))
    b.deliver(rx_reset, 1, payloads, gap=1, edge=b.edge_of(k), expect='accepted')
    plan.at(rx_reset, b.edge_of(k), 160)
    plan.write(rx_reset, SOFT_RESET, 1 << 5)
    plan.cmd('pins', rx_reset, 0b0_0100000_00_00, 0x7F0)
    judge.port_reset(0)
    b.clear_domain('rx0')
    plan.cmd('wait', rx_reset, 1000)
    plan.read(rx_reset, RESET_STATUS, [0x320], [0x37F])
    plan.at(rx_reset, b.edge_of(k), 300)
    plan.write(rx_reset, SOFT_RESET, 0)
    plan.at(rx_reset, b.edge_of(k), 380)
    b.control_counters(rx_reset)
    b.all_counters(rx_reset)
    next_slot_checks(rx_reset)
    plan.at(rx_reset, b.edge_of(k), 20)
    b.deliver(rx_reset, 0, b.message(*b.target()), edge=b.edge_of(k), expect='accepted')
    plan.at(rx_reset, b.edge_of(k), 350)
    b.control_counters(rx_reset)
    next_slot_checks(rx_reset)
    plan.cmd('close', rx_reset)

    # Datapath reset while a message streams in, restart two edges later
    plan.at(dp_reset, b.edge_of(k), 20)
    payloads = b.message(*b.target(), allocations=random_allocations(b.rng, 8))
    for payload in payloads:
        plan.send(dp_reset, 1, pad(payload), 2, NO_EDGE)
    plan.at(dp_reset, b.edge_of(k), 40)
    plan.write(dp_reset, SOFT_RESET, 1 << 2)
    plan.cmd('wait', dp_reset, 1000)
    plan.cmd('pins', dp_reset, 0b0_0000100_00_00, 0x7F0)
    judge.stop()
    b.clear_domain('dp')
    for payload in payloads:
        judge.receive(dp_reset, 1, pad(payload))
    plan.cmd('idle', dp_reset, 1)
    plan.cmd('wait', dp_reset, 20000)
    plan.read(dp_reset, TIMER_STATUS, [0])
    b.control_counters(dp_reset)
    b.all_counters(dp_reset, dp_running=False)
    restart_edge = b.edge_of(k) + 2
    frame, slot = b.target(2)
    # Leave TIMER_LOAD as control has advanced it, so the numbers run on
    plan.at(dp_reset, restart_edge - 1, 100)
    plan.read(dp_reset, TIMER_LOAD, [(frame << 16) | slot])
    plan.write(dp_reset, SOFT_RESET, 0)
    plan.cmd('wait', dp_reset, 20000)
    plan.cmd('settings', dp_reset, *settings)
    b.all_counters(dp_reset)
    b.timer_edge = restart_edge
    k = 0
    judge.start(frame, slot)
    b.tags(dp_reset, 0)
    plan.read(dp_reset, TIMER_STATUS, [(1 << 31) | (frame << 16) | slot])
    plan.at(dp_reset, b.edge_of(k), 150)
    b.deliver(dp_reset, 0, b.message(*b.target()), gap=1, edge=b.edge_of(k), expect='accepted')
    plan.at(dp_reset, b.edge_of(k), 350)
    b.control_counters(dp_reset)
    next_slot_checks(dp_reset)
    plan.cmd('close', dp_reset)

    # Control reset in mid-message, with a read and a message offered in the first cycle after
    plan.at(ctl_reset, b.edge_of(k), 20)
    payloads = b.message(*b.target(), allocations=random_allocations(b.rng, 12))
    for payload in payloads:
        plan.send(ctl_reset, 1, pad(payload), 1, NO_EDGE)
    plan.write(ctl_reset, SCRATCH, 0x600D_F00D)
    plan.at(ctl_reset, b.edge_of(k), 60)
    plan.cmd('rst_on', ctl_reset)
    judge.control_reset()
    b.clear_domain('dp')
    frame, slot = b.target()
    plan.cmd('wait', ctl_reset, 2000)
    b.deliver(ctl_reset, 0, b.message(frame, slot, allocations=random_allocations(b.rng, 1, span=10)),
              edge=NO_EDGE, expect='early')
    plan.cmd('rst_off', ctl_reset)
    plan.read(ctl_reset, SCRATCH, [0])
    plan.read(ctl_reset, SOFT_RESET, [0x4])
    plan.cmd('pins', ctl_reset, 0b0_0000100_00_00, 0xFFF)
    plan.cmd('wait', ctl_reset, 20000)
    plan.cmd('settings', ctl_reset, *([0x4000] * 8 + [64, 64, 0, 0x88B5, 0x88B5, 0, 0, 0]))
    b.control_counters(ctl_reset)
    b.all_counters(ctl_reset, dp_running=False)
    restart_edge = b.edge_of(k) + 2
    frame, slot = b.target(2)
    plan.at(ctl_reset, restart_edge - 1, 100)
    plan.write(ctl_reset, TIMER_LOAD, (frame << 16) | slot)
    plan.write(ctl_reset, SOFT_RESET, 0)
    b.timer_edge = restart_edge
    k = 0
    judge.start(frame, slot)
    b.tags(ctl_reset, 0)
    plan.at(ctl_reset, b.edge_of(k), 150)
    b.deliver(ctl_reset, 1, b.message(*b.target()), gap=2, edge=b.edge_of(k), expect='accepted')
    plan.at(ctl_reset, b.edge_of(k), 400)
    b.control_counters(ctl_reset)
    next_slot_checks(ctl_reset)
    plan.cmd('close', ctl_reset)

    # CS_N falls during a short control reset and the transfer runs on past it
    plan.at(cs_in_reset, b.edge_of(k), 20)
    plan.write(cs_in_reset, SCRATCH, 0x0000_5555)
    plan.cmd('rst_pulse', cs_in_reset, 300)
    plan.write(cs_in_reset, SCRATCH, 0x0000_AAAA)
    plan.read(cs_in_reset, SCRATCH, [0])
    plan.cmd('wait', cs_in_reset, 20000)
    judge.control_reset()
    b.clear_domain('dp')
    plan.cmd('close', cs_in_reset)

    # Restart once more and accept one message, then sixty silent slots
    restart_edge = b.edge_of(k) + 2
    frame, slot = b.target(2)
    plan.at(silent, restart_edge - 1, 100)
    plan.write(silent, TIMER_LOAD, (frame << 16) | slot)
    plan.write(silent, SOFT_RESET, 0)
    b.timer_edge = restart_edge
    k = 0
    judge.start(frame, slot)
    b.tags(tags, 0)
    for _ in range(2):
        plan.at(silent, b.edge_of(k), 30)
        b.deliver(silent, k % 2, b.message(*b.target()), edge=b.edge_of(k), expect='accepted')
        next_slot_checks(tags)
    repeated = judge.time
    log(f'silent run after frame {repeated.frame} slot {repeated.slot}, banks {repeated.bank3} {repeated.bank2}')
    for _ in range(60):
        next_slot_checks(silent)
    assert (judge.time.slot, judge.time.bank3, judge.time.bank2) == \
        (repeated.slot, repeated.bank3, repeated.bank2)
    assert (judge.time.frame, judge.time.slot) not in judge.accepted
    plan.at(silent, b.edge_of(k), 300)
    b.control_counters(silent)
    plan.cmd('close', silent)
    plan.cmd('close', tags)
    plan.cmd('close', no_accept_in_reset)

    # Datapath reset in the table copy of the largest message, the timer back in its target slot
    log('copy and variant counter cases')
    copy_reset = plan.case('datapath reset during a table copy: every entry written, no tags, slot missing')
    counter28 = plan.case('COUNTER[28] reads variant status index 2 in variant B and 0 in variant A')
    next_slot_checks(copy_reset)
    plan.at(copy_reset, b.edge_of(k), 20)
    target = b.target()
    judge.untagged = True
    b.deliver(copy_reset, 0, b.message(*target, allocations=random_allocations(b.rng, 16, fill=True)),
              edge=b.edge_of(k), expect='accepted')
    judge.untagged = False
    judge.accepted.discard(target)
    plan.cmd('idle', copy_reset, 0)
    plan.write(copy_reset, SOFT_RESET, 1 << 2)
    judge.stop()
    b.clear_domain('dp')
    plan.cmd('wait', copy_reset, 40000)
    plan.cmd('untagged', copy_reset)
    plan.at(copy_reset, b.edge_of(k), 300)
    plan.read(copy_reset, TIMER_LOAD, [(target[0] << 16) | target[1]])
    plan.write(copy_reset, SOFT_RESET, 0)
    b.timer_edge = b.edge_of(k) + 1
    k = 0
    judge.start(*target)
    b.tags(copy_reset, 0)
    plan.at(copy_reset, b.edge_of(k), 150)
    b.deliver(copy_reset, 1, b.message(*b.target()), edge=b.edge_of(k), expect='accepted')
    plan.at(copy_reset, b.edge_of(k), 350)
    b.control_counters(copy_reset)
    next_slot_checks(copy_reset)
    plan.cmd('close', copy_reset)

    # The counter of beam disagreements, with index 2 answering 11
    plan.at(counter28, b.edge_of(k), 100)
    plan.cmd('variant', counter28, 1)
    plan.read(counter28, COUNTER + 4 * 17, [VARIANT_COUNTS[17], VARIANT_COUNTS[18]])
    plan.read(counter28, COUNTER + 4 * 28, [11, 0, 0])
    plan.cmd('variant', counter28, 0)
    plan.read(counter28, COUNTER + 4 * 28, [0])
    plan.cmd('close', counter28)

    # IRQ_STATUS bit 8 from the poll of index 0, set only when the count changes
    poll_irq = plan.case('IRQ_STATUS bit 8 is set within 6 us of a change of variant status index 0')
    plan.write(poll_irq, IRQ_STATUS, 1 << 8)
    plan.cmd('wait', poll_irq, 10000)
    plan.read(poll_irq, IRQ_STATUS, [0], [1 << 8])
    plan.cmd('vcount', poll_irq, VARIANT_COUNTS[17] + 1)
    plan.cmd('wait', poll_irq, 4800)
    plan.read(poll_irq, IRQ_STATUS, [1 << 8], [1 << 8])
    plan.read(poll_irq, COUNTER + 4 * 17, [VARIANT_COUNTS[17] + 1])
    plan.cmd('close', poll_irq)
    late_copies(b)
    closing_reads(b)
    unclocked_reads(b)
    meter_reads(b)
    plan.lines.append('end')
    return plan


def late_copies(b):
    plan = b.plan
    owed = plan.case('a counter bank that owes a late copy answers 0 at once and drops the copy')
    owed_reset = plan.case('a receive reset clears the late copy that a counter bank owes')

    def counter(case, n, value=None, answer=ANSWERED, requests=1):
        address = COUNTER + 4 * n
        plan.read(case, address, [b.counts[n] if value is None else value])
        plan.cmd('answer', case, address, *answer, requests)

    # Run as variant B, which never fails over, since RXC stops for longer than 8 us
    log('late copy cases')
    plan.cmd('variant', owed, 1)
    for source, count in ((8, 3), (10, 5), (14, 6), (9, 4), (11, 2), (15, 7)):
        b.events(owed, source, count, 5)
    plan.cmd('quiet', owed)
    plan.cmd('wait', owed, 2000)
    counter(owed, 12)

    # Time out on COUNTER[12], then the bank owes its copy. COUNTER[15] of the
    # other port is read here because its prefetch reads no receive counter.
    plan.cmd('rxc_stop', owed, 0)
    counter(owed, 12, 0, TIMED_OUT)
    counter(owed, 14, 0, AT_ONCE, 0)
    counter(owed, 15)

    # Start RXC 70 ns after the fetch edge of the next read, so that the copy
    # comes while a read that had sent a request would still wait for it
    plan.cmd('rxc_start_in', owed, 0, 1170)
    counter(owed, 24, 0, AT_ONCE, 0)
    plan.cmd('late_copy', owed, COUNTER + 4 * 24, 2, 32)
    plan.cmd('wait', owed, 1000)
    for n in (14, 12, 24, 13, 15, 25):
        counter(owed, n)
    plan.cmd('close', owed)

    # Time out again, then reset the receive domain while RXC is still stopped
    plan.cmd('rxc_stop', owed_reset, 0)
    counter(owed_reset, 12, 0, TIMED_OUT)
    plan.write(owed_reset, SOFT_RESET, 1 << 5)
    plan.read(owed_reset, RESET_STATUS, [0x20], [0x20])
    counter(owed_reset, 14, 0, AT_ONCE, 0)
    plan.write(owed_reset, SOFT_RESET, 0)
    plan.cmd('rxc_start', owed_reset, 0)
    b.clear_domain('rx0')
    plan.cmd('wait', owed_reset, 2000)
    for source, count in ((8, 2), (10, 1), (14, 4)):
        b.events(owed_reset, source, count, 5)
    plan.cmd('quiet', owed_reset)
    plan.cmd('wait', owed_reset, 2000)
    for n in (12, 14, 24):
        counter(owed_reset, n)
    plan.cmd('variant', owed_reset, 0)
    plan.cmd('close', owed_reset)


def meter_word(side, select):
    # The testbench's front end stand-ins answer a select with {0x5A0, side, select}
    return 0x5A00_0000 | (side << 16) | select


def meter_reads(b):
    plan = b.plan
    meter = plan.case('power meter settings, requests and snapshot words of both sides')
    log('power meter case')

    # Settings and their unused bits
    plan.write(meter, SOFT_RESET, 0)
    plan.cmd('wait', meter, 15000)
    plan.read(meter, METER_CTRL, [0, 0, 4, 0x7FFF])
    plan.write(meter, METER_FILTER, 0xFFFF_FFFF, 0xFFFF_0012)
    plan.read(meter, METER_FILTER, [7, 0x0012])
    plan.write(meter, METER_FILTER, 4, 0x7FFF)

    # A snapshot raises the number once both sides have copied
    plan.write(meter, METER_CTRL, 1)
    plan.cmd('wait', meter, 15000)
    plan.read(meter, METER_STATUS, [1])

    # Every word goes to its side and place
    plan.read(meter, METER_SYMBOLS, [meter_word(0, 8), meter_word(1, 8), 0, 0])
    plan.read(meter, PATH_POWER, [meter_word(g >> 2, g & 3) for g in range(8)]
              + [meter_word(g >> 2, 4 + (g & 3)) for g in range(8)] + [0])

    # A clear alone is a request too
    plan.write(meter, METER_CTRL, 2)
    plan.cmd('wait', meter, 15000)
    plan.read(meter, METER_STATUS, [2])

    # In a datapath reset the words read 0 at once and a request waits
    plan.write(meter, SOFT_RESET, 1 << 2)
    plan.cmd('wait', meter, 2000)
    plan.read(meter, PATH_POWER + 4, [0])
    plan.cmd('answer', meter, PATH_POWER + 4, *AT_ONCE, 0)
    plan.write(meter, METER_CTRL, 1)
    plan.cmd('wait', meter, 15000)
    plan.read(meter, METER_STATUS, [(1 << 31) | 2])
    plan.write(meter, SOFT_RESET, 0)
    plan.cmd('wait', meter, 15000)
    plan.read(meter, METER_STATUS, [3])
    plan.read(meter, PATH_OVERLOAD + 28, [meter_word(1, 7)])

    # A datapath reset that meets a request on its way makes control send it again
    plan.write(meter, METER_CTRL, 1)
    plan.write(meter, SOFT_RESET, 1 << 2)
    plan.cmd('wait', meter, 15000)
    plan.read(meter, METER_STATUS, [(1 << 31) | 3])
    plan.write(meter, SOFT_RESET, 0)
    plan.cmd('wait', meter, 15000)
    plan.read(meter, METER_STATUS, [4])
    plan.cmd('close', meter)


# Testbench clocks and the SCK edge that fetches a read's word, in ns from CS_N falling
CONTROL_NS = 16.277
RXC_NS = 8.002
FETCH_NS = 1100
SWEEP_STEP_NS = 8
SWEEP_CYCLES = 20


def sweep_delays():
    # Control sees the read 3 to 4 cycles after its fetch edge. The late copy's
    # reply is raised at the 7th to 9th RXC rise after the gate opens (two
    # synchronizer stages, the acknowledge, the index, one to three cycles to
    # its turn, the reply's send and request), the first rise coming half a
    # period after the gate, and control sees it 3 to 4 cycles later. The gate
    # opens up to one RXC period after the delay.
    earliest = FETCH_NS - 6.5 * RXC_NS
    latest = FETCH_NS - 9.5 * RXC_NS - (SWEEP_CYCLES + 1) * CONTROL_NS
    first = SWEEP_STEP_NS * math.ceil(earliest / SWEEP_STEP_NS)
    last = SWEEP_STEP_NS * math.floor(latest / SWEEP_STEP_NS)
    return list(range(first, last - 1, -SWEEP_STEP_NS))


def closing_reads(b):
    plan = b.plan
    sweep = plan.case('a read just after a late copy clears its bank\'s mark returns its own counter')
    pair = plan.case('two reads of one bank back to back over QSPI each return their own counter')
    stopped = plan.case('a read while RXC is stopped in a closing request handshake is held and answered')
    index = plan.case('a copy request held while RXC is stopped keeps its index across a read of another bank')

    def counter(case, n, value=None, answer=ANSWERED, requests=1):
        address = COUNTER + 4 * n
        plan.read(case, address, [b.counts[n] if value is None else value])
        plan.cmd('answer', case, address, *answer, requests)

    log('closing handshake cases')
    plan.cmd('variant', sweep, 1)
    for source, count in ((8, 11), (10, 13), (14, 17)):
        b.events(sweep, source, count, 5)
    plan.cmd('quiet', sweep)
    plan.cmd('wait', sweep, 2000)

    # Time out, then move the return of RXC so that the late copy comes from
    # just after the next read's request to 20 cycles before it. By its
    # synchronizer depths the request crossing is ready again at most two
    # cycles after control sees the copy, which is as soon as a read that
    # follows the cleared mark can offer its request, so no window is
    # expected. Each step reports whether its read met one.
    delays = sweep_delays()
    log(f'window sweep: RXC returns {delays[0]} to {delays[-1]} ns after CS_N falls, {len(delays)} steps')
    rx0 = (12, 14, 24)
    for step, delay in enumerate(delays):
        timed, swept, later = (rx0[(step + k) % 3] for k in range(3))
        plan.cmd('rxc_stop', sweep, 0)
        counter(sweep, timed, 0, TIMED_OUT)
        plan.cmd('rxc_start_in', sweep, 0, delay)
        plan.cmd('window_read', sweep, COUNTER + 4 * swept, b.counts[swept], 2, *AT_ONCE, *ANSWERED)
        counter(sweep, later)
    plan.cmd('window_summary', sweep, 0, SWEEP_CYCLES)
    for n in rx0:
        counter(sweep, n)
    plan.cmd('close', sweep)

    # Bursts at full SCK rate, the second read of each bank 5 or 13 SCK cycles after the first
    plan.read(pair, COUNTER, [b.counts[0], b.counts[1]])
    plan.cmd('closing', pair, COUNTER + 4, 0)
    plan.read(pair, COUNTER + 4 * 20, [b.counts[20], b.counts[21]])
    plan.cmd('closing', pair, COUNTER + 4 * 21, 0)
    plan.read(pair, COUNTER + 4 * 12, [b.counts[12], b.counts[13], b.counts[14]])
    plan.cmd('answer', pair, COUNTER + 4 * 14, *ANSWERED, 1)
    plan.cmd('closing', pair, COUNTER + 4 * 14, 0)
    plan.cmd('close', pair)

    # Stop RXC as a copy leaves, so that the next read meets the closing
    # handshake, and let RXC return 70 ns after that read's fetch edge
    plan.cmd('rxc_stop_closing', stopped, 0)
    counter(stopped, 12)
    plan.cmd('stopped_closing', stopped)
    plan.cmd('rxc_start_in', stopped, 0, FETCH_NS + 70)
    counter(stopped, 14)
    plan.cmd('closing', stopped, COUNTER + 4 * 14, 1)
    plan.cmd('wait', stopped, 1000)
    for n in (24, 12, 14):
        counter(stopped, n)
    plan.cmd('close', stopped)

    # The held request times out, and a read of COUNTER[16] sets the shared
    # index to 5, which the rx0 store never reaches
    plan.cmd('rxc_stop_closing', index, 0)
    counter(index, 12)
    plan.cmd('stopped_closing', index)
    counter(index, 14, 0, TIMED_OUT)
    plan.cmd('closing', index, COUNTER + 4 * 14, 1)
    counter(index, 16)
    plan.cmd('rxc_start', index, 0)
    plan.cmd('wait', index, 1000)
    for n in (24, 12, 14):
        counter(index, n)

    # Clear whatever mark is left with an rx0 reset
    plan.write(index, SOFT_RESET, 1 << 5)
    plan.cmd('wait', index, 500)
    plan.write(index, SOFT_RESET, 0)
    b.clear_domain('rx0')
    plan.cmd('wait', index, 1000)
    counter(index, 12)
    plan.cmd('variant', index, 0)
    plan.cmd('close', index)


# SCK cycles of a read that raises CS_N after the fetch edge of its word,
# cycle 5, and before the FPGA drives its first nibble
FETCH_ONLY_CYCLES = 6

# Control cycles from a timed-out request to its late copy, which RXC's
# return decides, at most about 40 us here
LATE_COPY_LIMIT = 3000


def unclocked_reads(b):
    plan = b.plan
    fetched = plan.case('a counter word fetched and never clocked out leaves its bank owing a copy')

    def counter(case, n, value=None, answer=ANSWERED, requests=1):
        address = COUNTER + 4 * n
        plan.read(case, address, [b.counts[n] if value is None else value])
        plan.cmd('answer', case, address, *answer, requests)

    # Run as variant B, which never fails over, since RXC stops for longer than 8 us
    log('unclocked read case')
    plan.cmd('variant', fetched, 1)
    for source, count in ((8, 4), (10, 3), (14, 2), (9, 5)):
        b.events(fetched, source, count, 5)
    plan.cmd('quiet', fetched)
    plan.cmd('wait', fetched, 2000)
    counter(fetched, 12)

    # Fetch COUNTER[12] with RXC stopped and raise CS_N before its first
    # nibble. The fetch times out after the transfer has ended and leaves rx0
    # owing the copy, so rx0 reads return 0 at once and rx1 is not touched.
    plan.cmd('rxc_stop', fetched, 0)
    plan.cmd('qrcut', fetched, COUNTER + 4 * 12, FETCH_ONLY_CYCLES)
    plan.cmd('wait', fetched, 1000)
    plan.cmd('answer', fetched, COUNTER + 4 * 12, *TIMED_OUT, 1)
    counter(fetched, 14, 0, AT_ONCE, 0)
    counter(fetched, 24, 0, AT_ONCE, 0)
    counter(fetched, 13)

    # The late copy clears the mark, and every rx0 read returns its counter
    plan.cmd('rxc_start', fetched, 0)
    plan.cmd('wait', fetched, 1000)
    plan.cmd('late_copy', fetched, COUNTER + 4 * 12, 2, LATE_COPY_LIMIT)
    for n in (14, 12, 24):
        counter(fetched, n)

    # Read COUNTER[11] alone. Its first nibble fetches COUNTER[12], which is
    # never clocked out and leaves the same mark.
    plan.cmd('rxc_stop', fetched, 0)
    plan.read(fetched, COUNTER + 4 * 11, [b.judge.counter(CONTROL_COUNTERS[11 - 5])])
    plan.cmd('answer', fetched, COUNTER + 4 * 12, *TIMED_OUT, 1)
    counter(fetched, 24, 0, AT_ONCE, 0)
    plan.cmd('rxc_start', fetched, 0)
    plan.cmd('wait', fetched, 1000)
    plan.cmd('late_copy', fetched, COUNTER + 4 * 12, 2, LATE_COPY_LIMIT)
    for n in (24, 12, 14):
        counter(fetched, n)
    plan.cmd('variant', fetched, 0)
    plan.cmd('close', fetched)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('out', type=Path)
    parser.add_argument('--seed', type=int, default=9)
    args = parser.parse_args()

    plan = build(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / 'script.txt').write_text('\n'.join(plan.lines) + '\n')
    (args.out / 'cases.txt').write_text('\n'.join(plan.cases) + '\n')
    (args.out / 'bytes.hex').write_text(''.join(f'{v:02x}\n' for v in plan.bytes))
    words = plan.words or [0]
    (args.out / 'tables.hex').write_text(''.join(f'{v & 0xFFFFFFFF:08x}\n' for v in words))

    # Put the test's build word into a copy of the ROM, which the testbench
    # reads from the folder that it runs in
    rom = build_table()
    rom[BUILD_ADDRESS] = BUILD_WORD
    (args.out / 'rtl' / 'rom').mkdir(parents=True, exist_ok=True)
    (args.out / 'rtl' / 'rom' / 'build.hex').write_text(
        '// Build word ROM with a test word\n' + ''.join(f'{word:08x}\n' for word in rom))
    (args.out / 'count.txt').write_text(f'{len(plan.cases)} {len(plan.bytes)} {len(words)} '
                                         f'{plan.records}\n')
    log(f'{len(plan.cases)} cases, {len(plan.lines)} commands, {len(plan.bytes)} message bytes, '
        f'{plan.records} accepted messages')


if __name__ == '__main__':
    main()

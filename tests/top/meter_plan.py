# Power meter schedule and model plan

import json
import math
import sys

import numpy as np

from ulc import meter
from ulc.timer import symbol_count, symbol_end_sample

PS_PER_US = 1_000_000

METER_CTRL = 0x280
METER_STATUS = 0x284
METER_FILTER = 0x288
METER_THRESHOLD = 0x28C
METER_WORDS = [0x290, 0x294] + [0x2A0 + 4 * g for g in range(8)] + [0x2C0 + 4 * g for g in range(8)]
RESET_SHIFT = 4
RESET_THRESHOLD = 0x7FFF
REQUEST_BITS = {'snapshot': 1, 'clear': 2, 'snapshot_clear': 3}

# QSPI program pace, as in gen_stimulus.py: a write ends at its last rising
# SCK edge 2.7 us after CS_N falls and takes 3.1 us, a read fetches 1.1 us
# after CS_N falls and takes 3.9 us
WRITE_EDGE_PS = 2.7 * PS_PER_US
WRITE_SLOT_PS = 3.1 * PS_PER_US
READ_FETCH_PS = 1.1 * PS_PER_US
READ_SLOT_PS = 3.9 * PS_PER_US

# A request or setting is taken at the first boundary at least 2 us after
# the write, and a boundary less than 2 us after it may take it or not
# (Interface, Path power and overload)
WINDOW_PS = 2 * PS_PER_US

# A write that is not a boundary case keeps this far from both ends of its
# window, and a boundary case places one boundary at least this far inside
# it, so that a few cycles of error in the boundary times cannot change the
# candidates
CLEAR_PS = 0.5 * PS_PER_US
INSIDE_PS = 0.25 * PS_PER_US

# The last poll read of a request sees it done at most this long after its
# symbol end, and a meter write must find the QSPI program idle this long
# before its own start
STATUS_LAG_PS = 1 * PS_PER_US
IDLE_SLACK_PS = 5 * PS_PER_US

# A symbol end this close to a datapath reset could be cut or not
RESET_CLEAR_PS = 3 * PS_PER_US

# Steps 1 to 7 of the rejoin sequence take at most 125.1 us (Specification,
# Rejoin sequence), so a side whose datapath reset ends this long before the
# next slot's read time joins at that read time
REJOIN_STEPS_PS = 125.1 * PS_PER_US

# Warm-up: a filter or threshold write and a snapshot with a clear in the
# slot before the first scenario slot, carried out at the end of its last
# symbol, since the symbols before it depend on when the sides joined
WARMUP_FILTER_US = 436.7
WARMUP_THRESHOLD_US = 445.7
WARMUP_CLEAR_US = 454.7


def step(slot, symbol, after_us, do, value=None, boundary=False):
    # A write whose last SCK edge lies after_us after the end of a symbol of
    # a scenario slot at the front end, negative for an edge before it
    return {'slot': slot, 'symbol': symbol, 'after_us': after_us, 'do': do, 'value': value, 'boundary': boundary}


def meter_case(scenario, steps, shift=RESET_SHIFT, threshold=RESET_THRESHOLD, **settings):
    case = {'scenario': scenario, 'meter': {'steps': steps, 'shift': shift, 'threshold': threshold}}
    case.update(settings)
    return case


SNAPSHOTS_PATH_DOWN = [step(0, 1, 10.0, 'snapshot'), step(0, 4, 10.0, 'filter', 4), step(1, 2, 10.0, 'snapshot'),
                       step(2, 0, 10.0, 'snapshot'), step(2, 4, 10.0, 'snapshot')]

SNAPSHOTS_EXT = [step(0, 0, 10.0, 'snapshot'), step(0, 2, 10.0, 'filter', 0), step(0, 3, 10.0, 'threshold', 0x4000),
                 step(0, 4, 10.0, 'snapshot'), step(1, 1, 10.0, 'snapshot_clear'), step(1, 3, 10.0, 'filter', 6),
                 step(1, 4, 10.0, 'snapshot'), step(2, 1, 10.0, 'snapshot')]

CASES = {
    # One path 20 dB down, the first snapshot with k = 0 and the others with the default
    'meter_path_down_a': meter_case('top_meter_path_down_a', SNAPSHOTS_PATH_DOWN, shift=0),

    # One path clipped at the rails and one at 20,000, the threshold moved
    # between snapshots to the clip level, to 0 and to 32,768
    'meter_clipping_a': meter_case('top_meter_clipping_a', [
        step(0, 1, 10.0, 'snapshot'), step(0, 4, 1.0, 'threshold', 20000), step(1, 0, 10.0, 'snapshot'),
        step(1, 3, 1.0, 'threshold', 0), step(2, 0, 10.0, 'snapshot'), step(2, 3, 1.0, 'threshold', 0x8000),
        step(2, 5, 10.0, 'snapshot')]),

    # Link R lost inside a cyclic prefix of slot 1 and rejoined at slot 2
    'meter_side_lost_a': meter_case('top_meter_path_down_a', [
        step(0, 3, 10.0, 'snapshot'), step(1, 1, 10.0, 'snapshot'), step(1, 4, 10.0, 'snapshot'),
        step(2, 1, 10.0, 'snapshot'), step(2, 3, 20.0, 'snapshot_clear'), step(2, 5, 18.0, 'snapshot')],
        shift=2, outage={'side': 1, 'slot': 1, 'sample': 6664, 'us': 0.5}),

    # SOFT_RESET datapath in slot 1, a snapshot requested by the write after
    # the one that clears it, and snapshots after both sides have rejoined
    'meter_reset_a': meter_case('top_meter_path_down_a', [
        step(0, 2, 10.0, 'snapshot'), step(0, 5, 10.0, 'snapshot'), {'do': 'reset_snapshot'},
        step(2, 3, 10.0, 'snapshot'), step(3, 1, 10.0, 'snapshot')],
        shift=3, overrides={'messages': {'arrival_us': 10.0}, 'slots': 5},
        reset={'domain': 'datapath', 'slot': 1, 'us': 160.0, 'hold_us': 20.0, 'first_cycle': False}),

    # Two snapshot requests inside the window before a symbol end, either
    # candidate accepted
    'meter_boundary_a': meter_case('top_meter_path_down_a', [
        step(0, 1, 10.0, 'snapshot'), step(0, 4, -1.6, 'snapshot', boundary=True),
        step(1, 1, -0.4, 'snapshot', boundary=True),
        step(1, 4, 10.0, 'snapshot')], shift=1),

    # METER_FILTER changed between snapshots, and a clear
    'meter_filter_change_a': meter_case('top_meter_path_down_a', [
        step(0, 1, 10.0, 'snapshot'), step(0, 3, 20.0, 'filter', 7), step(0, 4, 15.0, 'snapshot'),
        step(1, 0, 15.0, 'filter', 1), step(1, 1, 10.0, 'snapshot'), step(1, 3, 20.0, 'clear'),
        step(1, 4, 20.0, 'filter', 3), step(2, 0, 10.0, 'snapshot'), step(2, 3, 20.0, 'filter', 0),
        step(2, 4, 15.0, 'snapshot')]),

    # Extended CP with a filter, threshold and clear among the snapshots
    'meter_ext_a': meter_case('top_meter_path_down_a', SNAPSHOTS_EXT, shift=5, overrides={'ext_cp': True}),

    # Variant B
    'meter_path_down_b': meter_case('top_meter_path_down_b', SNAPSHOTS_PATH_DOWN, shift=0),
    'meter_ext_b': meter_case('top_meter_path_down_b', SNAPSHOTS_EXT, shift=5, overrides={'ext_cp': True}),
}


def request_lines(bits, read_words, limit_us):
    # Write METER_CTRL, wait for the request to be done, and read the set
    lines = [f'write 0x{METER_CTRL:03X} 0x{bits:08X}', f'poll 0x{METER_STATUS:03X} 0x00000000 0x80000000 {limit_us:.0f}',
             f'read_meter 0x{METER_STATUS:03X}']
    if read_words:
        lines += [f'read_meter 0x{address:03X}' for address in METER_WORDS]
    return lines


def setting_lines(address, value, mask):
    return [f'write 0x{address:03X} 0x{value:08X}', f'read 0x{address:03X} 0x{value:08X} 0x{mask:08X}']


def boundaries(name, scenario, result, slot_ps, first_scenario, timer_slots, reader_time, slot_mode, thresholds):
    # Every symbol that enters the front ends, from the last warm-up slot on,
    # with the model's totals of both sides at every threshold of the case
    slots = scenario.config['slots']
    listed = []
    for k in range(first_scenario - 1, timer_slots):
        index = k - first_scenario
        ext_cp = slot_mode(scenario, index)
        record = result.slots[index] if 0 <= index < slots else None
        for symbol in range(symbol_count(ext_cp)):
            end = symbol_end_sample(symbol, ext_cp)
            entry = {'timer_slot': k, 'slot': index, 'symbol': symbol,
                     'start_ps': reader_time(slot_ps[k], end - meter.NFFT), 'end_ps': reader_time(slot_ps[k], end),
                     'sides': []}
            for side in range(2):
                if record is None:
                    samples = np.zeros((4, meter.NFFT, 2), dtype=np.int64)
                    measured = None
                else:
                    samples = scenario.samples[index][4 * side:4 * side + 4, end - meter.NFFT:end]
                    measured = bool(record['meter'][symbol][side]['measured'])
                totals = {f'{threshold}': meter.symbol_totals(samples, threshold) for threshold in thresholds}
                energy = [int(e) for e in totals[f'{thresholds[0]}'][0]]

                # The chain's record must agree with the samples wherever the symbol counts
                if measured:
                    kept = record['meter'][symbol][side]
                    own = totals.get(f'{scenario.config.get("meter_threshold", RESET_THRESHOLD)}')
                    if [int(e) for e in kept['energy']] != energy or (
                            own is not None and [int(o) for o in kept['overloads']] != [int(o) for o in own[1]]):
                        sys.exit(f'gen {name}: the chain\'s meter record of slot {index} symbol {symbol} side {side} '
                                 'differs from the samples')
                entry['sides'].append({'measured': measured, 'energy': energy,
                                       'overloads': {key: [int(o) for o in value[1]] for key, value in totals.items()}})
            listed.append(entry)
    return listed


def place(name, step_ps, kind, boundary, ends, starts):
    # Check a write's window against the symbol ends, or the symbol starts
    # for the threshold, and give the boundaries that can take it
    times = starts if kind == 'threshold' else ends
    inside = [t for t in times if step_ps <= t < step_ps + WINDOW_PS]
    near = [t for t in times if step_ps - CLEAR_PS <= t < step_ps + WINDOW_PS + CLEAR_PS]
    if boundary:
        good = len(inside) == 1 and step_ps + INSIDE_PS <= inside[0] <= step_ps + WINDOW_PS - INSIDE_PS
        if not good:
            sys.exit(f'gen {name}: the {kind} write at {step_ps / PS_PER_US:.3f} us needs one symbol boundary '
                     f'well inside its window, not {[round(t / PS_PER_US, 3) for t in inside]}')
    elif near:
        sys.exit(f'gen {name}: the {kind} write at {step_ps / PS_PER_US:.3f} us lies within {CLEAR_PS / PS_PER_US} us '
                 f'of its window around a symbol boundary at {near[0] / PS_PER_US:.3f} us')
    later = [t for t in times if t >= step_ps + WINDOW_PS]
    return inside + later[:1]


def plan(name, case, scenario, result, settings, events, slot_ps, first_scenario, timer_slots, out, insert_events,
         reader_time, slot_mode, write_ps):
    # Schedule the case's meter writes and reads, and write the model's view
    # of every symbol for check_meter.py
    setup = case.get('meter')
    if not setup:
        return
    steps = setup['steps']
    thresholds = [RESET_THRESHOLD] + sorted({s['value'] for s in steps if s['do'] == 'threshold'} - {RESET_THRESHOLD})
    if setup['threshold'] != RESET_THRESHOLD:
        thresholds.append(setup['threshold'])
    listed = boundaries(name, scenario, result, slot_ps, first_scenario, timer_slots, reader_time, slot_mode,
                        thresholds)
    writes = []

    # Datapath reset: no symbol ends from the reset until the timer restarts
    # at the next slot edge. Both sides rejoin at the read time of that slot,
    # so the chain's record, which knows no reset, holds for every symbol
    # after it.
    reset = case.get('reset')
    if reset:
        k = first_scenario + reset['slot']
        entry = slot_ps[k] + reset['us'] * PS_PER_US + write_ps
        if any(abs(b['end_ps'] - entry) < RESET_CLEAR_PS for b in listed):
            sys.exit(f'gen {name}: a symbol ends within {RESET_CLEAR_PS / PS_PER_US} us of the datapath reset')
        listed = [b for b in listed if not (b['timer_slot'] == k and b['end_ps'] > entry)]
        release = slot_ps[k] + (reset['us'] + reset['hold_us']) * PS_PER_US + write_ps
        if release + REJOIN_STEPS_PS > reader_time(slot_ps[k + 1], 0) - RESET_CLEAR_PS:
            sys.exit(f'gen {name}: the sides may not rejoin at the read time of the slot after the datapath reset')
        print(f'gen {name}: datapath reset at {entry / PS_PER_US:.3f} us, symbols from timer slot {k + 1} on', flush=True)
    ends = [b['end_ps'] for b in listed]
    starts = [b['start_ps'] for b in listed]

    # Warm-up settings and the snapshot with a clear
    warmup = slot_ps[first_scenario - 1]
    first = []
    if setup['shift'] != RESET_SHIFT:
        first.append((warmup + WARMUP_FILTER_US * PS_PER_US, 'filter', setup['shift'], False))
    if setup['threshold'] != RESET_THRESHOLD:
        first.append((warmup + WARMUP_THRESHOLD_US * PS_PER_US, 'threshold', setup['threshold'], False))
    first.append((warmup + WARMUP_CLEAR_US * PS_PER_US, 'snapshot_clear', None, False))

    # Place every step from its symbol
    placed = []
    for edge, do, value, boundary in first:
        placed.append({'edge_ps': edge, 'do': do, 'value': value, 'boundary': boundary, 'read_words': False})
    for item in steps:
        if item['do'] == 'reset_snapshot':
            placed.append({'edge_ps': None, 'do': 'snapshot', 'value': None, 'boundary': False, 'read_words': True,
                           'after_reset': True})
            continue
        k = first_scenario + item['slot']
        ext_cp = slot_mode(scenario, item['slot'])
        anchor = reader_time(slot_ps[k], symbol_end_sample(item['symbol'], ext_cp))
        placed.append({'edge_ps': anchor + item['after_us'] * PS_PER_US, 'do': item['do'], 'value': item['value'],
                       'boundary': item['boundary'], 'read_words': item['do'] != 'clear'})

    # Write the program lines of each step
    for item in placed:
        do = item['do']
        if do == 'filter':
            address, value, lines = METER_FILTER, item['value'], setting_lines(METER_FILTER, item['value'], 0x7)
        elif do == 'threshold':
            address, value, lines = METER_THRESHOLD, item['value'], setting_lines(METER_THRESHOLD, item['value'],
                                                                                   0xFFFF)
        else:
            address, value = METER_CTRL, REQUEST_BITS[do]
            lines = None
        item['address'], item['value'] = address, value

        if item.get('after_reset'):
            # The write after the one that clears SOFT_RESET.datapath, back to
            # back, then the status and the zeroed words while the timer is
            # stopped, and the set once the first symbol after the restart ends
            clearing = next((n for n, line in enumerate(events) if line == 'write 0x010 0x00000000'), None)
            if clearing is None:
                sys.exit(f'gen {name}: no write clears SOFT_RESET.datapath for the snapshot after it')
            release = slot_ps[first_scenario + reset['slot']] + (reset['us'] + reset['hold_us']) * PS_PER_US
            item['edge_ps'] = release + WRITE_SLOT_PS + WRITE_EDGE_PS
            restart = [t for t in ends if t > item['edge_ps']][0]
            limit = (restart - item['edge_ps']) / PS_PER_US + 100.0
            reads = next((n for n in range(clearing + 1, len(events)) if events[n].startswith('read 0x024')), None)
            if reads is None:
                sys.exit(f'gen {name}: no TIMER_STATUS read after the write that clears SOFT_RESET.datapath')
            events[reads + 1:reads + 1] = ([f'read_meter 0x{METER_STATUS:03X}']
                                           + [f'read_meter 0x{a:03X}' for a in METER_WORDS]
                                           + request_lines(1, True, limit)[1:])
            events[clearing + 1:clearing + 1] = [f'write 0x{METER_CTRL:03X} 0x00000001']
            item['candidates'] = [restart]
            continue

        item['candidates'] = place(name, item['edge_ps'], do if do in ('filter', 'threshold') else 'request',
                                   item['boundary'], ends, starts)
        if lines is None:
            limit = (item['candidates'][-1] - item['edge_ps']) / PS_PER_US + 20.0
            lines = request_lines(value, item['read_words'], limit)
        insert_events(events, item['edge_ps'] - WRITE_EDGE_PS, lines)

    # Keep the writes in program order for the check
    for item in placed:
        writes.append({'address': item['address'], 'value': item['value'], 'edge_ps': item['edge_ps'],
                       'boundary': item['boundary'], 'do': item['do'],
                       'candidates_ps': item['candidates'], 'after_reset': bool(item.get('after_reset'))})
    writes.sort(key=lambda w: w['edge_ps'])
    word_reads = sum(len(METER_WORDS) * (2 if item.get('after_reset') else 1)
                     for item in placed if item['address'] == METER_CTRL and item['read_words'])
    status_reads = sum(1 + int(bool(item.get('after_reset'))) for item in placed if item['address'] == METER_CTRL)

    case['meter_writes'] = writes
    data = {'case': name, 'start_ps': writes[0]['edge_ps'] - PS_PER_US, 'reset_shift': RESET_SHIFT,
            'reset_threshold': RESET_THRESHOLD, 'window_ps': WINDOW_PS, 'inside_ps': INSIDE_PS,
            'status_lag_ps': STATUS_LAG_PS, 'datapath_reset': bool(reset), 'word_reads': word_reads,
            'status_reads': status_reads, 'writes': writes, 'boundaries': listed}
    with open(out / 'meter_plan.json', 'w') as handle:
        json.dump(data, handle)
    settings['meter_plan'] = 'meter_plan.json'
    print(f'gen {name}: {len(writes)} meter writes, {word_reads} word reads, {len(listed)} symbol ends from '
          f'timer slot {first_scenario - 1}, thresholds {[hex(t) for t in thresholds]}', flush=True)


def check_program(name, case, program, qspi_start_ps):
    # Walk the QSPI program at its own pace and require every meter write to
    # start exactly when planned, with the program idle before it, so that
    # each write's window is the one that the plan checked
    if not case.get('meter'):
        return
    pending = list(case['meter_writes'])
    now = qspi_start_ps
    idle_from = now
    carry = None
    for line in program:
        fields = line.split()
        if fields and fields[0] == 'if':
            fields = fields[2:]
        if not fields:
            continue
        kind = fields[0]
        if kind == 'at':
            idle_from = now
            now = max(now, float(fields[1]))
        elif kind == 'write':
            address = int(fields[1], 16)
            if pending and address == pending[0]['address'] and int(fields[2], 16) == pending[0]['value']:
                write = pending.pop(0)
                if abs(now - (write['edge_ps'] - WRITE_EDGE_PS)) > 1000 or (
                        not write['after_reset'] and write['edge_ps'] - WRITE_EDGE_PS - idle_from < IDLE_SLACK_PS):
                    sys.exit(f'gen {name}: the QSPI program is busy when the {write["do"]} write is due at '
                             f'{(write["edge_ps"] - WRITE_EDGE_PS) / PS_PER_US:.3f} us, it starts at '
                             f'{now / PS_PER_US:.3f} us and is idle from {idle_from / PS_PER_US:.3f} us')
                carry = write['candidates_ps'][-1] if address == METER_CTRL else carry
            now += WRITE_SLOT_PS
        elif kind in ('read', 'read_meter'):
            now += READ_SLOT_PS
        elif kind == 'poll' and int(fields[1], 16) == METER_STATUS and carry is not None:
            reads = max(0, math.ceil((carry + STATUS_LAG_PS - now - READ_FETCH_PS) / READ_SLOT_PS))
            now += (reads + 1) * READ_SLOT_PS
            carry = None
        elif pending:
            sys.exit(f'gen {name}: cannot time the QSPI program at "{line}" before a meter write')
    if pending:
        sys.exit(f'gen {name}: {len(pending)} meter writes missing from the QSPI program')
    print(f'gen {name}: every meter write starts on time, the QSPI program ends about {now / PS_PER_US:.1f} us',
          flush=True)

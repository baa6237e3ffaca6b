#!/usr/bin/env python3
# Variant B unit vectors
import argparse
import sys
from pathlib import Path
from types import SimpleNamespace

import numpy as np

from ulc import chain, traffic
from ulc.fft import NFFT, bitrev11
from ulc.framing import HALF_RBS, half_bands
from ulc.timer import SymbolTag, dmrs_symbol, symbol_count

CASES = Path(__file__).resolve().parents[2] / 'cases'
SCENARIO = 'unit_variant_b'
MASK18 = (1 << 18) - 1

# Table handling of a slot, as the testbench codes it
NORMAL, WRONG_TAG, NO_TAG, SHELL_TAG_ONLY, VARIANT_TAG_ONLY = range(5)

# What else happens in a slot
(PLAIN, DATAPATH_RESET, FIRST_AFTER_RESET, TAG_AFTER_RESET, LEGAL_STALL, OVERRUN, CONTROL_RESET,
 AFTER_CONTROL_RESET, TAG_AFTER_CONTROL_RESET) = range(9)
BANK_TURN = 9
OVERRUN_EDGE, BEATLESS_AT_BUSY = 10, 11


def log(message):
    print(f'gen variant_b: {message}', flush=True)


def plan():
    # source, mode, event; sources are scenario slots or synthetic kinds
    return [
        (('scenario', 0), NORMAL, PLAIN),
        (('scenario', 1), NORMAL, PLAIN),
        (('scenario', 2), NORMAL, PLAIN),
        (('scenario', 3), NORMAL, LEGAL_STALL),
        (('saturate', False), NORMAL, PLAIN),
        (('random', False), WRONG_TAG, PLAIN),
        (('random', False), NO_TAG, PLAIN),
        (('random', True), NORMAL, PLAIN),
        (('random', False), NORMAL, DATAPATH_RESET),
        (('random', False), NORMAL, FIRST_AFTER_RESET),
        (('random', False), NORMAL, TAG_AFTER_RESET),
        (('random', False), NORMAL, OVERRUN),
        (('random', False), NORMAL, PLAIN),
        (('random', False), NORMAL, CONTROL_RESET),
        (('random', False), NORMAL, AFTER_CONTROL_RESET),
        (('random', False), NORMAL, TAG_AFTER_CONTROL_RESET),
        (('random', False), SHELL_TAG_ONLY, PLAIN),
        (('random', False), VARIANT_TAG_ONLY, PLAIN),
        (('random', False), NORMAL, PLAIN),
        (('both_halves', False), NORMAL, BANK_TURN),
        (('random', False), NORMAL, PLAIN),
        (('both_halves', False), NORMAL, OVERRUN_EDGE),
        (('random', False), WRONG_TAG, BEATLESS_AT_BUSY),
        (('random', False), NORMAL, PLAIN),
    ]


def pack(fields):
    value = 0
    for field, bits in fields:
        value = (value << bits) | (int(field) & ((1 << bits) - 1))
    return value


def pack_tag(tag):
    return pack([(tag.frame, 10), (tag.slot, 5), (tag.sym, 3), (tag.bank3, 2), (tag.bank2, 1),
                 (tag.ext_cp, 1), (tag.dmrs, 1), (tag.skip_cov, 1), (tag.lost_l, 1), (tag.lost_r, 1)])


def pack_complex(value):
    return ((int(value[0]) & MASK18) << 18) | (int(value[1]) & MASK18)


def write_lines(path, values, digits):
    with open(path, 'w') as out:
        for value in values:
            out.write(f'{value:0{digits}x}\n')


def random_map(rng):
    # Contiguous allocations with unallocated RBs between them
    alloc_map = np.full(100, -1, dtype=np.int64)
    count = int(rng.integers(2, 6))
    owners = rng.choice(16, size=count, replace=False)
    edges = np.sort(rng.choice(np.arange(1, 100), size=2 * count, replace=False))
    for a in range(count):
        alloc_map[edges[2 * a]:edges[2 * a + 1]] = owners[a]
    return alloc_map


def synthetic_slot(rng, kind, nsym):
    alloc_map = random_map(rng)

    # Send both half bands, so that a symbol takes a full read of 2,400 beats
    while kind == 'both_halves' and half_bands(alloc_map) != [0, 1]:
        alloc_map = random_map(rng)
    if kind == 'saturate':
        extremes = np.array([-(1 << 15), (1 << 15) - 1])
        w0 = rng.choice(extremes, size=(16, 2, 4, 2))
        w1 = rng.choice(extremes, size=(16, 2, 4, 2))
        natural = rng.choice(np.array([-(1 << 17), (1 << 17) - 1]), size=(nsym, 8, NFFT, 2))
    else:
        w0 = rng.integers(-(1 << 15), 1 << 15, size=(16, 2, 4, 2))
        w1 = rng.integers(-(1 << 15), 1 << 15, size=(16, 2, 4, 2))
        scales = 1 << rng.integers(10, 18, size=nsym)
        natural = np.stack([rng.integers(-scale, scale, size=(8, NFFT, 2)) for scale in scales])
    spectrum = np.empty_like(natural)
    spectrum[:, :, np.arange(NFFT)] = natural[:, :, bitrev11(np.arange(NFFT))]
    tables = SimpleNamespace(alloc_map=alloc_map, w0=w0, w1=w1)
    return tables, natural, spectrum


def expected_beats(index, outputs, alloc_map, tags, nsym):
    # Each sent half band RB by RB, stream 0 then stream 1 within an RB
    channels = [[], []]
    sent = half_bands(alloc_map)
    for j in range(nsym):
        if j not in outputs:
            continue
        for channel in range(2):
            values = outputs[j][channel]
            for half in sent:
                for rb in range(HALF_RBS * half, HALF_RBS * (half + 1)):
                    for stream in range(2):
                        for sub in range(12):
                            last = half == sent[-1] and rb == HALF_RBS * half + 49 and stream == 1 \
                                and sub == 11
                            channels[channel].append(pack([
                                (index, 8), (last, 1), (stream, 1), (rb, 7), (sub, 4),
                                (pack_complex(values[stream][12 * rb + sub]), 36),
                                (pack_tag(tags[j]), 26)]))
    return channels


def check_slot(index, kind, alloc_map, outputs):
    # Keep each case's stimulus doing what its case name says
    sent = half_bands(alloc_map)
    if index == 1:
        assert sent == [0] and np.any(alloc_map[:HALF_RBS] < 0), 'slot 1 must leave half band 1 out'
    if index == 3:
        assert sent == [1] and np.any(alloc_map[HALF_RBS:] < 0), 'slot 3 must leave half band 0 out'
    if kind == 'saturate':
        beam1 = np.stack([outputs[j][channel][1] for j in outputs for channel in range(2)])
        assert beam1.max() == (1 << 17) - 1 and beam1.min() == -(1 << 17), 'beam 1 must saturate'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('out', type=Path)
    parser.add_argument('--seed', type=int, default=31)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    # Traffic slots through the model chain
    scenario = traffic.load(CASES / f'{SCENARIO}.toml')
    result = chain.run_variant_b(scenario)
    log(f'scenario {SCENARIO}: {len(result.slots)} slots from the model chain')
    absolute = scenario.start.absolute

    plan_lines, tag_lines, beat_lines, table_lines = [], [], [], []
    expected = [[], []]
    starts = [[], []]
    bank3 = bank2 = 0
    for index, (source, mode, event) in enumerate(plan()):
        frame, slot = (absolute + index) // 20 % 1024, (absolute + index) % 20

        # The timer restarts its bank counters after a datapath reset
        if event == FIRST_AFTER_RESET:
            bank3 = bank2 = 0
        kind, detail = source
        if kind == 'scenario':
            record = result.slots[detail]
            assert (record['time'].frame, record['time'].slot) == (frame, slot)
            ext_cp = False
            nsym = symbol_count(ext_cp)
            tables = record['tables']
            spectrum = record['fft']
        else:
            ext_cp = detail
            nsym = symbol_count(ext_cp)
            tables, natural, spectrum = synthetic_slot(rng, kind, nsym)

        # Lost and skip bits vary so that the tag is checked whole
        tags = [SymbolTag(frame, slot, j, bank3, bank2, ext_cp, j == dmrs_symbol(ext_cp),
                          bool(rng.integers(2)), bool(rng.integers(2)), bool(rng.integers(2)))
                for j in range(nsym)]
        tag_lines += [pack_tag(tag) for tag in tags]
        plan_lines.append(pack([(frame, 10), (slot, 5), (bank3, 2), (bank2, 1), (nsym, 3),
                                (ext_cp, 1), (mode, 3), (event, 4)]))

        # Tables: the map, then the beam 0 and beam 1 weights as {I, Q}
        alloc_map = np.asarray(tables.alloc_map)
        for rb in range(100):
            table_lines.append(pack([(alloc_map[rb] >= 0, 1), (max(alloc_map[rb], 0), 4)]))
        for weights in (tables.w0, tables.w1):
            for allocation in range(16):
                for word in range(8):
                    re, im = weights[allocation, word // 4, word % 4]
                    table_lines.append(pack([(re, 16), (im, 16)]))
        assert not np.array_equal(tables.w0, tables.w1)

        # Both FFT streams, four paths interleaved in bit-reversed order
        for j in range(nsym):
            left = spectrum[j, 0:4].transpose(1, 0, 2).reshape(-1, 2)
            right = spectrum[j, 4:8].transpose(1, 0, 2).reshape(-1, 2)
            beat_lines += [(pack_complex(a) << 36) | pack_complex(b) for a, b in zip(left, right)]

        # Expected channel beats from the model
        processed = mode == NORMAL and event not in (FIRST_AFTER_RESET, AFTER_CONTROL_RESET)
        for channel in range(2):
            starts[channel].append(len(expected[channel]))
        if processed:
            if kind == 'scenario':
                outputs = record['outputs']
            else:
                record = {}
                chain.run_slot_b(record, natural, tables, nsym)
                outputs = record['outputs']
            channels = expected_beats(index, outputs, alloc_map, tags, nsym)
            check_slot(index, kind, alloc_map, outputs)
            for channel in range(2):
                expected[channel] += channels[channel]
        log(f'slot {index}: frame {frame} slot {slot} bank {bank3}, {nsym} symbols, mode {mode}, '
            f'event {event}, {int((alloc_map >= 0).sum())} RBs, half bands {half_bands(alloc_map)}, '
            f'{len(expected[0]) - starts[0][-1]} beats per channel')
        bank3, bank2 = (bank3 + 1) % 3, (bank2 + 1) % 2

    for channel in range(2):
        starts[channel].append(len(expected[channel]))
    write_lines(args.out / 'plan.hex', plan_lines, 8)
    write_lines(args.out / 'tags.hex', tag_lines, 7)
    write_lines(args.out / 'beats.hex', beat_lines, 18)
    write_lines(args.out / 'tables.hex', table_lines, 8)
    for channel in range(2):
        write_lines(args.out / f'expected{channel}.hex', expected[channel], 21)
        write_lines(args.out / f'starts{channel}.hex', starts[channel], 8)
    write_lines(args.out / 'counts.hex', [len(plan_lines), len(tag_lines), len(beat_lines),
                                          len(expected[0]), len(expected[1])], 8)
    log(f'{len(beat_lines)} FFT beats, {len(expected[0])} and {len(expected[1])} expected beats '
        f'in {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())

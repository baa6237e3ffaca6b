# Path power meter tests

import numpy as np
import pytest

from ulc import chain, traffic
from ulc.frontend import remove_cp
from ulc.link import side_paths
from ulc.meter import COUNT_MAX, SideMeter, symbol_totals

QUIET = [0] * 4


def constant_symbol(i, q, paths=4):
    samples = np.zeros((paths, 2048, 2), dtype=np.int64)
    samples[..., 0] = i
    samples[..., 1] = q
    return samples


def python_totals(path_samples, threshold):
    # Sums with Python integers, one sample at a time
    energy = overloads = 0
    for i, q in path_samples.tolist():
        energy += i * i + q * q
        overloads += abs(i) >= threshold or abs(q) >= threshold
    return energy, overloads


def test_full_scale(note):
    energy, overloads = symbol_totals(constant_symbol(-32768, -32768))
    note(f'every part -32768: E = {energy.tolist()}, overloads {overloads.tolist()}')
    assert energy.tolist() == [2**42] * 4
    assert overloads.tolist() == [2048] * 4

    # Follow a quiet symbol, so k = 0 takes the step rather than the load
    gauge = SideMeter()
    gauge.symbol_end(QUIET, QUIET, True, 0)
    gauge.symbol_end(energy, overloads, True, 0)
    note(f'readings at k = 0: {gauge.readings()}')
    assert gauge.readings() == [2**31] * 4
    assert gauge.state == [2**49] * 4


def test_threshold_edges(note):
    samples = np.zeros((2048, 2), dtype=np.int64)
    samples[0] = (32767, 0)
    samples[1] = (0, -32768)
    samples[2] = (-32767, 5)
    samples[3] = (32766, -32766)
    samples[4] = (1, -1)
    energy = 2 * 32767**2 + 32768**2 + 25 + 2 * 32766**2 + 2
    expected = {0x7FFF: 3, 0x8000: 1, 0x8001: 0, 0x7FFE: 4, 1: 5, 2: 4, 0: 2048, 0xFFFF: 0}
    for threshold, count in expected.items():
        found = symbol_totals(samples, threshold)
        note(f'threshold 0x{threshold:04X}: {int(found[1])} overloads')
        assert (int(found[0]), int(found[1])) == (energy, count)
    assert symbol_totals(samples) == (energy, 3)


def test_exact_sums(rng, note):
    samples = rng.integers(-32768, 32768, (3, 4, 2048, 2))
    samples[0, 1] = -32768
    samples[1, 2] = rng.integers(-40, 40, (2048, 2))
    energy, overloads = symbol_totals(samples, 30000)
    note(f'12 random symbols against Python integers, largest E {int(energy.max())}')
    assert energy.shape == overloads.shape == (3, 4)
    for symbol in range(3):
        for path in range(4):
            assert (int(energy[symbol, path]), int(overloads[symbol, path])) == \
                python_totals(samples[symbol, path], 30000)


def test_refused_inputs():
    with pytest.raises(ValueError):
        symbol_totals(constant_symbol(32768, 0))
    with pytest.raises(ValueError):
        symbol_totals(np.zeros((4, 2047, 2), dtype=np.int64))
    with pytest.raises(ValueError):
        symbol_totals(constant_symbol(0, 0), 0x10000)
    gauge = SideMeter()
    with pytest.raises(ValueError):
        gauge.symbol_end(QUIET, QUIET, True, 8)
    with pytest.raises(ValueError):
        gauge.symbol_end([2**42 + 1, 0, 0, 0], QUIET, True, 4)
    with pytest.raises(ValueError):
        gauge.symbol_end(QUIET, [2049, 0, 0, 0], True, 4)
    with pytest.raises(ValueError):
        gauge.symbol_end([0] * 5, [0] * 5, True, 4)


def test_load_on_first(note):
    gauge = SideMeter()
    gauge.symbol_end([1000 << 11, 0, 5, 2**42], QUIET, True, 7)
    note(f'first symbol at k = 7 loads: state {gauge.state}')
    assert gauge.state == [1000 << 18, 0, 5 << 7, 2**49]
    assert gauge.readings() == [1000, 0, 0, 2**31]

    # Step the state by 2^-k of the change afterwards
    gauge.symbol_end([2000 << 11, 0, 5, 0], QUIET, True, 3)
    assert gauge.state == [(1000 << 18) + (1000 << 15), 0, 5 << 7, 2**49 - 2**46]

    # Load again after a clear, but only at a measured symbol
    gauge.symbol_end(QUIET, QUIET, True, 3, clear=True)
    assert gauge.state == [0] * 4 and gauge.empty
    gauge.symbol_end([7 << 11] * 4, QUIET, False, 3)
    assert gauge.state == [0] * 4 and gauge.empty
    gauge.symbol_end([7 << 11] * 4, QUIET, True, 3)
    assert gauge.readings() == [7] * 4 and not gauge.empty


def test_floor_of_negative_difference(note):
    gauge = SideMeter()
    gauge.symbol_end([1000] * 4, QUIET, True, 7)
    gauge.symbol_end([1001] * 4, QUIET, True, 7)
    assert gauge.state == [128001] * 4

    # Floor -128001 / 8, where truncation toward zero would leave 112001
    gauge.symbol_end([0] * 4, QUIET, True, 3)
    note(f'after (M - S) = -128001 at k = 3: state {gauge.state[0]}')
    assert gauge.state == [112000] * 4

    # Move S by -1 for a difference of -1 at k = 7
    gauge.symbol_end([875] * 4, QUIET, True, 7)
    assert gauge.state == [112000] * 4
    gauge.symbol_end([876] * 4, QUIET, True, 7)
    gauge.symbol_end([875] * 4, QUIET, True, 7)
    note(f'after (M - S) = -1 at k = 7: state {gauge.state[0]}')
    assert gauge.state == [112000] * 4


def test_reading_truncates(note):
    gauge = SideMeter()
    gauge.symbol_end([(1 << 11) - 1, 1 << 11, 3 << 10, 0], QUIET, True, 0)
    note(f'readings of means 0.9995, 1, 1.5 and 0: {gauge.readings()}')
    assert gauge.readings() == [0, 1, 1, 0]
    assert gauge.state[2] == 3 << 17


def test_overload_saturation(note):
    gauge = SideMeter()
    gauge.overload_counts = [COUNT_MAX - 10, COUNT_MAX, 0, 7]
    gauge.symbol_count = COUNT_MAX - 1
    gauge.symbol_end(QUIET, [20, 1, 2048, 0], True, 4)
    note(f'counts near 2^32 - 1 after one symbol: {gauge.overload_counts}, symbols {gauge.symbol_count}')
    assert gauge.overload_counts == [COUNT_MAX, COUNT_MAX, 2048, 7]
    assert gauge.symbol_count == COUNT_MAX
    gauge.symbol_end(QUIET, [2048] * 4, True, 4)
    assert gauge.overload_counts == [COUNT_MAX, COUNT_MAX, 4096, 2055]
    assert gauge.symbol_count == COUNT_MAX

    # The snapshot copies the saturated counts and restarts them
    words = gauge.symbol_end(QUIET, [1, 2, 3, 4], True, 4, snapshot=True)
    assert words[4:] == [COUNT_MAX, COUNT_MAX, 4099, 2059, COUNT_MAX]
    assert gauge.overload_counts == [0] * 4 and gauge.symbol_count == 0


def test_snapshot_then_clear(note):
    gauge = SideMeter()
    gauge.symbol_end([100 << 11] * 4, [1, 0, 0, 0], True, 1)
    assert gauge.symbol_end(QUIET, QUIET, False, 1) is None

    # Update with the symbol, copy, restart the counts, then clear
    words = gauge.symbol_end([300 << 11] * 4, [2, 3, 0, 2048], True, 1, snapshot=True, clear=True)
    note(f'snapshot and clear at one symbol end: {words}')
    assert words == [200] * 4 + [3, 3, 0, 2048] + [2]
    assert gauge.words == words
    assert gauge.state == [0] * 4 and gauge.empty
    assert gauge.overload_counts == [0] * 4 and gauge.symbol_count == 0

    # The words hold until the next snapshot, and the next measured symbol loads
    gauge.symbol_end([50 << 11] * 4, [1] * 4, True, 1)
    assert gauge.words == words and gauge.readings() == [50] * 4
    words = gauge.symbol_end(QUIET, QUIET, False, 1, snapshot=True)
    assert words == [50] * 4 + [1] * 4 + [1]

    # Clear alone keeps the counts and the words
    gauge.symbol_end([60 << 11] * 4, [2] * 4, True, 1, clear=True)
    assert gauge.words == words
    assert gauge.overload_counts == [2] * 4 and gauge.symbol_count == 1
    assert gauge.readings() == [0] * 4 and gauge.empty


def test_snapshot_of_unmeasured_symbol(note):
    gauge = SideMeter()
    gauge.symbol_end([80 << 11] * 4, [5] * 4, True, 4)
    words = gauge.symbol_end([2**42] * 4, [2048] * 4, False, 0, snapshot=True)
    note(f'lost symbol with a snapshot: {words}')
    assert words == [80] * 4 + [5] * 4 + [1]


def test_reset(note):
    gauge = SideMeter()
    gauge.symbol_end([90 << 11] * 4, [3] * 4, True, 4, snapshot=True)
    gauge.symbol_end([10 << 11] * 4, [3] * 4, True, 4)
    gauge.reset()
    note('datapath reset after a snapshot and two symbols')
    assert gauge.state == [0] * 4 and gauge.empty
    assert gauge.overload_counts == [0] * 4 and gauge.symbol_count == 0
    assert gauge.words == [0] * 9
    assert gauge.symbol_end(QUIET, QUIET, False, 4, snapshot=True) == [0] * 9
    gauge.symbol_end([33 << 11] * 4, QUIET, True, 7)
    assert gauge.readings() == [33] * 4


def test_lost_symbol_changes_nothing(note):
    gauge = SideMeter()
    gauge.symbol_end([123 << 11, 0, 1, 2], [4, 0, 0, 1], True, 2)
    before = (list(gauge.state), list(gauge.overload_counts), gauge.symbol_count, list(gauge.words))
    for shift in range(8):
        gauge.symbol_end([2**42] * 4, [2048] * 4, False, shift)
    note(f'eight lost symbols at full scale: state {gauge.state}')
    assert (gauge.state, gauge.overload_counts, gauge.symbol_count, gauge.words) == before
    assert not gauge.empty


def expected_record(record, threshold):
    # Recompute each symbol's sums from the slot samples the front end took
    symbols = remove_cp(record['samples'], record['ext_cp'])
    rows = []
    for j, tag in enumerate(record['tags']):
        row = {}
        for side in range(2):
            sums = [python_totals(symbols[j, path], threshold) for path in side_paths(side)]
            row[side] = dict(energy=[s[0] for s in sums], overloads=[s[1] for s in sums],
                             measured=not (tag.lost_l, tag.lost_r)[side])
        rows.append(row)
    return rows


def check_chain(scenario, result, note):
    config = scenario.config
    meters = [SideMeter(), SideMeter()]
    measured = 0
    for record in result.slots:
        expected = expected_record(record, config['meter_threshold'])
        assert record['meter'] == expected, record['index']

        # Replay the running readings with no snapshot
        for j, row in enumerate(record['meter']):
            for side in range(2):
                meters[side].symbol_end(row[side]['energy'], row[side]['overloads'],
                                        row[side]['measured'], config['meter_shift'])
                measured += row[side]['measured']
            assert record['meter_readings'][j] == {side: meters[side].readings() for side in range(2)}
    assert [m.state for m in result.meters] == [m.state for m in meters]
    readings = {side: meters[side].readings() for side in range(2)}
    note(f'{len(result.slots)} slots, {measured} measured side symbols, last readings {readings}')
    return readings


@pytest.mark.parametrize('variant, ext_cp', (('A', False), ('B', False), ('A', True), ('B', True)),
                         ids=('a_normal_cp', 'b_normal_cp', 'a_extended_cp', 'b_extended_cp'))
def test_chain_record(variant, ext_cp, note):
    scenario = traffic.load('short_two_layer', variant=variant, slots=2, ext_cp=ext_cp)
    result = chain.run(scenario, variant, keep=False)
    check_chain(scenario, result, note)
    assert all(len(record['meter']) == (6 if ext_cp else 7) for record in result.slots)
    assert all(row[side]['measured'] for record in result.slots
               for row in record['meter'] for side in range(2))


def test_chain_lost_side(note):
    scenario = traffic.load('side_loss', slots=4)
    result = chain.run_variant_a(scenario, keep=False)
    check_chain(scenario, result, note)

    # Side R drops 5000 samples into slot 1 and rejoins at slot 3
    lost = [[j for j, row in enumerate(record['meter']) if not row[1]['measured']]
            for record in result.slots]
    note(f'side R unmeasured symbols per slot: {lost}')
    assert lost == [[], [2, 3, 4, 5, 6], list(range(7)), []]
    assert all(row[0]['measured'] for record in result.slots for row in record['meter'])
    held = result.slots[1]['meter_readings'][1][1]
    during = result.slots[1]['meter_readings'][2:] + result.slots[2]['meter_readings']
    assert all(readings[1] == held for readings in during)
    assert result.slots[3]['meter_readings'][0][1] != held


def test_chain_path_offset_and_clip(note):
    plain = traffic.load('short_two_layer', slots=1)
    changed = traffic.load('short_two_layer', slots=1, path_offset_db=[0.0] * 5 + [-20.0, 0.0, 0.0],
                           path_clip=[32767, 32767, 900] + [32767] * 5, meter_threshold=900,
                           meter_shift=0)
    assert changed.samples[0][2].min() == -901 and changed.samples[0][2].max() == 900
    first = chain.run_variant_a(plain, keep=False).slots[0]
    second = chain.run_variant_a(changed, keep=False)
    readings = check_chain(changed, second, note)
    record = second.slots[0]

    # Path 5 is side R path 1, path 2 is side L path 2
    ratio = [row[1]['energy'][1] / old[1]['energy'][1] for row, old in zip(record['meter'], first['meter'])]
    note(f'path 5 energy against the plain case: {[f"{10 * np.log10(r):.3f}" for r in ratio]} dB, '
         f'path 2 overloads {[row[0]["overloads"][2] for row in record["meter"]]}')
    assert all(abs(10 * np.log10(r) + 20) < 0.05 for r in ratio)
    assert all(row[0]['overloads'][2] > 0 for row in record['meter'])
    assert [row[1]['energy'][0] for row in record['meter']] == [row[1]['energy'][0] for row in first['meter']]
    assert readings[0][2] < readings[0][1]

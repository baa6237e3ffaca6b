# End-to-end chain tests

import numpy as np
import pytest

from ulc import chain, reference, traffic
from ulc.arith import rshift
from ulc.ethernet import check_frame
from ulc.framing import decompress, parse_payload
from ulc.frontend import remove_cp, shift_gain

VALUE_LIMIT = 0.01


def frames(result, port):
    return [parse_payload(check_frame(frame)) for frame in result.ports[port]]


def relative_error(pairs):
    error = power = 0.0
    for model, exact in pairs:
        error += np.sum(np.abs(model - exact) ** 2)
        power += np.sum(np.abs(exact) ** 2)
    return np.sqrt(error / power)


def as_complex(values):
    return values[..., 0] + 1j * values[..., 1]


def test_seeded_traffic(note):
    first = traffic.load('short_two_layer')
    second = traffic.load('short_two_layer')
    note(f'{len(first.samples)} slots and {sum(map(len, first.messages))} DU frames generated twice')
    assert all(np.array_equal(a, b) for a, b in zip(first.samples, second.samples))
    assert first.messages == second.messages
    other = traffic.load('short_two_layer', seed=8)
    assert not np.array_equal(first.samples[0], other.samples[0])


def test_unknown_scenario_key(note):
    note('a misspelt key is refused')
    with pytest.raises(ValueError, match='snr'):
        traffic.load('short_two_layer', snr=10)
    with pytest.raises(ValueError, match='angle'):
        traffic.generate({'ue': [{'first_rb': 0, 'rb_count': 1, 'angle': 3.0}]})


@pytest.fixture(scope='module')
def short_a():
    scenario = traffic.load('short_two_layer')
    return scenario, chain.run_variant_a(scenario)


@pytest.fixture(scope='module')
def short_b():
    scenario = traffic.load('short_two_layer', variant='B', slots=2)
    return scenario, chain.run_variant_b(scenario)


def test_variant_a_frames(short_a, note):
    scenario, result = short_a
    sent = frames(result, 0)
    note(f'{len(sent)} frames on port 0, {len(result.ports[1])} on port 1')
    assert len(sent) == 3 * 6 * 4 and not result.ports[1]

    # Expect data symbols in order, then half band, then stream
    expected = [(record['time'].frame, record['time'].slot, j, half, stream)
                for record in result.slots for j in (0, 1, 2, 4, 5, 6)
                for half in range(2) for stream in range(2)]
    found = [(f['frame'], f['slot'], f['sym'], f['half'], f['stream']) for f in sent]
    assert found == expected
    assert [f['sequence'] for f in sent] == list(range(len(sent)))
    assert all(f['variant_b'] == 0 and f['status'] == 0 for f in sent)


def test_variant_a_values(short_a, note):
    scenario, result = short_a
    float_slots = reference.run_reference(scenario, result)
    sent = iter(frames(result, 0))
    pairs = []
    for record, exact in zip(result.slots, float_slots):
        allocated = np.repeat(record['alloc_map'] >= 0, 12)
        for j in sorted(record['equalized']):
            for half in range(2):
                band = slice(600 * half, 600 * half + 600)
                for stream in range(2):
                    values = as_complex(decompress(next(sent))) / 4096
                    keep = allocated[band]
                    pairs.append((values[keep], exact['equalized'][j][stream, band][keep]))
    error = relative_error(pairs)
    note(f'decompressed layers against the double receiver: {100 * error:.3f} % RMS')
    assert error < VALUE_LIMIT


def test_variant_a_boundaries(short_a, note):
    scenario, result = short_a
    record = result.slots[-1]
    note('every unit boundary is kept for the last slot')
    for key in ('frontend', 'fft', 'combined', 'records', 'covariance', 'weights',
                'equalized', 'compressed'):
        assert key in record
    assert record['frontend'].shape == (7, 8, 2048, 2)
    assert record['fft'].shape == (7, 8, 2048, 2)
    assert len(record['records']) == 65
    assert set(record['weights']) == set(np.flatnonzero(record['alloc_map'] >= 0))

    # Smoothing carries over, so the covariance used is not the new estimate alone
    smoothed = [rb for rb, h, r_new in record['records']
                if not np.array_equal(record['covariance'][rb], r_new)]
    note(f'{len(smoothed)} of 65 RBs use a smoothed covariance in slot 2')
    assert len(smoothed) > 60
    first = result.slots[0]
    assert all(np.array_equal(first['covariance'][rb], r_new) for rb, h, r_new in first['records'])


def test_variant_b_frames(short_b, note):
    scenario, result = short_b
    for port in range(2):
        sent = frames(result, port)
        note(f'port {port}: {len(sent)} frames')
        assert len(sent) == 2 * 7 * 4
        expected = [(record['time'].slot, j, half, stream) for record in result.slots
                    for j in range(7) for half in range(2) for stream in range(2)]
        assert [(f['slot'], f['sym'], f['half'], f['stream']) for f in sent] == expected
        assert [f['sequence'] for f in sent] == list(range(len(sent)))
        assert all(f['variant_b'] == 1 for f in sent)


def test_variant_b_values(short_b, note):
    scenario, result = short_b
    float_slots = reference.run_reference(scenario, result)
    for port in range(2):
        sent = iter(frames(result, port))
        pairs = []
        for record, exact in zip(result.slots, float_slots):
            allocated = np.repeat(record['alloc_map'] >= 0, 12)
            for j in range(7):
                for half in range(2):
                    band = slice(600 * half, 600 * half + 600)
                    for stream in range(2):
                        values = as_complex(decompress(next(sent)))
                        keep = allocated[band]
                        pairs.append((values[keep], exact['beams'][j][2 * port + stream, band][keep]))
        error = relative_error(pairs)
        note(f'port {port} beams against the double receiver: {100 * error:.3f} % RMS')
        assert error < VALUE_LIMIT


def test_frame_wrap(note):
    scenario = traffic.load('frame_wrap_changing_allocations')
    result = chain.run_variant_a(scenario)
    sent = frames(result, 0)
    note(f'{len(sent)} frames, counters {result.counters}')

    # Each slot carries its own allocation, and slot 1 of frame 0 has none
    for record, allocations in zip(result.slots, scenario.allocations):
        time = record['time']
        expected = np.full(100, -1)
        for a, (first_rb, rb_count, _, _) in enumerate(allocations):
            expected[first_rb:first_rb + rb_count] = a
        if (time.frame, time.slot) == (0, 1):
            expected[:] = -1
        assert np.array_equal(record['alloc_map'], expected)
        halves = [h for h in range(2) if (expected[50 * h:50 * h + 50] >= 0).any()]
        mine = [f for f in sent if (f['frame'], f['slot']) == (time.frame, time.slot)]
        assert len(mine) == 6 * 2 * len(halves)
        assert sorted({f['half'] for f in mine}) == halves
    assert [(r['time'].frame, r['time'].slot) for r in result.slots] == \
        [(1023, 17), (1023, 18), (1023, 19), (0, 0), (0, 1), (0, 2)]
    assert result.counters['missing_tables'] == 1 and result.counters['accepted'] == 5


def test_message_faults(note):
    scenario = traffic.load('message_faults')
    result = chain.run_variant_a(scenario)
    note(f'counters {result.counters}')
    with_frames = sorted({f['slot'] for f in frames(result, 0)})
    assert with_frames == [0, 3, 6]
    expected = dict(accepted=3, early=2, late=2, malformed=3, dropped_fragments=2,
                    duplicate=2, missing_tables=4, fcs_errors_port0=1)
    assert {key: result.counters.get(key, 0) for key in expected} == expected


def test_side_loss(note):
    scenario = traffic.load('side_loss')
    result = chain.run_variant_a(scenario)
    status = {(f['slot'], f['sym']): f['status'] for f in frames(result, 0)}
    note('status per slot: ' + ' '.join(
        f'{s}:' + ''.join(str(status[(s, j)]) for j in (0, 1, 2, 4, 5, 6)) for s in range(5)))
    assert [status[(0, j)] for j in (0, 1, 2, 4, 5, 6)] == [0] * 6
    assert [status[(1, j)] for j in (0, 1, 2, 4, 5, 6)] == [4, 4, 6, 6, 6, 6]
    assert [status[(2, j)] for j in (0, 1, 2, 4, 5, 6)] == [6] * 6
    assert [status[(3, j)] for j in (0, 1, 2, 4, 5, 6)] == [0] * 6
    assert [status[(4, j)] for j in (0, 1, 2, 4, 5, 6)] == [0] * 6

    # Side R reads as zeros while it is lost
    samples = result.slots[1]['samples']
    assert not samples[4:, 5000:].any() and samples[4:, :5000].any()
    assert not result.slots[2]['samples'][4:].any()
    assert result.slots[3]['samples'][4:].any()
    assert result.counters['cov_skipped'] == 2
    assert result.counters['side_R_lost'] == 1 and result.counters['side_R_joined'] == 1


def test_extended_cp(note):
    scenario = traffic.load('short_two_layer', ext_cp=True, slots=2)
    result = chain.run_variant_a(scenario)
    sent = frames(result, 0)
    note(f'extended CP: {len(sent)} frames, symbols {sorted({f["sym"] for f in sent})}')
    assert len(sent) == 2 * 5 * 4
    assert sorted({f['sym'] for f in sent}) == [0, 1, 3, 4, 5]
    assert all(f['ext_cp'] == 1 for f in sent)

    # Compare the last slot with the double receiver
    exact = reference.run_reference(scenario, result)[-1]['equalized']
    record = result.slots[-1]
    allocated = np.repeat(record['alloc_map'] >= 0, 12)
    pairs = [(as_complex(record['equalized'][j])[:, allocated] / 4096, exact[j][:, allocated])
             for j in record['equalized']]
    error = relative_error(pairs)
    note(f'equalizer output against the double receiver: {100 * error:.3f} % RMS')
    assert error < VALUE_LIMIT


def layer_sinr_db(record, sent, values):
    # Per-layer SINR of equalized values against the sent symbols, data REs only
    allocated = np.repeat(record['alloc_map'] >= 0, 12)
    signal = error = 0.0
    for j, x in values.items():
        truth = sent[j][:, allocated]
        signal += np.sum(np.abs(truth) ** 2)
        error += np.sum(np.abs(x[:, allocated] - truth) ** 2)
    return 10 * np.log10(signal / error)


@pytest.mark.parametrize('first_ext', (False, True), ids=('to_extended', 'to_normal'))
@pytest.mark.parametrize('variant', ('A', 'B'))
def test_cp_change(first_ext, variant, note):
    # Change the CP mode at scenario slot 2 of 4
    change = [{'slot': 2, 'ext_cp': not first_ext}]
    scenario = traffic.load('short_two_layer', variant=variant, slots=4, ext_cp=first_ext, cp_changes=change)
    steady = traffic.load('short_two_layer', variant=variant, slots=4, ext_cp=first_ext)
    modes = [first_ext, first_ext, not first_ext, not first_ext]
    assert scenario.modes == modes
    run = chain.run_variant_a if variant == 'A' else chain.run_variant_b
    result = run(scenario)
    constant = run(steady)

    # Slots before the change are exactly those of the constant-mode run
    for index in range(2):
        assert np.array_equal(scenario.samples[index], steady.samples[index])
        assert scenario.messages[index] == steady.messages[index]
    count = sum(1 for frame in frames(constant, 0) if frame['slot'] < 2)
    assert count > 0 and result.ports[0][:count] == constant.ports[0][:count]

    # Each slot sends its own mode's symbols with its own mode bit
    sent = frames(result, 0)
    for record, ext_cp in zip(result.slots, modes):
        mine = [f for f in sent if f['slot'] == record['time'].slot]
        symbols = sorted({f['sym'] for f in mine})
        data = [j for j in range(6 if ext_cp else 7) if variant == 'B' or j != (2 if ext_cp else 3)]
        note(f'slot {record["time"].slot}: {"extended" if ext_cp else "normal"} CP, symbols {symbols}')
        assert record['ext_cp'] == ext_cp
        assert symbols == data and len(mine) == 4 * len(data)
        assert all(f['ext_cp'] == int(ext_cp) for f in mine)
        assert all(tag.ext_cp == ext_cp for tag in record['tags'])
    assert [f['sequence'] for f in sent] == list(range(len(sent)))
    if variant == 'B':
        return

    # The reference takes each slot's mode, and both receivers recover the
    # sent symbols in the first slot of the new mode
    float_slots = reference.run_reference(scenario, result)
    record = result.slots[2]
    model = {j: as_complex(x) / 4096 for j, x in record['equalized'].items()}
    exact = float_slots[2]['equalized']
    assert sorted(model) == sorted(exact)
    allocated = np.repeat(record['alloc_map'] >= 0, 12)
    error = relative_error([(model[j][:, allocated], exact[j][:, allocated]) for j in model])
    model_db = layer_sinr_db(record, scenario.symbols[2], model)
    exact_db = layer_sinr_db(record, scenario.symbols[2], exact)
    note(f'slot 2 against the double receiver {100 * error:.3f} % RMS, SINR {model_db:.2f} dB and '
         f'{exact_db:.2f} dB in double precision')
    assert error < VALUE_LIMIT
    assert model_db > 10.0 and exact_db - model_db < 0.5


def test_cp_change_refused(note):
    note('a change in the first slot, past the last or to the mode in use is refused')
    for change in ({'slot': 0, 'ext_cp': True}, {'slot': 3, 'ext_cp': True}, {'slot': 1, 'ext_cp': False}):
        with pytest.raises(ValueError, match='cp_changes'):
            traffic.load('short_two_layer', cp_changes=[change])
    with pytest.raises(ValueError, match='cp_changes'):
        traffic.load('short_two_layer', cp_changes=[{'slot': 1, 'ext_cp': True, 'symbol': 2}])
    plain = traffic.load('short_two_layer')
    empty = traffic.load('short_two_layer', cp_changes=[])
    assert plain.modes == empty.modes == [False] * 3
    assert all(np.array_equal(a, b) for a, b in zip(plain.samples, empty.samples))


GAINS_AFTER = [0x1000, 0x1800, 0x2000, 0x2800, 0x3000, 0x3800, 0x4000, 0x4800]


@pytest.mark.parametrize('variant', ('A', 'B'))
def test_gain_change(variant, note):
    # New path gains from scenario slot 1 of 3
    change = [{'slot': 1, 'gains': GAINS_AFTER}]
    scenario = traffic.load('short_two_layer', variant=variant, gain_changes=change)
    steady = traffic.load('short_two_layer', variant=variant)
    assert scenario.gains == [[16384] * 8, GAINS_AFTER, GAINS_AFTER]
    run = chain.run_variant_a if variant == 'A' else chain.run_variant_b
    result = run(scenario)
    constant = run(steady)

    # Slot 0 is exactly that of the constant run, and every slot's front end uses its own gains
    count = sum(1 for frame in frames(constant, 0) if frame['slot'] == 0)
    assert count > 0 and result.ports[0][:count] == constant.ports[0][:count]
    for record, gains in zip(result.slots, scenario.gains):
        z = shift_gain(remove_cp(record['samples'], record['ext_cp']), gains)
        assert np.array_equal(record['frontend'], z)
    changed = sum(1 for a, b in zip(result.ports[0][count:], constant.ports[0][count:]) if a != b)
    note(f'variant {variant}: {count} frames of slot 0 as before, {changed} later frames changed')
    assert changed == len(result.ports[0]) - count


def test_smoothing_change(note):
    # Shift 3 in slots 0 and 1 and shift 1 from slot 2, same allocations in every slot
    scenario = traffic.load('short_two_layer', slots=4, smoothing_changes=[{'slot': 2, 'smoothing_shift': 1}])
    steady = traffic.load('short_two_layer', slots=4)
    assert scenario.smoothing == [3, 3, 1, 1]
    result = chain.run_variant_a(scenario)
    constant = chain.run_variant_a(steady)
    for index in range(2):
        assert all(np.array_equal(result.slots[index]['covariance'][rb], constant.slots[index]['covariance'][rb])
                   for rb in constant.slots[index]['covariance'])

    # Every RB of slot 2 smooths its slot 1 state with the new shift
    before = result.slots[1]['covariance']
    smoothed = 0
    for rb, _, r_new in result.slots[2]['records']:
        want = before[rb] + rshift(np.asarray(r_new, dtype=np.int64) - before[rb], 1)
        assert np.array_equal(result.slots[2]['covariance'][rb], want)
        smoothed += 1
    note(f'{smoothed} RBs of slot 2 smoothed with shift 1')
    assert smoothed == 65


def test_setting_changes_refused(note):
    note('gains, shifts and offsets that the registers cannot hold are refused')
    with pytest.raises(ValueError, match='gain_changes'):
        traffic.load('short_two_layer', gain_changes=[{'slot': 1, 'gains': [0x10000] * 8}])
    with pytest.raises(ValueError, match='gain_changes'):
        traffic.load('short_two_layer', gain_changes=[{'slot': 0, 'gains': [0x1000] * 8}])
    with pytest.raises(ValueError, match='smoothing_changes'):
        traffic.load('short_two_layer', smoothing_changes=[{'slot': 1, 'smoothing_shift': 0}])
    with pytest.raises(ValueError, match='link_loss'):
        traffic.load('short_two_layer', link_loss=[{'side': 0, 'drop_slot': 1, 'rejoin_slot': 2, 'offset': 1024}])


def stream(scenario, side):
    # One side's transceiver samples over the whole scenario
    return np.concatenate([samples[4 * side:4 * side + 4] for samples in scenario.samples], axis=1)


def test_join_offset_below_origin(note):
    # Side L lost in slot 0 and joined at LINK_L_OFFSET 31, 33 samples before slot 1
    loss = [{'side': 0, 'drop_slot': 0, 'drop_sample': 2280, 'rejoin_slot': 0, 'rejoin_sample': 15327,
             'offset': 31}]
    scenario = traffic.load('short_two_layer', link_loss=loss)
    result = chain.run_variant_a(scenario)
    sent = stream(scenario, 0)

    # From the join on, front end sample n takes transceiver sample n + 33
    first = result.slots[0]['samples'][:4]
    assert np.array_equal(first[:, 15327:], sent[:, 15360:15393])
    assert not first[:, 2280:15327].any()
    for index in (1, 2):
        samples = result.slots[index]['samples']
        start = index * 15360 + 33
        assert np.array_equal(samples[:4, :sent.shape[1] - start], sent[:, start:start + 15360])
        assert np.array_equal(samples[4:], scenario.samples[index][4:])
    assert not result.slots[2]['samples'][:4, 15327:].any()

    # The last symbol of slot 0 is lost, slot 1 is clean
    status = {(f['slot'], f['sym']): f['status'] for f in frames(result, 0)}
    note('status of slots 0 and 1: ' + ' '.join(f'{s}:' + ''.join(str(status[(s, j)]) for j in (0, 1, 2, 4, 5, 6))
                                                for s in range(2)))
    assert [status[(0, j)] for j in (0, 1, 2, 4, 5, 6)] == [4, 5, 5, 5, 5, 5]
    assert [status[(1, j)] for j in (0, 1, 2, 4, 5, 6)] == [0] * 6
    assert result.counters['cov_skipped'] == 1


def test_join_offset_above_origin(note):
    # Side L lost in slot 0 and joined at LINK_L_OFFSET 90, 26 samples into slot 1
    loss = [{'side': 0, 'drop_slot': 0, 'drop_sample': 2280, 'rejoin_slot': 1, 'rejoin_sample': 26, 'offset': 90}]
    scenario = traffic.load('short_two_layer', link_loss=loss)
    result = chain.run_variant_a(scenario)
    sent = stream(scenario, 0)
    joined = result.slots[1]['samples'][:4]
    assert not joined[:, :26].any()
    assert np.array_equal(joined[:, 26:], sent[:, 15360:2 * 15360 - 26])
    assert np.array_equal(result.slots[2]['samples'][:4], sent[:, 2 * 15360 - 26:3 * 15360 - 26])

    # Symbol 0 of slot 1 is lost, and slot 1 skips its update
    status = {(f['slot'], f['sym']): f['status'] for f in frames(result, 0)}
    note('status of slots 1 and 2: ' + ' '.join(f'{s}:' + ''.join(str(status[(s, j)]) for j in (0, 1, 2, 4, 5, 6))
                                                for s in (1, 2)))
    assert [status[(1, j)] for j in (0, 1, 2, 4, 5, 6)] == [5, 4, 4, 4, 4, 4]
    assert [status[(2, j)] for j in (0, 1, 2, 4, 5, 6)] == [0] * 6
    assert result.counters['cov_skipped'] == 2

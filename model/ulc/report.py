# SINR, compression EVM and path power report

import argparse
import sys

import numpy as np

from . import chain, meter, reference, traffic
from .ethernet import check_frame
from .framing import decompress, parse_payload

SNR_POINTS = (0, 5, 10, 15, 20, 25)
SINR_MARGIN_DB = 0.5
EVM_LIMIT = 0.01
BEAM_SLOTS = 2
POWER_LIMIT_DB = 0.1
SINGLE_LEVELS_DB = tuple(range(0, -71, -5))
SLOW_SHIFT = 7
SLOW_LEVEL_DB = -70.0
STEP_DB = 2.0
POWER_SEED = 20261404
FULL_SCALE = 2.0 ** 31


def case_name(snr):
    return f'two_layer_interferer_snr{snr:02d}'


def to_complex(values):
    values = np.asarray(values, dtype=float)
    return values[..., 0] + 1j * values[..., 1]


def sinr_figures(scenario, result, float_slots):
    # Error against the sent symbols over every data RE of the measured slots
    first = scenario.config['settle_slots']
    signal = np.zeros(2)
    model_error = np.zeros(2)
    float_error = np.zeros(2)
    for record, float_record in zip(result.slots[first:], float_slots[first:]):
        sent = scenario.symbols[record['index']]
        allocated = np.repeat(record['alloc_map'] >= 0, 12)
        for j, x in record['equalized'].items():
            model = to_complex(x) / 4096
            estimate = float_record['equalized'][j]
            for layer in range(2):
                truth = sent[j, layer, allocated]
                signal[layer] += np.sum(np.abs(truth) ** 2)
                model_error[layer] += np.sum(np.abs(model[layer, allocated] - truth) ** 2)
                float_error[layer] += np.sum(np.abs(estimate[layer, allocated] - truth) ** 2)
    if not np.all(signal > 0):
        raise RuntimeError(f'{scenario.name}: no data resource elements measured')
    return 10 * np.log10(signal / model_error), 10 * np.log10(signal / float_error)


def compression_evm(result, first=0):
    # RMS reconstruction error over RMS of the compressed values, allocated RBs only
    error = power = 0.0
    for record in result.slots[first:]:
        allocated = record['alloc_map'] >= 0
        for (j, port), compressed in record['compressed'].items():
            streams = record['outputs'][j][port]
            for s, (exponents, mantissas) in enumerate(compressed):
                values = np.asarray(streams[s], dtype=float).reshape(100, 24)[allocated]
                rebuilt = (mantissas << exponents[:, None]).astype(float)[allocated]
                error += np.sum((rebuilt - values) ** 2)
                power += np.sum(values ** 2)
    if power == 0:
        raise RuntimeError('no compressed values measured')
    return np.sqrt(error / power)


def frame_values(result, port):
    # Decompressed values of every frame on a port, for cross-checks
    values = []
    for frame in result.ports[port]:
        values.append(decompress(parse_payload(check_frame(frame))))
    return values


def measure_point(snr, log=print, ext_cp=False):
    name = case_name(snr)
    mode = 'extended CP' if ext_cp else 'normal CP'
    scenario = traffic.load(name, ext_cp=ext_cp)
    log(f'report: {name}, {mode}, variant A, {scenario.config["slots"]} slots '
        f'({scenario.config["settle_slots"]} to settle)')
    result = chain.run_variant_a(scenario, keep=False, warmup=scenario.config['settle_slots'])
    float_slots = reference.run_reference(scenario, result)
    model_db, float_db = sinr_figures(scenario, result, float_slots)
    evm_a = compression_evm(result, scenario.config['settle_slots'])

    log(f'report: {name}, {mode}, variant B, {BEAM_SLOTS} slots')
    beam_scenario = traffic.load(name, variant='B', slots=BEAM_SLOTS, settle_slots=0, ext_cp=ext_cp)
    evm_b = compression_evm(chain.run_variant_b(beam_scenario, keep=False))
    return dict(snr=snr, ext_cp=ext_cp, model_db=model_db, float_db=float_db, evm_a=evm_a,
                evm_b=evm_b)


def cp_name(point):
    return 'extended' if point.get('ext_cp') else 'normal'


def misses(point):
    found = []
    where = f'{cp_name(point)} CP, SNR {point["snr"]} dB'
    for layer in range(2):
        gap = point['float_db'][layer] - point['model_db'][layer]
        if not abs(gap) <= SINR_MARGIN_DB:
            found.append(f'{where} layer {layer}: SINR gap {gap:.2f} dB')
    for variant in ('a', 'b'):
        if not point[f'evm_{variant}'] < EVM_LIMIT:
            found.append(f'{where} variant {variant.upper()}: '
                         f'compression EVM {100 * point[f"evm_{variant}"]:.3f} %')
    return found


def table(points):
    lines = ['| CP | Input SNR (dB) | Layer | Bit-exact SINR (dB) | Double SINR (dB) | Gap (dB) '
             '| EVM A (%) | EVM B (%) |',
             '|---|---|---|---|---|---|---|---|']
    for point in points:
        for layer in range(2):
            gap = point['float_db'][layer] - point['model_db'][layer]
            lines.append(f'| {cp_name(point)} | {point["snr"]} | {layer} '
                         f'| {point["model_db"][layer]:.2f} '
                         f'| {point["float_db"][layer]:.2f} | {gap:.3f} '
                         f'| {100 * point["evm_a"]:.3f} | {100 * point["evm_b"]:.3f} |')
    return '\n'.join(lines)


def rail_samples(rng, count):
    # Constant-envelope symbols at the rails, QPSK on the corners
    return rng.choice(np.array([-32768, 32767]), size=(count, meter.NFFT, 2))


def tone_samples(rng, level_db, count):
    # Constant-envelope symbols of random phase at a mean I^2 + Q^2 of level_db below full scale
    amplitude = np.sqrt(FULL_SCALE * 10 ** (level_db / 10))
    phase = rng.uniform(0, 2 * np.pi, size=(count, meter.NFFT))
    parts = np.stack([np.cos(phase), np.sin(phase)], axis=-1) * amplitude
    return np.clip(np.round(parts), -32768, 32767).astype(np.int64)


def noise_samples(rng, level_db, shape):
    # Gaussian symbols of mean I^2 + Q^2 at level_db below full scale
    sigma = np.sqrt(FULL_SCALE * 10 ** (level_db / 10) / 2)
    parts = rng.standard_normal(shape + (meter.NFFT, 2)) * sigma
    return np.clip(np.round(parts), -32768, 32767).astype(np.int64)


def float_power(samples):
    return np.mean(np.sum(np.asarray(samples, dtype=float) ** 2, axis=-1), axis=-1)


def error_db(reading, exact):
    if reading <= 0 or exact <= 0:
        return float('inf')
    return 10 * np.log10(reading / exact)


def power_single(log=print, totals=meter.symbol_totals, side_meter=meter.SideMeter):
    # One symbol per level on a k = 0 meter, four paths each, every reading against its own mean
    rng = np.random.default_rng(POWER_SEED)
    paths = meter.PATHS
    log(f'report: power, k = 0, one symbol per level, {SINGLE_LEVELS_DB[0]} to '
        f'{SINGLE_LEVELS_DB[-1]} dBFS')
    gauge = side_meter()
    rows = []
    for level in SINGLE_LEVELS_DB:
        samples = rail_samples(rng, paths) if level == 0 else tone_samples(rng, level, paths)
        energy, overloads = totals(samples)
        gauge.symbol_end(energy, overloads, True, 0)
        exact = float_power(samples)
        errors = [error_db(reading, mean) for reading, mean in zip(gauge.readings(), exact)]
        rows.append(dict(level=level, exact=exact, readings=gauge.readings(), errors=errors))
    worst = max(abs(e) for row in rows for e in row['errors'])
    return dict(rows=rows, worst=worst)


def power_filter(log=print, totals=meter.symbol_totals, side_meter=meter.SideMeter,
                 shift=SLOW_SHIFT, level=SLOW_LEVEL_DB, step=STEP_DB):
    # A steady level, then a step, each held 8 * 2^k symbols, against the filter in double precision
    rng = np.random.default_rng(POWER_SEED + 1)
    paths = meter.PATHS
    hold = 8 << shift
    gauge = side_meter()
    exact = None
    phases = []
    for name, phase_level in (('steady', level), ('step', level + step)):
        log(f'report: power, k = {shift}, {name} at {phase_level:.0f} dBFS, {hold} symbols')
        for first in range(0, hold, 128):
            block = noise_samples(rng, phase_level, (min(128, hold - first), paths))
            means = float_power(block)
            for symbol, mean in zip(block, means):
                energy, overloads = totals(symbol)
                gauge.symbol_end(energy, overloads, True, shift)

                # Same recursion in double precision on the exact means
                exact = mean.copy() if exact is None else exact + (mean - exact) / 2 ** shift
        errors = [error_db(reading, value) for reading, value in zip(gauge.readings(), exact)]
        phases.append(dict(name=name, level=phase_level, symbols=hold, exact=exact.copy(),
                           readings=gauge.readings(), errors=errors))
    worst = max(abs(e) for phase in phases for e in phase['errors'])
    return dict(shift=shift, phases=phases, worst=worst)


def power_misses(single, filtered):
    found = []
    if not single['worst'] <= POWER_LIMIT_DB:
        found.append(f'power, k = 0: worst single-symbol error {single["worst"]:.3f} dB')
    if not filtered['worst'] <= POWER_LIMIT_DB:
        found.append(f'power, k = {filtered["shift"]}: worst filter error {filtered["worst"]:.3f} dB')
    return found


def power_table(single, filtered):
    lines = ['| k | Input | Symbols | Double-precision mean (dBFS) | Worst reading error (dB) |',
             '|---|---|---|---|---|']
    for row in single['rows']:
        kind = 'rails' if row['level'] == 0 else f'tone {row["level"]} dBFS'
        lowest = 10 * np.log10(min(row['exact']) / FULL_SCALE)
        worst = max(row['errors'], key=abs)
        lines.append(f'| 0 | {kind} | 1 | {lowest:.2f} | {worst:+.4f} |')
    for phase in filtered['phases']:
        lowest = 10 * np.log10(min(phase['exact']) / FULL_SCALE)
        worst = max(phase['errors'], key=abs)
        lines.append(f'| {filtered["shift"]} | noise {phase["level"]:.0f} dBFS ({phase["name"]}) '
                     f'| {phase["symbols"]} | {lowest:.2f} | {worst:+.4f} |')
    lines.append('')
    lines.append(f'power: worst error {single["worst"]:.4f} dB at k = 0, '
                 f'{filtered["worst"]:.4f} dB at k = {filtered["shift"]}, limit {POWER_LIMIT_DB} dB')
    return '\n'.join(lines)


def log_progress(text):
    print(text, file=sys.stderr, flush=True)


def main(argv=None):
    parser = argparse.ArgumentParser(prog='python3 -m ulc.report')
    parser.add_argument('--snr', type=int, nargs='*', default=list(SNR_POINTS))
    parser.add_argument('--cp', choices=('normal', 'extended', 'both'), default='normal')
    parser.add_argument('--power', action='store_true', help='run the path power bars only')
    args = parser.parse_args(argv)
    modes = {'normal': [False], 'extended': [True], 'both': [False, True]}[args.cp]

    # Measure every point, then judge them together
    found = []
    if not args.power:
        points = [measure_point(snr, log_progress, ext_cp) for ext_cp in modes for snr in args.snr]
        print(table(points))
        found += [miss for point in points for miss in misses(point)]

    # Path power bars
    single = power_single(log_progress)
    filtered = power_filter(log_progress)
    print(power_table(single, filtered))
    found += power_misses(single, filtered)
    for miss in found:
        print(f'MISS {miss}')
    print('report: all targets met' if not found else f'report: {len(found)} targets missed')
    return 1 if found else 0


if __name__ == '__main__':
    sys.exit(main())

# SINR and compression EVM report

import argparse
import sys

import numpy as np

from . import chain, reference, traffic
from .ethernet import check_frame
from .framing import decompress, parse_payload

SNR_POINTS = (0, 5, 10, 15, 20, 25)
SINR_MARGIN_DB = 0.5
EVM_LIMIT = 0.01
BEAM_SLOTS = 2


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


def log_progress(text):
    print(text, file=sys.stderr, flush=True)


def main(argv=None):
    parser = argparse.ArgumentParser(prog='python3 -m ulc.report')
    parser.add_argument('--snr', type=int, nargs='*', default=list(SNR_POINTS))
    parser.add_argument('--cp', choices=('normal', 'extended', 'both'), default='normal')
    args = parser.parse_args(argv)
    modes = {'normal': [False], 'extended': [True], 'both': [False, True]}[args.cp]

    # Measure every point, then judge them together
    points = [measure_point(snr, log_progress, ext_cp) for ext_cp in modes for snr in args.snr]
    print(table(points))
    found = [miss for point in points for miss in misses(point)]
    for miss in found:
        print(f'MISS {miss}')
    print('report: all targets met' if not found else f'report: {len(found)} targets missed')
    return 1 if found else 0


if __name__ == '__main__':
    sys.exit(main())

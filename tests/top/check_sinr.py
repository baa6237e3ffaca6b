#!/usr/bin/env python3
# Per-layer SINR of the received frames

import argparse
import re
import sys
from pathlib import Path

import numpy as np

from ulc.framing import decompress, parse_payload

# Requirements: within 0.5 dB of a double-precision MMSE
MARGIN_DB = 0.5
SCALE = 4096


def read_frames(path):
    frames = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f'{path}: unparsed line: {line.strip()}')
            frames.append(bytes.fromhex(fields[2]))
    return frames


def received_values(frames, meta, nsym):
    # Place every frame's values by slot, symbol, stream and half band
    values = np.full((len(meta), nsym, 2, 1200), np.nan, dtype=complex)
    position = {(int(frame), int(slot)): n for n, (_, _, frame, slot) in enumerate(meta)}
    for frame_bytes in frames:
        fields = parse_payload(frame_bytes[14:-4])
        n = position.get((fields['frame'], fields['slot']))
        if n is None:
            continue
        pairs = decompress(fields)
        band = slice(600 * fields['half'], 600 * fields['half'] + 600)
        values[n, fields['sym'], fields['stream'], band] = (pairs[:, 0] + 1j * pairs[:, 1]) / SCALE
    return values


def simulator_counts(log):
    # Take the simulator's own pass and fail counts from its last line
    last = None
    with open(log) as handle:
        for line in handle:
            match = re.match(r'top (\S+): (\d+) passed, (\d+) failed', line)
            if match:
                last = match
    if last is None:
        return None, 0, 1
    return last.group(1), int(last.group(2)), int(last.group(3))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('case_dir')
    args = parser.parse_args()
    case_dir = Path(args.case_dir)
    name, passed, failed = simulator_counts(case_dir / 'run.log')
    name = name or case_dir.name
    if failed and passed == 0:
        print(f'sinr {name}: the simulation gave no result')

    # Load the double-precision outputs and the received frames
    reference = np.load(case_dir / 'sinr_reference.npz')
    meta, truth, double = reference['meta'], reference['truth'], reference['double']
    allocated, dmrs = reference['allocated'], int(reference['dmrs'])
    drop, join = int(reference['drop']), int(reference['join'])
    nsym = truth.shape[1]
    received = received_values(read_frames(case_dir / 'received_port0.txt'), meta, nsym)

    # Compare the error power of both receivers over every data RE of a slot
    for n, (index, timer_slot, _, _) in enumerate(meta):
        symbols = [sym for sym in range(nsym) if sym != dmrs]
        mask = allocated[n]
        sent = truth[n][symbols][:, :, mask]
        seen = received[n][symbols][:, :, mask]
        ideal = double[n][symbols][:, :, mask]
        where = 'after the join' if index >= join else 'during the loss' if index >= drop else 'before the loss'
        if np.isnan(seen).any():
            print(f'sinr {name}: slot {index} (timer slot {timer_slot}) is missing frames')
            failed += 1
            continue
        for layer in range(2):
            signal = np.sum(np.abs(sent[:, layer]) ** 2)
            received_db = 10 * np.log10(signal / np.sum(np.abs(seen[:, layer] - sent[:, layer]) ** 2))
            double_db = 10 * np.log10(signal / np.sum(np.abs(ideal[:, layer] - sent[:, layer]) ** 2))
            gap = double_db - received_db
            good = abs(gap) <= MARGIN_DB
            print(f'sinr {name}: slot {index} (timer slot {timer_slot}, {where}) layer {layer}: '
                  f'received {received_db:.2f} dB, double precision {double_db:.2f} dB, gap {gap:.3f} dB'
                  + ('' if good else f' over {MARGIN_DB} dB'))
            passed += good
            failed += not good
    print(f'top {name}: {passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
# Planted faults for the sample grid cases
import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / 'build' / 'test_top' / 'planted_sync'
TIMER = 'shell/timer/radio_timer.sv'
READER = 'shell/link/link_reader.sv'

# Edge windows of phases 0, +1, +2 and -1
WINDOWS = ("2'd0:    window = 16'hF800;", "2'd1:    window = 16'hF001;", "2'd2:    window = 16'hE003;",
           "default: window = 16'h7C00;")


def every_window(table):
    # Judge every edge with the window of one phase
    return [(TIMER, old, old[:old.index('=') + 2] + f"16'h{table};") for old in WINDOWS]


BOUNDARY_ALONE = every_window('F800')
TIE_PHASE = every_window('E003')

# Name, case, whether the case must fail ('caught') or cannot tell the fault
# from the RTL ('equivalent'), and the edits as file under rtl/, text and
# replacement
FAULTS = [
    ('edges judged against the boundary alone', 'sync_wobble_minus_one_a', 'caught', BOUNDARY_ALONE),
    ('edges judged against the boundary alone', 'sync_wobble_minus_one_b_ext', 'caught', BOUNDARY_ALONE),
    ('edges judged with the window of phase +2', 'sync_wobble_zero_a_ext', 'caught', TIE_PHASE),
    ('edges judged with the window of phase +2', 'sync_wobble_zero_b', 'caught', TIE_PHASE),
    ('edges judged against the boundary alone', 'sync_wobble_zero_b', 'equivalent', BOUNDARY_ALONE),
    ('reader keeps a side whose marker is out of place', 'sync_marker_early_b', 'caught', [
        (READER, '(empty || marker_wrong || path_wrong)', '(empty || path_wrong)')]),
    ('reader keeps a side whose marker is out of place', 'sync_marker_late_a', 'caught', [
        (READER, '(empty || marker_wrong || path_wrong)', '(empty || path_wrong)')]),
    ('join window from 18 words', 'sync_marker_latency_late_a', 'caught', [
        (READER, "assign fill_low = fill[9:4] == 6'd0;", "assign fill_low = fill < 10'd18;")]),
    ('join window up to 495 words', 'sync_marker_latency_early_a', 'caught', [
        (READER, "assign fill_high = fill[9] || fill[8:4] == 5'h1F && fill[3:0] != 4'd0;",
         "assign fill_high = fill > 10'd495;")]),
]

SUMMARY = re.compile(r'^top \S+: (\d+) passed, (\d+) failed$', re.MULTILINE)
REALIGNMENTS = re.compile(r'read 0x210 = (0x[0-9A-F]+)')


def plant(index, name, case, edits):
    # Copy the edited files into a folder of their own and run the case on it
    folder = BUILD / f'fault{index}'
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for path, old, new in edits:
        target = folder / Path(path).name
        text = target.read_text() if target.exists() else (ROOT / 'rtl' / path).read_text()
        if text.count(old) != 1:
            return None, f'the text to replace occurs {text.count(old)} times in {path}'
        target.write_text(text.replace(old, new))
    sys.stdout.write(f'plant: fault {index} ({name}) in {case}\n')
    sys.stdout.flush()
    environment = dict(os.environ, RTL_OVERRIDE=str(folder), TOP_BUILD=str(BUILD / f'build{index}'))
    result = subprocess.run([str(ROOT / 'tests' / 'top' / 'run.sh'), case], cwd=ROOT, env=environment,
                            capture_output=True, text=True)
    (folder / 'run.log').write_text(result.stdout + result.stderr)
    found = SUMMARY.findall(result.stdout)
    if not found:
        return None, 'no closing line'
    passed, failed = (int(value) for value in found[-1])
    counts = sorted(set(REALIGNMENTS.findall(result.stdout)))
    return (passed, failed), f'COUNTER[4] read {", ".join(counts)}' if counts else ''


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--jobs', type=int, default=3)
    parser.add_argument('faults', nargs='*', type=int, help='fault numbers, all if none')
    args = parser.parse_args()
    chosen = [(index, fault) for index, fault in enumerate(FAULTS) if not args.faults or index in args.faults]

    # Run the faults, at most four top-level simulations at once
    with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
        results = list(pool.map(lambda item: plant(item[0], item[1][0], item[1][1], item[1][3]), chosen))

    # A fault counts as caught when its case fails checks, and an equivalent
    # one must pass every check
    wrong = 0
    for (index, (name, case, expected, _)), (counts, detail) in zip(chosen, results):
        if counts is None:
            print(f'plant: fault {index} ({name}): {case} did not run, {detail}')
            wrong += 1
            continue
        caught = counts[1] > 0
        if caught != (expected == 'caught'):
            wrong += 1
        outcome = 'caught' if caught else 'not caught'
        print(f'plant: fault {index} ({name}): {outcome} by {case}, {counts[0]} passed, {counts[1]} failed'
              f'{", " + detail if detail else ""}{"" if caught == (expected == "caught") else ", UNEXPECTED"}',
              flush=True)
    print(f'plant: {len(chosen) - wrong} of {len(chosen)} faults as expected')
    return 1 if wrong else 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
# Planted faults for the combiner test
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
UNIT = 'combiner'
BUILD = ROOT / 'build' / 'test_comb' / 'planted' / UNIT
COMBINER = 'shell/combiner/polarization_combiner.sv'

# Case that must fail, file under rtl/, text and its replacement
RTL_FAULTS = [
    ('several allocations and unallocated RBs', COMBINER,
     'owner_occupied && owner_entry[4] && owner_match', 'owner_occupied && owner_match'),
    ('full-scale weights of both signs saturate', COMBINER,
     'out_y.re  <= sat18(48\'(round_re));', 'out_y.re  <= 18\'(round_re);'),
    ('three slots across the frame wrap', COMBINER,
     'map_ram[{block_tag.bank3, block_rb}]', 'map_ram[{2\'(block_tag.slot % 5\'d3), block_rb}]'),
    ('banks written on the control clock while another is read', COMBINER,
     'write_enable && write_table == TBL_W0 && write_bank', 'write_enable && write_bank'),
    ('tag of another frame', COMBINER,
     '&& tag_frame[in_tag.bank3] == in_tag.frame', ''),
    ('no message: invalid tag', COMBINER,
     'in_tag.bank3 != 2\'d3 && tag_valid[in_tag.bank3]', 'in_tag.bank3 != 2\'d3'),
    ('tag of another frame: unallocated, counted once', COMBINER,
     'if (!tag_hit && !(counted && counted_frame == in_tag.frame\n                          && counted_slot == in_tag.slot)) begin',
     'if (!tag_hit) begin'),
    ('datapath reset mid-symbol', COMBINER,
     'tag_valid <= \'0;\n      tag_frame <= \'0;\n      tag_slot  <= \'0;', ''),
    ('control reset mid-traffic', COMBINER,
     'end else if (!tags_up) begin', 'end else if (1\'b0) begin'),
    ('port beats at least four cycles apart', 'shell/combiner/combiner.sv',
     'port_valid   <= x_late_valid;', 'port_valid   <= x_late_valid || x_valid;'),
    ('datapath reset mid-symbol', 'shell/combiner/combiner.sv',
     "port_valid   <= 1'b0;", "port_valid   <= 1'b1;"),
]


def log(message):
    print(f'plant {UNIT}: {message}', flush=True)


def run(work, rtl=None, keep_vectors=False):
    env = dict(os.environ, BUILD=str(work))
    if rtl:
        env['RTL'] = str(rtl)
    if keep_vectors:
        env['KEEP_VECTORS'] = '1'
    result = subprocess.run([str(ROOT / 'tests' / 'unit' / UNIT / 'run.sh')], env=env,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout


def judge(name, case, code, output):
    failed_lines = [line for line in output.splitlines() if ' case ' in line and 'FAILED' in line]
    caught = code != 0 and any(case in line for line in failed_lines)
    log(f'{name}: {"caught" if caught else "MISSED"} (exit {code}, '
        f'{len(failed_lines)} cases failed, wanted "{case}")')
    return caught


def main():
    # Run only the numbered faults when given, and the vector fault as 'vector'
    chosen = sys.argv[1:]
    missed = 0
    tried = 0

    # Edit a copy of the RTL for each fault
    for number, (case, path, old, new) in enumerate(RTL_FAULTS):
        if chosen and str(number) not in chosen:
            continue
        work = BUILD / f'fault{number}'
        shutil.rmtree(work, ignore_errors=True)
        rtl = work / 'rtl'
        shutil.copytree(ROOT / 'rtl', rtl)
        text = (rtl / path).read_text()
        if text.count(old) != 1:
            log(f'fault {number}: text not found once in {path}')
            tried += 1
            missed += 1
            continue
        (rtl / path).write_text(text.replace(old, new))
        log(f'fault {number}: running with a change in {path}')
        code, output = run(work, rtl=rtl)
        tried += 1
        missed += not judge(f'fault {number} in {path}', case, code, output)

    # Corrupt one expected beat
    if chosen and 'vector' not in chosen:
        log(f'{tried - missed} of {tried} faults caught')
        return 1 if missed else 0
    work = BUILD / 'vector'
    shutil.rmtree(work, ignore_errors=True)
    subprocess.run([sys.executable, str(ROOT / 'tests' / 'unit' / UNIT / 'gen_vectors.py'),
                    str(work / UNIT / 'vectors')], check=True, stdout=subprocess.DEVNULL,
                   env=dict(os.environ, PYTHONPATH=str(ROOT / 'model')))
    expected = work / UNIT / 'vectors' / 'expected.hex'
    lines = expected.read_text().splitlines()
    lines[100] = lines[100][:-10] + ('0' if lines[100][-10] != '0' else '1') + lines[100][-9:]
    expected.write_text('\n'.join(lines) + '\n')
    code, output = run(work, keep_vectors=True)
    tried += 1
    missed += not judge('wrong expected value in slot 0', 'several allocations', code, output)

    log(f'{tried - missed} of {tried} faults caught')
    return 1 if missed else 0


if __name__ == '__main__':
    sys.exit(main())

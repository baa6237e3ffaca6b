#!/usr/bin/env python3
# Planted faults for the front end test
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
UNIT = 'frontend'
BUILD = ROOT / 'build' / 'test_fft' / 'planted' / UNIT

# Case that must fail, file under rtl/, text and its replacement
RTL_FAULTS = [
    ('normal CP slot', 'shell/frontend/frontend.sv',
     "gain_y_re <= 18'((sum_re + 35'sd65536) >>> 17);", "gain_y_re <= 18'((sum_re + 35'sd65535) >>> 17);"),
    ('normal CP slot', 'shell/frontend/frontend.sv',
     "gain_factor <= {1'b0, gain_q[sum_path]};", "gain_factor <= {1'b0, gain_q[0]};"),
    ('extended CP slot', 'shell/frontend/frontend.sv',
     "rot_word <= rot_rom[beat[12:2]];", "rot_word <= rot_rom[beat[12:2] + 11'd1];"),
    ('full-scale samples', 'shell/frontend/frontend.sv',
     "out_data.re <= sat18(48'(round_re));", "out_data.re <= 18'(round_re);"),
    ('lost bits and skip_cov', 'shell/frontend/frontend.sv',
     "in_tag.lost_l   = lost_l_now;", "in_tag.lost_l   = symbol_tag.lost_l;"),
    ('symbol start during a symbol', 'shell/frontend/frontend.sv',
     "assign symbol_taken = start_q && (!in_valid || beat == 13'(BEATS - 1));",
     "assign symbol_taken = start_q;"),
    ('first beat of every symbol', 'shell/frontend/frontend.sv',
     "  assign out = {out_valid, out_path, out_index, out_data, out_tag};",
     "  path_stream_t late [18];\n\n"
     "  always_ff @(posedge clk) begin\n"
     "    late[0] <= {out_valid, out_path, out_index, out_data, out_tag};\n"
     "    for (int i = 1; i < 18; i++) late[i] <= late[i-1];\n"
     "  end\n\n"
     "  assign out = late[17];"),
    ('normal CP slot cut at the symbol starts', 'shell/timer/radio_timer.sv',
     "NORMAL_STEP  = 16'd8768;", "NORMAL_STEP  = 16'd8764;"),
    ('extended CP slot cut at the symbol starts', 'shell/timer/radio_timer.sv',
     "EXT_STEP     = 16'd10240;", "EXT_STEP     = 16'd10244;"),
    ('reset in mid-symbol', 'shell/frontend/frontend.sv',
     "      out_valid     <= 1'b0;\n    end else begin", "    end else begin"),
    ('realign early, in the middle', 'shell/frontend/frontend.sv',
     "        symbol_tag.bank3 <= 2'd3;", "        symbol_tag.bank3 <= symbol_tag.bank3;"),
    ('realign with the last word', 'shell/frontend/frontend.sv',
     "    read_tag    <= in_tag;", "    read_tag    <= in_tag;\n    if (realign && in_valid) read_tag.bank3 <= 2'd3;"),
    ('realign with the last word', 'shell/frontend/frontend.sv',
     "    out_tag     <= round_tag;", "    out_tag     <= round_tag;\n    if (realign) out_tag.bank3 <= 2'd3;"),
    ('realign early, in the middle', 'shell/frontend/frontend.sv',
     "        symbol_tag.bank3 <= 2'd3;", "        symbol_tag <= '{bank3: 2'd3, default: '0};"),
    ('realign early, in the middle', 'shell/frontend/frontend.sv',
     "    gain_factor <= {1'b0, gain_q[sum_path]};",
     "    gain_factor <= sum_tag.bank3 == 2'd3 ? 17'd0 : {1'b0, gain_q[sum_path]};"),
    ('symbol after a split symbol', 'shell/frontend/frontend.sv',
     "      symbol_tag <= tag_q;", "      symbol_tag <= tag_q;\n      if (symbol_tag.bank3 == 2'd3) symbol_tag.bank3 <= 2'd3;"),
    ('joins and drops off symbol boundaries', 'shell/frontend/frontend.sv',
     "assign lost_r_now = window_r || sample_end && link_lost_r;",
     "assign lost_r_now = sample_end && link_lost_r;"),
    ('joins and drops off symbol boundaries', 'shell/frontend/frontend.sv',
     "assign sample_end = in_path_q == 2'd3;", "assign sample_end = 1'b1;"),
    ('join in the cyclic prefix of symbol 0', 'shell/frontend/frontend.sv',
     "symbol_tag.sym != 3'd0 && slot_skip || window_skip || sample_end && link_skip;",
     "symbol_tag.sym != 3'd0 && slot_skip || sample_end && link_skip;"),
    ('gains written part way through a slot', 'shell/frontend/frontend.sv',
     "if (slot_q)       gain_next <= gain;", "gain_next <= gain;"),
]


def log(message):
    print(f'plant {UNIT}: {message}', flush=True)


def run(work, rtl=None, keep_vectors=False):
    env = dict(os.environ, BUILD=str(work))
    if rtl:
        env['RTL'] = str(rtl)
    if keep_vectors:
        env['KEEP_VECTORS'] = '1'
    result = subprocess.run(['bash', str(ROOT / 'tests' / 'unit' / UNIT / 'run.sh')], env=env,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout


def judge(name, case, code, output):
    failed = [line for line in output.splitlines() if line.startswith('case ') and 'FAILED' in line]
    caught = code != 0 and any(line.startswith(f'case {case}') for line in failed)
    log(f'{name}: {"caught" if caught else "MISSED"} (exit {code}, {len(failed)} cases failed, '
        f'wanted "{case}")')
    for line in failed:
        log(f'  {line}')
    return caught


def main():
    # Run only the numbered faults when given, and the vector fault as 'vector'
    chosen = sys.argv[1:]
    tried = missed = 0

    # Edit a copy of the RTL for each fault
    for number, (case, path, old, new) in enumerate(RTL_FAULTS):
        if chosen and str(number) not in chosen:
            continue
        tried += 1
        work = BUILD / f'fault{number}'
        shutil.rmtree(work, ignore_errors=True)
        rtl = work / 'rtl'
        shutil.copytree(ROOT / 'rtl', rtl)
        text = (rtl / path).read_text()
        if text.count(old) != 1:
            log(f'fault {number}: text not found once in {path}')
            missed += 1
            continue
        (rtl / path).write_text(text.replace(old, new))
        log(f'fault {number}: running with a change in {path}')
        code, output = run(work, rtl=rtl)
        missed += not judge(f'fault {number} in {path}', case, code, output)

    # Corrupt one expected value of the first symbol on the left side
    if not chosen or 'vector' in chosen:
        tried += 1
        work = BUILD / 'vector'
        shutil.rmtree(work, ignore_errors=True)
        vectors = work / UNIT / 'vectors'
        subprocess.run([sys.executable, str(ROOT / 'tests' / 'unit' / UNIT / 'gen_vectors.py'),
                        str(vectors)], check=True, stdout=subprocess.DEVNULL,
                       env=dict(os.environ, PYTHONPATH=str(ROOT / 'model')))
        expected = vectors / 'expected_l.hex'
        lines = expected.read_text().splitlines()
        lines[1000] = f'{int(lines[1000], 16) ^ 1:016x}'
        expected.write_text('\n'.join(lines) + '\n')
        log('vector: running with one expected value changed by one LSB')
        code, output = run(work, keep_vectors=True)
        missed += not judge('wrong expected value', 'normal CP slot', code, output)

    log(f'{tried - missed} of {tried} faults caught')
    return 1 if missed else 0


if __name__ == '__main__':
    sys.exit(main())

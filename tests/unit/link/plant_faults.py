#!/usr/bin/env python3
# Planted faults for the link receiver test
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
UNIT = 'link'
BUILD = ROOT / 'build' / 'test_link' / 'planted'
READER = 'shell/link/link_reader.sv'
MONITOR = 'shell/link/link_monitor.sv'
DESKEW = 'shell/link/link_deskew.sv'
SPI = 'shell/link/link_spi.sv'
CORE = 'shell/link/link_core.sv'

# Case that must fail, and the edits as file under rtl/, text and replacement
RTL_FAULTS = [
    ('both sides join from reset', [
        (READER, "out_i    <= pass ? stage[1][31:16] : '0;",
         "out_i    <= pass ? stage[0][31:16] : '0;")]),
    ('both sides join from reset', [
        (DESKEW, "best_end[8] <= ~best_end[0] + best[0][7:1];",
         "best_end[8] <= ~best_end[0] + {1'b0, best[0][7:2]};")]),
    ('per-side offset', [
        (READER, "if (!live && !due_next && !read_due) target <= {offset, 2'b00};",
         "if (!live && !due_next && !read_due) target <= 12'd256;")]),
    ('side L clock stopped for 0.5 us', [
        (READER, "drift <= level_wait == 4'd0 && live", "drift <= 1'b0 && level_wait == 4'd0 && live")]),
    ('side L clock stopped for 0.5 us', [
        (MONITOR, "rejoined <= was_lost;", "rejoined <= 1'b0;")]),
    ('side R clock stopped for 5 us', [
        (MONITOR, "assign clock_present = !missing;", "assign clock_present = 1'b1;")]),
    ('slot marker out of place', [
        (READER, "marker_wrong <= head_valid && head.marker != marker_due;",
         "marker_wrong <= head_valid && !head.marker && marker_due;")]),
    ('soft reset of link R alone', [
        (MONITOR, "soft_sync     <= {soft_sync[0], soft_rst};", "soft_sync     <= {soft_sync[0], 1'b0};"),
        (CORE, "assign hold_any = link_hold || soft_rst || rst;", "assign hold_any = link_hold || rst;")]),
    ('SPI access in the first cycle after the link R soft reset', [
        (SPI, "received <= shift;", "received <= {shift[30:0], 1'b0};")]),
    ('control reset in mid-transaction', [
        (SPI, "cs_n             <= 1'b1;", "cs_n             <= 1'b0;")]),
    ('SPI access while the training transaction runs', [
        (SPI, "assign start_taken = start && !busy;",
         "assign start_taken = start && !busy && !running;")]),
    ('every SPI transaction is a whole word', [
        (SPI, "train ? train_on : train_off", "train ? train_on : ~train_off")]),
    ('zeros at every join until the marked sample leaves at 4 x offset + 4', [
        (READER, "assign pass = live && settled && !fault;", "assign pass = live && !fault;")]),
    ('side L with a 15-tap eye on lane 3 never joins', [
        (DESKEW, "assign eye_good[n] = best[n] >= 8'd16;", "assign eye_good[n] = best[n] >= 8'd15;")]),
    ('offset too low sets marker_late', [
        (READER, "marker_late <= !head_start || fill_low;",
         "marker_late <= marker_late || !head_start || fill_low;")]),
    ('offset 175 samples after the marker', [
        (READER, "flush <= enable && attempt && !live && !flush && head_start && fill_high;",
         "flush <= 1'b0;"),
        (READER, "assign fill_good = !fill_low && !fill_high;", "assign fill_good = !fill_low;")]),
    ('side L clock stopped for 0.5 us', [
        (MONITOR, "if (good_windows == 5'd16 && !leave) begin", "if (good_windows == 5'd8 && !leave) begin")]),
    ('both sides join from reset', [
        ('sim/ecp5_link.sv', 'if ($value$plusargs($sformatf("eye_%m=%%s"), setting))',
         'if (1\'b0 && $value$plusargs($sformatf("eye_%m=%%s"), setting))')]),
    ('eye read-back of every lane', [
        (DESKEW, "assign eye_tap[n] = ~best_end[n];", "assign eye_tap[n] = best_end[n];")]),
    ('one bad frame word on each side', [
        (READER, "head_valid && head.frame_bad && head.path0}", "head_valid && head.frame_bad}")]),
    ('one bad frame word on each side', [
        (DESKEW, "else if (frame_shifted && shifted) writing <= 1'b0;", "else if (frame_wrong) writing <= 1'b0;")]),
    ('side R clock stopped for 5 us', [
        (MONITOR, "state <= CLOCK;\n              timer <= '0;\n            end\n          end",
         "state <= TRAINING;\n              step <= SPI_WAIT;\n              spi_on <= 1'b1;\n              link_hold <= 1'b0;\n              timer <= '0;\n            end\n          end")]),
    ('word boundary of side L shifted by 1 bit', [
        (DESKEW, "else if (frame_shifted && shifted) writing <= 1'b0;", "else if (1'b0) writing <= 1'b0;")]),
    ('runs of 2, 3 and 8 bad frame words', [
        (DESKEW, "else if (frame_shifted && shifted) writing <= 1'b0;",
         "else if (frame_wrong && wrong) writing <= 1'b0;")]),
    ('a rotated frame word alone', [
        (DESKEW, "else if (frame_shifted && shifted) writing <= 1'b0;", "else if (frame_shifted) writing <= 1'b0;")]),
    ('offset written 1 before and 1 and 2 cycles after', [
        (READER, "if (!live && !due_next && !read_due) target <= {offset, 2'b00};",
         "if (!live) target <= {offset, 2'b00};")]),
    ('SPI length and divider written during a transaction', [
        (SPI, "bit_count <= bits_held;", "bit_count <= bits;")]),
    ('SPI length and divider written during a transaction', [
        (SPI, "assign last_half = half == divider_held;", "assign last_half = half == divider;")]),
]

# Faults that cannot change behaviour, with the argument. Each is run as
# well, and the unit test must still pass with it in place.
EQUIVALENT_FAULTS = [
    ('datapath reset in mid-traffic', [
        (READER, "assign pass = live && settled && !fault;", "assign pass = (live || rst) && settled && !fault;")],
     'settled is cleared by the same asynchronous rst, so pass is 0 throughout the reset with or without '
     'the added term, and outside the reset (live || rst) equals live'),
]

# Wrong expected words, as run, side, link word index and the case that must fail
VECTOR_FAULTS = [
    ('main', 'L', 61440 + 4 * 5000 + 1, 'both sides join from reset'),
    ('main', 'R', 8 * 61440 + 4 * 800 + 2, 'datapath reset in mid-traffic'),
    ('narrow', 'R', 3 * 61440 + 4 * 2000 + 3, 'offset too low sets marker_late'),
]


def log(message):
    print(f'plant {UNIT}: {message}', flush=True)


def run(work, rtl=None):
    env = dict(os.environ, BUILD=str(work), KEEP_VECTORS='1', JOBS='1')
    if rtl:
        env['RTL'] = str(rtl)
    result = subprocess.run(['bash', str(ROOT / 'tests' / 'unit' / UNIT / 'run.sh')], env=env,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / 'output.log').write_text(result.stdout)
    return result.returncode, result.stdout


def judge(name, case, code, output):
    failed = [line for line in output.splitlines() if line.startswith('case ') and 'FAILED' in line]
    caught = code != 0 and any(case in line for line in failed)
    log(f'{name}: {"caught" if caught else "MISSED"} (exit {code}, {len(failed)} cases failed, '
        f'wanted "{case}")')
    return caught


def vectors_of(work, source):
    # Share the clean vectors, which no RTL fault changes
    (work / UNIT).mkdir(parents=True, exist_ok=True)
    (work / UNIT / 'vectors').symlink_to(source)


def rtl_fault(number, source):
    case, edits = RTL_FAULTS[number]
    work = BUILD / f'fault{number}'
    shutil.rmtree(work, ignore_errors=True)
    rtl = work / 'rtl'
    shutil.copytree(ROOT / 'rtl', rtl)
    for path, old, new in edits:
        text = (rtl / path).read_text()
        if text.count(old) != 1:
            log(f'fault {number}: text not found once in {path}')
            return False
        (rtl / path).write_text(text.replace(old, new))
    vectors_of(work, source)
    log(f'fault {number}: running with a change in {", ".join(e[0] for e in edits)}')
    code, output = run(work, rtl=rtl)
    return judge(f'fault {number}', case, code, output)


def equivalent_fault(number, source):
    case, edits, argument = EQUIVALENT_FAULTS[number]
    work = BUILD / f'equivalent{number}'
    shutil.rmtree(work, ignore_errors=True)
    rtl = work / 'rtl'
    shutil.copytree(ROOT / 'rtl', rtl)
    for path, old, new in edits:
        text = (rtl / path).read_text()
        if text.count(old) != 1:
            log(f'equivalent {number}: text not found once in {path}')
            return False
        (rtl / path).write_text(text.replace(old, new))
    vectors_of(work, source)
    log(f'equivalent {number}: running with a change in {", ".join(e[0] for e in edits)}, expected to pass '
        f'because {argument}')
    code, output = run(work, rtl=rtl)
    failed = [line for line in output.splitlines() if line.startswith('case ') and 'FAILED' in line]
    held = code == 0 and not failed
    log(f'equivalent {number}: {"equivalent, unit test passed" if held else "NOT EQUIVALENT"} '
        f'(exit {code}, {len(failed)} cases failed, near "{case}")')
    return held


def vector_fault(number, source):
    run_name, side, index, case = VECTOR_FAULTS[number]
    work = BUILD / f'vector{number}'
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(source, work / UNIT / 'vectors')
    path = work / UNIT / 'vectors' / run_name / f'expect_{side}.hex'
    lines = path.read_text().splitlines()
    value = int(lines[index], 16) ^ (1 << 20)
    lines[index] = f'{value:09x}'
    path.write_text('\n'.join(lines) + '\n')
    log(f'vector {number}: {run_name} side {side} word {index} changed')
    code, output = run(work)
    return judge(f'vector {number}', case, code, output)


def main():
    # Run only the numbered faults when given, vectors as v0, v1 and equivalent ones as e0
    chosen = sys.argv[1:]

    # Make the clean vectors once
    clean = BUILD / 'clean'
    shutil.rmtree(clean, ignore_errors=True)
    log('generating the clean vectors')
    code, output = run(clean)
    source = clean / UNIT / 'vectors'
    if not source.is_dir():
        log('no clean vectors')
        return 1

    jobs = [(rtl_fault, n) for n in range(len(RTL_FAULTS)) if not chosen or str(n) in chosen]
    jobs += [(vector_fault, n) for n in range(len(VECTOR_FAULTS)) if not chosen or f'v{n}' in chosen]
    jobs += [(equivalent_fault, n) for n in range(len(EQUIVALENT_FAULTS)) if not chosen or f'e{n}' in chosen]

    # Two faults at a time, one core each
    with ThreadPoolExecutor(2) as pool:
        results = list(pool.map(lambda job: job[0](job[1], source), jobs))
    caught = sum(results)
    log(f'{caught} of {len(results)} faults caught or held equivalent')
    return 0 if caught == len(results) else 1


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
# Planted faults for the power meter test
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
UNIT = 'meter'
BUILD = ROOT / 'build' / 'test_meter' / 'planted'
METER = 'shell/frontend/frontend_meter.sv'
FRONTEND = 'shell/frontend/frontend.sv'
SIDE = 'shell/frontend/frontend_filter.sv'

# Name, case that must fail (empty for any), and the replacements, in the
# front end's meter unless a file under rtl/ is named
RTL_FAULTS = [

    # The state holds the mean's 11 fraction bits only
    ('no extra fraction bits', 'settling next to an integer reading', [
        ("difference <= 51'({update_energy, 7'd0}) - 51'(update_state);",
         "difference <= 51'(update_energy) - 51'(update_state);"),
        ("next_state <= empty ? {update_energy, 7'd0} : update_state + change;",
         "next_state <= empty ? 50'(update_energy) : update_state + change;"),
        ("copy_value <= state_read[49:18];", "copy_value <= state_read[42:11];")], SIDE),
    ('logical instead of arithmetic shift', 'filter at k = 1 to 7', [
        ("change <= 50'($signed(difference) >>> symbol_shift);",
         "change <= 50'(difference >> symbol_shift);")], SIDE),
    ('overload count wraps', 'overload and symbol counts saturate', [
        ("next_count <= count_sum[32] ? '1 : count_sum[31:0];", "next_count <= count_sum[31:0];")], SIDE),
    ('symbol count wraps', 'overload and symbol counts saturate', [
        ("symbols <= symbols == '1 ? symbols : symbols + 32'd1;", "symbols <= symbols + 32'd1;")], SIDE),
    ('threshold compare > instead of >=', 'overload at threshold 0x7FFF', [
        ("magnitude_i >= level || magnitude_q >= level", "magnitude_i > level || magnitude_q > level")]),
    ('magnitude of -32768 taken as 32767', 'threshold changed between symbols', [
        ("magnitude_i     <= in_i[15] ? 16'(-32'(in_i)) : 16'(in_i);",
         "magnitude_i     <= in_i == -16'sd32768 ? 16'd32767 : in_i[15] ? 16'(-32'(in_i)) : 16'(in_i);")]),
    ('threshold followed in mid-symbol', 'threshold changed between symbols and in mid-symbol', [
        ("else if (!magnitude_valid || magnitude_end) level <= threshold;",
         "else                                        level <= threshold;")]),
    ('lost judged at the last beat only', 'lost symbols change nothing', [
        ("symbol_lost <= (!power_start && symbol_lost) || power_lost;",
         "symbol_lost <= power_lost;")]),
    ('cut ignored', 'cut symbols change nothing', [
        ("symbol_cut  <= power_cut;", "symbol_cut  <= 1'b0;")]),
    ('clear before copy', 'snapshot order', [
        ("if (take_snapshot)   phase <= COPY;\n            else if (take_clear) phase <= CLEAR;",
         "if (take_clear)         phase <= CLEAR;\n            else if (take_snapshot) phase <= COPY;"),
        ("if (take_clear) phase <= CLEAR;\n            else            phase <= IDLE;\n"
         "            copied  <= !take_clear;",
         "phase   <= IDLE;\n            copied  <= 1'b1;"),
        ("            phase  <= IDLE;\n            copied <= 1'b1;",
         "            phase  <= take_snapshot ? COPY : IDLE;\n            copied <= !take_snapshot;")], SIDE),
    ('counts not restarted by a snapshot', 'snapshot order', [
        ("overload_write = substep == 3'd1 && item >= 4'd4 && item <= 4'd7;", "overload_write = 1'b0;"),
        ("            symbols <= '0;\n", "")], SIDE),
    ('symbol count not restarted by a snapshot', 'symbol count', [
        ("            symbols <= '0;\n", "")], SIDE),
    ('reset does not zero the snapshot words', 'reset in mid-symbol', [
        ("        snapshot_write = 1'b1;\n", "        snapshot_write = 1'b0;\n")], SIDE),
    ('clear leaves the filter loaded', 'first measured symbol loads the filter', [
        ("            empty  <= 1'b1;\n", "")], SIDE),
    ('clear alone gives no copied pulse', 'clear alone', [
        ("            phase  <= IDLE;\n            copied <= 1'b1;",
         "            phase  <= IDLE;\n            copied <= take_snapshot;")], SIDE),
    ('request at the symbol end left to the next', 'request, shift and threshold at the edges', [
        ("take_snapshot <= want_snapshot || snapshot;", "take_snapshot <= want_snapshot;")], SIDE),
    # The state at the mean's integer step, which a small step at k = 7 never moves
    ('state at the integer step of the mean', '2 dB step at -70 dBFS', [
        ("difference <= 51'({update_energy, 7'd0}) - 51'(update_state);",
         "difference <= 51'(update_energy >> 11) - 51'(update_state);"),
        ("next_state <= empty ? {update_energy, 7'd0} : update_state + change;",
         "next_state <= empty ? 50'(update_energy >> 11) : update_state + change;"),
        ("copy_value <= state_read[49:18];", "copy_value <= state_read[31:0];")], SIDE),
    # A read of the word being copied takes its upper half from the new value
    ('read during a copy mixes two words', 'read during a copy', [
        ("word <= ready && read_select <= 4'd8 ? snapshot_word[read_select] : '0;",
         "word <= !(ready && read_select <= 4'd8) ? '0 : phase == COPY && read_select == item\n"
         "              ? {copy_value[31:16], snapshot_word[read_select][15:0]} : snapshot_word[read_select];")], SIDE),
    # The front end passes the other side's lost bit
    ('front end takes the lost bit of the other side', 'front end, lost symbols', [
        (".lost(side ? in_tag.lost_r : in_tag.lost_l)", ".lost(side ? in_tag.lost_l : in_tag.lost_r)")],
     FRONTEND),
    # Side R takes side L's lost bit, which only the comparison of the sides sees
    ('side R takes the lost bit of side L', 'front end, lost symbols', [
        (".lost(side ? in_tag.lost_r : in_tag.lost_l)", ".lost(in_tag.lost_l)")],
     FRONTEND),
    # A request passes the front end one cycle later than the samples
    ('front end delays the requests by a cycle', 'front end, request, shift and threshold at the edges', [
        ("      snapshot_q  <= meter_snapshot;\n", "      snapshot_q  <= snapshot_early;\n"),
        ("  logic        snapshot_q, clear_q;\n",
         "  logic        snapshot_q, clear_q;\n  logic        snapshot_early;\n\n"
         "  always_ff @(posedge clk) snapshot_early <= meter_snapshot;\n")],
     FRONTEND),
]


def log(message):
    print(f'plant {UNIT}: {message}', flush=True)


def run(work, rtl):
    env = dict(os.environ, BUILD=str(work), RTL=str(rtl), KEEP_VECTORS='1')
    result = subprocess.run(['bash', str(ROOT / 'tests' / 'unit' / UNIT / 'run.sh')], env=env,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (work / 'output.log').write_text(result.stdout)
    return result.returncode, result.stdout


def failures(output):
    # Failed cases with their error counts
    result = {}
    for line in output.splitlines():
        if line.startswith('case ') and ': FAILED' in line:
            name, rest = line[len('case '):].split(': FAILED', 1)
            result[name] = rest.strip(', ')
    return result


def judge(name, case, code, output, baseline):
    failed = failures(output)
    new = {c: e for c, e in failed.items() if baseline.get(c) != e}
    wanted = [c for c in new if c.startswith(case)]
    caught = code != 0 and bool(wanted)
    log(f'{name}: {"caught" if caught else "MISSED"} (exit {code}, {len(failed)} cases failed, '
        f'{len(new)} of them new or with other error counts, wanted "{case or "any"}")')
    for c, errors in new.items():
        log(f'  {c}: {errors}')
    if 'unit meter:' not in output:
        log('  no summary line, last lines:')
        for line in output.splitlines()[-5:]:
            log(f'  | {line}')
    return caught


def main():
    # Run only the numbered faults when given
    chosen = sys.argv[1:]
    tried = missed = 0

    # Cases that fail on the unchanged RTL, read from the last clean run
    clean = ROOT / 'build' / 'test_meter' / UNIT
    if not (clean / 'run.log').exists() or not (clean / 'vectors').is_dir() or not (clean / 'vectors_frontend').is_dir():
        log(f'no clean run in {clean}, run run.sh first')
        return 1
    baseline = failures((clean / 'run.log').read_text())
    log(f'{len(baseline)} cases fail on the unchanged RTL')

    # Edit a copy of the RTL for each fault, with the clean run's vectors
    for number, (name, case, edits, *where) in enumerate(RTL_FAULTS):
        path = where[0] if where else METER
        if chosen and str(number) not in chosen:
            continue
        tried += 1
        work = BUILD / f'fault{number}'
        shutil.rmtree(work, ignore_errors=True)
        rtl = work / 'rtl'
        shutil.copytree(ROOT / 'rtl', rtl)
        shutil.copytree(clean / 'vectors', work / UNIT / 'vectors')
        shutil.copytree(clean / 'vectors_frontend', work / UNIT / 'vectors_frontend')
        text = (rtl / path).read_text()
        for old, new in edits:
            if text.count(old) != 1:
                log(f'fault {number}: text not found once in {path}: {old!r}')
                break
            text = text.replace(old, new)
        else:
            (rtl / path).write_text(text)
            log(f'fault {number}: {name}, {len(edits)} edits, running')
            code, output = run(work, rtl)
            missed += not judge(f'fault {number} ({name})', case, code, output, baseline)
            continue
        missed += 1

    log(f'{tried - missed} of {tried} faults caught')
    return 1 if missed else 0


if __name__ == '__main__':
    sys.exit(main())

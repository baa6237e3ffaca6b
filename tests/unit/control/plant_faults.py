#!/usr/bin/env python3
# Planted faults for the control test
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
UNIT = 'control'
BUILD = ROOT / 'build' / 'test_control' / 'planted'

# Case that must fail (empty for any), file under rtl/, text and its replacement
RTL_FAULTS = [
    ('frame wrap run', 'shell/control/control_tables.sv',
     "write_bank3 <= arrival_bank3[port] == 2'd2 ? 2'd0 : arrival_bank3[port] + 2'd1;",
     "write_bank3 <= arrival_bank3[port];"),
    ('sixty silent slots', 'shell/control/control_tables.sv',
     "invalidate3      <= 1'b1;", "invalidate3      <= 1'b0;"),
    ('message on both ports', 'shell/control/control_tables.sv',
     "\n                  && !(taken_valid && taken_frame == chosen_frame && taken_slot == chosen_slot);",
     ";"),
    ('late messages', 'shell/control/control_tables.sv',
     "distance == 15'd0 || distance >= HALF", "distance == 15'd0 || distance > HALF"),
    ('early messages', 'shell/control/control_tables.sv',
     "else if (distance != 15'd1)                    early <= 1'b1;",
     "else if (distance > 15'd2)                     early <= 1'b1;"),
    ('malformed message bodies', 'shell/control/control_assembler.sv',
     "if (overlap) body_bad <= 1'b1;", "if (1'b0) body_bad <= 1'b1;"),
    ('malformed fragment headers', 'shell/control/control_assembler.sv',
     "|| header_target[0] ||", "||"),
    ('bad fragment sequences', 'shell/control/control_assembler.sv',
     "order_bad      <= order_bad | (header_index != expected_index);",
     "order_bad      <= order_bad;"),
    ('a fragment of another type', 'shell/control/control_assembler.sv',
     "            other_type <= 1'b1;\n", ""),
    ('receive reset of port 0', 'shell/control/control_assembler.sv',
     "        mode <= WAIT_FIRST;\n        if (assembling) dropped <= 1'b1;\n",
     "        mode <= WAIT_FIRST;\n"),
    ('largest message', 'shell/control/control_assembler.sv',
     "stage_high[stage_byte[10:2]]", "stage_high[{1'b0, stage_byte[9:2]}]"),
    ('frame wrap run', 'shell/control/control_tables.sv',
     "issue_bank       = {1'b0, write_bank2};", "issue_bank       = write_bank3;"),
    ('slot tags are valid only', 'shell/control/control_tables.sv',
     "        TAG3:\n          if (tag_gap_open && tags_in_time) begin",
     "        TAG3:\n          if (1'b0) begin"),
    ('', 'shell/control/control_tables.sv',
     "localparam int TAG_GAP = 8;", "localparam int TAG_GAP = 4;"),
    ('no port accepts', 'shell/control/control_tables.sv',
     "      table_wr <= '0;\n      tag_gap  <= '0;", "      table_wr <= '1;\n      tag_gap  <= '0;"),
    ('counter reads while the counter counts', 'shell/control/control_counter_store.sv',
     "copy_value <= total;", "copy_value <= total - 32'd100;"),
    ('every register reads its reset value', 'shell/control/control.sv',
     "smoothing       <= 3'd3;", "smoothing       <= 3'd2;"),
    ('status fields read their reset values', 'shell/control/control.sv',
     "        reset_value   <= 1'b1;", "        reset_value   <= 1'b0;"),
    ('read-only fields', 'shell/control/control.sv',
     "              config_write <= 1'b1;", "              config_write <= 1'b0;"),
    ('message drops raise IRQ_STATUS', 'shell/control/control.sv',
     "irq_status <= (irq_status & ~write_data[15:0]) | irq_set;", "irq_status <= irq_status | irq_set;"),
    ('TIMER_LOAD advances', 'shell/control/control.sv',
     "end else if (slot_edge) begin", "end else if (1'b0) begin"),
    ('LINK_L_EYE and LINK_R_EYE read each lane', 'shell/control/control.sv',
     "{eye_value[s][15], 7'd0, eye_value[s][14:7], 9'd0, eye_value[s][6:0]}",
     "{eye_value[s][15], 8'd0, eye_value[s][14:7], 8'd0, eye_value[s][6:0]}"),
    ('every counter counts its events', 'shell/control/control.sv',
     "assign dp_events = {side_frame_error, frame_fifo_drop,",
     "assign dp_events = {side_frame_error[0], side_frame_error[1], frame_fifo_drop,"),
    ('datapath soft reset', 'shell/control/control.sv',
     "read_data <= status_valid ? status_data : 32'd0;", "read_data <= status_data;"),
    ('register writes and reads', 'shell/control/control_qspi.sv',
     "        qspi_io_oe <= 1'b0;\n      end else if (rise) begin",
     "        qspi_io_oe <= 1'b1;\n      end else if (rise) begin"),
    ('register writes and reads', 'shell/control/control_qspi.sv',
     "  assign fall     = !sck_sync[1] && sck_last;",
     "  logic [3:0] fall_delay;\n  always_ff @(posedge clk) fall_delay <= {fall_delay[2:0], !sck_sync[1] && sck_last};\n"
     "  assign fall     = fall_delay[3];"),
    ('power meter', 'shell/control/control.sv',
     "meter_slot = {read_addr[2], 1'b0, read_addr[4], read_addr[1:0]};",
     "meter_slot = {read_addr[1], 1'b0, read_addr[4], read_addr[2], read_addr[0]};"),
    ('power meter', 'shell/control/control_meter_bank.sv',
     "wanted <= wanted | flying | (command_write ? command : 2'b00);",
     "wanted <= wanted | (command_write ? command : 2'b00);"),
    ('power meter', 'shell/control/control_meter_bank.sv',
     "      if (fetch[4]) begin", "      if (fetch[2]) begin"),
    ('power meter', 'shell/control/control_meter_bank.sv',
     "reply_value <= word_in[fetch_side];", "reply_value <= word_in[0];"),
    ('a counter bank that owes a late copy', 'shell/control/control.sv',
     "owed[waiting_bank[1:0]] <= 1'b1;", "owed[waiting_bank[1:0]] <= 1'b0;"),
    ('a counter bank that owes a late copy', 'shell/control/control.sv',
     "if (bank_done[b] || !bank_up[b]) owed[b] <= 1'b0;", "if (!bank_up[b]) owed[b] <= 1'b0;"),
    ('a receive reset clears the late copy', 'shell/control/control.sv',
     "if (bank_done[b] || !bank_up[b]) owed[b] <= 1'b0;", "if (bank_done[b]) owed[b] <= 1'b0;"),
    ('a counter bank that owes a late copy', 'shell/control/control.sv',
     "end else if (bank_read && bank_up[read_bank] && !read_owed) begin",
     "end else if (bank_read && bank_up[read_bank]) begin"),
    # The mark lasts for one read only, so the next read waits and takes the late copy
    ('a counter bank that owes a late copy', 'shell/control/control.sv',
     "if (bank_done[b] || !bank_up[b]) owed[b] <= 1'b0;",
     "if (bank_done[b] || !bank_up[b] || (read_request && read_owed && read_bank[1:0] == 2'(b))) owed[b] <= 1'b0;"),
    # The copy request goes out only in the cycle it is asked for, so a read
    # that meets a closing request handshake is dropped
    ('a read while RXC is stopped in a closing request handshake', 'shell/control/control_counter_bank.sv',
     ".src_send(request_send),", ".src_send(copy_request),"),
    # A held copy request goes out with the index that control holds when the
    # crossing takes it, which a read of another bank can have changed
    ('a copy request held while RXC is stopped keeps its index across a read of another bank',
     'shell/control/control_counter_bank.sv',
     ".src_data(request_index),", ".src_data(copy_index),"),
    # A timeout marks its bank only while the transfer runs, so a fetched
    # word whose CS_N rose first leaves no mark and the next read waits again
    ('a counter word fetched and never clocked out', 'shell/control/control.sv',
     "if (!bank_done[waiting_bank] && bank_up[waiting_bank] && !waiting_bank[2])",
     "if (!bank_done[waiting_bank] && bank_up[waiting_bank] && !waiting_bank[2] && transfer_active)"),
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
    (work / 'output.log').write_text(result.stdout)
    return result.returncode, result.stdout


def failures(output):
    # Failed cases with their error counts
    result = {}
    for line in output.splitlines():
        if 'case ' in line and ': FAILED' in line:
            name, rest = line.split('case ', 1)[1].split(': FAILED', 1)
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
    return caught


def main():
    # Run only the numbered faults when given, and the vector fault as 'vector'
    chosen = sys.argv[1:]
    tried = missed = 0

    # Cases that fail on the unchanged RTL, read from the last clean run
    clean = ROOT / 'build' / 'test_control' / 'control' / 'run.log'
    if not clean.exists():
        log(f'no clean run log at {clean}, run run.sh first')
        return 1
    baseline = failures(clean.read_text())
    log(f'{len(baseline)} cases fail on the unchanged RTL')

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
        missed += not judge(f'fault {number} in {path}', case, code, output, baseline)

    # Corrupt one beam 1 weight of the third accepted message, and the slot of one tag check
    if not chosen or 'vector' in chosen:
        tried += 1
        work = BUILD / 'vector'
        shutil.rmtree(work, ignore_errors=True)
        vectors = work / UNIT / 'vectors'
        subprocess.run([sys.executable, str(ROOT / 'tests' / 'unit' / UNIT / 'gen_vectors.py'),
                        str(vectors)], check=True, stdout=subprocess.DEVNULL,
                       env=dict(os.environ, PYTHONPATH=str(ROOT / 'model')))
        tables = (vectors / 'tables.hex').read_text().splitlines()
        pointer = 0
        for _ in range(2):
            allocations, rbs = int(tables[pointer + 5], 16), int(tables[pointer + 6], 16)
            pointer += 7 + 100 + 17 * allocations + 13 * rbs
        allocations = int(tables[pointer + 5], 16)
        index = pointer + 7 + 100 + 8 * allocations + 3
        tables[index] = f'{int(tables[index], 16) ^ 0x00010000:08x}'
        (vectors / 'tables.hex').write_text('\n'.join(tables) + '\n')
        script = (vectors / 'script.txt').read_text().splitlines()
        cases = (vectors / 'cases.txt').read_text().splitlines()
        silent = next(n for n, name in enumerate(cases) if name.startswith('sixty silent slots'))
        tag_lines = [n for n, line in enumerate(script) if line.startswith(f'tags {silent:x} ')]
        fields = script[tag_lines[-1]].split()
        fields[3] = f'{(int(fields[3], 16) + 1) % 20:x}'
        script[tag_lines[-1]] = ' '.join(fields)
        (vectors / 'script.txt').write_text('\n'.join(script) + '\n')
        log('vector: running with one TBL_W1 word and one tag check slot changed')
        code, output = run(work, keep_vectors=True)
        caught = judge('wrong expected weight', 'frame wrap run', code, output, baseline)
        caught &= judge('wrong expected slot', 'sixty silent slots', code, output, baseline)
        missed += not caught

    log(f'{tried - missed} of {tried} faults caught')
    return 1 if missed else 0


if __name__ == '__main__':
    sys.exit(main())

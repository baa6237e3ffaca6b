#!/usr/bin/env python3
# Planted faults for the fronthaul test
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
UNIT = 'fronthaul'
BUILD = ROOT / 'build' / 'test_comb' / 'planted' / UNIT
FRAMER = 'shell/fronthaul/fronthaul_framer.sv'
TX_MAC = 'shell/fronthaul/fronthaul_tx_mac.sv'
RX_MAC = 'shell/fronthaul/fronthaul_rx_mac.sv'

# Case that must fail, file under rtl/, text and its replacement
RTL_FAULTS = [
    ('compression exponents 0 to 9', FRAMER,
     "fetch_half     <= 9'(10'd1 << read_exp >> 1);", "fetch_half     <= 9'(0);"),
    ('compression exponents 0 to 9', FRAMER,
     "return shifted[8] && !v[18] ? 9'h0FF : shifted[8:0];", "return shifted[8:0];"),
    ('frame order and header, variant A', FRAMER,
     "band_header[round_stream]};", "band_header[!round_stream]};"),
    ('upper half band only, variant B', FRAMER,
     "main_beat.tag.skip_cov & !variant_b", "main_beat.tag.skip_cov"),
    ('frame FIFO full', FRAMER,
     "admit && committed <= 3'(SLOTS - 2)", "admit && committed <= 3'(SLOTS)"),
    ('frame FIFO full', TX_MAC,
     "localparam int GAP_CYCLES = 11;", "localparam int GAP_CYCLES = 10;"),
    ('transmit reset: next frames whole, numbered from 0', TX_MAC,
     "      sequence_number <= '0;", "      sequence_number <= 16'd7;"),
    ('transmit reset: six frames dropped whole and counted', FRAMER,
     "if (was_up && !crossing_up) new_drops = new_drops + 4'(committed);", ""),
    ('datapath reset: frame cut with TX_ER', TX_MAC,
     "stage_error <= state == TX_ABORT;", "stage_error <= 1'b0;"),
    ('TXC running outside resets', 'shell/fronthaul/fronthaul_rgmii_io.sv',
     ".D0(1'b1), .D1(1'b0), .Q(rgmii_txc)", ".D0(1'b0), .D1(1'b1), .Q(rgmii_txc)"),
    ('rx good frames', RX_MAC,
     "commit_length <= byte_count - 11'd18;", "commit_length <= byte_count - 11'd17;"),
    ('rx bad FCS dropped and counted', RX_MAC,
     "end_crc_ok    <= crc == CRC_RESIDUE;", "end_crc_ok    <= 1'b1;"),
    ('rx wrong EtherType dropped and counted', RX_MAC,
     "wire type_ok = end_type_ok;", "wire type_ok = 1'b1;"),
    ('rx runt dropped and counted', RX_MAC,
     "localparam int MIN_FRAME = 64;", "localparam int MIN_FRAME = 40;"),
    ('rx four full fragments back to back', RX_MAC,
     "localparam int RING_BYTES = 8192;", "localparam int RING_BYTES = 2048;"),
    ('rx in-band status between frames', RX_MAC,
     "link_up          <= in_data[0];", "link_up          <= in_data[1];"),
    ('rx reset mid-frame', RX_MAC,
     "      state            <= RX_RESYNC;", "      state            <= RX_DISCARD;"),
    ('control reset mid-copy', 'common/async_fifo.sv',
     "      not_empty <= 1'b0;\n      rd_valid <= 1'b0;", "      not_empty <= 1'b0;\n      rd_valid <= 1'b1;"),
    ('rx reset set and released inside a frame', RX_MAC,
     "        RX_RESYNC:\n          if (!in_dv) state <= RX_IDLE;", "        RX_RESYNC:\n          state <= RX_IDLE;"),
    ('ready round trip through the skid buffer', 'common/skid_buffer.sv',
     "        spare_valid <= 1'b1;", "        spare_valid <= 1'b0;"),
    ("addresses and EtherType written in a frame's header", TX_MAC,
     "next_byte = frame_du_mac[8 * (5 - count) +: 8];", "next_byte = du_mac[8 * (5 - count) +: 8];"),
    ('rx EtherType written inside a frame', RX_MAC,
     "if (state != RX_FRAME) frame_ethertype <= ethertype;", "frame_ethertype <= ethertype;"),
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

    # Corrupt the last expected payload, then drop the last expected frame
    if chosen and 'vector' not in chosen:
        log(f'{tried - missed} of {tried} faults caught')
        return 1 if missed else 0
    for name, case in (('payload', 'rx EtherType written inside a frame'), ('frames', 'every expected frame seen')):
        work = BUILD / f'vector_{name}'
        shutil.rmtree(work, ignore_errors=True)
        vectors = work / UNIT / 'vectors'
        subprocess.run([sys.executable, str(ROOT / 'tests' / 'unit' / UNIT / 'gen_vectors.py'),
                        str(vectors)], check=True, stdout=subprocess.DEVNULL,
                       env=dict(os.environ, PYTHONPATH=str(ROOT / 'model')))
        if name == 'payload':
            payload = vectors / 'rx_payload.hex'
            lines = payload.read_text().splitlines()
            lines[-5] = f'{int(lines[-5], 16) ^ 0x01:02x}'
            payload.write_text('\n'.join(lines) + '\n')
        else:
            counts = vectors / 'counts.hex'
            lines = counts.read_text().splitlines()
            lines[1] = f'{int(lines[1], 16) - 1:08x}'
            counts.write_text('\n'.join(lines) + '\n')
        code, output = run(work, keep_vectors=True)
        tried += 1
        missed += not judge(f'edited {name} vectors', case, code, output)

    log(f'{tried - missed} of {tried} faults caught')
    return 1 if missed else 0


if __name__ == '__main__':
    sys.exit(main())

#!/usr/bin/env python3
# Fronthaul unit vectors
import argparse
import sys
from pathlib import Path

import numpy as np

from ulc.bfp import compress_rb
from ulc.crc import crc32
from ulc.ethernet import PREAMBLE, ethernet_frame, receive_frame, wire_bytes
from ulc.framing import compress_stream, frame_payload
from ulc.timer import SymbolTag

DU_MAC = 0x0211_2233_4455
OWN_MAC = 0x02AA_BBCC_DDEE
ETHERTYPE = 0x88B5

# Settings that the testbench writes part way through a frame
NEW_DU_MAC = 0x0266_7788_99AA
NEW_OWN_MAC = 0x02DD_EEFF_0011
NEW_ETHERTYPE = 0x88B6
WIRE_FRAME_BYTES = 8 + 14 + 1387 + 4

# Receive outcomes, as the testbench codes them
RX_GOOD, RX_FCS, RX_TYPE, RX_CUT_BY_RX_RESET, RX_LOST_TO_CONTROL_RESET = range(5)


def log(message):
    print(f'gen fronthaul: {message}', flush=True)


def pack_tag(tag):
    fields = [(tag.frame, 10), (tag.slot, 5), (tag.sym, 3), (tag.bank3, 2), (tag.bank2, 1),
              (int(tag.ext_cp), 1), (int(tag.dmrs), 1), (int(tag.skip_cov), 1),
              (int(tag.lost_l), 1), (int(tag.lost_r), 1)]
    value = 0
    for field, bits in fields:
        value = (value << bits) | (field & ((1 << bits) - 1))
    return value


def pack_beat(stream, rb, sub, last, re, im, tag):
    value = 1
    for field, bits in [(stream, 1), (rb, 7), (sub, 4), (int(last), 1), (re, 18), (im, 18)]:
        value = (value << bits) | (int(field) & ((1 << bits) - 1))
    return (value << 26) | pack_tag(tag)


class Plan:

    def __init__(self):
        self.beats = []
        self.bands = []
        self.frames = []
        self.cut = []

    def band(self, variant, tag, streams, half, last_band, sequence=None, cut_first=False,
             sent=True, headers=None):
        # Beats of one half band, stream 0 then stream 1 within every RB
        for rb in range(50 * half, 50 * half + 50):
            for stream in range(2):
                for sub in range(12):
                    re, im = streams[stream][12 * rb + sub]
                    last = last_band and rb == 50 * half + 49 and stream == 1 and sub == 11
                    self.beats.append(pack_beat(stream, rb, sub, last, re, im, tag))
        self.bands.append(int(variant == 'B'))
        if not sent:
            return

        # Expected wire bytes of both frames
        compressed = [compress_stream(streams[s]) for s in range(2)]
        everything = np.zeros(100, dtype=np.int64)
        for stream in range(2):
            if cut_first and stream == 1:
                break
            exponents, mantissas = compressed[stream]
            payload = frame_payload(variant, stream, half, tag, (sequence + stream) & 0xFFFF,
                                    exponents, mantissas, everything)
            du_mac, own_mac, ethertype = headers[stream] if headers else (DU_MAC, OWN_MAC, ETHERTYPE)
            frame = wire_bytes(ethernet_frame(du_mac, own_mac, ethertype, payload))
            assert len(frame) == WIRE_FRAME_BYTES
            self.frames.append(frame)
            self.cut.append(int(cut_first))


def exponent_stream(rng, bits):
    # Each RB aims at one exponent, with extremes and round-half ties
    top = 9 if bits == 18 else 7
    values = np.zeros((1200, 2), dtype=np.int64)
    for rb in range(100):
        exponent = rb % (top + 1)
        limit = 1 << (8 + exponent)
        low = limit >> 1 if exponent else 0
        block = rng.integers(-limit, limit, size=24)
        block[rng.integers(0, 24)] = rng.choice([low, -low - 1]) if exponent else 200
        pattern = (rb // (top + 1)) % 4
        if pattern == 0:
            block[3] = limit - 1
        elif pattern == 1:
            block[5] = -limit
        elif pattern == 2 and exponent:
            block[7] = limit - (1 << (exponent - 1))
            block[8] = -limit + (1 << (exponent - 1))
        elif pattern == 3:
            block[:] = np.clip(block, -limit, limit - 1)
            block[0] = limit - 1
            block[1] = -limit
        values[12 * rb:12 * rb + 12] = block.reshape(12, 2)
        found, _ = compress_rb(block)
        assert found == exponent, (rb, found, exponent)
    return values


def random_stream(rng, bits, allocated):
    values = np.zeros((1200, 2), dtype=np.int64)
    for rb in range(100):
        if not allocated[rb]:
            continue
        scale = 1 << int(rng.integers(3, bits))
        values[12 * rb:12 * rb + 12] = rng.integers(-scale, scale, size=(12, 2))
    return np.clip(values, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def build_transmit(rng):
    plan = Plan()

    # Compression at every exponent, variant B
    tag = SymbolTag(frame=17, slot=5, sym=2, bank3=1, lost_l=True)
    streams = [exponent_stream(rng, 18), exponent_stream(rng, 18)]
    plan.band('B', tag, streams, 0, False, 0)
    plan.band('B', tag, streams, 1, True, 2)

    # Variant A symbol with unallocated RBs
    allocated = rng.random(100) < 0.7
    tag = SymbolTag(frame=1023, slot=19, sym=4, bank3=2, bank2=1, skip_cov=True, lost_r=True)
    streams = [random_stream(rng, 16, allocated), random_stream(rng, 16, allocated)]
    streams[0][0] = (32767, -32768)
    streams[1][1] = (-32768, 32767)
    plan.band('A', tag, streams, 0, False, 4)
    plan.band('A', tag, streams, 1, True, 6)

    # Variant B upper half band only, extended CP
    allocated = np.arange(100) >= 60
    tag = SymbolTag(frame=512, slot=0, sym=5, ext_cp=True, skip_cov=True, lost_l=True, lost_r=True)
    streams = [random_stream(rng, 18, allocated), random_stream(rng, 18, allocated)]
    plan.band('B', tag, streams, 1, True, 8)

    # Five half bands at full rate
    sequence = 10
    for index in range(5):
        tag = SymbolTag(frame=300, slot=7, sym=index // 2, bank3=index % 3)
        streams = [random_stream(rng, 16, np.ones(100, bool)) for _ in range(2)]
        plan.band('A', tag, streams, index % 2, index % 2 == 1, sequence)
        sequence += 2

    # Transmit reset cuts the first frame and drops the rest
    tag = SymbolTag(frame=301, slot=8, sym=0)
    streams = [random_stream(rng, 18, np.ones(100, bool)) for _ in range(2)]
    plan.band('B', tag, streams, 0, False, sequence, cut_first=True)
    plan.band('B', tag, streams, 1, True, sent=False)
    tag = SymbolTag(frame=301, slot=8, sym=1)
    plan.band('B', tag, streams, 0, False, sent=False)
    tag = SymbolTag(frame=301, slot=8, sym=2, lost_l=True)
    plan.band('B', tag, streams, 1, True, 0)

    # Datapath reset during a band
    tag = SymbolTag(frame=302, slot=9, sym=1)
    streams = [random_stream(rng, 16, np.ones(100, bool)) for _ in range(2)]
    plan.band('A', tag, streams, 0, False, 2, cut_first=True)
    plan.band('A', tag, streams, 1, True, sent=False)
    tag = SymbolTag(frame=302, slot=10, sym=0)
    plan.band('A', tag, streams, 0, False, sent=False)
    tag = SymbolTag(frame=302, slot=10, sym=2)
    plan.band('A', tag, streams, 0, False, 3)

    # Addresses and EtherType written during the first frame's header take
    # effect at the second frame
    tag = SymbolTag(frame=304, slot=12, sym=0)
    streams = [random_stream(rng, 16, np.ones(100, bool)) for _ in range(2)]
    plan.band('A', tag, streams, 0, False, 5,
              headers=[(DU_MAC, OWN_MAC, ETHERTYPE), (NEW_DU_MAC, NEW_OWN_MAC, NEW_ETHERTYPE)])

    # Six half bands at full rate through a skid buffer
    sequence = 7
    for index in range(6):
        tag = SymbolTag(frame=303, slot=11, sym=index // 2, bank3=index % 3, lost_r=bool(index % 2))
        streams = [random_stream(rng, 18, np.ones(100, bool)) for _ in range(2)]
        plan.band('B', tag, streams, index % 2, index % 2 == 1, sequence)
        sequence += 2
    return plan


def receive_cases(rng):
    def frame_of(size, ethertype=ETHERTYPE):
        return ethernet_frame(OWN_MAC, DU_MAC, ethertype, rng.integers(0, 256, size).astype(np.uint8).tobytes())

    cases = []
    cases.append(('good', frame_of(46)))
    cases.append(('good', frame_of(20)))
    cases.append(('good', frame_of(1500)))
    bad = bytearray(frame_of(200))
    bad[100] ^= 0x10
    cases.append(('bad fcs', bytes(bad)))
    cases.append(('wrong type', frame_of(120, 0x88B6)))

    # A runt keeps a valid FCS over its 40 bytes
    body = bytes(frame_of(30)[:40])
    cases.append(('runt', body + crc32(body).to_bytes(4, 'little')))
    cases.append(('good', frame_of(64)))
    cases.append(('oversize', frame_of(1504)))
    for _ in range(4):
        cases.append(('back to back', frame_of(1496)))
    cases.append(('good', frame_of(300)))
    cases.append(('rx reset', frame_of(700)))
    cases.append(('after rx reset', frame_of(500)))
    cases.append(('control reset', frame_of(1000)))
    cases.append(('after control reset', frame_of(400)))
    cases.append(('rx reset inside', frame_of(700)))
    cases.append(('after rx reset inside', frame_of(300)))

    # The receive EtherType changes in the payload of the first and
    # third frame, each of which is judged by the type set when it started
    cases.append(('type written inside', frame_of(600)))
    cases.append(('after type written', frame_of(200), NEW_ETHERTYPE))
    cases.append(('new type, old written inside', frame_of(300, NEW_ETHERTYPE), NEW_ETHERTYPE))
    cases.append(('after old type written', frame_of(100)))
    return cases


def write_lines(path, values, digits):
    with open(path, 'w') as out:
        for value in values:
            out.write(f'{value:0{digits}x}\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('out', type=Path)
    parser.add_argument('--seed', type=int, default=8)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    # Transmit bands and expected wire frames
    plan = build_transmit(rng)
    write_lines(args.out / 'beats.hex', plan.beats, 19)
    write_lines(args.out / 'bands.hex', plan.bands, 1)
    write_lines(args.out / 'tx_frames.hex', [b for frame in plan.frames for b in frame], 2)
    write_lines(args.out / 'tx_cut.hex', plan.cut, 1)
    log(f'{len(plan.bands)} half bands, {len(plan.beats)} beats, {len(plan.frames)} expected frames')

    # Receive frames and their outcomes under the model
    wire, index, outcome, payloads = [], [], [], []
    for name, frame, *judged in receive_cases(rng):
        payload, reason = receive_frame(frame, judged[0] if judged else ETHERTYPE)
        if reason == 'fcs':
            code = RX_FCS
        elif reason == 'ethertype':
            code = RX_TYPE
        elif name in ('rx reset', 'rx reset inside'):
            code = RX_CUT_BY_RX_RESET
        elif name == 'control reset':
            code = RX_LOST_TO_CONTROL_RESET
        else:
            code = RX_GOOD
        data = PREAMBLE + frame
        index.append((len(wire) << 12) | len(data))
        wire += data
        outcome.append(code)
        if code == RX_GOOD:
            payloads.append((len(payload), payload))
        log(f'receive frame {len(outcome) - 1}: {name}, {len(frame)} bytes, outcome {code}')
    write_lines(args.out / 'rx_wire.hex', wire, 2)
    write_lines(args.out / 'rx_index.hex', index, 8)
    write_lines(args.out / 'rx_outcome.hex', outcome, 1)
    write_lines(args.out / 'rx_payload_length.hex', [n for n, _ in payloads], 3)
    write_lines(args.out / 'rx_payload.hex', [b for _, p in payloads for b in p], 2)
    write_lines(args.out / 'counts.hex', [len(plan.bands), len(plan.frames), len(outcome),
                                          len(payloads), len(wire), len(plan.beats)], 8)
    log(f'written to {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())

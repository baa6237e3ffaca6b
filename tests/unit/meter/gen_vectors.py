#!/usr/bin/env python3
# Power meter unit vectors
import argparse
import os
import math
from pathlib import Path

import numpy as np

SAMPLES = 2048
PATHS = 4
BEATS = PATHS * SAMPLES
LAST = BEATS - 1
NONE = 0x2000
FULL = 2**32 - 1
SNAPSHOT, CLEAR = 1, 2
REQUEST, SHIFT, THRESHOLD, RESET = 1, 2, 3, 4
COPY_WAIT = 1024

# A shift presented up to SHIFT_DELAY cycles and a request up to END_DELAY
# cycles after a symbol's last beat still reach that symbol's end, and the
# threshold presented in the cycle after beat 0 is the symbol's own. They were
# measured on the RTL, since the documents give no cycle. Interface lets a
# symbol end take or leave a request written less than 2 us (245 cycles)
# before it.
SHIFT_DELAY = int(os.environ.get('METER_SHIFT_DELAY', 12))
END_DELAY = int(os.environ.get('METER_END_DELAY', 12))
THRESHOLD_BEAT = int(os.environ.get('METER_THRESHOLD_BEAT', 1))
assert SHIFT_DELAY <= END_DELAY < 245


def log(message):
    print(f'gen meter: {message}', flush=True)


def totals(block, threshold):
    # Exact energy and overloaded samples of each path
    parts = block.astype(np.int64)
    energy = (parts ** 2).sum(axis=(0, 2))
    over = (np.abs(parts) >= threshold).any(axis=2).sum(axis=0)
    return [int(e) for e in energy], [int(o) for o in over]


class Meter:

    def __init__(self):
        self.reset()

    def reset(self):
        self.state = [0] * PATHS
        self.empty = True
        self.overload = [0] * PATHS
        self.symbols = 0
        self.words = [0] * 9

    def symbol_end(self, energy, over, measured, shift, bits):
        # Update, copy and restart, then clear
        if measured:
            for p in range(PATHS):
                target = energy[p] << 7
                if self.empty:
                    self.state[p] = target
                else:
                    self.state[p] += (target - self.state[p]) >> shift
                self.overload[p] = min(self.overload[p] + over[p], FULL)
            self.empty = False
            self.symbols = min(self.symbols + 1, FULL)
        if bits & SNAPSHOT:
            self.words = [s >> 18 for s in self.state] + self.overload + [self.symbols]
            self.overload = [0] * PATHS
            self.symbols = 0
        if bits & CLEAR:
            self.state = [0] * PATHS
            self.empty = True


class Blocks:

    def __init__(self):
        self.keys = {}
        self.data = []

    def add(self, key, make):
        if key not in self.keys:
            self.keys[key] = len(self.data)
            block = np.asarray(make(), dtype=np.int64)
            assert block.shape == (SAMPLES, PATHS, 2)
            assert block.min() >= -32768 and block.max() <= 32767
            self.data.append(block)
        return self.keys[key]


BLOCKS = Blocks()


def seed_of(key):
    return sum((n + 1) * ord(c) for n, c in enumerate(key)) & 0xFFFFFFFF


def constant(value):
    return lambda: np.full((SAMPLES, PATHS, 2), value)


def noise(levels_db, seed):
    # Gaussian parts at a mean I^2 + Q^2 of 2^31 * 10^(dB/10) per path
    def make():
        rng = np.random.default_rng(seed)
        block = np.zeros((SAMPLES, PATHS, 2))
        for p, level in enumerate(levels_db):
            if level is None:
                continue
            sigma = math.sqrt(2**31 * 10 ** (level / 10) / 2)
            block[:, p, :] = np.round(rng.normal(0, sigma, (SAMPLES, 2)))
        return np.clip(block, -32768, 32767)
    return make


def uniform(seed):
    return lambda: np.random.default_rng(seed).integers(-32768, 32768, (SAMPLES, PATHS, 2))


def exact(energies, seed):
    # Parts whose squares sum to the given energy on each path, the last eight
    # samples taking the remainder as a greedy sum of squares
    def make():
        rng = np.random.default_rng(seed)
        block = np.zeros((SAMPLES, PATHS, 2), dtype=np.int64)
        for p, energy in enumerate(energies):
            scale = math.sqrt(energy / SAMPLES / 2) * 0.97
            body = np.round(rng.normal(0, scale, (SAMPLES - 8, 2))).astype(np.int64)
            while int((body ** 2).sum()) > energy:
                body = np.sign(body) * (np.abs(body) * 9 // 10)
            block[:SAMPLES - 8, p, :] = body
            rest = energy - int((body ** 2).sum())
            tail = []
            while rest > 0:
                part = min(math.isqrt(rest), 32767)
                tail.append(part if rng.integers(2) else -part)
                rest -= part * part
            if len(tail) > 16:
                raise ValueError(f'energy {energy} needs {len(tail)} tail parts')
            tail += [0] * (16 - len(tail))
            block[SAMPLES - 8:, p, :] = np.array(tail).reshape(8, 2)
            assert int((block[:, p, :] ** 2).sum()) == energy
        return block
    return make


def edges(seed):
    # Parts at and next to the rails on each path, one sample with both parts
    # over, the rest small
    def make():
        rng = np.random.default_rng(seed)
        block = rng.integers(-2000, 2001, (SAMPLES, PATHS, 2))
        rails = [-32768, -32767, 32767, 32766, -32766, 32765, 16384, -16385]
        for p in range(PATHS):
            spots = rng.choice(SAMPLES, size=4 * len(rails) + 2, replace=False)
            for n, value in enumerate(rails * 2):
                block[spots[n], p, n % 2] = value
            block[spots[-1], p, :] = (-32768, 32767)
            block[spots[-2], p, :] = (32766, -32766)
        return block
    return make


class Builder:

    def __init__(self):
        self.lines = []
        self.meter = Meter()
        self.shift = 4
        self.threshold = 0x7FFF
        self.pending = 0
        self.copies = 0
        self.bank = 0
        self.events = []

        # The end of the last symbol while it can still take a request or a shift
        self.open = None
        self.end_shift = None
        self.since = END_DELAY + 1

    def emit(self, *fields):
        self.lines.append(' '.join(f'{f:x}' if isinstance(f, int) else f for f in fields))

    def freeze(self):
        # The end takes its shift before its requests
        if self.open and self.end_shift is None:
            self.end_shift = self.shift

    def close(self):
        # Update, copy and clear with the shift and requests that the end took
        if self.open:
            self.freeze()
            energy, over, measured, bits = self.open
            self.meter.symbol_end(energy, over, measured, self.end_shift, bits)
            self.copies += bits != 0
            self.open = None

    def tick(self, cycles):
        if self.since + cycles > SHIFT_DELAY and self.since <= SHIFT_DELAY:
            self.freeze()
        self.since += cycles
        if self.since > END_DELAY:
            self.close()

    def take(self, bits):
        if self.open:
            self.open = self.open[:3] + (self.open[3] | bits,)
        else:
            self.pending |= bits

    def start(self):
        # Settings at their register reset values, since a case follows another
        self.set_shift(4)
        self.set_threshold(0x7FFF)

    def reset(self, cycles=6):
        # A reset drops a symbol end still being carried out
        self.emit('R', cycles)
        self.meter.reset()
        self.pending = 0
        self.open = None
        self.since = END_DELAY + 1
        self.copies = 0

    def idle(self, cycles):
        self.emit('I', cycles)
        self.tick(cycles)

    def set_shift(self, shift):
        self.emit('K', shift)
        self.tick(1)
        self.shift = shift

    def set_threshold(self, threshold):
        self.emit('T', threshold)
        self.tick(1)
        self.threshold = threshold

    def request(self, bits):
        self.emit('Q', bits)
        self.tick(1)
        self.take(bits)

    def event(self, beat, kind, value):
        self.events.append((beat, kind, value))

    def symbol(self, block, lost=None, cut=NONE, bank3=None):
        first, last = lost if lost else (NONE, 0)
        if bank3 is None:
            bank3 = self.bank
            self.bank = (self.bank + 1) % 3
        events = sorted(self.events, key=lambda e: e[0])
        self.events = []
        for beat, kind, value in events:
            self.emit('E', beat, kind, value)
        self.emit('S', block, bank3, first, last, cut)

        # Early beats still reach the end of the symbol before, the threshold
        # counts up to its second beat
        before = self.since
        threshold = None
        for beat, kind, value in events:
            assert 0 <= beat <= LAST
            if before + beat + 1 > SHIFT_DELAY and self.since <= SHIFT_DELAY:
                self.freeze()
            self.since = before + beat + 1
            if self.since > END_DELAY:
                self.close()
            if beat > THRESHOLD_BEAT and threshold is None:
                threshold = self.threshold
            if kind == REQUEST:
                self.take(value)
            elif kind == SHIFT:
                self.shift = value
            elif kind == THRESHOLD:
                self.threshold = value
            elif kind == RESET:
                self.meter.reset()
                self.pending = 0
                self.since = END_DELAY + 1
                return
        self.close()
        if threshold is None:
            threshold = self.threshold

        energy, over = totals(BLOCKS.data[block], threshold)
        measured = first > last and cut > LAST
        self.open = (energy, over, measured, self.pending)
        self.end_shift = None
        self.pending = 0
        self.since = 0

    def copied(self, limit=COPY_WAIT):
        self.close()
        self.since = END_DELAY + 1
        self.emit('P', self.copies, limit)
        self.copies = 0

    def read(self, select):
        assert not self.open, 'read inside a symbol end'
        self.emit('W', select, self.meter.words[select])

    def read_all(self):
        for select in range(9):
            self.read(select)

    def latency(self, first, second):
        assert not self.open and self.meter.words[first] != self.meter.words[second]
        self.emit('M', first, second, self.meter.words[second])

    def deposit(self, path, value):
        # Path 4 is the symbol count
        assert not self.open, 'deposit inside a symbol end'
        self.emit('D', path, value)
        if path < PATHS:
            self.meter.overload[path] = value
        else:
            self.meter.symbols = value

    def watch(self, hold=1, offset=0):
        # The new words go in beside the old ones once they are known
        assert not self.open
        self.emit('O', *self.meter.words)
        self.watched = len(self.lines)
        self.emit('A', hold, offset)

    def unwatch(self):
        self.close()
        self.lines.insert(self.watched, ' '.join(['N'] + [f'{w:x}' for w in self.meter.words]))
        self.emit('Z')

    def snapshot_symbol(self, block, beat=4000, **options):
        # One symbol with a snapshot request inside it, then every word
        self.event(beat, REQUEST, SNAPSHOT)
        self.symbol(block, **options)
        self.copied()
        self.read_all()


def noise_block(name, levels):
    return BLOCKS.add(name, noise(levels, seed_of(name)))


def case_reset_values(b):
    b.reset()
    b.read_all()
    b.request(SNAPSHOT)
    b.symbol(noise_block('lost', [-10, -10, -10, -10]), lost=(0, LAST))
    b.copied()
    b.read_all()
    b.request(SNAPSHOT)
    b.symbol(noise_block('cut', [-10, -10, -10, -10]), cut=0)
    b.copied()
    b.read_all()


def case_latency(b):
    b.reset()
    b.set_shift(0)
    b.snapshot_symbol(noise_block('latency', [-6, -26, -46, -66]))
    b.latency(0, 1)
    b.latency(1, 8)
    b.latency(8, 4)


def case_zero(b):
    b.reset()
    b.set_shift(0)
    zero = BLOCKS.add('zero', constant(0))
    b.snapshot_symbol(zero)
    b.snapshot_symbol(noise_block('before zero', [-20, -30, -40, -50]))
    b.snapshot_symbol(zero)
    b.snapshot_symbol(zero)


def case_exact_k0(b):
    b.reset()
    b.set_shift(0)
    levels = [[-6, -26, -46, -66], [-70, -3, -40, -12], [-1, -71, -20, -33],
              [-50, -50, -0.5, -80], [-13, -9, -67, -2], [-90, -30, -25, -60]]
    for n, level in enumerate(levels):
        b.snapshot_symbol(noise_block(f'random {n}', level), beat=997 * (n + 1))
    b.snapshot_symbol(BLOCKS.add('uniform', uniform(7)))


def case_full_scale(b):
    b.reset()
    low = BLOCKS.add('full negative', constant(-32768))
    high = BLOCKS.add('full positive', constant(32767))
    b.set_shift(0)
    b.snapshot_symbol(low)
    b.snapshot_symbol(low)
    b.snapshot_symbol(high)
    b.snapshot_symbol(low)
    b.set_shift(7)
    b.snapshot_symbol(low)
    b.snapshot_symbol(BLOCKS.add('zero', constant(0)))
    b.snapshot_symbol(low)


def case_filter(b):
    for shift in range(1, 8):
        b.reset()
        b.set_shift(shift)
        names = ['load', 'rise 1', 'rise 2', 'rise 3', 'fall 1', 'fall 2', 'fall 3']
        levels = [[-30, -60, -10, -70], [-10, -40, -10, -68], [-3, -20, -9, -68],
                  [-3, -20, -9, -67], [-40, -70, -11, -69], [-60, -75, -30, -69],
                  [-60, -75, -30, -72]]
        for name, level in zip(names, levels):
            b.snapshot_symbol(noise_block(f'filter {shift} {name}', level), beat=123 * shift + 50)


def case_small_step(b):
    # A path at -70 dBFS steps up 2 dB with k = 7, the others sit close to an
    # integer step of the mean, where only the extra fraction bits move a reading
    b.reset()
    b.set_shift(7)
    before = BLOCKS.add('step before', exact([439706, 439706, 614300, 2048 * 50 - 9], 11))
    after = BLOCKS.add('step after', exact([696892, 439706 + 130, 614401, 2048 * 50 + 3], 12))
    b.snapshot_symbol(before)
    for n in range(12):
        b.snapshot_symbol(after, beat=300 + n)


def case_boundary(b):
    b.reset()
    b.set_shift(2)
    before = BLOCKS.add('boundary before', exact([614301, 2048 * 77 + 5, 2048 * 900 + 200, 11], 21))
    after = BLOCKS.add('boundary after', exact([614401, 2048 * 77 + 1, 2048 * 900 + 2, 2048 + 1], 22))
    b.snapshot_symbol(before)
    b.event(10, REQUEST, SNAPSHOT)
    for n in range(24):
        b.symbol(after)
        if n % 6 == 5:
            b.copied()
            b.read_all()
            b.event(10, REQUEST, SNAPSHOT)
    b.symbol(after)
    b.copied()
    b.read_all()


def case_first_load(b):
    b.reset()
    b.set_shift(7)
    b.symbol(noise_block('load lost', [-3, -3, -3, -3]), lost=(0, LAST))
    b.snapshot_symbol(noise_block('load first', [-20, -40, -60, -70]))
    b.snapshot_symbol(noise_block('load second', [-10, -10, -10, -10]))
    b.event(5000, REQUEST, CLEAR)
    b.symbol(noise_block('load third', [-30, -30, -30, -30]))
    b.copied()
    b.read_all()
    b.symbol(noise_block('load cut', [-1, -1, -1, -1]), cut=4000)
    b.snapshot_symbol(noise_block('load after clear', [-50, -15, -35, -65]))
    b.snapshot_symbol(noise_block('load later', [-45, -20, -30, -60]))


def case_shift_change(b):
    b.reset()
    b.set_shift(0)
    b.snapshot_symbol(noise_block('shift a', [-20, -20, -20, -20]))
    b.set_shift(3)
    b.snapshot_symbol(noise_block('shift b', [-5, -30, -50, -10]))
    b.event(4096, SHIFT, 6)
    b.snapshot_symbol(noise_block('shift c', [-45, -10, -15, -25]))
    b.idle(64)
    b.set_shift(1)
    b.snapshot_symbol(noise_block('shift d', [-70, -60, -8, -40]))

    # Change k in mid-symbol between back-to-back symbols, and read at the end
    b.event(2000, SHIFT, 5)
    b.symbol(noise_block('shift e', [-25, -35, -45, -55]))
    b.event(6000, SHIFT, 2)
    b.symbol(noise_block('shift f', [-5, -5, -5, -5]))
    b.event(100, SHIFT, 7)
    b.event(200, REQUEST, SNAPSHOT)
    b.symbol(noise_block('shift g', [-65, -62, -61, -60]))
    b.copied()
    b.read_all()


def case_overload_default(b):
    b.reset()
    b.set_shift(0)
    b.snapshot_symbol(BLOCKS.add('edges 1', edges(31)))
    b.snapshot_symbol(BLOCKS.add('edges 2', edges(32)))
    b.snapshot_symbol(BLOCKS.add('full negative', constant(-32768)))
    b.snapshot_symbol(BLOCKS.add('full positive', constant(32767)))
    b.snapshot_symbol(BLOCKS.add('just under', constant(32766)))


def case_overload_zero(b):
    b.reset()
    b.set_threshold(0)
    b.snapshot_symbol(BLOCKS.add('zero', constant(0)))
    b.snapshot_symbol(noise_block('threshold zero', [-20, -40, -60, -90]))
    b.snapshot_symbol(BLOCKS.add('edges 1', edges(31)))


def case_threshold_change(b):
    b.reset()
    one = BLOCKS.add('edges 1', edges(31))
    two = BLOCKS.add('edges 2', edges(32))
    for threshold in (0x8000, 0x7FFE, 0xFFFF, 0x8001, 1, 16385, 0x7FFF):
        b.set_threshold(threshold)
        b.snapshot_symbol(one)

    # A change in mid-symbol takes effect at the next symbol start
    b.event(3000, THRESHOLD, 0x8000)
    b.snapshot_symbol(two)
    b.snapshot_symbol(two)

    # Back-to-back symbols, each changing the threshold of the next
    b.event(4000, THRESHOLD, 0x7FFE)
    b.symbol(one)
    b.event(8000, THRESHOLD, 0)
    b.symbol(two)
    b.event(1, THRESHOLD, 0x7FFF)
    b.event(500, REQUEST, SNAPSHOT)
    b.symbol(one)
    b.copied()
    b.read_all()
    b.snapshot_symbol(two)


def case_saturation(b):
    b.reset()
    b.set_threshold(0)
    b.snapshot_symbol(noise_block('saturate first', [-20, -20, -20, -20]))
    b.deposit(0, FULL - 4095)
    b.deposit(1, FULL - 2048)
    b.deposit(2, FULL)
    b.deposit(3, 2**31)
    b.deposit(4, FULL - 1)
    for n in range(3):
        b.symbol(noise_block(f'saturate {n}', [-20, -20, -20, -20]))
    b.event(40, REQUEST, SNAPSHOT)
    b.symbol(noise_block('saturate 3', [-20, -20, -20, -20]))
    b.copied()
    b.read_all()
    b.snapshot_symbol(noise_block('saturate 4', [-20, -20, -20, -20]))


def case_lost(b):
    b.reset()
    b.set_shift(3)
    b.snapshot_symbol(noise_block('lost base', [-20, -30, -40, -50]))
    loud = noise_block('lost loud', [-1, -1, -1, -1])
    b.snapshot_symbol(loud, lost=(0, LAST))
    b.snapshot_symbol(loud, lost=(4001, 4001))
    b.snapshot_symbol(loud, lost=(0, 0))
    b.snapshot_symbol(loud, lost=(LAST, LAST))
    b.snapshot_symbol(loud, lost=(2000, 2100))
    b.snapshot_symbol(noise_block('lost after', [-25, -25, -25, -25]))


def case_cut(b):
    b.reset()
    b.set_shift(3)
    b.snapshot_symbol(noise_block('cut base', [-20, -30, -40, -50]))
    loud = noise_block('cut loud', [-1, -1, -1, -1])
    b.snapshot_symbol(loud, cut=6000)
    b.snapshot_symbol(loud, cut=LAST)
    b.snapshot_symbol(loud, cut=0)
    b.snapshot_symbol(noise_block('cut after', [-25, -25, -25, -25]))

    # Lost and cut between back-to-back measured symbols
    b.set_threshold(0)
    b.symbol(noise_block('cut run 1', [-30, -30, -30, -30]))
    b.symbol(loud, cut=8000)
    b.symbol(loud, lost=(7000, 7000))
    b.event(8100, REQUEST, SNAPSHOT)
    b.symbol(noise_block('cut run 2', [-35, -30, -25, -20]))
    b.copied()
    b.read_all()


def case_order(b):
    b.reset()
    b.set_shift(7)
    b.snapshot_symbol(noise_block('order a', [-20, -20, -20, -20]))
    b.symbol(noise_block('order b', [-10, -30, -50, -70]))
    b.event(4000, REQUEST, SNAPSHOT | CLEAR)
    b.symbol(noise_block('order c', [-5, -25, -45, -65]))
    b.copied()
    b.read_all()
    b.snapshot_symbol(noise_block('order d', [-40, -40, -40, -40]))
    b.snapshot_symbol(noise_block('order e', [-15, -15, -15, -15]))


def case_requests(b):
    b.reset()
    b.set_shift(4)
    base = noise_block('request base', [-20, -25, -30, -35])
    b.snapshot_symbol(base)

    # Between symbols before a lost symbol, which copies without an update
    b.request(SNAPSHOT)
    b.symbol(noise_block('request lost', [-3, -3, -3, -3]), lost=(0, LAST))
    b.copied()
    b.read_all()

    # In the first, the second-to-last and the last beat
    b.snapshot_symbol(noise_block('request early', [-22, -27, -32, -37]), beat=0)
    b.snapshot_symbol(noise_block('request late', [-24, -29, -34, -39]), beat=LAST - 1)
    b.snapshot_symbol(noise_block('request last', [-26, -31, -36, -41]), beat=LAST)
    b.symbol(noise_block('request after', [-28, -33, -38, -43]))
    b.request(SNAPSHOT)
    b.copied()
    b.read_all()


def case_symbol_end(b):
    # The last cycles after a symbol that its end still takes, and the first
    # that it leaves to the next symbol
    b.reset()
    b.set_shift(3)
    b.snapshot_symbol(noise_block('end base', [-20, -20, -20, -20]))
    for late in (END_DELAY, END_DELAY + 1):
        b.symbol(noise_block(f'end request {late}', [-10, -30, -50, -70]))
        b.idle(late - 1)
        b.request(SNAPSHOT)
        b.copied(limit=64)
        b.symbol(noise_block(f'end next {late}', [-40, -40, -40, -40]))
        b.copied()
        b.read_all()

    # The same in the first beats of a back-to-back symbol
    for late in (END_DELAY, END_DELAY + 1):
        b.symbol(noise_block(f'end run {late}', [-12, -14, -16, -18]))
        b.event(late - 1, REQUEST, SNAPSHOT | CLEAR)
        b.symbol(noise_block(f'end run next {late}', [-50, -45, -40, -35]))
        b.copied()
        b.read_all()
        b.snapshot_symbol(noise_block(f'end run after {late}', [-30, -30, -30, -30]))

    # A shift change, which the end takes in a shorter window
    for late in (SHIFT_DELAY, SHIFT_DELAY + 1):
        b.event(1000, REQUEST, SNAPSHOT)
        b.symbol(noise_block(f'end shift {late}', [-3, -13, -23, -33]))
        b.idle(late - 1)
        b.set_shift(7 if late == SHIFT_DELAY else 0)
        b.copied()
        b.read_all()
        b.snapshot_symbol(noise_block(f'end shift next {late}', [-63, -53, -43, -33]))

    # A threshold change in the second and third beat
    edge = BLOCKS.add('edges 1', edges(31))
    for beat in (THRESHOLD_BEAT, THRESHOLD_BEAT + 1):
        b.set_threshold(0x7FFF)
        b.event(beat, THRESHOLD, 0)
        b.snapshot_symbol(edge)
        b.snapshot_symbol(edge)


def case_merge(b):
    b.reset()
    b.set_shift(5)
    b.snapshot_symbol(noise_block('merge a', [-20, -20, -20, -20]))
    b.event(100, REQUEST, SNAPSHOT)
    b.event(5000, REQUEST, SNAPSHOT)
    b.symbol(noise_block('merge b', [-10, -15, -20, -25]))
    b.copied()
    b.read_all()
    b.event(200, REQUEST, SNAPSHOT)
    b.event(6000, REQUEST, CLEAR)
    b.symbol(noise_block('merge c', [-30, -15, -40, -25]))
    b.copied()
    b.read_all()
    b.request(CLEAR)
    b.event(7000, REQUEST, SNAPSHOT)
    b.symbol(noise_block('merge d', [-35, -35, -35, -35]))
    b.copied()
    b.read_all()
    b.snapshot_symbol(noise_block('merge e', [-45, -20, -45, -20]))


def case_clear_alone(b):
    b.reset()
    b.set_shift(6)
    b.set_threshold(0x4000)
    b.snapshot_symbol(noise_block('clear a', [-10, -12, -14, -16]))
    b.symbol(noise_block('clear b', [-5, -7, -9, -11]))
    b.event(3000, REQUEST, CLEAR)
    b.symbol(noise_block('clear c', [-6, -8, -10, -12]))
    b.copied()
    b.read_all()
    b.symbol(noise_block('clear d', [-30, -35, -40, -45]))
    b.snapshot_symbol(noise_block('clear e', [-31, -36, -41, -46]))


def case_symbol_count(b):
    b.reset()
    b.snapshot_symbol(noise_block('count a', [-20, -20, -20, -20]))
    loud = noise_block('count loud', [-3, -3, -3, -3])
    for n in range(5):
        b.symbol(noise_block(f'count {n}', [-20 - n, -20, -20, -20]))
        b.symbol(loud, lost=(n * 1000 + 7, n * 1000 + 7))
        b.symbol(loud, cut=n * 1000 + 9)
    b.snapshot_symbol(noise_block('count b', [-21, -21, -21, -21]))
    b.snapshot_symbol(loud, lost=(10, 10))
    b.snapshot_symbol(noise_block('count c', [-22, -22, -22, -22]))


def case_back_to_back(b):
    b.reset()
    b.set_shift(3)
    b.set_threshold(0x6000)
    names = [f'run {n}' for n in range(10)]
    levels = [[-1 - n, -6 - 2 * n, -40 + 3 * n, -70 + 5 * n] for n in range(10)]
    blocks = [noise_block(name, level) for name, level in zip(names, levels)]
    b.event(10, REQUEST, SNAPSHOT)
    b.symbol(blocks[0])
    b.symbol(blocks[1])
    b.event(4000, SHIFT, 1)
    b.symbol(blocks[2])
    b.event(2, REQUEST, CLEAR)
    b.symbol(blocks[3])
    b.symbol(blocks[4], lost=(3, 3))
    b.event(8100, REQUEST, SNAPSHOT)
    b.symbol(blocks[5])
    b.event(3, REQUEST, SNAPSHOT | CLEAR)
    b.event(700, THRESHOLD, 0x100)
    b.symbol(blocks[6])
    b.event(6500, SHIFT, 7)
    b.symbol(blocks[7])
    b.symbol(blocks[8], cut=12)
    b.event(4, REQUEST, SNAPSHOT)
    b.symbol(blocks[9])
    b.copied()
    b.read_all()


def case_reset(b):
    b.reset()
    b.set_shift(7)
    b.snapshot_symbol(noise_block('reset a', [-10, -20, -30, -40]))
    b.symbol(noise_block('reset b', [-11, -21, -31, -41]))
    b.event(3000, RESET, 9)
    b.symbol(noise_block('reset c', [-12, -22, -32, -42]))
    b.read_all()

    # A request in the first cycle after the reset, taken at the first symbol end
    b.reset(5)
    b.request(SNAPSHOT)
    b.symbol(noise_block('reset d', [-13, -23, -33, -43]))
    b.copied()
    b.read_all()
    b.snapshot_symbol(noise_block('reset e', [-14, -24, -34, -44]))

    # A reset inside the symbol end's window and while its copy is carried out
    for late in (5, 30, 45):
        b.event(4000, REQUEST, SNAPSHOT)
        b.symbol(noise_block(f'reset late {late}', [-15, -25, -35, -45]))
        b.idle(late - 1)
        b.reset()
        b.copied(limit=64)
        b.read_all()
        b.set_shift(7)
        b.snapshot_symbol(noise_block(f'reset after {late}', [-16, -26, -36, -46]))


def case_copy_read(b):
    b.reset()
    b.set_shift(1)
    b.set_threshold(0x1000)
    b.snapshot_symbol(noise_block('copy a', [-10, -20, -30, -40]))
    b.watch()
    b.event(2000, REQUEST, SNAPSHOT)
    b.symbol(noise_block('copy b', [-4, -14, -24, -34]))
    b.idle(16)
    b.symbol(noise_block('copy c', [-5, -15, -25, -35]))
    b.idle(200)
    b.unwatch()
    b.copied()
    b.read_all()

    # Back-to-back, watching across a copy that meets the next symbol's beats
    b.watch()
    b.event(7000, REQUEST, SNAPSHOT)
    b.symbol(noise_block('copy d', [-8, -9, -10, -11]))
    b.symbol(noise_block('copy e', [-60, -61, -62, -63]))
    b.unwatch()
    b.copied()
    b.read_all()

    # Hold each select for two cycles, as long as the copy of one word, at
    # every offset, so that one copy meets each word in the cycles it is written
    for offset in range(9):
        b.watch(hold=2, offset=offset)
        b.event(3000, REQUEST, SNAPSHOT)
        b.symbol(noise_block(f'copy held {offset}', [-3 - 4 * offset, -5 - 3 * offset, -7 - 2 * offset, -9 - offset]))
        b.idle(100)
        b.unwatch()
        b.copied()


def case_random(b):
    rng = np.random.default_rng(2024)
    b.reset()
    for n in range(60):
        levels = [float(rng.uniform(-80, 0)) for _ in range(PATHS)]
        block = noise_block(f'random sequence {n % 24}', [round(x) for x in levels]) \
            if n % 24 != 23 else BLOCKS.add('edges 2', edges(32))
        if rng.random() < 0.15:
            b.event(int(rng.integers(1, LAST - 100)), SHIFT, int(rng.integers(0, 8)))
        if rng.random() < 0.15:
            b.event(int(rng.integers(1, LAST)), THRESHOLD, int(rng.choice([0, 1, 0x7FFF, 0x8000, 0x7000, 0x10])))
        if rng.random() < 0.4:
            b.event(int(rng.integers(0, LAST)), REQUEST, int(rng.integers(1, 4)))
        lost = None
        cut = NONE
        draw = rng.random()
        if draw < 0.1:
            beat = int(rng.integers(0, BEATS))
            lost = (beat, min(LAST, beat + int(rng.integers(0, 50))))
        elif draw < 0.2:
            cut = int(rng.integers(0, BEATS))
        b.symbol(block, lost=lost, cut=cut)
        if rng.random() < 0.5:
            b.copied()
            for select in rng.choice(9, size=int(rng.integers(1, 10)), replace=False):
                b.read(int(select))
            if rng.random() < 0.3:
                b.set_shift(int(rng.integers(0, 8)))
            if rng.random() < 0.3:
                b.request(int(rng.integers(1, 4)))
    b.request(SNAPSHOT)
    b.symbol(noise_block('random end', [-20, -20, -20, -20]))
    b.copied()
    b.read_all()


CASES = [
    ('every word reads 0 after a reset and before any measured symbol', case_reset_values),
    ('read latency', case_latency),
    ('zero input at k = 0', case_zero),
    ('exact readings of random symbols at k = 0', case_exact_k0),
    ('full scale at k = 0 and 7', case_full_scale),
    ('filter at k = 1 to 7, rising and falling', case_filter),
    ('2 dB step at -70 dBFS with k = 7', case_small_step),
    ('settling next to an integer reading with k = 2', case_boundary),
    ('first measured symbol loads the filter after a reset and after a clear', case_first_load),
    ('k changed between symbols and in mid-symbol', case_shift_change),
    ('overload at threshold 0x7FFF', case_overload_default),
    ('overload at threshold 0', case_overload_zero),
    ('threshold changed between symbols and in mid-symbol', case_threshold_change),
    ('overload and symbol counts saturate', case_saturation),
    ('lost symbols change nothing', case_lost),
    ('cut symbols change nothing', case_cut),
    ('snapshot order: update, copy, restart, clear', case_order),
    ('requests in mid-symbol, in its last beat and between symbols', case_requests),
    ('request, shift and threshold at the edges of the symbol end', case_symbol_end),
    ('two requests in one symbol merge', case_merge),
    ('clear alone', case_clear_alone),
    ('symbol count', case_symbol_count),
    ('back-to-back symbols', case_back_to_back),
    ('reset in mid-symbol and during a symbol end', case_reset),
    ('read during a copy returns the old or the new word', case_copy_read),
    ('random sequence', case_random),
]


def build(function):
    builder = Builder()
    builder.start()
    function(builder)
    assert not builder.open and not builder.events, 'case ends inside a symbol end'
    return builder.lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('out', type=Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    script = []
    symbols = 0
    for number, (name, function) in enumerate(CASES):
        lines = build(function)
        count = sum(line.startswith('S ') for line in lines)
        symbols += count
        script.append(f'C {number:x}')
        script += lines
        log(f'case {number}: {name}, {count} symbols, {len(lines)} lines')

    # Blocks in beat order, path 0 of sample 0 first
    words = []
    for block in BLOCKS.data:
        flat = block.reshape(BEATS, 2)
        words += [f'{((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF):08x}\n' for i, q in flat]
    (args.out / 'blocks.hex').write_text(''.join(words))
    (args.out / 'script.txt').write_text(''.join(f'{line}\n' for line in script))
    (args.out / 'cases.txt').write_text(''.join(f'{name}\n' for name, _ in CASES))
    (args.out / 'count.txt').write_text(f'{len(BLOCKS.data)} {len(CASES)}\n')
    log(f'wrote {len(CASES)} cases, {symbols} symbols and {len(BLOCKS.data)} blocks to {args.out}')


if __name__ == '__main__':
    main()

#!/usr/bin/env python3
# Front end unit vectors
import argparse
from dataclasses import replace
from pathlib import Path

import numpy as np

from ulc.frontend import NFFT, SLOT_SAMPLES, remove_cp, shift_gain, symbol_layout
from ulc.timer import SymbolTag

BEATS = 4 * NFFT
START, RESET, FLAGS, REALIGN, GAIN, SLOT = range(6)
RESET_CYCLES = 19

# The radio timer's slot start comes DATA_ORIGIN cycles before the slot's
# first sample, and its tag takes the link flags one cycle late
DATA_ORIGIN = 260
SLOT_CYCLES = 4 * SLOT_SAMPLES

CASES = [
    'normal CP slot with 160-sample CP on symbol 0, a different gain on every path',
    'extended CP slot with 512-sample CPs, new gains at the slot start',
    'full-scale samples with saturating, zero and unity gains',
    'lost bits and skip_cov of a symbol gather every sample since the last symbol ended',
    'reset in mid-symbol, then a symbol start in the first cycle after reset',
    'symbol start during a symbol is dropped and the symbol stays whole',
    'normal CP slot cut at the symbol starts of the radio timer',
    'extended CP slot cut at the symbol starts of the radio timer',
    'realign early, in the middle and one word before the end gives bank3 3 to the rest of the symbol',
    'realign with the last word or between symbols leaves bank3 alone',
    'symbol after a split symbol carries its own bank3',
    'joins and drops off symbol boundaries mark every symbol with a lost sample, cyclic prefix included',
    'join in the cyclic prefix of symbol 0 marks symbol 0 and skips the covariance of the whole slot',
    'gains written part way through a slot wait for the next slot start',
    'first beat of every symbol at most 28 cycles after its symbol start',
]


def log(message):
    print(f'gen frontend: {message}', flush=True)


def pack(fields):
    value = 0
    for field, bits in fields:
        value = (value << bits) | (int(field) & ((1 << bits) - 1))
    return value


def pack_tag(tag):
    return pack([(tag.frame, 10), (tag.slot, 5), (tag.sym, 3), (tag.bank3, 2), (tag.bank2, 1),
                 (tag.ext_cp, 1), (tag.dmrs, 1), (tag.skip_cov, 1), (tag.lost_l, 1), (tag.lost_r, 1)])


def symbol_tag(frame, slot, sym, ext_cp):
    return SymbolTag(frame, slot, sym, bank3=(frame * 20 + slot) % 3, bank2=slot % 2, ext_cp=ext_cp,
                     dmrs=sym == (2 if ext_cp else 3))


def distinct_gains(rng):
    # Eight different gains, unity and the largest among them
    gains = [16384, 65535]
    while len(gains) < 8:
        value = int(rng.integers(1, 65536))
        if value not in gains:
            gains.append(value)
    rng.shuffle(gains)
    return np.array(gains, dtype=np.int64)


def useful_starts(ext_cp):
    return [first + cp_length for first, cp_length in symbol_layout(ext_cp)]


class Segment:

    def __init__(self, case, samples, gains, ext_cp, timer_start=None):
        self.case = case
        self.samples = samples
        self.gains = gains
        self.ext_cp = ext_cp
        self.timer_start = timer_start
        self.events = []
        self.gain_sets = []

    def start(self, sample, tag):
        self.events.append((4 * sample, START, tag))

    def reset(self, cycle):
        self.events.append((cycle, RESET, None))

    def flags(self, cycle, skip_cov, lost_l, lost_r):
        self.events.append((cycle, FLAGS, (skip_cov, lost_l, lost_r)))

    def link(self, cycle, lost_l, lost_r):
        # Set the tag's flags from this cycle on, through the timer in a
        # timed segment, with skip_cov as the timer block forms it
        if self.timer_start is not None:
            cycle -= 1
        self.flags(cycle, lost_l or lost_r, lost_l, lost_r)

    def gain(self, cycle, gains):
        self.events.append((cycle, GAIN, np.asarray(gains, dtype=np.int64)))

    def slot_start(self, cycle):
        self.events.append((cycle, SLOT, None))

    def realign(self, sample, beat):
        # Pulse realign while the input stage holds this beat of the symbol
        # that starts at sample, one cycle after the beat was on the input
        self.events.append((4 * sample + 1 + beat, REALIGN, None))


def expected_symbols(segment):
    # Follow the front end as the specification describes it, one cycle at a time
    timed = segment.timer_start is not None
    events = sorted(((cycle + (timed and kind == FLAGS), kind, value)
                     for cycle, kind, value in segment.events), key=lambda event: event[0])
    cycles = 4 * segment.samples.shape[1]
    flags = (False, False, False)
    gains = segment.gains
    taken = segment.gains
    symbol = None
    symbols = []
    reset_until = -1
    pointer = 0

    # Flags gathered since the last symbol ended, and skip_cov since symbol 0
    gathered = [False, False, False]
    slot_skip = False
    for cycle in range(cycles):
        if timed and cycle % SLOT_CYCLES == SLOT_CYCLES - DATA_ORIGIN:
            taken = gains
        while pointer < len(events) and events[pointer][0] == cycle:
            _, kind, value = events[pointer]
            pointer += 1
            if kind == RESET:
                if symbol:
                    symbol['cut'] = True
                    symbol['flags'] = tuple(gathered)
                symbol = None
                gathered = [False, False, False]
                reset_until = cycle + RESET_CYCLES
            elif kind == FLAGS:
                flags = value
            elif kind == GAIN:
                gains = value
            elif kind == SLOT:
                taken = gains
            elif kind == REALIGN:
                # Mark the beats after the one in the input stage, up to the
                # last, since the earlier ones have already left
                if symbol and len(symbol['tags']) == 0:
                    raise ValueError('realign in the cycle of a symbol start')
                if symbol and len(symbol['tags']) < BEATS:
                    symbol['tag'] = replace(symbol['tag'], bank3=3)
            else:
                # The testbench drives the whole tag, flags included, where
                # the timer does not
                if not timed:
                    flags = (value.skip_cov, value.lost_l, value.lost_r)
                if cycle < reset_until:
                    raise ValueError('symbol start inside a reset')
                if symbol is None:
                    symbol = dict(start=cycle, tag=value, cut=False, tags=[], gains=taken)
                    symbols.append(symbol)

        # Judge each sample by the flags beside its path-3 word
        if cycle % 4 == 3 and cycle >= reset_until:
            gathered = [old or new for old, new in zip(gathered, flags)]
        if symbol:
            symbol['tags'].append(symbol['tag'])
            if len(symbol['tags']) == BEATS:
                skip_cov, lost_l, lost_r = gathered
                slot_skip = skip_cov if symbol['tag'].sym == 0 else slot_skip or skip_cov
                symbol['flags'] = (slot_skip, lost_l, lost_r)
                gathered = [False, False, False]
                symbol = None
    if symbol:
        raise ValueError('segment ends inside a symbol')

    # Give every beat the symbol's final flags, which the testbench holds the
    # last beat to and the others under
    for symbol in symbols:
        skip_cov, lost_l, lost_r = symbol['flags']
        symbol['tags'] = [replace(tag, skip_cov=skip_cov, lost_l=lost_l, lost_r=lost_r)
                          for tag in symbol['tags']]

    # Apply the model to the samples of every symbol
    for symbol in symbols:
        first = symbol['start'] // 4
        window = segment.samples[:, first:first + NFFT]
        if window.shape[1] < NFFT:
            window = np.pad(window, ((0, 0), (0, NFFT - window.shape[1]), (0, 0)))
        symbol['data'] = shift_gain(window, symbol['gains'])
    return symbols


def random_samples(rng, count, full_scale=False):
    if full_scale:
        values = rng.choice([-32768, 32767, -32767, 0], size=(8, count, 2))
        noise = rng.integers(-32768, 32768, size=(8, count, 2))
        return np.where(rng.random((8, count, 1)) < 0.5, values, noise).astype(np.int64)
    return rng.integers(-32768, 32768, size=(8, count, 2), dtype=np.int64)


def build_segments(rng):
    segments = []

    # Normal CP slot
    normal = Segment(0, random_samples(rng, SLOT_SAMPLES), distinct_gains(rng), False)
    for sym, sample in enumerate(useful_starts(False)):
        normal.start(sample, symbol_tag(517, 19, sym, False))
    segments.append(normal)

    # Extended CP slot
    extended = Segment(1, random_samples(rng, SLOT_SAMPLES), distinct_gains(rng), True)
    for sym, sample in enumerate(useful_starts(True)):
        extended.start(sample, symbol_tag(518, 0, sym, True))
    segments.append(extended)

    # Extreme gains on full-scale samples
    gains = np.array([65535, 0, 16384, 1, 32768, 65534, 16383, 49152], dtype=np.int64)
    extreme = Segment(2, random_samples(rng, 3 * 2192, True), gains, False)
    for sym in range(3):
        extreme.start(144 + 2192 * sym, symbol_tag(518, 1, sym, False))
    segments.append(extreme)

    # Lost bits changing inside symbols
    lost = Segment(3, random_samples(rng, 2 * 2192), distinct_gains(rng), False)
    lost.start(144, symbol_tag(518, 2, 3, False))
    lost.flags(4 * 144 + 4001, True, True, False)
    lost.flags(4 * 144 + 6002, True, True, True)
    lost.start(144 + 2192, replace(symbol_tag(518, 2, 4, False), skip_cov=True))
    lost.flags(4 * (144 + 2192) + BEATS - 1, True, False, True)
    segments.append(lost)

    # Reset in mid-symbol, release on a path 0 cycle and start at once
    reset = Segment(4, random_samples(rng, 3 * 2192), distinct_gains(rng), False)
    reset.start(144, symbol_tag(518, 3, 0, False))
    reset.reset(4 * 144 + 3001)
    reset.start((4 * 144 + 3001 + RESET_CYCLES) // 4, symbol_tag(518, 4, 0, False))
    reset.start(144 + 2 * 2192, symbol_tag(518, 4, 1, False))
    segments.append(reset)

    # Symbol start of a restarted slot while a symbol still enters
    overlap = Segment(5, random_samples(rng, 3 * 2192), distinct_gains(rng), False)
    overlap.start(144, symbol_tag(518, 5, 2, False))
    overlap.start(144 + 750, symbol_tag(518, 5, 0, False))
    overlap.start(144 + 2192, symbol_tag(518, 5, 1, False))
    segments.append(overlap)

    # Slots whose symbol starts and tags come from the radio timer, which starts with both banks at 0
    for case, ext_cp, frame, slot in ((6, False, 77, 19), (7, True, 1023, 4)):
        timed = Segment(case, random_samples(rng, SLOT_SAMPLES), distinct_gains(rng), ext_cp,
                        (frame, slot))
        for sym, sample in enumerate(useful_starts(ext_cp)):
            timed.start(sample, SymbolTag(frame, slot, sym, 0, 0, ext_cp,
                                          sym == (2 if ext_cp else 3)))
        segments.append(timed)

    # Realign at beat 5, 4096 and 8190 of three symbols, and a symbol start
    # of the restarted slot during the second, which is dropped
    split = Segment(8, random_samples(rng, 4 * 2192), distinct_gains(rng), False)
    for n, beat in enumerate((5, 4096, BEATS - 2)):
        first = 144 + 2192 * n
        split.start(first, symbol_tag(519, 7, 4 + n, False))
        split.realign(first, beat)
    split.start(144 + 2192 + 1200, symbol_tag(519, 8, 0, False))
    split.start(144 + 3 * 2192, symbol_tag(519, 8, 1, False))
    segments.append(split)

    # Realign with the last beat, while the last beats are still in the
    # pipeline, and in the middle of the gap before the next symbol
    whole = Segment(9, random_samples(rng, 2 * 2192 + 144), distinct_gains(rng), False)
    whole.start(144, symbol_tag(519, 9, 2, False))
    whole.realign(144, BEATS - 1)
    whole.realign(144, BEATS + 4)
    whole.realign(144, BEATS + 300)
    whole.start(144 + 2192, symbol_tag(519, 9, 3, False))
    segments.append(whole)

    # Split a symbol of bank 1 and one of bank 2, each followed by symbol 0
    # of the next slot
    following = Segment(10, random_samples(rng, 4 * 2192), distinct_gains(rng), False)
    for n, slot in enumerate((10, 11)):
        first = 144 + 2 * 2192 * n
        following.start(first, symbol_tag(519, slot, 6, False))
        following.realign(first, 2000)
        following.start(first + 2192, symbol_tag(519, slot + 1, 0, False))
    segments.append(following)

    # Joins and drops on both sides of symbol boundaries over two timed
    # slots. A join clears the flag one cycle after the sample's path-0 word,
    # as the link reader's flags follow its samples.
    edges = timed_segment(rng, 11, 100, 5, 2 * SLOT_SAMPLES)
    for sample, path, lost_l, lost_r in (
            (0, 1, True, False),
            (2250, 1, False, False),
            (10973, 2, False, True),
            (13168, 0, True, True),
            (13200, 1, True, False),
            (SLOT_SAMPLES, 1, False, False),
            (SLOT_SAMPLES + 6591, 3, False, True),
            (SLOT_SAMPLES + 6592, 1, False, False),
            (SLOT_SAMPLES + 11040, 0, True, False)):
        edges.link(4 * sample + path, lost_l, lost_r)
    segments.append(edges)

    # Side R joins at sample 61, in the cyclic prefix of symbol 0
    early = timed_segment(rng, 12, 101, 19, SLOT_SAMPLES)
    early.link(1, False, True)
    early.link(4 * 61 + 1, False, False)
    segments.append(early)

    # Gains written in the useful part of symbol 2 and the cyclic prefix of
    # symbol 4 reach the next slot only
    written = timed_segment(rng, 13, 102, 19, SLOT_SAMPLES + 160 + 2192 + 2048)
    written.gain(4 * 5000 + 2, distinct_gains(rng))
    written.gain(4 * 8850 + 1, distinct_gains(rng))
    segments.append(written)

    # Pulse slot_start in the other segments before their first symbol
    for segment in segments:
        if segment.timer_start is None:
            segment.slot_start(0)
    return segments


def timed_segment(rng, case, frame, slot, samples):
    # Symbols of the timer's slots, whose banks start at 0 and step every slot
    segment = Segment(case, random_samples(rng, samples), distinct_gains(rng), False, (frame, slot))
    for number in range(-(-samples // SLOT_SAMPLES)):
        frame_now, slot_now = (frame + (slot + number) // 20) % 1024, (slot + number) % 20
        for sym, sample in enumerate(useful_starts(False)):
            first = number * SLOT_SAMPLES + sample
            if first + NFFT <= samples:
                segment.start(first, SymbolTag(frame_now, slot_now, sym, number % 3, number % 2,
                                               False, sym == 3))
    return segment


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('out', type=Path)
    parser.add_argument('--seed', type=int, default=23)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    segments = build_segments(rng)

    # Check the windows of the two full slots against the model's own CP removal
    for segment in segments[:2] + segments[6:8]:
        symbols = expected_symbols(segment)
        model = shift_gain(remove_cp(segment.samples, segment.ext_cp).reshape(-1, NFFT, 2),
                           np.tile(segment.gains, len(symbols)))
        if not np.array_equal(np.stack([s['data'] for s in symbols]).reshape(-1, NFFT, 2), model):
            raise SystemExit('gen frontend: symbol windows differ from ulc.frontend.remove_cp')
    log('symbol windows of both CP modes agree with ulc.frontend.remove_cp')

    segment_words, event_words, gain_words, extra_gains = [], [], [], []
    samples = {0: [], 1: []}
    expected = {0: [], 1: []}
    meta_words = []
    saturated = 0
    for index, segment in enumerate(segments):
        symbols = expected_symbols(segment)
        frame, slot = segment.timer_start or (0, 0)
        segment_words.append(pack([(segment.timer_start is not None, 1), (segment.ext_cp, 1),
                                   (frame, 10), (slot, 5), (segment.case, 8),
                                   (4 * segment.samples.shape[1], 20), (len(event_words), 16),
                                   (len(segment.events), 8), (len(meta_words), 16),
                                   (len(symbols), 8)]))
        gain_words += [int(g) for g in segment.gains]

        # Events in time order, and the expected symbol that follows a reset
        expected_after = len(meta_words)
        for cycle, kind, value in sorted(segment.events, key=lambda event: event[0]):
            if kind == START:
                arg = pack_tag(value)
                expected_after += 1
            elif kind == RESET:
                arg = pack([(expected_after, 16), (RESET_CYCLES, 10)])
            elif kind == GAIN:
                arg = len(segments) + len(extra_gains) // 8
                extra_gains += [int(g) for g in value]
            elif kind in (REALIGN, SLOT):
                arg = 0
            else:
                arg = pack([(flag, 1) for flag in value])
            event_words.append(pack([(cycle, 20), (kind, 3), (arg, 26)]))

        for symbol in symbols:
            meta_words.append(pack([(symbol['cut'], 1), (symbol['start'], 20)]))
            saturated += int(np.count_nonzero(np.abs(symbol['data']) >= 2**17 - 1))
            # Pad a symbol cut by a reset, whose later beats are never compared
            tags = [pack_tag(tag) for tag in symbol['tags']]
            tags += [tags[-1]] * (BEATS - len(tags))
            for side in (0, 1):
                data = symbol['data'][4 * side:4 * side + 4].transpose(1, 0, 2).reshape(BEATS, 2)
                for (re, im), tag in zip(data, tags):
                    expected[side].append((tag << 36) | ((int(re) & 0x3FFFF) << 18) | (int(im) & 0x3FFFF))

        # Interleave the paths of each side, one per cycle
        for side in (0, 1):
            words = segment.samples[4 * side:4 * side + 4].transpose(1, 0, 2).reshape(-1, 2)
            samples[side] += [((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF) for i, q in words]
        log(f'segment {index}: case {segment.case}, {len(symbols)} symbols expected, '
            f'{len(segment.events)} events, gains {[int(g) for g in segment.gains]}')

    log(f'{saturated} expected values at the 18-bit limits')
    if saturated == 0:
        raise SystemExit('gen frontend: no saturation, so the gain case proves nothing')

    def write(name, values, digits):
        (args.out / name).write_text(''.join(f'{v:0{digits}x}\n' for v in values))

    write('segments.hex', segment_words, 24)
    gain_words += extra_gains
    write('events.hex', event_words, 13)
    write('gains.hex', gain_words, 4)
    write('meta.hex', meta_words, 6)
    write('samples_l.hex', samples[0], 8)
    write('samples_r.hex', samples[1], 8)
    write('expected_l.hex', expected[0], 16)
    write('expected_r.hex', expected[1], 16)
    (args.out / 'cases.txt').write_text(''.join(f'{name}\n' for name in CASES))
    (args.out / 'count.txt').write_text(
        f'{len(segments)} {len(CASES)} {len(event_words)} {len(meta_words)} {len(samples[0])} '
        f'{len(gain_words) // 8}\n')
    log(f'wrote {len(meta_words)} expected symbols to {args.out}')


if __name__ == '__main__':
    main()

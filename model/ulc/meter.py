# Path power meter
import numpy as np

from .arith import require_width

NFFT = 2048
PATHS = 4
STATE_FRACTION = 18
MEAN_FRACTION = 11
STATE_BITS = 50
COUNT_MAX = (1 << 32) - 1
ENERGY_MAX = 1 << 42
MAX_SHIFT = 7


def symbol_totals(samples, threshold=0x7FFF):
    samples = np.asarray(samples, dtype=np.int64)
    if samples.ndim < 2 or samples.shape[-2:] != (NFFT, 2):
        raise ValueError(f'meter samples must end in ({NFFT}, 2), not {samples.shape}')
    require_width(samples, 16, 'meter sample')
    require_width(threshold, 16, 'overload threshold', unsigned=True)

    # Sum the exact squares of each symbol
    energy = (samples ** 2).sum(axis=(-2, -1))

    # Count samples with either part at or above the threshold
    over = (np.abs(samples) >= int(threshold)).any(axis=-1)
    return energy, over.sum(axis=-1).astype(np.int64)


class SideMeter:

    def __init__(self):
        self.reset()

    def reset(self):
        self.state = [0] * PATHS
        self.empty = True
        self.overload_counts = [0] * PATHS
        self.symbol_count = 0
        self.words = [0] * (2 * PATHS + 1)

    def readings(self):
        return [s >> STATE_FRACTION for s in self.state]

    def update(self, energy, shift):
        for path in range(PATHS):
            target = energy[path] << (STATE_FRACTION - MEAN_FRACTION)
            if self.empty:
                self.state[path] = target
            else:
                # Python's >> on a negative int floors, as the arithmetic shift does
                self.state[path] += (target - self.state[path]) >> shift
            if not 0 <= self.state[path] < 1 << STATE_BITS:
                raise OverflowError(f'filter state of path {path} outside {STATE_BITS} bits')
        self.empty = False

    def symbol_end(self, energy, overloads, measured, shift, snapshot=False, clear=False):
        energy = [int(e) for e in energy]
        overloads = [int(o) for o in overloads]
        if len(energy) != PATHS or len(overloads) != PATHS:
            raise ValueError(f'meter takes {PATHS} paths per side')
        if not all(0 <= e <= ENERGY_MAX for e in energy):
            raise ValueError('symbol energy outside 0 to 2**42')
        if not all(0 <= o <= NFFT for o in overloads):
            raise ValueError(f'overload count of a symbol outside 0 to {NFFT}')
        if not 0 <= int(shift) <= MAX_SHIFT:
            raise ValueError(f'filter shift {shift} outside 0 to {MAX_SHIFT}')

        # Update with a measured symbol
        if measured:
            self.update(energy, int(shift))
            self.overload_counts = [min(count + o, COUNT_MAX)
                                    for count, o in zip(self.overload_counts, overloads)]
            self.symbol_count = min(self.symbol_count + 1, COUNT_MAX)

        # Copy, then restart the counts
        copied = None
        if snapshot:
            self.words = self.readings() + list(self.overload_counts) + [self.symbol_count]
            copied = list(self.words)
            self.overload_counts = [0] * PATHS
            self.symbol_count = 0

        # Clear last, so the copy keeps the old readings
        if clear:
            self.state = [0] * PATHS
            self.empty = True
        return copied

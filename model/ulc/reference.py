# Double-precision receiver

import numpy as np

from .combiner import path_of, sc_to_bin
from .frontend import symbol_layout
from .timer import dmrs_symbol, symbol_count

NFFT = 2048
NSC = 1200


def to_complex(values):
    values = np.asarray(values, dtype=float)
    return values[..., 0] + 1j * values[..., 1]


class FloatCovariance:

    def __init__(self, alpha_shift=3):
        self.alpha = 2.0 ** -alpha_shift
        self.reset()

    def reset(self):
        self.r = np.zeros((100, 2, 2), dtype=complex)
        self.valid = np.zeros(100, dtype=bool)
        self.signature = np.zeros(100, dtype=np.int64)

    def select(self, rb, r_new, signature, skip):
        # Same smoothing table as the bit-exact solver
        same = bool(self.valid[rb]) and int(self.signature[rb]) == signature
        if skip:
            return self.r[rb].copy() if same else r_new.copy()
        if same:
            used = self.r[rb] + self.alpha * (r_new - self.r[rb])
        else:
            used = r_new.copy()
            self.valid[rb] = True
            self.signature[rb] = signature
        self.r[rb] = used
        return used.copy()


def spectrum(samples, gains, ext_cp):
    # Useful samples, half shift and gain, FFT at the model's 1/64 scale; natural subcarriers
    samples = to_complex(samples)
    n = np.arange(NFFT)
    rotation = np.exp(-1j * np.pi * n / NFFT)
    gain = np.asarray(gains, dtype=float)[:, None] / 16384
    out = []
    for first, cp in symbol_layout(ext_cp):
        useful = samples[:, first + cp:first + cp + NFFT] * rotation * gain
        out.append(np.fft.fft(useful, axis=-1)[:, sc_to_bin(np.arange(NSC))] / 64)
    return np.array(out)


def combine(natural, alloc_map, weights):
    # natural (8, 1200); weights (16, 2, 4, 2) integers; returns (2, 1200)
    owner = np.repeat(np.asarray(alloc_map), 12)
    w = to_complex(weights) / 16384
    y = np.zeros((2, NSC), dtype=complex)
    for pol in range(2):
        for column in range(4):
            y[pol] += natural[path_of(column, pol)] * w[np.maximum(owner, 0), pol, column]
    y[:, owner < 0] = 0
    return y


def estimate_rb(y, refs):
    # y (2, 12); refs (12, 2 layers) complex at unit amplitude
    h = y @ np.conj(refs) / 12
    e = y - h @ refs.T
    return h, e @ np.conj(e).T / 10


def solve(h, r):
    # Unbiased MMSE rows, one per layer
    a = h @ np.conj(h).T + r
    inverse = np.linalg.inv(a)
    w = np.zeros((2, 2), dtype=complex)
    for layer in range(2):
        row = np.conj(h[:, layer]) @ inverse
        q = np.real(row @ h[:, layer])
        if q > 0:
            w[layer] = row / q
    return w


def receive_slot(samples, tables, refs, covariance, gains, ext_cp, skip, variant='A',
                 warmup=False):
    nsym = symbol_count(ext_cp)
    dmrs = dmrs_symbol(ext_cp)
    alloc_map = tables.alloc_map
    natural = spectrum(samples, gains, ext_cp)
    out = dict(natural=natural)
    allocated = np.flatnonzero(alloc_map >= 0)
    if warmup:
        # Settle the smoothing on the DMRS symbol alone
        if refs is not None:
            references = to_complex(refs) / 128
            combined = combine(natural[dmrs], alloc_map, tables.w0)
            for rb in allocated:
                band = slice(12 * rb, 12 * rb + 12)
                _, r_new = estimate_rb(combined[:, band], references[band])
                covariance.select(rb, r_new, int(tables.signature[alloc_map[rb]]), skip)
        return out
    if variant == 'B':
        beam0 = [combine(natural[j], alloc_map, tables.w0) for j in range(nsym)]
        beam1 = [combine(natural[j], alloc_map, tables.w1) for j in range(nsym)]
        out['beams'] = {j: np.stack([beam0[j][0], beam1[j][0], beam0[j][1], beam1[j][1]])
                        for j in range(nsym)}
        return out

    combined = [combine(natural[j], alloc_map, tables.w0) for j in range(nsym)]
    out['combined'] = combined
    if refs is None or len(allocated) == 0:
        out['equalized'] = {}
        return out

    # Estimate, smooth and solve per RB
    references = to_complex(refs) / 128
    weights, used, channels = {}, {}, {}
    for rb in allocated:
        band = slice(12 * rb, 12 * rb + 12)
        h, r_new = estimate_rb(combined[dmrs][:, band], references[band])
        signature = int(tables.signature[alloc_map[rb]])
        used[rb] = covariance.select(rb, r_new, signature, skip)
        channels[rb] = h
        weights[rb] = solve(h, used[rb])
    out.update(weights=weights, covariance=used, channels=channels)

    # Equalize the data symbols
    equalized = {}
    for j in range(nsym):
        if j == dmrs:
            continue
        x = np.zeros((2, NSC), dtype=complex)
        for rb in allocated:
            band = slice(12 * rb, 12 * rb + 12)
            x[:, band] = weights[rb] @ combined[j][:, band]
        equalized[j] = x
    out['equalized'] = equalized
    return out


def run_reference(scenario, chain_result):
    # Same samples, tables and skip flags as the bit-exact run
    config = scenario.config
    covariance = FloatCovariance(config['smoothing_shift'])
    slots = []
    for record in chain_result.slots:
        index = record['index']
        covariance.alpha = 2.0 ** -scenario.smoothing[index]
        slots.append(receive_slot(record['samples'], record['tables'], record['refs'],
                                  covariance, scenario.gains[index], record['ext_cp'],
                                  record['skip_cov'], chain_result.variant,
                                  record.get('warmup', False)))
    return slots

# Covariance smoothing and MMSE solver
import numpy as np

from .arith import bitlen, cmul, mag, require_width, rshift, sat
from .roms import load_recip

NRB = 100


class CovarianceState:
    def __init__(self, alpha_shift=3):
        self.set_shift(alpha_shift)
        self.reset()

    def set_shift(self, alpha_shift):
        if not 1 <= alpha_shift <= 7:
            raise ValueError("smoothing shift must be 1 to 7")
        self.alpha_shift = alpha_shift

    def reset(self):
        self.r = np.zeros((NRB, 4), dtype=np.int64)
        self.valid = np.zeros(NRB, dtype=bool)
        self.signature = np.zeros(NRB, dtype=np.int64)

    def select(self, rb, r_new, signature, skip):
        r_new = np.asarray(r_new, dtype=np.int64)
        require_width(r_new, 36, "R_new")
        same = bool(self.valid[rb]) and int(self.signature[rb]) == signature
        if skip:
            return self.r[rb].copy() if same else r_new.copy()

        # Smooth the stored words or restart from the new estimate
        if same:
            used = self.r[rb] + rshift(r_new - self.r[rb], self.alpha_shift)
        else:
            used = r_new.copy()
            self.valid[rb] = True
            self.signature[rb] = signature
        self.r[rb] = used
        return used.copy()


def _cmul(a, b):
    return cmul(a, b, 0)


def _conj(a):
    return (a[0], -a[1])


def _sub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def _scale(a, k):
    return (a[0] * k, a[1] * k)


def solve_steps(h, r):
    require_width(h, 18, "channel")
    require_width(r, 36, "covariance word")
    h = [[tuple(int(part) for part in h[port][layer]) for layer in range(2)] for port in range(2)]
    r11, r22, r12_re, r12_im = (int(word) for word in r)
    hx, hy = h

    # Form A in units of y squared
    a11 = sum(part * part for layer in range(2) for part in hx[layer]) + 2 * r11
    a22 = sum(part * part for layer in range(2) for part in hy[layer]) + 2 * r22
    cross = [_cmul(hx[layer], _conj(hy[layer])) for layer in range(2)]
    a12 = (cross[0][0] + cross[1][0] + 2 * r12_re, cross[0][1] + cross[1][1] + 2 * r12_im)
    a = (a11, a22, a12[0], a12[1])

    # Normalize A
    sa = max(0, bitlen(max(a11, a22)) - 17)
    a_norm = tuple(sat(rshift(word, sa), 18) for word in a)
    a11n, a22n = a_norm[0], a_norm[1]
    a12n = (a_norm[2], a_norm[3])

    g, sg, g_norm, q, nq, qn, t, r0, d, rc, w, shift = ([] for _ in range(12))
    recip = load_recip()
    for layer in range(2):
        # Row of H^H adj(A)
        row = (_sub(_scale(_conj(hx[layer]), a22n), _cmul(_conj(hy[layer]), _conj(a12n))),
               _sub(_scale(_conj(hy[layer]), a11n), _cmul(_conj(hx[layer]), a12n)))
        g.append(row)

        largest = max(mag(part) for value in row for part in value)
        shift_g = max(0, bitlen(largest) - 17)
        row_n = tuple(tuple(sat(rshift(part, shift_g), 18) for part in value) for value in row)
        sg.append(shift_g)
        g_norm.append(row_n)

        gain = _cmul(row_n[0], hx[layer])[0] + _cmul(row_n[1], hy[layer])[0]
        q.append(gain)
        if gain <= 0:
            for values in (nq, qn, t, r0, d, rc, shift):
                values.append(0)
            w.append(((0, 0), (0, 0)))
            continue

        # Normalize q to 18 bits
        length = bitlen(gain)
        normal = gain << (18 - length) if length <= 18 else gain >> (length - 18)
        nq.append(length)
        qn.append(normal)

        # Seed and one Newton step
        index = (normal >> 9) - 256
        seed = int(recip[index])
        error = (2**36 - normal * seed) >> 18
        refined = min(2**17 - 1, (seed * error) >> 18)
        t.append(index)
        r0.append(seed)
        d.append(error)
        rc.append(refined)

        w.append(tuple(tuple(sat(rshift(part * refined, 17), 18) for part in value) for value in row_n))
        shift.append(length - 13)

    return dict(a=a, sa=sa, a_norm=a_norm, g=g, sg=sg, g_norm=g_norm, q=q, nq=nq, qn=qn,
                t=t, r0=r0, d=d, rc=rc, w=np.array(w, dtype=np.int64),
                shift=np.array(shift, dtype=np.int64))


def solve(h, r):
    steps = solve_steps(h, r)
    return steps["w"], steps["shift"]

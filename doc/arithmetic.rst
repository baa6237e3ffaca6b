Datapath arithmetic
===================

This document defines every number format and every arithmetic step of the
data path, from the samples at the link receiver to the mantissas in the
output frames. The bit-exact model and the RTL both implement exactly these
steps, so you can check any unit boundary of one against the other.

Conventions
-----------

All values are two's complement integers. A complex value is a pair of
integers (re, im) of the same width, and every operation on it acts on both
parts. A product is always formed exactly, and sums are exact until a step
below says otherwise.

The following helper operations are used throughout.

.. list-table::
   :header-rows: 1

   * - Name
     - Definition
   * - ``rshift(v, s)``
     - For s > 0, ``(v + 2**(s-1)) >> s`` with an arithmetic shift, which
       rounds half up. For s = 0, v. For s < 0, ``v << -s``.
   * - ``satN(v)``
     - v clamped to the range of an N-bit signed integer, −2\ :sup:`N−1` to
       2\ :sup:`N−1` − 1.
   * - ``bitlen(v)``
     - For v ≥ 0, the number of bits of v without leading zeros (0 for 0).
   * - ``mag(v)``
     - v for v ≥ 0 and −v − 1 for v < 0, so that ``bitlen(mag(v)) + 1`` is
       the smallest signed width that holds v.
   * - ``cmul(a, b, s)``
     - The complex product a·b, each part passed through ``rshift(·, s)``.

Rounding is always round half up through ``rshift``. Truncation appears only
where a step names ``>>`` explicitly.

Samples and paths
-----------------

Each transceiver sends four paths as 16-bit I and Q samples at 30.72 Msps.
The paths of a side and the columns and polarizations they carry are fixed
as follows.

.. list-table::
   :header-rows: 1

   * - Side
     - Path
     - Column
     - Polarization
   * - L
     - 0, 1, 2, 3
     - 0, 0, 1, 1
     - X, Y, X, Y
   * - R
     - 0, 1, 2, 3
     - 2, 2, 3, 3
     - X, Y, X, Y

Globally, path g = 4·side + p with side L = 0 and side R = 1. On the datapath
clock each side carries one path per cycle in the order 0, 1, 2, 3, so a
sample of every path passes every four cycles.

Slot and symbol timing
----------------------

A slot is 0.5 ms, which is 15,360 samples or 61,440 datapath cycles. The
useful part of every symbol is 2,048 samples. The cyclic prefix (CP) is
removed by position, counted from the first sample of the slot.

.. list-table::
   :header-rows: 1

   * - Mode
     - Symbols
     - CP length (samples)
     - First sample of symbol j
     - DMRS symbol
   * - Normal CP
     - 7
     - 160 for j = 0, 144 otherwise
     - 0 for j = 0, 2208 + 2192·(j − 1) otherwise
     - 3
   * - Extended CP
     - 6
     - 512
     - 2560·j
     - 2

The useful samples of symbol j start at its first sample plus its CP length.
Sample index n = 0 … 2047 counts the useful samples.

Front end
---------

The front end multiplies each useful sample x[n] (16-bit) by the half
subcarrier rotation exp(−jπn/2048) and then by the real gain of its path.

The rotation table has 2,048 entries of 18 bits per part::

    ROT[n] = (round(2**17 * cos(pi*n/2048)), round(-2**17 * sin(pi*n/2048)))

Each part is then clipped to the 18-bit range, −2\ :sup:`17` to
2\ :sup:`17` − 1. The rotation for n = 0 is bypassed and passes x unchanged,
because ROT[0] is not exactly one. For n > 0 the product is
``y = cmul(x, ROT[n], 17)``, which fits 18 bits without saturation.

The gain g of each path is a 16-bit unsigned register value, with 16,384
meaning unity. The front end output is::

    z = sat18(rshift(y * g, 14))      (both parts)

Tables generated from the formula above are committed as hexadecimal files
together with their generator, and both the model and the RTL read them, so
rounding of the floating-point functions cannot differ between the two.

Power meter
-----------

Each front end measures its four paths on the same useful samples x[n],
before the rotation and the path gain. For each symbol and path, the meter
forms the exact sum::

    E = sum over n = 0 ... 2047 of (re(x[n])**2 + im(x[n])**2)

E is at most 2\ :sup:`42` (every part −32,768), so it needs 43 bits. E is the
symbol's mean power m = E / 2048 with 11 fraction bits, so the mean's
integer part is E >> 11, and the mean of a full-scale symbol is 2\ :sup:`31`.

The filter state S of a path is an unsigned 50-bit value with 18 fraction
bits, the mean's 11 and 7 more. With k the filter shift (0 to 7), a measured
symbol updates it::

    M = E << 7
    S = M                              (first measured symbol after a reset or a clear)
    S = S + floor((M - S) / 2**k)      (every later measured symbol)

The division is an arithmetic right shift of the 51-bit signed difference,
so it rounds toward minus infinity. With k = 0 the state takes each symbol's
mean, and S never exceeds 2\ :sup:`49`. The 7 extra fraction bits keep a small
step visible at k = 7, because (M − S) >> k then still moves S by
(M − S)/128 of an LSB of the mean. A state at the mean's integer step would
not follow a 2 dB rise at −70 dBFS at k = 7, since (340 − 214) >> 7 is 0.

The reading of a path is the state's integer part, S >> 18, a 32-bit
unsigned value at most 2\ :sup:`31`.

A sample overloads when ``|re(x[n])| >= T`` or ``|im(x[n])| >= T``, where T is
the 16-bit unsigned threshold and the magnitude of −32,768 is 32,768. Each
path counts the overloaded samples of its measured symbols into a 32-bit
count that stops at 2\ :sup:`32` − 1.

FFT
---

Each side has one 2048-point decimation-in-frequency FFT built as a radix-2²
single-path delay feedback pipeline with four paths interleaved. Its input
is z in natural order n and its output position t holds bin bitrev11(t),
where bitrev11 reverses the 11 bits of t.

The FFT is specified as an in-place computation on a vector v[0 … 2047] of
18-bit complex values, which the pipeline performs in time. Five radix-2²
stage pairs with spans L = 1024, 256, 64, 16 and 4 come first, and a final
radix-2 stage with span 1 follows. Within one pair, every block of 2L
consecutive positions is processed as below, where p is the position within
the block.

1. First butterfly (span L). For p < L, the pair (a, b) = (v[p], v[p+L])
   becomes (a + b, a − b). The results have 19 bits.
2. Trivial rotation. For 3L/2 ≤ p < 2L, v[p] is multiplied by −j, so
   (re, im) becomes (im, −re).
3. Second butterfly (span L/2). Within each half of the block, positions p
   and p + L/2 form a butterfly exactly as in step 1. The results have 20
   bits.
4. Scaling. Every position becomes ``sat18(rshift(v, 1))``.
5. Twiddle. Let q = p div (L/2), i = p mod (L/2), m = (0, 2, 1, 3)[q] and
   k = i·m·(1024 / L). For k = 0 the value passes unchanged. Otherwise it
   becomes ``sat18(cmul(v, TW[k], 17))``.

The twiddle table holds k = 0 … 1535::

    TW[k] = (round(2**17 * cos(2*pi*k/2048)), round(-2**17 * sin(2*pi*k/2048)))

Each part is clipped to the 18-bit range in the same way as ROT.

The final stage pairs v[2i] and v[2i+1] into
(``sat18(rshift(a + b, 1))``, ``sat18(rshift(a − b, 1))``).

The overall scaling is 1/64, against an RMS growth of √2048 for a
noise-like input, so the output RMS is about 0.71 times the input RMS. A
noise-like input 12 dB below the 18-bit full scale leaves about 15 dB of
headroom for bin peaks, and at unity gain a 16-bit sample sits another 12 dB
lower.

Occupied bins
-------------

The carrier has 1,200 subcarriers. Subcarrier index k = 0 … 1199 (used by
every unit after the FFT and called the natural order) maps to bin
``(k + 1448) mod 2048``, so bins 1448 … 2047 hold subcarriers 0 … 599 and
bins 0 … 599 hold subcarriers 600 … 1199. Resource block (RB) b = 0 … 99
holds subcarriers 12b … 12b + 11. All other bins are dropped.

Column combiner
---------------

Per allocation a, beam and polarization, the DU supplies four complex column
weights w[c], c = 0 … 3, each part 16 bits with 16,384 meaning unity. The
combined value of polarization P for subcarrier k in an RB owned by
allocation a is::

    acc = sum over c of x[c,P][k] * w[a][P][c]       (exact complex sum)
    y[P][k] = sat18(rshift(acc, 14))                 (both parts)

where x[c,P] is the FFT output of the path that carries column c and
polarization P. Beam 0 is formed by the shell combiner in both variants.
Variant B forms beam 1 from the same FFT outputs with the beam 1 weights and
exactly the same arithmetic. Subcarriers of unallocated RBs are dropped.

DMRS channel and residual estimator
-----------------------------------

The DMRS reference samples r_l[k] of layer l = 0, 1 are 8-bit per part, with
128 meaning unity, so a part of exactly one is sent as 127. Per allocated RB
b and port P (X or Y), with the sums running over the 12 subcarriers of the
RB:

1. Correlation: ``c[P][l] = sum of y[P][k] * conj(r_l[k])`` (exact).
2. Channel: ``h[P][l] = sat18((c[P][l] * 683 + 2**19) >> 20)``. The factor
   683 / 2\ :sup:`20` stands for 1/(12·128).
3. Residual: ``t = h[P][0]*r_0[k] + h[P][1]*r_1[k]`` and
   ``e[P][k] = sat18(y[P][k] - rshift(t, 7))``.
4. Residual sums: ``S11 = sum |e[X][k]|**2``, ``S22 = sum |e[Y][k]|**2`` and
   ``S12 = sum e[X][k] * conj(e[Y][k])`` (exact).
5. New covariance: each of S11, S22, re S12 and im S12 becomes
   ``(S * 3277 + 2**15) >> 16``. The factor 3277 / 2\ :sup:`16` stands for
   1/20, which is the 1/10 of the residual covariance times the 1/2 of the
   covariance storage unit. The four results are R_new, 36 bits each, in
   units of 2·y².

The estimator sends one record per allocated RB that holds h (four complex
values), R_new (four values), the RB, the slot and a 32-bit weight signature
of the RB's allocation.

Covariance smoothing
--------------------

The solver keeps, per RB, four 36-bit covariance words R (R11, R22, re R12,
im R12, in units of 2·y²), a valid bit and the weight signature of its last
update. The smoothing factor is α = 2\ :sup:`−a` with the shift a taken from
a register (1 to 7, reset value 3).

.. list-table::
   :header-rows: 1

   * - Condition
     - Covariance used for the weights
     - Stored state afterwards
   * - Valid and signature equal, update allowed
     - ``R + rshift(R_new − R, a)`` per word
     - the value used, signature kept
   * - Not valid, or signature differs, update allowed
     - R_new
     - R_new, valid, record signature
   * - Update skipped, valid and signature equal
     - R
     - unchanged
   * - Update skipped, otherwise
     - R_new
     - unchanged

An update is skipped for every RB of a slot in which a side was not joined
for at least one sample between the slot's first sample and the last sample
of its DMRS symbol. A drop, a rejoin and a side that stays lost for many
slots therefore leave the smoothed state as it was with both sides present,
so it needs no time to recover after the join. A solver reset clears every valid bit. The weight signature is the
CRC-32 (IEEE 802.3 polynomial, initial value and final XOR 0xFFFFFFFF) of the
allocation's 32 bytes of beam 0 weights as they stand in the DU message, so a
change of the RB's column weights restarts its smoothing from R_new.

MMSE solver
-----------

With H the 2 × 2 channel (rows X and Y, columns layers 0 and 1) and R the
covariance chosen above, the solver forms the unbiased MMSE weights of both
layers. Because the bias correction divides each row of Hᴴ·A⁻¹ by
h_lᴴ·A⁻¹·h_l, the determinant of A cancels, and each layer needs only the
reciprocal of q_l = h_lᴴ·adj(A)·h_l.

The exact intermediates need these signed widths: A 38 bits, G 37 bits and
q 37 bits. The unsigned products qn·r0 and r0·d need 36 bits.

1. Matrix A in units of y² (exact)::

       A11 = |h[X][0]|**2 + |h[X][1]|**2 + 2*R11
       A22 = |h[Y][0]|**2 + |h[Y][1]|**2 + 2*R22
       A12 = h[X][0]*conj(h[Y][0]) + h[X][1]*conj(h[Y][1]) + 2*R12

2. Normalization of A. ``sa = max(0, bitlen(max(A11, A22)) - 17)``, and each
   of A11, A22, re A12 and im A12 becomes ``sat18(rshift(·, sa))``, written
   A11', A22' and A12'.
3. Row l of Hᴴ·adj(A') (exact)::

       G[l][0] = conj(h[X][l])*A22' - conj(h[Y][l])*conj(A12')
       G[l][1] = conj(h[Y][l])*A11' - conj(h[X][l])*A12'

4. Normalization of G. With m the largest ``mag`` of the four parts of G[l],
   ``sg = max(0, bitlen(m) - 17)`` and each part becomes
   ``sat18(rshift(·, sg))``, written G'.
5. Layer gain (exact)::

       q = re(G'[l][0]*h[X][l] + G'[l][1]*h[Y][l])

   If q ≤ 0, both weights of the layer are 0 and its shift is 0.
6. Normalization of q. ``nq = bitlen(q)`` and qn is ``q << (18 - nq)`` for
   nq ≤ 18, or ``q >> (nq - 18)`` (truncating) otherwise, so that
   2\ :sup:`17` ≤ qn < 2\ :sup:`18`.
7. Reciprocal seed from a 256-entry table indexed by ``t = (qn >> 9) - 256``::

       RECIP[t] = min(2**18 - 1, round(2**35 / (2**17 + 512*t + 256)))

8. One Newton step (unsigned, truncating)::

       r0 = RECIP[t]
       d  = (2**36 - qn*r0) >> 18
       rc = min(2**17 - 1, (r0*d) >> 18)

   rc approximates 2\ :sup:`34`/qn.
9. Weights. ``W[l][P] = sat18(rshift(G'[l][P] * rc, 17))`` for P = 0, 1
   (ports X and Y), and the layer shift is ``s[l] = nq - 13``, which lies
   between −12 and 24 because q ≤ 2\ :sup:`36`.

The true unbiased weight is W·2\ :sup:`1−nq`. The shift places the equalizer
output at 4,096 per unit of the layer's symbol amplitude.

Equalizer
---------

For every subcarrier k of an RB, with W and s the RB's weights::

    x[l][k] = sat16(rshift(W[l][0]*y[X][k] + W[l][1]*y[Y][k], s[l]))

where a negative s[l] is a left shift. The output x is 16 bits per part,
with 4,096 meaning unit symbol amplitude.

Block floating point compression
--------------------------------

Each RB of a stream is compressed on its own. Its 24 values v (I and Q of
its 12 subcarriers, in subcarrier order, I first) are 16 bits in variant A
and 18 bits in variant B.

1. Exponent: ``e = max(0, bitlen(max of mag(v)) - 8)``, which is 0 to 9 and
   is sent in 4 bits.
2. Mantissa: ``sat9(rshift(v, e))`` for each value, sent as 9-bit two's
   complement.

The receiver reconstructs v as mantissa·2\ :sup:`e`. The compression error
is measured by the model as the RMS of the reconstruction error over the
RMS of v, across all RBs of a run.

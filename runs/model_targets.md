# Model SINR and compression EVM

Figures from commit f2314cb.

The bit-exact model of variant A was run against the double-precision receiver
at six input SNR points with the co-channel interferer present. Each point uses
its own scenario file (`tests/cases/two_layer_interferer_snrNN.toml`), which
holds three two-layer UEs over all 100 RBs and an interferer 10 dB below the
UE power per path, with the same seed at every point so that only the noise
level changes. The smoothing shift is the reset value 3 (α = 1/8). The first
16 slots only settle the smoothing, so just their DMRS symbol is processed,
and SINR is measured over every data resource element of the last 4 slots
against the transmitted QPSK symbols. The compression EVM is taken over the
same slots in variant A, and over 2 slots of variant B on the same traffic.

The figures were made with this command:

```
PYTHONPATH=model python3 -m ulc.report
```

`tests/model/test_targets.py` runs the same points in CI and fails on any
miss. The report now also takes `--cp extended` or `--cp both`; the
normal CP table was not made again with the changed report.

## Results

The gap is the double-precision SINR minus the bit-exact SINR. The targets
are a gap of at most 0.5 dB in magnitude and an EVM under 1 %.

| Input SNR (dB) | Layer | Bit-exact SINR (dB) | Double SINR (dB) | Gap (dB) | EVM A (%) | EVM B (%) |
|---|---|---|---|---|---|---|
| 0 | 0 | -0.31 | -0.32 | -0.019 | 0.335 | 0.347 |
| 0 | 1 | -1.68 | -1.69 | -0.009 | 0.335 | 0.347 |
| 5 | 0 | 3.81 | 3.81 | -0.005 | 0.310 | 0.313 |
| 5 | 1 | 1.56 | 1.55 | -0.004 | 0.310 | 0.313 |
| 10 | 0 | 7.45 | 7.44 | -0.004 | 0.283 | 0.291 |
| 10 | 1 | 4.72 | 4.71 | -0.004 | 0.283 | 0.291 |
| 15 | 0 | 10.28 | 10.27 | -0.005 | 0.242 | 0.280 |
| 15 | 1 | 8.06 | 8.05 | -0.006 | 0.242 | 0.280 |
| 20 | 0 | 12.09 | 12.09 | -0.004 | 0.210 | 0.275 |
| 20 | 1 | 11.73 | 11.72 | -0.006 | 0.210 | 0.275 |
| 25 | 0 | 12.99 | 12.99 | -0.005 | 0.195 | 0.273 |
| 25 | 1 | 14.71 | 14.70 | -0.006 | 0.195 | 0.273 |

Every target is met, with the largest gap 0.019 dB and the largest EVM
0.347 %. Both checks were seen to fail when the model was broken on purpose.

| Deliberate fault | Figure at 0 dB | Figure at 25 dB | Points missed |
|---|---|---|---|
| Mantissas cut to 6 bits | EVM A 4.85 %, B 5.01 % | EVM A 2.80 %, B 3.96 % | 6 of 6 |
| Covariance forced to zero in the bit-exact solver | gaps 3.99 and 3.41 dB | gaps 0.77 and 0.52 dB | 6 of 6 |

## Extended CP

The same six scenario files were run again with the CP mode set to extended
(six symbols per slot, DMRS on symbol 2) and nothing else changed. Because a
slot then has six symbols, the random draws of the data symbols and the noise
differ from the normal CP run, so the two tables do not compare point by
point. The figures come from commit 5dee5a0, which adds the report's CP option
and changes no figure of the model, made with this command:

```
PYTHONPATH=model python3 -m ulc.report --cp extended
```

| Input SNR (dB) | Layer | Bit-exact SINR (dB) | Double SINR (dB) | Gap (dB) | EVM A (%) | EVM B (%) |
|---|---|---|---|---|---|---|
| 0 | 0 | 0.81 | 0.81 | -0.004 | 0.336 | 0.347 |
| 0 | 1 | -1.60 | -1.65 | -0.044 | 0.336 | 0.347 |
| 5 | 0 | 4.54 | 4.54 | -0.004 | 0.308 | 0.314 |
| 5 | 1 | 1.96 | 1.96 | -0.006 | 0.308 | 0.314 |
| 10 | 0 | 7.68 | 7.67 | -0.004 | 0.280 | 0.291 |
| 10 | 1 | 5.59 | 5.59 | -0.004 | 0.280 | 0.291 |
| 15 | 0 | 9.98 | 9.97 | -0.004 | 0.242 | 0.281 |
| 15 | 1 | 9.16 | 9.16 | -0.004 | 0.242 | 0.281 |
| 20 | 0 | 11.69 | 11.69 | -0.003 | 0.208 | 0.276 |
| 20 | 1 | 12.47 | 12.47 | -0.005 | 0.208 | 0.276 |
| 25 | 0 | 12.75 | 12.74 | -0.005 | 0.194 | 0.274 |
| 25 | 1 | 15.02 | 15.02 | -0.004 | 0.194 | 0.274 |

Every target is met in extended CP, with the largest gap 0.044 dB (0 dB,
layer 1) and the largest EVM 0.347 %. `tests/model/test_targets.py` runs
these points beside the normal CP ones (`python3 -m pytest
tests/model/test_targets.py -k extended_cp`, 6 passed in 17 s). Both checks
were seen to fail at the 0 dB point in extended CP when the model was broken
on purpose, by a patch applied in a separate script and not committed.

| Deliberate fault, extended CP, 0 dB | Figures | Misses |
|---|---|---|
| Mantissas cut to 6 bits | EVM A 4.871 %, B 5.040 % | both EVM checks |
| Covariance forced to zero in the bit-exact solver | gaps 3.38 and 2.93 dB | both layers |

## Limits

Above 15 dB input SNR the layers are limited by the interferer, because two
combined ports cannot null it while they carry two layers. The top points
therefore test the arithmetic at about 13 to 15 dB SINR. A separate run at
35 dB input SNR with the interferer 20 dB and 30 dB down reached 22 to 28 dB
SINR with gaps under 0.01 dB, but it is not part of the table or of CI.

The 16 settling slots are an approximation of a settled state. The weight of
the first slot's estimate is still (7/8)^16, about 12 %, in the first measured
slot. Both receivers carry exactly the same smoothing, so this affects the
absolute SINR and not the gap. The link-loss and message-fault scenarios,
variant A's failover and a change of CP mode in mid-traffic are not part of
these figures.

## Path power

The power meter's two bars (Specification, Path power and overload) were run
on synthetic symbols of four paths fed straight to the bit-exact meter, from
commit bef3d35, with this command:

```
PYTHONPATH=model python3 -m ulc.report --power
```

The k = 0 bar takes one symbol per level on one meter, from full scale down
to −70 dBFS in 5 dB steps. The full-scale symbol holds QPSK corners at the
rails (−32,768 and 32,767), and every lower level a constant envelope of
random phase. Each reading is compared with the double-precision mean
I² + Q² of the same samples. The k = 7 bar holds Gaussian symbols, new at
every symbol, at −70 dBFS for 8·2⁷ = 1,024 symbols, then at −68 dBFS for
1,024 more, and compares each reading with the same recursion run in double
precision on the exact symbol means. The table gives the worst of the four
paths.

| k | Input | Symbols | Double-precision mean (dBFS) | Worst error (dB) |
|---|---|---|---|---|
| 0 | rails | 1 | −0.00 | −0.0000 |
| 0 | tone −10 dBFS | 1 | −10.00 | −0.0000 |
| 0 | tone −30 dBFS | 1 | −30.00 | −0.0000 |
| 0 | tone −50 dBFS | 1 | −50.00 | −0.0002 |
| 0 | tone −60 dBFS | 1 | −60.00 | −0.0016 |
| 0 | tone −65 dBFS | 1 | −65.00 | −0.0059 |
| 0 | tone −70 dBFS | 1 | −70.00 | −0.0169 |
| 7 | noise −70 dBFS, steady | 1,024 | −70.01 | −0.0149 |
| 7 | noise −68 dBFS, after the step | 1,024 | −68.01 | −0.0096 |

Both bars are met: the worst error is 0.0169 dB at k = 0 and 0.0149 dB at
k = 7, against 0.1 dB. Every error is the truncation of the reading to its
integer part, which at −70 dBFS (a mean of about 214) is below one part in
214. The other levels of the report's table lie between the rows shown.
The default run of the report prints the same table after the SINR table,
whose normal CP figures were unchanged, and took 19.4 s.

`tests/model/test_targets.py` runs both bars in CI. Its test of planted
faults runs each bar on a broken meter and requires it to miss. The same
faults, patched into the report by a script that was not committed, made
`python3 -m ulc.report --power` exit with 1.

| Planted fault | k = 0 worst (dB) | k = 7 worst (dB) | Bar missed |
|---|---|---|---|
| Squares of the top 12 bits of each part only | +0.962 (−65 dBFS) | 0.015 | k = 0 |
| Filter state at the mean's integer step, (m − S) >> 7 | 0.017 | −0.293 steady, −1.654 after the step | k = 7 |

The bars run on synthetic symbols, not on the traffic of the chain, and the
k = 7 bar runs at −70 dBFS only. Levels between −70 dBFS and full scale at
k = 7, steps down and shifts 1 to 6 are not run, and the meter's integer
arithmetic is checked by `tests/model/test_meter.py` instead.
`tests/model/plant_meter_faults.py` plants twelve faults in the meter and
the chain's record one at a time, and the meter tests failed on each.

# Release 1.0 run

`make release` ran in a clean clone of the repository on this machine (15
cores, 48 GiB), with a job limit of 13. The clone's build folder was empty
at the first pass. Two passes stopped on failures that were fixed at their
cause in the flow (see the Shell lock record), and each later pass was
`git pull` and `make release` again in the same clone, which redid every
stage whose inputs had changed and reused the rest. The final pass ran on
commit a18c72c; the summary marks each reused stage with the commit it ran
on, and every reused stage's inputs are the same at a18c72c.

| Pass | Commit | Wall time | Result |
|---|---|---|---|
| 1 | a153fb6 | 33.3 min | 71 of 87 stages passed: every place and route failed (lock placement), netlist cell check failed (no DP16KD model), coverage report failed (a unit of wiring only) |
| 2 | 533bdee | 50.0 min | 83 of 87 passed: variant A seed 3 stopped routing after 47.7 min with 120 arcs left, so the lock check could not compare it; netlist cell check failed |
| 3 | a18c72c | 62.1 min | passed: 86 of 87 stages, and variant A seed 3, which did not finish routing, reported as a miss under the rule of the committed seed and one other |

## Stage times

The times of pass 3, and of pass 1 for the stages that pass 3 reused (the
top-level cases, unit coverage and four-state runs, whose inputs did not
change after pass 1):

| Stage | Minutes | Notes |
|---|---|---|
| Synthesis of each image | 0.2 to 0.3 | unit netlists of pass 2 reused; 1.1 and 1.6 from an empty folder (pass 1) |
| Pack of each image, with the packed lock check | 0.6 to 0.7 | |
| Place and route, variant A seeds 1, 2, 4 | 31.5, 25.8, 27.7 | nextpnr 1,857, 1,532 and 1,646 s |
| Place and route, variant A seed 3 | 45.5 | stopped, 120 arcs unrouted |
| Place and route, variant B seeds 1 to 4 | 21.1, 15.7, 21.8, 17.3 | nextpnr 1,242, 922, 1,291 and 1,022 s |
| Timing summary, I/O timing, lock check | 0.1, 1.4 to 2.1, 0.6 | |
| Pins, lint, model tests, unit tests | 0.1, 0.3, 1.1, 3.9 | |
| Planted faults, CI subset | 10.7 | five rows, two of them packing image A |
| 49 top-level cases, instrumented | 0.6 to 5.1 each | pass 1, all at once beside place and route |
| Unit benches with coverage, coverage report | 0.5 to 3.3 each, 0.0 | pass 1 and pass 2 |
| Netlist smoke test, variant A and B | 58.2 and 36.0 | simulator builds 3,206 and 1,744 s |
| Four-state runs, variant A and B | 2.5 and 2.1 | pass 1 |

## Figures

Every routed seed met every clock with no hold violation, passed the routed
crossing check and matched the lock; the lock check compared both images on
seeds 1, 2 and 4 with the lock and with each other.

| Clock | Target (MHz) | A seed 1 | A seed 2 | A seed 4 | B seed 1 | B seed 2 | B seed 3 | B seed 4 |
|---|---|---|---|---|---|---|---|---|
| datapath | 122.88 | 153.59 | 155.01 | 141.68 | 159.67 | 160.90 | 147.47 | 159.24 |
| solver | 92.16 | 126.50 | 138.97 | 131.46 | 1412.43 | 1412.43 | 1412.43 | 1412.43 |
| control | 61.44 | 101.77 | 103.01 | 104.21 | 103.65 | 100.10 | 102.74 | 102.46 |
| tx | 125.00 | 140.37 | 142.39 | 140.45 | 141.96 | 144.74 | 143.06 | 144.65 |
| rx0 | 125.00 | 157.41 | 160.62 | 164.47 | 159.95 | 161.16 | 160.62 | 164.47 |
| rx1 | 125.00 | 171.61 | 172.89 | 172.56 | 170.85 | 172.56 | 172.56 | 172.56 |
| link L | 122.88 | 155.93 | 159.13 | 159.18 | 163.16 | 156.94 | 158.48 | 158.48 |
| link R | 122.88 | 146.86 | 143.51 | 146.63 | 146.63 | 146.61 | 146.41 | 146.63 |

```
timing: committed seed met, 2 of 3 other seeds met
timing: committed seed met, 3 of 3 other seeds met
crossings: PASS, 1070 crossing nets in 53 instances and 18 declared crossings, 0 failures
check_lock: PASS, the shell of a/seed4 and b/seed4 matches the lock
lock-check: seed 3 did not route in both images, not compared
```

| Check | Result |
|---|---|
| Top-level cases | 49 of 49 passed, 31 of variant A and 18 of variant B |
| Worst latency | 393.96 µs (`late_weights`), 369.77 µs in ordinary traffic, 135.58 µs in variant B and 222.88 µs with a reorder overrun, against 400 µs |
| Full frame, 20 slots at 100 RBs | `full_frame_a` 369.77 µs and 54.72 %, `full_frame_b` 135.58 µs and 63.84 % on each port in every 1 ms |
| Failover | 787.77 µs (`failover_silent`) and 257.12 µs (`failover_link_down`), against 1 ms |
| Line coverage | 96.4 %, 4,114 of 4,268 lines; control lowest at 93.2 % |
| Netlist smoke test | `short_a` 32 checks passed, 5 not run; `short_b` 72 passed, 4 not run; every frame bit exact |
| Four-state runs | both passed: 11 windows, 207 and 195 registers checked, no unknown pin |
| Planted faults, CI subset | 5 caught, 0 missed |
| Unit tests, model tests, lint, pins, shell check | passed |

## What failed or was not run

- Variant A seed 3 did not finish routing in these passes, which were
  stopped before the router's next progress line (the Shell lock record
  gives the detail). A later run of seed 3 alone from the same netlists,
  left to finish, routed it in 2,037 s of nextpnr (router1 1,639.85 s) and
  met every clock with no hold violation: datapath 147.49 MHz, solver
  126.06, control 103.86, tx 144.11, link L 159.13, link R 146.52, rx0
  160.62, rx1 172.56, with the crossing and lock checks passed. The
  release script stops a place and route stage after 150 minutes, which
  this seed needs less than.
- The run's closing line counted that seed among the passed stages ("87 of
  87 stages passed"), while the summary counted it right ("86 of 87"); the
  line was corrected after the run.
- The netlist runs report as not run the checks that need the harness's
  probes (the per-unit latency checks, the reset guards and the table bank
  check), and they print the block RAM reads that met a write on the other
  port (72 in A, 46 in B), which return random data in the model; every
  frame stayed bit exact.
- Nothing was run on a board. The RGMII receive budget has no margin figure
  (Interface timing).

# Release 1.1 run

Release 1.1 qualifies extended CP and changes of CP mode in mid-traffic in
both images, reads VERSION 0x00000101, packs the commit into each bitstream
as its USERCODE, and gates the estimator's reference table reads. It was
closed on the release 1.0 shell with only the front end, control, the radio
timer and the clock and reset unit placed again.

The first release run, on commit 835f87f, passed every stage but one case,
`cp_change_sync_step_split_b`, in which variant B sent a symbol that a
realignment had split between two slots. The front end now marks such a
symbol so that no frame is sent for it. The front end alone was placed again,
its lock was written again, and the release run was repeated in a new clean
clone. The bitstreams of that second run ship.

## Changed units

Control is the only shell unit whose netlist changed (the VERSION constant).
The front end, the radio timer and the clock and reset unit already carried
extended CP in release 1.0 and synthesize to the same netlists. The figures
are from `syn/unit_resources.py` on the synthesis of commit a18c72c (release
1.0) and of commit 1ddbb80.

| Unit | LUTs 1.0 | LUTs 1.1 | Flip-flops | EBR | Multipliers |
|---|---|---|---|---|---|
| Control | 4,893 | 4,888 | 4,537 | 6 | 0 |
| Front end (per side) | 642 | 642 | 1,814 | 8 | 12 |
| Radio timer | 166 | 166 | 124 | 0 | 0 |

Every unit netlist (`build/syn/units/*.json`) of the two commits was
compared by SHA-256: only control differs. Variant A changes afterwards
(the estimator's reference reads, commit cc3e92d), which the lock does not
hold.

## Re-placement of the four units

The released units were placed again on the netlists of commit 1ddbb80,
with the scripts of commit f94dcc0, which leaves a released unit's old sites
out of the packed check's slice and carry rules. Without that change the
packed check failed on the renamed control cells (21 slices with mixed
flip-flop controls, 15 broken carry links), which are placed again anyway.

```
python3 syn/image.py pack --variant {a,b} --release frontend,control,timer,clocks
python3 syn/image.py pnr --variant {a,b} --seed {1..4} --release frontend,control,timer,clocks
python3 syn/check_lock.py routed build/syn/a/seedN --other build/syn/b/seedN
```

The eight runs ran side by side with other work on the 15-core machine, at a
load average of 20 to 38, so their times are two to four times those of an
unloaded machine and are not comparable with earlier records. Every clock
met with no hold violation on all eight, and the crossing check and the lock
check (each image against the lock and the two against each other) passed on
every seed.

| Clock | Target (MHz) | A 1 | A 2 | A 3 | A 4 | B 1 | B 2 | B 3 | B 4 |
|---|---|---|---|---|---|---|---|---|---|
| datapath | 122.88 | 156.69 | 153.94 | 155.93 | 155.86 | 151.49 | 160.13 | 164.31 | 155.47 |
| solver | 92.16 | 143.51 | 127.96 | 140.02 | 146.13 | 1,283.70 | 1,416.43 | 1,406.47 | 1,406.47 |
| control | 61.44 | 102.25 | 98.72 | 107.03 | 100.99 | 101.85 | 104.93 | 100.85 | 102.17 |
| tx | 125.00 | 142.11 | 139.43 | 137.12 | 136.24 | 135.81 | 138.03 | 137.27 | 136.74 |
| link L | 122.88 | 158.48 | 159.13 | 158.05 | 158.70 | 158.05 | 159.36 | 159.13 | 159.80 |
| link R | 122.88 | 143.51 | 146.48 | 143.14 | 146.63 | 143.14 | 146.61 | 150.11 | 146.41 |
| rx0 | 125.00 | 155.38 | 157.75 | 163.21 | 161.29 | 164.93 | 163.67 | 163.37 | 153.63 |
| rx1 | 125.00 | 156.99 | 168.49 | 173.55 | 167.45 | 165.78 | 172.62 | 153.80 | 163.80 |
| nextpnr (s) | | 6,331 | 4,387 | 4,200 | 9,897 | 3,699 | 3,315 | 3,059 | 3,299 |
| router1 (s) | | 3,905 | 1,778 | 1,605 | 7,082 | 1,452 | 766 | 611 | 865 |

Variant A seed 4 spent most of its router1 time on its last 174 arcs
(about 4,400 s after the progress line at 2,711 s), the pattern that variant
A seed 3 showed on the fully locked shell in release 1.0. In release 1.0's
release path the same seed 4 took 355 s of router1. This is an observation
of one run on a loaded machine.

Spare sites of the released rectangles, used of free sites on variant A seed
3 (the lock check's fill table; the shell figures are the same in B):

| Region | LUT | Flip-flop | Distributed RAM | EBR | Multiplier |
|---|---|---|---|---|---|
| frontend_l | 349/3240 | 907/3240 | 0/405 | 4/8 | 6/8 |
| frontend_r | 349/4160 | 907/4160 | 0/520 | 4/6 | 6/9 |
| timer | 194/2640 | 123/2640 | 0/330 | 0/7 | none |
| control | 5355/9152 | 4554/9152 | 72/1144 | 6/22 | none |

## Lock of the four units

Seed 3 closed in both images, so the released units were written again from
variant A seed 3:

```
python3 syn/lock_write.py build/syn/a/seed3 --units frontend,control,timer,clocks
lock_write: clocks           40 cells written again
lock_write: control        9951 cells written again
lock_write: frontend       2532 cells written again
lock_write: timer           318 cells written again
lock_write: 4 units written to /work/main/syn/lock, every other unit and the pin settings unchanged
```

The diff of `syn/lock/` in commit 0c534dc names only `clocks.sites`,
`control.sites`, `frontend.sites` and `timer.sites` (12,700 lines in,
12,701 out, one control cell fewer). The packed lock check of both images
passes on the new lock with no unit released.

## First release run

`make release RELEASE_JOBS=12` ran in a clean clone of the repository on
this machine (15 cores, 48 GiB), beside other work at first. Each later
pass was `git pull` and `make release` again in the same clone, which
redid every stage whose inputs had changed and reused the rest.

| Pass | Commit | Wall time | Result |
|---|---|---|---|
| 1 | 0c534dc | 76.7 min | 137 of 138 stages passed, `cp_change_sync_step_split_b` failed; the extended-CP cases ran for the first time in a release run, since the case list is now read from `run.sh --list full` |
| 2 | 5b5959a | stopped after 11 min | stopped to take in the binding of the whole shell before placement |
| 3 | 4f1930c | stopped after 27 min | that binding (`runs/seed3_routing.md`) was withdrawn during the pass, because it stops variant B seed 1 in placement |
| 4 | 835f87f | 70.0 min | 146 of 147 stages passed, `cp_change_sync_step_split_b` failed; the summary also failed `failover_back_b`, `failover_power_on` and `failover_power_on_no_rxc` for printing no failover time |
| 5 | 63d96ab | 1.5 min | every stage reused but the failed case; the failover time rule now leaves out variant B, and still failed the two power-on cases |
| 6 | ffceea8 | 1.5 min | 146 of 147 stages passed, `cp_change_sync_step_split_b` failed; the rule leaves out the power-on cases, whose port 0 is lost before traffic starts |

Passes 5 and 6 changed only `release/run.py`, which no stage reads, so they
reused every stage of pass 4 and judged it again. Pass 4 ran with a job
limit of 13. It reused the four-state runs of pass 2, whose inputs are
unchanged at 835f87f, and the variant B netlist simulator build of pass 3,
which `tests/top/run.sh` keys by the content of the netlist and the
harness. The shipped bitstreams are those of pass 4 and carry its commit.

### Stage times of the first run

The minutes of each stage in pass 4, as the summary of pass 6 gives them
(the four-state runs are those of pass 2):

| Stage | Minutes |
|---|---|
| Synthesis, packing with the packed lock check | 0.3 to 0.4, 0.7 to 0.8 |
| Place and route, variant A seeds 1 to 4 | 39.3, 38.6, 46.2, 37.8 |
| Place and route, variant B seeds 1 to 4 | 22.7, 41.7, 26.7, 22.2 |
| Timing summary, I/O timing, USERCODE read-back, lock check | 0.1, 1.5 to 1.6, 0.2, 1.1 |
| Pins, lint, model tests, unit tests, shell check | 0.1, 0.5, 2.1, 4.1, 0.5 |
| Planted faults, CI subset | 9.9 |
| 107 top-level cases with coverage | 0.6 to 6.0 each |
| Unit testbenches with coverage, coverage report | 0.1 to 1.6 each, 0.0 |
| Netlist smoke test, variant A and B | 66.0 (simulator build 3,485 s) and 10.3 (build reused) |
| Four-state runs, variant A and B | 4.0 and 3.8 |

### Figures of the first run

Every seed of both images met every clock with no hold violation, passed
the routed crossing check and matched the lock, and the lock check compared
both images with the lock and with each other on all four seeds.

| Clock | Target (MHz) | A 1 | A 2 | A 3 | A 4 | B 1 | B 2 | B 3 | B 4 |
|---|---|---|---|---|---|---|---|---|---|
| datapath | 122.88 | 153.30 | 157.26 | 156.49 | 152.37 | 159.03 | 151.63 | 150.94 | 150.33 |
| solver | 92.16 | 144.97 | 143.91 | 127.96 | 135.69 | 859.85 | 859.85 | 859.85 | 859.85 |
| control | 61.44 | 105.81 | 104.49 | 105.98 | 105.64 | 102.85 | 106.94 | 106.43 | 106.04 |
| tx | 125.00 | 138.43 | 135.48 | 135.98 | 136.44 | 137.72 | 138.72 | 138.77 | 134.21 |
| link L | 122.88 | 158.48 | 159.13 | 159.08 | 158.76 | 161.06 | 158.40 | 159.13 | 158.48 |
| link R | 122.88 | 146.63 | 144.82 | 143.51 | 149.19 | 143.14 | 143.14 | 146.63 | 146.63 |
| rx0 | 125.00 | 163.21 | 158.98 | 161.00 | 161.86 | 157.68 | 163.00 | 163.00 | 166.81 |
| rx1 | 125.00 | 169.35 | 163.64 | 172.18 | 173.55 | 165.76 | 173.55 | 165.51 | 173.55 |
| hold violations | | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| nextpnr (s) | | 2,334 | 2,287 | 2,749 | 2,244 | 1,341 | 2,482 | 1,581 | 1,316 |
| router1 (s) | | 1,130 | 1,060 | 1,734 | 1,131 | 544 | 1,592 | 768 | 452 |

Variant B's solver clock drives only a few registers. Variant B seed 2
shows the slow router tail of release 1.0's variant A seed 3 on a smaller
scale: router1 spent 910 s of its 1,592 s on iterations 187,000 to 188,000,
in which the arcs left fell from 308 to 6.

```
Info:     187000 |    29299     152807 |  188   706 |       308|      93.05     548.70|
Info:     188000 |    29730     153320 |  431   513 |         6|     910.46    1459.16|
```

Variant A seed 3 cleared its last 974 arcs in 1,295 iterations and 88 s.

```
timing: committed seed met, 3 of 3 other seeds met
check_lock: PASS, the shell of a/seed1 and b/seed1 matches the lock
check_lock: PASS, the shell of a/seed2 and b/seed2 matches the lock
check_lock: PASS, the shell of a/seed3 and b/seed3 matches the lock
check_lock: PASS, the shell of a/seed4 and b/seed4 matches the lock
```

| Bitstream | USERCODE | SHA-256 |
|---|---|---|
| variant A, seed 1 | 0x835f87f2 | 1a5a0ff5db5d0ce3215225f35aeb0e0ae06c23eba50a9bf6b2f154bc571ec5f3 |
| variant B, seed 1 | 0x835f87f2 | 4edc7d11fe6cbe3b9afcb6bf3e54a093548bb1fe7bd9b99a73fb62c761eb285b |

| Check | Result |
|---|---|
| Top-level cases | 106 of 107 passed; `cp_change_sync_step_split_b` 101 passed, 191 failed |
| Worst latency, variant A | 369.77 µs in normal CP, 346.34 µs in extended CP, 393.96 µs and 393.50 µs with the done event held to just before each deadline, 393.96 µs across a mode change |
| Worst latency, variant B | 135.58 µs in normal CP, 159.02 µs in extended CP, 159.04 µs across a mode change, 222.88 µs in `b_reorder_overrun` |
| Busiest 1 ms of a port | A 54.72 % (normal), 45.60 % (extended), 55.92 % (`cp_change_to_ext_a`); B 63.84 % (normal and across changes), 54.72 % (extended) |
| Failover | 787.77 µs and 775.79 µs with port 0 silent, 257.12 µs and 245.13 µs with its link down (normal and extended CP) |
| Line coverage | 97.7 %, 4,181 of 4,280 lines over 107 cases; fronthaul lowest at 94.6 % |
| Netlist smoke test | both passed, every frame bit exact: `short_a` 32 checks passed and 5 not run, `short_a_ext` 27 and 5, `short_b` 74 and 4, `short_b_ext` 64 and 4; 170 and 162 collided block RAM reads in A (39 and 31 cells), 54 and 54 in B (22 cells), none in the estimator; variant A's simulator build took 3,485 s |
| Four-state runs | both passed: 19 windows (8 in extended CP), 207 and 195 registers checked, no unknown pin |
| Planted faults, CI subset | 5 caught, 0 missed |
| Unit tests, model tests (167), lint, pins, shell check, I/O timing | passed |

The worst latency and load are the largest that the cases printed
(`worst latency`, `worst load` lines of each case log).

The placement pictures of this run were replaced by those of the second
run.

### What failed or was not run in the first run

- `cp_change_sync_step_split_b` fails: a slot_sync step inside symbol 2
  makes variant B send a split symbol that the model does not predict
  (README, Known issues).
- The place and route times of every pass ran on a shared machine and are
  not comparable with the release 1.0 record.
- Interface timing's table of fabric nets still gives the release 1.0
  run's figures. The release 1.1 run wrote its own (`build/release/io_timing_V.json`),
  which were not compared with the document.
- Nothing was run on a board.

## Front end placed again for the split symbol

A realignment that comes while a symbol enters the front end leaves that
symbol with samples of both slots. The front end now takes the timer's
`realign` strobe and sets the symbol's `bank3` to 3, which names no table
bank, so no combiner sends a frame for it (Specification, Radio timer). The
front end netlist (commit a102982) keeps its release 1.1 counts: 642 LUTs,
1,814 flip-flops, 8 EBR and 12 multipliers per side. No other unit netlist
changed.

The old front end lock no longer fits the new netlist. The packed check with
no unit released failed on it:

```
check_lock: FAIL 42 carry links of a/pack do not run to the next carry site: u_frontend_l.round_im_TRELLIS_FF_Q_DI_CCU2C_S1$CCU2_COMB1 on X5/Y29/SLICED.K1 ...
check_lock: FAIL, 4 kinds of difference between a/pack and the lock
```

The front end was placed again inside its two rectangles with every other
shell cell on its lock site, on commit a102982:

```
python3 syn/image.py pack --variant {a,b} --release frontend
python3 syn/image.py pnr --variant {a,b} --seed {1..4} --release frontend
python3 syn/check_lock.py routed build/syn/a/seedN --other build/syn/b/seedN
```

The eight runs ran side by side, beside top-level simulations, at a load
average of 3 to 23. Every clock met with no hold violation on all eight, and
the crossing check and the lock check passed on every seed.

| Clock | Target (MHz) | A 1 | A 2 | A 3 | A 4 | B 1 | B 2 | B 3 | B 4 |
|---|---|---|---|---|---|---|---|---|---|
| datapath | 122.88 | 146.09 | 149.81 | 153.35 | 159.03 | 158.08 | 164.47 | 154.32 | 151.91 |
| solver | 92.16 | 135.32 | 140.90 | 136.13 | 152.30 | 859.85 | 859.85 | 859.85 | 859.85 |
| control | 61.44 | 106.93 | 106.75 | 106.93 | 106.27 | 106.00 | 106.44 | 103.34 | 107.07 |
| tx | 125.00 | 140.75 | 136.39 | 137.99 | 138.85 | 138.77 | 136.76 | 138.77 | 137.55 |
| link L | 122.88 | 158.76 | 157.73 | 158.05 | 158.48 | 159.85 | 159.85 | 159.13 | 158.68 |
| link R | 122.88 | 146.63 | 143.51 | 150.13 | 146.61 | 150.06 | 146.41 | 146.63 | 145.37 |
| rx0 | 125.00 | 163.21 | 158.68 | 158.98 | 162.07 | 163.21 | 162.15 | 161.94 | 161.94 |
| rx1 | 125.00 | 172.71 | 172.50 | 172.71 | 168.66 | 173.55 | 169.35 | 173.55 | 173.55 |
| nextpnr (s) | | 1,707 | 2,925 | 3,870 | 2,590 | 1,489 | 1,335 | 1,651 | 1,112 |
| router1 (s) | | 716 | 1,971 | 2,871 | 1,658 | 740 | 578 | 935 | 393 |

The fill of the front end rectangles is unchanged (349 LUTs, 907
flip-flops, 4 EBR and 6 multipliers per side). Seed 1 closed in both images
first, so the front end lock was written again from variant A seed 1:

```
python3 syn/lock_write.py build/syn/a/seed1 --units frontend
lock_write: frontend       2532 cells written again
lock_write: 1 units written to /work/main/syn/lock, every other unit and the pin settings unchanged
```

The diff of `syn/lock/` in commit 86538ec names only `frontend.sites`
(2,464 lines in, 2,464 out). The packed check of both images passes on the
new lock with no unit released.

## Second release run

`make release RELEASE_JOBS=10` ran in a new clean clone of the repository,
and the second pass was `git pull` and `make release RELEASE_JOBS=12` in the
same clone.

| Pass | Commit | Wall time | Result |
|---|---|---|---|
| 1 | 86538ec | stopped after 76.3 min | both images, seeds 1 to 4 of each, their checks and every case passed (the cases with the earlier harness, in which the cut slot's frames were optional); stopped with the netlist smoke test of variant A and the planted faults still running, to take in the exact expectation for a cut slot and the three realignment cases |
| 2 | 896f34a | 68.6 min | 150 of 150 stages passed |

Pass 2 reused the synthesis, packing, place and route, timing, I/O timing,
USERCODE, lock check, shell check and four-state stages of pass 1, whose
inputs are unchanged at 896f34a, and ran every other stage again. The
shipped bitstreams are those of pass 1 and carry its commit.

### Stage times of the second run

| Stage | Minutes |
|---|---|
| Synthesis, packing with the packed lock check (pass 1) | 1.4 to 2.3, 1.1 |
| Place and route, variant A seeds 1 to 4 (pass 1) | 33.5, 36.5, 44.0, 41.0 |
| Place and route, variant B seeds 1 to 4 (pass 1) | 22.1, 21.4, 20.7, 63.9 |
| Timing summary, I/O timing, USERCODE read-back, lock check (pass 1) | 0.1, 1.3 to 1.4, 0.2 to 0.3, 1.3 |
| Pins, lint, model tests, unit tests | 0.1, 0.3, 1.8, 5.2 |
| Planted faults, CI subset | 7.7 |
| 110 top-level cases with coverage | 0.6 to 7.3 each |
| Unit testbenches with coverage, coverage report | 0.0 to 1.3 each, 0.0 |
| Netlist smoke test, variant A and B | 68.6 (simulator build 3,074 s) and 31.2 (simulator build 1,528 s) |
| Four-state runs, variant A and B (pass 1) | 5.3 and 4.6 |

### Figures of the second run

Every seed of both images met every clock with no hold violation, passed
the routed crossing check and matched the lock, and the lock check compared
both images with the lock and with each other on all four seeds.

| Clock | Target (MHz) | A 1 | A 2 | A 3 | A 4 | B 1 | B 2 | B 3 | B 4 |
|---|---|---|---|---|---|---|---|---|---|
| datapath | 122.88 | 156.76 | 154.46 | 152.91 | 157.58 | 157.53 | 143.53 | 159.69 | 155.42 |
| solver | 92.16 | 141.40 | 135.65 | 137.84 | 142.07 | 859.85 | 859.85 | 859.85 | 859.85 |
| control | 61.44 | 103.41 | 104.61 | 107.19 | 103.26 | 106.66 | 106.95 | 105.64 | 106.86 |
| tx | 125.00 | 138.43 | 139.88 | 138.68 | 138.66 | 141.74 | 136.31 | 141.40 | 136.43 |
| link L | 122.88 | 158.78 | 156.42 | 158.48 | 159.49 | 158.70 | 158.53 | 158.48 | 158.48 |
| link R | 122.88 | 146.18 | 144.93 | 143.14 | 141.66 | 145.90 | 146.03 | 146.61 | 146.63 |
| rx0 | 125.00 | 164.58 | 158.48 | 161.86 | 158.68 | 161.50 | 161.79 | 163.21 | 163.00 |
| rx1 | 125.00 | 172.71 | 165.45 | 165.54 | 161.08 | 173.55 | 173.55 | 173.55 | 173.55 |
| hold violations | | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| nextpnr (s) | | 1,991 | 2,167 | 2,617 | 2,443 | 1,305 | 1,260 | 1,226 | 3,815 |
| router1 (s) | | 812 | 1,052 | 1,730 | 1,473 | 481 | 494 | 534 | 2,883 |

Variant B seed 4 spent 2,310 s of its 2,883 s of router1 on its last 231
arcs, the tail that `runs/seed3_routing.md` traces to the move of the shell
after placement.

```
Info:     184000 |    28195     150881 |  152   730 |       231|      92.06     573.10|
Info:     185000 |    28692     151359 |  497   478 |        14|    1677.67    2250.76|
Info:     185154 |    28790     151415 |   98    56 |         0|     632.33    2883.10|
```

```
release: 150 of 150 stages passed and 0 seeds beside the committed one did not close, in 68.6 min
```

| Bitstream | USERCODE | SHA-256 |
|---|---|---|
| variant A, seed 1 | 0x86538ec4 | d700eafe887406f70e4662fd05e6fa96b19aac4cfd744723f62086f7aee9bd1c |
| variant B, seed 1 | 0x86538ec4 | d8b206cc52b076d2e19aa66b9304a98f1345c468219eb8bf9ba97d7ecd643480 |

| Check | Result |
|---|---|
| Top-level cases | 110 of 110 passed (68 of variant A, 42 of variant B) |
| Worst latency, variant A | 369.77 µs in normal CP, 346.34 µs in extended CP, 393.96 µs and 393.50 µs with the done event held to just before each deadline, 393.96 µs across a mode change |
| Worst latency, variant B | 135.58 µs in normal CP, 159.02 µs in extended CP and across a mode change, 163.45 µs across a mode change at a step (`cp_change_sync_step_b`), 220.74 µs and 176.99 µs for the symbol before a split one (`sync_step_split_b_ext`, `sync_step_split_sym0_b`), 222.88 µs in `b_reorder_overrun` |
| Busiest 1 ms of a port | A 54.72 % (normal), 45.60 % (extended), 55.92 % (`cp_change_to_ext_a`); B 63.84 % (normal and across changes), 54.72 % (extended) |
| Failover | 787.77 µs and 775.79 µs with port 0 silent, 257.12 µs and 245.13 µs with its link down (normal and extended CP) |
| Line coverage | 97.7 %, 4,183 of 4,282 lines over 110 cases; fronthaul lowest at 94.6 % |
| Netlist smoke test | both passed, every frame bit exact: `short_a` 32 checks passed and 5 not run, `short_a_ext` 27 and 5, `short_b` 74 and 4, `short_b_ext` 64 and 4; 170 and 162 collided block RAM reads in A (39 and 31 cells), 54 and 54 in B (22 cells) |
| Four-state runs | both passed: 19 windows (8 in extended CP), 207 and 195 registers checked, no unknown pin |
| Planted faults, CI subset | 5 caught, 0 missed |
| Unit tests, model tests (167), lint, pins, shell check, I/O timing | passed |

`runs/release_1.1_a.png` and `runs/release_1.1_b.png` are the placements
of seed 1 of each image on the rectangles in this run.

## What failed or was not run

- Pass 1 of the second run was stopped before its netlist smoke test of
  variant A and its planted faults ended; pass 2 ran both.
- The place and route times of every run were taken on a shared machine and
  are not comparable with the release 1.0 record.
- No case steps `slot_sync` off the sample grid or one datapath cycle off
  it, which corrupts a symbol in a trial run (README, Known issues).
- Nothing was run on a board.

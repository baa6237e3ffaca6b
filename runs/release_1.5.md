# Release 1.5 run

Release 1.5 mends seven faults of release 1.4 (Design review, rows 72 to
78). Each symbol's lost bits now cover all of its samples, the cyclic
prefix included, and a slot's covariance skip covers the slot from its
first sample, so a join off a slot's first sample marks the symbol it falls
in. PATH_GAIN takes effect at a slot start and SMOOTHING with a slot's
first covariance record. The link reader keeps the read time that a join
is judged on, the transceiver SPI holds its length and divider for a whole
transaction, the transmit MACs take the addresses and EtherType with each
frame's header, and the receive MACs judge a frame by the EtherType set
when it started. VERSION stays 0x00000104, because the register map and the
formats did not change. The release was closed on the release 1.4 shell
with the front ends, the link receivers, the fronthaul and the port select
placed again.

## Changed units

The front end gathers the link flags in three registers per side and
counts the timer's data origin from each slot start, holds the gains of the
next slot, and is synthesized without synchronous set and reset flip-flops
(`runs/placement_flow.md`). The fronthaul holds each frame's addresses and
EtherType, which adds 256 flip-flops over both ports. Figures from the
floorplan report of variant A seed 1:

| Rectangle | Release 1.4 LUTs | Release 1.5 LUTs | Release 1.4 flip-flops | Release 1.5 flip-flops |
|---|---|---|---|---|
| frontend_l (3,240 sites) | 2,178 (67.2 %) | 2,298 (70.9 %) | 2,090 (64.5 %) | 2,169 (66.9 %) |
| frontend_r (4,160 sites) | 2,178 (52.4 %) | 2,298 (55.2 %) | 2,090 (50.2 %) | 2,169 (52.1 %) |
| link_l (2,880 sites) | 1,489 (51.7 %) | 1,488 (51.7 %) | 1,704 (59.2 %) | 1,714 (59.5 %) |
| link_r (2,640 sites) | 1,468 (55.6 %) | 1,492 (56.5 %) | 1,704 (64.5 %) | 1,714 (64.9 %) |
| fronthaul (6,888 sites) | 4,273 (62.0 %) | 4,271 (62.0 %) | 2,499 (36.3 %) | 2,755 (40.0 %) |

Every kind stays within the floorplan script's 85 % limit. Timed alone, the
front end reaches 191.5 and 190.4 MHz against 164 MHz, and the link core
182.6 MHz on seed 1 and 163.6 MHz on seed 2, 0.4 MHz short
(`runs/ooc_units.md`).

## Placement trials

Each trial ran seeds 1 to 4 of both images side by side with
`python3 syn/image.py pnr --variant {a,b} --seed N --label _tN --release
UNITS`. The port select shares the fronthaul rectangle, so the lock
placement releases it with the fronthaul. The stalls of the legaliser that
t1 to t3 met, and the flow changes that followed, are recorded in
`runs/placement_flow.md` (Legaliser stall in a full rectangle).

| Trial | Released | Outcome |
|---|---|---|
| t1 | frontend, link, fronthaul, port_select | four first placements stayed in strict legalisation; stopped for the front end's synthesis without synchronous resets |
| t2 | the same | B seed 2 stayed in the first placement's legaliser, and six second placements held the released block RAMs' overlap at 15.4 %; stopped |
| t3 | the same | A seeds 1 and 4 and B seeds 1 and 3 met every clock with no hold violation and passed the crossing and lock checks; A seeds 2 and 3 and B seed 4 hit a nextpnr assertion with a released cell left free, and B seed 2 stayed in the legaliser with seeds 2 and 102; the lock of link, fronthaul and port select was written from A seed 1 |
| t4 | frontend, after the slot-start window fix | A seeds 1 to 4 and B seeds 3 and 4 met every clock with no hold violation and passed the crossing and lock checks; B seeds 1 and 2 stayed in the first placement's legaliser with seeds 1 and 101 and 2 and 102, then ran with their next seeds |

t4 figures:

| Clock | Target (MHz) | A 1 | A 2 | A 3 | A 4 | B 3 | B 4 |
|---|---|---|---|---|---|---|---|
| datapath | 122.88 | 144.32 | 147.78 | 153.05 | 140.79 | 151.95 | 150.22 |
| control | 61.44 | 102.33 | 101.83 | 103.22 | 103.09 | 103.22 | 103.71 |
| solver | 92.16 | 148.65 | 147.49 | 139.49 | 131.15 | - | - |
| tx | 125.00 | 153.14 | 153.73 | 152.00 | 145.65 | 153.16 | 153.80 |
| nextpnr (s) | | 1,620 | 1,445 | 1,140 | 1,289 | 833 | 1,703 |
| router1 (s) | | 829.5 | 576.7 | 406.5 | 423.6 | 219.9 | 340.4 |

In t3 the four routed seeds reached datapath 145.75 (A 1), 148.04 (A 4),
154.27 (B 1) and 153.05 MHz (B 3), with the link, rx and tx clocks at 144.8
MHz or more.

## Lock

The lock of the link receivers, the fronthaul and the port select was
written from variant A seed 1 of t3, and that of the front end from variant
A seed 1 of t4:

```
python3 syn/lock_write.py build/syn/a/seed1_t3 --units frontend,link,fronthaul,port_select
lock_write: fronthaul      6582 cells written again
lock_write: link           6414 cells written again
lock_write: port_select     558 cells written again
python3 syn/lock_write.py build/syn/a/seed1_t4 --units frontend
lock_write: frontend       9040 cells written again
```

Against release 1.4 (commit 856c117), the diff of `constraints/` and
`syn/lock/` names only the released units:

```
 syn/lock/frontend.sites    | 17664 ++++++++++++++++++++++---------------------
 syn/lock/fronthaul.sites   | 12860 ++++++++++++++++---------------
 syn/lock/link.sites        | 12733 +++++++++++++++----------------
 syn/lock/port_select.sites |  1112 +--
 4 files changed, 22532 insertions(+), 21837 deletions(-)
```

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
front end reaches 183.0 and 169.4 MHz against 164 MHz, and the link core
182.6 MHz on seed 1 and 163.6 MHz on seed 2, 0.4 MHz short
(`runs/ooc_units.md`).

# LUT use of control and the link receivers

Control and the two link receivers were synthesized alone, from the sources
of commit 9fb1a4a, to find where their LUTs go and to remove logic that only
repeats a function that is already there. LUTs are counted as in
`syn/unit_resources.py` (LUT4 + 2 × CCU2C + 4 × TRELLIS_DPR16X4). Each unit
was synthesized twice with Yosys 0.69. The flattened run gives the unit's
figure as the image flow builds it:

```sh
export TMPDIR=/tmp
CELLS=$(yosys-config --datdir)/ecp5/cells_bb.v
COMMON="rtl/common/ulc_pkg.sv rtl/common/async_fifo.sv rtl/common/handshake_sync.sv \
  rtl/common/reset_sync.sv rtl/common/setting_sync.sv rtl/common/skid_buffer.sv"
yosys -p "read_slang -D SYNTHESIS $CELLS $COMMON rtl/shell/control/*.sv --top control; \
  hierarchy -top control; synth_ecp5 -nowidelut -top control; stat"
```

The run with hierarchy kept gives the per-block figures, summed from the
per-module entries of `stat -json`. It optimizes less across module
boundaries, so its totals are about 5 % higher:

```sh
yosys -p "read_slang -D SYNTHESIS $CELLS $COMMON rtl/shell/control/*.sv --top control \
  --keep-hierarchy; hierarchy -top control; synth_ecp5 -nowidelut -noflatten -top control; \
  stat -json"
```

The link receivers were run the same way with `rtl/shell/link/*.sv` and
`--top link_receiver`.

## Control

| Block | LUTs before | LUTs after | FFs before | FFs after | EBR |
|---|---|---|---|---|---|
| Message assembly, port 0 | 802 | 778 | 412 | 397 | 3 |
| Message assembly, port 1 | 802 | 778 | 412 | 397 | 3 |
| Message judgement and table writer | 855 | 871 | 341 | 341 | 0 |
| Register file, read multiplexer, failover, interrupts, polling | 1,516 | 1,618 | 940 | 989 | 0 |
| Counters of the control domain (8) | 481 | 218 | 256 | 124 | 0 |
| Datapath counter bank (8) with its crossings | 571 | 204 | 435 | 262 | 0 |
| Transmit counter bank (4) with its crossings | 323 | 134 | 295 | 227 | 0 |
| Receive counter banks (2 × 3) with their crossings | 454 | 232 | 526 | 440 | 0 |
| Setting crossings to datapath, tx, rx0 and rx1 | 475 | 44 | 914 | 918 | 0 |
| Status crossings from datapath, rx0 and rx1 | 88 | 41 | 164 | 165 | 0 |
| QSPI slave | 97 | 97 | 190 | 190 | 0 |
| MDIO master | 115 | 115 | 100 | 100 | 0 |
| Total, hierarchy kept | 6,579 | 5,130 | 4,985 | 4,550 | 6 |
| Total, flattened | 6,206 | 4,877 | 4,831 | 4,398 | 6 |

Before the change, control's counters sat in its top level. Their share was
measured by synthesizing the top level once without them. After the change,
the top level also holds the compare of the datapath status word, which moved
out of its crossing. The flattened totals come from these `stat` lines:

```
before:     4624   LUT4      727   CCU2C       32   TRELLIS_DPR16X4     4831   TRELLIS_FF
after:      3759   LUT4      415   CCU2C       72   TRELLIS_DPR16X4     4398   TRELLIS_FF
```

### What was removed

Each change was also synthesized alone on commit 9fb1a4a, flattened.

| Change | Flattened LUTs | Saved |
|---|---|---|
| None | 6,206 | |
| Counters on one adder per clock domain | 5,427 | 779 |
| Setting crossings sent on a write | 5,744 | 462 |
| One body byte count in the assembler | 6,165 | 41 |
| All three | 4,843 | 1,363 |
| All three, and the status word's change marked a cycle early | 4,877 | 1,329 |

Each of the 28 counters had its own 32-bit incrementer, and each counter bank
had a 32-bit multiplexer in front of its reply crossing. The eight counters
of the control domain also fed a separate multiplexer into the register
read. The counters of each clock domain are now kept in distributed RAM
(`control_counter_store`) and visited in turn by one adder, so the RAM's read
port replaces the multiplexer. A counter gathers its events in a small
pending count until its turn, which comes every 8 cycles at most. A copy is
taken at the counter's turn and holds the count at that edge, as Interface
(Counters) requires. It is taken up to 9 source cycles after the request
arrives, which stays inside the 32-cycle limit of a counter read. The control
domain's counters are now read through the same copy path, as bank 4, and
answer within 11 control cycles instead of 1. The first nibble of a word is
due at least 3.5 SCK periods (43 control cycles) after its fetch, so the read
timing at the QSPI pins is unchanged. The RAM has no reset. The word read
ahead for the adder is held in a register that keeps its reset zero until the
first round after a reset has rewritten every counter.

The setting crossings to the datapath, tx and rx domains used the shared
`setting_sync`, which compares the 165-, 224- and 16-bit settings with the
word last sent to find a change. Control already knows every change from its
register writes, so that comparison repeated the write decode.
`control_setting_sync` sends after a change strobe instead. The strobe is any
register write, and for the datapath word also the TIMER_LOAD step at each
`slot_sync` edge and a failover. A write that leaves a setting unchanged sends
the same word again, which the destination takes without effect. The status
word from the datapath changes without a strobe, so it keeps its compare,
against a copy of itself one cycle old. The two 4-bit status crossings from
rx0 and rx1 keep `setting_sync`. Every crossing is still built on
`handshake_sync` under its old instance name.

The assembler counted the body bytes twice, in `body_count` and in the
staging position `stage_byte`, which always differ by 2. Only `stage_byte`
is kept, and the length check compares it with the expected length plus 2.
The old count stopped at 32,767. The new one wraps only after 65,534 body
bytes, which needs more than 15 fragments, and such a message breaks the
index order and is malformed in both versions.

### Tried and not kept

Writing the register read as one case on the address block, instead of a
case with per-side and per-port blocks and priority overrides, gave 4,892
LUTs against 4,843 on the same sources. Tying the read data to zero takes
about 900 LUTs out of the register file block. That is the cost of the
register map itself, about 1,000 readable bits, and it repeats nothing.

## Link receivers

Nothing was removed from the link receivers. Their figures below are from
the link sources of commit 9fb1a4a.

| Block | LUTs | FFs | EBR |
|---|---|---|---|
| Lane eye check, bit slip and training-word match (18 lanes) | 648 | 954 | 0 |
| Alignment sequencer, tap records and path writer (2) | 578 | 1,050 | 0 |
| Transceiver SPI masters (2) | 333 | 180 | 0 |
| Link monitor and rejoin sequence (2) | 328 | 146 | 0 |
| FIFO reader and join checks (2) | 260 | 492 | 0 |
| Link FIFO (2) | 202 | 224 | 2 |
| Link reset, presence and write count (2) | 52 | 46 | 0 |
| Total, hierarchy kept | 2,401 | 3,092 | 2 |
| Total, flattened | 2,374 | 3,092 | 2 |

Three candidates were examined:

| Candidate | Flattened LUTs | FFs | Outcome |
|---|---|---|---|
| Committed sources | 2,374 | 3,092 | |
| Path writer as one 4:1 multiplexer and register | 2,499 | 2,900 | not kept |
| Fill from the link FIFO's own synchronized write pointer | 2,341 | 3,014 | not done |
| One slot-phase counter for both readers | not run | | not done |

The path writer keeps four gated 32-bit registers and ORs them. The gating
goes into the flip-flops' synchronous reset, so it costs no LUTs, while a
multiplexer costs 63 LUTs per side.

The write count in gray code, and its synchronizer in the reader, repeat the
write pointer that the link FIFO already keeps and synchronizes. Taking the
fill from the FIFO's pointer saves 33 LUTs and 78 FFs for both sides. It needs
an output on the shared `async_fifo`, which every unit instantiates, so it is
left for a change to that module.

The two readers run identical slot-phase counters (12 and 2 bits). They stay
apart, because each reader sits beside its bank at opposite edges of the
device, and a shared counter would cross the die on the datapath clock.

## Timing

Control was placed and routed alone with
`syn/ooc.sh build/luts/ooc control 82 SEED $COMMON rtl/shell/control/*.sv`,
which constrains every clock to 82 MHz. The table gives each clock's result
against the targets of a third above its frequency used in
`runs/ooc_units.md`.

| Clock | Target (MHz) | Before, seed 1 | Before, seed 2 | After, seed 1 | After, seed 2 |
|---|---|---|---|---|---|
| control | 82 | 96.76 | 99.70 | 106.66 | 100.20 |
| datapath | 164 | 187.76 | 188.96 | 197.47 | 203.46 |
| rx0 | 167 | 253.23 | 267.09 | 205.51 | 259.34 |
| rx1 | 167 | 250.63 | 250.38 | 264.48 | 272.33 |
| tx | 167 | 241.25 | 237.14 | 256.81 | 262.67 |

The datapath clock missed its target on the way there:

| Version | Seed 1 (MHz) | Seed 2 (MHz) | Worst datapath path |
|---|---|---|---|
| Pending count read through a multiplexer into the adder | 146.48 | not run | counter turn to the 32-bit adder |
| Steps handed to a register in the cycle before the turn | 168.18 | 173.16 | turn through the next turn to that register |
| Next turn kept in a register | 190.51 | 157.93 | seed 2: status word compare to the crossing's load enables |
| Status word's change marked a cycle early | 197.47 | 203.46 | |

The first version's path ran four LUT levels from the turn register into
the 32-bit carry chain:

```
Info:   clk-to-q  0.40  0.40 Source dp_counters.store.turn_TRELLIS_FF_Q_1.Q
Info:      logic  0.18  3.67 Source dp_counters.store.total_CCU2C_S1_1_A1_LUT4_Z.F
```

The third version's seed 2 failed on logic that the change had not touched.
The 47-bit compare of the datapath status word drove the load enables of its
crossing through eight LUT levels (6.33 ns). It was already the worst
datapath path before the change, at 187.76 MHz on seed 1, so placement alone
moved it. That compare now sets one flip-flop, a cycle after the word
changes, and the crossing sends from that flip-flop.

## Tests

| Command | Result |
|---|---|
| `BUILD=build/luts/ut6 bash tests/unit/control/run.sh` | 34 passed, 0 failed |
| `BUILD=build/luts/ut_link bash tests/unit/link/run.sh` | 12 and 5 passed, 0 failed |
| `TOP_BUILD=build/luts/top tests/top/run.sh ci` | 6 cases, 0 failed |
| `make lint BUILD=build/luts` | both variants passed |

Seven faults were planted in copies of the new logic, and the control unit
test failed on each. They were the copy value minus 100, the pending count
one bit too narrow, the steps cleared at the counter's turn instead of the
cycle before, the read-ahead register loaded before the first round, the
change strobe never stored, the status word's change never marked, and the
expected body end off by 2. The planted fault of the control test that
targeted the old counter copy now targets the copy in the counter store.

## Over the estimates

Control stays 1,377 LUTs over the requirements' 3,500, and what remains is
function. The two assemblers (1,556) are required by Interface (Message
acceptance), which has each port assemble its fragments, and both ports
deliver a byte per control cycle. One shared parser would halve each port's
drain rate and move the time at which a message completes, and that time
decides the slot that the message is judged against. The register file with
its read multiplexer (1,618) follows from the register map. The table writer
(871) judges each message modulo 20,480 slots and writes every table of a
slot. The counters (788) are 28 counters in five clock domains with 12
handshake crossings.

The link receivers stay 974 LUTs over their 1,400. Eye check, bit slip and
word match run on each of 18 lanes, and each side aligns, monitors and rejoins
by itself. The requirements count the transceiver SPI under unit 9, but the
two SPI masters (333 LUTs) are built inside the link unit. Counted as the
requirements do, unit 9 is 5,210 LUTs and unit 1 is 2,041.

## Not checked

The image was not placed and routed with these changes, so the counter
stores' timing in the full design and the routed crossing check on the new
setting crossings are unchecked. Control was timed out of context on two
seeds only.

# Outrigger-LDPC

Outrigger-LDPC is the hard-decision LDPC decoder of an SSD controller. It
corrects 8,192-bit quasi-cyclic codewords (960 data bytes) read from NAND,
using a gradient-descent bit-flipping algorithm that weighs each bit's assist
flag. It is built in ASAP7 for a 1.2 GHz clock. Four identical engine
partitions on the switchable decoder rail `VDD_DEC` sit under an always-on
top that buffers the AXI4-Stream ingress, dispatches codewords, returns the
results and sequences the rail with the chip's power controller.

**Release 1.2**, commit `28d9f77`. Every figure below comes from the release
run, run 31 (`runs/release-1.2.rst`): `make signoff` with the release bars
and `make handoff` in a clean clone of that commit. Release 1.2 is a
metal-only change of the top on release 1.1's routed databases, which the
build rebuilds from release 1.1's commit and checks by their sums: an
undecoded count in the sticky status and IDCODE version 2, made from 103 of
the top's spare cells with no cell added, moved or resized. The partition is
release 1.1's, file for file. Later commits change documents and run
records only. Release 1.1 (commit `1771de8`, run 27) and release 1.0 (commit
`ec92b7f`, run 22) are recorded in `runs/release-1.1.rst` and
`runs/release-1.0.rst`.

![Routed top, release 1.2](runs/outrigger-routed-1.2.png)

The routed top of run 31 is 190 x 480 um, with the four partitions in the
middle column, the four ingress FIFO macros on the west edge and the two
egress FIFO macros on the east edge. The red marks are the spare groups of
the top and of each partition. The routed partition, with its six column
store macros and its spare groups, is release 1.1's, drawn in
`runs/ldpc_engine-routed-1.1.png`.

## Targets and results

Slack is at SS (0.63 V, 100 C) with 5% OCV and 25 ps setup uncertainty, hold
at FF. Figures near a macro rest on the kit's typical-only SRAM views, so they
are estimates.

| target | specification | release 1.2 (run 31) | where |
|---|---|---|---|
| clock, partition | 833 ps, setup at SS and hold at FF | setup +26.9 ps, hold +8.9 ps | sign-off of `ldpc_engine` |
| clock, top | 833 ps, setup at SS and hold at FF | setup +15.4 ps, hold +13.9 ps | sign-off of `outrigger` |
| clock, flat across both levels | 833 ps in every mode | setup +7.1 ps at SS, hold +4.1 ps at FF | `make flat-timing` |
| top clock tree | port registers within 30 ps of the mean, slew at most 60 ps | 23.0 ps, 52.4 ps (SS, final stage, at the clock pin of a new flop) | `make clock-check-top` |
| throughput at 3 iterations | one codeword per 64 cycles | 64.00 cycles | testbench `test=workload` |
| throughput, codewords converging in iteration 3 under a limit of 10 | one codeword per 64 cycles | 64.00 cycles | testbench `test=limit` |
| latency without contention | at most 64k + 20 cycles | 20, 84, 148, 212, 276, 339, 404, 468, 531, 596 and 653 cycles for k = 0 to 10 | testbench `test=latency`, `test=queued` |
| syndrome loop | at most 4 cycles | 4 cycles (C0 to C3) | `doc/spec.rst` |
| partition outline | at most 10,566 um2 | 102.708 x 102.870 um (10,565.6 um2) | sign-off goals |
| top outline | at most 91,200 um2, channels at most 12 um | 190 x 480 um (91,200 um2), channels 11.61 um | sign-off goals, `make outrigger-check` |
| cells | counted by unit in the specification | partition 20,029 synthesized and 25,077 placed, 611 of them spares; top 22,655 of its own synthesized and 47,474 placed (release 1.1's cells), 952 of them spares | sign-off `size` and `placement`, `make spare-check-engine`, `make spare-check-top` |
| spare cells | about 2% of each level's cell area | partition 47 groups, 71.3 um2 (1.95% of the cells without fill and taps); top 68 groups, 128.9 um2 (1.96%), 103 of its 952 spares used by release 1.2 | `make spare-check-engine`, `make spare-check-top` |
| SLVT share | at most 28% | 6.8% partition, 27.2% top (routed, spares included) | `make vt-share-engine`, `make vt-share-top` |
| scan chains | at most 400 flops | 321 partition, 343 top (chain 14, with the nine new flops); all 69 chains shift on the final netlists | `make scan-shift-engine`, `make scan-shift-top` |
| scan capture | none | 0 mismatches in 234,688 bits (partition) and 1,476,610 bits (top) | `make scan-capture-engine`, `make scan-capture-top` |
| static IR drop, partition share | 0.6% at 1.25 times peak | 0.50% | sign-off `ir` of `ldpc_engine` |
| static IR drop, top share | 1.8% at 1.25 times peak | 1.36% `VDD`, 1.53% `VDD_DEC`, 1.49% `VSS`, from the bumps | sign-off `ir` of `outrigger` |
| power, `test=workload` at TT | none | 306.6 mW for the block, 59.7 mW for one partition | sign-off `power` |
| engines powered off in four states | every top output known, no codeword lost | 16 of 16 and 96 of 96 codewords, no unknown output, on the final netlists | `make power-off-top`, `build/handoff/power_off/` |
| TAP, BIST and the undecoded count on the final netlists | `test=jtag`, `test=bist`, the stuck-cell BIST and `test=undecoded` pass | 4 of 4 runs pass | `make netlist-bench-top` |
| design rules, LVS, routing | clean | 0 DRC, LVS match, 0 router violations at both levels | sign-off `drc`, `lvs`, `routing` |
| metal-only change | no cell added, removed, resized or moved; base layers, pins, pin order and outline as in release 1.1 | sign-off `frozen` passes: 0 cells moved, removed or resized, 161 nets routed again; its figure of 14 cells added counts the tie-high spares now joined, while both layouts hold the same instances | sign-off `frozen` of `outrigger`, `runs/release-1.2.rst` |
| mutants, coverage | 26 of 30 and 14 of 20; 90% | partition 29 of 30 and 17 of 20, top 28 of 30 and 18 of 20; 100% of lines and branches at both levels | sign-off `mutants`, `coverage` |

Against release 1.1 the top's setup is 1.3 ps less and its hold the same,
the flat setup 1.7 ps and the flat hold 0.2 ps less, all within 5 ps of
release 1.1's. The partition's figures are release 1.1's,
since its files are. The new paths have at least 189.6 ps of setup at SS
and 18.9 ps of hold at FF (`runs/release-1.2.rst`).

## Scan, TAP and BIST on the final netlists

`make signoff` runs these on the routed netlists of both levels, the
partition's in each of the four copies. Run 31 gave:

| what | run | result |
|---|---|---|
| scan shift through the 12 chains of the partition | `make scan-shift-engine` | 12 of 12 chains pass, 321 flops each |
| scan shift through the 69 chains of the top, the partitions' included | `make scan-shift-top` | 69 of 69 chains pass, the TAP chain of 165 flops and the others of 312 to 343 |
| scan capture of the partition, against its synthesized netlist | `make scan-capture-engine` | 68 loads, 234,688 bits compared, 26,636 masked as macro read data, 0 mismatches; 6 of 3,843 flops never captured both values |
| scan capture of the top with its partitions | `make scan-capture-top` | 73 loads, 1,476,610 bits compared, 145,231 masked as macro read data, 0 mismatches; 690 of 22,053 flops on `clk` never captured both values |
| TAP: IDCODE `20dec001`, BYPASS, paused and empty scans, reset | `make netlist-bench-top`, `test=jtag` | BENCH PASS, 35 packets delivered |
| memory BIST through the TAP, with traffic queued | `make netlist-bench-top`, `test=bist` | BENCH PASS, 20 packets delivered |
| memory BIST with bit 101 of address 179 stuck at 0 in every macro model | `make netlist-bench-top`, `test=bist_fault` | BENCH PASS, 30 first-failure records read as expected with the engines on, 6 with them off |
| undecoded count through the TAP | `make netlist-bench-top`, `test=undecoded` | BENCH PASS: 4, 8, 255 at saturation, 0 after `rst_n` idle and in traffic, 44 and 76 |

The capture figures are a toggle figure of the capture logic, not a stuck-at
fault coverage: no fault simulation was run. The capture check is described
in `doc/checks.rst` (Scan capture).

## Spare cells and metal-only changes

Both levels carry groups of spare cells (inverters, NAND, NOR, AOI, OAI, XOR
or XNOR, AO22 and AO32 for multiplexing, a buffer, scan flops and ties), all
SLVT but the ties, with every input tied low and every output open. The
plan, with its reasons, is in `doc/floorplan.rst` (Spare cells), the check in
`doc/checks.rst` (Spare cells), and how a metal-only change starts from the
release's routed DEF and is judged by the sign-off's `frozen` check in
`doc/integration.rst` (Metal-only changes). Release 1.2 is such a change: its
stage is described in `doc/backend.rst` (Metal-only change of release 1.2),
its spares are listed in `flow/outrigger/spares_used.txt`, and the ECO
history of the part is in `doc/integration.rst`.

| level | groups | cells | area | largest distance from a row to a group |
|---|---|---|---|---|
| `ldpc_engine` | 47 (24 on the lattice, 23 in the rotators and scorers) | 611 | 71.3 um2 | 44.0 um |
| `outrigger` | 68 (26 on the lattice, 42 in dispatch, FIFO, configuration and TAP logic) | 952 | 128.9 um2 | 64.7 um |

## Status

Both levels give SIGNOFF PASS with the release bars (`--release`), the top's
`frozen`, `equiv` and `rtl` checks included, and every project check on the
final layouts passes (`runs/release-1.2.rst`). No sign-off row is open, so
`signoff/` holds no pending list.

Open points, with their figures in `doc/integration.rst` (Known limitations
and open rows):

* The FIFO and column store macros have typical-only timing views, derated by
  10%, so every figure on a path near a macro is an estimate. The merged GDS
  holds them as empty cells, because the kit gives them no layout.
* The kit's LEF has no antenna rules, so the antenna check can find nothing.
* The netlist testbench runs start from a random register state, because the
  scan outputs of chains that end in a register without reset are unknown
  until the first shift.
* The power-off run has no delays, powers down once, and leaves the top's own
  scan outputs unchecked.
* The scan capture check runs without delays, masks the bits that take macro
  read data (about 10% of the bits at each level), compares no primary
  output and gives no capture edge to `tck`. No fault simulation was run, so
  no stuck-at coverage is claimed.
* The top's SLVT share is 27.2%, 0.8 points under the limit, of which the
  spares give 1.7 points.
* The sticky counts `cfg_extra_beats` and `cfg_limit_zero` (sticky status bits
  15:0) are timed into the BIST record as a four-cycle path, which rests on
  their being static during a read. A configuration packet that changes one
  of them in the last cycles of a sticky status read can give a torn value.
  The path from `cfg_limit_zero` would miss one cycle by 192 ps at SS. This
  was found by reasoning while the undecoded count was added, and no test
  covers it. The undecoded count itself is timed in one cycle.
* An unused spare flop comes with its clock tied low; a metal-only change
  that uses one joins it to a leaf of the clock tree, as release 1.2 did for
  nine.
* Mutants that survive the draw are listed with their reasons in
  `doc/testbench.rst` (Mutants).

## Building and checking

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, the function checks of both levels (lock, design,
testbench, mutants and coverage), the partition's flow through placement with
its spare cells and its equivalence proof, the floorplan, spare, scan-shift,
scan-capture, reset, power-off and SLVT checks with their bad cases, the bump
and hand-off manifest cases, and the early sign-off of both levels. It takes
about 20 minutes.

| command | what it does |
|---|---|
| `make ci` | the CI checks above |
| `make signoff` | release 1.1's layouts of both levels rebuilt from its commit, the top's metal-only change of release 1.2 on them with its GDS and views, the sign-off command on each level, then every project check on the final layouts; the verdicts go to `build/signoff-logs/summary.txt`. `SIGNOFF_FLAGS=--release` applies the release bars |
| `make base-1.1` | release 1.1 rebuilt from its commit in `build/base-1.1`, stopping unless both routed DEFs have release 1.1's sums; `make signoff` runs it first, takes the partition from it and makes the top's metal-only change on it |
| `make handoff` | the hand-off set in `build/handoff`: merged GDS, routed DEF, UPF, LEF, Liberty and SPEF per corner, netlists and spare lists of both levels, the SDC of every mode, the power-off records of the final netlists and `manifest.txt` with sizes, checksums, commit and run (`RUN_NAME`) |
| `make vectors` | the testbench vectors from the reference model |
| `make place-engine`, `make outrigger-place` | either level from the RTL to a placed database |
| `make flat-timing` | timing of the routed top with the routed partition in each copy |

`make signoff` and `make handoff` took 71 minutes together in run 31 on 10
cores (`THREADS=8 CPUS=0-9 SIGNOFF_CORES=8`, the settings of every recorded
run; the layout depends on the thread count, not on the cores): 13 for the
rebuild of release 1.1, 4 for the change of the top with its GDS and views,
and 53 for the two sign-offs and the project checks. The rebuilt release 1.1
DEFs matched the release's sums, and run 30, an earlier clean build of the
same layout, gave the same final DEF and GDS, byte for byte.

## Tools

The sign-off command `signoff` is the project's sign-off; only its SIGNOFF
PASS signs a level off, and its configuration is in `signoff/`. The flow also
needs OpenROAD, Verilator, KLayout's Python module (`$PYTHON_EXE`), Python 3
with NumPy and pytest, and the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, which gives their versions and the step
that each runs.

## Documents

The specification, the interface, the review table, the verification plan,
the testbench, the model, the constraints, the flow, the floorplan, the
project's own checks and the integration notes are in `doc/`. Run records and
the table of runs are in `runs/`.

## RTL freeze

The RTL is frozen from the commit that records the top's second routing
(`runs/outrigger-route-2.rst`). After freeze an RTL change needs a reason
from a report, a review or a failing test, given in its commit message and
in the run record that follows it. The speculative load changed the
architecture after freeze and was reviewed before its RTL (review table,
S-1 to S-8).

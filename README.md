# Outrigger-LDPC

Outrigger-LDPC is the hard-decision LDPC decoder of an SSD controller. It
corrects 8,192-bit quasi-cyclic codewords (960 data bytes) read from NAND,
using a gradient-descent bit-flipping algorithm that weighs each bit's assist
flag. It is built in ASAP7 for a 1.2 GHz clock. Four identical engine
partitions on the switchable decoder rail `VDD_DEC` sit under an always-on
top that buffers the AXI4-Stream ingress, dispatches codewords, returns the
results and sequences the rail with the chip's power controller.

**Release 1.3**, commit `d09be4a`. Every figure below comes from the
release run, run 40 (`runs/release-1.3.rst`): `make signoff` with the release
bars and `make handoff` in a clean clone of that commit. Release 1.3 mends
defects of the top's RTL (a single-beat entry that overwrote a deferred one
in the ingress, a TAP that `trst_n` did not reset with `tck` stopped, sticky
status and BIST log reads that a configuration packet, a power-down or a
BIST session could tear, and a power sequencer assertion that fired on a
legal BIST start) and measures the power and the static IR drop over the
workload's peak window. The top is built again from its RTL. The partition's
RTL is unchanged, and its routed DEF is release 1.1's, byte for byte. Later
commits change documents and run records only. Releases 1.2 (commit
`28d9f77`, run 31), 1.1 (`1771de8`, run 27) and 1.0 (`ec92b7f`, run 22) are
recorded in `runs/release-1.2.rst`, `runs/release-1.1.rst` and
`runs/release-1.0.rst`.

![Routed top, release 1.3](runs/outrigger-routed-1.3.png)

The routed top of run 40 is 190 x 480 um, with the four partitions in the
middle column, the four ingress FIFO macros on the west edge and the two
egress FIFO macros on the east edge. The red marks are the spare groups of
the top and of each partition. The routed partition, with its six column
store macros and its spare groups, is drawn in
`runs/ldpc_engine-routed-1.1.png`.

## Targets and results

Slack is at SS (0.63 V, 100 C) with 5% OCV and 25 ps setup uncertainty, hold
at FF. Figures near a macro rest on the kit's typical-only SRAM views, so they
are estimates.

| target | specification | release 1.3 (run 40) | where |
|---|---|---|---|
| clock, partition | 833 ps, setup at SS and hold at FF | setup +26.9 ps, hold +8.9 ps | sign-off of `ldpc_engine` |
| clock, top | 833 ps, setup at SS and hold at FF | setup +22.3 ps, hold +13.9 ps | sign-off of `outrigger` |
| clock, flat across both levels | 833 ps in every mode | setup +5.7 ps at SS, hold +9.8 ps at FF | `make flat-timing` |
| top clock tree | port registers within 30 ps of the mean, slew at most 60 ps | 27.5 ps, 53.5 ps (SS, final stage) | `make clock-check-top` |
| throughput at 3 iterations | one codeword per 64 cycles | 64.00 cycles | testbench `test=workload` |
| throughput, codewords converging in iteration 3 under a limit of 10 | one codeword per 64 cycles | 64.00 cycles | testbench `test=limit` |
| latency without contention | at most 64k + 20 cycles | 20, 84, 148, 212, 276, 339, 404, 468, 531, 596 and 653 cycles for k = 0 to 10 | testbench `test=latency`, `test=queued` |
| syndrome loop | at most 4 cycles | 4 cycles (C0 to C3) | `doc/spec.rst` |
| partition outline | at most 10,566 um2 | 102.708 x 102.870 um (10,565.6 um2) | sign-off goals |
| top outline | at most 91,200 um2, channels at most 12 um | 190 x 480 um (91,200 um2), channels 11.61 um | sign-off goals, `make outrigger-check` |
| cells | counted by unit in the specification | partition 20,029 synthesized and 25,077 placed, 611 of them spares; top 22,553 of its own synthesized and 48,457 placed, 952 of them spares | sign-off `size` and `placement`, `make spare-check-engine`, `make spare-check-top` |
| spare cells | about 2% of each level's cell area | partition 47 groups, 71.3 um2 (1.95% of the cells without fill and taps); top 68 groups, 128.9 um2 (1.94%), all unused | `make spare-check-engine`, `make spare-check-top` |
| SLVT share | at most 28% | 6.8% partition, 24.2% top (routed, spares included) | `make vt-share-engine`, `make vt-share-top` |
| scan chains | at most 400 flops | 321 partition, 336 top; all 69 chains shift on the final netlists | `make scan-shift-engine`, `make scan-shift-top` |
| scan capture | none | 0 mismatches in 234,688 bits (partition) and 1,380,410 bits (top) | `make scan-capture-engine`, `make scan-capture-top` |
| static IR drop, partition share | 0.6% at peak | 0.50% over the peak window | sign-off `ir` of `ldpc_engine` |
| static IR drop, top share | 1.8% at peak | 1.31% `VDD`, 1.58% `VDD_DEC`, 1.53% `VSS`, from the bumps, over the peak window | sign-off `ir` of `outrigger` |
| power, `test=workload` at TT, peak window (479.96 to 2,821.84 ns) | none | 314.1 mW for the block, 61.3 mW for one partition | sign-off `power` |
| engines powered off in four states | every top output known, no codeword lost | 16 of 16 and 96 of 96 codewords, no unknown output, on the final netlists | `make power-off-top`, `build/handoff/power_off/` |
| TAP, TAP reset, BIST and the undecoded count on the final netlists | `test=jtag`, `test=tap_reset`, `test=bist`, the stuck-cell BIST and `test=undecoded` pass | 5 of 5 runs pass | `make netlist-bench-top` |
| design rules, LVS, routing | clean | 0 DRC, LVS match, 0 router violations at both levels | sign-off `drc`, `lvs`, `routing` |
| mutants, coverage | 26 of 30 and 14 of 20; 90% | partition 29 of 30 and 17 of 20, top 28 of 30 and 17 of 20; 100% of lines and branches at both levels | sign-off `mutants`, `coverage` |

The shares of the IR-drop limit are limits at peak: the requirement of 3%
per rail at 1.25 times peak is 2.4% at peak, shared as 0.6% in the
partition and 1.8% at the top. Power and drop are measured over the
workload's peak window, from the first cycle in which all four engines
decode to the last input beat, which the testbench prints as
`peak_start_ns` and `peak_end_ns`. The partition's figures are release
1.1's but for power and drop, which are now taken over that window.

## Scan, TAP and BIST on the final netlists

`make signoff` runs these on the routed netlists of both levels, the
partition's in each of the four copies. Run 40 gave:

| what | run | result |
|---|---|---|
| scan shift through the 12 chains of the partition | `make scan-shift-engine` | 12 of 12 chains pass, 312 to 321 flops |
| scan shift through the 69 chains of the top, the partitions' included | `make scan-shift-top` | 69 of 69 chains pass, the TAP chain of 163 flops and the others of 312 to 336 |
| scan capture of the partition, against its synthesized netlist | `make scan-capture-engine` | 234,688 bits compared, 0 mismatches; 6 of 3,843 flops never captured both values |
| scan capture of the top with its partitions | `make scan-capture-top` | 68 loads, 1,380,410 bits compared, 132,046 masked as macro read data, 0 mismatches; 693 of 22,080 flops on `clk` never captured both values |
| TAP: IDCODE `20dec001`, BYPASS, paused and empty scans, reset | `make netlist-bench-top`, `test=jtag` | BENCH PASS, 35 packets delivered |
| TAP reset by `trst_n` of 0.5 ns to 2 us with `tck` stopped, and of 4 `tck` cycles | `make netlist-bench-top`, `test=tap_reset` | BENCH PASS, IDCODE `20dec001` after each |
| memory BIST through the TAP, with traffic queued | `make netlist-bench-top`, `test=bist` | BENCH PASS |
| memory BIST with bit 101 of address 179 stuck at 0 in every macro model | `make netlist-bench-top`, `test=bist_fault` | BENCH PASS, 30 first-failure records read as expected with the engines on, 6 with them off |
| undecoded count through the TAP | `make netlist-bench-top`, `test=undecoded` | BENCH PASS |

The two flops of the TAP's reset synchronizer are the only flops outside
scan: they have an asynchronous set and clear, which no scan flop of the kit
has. The capture figures are a toggle figure of the capture logic, not a
stuck-at fault coverage: no fault simulation was run. The capture check is
described in `doc/checks.rst` (Scan capture).

## Spare cells and metal-only changes

Both levels carry groups of spare cells (inverters, NAND, NOR, AOI, OAI, XOR
or XNOR, AO22 and AO32 for multiplexing, a buffer, scan flops and ties), all
SLVT but the ties, with every input tied low and every output open. The
plan, with its reasons, is in `doc/floorplan.rst` (Spare cells), the check in
`doc/checks.rst` (Spare cells), and how a metal-only change starts from the
release's routed DEF and is judged by the sign-off's `frozen` check in
`doc/integration.rst` (Metal-only changes). Every spare of release 1.3 is
unused. Release 1.2 was a metal-only change of release 1.1 that used 103 of
the top's spares. Its stage (`flow/outrigger/metal_eco.tcl`,
`scripts/eco_nets.py`, `scripts/def_nets_diff.py`, the used list
`flow/outrigger/spares_used.txt` and release 1.1's sums in
`flow/outrigger/release-1.1.sha256`) stays in the tree outside the build and
CI, and runs at commit `28d9f77`, where `make signoff` first rebuilds
release 1.1. It is described in `doc/backend.rst` (Metal-only change of
release 1.2), and the ECO history of the part is in `doc/integration.rst`.

| level | groups | cells | area | largest distance from a row to a group |
|---|---|---|---|---|
| `ldpc_engine` | 47 (24 on the lattice, 23 in the rotators and scorers) | 611 | 71.3 um2 | 44.0 um |
| `outrigger` | 68 (26 on the lattice, 42 in dispatch, FIFO, configuration and TAP logic) | 952 | 128.9 um2 | 64.9 um |

## Status

Both levels give SIGNOFF PASS with the release bars (`--release`), the top's
`equiv` and `rtl` checks included, and every project check on the final
layouts passes (`runs/release-1.3.rst`). No sign-off row is open, so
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
* The two flops of the TAP's reset synchronizer stand outside scan, and the
  kit gives no minimum pulse width for their asynchronous set and clear.
* A TAP reset can start a read of index 0, which changes only READ_DATA.
* The testbench runs take about 45 s in the sign-off, above the 40 s that the
  command advises for its gate and mutant runs.
* The peak window of the power and IR checks starts 8 cycles after the
  fourth codeword's last input beat (its load's latency bound), 2 cycles
  after the true start, because the sign-off's design check refuses a
  testbench that reaches inside the design.
* The top's SLVT share is 24.2%, 3.8 points under the limit.
* An unused spare flop comes with its clock tied low; a metal-only change
  that uses one joins it to a leaf of the clock tree.
* Mutants that survive the draw are listed with their reasons in
  `doc/testbench.rst` (Mutants).

## Building and checking

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, the function checks of both levels (lock, design,
testbench, mutants and coverage), the partition's flow through placement with
its spare cells and its equivalence proof, the floorplan, spare, scan-shift,
scan-capture, reset, power-off and SLVT checks with their bad cases, the bump
and hand-off manifest cases, and the early sign-off of both levels. It took 29 minutes on 5 cores
beside a release run (`.ci/run` on a clean clone of `d09be4a`).

| command | what it does |
|---|---|
| `make ci` | the CI checks above |
| `make signoff` | both levels from the RTL to GDS and views, the sign-off command on each level, then every project check on the final layouts; the verdicts go to `build/signoff-logs/summary.txt`. `SIGNOFF_FLAGS=--release` applies the release bars |
| `make handoff` | the hand-off set in `build/handoff`: merged GDS, routed DEF, UPF, LEF, Liberty and SPEF per corner, netlists and spare lists of both levels, the SDC of every mode, the power-off records of the final netlists and `manifest.txt` with sizes, checksums, commit and run (`RUN_NAME`) |
| `make vectors` | the testbench vectors from the reference model |
| `make place-engine`, `make outrigger-place` | either level from the RTL to a placed database |
| `make flat-timing` | timing of the routed top with the routed partition in each copy |

`make signoff` and `make handoff` took 87 minutes together in run 40 on 10
cores (`THREADS=8 CPUS=0-9 SIGNOFF_CORES=8`, the settings of every recorded
run; the layout depends on the thread count, not on the cores): 15 for the
layouts of both levels with their GDS and views, and 73 for the two
sign-offs and the project checks. The top's routed DEF and GDS equal those of
run 38, an earlier build of the same commit's RTL, byte for byte, and the
partition's DEF has release 1.1's sum.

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

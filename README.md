# Outrigger-LDPC

Outrigger-LDPC is the hard-decision LDPC decoder of an SSD controller. It
corrects 8,192-bit quasi-cyclic codewords (960 data bytes) read from NAND,
using a gradient-descent bit-flipping algorithm that weighs each bit's assist
flag. It is built in ASAP7 for a 1.2 GHz clock. Four identical engine
partitions on the switchable decoder rail `VDD_DEC` sit under an always-on
top that buffers the AXI4-Stream ingress, dispatches codewords, returns the
results and sequences the rail with the chip's power controller.

![Routed top](runs/outrigger-routed.png)

The engines load the next codeword speculatively at the end of the third
iteration, so codewords that converge there leave one every 64 cycles at
any iteration limit (specification, Speculative load). On that RTL `make
signoff` in a clean clone gives SIGNOFF PASS on the partition (29 checks,
run 15). The top is **not signed off**: its whole sign-off passes every
check but setup at SS, which misses by 1.6 ps on 13 endpoints and by 1.2 ps
on one (`signoff/pending`, `runs/outrigger-route-5.rst`). The layout
picture is run 13, the last signed-off top, drawn anew; the routed partition
is in `runs/ldpc_engine-routed.png`.

## Targets

Figures at SS (0.63 V, 100 C) with 5% OCV and 25 ps setup uncertainty, hold
at FF. Figures near a macro rest on the kit's typical-only SRAM views, so they
are estimates.

| target | specification | measured | run |
|---|---|---|---|
| clock, partition | 833 ps, setup and hold | sign-off setup +37.2 ps, hold +5.8 ps (whole run passes, run 15) | `runs/outrigger-route-5.rst` |
| clock, top | 833 ps, setup and hold | sign-off setup -1.6 ps at SS (miss, open), hold +14.3 ps at FF (run 15); run 13 +13.8 ps and +13.8 ps | `runs/outrigger-route-5.rst` |
| clock, flat across both levels | 833 ps, every mode | setup +24.2 ps at SS, hold +3.9 ps at FF, every mode (run 13) | `make flat-timing`, `runs/outrigger-route-4.rst` |
| clock tree, top | port registers within 30 ps of the mean, clock slew at most 60 ps | 28.5 ps and 53.6 ps at SS (run 13, final stage) | `make clock-check-top`, `runs/outrigger-route-4.rst` |
| throughput | one codeword per 64 cycles at 3 iterations | 64.00 cycles | testbench `test=workload` |
| throughput, codewords that converge in iteration 3 under a limit of 10 | 64 cycles | 64.00 cycles (66.00 before the speculative load) | testbench `test=limit` |
| latency | at most 64k + 20 cycles | 64k + 20 | testbench `test=latency` |
| syndrome loop | at most 4 cycles | 4 cycles (C0 to C3) | `doc/spec.rst` |
| partition cells | planned 25,000, replaced by the count by unit | 20,029 at synthesis, 24,352 placed (run 15) | `doc/spec.rst`, `runs/outrigger-route-5.rst` |
| top cells of its own | planned 16,000, replaced by the count by unit | 22,579 by unit (`make unit-counts`) | `doc/spec.rst` |
| SLVT share | at most 28% | 11.6% partition, 24.5% top (routed, run 13) | `make vt-share-engine`, `make vt-share-top` |
| partition floorplan | near-square, 46%, outline frozen at 10,566 um2 | 102.7 x 102.9 um (10,565.6 um2), 44.9% at synthesis | `flow/ldpc_engine/floorplan.tcl` |
| top floorplan | tall, channels at most 12 um | 190 x 480 um, channels 11.61 um | `runs/outrigger-route-2.rst` |
| scan chains | at most 400 flops | 352 partition, 334 top; every chain shifts in the final netlists (run 13) | `make scan-shift-top` |
| static IR drop, partition share | 0.6% at peak | 0.40% | `runs/ldpc_engine-route-3.rst` |
| static IR drop, top share | 1.8% at peak | 1.31% VDD, 1.55% VDD_DEC, 1.50% VSS from the bump feed points (run 13, sign-off) | `runs/outrigger-route-4.rst` |
| engines powered off in four states | every top output known, no codeword lost | 96 of 96 codewords, no unknown output, on the routed netlists (run 13) | `make power-off-top`, `runs/outrigger-route-4.rst` |

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, the function checks of both levels (lock, design
and testbench runs), the partition's flow through placement with its
equivalence proof, the floorplan, scan-shift, reset and SLVT checks and the
power-off check on the RTL, with their bad cases, the bump check's cases,
and the early sign-off of both levels. It needs the machine's tools: the
sign-off command `signoff` (the project's sign-off, configured in
`signoff/`), OpenROAD, Verilator, Python 3 with NumPy and pytest, and the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also gives their versions and the step each runs.

| command | what it does |
|---|---|
| `make vectors` | writes the testbench vectors from the reference model |
| `make place-engine` | partition from RTL to a placed database |
| `make outrigger-place` | top from RTL to a placed database (needs `make views-engine`) |
| `make handoff` | both levels to GDS with their views, collected in `build/handoff` |
| `make signoff` | `make handoff`, the sign-off command on both levels, then every project check on the final layouts |
| `make ci` | the CI checks |

Documents are in `doc/`: the specification (`spec.rst`), the interface
(`interface.rst`), the review table (`design_review.rst`), the verification
plan, the testbench, the model, the constraints, the flow, the floorplan, the
project's own checks and the integration notes. Run records and the table of
runs are in `runs/`.

## Status

| level | stage reached | sign-off |
|---|---|---|
| `ldpc_engine` | routed, GDS, LEF, Liberty and SPEF per corner (run 15) | whole run in `make signoff`: SIGNOFF PASS, 29 checks |
| `outrigger` | routed with two repair rounds, GDS, LEF, Liberty and SPEF per corner (run 15) | whole run: every check but `slack` (setup at SS, -1.6 ps), which stands in `signoff/pending` |

Open items stand in `signoff/pending` with their figures and reasons. The
testbench passes all twelve runs on the RTL, the mutant draw passes at both
levels, and coverage is 100% of lines and branches; CI runs the coverage
check at both levels. The project's own checks on the final layouts (flat
timing, scan shift, power-off, clock targets) were last run on run 13; the
rows of the table above that name run 13 come from there.

## RTL freeze

The RTL is frozen from the commit that records the top's second routing
(`runs/outrigger-route-2.rst`). After freeze an RTL change needs a reason
from a report, a review or a failing test, given in its commit message and
in the run record that follows it. The speculative load changed the
architecture after freeze and was reviewed before its RTL (review table,
S-1 to S-8).

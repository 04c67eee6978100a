# Outrigger-LDPC

Outrigger-LDPC is the hard-decision LDPC decoder of an SSD controller. It
corrects 8,192-bit quasi-cyclic codewords (960 data bytes) read from NAND,
using a gradient-descent bit-flipping algorithm that weighs each bit's assist
flag. It is built in ASAP7 for a 1.2 GHz clock. Four identical engine
partitions on the switchable decoder rail `VDD_DEC` sit under an always-on
top that buffers the AXI4-Stream ingress, dispatches codewords, returns the
results and sequences the rail with the chip's power controller.

![Routed top](runs/outrigger-routed.png)

`make signoff` passes end to end in a clean clone: it rebuilds both levels
from the RTL to GDS and views, gives SIGNOFF PASS on the partition (28
checks) and on the top (30 checks), and every project check passes on the
final layouts (`runs/outrigger-route-4.rst`). The design is still **not
signed off**, because one target that the testbench measures is missed and
stands in `signoff/pending`: codewords that converge in the third iteration
under an iteration limit of 10 leave every 66 cycles against 64. The layout
picture is run 13, which that run rebuilt exactly. The RTL is frozen (see RTL
freeze below).

## Targets

Figures at SS (0.63 V, 100 C) with 5% OCV and 25 ps setup uncertainty, hold
at FF. Figures near a macro rest on the kit's typical-only SRAM views, so they
are estimates.

| target | specification | measured | run |
|---|---|---|---|
| clock, partition | 833 ps, setup and hold | routed, sign-off setup +23.9 ps, hold +5.0 ps (whole run passes) | `runs/ldpc_engine-route-3.rst`, `runs/outrigger-route-3.rst` |
| clock, top | 833 ps, setup and hold | sign-off setup +13.8 ps, hold +13.8 ps (whole run, run 13); run 12 +21.4 ps and +14.0 ps | `runs/outrigger-route-4.rst` |
| clock, flat across both levels | 833 ps, every mode | setup +24.2 ps at SS, hold +3.9 ps at FF, every mode (run 13) | `make flat-timing`, `runs/outrigger-route-4.rst` |
| clock tree, top | port registers within 30 ps of the mean, clock slew at most 60 ps | 28.5 ps and 53.6 ps at SS (run 13, final stage) | `make clock-check-top`, `runs/outrigger-route-4.rst` |
| throughput | one codeword per 64 cycles at 3 iterations | 64.00 cycles | testbench `test=workload` |
| throughput, codewords that converge in iteration 3 under a limit of 10 | 64 cycles | 66.00 cycles (miss, open) | testbench `test=limit` |
| latency | at most 64k + 20 cycles | 64k + 20 | testbench `test=latency` |
| syndrome loop | at most 4 cycles | 4 cycles (C0 to C3) | `doc/spec.rst` |
| partition cells | planned 25,000 | 20,503 at synthesis, 22,069 placed | `runs/ldpc_engine-place-2.rst` |
| top cells of its own | planned 16,000 | 22,554 at synthesis | `runs/outrigger-route-2.rst` |
| SLVT share | at most 28% | 11.6% partition, 24.5% top (routed, run 13) | `make vt-share-engine`, `make vt-share-top` |
| partition floorplan | near-square, 46% | 102.7 x 102.9 um, 50.9% after repair | `runs/ldpc_engine-place-2.rst` |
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
| `ldpc_engine` | routed, GDS, LEF, Liberty and SPEF per corner | whole run in `make signoff`: SIGNOFF PASS, 28 checks |
| `outrigger` | routed with two repair rounds, GDS, LEF, Liberty and SPEF per corner (run 13) | whole run in `make signoff`: SIGNOFF PASS, 30 checks |

Open items stand in `signoff/pending` with their figures and reasons. The
testbench passes all twelve runs on the RTL, the mutant draw passes at both
levels, and coverage is 100% of lines and branches; CI runs the coverage
check at both levels.

## RTL freeze

The RTL is frozen from the commit that records the top's second routing
(`runs/outrigger-route-2.rst`). After freeze an RTL change needs a reason
from a report, a review or a failing test, given in its commit message and
in the run record that follows it.

Top route 3: power grid over M8 and M9, run 11
================================================

Partition whole run on the frozen RTL
-------------------------------------

The partition had its whole sign-off run again on the frozen RTL, with the
assertion fix in (``signoff run signoff/ldpc_engine.toml -j 6 --record``, the
routed database of ``runs/ldpc_engine-route-3.rst``). Every check passes:

::

   PASS  gatesim ...
   PASS  ir ...
   figures: ... power_mw=60.256 period_ns=0.833 setup_slack_ns=0.023938 hold_slack_ns=0.005 ...
   SIGNOFF PASS ldpc_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures in ``runs/signoff.csv`` are unchanged by this run, since the
layout is the same.

Static IR drop of the top
-------------------------

Run 8's whole run read 5.76% on VDD, 11.79% on VDD_DEC and 9.10% on VSS,
against the top's share of 1.8%. Each rail was fed at two points a bump, one
on each 1.6 um M9 strap under a 16 um pad, and M8 and M9 covered 13% and 32%
of the die. At 60 mW a partition (the sign-off's power) the decoder rail
carries 86 mA into each partition from two bumps, and M8 and M9 read
0.4 ohm a square, so the drop is spread along the straps.

The grid stage (``flow/outrigger/pdn.tcl``) was changed as follows:

- M9 covers the die with 1.92 um straps on a 3 um pitch, power and VSS in
  turn, the decoder rail over the partition column and the always-on rail
  beside it. The deck allows at most 2 um of width on M8 and M9.
- Each partition gets its own M8 straps of VDD_DEC and VSS on a 6 um pitch and
  M7 straps on a 5.76 um pitch. Outside the partitions M8 carries all three
  nets.
- Each SRAM gets M5, M6 and M7 straps up to M8. An egress register file draws
  8 mW and was fed from two M5 straps 0.12 um wide.
- Bump pads are 25 um, half the pitch, and the feed points lie every 1.6 um
  along each strap of the bump's net under the pad (2,220 points).

Each change was chosen with a static analysis of the grid alone, run in a
scratch session of the router's tool on the grid databases with run 8's
sign-off powers. Its figures were first given here, but the same kind of
analysis later read ``VSS`` at less than half the sign-off's figure, for a
cause that was not found, and its script was not kept (record *Top route 4*,
"Analysis of runs 12 and 13"). They have been taken out. The sign-off's
figures for this grid are those of run 12 in *Top route 4*: 1.37% on
``VDD``, 1.98% on ``VDD_DEC`` and 1.87% on ``VSS``.

Each partition is fed by two ``VDD_DEC`` bumps, since the 190 um die holds
four bump columns of which two lie over the partitions, and ground takes
every other site. The bump map is not changed here. The sign-off has not
yet read run 11.

Run 11
------

Run 11 took the new grid through placement, clock tree, routing, two repair
rounds from make and the final stage. Setup and hold from the stage reports
(SS and FF, extracted):

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
   * - clock tree
     - +5.8
     - +7.7
   * - global route, after repair
     - -17.9
     - +2.7
   * - detailed route
     - +16.7
     - +6.0
   * - repair round 1
     - +23.4
     - +7.8
   * - repair round 2 (final)
     - +24.2
     - +12.0

The final stage's own clock measurement misses two targets at SS:

::

   timing: final func_SS clock slew worst 63.7 ps at clkbranch16422/A, 1 pins over 60.0 ps
   timing: final func_SS insertion 448.5 ps, skew 91.7 ps over 6668 registers, port registers within 33.1 ps ...
   CHECK FAIL final clock slew within 60 ps in func_SS: 1 pins over, worst 63.7 ps at clkbranch16422/A
   CHECK FAIL final port registers within 30.0 ps of the mean in func_SS: 33.1 ps

clkbranch16422 is fed by a BUFx24 across 116 um of the north region (from
x = 36 to 150 um), and nothing larger can drive it. The first try of the
repair stage buffered that branch halfway, which left the pin at 61.4 ps and
moved the port registers behind it to 46.2 ps from the mean (77.3 ps after a
second round). The repair stage now only upsizes clock drivers, and the final
stage writes its layout and leaves the verdict on the trees to
``make clock-check-top``, which fails on run 11. Placement changed from run 8
with the port buffers now placed at the placement stage, so the tree is not
run 8's.

``make signoff`` in a clean clone rebuilt the partition from synthesis to GDS
and its views, and the top through its repair stage, then stopped at the top's
final stage on the clock checks above. It was not run again after the final
stage was changed.

Flat timing of run 11 (``make flat-timing``, top and four partitions with
their SPEF, every mode at SS and FF) passes in every mode:

::

   flat: func_SS: setup 24.2 ps at u_ingress.g_macro[0].u_ram.u_macro/wd_in[4], hold 4.1 ps at u_engine0/g_lane[69].u_scorer.unsatisfied_q[1]$_DFF_P_/SI
   FLAT TIMING PASS

The worst hold at FF is 3.9 ps, inside a partition.

On run 11's final netlists the scan shift simulation passes through all 69
chains (``make scan-shift-top``, ``scan: 69 passed, 0 failed``), and the
four-state power-off run passes both cases (``make power-off-top``, 96 of 96
codewords delivered, 0 unknown samples of top outputs).

Not run
-------

The top's whole sign-off run was not made on run 11 in this session.

Top route 4: clock tree out of the regions, runs 12 and 13
==========================================================

Clock tree of run 11
--------------------

Run 11 missed two of the final stage's clock targets at SS: 63.7 ps of slew
at ``clkbranch16422/A`` against 60 ps, and port registers 33.1 ps from the
mean against 30 ps. Reading the tree stage's database showed the cause. The
registers beside the partitions stand in placement regions (``load_e*``,
``return_e*``, the 4.32 um BIST regions ``test_e*`` above each partition and
the north region), and both the tree builder and the legalizer keep every
cell of no group out of a region. The leaf buffers of the BIST region north
of ``u_engine3`` therefore stood at the region's two ends (x = 42 and 148 um)
and drove wires of up to 50 um, and a branch buffer asked for at x = 94.8 um
was legalized to x = 148.6 um, so that its input wire ran 114 um:

::

   timing: built func_SS clock slew worst 78.7 ps at clkbuf_leaf_299_clk/A, 22 pins over 50.0 ps
   timing: buffered the 105.4 um branch to clkbuf_10_29__f_clk/A at 94.8 455.1
   clkbranch16422 BUFx12f_ASAP7_75t_L at 148.608 454.95 from clkbuf_9_6_0_clk to clkbuf_10_29__f_clk

The regions are 6% to 15% full once placed. The slew repairs after the
build (upsizing, branch buffers, leaf splits) took the skew over the top's
registers from 29.2 ps to 84.5 ps in the tree stage.

Two changes were made to ``flow/outrigger/cts.tcl``:

- The register regions are removed before the tree is built. Their cells are
  placed, and later legalization moves a cell only as far as its overlap
  needs.
- The tree builder buffers every wire longer than 80 um itself
  (``-distance_between_buffers``), so that those buffers are balanced with
  the rest. Buffered after the build, as in the first try of run 12, six
  branch buffers took the skew from 8.2 ps to 32.0 ps.

.. list-table::
   :header-rows: 1

   * - run
     - skew after the build (ps)
     - skew after the tree stage (ps)
     - final slew at SS (ps)
     - final port registers from the mean at SS (ps)
   * - run 11
     - 29.2
     - 84.5
     - 63.7
     - 33.1
   * - run 12
     - 8.9
     - 8.8
     - 46.8
     - 16.3
   * - run 13
     - 11.8
     - 17.2
     - 53.6
     - 28.5

Run 12 was built from run 11's placed database with no repair of the tree
after the build, and the whole back end took 10 minutes on 8 threads. A
``make signoff`` in a clean clone of the same commit rebuilt both levels to
netlists that are identical to run 12's and to the partition's final netlist
(same checksums), and its partition run gave ``SIGNOFF PASS ldpc_engine: 28
passed``. Its top run gave the same figures as the whole run on run 12 below,
but ended ``SIGNOFF FAIL`` on the ``record`` check as well, because at that
commit ``runs/signoff.csv`` still held run 8's figures (setup -0.0199 ns
recorded against +0.0214 ns). ``make signoff`` stops at that failure, so the
project checks did not run in that clone.

Whole sign-off run on run 12
----------------------------

``signoff run signoff/outrigger.toml -j 8 --record`` on run 12 (about 80
minutes):

::

   PASS  slack        72 of 72 items passed, 2038 s
   OPEN  ir           1 of 3 items passed, 3102 s
           fail drop/VDD_DEC: 1.9797 % (at most 1.8), 13.9 mV at u_engine0 (94.986, 57.057)
           fail drop/VSS: 1.8667 % (at most 1.8), 13.1 mV at u_engine2 (94.986, 286.983)
   PASS  clocks       32 of 32 items passed, 3230 s
   PASS  drc          3 of 3 items passed, 4593 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN outrigger (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup is +21.4 ps at SS in ``func`` and ``engines_off`` (``m_axis_tready`` to
an egress register file's ``wen_in``) and hold +14.0 ps at FF. ``VDD`` reads
1.37%. Every project check passed on run 12 except flat timing, which read
-0.1 ps of setup at SS in ``engines_off``:

::

   flat: engines_off_SS: setup -0.1 ps at u_egress.g_macro[1].u_regfile.u_macro/wdata_in[40], ...
   FLAT TIMING FAIL

The flow had repaired only in ``func`` and ``scan_shift``, and in ``func``
the same path read +29.7 ps in a session of the router's timer. The sign-off
read +21.4 ps in ``engines_off``, so the two timers disagree on this path.
The back end now repairs in all four modes (``flow/outrigger/scenes.tcl``).

The scan chain list of run 12 was overwritten by a placement started by
mistake in the same folder. The list used for run 12's scan shift was traced
from run 12's final database (``scan_in`` to ``scan_out`` through buffers),
and the scan shift check noted that it was newer than the netlist. All 69
chains shifted.

An earlier whole run on run 11 was stopped after ``lvs``, when run 12 was
ready. Up to that point every check had passed, ``gatesim`` (24 of 24)
among them.

Partition straps on M7
----------------------

Both failing rails drop most at the partitions' centres, between two bumps
of each net. M8 and M9 are at the deck's largest width, 1.92 um in 3 um, so
the partition grid's M7 straps were the only metal left to add. No top signal
runs on M7 over the partitions (0 um of 138 mm of M7 signal wire in run 12's
DEF). A static analysis outside the sign-off, run on run 12's routed database
with the grid rebuilt and the sign-off's powers and feed points, gave:

.. list-table::
   :header-rows: 1

   * - M7 pitch over the partitions, each net
     - VDD_DEC (drop)
     - VSS at ``u_engine2`` (mV)
   * - 5.76 um (run 12)
     - 1.93%
     - 6.06
   * - 2.88 um
     - 1.68%
     - 5.40
   * - 1.92 um (run 13)
     - 1.53%
     - 4.93

This analysis read ``VDD_DEC`` within 3% of the sign-off, but ``VSS`` at
``u_engine2`` at less than half the sign-off's 13.1 mV, for a reason not
found. Only its ratios were used.

Run 13
------

Run 13 was built with make from synthesis in a folder of its own, with both
changes (``THREADS=8``; its synthesized netlist is identical to run 12's).
Flow timing after the second repair round is +24.9 ps of setup and +14.6 ps
of hold. The routed tree meets every clock target, though its port registers
come to 28.5 ps from the mean at SS, against 16.3 ps in run 12: the tree stage
left them within 7.8 ps, and routing and one upsized branch driver in the
first repair round spread them.

Every project check passes on run 13 (``make signoff-scripts``). Flat timing
at SS reads +24.2 ps in ``func``, ``engines_off`` and ``mbist`` and +136.0 ps
in ``scan_shift``; hold is +3.9 ps at FF, inside a partition. All 69 scan
chains shift, the power-off run delivers 96 of 96 codewords with no unknown
output, and the SLVT share is 24.5%.

Whole sign-off runs on run 13
-----------------------------

The first whole run on run 13 (``signoff run signoff/outrigger.toml -j 8
--record``) read every rail under the top's share and failed ``ir`` only on
the pending row that no longer covered a miss:

::

   FAIL  ir           3 of 4 items passed, 3590 s
           fail pending/*: nothing fails under the pending row outrigger:ir: remove the row

It was stopped after ``mutants``, the row was removed, and the whole run was
made again (about 75 minutes on 8 cores):

::

   PASS  slack        72 of 72 items passed, 2130 s
   PASS  clocks       32 of 32 items passed, 3159 s
   PASS  ir           3 of 3 items passed, 3605 s
   PASS  drc          3 of 3 items passed, 4452 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... cell_area_um2=6373.4 ... power_mw=307.88 period_ns=0.833 setup_slack_ns=0.013832 hold_slack_ns=0.01384 ...
   SIGNOFF PASS outrigger: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 13
   * - setup at SS (ps)
     - +21.4
     - +13.8 (``bist_run`` to an ingress RAM's ``wd_in``)
   * - hold at FF (ps)
     - +14.0
     - +13.8
   * - port registers about the mean at SS (sign-off, ps)
     - 17.5
     - 30.1 (limit 41.65)
   * - drop on ``VDD``
     - 1.37%
     - 1.31%
   * - drop on ``VDD_DEC``
     - 1.98%
     - 1.55%
   * - drop on ``VSS``
     - 1.87%
     - 1.50%

Setup at SS came out 7.6 ps lower than run 12's in the sign-off while the
flow's final stage read 0.2 ps lower. The port registers' spread, within the
limit, is the figure with the least room.

make signoff in a clean clone
-----------------------------

``make signoff`` was run twice in a clean clone, on 10 cores with
``THREADS=8`` and ``SIGNOFF_CORES=8``. Both runs rebuilt both levels from
the RTL to netlists identical to run 13's and to the partition's earlier
final netlist (same checksums), and both whole sign-off runs passed with run
13's figures:

::

   SIGNOFF PASS ldpc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   figures: ... setup_slack_ns=0.013832 hold_slack_ns=0.01384 ...
   SIGNOFF PASS outrigger: 30 passed; not applicable: frozen, antenna, rebuilt, faults

In the first run, on the commit that records run 13, two project checks then
failed. The checks named the partition's final LEF but not its Liberty, so
``outrigger-check`` fell back to the planning abstract and built the top's
synthesis and placement again. That placement, on a netlist synthesized
against the planning abstract, failed its clamp check, and its scan chain
list replaced the final one, so ``scan-shift-top`` failed chains 0 to 20:

::

   CHECK FAIL every clamp gate kept: 976 cells under u_clamp* and u_scan_clamp*
   scan: 48 passed, 21 failed
   signoff: 2 project check(s) failed

The checks now take the same variables as the top's build (``Makefile``,
``FINAL_CHECK_VARS``). The second run, on that change, built nothing again
during the checks, and every project check passed (about 2 hours 15
minutes in all):

::

   flat: func_SS: setup 24.2 ps at u_egress.fifo_read_ptr[6]$_SDFFE_PP0P_/D, hold 4.1 ps at u_engine0/g_lane[69].u_scorer.unsatisfied_q[1]$_DFF_P_/SI
   flat: scan_shift_FF: setup 308.1 ps at u_reset_sync.stage1$_DFF_P_/D, hold 3.9 ps at u_engine0/g_lane[69].u_scorer.unsatisfied_q[1]$_DFF_P_/SI
   FLAT TIMING PASS
   scan: 69 passed, 0 failed
   signoff: every project check passed

The testbench figure ``bench_codeword_interval_limit10_cycles`` reads 66 in
both sign-off runs, and stays listed in ``signoff/pending``.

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
read +21.4 ps in ``engines_off``, so the two timers disagree on this path
(explained in `Analysis of runs 12 and 13`_).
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
DEF). The pitch of 1.92 um was chosen with a static analysis outside the
sign-off, run on run 12's routed database with the grid rebuilt and the
sign-off's powers and feed points. That analysis read ``VSS`` at
``u_engine2`` at less than half the sign-off's 13.1 mV, and its script was
not kept, so the cause could not be found (see `Analysis of runs 12 and 13`_).
Its figures for the three pitches have been taken out of this record. The
sign-off's own figures for run 13 are in the table further down.

Run 13
------

Run 13 was built with make from synthesis in a folder of its own, with both
changes (``THREADS=8``; its synthesized netlist is identical to run 12's).
Flow timing after the second repair round is +24.9 ps of setup and +14.6 ps
of hold. The routed tree meets every clock target, though its port registers
come to 28.5 ps from the mean at SS, against 16.3 ps in run 12: the tree stage
left them within 7.8 ps, and the routed wires spread them. The registers and
tree stages behind that figure are in `Analysis of runs 12 and 13`_, which
also shows that the branch driver upsized in the first repair round moved
both ends together.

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

Analysis of runs 12 and 13
--------------------------

The three points below were worked out after the clean-clone ``make
signoff``, from its logs and databases and from scratch sessions on them.
Nothing in the flow was changed for them.

Scratch IR analysis against the sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The script and logs of the scratch IR analyses, this record's M7 pitches
and the grids of the record *Top route 3*, were not kept. They are not in the
checkout, and the only grid analyses in the build folders are the sign-off's
own. The cause of the low ``VSS`` reading was therefore not found, and every
figure that rests on those analyses has been taken out of both records.

The sign-off's method was read from its scripts and outputs for run 13 in
``build/signoff/outrigger/ir/``. Each net is solved alone. Its full-height
M9 pins are turned into plain wire, so that only the bump feed points of
``power_sources.toml`` are sources. Every instance's power from the power
stage is drawn from each of its supply nets: 307.9 mW in all on ``VSS``,
241.0 mW on ``VDD_DEC`` and 66.9 mW on ``VDD``. Each partition is one
instance of 60.26 mW, drawn through its supply pins. Inside the outline of
``u_engine2``, the M6 to M7 vias carry about the same current on both nets
(0.111 A on ``VSS`` and 0.112 A on ``VDD_DEC``, summed from the sign-off's
current files).

Over a partition, ``VSS`` has the same straps as ``VDD_DEC`` and the same
number of bumps (two of each over ``u_engine2``), and it also carries the
return current of the top's own cells. It must therefore drop at least as
much as ``VDD_DEC`` there, as the sign-off shows: 10.5 mV on ``VSS`` at
``u_engine2`` against 9.2 mV on ``VDD_DEC`` in run 13. An analysis that read
``VSS`` at half of its own ``VDD_DEC`` figure must have left out part of the
``VSS`` load or added sources, but which could not be told without its
script. Its ratios were used to choose the M7 pitch, and the sign-off of run
13 bears out that choice.

Flat timing against the sign-off in engines_off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat timing script runs in the router's own timer unless ``FLAT_TIMER``
names another (``tools/flat.mk``), while the sign-off times in OpenSTA.
Both read the mode's SDC with ``::clock_tree_built`` set and every clock
propagated. Both take the 5% derates of ``outrigger_clocks.sdc`` with
on-chip variation and clock reconvergence pessimism removal, and the SS
Liberty of each cell. Flat timing reads the views stage's SPEF, and the
sign-off extracts its own, with the via resistances that it sets for each
cut layer. The path ends inside the top, from ``u_egress.valid_q[0]`` to
``u_egress.g_macro[1].u_regfile.u_macro/wdata_in[40]``, so the partition's
timing model plays no part.

The path was timed again on run 12's final database with the views stage's
SS SPEF and the sign-off's list of SS libraries, with the same script in the
router's timer and in OpenSTA's own ``sta`` (the sign-off runs OpenSTA inside
OpenROAD):

.. list-table::
   :header-rows: 1

   * - figure
     - router's timer, ``engines_off``
     - router's timer, ``func``
     - OpenSTA, ``engines_off``
   * - ``_24623_`` (``OA22x2``), A1 to Y (ps)
     - 64.5
     - 56.1
     - 56.1
   * - ``_24624_`` (``OA331x1``), C1 to Y (ps)
     - 61.9
     - 41.2
     - 41.2
   * - data arrival (ps)
     - 1215.0
     - 1184.8
     - 1185.2
   * - setup slack (ps)
     - -0.1
     - +29.7
     - +29.7

The clock paths agree in all three (launch at 508.7 ps, capture at the
register file's ``wclk`` at 1269.3 ps, 20.6 ps of pessimism removed), and
every other stage of the data path agrees within 0.4 ps. No input of the two
cells is held by case analysis in either mode, since both timers give every
one of their pins an unknown logic value. Each of the two arcs has several
conditional timing arcs (``when``) in the kit's Liberty. In ``engines_off``,
whose only addition to ``func`` is the case analysis on the clamps' ``u_pass``
inputs, the router's timer took slower ones of these arcs than in ``func``.
OpenSTA took the same arcs in both modes. The -0.1 ps is therefore the
router's timer's, and the sign-off's +21.4 ps in ``engines_off`` stands. The
sign-off's own SPEF of run 12 was not kept, so the path was not timed with
it, and which conditional arc each timer chose was not traced further.

Port registers at SS
~~~~~~~~~~~~~~~~~~~~

The final stage takes each register's clock latency at SS midway between its
early and late arrival, averages it over the top's 6,668 registers (471.6 ps
in run 13), and reports the port register farthest from that mean. A scratch
session on run 13's final database and its extracted SPEF gave the same mean
and spread, and named the registers at both ends:

.. list-table::
   :header-rows: 1

   * - group
     - branch
     - registers
     - from the mean, final stage (ps)
     - from the mean, tree stage (ps)
   * - ``u_ingress.in_data`` (``s_axis`` input registers)
     - ``clkbuf_7_0_0_clk``, leaves ``clkbuf_leaf_135_clk`` to ``clkbuf_leaf_148_clk`` near x = 27 um
     - 801, of which 37 port registers
     - +23.3 to +30.6 (port registers up to +28.5)
     - +3.8 at ``in_data[139]``
   * - ``u_egress`` skid and output registers (``m_axis``)
     - ``clkbuf_12_12__f_clk``, leaves ``clkbuf_leaf_57_clk`` to ``clkbuf_leaf_66_clk`` near x = 171 um
     - 201, of which 122 port registers
     - -22.3 to -18.2 (port registers down to -21.9)
     - -1.2 at ``skid_user[9]``

Both groups branch at ``clkbuf_5_0_0_clk``, west of ``u_engine1``. From
there the ingress branch has nine stages to its registers and the egress
branch eight. The ingress branch takes a detour and a chain of buffers with
a fanout of one, which the tree builder added to balance it:
``clkbuf_6_0_0_clk`` at y = 209 um drives ``clkbuf_7_0_0_clk`` (``BUFx4``)
73 um south, which drives ``clkbuf_8_0_0_clk`` 28 um back north, and
``clkbuf_8_0_0_clk`` to ``clkbuf_11_0_0_clk`` stand within 3 um of each
other at (41.6, 164) um.

On the tree stage's estimate, with clock wires priced on M5, the two branches
were balanced within 5 ps. On the extracted routes, the ingress branch from
``clkbuf_5_0_0_clk`` to ``in_data[139]`` takes 309.8 ps against 276.6 ps
estimated, and the egress branch to ``skid_user[9]`` 259.5 ps against
271.6 ps. The largest increases are at the long or weakly driven stages of
the ingress branch: ``clkbuf_7_0_0_clk`` (+8.6 ps), ``clkbuf_12_0_0_clk``
(+6.3 ps) and ``clkbuf_6_0_0_clk`` (+5.7 ps). The one clock driver that the
first repair round upsized, ``clkbuf_4_0_0_clk``, lies above both groups and
moved them together.

The margin is therefore set by the 801 registers under ``clkbuf_7_0_0_clk``
as a block, which lie within 7.3 ps of each other, and not by a single leaf.
The tree allows them to be balanced closer, because the offset sits in the
chain of single-fanout buffers. Taking ``clkbuf_9_0_0_clk`` or
``clkbuf_10_0_0_clk`` (17.6 and 15.7 ps in the final layout) out of the chain
would move the whole block about 16 ps earlier. The mean would then move
about 2 ps earlier, and the ingress port registers would come to about
+14 ps and the egress ones to about -20 ps. This was not tried, because it
changes the tree of a signed-off layout, and hold on the paths into and out
of those registers was not timed for it. The
sign-off measures the same registers about its own mean and reads 30.1 ps
against its limit of 41.65 ps.

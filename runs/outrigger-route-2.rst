Top route 2
===========

Runs 2 to 4 of the top's back end took the fixes that the global routing of
*Top route 1* called for, each from synthesis, on the routed partition's
views in ``build/ldpc_engine/final`` and 8 pinned threads:

::

    make -f Makefile outrigger-groute OUTRIGGER_DIR=build/topback/runN \
        ENGINE_VIEWS=build/ldpc_engine/final \
        ENGINE_LEF=build/ldpc_engine/final/ldpc_engine.lef \
        ENGINE_LIB=build/ldpc_engine/final/ldpc_engine_SS.lib CPUS=0-7 THREADS=8

Causes and fixes
----------------

The worst paths of *Top route 1* fell into five groups. Each got one fix.

.. list-table::
   :header-rows: 1

   * - paths at global routing, run 1
     - cause
     - fix
   * - ``u_config_regs.cfg_threshold[254]`` -154.9 ps, ``u_dispatch.ld_hard[416]``
       -83.9 ps
     - launched by an ingress macro (240 ps clock-to-output, clock 75 ps late
       with derates) and carried across the die to the copy beside
       ``u_engine3``
     - RTL: the head entry is read ahead into a 512-bit entry register, and
       every load beat and configuration word leaves from it
   * - ``u_engine3/scan_in[6]`` -93.9 ps, eleven ``scan_out`` ports
     - scan ports timed at 1.2 GHz in the functional mode, where ``scan_en``
       is 0 and they carry nothing
     - two-cycle paths in ``func``, ``engines_off`` and ``mbist``, full budget
       in ``scan_shift`` (a false path left the partitions' scan inputs
       unconstrained, which the floorplan stage's check caught)
   * - ``u_top_mbist.record_pick[22]`` -73.4 ps
     - a selection whose sources are static from the third cycle of a read
     - four-cycle path, with the RTL assertion ``a_record_stable``
   * - ``u_dispatch.target[2]`` -80.4 ps, ``served``, ``assigned``
     - the load request registers stood beside their partitions, so the
       assignment logic behind them crossed the die
     - the request registers are left free; the long wire lies on the hop
       from the partition
   * - ``u_ingress.g_macro[1]`` ``wd_in[34]`` -20.8 ps (run 2)
     - write selects decoded from the input register's index ahead of their
       fan-out to 512 bits
     - RTL: the beat's flags are registered with it

Two RTL changes came with the entry register. The longer path from a write
to a beat moved the ingress phase in the testbench's backpressure run, which
showed that a packet starting in a read cycle had one beat refused; such
entries now wait in a pending register. The entry and pending registers took
the top to 6,662 flops on ``clk``, 417 a chain, so the top now has 20 chains.
Latency overhead is 20 cycles (18 before), at the bound.

The bump check, new in this round, also found two ``VDD_DEC`` bumps over no
partition; those sites now carry ``VSS``.

Runs
----

Runs 2 to 6 stopped at global routing. Runs 7 to 9 were routed in detail.
Slack is the flow's own, at SS (setup) and FF (hold), on global routes or,
for the last column, on the extracted routed layout.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed WNS (ps)
     - after the tree (ps)
     - global route, before / after repair (ps)
     - congested gcells, first routes / after repair
     - routed WNS, hold (ps)
   * - 1 (*Top route 1*)
     -
     - -20.7
     - -54.7
     - -139.1 / -154.9
     - 0 / 9
     -
   * - 2
     - entry register, scan and record multicycle paths, free request registers, 20 chains
     - +68.6
     - +13.8
     - -145.4 / -20.8
     - 0 / 16
     -
   * - 3
     - the beat's flags registered; the entry register held in a strip by the ingress macros
     - +66.7
     - +17.6
     - -248.3 / -0.5
     - 609 / 745
     -
   * - 4
     - as 3, with the entry register free again
     - +57.9
     - +5.5
     - -111.3 / -11.5
     - 36 / 74
     - router stopped: no access to 1,560 partition pins (DRT-0073)
   * - 5
     - partitions at a pitch of 114.48 um, on the track grid
     - +24.5
     - +9.0
     - -73.3 / -42.0
     - 150 / 288
     -
   * - 6
     - BIST record selection held north
     - +70.9
     - +7.7
     - -152.1 / -12.4
     - 240 / 782
     -
   * - 7
     - soft blockages over the channels; clock leaves split
     - +61.5
     - +16.6
     - -92.6 / -41.9
     - 0 / 0
     - -0.8, +5.8
   * - 8
     - clock slew mended to 45 ps at the tree stage
     - +61.5
     - +7.4
     - -74.9 / -2.8
     - 0 / 0
     - +27.7, +5.3
   * - 9
     - clock branches over 80 um buffered halfway
     - +61.5
     - +22.6
     - -87.3 / -36.8
     - 0 / 0
     - +0.9, +6.9
   * - 10
     - a buffer at every port from placement on
     - +39.7
     - +16.0
     - / -46.6
     - 0 / 0
     - -35.5, +6.8

Runs 7 to 9 share one placement; run 10 was placed afresh. Each routed with no router marker left
and no antenna violation.

Congestion
----------

Every run from 2 to 6 found its congestion at the west mouth of the channel
between ``u_engine1`` and ``u_engine2`` (tightest 138% to 209% of the
detailed router's capacity near x 43.3 um). A picture of the placed cells by
unit showed why: the west column holds the ingress macros, their input and
pending registers, the four BIST logs that compare each macro's word, the
entry register and the load regions, and what it could not hold spilled
into the channels, above all the entry register and the logs. The wires back
to the west column then crossed the channel's mouth. Holding the entry
register in a strip (run 3) only pushed the logs out instead, and moving the
BIST record selection north (run 6) did not help. Run 7 put a soft placement
blockage over each channel above its BIST strip, and global routing then
found no congested gcell, at the first routes or after repair.

Clock slew
----------

The final stage checks the clock slew at every pin of the trees against
60 ps at SS, which is stricter than the sign-off command's 60 ps at the
typical corner. It failed in each routed run on one pin:

.. list-table::
   :header-rows: 1

   * - run
     - worst clock slew at SS, final
     - pin
   * - 7
     - 61.1 ps
     - ``clkbuf_leaf_38_clk/A``
   * - 8
     - 68.1 ps (63.4 at FF)
     - ``clkbuf_leaf_110_clk/A``, on a branch of 123 um on M6 across the north region
   * - 9
     - 66.2 ps
     - ``clkbuf_leaf_38_clk/A``; the ``tck`` port registers also lay 33.4 ps from their mean

The tree stage's estimate kept these pins under its target (50 ps, then
45 ps), so the routed wires read 11 to 23 ps more than the estimate. The
fixes of runs 8 and 9 moved the worst pin rather than removing it. Because
the stage check failed, make deleted the final DEF of each run; the DEF of
run 8 was written again from its final database to run the sign-off command
on it.

Port buffers and the repair stage
---------------------------------

A sign-off run without the DRC check on run 8 (``--only`` of every other
layout, timing and logic check) passed every item but one::

    fail port_buffers: 50 ports meet logic with no buffer or pad between:
         m_axis_tready, pmc_down_req, pmc_rail_ok, s_axis_tdata[114], ...

Run 10 put a buffer at every port from placement on. Its new placement ended
35.5 ps short on ingress and egress control paths (``u_ingress.ready_q``,
``u_egress.fifo_read_ptr``), which repair without remapping did not shorten.
Run 8 was kept instead, and a repair stage on its routed database
(``flow/outrigger/eco.tcl``) added the 55 port buffers, buffered the clock
branch to ``clkbuf_leaf_110_clk/A`` with a ``BUFx24`` halfway along, and
routed the 761 nets it touched again with no marker left:

.. list-table::
   :header-rows: 1

   * - run 8
     - setup at SS
     - hold at FF
     - worst clock slew at SS
     - ports without a buffer
   * - routed
     - +27.7 ps
     - +5.3 ps
     - 68.1 ps
     - 50
   * - after the repair stage
     - +5.0 ps
     - +6.9 ps
     - within 60 ps
     - 0

The first try of the stage held every cell, so repair could change none, and
a resized clock buffer overlapped its neighbour; the stage now holds only the
cells that it did not change. A buffer of 12 tracks halfway along the branch
left 60.2 ps, so the stage uses the largest buffer there.

Project checks on run 8
-----------------------

On the final netlist of run 8 before its repair stage, with the routed
partition in each copy: the scan shift passes through all 69 chains (20 top
chains of at most 334 flops, the TAP chain of 165, 48 partition chains of at
most 352), the four-state reset run passes, the four-state power-off run
delivers 96 of 96 codewords with no unknown output, and flat timing passes
every mode (setup +4.0 ps at SS, hold +3.9 ps at FF). The flat timing
script first failed on eleven drivers with no load (unused carry outputs and
a tie cell), whose nets have no wire to annotate; it now leaves such drivers
out. The SLVT share of the routed top is 25.5%.

Whole sign-off of run 8
-----------------------

``signoff run signoff/outrigger.toml --record`` ran on run 8 after its
repair stage (75 minutes on 8 threads). The verdict was FAIL. Most failed
items failed only on pending rows that the routed top had made stale, which
were taken off the list while the run went on; these checks pass: size,
structure, equiv, rtl, bench, coverage, mutants, placement, crossings,
grid, macros, routing, power, lvs, corners, parasitics, electrical, clocks,
sdc, constrained, exceptions, drc and goals. The misses:

::

    fail setup/func/SS: -0.019917 ns, m_axis_tready to
         u_egress.g_macro[1].u_regfile.u_macro/wen_in; 62 of 15894 endpoints miss
    fail hold/func/FF: -0.000318 ns, u_top_mbist.record_pick[37]$_DFF_P_/QN to
         u_top_mbist.not_tested[1]$_SDFFE_PP0P_/SI
    fail drop/VDD: 5.757 %, 40.3 mV at u_egress.g_macro[0]
    fail drop/VDD_DEC: 11.789 %, 82.5 mV at u_engine2
    fail drop/VSS: 9.1024 %, 63.7 mV at u_engine1

The setup miss lies behind the repair stage's ``BUFx4`` on
``m_axis_tready``, which added 48 ps ahead of the port's fan-out to the
egress. Run 8b repeats the repair stage with a ``BUFx12f`` there (setup
+20.6 ps, hold +6.9 ps in the flow). A sign-off run of its slack and
electrical checks alone (``--only slack,electrical,clocks``) gives::

    fail setup/func/SS: -0.002117 ns, m_axis_tready to
         u_egress.out_data[111]$_SDFFE_PP0P_/D; 10 of 15894 endpoints miss
    fail hold/func/FF: -0.000319 ns, u_top_mbist.record_pick[37]$_DFF_P_/QN to
         u_top_mbist.not_tested[1]$_SDFFE_PP0P_/SI

and electrical and clocks pass. Run 8c took a second round of the repair
stage on run 8b's result, with margins of 25 ps for setup and 12 ps for
hold, because the sign-off reads a few picoseconds less than the stage
(+25.3 ps and +12.2 ps in the flow afterwards). The same sign-off checks
then give::

    fail setup/func/SS: -0.000655 ns, m_axis_tready to
         u_egress.g_macro[1].u_regfile.u_macro/wen_in; 1 of 15894 endpoints miss

with hold met and electrical passing. Neither run 8b nor run 8c has had a
whole run, and the views and flat timing were not run on run 8c. The gate-level
simulation ran on the RTL from before the assertion fix, and ``levels``
found the partition's run older than the RTL.

The drop is the first with the bump feed points: the earlier runs without
the DRC check fed each rail over the top's M9 pin shapes and passed. Two
feed points a bump on the M9 straps under each 16 um pad, thin M9 and M8
straps of 1.6 um at pitches of 8 and 15 um are too little for 308 mW, four
partitions included. The next grid needs feed points across each pad and
more metal on M8 and M9; the drop is an estimate, since the FIFO macros'
power is the specification's figure.

The DRC deck ran on 183 of the die's 912 windows, and its markers lie only
in the 14 rules that stock blocks break too. LVS traced the GDS's metal to
the cells' pins, with the partitions and the FIFO macros as black boxes.

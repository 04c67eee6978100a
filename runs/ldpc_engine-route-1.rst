ldpc_engine route 1
===================

The first pass of the back end took the partition from the placed database
of placement 1 (10 scan chains, written before the chain count was raised)
through the clock tree, global and detailed routing to a GDS and the views of
the three corners. Each stage ran on 4 threads in a build folder of its own,
with the stage scripts as committed except where this record says otherwise.
The whole sign-off command then ran once on the routed DEF and GDS.

Stages
------

Slack is the worst over the functional and scan shift modes at SS and FF,
with 5% derates and the SDC's uncertainty. Placement is timed with ideal
clocks, the later stages with the propagated tree. Global routing is timed on
the global routes, detailed routing on extracted parasitics.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area
   * - placement (input)
     - +3.7
     - 0
     - -9.4 (TNS -2,227)
     -
     -
     - 5,053 um2 (51%)
   * - after the tree
     - +0.3
     - 0
     - +7.0
     -
     -
     - 5,232 um2 (53%)
   * - after global routing
     - +16.1
     - 0
     - +6.5
     - 0
     -
     - 5,291 um2 (53%)
   * - after detailed routing
     - +18.9
     - 0
     - +5.3
     - 0
     - 0
     - 5,291 um2 (53%)

The tree has 232 buffers and a latency of 197 to 204 ps at SS by the tree
builder's own estimate. Hold repair added 1,631 buffers after the tree and
675 at global routing. Nearly all are on the edge registers of the input
ports and on scan inputs: an input with a minimum delay of 0 ps against the
mean clock arrival misses hold by about 45 ps at SS, because the 5% derates
on a 190 ps tree open a window of about 19 ps on each side and no common path
is credited to a reference pin. The worst hold ends before repair were the
scan input of ``u_syndrome.slices[321]`` (-48.2 ps, required 234.2 ps,
arrival 186.0 ps) and the edge registers ``ld_flag_q[65]`` and its
neighbours (-45.4 ps).

Clock tree
----------

The first tree hung the macro clock pins directly on the nearest leaf net.
Each pin loads 25 fF, so six leaf nets went to 167 ps of slew at SS and the
register skew to 120 ps. A buffer of its own for each pin cured that::

    timing: built func_SS clock slew worst 166.9 ps at rotated_c3[463]$_DFF_P_/CLK, 161 pins over 50.0 ps
    timing: built func_SS clock slew worst 45.5 ps at u_syndrome.slices[225]$_DFF_P_/CLK, 0 pins over 50.0 ps

Global routing
--------------

With the platform's flat adjustment of 25% on every layer, 79 gcell edges on
M6 stayed over capacity, all over and beside the f macros, where M6 is the
only horizontal layer. With 30% on M2, 20% on M3 to M5 and none on M6 one
edge stayed over (capacity 4, usage 5, at the east edge of the f pair), and
a fresh route after the repair ended with none.

Detailed routing
----------------

The first detailed route ended with 1,615 markers, all at the pin edges of
the f and x macros (871 within 1 um of x = 26.8 and 731 of x = 83.8): 601
spacing and 311 short markers on M4, end-of-line markers on M4 to M6, and cut
shorts on V5. The router stacked a V4 and a V5 on each M4 pin, 0.144 um apart,
and the stacks of neighbouring pins shorted, for example the V5 cuts of nets
``_04268_`` and ``_04271_`` at (26.784, 20.224).

A region adjustment that kept half of M4 free west of each macro changed
nothing (1,613 markers). Blocking V4 and V5 on a 0.4 um strip at the pin edge
brought the route to 6 markers, all on one net (``waddr_in[4]`` of the x
macros, next to the macros' own VDD rail), which ``finish_route`` did not
mend. Taking that net's wire off and routing it again, with router seed 7,
left 0 markers. The route with the default seed was stopped before it ended,
so whether the seed matters is not known.

Sign-off
--------

``signoff run build/backend/ldpc_engine.toml`` (the committed configuration
with its ``[files]`` pointing at this layout, and the synthesized netlist of
the later synthesis, because the one of placement 1 had been overwritten).
Lines from its output::

    SIGNOFF FAIL ldpc_engine (not signed off): 19 passed; failed: gatesim, equiv, rtl, structure, power, ir, electrical, sdc, record
    FAIL  structure    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
    FAIL  electrical   fail port_buffers: 6 ports meet logic with no buffer or pad between: bist_en, scan_out[5], scan_out[6], scan_out[7], scan_out[8] and 1 more
    PASS  slack        18 of 18 items passed
    PASS  routing      6 of 6 items passed
    FAIL  equiv        fail macros: 12 of 876 macro inputs differ from the synthesised netlist: u_store.g_macro[5].u_sram.u_macro/rclk, ...
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       5 of 5 items passed
    FAIL  sdc          fail input_delay/func: bist_en, bist_sel[0], bist_sel[1] and 364 more: no [[timing.port]] gives input_ns ...
    ERROR record       error run: runs/signoff.csv has no row for ldpc_engine: run once with --record, and commit it
    FAIL  rtl          fail ports: only in the RTL: scan_in[10], scan_in[11], scan_out[10], scan_out[11]
    ERROR power        error run: the workload test=workload fails on the final netlist: BENCH FAIL ... ERROR packet 00001001 beat 0
    FAIL  gatesim      fail synth/test=workload: ... Assertion failed in outrigger_tb.dut.u_ingress.a_reserve_bound

Its figures: setup slack +38.6 ps (func, SS), hold slack +5.7 ps (func, FF),
clock latency 186 ps at SS, 136 ps at TT and 108 ps at FF, clock skew
18.7 ps, port skew 6.3 ps, clock slew 33.6 ps at TT, 0 router violations and
0 DRC markers beyond the 15,221 of the rules that stock blocks break too (the
deck ran on 36 of 121 windows), 53.3% utilization.

The macro clock pins that ``equiv`` and ``rtl`` name were a real fault of
the clock tree stage: the leaf nets that it searched for the nearest feed
included branches behind clock gates, so all six macros were clocked by
gated clocks and the final netlist decoded wrongly. The stage now walks the
tree from the clock port through buffers only and stops at the gates, and
the clock check fails on any macro pin behind a gate. Run on this layout, the
check shows the fault::

    timing: clock_TT clock network of clk: 498 buffer pins, 10 gates, 3990 registers, 0 macro pins, 12 macro pins behind a clock gate
    CHECK FAIL clock_TT macro clock pins on the free-running clock in func_TT: 12 pins behind a clock gate

The other failures do not come from the back end. The layout has 10 scan
chains where the RTL now has 12, its registers differ from the later
synthesis (226 registers without a partner), and ``scan_mode`` is unread in
the partition. The six unbuffered ports come from placement. The gate-level
simulation of the synthesized netlist fails inside the top's ingress, before
the partition matters. The ``sdc`` failures are limits that the sign-off
configuration does not give yet (no ``[[timing.port]]`` entry), and
``record`` wants a row in ``runs/signoff.csv``.

Clock check
-----------

With the slew limit set to 30 ps, below the measured worst, the check fails
as it should::

    CHECK FAIL clock_TT clock slew within 30 ps in func_TT: 354 pins over, worst 36.3 ps at clkbuf_macro_44195/A
    timing: clock check at TT against 30 ps, 3 scene(s) failed

Unchecked
---------

Timing of this layout was not judged for the views, because the macro clocks
were wrong. The route with the default router seed did not finish.

ldpc_engine route 3
===================

The sign-off of route 2 (layout B) failed its electrical check on 13 ports
that meet a flop or gate with no buffer between: ``bist_start`` and the
twelve scan outputs. The scan outputs exist only after stitching, and a
buffer put on a port after the clock tree was removed again by setup repair.
This run adds a buffer at every port but ``clk`` in the placement stage,
after stitching, marks those buffers ``set_dont_touch``, and checks the ports
in every later stage. The partition was then rebuilt from placement to the
final views in ``build/ldpc_engine`` with::

    make place-engine route-engine gds-engine final-views-engine THREADS=4 CPUS=10-13

The floorplan, scan flop and power grid stages ran again too, because the
common checks file changed. Their inputs were otherwise unchanged. The placed
views (``make views-engine``) and the proof of the placed netlist
(``make equiv-engine``) were rerun on the new placement, and the proof passed.

The port check
--------------

The new check, ``check_port_buffers`` in the flow's common checks, fails on
any port, ``clk`` aside, whose net meets a cell that is not a buffer or an
inverter. Run on the routed database of route 2 before the rebuild, it failed
as it should::

    timing: 14 of 623 ports meet a flop or gate directly
    timing: bare port bist_done (_37063_/A1)
    timing: bare port bist_start (_37035_/A)
    timing: bare port scan_out[0] (cfg_threshold_q\[68\]$_DFF_P_/QN)
    ...
    CHECK FAIL a buffer at every port: 14 ports unbuffered, first bist_done (_37063_/A1)

It finds ``bist_done`` as well as the 13 ports of sign-off. That output is
driven by a buffer, and the same net is also read inside the partition.
Sign-off judges an output by the cell that drives it, while the flow's check
counts every cell on the port's net, so the flow's check is the stricter of
the two. On the routed database of this run the same check passes (0 of 623
ports).

Trial with RVT output buffers
-----------------------------

The first rebuild put ``BUFx4_ASAP7_75t_R`` on every port. It stopped at
global routing, on one gcell over capacity (22 of 21 vertical tracks at
59.3, 57.0 um). Its setup was also short on eight scan outputs, which repair
could not mend, because the port buffer is dont_touch and the flop before it
is already the strongest SLVT scan flop::

    timing: cts WNS -11.9 ps, TNS -87.7 ps, hold WNS 6.6 ps, hold TNS 0.0 ps, area 5377 um2 (53%)
    timing: groute repaired routes, 1 congested gcells
    CHECK FAIL global routing without overflow: 1 congested gcells, see build/ldpc_engine/reports/groute_congestion.rpt:

The worst path ran from ``u_mbist.bist_log[50]`` (clocked 42 ps after the
capture clock) through the port buffer (50.7 ps at SS) to ``scan_out[6]``,
whose output budget is 690 ps. Swapping that one buffer in the database after
the tree gave these slacks at SS on placement estimates:

.. list-table::
   :header-rows: 1

   * - output buffer
     - slack of ``scan_out[6]`` (ps)
   * - ``BUFx4_ASAP7_75t_R``
     - -13.4
   * - ``BUFx4_ASAP7_75t_L``
     - -1.6
   * - ``BUFx4_ASAP7_75t_SL``
     - +5.1
   * - ``BUFx4f_ASAP7_75t_SL``
     - +13.1
   * - ``BUFx6f_ASAP7_75t_SL``
     - +15.2

The committed flow gives outputs ``BUFx6f_ASAP7_75t_SL`` and keeps
``BUFx4_ASAP7_75t_R`` on inputs, whose worst setup slack was +64.6 ps. On
the new placement the first global route again had one gcell over, and the
route after repair had none.

Stages
------

Slack is the worst over the functional and scan shift modes at SS and FF, as
the stage scripts print it. Placement is timed with ideal clocks. Before is
layout B of route 2, after is this run.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area
   * - before, placement
     - +35.5
     - 0
     - -9.9
     -
     -
     - 5,155 um2 (51%)
   * - before, after the tree
     - +18.5
     - 0
     - +7.7
     -
     -
     - 5,377 um2 (53%)
   * - before, after global routing
     - +10.8
     - 0
     - +6.9
     - 0
     -
     - 5,408 um2 (53%)
   * - before, after detailed routing
     - +27.3
     - 0
     - +1.1
     - 0
     - 0
     - 5,408 um2 (53%)
   * - after, placement
     - +40.2
     - 0
     - +26.4
     -
     -
     - 5,229 um2 (52%)
   * - after, after the tree
     - +13.2
     - 0
     - +6.3
     -
     -
     - 5,421 um2 (54%)
   * - after, after global routing
     - +14.5
     - 0
     - +9.9
     - 0 (1 before repair)
     -
     - 5,457 um2 (54%)
   * - after, after detailed routing
     - +19.9
     - 0
     - +3.9
     - 0
     - 0
     - 5,457 um2 (54%)

The placement has 623 port buffers (380 on inputs, 243 on outputs), and
17.7% of its cells are SLVT, against 11.6% in placement 2. With the input
buffers, placed hold with ideal clocks went from -9.9 to +26.4 ps, and the
final layout has 1,933 hold buffers against 2,146. The router left no marker
in its first pass, so no rerouting round ran::

    timing: route router left 0 violations
    timing: route router violations 0
    timing: route antenna violations 0

The flow's clock check passed at every corner and mode:

.. list-table::
   :header-rows: 1

   * - corner
     - worst clock slew
     - insertion (with the port's driver)
     - insertion at the views (no driver)
     - register skew
     - port registers from the mean
     - macros from the mean
   * - SS
     - 45.4 ps
     - 187.3 ps
     - 177.5 ps
     - 13.1 ps
     - 6.0 ps
     - 8.2 ps
   * - TT
     - 35.1 ps
     - 138.6 ps
     - 132.2 ps
     - 10.6 ps
     - 4.0 ps
     - 7.9 ps
   * - FF
     - 32.3 ps
     - 111.3 ps
     - 106.8 ps
     - 10.5 ps
     - 3.9 ps
     - 7.9 ps

Sign-off
--------

The whole sign-off ran once on ``build/ldpc_engine/final`` with
``signoff run signoff/ldpc_engine.toml --out build/pfix/signoff -j 6``
(about 25 minutes)::

    SIGNOFF FAIL ldpc_engine (not signed off): 26 passed; failed: gatesim, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    PASS  electrical   19 of 19 items passed, 706 s
    PASS  slack        54 of 54 items passed, 708 s
    PASS  clocks       15 of 15 items passed, 1419 s
    PASS  routing      6 of 6 items passed, 290 s
    PASS  drc          3 of 3 items passed, 1034 s
    PASS  ir           2 of 2 items passed, 1028 s
    PASS  equiv        6 of 6 items passed, 170 s
    PASS  rtl          6 of 6 items passed, 922 s
    PASS  structure    7 of 7 items passed, 63 s
    FAIL  gatesim      0 of 24 items passed, 1019 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: axis_ingress.sv:376: Assertion failed in outrigger_tb.dut.u_ingress.a_reserve_bound: 'assert' failed.
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ldpc_engine: run once with --record, and commit it

The electrical item ``port_buffers`` now reads ``0 ports meet logic with no
buffer or pad between``. The two failures do not come from the partition's
layout. Every one of the 24 ``gatesim`` items, on the synthesized and on the
final netlist alike, stops on the assertion ``a_reserve_bound`` in the top's
ingress. ``record`` needs a row in ``runs/signoff.csv``, which a run with
``--record`` writes. Both stand on the pending list of open sign-off items,
which did not yet hold them when this run was made, so the verdict printed
is FAIL rather than OPEN.

.. list-table::
   :header-rows: 1

   * - figure
     - route 2, layout B
     - route 3
   * - setup slack
     - +30.5 ps
     - +23.9 ps
   * - hold slack
     - +8.3 ps
     - +5.0 ps
   * - clock latency at SS
     - 184.4 ps
     - 186.6 ps
   * - clock skew
     - 22.3 ps
     - 11.4 ps
   * - port skew
     - 7.9 ps
     - 5.6 ps
   * - clock slew at TT
     - 32.6 ps
     - 32.6 ps
   * - static drop
     - 0.46% (3.19 mV)
     - 0.40% (2.79 mV)
   * - power at TT on the workload
     - 60.1 mW
     - 60.3 mW
   * - router violations
     - 0
     - 0
   * - DRC markers (beyond the rules that stock blocks break)
     - 0
     - 0
   * - placed cells
     - 24,532
     - 24,860
   * - cell area
     - 3,645 um2
     - 3,694 um2
   * - utilization
     - 53.4%
     - 53.9%

Setup lies at the scan ports in the functional mode: ``scan_out[0]`` at
+19.9 ps and ``scan_in[11]`` at +22.3 ps after routing in the flow. The
least hold is +5.0 ps at FF. The DRC deck ran on 36 of the die's 121
windows, and 16,274 markers lie in rules that stock blocks break too.

Unchecked
---------

The new final views were not timed at the top, and the top's early check
was not run on the new placed views. The scan chains were not flushed in
simulation.

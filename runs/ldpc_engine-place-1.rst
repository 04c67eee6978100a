ldpc_engine placement 1
=======================

The first placement of the partition ran the flow from synthesis 3 (20,503
cells, 4,216 registers, see the run record ldpc_engine synthesis 1) through
the floorplan, the scan flops, the power grid and placement, with
``make ci-flow views-engine`` on 4 threads. Timing is at SS with ideal
clocks, placement parasitics, the scan flops and clock gates in, 5% derates
and 25 ps of setup uncertainty.

Chain limit
-----------

The flow as committed stopped at stitching::

    scan: 4216 scan flops, 422 per chain
    CHECK FAIL chains within 400 flops: 422 flops a chain
    CHECK: 1 check(s) failed, stopping

The specification allows 10 chains of at most 400 flops in the partition,
which holds 4,000 flops, and this RTL has 4,216. The miss stays in the flow
as a failing check. To see the rest of the flow, the same stage was run once
more on a scratch copy of the scripts, outside the checkout, with the limit
raised to 460. Every figure below comes from that copy, so the chains of this
placement break the specification's limit.

Result
------

The stage ran twice on the same netlist. A third run from a clean folder, with
the final scripts, gave the figures of run 2 exactly. In the first run the ten
``scan_out`` pins stood together at the east end of the north edge, so the
chains of the western bands ended far from their pins, and their ``func``
budget of 690 ps (which leaves 118 ps inside the partition, see Constraints,
section Scan ports) gave the worst endpoints::

    Startpoint: cfg_threshold_q[67]$_DFF_P_
    Endpoint: scan_out[0] (output port clocked by clk)
                              92.3   data arrival time
                             118.0   data required time
                              25.7   slack (MET)

The floorplan now spreads ``scan_out[i]`` over the north edge, one above each
chain's band, and the second run gave:

.. list-table::
   :header-rows: 1

   * - figure
     - run 1 (scan outputs together)
     - run 2 (scan outputs spread)
     - target
   * - core
     - 100.5 x 100.7 um
     - 100.5 x 100.7 um
     - near-square, 46% from synthesis
   * - utilization after repair
     - 51%
     - 51%
     -
   * - placed cells (taps left out)
     - 22,068
     - 22,133
     -
   * - SLVT
     - 1,031 (4.7%)
     - 2,515 (11.4%)
     - at most 28%
   * - WNS, TNS
     - +25.7 ps, 0 ps
     - +44.7 ps, 0 ps
     - WNS no worse than -42 ps
   * - hold worst slack, ideal clocks, no hold repair
     - not reported
     - -6.6 ps
     -
   * - C1 worst slack (896 scorer registers)
     - +44.8 ps
     - +114.0 ps
     -
   * - C2 worst slack (640 registers)
     - +59.0 ps
     - +90.6 ps
     -
   * - C3 worst slack (513 registers)
     - +161.7 ps
     - +44.7 ps
     -
   * - flops per chain
     - 422
     - 422
     - at most 400

The two runs differ by more than the pins alone explain. Repair sized cells
differently in each, so a stage's slack moves by some tens of ps from run to
run at this distance from the clock.

In run 2 the worst path is the zero check of C3, from the replace select
``u_ctrl.c3_first`` through an inverter and a buffer (30 loads), the syndrome update and
the OR tree into ``u_syndrome.zero``::

    Startpoint: u_ctrl.c3_first$_DFF_P_
    Endpoint: u_syndrome.zero$_DFF_P_
       73.5 v u_ctrl.c3_first$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
      236.0 ^ rebuffer1380/Y (BUFx2_ASAP7_75t_R)
      723.0 ^ u_syndrome.zero$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
                              44.7   slack (MET)

The worst C1 path runs from a syndrome flop through a forward rotator into a
scorer's count (657.8 ps arrival), and the worst C2 path from a scorer's level
register through the compare and a reverse rotator (685.2 ps arrival). In
run 1 the worst C1 path passed the seven AO32 stages of a forward rotator and
the scorer's full adder::

    Startpoint: u_syndrome.slices[131]$_DFF_P_
    Endpoint: g_lane[66].u_scorer.unsatisfied_q[1]$_DFF_P_
      124.0 ^ u_syndrome.slices[131]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      557.6 v _31733_/Y (AO32x2_ASAP7_75t_R)
      727.2 v g_lane[66].u_scorer.unsatisfied_q[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                              44.8   slack (MET)

Equivalence
-----------

The placed netlist of run 2, with its scan flops, repair buffers and stitched
chains, was proved equal to the RTL in about 10 s (``make equiv-engine``),
with ``scan_en`` and ``scan_mode`` held at 0 and four cycles of reset. The
checker's verdict lines are kept with the tool files (``tools/logs``).

A first job without the reset ended with no answer (exit 2), and one that
paired registers by name ended the same way, on ``bist_done``. The job now
names the reset and lets registers pair by behaviour.

Checks seen to fail
-------------------

Each check of the flow was run once on a bad input, in a scratch session on
an earlier placement of the same flow from an earlier version of the RTL,
and failed as it should::

    CHECK FAIL constraints match the design (missing.sdc): constraint query get_ports ld_nonexistent matches nothing
    CHECK FAIL every endpoint constrained: Warning: There are 4840 unconstrained endpoints.
    CHECK FAIL macros legal (6 placed): u_store.g_macro\[0\].u_sram.u_macro outside the core
    CHECK FAIL every supply pin connected: 1 open, first _20928_/VDD

The chain limit failed on the real design, as shown above.

Early sign-off
--------------

``signoff run --early`` ran twice with a scratch configuration that gives the
three partition modes. On the ``placed.def`` of run 1, without port entries,
it passed lock, the tap rule, exceptions (7 items) and constrained
(26 items), and failed sdc only because no ``[[timing.port]]`` gave the
budgets. On the ``placed.def`` of run 2, with the entries below, it ended
``SIGNOFF PARTIAL`` with lock, placement, exceptions, constrained and sdc
(29 of 29 items) passed.

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - input_ns
     - output_ns
   * - ``*`` (``driver = "BUFx4_ASAP7_75t_R"``, ``load_ff = 5``)
     - all
     - [0.0, 0.14]
     - [0.0, 0.14]
   * - ``scan_in*``, ``scan_out*``
     - ``func``, ``mbist``
     - [0.0, 0.58]
     - [0.0, 0.69]
   * - ``scan_in*``, ``scan_out*``
     - ``scan_shift``
     - [0.0, 2.25]
     - [0.0, 2.3]

Not done
--------

* The chains exceed the specification's limit, and the committed flow stops
  there until the RTL holds at most 4,000 flops.
* No clock tree was built and hold is not repaired at placement, so hold
  (-6.6 ps with ideal clocks) and the port registers' spread around the mean
  clock arrival are not judged yet.
* The timing views were written from this placement with ideal clocks, for
  the top's first placement only.
* Congestion and routing were not looked at.

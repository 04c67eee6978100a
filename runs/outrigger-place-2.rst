Top placement, setup repair
===========================

These runs added setup repair to the top's placement and held the top to its
share of every hop into and out of the partitions. Each ran the whole top
flow, from synthesis or from the floorplan, with ``make outrigger-place`` on
4 pinned threads, in under three minutes. The partition is the planning
abstract (``flow/outrigger/partition_abstract.py``) and the constraints are
the provisional ones of the run recorded as *Top placement, first run*, so
every figure here is an estimate.

Budgets at the partition pins
-----------------------------

With setup repair after legalization, the placed top met timing at SS
(+38.7 ps, run 4) while the abstract's arcs were a flop's own setup and
clock-to-output. Those arcs gave the top nearly the whole period for each
hop, which the partition does not leave it. The partition's constraints
count 120 ps for the top's part of an input hop and 100 ps for an output hop
(530 and 670 ps for the scan ports), so the abstract now states its pins at
those budgets: setup 713 ps on an input and clock-to-output 733 ps on an
output. The first run on it (run 5) missed by 251 ps, with 200 or more failing
endpoints::

    u_config_regs.cfg_iter_limit[2]  ->  u_engine0/cfg_iter_limit[2]   -251.3
    u_power_seq.eng_rst_n            ->  u_engine0/rst_n               -220.1
    u_top_mbist.read_source[2]       ->  u_top_mbist.read_record[14]   -221.5
    u_engine0/bist_done              ->  u_edge0.bist_done             -204.7

Four causes were found in the paths and mended one at a time.

* The per-engine configuration registers in ``config_regs`` drive the
  partitions' ``cfg_*`` pins. The floorplan put them in the load region of
  their partition, and the north region then took them back, because a cell
  belongs to one group only. The north region now leaves out every cell that
  is already grouped.
* The BIST registers in ``engine_edge`` face the partition's north pins. They
  now have a region of 4.32 um in the channel above each partition, and the
  north region starts above the one of ``u_engine3``.
* The clamp and register behind ``ld_req`` sit on the west side, where the pin
  is, in the load region. The register that drives ``ul_grant`` joined the
  return region.
* The late derate of 5% scaled the abstract's clock-to-output budget like a
  cell delay (733 ps became 769.6 ps), which left 38 ps for a clamp, a gate
  and a setup. The abstract now divides that budget by the derate.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS legalized (ps)
     - WNS placed (ps)
     - TNS placed (ps)
     - failing endpoints
     - SLVT
     - overflow
   * - 4
     - setup repair, abstract with flop arcs
     - -121.5
     - +38.7
     - 0
     - 0
     - 7.6%
     - 0
   * - 5
     - abstract at the port budgets
     - -296.0
     - -251.3
     - -85,525
     - 200 or more
     - 8.7%
     - 0
   * - 6
     - configuration and BIST registers by their partitions, west control pins at mid-height
     - -254.0
     - -215.9
     - -15,918
     - 200 or more
     - 15.2%
     - 0
   * - 7
     - ``ld_req`` and ``ul_grant`` registers by their pins
     - -282.1
     - -215.6
     - -13,162
     - 200 or more
     - 14.3%
     - 0
   * - 8
     - clock-to-output budget divided by the derate
     - -305.8
     - -215.2
     - -1,144
     - 39
     - 12.8%
     - 0

"Placed" is after setup repair and the second legalization. Run 8 used 53% of
the core, with 18,809 cells of the top's own after synthesis and 5,588
registers. Its global route had no overflow, 4.2% of the die above 100% of
what detailed routing can fill (tightest at x 28.5, y 159.6 um, 117%) and
666,493 um of wire. The floorplan check passed every target of the top but
the scan chains, which are not swapped or stitched in the top's flow yet.

What still fails
----------------

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst (ps)
     - cause
   * - ``u_engine0/rst_n`` to ``u_engine3/rst_n``
     - -215.2
     - one register, ``power_seq.eng_rst_n`` in the north region, drives all four partitions within a 120 ps hop
   * - ``u_power_seq.idle``
     - -140.1
     - ``st_idle`` reaches ``power_seq`` from the clamp without a return register beside the partition
   * - ``u_engine0/ld_frame_err``, ``ld_tag``, ``ld_hard``, ``ld_flag``, ``cfg_threshold``
     - -53.4
     - load hops of the south and north partitions, far from the dispatch logic
   * - ``u_ingress.stored``
     - -43.9
     - ingress control
   * - ``u_top_mbist.read_record``
     - -37.0
     - one-cycle selection among the 30 BIST logs spread over the die
   * - ``u_dispatch.request``, ``u_egress.req_q``, ``last_q``, ``valid_q``
     - -24.4
     - clamp, reset gate and setup within the 100 ps output hop

The first two need a register each beside every partition, in the RTL. The
record selection is read about 12 cycles after ``READ_SEL`` changes, so it can
take a pipeline stage, or a multicycle path with an assertion that
``read_source`` holds. The rest are within reach of the repair after the clock
tree.

Hold was not repaired. With ideal clocks the worst hold slack is -19.5 ps, on
the first stages of the ``pmc_*`` synchronizers from ports with a minimum input
delay of 0. Nothing was routed in detail, and no clock tree, IR drop or
sign-off check was run on these databases.

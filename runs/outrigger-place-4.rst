Top placement with scan and pipelined control
=============================================

These runs added the top's scan flops and chains to its flow and moved the
failing paths of run 15 (record *Top placement on the partition's abstract*)
into the RTL. Each ran ``make outrigger-place`` on 4 pinned threads with the
project's functional constraints (``flow/constraints/outrigger_func.sdc``), in
about three minutes from synthesis. The partition is its placed abstract and
slow-corner view with 12 chains, written by ``flow/ldpc_engine/views.tcl``
from the partition's placed database into a folder of the top's own build,
because the partition's published views still had 10 chains. That view rests
on typical-only SRAM models, so every figure is an estimate.

Changes to the RTL
------------------

Every change keeps the behaviour that the specification and the interface
state. Four of them move an event by one cycle within those documents: the
tag reaches the partition with the first beat and not a cycle before it, the
BIST ends a cycle later, the partitions' idle flags reach ``pmc_idle`` a cycle
later, and the sticky status in a record is sampled a cycle before the record
is loaded. The testbench passed all 12 runs of
the bench in Verilator with the changes of run 16, and again with those of
run 17, each ending with ``BENCH PASS``, with the same figures as before
(``codeword_interval_cycles`` 64.00, ``latency_overhead_cycles`` 18). The
four-state reset check of the RTL (``make xprop-rtl``) passed on the final
RTL.

.. list-table::
   :header-rows: 1

   * - path in run 15
     - worst (ps)
     - change
   * - ``u_dispatch.busy_count``
     - -135.9
     - The assignment enters the busy count a cycle later (``assigned``), and the busy flag ORs it back
       in, so that the flag equals that of the old count in every cycle. The request registers beside
       the partitions no longer reach the counter's adder in the cycle of the choice.
   * - ``u_dispatch.ld_tag``
     - -58.7
     - The tag is loaded in the cycle after the assignment, from the registered target, and so reaches
       the partition with the first load beat. The interface asks for the tag from the first beat on.
   * - ``u_top_mbist.read_record``
     - -62.3
     - The selection among the 30 logs is registered (``record_pick``) and the load is decoded a cycle
       earlier (``record_load``). The record is still loaded 12 cycles after the request is seen.
   * - BIST logs (``march_log``)
     - under -40 (run 12)
     - The 128-bit reduction of the mismatch has a cycle of its own. ``fail_bits`` follows every read
       until the registered reduction stops it, and the address is carried with the mismatch, so the
       first failing read is still logged exactly. ``march_seq`` raises ``done`` a cycle later to match.
   * - ``rst_n`` of the partitions, clamp control
     - -215 against the partition's budget (run 13)
     - ``power_seq`` keeps one register of the engine reset and one of the clamp control per partition,
       and synthesis keeps the copies. The floorplan puts each reset copy in the load region and each
       clamp copy in the return region of its partition.
   * - ``st_idle``
     - -140 against the partition's budget (run 13)
     - Each engine's idle flag passes a return register beside its partition, with an isolated engine
       counted as idle there.
   * - ``u_config_regs.cfg_limit_zero``
     - -54.9 (run 16)
     - The limit of 0 is counted a cycle after the configuration write, because the data comes
       straight from the ingress macro.
   * - ``scan_out``
     - -91.4
     - The clamps of the partition chains are separate instances (``u_scan_clamp0`` to
       ``u_scan_clamp3``) with their own copy of the clamp control (``scan_iso``), placed freely.

Scan
----

``flow/outrigger/scan_swap.tcl`` swaps all 5,796 flops for their scan twins
after the floorplan and keeps each one in its region. Run 16 showed that the
stitch script did not see a synchronizer's first stage under its escaped name
(``u_power_seq.u_pmc_sync.stage1\[0\]$_DFF_P_``), and two chains ended on one.
The pattern was corrected before run 17. From run 17 on, every chain ends off
a first stage, the 16 chains on ``clk`` hold 351 to 353 flops and the TAP chain
165, with the ``tdo`` flop last. The timed global placement gives ``scan_en``
a buffer tree of 14 levels with at most 30 loads a net (read on run 22 of the
record *Top placement, clamps kept*), and the placement script fails where the
port's net still has more than 64 loads after repair. On the grid database,
before placement, that check fails with 5,802 loads.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS legal / placed (ps)
     - TNS placed (ps)
     - failing ends
     - overflow (tracks)
     - SLVT
   * - 15
     - the last run of the earlier record
     - -625.2 / -135.9
     - -5,036
     - 121
     - 124
     - 11.0%
   * - 16
     - scan, busy count, tag, record, logs, copies, idle register
     - -451.3 / -54.9
     - -910
     - 35
     - 0
     - 7.9%
   * - 17
     - limit-zero count, scan clamps fenced in the north region
     - -567.7 / -129.0
     - -5,048
     - 106
     - 812
     - 10.6%
   * - 18
     - scan clamps free, ``record_pick`` out of the north region
     - -450.7 / -34.3
     - -239
     - 16
     - 0
     - 8.3%
   * - 19
     - as 18, setup repair with pin swaps and remapping
     - -450.7 / -22.8
     - -91
     - 8
     - 0
     - 8.9%

Runs 16, 18 and 19 placed 52,738 to 52,770 um2, 59% of the core. Hold at SS
with ideal clocks was +13.6 ps in run 16 and +13.9 ps in runs 17 to 19.

Run 17 fenced the scan clamps in the north region, by their pins, so that
only the partition's own register would drive the long wire north. The wire
from ``u_engine0`` was then buffered with weak cells in the channels and
missed by 129 ps, and ``record_pick``, still held north, missed by 114 ps::

    u_engine0/scan_out[9] (ldpc_engine)        84.1
    load_slew10062/Y (BUFx2_ASAP7_75t_SL)     137.0
    ...
    u_scan_clamp0.g_bit[9].u_and/Y            467.4
    scan_out[26] (out)                        517.0     -129.0 slack

Run 18 set both free again, and run 19 let setup repair swap pins and remap
logic, which gained 11.5 ps. Run 19 left only the chains of ``u_engine0`` and
``u_engine1`` on ``scan_out``, which run about 370 and 260 um to the north
edge. Run 19's remapping, however, replaced some clamp gates, which the
record *Top placement, clamps kept* found and mended.

Nothing was routed in detail, and no clock tree, hold repair, IR drop or
sign-off check was run on these layouts.

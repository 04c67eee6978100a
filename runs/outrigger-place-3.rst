Top placement on the partition's abstract
=========================================

These runs placed the top on the partition's own placed abstract and
slow-corner view from ``build/ldpc_engine/``, with the project's functional
constraints (``flow/constraints/outrigger_func.sdc``). Each ran the whole top
flow with ``make outrigger-place`` on 4 pinned threads, in about three
minutes. The partition's view rests on typical-only SRAM models, so every
figure is an estimate.

Runs 10 and 11
--------------

Run 10 took the partition's first abstract, 101.79 um square. Its LEF gave
obstructions on M1 to M6 of 102.708 x 102.87 um, about 1 um past the outline
on the east and north, so they reached into the row halos and the channels.
The partition's next abstract is 102.708 x 102.87 um, and its outline and
obstructions agree.

Run 10 missed setup by 289 ps (-37,349 ps in total), mostly in the BIST
record selection (``u_top_mbist.read_record``, -289.0 ps), the ingress
descriptor logic (``u_ingress.stored``, -222.1 ps), ``scan_out`` (-214.0 ps)
and the BIST logs (-196.2 ps), and overflowed the global route by 2,287
tracks, 1,712 of them on M6.

Run 11 took ``u_config_regs`` out of the north region and gave -68.3 ps.
The partition's abstract was rewritten between runs 10 and 11, so run 11
changed two things at once and decides nothing about the configuration
registers. The north region was set back to the specification's four units.

Runs 12 and 13
--------------

Run 12 is the floorplan as the specification places it, on the second
abstract. The taller partition leaves channels of 9.99 um. Timing came close,
and the route overflowed at the partitions' west edges::

    M2             1656242        144245            8.71%             1 /  0 / 88
    M4             1499588        174041           11.61%             1 /  0 / 121
    M6             1142498        120196           10.52%             1 /  0 / 421
    Total         10094051       1304414           12.92%             3 /  0 / 630
    [INFO GRT-9011] Tightest area (43.3, 344.3) (45.6, 346.6) um: 153% of what
    detailed routing can fill; 6.2% of the die is above 100%.

Of the 484 congested gcells in the report, 439 lie at x = 40 to 50 um,
along the west edges of the partitions. That is where the wires from the load regions turn
into the 362 west pins of each partition, on horizontal layers only, in the
1.08 um of row halo between the region and the partition. Run 13 moved the
load and return regions 2.16 um further from their partitions, so the wires
have free rows to turn in.

.. list-table::
   :header-rows: 1

   * - figure
     - run 12, regions at the halo
     - run 13, regions 3.24 um out
   * - WNS legalized (ps)
     - -800.2
     - -641.5
   * - WNS placed and repaired (ps)
     - -40.7
     - -94.5
   * - TNS placed and repaired (ps)
     - -1,110
     - -3,179
   * - failing endpoints
     - 77
     - 68
   * - worst hold, ideal clocks (ps)
     - +11.5
     - +11.5
   * - SLVT
     - 12.7%
     - 9.7%
   * - utilization
     - 58.3%
     - 58.2%
   * - overflow (tracks)
     - 630
     - 0
   * - die above 100%
     - 6.2%
     - 5.1%
   * - wire length (um)
     - 836,910
     - 746,083

Run 13 is kept. Its failures are only two groups:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst (ps)
     - cause
   * - ``u_top_mbist.read_record``
     - 42
     - -94.5
     - one-cycle selection among the 30 BIST logs, which stand by their macros and partitions
   * - ``scan_out``
     - 25
     - -89.0
     - ``power_seq.iso_en`` through the clamps to the scan outputs, timed in the functional mode
       against the 420 ps output delay
   * - ``u_ingress.reserved``
     - 1
     - -6.0
     - ingress control

Run 12 failed in the same two groups and, by less than 40 ps, in
``u_ingress.reserved``, the BIST logs, ``u_dispatch.ld_tag``, the ingress
macros, ``u_dispatch.busy_count`` and the sticky status counter
``u_config_regs.cfg_limit_zero``. The record selection is loaded about
12 cycles after ``READ_SEL`` changes, so it can take a pipeline stage in the
RTL, or a multicycle path with an assertion that its select holds. Whether
the scan outputs are timed through the clamps in the functional mode is a
question for the constraints.

The hops into and out of the partitions meet on the partition's own view,
including ``rst_n`` from the single ``power_seq.eng_rst_n`` register and
``st_idle`` into ``power_seq.idle``. Against the partition's port budgets
(120 ps into an input, 100 ps out of an output), as in the record *Top
placement, setup repair*, those two miss by up to 215 and 140 ps, so flat
timing must show whether the partition's inside leaves them the slack.

Run 15
------

Run 15 is a clean ``make outrigger-check`` with the scripts as they stand,
after the top's RTL (``outrigger``, ``egress``, ``axis_ingress``) and the
functional constraints had changed. Synthesis gave 18,697 cells of the top's
own. The floorplan, grid and feed points came out as in run 13.

.. list-table::
   :header-rows: 1

   * - figure
     - run 15
   * - WNS legalized / placed (ps)
     - -625.2 / -135.9
   * - TNS placed (ps)
     - -5,036 over 121 endpoints
   * - worst hold, ideal clocks (ps)
     - +11.4
   * - SLVT
     - 11.0%
   * - utilization
     - 58.3%
   * - overflow (tracks)
     - 124 (M2 22, M4 40, M6 62), tightest at x 43.3, y 229.1 um (152%)
   * - wire length (um)
     - 786,678

Its worst endpoints are ``u_dispatch.busy_count`` (-135.9 ps), ``scan_out``
(-91.4 ps), ``u_top_mbist.read_record`` (-62.3 ps), ``u_dispatch.ld_tag``
(-58.7 ps), ``u_ingress.ready_q`` (-49.1 ps), ``u_dispatch.served``
(-45.9 ps) and an ingress macro input (-37.6 ps). The overflow is again at
the partitions' west edges, smaller than in run 12. Between runs 13 and 15
both the design and the placement draw changed, so the two tell nothing
about each other.

The floorplan check passed on runs 13 and 15 for every target but the scan chains,
which the top's flow does not swap or stitch yet. Nothing was routed in
detail, and no clock tree, hold repair, IR drop or sign-off check was run.

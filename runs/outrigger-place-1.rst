Top placement, first run
========================

The first placement of the top, from synthesis to a global route of the
placed cells, on the planning abstract of the partition and on provisional
constraints (clocks, uncertainty, 5% derates and the specification's port
delays, written for this run because the top's constraint files did not exist
yet). Those constraints stayed in the build folder and are not part of the
project, so this run and those of the record *Top placement, setup repair*
can be repeated only with the project's own constraints. It ran with
``make outrigger-place`` on 4 pinned threads. Synthesis gave
19,016 cells of the top's own (5,586 registers) beside the four partitions and
six macros. The whole flow took about two minutes.

Placement was legal and the partitions, macros and regions stood where the
floorplan put them. The global route overflowed at the north-west corner of
``u_engine3``::

    M3             2240457        413474           18.45%             0 / 12 / 726
    M5             1803114        318152           17.64%             0 / 10 / 696
    M7             2186009        320222           14.65%             0 /  3 / 711
    Total         11019384       1410104           12.80%            18 / 25 / 2835
    [INFO GRT-9011] Tightest area (46.7, 433.2) (49.0, 435.5) um: 432% of what
    detailed routing can fill; 5.5% of the die is above 100%.

The congested cells (x 0 to 50 um, y 400 to 440 um) are where the west region
turns into the north region. The north fence held all of ``top_mbist``,
including the six BIST logs, and each log compares the whole read word of its
macro. The 512 read bits of the ingress macros and the 128 of the egress
macros therefore ran from the macros to the north region, and the ingress
bits all passed the corner beside ``u_engine3``. The worst setup path was in
such a log as well (``u_top_mbist.g_ingress_log[0].u_log.mismatch[19]`` to
``fail_bits[23]``, -65.8 ps), with a 20 fF wire behind the mismatch register.

The fix was to leave the logs (``g_ingress_log`` and ``g_egress_log``) out of
the north region, so that each is placed by its macro and only its
137-bit record travels north.

.. list-table::
   :header-rows: 1

   * - figure
     - logs in the north region
     - logs by their macros
   * - cells in the north region
     - 2,142
     - 810
   * - global route overflow (tracks)
     - 2,835
     - 0
   * - share of the die above 100%
     - 5.5%
     - 2.9%
   * - wire length (um)
     - 893,137
     - 731,759
   * - worst setup slack, legalized, before setup repair (ps)
     - -65.8
     - -121.5
   * - total negative slack, legalized, before setup repair (ps)
     - -1,175
     - -17,453

Slack before setup repair grew worse with the logs by their macros, because a
log then spreads along the 84 um edge of its macro. Its first-failure capture
reduces 128 mismatch bits and fans the enable back out to 128 registers in
one cycle, which is 12 levels of logic and two wires along the macro. The
setup repair of the following runs closes these paths. A register on the
reduced flag inside ``march_log`` would remove them at the source.

Nothing here was routed in detail, and no hold, clock tree or power figure
was taken.

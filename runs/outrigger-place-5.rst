Top placement, clamps kept
==========================

These runs made the flow of run 19 (record *Top placement with scan and
pipelined control*) keep the clamp gates, which the UPF names as the
isolation cells. Each is a clean ``make outrigger-check`` into an empty
folder, on 4 pinned threads, with the partition's placed abstract and
slow-corner view of 12 chains and the project's functional constraints. The
partition's view rests on typical-only SRAM models, so every figure is an
estimate.

Cause
-----

Run 20 repeated run 19 from a clean folder and gave the same timing
(-22.79 ps), but the floorplan check failed on the partition chains::

    FAIL scan chains: scan_in[20] reaches no scan output after 0 flops; ...

Setup repair had swapped the inputs of some clamp gates and remapped others
into new cells (``remap11785``, an ``AND2x4``). Only 937 of the 980 clamp
cells (``u_clamp*`` and ``u_scan_clamp*``) were left in ``placed.v``.

Run 21 marked the clamp cells ``dont_touch``. The repair then left their
output nets alone too, so the scan clamps drove the long wires to the north
edge unbuffered::

    u_scan_clamp0.g_bit[4].u_and/Y (AND2x2_ASAP7_75t_R)   30.0 fF  246.2 ps slew
    scan_out[21] (out)                                    450.3     -62.3 slack

Fix
---

Run 22 drops the mark and runs setup repair with ``-skip_remap``, so gates
keep their cells and names while pins may still be swapped and cells sized
or changed in threshold. The placement script now counts the clamp cells at
the end and fails unless all 980 are there. That count gives 937 on the
netlist of run 20. The floorplan check follows the chain through either input
of a clamp.

.. list-table::
   :header-rows: 1

   * - figure
     - run 20
     - run 21
     - run 22
   * - setup repair
     - pin swaps and remapping
     - clamps ``dont_touch``
     - pin swaps, no remapping
   * - WNS legal / placed (ps)
     - -450.7 / -22.8
     - -795.3 / -62.3
     - -450.7 / -20.7
   * - TNS placed (ps)
     - -91
     - -685
     - -92
   * - failing endpoints
     - 8
     - 29
     - 8
   * - worst hold, ideal clocks (ps)
     - +13.9
     - +13.9
     - +13.9
   * - clamp cells kept
     - 937 of 980
     - 980
     - 980
   * - overflow (tracks)
     - 0
     - 0
     - 0
   * - floorplan check
     - fails on the partition chains
     - passes
     - passes

Run 22
------

Run 22 is the state of the flow. Synthesis gave 18,869 cells of the top's own
and 5,798 registers.

.. list-table::
   :header-rows: 1

   * - figure
     - run 22
   * - WNS legalized / placed at SS (ps)
     - -450.7 / -20.7 (``scan_out[26]``), within 5% of the period
   * - TNS placed (ps)
     - -91.9 over 8 endpoints, all ``scan_out`` of ``u_engine0`` and ``u_engine1``
   * - worst hold, ideal clocks (ps)
     - +13.9
   * - area, placed
     - 52,764 um2, 59% of the core
   * - SLVT
     - 7.1% (LVT 3,730, RVT 28,516, SLVT 2,466)
   * - global route
     - no overflow, 763,015 um of wire, 4.7% of the die above 100%, tightest at x 43.3, y 231.4 um (133%)
   * - scan chains
     - 16 on ``clk`` of 338 to 353 flops, the TAP chain of 165, 48 passed through
   * - floorplan check
     - every target passes

The remaining misses are the partition chains of ``u_engine0`` (up to
-20.7 ps) and ``u_engine1`` (up to -8.6 ps) to ``scan_out``. They start at the
partition's own chain register (78 ps to its pin in the abstract) and cross
about 370 um to the north edge through the clamp::

    u_engine0/scan_out[9] (ldpc_engine)       78.5
    ... 5 buffers in the channels             249.0
    clamp gate                                288.7
    ... 3 buffers                             390.6
    scan_out[26] (out)                        410.8     -20.7 slack

Read with parasitics from a global route of the same placement (the
placement estimate is what the table gives), run 22 misses by 70.7 ps
(-1,296 ps in total). The long scan wires then lie on the upper layers and
meet, and the worst ends are local logic::

    u_top_mbist.record_pick[29]                  -70.7
    u_ingress.g_macro[0].u_ram.u_macro/ce_in     -62.9
    u_ingress.reserved[8]                        -58.7
    u_dispatch.beat_a                            -56.9
    u_dispatch.target[1]                         -50.5

The record selection starts at ``read_source`` in the north region, whose
decode fans out across the die before the 30-way selection comes back to
``record_pick``. The dispatch paths start at the request registers beside
each partition and end at the FIFO read and the start of a load.

Run 23
------

Run 23 registered the decoded source as one flag per log, to take the
decoder out of the selection. It added 11 registers, and the placement came
out far worse: -74.5 ps placed (``scan_out`` of ``u_engine0`` and
``record_pick``), -1,294 ps in total and 811 tracks of overflow. The change
was taken back. Runs 20 and 22 show that the flow repeats a result exactly
from the same netlist, but a change of a few cells moves the placement by
tens of picoseconds and can bring back the overflow at the partitions' west
edges, so a single run of a changed netlist decides little.

Run 24 repeated run 22 from an empty folder with the RTL and scripts as they
stand after run 23 was taken back. Its ``placed.v`` and ``scan_chains.txt``
are identical to those of run 22, and so are its figures.

The scan shift simulation (``make scan-shift-top``) shifted a pattern through
all 65 chains of run 22's placed netlist, with the partition's placed netlist
and its chain list, and printed ``SCAN SHIFT PASS``.

Not done: no detailed route, clock tree, hold repair, IR drop or sign-off
check on this layout, and no equivalence proof of the placed top.

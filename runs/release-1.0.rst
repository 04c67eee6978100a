Release 1.0: runs 20 to 22
==========================

Release 1.0 is commit ``ec92b7f``. Run 22 built it from a clean clone of
that commit, with ``signoff`` 1.6d, on 10 cores of a 15-core machine::

    make THREADS=8 CPUS=0-9 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release signoff
    make THREADS=8 CPUS=0-9 RUN_NAME=release-1.0 handoff

The clone sat beside the locked limits, so the sign-off's ``lock`` check
compared them. Both commands ran in one shell, from 14:35:05 to 15:31:54 UTC
(57 minutes). The layout stages of both levels took 11.5 minutes, and the two
sign-offs and the project checks 2,721 s (``build/signoff-logs/summary.txt``).

The commits on main after ``ec92b7f`` change documents only: the mutant
record in the testbench document, the integration notes, the README and these
run records.

Runs before it
--------------

Run 19, in a clean clone of ``53e872f``, was cut off when its machine was shut
down during the top's sign-off, after the partition's had passed, and left no
record. Run 20, in a clean clone of ``ee8ff89``, gave SIGNOFF PASS at both
levels and passed every project check, in 62 minutes. Its partition
sign-off, however, ran the testbench group ``+test=limit,...`` only as
``+test=limit``, because the partition's design file had not been given the
group's other eight tests (``mixed``, ``queued``, ``reconfig``, ``drain``,
``bist_busy``, ``firm``, ``cancel`` and ``window``). Commit ``f08f0e2`` gave
them to it, and its mutant draw then caught 29 of 30 and 17 of 20, against 27
and 16 in run 20. Run 21, in a clean clone of ``f08f0e2``, failed the
partition's ``record`` check alone, since the new runs print 22 latency
figures that ``runs/signoff.csv`` did not hold for the partition. Commit
``ec92b7f`` recorded them (``signoff run signoff/ldpc_engine.toml --only
bench --record`` in a clean clone), and run 21 was stopped during the top's
sign-off. The layout of runs 20 to 22 is the same: each second ECO round
delayed the same four register clocks and swapped the same 46 cells, and the
flow's and the sign-off's timing figures are equal.

Verdicts
--------

The summary that ``make signoff`` wrote::

    commit ec92b7faed21f9f1d3c3ca438f71ce0022278b4b
    started 2026-12-25T14:46:32Z with --release
    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS outrigger: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    check engine-check passed
    check outrigger-check passed
    check clock-check-top passed
    check scan-shift-engine passed
    check scan-shift-top passed
    check xprop-rtl passed
    check xprop-engine passed
    check xprop-top passed
    check power-off-rtl passed
    check power-off-top passed
    check power-off-bad-cases passed
    check netlist-bench-top passed
    check vt-share-engine passed
    check vt-share-top passed
    check bump-check passed
    check flat-timing passed
    sign-off and checks took 2721 s

The worst timing items of each sign-off::

    ldpc_engine output_setup/func/SS  0.037177 ns, u_syndrome.slices[230]$_DFF_P_/QN to scan_out[10]
    ldpc_engine hold/func/FF          0.005812 ns, g_lane[93].u_scorer.level_q[0]$_DFF_P_/QN to g_lane[77].u_scorer.unsatisfied_q[1]$_DFF_P_/SI
    outrigger   setup/func/SS         0.017221 ns, u_top_mbist.bist_run$_SDFFE_PP0P_/QN to u_ingress.g_macro[0].u_ram.u_macro/wd_in[40]
    outrigger   hold/func/FF          0.014315 ns, u_ingress.desc_config[2]$_DFFE_PP_/QN to u_ingress.desc_config[15]$_DFFE_PP_/SI

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``ldpc_engine``
     - ``outrigger``
   * - setup slack at SS (ps)
     - +37.2
     - +17.2
   * - hold slack at FF (ps)
     - +5.8
     - +14.3
   * - clock latency at SS, skew, port skew (ps)
     - 178.6, 19.3, 12.0
     - 470.6, 42.6, 24.7
   * - die (um)
     - 102.708 x 102.870 (10,565.6 um2, goal at most 10,566)
     - 190 x 480 (91,200 um2, goal at most 91,200)
   * - cells synthesized, placed
     - 20,029, 24,352
     - 22,588 of its own, 46,510; 102,625 over both levels synthesized
   * - cell area, utilization
     - 3,571.9 um2, 52.7%
     - 6,448.9 um2, 61.5% with the macros
   * - wire length, vias, router violations
     - 190,921 um, 257,149, 0
     - 862,719 um, 565,624, 0
   * - DRC violations
     - 0
     - 0
   * - power, test=workload at TT
     - 59.96 mW
     - 306.99 mW (279.6 mW in macros and partitions)
   * - static IR drop
     - 0.40% (2.79 mV)
     - 1.31% VDD, 1.54% VDD_DEC, 1.50% VSS
   * - codeword interval at limit 3 and at limit 10 (cycles)
     - 64, 64
     - 64, 64
   * - latency overhead (cycles)
     - 20
     - 20
   * - lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, over all modules and in control
     - 29 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - crossings, exceptions
     - 0, 7
     - 159, 22 (10 multicycles)

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result in run 22
   * - ``engine-check``, ``outrigger-check``
     - floorplans pass: partition 50.6% of its core with 6 macros and 625 pins, top 59.8% with 10 macros, channels 11.61 um, 581 pins
   * - ``clock-check-top``
     - port registers within 24.8 ps of the mean at SS (target 30), clock slew at most 52.5 ps (limit 60)
   * - ``scan-shift-engine``, ``scan-shift-top``
     - 12 of 12 and 69 of 69 chains shift on the final netlists
   * - ``xprop-rtl``, ``xprop-engine``, ``xprop-top``
     - pass
   * - ``power-off-rtl``, ``power-off-top``, ``power-off-bad-cases``
     - pass on the RTL and on the final netlists, and the open-clamp case fails as it must
   * - ``netlist-bench-top``
     - ``test=jtag``, ``test=bist`` and ``test=bist_fault`` pass on the final netlists, 3 of 3
   * - ``vt-share-engine``, ``vt-share-top``
     - SLVT 20.9% and 23.1% of the cells (limit 28%)
   * - ``bump-check``
     - 40 bumps: 12 VDD, 8 VDD_DEC, 20 VSS, 2,220 feed points
   * - ``flat-timing``
     - setup +25.1 ps at SS, hold +6.0 ps at FF, in every mode

Hand-off set
------------

``make handoff`` wrote 37 files (730,820,168 bytes) and
``build/handoff/manifest.txt``, which names the run ``release-1.0`` and the
commit ``ec92b7f`` with no uncommitted change, and ended with ``MANIFEST
PASS``. Against run 20's set, every file has the same size and checksum
except the two GDS files, whose sizes are equal, and the two power-off
records, which name their commit and start time. The SPEF files of the three corners have the same size and differ only
in their header, because the kit has one set of extraction rules for every
corner.

Four-state power-off run
------------------------

The power-off run on the final netlists of both levels, the partition's in
every copy, wrote one record for each case (``build/handoff/power_off/``).
Both ended with ``verdict: PASS``: every top output known, every codeword
delivered once and correct after the restore.

The phases of the ``workload`` case (48 codewords, sent twice), in cycles of
``clk``:

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
     - beats taken
     - codewords out
   * - ``rst_n`` released to ``pmc_down_ack`` low
     - 120
     - 0
     - 0
   * - traffic before ``pmc_down_req``
     - 325
     - 324
     - 1
   * - ``pmc_down_req`` to ``pmc_down_ack``
     - 342
     - 342
     - 5
   * - ``pmc_down_ack`` to the rail off
     - 3
     - 3
     - 0
   * - rail off
     - 401
     - 228
     - 0
   * - rail on to ``pmc_down_ack`` low
     - 33
     - 0
     - 0
   * - traffic after the restore, to the last codeword out
     - 6,005
     - 5,250
     - 90
   * - idle after the last codeword
     - 40
     - 0
     - 0

It sent 96 codewords and received 96, none lost, with no unknown sample on
any top output. The ``basic`` case (8 codewords, sent twice) sent and
received 16, with the rail off for 401 cycles while the ingress took 385
beats and stalled 13 cycles.

What this run does not show
---------------------------

* The netlist testbench runs start from one random register state (seed 1),
  not from unknown.
* The FIFO and column store macros have typical-only timing views, so every
  figure near a macro is an estimate, and the merged GDS holds them as empty
  cells.
* The power-off run has no delays, powers down once and leaves the top's own
  scan outputs unchecked. The scan check shifts only.
* The power-off records are reused when their inputs' checksums match, which
  do not cover the simulator or the kit's cell models.

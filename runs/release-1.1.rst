Release 1.1: runs 27 and 28
===========================

Release 1.1 is commit ``1771de8``. It adds spare cells at both levels for
metal-only changes (Top floorplan, section Spare cells), keeps each level's
routed DEF and spare list in the hand-off set, and shows scan capture on the
final netlists (Netlist checks, section Scan capture). Run 27 built it from a
clean clone of that commit, with ``signoff`` 1.6d, on 10 cores of a 15-core
machine::

    make THREADS=8 CPUS=0-9 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release signoff
    make THREADS=8 CPUS=0-9 RUN_NAME=release-1.1 handoff

The clone sat beside the locked limits, so the sign-off's ``lock`` check
compared them. Both commands ran in one shell, from 20:29:08 to 21:34:21 UTC
(65 minutes). The layout stages of both levels took 15 minutes, and the two
sign-offs and the project checks 3,021 s (``build/signoff-logs/summary.txt``);
the hand-off reused the power-off records that the sign-off's checks had
just written. Run 28, the rebuild below, ran at the same time on the other
five cores.

The commits on main after ``1771de8`` change documents and run records only:
the README, the documents in ``doc/`` and the records in ``runs/``.

Verdicts
--------

The summary that ``make signoff`` wrote::

    commit 1771de83b3263a77663b67d4b707bd068a254b3b
    started 2026-12-25T20:43:58Z with --release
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
    check spare-check-engine passed
    check spare-check-top passed
    check scan-capture-engine passed
    check scan-capture-top passed
    sign-off and checks took 3021 s

Both levels passed ``record`` against the figures of run 26
(``runs/signoff.csv``), ``lock`` against the locked limits, and ``equiv``
and ``rtl`` with the spare cells in the final netlists and no entry for
them. ``frozen`` is not applicable, since no start database is named for a
release; it is the check for a later metal-only change (Integration notes,
section Metal-only changes).

Spare cells
-----------

``make spare-check-engine`` and ``make spare-check-top`` on the final DEFs::

    check_spares: ldpc_engine: 47 groups (24 base, 23 dense) of 611 cells
    check_spares: ldpc_engine: spare area 71.267 um2, 0.899% of 7925.6 um2 of standard cells, 1.949% of 3657.3 um2 without fill (4190.7 um2), tap (77.6 um2) and decap (0.0 um2) cells
    check_spares: ldpc_engine: largest distance from a row to the nearest group centre 44.010 um, at (1.080, 57.645) um in row ROW_209_1, to group 18
    check_spares: outrigger: 68 groups (26 base, 42 dense) of 952 cells
    check_spares: outrigger: spare area 128.887 um2, 0.354% of 36418.1 um2 of standard cells, 1.956% of 6589.0 um2 without fill (29589.3 um2), tap (239.7 um2) and decap (0.0 um2) cells
    check_spares: outrigger: largest distance from a row to the nearest group centre 64.719 um, at (95.121, 348.705) um in row ROW_1287_2, to group 61

.. list-table::
   :header-rows: 1

   * - cell
     - partition
     - top
   * - ``INVx2_ASAP7_75t_SL``
     - 94
     - 136
   * - ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI22x1``, ``AO22x1``, ``AO32x1``, ``BUFx4`` (SL)
     - 47 each
     - 68 each
   * - ``XOR2x2_ASAP7_75t_SL`` (partition), ``XNOR2x1_ASAP7_75t_SL`` (top)
     - 47
     - 68
   * - ``SDFHx1_ASAP7_75t_SL``
     - 47
     - 136
   * - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - 47 each
     - 68 each
   * - all
     - 611
     - 952

Every spare is present with its cell, place and orientation, fixed, tied
only to its group's tie-low net, with its outputs open, on no clock tree and
in no chain. The largest distances lie at the west core edge beside the y
pair's pin channel in the partition and in a channel row between
``u_engine2`` and ``u_engine3`` in the top, both rows that the plan keeps
free of spares.

Scan capture
------------

From ``record.txt`` of ``make scan-capture-engine`` and ``make
scan-capture-top`` on the final netlists:

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top with its partitions
   * - loads (random, directed, for clock-gate enables; seed 1)
     - 68 (64, 2, 2)
     - 70 (64, 2, 4)
   * - chain flops; spare flops left out
     - 3,843 in 12 chains; 47
     - 22,209 in 69 chains; 324
   * - bits compared
     - 234,688
     - 1,416,483
   * - bits masked as macro read data, as unknown from another source
     - 26,636, 0
     - 138,077, 0
   * - bits not observed (the flop ahead of ``tdo``)
     - 0
     - 70
   * - mismatches
     - 0
     - 0
   * - flops never seen to capture both 0 and 1
     - 6 of 3,843
     - 687 of 22,044 on ``clk`` (640 of them the March logs' failure registers)
   * - clock gates seen with their enable at 0 and at 1
     - 8 of 8
     - 32 of 32
   * - run time
     - 7 s
     - 82 s

The 165 flops on ``tck`` hold their loaded values through the capture edge
and are compared at them. The watched clamp controls (``engine_iso``,
``iso_en``, ``scan_iso``) were loaded both ways, from 28 to 42 times each. The
flop figure is a toggle figure of the capture logic, not a stuck-at fault
coverage: no fault simulation was run. The bad case of the check (one flop's
data input moved to its neighbour's) failed with 35 mismatches at the moved
flop in CI on this commit.

Hand-off set and rebuild
------------------------

``make handoff`` wrote 41 files of 942,815,959 bytes and ``manifest.txt``
(run ``release-1.1``, commit ``1771de8``, no uncommitted change,
``MANIFEST PASS``). Beside release 1.0's 37 files it holds the routed DEF
and the spare list of each level. The power-off records of the final
netlists passed: 96 of 96 and 16 of 16 codewords delivered, no top output
unknown.

Run 28 built the same commit from a second clean clone at the same thread
count, on the machine's other five cores (``make THREADS=8 CPUS=10-14
RUN_NAME=release-1.1-rebuild handoff``, 20:29:09 to 20:45:51 UTC). Its
manifest was compared with the release's file by file::

    diff <(awk 'length($2)==64 {print $3, $2, $1}' rel11/build/handoff/manifest.txt | sort) \
         <(awk 'length($2)==64 {print $3, $2, $1}' rel11b/build/handoff/manifest.txt | sort)

39 of the 41 files have the same sha256, every GDS, DEF, LEF, Liberty,
SPEF, netlist, SDC, UPF and spare list among them:

.. list-table::
   :header-rows: 1

   * - file
     - sha256 in both manifests
   * - ``ldpc_engine/ldpc_engine.def``
     - ``ff82a08c23276999f0b575909e6f10a49c35d983025df0267a7fe280cad594a2``
   * - ``ldpc_engine/ldpc_engine.gds``
     - ``414a3b38766cce9b84514da45cc95bea98ccb1704617acec28e7c0d3f88b4723``
   * - ``ldpc_engine/ldpc_engine.v``
     - ``0d943089a2da3a98d0fd6111f3a974f419736df5590bac1cedd36f16866a166f``
   * - ``outrigger/outrigger.def``
     - ``6880bbe508fe680a9220a74174a41521adbadff383b796f16a607037c4ee9b04``
   * - ``outrigger/outrigger.gds``
     - ``972258214050c45a87cf25d96ee3edd2a32f5ab0f5706a9ade9f703143d53792``
   * - ``outrigger/outrigger.v``
     - ``597a19e02f1980e44225ca0185fd254d323fa2296d61092f21d33e60eb557795``

The two that differ are the power-off records, ``power_off/basic.txt`` and
``power_off/workload.txt``. They are run records, not views: each names the
time it started, the simulation's duration, the simulator's command line
with its CPU list and build folder, and the paths of the sources it
simulated, whose sha256 are the same in both. With those lines set aside the
records are equal. The GDS files compare equal because the merge writes no
time stamps since this release; in release 1.0 they held the time of the
merge.

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 22)
     - release 1.1 (run 27)
   * - partition setup at SS, hold at FF (sign-off, ps)
     - +37.2, +5.8
     - +26.9, +8.9
   * - top setup at SS, hold at FF (sign-off, ps)
     - +17.2, +14.3
     - +16.7, +13.9
   * - flat setup at SS, hold at FF (ps)
     - +25.1, +6.0
     - +8.8, +4.3
   * - port registers about the mean, worst tree slew at SS (final stage, ps)
     - 24.8, 52.5
     - 23.1, 50.5
   * - cells placed, partition and top (spares)
     - 24,352 and 46,510
     - 25,077 (611) and 47,474 (952)
   * - SLVT share, partition and top
     - 20.9% and 23.1%
     - 6.8% and 27.2%
   * - static IR drop, partition; top ``VDD``, ``VDD_DEC``, ``VSS``
     - 0.40%; 1.31%, 1.54%, 1.50%
     - 0.50%; 1.36%, 1.53%, 1.49%
   * - power at TT, top and partition (mW)
     - 307.0 and 60.0
     - 306.6 and 59.7
   * - mutants caught, partition and top
     - 29 of 30, 17 of 20; 28 of 30, 17 of 20
     - 29 of 30, 17 of 20; 28 of 30, 17 of 20

The top's setup and hold lie within 0.5 ps of release 1.0. The partition's
setup is 10.3 ps less and the flat setup 16.3 ps less; their causes are
named in the record *Spare cells at both levels* (section Results): the
partition's worst path is the functional budget from ``scan_in[3]`` into the
first flop of its chain, which holds the hold padding that the scan input's
minimum delay asks for at FF, and the flat worst path runs from
``m_axis_tready`` into egress FIFO macro 0's write enable, whose clock comes
89 ps before the port's. The layout of run 27 equals that of run 26, whose
sign-off recorded ``runs/signoff.csv``.

Not checked
-----------

* The rebuild ran on the same machine and tool versions; a build on another
  machine or with another thread count was not compared.
* The capture check masks the bits that take macro read data, compares no
  primary output and gives no capture edge to ``tck``, and no fault
  simulation was run (Netlist checks, section Scan capture).
* No metal-only change was made, so the ``frozen`` check has not yet run on
  a change from these databases.
* The open points of release 1.0 stand: typical-only macro views, no antenna
  rules in the kit, random start states of the netlist testbench runs, the
  power-off run without delays, and the mutants that survive the draw
  (Integration notes, section Known limitations and open rows).

Release 1.2: runs 29 to 31
==========================

Release 1.2 is a metal-only change of the top on release 1.1's routed
databases. It adds the undecoded count (a saturating 8-bit count of
codewords whose result is undecoded, read in sticky status bits 23:16) and
raises the IDCODE to version 2 (``0x20DEC001``), as the interface document
specifies (sections Sticky status and JTAG). The partition is release 1.1's.
Release 1.2 is commit ``28d9f77``. Run 31 built it from a clean clone of
that commit, beside the locked limits, with ``signoff`` 1.6d, on 10 cores of
a 15-core machine::

    make THREADS=8 CPUS=0-9 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release signoff
    make THREADS=8 CPUS=0-9 RUN_NAME=release-1.2 handoff

Both commands ran in one shell, from 01:59:15 to 03:10:15 UTC (71
minutes). The rebuild of release 1.1 took 13 minutes and passed its sum
check at 02:12:39, the 1.2 synthesis, the change stage, the final stage, the
GDS and the views 4 more, and the two sign-offs and the project checks
3,155 s (``build/signoff-logs/summary.txt``). The commits on main after
``28d9f77`` change documents and run records only.

Run 29 is the development of the change stage in the working tree, on the
same rebuilt base, with ``THREADS=8`` on CPUs 0 to 7. Its trials are below.

The change
----------

``make metal-eco-scope`` compares the release 1.1 and release 1.2
synthesized netlists register by register, by their next states over 8,192
random register states in functional mode (``scan_en`` and ``scan_mode`` at
0). Run 31::

    eco_nets: registers: 6837 in the first, 6846 in the second, 6837 in both
    eco_nets: only in the first: 0
    eco_nets: only in the second: 9
    eco_nets: next state differs: 10

The nine new registers are ``u_egress.undecoded_last`` and
``u_egress.undecoded_count[7:0]``. The ten altered ones are the BIST record
registers ``u_top_mbist.record_pick[23:16]``, which take the count when the
sticky status is read, and ``u_jtag_tap.dr_shift[28]`` and ``[29]``, which
capture the IDCODE version. The patch was built to that list, one block of
``flow/outrigger/metal_eco.tcl`` for each function, from nets that release
1.1 already has:

.. list-table::
   :header-rows: 1

   * - function
     - taken from release 1.1
     - built from spares
   * - last beat of an undecoded result (``undecoded_last``, next state)
     - each engine's ``unload_done`` complement, found by function near its
       return registers, and the return registers' decoded bit
       (``status_q[8e+4]``, its ``QN``)
     - 4 inverters, 2 AO22 for the engine pairs, 3 buffers repeating the
       pairs' wires up the east side, an AO22 with the reset, and the flop
   * - count bits, increment and saturation
     - the synchronized reset in both polarities, found by function near the
       north-east corner
     - 8 flops, a saturation tree (4 NOR, 2 NAND, 1 NOR), a hold OR with the
       event, a prefix tree of the lower zeros (8 OR), 7 hold OR, 8 XNOR, 8
       NOR with the reset
   * - record bits 23:16
     - the read source register ``u_top_mbist.read_source[3:0]`` (``QN``)
       and the old data net of each ``record_pick`` bit
     - a sticky-source decode (2 inverters, a NOR, an AND3 on an AO32), 8
       count copies (buffers), 8 NOR and 8 OR
   * - IDCODE bits 28 and 29
     - IDCODE capture (Capture-DR with IDCODE in the instruction register)
       complement, found by function, and the old data nets of both bits
     - an AND for bit 28, an inverter and an OR for bit 29
   * - clock, scan enable and scan input of the nine flops
     - the leaf net and the ``SE`` net of the nearest register on ``clk``;
       chain 14 between ``u_config_regs.cfg_limit_zero[4]`` and ``[2]``
     - none

The count's event comes from the return registers beside the partitions,
so no new load joins ``m_axis_tready`` or any other port net; the port with
the smallest flat margin in release 1.1, ``m_axis_tready`` into egress
macro 0's write enable, keeps its wiring.

An OR or AND is an AO22 or AO32 with its group's tie cells on the spare
inputs, a NOR can be an AOI21 or OAI22. Each gate took the nearest free
spare of a suitable cell. The nine flops were spliced into chain 14 in a
nearest-neighbour walk from the count point (33.6 um of extra hop length),
which now holds 343 flops.

Spares used
-----------

103 of the top's 952 spares: 80 gates, 9 flops and 14 tie-high cells, in 22
groups. ``flow/outrigger/spares_used.txt`` lists each with every pin's net.
By group (from that list):

.. list-table::
   :header-rows: 1

   * - group
     - cells used
     - functions
   * - 9
     - INVx2
     - ``unload_done_1``
   * - 13
     - BUFx4
     - ``undecoded_pair_0_repeater_2``
   * - 16
     - INVx2
     - ``unload_done_3``
   * - 19
     - AO22x1, AO32x1, TIEHIx1
     - ``record_next_22``, ``record_next_23``
   * - 20
     - AO22x1, AO32x1, BUFx4, NOR2x1, SDFHx1, TIEHIx1, XNOR2x1
     - ``count_full``, ``count_keep_5``, ``undecoded_last_d``, ``count_hold_0``, ``count_copy_5``, ``u_egress.undecoded_last``
   * - 21
     - AO22x1, AO32x1, AOI21x1, INVx2, NOR2x1, TIEHIx1
     - ``idcode_capture``, ``record_count_18``, ``record_count_19``, ``record_next_16``, ``record_next_17``
   * - 22
     - AO22x1, AO32x1, AOI21x1, 2 x INVx2, NOR2x1, OAI22x1, TIEHIx1
     - ``sticky_off``, ``sticky_source_0``, ``sticky_source_21``, ``record_count_16``, ``record_count_17``, ``count_hold_3``, ``sticky_selected``
   * - 23
     - AO22x1, AO32x1, AOI21x1, BUFx4, NOR2x1, TIEHIx1, XNOR2x1
     - ``record_count_20``, ``record_count_23``, ``count_keep_3``, ``count_zero_4``, ``count_hold_2``, ``count_copy_3``
   * - 24
     - AO22x1, AO32x1, AOI21x1, BUFx4, NAND2x1, NOR2x1, OAI22x1, 2 x SDFHx1, TIEHIx1, XNOR2x1
     - ``count_not_low_ones``, ``count_ones_23``, ``count_next_2``, ``count_next_3``, ``count_keep_2``, ``count_zero_3``, ``count_zero_23``, ``count_copy_2``, ``u_egress.undecoded_count[3]``, ``u_egress.undecoded_count[2]``
   * - 25
     - AO22x1, AO32x1, AOI21x1, BUFx4, NOR2x1, OAI22x1, 2 x SDFHx1, TIEHIx1, XNOR2x1
     - ``count_ones_01``, ``count_next_0``, ``count_next_1``, ``count_keep_0``, ``count_zero_2``, ``count_hold_1``, ``count_copy_0``, ``u_egress.undecoded_count[0]``, ``u_egress.undecoded_count[1]``
   * - 33
     - INVx2
     - ``unload_done_2``
   * - 34
     - AO22x1
     - ``idcode_bit_28``
   * - 35
     - AO22x1, AO32x1, NOR2x1, TIEHIx1
     - ``record_count_21``, ``record_next_18``, ``record_next_20``
   * - 39
     - INVx2
     - ``unload_done_0``
   * - 40
     - AO22x1, AO32x1, BUFx4, TIEHIx1, XNOR2x1
     - ``count_keep_7``, ``count_hold_5``, ``count_hold_7``, ``count_copy_7``
   * - 41
     - AO22x1, AO32x1, AOI21x1, BUFx4, NAND2x1, NOR2x1, OAI22x1, 2 x SDFHx1, TIEHIx1, XNOR2x1
     - ``count_not_high_ones``, ``count_ones_45``, ``count_next_5``, ``count_next_7``, ``count_keep_4``, ``count_zero_45``, ``count_zero_6``, ``count_copy_4``, ``u_egress.undecoded_count[5]``, ``u_egress.undecoded_count[7]``
   * - 53
     - AO22x1, TIEHIx1
     - ``idcode_bit_29``
   * - 54
     - AO22x1, AO32x1, NOR2x1, TIEHIx1
     - ``record_count_22``, ``record_next_19``, ``record_next_21``
   * - 57
     - AO22x1, BUFx4
     - ``undecoded_pair_0``, ``undecoded_pair_0_repeater_1``
   * - 59
     - AO22x1, AO32x1, BUFx4, TIEHIx1, XNOR2x1
     - ``count_keep_6``, ``count_hold_4``, ``count_hold_6``, ``count_copy_6``
   * - 60
     - AO22x1, AO32x1, AOI21x1, BUFx4, NOR2x1, OAI22x1, 2 x SDFHx1, TIEHIx1, XNOR2x1
     - ``count_ones_67``, ``count_next_4``, ``count_next_6``, ``count_keep_1``, ``count_zero_5``, ``count_zero_7``, ``count_copy_1``, ``u_egress.undecoded_count[4]``, ``u_egress.undecoded_count[6]``
   * - 62
     - AO22x1, BUFx4
     - ``undecoded_pair_1``, ``undecoded_pair_1_repeater_1``

Trials
------

.. list-table::
   :header-rows: 1

   * - trial (run 29)
     - patch
     - change stage, setup / hold (ps)
     - what failed
   * - 1
     - hold terms rippled through eight groups; the last beat from NOR gates
       on the return registers' outputs
     - -105.2 / +14.5
     - count bit 7: 13 cells from a count flop (154 ps into 23.5 fF, the
       wire west to the record included) to the next flop
   * - 2
     - prefix tree of the lower zeros; a buffer for each count bit's wire
       to the record
     - +25.1 / +14.5
     - ``engines_off``: ``u_egress.valid_q[0]`` to egress macro 1's
       ``wdata_in[18]`` lost 3.4 ps from the stage's start (+28.5), since
       the NOR loaded ``valid_q[0]``
   * - 3
     - the last beat from the release's own ``unload_done`` gates
     - +28.5 / +14.5
     - sign-off ``electrical``: slew 438.5 ps at ``spare_g020_u07/A1`` and
       399.4 ps at ``spare_g057_u07/Y`` (limit 320 ps), the 300 um wire from
       the engine 0 and 1 pair to the event register driven by one AO22
   * - 4
     - spare buffers repeat the pairs' wires; the stage fails on any slew or
       capacitance over its limit
     - +28.5 / +14.5
     - testbench ``test=undecoded``: ``a_record_stable`` fired in 9 of the 32
       reads of the read sweep, since the count moves in any cycle and the
       record selection was timed as a four-cycle path
   * - 5
     - the count timed into the record in one cycle, the assertion leaving
       its bits out while the sticky status is read
     - +28.5 / +14.5
     - none: every project check passed, and the sign-off groups passed in
       separate runs

The stage's own figures come from its extraction of the changed layout.
The start of every trial read +28.5 ps of setup and +14.5 ps of hold. Trial
3's sign-off read +15.5 ps of setup and +13.9 ps of hold at the top (release
1.1: +16.7 and +13.9). In trial 5 the count's paths into the record meet one
cycle by 369 ps at SS.

Verdicts
--------

The summary that ``make signoff`` wrote in run 31::

    commit 28d9f77f18507ec23deb0442f5509ee327229954
    started 2026-12-26T02:17:27Z with --release
    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS outrigger: 31 passed; not applicable: antenna, rebuilt, faults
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
    sign-off and checks took 3155 s

Run 30, the first build of the release from a clean clone of ``763846a``,
stopped short of the release: the top's sign-off failed only its ``record``
check, on the exception figures that the one-cycle override of the
undecoded count adds (24 exceptions against 22 recorded, 11 multicycle
paths against 10, 3,112 excepted endpoints against 3,048), and ``make
handoff`` stopped because the top's spare plan list now lies in the rebuilt
base. The figures were recorded with ``signoff run signoff/outrigger.toml
--only sdc,exceptions --record`` on the working tree's build, whose final
DEF and synthesized netlist have run 30's sha256, and the hand-off takes the
plan list from the base and adds the used list. Run 31 is the build of the
commit with both fixes, again from a clean clone. Its layouts equal run
30's (the final top DEF and GDS have the same sha256 in both runs, ``e1bceb26...`` and ``1eaaea24...``).

``frozen``
----------

The top's ``[frozen]`` table names the rebuilt release 1.1 top DEF as its
start, with ``keep = ["base_layers", "pins", "pin_order", "outline"]`` and
no ``except`` entry. The sign-off's line, and its items and figures from
``report.json``::

    PASS  frozen       4 of 4 items passed, 278 s
    items: base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    figures: cells_added 14, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 161

The figure of 14 cells added counts the 14 tie-high spares that now drive a
net. Both DEFs hold the same 47,474 components at the same places, and the
check's own netlists of the start and the final layout hold the same
instances, compared by name, so no cell was added. ``base_layers`` found no
change of any cell, fill cell or place.

Nets routed again
-----------------

``scripts/def_nets_diff.py`` against the release 1.1 DEF::

    def_nets_diff: 48596 nets in the start, 48699 in the final DEF
    def_nets_diff: 103 new nets, 0 removed, 56 with changed pins, 2 with the same pins routed again

The 161 nets are listed in ``runs/release-1.2-rerouted.txt``: the 103 nets
of the change, the 56 whose pins it changed (the tie nets of the groups
used, the clock leaf and scan enable nets that the new flops joined, the
data nets of the ten altered registers, the tapped nets and chain 14's hop),
and 2 nets that the router moved without a change of pins (``_03030_`` and
``net6906``). The changed nets use M1 to M7 and vias V1 to V6. The flow
lays no metal fill, so none was redone, and the fill cells stayed.

New paths
---------

From the change stage's extracted timing (``build/outrigger/metal_eco.log``):

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst setup at SS
     - worst hold at FF
   * - the nine new flops' data inputs
     - +223.5 ps (``undecoded_count[3]``)
     - +36.6 ps (``undecoded_count[0]``)
   * - the nine new flops' scan inputs
     - +653.7 ps
     - +18.9 ps (``undecoded_count[6]``, in ``scan_shift`` too)
   * - ``record_pick[23:16]``
     - +189.6 ps (bit 23)
     - +89.5 ps (bit 18)
   * - ``dr_shift[28]``, ``dr_shift[29]``
     - +458.1 ps
     - +98.5 ps
   * - chain 14 after the new flops (``cfg_limit_zero[2]``)
     - +635.7 ps
     - +35.8 ps

The new flops' clocks, from the nearest leaf of the top's tree: insertion
475.6 to 477.2 ps at SS and 283.1 to 286.0 ps at FF, within 1.6 ps of each
other and of the event register, and from 4.1 to 7.5 ps later (SS) and 2.2
ps earlier to 1.4 ps later (FF) than the record register that each count bit
feeds. The event register's clock is 5.0 ps (SS) and 0.2 ps (FF) after that
of ``u_egress.valid_q[3]``. The slowest clock slew of the top, 52.4 ps at SS
(limit 60), is now at the event register's clock pin (release 1.1: 50.5
ps).

Margins against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 27)
     - release 1.2 (run 31)
   * - top setup at SS, hold at FF
     - +16.7, +13.9 ps
     - +15.4, +13.9 ps
   * - partition setup, hold
     - +26.9, +8.9 ps
     - +26.9, +8.9 ps (release 1.1's files)
   * - flat setup at SS, hold at FF
     - +8.8, +4.3 ps
     - +7.1, +4.1 ps
   * - port registers about the mean, clock slew (SS)
     - 23.1 ps, 50.5 ps
     - 23.0 ps, 52.4 ps
   * - IR drop of the top, ``VDD``, ``VDD_DEC``, ``VSS``
     - 1.36, 1.53, 1.49%
     - 1.36, 1.53, 1.49%
   * - power, block and partition
     - 306.6, 59.7 mW
     - 306.6, 59.7 mW
   * - SLVT share, top
     - 27.2%
     - 27.2%
   * - mutants, top (all, control)
     - 28 of 30, 17 of 20
     - 28 of 30, 18 of 20

Every timing figure is within 5 ps of release 1.1's. The top's worst setup
path is release 1.1's, ``u_power_seq.dispatch_hold`` to
``u_dispatch.target[1]``: its launch clock arrives 0.9 ps later (516.7
against 515.8 ps) and its data takes 0.4 ps longer. The flat setup path is
also release 1.1's, ``m_axis_tready`` into egress macro 0's ``wen_in``, with
the same cells and delays. Its budget counts from the input's clock
reference, which flat timing put at 531.5 ps against 529.8 ps, so it lost
1.7 ps. The
mutant draw left 2 and 17 (all) and 103 and 105 (control) alive, which the
testbench guide explains (Mutants); 102 was set aside by the command's rule.

Project checks
--------------

All 20 passed on the final layouts (summary above). The figures that this
release adds or moves:

.. list-table::
   :header-rows: 1

   * - check
     - run 31
   * - ``spare-check-top``
     - ``used_spares``: 103 used spares connected as listed, the other 849
       unused; 127 unused spare flops off the tree and the chains; 103 of 952
       used (80 logic, 9 flip-flops, 14 ties); spare area and largest
       distance as in release 1.1 (128.9 um2, 64.7 um)
   * - ``scan-shift-top``
     - 69 of 69 chains shift; chain 14 holds 343 flops with the nine new ones
   * - ``scan-capture-top``
     - 73 loads, 1,476,610 bits compared, 145,231 masked as macro read data,
       0 mismatches; the nine spare flops taken as the new registers by the
       used list; 690 of 22,053 flops on ``clk`` never captured both values
   * - ``netlist-bench-top``
     - 4 of 4 runs pass on the final netlists. ``test=jtag`` read IDCODE
       ``20dec001`` after each TAP reset, and ``test=undecoded`` read the
       count 4, 8, then 255 at saturation, 0 after ``rst_n`` idle and in
       traffic, then 44 and 76
   * - ``power-off-top``
     - 16 of 16 and 96 of 96 codewords delivered, 0 lost, no unknown top
       output
   * - ``flat-timing``
     - setup +7.1 ps (``func``, SS), hold +4.1 ps at FF, hold inside the
       partition +9.8 ps
   * - ``clock-check-top``
     - port registers within 23.0 ps of the mean, slew at most 52.4 ps at SS
   * - ``vt-share-top``
     - 27.2% SLVT, spares included

Hand-off set
------------

``make handoff`` wrote 42 files of 944,322,497 bytes and ``manifest.txt``
(run ``release-1.2``, commit ``28d9f77``, no uncommitted change,
``MANIFEST PASS``). Beside release 1.1's 41 files it holds the used spare
list of the top; the top's plan list is release 1.1's. The 18 files of the
partition have release 1.1's sha256, compared with run 27's manifest file
by file (every one ``same``), among them:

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
   * - ``ldpc_engine/ldpc_engine.lef``
     - ``0b89412fef44275c66c9938b2c8f8ba51152bbe65b80d71fc622931a5b27163f``
   * - ``ldpc_engine/ldpc_engine_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``8379b43f...``, ``f86c5471...``, ``2da212ba...``

What was not run or stays open
------------------------------

* No fault simulation was run; the capture figures are toggle figures.
* The two other sticky counts, ``cfg_extra_beats`` and ``cfg_limit_zero``,
  stay in the four-cycle record path. A configuration packet that changes
  one in the last cycles of a sticky status read can tear it; the path from
  ``cfg_limit_zero`` would miss one cycle by 192 ps. Found by reasoning, not
  tested.
* The spare check does not check a used flop's place in its chain or that
  its clock net is a clock net; scan shift, scan capture and the sign-off's
  clock checks covered those here.
* The base was rebuilt on this machine at one thread count only.
* Release 1.0's and 1.1's open points stand (typical-only macro views, no
  antenna rules, the random start of the netlist bench, the power-off run
  without delays).

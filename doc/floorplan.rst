Top floorplan
=============

The top ``outrigger`` is a tall die of 190 x 480 um. The four engine
partitions ``u_engine0`` to ``u_engine3`` stand in one column in the middle,
all R0, with ``u_engine0`` at the south. The ingress FIFO macros stand in a
column on the west side and the egress FIFO macros east of the partitions at
mid-height. The TAP, ``power_seq``, ``config_regs`` and ``top_mbist`` fill the
north region above the column. Data flows from west to east: codewords enter
on the west edge, are buffered in the ingress FIFO, loaded into a partition
from the load registers on its west side, and return through the clamps and
return registers on its east side to the egress FIFO and the east edge.

The layout scripts are in ``flow/outrigger/``, with their settings in
``flow/outrigger/settings.tcl``. ``tools/`` says which tool runs each step.

Die size
--------

The width follows from the bump pitch. Four bump columns at 50 um pitch,
20 um from each edge, give 3 x 50 + 2 x 20 = 190 um. The partition column is
centred, so the two middle bump columns (x = 70 and 120 um) lie over every
partition, about 26 um inside its edges. The outer columns (x = 20 and
170 um) lie over the west and east regions. Each side region is then
(190 - partition width) / 2 wide, 43.6 um for the partition's abstract of
102.71 x 102.87 um.

.. list-table:: Widths with the partition's abstract of 102.71 um (um)
   :header-rows: 1

   * - region
     - from
     - to
     - contents
   * - pin escape
     - 1.08
     - 5.62
     - routes from the ``s_axis`` pins to M5 over the macros
   * - ingress FIFO
     - 5.62
     - 22.34
     - four ``fakeram_256x128`` (16.72 um wide), pins facing east
   * - ingress logic
     - 22.34
     - 31.75
     - ``axis_ingress``, ``dispatch``, the 256-bit load bus
   * - load registers
     - 31.75
     - 40.39
     - one region per partition
   * - pin gap and halo
     - 40.39
     - 43.63
     - free rows and the row halo, for the wires into the partition's west pins
   * - partition column
     - 43.63
     - 146.34
     - ``ldpc_engine``
   * - halo and pin gap
     - 146.34
     - 149.58
     - the same for the east pins
   * - return registers
     - 149.58
     - 158.22
     - clamps and return registers, one region per partition
   * - egress
     - 158.22
     - 188.89
     - arbiter, two ``fakeregfile_128x64`` at x = 168.05 um, AXI4-Stream master

The height is the specification's 480 um. Inside the rows (1.08 to
478.71 um) a south strip of 5.4 um carries the partitions' south scan pins,
the partitions stand at a pitch of whole 2.16 um steps, and the north region
takes the rest. The step is a multiple of the row height (0.27 um) and of the
M4 track pitch (0.048 um), so every partition's west and east pins stay on
the top's tracks; at a pitch of 112.86 um three partitions stood off them and
the router found no access to 1,560 of their pins. The pitch is the largest
step multiple that keeps a channel within 12 um::

    pitch = floor((partition height + 12) / 2.16) x 2.16

The partition's abstract of 102.87 um gives a pitch of 114.48 um, channels of
11.61 um and a north region of 25.92 um. A channel must hold the BIST region
of 4.32 um and two row halos, so the floorplan stops when a channel would be
narrower than 8.64 um or the north region lower than 25 um. Ten bump rows at
50 um pitch start 15 um from the south edge.

Above its BIST region each channel carries a soft placement blockage, so that
the placer leaves it to wires and repair buffers. Left open, the channels drew
the entry register and the ingress BIST logs out of the crowded west column,
and the wires back to it crowded the channel's west mouth (782 congested
gcells after repair in run 6 of *Top route 2*, none with the blockages).

Macros and regions
------------------

Every macro and partition is found by its master, and the registers beside a
partition are found through its pins. The regions are fences: the placer
keeps the named cells inside and every other cell outside. The clock tree
stage removes them once the registers are placed, because the tree builder
and the legalizer also keep clock and repair buffers out of a region. While
they stood, the leaf buffers of the BIST regions sat at the regions' ends and
drove wires of up to 50 um.

.. list-table::
   :header-rows: 1

   * - objects
     - found by
     - placement
   * - ``u_engine0`` to ``u_engine3``
     - master ``ldpc_engine``
     - centred in x, from y = 6.48 um at a pitch of partition height plus channel, R0
   * - ingress FIFO
     - master ``fakeram_256x128``
     - column at x = 5.62 um, centred on the partition column, MY (pins east)
   * - egress FIFO
     - master ``fakeregfile_128x64``
     - stacked 12.96 um east of the return regions, centred on the partition column, R0 (pins west)
   * - load registers of engine e
     - start points of its ``rst_n``, ``ld_*`` and ``cfg_*`` pins, and the clamp of ``ld_req``; the request register is left free, by the assignment logic
     - region 8.64 um wide, 3.24 um west of the partition, its full height
   * - clamps and return registers of engine e
     - the gates and end points fed by its ``ul_*`` and ``st_idle`` pins, the start point of ``ul_grant``,
       the register that drives its clamps
     - region 8.64 um wide, 3.24 um east of the partition, its full height
   * - BIST registers of engine e
     - start points of its ``bist_en``, ``bist_start`` and ``bist_sel`` pins, the gates and end points fed
       by ``bist_done``, ``bist_fail`` and ``bist_log``
     - region 4.32 um tall in the channel above the partition, its full width
   * - test and power control
     - cells under ``u_jtag_tap``, ``u_power_seq``, ``u_config_regs``, ``u_top_mbist`` that no other
       region holds
     - north region, the full width, above the BIST region of ``u_engine3``

The BIST logs of the top's six macros (``g_ingress_log`` and ``g_egress_log``
in ``top_mbist``) are left out of the north region. Each compares the whole
word of its macro, so in the north it pulled 640 read-data bits around the
corner of ``u_engine3`` and overflowed the router there (see the run record
*Top placement, first run*). Placed by their macros they take the short
path. The register that selects the BIST record among the 30 logs
(``record_pick``) stays in the north region. Left free, it stood between the
logs of both sides, in the channel between ``u_engine1`` and ``u_engine2``. The per-engine configuration registers of ``config_regs`` stand in
the load regions, because they drive the partitions' ``cfg_*`` pins within the
120 ps that the partition leaves the top.

Each partition has its own copy of the engine reset
(``u_power_seq.eng_rst_n``) in its load region and its own copy of the clamp
control (``u_power_seq.engine_iso``) in its return region, so that no register
drives wires to all four partitions. The clamps of the partition chains
(``u_scan_clamp0`` to ``u_scan_clamp3``) take a fifth copy
(``u_power_seq.scan_iso``) and are placed freely. In the functional mode
``scan_out`` is held to the output budget of 420 ps like every other port, so
the chains of ``u_engine0`` must cross about 370 um from their partition to
the north edge within it.

The load and return regions stand 3.24 um from their partition. Wires into
the 362 west pins and 157 east pins then have 2.16 um of rows beside the row
halo to turn in, which took the global route's overflow from 630 tracks to 0
(see the run record *Top placement on the partition's abstract*).

Rows are cut 1.08 um around every macro. Row pieces under 14 um are dropped,
because they would get no tap. Taps stand at most 25 um apart.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - span
   * - ``s_axis_*``
     - west
     - M4
     - the ingress macro column, with ``tvalid``, ``tready``, ``tlast`` and ``tuser`` between the two halves
       of ``tdata``
   * - ``m_axis_*``
     - east
     - M4
     - 120 um centred on the egress macros
   * - ``clk``, ``rst_n``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``scan_out[16:0]``
     - north
     - M5
     - west of the partition column
   * - ``scan_out[64:17]``
     - north
     - M5
     - over the partition column
   * - ``pmc_*``
     - north
     - M5
     - east of the partition column
   * - ``scan_en``, ``scan_mode``, ``scan_in[16:0]``
     - south
     - M5
     - west of the partition column
   * - ``scan_in[64:17]``
     - south
     - M5
     - over the partition column

The scan ports follow the partition's own sides: chains enter on the south
and leave on the north, so each partition chain runs from the south edge up
to its partition and on to the north edge. ``clk`` enters north, west of the
column, where its trunk runs down the west channel to the partitions' clock
pins on their west edges.

Power grid
----------

The top's rows are on ``VDD`` and the partitions on ``VDD_DEC``. The
partition's own supply pin ``VDD`` is joined to ``VDD_DEC``, and ``VSS`` is
common and joined in metal. Signals use M1 to M7. M8 and M9 carry all three
nets.

.. list-table::
   :header-rows: 1

   * - layer
     - nets
     - width (um)
     - pitch (um)
     - where
   * - M1, M2
     - ``VDD``, ``VSS``
     - 0.018
     - rows
     - the top's rows
   * - M5
     - ``VDD``, ``VSS``
     - 0.12
     - 5.4
     - outside the partitions
   * - M6
     - ``VDD``, ``VSS``
     - 0.288
     - 5.4
     - outside the partitions
   * - M7
     - ``VDD``, ``VSS``
     - 0.544
     - 10.8
     - outside the partitions
   * - M7
     - ``VDD_DEC``, ``VSS``
     - 0.544
     - 1.92
     - over the partitions, joined to their M6 stripes
   * - M5, M6, M7
     - ``VDD``, ``VSS``
     - 0.216, 0.576, 0.544
     - 2.16, 4.32, 4.32
     - over each SRAM, joined to its M4 pins
   * - M8
     - ``VDD_DEC``, ``VSS``
     - 1.92
     - 6.0
     - over the partitions
   * - M8
     - ``VDD``, ``VDD_DEC``, ``VSS``
     - 1.92
     - 9.0
     - outside the partitions
   * - M9
     - ``VDD_DEC`` and ``VSS`` over the partition column, ``VDD`` and ``VSS`` beside it
     - 1.92
     - 6.0 (a pair)
     - the whole die

M8 and M9 straps are 1.92 um wide with 1.08 um gaps, because the deck allows
at most 2 um of width on those layers and asks 1 um of space beside wide
metal. M8 and M9 carry no signals, so about two thirds of each is supply
metal. The SRAMs get straps of their own, because an egress register file
draws 8 mW at the sign-off's power and would otherwise be fed from two 0.12 um
M5 straps. No top signal runs on M7 over the partitions, so there the M7 straps of
each net stand 1.92 um apart and share the vertical current with M9 (see the
run record *Top route 4*).
The vias from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9
0.114 um, because the grid generator's default arrays break the V6 spacing
rule and fail the GDS wire check at V8.
The platform gives M8 and M9 no resistance, so the grid script sets
8.4e-3 and 8.9e-3 ohm per square, the extraction rules' values.

Bumps
-----

The bump map is ``flow/outrigger/bumps.tcl``: 40 bumps in 10 rows and 4
columns at 50 um pitch. Along every row and column the power bumps alternate
with ``VSS``. The west and east columns carry ``VDD`` and the two columns over
the partitions carry ``VDD_DEC``. Two rows lie over no partition: the row at
115 um meets the partition column in the channel between ``u_engine0`` and
``u_engine1``, and the row at 465 um lies over the north region. Their
partition-column sites carry ``VSS``, and their outer columns ``VDD``, so
that every ``VDD_DEC`` bump stands over a partition.

.. list-table::
   :header-rows: 1

   * - net
     - bumps
     - feed points
   * - ``VDD``
     - 12
     - 540
   * - ``VDD_DEC``
     - 8
     - 480
   * - ``VSS``
     - 20
     - 1,200

The grid script writes the feed points as ``power_sources.toml`` beside the
grid database: for each bump, points every 1.6 um along each M9 strap of its
net under its 25 um pad, since the pad joins those straps over its whole
area. These are the ``[power] sources`` of the
sign-off configuration. The script stops when a bump has no strap of its net
under it.

Running the flow
----------------

.. list-table::
   :header-rows: 1

   * - target
     - writes
   * - ``outrigger-synth``
     - ``synth/outrigger.v``, with ``ldpc_engine`` as a black box
   * - ``outrigger-floorplan``
     - ``floorplan.odb`` and ``floorplan.def``
   * - ``outrigger-scan``
     - ``scan.odb`` and ``scan.def``, every flop swapped for its scan twin
   * - ``outrigger-pdn``
     - ``pdn.odb``, ``pdn.def`` and ``power_sources.toml``
   * - ``outrigger-spares``
     - ``spare_density.txt``, ``spares.odb``, ``spares.def`` and the plan list ``spares.txt``
   * - ``outrigger-place``
     - ``global.odb``, ``legal.odb``, ``placed.odb`` (each with its DEF), ``placed.v``,
       ``scan_chains.txt``, ``reports/``
   * - ``outrigger-check``
     - the floorplan check on ``placed.def``
   * - ``floorplan-check-cases``
     - the floorplan check on every case in ``tests/cases/floorplan_bad/``
   * - ``bump-check``
     - the bump check on ``pdn.def`` and ``power_sources.toml``
   * - ``bump-check-cases``
     - the bump check on every case in ``tests/cases/bumps_bad/``
   * - ``outrigger-picture``
     - ``placed.png``, a picture of the placed top drawn by OpenROAD

You run the targets from the root of the checkout, with the make include
``tools/outrigger.mk``. They write into ``OUTRIGGER_DIR`` (default
``build/outrigger``) and take the partition's placed LEF and slow-corner
Liberty from ``ENGINE_LEF`` and ``ENGINE_LIB`` (default
``build/ldpc_engine/ldpc_engine.lef`` and ``ldpc_engine_slow.lib``). While
those do not exist, a planning abstract of 97.2 x 97.2 um is written by
``flow/outrigger/partition_abstract.py``. Its pins stand on the partition's
planned sides and its timing arcs are the partition's port budgets (an input
is due 120 ps after the clock and an output is valid 100 ps before the next
one, the scan ports 530 and 670 ps), so every figure taken with it is an
estimate. ``make handoff`` and ``make signoff`` build the top on the
partition's final LEF and SS Liberty from ``build/ldpc_engine/final/``
instead, as run 13 was built.

Placement runs global placement (timing and routability driven, target
density 0.60), which also gives ``scan_en`` a buffer tree, stitches the scan
chains, repairs slew and fanout (the scan ports too, which the functional
constraints hold by case analysis), legalizes, repairs setup and legalizes
again. Setup repair may swap pins and size cells but remaps no logic, because
the UPF names the clamp gates, and the flow stops unless all 984 clamp cells
are left. It reports timing at SS before and after the
setup repair and ends with a global route of the placed cells to read the
congestion.

Scan chains
-----------

Every flop of the top but the two of the TAP's reset synchronizer is swapped
for its scan twin (``SDFH`` or ``SDFL`` of the same drive and threshold) right
after the floorplan, keeping its name, nets, place and region. After the first global placement the flops on
``clk`` are cut by x into 20 strips of equal count, one chain each, and each
strip is ordered from south to north, turning every 2.7 um. Each chain then
starts by its ``scan_in`` pin on the south edge and ends in the north by the
``scan_out`` pins. A synchronizer's first stage is never the last flop of a
chain, because its output must feed only the second stage. The TAP's flops on
``tck`` form the chain from ``scan_in[20]`` to ``scan_out[20]``, ordered the
same way, with the falling-edge ``tdo`` flop last. The partition chains pass
through the top by the RTL, from ``scan_in[21 + 12e + c]`` to the partition
and through its scan clamp to ``scan_out[21 + 12e + c]``.

The order is written to ``scan_chains.txt``, one flop a line after its chain
number (the ``scan_in`` bit), in shift order. This is the list that the scan
shift simulation reads.

Spare cells
-----------

Both levels carry groups of spare cells, so that a logic fix after tape-out
can be made by a metal-only change. The spare stage (``flow/common/spares.tcl``
with the settings in ``flow/ldpc_engine/spares.tcl`` and
``flow/outrigger/spares.tcl``) runs after the power grid and before the signal
placement. It places the groups, ties their inputs, fixes them and marks them
``dont_touch``, and writes the plan list ``spares.txt`` into the level's build
folder.

Content
~~~~~~~

A group holds the functions that a late fix in this design most likely
needs, read from each level's synthesized cell mix (release 1.0). The
partition is dominated by ``AO32x1`` (the rotators' selects, 7,557 of 20,029
cells), flops, inverters, ``OAI22x1``, ``AND2x2`` and the scorers' ``XOR2x2``.
The top is dominated by flops (6,836 of 22,588 cells), inverters, ``AO32x1``,
``AND2x2`` and ``OAI22x1``. The kit has no multiplexer cell, so ``AO22x1``
with an inverter on the select gives the multiplexing function, and
``AO32x1`` gives the rotators' own select form.

.. list-table::
   :header-rows: 1

   * - cell
     - partition group
     - top group
     - use in a fix
   * - ``INVx2``
     - 2
     - 2
     - inversion, a select's complement
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - 1 each
     - gating and decoding
   * - ``AOI21x1``, ``OAI22x1``
     - 1 each
     - 1 each
     - compound gates of the mix
   * - ``XOR2x2`` (partition), ``XNOR2x1`` (top)
     - 1
     - 1
     - parity, compare, the scorers' function
   * - ``AO22x1``, ``AO32x1``
     - 1 each
     - 1 each
     - multiplexing
   * - ``BUFx4``
     - 1
     - 1
     - repeater, delay for a hold fix
   * - ``SDFHx1``
     - 1
     - 2
     - a register, scan-ready like every flop of the design
   * - ``TIELOx1``, ``TIEHIx1`` (RVT)
     - 1 each
     - 1 each
     - the tie-low holds every input of the group; the tie-high is a constant for a fix
   * - width, area
     - 5.616 um, 1.516 um2
     - 7.020 um, 1.895 um2
     -

Every spare but the ties is SLVT. The worst setup path of release 1.0 has
+37.2 ps at the partition and +17.2 ps at the top (``bist_run`` to ingress
macro 0), so a gate added there must be as fast as the kit allows, and an SLVT
spare can stand on either path. At the top, the groups nearest that path are
those of the west column (``load`` regions and beside the ingress macros), up
to half a lattice pitch (about 18 um) away, and the wire to such a spare and
back costs more than the path's margin. A fix on the top's worst path
therefore needs the repair of that path first (a copy of ``bist_run`` for each
ingress macro), and the plan does not count on a spare alone there. The ties
never switch and use RVT. The spares add 564 SLVT cells to the partition and
816 to the top, which keeps both levels under the SLVT limit of 28% (figures
in the run records).

Amount
~~~~~~

The amount is 2% of each level's standard-cell area in release 1.0 (run 22):

.. list-table::
   :header-rows: 1

   * - level
     - cell area, release 1.0
     - 2%
     - groups
     - cells
     - spare area
   * - ``ldpc_engine``
     - 3,571.9 um2
     - 71.4 um2
     - 47
     - 611
     - 71.3 um2
   * - ``outrigger``
     - 6,448.9 um2
     - 129.0 um2
     - 68
     - 952
     - 128.9 um2

Placement
~~~~~~~~~

The groups stand on a regular lattice over the core, with a second set on the
lattice's inner corners where the logic is densest. The stage finds that
logic by query. A trial global placement of the grid stage's database (the
same density as the signal placement, not timing driven) places every cell.
The stage counts the cells of the dense units within a lattice cell of each
inner corner, and the trial placement is then dropped. At the partition the
dense units are the rotators and scorers, found by their registers
(``rotated_c3``, ``shift_c2``, ``next_c3``, ``g_lane``), since the rest of
their cells lose their names in synthesis. At the top they are ``u_dispatch``,
``u_ingress``, ``u_egress``, ``u_config_regs`` and ``u_jtag_tap``, whose
cells keep their unit names.

.. list-table::
   :header-rows: 1

   * - level
     - lattice
     - pitch
     - dense units
   * - ``ldpc_engine``
     - 6 x 6
     - 16.76 x 16.79 um
     - ``rotated_c3*``, ``shift_c2*``, ``next_c3*``, ``g_lane*``
   * - ``outrigger``
     - 5 x 13
     - 37.56 x 36.74 um
     - ``u_dispatch*``, ``u_ingress*``, ``u_egress*``, ``u_config_regs*``, ``u_jtag_tap*``

A group goes into one row, within half a pitch of its lattice point, at the
nearest free stretch that holds it. Lattice points with no such stretch are
left out. The inner corners are then taken in turns, most crowded first,
until the planned count is reached. A group keeps out of taps, of every
macro and partition with its halo of 1.08 um, of every placement blockage
(the channels between the partitions at the top), of every channel (a gap
narrower than 9 um at the partition, the pin-access channels beside the
column store macros, or 12 um at the top, between two macros or between a
macro and the core edge), and of every fence no wider than a channel
together with the 3.24 um gap around it. The last rule keeps the top's
groups out of the load and return regions and out of the rows that are left
free beside them for the wires into the partitions' pins. In run 23 the top
had 12 groups there, and its repair delayed 23 egress port registers to 34.5
ps from the mean, against the clock target of 30 ps (run record *Spare
cells at both levels*).

.. list-table::
   :header-rows: 1

   * - level
     - groups on the lattice
     - lattice points left out
     - groups at inner corners
     - largest distance from a row to a group
   * - ``ldpc_engine``
     - 24
     - 12 (over the macros and their channels)
     - 23
     - 44.0 um, at the west core edge beside the y pair's channel
   * - ``outrigger``
     - 26
     - 39 (over the partitions, the macros and the fences)
     - 42
     - 64.7 um, in a channel row between ``u_engine2`` and ``u_engine3``

The distances are Manhattan distances to a group's centre, measured by the
spare check on the final layouts of run 26. The largest lie in rows that the
plan keeps free of spares, so a fix there takes a spare from the nearest
group beside the channel.

Connection
~~~~~~~~~~

Each group's tie-low drives one net, ``spare_gNNN_low``, which holds every
input of the group, the flops' ``D``, ``SI``, ``SE`` and ``CLK`` included.
Every output is left open. The spare flops therefore stand on no clock tree
and in no chain: the scan stitch skips the ``spare_`` names. The cells and
their tie nets are fixed and ``dont_touch`` in the database, so repair, the
clock tree, routing and the repair stage keep them as placed. Instance names
are ``spare_gNNN_uKK``, ``spare_gNNN_tielo`` and ``spare_gNNN_tiehi``, so
the checks and the sign-off can name them. They count in LVS, in the cell
counts (listed apart in the run records) and in the SLVT share.

A metal-only change that uses a spare flop must connect its clock to a leaf
of the clock tree near it, which changes that leaf's load, and must set its
``SE`` and ``SI`` (or stitch it into a chain between two neighbours), because
all four come tied low.

Every spare of release 1.3 is unused, because the release is a new run from
its RTL. Release 1.2 (commit ``28d9f77``) used 103 of the top's 952 spares
for its metal-only change (Top back end, section Metal-only change of
release 1.2), listed in ``flow/outrigger/spares_used.txt``.

Equivalence
~~~~~~~~~~~

The sign-off's ``equiv`` and ``rtl`` checks compare the final netlist with
the synthesized netlist and with the RTL from the ports and registers. A
spare reaches no port and no register, because its outputs are open, and a
spare flop has a constant clock and constant inputs. The spares are therefore
cells outside every compared cone, and no ``[[inserted]]`` entry names them.
Both checks passed at both levels with the spares in the final netlists in
runs 26 and 27 (records *Spare cells at both levels* and *Release 1.1*), as
did the sign-off's ``constrained`` check with the spare flops' clock pins
tied low.

The spare check (``make spare-check-engine``, ``make spare-check-top``, in
``make signoff`` on the final layouts) holds each final DEF to the plan list.
It is described in the project's checks document (Spare cells).

Floorplan check
---------------

``scripts/check_floorplan.py`` holds a placed DEF and the flow's settings to
the floorplan and scan targets of either level. It exits with 1 and a line
``FAIL`` for each target that is missed.

.. list-table::
   :header-rows: 1

   * - check
     - top
     - partition
   * - die
     - 190 x 480 um within 5%
     - near-square, aspect 0.9 to 1.1
   * - utilization, without the spare cells (their share is printed apart)
     - at most ``max_utilization`` of the settings (0.60)
     - the flow plans 0.46, and the placed level lies between 44% and 56%
   * - macros
     - 4 partitions R0, 4 ingress macros MY, 2 egress macros R0, all fixed
     - 6 column store macros R0, all fixed
   * - halos
     - no cell within 1.08 um of a macro, no macro outside the core or on another
     - the same
   * - channels
     - partitions in one column, channels at most 12 um
     - none at this level
   * - pin sides
     - as in the pin table above
     - as in the partition port table of the interface document
   * - layers
     - signal pins and wires up to M7, supplies up to M9
     - signals and supplies up to M6
   * - scan
     - 20 chains on ``clk``, 1 on ``tck``, 48 passed through the partitions, at most 400 flops, one clock a chain
     - 12 chains on ``clk``, at most 400 flops

The scan check traces every chain from its ``scan_in`` bit through the SI pin
of each scan flop to a ``scan_out`` bit, and follows each flop's clock back
to its port. It passes buffers and inverters, and a single gate on either
input (a clamp), where no SI pin follows. A chain that does not reach a scan output fails, so the check
fails on a netlist whose chains are not stitched yet.

The cases in ``tests/cases/floorplan_bad/`` are written by ``make_cases.py``
there: one good case of each level, and one case for each target that breaks
it alone. ``make floorplan-check-cases`` runs them all and fails unless the
good cases pass and every other case fails.

Bump check
----------

``scripts/check_bumps.py`` holds the bump map to the supply plan. It reads
the map from ``flow/outrigger/bumps.tcl``, the die and the partitions' places
from the top's DEF, the partition's size from its LEF, the pad size
``bump_pad`` from ``flow/outrigger/settings.tcl`` and the feed points that
the grid stage wrote. You run it with ``make bump-check``, which takes
``pdn.def`` and ``power_sources.toml`` from ``OUTRIGGER_DIR``. It prints a
line for each check and exits with 1 when any of them fails.

A bump lies over a partition when its centre is inside the partition's placed
outline. The west region runs from the west edge of the die to the partition
column, and the east region from the column to the east edge.

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - bump names and nets
     - a name is used twice, or a bump is on a net other than ``VDD``,
       ``VDD_DEC`` and ``VSS``
   * - bump pitch
     - neighbouring columns or rows are not 50 um apart, or a site of the
       grid holds no bump or more than one
   * - pads on the die
     - a pad reaches past an edge of the die
   * - decoder bumps over partitions
     - a ``VDD_DEC`` bump lies over no partition
   * - always-on bumps off partitions
     - a ``VDD`` bump lies over a partition
   * - every partition fed
     - a partition has no ``VDD_DEC`` or no ``VSS`` bump over it
   * - side regions fed
     - the west or the east region has no ``VDD`` or no ``VSS`` bump
   * - power and ground counts
     - the power bumps (``VDD`` and ``VDD_DEC``) and the ``VSS`` bumps differ
       in number by more than the number of sites modulo 2
   * - power sources match the map
     - a net of the map has no feed points, a feed point lies under no pad of
       its net at that bump's y, or a bump has no feed point

The count rule follows from the alternation of power and ``VSS`` along every
row and column, which splits a full grid evenly but for one odd site. A map
that can't be read, a missing file and unreadable feed points also fail.

The cases in ``tests/cases/bumps_bad/`` are written by ``make_cases.py``
there, on the floorplan of the partition's abstract (102.71 x 102.87 um). The
good case is the flow's map, which keeps the alternation except in the two
rows over no partition (y = 115 and 465 um), where the outer columns carry
``VDD`` and the middle ones ``VSS``. Each bad case breaks a single check. The exception is
``unknown_net``, whose bump is neither power nor ground and therefore also
breaks the count. The cases ``channel_decoder`` and ``north_decoder`` put
``VDD_DEC`` back at those two sites, and three cases stop
before the checks (a bump entry without its y, unreadable feed points and a
missing feed point file). ``make bump-check-cases`` writes the cases again
and stops if they differ from the committed ones, then runs each case and
fails unless its exit code and last line are the expected ones.

Results
-------

The figures below come from run 22 of the record *Top placement, clamps
kept*, which run 24 repeated exactly. Both are clean runs of the flow on the
partition's placed abstract of 102.71 x 102.87 um with 12 chains and the
project's functional constraints. The partition's timing view rests on
typical-only SRAM models, so they are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - top's own cells after synthesis
     - 18,869
   * - top's registers
     - 5,798
   * - utilization, placed
     - 59% (52,764 um2)
   * - worst setup slack at SS, placed and repaired
     - -20.7 ps (``scan_out[26]``, a chain of ``u_engine0``)
   * - total negative slack at SS, placed and repaired
     - -91.9 ps over 8 endpoints
   * - worst hold slack, ideal clocks
     - +13.9 ps
   * - SLVT share of the cells
     - 7.1%
   * - global route overflow
     - 0 tracks (4.7% of the die above 100%)
   * - scan chains
     - 16 on ``clk`` of at most 353 flops, 1 on ``tck`` of 165, 48 passed through
   * - floorplan check
     - every target

Open points
-----------

The open points of the placement runs above were closed by the routed runs,
as follows. The figures are those of run 13 and of the clean-clone ``make
signoff`` that rebuilt it (run record *Top route 4*).

* The ``scan_out`` ports of the chains of ``u_engine0`` and ``u_engine1``,
  which missed the functional output budget by up to 20.7 ps after placement,
  meet it in the routed top. Sign-off setup passes in every mode at SS, with
  +13.8 ps the worst of the top.
* The case analysis of ``engines_off`` and the UPF cover the scan clamps
  ``u_scan_clamp0`` to ``u_scan_clamp3`` with their control ``scan_isolate``,
  and the functional clamps with one bit of ``isolate`` per partition
  (:doc:`constraints`).
* The good cases in ``tests/cases/floorplan_bad/`` follow the check's counts
  of 12 partition chains and 20 top chains, and ``make
  floorplan-check-cases`` passes.
* The sign-off reads the static IR drop of the routed top from the bump feed
  points: 1.31% on ``VDD``, 1.55% on ``VDD_DEC`` and 1.50% on ``VSS``,
  against the top's share of 1.8%.
* The sign-off's DRC of the routed top passes with the grid generator's
  default via arrays between M7 and M8. Beyond that run, those arrays were
  not checked against the rules.

Two limits remain:

* Utilization is 59.9% in the placed top of run 13 against the limit of 60%.
  A partition taller than about 104 um no longer fits a die of 480 um with the
  north region and channels that the floorplan needs.
* Setup margins stay thin. The worst sign-off setup of the top is +13.8 ps
  (``bist_run`` to an ingress RAM's ``wd_in``), and in run 23 of the record
  *Top placement, clamps kept* a change of a few cells in the netlist moved
  the placed slack by tens of picoseconds.

Integration notes
=================

Outrigger-LDPC is delivered as one hardened block, ``outrigger``, a tall
always-on top on ``VDD`` that holds four copies of the hardened partition
``ldpc_engine`` on the switched decoder rail ``VDD_DEC``. You place it as a
macro, join its stream ports to the channel interface and the buffer
manager, its ``pmc_`` ports to the chip's power controller and its test
ports to the chip's test access, and feed its bumps from the package. The
ports and the protocol at them are in :doc:`interface`, and the derivation
of the sizes and budgets is in :doc:`spec`. Every figure below names the run
that made it, and the runs are listed in the run table (*Runs*).

Hand-off views
--------------

``make handoff`` builds both levels from the RTL to their routed layouts and
views and collects them in ``build/handoff/outrigger/`` and
``build/handoff/ldpc_engine/``.

============  =======================================================================================  ==================================================
view          file                                                                                     use
============  =======================================================================================  ==================================================
layout        ``outrigger.gds``                                                                        the merged GDS of the top with the four partitions
abstract      ``outrigger.lef``, ``ldpc_engine.lef``                                                   placement and routing at the chip
timing        ``outrigger_SS.lib``, ``outrigger_TT.lib``, ``outrigger_FF.lib`` and the partition's     static timing at the chip, one view per corner
netlist       ``outrigger.v``, ``ldpc_engine.v``                                                       gate-level simulation and equivalence
routed DEF    ``outrigger.def``, ``ldpc_engine.def``, with ``spares.txt`` of each level                the start of a metal-only change
parasitics    ``outrigger_SS.spef``, ``outrigger_TT.spef``, ``outrigger_FF.spef`` and the partition's  flat timing at the chip
constraints   ``outrigger_*.sdc``, ``ldpc_engine_*.sdc``                                               the block's modes, for the chip's own constraints
power intent  ``outrigger.upf``                                                                        the two supply domains and the isolation
============  =======================================================================================  ==================================================

The folder also holds ``manifest.txt``, which lists every file with its size
and sha256 and names the commit and the run that built them, and in
``power_off/`` the records of the four-state power-off run on the final
netlists of both levels.

The views of release 1.3 come from run 40 (run record *Release 1.3*), a
clean clone of commit ``d09be4a`` in which ``make signoff`` with the release
bars gave SIGNOFF PASS at both levels and every project check passed, and
``make handoff`` wrote the set with the run name ``release-1.3``. The
partition's files are those of releases 1.1 and 1.2. The top's are new in
every layer, so none of them mixes with an earlier release's. Release 1.0
(run 22, commit ``ec92b7f``) lacks the spare cells of both levels. Views of runs
before the speculative load (run 13 and older) have partitions without the
``ld_spec`` port.

Placing the top
---------------

The outline is 190 x 480 um (die area 91,200 um2 in run 40), with its origin
at the south-west corner. The abstract is a ``CLASS BLOCK`` macro that
obstructs M1 to M9 over the whole outline, so the chip routes nothing across
the block, and it states no symmetry. The edges below are those of R0, the
orientation in which the block was built. Signal pins stand on the die edge,
and the supply pins are M9 straps 1.92 um wide from y = 1.07 to 478.72 um,
with ``VDD_DEC`` over the partition column and ``VDD`` beside it.

================================================  =====  =====  ==========================================
ports                                             edge   layer  span
================================================  =====  =====  ==========================================
``s_axis_*``                                      west   M4     the ingress FIFO column, with ``tvalid``, ``tready``,
                                                                ``tlast`` and ``tuser`` between the halves of ``tdata``
``m_axis_*``                                      east   M4     120 um centred on the egress FIFO macros
``clk``, ``rst_n``, ``tck``, ``tms``, ``tdi``,    north  M5     west of the partition column
``tdo``, ``trst_n``, ``scan_out[20:0]``
``scan_out[68:21]``                               north  M5     over the partition column
``pmc_down_req``, ``pmc_rail_ok``,                north  M5     east of the partition column
``pmc_down_ack``, ``pmc_idle``
``scan_mode``, ``scan_en``, ``scan_in[20:0]``     south  M5     west of the partition column
``scan_in[68:21]``                                south  M5     over the partition column
================================================  =====  =====  ==========================================

Inside the outline (:doc:`floorplan`, as in run 40's floorplan) the four
partitions of 102.708 x 102.870 um stand R0 in one column at x = 43.632 um,
``u_engine0`` to ``u_engine3`` at y = 6.480, 120.960, 235.440 and
349.920 um. The four ingress FIFO macros stand MY at x = 5.616 um, the two
egress FIFO macros R0 at x = 168.048 um, and the TAP, ``power_seq``,
``config_regs`` and ``top_mbist`` fill the north region above y = 452.79 um.

Bumps and rails
---------------

The bump map, with the name, net and centre of every bump, is
``flow/outrigger/bumps.tcl``. The 40 bumps stand in 10 rows and 4 columns at
a pitch of 50 um (x = 20 to 170 um, y = 15 to 465 um), under pads of 25 um.
``VSS`` alternates with the power net along every row and column. The rows at
y = 115 and 465 um cross the partition column in a channel and in the north
region, so their middle sites carry ``VSS``.

===========  ==========================  =======================================  ========================================
rail         domain                      bumps                                    feeds
===========  ==========================  =======================================  ========================================
``VDD``      PD_TOP, always on           12, in the west and east columns         the top's cells and macros, the clamps
``VDD_DEC``  PD_ENGINE, board-switched   8, in the middle columns, over a         the four partitions
                                         partition each
``VSS``      common                      20, in every column                      everything
===========  ==========================  =======================================  ========================================

The sign-off takes the bumps as ideal sources, so the drop in the package
is not included. The requirement of 3% per rail at 1.25 times peak is 2.4%
at peak, and the limits below share it at peak as 1.8% at the top and 0.6%
in the partition. The sign-off measures the drop over the workload's peak
window (specification, section IR drop), from 479.96 to 2,821.84 ns of the
``test=workload`` run.

====================  =====  ==================================================
static drop           limit  run 40 (peak window)
====================  =====  ==================================================
``VDD``               1.8%   1.31%, 9.18 mV at egress macro 0
``VDD_DEC``           1.8%   1.58%, 11.0 mV at ``u_engine0``
``VSS``               1.8%   1.53%, 10.7 mV at ``u_engine2``
inside a partition    0.6%   0.50%, 3.5 mV
====================  =====  ==================================================

The sign-off's power of the whole block over the peak window in run 40 is
314.12 mW at TT, and 61.35 mW for one partition in its own sign-off. The split by rail was last given for run 13 (record
*Top route 4*): 241.0 mW from ``VDD_DEC`` and 66.9 mW from ``VDD`` of
307.88 mW.

Power intent
------------

``outrigger.upf`` defines the supply ports and nets ``VDD``, ``VDD_DEC`` and
``VSS`` and two domains. PD_TOP holds the top on ``ss_top`` (``VDD``,
``VSS``, state ON), and PD_ENGINE holds ``u_engine0`` to ``u_engine3`` on
``ss_engine`` (``VDD_DEC``, ``VSS``, states ON and OFF). The board switches
``VDD_DEC``, so the UPF holds no power switch and no retention, and both
rails are at the same voltage, so no level shifter is needed.

Each partition has two isolation strategies, both with clamp value 0, active
high, on ``ss_top`` and located in the parent. The functional outputs of
``u_engineE`` are clamped under ``isolate[E]`` and its ``scan_out`` under
``scan_isolate``. ``use_interface_cell`` maps both onto ``AND2x2_ASAP7_75t_R``,
the ``iso_clamp`` cells that the RTL already holds: ``u_clampE`` for the 232
functional outputs and ``u_scan_clampE`` for the 12 scan outputs, each with
one control inverter. The run 14 placement counted 984 clamp cells in all.
Your flow must map the strategies onto these cells and insert no isolation
cell of its own. The clamps stand beside their partition in the top's
placement regions, most of them in the return region east of it, and the
scan clamps are placed freely among the top's cells. Every row of the top is
on ``VDD``, so every clamp sits in always-on area. The controls are
``isolate = engine_iso AND NOT scan_mode`` and ``scan_isolate = scan_iso AND
NOT scan_mode``, so the clamps are open while ``scan_mode`` is 1.

Power-down and restore
----------------------

``power_seq`` sequences the rail with the chip's power controller through
the four ports below. There is no other ``pmc_`` port. The inputs pass a
two-stage synchronizer on ``clk``, and their wires are bounded to 500 ps.
The outputs are timed on ``clk``, so synchronize them if the power
controller runs on another clock.

==================  ===  =====  ================================================================
port                dir  clock  function
==================  ===  =====  ================================================================
``pmc_down_req``    in   async  asks to drop ``VDD_DEC``, held high until the restore
``pmc_rail_ok``     in   async  ``VDD_DEC`` is up and stable
``pmc_down_ack``    out  clk    the engines are isolated and in reset, and the rail may be off;
                                0 while ``scan_mode`` is 1
``pmc_idle``        out  clk    no packet in the block (ingress FIFO, engines and egress empty),
                                where a packet still arriving and a queued configuration packet
                                count; falls in the second cycle after the first beat of a packet
                                is taken, and rises in the second cycle after the last output beat
                                or after a lone configuration packet has been applied; 0 while
                                ``scan_mode`` is 1
==================  ===  =====  ================================================================

The states are those of the specification, section Power sequencing, and
their cycles count after the synchronizer.

#. Raise ``pmc_down_req``. In ``DRAIN`` dispatch assigns no new codeword,
   and the codewords already assigned finish and reach the egress before
   the clamps close. Up to two results can still leave on ``m_axis`` after
   ``pmc_down_ack`` rises. The
   ingress keeps accepting into its FIFO, which is kept while the rail is
   off, and back-pressures when it is full.
#. When every engine's busy count is 0 and no BIST runs, the clamps close
   (``ISOLATE``, 2 cycles), the engines are held in reset (``SLEEP``,
   16 cycles), and ``pmc_down_ack`` rises (``OFF``).
#. Drop ``VDD_DEC`` only while ``pmc_down_ack`` is 1, and keep
   ``pmc_rail_ok`` at 0 whenever the rail is not up and stable.
#. To restore, raise the rail, raise ``pmc_rail_ok`` once it is stable, and
   lower ``pmc_down_req``. ``OFF`` is left only when both hold and no BIST
   runs. The engines then stay isolated and in reset for 16 cycles
   (``WAKE``) and isolated for 4 more (``RELEASE``).
#. The clamps open, ``pmc_down_ack`` falls and dispatch resumes (``ON``).

Lowering ``pmc_down_req`` before ``pmc_down_ack`` rises cancels the
power-down, through the restore steps where the engines were already
isolated. ``power_seq`` resets into ``OFF`` with ``pmc_down_ack`` at 1,
so every boot runs the restore, and ``rst_n`` pulsed while the engines are
off leaves them clamped. ``power_seq`` holds its state while BIST runs
(``DRAIN`` returns to ``ON``), so ``pmc_down_ack`` keeps its value (1 when
BIST started in ``OFF``, ``WAKE`` or ``RELEASE``).

The first four rows below come from the four-state power-off run on the
final netlists of run 40 (its ``workload`` record in ``power_off/`` of the
hand-off set). In the table, ack is ``pmc_down_ack`` and the request is
``pmc_down_req``.

=====================================================  ========================================  ========================================
figure                                                 value                                     run
=====================================================  ========================================  ========================================
ack after the request rose                             342 cycles, 5 codewords out meanwhile     run 40, ``workload``
ack low after the rail came back (restore)             33 cycles                                 run 40, ``workload``
rail off for 401 cycles                                228 beats taken, 171 cycles stalled       run 40, ``workload``
codewords through the power-down, unknown outputs      96 of 96 and 16 of 16 delivered, none     run 40, ``workload`` and ``basic``
ack after the request rose, 11 codewords in the block  710 cycles                                ``test=drain`` (:doc:`testbench`, Results)
drain at an iteration limit of 10, worst case          1,702 cycles, a bound, with                :doc:`testbench`, section Drain bound
                                                       ``m_axis_tready`` high, no BIST and no
                                                       record read (a read adds at most 12)
=====================================================  ========================================  ========================================

Clocks and resets
-----------------

``clk`` runs at 833 ps, and ``tck``, asynchronous to it, at 20 ns. Both run
at 10 ns in ``scan_shift``. The top's port budgets count from the mean clock
arrival at its registers, and the insertion delay is that mean seen from the
``clk`` pin, so balance the chip's tree with the top's ``clk`` pin as a sink
that carries this insertion. The timing views carry it as the clock tree
path of ``clk`` and of ``tck``. The views stage writes the ``clk`` figure to
``outrigger_CORNER_insertion.txt`` and none for ``tck``, and no ``tck``
figure at TT is given.

==============================================  ========  =============  ======  ==========================================
insertion delay (ps)                            SS        TT             FF      run
==============================================  ========  =============  ======  ==========================================
``clk`` at the top's pin, views stage           446.7     334.4          270.3   run 40
``clk``, final stage with the input driver      456.6     not measured   274.8   run 40
``tck``, final stage with the input driver      182.5     not measured   109.2   run 40
==============================================  ========  =============  ======  ==========================================

The port registers have the least clock margin. In run 40 they lie within
27.5 ps of the mean at SS in the final stage (target 30 ps) and within
26.9 ps in the sign-off (limit 41.65 ps), against 23.1 and 21.4 ps in run 27
and 28.5 and 30.1 ps in run 13. The late end is the ``s_axis_tdata`` input registers (record *Top route
4*, section Analysis of runs 12 and 13).

The timing model assumes the budgets below (:doc:`constraints`), each a
``-max`` figure with a ``-min`` of 0. Every input, the clocks included, is
driven by ``BUFx4_ASAP7_75t_R``, and every output loads 10 fF. The timing
views are written without the driver, because the model would count the
clock port's driver into every arc, so your constraints must set the real
drivers. ``tdo`` changes on the falling edge of ``tck``.

========================================================  =====  ==================================  ===================
ports                                                     clock  ``func``, ``engines_off``,          ``scan_shift``
                                                                 ``mbist``
========================================================  =====  ==================================  ===================
``s_axis_*`` inputs, ``m_axis_tready``                    clk    330 ps in                           330 ps in
``s_axis_tready``, ``m_axis_*`` outputs,                  clk    420 ps out                          420 ps out
``pmc_down_ack``, ``pmc_idle``
``scan_in``, ``scan_out`` but bit 20                      clk    330 ps in, 420 ps out, two cycles   2,000 ps in and out
``tms``, ``tdi``, ``tdo``, ``scan_in[20]``,               tck    4,000 ps in and out                 2,000 ps in and out
``scan_out[20]``
``rst_n``, ``trst_n``, ``pmc_down_req``, ``pmc_rail_ok``  none   500 ps to the synchronizer          the same
========================================================  =====  ==================================  ===================

Hold ``rst_n`` low for at least 8 ``clk`` cycles with the clock running, and
``trst_n`` for at least 4 ``tck`` cycles or for any length with ``tck``
stopped. ``rst_n`` does not reset the TAP. After ``trst_n`` rises, hold TMS
high for two ``tck`` cycles before leaving Test-Logic-Reset, because the
TAP's reset passes a two-stage synchronizer.

Scan and TAP access
-------------------

Every flop is a scan flop but the two of the TAP's reset synchronizer, and
``scan_in`` and ``scan_out`` are 69 bits wide. No chain holds more than 400
flops or crosses a clock. The lengths below are those of run 40's chain
lists, which leave the spare flops out.

=====================  ========================================  =====  ======================================
scan bits              chains                                    clock  flops a chain, run 40
=====================  ========================================  =====  ======================================
0 to 19                20 top chains                             clk    321 to 336 (6,705 flops)
20                     the TAP chain, falling-edge ``tdo`` last  tck    163
21 + 12e to 32 + 12e   12 chains of engine e, 48 in all          clk    312 to 321 (3,843 flops a partition)
=====================  ========================================  =====  ======================================

Hold ``scan_mode`` at 1 for the whole test and ``scan_en`` at 1 while you
shift, with both clocks at 10 ns. Clock gates take ``scan_en`` on their test
enable. With ``scan_mode`` at 1 the clamps are open, so keep ``VDD_DEC`` up
for every scan test, and ``pmc_down_ack`` and ``pmc_idle`` stay at 0, so the
power controller sees no acknowledge. In functional use hold both at 0. All
69 chains shifted in the scan shift check on the final netlists of run 40,
and the scan capture check compared 1,380,410 captured bits of the top with
its partitions against the synthesized netlists with no mismatch
(:doc:`checks`, section Scan capture). ``trst_n`` sets the two flops
outside scan.

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
``0001``. It has no boundary-scan register. Test-Logic-Reset selects IDCODE,
and every code not listed selects BYPASS. The registers are specified in
:doc:`interface`, section JTAG.

=======================  ============  ========================================================================
code                     instruction   data register
=======================  ============  ========================================================================
``0001``                 IDCODE        32 bits, ``0x20DEC001``; the manufacturer field (bits 11:1) is 0 and is
                                       assigned at chip integration
``1000``                 MBIST_CTRL    1 bit, the BIST start request
``1001``                 MBIST_STATUS  8 bits, read only
``1010``                 READ_SEL      5 bits, the index of the record to load
``1011``                 READ_DATA     137 bits, read only, the record that READ_SEL loaded
``1111`` and all others  BYPASS        1 bit
=======================  ============  ========================================================================

Memory BIST through the TAP
---------------------------

BIST runs March C- at ``clk`` speed on the six macros of the top and the six
of every engine that is not isolated, and logs for each macro whether it
failed, the first failing address and the failing bits of that read. It
destroys the macro contents. Data registers shift least significant bit
first.

#. Take the TAP out of reset (see `Clocks and resets`_), load MBIST_CTRL,
   shift in 1 and pass Update-DR. The ``clk`` side takes the rise of the
   request as the start.
#. The ingress takes the packet in progress up to its TLAST and then holds
   ``s_axis_tready`` low. Every queued codeword decodes and leaves, so keep
   ``m_axis_tready`` up. The run starts at least 128 cycles after the start,
   and the ingress macros set its length at 2,560 cycles.
#. Load MBIST_STATUS and read it until bit 1 (done) is 1. Bit 0 (busy) is 1
   while BIST drains or runs. Bits 7:2 are captured only once done is 1, and
   they stay static until the next start.
#. Read bit 2 (fail), bit 3 (refused) and bits 7:4 (engine e not tested). A
   start while the engines are isolated and codewords are queued is refused.
   With the engines isolated and nothing queued, only the top's macros are
   tested.
#. For each record, load READ_SEL, shift in its index and pass Update-DR.
   Wait at least 20 ``clk`` cycles and 2 ``tck`` cycles, then load READ_DATA
   and shift out 137 bits.
#. Load MBIST_CTRL and shift in 0, so that the next start is a new rise.
   Test-Logic-Reset also clears the request.

When BIST ends, the FIFO pointers, the descriptors and the engine slots are
cleared and traffic resumes. In READ_DATA a failing bit is 1 where the first
failing read differed from the value that March C- expected. Index 30
selects no record.

=========  ============================================  ===========================================================
index      record                                        READ_DATA
=========  ============================================  ===========================================================
0 to 3     ingress FIFO macro m (entry bits 128m + 127   bit 0 failed, bits 8:1 first failing address, bits 136:9
           to 128m)                                      failing bits (data bit j at bit 9 + j)
4, 5       egress FIFO macro, bits 63:0 and 127:64       bit 0 failed, bits 7:1 address (bit 8 is 0), bits 72:9
                                                         failing bits
6 + 6e +   engine e, macro m: 0 x low, 1 x high, 2 y     as for the egress macros, with the address slot x 64 +
m          low, 3 y high, 4 f low, 5 f high              column
31         sticky status                                 bits 7:0 ``cfg_extra_beats``, bits 15:8 ``cfg_limit_zero``,
                                                         bits 23:16 ``undecoded_count``
=========  ============================================  ===========================================================

Order and latency
-----------------

The read scheduler can rely on the figures below (specification, sections
Throughput and Latency). The run 40 figures are those that its sign-off
read from the testbench (record *Release 1.3*), equal to those recorded in
runs 22 and 27.

=======================================================  =====================================  ===============================
figure                                                   rule                                   run 40
=======================================================  =====================================  ===============================
codeword interval at an iteration limit of 3             one codeword per 64 cycles             64 cycles
codeword interval at a limit of 10, codewords            one codeword per 64 cycles             64 cycles (66 in run 13)
converging in iteration 3
latency overhead, last input beat to first output        at most 20 cycles beyond 64k           20 cycles
beat, without contention
latency with one codeword in the block, k = 0 to 10      at most 64k + 20 cycles                20, 84, 148, 212, 276, 339, 404,
                                                                                                468, 531, 596 and 653 cycles
=======================================================  =====================================  ===============================

"Without contention" means that the block holds at most four codewords,
counted from the first input beat to the last output beat, and no other
result is waiting for or leaving on ``m_axis`` when its result is ready,
with ``m_axis_tready`` high. With more codewords, a
codeword that needs four or more iterations can take 64k + 22 cycles, a
bound that the testbench does not check. A codeword that converges in an
iteration other than 3 costs its engine about eight slots more than
64 (k + 1).

=====================================  ===========================================================================
case                                   outcome
=====================================  ===========================================================================
order of results                       completion order, not input order, so results are matched by tag
two engines finish in the same cycle   the lower engine's packet leaves first
codewords of one engine                unloads keep load order, also for a held codeword
every codeword packet                  exactly one output packet of 60 beats with its tag; a short or long packet
                                       sets the framing error
configuration packet                   applies to every codeword behind it in the stream and to none before it
``rst_n``                              every codeword accepted before it is discarded, and no output follows
BIST start                             every queued codeword decodes and leaves before BIST runs
power-down                             every codeword already assigned reaches the egress before the clamps
                                       close, and the rest wait in the ingress FIFO
=====================================  ===========================================================================

Metal-only changes
------------------

Both levels carry spare cells for a logic fix after tape-out (Top
floorplan, section Spare cells): 47 groups in each partition and 68 in the
top, with every input tied low and every output open. A metal-only change
starts from the routed DEF and netlist of the release (``outrigger.def``,
``ldpc_engine.def``, ``outrigger.v`` and ``ldpc_engine.v`` in the hand-off
set, with their sha256 in ``manifest.txt``), and from the spare list
``spares.txt`` of the level, which gives every spare's name, cell, place and
group.

The change may alter the metal and via layers from the lowest layer that
routing uses. The router draws signal wires on M1 to M6 in the partition and
M1 to M7 in the top, and the grid's straps reach M9 at the top, so M1 to M9
and V1 to V8 may change. M1 is shared with the cells' own layouts, whose M1
shapes must stay as drawn. Every layer below M1 stays fixed: the wells, the
active and gate layers and the fins, the threshold implants (``LVTN`` to
``SLVTP`` in the LEF), the local interconnect and ``V0``. No cell may be
added, removed, moved, resized or swapped to another threshold, because each
of these changes a base layer.

To use a spare, you cut its input from the group's tie net
``spare_gNNN_low`` and route the new connections to it, and route its output
to the loads that the fix needs. A spare flop also needs its ``CLK`` joined to
a nearby leaf net of the clock tree, and its ``SE`` and ``SI`` tied low or
joined into a chain between two neighbours. The tie-high of each group
gives a constant 1.

The change is judged by the sign-off's ``frozen`` check (sign-off help,
section logic, item frozen), with the release's routed DEF of the level as
its start. A level's configuration for such a change adds, for example::

   [frozen]
   start = "build/handoff/ldpc_engine/ldpc_engine.def"
   keep = ["ports", "pins", "outline", "placement", "base_layers"]

``base_layers`` requires the same cells in the same places, fill included,
and ``placement`` that no start cell moved or was removed, so the check fails
on any change below M1. ``logic`` and ``netlist`` are left out, because the
fix changes connections; the fix itself is shown by the bench and the
equivalence checks against the new RTL, with the new synthesized netlist as
``files.synth``. The level's other checks then run as for a release.

A rebuild of this commit from a clean clone at the same thread count gives
the release's databases: the run record *Release 1.1* compares the
checksums of a second build with those of the release manifest.

ECO history
~~~~~~~~~~~

Release 1.2 is the only metal-only change so far. At its commit ``make
base-1.1`` rebuilds release 1.1 and checks its routed DEFs against the
release's sums, and the change stage wires spares of the top on that
database (Top back end, section Metal-only change of release 1.2). Release
1.3 mends RTL defects and is built again from its RTL, so every layer of the
top is new and every spare is unused. The partition's layout is release
1.1's. Every metal revision of the part reads a new IDCODE version (bits
31:28), and a new layout keeps the version of the release before it.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - what changed
     - layers changed
     - IDCODE
   * - 1.0
     - ``ec92b7f``
     - first release
     - all
     - ``0x10DEC001``
   * - 1.1
     - ``1771de8``
     - spare cells at both levels, scan capture shown; a new placement
     - all
     - ``0x10DEC001``
   * - 1.2
     - ``28d9f77``
     - undecoded count in sticky status bits 23:16 and IDCODE version 2,
       built from 103 spare cells of the top (80 gates, 9 flip-flops and 14
       tie-high cells); the partition is release 1.1's
     - top: wires and vias of the changed nets on M1 to M7 and V1 to V6;
       partition: none
     - ``0x20DEC001``
   * - 1.3
     - ``d09be4a``
     - ingress single-beat entries, the TAP's reset without ``tck``, the
       sticky status and BIST log reads and a power sequencer assertion
       mended; a new placement of the top from its RTL, the partition
       release 1.1's
     - top: all; partition: none
     - ``0x20DEC001``

Known limitations and open rows
-------------------------------

No sign-off row is open. Both levels give SIGNOFF PASS with the release
bars in run 40 (release 1.3), and the project's own checks on its final
layouts (flat timing, scan shift and capture, the spare cells, the
power-off run, the TAP, TAP reset, BIST and undecoded count runs on the
netlists, the clock targets, the floorplan, bump and SLVT checks) all pass
(record *Release 1.3*). The smallest margins are flat setup at SS, +5.7 ps,
the partition's hold at FF, +8.9 ps, flat hold at FF, +9.8 ps, and the top's
setup at SS, +22.3 ps (release 1.2 gave +7.1, +8.9, +4.1 and +15.4 ps). The
top's SLVT share is 24.2%, 3.8 points under the limit. Power and IR drop are measured over the
workload's peak window, and every share holds there (0.50% of 0.6% in the
partition, at most 1.58% of 1.8% at the top).

The FIFO macros have typical-only timing views, which the constraints derate
by 10%, so every figure on a path near a macro is an estimate, the top's
worst setup path among them. The merged GDS holds the SRAM macros as empty
cells (``fakeram_256x128`` and ``fakeregfile_128x64``), because the kit gives
them no layout. The kit's LEF has no antenna rules, so the antenna check can
find nothing.

In run 40 the mutant check caught 29 of 30 mutants at the partition and 28
of 30 at the top, and 17 of 20 and 17 of 20 in control logic (:doc:`testbench`,
section Mutants, which gives the reason for every survivor). The survivors
of that draw are below.

=========  =============================================================================================
level      survivor
=========  =============================================================================================
partition  read enable of a column store macro stuck at 1
partition  ``eng_mbist``: ``bist_done`` inverted outside a session; reset of ``bist_fail`` lost
partition  ``fetch_last_q`` set by the engine's clear
top        test pin of a clock gate inverted; engine 0 given ``bist_en`` while isolated; a reset of
           engine 3's input registers lost
top        engine 0 keeps a confirmed speculative load in its speculative mode up to the last beat,
           which no port shows; a term of the speculation window stuck at 0, which is proved to
           change nothing
=========  =============================================================================================

The checks leave these cases open (:doc:`testbench`, section Limits of the
bench, and :doc:`checks`, section Four-state power-off):

* No run shows at the ports that a load was speculative, refused or held.
* The macro models hold one stuck cell. Address decoder, coupling and
  transition faults are not modelled.
* The scan shift and capture checks run without delays. The capture check
  masks the bits that take macro read data (about 10% at each level),
  compares no primary output and gives no capture edge to ``tck``, and no
  fault simulation was run, so no stuck-at coverage of a pattern set is
  claimed.
* The largest distance from a row to the nearest spare group is 44.0 um in
  the partition and 64.7 um in the top, in rows beside channels that the
  plan keeps free of spares. A spare flop needs its clock joined to a leaf of
  the tree.
* The power-off run has no delays, so neither the ramp of the rail nor
  glitches on the clamp controls are modelled. It powers down once, with
  scan, BIST and the TAP idle, and leaves the top's own scan outputs
  unchecked.
* A TAP reset clears READ_SEL's read toggle, which the ``clk`` side can
  take as a read of index 0. The read changes only READ_DATA.
* The kit's Liberty gives no minimum pulse width for the asynchronous set
  and clear of the TAP's synchronizer flops, so the shortest ``trst_n`` pulse
  that the silicon takes is not known.
* The TAP and BIST runs on the final netlists start every register from a
  random value (seed 1), not from unknown, because a scan chain that ends on
  a register without reset leaves its ``scan_out`` bit unknown until the first
  shift, and the testbench reads every output.

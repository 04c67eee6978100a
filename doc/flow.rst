Flow
====

The partition ``ldpc_engine`` is built by make, one stage at a time, from the
RTL to a placed database with its abstract and timing views. Each stage is a
script of its own and saves its result, so a change restarts the flow at the
first stage whose inputs changed. The tools that run each step, and their
versions, are listed in ``tools/README.rst``.

Running the flow
----------------

Run every command from the root of the checkout.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make synth-engine``
     - synthesizes the partition at the SS corner from ``rtl/engine/files.f``
   * - ``make floorplan-engine``
     - floorplan, scan flops and power grid
   * - ``make spares-engine``
     - the spare cell groups, placed and fixed after a trial placement (Top floorplan, section Spare cells)
   * - ``make place-engine``
     - global placement, scan stitching, port buffers, repair, detailed placement and the placed timing report
   * - ``make views-engine``
     - LEF abstract and Liberty views of the placed partition, one corner a session
   * - ``make equiv-engine``
     - proves the placed netlist equal to the RTL
   * - ``make ci-flow``
     - the part that CI runs: synthesis, the partition flow through placement with its checks, then the proof
   * - ``make vectors``
     - writes the testbench vectors from the reference model
   * - ``make clean``
     - removes the partition's build folder

``THREADS`` sets the threads of each tool run (4 by default) and ``CPUS`` a
CPU list that each run is pinned to, for example ``make place-engine
CPUS=8-11``. ``ENGINE_DIR`` moves the results (default
``build/ldpc_engine``) and ``ENGINE_FILES`` names another file list.

A stage depends on the content of its inputs, not on their dates. Before each
stage make writes the SHA-256 sums of the stage's scripts, constraints and the
previous stage's result into ``STAGE.inputs``, and touches that file only when
a sum changed. Editing ``place.tcl`` therefore reruns placement and the views
only, and a synthesis that gives the same netlist reruns nothing after it. A
stage that fails leaves no result, so the next ``make`` runs it again.

Stages and results
------------------

Results go to ``build/ldpc_engine/``. The router's databases (``.odb``) are
read only by the router, so every stage that others read also writes DEF.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - result
   * - synthesis
     - ``tools/synth_engine.tcl``
     - ``synth/ldpc_engine.v``, ``synth/stages/`` for the proof, cell and timing reports, ``synth/synth.log``
   * - floorplan
     - ``flow/ldpc_engine/floorplan.tcl``
     - ``floorplan.odb``, ``floorplan.def``
   * - scan flops
     - ``flow/ldpc_engine/scan_swap.tcl``
     - ``scan.odb``
   * - power grid
     - ``flow/ldpc_engine/pdn.tcl``
     - ``pdn.odb``, ``pdn.def``
   * - spare cells
     - ``flow/ldpc_engine/spares.tcl`` with ``flow/common/spares.tcl``, run twice (``SPARE_STEP=query`` for the
       trial placement, then ``insert``)
     - ``spare_density.txt``, ``spares.odb``, ``spares.def``, ``spares.txt`` (the plan list), ``spare_query.log``
   * - placement
     - ``flow/ldpc_engine/place.tcl``, ``scan_stitch.tcl``, ``report_stages.tcl``
     - ``placed.odb``, ``placed.def``, ``placed.v``, ``scan_chains.txt``, ``reports/place_*.rpt``
   * - views
     - ``flow/ldpc_engine/views.tcl``
     - ``ldpc_engine.lef``, ``ldpc_engine_slow.lib``, ``ldpc_engine_fast.lib``, ``ldpc_engine_typical.lib``
   * - proof
     - ``flow/ldpc_engine/netlist_for_proof.tcl``
     - ``proof/`` with the job, the reference and the netlist in ``proof/in/``, ``proof/check.log``

Each stage writes its log beside its result (``floorplan.log`` and so on)
and prints its progress and checks while it runs.

Floorplan
~~~~~~~~~

The core is square, sized from the synthesized cell area and the macros at
46% utilization, and snapped to whole rows and sites. The die adds 1.08 um on
each side for the pins. The six macros are found by their index in the column
store (0 x low, 1 x high, 2 y low, 3 y high, 4 f low, 5 f high) and placed R0
as three stacked pairs, bits 63:0 south, centred in height:

* the y pair 8.64 um from the west edge of the core, leaving a channel for its
  pins (they face west on M4),
* the f pair a further 8.64 um east of the y pair, behind its own pin channel,
* the x pair 8.64 um from the east edge, so that the unload registers fit
  between it and the east pins.

Macro corners are snapped to 0.432 um in x and 0.048 um in y, which keeps
their pins on the M4 tracks. Rows are cut 1.08 um around each macro, and taps
are placed every 25 um. The macros' own obstruction covers M1 to M4 over
their outline, so no further routing blockage is drawn.

Pins are placed by interface, evenly along each edge, in bit order from south
to north on the side edges and from west to east on the others:

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - west
     - M4
     - ``rst_n``, ``ld_req``, ``ld_valid``, ``ld_last``, ``ld_frame_err``, ``ld_tag``, then each ``ld_hard``
       bit beside its ``ld_flag`` bit with ``clk`` in the middle, then ``cfg_weight``, ``cfg_iter_limit``,
       ``cfg_threshold``
   * - east
     - M4
     - ``ul_req``, ``ul_grant``, ``ul_valid``, ``ul_last``, ``ul_status``, ``ul_tag``, ``ul_data``, ``st_idle``
   * - north
     - M5
     - ``bist_*``, with ``scan_out[i]`` among them above the band of chain i
   * - south
     - M5
     - ``scan_en``, ``scan_mode``, ``scan_in``

Scan flops
~~~~~~~~~~

Every flop is replaced by its scan twin of the same drive and threshold
(``DFFHQNx1`` by ``SDFHx1`` and so on), keeping its name, nets and place. Both
have only ``QN``, so the stored value keeps its polarity. ``SE`` joins
``scan_en``, and ``SI`` stays open until the chains are stitched. A flop
without a twin stops the stage. At the top the two flops of the TAP's reset
synchronizer (``u_jtag_tap.u_trst_sync.stage1`` and ``stage2``, kit flops with
asynchronous set and clear) are kept as they are, and the stage stops unless
there are exactly two.

Power grid
~~~~~~~~~~

The grid joins ``VDD`` and ``VSS`` on M1 and M2 rails, M5 straps (0.12 um at
4.32 um) and M6 straps (0.288 um at 2.7 um). The M6 straps are the
partition's supply pins. A macro grid joins each macro's M4 rails to the M5
straps that cross it. No ``-cut_pitch`` is needed below M6; the top's
connection from M7 to these M6 pins needs ``-cut_pitch {0.34 0.08}``.

Placement
~~~~~~~~~

Global placement is timing driven at a target density of 0.62. The scan
chains are then stitched by location on ``clk``: the flops are cut into 10
bands from west to east with equal counts, and each band is ordered from
south to north, turning at every 2.7 um, from ``scan_in[i]`` to
``scan_out[i]``. The ties that held the scan outputs low are removed.
``scan_chains.txt`` lists each chain in shift order,
from the flop next to ``scan_in``. Each flop's ``QN`` feeds the next ``SI``,
so the shifted data inverts at every flop of a chain.

Every port but ``clk`` then gets a buffer of its own at its pin, so that no
port meets a flop or gate directly. This is done after stitching, so that the
scan outputs are buffered too. Inputs get ``BUFx4_ASAP7_75t_R`` and outputs
``BUFx6f_ASAP7_75t_SL``. The faster output buffer is needed because the scan
outputs leave from registers late in the clock tree into a budget of 690 ps,
where an RVT buffer missed setup by about 13 ps. A port that nothing reads
(``scan_mode``) gets none. The port buffers are marked ``set_dont_touch``,
because setup repair otherwise removes them again. Hold buffers that repair
adds on a port's own net are allowed, since sign-off and the flow's check
accept any buffer or inverter there.

The design is then repaired (long nets, the ``scan_en`` tree, setup) and
legalized.

The placed timing at SS uses ideal clocks, the scan flops and clock gates, the
derates and the setup uncertainty. The report gives WNS, TNS and the worst
slack of each loop stage, with the three worst paths of each in
``reports/place_C1.rpt`` to ``place_C3.rpt``:

.. list-table::
   :header-rows: 1

   * - stage
     - endpoints
   * - C1
     - the scorer registers (``unsatisfied_q``, ``level_q``, ``current_q``) behind the macros and the
       forward rotators
   * - C2
     - ``rotated_c3`` and ``next_c3`` behind the compare and the reverse rotators
   * - C3
     - the syndrome (``u_syndrome.slices``, ``u_syndrome.zero``)

Views
~~~~~

The views are written from the placed database, one corner a session, from
the constraints without drivers. They serve the top's first placement, before
the partition has a clock tree, so their clock insertion is that of ideal
clocks.

Checks
------

The flow stops with an error, and prints ``CHECK FAIL``, on any of these:

.. list-table::
   :header-rows: 1

   * - check
     - stages
   * - a query of the constraints that matches nothing (port, pin, cell, net, clock or library cell)
     - floorplan, placement
   * - an endpoint that no clock constrains, an unclocked register, a loop or a register on several clocks
     - floorplan, placement (after stitching)
   * - a macro that is not fixed, lies outside the core, off the manufacturing grid or over another
     - floorplan, placement
   * - a port without a pin
     - floorplan
   * - a flop without a scan twin
     - scan flops
   * - a supply pin on no supply net, a supply net whose grid is not connected, no supply pins
     - power grid, placement (after repair)
   * - a chain of more than 400 flops
     - placement
   * - a port, ``clk`` aside, whose net meets a cell other than a buffer or inverter
     - placement (before and after repair), clock tree, global routing, detailed routing
   * - SLVT over 28% of the cells
     - placement

Each check was seen to fail on a bad input (see the run record of the first
placement). The port buffer check was seen to fail on the routed layout of
the run record ldpc_engine route 2, where 14 ports meet logic directly (see the run
record ldpc_engine route 3).

Equivalence
-----------

The proof compares the placed netlist, with its scan flops, repair buffers and
stitched chains, against a reference of the RTL. The scan outputs are taken
off both, ``scan_en`` and ``scan_mode`` are held at 0, and both designs start
from ``rst_n`` held low for four cycles. Registers are matched by behaviour,
guided by the synthesis stages. The job is written by ``tools/tools.mk`` into
``build/ldpc_engine/proof/`` and runs in the real folder behind the ``build``
link. Only a proof that ends with exit 0 passes, and the time is capped at
1,800 s.

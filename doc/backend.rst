Partition back end
==================

The back end takes the placed partition ``ldpc_engine`` to a routed layout,
its GDS and the views that the top is built with. It starts from
``placed.odb`` of the placement stage and runs five stages, each a layout
script in ``flow/ldpc_engine/`` that reads the database of the stage before
and writes its own.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - writes
   * - clock tree and its repair
     - ``cts.tcl``
     - ``cts.odb``, ``cts.def``
   * - global routing and repair
     - ``groute.tcl``
     - ``groute.odb``, ``groute.guide``
   * - detailed routing, fill, final DEF and netlist
     - ``route.tcl``
     - ``route.odb``, ``route.def``, ``final/ldpc_engine.def``, ``final/ldpc_engine.v``
   * - GDS and its picture
     - ``flow/common/gds_merge.py``, ``picture.py``
     - ``final/ldpc_engine.gds``, ``final/ldpc_engine.png``
   * - views of each corner, clock network check
     - ``final_views.tcl``, ``clock_check.tcl``
     - ``final/ldpc_engine.lef``, ``final/ldpc_engine_CORNER.lib``, ``final/ldpc_engine_CORNER.spef``,
       ``final/ldpc_engine_CORNER_insertion.txt``

``CORNER`` is ``SS``, ``TT`` or ``FF``. Every folder above is under the
partition's build folder (``build/ldpc_engine`` unless ``ENGINE_DIR`` says
otherwise). The tool commands are in ``tools/backend.mk`` (see ``tools/``).

Running the back end
--------------------

Each stage has a make target: ``cts-engine``, ``groute-engine``,
``route-engine``, ``gds-engine`` and ``final-views-engine``. A stage keeps a
record of its inputs by content (``STAGE.inputs``), so a change to a script,
a constraint or the database before it reruns that stage and those after it,
and nothing earlier. To run the back end on a copy of a placed database in a
folder of your own, give that folder as ``ENGINE_DIR`` and keep make from
remaking the placement::

    make ENGINE_DIR=build/mine -o build/mine/placed.odb final-views-engine gds-engine

Every stage prints its figures as ``timing:`` lines and its checks as
``CHECK PASS`` or ``CHECK FAIL`` lines, and stops on the first failed check.
Reports go to ``reports/`` in the build folder.

The port buffers of the placement stage (see the flow's placement section)
are marked ``set_dont_touch``, so that no repair of the back end removes or
resizes them. The clock tree, global routing and detailed routing stages each
check again that every port but ``clk`` meets only buffers or inverters, and
fail otherwise. To run the check on a saved layout, source
``flow/common/checks.tcl`` in a session that has read the libraries and the
database, and call ``check_port_buffers {clk}``.

Timing scenes
-------------

The clock tree and routing stages repair timing in four scenes: the
functional and scan shift modes (``ldpc_engine_func.sdc`` and
``ldpc_engine_scan_shift.sdc``) at SS and at FF. The shift mode is repaired
for hold because the scan paths from one flop to the next are short, and the
functional mode holds ``scan_en`` at 0. The memory BIST mode needs no scene of
its own, because its case analysis only removes paths that the functional
mode also times.

Hold is repaired to a margin of 6 ps at every end, since hold inside a block
was found 4 to 6 ps worse in flat timing of the top than in the block alone.
The inputs of the column store macros get 25 ps of hold uncertainty in the
flow instead of 8 ps, because the macros have a typical view only. Neither
margin is in the SDC, so sign-off times the constraints as written.

Clock tree
----------

The tree is built for ``clk`` from a ``BUFx12f`` root with LVT buffers of
``BUFx4`` to ``BUFx12f``. Its slew aim is 50 ps at every pin of the clock
network at SS, set with ``set_max_transition -clock_path`` so that the nets
above the leaves are held to it too. This leaves room under the limit of
60 ps at typical once the wires are routed. Skew is bounded at 25 ps. Clock
wires are estimated with the resistance of M5, the layer the trunks are
routed on, because the platform's default for clock wires (51 ohm/um) is
almost three times that of M5.

The clock pins of the six ``fakeregfile_128x64`` macros are taken off the
clock net before the tree is built, because the tree builder would otherwise
give them a branch of their own that arrives early. After the tree, each
``rclk`` and ``wclk`` pin gets a ``BUFx12f`` of its own, placed at the
nearest leaf buffer and fed from the same net, so that it switches with the
leaf buffers. A macro clock pin loads 25 fF, which no leaf buffer can drive
within the slew aim. The leaf buffers are found by walking the tree from the
``clk`` port through buffers only, so that no macro is hung on a branch
behind a clock gate, and only those at the depth that most leaf buffers have,
or deeper, are taken, so that no macro is fed from a branch near the root.

After the tree the constraints are read again with ``::clock_tree_built`` set,
so that the port budgets count from the mean clock arrival at the registers.
Every tree buffer whose net then leaves a pin over the aim of 50 ps is
upsized by one size, in up to three rounds, and the cells are legalized. The
tree builder can hang a long branch on a small buffer: in run 23 one
``BUFx6f`` drove five leaf buffers over 80 um of wire and left 61.3 ps at a
leaf input (run record *Spare cells at both levels*). Timing is then repaired
for setup and hold and the cells are legalized.

Global routing
--------------

Signals route on M2 to M6 and clocks on M4 to M6. Global routing keeps 30% of
M2 and 20% of M3 to M5 for the detailed router. M6 keeps all its tracks,
because its supply straps already take a third of them and it is the only
horizontal layer over the macros. Half of M4 is kept free in a 3 um strip
west of each macro, where its pins are reached.

The design is routed once with overflow allowed, repaired on the global
routes, and then routed again from scratch. The stage fails if that last
route leaves any gcell over capacity.

Detailed routing
----------------

Before routing, V4 and V5 are blocked on a strip from the pin edge of each
macro 0.3 um into it. The macro pins sit on M4 at every third track, and
without the strip the router stacks a via on each pin and the stacks of
neighbouring pins short. With it, the pins are reached on M4 from vias in the
channel. The router runs with seed 7. Markers that it leaves are mended with
``finish_route``. The wires of any net that still holds a marker are then
taken off and those nets are routed again, up to three times. The strips
stand for no shape of the layout, so they are removed after routing and the
markers are counted afresh without them. The stage fails on any marker left
then and on any antenna violation. Note that the kit's LEF has no antenna
rules, so the antenna check can find nothing.

Filler cells (``FILLER`` and ``FILLERxp5``) fill the rows after routing. Decap
cells are left out, because cells laid after the route can break the spacing
to the wires already there. The database and DEF are written before
extraction, and the netlist is written without fillers and taps.

GDS
---

``flow/common/gds_merge.py`` reads the routed DEF with the kit's KLayout
layer map and the LEF files by full path (the technology file names its LEF
relative to the DEF's folder, and a DEF read from another folder loses its
vias), replaces every cell with its layout from the kit's GDS, and fails on
any cell left without layout. ``fakeregfile_128x64`` has no GDS and is allowed
as an empty cell. ``flow/ldpc_engine/picture.py`` draws the GDS into
``final/ldpc_engine.png``.

Views
-----

Each corner's views are written in a session that has only that corner's
libraries, because with several corners loaded the fast view takes the slow
clock-to-output. The constraints are ``ldpc_engine_views.sdc``, which has no
``set_driving_cell``, because the timing model would count the clock port's
driver into every arc. The session extracts the routed layout, writes its
SPEF, times with it, and writes the timing model. The SS session also writes
the LEF abstract.

The insertion delay of ``clk`` (the mean clock arrival at the registers) is
written for each corner to ``final/ldpc_engine_CORNER_insertion.txt``. The
top's registers are balanced to it.

Clock network check
-------------------

``clock_check.tcl`` reads the routed layout and the SPEF of one corner, the
constraints of the three modes (``func``, ``scan_shift`` and ``mbist``), and
measures with ``flow/common/clock_report.tcl``:

* the slew at every pin of the clock network, from the ``clk`` port through
  every buffer and clock gate to the clock pins of the registers and macros
* the insertion delay, the mean latency at the register clock pins, midway
  between early and late
* the skew, the spread of those latencies
* how far the port registers and the macro clock pins lie from the mean
* whether a macro clock pin lies behind a clock gate

.. list-table::
   :header-rows: 1

   * - check
     - limit
   * - clock pin slew, at each corner and mode
     - 60 ps (``CLOCK_SLEW_LIMIT`` to change it)
   * - port registers from the mean latency
     - 30 ps
   * - macro clock pins behind a clock gate
     - none

The slew limit is that of the specification at typical, applied at every
corner, which the tree is built to meet. The check fails where a pin is over
the limit, and it fails when it cannot read a slew or an arrival. The
measurements of each pin are in ``reports/clock_CORNER_clock.rpt``.

Results
-------

The figures below are those of the run record ldpc_engine route 3, on the
placement with port buffers.

.. list-table::
   :header-rows: 1

   * - corner
     - insertion at the views
     - insertion with the port's driver
     - register skew
     - worst clock slew
   * - SS
     - 177.5 ps
     - 187.3 ps
     - 13.1 ps
     - 45.4 ps
   * - TT
     - 132.2 ps
     - 138.6 ps
     - 10.6 ps
     - 35.1 ps
   * - FF
     - 106.8 ps
     - 111.3 ps
     - 10.5 ps
     - 32.3 ps

The insertion at the views is the figure that the top balances to. It counts
from the ``clk`` pin with no driver, as the timing model does, and it is
written into each corner's Liberty as the clock tree path of ``clk``.

Known limits
------------

* Hold repair adds about 2,000 buffers (2,146 in route 2, 1,933 in route 3).
  In route 2 nearly all were on the edge registers of the input ports and on
  the scan inputs. Their minimum input delay of 0 ps against the mean clock
  arrival leaves about 45 ps to pad at SS, because the 5% derates on a tree
  of about 190 ps are not cancelled by a common path.
* The slew at the inputs of the macro clock buffers depends on how far the
  buffers lie from their leaf. It was the worst of the tree in route 2
  (58 ps at SS, close to the limit) and at most 45.4 ps in route 3. A second
  stage of buffering on the longest feeds would give room.
* The macro pin-access strips, the router seed and the rerouting rounds were
  found by trial on two placements. The placement of route 3 routed without
  a marker in the first pass, but a new floorplan or placement may need them
  again.
* The port buffers cannot be resized by repair, because they are marked
  ``set_dont_touch``. The scan ports have the least setup slack of the
  partition in the functional mode (about 20 ps after routing), because
  their budgets are 580 ps in and 690 ps out. The output buffers are SLVT
  for that reason.

Top back end
------------

The top is built on the partition's final views (``ENGINE_VIEWS``, default
``build/ldpc_engine/final``). Its stages follow the partition's, with one
more between detailed routing and the final views. You run them with
``make outrigger-gds`` and ``make outrigger-views``; ``make handoff`` runs
both levels in turn.

Unlike the partition, the top repairs timing in all four modes at SS and FF,
eight scenes in all. With the case analysis of ``engines_off``, the router's
timer takes slower conditional arcs of some complex gates on the paths into
the egress register files than in ``func``, although none of their inputs is
held. A top repaired in ``func`` and ``scan_shift`` alone therefore read
-0.1 ps there in flat timing (run 12), where OpenSTA, the sign-off's timer,
read +29.7 ps on the same SPEF (see :doc:`checks`, "What flat timing does not
show").

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - what it does
   * - clock tree
     - ``flow/outrigger/cts.tcl``
     - releases the register regions, then builds the ``clk`` and ``tck``
       trees with a buffer at least every 80 um of wire and the FIFO macros'
       clock pins held off and hung on leaf buffers afterwards; balances each
       partition's clock pin with its model's insertion against the
       registers' mean; mends any clock slew over 45 ps at SS by upsizing
       drivers, buffering branches over 80 um halfway and splitting leaves;
       repairs setup and hold
   * - global routing
     - ``groute.tcl``
     - routes at the router's own capacity, repairs without remapping, and
       stops on any congested gcell (a trial run may allow some with
       ``GROUTE_CONGESTION_ALLOWED``)
   * - detailed routing
     - ``route.tcl``
     - routes with vias kept off the FIFO macros' pin edges, reroutes the
       nets of any marker for up to three rounds (``ROUTE_MEND_ROUNDS``),
       checks antennas and fills
   * - repair on the routed layout
     - ``eco.tcl``
     - runs twice from make, at 3/6 ps and then 25/12 ps of setup and hold
       margin (``ECO_INPUT``, ``ECO_OUTPUT``, ``ECO_SETUP_MARGIN``,
       ``ECO_HOLD_MARGIN``); times the extracted routes, buffers any port that
       still meets logic, upsizes the driver of any clock pin over 58 ps at SS,
       repairs setup, delays the clocks of registers still short of setup
       (never of a port register), repairs hold, pads with a ``BUFx2`` each
       scan input that hold repair leaves under its margin, legalizes only the
       cells it changed and routes their nets again, then swaps the cells of
       paths still under 25 ps to SLVT
   * - final
     - ``final.tcl``
     - writes the final database, DEF and netlist, times the extracted layout
       and measures the trees (clock slew within 60 ps at SS and FF, port
       registers within 30 ps of the mean); ``make clock-check-top`` fails
       when one misses
   * - views
     - ``views.tcl``
     - writes the SPEF and timing model of each corner in a session of its
       own, from an SDC without drivers, the abstract once, and the insertion
       delay at the ``clk`` pin

The floorplan keeps soft placement blockages over the channels above each
BIST strip, so that the channels carry wires and repair buffers only (see
:doc:`floorplan`). The run record *Top route 2* gives the figures of the
routed top and the causes behind each of these steps, *Top route 3* the
power grid over M8 and M9 and the two repair rounds, and *Top route 4* the
clock tree with the regions released, the partitions' M7 straps, and what
sets the port registers' clock margin in run 13.

Metal-only change of release 1.2
--------------------------------

Release 1.3 is built by the stages above from its own RTL, so no metal-only
change is part of the build. The stage of release 1.2, which wired 103 spare
cells of the top on the rebuilt databases of release 1.1, stays in the tree
for reference and runs at commit ``28d9f77``, where ``make signoff`` first
runs ``make base-1.1`` (release 1.1 rebuilt from commit ``1771de8`` and held
to the sums in ``flow/outrigger/release-1.1.sha256``). Its files are below.

.. list-table::
   :header-rows: 1

   * - step
     - files
     - what it does
   * - nets by function
     - ``scripts/eco_nets.py``, ``flow/outrigger/metal_eco_taps.txt``
     - lists the nets of the release 1.1 top netlist equal to each function
       that the change joins, by evaluation over random register states
   * - change
     - ``flow/outrigger/metal_eco.tcl``, ``flow/outrigger/spares_used.txt``
     - wires the nearest free spares, clocks and stitches the new flops, routes
       the changed nets again and writes the used spare list, which must equal
       the committed one
   * - rerouted nets
     - ``scripts/def_nets_diff.py``
     - lists every net whose pins or wires differ from release 1.1's DEF

The run record *Release 1.2* gives the trials and the figures of that
change.

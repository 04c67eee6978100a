Top route 1
===========

This run took the top through its clock tree and global routing, on the
routed partition's final views in ``build/ldpc_engine/final``. The top's front
flow and the back end ran into ``build/topback/run1`` on 4 pinned threads:

::

    make -f Makefile -f tools/outrigger_backend.mk outrigger-groute \
        OUTRIGGER_DIR=build/topback/run1 ENGINE_VIEWS=build/ldpc_engine/final \
        ENGINE_LEF=build/ldpc_engine/final/ldpc_engine.lef \
        ENGINE_LIB=build/ldpc_engine/final/ldpc_engine_SS.lib CPUS=8-11 THREADS=4

The partition's views were written again while the run started, so the
layout that the tables give (layout C) rests on the later set. Its clock
insertion at the ``clk`` pin is 177.5, 132.2 and 106.8 ps at SS, TT and FF.
Synthesis of the top then gave 19,122 cells of its own, and placement
-45.2 ps with ideal clocks. Layouts A and B, which set the clock tree stage
up, rest on the earlier views (163.5 ps at SS) and the earlier netlist.
The later runs of the back-end stages gave make ``-o`` with the placed
database, so that a newer partition view would not start the front flow
again.

Detailed routing was not started. Global routing ends 154.9 ps short on the
clock paths at SS, far beyond the 5% of the period (42 ps) at which the
detailed router is worth its run time, and its congestion report keeps 9
entries.

Stages
------

Slack is the worst over the functional and scan shift modes at SS and FF.
The clock groups (``clk`` and ``tck``) are given apart from the group of the
path delay bounds, which holds the asynchronous inputs (see `Asynchronous
input bounds`_).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - WNS of the clock groups (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area
   * - placement (input, ideal clocks)
     - -45.2
     - -45.2
     - -615
     - +19.7
     - 0
     -
     - 52,749 um2 (59%)
   * - tree built, before repair
     - -167.2
     - -95.9
     - -2,665
     - -49.0
     -
     -
     - 52,802 um2 (59%)
   * - tree, after repair
     - -118.5
     - -54.7
     - -678
     - +6.2
     -
     -
     - 52,869 um2 (59%)
   * - global route, before repair
     - -139.1
     - -123.7
     - -7,687
     - -32.0
     - 0
     -
     - 52,869 um2 (59%)
   * - global route, after repair
     - -154.9
     - -154.9
     - -1,974
     - +3.0
     - 9 entries (router total 0)
     - not routed
     - 53,992 um2 (60%)

The clock tree stage passes every check it makes. The global routing stage
fails its overflow check and was not judged ready for detailed routing.

Clock tree
----------

The tree is built for ``clk`` and ``tck`` with the eight FIFO macro clock
pins taken off the net. The partitions' clock pins stay on it, so that the
tree balances each partition as a sink with the insertion of its timing
model. After the tree, each macro clock pin gets a buffer of its own, placed
at the nearest leaf buffer. Tree buffers whose input slew is over 50 ps at SS
get a larger driver. Layout C:

.. list-table::
   :header-rows: 1

   * - clock, corner
     - insertion
     - register skew
     - port registers from the mean
     - worst clock slew
     - partitions from the mean
   * - ``clk``, SS
     - 425.4 ps
     - 21.6 ps
     - 16.3 ps
     - 54.3 ps
     - -8.6 to -15.0 ps
   * - ``clk``, FF
     - 258.9 ps
     - 10.4 ps
     - 4.7 ps
     - 44.9 ps
     - +0.3 to -8.1 ps
   * - ``tck``, SS
     - 185.0 ps
     - 16.8 ps
     - 11.7 ps
     - 51.0 ps
     -
   * - ``tck``, FF
     - 105.9 ps
     - 15.7 ps
     - 7.9 ps
     - 42.3 ps
     -

A partition's offset is its clock pin arrival plus the insertion of its
views, less the mean arrival at the top's registers. The FIFO macro clock
pins lie within -4.5 to +0.0 ps of that mean at SS and -4.0 to +2.1 ps at FF.
The tree has 300 buffers and the 8 macro buffers. Hold repair at both corners took the worst
hold from -49.0 ps (at SS) to +6.2 ps (at FF).

Three rounds set the stage up:

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - worst clock slew at SS
     - partitions from the mean at SS
   * - A
     - tree with skew bounded at 25 ps
     - 81.1 ps at ``u_edge3.bist_log[32]``, 33 pins over 50 ps
     - -26.8 to -39.2 ps
   * - B
     - sink clusters at most 40 um across; a buffer before a partition's clock pin while it is 12 ps early
     - 123.9 ps at ``u_ingress.g_macro[2].u_ram.u_macro/clk``
     - +9.8 to +17.0 ps (one buffer each)
   * - C
     - macro buffers also from leaves one level above the common depth; drivers upsized; a partition buffer only while it is 20 ps early
     - 54.3 ps at ``u_edge3.bist_log[32]``
     - -8.6 to -15.0 ps (no buffer)

In layout A the registers in the thin strip north of ``u_engine3`` hung on a
leaf 100 um long. Smaller clusters cured that, but in layout B the buffer of
one ingress macro stood at a leaf 64.2 um from the macro's pin, because only
leaves at the common depth or deeper were taken. A leaf buffer in the north
was also fed over 105 um from a ``BUFx6f`` (63.1 ps at its input). Layout C
upsizes the driver of every tree buffer whose input is over 50 ps at SS, which
took one driver::

    timing: round 1 upsized clkbuf_7_2_0_clk to BUFx12f_ASAP7_75t_L for clkbuf_8_4_0_clk/A

The tree appears to place a partition by the late end of its model's clock
tree path: in layout A, ``u_engine0/clk`` arrived at 228.4 ps, and with the model's
``max_clock_tree_path`` of about 186 ps that meets the registers' mean of
418.6 ps, while the stated insertion of 163.5 ps left it 26.8 ps early. One
``BUFx4`` before the pin adds about 30 ps at SS, so layout B overshot, and a
partition now gets a buffer only while it is more than 20 ps early.

Global routing
--------------

The congestion is horizontal, in the channels between the partitions at
their west mouths (tightest at x 44.5, y 228.0 um). Every east-west net
crosses the partition column in a channel, because the partitions block M1
to M6, M7 runs north-south and M8 carries the rails. Holding back part of M2 to M5, as the partition does,
overflowed:

.. list-table::
   :header-rows: 1

   * - layer adjustment
     - congested gcells, first routes
     - after repair
     - WNS of the clock groups after repair
   * - M2 0.3, M3 to M5 0.2
     - 525
     - 598
     - -142.4 ps
   * - M2 0.1, M3 to M5 0.05 (scratch copy of the script)
     - 142
     - 290
     - -112.5 ps
   * - none, partitions not delayed again
     - 0
     - 15
     - -117.8 ps
   * - none, partitions delayed after repair
     - 0
     - 15
     - -175.2 ps
   * - none, partitions delayed ahead of repair (committed)
     - 0
     - 9
     - -154.9 ps

With no adjustment the router's own summary shows no overflow, but its
report keeps 9 to 15 gcells of zero horizontal capacity at the partitions'
west edge (x 43.32 to 43.89 um), each with one wire into a partition pin. The
stage counts them as overflow, so it fails. Whether the detailed router can
reach those pins was not tried.

At global routing the insertion at SS rises from 425.4 ps to 483.3 and
490.1 ps in two runs, most of it on the register tree, and the partitions
fell behind by 31.5 to 51.3 ps
at SS (13.6 to 32.6 ps at FF), outside the 30 ps that the clock tree stage
holds them to. The clock tree stage prices the leaf wires on M5. Which layers
the global routes gave them was not read, so the cause of the rise is open.
The stage now puts one ``BUFx4`` before each partition's clock pin ahead of
its repair, which leaves the partitions 5.6 to 22.0 ps early at SS and
within 17.1 ps at FF.

The worst ends of the committed stage after repair::

    u_config_regs.cfg_threshold[254]$_SDFFE_PP0P_/D    -154.92
    u_engine3/scan_in[6] (ldpc_engine)                  -93.85
    u_edge2.bist_log[5]$_DFF_P_/SI                      -85.76
    u_dispatch.ld_hard[416]$_DFFE_PP_/D                 -83.87
    u_dispatch.target[2]$_SDFFE_PP0P_/D                 -80.40
    u_top_mbist.record_pick[22]$_DFF_P_/D               -73.37

The worst end moves from run to run of the stage (``scan_out[34]`` at
-117.8 ps, ``u_config_regs.cfg_weight[20]`` at -175.2 ps), while the TNS stays
between -2.0 and -3.8 ns. The path to ``cfg_threshold[254]`` starts at the ingress macro
``u_ingress.g_macro[0]`` and crosses the die to the north region through 13
buffers, two of them on wires of 57 fF (215 ps on one). The macro's clock is
not the cause: with the late derate its pin is reached at 522.2 ps, but its
arrival midway between early and late lies within the FIFO macros' spread
about the registers' mean::

    timing: groute func_SS FIFO macro clock pins from -7.7 to +13.8 ps about the mean of 483.3 ps
    timing: groute func_FF FIFO macro clock pins from -6.2 to +14.3 ps about the mean of 296.2 ps

The ``scan_out`` ends start at the partitions' chain registers (270 ps in
the model), cross through the scan clamps to the north
edge and meet the 420 ps output budget in the functional mode. The dispatch
and BIST paths are of the kind that run 22 of the record *Top placement,
clamps kept* already showed 50 to 70 ps short at global routing. Repair without remapping, which keeps the clamp
gates, recovers little of them.

Asynchronous input bounds
-------------------------

``rst_n`` and the other asynchronous inputs get their input delay from the
mean clock arrival and a 500 ps maximum delay that ignores clock latency.
After the tree the input delay carries the whole insertion (461.9 ps in
layout A), so the bound leaves about 40 ps for the wire to the synchronizer::

    461.9 ^ input external delay
    ...
    713.6 ^ u_port_reset_sync.stage1$_DFF_P_/D
    500.0   max_delay
    -255.3  slack (VIOLATED)

This is a fault of the constraints, not of the layout. Sign-off was not run
here, but it reads the same constraints, so the same miss is expected there
until the asynchronous inputs take their input delay from the clock edge
alone.

Not done
--------

No detailed routing, fill, final views, GDS, picture or sign-off check was
run on the top, and the detailed routing and final view stages have never
run. The engines-off and BIST modes were not timed in the back end, only the
functional and scan shift modes. No equivalence proof was run on the netlist
after the tree. The stage checks were each seen to fail on this layout (clock
slew and partition balance in layouts A and B, overflow at global routing),
except the FIFO macro pin count and the clamp count.

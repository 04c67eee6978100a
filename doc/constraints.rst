Constraints
===========

The timing constraints of both levels are in ``flow/constraints/``, in ps and
fF as the ASAP7 Liberty uses them. Each mode has one file that sets the
mode's periods and budgets, applies its case analysis and sources the shared
parts. The shared parts are arranged by clock and by interface, so a budget is
written once.

.. list-table::
   :header-rows: 1

   * - level
     - mode files
     - shared parts
   * - partition
     - ``ldpc_engine_func.sdc``, ``ldpc_engine_scan_shift.sdc``, ``ldpc_engine_mbist.sdc``
     - ``ldpc_engine_clocks.sdc``, ``ldpc_engine_drivers.sdc``, ``ldpc_engine_ports.sdc``
   * - top
     - ``outrigger_func.sdc``, ``outrigger_engines_off.sdc``, ``outrigger_scan_shift.sdc``,
       ``outrigger_mbist.sdc``
     - ``outrigger_clocks.sdc``, ``outrigger_drivers.sdc``, ``outrigger_ports.sdc``

Synthesis and the layout flow read the ``func`` file. ``ldpc_engine_views.sdc``
is the ``func`` mode without drivers, for the timing views of the partition
(see `Timing views`_). Every file sources ``/opt/signoff/sdc.tcl`` for
``at_mean_arrival``, so synthesis must be allowed to read that folder.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``, ``engines_off``, ``mbist``
     - ``scan_shift``
     - uncertainty (hold, setup)
   * - ``clk``
     - 833 ps
     - 10,000 ps
     - 8 ps, 25 ps
   * - ``tck`` (top only)
     - 20,000 ps
     - 10,000 ps
     - 8 ps, 25 ps

Every mode applies 5% derates, early and late, on cells and nets. The macros
``fakeregfile_128x64`` and ``fakeram_256x128`` have a typical Liberty view
only, so their cell delays are derated by 10% instead. Figures that rest on
these macro views are estimates.

The partition has one clock and no exception. The top has two asynchronous
clocks. Its exceptions are the bounds of `Crossings and asynchronous
inputs`_ and the three groups of multicycle paths of `Multicycle paths`_.

Partition port budgets
----------------------

Every partition port is one flop-to-flop hop to a top register beside the
partition: the load and configuration registers stand west of it, the clamps
and return registers east, and the BIST registers north. The partition's
budget for a port is the part of the hop that lies outside it. It counts from
the mean clock arrival at the partition's registers, as the top's budgets do.

The parts were read at the SS corner with the 5% late derate, from a
two-register test netlist timed in the static timer (LVT scan flop, RVT
repeater with 5 fF on its output):

.. list-table::
   :header-rows: 1

   * - part of the hop outside the partition
     - input (top to partition)
     - output (partition to top)
   * - top register clock-to-output (``SDFHx1``, LVT)
     - 53 ps
     -
   * - top register setup
     -
     - 34 ps
   * - repeater (``BUFx4``, 5 fF)
     - 47 ps
     - 47 ps
   * - clamp AND gate (``AND2x2``)
     -
     - 20 ps
   * - wire of up to 20 um on M4 (channel of at most 12 um)
     - 5 ps
     - 5 ps
   * - top port register off the mean clock arrival (limit 30 ps)
     - 30 ps
     - 30 ps
   * - sum
     - 135 ps
     - 136 ps
   * - budget (``-max``)
     - 140 ps
     - 140 ps

The minimum delays are 0 ps, which leaves the hold margin of the hop inside
the partition. The partition keeps 833 - 25 - 140 = 668 ps for each input to
its edge register, and as much from its output register to the pin, so the
edge registers can stand well inside without failing the budget. The top
must meet the hop with the partition's Liberty view, which gives the time
used inside.

Scan ports
~~~~~~~~~~

The top passes the 48 partition chains between its own scan ports and the
partitions, through buffers and, for ``scan_out``, through the clamps. The
longest such wire runs about 480 um, the height of the top, which is taken as
250 ps of buffered wire.

.. list-table::
   :header-rows: 1

   * - port
     - ``func`` and ``mbist``
     - ``scan_shift``
   * - ``scan_in`` (top port budget plus wire)
     - 330 + 250 = 580 ps
     - 2,000 + 250 = 2,250 ps
   * - ``scan_out`` (top port budget plus wire and clamp)
     - 420 + 250 + 20 = 690 ps
     - 2,000 + 250 + 20 = 2,300 ps

In ``func`` the last flop of each chain has 833 - 25 - 690 = 118 ps to its
pin. The chains are stitched by location so that their last flop is the
northernmost of its band, beside the ``scan_out`` pins.

Top port budgets
----------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``, ``engines_off``, ``mbist``
     - ``scan_shift``
   * - ``s_axis_*`` inputs, ``m_axis_tready``
     - ``clk``
     - input 330 ps max, 0 min
     - as ``func``
   * - ``s_axis_tready``, ``m_axis_*`` outputs, ``pmc_down_ack``, ``pmc_idle``
     - ``clk``
     - output 420 ps max, 0 min
     - as ``func``
   * - ``scan_in``, ``scan_out`` but bit 20
     - ``clk``
     - 330 ps in, 420 ps out
     - 2,000 ps in and out
   * - ``tms``, ``tdi``, ``tdo``, ``scan_in[20]``, ``scan_out[20]``
     - ``tck``
     - 4,000 ps in and out (20% of the period)
     - 2,000 ps in and out
   * - ``rst_n``, ``trst_n``, ``pmc_down_req``, ``pmc_rail_ok``
     - none
     - bounded, see below
     - bounded, see below

The stream budgets are the specification's (the adjacent channel interface
at the input, the buffer manager across the die at the output). The scan
budgets in ``scan_shift`` give the tester 20% of the 10 ns period on each
side. ``tdo`` is launched on the falling edge of ``tck`` and captured by the
tester on the rising edge, so its path has half a period.

Drivers and loads
-----------------

.. list-table::
   :header-rows: 1

   * - level
     - driver of every input, clocks too
     - load of every output
     - reason
   * - partition
     - ``BUFx4_ASAP7_75t_R``
     - 5 fF
     - each port is driven by a top register through one repeater and loads the input of a top register or
       clamp with up to 20 um of wire (about 4 fF)
   * - top
     - ``BUFx4_ASAP7_75t_R``
     - 10 fF
     - a neighbouring block drives and loads each port through a repeater and up to 50 um of wire

The sign-off configuration of each level needs matching ``[[timing.port]]``
entries: ``driver = "BUFx4_ASAP7_75t_R"`` at both levels, ``load_ff = 5``
for the partition and ``load_ff = 10`` for the top.

Case analysis
-------------

.. list-table::
   :header-rows: 1

   * - mode
     - partition
     - top
   * - ``func``
     - ``scan_mode`` 0, ``scan_en`` 0
     - ``scan_mode`` 0, ``scan_en`` 0
   * - ``engines_off``
     -
     - as ``func``, and 1 on the ``A`` pin of the control inverter of every clamp (``u_clamp0`` to
       ``u_clamp3`` and ``u_scan_clamp0`` to ``u_scan_clamp3``), so no path from a partition passes a clamp
   * - ``scan_shift``
     - ``scan_mode`` 1, ``scan_en`` 1
     - ``scan_mode`` 1, ``scan_en`` 1
   * - ``mbist``
     - as ``func``, and the BIST select on the output of the edge register of ``bist_en``
     - as ``func``, and the BIST select on the outputs of ``u_top_mbist.bist_run`` and of the engine edge
       registers of ``bist_en``

The BIST selects are registers, so the case value goes on their outputs. The
registers are found by query: in the partition, the flop that ``bist_en``
loads. A flop with only ``QN`` takes 0 there. The clamp control is found by
the name of the clamp's inverter. The flow stops when a query matches nothing (see Flow, section Checks).

Crossings and asynchronous inputs
---------------------------------

``clk`` and ``tck`` are asynchronous. Every crossing ends on a ``sync_2ff``
or ``reset_sync`` first stage or on BIST data that is held static while the
other side reads it. The paths between the two clocks are bounded to 833 ps
with ``set_max_delay -ignore_clock_latency`` and have no hold check
(``set_false_path -hold``). No clock group or full false path is used, so
each crossing keeps its bound.

``rst_n``, ``trst_n``, ``pmc_down_req`` and ``pmc_rail_ok`` are
asynchronous and are sampled by two-stage synchronizers. Their paths are
bounded to 500 ps and have no hold check. They carry an input delay of 0 on
``clk`` only to give the paths a start clock.

Inside the partition ``rst_n`` is synchronous to ``clk`` (it comes from a
``power_seq`` register) and is budgeted like every other hop.

Multicycle paths
----------------

Three groups of top paths on ``clk`` get more than one cycle.

.. list-table::
   :header-rows: 1

   * - paths
     - modes
     - setup, hold
     - reason and proof
   * - from the ``clk`` scan inputs and to the ``clk`` scan outputs
     - ``func``, ``engines_off``, ``mbist``
     - 2, 1
     - with ``scan_en`` held at 0 a scan input reaches only the scan inputs of
       flops, which are then unread, and a scan output carries no function.
       The equivalence proof of each level holds ``scan_en`` at 0 and takes
       the scan outputs off. A false path would leave the partitions' scan
       inputs unconstrained. In ``scan_shift`` the ports keep their budgets.
   * - into ``u_top_mbist.record_pick`` (the BIST record selection)
     - every mode
     - 4, 3
     - the record is taken at count 10 of a read, so every source must hold
       its value over the four cycles before it. The read index and its decode are registered by
       count 1. The sticky counts change in any cycle, so the read takes a
       copy of them (``sticky_held``) in its first cycle, over a one-cycle
       path, and the record selects that copy. An engine's log arrives four
       registers after its select, in count 5, and the power sequencer does
       not close or open the clamps while a read is in progress
       (``record_read``).
       The top's logs change only while BIST runs: a log read that starts then
       gives 0, and a session launch waits for a read to end. The RTL
       assertions ``a_record_stable`` (the whole selection holds from count 5
       to count 10 of every read) and ``launch_outside_read`` check these.

The third group is the BIST select into the FIFO macros.

.. list-table::
   :header-rows: 1

   * - paths
     - modes
     - setup, hold
     - reason and proof
   * - from ``u_top_mbist.bist_run`` to the input pins of the six FIFO
       macros
     - every mode
     - 2, 1
     - ``bist_run`` selects the address, data and enables of the FIFO macros
       between the March and the FIFO logic. It rises as a session launches,
       after the drain, and falls at the end of the March runs, and in the
       cycle after each change neither the March nor the FIFO enables a
       macro, so a macro samples its other pins only once the select has
       settled. The RTL assertions ``a_idle_at_bist_switch`` in
       ``axis_ingress`` and ``egress`` check that cycle. In ``mbist`` the case
       analysis holds ``bist_run`` at 1.

Every other path on ``clk`` is a single-cycle path.

Timing views
------------

The partition's Liberty views are written from ``ldpc_engine_views.sdc``,
which leaves out ``set_driving_cell``, because the timing model would count
the clock port's driver into every arc. Each corner is written in a session
of its own, so that no view takes the clock-to-output of another corner.

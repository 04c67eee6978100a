Netlist checks
==============

Three checks of the project's own cover what the sign-off command does not
judge: a scan shift through every chain of a stitched netlist, a four-state
simulation in which no control output may stay unknown after reset, and the
SLVT share of the cells. The two simulations run in the project's four-state
simulator with the kit's cell models and no timing. The kit ships Verilog
models of its RVT cells only, so the scripts copy them under the LVT and SLVT
names into the run's build folder, since the function of a cell is the same
in every flavour. The command line of the simulator is kept in
``tools/checks.mk``, which also holds the make targets, and the scripts in
``scripts/`` take it as a template. Every script prints its
progress as it runs and ends with a verdict line (``SCAN SHIFT PASS``,
``XPROP PASS``, ``VT SHARE PASS`` or the same with ``FAIL``), and exits
non-zero on a failure.

Running the checks
------------------

Run every command from the root of the checkout, after ``make place-engine``
(and the top's placement for the top targets), for example ``make
scan-shift-engine``.

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
   * - ``scan-shift-engine``
     - scan shift through every chain of ``build/ldpc_engine/placed.v``
   * - ``scan-shift-top``
     - scan shift through every chain of the top's placed netlist, with the partition's netlist in each ``u_engine`` instance
   * - ``xprop-rtl``
     - four-state reset run of the RTL of ``outrigger`` and of ``ldpc_engine``
   * - ``xprop-engine``, ``xprop-top``
     - the same run on the partition's and on the top's placed netlist
   * - ``vt-share-engine``, ``vt-share-top``
     - SLVT share of the partition's and of the top's placed DEF
   * - ``checks-engine``, ``checks-top``
     - every check of one level
   * - ``checks-bad-cases``
     - every check on its bad inputs, each of which must fail for its stated reason (see `Bad inputs`_)

``ENGINE_NETLIST``, ``ENGINE_CHAINS``, ``ENGINE_LAYOUT`` and their
``OUTRIGGER_`` twins name other inputs, for example a routed netlist once it
exists. ``CPUS`` pins each simulation to a CPU list and ``THREADS`` sets its
threads (4 by default). Each run writes its harness, file list and simulator
log into its own folder under ``build/checks/``.

Scan shift
----------

``scripts/scan_shift.py`` reads the chain list that scan stitching writes
(one line a flop: the chain number and the instance name, in shift order from
``scan_in`` to ``scan_out``) and the stitched netlist. It first traces every
chain in the netlist, from its ``scan_in`` bit through buffers and inverters
to the scan input of each flop in turn and on to its ``scan_out`` bit, and
fails a chain whose connections differ from the list. It then writes a
harness and a package of the chain plan into ``build/checks/`` and simulates
the committed testbench ``tests/scan/scan_shift_tb.sv`` with every chain
shifting at once.

The harness holds ``scan_mode`` and ``scan_en`` at 1, drives ``clk`` and
``tck`` from one 10 ns clock (the ``scan_shift`` period of both), and holds
every other input at 0, resets included. The netlist starts from an unknown
state. The testbench drives each ``scan_in`` bit 2.5 ns after a rising edge
and samples each ``scan_out`` bit 1 ns before the next one.

Each chain of L shift cycles is given a pattern of 2L bits (8 at least): L
alternating bits, then L bits with a single 1 whose place depends on the chain
number, so that two chains of equal length do not give the same pattern. The
script checks that the pattern cannot come back at another delay or at the
other polarity and still match, given the zeros that ``scan_in`` holds before
and after it, and moves the 1 where it would. The chain passes when its
``scan_out`` gives the pattern back exactly L cycles later, with no unknown
bit, at the polarity that the script expects. A failing chain is reported with
the number of wrong and unknown bits and the delay and polarity at which the
pattern did come back, if it did.

The script derives L and the polarity from the chain list and the kit's cell
models:

* ASAP7's scan flops (``SDFH`` and ``SDFL``) have only a ``QN`` output, so
  every flop inverts. The polarity is the parity of the flops plus the
  inverters that the trace found between them (repair may put inverter pairs
  on the scan path).
* A rising-edge flop adds a cycle. A falling-edge flop adds half a cycle, so
  a falling-edge flop behind a rising-edge one adds no cycle of its own.

At the top, the top's own chains are read from its chain list in the same
format, and the chains of each partition follow them engine by engine, as the
interface description orders the scan bits: chain i of engine e is scan bit
T + Pe + i, where T counts the top's own chains (the TAP chain included) and P
the partition's chains. The flops of a passed
chain are looked up in the partition's netlist under the instance name.

The closing lines give ``N passed, M failed`` over the chains and the
verdict. A missing netlist, chain list, cell model or testbench, an unparsed
line, a flop that the netlist does not hold, a simulator that exits non-zero
or a testbench that does not reach its end fails the check.

What the scan shift does not show:

* It simulates without delays, so it shows connectivity and order, not shift
  timing. Shift timing belongs to the ``scan_shift`` mode of the sign-off
  timing.
* It shifts only. Capture through the functional logic, and the fault
  coverage of any pattern set, are not checked.
* The partition chains at the top are traced inside the partition's netlist
  only, for their order and inverters. The path from the top's ports to the
  partition and back through the isolation clamps is simulated but not
  traced, because the trace follows only buffers and inverters.
* Both clocks are driven in phase, so a chain that crossed from ``clk`` to
  ``tck`` would pass here. The floorplan check of the placed top
  (``scripts/check_floorplan.py``) holds each chain to one clock.

Four-state reset
----------------

``scripts/xprop_check.py`` simulates one of the two testbenches in
``tests/xprop/xprop_tb.sv`` on the RTL (a file list) or on a netlist, with the
macro models from ``models/`` and the kit's cell models. Nothing is given an
initial value, so every register starts unknown. Every input other than the
clocks, the resets and ``pmc_rail_ok`` is held at 0.

.. list-table::
   :header-rows: 1

   * - testbench
     - sequence
     - outputs that must be known
   * - ``xprop_top_tb`` (``outrigger``)
     - ``rst_n`` low for 8 ``clk`` cycles and ``trst_n`` low for 4 ``tck``
       cycles, both clocks running at 833 ps and 20 ns; 200 cycles with
       ``pmc_rail_ok`` low, so the engines stay isolated and in reset; then
       ``pmc_rail_ok`` high for 200 cycles, by which ``pmc_down_ack`` must
       have fallen
     - ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``pmc_down_ack``
       and ``pmc_idle`` from the release of ``rst_n``; ``tdo`` from the release of
       ``trst_n``; ``ld_req``, ``ul_req``, ``ul_valid``, ``ul_last``, ``st_idle``,
       ``bist_done`` and ``bist_fail`` of each ``u_engine`` instance from the
       release of ``rst_n``
   * - ``xprop_engine_tb`` (``ldpc_engine``)
     - ``rst_n`` low for 16 cycles, then 300 cycles
     - ``ld_req``, ``ul_req``, ``ul_valid``, ``ul_last``, ``st_idle``,
       ``bist_done`` and ``bist_fail`` from the release of ``rst_n``

The clk-side outputs are sampled on every falling edge of ``clk``, and
``tdo`` on every rising edge of ``tck``, since it changes on the falling
edge. The first unknown value of each output is printed with its cycle, and
the check fails on any unknown sample.

Note that an RTL simulation is optimistic about unknown values: an ``if`` on
an unknown condition takes its ``else`` branch and a ``case`` on an unknown
state takes its default. A register whose reset is missing can therefore look
known in the RTL run when its next value does not depend on its own. Taking
the reset out of the ``power_seq`` state register, or of its ``ack``
register, left every output known in the RTL run. Only the netlist runs,
whose cell models propagate unknown values gate by gate, show such a fault,
so ``xprop-engine`` and ``xprop-top`` are the runs that count.

The run does not send traffic, power the engines down with their outputs
unknown, or use scan. Those cases belong to the testbench and to the
four-state run of the final netlist in the verification plan.

SLVT share
----------

``scripts/vt_share.py`` counts the standard cells of a Verilog netlist or of
the ``COMPONENTS`` of a DEF by threshold flavour (the ``_L``, ``_R`` and
``_SL`` suffixes of ASAP7) and fails when SLVT cells are more than 28% of
them, the specification's target. Tap, filler and decap cells, which have no
function, and macros are left out of the count and reported apart. A DEF
whose component count differs from its header, or a netlist statement that
the script cannot read, fails the check.

Bad inputs
----------

``tests/cases/checks_bad/`` holds a small stitched netlist (``scan_small.v``,
two chains of three and four flops, one with an inverter pair on its scan
path) with a good, a short and an unreadable chain list, a small top over two
of them with its own chain list, and two small inputs for the SLVT check. ``make_cases.py`` beside them writes a copy of
``egress.sv`` without one reset, and bad copies of the partition's current
chain list and netlist, into ``build/checks/bad/``, so that those cases follow
the design as it changes. ``make checks-bad-cases-committed`` runs the cases
that need no layout, and ``make checks-bad-cases-engine`` those made from the
partition's placement, whose chain list and netlist must come from the same
run. ``make checks-bad-cases`` runs both, and each fails unless the good cases
pass and every bad one fails for its reason.

.. list-table::
   :header-rows: 1

   * - case
     - bad input
     - expected failure
   * - ``scan_small_good``
     - ``scan_small.v`` with ``scan_small_good.txt``
     - none, the case must pass
   * - ``scan_small_top``
     - ``scan_small_top.v`` over two ``scan_small`` partitions, with a chain of its own on ``clk``, one on
       ``tck`` that ends on a falling-edge flop, and the four partition chains passed through at scan bits 2 to 5
     - none, the case must pass
   * - ``scan_small_short``
     - ``scan_small_short.txt``, which leaves out the third flop of chain 1
     - the trace of chain 1 finds another flop
   * - ``scan_small_short_shift``
     - the same, simulated without the trace
     - chain 1 gives its pattern back after 4 cycles, not 3, and at the other polarity
   * - ``scan_short_chain``
     - chain list without one flop of chain 3
     - the trace of chain 3 finds another flop
   * - ``scan_short_chain_shift``
     - the same, simulated without the trace
     - chain 3 gives its pattern back one cycle later than the list says
   * - ``scan_swapped_chains``
     - chain list with chains 1 and 2 exchanged (equal lengths)
     - the trace of chain 1 finds another first flop
   * - ``scan_broken_chain``
     - netlist with the scan input of one flop of chain 5 tied low
     - the trace of chain 5 finds no scan input
   * - ``scan_broken_chain_shift``
     - the same, simulated without the trace
     - the pattern of chain 5 never comes back
   * - ``scan_open_input_shift``
     - netlist with the scan input of one flop of chain 7 open, simulated without the trace
     - unknown bits on ``scan_out[7]``
   * - ``scan_unparsed_line``
     - ``scan_small_unparsed.txt``, whose last line holds two names
     - unparsed line
   * - ``scan_missing_list``
     - a chain list that does not exist
     - missing input
   * - ``scan_simulator_crash``, ``xprop_simulator_crash``
     - a simulator command that exits with 1
     - the simulator's exit status
   * - ``xprop_missing_reset``
     - ``egress.sv`` without the reset of ``out_last``
     - ``m_axis_tlast`` unknown after reset (RTL)
   * - ``xprop_open_input``
     - partition netlist with the data input of the ``st_idle`` register open
     - ``st_idle`` unknown after reset (netlist)
   * - ``vt_slvt_heavy``
     - ``vt_slvt_heavy.v``, 3 SLVT cells of 10
     - 30.0% over the limit
   * - ``vt_component_count``
     - ``vt_component_count.def``, 3 components under a header of 4
     - component count

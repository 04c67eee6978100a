Netlist checks
==============

Eight checks of the project's own cover what the sign-off command does not
judge: a scan shift through every chain of a stitched netlist, a scan
capture compared with the synthesized netlist, the spare cells of each
layout against their plan, a four-state
simulation in which no control output may stay unknown after reset, a
four-state simulation that powers the engines off with their outputs unknown,
the testbench's TAP and BIST runs on the netlists of both levels together,
the SLVT share of the cells, and flat timing of the top with its partitions
(see `Flat timing`_). The four simulations run in the project's four-state
simulator with the kit's cell models and no timing. The kit ships Verilog
models of its RVT cells only, so the scripts copy them under the LVT and SLVT
names into the run's build folder, since the function of a cell is the same
in every flavour. The command line of the simulator is kept in
``tools/checks.mk``, which also holds the make targets, and the scripts in
``scripts/`` take it as a template. Every script prints its
progress as it runs and ends with a verdict line (``SCAN SHIFT PASS``,
``XPROP PASS``, ``POWER OFF PASS``, ``NETLIST BENCH PASS``, ``VT SHARE PASS``
or the same with ``FAIL``), and exits non-zero on a failure.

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
   * - ``power-off-rtl``, ``power-off-top``
     - power-off run of the top with the four engines, on the RTL and on the top's and the partition's netlists,
       once for each vector case in ``POWER_OFF_VECTORS`` (``basic`` and ``workload``), each with its run
       record (see `Power-off record`_)
   * - ``power-off-bad-cases``
     - the power-off run on a copy of the top's netlist with one clamp gate made a buffer, which must fail
   * - ``netlist-bench-top``
     - the testbench's ``jtag``, ``bist`` and ``bist_fault`` runs on the top's netlist with the partition's
       netlist in each ``u_engine`` instance (see `Testbench on both netlists`_)
   * - ``netlist-bench-bad-cases``
     - that check on a top netlist whose ``tdo`` is tied and on a broken simulator command, each of which
       must fail (see `Bad inputs`_)
   * - ``scan-capture-engine``, ``scan-capture-top``
     - scan capture of the partition's and of the top's placed netlist, compared with the synthesized
       netlists (see `Scan capture`_)
   * - ``scan-capture-bad-cases``
     - that check on a partition netlist with one flop's data input moved, which must fail
   * - ``spare-check-engine``, ``spare-check-top``
     - the spare cells of the partition's and of the top's placed DEF against their plan list (see `Spare cells`_)
   * - ``spare-check-cases``
     - that check on bad copies of the partition's layout and list, each of which must fail
   * - ``vt-share-engine``, ``vt-share-top``
     - SLVT share of the partition's and of the top's placed DEF
   * - ``checks-engine``, ``checks-top``
     - every check of one level
   * - ``checks-bad-cases``
     - every check on its bad inputs, each of which must fail for its stated reason (see `Bad inputs`_)
   * - ``handoff-bad-cases``
     - the hand-off manifest on its bad inputs (see `Hand-off set`_)

``ENGINE_NETLIST``, ``ENGINE_CHAINS``, ``ENGINE_LAYOUT`` and their
``OUTRIGGER_`` twins name other inputs, for example a routed netlist.
``make signoff`` runs the scan shift, scan capture, spare, four-state,
power-off, SLVT and flat timing checks on the final netlists and layouts of
both levels this way
(``SIGNOFF_SCRIPTS`` in the ``Makefile``). In the clean-clone run that
rebuilt run 13 every one of them passed (run record *Top route 4*).
``CPUS`` pins each simulation to a CPU list and ``THREADS`` sets its threads
(4 by default). Each run writes its harness, file list and simulator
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

Scan capture
------------

``scripts/scan_capture.py`` shows the capture cycle on a stitched netlist. It
loads a state into every flop through the chains, gives one functional edge of
``clk``, unloads the chains and compares every bit with the next state of the
synthesized netlist before scan insertion, started from the same state. The
model and the netlist under test run in two separate simulations, so their
modules of the same name never meet.

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
   * - ``scan-capture-engine``
     - capture check of ``ENGINE_NETLIST`` against ``ENGINE_SYNTH``
   * - ``scan-capture-top``
     - capture check of the top with the partition's netlist in each ``u_engine`` instance, against
       ``OUTRIGGER_SYNTH`` with ``ENGINE_SYNTH`` in each instance
   * - ``scan-capture-bad-cases``
     - the check on a copy of the partition's netlist with one flop's data input moved, which must fail

The chains are traced as for the scan shift, but position by position: the
script counts the inversions from ``scan_in`` to each flop and from each flop
to ``scan_out``, and holds each chain's total to the shift check's own trace.
At the top, a partition's chain is also traced through the top's buffers to the
partition's pin and from its scan output through the clamp gate to the port.
Flops keep their names from synthesis, so the state maps by name. A chain flop
without a counterpart in the synthesized netlist fails the check, and so does a
synthesized flop in no chain. Flops in no chain whose names start with
``spare_`` are counted as spares and left out. The flops named by
``--unscanned`` (at the top, the two flops of the TAP's reset synchronizer)
stand outside scan and stay kit cells in the model, and a listed name that is
not a cell of the netlist fails the check. Any other flop in no chain fails
the check. After a metal-only change, ``--rename`` gives the used spare list:
each used spare flop stands for the register of the synthesized netlist that
its function names (``u_egress.undecoded_count[3]`` for ``spare_g024_u10``,
for example), since the spares keep their own names in the layout.

In the model, every flop of the synthesized netlist is replaced by a flop that
the testbench loads and reads, every clock gate records its enable, and every
macro's outputs are unknown. Each load is simulated twice: once with the macro
outputs unknown, which gives the expected values, and once with them at 0. A bit
that is unknown only in the first run is masked as macro read data, because
the macros' read data before the capture edge follows from the shift cycles
and the memory contents, which the model does not hold. A bit that is unknown
in both runs is masked as unknown from another source. An unknown at
``scan_out`` where the model is known counts as a mismatch.

Each load is shifted in as in the scan shift check, with ``clk`` and ``tck``
at 100 MHz, ``scan_en`` and ``scan_mode`` at 1. In the capture cycle,
``scan_en`` falls and the pattern's inputs are applied 1 ns in, ``clk`` alone
rises at 5 ns and falls at 7.5 ns, and ``scan_en`` rises again at 8 ns.
``tck`` stays low. The unload of each pattern overlaps the load of the next.
Every other input takes a random value for each pattern and holds it across
the capture edge. That includes ``rst_n``, ``trst_n``, ``pmc_down_req`` and
``pmc_rail_ok``. Scan flops have no reset pin, so these inputs reach only the
first stage of their synchronizers, and the reset state comes from the loaded
synchronizer registers. The first stages are compared, not masked, because
their inputs are stable.

The TAP flops on ``tck`` keep their loaded value and are compared at it.
``u_jtag_tap.tdo`` captures on the falling edge of ``tck`` after a
rising-edge flop. It takes the same shift bit as that flop, so it is loaded as
a copy of it. In the unload, the flop ahead of it is overwritten before it can
shift out, so that flop's held value is not compared.

The loads are 64 random ones (seed 1), all zeros and all ones (with the inputs
at 0 and at 1), and loads taken from biased draws (1,024 in a round, four rounds
at most) until every clock gate's enable has been seen at 0 and at 1 at a
capture. The partition's clock gates take ``scan_en`` as test enable, so in the
capture cycle they follow their functional enable. The record gives each gate's
counts as the model sees them. ``scan_mode`` stays at 1, as the scan shift
constraints set it, which holds the top's isolation clamps open and the power
controller's acknowledges low. The top target also counts the loads with
``engine_iso``, ``scan_iso`` and ``iso_en`` at 0 and at 1, so captures with
isolation requested are shown.

The check passes when no bit mismatches, every chain flop corresponds by name,
every clock gate's enable and every watched flop have been seen both ways, and
no flop other than a spare is left out of the chains. A crash, a missing file,
an unparsed line, a time-out or a missing result fails the check. The last line
is ``SCAN CAPTURE PASS`` or ``SCAN CAPTURE FAIL``. The figures go to
``record.txt`` in the run's folder, and the flops that never captured both
values go to ``never_toggled.txt``. The run records give the figures of each
release.

The flop figure is a toggle figure of the capture logic, not a stuck-at fault
coverage, because no fault simulator is installed in the project's tools and
no fault simulation was run. The check runs without delays, does not exercise
the macros, does not compare the primary outputs (so the masking of
``pmc_down_ack`` and ``pmc_idle`` by ``scan_mode`` is not checked here) and
gives no capture edge to the ``tck`` domain. The clock gates' enables are read
from the model, not from the netlist under test, and a bit masked as unknown
from another source lowers the compared count without failing the check.

In ``scan-capture-bad-cases``, ``tests/cases/scan_capture_bad/make_cases.py``
moves the data input of the flop in the middle of chain 0 to the data net of
the next flop in the chain. The check must fail with ``FAIL N mismatches in M
compared bits``. On the partition's final netlist of run 22 it gave 33
mismatches, and on its placed netlist in CI on commit ``1771de8`` 35, all
at the moved flop.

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
unknown, or use scan. The testbench covers traffic, and the power-off run
below covers the engines off with their outputs unknown.

Four-state power-off
--------------------

``scripts/power_off_check.py`` simulates the testbench
``tests/power/power_off_tb.sv`` on the top with its four engines, either as
RTL (a file list) or as netlists (the top's and the partition's), with the
macro models and the kit's cell models. It powers the engines off in the
middle of traffic and checks that the top stays known and loses nothing. The
codewords and their expected results come from a vector case of
``tests/cases/`` (``--case``, ``basic`` by default), read as the main
testbench reads them. Every register starts unknown.

.. list-table::
   :header-rows: 1

   * - step
     - what the testbench does
   * - boot
     - ``rst_n`` low for 8 ``clk`` cycles and ``trst_n`` low for 4 ``tck`` cycles, ``pmc_rail_ok`` high, so
       ``power_seq`` restores the engines out of reset and ``pmc_down_ack`` falls
   * - traffic
     - the case's packets at full rate, each beat held until it is taken; ``m_axis_tready`` high throughout
   * - power-down
     - ``pmc_down_req`` rises once the first beat of codeword 5 (counted from 0, ``--down-after``) is taken;
       at least two codewords must then be in the block, and at least one must still be queued when
       ``pmc_down_ack`` rises
   * - rail off
     - ``pmc_rail_ok`` falls 2 cycles after ``pmc_down_ack`` rises and stays low for 400 cycles
       (``--off-cycles``). Every output port of every ``u_engine`` instance is forced to X and the
       partition state is made unknown (below). A second pass of the case, led by a configuration packet
       of the reset values and with its tags XORed with ``0x0100``, is offered to the ingress from the
       same cycle
   * - restore
     - ``pmc_rail_ok`` rises and the forces are released; ``pmc_down_req`` falls 10 cycles later, and
       ``pmc_down_ack`` must fall within 200 cycles
   * - drain
     - the run waits until every codeword of both passes has left, then 40 cycles more

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - top outputs
     - ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``,
       ``pmc_down_ack`` and ``pmc_idle`` are never X or Z at a falling edge of ``clk`` from the release of
       ``rst_n`` on, and ``tdo`` at a rising edge of ``tck`` from the release of ``trst_n`` on
   * - output packets
     - every codeword sent leaves exactly once, with its tag, the expected data of all 60 beats, the
       expected status on the last beat and ``m_axis_tlast`` on that beat only; none leaves before its
       last input beat was taken, and none is missing at the end
   * - rail off
     - ``pmc_down_ack`` stays 1 and the partition chains' scan outputs (``scan_out[68:21]``) stay 0
   * - idle flag
     - ``pmc_idle`` is not 1 while a whole codeword has waited more than 8 cycles in the block, and is 1
       at the end, with ``pmc_down_ack`` 0
   * - partition state, netlist run
     - every flop of the four partitions is X in the last cycle with the rail off

The partition state is made unknown as follows:

* In a netlist run, the output of the port buffer of every partition input
  but ``clk`` is forced to X, 380 bits for each partition (``rst_n``,
  ``scan_en``, ``scan_in``, the load, configuration, unload and BIST inputs).
  The script finds these buffers in the partition's netlist and fails when an
  input has no single buffer of its own. Inputs are forced at the buffers,
  not at the ports, because a force on a port also forces the top's net that
  drives it. ``scan_mode`` drives nothing in the partition's netlist and is
  left alone. ``clk`` keeps running, so unknown scan enable and scan data
  would fill every chain within its 352 flops. With the netlists of the run
  record, unknown values reached every flop within 4 cycles through the
  functional logic. Setting each flop's state directly, by changing the
  notifier of its kit model, made the simulation more than a hundred times
  slower, so netlist runs do not use it.
* In an RTL run, a probe bound into every module under ``ldpc_engine`` sets
  each register that a nonblocking assignment writes to X in every cycle with
  the rail off, and a probe bound into each clock gate cell sets its latch to
  X through the notifier. The script fails when a register lies where no
  probe can reach it.
* In both runs, every word and the read register of the six register file
  macros of each partition are set to X in every cycle with the rail off.

The script fails on a missing bench, vector file or source, a simulator that
exits non-zero (an RTL assertion that fires counts), a run that prints no
verdict or no count of the probes, a run longer than ``--timeout`` seconds
(900 by default), a count of partition flops or macros that differs from the
netlist, and any error that the bench reports. A failing bench stops 500
cycles after its first error, because unknown values slow the simulation.

Both vector cases together take about 20 s on RTL and under a minute on the
netlists, on 3 threads (run record *Top power-off simulation*). The RTL run is
optimistic about unknown values, as the four-state reset run is, so the
netlist run is the one that counts.

Power-off record
~~~~~~~~~~~~~~~~

Every run writes a plain-text record into its folder, ``record.txt`` when it
passes and ``record.failed.txt`` when it fails. The script deletes both when
it starts, so a run that fails or is stopped never leaves a ``record.txt``
behind. The first line says that the script generated the file.

.. list-table::
   :header-rows: 1

   * - part
     - contents
   * - header
     - verdict and reason, case, design, the commit of the checkout (``git rev-parse HEAD``) with its changed
       tracked files, start time, simulation time, simulator command and bench options
   * - sources
     - sha256 and path of every file simulated: cell and macro models, netlists or RTL, package, testbench and
       the generated state file
   * - phases
     - first cycle, length in ``clk`` cycles, beats taken and codewords delivered of each phase below
   * - codewords
     - each codeword taken, with its tag, its pass, the cycles of its last input and last output beat and its
       status
   * - unknown samples
     - unknown samples and samples taken of each top output
   * - partition state
     - the flops and macros made unknown, and how many flops were unknown in the last cycle with the rail off

The testbench closes each phase with a ``phase`` line that the script reads.

.. list-table::
   :header-rows: 1

   * - phase
     - from
     - to
   * - ``boot``
     - release of ``rst_n``
     - ``pmc_down_ack`` low after the boot restore
   * - ``traffic``
     - first beat offered
     - ``pmc_down_req`` raised
   * - ``power_down``
     - ``pmc_down_req`` raised
     - ``pmc_down_ack`` high
   * - ``isolated``
     - ``pmc_down_ack`` high
     - ``pmc_rail_ok`` low
   * - ``rail_off``
     - ``pmc_rail_ok`` low
     - ``pmc_rail_ok`` high
   * - ``restore``
     - ``pmc_rail_ok`` high
     - ``pmc_down_ack`` low (restore done)
   * - ``drain``
     - ``pmc_down_ack`` low
     - the last codeword out
   * - ``tail``
     - the last codeword out
     - 40 cycles later

A passing run must account for itself in full. The script fails it when the
bench closes other phases than these eight or in another order, gives no
sample count of a top output, or when the codewords taken and delivered are
not exactly the two passes of the case.

``power-off-top`` makes the record of each case as a file
(``build/checks/power_off_top_CASE/record.txt``) and simulates again only
when the content of an input changes: the two netlists, the macro models, the
package, the testbench, the three scripts and the case's vector files, whose
sums ``inputs.sha256`` beside the record holds. The kit's cell models and the
simulator are not in that list, so delete the folder to run again after a
change of either. ``POWER_OFF_TOP_DIR`` names the folder without its
``_CASE`` end. ``power-off-rtl`` simulates every time.

What the power-off run does not show:

* It simulates without delays, so the ramp of the rail, glitches on the
  clamp controls and the timing through the clamps are not modelled. The
  clamps' timing belongs to the ``engines_off`` mode of the sign-off timing.
* The partition's clock tree keeps toggling while the rail is off, where in
  the chip it has no supply. The outputs are forced and every flop is
  unknown either way, so the top sees the same.
* It powers the engines down once, at one point of the stream. Withdrawn
  power-downs and ``rst_n`` while the engines are off are runs of the
  testbench (``test=power``), which cannot make the engine outputs unknown.
* Scan, BIST and the TAP are idle, with ``tms`` held high. The top's own
  scan outputs (``scan_out[20:0]``) are not checked, because in functional
  mode they show the last flop of each chain, which need not be known.

Testbench on both netlists
--------------------------

``scripts/netlist_bench.py`` runs the main testbench (``tb/outrigger_tb.sv``)
on the top's netlist with the partition's netlist in all four ``u_engine``
instances, with the macro models from ``models/``, the kit's cell models and
the package ``ldpc_pkg``. The sign-off command runs every testbench run on
each level's netlist with the other level as RTL, so only this check shows
the TAP and the memory BIST working through the netlists of both levels at
once. ``make netlist-bench-top`` gives it the four runs of ``design.json``
that use them, each in a simulation of its own:

.. list-table::
   :header-rows: 1

   * - run
     - what the testbench checks
   * - ``+test=jtag``
     - ``trst_n`` with ``tck`` stopped and at its minimum length, the IDCODE read (``20dec001`` from
       release 1.2, ``10dec001`` before) after each
       TAP reset, BYPASS, paused and empty scans, ``trst_n`` alone and with ``rst_n`` in traffic, both
       resets in each cycle after Update-DR of ``MBIST_CTRL`` and ``READ_SEL``, and a BIST run after that
   * - ``+test=bist``
     - BIST on an idle block, in traffic and with the engines off, and a start refused while codewords are
       queued with the engines off, with ``MBIST_STATUS`` and the BIST logs read through the TAP
   * - ``+test=bist_fault +stuck_addr=179 +stuck_bit=101 +stuck_value=0``
     - BIST with bit 101 of address 179 stuck at 0 in every macro model: ``MBIST_STATUS`` and the
       first-failure record of all 30 macros with the engines on, and of the 6 top macros with them off
   * - ``+test=undecoded``
     - the undecoded count in sticky status bits 23:16 read through the TAP: 0 after reset, only undecoded
       results counted among decoded ones and configuration packets, saturation at 255, clearing by
       ``rst_n``, and reads while traffic runs (Testbench guide, section Undecoded count and IDCODE)

Every flop of the netlists starts at a random value (a simulator option in
``tools/checks.mk``, seed ``NETLIST_BENCH_SEED``, 1 by default), where the
other simulations start from X. The testbench requires every top output,
``scan_out`` included, to be known from the release of ``rst_n``, and in
functional mode each scan chain shows its last flop on ``scan_out``. From an
unknown start, ``scan_out[11]`` stays unknown, because the top's chain 11
ends on ``u_dispatch.ld_flag[509]``, a data flop without reset. In the
``jtag`` run ``scan_out[20]``, the TAP chain, is unknown as well while
``tck`` is stopped. Every run then stops with 12 errors within 143 cycles.
A missing reset is the four-state reset check's to find. Set
``NETLIST_BENCH_SEED`` empty to run from X.

The script echoes the testbench's lines as each run goes, then prints a
record and writes it to ``record.txt`` in its folder
(``build/checks/netlist_bench_top/``). The record holds the verdict, the
commit of the checkout with the number of changed tracked files, the
simulator command, the sha256 of both netlists and of the testbench, and for
each run its plusargs, verdict and reason, the last ``clk`` cycle that the
testbench printed, the wall time, the log, and the testbench's lines that
state a result (IDCODE and BYPASS reads, ``MBIST_STATUS``, the BIST logs
read, packets delivered). Each run's file list and log are in a folder
named after its plusargs.

The check fails before any run on a missing testbench, package, netlist or
macro model, a netlist without ``outrigger`` or ``ldpc_engine``, a top that
does not hold the partition as ``u_engine0`` to ``u_engine3``, or a cell
without a model. A run fails when the simulator does not start or exits
non-zero, when it runs longer than ``--timeout`` (3600 s by default), when
the testbench prints no ``BENCH PASS`` or ``BENCH FAIL``, runs another test
than the one named, reports an error, or prints no result line.

On the final netlists of the ``msign6`` build (top ``f92449c4``, partition
``4946a698`` by sha256), with 4 threads on CPUs 10 to 13, every run passed:

.. list-table::
   :header-rows: 1

   * - run
     - ``clk`` cycles
     - wall time
     - results read
   * - ``jtag``
     - 134,017
     - 14 s
     - IDCODE ``10dec001`` after each of 6 TAP resets, ``MBIST_STATUS 00000010`` after the sweeps
   * - ``bist``
     - 53,040
     - 10 s
     - ``MBIST_STATUS`` ``00000010`` idle and in traffic, ``11110010`` with the engines off, ``11111010``
       for the refused start
   * - ``bist_fault``
     - 166,295
     - 23 s
     - ``MBIST_STATUS 00000110`` and 30 of 30 logs as expected with the engines on, ``11110110`` and 6 of 6
       with them off

Seed 2 gave the same cycle counts and results. The ``jtag`` run's counts
differ from the sign-off's runs of the same test from its second
``trst_n`` pulse in traffic on (134,017 cycles against 135,120), and the RTL
gives 134,017 in this simulator too. The difference therefore comes from the
order in which the two simulators run the testbench's processes, which share
one random generator, and not from the netlists.

What the netlist testbench runs do not show:

* They run without timing. Setup and hold through the TAP and the BIST
  paths belong to the sign-off timing in its ``mbist`` and ``func`` modes.
* They start from one random state, not from X. A flop that needs a reset
  and lacks it is left to the four-state reset check.
* Only the four runs above are run. The other runs of ``design.json`` are
  run on each level's netlist by the sign-off command alone.
* The stuck cell is one behavioural fault of the macro models, at one address
  and bit. The macros themselves are not simulated.
* The table of results above is from an earlier build, before the undecoded
  count. ``make signoff`` runs the check on the final netlists of its own
  build, and the release records give those results.

SLVT share
----------

``scripts/vt_share.py`` counts the standard cells of a Verilog netlist or of
the ``COMPONENTS`` of a DEF by threshold flavour (the ``_L``, ``_R`` and
``_SL`` suffixes of ASAP7) and fails when SLVT cells are more than 28% of
them, the specification's target. Tap, filler and decap cells, which have no
function, and macros are left out of the count and reported apart. A DEF
whose component count differs from its header, or a netlist statement that
the script cannot read, fails the check.

Flat timing
-----------

``scripts/flat_timing.tcl`` times the routed top and the routed partition as
one design. The top's netlist is linked with the partition's netlist in each
``u_engine`` instance, the top's SPEF is read for the top's nets, and the
partition's SPEF is read into each instance with ``read_spef -path``.
Sign-off times each level on its own, with the partition's Liberty model at
the top, so only this run times a path across the partition boundary with
the real cells and wires on both sides. Every mode of the top
(``outrigger_func.sdc``, ``outrigger_engines_off.sdc``,
``outrigger_scan_shift.sdc`` and ``outrigger_mbist.sdc``) is timed at SS and
at FF, each mode and corner in a session of its own with one corner's
Liberty loaded, as sign-off does. The constraints are read as after the
clock tree, so clocks are propagated and port budgets count from the mean
clock arrival, and every query in them must match something.

Run the targets from the root of the checkout. They are kept in
``tools/flat.mk``.

.. list-table::
   :header-rows: 1

   * - target
     - what it times
   * - ``flat-timing``
     - the routed top (``outrigger.v``, ``outrigger_SS.spef``, ``outrigger_FF.spef`` in ``OUTRIGGER_FINAL``)
       with the routed partition (``ldpc_engine.v``, ``ldpc_engine_SS.spef``, ``ldpc_engine_FF.spef`` in
       ``ENGINE_VIEWS``) in its four copies
   * - ``flat-timing-engine``
     - the routed partition alone, in its ``func``, ``scan_shift`` and ``mbist`` modes
   * - ``flat-timing-estimate``
     - a placed top with estimated parasitics and the routed partition, for development only
       (see `Estimated top`_)
   * - ``flat-timing-cases``
     - the script on its bad inputs (see `Flat timing cases`_)

``OUTRIGGER_FINAL`` and ``ENGINE_VIEWS`` default to ``build/outrigger/final``
and ``build/ldpc_engine/final``. Where a file is named otherwise, give it
with ``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` (``FLAT_ENGINE_NETLIST`` and
``FLAT_ENGINE_SPEF`` for the partition), writing ``{corner}`` in place of the
corner, for example ``make flat-timing
FLAT_TOP_SPEF='build/outrigger/final/top_{corner}.spef'``. ``FLAT_TOP_MODES``
and ``FLAT_CORNERS`` narrow the run. ``CPUS`` pins the sessions, which run
one at a time, and ``THREADS`` sets their threads.

The script prints each step, then a table of the worst setup and hold slack
and of the worst hold at registers and macros inside the partition, for each
mode and corner. It ends with ``FLAT TIMING PASS`` or ``FLAT TIMING FAIL``
and writes ``flat_timing.rst`` into ``build/flat/NAME/``, with the table, the
worst ends, the failures and the reference pin of each clock's port budgets.
Beside it, each mode and corner has a folder with the session log, the five
worst paths of each group on each side, the constraints as read, and the
reports of unannotated drivers and of ``check_setup``.

The run fails, and exits with 1, on any of these:

* a missing netlist, SPEF of a corner or SDC of a mode
* a cell without a timing model (tap, filler and decap cells aside), or a
  partition instance that is not linked to the partition's netlist
* a SPEF whose ``*DESIGN`` is not the design that it is read for, a warning
  while a SPEF is read, or a driver without parasitics
* a constraint query that matches nothing, a mode without a clock, or any
  finding of ``check_setup`` (unconstrained endpoints, ports without delays,
  unclocked registers, loops)
* a negative worst setup or hold slack in any mode at any corner
* a report that the script cannot read, an end report and a worst slack
  report that disagree, or a session that stops or exits non-zero

Estimated top
~~~~~~~~~~~~~

For a top that is placed but not routed, ``make flat-timing-estimate`` times it
(``FLAT_ESTIMATE_DEF``, by default ``build/outrigger/cts.def``) with the
routed partition. A first session reads the DEF, estimates the top's
parasitics from the placement with the platform's wire values and M5 for
clock wires, as the top's clock tree stage does, and writes them with the
top's netlist. Note that the Liberty files must be read before the wire
values, because the values are taken in the libraries' units. The estimate
leaves out nets driven by tie cells and nets without a load, so in this mode
those drivers of the top are counted apart instead of failing the run. A
partition's driver without parasitics still fails it. The verdict is at best
``FLAT TIMING ESTIMATE``, never PASS, and the report marks its figures as an
estimate. The estimate needs a session that reads DEF, so it cannot run in
OpenSTA's ``sta``.

What flat timing does not show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Port budgets count from the register nearest the mean clock arrival over
  every register of the flat design, the partitions' included, while the
  top's sign-off counts the top's own registers. The two means stay close
  while the partitions are balanced to the top, but the reference register,
  and with it the credit for a shared clock path, can differ.
* The router's timer, which the make rules use, takes the clock arrival at
  an output's reference pin from the other end of the derate window than
  OpenSTA does: the late arrival for a hold check and the early one for
  setup. Outputs with a reference pin then read about 25 ps lower at SS than
  in sign-off. On ``scan_out[4]`` of the partition's route 2 layout B it gave
  11.5 ps of hold against 36.5 ps in OpenSTA, and 41.5 ps of setup against
  66.6 ps, while paths between registers agreed within 1 ps. Where a run
  fails only at output ports, time that mode and corner again in OpenSTA with
  ``FLAT_TIMER='sta -no_splash -exit'``. On the clock tree DEF of top
  route 1 (layout C), ``func`` at SS took 247 s there against 11 s in the
  router's timer. OpenROAD's own
  ``openroad`` cannot run the script, because it links a netlist only with
  LEF, and its hierarchical link loses the partition's copies
  (``tools/README.rst``).
* In a mode with case analysis, the router's timer can take a slower
  conditional arc of a complex gate than OpenSTA does, even where no input of
  that gate is held. On run 12 of the record *Top route 4*, ``OA22x2`` A1 to
  Y and ``OA331x1`` C1 to Y read 8.4 and 20.7 ps slower in ``engines_off``
  than in ``func`` in the router's timer, and the same as ``func`` in
  OpenSTA, so flat timing read -0.1 ps on a path that OpenSTA timed at
  +29.7 ps with the same SPEF. Where a run fails in one mode only, time it
  again in OpenSTA as above.
* The top's ``mbist`` constraints select the BIST side of the top's macro
  muxes only. The select registers inside the partitions are not constant
  there, so the flat ``mbist`` run times both sides of the partitions' macro
  muxes, which the partition's own ``mbist`` mode does not.
* Slew, capacitance, fanout, pulse width and clock slew are left to the
  sign-off of each level, and crosstalk is not timed.

The partition's flow repairs hold to a margin of 6 ps for the difference
between flat hold inside a block and hold in the block alone (Partition back
end, Timing scenes). Compare the column of hold inside the partition with
the partition's own run (``make flat-timing-engine``) to see that difference.

Flat timing cases
~~~~~~~~~~~~~~~~~

``make flat-timing-cases`` runs the script on the routed partition alone, in
``func`` at SS, once as it is and once for each bad input below.
``tests/cases/flat_bad/make_cases.py`` writes a copy of the partition's SPEF
without 40 of its nets into ``build/flat/cases/``. The target fails unless
the good case passes and every bad one fails for its reason. It needs the
routed partition, so it runs outside CI.

.. list-table::
   :header-rows: 1

   * - case
     - bad input
     - expected failure
   * - ``flat_good``
     - none
     - none, the case must pass
   * - ``flat_wrong_design``
     - ``wrong_design_SS.spef``, a SPEF of ``outrigger``, as the partition's
     - the SPEF describes another design
   * - ``flat_unannotated``
     - the partition's SPEF without 40 nets
     - 40 drivers without parasitics
   * - ``flat_tight_clock``
     - ``tight_clock/``, the functional mode at 780 ps
     - negative setup slack
   * - ``flat_hold_uncertainty``
     - ``hold_uncertainty/``, 60 ps of hold uncertainty in place of 8, more than the partition's hold slack at SS (+25.2 ps in run 26)
     - negative hold slack
   * - ``flat_no_output_delay``
     - ``no_output_delay/``, with input budgets only
     - ``check_setup`` finds outputs without a delay
   * - ``flat_unmatched_query``
     - ``unmatched_query/``, a false path from a port that does not exist
     - a query that matches nothing
   * - ``flat_missing_sdc``
     - a mode without an SDC
     - missing input
   * - ``flat_missing_model``
     - the fakeram Liberty only, so the partition's fakeregfile macros have no timing model
     - cells without a timing model
   * - ``flat_broken_netlist``
     - ``broken_netlist.v``, cut off inside its port list
     - the session stops

No case feeds the script a report that it cannot read, because no input of
the design changes the timer's report format.

Spare cells
-----------

Both levels carry groups of spare cells for later metal-only changes (Top
floorplan, section Spare cells). The spare stage places and fixes them before
signal placement and writes the plan list ``spares.txt`` into the level's
build folder. ``scripts/check_spares.py`` reads the level's DEF, that list,
the settings ``spare_prefix``, ``spare_cells``, ``spare_tie_low`` and
``spare_tie_high`` of the level's spare stage script, the scan chain list,
and the kit's cell LEFs (with the macro LEFs, and at the top the partition
LEF). You run it with ``make spare-check-engine`` or ``make
spare-check-top``. In ``make signoff`` it reads the final DEF of each level;
in CI it reads the partition's placed DEF.

The check requires the following:

* Every group of the list holds exactly the planned cells and counts, one
  tie-low and one tie-high cell, named ``<prefix>gNNN_uKK``, ``_tielo`` and
  ``_tiehi``.
* Every listed spare is a DEF component with the listed master, place and
  orientation, status FIXED, one row high, inside its group, on a row of
  matching orientation, and overlapping no other component.
* No DEF component or net carries the prefix unless it belongs to a listed
  spare.
* Every input pin of a spare, the flip-flop's D, SI, SE and CLK included, is on
  the group's net ``<prefix>gNNN_low``. That net holds only those inputs and the
  tie-low output L, and no port.
* Every spare output (Y, QN and the tie-high's H) has no net, or a net with no
  other pin.
* No spare flip-flop is in the scan chain list, and no spare clock pin is on a
  net other than its tie net.

A missing file, an unparsed line, a wrong statement count, a DEF cut before END
DESIGN, an empty list or a check that stops is a failure. Each check prints
``check_spares: PASS <name>`` or ``check_spares: FAIL <name>: <first faults>``,
and the last line is ``check_spares: PASS`` or
``check_spares: FAIL in N of M checks: <names>``.

For the level the check also prints the following figures:

* the groups, base and dense, and the count of cells per master
* the spare area from the LEF sizes, and its share of the standard-cell area,
  with and without fill, tap and decap cells
* the largest Manhattan distance from any point of a row to the nearest group
  centre, and where it occurs, computed exactly along each row's centre line

After a metal-only change the check also reads the list of used spares
(``--used``, set by ``OUTRIGGER_SPARES_USED`` in ``make signoff`` to
``flow/outrigger/spares_used.txt``, which the change stage writes). Each
line is ``used INSTANCE MASTER FUNCTION PIN=NET ...`` and names every signal
pin of the cell, with the net that it must be on. The check ``used_spares``
passes when every listed spare is connected exactly as listed, every listed
output drives a pin, a used tie-high drives spares of its own group only,
and a used flip-flop whose ``SI`` is on a net is in the chain list. Every
spare that is not listed must pass the checks above as before. An unlisted
spare with any pin off its tie net, or with a driven output, fails as used
and not listed. A listed pin still on its tie net fails. An unparsed line, a
pin listed twice, a listed instance that is not a spare of the plan list or
of another master, or a list without a used line fails as an input that
cannot be read. The check then also prints the used spares by role and
master.

The check reads the DEF only. It does not read the Verilog netlist or check
the macro halos, which the floorplan check does for every cell, and it sets
no limit on the largest distance, which is a figure. It does not check the
order of a used flop in its chain, or that a used flop's clock net is a
clock net. The scan shift and capture checks and the sign-off's clock checks
cover those.

``make spare-check-cases``, which CI runs, makes bad copies of the
partition's layout, list, chain list and stage script with
``tests/cases/spares_bad/make_cases.py``. It requires the good set to pass
and each bad copy to fail with its own message.

.. list-table::
   :header-rows: 1

   * - case
     - fault
   * - ``spare_used_by_logic``
     - a spare output drives a logic input, which left its own net
   * - ``spare_missing_group``
     - one group removed with its nets and pins
   * - ``spare_moved``
     - one spare moved by a site
   * - ``spare_resized``
     - one spare of another drive strength
   * - ``spare_not_fixed``
     - one spare PLACED
   * - ``spare_open_input``
     - one spare input off the tie net
   * - ``spare_clock_on_tree``
     - a spare flip-flop's CLK on the logic's clock net
   * - ``spare_in_chain``
     - a spare flip-flop in the chain list
   * - ``spare_unlisted``
     - one spare left out of the list
   * - ``spare_wrong_content``
     - the plan asks for one more inverter per group
   * - ``spare_truncated_def``
     - the DEF cut before the tie nets
   * - ``spare_unparsed_list``
     - a cell line cut short
   * - ``spare_empty_list``
     - comments only
   * - ``spare_missing_setting``
     - ``spare_tie_high`` left out of the plan
   * - ``spare_missing_def``
     - no DEF
   * - ``spare_used_good``
     - a NAND2, a tie-high and a flop of group 0 wired into the logic, the
       clock tree and chain 0, and listed as used (must pass)
   * - ``spare_used_no_list``
     - the same layout checked without the used list
   * - ``spare_used_unlisted``
     - the same layout with the NAND2 left out of the used list
   * - ``spare_used_still_tied``
     - a used list that names a spare still on its tie net
   * - ``spare_used_unparsed``
     - a used line cut short
   * - ``spare_used_not_spare``
     - a used line that names a logic cell

Hand-off set
------------

``make handoff`` builds both levels to their final databases
(``top-final``), runs the power-off check on the final netlists
(``power-off-final``) and collects what chip integration takes into
``build/handoff`` (``HANDOFF_DIR``).

.. list-table::
   :header-rows: 1

   * - folder
     - files
   * - ``outrigger/``
     - ``outrigger.gds`` (the merged top with its four partitions), ``outrigger.def`` (the routed top),
       ``outrigger.lef``, ``outrigger.v``, ``outrigger_SS.lib``, ``outrigger_TT.lib``, ``outrigger_FF.lib``,
       the SPEF of the same three corners, every ``outrigger_*.sdc`` of ``flow/constraints``,
       ``outrigger.upf`` and ``spares.txt`` (the spare plan list)
   * - ``ldpc_engine/``
     - ``ldpc_engine.gds``, ``ldpc_engine.def``, ``ldpc_engine.lef``, ``ldpc_engine.v``, the Liberty model and
       the SPEF of each corner, every ``ldpc_engine_*.sdc`` and ``spares.txt``
   * - ``power_off/``
     - ``basic.txt`` and ``workload.txt``, the power-off records of the final netlists
   * - top level
     - ``manifest.txt``

The SDC files include the pieces that the mode files read (clocks, drivers
and ports) and the constraints from which the timing models were written
(``*_views.sdc``). The routed DEF with the netlist of each level and the spare
lists are the start of a metal-only change (Integration notes, section
Metal-only changes). The merged GDS is written without time stamps, so a
rebuild of the same layout gives the same file. The power-off runs of ``power-off-final`` go to
``build/checks/power_off_final_CASE/``. ``make signoff`` gives its checks the
same folder (``POWER_OFF_TOP_DIR`` in ``FINAL_CHECK_VARS``), so after ``make
handoff`` its ``power-off-top`` simulates nothing again unless an input has
changed. A failed power-off run stops the hand-off.

``scripts/handoff_manifest.py`` writes ``manifest.txt``. It opens with a line
saying that it is generated, then gives the run name (``RUN_NAME``, for
example ``make handoff RUN_NAME=release-1.0``, or ``unnamed``), the commit of
the checkout with its changed tracked files, the build time in UTC and the
count and bytes of the files. One line a file follows, with its size in
bytes, its sha256 and its path. Note that the commit is that of the checkout
that ran ``make handoff``, and the layouts are those that its build folder
holds, which make rebuilds when their inputs change.

Before it writes anything the script checks the set. A listed file that is
missing or empty, or a file in the folder that the list does not name, fails
the run with the file named, and no manifest is written (an old one is
deleted first). A hand-off folder without ``manifest.txt`` is therefore
incomplete. To check a copy of the set against its manifest, run this in its
folder::

   awk 'length($2) == 64 {print $2 "  " $3}' manifest.txt | sha256sum --check

``make handoff-bad-cases``, which CI runs, takes the small sets of
``tests/cases/handoff_bad/`` and fails unless every case ends as listed.

.. list-table::
   :header-rows: 1

   * - case
     - input
     - expected result
   * - ``handoff_good``
     - ``good/`` with ``good.list``
     - a manifest whose sums ``sha256sum --check`` accepts
   * - ``handoff_missing``, ``handoff_empty``
     - ``bad/`` with ``missing_empty.list``, which names a file that is not there and an empty one, and an old
       manifest in the folder
     - both files named, and no manifest left
   * - ``handoff_unlisted``
     - ``good/`` with ``unlisted.list``, which leaves out one of its files
     - the unlisted file named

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
run. ``make checks-bad-cases`` runs both and the netlist testbench cases
below, and each fails unless the good cases pass and every bad one fails for
its reason.

``tests/cases/power_off_bad/make_cases.py`` writes the power-off check's bad
inputs in the same way: a copy of ``outrigger.sv`` whose clamps of
``u_engine0`` never isolate, and, given the top's netlist, a copy of it in
which the clamp gate of ``ul_valid`` of ``u_engine0``
(``u_clamp0.g_bit[228].u_and``) is a buffer. The RTL case is one of the
committed cases. ``make power-off-bad-cases`` runs the netlist case on
``OUTRIGGER_NETLIST`` and ``ENGINE_NETLIST``.

``tests/cases/netlist_bench_bad/make_cases.py`` writes a copy of a top
netlist in which the input of the cell that drives ``tdo`` (a buffer or an
inverter) is tied low. ``make netlist-bench-bad-cases`` runs the ``jtag``
run on the top's synthesized netlist (``NETLIST_BENCH_BAD_TOP``), which CI
makes, with ``ENGINE_NETLIST``, then on the copy, and then on the good
netlist with a simulator command that prints nothing, one that exits with 1
and a time-out of 5 s. It took 34 s on the ``msign6`` build's synthesized
top and placed partition and 46 s on its final netlists, with 4 threads, so
``make checks-bad-cases`` runs it. It synthesizes the top first when that
netlist is missing or older than its sources.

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
   * - ``scan_simulator_crash``, ``xprop_simulator_crash``, ``netlist_bench_simulator_crash``
     - a simulator command that exits with 1
     - the simulator's exit status
   * - ``xprop_missing_reset``
     - ``egress.sv`` without the reset of ``out_last``
     - ``m_axis_tlast`` unknown after reset (RTL)
   * - ``xprop_open_input``
     - partition netlist with the data input of the ``st_idle`` register open
     - ``st_idle`` unknown after reset (netlist)
   * - ``power_off_rtl_open_clamp``
     - ``outrigger.sv`` with the clamp control of ``u_engine0`` tied to 0
     - ``m_axis_tvalid`` unknown 2 cycles after the rail drops (RTL)
   * - ``power_off_no_verdict``
     - a simulator command that exits with 0 and prints nothing
     - no verdict of the bench
   * - ``power_off_open_clamp``
     - top netlist with the clamp gate of ``ul_valid`` of ``u_engine0`` a buffer
     - ``m_axis_tvalid`` unknown 2 cycles after the rail drops (netlist)
   * - ``netlist_bench_good``
     - the top's synthesized netlist with ``ENGINE_NETLIST``, run ``+test=jtag``
     - none, the case must pass
   * - ``netlist_bench_tied_tdo``
     - the same top netlist with the input of the ``tdo`` driver tied low
     - the first IDCODE read, after ``trst_n``, gives ``ffffffff`` (an inverter drives ``tdo`` in the
       synthesized netlist) or ``00000000`` (a buffer in the final one)
   * - ``netlist_bench_no_verdict``
     - a simulator command that exits with 0 and prints nothing
     - no verdict of the testbench
   * - ``netlist_bench_timeout``
     - a simulator command that sleeps for 60 s, with a time-out of 2 s (the good case ran to its end
       within 5 s on a fast machine, so it cannot stand for a run that hangs)
     - the run is stopped at the time-out
   * - ``vt_slvt_heavy``
     - ``vt_slvt_heavy.v``, 3 SLVT cells of 10
     - 30.0% over the limit
   * - ``vt_component_count``
     - ``vt_component_count.def``, 3 components under a header of 4
     - component count

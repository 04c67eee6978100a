Testbench
=========

The self-checking testbench ``tb/outrigger_tb.sv`` (module ``outrigger_tb``)
drives the top ``outrigger`` through its ports alone and checks every output
packet against the model's vectors in ``tests/cases/``. Its expected
behaviour comes from the specification, the interface description and the
verification plan, and the RTL was read for its port list. Survivors of the
mutant runs were traced in the RTL afterwards to choose new stimuli, and each
check that this added rests on a rule of the specification. The bench runs
in Verilator, which the sign-off command uses, and in the project's
four-state simulator.

Running it
----------

Each run is chosen by plusargs:

.. list-table::
   :header-rows: 1

   * - plusarg
     - meaning
     - default
   * - ``+test=NAME``
     - the run (below)
     - ``workload``
   * - ``+case=NAME``
     - the vector case, ``tests/cases/NAME.in.hex`` and ``NAME.exp.hex``
     - the run's own case, else ``basic``
   * - ``+seed=N``
     - seed of the bench's own random generator (gaps, ready patterns, reset times)
     - 1
   * - ``+period_ns=P``
     - ``clk`` period in ns
     - 0.833
   * - ``+part=read_sel``
     - with ``test=jtag``, the READ_SEL request sweep alone
     -
   * - ``+watchdog=N``
     - ``clk`` cycles after which the run fails
     - 600000
   * - ``+verbose``
     - a line for every delivered packet
     -

The bench runs from the project's root, because it reads the vectors by
relative path. It prints a line for each step and each 16 delivered packets,
and ends with ``BENCH PASS`` or ``BENCH FAIL``. It stops after 12 errors.

With Verilator, give the files of ``design.json`` in their order, the macro
models and the bench. The clock gate and clamp wrappers instantiate ASAP7
cells, so add the platform's standard-cell models
(``$FLOW_HOME/platforms/asap7/verilog/stdcell``, the INVBUF, SEQ and SIMPLE
files) in front of them::

    verilator --binary --timing --timescale 1ns/1ps --top-module outrigger_tb \
        -Mdir build/bench/obj -f build/bench/files.f
    build/bench/obj/Voutrigger_tb +test=reset +seed=2

The build takes about 2.5 minutes on 4 threads, and the twelve runs about
10 seconds together.

The four-state simulator takes the same file list and plusargs. Run it once
from a random start state of ``outrigger`` as well, because Verilator starts
every register at 0.

Drivers
-------

``clk`` runs at ``+period_ns``. ``tck`` runs at 20 ns from a phase of 7.31 ns,
so that no ``tck`` edge meets a ``clk`` edge, in the runs that use the TAP. The
other runs reset the TAP and then stop ``tck``.

Ingress source
    Sends queued packets from the input vectors. Between beats it can leave
    random gaps (``tvalid`` low, with random data, TUSER and TLAST on the bus)
    and it can put random TUSER on every beat after the first. It holds a beat
    until it is taken. Each pass of a stream gets its own tag key, which is
    XORed into the tag of every codeword, so that one stream can be sent
    several times in a run and the checker still knows each codeword. A pass
    that does not follow a reset starts with a configuration packet of the
    reset values (``ldpc_pkg::DEFAULT_*``), because the vectors were made
    from the reset configuration.

Egress ready
    ``m_axis_tready`` is always high, random at a given share, held low, or
    low for long stretches (200 to 900 cycles) with short high stretches
    (60 to 300 cycles).

JTAG driver
    Tasks for Test-Logic-Reset by TMS, IR scans and DR scans. TMS and TDI
    change on the falling edge of ``tck``, and TDO is sampled on the rising
    edge. The IR capture value ``0001`` is checked on every IR scan. After
    ``trst_n`` rises the driver keeps TMS high for one ``tck`` cycle and
    moves to Run-Test/Idle in the next, because the ``tck`` synchronizer of
    ``trst_n`` still holds the TAP in Test-Logic-Reset at the first rising
    edge. That move is the access in the first cycle after the reset ends.

Power controller
    ``pmc_rail_ok`` is high at boot. A power-down raises ``pmc_down_req``,
    waits for ``pmc_down_ack`` and may then drop ``pmc_rail_ok``. A restore
    raises ``pmc_rail_ok``, waits 10 cycles and lowers ``pmc_down_req``.

Checkers
--------

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - packet content
     - every output packet has 60 beats, TLAST on the 60th alone, a tag that a live codeword carries,
       and ``m_axis_tdata`` and ``m_axis_tuser`` equal to the expected packet of that tag on every beat
       (tag on every beat, status on the last beat and 0 on the others)
   * - exactly once
     - no tag leaves twice in one reset epoch, and at the end of the run every codeword whose last beat
       was taken since the last reset has left
   * - reset discard
     - codewords taken before a reset are dropped from the expected set once the outputs must be idle,
       so that a packet that leaves after the reset is reported as unknown
   * - stream rules
     - while ``m_axis_tvalid`` is high and ``m_axis_tready`` low, ``m_axis_tvalid``, data, TUSER and
       TLAST hold until the transfer (not checked while ``rst_n`` is low or in the 3 cycles after it)
   * - ports in reset
     - ``s_axis_tready`` and ``m_axis_tvalid`` are 0 from the second cycle after the cycle in which
       ``rst_n`` falls, through the second cycle after the cycle in which it rises
   * - known outputs
     - after the first reset, every top output is 0 or 1 in every cycle (``tdo`` once the TAP has been
       reset with ``tck`` running)
   * - power handshake
     - ``pmc_down_ack`` and ``pmc_idle`` never unknown and never change between ``clk`` edges,
       ``pmc_down_ack`` stays 1 while the rail is down and never falls while ``pmc_down_req`` is 1
   * - power sequence length
     - ``pmc_down_ack`` rises no earlier than 18 cycles after ``pmc_down_req`` (``ISOLATE`` and
       ``SLEEP``), and falls no earlier than 20 cycles after the later of the request's fall, the
       rail's rise and the end of ``rst_n`` (``WAKE`` and ``RELEASE``)
   * - ingress capacity
     - behind a held egress the block takes at least 18 whole codewords (two packets in the egress FIFO,
       two slots in each engine, eight codewords in the ingress FIFO) before it refuses beats
   * - idle flag
     - ``pmc_idle`` is 0 when a codeword has been in the block for more than 8 cycles, and 1 at the end
       of a run once the block has drained with the engines on
   * - sticky status
     - READ_SEL index 31 gives the number of configuration packets with extra beats and with a limit
       of 0 taken since the last reset, and 0 in every other bit
   * - BIST
     - MBIST_STATUS reads done, no fail, not refused and the expected not-tested bits; logs 0, 4, 6 and
       29 read not failed and known

The reset window rule reads "from two cycles after ``rst_n`` falls until the
cycle after the synchronized reset ends" in the specification's section
Resets as follows. If the pin falls in cycle p, the ports are 0 from cycle
p + 2. If it rises in cycle q, the two-stage synchronizer holds the reset
through cycle q + 1, and the ports may accept from cycle q + 2.

Runs
----

The sign-off command runs the twelve runs of ``design.json``, each with
``+period_ns`` added: the ten below, ``test=jtag +part=read_sel`` (the
READ_SEL sweep) and ``test=reset +seed=2``. Together they must stay under 40
seconds in Verilator.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - what it does
   * - ``test=workload``
     - ``workload``
     - the stream at full rate, egress always ready; prints ``FIGURE codeword_interval_cycles``, the
       mean interval between first output beats from codeword 8 to about codeword N - 5 of the stream
       (Results gives how the ends are chosen), the egress idle cycles per handover over output packets
       8 to N - 5, and the cycles in which the ingress refused a beat after the first 8 packets
   * - ``test=latency``
     - ``latency``
     - one codeword at a time on an idle block, 40 idle cycles after each output; prints
       ``FIGURE latency_overhead_cycles``, the worst of (first output beat) - (last input beat) - 64k
       over well-formed codewords, in ``clk`` cycles between the transfers
   * - ``test=config``
     - ``config``
     - pass 1 at full rate; pass 2 with the egress held low until the ingress has refused beats for 200
       cycles, repeating the stream until it does; pass 3 with an idle source after every configuration
       and codeword pair until that codeword has left (at most 3000 cycles); sticky status after passes
       1 and 3
   * - ``test=framing``
     - ``framing``
     - pass 1 with 30% ingress gaps, junk TUSER after the first beat and 70% egress ready; pass 2 at
       full rate; sticky status after each; pass 3 with the egress held low for 1500 cycles, so that
       later codewords, malformed ones among them, load into the second slot of their engine
   * - ``test=backpressure``
     - ``backpressure``
     - pass 1 sends the stream twice with the egress held low until the ingress has refused beats for
       300 cycles (the capacity check), then releases the egress in long low stretches with 25% ingress
       gaps; pass 2 sends the same stream at full rate with the egress always ready; pass 3 holds the
       egress again, sends 11 codewords so that one waits at the FIFO head, then 13 configuration
       packets and one more codeword, which holds the 15th of the 16 descriptors and must be taken
       whole within 1000 cycles. The stream has no configuration packet, so its second copy in pass 1
       needs none in front of it
   * - ``test=limit``
     - ``limit``
     - the stream at full rate; prints ``FIGURE codeword_interval_limit10_cycles`` over the codewords
       behind the limit-10 configuration (informational)
   * - ``test=reset``
     - ``basic``
     - a random start (junk on every input for 40 cycles with no reset), then ``rst_n`` at its minimum
       of 8 cycles; then four ``rst_n`` pulses of 8 cycles in traffic: at a random cycle, in the middle
       of an output packet, in the middle of an input packet and in the cycle after a last input beat.
       The stream restarts with a new key during each pulse, so TVALID is high in the first cycle after
       the reset ends
   * - ``test=power``
     - ``basic``
     - power-down in mid-traffic with the rail dropped, ``rst_n`` alone while the engines are off, restore
       and traffic; ``pmc_down_req`` raised 0 to 13 cycles after the first beat of a codeword on an idle
       block, each followed by a restore and a check that the codeword left once; power-downs withdrawn
       after 1 to 40 cycles in traffic
   * - ``test=bist``
     - ``basic``
     - BIST on an idle block with logs and sticky status; BIST started with 8 codewords in the block and
       a 9th mid-packet, the egress held until the start; BIST with the engines off and nothing queued;
       a start with the engines off and codewords queued, which must be refused, then a restore
   * - ``test=jtag``
     - ``basic``
     - ``trst_n`` low with ``tck`` stopped while ``rst_n`` is pulsed, then traffic, and MBIST_STATUS
       later shows that no BIST ran; ``trst_n`` at its minimum of 4 ``tck`` cycles, IDCODE, BYPASS and
       Test-Logic-Reset by TMS; ``trst_n`` alone in traffic; ``trst_n`` and ``rst_n`` together in
       traffic; the request sweeps (below); a final BIST

Request sweeps
~~~~~~~~~~~~~~

The sweeps assert a reset at each ``clk`` cycle offset after the rising
``tck`` edge that enters Update-DR, once with ``rst_n`` (8 cycles) and once
with ``trst_n`` (4 ``tck`` cycles, asserted at once rather than on a ``tck``
edge). The offsets are set from a calibration at the start of the sweep.
An MBIST_CTRL start on an idle block lowers ``s_axis_tready``, and the
number of cycles L from the Update-DR edge to that fall is the latency of the
request to the ``clk`` side. The MBIST_CTRL sweep (``test=jtag``) covers
offsets 0 to L + 4, and the READ_SEL sweep (``test=jtag +part=read_sel``)
covers L - 14 to L + 16 (from 0), which spans the synchronizer and the
record load of about 12 cycles. After each try:

* READ_SEL with ``rst_n``: the TAP keeps its instruction, so a DR scan of
  READ_SEL without a new IR scan, then READ_DATA, must return the sticky
  status of one configuration packet with an extra beat sent after the
  reset.
* READ_SEL with ``trst_n``: a new READ_SEL and READ_DATA must return the
  sticky count, which grows by one each try.
* MBIST_CTRL with ``rst_n``: the synchronizer applies the pulse at offset d
  in cycles d + 2 to d + 9. If L <= d + 1 the BIST started and the reset
  cleared it, and if d + 3 <= L <= d + 9 the reset forgot the request. In
  both cases the request is still high in the TAP and has not been seen low,
  so MBIST_STATUS must read neither busy nor done. If L >= d + 13 the
  request came after the reset, and a BIST must run to done. At the other
  offsets either outcome is accepted, but the BIST must end without a
  failure. The request is then lowered.
* MBIST_CTRL with ``trst_n``: a BIST that started runs to its end, so
  MBIST_STATUS is polled until busy is 0, and must not show a failure.

Design review cases
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - run
     - check
   * - DR-01
     - ``test=backpressure`` pass 1
     - codewords 0 to 3 have k = 0 and arrive behind a held egress, which stays low until every slot and
       both FIFOs are full; every tag and payload is compared
   * - DR-02
     - ``test=config`` passes 1 and 2
     - codeword, configuration, codeword with distinct tags and configurations at full rate; the
       ingress full with configuration packets queued
   * - DR-04
     - ``test=power``
     - ``rst_n`` alone with the rail down, outputs known, ``pmc_down_ack`` held at 1, then restore and
       traffic compared
   * - DR-05
     - ``test=bist``
     - start during traffic (8 codewords in the block, a 9th mid-packet) and with the engines off; no
       codeword lost or mislabelled, no new codeword taken while busy, refused with codewords queued
   * - DR-06
     - ``test=config`` pass 1
     - back-to-back codewords with configuration packets between them, bit-exact
   * - DR-07
     - ``test=limit``
     - back-to-back codewords at the limit of 3, bit-exact
   * - DR-08, R-2
     - ``test=backpressure``
     - the same stream with gaps and stalls (pass 1) and without (pass 2), both bit-exact
   * - DR-09, DR-10
     - ``test=workload``
     - ``codeword_interval_cycles`` at most 64 (a goal of the top's limits), egress idle cycles per
       handover printed
   * - DR-14
     - ``test=config`` pass 3
     - a configuration and a codeword, then an idle source until the codeword has left
   * - DR-15
     - ``test=config``
     - configuration C has a limit of 0, its codewords end after one iteration, and ``cfg_limit_zero``
       counts it
   * - DR-16
     - ``test=reset``, ``test=jtag``
     - each reset alone in traffic, at its minimum length, with an access in the first cycle after it,
       from a random start, together, and at each cycle of a READ_SEL and an MBIST_CTRL request
   * - DR-18
     - ``test=latency``
     - only well-formed packets enter the latency figure
   * - R-1
     - ``test=latency``
     - ``latency_overhead_cycles`` at most 20 (a goal of the top's limits)
   * - R-3
     - ``test=jtag``
     - ``trst_n`` low with ``tck`` stopped, ``rst_n`` pulsed, traffic flows, no BIST ran
   * - R-4
     - ``test=power``
     - ``pmc_down_req`` at each cycle 0 to 13 after a codeword's first beat; no codeword lost
   * - R-5
     - ``test=bist``
     - BIST start with codewords queued; every codeword leaves once, none with a framing error
   * - R-6
     - ``test=limit``
     - ``codeword_interval_limit10_cycles`` printed

Results
-------

The figures below come from the runs named in the table, in Verilator. The
three ``FIGURE`` lines are also what ``signoff run signoff/outrigger.toml
--only lock,design,bench`` and the same run of ``signoff/ldpc_engine.toml``
recorded (both SIGNOFF PARTIAL with lock, design and bench passed), and the
other rows are lines that the runs print.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - value
     - bound
   * - ``codeword_interval_cycles``
     - ``test=workload``
     - 64.00 (codewords 8 to 34 of the stream, both k = 1)
     - at most 64
   * - egress idle cycles per handover
     - ``test=workload``
     - mean 4.11, worst 44 (output packets 8 to 43)
     - reported only
   * - ``latency_overhead_cycles``
     - ``test=latency``
     - 18 (12 well-formed codewords)
     - at most 20
   * - ``codeword_interval_limit10_cycles``
     - ``test=limit``
     - 66.00
     - reported only
   * - start latency L
     - ``test=jtag``
     - 4 cycles
     - used by the sweeps
   * - codewords taken behind a held egress
     - ``test=backpressure``
     - 18
     - at least 18

In ``test=workload`` the ingress refused no beat after the first 8 packets,
so the block kept up with the line rate. Results leave in completion order,
so the interval is taken between two codewords of equal k, whose latencies
are equal, and divided by the number of codewords between them in stream
order.

In the four-state simulator, with every register starting unknown, all
twelve runs end with ``BENCH PASS``. Ten exit with status 0. The two
``test=reset`` runs exit with status 1, because assertions inside the RTL
(in ``march_seq`` and ``top_mbist``) fail in the 40 cycles of junk input
before the first reset. From a random two-state start of ``outrigger``
(seed 5, ``test=reset`` and ``test=jtag``) every bench check passes, and
assertions in ``eng_ctrl``, ``dispatch`` and ``egress`` fail in the first two
``clk`` cycles, before the synchronized reset has acted, so these runs exit
with status 1 as well. They stay a listed miss (``tb/pending``) until the
RTL's assertions are held off until the first reset.

To see the checkers fail, two copies of the ``basic`` vectors were changed
under the build folder and run with ``test=latency``: one data bit of
packet ``0x6002`` (reported at beat 10) and the iteration count of packet
``0x6005`` (reported as a TUSER mismatch at beat 59). Both runs end with
``BENCH FAIL``.

Mutants
~~~~~~~

With the bench as it stood before the last pass of ``test=backpressure``
was added, ``signoff run signoff/ldpc_engine.toml --only mutants`` passed
with 27 of 30
mutants caught over all modules and 14 of 20 in control logic (bars 26 and
14), and the same run on ``signoff/outrigger.toml`` passed with 27 of 30 and
16 of 20. Two of the catches came from stimuli added for earlier survivors:
the third pass of ``test=framing`` (a framing error lost in the second slot)
and the power sequence length check (``ISOLATE`` skipped). The survivors and
the test that would catch each:

.. list-table::
   :header-rows: 1

   * - level
     - survivor
     - test that would catch it
   * - partition
     - load clock gate enable stuck at 1; read enable of a column store macro stuck at 1; level 5 of
       the scorer read as 7
     - none at the ports: the first two only add clocks or reads, and no count u reaches 5 or 7
   * - partition
     - ``eng_mbist``: fail flag held in reset, failure never recorded, log condition inverted, address
       order of the last element inverted, ``bist_done`` inverted outside a session
     - a BIST run with a faulty macro model (a stuck data bit at one address), which checks
       ``fail``, the failing engine's log, its first failing address and bits; the last one shows
       only at the partition's ``bist_done`` port
   * - partition
     - ``fetch_last_q`` set by the engine's clear
     - a partition bench that checks ``ul_last`` and ``ul_status`` are 0 without ``ul_valid``; at the
       top the pulse falls while the clamps are on
   * - top
     - bit 29 of ``cfg_threshold`` (the sign of T[6]) stuck at 0
     - a configuration case with a negative T[6] and codewords that reach iteration 6, made by the
       model
   * - top
     - test pin of a clock gate inverted; engine 0 given ``bist_en`` while isolated; a reset of engine
       3's input registers lost
     - none at the ports: the gate only runs more often, the isolated engine is held in reset and
       clamped, and the input registers follow their inputs one cycle after the start
   * - top
     - ``march_log`` mismatch detection of ingress macros 0 and 2 stuck at 0
     - the faulty macro run above, on a ``fakeram_256x128``
   * - top
     - ``axis_ingress``: every accepted beat taken as a first beat in the room check
     - not found. Pass 3 of ``test=backpressure`` (15 descriptors in use) was added for it and does not
       catch it, nor does the same pass with 16 descriptors in use

Limits of the bench
-------------------

* The bench cannot make an engine's outputs unknown, because it does not
  reach inside ``dut``. The four-state simulation of the final netlist with
  the engines off covers that case.
* Dispatch is not visible at the ports, so the power-down sweep counts from
  the first input beat of the codeword, which is taken a few cycles before
  its dispatch, and spans 14 cycles to cover cycles 0 to 6 after dispatch.
* In Verilator every register starts at 0, so the random start state of the
  reset and TAP cases is exercised only in the four-state simulator and in
  the sign-off gate simulation, which start from random values.

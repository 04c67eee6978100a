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
     - the run (below), or several runs separated by commas, which follow each other in one simulation
     - ``workload``
   * - ``+case=NAME``
     - the vector case, ``tests/cases/NAME.in.hex`` and ``NAME.exp.hex``, for every run of the simulation
     - each run's own case (``mixed`` for ``test=queued``, ``config`` for ``test=undecoded``), else ``basic``
   * - ``+seed=N``
     - seed of the bench's own random generator (gaps, ready patterns, reset times)
     - 1
   * - ``+period_ns=P``
     - ``clk`` period in ns
     - 0.833
   * - ``+part=read_sel``
     - with ``test=jtag``, the READ_SEL request sweep alone
     -
   * - ``+stuck_addr=N``
     - every macro model reads one cell stuck at this address, taken modulo its word count
     - no fault
   * - ``+stuck_bit=N``
     - the stuck bit of that word, taken modulo the word width
     - 0
   * - ``+stuck_value=V``
     - the value that the stuck cell reads (0 or 1)
     - 0
   * - ``+stuck_scope=u_engineE``
     - only the macros of engine E hold the stuck cell
     - every macro
   * - ``+watchdog=N``
     - ``clk`` cycles after which the run fails
     - 600000
   * - ``+verbose``
     - a line for every delivered packet
     -

The bench runs from the project's root, because it reads the vectors by
relative path. It prints a line for each step and each 16 delivered packets,
and ends with ``BENCH PASS`` or ``BENCH FAIL``. It stops after 12 errors.

The RTL's assertions are reported by the simulator, not by the bench, which
does not reach inside ``dut``. Verilator, whose assertions are on unless the
build has ``--no-assert`` or the run ``+verilator+noassert``, stops the run
at the first failed assertion with exit status 1, so no ``BENCH`` line
follows. The four-state simulator prints each failed assertion, runs on to
the end and exits with status 1. A run therefore passes only with ``BENCH PASS`` and
exit status 0, and the sign-off command also fails a run on a failed
assertion.

With Verilator, give the files of ``design.json`` in their order, the macro
models and the bench. The clock gate and clamp wrappers instantiate ASAP7
cells, so add the platform's standard-cell models
(``$FLOW_HOME/platforms/asap7/verilog/stdcell``, the INVBUF, SEQ and SIMPLE
files) in front of them::

    verilator --binary --timing --timescale 1ns/1ps --top-module outrigger_tb -Wno-fatal \
        -j 4 --build-jobs 4 --output-groups 4 --output-split-cfuncs 1000 \
        -Mdir build/bench/obj -f build/bench/files.f
    build/bench/obj/Voutrigger_tb +test=reset +seed=2

The build takes 4 to 6 minutes on 4 threads, and the twelve runs about
25 seconds together without ``test=ingress``, ``test=tap_reset``,
``test=sticky`` and ``test=power_bist``. With them the sign-off command's
bench check measured 52.2 seconds on a loaded machine (Results). Keep
``-Wno-fatal``. Without it Verilator 5.046 stops on the width warnings of
the bench and the cell models, while the sign-off command's build goes on
past warnings. Keep the two split options: without them the bench's
inlined JTAG tasks land in one source file that the compiler took more than
7 minutes over.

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
    or a queued pause of a set number of cycles, a single idle cycle ahead of
    a chosen beat of the next packet, and it can put random TUSER on every
    beat after the first. Besides the vectors it sends configuration packets
    of the reset values in one or two beats and with an iteration limit of
    0. It holds a beat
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
    ``trst_n`` rises the driver keeps TMS high for two rising ``tck`` edges
    and moves to Run-Test/Idle at the third, as the integration notes ask,
    because the two-stage synchronizer of ``trst_n`` still holds the TAP in
    Test-Logic-Reset at the first two edges. That move is the access in the
    first cycle after the reset ends.

Power controller
    ``pmc_rail_ok`` is high at boot. A power-down raises ``pmc_down_req``,
    waits for ``pmc_down_ack`` and may then drop ``pmc_rail_ok``. A restore
    raises ``pmc_rail_ok``, waits 10 cycles and lowers ``pmc_down_req``.

Macro fault
    The project's macro models (``models/fakeram_256x128.v`` and
    ``models/fakeregfile_128x64.v``) read the plusargs ``+stuck_addr``,
    ``+stuck_bit``, ``+stuck_value`` and ``+stuck_scope`` themselves. With
    ``+stuck_addr`` given, every instance reads that bit of that word as the
    stuck value, whatever was written, so the bench injects the fault without
    reaching into ``dut``. ``+stuck_scope`` limits the fault to the instances
    whose path holds its text. Without it the models behave as before. March C- first
    reads such a cell wrong at its own address (in ``up(r0,w1)`` for a cell
    stuck at 1, in ``up(r1,w0)`` for one stuck at 0), so every log must name
    that address and that single bit.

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
       rail's rise and the end of ``rst_n`` (``WAKE`` and ``RELEASE``). When it rose only after the
       request fell (a request withdrawn in ``ISOLATE`` or ``SLEEP``), it stays high for at least 4
       cycles (``RELEASE``)
   * - power-down drain
     - in ``test=drain``, ``pmc_down_ack`` rises within the drain bound (below) of ``pmc_down_req``; the
       ingress takes beats after the request while the block drains; no codeword whose first beat was
       taken more than 3 cycles after the request leaves before the restore; with the egress always
       ready, ``m_axis_tvalid`` stays 0 from the acknowledge to the restore; with the rail down the
       ingress refuses the beat on offer in every one of 300 cycles and holds 7 or 8 whole codewords
   * - BIST start in traffic
     - in ``test=bist_busy``, no codeword begins at the ingress more than 8 cycles after Update-DR of the
       start while MBIST_STATUS reads busy; when it reads done, every codeword begun before that has
       been taken whole and has left, and the status is done alone (not refused, no fail, every engine
       tested)
   * - ingress capacity
     - behind a held egress the block takes at least 18 whole codewords (two packets in the egress FIFO,
       two slots in each engine, eight codewords in the ingress FIFO) before it refuses beats. With
       codewords that are valid after their load, which never keep an engine decoding, the first 18
       from an idle block go in at full rate without a single refused beat
   * - passes compared
     - in ``test=queued``, every codeword leaves as one packet of 60 beats in both passes, and each beat
       of pass B carries the data, tag (without the pass's key) and status of the same beat of pass A
   * - latency bound
     - in pass A of ``test=queued``, every codeword leaves its first output beat at most 64k + 20 cycles
       after its last input beat was taken, k being its iteration count from the model
   * - firm request first
     - in ``test=firm``, the last codeword of every trial leaves its first output beat at most 64k + 20
       cycles after its last input beat, k being 1 from the model. Given to the engine in its iteration 3
       window, it would be held behind iterations 4 to 6 of that engine and its own syndrome pass
   * - throughput at limit 10
     - in ``test=limit``, the mean interval between first output beats of codewords that converge in
       iteration 3 under a limit of 10 is at most 64.00 cycles
   * - idle flag
     - ``pmc_idle`` is 0 when a codeword has been in the block for more than 8 cycles, and 1 at the end
       of a run once the block has drained with the engines on
   * - sticky status
     - READ_SEL index 31 gives the number of configuration packets with extra beats and with a limit
       of 0 taken since the last reset in bits 7:0 and 15:8, the number of undecoded results (status
       bit 20 at 0 on the last beat) that the bench has taken at ``m_axis`` since the last reset in bits
       23:16, each stopping at 255, and 0 in every other bit. Every run that reads the sticky status
       reads it with the block drained, where the count must be exact
   * - undecoded count in traffic
     - in ``test=undecoded``, a read of the sticky status while results leave gives a count from the
       number of undecoded results taken at ``m_axis`` when READ_SEL enters Update-DR to two more than
       the number taken two ``tck`` cycles later, when the record must be in place. With
       ``m_axis_tready`` low from an idle block, the egress holds two results, so the count must be
       exactly two above the results taken
   * - BIST
     - MBIST_STATUS reads done, no fail, not refused and the expected not-tested bits; logs 0, 4, 6 and
       29 read not failed and known
   * - BIST with a stuck cell
     - MBIST_STATUS reads done and fail; the log of every macro that holds the stuck cell reads
       failed, the stuck address as its first failing address and the stuck bit alone as its failing
       bits, with every other bit of the 137 at 0, and every other log reads 0. With the engines off the
       status also reads not tested for all four, fail only if a top macro holds the cell, and the
       engines' logs read 0 (the specification is silent on the log of an engine that was not tested;
       an empty log is what its clamped outputs give)
   * - ingress back-pressure
     - in ``test=ingress``, no beat after the first of a codeword packet is refused until a short codeword
       has been sent in the trial, because no beat is refused for the phase. A trial of 64-beat codewords
       and one-beat configuration packets is refused in exactly one cycle for each one-beat configuration
       packet, and any other trial in at least that many (Ingress case)
   * - sticky status read against a packet
     - in ``test=sticky``, a read whose configuration packet is taken near the record load gives each
       count either as it stood before the packet or as it stands after it, and the undecoded count
       unchanged. Each of the two sweeps must give both values of the count that its packets change
   * - TAP reset without ``tck``
     - in ``test=tap_reset``, a 32-bit DR scan after ``trst_n``, exactly two TMS-high ``tck`` edges and
       one TMS-low edge reads IDCODE, whatever the TAP was doing before
   * - BIST start against a power-down
     - in ``test=power_bist``, MBIST_STATUS reads done alone with every engine tested or none, and busy at
       the first poll. After a start that came before the acknowledge, ``pmc_down_ack`` stays 0 for the
       2,560 cycles of March C- on the 256-word ingress macros and is 1 when done is read. A start after
       the acknowledge tests no engine, and no engine is tested at a lead above one at which they were
       isolated
   * - BIST log read against the clamps, a launch and a run
     - in ``test=log_read``, a withdrawn power-down swept across a read of an engine's log never
       begins ``ISOLATE`` or ends ``RELEASE`` while the read is in progress: each edge comes where it
       falls without the read, or waits to the cycle after the read (at most 12 cycles), and
       ``pmc_down_ack`` stands for 4 to 16 cycles. The read gives the whole log or 0 (the clamped
       value), 0 exactly when the clamps were closed in its first cycle, and the sweep gives both,
       with a wait of each edge. A read that a
       waiting BIST session's launch meets gives the last session's log, never a part of it, and gives
       0 only when the last output beat, which lets the session launch, leaves before the ``clk`` side
       sees the read. A read that begins while BIST runs gives 0 in all 137 bits, and the same index
       gives its log after done. Every session ends with done and fail, and every codeword leaves
       bit-exact

The reset window rule reads "from two cycles after ``rst_n`` falls until the
cycle after the synchronized reset ends" in the specification's section
Resets as follows. If the pin falls in cycle p, the ports are 0 from cycle
p + 2. If it rises in cycle q, the two-stage synchronizer holds the reset
through cycle q + 1, and the ports may accept from cycle q + 2.

The specification names every cause of ingress back-pressure: a full data or
descriptor FIFO, the padding of a packet with an odd number of beats, the
fill of a short codeword and a BIST start. The stricter capacity check takes
a beat refused with none of these as an error.

Runs
----

The sign-off command runs the twelve runs of ``design.json``, each with
``+period_ns`` added: the twenty-five below and ``test=reset +seed=2``, with
``test=limit``, ``test=mixed``, ``test=queued``, ``test=reconfig``,
``test=drain``, ``test=bist_busy``, ``test=firm``, ``test=cancel`` and
``test=window`` in one simulation
(``+test=limit,mixed,queued,reconfig,drain,bist_busy,firm,cancel,window``),
``test=undecoded`` and ``test=sticky`` behind ``test=config``
(``+test=config,undecoded,sticky``, and ``+test=config,sticky`` at the
partition), ``test=ingress`` behind ``test=framing``, ``test=power_bist``
behind ``test=power``, ``test=tap_reset`` behind ``test=jtag`` and
``test=log_read`` behind ``test=bist_fault``, because
the command takes at most twelve runs and fails a thirteenth. In
such a simulation each run starts on the block that the run before it left
drained, loads its own case, and uses its own tag keys. A run that
boots or faults the block in its own way (``test=reset``, ``test=jtag`` and
``test=bist_fault``) can only come first. The
faulty-macro run is ``test=bist_fault,log_read +stuck_addr=179 +stuck_bit=101
+stuck_value=0``. Address 179 has the top address bit of the ingress FIFO
macros set and is word 51 of the 128-word macros, and bit 101 lies in the
upper half of an ingress word and is bit 37 of the 64-bit macros. Together
the runs must stay under 40 seconds in Verilator.

Both sign-off configurations add one run of the same bench as an extra
bench, ``test=bist_fault +stuck_addr=179 +stuck_bit=101 +stuck_value=1
+stuck_scope=u_engine0``, in which only the macros of engine 0 hold the
stuck cell. MBIST_STATUS must then read fail with the engines on and no fail
with them off, engine 0's six logs must read the failure and the other 24
must read 0. It took 6.1 seconds on a quiet machine.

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
       8 to N - 5, and the cycles in which the ingress refused a beat after the first 8 packets. Also prints
       the window for power, ``FIGURE peak_start_ns`` (8 cycles after the ingress took the last beat of the
       fourth codeword, the latency budget's bound for that load's last column to reach C0, after which
       all four engines decode) and ``FIGURE peak_end_ns`` (the edge that took the last input beat), and
       fails when either is missing or the window is empty
   * - ``test=latency``
     - ``latency``
     - one codeword at a time on an idle block, 40 idle cycles after each output; prints
       ``FIGURE latency_overhead_cycles``, the worst of (first output beat) - (last input beat) - 64k
       over well-formed codewords, in ``clk`` cycles between the transfers
   * - ``test=config``
     - ``config``
     - pass 1 at full rate; pass 2 with the egress held low until the ingress has refused beats for 200
       cycles, repeating the stream until it does; pass 3 with an idle source after every configuration
       and codeword pair until that codeword has left (at most 3000 cycles); pass 4, the threshold sweep
       (below); sticky status after passes 1, 3 and 4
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
       whole within 1000 cycles; pass 4 sends the stream's codewords that are valid after their load,
       five times over, at full rate to an idle block behind a held egress, and the first 18 must go in
       without a refused beat. The stream has no configuration packet, so its second copy in pass 1
       needs none in front of it
   * - ``test=limit``
     - ``limit``
     - the stream at full rate; prints ``FIGURE codeword_interval_limit10_cycles`` over the codewords
       behind the limit-10 configuration, which all converge in iteration 3, and fails when it is above
       64.00, the codeword interval of the specification's throughput budget
   * - ``test=mixed``
     - ``mixed``
     - pass 1 sends the stream at full rate with the egress always ready; pass 2 sends it again with
       25% ingress gaps and the egress ready in 60% of the cycles. Both passes are compared with the
       model as in every run
   * - ``test=queued``
     - ``mixed``
     - pass A sends each codeword only once the output packet of the one before has left, so that
       every codeword finds an idle block; pass B sends the stream back to back at full rate, so that
       codewords wait behind busy engines. Both passes are compared with the model, and then with each
       other beat by beat (data, tag and status). Prints ``FIGURE latency_alone_kK_cycles`` for pass A
       and ``FIGURE latency_back_to_back_kK_cycles`` for pass B, the worst latency from the last input
       beat to the first output beat for each k of the case, and fails when a codeword of pass A takes
       more than 64k + 20 cycles
   * - ``test=reconfig``
     - ``reconfig``
     - pass 1 sends the stream at full rate with the egress always ready, pass 2 at full rate with the
       egress ready in 60% of the cycles; every codeword is compared with the model
   * - ``test=drain``
     - ``mixed``
     - sends the stream twice at full rate, waits until the ingress has refused beats for 8 cycles and
       then taken beats again, and 16 cycles later raises ``pmc_down_req``; drops the rail once
       ``pmc_down_ack`` is 1, holds it down for 300 cycles with the source still offering beats, then
       restores and lets every queued codeword decode (the power-down drain checks)
   * - ``test=bist_busy``
     - ``mixed``
     - sends the stream twice at full rate, waits for the same point as ``test=drain`` and issues the
       MBIST_CTRL start; polls MBIST_STATUS until done (the BIST start checks), lowers the request and
       lets the rest of the stream decode
   * - ``test=firm``
     - ``firm``
     - 24 trials, each on an idle block: the first four codewords of the case back to back at full
       rate, then the last one after a pause of 0 to 23 cycles, one cycle longer in each trial (Firm
       case, below); prints the latency of the last codeword in each trial (the firm request check)
   * - ``test=cancel``
     - ``cancel``
     - each configuration and codeword of the case on an idle block, the next codeword sent once the one
       before has left (Cancel case, below); every codeword is compared with the model
   * - ``test=window``
     - ``window``
     - 48 trials, each on an idle block: the configuration and four codewords back to back at full rate,
       then the last codeword after a pause of 0 to 7 cycles, with or without the configuration packet
       again just ahead of it, in two sweeps, and a third sweep in which an unload held by the egress
       moves engine 0's E by one cycle (Window case, below); every codeword is compared with the
       model, and in the second sweep the last codeword must leave within 64k + 20 cycles. The first beat
       of the last codeword reaches C0 of engine 0 in E + 1 to E + 9, in E + 4 with the decode going on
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
       after 1 to 40 cycles in traffic; power-downs withdrawn after 1 to 30 cycles on an idle block,
       where the sequencer passes ``DRAIN`` at once and the withdrawal lands in ``ISOLATE``, ``SLEEP``
       or ``OFF``, then traffic
   * - ``test=bist``
     - ``basic``
     - BIST on an idle block with logs and sticky status; BIST started with 8 codewords in the block and
       a 9th mid-packet, the egress held until the start; BIST with the engines off and nothing queued;
       a start with the engines off and codewords queued, which must be refused, then a restore
   * - ``test=jtag``
     - ``basic``
     - ``trst_n`` low with ``tck`` stopped while ``rst_n`` is pulsed, then traffic, and MBIST_STATUS
       later shows that no BIST ran; ``trst_n`` at its minimum of 4 ``tck`` cycles, IDCODE
       (``0x20DEC001``, version 2, after every TAP reset), BYPASS and
       Test-Logic-Reset by TMS; an IR scan and BYPASS and IDCODE scans with two cycles in Pause-IR or
       Pause-DR halfway, and IR and DR scans that go from Capture through Pause to Update without a
       shift (the IR then holds the captured ``0001``, IDCODE); ``trst_n`` alone in traffic;
       ``trst_n`` and ``rst_n`` together in traffic, then READ_DATA before any READ_SEL, which must
       shift known bits; both request sweeps (below); a final BIST
   * - ``test=bist_fault``
     - ``basic``
     - with a stuck cell in every macro model (Macro fault, above): BIST on an idle block, MBIST_STATUS
       and all 30 logs; the sticky status; BIST with the engines off, MBIST_STATUS and logs 0, 3, 4, 5,
       6 and 29; READ_SEL index 30, which selects no record, must give known bits. No traffic runs,
       because the stuck cell would corrupt it
   * - ``test=undecoded``
     - ``config``
     - the sticky status at the start (0 after the boot reset; after an earlier test of the simulation
       it is checked, then ``rst_n`` clears it); pass 1 sends a configuration packet with an extra beat
       and the case stream (four codewords undecoded, four decoded, four configuration packets), and
       the count must rise by the four undecoded ones; four codewords behind the case's limit-0
       configuration with the egress held (two held results counted); pass 2 sends such codewords at
       full rate up to a count of 254; pass 3 one more, then the case stream twice, so that 263
       undecoded results have left and the count stays at 255; ``rst_n`` on the idle block, the count
       read as 0, then the case stream (4); ``rst_n`` in the middle of an output packet with undecoded
       results in flight, the count read as 0, then the case stream (4); pass 4 sends 40 undecoded
       codewords with the egress ready in half the cycles and reads the count back to back while they
       run; pass 5 is the read sweep (Undecoded count, below). Sticky status after every step
   * - ``test=ingress``
     - ``ingress``
     - each group of the case 18 times with the egress ready, each trial once at most four codewords of
       the trials before are left in the block: the start configuration alone, then the head codeword,
       the packets behind it and the closing codeword back to back, with
       the head starting at each parity of the FIFO's write and read cycles, and with no gap in it or one
       idle cycle ahead of each of its last 8 beats in turn (Ingress case, below); the ingress
       back-pressure check in every trial; the sticky status at the end
   * - ``test=tap_reset``
     - ``basic``
     - the TAP parked in Pause-DR with BYPASS selected (an IR scan of ``1111``, then a DR scan paused),
       ``tck`` stopped low, ``trst_n`` low for 0.5 ns, 3 ns, 100 ns and 2 us and high again with ``tck``
       still stopped, then ``tck`` restarted with TMS high for two rising edges and low for the third, and
       an IDCODE scan; once more with ``tck`` running, TMS low and ``trst_n`` low for 4 ``tck`` cycles
   * - ``test=sticky``
     - ``basic``
     - 120 configuration packets with a limit of 0 and 120 with an extra beat, the sticky status read,
       then two sweeps of 29 reads of index 31 (Sticky read sweep, below), one with a limit-0 packet and
       one with a two-beat packet per read, and the sticky status at the end
   * - ``test=power_bist``
     - ``basic``
     - the start latency L measured as in the request sweeps, then 28 trials on an idle block with the
       engines on: ``pmc_down_req`` raised 0 to 27 cycles ahead of the cycle in which the MBIST_CTRL start
       lowers ``s_axis_tready``, MBIST_STATUS polled until done, the request lowered, a restore and two
       codewords of the case (Power-down against BIST, below)
   * - ``test=log_read``
     - ``basic``
     - behind ``test=bist_fault``, with its stuck cell in every macro: BIST with the engines on, then 27
       reads of engine log 6 against a withdrawn power-down whose isolation is aimed at each cycle from
       10 before to 16 after Update-DR of READ_SEL, with the release 6 cycles after it unless the read
       holds either; a power-down with the rail
       dropped, a restore and four codewords; 19 trials of a BIST start behind four results held in the
       block, the egress released so that the last output beat leaves at each cycle from 2 before to 16
       after Update-DR of a read of egress log 4, each session polled until done; logs 0 and 6 read while
       BIST runs and again after done. Its codewords are a bench-built one that the stuck cell cannot
       change (Log read sweeps, below)

Mixed case
~~~~~~~~~~

The ``mixed`` case starts with a configuration of the reset values with an
iteration limit of 10, and holds 40 codewords in a seeded random order: 4
with k = 0, 6 each with k = 1, 2 and 4, 7 with k = 3, one each with k = 5 to 9,
and 6 that reach the limit, one of which decodes in iteration 10. Two
of the k = 4 codewords and two of those at the limit give another result when
columns 0 and 1 of iteration 4 are allowed to flip, so that a design without
that rule fails the case.

Before codewords 10 and 30 a configuration changes T[1], T[4], w[0] and
w[1] (6, 5, 3 and 1, the limit staying at 10), and before codeword 20 the
first configuration returns. The first two codewords behind each configuration packet,
when they need an iteration, decode differently under the other
configuration, so a codeword that is held behind a codeword of the other
configuration must keep its own.

At full rate the engines cannot keep up with this mix, so in pass B of
``test=queued`` and pass 1 of ``test=mixed`` a codeword at the FIFO head finds
every engine busy and goes to an engine in iteration 3 of a codeword that may
end there (k = 3) or go on (k of 4 or more).

Reconfiguration case
~~~~~~~~~~~~~~~~~~~~

The ``reconfig`` case holds 16 codewords behind four configuration packets:
the reset values with a limit of 10, then T[1] 6, T[4] 5, w[0] 3, w[1] 1
with a limit of 6, then T[1] 7, T[4] 6, w[0] 4, w[1] 2 with a limit of 12,
then the reset values with a limit of 10 again. Each packet is followed by
four codewords. The first decodes differently when only the limit is taken
from the configuration before the packet, and where the limit rises it
decodes in an iteration above the old limit. The second decodes differently
when only T[1] to T[15] and the weights are taken from the configuration
before. Both also decode differently under the whole configuration before.
The remaining codewords need five or more iterations under their own
configuration, so at full rate every engine is past iteration 3 when the
codewords behind the next packet arrive, and these most likely go to
speculative requests that the running decode refuses.

Firm case
~~~~~~~~~

The ``firm`` case makes a codeword meet a speculative request and a firm
one with no engine idle. It holds a configuration of the reset values with
a limit of 10 and five codewords, A0 (k = 6), A1 (k = 1), two that run to
the limit (k = 10) and X (k = 1). Sent back to back to an idle block, the
first four go to engines 0 to 3 in turn, because each finds the engines
before it busy. With A0's first input beat in cycle t, its last load column
enters C0 at about t + 70, so column 63 of its iteration 3 enters C0 in
E0 = t + 262 or near it, and engine 0 raises its speculative request in
E0 - 3 and keeps it to E0 + 5, since A0 goes on. A1 ends by its zero check
after iteration 1, near t + 202, and engine 1 then requests firmly while A1
unloads (busy count 1) until about t + 268. Engines 2 and 3 run until past
t + 800. X sent straight behind them has its first beat at t + 256 and its
first entry at the FIFO head a few cycles later, inside both windows.

The window cannot be placed exactly from the ports, because the ingress
parity and the dispatch latency move it by a few cycles, so the bench
sweeps the pause before X from 0 (back to back, the earliest send that the
stream allows) to 23 cycles. The trials past the window give X to engine
1, idle or firm, and check the same bound. X then loads at once into the
free slot of engine 1 and leaves its first beat within 64 + 20 cycles of
its last input beat. Given to engine 0 instead, X would be held until A0
ends in iteration 6 and its own syndrome pass has run, about 260 cycles
late. X's unload ends before A0's, and engines 2 and 3 are still decoding,
so nothing else delays it at the egress.

Cancel case
~~~~~~~~~~~

The ``cancel`` case checks that the zero check cancels every decode column
in flight. It holds three configurations of the reset values with a limit
of 10 and one threshold changed, T[2], T[3] and T[4] = -16, and behind each
codewords that converge by a zero syndrome in the iteration before it: two
with k = 1, three with k = 2 and two with k = 3. When the check ends the
decode, columns 0, 1, 2 and 3 of the next iteration are in C3, C2, C1 and
C0. Every count u is then 0, so with the reset thresholds no bit of those
columns would flip anyway, but a score is at least -7, so under a threshold
of -16 every bit of a scored column flips. A column that escapes the cancel
therefore inverts all 128 bits of its column in the output. Columns 0 and 1
never flip in iterations 2 and 4, so C3 and C2 are checked by the k = 2
codewords alone, and C1 and C0 by all seven. Each codeword runs on an idle
block, because a load that takes C0 after iteration 3 would stand in the
place of the iteration 4 columns.

Window case
~~~~~~~~~~~

The ``window`` case sends a load into engine 0 in the cycles after its
iteration 3 check. It holds a configuration of the reset values with a limit
of 10, A0 (k = 6), three codewords that run to the limit (k = 10), A3
(k = 3) and X (k = 1). As in the firm case, the first four codewords sent back
to back go to engines 0 to 3, and engines 1 to 3 then neither idle nor ask
firmly until long after engine 0's window, so X can only go to engine 0's
speculative request or, later, to engine 1's. The first sweep runs A0 in
engine 0, which goes on after iteration 3. In the second A3 takes its place
and ends by its zero check in E + 4, so X finds engine 0 free and must leave
within 64 + 20 cycles.

The FIFO read parity moves the first beat of X in C0 of engine 0 in steps of
two cycles. A monitor of engine 0's control, bound into a copy of the bench
in the build folder, gave these cycles for the pauses of 0 to 7:

.. list-table::
   :header-rows: 1

   * - trials
     - first beat of X in C0
     - load
   * - pause 0
     - E + 1
     - speculative, refused in the first sweep and kept in the second
   * - pauses 1 and 2, and 0 and 1 with the configuration ahead
     - E + 3
     - speculative, as above
   * - pauses 3 and 4, and 2 and 3 with the configuration ahead
     - E + 5
     - held in the first sweep, ordinary after the end in the second
   * - pauses 5 and 6, and 4 and 5 with the configuration ahead
     - E + 7
     - as above
   * - the rest
     - E + 9 (second sweep), or E1 + 1 of engine 1 (first sweep)
     - ordinary, or speculative and refused

The configuration packet ahead of X was meant to give the other parity, but
it delays X by two cycles. In every trial of these sweeps E fell on the same
parity of the read cycles, so none puts the first beat in C0 in E + 2, E + 4,
E + 6 or E + 8.

The third sweep moves E instead. With ``m_axis_tready`` low, two copies of X
go to engines 0 and 1 and fill the egress with their results. A third copy
of X then goes to engine 0, followed by the three codewords with k = 10 to
engines 1 to 3 and A0, which takes the other slot of engine 0 on its firm
request. The third copy cannot unload until the egress has room for a whole
packet, and iteration 2 of A0 waits for that unload (specification, section
Slot rules). The bench raises ``m_axis_tready`` 16 or 17 cycles after
the last input beat of A0, so E of engine 0 follows the release cycle by
cycle, and sends X after a pause of 250 to 257 cycles behind A0. Every copy
of X has its own tag key. The monitor gave these cycles:

.. list-table::
   :header-rows: 1

   * - trials
     - first beat of X in C0
     - load
   * - release 16, pauses 250 to 252
     - E + 2
     - speculative, refused
   * - release 16, pauses 253 and 254
     - E + 4
     - held, because A0 goes on
   * - release 16, pauses 255 and 256, and 257
     - E + 6, and E + 8
     - held
   * - release 17, pauses 250 to 252, 253 and 254
     - E + 1, and E + 3
     - speculative, refused
   * - release 17, pauses 255 and 256, and 257
     - E + 5, and E + 7
     - held

X then waits for A0 and its own syndrome pass in every trial of this sweep,
and its latency is printed but not bounded.

Drain bound
~~~~~~~~~~~

``test=drain`` fails when ``pmc_down_ack`` is still 0 a bound of cycles after
``pmc_down_req`` rose. The worst case is a codeword assigned to a
speculative request just before the request is seen, on an engine whose
decode runs to the limit L, with every engine's two slots and the egress
in use:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - request synchronizer and ``DRAIN``
     - 4
   * - dispatch latency to E + 1
     - 8
   * - wait of the held codeword, iterations 4 to L, the two-slot restart and its syndrome pass
     - 64 (L - 3) + 66
   * - decode of the held codeword and its last zero check
     - 64 L + 4
   * - egress, two packets of every engine at 64 cycles each
     - 512
   * - ``ISOLATE``, ``SLEEP`` and their state changes
     - 20
   * - total at L = 10
     - 1,702

L is the largest limit among the codewords in the block at the request.
The egress time is counted in full although it overlaps the decodes, so the
bound is loose.

Threshold sweep
~~~~~~~~~~~~~~~

Pass 4 of ``test=config`` needs no vectors from the model. For each limit L
from 0 to 15 the bench builds a configuration with w[0] = w[1] = 7, every
T[k] = 15 except T[max(L, 1)] = -16, and a copy of the first codeword of the
case that needs an iteration. With the read agreeing, a score is 2u - 7, at
most 1, so nothing flips before iteration max(L, 1), and in that iteration
every score reaches -16, so every bit flips except those of columns 0 and 1
in iterations 1, 2 and 4. Every check has weight 64, so the syndrome stays that
of the hard read, which is not zero. The expected packet is therefore the
hard read inverted (columns 0 and 1 kept when max(L, 1) is 1, 2 or 4) with status k =
max(L, 1), not decoded. Each configuration is followed by four copies of the
codeword on an idle block, so that they load into engines 0 to 3 in turn and
every engine decodes with each T[k] negative. The limit of 0 also adds to
``cfg_limit_zero``.

Undecoded count
~~~~~~~~~~~~~~~

The ``config`` case gives the undecoded codewords of ``test=undecoded``.
Configuration C has an iteration limit of 0, taken as 1, and both codewords
behind it end undecoded with k = 1 (status ``0x01``). The bench resends them
behind that configuration packet with a new tag key for every pair, so every
output packet is still compared with the model. A k = 1 codeword keeps an
engine for about two periods of 64 cycles, so at full rate the egress sets
the pace of about 64 cycles per result.

The count is taken inside the egress, before ``m_axis``, and the record is
loaded some cycles after Update-DR of READ_SEL, neither of which the ports
show. The bench therefore bounds a read by the results that it has taken at
``m_axis``. The lower bound is the number taken when READ_SEL enters
Update-DR, and the upper bound is two more than the number taken two ``tck``
cycles later. The interface document (section JTAG) asks for 20 ``clk``
cycles and 2 ``tck`` cycles between Update-DR of READ_SEL and Capture-DR of
READ_DATA, so the record is in place by then, and it must hold a count of
that moment, which is at most two results ahead of ``m_axis`` (section
Sticky status).

Pass 5 moves a count change across the record load. Each of its 32 reads
starts on an idle block, and one undecoded codeword is sent 24 to 55 cycles
after the READ_SEL scan starts, one cycle later in each read. The result of a
k = 1 codeword on an idle block enters the egress about 206 cycles after its
first input beat (64 input beats, at most 84 cycles of latency and 59 output
beats), and the record is loaded about 240 cycles after the scan starts
(9 ``tck`` cycles to Update-DR, then the request and the load), so the
change falls inside the sweep. Each read must give the count before the
codeword or one more, and the sweep fails unless it gives both.

Ingress case
~~~~~~~~~~~~

The ``ingress`` case holds 20 groups, each in a tag block of its own (the
tag's bits 15:3). A group has a one-beat configuration of the reset values
with a limit of 3, a head codeword of 64 beats (groups 0 to 9) or 63 beats
(groups 10 to 19), one to three packets behind it and a closing codeword of
64 beats. The packets behind the head are, in the ten groups of each head
length:

.. list-table::
   :header-rows: 1

   * - group
     - packets behind the head
   * - 0, 10
     - configurations a and b, one beat each
   * - 1, 11
     - configuration a, a one-beat codeword
   * - 2, 12
     - configuration a in one beat, configuration b in three
   * - 3, 13
     - configuration a in four beats
   * - 4, 14
     - configuration b in one beat
   * - 5, 15
     - configurations a, b and c, one beat each
   * - 6, 16
     - a one-beat codeword, configuration b in one beat
   * - 7, 17
     - configuration c, a one-beat codeword, configuration b
   * - 8, 18
     - two one-beat codewords
   * - 9, 19
     - configuration c in three beats, configuration a in one

Configuration a changes T[1], T[4], w[0] and w[1] with a limit of 10, b is
the reset values with a limit of 0, and c changes the same fields with a
limit of 12. Every codeword of a group decodes differently under each other
configuration of its group, so a configuration that is lost, applied out of
order or applied to a codeword ahead of it changes a result. A one-beat
codeword holds a few hard ones in column 0, and the fill makes the rest.

The first beat of the head is offered in a cycle of either parity of the
simulation's cycle count, and the FIFO's parity bit runs freely from the
reset, so the two parities are the two phases of the FIFO's write and read
cycles. The bench cannot see which is which. A gap shifts the phase of the
beats after it, so the gap positions move the head's last entry between the
pending register and a direct write.

The specification gives no figure for the back-pressure of a short
codeword's fill or of the dropped beats of a long configuration packet, and
its words ("holds ``s_axis_tready`` low while it writes the fill") do not say
that the fill ends before the next packet's first beat. A refused beat
inside a codeword is therefore an error only before the first short
codeword of the trial.

Sticky read sweep
~~~~~~~~~~~~~~~~~

Each read of ``test=sticky`` starts its READ_SEL scan on a falling ``tck``
edge, so the bench knows the ``clk`` cycle of the rising edge that enters
Update-DR, and it offers one configuration packet so that the ingress takes
it 12 cycles before that edge to 16 cycles after it, one cycle later in each
read. The read then waits 24 ``clk`` cycles and scans READ_DATA. The sweep
spans the request's synchronizer and the record load. The bench checks that
every packet was taken in its planned cycle. The preloaded counts of 120
carry each sweep across 127 to 128, where every bit of the count changes.
RTL simulation cannot capture a torn value, so the assertion
``a_record_stable`` of ``top_mbist`` is what shows a count changing during
the record load.

Power-down against BIST
~~~~~~~~~~~~~~~~~~~~~~~

A start reaches the ``clk`` side one cycle before it lowers an idle
``s_axis_tready``. With the request raised LEAD cycles ahead of that fall,
the synchronized request enters ``DRAIN`` three cycles after the pin, and
on an idle block ``ISOLATE`` follows at once for 2 cycles, then ``SLEEP``
for 16. The start therefore reaches the ``clk`` side in ``ON`` for leads 0
to 3, in ``DRAIN`` for 4, in ``ISOLATE`` for 5 and 6, in ``SLEEP`` for 7
to 22 and in ``OFF`` from 23. The bench aims each request at its cycle from
the Update-DR edge, as in the sticky read sweep. The engines are tested when
the start comes before ``ISOLATE`` and reported not tested after it. The
bench does not see the state, so it checks the order of the two outcomes and
that the sweep gives both, and at least one start after the acknowledge.

Log read sweeps
~~~~~~~~~~~~~~~

The stuck cell of ``test=bist_fault`` would corrupt the codewords of the
vectors, so ``test=log_read`` sends a codeword of its own in which every
hard and flag bit has the stuck value. The all-zero word is a codeword,
so it is valid after the load, and it leaves unchanged with status
``0x10`` (k = 0, decoded). A stuck cell reads what was written there, so
the ingress FIFO, the column stores and the egress FIFO pass it intact.
Each copy has its own tag, from ``0x6C00`` up.

For the isolation sweep, the synchronized ``pmc_down_req`` enters
``DRAIN`` three cycles after the pin, and on an idle block ``ISOLATE``
follows at once, so the clamps close 4 cycles after the pin. ``ISOLATE``
lasts 2 cycles, and a request that is seen withdrawn at its end leads
through the 4 cycles of ``RELEASE`` to ``ON``, so the clamps open 6 cycles
after they closed, and the engines are never reset and keep their logs. A
withdrawal seen in ``SLEEP`` would add the 16 cycles of ``WAKE`` and reset
the engines. The bench does not see the state, so it takes the edges from
``pmc_down_ack``: ``ISOLATE`` began 2 cycles before it rose, and the clamps
opened in the cycle in which it fell.

A read in progress holds ``DRAIN`` and ``RELEASE`` (Power sequencing in the
specification). The bench takes the read to be in progress in the 12
cycles from L - 1 after Update-DR, the cycle in which the ``clk`` side sees
it (L is the start latency, as in the launch sweep). No clamp edge may then
fall in cycles L to L + 11, and an edge due there comes in cycle L + 12, so
it waits at most 12 cycles. The bench expects each edge where this rule
puts it. The request must still be seen in the last cycle of ``DRAIN`` and
be seen withdrawn at the end of ``ISOLATE``, so the bench raises the pin 4
cycles ahead of the aimed isolation and lowers it 2 cycles ahead of the
isolation that it expects.

The isolation is aimed at each cycle from 10 before to 16 after the Update-DR
edge of READ_SEL, as in the sticky read sweep, so that both edges cross the
read. The clamps hold still over a read, so a read gives 0 exactly when they
were closed in its first cycle, and the whole log otherwise. The reads that
give 0 must form one run of offsets, and the sweep must give both outcomes,
at least one isolation held by the read and at least one release.

For the launch sweep, the bench holds ``m_axis_tready`` low while four
codewords enter, so that two results wait in the egress FIFO and two in
their engines. It then starts BIST, which cannot launch before the block is
empty, and releases the egress so that the last output beat leaves at a
chosen cycle after Update-DR. The last beat follows the release by a fixed
count, 240 cycles, which the bench measures once after the isolation sweep.
The ``clk`` side sees a read in about cycle L - 1 after Update-DR, L being
the start latency, because it sees a start one cycle before the start lowers
``s_axis_tready``. A launch after a last beat in that cycle or later comes
after the read has begun, and it must wait, so those reads must give the
last session's log. A read that the ``clk`` side sees only after the
launch starts while BIST runs and gives 0. The sweep places the last beat
at each cycle from L - 6 to L + 12, so the launch meets each cycle of a record load of about 12
cycles, and it must give both outcomes, every 0 ahead of every whole log.

The reads in a run enter Update-DR about 1,650 cycles after MBIST_CTRL on an
idle block. That lies inside the 2,560 cycles of March C- on the ingress
macros and after the first failing read of the stuck cell (in ``up(r1,w0)``
for a cell stuck at 0, about 1,130 cycles into the run at address 179).
MBIST_STATUS read just after the record load must still show busy without
done.

The two sweeps shift the low 73 bits of READ_DATA, which hold every field of
a 128 x 64 macro's log, to keep the run short. The reads in a run and
``test=bist_fault`` shift all 137.

Request sweeps
~~~~~~~~~~~~~~

The sweeps assert a reset at each ``clk`` cycle offset after the rising
``tck`` edge that enters Update-DR, once with ``rst_n`` (8 cycles) and once
with ``trst_n`` (4 ``tck`` cycles, asserted at once rather than on a ``tck``
edge). The offsets are set from a calibration at the start of the sweep.
An MBIST_CTRL start on an idle block lowers ``s_axis_tready``, and the
number of cycles L from the Update-DR edge to that fall is the latency of the
request to the ``clk`` side. The MBIST_CTRL sweep covers offsets 0 to L + 4,
and the READ_SEL sweep covers L - 14 to L + 16 (from 0), which spans the
synchronizer and the record load of about 12 cycles. ``test=jtag`` runs both,
and ``+part=read_sel`` runs the READ_SEL sweep alone. After each try:

* READ_SEL with ``rst_n``: the TAP keeps its instruction, so a DR scan of
  READ_SEL without a new IR scan, then READ_DATA (24 bits), must return the
  sticky status of one configuration packet with an extra beat sent after
  the reset, and an undecoded count of 0.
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
     - ``codeword_interval_limit10_cycles`` printed, and the run fails above 64.00
   * - S-1
     - ``test=firm``, ``test=queued``, ``test=mixed``
     - in ``test=firm``, a codeword that reaches the FIFO head with engine 0 in its iteration 3 window
       and engine 1 unloading with a firm request, in 24 trials, must leave within 64k + 20, which it
       cannot when the speculative engine takes it; every codeword bit-exact at full rate with every
       engine busy, and pass B of ``test=queued`` equal to pass A beat by beat. The engine that takes a
       codeword is not seen at the ports, so the order in other runs is left to the RTL's assertions
   * - S-2
     - ``test=queued`` pass A
     - 64k + 20 on every codeword of the ``mixed`` case, k from 0 to 10, with one codeword in the block at
       a time. The bound of 64k + 22 with more than four codewords in the block is not checked
   * - S-3
     - ``test=window``, ``test=mixed`` pass 2
     - in ``test=window``, a first load beat in C0 of engine 0 in E + 1 to E + 8 with the decode going
       on, E + 4 among them, and in E + 1, 3, 5 and 7 after a zero end in iteration 3, every codeword
       bit-exact, and after the zero end the codeword leaves within 64k + 20; random ingress gaps and
       egress back-pressure in ``test=mixed``. No run puts a first load beat in C0 in E + 4 after a zero
       end in iteration 3 (Window case)
   * - S-4
     - ``test=mixed`` pass 2, ``test=power``, ``test=drain``
     - codewords held behind a slow egress all leave once, within the drain limit of the pass; a
       power-down with codewords queued and, most likely, held gives the acknowledge within the drain
       bound, every codeword taken leaves bit-exact, before the acknowledge or after the restore, and
       the ingress fills while the block drains
   * - S-7
     - ``test=bist_busy``
     - a BIST start at full rate with codewords queued: every codeword begun before the start leaves
       bit-exact before done is read, the BIST passes, and the traffic after it decodes bit-exact
   * - S-8
     - ``test=mixed``, ``test=queued``, ``test=reconfig``
     - configuration packets that change T[1], T[4], w[0] and w[1] every ten codewords, with the two
       codewords behind each one chosen to decode differently under the other configuration; in
       ``test=reconfig`` the limit changes as well (10, 6, 12, 10), and the two codewords behind each
       packet differ by the limit alone and by the levels alone; every codeword bit-exact

Results
-------

The figures below come from the runs named in the table, in Verilator. The
three ``FIGURE`` lines are also what ``signoff run signoff/outrigger.toml
--only lock,design,bench,mutants`` and the same run of
``signoff/ldpc_engine.toml`` recorded (both SIGNOFF PARTIAL with lock,
design, bench and mutants passed), and the other rows are lines that the
runs print. The rows of ``test=limit`` and ``test=queued`` come from the
build of Running it on the RTL with the speculative load, in the simulation
``+test=limit,mixed,queued``. ``signoff run signoff/outrigger.toml --only
design,bench`` on the same files passed both checks with the same figures
(SIGNOFF PARTIAL), and measured 41.5 and 34.4 seconds (``rtl_simulation_s``)
in two runs held to four cores, of which
``test=limit,mixed,queued`` took 2.7 and 4.2 and ``test=bist_fault`` 15.9
and 12.0. In the build of Running it the twelve runs took 24.0 seconds
together, of which ``test=bist_fault`` took 7.3, ``test=jtag`` 6.4 and
``test=limit,mixed,queued`` 2.4. Before the speculative load the same build
took 17.2 seconds on a quiet machine and 22.8 on a loaded one, and the
sign-off command's bench check measured 25.6 seconds (``rtl_simulation_s``)
at the top and 23.8 at the partition, where its build differs.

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
   * - ``peak_start_ns``, ``peak_end_ns``
     - ``test=workload``
     - 479.959 and 2821.839 (four-state simulator). A monitor of the partition ports ``ld_valid`` and
       ``ld_last``, bound into a copy of the bench in the build folder, put the last of the four first
       loads 2 cycles earlier, at 478.299
     - a window of at least one cycle
   * - egress idle cycles per handover
     - ``test=workload``
     - mean 4.11, worst 44 (output packets 8 to 43)
     - reported only
   * - ``latency_overhead_cycles``
     - ``test=latency``
     - 20 (12 well-formed codewords); 18 before the entry register and the
       pending entry of the ingress
     - at most 20
   * - ``codeword_interval_limit10_cycles``
     - ``test=limit``
     - 64.00 (66.00 before the speculative load)
     - at most 64
   * - ``latency_alone_kK_cycles``, k = 0 to 10
     - ``test=queued`` pass A
     - 20, 84, 148, 212, 276, 339, 404, 468, 531, 596, 653
     - 64k + 20 for each k
   * - ``latency_back_to_back_kK_cycles``, k = 0 to 10
     - ``test=queued`` pass B
     - 543, 921, 989, 720, 653, 341, 921, 785, 995, 667, 1289
     - reported only
   * - codewords that differ between passes A and B
     - ``test=queued``
     - 0 of 40
     - none
   * - start latency L
     - ``test=jtag``
     - 4 cycles
     - used by the sweeps
   * - codewords taken behind a held egress
     - ``test=backpressure``
     - 18
     - at least 18
   * - codewords valid after their load taken before the first refused beat
     - ``test=backpressure`` pass 4
     - 18 in 1153 cycles, none refused
     - 18 without a refused beat
   * - logs read as expected with a stuck cell
     - ``test=bist_fault``
     - 30 of 30 with the engines on, 6 of 6 with them off
     - all
   * - ``pmc_down_ack`` after ``pmc_down_req``, 11 codewords in the block
     - ``test=drain``
     - 710 cycles
     - the drain bound, 1,702 at L = 10
   * - beats taken while the block drained, whole codewords queued with the rail down
     - ``test=drain``
     - 106 beats, 8 codewords
     - at least one beat, 7 or 8 codewords
   * - MBIST_STATUS of a start with 11 codewords in the block
     - ``test=bist_busy``
     - ``00000010`` after 13 polls, every codeword begun before the start delivered
     - done alone

In ``test=workload`` the ingress refused no beat after the first 8 packets,
so the block kept up with the line rate. Results leave in completion order,
so the interval is taken between two codewords of equal k, whose latencies
are equal, and divided by the number of codewords between them in stream
order.

In the four-state simulator, with every register starting unknown, the
twelve runs and the extra bench's run all ended with ``BENCH PASS`` and exit
status 0 on the RTL before the speculative load. On the RTL with it, only
``+test=limit,mixed,queued`` was run there, from unknown registers and from
two random start states of ``outrigger`` (``--two-state=random:1`` and
``random:2``), and it ended with ``BENCH PASS`` each time with the figures of
the Verilator run.

Pass A of ``test=queued`` meets the latency bound with no cycle to spare for
k = 0 to 4, 6, 7 and 9. In pass B the ingress refused a beat in 20 cycles,
so the FIFO was full at times and codewords waited for busy engines.

An assertion that a random power-up state can break is checked only after
cycles in which it held or the reset was asserted: two cycles in the top's
blocks, whose synchronized reset arrives at the third ``clk`` edge, four in
``eng_ctrl`` and five in the column store, which the partition's reset
reaches at the fifth. The first violation after a reset still fires, and a
fault planted in a copy of the RTL showed that for each of the 31 assertions
rewritten this way. The 40 cycles of junk input before the first reset of
``test=reset`` are run with assertions off (``$assertoff``), and they are on
again three ``clk`` cycles after ``rst_n`` falls, because in that phase the
design runs from its random state with the reset released, and a check that
held for two cycles can still meet a state that no reset leads to. With
both, 48 Verilator runs (the twelve runs from seeds 1 to 3 and from all
ones) and 903 short runs of ``test=reset``, ``test=workload`` and
``test=jtag`` (seeds 1 to 300 and all ones) ended with no assertion failed.

To see the checkers fail, two copies of the ``basic`` vectors were changed
under the build folder and run with ``test=latency``: one data bit of
packet ``0x6002`` (reported at beat 10) and the iteration count of packet
``0x6005`` (reported as a TUSER mismatch at beat 59). Both runs end with
``BENCH FAIL``. ``test=bist`` with the stuck cell of ``test=bist_fault`` ends
with ``BENCH FAIL`` (MBIST_STATUS and logs 0, 4 and 6 report the failure),
as do ``test=bist_fault`` without ``+stuck_addr`` and with a scope other
than an engine. Before the idle withdrawals of ``test=power`` waited for the
restore to end, the power handshake checker reported the acknowledge falling
while a new request was high. The new checks of the faulty-macro run, the
threshold sweep and pass 4 of ``test=backpressure`` each failed on the
mutants listed below as caught by them.

``test=reconfig``, ``test=drain`` and ``test=bist_busy`` were run in the
build of Running it on the RTL with the speculative load, alone and in
``+test=limit,mixed,queued,reconfig,drain,bist_busy``, which ended with
``BENCH PASS`` in 3.3 seconds against 1.8 for ``+test=limit,mixed,queued``
in the same build. The other eleven runs of ``design.json`` passed in that
build as well. Each new check was seen to fail once:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``test=reconfig``, limit of the codewords behind a packet
     - expected packets made by the model with the limit of every packet but the first taken from the
       packet before (vectors under the build folder)
     - ``BENCH FAIL``, the first error on the status of ``0x9006`` (k = 6 against the expected k = 10,
       neither decoded)
   * - ``test=reconfig``, levels of the codewords behind a packet
     - expected packets made with T[1] to T[15] and the weights of the packet before
     - ``BENCH FAIL``, data errors from packet ``0x9006`` on
   * - ``test=drain``, codewords bit-exact after the restore
     - ``+stuck_addr=5 +stuck_bit=3 +stuck_value=1 +stuck_scope=u_ingress``
     - ``BENCH FAIL``, status and data errors before the request and after the restore
   * - ``test=drain``, acknowledge within the drain bound
     - a copy of the bench under the build folder with a bound of 100 cycles
     - ``BENCH FAIL``, ``pmc_down_ack not 1 within 100 cycles of pmc_down_req``
   * - ``test=drain``, beats taken while the block drains
     - the same copy, expecting no beat
     - ``BENCH FAIL``
   * - ``test=drain``, no codeword taken after the request leaves before the restore
     - the same copy, with the limit moved to 5000 cycles before the request
     - ``BENCH FAIL``
   * - ``test=drain``, no output after the acknowledge
     - the same copy, counting output beats from the request instead
     - ``BENCH FAIL``, ``m_axis_tvalid high in 283 cycles``
   * - ``test=drain``, 7 or 8 codewords queued with the rail down
     - the same copy, expecting 9 or more
     - ``BENCH FAIL``
   * - ``test=bist_busy``, status done alone
     - the same copy, expecting refused as well
     - ``BENCH FAIL``, ``MBIST_STATUS 00000010``
   * - ``test=bist_busy``, no codeword begun while busy
     - the same copy, with the limit moved to 300 cycles before Update-DR
     - ``BENCH FAIL``, ``5 codewords taken after the start while busy``
   * - ``test=bist_busy``, every codeword begun before the start delivered at done
     - the same copy, with the limit moved to 10,000 cycles after Update-DR
     - ``BENCH FAIL``

With no change selected, the copy passed ``test=drain`` and ``test=bist_busy``.

``test=firm`` was run in a build made as in Running it, alone and in
``+test=limit,mixed,queued,reconfig,drain,bist_busy,firm``. On the RTL both
ended with ``BENCH PASS`` with no assertion failed, alone in 1.4 seconds and
together in 3.9 seconds, and the last codeword took 83 or 84 cycles in every
trial against the bound of 84. The other eleven runs of ``design.json``
passed in that build as well. The check was seen to fail on a copy of the
RTL whose dispatch takes the lowest-numbered requesting engine after the
idle ones, without the firm step:

.. list-table::
   :header-rows: 1

   * - trial (pause before X)
     - RTL
     - copy without the firm step
   * - 0 to 6
     - 83 or 84 cycles
     - ``a_firm_first`` fails on engine 0; with assertions off (``+verilator+noassert``), 281, 280, 279,
       276, 275, 274 and 273 cycles, above 64k + 20 = 84
   * - 7 to 23
     - 83 or 84 cycles
     - 83 or 84 cycles

Both runs of ``test=firm`` end with ``BENCH FAIL`` on the copy. With
assertions on, ``a_firm_first`` also stops ``test=config``, ``test=bist``
and ``test=bist_busy`` there, so the case arises in those runs, but with
assertions off every run but ``test=firm`` passes on the copy, because the
held codeword decodes to the same packet.

``test=cancel`` and ``test=window`` were run in a build made as in Running
it, with a print-only monitor of the engines' control bound in from the build
folder (it gave the cycles of the Window case), alone and in
``+test=limit,mixed,queued,reconfig,drain,bist_busy,firm,cancel,window``. On
the RTL all three ended with ``BENCH PASS``, ``test=cancel`` in 0.2 seconds,
``test=window`` in 2.4 and the nine runs together in 6.5, against 3.9 for the
seven before. With the third sweep of ``test=window`` and the monitor bound in
as before, it took 4.1 seconds and the nine runs together 9.1, with four
simulations side by side. The third sweep and its mutant runs were made on
the RTL that is in the design now. On an RTL that was tried later and
withdrawn (register copies of ``bist_run`` and of the beat select, see the
run record *Top route 5*), the twelve runs of ``design.json`` passed as well,
and the monitor saw the third sweep put X's first beat in E + 4 twice with
the zero check refusing. The other eleven runs of ``design.json`` passed in that build
as well, and the twelve took 34.5 seconds together, one after another on one
core of a loaded machine. At each of the seven zero checks of ``test=cancel`` the monitor
showed columns 0, 1, 2 and 3 of the next iteration in C3, C2, C1 and C0. In
the second sweep of ``test=window`` the last codeword took 83 or 84 cycles in
every trial, against the bound of 84. Each run was also built on a copy of
the RTL with one mutation of ``eng_ctrl`` that an earlier mutant draw had left
alive:

.. list-table::
   :header-rows: 1

   * - mutation
     - ``test=cancel``
     - ``test=window``
     - the nine runs together
   * - the zero-end cancel of the column in C1 stuck at 0
       (``c2_valid <= c1_valid & ~refuse``)
     - ``BENCH FAIL``, every one of the 7 codewords (``0xb001`` to ``0xb009``) with beat 2, column 2,
       inverted in all 128 bits
     - ``BENCH PASS``
     - ``BENCH FAIL``, the same 7 errors
   * - the speculation window open in E + 4 (``spec_open = spec_q``)
     - ``BENCH PASS``
     - ``BENCH PASS`` before the third sweep. With it, ``BENCH FAIL`` in a build without assertions:
       in trial 36 (release 16, pause 253) engine 0 takes the first beat in E + 4 as speculative, and
       2 codewords are not delivered after 20,000 cycles, then 4 in every later trial. With assertions
       on, an assertion of ``eng_ctrl`` on the load in C0 stops the run in that trial
     - ``BENCH FAIL``, the same errors

The second mutation survived until the third sweep of ``test=window`` put a
first load beat in C0 in E + 4 with the decode going on (Window case).

The vectors were made again when the model took the rule for iteration 4.
On the RTL before the speculative load, ``+test=limit,mixed,queued`` failed
on the throughput check (66.00) and on the model, and ``test=config`` (the
threshold sweep at L = 4, in columns 0 and 1), ``test=framing``,
``test=backpressure``, ``test=reset``, ``test=power``, ``test=bist`` and
``test=jtag`` failed on the model for codewords that need four or more
iterations. ``test=workload``, ``test=latency`` and ``test=bist_fault``
passed there. The two checks of ``test=queued`` that compare the design with
itself were shown to fail with a copy of the bench under the build folder
that does not stop after 12 errors, on that RTL, with an earlier draw of the
``mixed`` case (without its configuration changes) whose expected packets
were recomputed under the rule for iterations 1 and 2 alone. With the egress
ready in half the cycles of pass A, 11 codewords were reported above
64k + 20 (one with k = 1 at 87 cycles). With a cell stuck at 1 in the ingress
FIFO macros (``+stuck_addr=5 +stuck_bit=3 +stuck_value=1
+stuck_scope=u_ingress``), which the two passes use at different entries,
one codeword was reported to differ between passes A and B in its status,
and the same codeword of pass A also differed from the model.

Ingress, TAP reset, sticky read and power-down runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``test=ingress``, ``test=tap_reset``, ``test=sticky`` and
``test=power_bist`` were run in the four-state simulator from the file list
of Running it, alone and in their runs of ``design.json``, on the RTL of
release 1.2 and on the RTL with the repairs of the ingress, the TAP reset,
the record selection and the ``power_seq`` assertion. The runs of
``design.json`` without the new tests, and the extra bench's run, passed on
both RTLs. The new runs
also passed on the repaired RTL from a random start state of ``outrigger``
(``--two-state=random:1``).

.. list-table::
   :header-rows: 1

   * - run
     - RTL of release 1.2
     - repaired RTL
   * - ``test=ingress``
     - ``BENCH FAIL``: ``a_defer_has_room`` of ``axis_ingress`` fails in group 0 (configurations a and b
       behind a 64-beat head) at parity 0 with the gap before beat 56, and from there on codewords leave
       with the data of other beats (the first error at beat 0 of ``0xd601``, the head of a later trial)
     - ``BENCH PASS``, 360 trials in 67,600 cycles, the sticky status as expected at the end
   * - ``test=tap_reset``
     - ``BENCH FAIL``: each of the four pulses with ``tck`` stopped is followed by a scan of 32 zeros;
       the pulse of 4 ``tck`` cycles reads IDCODE
     - ``BENCH PASS``, IDCODE ``20dec001`` after all five pulses
   * - ``test=sticky``
     - ``a_record_stable`` of ``top_mbist`` fails in 17 reads and the simulator exits with status 1. The
       bench's own checks pass (``BENCH PASS``), because RTL simulation captures no torn count. The count
       after the packet was read up to a packet taken 7 cycles after Update-DR (``cfg_limit_zero``) and
       10 cycles (``cfg_extra_beats``)
     - ``BENCH PASS``, exit status 0, every read before or after its packet. The count after the packet
       was read up to a packet taken 4 cycles before Update-DR (``cfg_limit_zero``) and 2 cycles before
       (``cfg_extra_beats``)
   * - ``test=power_bist``
     - ``bist_blocks_isolate`` of ``power_seq`` fails twice, at the leads of 5 and 6 (the two cycles of
       ``ISOLATE``), and the simulator exits with status 1. The bench's own checks pass
     - ``BENCH PASS``, exit status 0
   * - both RTLs, ``test=power_bist``
     - engines tested at the leads of 0 to 4, not tested at 5 to 27, the acknowledge before the start
       from 23 on; the acknowledge 2,699 to 2,718 cycles after Update-DR where the start came first
     -

In Verilator, on the RTL of release 1.2, ``test=ingress``, ``test=sticky``
and ``test=power_bist`` stop at their first failed assertion with exit
status 1 and no ``BENCH`` line, and ``test=tap_reset`` ends with ``BENCH
FAIL``. On the repaired RTL, ``signoff run signoff/outrigger.toml --only
bench`` passed all 16 items (SIGNOFF PARTIAL), printed ``peak_start_ns``
479.959 and ``peak_end_ns`` 2821.839, and noted that the runs took 52.2
seconds in all (``rtl_simulation_s``), above the 40 seconds that it advises
for the mutant and gate runs. The machine was loaded, and in that run
``+test=framing,ingress`` took 5.6 seconds, ``+test=config,undecoded,sticky``
9.2, ``+test=power,power_bist`` 5.3 and ``+test=jtag,tap_reset`` 8.9.

In the first form of the ingress back-pressure check, a refused beat inside
any codeword was an error. On the repaired RTL it failed in the first 12 trials of group 8 (two
one-beat codewords behind a 64-beat head), where the ingress takes the first
beat of the closing codeword and then refuses beats 1 to 62 while it writes
the fill of the second short codeword. The specification allows that, so
the check was narrowed as in Ingress case. The lead of ``test=power_bist``
and the offset of ``test=sticky`` are aimed at their ``clk`` cycles and
checked, after a first form that counted cycles from the scan's start
drifted against the ``tck`` phase and skipped offsets.

Undecoded count and IDCODE
~~~~~~~~~~~~~~~~~~~~~~~~~~

``test=undecoded`` and the wider sticky status check were run on the RTL
with the undecoded count and IDCODE version 2, in the build of Running it
and in ``signoff run signoff/outrigger.toml --only bench``, and
``test=undecoded`` alone also in the four-state simulator. The other eleven
runs of ``design.json`` passed in both builds, and every sticky status read
in them gave the count that the bench expected (``test=config`` 4, 20 and 84,
``test=framing`` 3 and 6, and 0 in ``test=bist``, ``test=bist_fault`` and
the READ_SEL sweep of ``test=jtag``). IDCODE read ``20dec001`` after each
of the six TAP resets of ``test=jtag``.

The first runs of ``test=undecoded`` failed on the RTL as described below.
The constraint and the assertion were then changed (Outrigger-LDPC
constraints, section Multicycle paths): the undecoded count is timed into
the record in one cycle, and ``a_record_stable`` leaves its bits out while
the sticky status is read. With that change the sign-off bench check passed
all 16 items, ``+test=config,undecoded`` among them. The text and table
below give the failing runs as they were seen.

``test=undecoded`` failed on the RTL. In pass 5
the assertion ``a_record_stable`` of ``top_mbist`` fails in 9 consecutive
reads of the 32. It holds the record selection stable from the third to the
eleventh cycle of a read, which the four-cycle multicycle path into
``u_top_mbist.record_pick`` rests on (Outrigger-LDPC constraints, section
Multicycle paths). The undecoded count changes whenever an undecoded result
enters the egress, so a read while traffic runs, which the interface
document allows (section Sticky status), can meet a change in that window,
and after layout such a read may capture a count that is neither the old
nor the new value. In simulation the values stayed within the bounds, so
the bench's own checks pass. The random reads of pass 4 did not meet the
window with seed 1. The run stays failing until the design or the
specification changes. The expected values come from the specification and
the vectors. The RTL was read after this failure, for the assertion and its
constraint, and to make the copies of the table below.

The table gives the runs in the sign-off command's build, run again from
its folder with the command line that it wrote, one simulation per core with
four side by side, and the four-state run from the file list of Running it.

.. list-table::
   :header-rows: 1

   * - run
     - simulator
     - result
     - ``clk`` cycles
     - time
   * - ``+test=undecoded``
     - Verilator
     - assertion failed in pass 5, run stopped
     - about 90,700
     - 2.0 s
   * - ``+test=undecoded +verilator+noassert``
     - Verilator
     - ``BENCH PASS``. Pass 5: 19 reads gave the count with the new result, up to the send at 42 cycles,
       and 13 without it. Pass 4: 4 reads, each above the results taken
     - 127,014
     - 2.9 s
   * - ``+test=config,undecoded``
     - Verilator
     - assertion failed in pass 5, run stopped (the one failing item of the bench check)
     - about 127,500
     - 3.1 s
   * - ``+test=config,undecoded +verilator+noassert``
     - Verilator
     - ``BENCH PASS``. Pass 5: 18 reads with the new result, up to 41 cycles, and 14 without it
     - 162,266
     - 3.7 s
   * - ``+test=undecoded``
     - four-state
     - the same 9 assertion failures, then ``BENCH PASS``, exit status 1
     - 127,014
     - 21.4 s

The bench check of the sign-off command measured 13.3 seconds
(``rtl_simulation_s``) for the twelve runs, with ``+test=config,undecoded``
stopped at the assertion.

Each new check was seen to fail on a copy of ``egress`` or of the bench under
the build folder, with assertions off:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - saturation
     - the count wraps at 255
     - ``BENCH FAIL``, ``saturated: sticky status 070601`` against 255
   * - only undecoded results counted
     - decoded results counted instead
     - ``BENCH FAIL``, first at the held egress (4 against 6). Pass 1 alone does not see it, because
       the case holds four decoded and four undecoded codewords
   * - count cleared by ``rst_n``
     - the count without its reset
     - ``BENCH FAIL``, ``after rst_n: sticky status ff0000``
   * - results held in the egress counted
     - results counted at the ``m_axis`` handshake
     - ``BENCH FAIL``, ``egress held: sticky status 040201`` against 6
   * - read bounds in traffic
     - a bench that allows no result ahead of ``m_axis``
     - ``BENCH FAIL``, every read of pass 4 (8 against 6 to 6 in the first)
   * - read bounds in traffic
     - the count rises by 2 for each result from pass 4 on
     - ``BENCH FAIL``, every read of pass 4 (12 against 6 to 9 in the first)
   * - old or new count in the read sweep
     - the count rises by 2 for each result from pass 5 on
     - ``BENCH FAIL``, ``read sweep at delay 24: undecoded_count 46, expected 44 or 45``
   * - read sweep meets the count change
     - a bench whose sweep starts at 100 cycles
     - ``BENCH FAIL``, no read met the count change

Log read runs
~~~~~~~~~~~~~

``test=log_read`` was run in the four-state simulator in
``+test=bist_fault,log_read +stuck_addr=179 +stuck_bit=101 +stuck_value=0``
on the RTL before the log hold (commit b5cd6ac) and on the RTL that holds
the clamps for a read (commit 6406cc3), in which ``DRAIN`` and ``RELEASE``
wait for a read in progress, the session launch waits for a read and a log
read that starts while BIST runs gives 0. Both runs measured a start latency
of 4, so the read was in progress in cycles 3 to 14 after Update-DR.

.. list-table::
   :header-rows: 1

   * - sweep
     - RTL before the log hold
     - RTL that holds the clamps
   * - isolation
     - for the isolation aimed at -2 to 3 the clamps open in cycles 4 to 9, inside the read, and each
       read gives the whole log with the clamps closed in its first cycle
       (``RELEASE ended 4 cycles after Update-DR, expected 16``); ``a_record_stable`` of ``top_mbist``
       fails twice (aims 2 and 3). The run stops at 12 errors in the trial aimed at 3
     - the whole log in 21 reads and 0 in 6 (aims -2 to 3, each ``RELEASE`` held to cycle 16,
       ``pmc_down_ack`` for 16 down to 11 cycles); the isolation aimed at 4 to 15 waits to cycle 16,
       and every other edge falls where it is aimed
   * - launch
     - not reached
     - 0 with the last beat at -2 and -1, the whole log from 0 to 16 (17 reads), every session done
       with fail
   * - in a run
     - not reached
     - both read 0 with MBIST_STATUS ``00000001`` at the record load, and their logs after done
   * - whole run
     - 12 errors of the bench and 2 failed assertions, ``BENCH FAIL``, exit status 1
     - ``BENCH PASS``, exit status 0, 80 codewords delivered

The launch sweep and the reads in a run are as they were before this sweep
changed. In the run of the test before it (commit 297e574) on the RTL before
the log hold, ``a_record_stable`` failed 5 times in the launch sweep, 8 reads
gave 0 although the launch came after the read began, and both reads in a
run gave the live logs (``...0167`` and ``...0067``). With this test those
sweeps are not reached on that RTL. On the RTL that held the logs in the
engines' return registers (commit 2b1014e) this test fails too, because
``RELEASE`` ends inside the read (aims -2 to 3, the whole log read at -2 to 1) and
the isolation aimed at 4 and on is not held (``pmc_down_ack high for 20
cycles``).

The combined run took 12.4 seconds in the four-state simulator on the RTL
that holds the clamps. ``signoff run signoff/outrigger.toml --only
design,bench`` passed the design check (14 of 14) and the bench check (16 of
16, the extra bench's run among them), SIGNOFF PARTIAL, and measured 44.6
seconds for all runs (``rtl_simulation_s``). That is above the 40 seconds
that Runs sets, and the command noted that it slows the gate and mutant
runs. The sign-off's Verilator build of the RTL before the log hold was not
run.

Mutants
~~~~~~~

The counts below come from the release run of release 1.3 (run 40), in
which ``make signoff`` with the release bars ran the sign-off command on each
level from a clean clone. The bars are 26 of 30 mutants over all modules and
14 of 20 in control logic. A mutant that makes a run hang counts as caught.
The extra bench of each configuration (``test=bist_fault`` with a cell stuck
at 1 in the macros of ``u_engine0`` alone) counts for mutants and coverage
but not at a release. It stays because it is the only run in which the
status fail bit comes from an engine alone and faultless logs stand beside
failing ones.

.. list-table::
   :header-rows: 1

   * - level
     - all modules
     - control logic
   * - partition
     - 29 of 30, one more replaced as proved equivalent
     - 17 of 20
   * - top
     - 28 of 30
     - 17 of 20, mutant 102 among the survivors (set aside by the command's rule in run 38)

The bench check of run 40 measured 51.0 seconds (``rtl_simulation_s``)
for the runs at the top, above the 40 seconds that the command advises for
its gate and mutant runs.

In earlier draws the faulty-macro run caught the ``eng_mbist`` mutants that
never record a failure, invert the log condition or end March C- after its
first element, and the ``march_log`` mutants of ingress macros 0 and 2. The
threshold sweep caught the sign of T[6] stuck at 0 in one engine's copy of
the configuration, and pass 4 of ``test=backpressure`` caught the ingress
taking every accepted beat as a first beat, which costs one cycle of
back-pressure when the seventh codeword of the FIFO completes.
``test=cancel`` caught the zero-end cancel of the column in C1 stuck at 0,
and the third sweep of ``test=window`` the speculation window kept open in
E + 4 (Results).

The survivors of the current draws, by their number in the command's
``mutants/mutants.csv``:

.. list-table::
   :header-rows: 1

   * - level
     - survivor
     - why no port-level test catches it
   * - partition, 7
     - ``col_store``: the BIST read enable of column store macro 0 stuck at 1 in a BIST session
     - it adds reads that nothing uses. ``eng_mbist`` compares the read data only in the cycle
       after its own reads, and the macro's read data changes only in the cycle after a read
   * - partition, 91
     - ``eng_mbist``: reset of ``bist_fail`` lost
     - ``bist_fail`` is loaded in every cycle from registers that are reset, so it differs only in
       the first cycle of a reset, and the engine reset comes only from ``power_seq``, whose clamps
       are already on by then
   * - partition, 93
     - ``eng_mbist``: ``bist_done`` inverted outside a session
     - the top reads the engines' done only in the run state, after the ingress March of 2,560
       cycles, long after a new start has cleared it. It shows only at the partition's
       ``bist_done`` port
   * - partition, 109
     - ``eng_ctrl``: ``fetch_last_q`` set by the engine's clear
     - the pulse of ``ul_last`` and ``ul_status`` after a clear comes without ``ul_valid``, and the
       top's egress takes both only with ``ul_valid``. A partition bench that checks them without
       ``ul_valid`` would catch it
   * - top, 2
     - test pin of engine 0's unload clock gate inverted, so the gate is always open
     - the gate clocks only ``ul_data``, which is loaded with 0 in every cycle without
       ``ul_fetch`` and so already holds 0 in the cycles that the gate skips
   * - top, 17
     - engine 0 given ``bist_en`` while isolated
     - the isolated engine is held in reset and clamped
   * - top, 102
     - ``eng_ctrl``: ``dec_pass_q`` stuck at 0 in the condition that opens the speculation window
       (``spec_q``)
     - ``dec_pass_q`` is 1 only in a syndrome pass, which runs as iteration 0, so the term is 1
       whenever column 63 of iteration 3 issues. The mutant changes nothing after the first reset
       (below)
   * - top, 104
     - ``eng_ctrl``: the confirm of a speculative load compares the load mode with ``LOAD_PIPE``
       instead of ``LOAD_SPEC``
     - a confirmed speculative load keeps the mode ``LOAD_SPEC`` until its last beat instead of
       ``LOAD_PIPE``. Both modes let its columns take C0, and the mode is read otherwise only by
       the refusal at a zero check, which cannot come before the last beat, because the zero
       check that confirmed the load ended the decode and cancelled its columns in flight. The
       extra confirm in ``LOAD_PIPE`` sets ``LOAD_PIPE`` again (below)
   * - top, 106
     - a reset of engine 3's input registers lost
     - the input registers follow their inputs one cycle after the start

In the draw of release 1.3 the mutation that the tables below call 103 is
number 104, and 105 is 106. Mutants 102 and 103 were tested on a copy of the RTL in the build folder in
which each mutation is switched on by a plusarg, with a monitor bound in
that hashes every output port of ``outrigger`` and of each
``ldpc_engine`` in every ``clk`` cycle and counts the cycles in which the
mutation acts. Built as in Running it, the twelve runs of ``design.json``
and the run of the extra bench ended with ``BENCH PASS`` with each mutation
and without one, with assertions off (``+verilator+noassert``, because the
sign-off command reads the RTL without them), and gave the same hash in
every run. Over the 13 runs:

.. list-table::
   :header-rows: 1

   * - mutation
     - where it acts
     - hashes of the top's and the engines' ports
   * - 102
     - 0 cycles with ``dec_pass_q`` high as column 63 of iteration 3 issues
     - equal in all 13 runs
   * - 103
     - 75 confirmed speculative loads (58 of them in
       ``+test=limit,mixed,queued,reconfig,drain,bist_busy,firm,cancel,window``), after which the
       mode stayed ``LOAD_SPEC`` for 4,868 cycles in all, with no zero check in any of them
     - equal in all 13 runs

The same comparison with a stuck cell in engine 0's macros
(``+stuck_scope=u_engine0``) gave other hashes, so the hash does show a
change at the ports. With assertions on, mutation 103 stops ``test=backpressure``
and ``+test=limit,mixed,queued,reconfig,drain,bist_busy,firm,cancel,window``:
the assertion of ``eng_ctrl`` that the first column of a speculative load
reaches C3 only at the zero check fails, because the mode is still
``LOAD_SPEC`` when the first column of a load that entered C0 in E + 2 or
E + 3 reaches C3 after the zero check. That
assertion is not part of the mutant runs.

Formal checks of ``eng_ctrl`` alone were run with the open formal tools in
the build folder, from a start of zeros with a reset in the first cycle.
The clock gate wrapper was replaced by a latch and an AND gate, or, for the
runs on one clock, the slot registers behind it by registers with its
enable:

.. list-table::
   :header-rows: 1

   * - check
     - inputs
     - result
   * - ``dec_pass_q`` high only with ``dec_iter_q`` at 0 (mutant 102)
     - all free
     - proved by k-induction (depth 4) and by PDR, in about a second each. The same property with
       ``dec_running_q`` in place of ``dec_pass_q`` fails at step 3, as it must
   * - outputs of the RTL and of mutant 103 equal in every cycle, one clock
     - load beats only in answer to ``ld_req`` (at most three cycles after it), 64 beats a load
       with the last on column 63, ``ld_valid_q`` one cycle after the pin, the rest free
     - undecided. PDR gave no answer in 30 minutes, and bounded model checking found no
       difference in the first 144 cycles, fewer than a first speculative load needs (a load and
       three iterations, about 260 cycles)
   * - no zero check and no first load beat from a confirm of a speculative load to its last beat
     - as above
     - undecided. PDR was stopped after about 7 minutes without an answer, and k-induction to
       depth 8 failed from states that no reset reaches (a third load begun while a held codeword
       waits), which it would need further invariants to exclude

So mutant 102 is shown equivalent by proof, and mutant 103 by the reasoning
in the table and by simulation only.

Coverage
~~~~~~~~

``signoff run CONFIG --only coverage`` counts the lines and branches of the
RTL that all runs, the extra bench included, reach. Before is the bench
without the faulty-macro runs, the threshold sweep, pass 4 of
``test=backpressure``, the idle withdrawals and the paused and empty scans.
After is the bench as it stands, with the exclusions below, from the two
runs named in Mutants. The design's own runs alone reached the same.

.. list-table::
   :header-rows: 1

   * - level
     - lines before
     - branches before
     - lines after
     - branches after
   * - partition
     - 98.38% (303 of 308)
     - 97.54% (119 of 122)
     - 100% (362 of 362)
     - 100% (147 of 147)
   * - top
     - 97.91% (1077 of 1100)
     - 94.99% (512 of 539)
     - 100% (1189 of 1189)
     - 100% (571 of 571)

The faulty-macro run reached the failure paths of ``eng_mbist`` and
``march_log`` and the engine log decode of READ_SEL, the paused and empty
scans reached the Pause and Exit2 states of the TAP, READ_DATA before any
READ_SEL reached its capture of an empty record, and the idle withdrawals
reached ``ISOLATE`` to ``RELEASE`` and ``SLEEP`` to ``WAKE``. Before the
exclusions the top stood at 99.64% of lines (1096 of 1100) and 99.44% of
branches (536 of 539). The exclusions, in ``[[coverage.exclude]]`` of each
configuration, cover code that no input reaches:

.. list-table::
   :header-rows: 1

   * - module
     - code
     - reason
   * - ``eng_ctrl``
     - the guard that takes an iteration limit of 0 as 1
     - ``config_regs`` already writes a limit of 0 as 1, so no partition receives 0 from the top
       (both levels)
   * - ``power_seq``
     - the ``default`` item of the next-state case
     - the state holds one of its seven codes from reset on
   * - ``top_mbist``
     - the ``default`` item of the session case
     - the state holds one of its five codes from reset on

Limits of the bench
-------------------

* The bench cannot make an engine's outputs unknown, because it does not
  reach inside ``dut``. The four-state power-off run covers that case (*Netlist
  checks*, section *Four-state power-off*).
* The macro models hold one stuck cell, read wrong at every access. Address
  decoder, coupling and transition faults are not modelled, so no run shows
  a failure that only the down-order elements or the final ``up(r0)`` of
  March C- could find. The engine-only fault is chosen by the text of the
  instance path (``u_engine0`` to ``u_engine3``, the names that the
  specification gives the partitions).
* Dispatch is not visible at the ports, so the power-down sweep counts from
  the first input beat of the codeword, which is taken a few cycles before
  its dispatch, and spans 14 cycles to cover cycles 0 to 6 after dispatch.
* The ports show neither which engine took a codeword nor whether its load
  was speculative, refused or held. Pass B of ``test=queued``, pass 1 of
  ``test=mixed``, ``test=reconfig``, ``test=drain`` and ``test=bist_busy``
  make these cases likely (in pass B the ingress refused beats, so codewords
  waited behind busy engines, and the last two act once the ingress FIFO has
  been full), but no run shows that each of them happened. ``test=firm``
  shows the firm request taken ahead of the speculative one only through
  the latency of its last codeword, and only in the trials whose timing
  meets both windows.
* The moment at which a result is counted (the second ``clk`` cycle after
  its last beat enters a return register) and the moment of the record load
  are not seen at the ports, so a read while traffic runs is checked only
  within its bounds (Undecoded count). A count that lags the egress by a
  few cycles but stays within them passes.
* In Verilator every register starts at 0, so the random start state of the
  reset and TAP cases is exercised only in the four-state simulator and in
  the sign-off gate simulation, which start from random values.
* The bench does not see the engines' loads, so ``peak_start_ns`` of
  ``test=workload`` is the latency budget's bound for the fourth load, not
  the cycle itself. The sign-off command's design check refuses a bench that
  reaches inside ``dut``, which a monitor of the partition ports would need.
  Such a monitor in a copy of the bench put the cycle 2 cycles earlier, so
  the window starts at most that late.
* ``test=power_bist`` shows that a BIST ran (busy at the first poll, done,
  the acknowledge held for the length of March C-) and which engines it
  reported tested, but not that it exercised the top's macros, because a
  stuck cell in the macro models would corrupt the traffic that the test
  also checks. ``test=bist_fault`` shows the macros exercised with the
  engines on and off, on an idle block.
* The FIFO's write and read parity is not seen at the ports, so
  ``test=ingress`` runs both without knowing which is which. A refused beat
  inside a codeword counts as an error only before the first short codeword
  of a trial (Ingress case).
* RTL simulation has no delays, so a sticky status read cannot show a torn
  count. ``test=sticky`` shows the count change inside the record load only
  through the assertion ``a_record_stable``.
* In the same way, the launch sweep of ``test=log_read`` shows a log
  changing inside the record load only through ``a_record_stable``.
  The bench cannot see the launch, so the launch sweep places the last
  output beat, and only the reads with that beat at or after the cycle in
  which the ``clk`` side sees the read are held to the whole log.
* The codewords of ``test=log_read`` are all zero, valid after the load, so
  no decode iteration runs in that test. Decoding after a power-down and
  restore is shown by ``test=power`` and ``test=drain``, without a stuck cell.
* The power-down requests of ``test=log_read`` are withdrawn in ``ISOLATE``,
  so every isolation in the sweep is followed by a release. A power-down
  that goes on to ``SLEEP`` resets the engines, and the specification does
  not say what their logs read after it, so no read is swept against a
  power-down that is kept.
* The isolation sweep sees the clamp edges only through ``pmc_down_ack``,
  with ``ISOLATE`` taken to last its 2 cycles. It lowers the request for the
  isolation that the rule predicts, so a sequencer that isolates later than
  that, or more than a cycle earlier, shows as a power-down that returns
  from ``DRAIN`` to ``ON`` with no acknowledge, or as an acknowledge longer
  than 16 cycles, and the bench then reports no edge. The read's 12 cycles
  are placed from the start latency of MBIST_CTRL, which the bench
  measures, and not from the read itself.
* The isolation and launch sweeps shift READ_DATA bits 72:0 alone, where a
  128 x 64 macro's log lies. ``test=bist_fault`` and the reads in a run check
  all 137 bits.

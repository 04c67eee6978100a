Design review
=============

The plan was reviewed before design work against the requirements alone, in
three classes of failure: ordinary operation (O), limits, errors and mode
changes (L), and budgets (B). A second set of cases (R-1 to R-6) was found
later by reading the plan and the requirements. The speculative load after
iteration 3, which closed R-6, changed the architecture and was reviewed
before its RTL in the same way, from the requirements and the changed
specification and interface alone (S-1 to S-8). The mends of release 1.3
(the ingress deferral, the TAP's asynchronous reset, the sticky status copy
and the power sequencer assertion) were reviewed from their changes, the
requirements, the specification and the interface, in the same way (M-1 and
M-2). That review found no fault in the ingress mend or the assertion. Every case below was worked
through the plan, and the plan was fixed where it failed. The last column
names the testbench run (``tb/outrigger_tb.sv``, plusarg ``test=``), the
layout run or the check that covers the case. ``doc/testbench.rst`` maps each
case to the check inside its run.

.. list-table::
   :header-rows: 1
   :widths: 8 38 8 30 16

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01 (O, L)
     - A codeword that is valid after its load (k = 0) needs no decode. Behind a held egress, a second
       k = 0 codeword on the same engine could be loaded into the slot of the first before the first
       was sent, losing it and sending wrong data under its tag.
     - serious
     - A slot is free only when its unload has finished, ``ld_req`` waits for a free slot, and unloads
       leave in decode order.
     - ``test=backpressure``
   * - DR-02 (L)
     - FIFO entries hold only data, so a configuration packet between two codewords would be read as
       codeword data and shift every later codeword by one entry.
     - serious
     - A descriptor FIFO of 16 entries holds type, tag, length and framing error. Packets are padded to
       whole entries. The FIFO capacity is stated without queued configuration.
     - ``test=config`` (both, the FIFO filled with a configuration queued in its second pass)
   * - DR-03 (L)
     - ``iso_en`` is a scan flop, so during shift it would clamp the partitions' scan outputs half of
       the time, and ``pmc_down_ack`` would toggle at the shift rate.
     - serious
     - The clamp control is ``iso_en`` AND NOT ``scan_mode``. The power controller outputs are held at 0
       while ``scan_mode`` is 1. Case analysis sets both in ``scan_shift``.
     - scan shift simulation of the final netlist (not built yet)
   * - DR-04 (L)
     - ``rst_n`` while the engines are off: a reset into the run state would pass unclamped X from the
       dead engines, and a reset into isolation with the acknowledge low would wait forever.
     - serious
     - ``power_seq`` resets into ``OFF`` (isolated, in reset, acknowledged) and leaves only by a restore.
       Isolated engines count as idle.
     - ``test=power``
   * - DR-05 (L)
     - BIST started in traffic would overwrite queued codewords and leave pointers that decode zeros as
       good results. With the engines off it would wait forever for their done.
     - serious
     - BIST starts only from a drained state, withholds the power-down acknowledge, reports isolated
       engines as not tested, and clears pointers, descriptors and slots at the end.
     - ``test=bist``
   * - DR-06 (O)
     - With one set of tag, status and configuration registers per engine, the next codeword's first
       load beat would overwrite the tag of the codeword being unloaded.
     - serious
     - Tag, configuration, framing error, iteration count and decoded flag are kept per slot, and every
       pipeline stage carries its slot bit.
     - ``test=config``
   * - DR-07 (O)
     - A load path shorter than C0 to C3 would meet the last decode columns on the reverse rotators, the
       syndrome and the x write port at the change from decode to load.
     - serious
     - Load columns pass the same four stages. The first load update replaces the syndrome one cycle
       after the last decode update.
     - ``test=limit``
   * - DR-08 (O)
     - At the change from load to decode, columns 0 and 1 read a syndrome without the last two load
       columns, by an amount that depends on when the decode starts, so no per-codeword model could match.
     - serious
     - Columns 0 and 1 of iteration 1 are scored but never flip, in the RTL and the model.
     - ``test=backpressure`` (one stream with and without stalls and gaps)
   * - DR-09 (O)
     - A registered handover at the egress would cost about five idle cycles per packet, so packets would
       leave every 65 cycles.
     - serious
     - The arbiter passes the next grant early with its room reserved.
     - ``test=workload`` (figure ``codeword_interval_cycles``)
   * - DR-10 (B)
     - At the limit, an unload starting some cycles after the decode would run past the 64-slot load
       window and delay the next decode.
     - serious
     - ``ul_req`` rises ahead of a decode that ends at the limit, the status goes with the last beat, and
       iteration 1 reads x from the y array, which gives the unload 128 slots.
     - ``test=workload``
   * - DR-11 (B)
     - C2 held the whole scorer, the flip fan-out and a 7-stage rotator with paths of about 200 um.
     - serious
     - The count and threshold select move into C1, C2 holds a 3-bit compare, and the last reverse
       rotator stages may move into C3.
     - placed timing of the partition, worst slack of each loop stage in ``runs/``
   * - DR-12 (B)
     - Two macro pairs stacked in one column are 134.4 um tall, in a core of about 95 um.
     - serious
     - The y pair and the f pair stand side by side near the west edge with a pin-access channel between
       them.
     - floorplan check (``scripts/check_floorplan.py``) in CI
   * - DR-13 (B)
     - Port registers balanced to the partition's insertion would seem to leave too little of the period
       for the output delay.
     - not a fault
     - The port budgets count from the mean clock arrival at the top's registers, so a common insertion
       cancels. The port registers must lie within 5% of the period or 30 ps of that mean.
     - sign-off ``clocks`` and ``sdc`` checks of the top
   * - DR-14 (O)
     - A one-beat configuration packet leaves half an entry, and pairing across packets would stall the
       next codeword's last beat.
     - minor
     - Packets are padded at TLAST, at one cycle of back-pressure per configuration packet.
     - ``test=config``
   * - DR-15 (L)
     - An iteration limit of 0 had no defined behaviour.
     - minor
     - It is taken as 1 and counted in the sticky status.
     - ``test=config``
   * - DR-16 (B)
     - The synchronized ``rst_n`` acts a few cycles after the pin falls, so a transfer can complete in
       those cycles.
     - minor
     - Outputs are not gated by the raw pin. The specification states the delay and the minimum length
       with the clock running.
     - ``test=reset``
   * - DR-17 (B)
     - At 400 flops a chain, the plan's chain counts would overfill.
     - minor
     - The chain counts are parameters set from the first synthesis with about 15% room.
     - scan part of the floorplan check in CI
   * - DR-18 (B)
     - A packet with TLAST on beat 0 still takes 64 load slots, so the latency bound cannot hold for it.
     - minor
     - The bound applies to well-formed packets.
     - ``test=latency``, ``test=framing``
   * - DR-19 (B)
     - The throughput line of the plan read "4 x 256 / 4 = 64".
     - minor
     - Restated as 256 slots per engine over four engines.
     - none needed
   * - R-1 (B)
     - With the descriptor written at TLAST, dispatch could not start a codeword before its last beat
       arrived, which puts the first output beat at about 64k + 81.
     - serious
     - Type and tag are written at the first beat. Dispatch streams entries to the engine as they arrive,
       with gaps allowed, and sends the framing error with the last load beat.
     - ``test=latency``
   * - R-2 (O)
     - Iteration 2 waits for the other slot's unload, so a late iteration 2 would see the flips of
       columns 62 and 63 that a prompt one misses, and results would depend on egress back-pressure.
     - serious
     - Columns 0 and 1 of iteration 2 are scored but never flip, whether or not it waited, in the RTL
       and the model.
     - ``test=backpressure``
   * - R-3 (L)
     - With ``tck`` stopped, ``trst_n`` cannot reset the TAP's flops, and a random power-up state could
       start BIST after every reset.
     - serious
     - The ``clk`` side ignores TAP requests while its copy of ``trst_n`` is low, and after it rises
       accepts a start only once the request has been seen low.
     - ``test=jtag``
   * - R-4 (L)
     - Power-down could isolate an engine that had just been given a codeword, which is not yet seen in
       its ``st_idle``.
     - serious
     - A busy count per engine in the top rises at assignment and falls when the last unload beat
       reaches the egress. Power-down and the BIST start wait for it.
     - ``test=power``
   * - R-5 (L)
     - Starting BIST would discard codewords that the ingress had already accepted and cut the packet
       in progress.
     - serious
     - On a start request the ingress takes the packet in progress to TLAST, dispatch continues until the
       block is empty, and a start with the engines isolated and codewords queued is refused.
     - ``test=bist``
   * - R-6 (B)
     - With a limit above 3, a codeword that converges in iteration 3 ends at a slot not known ahead,
       so the load request follows the zero check and each such codeword costs about seven cycles more.
     - serious
     - Fixed later by the speculative load, reviewed below (S-1 to S-8).
     - ``test=limit`` (figure ``codeword_interval_limit10_cycles``, at most 64)
   * - S-1 (O)
     - Among busy engines the top could not tell a speculative request from a firm one. An engine whose
       decode had ended and whose result was still unloading requested firmly, but a lower-numbered
       engine in its iteration 3 window won, and the codeword was held for about 200 cycles (about 520
       when the running decode failed at the limit) while the first engine stood idle.
     - serious
     - The partition marks a speculative request with ``ld_spec``. Dispatch takes an idle engine first,
       then a firm request, then a speculative one.
     - ``test=firm`` (a codeword meets engine 0 in its iteration 3 window and engine 1 unloading with a
       firm request, in 24 trials, and must leave within 64k + 20); ``test=queued`` and ``test=mixed``
       (every codeword bit-exact, latency per k reported); dispatch order by the RTL's own assertions
   * - S-2 (B)
     - A later codeword assigned speculatively and refused cost the running decode four slots in
       iteration 4, which pushed a codeword with k of 4 or more to 64k + 24, beyond the bound. The plan's
       "without contention" was a condition that the read scheduler cannot see.
     - serious
     - Iteration 4 goes on at column 2 after a refusal (columns 0 and 1 never flip), so the cost is two
       slots. "Without contention" is stated as at most four codewords in the block, where no codeword
       is ever assigned speculatively. Above that the bound is 64k + 22 for k of 4 or more.
     - ``test=queued`` pass A (latency bound on every codeword with one codeword in flight)
   * - S-3 (O)
     - A first load column in C0 in E + 4, reachable with the wrong FIFO read parity behind a
       configuration packet, was undefined, and holding it after a zero end would cost 64 slots.
     - minor
     - In E + 4 the load is ordinary when the zero check ends the decode and held otherwise. The last
       first beat of a refused request (port, E + 7) is stated.
     - ``test=window`` (a codeword's first beat in C0 of engine 0 in E + 1 to E + 8, E + 4 among them,
       with the decode going on, and in E + 1, 3, 5 and 7 after a zero end in iteration 3, then within
       64k + 20); ``test=mixed`` pass 2 (random gaps); the RTL's request assertion. No run reaches a first
       beat in C0 in E + 4 after a zero end (not covered)
   * - S-4 (L)
     - The plan did not say when ``ld_req`` may rise during a syndrome pass. A load during the pass would
       be held behind a codeword whose iteration 2 waits for the other slot, a deadlock that also stops
       power-down and BIST.
     - serious
     - ``ld_req`` rises during a decode or a pass only in the two windows and after a zero end. The RTL
       asserts that no first load beat arrives during a pass or iterations 1 and 2.
     - ``test=drain`` (power-down with held and queued codewords, acknowledge bound, restore),
       ``test=mixed`` pass 2 (egress back-pressure with held codewords); the RTL's load assertion
   * - S-5 (B)
     - The cost of the iteration 4 rule in frame errors was left open.
     - serious
     - Measured with the model on the flagged retry channel at limit 10 and given in the specification
       with the iteration counts: within noise at the workload, about 0.1 more iterations on average
       at twice its error rate.
     - ``model/schedule.py --no-flip-iterations``
   * - S-6 (B)
     - The longest wait of a held codeword was under-counted (512 slots at L = 10).
     - minor
     - Recounted with the two-slot restart: 514 slots from E + 1.
     - none needed
   * - S-7 (L)
     - The new ordering row said that a BIST start stops dispatch, against the specification's BIST
       start, where dispatch goes on until the FIFO is empty.
     - minor
     - The row now says that dispatch goes on, and that held codewords decode and leave before BIST.
     - ``test=bist_busy`` (BIST started under back-to-back traffic at a limit of 10), ``test=bist``
   * - S-8 (O)
     - Not a fault of the plan: an RTL that started a decode at every ``load_end`` and took the
       iteration 1 levels from the write slot would restart the running decode at a held load's end and
       give the held codeword the other slot's thresholds.
     - not a fault
     - The decode starts only at the end of a load that held C0. A syndrome pass runs as iteration 0 of
       its own slot, so iteration 1 takes that slot's T[1] and weights.
     - ``test=reconfig`` (T[1], T[4], w[0], w[1] and the limit changed between codewords),
       ``test=mixed`` and ``test=queued``
   * - M-1 (L)
     - An engine's BIST log reaches the record through the clamps. A power-down that reaches
       ``ISOLATE``, or a withdrawn one that leaves ``RELEASE``, in counts 8 to 10 of a log read changes
       the log inside the record's four-cycle path, and so does a session launch (which clears the
       logs) or a run (which writes them).
     - serious
     - ``power_seq`` leaves ``DRAIN`` and ``RELEASE`` only while no record read is in progress, the
       launch waits for a read, and a log read that starts while BIST runs gives 0.
     - ``test=log_read``
   * - M-2 (L)
     - A TAP reset clears READ_SEL's read toggle. Once the ``clk`` copy of ``trst_n`` is high, the
       first ``tck`` edge after the pulse makes that toggle, and the ``clk`` side reads index 0.
     - minor
     - None: the read changes only READ_DATA and starts nothing. The interface states it.
     - none


Release 1.3: runs 32 to 40
==========================

Release 1.3 mends defects of the top's RTL of release 1.2 and measures the
power and the static IR drop over the workload's peak window. Because the
RTL changes, the top is built again from its RTL by the full flow, and no
metal-only change is part of the build. The partition's RTL is unchanged, and
its flow rebuilt it to release 1.1's routed DEF, byte for byte
(``ff82a08c...``, as in ``flow/outrigger/release-1.1.sha256``). Release 1.3 is
commit ``d09be4a``. Run 40 built it from a clean clone of that commit,
beside the locked limits, with ``signoff`` 1.6d, on 10 cores of a 15-core
machine::

    make THREADS=8 CPUS=0-9 SIGNOFF_CORES=8 SIGNOFF_FLAGS=--release signoff
    make THREADS=8 CPUS=0-9 RUN_NAME=release-1.3 handoff

Runs 32 to 39 are the trials in between. Run 34, the release run of the
first four mends (commit ``b5cd6ac``), gave SIGNOFF PASS at both levels with
every project check, but a design review of those mends then found a fifth
case, so that commit is not the release.

The defects and their mends
---------------------------

.. list-table::
   :header-rows: 1

   * - defect
     - cause
     - mend
     - test (fails before the mend, passes now)
   * - a single-beat entry overwrote a deferred one in the ingress, which
       corrupted a codeword or lost one
     - ``s_axis_tready`` is registered, so the port had taken the next beat
       before it fell for a deferred single beat, and a second single beat in
       a read cycle met the full pending register
     - the deferral is foreseen as the port takes the single beat, and the
       port refuses the next beat (``defer_ahead`` in ``axis_ingress``)
     - ``test=ingress``: 360 trials of one-beat packets in pairs and threes
       behind 63- and 64-beat codewords, a gap at each last beat, both FIFO
       parities; on release 1.2 ``a_defer_has_room`` fired and codewords
       carried other beats' data
   * - ``trst_n`` did not reset the TAP while ``tck`` was stopped
     - the pin was sampled by a ``tck`` synchronizer only
     - a reset synchronizer whose two flops have asynchronous set and clear
       (``reset_sync_async``, kit flops kept out of scan), and ``tdo`` held low
       while the reset is asserted
     - ``test=tap_reset``: pulses of 0.5 ns, 3 ns, 100 ns and 2 us with
       ``tck`` stopped, then two TMS-high edges and an IDCODE read; release
       1.2 read ``00000000``
   * - a sticky status read during a configuration packet could return a
       torn count
     - the four-cycle exception into ``record_pick`` covered counts that can
       change in any cycle
     - the counts are copied as the read starts (``sticky_held``), the record
       selects the copy, and ``a_record_stable`` checks the whole selection
     - ``test=sticky``: limit-0 and two-beat configuration packets at every
       cycle from -12 to +16 about the read's Update-DR edge; release 1.2
       fired ``a_record_stable`` 17 times
   * - a BIST log read could be torn by a power-down, a withdrawn power-down,
       a session launch or a BIST run (found by the design review of the
       first three mends)
     - an engine's log reaches the record through the clamps, which the
       power sequencer closes and opens at any time; a session launch clears
       the logs; a run writes them
     - the power sequencer leaves ``DRAIN`` and ``RELEASE`` only while no
       record read is in progress (``record_read``), the launch waits for a
       read, and a log read that starts while BIST runs gives 0
       (``log_blank``); ``launch_outside_read`` checks the launch
     - ``test=log_read``: an engine log read swept against the isolation and
       the release of a withdrawn power-down, a top log read swept against a
       launch, and reads during a run; on ``b5cd6ac`` ``a_record_stable``
       fired and the release and a run read came out of step with the rule
   * - ``bist_blocks_isolate`` fired on a legal BIST start in ISOLATE
     - the assertion forbade ISOLATE while BIST ran, though the sequencer
       holds ISOLATE through a BIST that starts there
     - the assertion guards only DRAIN
     - ``test=power_bist``: a BIST start swept across ON, DRAIN, ISOLATE,
       SLEEP and OFF; release 1.2 fired the assertion at two leads

The tests and their results on each RTL are in the Testbench guide (sections
Ingress, TAP reset, sticky read and power-down runs, and Log read runs). On
the final netlists ``make netlist-bench-top`` also runs ``test=tap_reset``.

The same review found that a TAP reset clears READ_SEL's read toggle, which
the ``clk`` side can take as a read of index 0. That read changes only
READ_DATA and starts nothing, so it was not mended, and the interface states
it. The review found no fault in the ingress mend or the assertion.

The TAP's two synchronizer flops are the only flops outside scan. The scan
swap keeps them and stops unless there are exactly two, and the scan capture
check takes them as kit cells (``--unscanned``). The sign-off's crossings
check first failed on them in run 33:

::

   fail unlisted/func: 1 crossings with no [[crossing]] entry: trst_n (asynchronous)
        to u_jtag_tap.u_trst_sync.stage2 (tck)

The pin sets both stages, so the second stage was added to the ``trst_n``
reset entry, and the check passed 12 of 12 on the same layout.

Power window
------------

The sign-off's ``power`` and ``ir`` checks took the mean power of the whole
``test=workload`` run, with its reset, boot, fill and drain. Both levels now
set ``[power] from_ns = "peak_start_ns"`` and ``to_ns = "peak_end_ns"``,
figures that the testbench prints: the window runs from 8 cycles after the
ingress takes the last beat of the fourth codeword (the latency bound of that
load, since the first four codewords go to the four idle engines) to the last
input beat, 479.959 to 2,821.84 ns of the 3,058.7 ns run.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.2, whole run (run 31)
     - release 1.3, peak window (run 40)
   * - power of one partition
     -
     - 59.70 mW
     - 61.35 mW
   * - power of the block
     -
     - 306.57 mW
     - 314.12 mW
   * - static IR drop in the partition
     - 0.6%
     - 0.50%
     - 0.50%
   * - static IR drop at the top, ``VDD``
     - 1.8%
     - 1.36%
     - 1.31%
   * - static IR drop at the top, ``VDD_DEC``
     - 1.8%
     - 1.53%
     - 1.58%
   * - static IR drop at the top, ``VSS``
     - 1.8%
     - 1.49%
     - 1.53%

The partition's layout is the same in both releases, so its change is the
window's alone. The macros' fixed power (48.8 mW of the partition's 61.3 mW)
dominates, so the drop moves little. No share is exceeded, and the grid is
unchanged.

Trials
------

Each RTL change places the top anew, and the placement moves the worst
path by tens of picoseconds. Figures are the flow's own at its final stage
(setup at SS with the 25 ps uncertainty, hold at FF) unless a sign-off is
named.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and constraints
     - result
     - cause and next step
   * - 32
     - release 1.2's RTL, clean clone of ``2ce7a2f``
     - -46.1 ps at ingress macro 2's write data, 217 endpoints
     - shows the spread of a new placement; stopped, not signed off
   * - 33
     - the ingress, TAP, sticky and assertion mends (working tree)
     - +24.8 / +14.4 ps; sign-off of the top +18.7 / +13.8 ps, 28 checks
       passed, crossings failed on the TAP synchronizer's second stage
     - the stage listed; ``runs/signoff.csv`` written
   * - 34
     - the same, clean clone of ``b5cd6ac`` with ``--release``
     - SIGNOFF PASS at both levels (29 and 30 checks), every project check
       passed, hand-off written; 78 minutes
     - superseded by the review's log read case
   * - 35
     - the engines' return registers hold their logs for a read (288
       multiplexers), the launch waits, blank reads during a run
     - -15.7 ps at the BIST session state, from the empty flags of the
       ingress, engines and egress across the die in one cycle
     - the drain state registered, since DRAIN waits 128 cycles anyway
   * - 36
     - run 35 and the registered drain state
     - -23.7 ps, ``bist_run`` to ingress macro 2's write data, 72 endpoints
     - the top's worst path in earlier releases too: ``bist_run`` changes
       only in a cycle in which no macro is enabled, so it gets two cycles
       into the macros, with the assertions ``a_idle_at_bist_switch``
   * - 37
     - run 36 and the two-cycle BIST select
     - +27.9 / +14.6 ps, but the placed top at 60.04% utilization, over the
       floorplan limit of 60%
     - the 288 multiplexers replaced by holding the clamps in the power
       sequencer, and the blank read through the decoded source
   * - 38
     - run 37 with the clamp hold
     - +27.9 / +14.5 ps, 59.85% utilization, every project check passed;
       top sign-off with ``--record``
     - ``runs/signoff.csv`` written; the release run follows
   * - 39
     - clean clone of ``6c119bd`` with ``--release``
     - the same layout as run 38; the partition's ``gatesim`` passed 4 of
       24 runs
     - every run from an all-ones start fired ``a_idle_at_bist_switch``,
       because the BIST select changes before the synchronized reset has
       acted; the assertion is now checked as the other invariants are, and
       the synthesized netlist stays the same
   * - 40
     - clean clone of ``d09be4a`` with ``--release``
     - SIGNOFF PASS at both levels (29 and 30 checks), every project
       check passed, hand-off of 41 files; 87 minutes
     -

Run 38, stage by stage:

.. list-table::
   :header-rows: 1

   * - top stage (flow's own figures)
     - setup WNS at SS (ps)
     - hold WNS (ps)
     - cell area with macros
   * - placement, ideal clocks
     - +11.0
     -
     - 53,813 um2 (60%)
   * - clock tree, repaired
     - +13.9
     - +6.7
     - 53,938 um2
   * - global route, repaired
     - -1.7
     - +6.6
     - 55,256 um2
   * - repair rounds on the routed top
     - +27.9
     - +14.5
     - 55,328 um2 (62%)

The router left no violation and no antenna violation.

Run 40: the release
-------------------

Both commands ran in one shell, from 17:11:31 to 18:38:55 UTC (87
minutes): 15 for the layouts of both levels with GDS and views, 4,371 s for
the two sign-offs and the project checks (``build/signoff-logs/summary.txt``),
and seconds for the hand-off, which took the power-off records that the
checks had made::

    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS outrigger: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: both levels signed off and every project check passed
    manifest: build/handoff/manifest.txt written, 41 files
    MANIFEST PASS

The top's routed DEF and merged GDS equal run 38's byte for byte, and the
partition's DEF has release 1.1's sum. The hand-off holds no used spare
list, since every spare is unused.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 31)
     - release 1.3 (run 40)
   * - top setup at SS / hold at FF (sign-off)
     - +15.4 / +13.9 ps
     - +22.3 / +13.9 ps (``s_axis_tuser[16]`` to ``u_ingress.ready_q``)
   * - partition setup / hold (sign-off)
     - +26.9 / +8.9 ps
     - +26.9 / +8.9 ps
   * - flat setup at SS / hold at FF
     - +7.1 / +4.1 ps
     - +5.7 / +9.8 ps (``u_ingress.ready_q``)
   * - port registers about the mean, clock slew (SS, final stage)
     - 23.0 ps, 52.4 ps
     - 27.5 ps, 53.5 ps
   * - top cells synthesized / placed
     - 22,598 / 47,474
     - 22,553 / 48,457
   * - SLVT share of the top
     - 27.2%
     - 24.2%
   * - top scan capture
     - 1,476,610 bits, 0 mismatches
     - 1,380,410 bits, 0 mismatches
   * - mutants of the top, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 17 of 20
   * - exceptions of the top, excepted endpoints
     - 24, 3,112
     - 24, 7,336

The top's control mutants counted 17 of 20 in run 40 and 18 of 20 in run 38,
where the command set mutant 102 aside by its rule; in run 40 it stands as a
survivor. Mutant 102 is proved to change nothing (Testbench guide, section
Mutants). The testbench runs took 51.0 s in the top's sign-off
(``rtl_simulation_s``).

Not checked
-----------

* ``test=power_bist`` shows that BIST ran at each lead, but not that it
  exercised the top's macros.
* RTL simulation cannot show a torn record, only ``a_record_stable`` firing
  while the record loads.
* ``test=log_read`` takes the clamp edges from ``pmc_down_ack`` and places
  the read's 12 cycles from the BIST start latency, and sweeps no read
  against a power-down that goes on to SLEEP.
* The peak window starts from the latency bound of the fourth load, which a
  monitor inside the design put 2 cycles after the true start, because the
  sign-off's design check refuses a testbench that reaches inside the
  design.
* The kit's Liberty gives no minimum pulse width for the asynchronous set
  and clear of the TAP's synchronizer flops, so the shortest ``trst_n`` that
  the silicon takes is not known.
* The bench runs took 44.6 s in the sign-off (``rtl_simulation_s``), above
  the 40 s that the command advises for its gate and mutant runs.

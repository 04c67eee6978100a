Verification
============

The reference model in ``model/`` comes first. It generates the shift table
and the package ``rtl/common/ldpc_pkg.sv``, encodes codewords, passes them
through the retry channel, and decodes them slot-accurately as the engine
does. It also models the top's ordering (framing, configuration in stream
order, one output packet per codeword packet). From these it writes the
testbench vectors into ``tests/cases/``. Those files are generated; you
remake them with ``make vectors``.

The self-checking testbench ``tb/outrigger_tb.sv`` drives the top with the
vectors and checks every output packet against the model.

Shared package
--------------

``rtl/common/ldpc_pkg.sv`` is emitted by ``model/gen_package.py`` and holds:

.. list-table::
   :header-rows: 1

   * - name
     - type
     - meaning
   * - ``BLOCK_ROWS``, ``BLOCK_COLS``, ``CIRCULANT``, ``DATA_COLS``
     - ``int``
     - 4, 64, 128, 60
   * - ``SHIFT_TABLE``
     - ``logic [1791:0]``
     - s[r][c] at bits ``(4 * c + r) * 7 + 6 : (4 * c + r) * 7``
   * - ``DEFAULT_WEIGHT``
     - ``logic [5:0]``
     - reset value of {w[1], w[0]}
   * - ``DEFAULT_THRESHOLD``
     - ``logic [74:0]``
     - reset value of T[1] to T[15], T[k] at bits 5(k - 1) + 4 : 5(k - 1)
   * - ``DEFAULT_ITER_LIMIT``
     - ``logic [3:0]``
     - reset value of the iteration limit

Vector files
------------

Each case has an input stream and the expected output, both read by
``$readmemh``.

``tests/cases/CASE.in.hex`` holds one ingress beat a line, 70 hex digits
(280 bits):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 279:276
     - control: 0 a beat, 1 a beat with TLAST, ``F`` end of the stream (no beat)
   * - 275:273
     - 0
   * - 272:256
     - ``s_axis_tuser``
   * - 255:0
     - ``s_axis_tdata``

``tests/cases/CASE.exp.hex`` holds one expected egress beat a line, 40 hex
digits (160 bits), packets in the stream order of their codewords:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 159:156
     - control: 0 a beat, 1 the last beat of a packet, ``F`` end of the file
   * - 155:152
     - 0
   * - 151:128
     - ``m_axis_tuser``
   * - 127:0
     - ``m_axis_tdata``

Tags are unique within a case, so the testbench matches each output packet to
its expected packet by tag, whatever the completion order.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``test=workload``
     - sustained: flagged retry codewords at full ingress, iteration limit 3, ``m_axis_tready`` high;
       prints ``FIGURE codeword_interval_cycles N``, the mean interval between first output beats in
       steady state, and ``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns``, the window in which all four
       engines decode at full ingress; gives the activity for power
   * - ``test=latency``
     - single codewords on an idle block; prints ``FIGURE latency_overhead_cycles N``, the worst latency
       minus 64k over well-formed packets
   * - ``test=config``
     - configuration packets between codewords, a limit of 0, a configuration followed by an idle source
   * - ``test=framing``
     - short and long codeword packets, long configuration packets
   * - ``test=backpressure``
     - long egress and ingress back-pressure; two k = 0 codewords on one engine behind a held egress;
       the same codewords with and without stalls give identical results
   * - ``test=reset``
     - ``rst_n`` alone in mid-traffic, at its minimum length, with an access in the first cycle after
       it ends, from a random start state
   * - ``test=power``
     - power-down and restore, ``rst_n`` while the engines are off, a dispatch inside the power-down
       window
   * - ``test=bist``
     - BIST through the TAP on an idle block, during traffic and with the engines off
   * - ``test=jtag``
     - IDCODE and BYPASS, ``trst_n`` alone and with ``rst_n``, ``trst_n`` with ``tck`` stopped, resets in each
       cycle of the TAP to ``clk`` handshake, the READ_SEL request sweep
   * - ``test=undecoded``
     - the undecoded count in the sticky status: 0 after reset, only undecoded results counted among
       decoded ones and configuration packets, saturation at 255, clearing by ``rst_n`` idle and in
       traffic, reads while traffic runs and a sweep of reads across the record load; run behind
       ``test=config`` in one entry of ``design.json``
   * - ``test=bist_fault``
     - BIST through the TAP with one stuck cell in every macro model (``+stuck_addr``, ``+stuck_bit``,
       ``+stuck_value``), every macro's log read back and compared bit for bit
   * - ``test=limit``
     - back-to-back codewords at the limit, and a limit of 10 with codewords that converge in iteration 3;
       prints ``FIGURE codeword_interval_limit10_cycles N`` and fails above 64
   * - ``test=mixed``
     - a limit of 10 with codewords that converge in iterations 0 to 10 in random order, with
       configuration changes, at full rate and again with ingress gaps and egress back-pressure
   * - ``test=queued``
     - the codewords of ``mixed`` one at a time (latency held to 64k + 20) and back to back
       (speculative loads, refusals and held codewords); the two passes compared beat by beat
   * - ``test=reconfig``
     - configuration packets that change T[1], T[4], w[0], w[1] and the limit between codewords that
       can be held behind them
   * - ``test=drain``
     - power-down with codewords held and queued, the acknowledge within its bound, and decoding
       after the restore
   * - ``test=bist_busy``
     - BIST started under back-to-back traffic at a limit of 10
   * - ``test=firm``
     - a codeword that meets one engine's speculative request and another engine's firm request
       goes to the firm one and leaves within 64k + 20 cycles
   * - ``test=cancel``
     - codewords that converge by a zero syndrome under a threshold of -16, so that a decode column
       that escapes the cancel inverts its column in the output
   * - ``test=window``
     - the first beat of a load in C0 of engine 0 from E + 1 to E + 9 around its iteration 3 zero
       check, with the decode going on and after a zero end
   * - ``test=ingress``
     - one-beat configuration packets and codewords, alone, in pairs and in threes, and configuration
       packets of three and four beats, straight behind codewords of 63 and 64 beats, at both FIFO
       parities and with a gap ahead of each of the head's last 8 beats; every codeword compared with
       the model, the back-pressure of one cycle for each one-beat configuration packet
   * - ``test=tap_reset``
     - ``trst_n`` of 0.5 ns to 2 us with ``tck`` stopped and the TAP parked in Pause-DR with BYPASS, then
       two TMS-high ``tck`` edges and an IDCODE read; ``trst_n`` of 4 ``tck`` cycles with ``tck`` running
   * - ``test=sticky``
     - sticky status reads with a configuration packet that changes ``cfg_limit_zero`` or
       ``cfg_extra_beats`` taken in each ``clk`` cycle from 12 before to 16 after Update-DR of READ_SEL;
       each count reads as before or after the packet
   * - ``test=power_bist``
     - a BIST start that reaches the ``clk`` side in ``ON``, ``DRAIN``, each cycle of ``ISOLATE`` and
       ``SLEEP`` and the first cycles of ``OFF`` of a power-down on an idle block; the BIST runs, the
       acknowledge waits for it, and traffic after the restore decodes
   * - ``test=log_read``
     - BIST log reads with the stuck cell of ``test=bist_fault``: a withdrawn power-down swept across an
       engine's log read neither begins ``ISOLATE`` nor ends ``RELEASE`` during the read, each edge
       waiting at most 12 cycles, and the read gives the whole log or 0;
       a read that a waiting BIST launch meets gives the last session's log whole; a read that begins
       while BIST runs gives 0, and the log after done

The runs from ``limit`` to ``window`` share one simulation
(``+test=limit,mixed,queued,reconfig,drain,bist_busy,firm,cancel,window``),
and ``sticky``, ``ingress``, ``power_bist``, ``tap_reset`` and ``log_read`` run
behind ``config``, ``framing``, ``power``, ``jtag`` and ``bist_fault``, because
the sign-off takes
at most twelve bench runs. The top and the
partition give the bench the same twelve runs, except that the partition
runs ``test=config`` and ``test=sticky`` without ``test=undecoded``.

``test=log_read`` passes on the RTL that holds the clamps for a read (commit
6406cc3, exit status 0). On the RTL before the log hold (commit b5cd6ac),
``RELEASE`` ends inside the read for the isolation aimed at 2 cycles before
to 3 after Update-DR, those reads give the whole log with the clamps closed
at the read's start, and ``a_record_stable`` fails twice, so the run stops
at 12 errors in the isolation sweep with ``BENCH FAIL`` and exit status 1
(*Testbench*, section *Log read runs*).

With these runs the sign-off mutants check catches 28 of 30 mutants over all
modules and 17 of 20 in control logic at the top, and 29 of 30 and 17 of 20
at the partition (``signoff run signoff/outrigger.toml -j 4 --only
design,bench,mutants,coverage`` and the same run of
``signoff/ldpc_engine.toml``). *Testbench*, section *Mutants*, gives each
survivor and why no test at the ports catches it.

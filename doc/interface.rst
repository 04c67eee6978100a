Outrigger-LDPC interface
========================

This document gives what is seen at the ports and registers of the top
``outrigger`` and of the partition ``ldpc_engine``, fully enough to verify the
block from it. Cycle numbers count rising edges of ``clk``. "In cycle n" means
the value present at a port between edge n and edge n + 1, so a register
that samples the port captures it at edge n + 1.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - decoder clock, 833 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - reset, active low, synchronized by two stages
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - ingress valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - ingress ready
   * - ``s_axis_tdata``
     - in
     - 256
     - clk
     - bits 127:0 hard read of one block column (bit i is lane i), bits 255:128 its flags
   * - ``s_axis_tuser``
     - in
     - 17
     - clk
     - first beat only: bits 15:0 tag, bit 16 packet type (1 configuration)
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - last beat of a packet
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - egress valid
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - egress ready
   * - ``m_axis_tdata``
     - out
     - 128
     - clk
     - decoded bits of one block column, columns 0 to 59 in order
   * - ``m_axis_tuser``
     - out
     - 24
     - clk
     - bits 15:0 tag on every beat; bits 23:16 the status on the last beat, 0 on the others
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - last (60th) beat
   * - ``pmc_down_req``
     - in
     - 1
     - async
     - power controller asks to drop ``VDD_DEC``
   * - ``pmc_rail_ok``
     - in
     - 1
     - async
     - ``VDD_DEC`` is up and stable
   * - ``pmc_down_ack``
     - out
     - 1
     - clk
     - engines isolated and in reset, the rail may drop; 0 while ``scan_mode`` is 1
   * - ``pmc_idle``
     - out
     - 1
     - clk
     - no packet in the block (ingress FIFO, engines and egress empty), where a packet still arriving
       and a queued configuration packet count. It falls in the second cycle after the first beat of a
       packet is taken, and rises in the second cycle after the last output beat or after a lone
       configuration packet has been applied (for an event in cycle n, from cycle n + 2); 0 while
       ``scan_mode`` is 1
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - 
     - 1 each
     - tck
     - IEEE 1149.1 TAP; ``tdo`` changes on the falling edge of ``tck``
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - 
     - scan test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 69 each
     - clk, tck
     - bits 19:0 top chains on ``clk``; bit 20 the TAP chain on ``tck``; bits 21 + 12e to 32 + 12e the
       chains of engine e

Ingress packets
---------------

A codeword packet has 64 beats, one block column each, column 0 first. Hard
bit i of a beat is bit i of that column, and its flag is ``tdata[128 + i]``. A
configuration packet has one beat.

.. list-table:: Configuration beat (``s_axis_tdata``)
   :header-rows: 1

   * - bits
     - field
     - reset value
   * - 2:0
     - w[0], weight of a bit with flag 0
     - ``ldpc_pkg::DEFAULT_WEIGHT[2:0]``
   * - 6:4
     - w[1], weight of a bit with flag 1
     - ``ldpc_pkg::DEFAULT_WEIGHT[5:3]``
   * - 11:8
     - iteration limit; 0 is taken as 1 and counted
     - ``ldpc_pkg::DEFAULT_ITER_LIMIT``
   * - 16 + 5(k - 1) + 4 : 16 + 5(k - 1)
     - T[k] for k = 1 to 15, two's complement
     - ``ldpc_pkg::DEFAULT_THRESHOLD``
   * - others
     - reserved, write 0
     -

A configuration applies to every codeword that follows it in the stream,
including codewords already queued behind it, and to none before it.

Egress packets and status
-------------------------

Each codeword packet gives one output packet of 60 beats (block columns 0 to
59, the 960 bytes) with the same tag. Packets leave in completion order.

.. list-table:: Status, ``m_axis_tuser[23:16]`` on the last beat
   :header-rows: 1

   * - bit
     - field
   * - 19:16
     - iterations used, k (0 when the codeword was valid after the load)
   * - 20
     - decoded: the syndrome was zero at the end
   * - 21
     - framing error: the packet was short (filled with hard 0, flag 1) or long (extra beats dropped)
   * - 23:22
     - 0

Ingress and egress ordering
---------------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - two engines finish in the same cycle
     - the lower engine's packet leaves first
   * - requests for the egress in different cycles
     - served in the order first seen (completion order)
   * - configuration packet against codewords in flight
     - codewords already dispatched keep the configuration that they were loaded with;
       codewords behind the configuration packet use the new one
   * - ``pmc_down_req`` against dispatch
     - dispatch assigns no codeword from the cycle after the synchronized request; codewords already
       assigned finish and reach the egress before ``iso_en`` rises; up to two results can still leave
       on ``m_axis`` after ``pmc_down_ack`` rises
   * - ``pmc_down_req`` against BIST
     - the power-down waits until BIST has ended; ``power_seq`` holds its state while BIST runs
       (``DRAIN`` returns to ``ON``), so ``pmc_down_ack`` keeps its value (1 when BIST started in
       ``OFF``, ``WAKE`` or ``RELEASE``)
   * - ``pmc_down_req``, or its withdrawal, against a record read of the TAP
     - ``iso_en`` neither rises nor falls while the read is in progress: ``DRAIN`` and ``RELEASE`` wait
       for it to end, at most 12 ``clk`` cycles, so ``pmc_down_ack`` can rise or fall that much later
   * - BIST start against a record read of the TAP
     - the session's launch, which clears the logs, waits for the read to end
   * - BIST start against traffic
     - the packet in progress at the ingress is taken to TLAST, then ``s_axis_tready`` stays 0; all
       queued codewords decode and leave before BIST runs
   * - BIST start with the engines isolated
     - refused when codewords are queued (status ``refused``); otherwise BIST runs on the top's macros and
       the engines are reported not tested
   * - requests of several engines at the FIFO head
     - the codeword goes to the lowest-numbered requesting engine that holds no codeword, else to the
       lowest-numbered firm request (``ld_spec`` low), else to the lowest-numbered speculative request
   * - refused speculative load
     - the codeword is held in the engine and leaves after the codeword that the engine was decoding,
       with the same data and status as if it had been loaded later; unloads keep load order
   * - ``pmc_down_req`` against a speculative request or a held codeword
     - a request seen after the synchronized ``pmc_down_req`` gets no codeword; a codeword already
       assigned, held or not, decodes and reaches the egress before ``iso_en`` rises
   * - BIST start against a speculative request or a held codeword
     - as for any traffic: dispatch goes on until the FIFO is empty, so a queued codeword may still be
       assigned speculatively and held; every held codeword decodes and leaves before BIST runs
   * - configuration packet behind a speculatively assigned codeword
     - the codeword keeps the configuration it was loaded with, held or not; the packet applies to
       the codewords behind it
   * - ``rst_n`` or the engine reset in the speculation window or while a codeword is held
     - as for any codeword in flight: the engine's slots are cleared, the held codeword and the
       codeword being decoded are discarded, and no output follows for them
   * - ``trst_n`` in the speculation window
     - no effect on the engines or dispatch
   * - ``rst_n`` against a packet in flight
     - the packet is discarded, ``m_axis_tvalid`` falls two cycles after the pin falls even mid-packet, and
       no output follows for any codeword accepted before the reset
   * - ``trst_n`` against a TAP request in flight
     - the request is dropped on the ``clk`` side; a BIST already started runs to its end
   * - ``rst_n`` against a TAP request in flight
     - the ``clk`` side forgets the request and accepts a new one only after the TAP request has been seen low

Sticky status
-------------

.. list-table::
   :header-rows: 1

   * - field
     - width
     - counts (saturating, cleared by ``rst_n``)
   * - ``cfg_extra_beats``
     - 8
     - configuration packets with more than one beat
   * - ``cfg_limit_zero``
     - 8
     - configuration packets with an iteration limit of 0
   * - ``undecoded_count``
     - 8
     - codewords whose result is undecoded (status bit 20, TUSER bit 20 of the last beat, is 0)

``undecoded_count`` counts a codeword when the last beat of its result enters
the egress, that is, when a return register beside a partition holds it. The
count is one higher from the second ``clk`` cycle after that. The event is
taken inside the egress so that the count does not depend on
``m_axis_tready``. A result that back-pressure holds in the egress is
therefore already counted, and a read while traffic runs can include up to
two results that have not yet left at ``m_axis``. Configuration packets give
no result and are never counted. Every codeword packet gives one result, so a
packet with a framing error is counted when its result is undecoded. A
``rst_n`` clears the count together with every codeword in the block, so no
discarded codeword is counted. The counts stop at 255.

A read returns each count as it stood before or after any configuration
packet, and may be made at any time.

JTAG
----

The instruction register has 4 bits and captures ``0001``. Test-Logic-Reset
selects IDCODE.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - ``0001``
     - IDCODE
     - 32 bits, ``0x20DEC001`` (version 2, part ``0x0DEC``; the manufacturer field is assigned at chip integration). The version field (bits 31:28) is new in each metal revision of the part
   * - ``1000``
     - MBIST_CTRL
     - 1 bit; Update-DR sets the start request to the shifted value. The start is the request's rise as seen on the ``clk`` side
   * - ``1001``
     - MBIST_STATUS
     - 8 bits, read only (below)
   * - ``1010``
     - READ_SEL
     - 5 bits; Update-DR stores the index and toggles the read request
   * - ``1011``
     - READ_DATA
     - 137 bits, read only: the record that READ_SEL loaded
   * - ``1111`` and all others
     - BYPASS
     - 1 bit

.. list-table:: MBIST_STATUS
   :header-rows: 1

   * - bit
     - field
   * - 0
     - busy: BIST is draining traffic or running
   * - 1
     - done: BIST has ended since the last start (static until the next start)
   * - 2
     - fail: a macro failed
   * - 3
     - refused: the last start was refused
   * - 7:4
     - not tested: engine e was isolated at the start

A refused start sets done, refused and bits 7:4, and clears fail. Bits 7:2
are static while bit 1 is 1, and are read as qualified data.

READ_SEL indices 0 to 29 select a macro's BIST log, and index 31 selects the
sticky status. The ``clk`` side loads the record about 12 ``clk`` cycles after
it sees the read request toggle, and READ_DATA captures it. Allow at least
20 ``clk`` cycles and 2 ``tck`` cycles between Update-DR of READ_SEL and
Capture-DR of READ_DATA. A log read gives the log as it stood at one moment
of the read: a power-down or restore that would close or open the engines'
clamps during the read waits until it ends (at most 12 ``clk`` cycles). A log read that
starts while BIST runs (MBIST_STATUS busy, after the drain) gives 0, so read
the logs once done is 1. A BIST start can come at any time, and its launch
waits for a read in progress. A TAP reset sets READ_SEL and its read toggle
to 0, and the clk side takes a toggle that this clears as a read of index 0,
which changes only READ_DATA.

.. list-table:: READ_SEL index
   :header-rows: 1

   * - index
     - record
   * - 0 to 3
     - ingress FIFO macro 0 to 3 (entry bits 128m + 127 : 128m)
   * - 4, 5
     - egress FIFO macro, bits 63:0 and 127:64
   * - 6 + 6e + m
     - engine e, macro m: 0 x low, 1 x high, 2 y low, 3 y high, 4 f low, 5 f high
   * - 31
     - sticky status: bits 7:0 ``cfg_extra_beats``, bits 15:8 ``cfg_limit_zero``, bits 23:16 ``undecoded_count``, others 0

.. list-table:: READ_DATA for a BIST log
   :header-rows: 1

   * - bits
     - field
   * - 0
     - failed
   * - 8:1
     - first failing address (bits 7:1 for a 128-word macro, bit 8 then 0)
   * - 136:9
     - failing bits of that read, data bit j at bit 9 + j (64 bits for a 128 x 64 macro, the rest 0)

Partition ports
---------------

Every partition input is registered at the partition edge and every output
comes from a register there. The top registers the other side, so every path
between the levels is one flop-to-flop hop.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - side
     - function
   * - ``clk``
     - in
     - 1
     -
     - clock
   * - ``rst_n``
     - in
     - 1
     - west
     - engine reset from ``power_seq``, synchronous, active low
   * - ``ld_req``
     - out
     - 1
     - west
     - the engine asks for one codeword (level)
   * - ``ld_spec``
     - out
     - 1
     - west
     - with ``ld_req``: the request is speculative (the running decode may go on)
   * - ``ld_valid``, ``ld_last``
     - in
     - 1 each
     - west
     - load beat valid; last (64th) beat
   * - ``ld_hard``, ``ld_flag``
     - in
     - 128 each
     - west
     - hard bits and flags of one block column
   * - ``ld_tag``
     - in
     - 16
     - west
     - tag, stable on every beat of a load
   * - ``ld_frame_err``
     - in
     - 1
     - west
     - framing error, valid with ``ld_last``
   * - ``cfg_weight``
     - in
     - 6
     - west
     - bits 2:0 w[0], bits 5:3 w[1]
   * - ``cfg_threshold``
     - in
     - 75
     - west
     - T[k] at bits 5(k - 1) + 4 : 5(k - 1), k = 1 to 15
   * - ``cfg_iter_limit``
     - in
     - 4
     - west
     - iteration limit (0 taken as 1)
   * - ``ul_req``
     - out
     - 1
     - east
     - a finished codeword waits for a grant (level)
   * - ``ul_grant``
     - in
     - 1
     - east
     - one-cycle pulse: unload the oldest finished codeword
   * - ``ul_valid``, ``ul_last``
     - out
     - 1 each
     - east
     - unload beat valid; last (60th) beat
   * - ``ul_data``
     - out
     - 128
     - east
     - decoded bits of one block column
   * - ``ul_tag``
     - out
     - 16
     - east
     - tag, on every beat
   * - ``ul_status``
     - out
     - 8
     - east
     - status (as ``m_axis_tuser[23:16]``) on the last beat, 0 on the others
   * - ``st_idle``
     - out
     - 1
     - east
     - both slots free and no load in progress
   * - ``bist_en``
     - in
     - 1
     - north
     - BIST session: the column store's BIST muxes are selected
   * - ``bist_start``
     - in
     - 1
     - north
     - one-cycle pulse while ``bist_en`` is 1: start March C-
   * - ``bist_done``, ``bist_fail``
     - out
     - 1 each
     - north
     - BIST ended (static until the next start); some macro failed
   * - ``bist_sel``
     - in
     - 3
     - north
     - macro whose log drives ``bist_log``
   * - ``bist_log``
     - out
     - 72
     - north
     - bit 0 failed, bits 7:1 first failing address, bits 71:8 failing bits
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - south
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12 each
     - south, north
     - scan chains

Load handshake
~~~~~~~~~~~~~~

``ld_req`` rises when the engine asks for a codeword (below) and stays high
until the engine's edge register has taken the first load beat. It falls in
the cycle after the first beat was at the port. The top must not start a second load
on an engine until it has seen that engine's ``ld_req`` low and then high
again.

After ``ld_req`` is high in cycle n, the first beat (``ld_valid`` high) may
be at the port from cycle n + 3 on. The top sends exactly 64 beats, with
``ld_last`` on the 64th, in consecutive or gapped cycles. ``ld_tag`` and
``cfg_*`` are stable from the first beat to the last, and the engine keeps
the values of the first beat. ``ld_frame_err`` is taken with ``ld_last``.

When a decode will end at the limit with column 63 of its last iteration in
C0 in cycle E, the engine raises ``ld_req`` in cycle E - 3, provided the other
slot is free by then. A beat at the port in cycle m enters C0 in cycle m + 1.

Under an iteration limit above 3, with column 63 of iteration 3 in C0 in
cycle E, the engine raises ``ld_req`` and ``ld_spec`` in cycle E - 3 when the
other slot is free, before it knows whether the decode ends (a speculative
request). If the zero check in E + 4 ends the decode, ``ld_spec`` falls in
E + 5 and ``ld_req`` stays as after any zero-syndrome end. Otherwise both
fall in E + 5 unless the first beat has already been taken. The engine
takes every load that the top starts while ``ld_req`` is high, so a first
beat may reach the port up to E + 7. A load that cannot enter the decode
pipeline is held in the free slot and decoded after the running decode
(see :doc:`spec`, Speculative load). Nothing at the port shows whether a
load was held.

``ld_req`` is raised only with a free slot and only at these times: while
no decode or syndrome pass runs, from E - 3 of a decode that ends at the
limit, from E - 3 of iteration 3 under a limit above 3, and after a zero
check that ends a decode. ``ld_spec`` is high only with ``ld_req`` and only
in the iteration 3 window, until the zero check decides.

Unload handshake
~~~~~~~~~~~~~~~~

``ul_req`` is high while the engine has a finished codeword that has not been
granted. The top's grant is a one-cycle pulse on ``ul_grant``, in cycle g at
the earliest two cycles after ``ul_req`` was first high. The engine then
reads columns 0 to 59 in cycles g + 1 to g + 60, and ``ul_valid`` is high at
the port in cycles g + 3 to g + 62, with ``ul_last`` in cycle g + 62. The
engine lowers ``ul_req`` in the cycle after it took the grant, unless a second
finished codeword is waiting. The top ignores an engine's ``ul_req`` from its
grant until that packet's last beat has reached the top.

When a decode will end at the limit in cycle E, the engine raises ``ul_req``
in cycle E - 2, so that the unload can read its first column in cycle E + 1.
When a decode ends by a zero syndrome or after a load with k = 0, ``ul_req``
rises in the cycle after the registered zero check.

BIST handshake
~~~~~~~~~~~~~~

``top_mbist`` raises ``bist_en`` for the whole session and pulses
``bist_start`` once. The engine runs March C- on its six macros in lockstep,
raises ``bist_done`` at the end and keeps its logs static until the next
start. When ``bist_en`` falls the engine clears both slots and returns to
idle.

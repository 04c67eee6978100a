Outrigger-LDPC specification
============================

Outrigger-LDPC is the hard-decision LDPC decoder of an SSD controller. It
takes hard-read NAND codewords with a per-bit assist flag over AXI4-Stream,
corrects them with a gradient-descent bit-flipping algorithm and returns the
960 data bytes with a status word. The decoder is built in ASAP7 for a 1.2 GHz
clock (833 ps). Four identical engine partitions sit on the switchable
decoder rail ``VDD_DEC``. The always-on top on ``VDD`` buffers the ingress,
dispatches codewords, collects results and sequences the rail with the chip's
power controller.

The port and register view that a user or a testbench needs is in
:doc:`interface`. This document describes how the block works and why, and
derives its sizes and budgets.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - macros
   * - top
     - ``outrigger``
     - 1
     - 4 x ``fakeram_256x128`` (ingress FIFO), 2 x ``fakeregfile_128x64`` (egress FIFO)
   * - partition
     - ``ldpc_engine``
     - 4 (``u_engine0`` to ``u_engine3``)
     - 6 x ``fakeregfile_128x64`` (column store)

The partition is hardened once and placed four times. ``LANES``, the number
of bits of one block column that an engine processes per cycle, is 128. The
first synthesis sets it (see `Cell and area budget`_).

Code
----

The parity-check matrix H has 4 block rows and 64 block columns of 128 x 128
circulant permutation matrices. Block (r, c) is P^s with the shift
s[r][c] in 0 to 127, so bit i of block column c takes part in check
(i + s[r][c]) mod 128 of block row r. Every bit has column weight 4 and every
check has weight 64. A codeword has 8,192 bits. Block columns 0 to 59 carry
the 960 bytes of data, metadata and CRC (7,680 bits), and block columns 60 to
63 the parity.

The shift table is generated once by ``model/shift_table.py`` with a fixed
seed. It has girth at least 6, which means that no four shifts satisfy
s[r1][c1] - s[r2][c1] + s[r2][c2] - s[r1][c2] = 0 mod 128 for r1 != r2 and
c1 != c2. The script emits ``rtl/common/ldpc_pkg.sv``, which the RTL and the
model share.

Every block is a permutation, so each block row sums to the all-ones vector
and H has rank at most 509. The encoder in the model solves the parity
columns over GF(2) and sets the bits of the dependent parity positions to 0.

Algorithm
---------

Each bit holds its current value x, its hard read y and its flag f. The flag
is 1 where an assist read at a shifted threshold disagreed with the hard
read, so the read of that bit is weak. For bit i of a column, u_i (0 to 4) is
the number of its unsatisfied checks. The score is::

    score_i = 2 u_i + (x_i != y_i ? +w[f_i] : -w[f_i])

and the bit flips when score_i >= T[k], the threshold of iteration k. This is
the hard-decision form of the gradient-descent bit-flipping inversion
function, in which w weights the channel term: leaving an agreeing read costs
w, and returning to the read gains w.

The configuration holds w[0] and w[1] (3 bits each, unsigned), T[1] to T[15]
(5 bits each, two's complement) and the iteration limit (4 bits, 1 to 15).
The reset values form a working default schedule. They are set in
``ldpc_pkg.sv`` by the model's generator, from decoding runs of the model on
the retry channel of ``model/channel.py``.

Decoding schedule
-----------------

Decoding is column-serial. An engine processes one block column in each slot
(one clock cycle), 64 slots per iteration. The syndrome (4 x 128 bits) is
kept in flops and updated incrementally after each column.

The pipeline has four stages, C0 to C3. A column enters C0 in its slot.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - C0
     - read address of column c on the x, y and f read ports; shifts s[0..3][c] from the shift ROM
   * - C1
     - macro data out; each syndrome slice r rotated by s[r][c]; per lane the count u and the threshold
       on u selected by (x != y, f) from four values that the control precomputes for the iteration; registered
   * - C2
     - compare in every lane, giving the flip vector; the flip vector rotated back by each s[r][c]; registered
   * - C3
     - each syndrome slice XORs its rotated flip vector; x XOR flip is written to the x array
       (the zero check of the new syndrome is also computed here)

The syndrome that column c reads in C1 holds the updates of every column that
entered C0 three or more slots earlier. A column is therefore scored without
the flips of the two columns ahead of it in the pipeline, across column,
iteration and codeword boundaries alike. The reference model reproduces this
exactly.

Three rules make the result independent of when an iteration starts:

* Columns 0 and 1 of iteration 1 are scored but never flip. The last two
  load columns reach the syndrome after these columns have read it, and the
  decode can start later when an unload is waiting.
* Columns 0 and 1 of iteration 2 are scored but never flip, whether or not
  iteration 2 waited. Iteration 2 may wait for the other slot's unload (see
  `Slot rules`_), and without this rule a waiting iteration 2 would see the
  flips of columns 62 and 63 that a prompt one misses. Column 2 sees the same
  syndrome in both cases.
* Columns 0 and 1 of iteration 4 are scored but never flip, for the same
  reason. After a refused speculative load (see `Speculative load`_),
  iteration 4 goes on at column 2 two slots late, and only when a codeword
  was queued. Columns 0 and 1 change neither x nor the syndrome, so they
  are not issued again, and column 2 sees the whole of iteration 3 and
  nothing of iteration 4 in both cases.

Iterations 3 and 5 on follow the iteration before with no gap, so their
columns 0 and 1 are scored normally against a syndrome that lacks the flips
of columns 62 and 63 of the iteration before. The cost of the iteration 4
rule in frame errors is given in `Speculative load`_.

Iteration 1 reads x from the y array, because the two are equal after the
load. This frees the x read port for the unload during the load and
iteration 1.

Termination
~~~~~~~~~~~

The zero check is made on the syndrome after the update of column 63 of each
iteration (and after the last column of a load or of a syndrome pass, for
k = 0). It is computed in C3 of
column 63 and registered, so it acts four cycles after column 63 entered C0.
By then columns 0, 1 and 2 of the next iteration are in C3, C2 and C1 (and
column 3 in C0), or load columns of a speculative load after iteration 3.

* A zero syndrome ends the decode with the decoded flag set and the iteration
  count k equal to the iteration just finished. The decode columns in flight
  are cancelled: they write no x and do not update the syndrome.
* At the iteration limit the decode ends after column 63 whatever the zero
  check says, and its result gives the decoded flag. No column of a further
  iteration is issued, so the end slot is known one iteration ahead.
* A codeword whose syndrome is zero after the load needs no iteration (k = 0).
  It waits for its unload like any other result.

An iteration limit of 0 is taken as 1.

Engine phases
-------------

An engine alternates LOAD and DECODE on one datapath, and runs UNLOAD beside
them on the x read port.

LOAD
    The 64 columns of a codeword arrive from the top, one per cycle when
    ``ld_valid`` is high (gaps are allowed). Every load column writes its
    hard bits and flags into y and f of the free slot in C0, straight from
    the partition's edge registers. A load column that takes C0 also passes
    through the same four stages as a decode column. Its hard bits go through the reverse rotators in C2, and in C3
    it updates the syndrome and writes x = y. The first load column of a
    codeword replaces the syndrome instead of XORing into it, so a failed
    codeword leaves no residue. Its update lands at least one cycle after
    the last update of the previous decode, so no bubble is needed between
    them.

DECODE
    Iteration 1 starts in the slot after the last load column. Iterations run
    back to back, except that iteration 2 waits for the other slot's unload
    (see `Slot rules`_) and iteration 4 restarts after a refused speculative
    load.

UNLOAD
    After a ``ul_grant``, the engine reads columns 0 to 59 of the oldest
    finished slot from the x array in 60 consecutive cycles and sends them on
    ``ul_data``. The status word goes with the last beat.

A load that arrives while a decode runs and cannot take C0 is held: its
columns write only y and f. When the decode ends and the held load is
complete, the engine runs a syndrome pass over the held slot, 64 columns
that read y and pass it through C1 to C3 exactly as load columns do
(syndrome replaced by column 0, x = y written). The held codeword's decode
then starts in the slot after the pass's last column, as after a load.

Speculative load
~~~~~~~~~~~~~~~~

Let E be the slot in which column 63 of iteration 3 enters C0, under an
iteration limit above 3. The zero check of that iteration acts in E + 4
(see `Termination`_). So that a codeword that converges in iteration 3 costs
no slot, the engine asks for the next codeword ahead, as it does before a
decode that ends at the limit.

* When column 59 of iteration 3 enters C0 (slot E - 4) and the other slot is
  free, the engine raises ``ld_req`` in E - 3, so that a queued codeword's
  first load column enters C0 in E + 1.
* A load whose first column enters C0 in E + 1 to E + 3 is speculative. Its
  columns take C0, and the decode issues no column in a cycle in which a
  load column holds C0. Decode columns of iteration 4 that were issued in
  E + 1 to E + 3 before it stay in flight.
* In E + 4 the zero check decides. With a zero syndrome the decode ends with
  k = 3, the decode columns in flight are cancelled as always, and the
  speculative load goes on as an ordinary load. Its first column, in C3 at
  the earliest in E + 4, replaces the syndrome in that cycle.
* With a non-zero syndrome the load is refused. Every column in C0 to C3 in
  E + 4, load and decode alike, is cancelled (no syndrome update, no x
  write), iteration 4 goes on at column 2 in E + 5, and the load's
  remaining columns arrive as a held load. Its y and f writes were made in
  C0 and are kept, so the held codeword is complete in its slot.
* A load whose first column enters C0 in E + 4 is ordinary when the zero
  check ends the decode in that cycle, and held otherwise. A load whose
  first column enters C0 later while the decode runs is held from its first
  column. This happens when the top answers a request late, at the latest
  with the first beat at the port in E + 7.

The refused load costs the running decode two slots in iteration 4, and
the held codeword waits for the end of that decode and its own syndrome
pass. The engine marks a request made before it knows whether the decode
ends with ``ld_spec``, and the top assigns a codeword to an engine that
holds no codeword first, then to a firm request, and to a speculative one
last (see `Dispatch`_). A codeword therefore meets a speculative engine only
when no other engine asks for one. A held codeword can wait for
iterations 4 to L of the running decode and for its own pass, 514 slots from
E + 1 at L = 10, while another engine may become free. That is the cost of
holding in the partition instead of returning the codeword to the top.

The alternative considered was to return a refused codeword to the top:
the ingress FIFO would keep a codeword's entries until the engine confirmed
it, and the read pointer, the descriptor FIFO and the busy count would be
rewound on a refusal. It avoids the syndrome pass and the wait, but needs a
confirming signal from each partition through the clamps, a rewindable
FIFO read side, and an undo of any configuration packet that was applied
behind the refused codeword. Holding costs in the partition only the control of the
syndrome pass, because y and f are now written in C0 from the edge
registers (which removes the 128-bit flag registers of C1, C2 and C3), and
it changes nothing at the top except the dispatch order and one more clamped
output per partition.

Columns 0 and 1 of iteration 4 never flip (see `Decoding schedule`_). On the
model's flagged retry channel at an iteration limit of 10, this rule
changes the frame errors and the mean iteration count as follows
(``model/schedule.py --count 10000 --limit 10 --raw-error-rate R
--no-flip-iterations 1,2`` against ``1,2,4``, seed 7301, the reset
schedule otherwise):

.. list-table::
   :header-rows: 1

   * - raw error rate
     - frame errors, iterations 1 and 2 only
     - frame errors, iterations 1, 2 and 4
     - mean k, 1 and 2 only
     - mean k, 1, 2 and 4
   * - 0.002 (the workload)
     - 23
     - 21
     - 2.30
     - 2.30
   * - 0.004
     - 281
     - 283
     - 4.30
     - 4.40
   * - 0.006
     - 4,488
     - 4,546
     - 8.33
     - 8.37
   * - 0.008
     - 9,401
     - 9,427
     - 9.90
     - 9.91

At the workload the difference is within the noise of 10,000 codewords.
At a raw error rate of 0.004 the frame errors do not change measurably, but
about 700 codewords move from k = 4 to a later iteration and the mean
iteration count rises by 0.1. At 0.006 the frame errors rise by 1.3%.

Slot rules
~~~~~~~~~~

The column store holds two codewords, in slot A (addresses 0 to 63) and slot B
(64 to 127).

* A slot is free only when its unload has finished. A load goes only into a
  free slot.
* Iteration 2 of a codeword starts only when the other slot holds no
  codeword waiting for or in its unload, because both use the x read port.
* Unloads leave in decode order, which is load order, also for a held
  codeword.
* Tag, configuration, framing error, iteration count and decoded flag are
  kept per slot. They are written by the load and by the end of the decode,
  and every pipeline stage carries its slot bit, so nothing of one codeword
  is overwritten by the next.

Request timing
~~~~~~~~~~~~~~

The engine asks for work with two level requests, ``ld_req`` and ``ul_req``,
whose exact timing is in :doc:`interface`. When a decode will end at the
limit, the end slot E (column 63 of the last iteration in C0) is known an
iteration ahead. The engine then raises ``ld_req`` three cycles before E, so
that with the top's fixed dispatch latency the first load column enters C0 in
slot E + 1. It raises ``ul_req`` two cycles before E, so that with the top's
grant latency the unload reads its first column in slot E + 1. Under a limit
above 3 it also raises ``ld_req`` with ``ld_spec`` three cycles before the
end of iteration 3 (see `Speculative load`_), and lowers both in E + 5 if
the load was not taken and the decode goes on. While a decode or a syndrome
pass runs, ``ld_req`` rises only in these two windows and after a zero
check that ends the decode, so a load never arrives during a pass or during
iterations 1 and 2. When a decode ends by a zero syndrome, the
requests that are not yet high rise after the zero check. A request is
raised only when its condition holds: a free slot for ``ld_req``, and a
finished codeword not yet granted for ``ul_req``.

Column store
------------

Each of the arrays x (current bits), y (hard read) and f (flags) is 128 bits
wide, made of two ``fakeregfile_128x64`` macros behind ``sram_2p_128x64``
wrappers, bits 63:0 in the low macro and bits 127:64 in the high one. The
address is slot x 64 + column. Each macro has one read port and one write
port on the same clock. Read data appears in the cycle after the read
address. The design never reads and writes one address in the same cycle.

Top
---

Ingress
~~~~~~~

``axis_ingress`` receives packets on ``s_axis``. The first beat of a packet
gives its type (``s_axis_tuser[16]``: 0 codeword, 1 configuration) and tag
(``s_axis_tuser[15:0]``). TUSER of later beats is ignored.

The data FIFO is four single-port ``fakeram_256x128`` macros behind
``sram_1p_256x128`` wrappers, forming 256 entries of 512 bits. An entry holds
the hard and flag halves of two consecutive beats. The macros are written
only in even cycles and read only in odd cycles of a free-running parity
bit, so one single port serves line rate in both directions. The two beats of an
entry are written together. When a packet starts so that an entry is
complete in a read cycle, the entry waits one cycle in a pending register and
every later entry of the packet is written a cycle late, so no beat is
refused for the phase. A packet always
ends on a whole entry, so a packet with an odd number of beats is padded at
TLAST, which costs one cycle of back-pressure for each one-beat configuration
packet. The data FIFO holds eight codewords when no configuration packet is
queued.

The descriptor FIFO, 16 entries in flops, holds each packet's type, tag,
length and framing error. Type and tag are written at the first beat, so that
dispatch can start a codeword while it is still arriving. Length and framing
error are written when the packet is complete. ``s_axis_tready`` is low when
either FIFO is full.

Framing
    Every codeword packet gives exactly one output packet with its tag. A
    codeword packet whose TLAST comes before beat 63 is filled with hard 0
    and flag 1 up to 64 beats, and beats after beat 63 are dropped up to
    TLAST. Either case sets the framing-error status bit of that packet. The
    ingress holds ``s_axis_tready`` low while it writes the fill. A
    configuration packet is one beat, and extra beats up to TLAST are dropped
    and counted in the sticky status.

Dispatch
~~~~~~~~

``dispatch`` serves the FIFO head in stream order. A configuration packet at
the head updates ``config_regs``. A codeword at the head is assigned to the
requesting engine that is not isolated, in this order: the lowest-numbered
engine that holds no codeword (its busy count is 0), then the
lowest-numbered engine whose request is firm, and only then the
lowest-numbered engine whose request is speculative (``ld_spec``). Its
entries are streamed to the engine as they arrive in the FIFO. The
configuration path from the FIFO head to the partition edge has no more
register stages than the load path, so every codeword decodes with the
configuration that preceded it in the stream.

The first entry of the head packet is read ahead into a 512-bit entry
register beside the macros, and every load beat and configuration word is
sent from that register, so that no macro output drives a path across the
die. A configuration packet is applied from the register two cycles after its
read. A codeword can be assigned in the cycle after its first entry is read,
and the first beat leaves in the cycle after the assignment.

The dispatch latency is fixed. When the head codeword's first entry is in the
FIFO, the first load beat reaches the partition port three cycles after the
``ld_req`` that it answers, or four when the FIFO read parity is wrong. In
steady operation the parity is always right, because load columns reach the
engine with the parity of their column number and every engine period is an
even number of cycles.

A busy count per engine is kept in the top. It rises when a codeword is
assigned and falls when the engine's last unload beat of a packet reaches the
egress. Power-down and the BIST start wait for these counts, not for the
engines' ``st_idle``, because a load on its way to an engine is not yet seen
there.

Egress
~~~~~~

Every engine output passes an ``iso_clamp`` AND gate and a return register in
the top, beside its partition. The arbiter grants one engine at a time, and
only when the egress FIFO has room for a whole packet of 60 beats, so an
unload never stalls mid-packet. It counts the beats of each grant and passes
the next grant, with its room reserved, early enough that the next packet
follows the last beat of the current one with no idle cycle. Requests are
served in the order in which they were first seen, the lowest engine first
among requests seen in the same cycle, so results leave in completion order.

The egress FIFO is two ``fakeregfile_128x64`` macros (128 entries of 128 bits,
two packets). When it is empty the first beat bypasses the macros. The
AXI4-Stream master keeps TVALID and its data stable until TREADY.

The egress counts undecoded results in ``undecoded_count``, a saturating
8-bit count in the sticky status (READ_SEL index 31, bits 23:16), cleared by
``rst_n``. A codeword is counted when the last beat of its result, with
status bit 20 at 0, enters a return register. A register after the return
registers holds that event for one cycle, and the count takes it in the next
cycle. The count is taken there, not at the ``m_axis`` handshake, so that it
does not load ``m_axis_tready``, the output with the least margin, and so that
it can be added in metal to a block whose return registers already exist.
The count therefore includes results that back-pressure still holds in the
egress, at most two packets. The interface document (Sticky status) gives
the rules for configuration packets, framing errors and resets.

Power sequencing
----------------

``power_seq`` owns ``iso_en`` and the engine reset ``eng_rst``. The clamp
control is ``iso_en`` AND NOT ``scan_mode``, so that scan data in the
``power_seq`` flops cannot clamp the partitions' scan outputs during shift.

.. list-table::
   :header-rows: 1

   * - state
     - ``iso_en``
     - ``eng_rst``
     - ``pmc_down_ack``
     - leaves when
   * - ``OFF``
     - 1
     - 1
     - 1
     - ``pmc_rail_ok`` is 1 and ``pmc_down_req`` is 0, and no BIST runs: to ``WAKE``
   * - ``WAKE``
     - 1
     - 1
     - 1
     - 16 cycles have passed: to ``RELEASE``
   * - ``RELEASE``
     - 1
     - 0
     - 1
     - 4 cycles have passed and no record read is in progress: to ``ON``
   * - ``ON``
     - 0
     - 0
     - 0
     - ``pmc_down_req`` is 1: to ``DRAIN``
   * - ``DRAIN``
     - 0
     - 0
     - 0
     - ``pmc_down_req`` is 0: to ``ON``; a BIST start: to ``ON``, and the power-down restarts when BIST
       has ended; every busy count is 0 and no record read is in progress: to ``ISOLATE``
   * - ``ISOLATE``
     - 1
     - 0
     - 0
     - after 2 cycles: to ``SLEEP`` (to ``RELEASE`` if ``pmc_down_req`` is 0)
   * - ``SLEEP``
     - 1
     - 1
     - 0
     - after 16 cycles: to ``OFF`` (to ``WAKE`` if ``pmc_down_req`` is 0)

In ``DRAIN`` dispatch assigns no new codeword. The engines finish their
codewords and unload them. Ingress keeps accepting into the FIFO and
back-pressures when the FIFO is full, and the FIFO contents are kept while
the rail is off. Withdrawing ``pmc_down_req`` before ``pmc_down_ack`` rises
cancels the power-down, through the restore steps where the engines were
already isolated. The clamps neither close nor open while the TAP's record
read takes an engine's log through them, so a read in progress (12 cycles)
holds ``DRAIN`` and ``RELEASE`` until it ends.

``power_seq`` resets into ``OFF``. A boot therefore runs a restore, and
``rst_n`` pulsed while the engines are off leaves the handshake consistent and
every engine output clamped. While ``iso_en`` is high, ``power_seq`` and
``dispatch`` ignore the engines' outputs and count the engines as idle.
``pmc_down_ack`` and ``pmc_idle`` are held at 0 while ``scan_mode`` is high,
so that shifting cannot signal the power controller.

The UPF (``upf/outrigger.upf``) has the domains PD_TOP (``VDD``) and PD_ENGINE
(``VDD_DEC``, the four partitions). Its isolation strategy covers every
PD_ENGINE output with clamp 0, located in PD_TOP and implemented by the
``iso_clamp`` cells already in the RTL. Both rails are at the same voltage,
so no level shifter is needed.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period by mode
   * - ``clk``
     - port ``clk``
     - 833 ps in ``func``, ``engines_off`` and ``mbist``; 10 ns in ``scan_shift``
   * - ``tck``
     - port ``tck``
     - 20 ns in ``func``, ``engines_off`` and ``mbist``; 10 ns in ``scan_shift``

``clk`` and ``tck`` are asynchronous. Control from the TAP crosses to ``clk``
by a request and acknowledge through ``sync_2ff`` synchronizers. BIST logs and
status are held static after they are captured and are read from ``tck`` as
qualified data.

Resets
~~~~~~

Scan flops in ASAP7 have no reset pin, so every reset acts synchronously
after its synchronizer. The TAP's synchronizer is the one exception: its two
flops have an asynchronous set and clear, so ``trst_n`` asserts the TAP's
reset at once, with or without ``tck``, and the reset is released on the
second rising edge of ``tck`` after the pin rises.

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets alone
     - minimum length
   * - ``rst_n`` (pin, asynchronous, ``reset_sync`` of two stages)
     - every ``clk`` register of the top: FIFOs emptied, codewords in the
       block discarded, configuration to its defaults, sticky status cleared,
       BIST state cleared; ``power_seq`` to ``OFF``, which resets and isolates
       the engines. The TAP is not reset. Outputs go to their idle values two
       cycles after the pin falls, even mid-packet
     - 8 ``clk`` cycles
   * - ``trst_n`` (pin, asynchronous, synchronized to ``tck`` and to ``clk``)
     - the TAP to Test-Logic-Reset, its instruction to IDCODE and its
       requests to 0. A BIST that runs continues. While the ``clk`` copy of
       ``trst_n`` is low, the ``clk`` side ignores every TAP request, and
       after it rises a request is accepted only once it has been seen low,
       so that a TAP left in a random state without ``tck`` starts nothing
     - 4 ``tck`` cycles, or any length with ``tck`` stopped
   * - engine reset (``power_seq``)
     - the engine: both slots free, requests and outputs at 0, BIST state
       cleared
     - 16 ``clk`` cycles (held by ``power_seq``)

No port accepts a transfer while the logic behind it is in reset. When
``rst_n`` falls in cycle n and rises in cycle m (cycles numbered as in
:doc:`interface`), ``s_axis_tready`` and ``m_axis_tvalid`` are 0 in cycles
n + 2 to m + 2, and a beat can be taken from cycle m + 3.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - settings
   * - ``func``
     - ``scan_mode`` 0, ``scan_en`` 0; both clocks at their functional periods
   * - ``engines_off``
     - as ``func``, with the isolation on by case analysis; partitions not timed through the clamps
   * - ``scan_shift``
     - ``scan_mode`` 1, ``scan_en`` 1; both clocks at 10 ns
   * - ``mbist``
     - as ``func``, with the BIST muxes of every macro selected

The partition has ``func``, ``scan_shift`` and ``mbist``.

Test
----

Scan
~~~~

Every flop is a scan flop but the two flops of the TAP's reset synchronizer,
which no scan flop of the kit can replace, because they must hold the reset
without a clock edge. ``trst_n`` is a port, so a tester sets them directly. Each partition has 12 chains on ``clk``. The top
has 20 chains on ``clk`` (the parameter ``TOP_CHAINS``), one chain of the TAP's
flops on ``tck``, and passes the 48 partition chains through, so the top's
``scan_in`` and ``scan_out`` are 69 bits wide. The counts come from synthesis
with about 15% of room: the partition has 4,216 flops (351 a chain) and the
top 6,662 on ``clk`` (333 a chain). No chain holds more than 400 flops or crosses a clock. The
chains are stitched by location after the first global placement, and the
RTL ties the scan outputs low. Clock gates take ``scan_en`` on their test
enable.

Memory BIST
~~~~~~~~~~~

BIST is an offline test started from the TAP. Each controller (``top_mbist``
for the six top macros, ``eng_mbist`` in each engine) runs March C- on its
macros in lockstep at ``clk`` speed::

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

and logs, for each macro, whether it failed, the first failing address and
the failing bits of that first read.

The start is accepted only from a stopped state. On a start request the
ingress takes the packet in progress up to its TLAST and then holds
``s_axis_tready`` low. Dispatch goes on until the ingress FIFO, the engines and
the egress are empty. BIST then runs on every macro of every engine that is
not isolated, and the isolated engines are reported as not tested. A start
request while the engines are isolated and codewords are queued is refused
and reported, because the queued codewords could not drain.
``power_seq`` holds its state while BIST runs (``DRAIN`` returns to ``ON``,
see `Power sequencing`_), so ``pmc_down_ack`` keeps its value (1 when BIST
started in ``OFF``, ``WAKE`` or ``RELEASE``). BIST destroys the macro
contents, so the FIFO pointers, the descriptors and the engine slots are
cleared when it ends, before traffic resumes.

The logs stay static from the end of a run to the launch of the next one,
which clears them. Each log holds still for a record read: the clamps wait
for a read in progress (see `Power sequencing`_), the launch waits for it
too, and a log read that starts while BIST runs gives 0.

Budgets
-------

Throughput
~~~~~~~~~~

An engine uses 64 (k + 1) slots per codeword: 64 to load and 64 for each
iteration. At the iteration limit of 3 that is 256 slots, so four engines
deliver one codeword every 256 / 4 = 64 cycles, which equals the 64 beats of
one codeword at the ingress. No phase change may cost a slot, so the load
requests and unload requests are raised ahead of a decode that ends at the
limit. The egress must carry 60 beats in every 64 cycles across engine
handovers, so the arbiter passes grants early.

The figure holds at every limit of 3 or more for codewords that converge
in iteration 3. At the limit of 3 every decode ends at a slot known in
advance. Above it, the speculative load (see `Speculative load`_) places the
next codeword's first load column in the slot after column 63 of iteration
3, and the zero check confirms it four slots later. A codeword that
converges in another iteration ends by the zero check with the load request
after it, and costs about eight slots more than 64 (k + 1), except in
iteration 3.

Latency
~~~~~~~

The bound is 64k + 20 cycles from the last input beat to the first output
beat of a well-formed codeword that decodes in k iterations, without
contention. With ``LANES`` = 128 it divides as follows.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - last input beat at the port to the last load column in C0
     - at most 8
   * - decode, column 0 of iteration 1 to column 63 of iteration k in C0
     - 64k
   * - last update and zero check
     - 4
   * - unload request and grant, first read, return to ``m_axis``
     - at most 8
   * - total overhead
     - at most 20 of 20

At the limit the unload request is raised ahead, so the overhead there is
about 12 cycles. "Without contention" means that the block holds at most
four codewords, counted from the first input beat to the last output beat,
and no other result is waiting for or leaving on ``m_axis`` when its result
is ready, with ``m_axis_tready`` high. A codeword at the FIFO head then
finds an engine whose busy count is 0, and that engine requests, so no
codeword is assigned speculatively, none is held and no iteration 4 goes on
late. With more codewords in the block, a codeword that needs four or more
iterations can take two cycles more (64k + 22) when a later codeword was
assigned to its engine and refused.

Syndrome loop
~~~~~~~~~~~~~

The loop from a column's read to its updated syndrome is four cycles, C0 to
C3, which is the specification's bound. C1 and C2 each hold a full 7-stage
rotator. C1 also holds the 4-input count and the threshold select, and C2 a
3-bit compare. If placed timing needs it, the last stages of the reverse
rotators move into C3, which holds only an XOR and the zero check. The loop
stays four cycles either way.

Cell and area budget
~~~~~~~~~~~~~~~~~~~~

The partition holds the syndrome (512 flops), the C1 to C3 pipeline, the edge
registers, the slot and BIST state, 8 x 128 x 7 rotator muxes (7,168) and 128
scorers. The rotator selects are copied four times, one copy a quarter of
the lanes, to keep their fan-out off the loop's worst paths. The first
synthesis at ``LANES`` = 128 gave 19,661 cells (3,990 registers). The RTL
with the speculative load synthesizes to 20,035 cells (3,843 registers,
2,858 um2 of cells and 1,685 um2 of macros), below the first estimate of
25,000 even with ``LANES`` at its maximum, so the partition's planned size is
the synthesized one. The top's own logic synthesizes to 22,588 cells (run 15), above
the first estimate of 16,000, because of the clamps, the ingress descriptor
FIFO, the six BIST logs and the per-partition copies of the reset, the clamp
control and the configuration.

The tables give the cells by unit (``make unit-counts``, which synthesizes
each level once more with the module borders kept only to count them, on
the RTL of the speculative load). The borders cost about 3% at the
partition, so the totals are above those of the flat synthesis. Macros
count as one cell each, in their wrappers.

.. list-table:: Partition ``ldpc_engine``
   :header-rows: 1

   * - unit
     - instances
     - cells
     - registers
   * - ``rotator`` (4 forward, 4 reverse)
     - 8
     - 7,689
     - 0
   * - partition's own logic (edge registers, C1 to C3 data registers, unload register, selects)
     - 1
     - 4,001
     - 1,375
   * - ``scorer``
     - 128
     - 3,036
     - 896
   * - ``eng_mbist``
     - 1
     - 1,958
     - 528
   * - ``syndrome``
     - 1
     - 1,821
     - 513
   * - ``eng_ctrl``
     - 1
     - 1,099
     - 419
   * - ``sram_2p_128x64`` and ``col_store``
     - 6 and 1
     - 711
     - 0
   * - ``shift_rom``
     - 1
     - 379
     - 112
   * - ``clock_gate``
     - 8
     - 9
     - 0
   * - total
     -
     - 20,703
     - 3,843

.. list-table:: Top ``outrigger``, own logic
   :header-rows: 1

   * - unit
     - instances
     - cells
     - registers
   * - ``axis_ingress``
     - 1
     - 4,794
     - 1,419
   * - ``dispatch``
     - 1
     - 4,244
     - 1,657
   * - ``march_log``
     - 6
     - 3,581
     - 1,384
   * - ``egress``
     - 1
     - 2,630
     - 1,094
   * - top's own logic (reset, clamp control and configuration copies)
     - 1
     - 1,865
     - 4
   * - ``top_mbist`` and ``march_seq``
     - 1 and 2
     - 1,522
     - 415
   * - ``iso_clamp``
     - 8
     - 996
     - 0
   * - ``sram_1p_256x128`` and ``sram_2p_128x64``
     - 4 and 2
     - 1,030
     - 0
   * - ``config_regs``
     - 1
     - 803
     - 349
   * - ``jtag_tap``
     - 1
     - 663
     - 157
   * - ``engine_edge``
     - 4
     - 332
     - 316
   * - ``power_seq``, ``sync_2ff``, ``reset_sync``
     - 1, 6 and 3
     - 119
     - 42
   * - total
     - 
     - 22,579
     - 6,837

The block as a whole is then about 4 x 20,000 + 22,600 = 102,600 cells from
synthesis. The planned sizes of the partition (25,000) and of the top's own
logic (16,000) are replaced by these counts. Layout adds buffers and the
clock trees, and the sign-off counts 104,515 cells over both levels in
run 13, the last routed run before the speculative load.

Floorplan
---------

Partition
~~~~~~~~~

The partition is near-square at 46% utilization on M1 to M6. The pipeline
flows west to east and the lanes run south to north in bit order. Each macro
pair is stacked, bits 63:0 south, 67.2 um tall. The y pair and the f pair
stand side by side near the west edge, where the load arrives, with a
pin-access channel between them because their pins face west on M4 inside an
M1 to M4 blockage. The x pair stands near the east edge, where the unload
leaves. Rotators, scorers and the syndrome fill the middle. Ingress pins are
on the west edge, egress pins on the east, test pins on the north and south.
The power pins are M6 stripes.

Top
~~~

The top is tall, about 190 x 480 um, with the four partitions stacked in one
column, all R0, with channels of at most 12 um. The ingress FIFO macros stand
in a column on the west side with the per-engine load registers beside each
partition. The clamps and return registers stand east of each partition,
with the egress FIFO macros at mid-height and the AXI4-Stream master. The TAP,
``power_seq``, ``config_regs`` and ``top_mbist`` are placed north. Signals
use M1 to M7, and M8 and M9 carry both rails. The bumps are at 50 um pitch.
The die width gives one bump column over the west region, two over the
partition column (``VDD_DEC`` and ``VSS``) and one over the east region
(``VDD`` and ``VSS``).

Clocking
~~~~~~~~

The clock enters on the north edge and runs a trunk down the channel west of
the partitions. The top's registers are balanced as one group to the
partition's clock insertion delay, which the partition states as a target in
its abstract. Port budgets count from the mean clock arrival at the top's
registers, so the common insertion cancels, and the port registers must lie
within 5% of the period (or 30 ps) of that mean.

IR drop
~~~~~~~

The requirement of 3% per rail at 1.25 times peak is 2.4% at peak, because
static drop scales with current. The limits are set at peak and share the
2.4% as 0.6% in the partition, from its M6 pins, and 1.8% at the top, from
the bumps to the partition pins and the top's cells. Peak is four engines on
flagged retry codewords at full ingress. The macros are taken at 1.5 mW per
128 x 64 and 2.5 mW per 256 x 128 (estimates).

The power and the IR drop are measured over the workload's peak window, from
the first cycle in which all four engines decode to the last input beat. The
testbench prints the start and end of the window as ``peak_start_ns`` and
``peak_end_ns``, and the sign-off configuration takes them as its power
window.

Reference model
===============

The reference model in ``model/`` is a Python description of Outrigger-LDPC
that the RTL must match bit for bit. It draws the shift table, encodes
codewords, passes them through a retry read channel and decodes them slot by
slot as the engine does. A stream model of the top turns ingress packets into
output packets, and a generator writes the testbench vectors into
``tests/cases/`` from it. The model needs Python 3 and NumPy, and its tests
need pytest.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``shift_table.py``
     - the seeded draw of s[r][c], the girth check and the GF(2) rank check
   * - ``code.py``
     - H and the syndrome
   * - ``encoder.py``
     - the systematic encoder
   * - ``channel.py``
     - the retry read channel and its workload setting
   * - ``config.py``
     - the configuration fields, their reset values and the configuration beat
   * - ``engine.py``
     - the slot-accurate decoder of one engine
   * - ``top.py``
     - framing, configuration in stream order and output packets
   * - ``hexio.py``
     - the reader and writer of the vector files
   * - ``gen_package.py``
     - writes ``rtl/common/ldpc_pkg.sv``
   * - ``gen_vectors.py``
     - writes the cases in ``tests/cases/``
   * - ``schedule.py``
     - decodes workload codewords with a schedule and reports the success rate

Running the model
-----------------

Run every command from the root of the checkout.

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``python3 model/gen_package.py``
     - rewrites ``rtl/common/ldpc_pkg.sv``
   * - ``python3 model/gen_vectors.py [CASE ...]``
     - rewrites ``CASE.in.hex``, ``CASE.exp.hex`` and ``CASE.txt`` of every case, or of the named ones
   * - ``python3 -m pytest tests/test_model.py``
     - runs the model's tests (about 20 s)
   * - ``python3 model/schedule.py``
     - decodes 300 workload codewords at the reset values
   * - ``python3 model/schedule.py --schedule 2,0,5,4,4 --limit 3``
     - the same with another schedule and limit (``--raw-error-rate`` changes the channel)
   * - ``python3 model/schedule.py --search --count 32``
     - grid search over w[0], w[1], T[1], T[2] and a flat T[3] to T[15] (a few minutes on 4 workers)

The package and the vectors are generated files. Edit the generators and run
them again, and never edit their output by hand. After a change of the reset
values in ``config.py`` you must run both generators, because every case
starts from the reset values. ``make vectors`` runs the vector generator. The tests check that
the package and every case are current.

Shift table
-----------

``shift_table.py`` draws the table from a NumPy generator seeded with
20261223. It builds the table column by column and keeps the difference
s[r1][c] - s[r2][c] of every pair of block rows unique across columns, which
is the girth condition of the specification (Code). A complete table is then
kept only if the parity part (block columns 60 to 63) has the same GF(2) rank
as the whole H, so that every data word has a parity solution. The first two
draws fail the rank condition and the third is kept, with rank 509 for both.
``python3 model/shift_table.py`` prints the draw and the table.

The encoder solves the parity over GF(2). The three dependent parity
positions are bits 127 of block columns 61, 62 and 63, and they are always 0.

Retry channel
-------------

Each bit of the hard read y is wrong with probability ``raw_error_rate``,
independently of the others. The flag f is 1 with probability
``flag_on_error`` at a wrong bit and ``flag_on_correct`` at a right one. The
workload setting ``channel.WORKLOAD`` stands for flagged retry codewords.

.. list-table::
   :header-rows: 1

   * - parameter
     - workload value
   * - ``raw_error_rate``
     - 0.002 (about 16 wrong bits in a codeword)
   * - ``flag_on_error``
     - 0.85
   * - ``flag_on_correct``
     - 0.01 (about 82 flagged right bits)

The channel is a model of independent bit errors. It was not fitted to NAND
read data, so the figures below hold for this channel only.

Decoder
-------

``engine.decode(hard, flag, config)`` returns x, the iteration count k and the
decoded flag. It follows the algorithm and the decoding schedule of the
specification exactly, and its result depends only on the hard read, the flags
and the configuration.

* x starts equal to y, and the syndrome is computed from y.
* Columns are scored in one stream, column 0 to 63 of iteration 1, then of
  iteration 2 and so on. The column in stream position p is scored against a
  syndrome that holds the flips of every position up to p - 3, across
  iteration boundaries.
* Columns 0 and 1 of iterations 1, 2 and 4 are scored but never flip.
* After the flips of column 63 are applied, a zero syndrome ends the decode
  with k equal to that iteration. The flips of the columns of the next
  iteration already scored are discarded. At the limit the decode ends there
  whatever the syndrome.
* A zero syndrome after the load gives k = 0 and decoded = 1. A limit of 0 is
  taken as 1.

The status byte is {2'b0, framing error, decoded, k}. One codeword with three
iterations decodes in about 15 ms.

Note that an error in columns 0 or 1 cannot be corrected before iteration 3,
because of the no-flip rule. On the workload channel about 40% of the
codewords have such an error, so k = 3 is the most common count.

Top model
---------

``top.TopModel().run(beats)`` splits the ingress beats at TLAST and handles
the packets in stream order.

* The type and tag come from TUSER of the first beat. TUSER of later beats is
  ignored.
* A codeword packet shorter than 64 beats is filled with hard 0 and flag 1.
  Beats after beat 63 are dropped. Both set the framing error.
* A configuration packet takes its first beat, in the layout of the
  interface document (Ingress packets). Extra beats are dropped and counted in
  ``cfg_extra_beats``, and a limit of 0 is counted in ``cfg_limit_zero``. The
  configuration applies to the codewords after it in the stream.
* Each codeword whose result is undecoded is counted in ``undecoded_count``
  when its result is made, which is the order in which results enter the
  egress.
* Every codeword packet gives 60 output beats, columns 0 to 59, with TUSER
  {8'h00, tag} and {status, tag} on the last beat.

The model gives no cycle timing and no completion order. The testbench
matches output packets by tag.

Default schedule
----------------

The reset values were chosen with ``schedule.py``. A grid search
(``--search --count 32``) over w[0] from 1 to 5, w[1] of 0 and 1, T[1] from 3
to 8, T[2] from 2 to 7 and a flat T[3] to T[15] from 2 to 7 was run at a limit
of 3, and several settings decoded all 32 codewords. The leaders, and two
settings with larger weights, were then run on 300 codewords with
``--schedule W0,W1,T1,T2,T3``.

.. list-table:: Decoded of 300 (``--count 300 --schedule S --limit L --raw-error-rate R``)
   :header-rows: 1

   * - S (w[0], w[1], T[1], T[2], T[3] to T[15])
     - R 0.002, L 3
     - R 0.002, L 8
     - R 0.003, L 3
     - R 0.003, L 8
   * - 2, 0, 5, 4, 4 (kept)
     - 297
     - 300
     - 238
     - 298
   * - 2, 0, 6, 4, 4
     - 297
     - 300
     - 238
     - 298
   * - 2, 0, 5, 3, 3
     - 297
     - 300
     - 238
     - 298
   * - 1, 0, 6, 4, 4
     - 294
     - 299
     - 237
     - 290
   * - 3, 0, 6, 4, 4
     - 269
     - 278
     - 214
     - 250
   * - 2, 1, 6, 4, 4
     - 205
     - 294
     - 47
     - 215

The first three rows give identical results because w[0] and w[1] are even
at the reset values, so every score is even and an odd threshold acts as the
next even one. Note that the reset values therefore never show bit 0 of a
threshold. The ``config`` case uses odd weights in configuration A for that
reason. With the setting kept, a bit that agrees with its read flips when all
four of its checks fail in iteration 1 and three from iteration 2 on, or, if
it is flagged, when three fail in iteration 1 and two from iteration 2 on.

.. list-table::
   :header-rows: 1

   * - field
     - reset value
   * - w[0], w[1]
     - 2, 0
   * - T[1]
     - 5
   * - T[2] to T[15]
     - 4
   * - iteration limit
     - 8

Each figure below is from ``python3 model/schedule.py --count 300`` with the
options given, at the reset values. "Decoded" counts codewords with a zero
syndrome and x equal to the codeword that was sent.

.. list-table::
   :header-rows: 1

   * - options
     - raw error rate
     - limit
     - decoded
     - mean k
     - k histogram
   * - ``--limit 3``
     - 0.002
     - 3
     - 297 of 300 (99.0%)
     - 2.21
     - k = 1: 69, 2: 98, 3: 133
   * - (none)
     - 0.002
     - 8
     - 300 of 300 (100%)
     - 2.22
     - k = 1: 69, 2: 98, 3: 130, 4: 3
   * - ``--limit 3 --raw-error-rate 0.003``
     - 0.003
     - 3
     - 238 of 300 (79.3%)
     - 2.72
     - k = 1: 5, 2: 74, 3: 221
   * - ``--raw-error-rate 0.003``
     - 0.003
     - 8
     - 298 of 300 (99.3%)
     - 3.04
     - k = 1: 5, 2: 74, 3: 159, 4: 43, 5: 11, 6: 4, 7: 2, 8: 2

Every run here draws its codewords from seed 7301, and the search used the
first 32 of them.

The limit of 8 is kept as the reset value because it recovers nearly every
codeword at a raw error rate of 0.003, where a limit of 3 loses one in five.
The throughput figure of the specification (Budgets) is measured at a limit of
3, which the workload case sets.

Vector cases
------------

``gen_vectors.py`` writes three files for each case: ``CASE.in.hex`` and
``CASE.exp.hex`` in the format of the verification document (Vector files),
and ``CASE.txt``, a list of every packet with its tag, type, length, k,
decoded flag, framing error and status. Each case draws from its own seed,
and its tags count up from its own base, so tags are unique within a case and
across cases. All seven cases take about 10 s.

.. list-table::
   :header-rows: 1

   * - case
     - tags
     - stream
   * - ``workload``
     - 0x1000
     - a configuration packet (reset values with a limit of 3), then 48 workload codewords
   * - ``latency``
     - 0x2000
     - a configuration packet (limit 8), then 12 codewords: k = 0, 1, 2, 3, 4, 5, 6, 7, 8 (decoded), one
       that fails at the limit, and two workload codewords
   * - ``config``
     - 0x3000
     - configurations A, B, C (limit 0) and D (the reset values) with 2, 1, 2 and 3 codewords after them
   * - ``framing``
     - 0x4000
     - well-formed, short (1 beat), well-formed, short (11), long (70), a configuration packet of 3 beats
       (limit 4), well-formed, short (63), long (65), well-formed
   * - ``backpressure``
     - 0x5000
     - 4 error-free codewords in a row, then 12 noisy ones (8 workload and 4 timing-sensitive)
   * - ``basic``
     - 0x6000
     - 8 codewords: 2 error-free, 2 workload, 2 light and 2 timing-sensitive
   * - ``limit``
     - 0x7000
     - a configuration packet (limit 3), 12 codewords with k = 3, a configuration packet (limit 10), then 24
       codewords that decode in exactly iteration 3

The ``backpressure`` and ``basic`` cases have no configuration packet. They
decode at the reset values, so the testbench must run them from reset.

The codewords of the ``config`` case are chosen so that each gives a
different result (k, decoded flag or data) under the configuration that
precedes it than under configuration D, and the codewords after D a different
result than under C. T[6] of configuration B is -3, and its codeword reaches
iteration 6, where nearly every bit flips. An unsigned compare of the
threshold gives a different result there.

In the ``framing`` case, short and long packets carry workload reads, and the
beats beyond beat 63 carry random data. TUSER of the later beats of packets 2
and 4 and of the configuration packet is random, type bit included, to show
that only the first beat counts.

A timing-sensitive codeword is a read at a raw error rate of 0.004 whose
result changes when the pipeline gap is 2 or 4 slots instead of 3, and also
when the no-flip rule is removed. Workload codewords rarely show either,
because their few flips seldom meet in neighbouring columns, so these cases
carry some to make the schedule visible in the runs that use them.

The ``latency`` codewords with k = 2 to 8 are drawn at raw error rates from
0.002 to 0.006, and the failing one at 0.01. The error-free codewords have
flags on about 1% of their bits. The light codewords carry 4 flagged errors
outside columns 0 and 1.

Tests
-----

``tests/test_model.py`` checks the following. Every check also runs once on a
bad input and must see it fail there.

.. list-table::
   :header-rows: 1

   * - check
     - bad input that it must reject
   * - the table has no 4-cycle
     - a table with a 4-cycle planted in block rows 0 and 1
   * - the parity part has the rank of H
     - a table whose block columns 60 and 61 are equal
   * - an encoded word has a zero syndrome
     - the same word with one bit flipped
   * - a light pattern (6 flagged errors) is corrected
     - a heavy read that fails at the limit
   * - the engine equals a per-bit decoder that recomputes the syndrome from the rules in every slot
     - the engine with a pipeline gap of 1, 2 or 4 slots instead of 3
   * - columns 0 and 1 of iterations 1, 2 and 4 never flip, and errors there are fixed in iteration 3
     - the engine with the no-flip rule removed
   * - an error-free read ends with k = 0, and a limit of 0 ends after iteration 1
     - a read with one error, and limits of 1 and 2
   * - short and long packets set the framing error and are filled or cut
     - a well-formed packet
   * - only the TUSER of the first beat gives the type and tag
     - the type bit set on the first beat
   * - configuration packets count extra beats and a limit of 0, and apply in stream order
     - a one-beat configuration packet with a nonzero limit, which must count nothing
   * - configuration fields keep their widths and signs through a configuration beat
     - out-of-range weights, limits and thresholds, and a short threshold list
   * - bit i of a beat is lane i
     - the column reversed
   * - vector files are written and read back unchanged
     - a short line, a bad control digit and a missing end line
   * - the package and every case equal what the generators give now
     - an expected file with one bit changed
   * - every case but ``workload`` has packets that change under a gap of 2 or 4, and ``basic`` and
       ``backpressure`` also without the no-flip rule
     - the unchanged engine, under which no packet may change

The per-bit decoder in the tests is slow and is run on two codewords only, one
from the workload channel and one heavy read at low thresholds, where many
flips fall in neighbouring columns.

Limits of the model
-------------------

* The channel has independent errors and was not fitted to measured reads.
* The default schedule was chosen on codewords from this channel, and the
  figures come from the same codewords. No separate set was kept back to
  check it.
* The ``workload`` case alone does not show a wrong pipeline gap. The count
  that the tests make for the other cases, run once on it, found none of its
  48 codewords changed by a gap of 2 or 4.
* The model gives the result of every packet but no cycle timing, so latency,
  throughput, back-pressure and completion order are checked by the testbench
  alone.

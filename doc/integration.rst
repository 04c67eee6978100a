Integration notes
=================

Outrigger-LDPC is delivered as one hardened top, ``outrigger``, that holds
four copies of the hardened partition ``ldpc_engine``. The chip places the
top as a macro, joins its ports to the channel interface, the buffer manager,
the power controller and the chip's test access, and feeds its bumps from the
package. This page lists what you need for that. The ports and the protocol
at them are in :doc:`interface`.

Hand-off views
--------------

``make handoff`` builds both levels from the RTL to their routed layouts and
views and collects them in ``build/handoff/outrigger/`` and
``build/handoff/ldpc_engine/``. The current RTL, with the speculative load,
builds run 15 (run record *Top route 5*): its partition is at SIGNOFF PASS,
and its top misses setup at SS by 1.6 ps, so the top's views are not
signed off. The last signed-off views of both levels are those of run 13
(run record *Top route 4*), on the RTL before the speculative load, whose
partitions have no ``ld_spec`` port. The figures below are those of run 13
unless a run is named.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - use
   * - layout
     - ``outrigger.gds``
     - the merged GDS of the top with the four partitions
   * - abstract
     - ``outrigger.lef``, ``ldpc_engine.lef``
     - placement and routing at the chip
   * - timing
     - ``outrigger_SS.lib``, ``outrigger_TT.lib``, ``outrigger_FF.lib`` and the partition's
     - static timing at the chip, one view per corner
   * - netlist
     - ``outrigger.v``, ``ldpc_engine.v``
     - gate-level simulation and equivalence
   * - parasitics
     - ``outrigger_SS.spef``, ``outrigger_TT.spef``, ``outrigger_FF.spef`` and the partition's
     - flat timing at the chip
   * - constraints
     - ``outrigger_*.sdc``, ``ldpc_engine_*.sdc``
     - the block's modes, for the chip's own constraints
   * - power intent
     - ``outrigger.upf``
     - the two supply domains and the isolation

The timing views rest on the kit's fakeram and fakeregfile models, which
have a typical view only, so every figure near a macro is an estimate.

Clock and reset
---------------

``clk`` enters on the north edge. The partition's clock insertion delay at its
``clk`` pin is 177.5, 132.2 and 106.8 ps at SS, TT and FF (run record
``ldpc_engine-route-3``), and the top's registers are balanced to it. The
chip's tree must deliver ``clk`` to the top's pin with the skew that the chip
allows at a macro pin. The top's own insertion delay at its ``clk`` pin, the
mean arrival at its registers, is 461.9, 346.2 and 280.3 ps at SS, TT and FF
(run 13 of the record *Top route 4*, from the views stage), and its timing
views count their port arcs from it. ``tck`` is asynchronous to ``clk`` and
runs at up to 50 MHz.

The port registers have the least clock margin of the block. In run 13 they
lie within 28.5 ps of the mean arrival at SS against the flow's target of
30 ps, and within 30.1 ps in the sign-off's own measure against its limit of
41.65 ps. The late end is the ``s_axis_tdata`` input registers
(``u_ingress.in_data``), which sit with about 800 other registers of the
ingress column behind one branch of the tree (``clkbuf_7_0_0_clk``), 23.3 to
30.6 ps after the mean. The early end is the ``m_axis`` output and skid
registers of ``u_egress``, up to 21.9 ps before it. The branch holds a chain
of single-fanout buffers, so it could be made about 16 ps earlier by taking
one of them out, but this was not done on the signed-off layout. The record
*Top route 4*, section "Analysis of runs 12 and 13", gives the tree stages.

``rst_n`` and ``trst_n`` are synchronized inside the block. Hold ``rst_n`` low
for at least 8 ``clk`` cycles with the clock running, and ``trst_n`` for at
least 4 ``tck`` cycles. After ``trst_n`` rises, hold TMS high for two ``tck``
cycles before leaving Test-Logic-Reset, because the TAP's reset is
synchronized.

Power
-----

.. list-table::
   :header-rows: 1

   * - rail
     - domain
     - what it feeds
   * - ``VDD``
     - PD_TOP, always on
     - the top's cells and macros, the clamps
   * - ``VDD_DEC``
     - PD_ENGINE, switched by the board
     - the four partitions
   * - ``VSS``
     - common
     - everything

Both rails run at the same voltage, so no level shifter is used. The board
may drop ``VDD_DEC`` only while ``pmc_down_ack`` is 1, and must raise
``pmc_rail_ok`` only when the rail is stable. The power-down and restore
handshake is in :doc:`spec`, section "Power sequencing". The bumps lie on a
50 um grid: one column over the west region (``VDD`` and ``VSS``), two over
the partition column (``VDD_DEC`` and ``VSS``) and one over the east region
(``VDD`` and ``VSS``). Their coordinates are in ``flow/outrigger/bumps.tcl``.
The sign-off reads the static IR drop of run 13 from these bumps at 1.31% on
``VDD``, 1.55% on ``VDD_DEC`` and 1.50% on ``VSS``, against the top's share
of 1.8%. The partition's own share is 0.6%, and it reads 0.40%.

Test
----

The block has full scan with 69 chains (20 top chains on ``clk``, one TAP
chain on ``tck``, 48 partition chains) and a JTAG TAP whose instructions are
in :doc:`interface`. For a scan test hold ``scan_mode`` at 1 for the whole
test and ``scan_en`` at 1 while shifting; the clamps are then transparent and
``pmc_down_ack`` and ``pmc_idle`` stay at 0, so the power controller sees no
request. Memory BIST runs from the TAP on every macro of the block and needs
no tester pattern beyond the TAP sequence.

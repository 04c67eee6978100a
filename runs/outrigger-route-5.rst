Top route 5: the speculative load, runs 14 to 17
================================================

The speculative load after iteration 3 (specification, Speculative load)
closed the throughput miss of run 13. This record covers the layout of both
levels on that RTL. Runs 14 and 15 are ``make signoff`` in clean clones
(``/var/cache/outrigger/msign5`` and ``msign6``, 10 cores, ``THREADS=8``,
``SIGNOFF_CORES=8``); runs 16 and 17 rebuilt the top alone in ``msign5``.
Run 15 was cloned at ``868e619`` and took the test commits up to
``7ce31df`` before its sign-off started; its RTL, flow, constraints and
sign-off configuration are those of the final commit. Its ``make signoff``
was stopped by hand during the top's sign-off, which was then run again
whole on the same build with ``--record``.

Throughput
----------

The sign-off's bench on both levels reads the figures below, on the RTL and
on the synthesized and final netlists.

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 15
   * - ``bench_codeword_interval_cycles`` (limit 3)
     - 64
     - 64
   * - ``bench_codeword_interval_limit10_cycles`` (converging in iteration 3)
     - 66
     - 64
   * - ``bench_latency_overhead_cycles``
     - 20
     - 20

Partition
---------

The partition's outline is the frozen one (373 rows by 1,862 sites, die
10,565.6 um2), with 44.9% of the core taken by cells and macros at
synthesis. Writing y and f from the edge registers removed the three flag
registers of C1 to C3, so the partition lost 373 registers and its loop
stages gained room at placement:

::

   timing: placed WNS 31.1 ps, TNS 0.0 ps
   timing: C1 worst slack 64.6 ps over 896 registers
   timing: C2 worst slack 169.8 ps over 640 registers
   timing: C3 worst slack 69.4 ps over 513 registers

.. list-table::
   :header-rows: 1

   * - figure
     - run 13
     - run 15
   * - synthesized cells (registers)
     - 20,510 (4,216)
     - 20,029 (3,843)
   * - placed WNS, C1, C2, C3 (flow, ps)
     - +40.2, +56.8, +74.6, +62.5
     - +31.1, +64.6, +169.8, +69.4
   * - sign-off setup at SS, hold at FF (ps)
     - +23.9, +5.0
     - +37.2, +5.8
   * - power (mW), static IR drop
     - 60.26, 0.40%
     - 59.96, 0.40%

Run 14's whole sign-off of the partition passed every check but ``record``,
whose figures had moved (``bench_codeword_interval_limit10_cycles: 64,
recorded as 66``, cells, area, endpoints and wire length). With the figures
recorded, run 15 gave::

   SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its mutant draw left two new survivors in the engine control (survivors 19
and 101). ``test=cancel`` and the third sweep of ``test=window`` were written
for them, and both mutants fail those runs (see the testbench document).

Top, first layout
-----------------

Run 14 stopped twice before the top was routed:

- The placement's clamp check expected 980 clamp cells and found 984,
  because each partition now has the ``ld_spec`` output. The check counts
  232 bits per partition clamp now.
- Detailed routing left two M4 spacing markers at ``rdata_out[14]`` of the
  second egress macro through three mend rounds. The router's pin access had
  put a VIA45 on the pin despite the V4 and V5 obstructions on the macro's
  pin edge, and the via's M4 cover stood 48 nm from the macro's VDD strap.
  M5 is now blocked on the pin edge as well. The same global route then
  routed with 0 violations in a scratch run.

Top sign-off miss
-----------------

In run 15 the top's whole sign-off passes every check but ``slack``
(hold +14.3 ps at FF, 306.98 mW, 28 checks passed; the figures are recorded
in ``runs/signoff.csv``). Run 14's layout is the same and read the same
``slack`` lines before it was stopped::

   fail setup/func/SS: -0.001649 ns (at least 0), u_top_mbist.bist_run$_SDFFE_PP0P_/QN to u_egress.g_macro[0].u_regfile.u_macro/wdata_in[2]; 13 of 15902 endpoints miss, by 0.01809 ns in all
   fail setup/mbist/SS: -0.001208 ns (at least 0), u_dispatch.beat_a$_SDFF_PP0_/QN to u_dispatch.ld_flag[431]$_DFFE_PP_/D; 1 of 15893 endpoints miss, by 0.001208 ns in all

The flow's own timing of the same layout reads +11.6 ps, about 13 ps more
than the sign-off, as in run 13 (+24.9 against +13.8 ps). The two paths are:

- ``bist_run``, in the north region, selects every BIST mux of the six FIFO
  macros. It reaches the egress macros' ``wdata_in`` through 18 buffers.
- ``beat_a`` selects the beat of the shared 256-bit load mux, whose outputs
  run up the west column to the load registers of all four engines. The
  path to engine 3 has 10 buffers after the mux, and its launch clock
  arrives 92 ps after its capture clock (509.8 against 417.8 ps).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - run 14, second ECO round
     - repair at a 25 ps setup margin
     - taken back by the repair (``RSZ-9930``: timed in full, it ended worse than it began)
   * - scratch, on run 14's ``eco1.odb``
     - the same with ``set_opt_config -area_per_period 20``
     - taken back again, WNS 11.9 ps unchanged
   * - run 16 (``c48ad45``)
     - a copy of ``bist_run`` for each FIFO, and a beat select and mux for each engine
     - global route stopped on one congested gcell (127% at 19.4, 249.7 um), because each entry
       register bit now ran to four muxes up the west column
   * - run 17 (``77c8788``)
     - the shared mux again with four select copies, one a quarter of the beat
     - global route -444.2 ps: the FIFOs' copies of ``bist_run`` stayed in the north region
   * - run 17 (``2bd720d``)
     - the copies left free of the region
     - global route -136.6 ps: the ingress copy still drives 512 muxes along the 480 um column
   * - scratch, on run 15's ``eco1.odb``
     - the second ECO round followed by a swap to SLVT of every logic cell on paths under 25 ps
       (46 cells)
     - flow WNS +11.6 to +13.6 ps; the ``bist_run`` paths rose above +38 ps, but the ``beat_a``
       path stayed at +13.6 ps, because all its cells were SLVT already

The RTL and the top's flow went back to those of runs 14 and 15 (commit
``2e933cb``). The SLVT swap was not committed, since it leaves the
``beat_a`` path as it was. The next step is the launch clock of ``beat_a``:
hung on a leaf near the mean arrival, the path would gain up to about 50 ps.
It was not tried.

What is open
------------

- The top's setup at SS misses by 1.6 ps on 13 endpoints and by 1.2 ps on one,
  and the design is not signed off. The row stands in ``signoff/pending``.
- The project's own checks on the final layouts (flat timing, scan shift,
  power-off on the netlists, clock targets) were not run on run 15, because
  ``make signoff`` stops at the top's sign-off. On the RTL the power-off
  check passes after a fix for the enumerated ``load_mode_q``, and CI passes
  on ``81c9ce8``.

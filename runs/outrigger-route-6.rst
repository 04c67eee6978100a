Top route 6: closing setup by clock delay and SLVT, runs 18 to 22
=================================================================

Run 15 left the top's sign-off short of setup at SS by 1.6 ps on 13
endpoints and by 1.2 ps on one (record *Top route 5*). This record covers the
repair that closed it. Run 18 is the second ECO round alone, rerun on run
15's first round (``eco1.odb``, 10 cores, ``THREADS=8``) with the commit
``db54652``; its final stage, GDS and views were built by hand from the same
scripts, and the top's whole sign-off was run on it with ``--record``. Run 19,
the first release run, in a clean clone of ``53e872f``, was cut off when its
machine was shut down during the top's sign-off, after the partition's
(SIGNOFF PASS, 29 checks), so it gave no record and none of its figures is
used. Runs 20 to 22 are release runs in clean clones of ``ee8ff89``,
``f08f0e2`` and ``ec92b7f`` (record *Release 1.0*), whose layout scripts are
those of ``db54652``. Their second ECO rounds delayed the same four register clocks and
swapped the same 46 cells, and their flow and sign-off figures equal run
18's.

Cause
-----

The two paths that missed are set by distance and by the clock tree, so the
repair's sizing and buffering could not move them, and it took back its
second round on both (``RSZ-9930``).

- ``u_dispatch.beat_a`` to ``u_dispatch.ld_flag[431]``: the beat select sits
  at (28, 159) um in the west column, the AO32 of the shared load mux that it
  selects sits at (148, 173) um beside the ingress side, and the mux output
  then runs 330 um back west and north to engine 3's load registers at
  (39, 383) um. The clock leaves near ``ld_flag[431]`` arrive at about 449 ps
  at SS, those near ``beat_a`` at about 479 ps, so no leaf near either register
  would have lent the path time. Every cell on it was SLVT already.
- ``u_top_mbist.bist_run`` to the FIFO macros' write data: 18 buffers from
  the north region, most of them RVT or LVT.

The next endpoint of ``beat_a`` reads +41.1 ps, and the hold at
``ld_flag[431]``'s inputs was 17.8 ps at FF (its scan input), while the paths
that it starts have 540 ps of setup.

Fix
---

The second ECO round now does two more things (``flow/outrigger/eco.tcl``):

- After the setup repair, every register that still ends a path under
  25 ps gets one ``BUFx4_ASAP7_75t_L`` on its clock pin, where the hold at
  its inputs is at least 12 ps and the paths that it starts keep 60 ps. The
  hold repair that follows mends what the delay takes from the inputs. Run
  18 delayed four registers::

     eco: clock of u_dispatch.ld_flag[431]$_DFFE_PP_ delayed by eco_skew_buffer35242, setup 13.3 to 33.1 ps, hold was 17.8 ps at u_dispatch.ld_flag[431]$_DFFE_PP_/SI
     eco: clock of u_egress.fifo_read_ptr[6]$_SDFFE_PP0P_ delayed by eco_skew_buffer35243, setup 18.3 to 38.3 ps, hold was 20.0 ps at u_egress.fifo_read_ptr[6]$_SDFFE_PP0P_/SI
     eco: clock of u_egress.fifo_read_ptr[5]$_SDFFE_PP0P_ delayed by eco_skew_buffer35244, setup 21.6 to 41.4 ps, hold was 22.3 ps at u_egress.fifo_read_ptr[5]$_SDFFE_PP0P_/SI
     eco: clock of u_egress.fifo_count[7]$_SDFFE_PP0P_ delayed by eco_skew_buffer35245, setup 22.4 to 42.5 ps, hold was 34.5 ps at u_egress.fifo_count[7]$_SDFFE_PP0P_/SI

  The setup figures after the delay are timed before the two clock nets are
  routed.
- After routing, every RVT or LVT logic cell on a path still under 25 ps is
  swapped to its SLVT twin, which has the same footprint and pins, so no
  cell moves and no wire changes. Run 18 swapped 46 cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 15
     - run 18
   * - flow, second round, setup at SS before the swap (ps)
     - +11.6
     - +11.6
   * - flow, final stage, setup at SS, hold at FF (ps)
     - +11.6, +14.7
     - +25.1, +14.7
   * - sign-off setup at SS, hold at FF (ps)
     - -1.6, +14.3
     - +17.2, +14.3
   * - sign-off's worst setup paths
     - ``bist_run`` to ``u_egress.g_macro[0]`` ``wdata_in``, -1.6; ``beat_a`` to ``ld_flag[431]``, -1.2
     - ``bist_run`` to ``u_ingress.g_macro[0]``, +17.2; ``beat_a`` to ``ld_flag[431]``, +18.7
   * - flat timing, setup at SS, hold at FF (ps)
     - not run
     - +25.1, +6.0 (every mode)
   * - port registers about the mean at SS, clock slew (final stage)
     - 24.8 ps
     - 24.8 ps, every pin within 60 ps
   * - scan shift of the 69 chains on the final netlists
     - not run
     - 69 passed

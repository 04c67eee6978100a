Runs
====

Every run that decided something has a record in this folder. The table
gives the main figures of each. Slack is at the SS corner (0.63 V, 100 C) with
5% derates and 25 ps of setup uncertainty, with ideal clocks before the clock
tree. Figures near a macro rest on the kit's typical-only SRAM views and are
estimates. Area is the placed cell area with macros unless noted.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - ldpc_engine synthesis 1 (``ldpc_engine-synth-1``)
     - partition
     - synthesis
     - met (estimate)
     -
     -
     -
     -
     - 19,661 cells
   * - ldpc_engine placement 1, run 2 (``ldpc_engine-place-1``)
     - partition
     - placement, 10 chains over the limit
     - +44.7
     - 0
     - -6.6 (ideal clocks)
     -
     -
     - 22,133 cells, 51% of a 100.5 x 100.7 um core
   * - ldpc_engine placement 2 (``ldpc_engine-place-2``)
     - partition
     - placement, 12 chains
     - +35.5
     - 0
     - -9.9 (ideal clocks)
     -
     -
     - 22,069 cells, 50.9% of the core
   * - ldpc_engine route 2, after the tree (``ldpc_engine-route-2``)
     - partition
     - clock tree, repair
     - +18.5
     - 0
     - +7.7
     -
     -
     - 5,377 um2 of cells
   * - ldpc_engine route 2, global route (``ldpc_engine-route-2``)
     - partition
     - global route
     - +10.8
     - 0
     - +6.9
     - 0
     -
     - 5,408 um2 of cells
   * - ldpc_engine route 2, detailed route (``ldpc_engine-route-2``)
     - partition
     - detailed route, GDS, views; whole sign-off FAIL (22 passed, 6 failed)
     - +27.3 (sign-off +30.5)
     - 0
     - +1.1 (sign-off +8.3)
     - 0
     - 0
     - 53.4% utilization, IR drop 0.46% of 0.6%
   * - ldpc_engine route 3, detailed route (``ldpc_engine-route-3``)
     - partition
     - ports buffered, detailed route, GDS, views; whole sign-off FAIL (26 passed; gatesim, record)
     - +19.9 (sign-off +23.9)
     - 0
     - +3.9 (sign-off +5.0)
     - 0
     - 0
     - 5,457 um2 of cells, 53.9% utilization, IR drop 0.40% of 0.6%
   * - outrigger placement run 1 (``outrigger-place-1``)
     - top
     - global route
     - -65.8
     - -1,175
     - -16.9
     - 2,835
     -
     - 47,490 um2
   * - outrigger placement run 4 (``outrigger-place-2``)
     - top
     - global route
     - +38.7
     - 0
     - -18.1
     - 0
     -
     - 47,502 um2 (planning abstract)
   * - outrigger placement run 12 (``outrigger-place-3``)
     - top
     - global route
     - -40.7
     - -1,110
     - +11.5
     - 630
     -
     - 52,342 um2
   * - outrigger placement run 15 (``outrigger-place-3``)
     - top
     - global route
     - -135.9
     - -5,036
     - +11.4
     - 124
     -
     - 52,266 um2

   * - outrigger placement run 16 (``outrigger-place-4``)
     - top
     - global route, scan stitched
     - -54.9
     - -910
     -
     - 0
     -
     - 7.9% SLVT
   * - outrigger placement run 22 (``outrigger-place-5``), repeated as run 24
     - top
     - global route, scan stitched
     - -20.7
     - -92
     - +13.9
     - 0
     -
     - 52,764 um2, 59% of the core, 18,869 cells of the top's own

   * - outrigger route 1, clock tree (``outrigger-route-1``)
     - top
     - clock tree, repair
     - -54.7
     - -678
     - +6.2
     -
     -
     - 52,869 um2
   * - outrigger route 1, global route (``outrigger-route-1``)
     - top
     - global route, repair
     - -154.9
     - -1,974
     - +3.0
     - 9 congested gcells
     -
     - 53,992 um2
   * - outrigger route 2, run 2 (``outrigger-route-2``)
     - top
     - global route, repair
     - -20.8
     - -78
     - +5.8
     - 16 congested gcells
     -
     - 54,940 um2
   * - outrigger route 2, run 4 (``outrigger-route-2``)
     - top
     - global route; detailed route stopped (no pin access, DRT-0073)
     - -11.5
     - -27
     - +7.8
     - 74 congested gcells
     -
     - 54,895 um2
   * - outrigger route 2, run 6 (``outrigger-route-2``)
     - top
     - global route, repair
     - -12.4
     - -23
     - +5.9
     - 782 congested gcells
     -
     - 54,972 um2
   * - outrigger route 2, run 7 (``outrigger-route-2``)
     - top
     - detailed route; final clock slew check failed (61.1 ps)
     - -0.8
     - -2
     - +5.8
     - 0
     - 0
     - 55,080 um2
   * - outrigger route 2, run 8 (``outrigger-route-2``)
     - top
     - detailed route, repair stage, GDS, views; whole sign-off
     - +5.0
     - 0
     - +6.9
     - 0
     - 0
     - 55,147 um2
   * - outrigger route 2, run 10 (``outrigger-route-2``)
     - top
     - detailed route with port buffers from placement
     - -35.5
     - -105
     - +6.8
     - 0
     - 0
     - 55,173 um2
   * - outrigger power-off 1 (``outrigger-power-off-1``)
     - top
     - four-state power-off simulation of the placed top with the routed partition, PASS
     -
     -
     -
     -
     -
     -
   * - ldpc_engine whole sign-off on the frozen RTL (``outrigger-route-3``)
     - partition
     - SIGNOFF PASS, 27 checks
     - +23.9
     - 0
     - +5.0
     - 0
     - 0
     - 3,694 um2 of cells
   * - outrigger route 3, run 11 (``outrigger-route-3``)
     - top
     - final stage after two repair rounds, new grid; flow clock targets missed
     - +24.2
     - 0
     - +12.0
     - 0
     - 0
     - 55,115 um2
   * - outrigger route 4, run 12 (``outrigger-route-4``)
     - top
     - whole sign-off, SIGNOFF OPEN on IR drop alone (VDD_DEC 1.98%, VSS 1.87%)
     - +21.4
     - 0
     - +14.0
     - 0
     - 0
     - 55,016 um2
   * - outrigger route 4, run 13 (``outrigger-route-4``)
     - top
     - final stage, partition M7 straps at 1.92 um, repair in four modes
     - +24.9
     - 0
     - +14.6
     - 0
     - 0
     - 55,055 um2
   * - make signoff in a clean clone, run 13 rebuilt (``outrigger-route-4``)
     - both levels
     - GDS and views of both levels; SIGNOFF PASS ldpc_engine (28 checks) and outrigger (30 checks); every project check passes
     - +13.8 (sign-off, top); +23.9 (partition)
     - 0
     - +13.8 (top); +5.0 (partition)
     - 0
     - 0
     - 6,373.4 um2 of top cells
   * - make signoff in a clean clone, run 14, speculative load (``outrigger-route-5``)
     - both levels
     - partition whole sign-off passes but ``record``; top stopped at its clamp count (984 cells), then at
       two M4 markers at an egress macro pin, both fixed
     - +37.2 (sign-off, partition)
     - 0
     - +5.8 (partition)
     - 0
     - 2, then 0
     - 3,571.9 um2 of partition cells
   * - make signoff in a clean clone, run 15 (``outrigger-route-5``)
     - both levels
     - SIGNOFF PASS ldpc_engine (29 checks); top whole sign-off fails ``slack`` alone
     - -1.6 (sign-off, top); +11.6 (flow, top); +37.2 (partition)
     - -18.1 (top)
     - +14.3 (top); +5.8 (partition)
     - 0
     - 0
     - 55,130 um2 (top, flow)
   * - outrigger runs 16 and 17, register copies (``outrigger-route-5``)
     - top
     - global route; withdrawn
     - -444.2 and -136.6 (flow, global route)
     -
     -
     - 1 congested gcell in the first try, then 0
     -
     -
   * - outrigger run 18, clock delays and SLVT in the second ECO round (``outrigger-route-6``)
     - top
     - routed, GDS and views; whole sign-off passes but the stale pending row and ``levels``
     - +17.2 (sign-off); +25.1 (flow)
     - 0
     - +14.3
     - 0
     - 0
     - 6,448.9 um2 of top cells
   * - make signoff --release in a clean clone, run 19 (``outrigger-route-6``)
     - both levels
     - cut off by a machine shutdown during the top's sign-off; partition SIGNOFF PASS, no record
     -
     -
     -
     -
     -
     -
   * - make signoff --release and make handoff in a clean clone of ``ee8ff89``, run 20 (``release-1.0``)
     - both levels
     - SIGNOFF PASS at both levels, every project check passed; the partition's bench left eight of the
       nine tests of the limit run out
     - +17.2 (top); +37.2 (partition)
     - 0
     - +14.3 (top); +5.8 (partition)
     - 0
     - 0
     - 6,448.9 um2 of top cells
   * - make signoff --release in a clean clone of ``f08f0e2``, run 21 (``release-1.0``)
     - both levels
     - partition fails ``record`` alone (latency figures of its new bench run not in the record); stopped
       during the top's sign-off
     - +37.2 (partition)
     - 0
     - +5.8 (partition)
     - 0
     - 0
     -
   * - make signoff --release and make handoff in a clean clone of ``ec92b7f``, run 22, release 1.0
       (``release-1.0``)
     - both levels
     - SIGNOFF PASS at both levels with the release bars, every project check passed, hand-off set of 37
       files with its manifest
     - +17.2 (top); +37.2 (partition); +25.1 (flat)
     - 0
     - +14.3 (top); +5.8 (partition); +6.0 (flat)
     - 0
     - 0
     - 6,448.9 um2 of top cells
   * - spare cells, partition and first top, run 23 (``spares-1``)
     - both levels
     - partition stopped at its clock tree (tree pins at 61.3 ps), then routed with the tree buffers
       upsized; top final stage failed the port register target (34.5 ps)
     - +26.9 (partition, sign-off); +17.2 (top, flow)
     - 0
     - +8.9 (partition, sign-off); +11.7 (top, flow)
     - 0
     - 0
     - 3,657.3 um2 of partition cells
   * - spare cells kept out of narrow fences, ECO leaves port registers, run 24 (``spares-1``)
     - top
     - final stage, every clock target met
     - +17.8 (sign-off)
     - 0
     - +9.0 (sign-off)
     - 0
     - 0
     -
   * - scan hops padded for hold in the ECO, run 25 (``spares-1``)
     - top
     - final stage
     - +28.5 (flow)
     - 0
     - +14.5 (flow)
     - 0
     - 0
     -
   * - make signoff --record on ``fa043d3``, run 26 (``spares-1``)
     - both levels
     - SIGNOFF PASS at both levels; floorplan and flat timing checks failed on the spares, passed after
       their fix
     - +16.7 (top); +26.9 (partition); +8.8 (flat)
     - 0
     - +13.9 (top); +8.9 (partition); +4.3 (flat)
     - 0
     - 0
     - 6,589.0 um2 of top cells
   * - make signoff --release and make handoff in a clean clone of ``1771de8``, run 27, release 1.1
       (``release-1.1``)
     - both levels
     - SIGNOFF PASS at both levels with the release bars, every project check passed (spare and capture
       checks included), hand-off set of 41 files with its manifest
     - +16.7 (top); +26.9 (partition); +8.8 (flat)
     - 0
     - +13.9 (top); +8.9 (partition); +4.3 (flat)
     - 0
     - 0
     - 6,589.0 um2 of top cells
   * - make handoff in a second clean clone of ``1771de8``, run 28 (``release-1.1``)
     - both levels
     - hand-off set of 41 files; 39 with the release's sha256, the two power-off records apart in their
       times and paths
     - same layout as run 27
     -
     -
     -
     -
     -
   * - metal-only change of release 1.2 on release 1.1's rebuilt top, run 29, trials 1 to 5
       (``release-1.2``)
     - outrigger
     - change stage, final stage and sign-off groups in the working tree; trial 1 missed setup on the
       count, trial 3 the slew limit, trial 4 the bench's record assertion
     - -105.2 (trial 1), +28.5 (trials 3 to 5, the stage's own)
     - -154.5 (trial 1), 0 (trials 2 to 5)
     - +14.5 (the stage's own)
     - 0
     - 0
     - 6,589.0 um2 of top cells, 103 spares used
   * - make signoff --release and make handoff in a clean clone of ``763846a``, run 30 (``release-1.2``)
     - both levels
     - SIGNOFF PASS of the partition; the top failed only ``record`` on its exception figures, and
       the hand-off stopped on the top's plan list
     - +15.4 (top); +26.9 (partition); +7.1 (flat)
     - 0
     - +13.9 (top); +8.9 (partition); +4.1 (flat)
     - 0
     - 0
     - 6,589.0 um2 of top cells
   * - make signoff --release and make handoff in a clean clone of ``28d9f77``, run 31, release 1.2
       (``release-1.2``)
     - both levels
     - SIGNOFF PASS at both levels with the release bars, ``frozen`` passed at the top, every project
       check passed, hand-off set of 42 files with the partition's at release 1.1's sha256
     - +15.4 (top); +26.9 (partition); +7.1 (flat)
     - 0
     - +13.9 (top); +8.9 (partition); +4.1 (flat)
     - 0
     - 0
     - 6,589.0 um2 of top cells, same layout as run 30
   * - release 1.2's RTL through the full flow in a clean clone of ``2ce7a2f``, run 32
       (``release-1.3``)
     - outrigger
     - final stage; stopped there, not signed off
     - -46.1 (the flow's own, ingress macro 2's write data)
     - -4,354
     - +12.3 (the flow's own)
     - 0
     - 0
     - 55,371 um2 with macros (62%)
   * - the four mends of release 1.3 in the working tree, run 33 (``release-1.3``)
     - both levels
     - SIGNOFF PASS of the partition with ``--record``; the top passed 28 checks and failed
       crossings on the unlisted second stage of the TAP's reset synchronizer, which passed once
       listed; every project check passed
     - +18.7 (top); +26.9 (partition); +24.8 (flat)
     - 0
     - +13.8 (top); +8.9 (partition); +9.8 (flat)
     - 0
     - 0
     - 6,488.6 um2 of top cells
   * - make signoff --release and make handoff in a clean clone of ``b5cd6ac``, run 34
       (``release-1.3``)
     - both levels
     - SIGNOFF PASS at both levels, every project check passed, hand-off written; superseded by the
       review's log read case
     - +18.7 (top); +26.9 (partition); +24.8 (flat)
     - 0
     - +13.8 (top); +8.9 (partition); +9.8 (flat)
     - 0
     - 0
     - 6,488.6 um2 of top cells
   * - the engines' logs held in their return registers, run 35 (``release-1.3``)
     - outrigger
     - final stage; the BIST session state missed setup from the empty flags across the die
     - -15.7 (the flow's own)
     - -106
     - +4.0 (the flow's own)
     - 0
     - 0
     - 55,404 um2 with macros (62%)
   * - the drain state registered, run 36 (``release-1.3``)
     - outrigger
     - final stage; ``bist_run`` to ingress macro 2's write data missed setup
     - -23.7 (the flow's own)
     - -305
     - +8.9 (the flow's own)
     - 0
     - 0
     - 55,435 um2 with macros (62%)
   * - the BIST select into the FIFO macros given two cycles, run 37 (``release-1.3``)
     - outrigger
     - final stage met; the placed top at 60.04% utilization, over the floorplan limit of 60%
     - +27.9 (the flow's own)
     - 0
     - +14.6 (the flow's own)
     - 0
     - 0
     - 55,366 um2 with macros (62%)
   * - the clamps held in the power sequencer in place of the log registers, run 38
       (``release-1.3``)
     - outrigger
     - every project check passed; top sign-off with ``--record`` passed 28 checks, ``levels`` failed on
       the partition's older report
     - +22.3 (top); +5.7 (flat)
     - 0
     - +13.9 (top); +9.8 (flat)
     - 0
     - 0
     - 6,646.2 um2 of top cells, 59.85% utilization placed
   * - make signoff --release in a clean clone of ``6c119bd``, run 39 (``release-1.3``)
     - both levels
     - the partition failed ``gatesim`` (4 of 24): ``a_idle_at_bist_switch`` fired from an all-ones start
       before the reset; stopped during the top's sign-off
     -
     -
     -
     - 0
     -
     - same layout as run 38
   * - make signoff --release and make handoff in a clean clone of ``d09be4a``, run 40, release 1.3
       (``release-1.3``)
     - both levels
     - SIGNOFF PASS at both levels with the release bars, every project
       check passed, hand-off set of 41 files
     - +22.3 (top); +26.9 (partition); +5.7 (flat)
     - 0
     - +13.9 (top); +8.9 (partition); +9.8 (flat)
     - 0
     - 0
     - 6,646.2 um2 of top cells, same layout as run 38

Placement runs 1 to 8 of the top used provisional constraints and a planning abstract
of the partition, so they decide only floorplan questions. Slack of the top's
route 2 runs is the flow's own (global routes, or the extracted routed
layout); the sign-off figures of run 8 are in its record. Run 11 has only the
flow's own figures. Run 12's slack is the sign-off's, run 13's the flow's
final stage.

ldpc_engine placement 2
=======================

The partition was placed again after the chain count was raised from 10 to
12, with ``make ci-flow`` on 4 threads pinned to CPUs 0 to 3, from the same
RTL as placement 1 (20,503 cells at synthesis, 4,216 flops). The committed
flow now runs to the end without the relaxed copy of placement 1: the
stitch check passes and the placed netlist is proved equal to the RTL. The
whole CI part took 59 s.

::

    scan: 4216 scan flops, 352 per chain
    CHECK PASS chains within 400 flops
    timing: placed WNS 35.5 ps, TNS 0.0 ps
    timing: placed hold worst slack -9.9 ps with ideal clocks
    timing: C1 worst slack 85.2 ps over 896 registers
    timing: C2 worst slack 42.2 ps over 640 registers
    timing: C3 worst slack 61.4 ps over 513 registers
    place: 22069 cells, LVT 5813, RVT 13693, SLVT 2563 (11.6%)
    Verdict: EQUIVALENT (exit 0)

.. list-table::
   :header-rows: 1

   * - figure
     - placement 1, run 2 (10 chains, relaxed limit)
     - placement 2 (12 chains)
   * - longest chain
     - 422 flops
     - 352 flops
   * - WNS, TNS
     - +44.7 ps, 0 ps
     - +35.5 ps, 0 ps
   * - C1, C2, C3 worst slack
     - +114.0, +90.6, +44.7 ps
     - +85.2, +42.2, +61.4 ps
   * - hold, ideal clocks
     - -6.6 ps
     - -9.9 ps
   * - SLVT
     - 11.4%
     - 11.6%

The worst endpoints are now the scan outputs in the ``func`` mode, whose
budget leaves about 118 ps inside the partition (see the constraints
document, section "Partition port budgets"); the flop drives the pin
directly. The loop stages keep more than 40 ps. Hold is not repaired at this
stage and waits for the clock tree. The floorplan check, the scan-shift
simulation of the 12 chains (12 passed, 0 failed) and the SLVT check pass on
this placement.

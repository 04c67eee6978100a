ldpc_engine synthesis 1
=======================

The first synthesis of the partition ran on the engine RTL as it first
appeared in ``rtl/engine/files.f``, with ``LANES`` = 128, at the SS corner
(0.63 V, 100 C) with LVT, RVT and SLVT cells and the ``func`` constraints
(833 ps, 25 ps setup uncertainty, 5% derates). Registers were kept under
their RTL names, clock gates kept, and cells without a scan twin barred.
Command: ``make synth-engine``.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - synthesis 1
     - planned
   * - cells (macros included)
     - 19,661
     - 25,000
   * - registers
     - 3,990
     - about 3,500
   * - clock gates (``ICGx1``)
     - 10
     -
   * - column store macros
     - 6
     - 6
   * - SLVT cells
     - 912 (4.6%)
     - at most 28%
   * - estimated slack at 833 ps (layout estimate of synthesis)
     - met, 3 ps to spare
     -

The synthesis log excerpt is kept with the tool files (``tools/logs``).

The latest path is the C1 stage: a shift from the shift ROM register through
a forward rotator into a scorer's count register.

LANES decision
--------------

The partition is 19,661 cells, below the planned 25,000, so ``LANES`` stays
at 128 as planned. The planned partition size is corrected to about 20,000
cells.

Later syntheses
---------------

The RTL kept changing during the same session, and two later syntheses of the
same flow gave:

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - registers
     - SLVT
   * - synthesis 1
     - 19,661
     - 3,990
     - 912
   * - synthesis 2
     - 20,454
     - 4,158
     -
   * - synthesis 3 (used by the first placement)
     - 20,503
     - 4,216
     - 799

Open points
-----------

* From synthesis 2 on the partition holds more than 4,000 flops, so its 10
  chains cannot stay within 400 flops each (4,216 flops give 422 a chain).
  The flow stops at stitching on this (see the run record ldpc_engine
  placement 1). The register count must come down by at least 216, or the
  chain count must change in the specification.
* Synthesis 1 warned (SV-276) of three reads that could pass the end of an
  array: ``fail_bits_q`` and ``fail_addr_q`` in ``eng_mbist.sv`` and
  ``slot_threshold_q`` in ``eng_ctrl.sv``. Synthesis 3 gives no such warning.

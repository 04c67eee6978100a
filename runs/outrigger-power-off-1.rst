Top power-off simulation
========================

This run powered the four engines off in the middle of traffic, in four
states, on the placed netlist of the top (``build/topback/run3/placed.v``)
with the routed partition's final netlist in each ``u_engine`` instance
(``build/ldpc_engine/final/ldpc_engine.v``, record *ldpc_engine route 3*). The
routed top has no final netlist yet, so this is not yet the run on the final
netlist that the requirements ask for. Each target ran on 3 threads pinned
to CPUs 12 to 14::

    make THREADS=3 CPUS=12-14 OUTRIGGER_NETLIST=build/topback/run3/placed.v \
        ENGINE_NETLIST=build/ldpc_engine/final/ldpc_engine.v \
        power-off-rtl power-off-top power-off-bad-cases checks-bad-cases-committed

Making the partition state unknown
----------------------------------

The first netlist attempt set the state of every partition flop to X by
changing the notifier of its kit model in every cycle with the rail off. The
simulation then slowed from the start of traffic on, long before the rail
dropped: ten cycles took about a minute by cycle 220, and the run was
stopped there. The run now forces the
outputs of each partition's 380 port buffers to X instead and leaves the kit
cells alone. Unknown values then reach every flop within 4 cycles::

    power: [1334] 0 of 16864 partition flops known at the end of the off window

.. list-table::
   :header-rows: 1

   * - figure
     - notifier of every flop
     - port buffers forced
   * - cycles simulated
     - 228, stopped
     - 2,509 (case ``basic``)
   * - wall time
     - 6 min
     - 22 s with the build
   * - partition flops unknown with the rail off
     - not reached
     - 16,864 of 16,864

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - case
     - codewords queued at isolation
     - beats taken / cycles stalled, rail off
     - codewords sent / delivered
     - unknown output samples
     - verdict
   * - RTL
     - ``basic``
     - 2
     - 385 / 13
     - 16 / 16
     - 0
     - PASS
   * - RTL
     - ``workload``
     - 5
     - 228 / 171
     - 96 / 96
     - 0
     - PASS
   * - netlists
     - ``basic``
     - 2
     - 385 / 13
     - 16 / 16
     - 0
     - PASS
   * - netlists
     - ``workload``
     - 5
     - 228 / 171
     - 96 / 96
     - 0
     - PASS

The netlist runs delivered every packet in the same cycle as the RTL runs.
``power-off-rtl`` took 20 s and ``power-off-top`` 27 s for both cases, and
42 s when it was repeated on a busier machine. The
lines of the netlist run on ``workload``::

    power: [454] pmc_down_req raised with 6 of 48 codewords begun, 1 delivered, 5 in the block
    power: [796] pmc_down_ack 1 after 343 cycles (power-down)
    power: [799] rail dropped, partition outputs forced unknown, second pass queued with tag key 00000100
    power: [1198] rail off for 400 cycles: 228 beats taken and 171 cycles stalled at the ingress
    power: [1233] pmc_down_ack 0 after 24 cycles (restore)
    power: [7278] 96 codewords sent, 96 delivered, 0 lost; 0 unknown samples of top outputs
    POWER OFF PASS

Bad inputs
----------

With the clamp gate of ``ul_valid`` of ``u_engine0`` made a buffer in a copy
of the netlist, the check fails 2 cycles after the rail drops::

    power: FAIL m_axis_tvalid is X in clk cycle 936
    power: FAIL m_axis_tdata is XXXxXXX0XX0XXXXXXXXXXXXXXXXXXXX in clk cycle 936
    power: run stopped 500 cycles after the first error, 4 errors
    POWER OFF FAIL

The RTL copy whose clamps of ``u_engine0`` never isolate fails on the same
output in the same cycle, and the RTL assertions of the egress and dispatch
fire as well. A simulator that prints no verdict fails the check. Both RTL
cases ran in ``checks-bad-cases-committed``, which ended with every case as
expected.

Not checked
-----------

The run has no delays, powers down once per run at one point of the stream,
keeps scan, BIST and the TAP idle, and does not check the top's own scan
outputs (*Netlist checks*, section *Four-state power-off*). The RTL runs log
warnings for the registers that both the design and a probe write, which is
how the probes work.

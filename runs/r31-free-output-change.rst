r31: release 1.6's change in metal, first layouts
=================================================

Release 1.6 changes the freed-pointer output stage of release 1.2.1 in metal (``doc/plan.rst``,
Release 1.6). ``make eco2-layout`` plans the change from release 1.2.1's final netlist
(``eco/free_output_plan.py``), applies it to release 1.2.1's final database (``eco/free_output.tcl``),
routes the touched nets and writes the variant ``eco2``; ``make eco2-views`` builds its views. Each
layout took about 70 s with 8 threads.

The plan found every term by simulation and moved 44 pins: 12 bypass pins and 24 load-enable pins of
the ``free_ptr`` bits, 2 load-enable pins of ``free_out_valid``, 6 pins of the write pointer and 2 of
the count's bit 0. Its check of the changed netlist, every register's next state on 8,192 random
states against the patched RTL, stopped two first recipes whose write-pointer terms had the wrong
polarity, before any layout ran.

Cause of the first layout's miss. The spares were taken in the plan's order, the write pointer's gates
first, so the groups beside the output stage (g55, g66) went to them and the pointer's gates came from
g65 and g67, 31 to 50 um from their loads. The late gates also hung on the input buffer of
``free_ready`` and its inverter::

     5   11.8  218.5  110.2  880.7 ^ input382/Y (HB1xp67_ASAP7_75t_L)
     8   22.5  237.0  158.4 1039.0 v _070403_/Y (INVx1_ASAP7_75t_L)
     ...
     9   12.0  193.2   58.8 1350.5 ^ spare_g67_oai21/Y (OAI21x1_ASAP7_75t_L)
                            -136.4   slack (VIOLATED)

Fix. The pointer's gates are placed first, beside their loads, and ``free_ready`` reaches the late
gates through a spare BUFx2 and a spare INVx2 of its own (group g55, 0.8 and 1.5 um from their first
loads), so that the input buffer and its inverter keep one more load each and their slews fall back.

.. list-table:: Slack at SS of the changed endpoints (ps), release 1.2.1's extracted layout and after
   :header-rows: 1

   * - endpoint
     - release 1.2.1
     - first layout
     - second layout
   * - ``free_out_valid``
     - +245.5
     - -135.0
     - +124.6
   * - ``free_ptr`` bits, worst
     - +150.4
     - -122.8
     - +132.3
   * - ``fifo_wr`` bits, worst
     - +265.7
     - +142.6
     - +235.9
   * - ``fifo_count[0]``
     - +370.7
     - +122.5
     - +290.8
   * - every path from ``free_ready``, hold at FF
     - +28.4
     - +66.0
     - +46.4

At TT and FF the second layout keeps at least +274.9 and +358.0 ps of setup on the ``free_ready``
paths; hold at the changed endpoints is at least +57.8 ps at SS and +23.5 ps at FF, as before the
change. The stage's report lists each moved pin with its old and new net, each spare with its distance
from its nearest and farthest load (the pointer's three late gates 10.5 to 32.1 um), and the slacks
by corner before and after.

Routing. The stage destroyed the wires of 43 nets (the moved pins' old and new nets, the spares' input
nets and the sources of the new terms) and routed them incrementally; the detailed router also moved
the wires of 11 neighbouring nets while clearing the 4 violations of its first pass, so the sign-off
counts 54 nets rerouted. No violation is left, and no clock trunk left M6 and M7.

Sign-off of the second layout, in parts (``--only`` equivalence and the layout checks, before the
bench patch was ready)::

    PASS  equiv        6 of 6 items passed, 57 s
    PASS  rtl          6 of 6 items passed, 90 s
    PASS  frozen       8 of 8 items passed, 169 s
    PASS  slack        42 of 42 items passed, 249 s
    PASS  drc          3 of 3 items passed, 576 s
    PASS  ir           2 of 2 items passed, 743 s
        note: nets_rerouted = 54, with no bound
    INSERTION SS core_clk sinks 11524 max 292.8 min 261.8 mean 277.2 ps limit 350.0 over 0 PASS
    INSERTION TT core_clk sinks 11524 max 213.5 min 188.8 mean 201.8 ps limit 350.0 over 0 PASS
    INSERTION FF core_clk sinks 11524 max 169.4 min 146.7 mean 159.2 ps limit 350.0 over 0 PASS

Worst setup +55.7 ps at SS (func) and +113.0 ps (shift), hold +10.9 ps at FF and +29.4 ps at SS, as in
release 1.2.1; cell area 8,739.6 um2; no cell added, removed, moved or resized. The goals check could
not pass in this partial run, which measured no bench figure. The bench, coverage, mutants, gate runs
and faults ran in r32.

The rest of the sign-off on the same layout, before the record run (``--only
lock,design,bench,coverage,mutants,gatesim,faults``)::

    PASS  bench        16 of 16 items passed, 130 s
    PASS  coverage     3 of 3 items passed, 139 s
    PASS  mutants      2 of 2 items passed, 318 s
    PASS  gatesim      24 of 24 items passed, 371 s
    PASS  faults       1 of 1 items passed, 167 s

Freed pointer 4 cycles and first copy 6 in the ``latency`` run (``free_burst_latency_cycles`` 4),
lines 100% and branches 99.767% as in release 1.2.1, 27 of 30 mutants with release 1.2.1's three
survivors, and the fault ``take_bypass_held`` failed the bench. ``make sim-free-burst`` gave::

    base_rtl   1.1198  burst 5 cycles, fails with the burst's message  PASS
    eco_final  1.1198  burst 5 cycles, fails with the burst's message  PASS
    eco2_final 1.1198  burst 4 cycles, passes  PASS
    SIM FREE BURST PASS: 9 of 9 runs as required

and ``make bench-periods`` passed 513 of 513 runs, release 1.6's RTL and netlists at the five periods
among them.

``make sim-free-burst`` was also given wrong inputs, and failed each time: release 1.6's final
netlist in place of release 1.2's gave ``passes, must fail``, release 1.2's synthesized netlist in
place of release 1.6's gave ``fails, must pass``, and a missing netlist gave ``no netlist, ... does not
exist FAIL`` and ``SIM FREE BURST FAIL: 6 of 9 runs as required``. At 1.000 ns releases 1.2 and 1.2.1
fail first on the ``latency`` run's earlier samples (pointer 2975 freed after 6 cycles), which the
target reports as ``fails first otherwise``, so it runs at 1.1198 ns. The fault patch, applied by hand
to a copy of release 1.6's sources, made ``make sim-eco2-latency`` end with ``SIM ECO2 LATENCY FAIL:
free burst in bank 3: pointer 13 at the port 5 cycles after its last decrement``, and the assertions
``no_output_bubble`` and ``fifo_behind_output`` fired in the same run.

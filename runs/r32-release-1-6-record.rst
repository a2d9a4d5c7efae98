r32: release 1.6, sign-off recorded
===================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit ``c550bd3`` with an empty
build folder and took 87m28.623s. It rebuilt releases 1.2 and 1.2.1, applied release 1.6's change to release
1.2.1's final database (the plan and the layout stage of r31), built the derivative, compared the
layout digests, signed off the five configurations and ran the own checks and runs. The record wrote
release 1.6's 25 figures into ``runs/signoff.csv``, and the derivative's new figure
``bench_free_burst_latency_cycles`` (4 at both grades); every earlier row kept its value.

Layout digests, first::

    equal    build/b8/synth/perham_repl_b8.v
    equal    build/flow/final/perham_repl.def
    equal    build/eco/final/perham_repl.def
    equal    build/eco2/final/perham_repl.def
    equal    build/b8/final/perham_repl_b8.def
    LAYOUT DIGESTS PASS: 5 of 5 files equal to signoff/layout_digests.txt

Verdicts::

    SIGNOFF PASS perham_repl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS perham_repl_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS perham_repl_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    SIGNOFF PASS perham_repl_b8: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    SIGNOFF PASS perham_repl_b8_1g: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

Release 1.6 (``perham_repl_eco2``)::

    PASS  bench        16 of 16 items passed, 141 s
    PASS  slack        42 of 42 items passed, 175 s
    PASS  equiv        6 of 6 items passed, 181 s
    PASS  frozen       8 of 8 items passed, 190 s
    PASS  coverage     3 of 3 items passed, 198 s
    PASS  rtl          6 of 6 items passed, 234 s
    PASS  gatesim      24 of 24 items passed, 512 s
    PASS  mutants      2 of 2 items passed, 548 s
    PASS  drc          3 of 3 items passed, 551 s
    PASS  power        4 of 4 items passed, 615 s
    PASS  ir           2 of 2 items passed, 683 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 186 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared
            note: survivor 6 (all): ../rec32-build/eco2/src/rtl/copy_walker.sv:269: u_copy_walker.infl_half stuck at 0 in 'if (issue) begin', in the logic of u_copy_walker.in
            note: survivor 8 (all): ../rec32-build/eco2/src/rtl/class_queues.sv:78: u_core_rst_sync.rst stuck at 0 in 'count[c] <= count_next[c]', in the logic of u_class_que
            note: survivor 11 (all): ../rec32-build/eco2/src/rtl/sync_2ff.sv:11: u_apb_regs.u_req_sync.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_

Own checks and runs of release 1.6 after its sign-off::

    RULES PASS
    INSERTION SS core_clk sinks 11524 max 292.8 min 261.8 mean 277.2 ps limit 350.0 over 0 PASS
    INSERTION TT core_clk sinks 11524 max 213.5 min 188.8 mean 201.8 ps limit 350.0 over 0 PASS
    INSERTION FF core_clk sinks 11524 max 169.4 min 146.7 mean 159.2 ps limit 350.0 over 0 PASS
    SLVT_SHARE 2.00% limit 35.00% PASS
    SCAN_SHIFT chains 8 structural_faults 0 simulated_faults 0 PASS (log build/eco2/checks/scan/scan_shift.log)
    XPROP PASS
    VIEWS 0 faults PASS
    SPARES 86 groups of 86 planned, 946 cells, farthest logic cell from a group 18.85 um (limit 20 um): PASS
    base_rtl   1.1198  burst 5 cycles, fails with the burst's message  PASS
    base_synth 1.1198  burst 5 cycles, fails with the burst's message  PASS
    base_final 1.1198  burst 5 cycles, fails with the burst's message  PASS
    eco_rtl    1.1198  burst 5 cycles, fails with the burst's message  PASS
    eco_synth  1.1198  burst 5 cycles, fails with the burst's message  PASS
    eco_final  1.1198  burst 5 cycles, fails with the burst's message  PASS
    eco2_rtl   1.1198  burst 4 cycles, passes  PASS
    eco2_synth 1.1198  burst 4 cycles, passes  PASS
    eco2_final 1.1198  burst 4 cycles, passes  PASS
    SIM FREE BURST PASS: 9 of 9 runs as required

Runs after the derivative's sign-offs::

    BENCH RUNS PASS: 3 of 3 runs passed
    SIM B8 IDLE GATES PASS
    BENCH RUNS PASS: 3 of 3 runs passed
    SIM B8 IDLE GATES PASS
    BENCH RUNS PASS: 513 of 513 runs passed
    test-layout-digests: failed as it must, on the edited DEF

make signoff exited with 0.

.. list-table:: Release 1.6 against release 1.2.1, both from this run
   :header-rows: 1

   * - figure
     - release 1.2.1
     - release 1.6
   * - setup SS func, shift; hold SS, FF
     - +55.7, +113.0; +29.4, +10.9 ps
     - +55.7, +113.0; +29.4, +10.9 ps
   * - ``core_clk`` insertion max at SS, TT, FF
     - 292.8, 213.5, 169.4 ps
     - 292.8, 213.5, 169.4 ps
   * - cells added, removed, moved; ``cell_area_um2``; nets rerouted
     - 0, 0, 0; 8,739.6 um2; 68 (against release 1.2)
     - 0, 0, 0; 8,739.6 um2; 54 (against release 1.2.1)
   * - freed pointer, first copy (``latency``); burst pointers
     - 5, 6 cycles; not driven by its bench
     - 4, 6 cycles; 4 cycles each
   * - stress copy rate, random heads
     - 81.36%
     - 81.04%
   * - power at the workload (estimate), IR drop VDD
     - 48.59 mW, 0.94%
     - 48.60 mW, 0.94%
   * - coverage lines, branches; mutants (control)
     - 100%, 99.767%; 27 of 30 (20 of 20)
     - 100%, 99.767%; 27 of 30 (20 of 20)

The stress run's copy rate differs by 0.32 points. With freed pointers returning a cycle earlier in
bursts the run's traffic is not the same cycle for cycle; the difference was not traced further. The
run is the listed miss ``sustained_rate_one_copy`` in both releases. Nothing was left unrun in this record: every
check of the five configurations ran, and the only items not applicable are the ones the sign-off
names.

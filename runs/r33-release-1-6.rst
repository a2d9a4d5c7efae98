r33: release 1.6, signed off with --release
==========================================

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of commit ``bc8e4e5``, the release
commit of release 1.6, with an empty build folder, and took 110m56.878s. It rebuilt releases 1.2 and 1.2.1,
applied release 1.6's change, built the derivative, compared the layout digests, signed off the five
configurations with the release bars, under which nothing may stay open and each configuration's
figures are compared with ``runs/signoff.csv``, and ran the own checks and runs.

Layout digests, first::

    equal    build/b8/synth/perham_repl_b8.v
    equal    build/flow/final/perham_repl.def
    equal    build/eco/final/perham_repl.def
    equal    build/eco2/final/perham_repl.def
    equal    build/b8/final/perham_repl_b8.def
    LAYOUT DIGESTS PASS: 5 of 5 files equal to signoff/layout_digests.txt

Verdicts::

    SIGNOFF PASS perham_repl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS perham_repl_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS perham_repl_eco2: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS perham_repl_b8: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS perham_repl_b8_1g: 30 passed; not applicable: lock, antenna, rebuilt, levels

Release 1.6 (``perham_repl_eco2``)::

    PASS  bench        16 of 16 items passed, 169 s
    PASS  equiv        6 of 6 items passed, 224 s
    PASS  slack        42 of 42 items passed, 238 s
    PASS  frozen       8 of 8 items passed, 261 s
    PASS  coverage     3 of 3 items passed, 264 s
    PASS  rtl          6 of 6 items passed, 426 s
    PASS  gatesim      24 of 24 items passed, 660 s
    PASS  power        4 of 4 items passed, 755 s
    PASS  drc          3 of 3 items passed, 772 s
    PASS  mutants      2 of 2 items passed, 776 s
    PASS  ir           2 of 2 items passed, 840 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       1 of 1 items passed, 213 s
    PASS  record       27 of 27 items passed, 0 s
            note: survivor 6 (all): ../rel33-build/eco2/src/rtl/copy_walker.sv:269: u_copy_walker.infl_half stuck at 0 in 'if (issue) begin', in the logic of u_copy_walker.in
            note: survivor 8 (all): ../rel33-build/eco2/src/rtl/class_queues.sv:78: u_core_rst_sync.rst stuck at 0 in 'count[c] <= count_next[c]', in the logic of u_class_que
            note: survivor 11 (all): ../rel33-build/eco2/src/rtl/sync_2ff.sv:11: u_apb_regs.u_req_sync.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_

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

The record check compared every recorded figure with ``runs/signoff.csv`` as r32 wrote it: 26 of 26
for releases 1.2 and 1.2.1, 27 of 27 for release 1.6 and for the derivative at both grades, so every
figure of r32 holds in the release. CI ran on a clean checkout of the same commit beside the last 15
minutes of this run, which made the run longer than r32.

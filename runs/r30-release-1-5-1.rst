r30: release 1.5.1, signed off with --release
=============================================

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of commit ``df48129``, the release
commit of release 1.5.1, with an empty build folder, and took 66m4.357s. It rebuilt releases 1.2 and 1.2.1
and the derivative, compared the layout digests, signed off the four configurations with the release
bars, under which nothing may stay open, and ran the own checks and runs. The sign-off ran the bench
at each design file's period (1.1198 ns, and 1.000 ns for ``perham_repl_b8_1g``); ``make
bench-periods`` ran it at the five periods.

Layout digests, first::

    equal    build/b8/synth/perham_repl_b8.v
    equal    build/flow/final/perham_repl.def
    equal    build/eco/final/perham_repl.def
    equal    build/b8/final/perham_repl_b8.def
    LAYOUT DIGESTS PASS: 4 of 4 files equal to signoff/layout_digests.txt

Verdicts::

    SIGNOFF PASS perham_repl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS perham_repl_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS perham_repl_b8: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS perham_repl_b8_1g: 30 passed; not applicable: lock, antenna, rebuilt, levels

The derivative at 1.0 GHz::

    PASS  bench        16 of 16 items passed, 147 s
    PASS  slack        42 of 42 items passed, 196 s
    PASS  frozen       4 of 4 items passed, 202 s
    PASS  coverage     3 of 3 items passed, 225 s
    PASS  gatesim      24 of 24 items passed, 640 s
    PASS  mutants      2 of 2 items passed, 645 s
    PASS  power        4 of 4 items passed, 678 s
    PASS  ir           2 of 2 items passed, 747 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       1 of 1 items passed, 8 s
    PASS  record       26 of 26 items passed, 0 s
    figures: bench_copy_rate_pct=100 bench_dec_rate_pct=100 bench_cycles=17524 bench_copy_rate_stress_pct=100 bench_dec_rate_stress_pct=100 bench_copy_rate_aligned_pct=100 bench_dec_rate_aligned_pct=100 b

The derivative at 893 MHz::

    PASS  bench        16 of 16 items passed, 138 s
    PASS  slack        42 of 42 items passed, 164 s
    PASS  coverage     3 of 3 items passed, 180 s
    PASS  gatesim      24 of 24 items passed, 549 s
    PASS  mutants      2 of 2 items passed, 558 s
    PASS  power        4 of 4 items passed, 671 s
    PASS  ir           2 of 2 items passed, 744 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       1 of 1 items passed, 6 s
    PASS  record       26 of 26 items passed, 0 s

Own checks and runs after the sign-offs::

    RULES PASS
    INSERTION SS core_clk sinks 13184 max 310.3 min 269.9 mean 287.8 ps limit 350.0 over 0 PASS
    INSERTION TT core_clk sinks 13184 max 228.2 min 194.7 mean 212.2 ps limit 350.0 over 0 PASS
    INSERTION FF core_clk sinks 13184 max 183.9 min 152.0 mean 169.6 ps limit 350.0 over 0 PASS
    SLVT_SHARE 1.15% limit 35.00% PASS
    SCAN_SHIFT chains 8 structural_faults 0 simulated_faults 0 PASS (log build/b8/checks/scan/scan_shift.log)
    XPROP PASS
    VIEWS 0 faults PASS
    SPARES 88 groups of 88 planned, 968 cells, farthest logic cell from a group 18.66 um (limit 20 um): PASS
    PINS 374 signal pins against 374 of build/flow/final/perham_repl.def: PASS
    BENCH RUNS PASS: 3 of 3 runs passed
    SIM B8 IDLE GATES PASS
    BENCH RUNS PASS: 303 of 303 runs passed
    LAYOUT DIGESTS FAIL: 1 of 4 files differ from signoff/layout_digests.txt or are missing
    test-layout-digests: failed as it must, on the edited DEF

make signoff exited with 0

The line ``LAYOUT DIGESTS FAIL`` is the digest comparison's bad input (``make test-layout-digests``,
a copy of the base's final DEF with one placement moved), which must fail and did; the comparison of
the built files came first and passed. The idle-gate test passed at 1.1198 and at 1.000 ns (3 of 3
runs each), and the runs at five periods passed 303 of 303. Every figure lay within 2% of the record
of r29 (``record``, 26 of 26 at both grades), and the four final netlists and DEFs that the digests
name equal r29's byte for byte.

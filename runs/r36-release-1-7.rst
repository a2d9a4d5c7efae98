r36: release 1.7, signed off with --release
===========================================

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of commit ``b22acd7``, the release
commit of release 1.7, with an empty build folder, and took 133m41.543s. It rebuilt releases 1.2 and 1.2.1,
applied release 1.6's change, built the derivative and its second footprint, compared the layout
digests, signed off the seven configurations with the release bars, under which nothing may stay open
and each configuration's figures are compared with ``runs/signoff.csv``, and ran the own checks
and runs.

Layout digests, first::

    equal    build/b8/synth/perham_repl_b8.v
    equal    build/flow/final/perham_repl.def
    equal    build/eco/final/perham_repl.def
    equal    build/eco2/final/perham_repl.def
    equal    build/b8/final/perham_repl_b8.def
    equal    build/b8s/final/perham_repl_b8s.def
    LAYOUT DIGESTS PASS: 6 of 6 files equal to signoff/layout_digests.txt

Verdicts::

    SIGNOFF PASS perham_repl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS perham_repl_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS perham_repl_eco2: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS perham_repl_b8: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS perham_repl_b8_1g: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS perham_repl_b8s: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS perham_repl_b8s_1g: 30 passed; not applicable: lock, antenna, rebuilt, levels

``perham_repl_b8s``::

    PASS  macros       15 of 15 items passed, 139 s
    PASS  bench        16 of 16 items passed, 145 s
    PASS  equiv        6 of 6 items passed, 184 s
    PASS  frozen       2 of 2 items passed, 197 s
    PASS  slack        42 of 42 items passed, 210 s
    PASS  coverage     3 of 3 items passed, 224 s
    PASS  rtl          6 of 6 items passed, 267 s
    PASS  gatesim      24 of 24 items passed, 624 s
    PASS  mutants      2 of 2 items passed, 625 s
    PASS  drc          3 of 3 items passed, 645 s
    PASS  power        4 of 4 items passed, 669 s
    PASS  ir           2 of 2 items passed, 731 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       1 of 1 items passed, 5 s
    PASS  record       27 of 27 items passed, 0 s

``perham_repl_b8s_1g``::

    PASS  equiv        6 of 6 items passed, 154 s
    PASS  macros       15 of 15 items passed, 159 s
    PASS  bench        16 of 16 items passed, 160 s
    PASS  frozen       2 of 2 items passed, 167 s
    PASS  slack        42 of 42 items passed, 170 s
    PASS  coverage     3 of 3 items passed, 192 s
    PASS  rtl          6 of 6 items passed, 225 s
    PASS  gatesim      24 of 24 items passed, 576 s
    PASS  mutants      2 of 2 items passed, 591 s
    PASS  drc          3 of 3 items passed, 593 s
    PASS  power        4 of 4 items passed, 700 s
    PASS  ir           2 of 2 items passed, 760 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       1 of 1 items passed, 7 s
    PASS  record       27 of 27 items passed, 0 s

Own checks and runs of the footprint after its sign-offs::

    RULES PASS
    INSERTION SS core_clk sinks 13162 max 321.1 min 266.7 mean 286.7 ps limit 350.0 over 0 PASS
    INSERTION TT core_clk sinks 13162 max 231.8 min 195.5 mean 208.8 ps limit 350.0 over 0 PASS
    INSERTION FF core_clk sinks 13162 max 181.6 min 153.7 mean 165.0 ps limit 350.0 over 0 PASS
    SLVT_SHARE 2.02% limit 35.00% PASS
    SCAN_SHIFT chains 8 structural_faults 0 simulated_faults 0 PASS (log build/b8s/checks/scan/scan_shift.log)
    XPROP PASS
    VIEWS 0 faults PASS
    SPARES 66 groups of 66 planned, 726 cells, farthest logic cell from a group 18.06 um (limit 20 um): PASS
    VIEWS 0 faults PASS
    utilization 63.27% on the plan's basis (at most 64% for perham_repl_b8s, the 53% band being the base's alone), core 200.988 x 125.820 um (aspect 1.5974), die 25998.9 um2,
    PASS
    SPARES 66 groups of 66 planned, 726 cells, farthest logic cell from a group 18.06 um (limit 20 um): PASS
    NETLIST build/b8s/synth/perham_repl_b8s.v against build/b8/synth/perham_repl_b8.v with perham_repl_b8=perham_repl_b8s mapped, 354016 lines, 49501 cell lines: PASS
    FAIL: line 122035 of build/b8s/checks/tests/netlist/changed.v reads 'BUFx2_ASAP7_75t_L _052336_ (', line 122035 of build/b8/synth/perham_repl_b8.v 'INVx1_ASAP7_75t_L _052
    NETLIST build/b8s/checks/tests/netlist/changed.v against build/b8/synth/perham_repl_b8.v with perham_repl_b8=perham_repl_b8s mapped, 354016 lines, 49501 cell lines: FAIL
    b8s-test-netlist: failed as it must, on the changed gate
    PINS 374 signal pins against 374 of b8s/pins.csv: PASS
    FAIL: pin free_ptr[3] is at (150.972, 127.938), the reference at (150.924, 127.938)
    b8s-test-pins: failed as it must
    b8s-test-pin-table: the committed table is the generator's
    register median: 3154 core_clk register clock pins, median late arrival 275.22
    gate and buffer delay over 12 gates: mean 78.5, least 74.7, most 82.3
    BENCH RUNS PASS: 3 of 3 runs passed
    SIM B8S IDLE GATES PASS
    BENCH RUNS PASS: 3 of 3 runs passed
    SIM B8S IDLE GATES PASS

Runs after the derivative's sign-offs::

    BENCH RUNS PASS: 3 of 3 runs passed
    SIM B8 IDLE GATES PASS
    BENCH RUNS PASS: 3 of 3 runs passed
    SIM B8 IDLE GATES PASS
    BENCH RUNS PASS: 738 of 738 runs passed
    test-layout-digests: failed as it must, on the edited DEF

make signoff exited with 0.

Every configuration passed ``record`` under the release bars: 26 of 26 figures for releases 1.2 and
1.2.1 and 27 of 27 for release 1.6, the derivative and the second footprint at both grades, each equal
to the row that r35 wrote. Nothing was left unrun: every check of the seven configurations ran, and
the only items not applicable are the ones the sign-off names. CI ran beside the first 18 minutes of
this run on a fresh clone of the same commit with an empty home folder: 18 steps passed, 0 failed, in
1,106 s.

r35: release 1.7, sign-off recorded
===================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit ``23c2cb6`` with an empty
build folder and took 122m3.839s. It rebuilt releases 1.2 and 1.2.1, applied release 1.6's change, built the
derivative and its second footprint ``perham_repl_b8s`` (the layout of r34), compared the layout
digests, signed off the seven configurations and ran the own checks and runs. The record wrote the
footprint's figures at both grades into ``runs/signoff.csv``; every earlier row kept its value.

Layout digests, first::

    equal    build/b8/synth/perham_repl_b8.v
    equal    build/flow/final/perham_repl.def
    equal    build/eco/final/perham_repl.def
    equal    build/eco2/final/perham_repl.def
    equal    build/b8/final/perham_repl_b8.def
    equal    build/b8s/final/perham_repl_b8s.def
    LAYOUT DIGESTS PASS: 6 of 6 files equal to signoff/layout_digests.txt

Verdicts::

    SIGNOFF PASS perham_repl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS perham_repl_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS perham_repl_eco2: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    SIGNOFF PASS perham_repl_b8: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    SIGNOFF PASS perham_repl_b8_1g: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    SIGNOFF PASS perham_repl_b8s: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    SIGNOFF PASS perham_repl_b8s_1g: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

``perham_repl_b8s``::

    PASS  macros       15 of 15 items passed, 146 s
    PASS  bench        16 of 16 items passed, 150 s
    PASS  equiv        6 of 6 items passed, 206 s
    PASS  slack        42 of 42 items passed, 213 s
    PASS  frozen       2 of 2 items passed, 214 s
    PASS  coverage     3 of 3 items passed, 228 s
    PASS  rtl          6 of 6 items passed, 267 s
    PASS  gatesim      24 of 24 items passed, 615 s
    PASS  mutants      2 of 2 items passed, 617 s
    PASS  drc          3 of 3 items passed, 625 s
    PASS  power        4 of 4 items passed, 728 s
    PASS  ir           2 of 2 items passed, 786 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       1 of 1 items passed, 7 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared

``perham_repl_b8s_1g``::

    PASS  macros       15 of 15 items passed, 159 s
    PASS  bench        16 of 16 items passed, 176 s
    PASS  slack        42 of 42 items passed, 228 s
    PASS  equiv        6 of 6 items passed, 229 s
    PASS  frozen       2 of 2 items passed, 237 s
    PASS  coverage     3 of 3 items passed, 258 s
    PASS  rtl          6 of 6 items passed, 303 s
    PASS  mutants      2 of 2 items passed, 628 s
    PASS  drc          3 of 3 items passed, 645 s
    PASS  power        4 of 4 items passed, 660 s
    PASS  gatesim      24 of 24 items passed, 692 s
    PASS  ir           2 of 2 items passed, 748 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       1 of 1 items passed, 9 s
    N/A   record       25 figures were written to runs/signoff.csv, not compared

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

.. list-table:: The second footprint against release 1.5.1's, both from this run
   :header-rows: 1

   * - figure
     - ``perham_repl_b8`` (893 MHz / 1.0 GHz)
     - ``perham_repl_b8s`` (893 MHz / 1.0 GHz)
   * - die area
     - 29,444.7 um2
     - 25,998.9 um2
   * - setup SS func; shift
     - +146.9 / +27.1 ps; +188.6 / +68.8 ps
     - +151.4 / +31.6 ps; +197.4 / +77.6 ps
   * - hold SS, FF
     - +29.8, +10.6 ps
     - +29.5, +10.5 ps
   * - cell area; placed cells
     - 9,554.3 um2; 56,831
     - 9,600.5 um2; 57,647
   * - power at the workload (estimate)
     - 35.44 / 37.39 mW
     - 35.76 / 37.75 mW
   * - IR drop VDD
     - 0.57% / 0.61%
     - 0.77% / 0.78%
   * - clock slew at TT
     - 28.3 ps
     - 28.8 ps
   * - coverage branches; mutants
     - 99.775%; 26 of 30
     - 99.775%; 26 of 30

Every figure of the footprint equals that of its first sign-offs in r34: the clean checkout rebuilt the
same layout (the digest of its final DEF is equal). Nothing was left unrun in this record: every check
of the seven configurations ran, and the only items not applicable are the ones the sign-off names.
CI ran beside this record on a fresh clone of the same commit with an empty home folder: 18 steps
passed, 0 failed, in 927 s.

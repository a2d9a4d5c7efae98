r29: release 1.5.1, record run
==============================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of ``a2450f4`` with an empty build folder
and took 70 min 5 s. It rebuilt releases 1.2 and 1.2.1 and the derivative from the repository,
compared the layout digests, signed off the four configurations and ran the own checks and runs.
runs/signoff.csv took the figures of this run (30 rows changed, all of the derivative's two
configurations). The sign-off ran the bench at each design file's period only: 1.1198 ns for
``perham_repl``, ``perham_repl_eco1`` and ``perham_repl_b8``, 1.000 ns for ``perham_repl_b8_1g``;
``make bench-periods`` ran the bench at 1.1198, 1.000, 0.998, 1.002 and 1.25 ns on the derivative and
at 1.1198 ns on the base and release 1.2.1.

Layout digests, first::

    equal    build/b8/synth/perham_repl_b8.v
    equal    build/flow/final/perham_repl.def
    equal    build/eco/final/perham_repl.def
    equal    build/b8/final/perham_repl_b8.def
    LAYOUT DIGESTS PASS: 4 of 4 files equal to signoff/layout_digests.txt

Verdicts::

    SIGNOFF PASS perham_repl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS perham_repl_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS perham_repl_b8: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    SIGNOFF PASS perham_repl_b8_1g: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

The derivative at 1.0 GHz, every check but the lock check, which has no locked copy to compare in a
clone::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 37 s
    PASS  grid         7 of 7 items passed, 46 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  structure    6 of 6 items passed, 70 s
    PASS  macros       15 of 15 items passed, 140 s
    PASS  crossings    6 of 6 items passed, 154 s
    PASS  bench        16 of 16 items passed, 159 s
    PASS  parasitics   3 of 3 items passed, 178 s
    PASS  electrical   13 of 13 items passed, 181 s
    PASS  slack        42 of 42 items passed, 189 s
    PASS  corners      11 of 11 items passed, 195 s
    PASS  frozen       4 of 4 items passed, 197 s
    PASS  design       14 of 14 items passed, 199 s
    PASS  equiv        6 of 6 items passed, 210 s
    PASS  coverage     3 of 3 items passed, 219 s
    PASS  rtl          6 of 6 items passed, 272 s
    PASS  lvs          7 of 7 items passed, 322 s
    PASS  gatesim      24 of 24 items passed, 550 s
    PASS  mutants      2 of 2 items passed, 554 s
    PASS  routing      6 of 6 items passed, 555 s
    PASS  constrained  19 of 19 items passed, 557 s
    PASS  exceptions   3 of 3 items passed, 557 s
    PASS  clocks       16 of 16 items passed, 557 s
    PASS  sdc          21 of 21 items passed, 558 s
    PASS  drc          3 of 3 items passed, 561 s
    PASS  power        4 of 4 items passed, 654 s
    PASS  ir           2 of 2 items passed, 720 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       1 of 1 items passed, 6 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    figures: bench_copy_rate_pct=100 bench_dec_rate_pct=100 bench_cycles=17524 bench_copy_rate_stress_pct=100 bench_dec_rate_stress_pct=100 bench_copy_rate_aligned_pct=100 bench_dec_rate_aligned_pct=100 b

Of the derivative at 893 MHz, the checks that moved with the bench and the RTL::

    PASS  bench        16 of 16 items passed, 159 s
    PASS  slack        42 of 42 items passed, 172 s
    PASS  coverage     3 of 3 items passed, 192 s
    PASS  gatesim      24 of 24 items passed, 557 s
    PASS  mutants      2 of 2 items passed, 563 s
    PASS  power        4 of 4 items passed, 630 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       1 of 1 items passed, 6 s
    figures: bench_copy_rate_pct=100 bench_dec_rate_pct=100 bench_cycles=17030 bench_copy_rate_stress_pct=100 bench_dec_rate_stress_pct=100 bench_copy_rate_aligned_pct=100 bench_dec_rate_aligned_pct=100 b

Coverage at both grades: lines 100% (869 of 869), branches 99.775% (443 of 444; not
``apb_regs.sv:156`` else, the branch that release 1.5 also left, at 442 of 443). Mutants at both
grades: 26 of 30, 20 of 20 in control logic, survivors::

    survivor 6 (all): b8/src/rtl/copy_walker.sv:281: u_copy_walker.infl_half stuck at 0 in 'if (issue) begin', in the logic of u_copy_walker.infl_half
    survivor 8 (all): b8/src/rtl/class_queues.sv:78: u_core_rst_sync.rst stuck at 0 in 'count[c] <= count_next[c]', in the logic of u_class_queues.count
    survivor 11 (all): b8/src/rtl/sync_2ff.sv:11: u_apb_regs.u_req_sync.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_apb_regs.u_req_sync.q
    survivor 14 (all): b8/src/rtl/sram_256x64.sv:24: u_apb_bridge.req_wide[12] stuck at 1 at pin wd_in of u_entry_walker.u_entry_mem1.u_ram

Own checks on the derivative's layout, then the idle-gate test at 1.1198 and 1.000 ns, the runs at
five periods and the digest comparison's bad input::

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
    differs  build/flow/final/perham_repl.def: 6b755e6981ceefefa3095a7739e9851118fafa4bdb3c60715536a931046535d3, committed ad27e2d3f6cfcc166f6784727095753cb98cfc4bdc0b9c83148
    LAYOUT DIGESTS FAIL: 1 of 4 files differ from signoff/layout_digests.txt or are missing
    test-layout-digests: failed as it must, on the edited DEF
    utilization 55.79% on the plan's basis (at most 56% for perham_repl_b8 on the release 1.2 outline, the 53% band being the base's alone), core 214.22 x

The idle-gate test passed at both periods (3 of 3 runs each). r27 gives one line of each of the 303
runs at five periods; here all 303 passed again. Releases 1.2 and
1.2.1 passed as in r26, with their final DEFs' digests equal to release 1.5's.

r20: sign-off of release 1.3, the derivative perham_repl_b8, recorded
=====================================================================

Release 1.3 adds the derivative ``perham_repl_b8`` beside releases 1.2 and 1.2.1 (``doc/plan.rst``,
Derivative perham_repl_b8). The lock was copied and ``signoff lock`` passed in the working tree
(2 of 2 locked files equal; the testbench is no longer locked).

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit ``0220bb9`` with an empty build
folder and took 43 minutes (2,563 s), from synthesis to the three sign-offs and the own checks on the
three layouts. ``runs/signoff.csv`` kept its 48 rows for releases 1.2 and 1.2.1 unchanged and gained
24 rows for the derivative.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - passed
   * - ``perham_repl`` (release 1.2)
     - SIGNOFF PASS
     - 27, record not applicable while recording
   * - ``perham_repl_eco1`` (release 1.2.1)
     - SIGNOFF PASS
     - 28, frozen 8 of 8
   * - ``perham_repl_b8`` (release 1.3)
     - SIGNOFF PASS
     - 28, frozen 4 of 4

Release 1.2's final DEF from this run equals that of r18 byte for byte, and so does release 1.2.1's,
so the 1.2.1 change still applies to the base rebuilt from the head. The derivative's final DEF equals
that of the working tree's second layout in r19. The base bench runs were compared with those of the
bench before it took its bank count from defines (r19): logs equal byte for byte in the simulator's
four-state runs, and the same recorded figures in this sign-off.

The derivative's part::

    PASS  frozen       4 of 4 items passed, 176 s
    PASS  bench        16 of 16 items passed, 154 s
    PASS  gatesim      24 of 24 items passed, 479 s
    PASS  mutants      2 of 2 items passed, 494 s
    PASS  slack        42 of 42 items passed, 170 s
    PASS  drc          3 of 3 items passed, 495 s
    PASS  ir           2 of 2 items passed, 638 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS perham_repl_b8: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    RULES PASS
    INSERTION SS core_clk sinks 13184 max 301.2 min 236.8 mean 281.0 ps limit 350.0 over 0 PASS
    INSERTION TT core_clk sinks 13184 max 218.6 min 173.6 mean 205.5 ps limit 350.0 over 0 PASS
    INSERTION FF core_clk sinks 13184 max 175.4 min 138.0 mean 162.9 ps limit 350.0 over 0 PASS
    SLVT_SHARE 3.61% limit 35.00% PASS
    SCAN_SHIFT chains 8 structural_faults 0 simulated_faults 0 PASS
    XPROP PASS
    VIEWS 0 faults PASS
    SPARES 88 groups of 88 planned, 968 cells, farthest logic cell from a group 18.98 um (limit 20 um): PASS
    utilization 55.45% on the plan's basis (at most 56% for perham_repl_b8 on the release 1.2 outline, ...)
    PINS 374 signal pins against 374 of build/flow/final/perham_repl.def: PASS

The frozen check compares the derivative with release 1.2's final DEF, whose DESIGN line is set to the
derivative's name (``make b8-frozen-start``), because the check reads its start as a netlist of the block
that the design names. Ports, pins, pin order and outline showed 0 changes each. The project's pin
check compares the floorplan's pins with the unchanged release 1.2 DEF and agrees.

.. list-table:: Derivative against release 1.2
   :header-rows: 1

   * - figure
     - release 1.2 (r15)
     - ``perham_repl_b8`` (r20)
     - target
   * - stress, copies / decrements, random heads
     - 80.76 / 80.72%
     - 100.000 / 100.000%
     - at least 99.9% each
   * - stress, aligned heads
     - 81.43 / 81.50%
     - 100.000 / 100.000%
     - at least 99.9% each
   * - workload, line rate
     - 100.000 / 99.980%, 100.000 / 100.000%
     - 100.000 / 100.000%, 100.000 / 100.000%
     - at least 99.9% each
   * - first copy, freed pointer latency
     - 6, 5 cycles
     - 6, 5 cycles
     - at most 7, 5
   * - setup SS func, shift
     - +55.7, +113.1 ps
     - +49.1, +87.4 ps
     - at least 0
   * - hold SS, FF
     - +29.4, +10.9 ps
     - +28.4, +10.3 ps
     - at least 0, FF at least 6 ps
   * - clock insertion max at SS, TT, FF
     - 292.3, 212.9, 169.0 ps
     - 301.2, 218.6, 175.4 ps
     - at most 350 ps
   * - instances without taps and filler
     - 52,807
     - 55,745
     - at most 58,000
   * - ``cell_area_um2``
     - 8,739.6
     - 9,561.5
     - at most 9,600
   * - starting utilization
     - 52.98%
     - 55.45%
     - at most 56%
   * - spares
     - 86 groups, 1.21%, 18.85 um
     - 88 groups, 1.13%, 18.98 um
     - about 1%, at most 20 um
   * - rules, SLVT, IR drop, views
     - pass, 2.00%, 0.94 / 0.87%, pass
     - pass, 3.61%, 1.15 / 1.06%, pass
     - pass, at most 35%, at most 3%
   * - power at the workload, TT
     - 48.8 mW
     - 59.1 mW (estimate: typical-only SRAM views)
     - reported
   * - mutants, all and control
     - 27 of 30, 20 of 20 (r09)
     - 26 of 30, 20 of 20
     - 26 and 14
   * - coverage, lines and branches
     - 100%, 99.8%
     - 100%, 99.8%
     - 90% each

.. list-table:: Registers and clock gates by unit, final netlists
   :header-rows: 1

   * - unit
     - release 1.2
     - ``perham_repl_b8``
   * - ``u_refcount``
     - 2,244 registers
     - 3,462 registers, 176 clock gates
   * - ``u_entry_walker``
     - 1,590 registers, 8 clock gates
     - 2,026 registers, 12 clock gates
   * - every other unit
     - 8,024 registers, 132 clock gates
     - 8,024 registers, 132 clock gates
   * - spare flops
     - 86
     - 88

The derivative's bank queues stayed low in the stress run (``make sim-b8-occupancy``, the simulator,
11,460 cycles out of reset): each queue was empty in 94 to 96% of cycles and held at most 7 of its
10 entries, and each extent queue at most 4 of its 5. The named bank paths of r19 apply, since the
layout is the same; the worst path of the block is in the credit ledger before and after routing
(+47.6 ps placed, +33.3 ps in the final report of the flow, +49.1 ps at sign-off).

The mutants left four survivors, the three of the base list and a reserved entry bit written to the
entry memory, which no walk reads (``mutant_survivors`` in ``signoff/pending``). The control survivor of
r19 is caught by the derivative's new latency case. Not run here: ``make test-views`` and the other
bad-input tests on the derivative, and a two-state random start of the derivative's bench.

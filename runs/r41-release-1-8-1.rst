r41: release 1.8.1, signed off with --release
=============================================

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of commit ``b1da0fa``, the release
commit of release 1.8.1, with an empty build folder, from 10:48 UTC, and took 99 minutes. It rebuilt
release 1.2's layout and the three layouts of release 1.8.1 (the base through its arcs stage),
compared the layout digests, signed off the five configurations with the release bars, under which
nothing may stay open and each configuration's figures are compared with ``runs/signoff.csv``, and
ran the own checks and runs. Nothing else ran on the machine beside it.

Layout digests, first::

    LAYOUT DIGESTS PASS: 5 of 5 files equal to signoff/layout_digests.txt

The base's final DEF from the clean checkout is the one that r40 built in the working tree.

Verdicts::

    SIGNOFF PASS perham_repl: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS perham_repl_b8: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS perham_repl_b8_1g: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS perham_repl_b8s: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS perham_repl_b8s_1g: 30 passed; not applicable: lock, antenna, rebuilt, levels

Each configuration's record check passed 27 of 27 items (the base's against r40's rows, the others
against r38's), its goals (6 of 6 for the base, 11 of 11 for the derivative's) and its faults (2 of
2). The lock check is not applicable in a clone that stands alone.

Own checks and runs: rules, insertion (289.0, 329.2 and 293.5 ps at SS), SLVT share, scan shift,
unknown outputs, spares, utilization, pins, the footprint's netlist comparison, the idle-gate tests
at both grades and ``make bench-periods`` (660 of 660 runs) passed, and the bad-input tests failed as
they must. The views check passed on all three blocks::

    VIEWS model SS largest difference by interface (ps, limit 5): desc 0.78, copy 0.53, credit 0.14, dec 1.04, free 0.13, apb 0.18 (perham_repl_SS.lib)
    VIEWS model FF largest difference by interface (ps, limit 5): desc 0.50, copy 0.51, credit 0.04, dec 0.56, free 0.32, apb 0.10 (perham_repl_FF.lib)
    VIEWS 0 faults PASS

``make signoff`` exited with status 0.

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS
     - hold at FF, functional; worst
     - cell area
     - power at TT (estimate)
   * - ``perham_repl``
     - +51.0 ps
     - +10.3; +9.3 ps (shift)
     - 8,717.95 um2
     - 48.73 mW
   * - ``perham_repl_b8``, 893 MHz and 1.0 GHz
     - +145.7 and +25.9 ps
     - +10.8 ps
     - 9,596.6 um2
     - 36.06 and 38.30 mW
   * - ``perham_repl_b8s``, 893 MHz and 1.0 GHz
     - +149.6 and +29.8 ps
     - +10.2 ps
     - 9,583.78 um2
     - 35.88 and 38.09 mW

Every figure equals r40's for the base and r38's for the derivative and its footprint.

r26: release 1.5, signed off with --release
===========================================

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of commit ``b0141e8``, the release
commit of release 1.5, with an empty build folder, and took 53 minutes (3,188 s). A first release run on the same
commit stopped when the machine's disk filled during the derivative's sign-off (its power, IR drop and
gate-level builds could not write their files); space was freed and the run was made again from a
fresh clone, which is this record.

Verdicts::

    SIGNOFF PASS perham_repl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS perham_repl_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS perham_repl_b8: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF FAIL perham_repl_b8_1g (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: lock, antenna, rebuilt, levels, faults

The derivative at 1.0 GHz::

    ERROR coverage     1 of 2 items passed, 124 s
    FAIL  bench        15 of 16 items passed, 141 s
    ERROR mutants      0 of 1 items passed, 153 s
    PASS  slack        42 of 42 items passed, 150 s
    FAIL  gatesim      18 of 24 items passed, 406 s
    PASS  power        4 of 4 items passed, 559 s
    PASS  ir           2 of 2 items passed, 624 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF FAIL perham_repl_b8_1g (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: lock, antenna, rebuilt, levels, faults

Own checks on the derivative's layout::

    RULES PASS
    INSERTION SS core_clk sinks 13184 max 330.1 min 264.8 mean 287.2 ps limit 350.0 over 0 PASS
    INSERTION TT core_clk sinks 13184 max 241.7 min 197.0 mean 213.5 ps limit 350.0 over 0 PASS
    INSERTION FF core_clk sinks 13184 max 191.7 min 158.0 mean 172.2 ps limit 350.0 over 0 PASS
    SLVT_SHARE 2.51% limit 35.00% PASS
    SCAN_SHIFT chains 8 structural_faults 0 simulated_faults 0 PASS (log build/b8/checks/scan/scan_shift.log)
    XPROP PASS
    VIEWS 0 faults PASS
    SPARES 88 groups of 88 planned, 968 cells, farthest logic cell from a group 18.60 um (limit 20 um): PASS
    PINS 374 signal pins against 374 of build/flow/final/perham_repl.def: PASS

The three final DEFs equal those of the record r25 byte for byte, and every recorded figure is within
its bar (record 26 of 26 in both derivative configurations). Releases 1.2 and 1.2.1 and the derivative
at 893 MHz are signed off. At 1.0 GHz, where ``--release`` lets nothing stay open, the locked bench's
items listed under ``perham_repl_b8_1g`` in ``signoff/pending`` fail as in r24 and r25 (R37) and every
other check passes, so the 1.0 GHz grade is not signed off; ``make signoff`` therefore exits 2.

r21: release 1.3
================

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of commit ``ea045b8``, the release 1.3
commit, with an empty build folder, and took 53 minutes (3,189 s), from synthesis to the three
sign-offs and the own checks on the three layouts::

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS perham_repl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS perham_repl_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  bench        16 of 16 items passed, 184 s
    PASS  frozen       4 of 4 items passed, 241 s
    PASS  mutants      2 of 2 items passed, 599 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS perham_repl_b8: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PINS 374 signal pins against 374 of build/flow/final/perham_repl.def: PASS

Every own check passed on the three layouts (60 verdict lines, none failing). ``lock`` is not
applicable in a clone, which holds no copy of the limits to compare. The three final DEFs equal those of
run r20 byte for byte, and release 1.2's and 1.2.1's equal those of run r18, so every figure of r20 holds
for the release.

The same run on a clean checkout of ``5caddf5`` had given the same verdicts and DEFs, but CI on that
commit failed its proof of the placed netlist: the synthesis script had begun to take the block's name
and macro libraries as variables, and the proof's own synthesis did not pass them. Commit ``ea045b8``
passes them, touches nothing that the sign-off reads, and is the release commit.

In the working tree the project's bad-input tests were run on the derivative's layout. The rules,
insertion, SLVT, views and spares checks each failed as they must. The cases of the X and scan checks
are written for the base's files (a patch of ``rtl/`` and a netlist of ``perham_repl``) and stopped
without a verdict there; those two checks were seen to fail on their bad inputs on the base.

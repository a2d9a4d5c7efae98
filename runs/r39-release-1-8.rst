r39: release 1.8, signed off with --release
===========================================

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of commit ``4a09e98``, the release commit
of release 1.8, with an empty build folder, from 06:58 UTC, and took 125 minutes. It rebuilt release 1.2's layout and
release 1.8's three layouts, compared the layout digests, signed off the five configurations with the
release bars, under which nothing may stay open and each configuration's figures are compared with
``runs/signoff.csv``, and ran the own checks and runs.

A CI run on another clean checkout of ``4a09e98`` went beside it. While both ran, the machine ran out
of memory and killed the base's sign-off after its frozen check (exit status 137, about five
minutes in). The same command, ``signoff run signoff/perham_repl.toml -j 5 --out
build/signoff/perham_repl --release``, was run again in the same clone once CI had ended, before
``make signoff`` reached the base's own checks, which read its parasitics. ``make signoff`` counts the
killed run, so its exit status is not the verdict of the base's sign-off.

Layout digests, first::

    equal    build/b8/synth/perham_repl_b8.v
    equal    build/flow/final/perham_repl.def
    equal    build/base18/final/perham_repl.def
    equal    build/b8/final/perham_repl_b8.def
    equal    build/b8s/final/perham_repl_b8s.def
    LAYOUT DIGESTS PASS: 5 of 5 files equal to signoff/layout_digests.txt

Verdicts::

    SIGNOFF PASS perham_repl: 30 passed; not applicable: lock, antenna, rebuilt, levels   (run again)
    SIGNOFF PASS perham_repl_b8: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS perham_repl_b8_1g: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS perham_repl_b8s: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS perham_repl_b8s_1g: 30 passed; not applicable: lock, antenna, rebuilt, levels

Each configuration's record check passed 27 of 27 items against r38's rows, its goals (6 of 6 for the
base, 11 of 11 for the derivative's) and its faults (2 of 2). The lock check is not applicable in a
clone that stands alone.

Own checks and runs, as in r38: rules, insertion (289.0, 329.2 and 293.5 ps at SS), SLVT share, scan
shift, unknown outputs, spares, utilization, pins, the footprint's netlist comparison, the idle-gate
tests at both grades and ``make bench-periods`` (660 of 660 runs) passed, and the bad-input tests
failed as they must. The views check passed on the derivative and on the footprint at both grades and
failed on the base at ``free_ready`` (``VIEWS 2 faults FAIL``, listed as
``views_model_output_arcs``). ``make signoff`` exited with status 2 after 125 minutes, on the killed
run and the base's views check.

CI on the other clean checkout of ``4a09e98``, beside this run: 22 passed, 0 failed, 1,562 s.

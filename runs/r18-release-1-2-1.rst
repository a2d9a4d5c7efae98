r18: release 1.2.1
==================

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of commit ``8512859``, the release 1.2.1
commit, and took 37 minutes, from synthesis to both sign-offs and the own checks on both layouts::

    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS perham_repl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  frozen       8 of 8 items passed, 211 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS perham_repl_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    RULES PASS
    INSERTION SS core_clk sinks 11524 max 292.8 min 261.8 mean 277.2 ps limit 350.0 over 0 PASS
    INSERTION TT core_clk sinks 11524 max 213.5 min 188.8 mean 201.8 ps limit 350.0 over 0 PASS
    INSERTION FF core_clk sinks 11524 max 169.4 min 146.7 mean 159.2 ps limit 350.0 over 0 PASS
    SLVT_SHARE 2.00% limit 35.00% PASS
    SCAN_SHIFT chains 8 structural_faults 0 simulated_faults 0 PASS
    XPROP PASS
    VIEWS 0 faults PASS
    SPARES 86 groups of 86 planned, 946 cells, farthest logic cell from a group 18.85 um (limit 20 um): PASS

The lines from ``RULES`` on are the own checks of the release 1.2.1 layout; those of the release 1.2
layout passed with the figures of r16. ``lock`` is not applicable in a clone, which holds no copy of
the limits to compare. Both final DEFs equal those of run r17 byte for byte, so every figure of r17
holds for the release.

``make eco-cases`` in the same clone gave the verdicts of r17 again: ``clear_event`` fails on the
release 1.2 RTL and final netlist with 7 failures and passes on the patched RTL and the release 1.2.1
netlist, ``clear_reset`` passes on all four, and the release 1.2 configuration's ``equiv`` check
fails on the release 1.2.1 layout (5 of 6 items passed).

r16: release 1.2
================

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of commit ``0a29cf4``, the release 1.2
commit, and took 19 minutes 21 seconds, the flow and the views included::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS perham_repl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    RULES PASS
    INSERTION SS core_clk sinks 11524 max 292.3 min 261.3 mean 276.7 ps limit 350.0 over 0 PASS
    INSERTION TT core_clk sinks 11524 max 212.9 min 188.5 mean 201.4 ps limit 350.0 over 0 PASS
    INSERTION FF core_clk sinks 11524 max 169.0 min 146.5 mean 159.0 ps limit 350.0 over 0 PASS
    SLVT_SHARE 2.00% limit 35.00% PASS
    SCAN_SHIFT chains 8 structural_faults 0 simulated_faults 0 PASS
    XPROP PASS
    VIEWS 0 faults PASS
    SPARES 86 groups of 86 planned, 946 cells, farthest logic cell from a group 18.85 um (limit 20 um): PASS

The release check refused none of the rows of ``signoff/pending``. The final DEF equals that of run r15
byte for byte, so every figure of r15 holds for the release.

r14: release 1.1
================

Release 1.1 is commit ``c3b7dba``. ``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of it
and took 17 minutes 12 seconds, the flow and the views included. With ``--release`` the sign-off runs
every check, compares the figures with ``runs/signoff.csv`` (written by r13) instead of writing them,
and allows nothing to stand open::

    PASS  drc          3 of 3 items passed
            note: the deck ran on 62 of the die's 308 windows; --seed draws others
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS perham_repl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    RULES PASS
    INSERTION SS core_clk sinks 11438 max 282.1 min 248.9 mean 263.6 ps limit 350.0 over 0 PASS
    INSERTION TT core_clk sinks 11438 max 205.3 min 180.4 mean 193.0 ps limit 350.0 over 0 PASS
    INSERTION FF core_clk sinks 11438 max 165.1 min 141.9 mean 153.3 ps limit 350.0 over 0 PASS
    SLVT_SHARE 2.73% limit 35.00% PASS
    SCAN_SHIFT chains 8 structural_faults 0 simulated_faults 0 PASS
    XPROP PASS
    VIEWS 0 faults PASS

The final DEF equals that of r13 byte for byte, so every figure of r13 stands for this release. The
pending list's four rows are the project's own and no check of the sign-off fails under them.

Release 1.0 from its own commit
-------------------------------

``make views`` on a fresh clone of ``be0ac7d`` (release 1.0) rebuilt its layout and views in 2 minutes
46 seconds with the tools of this release run. Its final DEF equals that of r10 byte for byte; the
merged GDS differs from r10's in the header's date alone (byte 18). The sign-off was not run on it
again.

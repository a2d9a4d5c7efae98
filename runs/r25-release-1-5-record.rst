r25: sign-off of release 1.5, the derivative at 893 MHz and 1.0 GHz, recorded
=============================================================================

Release 1.5 is the derivative ``perham_repl_b8`` built at a core period of 1.000 ns and signed off at
893 MHz (``signoff/perham_repl_b8.toml``) and at 1.0 GHz (``signoff/perham_repl_b8_1g.toml``) from one
layout (``doc/plan.rst``, Speed grade). Its layout attempt is r24; this run records it.

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit ``fe224ff`` with an empty build
folder and took 71 minutes (4,255 s), from synthesis to the four sign-offs and the own checks on the
three layouts. ``runs/signoff.csv`` kept its rows for releases 1.2 and 1.2.1 unchanged; 6 of the 893
MHz derivative's 24 rows changed (cell area, hold, power, setup, synthesized cells, wire length), and
the 24 rows of ``perham_repl_b8_1g`` were added.

Release 1.2's and 1.2.1's final DEFs equal release 1.4's release run r23's byte for byte, and the
derivative's final DEF equals r24's, so every figure of r24 stands.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - passed
   * - ``perham_repl`` (release 1.2)
     - SIGNOFF PASS
     - 27
   * - ``perham_repl_eco1`` (release 1.2.1)
     - SIGNOFF PASS
     - 28
   * - ``perham_repl_b8`` (release 1.5 at 893 MHz)
     - SIGNOFF PASS
     - 28, frozen 4 of 4, goals 11 of 11 with ``power_mw`` 36.169 (at most 40.0) and
       ``cell_area_um2`` 9,511.7 (at most 9,900)
   * - ``perham_repl_b8_1g`` (release 1.5 at 1.0 GHz)
     - SIGNOFF OPEN, not signed off
     - 24, open: bench, coverage, mutants, gatesim (the rows ``perham_repl_b8_1g:*`` of
       ``signoff/pending``); goals 11 of 11 with ``power_mw`` 36.851 (at most 42.0)

The derivative at 893 MHz::

    PASS  bench        16 of 16 items passed, 174 s
    PASS  frozen       4 of 4 items passed, 234 s
    PASS  slack        42 of 42 items passed, 236 s
    PASS  coverage     3 of 3 items passed, 250 s
    PASS  gatesim      24 of 24 items passed, 656 s
    PASS  drc          3 of 3 items passed, 670 s
    PASS  clocks       16 of 16 items passed, 674 s
    PASS  mutants      2 of 2 items passed, 729 s
    PASS  power        4 of 4 items passed, 788 s
    PASS  ir           2 of 2 items passed, 867 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS perham_repl_b8: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The derivative at 1.0 GHz::

    OPEN  coverage     1 of 2 items passed, 163 s
    OPEN  bench        15 of 16 items passed, 171 s
            fail run/test=registers: BENCH FAIL registers cycle 6553 (6552718): bench: apb_clk never reached the phase of the clear sweep
    OPEN  mutants      0 of 1 items passed, 229 s
    PASS  frozen       4 of 4 items passed, 233 s
    PASS  slack        42 of 42 items passed, 235 s
    OPEN  gatesim      18 of 24 items passed, 689 s
            fail synth/test=core_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL core_reset cycle 4547 (4547000): handshake open during core reset: desc_ready=1 dec_r
            fail synth/test=registers: fails from seed1, seed2, seed3, ones: BENCH FAIL registers cycle 6553 (6552718): bench: apb_clk never reached the phase of the clear sw
            fail synth/test=both_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL both_reset cycle 9564 (9564000): handshake open during core reset: desc_ready=1 dec_r
            fail final/test=core_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL core_reset cycle 4547 (4547000): handshake open during core reset: desc_ready=1 dec_r
            fail final/test=registers: fails from seed1, seed2, seed3, ones: BENCH FAIL registers cycle 6553 (6552718): bench: apb_clk never reached the phase of the clear sw
            fail final/test=both_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL both_reset cycle 9564 (9564000): handshake open during core reset: desc_ready=1 dec_r
    PASS  drc          3 of 3 items passed, 707 s
    PASS  clocks       16 of 16 items passed, 751 s
    PASS  power        4 of 4 items passed, 795 s
    PASS  ir           2 of 2 items passed, 874 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN perham_repl_b8_1g (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, antenna, rebuilt, levels, faults, record

Each open item names its pending row in the report, as ``[open: locked: ...]``. The locked bench's
``registers`` run cannot run at exactly 1.000 ns, and the netlists' reset runs race its count of the
reset's release there (R37; the runs by hand at 0.998 and 1.002 ns are in r24).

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
    utilization 55.65% on the plan's basis (at most 56% for perham_repl_b8 on the release 1.2 outline, the 53% band being the base's alone), core 214.22 x
    PINS 374 signal pins against 374 of build/flow/final/perham_repl.def: PASS

Figures of the derivative (r25, equal to r24):

.. list-table::
   :header-rows: 1

   * - figure
     - 893 MHz
     - 1.0 GHz
   * - setup SS func, shift; hold SS, FF
     - +143.5, +194.3; +28.8, +10.2 ps
     - +23.7, +74.5; +28.8, +10.2 ps
   * - power at the workload, TT (estimate: typical-only SRAM views)
     - 36.169 mW
     - 36.851 mW
   * - IR drop VDD, VSS
     - 0.58%, 0.58%
     - 0.58%, 0.57%
   * - bench rates, latency
     - 100% each, 6 and 5 cycles
     - 100% each, 6 and 5 cycles
   * - coverage, mutants
     - 100% lines, 99.8% branches; 26 of 30, 20 of 20 in control logic
     - not measured, not drawn (open)

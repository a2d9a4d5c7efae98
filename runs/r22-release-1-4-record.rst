r22: sign-off of release 1.4, the derivative with its SRAM clocks gated, recorded
================================================================================

Release 1.4 is a new revision of the derivative ``perham_repl_b8`` in which each of its twelve SRAMs
is clocked through the project's clock gate (``doc/plan.rst``, SRAM clock gates). The cause: release
1.3 took 59.1 mW at the workload (r20), of which 30.4 mW were the kit's SRAM Liberty, which charges
1.345 pJ on every edge of a macro's clock whether the chip enable is high or not, while the chip enables
are high in 4.6 to 69.4% of cycles and never at copy macro 1. The fix: each count bank's gate takes its
chip enable, each list level's two macros take the level's work from registered state, and the
derivative's own tree hooks join each gate to the tree with the ``BUFx6f`` between gate and pin.

The lock was copied and ``signoff lock`` passed in the working tree (13 of 13 locked files equal: the
two limits files, the testbench, the three macro models and both bench patches). The locked bench
passes as it stands.

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit ``84128be`` with an empty build
folder and took 42 minutes (2,508 s), from synthesis to the three sign-offs and the own checks on the
three layouts. ``runs/signoff.csv`` kept its rows for releases 1.2 and 1.2.1 unchanged, and 7 of the
derivative's 24 rows changed (cell area, hold, power, setup, synthesized cells, timed endpoints, wire
length).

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
   * - ``perham_repl_b8`` (release 1.4)
     - SIGNOFF PASS
     - 28, frozen 4 of 4, goals 11 of 11 with ``power_mw`` 36.089 (at most 40)

The derivative's part::

    PASS  frozen       4 of 4 items passed, 124 s
    PASS  bench        16 of 16 items passed, 132 s
    PASS  slack        42 of 42 items passed, 139 s
    PASS  clocks       16 of 16 items passed, 412 s
    PASS  gatesim      24 of 24 items passed, 448 s
    PASS  drc          3 of 3 items passed, 454 s
    PASS  mutants      2 of 2 items passed, 460 s
    PASS  power        4 of 4 items passed, 532 s
    PASS  ir           2 of 2 items passed, 592 s
    PASS  goals        11 of 11 items passed, 0 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS perham_repl_b8: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    RULES PASS
    INSERTION SS core_clk sinks 13184 max 297.5 min 258.6 mean 274.1 ps limit 350.0 over 0 PASS
    INSERTION TT core_clk sinks 13184 max 220.0 min 191.9 mean 203.4 ps limit 350.0 over 0 PASS
    INSERTION FF core_clk sinks 13184 max 176.3 min 151.6 mean 163.7 ps limit 350.0 over 0 PASS
    SLVT_SHARE 3.89% limit 35.00% PASS
    SCAN_SHIFT chains 8 structural_faults 0 simulated_faults 0 PASS
    XPROP PASS
    VIEWS 0 faults PASS
    SPARES 88 groups of 88 planned, 968 cells, farthest logic cell from a group 18.44 um (limit 20 um): PASS
    utilization 55.54% on the plan's basis (at most 56% for perham_repl_b8 on the release 1.2 outline, ...)
    SPARES 88 groups of 88 planned, 968 cells, farthest logic cell from a group 18.50 um (limit 20 um): PASS
    PINS 374 signal pins against 374 of build/flow/final/perham_repl.def: PASS

The insertion check's macro lines give the twelve macro clock pins at 273.4 to 297.5 ps at SS (mean
279.2 ps), against the registers' 258.6 to 289.8 ps.

The development layout in the working tree, built stage by stage from the same files, gave the same
final DEF as this run, byte for byte, and the same sign-off figures; its stage reports are quoted
below where the sign-off does not give them.

Layout
------

Placement met timing after its repair (+63.1 ps worst, 0 TNS). The first tree joined each gate at
the parent net of a register leaf chosen with 37 ps of gate delay counted: after global routing the
macros' clocks arrived at 264 to 325 ps at SS against a register median of 279 ps, because the gate
and the buffer take 76 to 83 ps from the gate's clock pin to the macro pin and few leaves within reach
of the banks had their registers that early. The second allowed the net one buffer above a leaf's
parent, judged by the arrival at that net's buffer input with 79 ps counted, and arrived at 241 to 331
ps, since the base's cost of 50 ps for a net that already takes a gate made several gates take nets 35
ps off the median. The third, with 10 ps for a shared net (a gate's clock pin is a light load), is the
release: after routing the macros' clocks arrive at 268.5 to 289.9 ps at SS. The tree stage names the
twelve gates where it joins them (R29). Global routing left an overflow of 221 tracks, 212 of them on M6 (199
in r20), with +14.3 ps of setup and hold repaired, and detailed routing ended with 0 violations; the flow's final report gave +25.5 ps setup
and +11.2 ps hold.

Named gate enable paths (``make b8-gate-paths``; setup at SS, hold at FF, late clock arrival and slew
at SS, in ps). At placement the clocks are ideal, so arrivals are 0 and the 407.3 ps slew is the gate
driving the macro pin before the tree stage puts the buffer between them:

.. list-table::
   :header-rows: 1

   * - macro
     - setup, placed
     - hold, placed
     - setup, routed
     - hold, routed
     - clock at gate, routed
     - clock at macro pin, routed
     - slew at macro pin, routed
   * - ``u_copy_mem0``
     - 609.6
     - 99.8
     - 519.8
     - 130.7
     - 196.8
     - 275.0
     - 44.1
   * - ``u_copy_mem1``
     - 609.6
     - 99.8
     - 511.8
     - 125.6
     - 194.9
     - 272.9
     - 44.0
   * - ``u_entry_mem0``
     - 589.2
     - 85.5
     - 507.4
     - 113.2
     - 193.4
     - 268.5
     - 43.1
   * - ``u_entry_mem1``
     - 589.2
     - 85.5
     - 507.3
     - 113.3
     - 193.3
     - 268.9
     - 43.3
   * - ``u_count_bank0``
     - 403.7
     - 81.7
     - 355.9
     - 95.3
     - 191.0
     - 271.0
     - 44.2
   * - ``u_count_bank1``
     - 158.9
     - 88.0
     - 114.8
     - 104.3
     - 190.9
     - 270.8
     - 43.0
   * - ``u_count_bank2``
     - 299.5
     - 102.7
     - 205.9
     - 129.7
     - 191.8
     - 270.8
     - 43.0
   * - ``u_count_bank3``
     - 334.3
     - 80.3
     - 287.7
     - 87.3
     - 212.8
     - 289.9
     - 43.1
   * - ``u_count_bank4``
     - 311.3
     - 115.3
     - 234.3
     - 139.3
     - 192.7
     - 272.7
     - 43.0
   * - ``u_count_bank5``
     - 407.4
     - 90.3
     - 376.6
     - 101.5
     - 193.7
     - 274.4
     - 43.0
   * - ``u_count_bank6``
     - 380.6
     - 92.6
     - 334.5
     - 109.7
     - 191.9
     - 271.8
     - 43.1
   * - ``u_count_bank7``
     - 383.3
     - 85.1
     - 330.1
     - 104.9
     - 192.5
     - 277.6
     - 43.0

The slew at the macro clock pins is at most 44.2 ps at SS, which bounds TT, against the sign-off's
clock slew limit of 60 ps at TT (the sign-off's slew item counts the registers' clock pins, 28.7 ps at
most). The named bank paths (``make b8-bank-paths``) keep at least +98.4 ps after routing. Gate and
buffer stand together beside each macro's clock pin: in the bank channels at x = 134 to 176 um, west of
the entry column's pin edge at x = 44 um, and above the copy macros.

Power
-----

.. list-table:: The sign-off's power at the workload, TT (mW)
   :header-rows: 1

   * - part
     - release 1.3 (r20)
     - release 1.4 (r22)
   * - macros, the specification's power per macro
     - 20.6
     - 20.6
   * - macros, the kit's Liberty
     - 30.4
     - 7.6
   * - flops
     - 4.0
     - 4.0
   * - clock tree
     - 3.0
     - 2.8
   * - other logic
     - 1.1
     - 1.1
   * - ``power_mw``
     - 59.1
     - 36.1

.. list-table:: Each macro: Liberty power from the sign-off's per-instance power (mW), and the duty of its enables at the workload
   :header-rows: 1

   * - macro
     - r20
     - r22
     - chip enable high
     - gate enable high, edges passed
   * - ``u_count_bank0`` to ``u_count_bank7``, each
     - 2.53
     - 0.24
     - 4.6 to 4.7%
     - 4.6 to 4.7%
   * - ``u_entry_mem0``
     - 2.54
     - 1.02
     - 19.2%
     - 36.7%
   * - ``u_entry_mem1``
     - 2.54
     - 1.02
     - 17.2%
     - 36.7%
   * - ``u_copy_mem0``
     - 2.54
     - 1.80
     - 69.4%
     - 69.4%
   * - ``u_copy_mem1``
     - 2.53
     - 1.79
     - 0%
     - 69.4%

Each macro keeps 0.13 mW of leakage. The twelve gates take 0.008 mW and the twelve macro clock
buffers 0.034 mW, against 0.166 mW for the buffers alone in r20. The duties are read from the
sign-off's activity of the final netlist in the workload run. The saving rests on the kit's SRAM view,
which charges the full clock energy with the chip enable low: the 23.0 mW saved is an upper bound of
what silicon gains, and the figure remains an estimate on typical-only SRAM views.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (r20)
     - release 1.4 (r22)
     - target
   * - power at the workload, TT
     - 59.1 mW
     - 36.1 mW (estimate)
     - at most 40.0 mW
   * - stress, workload and line rate
     - 100.000% each
     - 100.000% each
     - at least 99.9% each
   * - first copy, freed pointer latency
     - 6, 5 cycles
     - 6, 5 cycles
     - at most 7, 5
   * - setup SS func, shift
     - +49.1, +87.4 ps
     - +38.1, +95.6 ps
     - at least 0
   * - hold SS, FF
     - +28.4, +10.3 ps
     - +30.2, +11.0 ps
     - at least 0, FF at least 6 ps
   * - clock insertion max at SS, TT, FF
     - 301.2, 218.6, 175.4 ps
     - 297.5, 220.0, 176.3 ps
     - at most 350 ps
   * - instances, ``cell_area_um2``
     - 55,745, 9,561.5
     - 56,045, 9,568.7
     - at most 58,000, at most 9,600
   * - starting utilization
     - 55.45%
     - 55.54%
     - at most 56%
   * - frozen
     - 0 changes
     - 0 changes (4 of 4)
     - equal
   * - spares
     - 88 groups, 1.13%, 18.98 um
     - 88 groups, 1.13%, 18.50 um
     - about 1%, at most 20 um
   * - rules, SLVT, IR drop, views
     - pass, 3.61%, 1.15 / 1.06%, pass
     - pass, 3.89%, 0.58 / 0.58%, pass
     - pass, at most 35%, at most 3%
   * - mutants, coverage
     - 26 of 30, 20 of 20; 100%, 99.8%
     - 26 of 30, 20 of 20; 100%, 99.8%
     - at least 90% coverage

The mutants left the four survivors of r20, and no gating mutant was drawn apart from one that holds
count bank 4's gated clock at 1, which the ``latency`` run caught. By reasoning a mutant that holds a
gate's enable high would survive, since the macro then sees every edge and only the power shows it
(``mutant_survivors``).

Bad inputs and open items of release 1.3
----------------------------------------

On the derivative's files each of the project's checks failed as it must (``make b8-test-checks`` and
``make b8-test-views``, working tree): rules (a wire on a reserved track), insertion (a late clock), SLVT,
X (the derivative's RTL copy with a valid bit that loses its reset), scan shift (the synthetic netlist
under the derivative's name, and the derivative's final netlist with the scan inputs of two flops
swapped: two chains fail) and views (a faulty abstract and a fast model with slow delays). The base's
``make test-checks`` and ``make test-views`` fail as they must too. ``make sim-b8-gate-miss`` failed as
it must, first at ``u_entry_walker.u_entry_mem0.ce_within_clk_en``. From a two-state random start
(the simulator's random-start target for the derivative, ``tools/README.rst``, seeds 1 and 2) the derivative passes ``apb_reset`` and ``both_reset`` and
fails ``core_reset`` at cycles 4380 and 4559, as the base does, with the simulator's fault
(``sim_random_start_core_reset``).

Release 1.2 and 1.2.1 rebuilt from the head: both final DEFs of this run equal those of r21 byte for
byte, so release 1.2's rebuilds from the head and the 1.2.1 change still applies to it, and both signed
off (SIGNOFF PASS, every own check passing). Not run in this record: ``make b8-test-checks``, ``make
b8-test-views`` and the random starts, which ran in the working tree on the same files as said above.

r17: sign-off of release 1.2.1, the error counters changed in metal, recorded
=============================================================================

Release 1.2.1 is the release 1.2 layout with the error counters changed in metal alone
(``doc/plan.rst``, Changes in metal). The RTL, the scripts and the testbench of release 1.2 are
unchanged; ``eco/`` holds the patches and the layout script. The lock was copied and ``signoff lock``
passed in the working tree before the run.

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit ``65a866c`` and took 33 minutes,
from synthesis to both sign-offs and the own checks on both layouts. The release 1.2 part gave the
figures of r15 again, and ``runs/signoff.csv`` kept its 24 rows for it unchanged. The release 1.2.1
part::

    PASS  frozen       8 of 8 items passed, 208 s
    PASS  equiv        6 of 6 items passed, 186 s
    PASS  rtl          6 of 6 items passed, 402 s
    PASS  bench        16 of 16 items passed, 156 s
    PASS  gatesim      24 of 24 items passed, 638 s
    PASS  slack        42 of 42 items passed, 193 s
    PASS  drc          3 of 3 items passed, 666 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS perham_repl_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    RULES PASS
    INSERTION SS core_clk sinks 11524 max 292.8 min 261.8 mean 277.2 ps limit 350.0 over 0 PASS
    INSERTION TT core_clk sinks 11524 max 213.5 min 188.8 mean 201.8 ps limit 350.0 over 0 PASS
    INSERTION FF core_clk sinks 11524 max 169.4 min 146.7 mean 159.2 ps limit 350.0 over 0 PASS
    SLVT_SHARE 2.00% limit 35.00% PASS
      86 spare flops left out of the chains
    SCAN_SHIFT chains 8 structural_faults 0 simulated_faults 0 PASS
    XPROP PASS
    VIEWS 0 faults PASS
    SPARES 86 groups of 86 planned, 946 cells, farthest logic cell from a group 18.85 um (limit 20 um): PASS

``lock`` is not applicable in a clone, which holds no copy of the limits to compare. The ``equiv`` and
``rtl`` checks compare the changed layout's netlist with the patched RTL and its synthesis, and the
bench and gate simulations run the patched testbench with its runs ``clear_event`` and
``clear_reset``.

.. list-table:: Frozen figures (``[frozen]`` start: the release 1.2 final DEF)
   :header-rows: 1

   * - item or figure
     - value
   * - ports, base layers, pins, pin order, outline, clock tree, M8, M9
     - 0 changes each
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
   * - nets rerouted
     - 68

Of the 68 nets, 65 have new connections: the 24 new nets (``eco_err*``) from the spare outputs,
seven of which now drive the counters' data pins; the 14 tie nets of the 7 groups; and 27 existing
nets that a spare now reads, which are the counters' old data nets, their clear-or-reset nets, copies
of the reset's inverse and the event signals. The other 3 kept their connections; only their routing
changed. No clock net's wires changed, and a comparison of the two DEFs outside their nets found
no difference.

.. list-table:: Spares in use (``eco_counters.rpt`` of the layout change)
   :header-rows: 1

   * - counter
     - spares
     - farthest from the bit-0 flop
   * - 0 ``ERR_DESC``
     - NAND2, AOI22, INV, OAI21 of group 82
     - 6.86 um
   * - 1 ``ERR_HEAD``
     - NAND2, AOI22, INV, OAI21 of group 10; the second inverter of group 82
     - 10.10 um
   * - 2
     - NAND2 and OAI21 of group 02; the second inverter of group 10
     - 17.95 um
   * - 3
     - NAND2, INV, OAI21 of group 11
     - 14.74 um
   * - 4
     - NAND2 and OAI21 of group 81; INV of group 02
     - 21.76 um
   * - 5
     - NAND2, INV, OAI21 of group 18
     - 14.04 um
   * - 6 ``ERR_CREDIT``
     - NAND2 and OAI21 of group 09; the second inverter of group 18
     - 32.05 um

The seven counters lie together in the register block, so the later counters take the next groups out:
counter 6's NAND2 and OAI21 are 31 to 32 um away, since the nearer groups' were taken first. 922 spares
of 86 groups stay free.

.. list-table:: Slack at each counter's bit-0 data pin, the flow's own timing at the slow corner
   :header-rows: 1

   * - counter
     - setup before, after (ps)
     - hold before, after (ps)
   * - 0
     - 510.8, 469.4
     - 24.3, 37.1
   * - 1
     - 403.7, 344.7
     - 33.6, 49.8
   * - 2
     - 527.1, 453.1
     - 36.8, 55.7
   * - 3
     - 460.7, 386.0
     - 30.5, 55.3
   * - 4
     - 538.9, 423.6
     - 38.7, 66.7
   * - 5
     - 382.1, 335.2
     - 28.8, 36.8
   * - 6
     - 520.6, 437.3
     - 33.5, 47.5

The trunk pass after the reroute found no clock trunk net off M6 and M7, and no hold or slew repair
was needed.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - r15 (release 1.2)
     - r17 (release 1.2.1)
   * - setup, func, SS / TT / FF
     - +55.7 / +224.3 / +297.7 ps
     - +55.7 / +223.3 / +297.9 ps
   * - setup, shift, SS / TT / FF
     - +113.1 / +407.2 / +569.4 ps
     - +113.0 / +407.2 / +569.4 ps
   * - hold, both modes, SS / TT / FF
     - +29.4 / +17.6 / +10.9 ps
     - +29.4 / +17.6 / +10.9 ps
   * - ``cell_area_um2``, instances
     - 8,739.6, 52,807
     - 8,739.6, 52,807
   * - clock insertion, max at SS / TT / FF
     - 292.3 / 212.9 / 169.0 ps
     - 292.8 / 213.5 / 169.4 ps
   * - power at the workload, TT (estimate: typical-only SRAM views)
     - 48.78 mW
     - 48.78 mW
   * - wire length, vias, wire capacitance
     - 408,817 um, 588,334, 60.11 pF
     - 409,523 um, 588,590, 60.22 pF
   * - static IR drop, VDD / VSS
     - 0.94% / 0.87%
     - 0.94% / 0.87%
   * - SLVT share, rules (DRC, router, antenna)
     - 2.00%, 0 / 0 / 0
     - 2.00%, 0 / 0 / 0

The worst paths are those of release 1.2: setup at SS from ``u_copy_emitter.debit_queue[1]`` into
``u_credit_ledger.clamped_group[1]``, hold at FF from ``u_entry_walker.iface_rd[3][0]`` to a scan
input. Clock insertion rose by 0.4 to 0.6 ps at every corner with no clock wire changed: the extracted
capacitance of 97 clock nets changed with their new neighbours, by 0.98 fF in all, the ``core_clk``
root net by 0.18 fF. It stays within 350 ps and misses the 5 ps over release 1.1 at SS and TT by
0.5 ps more than release 1.2 (``clock_insertion_spares`` in ``signoff/pending``).

``make eco-cases`` then ran in the same clone::

    patched RTL    clear_event  rc=0    0.72 s  BENCH PASS                               passes as expected
    patched RTL    clear_reset  rc=0    0.66 s  BENCH PASS                               passes as expected
    release RTL    clear_event  rc=1    0.55 s  BENCH FAIL clear_event: 7 failures       fails as expected (all 7 counters lose the event of the clearing cycle)
    release RTL    clear_reset  rc=0    0.72 s  BENCH PASS                               passes as expected
    ECO SIM RTL PASS
    perham_repl.v  clear_event  rc=1    2.11 s  BENCH FAIL clear_event: 7 failures       fails as expected (all 7 counters lose the event of the clearing cycle)
    perham_repl.v  clear_reset  rc=0    1.90 s  BENCH PASS                               passes as expected
    ECO SIM GATES PASS build/flow/final/perham_repl.v
    perham_repl.v  clear_event  rc=0    1.94 s  BENCH PASS                               passes as expected
    perham_repl.v  clear_reset  rc=0    1.81 s  BENCH PASS                               passes as expected
    ECO SIM GATES PASS build/eco/final/perham_repl.v
    FAIL  equiv        5 of 6 items passed, 98 s
    release 1.2 equivalence check on the changed layout fails as expected

The release 1.2 configuration's ``equiv`` check, pointed at the release 1.2.1 DEF and GDS, reported
"7 of 11858 registers' next states differ from the synthesised netlist:
u_apb_regs.err_count[0][0], u_apb_regs.err_count[1][0], ..." and failed, as a change of the seven
counters' bit 0 must. The first gate simulation is of the release 1.2 final netlist, the second of the
release 1.2.1 one, both from X with the kit's cell models.

``clear_reset`` passes on both releases, so it shows that a core reset in the clearing cycle leaves 0
but not that the reset acts ahead of the new term: the reset holds the counter at 0 for many cycles
after that cycle in either order. The order rests on the equivalence checks against the patched RTL.

``doc/eco.png`` (``make eco-picture``) shows the 68 nets and the 24 spares in use on the release 1.2.1
layout. The layout picture of the cells, ``doc/layout.png``, is the same for both releases, since no
cell changed.

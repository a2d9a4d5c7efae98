r15: sign-off of release 1.2 with spare cells, recorded
=======================================================

Release 1.2 puts 86 groups of spare cells into the base layers (``doc/plan.rst``, Spare cells). The
RTL, the outline, the constraints and the testbench are those of release 1.1; the lock was copied
and ``signoff lock`` passed before the run.

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit ``374db16`` and took 19 minutes
45 seconds, the flow and the views included::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    6 of 6 items passed
    PASS  slack        42 of 42 items passed, 241 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS perham_repl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    RULES PASS
    INSERTION SS core_clk sinks 11524 max 292.3 min 261.3 mean 276.7 ps limit 350.0 over 0 PASS
    INSERTION TT core_clk sinks 11524 max 212.9 min 188.5 mean 201.4 ps limit 350.0 over 0 PASS
    INSERTION FF core_clk sinks 11524 max 169.0 min 146.5 mean 159.0 ps limit 350.0 over 0 PASS
    SLVT_SHARE 2.00% limit 35.00% PASS
      86 spare flops left out of the chains
    SCAN_SHIFT chains 8 structural_faults 0 simulated_faults 0 PASS
    XPROP PASS
    VIEWS 0 faults PASS
    SPARES 86 groups of 86 planned, 946 cells, farthest logic cell from a group 18.85 um (limit 20 um): PASS

No check needed an ``[[allow]]`` or ``[[inserted]]`` entry for the spares: ``logic``, ``equiv``,
``rtl``, ``crossings``, ``constrained`` and ``structure`` passed with the open spare outputs, the tied
inputs and the 86 spare flops in the netlist. The final DEF of the clone equals that of the working
tree's layout byte for byte.

.. list-table:: Spare report (``make check-spares``)
   :header-rows: 1

   * - figure
     - value
   * - groups
     - 86 (69 on the grid, 17 added where rows lay more than 19 um from a group)
   * - spare instances and area
     - 946, 105.3 um2, 1.21% of the cell area
   * - largest distance from a logic cell to a group
     - 18.85 um
   * - largest distance to the nearest spare of one cell
     - 18.93 um (AOI22) to 20.01 um (buffer)

.. list-table:: Counts from the flow's reports
   :header-rows: 1

   * - stage
     - instances without taps and filler
     - hold buffers and cells
     - of them on scan inputs
   * - release 1.1, final (r13)
     - 51,308
     - 1,124
     - 452
   * - after placement
     - 51,064
     - 18
     - 0
   * - after the tree
     - 52,211
     - 811
     - 297
   * - after global route
     - 52,564
     - 1,162
     - 513
   * - final (the ECO added 243)
     - 52,807
     - 1,405
     - 652

Every stage's report found the 946 spares with their cells, fixed and dont-touch.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - r13 (release 1.1)
     - r15
   * - setup, func, SS / TT / FF
     - +35.3 / +208.4 / +289.9 ps
     - +55.7 / +224.3 / +297.7 ps
   * - setup, shift, SS / TT / FF
     - +113.8 / +412.7 / +571.2 ps
     - +113.1 / +407.2 / +569.4 ps
   * - hold, both modes, SS / TT / FF
     - +23.7 / +14.7 / +8.4 ps
     - +29.4 / +17.6 / +10.9 ps
   * - ``cell_area_um2``
     - 8,589.4
     - 8,739.6
   * - clock insertion, max at SS / TT / FF
     - 282.1 / 205.3 / 165.1 ps
     - 292.3 / 212.9 / 169.0 ps
   * - power at the workload, TT (estimate: typical-only SRAM views)
     - 48.48 mW
     - 48.78 mW
   * - wire length, vias
     - 402,711 um, 581,762
     - 408,817 um, 588,334
   * - static IR drop, VDD / VSS
     - 0.94% / 0.87%
     - 0.94% / 0.87%
   * - SLVT share
     - 2.73%
     - 2.00%

Worst paths: setup at SS from ``u_apb_bridge.req_wide[4]`` into ``u_apb_regs.ack_rdata[23]`` under its
crossing bound, and hold at FF from ``u_apb_bridge.copy_data0[3]`` to ``u_apb_bridge.copy_data3[7]``.

Clock insertion misses its target of 5 ps over release 1.1 at SS (+10.2 ps) and TT (+7.6 ps); FF
(+3.9 ps) meets it. The tree builder, given the 86 spare flops on ``core_clk``, splits the root four
ways instead of two and adds a level. The trials below ran the clock tree stage alone on the placed
layout of this run; the last two columns of the first two rows come from the flow's own extraction,
not the sign-off's.

.. list-table:: Clock tree trials (core_clk)
   :header-rows: 1

   * - trial
     - latency at the tree
     - depth
     - routed max at SS
     - hold buffers
   * - as recorded
     - 263.8 to 281.9 ps
     - 7 to 9
     - 290.0 ps (292.3 at sign-off)
     - 1,405
   * - ``-sink_clustering_max_diameter 50``
     - 250.9 to 271.9 ps
     - 7 to 10
     - 287.3 ps
     - 1,613
   * - ``-sink_clustering_max_diameter 100``
     - 252.8 to 271.8 ps
     - 7 to 8
     - 288.9 ps
     - 1,840
   * - ``-distance_between_buffers`` 80 or 160 um
     - 264.3 to 281.1, 263.8 to 281.9 ps
     - 7 to 9
     - not routed
     - 
   * - the 14 spare flops farthest from any register left off the tree
     - 262.3 to 280.9 ps
     - 7 to 9
     - not routed
     - 
   * - the 17 spare flops of the added groups left off the tree
     - 261.8 to 280.3 ps
     - 6 to 8
     - not routed
     - 
   * - the 69 spare flops of the grid groups left off the tree
     - 266.6 to 284.2 ps
     - 8 to 10
     - not routed
     - 
   * - every spare flop left off the tree
     - 254.2 to 271.8 ps
     - 7 to 8
     - not routed
     - 

The flops left off the tree only locate the cause; each would break the rule that every spare flop
hangs on an ungated leaf. The miss is listed in ``signoff/pending`` as ``clock_insertion_spares``,
and release 1.1's own row ``clock_insertion_tt_ff`` stays.

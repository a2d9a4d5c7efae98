r13: sign-off of the chains in clock-leaf order, recorded
=========================================================

The scan chains are stitched again after the clock tree in clock-leaf order, and hold repair after
the tree and in the routed ECO may use the kit's hold cells (run r12 has the trials and the choice).
The RTL, the outline, the constraints and the testbench are those of release 1.0; the testbench is
locked, and ``signoff lock`` passed on it before the run.

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit ``9331c39`` and took 13 minutes
49 seconds, the flow and the views included::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed, 400 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS perham_repl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    RULES PASS
    INSERTION SS core_clk sinks 11438 max 282.1 min 248.9 mean 263.6 ps limit 350.0 over 0 PASS
    INSERTION TT core_clk sinks 11438 max 205.3 min 180.4 mean 193.0 ps limit 350.0 over 0 PASS
    INSERTION FF core_clk sinks 11438 max 165.1 min 141.9 mean 153.3 ps limit 350.0 over 0 PASS
    SLVT_SHARE 2.73% limit 35.00% PASS
    SCAN_SHIFT chains 8 structural_faults 0 simulated_faults 0 PASS
    XPROP PASS
    VIEWS 0 faults PASS

The sixth goal is the project's own ``cell_area_um2`` at most 8,800; it read 8,589.4. The final DEF of
the clone equals, byte for byte, that of the chosen trial of r12 in the working tree.

.. list-table:: Counts from the flow's reports (``4_cells.txt``, ``5_1_cells.txt``, ``6_cells.txt``)
   :header-rows: 1

   * - stage
     - instances without taps and filler
     - hold buffers and cells
     - of them on scan inputs
   * - release 1.0, final (r10)
     - 59,466
     - 9,291 (6,509 ``BUFx2``, 2,782 ``BUFx4``, 758.4 um2)
     - 7,923
   * - after the tree
     - 50,982
     - 783
     - 257
   * - after global route
     - 51,308
     - 1,124
     - 452
   * - final (the ECO added none)
     - 51,308
     - 1,124: 288 ``HB1xp67``, 113 ``HB2xp67``, 121 ``HB3xp67``, 224 ``HB4xp67``, 356 ``BUFx2``,
       22 ``BUFx4`` (86.7 um2)
     - 452

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - r10 (release 1.0)
     - r13
   * - setup, func, SS / TT / FF
     - +50.2 / +223.9 / +299.5 ps
     - +35.3 / +208.4 / +289.9 ps
   * - setup, shift, SS / TT / FF
     - +131.1 / +421.6 / +578.9 ps
     - +113.8 / +412.7 / +571.2 ps
   * - hold, both modes, SS / TT / FF
     - +26.0 / +16.2 / +8.0 ps
     - +23.7 / +14.7 / +8.4 ps
   * - ``cell_area_um2``
     - 9,259.6
     - 8,589.4
   * - power at the workload, TT (estimate: typical-only SRAM views)
     - 48.58 mW
     - 48.48 mW
   * - wire length, vias
     - 397,370 um, 611,056
     - 402,711 um, 581,762
   * - static IR drop, VDD / VSS
     - 0.94% / 0.87%
     - 0.94% / 0.87%
   * - SLVT share
     - 2.92%
     - 2.73%

Worst paths: setup at SS runs from ``u_copy_emitter.debit_queue[6]`` into
``u_credit_ledger.g_queue[42].outstanding_stored[7]``, shift setup from ``u_apb_bridge.req_wide[6]`` into
``u_apb_regs.ack_rdata[23]`` under its 1,119.8 ps crossing bound, and hold at every corner from
``u_core_apb_rst_sync.hold`` to ``u_core_apb_rst_sync.rst``. In r10 the worst hold endpoints were a scan
input at SS and the ``apb_pwdata[21]`` input at FF.

The clock tree is that of r10 (the same tree builder result, 249.9 to 271.5 ps before routing). Routed,
its maxima at TT and FF are 0.4 and 0.5 ps longer than in r10, both at an SRAM clock pin, and the
maximum at SS is 0.3 ps shorter; ``apb_clk`` reads 109.2, 80.3 and 64.4 ps at most, against 111.3, 84.8
and 70.1 ps.

The equivalence proof of the project (``make equiv-placed`` with ``EQ_NETLIST`` set to the final
netlist of the working tree's layout, which equals this clone's byte for byte) found the netlist with the new chains equal to the RTL with ``scan_en`` at 0. The
scan shift check shifted every chain in its new order. Neither needed a change: both read the netlist.

r12: scan chains in clock-leaf order, and the choice of hold repair cells
=========================================================================

Release 1.0 (r10) spent 9,291 of its 59,466 instances on hold buffers (6,509 ``BUFx2``, 2,782
``BUFx4``, 758.4 um2). ``flow/cell_report.tcl`` on the r10 layout finds 7,923 of them between a scan
flop's output and the next flop's scan input, walking back from every scan input through buffers. The
flow added 22 at placement, 7,056 after the clock tree, 995 at global route and 1,218 in the routed
ECO. In the r10 netlist the scan inputs are the worst hold endpoints at SS (+26.0 ps,
``u_entry_walker...stored[15]`` to ``u_entry_walker.set_mem[1][19]/SI``).

These trials ran the flow in the working tree from the clock tree stage on (the placement is that of
r10 in each, but in C and in the trial with hold cells in every stage), and the whole sign-off on four of them. Each sign-off failed only its record
check, on ``cell_area_um2`` (more than 2% below the r10 record, as intended); every own check passed in
A, B1, C and the chosen layout.

Restitching the chains after the tree (``flow/scan_restitch.tcl``) gave 11,238 links within a leaf and
596 between leaves (598 leaves), against 2,967 and 8,867 in the r10 netlist, where a link is a scan
input traced back through buffers to the flop that drives it, and a leaf is the net on a clock pin.

.. list-table:: Trials (instances without taps and filler; slacks from the sign-off, SS unless named)
   :header-rows: 1

   * - trial
     - hold repair cells
     - hold cells (on scan inputs)
     - instances
     - cell area (um2)
     - setup
     - hold SS / FF
     - shift setup
     - routed ECO
   * - r10
     - buffers, chains stitched after placement
     - 9,291 (7,923)
     - 59,466
     - 9,259.6
     - +50.2
     - +26.0 / +8.0
     - +131.1
     - 1,767 cells
   * - A
     - buffers
     - 1,848 (419)
     - 51,946
     - 8,652.0
     - +42.6
     - +23.6 / +7.9
     - +120.2
     - none
   * - B1
     - hold cells free in the whole repair after the tree
     - 1,336 (609)
     - 52,593
     - 8,650.4
     - +57.6
     - +28.1 / +10.1
     - +116.4
     - 205 cells
   * - everywhere
     - hold cells free in every stage (flow only)
     - 1,481 (686)
     - 51,693
     - not signed off
     - 
     - 
     - 
     - 256 cells
   * - C
     - as chosen, with a setup margin of 20 ps in the flow's settings
     - 1,508 (603)
     - 51,385
     - 8,596.1
     - +66.0
     - +29.5 / +11.4
     - +125.8
     - 218 cells
   * - chosen
     - hold cells in hold repair after the tree and in the ECO
     - 1,124 (452)
     - 51,308
     - 8,589.4
     - +35.3
     - +23.7 / +8.4
     - +113.8
     - one net

What the trials showed:

- The restitch alone (A) took the hold buffers from 9,291 to 1,848 and the instances from 59,466 to
  51,946. The ECO on the extracted layout found nothing to repair.
- The kit's hold cells ``HB1xp67`` to ``HB4xp67`` give more delay for their area than ``BUFx2`` and
  ``BUFx4``: after the tree, 741 hold cells did what 1,583 buffers did in A. They placed, found pin
  access and routed without a router violation in every trial.
- Free in the whole repair after the tree (B1), the setup repair also took them: 1,348 as small setup
  buffers and 291 port buffers resized to them, so that 1,386 buffers were inserted against 104 with
  them barred there, and the area came out as A's (8,650.4 against 8,652.0 um2). Ports driven by the kit's slowest buffers
  are not what a chip expects.
- Free in every stage, the global-route repair used 432 ``HB1xp67`` on global-route parasitics, the
  hold reached there fell to +4.3 ps after extraction, and the ECO changed 256 cells.
- A setup margin of 20 ps given as the flow's setting (C) also changed the placement's repair and so
  the clock tree: the insertion delay rose to 288.4 ps at SS, against 282.4 ps in r10. Given to the
  repair after the tree alone, the same margin moved the extracted setup before the ECO from +26.4 to
  +27.8 ps and was dropped.

The chosen flow repairs setup after the tree with the hold cells barred and then hold with them free;
the global-route stage sets the barred list again and adds buffers, and the routed ECO may use the
hold cells. In the chosen layout the router took one clock trunk net (``clknet_0__012607_``) onto M5
for 0.15 um between two M6 tracks on either side of a reserved track, away from its pins, which the
layer rule check failed; the ECO now routes such trunk nets again, and that net then kept to M6 and M7.

Hold paths of the chosen layout at the sign-off: the worst at SS and FF is the reset synchronizer's own
step ``u_core_apb_rst_sync.hold`` to ``u_core_apb_rst_sync.rst`` (+23.7 ps and +8.4 ps), no longer a scan
input. Setup at SS is limited, as in r10, by ``u_copy_emitter.debit_queue`` to the credit ledger's
outstanding counts (+35.3 ps, +50.2 ps in r10), and shift setup by the APB request payload into
``u_apb_regs.ack_rdata`` under its 1,119.8 ps crossing bound (+113.8 ps, +131.1 ps in r10); neither path
meets a scan link, and the spread of these two figures over the trials (+35.3 to +66.0 and +113.8 to
+131.1 ps) comes from the repairs around them, not from the chain order.

.. list-table:: Before and after, sign-off figures (no target)
   :header-rows: 1

   * - figure
     - r10
     - chosen
   * - power at the workload, TT (estimate: typical-only SRAM views)
     - 48.58 mW
     - 48.48 mW
   * - routed wire length
     - 397,370 um
     - 402,711 um
   * - vias
     - 611,056
     - 581,762
   * - global-route overflow after the repair, before the router's last passes
     - 27 tracks
     - 43 tracks
   * - edges over the adjusted capacity after the last passes (all with free tracks)
     - 16
     - 32
   * - router violations
     - 0
     - 0
   * - clock insertion at SS, TT, FF, max (``make check-insertion``)
     - 282.4, 204.9, 164.6 ps
     - 282.1, 205.3, 165.1 ps

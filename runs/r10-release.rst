r10: release 1.0 and the hand-off views
=======================================

Release 1.0 is commit ``be0ac7d``. ``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of it
and took 14 minutes 36 seconds, the flow and the views included. With ``--release`` the sign-off runs
every check, compares the figures with ``runs/signoff.csv`` instead of writing them, and allows nothing
to stand open::

    PASS  drc          3 of 3 items passed, 430 s
            note: the deck ran on 62 of the die's 308 windows; --seed draws others
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS perham_repl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    RULES PASS
    SLVT_SHARE 2.92% limit 35.00% PASS
    SCAN_SHIFT chains 8 structural_faults 0 simulated_faults 0 PASS
    XPROP PASS
    VIEWS 0 faults PASS

The final DEF, the views and every figure equal those of r09. The pending list's three rows are the
project's own and no check of the sign-off fails under them.

Hand-off views
--------------

The views stage was rebuilt for this release. The abstract had been written from the layout's own
shapes (91.4 MB). It is now written by ``flow/abstract_lef.tcl`` (128 kB): M1 to M5 and their cuts
closed over the die but for a hole around each signal pin at the layer's wide-metal spacing, M6 and
M7 closed but for the reserved tracks, each open for one wire with the layer's spacing on either side,
the M8 straps as obstructions, and VDD and VSS as pins on their eleven M9 straps each. The timing
models had been written from the layout tool's own extraction, which gave 10% more wire capacitance
than the sign-off's from the same rules (65.02 pF against 59.06 pF), and with a gate's inputs that
share a net timed as switching together, which the sign-off's timer does not do. The views now
extract the slow and the fast corner as the sign-off does, and time a gate's inputs one by one.

The views check compares each model with the routed block at its corner: the routed netlist with the
corner's SPEF and the model's constraints in one timer session, and a netlist that holds only the
model's cell with the same constraints in another. Port delays count from the clock pin in both, as
the model's arcs do, so the slacks are not the sign-off's port slacks. Worst slack was compared for
setup and hold from eight inputs and for the late and early arrival at five outputs, 26 items a corner.

.. list-table:: Largest difference by interface (ps, limit 5)
   :header-rows: 1

   * - models
     - desc
     - copy
     - credit
     - dec
     - free
     - apb
   * - SS, earlier views
     - 6.30
     - 7.23
     - 1.98
     - 7.31
     - 15.51
     - 4.65
   * - SS, r10
     - 1.10
     - 0.80
     - 0.07
     - 0.69
     - 0.31
     - 0.19
   * - FF, earlier views
     - 2.91
     - 4.03
     - 1.59
     - 3.05
     - 12.92
     - 0.93
   * - FF, r10
     - 0.49
     - 0.39
     - 0.06
     - 0.60
     - 0.21
     - 0.09

The check found all 532 reserved M6 tracks and all 846 reserved M7 tracks open, and 98 pins on the
west edge and 146 on the east edge on M4, 28 on the north edge and 102 on the south edge on M5, each
where the layout placed it. ``make test-views`` on the views of r10 gives it an abstract with one M7
strip widened over a reserved track and ``desc_valid`` moved to M5, and the slow model under the fast
model's name. It failed as it must::

    VIEWS track M7 index 400 at 25.616 um is covered FAIL
    VIEWS pin desc_valid not as placed in the layout, on M5, not M4, under an obstruction on M5 FAIL
    VIEWS model FF desc_ready max block 237.97 model -64.84 difference -302.82 ps FAIL
    VIEWS 27 faults FAIL

In a scratch chip-level run the router read the abstract with no warning and routed pins on all four
edges with no violation. Its global router merges a block's obstructions into one box per layer, so
feedthroughs crossed the block on reserved M6 tracks only with route guides drawn for them, again with
no violation. Without ``DESIGNRULEWIDTH`` on the strips between reserved tracks, the same run still had
414 M6 and M7 spacing violations after 14 iterations.

Not checked: the models carry the block constraints' cell derate only when the chip applies it to the
block's cell, the shift mode has no model, and the abstract does not show the block's V6 cuts next to
the reserved tracks. The DRC deck ran on 62 of the die's 308 windows.

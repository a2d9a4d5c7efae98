r19: first layouts of the derivative perham_repl_b8
===================================================

The derivative was built twice from synthesis to the final layout in ``build/b8`` (``make b8-final``,
4 and 8 layout threads), and the second layout was signed off in the working tree
(``make b8-signoff``). Neither run is a release run. The derivative's sources are the release 1.2.1
sources with ``b8/rtl.patch``.

The first netlist had 12-entry bank queues of full width (37 bits less the two lane bits), a
6-entry value queue and no clock gates on the bank storage. Its stress run reached only 98.68% for
copies and decrements at random heads and 98.50% at aligned heads. A monitor bound into the reference
counter and both list levels showed that the banks never refused a set or a decrement, while the
second level had work but issued nothing in 131 cycles: the first level's two walk slots per class
had filled (plan, "Walk slots"). The layout of that netlist missed the size targets.

The second netlist gives each class three walk slots, keeps decrements in 11-bit queue entries with the
extents of range operations in a queue of their own, loads the bank storage through clock gates, and
sizes the queues at 10 entries and 5 extents from the fullest bank's occupancy over five stress seeds
(plan, "Bank queues").

.. list-table::
   :header-rows: 1

   * - figure
     - first netlist
     - second netlist
     - target
   * - synthesized cells, logic area
     - 53,390, 8,248.6 um2
     - 46,900, 7,716.4 um2
     - reported
   * - flops, clock gates
     - 13,668, 140
     - 13,512, 320
     - reported
   * - starting utilization, plan's basis
     - 57.35%
     - 55.45%
     - at most 56%
   * - worst setup at SS, placed / final
     - +57.8 / +24.6 ps
     - +47.6 / +33.3 ps
     - at least 0
   * - instances without taps and filler, final
     - 61,403
     - 55,745
     - at most 58,000
   * - cell area, final
     - 10,037.2 um2
     - 9,561.5 um2
     - at most 9,600 um2
   * - stress, copies and decrements, random / aligned heads
     - 98.68 / 98.50%
     - 100.000 / 100.000%
     - at least 99.9% each

The second layout's named bank paths (``make b8-bank-paths``, slow corner, setup slack) show that no
bank path binds. The worst path of the block stays in the credit ledger, as in the base.

.. list-table::
   :header-rows: 1

   * - path
     - placed
     - final
   * - read data to the lane update
     - +273.9 ps
     - +269.8 ps
   * - read data to any endpoint
     - +249.1 ps
     - +235.8 ps
   * - any start to the write data
     - +810.8 ps
     - +711.8 ps
   * - any start to the address and enables
     - +186.8 ps
     - +127.2 ps
   * - decrement bank select
     - +156.7 ps
     - +144.6 ps
   * - free merge from the bank free stages
     - +104.8 ps
     - +95.7 ps
   * - free merge from the merge state
     - +127.0 ps
     - +88.2 ps
   * - take signal into the bank free stages
     - +115.3 ps
     - +96.8 ps
   * - worst of the block
     - +47.6 ps (credit ledger)
     - +33.3 ps (credit ledger)

The sign-off of the second layout in the working tree gave 29 passed and ``record`` failing, because
``runs/signoff.csv`` had no row for the derivative yet::

    PASS  frozen       4 of 4 items passed, 126 s
    PASS  bench        16 of 16 items passed, 132 s
    PASS  mutants      2 of 2 items passed, 513 s
    PASS  ir           2 of 2 items passed, 590 s
    PASS  goals        10 of 10 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL perham_repl_b8 (not signed off): 29 passed; failed: record

Its mutants check caught 26 of 30 and 19 of 20 in control logic. The control survivor was a count
bank's dirty flag left set after an idle write-back, which only adds write-backs of a clean word. Pairs
and bursts of decrements into one bank after idle showed the same worst free latency with and without
it, because the free merge's bypass absorbs the lost cycle, until a one-copy, a two-copy and a one-copy
packet were decremented back to back: the third pointer then left in 6 cycles against 5. That case is
now part of the derivative's ``latency`` run (``b8/tb.patch``), and fails on the mutant in five seeds of
five and passes on the design in five of five. ``make test-views`` was not run on the derivative.

The base was checked against release 1.2 while the shared scripts changed. The base synthesis, with the
block's name and macro libraries as variables, gave a netlist equal to release 1.2's (cmp). The base
flow from floorplan to final in a separate build folder gave a final DEF equal to release 1.2's byte
for byte, the views equal but for the SPEF date lines and the two derate lines of the copied SDC, and
the release 1.2.1 change applied to it gave a final DEF equal to release 1.2.1's. The twelve base bench
runs gave logs equal byte for byte before and after the bench took its bank count from defines
(simulator in four states, seed 1), and equal but for the location line of ``$finish`` in Verilator.

Runs
====

Each row is one run of the flow that decided something, and each has a record of its own titled by its run name. Slacks are at the slow corner (SS) in the
functional mode unless the record says otherwise; hold is the worst of all corners. Placed runs
time with estimated parasitics, and sign-off runs with parasitics extracted from the routed block.
Paths through the macros rest on their typical-only timing view and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - r01
     - first complete top, 64 credit queues
     - global route
     - +17.1
     - 0
     - 0 violations
     - 22
     - not routed
     - 9,348
   * - r02
     - 48 credit queues
     - final, GDS
     - +35.6
     - 0
     - +5.8
     - 0
     - 0
     - 9,343
   * - r03
     - as r02
     - whole sign-off
     - +35.6
     - 0
     - +9.6
     - 0
     - 0
     - 9,343
   * - r04
     - 48 credit queues
     - clock tree
     - +16.2
     - 0
     - +4.7
     - -
     - -
     - 9,387
   * - r05
     - 48 credit queues
     - detailed route and ECO
     - +21.7
     - 0
     - +9.9
     - 0
     - 0
     - 9,343
   * - r06
     - assertion flags added (same netlist)
     - final, GDS, sign-off groups
     - +50.2
     - 0
     - +8.0
     - 0
     - 0
     - 9,260
   * - r07
     - frozen RTL and outline, clean checkout
     - whole sign-off
     - +50.2
     - 0
     - +8.0
     - 0
     - 0
     - 9,260
   * - r08
     - frozen RTL and outline, clean checkout
     - whole sign-off, SIGNOFF PASS
     - +50.2
     - 0
     - +8.0
     - 0
     - 0
     - 9,260

   * - r09
     - frozen RTL and outline, line-rate run, clean checkout of ``dff3acf``
     - whole sign-off under the updated limits, SIGNOFF PASS
     - +50.2
     - 0
     - +8.0
     - 0
     - 0
     - 9,260
   * - r10
     - release 1.0, clean checkout of ``be0ac7d``
     - whole sign-off with ``--release``, SIGNOFF PASS, views checked
     - +50.2
     - 0
     - +8.0
     - 0
     - 0
     - 9,260
   * - r11
     - as r10
     - DRC deck alone on fifteen further draws of windows
     - -
     - -
     - -
     - -
     - 0
     - -

   * - r12
     - as r10; chains in clock-leaf order after the tree, trials of the hold repair cells
     - whole sign-off on four trials (record fails on the area, as intended)
     - +35.3 to +66.0
     - 0
     - +7.9 to +11.4
     - 0
     - 0
     - 8,589 to 8,652
   * - r13
     - as r10; chains in clock-leaf order, hold cells, clean checkout of ``9331c39``
     - whole sign-off with ``--record``, SIGNOFF PASS, views checked
     - +35.3
     - 0
     - +8.4
     - 0
     - 0
     - 8,589
   * - r14
     - release 1.1, clean checkout of ``c3b7dba``
     - whole sign-off with ``--release``, SIGNOFF PASS, views checked
     - +35.3
     - 0
     - +8.4
     - 0
     - 0
     - 8,589
   * - r15
     - as r10; 86 spare groups before global placement, clean checkout of ``374db16``
     - whole sign-off with ``--record``, SIGNOFF PASS, views and spares checked
     - +55.7
     - 0
     - +10.9
     - 0
     - 0
     - 8,740
   * - r16
     - release 1.2, clean checkout of ``0a29cf4``
     - whole sign-off with ``--release``, SIGNOFF PASS, views and spares checked
     - +55.7
     - 0
     - +10.9
     - 0
     - 0
     - 8,740
   * - r17
     - release 1.2.1: the error counters changed in metal on r15's layout, clean checkout of ``65a866c``
     - whole sign-off of both releases with ``--record``, SIGNOFF PASS, frozen, views and spares checked
     - +55.7
     - 0
     - +10.9
     - 0
     - 0
     - 8,740
   * - r18
     - release 1.2.1, clean checkout of ``8512859``
     - whole sign-off of both releases with ``--release``, SIGNOFF PASS, frozen, views and spares checked
     - +55.7
     - 0
     - +10.9
     - 0
     - 0
     - 8,740
   * - r19
     - derivative ``perham_repl_b8``, working tree
     - first and second layouts to sign-off, 29 passed and ``record`` without rows
     - +49.1
     - 0
     - +10.3
     - 0
     - 0
     - 9,561
   * - r20
     - release 1.3 with 1.2 and 1.2.1, clean checkout of ``0220bb9``
     - whole sign-off of three configurations with ``--record``, SIGNOFF PASS each
     - +49.1
     - 0
     - +10.3
     - 0
     - 0
     - 9,561
   * - r21
     - release 1.3, clean checkout of ``ea045b8``
     - whole sign-off of three configurations with ``--release``, SIGNOFF PASS each
     - +49.1
     - 0
     - +10.3
     - 0
     - 0
     - 9,561
   * - r22
     - release 1.4, the derivative with its SRAM clocks gated, with 1.2 and 1.2.1, clean checkout of
       ``84128be``
     - whole sign-off of three configurations with ``--record``, SIGNOFF PASS each
     - +38.1
     - 0
     - +11.0
     - 221 at global route
     - 0
     - 9,569
   * - r23
     - release 1.4, clean checkout of ``0b2c783``
     - whole sign-off of three configurations with ``--release``, SIGNOFF PASS each
     - +38.1
     - 0
     - +11.0
     - 221 at global route
     - 0
     - 9,569
   * - r24
     - release 1.5, the derivative at 1.000 ns on release 1.4's RTL, working tree at ``15e7385``'s content
     - whole derivative sign-off at 893 MHz and 1.0 GHz, before the record: at 1.0 GHz the bench,
       gate-level, coverage and mutant checks fail on the locked bench at exactly 1.000 ns
     - +23.7 at 1.0 GHz
     - 0
     - +10.2
     - 125 at global route
     - 0
     - 9,512
   * - r25
     - release 1.5 with 1.2 and 1.2.1, clean checkout of ``fe224ff``
     - whole sign-off of four configurations with ``--record``: SIGNOFF PASS for 1.2, 1.2.1 and the
       derivative at 893 MHz, SIGNOFF OPEN at 1.0 GHz (the locked bench's items)
     - +23.7 at 1.0 GHz, +143.5 at 893 MHz
     - 0
     - +10.2
     - 125 at global route
     - 0
     - 9,512
   * - r26
     - release 1.5, clean checkout of ``b0141e8``
     - whole sign-off of four configurations with ``--release``: SIGNOFF PASS for 1.2, 1.2.1 and the
       derivative at 893 MHz, SIGNOFF FAIL at 1.0 GHz on the locked bench's listed items alone
     - +23.7 at 1.0 GHz, +143.5 at 893 MHz
     - 0
     - +10.2
     - 125 at global route
     - 0
     - 9,512
   * - r27
     - release 1.5.1's bench on release 1.5's RTL, then the derivative's mended output stage
     - bench at five periods, bad benches, idle-gate test, first layout of the mended derivative
     - +27.1 at 1.0 GHz
     - 0
     - +10.6
     - 105 at global route
     - 0
     - 9,554
   * - r28
     - release 1.5.1, clean checkout of ``72ab01b``
     - whole sign-off with ``--record``, stopped: a coverage gap and a surviving control mutant
     - +27.1 at 1.0 GHz
     - 0
     - +10.6
     - 105 at global route
     - 0
     - 9,554
   * - r29
     - release 1.5.1, clean checkout of ``a2450f4``
     - whole sign-off of four configurations with ``--record``: SIGNOFF PASS for all four
     - +27.1 at 1.0 GHz, +146.9 at 893 MHz
     - 0
     - +10.6
     - 105 at global route
     - 0
     - 9,554
   * - r30
     - release 1.5.1, clean checkout of ``df48129``
     - whole sign-off of four configurations with ``--release``: SIGNOFF PASS for all four
     - +27.1 at 1.0 GHz, +146.9 at 893 MHz
     - 0
     - +10.6
     - 105 at global route
     - 0
     - 9,554
   * - r31
     - release 1.6, the freed-pointer change in metal on release 1.2.1's layout
     - two layouts of the change (the first -135.0 ps at its endpoints, the second +124.6 ps), partial
       sign-offs, the burst case, the bench at five periods
     - +55.7
     - 0
     - +10.9
     - not run (incremental)
     - 0
     - 8,740
   * - r32
     - release 1.6 with 1.2, 1.2.1 and the derivative, clean checkout of ``c550bd3``
     - whole sign-off of five configurations with ``--record``: SIGNOFF PASS for all five
     - +55.7 (release 1.6)
     - 0
     - +10.9
     - not run (incremental)
     - 0
     - 8,740
   * - r33
     - release 1.6, clean checkout of ``bc8e4e5``
     - whole sign-off of five configurations with ``--release``: SIGNOFF PASS for all five
     - +55.7 (release 1.6)
     - 0
     - +10.9
     - not run (incremental)
     - 0
     - 8,740
   * - r34
     - release 1.7, the derivative's second footprint ``perham_repl_b8s`` in a die of 25,998.9 um2
     - band budget, two layouts (SRAM gate delay 79 and 78 ps), sign-off of both grades: every check
       passed but ``record``, which needs the record run
     - +31.6 at 1.0 GHz, +151.4 at 893 MHz
     - 0
     - +10.5
     - 193 at global route
     - 0
     - 9,600
   * - r35
     - release 1.7 with 1.2, 1.2.1, 1.6 and the derivative, clean checkout of ``23c2cb6``
     - whole sign-off of seven configurations with ``--record``: SIGNOFF PASS for all seven
     - +31.6 at 1.0 GHz, +151.4 at 893 MHz (release 1.7)
     - 0
     - +10.5
     - 193 at global route
     - 0
     - 9,600
   * - r36
     - release 1.7, clean checkout of ``b22acd7``
     - whole sign-off of seven configurations with ``--release``: SIGNOFF PASS for all seven
     - +31.6 at 1.0 GHz, +151.4 at 893 MHz (release 1.7)
     - 0
     - +10.5
     - 193 at global route
     - 0
     - 9,600
   * - r37
     - release 1.8: a first copy held for its own set on every block, the derivative's 12-entry bank
       queues, ``scan_en`` timed in the shift mode
     - layouts of the base (two), the derivative and its footprint; first sign-offs: every check
       passed but ``record`` after the pins and the shift constraints were mended
     - +51.0 (base), +25.9 at 1.0 GHz and +145.7 at 893 MHz (derivative)
     - 0
     - +9.3 (base, shift mode)
     - 21, 67 and 140 in the first global-routing report
     - 0
     - 8,717 (base), 9,597 (derivative)
   * - r38
     - release 1.8, clean checkout of ``bcf492e``
     - whole sign-off of five configurations with ``--record``: SIGNOFF PASS for all five
     - +51.0 (base), +25.9 at 1.0 GHz and +145.7 at 893 MHz (derivative)
     - 0
     - +9.3 (base, shift mode)
     - 21, 67 and 140 in the first global-routing report
     - 0
     - 8,717 (base), 9,597 (derivative)
   * - r39
     - release 1.8, clean checkout of ``4a09e98``
     - whole sign-off of five configurations with ``--release``: SIGNOFF PASS for all five, the
       base's run again after the machine ran out of memory
     - +51.0 (base), +25.9 at 1.0 GHz and +145.7 at 893 MHz (derivative)
     - 0
     - +9.3 (base, shift mode)
     - 21, 67 and 140 in the first global-routing report
     - 0
     - 8,717 (base), 9,597 (derivative)
   * - r40
     - release 1.8.1: the sums of the four full adders on ``free_ready``'s paths rebuilt from XOR
       gates on the routed base, so that its timing models follow the block
     - arcs stage, final, views and the base's sign-off with ``--record``: SIGNOFF PASS, views check
       passed
     - +51.0 (base)
     - 0
     - +9.3 (base, shift mode)
     - none (18 nets routed again)
     - 0
     - 8,718 (base)
   * - r41
     - release 1.8.1, clean checkout of ``b1da0fa``
     - whole sign-off of five configurations with ``--release``: SIGNOFF PASS for all five, every own
       check passed, ``make signoff`` exit 0
     - +51.0 (base), +25.9 at 1.0 GHz and +145.7 at 893 MHz (derivative)
     - 0
     - +9.3 (base, shift mode)
     - 21, 67 and 140 in the first global-routing report
     - 0
     - 8,718 (base), 9,597 (derivative)

``runs/signoff.csv`` is written by the sign-off command's ``--record`` option in runs r17, r20, r22,
r25, r29, r32, r35 and r38 (``make signoff SIGNOFF_ARGS=--record``), with rows for every configuration, and is not edited
by hand; the base's rows are r40's (``make base-signoff SIGNOFF_ARGS=--record``). The rows of ``perham_repl_eco1`` and ``perham_repl_eco2`` are r35's, since release 1.8 no longer signs
them off. The figures of the rows r19 to r25 are the derivative's; r24 and r25 give the 1.0 GHz slack
first.

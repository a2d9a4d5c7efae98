Design review
=============

The plan was reviewed twice against the requirements by reviewers with no part in it, who worked
concrete cases through it. Each row gives the failing case, its severity, the fix taken into the plan and
the interface specification (or the reason for none), and the testbench run (``+test=NAME``) or
layout run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A copy fails its credit check while the next two records of its class are already read. With one
       pending slot they are lost, or the class runs at one copy in three cycles.
     - high
     - 3-deep pending FIFO per class. Level 2 selects a class only while its registered pending count is
       at most one.
     - ``credit``: three back-to-back records to a queue whose credit covers the first only
   * - R2
     - Single-segment packets at random pointers need all four bank accesses per cycle at one copy per
       packet, because a set is a read and a write. Aligned heads all fell in bank 0.
     - high
     - Sets counted in the bank budget, XOR bank hash, range operations only to the banks a packet
       covers, 8-deep bank queues. The one-copy case is R17.
     - ``workload``, ``stress`` (with aligned heads)
   * - R3
     - A walk that starts during a three-write list edit sets a count of 2 and sends 3 copies. A looping
       list starves lower classes. A record naming a queue at or above ``CREDIT_QUEUES`` stalls or leaks.
     - high
     - Walk ends at its copy total, one correction per walk for the shortfall, make-before-break edits
       with the drain status.
     - ``lists``
   * - R4
     - ``core_rst_n`` falls just before an edge with a registered ready high, and the partner counts a
       transfer on the edge that clears the logic.
     - high
     - Synchronized reset gates every port handshake.
     - ``core_reset``, ``apb_reset``
   * - R5
     - A core reset pulse during an APB write's crossing causes a later replay, and an APB reset alone
       writes cleared staging registers.
     - high
     - Both ends of the crossing reset when either domain resets. An access in flight at a core reset ends
       with ``PSLVERR`` and is never replayed.
     - ``apb_reset`` (each reset at minimum length in each cycle of a write's and a read's crossing)
   * - R6
     - A core reset alone drops decrements and freed pointers and leaves counts stale. Later returns push
       a credit over its limit.
     - high
     - Joint reset with every holder of the slice's pointers stated in the specification. Credits and
       limits reset to 0, credits saturate, over-returns are counted errors.
     - ``core_reset``, ``credit``
   * - R7
     - A registered ``copy_ready`` halves the copy rate.
     - medium
     - ``copy_ready`` and ``free_ready`` drive their output register's load enable directly.
     - ``workload``, ``backpressure``; port timing at sign-off
   * - R8
     - A credit stall in class 3 fills its queue, ``desc_ready`` falls and class 0 waits. The plan had
       claimed the stall stays in its class.
     - medium
     - Claim corrected. The interface specification gives the occupancy at which ``desc_ready`` falls,
       6 to 11 descriptors of the held class by what the walker holds.
     - ``credit``: the exact count for four list shapes, both ends of the range among them
   * - R9
     - The 2 x 2 count block is 84 um tall. Flush with the east edge it left 40 um of edge for 146 pins.
     - medium
     - Block moved west of a macro-free east strip. The count logic spills into the channel's mouth.
     - first floorplan and placement: layout picture and the floorplan check
   * - R10
     - The core was sized from synthesized cells, but the scan swap and taps add about 650 um2.
     - medium
     - Starting utilization defined on the scan-swapped cells, taps and macros at the floorplan stage.
     - floorplan check in CI
   * - R11
     - At 4.5 segments and 2 copies per packet, 2.25 pointers are allocated per cycle and at most 0.5
       freed, so the pool is empty after about 2,340 cycles. One copy and one decrement per cycle balance
       only for single-segment packets.
     - high
     - The bound workload is single-segment packets with 2 to 6 copies. Multi-segment packets are limited
       by the decrement rate, which the plan states. One-copy lists at random pointers stay in the stress
       run, reported and not bound, because a set and a decrement then need all four accesses per cycle.
     - ``workload``, ``stress``
   * - R12
     - A range set and a decrement enter a bank queue holding 6 of 8 in one cycle. The registered
       ``dec_ready`` still shows the old room, and the next decrement has no entry and is lost.
     - high
     - ``dec_ready`` falls while any bank queue has fewer than four free entries, and a range operation
       enters only beyond the entries reserved for decrements.
     - ``backpressure`` (decrements during range sets into one bank); queue-overflow assertion in the RTL
   * - R13
     - The asynchronous clear of the reset synchronizer drops the domain reset mid-cycle into the D
       logic of thousands of flops, so a list write can capture a partly cleared address. No timing
       analysis sees it.
     - high
     - Two plain flops follow the two clearing flops in each reset synchronizer. Only their output
       drives synchronous resets, macro enables and port gates, so every use is timed. The minimum reset
       length covers the longer chain.
     - ``core_reset``, ``apb_reset``, ``resets_random``; reset paths timed at sign-off
   * - R14
     - The joint reset left out the egress queue manager, whose old copies then decrement a new packet's
       counts, freeing a buffer that a queued copy still uses.
     - high
     - The specification requires every holder of the slice's pointers to reset together (buffer
       manager, descriptor source, egress queue manager, egress scheduler), none leaving reset before all
       have cleared.
     - no test: a requirement on the integration, stated in the interface specification and the
       integration notes
   * - R15
     - A limit write left the credit undefined: kept at 0 the queue never starts, loaded with the limit a
       live raise allows more outstanding segments than the limit.
     - medium
     - A limit write adds the new limit minus the old one to a signed credit, combined with any debit or
       return in that cycle.
     - ``credit``
   * - R16
     - A looped list whose only record names an out-of-range queue drops every copy, so a walk ending on
       copies sent never ends and blocks every class.
     - high
     - The walk ends on visited records (copies sent plus dropped) reaching the total, then one correction
       subtracts the copies not sent.
     - ``lists`` (looped list with an out-of-range queue)
   * - R17
     - One-copy lists at one descriptor per cycle need a set and a decrement for every copy, each a read
       and a write of a single-port count bank, which is all four accesses of the four banks in every
       cycle. The block takes 80.8% of cycles for copies and decrements, against one of each per cycle.
     - high
     - None in this release: the case stays a listed miss of the sustained rate, and eight count banks
       are an open item of the plan. The port's minimum-size packet rate, two one-copy descriptors in
       every three cycles, is held to 99.9% of offered.
     - ``stress`` (the miss, reported), ``line_rate`` (the line rate, bound)
   * - R18
     - The chain stitch collects every scan flop: a spare flop with an open clock stops it, one on
       ``core_clk`` joins a chain with its scan enable tied low and breaks shift, and the floorplan
       check counts more scan flops than the chains hold. The tied pins read as unconstrained
       endpoints, and a clock joined after the tree can land behind a clock gate.
     - high
     - Every spare carries the prefix ``spare_``, which both stitches, the chain count, the scan shift
       check and the endpoint gate leave out, each saying how many. Spare flops are joined to
       ``core_clk`` before the tree is built.
     - CI's placement stage, placed gate and floorplan check with the spares in; the scan shift check on
       release 1.2 (r15, r16)
   * - R19
     - The counters' reset is synchronous and sits next to the data pin, since the scan flops have no
       reset pin. Gates added at bit 0's data pin to count an event in the clearing cycle act after
       it: a core reset in the cycle of a clearing write with an event leaves the counter at 1 in the
       netlist and at 0 in the RTL.
     - high
     - The new term carries NOT reset itself: the NAND2 takes the clear OR reset net and the reset's
       inverse, ahead of the flop's data pin.
     - the equivalence checks of release 1.2.1 against the patched RTL (r17). ``clear_reset`` passes
       on both releases but cannot tell the order at the pins, because the reset holds the counter at
       0 for many cycles after the clearing cycle
   * - R20
     - Rerouting the change's nets without the trunk layer range can push a clock trunk near the south
       clock entry onto M4 or M5, which breaks the trunk rule and moves insertion delay. The frozen
       clock-tree item compares only cells, places and sinks.
     - high
     - The change sets the trunk layer range before routing and repeats the routed stage's trunk pass
       after it.
     - the three rule checks and the insertion check on the release 1.2.1 layout (r17)
   * - R21
     - A frozen start given as the layout database cannot be read by the sign-off's own sessions, so the
       frozen check cannot run.
     - high
     - The start is the release 1.2 final DEF.
     - the frozen check of release 1.2.1 (r17)
   * - R22
     - At 1.5 to 2% of cell area with a tie cell for every spare input, the spares reach 53,212 to
       53,772 instances against 53,500 and 8,761 of the 8,800 um2 goal, and added at the floorplan they
       lift its utilization out of its band.
     - high
     - Groups of 11 instances with one shared tie-high and tie-low cell, about 1% of cell area, placed
       after the floorplan's utilization is measured.
     - the spare report and the instance count at sign-off (r15)

The derivative ``perham_repl_b8`` was reviewed against the requirements, the whole plan, its locked
limits and the built base design (R23 to R27). R28 was found by the derivative's first stress run.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R23
     - At one descriptor per cycle each of eight banks runs at half load, but ``dec_ready`` and the range
       room are shared and fall when any bank passes 6 of 8 entries. Some bank of eight holds four or
       more operations in about 5% of cycles and five or more in about 1%, so the stress run takes
       roughly 95 to 99% against the goal of 99.9.
     - high
     - Queues sized from the fullest of the eight banks: 10 entries of kind, word and lane, with the
       extents and values of range operations in a 5-entry queue of their own. Ready stays high until a
       bank holds seven operations.
     - the stress run's four figures, random and aligned heads, as locked goals of the derivative (r20)
   * - R24
     - Eight two-count banks add about 1,436 flops over four (523 um2 as scan flops before any
       multiplexer, clock or hold cell), against 460 um2 of headroom to 9,200 um2 and 3,193 instances
       to 56,000. On the frozen core the starting utilization moves from 52.98% to about 54.8%, outside
       the base's 53% band.
     - high
     - Targets from the added state: at most 9,600 um2 and 58,000 instances, with the growth counted
       from the first synthesis. The derivative's starting utilization is judged on the release 1.2
       outline and held to at most 56%.
     - the cell report and the floorplan check of the derivative at its first synthesis (r19) and at
       sign-off (r20)
   * - R25
     - The pin script fixes only ``core_clk``, and the pin placer orders every other pin from each run's
       placement, so the derivative's ``dec_``, ``free_``, ``copy_`` and ``desc_`` pins land elsewhere
       and the frozen items ``pins`` and ``pin_order`` fail against the release 1.2 DEF.
     - high
     - The derivative places every pin from release 1.2's pin table and fixes it before placement. The
       base's pin script is unchanged.
     - the derivative's frozen check (ports, pins, pin order, outline against the release 1.2 DEF) and
       ``make b8-check-pins`` (r20)
   * - R26
     - The freed-pointer path already takes its limit of 5 cycles in release 1.2, and the derivative's
       8-way bank select and 8-to-1 merge span two channels about 36 um apart. A register added there
       gives 6 cycles.
     - high
     - No register on the freed-pointer path. The bank select and the merge with its take signal each
       close in one cycle, and both are named paths from the first placement.
     - the ``latency`` run on the derivative (at most 7 and 5 cycles) and the named paths in the placed
       timing report (r19)
   * - R27
     - The 6-bit error accumulator sums four banks' error pulses and holds below 60. Eight banks of deeper
       queues can hold more zero-count decrements behind long sets than that, so the sum wraps and error
       events are lost.
     - medium
     - The accumulator is sized from banks times (queue depth + 2), 7 bits for 96, and its bound
       assertion is derived from the same figure.
     - the ``backpressure`` run with zero-count decrements behind long sets on the derivative, with the
       error counter checked against the model (r20)
   * - R28
     - With the banks never full, the stress run reaches 98.68%: the first list level holds two walks of
       a class, a started walk frees its slot three cycles later, so one class alone starts two walks in
       three cycles and the second level starves when the other class queues are empty.
     - high
     - Three walk slots per class in the derivative. A held class then holds one or two descriptors
       more, which the interface specification gives.
     - the stress run's four figures and the ``credit`` run's held-class counts on the derivative (r20)

The SRAM clock gates of release 1.4 were reviewed against the requirements, the whole plan, the built
project with release 1.3's derivative sources and flow, the kit's macro Liberty files and release 1.3's
sign-off power and activity (R29 to R31).

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R29
     - The tree hooks take every macro's clock pin off its net before the tree and join it after to the
       parent of a register leaf whose root carries the stored net's name. With a gate in the wrapper
       the stored net is the gate's output, which then drives nothing, and no leaf has it as root, so
       all twelve macros stop the tree stage with "no register leaf".
     - high
     - The derivative's own tree hooks take the gate's clock pin off the clock net instead, keep the
       macro on the gate's output, and join the gate where a buffer would join, with the buffer kept
       between gate and pin. The base's hooks do not change.
     - the derivative's tree stage, which names the twelve gates where it joins them and their macros'
       arrivals; release 1.2's final DEF rebuilt from the head equal to release 1.2's (r22)
   * - R30
     - An ``ICGx1`` driving the macro's 25 fF clock pin gives about 200 ps of rise slew at TT against
       the clock slew limit, and 170 to 185 ps of delay at SS, so the macros reach about 440 ps of
       insertion, or, joined earlier, the enables lose that time. A later macro clock also adds hold
       cells at the macro inputs, with 38.5 um2 left below 9,600 um2.
     - high
     - Gate, then the ``BUFx6f``, then the pin; the join point counts the gate's and the buffer's delay
       (79 ps at SS), so the macros' clocks arrive near the register median.
     - ``make b8-gate-paths`` after routing (macro clock slew at most 44.2 ps at SS, enables at least
       +114.8 ps), the insertion check (297.5 ps at SS), hold at FF and the cell area at sign-off (r22)
   * - R31
     - An enable of "the walker holds a walk or a write is pending" is low when an idle walker takes its
       first descriptor: the first read of every walk issues from a class queue while no cursor is
       valid, so the gate stays shut and the walk starts from stale read data. Level 2's first read of
       a copy list issues with no walk active in the same way.
     - high
     - Each level's enable is its own work from registered state (a registered write, a read in
       flight, a live cursor, a class queue or interface entry that may start a walk), shared by both
       macros, and every gated wrapper asserts that its chip enable implies the gate's enable.
     - the ``latency`` and ``workload`` runs with the wrapper assertions in every bench run,
       ``make sim-b8-gate-miss`` (the assertion fails first on an enable without walk starts), and the
       sign-off's gate-level runs of the final netlist (r22)

The speed grade of release 1.5 was reviewed against the requirements, the whole plan, the built
project, the 1.0 GHz limits, the kit's Liberty files and release 1.4's sign-off timing and power at SS
(R32 to R36). R37 was found at the first 1.0 GHz sign-off (run r24).

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R32
     - A one-bit registered credit flag per queue cannot give the emitter's exact test, which compares
       the copy's segments plus two in-flight hazard terms (up to 189) with the 8-bit ``head_credit``:
       with a limit of 189, three 63-segment copies must leave in successive cycles, the third by
       equality, and a flag either stalls them or holds a small copy that has the credit.
     - high
     - The exact compare stays. A registered 8-bit clipped credit per queue with both hazard terms is
       the allowed change; at 1.000 ns the credit test closes by Vt and size repair (+15.0 ps after
       routing by the flow's timer, +23.7 ps at sign-off), so the RTL is release 1.4's.
     - the locked bench's full-rate ``credit`` case and the credit checks of the ``workload`` run, at
       893 MHz and 1.0 GHz (r24, r25)
   * - R33
     - One functional constraints file holds 1119.8 ps in the clock, both crossing bounds and the reset
       bound, and every configuration reads it: left so, the 1.0 GHz configuration fails its period;
       edited to 1000 ps, the base's repair moves, and the 893 MHz configuration measures its power at
       1 GHz.
     - high
     - The core period is ``CORE_PERIOD_PS``, 1119.8 ps by default; the derivative's flow sets 1000,
       and each derivative configuration has its own design file with its own period.
     - release 1.2's final DEF rebuilt byte for byte from the head; ``period_ns`` 1.1198 with
       ``power_mw`` at most 40.0 at 893 MHz, ``period_ns`` 1.000 at 1.0 GHz (r24, r25)
   * - R34
     - The class list named the twelve SRAM gates (about +15 ps at 1.000 ns) and left out the emitter's
       ``out_data`` and ``corr_head``, copy macro 0's read data, ``range_room_q`` and the freed-pointer
       merge; an earlier SRAM gate enable would bring back R31's stale first read.
     - medium
     - The class list names the flop-group gates and the four classes; the SRAM enables stay as built;
       the freed-pointer merge is closed by Vt and size repair only.
     - ``make b8-class-paths`` at each stage in the run records, ``make b8-gate-paths`` at 1.000 ns
       (the SRAM gates' enables +160.5 ps), the freed-pointer merge +42.0 ps after routing (r24)
   * - R35
     - A 57% starting utilization does not fit 9,900 um2, since release 1.4 added 657.7 um2 after the
       floorplan.
     - medium
     - The starting utilization is held to at most 56.5%.
     - the floorplan check's utilization (55.65%) and ``cell_area_um2`` at both grades (9,511.7 um2, r24)
   * - R36
     - Registering the range operation's bank select would give the first copy 7 cycles, inside the
       specification but outside the plan's target of 6.
     - medium
     - First copy at most 7 cycles (6 expected), freed pointer at most 5. The bank select is not
       registered.
     - the locked ``latency`` run at both grades (6 and 5 cycles, r24)
   * - R37
     - The locked bench's APB clock (10 ns) and reset length (160 ns) are whole numbers of core periods
       at exactly 1.000 ns: its ``registers`` run stops on its own check of the clear sweep, and the
       netlists' ``core_reset`` and ``both_reset`` runs see the release of a reset that rises on a core
       edge one edge before the bench counts it. Coverage and the mutant draw need every run to pass.
     - high
     - None within the lock: the bench stays locked and the limit stays at exactly 1.000 ns. The items
       are listed under ``perham_repl_b8_1g`` in ``signoff/pending``, and the design is not changed
       round them.
     - the 1.0 GHz sign-off's bench, gate-level, coverage and mutant items (SIGNOFF OPEN); the same
       runs by hand at 0.998 and 1.002 ns; every run at 1.1198 ns in the 893 MHz sign-off (r24, r25)

The bench of release 1.5.1 was reviewed against the requirements, the plan's section "Release 1.5.1:
a testbench independent of the core period", release 1.5's bench and its two patches, and the failing
runs of r24 to r26 (R38 to R42). R43 was found by the first runs of the new bench at five periods
(run r27), and R44 by the first record run of the release (r28).

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R38
     - The 20 ps phase step at 0.998 and 1.002 ns was not the cause: the phase is reached there, but the
       clear sweep's windows are fixed in core cycles (clearing window 13 to 22, leads 12 to 24) while
       the request's two APB periods span 18 core edges at 1.1198 ns, 20 at 1.000 ns and 16 at 1.25 ns.
       Placing the APB edge alone moves the 1.000 ns stop to the same check. Stepping the phase from
       trial to trial would change the crossing by a cycle and break the lead that the read sweep hands
       to the write sweep.
     - high
     - Every access of a sweep starts on an APB edge placed 0.4 of the core period after a core edge;
       the windows follow the span at the measured period with their widths, and at 1.1198 ns are
       release 1.5's cycles. In core edges at 1.1198, 1.000 and 1.25 ns (release 1.5: fixed): the
       ``ERR_CREDIT`` sweep leads 12 to 24, 14 to 26, 10 to 22 (12 to 24); every counter's clearing
       window 13 to 22, 15 to 24, 11 to 20 (13 to 22); the write sweep (clearing lead -2 to +2) and
       the core reset in the clearing cycle stay relative to the lead found.
     - the ``registers`` run on the RTL at 1.1198 and 1.000 ns, where the printed ``ERR_DESC`` lead
       goes from 20 to 22, and at 0.998, 1.002 (22) and 1.25 ns (18); the bad bench with the windows
       left at 1.1198 ns's cycles fails (``make sim-b8-bench-bad``, r27)
   * - R39
     - The idle-macro clock check cannot live in the sign-off's bench, which may not reach inside the
       block; RTL assertions are not in the netlists, the macro models are locked, and the sign-off
       sets aside a mutant that only changes a RAM's pins while idle. Taking "idle" from the gate
       enable's own terms would make the check unable to fail.
     - high
     - Idle is defined at the pins: traffic drained, then no input and no APB access for 32 core
       cycles, then two windows of 2,000 cycles. ``make sim-b8-idle-gates`` counts edges at every
       macro's clock pin through a monitor bound to the macro models, on the RTL and both netlists,
       and a ``[[fault]]`` entry in both derivative configurations holds count bank 5's and the first
       list level's enables high.
     - the faults check at both grades (r28, r29); the test passing on the three clean builds at
       1.1198 and 1.000 ns, and failing on the planted RTL with three macros clocked (r27)
   * - R40
     - The sweep's windows and tasks live in the metal-only change's bench patch, applied without
       fuzz, whose hunks use the sweep task's lines as context: editing only the bench leaves the
       windows, and rewriting the task makes the patch fail, which stops the metal-only change's and
       the derivative's sources and the derivative's synthesis.
     - high
     - The bench is three files, and both patches were made again against the new bench.
     - a clean checkout builds both patched sources (``patch -F0``); ``signoff run --only
       design,bench`` on the metal-only configuration and both derivative configurations within the
       whole sign-off runs (r28, r29) and in CI
   * - R41
     - With the bench unlocked no release check shows that the layout did not change: the frozen
       table compares ports, pins, pin order and outline, and the record check allows 2%.
     - medium
     - ``signoff/layout_digests.txt`` (``flow/layout_digests.py``) holds the digests of the
       derivative's synthesized netlist and the three final DEFs; ``make signoff`` compares them first
       and stops on a difference.
     - the comparison passing on the clean checkouts of r28 and r29, and failing on a DEF with one
       placement moved (``make test-layout-digests``, inside ``make signoff``)
   * - R42
     - Releasing resets against core edges only puts an APB reset's release on an APB edge whenever the
       APB edge was placed at a fixed offset from the core edge. A release on a core edge, with the
       edge number read in a process that races the clock's, adds a third outcome.
     - medium
     - A core reset is released a quarter period after a core edge, an APB reset 2.5 ns after an APB
       edge, and both resets away from the edges of both clocks; the on-edge case takes its edge
       number from the core clock's own process and accepts exactly two outcomes.
     - the ``apb_reset``, ``both_reset`` and ``core_reset`` runs on the RTL and both netlists at five
       periods (``make bench-periods``); the bad bench with the edge number one edge late fails (r27)
   * - R43
     - The freed-pointer output register loaded only when empty: a pointer that the merge offered in
       the cycle in which the register was taken, with the FIFO empty, went into the FIFO and the
       register stood empty for a cycle, so the pointer left 6 cycles after its last decrement
       (limit 5 without contention). The new bench's ``latency`` run drew it at 1.002 ns on the
       derivative (RTL and both netlists) and at 1.000 ns on the base and release 1.2.1.
     - high
     - The derivative's register loads the FIFO's head or the merge's pointer whenever it is taken or
       empty, ``free_ready`` selecting between two prepared values, with no added register; assertion
       ``no_output_bubble``; a new derivative layout. The base's and release 1.2.1's frozen layouts
       keep the old stage, listed as ``free_pointer_output_bubble``.
     - the ``latency`` run at five periods on the mended derivative (r27, r28), the assertions
       ``no_output_bubble`` and ``fifo_behind_output`` in every bench run, and the sign-off of r29
   * - R44
     - With the output stage mended, a pointer of a burst into an idle bank leaves in 4 cycles, so the
       limit of 5 no longer shows a count bank whose dirty flag stays set after its idle write-back
       (control mutant 107 of r28's draw survived), and the first fix's load from the FIFO with
       ``free_ready`` low and the register empty was unreachable (coverage of r28 below release 1.5's).
     - medium
     - The burst case checks the architecture's pipeline, which puts a freed pointer at the port in
       cycle 4 with the bank's held word clean; the unreachable branch goes.
     - the mutant planted by hand in bank 6 fails the burst case; the mutant draw and coverage of the
       second layout (r28's trial, r29)
   * - R45
     - The scan flops have no reset pin, so ``free_out_valid``, ``fifo_wr`` and ``fifo_count`` are
       cleared by logic ahead of each data pin. A term ORed in after that logic would set
       ``free_out_valid`` in the first cycle of a core reset in mid-traffic (register full,
       ``free_ready`` high, FIFO empty, a bank offering a pointer) where the patched RTL clears it.
       The port stays quiet, because ``free_valid`` is gated by the reset, so only the register-matched
       equivalence checks would fail.
     - high
     - The new term carries the reset's inverse as a prepared term (``take_bypass`` holds ``!rst`` in
       the RTL, the spare NOR2 of the prepared term takes the reset in the netlist).
     - the directed core reset in the cycle of the pattern in the ``latency`` run; the equiv and rtl
       checks of ``perham_repl_eco2`` (r31)
   * - R46
     - Changes only at spare pins and the changed flops' data inputs would need twelve 2:1 selects
       in front of the ``free_ptr`` flops, about one spare group each, since the bypass term sits
       inside each bit's data cone in synthesized cells.
     - medium
     - The change moves input pins of existing cells onto spare outputs. Every moved pin is found by
       what its net computes, listed with its old and new net, and no cell is added, removed or
       moved.
     - the stage's list of 44 moved pins and 18 spares with their distances; ``cells_added``,
       ``cells_removed`` and ``cells_moved`` at 0 (r31)
   * - R47
     - A case that checks only the limit of 5 cannot fail releases 1.2 and 1.2.1. In a burst of frees
       from an idle bank with ``free_ready`` high the old stage puts the first pointer out in cycle 4
       and the next in cycle 5 after a bubble, inside the limit, and a mutant that holds the new term
       at 0 would survive.
     - high
     - The directed case in the ``latency`` run checks the exact pipeline (every pointer of the burst
       4 cycles after its last decrement, ``free_valid`` high in successive cycles) and drives r27's
       pattern as well. The patched RTL carries ``no_output_bubble`` and ``fifo_behind_output``.
     - ``make sim-free-burst`` (fails on the RTL and both netlists of releases 1.2 and 1.2.1 at
       1.1198 ns, passes on release 1.6); ``make bench-periods``; the fault ``take_bypass_held`` of
       ``perham_repl_eco2``; its mutant draw (r32)
   * - R48
     - ``eco/tb.patch`` is release 1.2.1's bench and a layer of the derivative's bench, and every
       design file already has the sign-off's twelve runs, so the case can neither go into that patch
       nor become a run of its own.
     - medium
     - Release 1.6 has its own bench patch, ``eco/free_output_tb.patch``, applied after
       ``eco/tb.patch``, with the case inside the ``latency`` run. The derivative applies it ahead of
       ``b8/tb.patch``, which is made again to apply without fuzz.
     - clean-checkout builds of every configuration's sources; the sign-off's design and bench checks
       on all five configurations (r32, r33)
   * - R49
     - Cutting 8.1 um of height does not shorten the stretch in which the banks stand beside level 2:
       both stacks are 84 um tall and flush with opposite edges, so the lower banks drop from
       y = 49.68 to 41.58 um while level 2 still ends at 84 um, and the stretch grows from 34.3 to
       42.4 um. The height comes out of the band north of the levels and the band under the banks,
       which loses about 16% of its area and carries the tightest 1.0 GHz paths (credit test +15.0 ps,
       ledger +34.5 ps). A mean density of 58.6% hides it.
     - high
     - The width is cut west of the banks, and the bank columns and the east strip keep their
       distances from the east edge. Each band's padded cell area is counted from release 1.5.1's
       placed database against its area in the new outline at the footprint's placement density
       (``make b8s-band-count``) before the outline is fixed; the band under the banks and the band
       north of the levels, which cannot hold what they held, spill into the neighbouring bank
       channels, east strip and west band, which have room, under the placer's density limit.
     - the band budget and the density by band of the footprint's own placement, the density and
       congestion maps, and the credit ledger's and emitter's paths at placement at 1.000 ns (r34)
   * - R50
     - Renaming only the netlist, DEF, GDS, LEF and Liberty leaves the RTL's top ``perham_repl_b8``,
       while the sign-off reads RTL and netlists under one top, and the frozen check reads its start
       as the design's own block, whose DEF names ``perham_repl_b8``.
     - high
     - Make writes a renamed copy of the derivative's sources (``make b8s-sources``); both new design
       files name ``perham_repl_b8s`` as top and ``REPL_TOP``; the frozen start is release 1.5.1's
       final DEF with its design renamed (``make b8s-frozen-start``); ``checks/netlist_same.py``
       compares the synthesized netlist with release 1.5.1's after the top's name is mapped.
     - the design and bench checks, the equivalence and frozen checks of both new configurations;
       ``make b8s-check-netlist`` and ``make b8s-test-netlist`` (one inverter made a buffer: it must
       fail and name the line), in CI as well (r34)
   * - R51
     - No step placed pins on the new edges: the pin table generator dumps an existing DEF, the pin
       placer follows a table, and the derivative's table has east pins up to y = 135.3 um and south
       pins up to x = 200.1 um. The frozen order interleaves interfaces, so one range per interface
       would break it.
     - high
     - ``flow/pin_spans.py`` lays each edge's frozen order onto the new edge: each pin follows the
       band of the floorplan that it faces, mapped piecewise linearly between the macros' and the
       core's edges of both floorplans, on its own layer's tracks and at least the minimum pitch of
       0.096 um after the pin before it. The table ``b8s/pins.csv`` is committed with it; the pin
       check compares the final DEF with the table.
     - the frozen ``ports`` and ``pin_order`` items; ``make b8s-check-pins``, ``make b8s-test-pins``
       (one pin moved by a track) and ``make b8s-test-pin-table`` (the committed table is the
       generator's) (r34)
   * - R52
     - The floorplan check compared every block's die and core with release 1.2's, capped the
       derivative's starting utilization at 56% and asked for an east strip of 26 um and level
       channels of 16 to 20 um, so the new footprint would fail at its first landing.
     - high
     - The check holds each block to its own figures: release 1.2's outline and figures for the base
       and the derivative, and for the new footprint its own outline, a die of at most 26,000 um2, the
       core at 1.6:1 within 1%, a starting utilization of at most 64% on the plan's basis and the
       least widths of the band budget. The README states the footprint's starting utilization as a
       deviation from the specification's 53%.
     - the floorplan check passing on the new footprint and failing the base with the new outline in
       its outline report (``ci-floorplan-outline``), in CI (r34)
   * - R53
     - A gate of global-routing overflow no worse than release 1.5.1's by layer would fail on the
       narrower die's own rise in demand on M6, and it named no lever.
     - medium
     - Detailed routing starts when the overflow is within what detailed routing has cleared on this
       block (about 220 tracks), spread and without a hotspot, with timing nearly met; the levers are
       the layers' capacity, band density, pin spans and the copy bus's path, which
       ``flow/bus_picture.py`` draws from the emitter's output registers to the east pins.
     - overflow by layer, the congestion map and the copy bus's picture at each attempt (r34)
   * - R54
     - An idle-gate ``[[fault]]`` copied from the derivative would run its test on the derivative's
       netlists, so the new footprint's faults check would test the old layout's clock-gate joins.
     - medium
     - ``make sim-b8s-idle-gates`` runs the idle-gate case on the footprint's own RTL and netlists;
       both new configurations' faults plant ``tests/faults/b8s_idle_gate_held.patch`` in the
       footprint's sources and run it.
     - the faults check of both new configurations (r34)
   * - R55
     - The join rule's gate and buffer delay (79 ps) was measured on release 1.5.1's tree, and every
       join moves with the floorplan.
     - low
     - The delay is measured again on the footprint's first tree after global routing (76.6 to 80.6
       ps, mean 78.4 ps) and set to 78 ps before the rule is applied to all twelve gates; the gate
       report (``make b8s-gate-paths``) gives each gate's delay and each macro's clock arrival against
       the register median after routing.
     - the gate report at global routing of the first layout and at the final stage (r34)
   * - R56
     - With four classes at full load, a walk's first copy waited for a set of another walk. The set
       tag was 3 bits, one for each head entry read, and more than eight sets are issued between a
       walk's set and the moment its first copy reaches the head of its pending queue, so a later
       set with the same tag held a copy whose own set had long left. The multicast rate fell to
       99.85% and 99.84% of cycles on every block.
     - high
     - The tag goes. Each set carries its class and whether it starts a walk, and the entry walker
       pulses ``set_done_class`` for each such set that leaves. Sets leave in the order in which walks
       started and a class's first copies reach the head in the order of its walks, so the copy
       emitter counts per class the sets that have left less the first copies that have left, and a
       first copy goes when the count is above 0. Nothing wraps, and the assertion
       ``sets_ahead_bound`` holds the count at 7 or below.
     - ``workload`` with all four classes on every block; the fault ``first_copy_before_set`` in
       every configuration, which the bench fails (r37)
   * - R57
     - Any other number compared against a queue could alias in the same way.
     - medium
     - The only other one is the walk number that a kill names (2 bits a class). Level 1's walk of a
       class is one that it pushed into the walk queue and that level 2 has not popped, so it is at
       most the queue's depth (2, or 3 in the derivative) ahead of the walk that level 2 killed, and a
       kill ends when level 2 pops its next walk. The two numbers therefore differ whenever the
       walks do. The count banks compare a whole cached address, not a number that wraps.
     - reasoning only, no run of its own; ``lists`` and ``preempt`` drive kills
   * - R58
     - The derivative's bank queues of 10 entries held the set and correction readies low while the
       fullest bank could not take a decrement and a range operation in each cycle, so one-copy
       descriptors at one per cycle were taken in 99.815% to 99.905% of cycles over 40,000 cycles.
       The plan's 10 entries rested on five runs of 5,000 cycles with no margin.
     - high
     - 12 entries, with a fifth bit in the reservation's sum. 14 entries gave no more (99.909% to
       99.970% for seeds 1 to 6), and the extent queue stays at 5.
     - ``stress`` over 100,000 cycles at random heads and 40,000 at aligned heads, at both grades
       and at five periods (r37)
   * - R59
     - The functional constraints held ``scan_en`` at 0 and the shift constraints at 1, so no path
       from it to a scan mux or a clock gate's test enable was timed in any mode.
     - medium
     - The shift constraints leave ``scan_en`` free, with the shift budget of 0 to 3.0 ns against
       both clocks for setup and hold in each domain, and bound its paths into either domain by one
       shift period from the port (the written reason in the constraints).
     - the sign-off's slack, exception and constrained checks in the shift mode at SS, TT and FF
       on the extracted layout (r37)
   * - R60
     - A mend in metal on release 1.6's database would take 16 count registers and their adders
       from the spare cells beside the emitter, and would use up spares that later changes need.
     - low
     - Release 1.8 lays the base out anew from the base's flow, with release 1.2's outline, pins and
       pin order frozen, as the derivative's two footprints are laid out anew for R58. The metal
       changes of releases 1.2.1 and 1.6 are in its RTL, and their scripts stay in ``eco/``, outside
       the build.
     - the frozen check against release 1.2's final DEF (r37)

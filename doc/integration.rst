Integration notes
=================

Perham-REPL is hardened once and placed 16 times, once for each egress slice. Each copy is a flat block
with its own clock tree and power grid, and the chip reaches it only through its pins, its M9 supply
straps and the M6 and M7 tracks that it leaves free. Figures below come from the sign-off run named in
each table (``runs/README.rst``), on the layout that ``make signoff`` builds from a clean checkout.

Hand-off views
--------------

``make base18-views`` builds every view from the routed base of release 1.8.1 into
``build/base18/views``, and ``make signoff`` builds them before it checks them. Nothing in the list is committed, because each is rebuilt from the
committed sources in one command.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - GDS
     - ``perham_repl.gds``
     - the routed block, cells and macros merged
   * - netlist
     - ``perham_repl.v``
     - the final Verilog netlist with the scan chains stitched
   * - constraints
     - ``perham_repl_func.sdc``, ``perham_repl_shift.sdc``, ``perham_repl_model.sdc``
     - the functional and shift constraints that sign-off reads, and the functional ones without the
       driving cells, from which the timing models were written
   * - parasitics
     - ``perham_repl_SS.spef``, ``perham_repl_FF.spef``
     - the final layout extracted for the slow and the fast corner, as sign-off extracts it (the kit
       has one set of extraction rules, so the two files hold the same parasitics)
   * - LEF abstract
     - ``perham_repl.lef``
     - outline, signal pins, VDD and VSS on the M9 straps, M1 to M5 closed but for a hole around each
       pin, M6 and M7 closed but for the reserved tracks, M8 straps as obstructions
   * - pin table
     - ``perham_repl_pins.csv``
     - every signal pin with its edge, layer and centre, in order along each edge
   * - Liberty
     - ``perham_repl_SS.lib``, ``perham_repl_FF.lib``
     - timing models, each written in a session with that corner alone and from constraints without
       the driving cells
   * - spare table
     - ``perham_repl_spares.csv``
     - every spare cell with its group, cell, place in um, orientation, whether it is free, used or a
       tie cell, and the net on each pin
   * - rule-check report
     - output of ``make check-rules``
     - the three manufacturability counts on the routed block

Releases 1.2.1 and 1.6 build their views at their release commits.

The views check in ``make signoff`` holds the LEF to the reserved tracks and the planned pin edges and
layers, and each Liberty model to the routed block's own timing at the same corner, within 5 ps for
setup, hold and clock-to-output at named ports of every interface. On release 1.8.1's base the
largest difference is 1.04 ps at SS and 0.56 ps at FF (run r40), and the same at every data and APB
port.

The reset pins are the exception. The functional constraints bound each raw reset to its
synchronizers by one core period from the pin, without clock latency, and a Liberty model can hold
that only as a recovery arc against the clock pin, into which the writer folds the clock's insertion
delay to the synchronizer. The models therefore give ``core_rst_n`` and ``apb_rst_n`` 67.5 to 69.0 ps
more setup slack at SS and 45.4 to 46.7 ps more at FF than the block's bound (42 to 68 ps on the
derivative's two footprints, run r40), against about 1.0 ns of slack. The chip takes the reset pins'
bound from the functional constraints.

The views check applies the block constraints' 5% cell derate to the model's cell as well, and the
chip must derate the block's cell in the same way. Without it the SS model read ``desc_ready`` 33 ps
optimistic for setup and 18 ps pessimistic for hold. The models count from the clock pin, not from the
mean arrival at the registers, and the shift mode has no model.

Spare cells
-----------

From release 1.2 the base layers hold 86 groups of spare cells, fixed, on a grid of about 16.5 um by
16.7 um over the standard-cell area and in the channels between the macros, so that no logic cell lies
more than 20 um from a group. Each group holds two inverters (``INVx1``, ``INVx2``), ``NAND2x1``,
``NOR2x1``, ``AOI22x1``, ``OAI21x1``, ``XOR2x2``, ``BUFx2`` and a scan flop ``SDFHx1``, all LVT,
with a tie-high and a tie-low cell whose nets ``spare_gNN_hi`` and ``spare_gNN_lo`` hold every input
of the group. The inputs sit at the value that lets the gate pass its other inputs (NAND2 and the
AOI22's A pair high, the AOI22's B pair, NOR2, XOR2, the OAI21's A pair, the buffer and the inverters
low, the OAI21's B high). Every output is open until a change uses it.

A change in metal finds its spares in the spare table of the views, by group and place, and takes the
free ones nearest the logic that it changes. It moves an input from its tie net to a signal net, joins
the output to a new net, and routes only the nets whose pins changed. The cells stay where they are and
need no new base layers. The spare flop's clock pin is already on an ungated leaf of the ``core_clk``
tree, so a flop that a change uses keeps its leaf, its scan input and scan enable stay tied low, and
the flop stays off the scan chains. A spare flop in use is therefore not scanned, and the chip's test
patterns must treat it as uncontrolled.

Release 1.2.1 is the release 1.2 block changed in metal: 24 spare cells from 7 groups count an error
event that falls in the cycle of its counter's clearing write, so that the counter reads 1 after the
clear instead of 0 (interface specification, "APB registers"). Events after the cycle in which a read
samples the counter and before the cycle of its clearing write are lost. The pins, the pin shapes,
the outline, the clock tree, the M8 and M9 supply and every cell and its place are those of release
1.2, so the views differ in the routing of 68 nets and in the netlist.

Release 1.6 is the release 1.2.1 block changed in metal again, and it replaces release 1.2.1 in every
slice. The freed-pointer output register now loads whenever it is taken or empty (review row R43), so
in a burst of frees from an idle bank with ``free_ready`` high each pointer leaves exactly 4 cycles
after its last decrement, in successive cycles, where release 1.2.1 put the second and later
pointers out a cycle later, and in the pattern of run r27 one pointer 6 cycles after its decrement,
against the specification's 5. Nothing else changes at the ports: the order of the freed pointers,
the ``free_valid``/``free_ready`` handshake, the formats and the port timing budgets are release
1.2.1's, and ``free_ready`` still only selects between prepared values (at least +124.6 ps of setup
at SS on its paths, run r31). The change uses 18 spare cells from 5 groups (g44, g55, g66, g67, g85)
and moves 44 input pins of existing cells; the cells, their places, the pins and pin shapes, the
outline, the clock tree and the M8 and M9 supply are release 1.2.1's. Only the masks of M1 to M7 and
of the vias between them change, for the routing of 54 nets, and the views differ in that routing and
in the netlist. After both changes 42 spare cells in 12 groups are used; the spare report
(``make check-spares``) gives the spares left of each type and the farthest logic cell from a group
that still holds a free one of that type (OAI21 49.65 um, NAND2 and NOR2 41.50 um, AOI22 41.45 um).

Release 1.8 replaces release 1.6 in every slice. Its RTL holds the changes of releases 1.2.1 and
1.6, and a walk's first copy now waits for exactly its own set, so that multicast traffic in all
four classes is taken at the specified rate (99.990% of cycles for copies and 99.970% for
decrements in the ``workload`` run, record run r38). It is laid out anew: the cell name, the ports,
the pins with their shapes and places, the pin order, the outline, the M9 supply straps, the reserved
M6 and M7 tracks, the clocks, the resets and the scan ports are release 1.2's, and the 86 spare groups
stand at release 1.2's places with all 946 spares free. Every mask changes, the scan chains' order
comes from release 1.8's final netlist, and the views are built anew. The shift constraints now time
``scan_en`` against the shift budget of both clocks.

Release 1.8.1 replaces release 1.8's base in every slice. Its function, ports, pins, outline, clock
tree, supply and spare cells are release 1.8's. On the paths from ``free_ready`` into the
freed-pointer FIFO's count, the sum of each of the four full adders is built from two XOR gates, so
that the timing models, whose writer leaves out the full adder's arc from its carry to its sum, give
``free_ready`` the block's own setup slack (plan, "Release 1.8.1"). Eight cells are added and one is
removed beside the FIFO, no other cell moves, and 18 nets are routed again, so the views differ there
and in the netlist. ``free_ready``'s setup slack at SS rises by 30.8 ps on the model constraints.

Clock
-----

``core_clk`` enters on the south edge and ``apb_clk`` beside it. Insertion delay is measured from each
clock pin to every register and SRAM clock pin of the block, with the extracted parasitics and the late
derate of the functional constraints (``make check-insertion``). Port budgets count from the mean
arrival at the block's registers, as sign-off computes it without the derate.

.. list-table:: Insertion delay of ``core_clk`` (ps), release 1.8.1, run r40
   :header-rows: 1

   * - corner
     - registers, min / mean / max
     - SRAM clock pins, min / mean / max
     - mean arrival for port budgets
   * - SS
     - 260.5 / 276.7 / 289.0
     - 279.4 / 282.2 / 286.8
     - 252.4
   * - TT
     - 191.5 / 203.2 / 212.9
     - 206.2 / 208.1 / 210.9
     - 184.0
   * - FF
     - 149.7 / 161.7 / 170.8
     - 162.4 / 166.1 / 169.3
     - 146.1

``apb_clk`` reaches its 428 registers in 104.8 to 113.0 ps at SS (mean arrival 97.6 ps), 75.3 to 85.4 ps
at TT (71.1 ps) and 59.1 to 69.9 ps at FF (57.3 ps). Every insertion delay is below the 350 ps limit, so
a slice balances with its neighbours and with the egress queue manager.

The worst hold slack of the block alone is +10.3 ps at FF in the functional mode and +9.3 ps in the
shift mode, where ``scan_en`` is timed (run r40). Flat chip-level timing of a block has read 4 to 6 ps
worse than the block alone, so the block keeps at least 6 ps of hold slack at FF. The flow repairs
hold to a margin of 5 ps on estimated wires and 8 ps on the extracted layout.

Ports
-----

Every input is registered at the boundary and every output leaves a register. ``copy_ready`` and
``free_ready`` are the exceptions on the input side: each drives its output register's load enable
directly, because a valid/ready sender must take the next item in the cycle in which the current one is
taken. Budgets are the outside delay in each direction, with ``BUFx4_ASAP7_75t_R`` driving each input
and 5 fF on each output.

.. list-table::
   :header-rows: 1

   * - interface
     - edge, layer
     - budget (in, out)
     - timing at the boundary
   * - ``desc_valid``, ``desc_data``, ``desc_ready``
     - west, M4
     - 450 ps, 450 ps
     - registered both ways
   * - ``copy_valid``, ``copy_data``, ``copy_ready``
     - east, M4
     - 505 ps, 505 ps
     - outputs registered, ``copy_ready`` to the output register's load enable (fanout 129)
   * - ``credit_valid``, ``credit_queue``, ``credit_segments``
     - east, M4
     - 615 ps
     - registered, no ready
   * - ``dec_valid``, ``dec_ptr``, ``dec_ready``
     - north, M5
     - 560 ps, 560 ps
     - registered both ways
   * - ``free_valid``, ``free_ptr``, ``free_ready``
     - north, M5
     - 450 ps, 450 ps
     - outputs registered, ``free_ready`` to the output register's load enable
   * - ``apb_*``
     - south, M5
     - 4.0 ns, 4.0 ns against ``apb_clk``
     - registered both ways
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south, M5
     - 3.0 ns, 3.0 ns in ``shift`` and in ``func``
     - ``scan_in`` to the first flop of each chain, ``scan_out`` from the last
   * - ``core_clk``, ``core_rst_n``, ``apb_clk``, ``apb_rst_n``
     - south, M5
     -
     - clocks, and resets into their synchronizers

The pins of each edge are placed along their interface's span, not in bit order. The views include
``perham_repl_pins.csv``, which lists every signal pin with its edge, layer and centre in the order met
along each edge (west and east from south to north, south and north from west to east). All 16
instances use that one abstract and are placed unmirrored (R0): a mirror about either axis moves one
pair of interfaces to the opposite edge.

Power
-----

The supply pins are the block's M9 straps, which run the full core height from y = 1.071 to 135.009
um. M8 straps cross below them at 2.56 um pitch, 0.2 um wide, VDD and VSS interleaved.

.. list-table:: Supply straps and drop, run r13
   :header-rows: 1

   * - figure
     - value
   * - M9 straps
     - 1.6 um wide, pitch 19.44 um for each net, 11 of each
   * - first strap centres (from the block's origin)
     - VSS at x = 9.200 um, VDD at x = 12.400 um
   * - power at the workload, TT
     - 48.5 mW, of which 39.3 mW in the macros (estimate: typical-only SRAM views; 48.6 mW in
       release 1.0)
   * - static IR drop, fed at every M9 strap
     - 0.94% of VDD, 0.87% of VSS
   * - drop left for the chip's grid
     - 2.0% of each rail, so that the two levels stay within 3%

The drop figure uses the specification's macro power (2.0 mW for each 256x64 and 3.5 mW for each
256x128 macro).

Reserved tracks
---------------

Every fourth M6 and M7 track across the whole block is reserved for the chip's routing. The block's
own wiring never uses them, and the LEF abstract leaves them open.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - first reserved track (from the block's origin)
     - pitch
     - count
   * - M6
     - horizontal
     - y = 0.016 um
     - 0.256 um
     - 532
   * - M7
     - vertical
     - x = 0.016 um
     - 0.256 um
     - 846

Each reserved track is open in the abstract for a wire of the layer's width with the layer's spacing on
either side, and the obstruction strips between tracks carry ``DESIGNRULEWIDTH`` of one wire width, so
that a chip wire on a reserved track is held only to the minimum spacing from them. A chip-level global
router that merges a block's obstructions into one box per layer plans no route across the block, so
feedthroughs on the reserved tracks need their own route guides. An instance placed R0 at an origin on a
0.192 um grid has its pins and its reserved tracks on the chip's track grids. The abstract does not show
the block's own V6 cuts, which may stand one track from a reserved one, so a chip via where two reserved
tracks cross is checked against them only by the chip's DRC on the merged GDS.

Resets
------

Each reset pin is asynchronous at the pin and synchronized inside the block in both domains.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``core_rst_n``
     - 16 ``apb_clk`` cycles (160 ns, 143 ``core_clk`` cycles)
     - class queues, walks, pending copies, bank queues, free FIFO, credits and limits, error
       counters, the core end of the APB crossing
     - list and count memories (counts stale)
   * - ``apb_rst_n``
     - 16 ``apb_clk`` cycles (160 ns, 143 ``core_clk`` cycles)
     - APB registers and staging, both ends of the APB crossing
     - all traffic state
   * - both together
     - 16 ``apb_clk`` cycles (160 ns, 143 ``core_clk`` cycles)
     - both of the above
     - memories

The length covers the other domain's synchronizer and the return of the crossing's request and
acknowledge to 0, with both clocks running. A core reset loses the decrements and freed pointers in
flight and leaves the counts stale, so it must be applied together with the resets of every holder of
this slice's segment pointers: the buffer manager, the descriptor source, the egress queue manager and
the egress scheduler. None of them may leave reset before all have been cleared. Software then writes
the credit limits again, in accesses that start at or after the fourth ``apb_clk`` edge after
``core_rst_n`` rises, or repeats every limit write that ends with ``apb_pslverr``. An APB reset alone
leaves traffic running. An APB access in flight at a core reset ends with ``apb_pslverr`` and may have
taken effect before the reset. An access to core state that the APB side takes while the core is in
reset or before that ``apb_clk`` edge ends with ``apb_pslverr`` and is not performed. The APB side
takes an access at the end of its setup phase, or at the end of an APB reset that holds it.

Test
----

.. list-table:: Scan chains, run r13
   :header-rows: 1

   * - chains
     - clock
     - flops each
   * - ``scan_in[0]`` to ``scan_out[0]`` through ``scan_in[6]`` to ``scan_out[6]``
     - ``core_clk``
     - 1,631 or 1,632 (11,422 in all)
   * - ``scan_in[7]`` to ``scan_out[7]``
     - ``apb_clk``
     - 420

The chains shift with ``scan_en`` at 1 and both clocks at 100 MHz. ``scan_en`` has its own buffer tree
and also drives the test enable of every clock gate, so the gated registers shift too. It must be held
at 0 in functional operation, where the chains' ports are not timed against functional data. The kit's
scan flop has an inverting output only, so every stage inverts and a chain of odd length delivers its
input inverted. The 16 reset synchronizer flops and the eight SRAMs are not scanned.

From release 1.1 the chains are stitched after the clock tree in clock-leaf order: the flops on one
leaf of the tree follow each other, so a chain leaves each leaf once but where it is cut between two
chains (604 leaf runs over 598 leaves). Chain 0 to 6 cover the ``core_clk`` flops in seven columns
from west to east, each climbing its column's west half and coming back down the east half. The order
of flops differs from release 1.0, so test patterns are generated from the final netlist of the
release in use. Chains 0 to 2 lie west of the scan pins, in columns that hold the south-edge SRAMs,
and start and end between 37 and 87 um north of the south edge (15 to 88 um in release 1.0); chains 3
to 7 start and end within 25 um of it.

Throughput
----------

.. list-table:: Sustained rates by traffic, release 1.8, bench runs of r38
   :header-rows: 1

   * - traffic
     - run
     - copies
     - decrements
   * - multicast, single-segment packets of 2 to 6 copies in all four classes, one descriptor in every
       cycle it is ready
     - ``workload``
     - 99.990% of cycles
     - 99.970% of cycles
   * - one copy per descriptor at the port's line rate (two descriptors in three cycles)
     - ``line_rate``
     - 100.000% of offered
     - 100.000% of offered
   * - one copy per descriptor, one descriptor per cycle, random buffer heads, 100,000 cycles
     - ``stress``
     - 80.863% of cycles
     - 80.861% of cycles
   * - as above, buffer heads aligned to 16 pointers, 40,000 cycles
     - ``stress``
     - 82.013% of cycles
     - 82.022% of cycles

The one-copy case at one descriptor per cycle misses the sustained rate, because every copy then needs a
set and a decrement, each a read and a write of a single-port count bank, which is all four accesses of
the four banks in every cycle. At the port's line rate the core clock is 1.5 times the packet rate, which
leaves room for the bank conflicts.

Derivative ``perham_repl_b8``
-----------------------------

``perham_repl_b8`` stands in the place of ``perham_repl`` with no other change to the chip. The cell
name and its views change; the ports, the pin shapes and places, the pin order, the outline, the M9
supply straps, the reserved M6 and M7 tracks, the constraints, the clocks, the resets and the scan
chains' ports are those of release 1.2. Its sign-off proves the ports, pins, pin order and outline
equal to release 1.2's final DEF.

``make b8-views`` builds its views into ``build/b8/views`` under the name ``perham_repl_b8``: GDS,
netlist, the functional, shift and model constraints, the SS and FF parasitics, the LEF abstract, the
SS and FF timing models, the pin table and the spare table, as for the base.

.. list-table:: What differs for the chip, runs r20 (release 1.3) and r22 (release 1.4)
   :header-rows: 1

   * - item
     - ``perham_repl`` (release 1.2, r15)
     - ``perham_repl_b8`` (release 1.3, r20)
     - ``perham_repl_b8`` (release 1.4, r22)
   * - cell name
     - ``perham_repl``
     - ``perham_repl_b8``
     - ``perham_repl_b8``
   * - count banks
     - 4 x ``fakeram_256x64`` at 2.0 mW each
     - 8 x ``fakeram7_256x32`` at 1.2 mW each
     - 8 x ``fakeram7_256x32`` at 1.2 mW each
   * - power at the workload, TT
     - 48.8 mW
     - 59.1 mW (estimate: typical-only SRAM views)
     - 36.1 mW (estimate: typical-only SRAM views)
   * - static IR drop, fed at every M9 strap
     - 0.94% VDD, 0.87% VSS
     - 1.15% VDD, 1.06% VSS
     - 0.58% VDD, 0.58% VSS
   * - clock insertion of ``core_clk``, max at SS, TT, FF
     - 292.3, 212.9, 169.0 ps
     - 301.2, 218.6, 175.4 ps
     - 297.5, 220.0, 176.3 ps
   * - hold slack of the block alone at FF
     - +10.9 ps
     - +10.3 ps
     - +11.0 ps
   * - spare groups
     - 86
     - 88, with their places in the spare table
     - 88, with their places in the spare table

Release 1.4 of ``perham_repl_b8`` gates each SRAM's clock by its accesses inside the block. What the
chip sees does not change: the cell name, ports, pin shapes and order, outline, supply straps, reserved
tracks, constraints, clocks, resets and scan ports are release 1.3's, and the views keep their names.
The power figure changed, from 59.1 to 36.1 mW, because the kit's SRAM view charges the full clock
energy on every clock edge whether a macro is accessed or not, and the gates now stop the clock of a
macro in the cycles in which it is not. That saving is an upper bound of what silicon gains, since a
real macro spends less clock energy with its chip enable low, and the figure stays an estimate on
typical-only SRAM views. The block's timing models carry timing alone, with no power groups, so the
chip takes the block's power from the table above. The drop fell with it, and the chip's drop budget for this block can use the
new figures or keep release 1.3's.

Release 1.5 of ``perham_repl_b8`` is one layout for two grades of the chip: the core clock at 893 MHz
(1.1198 ns) or at 1.0 GHz (1.000 ns), with ``apb_clk`` at 100 MHz in both. The cell name, ports, pin
shapes and order, outline, supply straps, reserved tracks, resets and scan ports are release 1.4's,
and the views keep their names. The layout is built and its views are timed at 1.000 ns; the
Liberty models' ``comment`` and the first lines of ``perham_repl_b8_model.sdc`` say so. The functional
and shift constraints take the core period from ``CORE_PERIOD_PS``: unset they give 1119.8 ps, and a
chip of the faster grade sets it to 1000, which also sets both crossing bounds and the reset-input
bound to one core period. The port budgets stay in ps at both grades, so at 1.0 GHz a neighbour's
launch and wire delay keep the same time outside the block, and the block has 119.8 ps less inside.

.. list-table:: Release 1.5 at its two grades, run r24 (power: estimates on typical-only SRAM views)
   :header-rows: 1

   * - item
     - 893 MHz
     - 1.0 GHz
   * - power at the workload, TT
     - 36.2 mW (goal at most 40.0)
     - 36.9 mW (goal at most 42.0)
   * - worst setup slack at SS, func and shift
     - +143.5 ps, +194.3 ps
     - +23.7 ps, +74.5 ps
   * - hold slack of the block alone at SS and FF
     - +28.8, +10.2 ps
     - +28.8, +10.2 ps
   * - clock insertion of ``core_clk``, max at SS, TT, FF
     - 330.1, 241.7, 191.7 ps (the same tree)
     - 330.1, 241.7, 191.7 ps
   * - static IR drop, fed at every M9 strap
     - 0.58% VDD, 0.58% VSS
     - 0.58% VDD, 0.57% VSS
   * - clock slew at TT, every clock pin (macro clock pins at SS)
     - 29.9 ps (44.3 ps)
     - 29.9 ps (44.3 ps)
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF OPEN: the locked bench's ``registers`` run and the netlists' ``core_reset`` and
       ``both_reset`` runs at exactly 1.000 ns (``signoff/pending``)

The latest clock pin is count bank 5's macro at 330.1 ps at SS, 43 ps after the register mean, against
297.5 ps in release 1.4; the chip's tree balances the block's clock port, so that does not move the
chip's budget, which stays below 350 ps. At 1.0 GHz the tightest port paths are ``copy_ready`` into
the credit test (+23.7 ps), ``credit_valid`` (+44.7 ps) and ``free_ready`` (+60.0 ps), each against
its budget in ps. The open items at 1.0 GHz are the bench's own: its fixed 10 ns APB clock and 160 ns
resets are whole numbers of 1.000 ns core periods, which its ``registers`` run cannot sweep and at which
the netlists' reset runs race the bench's count of the reset's release; the same netlists pass those
runs at 0.998 and 1.002 ns and at 893 MHz.

Release 1.5.1 of ``perham_repl_b8`` changes the testbench and mends the freed-pointer output stage,
which in release 1.5 could leave ``free_valid`` low for one cycle with a pointer waiting, so that a
pointer left 6 cycles after its last decrement; it now leaves within the specification's 5 (4 in the
``latency`` run), and ``free_ready`` keeps its timing role (it selects between prepared values). The
layout is new, from the same flow at 1.000 ns; cell name, ports, pin shapes and order, outline, supply
straps, reserved tracks, constraints and view names are release 1.5's. Run r29, at 893 MHz and 1.0
GHz: power 35.4 and 37.4 mW (estimates on typical-only SRAM views; goals 40.0 and 42.0), setup at SS
+146.9 and +27.1 ps, hold +29.8 ps at SS and +10.6 ps at FF, ``core_clk`` insertion at most 310.3,
228.2 and 183.9 ps at SS, TT and FF with the macro clock pins at 273.1 to 294.0 ps at SS, clock slew
28.3 ps at TT, IR drop 0.57 / 0.56% and 0.61 / 0.61%, SIGNOFF PASS at both grades. The base and
release 1.2.1 keep the old output stage (``signoff/pending``, ``free_pointer_output_bubble``).

The chip's own drop budget stays within 3% per rail with either release's figures, and its insertion
delay stays below 350 ps, so the slice balances with its neighbours as before. A spare flop is on an
ungated leaf of ``core_clk`` and off the scan chains, as in the base. The derivative takes one-copy
descriptors at one per cycle (interface specification, "Derivative perham_repl_b8"), so an egress
path that relied on ``desc_ready`` falling at that rate sees it stay high.

Second footprint ``perham_repl_b8s``
------------------------------------

Release 1.7 is the derivative of release 1.5.1 in a smaller outline, under its own cell name, so that a
chip library can hold both footprints. A slice takes either; the chip's floorplan decides, since the
outline and the pin positions differ.

.. list-table:: What differs between the two footprints of the derivative
   :header-rows: 1

   * - item
     - ``perham_repl_b8`` (release 1.5.1)
     - ``perham_repl_b8s`` (release 1.7)
   * - cell name, in the netlist, DEF, GDS, LEF and Liberty
     - ``perham_repl_b8``
     - ``perham_repl_b8s``
   * - die
     - 216.378 x 136.080 um, 29,444.7 um2
     - 203.148 x 127.980 um, 25,998.9 um2
   * - core, aspect
     - 214.218 x 133.920 um, 1.600
     - 200.988 x 125.820 um, 1.597
   * - pin positions
     - release 1.2's (``b8/pins.csv``)
     - ``b8s/pins.csv``: each pin moved along its own edge with the floorplan band that it faces; west
       pins at y 82.572 to 118.860 um, east 0.972 to 127.164 um, south x 105.852 to 186.828 um, north
       105.564 to 154.092 um
   * - M9 supply straps
     - 11 per net
     - 10 per net, the grid derived again for the die with the same straps, pitch rule and layers
   * - spare groups
     - 88
     - 66, 0.88% of the cell area, every logic cell within 18.06 um of a group
   * - starting utilization on the plan's basis
     - 55.79%
     - 63.27%, a deviation from the specification's 53%

What does not differ: the ports, the edge of every pin (descriptors west; copies and credit returns
east; decrements and freed pointers north; APB, clocks, resets and scan south) and the order of the
pins along each edge, the pin layers (M4 west and east, M5 south and north) and shapes, the function
and the bench, the port budgets, the constraints, the clocks and the grades (893 MHz and 1.0 GHz from
one layout), the reserved M6 and M7 tracks, the M8 and M9 supply layers, the scan chains and their
ports, and the SRAM clock gates. The sign-off keeps the ports and the pin order equal to release
1.5.1's final DEF.

``make b8s-views`` builds the views of the 1.0 GHz grade into ``build/b8s/views`` and ``make
b8s-views-893`` those of the 893 MHz grade into ``build/b8s/views_893``, each with the GDS, netlist,
functional, shift and model constraints, SS and FF parasitics, the LEF abstract with the reserved
tracks, SS and FF timing models, the pin table and the spare table, under the name
``perham_repl_b8s``. The two grades' timing models differ in their comment (the period they were
timed at) and in one arc by 0.1 fs; the arcs do not depend on the period.

.. list-table:: ``perham_repl_b8s`` at its two grades, runs r34 and r35 (power: estimates on typical-only SRAM views)
   :header-rows: 1

   * - item
     - 893 MHz
     - 1.0 GHz
   * - power at the workload, TT
     - 35.8 mW (goal at most 40.0)
     - 37.8 mW (goal at most 42.0)
   * - worst setup slack at SS, func and shift
     - +151.4 ps, +197.4 ps
     - +31.6 ps, +77.6 ps
   * - hold slack of the block alone at SS and FF
     - +29.5, +10.5 ps
     - +29.5, +10.5 ps
   * - clock insertion of ``core_clk``, max at SS, TT, FF
     - 321.1, 231.8, 181.6 ps (the same tree)
     - 321.1, 231.8, 181.6 ps
   * - macro clock pins at SS, against the register median
     - 267.2 to 301.8 ps, -8.0 to +26.6 ps
     - the same
   * - static IR drop, fed at every M9 strap
     - 0.77% VDD, 0.67% VSS
     - 0.78% VDD, 0.68% VSS
   * - sign-off
     - SIGNOFF PASS (record run r35)
     - SIGNOFF PASS (record run r35)

The chip's drop budget and insertion delay stay within 3% per rail and 350 ps with this footprint as
with release 1.5.1's, so a slice balances with its neighbours as before.

Release 1.8 of the derivative
-----------------------------

Release 1.8 replaces releases 1.5.1 and 1.7 of ``perham_repl_b8`` and ``perham_repl_b8s``. A walk's
first copy waits for exactly its own set, as in the base, and the count banks' operation queues hold
12 entries, so one-copy descriptors at one per cycle are taken in 99.954% of cycles at random heads
and 99.980% at aligned heads (``stress``, seed 1, over 100,000 and 40,000 cycles). Both footprints
are laid out anew from their flows: the cell names, ports, pin shapes and places, pin order,
outlines, supply straps, reserved tracks, clocks, resets, scan ports and view names are those of
releases 1.5.1 and 1.7, every mask changes, and the scan chains' order comes from each release 1.8
netlist. The shift constraints now time ``scan_en``.

.. list-table:: Release 1.8 of both footprints, run r38 (power: estimates on typical-only SRAM views)
   :header-rows: 1

   * - item
     - ``perham_repl_b8``, 893 MHz and 1.0 GHz
     - ``perham_repl_b8s``, 893 MHz and 1.0 GHz
   * - power at the workload, TT
     - 36.1 and 38.3 mW
     - 35.9 and 38.1 mW
   * - worst setup slack at SS, func
     - +145.7 and +25.9 ps
     - +149.6 and +29.8 ps
   * - hold slack of the block alone at SS and FF
     - +29.1, +10.8 ps
     - +28.2, +10.2 ps
   * - clock insertion of ``core_clk``, max at SS, TT, FF
     - 329.2, 238.1, 186.6 ps
     - 293.5, 212.6, 171.7 ps
   * - static IR drop on VDD, fed at every M9 strap
     - 0.57% and 0.62%
     - 0.79% and 0.81%
   * - starting utilization on the plan's basis
     - 56.01%
     - 63.52%
   * - sign-off
     - SIGNOFF PASS (record run r38)
     - SIGNOFF PASS (record run r38)

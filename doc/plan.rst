Perham-REPL implementation plan
===============================

Perham-REPL is the egress multicast replication engine and buffer reference counter of one slice of a
carrier router's traffic manager. The traffic manager has 16 egress slices, one for each 400GbE port,
and this block is hardened once and placed 16 times. It runs at 893 MHz, 1.5 times the minimum-size
packet rate of a 400GbE port, on ASAP7, with about 50,000 standard cells and eight SRAM macros. What is
seen at the ports and registers is specified in the interface specification (``doc/interface.rst``),
which this plan does not repeat.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - module
     - function
     - state
   * - ``class_queues``
     - registers descriptors at the west edge and queues them by class
     - 4 classes x 6 entries x 96 bits
   * - ``entry_walker``
     - level 1: reads head and port entries, issues the count set, expands interfaces
     - per-class cursor, per-class interface FIFO (4 deep), per-class walk FIFO (2 deep)
   * - ``copy_walker``
     - level 2: reads copy records, counts visited records, ends walks
     - per-class cursor and current-walk register
   * - ``copy_emitter``
     - per-class pending copies, credit check and debit, output register, corrections
     - per-class pending FIFO (3 deep), copy output register
   * - ``credit_ledger``
     - credits and limits, returns, debits and limit writes
     - ``CREDIT_QUEUES`` x (24-bit limit + outstanding segments)
   * - ``refcount``
     - decrement input, bank queues, read-modify-write pipelines, free FIFO
     - 4 bank queues (8 deep), holding registers, free FIFO (8 deep)
   * - ``apb_bridge``
     - APB completer in the ``apb_clk`` domain, index and staging registers, request side of the crossing
     - staging registers, request and acknowledge handshake
   * - ``apb_regs``
     - core side of the crossing, list writes, limit writes, error counters, drain status
     - error counters, drain counters
   * - ``sram_256x64``, ``sram_256x128``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - wrappers of the macros, the ICG cell and the synchronizers
     -

Memories
--------

All eight macros are the kit's single-port ``fakeram_256x64`` (16.72 x 42 um) and ``fakeram_256x128``
(16.72 x 84 um), with one access per cycle and no write mask. Read data is valid in the cycle after a
read with ``ce_in`` high and is used only then. The kit's simulation model ORs write data into the array,
so the wrappers use a correct model in simulation and the macro in synthesis.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
     - address
   * - ``u_entry_mem0``, ``u_entry_mem1``
     - 256x64
     - port entries 0 to 255 and 256 to 511
     - ``entry[7:0]``, ``entry[8]`` selects the macro
   * - ``u_copy_mem0``, ``u_copy_mem1``
     - 256x128
     - record words 0 to 255 and 256 to 511
     - ``record[8:1]``, ``record[9]`` selects the macro, ``record[0]`` the half
   * - ``u_count_bank0`` to ``u_count_bank3``
     - 256x64
     - 4,096 16-bit counts, four to a word
     - bank ``p[3:2]^p[5:4]^p[7:6]^p[9:8]^p[11:10]``, word ``p[11:4]``, lane ``p[1:0]``

Lane ``l`` of a count word is bits ``16*l+15:16*l``. The bank hash keeps the four words of every aligned
group of 16 pointers in four different banks, so that aligned buffer heads spread over all banks. The
next-pointer fields lie in the top bits of each word, whose read pins are nearest the macro's address
pins.

Pipeline
--------

Each list level makes one hop per cycle: the next pointer goes from macro read data through the cursor
and the class-select mux to the next read address in the same cycle. The class select is computed from
registered state only (queue occupancy, cursor valid, interface FIFO occupancy, registered pending
count), so no credit lookup and no port input lies inside a hop loop.

.. list-table::
   :header-rows: 1

   * - cycle
     - first copy (limit 7)
     - freed pointer (limit 5)
   * - 0
     - descriptor registered at the west edge
     - decrement registered at the north edge
   * - 1
     - descriptor in its class queue, class selected, head entry read
     - bank selected, word read
   * - 2
     - head entry data: set issued, first interface into the interface FIFO
     - lane decremented, zero detected
   * - 3
     - set registered into the bank queues; level 2 selects the class, first record read
     - word written back, pointer into the free FIFO
   * - 4
     - record data: copy built, into the pending FIFO
     - ``free_valid`` at the port
   * - 5
     - credit checked and debited, copy output register loaded
     -
   * - 6
     - ``copy_valid`` at the port
     -

One cycle of the first-copy path and one of the freed-pointer path are spare. The set reaches the bank
queues before the first copy is loaded into the output register, so every decrement of the packet queues
behind its set.

Level 2 selects a class only while that class's registered pending count is at most one. The select runs
a cycle behind the credit check and each read a cycle behind the select, so two records can be in flight
when a check fails, and the 3-deep pending FIFO holds them. Level 1 runs ahead of level 2 through the
interface FIFO, so level 2 starts the next copy list with no bubble, also across descriptors.

Walk end
--------

Level 2 counts the records that it visits in each walk and ends the walk when the count reaches the copy
total, or at the last record of the last interface. It marks the walk's last record, with the reason, and
drops any interface of that walk still in the interface FIFO. The emitter counts the copies sent in the
walk. At the walk's last record it computes the shortfall (copy total minus copies sent), and if that is
not zero it issues one correction, a range subtraction over the packet's segments. Because the count of
visited records bounds the walk, a list that loops ends even when every copy is dropped.

Reference counter
-----------------

The counter takes range operations (a set or a correction, over ``segments`` pointers from ``head``) and
single decrements. A range operation is split at entry into one operation for each bank that the packet
covers, and each bank walks the words of its own that lie in the range. Each bank has an 8-deep operation
queue and a read-modify-write pipeline with a holding register: successive operations on the word in the
holding register need no new read, and the word is written back when the pipeline moves to another word
or goes idle. A decrement that reaches zero, a correction that takes a nonzero count to zero, and a set to
zero push the pointer into the bank's free stage, and a round-robin merges the four banks into the free
FIFO.

``dec_ready`` is registered. It is high only while every bank queue can take every decrement already
accepted, one more decrement and one range operation in each cycle until the next update. With an 8-deep
queue that is four free entries at the edge that computes ``dec_ready``. A range operation enters a bank
queue only while that bank has a free entry beyond those reserved for decrements. A decrement and a range
operation that enter one bank in one cycle are queued range operation first.

Throughput
----------

The specification's sustained rate is one copy and one decrement per cycle. One copy per cycle is
reached when the egress takes a copy every cycle and credits suffice. One decrement frees at most one
pointer, and a packet of S segments sent as C copies needs S x C decrements, so the pointer pool stays in
balance at one copy and one decrement per cycle only with single-segment packets. Each copy's decrement
costs a read and a write of a count bank, and each packet's set one more read and write, which is
(2 + 2/C) of the four bank accesses per cycle. Coalescing in the holding register takes successive
decrements of one packet's copies as one read and one write.

The workload run measures multicast traffic: single-segment packets with 2 to 6 copies each, buffer
heads taken from the buffer manager's free list, decrements of whole copies in the order in which the
copies left, and ``free_ready`` high. It prints ``FIGURE copy_rate_pct`` and ``FIGURE dec_rate_pct`` over
a steady window of at least 10,000 cycles: copies taken, and decrements taken, per cycle of the window,
in percent. The specification holds both to at least 99.9.

The ``line_rate`` run offers one-copy descriptors of all four classes, single-segment packets at random
pointers, on a fixed schedule with a descriptor due in two of every three cycles, which is the
minimum-size packet rate of the port. It prints ``copy_rate_line_pct`` and ``dec_rate_line_pct`` over a
window of 12,000 cycles, as copies taken per descriptor due and decrements taken per decrement due, in
percent. A descriptor or decrement that waits for its ready counts in the window in which it fell due.
The specification holds both figures to at least 99.9.

One-copy lists at one descriptor per cycle miss the sustained rate. Every copy then needs a set and a
decrement, each a read and a write of a single-port bank, which is all four accesses of the four banks
in every cycle, and any two operations that meet in one bank cost a cycle. The ``stress`` run measures
this case with single-segment packets at random and at aligned pointers, and prints
``copy_rate_stress_pct`` and ``dec_rate_stress_pct`` (and ``*_aligned_pct``) as copies and decrements
taken per cycle of the window. The miss is listed in ``signoff/pending``. Packets of several segments
are limited by the decrement rate, not by this block.

Eight count banks give eight accesses per cycle, enough for a set and a decrement of every copy at one
descriptor per cycle with room for bank conflicts. The frozen block keeps its four banks, and the
derivative ``perham_repl_b8`` (section "Derivative perham_repl_b8") has eight banks of the kit's 256x32
macro in the same macro area and carries the rate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - insertion delay
   * - ``core_clk``
     - 1.1198 ns (893 MHz); the derivative from release 1.5 also 1.000 ns (1.0 GHz, Speed grade)
     - 10 ns
     - at most 350 ps at every flop and macro clock pin
   * - ``apb_clk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns
     -

Each reset is synchronized in each domain by ``reset_sync``: two flops with an asynchronous clear
(``DFFASRHQNx1``) followed by two plain flops. The plain flops remove the asynchronous assertion, so every
synchronous reset, macro enable and port gate switches on a clock edge and is timed. The domain logic
resets synchronously from the last flop, because ASAP7's scan flops have no asynchronous reset. The same
signal gates every handshake of the domain's ports, so ``desc_ready``, ``dec_ready``, ``copy_valid``,
``free_valid`` and ``apb_pready`` are 0 in every cycle in which the logic behind them is in reset. Each
domain also synchronizes the other domain's reset, and both ends of the APB crossing are held in reset
while either reset is active, so a request can neither be replayed nor performed from cleared staging
registers.

.. list-table::
   :header-rows: 1

   * - reset
     - cleared
     - kept
   * - ``core_rst_n``
     - class queues, walks, pending copies, bank queues and holding registers, free FIFO, credits, limits,
       error counters, the core end of the crossing
     - list memories, count memories (stale)
   * - ``apb_rst_n``
     - APB registers, staging, both ends of the crossing
     - all traffic state
   * - both
     - both of the above
     - memories

The minimum length of each reset is 16 ``apb_clk`` cycles (160 ns, 143 core cycles). The other domain's
synchronizer takes four of its edges, and the crossing's request and acknowledge must return to 0 through
two more synchronizers, about 12 ``apb_clk`` cycles in all. The core reset must be applied together with
the resets of every holder of the slice's segment pointers: the buffer manager, the descriptor source,
the egress queue manager and the egress scheduler.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both clocks run at 100 MHz.
There are eight scan chains: seven in the ``core_clk`` domain and one in the ``apb_clk`` domain. The
reset synchronizers' 16 flops are the only flops outside the chains, and no chain ends on a
synchronizer's first stage. Clock gates are the kit's ICG cells behind ``clock_gate``, with the test
enable on ``scan_en``. The SRAMs are not scanned.

The specification gives the scan ports a budget of 3.0 ns in and out in both modes. In ``func`` the
chains are false paths, because ``scan_en`` is held at 0 there and every chain's first flop takes its
functional input, so the ports are timed in ``shift`` alone.

Sizing
------

``CREDIT_QUEUES`` is a parameter of the top that may be set from 48 to 80. The egress queue field is 7
bits wide for every setting. The credit ledger is the unit that grows with it, at about 380 cells per
queue, because each queue has its own limit, outstanding count, subtractor and clamp. At the planned 64
queues the first synthesis gave 49,503 cells and placement 60,494 instances (run r01), so the parameter
is set to 48, the allowed value nearest the specification's 50,000 (run r02).

The specification's 50,000 instances is an estimate, and the block is larger once placed. At 48 queues
it has 44,986 synthesized cells and 53,898 placed instances before the clock tree (run r02). The
present flow places 49,792 instances and the 5,153 taps before the clock tree (runs r09 and r13).
Release 1.0 had 59,466 instances at sign-off (run r09) and release 1.1 has 51,308 (run r13), not
counting the 5,153 tap cells and the filler.

.. list-table:: Instances at sign-off
   :header-rows: 1

   * - kind
     - release 1.0, run r09
     - release 1.1, run r13
   * - logic cells (synthesized cells and the gates that setup repair remapped in their place)
     - 45,749 (2,392 remapped)
     - 45,800 (1,993 remapped)
   * - hold buffers and hold cells
     - 9,291
     - 1,124
   * - setup repair buffers
     - 3,284
     - 3,242
   * - clock tree buffers
     - 757
     - 757
   * - port buffers
     - 370
     - 370
   * - tie cells
     - 15
     - 15
   * - in all
     - 59,466
     - 51,308

In release 1.0 the hold buffers cost the most, and most of them sat on the scan chains; the next
section gives how release 1.1 removed them. The scan swap and the padding add area but no instances:
the scan flops take 863.3 um2 more than the plain flops, and every cell with six or more signal pins
keeps one site free on each side.

Scan chain order and hold repair
--------------------------------

Release 1.0 spent 9,291 of its 59,466 instances on hold buffers, and 7,923 of them lay between one
scan flop's output and the next flop's scan input (run r10, counted by walking back from every scan
input through buffers). The chains were stitched by location after global placement, before the
clock tree existed, so most neighbours in a chain hung on different leaves of the tree. A link within
one leaf shares the whole clock path and needs no buffer; a link between two leaves meets their skew
and the derate of the clock paths that the two flops do not share, and took about one buffer each.

From release 1.1 the chains are stitched twice. The first stitch, by location after global placement,
stays, so that the placed netlist has its chains for the checks that run on it. After the clock tree
is built and before timing repair, ``flow/scan_restitch.tcl`` takes every scan input off its net,
removes the buffers that then drive nothing, and stitches the chains again:

- within each clock domain the flops are grouped by the net on their clock pin, the output of a leaf
  buffer or a clock gate;
- the groups are sorted by the x of their centre and cut into columns of equal flop count, seven in
  ``core_clk`` and one in ``apb_clk``, so that core chains differ by at most one flop; a group at a cut
  is split by the x of its flops;
- in a column, the groups of the west half climb from the south edge by the y of their centre and
  those of the east half come back down, so that a chain starts and ends as far south as the column's
  flops allow; inside a group the flops follow the nearest neighbour, and the last group ends on its
  southmost flop;
- a chain that would end on a synchronizer's first stage ends on another flop of its last group.

A chain thus leaves each leaf once, but where a column cut splits a group. The chain report of the
clock tree stage (``4_scan_chains.txt``) gives each chain's length, ends, leaf runs and the count of
links within and between leaves. The scan shift check and the sign-off's equivalence check read the
final netlist and follow the new order unchanged.

Hold repair after the tree may use the kit's hold cells ``HB1xp67`` to ``HB4xp67``, which the flow's
pattern for small cells (``*xp*``) bars from every other repair. Setup is repaired first with them
barred, then hold with them free, and the routed ECO may use them too. The global-route stage sets the
barred list again before its own repair and adds buffers. The trials of run r12 decided this: the hold
cells placed, found pin access and routed without a router violation in every trial, and after the
tree 741 of them did the work of 1,583 buffers; free in the setup repair too, they became small setup
buffers and port buffers; free at global route, the hold reached there did not survive extraction.
The hold margin stays as before: 5 ps in the flow's repairs and 8 ps in the ECO on the extracted
layout. The ECO also routes again any clock trunk net that the router took off M6 and M7 away from its
pins.

.. list-table:: Targets of release 1.1
   :header-rows: 1

   * - figure
     - release 1.0 (r10)
     - target
     - release 1.1 (r13)
   * - hold buffers and cells in all
     - 9,291
     - at most 3,000
     - 1,124
   * - of them on scan inputs
     - 7,923
     - at most 1,000
     - 452
   * - instances without taps and filler
     - 59,466
     - at most 53,500
     - 51,308
   * - ``cell_area_um2`` (a goal of the sign-off configuration)
     - 9,259.6
     - at most 8,800
     - 8,589.4
   * - worst slacks: setup SS, hold SS and FF, shift setup SS
     - +50.2, +26.0, +8.0, +131.1 ps
     - every slack at least 0, hold at FF at least 6 ps
     - +35.3, +23.7, +8.4, +113.8 ps

The chain order does not touch the two setup paths that bound the block (the debit into the credit
ledger's outstanding counts, and the APB request payload into ``u_apb_regs.ack_rdata`` under its
crossing bound); between the trials of r12 their slacks ranged over 31 ps and 12 ps with the repairs around
them.

Spare cells
-----------

The block is placed 16 times, so a fault found after the base layers are fixed must be mended in
metal. From release 1.2 the base layers carry spare cells for such a change.

``flow/spares.tcl`` places them at the start of placement, after the floorplan stage has measured the
starting utilization and before global placement, so the placer packs the logic around them and the
floorplan's utilization band is unchanged. A grid of 13 x 8 points, 16.48 um by 16.74 um apart, covers
the core. A point inside a macro halo is skipped, and every other point gets a group at the free place
nearest to it, within half a step. A group takes two rows, and it keeps off the first 4 um of the east
edge, where the port cells of the copy and credit interfaces sit, and off the columns of the M5
straps, whose via stacks reach down to the M2 rails. The channels between macros would then lie far
from any group, because their grid points fall inside the macros. Points of the rows are therefore
sampled every micron on every fourth row, and a group is added at the sample farthest from any group
until every sample lies within 19 um (Manhattan) of one. Release 1.2 has 69 grid groups and 17 added
ones.

.. list-table:: One spare group (all LVT)
   :header-rows: 1

   * - instance
     - cell
     - inputs tied
   * - ``spare_gNN_inv1``, ``spare_gNN_inv2``
     - ``INVx1``, ``INVx2``
     - low
   * - ``spare_gNN_nand2``
     - ``NAND2x1``
     - high
   * - ``spare_gNN_nor2``
     - ``NOR2x1``
     - low
   * - ``spare_gNN_aoi22``
     - ``AOI22x1``
     - A1, A2 high, B1, B2 low
   * - ``spare_gNN_oai21``
     - ``OAI21x1``
     - A1, A2 low, B high
   * - ``spare_gNN_xor2``
     - ``XOR2x2``
     - low
   * - ``spare_gNN_buf``
     - ``BUFx2``
     - low
   * - ``spare_gNN_flop``
     - ``SDFHx1``
     - D, SI, SE low, CLK on ``core_clk``
   * - ``spare_gNN_tiehi``, ``spare_gNN_tielo``
     - ``TIEHIx1``, ``TIELOx1``
     - drive the group's tie nets ``spare_gNN_hi`` and ``spare_gNN_lo``

A group is 11 instances and 1.225 um2. The mix follows from the changes a control fault needs. Such a
fix adds or removes a term of a next state or an enable, which is an AND-OR with inverted inputs:
NAND2, AOI22, OAI21 and the inverters build it in two levels, NOR2 and XOR2 serve changes of
polarity and compares, the buffer mends hold or a long net, and the flop adds a state bit. The sizes
are the smallest that the flow's repairs use (the kit's ``xp`` sizes are barred from repair), and
``XOR2x2`` is smaller than ``XOR2x1`` in the kit. Every tied input sits at the value that lets the
gate pass its other inputs, so a change rewires only the inputs it uses and leaves the rest on their
ties. An AOI22 with its B pair left low is a NAND2 of its A pair, and an OAI21 with one A input left
low is a NAND2 of the other and B. No spare cell has six signal pins, so the padding rule gives them no
free site.

The spare flop's clock pin is joined to ``core_clk`` before the clock tree is built, so the tree gives
it a leaf that no clock gate lies behind, and a change that uses it needs no clock-tree edit. Every
spare is fixed and dont-touch, and so are the tie nets. The tree builder stops on a dont-touch sink,
so the clock tree stage frees the spare flops while the tree is built and marks them again before its
repair. The spare flops stay off the chains: both chain stitches, the chain count of the floorplan
check, the scan shift check and the unconstrained-endpoint gate leave out the ``spare_`` prefix, and
each says how many cells it left out. The cell report of every stage from placement on
(``3_cells.txt`` to ``6_cells.txt``) counts the spares by cell and stops the flow if one is missing,
of another cell, unfixed or no longer dont-touch.

``make check-spares`` reports the spares of the final layout (``build/flow/checks/spares.txt``):
count and area of each cell, their share of the cell area, and the largest distance from a logic cell
to the nearest group and to the nearest spare of each cell. It fails if a planned group is missing,
incomplete or out of its planned place, or if a logic cell lies more than 20 um from a group.
``make check`` runs it on the placed layout too, so CI holds the grid, and ``make test-spares``
shows that it fails on a layout without one group.

.. list-table:: Targets of releases 1.2 and 1.2.1
   :header-rows: 1

   * - figure
     - release 1.1 (r13)
     - target
     - release 1.2 (r15)
     - release 1.2.1 (r17)
   * - worst slacks: setup SS, shift setup SS
     - +35.3, +113.8 ps
     - at least 0
     - +55.7, +113.1 ps
     - +55.7, +113.0 ps
   * - hold SS and FF
     - +23.7, +8.4 ps
     - at least 0, FF at least 6 ps
     - +29.4, +10.9 ps
     - +29.4, +10.9 ps
   * - clock insertion, maximum at SS, TT and FF
     - 282.1, 205.3, 165.1 ps
     - at most 350 ps and within 5 ps of release 1.1
     - 292.3, 212.9, 169.0 ps (SS and TT missed)
     - 292.8, 213.5, 169.4 ps (SS and TT missed)
   * - instances without taps and filler, spares included
     - 51,308
     - at most 53,500
     - 52,807
     - 52,807
   * - ``cell_area_um2``
     - 8,589.4
     - at most 8,800
     - 8,739.6
     - 8,739.6
   * - spare groups, area share, largest distance from a logic cell to a group
     - none
     - about 70, about 1%, at most 20 um
     - 86, 1.21%, 18.85 um
     - 86, 1.21%, 18.85 um
   * - cells added, removed and moved by the change
     - not applicable
     - 0
     - not applicable
     - 0, 0, 0 (68 nets rerouted)

The spare flops cost the clock tree one level at the root: with their clock pins open the tree builder
gave 254.2 to 271.8 ps before routing, as in release 1.1, and with them 263.8 to 281.9 ps. Three
attempts did not bring the routed maxima within 5 ps of release 1.1 (``tools/README.rst`` and run r15
give the figures): the 14 spare flops farthest from any register, or the 17 of the added groups, left
off the tree saved at most 2 ps before routing; a longer distance between tree buffers changed nothing;
larger sink clusters kept the tree's latency but saved only 1 to 3 ps after routing, for 208 to 435
more hold buffers. The miss is listed in ``signoff/pending``.

Changes in metal
----------------

A change to a released layout is made in metal alone. The frozen release's RTL, scripts and testbench
stay as they are, so that make rebuilds its database. The change is a patch of the RTL and of the
testbench in ``eco/``, which make applies to a copy under ``build/eco/src``, and a script on the final
database of the frozen release. The patched RTL is synthesised for the equivalence checks only. The
script rewires spare pins and the nets on them, reroutes the touched nets with the clock trunks held
to M6 and M7, repeats the routed stage's trunk pass, and writes the fill stage of a layout variant of
its own. The final report, the GDS merge and the views are then built as for any layout. The change
has its own sign-off configuration with the same limits, whose ``[frozen]`` table compares it with the
release's final DEF, and its own targets of no cell added, removed or moved.

Release 1.2.1 changes the error counters (``eco/error_counters.tcl``). The next state of bit 0 of
each counter becomes the old one OR (clear AND NOT reset AND event), and the other bits keep theirs.
In the netlist each counter already has a net that is its clear OR the core reset, so a NAND2 of it
and the reset's inverse is NOT (clear AND NOT reset), and a core reset still wins. An OAI21 joins that
term, the event's inverse and an inverter's copy of the old next state, and drives the flop's data
pin. Where the event is the AND of two signals (``ERR_DESC`` and ``ERR_HEAD``), an AOI22 with its B
pair tied low forms its inverse, and where the netlist has only the clear's inverse (``ERR_HEAD``), a
second inverter forms the clear. For every signal the script taps the copy nearest the spare among
the nets that buffers and inverters make of it, with the polarity checked on the way. Each counter
takes the spares of each kind nearest its bit-0 flop. The script stops if any cell was added, removed
or moved.

Floorplan
---------

The outline is a rectangle of aspect 1.6:1 with its long side west to east. The starting utilization is
the area of the scan-swapped netlist's cells, taps and macros over the core area at the floorplan stage,
before padding, the clock tree and repair, and it is 53%. The macros take 4 x 702.2 + 2 x 1,404.5 =
5,617.8 um2 for the counts and entries, and 2,809.0 um2 for the copy records, 7,022.4 um2 in all (the
architecture's figure). The outline was derived from the synthesis of the frozen RTL.

.. list-table::
   :header-rows: 1

   * - macros
     - place
     - orientation
   * - level 1 (``u_entry_mem0``, ``u_entry_mem1``)
     - one column flush with the south edge, ``u_entry_mem1`` below ``u_entry_mem0``
     - pins face east
   * - level 2 (``u_copy_mem0``, ``u_copy_mem1``)
     - facing pair flush with the south edge
     - pins face the channel between them
   * - counts (``u_count_bank0`` to ``u_count_bank3``)
     - 2 x 2 block flush with the north edge, east of the centre
     - pins face the channel between the columns

The RTL is frozen, and with it the outline. On the frozen RTL the plan's basis gives 7,121.4 um2 of
synthesized cells, 863.3 um2 more for the scan swap, 192.0 um2 of taps and 7,022.4 um2 of macros,
15,199.1 um2 in all, which is 52.98% of the frozen core.

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (um2)
   * - core
     - 214.218
     - 133.920
     - 28,688.1
   * - die
     - 216.378
     - 136.080
     - 29,444.7

The core's aspect is 1.60, with a margin of 1.08 um (four rows) all round. A later change of the RTL
needs a reason from a report, a review or a failing test.

Macros keep a 2 um halo, and channels between facing macros are 16 to 20 um wide. A strip about 28 um
wide along the east edge stays free of macros for the copy output register, the credit ledger and the
east pins. Descriptors enter on the west edge, copies and credit returns use the east edge, decrements
and freed pointers the north edge, and APB, clocks, resets and scan the south edge.

Power, clock and layer rules
----------------------------

Power is M1 and M2 rails, M5 straps over cells and macros, and an M8 and M9 mesh whose M9 straps are the
block's supply pins. M6 and M7 carry no power straps. Signals use M1 to M7. The kit is tightened at build
time by three manufacturability rules:

- every fourth M6 and M7 track across the block is a routing obstruction from the floorplan on, and the
  LEF abstract leaves those tracks open for the chip;
- every cell with six or more signal pins has one placement site of padding on each side before each
  placement and legalization;
- the clock trunks, from the root to the last cluster buffer, are routed on M6 and M7 apart from pin
  access.

The core clock enters on the south edge. The SRAM clock pins hang on the register tree. Static IR drop is
at most 3% per rail, with 2.0 mW for each 256x64 macro and 3.5 mW for each 256x128 macro.

Derivative ``perham_repl_b8``
-----------------------------

``perham_repl_b8`` is a second block built from the same repository, which the chip can put in place
of ``perham_repl`` with no other change. Its ports, pin shapes, pin order and outline are those of
release 1.2, and it carries release 1.2.1's error counters. It exists for the one target that the base
misses, the sustained rate of one-copy lists at one descriptor per cycle: the four single-port banks
of the base spend all four accesses of a cycle on the set and the decrement of each copy. The kit's
``fakeram7_256x32`` (8.36 x 42 um, the same 218 ps read, pins on its west edge) gives eight banks with
the same 65,536 bits in the same macro area, and so eight accesses per cycle, of which a set and a
decrement of every copy take half.

The derivative is the release 1.2.1 sources with a patch, ``b8/rtl.patch``, and one module of its own
(``b8/rtl/sram_256x32.sv``). Make applies both to a copy under ``build/b8/src``, so that no file of the
base changes. The patch changes the count bank, the reference counter, the entry walker's walk slots
and the top's name.

.. list-table:: Count banks
   :header-rows: 1

   * - item
     - ``perham_repl``
     - ``perham_repl_b8``
   * - banks
     - 4 x ``fakeram_256x64``
     - 8 x ``fakeram7_256x32`` (``u_count_bank0`` to ``u_count_bank7``)
   * - counts in a word
     - 4, lane ``p[1:0]``
     - 2, lane ``p[0]``
   * - word address
     - ``g = p[11:4]``
     - ``g = p[11:4]``
   * - bank
     - ``p[3:2] ^ g[1:0] ^ g[3:2] ^ g[5:4] ^ g[7:6]``
     - ``p[3:1] ^ g[2:0] ^ g[5:3] ^ {0, g[7:6]}``
   * - operation queue
     - 8 entries of 37 bits
     - 12 entries of 11 bits, and 5 extents of 23 bits
   * - error accumulator
     - 6 bits, below 60
     - 7 bits, below 96

In both blocks the words of an aligned group of 16 pointers lie in different banks, so a range
operation gives each bank at most one word of each group it covers, and a packet of up to 16 segments
reaches every bank at most once.

Bank queues
~~~~~~~~~~~

A decrement needs only its word and lane, so the queue entry holds the kind, the word address and the
lane (11 bits). Sets and corrections keep their extent (word count and first and last lane masks) and
value in a second queue of 5 entries, in the order of their entries, and the head operation takes its
extent from there. Both queues, the holding register, the tag and the modify stage load through clock
gates, which saves their load multiplexers.

``dec_ready`` and the range room are registered and shared by every bank, so the queues are sized from
the fullest of the eight banks, not from the mean load. As in the base, ready stays high while every
bank can take the operations already accepted, one decrement and one range operation, which is two
entries below the depth. The stress run at one descriptor per cycle loads each bank to one half. The
largest reservation of any bank (its queued and accepted operations and the decrement that ready
allows), in the stress run with 12-entry queues, reached 7 in 1.3% of cycles, 8 in 0.7%, 9 in 0.15% and
10 in 0.01% in the worst of five seeds. A 12-entry queue keeps ready high until a bank holds nine
operations, and the extent queue of 5 keeps the range room high until a bank holds four sets. The plan
first chose 10 entries from five runs of 5,000 cycles, and release 1.8 raised the depth to 12 after
runs of 100,000 cycles fell below 99.9% (section "Release 1.8").

Every queued, current and modified operation of a bank can be a decrement of a zero count, so up to 8
x (10 + 2) = 96 error pulses can wait for the error counter. The accumulator is 7 bits wide, and an
assertion holds it below 96.

The freed-pointer path keeps its register stages. The bank select of a decrement decodes three bits
into eight enables in the boundary stage, and the merge of the eight free stages takes one cycle with
its take signal, as in the base. Both are named paths in the placed timing report.

Walk slots
~~~~~~~~~~

With the banks never full, the first simulation of the derivative still reached only 98.68% in the
stress run. The first list level holds two walks of a class for the second level, and a walk that it
starts is seen by the second level two cycles later and releases its slot a cycle after that. One
class alone therefore starts two walks in three cycles, and when the other class queues are empty the
second level has nothing to read. The stress run of the first netlist (11,469 cycles, traced with a
monitor bound into both levels) had 131 cycles in which the second level had work but issued nothing,
and in 130 of them every class with a queued descriptor had both walk slots taken. The derivative gives
each class three walk slots, which is 4 x 107 flops behind the existing clock gates, and reached 100%
in the same run. A held class then holds one or two descriptors more (interface specification, section
"Derivative perham_repl_b8").

Size
~~~~

The first synthesis of the derivative, with 12-entry queues of full width, a 6-entry value queue and
no clock gates on the bank storage, gave 53,390 cells and 8,248.6 um2 of logic, 1,127.3 um2 and 1,810
flops over the base, and 57.35% starting utilization, 61,403 instances and 10,037.2 um2 of cell area
after routing (run r19). The queue entries without their values, the extent queue, the clock gates and
the depths above took that to 46,900 cells and 7,716.4 um2, 595.1 um2 and 1,654 flops over the base,
with the third walk slot included.

The flops of each part are counted from the RTL's widths, and the rest is the difference to the
synthesized total.

.. list-table:: Flops
   :header-rows: 1

   * - part
     - ``perham_repl``
     - ``perham_repl_b8``
   * - bank queues and extents
     - 1,184
     - 1,800
   * - the other bank stages
     - 876
     - 1,472
   * - walk slots
     - 856
     - 1,284
   * - the rest
     - 8,942
     - 8,956
   * - in all, synthesized
     - 11,858
     - 13,512

The targets follow from the added state: at most 9,600 um2 of cell area and 58,000 instances
without taps and filler at sign-off.

Floorplan of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The eight banks stand in four columns of two, flush with the north edge under the ``dec_`` and
``free_`` pins, between the level-2 pair and the east strip. The columns form two facing pairs, each
sharing a 15 um channel between its pin edges, and the pairs stand back to back. Banks 0 to 3 are the
west pair and 4 to 7 the east pair, the upper bank of each column mirrored in y. The four columns take
63.4 um against the base's 53.4 um, which leaves 12.6 um to level 2, so the other macros stay where
they are. Every signal pin is placed and fixed from release 1.2's pin table (``b8/pins.csv``, made by
``flow/pin_table.py --shapes`` from release 1.2's final DEF) before placement, because the pin placer
would otherwise order the pins from the new netlist. On the release 1.2 outline the plan's basis gives
55.45% starting utilization, and the derivative is held to at most 56.5% (R35); the 53% band fixed the base's
outline and applies to the base alone. Static IR drop is judged with 1.2 mW for each 256x32 macro.

SRAM clock gates (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's derivative takes 59.1 mW at the workload against release 1.2's 48.8 mW (sign-off power at
TT, r20). Of the 59.1 mW, 51.0 mW are the macros, and of those 20.6 mW are the specification's power per
macro (2 x 2.0, 2 x 3.5 and 8 x 1.2 mW), which the sign-off adds to each instance and no design change
moves. The other 30.4 mW come from the kit's SRAM Liberty, which charges 1.345 pJ on every edge of a
macro's clock whether its chip enable is high or not: every macro costs 2.40 mW at 893 MHz and 0.13 mW
of leakage even when idle, and the four banks that the derivative adds are 10.1 mW of the rise. At the
workload the chip enables are high in 4.6 to 4.7% of cycles at each count bank, in 19.2% and 17.2% at
the two entry macros, in 69.4% at copy macro 0 and never at copy macro 1. The chip places the block 16
times, so release 1.4 gates each macro's clock by its accesses.

Each of the derivative's twelve SRAM wrappers (``b8/rtl/sram_256x32.sv``, ``sram_256x64.sv`` and
``sram_256x128.sv``, which take the place of the base's wrappers in the derivative's copy of the
sources) drives its macro's clock through the project's clock gate, with ``scan_en`` as the test
enable, and keeps the chip enable on the macro. A gate's enable must hold in every cycle of an access of
its macro and may hold in more:

- a count bank's gate takes the bank's own chip enable, which the bank builds from registered state
  alone (queue head, cached tag, write-back flags);
- a list level's two macros share one enable, the level's work: a registered write, or a class with
  room for its result and a read in flight, a live cursor, or (level 1) a class queue holding a
  descriptor that may start a walk or (level 2) a walk's entry waiting at the interface. The macro that
  a hop reads comes from a bit of this cycle's read data, so neither macro's enable can be told apart
  in time, and no enable is derived from read data. Every term is a register or logic of registers,
  and the chip enable of either macro is a subset of it for every state, since each read issues from
  that work. No register is added on the walk paths.

Every gated wrapper asserts at each edge of the free clock that a high chip enable comes with a high
gate enable (``ce_within_clk_en``), so every bench run checks the superset on the RTL. ``make
sim-b8-gate-miss`` shows the assertion fail first on a copy whose level 1 enable leaves out the classes
that may start a walk (``tests/gate_enable_no_start.patch``): the ``latency`` run starts its walks from
an idle walker.

The flow takes every macro's clock pin off the clock net before the tree and joins it after the tree,
through a ``BUFx6f`` beside the pin, to the parent net of a register leaf chosen by arrival. With a gate
in the wrapper the macro hangs on the gate's output, so the derivative has its own tree hooks
(``flow/cts_setup_b8.tcl`` and ``flow/cts_finish_b8.tcl``), which run the base's within them: the gate
leaves the clock net before the tree, the macro stays on the gate's output, and after the tree the
``BUFx6f`` goes between the gate and the macro pin, so that the gate drives the buffer's 1.2 fF and
not the pin's 25 fF. Gate and buffer stand together beside the macro's clock pin, in the channel. The
gate and the buffer take 76 to 83 ps at the slow corner from the gate's clock pin to the macro pin,
against a leaf buffer's single stage, so a gate joins the net that brings its macro nearest the
register median with that delay counted: the parent net of a leaf, or the net one buffer above it,
judged by the arrival at that net's buffer input beside the leaf (``SRAM_GATE_DELAY_PS`` = 79 in
``flow/config_b8.mk``). In the first tree with gates, joined at leaf parents alone with 37 ps counted,
the macros' clocks arrived at 264 to 325 ps after global routing against a register median of 279 ps;
with the net one buffer up allowed and a net shared by gates costing 10 ps rather than the base's 50,
they arrive at 269 to 290 ps after routing (r22). The gate's clock arrives about 78 ps before its
macro's, which the enable loses against the chip enable's timing; the enables keep at least +114.8 ps
of setup at SS after routing (``make b8-gate-paths``).

.. list-table:: Power at the workload, TT, by the sign-off's split (mW)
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
   * - in all (``power_mw``)
     - 59.1
     - 36.1

.. list-table:: Each macro at the workload: Liberty power (mW, from the sign-off's per-instance power) and gate enable duty
   :header-rows: 1

   * - macro
     - release 1.3 (r20)
     - release 1.4 (r22)
     - chip enable high
     - gate enable high
   * - ``u_count_bank0`` to ``u_count_bank7``, each
     - 2.53
     - 0.24
     - 4.6 to 4.7%
     - 4.6 to 4.7%
   * - ``u_entry_mem0``, ``u_entry_mem1``
     - 2.54, 2.54
     - 1.02, 1.02
     - 19.2%, 17.2%
     - 36.7%
   * - ``u_copy_mem0``, ``u_copy_mem1``
     - 2.54, 2.53
     - 1.80, 1.79
     - 69.4%, 0%
     - 69.4%

The saving rests on the kit's SRAM view, which charges the full clock energy with the chip enable low;
a real macro spends less with its chip enable low, so 23.0 mW is an upper bound of what silicon gains,
and the figure stays an estimate on typical-only SRAM views. The gates also remove the clock tree's
last branch to every idle macro, which is a real gain. The static drop fell from 1.15% and 1.06% to
0.58% and 0.58% with the macros' lower power.

Speed grade (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~~

The chip's faster grade clocks the traffic manager at 1.0 GHz. Release 1.5 of ``perham_repl_b8`` has
one layout, built at a core period of 1.000 ns, and is signed off twice from it: at 893 MHz under
``signoff/perham_repl_b8.toml`` and at 1.0 GHz under ``signoff/perham_repl_b8_1g.toml``, which
includes the specification's limits for the grade (``signoff/perham_repl_b8_1g.limits.toml``: the
core clock at 1.000 ns, every uncertainty, the shift clock and every port budget unchanged in ps). The
cell name, ports, pin shapes, pin order and outline are release 1.2's, with the ``[frozen]`` table in
both configurations.

Period and constraints. The functional and shift constraints take the core period from
``CORE_PERIOD_PS`` and default to 1119.8 ps, so the base's synthesis, repair and final DEF do not move
(release 1.2's final DEF rebuilds byte for byte from the head). The clock, both crossing bounds and
the reset-input bound follow the variable: a crossing's word must settle within one period of the
core side's synchronizers, and a reset's assertion within one core period, at either grade. The
derivative's flow configuration sets 1000, which its synthesis and every layout stage read. Each
derivative configuration reads the same netlist, database and GDS through a design file of its own,
``b8/design.json`` at 1.1198 ns and ``b8/design_1g.json`` at 1.000 ns (they differ in that clock
alone), because the sign-off takes the bench period and the power from the design's clocks: the
893 MHz sign-off measures its power at 1119.8 ps and the 1.0 GHz one at 1000 ps. The 1.0 GHz
configuration's modes set ``CORE_PERIOD_PS`` to 1000. The hand-off views are timed at 1000 ps, and
the Liberty models' comment and the model constraints say so.

.. list-table:: Port budgets, with what they leave inside the block after 34 ps of setup uncertainty (ps)
   :header-rows: 1

   * - ports
     - budget outside, in and out
     - left inside at 1119.8
     - left inside at 1000
   * - ``desc_*``
     - 450
     - 635.8
     - 516.0
   * - ``copy_*``
     - 505
     - 580.8
     - 461.0
   * - ``credit_*`` (inputs)
     - 615
     - 470.8
     - 351.0
   * - ``dec_*``
     - 560
     - 525.8
     - 406.0
   * - ``free_*``
     - 450
     - 635.8
     - 516.0
   * - ``apb_p*`` (against ``apb_clk``, 10 ns)
     - 4,000
     - 5,966
     - 5,966
   * - ``scan_*`` (shift, 10 ns)
     - 3,000
     - 6,966
     - 6,966

Path classes. Timed at 1000 ps by the flow's timer with the final parasitics, release 1.4's own layout
misses setup by up to 94.3 ps at SS at 1,325 endpoints. ``make b8-class-paths`` (``flow/class_paths.tcl``)
reports the worst slack of each class at a stage, the endpoints under 0 and under 50 ps, and the cells
and SLVT cells of the worst path:

.. list-table:: Worst setup slack of each class at SS (ps, the flow's timer): release 1.4's final layout at 1119.8 and at 1000 ps, and release 1.5's at 1000 ps placed, after global routing and final (run r24)
   :header-rows: 1

   * - class
     - 1.4 at 1119.8
     - 1.4 at 1000 (endpoints under 0)
     - 1.5 placed
     - 1.5 global route
     - 1.5 final (cells, SLVT)
     - cause
   * - credit ledger, the debit into ``outstanding_stored``
     - +25.5
     - -94.3 (789)
     - +67.1
     - +19.7
     - +34.5 (32, 6)
     - the debit's queue decode and 24-bit subtract
   * - credit ledger, the credit test into ``head_credit``
     - +28.0
     - -91.8 (32)
     - +65.2
     - +11.5
     - +15.0 (15, 9)
     - ``copy_ready`` and the ledger through the 48-to-1 select and the compare
   * - hand-off from ``iface_rd``
     - +40.6
     - -79.2 (283)
     - +71.0
     - +17.6
     - +23.7 (36, 13)
     - the interface slot's select into the cursor, count, tag and copy macro address
   * - level 1 hop, read data into ``ready_q``
     - +53.3
     - -66.5 (1)
     - +85.8
     - +41.4
     - +54.8 (28, 14)
     - the entry macro's 218 ps read (typical-only view) and the class select
   * - level 1 hop, into the entry macro address
     - +57.3
     - -62.5 (16)
     - +83.0
     - +21.2
     - +49.8 (33, 3)
     - the cursor's next address from read data
   * - bank queues, count and pointers
     - +38.3
     - -81.5 (50)
     - +71.1
     - +21.7
     - +36.5 (30, 2)
     - the range operation's bank select into each bank queue
   * - bank queues, ``range_room_q``
     - +96.0
     - -23.8 (1)
     - +97.6
     - +40.1
     - +74.0 (33, 6)
     - the room of all eight banks from ``set_rd``
   * - flop-group clock gates of the count banks
     - +71.0
     - -48.8 (9)
     - +163.9
     - +37.9
     - +51.5 (27, 9)
     - the gate's clock arrives about 80 ps before its registers'
   * - emitter ``out_data`` and ``corr_head`` from ``rd_ptr``
     - +83.5
     - -36.3 (41)
     - +90.9
     - +37.3
     - +65.6 (32, 8)
     - the pending entry's select by ``rd_ptr``
   * - copy macro 0 read data into the pending FIFO and ``dropped``
     - +97.2
     - -22.6 (14)
     - +74.6
     - +34.8
     - +48.3 (29, 1)
     - the macro's read and the 16-bit count
   * - freed-pointer merge into ``free_ptr``
     - +94.2
     - -25.6 (8)
     - +115.1
     - +37.5
     - +42.0 (11, 3)
     - the 8-to-1 merge of the banks' free stages
   * - crossing bound, ``apb_clk`` to ``core_clk``
     - +76.7
     - -43.1 (16)
     - +92.2
     - +35.2
     - +54.0 (26, 4)
     - the bound is one core period and shrinks with it
   * - the twelve SRAM clock gates' enables
     - +114.8
     - -5.0 (1)
     - +230.8
     - +109.5
     - +160.5 (22, 0)
     - the gate's clock about 78 ps before its macro's

The flow's timer reads the flow's constraints, in which ``scan_en`` is free, and reads 12.6 ps less
than the sign-off's worst slack in release 1.4 (+25.5 against +38.1 ps); in release 1.5's layout the
sign-off reads +23.7 ps at 1.0 GHz against the flow's +15.0 ps. At placement the clocks are ideal, so
the gates' early clock and the tree's skew are not yet in the figures; global routing is the lowest
point, and the routed and extracted layout, after the routed ECO's repair, reads 3.5 to 51 ps better
in each class.

What changes. Nothing in the RTL. Synthesized at 1000 ps, the netlist maps the long paths for the
period (its estimate missed by 7 ps where release 1.4's missed 1120 ps by 5), and the flow's setup
repair sizes and swaps Vt on what is left, within the SLVT share: the first layout at 1000 ps on
release 1.4's RTL closed every class at sign-off, with the worst slack at +23.7 ps from ``copy_ready``
into ``head_credit``, +74.5 ps in shift, and hold at +28.8 ps at SS and +10.2 ps at FF (run r24;
+143.5 ps of setup at 893 MHz). So no class needed a change of logic depth,
and the changes that the closure order allowed stay unused:

- the credit test stays the exact compare of release 1.4: the copy's segments plus both in-flight
  hazard terms against the queue's credit from ``limit_stored`` and ``outstanding_stored``. A one-bit
  flag would not serve (a queue with a limit of 189 must pass three 63-segment copies in successive
  cycles, the third by equality); an 8-bit clipped credit per queue registered from the ledger's next
  state would, for about 384 flops and 140 um2, and is not needed;
- the range operation's bank select is not registered, so the first copy keeps its 6 cycles (limit 7);
- the freed-pointer merge is closed by Vt and size repair alone (+42.0 ps after routing), with no
  register on its path, which keeps its 5 cycles;
- no flop-group gate's enable moved, and the twelve SRAM gates' enables stay as release 1.4 built them,
  since an earlier enable would bring back the stale first read of R31; they keep +160.5 ps;
- one copy and one decrement per cycle, and the single-cycle hops at both list levels, stay.

The floorplan, the tree hooks, the join delay of the SRAM gates and every flow setting are release
1.4's; only the period changed. Global routing leaves 125 tracks of overflow (5 on M4, 120 on M6),
against 221 (212 on M6) in release 1.4, and detailed routing resolves them.

.. list-table:: Power at the workload, TT, by the sign-off's split (mW, ``flow/power_split.py`` on the sign-off's per-instance power; estimates on typical-only SRAM views)
   :header-rows: 1

   * - part
     - release 1.4 at 893 MHz (r22)
     - release 1.5 at 893 MHz (r24)
     - release 1.5 at 1.0 GHz (r24)
   * - macros, the specification's power per macro
     - 20.6
     - 20.6
     - 20.6
   * - macros, the kit's Liberty
     - 7.57
     - 7.57
     - 7.57
   * - flops
     - 4.02
     - 4.01
     - 4.38
   * - clock network
     - 2.78
     - 2.88
     - 3.20
   * - other logic
     - 1.12
     - 1.11
     - 1.09
   * - in all (``power_mw``)
     - 36.09
     - 36.17
     - 36.85
   * - of it, leakage of the standard cells (LVT, SLVT, RVT)
     - 0.122 (0.085, 0.037, 0.000)
     - 0.107 (0.086, 0.020, 0.000)
     - 0.107 (0.086, 0.020, 0.000)

The speed repair added no leakage: synthesized at 1000 ps, the netlist needed fewer late swaps, and
the layout holds 1,400 SLVT cells (2.51% of instances) against release 1.4's 2,180 (3.89%), so the
standard cells leak 0.015 mW less. The macros' leakage, 1.55 mW, is the same. The goals are at most
40.0 mW at 893 MHz and at most 42.0 mW at 1.0 GHz. The kit's SRAM view gives the macros the same
power at both grades in the sign-off's figures, which the table reports as measured.

Area. The layout has 55,729 instances without taps and filler and 9,511.7 um2 of cells against 9,900
(release 1.4: 56,045 and 9,568.7), and starts at 55.65% utilization on the plan's basis (limit
56.5%, R35).

The locked bench at exactly 1.000 ns. The bench's APB clock is 10 ns and its resets are 160 ns long,
whatever the core period, and both are whole numbers of core periods at exactly 1.000 ns. At that
period the 1.0 GHz sign-off finds three runs failing, all of them on the bench's side:

- ``registers``, on the RTL and both netlists: the clear sweep steps the APB edge against the core edge
  by 10 ns modulo the core period, which is 0, so the bench stops with its own check that the sweep
  reaches its phase, before its first access. Run by hand at 0.998 and 1.002 ns the step is 20 ps an
  APB period and the bench stops with its own check that the sweep reaches across the clearing cycle;
- ``core_reset`` and ``both_reset``, on the synthesized and the final netlist only (the RTL passes):
  a handshake is high in the bench's reset window one edge before the bench allows it. Both netlists
  pass these runs at 0.998 and 1.002 ns. By reasoning, a reset that falls on a core edge rises on one
  after 160 ns, and the zero-delay netlist takes the release on that edge, one edge before the bench
  counts it, which no other period shows;
- with ``registers`` failing, the sign-off measures no coverage and draws no mutants at 1.0 GHz.

The testbench is locked for this release, and the 1.0 GHz limits lock the period at exactly 1.000 ns,
so the two cannot both stand as the release asks. The items are listed in ``signoff/pending`` under
``perham_repl_b8_1g``, the 1.0 GHz sign-off is SIGNOFF OPEN, and the same RTL and netlists pass every
run, coverage and the mutant draw at 1.1198 ns in the 893 MHz sign-off. The design is not changed to
step round the bench.

Release 1.5.1: a testbench independent of the core period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5's bench took the relation between its two clocks from their fixed periods. Release 1.5.1
makes the bench set every clock phase and reset release that a case depends on, at any core period,
so that the derivative is signed off at 1.0 GHz. The bench is three files, ``tb/perham_repl_tb.sv``,
``eco/tb.patch`` and ``b8/tb.patch``; both patches were made again against the new bench and still
apply without fuzz.

The APB clock. It stays free-running at 10 ns from its own start and asynchronous to the core clock.
A case may ask for its next rising edge at an offset after a core rising edge; the clock's process
then lengthens the low phase before that edge, by less than one core period, so that no phase falls
below 5 ns. Only the clear sweeps ask for it.

The clear sweeps. Every access of a sweep starts on an APB rising edge placed 0.4 of the core period
after a core rising edge (the phase of release 1.5's sweep, which waited for the free-running edge to
drift there), so that its crossing takes the same core cycles in every trial. The windows were set in
core cycles for 1.1198 ns, where the request's two APB periods span 18 core edges; they now move with
that span, floor((20 ns + 0.4 T) / T) at the measured period T, and keep their widths:

.. list-table:: Sweep windows, in core edges after the access's first APB edge
   :header-rows: 1

   * - check
     - release 1.5 (any period)
     - 1.1198 ns (span 18)
     - 1.000, 0.998, 1.002 ns (span 20)
     - 1.25 ns (span 16)
   * - ``ERR_CREDIT`` read and write sweep leads (``registers``)
     - 12 to 24
     - 12 to 24
     - 14 to 26
     - 10 to 22
   * - clearing window of each counter's read sweep (``registers``, ``clear_event``, ``clear_reset``)
     - 13 to 22
     - 13 to 22
     - 15 to 24
     - 11 to 20
   * - write sweep around the clearing lead, core reset in the clearing cycle
     - clearing lead -2 to +2; reset after lead + 2 - 3
     - unchanged, relative to the lead found
     - unchanged
     - unchanged

At 1.1198 ns the printed clearing leads equal release 1.5's (``ERR_DESC`` 20, ``ERR_CREDIT`` 18,
``ERR_HEAD`` 18, the list and range counters 15, ``ERR_COUNT_ZERO`` 16); at 1.000 ns each is two
edges later (``ERR_DESC`` 22), and at 1.25 ns two edges earlier (``ERR_DESC`` 18).

Resets. Every pulse lasts at least 160 ns. A core reset is released a quarter of the core period after
a core rising edge, an APB reset 2.5 ns after an APB rising edge (the middle of its high phase), and
both resets together at the first quarter or three-quarter point of a core period that lies at least
0.1 ns from every edge of the APB clock. The bench's reset windows count, as before, from the first
core edge after the release. A release on a core edge stays legal at the pins, and the ``core_reset``
run now drives four: the core clock's own process releases the reset in the step of the edge and
records the edge's number N. After a release between two edges the handshakes open a fixed number of
edges after the first edge after the release (``desc_ready`` 3, ``dec_ready`` 4), and after one on
edge N the check accepts them opening as after a release just before N or just after it, both alike,
and no other. The reset windows count from the earlier of the two.

Strength. Every check of release 1.5's bench stays, with no tolerance, window width or limit
widened; the bench's own checks are new (the placed edge's phase, a release away from both clocks'
edges). ``make sim-b8-bench-bad`` shows three bad benches failing at 1.000 ns, each with its message:
the windows left at 1.1198 ns's cycles, the on-edge release's edge number one edge late, and the
sweep's edge placed 0.1 ns late.

The idle SRAM clock gates. Release 1.4's survivor by reasoning, an SRAM clock gate whose enable is held
high, gets an own test, ``make sim-b8-idle-gates``: the derivative's bench case ``idle_gates`` runs
traffic, drains it, then leaves the block with no input and no APB access for 32 core cycles and
raises a window of 2,000 cycles, twice; ``tb/sram_clock_monitor.sv``, bound to every macro model,
counts the clock edges at each macro's clock pin, which is its gate's output, on the RTL and on both
netlists. The test passes only if twelve macros saw edges over the run and none in either window. A
``[[fault]]`` entry in both derivative configurations holds count bank 5's and the first list level's
enables high (``tests/faults/b8_idle_gate_held.patch``), and the test then fails on the RTL with three
macros clocked in the windows.

Runs at five periods. The sign-off runs the bench at its design file's period only, so ``make
bench-periods`` runs every case of each bench on the derivative's RTL and both netlists at 1.1198,
1.000, 0.998, 1.002 and 1.25 ns (15 cases, with ``clear_event``, ``clear_reset`` and ``idle_gates``),
and on the base's (12 cases) and release 1.2.1's (14 cases) RTL and netlists at 1.1198 ns: 303 runs.
At 1.25 ns the APB period is exactly eight core periods and the reset exactly 128, a second whole
ratio. ``make signoff`` runs it after the sign-off's runs.

A fault found by the new bench. The first pass of the five-period runs on release 1.5's derivative
failed the ``latency`` run at 1.002 ns on the RTL and both netlists: pointer 2625 was freed 6 cycles
after its last decrement, against the specification's 5 without contention. Three pointers of one
bank (2623, 2624, 2625) reached zero in successive cycles; the second left the bank's merge while the
output register was empty and loaded at once, and the third came from the merge in the cycle in which
the second was taken, with the FIFO empty. The output register loaded only when empty, so the third
went into the FIFO and the register stood empty for one cycle before the FIFO gave it back. The bench
change moved the traffic against the APB accesses and so drew this case; the base and release 1.2.1
have the same output stage and fail the same run at 1.000 ns (pointers 2975 and 2976), while every run
at 1.1198 ns passes. The derivative's RTL is mended (``b8/rtl.patch``): the output register loads the
FIFO's head, or with the FIFO empty the merge's pointer, whenever it is taken or empty, and
``free_ready`` still only selects between two prepared values; no register is added on the path, and
the assertion ``no_output_bubble`` holds the rule. The latency run then passes at all five periods
(worst freed-pointer latency 4 cycles, 5 at 1.002 ns). As the plan of the release asks for a design
fault, the derivative gets a new layout, built by the unchanged flow at 1000 ps, and is signed off as
one; the base's and release 1.2.1's layouts are frozen releases, and their output stage stays listed
(``free_pointer_output_bubble`` in ``signoff/pending``).

The first record run of the release (r28) found two gaps of that fix. The first fix had kept the
load from the FIFO with ``free_ready`` low and the register empty, which no state reaches once the
register loads whenever it is taken or empty, so coverage fell below release 1.5's; the branch goes,
and the assertion ``fifo_behind_output`` holds the invariant. And a pointer of a burst into an idle
bank now leaves in 4 cycles, the architecture's pipeline, so the limit of 5 no longer showed a count
bank whose dirty flag stays set after its idle write-back, a control mutant that release 1.3's burst
case had caught; that case now checks the pipeline's 4 cycles (R44). The derivative was built again
from that RTL, and its digests are the release's.

The layout's digests. With the bench unlocked, ``signoff/layout_digests.txt``, written by
``flow/layout_digests.py`` (``make layout-digests``), holds the SHA-256 of the derivative's
synthesized netlist and of the three final DEFs. ``make signoff`` compares the built files with it
first and stops on a difference; ``make test-layout-digests`` shows the comparison failing on a copy of
the base's final DEF with one placement moved by a grid step. The base's and release 1.2.1's DEFs are
release 1.5's byte for byte; the derivative's netlist and DEF are release 1.5.1's.

Release 1.6: the base's freed-pointer output stage mended in metal
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5.1's bench found the fault of R43 in the base's freed-pointer output stage: the output
register loads only when it is empty, so a pointer that the merge offers in the cycle in which the
register is taken with the FIFO empty waits a cycle in the FIFO. The base is placed 16 times and its
base layers are frozen, so release 1.6 mends it in metal on release 1.2.1's routed database with the
spare cells of release 1.2. The RTL, scripts, benches and layouts of releases 1.2 and 1.2.1 and of the
derivative do not change.

Function. After the change the register loads whenever it is taken or empty, from the FIFO's head
or, with the FIFO empty, from the merge's pointer. In the RTL (``eco/free_output.patch`` on a copy of
release 1.2.1's) this is one term, ``take_bypass = !rst && merge_valid && FIFO empty && free_ready``.
It is ORed into the register's bypass load and into ``free_out_valid``'s next state, and it masks the
push that advances ``fifo_wr`` and the count in the ``free_ready`` branch. The FIFO's data write stays
on the old push, because the slot at ``fifo_wr`` is free whenever the merge offers a pointer. The term
holds the reset's inverse, because the reset of the three registers is logic ahead of their data pins
(R45). The patched RTL carries the derivative's assertions ``no_output_bubble`` and
``fifo_behind_output``.

Finding the terms. ``eco/free_output_plan.py`` reads release 1.2.1's final netlist and the kit's
Liberty functions, and simulates every net in the input cones of the changed registers on 8,192
random register states, drawn so that an empty FIFO, an idle merge and a core reset are frequent. A
net whose values equal a term's (the bypass load, the register's load enable and its inverse, the
push and the write pointer's carries, the FIFO-empty and merge-valid terms, ``free_ready`` and the
reset) is that term; no instance name is copied. A pin moves when it reads a term in a gate that feeds
only the changed registers and is not itself a buffer or inverter of the term (R46). The plan then
simulates the whole changed netlist on the same states and stops unless every register of the block
takes the patched RTL's next state: the ``free_ptr`` bits load the merge's pointer under the term,
``free_out_valid`` is set, ``fifo_wr`` holds and the count stays 0. Two first recipes for the spare
logic, with the polarity of the write pointer's terms wrong, were stopped by this check.

.. list-table:: The change in the netlist
   :header-rows: 1

   * - registers
     - term replaced
     - new term
     - pins moved
   * - ``free_ptr[11:0]``
     - bypass load
     - bypass or t (OAI21)
     - 12
   * - ``free_ptr[11:0]``, ``free_out_valid``
     - load enable and its inverse
     - load or t (OAI21), not (load or t) (AOI22)
     - 9 and 15
   * - ``fifo_wr[2:0]``
     - push and the carries into bits 1 and 2, and their inverses
     - the same without t (two AOI22, three OAI21)
     - 6
   * - ``fifo_count[0]``
     - ``free_ready`` and no reset
     - the same and not (FIFO empty and merge valid) (NOR2)
     - 2

The prepared term ``!rst && merge_valid && FIFO empty`` and its inverse come from a NAND2, a NOR2 and
an inverter on early nets, and ``free_ready`` enters every late gate last, from a spare buffer and a
spare INVx2 of its own beside the output stage, so that the input buffer keeps its two loads. 18
spares in all (5 OAI21, 3 AOI22, 2 NAND2, 2 NOR2, 5 inverters, 1 buffer), from groups g44, g55, g66,
g67 and g85, 44 pins moved, 43 nets rerouted, no cell added, removed or moved.

Timing. The first placement of the spares took them in the plan's order, the write pointer's first,
so the pointer's gates went to groups 31 to 50 um from their loads, and the new gates loaded the input
buffer of ``free_ready`` (an HB1xp67) and its inverter with 12 and 22 fF: the slew there rose to
218 and 237 ps and setup at SS fell to -135.0 ps at ``free_out_valid`` and -70.9 to -122.8 ps at the
``free_ptr`` bits. The second placement takes the pointer's gates first and gives ``free_ready`` its
own buffer and inverter; every changed endpoint then keeps at least +124.6 ps at SS (r31).

Release 1.7: the derivative in a smaller outline (``perham_repl_b8s``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block is placed 16 times, and release 1.5.1's derivative keeps release 1.2's outline, a die of
29,444.7 um2 whose standard-cell area is about half full. Release 1.7 is a second footprint of the
derivative with the same logic, ports, pin edges and pin order, in a die of at most 26,000 um2 with
the core at 1.6:1 within 1%, built at 1.000 ns and signed off at 893 MHz and 1.0 GHz from one layout.
It saves about 55,000 um2 over the 16 slices. The base and release 1.5.1's derivative stay as they
are, and release 1.5.1's footprint stays released at the specification's outline.

Outline. 466 rows of 0.27 um and 3,722 sites of 0.054 um give a core of 200.988 x 125.820 um (aspect
1.597) and, with the margins of 1.08 um, a die of 203.148 x 127.980 um, 25,998.9 um2. The starting
utilization on the plan's basis is 63.27%, against the specification's 53%, from which the base's
outline follows: this footprint is set by its die area instead, and that is a deviation from the
specification that the README states.

Sources. ``make b8s-sources`` copies the derivative's sources and renames the top module to
``perham_repl_b8s``, the cell name of the netlist, DEF, GDS, LEF and Liberty, since a chip library
that holds both footprints cannot hold two abstracts of one name. Both new design files name that top
and set ``REPL_TOP`` to it, so the bench, mutants and RTL checks see the same top as the equivalence,
gate-level and frozen checks, and the locked bench files stay as they are. ``checks/netlist_same.py``
compares the synthesized netlist with release 1.5.1's after the name is mapped.

Band budget. The height cut of 8.1 um comes out of two bands, the band north of the levels and the
band under the banks, since both macro stacks are 84 um tall and flush with opposite edges; the stretch
in which the lower banks stand beside level 2 grows from 34.3 to 42.4 um. The width cut of 13.23 um is
taken west of the banks, and the bank columns and east strip keep their distances from the east edge.
``flow/band_count.py`` counts each band's padded cell area in release 1.5.1's placed database and sets
it against the band's free area in the new floorplan at the footprint's placement density of 0.70
(the derivative's 0.64 is below the footprint's padded utilization of 64.8%). The west band (41% full
in release 1.5.1) gives 7.6 um, the level channels 3.6 and 2.0 um, and the gap beside level 2 keeps its
12.6 um (61%). The band under the banks would need 115% of its new area and the band north of the
levels 104%; the bank channels (76%) and the east strip (71%) beside the first and the west band and
channels beside the second have room for what they cannot hold, and the placer's density limit moves
it there (run r34 gives the budget and the footprint's own placement by band). The floorplan check
holds the footprint to the least widths of the budget.

Pins. ``flow/pin_spans.py`` lays each edge's frozen order onto the new edge. Each pin serves the logic
of the band that it faces, and the band moves or shrinks with the outline, so its place along the edge
is mapped piecewise linearly between the macros' and the core's edges in both floorplans: along the
south and north edges between level 1, each level 2 macro and the bank columns, along the west edge
between the core's edges and the top of the level stacks, and along the east edge between the core's
edges and the foot of the bank columns. Runs of one interface keep their span within their band, and
interleaved interfaces keep their order. Each pin is put on its own layer's track (M4 west and east,
M5 south and north, release 1.2's layers), at least 0.096 um after the pin before it.

Clock tree. The twelve SRAM gates join the built tree by the derivative's one rule: the net that
brings the macro's clock nearest the register median, counting the gate's and its buffer's delay,
within reach of the macro pin. That delay is measured again on the footprint's first tree after global
routing (76.6 to 80.6 ps, mean 78.4 ps) and set to 78 ps. ``flow/gate_paths.tcl`` reports each gate's
delay and each macro's clock arrival against the median of the register clock pins on the core
clock's tree after routing.

Routing. Detailed routing starts when global routing's overflow is within what detailed routing has
cleared on this block (about 220 tracks, release 1.4), spread and without a hotspot, with timing nearly
met at placement. ``flow/bus_picture.py`` draws the copy bus from the emitter's output registers to
the east pins, for reading its path at each attempt.

Release 1.8: a first copy held for exactly its own set, and deeper bank queues
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The workload run with all four classes took copies in 99.85% of cycles on every block, below the
multicast rate of 99.9%, and the derivative took one-copy descriptors at one per cycle in less than
99.9% of cycles over 100,000 cycles. Both are faults of the RTL, so release 1.8 changes the RTL of
the base, the derivative and its second footprint and lays all three out anew from their flows. The
base keeps release 1.2's outline, pins and pin order, and the derivative's footprints keep theirs.

First copy and its set. A walk's first copy may leave only after the walk's set has left the set
queue, so that the count of the buffer is written before any decrement of it can arrive. The set
queue is filled when a head entry returns, so sets leave in the order in which walks started. A
class's walks pass the walk queue, the second level and the pending queue in order, and each walk
puts exactly one first copy into its class's pending queue, so a class's first copies reach the head
in the order of its walks. The copy emitter therefore keeps, per class, the sets of walks that have
left less the first copies that have left (``sets_ahead``), and the first copy at the head goes when
that count is above 0. A set carries its class and whether its head entry was good, in the 3 bits
that held the tag, and the entry walker pulses ``set_done_class`` for each good set that leaves; a
bad head's set starts no walk and is not counted. The walks whose set has left and whose first copy
has not are at most those of the walk queue, the active walk and the pending queue, 7 in all, and
the count has 4 bits. The walk and pending entries lose their tag fields (R56).

The only other number that the design compares against a queue is the walk number that a kill
names. It cannot alias, because the first level's walk of a class is at most the walk queue's depth
ahead of the walk that the second level killed, and the kill ends when the next walk is popped
(R57).

Bank queues. The derivative reserves room in every bank for a decrement and a range operation in
each cycle, and lowers the set and correction readies when the fullest bank has no such room. With
10 entries a bank filled beyond 8 entries now and then under one-copy traffic at random heads, the set
queue filled, no walk started and the output ran empty. 12 entries keep the rate above 99.9% over
100,000 cycles at seeds 1 to 6, and 14 entries gave no more, so the queue depth is 12 and the extent
queue stays at 5 (R58). The reservation's sum of a 12-entry count and four increments needs 5 bits.

Scan enable. ``scan_en`` is timed in the shift mode: the shift constraints no longer hold it at 1,
and it takes the shift budget of 0 to 3.0 ns against both clocks, for setup and hold in each domain.
Its paths into either domain are bounded by one shift period from the port, which also stands for
the pairs across the clocks that the two input delays create (R59).

Layout. The base's flow, outline, macro places, pins, power grid and spare groups are release 1.2's,
and its final DEF is the start of release 1.8's frozen check (ports, pins, pin order and outline).
A mend in metal on release 1.6 would take 16 count registers and their adders from the spares beside
the emitter (R60). The derivative's footprints keep their flows and figures.

Release 1.8.1: the base's timing models at ``free_ready``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's full adder has a timing arc from its carry output ``CON`` to its sum output ``SN``, which the
block's timers follow and the timing model writer leaves out. A port whose worst path takes that arc
therefore gets a model with more slack than the block has. On release 1.8's base this is
``free_ready``, whose paths into the freed-pointer FIFO's count pass four adders: its setup read 19 ps
optimistic at SS and 10 ps at FF, against the views check's 5 ps.

An arcs stage after the ECO times every port at the slow corner with and without that arc. For each
port that moves by more than 1 ps, the sum of every full adder in its combinational cone, up to the
registers and macros, is rebuilt from an XOR and an XNOR gate of the adder's threshold voltage, and
the adder stays only where its carry drives a load. Function is unchanged, so the RTL is release
1.8's, and the sign-off's equivalence check covers the final netlist. On the base the stage rebuilds
the four adders of the FIFO's count (8 cells added, 1 removed, 18 nets routed again), and
``free_ready``'s setup at SS rises from +305.4 ps to +336.2 ps on the model constraints. The other
ports of the base at SS and FF, and every port of the derivative's two footprints at SS, move by less
than 0.3 ps without the arc, so the stage changes nothing else, and the derivative's flows do not run
it.

Perham-REPL interface specification
===================================

Perham-REPL takes packet descriptors on its west edge, expands each one into copies along a two-level
multicast list, sends the copies east to the egress queue manager against per-queue credit, and counts
the outstanding copies of every buffer segment so that each segment pointer is returned to the buffer
manager exactly once. Software writes the lists and the credit limits through an APB port on its own
clock. This document gives what is seen at the ports and registers, and is the reference for the
testbench and the reference model.

Conventions
-----------

All port transfers on ``core_clk`` use valid/ready: a transfer takes place on a rising edge of
``core_clk`` at which both valid and ready are 1. A sender keeps valid and its data stable until the
transfer. ``CREDIT_QUEUES`` is the number of credit-tracked egress queues (48 in this release).
A cycle is one ``core_clk`` period unless another clock is named.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - core clock, 893 MHz (1.1198 ns)
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``desc_valid``, ``desc_data[95:0]``
     - in
     - core
     - descriptor
   * - ``desc_ready``
     - out
     - core
     - descriptor accepted on this edge if valid
   * - ``copy_valid``, ``copy_data[127:0]``
     - out
     - core
     - copy descriptor to the egress queue manager
   * - ``copy_ready``
     - in
     - core
     - egress queue manager takes the copy
   * - ``credit_valid``, ``credit_queue[6:0]``, ``credit_segments[7:0]``
     - in
     - core
     - credit return from the egress scheduler, one per cycle, never back-pressured
   * - ``dec_valid``, ``dec_ptr[11:0]``
     - in
     - core
     - segment decrement (one transmitted segment)
   * - ``dec_ready``
     - out
     - core
     - decrement accepted on this edge if valid
   * - ``free_valid``, ``free_ptr[11:0]``
     - out
     - core
     - freed segment pointer to the buffer manager
   * - ``free_ready``
     - in
     - core
     - buffer manager takes the pointer
   * - ``apb_clk``
     - in
     -
     - APB clock, 100 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - apb
     - APB requester signals (AMBA APB, no ``pstrb`` or ``pprot``)
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - apb
     - APB completer signals
   * - ``scan_en``, ``scan_in[7:0]``
     - in
     - both
     - scan shift enable and chain inputs; 0 in functional operation
   * - ``scan_out[7:0]``
     - out
     - both
     - chain outputs; 0 in the RTL, driven by the chains after scan insertion

Every output leaves a flip-flop. ``copy_ready`` and ``free_ready`` drive the load enable of their output
register directly, so a copy can be taken in every cycle.

Formats
-------

Descriptor (``desc_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 11:0
     - ``head``
     - first segment pointer of the packet
   * - 17:12
     - ``segments``
     - segment count, 1 to 63
   * - 26:18
     - ``list``
     - list ID, the index of the list's head entry
   * - 28:27
     - ``class``
     - priority class, 0 is the highest
   * - 42:29
     - ``length``
     - packet length in bytes
   * - 95:43
     - ``meta``
     - metadata, carried to every copy

A packet occupies ``segments`` consecutive segment pointers from ``head``, modulo 4,096. This is the
buffer manager's allocation rule.

Port entry (64 bits, 512 entries)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:55
     - ``next``
     - index of the next entry of the list
   * - 54
     - ``last``
     - this is the list's last entry
   * - 53
     - ``is_head``
     - this entry heads a list and its ``total`` is valid
   * - 52:43
     - ``records``
     - index of the first copy record of this interface
   * - 42:27
     - ``total``
     - copy total of the whole list (head entry only)
   * - 26:15
     - ``interface``
     - logical interface
   * - 14:0
     - reserved
     - written as 0, ignored

Copy record (64 bits, 1,024 records)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Records are stored two to a 128-bit word: record ``r`` is in word ``r[9:1]``, bits 63:0 when ``r[0]``
is 0 and bits 127:64 when it is 1.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:54
     - ``next``
     - index of the next record of this interface's copy list
   * - 53
     - ``last``
     - this is the interface's last record
   * - 52
     - ``kind``
     - 0 tunnel copy, 1 subscriber copy
   * - 51:45
     - ``queue``
     - egress queue
   * - 44:24
     - ``encap``
     - encapsulation index
   * - 23:0
     - reserved
     - written as 0, ignored

Copy (``copy_data``)
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - from
   * - 11:0
     - ``head``
     - descriptor
   * - 17:12
     - ``segments``
     - descriptor
   * - 19:18
     - ``class``
     - descriptor
   * - 33:20
     - ``length``
     - descriptor
   * - 86:34
     - ``meta``
     - descriptor
   * - 98:87
     - ``interface``
     - port entry
   * - 99
     - ``kind``
     - copy record
   * - 106:100
     - ``queue``
     - copy record
   * - 127:107
     - ``encap``
     - copy record

The list ID is not carried.

Operation
---------

Descriptors and walks
~~~~~~~~~~~~~~~~~~~~~

An accepted descriptor enters the queue of its class (six entries per class). ``desc_ready`` is a
registered signal. It is 0 in a cycle when, after the previous edge, any class queue holds five or more
descriptors, so the sixth entry takes a descriptor accepted in the cycle in which the fifth arrives.
A class queue entry is released when the walker starts that descriptor's walk. A descriptor with a
segment count of 0 is accepted, counted in ``ERR_DESC`` and dropped.

A class whose copies are held by credit goes on taking descriptors until its class queue holds five, and
it then holds 6 to 11 descriptors in all. Five or six of them are in the class queue, six when a
descriptor is accepted in the cycle in which the fifth arrives. Up to two are walks that the first list
level has read ahead, fewer while later entries of earlier walks fill its 4-entry interface FIFO. One to
three are walks whose copies are in the 3-entry pending FIFO. The second list level starts a walk only
while at most one copy of the class is pending, so a third walk is held only when it started in the cycle
after the second, which needs two walks waiting for the second level (behind a walk of a higher class,
for example). With every record naming the held queue and no other traffic than the table names, a class
that starts empty holds:

.. list-table::
   :header-rows: 1

   * - list of the held class
     - descriptors offered
     - held when ``desc_ready`` stays 0
   * - one entry, one record
     - in every second cycle
     - 9
   * - one entry, one record
     - in every cycle
     - 10
   * - eight entries, one record each
     - in every second cycle
     - 6
   * - one entry, one record
     - one, then in every cycle while a class 0 walk of 40 copies holds the second level
     - 11

A walk reads the head entry named by ``list``. If that entry's ``is_head`` is 0, or its ``total`` is 0,
the walk makes no copy, ``ERR_HEAD`` counts one, and every segment of the packet is freed at once.
Otherwise the count of each of the packet's segments is set to ``total``, and the walk visits the
entries of the list in order (head entry first, following ``next`` until an entry with ``last``), and
for each entry the records of its copy list in order (from ``records``, following ``next`` until a
record with ``last``). Each record visited makes one copy, with that entry's ``interface``.

A walk ends when it has visited ``total`` records, or when it reaches the last record of the last
entry, whichever comes first.

- A walk that ends on its total while the list goes on (the record is not the last record of the last
  entry) counts one in ``ERR_LIST_LONG``. A list that loops therefore ends too.
- A walk that reaches the end of the list before its total counts one in ``ERR_LIST_SHORT``.
- A copy whose record names a queue at or above ``CREDIT_QUEUES`` is dropped and counts one in
  ``ERR_QUEUE_RANGE``. It still counts as a visited record.

When a walk ends with fewer copies sent than ``total``, the difference is subtracted from the count of
each of the packet's segments, after the set and after every decrement that was accepted before the
walk's last copy left, and any count that reaches 0 is freed. The counts therefore stay exact for any
list contents.

Order and preemption
~~~~~~~~~~~~~~~~~~~~

Within one class, walks follow descriptor arrival order and copies leave in list order. Between classes
the order is free, except that both list levels choose the highest-priority class that has work at each
hop, so a class 0 descriptor overtakes a class 3 walk in progress, which then resumes where it stopped.
A copy leaves only when its queue's credit is at least the copy's segment count. A copy that lacks credit
waits, and holds back the later copies of its own class only. No copy is dropped for credit.

Credit
~~~~~~

Each queue below ``CREDIT_QUEUES`` has a 24-bit limit and a signed credit. Both are 0 after a core reset,
so no copy leaves until its queue's limit is written.

- Sending a copy subtracts its segment count from its queue's credit.
- A credit return adds ``credit_segments`` to the credit of ``credit_queue``. If the result would exceed
  the limit, the credit becomes the limit and ``ERR_CREDIT`` counts one. A return to a queue at or above
  ``CREDIT_QUEUES`` changes nothing and counts one in ``ERR_CREDIT``, whatever its segment count. A
  return with ``credit_segments`` of 0 changes nothing.
- Writing a limit adds the new limit minus the old one to the credit. A queue with 600 segments
  outstanding and a credit of 400 that is raised from 1,000 to 1,200 therefore has a credit of 600, and
  at most 1,200 segments are ever outstanding. Lowering a limit below the outstanding segments makes the
  credit negative, and the queue sends nothing until enough credit returns.
- A debit, a return and a limit write on one queue in one cycle all take effect, and saturation at the
  limit applies to their sum.
- A limit below 63 is refused with ``PSLVERR`` and changes nothing.

Returns take effect on the credit two cycles after the return's edge. A copy held only by the credit
of a return taken on edge *e* has ``copy_valid`` high at the latest in the cycle that starts at edge
*e* + 4.

Reference counts
~~~~~~~~~~~~~~~~

There are 4,096 16-bit counts, one for each segment pointer.

- A walk's set writes ``total`` into the count of each of the packet's segments before its first copy
  leaves.
- An accepted decrement subtracts 1 from the count of ``dec_ptr``. When the count reaches 0 the pointer
  is freed. A decrement of a count that is already 0 changes nothing, frees nothing and counts one in
  ``ERR_COUNT_ZERO``.
- A correction subtracts a walk's shortfall. Counts that reach 0 are freed, and a count smaller than the
  shortfall becomes 0 and is freed.
- Operations on one count take effect in the order in which they are accepted. A set or correction and a
  decrement accepted in the same cycle take effect in that order.

Every pointer whose count reaches 0 leaves once on ``free_ptr``. The order of freed pointers is free.
``dec_ready`` is registered and falls early enough that no accepted decrement is ever lost, whatever
sets and corrections enter at the same time. With traffic of single-segment packets, two or more copies
each, decrements of whole copies in the order in which copies left, and ``free_ready`` high, the block
takes a copy and a decrement in at least 99.9% of cycles. With one copy per descriptor, offered in two of every three
cycles (the port's minimum-size packet rate), it takes at least 99.9% of the descriptors and decrements
offered. At one descriptor in every cycle with one copy each it takes about 80% of them, because every
copy then needs a set and a decrement of the single-port count banks. The derivative
``perham_repl_b8`` takes at least 99.9% in that case too (section "Derivative perham_repl_b8").

Latency
~~~~~~~

With every queue empty, enough credit, ``copy_ready`` high and no other traffic:

- a descriptor accepted on edge 0 gives its first copy with ``copy_valid`` high in cycle 7 at the latest
  (the cycle that starts at edge 7);
- a decrement accepted on edge 0 that brings a count to 0 gives ``free_valid`` high with its pointer in
  cycle 5 at the latest.

Clocks and resets
-----------------

The two clocks are asynchronous. Each reset is asynchronous at the pin and is synchronized inside the
block. The minimum length of each reset is 16 cycles of ``apb_clk`` (160 ns), which covers the
synchronizers of both domains and the clearing of the APB request handshake.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``core_rst_n`` low
     - ``desc_ready``, ``dec_ready``, ``copy_valid`` and ``free_valid`` are 0 from the second edge of
       ``core_clk`` after the fall until four edges after the rise. ``desc_ready`` returns to 1 in the
       cycle that starts at the fourth ``core_clk`` edge after the rise and ``dec_ready`` one cycle later
       (an edge later when the rise is close to an edge). Class queues, walks, pending copies, set and
       decrement operations and the free FIFO are discarded, credits and limits are 0 and error
       counters are 0. List and count memories keep their contents, so the counts are stale. Credit
       returns while the core is in reset are ignored. An access to core state in flight at the reset
       ends with ``PSLVERR``. It may have taken effect before the reset and is never performed after it.
       The APB side treats the core as in reset until the fourth ``apb_clk`` edge after the rise (30 to
       40 ns), and an access to core state that the APB side takes before that edge ends with ``PSLVERR``
       and is not performed. The APB side takes an access at the end of its setup phase, or at the end of
       an APB reset that holds it.
   * - ``apb_rst_n`` low
     - ``apb_pready`` is 0 until four ``apb_clk`` edges after the rise. Index and staging registers are 0.
       An access to core state in flight is abandoned. It may have taken effect before the reset and is
       never performed after it. Traffic goes on unchanged.
   * - both
     - both of the above

A core reset alone loses the decrements and freed pointers in flight and leaves the counts stale, so it
must be applied together with the resets of every holder of this slice's segment pointers: the buffer
manager, the descriptor source, the egress queue manager and the egress scheduler. None of them may
leave reset before all have been cleared. After such a reset software writes the limits again.

APB registers
-------------

Accesses to the APB-domain registers (``ID``, ``CONFIG``, the index and staging registers) complete with
no wait state. All others reach core state through a clock-domain crossing and complete after the core
acknowledges, in about 8 cycles of ``apb_clk``. An access to an unmapped address ends with ``PSLVERR``
and read data 0. A write to ``ID`` or ``CONFIG`` is ignored and ends without ``PSLVERR``, and so is a
write to ``STATUS`` or ``QUEUE_CREDIT`` while the core is not in reset. Reserved bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - offset
     - name
     - access
     - function
   * - 0x000
     - ``ID``
     - RO
     - 0x5250_4C01
   * - 0x004
     - ``CONFIG``
     - RO
     - [6:0] ``CREDIT_QUEUES``
   * - 0x008
     - ``STATUS``
     - RO
     - [0] ``DRAINED``: 1 when every walk that started before the last head-entry write (an entry write
       with ``is_head`` 1) has ended. 1 after reset.
   * - 0x010
     - ``ENTRY_INDEX``
     - RW
     - [8:0] entry written by the next commit; incremented by 1 after each commit
   * - 0x014
     - ``ENTRY_DATA0``
     - RW
     - entry bits 31:0 (staging)
   * - 0x018
     - ``ENTRY_DATA1``
     - RW
     - entry bits 63:32 (staging). A write commits ``{ENTRY_DATA1, ENTRY_DATA0}`` to entry
       ``ENTRY_INDEX`` in one memory cycle. A commit that ends with ``PSLVERR`` leaves ``ENTRY_INDEX``
       unchanged and the written word in ``ENTRY_DATA1``.
   * - 0x020
     - ``COPY_INDEX``
     - RW
     - [8:0] record word (record index divided by 2) written by the next commit; incremented by 1 after
       each commit
   * - 0x024, 0x028, 0x02C
     - ``COPY_DATA0`` to ``COPY_DATA2``
     - RW
     - word bits 31:0, 63:32 and 95:64 (staging)
   * - 0x030
     - ``COPY_DATA3``
     - RW
     - word bits 127:96 (staging). A write commits the whole word, two records, to word
       ``COPY_INDEX``. A commit that ends with ``PSLVERR`` leaves ``COPY_INDEX`` unchanged and the
       written word in ``COPY_DATA3``.
   * - 0x040
     - ``QUEUE_INDEX``
     - RW
     - [6:0] queue addressed by ``QUEUE_LIMIT`` and ``QUEUE_CREDIT``
   * - 0x044
     - ``QUEUE_LIMIT``
     - RW
     - [23:0] limit of queue ``QUEUE_INDEX``. A write below 63, or to a queue at or above
       ``CREDIT_QUEUES``, ends with ``PSLVERR`` and changes nothing. Reads 0 for such a queue.
   * - 0x048
     - ``QUEUE_CREDIT``
     - RO
     - credit of queue ``QUEUE_INDEX``, a signed 25-bit value sign-extended to 32 bits. Reads 0 for a
       queue at or above ``CREDIT_QUEUES``.
   * - 0x080
     - ``ERR_DESC``
     - RW
     - descriptors with a segment count of 0
   * - 0x084
     - ``ERR_HEAD``
     - RW
     - walks whose list ID names no head entry or whose copy total is 0
   * - 0x088
     - ``ERR_LIST_LONG``
     - RW
     - walks ended by their total before the end of the list
   * - 0x08C
     - ``ERR_LIST_SHORT``
     - RW
     - walks that reached the end of the list before their total
   * - 0x090
     - ``ERR_QUEUE_RANGE``
     - RW
     - copies dropped for a queue at or above ``CREDIT_QUEUES``
   * - 0x094
     - ``ERR_COUNT_ZERO``
     - RW
     - decrements of a zero count
   * - 0x098
     - ``ERR_CREDIT``
     - RW
     - credit returns beyond the limit or to a queue at or above ``CREDIT_QUEUES``

Error counters are 16 bits wide, stop at 0xFFFF and are cleared by a write of any value. The write
clears the counter in the core cycle in which a read crossing at the same time would sample it. The
counter's event in that cycle depends on the release:

.. list-table:: Error counter after a clearing write
   :header-rows: 1

   * - in the clearing cycle
     - releases 1.0 to 1.2
     - release 1.2.1
   * - no event
     - 0
     - 0
   * - an event of the same counter
     - 0, the event is lost
     - 1, the event counts after the clear
   * - a core reset, with or without an event
     - 0
     - 0

The change applies to all seven counters, ``ERR_DESC`` to ``ERR_CREDIT``, and to bit 0 alone: a
counter at 0xFFFF that is cleared in the cycle of an event also reads 1.

List edits
~~~~~~~~~~

Lists are edited make-before-break. New entries and records are written to unused locations, and one
head-entry write then switches the list, because the head entry holds the first interface, the copy
total and the link to the rest. A walk reads each location once, when it visits it, so a walk that
started before a head-entry write may see old or new entries and records wherever they were rewritten,
and the counts stay exact because of the walk-end rules above. Software reuses the old locations only
after ``STATUS.DRAINED`` reads 1. Software that deletes a list by clearing ``is_head`` in its head entry
makes a head-entry write afterwards (of an unchanged head entry, for example) before it waits for
``DRAINED``. A list write takes the memory for one cycle and delays the walker by that cycle.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - debit, credit return and limit write on one queue in one cycle
     - all take effect; saturation at the new limit applies to the sum
   * - set or correction and a decrement on one count in one cycle
     - the set or correction first
   * - two decrements of one count in successive cycles
     - both take effect in order
   * - decrement of a count of 0
     - no change, nothing freed, ``ERR_COUNT_ZERO`` counts one
   * - APB list write to an entry or record that a walk is reading
     - the walk sees either the old or the new contents of that location
   * - error counter event and a clearing write in one cycle
     - the counter reads 0 and the event is lost in releases 1.0 to 1.2, and the counter reads 1 in
       release 1.2.1
   * - error counter event, a clearing write and a core reset in one cycle
     - the counter reads 0
   * - several classes with a copy ready
     - order between classes is free; within a class, list order
   * - several pointers reach 0 in one cycle
     - all are freed, in a free order
   * - APB access to core state during a core reset
     - ``PSLVERR``, performed only if it reached the core before the reset

Derivative ``perham_repl_b8``
-----------------------------

``perham_repl_b8`` has the ports of ``perham_repl`` exactly, with the same formats, registers and
rules. It differs in four ways that can be seen at the ports.

- One-copy descriptors offered in every cycle are taken in at least 99.9% of cycles, and their
  decrements too, at random and at aligned buffer heads (the ``stress`` run). The other rates are those
  of ``perham_repl``.
- The error counters behave as in release 1.2.1: an event in the cycle of the clearing write counts
  after the clear, and a core reset wins over both (table "Error counter after a clearing write").
- The first list level reads up to three walks of a class ahead, so a class held by credit holds one or
  two descriptors more than the table in "Descriptors and walks" gives.
- The counts are kept in eight banks of two counts a word, which changes which decrements meet in a
  bank and so how long ``dec_ready`` stays high under pressure on one bank.

.. list-table:: Descriptors held by a class stalled on credit
   :header-rows: 1

   * - list of the held class
     - descriptors offered
     - ``perham_repl``
     - ``perham_repl_b8``
   * - one entry, one record
     - in every second cycle
     - 9
     - 10
   * - one entry, one record
     - in every cycle
     - 10
     - 12
   * - eight entries, one record each
     - in every second cycle
     - 6
     - 6
   * - one entry, one record
     - one, then in every cycle while a class 0 walk of 40 copies holds the second level
     - 11
     - 12

Verification that aims at one bank needs the bank of a pointer ``p``. With ``g = p[11:4]``, the word
address is ``g`` in both blocks, and the bank and lane are:

.. list-table::
   :header-rows: 1

   * - block
     - bank
     - lane
   * - ``perham_repl``
     - ``p[3:2] ^ g[1:0] ^ g[3:2] ^ g[5:4] ^ g[7:6]``
     - ``p[1:0]``
   * - ``perham_repl_b8``
     - ``p[3:1] ^ g[2:0] ^ g[5:3] ^ {0, g[7:6]}``
     - ``p[0]``

Each bank queue of ``perham_repl_b8`` holds 12 operations, of which 5 may be sets or corrections.
``dec_ready`` and the set and correction readies fall while any bank could not take a decrement and a
range operation in each cycle until they are next updated. The latency limits are those of
``perham_repl`` (7 cycles to the first copy, 5 to a freed pointer).

Release 1.4 of ``perham_repl_b8`` gates the clock of each of its twelve SRAMs by the SRAM's accesses.
Nothing at the ports changes: the formats, registers, rates, latencies (6 and 5 cycles in the
``latency`` run) and held-descriptor counts above are release 1.3's, and the bench passes unchanged.
Only the power at the workload changes, from 59.1 to 36.1 mW at TT (estimate on typical-only SRAM
views), because the kit's SRAM view charges the full clock energy on every edge of a macro's clock, and
the gates stop that clock in the cycles in which the macro is not accessed.

Release 1.5 of ``perham_repl_b8`` adds a 1.0 GHz grade: ``core_clk`` may run at 1.000 ns as well as at
1.1198 ns, from the same layout, with ``apb_clk`` at 100 MHz and every port budget unchanged in ps.
Nothing else at the ports changes: formats, registers, rates and held-descriptor counts are release
1.4's, and the latencies stay 6 cycles to the first copy and 5 to a freed pointer in the ``latency``
run (limits 7 and 5), so in time they shrink with the period. The RTL is release 1.4's.

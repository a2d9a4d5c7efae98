r24: the derivative at 1.000 ns, first layout, on release 1.4's RTL
===================================================================

Release 1.5 signs off ``perham_repl_b8`` at 893 MHz and at 1.0 GHz from one layout built at a core
period of 1.000 ns (``doc/plan.rst``, Speed grade). The plan's closure order runs the flow first at
1.000 ns on release 1.4's RTL and reads the paths by class. This is that run and, since it closed,
the release's only layout attempt.

The lock was copied (the new file ``signoff/perham_repl_b8_1g.limits.toml``) and ``signoff lock``
passed in the working tree (14 of 14 locked files equal). The testbench is locked for this release.

What ran, in the working tree at the content of commit ``15e7385`` for every file that the flow and
the sign-off read (the pending rows came later, in ``850ff5b``):

- ``make b8-grt`` and ``make b8-final`` with ``NUM_CORES=8``: synthesis at 1000 ps through the routed
  ECO and the GDS, 1 min 44 s to global routing and 1 min 12 s from there to the final layout;
- ``make b8-signoff``, which built the views and ran both sign-offs, ``signoff/perham_repl_b8.toml``
  (893 MHz) and ``signoff/perham_repl_b8_1g.toml`` (1.0 GHz), and the own checks on the layout, in 39
  minutes;
- ``make b8-class-paths`` at ``3_place``, ``5_1_grt`` and ``6_final``, ``make b8-gate-paths`` and
  ``make b8-bank-paths`` at ``6_final``;
- ``make final`` for release 1.2 at the head: its final DEF equals release 1.4's record r22's byte for
  byte, so the constraints' default period leaves the base where it was.

For the "before" column, ``make b8-class-paths CLASS_STAGE=6_final`` ran on copies of release 1.4's
final database (r23), once with its own constraints and once with the period, both crossing bounds
and the reset bound of those constraints set to 1000.0 ps in the copy (the only edit), so that
release 1.4's layout is timed at 1.000 ns by the same timer.

Class slacks
------------

The flow's timer at SS, setup, in ps (worst, and endpoints under 0):

.. list-table::
   :header-rows: 1

   * - class
     - 1.4 layout at 1119.8
     - 1.4 layout at 1000
     - r24 placed
     - r24 global route
     - r24 final
   * - credit ledger, into ``outstanding_stored``
     - +25.5
     - -94.3 (789)
     - +67.1
     - +19.7
     - +34.5
   * - credit test into ``head_credit``
     - +28.0
     - -91.8 (32)
     - +65.2
     - +11.5
     - +15.0
   * - hand-off from ``iface_rd``
     - +40.6
     - -79.2 (283)
     - +71.0
     - +17.6
     - +23.7
   * - level 1 hop into ``ready_q``
     - +53.3
     - -66.5 (1)
     - +85.8
     - +41.4
     - +54.8
   * - level 1 hop into the entry macro address
     - +57.3
     - -62.5 (16)
     - +83.0
     - +21.2
     - +49.8
   * - bank queues, count and pointers
     - +38.3
     - -81.5 (50)
     - +71.1
     - +21.7
     - +36.5
   * - ``range_room_q``
     - +96.0
     - -23.8 (1)
     - +97.6
     - +40.1
     - +74.0
   * - flop-group clock gates of the count banks
     - +71.0
     - -48.8 (9)
     - +163.9
     - +37.9
     - +51.5
   * - emitter ``out_data``, ``corr_head`` from ``rd_ptr``
     - +83.5
     - -36.3 (41)
     - +90.9
     - +37.3
     - +65.6
   * - copy macro 0 read data into the pending FIFO, ``dropped``
     - +97.2
     - -22.6 (14)
     - +74.6
     - +34.8
     - +48.3
   * - freed-pointer merge into ``free_ptr``
     - +94.2
     - -25.6 (8)
     - +115.1
     - +37.5
     - +42.0
   * - crossing bound, ``apb_clk`` to ``core_clk``
     - +76.7
     - -43.1 (16)
     - +92.2
     - +35.2
     - +54.0
   * - SRAM clock gate enables
     - +114.8
     - -5.0 (1)
     - +230.8
     - +109.5
     - +160.5
   * - whole block, ``core_clk``
     - +25.5
     - -94.3 (1,325)
     - +55.2
     - +11.5
     - +15.0

The final report of ``make b8-class-paths`` (``6_final``)::

    stage 6_final, core_clk period 1000.0 ps, slow corner setup, slack in ps
    class                                                   worst     <0    <50  cells  slvt  endpoint
    credit ledger, into outstanding_stored                   34.5      0     60     32     6  u_credit_ledger.g_queue[37
    credit ledger, credit test into head_credit              15.0      0     32     15     9  u_copy_emitter.head_credit
    credit ledger, any other ledger register                 32.2      0     65      7     1  u_credit_ledger.return_que
    level 1 to level 2 hand-off from iface_rd                23.7      0     21     36    13  u_copy_walker.u_copy_mem1.
    level 1 hop, entry read data to ready_q                  54.8      0      0     28    14  u_class_queues.ready_q$_SD
    level 1 hop, into the entry macro address                49.8      0      1     33     3  u_entry_walker.u_entry_mem
    bank queues, count and pointers                          36.5      0      3     30     2  u_refcount.u_bank6.queue_c
    bank queues, range_room_q                                74.0      0      0     33     6  u_refcount.range_room_q$_S
    flop-group clock gates of the count banks                51.5      0      0     27     9  u_refcount.u_bank7.g_queue
    emitter out_data and corr_head from rd_ptr               65.6      0      0     32     8  u_copy_emitter.out_data[11
    copy macro 0 read data to pending FIFO and dropped       48.3      0      1     29     1  u_copy_walker.dropped[0][1
    freed-pointer merge into free_ptr                        42.0      0      6     11     3  u_refcount.free_ptr[9]$_DF
    crossing bound, core_clk to apb_clk                     312.0      0      0      8     0  u_apb_bridge.req_wide[111]
    crossing bound, apb_clk to core_clk                      54.0      0      0     26     4  u_apb_regs.ack_rdata[15]$_
    SRAM clock gate enables                                 160.5      0      0     22     0  u_refcount.u_count_bank3.u
    whole block, core_clk                                    15.0      0    138     15     9  u_copy_emitter.head_credit
    whole block, apb_clk                                    312.0      0      0      8     0  u_apb_bridge.req_wide[111]

No class stayed short, so no change of logic depth was made and the RTL is release 1.4's. Every
class closed by synthesis at the period and the flow's Vt and size repair. The cells and SLVT cells
on each worst path show the repair's share; the design holds 1,400 SLVT cells (2.51%) against 2,180
(3.89%) in release 1.4, since the netlist synthesized at 1000 ps needed fewer late swaps.

Global routing, cells and area
------------------------------

.. list-table:: Global-routing overflow by layer (tracks) and cells
   :header-rows: 1

   * - figure
     - release 1.4 (r22)
     - r24
   * - overflow M2, M4, M6, total
     - 2, 7, 212, 221
     - 0, 5, 120, 125
   * - instances without taps and filler at global route, final
     - 55,799, 56,045
     - 55,371, 55,729
   * - cell area at global route, final (um2)
     - 9,554.4, 9,568.7
     - 9,491.1, 9,511.7
   * - hold buffers and cells at the final stage
     - 1,859 (135.3 um2)
     - 1,810 (130.2 um2)
   * - SLVT share
     - 3.89%
     - 2.51%
   * - starting utilization, plan's basis
     - 55.54%
     - 55.65%

Detailed routing resolved the overflow with 0 violations (sign-off ``routing`` and ``drc`` pass).

The SRAM clock gates and the count banks at 1.000 ns
------------------------------------------------------

``make b8-gate-paths GATE_STAGE=6_final``::

    stage 6_final: SRAM clock gates, slack at the enable (setup slow, hold fast), late clock arrival at the gate and at the macro (slow), slew at the macro clock pin (slow), in ps
    macro                                gate                                            setup     hold  at gate   at pin     slew
    u_copy_walker.u_copy_mem0.u_ram      u_copy_walker.u_copy_mem0.u_gate.u_icg          361.6    135.2   202.85   277.41     43.3
    u_copy_walker.u_copy_mem1.u_ram      u_copy_walker.u_copy_mem1.u_gate.u_icg          364.7    125.6   198.25   275.05     43.2
    u_entry_walker.u_entry_mem0.u_ram    u_entry_walker.u_entry_mem0.u_gate.u_icg        428.6    111.5   207.08   283.02     43.7
    u_entry_walker.u_entry_mem1.u_ram    u_entry_walker.u_entry_mem1.u_gate.u_icg        428.6    111.5   207.12   283.40     43.5
    u_refcount.u_count_bank0.u_ram       u_refcount.u_count_bank0.u_gate.u_icg           213.1    112.5   200.04   283.52     43.4
    u_refcount.u_count_bank1.u_ram       u_refcount.u_count_bank1.u_gate.u_icg           215.9    101.7   200.14   282.61     43.3
    u_refcount.u_count_bank2.u_ram       u_refcount.u_count_bank2.u_gate.u_icg           212.5    133.6   204.02   284.21     44.0
    u_refcount.u_count_bank3.u_ram       u_refcount.u_count_bank3.u_gate.u_icg           160.5    131.4   204.10   285.08     44.3
    u_refcount.u_count_bank4.u_ram       u_refcount.u_count_bank4.u_gate.u_icg           163.6    109.2   200.79   283.98     43.3
    u_refcount.u_count_bank5.u_ram       u_refcount.u_count_bank5.u_gate.u_icg           231.9     91.4   247.53   326.65     44.1
    u_refcount.u_count_bank6.u_ram       u_refcount.u_count_bank6.u_gate.u_icg           207.2    116.3   200.39   275.78     43.9
    u_refcount.u_count_bank7.u_ram       u_refcount.u_count_bank7.u_gate.u_icg           233.6    102.3   197.88   275.79     43.3

Count bank 5's gate joined the tree one buffer higher than the others, so its macro's clock arrives
43 ps after the register mean (330.1 ps at SS in the insertion check, against 350); its enable keeps
+231.9 ps.

``make b8-bank-paths BANK_STAGE=6_final``::

    stage 6_final, worst setup slack 15.0 ps at u_copy_emitter.head_credit[1][1]$_DFF_P_/D
    read data to the lane update                179.8 ps  u_refcount.u_bank5.hold_data[15]$_DFF_P_/D
    read data to anywhere                        70.1 ps  u_refcount.u_bank5.free_mask[2][0]$_DFFE_PP_/D
    anywhere to the write data                  606.8 ps  u_refcount.u_count_bank5.u_ram/wd_in[3]
    anywhere to address and enables              33.1 ps  u_refcount.u_count_bank5.u_ram/addr_in[5]
    decrement bank select                        99.8 ps  u_refcount.dec_ready_q$_SDFF_PP0_/D
    free merge from the bank free stages         60.5 ps  u_refcount.u_bank0.free_count[2]$_SDFF_PP0_/D
    free merge from the merge state              83.5 ps  u_refcount.u_bank4.free_count[2]$_SDFF_PP0_/D
    take signal into the bank free stages        52.9 ps  u_refcount.u_bank3.free_mask[0][1]$_DFFE_PP_/D

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
   * - ``perham_repl_b8`` (893 MHz)
     - SIGNOFF FAIL on ``record`` alone (setup, synthesized cells and wire length moved from release
       1.4's recorded figures, which r25 records anew); 29 passed
   * - ``perham_repl_b8_1g`` (1.0 GHz)
     - SIGNOFF FAIL: bench, coverage, mutants, gatesim (the locked bench at exactly 1.000 ns, below)
       and record (no rows yet); 25 passed

Excerpts, 893 MHz::

    PASS  slack        42 of 42 items passed, 282 s
    PASS  gatesim      24 of 24 items passed, 817 s
    PASS  mutants      2 of 2 items passed, 820 s
    PASS  power        4 of 4 items passed, 1007 s
    PASS  ir           2 of 2 items passed, 1104 s
    PASS  goals        11 of 11 items passed, 0 s
    figures: ... cell_area_um2=9511.7 ... power_mw=36.169 period_ns=1.1198 setup_slack_ns=0.14346 hold_slack_ns=0.0102 ...

Excerpts, 1.0 GHz::

    FAIL  bench        15 of 16 items passed, 175 s
            fail run/test=registers: BENCH FAIL registers cycle 6553 (6552718): bench: apb_clk never reached the phase of the clear sweep
    PASS  slack        42 of 42 items passed, 252 s
    FAIL  gatesim      18 of 24 items passed, 599 s
            fail synth/test=core_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL core_reset cycle 4547 (4547000): handshake open during core reset: desc_ready=1 ...
            fail synth/test=registers: fails from seed1, seed2, seed3, ones: ...
            fail synth/test=both_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL both_reset cycle 9564 (9564000): handshake open during core reset: desc_ready=1 ...
            (the same three on the final netlist)
    PASS  power        4 of 4 items passed, 729 s
    PASS  ir           2 of 2 items passed, 809 s
    PASS  goals        11 of 11 items passed, 0 s
    figures: ... power_mw=36.85 period_ns=1 setup_slack_ns=0.023663 hold_slack_ns=0.0102 ...

Coverage and the mutant check at 1.0 GHz stopped because the ``registers`` run fails with no mutant
on. The same runs were made by hand with the sign-off's own builds of the RTL bench and of both
netlists at 0.998 and 1.002 ns (seed 1): ``core_reset`` and ``both_reset`` pass on both netlists, and
``registers`` stops on the RTL and on both netlists with the bench's own "the clear sweep of ERR_DESC
does not reach across the clearing cycle", as the step of its sweep is then 20 ps an APB period. At
1.1198 ns, in the 893 MHz sign-off, every run passes on the RTL and both netlists. The items are listed
under ``perham_repl_b8_1g`` in ``signoff/pending`` (R37).

Own checks on the layout (``make b8-signoff``)::

    RULES PASS
    INSERTION SS core_clk sinks 13184 max 330.1 min 264.8 mean 287.2 ps limit 350.0 over 0 PASS
    INSERTION TT core_clk sinks 13184 max 241.7 min 197.0 mean 213.5 ps limit 350.0 over 0 PASS
    INSERTION FF core_clk sinks 13184 max 191.7 min 158.0 mean 172.2 ps limit 350.0 over 0 PASS
    SLVT_SHARE 2.51% limit 35.00% PASS
    SCAN_SHIFT chains 8 structural_faults 0 simulated_faults 0 PASS
    XPROP PASS
    VIEWS 0 faults PASS
    SPARES 88 groups of 88 planned, 968 cells, farthest logic cell from a group 18.60 um (limit 20 um): PASS
    PINS 374 signal pins against 374 of build/flow/final/perham_repl.def: PASS

The floorplan check gave 55.65% starting utilization on the plan's basis.

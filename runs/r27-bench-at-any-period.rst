r27: the bench at any core period, and the derivative's freed-pointer output mended
====================================================================================

Release 1.5.1 changes the testbench so that it sets every clock phase and reset release that a case
depends on, at any core period (``doc/plan.rst``, "Release 1.5.1: a testbench independent of the
core period"). This record gives the bench change, the fault that its first runs found in the
derivative's freed-pointer output stage, the mended RTL's new layout, and the runs at five periods.
Everything ran in the working tree at the content of the commits named below; the build folder held
release 1.5's layouts (digests equal to r26's) before the derivative was built again.

Lock
----

The lock now holds the macro models and the three limits files; the bench and both bench patches are
the project's again. ``signoff lock`` passed in the working tree (6 of 6 locked files equal).

Cause and fix in the bench
--------------------------

Release 1.5's bench let its APB clock run free from a fixed start and waited, in the clear sweep, for
its edge to drift into a phase window of the core clock, by 10 ns modulo the core period at each APB
edge: at exactly 1.000 ns that step is 0 and the sweep never started (r24, r25, r26). Its sweep
windows were fixed in core cycles for 1.1198 ns, and its 160 ns resets from APB-aligned starts fell
on core edges at 1.000 ns. The new bench (commit ``2159b4a``) places the sweep's APB edge at 0.4 of the
core period after a core edge, moves the windows with the core edges that the request's two APB
periods span, releases a core reset a quarter period after a core edge, an APB reset 2.5 ns after an
APB edge and both resets away from the edges of both clocks, and adds a case of core resets released
on a core edge by the clock's own process. Old and new windows:

.. list-table::
   :header-rows: 1

   * - window
     - release 1.5
     - 1.1198 ns
     - 1.000, 0.998, 1.002 ns
     - 1.25 ns
   * - ``ERR_CREDIT`` sweep leads
     - 12 to 24
     - 12 to 24 (span 18)
     - 14 to 26 (span 20)
     - 10 to 22 (span 16)
   * - clearing window of every counter
     - 13 to 22
     - 13 to 22
     - 15 to 24
     - 11 to 20

The clearing leads that the ``registers`` run printed on the derivative's RTL, from ``make
bench-periods`` (the logs of each period)::

    1.1198 ns: ERR_CREDIT 18, ERR_DESC 20, ERR_HEAD 18, ERR_LIST_LONG 15, ERR_LIST_SHORT 15, ERR_QUEUE_RANGE 15, ERR_COUNT_ZERO 16
    1.000 ns: ERR_CREDIT 20, ERR_DESC 22, ERR_HEAD 20, ERR_LIST_LONG 17, ERR_LIST_SHORT 17, ERR_QUEUE_RANGE 17, ERR_COUNT_ZERO 18
    1.25 ns: ERR_CREDIT 16, ERR_DESC 18, ERR_HEAD 16, ERR_LIST_LONG 13, ERR_LIST_SHORT 13, ERR_QUEUE_RANGE 13, ERR_COUNT_ZERO 14

At 1.1198 ns they equal release 1.5's sign-off logs (``ERR_DESC`` 20, ``ERR_CREDIT`` 18); at 1.000
ns each moved by two edges (``ERR_DESC`` 22), and at 0.998 and 1.002 ns they equal 1.000 ns's. The
on-edge part of ``core_reset`` printed, on the RTL and both netlists alike (1.000 ns)::

    core reset released between edges: desc_ready opens 3 and dec_ready 4 edges after the first edge after it
    core reset released on edge 19316: taken on edge 19316
    core reset released on edge 19489: taken on edge 19489
    core reset released on edge 19667: taken on edge 19667
    core reset released on edge 19851: taken on edge 19851

Both simulators took every on-edge release on its edge (Verilator on the RTL at 1.1198, 1.000, 1.002
and 1.25 ns too); the later outcome, which the check also accepts, was not seen, so that branch of
the check has not met a real case.

The fault that the new bench found
----------------------------------

The first ``make bench-periods`` on release 1.5's derivative (its RTL and both netlists of r26,
digests equal) passed 300 of 303 runs. The three failures::

    fail b8_final   1.002   latency       rc=1    3.98 s  BENCH FAIL latency: 1 failures
    fail b8_rtl     1.002   latency       rc=1    1.11 s  BENCH FAIL latency: 1 failures
    fail b8_synth   1.002   latency       rc=1    4.21 s  BENCH FAIL latency: 1 failures
    BENCH FAIL latency cycle 1915 (1918329): pointer 2625 freed 6 cycles after its last decrement (limit 5)

A trace of the RTL run showed three pointers of count bank 2 (2623, 2624, 2625), each at its last
decrement in edges 1906, 1907 and 1908, leaving the bank's free stage at edges 1910, 1912 and 1913.
The third reached the merge in the cycle in which the second was taken, with the FIFO empty; the
output register loaded only when empty, so the third went into the FIFO, ``free_valid`` was low for
one cycle with ``free_ready`` high, and the pointer left at edge 1915. The base and release 1.2.1 have
the same output stage: ``make bench-periods BENCH_PERIODS= BENCH_BASE_PERIODS=1.000`` failed their
``latency`` runs on the RTL and both netlists (pointers 2975 and 2976, 6 cycles) and passed the other
72 runs. At 1.1198 ns, their sign-off period, every run passes; the row ``free_pointer_output_bubble``
lists it.

The derivative's fix (commit ``cfcf6f9``, ``b8/rtl.patch``): the register loads the FIFO's head, or
with the FIFO empty the merge's pointer, whenever it is taken or empty; with ``free_ready`` high and
low the next state is prepared apart and ``free_ready`` selects, as before; no register is added, and
the assertion ``no_output_bubble`` holds the rule. The ``latency`` run then passed at every period
(worst freed-pointer latency 4 cycles at 1.1198, 1.000, 0.998 and 1.25 ns, 5 at 1.002 ns; first copy 6).

The new layout
--------------

``make b8-views NUM_CORES=8`` built the derivative again with the unchanged flow at 1000 ps: synthesis
to the views in 5 min 1 s. The synthesized netlist and the final DEF differ from release 1.5's
(``signoff/layout_digests.txt``); the base's and release 1.2.1's final DEFs are untouched. Global
routing left 168 tracks of overflow (1 on M2, 10 on M4, 157 on M6; release 1.5: 125), and detailed
routing and the routed ECO ended with 0 violations. The flow's timer after the final stage: setup
+13.8 ps, hold +11.2 ps (slow and fast corners). ``signoff run signoff/perham_repl_b8_1g.toml --only
slack`` on it::

    PASS  slack        42 of 42 items passed, 331 s
    figures: period_ns=1 setup_slack_ns=0.022896 hold_slack_ns=0.011028

``make b8-class-paths CLASS_STAGE=6_final`` (slack in ps at 1.000 ns, slow corner)::

    class                                                   worst 
    credit ledger, into outstanding_stored                   28.7 
    credit ledger, credit test into head_credit              13.8 
    credit ledger, any other ledger register                 18.2 
    level 1 to level 2 hand-off from iface_rd                18.4 
    level 1 hop, entry read data to ready_q                  50.2 
    level 1 hop, into the entry macro address                61.7 
    bank queues, count and pointers                          32.5 
    bank queues, range_room_q                                45.3 
    flop-group clock gates of the count banks                56.5 
    emitter out_data and corr_head from rd_ptr               68.1 
    copy macro 0 read data to pending FIFO and dropped       55.6 
    freed-pointer merge into free_ptr                        55.1 
    crossing bound, core_clk to apb_clk                     255.1 
    crossing bound, apb_clk to core_clk                      49.6 
    SRAM clock gate enables                                 161.8 
    whole block, core_clk                                    13.8 
    whole block, apb_clk                                    255.1 

The freed-pointer merge keeps +55.1 ps (release 1.5: +42.0 ps) with the changed output stage.

Planted faults and bad inputs
-----------------------------

- ``make sim-b8-idle-gates`` passed on the RTL and both netlists at 1.1198 ns (12 macros clocked, no
  edge in either window), and on a copy of the sources with ``tests/faults/b8_idle_gate_held.patch``
  applied it failed on the RTL: ``IDLE GATES FAIL: 9 of 12 macros clocked and idle, 3 clocked in an
  idle window or never`` (count bank 5 and both entry macros); the netlists, built from the clean
  RTL, passed. The sign-off's faults check plants the same patch at both grades (r28).
- ``make sim-b8-bench-bad``, each at 1.000 ns on the RTL::

      fixed_windows: registers failed as it must: BENCH FAIL registers cycle 14474 (14473900): bench: the clear sweep of ERR_DESC does not reach across the clearing cycle
      wrong_release_edge: core_reset failed as it must: BENCH FAIL core_reset cycle 19319 (19319000): handshake open during core reset: desc_ready=1 dec_ready=0 copy_valid=0 free_valid=0
      misplaced_apb_edge: registers failed as it must: BENCH FAIL registers cycle 5553 (5553000): bench: apb_clk placed 0.5000 ns after a core edge, not 0.4000 ns

  The on-edge bad bench also failed the on-edge check itself: ``core reset released on edge 19317:
  desc_ready opens after edge 19319, expected 19320 or 19321``.
- ``make test-layout-digests`` failed as it must on a copy of the base's final DEF with one placement
  moved by 54 database units, naming that DEF.
- ``make eco-cases`` with the new bench: ``clear_event`` fails on release 1.2's RTL and netlist with
  all 7 counters losing the event of the clearing cycle, and passes on the patched RTL and the 1.2.1
  netlist; release 1.2's equivalence check fails on the 1.2.1 layout, as before.
- ``make sim-b8-gate-miss`` still fails first at a level 1 wrapper's ``ce_within_clk_en``.
- From a random start (the tool row ``sim_random_start_core_reset``): ``core_reset`` fails at cycles
  4443 (seed 1) and 4871 (seed 2) on the base and the derivative, ``apb_reset`` and ``both_reset``
  pass, and the one-flop case still fails in two states.

Runs at five periods
--------------------

``make bench-periods`` with ``BENCH_JOBS=10``, after the fix and the new layout, in 3 min 5 s: 303 of
303 runs passed. One line of each run (pass or fail, build, period, case, exit status, time, last
line)::

    pass b8_final   0.998   apb_reset     rc=0    8.69 s  BENCH PASS
    pass b8_final   0.998   backpressure  rc=0   10.89 s  BENCH PASS
    pass b8_final   0.998   both_reset    rc=0    6.40 s  BENCH PASS
    pass b8_final   0.998   clear_event   rc=0    8.39 s  BENCH PASS
    pass b8_final   0.998   clear_reset   rc=0   10.27 s  BENCH PASS
    pass b8_final   0.998   core_reset    rc=0   11.18 s  BENCH PASS
    pass b8_final   0.998   credit        rc=0   18.93 s  BENCH PASS
    pass b8_final   0.998   idle_gates    rc=0    5.44 s  BENCH PASS, IDLE GATES PASS: 12 macros, no clock edge in 2 windows
    pass b8_final   0.998   latency       rc=0    3.78 s  BENCH PASS
    pass b8_final   0.998   line_rate     rc=0    8.07 s  BENCH PASS
    pass b8_final   0.998   lists         rc=0    9.09 s  BENCH PASS
    pass b8_final   0.998   preempt       rc=0    4.22 s  BENCH PASS
    pass b8_final   0.998   registers     rc=0   13.62 s  BENCH PASS
    pass b8_final   0.998   stress        rc=0    9.09 s  BENCH PASS
    pass b8_final   0.998   workload      rc=0    8.77 s  BENCH PASS
    pass b8_final   1.000   apb_reset     rc=0   11.32 s  BENCH PASS
    pass b8_final   1.000   backpressure  rc=0   13.84 s  BENCH PASS
    pass b8_final   1.000   both_reset    rc=0    6.83 s  BENCH PASS
    pass b8_final   1.000   clear_event   rc=0   10.74 s  BENCH PASS
    pass b8_final   1.000   clear_reset   rc=0   11.29 s  BENCH PASS
    pass b8_final   1.000   core_reset    rc=0    9.30 s  BENCH PASS
    pass b8_final   1.000   credit        rc=0   18.78 s  BENCH PASS
    pass b8_final   1.000   idle_gates    rc=0    6.97 s  BENCH PASS, IDLE GATES PASS: 12 macros, no clock edge in 2 windows
    pass b8_final   1.000   latency       rc=0    4.20 s  BENCH PASS
    pass b8_final   1.000   line_rate     rc=0    6.87 s  BENCH PASS
    pass b8_final   1.000   lists         rc=0    6.61 s  BENCH PASS
    pass b8_final   1.000   preempt       rc=0    4.94 s  BENCH PASS
    pass b8_final   1.000   registers     rc=0   14.84 s  BENCH PASS
    pass b8_final   1.000   stress        rc=0    8.19 s  BENCH PASS
    pass b8_final   1.000   workload      rc=0    7.62 s  BENCH PASS
    pass b8_final   1.002   apb_reset     rc=0   11.03 s  BENCH PASS
    pass b8_final   1.002   backpressure  rc=0   11.45 s  BENCH PASS
    pass b8_final   1.002   both_reset    rc=0    6.67 s  BENCH PASS
    pass b8_final   1.002   clear_event   rc=0    8.50 s  BENCH PASS
    pass b8_final   1.002   clear_reset   rc=0   11.24 s  BENCH PASS
    pass b8_final   1.002   core_reset    rc=0   10.85 s  BENCH PASS
    pass b8_final   1.002   credit        rc=0   10.34 s  BENCH PASS
    pass b8_final   1.002   idle_gates    rc=0    6.39 s  BENCH PASS, IDLE GATES PASS: 12 macros, no clock edge in 2 windows
    pass b8_final   1.002   latency       rc=0    5.14 s  BENCH PASS
    pass b8_final   1.002   line_rate     rc=0   10.14 s  BENCH PASS
    pass b8_final   1.002   lists         rc=0    8.14 s  BENCH PASS
    pass b8_final   1.002   preempt       rc=0    4.13 s  BENCH PASS
    pass b8_final   1.002   registers     rc=0   12.73 s  BENCH PASS
    pass b8_final   1.002   stress        rc=0    8.66 s  BENCH PASS
    pass b8_final   1.002   workload      rc=0    8.31 s  BENCH PASS
    pass b8_final   1.1198  apb_reset     rc=0    8.54 s  BENCH PASS
    pass b8_final   1.1198  backpressure  rc=0   12.22 s  BENCH PASS
    pass b8_final   1.1198  both_reset    rc=0    5.36 s  BENCH PASS
    pass b8_final   1.1198  clear_event   rc=0    6.87 s  BENCH PASS
    pass b8_final   1.1198  clear_reset   rc=0    8.91 s  BENCH PASS
    pass b8_final   1.1198  core_reset    rc=0    8.04 s  BENCH PASS
    pass b8_final   1.1198  credit        rc=0   16.03 s  BENCH PASS
    pass b8_final   1.1198  idle_gates    rc=0    5.02 s  BENCH PASS, IDLE GATES PASS: 12 macros, no clock edge in 2 windows
    pass b8_final   1.1198  latency       rc=0    3.60 s  BENCH PASS
    pass b8_final   1.1198  line_rate     rc=0    8.25 s  BENCH PASS
    pass b8_final   1.1198  lists         rc=0    5.54 s  BENCH PASS
    pass b8_final   1.1198  preempt       rc=0    3.83 s  BENCH PASS
    pass b8_final   1.1198  registers     rc=0   11.23 s  BENCH PASS
    pass b8_final   1.1198  stress        rc=0    5.89 s  BENCH PASS
    pass b8_final   1.1198  workload      rc=0    9.50 s  BENCH PASS
    pass b8_final   1.25    apb_reset     rc=0   10.67 s  BENCH PASS
    pass b8_final   1.25    backpressure  rc=0   14.04 s  BENCH PASS
    pass b8_final   1.25    both_reset    rc=0    5.70 s  BENCH PASS
    pass b8_final   1.25    clear_event   rc=0    6.71 s  BENCH PASS
    pass b8_final   1.25    clear_reset   rc=0    7.70 s  BENCH PASS
    pass b8_final   1.25    core_reset    rc=0    8.92 s  BENCH PASS
    pass b8_final   1.25    credit        rc=0   14.86 s  BENCH PASS
    pass b8_final   1.25    idle_gates    rc=0    7.87 s  BENCH PASS, IDLE GATES PASS: 12 macros, no clock edge in 2 windows
    pass b8_final   1.25    latency       rc=0    4.76 s  BENCH PASS
    pass b8_final   1.25    line_rate     rc=0    8.30 s  BENCH PASS
    pass b8_final   1.25    lists         rc=0    7.13 s  BENCH PASS
    pass b8_final   1.25    preempt       rc=0    4.35 s  BENCH PASS
    pass b8_final   1.25    registers     rc=0   16.43 s  BENCH PASS
    pass b8_final   1.25    stress        rc=0    9.36 s  BENCH PASS
    pass b8_final   1.25    workload      rc=0    7.64 s  BENCH PASS
    pass b8_rtl     0.998   apb_reset     rc=0    2.71 s  BENCH PASS
    pass b8_rtl     0.998   backpressure  rc=0    6.81 s  BENCH PASS
    pass b8_rtl     0.998   both_reset    rc=0    2.22 s  BENCH PASS
    pass b8_rtl     0.998   clear_event   rc=0    1.62 s  BENCH PASS
    pass b8_rtl     0.998   clear_reset   rc=0    1.99 s  BENCH PASS
    pass b8_rtl     0.998   core_reset    rc=0    2.55 s  BENCH PASS
    pass b8_rtl     0.998   credit        rc=0    3.27 s  BENCH PASS
    pass b8_rtl     0.998   idle_gates    rc=0    1.63 s  BENCH PASS, IDLE GATES PASS: 12 macros, no clock edge in 2 windows
    pass b8_rtl     0.998   latency       rc=0    1.34 s  BENCH PASS
    pass b8_rtl     0.998   line_rate     rc=0    3.79 s  BENCH PASS
    pass b8_rtl     0.998   lists         rc=0    1.89 s  BENCH PASS
    pass b8_rtl     0.998   preempt       rc=0    1.44 s  BENCH PASS
    pass b8_rtl     0.998   registers     rc=0    2.25 s  BENCH PASS
    pass b8_rtl     0.998   stress        rc=0    4.52 s  BENCH PASS
    pass b8_rtl     0.998   workload      rc=0    2.86 s  BENCH PASS
    pass b8_rtl     1.000   apb_reset     rc=0    3.29 s  BENCH PASS
    pass b8_rtl     1.000   backpressure  rc=0    5.54 s  BENCH PASS
    pass b8_rtl     1.000   both_reset    rc=0    2.41 s  BENCH PASS
    pass b8_rtl     1.000   clear_event   rc=0    1.79 s  BENCH PASS
    pass b8_rtl     1.000   clear_reset   rc=0    1.65 s  BENCH PASS
    pass b8_rtl     1.000   core_reset    rc=0    2.91 s  BENCH PASS
    pass b8_rtl     1.000   credit        rc=0    3.15 s  BENCH PASS
    pass b8_rtl     1.000   idle_gates    rc=0    1.89 s  BENCH PASS, IDLE GATES PASS: 12 macros, no clock edge in 2 windows
    pass b8_rtl     1.000   latency       rc=0    1.09 s  BENCH PASS
    pass b8_rtl     1.000   line_rate     rc=0    4.46 s  BENCH PASS
    pass b8_rtl     1.000   lists         rc=0    2.45 s  BENCH PASS
    pass b8_rtl     1.000   preempt       rc=0    1.33 s  BENCH PASS
    pass b8_rtl     1.000   registers     rc=0    3.02 s  BENCH PASS
    pass b8_rtl     1.000   stress        rc=0    3.94 s  BENCH PASS
    pass b8_rtl     1.000   workload      rc=0    3.33 s  BENCH PASS
    pass b8_rtl     1.002   apb_reset     rc=0    2.39 s  BENCH PASS
    pass b8_rtl     1.002   backpressure  rc=0    5.68 s  BENCH PASS
    pass b8_rtl     1.002   both_reset    rc=0    1.81 s  BENCH PASS
    pass b8_rtl     1.002   clear_event   rc=0    2.26 s  BENCH PASS
    pass b8_rtl     1.002   clear_reset   rc=0    2.08 s  BENCH PASS
    pass b8_rtl     1.002   core_reset    rc=0    2.51 s  BENCH PASS
    pass b8_rtl     1.002   credit        rc=0    3.10 s  BENCH PASS
    pass b8_rtl     1.002   idle_gates    rc=0    2.15 s  BENCH PASS, IDLE GATES PASS: 12 macros, no clock edge in 2 windows
    pass b8_rtl     1.002   latency       rc=0    1.12 s  BENCH PASS
    pass b8_rtl     1.002   line_rate     rc=0    4.64 s  BENCH PASS
    pass b8_rtl     1.002   lists         rc=0    1.99 s  BENCH PASS
    pass b8_rtl     1.002   preempt       rc=0    1.21 s  BENCH PASS
    pass b8_rtl     1.002   registers     rc=0    3.03 s  BENCH PASS
    pass b8_rtl     1.002   stress        rc=0    3.67 s  BENCH PASS
    pass b8_rtl     1.002   workload      rc=0    4.04 s  BENCH PASS
    pass b8_rtl     1.1198  apb_reset     rc=0    3.29 s  BENCH PASS
    pass b8_rtl     1.1198  backpressure  rc=0    5.19 s  BENCH PASS
    pass b8_rtl     1.1198  both_reset    rc=0    1.94 s  BENCH PASS
    pass b8_rtl     1.1198  clear_event   rc=0    1.75 s  BENCH PASS
    pass b8_rtl     1.1198  clear_reset   rc=0    1.35 s  BENCH PASS
    pass b8_rtl     1.1198  core_reset    rc=0    3.51 s  BENCH PASS
    pass b8_rtl     1.1198  credit        rc=0    3.45 s  BENCH PASS
    pass b8_rtl     1.1198  idle_gates    rc=0    1.77 s  BENCH PASS, IDLE GATES PASS: 12 macros, no clock edge in 2 windows
    pass b8_rtl     1.1198  latency       rc=0    1.43 s  BENCH PASS
    pass b8_rtl     1.1198  line_rate     rc=0    4.39 s  BENCH PASS
    pass b8_rtl     1.1198  lists         rc=0    2.00 s  BENCH PASS
    pass b8_rtl     1.1198  preempt       rc=0    1.32 s  BENCH PASS
    pass b8_rtl     1.1198  registers     rc=0    2.99 s  BENCH PASS
    pass b8_rtl     1.1198  stress        rc=0    3.39 s  BENCH PASS
    pass b8_rtl     1.1198  workload      rc=0    3.03 s  BENCH PASS
    pass b8_rtl     1.25    apb_reset     rc=0    2.57 s  BENCH PASS
    pass b8_rtl     1.25    backpressure  rc=0    4.54 s  BENCH PASS
    pass b8_rtl     1.25    both_reset    rc=0    1.69 s  BENCH PASS
    pass b8_rtl     1.25    clear_event   rc=0    1.14 s  BENCH PASS
    pass b8_rtl     1.25    clear_reset   rc=0    1.53 s  BENCH PASS
    pass b8_rtl     1.25    core_reset    rc=0    2.64 s  BENCH PASS
    pass b8_rtl     1.25    credit        rc=0    3.08 s  BENCH PASS
    pass b8_rtl     1.25    idle_gates    rc=0    1.18 s  BENCH PASS, IDLE GATES PASS: 12 macros, no clock edge in 2 windows
    pass b8_rtl     1.25    latency       rc=0    0.86 s  BENCH PASS
    pass b8_rtl     1.25    line_rate     rc=0    4.02 s  BENCH PASS
    pass b8_rtl     1.25    lists         rc=0    1.70 s  BENCH PASS
    pass b8_rtl     1.25    preempt       rc=0    1.11 s  BENCH PASS
    pass b8_rtl     1.25    registers     rc=0    2.43 s  BENCH PASS
    pass b8_rtl     1.25    stress        rc=0    2.93 s  BENCH PASS
    pass b8_rtl     1.25    workload      rc=0    3.52 s  BENCH PASS
    pass b8_synth   0.998   apb_reset     rc=0    8.43 s  BENCH PASS
    pass b8_synth   0.998   backpressure  rc=0   11.21 s  BENCH PASS
    pass b8_synth   0.998   both_reset    rc=0    6.20 s  BENCH PASS
    pass b8_synth   0.998   clear_event   rc=0    8.95 s  BENCH PASS
    pass b8_synth   0.998   clear_reset   rc=0    7.22 s  BENCH PASS
    pass b8_synth   0.998   core_reset    rc=0    7.90 s  BENCH PASS
    pass b8_synth   0.998   credit        rc=0   11.23 s  BENCH PASS
    pass b8_synth   0.998   idle_gates    rc=0    4.90 s  BENCH PASS, IDLE GATES PASS: 12 macros, no clock edge in 2 windows
    pass b8_synth   0.998   latency       rc=0    4.24 s  BENCH PASS
    pass b8_synth   0.998   line_rate     rc=0    6.46 s  BENCH PASS
    pass b8_synth   0.998   lists         rc=0    7.63 s  BENCH PASS
    pass b8_synth   0.998   preempt       rc=0    4.46 s  BENCH PASS
    pass b8_synth   0.998   registers     rc=0   15.20 s  BENCH PASS
    pass b8_synth   0.998   stress        rc=0    6.84 s  BENCH PASS
    pass b8_synth   0.998   workload      rc=0   10.22 s  BENCH PASS
    pass b8_synth   1.000   apb_reset     rc=0    9.27 s  BENCH PASS
    pass b8_synth   1.000   backpressure  rc=0   12.30 s  BENCH PASS
    pass b8_synth   1.000   both_reset    rc=0    7.27 s  BENCH PASS
    pass b8_synth   1.000   clear_event   rc=0    8.50 s  BENCH PASS
    pass b8_synth   1.000   clear_reset   rc=0    8.82 s  BENCH PASS
    pass b8_synth   1.000   core_reset    rc=0    9.94 s  BENCH PASS
    pass b8_synth   1.000   credit        rc=0   10.75 s  BENCH PASS
    pass b8_synth   1.000   idle_gates    rc=0    7.09 s  BENCH PASS, IDLE GATES PASS: 12 macros, no clock edge in 2 windows
    pass b8_synth   1.000   latency       rc=0    4.49 s  BENCH PASS
    pass b8_synth   1.000   line_rate     rc=0    7.47 s  BENCH PASS
    pass b8_synth   1.000   lists         rc=0    6.26 s  BENCH PASS
    pass b8_synth   1.000   preempt       rc=0    4.75 s  BENCH PASS
    pass b8_synth   1.000   registers     rc=0   18.04 s  BENCH PASS
    pass b8_synth   1.000   stress        rc=0    7.02 s  BENCH PASS
    pass b8_synth   1.000   workload      rc=0   11.15 s  BENCH PASS
    pass b8_synth   1.002   apb_reset     rc=0    7.75 s  BENCH PASS
    pass b8_synth   1.002   backpressure  rc=0    8.60 s  BENCH PASS
    pass b8_synth   1.002   both_reset    rc=0    6.33 s  BENCH PASS
    pass b8_synth   1.002   clear_event   rc=0    8.18 s  BENCH PASS
    pass b8_synth   1.002   clear_reset   rc=0    5.91 s  BENCH PASS
    pass b8_synth   1.002   core_reset    rc=0    7.60 s  BENCH PASS
    pass b8_synth   1.002   credit        rc=0   12.45 s  BENCH PASS
    pass b8_synth   1.002   idle_gates    rc=0    4.11 s  BENCH PASS, IDLE GATES PASS: 12 macros, no clock edge in 2 windows
    pass b8_synth   1.002   latency       rc=0    3.81 s  BENCH PASS
    pass b8_synth   1.002   line_rate     rc=0    6.58 s  BENCH PASS
    pass b8_synth   1.002   lists         rc=0    6.93 s  BENCH PASS
    pass b8_synth   1.002   preempt       rc=0    3.67 s  BENCH PASS
    pass b8_synth   1.002   registers     rc=0   14.99 s  BENCH PASS
    pass b8_synth   1.002   stress        rc=0    4.93 s  BENCH PASS
    pass b8_synth   1.002   workload      rc=0    6.18 s  BENCH PASS
    pass b8_synth   1.1198  apb_reset     rc=0    8.26 s  BENCH PASS
    pass b8_synth   1.1198  backpressure  rc=0    8.47 s  BENCH PASS
    pass b8_synth   1.1198  both_reset    rc=0    6.47 s  BENCH PASS
    pass b8_synth   1.1198  clear_event   rc=0    6.12 s  BENCH PASS
    pass b8_synth   1.1198  clear_reset   rc=0    6.85 s  BENCH PASS
    pass b8_synth   1.1198  core_reset    rc=0    7.71 s  BENCH PASS
    pass b8_synth   1.1198  credit        rc=0   12.62 s  BENCH PASS
    pass b8_synth   1.1198  idle_gates    rc=0    4.86 s  BENCH PASS, IDLE GATES PASS: 12 macros, no clock edge in 2 windows
    pass b8_synth   1.1198  latency       rc=0    4.42 s  BENCH PASS
    pass b8_synth   1.1198  line_rate     rc=0    6.64 s  BENCH PASS
    pass b8_synth   1.1198  lists         rc=0    7.24 s  BENCH PASS
    pass b8_synth   1.1198  preempt       rc=0    4.61 s  BENCH PASS
    pass b8_synth   1.1198  registers     rc=0   14.50 s  BENCH PASS
    pass b8_synth   1.1198  stress        rc=0    7.15 s  BENCH PASS
    pass b8_synth   1.1198  workload      rc=0    8.11 s  BENCH PASS
    pass b8_synth   1.25    apb_reset     rc=0    7.36 s  BENCH PASS
    pass b8_synth   1.25    backpressure  rc=0    9.14 s  BENCH PASS
    pass b8_synth   1.25    both_reset    rc=0    5.20 s  BENCH PASS
    pass b8_synth   1.25    clear_event   rc=0    5.54 s  BENCH PASS
    pass b8_synth   1.25    clear_reset   rc=0    8.22 s  BENCH PASS
    pass b8_synth   1.25    core_reset    rc=0    7.73 s  BENCH PASS
    pass b8_synth   1.25    credit        rc=0    8.05 s  BENCH PASS
    pass b8_synth   1.25    idle_gates    rc=0    4.32 s  BENCH PASS, IDLE GATES PASS: 12 macros, no clock edge in 2 windows
    pass b8_synth   1.25    latency       rc=0    3.36 s  BENCH PASS
    pass b8_synth   1.25    line_rate     rc=0    5.87 s  BENCH PASS
    pass b8_synth   1.25    lists         rc=0    6.16 s  BENCH PASS
    pass b8_synth   1.25    preempt       rc=0    3.72 s  BENCH PASS
    pass b8_synth   1.25    registers     rc=0   10.36 s  BENCH PASS
    pass b8_synth   1.25    stress        rc=0    4.98 s  BENCH PASS
    pass b8_synth   1.25    workload      rc=0    8.19 s  BENCH PASS
    pass base_final 1.1198  apb_reset     rc=0   12.09 s  BENCH PASS
    pass base_final 1.1198  backpressure  rc=0   14.77 s  BENCH PASS
    pass base_final 1.1198  both_reset    rc=0    5.50 s  BENCH PASS
    pass base_final 1.1198  core_reset    rc=0    7.66 s  BENCH PASS
    pass base_final 1.1198  credit        rc=0    9.56 s  BENCH PASS
    pass base_final 1.1198  latency       rc=0    3.02 s  BENCH PASS
    pass base_final 1.1198  line_rate     rc=0    6.69 s  BENCH PASS
    pass base_final 1.1198  lists         rc=0    6.26 s  BENCH PASS
    pass base_final 1.1198  preempt       rc=0    3.39 s  BENCH PASS
    pass base_final 1.1198  registers     rc=0    5.80 s  BENCH PASS
    pass base_final 1.1198  stress        rc=0    4.80 s  BENCH PASS
    pass base_final 1.1198  workload      rc=0    7.34 s  BENCH PASS
    pass base_rtl   1.1198  apb_reset     rc=0    1.59 s  BENCH PASS
    pass base_rtl   1.1198  backpressure  rc=0    1.57 s  BENCH PASS
    pass base_rtl   1.1198  both_reset    rc=0    1.43 s  BENCH PASS
    pass base_rtl   1.1198  core_reset    rc=0    1.88 s  BENCH PASS
    pass base_rtl   1.1198  credit        rc=0    2.43 s  BENCH PASS
    pass base_rtl   1.1198  latency       rc=0    0.65 s  BENCH PASS
    pass base_rtl   1.1198  line_rate     rc=0    2.25 s  BENCH PASS
    pass base_rtl   1.1198  lists         rc=0    1.18 s  BENCH PASS
    pass base_rtl   1.1198  preempt       rc=0    0.88 s  BENCH PASS
    pass base_rtl   1.1198  registers     rc=0    0.89 s  BENCH PASS
    pass base_rtl   1.1198  stress        rc=0    2.26 s  BENCH PASS
    pass base_rtl   1.1198  workload      rc=0    2.31 s  BENCH PASS
    pass base_synth 1.1198  apb_reset     rc=0    8.00 s  BENCH PASS
    pass base_synth 1.1198  backpressure  rc=0    7.98 s  BENCH PASS
    pass base_synth 1.1198  both_reset    rc=0    3.78 s  BENCH PASS
    pass base_synth 1.1198  core_reset    rc=0    5.49 s  BENCH PASS
    pass base_synth 1.1198  credit        rc=0    6.85 s  BENCH PASS
    pass base_synth 1.1198  latency       rc=0    2.01 s  BENCH PASS
    pass base_synth 1.1198  line_rate     rc=0    5.78 s  BENCH PASS
    pass base_synth 1.1198  lists         rc=0    3.61 s  BENCH PASS
    pass base_synth 1.1198  preempt       rc=0    3.58 s  BENCH PASS
    pass base_synth 1.1198  registers     rc=0    4.23 s  BENCH PASS
    pass base_synth 1.1198  stress        rc=0    4.32 s  BENCH PASS
    pass base_synth 1.1198  workload      rc=0    4.96 s  BENCH PASS
    pass eco_final  1.1198  apb_reset     rc=0    6.57 s  BENCH PASS
    pass eco_final  1.1198  backpressure  rc=0    9.11 s  BENCH PASS
    pass eco_final  1.1198  both_reset    rc=0    4.16 s  BENCH PASS
    pass eco_final  1.1198  clear_event   rc=0    4.28 s  BENCH PASS
    pass eco_final  1.1198  clear_reset   rc=0    4.14 s  BENCH PASS
    pass eco_final  1.1198  core_reset    rc=0    6.73 s  BENCH PASS
    pass eco_final  1.1198  credit        rc=0    7.36 s  BENCH PASS
    pass eco_final  1.1198  latency       rc=0    2.98 s  BENCH PASS
    pass eco_final  1.1198  line_rate     rc=0    5.86 s  BENCH PASS
    pass eco_final  1.1198  lists         rc=0    4.79 s  BENCH PASS
    pass eco_final  1.1198  preempt       rc=0    3.46 s  BENCH PASS
    pass eco_final  1.1198  registers     rc=0    7.24 s  BENCH PASS
    pass eco_final  1.1198  stress        rc=0    5.16 s  BENCH PASS
    pass eco_final  1.1198  workload      rc=0    7.86 s  BENCH PASS
    pass eco_rtl    1.1198  apb_reset     rc=0    2.37 s  BENCH PASS
    pass eco_rtl    1.1198  backpressure  rc=0    2.96 s  BENCH PASS
    pass eco_rtl    1.1198  both_reset    rc=0    1.30 s  BENCH PASS
    pass eco_rtl    1.1198  clear_event   rc=0    1.32 s  BENCH PASS
    pass eco_rtl    1.1198  clear_reset   rc=0    1.21 s  BENCH PASS
    pass eco_rtl    1.1198  core_reset    rc=0    1.53 s  BENCH PASS
    pass eco_rtl    1.1198  credit        rc=0    1.75 s  BENCH PASS
    pass eco_rtl    1.1198  latency       rc=0    0.73 s  BENCH PASS
    pass eco_rtl    1.1198  line_rate     rc=0    3.20 s  BENCH PASS
    pass eco_rtl    1.1198  lists         rc=0    1.61 s  BENCH PASS
    pass eco_rtl    1.1198  preempt       rc=0    0.83 s  BENCH PASS
    pass eco_rtl    1.1198  registers     rc=0    1.40 s  BENCH PASS
    pass eco_rtl    1.1198  stress        rc=0    2.30 s  BENCH PASS
    pass eco_rtl    1.1198  workload      rc=0    1.22 s  BENCH PASS
    pass eco_synth  1.1198  apb_reset     rc=0    7.40 s  BENCH PASS
    pass eco_synth  1.1198  backpressure  rc=0    6.54 s  BENCH PASS
    pass eco_synth  1.1198  both_reset    rc=0    4.90 s  BENCH PASS
    pass eco_synth  1.1198  clear_event   rc=0    4.49 s  BENCH PASS
    pass eco_synth  1.1198  clear_reset   rc=0    5.60 s  BENCH PASS
    pass eco_synth  1.1198  core_reset    rc=0    7.00 s  BENCH PASS
    pass eco_synth  1.1198  credit        rc=0    7.76 s  BENCH PASS
    pass eco_synth  1.1198  latency       rc=0    2.37 s  BENCH PASS
    pass eco_synth  1.1198  line_rate     rc=0    5.51 s  BENCH PASS
    pass eco_synth  1.1198  lists         rc=0    3.70 s  BENCH PASS
    pass eco_synth  1.1198  preempt       rc=0    3.21 s  BENCH PASS
    pass eco_synth  1.1198  registers     rc=0    6.65 s  BENCH PASS
    pass eco_synth  1.1198  stress        rc=0    3.75 s  BENCH PASS
    pass eco_synth  1.1198  workload      rc=0    6.39 s  BENCH PASS

Not run here: the five periods in Verilator and on netlists with timing (the runs above are under
the simulator, zero-delay on the netlists); the base and release 1.2.1 at periods other than 1.1198
ns, but for the 1.000 ns probe above; the on-edge release's later outcome, which no simulator gave.

The layout of this record was built again after r28, which found the output stage's unreachable
branch and a dirty-flag mutant that the faster output stage let survive; r28 gives the changes and
the second layout's figures.

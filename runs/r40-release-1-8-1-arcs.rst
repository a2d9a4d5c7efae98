r40: release 1.8.1, the base's timing models at free_ready
===========================================================

Release 1.8's base failed the views check at one port in record run r38 and release run r39. This run
holds the runs that found the cause, the arcs stage that removes it, the base's layout after that
stage and its first sign-off, in the working trees of commits ``1d01c88`` to ``b1da0fa``.

The failure
-----------

From r38's views check (``make check-views`` on release 1.8's base, the sign-off's parasitics)::

    VIEWS model SS free_ready setup block 305.43 model 324.39 difference +18.96 ps FAIL
    VIEWS model FF free_ready setup block 485.26 model 494.97 difference +9.71 ps FAIL
    VIEWS 2 faults FAIL

The check, run again at the start of this run on r38's layout and views, gave the same lines. The
block's worst path from ``free_ready`` at SS (model constraints, the sign-off's SS parasitics)::

    471.04 v input358/Y (BUFx2_ASAP7_75t_L)
    555.91 v hold10954/Y (HB4xp67_ASAP7_75t_L)
    598.48 v _70043_/Y (AND2x2_ASAP7_75t_L)
    634.75 v _78079_/Y (AO21x1_ASAP7_75t_L)
    662.15 ^ _78080_/Y (INVx1_ASAP7_75t_L)
    745.02 v _78081_/SN (FAx1_ASAP7_75t_L)
    799.16 ^ _78083_/CON (FAx1_ASAP7_75t_L)      53.94 from CI
    819.56 v _78083_/SN (FAx1_ASAP7_75t_L)       20.41 from CON
    860.85 v _78086_/Y (AO32x1_ASAP7_75t_L)
    972.49 v u_refcount.fifo_count[1]$_SDFF_PP0_/D
    305.43   slack (MET)

It ends at the freed-pointer FIFO's count and takes the full adder's arc from its output ``CON`` to
its output ``SN``.

Cause, shown by runs
--------------------

The same timer session with that arc disabled on every ``FAx1`` (``set_disable_timing -from CON -to
SN``) gives the block the models' figures::

    corner   block   block without the arc   model    model - block without the arc
    SS       305.43  324.51                  324.39   -0.12 ps
    FF       485.26  495.00                  494.97   -0.03 ps

Every one of the block's 374 ports was then timed at SS and FF, setup and hold at inputs and maximum
and minimum at outputs, with and without the arc: only ``free_ready``'s setup moved by more than
0.3 ps (+19.08 ps at SS, +9.74 ps at FF). The model writer leaves that arc out; the derivative's and
its second footprint's ports moved by no more than 0.3 ps at SS in the same count, which is why their
models pass.

A second model writer was tried on the same netlist, view parasitics and model constraints: the
open timer's ``write_timing_model`` at SS. It leaves the arc out as well (``free_ready`` setup
+35.81 ps against the block) and differs from the block by 8.27 to 33.33 ps at every other input
and by up to 168.25 ps at the outputs (``dec_ready`` minimum), so a change of writer does not
serve.

The fix
-------

The arcs stage (``flow/eco_arcs.tcl``, ``make base18-arcs``) runs after the ECO on the routed
database. It times every port at the slow corner with and without the arc on the layout tool's own
extraction, and for each port that moves by more than 1 ps it walks the port's combinational cone
to the registers and rebuilds the sum of each full adder there from an ``XOR2x1`` and an ``XNOR2x1``
of the adder's flavour. The adder keeps its carry where that drives a load and is removed where it
does not. The new cells are legalised with every other cell locked, and only the touched nets are
routed again. The stage stops if any cell that it did not touch moves, if a clock trunk leaves M6
and M7, or if a port still moves by more than 1 ps afterwards. From its report
(``5_6_arcs.rpt``)::

    before free_ready       max slack    46.80 ps,    65.78 ps without the arc, cost +18.97 ps
    before 1 ports move by more than 1.0 ps without the arc
    before worst slack of the block: setup 44.07 ps, hold 10.73 ps
    adder _78081_    FAx1_ASAP7_75t_L   sum from XOR2x1_ASAP7_75t_L and XNOR2x1_ASAP7_75t_L, adder carry kept for 1 loads
    adder _78083_    FAx1_ASAP7_75t_L   sum from XOR2x1_ASAP7_75t_L and XNOR2x1_ASAP7_75t_L, adder carry kept for 1 loads
    adder _78088_    FAx1_ASAP7_75t_L   sum from XOR2x1_ASAP7_75t_L and XNOR2x1_ASAP7_75t_L, adder carry kept for 1 loads
    adder _78091_    FAx1_ASAP7_75t_L   sum from XOR2x1_ASAP7_75t_L and XNOR2x1_ASAP7_75t_L, adder removed, its carry drives nothing
    4 adders changed
    nets routed again 18
    after  0 ports move by more than 1.0 ps without the arc
    after  worst slack of the block: setup 44.07 ps, hold 10.73 ps

Detailed routing of the 18 nets ended with 0 violations. The stage takes about 90 s. Eight cells were
added and one removed (53,026 instances, 7 more than release 1.8); the clock tree, the spare cells,
the pins and every other cell and its place are release 1.8's. The stage was run twice, on a copy of
the build folder and in it, and gave the same final DEF and netlist byte for byte.

Sign-off
--------

``make base-signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=8`` in the working tree of ``e8a3051`` (the
base's sign-off and its own checks; the derivative's layouts did not change): SIGNOFF PASS, 30
passed (record not applicable, as it writes), 18 minutes for the sign-off. The views check::

    VIEWS model SS free_ready setup block 336.22 model 336.09 difference -0.13 ps
    VIEWS model FF free_ready setup block 499.95 model 499.90 difference -0.05 ps
    VIEWS model SS largest difference by interface (ps, limit 5): desc 0.78, copy 0.53, credit 0.14, dec 1.04, free 0.13, apb 0.18
    VIEWS model FF largest difference by interface (ps, limit 5): desc 0.50, copy 0.51, credit 0.04, dec 0.56, free 0.32, apb 0.10
    VIEWS 0 faults PASS

Every own check passed: rules, insertion (289.0, 212.9 and 170.8 ps), SLVT share 3.12%, scan
shift through 8 chains, unknown outputs, spares (86 groups, 18.79 um) and the floorplan check
(52.69%).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.8 (r38)
     - release 1.8.1 (r40)
   * - ``free_ready`` setup at SS, block and model (model constraints)
     - +305.43 and +324.39 ps
     - +336.22 and +336.09 ps
   * - ``free_ready`` setup at FF, block and model
     - +485.26 and +494.97 ps
     - +499.95 and +499.90 ps
   * - largest model difference, SS and FF
     - 18.96 and 9.71 ps
     - 1.04 and 0.56 ps
   * - setup at SS, functional and shift
     - +51.0 and +114.8 ps
     - +51.0 and +114.8 ps
   * - hold at FF, functional and shift; at SS
     - +10.3 and +9.3 ps; +30.1 ps
     - the same
   * - clock insertion at SS, TT and FF
     - 289.0, 212.9 and 170.8 ps
     - the same
   * - cell area; wire length
     - 8,716.76 um2; 395,633 um
     - 8,717.95 um2; 395,648 um
   * - power at TT; IR drop
     - 48.7 mW; 0.94%
     - the same (estimates)
   * - mutants; coverage
     - 27 of 30; 100% and 99.767%
     - the same

Every port
----------

The views check compares named ports of each data and APB interface. The same check was run once
more with every signal port named (``--ports`` with the abstract's 372 signal pins, the sign-off's
parasitics), on the base after this run and on the derivative's two footprints as built in r38. It is
not part of ``make signoff``. Largest difference by interface, base::

    VIEWS model SS largest difference by interface (ps, limit 5): apb 67.50, copy 0.84, core 68.95, credit 0.18, dec 1.04, desc 0.78, free 1.01
    VIEWS model FF largest difference by interface (ps, limit 5): apb 45.37, copy 0.56, core 46.72, credit 0.07, dec 0.56, desc 0.50, free 0.53

Every data and APB port is within the limit. The two reset pins are not::

    VIEWS model SS apb_rst_n setup block 1121.54 model 1189.04 difference +67.50 ps FAIL
    VIEWS model SS core_rst_n setup block 1124.32 model 1193.27 difference +68.95 ps FAIL
    VIEWS model FF apb_rst_n setup block 1118.08 model 1163.45 difference +45.37 ps FAIL
    VIEWS model FF core_rst_n setup block 1119.56 model 1166.28 difference +46.72 ps FAIL

The derivative gives 64.67 and 64.80 ps at SS and 41.91 and 42.01 ps at FF, its second footprint
68.15 and 67.49 ps and 46.63 and 43.74 ps. The block bounds each raw reset by one core period from the
pin to its synchronizers without clock latency (``set_max_delay -ignore_clock_latency``). The worst
path of ``core_rst_n`` ends at the APB side's synchronizer, whose clock arrives 68.9 ps after the pin
at SS in that check, and the model's arc is more generous by 68.95 ps: the writer folds the insertion
delay into a recovery arc against the clock pin, which the latency-free bound then cannot take out.
The scan ports are not compared, because the models are written with ``scan_en`` at 0 and the shift
mode has no model. This stays listed (``views_model_reset_ports``), and the integration notes tell
the chip to take the reset pins' bound from the functional constraints.

The layout digests were written again with the base's new final DEF (``make layout-digests``, release
1.8.1), and ``runs/signoff.csv``'s base rows are this run's. Not run here: the derivative's and the
second footprint's sign-offs, which release run r41 repeats on a clean checkout with the base's.

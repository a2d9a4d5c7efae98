r38: release 1.8, record run on a clean checkout
================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit ``bcf492e`` with an empty build
folder, from 05:18 UTC, and took 124 minutes. It built release 1.2's layout and release 1.8's three layouts, compared the
layout digests, ran the five sign-offs three at a time with five cores each, wrote their figures to
``runs/signoff.csv``, and then ran the own checks and runs. A first start of this run with the
prerequisites built side by side (``make -j4``) was stopped after 35 s: the flow's synthesis and
floorplan steps of one stage then ran at once and the floorplan found no synthesized database, so
the clone's build folder was emptied and the run started again.

Layout digests, first::

    equal    build/b8/synth/perham_repl_b8.v
    equal    build/flow/final/perham_repl.def
    equal    build/base18/final/perham_repl.def
    equal    build/b8/final/perham_repl_b8.def
    equal    build/b8s/final/perham_repl_b8s.def
    LAYOUT DIGESTS PASS: 5 of 5 files equal to signoff/layout_digests.txt

Verdicts::

    SIGNOFF PASS perham_repl: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    SIGNOFF PASS perham_repl_b8: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    SIGNOFF PASS perham_repl_b8_1g: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    SIGNOFF PASS perham_repl_b8s: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    SIGNOFF PASS perham_repl_b8s_1g: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

``perham_repl`` (release 1.8 of the base), checks and items::

    placement 4 of 4, size 2 of 2, grid 7 of 7, structure 6 of 6, design 14 of 14, frozen 4 of 4,
    equiv 6 of 6, lvs 7 of 7, parasitics 3 of 3, electrical 13 of 13, slack 42 of 42, corners 11 of 11,
    crossings 8 of 8, routing 6 of 6, rtl 6 of 6, macros 11 of 11, bench 16 of 16, exceptions 3 of 3,
    clocks 16 of 16, constrained 19 of 19, sdc 21 of 21, coverage 3 of 3, power 4 of 4, gatesim 24 of
    24, ir 2 of 2, drc 3 of 3, mutants 2 of 2, goals 6 of 6, faults 2 of 2

Figures, equal to the first sign-offs of r37::

    figure                      base         b8 893 MHz   b8 1.0 GHz   b8s 893 MHz  b8s 1.0 GHz
    setup SS func / shift (ps)  +51.0/+114.8 +145.7/+198.4 +25.9/+78.6 +149.6/+188.5 +29.8/+68.7
    hold SS / FF func (ps)      +30.1/+10.3  +29.1/+10.8  +29.1/+10.8  +28.2/+10.2  +28.2/+10.2
    hold FF shift (ps)          +9.3         +10.8        +10.8        +10.2        +10.2
    workload copies / decs (%)  99.990/99.970 100/100     100/100      100/100      100/100
    stress random / aligned (%) 80.863/82.013 99.954/99.980 the same   the same     the same
    first copy, freed, burst    6, 4, 4      6, 4, 4      6, 4, 4      6, 4, 4      6, 4, 4
    cell area (um2)             8,716.8      9,596.6      9,596.6      9,583.8      9,583.8
    power TT (mW)               48.7         36.1         38.3         35.9         38.1
    IR drop VDD (%)             0.94         0.57         0.62         0.79         0.81
    mutants, control            27/30, 20/20 26/30, 20/20 26/30, 20/20 26/30, 20/20 26/30, 20/20
    coverage lines, branches    100, 99.767  100, 99.775  100, 99.775  100, 99.775  100, 99.775

The mutant survivors are those of the earlier releases: ``u_copy_walker.infl_half`` stuck at 0, the
class queues' count reset and the reset of ``apb_regs``' request synchronizer on every block, and
``u_apb_bridge.req_wide[12]`` stuck at 1 on the derivative's two footprints. The faults
``take_bypass_held`` and ``first_copy_before_set`` (base) and ``first_copy_before_set`` and
``sram_gate_enable_held`` (each derivative configuration) were caught.

``runs/signoff.csv`` now holds the rows of these five configurations from this run; the rows of
``perham_repl_eco1`` and ``perham_repl_eco2``, which are no longer signed off here, are r35's.

Own checks and runs after the sign-offs, all passing but the base's views check::

    RULES PASS (base, derivative, footprint: 0 reserved-track wires, 0 trunk segments off M6 and M7, 0 unpadded cells)
    INSERTION SS core_clk sinks 11465 max 289.0 min 260.5 mean 276.7 ps limit 350.0 over 0 PASS   (base)
    INSERTION SS core_clk sinks 13289 max 329.2 min 288.0 mean 301.1 ps limit 350.0 over 0 PASS   (derivative)
    INSERTION SS core_clk sinks 13267 max 293.5 min 243.3 mean 263.3 ps limit 350.0 over 0 PASS   (footprint)
    SLVT_SHARE 3.12%, 1.19%, 1.57% limit 35.00% PASS
    SCAN_SHIFT chains 8 structural_faults 0 simulated_faults 0 PASS (each block)
    XPROP PASS (each block)
    SPARES 86 groups, 946 cells, 18.79 um; 88 groups, 968 cells, 18.93 um; 66 groups, 726 cells, 18.06 um: PASS
    utilization 52.69%, 56.01%, 63.52% on the plan's basis: PASS
    PINS 374 signal pins against release 1.2's final DEF (derivative) and b8s/pins.csv (footprint): PASS
    NETLIST the footprint's synthesized netlist against the derivative's, 356230 lines: PASS
    SIM B8 IDLE GATES PASS, SIM B8S IDLE GATES PASS (each at 1.1198 and 1.000 ns)
    BENCH RUNS PASS: 660 of 660 runs passed (make bench-periods)
    VIEWS 0 faults PASS (derivative, footprint at both grades)
    VIEWS model SS free_ready setup block 305.43 model 324.39 difference +18.96 ps FAIL   (base)
    VIEWS model FF free_ready setup block 485.26 model 494.97 difference +9.71 ps FAIL
    VIEWS 2 faults FAIL

The bad-input tests failed as they must (the layout digests on an edited DEF, the footprint's netlist
comparison on a changed gate, its pin check on a moved pin). ``make signoff`` exited with status 2,
after 124 minutes, on the base's views check alone.

The views check. The block's worst ``free_ready`` setup path at SS (+305.43 ps) runs through the
input buffer, a hold buffer and the freed-pointer FIFO's count logic, in which the count's adder
passes from a full adder's output ``CON`` to its own output ``SN`` (the kit's ``FAx1`` has timing
arcs from ``CON`` to ``SN``). The layout tool's own timer gives +305.31 ps on the same path, so the
block's timing agrees between the two timers, and the model that its model writer made gives +324.39
ps. Every other port of the base lies within 1.04 ps. One model written by the sign-off's timer from
the same netlist, parasitics and model constraints differed by up to 168 ps on other ports and was
not used. The miss is listed as ``views_model_output_arcs``.

CI ran on another clean checkout of ``bcf492e`` beside the layouts of this run: 22 passed, 0 failed,
934 s.

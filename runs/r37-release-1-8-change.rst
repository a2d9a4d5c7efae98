r37: release 1.8, the first copy's wait, the derivative's bank queues and scan_en: runs and layouts
=====================================================================================================

Release 1.8 mends two faults of the RTL that the locked testbench's new runs show, and times
``scan_en`` in the shift mode (``doc/plan.rst``, "Release 1.8"; review rows R56 to R60). This run
holds the simulations of the change, the three layouts and their first sign-offs, in the working
trees of commits ``49ffaf8`` to ``bcf492e``.

The lock was copied. Its testbench drives all four classes in the ``workload`` run and measures the
``stress`` run over 100,000 cycles at random heads and 40,000 at aligned heads; the bench patches
apply to it unchanged.

Cause and fix
-------------

The first copy of a walk waited while any set in the set queue carried its 3-bit tag, and tags were
handed out in turn. With up to two walks of every class read ahead, more than eight sets are issued
before a walk's first copy reaches the head of its pending queue, so a later set with the same tag
held a copy whose own set had left. The copy emitter now counts, per class, the sets that have left
less the first copies that have left (``base18/rtl.patch``, and the same in ``b8/rate.patch``).

The derivative's bank queues held 10 entries, and the set and correction readies fell while the
fullest bank could not take a decrement and a range operation in each cycle. They hold 12 now.

Simulation on the RTL, at 1.1198 ns unless given (the simulator, seed 1)::

    run                        release 1.6 / 1.5.1 RTL    release 1.8 RTL
    workload, base             99.850 / 99.840 %           99.990 / 99.970 %   (seed 2: 100.000 / 99.960)
    workload, derivative       99.840 / 99.840 %           100.000 / 100.000 %
    stress, derivative 1.000   99.887 / 99.887 %           99.954 / 99.954 %
    aligned, derivative 1.000  99.953 / 99.953 %           99.980 / 99.980 %

The derivative's stress run at 1.000 ns for seeds 1 to 6 gives 99.954, 99.939, 99.955, 99.915,
99.954 and 99.959% at random heads and 99.965% to 99.998% at aligned heads. With 14 entries the same
seeds gave 99.953, 99.923, 99.941, 99.909, 99.942 and 99.970%, so the depth stays at 12. A monitor
bound into the bench for seed 4 (not committed) counted, over the whole run, 78 cycles without a copy
in which a first copy at a pending head waited for its own set, and 39 in which the range room was
low.

Every other bench run passes on the base's and the derivative's RTL. The base's stress run gives
80.863% of cycles at random heads and 82.013% at aligned heads over the new windows, the known miss
of ``sustained_rate_one_copy``. With the first copy's wait removed (``set_done`` held at 1, the fault
``first_copy_before_set``), the ``backpressure`` run ends on its watchdog, and the ``stress``,
``apb_reset`` and ``line_rate`` runs stop on the emitter's assertion ``sets_ahead_bound``.

Layouts
-------

``make base18-final``, ``make b8-final`` and ``make b8s-final`` with ``NUM_CORES=8``, about five
minutes each, side by side. Worst slack at the flow's final timing (slow corner, functional)::

    layout                       setup       hold    DRC
    release 1.8 base, first      +39.45 ps   +10.49  0
    release 1.8 base, second     +44.07 ps   +10.73  0
    derivative (1.000 ns)        +20.81 ps   +10.92  0
    second footprint (1.000 ns)  +18.03 ps   +10.40  0

The base's first layout took its pins from the placer, which follows the netlist: the sign-off's
frozen check found 371 pins moved and 320 out of order against release 1.2's final DEF. The second
layout places and fixes them from release 1.2's pin table before placement
(``flow/config_base18.mk``), and the pin check finds all 374 equal.

First sign-offs
---------------

``signoff run`` of the four derivative configurations side by side (``-j 3``; a fifth run beside
them, the base's, was killed when the machine ran out of memory), then the base's alone:

- the four derivative configurations: 28 passed, failed ``exceptions``, ``constrained`` and
  ``record``. The false paths that the shift constraints set across the clocks on ``scan_en``
  matched no path, and the pairs across the clocks then counted as crossings with no bound
  (``core_clk to apb_clk: no bound on the paths to u_apb_bridge.busy$_DFFE_PP_/SE ... and 418
  more``). The constraints now bound both directions with ``set_max_delay -ignore_clock_latency
  10000`` from the port, and ``signoff run signoff/perham_repl_b8.toml --only
  exceptions,constrained,slack`` passes 3, 19 and 42 items;
- ``perham_repl`` on the base's first layout: failed ``frozen`` (the pins) and ``record``; on the
  second layout: 30 passed, failed ``record`` alone, whose row is still release 1.2's.

``scan_en`` is timed in the shift mode: on the derivative's first sign-off the listed setup paths
from it end at the count banks' clock gate test enables with 6,175.7 ps of slack at SS (10 ns
period, 3.0 ns budget), and shift hold at FF is +10.8 ps there and +9.3 ps on the base.

Figures of the first sign-offs (the derivative's from the runs before the constraint change, whose
functional figures it does not touch)::

    figure                       base 1.8     derivative 1.8   footprint 1.8
    setup SS func, 893 MHz       +51.0 ps     +145.7 ps        +149.6 ps
    setup SS func, 1.0 GHz       -            +25.9 ps         +29.8 ps
    setup SS shift               +114.8 ps    +198.4 ps        +188.5 ps
    hold SS / FF func            +30.1/+10.3  +29.1/+10.8      +28.2/+10.2
    hold FF shift                +9.3 ps      +10.8 ps         +10.2 ps
    cell area                    8,716.8 um2  9,596.6 um2      9,583.8 um2
    power TT, 893 MHz / 1.0 GHz  48.7 mW      36.1 / 38.3 mW   35.9 / 38.1 mW
    IR drop VDD                  0.94%        0.57%            0.79%
    mutants, control             27/30, 20/20 26/30, 20/20     26/30, 20/20
    coverage lines, branches     100, 99.767% 100, 99.775%     100, 99.775%

Own checks on the first sign-offs' parasitics::

    INSERTION SS core_clk sinks 11465 max 289.0 min 260.5 mean 276.7 ps limit 350.0 over 0 PASS   (base)
    INSERTION TT core_clk sinks 11465 max 212.9 min 191.5 mean 203.2 ps limit 350.0 over 0 PASS
    INSERTION FF core_clk sinks 11465 max 170.8 min 149.7 mean 161.7 ps limit 350.0 over 0 PASS
    SLVT_SHARE 3.12% limit 35.00% PASS
    SPARES 86 groups of 86 planned, 946 cells, farthest logic cell from a group 18.79 um (limit 20 um): PASS
    utilization 52.69% on the plan's basis (the 53% band of perham_repl)
    INSERTION SS core_clk sinks 13289 max 329.2 min 288.0 mean 301.1 ps limit 350.0 over 0 PASS   (derivative)
    INSERTION FF core_clk sinks 13289 max 186.6 min 165.9 mean 176.0 ps limit 350.0 over 0 PASS
    SLVT_SHARE 1.19% limit 35.00% PASS
    utilization 56.01% on the plan's basis (at most 56.5% for perham_repl_b8)
    INSERTION SS core_clk sinks 13267 max 293.5 min 243.3 mean 263.3 ps limit 350.0 over 0 PASS   (footprint)
    SLVT_SHARE 1.57% limit 35.00% PASS
    utilization 63.52% on the plan's basis (at most 64% for perham_repl_b8s)

The derivative's starting utilization of 56.01% failed the floorplan check's ceiling of 56% in the
first CI run; the check now holds the plan's ceiling of 56.5% (review row R35).

CI
--

The first CI run on a clean checkout of ``67e2a9f`` (805 s, the three groups side by side) passed 19
of 21 steps. ``ci-b8s-equiv`` found no placed netlist of the footprint, which only a placed gate
writes, so CI now runs ``ci-b8s-gate`` first (GATE PASS, and the proof then passes in 37 s), and
``ci-b8-floorplan`` failed on the utilization ceiling above.

Not run
-------

The aliasing of the kill number (R57) rests on reasoning, with no run of its own. The stress runs
over seeds 1 to 6 ran on the derivative's RTL alone, at 1.000 ns. The two-state random start was
retried on the base's and the derivative's RTL (``core_reset`` fails at cycles 4443 and 4871 again).

r09: sign-off under the updated limits
======================================

The locked limits now hold the scan ports' functional budget (3.0 ns in and out, the specification's
figure, in place of the project's own entry of r08), the frozen die (``die_area_um2`` at most 29,445
um2) and the one-copy line rate (``bench_copy_rate_line_pct`` and ``bench_dec_rate_line_pct`` at least
99.9). The bench gained the ``line_rate`` run, exact checks of the occupancy at which ``desc_ready``
stays low (9, 10, 6 and 11 held descriptors for four list shapes, 6 to 11 in the interface
specification) and a sweep of an error-counter event across its clearing write. The views stage now
builds the complete hand-off views, and ``make signoff`` checks them. The RTL, the constraints and the
layout scripts are those of r08.

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit ``dff3acf`` and took 14 minutes
58 seconds, the flow included::

    PASS  bench        16 of 16 items passed, 132 s
    PASS  drc          3 of 3 items passed, 415 s
            note: the deck ran on 62 of the die's 308 windows; --seed draws others
    PASS  sdc          21 of 21 items passed, 446 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS perham_repl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    RULES PASS
    INSERTION SS core_clk sinks 11438 max 282.4 min 248.3 mean 263.9 ps limit 350.0 over 0 PASS
    INSERTION SS apb_clk sinks 428 max 111.3 min 100.7 mean 106.8 ps limit 350.0 over 0 PASS
    SLVT_SHARE 2.92% limit 35.00% PASS
    SCAN_SHIFT chains 8 structural_faults 0 simulated_faults 0 PASS
    XPROP PASS
    VIEWS 0 faults PASS

The goals read ``bench_copy_rate_line_pct`` 100 and ``bench_dec_rate_line_pct`` 100 (at least 99.9),
and ``die_area_um2`` 29,445 (at most 29,445). The layout is that of r08, byte for byte in its DEF, so
every timing, power and layout figure is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - scan ports' functional budget
     - the project's own entry, 3.0 ns
     - the specification's, 3.0 ns
   * - goals judged
     - 2
     - 5
   * - one-copy line rate, copies and decrements (``line_rate``)
     - not measured
     - 100.000% and 100.000% of offered
   * - one-copy, one descriptor per cycle (``stress``)
     - 80.8% and 80.7%, reported
     - 80.76% and 80.72%, a listed miss
   * - ``desc_ready`` occupancy checked
     - at least six
     - exactly, for four shapes
   * - worst setup, hold (ps)
     - +50.2, +8.0
     - +50.2, +8.0
   * - own checks
     - rules, insertion, SLVT, scan, unknown outputs
     - the same, and the views

Still open: the one-copy case at one descriptor per cycle, the two-state random start of the
``core_reset`` run (retried with the installed simulator, still failing), and the three mutant
survivors, each in ``signoff/pending``. The DRC deck ran on 62 of the die's 308 windows, the share
that the sign-off samples for a die of this size. The other windows were checked by the router only.

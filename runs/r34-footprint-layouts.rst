r34: release 1.7, the derivative's second footprint: band budget and layouts
============================================================================

Release 1.7 lays release 1.5.1's derivative into a die of at most 26,000 um2 as ``perham_repl_b8s``
(``doc/plan.rst``, "Release 1.7"). This run holds the band budget, both layouts of the footprint and
the first sign-offs of its two configurations, in the working tree of commit ``79e1949`` (the pin
table was made again from the footprint's first floorplan before that commit, and the second layout
is that commit's).

The lock was copied (the new files ``signoff/perham_repl_b8s.limits.toml`` and
``signoff/perham_repl_b8s_1g.limits.toml``) and ``signoff lock`` passed (18 of 18 locked files
equal). The testbench is locked for this release.

What ran, with ``NUM_CORES=8`` for the flow:

- ``make b8s-synth``, then ``make b8s-check-netlist``: the footprint's synthesized netlist against
  release 1.5.1's, 354,016 lines with ``perham_repl_b8`` mapped to ``perham_repl_b8s``, PASS; ``make
  b8s-test-netlist``: one ``INVx1`` made a ``BUFx2`` in a copy, FAIL as it must, naming line 122,035;
- ``make b8s-floorplan``, ``make b8s-band-count``, ``make b8s-pin-table``, the floorplan again, ``make
  b8s-test-pin-table`` (the committed table is the generator's);
- ``make b8s-place`` (44 s), ``make b8s-check``, ``make b8s-class-paths`` at ``3_place`` and
  ``5_1_grt``, ``make b8s-pictures`` at ``5_1_grt``, ``make b8s-grt`` and ``make b8s-final`` (about a
  minute each), ``make b8s-gate-paths`` at ``5_1_grt`` and ``6_final``;
- ``signoff run`` of ``signoff/perham_repl_b8s.toml`` and ``signoff/perham_repl_b8s_1g.toml`` side by
  side (17.5 minutes), and the project's own checks on the footprint;
- ``make final`` and ``make b8-final``, since the macro script changed: the base's and the
  derivative's final DEFs equal their committed digests (``make check-layout-digests``, 5 of 5).

Outline
-------

466 rows and 3,722 sites: core 200.988 x 125.820 um (aspect 1.5974, 1.6 within 0.2%), die 203.148 x
127.980 um, 25,998.9 um2. Starting utilization 63.27% on the plan's basis (floorplan check), against
55.79% for release 1.5.1 in release 1.2's outline and the specification's 53%.

Macro places (``flow/macros.tcl`` with the footprint's figures; ``make b8s-floorplan``), lower left
corners in um, against release 1.5.1's::

    macro                        footprint                release 1.5.1
    entry_mem1 (level 1)          17.480   1.104 MY         25.080   1.104 MY
    entry_mem0 (level 1)          17.480  43.224 R180       25.080  43.224 R180
    copy_mem0 (level 2)           48.600   1.104 MY         59.800   1.104 MY
    copy_mem1 (level 2)           81.320   1.104 R0         94.520   1.104 R0
    count_bank0, 1 (west column) 110.628  84.792 / 42.672  123.858  92.904 / 50.784
    count_bank2, 3               133.988  84.792 / 42.672  147.218  92.904 / 50.784
    count_bank4, 5               142.348  84.792 / 42.672  155.578  92.904 / 50.784
    count_bank6, 7 (east column) 165.708  84.792 / 42.672  178.938  92.904 / 50.784

West band 16.4 um (24.0), level channels 14.4 and 16.0 um (18.0 each), gap beside level 2 12.588 um
(12.618), bank channels 15.0 um, east strip 28.0 um (28.0); the banks keep their orientations.

Band budget
-----------

``make b8s-band-count``: release 1.5.1's placed database (``3_place``) counted by band, with each
cell's padding, against the band's free area in the footprint's floorplan (macros and 2 um halos left
out) at the placement density of 0.70. ``fill`` is the padded area at that density over the new free
area; ``least`` is the width at which the band would hold its cells::

    band           cells  padded  needed  old free  old dens  new free  new dens  fill   width  least
    west          1150.8  1260.4  1800.5    3043.4     0.414    1898.0     0.664  0.949  16.400  15.625
    channel_1      511.8   569.6   813.7    1182.7     0.482     873.4     0.652  0.932  14.400  13.690
    channel_2      597.1   656.2   937.5    1164.5     0.564    1000.8     0.656  0.937  16.000  15.247
    level2_gap     454.8   503.8   719.7     820.7     0.614     805.0     0.626  0.894  12.588  11.574
    north         2437.7  2687.6  3839.4    4693.5     0.573    3676.2     0.731  1.044
    under_banks   1826.8  2057.3  2939.0    3076.5     0.669    2562.1     0.803  1.147
    bank_channels  888.2   987.2  1410.3    1856.0     0.532    1856.0     0.532  0.760
    east_strip    1496.2  1669.2  2384.6    3593.0     0.465    3338.4     0.500  0.714  28.000  20.419
    total         9363.3 10391.2 14844.5   19430.5     0.535   16009.9     0.649  0.927

Reading. The padded cells fill 64.9% of the footprint's free area, above the derivative's placement
density of 0.64, at which the placer cannot spread them: the footprint places at 0.70, with 7% of
room overall. Release 1.5.1's band under the banks was already the fullest (66.9%), and it loses
16% of its area: it would need 115% of its new area, about 377 um2 more than it has at 0.70. The band
north of the levels would need 104%. The bank channels (76%) and the east strip (71%) border the
first on its north and east side and have 446 and 954 um2 of room; the west band and the level
channels, with 60 to 100 um2 each, border the second. The width came out of the west band (7.6 um,
the sparsest band) and the two level channels (3.6 and 2.0 um), each kept above its least width,
while the gap beside level 2 keeps its 12.6 um; the macro arrangement stays, since the spill has room
next to each full band. The floorplan check holds the least widths, rounded up to 0.1 um (west band
15.7, channels 13.7 and 15.3, gap 11.6, east strip 20.5 um).

The footprint's own placement by band (the same count on its ``3_place``)::

    band           cells  padded  new free  density  fill at 0.70
    west           976.1  1067.1    1898.0    0.562  0.803
    channel_1      528.0   586.8     873.4    0.672  0.960
    channel_2      551.8   607.8    1000.8    0.607  0.868
    level2_gap     511.3   564.6     805.0    0.701  1.002
    north         2209.6  2437.6    3676.2    0.663  0.947
    under_banks   1630.5  1834.7    2562.1    0.716  1.023
    bank_channels 1032.1  1148.4    1856.0    0.619  0.884
    east_strip    1933.6  2157.9    3338.4    0.646  0.923

The placer moved 196 um2 of cells out of the band under the banks and 228 um2 out of the band north of
the levels, and the east strip took 437 um2 more and the bank channels 144 um2, as the budget foresaw.
The gap beside level 2 and the band under the banks stand at 70.1% and 71.6%, at the placement
density.

Layouts
-------

Both layouts share the floorplan, the pins and the placement (the placement's DEF is equal); the
second measured the SRAM gate delay again and set it before the tree.

.. list-table:: Slack at SS setup at 1.000 ns by path class (ps, the flow's timer; worst)
   :header-rows: 1

   * - class
     - release 1.5.1 placed
     - placed
     - first layout, global route
     - second layout, global route
     - second layout, final
   * - credit ledger, into ``outstanding_stored``
     - +67.1
     - +65.4
     - +10.8
     - +29.3
     - +37.5
   * - credit test into ``head_credit``
     - +65.2
     - +64.0
     - +15.3
     - +17.6
     - +29.9
   * - hand-off from ``iface_rd``
     - +71.0
     - +75.9
     - +15.8
     - +34.7
     - +29.0
   * - level 1 hop into ``ready_q``
     - +85.8
     - +92.3
     - +35.7
     - +37.6
     - +43.7
   * - level 1 hop into the entry macro address
     - +83.0
     - +63.6
     - +18.5
     - +18.7
     - +32.1
   * - bank queues, count and pointers
     - +71.1
     - +73.8
     - +14.0
     - +24.6
     - +36.3
   * - emitter ``out_data`` and ``corr_head``
     - +90.9
     - +91.4
     - +23.8
     - +37.0
     - +66.0
   * - freed-pointer merge into ``free_ptr``
     - +115.1
     - +100.6
     - +27.0
     - +21.2
     - +42.6
   * - whole block, ``core_clk``
     - +55.2
     - +56.1
     - +10.8
     - +15.3
     - +29.0

No class is below 0 at any stage; at placement the credit ledger and the credit test stand within
2 ps of release 1.5.1's, and the entry macro's address path lost 19 ps (level 1 stands 7.6 um further
west, nearer its walker's west side).

Global routing, by layer, the total over capacity before the repair at global route, and the edges
left over after it:

.. list-table::
   :header-rows: 1

   * - layout
     - M2
     - M3
     - M4
     - M6
     - total
     - after repair
   * - release 1.5.1 (r27)
     -
     -
     -
     -
     - 105
     - 91 left by incremental routing
   * - first
     - 14
     - 1
     - 23
     - 153
     - 191
     - 168 tracks on 166 gcell edges
   * - second
     - 18
     - 1
     - 35
     - 139
     - 193
     - 164 tracks on 161 gcell edges

Every edge over capacity is over by 1 to 3 tracks, and each has free tracks on another layer. The
congestion report of the first layout puts 29 of the 168 tracks in one window under banks 3 to 5
(x 150 to 160 um, y 20 to 30 um) and about 90 in a column at x 160 to 170 um from y 70 to 130 um, on
the horizontal layers where the copy bus crosses the east bank pair; the congestion map shows no other
warm area. Both were within the 220 tracks that detailed routing cleared in release 1.4, so detailed
routing ran on both layouts: 0 violations after the router's passes, 0 in the routed ECO.

The copy bus (``make b8s-bus-picture``, ``doc/copy_bus_b8s.png``, on the second layout's final DEF):
128 output registers of the emitter, 258 buffers and 20.99 mm of wire in 386 nets (release 1.5.1:
261 buffers, 23.21 mm). The registers stand where the copy records' read data arrives, as in release
1.5.1: 74 north of the levels at x 60 to 97 um and y 87 to 126 um, whose bits run east along the north
edge over the bank columns on M6 and M7 to the upper east pins, 31 beside level 2 at x 67 to 80 um
and y 4 to 60 um, whose bits run east under the banks to the lower east pins, and 23 in small groups
under the banks. The column of overflow at x 160 to 170 um is where the northern group's bits come
down from the north edge beside the east bank pair into the east strip; the window under banks 3 to 5
is the southern group's bits crossing the credit ledger. Neither was above 3 tracks on an edge, so the
bus's path stays as the placer made it.

SRAM clock gates
----------------

The first layout joined the gates with release 1.5.1's gate and buffer delay of 79 ps. Its gate report
after global routing (``make b8s-gate-paths GATE_STAGE=5_1_grt``) measured the delay from each gate's
clock pin to its macro's clock pin at SS at 76.6 to 80.6 ps, mean 78.4 ps, and the second layout joins
all twelve by the same rule with 78 ps (``flow/config_b8s.mk``). Its final gate report, with the
register median over the 3,154 register clock pins on the core clock's tree (275.22 ps at SS)::

    macro                               at gate   at pin  delay  -median
    u_copy_walker.u_copy_mem0.u_ram      220.31   299.11   78.8   +23.9
    u_copy_walker.u_copy_mem1.u_ram      219.50   294.24   74.7   +19.0
    u_entry_walker.u_entry_mem0.u_ram    214.58   296.91   82.3   +21.7
    u_entry_walker.u_entry_mem1.u_ram    214.69   291.30   76.6   +16.1
    u_refcount.u_count_bank0.u_ram       222.65   301.83   79.2   +26.6
    u_refcount.u_count_bank1.u_ram       191.20   267.23   76.0    -8.0
    u_refcount.u_count_bank2.u_ram       219.63   297.55   77.9   +22.3
    u_refcount.u_count_bank3.u_ram       214.60   294.67   80.1   +19.4
    u_refcount.u_count_bank4.u_ram       211.15   291.62   80.5   +16.4
    u_refcount.u_count_bank5.u_ram       216.89   295.41   78.5   +20.2
    u_refcount.u_count_bank6.u_ram       218.69   299.67   81.0   +24.4
    u_refcount.u_count_bank7.u_ram       193.63   269.95   76.3    -5.3
    gate and buffer delay over 12 gates: mean 78.5, least 74.7, most 82.3

Every macro's clock pin is between 8.0 ps before and 26.6 ps after the register median, and the
latest at 301.8 ps, within 350 ps. Banks 1 and 7 come before the median, where the rule's nearest
choice within reach gave them an expected arrival of 286.4 and 283.6 ps at the tree (median
294.7 ps); bank 1 joins a net one level above the others.

The tree hook's own report at the tree (estimated wires) put every macro between 10.2 ps before and
27.0 ps after its median of 294.7 ps.

Sign-off of the second layout
-----------------------------

Both configurations passed every check but ``record``, which fails until ``runs/signoff.csv`` has a row
for each (the record run writes them): 30 checks passed at each grade, frozen ``ports`` and
``pin_order`` 2 of 2, faults 1 of 1 (``sram_gate_enable_held`` caught on the footprint's own netlists),
goals 11 of 11.

.. list-table:: Figures of the sign-off (power: estimates on typical-only SRAM views)
   :header-rows: 1

   * - figure
     - 893 MHz
     - 1.0 GHz
     - release 1.5.1 (r29), 893 MHz / 1.0 GHz
   * - setup slack at SS, worst
     - +151.4 ps
     - +31.6 ps
     - +146.9 / +27.1 ps
   * - hold slack, worst (FF)
     - +10.5 ps
     - +10.5 ps
     - +10.6 ps
   * - power at the workload, TT
     - 35.8 mW
     - 37.8 mW
     - 35.4 / 37.4 mW
   * - cell area
     - 9,600.5 um2
     - 9,600.5 um2
     - 9,554.3 um2
   * - die area
     - 25,999 um2
     - 25,999 um2
     - 29,445 um2
   * - first copy, freed pointer, burst pointer
     - 6, 4, 4 cycles
     - 6, 4, 4 cycles
     - 6, 4, 4 cycles

The own checks on the footprint, on the 893 MHz sign-off's parasitics, each passed: rules; clock
insertion of ``core_clk`` at most 321.1, 231.8 and 181.6 ps at SS, TT and FF; SLVT share 2.02%; scan
shift on 8 chains; no unknown output; views at 1.000 ns and at 1119.8 ps (largest model difference
0.60 ps, limit 5); spares 66 groups, 726 cells, 0.88% of the cell area, farthest logic cell 18.06 um
from a group; the floorplan check (63.27%); the netlist comparison and its failing case; the pin check
against ``b8s/pins.csv`` and its failing case (``free_ptr[3]`` moved by one track); the pin table made
again equal; the idle-gate test at 1.1198 and 1.000 ns on the footprint's RTL and netlists. Coverage
at both grades: lines 100% (869 of 869), branches 99.775% (443 of 444), as release 1.5.1 (r29); mutants
26 of 30, 20 of 20 in control logic, the derivative's four survivors. IR drop 0.77% VDD, 0.67% VSS.

What was not run here: the bench at five periods and the whole ``make signoff``, which the record
run holds.

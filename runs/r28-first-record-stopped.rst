r28: a first record run of release 1.5.1, stopped after it found two gaps
==========================================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of ``72ab01b`` (the bench of r27, the first
output-stage fix and its layout), with an empty build folder. The layout digests of the clone's
builds equal the committed ones::

    equal    build/b8/synth/perham_repl_b8.v
    equal    build/flow/final/perham_repl.def
    equal    build/eco/final/perham_repl.def
    equal    build/b8/final/perham_repl_b8.def
    LAYOUT DIGESTS PASS: 4 of 4 files equal to signoff/layout_digests.txt

Verdicts of the three configurations that finished::

    SIGNOFF PASS perham_repl: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS perham_repl_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS perham_repl_b8: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

Release 1.2 and 1.2.1 passed with the new bench. The derivative at 893 MHz passed too, but two
figures fell short of release 1.5.1's targets:

- coverage, lines 99.771% (872 of 874) and branches 99.554% (446 of 448), against release 1.5's
  100% and 99.774%: the uncovered lines were the output stage's load from its FIFO with
  ``free_ready`` low and the register empty, which the first fix had left in but no state reaches,
  since the FIFO then holds pointers only behind a full register;
- the control mutants, 19 of 20 caught: survivor 107, ``count_bank.sv:317: bit 0 of a constant
  inverted in 'dirty <= 1'b0;', in the logic of u_refcount.u_bank6.dirty``, a dirty flag left set
  after the idle write-back. Release 1.3's burst case had caught that kind of mutant by the limit of
  5 cycles; with the output stage mended the needless write-back's cycle fits within the limit.

The 1.0 GHz configuration ran with the new bench and had passed 26 checks, among them ``bench`` (16
of 16), ``coverage``, ``gatesim`` (24 of 24, both netlists from every start at exactly 1.000 ns),
``slack`` and ``exceptions``, when the run was stopped, since the two gaps called for a change of the
RTL and the bench and so for a new layout::

    PASS  placement    4 of 4 items passed, 56 s
    PASS  size         2 of 2 items passed, 65 s
    PASS  grid         7 of 7 items passed, 74 s
    PASS  structure    6 of 6 items passed, 77 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  crossings    6 of 6 items passed, 184 s
    PASS  bench        16 of 16 items passed, 192 s
    PASS  macros       15 of 15 items passed, 203 s
    PASS  equiv        6 of 6 items passed, 240 s
    PASS  parasitics   3 of 3 items passed, 260 s
    PASS  frozen       4 of 4 items passed, 261 s
    PASS  electrical   13 of 13 items passed, 262 s
    PASS  slack        42 of 42 items passed, 266 s
    PASS  corners      11 of 11 items passed, 268 s
    PASS  coverage     3 of 3 items passed, 291 s
    PASS  rtl          6 of 6 items passed, 331 s
    PASS  lvs          7 of 7 items passed, 398 s
    PASS  routing      6 of 6 items passed, 529 s
    PASS  gatesim      24 of 24 items passed, 837 s
    PASS  exceptions   3 of 3 items passed, 965 s
    PASS  constrained  19 of 19 items passed, 966 s
    PASS  clocks       16 of 16 items passed, 966 s
    PASS  sdc          21 of 21 items passed, 967 s
    PASS  drc          3 of 3 items passed, 983 s
    PASS  mutants      2 of 2 items passed, 1038 s
    PASS  power        4 of 4 items passed, 1082 s

What changed after it:

- ``6d38bfe``: the output stage without its unreachable branch, with the assertion
  ``fifo_behind_output`` (the FIFO holds pointers only behind a full output register);
- ``5446ade``: the derivative's burst case of decrements into an idle bank checks the architecture's
  pipeline, which puts a freed pointer at the port in cycle 4; the mutant, planted by hand as the
  bank 6 dirty flag left set after its idle write-back, fails it (``bank 6: a pointer of the burst
  into the idle bank freed 5 cycles after its last decrement, not 4``, twice), and the clean RTL
  passes ``latency``, ``stress``, ``backpressure`` and ``workload`` at all five periods;
- ``a2450f4``: the derivative built again by the unchanged flow (7 min 5 s to the views; overflow at
  global routing 105 tracks, 5 on M2, 10 on M4, 90 on M6; 0 violations after detailed routing; the
  flow's timer +19.7 ps setup, +10.8 ps hold), its digests and picture. ``signoff run
  signoff/perham_repl_b8_1g.toml --only slack`` gave setup +27.1 ps and hold +10.6 ps; ``signoff run
  signoff/perham_repl_b8.toml --only bench,coverage,mutants`` gave lines 100% (869 of 869), branches
  99.775% (443 of 444, the one branch that release 1.5 left uncovered, ``apb_regs.sv:156``), and
  mutants 26 of 30 with 20 of 20 in control logic, the survivors those of release 1.5; ``make
  bench-periods`` passed 303 of 303 runs in 4 min 50 s.

The record of release 1.5.1 is r29.

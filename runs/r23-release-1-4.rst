r23: release run of release 1.4
===============================

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of commit ``0b2c783``, the release 1.4
commit, with an empty build folder, and took 38 minutes (2,247 s). Each configuration was compared
with the figures that run r22 recorded in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - passed
   * - ``perham_repl`` (release 1.2)
     - SIGNOFF PASS
     - 28, record 26 of 26
   * - ``perham_repl_eco1`` (release 1.2.1)
     - SIGNOFF PASS
     - 29, record 26 of 26, frozen 8 of 8
   * - ``perham_repl_b8`` (release 1.4)
     - SIGNOFF PASS
     - 29, record 26 of 26, frozen 4 of 4, goals 11 of 11 (``power_mw`` 36.089, at most 40)

The report's closing lines::

    SIGNOFF PASS perham_repl: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS perham_repl_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS perham_repl_b8: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Every own check passed on the three layouts (rules, insertion, SLVT, scan shift, X, views, spares,
and for the derivative its floorplan and pins), with the lines of r22. All three final DEFs equal
those of r22 byte for byte, and the base's and release 1.2.1's equal those of r21, so release 1.2
rebuilds from the head and the 1.2.1 change applies to it. The ``lock`` check is not applicable in a
clone, which has no lock folder beside it; ``signoff lock`` passed in the working tree.

CI on a clean checkout of ``0b2c783`` (``.ci/run`` with an empty home, run alone): 11 passed, 0 failed,
461 s. Not run in this release run: the bad-input tests and the random starts, which ran in the working
tree on the files of this commit (r22).

r11: DRC on further windows
===========================

The sign-off's DRC deck runs on a fifth of the die's 308 windows of about 10 um, 62 of them, and
``--seed`` draws others. After the release run r10, ``signoff run signoff/perham_repl.toml --only drc
--seed N`` ran on the same GDS for seeds 1 to 15, each with its own output folder, one after another
(seeds 1 to 3 side by side). Every draw passed::

    PASS  drc          3 of 3 items passed, 195 s
            note: the deck ran on 62 of the die's 308 windows; --seed draws others

The window files of the sixteen draws (r10's and the fifteen seeds') cover 198 distinct windows of
308, read from the extent of the shapes in each window file. Of the 110 windows that no draw reached,
60 lie mostly over the eight macros, which the deck takes as black boxes. The other 50 were checked by
the router alone,
which reported no violation over the whole block. Draws were stopped at sixteen because each new one
added fewer than five windows.

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r10 and r11
   * - DRC draws
     - 1
     - 16
   * - distinct windows checked
     - 62
     - 198
   * - violations outside the stock rules
     - 0
     - 0

Release 1.0
===========

Release 1.0 is commit 93c3d7b. It was built once from a clean checkout, as a new user would build it: a fresh
clone with an empty ``build/``, an empty ``HOME`` and only the installed tools on the path, running ``make signoff
SIGNOFF_FLAGS=--record`` and then ``make views``. The whole run took 2 hours 9 minutes (7,748 s).

Run
---

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - synthesis to GDS
     - 68 minutes (global route 15, detailed route 21, ECO 20)
     - detailed route and ECO end with no violation; the ECO's first routing process stopped on ``DRT-1231`` and
       the second, after the flop moved by a site, routed to none
   * - ``signoff run``
     - 47 minutes
     - SIGNOFF OPEN (not signed off): 27 passed; open: electrical, 39 pins over the 0.75 ns slew at ss. The lock
       check does not apply there, since the locked limits' folder is not beside that clone; in
       ``build/corvus_rce`` it passes (run H)
   * - ``make signoff-scripts``
     - 10 minutes
     - clock script fails on skew at ss (0.827 ns against 0.7 ns); insertion 3.796 ns, head-port register spread
       0.283 ns and gated share 91.4% pass; scan shift (16 chains) and the four-state reset check pass
   * - ``make views``
     - 10 minutes
     - every view written and read back (``views-check: passed``): GDS with one top cell and eight SRAMs, LEF
       abstract of 2,988.375 x 1,998.915 um with 277 pins, both netlists linked (no supply pin unconnected in the one
       with supplies), Liberty and SPEF per corner and both SDCs read by OpenSTA; worst setup +0.143 ns at ss and
       hold +0.090 ns at ff on the views

The layout is run H's: the final DEF is the same file byte for byte, ``runs/signoff.csv`` and the trunk table
(``runs/trunk_table.rst``) are identical, and the GDS differs only in its header's date. The figures of run H in
``runs/full_signoff.rst``, the README and the integration notes therefore stand for the release.

The design is not signed off. The release is the best routed database, with the two open items of
``signoff/pending``: the slew of two trunk stages and three signal nets at ss, and the clock skew at ss.

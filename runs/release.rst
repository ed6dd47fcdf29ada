Releases
========

Releases 1.0 to 1.3 and 1.5 were each built once from a clean checkout, as a new user would build it: a fresh clone
with an empty ``build/``, an empty ``HOME`` and only the installed tools on the path. Release 1.3's clone built its
first two levels at the commit before it, release 1.5's clone built its stages to the second ECO round at the
commit before its flow change, and release 1.4 was built in the project's build folder, as described below.

Release 1.5
-----------

Release 1.5 is a new layout of the main sources at commit 607ae73, built and signed off in a clean clone: an empty
``build/``, an empty ``HOME`` and only the installed tools on the path, from synthesis on. Its RTL is release 1.4's
with one repair in the ring node (f93447f): a read whose access the ``clk_line`` reset ends before its value is back
now leaves with hop count 255 and acknowledge 0, where it left acknowledged with zeros in bytes 4 to 7. The sweep
run's case for it (76de987) fails on release 1.4's RTL (12 reads cut 50 to 270 ns after byte 1 left acknowledged
with zeros) and passes on the repair (12 passed on, 8 with the value). The flow is release 1.4's with one stage
added after the second ECO round, which the first layout below called for.

The first layout was built from f93447f in the clone (``make gds``, 7,873 s), and ``make signoff
SIGNOFF_FLAGS=--record`` at 13d4bb2, the same design, failed on one check::

    FAIL  clocks       26 of 28 items passed, 855 s
            fail slew/func/tt_025C_1v80: 157.5 ps (at most 150), u_estimator.g_bar[2].stamp_stored[17]$_DFF_PN0_/CLK; 8 of 8623 pins over

The eight pins are the flops of one copy of bar 2's stamp gate (``u_gate_stamp.u_cell_part5``, an ``sdlclkp_4``,
the library's largest gate), which the tree stage had grouped within its 60 um limit but over 58 x 44 um; with
``sdfrtp_1`` loads the gate's output rose at 157.5 ps at tt. Every other check passed on that layout: setup +0.596 ns
at ss, hold +0.102 ns at ff, 77.43 mW, IR drop 0.205%, 58,092 cells synthesized. The new stage (``gate-split``,
``flow/gate_split.tcl``, 607ae73) extracts the database after the second ECO round at the kit's nominal rules,
times it at tt and gives each local clock gate with a register clock pin over 0.140 ns a copy that takes the farther
half of its flops; the router joins the changed nets as in the ECO rounds. In the clone it found that gate alone
(0.1575 ns), added one copy for four flops and routed five nets to no violation in 659 s. The stages before it were
kept, since their inputs had not changed, so release 1.5 is the first layout with that one copy.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - synthesis to GDS in the clean clone (``make gds`` at f93447f)
     - 7,873 s (global route 1,471 s, detailed route 1,766 s, ECO rounds 2,219 s and 1,149 s)
     - 58,092 cells synthesized; global route overflow 253; detailed route from 39,541 violations to 0; the ECO
       added 181 delay cells for the clock balance, 51 split buffers on 44 nets and 100 hold buffers in the first
       round, and 6 split buffers and 13 hold buffers in the second
   * - ``make signoff SIGNOFF_FLAGS=--record`` at 13d4bb2 (revision B laid out beside it)
     - 4,326 s
     - ``SIGNOFF FAIL corvus_rce (not signed off): 28 passed; failed: clocks``; revision B: ``FAIL
       global-route-check: global route ends with overflow 108 (limit 0)``
   * - ``make gds`` at 607ae73 (the gate-split stage and the final stage)
     - 919 s (gate split 659 s)
     - one gate copy for four flops, five nets routed again, no violation
   * - ``make signoff SIGNOFF_FLAGS=--record`` at 607ae73
     - 3,760 s
     - ``SIGNOFF PASS corvus_rce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, lock
       compared; ``signoff-scripts: 0 of 5 scripts failed``; revision B: ``FAIL global-route-check: global route
       ends with overflow 108 (limit 0)``, so ``signoff: main layout passed, revision B failed``

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - first layout of f93447f
     - release 1.5
   * - setup at ss, hold at ff (ns)
     - +0.088, +0.116
     - +0.596, +0.102
     - +0.595, +0.102
   * - insertion, skew at ss (ns)
     - 3.471, 0.544
     - 3.400, 0.488
     - 3.400, 0.488
   * - head-port spread at ss (ns)
     - 0.342
     - 0.166
     - 0.166
   * - worst clock pin slew at tt (ps)
     - under 150
     - 157.5 (fail)
     - 135.1
   * - power on ``test=workload`` (mW), IR drop
     - 77.77, 0.206%
     - 77.43, 0.205%
     - 77.43, 0.205%
   * - cell area (sign-off, um2), global route overflow
     - 672,445, 301
     - 673,211, 253
     - 673,233, 253

After the sign-off run, ``make picture``, ``make trunk-table`` and ``make views`` ran in the same clone; views-check
passed (968 s), with setup +0.595 ns at ss and hold +0.100 ns at ff on the views. Not run for release 1.5:
``signoff run --release``.


Release 1.4
-----------

Release 1.4 is a new layout of the main sources at commit 03cd623. They hold release 1.3's RTL, with ECO 1's and
ECO 2's patches applied (717e490), and seven repairs at resets, restarts and the ring crossing (69491a8, 4b83f87),
each with a bench case that fails on the RTL before it (03cd623). The flow is the one that built release 1.1, with
one change to the ECO stage that the first layout below called for. Unlike the earlier releases it was built in the
project's build folder, not in a clean clone: every stage ran from synthesis on these sources in that folder, and a
clean clone of 03cd623 passed ``make ci`` (6 passed, 915 s).

The first layout was built from 597ff61, which held the first five repairs. Its sign-off, run in a separate
checkout, failed on one net::

    FAIL  electrical   17 of 19 items passed, 552 s
            fail slew/func/ss_100C_1v60: 3 pins over; worst wire8308/A 1.027 ns (at most 0.75), load_slew8309/A 0.9146 ns (at most 0.75)

The second ECO round had split net2472 for slew. Its driver, a ``clkbuf_16``, stood in the channel between band 0
and band 1 of the west column, and its two far loads lay 540 and 770 um away on either side of band 1's west SRAM.
The split buffer's place, half way to the middle of those loads, lay on the SRAM, so legalization put it back in the
channel 100 um from the driver, and a ``buf_8`` then drove both long branches. A split buffer is now a ``buf_16``
(2b61bc4). Every other check passed on that layout, and the project's scripts passed (insertion 3.650 ns, skew
0.549 ns at ss).

Two further repairs (4b83f87) came before the second build, which is release 1.4:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - synthesis to GDS in the project's build folder (``make gds`` at 2b61bc4, the RTL of 03cd623)
     - 6,775 s (global route 1,371 s, detailed route 1,398 s, ECO rounds 2,027 s and 586 s)
     - 57,450 cells synthesized; global route overflow 301; detailed route from 36,869 violations to 0; the ECO
       added 214 delay cells for the clock balance, 25 split buffers and 145 hold buffers in the first round, and
       2 split buffers and 46 hold buffers in the second
   * - ``make signoff SIGNOFF_FLAGS=--record`` at 03cd623 (revision B laid out beside it)
     - 4,395 s
     - ``SIGNOFF PASS corvus_rce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``;
       ``signoff-scripts: 0 of 5 scripts failed``; revision B: ``FAIL global-route-check: global route ends with
       overflow 54 (limit 0)``, so ``signoff: main layout passed, revision B failed``

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (ECO 2)
     - layout of 597ff61
     - release 1.4
   * - setup at ss, hold at ff (ns)
     - +0.256, +0.116
     - +0.181, +0.103
     - +0.088, +0.116
   * - insertion, skew at ss (ns)
     - 3.501, 0.608
     - 3.650, 0.549
     - 3.471, 0.544
   * - head-port spread at ss (ns)
     - 0.140 (release 1.1, the same tree)
     - 0.093
     - 0.342
   * - worst slew at ss (ns)
     - 0.676
     - 1.027 (fail)
     - 0.648
   * - power on ``test=workload`` (mW), IR drop
     - 77.77
     - 77.56, 0.204%
     - 77.77, 0.206%
   * - cell area (sign-off, um2), global route overflow
     - 687,349, 322
     - 670,530, 227
     - 672,445, 301

Before the sign-off run, ``make signoff-scripts`` was run on the first layout's checkout with its final database
newer than sign-off's parasitics. It failed as it should (``FAIL signoff-scripts: no sign-off parasitics of every
corner in build/signoff/corvus_rce/parasitics newer than build/corvus_rce/6_final.odb``, ``2 of 5 scripts
failed``); before, it fell back to the flow's nominal extraction. Not run for release 1.4: ``signoff run
--release``, and a build from a clean clone.

Release 1.3 (ECO 2)
-------------------

Release 1.3 is commit a1f0238: ECO 2 (``runs/eco2.rst``) on ECO 1, whose RTL, constraints, flow and scripts it
leaves as they are. A fresh clone of 56604b9 (release 1.2's record), with an empty ``build/`` and ``HOME``, ran
``make eco1-gds``, which built release 1.1's and ECO 1's stages in 100 minutes. The clone was then brought to
a1f0238 by a fast-forward pull, which changed no input of those stages, and ran ``make signoff
SIGNOFF_FLAGS=--record``. That run kept the first two levels' stages by their checksums, built ECO 2 and signed off
all three levels side by side.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - release 1.1's and ECO 1's stages, synthesis to GDS (at 56604b9)
     - 6,020 s (global route 890 s, detailed route 1,151 s, ECO rounds 1,377 s and 615 s, ``eco1-route`` 881 s)
     - final DEFs those of release 1.1 and release 1.2's ECO 1 byte for byte
   * - ECO 2's stages (``eco2-sources`` to ``eco2-gds``, at a1f0238)
     - 25 minutes (patched synthesis 89 s, ``eco2-route`` 1,224 s), beside the other levels' sign-off
     - 8 gates and 2 diodes added, 18 fill cells removed, 32 nets routed; final DEF that of the project's build
       byte for byte
   * - ``make signoff`` in all (three sign-off runs at once)
     - 4,512 s
     - ``SIGNOFF PASS corvus_rce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`` and
       ``SIGNOFF PASS corvus_rce_eco2: 30 passed; not applicable: rebuilt, levels, faults, record``, but
       ``SIGNOFF FAIL corvus_rce_eco1 (not signed off): 29 passed; failed: routing``; every level's scripts
       passed (``0 of 3``, ``0 of 3``, ``0 of 5 scripts failed``)

ECO 1's routing check did not judge the layout: one of its rule-check tiles was killed by the kernel when the
machine ran out of memory, with three sign-off runs and ECO 2's detailed router running at once::

    ERROR routing      5 of 6 items passed, 878 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 302 STEP 6614 ;; see build/signoff/corvus_rce_eco1/routing/tile46.log
    Out of memory: Killed process 11420 (openroad.bin) total-vm:12846416kB, anon-rss:12427192kB

That layout is release 1.2's ECO 1 byte for byte, whose routing check passed in release 1.2. In the same clone, still at
a1f0238, ``make signoff-eco1 SIGNOFF_FLAGS=--record`` then signed off ECO 1 again beside release 1.1's
``--release`` run, and ``--release`` ran on the two ECO levels side by side, then ``make views``:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make signoff-eco1 SIGNOFF_FLAGS=--record``, beside release 1.1's ``--release``
     - 3,292 s
     - ECO 1: SIGNOFF PASS with its routing check (``routing 6 of 6 items passed``);
       ``signoff-scripts-eco1: 0 of 3 scripts failed``
   * - ``signoff run signoff/corvus_rce.toml --release``, beside it
     - 3,292 s
     - ``SIGNOFF FAIL corvus_rce (not signed off): 29 passed; failed: routing``: the same rule-check tile killed
       for memory (``openroad exited with -9``); every other check passed, the record compared
   * - ``signoff run --release`` on ECO 1 and ECO 2 side by side
     - 3,024 s and 3,033 s
     - ``SIGNOFF PASS corvus_rce_eco1: 31 passed; not applicable: rebuilt, levels, faults``;
       ``SIGNOFF FAIL corvus_rce_eco2 (not signed off): 30 passed; failed: routing``, killed for memory the same way
   * - ``make views``
     - 850 s, three levels side by side
     - ``views-check: passed`` at each level; the LEF abstracts of release 1.1 and ECO 2 are the same file byte
       for byte

Every routing check that ran to its end passed, at each level, and each level has passed every check at least once
in this clone: release 1.1 and ECO 2 in ``make signoff``, ECO 1 in its second sign-off and in ``--release``. The
first ``--release`` runs of release 1.1 and ECO 2 lost their routing check to the kernel's out-of-memory kill
(three kills, each of an ``openroad`` of about 12.4 GB on tile 46). In the same clone, still at a1f0238 and with
nothing else running on the machine, the two were run again one after the other:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``signoff run signoff/corvus_rce.toml --release``
     - 1,833 s
     - ``SIGNOFF PASS corvus_rce: 30 passed; not applicable: frozen, rebuilt, levels, faults``
       (``routing 6 of 6 items passed``, ``record 18 of 18 items passed``)
   * - ``signoff run signoff/corvus_rce_eco2.toml --release``, after it
     - 2,133 s
     - ``SIGNOFF PASS corvus_rce_eco2: 31 passed; not applicable: rebuilt, levels, faults``
       (``routing 6 of 6 items passed``)

So every level of release 1.3 has passed its ``--release`` run. ``make signoff`` now builds every level first and
runs the three sign-off runs one after the other (2c26612). A fresh clone of 12709ff, with an empty ``build/`` and
``HOME`` and only the installed tools on the path, ran ``make signoff SIGNOFF_FLAGS=--record`` in 12,868 s (stages
6,732 s, among them global route 851 s, detailed route 1,079 s, the ECO rounds 1,594 s and 677 s, ``eco1-route``
647 s and ``eco2-route`` 626 s):

.. list-table::
   :header-rows: 1

   * - level
     - result
   * - release 1.1
     - ``SIGNOFF PASS corvus_rce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``;
       ``signoff-scripts: 0 of 3 scripts failed``
   * - ECO 1
     - ``SIGNOFF PASS corvus_rce_eco1: 30 passed; not applicable: rebuilt, levels, faults, record``;
       ``signoff-scripts-eco1: 0 of 3 scripts failed``
   * - ECO 2
     - ``SIGNOFF PASS corvus_rce_eco2: 30 passed; not applicable: rebuilt, levels, faults, record``;
       ``signoff-scripts-eco2: 0 of 5 scripts failed``

Each routing check ran to its end (``routing 6 of 6 items passed`` at each level), the three final DEFs are those of
release 1.3's clone byte for byte, and ``--record`` left ``runs/signoff.csv`` as committed.

``make signoff`` added ECO 2's row to ``runs/signoff.csv`` and left the other levels' rows as committed.

Release 1.2 (ECO 1)
-------------------

Release 1.2 is commit 73d14f5: ECO 1 (``runs/eco1.rst``) on release 1.1, whose RTL, constraints and flow it leaves
as they are. Its clone ran ``make signoff SIGNOFF_FLAGS=--record``, which builds and signs off both levels, then
``make views``, then ``signoff run --release`` on both configurations side by side, in 2 hours 58 minutes (10,674 s)
on a machine shared with the end of release 1.1's run.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - release 1.1's stages, synthesis to GDS
     - 76 minutes (global route 935 s, detailed route 897 s, ECO rounds 1,361 s and 550 s)
     - final DEF that of release 1.1 byte for byte
   * - ECO 1's stages (``eco1-sources`` to ``eco1-gds``)
     - 16 minutes (patched synthesis 78 s, ``eco1-route`` 736 s), beside release 1.1's sign-off
     - 27 cells added, 51 fill cells removed, 58 nets routed, 3 antenna diodes; final DEF that of the project's
       build byte for byte
   * - ``make signoff`` in all
     - 7,582 s
     - ``SIGNOFF PASS corvus_rce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`` and
       ``SIGNOFF PASS corvus_rce_eco1: 30 passed; not applicable: rebuilt, levels, faults, record``;
       ``signoff-scripts: 0 of 3 scripts failed`` and ``signoff-scripts-eco1: 0 of 3 scripts failed``
   * - ``make views``
     - 716 s, both levels side by side
     - ``views-check: passed`` at each level; the two LEF abstracts are the same file byte for byte; on ECO 1's
       views setup +0.255 ns at ss, +5.188 ns in shift, hold +0.117 ns at ff
   * - ``signoff run --release``, both
     - 2,376 s
     - ``SIGNOFF PASS corvus_rce: 30 passed; not applicable: frozen, rebuilt, levels, faults`` and
       ``SIGNOFF PASS corvus_rce_eco1: 31 passed; not applicable: rebuilt, levels, faults``, each with its record
       compared (18 of 18 items)

``make signoff`` left ``runs/signoff.csv`` as committed, so both levels' recorded figures stand. ECO 1's goals
passed as sign-off counts them: 24 cells added (27 with the diodes, at most 27), none moved, and 130 nets rerouted
(at most 130).

Release 1.1
-----------

Release 1.1 is commit 682b71e, the signed-off design that chip integration takes. It changes no RTL, constraint or
flow against runs V and W. Its clone ran ``make signoff SIGNOFF_FLAGS=--record``, then ``make views`` and
``make views-check``, then ``signoff run signoff/corvus_rce.toml --release``, in 3 hours 17 minutes (11,836 s) on a
machine shared with ECO 1's runs and a second clean build.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - synthesis to GDS
     - 107 minutes (global route 993 s, detailed route 1,367 s, ECO rounds 2,243 s and 771 s)
     - detailed route and both ECO rounds end with no violation; the tree stage mirrored 26,118 cells and wrote run
       R's tree database byte for byte; global route ends with 322 overflow, as in run R
   * - ``signoff run`` (``--record``)
     - about 42 minutes (DRC 2,480 s)
     - ``SIGNOFF PASS corvus_rce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``, with the
       lock compared
   * - ``make signoff-scripts``
     - (in the 9,083 s of ``make signoff``)
     - ``signoff-scripts: 0 of 3 scripts failed``: insertion 3.373 ns and skew 0.479 ns at ss, head-port spread
       0.140 ns, all five gate enables met at every corner; scan shift through all 16 chains; the four-state reset
       check with 0 unknown values after the resets together and after each alone
   * - ``make views``, ``make views-check``
     - 741 s
     - ``views-check: passed``: GDS, LEF and both netlists read back, Liberty and SPEF of every corner with the
       SDCs (setup +0.254 ns at ss, +5.188 ns in shift, hold +0.117 ns at ff on the views)
   * - ``signoff run --release``
     - 2,012 s
     - ``SIGNOFF PASS corvus_rce: 30 passed; not applicable: frozen, rebuilt, levels, faults``, with
       ``PASS record 18 of 18 items passed``

The final DEF is that of runs V and W byte for byte, and the run left ``runs/signoff.csv`` and
``runs/trunk_table.rst`` as they were committed. ``make trunk-table`` on its sign-off parasitics wrote
``doc/integration_trunk.rst`` unchanged, and ``make picture`` on its final database wrote the README's picture
unchanged. The release bars found nothing open: every row of ``signoff/pending`` is one of the project's own, with
no sign-off key. Those rows now carry this run's figures.

Release 1.0
-----------

Release 1.0 is commit 93c3d7b. It was built once from a clean checkout, as a new user would build it: a fresh
clone with an empty ``build/``, an empty ``HOME`` and only the installed tools on the path, running ``make signoff
SIGNOFF_FLAGS=--record`` and then ``make views``. The whole run took 2 hours 9 minutes (7,748 s).

Release 1.0's run
~~~~~~~~~~~~~~~~~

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

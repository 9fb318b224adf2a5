Release 1.6 run
===============

Release 1.6 was built twice. The first build, commit 07b941f, kept release 1.5's RTL and layouts,
wrote the top's views with each input of a gate timed on its own, and added the top bench run
``bank_meet``, which failed, so its top was not signed off. The second, commit 306bd98, adds the
egress read-ahead entries that mend ``bank_meet`` (run record "Queue heads brought into one
bank") and lays the top out again. Each was recorded in the main build and then built by one
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of its commit in a folder of its
own, with ``build/`` linked to an empty folder. The sections below on the first build keep its
figures; the last sections give the second.

Recorded run
------------

``make signoff SIGNOFF_FLAGS=--record``, started at commit e8f52fe with an empty build folder
(18:19 to 19:44 UTC on 23 Dec 2026, eight threads for the layout stages). Verdicts (excerpts
``runs/excerpts/signoff-lane-17.txt`` and ``signoff-top-17.txt``):

.. code-block:: text

   SIGNOFF PASS lnk_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lnk_top (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, record

The four open checks are the rows of ``signoff/pending``: run ``bank_meet`` fails in three of its
four settings (worst ``most_extra_5_fast_120`` at 992.68 flits per 1000 cycles), its gate-level
runs fail the same way on both netlists from every start, and the coverage and mutant checks stop
because they need every run to pass (run record "Queue heads brought into one bank"). Every other
check of the top passed, the six planted faults among them. The record check wrote the same
figures as release 1.5's, so ``runs/signoff.csv`` did not change.

The project's checks on that build (flat-17) all passed but the release hashes, which had no list
yet: lane sheet PASS (core_clk insertion 562.2 ps SS and 342.9 ps FF, skew 76.9 ps), cell mix
PASS (2,975 SLVT of 175,401 cells, 1.7%), scan shift PASS through the lane's 2 chains and the
top's 24, four-state PASS, pin order PASS, repeaters PASS (top 17,014, lane 2,072), spare check
PASS at both levels, and the abstract comparison (compare-16) PASS: 42 port figures at 2 corners,
largest difference 2.7 ps, none over 5 ps. ``make release-hashes-write`` then wrote
``runs/release_1_6.sha256``. Both final DEFs, the lane's views and the top's LEF equal release
1.5's; the top's three Liberty views differ, as their timing of the ring inputs changed.

.. list-table:: Figures of the recorded run against release 1.5's
   :header-rows: 1

   * - Figure
     - Release 1.5 (signoff-top-15, flat-15)
     - Release 1.6 (signoff-top-17, flat-17)
   * - Top setup at SS, hold at FF
     - +25.7 ps, +12.0 ps
     - +25.7 ps, +12.0 ps
   * - Lane setup at SS, hold at FF
     - +29.3 ps, +8.2 ps
     - +29.3 ps, +8.2 ps
   * - Whole-port power (TT)
     - 219.67 mW
     - 219.67 mW
   * - Static IR drop, top
     - 1.29%
     - 1.29%
   * - Top abstract against flat timing
     - 2 of 84 figures over 5 ps (11.6 ps)
     - 0 of 84, largest 2.7 ps
   * - ``bank_meet``
     - not in the bench
     - 992.68 to 998.54 in three of four settings, open

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit 07b941f in its own folder,
with ``build/`` linked to an empty folder (19:50 to 21:14 UTC on 23 Dec 2026, eight threads for
the layout stages; CI ran beside it from 20:29). Verdicts (excerpts
``runs/excerpts/signoff-lane-18.txt`` and ``signoff-top-18.txt``):

.. code-block:: text

   SIGNOFF PASS lnk_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL lnk_top (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt

Under the release bars nothing may stay open, so the four checks of ``bank_meet`` that the
recorded run left open fail here; every other check of the top passed, the record check (30 of 30
figures within 2% of ``runs/signoff.csv``) and the six planted faults among them. ``make`` ended
with status 2 for that alone. The project's checks of the release build (flat-18) all passed: lane
sheet, cell mix, scan shift through the lane's 2 chains and the top's 24, four-state, pin order,
repeaters (top 17,014, lane 2,072), spare check at both levels, release hashes (10 files equal to
``runs/release_1_6.sha256``, so the release rebuilt the recorded layouts and views byte for byte)
and the abstract comparison (compare-17: 42 port figures at 2 corners, largest difference 2.7 ps,
none over 5 ps). The bench check noted 45 s for the eight runs, with CI running beside it.

Hand-off
--------

``make handoff HANDOFF_RUN=release-1.6 HANDOFF_PREVIOUS=runs/manifest_release_1_4.csv`` in the
release checkout copied 20 views into ``build/handoff`` at commit 07b941f, clean tree. Release
1.5 had no hand-off, so the manifest (``runs/manifest_release_1_6.csv``) is marked against
release 1.4's: 11 views the same and 9 changed, namely both GDS streams and the lane's SPEF (the
lane's layout is unchanged, and these carry their date), the top's three Liberty views, netlist
and SPEF (release 1.5's layout against release 1.4's ECO'd top, and the views' new timing), and
the lane sheet.

CI
--

``.ci/run`` from a fresh clone of commit 07b941f with an empty HOME passed in 626 s (20:29 to
20:40 UTC), beside the release run. Its sign-off bench checks ended SIGNOFF PARTIAL with
bench, coverage and mutants open on ``bank_meet``, and ``make bench-top`` reported ``bank_meet``
as failing and open in ``signoff/pending``.

Not done
--------

The egress stall of ``bank_meet`` is not mended, so release 1.6 is not signed off at the top. The
gate-level, coverage and mutant figures of the top were not measured on release 1.6.

Recorded run of the mend
------------------------

A first recorded run at commit dec03a4 (23:56 UTC on 23 Dec 2026) was stopped after the top's
electrical check failed: sign-off's extraction read six pins over their slew limit that the flow
had read at 49 to 154 ps, two BUFx2 of the ring reset tree (419 and 372 ps against 320 ps),
three scan enable loads (320 to 332 ps) and lane 3's ``scan_en`` pin (312 ps against 263 ps)
(excerpts ``signoff-lane-19.txt`` and ``signoff-top-19.txt``). Commit 36042f1 sizes the reset
trees' buffers with the scan enable tree's in the routed repair; the stage sized 58 buffers, and
the electrical and slack checks of sign-off passed on the result before the whole run.

``make signoff SIGNOFF_FLAGS=--record`` at commit 36042f1 in the main build, whose layout stages
were up to date (00:22 to 01:53 UTC on 24 Dec 2026). Verdicts (excerpts
``runs/excerpts/signoff-lane-20.txt`` and ``signoff-top-20.txt``):

.. code-block:: text

   SIGNOFF PASS lnk_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lnk_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The record check wrote the top's figures into ``runs/signoff.csv``. ``make
release-hashes-write`` wrote ``runs/release_1_6.sha256`` from that build once the top's views
were written, and the project's checks (flat-19, compare-18) then all passed, the release hashes
among them: lane sheet, cell mix, scan shift through the lane's 2 chains and the top's 24,
four-state, pin order, repeaters (top 17,691, lane 2,072), spare check at both levels, and the
abstract comparison, 42 port figures at 2 corners within 2.6 ps. The lane's final DEF and views
equal release 1.5's.

.. list-table:: Figures of the recorded run against release 1.5's
   :header-rows: 1

   * - Figure
     - Release 1.5 (signoff-top-15, flat-15)
     - Release 1.6 (signoff-top-20, flat-19)
   * - Top setup at SS
     - +25.7 ps
     - +8.4 ps at ``scan_lockup_14``'s input, +21.1 ps at flop inputs
   * - Top hold at FF
     - +12.0 ps
     - +12.8 ps
   * - Lane setup at SS, hold at FF
     - +29.3 ps, +8.2 ps
     - +29.3 ps, +8.2 ps
   * - Top synthesized logic cells (size check, limit 51,000)
     - 49,635
     - 50,981
   * - ``core_clk`` insertion SS, the top's own band, skew
     - 562.2 ps, 503.4 to 562.2 ps, 76.9 ps
     - 548.0 ps, 483.1 to 548.0 ps, 60.0 ps
   * - Whole-port power (TT)
     - 219.67 mW
     - 220.16 mW
   * - Static IR drop, top
     - 1.29%
     - 1.52%
   * - Cells, spares not counted
     - 175,401
     - 177,928
   * - Top coverage, mutants
     - 98.87% and 97.68%, 29 of 30 and 20 of 20
     - 98.93% and 97.84%, 29 of 30 and 20 of 20
   * - ``bank_meet``
     - not in the bench
     - 999.51, 999.02, 999.02, 999.02

The top's setup moved. Its worst path now runs from ``u_tx_stage.g_entry[6].stored[229]``
through a long wire with two repeaters to the input of the scan lockup latch ``scan_lockup_14``,
which borrows 11.9 ps of its open phase, and reads +8.4 ps; the wider placement at density 0.55
lengthened that wire. The flow's routed repair reads a latch input with time borrowed as met, so
it did not repair the path. The worst flop input reads +21.1 ps
(``u_tx_stage.g_entry[2].stored[226]``). The README's target for the top's setup, no lower than
+20.7 ps, is therefore missed at that latch input and listed open. The top's logic grew by the
read-ahead entries and their selection, which the complement storage of the flit path's wide
registers and the three-entry egress FIFO pay for within 19 cells of the size limit.

Release run of the mend
-----------------------

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit 306bd98 in its own
folder, with ``build/`` linked to an empty folder (01:39 to 03:29 UTC on 24 Dec 2026, eight
threads for the layout stages; CI ran beside it from 01:57). Verdicts (excerpts
``runs/excerpts/signoff-lane-21.txt`` and ``signoff-top-21.txt``):

.. code-block:: text

   SIGNOFF PASS lnk_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS lnk_top: 31 passed; not applicable: frozen, antenna, rebuilt

The record check found the top's 38 figures as the recorded run wrote them, and the six planted
faults were caught. The project's checks of the release build (flat-20, compare-19) all passed:
lane sheet, cell mix (2,902 SLVT of 177,928 cells), scan shift, four-state, pin order, repeaters,
spare check at both levels, release hashes (10 files equal to ``runs/release_1_6.sha256``) and
the abstract comparison (42 port figures at 2 corners, largest difference 2.6 ps). ``make`` ended
with status 0.

``make handoff HANDOFF_RUN=release-1.6 HANDOFF_PREVIOUS=runs/manifest_release_1_6.csv`` in the
clean release folder wrote 20 views, marked against the first release build's hand-off: 11 the
same (the lane's LEF and Liberty views, the top's LEF, the netlist of the lane, the constraints
and the pin order among them) and 9 changed (both GDS streams and SPEF files, which carry their
date, the top's three Liberty views and netlist, and the per-lane sheet). The manifest is
``runs/manifest_release_1_6.csv``.

CI (``.ci/run``) passed from a fresh clone of commit 306bd98 with an empty HOME in 1,055 s,
beside the release run.

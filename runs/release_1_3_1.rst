Release 1.3.1 run
=================

Release 1.3.1 was built by one ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit ff9a75f in a folder of its own, with ``build/`` linked to an empty folder, so that the
sign-off command applied its release bars to both levels and compared their figures with
``runs/signoff.csv``. That file holds the lane's recorded run signoff-lane-11 and the top's
recorded run signoff-top-12, the whole sign-off of the top with the seven-run bench on release
1.3's build (run record "Top bench in seven runs"). The run started at Tue Dec 22 05:21:46 UTC 2026 and ended at
06:34:02 UTC (1 h 12 min) on eight threads for the layout stages.

The runs of the release are signoff-lane-13 and signoff-top-13 (the sign-off command), flat-13
(the project's checks) and compare-8 (the top's abstract against flat timing).

Verdicts
--------

The lane (signoff-lane-13):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 9 s
   PASS  grid         7 of 7 items passed, 17 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 27 s
   PASS  design       14 of 14 items passed, 36 s
   PASS  parasitics   3 of 3 items passed, 60 s
   PASS  equiv        5 of 5 items passed, 61 s
   PASS  electrical   13 of 13 items passed, 62 s
   PASS  slack        39 of 39 items passed, 66 s
   PASS  corners      11 of 11 items passed, 71 s
   PASS  bench        17 of 17 items passed, 71 s
   PASS  crossings    7 of 7 items passed, 78 s
   PASS  coverage     3 of 3 items passed, 79 s
   PASS  lvs          7 of 7 items passed, 93 s
   PASS  routing      5 of 5 items passed, 108 s
   PASS  constrained  19 of 19 items passed, 180 s
   PASS  exceptions   3 of 3 items passed, 180 s
   PASS  clocks       19 of 19 items passed, 180 s
   PASS  sdc          25 of 25 items passed, 181 s
   PASS  rtl          6 of 6 items passed, 235 s
   PASS  gatesim      22 of 22 items passed, 236 s
   PASS  power        6 of 6 items passed, 244 s
   PASS  mutants      2 of 2 items passed, 261 s
   PASS  ir           2 of 2 items passed, 261 s
   PASS  drc          3 of 3 items passed, 270 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lnk_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top (signoff-top-13):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 43 s
   PASS  placement    4 of 4 items passed, 46 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  bench        28 of 28 items passed, 98 s
   PASS  macros       11 of 11 items passed, 116 s
   PASS  crossings    7 of 7 items passed, 128 s
   PASS  coverage     3 of 3 items passed, 143 s
   PASS  parasitics   3 of 3 items passed, 243 s
   PASS  electrical   13 of 13 items passed, 245 s
   PASS  slack        42 of 42 items passed, 252 s
   PASS  corners      11 of 11 items passed, 254 s
   PASS  lvs          7 of 7 items passed, 449 s
   PASS  equiv        6 of 6 items passed, 532 s
   PASS  power        21 of 21 items passed, 873 s
   PASS  routing      5 of 5 items passed, 909 s
   PASS  rtl          7 of 7 items passed, 950 s
   PASS  gatesim      14 of 14 items passed, 977 s
   PASS  ir           2 of 2 items passed, 1021 s
   PASS  mutants      2 of 2 items passed, 1070 s
   PASS  drc          3 of 3 items passed, 1365 s
   PASS  clocks       13 of 13 items passed, 2349 s
   PASS  exceptions   3 of 3 items passed, 2349 s
   PASS  constrained  19 of 19 items passed, 2350 s
   PASS  sdc          40 of 40 items passed, 2352 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 69 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS lnk_top: 31 passed; not applicable: frozen, antenna, rebuilt

Both levels passed every check under the release bars, with nothing open: ``signoff/pending`` is
empty. The top's design check found 7 runs (at most 12), its bench check passed the 7 runs in
32.6 s of simulation with the other checks running beside it, gate-level simulation passed all 7
runs on both netlists from all four starts, coverage reached 98.7% of lines and 97.4% of branches,
the mutants were caught 30 of 30 and 20 of 20, and the fault check saw run ``instances`` fail on
the planted ``INSTANCE_BLOCK`` readback fault. The record check compared 24 figures with
``runs/signoff.csv``, which signoff-top-12 wrote, and found every one equal.

Project checks
--------------

Of both levels (flat-13), each check as ``make signoff`` ran it:

.. code-block:: text

   flat timing func SS: done in 210 s
   flat timing func FF: done in 178 s
   flat timing shift SS: done in 205 s
   flat timing shift FF: done in 186 s
   lane sheet: PASS
   cell mix: pass lane: 252 SLVT of 13488 cells, 1.9%, limit 32%
   cell mix: pass top: 851 SLVT of 62915 cells, 1.4%, limit 32%
   cell mix: pass port: 2867 SLVT of 170819 cells, 1.7%, limit 32%
   cell mix: PASS
   scan shift: 2 chains, 5358 scan flops, 2745 shift cycles
   SCAN SHIFT PASS
   scan shift: 24 chains, 57873 scan flops, 2745 shift cycles
   SCAN SHIFT PASS
   xprop: 16900 samples of outputs over 650 core cycles, 0 unknown in 0 outputs
   xprop: PASS
   pin order: 8 lanes of 131 PHY pins in order, on their tracks, pitch 57.888 um, lane 0 at 116.640 um, each below the lane's own pin
   buffer count: PASS, 14959 repeaters, tables in build/checks/buffer_count
   buffer count: PASS, 2072 repeaters, tables in build/checks/buffer_count_lane
   spare check: PASS, 9 items
   spare check: PASS, 10 items
   release hashes: PASS, 10 files equal to runs/release_1_3.sha256
   abstract compare: 42 port figures at 2 corners, largest difference 3.2 ps, 0 over 5.0 ps

Every file that these checks wrote (the per-lane sheet, the cell mix, the repeater tables, the
spare check's figures, the flat timing reports and the abstract comparison's tables) is byte for
byte that of flat-12, release 1.3's run, but for the run times in the logs. ``make signoff``
ended with exit status 0.

Layouts and views
-----------------

``make release-hashes`` found both levels' final DEFs and their LEF and Liberty views equal to
``runs/release_1_3.sha256``, so the layouts are release 1.3's and every layout figure of release
1.3 stands. ``make handoff HANDOFF_RUN=release-1.3.1 HANDOFF_COMMIT=ff9a75f
HANDOFF_PREVIOUS=runs/manifest_release_1_3.csv`` copied the 20 views, and its manifest is
``runs/manifest_release_1_3_1.csv``. It marks 16 views the same as release 1.3's and 4 changed:
the two GDS streams and the two SPEF files. The SPEF files differ from release 1.3's in their
``*DATE`` line alone (``diff`` with that line left out finds nothing). The GDS streams carry the
time at which they were written; KLayout's ``strmcmp`` compared each with release 1.3's hand-off
stream and found no difference in cells, layers, shapes, texts or properties (exit status 0 and
no output for both levels), while the same command on the lane's release 1.2 stream reports the
cells that differ and exits with 1. In the lines below, ``HANDOFF_1_3`` stands for the hand-off
folder of the release 1.3 run.

.. code-block:: text

   strmcmp HANDOFF_1_3/lnk_lane/lnk_lane.gds build/handoff/lnk_lane/lnk_lane.gds   exit 0
   strmcmp HANDOFF_1_3/lnk_top/lnk_top.gds build/handoff/lnk_top/lnk_top.gds       exit 0

Not checked
-----------

The GDS streams were compared by ``strmcmp`` and not byte for byte, since each carries its date.
The ``tree`` column of the manifest reads ``not checked``. CI was not part of this run; its run
on the landed commit is given in the README.

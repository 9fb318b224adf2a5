Release 1.4 run
===============

Release 1.4 was built by one ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit 56216ac in a folder of its own, with ``build/`` linked to an empty folder, so that the
sign-off command applied its release bars to the lane, the frozen top and the ECO'd top and
compared their figures with ``runs/signoff.csv``. That file holds the lane's recorded run
signoff-lane-11, the top's signoff-top-12 and the ECO'd top's signoff-eco-6, with its power from
signoff-eco-7 (run record "Release 1.4 ECO"). The run started at Tue Dec 22 22:37:30 UTC 2026 and
ended at 00:32:07 UTC (1 h 55 min) on eight threads for the layout stages. A first start of the same run, on commit
c4a3bc3 at 22:07, was stopped by hand after five minutes, when the ECO'd top's recorded power was
found to lack the lanes; commit 56216ac renewed that figure.

The runs of the release are signoff-lane-14, signoff-top-14 and signoff-eco-8 (the sign-off
command), eco-20 (the ECO stage), flat-14 and compare-10 (the project's checks on the frozen
levels), flat-eco-4 and compare-11 (those on the ECO'd top), and release-1.4 (the hand-off).

Verdicts
--------

The lane (signoff-lane-14):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 6 s
   PASS  grid         7 of 7 items passed, 11 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  structure    7 of 7 items passed, 21 s
   PASS  design       14 of 14 items passed, 26 s
   PASS  equiv        5 of 5 items passed, 38 s
   PASS  parasitics   3 of 3 items passed, 45 s
   PASS  electrical   13 of 13 items passed, 45 s
   PASS  slack        39 of 39 items passed, 46 s
   PASS  corners      11 of 11 items passed, 52 s
   PASS  crossings    7 of 7 items passed, 56 s
   PASS  bench        17 of 17 items passed, 60 s
   PASS  lvs          7 of 7 items passed, 67 s
   PASS  routing      5 of 5 items passed, 80 s
   PASS  coverage     3 of 3 items passed, 81 s
   PASS  constrained  19 of 19 items passed, 126 s
   PASS  exceptions   3 of 3 items passed, 126 s
   PASS  clocks       19 of 19 items passed, 126 s
   PASS  sdc          25 of 25 items passed, 126 s
   PASS  rtl          6 of 6 items passed, 166 s
   PASS  power        6 of 6 items passed, 171 s
   PASS  gatesim      22 of 22 items passed, 176 s
   PASS  ir           2 of 2 items passed, 196 s
   PASS  mutants      2 of 2 items passed, 198 s
   PASS  drc          3 of 3 items passed, 204 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lnk_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The frozen top, release 1.3.1's layout rebuilt (signoff-top-14):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 33 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 39 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  bench        28 of 28 items passed, 94 s
   PASS  macros       11 of 11 items passed, 94 s
   PASS  crossings    7 of 7 items passed, 107 s
   PASS  coverage     3 of 3 items passed, 115 s
   PASS  parasitics   3 of 3 items passed, 199 s
   PASS  electrical   13 of 13 items passed, 201 s
   PASS  slack        42 of 42 items passed, 208 s
   PASS  corners      11 of 11 items passed, 238 s
   PASS  lvs          7 of 7 items passed, 407 s
   PASS  rtl          7 of 7 items passed, 480 s
   PASS  equiv        6 of 6 items passed, 482 s
   PASS  power        21 of 21 items passed, 661 s
   PASS  routing      5 of 5 items passed, 777 s
   PASS  ir           2 of 2 items passed, 854 s
   PASS  gatesim      14 of 14 items passed, 861 s
   PASS  mutants      2 of 2 items passed, 970 s
   PASS  drc          3 of 3 items passed, 1203 s
   PASS  exceptions   3 of 3 items passed, 2116 s
   PASS  clocks       13 of 13 items passed, 2116 s
   PASS  constrained  19 of 19 items passed, 2116 s
   PASS  sdc          40 of 40 items passed, 2118 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 59 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS lnk_top: 31 passed; not applicable: frozen, antenna, rebuilt

The ECO'd top (signoff-eco-8):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 51 s
   PASS  size         2 of 2 items passed, 68 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  bench        28 of 28 items passed, 128 s
   PASS  macros       11 of 11 items passed, 150 s
   PASS  crossings    7 of 7 items passed, 151 s
   PASS  parasitics   3 of 3 items passed, 202 s
   PASS  electrical   13 of 13 items passed, 206 s
   PASS  design       14 of 14 items passed, 216 s
   PASS  slack        42 of 42 items passed, 217 s
   PASS  corners      11 of 11 items passed, 222 s
   PASS  frozen       15 of 15 items passed, 251 s
   PASS  coverage     3 of 3 items passed, 260 s
   PASS  equiv        6 of 6 items passed, 473 s
   PASS  lvs          7 of 7 items passed, 508 s
   PASS  routing      5 of 5 items passed, 736 s
   PASS  power        21 of 21 items passed, 752 s
   PASS  rtl          7 of 7 items passed, 945 s
   PASS  ir           2 of 2 items passed, 958 s
   PASS  mutants      2 of 2 items passed, 1000 s
   PASS  gatesim      14 of 14 items passed, 1046 s
   PASS  drc          3 of 3 items passed, 1320 s
   PASS  exceptions   3 of 3 items passed, 2092 s
   PASS  clocks       13 of 13 items passed, 2092 s
   PASS  constrained  19 of 19 items passed, 2092 s
   PASS  sdc          40 of 40 items passed, 2094 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       4 of 4 items passed, 131 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS lnk_top_eco: 32 passed; not applicable: antenna, rebuilt

All three passed every check under the release bars, with nothing open: ``signoff/pending`` is
empty. The ECO'd top's frozen check found its ports, pins, pin order, outline, placement, base
layers and clock tree unchanged from the rebuilt start, the eight flag flops being the
exceptions that the configuration lists, and the seven layers V0, V7, M8, V8, M9, V9 and Pad
unchanged; its goals found 0 cells added, removed, resized and moved. Its bench check passed
the patched bench's seven runs in 29.3 s of simulation with the other checks beside it, coverage
reached 98.75% of lines and 97.48% of branches, the mutants were caught 30 of 30 and 20 of 20,
and the fault check saw run ``instances`` fail on each of the four planted faults. The record
check compared 25 figures with ``runs/signoff.csv`` and found every one within its bar. The
ECO'd top reads +26.6 ps of setup at SS and +12.2 ps of hold at FF, 218.87 mW at TT with its
lanes, and 1.29% (9.05 mV) of static IR drop, the same as the frozen top.

The ECO
-------

The ECO stage ran only after its start check found the rebuilt levels' final DEFs and views
equal to ``runs/release_1_3.sha256``:

.. code-block:: text

   release hashes: PASS, 10 files equal to runs/release_1_3.sha256
   eco: start slow setup 29.7 ps hold 32.5 ps
   eco: start fast setup 45.6 ps hold 10.9 ps
   eco: detailed_route slow setup -3.0 ps hold 32.5 ps
   eco: detailed_route fast setup 45.6 ps hold 12.3 ps
   eco: detailed_route slow worst clock slew at a used spare register 47.7 ps, spare_4_3_sffa/CLK
   eco: 3 inverter pairs for hold, of 3 endpoints chosen for one; 0 endpoints under 12.0 ps left

Its final DEF has the SHA-256 of eco-19's (``aad8f6aa00d7...``), so every figure of the run
record "Release 1.4 ECO" holds for the release's layout.

Project checks
--------------

Of the frozen levels (flat-14, compare-10), each check as ``make signoff`` ran it:

.. code-block:: text

   flat timing func SS: done in 149 s
   flat timing func FF: done in 150 s
   flat timing shift SS: done in 165 s
   flat timing shift FF: done in 144 s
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
   abstract compare: 42 port figures at 2 corners, largest difference 3.2 ps, 0 over 5.0 ps; table in build/checks/abstract_compare/abstract_derated.rst

Of the ECO'd top (flat-eco-4, compare-11):

.. code-block:: text

   spare check: PASS used: 95 spares listed as used
   spare check: PASS, 11 items
   flat timing func SS: done in 143 s
   flat timing func FF: done in 153 s
   flat timing shift SS: done in 151 s
   flat timing shift FF: done in 149 s
   lane sheet: PASS
   cell mix: pass lane: 252 SLVT of 13488 cells, 1.9%, limit 32%
   cell mix: pass top: 851 SLVT of 62915 cells, 1.4%, limit 32%
   cell mix: pass port: 2867 SLVT of 170819 cells, 1.7%, limit 32%
   cell mix: PASS
   scan shift: 24 chains, 57873 scan flops, 2745 shift cycles
   SCAN SHIFT PASS
   scan shift: chain scan_in[17] -> scan_out[17]: 1876 flops in the frozen top, 1882 now
   scan shift: chain scan_in[18] -> scan_out[18]: 1876 flops in the frozen top, 1878 now
   scan shift: PASS, 24 chains, 8 more flops than in the frozen top, table build/checks_eco/scan_chains.csv
   xprop: 16900 samples of outputs over 650 core cycles, 0 unknown in 0 outputs
   xprop: PASS
   pin order: PASS, the ECO'd top keeps the frozen top's PHY-side pin order
   buffer count: PASS, 14959 repeaters, tables in build/checks_eco/buffer_count
   buffer count: PASS, 14091 repeaters off the clock trees, limit 23300
   eco reroutes: 95 nets new, pins changed by the patch
   eco reroutes: 790 nets rerouted, pins unchanged
   eco reroutes: 81 nets rerouted, pins changed by the patch
   eco reroutes: the wiring box of the farthest of them lies 91.1 um from a new cell or used spare
   eco reroutes: 966 nets differ, 790 of them with pins the patch did not change; list in build/checks_eco/eco_reroutes.tsv
   eco layers: changed: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   eco layers: unchanged: V0 V7 M8 V8 M9 V9 Pad
   abstract compare: 42 port figures at 2 corners, largest difference 3.2 ps, 0 over 5.0 ps; table in build/checks_eco/abstract_compare/abstract_derated.rst

Every file that the ECO'd top's checks wrote and that was compared (the per-lane sheet, the
cell mix, the chain table, the changed layers, the rerouted nets, the pin order, the spare
check's figures, the flat timing's slack tables, the repeater table and the abstract
comparison's table) is byte for byte that of flat-eco-3 and compare-9 on eco-19's layout. The
frozen levels' checks passed as in release 1.3.1's run (flat-13, compare-8), with the same
figures. The ECO'd top's views were written from signoff-eco-8's extraction, one corner a
session. ``make signoff`` ended with exit status 0.

Layouts and views
-----------------

``make release-hashes`` found both levels' final DEFs and views equal to
``runs/release_1_3.sha256``, so the lane and the frozen top are release 1.3.1's layouts. ``make
handoff HANDOFF_RUN=release-1.4 HANDOFF_COMMIT=56216ac
HANDOFF_PREVIOUS=runs/manifest_release_1_3_1.csv`` copied the 20 views, the top's being the ECO'd
top's, and its manifest is ``runs/manifest_release_1_4.csv``. It marks 12 views the same as
release 1.3.1's and 8 changed:

- the ECO'd top's GDS, its three Liberty views, its netlist and its SPEF, which the ECO changed;
  its LEF is the same, since the ECO keeps the outline and the pins;
- the lane sheet, which now comes from flat timing of the ECO'd top: 12 of its rows differ,
  ``core_clk`` setup at SS +26.6 ps (+32.5 ps before) and ``core_clk`` skew at FF 44.0 ps
  (43.9 ps) among them (run record "Release 1.4 ECO", section "Timing by scene");
- the lane's GDS and SPEF. The lane's final DEF and views equal release 1.3's hashes, and the
  SPEF and GDS carry the date of their writing, as in release 1.3.1's run. Release 1.3.1's
  hand-off streams are not on this machine, so the lane's GDS was not compared with ``strmcmp``
  here, and its SPEF's other lines were not compared.

Not checked
-----------

The GDS streams were compared by ``strmcmp`` and not byte for byte, since each carries its date.
The ``tree`` column of the manifest reads ``not checked``. CI was not part of this run; its run
on the landed commit is given in the README.

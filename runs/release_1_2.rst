Release 1.2 run
===============

Release 1.2 was built and signed off by one ``make signoff SIGNOFF_FLAGS=--release`` from a clean
clone of commit 80c2fc4, with ``build/`` linked to an empty folder, so that the sign-off command
applied its release bars to the lane, the frozen top and the patched top and compared their
figures with ``runs/signoff.csv``. That file holds the recorded runs signoff-lane-8, signoff-top-6
and signoff-eco-1, whose layouts are the release's: the final DEFs of the lane, the frozen top and
the patched top are byte for byte the same in both builds (SHA-256 ``6a213fbd86dcc303``...,
``bc15c0d5ec6a64b1``... and ``25f0039fe86fb751``...), and the first two are release 1.1's. The run
started at Mon Dec 21 19:11:12 UTC 2026 and ended at Mon Dec 21 21:24:30 UTC 2026 (2 h 13 min), on eight threads for the
layout stages. ``make handoff HANDOFF_RUN=release-1.2 HANDOFF_COMMIT=80c2fc4`` then copied the
views.

The runs of the release are signoff-lane-10, signoff-top-8 and signoff-eco-4 (the sign-off
command), flat-10 (the project's checks of the frozen levels), flat-eco-2 (the same checks of the
patched top, with the reroute count) and compare-5 (the patched top's abstract against flat
timing).

Verdicts
--------

The lane (signoff-lane-10):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 9 s
   PASS  grid         7 of 7 items passed, 17 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  parasitics   3 of 3 items passed, 66 s
   PASS  electrical   13 of 13 items passed, 68 s
   PASS  slack        39 of 39 items passed, 71 s
   PASS  corners      11 of 11 items passed, 72 s
   PASS  crossings    7 of 7 items passed, 89 s
   PASS  lvs          7 of 7 items passed, 95 s
   PASS  routing      5 of 5 items passed, 115 s
   PASS  coverage     3 of 3 items passed, 138 s
   PASS  equiv        5 of 5 items passed, 138 s
   PASS  bench        17 of 17 items passed, 162 s
   PASS  clocks       19 of 19 items passed, 206 s
   PASS  constrained  19 of 19 items passed, 206 s
   PASS  exceptions   3 of 3 items passed, 206 s
   PASS  sdc          25 of 25 items passed, 208 s
   PASS  gatesim      22 of 22 items passed, 236 s
   PASS  rtl          6 of 6 items passed, 293 s
   PASS  power        6 of 6 items passed, 304 s
   PASS  mutants      2 of 2 items passed, 306 s
   PASS  ir           2 of 2 items passed, 326 s
   PASS  drc          3 of 3 items passed, 328 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lnk_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The frozen top, the ECO's start (signoff-top-8):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  placement    4 of 4 items passed, 93 s
   PASS  bench        33 of 33 items passed, 133 s
   PASS  design       14 of 14 items passed, 145 s
   PASS  crossings    7 of 7 items passed, 165 s
   PASS  grid         7 of 7 items passed, 186 s
   PASS  coverage     3 of 3 items passed, 189 s
   PASS  macros       11 of 11 items passed, 212 s
   PASS  parasitics   3 of 3 items passed, 408 s
   PASS  electrical   13 of 13 items passed, 409 s
   PASS  corners      11 of 11 items passed, 415 s
   PASS  slack        42 of 42 items passed, 415 s
   PASS  equiv        6 of 6 items passed, 480 s
   PASS  lvs          7 of 7 items passed, 685 s
   PASS  power        21 of 21 items passed, 806 s
   PASS  gatesim      24 of 24 items passed, 1149 s
   PASS  rtl          7 of 7 items passed, 1197 s
   PASS  ir           2 of 2 items passed, 1285 s
   PASS  mutants      2 of 2 items passed, 1522 s
   PASS  routing      5 of 5 items passed, 1594 s
   PASS  drc          3 of 3 items passed, 1919 s
   PASS  exceptions   3 of 3 items passed, 3333 s
   PASS  clocks       13 of 13 items passed, 3333 s
   PASS  constrained  19 of 19 items passed, 3334 s
   PASS  sdc          40 of 40 items passed, 3337 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lnk_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The patched top (signoff-eco-4):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 65 s
   PASS  structure    7 of 7 items passed, 89 s
   PASS  placement    4 of 4 items passed, 110 s
   PASS  bench        33 of 33 items passed, 169 s
   PASS  grid         7 of 7 items passed, 238 s
   PASS  design       14 of 14 items passed, 269 s
   PASS  crossings    7 of 7 items passed, 272 s
   PASS  parasitics   3 of 3 items passed, 289 s
   PASS  electrical   13 of 13 items passed, 305 s
   PASS  slack        42 of 42 items passed, 317 s
   PASS  corners      11 of 11 items passed, 329 s
   PASS  macros       11 of 11 items passed, 335 s
   PASS  coverage     3 of 3 items passed, 355 s
   PASS  frozen       7 of 7 items passed, 402 s
   PASS  lvs          7 of 7 items passed, 754 s
   PASS  power        21 of 21 items passed, 763 s
   PASS  equiv        6 of 6 items passed, 838 s
   PASS  rtl          7 of 7 items passed, 884 s
   PASS  gatesim      24 of 24 items passed, 898 s
   PASS  ir           2 of 2 items passed, 1106 s
   PASS  mutants      2 of 2 items passed, 1202 s
   PASS  routing      5 of 5 items passed, 1274 s
   PASS  drc          3 of 3 items passed, 1498 s
   PASS  exceptions   3 of 3 items passed, 2248 s
   PASS  clocks       13 of 13 items passed, 2248 s
   PASS  constrained  19 of 19 items passed, 2248 s
   PASS  sdc          40 of 40 items passed, 2249 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 110 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lnk_top_eco: 32 passed; not applicable: antenna, rebuilt

Project checks
--------------

Of the frozen levels (flat-10):

.. code-block:: text

   flat timing func SS: done in 210 s
   flat timing func FF: done in 211 s
   flat timing shift SS: done in 215 s
   flat timing shift FF: done in 216 s
   lane sheet: PASS
   cell mix: pass lane: 279 SLVT of 13442 cells, 2.1%, limit 32%
   cell mix: pass top: 836 SLVT of 62933 cells, 1.3%, limit 32%
   cell mix: pass port: 3068 SLVT of 170469 cells, 1.8%, limit 32%
   cell mix: PASS
   scan shift: lnk_lane, final netlist
   scan shift: 2 chains, 5358 scan flops, 2745 shift cycles
   SCAN SHIFT PASS
   scan shift: lnk_top, final netlist, lanes from the final netlist
   scan shift: 24 chains, 57865 scan flops, 2745 shift cycles
   SCAN SHIFT PASS
   xprop: 16900 samples of outputs over 650 core cycles, 0 unknown in 0 outputs
   xprop: PASS
   pin order: 8 lanes of 131 PHY pins in order, on their tracks, pitch 57.888 um, lane 0 at 116.640 um, each below the lane's own pin
   buffer count: PASS, 15025 repeaters, tables in build/checks/buffer_count
   buffer count: PASS, 1951 repeaters, tables in build/checks/buffer_count_lane
   release hashes: PASS, 10 files equal to runs/release_1_1.sha256

Of the patched top (flat-eco-2) and its abstract (compare-5):

.. code-block:: text

   flat timing func SS: done in 133 s
   flat timing func FF: done in 127 s
   flat timing shift SS: done in 138 s
   flat timing shift FF: done in 147 s
   lane sheet: PASS
   cell mix: pass lane: 279 SLVT of 13442 cells, 2.1%, limit 32%
   cell mix: pass top: 836 SLVT of 62995 cells, 1.3%, limit 32%
   cell mix: pass port: 3068 SLVT of 170531 cells, 1.8%, limit 32%
   cell mix: PASS
   scan shift: 24 chains, 57873 scan flops, 2745 shift cycles
   SCAN SHIFT PASS
   xprop: 16900 samples of outputs over 650 core cycles, 0 unknown in 0 outputs
   xprop: PASS
   pin order: 8 lanes of 131 PHY pins in order, on their tracks, pitch 57.888 um, lane 0 at 116.640 um, each below the lane's own pin
   pin order: the patched top keeps the frozen top's PHY-side pin order
   buffer count: PASS, 15025 repeaters, tables in build/checks_eco/buffer_count
   buffer count: PASS, 1951 repeaters, tables in build/checks_eco/buffer_count_lane
   eco reroutes: 64 nets new, pins changed by the patch
   eco reroutes: 2 nets removed, pins changed by the patch
   eco reroutes: 85 nets rerouted, pins unchanged
   eco reroutes: 39 nets rerouted, pins changed by the patch
   eco reroutes: 190 nets differ, 85 of them with pins the patch did not change; list in build/checks_eco/eco_reroutes.tsv
   abstract compare: 42 port figures at 2 corners, largest difference 4.0 ps, 0 over 5.0 ps; table in build/checks_eco/abstract_compare/abstract_derated.rst

All 26 chains of the frozen levels and all 24 of the patched top with its lanes read PASS, 64 bits
compared, 0 wrong, 0 unknown. The patched top's chains hold 57,873 scan flops, eight more than
release 1.1's, all of them in chain 19, which grows from 1,876 to 1,884 flops. The repeater
counts include the clock trees (851 cells at the top, 281 in the lane), and the patched top keeps
release 1.1's 14,174 off its trees: the ECO's inverters drive logic and are no repeaters.

The patched bench (``make eco-bench``, with the receive latency monitors) passed all 18 runs, the
twelve of the design's bench and the six of the ECO, in 70.8 s together, and each printed
``FIGURE rx_sram_cycles_max 6``. The workload printed 999.5 flits per thousand cycles out and 1000
in, and ``block_traffic`` 749.5 out with one of the four instances blocked.

Figures against release 1.1
---------------------------

====================================  =================  =================  =============
Figure                                Release 1.1        Release 1.2        Run
====================================  =================  =================  =============
Top setup at SS / hold at FF          +20.7 / +10.2      +23.2 / +10.2      signoff-eco-4
Flat setup, top ``core_clk`` / lanes  +8.1 / +27.1       +8.7 / +27.1       flat-eco-2
Flat hold at FF                       +7.3               +7.3               flat-eco-2
``core_clk`` insertion, SS / FF       396.2 / 263.2      396.2 / 263.2      flat-eco-2
``core_clk`` skew, SS / FF            68.7 / 53.8        68.8 / 53.8        flat-eco-2
Top cells / cell area                 62,933 / 10,449.8  62,995 / 10,457.0  signoff-eco-4
Whole port power (TT)                 219.15 mW          219.17 mW          signoff-eco-4
Static IR drop, top                   1.29%              1.29%              signoff-eco-4
Top abstract against flat, worst      22.9 ps            4.0 ps             compare-5
====================================  =================  =================  =============

No slack fell below release 1.1's; ``core_clk`` skew at SS rose by 0.1 ps within its 100 ps.

Not checked
-----------

The GDS streams were compared by their merge log and sign-off checks, not byte for byte, since
each carries its date. After the release run, ``.ci/run`` passed from a fresh clone of commit
80c2fc4 with an empty HOME in 663 s on an otherwise idle machine.

Views
-----

``make handoff HANDOFF_RUN=release-1.2 HANDOFF_COMMIT=80c2fc4`` copied 20 views. The top's
views are the patched top's, and the manifest's last column names each file against release 1.1's
manifest (``runs/manifest_release_1_1.csv``). The ``tree`` column reads ``not checked``.

.. list-table::
   :header-rows: 1
   :widths: 34 14 24 28

   * - File
     - Bytes
     - SHA-256
     - Against release 1.1
   * - ``lnk_lane/lnk_lane.gds``
     - 21,471,066
     - ``450798021eb6ef86``...
     - changed: the stream's date alone
   * - ``lnk_lane/lnk_lane.lef``
     - 62,593
     - ``c20292b3c01bd462``...
     - same
   * - ``lnk_lane/lnk_lane_ss.lib``
     - 1,149,249
     - ``a4eb3293cfa138ba``...
     - same
   * - ``lnk_lane/lnk_lane_tt.lib``
     - 1,136,086
     - ``173555f54928dd6c``...
     - same
   * - ``lnk_lane/lnk_lane_ff.lib``
     - 1,133,649
     - ``1b9a979a824aabc1``...
     - same
   * - ``lnk_lane/lnk_lane.v``
     - 1,922,019
     - ``3c4878c45db540f9``...
     - same
   * - ``lnk_lane/lnk_lane_nominal_rc.spef``
     - 27,611,126
     - ``48936e8940b989d0``...
     - changed: its ``*DATE`` line alone
   * - ``lnk_lane/lnk_lane.func.sdc``
     - 3,318
     - ``0800094f64fdbe3d``...
     - same
   * - ``lnk_lane/lnk_lane.shift.sdc``
     - 1,537
     - ``cc8a72424da2fe63``...
     - same
   * - ``lnk_top/lnk_top.gds``
     - 166,446,114
     - ``fe9d775ba1c26777``...
     - changed: the patched top
   * - ``lnk_top/lnk_top.lef``
     - 355,937
     - ``d497292bc15d0298``...
     - same
   * - ``lnk_top/lnk_top_ss.lib``
     - 5,513,741
     - ``e8bd007b250fe3b4``...
     - changed: the patched top
   * - ``lnk_top/lnk_top_tt.lib``
     - 5,286,945
     - ``85ed6f314e4e9995``...
     - changed: the patched top
   * - ``lnk_top/lnk_top_ff.lib``
     - 5,372,266
     - ``5e099ce12bd6cc37``...
     - changed: the patched top
   * - ``lnk_top/lnk_top.v``
     - 8,556,408
     - ``fcb05d984c411566``...
     - changed: the patched top
   * - ``lnk_top/lnk_top_nominal_rc.spef``
     - 142,163,834
     - ``e6237913c28b3377``...
     - changed: the patched top
   * - ``lnk_top/lnk_top.func.sdc``
     - 4,262
     - ``d70ca981e049b54f``...
     - same
   * - ``lnk_top/lnk_top.shift.sdc``
     - 4,346
     - ``2935cd7a91ba6f8c``...
     - same
   * - ``pin_order.csv``
     - 75,501
     - ``4affbbd0b7b2bb69``...
     - same
   * - ``lane_sheet.csv``
     - 13,871
     - ``e37411e767ac80bb``...
     - changed: the patched top's flat timing

The lane's layout, views, netlist and constraints are release 1.1's: its GDS stream and SPEF differ
only in the date that each carries (the SPEF's ``*DATE`` line; the rest of the file is byte for
byte the same). The top's LEF is unchanged, since the ECO kept its outline, pins and blockages.


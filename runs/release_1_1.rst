Release 1.1 run
===============

Release 1.1 was built and signed off by one ``make signoff SIGNOFF_FLAGS=--release`` from a clean
clone of commit f19258e, with ``build/`` linked to an empty folder, so that the sign-off command
applied its release bars at both levels and compared the figures with ``runs/signoff.csv``. That
file holds the recorded runs signoff-lane-8 (commit f98844a) and signoff-top-6 (commit ef08795),
whose layouts are the release's: the final DEF of both levels is byte for byte the same in both
builds (SHA-256 ``6a213fbd86dcc303``... for the lane and ``bc15c0d5ec6a64b1``... for the top). The
run started at Mon Dec 21 15:04:36 UTC 2026 and ended at Mon Dec 21 16:39:04 UTC 2026, on eight
threads for the layout stages. ``make handoff HANDOFF_RUN=release-1.1 HANDOFF_COMMIT=f19258e``
then copied the views.

The runs of the release are signoff-lane-9 and signoff-top-7 (the sign-off command) and flat-9
(the project's checks on the sign-off command's netlists and extraction). Release 1.0's figures
in the tables below come from run rebuild-1.0: commit 29e4464 built again with
``make backend-lnk_lane backend-lnk_top FLOW_THREADS=8``, whose Liberty views and LEF of both
levels equal release 1.0's manifest byte for byte, with the sign-off command's power and
parasitics checks (``--only power``, ``--only parasitics``) and the flat timing of that commit.

Verdicts
--------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 13 s
   PASS  grid         7 of 7 items passed, 25 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  crossings    7 of 7 items passed, 100 s
   PASS  lvs          7 of 7 items passed, 115 s
   PASS  electrical   13 of 13 items passed, 132 s
   PASS  parasitics   3 of 3 items passed, 134 s
   PASS  corners      11 of 11 items passed, 134 s
   PASS  slack        39 of 39 items passed, 135 s
   PASS  routing      5 of 5 items passed, 235 s
   PASS  equiv        5 of 5 items passed, 247 s
   PASS  bench        17 of 17 items passed, 290 s
   PASS  rtl          6 of 6 items passed, 409 s
   PASS  exceptions   3 of 3 items passed, 571 s
   PASS  clocks       19 of 19 items passed, 571 s
   PASS  constrained  19 of 19 items passed, 571 s
   PASS  sdc          25 of 25 items passed, 573 s
   PASS  coverage     3 of 3 items passed, 594 s
   PASS  gatesim      22 of 22 items passed, 594 s
   PASS  power        6 of 6 items passed, 624 s
   PASS  mutants      2 of 2 items passed, 644 s
   PASS  ir           2 of 2 items passed, 668 s
   PASS  drc          3 of 3 items passed, 677 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lnk_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 73 s
   PASS  structure    7 of 7 items passed, 99 s
   PASS  placement    4 of 4 items passed, 118 s
   PASS  design       14 of 14 items passed, 120 s
   PASS  bench        33 of 33 items passed, 158 s
   PASS  crossings    7 of 7 items passed, 208 s
   PASS  coverage     3 of 3 items passed, 225 s
   PASS  grid         7 of 7 items passed, 236 s
   PASS  parasitics   3 of 3 items passed, 358 s
   PASS  electrical   13 of 13 items passed, 359 s
   PASS  slack        42 of 42 items passed, 362 s
   PASS  corners      11 of 11 items passed, 362 s
   PASS  macros       11 of 11 items passed, 449 s
   PASS  equiv        6 of 6 items passed, 559 s
   PASS  lvs          7 of 7 items passed, 700 s
   PASS  power        21 of 21 items passed, 803 s
   PASS  gatesim      24 of 24 items passed, 884 s
   PASS  rtl          7 of 7 items passed, 967 s
   PASS  ir           2 of 2 items passed, 1308 s
   PASS  mutants      2 of 2 items passed, 1360 s
   PASS  routing      5 of 5 items passed, 1558 s
   PASS  drc          3 of 3 items passed, 1776 s
   PASS  exceptions   3 of 3 items passed, 3147 s
   PASS  clocks       13 of 13 items passed, 3148 s
   PASS  constrained  19 of 19 items passed, 3148 s
   PASS  sdc          40 of 40 items passed, 3150 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lnk_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Project checks
--------------

.. code-block:: text

   flat timing func SS: done in 213 s
   flat timing func FF: done in 213 s
   flat timing shift SS: done in 173 s
   flat timing shift FF: done in 206 s
   lane sheet: PASS
   cell mix: pass lane: 279 SLVT of 13442 cells, 2.1%, limit 32%
   cell mix: pass top: 836 SLVT of 62933 cells, 1.3%, limit 32%
   cell mix: pass port: 3068 SLVT of 170469 cells, 1.8%, limit 32%
   cell mix: pass lane at the floorplan: 57.6%, target 58% within 1
   cell mix: PASS
   scan shift: lnk_lane, final netlist
   scan shift: 2 chains, 5358 scan flops, 2745 shift cycles
   scan shift: lnk_top, final netlist, lanes from the final netlist
   scan shift: 24 chains, 57865 scan flops, 2745 shift cycles
   xprop: 16900 samples of outputs over 650 core cycles, 0 unknown in 0 outputs
   xprop: PASS
   pin order: 8 lanes of 131 PHY pins in order, on their tracks, pitch 57.888 um, lane 0 at 116.640 um, each below the lane's own pin
   buffer count: PASS, 15025 repeaters, tables in build/checks/buffer_count
   buffer count: PASS, 1951 repeaters, tables in build/checks/buffer_count_lane

All 26 chains of the scan shift simulation (2 of the lane alone, 24 of the top with its lanes)
read PASS, 64 bits compared, 0 wrong, 0 unknown; the log holds no FAIL line. The repeater counts
on the last two lines include the clock trees (851 cells at the top, 281 in the lane).

Repeaters beside release 1.0
----------------------------

``make buffer-count`` on the final netlists: cells of buffer, delay and inverter masters that
synthesis did not make, off the clock trees, by the class of net that they serve. Delay is the
number of delay cells (``HB1xp67`` to ``HB4xp67``), hold the number that hold repair placed,
and area is in um2. Release 1.0 is run rebuild-1.0, whose counts equal those of release 1.0's own
run.

Top:

=======================  =========  =========  =========  =========  ========  ========  ========  ========
Class                    Cells 1.0  Cells 1.1  Delay 1.0  Delay 1.1  Hold 1.0  Hold 1.1  Area 1.0  Area 1.1
=======================  =========  =========  =========  =========  ========  ========  ========  ========
scan enable                  2,503      1,371        356          0         0         0     211.2     146.6
fabric ports                 3,275      2,356      2,081      1,246     1,636     1,319     302.6     203.0
lane PHY pins                1,024      1,024          0          0         0         0     104.5     104.5
ring and scan ports            816        333         68         76        33        78      86.1      30.6
other ports                      1          1          0          0         0         0       0.1       0.1
lane core-side pins          3,174      1,356        284        741        42       762     302.2     100.0
lane ring and scan pins        362         59         53          0         0         0      30.4       5.4
SRAM pins                    4,363      1,568        647      1,128       526     1,371     475.6     107.5
internal logic              19,462      6,106      5,304      2,342     2,037     2,439   1,793.1     500.6
Total                       34,980     14,174      8,793      5,533     4,274     5,969   3,305.9   1,198.2
=======================  =========  =========  =========  =========  ========  ========  ========  ========

Lane:

===================  =========  =========  =========  =========  ========  ========  ========  ========
Class                Cells 1.0  Cells 1.1  Delay 1.0  Delay 1.1  Hold 1.0  Hold 1.1  Area 1.0  Area 1.1
===================  =========  =========  =========  =========  ========  ========  ========  ========
scan enable                346        122         20          0         0         0      30.5      12.8
lane PHY pins              244        207        244        207       244       207      20.5      17.7
ring and scan ports         46         45         19          0         1         0       4.1       4.0
lane core-side pins        336        248        318        143       104        14      26.3      18.7
internal logic           1,467      1,048        771        340       643       359     111.1      81.6
Total                    2,439      1,670      1,372        690       992       580     192.6     134.6
===================  =========  =========  =========  =========  ========  ========  ========  ========

The top's repeaters fell by 59.5% (target: at most 23,300) and the lane's by 31.5% (target: at
most 1,829, a quarter fewer than 2,439). By operation and the stage that added them, the top of
release 1.1 (release 1.0 in the run record "Release run"):

===============  =============  =========  ==========  ============  ======  =====  =======
Operation        before_repair  placement  clock_tree  global_route  routed  Cells     Area
===============  =============  =========  ==========  ============  ======  =====  =======
synthesis                   82          0           0             0       0     82     8.69
project scripts              0       1359        1048             0       0   2407   252.50
port buffering               0          0         870             0       0    870    75.71
design repair                0       2163          61            31       0   2255   220.20
setup repair                 0       1693         699           199       0   2591   227.65
hold repair                  0          0        2877          3089       3   5969   413.40
Total                       82       5215        5555          3319       3  14174  1198.16
===============  =============  =========  ==========  ============  ======  =====  =======

The clock trees hold 851 more at the top (851 in release 1.0) and 281 in the lane (271).

Area and power
--------------

Standard-cell area from the sign-off size check, and power at the workload activity of each
level's sign-off power check (TT, activity from a run without cell delays), split by the power
check's per-instance table:

=================================  ===========  ===========
Figure                             Release 1.0  Release 1.1
=================================  ===========  ===========
Lane cell area (um2)               2,936.2      2,879.2
Top cell area (um2)                12,754.2     10,449.8
Whole port cell area (um2)         36,244.0     33,483.4
Lane internal power (mW)           4.984        5.033
Lane switching power (mW)          2.927        2.911
Lane leakage power (mW)            0.018        0.018
Lane power (mW)                    7.929        7.962
Top cells, internal (mW)           21.276       18.485
Top cells, switching (mW)          13.659       13.558
Top cells, leakage (mW)            0.073        0.060
Top cells (mW)                     35.008       32.103
SRAMs, Liberty view (mW)           63.30        63.35
SRAMs, 3 mW each assumed (mW)      60.00        60.00
Eight lanes (mW)                   63.43        63.70
Whole port (mW)                    221.74       219.15
=================================  ===========  ===========

The SRAM rows are estimates: the kit's SRAM view is typical only, and the sign-off command adds
the specification's 3 mW an SRAM to it. The lane's power rose by 0.4%: its clock tree power went
from 1.287 mW to 1.377 mW, with 275 clock buffers in place of 265 in the new placement, while its
combinational power fell from 2.575 mW to 2.512 mW.

The top's synthesized netlist is not release 1.0's (47,288 cells against 49,871), although no RTL
or synthesis setting changed: synthesis of the top reads the lane's Liberty view, which the new
lane layout changed. The sign-off command's equivalence and RTL checks pass on it.

Views
-----

``make handoff`` of the release run. The ``tree`` column of the manifest reads ``not checked``.

.. list-table::
   :header-rows: 1
   :widths: 38 14 48

   * - File
     - Bytes
     - SHA-256
   * - ``lnk_lane/lnk_lane.gds``
     - 21,471,066
     - ``456438fdbea2b174``...
   * - ``lnk_lane/lnk_lane.lef``
     - 62,593
     - ``c20292b3c01bd462``...
   * - ``lnk_lane/lnk_lane_ss.lib``
     - 1,149,249
     - ``a4eb3293cfa138ba``...
   * - ``lnk_lane/lnk_lane_tt.lib``
     - 1,136,086
     - ``173555f54928dd6c``...
   * - ``lnk_lane/lnk_lane_ff.lib``
     - 1,133,649
     - ``1b9a979a824aabc1``...
   * - ``lnk_lane/lnk_lane.v``
     - 1,922,019
     - ``3c4878c45db540f9``...
   * - ``lnk_lane/lnk_lane_nominal_rc.spef``
     - 27,611,126
     - ``11504cccb223b564``...
   * - ``lnk_lane/lnk_lane.func.sdc``
     - 3,318
     - ``0800094f64fdbe3d``...
   * - ``lnk_lane/lnk_lane.shift.sdc``
     - 1,537
     - ``cc8a72424da2fe63``...
   * - ``lnk_top/lnk_top.gds``
     - 166,255,026
     - ``cd9eb868a056f956``...
   * - ``lnk_top/lnk_top.lef``
     - 355,937
     - ``d497292bc15d0298``...
   * - ``lnk_top/lnk_top_ss.lib``
     - 5,636,923
     - ``6d8e92c7abbf8ec5``...
   * - ``lnk_top/lnk_top_tt.lib``
     - 5,388,006
     - ``b4c09a9fa52db032``...
   * - ``lnk_top/lnk_top_ff.lib``
     - 5,478,175
     - ``36a0d5a9f605752f``...
   * - ``lnk_top/lnk_top.v``
     - 8,545,959
     - ``b8ea322b84394063``...
   * - ``lnk_top/lnk_top_nominal_rc.spef``
     - 141,822,387
     - ``e5ac92ec912eb08d``...
   * - ``lnk_top/lnk_top.func.sdc``
     - 4,262
     - ``d70ca981e049b54f``...
   * - ``lnk_top/lnk_top.shift.sdc``
     - 4,346
     - ``2935cd7a91ba6f8c``...
   * - ``pin_order.csv``
     - 75,501
     - ``4affbbd0b7b2bb69``...
   * - ``lane_sheet.csv``
     - 13,871
     - ``255b60aac11d85ee``...

The lane's and the top's LEF and the pin order are the same files as in release 1.0 (equal
SHA-256), since neither outline nor pin moved.

What was not run
----------------

The comparison of the top's abstract with flat timing ran on the same layouts in run compare-3,
not in this run. The project's bench with the receive latency monitors (``make bench-top``) is
not part of ``make signoff``; CI runs it. The typical-corner abstracts were built but not
compared or timed by anything beyond their build. The sign-off command's equivalence check notes
that it is not a full proof: 62 compare points of the lane and 64 of the top rest on 20,000
random cycles; the points that it names are CRC registers.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of commit d108aea (the last commit that changes what CI runs), with
an empty HOME and nothing else running on the machine, started at Mon Dec 21 16:40:31 UTC 2026,
ended at Mon Dec 21 16:52:29 UTC 2026 (718 s) and exited 0. Among its lines:

.. code-block:: text

   buffer count selftest: lane_clean accepted as expected
   buffer count selftest: lane_unknown_port refused as expected
   buffer count selftest: PASS, 7 cases


Release 1.3 run
===============

Release 1.3 was built by one ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit 4747350 in a folder of its own, with ``build/`` linked to an empty folder, so that the
sign-off command applied its release bars to both levels and compared their figures with
``runs/signoff.csv``. That file holds the lane's recorded run signoff-lane-11 and the top's
recorded checks signoff-top-9, whose layouts are the release's: the final DEFs of the lane and
the top are byte for byte the same in both builds (SHA-256 ``8a4ce2fd1e2fa5e2``... and
``3f1a6e1414eaa9e8``...). The run started at Tue Dec 22 01:49:38 UTC 2026 and ended at 02:59:26 UTC (1 h 10 min) on eight threads for the layout stages. A first start of the
release run was stopped after its top had begun sign-off, because an earlier start in another
folder was still writing to the same build folder; the run recorded here is the second, from an
empty folder.

The runs of the release are signoff-lane-12 and signoff-top-10 (the sign-off command), flat-12
(the project's checks) and compare-7 (the top's abstract against flat timing).

Verdicts
--------

The lane (signoff-lane-12):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 8 s
   PASS  grid         7 of 7 items passed, 15 s
   PASS  size         2 of 2 items passed, 25 s
   PASS  structure    7 of 7 items passed, 25 s
   PASS  design       14 of 14 items passed, 36 s
   PASS  crossings    7 of 7 items passed, 52 s
   PASS  equiv        5 of 5 items passed, 52 s
   PASS  bench        17 of 17 items passed, 53 s
   PASS  parasitics   3 of 3 items passed, 57 s
   PASS  electrical   13 of 13 items passed, 58 s
   PASS  slack        39 of 39 items passed, 60 s
   PASS  corners      11 of 11 items passed, 61 s
   PASS  coverage     3 of 3 items passed, 62 s
   PASS  lvs          7 of 7 items passed, 85 s
   PASS  routing      5 of 5 items passed, 101 s
   PASS  rtl          6 of 6 items passed, 155 s
   PASS  clocks       19 of 19 items passed, 167 s
   PASS  exceptions   3 of 3 items passed, 167 s
   PASS  constrained  19 of 19 items passed, 167 s
   PASS  sdc          25 of 25 items passed, 167 s
   PASS  gatesim      22 of 22 items passed, 181 s
   PASS  power        6 of 6 items passed, 190 s
   PASS  ir           2 of 2 items passed, 227 s
   PASS  mutants      2 of 2 items passed, 236 s
   PASS  drc          3 of 3 items passed, 244 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS lnk_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top (signoff-top-10):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 46 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  grid         7 of 7 items passed, 78 s
   FAIL  design       13 of 14 items passed, 113 s
           fail bench/runs: 18 runs (at most 12) [open: tool: the design check allows a bench twelve runs at most ("18 runs (at most 12)"), and the top's bench has eighteen, the twelve of release 1.1 and the six INSTANCE_BLOCK runs. The command's bench check runs and passes all eighteen; make bench-top runs them too, with the receive latency monitors.]
   PASS  bench        39 of 39 items passed, 117 s
   PASS  macros       11 of 11 items passed, 117 s
   PASS  crossings    7 of 7 items passed, 142 s
   PASS  coverage     3 of 3 items passed, 156 s
   PASS  parasitics   3 of 3 items passed, 289 s
   PASS  electrical   13 of 13 items passed, 292 s
   PASS  slack        42 of 42 items passed, 295 s
   PASS  corners      11 of 11 items passed, 295 s
   PASS  lvs          7 of 7 items passed, 462 s
   PASS  equiv        6 of 6 items passed, 497 s
   PASS  rtl          7 of 7 items passed, 562 s
   PASS  routing      5 of 5 items passed, 803 s
   PASS  power        21 of 21 items passed, 818 s
   PASS  ir           2 of 2 items passed, 971 s
   PASS  gatesim      36 of 36 items passed, 1016 s
   PASS  mutants      2 of 2 items passed, 1348 s
   PASS  drc          3 of 3 items passed, 1453 s
   PASS  exceptions   3 of 3 items passed, 2416 s
   PASS  clocks       13 of 13 items passed, 2416 s
   PASS  constrained  19 of 19 items passed, 2417 s
   PASS  sdc          40 of 40 items passed, 2418 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL lnk_top (not signed off): 29 passed; failed: design; not applicable: frozen, antenna, rebuilt, faults

The top passed every check but one: the design check refuses its bench of eighteen runs, the
twelve of release 1.1 and the six ``INSTANCE_BLOCK`` runs, since it allows twelve. The row
``lnk_top:design:bench/runs`` in ``signoff/pending`` lists this as a fault of the command, and
under the release bars, where nothing may be open, it makes the verdict SIGNOFF FAIL rather than
OPEN. The bench check ran and passed all eighteen runs (39 items), gate-level simulation ran them
on both netlists from all four starts (36 items), coverage reached 98.6% of lines and 97.2% of
branches over them, and the mutants caught 30 of 30 and 20 of 20. The record check compared 24
figures with ``runs/signoff.csv`` and found every one within 2%.

No check flagged a spare cell, at either level, and neither configuration lists one.

Project checks
--------------

Of both levels (flat-12), each check as ``make signoff`` ran it:

.. code-block:: text

   flat timing func SS: done in 187 s
   flat timing func FF: done in 182 s
   flat timing shift SS: done in 169 s
   flat timing shift FF: done in 176 s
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
   spare check: PASS area: spares 16.80 um2, 0.58% of 2885.3 um2 of design cells, limit 2.00%
   spare check: PASS coverage: worst 28.43 um, u_rx.rx_count\[2\]$_DFF_P_ at (20.115, 44.955) to spare_1_0, limit 30 um
   spare check: PASS, 9 items
   spare check: PASS area: spares 167.96 um2, 1.61% of 10413.6 um2 of design cells, limit 2.00%
   spare check: PASS coverage: worst 29.27 um, _073815_ at (496.530, 124.065) to spare_7_6, limit 30 um
   spare check: PASS coverage control: worst 13.85 um, u_queue_mem.stage4_flit\[40\]$_DFF_P_ at (164.619, 113.265) to spare_4_2, limit 15 um
   spare check: PASS, 10 items
   release hashes: PASS, 10 files equal to runs/release_1_3.sha256
   abstract compare: 42 port figures at 2 corners, largest difference 3.2 ps, 0 over 5.0 ps

The per-lane sheet, the cell mix and the repeater tables of flat-12 are byte for byte those of
flat-11, the checks of the recorded runs, and the abstract comparison (compare-7) gives
compare-6's 3.2 ps. Every chain of both levels read PASS, 64 bits compared, 0 wrong, 0 unknown,
and the spare registers are in none (16 in the lane, 288 in the port, left out by name). The
repeater counts include the clock trees (868 cells at the top, 254 in the lane); off the trees
they are 14,091 at the top and 1,818 in the lane. The release hashes include the top's views,
written from this run's own sign-off extraction, so that extraction repeats byte for byte.

``make signoff`` ended with an error because the top's sign-off run failed on the design check
alone; every project check passed.

Not checked
-----------

The GDS streams were compared by their merge log and the sign-off checks, not byte for byte,
since each carries its date. The top's endpoint and exception counts in ``runs/signoff.csv`` are
release 1.1's recorded figures, which the record check held this run within 2% of; signoff-top-9
did not renew them. After the release run, ``.ci/run`` passed from a fresh clone
of commit ae9c980 (the release commit with documents added) with an empty HOME in 617 s on an
otherwise idle machine.

Views
-----

``make handoff HANDOFF_RUN=release-1.3 HANDOFF_COMMIT=4747350`` with release 1.2's manifest
(``runs/manifest_release_1_2.csv``) as ``HANDOFF_PREVIOUS`` copied 20 views, and its manifest is
``runs/manifest_release_1_3.csv``. Both LEF views and both constraint sets equal release 1.2's,
so the pins and their shapes are unchanged. The ``tree`` column reads ``not checked``.

.. list-table::
   :header-rows: 1
   :widths: 34 14 24 28

   * - File
     - Bytes
     - SHA-256
     - Against release 1.2
   * - ``lnk_lane/lnk_lane.gds``
     - 21,901,906
     - ``8a42921694d802da``...
     - changed
   * - ``lnk_lane/lnk_lane.lef``
     - 62,593
     - ``c20292b3c01bd462``...
     - same
   * - ``lnk_lane/lnk_lane_ss.lib``
     - 1,159,010
     - ``74987078301696bd``...
     - changed
   * - ``lnk_lane/lnk_lane_tt.lib``
     - 1,140,931
     - ``101c40463e84be31``...
     - changed
   * - ``lnk_lane/lnk_lane_ff.lib``
     - 1,136,136
     - ``27dba2e3b9925b1d``...
     - changed
   * - ``lnk_lane/lnk_lane.v``
     - 1,937,992
     - ``74c94ed6fd906978``...
     - changed
   * - ``lnk_lane/lnk_lane_nominal_rc.spef``
     - 28,388,846
     - ``22bfceede1a99178``...
     - changed
   * - ``lnk_lane/lnk_lane.func.sdc``
     - 3,318
     - ``0800094f64fdbe3d``...
     - same
   * - ``lnk_lane/lnk_lane.shift.sdc``
     - 1,537
     - ``cc8a72424da2fe63``...
     - same
   * - ``lnk_top/lnk_top.gds``
     - 155,311,574
     - ``e4d183e609e29a51``...
     - changed
   * - ``lnk_top/lnk_top.lef``
     - 355,937
     - ``d497292bc15d0298``...
     - same
   * - ``lnk_top/lnk_top_ss.lib``
     - 5,565,785
     - ``3f1e4c3b43dd1950``...
     - changed
   * - ``lnk_top/lnk_top_tt.lib``
     - 5,328,901
     - ``d54d14d93f69614b``...
     - changed
   * - ``lnk_top/lnk_top_ff.lib``
     - 5,396,874
     - ``2cbafbfa8d91bb68``...
     - changed
   * - ``lnk_top/lnk_top.v``
     - 8,684,873
     - ``eb1fe7b65fa42972``...
     - changed
   * - ``lnk_top/lnk_top_nominal_rc.spef``
     - 145,986,876
     - ``01663caec74daff6``...
     - changed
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
     - 13,872
     - ``8552d55b0fba1e90``...
     - changed

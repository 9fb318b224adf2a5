Release run
===========

Release 1.0 was built and signed off by one ``make signoff`` from a clean checkout of commit
29e4464, with ``build/`` linked to an empty folder and ``SIGNOFF_FLAGS=--release``, so that the
sign-off command applied its release bars at both levels and compared the figures with
``runs/signoff.csv``. That file holds the recorded runs signoff-lane-5 and signoff-top-4 of
commit 3ff211f, whose layouts are the same as the release's: commit 3ff211f differs only in one
bench run, and the final DEF of both levels is byte for byte the same in both builds. The run
started at Mon Dec 21 07:18:43 UTC 2026 and ended at Mon Dec 21 09:29:55 UTC 2026, on eight threads for the layout stages. ``make handoff``
then copied the views.

The runs of the release are signoff-lane-7 and signoff-top-5 (the sign-off command) and flat-7
(the project's checks on the sign-off command's netlists and extraction).

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS lnk_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    7 of 7 items passed, 93 s
   PASS  placement    4 of 4 items passed, 123 s
   PASS  design       14 of 14 items passed, 128 s
   PASS  bench        33 of 33 items passed, 153 s
   PASS  coverage     3 of 3 items passed, 224 s
   PASS  parasitics   3 of 3 items passed, 446 s
   PASS  electrical   13 of 13 items passed, 446 s
   PASS  grid         7 of 7 items passed, 449 s
   PASS  slack        42 of 42 items passed, 549 s
   PASS  corners      11 of 11 items passed, 552 s
   PASS  crossings    7 of 7 items passed, 580 s
   PASS  equiv        6 of 6 items passed, 914 s
   PASS  macros       11 of 11 items passed, 926 s
   PASS  gatesim      24 of 24 items passed, 941 s
   PASS  power        21 of 21 items passed, 999 s
   PASS  lvs          7 of 7 items passed, 1115 s
   PASS  rtl          7 of 7 items passed, 1268 s
   PASS  ir           2 of 2 items passed, 1800 s
   PASS  mutants      2 of 2 items passed, 1950 s
   PASS  routing      5 of 5 items passed, 2068 s
   PASS  drc          3 of 3 items passed, 2634 s
   PASS  exceptions   3 of 3 items passed, 5523 s
   PASS  constrained  19 of 19 items passed, 5523 s
   PASS  clocks       13 of 13 items passed, 5524 s
   PASS  sdc          40 of 40 items passed, 5529 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lnk_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Project checks
--------------

.. code-block:: text

   flat timing func SS: done in 242 s
   flat timing func FF: done in 244 s
   flat timing shift SS: done in 275 s
   flat timing shift FF: done in 347 s
   lane sheet: PASS
   cell mix: PASS
   scan shift: lnk_lane, final netlist
   scan shift: 2 chains, 5358 scan flops, 2745 shift cycles
   scan shift: 2 chains, 2745 cycles of 10.0 ns
   scan shift: lnk_top, final netlist, lanes from the final netlist
   scan shift: 24 chains, 57865 scan flops, 2745 shift cycles
   scan shift: 24 chains, 2745 cycles of 10.0 ns
   xprop: simulating lnk_top and lnk_lane from reset, log build/sim/xprop.log
   xprop: resets released in core cycle 100
   xprop: 16900 samples of outputs over 650 core cycles, 0 unknown in 0 outputs
   xprop: PASS
   pin order: 8 lanes of 131 PHY pins in order, on their tracks, pitch 57.888 um, lane 0 at 116.640 um, each below the lane's own pin
   buffer count: PASS, 35831 repeaters, tables in build/checks/buffer_count

The per-chain lines of the scan shift simulation are left out above: all 26 (2 chains of the
lane alone, 24 of the top with its lanes) read PASS, 64 bits compared, 0 wrong, 0 unknown.

Repeaters of the top
--------------------

``make buffer-count`` on the top's final netlist. Cells and area (um2) of the repeaters off the
clock tree, by the class of net that they serve:

=======================  =======  ==============  ===========  ===========  =====  =======
Class                    Buffers  Inverter pairs  Delay cells  Hold repair  Cells     Area
=======================  =======  ==============  ===========  ===========  =====  =======
scan enable                 2147               0          356            0   2503   211.25
fabric ports                1194               0         2081         1636   3275   302.59
lane PHY pins               1024               0            0            0   1024   104.51
ring and scan ports          748               0           68           33    816    86.09
other ports                    1               0            0            0      1     0.15
lane core-side pins         2890               0          284           42   3174   302.20
lane ring and scan pins      299              10           53            0    362    30.41
SRAM pins                   3716               0          647          526   4363   475.60
internal logic             14154               4         5304         2037  19462  1793.06
Total                      26173              14         8793         4274  34980  3305.87
=======================  =======  ==============  ===========  ===========  =====  =======

By operation and the stage that added them, 18,190 came with placement, 9,132 with the clock
tree and its repair and 7,597 with global routing; 61 are from synthesis. Setup repair added
15,746, design repair (slew, load, fanout) 12,498, hold repair 4,274, the project's scripts
1,707 (PHY strip, scan enable tree, scan outputs) and port buffering 694. The clock trees hold
851 more. Hold cells gather at the fabric inputs (1,636), whose minimum input delay is 0 ps from the
mean clock arrival, and in the SRAM pin channels (526).

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 38 14 48

   * - File
     - Bytes
     - SHA-256
   * - ``lnk_lane/lnk_lane.gds``
     - 21,794,990
     - ``29ad7acc2ce36cf4``...
   * - ``lnk_lane/lnk_lane.lef``
     - 62,593
     - ``c20292b3c01bd462``...
   * - ``lnk_lane/lnk_lane_ss.lib``
     - 1,149,139
     - ``0d6f40971cc6a997``...
   * - ``lnk_lane/lnk_lane_tt.lib``
     - 1,112,494
     - ``8e8deaeb0a5fcf37``...
   * - ``lnk_lane/lnk_lane_ff.lib``
     - 1,132,961
     - ``6b8acc3da920706a``...
   * - ``lnk_lane/lnk_lane.v``
     - 1,973,520
     - ``3df19ea40d90dd12``...
   * - ``lnk_lane/lnk_lane_SS.spef``
     - 28,074,500
     - ``af2fe57a094f03b4``...
   * - ``lnk_lane/lnk_lane_FF.spef``
     - 28,074,500
     - ``af2fe57a094f03b4``...
   * - ``lnk_lane/lnk_lane.func.sdc``
     - 3,318
     - ``0800094f64fdbe3d``...
   * - ``lnk_lane/lnk_lane.shift.sdc``
     - 1,537
     - ``cc8a72424da2fe63``...
   * - ``lnk_top/lnk_top.gds``
     - 159,641,020
     - ``83ef4bab843d2bf9``...
   * - ``lnk_top/lnk_top.lef``
     - 355,937
     - ``d497292bc15d0298``...
   * - ``lnk_top/lnk_top_ss.lib``
     - 5,886,155
     - ``07bce081b4b79bdf``...
   * - ``lnk_top/lnk_top_tt.lib``
     - 5,659,123
     - ``83002ddf7a22411a``...
   * - ``lnk_top/lnk_top_ff.lib``
     - 5,737,827
     - ``7c7c2cda963e769d``...
   * - ``lnk_top/lnk_top.v``
     - 10,361,279
     - ``2f2de8c983167427``...
   * - ``lnk_top/lnk_top_SS.spef``
     - 147,076,747
     - ``01707d5de24b7616``...
   * - ``lnk_top/lnk_top_FF.spef``
     - 147,076,747
     - ``01707d5de24b7616``...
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
     - 13,869
     - ``bec2f2a0798f1c6a``...

What was not run
----------------

The comparison of the top's abstract with flat timing ran on the same layouts in run compare-2,
not in this run. The project's bench with the receive latency monitors (``make bench-top``) is
not part of ``make signoff``; CI runs it. The typical-corner abstracts were built but not
compared or timed by anything beyond their build.

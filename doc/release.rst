Kuldiga-LNK release 1.0
=======================

Release 1.0 of the Kuldiga-LNK link port is commit 29e4464, tagged ``v1.0``. One ``make signoff`` from a clean checkout of that commit built
both levels from the sources to GDS and gave SIGNOFF PASS at both levels under the sign-off
command's release bars, the project's own checks passed, and ``signoff/pending`` is empty. The
run record "Release run" gives its verdict lines, checks and hand-off manifest.

Contents
--------

* The RTL of both levels (``rtl/``), frozen as the freeze record in ``runs/`` lists, with the
  specification, the interface document, the design review record and the integration notes
  (``doc/``).
* The testbenches of both levels (``tb/``), the reference model (``model/``) and the protocol
  models (``formal/``).
* The constraints of both modes (``constraints/``), the flow from synthesis to GDS and the views
  (``flow/``, ``tools/``), the sign-off configurations (``signoff/``) and the project's own checks
  (``checks/``).
* The hand-off views, which are not committed: ``make signoff handoff`` on a clean checkout of
  the release commit builds both levels and copies GDS, LEF, Liberty at SS, TT and FF, the final
  netlist, SPEF at SS and FF, both modes' constraints, the PHY-side pin order and the per-lane
  sheet into ``build/handoff``, with a manifest of sizes, SHA-256 checksums, the run and the
  commit. The manifest of the release run is summarized below.

Tools
-----

The flow ran on the installed synthesis, place-and-route, simulation and equivalence tools whose
versions and steps ``tools/README.rst`` lists, with OpenROAD for pictures, KLayout for the GDS
merge, Verilator for the benches, OpenSTA for flat timing, Yosys for the scan shift models, and
the machine's ``signoff`` command 1.6d for sign-off.

Runs behind the figures
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Run
     - Commit
     - What it gives
   * - signoff-lane-7
     - 29e4464
     - the sign-off command with its release bars on the lane: ``SIGNOFF PASS lnk_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults``
   * - signoff-top-5
     - 29e4464
     - the same on the top: ``SIGNOFF PASS lnk_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
   * - flat-7
     - 29e4464
     - flat timing of the top with all eight lane placements, the per-lane sheet and the cell
       mix, the scan shift simulation of every chain, the four-state simulation, the PHY-side pin
       order and the repeater count, from the same ``make signoff``
   * - signoff-lane-5, signoff-top-4
     - 3ff211f
     - the recorded runs, on the same layouts, whose figures ``runs/signoff.csv`` holds and
       against which the release bars compare
   * - bench-top-a
     - a3dc3a3
     - the receive latency of every flit to its SRAM write in the project's bench
   * - compare-2
     - 3ff211f
     - the top's Liberty abstract against flat timing, on the same layouts

Views of the release run
------------------------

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

Open items and weaknesses
-------------------------

Nothing stands in ``signoff/pending``. These weaknesses stay open, as the README lists them:

* The top is 85,994 standard cells in its final netlist against the plan's 17,000, and the port
  199,514 against about 177,000. Of the top's cells 34,980 are repeaters off the clock tree,
  counted by net class in the release run's record as the baseline for area recovery.
* The top bench's twelve runs took 41 s in the release run's bench check (42 to 44 s before), above the
  40 s that it asks for.
* The receive latency monitors run only in the project's bench (``make bench-top``). The sign-off
  command's bench runs carry an RTL assertion over the pipeline from the input registers to the
  queue write command, and no flit completed by a deskew hold was queued in any run.
* The top's Liberty abstract differs from flat timing by up to 39 ps on the ring outputs and
  10 ps on fabric and ring inputs, for a cause not found (run record "Top abstract against flat
  timing"), and its delay arcs carry no OCV, which the parent adds.
* Timing through the SRAMs, their power and the IR drop rest on the typical-only SRAM model and
  the 3 mW assumption, and are estimates.
* Only the ``func`` and ``shift`` modes are signed off. Capture at speed is not.

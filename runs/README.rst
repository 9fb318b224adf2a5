Runs
====

Each row is one run of the flow or of the sign-off command. WNS and TNS are setup at SS in the
functional mode, hold is the worst hold over both corners and modes, all with 5% OCV and 25 ps
(setup) or 8 ps (hold) of uncertainty. Placement rows carry placement parasitics; routed rows
carry the flow's extraction; sign-off rows carry the command's own extraction. The record of each
run that decided something is named in the last column by its title. The folder excerpts holds
the verdict lines of the whole sign-off runs, copied from their logs, and ``signoff.csv`` is
written by the sign-off command's ``--record`` option: for release 1.3.1 the lane's rows by run
signoff-lane-11 and the top's by the whole recorded run signoff-top-12, every check renewed; the
rows of ``lnk_top_eco`` are release 1.4's, written by signoff-eco-6 but for ``power_mw``, which
signoff-eco-7 renewed with the lane's own sign-off run beside it (the command adds each lane's
power from that run, and signoff-eco-6 had none). Release 1.3 had the top's rows from
the recorded checks of signoff-top-9, with its endpoint and exception counts from release 1.1's
signoff-top-6. Release 1.3.1's recorded runs of the top ran in a scratch copy of release 1.3's
release build, whose layout stages the flow found up to date.
``manifest_release_1_6.csv`` is release 1.6's hand-off manifest (run release-1.6 at commit 306bd98), marked against the hand-off of its first release build at commit 07b941f, and ``release_1_6.sha256`` lists release 1.6's final DEFs and views, written from the build of signoff-lane-20 and signoff-top-20, whose record check also wrote the top's figures into ``signoff.csv``. The files of the first release build are in commit 07b941f.
``manifest_release_1_4.csv`` is release 1.4's hand-off manifest, marked against release 1.3.1's,
and ``manifest_release_1_3_1.csv`` release 1.3.1's, marked against release 1.3's.
``release_1_3.sha256`` lists the SHA-256 of release 1.3's final DEFs and views, written by
``checks/release_hashes.py`` from the build of signoff-lane-11 and signoff-top-9, and
``release_1_1.sha256`` and ``manifest_release_1_1.csv`` are release 1.1's, and
``manifest_release_1_2.csv`` is release 1.2's hand-off manifest, each as its release's hand-off
(``flow/handoff.py``) wrote it. The spare runs were built in scratch copies of the build folder and judged by the sign-off
command's checks named in their row (``--only``).
Runs before commit 874cb71 used the clock tree and routing stages as they stood before that commit
landed them.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 9 9 10 8 7 12 17

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - trial-synth
     - d35995b
     - lane synthesis
     - -7 (estimate)
     -
     -
     -
     -
     - 11,806 cells
     - Trial synthesis and the FIFO depth
   * - lane-place-1
     - before d35995b
     - lane placed
     - -1849
     - -824
     -
     - 0
     -
     - 2,182
     - Lane placement: clock multiplexer and port registers
   * - lane-place-2
     - d35995b
     - lane placed
     - -35
     - -1.6
     -
     - 0
     -
     - 2,182
     - Lane placement: clock multiplexer and port registers
   * - lane-place-3
     - 9586004
     - lane placed
     - -12.9
     - -0.7
     -
     - 0
     -
     - 2,736
     - Lane placement: clock multiplexer and port registers
   * - top-place-1
     - d00e869
     - top placed
     - -227
     - -41.5
     -
     -
     -
     -
     - Top placement: address check, queue control and scan ports
   * - top-place-2
     - d6bd8bc
     - top placed
     - -236
     - -33
     -
     -
     -
     -
     - Top placement: address check, queue control and scan ports
   * - top-place-3
     - 9586004
     - top placed
     - -90
     - -7.1
     -
     - 0
     -
     - 10,407
     - Top placement: address check, queue control and scan ports
   * - lane-route-1
     - a314368
     - lane routed
     - +29.3
     - 0
     - +8.4
     - 0
     - 0
     - 2,873
     - Lane: first routed layout and first whole sign-off
   * - signoff-lane-1
     - a314368
     - lane sign-off
     - +27.6
     - 0
     - +5.2
     - 0
     - 0
     - 2,873
     - Lane: first routed layout and first whole sign-off
   * - signoff-lane-2
     - f7b36ff
     - lane sign-off
     - +16.6
     - 0
     - +8.3
     - 0
     - 0
     - 2,881
     - Lane: first routed layout and first whole sign-off
   * - top-route-1
     - 55a6441
     - top routed
     - -257.8
     - -21.2
     - -183.9 (shift)
     - 0
     - 20
     -
     - Top routing: first routed tops
   * - top-route-2
     - 874cb71
     - top routed
     - -225.2
     - -22.2
     - -150.9 (shift)
     - 0
     - 0
     -
     - Top routing: first routed tops
   * - flat-2
     - 874cb71
     - flat timing, all eight lanes
     - -225.2
     -
     - -886.3 (shift, PHY inputs)
     -
     -
     -
     - Flat timing of all eight placements
   * - signoff-top-1
     - 874cb71
     - top sign-off, stopped before its timing audits
     - -219.5
     - -19.8
     - -153.2 (shift)
     - 0
     - 0
     -
     - Top sign-off, first whole run
   * - lane-partial-1
     - 1df1c3b
     - lane bench, coverage, gatesim, mutants
     -
     -
     -
     -
     -
     -
     - Top sign-off, first whole run
   * - signoff-lane-3
     - 83f1b65
     - lane sign-off, SIGNOFF PASS
     - +16.6
     - 0
     - +8.3
     - 0
     - 0
     - 2,881
     - Lane: first routed layout and first whole sign-off
   * - mut-top-2
     - 4e2d72b
     - top bench and mutants
     -
     -
     -
     -
     -
     -
     - Top sign-off, first whole run
   * - mut-lane-2
     - acd608b
     - lane bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - Top sign-off, first whole run
   * - signoff-lane-4
     - acd608b
     - lane sign-off, SIGNOFF PASS
     - +16.6
     - 0
     - +8.3
     - 0
     - 0
     - 2,881
     - Lane: first routed layout and first whole sign-off
   * - top-route-3
     - before 9fabfc5
     - top routed, partial sign-off
     - -47.7
     - -2.1 (flow)
     - +9.9
     - 0
     -
     -
     - Top routing: PHY buffers, scan gates and the ring's scan feed
   * - top-route-4
     - 363d7de
     - top routed, partial sign-off
     - -18.5
     - -0.01 (flow)
     - +9.9
     - 0
     -
     -
     - Top routing: PHY buffers, scan gates and the ring's scan feed
   * - top-route-5
     - 459290f
     - top routed
     - -100.7 (flow)
     - -6.3 (flow)
     - +8.9 (flow)
     - 0
     -
     -
     - Top routing: PHY buffers, scan gates and the ring's scan feed
   * - signoff-top-2
     - 459290f
     - top sign-off, stopped after DRC
     - -106.5
     - -6.4
     - met
     - 0
     - 0
     -
     - Top routing: PHY buffers, scan gates and the ring's scan feed
   * - top-place-4
     - abc78ac
     - top placed
     - -14.4
     - -5.2
     -
     - 0
     -
     - 11,094
     - Top placement: address check, queue control and scan ports
   * - top-route-6
     - abc78ac
     - top routed
     - -38.5 (flow)
     - -1.0 (flow)
     - +12.1 (flow)
     - 0
     -
     -
     - Top routing: PHY buffers, scan gates and the ring's scan feed
   * - top-route-7
     - e7e6699
     - top routed
     - -19.5 (flow)
     - -0.06 (flow)
     - +11.6 (flow)
     - 0
     -
     -
     - Top routing: PHY buffers, scan gates and the ring's scan feed
   * - signoff-top-3
     - 8775e16
     - top sign-off, SIGNOFF OPEN (setup, record)
     - -24.9
     - -0.1
     - +11.4
     - 0
     - 0
     -
     - Top routing: PHY buffers, scan gates and the ring's scan feed
   * - lane-route-6
     - before a961d41
     - lane routed
     - +6.3 (flow)
     - 0
     - +6.8 (flow)
     - 0
     -
     -
     - Top closure: lane output budget, balanced clocks and the PHY in shift
   * - top-route-8
     - before a961d41
     - top routed
     - 0.0 (flow, lockup latches)
     - 0
     - +9.6 (flow)
     - 0
     -
     -
     - Top closure: lane output budget, balanced clocks and the PHY in shift
   * - lane-route-7
     - a961d41
     - lane routed
     - +9.9 (flow)
     - 0
     - +6.1 (flow)
     - 0
     -
     -
     - Top closure: lane output budget, balanced clocks and the PHY in shift
   * - top-route-9
     - a961d41
     - top routed
     - 0.0 (flow, lockup latches)
     - 0
     - +6.3 (flow)
     - 0
     -
     -
     - Top closure: lane output budget, balanced clocks and the PHY in shift
   * - lane-part-7
     - a961d41
     - lane partial sign-off, timing checks pass
     - +15.2
     - 0
     - +5.1
     -
     -
     -
     - Top closure: lane output budget, balanced clocks and the PHY in shift
   * - top-part-9
     - a961d41
     - top partial sign-off, slack fails only on the stale pending row
     - +11.8 (latches 0.0)
     - 0
     - +7.3
     -
     -
     -
     - Top closure: lane output budget, balanced clocks and the PHY in shift
   * - signoff-lane-5
     - 3ff211f
     - lane sign-off, SIGNOFF PASS (recorded)
     - +15.2
     - 0
     - +5.1
     - 0
     - 0
     - 2,936
     - Top closure: lane output budget, balanced clocks and the PHY in shift
   * - signoff-lane-6
     - 3ff211f
     - lane sign-off with the release bars, SIGNOFF PASS
     - +15.2
     - 0
     - +5.1
     - 0
     - 0
     - 2,936
     - Top closure: lane output budget, balanced clocks and the PHY in shift
   * - signoff-top-4
     - 3ff211f
     - top sign-off, SIGNOFF FAIL (gatesim of one bench run; recorded)
     - 0.0 (lockup latches; +11.8 at flops)
     - 0
     - +7.3
     - 0
     - 0
     - 12,754
     - Top closure: lane output budget, balanced clocks and the PHY in shift
   * - flat-6
     - 3ff211f
     - flat timing of signoff-lane-5 and signoff-top-4, per-lane sheet PASS
     - +15.2 (lanes)
     - 0
     - +5.7
     -
     -
     -
     - Top closure: lane output budget, balanced clocks and the PHY in shift
   * - compare-2
     - 3ff211f
     - top abstract against flat timing, 26 of 84 figures over 5 ps
     -
     -
     -
     -
     -
     -
     - Top abstract against flat timing
   * - signoff-lane-7
     - 29e4464
     - lane sign-off with the release bars, SIGNOFF PASS (release 1.0)
     - +15.2
     - 0
     - +5.1
     - 0
     - 0
     - 2,936
     - Release run
   * - signoff-top-5
     - 29e4464
     - top sign-off with the release bars, SIGNOFF PASS (release 1.0)
     - 0.0 (lockup latches; +11.8 at flops)
     - 0
     - +7.3
     - 0
     - 0
     - 12,754
     - Release run
   * - flat-7
     - 29e4464
     - flat timing of the release, per-lane sheet PASS
     - +15.2 (lanes)
     - 0
     - +5.7
     -
     -
     -
     - Release run
   * - recover-1
     - 578fb36, changed
     - lane to GDS, top to global route
     - +16.6 (lane)
     -
     - +7.3 (lane)
     -
     -
     - 1,994 lane repeaters
     - Repeater recovery: delay cells, fanout chains and the scan enable tree
   * - recover-2
     - 578fb36, changed
     - both levels to GDS
     - +14.4 (lane); -0.0 (top, lockup latches)
     -
     - +6.9 (lane); +9.4 (top)
     -
     -
     - 1,854 lane and 33,664 top repeaters
     - Repeater recovery: delay cells, fanout chains and the scan enable tree
   * - recover-3
     - b38e76f, changed
     - top placed
     - +3.6 (estimate)
     -
     -
     -
     -
     -
     - Repeater recovery at the top: noise cures and long nets
   * - recover-4
     - b38e76f, changed
     - top placed
     - +3.8 (estimate)
     -
     -
     -
     -
     -
     - Repeater recovery at the top: noise cures and long nets
   * - recover-5
     - b38e76f, changed
     - both levels to GDS
     - +19.4 (lane); -0.0 (top, lockup latches)
     -
     - +7.1 (lane); +11.0 (top)
     -
     -
     - 1,670 lane and 34,977 top repeaters
     - Repeater recovery: delay cells, fanout chains and the scan enable tree
   * - recover-6
     - b38e76f, changed
     - top global route, stopped
     - -87.0 (global route)
     -
     -
     -
     -
     -
     - Repeater recovery at the top: noise cures and long nets
   * - recover-7
     - b38e76f, changed
     - top placed
     - +3.3 (estimate)
     -
     -
     -
     -
     -
     - Repeater recovery at the top: noise cures and long nets
   * - recover-8
     - b38e76f, changed
     - top to GDS
     - +12.4
     -
     - +0.3 (shift, FF)
     -
     -
     - 12,937 top repeaters
     - Repeater recovery at the top: noise cures and long nets
   * - recover-9
     - b38e76f, changed
     - top to GDS
     - +12.0
     -
     - +8.5
     -
     -
     - 12,949 top repeaters
     - Repeater recovery at the top: noise cures and long nets
   * - recover-10
     - f98844a
     - both levels to GDS
     - +11.0 (top, flow); sign-off read +11.0
     - 0
     - +9.4 (top, flow); sign-off read +6.4
     - 0
     - 0
     - 14,171 top repeaters; cell area 10,450
     - Repeater recovery at the top: noise cures and long nets
   * - recover-11
     - ef08795
     - top to GDS, routed repair below the slack floors
     - +20.6 (flow)
     - 0
     - +11.1 (flow)
     - 0
     - 0
     - 14,174 top repeaters
     - Repeater recovery at the top: noise cures and long nets
   * - signoff-lane-8
     - f98844a
     - lane sign-off, recorded, SIGNOFF PASS
     - +27.1
     - 0
     - +7.3
     - 0
     - 0
     - 2,879
     - Repeater recovery at the top: noise cures and long nets
   * - signoff-top-6
     - ef08795
     - top sign-off of bench, size, placement, routing, power, slack, electrical and parasitics, recorded, all 8 passed
     - +20.7
     - 0
     - +10.2
     - 0
     - 0
     - 10,450
     - Repeater recovery at the top: noise cures and long nets
   * - flat-8
     - ef08795
     - flat timing of signoff-lane-8 and signoff-top-6, per-lane sheet and cell mix PASS
     - +8.1 (top core_clk)
     - 0
     - +7.3
     -
     -
     -
     - Repeater recovery at the top: noise cures and long nets
   * - rebuild-1.0
     - 29e4464
     - both levels to GDS, release 1.0 rebuilt; its power, parasitics and flat timing
     - +15.2 (lanes, flat); 0.0 (lockup latches)
     - 0
     - +5.7 (shift, FF, flat)
     -
     -
     - 2,439 lane and 34,980 top repeaters
     - Release 1.1 run
   * - signoff-lane-9
     - f19258e
     - lane sign-off with the release bars, SIGNOFF PASS (release 1.1)
     - +27.1
     - 0
     - +7.3
     - 0
     - 0
     - 2,879
     - Release 1.1 run
   * - signoff-top-7
     - f19258e
     - top sign-off with the release bars, SIGNOFF PASS (release 1.1)
     - +20.7
     - 0
     - +10.2
     - 0
     - 0
     - 10,450
     - Release 1.1 run
   * - flat-9
     - f19258e
     - flat timing of the release, per-lane sheet PASS
     - +8.1 (top core_clk); +27.1 (lanes)
     - 0
     - +7.3
     -
     -
     -
     - Release 1.1 run
   * - compare-3
     - ef08795
     - top abstract against flat timing on the release 1.1 layouts, 20 of 84 figures over 5 ps
     -
     -
     -
     -
     -
     -
     - Top abstract against flat timing
   * - eco-1
     - before f461bd2
     - the router's netlist update on the routed top, stopped at the ring scan feed's delay chain
     -
     -
     -
     -
     -
     -
     - INSTANCE_BLOCK ECO on the routed top
   * - eco-2
     - before f461bd2
     - the router's patch between the synthesized netlists, on the routed top, routed and repaired
     - -281.4 before repair, +6.7 after (flow)
     -
     - +11.1 (flow)
     -
     - 0
     -
     - INSTANCE_BLOCK ECO on the routed top
   * - eco-3
     - f461bd2
     - the terms' patch on the routed top, routed; sign-off's netlist reader refused a cell and a net of one name
     - +20.6 (flow)
     - 0
     - +11.1 (flow)
     -
     - 0
     -
     - INSTANCE_BLOCK ECO on the routed top
   * - eco-4
     - 0f89e88
     - the terms' patch on the routed top, routed, filled, GDS and views
     - +20.6 (flow)
     - 0
     - +11.1 (flow)
     -
     - 0
     - 10,457
     - INSTANCE_BLOCK ECO on the routed top
   * - signoff-eco-1
     - 0f89e88
     - patched top sign-off, recorded; 29 checks pass, frozen fails before its exceptions were listed
     - +23.2
     - 0
     - +10.2
     - 0
     - 0
     - 10,457
     - INSTANCE_BLOCK ECO on the routed top
   * - signoff-eco-2
     - 80c2fc4
     - ``--only frozen,faults,goals``: frozen passes with its exceptions; the reset fault is not caught by the design's bench
     -
     -
     -
     -
     -
     -
     - INSTANCE_BLOCK ECO on the routed top
   * - signoff-eco-3
     - 80c2fc4
     - ``--only faults``: 3 of 3 faults caught
     -
     -
     -
     -
     -
     -
     - INSTANCE_BLOCK ECO on the routed top
   * - flat-eco-1
     - 0f89e88
     - flat timing of the patched top with the eight lanes, per-lane sheet, cell mix, scan shift, four-state simulation, pin order and repeater count PASS
     - +8.7 (top core_clk); +27.1 (lanes)
     - 0
     - +7.3
     -
     -
     -
     - INSTANCE_BLOCK ECO on the routed top
   * - compare-4
     - 80c2fc4
     - patched top's abstract, from the sign-off extraction, against flat timing; 0 of 84 figures over 5 ps, worst 4.0 ps
     -
     -
     -
     -
     -
     -
     - Top abstract against flat timing
   * - signoff-lane-10
     - 80c2fc4
     - lane sign-off with the release bars, SIGNOFF PASS (release 1.2)
     - +27.1
     - 0
     - +7.3
     - 0
     - 0
     - 2,879
     - Release 1.2 run
   * - signoff-top-8
     - 80c2fc4
     - frozen top sign-off with the release bars, SIGNOFF PASS (release 1.2, the ECO's start)
     - +20.7
     - 0
     - +10.2
     - 0
     - 0
     - 10,450
     - Release 1.2 run
   * - signoff-eco-4
     - 80c2fc4
     - patched top sign-off with the release bars, SIGNOFF PASS (release 1.2)
     - +23.2
     - 0
     - +10.2
     - 0
     - 0
     - 10,457
     - Release 1.2 run
   * - flat-10
     - 80c2fc4
     - checks of the frozen levels: flat timing, sheet, cell mix, scan shift, four-state, pin order, repeaters, release hashes PASS
     - +8.1 (top core_clk); +27.1 (lanes)
     - 0
     - +7.3
     -
     -
     -
     - Release 1.2 run
   * - flat-eco-2
     - 80c2fc4
     - the same checks of the patched top, with the reroute count, PASS; patched bench 18 runs PASS
     - +8.7 (top core_clk); +27.1 (lanes)
     - 0
     - +7.3
     -
     -
     -
     - Release 1.2 run
   * - compare-5
     - 80c2fc4
     - patched top's abstract against flat timing, 0 of 84 figures over 5 ps, worst 4.0 ps
     -
     -
     -
     -
     -
     -
     - Top abstract against flat timing
   * - release-1.2
     - 80c2fc4
     - hand-off views with the manifest against release 1.1
     -
     -
     -
     -
     -
     -
     - Release 1.2 run
   * - spares-lane-1
     - 12b7259
     - lane routed with 8 spare clusters; structure, crossings, equivalence, RTL, electrical, constrained and slack checks PASS, no spare listed
     - +29.3
     - 0
     - +6.7 (FF, scan hop)
     -
     -
     - 2,902
     - Spare cells at both levels
   * - spares-lane-2
     - 12b7259 with a hold margin of 8 ps at the tree
     - lane routed; slack and electrical PASS
     - +25.7
     - 0
     - +4.7 (FF, shift)
     -
     -
     -
     - Spare cells at both levels
   * - spares-lane-3
     - 12b7259 with a routed hold floor of 10 ps
     - lane routed; slack and electrical PASS
     - +17.3
     - 0
     - +12.0
     -
     -
     -
     - Spare cells at both levels
   * - spares-lane-4
     - as spares-lane-3, setup kept at 19 ps in hold repair
     - lane routed; the same layout as spares-lane-3
     - +17.3
     - 0
     - +12.0
     -
     -
     -
     - Spare cells at both levels
   * - spares-lane-5
     - 12b7259 with a routed hold floor of 8 ps
     - lane routed; slack and electrical PASS
     - +22.3
     - 0
     - +11.5
     -
     -
     -
     - Spare cells at both levels
   * - spares-lane-6
     - 95eff73
     - lane routed, four scan inputs with a delay cell each; slack and electrical PASS
     - +29.3
     - 0
     - +8.2
     -
     -
     - 2,902
     - Spare cells at both levels
   * - spares-top-1
     - 12b7259
     - top routed on spares-lane-1 with 80 spare clusters; structure, crossings, equivalence, RTL, electrical and slack checks PASS, no spare listed
     - +18.9
     - 0
     - +10.3
     -
     -
     -
     - Spare cells at both levels
   * - spares-top-2
     - 95eff73 with the routed repair at 25 ps
     - top routed on spares-lane-6; slack PASS, electrical FAIL (scan_en slew, 18 pins up to 418 ps)
     - +31.8
     - 0
     - +10.9
     -
     -
     -
     - Spare cells at both levels
   * - spares-top-3
     - 95eff73 with the routed repair at 23 ps, and at 25 ps without the layer step
     - two tops, both the same as spares-top-2
     - +31.8
     - 0
     - +10.9
     -
     -
     -
     - Spare cells at both levels
   * - spares-top-4
     - 95eff73
     - top routed on spares-lane-6 with the routed repair at 20 ps; slack PASS, electrical FAIL as spares-top-2
     - +31.8
     - 0
     - +10.9
     -
     -
     -
     - Spare cells at both levels
   * - spares-top-5
     - 61c359d
     - top routed, three scan enable buffers sized up after the routed repair; slack and electrical PASS
     - +32.3
     - 0
     - +10.9
     -
     -
     -
     - Spare cells at both levels
   * - signoff-lane-11
     - 020d5af
     - lane sign-off, whole, with ``--record``: SIGNOFF PASS, 27 checks
     - +29.3
     - 0
     - +8.2
     -
     - 0
     - 2,902.1 (16.8 spares)
     - Spare cells at both levels
   * - signoff-top-9
     - 020d5af
     - top sign-off, bench, placement, slack, size, routing and power with ``--record`` (power with signoff-lane-11 beside it)
     - +32.3
     - 0
     - +10.9
     -
     -
     - 10,581.6 (168.0 spares)
     - Spare cells at both levels
   * - flat-11
     - 020d5af
     - project checks on signoff-lane-11 and signoff-top-9: flat timing, sheet, cell mix, scan shift, four-state, pin order, repeaters, spare check PASS
     - +32.5 (top core_clk); +29.3 (lanes)
     - 0
     - +8.6
     -
     -
     -
     - Spare cells at both levels
   * - compare-6
     - 020d5af
     - top abstract from the sign-off extraction against flat timing, 0 of 84 figures over 5 ps, worst 3.2 ps
     -
     -
     -
     -
     -
     -
     - Spare cells at both levels
   * - signoff-lane-12
     - 4747350
     - lane sign-off with the release bars, in the release run: SIGNOFF PASS, 28 checks, record 20 of 20
     - +29.3
     - 0
     - +8.2
     -
     - 0
     - 2,902.1 (16.8 spares)
     - Release 1.3 run
   * - signoff-top-10
     - 4747350
     - top sign-off with the release bars, in the release run: 29 passed, design FAIL (18 bench runs, at most 12), record 24 of 24
     - +32.3
     - 0
     - +10.9
     -
     - 0
     - 10,581.6 (168.0 spares)
     - Release 1.3 run
   * - flat-12
     - 4747350
     - the project's checks in the release run, all PASS, the same figures as flat-11; release hashes equal
     - +32.5 (top core_clk); +29.3 (lanes)
     - 0
     - +8.6
     -
     -
     -
     - Release 1.3 run
   * - compare-7
     - 4747350
     - top abstract against flat timing, 0 of 84 figures over 5 ps, worst 3.2 ps
     -
     -
     -
     -
     -
     -
     - Release 1.3 run
   * - release-1.3
     - 4747350
     - hand-off views with the manifest against release 1.2
     -
     -
     -
     -
     -
     -
     - Release 1.3 run
   * - bench-top-131
     - 22a6996
     - ``make bench-top``: 7 runs of 18 scenarios PASS, 160,889 cycles, every scenario's receive latency at most 6 cycles
     -
     -
     -
     -
     -
     -
     - Top bench in seven runs
   * - signoff-top-11
     - cda805a
     - top sign-off, recorded, on release 1.3's build: passed up to drc, mutant 107 survived (19 of 20 control), stopped by hand after 27 minutes
     - +32.3
     - 0
     - +10.9
     -
     - 0
     - 10,581.6 (168.0 spares)
     - Top bench in seven runs
   * - signoff-top-12
     - 22a6996
     - top sign-off, recorded, on release 1.3's build: SIGNOFF PASS, 30 checks, 30 of 30 and 20 of 20 mutants, bench 29.7 s
     - +32.3
     - 0
     - +10.9
     -
     - 0
     - 10,581.6 (168.0 spares)
     - Top bench in seven runs
   * - signoff-lane-13
     - ff9a75f
     - lane sign-off with the release bars, in the release run: SIGNOFF PASS, 28 checks, record 20 of 20
     - +29.3
     - 0
     - +8.2
     -
     - 0
     - 2,902.1 (16.8 spares)
     - Release 1.3.1 run
   * - signoff-top-13
     - ff9a75f
     - top sign-off with the release bars, in the release run: SIGNOFF PASS, 31 checks, record 24 of 24, bench 32.6 s
     - +32.3
     - 0
     - +10.9
     -
     - 0
     - 10,581.6 (168.0 spares)
     - Release 1.3.1 run
   * - flat-13
     - ff9a75f
     - the project's checks in the release run, all PASS, the same figures as flat-12; release hashes equal
     - +32.5 (top core_clk); +29.3 (lanes)
     - 0
     - +8.6
     -
     -
     -
     - Release 1.3.1 run
   * - compare-8
     - ff9a75f
     - top abstract against flat timing, 0 of 84 figures over 5 ps, worst 3.2 ps
     -
     -
     -
     -
     -
     -
     - Release 1.3.1 run
   * - release-1.3.1
     - ff9a75f
     - hand-off views with the manifest against release 1.3: 16 the same, GDS and SPEF changed in their dates alone
     -
     -
     -
     -
     -
     -
     - Release 1.3.1 run
   * - slew-1
     - 4d8e8be
     - release 1.3.1's routed top unchanged: scan enable slews, wire R and C, flow against sign-off (signoff-top-13's folder)
     -
     -
     -
     -
     -
     -
     - Scan enable slew, flow against sign-off
   * - agreement-1
     - 4d8e8be
     - the ECO stage's timing set-up on the start against signoff-top-13: 16 figures within tolerance
     - +29.7 (stage)
     - 0
     - +10.9 (stage)
     -
     -
     -
     - Scan enable slew, flow against sign-off
   * - eco-5
     - ea2846d
     - ECO stage on release 1.3.1's top, flags on the leaf of rx_addr_drop: 105 spares, 8 hold inverter pairs
     - +17.4 (stage)
     - 0
     - +10.2 (stage)
     - 0
     - 0
     - 10,581.6
     - Release 1.4 ECO
   * - signoff-eco-5
     - ea2846d
     - ECO'd top sign-off of eco-5, recorded: 29 checks pass; clocks fails (61.4 ps of clock slew at TT at two flags, limit 60), levels fails (no lane run in that build)
     - +25.6
     - 0
     - +10.8
     -
     - 0
     - 10,581.6
     - Release 1.4 ECO
   * - eco-6
     - ea2846d
     - scratch: weight 6 on new loads of frozen outputs
     - -367.9 (stage)
     -
     - +10.4 (stage)
     -
     -
     -
     - Release 1.4 ECO
   * - eco-7
     - ea2846d
     - scratch: every flag on the leaf of reg_write
     - -169.2 (stage)
     -
     - +12.3 (stage)
     -
     -
     -
     - Release 1.4 ECO
   * - eco-8
     - ea2846d
     - scratch: eco-6 and eco-7 together
     - -448.8 (stage)
     -
     - +12.3 (stage)
     -
     -
     -
     - Release 1.4 ECO
   * - eco-9
     - 3e67b8c
     - scratch: flags within 30 um of their leaf's driver throughout the annealing
     - -91.7 (stage)
     -
     - +12.0 (stage)
     -
     -
     -
     - Release 1.4 ECO
   * - eco-10
     - 3e67b8c
     - scratch: the same within 25 um
     - -290.8 (stage)
     -
     - +12.3 (stage)
     -
     -
     -
     - Release 1.4 ECO
   * - eco-11
     - 3e67b8c
     - scratch: flags moved within 30 um after the first annealing; clock slew 72.2 ps at SS
     - -17.0 (stage)
     -
     - +11.5 (stage)
     -
     -
     -
     - Release 1.4 ECO
   * - eco-12
     - 3e67b8c
     - scratch: the same within 22 um; clock slew 65.4 ps
     - -35.4 (stage)
     -
     - +12.3 (stage)
     -
     -
     -
     - Release 1.4 ECO
   * - eco-13
     - 3e67b8c
     - clock reach 30 um after the second annealing (f120aee's option); clock slew 72.0 ps
     - -31.1 (stage)
     -
     - +12.3 (stage)
     -
     -
     -
     - Release 1.4 ECO
   * - eco-14
     - 3e67b8c
     - the same at 25 um; clock slew 65.1 ps
     - -40.2 (stage)
     -
     - +12.3 (stage)
     -
     -
     -
     - Release 1.4 ECO
   * - eco-15
     - 3e67b8c
     - the same at 45 um, one flag moved; clock slew 91.0 ps
     - +17.2 (stage)
     -
     - +10.2 (stage)
     -
     -
     -
     - Release 1.4 ECO
   * - eco-16
     - 3e67b8c
     - scratch patch: flags 1 and 5 on the read data register's leaf; clock slew 85.0 ps
     - -15.8 (stage)
     -
     - +10.9 (stage)
     -
     -
     -
     - Release 1.4 ECO
   * - eco-17
     - 3e67b8c
     - clock weight 6 in the annealing; clock slew 73.8 ps
     - -208.2 (stage)
     -
     - +12.3 (stage)
     -
     -
     -
     - Release 1.4 ECO
   * - eco-18
     - 3e67b8c
     - each flag on the leaf of latest clock within 15 um (f120aee's option); clock slew 49.6 ps
     - -5.9 (stage)
     -
     - +12.4 (stage)
     -
     -
     -
     - Release 1.4 ECO
   * - eco-19
     - f120aee
     - make eco: each flag on the nearest leaf with a scan link left; 95 spares, 3 hold inverter pairs, clock slew 47.7 ps at SS
     - -3.0 (stage)
     - 0
     - +12.3 (stage)
     - 0
     - 0
     - 10,581.6
     - Release 1.4 ECO
   * - signoff-eco-6
     - f120aee
     - ECO'd top sign-off of eco-19, recorded: 30 checks pass, clocks among them; levels fails (no lane run in that build)
     - +26.6
     - 0
     - +12.2
     -
     - 0
     - 10,581.6
     - Release 1.4 ECO
   * - flat-eco-3
     - f120aee
     - project checks on eco-19 and signoff-eco-6: spare check (95 used), flat timing and sheet, cell mix, scan shift (chains 17 and 18 longer by 6 and 2), four-state, pin order, repeaters 14,091, reroutes, layers, all PASS
     - +26.6 (top core_clk); +29.3 (lanes)
     - 0
     - +8.6
     -
     -
     -
     - Release 1.4 ECO
   * - compare-9
     - f120aee
     - the ECO'd top's abstract against flat timing, 0 of 84 figures over 5 ps, worst 3.2 ps
     -
     -
     -
     -
     -
     -
     - Release 1.4 ECO
   * - signoff-eco-7
     - f120aee
     - ECO'd top power alone, recorded, after a whole sign-off run of the lane in the same build: 218.87 mW with the eight lanes (signoff-eco-6 had recorded 155.0 mW without them)
     -
     -
     -
     -
     -
     -
     - Release 1.4 ECO
   * - signoff-lane-14
     - 56216ac
     - lane sign-off with the release bars, in the release run: SIGNOFF PASS, 28 checks, record 20 of 20
     - +29.3
     - 0
     - +8.2
     -
     - 0
     - 2,902.1 (16.8 spares)
     - Release 1.4 run
   * - signoff-top-14
     - 56216ac
     - frozen top sign-off with the release bars, in the release run: SIGNOFF PASS, 31 checks, record 24 of 24
     - +32.3
     - 0
     - +10.9
     -
     - 0
     - 10,581.6 (168.0 spares)
     - Release 1.4 run
   * - flat-14
     - 56216ac
     - the project's checks of the frozen levels in the release run, all PASS, as flat-13; release hashes equal
     - +32.5 (top core_clk); +29.3 (lanes)
     - 0
     - +8.6
     -
     -
     -
     - Release 1.4 run
   * - compare-10
     - 56216ac
     - frozen top abstract against flat timing, 0 of 84 figures over 5 ps, worst 3.2 ps
     -
     -
     -
     -
     -
     -
     - Release 1.4 run
   * - eco-20
     - 56216ac
     - the ECO stage in the release run, after the start check; final DEF equal to eco-19's
     - -3.0 (stage)
     - 0
     - +12.3 (stage)
     - 0
     - 0
     - 10,581.6
     - Release 1.4 run
   * - signoff-eco-8
     - 56216ac
     - ECO'd top sign-off with the release bars, in the release run: SIGNOFF PASS, 32 checks, frozen 15 of 15, goals 7 of 7, faults 4 of 4, record 25 of 25, bench 29.3 s
     - +26.6
     - 0
     - +12.2
     -
     - 0
     - 10,581.6 (168.0 spares)
     - Release 1.4 run
   * - flat-eco-4
     - 56216ac
     - the project's checks of the ECO'd top in the release run, all PASS, files as flat-eco-3
     - +26.6 (top core_clk); +29.3 (lanes)
     - 0
     - +8.6
     -
     -
     -
     - Release 1.4 run
   * - compare-11
     - 56216ac
     - the ECO'd top's abstract against flat timing, 0 of 84 figures over 5 ps, worst 3.2 ps
     -
     -
     -
     -
     -
     -
     - Release 1.4 run
   * - release-1.4
     - 56216ac
     - hand-off views with the manifest against release 1.3.1: 12 the same, 8 changed (the ECO'd top's GDS, Liberty, netlist and SPEF, the lane sheet, the lane's GDS and SPEF in their dates)
     -
     -
     -
     -
     -
     -
     - Release 1.4 run
   * - signoff-lane-15
     - 92fc08a
     - lane sign-off with --record, release 1.3's layout: SIGNOFF PASS, 27 checks
     - +29.3
     - 0
     - +8.2
     - 
     - 0
     - 
     - Release 1.5 run
   * - signoff-top-15
     - 92fc08a
     - top laid out from the RTL with the core_clk delay chain, sign-off with --record: SIGNOFF PASS, 30 checks
     - +25.7
     - 0
     - +12.0
     - 
     - 0
     - 
     - Release 1.5 run
   * - flat-15
     - 92fc08a
     - the project's checks of that build: all PASS but the abstract comparison
     - +33.0 (top core_clk); +29.3 (lanes)
     - 0
     - +8.6
     - 
     - 
     - 
     - Release 1.5 run
   * - compare-12
     - 92fc08a
     - top abstract against flat timing: 2 of 84 figures over 5 ps, ``ring_in_data[0]`` hold
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.5 run
   * - signoff-lane-16
     - b757600
     - release run from a clean checkout, lane with the release bars: SIGNOFF PASS, 28 checks
     - +29.3
     - 0
     - +8.2
     - 
     - 0
     - 
     - Release 1.5 run
   * - signoff-top-16
     - b757600
     - release run, top with the release bars: SIGNOFF PASS, 31 checks, layouts equal ``runs/release_1_5.sha256``
     - +25.7
     - 0
     - +12.0
     - 
     - 0
     - 
     - Release 1.5 run
   * - flat-16
     - b757600
     - the project's checks of the release build: all PASS but the abstract comparison
     - +33.0 (top core_clk); +29.3 (lanes)
     - 0
     - +8.6
     - 
     - 
     - 
     - Release 1.5 run
   * - compare-13
     - b757600
     - top abstract against flat timing: the same 2 of 84 figures over 5 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.5 run
   * - compare-14
     - bee39b6
     - release 1.5's layouts rebuilt (both final DEFs and views equal ``runs/release_1_5.sha256``), top abstract against flat timing: 2 of 84 figures over 5 ps, ``ring_in_data[0]`` hold +11.6 ps (SS) and +9.1 ps (FF)
     -
     -
     -
     -
     -
     -
     - Top abstract against flat timing
   * - compare-15
     - 1c610a9
     - the same layouts, the top's views timed with the inputs of a gate on one net one by one: 0 of 84 figures over 5 ps, worst 2.7 ps
     -
     -
     -
     -
     -
     -
     - Top abstract against flat timing
   * - signoff-lane-17
     - e8f52fe
     - recorded run of release 1.6 from an empty build, the lane with --record: SIGNOFF PASS, 27 checks, final DEF equal to release 1.5's
     - +29.3
     - 0
     - +8.2
     - 
     - 0
     - 2,902.1
     - Release 1.6 run
   * - signoff-top-17
     - e8f52fe
     - the top with --record: SIGNOFF OPEN, 26 checks passed, open bench, gatesim, coverage and mutants on run ``bank_meet`` (992.68 to 998.54 in three of four settings), final DEF equal to release 1.5's
     - +25.7
     - 0
     - +12.0
     - 
     - 0
     - 11,420.1
     - Release 1.6 run
   * - flat-17
     - e8f52fe
     - the project's checks of that build: all PASS but the release hashes, which had no list until ``make release-hashes-write`` wrote ``runs/release_1_6.sha256``
     - +33.0 (top core_clk); +29.3 (lanes)
     - 0
     - +8.6
     - 
     - 
     - 
     - Release 1.6 run
   * - compare-16
     - e8f52fe
     - top abstract against flat timing, views timed one input at a time: 0 of 84 figures over 5 ps, worst 2.7 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.6 run
   * - signoff-lane-18
     - 07b941f
     - release run from a clean checkout, the lane with the release bars: SIGNOFF PASS, 28 checks
     - +29.3
     - 0
     - +8.2
     - 
     - 0
     - 2,902.1
     - Release 1.6 run
   * - signoff-top-18
     - 07b941f
     - release run, the top with the release bars: SIGNOFF FAIL on bench, gatesim, coverage and mutants (``bank_meet``), 27 checks passed, record 30 of 30
     - +25.7
     - 0
     - +12.0
     - 
     - 0
     - 11,420.1
     - Release 1.6 run
   * - flat-18
     - 07b941f
     - the project's checks of the release build: all PASS, release hashes 10 files equal to ``runs/release_1_6.sha256``
     - +33.0 (top core_clk); +29.3 (lanes)
     - 0
     - +8.6
     - 
     - 
     - 
     - Release 1.6 run
   * - compare-17
     - 07b941f
     - top abstract against flat timing: 0 of 84 figures over 5 ps, worst 2.7 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.6 run
   * - release-1.6
     - 07b941f
     - hand-off views with the manifest against release 1.4: 11 the same, 9 changed
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.6 run
   * - top-route-10
     - before 8da8ad4
     - top with the first read-ahead entries (four egress entries, offers from the read pointers in the cycle of the pick): stopped in detailed routing; clock trees -130.3 ps, global routing -151.6 ps (TNS -16.9 ns), every worst path from a read pointer to the read command
     - -151.6
     - -16.9
     - +8.7
     - 0
     - 
     - 50,372 cells
     - Queue heads brought into one bank
   * - top-route-11
     - before 8da8ad4
     - top with the read-ahead flits ranked by bank distance in one search: placement -44.6 ps (read pointer to read command); global routing overflow 1, stopped
     - -114.2
     - -8.8
     - +8.6
     - 1
     - 
     - 50,920 cells
     - Queue heads brought into one bank
   * - top-route-12
     - before 8da8ad4
     - top with three egress entries and registered offers: placement -18.8 ps, clock trees +0.3 ps, global routing -37.0 ps, routed repair -17.0 ps (TNS -0.29 ns) on the read command alone
     - -17.0
     - -0.29
     - +14.1
     - 0
     - 0
     - 50,053 cells
     - Queue heads brought into one bank
   * - top-route-13
     - 8da8ad4
     - top with a read-ahead pick per bank and the row chosen by the early candidate flag: placement +4.1 ps, clock trees 0.0 ps; global routing overflow 1 (M6 at column 1's third bank), stopped
     - -0.0
     - 0
     - +8.8
     - 1
     - 
     - 51,056 cells
     - Queue heads brought into one bank
   * - top-route-14
     - 8da8ad4
     - the same with M6's routing reserve at 5%: global routing overflow 1 in the same cell, stopped; a scratch build with no M6 reserve also left overflow 1
     - -0.0
     - 0
     - +8.8
     - 1
     - 
     - 51,056 cells
     - Queue heads brought into one bank
   * - top-route-15
     - dec03a4
     - top at placement density 0.55: placement +4.1 ps, clock trees +5.3 ps, global routing -20.1 ps (TNS -0.08 ns) and no overflow, routed repair met at every flop (+22.6 ps; a lockup latch borrows 11.9 ps), hold +14.1 ps at FF
     - -0.0 (latch)
     - 0
     - +14.1
     - 0
     - 0
     - 
     - Queue heads brought into one bank
   * - signoff-lane-19
     - dec03a4
     - the lane with --record, in a whole run that was stopped after the top's electrical check failed: SIGNOFF PASS, 27 checks
     - +29.3
     - 0
     - +8.2
     - 
     - 0
     - 2,902.1
     - Queue heads brought into one bank
   * - signoff-top-19
     - dec03a4
     - the top with --record, stopped after 17 checks: electrical failed on six pins over their slew limit (ring reset tree 419 and 372 ps, scan enable loads 320 to 332 ps against 320 ps, lane 3's scan_en 312 ps against 263 ps); every other check that ran passed, slack included
     - 
     - 
     - 
     - 
     - 
     - 
     - Queue heads brought into one bank
   * - top-route-16
     - 36042f1
     - the routed repair of top-route-15 again, with the reset trees' buffers sized beside the scan enable tree's (58 buffers sized up, 69 nets rerouted): sign-off's electrical check passes, where it had read six pins over their slew limit (sign-off run stopped at commit dec03a4)
     - -0.0 (latch)
     - 0
     - +14.1
     - 0
     - 0
     - 
     - Queue heads brought into one bank
   * - signoff-lane-20
     - 36042f1
     - the lane with --record: SIGNOFF PASS, 27 checks; final DEF and views equal release 1.5's
     - +29.3
     - 0
     - +8.2
     - 
     - 0
     - 2,902.1
     - Release 1.6 run
   * - signoff-top-20
     - 36042f1
     - the top with --record: SIGNOFF PASS, 30 checks, ``bank_meet`` 999.51, 999.02, 999.02 and 999.02; worst setup +8.4 ps at scan_lockup_14's input (11.9 ps borrowed), flop inputs +21.1 ps and up; record check wrote the top's figures into ``signoff.csv``
     - +8.4 (latch)
     - 0
     - +12.8
     - 
     - 0
     - 11,942.1
     - Release 1.6 run
   * - flat-19
     - 36042f1
     - the project's checks of that build: all PASS, release hashes included once ``make release-hashes-write`` had written ``runs/release_1_6.sha256`` beside them; lane sheet 548.0 ps core_clk insertion at SS, top band 483.1 to 548.0 ps, skew 60.0 ps; cells 177,928, SLVT 1.6%; repeaters top 17,691, lane 2,072
     - +8.4 (latch)
     - 0
     - +8.6
     - 
     - 
     - 
     - Release 1.6 run
   * - compare-18
     - 36042f1
     - top abstract against flat timing: 0 of 84 figures over 5 ps, worst 2.6 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.6 run
   * - signoff-lane-21
     - 306bd98
     - release run from a clean checkout, the lane with the release bars: SIGNOFF PASS, 28 checks
     - +29.3
     - 0
     - +8.2
     - 
     - 0
     - 2,902.1
     - Release 1.6 run
   * - signoff-top-21
     - 306bd98
     - release run, the top with the release bars: SIGNOFF PASS, 31 checks, record 38 of 38, faults 6 of 6
     - +8.4 (latch)
     - 0
     - +12.8
     - 
     - 0
     - 11,942.1
     - Release 1.6 run
   * - flat-20
     - 306bd98
     - the project's checks of the release build: all PASS, release hashes 10 files equal
     - +8.4 (latch)
     - 0
     - +8.6
     - 
     - 
     - 
     - Release 1.6 run
   * - compare-19
     - 306bd98
     - top abstract against flat timing: 0 of 84 figures over 5 ps, worst 2.6 ps
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.6 run
   * - release-1.6 (306bd98)
     - 306bd98
     - hand-off views with the manifest against the first release build's: 11 the same, 9 changed
     - 
     - 
     - 
     - 
     - 
     - 
     - Release 1.6 run

Repeater recovery: delay cells, fanout chains and the scan enable tree
=====================================================================

Release 1.0 left 34,980 repeaters off the clock trees at the top and 2,439 in each lane. This
record covers the first runs that took repeaters back at their cause. Each run is
``make backend-lnk_lane backend-lnk_top`` on eight threads (seven in recover-1 and recover-2) in a
scratch checkout of commit 578fb36 or b38e76f with the changes named, started from the release
build; the counts are ``checks/buffer_count.py`` on each run's final netlist. The changes landed
in commit a456190, and the load bound of the scan enable tree in commit a53bd4a.

Causes
------

Delay cells in setup and design repair. The clock tree and global routing stages freed the
``HB1xp67`` to ``HB4xp67`` delay cells for hold repair before setup repair ran, and never barred
them again. Setup and design repair then took them as small buffers: at the top 8,793 of the
repeaters were delay cells, although hold repair had placed only 4,274 cells, and 2,346 delay cells
came from setup repair and 1,446 from design repair.

Fanout chains. Design repair at placement ran with a fanout limit of 24. On a net that fans out to
a whole 512-bit register across the die it strung buffers of 24 loads each into a chain: the
release's placed top had ``u_credit_acct.return_valid`` reach ``u_tx_link.tx_word[405]`` through
15 ``load_slew`` buffers in a row, at -1285 ps. Setup repair then rebuilt such nets with 9,985
buffers at placement alone.

Scan enable. The tree was built in bands of rows, 24 loads a buffer, and setup repair rebuffered
and resized it further, although both modes hold ``scan_en`` constant: 2,503 repeaters at the top
and 346 in the lane.

Fixes
-----

* Delay cells are free only while hold is repaired, at every stage (``flow/cts.tcl``,
  ``flow/route_global.tcl``, ``flow/eco.tcl``).
* Design repair has no fanout limit at either level (``max_fanout 0``); the Liberty slew and
  load limits stay.
* The scan enable tree is built from compact clusters, halved along the longer side of their box
  until a group has at most 48 loads and, at the top since commit a53bd4a, at most 35 fF of pins
  and estimated wire (60 fF a trunk buffer). Timing repair holds the tree
  (``hold_scan_enable_tree`` in ``flow/repair_procs.tcl``), while design repair, which keeps its
  slew and load, still runs on it.

Runs
----

=============  ======================================================  ==========  ==========
Run            Change from release 1.0                                 Lane        Top
=============  ======================================================  ==========  ==========
release 1.0    none                                                    2,439       34,980
recover-1      delay cells for hold alone, clustered scan enable tree   1,994       to 5_1_grt
recover-2      as recover-1, no fanout limit                           1,854       33,664
recover-5      as recover-2, scan enable tree held in every repair      1,670       34,977
=============  ======================================================  ==========  ==========

recover-5 also put the top's long nets on M6 and M7; the run record "Repeater recovery at the
top: noise cures and long nets" covers that and the top's later runs.

Flow figures of the final lane (ps; the last line of hold is shift at FF):

=====================  ===========  ===========  ===========  ===========
Figure                 release 1.0  recover-1    recover-2    recover-5
=====================  ===========  ===========  ===========  ===========
Setup WNS, SS          9.9          16.6         14.4         19.4
Hold WNS, FF           8.5          7.3          6.9          7.1
Hold WNS, shift FF     6.1          7.3          7.6          8.1
=====================  ===========  ===========  ===========  ===========

The lane of recover-5 by net class (release 1.0 in brackets):

===================  ===========  =============  ===========  ===========
Class                Buffers      Delay cells    Hold repair  Cells
===================  ===========  =============  ===========  ===========
scan enable          122 (326)    0 (20)         0 (0)        122 (346)
lane PHY pins        0 (0)        207 (244)      207 (244)    207 (244)
ring and scan ports  45 (27)      0 (19)         0 (1)        45 (46)
lane core-side pins  105 (18)     143 (318)      14 (104)     248 (336)
internal logic       602 (579)    340 (771)      359 (643)    1,048 (1,467)
Total                874 (950)    690 (1,372)    580 (992)    1,670 (2,439)
===================  ===========  =============  ===========  ===========

At the top these changes alone moved little: recover-2 had 33,664 repeaters, and recover-5 with
the scan enable tree held 34,977, because global routing added 8,074 design repair buffers to
sharpen edges (the next record). The placed top of recover-2 still started setup repair at
-1193 ps after design repair, so the chains were not the only cause there.

What failed
-----------

Two tries at the top's placement did not serve and were dropped; both are in the next record's
run table: re-planning every net's buffers in design repair (recover-3), and repairing setup
before design repair (recover-7).

A sign-off slew check (``--only slack,electrical``) of the top of recover-9 failed on 1,011 scan
enable pins, up to 0.439 ns at ``u_lane2/scan_en`` against the lane's limit of 0.259 ns and
0.483 ns at clock gate ``SE`` pins against 0.32 ns. Clusters of 48 loads spread over the top's
sparse flops, and timing repair computes no slew on a net that both modes hold constant, so
nothing mended them. The load bound of commit a53bd4a cut the placed estimate (scan enable not
held constant, placement parasitics) of the worst pin from 371 ps to 182 ps, with 1,265 cluster
buffers at the top in place of 315.

The same bound at the lane gave 241 tree buffers and a lane of 2,263 repeaters, with hold repair
and internal buffers up by a third in a layout that had changed throughout. The lane of
recover-5, whose clusters hold 48 loads of close-packed flops, passed the same sign-off check
(worst scan enable slew 0.294 ns at SS against 0.32 ns; setup 27.1 ps, hold 7.3 ps), so the lane's
bound only splits a cluster that spreads (commit f98844a), and its layout is again that of
recover-5, byte for byte.

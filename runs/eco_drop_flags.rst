Release 1.4 ECO
===============

Release 1.4 adds the register ``ADDR_DROP_INSTANCES`` (ring address 0x00B) to release 1.3.1's
routed top in the metal and via layers alone, on the spare cells that release 1.3 placed. The
RTL, the reference model and the top bench change only by the patches in ``eco/drop_flags``,
which make applies to a copy in ``build/eco/drop_flags``; ``make`` without the ECO still rebuilds
release 1.3.1, and ``make release-hashes`` compares its final DEFs and views with
``runs/release_1_3.sha256``. The ECO stage (``flow/eco_layout.mk``, ``flow/metal_eco.tcl``) is a
script on the rebuilt top's ``6_final.odb``. Its runs are eco-5 to eco-19; the sign-off runs of the
ECO'd top are signoff-eco-5 to signoff-eco-7, and the project's checks on it flat-eco-3 and
compare-9. The release run (run record "Release 1.4 run") rebuilt eco-19's layout from a clean
checkout. Every layout run used eight threads, or four where two ran side by side; the stage is
deterministic for a given input, and its final DEF was seen to rebuild byte for byte.

Registers whose next state differs
----------------------------------

The patched RTL was synthesized with the frozen script and settings: 47,209 cells, 15,023 of them
registers, eight of them new (``u_top_regs.drop_instances[7:0]``). The frozen synthesized
netlist with the new cells beside it and no frozen pin moved was then compared with the patched
RTL's netlist register by register. Exactly the eight read data registers differ, which are the
registers that the terms reach:

.. code-block:: text

   eco compare: next state differs: u_top_regs.reg_rdata[0]$_SDFFE_PP0P_
   ...
   eco compare: next state differs: u_top_regs.reg_rdata[7]$_SDFFE_PP0P_
   eco compare: the 8 registers whose next state differs are the ones the patch reaches

With the terms applied, the frozen netlist is equal to the patched RTL's netlist, register by
register, with the scan enable held low (the equivalence checker's verdict lines are in
``tools/log_excerpts.rst``), and all 15,119 registers pair by name.

The patch
---------

The terms (``eco/drop_flags/terms.txt``) add 8 registers and 60 gates, all of the spare
clusters' masters, and move 8 pins of frozen cells (the ``D`` pins of ``reg_rdata[7:0]``):

================================  ===========================================================  =====
Part                              Cells                                                        Count
================================  ===========================================================  =====
Flags                             DFFHQNx1, spare SDFHx1 scan flops in the layout                  8
Access decode at 0x00B            NAND3xp33 (3), NOR3xp33 (3), NOR2xp33, INVx1, BUFx4              9
Instance decode of the drop       INVx1 (3), AND2x2, NOR2xp33 (5)                                  9
Set, hold and next state          NAND2xp5 (8), INVx1 (8), OAI21xp5 (8), AOI21xp5 (8)             32
Read data term                    AO21x1 (bits 0, 2, 3, 5), AO22x1 (4, 6), AND2x2 and OR2x2        10
                                  (1, 7)
================================  ===========================================================  =====

Each read term stands between the frozen read multiplexer and the ``D`` pin of its bit. Only two
clusters lie within 20 um of the read data register, and each holds one AO21, one AO22 and one
OR2; the AO22 takes the multiplexer's output on both inputs of its second term, and the OR2
takes an AND2's term, so the six bits of least slack take those six gates, and bits 0 and 3 take
AO21 gates further out.

The layout step
---------------

``make eco`` checks the start against the release hashes (design review DR-19), then runs the
stage on it. ``make eco-start-selftest`` gives the check a copy of the build whose top has one
cell moved by 54 database units (the first placed component, the fill cell ``FILLER_0_10020``),
and the check refuses it:

.. code-block:: text

   eco start selftest: moved FILLER_0_10020
   release hashes: FAIL lnk_top/6_final.def: 58cc7a9d5457 against 3f1a6e1414ea
   eco: FAIL, the start is not release 1.3.1's routed top; the ECO does not run
   eco start selftest: PASS, the ECO stage stops on a start with one cell moved

The stage times the start on sign-off's extraction (run record "Scan enable slew, flow against
sign-off"), writes the spare cells and the patch's frozen pins (``flow/eco_dump.tcl``), and
assigns the terms to spares (``flow/eco_spares.py``): a weighted-median start, a matching of each
master's cells to its spares, and annealing on the weighted box length of the nets, in which a
net that enters a frozen path, or loads a frozen register's output, weighs more the less slack
that path had. A weak driver of a long net gets a spare BUFx4 beside it, within 50 um of it, as
slew repair. Each flag then takes the nearest leaf of the ``core_clk`` tree that has a scan link
left between two of its own registers, and joins that chain there; its scan enable joins the
nearest ``scan_en`` branch. The stage cuts each used input from its cluster's tie net, connects
the plan, traces each new clock pin to the ports and fails on a clock gate, destroys the wires of
the changed nets alone, routes them incrementally, repairs hold with spare inverter pairs, routes
in detail, and checks that every cell keeps its master, place, orientation and status. Run eco-19
(commit f120aee):

.. code-block:: text

   eco: 89 spares connected, 16 frozen pins moved, 165 nets changed
   eco: clock of spare_4_2_sffa: 16 cells, no clock gate, from core_clk, scan_clk, scan_mode
   ...
   eco: 165 nets to route again, 11 new ones over 80.0 um on M6-M7
   eco: hold repair 1: u_link_ctrl.epoch[0]$_DFFE_PP_/SI behind spare_9_1_invc and spare_9_1_invb
   eco: hold repair 2: u_queue_mem.fab_tx_flit[208]$_DFF_P_/SI behind spare_17_4_invd and spare_17_4_invb
   eco: hold repair 3: u_tx_stage.g_entry[3].stored[378]$_DFF_P_/SI behind spare_17_8_inva and spare_17_8_invc
   eco: all 192939 cells keep their master, place, orientation and status
   eco: detailed_route slow worst clock slew at a used spare register 47.7 ps, spare_4_3_sffa/CLK
   eco: 3 inverter pairs for hold, of 3 endpoints chosen for one; 0 endpoints under 12.0 ps left

Each clock trace passes the clock multiplexer ``u_core_clock_mux/u_mux`` (an AO22 of
``core_clk`` and ``scan_clk`` under ``scan_mode``) and the tree's buffers, 16 or 18 cells, and no
clock gate (design review DR-18). The detailed router began with 924 violations around the new
wires and ended with none.

Spares used and left
--------------------

The ECO uses 95 of the top's 1,680 spare cells, in 25 of its 80 clusters, and leaves 1,585: the
68 cells of the terms, 21 BUFx4 repeaters and 6 inverters of the hold repair. The lanes keep all
168 of theirs. ``runs/eco_drop_flags_spares.csv`` lists every spare used, with its cluster, cell,
master, function and the distance from it to the farthest cell or port on its nets, and
``runs/eco_drop_flags_clusters.csv`` every cluster with its spares used (by function) and left;
``make eco-tables`` writes both (``flow/eco_tables.py``) from the stage's ``spares_used.json`` and
the final DEF. The farthest pins lie 170.5 um away, on the repeater that carries
``rx_addr_drop_queue[3]`` from the north band; the flags' own clusters are these:

==============  ======================================  =================================
Flag            Spare                                   Clock leaf (driver's distance)
==============  ======================================  =================================
``[0]``         ``spare_4_2_sffa``                      ``clknet_leaf_85__018743_`` (10.9 um)
``[1]``         ``spare_8_0_sffb``                      ``clknet_leaf_242__018743_`` (9.8 um)
``[2]``         ``spare_9_1_sffa``                      ``clknet_leaf_85__018743_`` (8.7 um)
``[3]``         ``spare_9_0_sffa``                      ``clknet_leaf_80__018743_`` (5.7 um)
``[4]``         ``spare_4_3_sffb``                      ``clknet_leaf_93__018743_`` (13.9 um)
``[5]``         ``spare_6_1_sffb``                      ``clknet_leaf_242__018743_`` (7.0 um)
``[6]``         ``spare_8_1_sffb``                      ``clknet_leaf_81__018743_`` (3.9 um)
``[7]``         ``spare_4_3_sffa``                      ``clknet_leaf_93__018743_`` (13.6 um)
==============  ======================================  =================================

``make eco-spare-check`` (run flat-eco-3) finds the 95 used spares in their places and every
other spare as it was placed, with the same master, place, orientation, status and connections.

Masks
-----

``checks/eco_layers.py`` compares every wire and via shape of the start's and the final DEF by
layer (run flat-eco-3). The ECO changed M1 to M7 and V1 to V6; V0, V7, M8, V8, M9, V9 and the pad
layer are unchanged, and the ``[frozen]`` table holds them under ``layers``. The GDS adds no
shape on a base layer, which the sign-off command's ``base_layers`` item checks.

.. code-block:: text

   layer   start   final  gone   new
      M1  217800  217901   612   713
      V1  212562  212663   612   713
      M2  738123  739348  2288  3513
      V2  292985  293628   885  1528
      M3  657874  659756  2232  4114
      V3  149003  149578   505  1080
      M4  426455  428210  1974  3729
      V4  126902  127434   533  1065
      M5  366374  367623  2140  3389
      V5   78447   78623   452   628
      M6  325388  327475  3462  5549
      V6  143252  144455  1460  2663
      M7  210122  211937  2443  4258
   eco layers: changed: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   eco layers: unchanged: V0 V7 M8 V8 M9 V9 Pad

V0, V7 and M8 to V9 hold no wiring in either DEF (the top's straps on M8 and M9 are special
nets, which the ECO does not touch), so they are unchanged by construction; the changed masks are
therefore M1 to M7 and V1 to V6, thirteen in all.

Rerouted nets
-------------

``checks/eco_reroutes.py`` compares the wiring of every net in the start's and the final DEF
(run flat-eco-3):

.. code-block:: text

   eco reroutes: 95 nets new, pins changed by the patch
   eco reroutes: 790 nets rerouted, pins unchanged
   eco reroutes: 81 nets rerouted, pins changed by the patch
   eco reroutes: the wiring box of the farthest of them lies 91.1 um from a new cell or used spare
   eco reroutes: 966 nets differ, 790 of them with pins the patch did not change; list in build/checks_eco/eco_reroutes.tsv

The sign-off command's ``nets_rerouted`` counts the same 966 nets (``eco_nets_rerouted`` in
``runs/signoff.csv``). The 81 frozen nets with changed pins are the frozen outputs that the terms
tap, the read data multiplexers' outputs and the ``D`` nets of ``reg_rdata[7:0]``, the scan
links that the flags and the hold repair cut, the ``scan_en`` branches that gained the flags,
the six clock leaves that gained them and the clusters' tie nets that lost inputs.

The 790 nets that the patch did not touch were rerouted by the detailed router while it cleared
the violations between the new wires and their neighbours. ``build/checks_eco/eco_reroutes.tsv``
lists each with the distance from its wiring box to the nearest new cell or used spare: 739 of
them pass over one (0.0 um), 787 lie within 23.5 um, and three lie 63.9 to 91.1 um away
(``_045604_``, ``_014885_`` and ``_043064_``, in the north band at x 342 to 374 um). For those
three the wiring boxes of all nets that the stage changed were read from the final DEF by a
one-off script, not part of the repository: each lies 14.9 to 20.4 um from the box of the changed
net ``_002281_`` and 19.0 to 24.4 um from the hold repair's new net ``eco_net_hold_3_a``, which
the third inverter pair of the hold repair put beside them.

Scan chains
-----------

The flags lengthen two chains; every other chain keeps its length, and the scan shift
simulation passes on all 24 (``make eco-scan-shift``, run flat-eco-3):

.. code-block:: text

   scan shift: scan_in[17] -> scan_out[17]: 1882 flops, 2 lockup latches, not inverting
   scan shift: scan_in[18] -> scan_out[18]: 1878 flops, 2 lockup latches, not inverting
   scan shift: 24 chains, 57873 scan flops, 2745 shift cycles
   SCAN SHIFT PASS
   scan shift: PASS, 24 chains, 8 more flops than in the frozen top, table build/checks_eco/scan_chains.csv

Chain 17 grows from 1,876 to 1,882 flops and chain 18 from 1,876 to 1,878; the simulation's
table gives the lengths, and which flag lies in which chain was not traced. Each flag joins
between two flops of its own leaf (the stage's log):

=====  ==========================================  ==========================================
Flag   After                                       Before
=====  ==========================================  ==========================================
0      ``u_queue_mem.stage4_flit[45]``             ``u_queue_ctrl.load_column_bank_b[0]``
1      ``u_rx_check.check_limit[98]``              ``u_rx_check.check_base[40]``
2      ``u_queue_mem.stage5_data[44]``             ``u_queue_mem.stage5_data[46]``
3      ``u_queue_mem.stage4_flit[55]``             ``u_top_regs.counter[72]``
4      ``u_queue_mem.stage5_data[91]``             ``u_queue_mem.stage5_data[86]``
5      ``u_rx_check.check_base[92]``               ``u_rx_check.check_base[91]``
6      ``u_queue_ctrl.queue_total[4]``             ``u_queue_ctrl.queue_total[10]``
7      ``u_queue_mem.stage4_flit[89]``             ``u_queue_mem.stage5_data[91]``
=====  ==========================================  ==========================================

Flags 7 and 4 lie one flop apart: flag 7 comes after ``stage4_flit[89]`` and before
``stage5_data[91]``, which is then followed by flag 4. Each flag inverts, and each chain gains an
even number of them, so no chain changes its polarity. The load length is set by the lanes'
chains (2,679 flops) and stays at 2,745 shift cycles.

Timing by scene
---------------

Worst slack in ps. The start is release 1.3.1's top in sign-off's extraction (signoff-top-13; its
typical corner from signoff-top-14 of the release run, on the same layout); the
stage's figures are its own timing on sign-off's extraction with the new wires estimated from
their routes; the ECO'd top's are sign-off's (signoff-eco-6).

=====================  ===========  ===========  ==========  ==========  ===========  ==========
Scene                  Setup, 1.3.1 Setup, stage Setup, 1.4  Hold, 1.3.1 Hold, stage  Hold, 1.4
=====================  ===========  ===========  ==========  ==========  ===========  ==========
``func`` at SS         +32.3        -3.0         +26.6       +32.6       +32.5        +32.6
``func`` at TT         +40.7                     +40.7       +19.8                    +21.9
``func`` at FF         +46.0        +45.6        +46.0       +10.9       +12.3        +12.2
``shift`` at SS        +349.2       +349.2       +349.2      +32.6       +32.5        +32.6
``shift`` at TT        +362.0                    +362.0      +19.8                    +21.9
``shift`` at FF        +369.6       +369.6       +369.6      +10.9       +12.3        +12.2
=====================  ===========  ===========  ==========  ==========  ===========  ==========

The stage does not time the typical corner. Setup at SS falls by 5.7 ps, to +26.6 ps on
``reg_rdata[2]``: the path runs from ``reg_addr[8]``, whose output now also drives the access
decode's NAND3 in cluster ``spare_2_0``, through the frozen read multiplexer and the bit's AO21
read term in ``spare_8_0``, which stands in that path. Bit 5's path through its AO21 in
``spare_6_1`` follows at +29.8 ps. Hold at FF rises by 1.3 ps, and every other scene keeps or
gains slack. Flat timing of the ECO'd top with its eight lanes (run flat-eco-3) reads the same
+26.6 ps at the top's ``core_clk`` flops (release 1.3.1: +32.5 ps), and +29.3 ps in the lanes
and +8.6 ps of hold at FF, as before the change.

Flat timing's per-lane sheet (flat-eco-3) differs from release 1.3.1's in 12 of its rows:
``core_clk`` setup at SS (+26.6 against +32.5 ps) and at FF (+198.6 against +196.5 ps),
``core_clk`` skew at FF (44.0 against 43.9 ps), the Gray bit skew of three lane rows (0.1 ps
lower), lane 0's hold between clock trees at both corners (+40.5 and +12.6 ps, 0.1 ps lower),
``ring_clk`` setup at SS and FF (0.2 and 6.6 ps lower, +1,430.8 and +1,933.1 ps), and two shift
figures of ``lane0_tx_fclk`` (0.1 ps lower). The flags, repeaters and hold inverters add loads
on six clock leaves of ``core_clk`` and on frozen nets of the ring node, and the rerouted
neighbours change a few wires; each of these figures stays far within its limit, and apart from
``core_clk`` setup at SS no path of them was traced.

The stage's own figure for setup at SS, -3.0 ps, is 29.6 ps under sign-off's. It estimates the
new wires from their global routes, and on the clearing write it reads 94 ps worse than the
extracted layout does.

Paths through the used spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-spare-paths`` (``flow/eco_spare_paths.tcl``) opens the ECO'd top, reads sign-off's
extraction of it into every scene, every net extracted and none estimated, and writes the worst
setup and hold path through each input of each used spare at every scene to
``runs/eco_drop_flags_spare_paths.tsv`` (752 rows, 188 pins at four scenes). Its worst slacks of
each scene equal sign-off's within 0.1 ps:

.. code-block:: text

   eco spare paths: slow worst setup 26.6 ps, worst hold 59.2 ps through a used spare; worst of the scene setup 26.6 ps, hold 32.5 ps
   eco spare paths: fast worst setup 448.1 ps, worst hold 21.2 ps through a used spare; worst of the scene setup 45.6 ps, hold 12.2 ps
   eco spare paths: shift_slow worst setup 9137.8 ps, worst hold 59.2 ps through a used spare; worst of the scene setup 349.2 ps, hold 32.5 ps
   eco spare paths: shift_fast worst setup 9559.3 ps, worst hold 21.2 ps through a used spare; worst of the scene setup 369.6 ps, hold 12.2 ps

The read terms hold the least setup slack (AO21 ``B`` pins +26.6 and +29.8 ps, AO22 +31.2 ps,
OR2 +40.3 ps); the clearing write through the access decode, the write access repeater and the
hold and next-state terms reads +91.1 ps, and the set path from the drop more. The least hold
slack through a used spare is +21.2 ps at FF.

Attempts
--------

Run eco-5 (commit ea2846d) gave each flag the leaf of ``rx_addr_drop``, as the plan preferred.
Its stage read +17.4 ps of setup at SS and +10.2 ps of hold at FF, and sign-off (signoff-eco-5,
``--record``) passed 29 checks with setup +25.6 ps and hold +10.8 ps, but failed its clock check:

.. code-block:: text

   FAIL  clocks       11 of 13 items passed, 1876 s
           fail slew/func/TT: 61.402 ps (at most 60), spare_6_1_sffb/CLK; 2 of 15039 pins over
   FAIL  levels       0 of 1 items passed, 0 s
           fail lnk_lane: no run of its own has judged this GDS; see 'signoff help levels'

The eight flags lay in clusters from x 114 to 191 um, and their wires spread the leaf's net
over 75 um. In the stage's timing the leaf's driver itself read 87.6 ps at SS, against 91.4 ps at
the farthest flag, so the slew came from the load on the driver, not from one long branch, and no
routing could bring it under the limit. (The levels item fails in any run without a sign-off run
of the lane beside it in the same build; the release run has one.) The runs that followed tried
to keep the flags' clock slew within the limit:

=======  =============================================================  ============  =========  ===========
Run      Change                                                         Setup, SS     Hold, FF   Clock slew
=======  =============================================================  ============  =========  ===========
eco-9    flags within 30 um of the leaf's driver throughout annealing   -91.7         +12.0
eco-10   the same within 25 um                                          -290.8        +12.3
eco-11   flags moved within 30 um after the first annealing             -17.0         +11.5      72.2
eco-12   the same within 22 um                                          -35.4         +12.3      65.4
eco-13   far flags moved within 30 um after the second annealing        -31.1         +12.3      72.0
eco-14   the same within 25 um                                          -40.2         +12.3      65.1
eco-15   the same within 45 um (one flag moved)                         +17.2         +10.2      91.0
eco-16   flags 1 and 5 on the read data register's leaf, in the terms   -15.8         +10.9      85.0
eco-17   clock weight 6 in the annealing                                -208.2        +12.3      73.8
eco-18   each flag on the leaf of latest clock within 15 um             -5.9          +12.4      49.6
eco-19   each flag on the nearest leaf with a free scan link            -3.0          +12.3      47.7
=======  =============================================================  ============  =========  ===========

Figures are the stage's, in ps, the clock slew at SS at the worst used register; blank where the
stage did not yet report it. Sign-off reads 61.4 ps at TT where the stage reads 91.4 ps at SS, so
the limit of 60 ps lies near 89 ps at SS. A flag moved towards its leaf leaves its set, hold and
next-state gates where the annealing put them, and their wire to it then sets the worst path; an
annealing bound by the reach from the start spreads the address decode instead. Runs eco-9 to
eco-12 and eco-16 ran on scratch versions of ``flow/eco_spares.py`` and a scratch copy of the
patch, which were not committed; eco-13 to eco-15 are the clock reach option of commit f120aee,
eco-17 its clock weight option, and eco-18 and eco-19 its leaf option. Run eco-19 is the
committed layout (``make eco`` with its default, ``--leaf-reach 0``).

The setup floor
~~~~~~~~~~~~~~~

Release 1.1's base put the top's setup floor at +20.7 ps. Three runs before the clock slew was
found tried to raise the stage's +17.4 ps of eco-5, whose worst path was the clearing write, ten
stages from the ring node's address register through the decode (clusters 25 to 40 um apart,
each NAND3 or NOR3 an xp33 on a long wire), the write access BUFx4 on ``spare_13_0`` driving the
eight hold terms over 98 um (38 fF), and the hold and next-state terms:

- eco-6, a weight of 6 on every new load of a frozen register's output (against 2), to draw the
  decode onto the address register: -367.9 ps, the decode then drove a chain of repeaters.
- eco-7, every flag on the leaf of ``reg_write`` beside the ring node, so that the clearing
  write's capture comes later: -169.2 ps, the queue bits' set path then crossed 200 um with a
  NOR2xp33 at 458 ps of slew.
- eco-8, both: -448.8 ps.

These three are the attempts on the floor; all three came out far below eco-5. The clock slew
runs then changed the layout, and sign-off reads the committed layout (eco-19) at +26.6 ps of
setup at SS (signoff-eco-6), above the floor, so the floor is met and ``signoff/pending`` holds
no row for it. The stage's figures, on which the attempts were judged, read the same layouts
20 to 30 ps worse than sign-off (eco-5: +17.4 against +25.6 ps; eco-19: -3.0 against +26.6 ps).

Power
-----

Sign-off's power check adds each lane's power from the lane's own sign-off run in the same build.
Run signoff-eco-6 had none beside it and recorded 155.0 mW, the top without its eight lanes; the
frozen top read 155.4 mW the same way in that build. After a whole sign-off run of the lane
(SIGNOFF PASS, 28 checks), run signoff-eco-7 (``--only power --record``) read 218.87 mW, against
219.25 mW for release 1.3.1 and 219.17 mW for release 1.2 (-0.14%), and renewed that figure in
``runs/signoff.csv``. Signoff-eco-6's IR drop (1.04%) rests on the same missing lane power and is
superseded by the release run's.

Not checked
-----------

- The stage's timing estimates the new wires from their routes; it read eco-5 8.2 ps worse in
  setup than sign-off did. Sign-off's figures stand.
- The spare assignment is an annealing with fixed seeds; small changes of its weights moved the
  result by hundreds of ps (the table above). No other seed was run.
- The change puts no cell on the one-cycle address check, so the receive latency and throughput
  figures are the bench's (the sign-off bench check on the patched RTL), not re-measured on the
  layout.

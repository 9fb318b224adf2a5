Spare cells at both levels
==========================

Releases up to 1.2 carry no spare cells, so release 1.2's ``INSTANCE_BLOCK`` change of 8 registers
and 56 gates needed new cells and every layer (run record "INSTANCE_BLOCK ECO on the routed top").
From commit 12b7259 both levels carry clusters of spare cells for changes made in metal alone. The
grid step (``flow/spare_grid.py``) designs each level's grid from its floorplan, the stage
``3_1_spares`` (``flow/spares.tcl``) places and ties the clusters after the scan swap and before
global placement, and ``checks/spare_check.py`` measures them. The first layouts with spares were
built from that commit (runs spares-lane-1 and spares-top-1), and the spare check first measured
the lane routed and the top through detailed placement. The release 1.3 figures come from the
recorded runs of the final layouts, built from commit 020d5af, whose layout files are those of
the release commit 4747350: the lane's whole sign-off signoff-lane-11, the top's recorded checks
signoff-top-9, and the project's checks on both in flat-11.

Grid
----

A cluster is 21 cells of 144 sites, 2.0995 um2 by the kit's LEF sizes. The grid aims at 29 um
(14 um in the control band above lanes 0 and 1), 1 um short of the specification's reach, and
is laid region by region in staggered lines whose pitch is found by bisection on coverage of 1 um
samples. Points are moved off the obstacles, redundant ones are pruned, and holes are filled. The
step's lines for both levels:

.. code-block:: text

   spares: region core, 6 points in 4 rows at a pitch of 51.0 um
   spares: 6 grid points, 8 clusters kept
   spares: 8 clusters, worst sample 28.1 um from a cluster

   spares: region pins, 5 points in 1 rows at a pitch of 51.5 um
   spares: region west, 4 points in 3 rows at a pitch of 52.3 um
   spares: region strip, 9 points in 1 rows at a pitch of 55.9 um
   spares: region control, 10 points in 7 rows at a pitch of 20.2 um
   spares: region band, 9 points in 1 rows at a pitch of 38.9 um
   spares: region north, 12 points in 1 rows at a pitch of 40.0 um
   spares: region channel0, 2 points in 2 rows at a pitch of 58.0 um
   ...
   spares: region channel5, 2 points in 1 rows at a pitch of 46.2 um
   ...
   spares: 75 grid points, 80 clusters kept
   spares: 80 clusters, worst sample 29.0 um from a cluster

The first grid of the top reached every free row of the die and needed 101 clusters, 212.05 um2
or about 2.2% of the top's placed design cells, over the 2% budget. The empty east end past the
last SRAM's channel, the strip beside lane 7 and the west between the pin column and the west logic
hold no logic, so the floorplan now keeps them out (``flow/floorplan.py``) and cuts their rows
back (``flow/lnk_top/macros.tcl``), and the grid fell to 80 clusters:

.. code-block:: text

   floorplan: 2667 rows cut back from the keep-outs

The specification's section "Spare cells" gives every region with its lines, pitch, points and
clusters.

Placement
---------

Each cluster takes two neighbouring rows, half its width in each, centred on its grid point. Its
cells are named ``spare_<row>_<column>_<cell>`` and set LOCKED and do-not-touch, and every input
goes to the tie net ``spare_<row>_<column>_tie`` of the cluster's own tie-low cell:

.. code-block:: text

   spares: 8 clusters of 21 cells placed and tied
   spares: 80 clusters of 21 cells placed and tied

Scan stitching leaves every ``spare_*`` flop out, and the floorplan check counts no spare in the
utilization or the chains.

Coverage and area
-----------------

The spare check on the lane's final DEF against its placed DEF, and on the top's placed DEF, with
the reach and the control band that the grid step wrote:

.. code-block:: text

   spare check: PASS area: spares 16.80 um2, 0.58% of 2885.0 um2 of design cells, limit 2.00%
   spare check: PASS coverage: worst 28.43 um, u_rx.rx_count\[2\]$_DFF_P_ at (20.115, 44.955) to spare_1_0, limit 30 um
   spare check: PASS scan and clock: 16 spare flops with CLK, D, SE and SI on their own tie nets and QN open, the DEF lists no scan chains
   spare check: PASS start: 168 spare cells with the same master, place, orientation, status and connections as in build/lnk_lane/3_5_place_detail.def
   spare check: PASS, 9 items

   spare check: PASS area: spares 167.96 um2, 1.76% of 9533.5 um2 of design cells, limit 2.00%
   spare check: PASS coverage: worst 29.24 um, _073758_ at (496.746, 124.065) to spare_7_7, limit 30 um
   spare check: PASS coverage control: worst 13.91 um, load_slew2484 at (220.293, 105.165) to spare_8_3, limit 15 um
   spare check: PASS tie nets: 80 tie nets, each with nothing but its own cluster's tie output and inputs
   spare check: PASS, 9 items

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 20 20

   * - Figure
     - Limit
     - Lane, first layout (routed)
     - Top, first layout (placed)
     - Release 1.3, lane / top
   * - Clusters, spare cells
     - 
     - 8, 168
     - 80, 1,680
     - 8, 168 / 80, 1,680
   * - Spare area
     - 
     - 16.80 um2
     - 167.96 um2
     - 16.80 / 167.96 um2
   * - Share of the design cells
     - 2%
     - 0.58% of 2,885.0 um2
     - 1.76% of 9,533.5 um2
     - 0.58% of 2,885.3 um2 / 1.61% of 10,413.6 um2
   * - Worst reach
     - 30 um
     - 28.43 um
     - 29.24 um
     - 28.43 / 29.27 um
   * - Worst reach in the control band
     - 15 um
     - 
     - 13.91 um
     - 13.85 um
   * - Spare inputs on their tie nets
     - every one
     - 368
     - 3,680
     - 368 / 3,680

The release 1.3 column is the spare check of run flat-11 on the final DEFs of both levels, each
against its placed DEF:

.. code-block:: text

   spare check: PASS area: spares 16.80 um2, 0.58% of 2885.3 um2 of design cells, limit 2.00%
   spare check: PASS area: spares 167.96 um2, 1.61% of 10413.6 um2 of design cells, limit 2.00%
   spare check: PASS coverage: worst 29.27 um, _073815_ at (496.530, 124.065) to spare_7_6, limit 30 um
   spare check: PASS coverage control: worst 13.85 um, u_queue_mem.stage4_flit\[40\]$_DFF_P_ at (164.619, 113.265) to spare_4_2, limit 15 um
   spare check: PASS start: 1680 spare cells with the same master, place, orientation, status and connections as in build/lnk_top/3_5_place_detail.def

The lane's share is taken on its routed layout. On its placed layout the same check gave 0.62% of
2,729.5 um2, since the clock tree and the repair after placement add design cells. For the same
reason the top's share falls from 1.76% at placement in the first layout to 1.61% at the final
layout of release 1.3. At placement it leaves about 0.24% under the 2%, room for ten more
clusters.

Placement and timing against release 1.1
----------------------------------------

Release 1.1's layouts are the last base layouts that the flow built, since release 1.2 kept its
lane and patched its top. The spares take rows before placement and add 3,680 tied inputs at the
top, so placement, the clock trees and repair run around them.

.. list-table::
   :header-rows: 1
   :widths: 28 17 16 19 20

   * - Figure
     - Release 1.1
     - Run (1.1)
     - Release 1.3
     - Run (1.3)
   * - Lane setup at SS / hold at FF
     - +27.1 / +7.3 ps
     - signoff-lane-9
     - +29.3 / +8.2 ps
     - signoff-lane-11
   * - Top setup at SS / hold at FF
     - +20.7 / +10.2 ps
     - signoff-top-7
     - +32.3 / +10.9 ps
     - signoff-top-9
   * - Flat setup, top ``core_clk`` / lanes
     - +8.1 / +27.1 ps
     - flat-9
     - +32.5 / +29.3 ps
     - flat-11
   * - Flat hold at FF
     - +7.3 ps
     - flat-9
     - +8.6 ps
     - flat-11
   * - ``core_clk`` insertion / skew at SS
     - 396.2 / 68.7 ps
     - flat-9
     - 400.4 / 64.1 ps
     - flat-11
   * - Lane cells / cell area, spares not counted
     - 13,442 / 2,879.2 um2
     - signoff-lane-9
     - 13,488 / 2,885.3 um2
     - flat-11 (cell mix, spare check)
   * - Top cells / cell area, spares not counted
     - 62,933 / 10,449.8 um2
     - signoff-top-7
     - 62,915 / 10,413.6 um2
     - flat-11 (cell mix, spare check)
   * - Lane utilization at the floorplan / as built
     - 57.6% / 62.6%
     - flat-9 (cell mix)
     - 57.6% / 62.7%
     - flat-11 (cell mix)
   * - Top repeaters off the clock trees
     - 14,174
     - flat-9 (buffer count)
     - 14,091
     - flat-11 (buffer count)
   * - Static IR drop, lane / top
     - 0.31% / 1.29%
     - signoff-lane-9, signoff-top-7
     - 0.37% / 1.29%
     - signoff-lane-11 / signoff-top-10
   * - Whole port power (TT)
     - 219.15 mW
     - signoff-top-7
     - 219.25 mW
     - signoff-top-9

Release 1.3's top also holds ``INSTANCE_BLOCK``, built by synthesis from the RTL rather than
patched, so its cells and timing differ from release 1.1's for that reason too.

Closing the lane's hold and the top's setup
-------------------------------------------

The first routed lane with spares (spares-lane-1) read setup +29.3 ps but hold +6.7 ps at FF,
under release 1.1's +7.3 ps. The worst hold paths were two scan hops inside the transmit FIFO,
between flops of one entry behind its own clock gate:

.. code-block:: text

   hold/func/FF  0.006706 ns, u_tx.u_fifo.g_entry[20].stored[1]$_DFF_P_/QN to u_tx.u_fifo.g_entry[20].stored[11]$_DFF_P_/SI
   hold/shift/FF 0.006706 ns, the same hop

Three general fixes were tried and not kept, each on its own routed lane. A hold margin of 8 ps in
the tree's repair (spares-lane-2) moved the worst hold to a shift-mode read of the FIFO at +4.7 ps
and cost setup (+25.7 ps). Routed hold repair to a floor of 10 ps (spares-lane-3, and spares-lane-4
with setup held at 19 ps in the same repair) gave hold +12.0 ps, but its cells went on the FIFO's
read side, which also bounds setup, and setup fell to +17.3 ps. A floor of 8 ps (spares-lane-5)
gave +11.5 and +22.3 ps. The kept fix (commit 95eff73) gives each scan input that the flow reads
under 9 ps of hold one delay cell of its own in the routed repair, four cells in all. A scan
input has most of the cycle for setup, so setup stays at +29.3 ps and hold rises to +8.2 ps
(spares-lane-6).

The first top (spares-top-1, on spares-lane-1's views) read setup +18.9 ps at SS, under release
1.1's +20.7 ps, on a scan hop from ``u_tx_link.tx_crc[3]`` through six repeaters into
``scan_lockup_0``, which the rows taken out of the west had moved. Rebuilt on spares-lane-6's
views, with the routed repair aiming at 25 ps (spares-top-2), at 23 ps or without its layer step
(spares-top-3), or at 20 ps as before (spares-top-4), the top read +31.8 ps, but every one of
these layouts failed the electrical check on the scan enable tree:

.. code-block:: text

   fail slew/func/SS: 18 pins over; worst u_queue_mem.g_column_output[0].g_entry[1].u_gate/u_icg/SE 0.4183 ns (at most 0.32), u_lane2/scan_en 0.3599 ns (at most 0.2625)

Both modes hold ``scan_en`` constant, so the routed repair leaves its tree alone, yet its rounds
reroute the tree's leaf wires. The flow's extraction reads those slews at 192 ps at most, about
half of what sign-off reads. The run record "Top abstract against flat timing" found the two
extractions apart on long wires' delays for the way they place a wire's capacitance; the slews
were not traced further. The kept fix
(commit 3470ead) sizes up each buffer of the tree whose loads the flow reads over 110 ps, by two
sizes over 150 ps, and routes its nets again: three buffers and eleven nets. With the routed
repair at 25 ps (commit 61c359d) the top reads +32.3 ps of setup and +10.9 ps of hold, and its
electrical check passes (spares-top-5). Setup at 20 ps gave the same +31.8 ps in spares-top-4, so
the gain over spares-top-1 comes from the rebuilt lane's views and the new placement rather than
from the repair's aim.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Run
     - Change
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - spares-lane-1
     - first lane with spares
     - +29.3
     - +6.7
   * - spares-lane-2
     - tree hold margin 8 ps
     - +25.7
     - +4.7
   * - spares-lane-3, -4
     - routed hold floor 10 ps
     - +17.3
     - +12.0
   * - spares-lane-5
     - routed hold floor 8 ps
     - +22.3
     - +11.5
   * - spares-lane-6
     - a delay cell at four scan inputs (kept)
     - +29.3
     - +8.2
   * - spares-top-1
     - first top with spares
     - +18.9
     - +10.3
   * - spares-top-2 to -4
     - rebuilt on spares-lane-6, repair at 20 to 25 ps
     - +31.8, electrical FAIL
     - +10.9
   * - spares-top-5
     - scan enable buffers sized up (kept)
     - +32.3
     - +10.9

These runs are the sign-off command's slack and electrical checks (``--only``), the first of each
level with its structure, crossings, equivalence and RTL checks too, on layouts built in scratch
copies of the build folder.

Sign-off
--------

The sign-off command flagged nothing about the spares, and neither ``signoff/lnk_lane.toml`` nor
``signoff/lnk_top.toml`` has an entry that names them. On the first layouts the structure,
crossings, equivalence, RTL, electrical and slack checks passed at both levels, and the
constrained check in the lane (runs spares-lane-1 and spares-top-1). The lane's whole recorded
run signoff-lane-11 then passed every check on the final layout:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 20 s
   PASS  equiv        5 of 5 items passed, 39 s
   PASS  electrical   13 of 13 items passed, 52 s
   PASS  constrained  19 of 19 items passed, 150 s
   PASS  clocks       19 of 19 items passed, 151 s
   SIGNOFF PASS lnk_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its structure check reports ``0 unlisted constant outputs``, ``0 unlisted unread inputs`` and
``0 unlisted undriven nets and pins`` with the 168 spare cells tied and open. Equivalence proves
5366 of 5366 next states and 5362 of 5362 clocks equal to the synthesized netlist, which holds no
spare. The clock check counts 5,370 clock pins on the lane's trees in both modes, as many as in
release 1.2's lane, so the 16 spare registers with their clocks tied low are on no tree, and the
constrained check finds ``0 register clock pins have no clock`` and ``0 registers are clocked in
no mode``. The sign-off command has no scan check. The project's scan shift simulation in run
flat-11 leaves out the 16 spare flops of the lane and the 288 of the port and passes on every
chain. The top's structure, equivalence, clock and constrained checks on its final layout are
not in signoff-top-9 and come from the release run signoff-top-10, where the structure (7 of 7),
crossings (7 of 7), equivalence (6 of 6), RTL (7 of 7), clocks (13 of 13), electrical (13 of 13)
and constrained (19 of 19) checks passed with no configuration entry for a spare. Its electrical
and slack checks passed in spares-top-5, at the same worst slacks as signoff-top-9.

Not checked
-----------

The spare check measures a straight Manhattan distance from a cell's centre to the centre of a
cluster's bounding box and ignores the macros between them, so a cell beside an SRAM can count a
cluster in the next channel as within reach while its wire must go around or over the SRAM.
Nothing checks that the grid stays regular, and the check holds a final layout to its placed one
only. Run flat-11 held the top's final layout to its placed one as well, with all 1,680 spare
cells unchanged (the ``start`` line above). No change has been made with the spares yet, so the
15 um reach in the control band has not been shown to close timing on the one-cycle address
check, which is the test that the design review record names for DR-16.

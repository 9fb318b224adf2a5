Kuldiga-LNK integration notes
=============================

Kuldiga-LNK is one instance-isolating link port. The accelerator places twelve of them, each
between one eight-lane PHY on its south edge and the fabric on its north edge. You receive it as
two hardened levels, the lane ``lnk_lane``, which the top places eight times, and the top
``lnk_top``, with the views listed at the end of these notes. Release 1.6, the release that
these notes go with, has the top laid out again from the RTL, which holds the ``INSTANCE_BLOCK``
and ``ADDR_DROP_INSTANCES`` registers and the egress read-ahead entries, and release 1.3's lane
layout byte for byte. Both levels carry spare cells, all unused, for changes made in metal alone,
as the section "Changes in metal alone" describes. Figures come from the recorded run of release
1.6: the lane's sign-off is run signoff-lane-20, the top's signoff-top-20, and flat timing and the project's
checks on both are run flat-19. The outline, the pins and the pin order are those of release 1.2,
and the lane's LEF view is byte for byte release 1.2's. Figures that rest on the kit's
typical-only SRAM model are marked as estimates.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Value
   * - Top die
     - 688.608 x 229.5 um, routed on M1 to M7; the supply pins are the M7 straps
   * - Lane die
     - 49.788 x 99.63 um, routed on M1 to M5; the supply pins are the M5 straps
   * - Lanes in the top
     - a row on the south edge above a 2.16 um strip of PHY buffers, lane k at
       x = 116.64 + 57.888 k um, y = 4.32 um, all in orientation R0
   * - South edge
     - the PHY pins of all eight lanes on M5 (``lane<k>_rx_data``, ``lane<k>_rx_fclk``,
       ``lane<k>_tx_data``, ``lane<k>_tx_clk``, ``lane<k>_tx_fclk``)
   * - North edge
     - the fabric link (``fab_*``) on M5, flit bits 128j to 128j+127 above lane pair j, and
       ``core_clk`` at the middle
   * - West edge
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``, ``core_rst_n``,
       ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` on M4

The lanes' own pins lie under the top's and are reached by the top's routing only. Exact pin
shapes are in the LEF views.

Clocks
------

Every clock must run while its reset is asserted and released, because the flops use
synchronous resets. A lane reset waits for ``rx_fclk``, so a lane whose ``rx_fclk`` is stopped
stays in reset and reports no lock until the clock runs. An ``rx_fclk`` that stops outside a lane
reset starts none. The lane keeps reporting lock, the top's lockstep read waits, and the link
realigns once the clock runs. Insertion is the latest arrival at a clock pin from the top's clock
port, and skew is the spread of the arrivals, each pin taken midway between its early and late
arrival, over every register and SRAM that the clock reaches (run flat-19, OCV included, by
``make clock-summary``). The spare registers are left out, since their clocks are tied low. A lane's own clocks are taken lane by lane, and the worst lane is given.

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 12 12 12 14

   * - Clock
     - Source
     - Period
     - Insertion SS
     - Insertion FF
     - Skew SS
     - Skew FF
   * - ``core_clk``
     - chip PLL, north edge
     - 888.8 ps
     - 548.0 ps
     - 333.8 ps
     - 60.0 ps
     - 52.0 ps
   * - ``lane<k>_rx_fclk``
     - PHY, forwarded with the receive data
     - 888.7 ps
     - 229.9 ps
     - 137.4 ps
     - 36.6 ps
     - 16.8 ps
   * - ``lane<k>_tx_clk``
     - PHY transmit PLL, same reference as ``core_clk``
     - 888.8 ps
     - 153.4 ps
     - 91.1 ps
     - 40.8 ps
     - 27.5 ps
   * - ``ring_clk``
     - west edge, asynchronous
     - 5 ns
     - 365.0 ps
     - 248.7 ps
     - 40.8 ps
     - 33.6 ps
   * - ``scan_clk``
     - west edge, shift only
     - 10 ns
     - 857.9 ps
     - 484.1 ps
     - 131.2 ps
     - 89.4 ps

The ``core_clk`` figures include the top's tree, the lanes' own trees and the SRAM clock pins,
which are estimates. The 590 ps insertion of the specification matches the fabric's neighbors.
The top's own flops and SRAM clock pins lie at 483.1 to 548.0 ps at SS, inside the specification's
450 to 590 ps.
The forwarded clock figures are per lane, the worst of the eight. At the capture flops of each
lane ``rx_fclk`` spreads by at most 2.8 ps. ``scan_clk`` reaches every flop through the
``core_clk`` tree and, for the ring domain, through a matched feed from its pin.

The timing abstracts give each clock pin's tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` tables and fold the tree into the arcs: a setup or hold arc of an input
and the clock-to-output arc of an output are counted from the clock at the level's pin. Do not
add the tree tables as latency, or the tree counts twice. The lane's tree from its pins is
about 120 to 170 ps for ``core_clk``, 145 to 210 ps for ``rx_fclk``, 70 to 135 ps for
``tx_clk`` and 90 to 120 ps for ``ring_clk`` at SS, earliest to latest over both edges (lane
abstract written from the lane's layout, which is release 1.3's, in run signoff-lane-20's build,
at a 20 ps slew at the pin).
The delay arcs carry no OCV, while the check arcs hold the 5% derates of the level: apply your
own cell-delay derate to the instance, as the top does to its lanes.

The top's abstracts are timed on the sign-off command's extraction of the routed top, the same
parasitics as the hand-off SPEF and flat timing, with each input of a gate timed on its own, as
flat timing and your timer time them. Each of the 42 compared port figures (setup and hold of
inputs, clock to output of outputs, at SS and FF) lies within 2.6 ps of flat timing of
the same paths (run compare-18).
The lane's abstracts stay on the flow's extraction, as the top was built from them, and time the
inputs of a gate that share a net as switching together. Timed with each input on its own, their
hold arcs of ``tx_crc[20]`` and ``tx_crc[25]`` read up to 18.7 ps (SS) and 9.5 ps (FF) lower and
their setup arcs up to 4.4 ps lower, so those arcs are pessimistic by that much. The lane's
abstracts are not compared with flat timing.

Port budgets
------------

Budgets are external delays, the time that the logic outside the port takes. Fabric and ring
budgets count from the mean arrival of the clock at the port's registers, so a neighbor whose
own insertion matches the 590 ps target needs no correction. The mean arrival of ``core_clk`` at
the top's flops and SRAM clock pins, each taken midway between its early and late arrival, is
471.7 ps at SS and 282.3 ps at FF, and that of ``ring_clk`` at the top's ring registers 331.0 ps
and 229.1 ps (run flat-19). PHY budgets count from the clock at
the pin.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Ports
     - Budget
     - What it assumes outside
   * - ``fab_rx_*``, ``fab_tx_credit_*`` (in)
     - at most 400 ps, at least 0 ps
     - the fabric's register, wire and repeaters; the top's first register sits near the north
       pins
   * - ``fab_tx_*``, ``fab_rx_credit``, ``fab_rx_qcredit_*``, ``fab_link_up`` (out)
     - at most 400 ps, at least 0 ps
     - the fabric's wire and its capture register
   * - ``lane<k>_rx_data`` (in)
     - 80 ps to 380 ps after rising ``rx_fclk`` at the pin
     - the PHY's data eye, with the lanes' capture flops at their pins
   * - ``lane<k>_tx_data``, ``lane<k>_tx_fclk`` (out)
     - 350 ps setup and 60 ps hold at rising ``tx_fclk``; data and ``tx_fclk`` within 50 ps
     - the PHY's capture; the window measured is 29.6 ps at SS and 17.0 ps
       at FF (run flat-19)
   * - ``ring_in_*`` (in), ``ring_out_*`` (out)
     - at most 2.5 ns, at least 0 ps, on ``ring_clk``
     - the ring master's register and wire
   * - every input and output in shift
     - at most 3000 ps, at least 0 ps (``lane<k>_rx_data`` at least 50 ps) from the mean
       ``scan_clk`` arrival
     - a tester or chip scan controller on ``scan_clk``

The fabric's flow control, the credit rules and the cycle timing at the fabric ports are in the
interface document. In short: while ``fab_link_up`` is 0, hold no credit for the port and send
nothing; when it rises, the port grants staging credits on ``fab_rx_credit`` and relays the
partner's free queue slots on ``fab_rx_qcredit_*``; send a flit only while you hold a staging
credit and a queue credit for its queue; and grant your egress credits on ``fab_tx_credit_*``,
at most 32 per queue beyond the flits that you have taken. The port is at full rate at 999 flits
per thousand core cycles or more in each direction, with four instances active, in any order in
which you grant your egress credits. Grants that serve some queues more than others can bring
their next flits into one SRAM bank; the port then reads flits ahead of your credits from the
other banks (the specification's section "Egress to the fabric").

PHY
---

Each lane's PHY pins sit on the south edge below that lane, in the order of the table below. At
the top every PHY pin drives or is driven by one buffer in the strip of rows just above the pins:
data pins take a BUFx4 of the regular threshold, and ``rx_fclk`` and ``tx_clk`` a BUFx4 of the
fastest threshold.

* The eight ``rx_fclk`` of one port must come from one reference at the partner, within 200 ppm
  of 1.125 GHz.
* The design assumes at most 4 words (3.6 ns) of lane-to-lane skew at the receive pins and
  16 core cycles of latency each way through the PHYs and the channel. The FIFO depth of 24
  tolerates 13 words (11.6 ns) of skew, and the credit loop tolerates 26 cycles of latency each
  way.
* ``tx_clk`` must share ``core_clk``'s reference. Its phase is free. Transmit data changes on
  rising ``tx_clk``, and ``tx_fclk`` is the inverted clock.
* The port sends one marker word per 2048 words on every lane, unscrambled, and scrambles every
  other word with x^58 + x^39 + 1. The partner must use the same coding, which the
  specification defines bit by bit. After each lane reset the lane sends exactly 10 idle words
  under the running key before its first entry.
* In shift the PHY must change ``rx_data`` only on ``scan_clk``, from registers clocked with this
  port's, or hold it. ``rx_fclk`` and ``tx_clk`` are not used in shift.

.. include:: pin_order.rst

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each is synchronized
inside. Hold each low for at least 8 cycles of its clock, with the clock running.

At power-up, release the ring reset first, then the core reset. The link then comes up by
itself. The lanes lock to the partner's markers, deskew, exchange init flits and raise
``fab_link_up`` within about two marker periods (about 4 us) after both ports have left their
core reset. Write the address windows over the ring as soon as the core reset has ended.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - What the ports do while it is asserted, and after
   * - Core reset
     - ``fab_link_up`` and every other fabric output but ``fab_tx_flit`` are 0, and every fabric
       input is ignored. The lanes send the idle word under their reset seed. Ring accesses to
       any node are answered with status 2. The reset clears the queues, the staging FIFO, the replay buffer,
       the counters and the windows, counts the queued flits in ``QUEUE_LOST``, and looks to the
       partner like a partner reset. Rewrite the windows after it.
   * - Ring reset
     - ``ring_out_valid`` is 0. A frame in flight is lost, with its access made or not, and the
       master times out. The link, the registers and the counters keep running, except
       ``QUEUE_LOST``, which it clears. Start the first frame only after the reset has been
       released.
   * - Lane soft reset (a ring write)
     - Resets that lane alone, both sides. The link recovers by replay without leaving RUN, and
       flits from the partner reach the fabric again within two marker periods and one replay
       (5,120 cycles) after the soft reset ends.

Register ring
-------------

The ring master sits outside the port, on ``ring_in_*`` and ``ring_out_*`` at the west edge. It
sends one frame of four words at a time and waits for that frame to come back, or for a time-out
of 128 ring cycles, before it sends the next. A frame names its target by hop count: 0 for the
top and k+1 for lane k. A returned status of 2 means that the target was in its core reset or
still busy, and you should repeat the access. A returned status of 0 means that no node took the
frame. The register map is in the interface document.

To shut out one GPU instance while it is reset or has faulted, set its bit in ``INSTANCE_BLOCK``
(top node, address 0x00A) with one write. Its requests are then dropped and counted in
``ADDR_DROPS`` whatever its windows hold, with their credits returned, while its queued flits
are still delivered and the other instances run on. The link layer still accepts each dropped
request in sequence, so blocking causes no NAK, replay or link restart. Clear the bit once the
instance can take requests again. A write takes effect for the requests that the address check
decides after the write's access edge. The core reset clears the register, and the ring reset
leaves it. The core reset empties the windows as well, so every instance is shut out until you
write its windows again. If an instance must stay blocked, set its bit before you write its
windows.

From release 1.4, ``ADDR_DROP_INSTANCES`` (top node, address 0x00B) tells you which instances had
requests dropped, for either cause, so you can find a misconfigured or faulty instance without
blocking each in turn. Read it, and clear the flags by writing back exactly the bits that you have
read. Every instance with a drop is then either in a value that you have read or still flagged.
If the ring times out on that write, read the register again before you write again, because a
repeated write of the first value would clear a later drop unseen. The core reset clears the
flags, and the ring reset leaves them. The interface document gives the edges at which a drop
sets a flag and a write clears it.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - Address
     - Top register
     - Use for instance isolation
   * - 0x006
     - ``ADDR_DROPS``
     - Counts every request that the address check drops, for either cause.
   * - 0x00A
     - ``INSTANCE_BLOCK``
     - Bit i 1 drops every request of GPU instance i, whatever its windows hold.
   * - 0x00B
     - ``ADDR_DROP_INSTANCES``
     - Bit i is set by each drop of a request of instance i and cleared by writing 1 to it.
       From release 1.4.

Scan
----

The design has full scan with clock gating. In shift mode set ``scan_mode`` and ``scan_en`` to 1
and clock ``scan_clk`` at up to 100 MHz. Every flop is then on ``scan_clk``, including those of
the lanes' receive, transmit and ring domains, and the reset synchronizers are held inactive.
``scan_in`` and ``scan_out`` carry 24 chains. Lane k uses bits 2k+1 and 2k, two chains of
2,679 flops with 4 lockup latches each, and the top uses bits 23 to 16, seven chains of 2,050
flops and chain 19 of 2,052, with 2 lockup latches each. A load therefore takes 2,679 shift
cycles. The spare registers, 16 in each lane and 160 in the top, are in no chain. The chains are
stitched by placement, with a lockup latch where a chain changes clock tree. The scan flops of
the kit have only an inverted output, so the data inverts along a chain: read chain order and
polarity from the delivered netlist. In the RTL ``scan_out`` is 0, and in the netlist every
``scan_out`` pin is held at 0 while ``scan_mode`` is 0. The scan shift simulation of run flat-19
flushes every chain of the final netlists.

Only the ``func`` and ``shift`` modes are signed off. Capture at speed is not.

Power
-----

The port has one supply and one ground, ``VDD`` and ``VSS``. Each lane's supply pins are its M5
straps (0.12 um wide, 5.4 um pitch), over M1 and M2 rails. The top connects them with M6 straps
at a 5.4 um pitch and M7 straps at a 10.8 um pitch (0.288 um wide), and its own logic and the
SRAMs' M4 supply strips with M5 straps. The M7 straps are the top's supply pins, which the chip
grid must feed. Static IR drop is shared out as 1% of 0.63 V inside a lane and 2% in the top,
3% per rail in all, with 3 mW assumed for each of the 20 SRAMs. Sign-off measured 0.37% (2.61 mV)
in the lane (run signoff-lane-20) and 1.52% (10.67 mV, run signoff-top-20) in the top, on their workloads' power (estimates, since the SRAM power is
assumed). The chip grid adds its own drop to these.

At the workload activity of each level's sign-off power check (TT), one lane draws 7.98 mW (run
signoff-lane-20) and the whole port 220.16 mW (run signoff-top-20, each lane counted with that
run's 7.983 mW), against 219.17 mW in release 1.2. Of this, 187.32 mW are in the SRAMs and the
eight lanes together and 32.84 mW in the top's standard cells; the SRAM share rests on the 3 mW
each that the specification assumes, so it is an estimate. The spare cells draw only
leakage, since every input is tied.

Per-lane sheet
--------------

Flat timing of the top with all eight lane placements (run flat-19, on the netlists and the
sign-off command's extraction of runs signoff-lane-20 and signoff-top-20) gives each lane against the specification's targets at SS and FF. The
worst lane of each figure:

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Figure, worst lane
     - Limit
     - SS
     - FF
   * - Setup slack
     - >= 0 ps
     - 29.3 ps
     - 53.9 ps
   * - Hold slack
     - >= 0 ps
     - 34.4 ps
     - 8.6 ps
   * - ``core_clk`` insertion to the lane's flops
     - <= 590 ps
     - 538.5 ps
     - 321.5 ps
   * - ``rx_fclk`` insertion
     - <= 250 ps
     - 229.9 ps
     - 137.4 ps
   * - ``rx_fclk`` spread over the capture flops
     - <= 50 ps
     - 2.7 ps
     - 2.8 ps
   * - ``tx_data`` and ``tx_fclk`` at the pins
     - within 50 ps
     - 29.6 ps
     - 17.0 ps
   * - Gray pointer delay from launch
     - <= 400 ps
     - 327.3 ps
     - 150.8 ps
   * - Gray pointer bit skew
     - <= 80 ps
     - 32.7 ps
     - 13.1 ps
   * - Hold in shift
     - >= 0 ps
     - 34.4 ps
     - 8.6 ps
   * - Hold in shift between a lane's trees
     - >= 0 ps
     - 41.1 ps
     - 13.2 ps

The whole sheet, lane by lane, is delivered as ``lane_sheet.csv`` with the views.

Changes in metal alone
----------------------

From release 1.3 both levels carry spare cells, so that a logic change after tape-out can keep
every base layer and change only metal and vias. The spares stand in clusters of 21 cells: two
scan registers, four inverters, two NAND2, two NOR2, one each of NAND3, NOR3, AND2, OR2, AO21,
AO22, AOI21, OAI21 and XOR2, a BUFx4 and a tie-low cell. Each lane holds 8 clusters and the top
80. Every placed design cell lies within the specification's reach of a complete cluster, 30 um,
or 15 um in the control band above lanes 0 and 1. The worst cell is 28.4 um from
a cluster in the lane, 29.21 um at the top and 13.80 um in the band (run flat-19). The interface
document lists the names, masters and tie nets, and the specification's section "Spare cells"
gives the grid and the budgets.

The lane is one layout placed eight times, so a change in the lane's metal changes all eight
lanes alike, and the lane's spares serve the lane's own logic only. The top's routing reaches no
spare inside a lane.

No spare is in use. Every spare of both levels stands as placed, with its inputs on its tie net
and its output open. The eight flags of ``ADDR_DROP_INSTANCES`` are ordinary flops of the top,
which the flow places, clocks and stitches into the top's scan chains like the others, so their
chain order and polarity are read from the delivered netlist as the section "Scan" describes.
Release 1.4 built the register in metal alone on release 1.3.1's routed top, from spares of the
top. The run record "Release 1.4 ECO" lists the spares and scan links that it used, and that
layout is rebuilt only from release 1.4's commit.

Spare gates
~~~~~~~~~~~

To use a spare gate:

1. Take a cluster near the logic that changes. Reach is measured as a straight Manhattan distance
   from a cell's centre to the centre of the cluster, across any macro between them, so a
   cluster on the far side of an SRAM or a lane can count as within reach while its wire must go
   around the macro or over it. Judge a cluster by the wire that the change will route.
2. Cut the connection from the tie net to each input that the change uses, and wire the new
   signal to it. Inputs that the change does not use stay on the tie net, at 0. The cluster has no
   tie-high cell, so an input that must be held at 1 (the unused input of a NAND or an AND) takes
   the output of one of the cluster's inverters, whose input stays on the tie net.
3. Wire the output. The NAND2, NOR2, NAND3, NOR3, AOI21, OAI21 and XOR2 are the kit's xp sizes,
   its smallest drives, so a spare that drives a long wire or several loads must drive them
   through the cluster's BUFx4.

Leave the tie cell and the rest of the cluster as they are. A design gate that the change
replaces stays in its place with its output cut off, because no cell may be added, moved or
removed.

Spare registers
~~~~~~~~~~~~~~~

A spare register is an SDFHx1, the scan flop of every chain. It has no reset pin, so a reset is
a term on its D input, as in the design's own flops, and its only output, ``QN``, is inverted.

1. Cut ``CLK`` from the tie net and connect it to the nearest leaf net of the ``core_clk`` tree
   (``clknet_leaf_*``) that clocks the flops beside which the register works, so that it shares
   their clock gate, if any, and their arrival. Release 1.2's eight ``INSTANCE_BLOCK`` flops took
   such a leaf, never behind a clock gate. A spare register can only be clocked from a
   ``core_clk`` leaf within its reach. The trees of ``ring_clk``, ``rx_fclk`` and ``tx_clk`` have
   no leaves near most clusters, so the spare registers serve ``core_clk`` logic. In shift the
   ``core_clk`` tree carries ``scan_clk``, so the register shifts with the others.
2. Connect ``SE`` to ``scan_en`` at the nearest buffer of the scan enable tree.
3. Link the register into a chain between two neighbouring flops of one clock tree: cut the wire
   from the first flop's ``QN`` to the next flop's ``SI``, and put the spare's ``SI`` and ``QN``
   between them. One tree needs no lockup latch. The chain grows by one flop and its data inverts
   once more, so take the chain order and polarity from the changed netlist again. Otherwise
   leave the register out of scan, with ``SE`` and ``SI`` on the tie net, and record that it is
   not tested by scan.
4. Wire ``D`` from the new logic.

Timing of the address check
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The address check decides in exactly one core cycle, at edge E3, where it ends at the queue write
(``u_rx_check.enq_valid``) and the drop (``u_rx_check.rx_addr_drop``). On release 1.3's layout
its worst setup slack at SS was +78.7 ps, from ``u_rx_check.check_granule[30]`` to the queue
write, and the drop read +107.4 ps (run signoff-top-9); these two paths were not read out again
on the layout of release 1.6, whose worst setup path at a flop input anywhere in the top is
+21.1 ps. The smallest spare gate that adds a term takes about 26 ps at SS, and a 30 um
detour more than doubles that to about 66 ps (the specification's section "Spare cells", after
DR-16 of the design review record), which would take nearly all of the path's slack. A change on
this path must therefore:

* take its spares from the clusters of the control band above lanes 0 and 1, which lie within
  15 um of every cell there,
* fold its term into a stage of the path rather than add one, by replacing the path's last gate
  with a spare NAND3, NOR3, AOI21 or OAI21 that takes the new term on a pin of its own and the
  latest signal on its fastest input, as release 1.2's change replaced the drop's last two stages
  with one AOI21,
* join the path on an input that arrives early where it can, as release 1.2's block term joined
  the queue write on a pin that arrives hundreds of picoseconds before the window result,
* and be timed at SS and FF in both modes on the extraction of the changed layout, alone and in
  flat timing with the eight lanes, before it is taken.

Repair and places
~~~~~~~~~~~~~~~~~

Spare cells are locked and marked do-not-touch at the step that places them, before global
placement. Timing repair, resizing, buffer removal, scan stitching and clock tree synthesis never
touch them, and they keep their places and connections to the final database. A spare that a
change uses keeps these marks, so no repair step will size it or buffer its wire later. Choose its
drive, and the BUFx4 where one is needed, when you make the change.

The project's spare check holds every cluster to its placed layout, so after a change it reports
each used spare as a fault, because its pins are no longer on its tie net. List the used spares
with the change, and run the changed level's sign-off, flat timing and scan shift simulation again.

Views
-----

``make signoff handoff`` builds every view from the sources and copies them, with a manifest of
sizes and checksums, the run and the commit, into ``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Content
   * - GDS
     - The layout. The top's GDS contains the lane's.
   * - LEF
     - Outline, pins and blockages for placement and routing above the level.
   * - Liberty
     - Timing abstracts at SS, TT and FF, one corner per file, each written in a session of its
       own and without the clock port's driving cell.
   * - Netlist
     - The routed gate-level netlist with the scan chains stitched.
   * - SPEF
     - Extracted parasitics, one file a level (``lnk_lane_nominal_rc.spef``,
       ``lnk_top_nominal_rc.spef``). The kit has one set of extraction rules, the nominal RC
       corner, so the SS and FF timing corners of sign-off read the same parasitics, and the
       hand-off stops if the two ever differ. Time both corners with this one file; the corner
       lies in the cell libraries alone.
   * - SDC
     - The constraints of each mode, ``func`` and ``shift``.
   * - Pin order, lane sheet
     - The PHY-side pin order above and the per-lane sheet, as CSV.

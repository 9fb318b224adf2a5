Kuldiga-LNK integration notes
=============================

Kuldiga-LNK is one instance-isolating link port. The accelerator places twelve of them, each
between one eight-lane PHY on its south edge and the fabric on its north edge. Port tables, the
register map and the timing in cycles are in the interface document, and the rules and
constants are in the specification.

Fabric
------

The fabric sees two credit-based 512-bit flit links and the level ``fab_link_up``.

* While ``fab_link_up`` is 0 the fabric must hold no credit for the port and must not send.
  When it falls, drop every staging and queue credit held for the port, and treat every
  egress credit that you granted to the port as returned. A flit already presented in the
  first cycle in which you see it low is still accepted, unless the port is in its core reset.
* When ``fab_link_up`` rises, the port grants staging credits on ``fab_rx_credit`` and relays
  the partner's free queue slots on ``fab_rx_qcredit_*``. Grant your egress credits on
  ``fab_tx_credit_*`` from then on, at most 32 per queue beyond the flits that you have taken.
  The port can use a credit from the second cycle after you grant it.
* Send a flit on ``fab_rx_*`` only while you hold a staging credit and a queue credit for its
  queue (instance x 4 + vc). Each flit uses one of each. Set the type to request or response,
  and the instance, vc, fabric header bits, address and payload. The port fills in every link
  field and the CRC.
* A queue credit may arrive with a count of up to 7 in one pulse. Add the count.
* Flits on ``fab_tx_*`` arrive one per cycle at most, only for queues for which you granted a
  credit, and in order within each queue. The order between queues is fair but not fixed.
  Ignore the link fields and CRC bits in them.
* Your loop from a ``fab_rx_credit`` pulse to the flit it pays for must close within 8 cycles for
  full rate, and the queue credit loop of the specification assumes 6 cycles from a
  ``fab_rx_qcredit`` pulse to the next flit for that queue.
* Requests are checked against the address windows of their instance. The windows reset to
  empty at every core reset, so write them over the register ring before the partner sends
  requests. A request that arrives earlier is dropped, counted in ``ADDR_DROPS``, and its
  credit is returned.

The port is at full rate at 999 flits per thousand core cycles or more in each direction, with
four instances active. The ceiling is 999.5 per thousand, less the partner's clock offset.

PHY
---

Each lane's PHY pins sit on the south edge below that lane, in the PHY's order from west to
east: ``rx_data[0]`` to ``rx_data[31]``, ``rx_fclk``, ``rx_data[32]`` to ``rx_data[63]``,
``tx_data[0]`` to ``tx_data[31]``, ``tx_clk``, ``tx_fclk``, ``tx_data[32]`` to ``tx_data[63]``.
At the top the pins carry the prefix ``lane<k>_``. Lanes repeat at the lane pitch, which is the
PHY lane pitch of this port. Exact pin positions and layers are in the LEF views. At the top,
every PHY pin drives or is driven by one buffer in a strip of rows just above the pins, so the
lanes' receive and transmit timing at the pins is as the lane was built, plus that buffer. Data
pins take a BUFx4 of the regular threshold, and ``rx_fclk`` and ``tx_clk`` a BUFx4 of the fastest
threshold.

* Receive data must be valid 80 ps to 380 ps after rising ``rx_fclk`` at the pins. The eight
  ``rx_fclk`` of one port must come from one reference at the partner, within 200 ppm of
  1.125 GHz.
* The design assumes at most 4 words (3.6 ns) of lane-to-lane skew at the receive pins and
  16 core cycles of latency each way through the PHYs and the channel. The FIFO depth of 24
  tolerates 13 words (11.6 ns) of skew, and the credit loop tolerates 26 cycles of latency each
  way.
* ``tx_clk`` must share ``core_clk``'s reference. Its phase is free.
* Transmit data changes on rising ``tx_clk`` and meets 350 ps setup and 60 ps hold at rising
  ``tx_fclk`` at the pins, with each lane's data and ``tx_fclk`` within 50 ps of each other at
  SS and FF. The per-lane sheet from flat timing of all eight placements gives the figures.
* The port sends one marker word per 2048 words on every lane, unscrambled, and scrambles every
  other word with x^58 + x^39 + 1. The partner must use the same coding, which the
  specification defines bit by bit.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Clock
     - What you must provide
   * - ``core_clk``
     - 1.125 GHz from the chip PLL at the middle of the north edge. The port's tree reaches every
       flop and SRAM within 590 ps at SS, which matches the fabric's neighbors, with 100 ps of
       skew.
   * - ``lane<k>_rx_fclk``
     - From the PHY, forwarded with the receive data.
   * - ``lane<k>_tx_clk``
     - From the PHY transmit PLL, on the same reference as ``core_clk``.
   * - ``ring_clk``
     - 200 MHz, asynchronous to the others, on the west edge.
   * - ``scan_clk``
     - 100 MHz for shift, on the west edge.

Every clock must run while its reset is asserted and released, because the flops use
synchronous resets. A lane whose ``rx_fclk`` is stopped holds itself in reset and reports no
lock until the clock runs.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low, and each is synchronized
inside. Hold each low for at least 8 cycles of its clock, with the clock running.

At power-up, release the ring reset first, then the core reset. The link then comes up by
itself. The lanes lock to the partner's markers, deskew, exchange init flits and raise
``fab_link_up`` within about two marker periods (about 4 us) after both ports have left their
core reset. Write the address windows as soon as the core reset has ended.

A core reset alone clears the queues, the staging FIFO, the replay buffer, the counters and the
windows, counts the queued flits in ``QUEUE_LOST``, and looks to the partner like a partner
reset. Rewrite the windows after it.

A ring reset alone restarts the ring and loses the frame in flight. The link, the registers and
the counters keep running, except ``QUEUE_LOST``, which it clears. Start the first frame only
after the ring reset has been released, because a frame cut short by the reset is lost and costs
the master its time-out.

A lane's soft reset, written over the ring, resets that lane alone, and the link recovers by
replay without leaving RUN. Flits from the partner reach the fabric again within two marker
periods and one replay (5,120 cycles) after the soft reset ends.

Register ring
-------------

The ring master sits outside the port, on ``ring_in_*`` and ``ring_out_*`` at the west edge. It
sends one frame of four words at a time and waits for that frame to come back, or for a time-out
of 128 ring cycles, before it sends the next. A frame names its target by hop count: 0 for the
top and k+1 for lane k. A returned status of 2 means that the target was in its core reset or
still busy, and you should repeat the access. A returned status of 0 means that no node took the
frame.

Scan
----

The design has full scan with clock gating. In shift mode set ``scan_mode`` and ``scan_en`` to 1
and clock ``scan_clk`` at up to 100 MHz. Every flop is then on ``scan_clk``, including those of
the lanes' receive, transmit and ring domains, and the reset synchronizers are held inactive.
``scan_in`` and ``scan_out`` carry 24 chains: lane k uses bits 2k+1 and 2k, and the top uses
bits 23 to 16. The chains are stitched by placement, with lockup latches where a chain changes
clock tree. The scan flops of the kit have only an inverted output, so the data inverts along a
chain. Read chain order and polarity from the delivered netlist. In the RTL ``scan_out`` is 0, and
in the netlist every ``scan_out`` pin is held at 0 while ``scan_mode`` is 0.

In shift the PHY must change ``rx_data`` only on ``scan_clk``, from registers clocked with this
port's, or hold it. ``rx_fclk`` and ``tx_clk`` are not used in shift. The shift constraints time
``rx_data`` against the mean arrival of ``scan_clk`` at the port's registers, at most 3000 ps
and at least 50 ps after it.

Only the ``func`` and ``shift`` modes are signed off. Capture at speed is not.

Power
-----

The port has one supply and one ground. Each lane's supply pins are its M5 straps, and the top
connects them with its M6 and M7 grid. Static IR drop is limited to 1% of 0.63 V inside a lane
and 2% in the top, 3% per rail in all, with 3 mW assumed for each of the 20 SRAMs. The chip grid
must deliver the supply to the top's M7 straps with its own drop on top of these.

Hand-off
--------

Each level, the lane and the top, is delivered as:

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
     - Timing abstracts at SS and FF, one corner per file, written without the clock port's
       driving cell.
   * - Netlist
     - The routed gate-level netlist with the scan chains stitched.
   * - SPEF
     - Extracted parasitics per corner.
   * - SDC
     - The constraints of each mode, ``func`` and ``shift``.

Also delivered are the PHY-side pin order above, and the per-lane sheet from flat timing of all
eight placements at SS and FF, which shows each lane against the receive and transmit budgets,
the ``rx_fclk`` insertion and spread, the transmit matching and the ``core_clk`` insertion
across both levels. Timing through the SRAMs rests on the kit's typical-only SRAM model with a
10% derate, so those figures are estimates.

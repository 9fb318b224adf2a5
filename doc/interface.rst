Kuldiga-LNK interface
=====================

The port ``lnk_top`` faces the fabric on its north edge, the PHY lanes on its south edge, and
the register ring, scan and resets on its west edge. It contains eight instances of the lane
partition ``lnk_lane``. The constants named here are given in the specification. Cycle n of a
clock ends at edge n+1, and a signal "in cycle n" is the value of a flop loaded at edge n.

Top level ports
---------------

Clocks, resets, ring and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 7 13 50

   * - Port
     - Width
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - 1
     - in
     - 
     - Main clock, 888.8 ps, north edge.
   * - ``core_rst_n``
     - 1
     - in
     - async
     - Core reset, active low, synchronized inside. Everything but the ring nodes and
       ``QUEUE_LOST`` is reset, the link epoch included.
   * - ``ring_clk``
     - 1
     - in
     - 
     - Register ring clock, 5 ns, west edge.
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - Ring reset, active low, synchronized inside. Resets the ring nodes and ``QUEUE_LOST``
       only.
   * - ``ring_in_valid``, ``ring_in_data``
     - 1, 16
     - in
     - ``ring_clk``
     - Ring words from the master, one per cycle while valid.
   * - ``ring_out_valid``, ``ring_out_data``
     - 1, 16
     - out
     - ``ring_clk``
     - Ring words back to the master. ``ring_out_valid`` is 0 while the ring is in reset.
   * - ``scan_clk``
     - 1
     - in
     - 
     - Scan clock, 10 ns, used only when ``scan_mode`` is 1.
   * - ``scan_mode``
     - 1
     - in
     - static
     - 1 in shift mode. Every flop is then clocked by ``scan_clk`` and the reset synchronizers
       are held inactive.
   * - ``scan_en``
     - 1
     - in
     - ``scan_clk``
     - 1 while the chains shift.
   * - ``scan_in``, ``scan_out``
     - 24, 24
     - in, out
     - ``scan_clk``
     - Chains. Bits 2k+1 and 2k are lane k's two chains, bits 23 to 16 are the top's eight.

Fabric link
~~~~~~~~~~~

All fabric ports are on the north edge and are sampled or driven by flops on ``core_clk``, with
400 ps of the period left to the fabric on each side.

.. list-table::
   :header-rows: 1
   :widths: 26 8 7 59

   * - Port
     - Width
     - Dir
     - Function
   * - ``fab_link_up``
     - 1
     - out
     - 1 while the link is in RUN and the core side is out of reset. When it falls, the fabric
       drops every staging and queue credit that it holds for the port, and the port clears its
       count of the fabric's egress credits.
   * - ``fab_rx_valid``
     - 1
     - in
     - A flit from the fabric is presented in this cycle. Allowed only while the fabric holds a
       staging credit and a queue credit for the flit's queue. Each transfer uses one of each.
   * - ``fab_rx_flit``
     - 512
     - in
     - The flit in the flit format. The fabric sets type bit 0 (request 0, response 1),
       instance, vc, the fabric bits of the header, the address in lane 1 of a request, and the
       payload. The port sends type 2 plus bit 0 and replaces seq, ack, nak, the credit fields,
       the epoch fields and the CRC bits.
   * - ``fab_rx_credit``
     - 1
     - out
     - One staging credit per cycle in which it is 1.
   * - ``fab_rx_qcredit_valid``
     - 1
     - out
     - A queue credit relay in this cycle.
   * - ``fab_rx_qcredit_queue``
     - 5
     - out
     - Partner queue q = instance x 4 + vc of the relay.
   * - ``fab_rx_qcredit_count``
     - 3
     - out
     - Credits relayed, 1 to 7 while ``fab_rx_qcredit_valid`` is 1, and 0 otherwise.
   * - ``fab_tx_valid``
     - 1
     - out
     - A received flit for the fabric in this cycle, for a queue for which the fabric granted a
       credit.
   * - ``fab_tx_flit``
     - 512
     - out
     - The flit as received, link fields and CRC bits included. The fabric uses type, instance,
       vc, fabric bits, address and payload. The queue is instance x 4 + vc. Not defined while
       ``fab_tx_valid`` is 0.
   * - ``fab_tx_credit_valid``
     - 1
     - in
     - The fabric grants one credit for ``fab_tx_credit_queue`` in this cycle. Ignored while
       ``fab_link_up`` is 0.
   * - ``fab_tx_credit_queue``
     - 5
     - in
     - Queue of the credit.

Fabric timing in cycles:

* A flit presented in cycle n is captured at edge n+1 into the staging FIFO.
* After ``fab_link_up`` rises, the port sends one ``fab_rx_credit`` pulse per free staging
  entry (11 when the FIFO is empty) on consecutive cycles, and then one pulse for each entry
  that leaves the staging FIFO. The staging FIFO covers a fabric loop of up to 8 cycles from a
  credit pulse to the flit it pays for.
* After ``fab_link_up`` rises, the port relays the partner's free slots for each queue less its
  staged flits for that queue, and afterwards each credit return from the partner.
* A credit granted on ``fab_tx_credit_*`` in cycle n can be used from cycle n+2, so a flit
  already queued leaves on ``fab_tx_*`` in cycle n+7 at the earliest. The fabric grants at most
  32 credits per queue beyond the flits it has received.
* When ``fab_link_up`` reads 0 for the first time, a flit that the fabric presents in that same
  cycle is still accepted, unless the core is in reset. From the next cycle the fabric holds no
  credit.
* During the core reset every fabric output but ``fab_tx_flit`` is 0, and every fabric input is
  ignored.

PHY lanes
~~~~~~~~~

The PHY ports of lane k are written out per lane, ``lane0_rx_fclk`` to ``lane7_tx_data``, and
sit on the south edge directly below lane k's own pins, in the order given in the integration
notes.

.. list-table::
   :header-rows: 1
   :widths: 22 8 7 18 45

   * - Port
     - Width
     - Dir
     - Clock
     - Function
   * - ``lane<k>_rx_fclk``
     - 1
     - in
     - 
     - Forwarded receive clock, 1.125 GHz +/-200 ppm.
   * - ``lane<k>_rx_data``
     - 64
     - in
     - ``lane<k>_rx_fclk``
     - Receive word, valid 80 ps to 380 ps after rising ``rx_fclk`` at the pin. Bit 0 is the
       first bit of the word.
   * - ``lane<k>_tx_clk``
     - 1
     - in
     - 
     - PHY transmit clock, 888.8 ps, same reference as ``core_clk``.
   * - ``lane<k>_tx_fclk``
     - 1
     - out
     - 
     - Forwarded transmit clock, ``tx_clk`` delayed and inverted. Its rising edge is mid-eye.
   * - ``lane<k>_tx_data``
     - 64
     - out
     - ``lane<k>_tx_fclk``
     - Transmit word, changing on rising ``tx_clk``. It meets 350 ps setup and 60 ps hold at
       rising ``tx_fclk`` at the pins, with data and clock within 50 ps of each other.

Transmit after a lane reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same sequence follows every lane reset, whether the core reset, a soft reset or a transmit
overflow caused it. While the transmit side of lane k is in reset, ``lane<k>_tx_data`` carries
the idle word scrambled under ``SEED``. After the release the scrambler moves on by one word per
``tx_clk`` cycle, and the pins carry the idle word under the running key until the lane's first
entry arrives. The core side drops every word presented while it is held, and its first entry
is the word of the cycle in which it releases itself. Edges are counted in ``tx_clk`` from the
edge that releases the transmit side, with ``tx_clk`` and ``core_clk`` at one frequency and any
phase between them.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Event
   * - phase
     - The first flop of the core side's two-flop synchronizer takes the release. The phase
       (0 to 1 cycle) is the time from the releasing edge to the next core edge.
   * - 1
     - The pins carry the idle word under ``SEED`` for the last time.
   * - 1 + phase
     - The second flop shows the release. The core cycle that starts at this edge is the
       first one released, provided that the receive side has reported by then.
   * - 2
     - The pins carry the idle word under the next key, the first of the idle words counted
       below.
   * - 6 + phase
     - That cycle's word is written as the first entry, five core edges after its cycle began.
   * - 9
     - The reader sees the second entry through its two-flop synchronizer, which meets
       ``TX_START_LEVEL``.
   * - 10
     - The reader starts.
   * - 11
     - The first entry is loaded into the read register.
   * - 12
     - The first entry reaches the pins.

A lane therefore sends exactly 10 idle words under the running key before its first entry. It
sends more when its receive side reports later than its transmit side or a synchronizer resolves
late, and never fewer. An entry of all zeros is indistinguishable from an idle word at the pins,
so the count is exact only on a lane whose first entry is not all zeros.

Lane partition ports
--------------------

``lnk_lane`` has the parameter ``FIFO_DEPTH``, whose default is the specification's value. The
top never overrides it. The PHY ports carry the names above without the ``lane<k>_`` prefix.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 10 58

   * - Port
     - Width
     - Dir
     - Edge
     - Function
   * - ``core_clk``
     - 1
     - in
     - north
     - Core clock. In shift mode it carries ``scan_clk``, and the lane's other clock
       multiplexers take it.
   * - ``core_rst_n``
     - 1
     - in
     - north
     - Synchronous core reset from the top's synchronizer, active low.
   * - ``rx_word``
     - 64
     - out
     - north
     - Head word of the receive FIFO, descrambled. Flop.
   * - ``rx_crc``
     - 32
     - out
     - north
     - CRC slice of ``rx_word``, bit j the register bit j. Flop.
   * - ``rx_first``
     - 1
     - out
     - north
     - ``rx_word`` is the first word after a marker. Flop.
   * - ``rx_count``
     - 3
     - out
     - north
     - Words held after the pop at this cycle's edge, head included, saturating at 7. Flop.
       0 while any lane domain is in reset.
   * - ``rx_take``
     - 1
     - in
     - north
     - Pop the head at the end of this cycle. Driven by a top flop.
   * - ``rx_locked``
     - 1
     - out
     - north
     - The receive side is locked to markers, enabled, and no lane reset is in progress. Flop.
   * - ``tx_word``
     - 64
     - in
     - north
     - Transmit word of this cycle. Lane 7 receives bits 63:32 as 0.
   * - ``tx_valid``
     - 1
     - in
     - north
     - The lane writes one FIFO entry for this cycle. 1 in every cycle after the core reset
       ends. Ignored while the lane is in reset.
   * - ``tx_marker``
     - 1
     - in
     - north
     - With ``tx_valid``, the entry is a marker and ``tx_word`` is ignored.
   * - ``tx_crc_slice``
     - 32
     - out
     - north
     - CRC slice of ``tx_word``, bit j the register bit j. Flop.
   * - ``tx_crc``
     - 32
     - in
     - north
     - Completed flit CRC for the CRC lane, in flit bit order: ``tx_crc[j]`` is register bit
       31-j and goes to word bit 32+j. 0 on lanes other than 7.
   * - ``crc_lane``
     - 1
     - in
     - north
     - Tied 1 on lane 7 and 0 on the others. Not timed.
   * - ``ring_clk``, ``ring_rst_n``
     - 1, 1
     - in
     - west
     - Ring clock, and the top's synchronized ring reset as a ``ring_clk`` signal.
   * - ``ring_in_valid``, ``ring_in_data``
     - 1, 16
     - in
     - west
     - Ring words from the previous node.
   * - ``ring_out_valid``, ``ring_out_data``
     - 1, 16
     - out
     - east
     - Ring words to the next node. Flops.
   * - ``scan_mode``, ``scan_en``
     - 1, 1
     - in
     - north
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - 2, 2
     - in, out
     - north
     - The lane's two chains. ``scan_out`` is 0 in the RTL and the chains are stitched in the
       layout.

Lane core-side timing in cycles:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Timing
   * - Take and capture
     - ``rx_take`` is 1 in cycle n. The lane pops at edge n+1, and the top captures ``rx_word``,
       ``rx_crc`` and ``rx_first`` at edge n+1 into E1. From edge n+1 the lane shows the next
       word.
   * - ``rx_count`` after a take
     - The take sampled at edge n+1 is already counted out of ``rx_count`` in cycle n+1. A take
       is in flight for exactly one cycle.
   * - ``rx_count`` after a write
     - A word written at an ``rx_fclk`` edge is counted 2 to 3 core cycles later, or 4 when its
       synchronizer resolves late.
   * - Lockstep rule
     - The top drives ``rx_take`` in cycle n+1 when ``rx_count`` in cycle n less ``rx_take`` in
       cycle n is at least 1 on every lane read in lockstep.
   * - Transmit word
     - ``tx_word``, ``tx_valid`` and ``tx_marker`` in cycle t are registered at edge t+1.
   * - Transmit slice
     - ``tx_crc_slice`` of that word in cycle t+2.
   * - Transmit CRC
     - The top drives ``tx_crc`` in cycle t+4 (``TX_CRC_DELAY``). The lane merges it and writes
       the entry at edge t+5.
   * - Transmit FIFO
     - The entry reaches the pins 4 to 6 cycles after its write, at a latency that stays
       constant while the lane runs. Rising ``tx_fclk`` follows half a cycle later.
   * - Lane reset
     - ``rx_count`` and ``rx_locked`` read 0 from the edge after the reset starts until the
       lane has released its core side.
   * - Release after a soft reset
     - A ring write sets ``soft_reset`` to 0 at its access edge c (see Register ring). The
       first entry that the lane writes is the one of cycle c+6, or of c+7 or c+8 where
       ``rx_fclk`` or ``tx_clk`` edges fall close to core edges.
   * - Counted take
     - A take in cycle n that finds no word is counted in ``RX_UNDERFLOWS`` at edge n+3.

Register ring
-------------

The frame format and the node behaviour are in the specification. The top node is hop 0 and lane
k is hop k+1. Registers are 32 bits. A write to a read-only or unused address is ignored, and a
read of an unused address gives 0. Both complete with status 1. Bits not listed read 0.

Counters are 16 bits and saturate at 16'hFFFF. A write of any value clears a counter. Events
are counted in ``core_clk``, and events from the lane's other clock domains are brought across
as counts, so none is lost outside a reset.

A node makes each access at exactly one ``core_clk`` edge, the access edge. Counting the first
core edge after the ``ring_clk`` edge at which the node takes W3 as the first, the access edge
is the fourth, or the fifth when the request's synchronizer resolves late. A write takes effect
at the access edge. A read returns the register as it stood before that edge, so an event
counted at the access edge itself is not in the value read, and a clearing write drops it.

Lane registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 20 13 10 48

   * - Address
     - Name
     - Bits
     - Reset
     - Content
   * - 0x000
     - ``LANE_CONTROL``
     - [0] enable, [1] soft_reset
     - 0x1
     - enable 0 makes the lane report ``rx_locked`` 0 and write no receive word, and makes it
       send the idle word in every transmit slot, markers included. It also drops the receive
       lock, and after enable returns to 1 the lane locks at the next marker. Words already held
       can still be taken. In a marker slot the scrambler runs on without reloading, so the
       partner decodes the lane's words again from the next marker. soft_reset 1 holds the lane
       in reset, both sides, until it is written back to 0.
   * - 0x001
     - ``LANE_STATUS``
     - [0] rx_locked, [1] in_reset
     - ro
     - ``rx_locked`` as at the port, and 1 while a lane reset is in progress.
   * - 0x002
     - ``MARKER_ERRORS``
     - [15:0]
     - 0
     - Expected marker positions that did not hold ``MARKER`` while locked.
   * - 0x003
     - ``RX_OVERFLOWS``
     - [15:0]
     - 0
     - Receive words dropped because the FIFO looked full to its writer.
   * - 0x004
     - ``RX_UNDERFLOWS``
     - [15:0]
     - 0
     - Takes while the lane held no word.
   * - 0x005
     - ``TX_OVERFLOWS``
     - [15:0]
     - 0
     - Transmit entries dropped because the FIFO looked full.
   * - 0x006
     - ``TX_UNDERFLOWS``
     - [15:0]
     - 0
     - Transmit reads that found the FIFO empty after it had started.

The lane registers are reset by the core reset only. The soft reset leaves them, and events
during a lane reset are not counted.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 20 13 10 48

   * - Address
     - Name
     - Bits
     - Reset
     - Content
   * - 0x000
     - ``LINK_CONTROL``
     - [0] link_enable
     - 0x1
     - 0 holds the link in DOWN. After 1 is written the link initializes again, in a new epoch
       if it had reached RUN, and the partner sees a partner reset.
   * - 0x001
     - ``LINK_STATUS``
     - [0] fab_link_up, [2:1] state, [3] lanes_locked
     - ro
     - State 0 DOWN, 1 INIT, 2 RUN. lanes_locked is 1 while all eight lanes report
       ``rx_locked``.
   * - 0x002
     - ``CRC_ERRORS``
     - [15:0]
     - 0
     - Flits with a bad CRC or an invalid type while aligned.
   * - 0x003
     - ``SEQ_ERRORS``
     - [15:0]
     - 0
     - Good sequenced flits of the current epochs dropped because their number was ahead of
       the expected one.
   * - 0x004
     - ``NAKS_SENT``
     - [15:0]
     - 0
     - Headers sent with nak 1.
   * - 0x005
     - ``REPLAYS``
     - [15:0]
     - 0
     - Replays started, by a NAK or by the replay timer. A restart counts again. A NAK that
       finds no flit outstanding starts none.
   * - 0x006
     - ``ADDR_DROPS``
     - [15:0]
     - 0
     - Requests dropped by the address check.
   * - 0x007
     - ``REPLAY_DISCARDED``
     - [15:0]
     - 0
     - Unacknowledged flits discarded when a new epoch started, added in one step.
   * - 0x008
     - ``DESKEW_RETRIES``
     - [15:0]
     - 0
     - Deskew holds abandoned at ``HOLD_LIMIT``, and flits dropped while aligned because their
       ``first`` tags disagreed.
   * - 0x009
     - ``QUEUE_LOST``
     - [15:0]
     - 0
     - Flits held in the queues when a core reset began, added in one step. Reset by the ring
       reset only.
   * - 0x00A
     - ``INSTANCE_BLOCK``
     - [7:0] block
     - 0
     - Bit i 1 blocks every request of GPU instance i at the address check, whatever its windows
       hold. Reset by the core reset only, as the other control registers.
   * - 0x00B
     - ``ADDR_DROP_INSTANCES``
     - [7:0] dropped
     - 0
     - Bit i is set when the address check drops a request of GPU instance i, for either cause.
       It stays set until 1 is written to it, and a write of 0 leaves it as it is. Reset by the
       core reset only, like ``ADDR_DROPS``.
   * - 0x100 + 8i + 4w
     - ``WINDOW_BASE_LOW``
     - [31:0]
     - all ones
     - Window w (0, 1) of instance i (0 to 7): base granule bits 31:0.
   * - 0x101 + 8i + 4w
     - ``WINDOW_BASE_HIGH``
     - [25:0]
     - all ones
     - Base granule bits 57:32.
   * - 0x102 + 8i + 4w
     - ``WINDOW_LIMIT_LOW``
     - [31:0]
     - 0
     - Limit granule bits 31:0.
   * - 0x103 + 8i + 4w
     - ``WINDOW_LIMIT_HIGH``
     - [25:0]
     - 0
     - Limit granule bits 57:32.

A request of instance i passes when bit i of ``INSTANCE_BLOCK`` is 0 and base <= granule <= limit
for either of its two windows, with both bounds included. The windows reset to empty, so you must
write them before the partner sends requests.

A request that fails the check is dropped at edge E3 of the receive pipeline, the edge at which
the check decides (see the specification's receive pipeline). A blocked request is dropped exactly
as one outside both windows. It is counted in ``ADDR_DROPS`` two edges after the edge that drops
it, its slot credit is returned at once, and nothing is written to a queue. The link layer takes
the dropped request as it takes a queued one. Its sequence number is accepted and acknowledged,
and the acknowledgement, NAK and credit return in its header are applied. Flits of the instance
that are already queued are still delivered to the fabric. Responses, credit, init and null
flits are never blocked, and other instances are not affected.

Use ``INSTANCE_BLOCK`` to stop every remote request of one instance at once, for example while
that instance is reset or has faulted. One write sets or clears all eight bits and leaves
``LINK_CONTROL`` and the windows alone. The check reads the register in the cycle before its
decision edge. A write therefore takes effect for exactly the requests decided after its access
edge c. A request decided at edge c itself gets the old value, and the first request to get the
new value is the one decided at edge c+1.

``ADDR_DROP_INSTANCES`` tells you which instances had requests dropped, for either cause
(outside both windows of the instance, or blocked by ``INSTANCE_BLOCK``). The instance of a
request is bits 4:2 of its queue number. If the check drops a request at edge D, bit i of the
instance is set at edge D+1, one edge before ``ADDR_DROPS`` counts the drop at D+2. A write
takes effect at its access edge c and clears exactly the bits written as 1. Bits written as 0
are left as they are, and bits 31:8 are ignored on a write and read as 0. When a drop sets a bit
at the access edge c of a write that clears it, the bit stays set, so no drop goes unseen. A bit
set at edge c-1 or earlier is cleared by that write, and one set at c+1 or later is not. A read
returns the register as it stood before its access edge, so a bit set at the access edge itself
is not in the value read.

To clear the flags, read the register and write back exactly the bits that you have just read.
Every instance with a drop is then either in the value that you read or still flagged. If the
ring times out on that write, read the register again before you write again. A repeated write of
the first value could clear a drop that came after the first write took effect, without it being
seen.

The core reset clears every bit, and a request dropped in the first cycle after the reset ends
sets its bit as any other. The ring reset leaves the register as it is.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - A read and a write in one queue bank at one SRAM edge
     - Never happens. The write wins, and the scheduler starts reads only in banks that are not
       written at the edge that the read uses, up to two reads in two different banks. The read
       of a slot reaches the SRAM no earlier than the edge after its write.
   * - Flits of different queues waiting for ``fab_tx``
     - The order between queues is free, and the scheduler is fair between them. Within a queue
       the flits leave in the order in which they arrived.
   * - A read and a write of the replay buffer in one cycle
     - Never happens. No new flit is written during a replay, and the first replay read waits
       for the last write in flight.
   * - A NAK during a replay
     - The replay restarts at the NAK's ack + 1 and counts in ``REPLAYS``. Reads already issued
       are still sent, and the receiver drops them as out of sequence.
   * - A NAK due in a marker slot or in an init slot
     - The NAK waits for the next null or sequenced flit, because init flits and markers carry
       no NAK that the partner reads.
   * - A NAK while replay-buffer writes are in flight
     - The first replay read waits until those writes are done. The flits being written are
       part of the replay when they lie after the NAK's ack.
   * - A replay read in a marker slot
     - The marker is sent, and the replayed flit goes in the next slot.
   * - A credit return and a fabric flit for one partner queue in one cycle
     - Both take effect, and the order is free. The flit uses a credit that the fabric already
       held, and the return is relayed in a later cycle.
   * - A flit allocated and a slot freed in one queue in one cycle
     - Both take effect, and the occupancy is unchanged. The freed slot becomes a pending
       return.
   * - A slot freed while its queue's returns are placed in a header
     - The header carries the returns pending before that cycle, and the new one stays pending.
   * - A fabric credit and an egress read for one queue in one cycle
     - The read uses a credit held before the cycle. The new credit can be used from the second
       cycle after it, so the count is the old count less one plus one.
   * - A ring access during a core reset
     - The node answers status 2 without an access. Until the synchronized reset has ended in
       the node, the first accesses after the core reset ends are answered the same way, and
       the master repeats them.
   * - A ring write to a counter in the cycle of a counted event
     - The write wins. The counter reads 0 after the write, and the event is not counted.
   * - A ring write and a hardware update of any other register
     - Never happens. Control and window registers are written only by the ring, and status
       registers only by hardware. A read returns the value at the core edge of the access.
   * - A ring frame that starts during a ring reset
     - A frame cut short by the reset is dropped at the gap that follows it. A frame whose last
       word arrives after the node's reset has ended is served.
   * - Two frames to one node
     - Only a master that breaks the one-frame rule sends them. A frame that arrives while the
       node still holds another is lost. A frame that arrives after the node has sent the first
       on, but before its handshake has finished, is answered with status 2.
   * - A soft reset written while traffic runs
     - The lane runs the lane reset sequence, and the link realigns and replays as for any lane
       outage. It stays in RUN and loses no accepted flit. A second write of 1 has no effect,
       and the reset lasts until 0 is written.
   * - A write to ``INSTANCE_BLOCK`` and a request of that instance in one cycle
     - The request decided at the access edge is checked against the old value, and the
       request decided at the next edge against the new one. Each request is either queued or
       dropped and counted, and none is lost or counted twice.
   * - A write of 1 to a bit of ``ADDR_DROP_INSTANCES`` and a drop of that instance that sets
       the bit at the write's access edge
     - The bit stays set. A drop that sets the bit at the edge before the access edge is
       cleared by the write, and one that sets it at the edge after stays set. Other bits
       follow their own drops and the bits written. Clear by writing back exactly the bits just
       read, and after a ring timeout on the write, read again before writing.
   * - A window written while requests arrive
     - A request checked in the cycle of the write may use the old or the new value. A 58-bit
       bound is written in two accesses, so change a window only while its instance sends no
       requests.
   * - An init flit repeat
     - In INIT it records the same epoch and counts again. In RUN it is ignored once the
       partner is confirmed, and before that it is answered with one init flit.
   * - An init flit that is not a repeat, in RUN
     - A partner reset, as in the specification.
   * - An acknowledgement outside the outstanding range
     - The ack and nak of that header are ignored.
   * - A null or sequenced flit of other epochs in RUN
     - Dropped with its header.
   * - A flit for a full receive queue
     - Dropped without a credit return. It only comes from a partner that broke the credit rule.
   * - ``rx_take`` while ``rx_count`` is 0
     - Counted in ``RX_UNDERFLOWS``. The word shown afterwards is not defined. The top never does
       this.
   * - A transmit write that finds the lane's FIFO full
     - Dropped and counted in ``TX_OVERFLOWS``. The lane then runs its reset sequence by itself,
       as for a soft reset written and cleared at once.
   * - ``fab_rx_valid`` without a staging or queue credit
     - A fabric error. The outcome is not defined.

Spare cells
-----------

From release 1.3 the netlists of both levels contain spare cells for changes made in metal alone.
They carry no function, no spare register is in a scan chain or on a clock tree, and no spare
output drives anything. The flags of ``ADDR_DROP_INSTANCES`` are ordinary flops of the top, not
spares. The specification's section "Spare cells" gives the grid and the number of clusters at
each level.

Each spare is named ``spare_<row>_<column>_<cell>``. The row and column number its cluster on the
level's grid, rows from the south and columns from the west within a row, and ``<cell>`` is one
of the 21 names below. The lane's spares belong to ``lnk_lane``, so each of the eight lane
instances holds the same set, and the top's netlist, in which the lane is a black box, shows only
the top's own.

Every input of a cluster is on the cluster's tie net ``spare_<row>_<column>_tie``, which the
cluster's ``tielo`` cell drives low and which connects nothing outside the cluster. No spare input
is on a supply net. Every other output is open and is left out of the netlist's pin lists.

.. list-table::
   :header-rows: 1
   :widths: 24 30 26 20

   * - Cells
     - Master
     - Inputs on the tie net
     - Output
   * - ``sffa``, ``sffb``
     - ``SDFHx1_ASAP7_75t_R``
     - ``CLK``, ``D``, ``SE``, ``SI``
     - ``QN``, open
   * - ``inva``, ``invb``, ``invc``, ``invd``
     - ``INVx1_ASAP7_75t_R``
     - ``A``
     - ``Y``, open
   * - ``nand2a``, ``nand2b``
     - ``NAND2xp5_ASAP7_75t_R``
     - ``A``, ``B``
     - ``Y``, open
   * - ``nor2a``, ``nor2b``
     - ``NOR2xp33_ASAP7_75t_R``
     - ``A``, ``B``
     - ``Y``, open
   * - ``nand3``
     - ``NAND3xp33_ASAP7_75t_R``
     - ``A``, ``B``, ``C``
     - ``Y``, open
   * - ``nor3``
     - ``NOR3xp33_ASAP7_75t_R``
     - ``A``, ``B``, ``C``
     - ``Y``, open
   * - ``and2``
     - ``AND2x2_ASAP7_75t_R``
     - ``A``, ``B``
     - ``Y``, open
   * - ``or2``
     - ``OR2x2_ASAP7_75t_R``
     - ``A``, ``B``
     - ``Y``, open
   * - ``ao21``
     - ``AO21x1_ASAP7_75t_R``
     - ``A1``, ``A2``, ``B``
     - ``Y``, open
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_R``
     - ``A1``, ``A2``, ``B1``, ``B2``
     - ``Y``, open
   * - ``aoi21``
     - ``AOI21xp5_ASAP7_75t_R``
     - ``A1``, ``A2``, ``B``
     - ``Y``, open
   * - ``oai21``
     - ``OAI21xp5_ASAP7_75t_R``
     - ``A1``, ``A2``, ``B``
     - ``Y``, open
   * - ``xor2``
     - ``XOR2xp5_ASAP7_75t_R``
     - ``A``, ``B``
     - ``Y``, open
   * - ``buf``
     - ``BUFx4_ASAP7_75t_R``
     - ``A``
     - ``Y``, open
   * - ``tielo``
     - ``TIELOx1_ASAP7_75t_R``
     - 
     - ``L``, drives the tie net

A cluster therefore has 46 inputs on its tie net. A spare register's clock stays low, so its
state is unknown from power-up and is never read. The scan chains, their lengths and the
``scan_in`` and ``scan_out`` bits are those of the design's own flops alone.

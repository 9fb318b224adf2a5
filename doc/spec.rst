Kuldiga-LNK specification
=========================

Kuldiga-LNK is one link port of the accelerator. Eight PHY lanes each carry one 64-bit word
per core cycle, so the port moves one 512-bit flit per core cycle in each direction, less one
marker slot in 2048. A received flit is checked, queued in SRAM for its GPU instance and virtual
channel, and handed to the fabric. A flit from the fabric is numbered, protected by a CRC, kept
for replay and sent over the lanes. The port is built in ASAP7 for a 1.125 GHz core clock (SS,
0.63 V, 100 C) as two levels: the lane partition ``lnk_lane``, hardened once and placed eight
times as ``u_lane0`` to ``u_lane7``, and the top level ``lnk_top``, which holds the flit logic
and 20 SRAMs.

Ports, registers and the outcome of colliding requests are specified in the interface
document.

Design constants
----------------

Every number that verification needs is given here once. The text below refers to these names.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Name
     - Value
     - Meaning
   * - ``FIFO_DEPTH``
     - 24
     - Entries of each lane FIFO, set by trial synthesis. Any even value from 16 to 24 serves
       the assumed channel skew.
   * - ``HOLD_LIMIT``
     - ``FIFO_DEPTH`` - 9 (15)
     - Core cycles that deskew may hold a lane. Skew up to ``HOLD_LIMIT`` - 1 words is aligned.
   * - Realignment
     - 2 marker periods + 1,024 cycles
     - Longest time from the end of a lane reset until flits that the partner sends reach
       the fabric again, one replay included (5,120 cycles).
   * - ``TX_START_LEVEL``
     - 2
     - Synchronized level at which a transmit FIFO starts reading.
   * - ``MARKER``
     - 64'hA5F0_C33C_5A0F_9669
     - Marker word, sent unscrambled.
   * - ``MARKER_PERIOD``
     - 2048 words
     - One marker per period on every lane.
   * - ``MARKER_MISS_LIMIT``
     - 4
     - Consecutive marker misses that drop lock.
   * - ``SEED``
     - 58'h3FF_FFFF_FFFF_FFFF
     - Scrambler state after reset and after every marker.
   * - ``CRC_POLY``
     - 32'h1EDC6F41
     - CRC-32C generator, without the x^32 term.
   * - ``CRC_INIT``
     - 32'hFFFF_FFFF
     - CRC register at the start of a flit.
   * - ``RESIDUE``
     - 32'h1928EC3F
     - Combined receive slices of every good flit.
   * - ``TX_CRC_CONSTANT``
     - 32'h735F2FA5
     - Start term of the transmit combine.
   * - ``TX_CRC_DELAY``
     - 4 cycles
     - From a lane's ``tx_word`` cycle to its ``tx_crc`` cycle.
   * - Sequence numbers
     - 10 bits, 0 to 1023
     - Request, response and credit flits.
   * - ``SEQUENCE_NONE``
     - 1023
     - Acknowledgement before any flit of an epoch is accepted.
   * - ``REPLAY_WINDOW``
     - 256 flits
     - Largest number of unacknowledged flits.
   * - ``REPLAY_TIMEOUT``
     - 256 cycles
     - Cycles without acknowledgement progress that start a replay.
   * - Epoch
     - 4 bits
     - Link epoch number in every header.
   * - ``INIT_SETTLE``
     - 8 cycles
     - Cycles in INIT before the first init flit.
   * - Queues
     - 32 of 32 slots
     - Queue q = instance x 4 + virtual channel.
   * - Staging FIFO
     - 11 entries
     - Flits from the fabric, one staging credit each.
   * - Egress FIFO
     - 3 entries
     - Flits read for the fabric and waiting for the output register.
   * - Read-ahead entries
     - 2 entries
     - Flits read before their fabric credit, one per queue at most.
   * - Credit return
     - 1 to 7
     - Count carried in one header or one relay pulse.
   * - PHY and channel latency
     - 16 cycles
     - Assumed each way, latest lane, lane-to-lane skew included.
   * - Channel skew
     - 4 words
     - Assumed lane-to-lane skew at the receive pins.
   * - Ring node latency
     - 5 ring cycles
     - From a word at ``ring_in`` to the same word at ``ring_out``.
   * - Ring time-out
     - 128 ring cycles
     - Recommended time-out of the ring master.
   * - Throughput target
     - 999 per 1000
     - Flits per thousand core cycles on each fabric link.

Structure
---------

Both levels run on ``core_clk``. Each lane also has its own forwarded receive clock
``rx_fclk`` and transmit clock ``tx_clk``, and every level has a register ring node on
``ring_clk``.

A lane captures its receive word at the pins on ``rx_fclk``, finds the marker, descrambles
the word, computes its slice of the flit CRC and passes the word through an elastic FIFO into
``core_clk``. Its transmit path mirrors this. The top reads the eight lanes in lockstep,
assembles the flit, completes the CRC, checks the header and the request address, and queues
good flits in 32 queues held in 16 SRAMs. Four more SRAMs hold the last 256 flits sent, for
replay. The fabric sees a credit-based 512-bit flit link in each direction.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 16 20 44

   * - Clock
     - Period
     - Source
     - Relation
   * - ``core_clk``
     - 888.8 ps
     - chip PLL
     - main clock of both levels
   * - ``lane<k>_rx_fclk``
     - 888.7 ps
     - forwarded with receive data
     - asynchronous, +/-200 ppm, the eight lanes share one frequency
   * - ``lane<k>_tx_clk``
     - 888.8 ps
     - PHY transmit PLL
     - asynchronous, same reference as ``core_clk``, unknown phase
   * - ``lane<k>_tx_fclk``
     - 888.8 ps
     - generated in the lane from ``tx_clk``
     - inverted, forwarded with transmit data
   * - ``ring_clk``
     - 5 ns
     - port
     - asynchronous
   * - ``scan_clk``
     - 10 ns
     - port
     - shift mode only

The eight ``rx_fclk`` of one link come from one reference at the partner, so they differ in
phase but not in frequency. The lockstep read depends on this.

Two modes are signed off. In ``func``, ``scan_mode`` and ``scan_en`` are 0. In ``shift``, both
are 1 and every flop is clocked by ``scan_clk``. The top multiplexes ``scan_clk`` onto
``core_clk`` at its root and takes its ``ring_clk`` multiplexer input from there in the RTL. In
the layout that input is taken from the ``scan_clk`` pin on the west edge instead, through a
chain of repeaters and delay cells, and the two multiplexers select the same clock in shift, so
the function is unchanged. Taken from the ``core_clk`` root, the ring tree reached its flops
about 290 ps after the ``core_clk`` tree in shift. Hold cells on the ring node's crossings then
broke their 400 ps functional bound. The chain's delay is set once the trees are built, so that
the mean ``scan_clk`` arrival at the ring node's ``ring_clk`` flops matches that at its
``core_clk`` flops at both corners. Inside each
lane, the multiplexers of ``rx_fclk``, ``tx_clk`` and ``ring_clk`` take the lane's own
``core_clk`` input, which carries ``scan_clk`` in shift. Every lane flop therefore has one clock
entry in shift, and crossings between the lane's domains stay short hold paths.

In shift the PHY must change its receive data only on ``scan_clk``, from registers whose clock
arrives with this port's, or hold them. ``rx_fclk`` is not used in shift, because the lanes'
capture flops shift on ``scan_clk`` with the rest. The shift constraints therefore time
``rx_data`` against the mean arrival of ``scan_clk`` at the registers, at most 3000 ps after
it, as every other input. The top asks the PHY to hold the data at least 50 ps past that
arrival, which its own clock-to-output gives, because the lanes' capture flops take
``scan_clk`` late in the tree. With a minimum of 0 ps they missed hold by up to 14.9 ps at FF
in flat timing run flat-4. The lane's own
constraints use a minimum of 0 ps, against the lane's own mean arrival.

Flit format
-----------

A flit is 512 bits. Lane k carries flit bits 64k+63 to 64k, and bit i of lane k's word is flit
bit 64k+i. Lane 0 carries the link header, and lane 7 carries the CRC in its bits 63:32.

.. list-table:: Link header (lane 0 word)
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Content
   * - 2:0
     - type
     - 0 null, 1 init, 2 request, 3 response, 4 credit. Types 5 to 7 are dropped as bad.
   * - 5:3
     - instance
     - GPU instance of a request or response.
   * - 7:6
     - vc
     - Virtual channel.
   * - 17:8
     - seq
     - Sequence number of a request, response or credit flit.
   * - 27:18
     - ack
     - Last sequence number that the sender accepted in order.
   * - 28
     - nak
     - The sender asks for a replay from ack + 1.
   * - 29
     - credit_valid
     - The flit returns credits.
   * - 34:30
     - credit_queue
     - Queue whose slots were freed at the sender (the receiver's credits for that queue).
   * - 37:35
     - credit_count
     - Credits returned, 1 to 7 when credit_valid is 1.
   * - 41:38
     - init_id
     - Sender's own epoch.
   * - 45:42
     - echo_id
     - Partner's epoch as last recorded by the sender.
   * - 46
     - echo_valid
     - The sender has recorded a partner epoch.
   * - 63:47
     - fabric bits
     - Set by the fabric and carried unchanged.

A request carries its byte address in lane 1. The address check uses bits 63:6, the 58-bit
number of its 64-byte granule. Lanes 1 to 6 and bits 31:0 of lane 7 carry payload in every other
case. A credit flit carries no payload, and a null flit carries only the ack, nak and epoch
fields.

An init flit carries the sender's free slots of each queue, as 6-bit counts in lanes 1 to 3.
The count of queue q is at flit bits 64 + 6q + 5 to 64 + 6q. Every other bit outside the header
and the CRC is 0, and so are its sequence and credit fields. Its ack and nak fields carry the
current values, but the receiver ignores them.

Request, response and credit flits are sequenced and kept for replay. Null and init flits are
not. A flit is good when its CRC matches and its type is 0 to 4.

Lane coding
-----------

Marker and lock
~~~~~~~~~~~~~~~

Every lane sends ``MARKER`` unscrambled once per ``MARKER_PERIOD`` words, at the same word
index on all lanes. The top raises ``tx_marker`` on every lane when its transmit cycle counter
is a multiple of 2048. The counter starts at 0 in the first cycle after the core reset ends.
The lanes leave their own reset a few cycles later and drop the entries before that, so the
first marker on the wire after a core reset is entry 2048, and the partner locks one marker
period later than it otherwise would.

An unlocked lane hunts for ``MARKER`` and is locked at the first word that matches it in all
64 bits. A locked lane treats the word at every expected marker position as a marker whether or
not it matches, and counts a marker error for each mismatch. ``MARKER_MISS_LIMIT`` consecutive
mismatches drop lock and restart the hunt. Random data matches the marker with a chance of
2^-64 a word, and the scrambler's key stream differs from it in at least 18 bits in every word
of a marker period, so idle words never match it. A lane that locks to a false marker misses
the markers that follow, counts ``MARKER_MISS_LIMIT`` marker errors and hunts again after as
many marker periods.

Marker words, and the words that an unlocked lane receives, are never written into the receive
FIFO. The word after a marker is written with its ``first`` tag set, so the receive side loses
one word in 2048 and runs near empty even with the partner 200 ppm fast. A lane that drops lock
keeps the words that it holds, and the top discards them.

Scrambler
~~~~~~~~~

The scrambler is additive, with the polynomial x^58 + x^39 + 1 and a 58-bit state s. For each
data bit, in order from bit 0 to bit 63 of a word, the key bit is k = s[57] xor s[38], the output
bit is the input bit xor k, and the state shifts to {s[56:0], k}. The state is loaded with
``SEED`` at reset and after every marker word, on both sides. The idle word (all zeros) is
scrambled like data.

CRC-32C
~~~~~~~

The CRC is CRC-32C with ``CRC_POLY``, processed most significant register bit first, without
reflection and without a final inversion. One step for data bit d on register c is
fb = c[31] xor d, then c = (c << 1) xor (fb ? ``CRC_POLY`` : 0). Flit bits are processed in
the order 0 to 511.

The sender starts c at ``CRC_INIT``, runs it over flit bits 0 to 479, and places c[31-j] in
flit bit 480 + j. A receiver that runs the step from ``CRC_INIT`` over all 512 bits of a good
flit ends at 0.

The lanes compute the CRC in slices. Slice s_k is the register after the 64 bits of lane k's
word, starting from 0. Because the CRC is linear, the receive check is

   XOR over k of (M(64 (7 - k)) s_k) = ``RESIDUE``,

where M(n) is the 32 by 32 matrix of multiplication by x^n modulo the generator. Column j of
M(n) is the register value reached from a register holding only bit j after n zero bits.
``RESIDUE`` is the register after 512 zero bits from ``CRC_INIT``.

On transmit, lane 7's slice is taken with its bits 63:32 at zero. The register value at flit
bit 480 is then

   c = ``TX_CRC_CONSTANT`` xor (XOR over k of (M(64 (7 - k) - 32) s_k)),

where ``TX_CRC_CONSTANT`` is the register after 480 zero bits from ``CRC_INIT``. Lane 7 uses
M(-32), the inverse of M(32). The top uses one combine module for both directions. The RTL
computes every matrix and constant at elaboration from the step above, and the values in the
table below are given so that you can check them.

.. list-table:: Shift matrix check values (hexadecimal register values)
   :header-rows: 1
   :widths: 10 14 15 15 14 16 16

   * - Lane k
     - Receive n
     - Column 0
     - Column 31
     - Transmit n
     - Column 0
     - Column 31
   * - 0
     - 448
     - AA5EEC4A
     - 1FBB5279
     - 416
     - 41712870
     - 552F7625
   * - 1
     - 384
     - E6957B4D
     - 20B89438
     - 352
     - B78C6837
     - FC248A06
   * - 2
     - 320
     - 7BBA6798
     - D4A803BB
     - 288
     - B8CAA439
     - 3DDD33CC
   * - 3
     - 256
     - 59A3508A
     - D30B65BC
     - 224
     - E287E4BA
     - 2CD1A845
   * - 4
     - 192
     - 6503EA99
     - 7143F25D
     - 160
     - FF60609E
     - BDEFC2EC
   * - 5
     - 128
     - 18571D18
     - 7FB0304F
     - 96
     - D7A01665
     - 0C2B8E8C
   * - 6
     - 64
     - 3AAB4576
     - E4BE3C92
     - 32
     - 1EDC6F41
     - 1D55A2BB
   * - 7
     - 0
     - 00000001
     - 80000000
     - -32
     - 7E6B086B
     - 8F6E37A0

Lane partition
--------------

Receive path
~~~~~~~~~~~~

The receive word is captured by flops at the pins on ``rx_fclk``. One stage compares it with
``MARKER`` and one descrambles it. The CRC slice of the descrambled word is computed on its way
into the receive FIFO, whose entry holds the word, its slice and its ``first`` tag (97 bits).
On the core side, the head of the FIFO is moved into an output register as soon as that
register is empty or being taken, and ``rx_word``, ``rx_crc`` and ``rx_first`` show it.
``rx_count`` is a flop loaded at every ``core_clk`` edge with the number of words that the lane
holds after the pop at that edge, head register included, saturating at 7.

Transmit path
~~~~~~~~~~~~~

The lane registers ``tx_word``, ``tx_valid`` and ``tx_marker`` at the end of cycle t, returns
the CRC slice of the word on ``tx_crc_slice`` in cycle t+2, and delays the word by the same
number of stages on every lane. The top drives the completed CRC on ``tx_crc`` in cycle t+4.
At the end of cycle t+4 the lane with ``crc_lane`` high replaces bits 63:32 of a non-marker word
with ``tx_crc``, and every lane writes its entry (word and marker flag, 65 bits) into the
transmit FIFO. On ``tx_clk`` the FIFO is read, the word is scrambled (a marker entry sends
``MARKER`` and reloads the scrambler), and flops at the pins drive ``tx_data``. ``tx_fclk``
leaves beside them, as described under `Forwarded transmit clock`_.

FIFO pointers
~~~~~~~~~~~~~

Both FIFOs have ``FIFO_DEPTH`` entries in flops, and their pointers cross in a reflected Gray
code with an offset. A pointer counts over 2 ``FIFO_DEPTH`` values and uses the middle codes of
an n-bit reflected Gray sequence, n = ceil(log2(2 ``FIFO_DEPTH``)), starting at 2^(n-1) -
``FIFO_DEPTH``. By the symmetry of the reflected code the wrap from the last code to the first
changes only the most significant bit. This holds for any depth, and the depth is kept even as
planned. A plain Gray code over a range that is not a power of two would change several bits at
the wrap (at depth 24, from 111000 to 000000). Each pointer crosses through a two-flop
synchronizer, and its bits arrive within 400 ps of launch and within 80 ps of each other.

Transmit start level
~~~~~~~~~~~~~~~~~~~~

``tx_clk`` shares ``core_clk``'s reference, so once the transmit FIFO runs it keeps a constant
level. Its read side starts when the level that it sees through the synchronizer reaches
``TX_START_LEVEL`` and then reads in every ``tx_clk`` cycle. Entry i is written at core edge i
and read into the read register at tx edge i + 3 + theta, where theta (0 to 1 cycle) is the
phase from a core edge to the next ``tx_clk`` edge, or one cycle later when a synchronizer
resolves late at the start. The pins change one cycle after the read, so a word reaches the pins
4 to 6 cycles after its write, at a latency that stays constant while the lane runs. Before each
read the reader sees at least two words, or one when its synchronizer resolves one cycle late.
A start level of 1 would leave no word for that late capture, and each one would send an idle
word. With level 2 the writer sees at most 8 entries in use, and the lanes of one port start
within one word of each other.

A read that finds the FIFO empty sends the idle word, counts a transmit underflow and waits for
the start level again. A write that finds the FIFO full is dropped and counted as a transmit
overflow. Only a stopped or slow ``tx_clk`` can cause one, and it would leave the lane's words up
to ``FIFO_DEPTH`` words late against the other lanes, beyond what the partner can deskew. A
transmit overflow therefore starts the lane reset sequence by itself, as a soft reset that ends
at once, and the lane restarts in step with the other lanes once ``tx_clk`` runs.

Receive FIFO depth
~~~~~~~~~~~~~~~~~~

The receive FIFO must hold the words in flight between its write and the writer's view of the
read, plus the lane-to-lane skew that deskew leaves on the early lanes. The table follows one
word written at ``rx_fclk`` edge 0, with phi (0 to 1 cycle) the phase from that edge to the
next ``core_clk`` edge, while the top reads as fast as the words arrive.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles after the write
   * - Write pointer through the two-flop synchronizer
     - 1 + phi
   * - Word counted in ``rx_count``
     - 2 + phi
   * - Top drives ``rx_take``
     - 3 + phi
   * - Word moved into the head register, entry freed (the take of the word before)
     - 3 + phi
   * - Lane pops the word, top captures it (E1)
     - 4 + phi
   * - Writer sees the freed entry (next ``rx_fclk`` edge, two flops, its write edge)
     - 6

In steady reading the writer therefore sees six entries in use: the word that it writes and the
five before it. One synchronizer that resolves late adds one entry, and at +200 ppm the writer
gains up to 0.41 word on the reader within a marker period, before the missing marker word
drains it, which adds one more. The standing need is 8 entries.

Deskew leaves the skew on the early lanes for good, and a hold that is abandoned leaves its
words too, because the top can never read a lane faster than it fills. A hold of H cycles adds
H words, so ``HOLD_LIMIT`` may be at most ``FIFO_DEPTH`` - 8. The design keeps one more word of
margin, because the top measures the skew only to within one cycle, and sets ``HOLD_LIMIT`` to
``FIFO_DEPTH`` - 9. It aligns a skew of up to ``HOLD_LIMIT`` - 1 = ``FIFO_DEPTH`` - 10 words
between the earliest and the latest lane. The sender's start skew takes one word of it, so the
channel may add ``FIFO_DEPTH`` - 11 words.

With the assumed channel skew of 4 words (3.6 ns), the minimum depth is 15, rounded up to the
even depth 16. Depth 14 would serve a channel skew of 3 words, and at depth 8 the standing need
alone fills the FIFO. Trial synthesis set the depth at 24, at which the lanes align 14 words of
skew and tolerate 13 words (11.6 ns) from the channel. Depth sets only this skew tolerance, never
the throughput. The transmit FIFO needs 8 entries and fits every allowed depth.

Lane reset
~~~~~~~~~~

A lane reset is the core reset, the lane's ``LANE_CONTROL.soft_reset``, or a transmit overflow.
It runs in this order:

1. The lane's core side is held at once. ``rx_count`` and ``rx_locked`` read 0 from the next
   edge on, and ``tx_valid`` is ignored.
2. The reset is carried into ``rx_fclk`` and ``tx_clk`` through reset synchronizers. Each domain
   resets its side of its FIFO, the marker lock, the scrambler state and the transmit start
   logic.
3. Each domain reports its reset back to ``core_clk`` through a two-flop synchronizer. Once both
   have reported, the core side resets its own FIFO pointers.
4. When the cause ends, the core side releases both domains, waits until both report their
   release, and only then releases itself.
5. The receive side locks at the first partner marker that it sees, at most one marker period
   after the release, and the transmit side starts at ``TX_START_LEVEL`` within one word of the
   other lanes.

Both entry and release take about eight core cycles with both lane clocks running. A lane reset
whose ``rx_fclk`` is stopped lasts until the clock runs, and meanwhile the transmit pins carry
idle words, under ``SEED`` or under the running key, and no entry. The soft reset does not reset the
lane's registers.

Top level receive side
----------------------

Lockstep read
~~~~~~~~~~~~~

The top reads the lanes through a two-cycle loop. ``rx_count`` is a lane flop, the decision is
made in the top during one cycle, and ``rx_take`` is a top flop. A take driven in cycle n is
sampled by the lane at the edge that ends cycle n, which pops the head and updates ``rx_count``
at that same edge. The ``rx_count`` that the top sees in cycle n therefore does not yet show
the take that it drives in cycle n, and that take is the only one in flight.

The top drives ``rx_take`` high on every lane in cycle n+1 exactly when, for every lane,
``rx_count`` in cycle n less the lane's ``rx_take`` in cycle n is at least 1. It captures the
eight heads into its E1 registers at the edge that samples the take. A take never finds an
empty lane, so the underflow counter stays at zero in operation.

Alignment and deskew
~~~~~~~~~~~~~~~~~~~~

The top has three modes of reading.

* While any lane is unlocked, it takes from each lane independently whenever that lane has a
  word, and discards the words. No lane FIFO fills while another lane is out.
* Once all eight lanes are locked, it first observes the skew. It still reads every lane
  freely and notes when each lane's word tagged ``first`` is taken, also while it was still
  discarding. When all eight have been taken within ``HOLD_LIMIT`` - 1 cycles of each other,
  it holds each lane at its next word tagged ``first``, one marker period later, and that word
  waits in its E1 register while the lane is not read. When all eight are held, they form the
  first flit and lockstep reading starts. A hold that lasts ``HOLD_LIMIT`` cycles is
  abandoned, every lane is read freely again, ``DESKEW_RETRIES`` counts the attempt, and the
  skew is observed afresh.
* While aligned, it takes all eight lanes together as above and checks that the ``first`` tags
  of each flit agree. A flit whose tags disagree is dropped, counted in ``DESKEW_RETRIES``, and
  the top returns to observing. A lane that loses lock returns the top to discarding.

The top holds only once it knows that the skew fits. Words piled up by a failed hold stay in the
lane FIFO, so a second hold made blindly would overflow it.

After a lane reset, flits that the partner sends must reach the fabric again within the
realignment time of the constants table. A relocking lane locks at the first marker that it
receives, at most one marker period after its reset ends. The top has noted the first words of
that marker on every lane, also those taken before the lock was reported, so it sees the skew
at the lock marker and holds the lanes at the next one. The lanes are therefore aligned at most
two marker periods after the reset ends, and the 1,024 cycles that remain cover the replay of
the lost flits. Recovery takes longest when the reset ends just after a marker has passed the
lane.

Flits lost meanwhile are recovered by the link layer as a sequence gap, and the link layer state
does not change when alignment is lost in RUN.

Receive pipeline
~~~~~~~~~~~~~~~~

Edge E0 is the lane output flop.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Stage
   * - E1
     - Input registers above the lanes: the 512-bit flit, eight CRC slices, ``first`` tags.
   * - E2
     - CRC combine, header decode, window select by instance.
   * - E3
     - Address check in exactly one cycle, residue compare, sequence check. The link layer
       accepts a flit with a good CRC and the expected sequence number whatever the address
       check gives, and applies its sequence number, acknowledgement, NAK and credit return.
       The address check decides only whether a request is queued or dropped.
   * - E4
     - Queue slot allocation, bank and row.
   * - E5
     - SRAM input registers beside each SRAM column.
   * - E6
     - SRAM write, six core cycles after the flit left the lanes.

The E3 outputs go to the link layer (acknowledgement, NAK, credit return, init contents) and
to the queues. Only request and response flits are queued. Null, init and credit flits end at
E3.

Address check
~~~~~~~~~~~~~

Each instance has two windows, each a base and a limit granule (58 bits). A request of
instance i passes when base <= granule <= limit for either window of i. A request outside both
is dropped, counted in ``ADDR_DROPS``, and its slot credit is returned at once. Responses are
not checked. The windows reset to base all ones and limit 0, which is empty, so every request is
dropped until the windows are written.

Firmware can also stop every request of one instance at once, while that instance is reset or has
faulted, by setting its bit in ``INSTANCE_BLOCK``. A blocked request fails the check whatever its
windows hold, and is dropped, counted and credited exactly as one outside both windows. The
register is a control register of its own, so writing it never touches ``link_enable`` or the
windows, and the core reset alone clears it, as it clears the other control registers.

The core reset also empties every window, and no request of any instance is queued after it
until the windows are written again. An instance that was blocked before the reset therefore
stays shut out, although ``INSTANCE_BLOCK`` reads 0, until its windows are written. To keep it
blocked, set its bit again before you write its windows.

The windows are selected by instance in E2, but the block bit is taken straight from the register
by the instance field of the E3 flit. A write at access edge c therefore applies to every request
decided at E3 from edge c+1 on, and a request decided at edge c itself still sees the old value.
The bit enters the outcome as one more term beside the window compare, ahead of the E3
registers, so the check stays at one cycle and the receive path at six.

From release 1.4, ``ADDR_DROP_INSTANCES`` keeps one flag per instance, set by every drop of that
instance for either cause. The flags are set from the drop register and its queue number
(``rx_addr_drop`` and ``rx_addr_drop_queue[4:2]``), which the check already loads at E3 for the
slot credit of the drop. If the check drops a request at its E3 edge D, the flag of its instance is
set at edge D+1. ``ADDR_DROPS`` registers the same drop at D+1 and counts it at D+2, so the flag
comes one edge before the count. A clearing write takes effect at its access edge and clears the
bits written as 1. When a drop sets a bit at the edge at which a write clears it, the bit ends set.
Each flag therefore follows

.. code-block:: text

   flag(next) = not core_reset and (drop_of_instance or (flag and not clear))

If you clear the flags by writing back exactly the bits that you have read, every instance with a
drop is either in a value that you have read or still flagged.

The flags read only registers loaded at E3 or later, and nothing in the receive path reads the
flags, so the one-cycle check, the six-cycle receive latency and the throughput do not change. The
read data gains one term on bits 7:0 ahead of the read data register, and the write decode one
address. The interface document gives the register, its edges and how firmware clears it.

Queues and banks
~~~~~~~~~~~~~~~~

Queue q = instance x 4 + vc has 32 fixed slots, so an instance owns 128 flits. Slot i of queue
q lies in bank (i + o) mod 4, row 8q + i / 4, where o is the queue's 2-bit bank offset. The
offset is set when a flit is announced for an empty queue, so that the queue's next slot lies in
the bank after the one given to the last queue that started from empty, and it never changes
while the queue holds a flit. A bank is four SRAMs, and SRAM slice j holds flit bits
128j+127 to 128j. Writes always win a bank. The receive check names the queue of each request
or response one cycle before it is queued, so the scheduler learns the bank of its write three
cycles before the write and starts no read there. A flit that is then dropped keeps its bank
free all the same.

A flit for a full queue can only come from a partner that broke the credit rule. It is dropped,
and no credit is returned for it.

Egress to the fabric
~~~~~~~~~~~~~~~~~~~~

The fabric grants credits per queue. Each bank keeps a round-robin order of the queues whose
next flit lies in it, and the scheduler serves the banks in turn, from the bank after the one
read last. In each cycle it may start up to two reads, from two different banks, neither of
which is written at the SRAM edge that the read uses, for queues that have a flit and a fabric
credit. A read takes the fabric credit. The read command is registered once before the SRAM
input registers, and the read data passes the column's bank multiplexer into a three-entry
egress FIFO, which feeds the output register at the north edge at one flit per cycle. That FIFO
never waits, so its level three cycles ahead follows from the reads already started, and a read
is started only when an entry will be free as its data arrives. A slot can be read from the
cycle after its E4 edge, and its read reaches the SRAM one edge after its write. A slot is
freed, and its credit becomes owed to the partner, when its flit leaves on ``fab_tx``.

Two read-ahead entries beside the egress FIFO hold flits read before their credits. A queue
with no fabric credit offers its head, and a queue with a credit offers the flit behind its
head. The scheduler reads one offered flit into a free entry, on port B, from the first bank
after the one read last that is neither written nor holds a credited head, lowest queue first.
It does so only in a cycle in which port B cannot carry a read on credit: when no bank with a
credited head is open, or one is and no entry is ready to be sent. Each queue has at most one
flit in these entries. When the queue's head waits in an entry and a fabric credit is held for
it, the entry is sent instead of a read: it takes port A and the first egress FIFO entry of the
cycle, and its flit joins the FIFO at the edge at which a read started in that cycle would. A
credit that arrives in a cycle serves from the next cycle on, for a send as for a read. A send
and a read therefore take the same time, five cycles to ``fab_tx`` with the egress FIFO empty,
so a queue's flits keep their order.

The order between queues on ``fab_tx`` is therefore fair but not one round robin over all
queues. Within a queue it is the order of arrival.

A single read per cycle is not enough. With four queues full and their heads in one bank, the
writes that refill them fall in the same bank for four cycles in every 100 or so, and output
drops to about 960 per thousand. Queues that start together get consecutive bank offsets, so
queues filled together and served in turn keep their heads in four banks, and a second read in
another bank makes up for the read lost to a write. Unequal service by the fabric can bring the
heads into one bank, where they stay, because each credit moves its queue's head by one bank.
The read-ahead entries take reads out of that bank before their credits. A queue read on credit
in the same cycle as the flit behind its head is read ahead has its next read two banks further
on, which parts heads that unequal service brought together.

The scheduler guarantees that a queue whose head waits in a read-ahead entry is served on its
credit without a bank, and that no cycle passes without a read or a send on credit while the
egress FIFO has room and a credited head outside the entries lies in a bank that no write holds.
The first read lost to a write after the fabric resumes costs a cycle on ``fab_tx``, and the
egress FIFO keeps the flit that it gains, so a later loss costs a cycle only when the reads fall
two behind the credits. The scenarios ``bank_conflict``, ``bank_turn`` and ``bank_meet`` measure
the rate with four instances active, the last with grants that bring the heads into one bank.

An entry is freed only by its send or by a flush. Queues that hold data but get no fabric credit
can therefore keep both entries, and while they do, no flit is read ahead for the other queues,
whose rate then rests on the second read alone, as it did without the entries.

When ``fab_link_up`` falls, the egress FIFO is emptied and its flits stay in their queues, so
they reach the fabric after the link is up again.

Link layer
----------

Link states and epochs
~~~~~~~~~~~~~~~~~~~~~~

The link layer has three states.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - State
     - Behaviour
   * - DOWN
     - The receive side is not aligned, or ``LINK_CONTROL.link_enable`` is 0. No partner epoch is
       recorded, received flits are ignored, and the port sends null flits with ``echo_valid``
       0. ``fab_link_up`` is 0.
   * - INIT
     - The port sends an init flit in every slot that is not a marker, starting ``INIT_SETTLE``
       cycles after it enters INIT. Every good init flit records the partner epoch and free
       slots. No sequenced flit is sent or accepted. ``fab_link_up`` is 0.
   * - RUN
     - Sequenced traffic, acknowledgement and replay. ``fab_link_up`` is 1.

A flit belongs to the current epochs when its ``init_id`` is the recorded partner epoch, its
``echo_valid`` is 1 and its ``echo_id`` is the port's own epoch. The port moves from DOWN to
INIT when the receive side is aligned and the link is enabled, and back to DOWN from INIT when
alignment is lost, which forgets the partner epoch. It moves from INIT to RUN once it has sent
an init flit and has received a good flit of the current epochs, of any type, since it last
recorded a new partner epoch. In RUN, a good init flit of the current epochs is a repeat, and
any other good init flit is a partner reset. The port then discards its unacknowledged flits and
counts them in ``REPLAY_DISCARDED``, records the new partner epoch and free slots, and enters
INIT.

In RUN the port sends sequenced flits only once its partner is confirmed, that is once it has
received a good null or sequenced flit of the current epochs in RUN, because a partner still in
INIT would drop them. Until then the port answers each repeat with one init flit of its own, so
a partner that lost the port's init flits does not wait for ever. Once the partner is confirmed,
repeats are ignored, because the echo in every header answers them. A repeat is never taken for
a new reset, and an init flit that is lost is sent again in the next slot while its sender is in
INIT, so a single bit error cannot hang initialization or lose data.

A new own epoch starts at the first entry to INIT after a core reset, and at every entry to INIT
after RUN, either directly on a partner reset or through DOWN when the link was disabled. A
return from DOWN to INIT after a loss of alignment in INIT keeps the epoch. If every such return
took a new number, sixteen losses of alignment in a row, with the partner hearing nothing, would
bring the 4-bit number round to an echo that the partner still holds, and the port would enter
RUN on it.

The core reset clears the own epoch, so the first epoch after a core reset is always 1, and the
ring reset leaves it alone. After its core reset a port has no partner epoch and sends
``echo_valid`` 0 until it receives an init flit, so its partner in RUN reads the port's first
init flit as a reset. This is safe only because the port ignores every flit from its core reset
until its lanes are aligned again. That takes at least one marker period, far longer than the
round trip of about 100 cycles, because the top holds the lanes only at the marker after the one
at which it sees their skew. No flit that the partner sent while echoing an earlier epoch of
the port can therefore arrive after the port has left DOWN. The link model has no time and lets
such a flit wait in the channel, and there an epoch that restarts at a fixed value after a reset
fails, as described under `Protocol models`_.

A loss of alignment in RUN keeps the recorded partner epoch. If it were forgotten, a repeat
arriving after realignment would be taken for a partner reset, and flits that were never
delivered would be discarded.

Sequence numbers and acknowledgement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On entry to INIT both directions restart: the next sequence number to send and the next one
expected are 0, and the acknowledgement to send is ``SEQUENCE_NONE``. A sequenced flit that
arrives outside RUN is dropped. The replay recovers it.

A good sequenced flit of the current epochs received in RUN is judged by d = (seq - expected)
mod 1024.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - d
     - Outcome
   * - 0
     - Accepted. Its credit return is applied, the acknowledgement to send becomes seq, and an
       error episode ends.
   * - 1 to 511
     - Sequence gap. The flit is dropped and counted in ``SEQ_ERRORS``. If no error episode is
       open, one starts and one NAK is sent.
   * - 512 to 1023
     - Duplicate. The flit is dropped silently.

A flit with a bad CRC is counted in ``CRC_ERRORS``, and in RUN it starts an error episode in
the same way. During an episode every sequenced flit but the expected one is dropped, and no
further NAK is sent. Exactly one null or sequenced flit carries ``nak`` 1 per episode, with
``ack`` the last sequence number accepted. The NAK waits over marker slots and init flits,
because the receiver reads ``nak`` only from null and sequenced flits. The replay timer recovers
a NAK that is lost on the link.

The ack and nak fields are read from every good null, request, response or credit flit of the
current epochs received in RUN, whatever its sequence check. A null or sequenced flit of other
epochs is dropped with its header, such as the null flits of a partner that has just reset. An
acknowledgement A is taken only when it lies in the outstanding range, that is when (A - (oldest
- 1)) mod 1024 <= (newest - (oldest - 1)) mod 1024, where oldest is the oldest unacknowledged
number and newest the last one sent. Otherwise the header's ack and nak are both ignored. With
at most 256 flits outstanding, an acknowledgement from an earlier part of the sequence can never
pass this test. Because every replayed flit carries the current acknowledgement, the link model
never sees an acknowledgement outside the range at all, so the test is a safeguard.

Go-back-N replay
~~~~~~~~~~~~~~~~

Every new sequenced flit is written into the replay buffer at row seq mod 256 as it goes to
the lanes. A NAK, or ``REPLAY_TIMEOUT`` cycles without progress, starts a replay from the
oldest unacknowledged flit, counted in ``REPLAYS``. The replay proceeds as follows.

1. Writes of new flits already in flight to the replay buffer finish first. No new sequenced
   flit is stamped until the replay ends.
2. Stored flits are read in order and sent with their stored sequence number, type, queue,
   fabric bits, payload and credit return. Their ack, nak, ``init_id``, ``echo_id`` and
   ``echo_valid`` are the current ones, and the lanes compute the CRC again.
3. The replay ends when the newest flit has been resent. A NAK that arrives during a replay
   restarts it at the NAK's ack + 1. Reads already issued are still sent, and the receiver drops
   them as out of sequence. A read still in flight when the link leaves RUN is dropped, and its
   slot carries a null flit. An acknowledgement that passes the next read moves the read on to
   the oldest unacknowledged flit.

A replayed flit never carries an old acknowledgement, so a late replay cannot acknowledge
flits that the partner still needs. A credit return is applied only from a flit accepted in
sequence, so a flit that is sent twice returns its credits once.

The replay timer counts cycles while flits are outstanding. It is cleared when the
acknowledgement advances, when a replay starts, and when nothing is outstanding. The
acknowledgement round trip is 82 cycles with the assumed PHY latency and 102 cycles at the
largest latency that the credit loop allows (26 cycles each way). ``REPLAY_TIMEOUT`` is at
least twice that, so it never fires in error-free traffic. It is also the time in which the
window of 256 flits fills at one flit per cycle, so a lost NAK costs about one window of
sending time. A shorter timer would replay flits that are only late, and a longer one would
leave the sender stopped at 256 outstanding for longer.

Send order
~~~~~~~~~~

Every core cycle the top sends one entry to the lanes. In RUN the entry is the first of these
that applies:

1. a marker, on every 2048th cycle;
2. the next replayed flit, while a replay runs;
3. a new flit from the staging FIFO, once the partner is confirmed, with no replay running and
   fewer than 256 flits outstanding;
4. a credit flit, when credit returns are pending, on the same conditions;
5. an init flit, to answer a repeat before the partner is confirmed;
6. a null flit.

In DOWN the entry is a marker or a null flit. In INIT it is a marker, a null flit for the
first ``INIT_SETTLE`` cycles, and an init flit after that. Each new request, response or credit
flit carries one credit return when one is pending. The queue is chosen round robin among the
queues with pending returns, and the count is the pending number, at most 7.

Credits
-------

Queue credits
~~~~~~~~~~~~~

Each side holds 32 credits for each queue of its partner. The port keeps, for every partner
queue, its claims on the partner's slots: the credits that its fabric holds plus the flits that
are staged. Unacknowledged flits are claims too until the next initialization discards them.
The partner returns credits in headers as slots drain. The port relays each return to the
fabric on ``fab_rx_qcredit_*``, one pulse per cycle with a count of 1 to 7, round robin over
the queues with credits owed.

Initialization and resets
~~~~~~~~~~~~~~~~~~~~~~~~~

The free-slot counts in a port's init flits are fixed for an epoch. They are taken when the
epoch starts, with every flit accepted before the port left RUN counted as used, which is why
the first init flit waits ``INIT_SETTLE`` cycles. Credit returns pending at that moment are
cleared, because the counts include them. Slots freed later become pending returns and are
sent in RUN. A return from DOWN to INIT within one epoch keeps both the counts and the pending
returns. Any init flit of an epoch therefore carries the same counts, and a lost one costs
nothing. If the counts changed within an epoch, a partner already in RUN would ignore the new
ones as repeats, and the returns cleared in between would never reach it.

When the port leaves RUN, ``fab_link_up`` falls and the fabric drops every credit it holds for
the port. Staged flits stay and are sent in the new epoch, and a flit that the fabric presents
in the cycle in which it first sees ``fab_link_up`` low is staged as well. Every init flit that
the port records sets, for each queue q, a balance of the partner's free slots F less the
port's claims K (the staged flits of q). In RUN the port relays a positive balance and, while
the balance is negative, withholds the partner's returns. No queue can then receive more than 32
flits, and a queue that was full at the partner's reset gets its credits back. The link model
shows that K never exceeds F when RUN begins, so the withholding is a safeguard.

When ``fab_link_up`` rises, the port grants one staging credit for every free staging entry,
one pulse per cycle, and the fabric's credits for the egress queues start at zero. A flit
presented in cycle m is written at edge m+1, leaves the staging FIFO in cycle m+1 at the
earliest and frees its credit pulse in cycle m+3, so a fabric loop of L cycles from a pulse to
the flit that it pays for needs L + 3 entries. The 11 entries cover the 8 cycles that the
interface allows.

Credit loop
~~~~~~~~~~~

With four instances active on one virtual channel each, a queue carries a quarter of a flit
per cycle, so its 32 credits cover a loop of at most 128 cycles. The loop is summed below over
both ports, from a flit leaving the fabric until its credit is back at the fabric.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Stage
     - Cycles
     - Sum
   * - Input register, staging FIFO and stamping into the ``tx_word`` register
     - 3
     - 3
   * - Lane input register and CRC delay line to the transmit FIFO (``TX_CRC_DELAY`` + 1)
     - 5
     - 8
   * - Transmit FIFO at ``TX_START_LEVEL``, write to read register, at most
     - 5
     - 13
   * - Pin flops
     - 1
     - 14
   * - PHY and channel
     - 16
     - 30
   * - Partner lane: capture, marker, descrambler, CRC slice register, FIFO write
     - 5
     - 35
   * - Partner receive FIFO and lockstep read, with the sender's start skew
     - 6
     - 41
   * - Partner E2 and E3, where the flit is judged
     - 2
     - 43
   * - Partner E4 to E6
     - 3
     - 46
   * - Partner egress: wait among four queues, read, egress FIFO, output register
     - 7
     - 53
   * - Partner free report and wait for a header among four queues
     - 5
     - 58
   * - Partner transmit, ``tx_word`` register to pin
     - 12
     - 70
   * - PHY and channel
     - 16
     - 86
   * - Own receive to E3, where the return is applied
     - 13
     - 99
   * - Credit relay register and ``fab_rx_qcredit`` output register
     - 2
     - 101
   * - Fabric turnaround from the credit pin to the next flit (assumed)
     - 6
     - 107

The loop is 107 cycles, which needs 27 of the 32 credits and leaves 21 cycles of margin. It
still fits with a PHY and channel latency of 26 cycles each way (23 ns). The top testbench's
partner models the assumed 16 cycles.

The acknowledgement round trip follows from the same rows. From the ``tx_word`` register of a
flit to its acknowledgement taking effect at the sender's E3 it is 11 + 16 + 13 cycles out,
12 + 16 + 13 cycles back from the partner's E3 through its next header, and one cycle for the
acknowledgement to take effect, 82 cycles in all.

Throughput
----------

The lanes carry 512 bits per core cycle, and a marker takes one word in 2048 on every lane.
The transmit side therefore sends at most 2047 flits per 2048 cycles, 999.5 per thousand. The
receive side delivers at most that times the partner's clock ratio, 999.3 per thousand with the
partner 200 ppm slow. The target is at least 999 flits per thousand core cycles on each fabric
link with four instances active. Credit and acknowledgement information rides in the headers
of traffic flits, so it costs no bandwidth while both directions are busy. The acknowledgement
round trip of 82 cycles is far inside the 256-flit window, so the window never limits the rate.

Resets
------

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

``core_rst_n`` and ``ring_rst_n`` are asynchronous inputs, each synchronized near its pin into
its own clock. The synchronizer has two flops with an asynchronous clear, followed by two plain
flops, and only the first two flops of any reset synchronizer have an asynchronous clear. The
reset is therefore asserted as well as released on a clock edge, and every synchronous-reset
flop sees the change at the same edge. An asynchronous assertion that reached synchronous-reset
flops directly could catch some flops of a register and miss others, for example a ring node
whose request flop misses the reset while its address and data flops are cleared, which would
write zero to register 0. The synchronizer output falls at the second edge after the pin falls
and rises at the fourth edge after it rises. In shift mode the synchronizer output is held
inactive.

The top copies its synchronized core reset into one flop for each lane and each of its own
units, so that no single net reaches every flop. Every unit and every lane therefore sees the
core reset from the third edge after ``core_rst_n`` falls until the fifth edge after it rises,
all at the same edge. The synchronized ring reset goes to the ring nodes as a timed ``ring_clk``
signal without a copy. Inside a lane, the core reset is registered once more before its ring
node synchronizes it into ``ring_clk``, and the lane reset reaches ``rx_fclk`` and ``tx_clk``
through synchronizers of the same kind.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. The fabric sees
``fab_link_up`` low, a lane reports no word while any of its domains is in reset, and a ring
node refuses frames while its core side is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - Reset
     - Effect
     - First access after it ends
   * - Core
     - Everything but the ring nodes and ``QUEUE_LOST``. ``fab_link_up`` falls and the fabric drops
       its credits. Queue, staging and replay contents are lost, and the queued flits are added to
       ``QUEUE_LOST``. Configuration registers, counters and ``ADDR_DROP_INSTANCES`` return to
       their reset values, so the windows must be written again. The own epoch restarts, and the
       partner sees a partner reset.
     - A ring frame is refused (status 2) until the synchronized reset has ended in the ring
       node, then served. The fabric can send after ``fab_link_up`` rises and credits arrive.
   * - Ring
     - Ring nodes only. The link, the configuration registers, the counters and
       ``ADDR_DROP_INSTANCES`` keep running and keep their values, except ``QUEUE_LOST``, which the
       ring reset clears. A frame in flight is lost, with its access made or not, and the master
       times out. A node in reset drives ``ring_out_valid`` low. A ring reset never writes a
       register that the master did not ask to write.
     - Served normally.
   * - Lane (soft reset)
     - That lane, both sides, by the lane reset sequence. The top loses alignment, discards,
       realigns, and the link recovers the lost flits by replay, within the realignment time of
       the constants table. The partner loses alignment on that lane and recovers the same
       way. The link stays in RUN.
     - The lane's registers are served throughout. Words flow again once the lane has relocked.
   * - Link partner
     - Seen as lost alignment and then an init flit that is not a repeat. Unacknowledged flits
       are discarded and counted, the port enters INIT, and credits are resynchronized.
     - Fabric traffic resumes when ``fab_link_up`` rises again.
   * - Link disable
     - ``LINK_CONTROL.link_enable`` 0 holds the link in DOWN and forgets the partner epoch.
       Unacknowledged flits are discarded and counted when the link next enters INIT. The
       partner ignores the null flits that follow and sees no progress.
     - Writing 1 lets the link initialize again, in a new epoch if it had reached RUN. The
       partner sees a partner reset.

``rx_fclk`` and ``tx_clk`` have no reset input of their own. Their logic is reset only by the
lane reset.

Register ring
-------------

The ring enters at ``ring_in`` on the west edge, passes the top node and then lanes 0 to 7, and
returns to ``ring_out`` on the west edge. It carries 16-bit words, with ``ring_*_valid`` high for
each word. A frame is four consecutive words, and at least one cycle without a word follows every
frame. A node restarts its word count at every such gap, so a frame cut short by a reset is
dropped, and a frame whose last word arrives after the node's ring reset has ended (four
``ring_clk`` edges after ``ring_rst_n`` rises) is served.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Content
   * - W0
     - [15:14] operation (0 read, 1 write, 2 and 3 reserved), [13:10] hop, [9:0] register address
   * - W1
     - data[15:0]
   * - W2
     - data[31:16]
   * - W3
     - [1:0] status (0 not served, 1 done, 2 not accepted), [15:2] zero

The top node is hop 0 and lane k is hop k+1. Every node collects a whole frame and then sends
it on, so a word that enters a node in cycle c leaves it in cycle c+5. A node that receives a
frame with status 0 and a hop other than 0 passes it with the hop less one. With hop 0 and
status 0 the node is the target. It carries the access into ``core_clk`` through a four-phase
request and acknowledge handshake, with the fields held stable by the request, then sends the
frame on with status 1, and with the read data in W1 and W2 for a read. A write returns W1 and W2
as received. A node answers status 2 at once, without an access, when its core side is in
reset, when its previous handshake has not finished, or when the operation is reserved.
Frames with a status other than 0 pass unchanged. A frame that returns to ``ring_out`` with
status 0 reached no node. Status 3 is never produced.

The master sends one frame at a time and waits for it to return or to time out before the next.
A frame that reaches a node while the node still holds a frame is lost, and the master's
time-out recovers it. A frame that passes all nine nodes returns 45 ring cycles after it was
sent, and a served frame adds the handshake, a few ring cycles, so a time-out of 128 ring cycles
is safe.

Registers are 32 bits. The lane registers sit behind their node in ``core_clk``, and so do the
top's. The register map is in the interface document.

Clock plan
----------

Core clock
~~~~~~~~~~

``core_clk`` enters at the middle of the north edge, passes a chain of delay cells ahead of its
multiplexer and runs as a double-width trunk into a balanced tree with one tap per column. The
lane's own tree adds 120 to 170 ps behind its ``core_clk`` pin. The top's own flops and the SRAM
clock pins have insertion delays between 450 and 590 ps at SS, so that every sink of the whole
tree is within 590 ps and within 100 ps of every other, and the fabric's neighbors, built to the
same insertion, clock their registers with the port's. The chain sets that insertion: it is sized
when the tree is built, so that the latest of the top's flops and SRAM clock pins lands at 560 ps
by the placement estimate, about 20 ps above the routed figure. Only the functional clock passes
the chain, so ``scan_clk`` and the ring tree do not. SRAM clock
pins are taken from the tree ahead of their input registers, so that their 50 ps hold needs few
buffers. The hold left at FF is fixed with delay cells in the channels.

The lockstep read's decision registers sit some 250 um from the far lanes, and each cycle's
decision reads every lane's ``rx_first`` and ``rx_count``. The lane therefore drives its
core-side outputs straight from flops beside their pins. Of the 863.8 ps left of each period
after the 25 ps uncertainty, the lane's constraints give 550 ps to the outside of every
core-side output (the wire to the top and the decision logic) and keep 313.8 ps from the lane's
mean clock arrival to the pin. Core-side inputs leave 300 ps to the top and 563.8 ps to the lane.
The scan outputs keep a 350 ps budget, since only shift times them. Every register of the whole
tree, the lockstep read's included, is balanced within the 100 ps skew, and none is given a
later clock.

Receive clocks
~~~~~~~~~~~~~~

Each lane's capture flops stand at its receive pins, and ``rx_fclk`` reaches them within the
250 ps limit with a spread of at most 50 ps. Receive data arrives 80 to 380 ps after rising
``rx_fclk`` at the pin. Setup leaves about 600 ps for the data path. Hold at FF needs the data
path to exceed the clock insertion plus the flop's hold time less 72 ps (80 ps input delay less
8 ps uncertainty), and delay cells on the data inputs provide what is missing. A short tree
keeps those delay cells few.

Forwarded transmit clock
~~~~~~~~~~~~~~~~~~~~~~~~

Data leaves on the rising edge of ``tx_clk``, and ``tx_fclk`` is the inverted clock, so its
rising edge sits half a period (444.4 ps) after the data change. Let m be the arrival of
``tx_fclk`` at its pin less the arrival of the data at its pin, both measured from the
``tx_clk`` edge. The PHY's 350 ps setup with 25 ps uncertainty requires m >= -69 ps, and its
60 ps hold requires m <= 384 ps, so data may be up to 69 ps late and up to 384 ps early
against the clock. A non-inverted clock would need the clock 68 ps after the data for hold,
which the 50 ps matching target forbids.

``tx_fclk`` is taken from the ``tx_clk`` tree beside the output flops through a delay cell
sized like the flops' clock-to-output (about 80 ps at SS), then inverted. Data and clock then
leave through matched paths at both corners. The design aims at 20 ps of matching, which
leaves 30 ps of the 50 ps target for OCV, and the matching is measured on flat timing of all
eight placements at SS and FF.

Crossings
~~~~~~~~~

Every crossing between asynchronous clocks goes through a two-flop synchronizer and carries a
Gray pointer, a level or a toggle. Each is bounded at 400 ps from launch, ignoring clock
latency, and the bits of one Gray bus arrive within 80 ps of each other. The words behind a Gray
pointer are held stable for at least one period of the reading clock before the pointer moves.

In shift, the two sides of the top's ring node are on one clock, ``scan_clk``, through the
``core_clk`` and ``ring_clk`` trees. The shift constraints take the hold check off the D pins
that the ring node's crossings reach, and keep their setup bound. The proof is the scan flop's
function: its next state is the scan input while ``scan_en`` is 1, and ``scan_en`` is held at 1
in shift, so no value on those D pins is captured. The chains between the two trees keep their
hold checks at the scan inputs and lockup latches.

Outline and floorplan
---------------------

Sizes
~~~~~

The outline follows from the cell counts and cell areas in this table. The requirement column
holds the estimates made before any synthesis. The other columns come from the trial synthesis
of each level, from the flow's synthesis and floorplan, and from the placed designs, and they
replace the estimates. Every other number in this section follows from them.

.. list-table::
   :header-rows: 1
   :widths: 34 20 26 20

   * - Quantity
     - Requirement
     - Synthesis
     - Placement
   * - Lane cells (``FIFO_DEPTH`` 24)
     - 20,000
     - 11,806, of which 5,324 flops
     - 12,086
   * - Lane cell area with scan flops
     - 
     - 2,670 um2 (2,649 um2 in the flow's synthesis)
     - 2,736 um2
   * - Top cells, lanes and SRAMs excluded
     - 17,000
     - 48,300, of which 15,021 flops (44,689 in the flow's synthesis, with its 28 macros)
     - 63,982
   * - Top cell area with scan flops
     - 
     - 8,485 um2 (8,911 um2 in the flow's synthesis)
     - 10,407 um2
   * - Whole port, standard cells
     - 177,000
     - 
     - about 160,800 (8 x 12,100 + 64,000)
   * - Lane utilization
     - 58%
     - 58.0% at the floorplan
     - 59.2%
   * - Channel between lanes
     - at most 12 um
     - 8.1 um
     - 
   * - SRAM ``fakeram_256x128``
     - 16.72 x 84 um
     - 16.72 x 84 um
     - 
   * - Height of each of the two top logic bands
     - 
     - 20 um
     - 

The lane is about 12,100 placed cells at the largest allowed FIFO depth, some 60% of its
estimate. The top is nearly three times its estimate, for two reasons that the estimate left
out. About 13,100 of its 17,037 flops hold what the plan fixes, namely the 512-bit flit at E1
to E5, in the three egress entries, the two read-ahead entries and the fabric output register
(about 5,600), the eleven staging entries (4,851), the transmit word and the returned CRC slices
(768), and the 32 window bounds (1,856). The kit's scan flops have only an inverted output, so
synthesis places an inverter beside most flops to keep its polarity, which adds about one cell
per flop. The wide registers of the flit path (the receive check's flit register, the SRAM input
registers, the egress and read-ahead entries, the fabric output register and the transmit word)
store the complement instead, so that each flop's inverted output drives its loads. Placement then
adds about 19,000 cells, mostly repair buffers on the long wires of a die 689 um wide. The whole
port is therefore about 8 x 12,100 + 64,000, or 160,800 placed standard cells and 20 SRAMs,
against the 177,000 estimated. No logic is added to reach a size.

The final netlists hold more than the placed designs above, since the clock trees and the
repairs after placement add cells. Taps, fill and spare cells are left out of the counts below.
Release 1.2's figures come from sign-off runs signoff-lane-10 and signoff-eco-4. Its top held
release 1.1's cells less 2, plus the 64 cells of the ``INSTANCE_BLOCK`` register and its term in
the address check, patched into the routed top. Release 1.3 builds both levels again from RTL that holds the
register, around the spare cells. Its figures come from the final netlists of runs
signoff-lane-11 and signoff-top-9, counted in run flat-11 (cell mix, spare check and repeater
count):

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Quantity
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - Lane cells
     - 14,190
     - 13,442
     - 13,442
     - 13,488
   * - Lane cell area
     - 2,936.2 um2
     - 2,879.2 um2
     - 2,879.2 um2
     - 2,885.3 um2
   * - Top cells, lanes and SRAMs excluded
     - 85,994
     - 62,933
     - 62,995
     - 62,915
   * - Top cell area
     - 12,754.2 um2
     - 10,449.8 um2
     - 10,457.0 um2
     - 10,413.6 um2
   * - Whole port, standard cells
     - 199,514 (8 x 14,190 + 85,994)
     - 170,469 (8 x 13,442 + 62,933)
     - 170,531 (8 x 13,442 + 62,995)
     - 170,819 (8 x 13,488 + 62,915)
   * - Top repeaters off the clock trees
     - 34,980
     - 14,174
     - 14,174
     - 14,091
   * - Lane repeaters off its clock tree
     - 2,439
     - 1,670
     - 1,670
     - 1,818

The whole port now lies below the 177,000 estimated. The top alone stays at 3.7 times its
estimate, for the flops and inverters above and for 14,091 repeaters, 5,777 of them hold cells.
Release 1.3's spares add 168 cells (16.80 um2) to each lane and 1,680 cells (167.96 um2) to the
top, 3,024 cells and 302.3 um2 over the port.

Lane
~~~~

The lane's 2,649 um2 of cells (scan flops included, from the flow's synthesis) and 41 um2 of
tap cells need 4,639 um2 of rows at 58%. The lane is twice as tall as wide and keeps 1.08 um
between its edges and its rows, so its rows are 47.628 by 97.47 um and the lane is 49.788 um wide
and 99.63 um tall (4,960 um2). The floorplan settings hold this outline since RTL freeze, so more
cells would raise the utilization and leave the outline as it is. The lane pitch is the lane
width plus the smallest channel of 8 um, rounded up to the placement grid, which gives 57.888 um
with a channel of 8.1 um. It is also the PHY lane
pitch of this port. The lane's PHY pins are on its south edge, its core-side ports,
``scan_mode``, ``scan_en`` and its scan chains on its north edge, ``ring_in_*`` on its west edge
and ``ring_out_*`` on its east edge. It routes on M2 to M5.

Top
~~~

The eight lanes stand in a row on the south edge at the lane pitch, 455.0 um from the west edge
of lane 0 to the east edge of lane 7. Above lane pair j (lanes 2j and 2j+1) stands column j,
two pitches (115.8 um) wide. It holds that pair's part of the receive pipeline, the five SRAMs of
slice j (four queue banks and the replay slice), its share of the staging and egress FIFOs, and
the fabric pins of flit bits 128j to 128j+127 on the north edge, so flit bits run straight
north and south. The five SRAMs of a column take 83.6 um of its width, and 101.8 um with two
8 um pin channels and two 1.08 um gaps. They are mirrored in pairs so that their pin edges face
a shared channel with room for input flops and hold buffers. The SRAM row is one row of 20
macros across the four columns.

The control logic (CRC combine, address check, queue and scheduler state, transmit link
control) sits in the control band between the lanes and the SRAM row, with the address check
above lanes 0 and 1, where the header and the address arrive. The north band above the SRAM
row holds the fabric input and output registers and the staging FIFO.

Every lane PHY pin of the top is buffered in a strip of eight rows (2.16 um) between the south
margin and the lanes' 1.08 um keep-out, and a buffer stands directly above its pin. Data pins
take a BUFx4 of the regular threshold. The clock pins (``rx_fclk`` and ``tx_clk``) take the
same size in the fastest threshold, which keeps ``rx_fclk``'s insertion from the top's pin
under 250 ps with a few ps of margin. The forwarded receive clock then reaches the capture flops
a little earlier against its data, which adds hold margin at FF, and the faster ``tx_clk``
buffer moves the transmit data and ``tx_fclk`` alike, so the transmit matching holds.

The die height is the stack of the margin, the buffer strip and the lane keep-out below the lane
row (4.32 um), the lanes (99.63 um), the control band (20 um), the SRAM row (84 um), the north
band (20 um) and the top margin (1.08 um), rounded up to the row grid, 229.5 um. The outline is a 3:1 rectangle wider than tall,
so the die is 688.6 um wide. The height, not the cell area, sets the die. The top's 8,911 um2 of
cells and their taps fill only about 12% of the rows that the lanes and SRAMs leave free, so
both bands stay at their smallest height of 20 um. The lane row is centered, with about 117 um at
each end, and the west end holds the ring, scan and reset entry and the top's ring node.
``core_clk`` enters at the middle of the north edge. The top routes on M2 to M7, so its wires
pass over the lanes on M6 and M7.

Three areas of the top hold no logic, and from release 1.3 their rows are taken out, so that no
cell, tap or spare can stand there. They are the east end beyond a 14 um channel east of the last
SRAM's halo (x from 583.794 um), the strip beside lane 7 between the buffer strip and the control
band, and the west between the 6.48 um column of cells beside the pins and the west logic. The west
logic stands beside lane 0, from x = 66 um to the lane row's halo and from y = 78 um to 142 um, and
holds the ring node and the reset and ring clock cells.

Power grid
~~~~~~~~~~

Static IR drop is limited to 3% per rail, shared as 1% (6.3 mV) in the lane and 2% (12.6 mV)
in the top, because the drops of the two levels add. Each SRAM is assumed to draw 3 mW, 4.8 mA
at 0.63 V, so the 20 SRAMs draw 95 mA.

Each lane has M1 and M2 rails under M5 straps, and the M5 straps are its supply pins. The
SRAMs' supply pins are horizontal M4 strips, and M6 is horizontal too, so a top grid on M6 and
above could never reach them. The top therefore has its own M1 and M2 rails and M5 straps over
its logic bands and across the SRAM row, where M5 is the lowest layer that crosses the SRAM
strips. These M5 straps stay off the lane footprints. M6 and M7 straps join them and also land on
the lanes' M5 pins, and the top's drop through all of this counts against its 2%. The M6 straps
stand at 5.4 um, half the M7 pitch. A lane's whole current enters through the crossings of its
thin M5 pins with the M6 straps, and at a 10.8 um M6 pitch the drop at the lanes came to 2.2%.

Scan outputs are ANDed with ``scan_mode`` at the top's pins. A far lane's chain crosses the die
to the west edge, and it carries nothing that the functional mode uses, so the gate holds the
pins at 0 in ``func`` and takes those wires out of its timing.

Spare cells
~~~~~~~~~~~

From release 1.3 both levels carry spare cells, so that a logic change after tape-out can be
made in the metal layers alone. The spares stand in clusters of 21 cells on a grid over every
area where standard cells sit. They are placed, tied and locked before global placement, so that
placement and repair work around them, and they keep their places and connections to the final
database. They are counted apart from the design's cells in every size figure of this
specification.

The mix of a cluster follows from the one logic change made before release 1.3, release 1.2's
``INSTANCE_BLOCK`` register, which is part of the RTL from release 1.3 on. That change took 8
registers and 56 gates: 25 inverters, two AND5, one AND4, two AND2, eight AO32, eight AO21, seven
AO22, two OR2 and one AOI21. Built from spare cells, a wide AND is NAND gates into a NOR2
(AND5 as a NAND3 and a NAND2, AND4 as two NAND2), and an AO32 is a NAND3 and a NAND2 into a NAND2.

.. list-table::
   :header-rows: 1
   :widths: 20 16 44 20

   * - Spare cell
     - In a cluster
     - Release 1.2's change built from spares
     - Clusters needed
   * - Register
     - 2
     - 8
     - 4
   * - Inverter
     - 4
     - 25
     - 7
   * - NAND2
     - 2
     - 20 (4 in the AND5 and AND4, 16 in the AO32)
     - 10
   * - NOR2
     - 2
     - 3 (AND5 and AND4)
     - 2
   * - NAND3
     - 1
     - 10 (2 in the AND5, 8 in the AO32)
     - 10
   * - AND2, OR2
     - 1 each
     - 2 each
     - 2
   * - AO21
     - 1
     - 8
     - 8
   * - AO22
     - 1
     - 7
     - 7
   * - AOI21
     - 1
     - 1
     - 1
   * - NOR3, OAI21, XOR2, BUFx4
     - 1 each
     - none
     - 
   * - Tie-low
     - 1
     - 
     - 

Ten clusters therefore hold the whole change, a number set by the NAND2 and NAND3 of its AO32
terms, and the control band above lanes 0 and 1, where the address check sits, holds twelve. The
NAND3 and NOR3 give a three-input term in one stage, which a change on the one-cycle address check
needs (below). The OAI21 is the dual of the AOI21, and the XOR2 gives a compare or parity term,
which NAND2 gates build only in three stages. The BUFx4 drives a long wire, and the tie-low cell
holds every input of the cluster.

Every gate is a regular-threshold cell of the smallest footprint of its kind, with the strongest
drive that this footprint offers, so that the clusters stay within their share of the area. The
NAND2, NOR2, NAND3, NOR3, AOI21, OAI21 and XOR2 are therefore xp sizes, the kit's smallest
drives. They suit a short wire and few loads, and a spare that must drive a long wire drives it
through the cluster's BUFx4. The registers are SDFHx1, the scan flop of every chain, so that a
spare register can join a chain like any other flop. Sizes are those of the kit's
regular-threshold LEF, and every cell is one row (0.27 um) tall:

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Cells of a cluster
     - Master
     - Width (um)
     - Area (um2)
   * - ``sffa``, ``sffb``
     - ``SDFHx1_ASAP7_75t_R``
     - 1.350
     - 0.3645 each
   * - ``inva`` to ``invd``
     - ``INVx1_ASAP7_75t_R``
     - 0.162
     - 0.0437 each
   * - ``nand2a``, ``nand2b``
     - ``NAND2xp5_ASAP7_75t_R``
     - 0.216
     - 0.0583 each
   * - ``nor2a``, ``nor2b``
     - ``NOR2xp33_ASAP7_75t_R``
     - 0.216
     - 0.0583 each
   * - ``nand3``, ``nor3``
     - ``NAND3xp33_ASAP7_75t_R``, ``NOR3xp33_ASAP7_75t_R``
     - 0.270
     - 0.0729 each
   * - ``and2``, ``or2``, ``ao21``
     - ``AND2x2_ASAP7_75t_R``, ``OR2x2_ASAP7_75t_R``, ``AO21x1_ASAP7_75t_R``
     - 0.324
     - 0.0875 each
   * - ``ao22``, ``xor2``
     - ``AO22x1_ASAP7_75t_R``, ``XOR2xp5_ASAP7_75t_R``
     - 0.486
     - 0.1312 each
   * - ``aoi21``, ``oai21``
     - ``AOI21xp5_ASAP7_75t_R``, ``OAI21xp5_ASAP7_75t_R``
     - 0.270
     - 0.0729 each
   * - ``buf``
     - ``BUFx4_ASAP7_75t_R``
     - 0.378
     - 0.1021
   * - ``tielo``
     - ``TIELOx1_ASAP7_75t_R``
     - 0.162
     - 0.0437
   * - Cluster, 21 cells
     - 
     - 7.776 (144 sites)
     - 2.0995

A cluster is placed as two halves, 3.942 um and 3.834 um wide, in two neighbouring rows, each
centred within 2 um of its grid point. Every input of the cluster, 46 in all, is on the net of its
own tie-low cell, never on a rail, so that a change frees one input by cutting its connection in
metal. The other outputs are left open. A spare register's clock, scan enable and scan input are
tied low too, so it draws no clock power and belongs to no clock tree or chain.

Budgets
^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Budget
     - Limit
     - Measured as
   * - Spare area
     - 2%
     - Spare cell area over the area of the level's design cells in the layout measured, with
       spares, taps, fill and macros not counted.
   * - Reach
     - 30 um
     - From the centre of every placed design cell to the centre of the bounding box of the
       nearest complete cluster, as a straight Manhattan distance across any macro between them.
   * - Reach in the control band
     - 15 um
     - The same, for every design cell in the control band above lanes 0 and 1 (x from 116.64 um
       to 224.316 um, y from 105.03 um to 124.2 um, between the lanes' and the SRAMs' halos).

At 2.0995 um2 a cluster, 2% allows 27 clusters in a lane of 2,885 um2 of design cells and 90 at a
top of 9,533.5 um2 (the first layouts below). The band's tighter reach protects the address check,
which decides in exactly one core cycle and sits in that band with the top's registers. The
smallest spare that adds a term, an OR2x2, takes about 26 ps at SS, and about 66 ps with the 60 um
detour of a 30 um reach (10 fF), against 20.7 ps of slack on the top's worst path in release 1.1
(DR-16 of the design review record). That path ran from the fabric input into the staging FIFO.
The address check itself, which release 1.2's change entered, read +62.9 ps at SS at its queue
write in release 1.1 (run signoff-top-7) and reads +78.7 ps in release 1.3 (run signoff-top-9),
so the 66 ps of a detoured stage would take nearly all of it. The 15 um reach halves that detour,
and a NAND3 or NOR3 lets a change fold its term into a gate of the path rather than add a stage.

Grid
^^^^

The grid aims 1 um short of each reach (29 um and 14 um), because a cluster's cells stand on the
rows and sites next to its grid point, not on it. It is designed region by region. A region is a
rectangle of rows between the lane row, the SRAMs with their 1.08 um halos and the keep-outs. Its
points stand in straight lines along the region or across it, whichever needs fewer points, and
every other line is shifted by half a pitch. For each number of lines, at the region's edges or
centred in it, the pitch is the largest at which every 1 um sample of the region lies within the
reach of a point, found by bisection, and the layout with the fewest points is kept. For a single
line along the middle of a region of depth d this comes to a pitch of 2 (29 um - d/2), which gives
the pin column, the buffer strip, the rest of the control band and the north band their pitches.
Each point is then moved to the nearest place where a cluster may stand (0.3 um from the core edge
and the obstacles at the top, 2 um in the lane, where the six port register rows under the PHY
pins also stay free of spares). A point that the others make redundant is dropped, and a hole that
the moves left gets a point of its own. Clusters are numbered by grid row from the south and by
column from the west within a row.

The lane's core is one region of 47.628 by 97.47 um:

.. list-table::
   :header-rows: 1
   :widths: 26 30 12 12 10 10

   * - Region
     - Extent (um)
     - Lines
     - Pitch (um)
     - Points
     - Clusters
   * - Core
     - 47.628 x 97.47
     - 4 rows
     - 51.0
     - 6
     - 8

Its four rows stand at the bottom and top of the core and at its thirds, and alternately hold one
point in the middle and two at the edges. Moving them off the edges and the port register rows
left two holes at the west edge, and two more clusters close them.

The top has 19 regions, 13 of them channels of the SRAM row:

.. list-table::
   :header-rows: 1
   :widths: 26 30 12 12 10 10

   * - Region
     - Extent (um)
     - Lines
     - Pitch (um)
     - Points
     - Clusters
   * - Pin column
     - x 1.08 to 7.56
     - 1 column
     - 51.5
     - 5
     - 5
   * - West logic
     - x 66.0 to 115.56, y 78.0 to 142.0
     - 3 rows
     - 52.3
     - 4
     - 4
   * - Buffer strip under the lanes
     - y 1.08 to 3.24
     - 1 row
     - 55.9
     - 9
     - 9
   * - Control band above lanes 0 and 1 (reach 15 um)
     - x 116.64 to 224.316, y 105.03 to 124.2
     - 7 columns
     - 20.2
     - 10
     - 12
   * - Rest of the control band
     - x 224.316 to 572.724
     - 1 row
     - 38.9
     - 9
     - 9
   * - North band
     - y 210.36 to 228.42
     - 1 row
     - 40.0
     - 12
     - 12
   * - SRAM pin channels (8) and the gaps at both ends of the row (2)
     - 5.84 and about 2.95 wide, y 124.2 to 210.36
     - 2 rows
     - 
     - 2 each
     - 20
   * - Channels between columns (3)
     - 11.856 wide
     - 1 column
     - 46.2
     - 2 each
     - 6
   * - East channel past the last SRAM
     - x 572.724 to 583.794, y 105.03 to 228.42
     - 
     - 
     - 
     - 3
   * - Whole top
     - 
     - 
     - 
     - 75
     - 80

In the control band above lanes 0 and 1 the columns stand 17.9 um apart and alternately hold one
point at mid-height and two at the band's edges. In each narrow channel two points, one in each
row at y = 145.7 um and 188.8 um, reach the whole 86 um of its height, so the pitch does not
matter there. The grid's regions end at the lane row's east halo, and the holes in the east channel
beyond them get three clusters. Before the rows of the empty areas were taken out, the grid had to
reach them too and needed 101 clusters at the top, 212.05 um2 and about 2.2% of its placed design
cells, over the budget. The whole port carries 144 clusters (8 in each lane and 80 at the top),
3,024 spare cells and 302.3 um2.

Measured figures
^^^^^^^^^^^^^^^^

The project's spare check measures the budgets above on the final layout of each level, and holds
its spares to the masters, places and connections that they had at placement. The first layouts
with spares (commit 12b7259) were measured with the lane routed and the top through detailed
placement. Release 1.3 is measured on the final layouts of runs signoff-lane-11 and
signoff-top-9, in run flat-11, and every spare there is unchanged since placement. The run
record "Spare cells at both levels" gives the check's lines.

.. list-table::
   :header-rows: 1
   :widths: 26 10 16 16 16 16

   * - Figure
     - Limit
     - Lane, first layout (routed)
     - Lane, release 1.3
     - Top, first layout (placed)
     - Top, release 1.3
   * - Clusters
     - 
     - 8
     - 8
     - 80
     - 80
   * - Spare cells
     - 
     - 168
     - 168
     - 1,680
     - 1,680
   * - Spare area
     - 
     - 16.80 um2
     - 16.80 um2
     - 167.96 um2
     - 167.96 um2
   * - Share of the design cells
     - 2%
     - 0.58% of 2,885.0 um2
     - 0.58% of 2,885.3 um2
     - 1.76% of 9,533.5 um2
     - 1.61% of 10,413.6 um2
   * - Worst reach
     - 30 um
     - 28.43 um
     - 28.43 um
     - 29.24 um
     - 29.27 um
   * - Worst reach in the control band
     - 15 um
     - 
     - 
     - 13.91 um
     - 13.85 um

The top's spares leave about 0.24% of headroom under the 2% at placement, room for ten more
clusters. The clock trees and the repair after placement add design cells, so the share at the
final layout is lower, 1.61% in release 1.3.

Drop flags in the layout
~~~~~~~~~~~~~~~~~~~~~~~~

``ADDR_DROP_INSTANCES`` (ring address 0x00B, under `Address check`_) is part of the top's RTL and
is laid out with the rest of the top. Its eight flags are ordinary flops, which the flow places,
clocks from the ``core_clk`` tree and stitches into the top's scan chains, and its decode and read
terms are synthesized with the top's other registers. It uses no spare cell, so every spare of
both levels stays unused and tied, as placed.

Release 1.4 built the register in the metal and via layers alone, on release 1.3.1's routed top,
with the top's spare cells. Its RTL, reference model and bench patches (``eco/drop_flags``), its
list of terms and its ECO stage stay in the tree but are outside the build, and run only at that
release's commit (the releases document, section "Rebuilding a release"). The run record
"Release 1.4 ECO" gives the spares that it took, how far each reaches to its loads, and its
timing.

Verification
------------

The top-level testbench surrounds the port with models of its neighbours. A link partner model
runs the link layer of this specification behind the assumed PHY and channel latency, a fabric
model on each side sends and takes flits under the credit rules, a ring master reaches the
registers, and a scoreboard follows every flit from its sender to the fabric or the partner. The
twenty-two scenarios are grouped into eight runs, which you select with the plusarg
``+test=NAME`` (``workload``, ``ppm_plus``, ``ppm_minus``, ``resets``, ``recovery``,
``window_edges``, ``instances`` or ``bank_meet``). They are grouped because the sign-off
command allows a testbench at most twelve runs, which together must finish within 40 seconds,
as gate-level simulation and mutation testing repeat them many times. A run also accepts the
name of a single scenario, which then runs alone from reset, so that you can debug it by itself.

The top bench checks ``ADDR_DROP_INSTANCES`` inside its runs and scenarios above, each check
written from the interface and failing when the behaviour is wrong. ``workload`` reads the
register 0 with no drop. ``block_traffic`` runs four instances and sends one request of instance
1 above its window, which flags instance 1 alone while instance 4's requests pass, and clears it
with a write of 1; with instance 4 blocked, its bit alone is set. ``window_edges`` and
``block_window`` check that every instance with a request outside both windows is flagged, and a
blocked one for its block. ``bank_conflict`` sets all eight bits, checks that a read leaves them,
that a write of 0 leaves them, that a write of 1 clears exactly the bits written, and that bits 31
to 8 read 0 after a write of all ones. ``block_edge`` sends single requests of the blocked
instance 4 so that the edge which sets its flag lies from two cycles before to two after the
access edge of a clearing write, and around the access edge of a read, checks each outcome
against the interface, and counts in a cover point the edges on which a set and a clear meet; it
then sends one single drop of every instance with no ring access near it, each of which must set
its bit. ``block_reset_core`` checks that the core reset in mid-traffic clears set bits and that
the first drop after it sets its bit, ``block_reset_ring`` that the ring reset leaves them, and
``block_readback`` reads the bits that the runs before leave.

The first scenario of every run starts from a fresh reset of the core and ring domains and of the
partner model. The testbench then writes window 0 of instances 1 and 4, or both windows of every
instance for ``window_edges``, and waits for ``fab_link_up``. Every later scenario starts on the
running link that the scenario before it leaves, with the traffic drained, every flit delivered,
every credit home and the link up. Eight scenarios need the reset itself and therefore start their
runs. The table gives the reason for each, and such a scenario fails when it is placed later in a
run. Before a scenario on a running link, the testbench forgets the scoreboard leftovers and event
counts of the scenario before it. It also writes the port counters that the scenario checks for an
exact or a nonzero count, because a write of any value clears a counter. These are
``CRC_ERRORS``, ``REPLAYS``, ``NAKS_SENT`` and the ``MARKER_ERRORS`` of lanes 4 to 7 before
``corrupt``, and ``ADDR_DROPS`` before every ``block_*`` scenario. The other counters count on
from the reset, so a check that expects one of them to be zero covers the whole run up to that
point. A scenario on a running link also starts with no instance blocked, so where the scenario
before left an ``INSTANCE_BLOCK`` bit set, the testbench clears the register before any new
request is built.

Each scenario prints a line when it starts and another with its own result, PASS or FAIL with its
error count. The run ends with BENCH FAIL if any scenario failed, and with BENCH PASS otherwise.
Each scenario has its own watchdog of 45,000 core cycles. Gate-level simulation starts each run,
not each scenario, from random register and memory states, and once from all ones. Only the first
scenario of a run starts from that random state, and the later ones start from the state that the
scenario before them left. The receive latency monitors, which ``make bench-top`` builds in, time
every flit from its take at the lanes to its queue SRAM write, fail any flit that takes more than
six cycles, and report the largest latency of every scenario.

.. list-table::
   :header-rows: 1
   :widths: 15 11 27 47

   * - Scenario
     - Run
     - Start state
     - Checks
   * - ``workload``
     - ``workload``
     - Fresh reset. The workload is a run of its own, whose activity gives the power figures,
       and its counters must read 0 from the reset.
     - Four instances each way for 4,096 cycles after a warm-up of 1,024, at least 999 flits per
       thousand cycles on each fabric link. ``CRC_ERRORS``, ``SEQ_ERRORS``, ``REPLAYS``,
       ``ADDR_DROPS`` and ``DESKEW_RETRIES`` read 0, ``LINK_STATUS`` reads up, RUN and locked,
       and unused addresses read 0, also after a write. The partner receives no bad flit and the
       link never falls.
   * - ``ppm_plus``
     - ``ppm_plus``
     - Fresh reset, needed because the partner runs 200 ppm fast with up to 4 words of lane skew
       from power-up.
     - The throughput and counter checks of ``workload``, and ``RX_OVERFLOWS`` and
       ``RX_UNDERFLOWS`` read 0 on every lane.
   * - ``fabric_turnaround``
     - ``ppm_plus``
     - Running link after ``ppm_plus``.
     - The fabric holds each staging credit for 6 and then 8 cycles from its pulse before the
       flit that it pays for. With four instances active, ``fab_rx`` carries at least 999 flits per
       thousand cycles over 2,048 cycles at each turnaround.
   * - ``ppm_minus``
     - ``ppm_minus``
     - Fresh reset, needed because the partner runs 200 ppm slow with up to 4 words of lane skew
       from power-up.
     - As ``ppm_plus``.
   * - ``reset_partner``
     - ``resets``
     - Fresh reset, needed because every lane must count the four transmit clock bursts sent
       before the port's first marker.
     - With one partner queue full and no fabric credit left for it, the partner resets in
       mid-traffic. ``fab_link_up`` falls and rises, and the queue gets traffic again. Grown
       channels make ``DESKEW_RETRIES`` count, lane 2 stays in reset while its receive clock is
       stopped, and every lane reads four ``TX_UNDERFLOWS`` and four ``MARKER_ERRORS`` (lane 2
       only those before its soft reset). ``REPLAY_DISCARDED`` covers the flits lost to the
       partner.
   * - ``reset_ring``
     - ``resets``
     - Running link after ``reset_partner``.
     - At least 999 flits per thousand cycles each way over 2,048 cycles across a ring reset that
       catches a frame in flight. The first frame after the release is served or times out, never
       half done, and the windows and ``LANE_CONTROL`` keep their values.
   * - ``reset_core``
     - ``resets``
     - Running link after ``reset_ring``.
     - Core reset in mid-traffic with a partner queue full, flits held in the port and every
       receive clock stopped. Ring accesses during it are refused, and a fabric flit without
       credit and an egress credit pulse at the release are ignored. Window 7 reads its reset
       value, every lane reads ``in_reset``, ``QUEUE_LOST`` is nonzero and bounds the flits lost
       to the fabric, and a ring reset alone clears it.
   * - ``init_loss``
     - ``recovery``
     - Fresh reset, needed because the first init flit of each side is lost at the bring-up.
     - Three init repeats in RUN are ignored, with ``REPLAY_DISCARDED`` 0. The link returns after
       a partner link restart and after ``link_enable`` is cleared and set, each time with the
       first init flit of one or both sides lost. ``REPLAY_DISCARDED`` covers the flits lost to
       the partner.
   * - ``corrupt``
     - ``recovery``
     - Running link after ``init_loss``.
     - Corrupted flits, NAKs and markers, a lost NAK recovered by each side's replay timer, 256
       flits outstanding across a sequence wrap, and an acknowledgement out of range. Lanes 5 to
       7 read one marker error and lane 4 none, and a write clears them and leaves
       ``LANE_CONTROL``, read before and after it, alone. ``CRC_ERRORS`` and ``NAKS_SENT`` are
       nonzero, ``REPLAYS`` is at least 3, and the link neither falls nor loses a flit.
   * - ``reset_lane``
     - ``recovery``
     - Running link after ``corrupt``.
     - Lane 3 is soft reset twice in mid-traffic, its release timed through the ring to 170 and
       1,900 cycles after a marker. A frame can start only at a ``ring_clk`` edge, 5.6 core cycles
       apart, so the release lands 0 to 6 cycles after that phase. A new flit must reach the
       fabric within two marker periods and 1,024 cycles. The other lanes count no FIFO overflow,
       lane 3's transmit latency moves by at most one word, and the link neither falls nor loses a
       flit.
   * - ``replay_exit``
     - ``recovery``
     - Running link after ``reset_lane``.
     - Six times the partner holds its acknowledgement until the port replays at 256 outstanding
       flits, and the link leaves RUN 23 to 161 cycles into the replays: three times by a partner
       link restart held in DOWN for 2, 21 and 40 cycles, and three times by a write of 0 to
       ``LINK_CONTROL.link_enable``. No sequenced flit leaves the port outside RUN, the link
       returns each time, and ``REPLAY_DISCARDED`` covers the flits lost to the partner.
   * - ``window_edges``
     - ``window_edges``
     - Fresh reset with both windows of every instance written, needed because the window words
       left at their reset values are not written.
     - Requests at both bounds of every window and one granule beyond each, while the fabric
       grants no egress credit. Dropped requests return their credits at once, and
       ``ADDR_DROPS`` matches them. Channels grown by 24 words make every lane count
       ``RX_OVERFLOWS``, and ``DESKEW_RETRIES`` reads 2. An instance 5 request is dropped while
       its ``INSTANCE_BLOCK`` bit is set and passes once it is cleared.
   * - ``bank_conflict``
     - ``instances``
     - Fresh reset, needed because the four queues must start from empty, which places their heads
       in four banks, and the windows of the other instances must be empty.
     - Requests of the six instances without windows are dropped and counted in
       ``ADDR_DROPS``. Four queues fill while the fabric grants no credit, and after it resumes
       each fabric link carries at least 999 flits per thousand cycles over 2,048 cycles.
   * - ``bank_turn``
     - ``instances``
     - Running link after ``bank_conflict``, which leaves four queues of other instances unused.
     - In two settings, four queues of four instances, one each, are filled in strict turn while
       the fabric grants nothing, with the partner's channel from the port 6 and then 5 cycles
       longer than the assumed one. The fabric then grants one credit per cycle in turn, and
       ``fab_tx`` carries at least 999 flits per thousand cycles over the 2,048 cycles from the
       first flit out.
   * - ``stall_instance``
     - ``instances``
     - Running link after ``bank_turn``.
     - Instance 2 is stalled at the fabric until it holds its 128 flits. The other three
       instances then carry at least 999 flits per thousand cycles each way, and no credit of a
       stalled queue returns. A window word write reaches that register alone.
   * - ``block_traffic``
     - ``instances``
     - Running link after ``stall_instance``.
     - Instance 4 is blocked in full traffic. The three other instances lose at most one flit
       per 2,048 cycles, the fabric input keeps 999 flits per thousand cycles, instance 4's
       requests change outcome only after the write's access edge, and ``ADDR_DROPS`` equals its
       drops.
   * - ``block_edge``
     - ``instances``
     - Running link after ``block_traffic``, whose block of instance 4 is cleared first.
     - Instance 1 sends a request in every slot while its bit is set and cleared twice. Each
       change of outcome falls between requests built one cycle apart, no earlier than the edge
       after the access edge. Each run of drops matches the time between its access edges, and
       ``ADDR_DROPS`` equals the drops.
   * - ``block_window``
     - ``instances``
     - Running link after ``block_edge``.
     - With instance 1 blocked, its request inside its window, a request of an instance without
       windows and one outside instance 4's window are dropped, while a request inside instance
       4's window and the responses of instance 1 pass. Flits queued before the block still
       arrive, and ``ADDR_DROPS`` reads 3.
   * - ``block_reset_ring``
     - ``instances``
     - Running link after ``block_window``.
     - Ring reset with instances 1 and 4 blocked and a frame in flight. ``INSTANCE_BLOCK`` keeps
       its value, also in the first frame after the release, the requests around the release
       are dropped, ``ADDR_DROPS`` equals the drops, and the link neither falls nor loses a flit.
   * - ``block_reset_core``
     - ``instances``
     - Running link after ``block_reset_ring``.
     - Core reset with instances 1 and 4 blocked. A write of ``INSTANCE_BLOCK`` during it is
       refused and the first access after it reads 0. Once the windows are written again, the
       first request, one of instance 4, passes. ``ADDR_DROPS`` is nonzero before the reset and
       counts only the later drops after it.
   * - ``block_readback``
     - ``instances``
     - Running link after ``block_reset_core``, whose core reset left its count in
       ``QUEUE_LOST``.
     - ``INSTANCE_BLOCK`` reads 0 at the start, and four writes read back their low eight bits
       while responses flow. ``LINK_CONTROL``, the windows and an unused address keep their
       values, ``QUEUE_LOST`` keeps the value read at the start, and ``ADDR_DROPS`` stays 0.
   * - ``bank_meet``
     - ``bank_meet``
     - Fresh reset, needed because the fabric grants no egress credit from the bring-up, so the
       port holds none for the queues of each setting.
     - In four settings, four queues A to D of four instances that no flit has used fill in
       strict turn while the fabric grants nothing, with the partner's channel from the port 5 to
       7 cycles longer than the assumed one and its clock 200 ppm slow to 120 ppm fast. The fabric
       then grants A, A, A, B, B, C, which brings the four heads into one bank, and after that
       one credit per cycle in turn from A. The partner refills in strict turn in one setting and
       to the queue with the most credits in three. ``fab_tx`` carries at least 999 flits per
       thousand cycles over the 2,048 cycles from the first flit out.

Besides its own checks, every scenario runs those that the testbench makes throughout. No fabric
transfer may be offered while ``fab_link_up`` is low, and ``fab_link_up`` must stay low during a
core reset and ``ring_out_valid`` during a ring reset. Every flit must reach the fabric or the
partner in order within its queue and with the content that was sent. The partner model checks
the acknowledgement range, the 256-flit window, the 32-slot limit of each queue and every credit
return, and that a flit sent again carries the same content. It also checks that every request,
response and credit flit from the port carries an echo and belongs to the epoch of the last init
flit received, so that no sequenced flit leaves the port outside RUN. At the end of each scenario the
traffic is drained, every credit must be back with nothing outstanding, and every lane must have
shown at least one transmit restart behind idle words.

The lane testbench runs one lane against a partner model in twelve runs (``lane_*``).
``lane_late_rx_clock`` powers up from random two-state flop values with ``rx_fclk`` stopped,
releases the ring reset and then the core reset, and starts ``rx_fclk`` 300 core cycles later.
The lane must report neither lock nor word until then, lock at the partner's first marker and
carry words both ways, with every assertion of the design holding throughout.

Protocol models
---------------

The link layer's replay and credit rules are model-checked with two Murphi models at the
smallest sizes at which requests collide. The message model joins two ports by a channel in each
direction, which keeps order and can lose or corrupt any flit. Each port has the link states,
epochs with echo, sequence numbers with a window, a replay buffer, the NAK and a replay timer
that may expire whenever flits are outstanding. One port's fabric sends requests into one queue
of the other port, which returns the freed slots in sequenced credit flits, so both directions
run the full go-back-N protocol. Core resets of either port and losses of alignment can happen
at any time and without limit. A message that a state does not expect is an error.

The pipeline model follows one port's transmit registers cycle by cycle. It holds the marker
schedule, the sequence window, the replay state with its two-cycle read, the replay buffer's
access registers and rows, and the lane word register, which is also the buffer's write data.
Its only stalls are those of this specification. The first replay read waits for the buffer
write in flight, new flits stop at a full window and during a replay, and a replay read that
would meet a marker waits for the next slot.

Together the models check the following:

* A request is accepted once and in order, and is missing only when its sender discarded it at
  a new epoch.
* While both ports run in the same epochs, the credits of a queue add up to its capacity, and no
  queue ever holds more than its capacity, across resets too.
* An acknowledgement always lies in the outstanding range, a sequence number is always the
  expected one, a gap or a duplicate, and no flit of another epoch reaches a port in RUN.
* A replay row holds the flit of its sequence number and is never written while that flit is
  outstanding, a replayed flit carries the sequence number and credit return it was stamped
  with, and a replay read and a write never meet at the buffer.
* Once faults stop, both ports reach RUN in the same epochs with nothing outstanding and every
  credit returned.

The full message model, with 3-bit sequence numbers, two slots and every fault, does not finish
in five minutes. It runs in two cut-down forms instead, and all three runs pass.

.. list-table::
   :header-rows: 1
   :widths: 18 34 28 11 9

   * - Run
     - Sizes
     - Faults
     - States
     - Time
   * - Link reset
     - sequence mod 4, window 2, one slot, 2-bit epochs, one flit in each channel
     - resets, alignment losses, lost and corrupted flits, liveness checked
     - 221,142
     - 10 s
   * - Link recovery
     - sequence mod 8, window 2, two slots, one flit in each channel
     - lost and corrupted flits, safety only
     - 4,676,244
     - 112 s
   * - Transmit pipeline
     - sequence mod 8, window 2, a marker in every fourth slot
     - lost and corrupted words, lost headers, timer at any time
     - 57,366
     - 8 s

The runs settled three rules, which the sections above state. The epoch is kept over a return
from DOWN to INIT, the free-slot counts and pending returns are fixed for an epoch, and an
acknowledgement that passes the replay read moves the read on. They also showed that the range
check on acknowledgements and the withholding of credits never act, so both are safeguards.

Each of the following runs undoes one rule and must fail, which shows that the checks see the
failure that the rule prevents.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Rule undone
     - Failure
     - Testbench case
   * - Replays carry the stored acknowledgement, and no range check
     - An old acknowledgement is taken as new, and a released row is replayed.
     - ``corrupt``
   * - A port enters RUN on its partner's init flit, without the echo
     - A lost init flit leaves one port in INIT for ever.
     - ``init_loss``
   * - The own epoch takes any value after a core reset
     - An init flit sent before the reset is taken as one of the new epoch.
     - None. It needs a flit that outlives the port's realignment.
   * - Every return from DOWN to INIT starts a new epoch
     - After repeated losses of alignment the epoch comes round to a stale echo.
     - None. It needs sixteen losses of alignment in INIT.

The design departs from the third rule, because it clears the own epoch at a core reset, and is
safe only through the time bound given under `Link states and epochs`_.

The models leave out the following:

* Time. A flit can wait in a channel for as long as the model likes, also across the
  realignment of the port that receives it.
* Requests in both directions at once, and more than one queue. The reset run has one slot per
  queue and the recovery run has no resets, so no run has two slots together with resets.
* Epoch numbers are 2 bits instead of 4, so they come round sooner.
* A channel holds one flit each way, and null flits that repeat an unchanged header are left
  out, because they change no state.
* The message model's replay timer expires only when nothing that the port sent is still in
  flight, since the real timeout is longer than the round trip.
* Marker slots, the CRC and its four-cycle return, the staging credits to the fabric and
  ``link_enable`` are not in the message model. The pipeline model has markers but no link
  restart, and its partner acknowledges at once and without limit.
* Two rules of the design, the confirmation of the partner before sequenced flits are sent and
  the init flit that answers a repeat. The model passes without them. They only hold sequenced
  flits back until the partner is known to be in RUN and resend an init flit that may have been
  lost.
* The lanes, whose loss of alignment appears as lost flits, the address check, the fabric
  handshake and every cycle count. The testbenches cover those.

Kuldiga-LNK design review
=========================

The plan was reviewed against the requirements before design work, by reviewers who had no part in
it, and a second review later worked further cases through it. The spare cells and the
``INSTANCE_BLOCK`` register of release 1.3 were reviewed the same way (DR-15 to DR-17), and so was
``ADDR_DROP_INSTANCES`` across its operation, limits, mode changes, resets and budgets (DR-18 to
DR-22). Release 1.4 made that register in metal alone on release 1.3.1's routed top, and it is
now part of the RTL. The egress read-ahead entries were reviewed the same way, by cases worked
through the plan and through a cycle model of the scheduler (DR-23 and DR-24). Each row below is a finding, with the case that shows it, the fix now in the
specification or the reason for none, the test or run that covers it, and where that test
stands. No requirement was eased.

Runs named ``lane_*`` belong to the lane testbench, and the other names to scenarios of the top
testbench, which the specification's section "Verification" places in the top testbench's runs.
Flat timing with the per-lane sheet, the scan shift simulation, the four-state check
and the spare check are the project's own checks, and the protocol models are described in the
specification. The clock trace and the start guard belong to release 1.4's ECO stage, which is
outside the build and runs at that release's commit, 56216ac.

.. list-table::
   :header-rows: 1
   :widths: 6 24 7 23 16 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - DR-1
     - Flits 500 to 523 are sent and 505 returns 4 credits of queue 9. A NAK of 503 made the
       transmit pipeline stamp the replayed 505 again, with a new number and no return, so the
       4 credits were lost. Replay reads also met writes of 521 to 523 on the single-port SRAMs.
     - high
     - Replayed flits are read after the stamping stage and keep their number and credit
       return. The first replay read waits for the writes in flight.
     - ``corrupt``, transmit pipeline model
     - Passes.
   * - DR-2
     - Lane 3 loses lock. The top stopped reading, the other seven FIFOs overflowed within
       about ten cycles, and after relock the lanes held words of different marker periods,
       so every flit failed its CRC and replay repeated forever.
     - high
     - The top discards from every lane while any is unlocked or the ``first`` tags disagree,
       deskews again on relock, and retries at the next marker when a held lane reaches
       ``HOLD_LIMIT``. NAK and replay recover the gap. A lane locks at the first marker that it
       receives, so the lanes are aligned within two marker periods of the end of a lane reset.
     - ``reset_lane``, ``reset_partner``, ``corrupt``, ``lane_lock_loss``,
       ``lane_marker_errors``
     - ``reset_lane`` passes. From the end of the soft reset to the first flit from the partner
       at the fabric, the top testbench measures 2,018 to 4,061 cycles over release phases
       across the marker period, against 5,120, and no other lane overflows. The other runs
       pass. In ``lane_marker_errors`` a lane that locks on a marker pattern in a data word drops
       the false lock at the fourth miss and locks on the next real marker.
   * - DR-3
     - The soft reset reached only ``rx_fclk`` and ``tx_clk``. The receive write pointer
       jumped four Gray bits at once while the core side kept its read pointer, so the lane
       reported stale words in reset, and the transmit side restarted up to 15 words off the
       other lanes.
     - high
     - The lane reset holds the core side first, resets both sides of both FIFOs through
       synchronizers, and releases the core side only after both domains report release.
     - ``lane_reset``, ``reset_lane``
     - Passes.
   * - DR-4
     - The partner resets while its queue 12 holds 32 of our flits. No credit ever returns, so
       the queue is dead. Granting a fresh 32 instead lets a fabric that still holds credits
       send more than 32 flits into one queue.
     - high
     - Init flits carry each queue's free slots for the epoch, the fabric drops its credits
       when ``fab_link_up`` falls, and the port relays the free slots less its staged flits or
       withholds returns.
     - ``reset_partner``, ``reset_core``, link protocol model
     - Passes.
   * - DR-5
     - With ``tx_fclk`` made by one inverter, data reached the pins 75 to 80 ps after the clock
       at SS. That fails the 50 ps matching and the PHY setup, which allows data at most 69 ps
       late.
     - high
     - ``tx_fclk`` passes a delay cell sized like the output flops' clock-to-output before its
       inverter. The design aims at 20 ps of matching.
     - Flat timing with the per-lane sheet, transmit window at SS and FF
     - Passes. In flat timing of the release 1.1 layouts (run flat-9) the worst lane's window is
       31.3 ps at SS and 16.5 ps at FF (31.4 ps and 15.5 ps in release 1.0, run flat-7).
   * - DR-6
     - Registered status and registered takes let three takes be in flight while the status
       still showed two words. At -200 ppm a clock slip beside a marker made the third take
       read an unwritten entry.
     - medium
     - Lanes report ``rx_count`` after each pop, and the top subtracts its one take in flight
       before taking. The loop is stated in cycles.
     - ``ppm_minus``, ``lane_ppm_minus``
     - Passes.
   * - DR-7
     - Markers take one word in 2048, so the link can never carry 1000 flits per thousand
       cycles, and a target of 1000 could never be met.
     - medium
     - The ceiling is derived (999.5 sent, 999.3 received at -200 ppm) and the target is at
       least 999 per thousand on each fabric link.
     - ``workload``, ``ppm_plus``, ``ppm_minus``
     - Passes. The fabric output carries 999.5, 999.8 and 999.3 flits per thousand cycles.
   * - DR-8
     - Four instances on one virtual channel each need a quarter flit per cycle per queue, so
       32 credits cover at most 128 cycles. The plan's own stages took about 59 cycles before
       any PHY delay, and the loop was never checked.
     - medium
     - The transmit FIFO starts at its smallest safe level, and the specification sums the loop
       over both ports with 16 cycles of PHY and channel each way: 107 cycles.
     - ``workload``
     - Passes, with the partner's 16 cycles each way.
   * - DR-9
     - The bench gave lane 0 +200 ppm and lane 1 -200 ppm, which the lockstep read cannot
       follow, although the partner's lanes share one reference.
     - medium
     - One partner frequency per run for all eight lanes, each lane with its own phase.
     - ``ppm_plus``, ``ppm_minus``
     - Passes.
   * - DR-10
     - In shift mode the lane's core flops got ``scan_clk`` through the top's tree and its
       other flops through the lane's multiplexers, which made crossings inside the lane hold
       paths of -140 to -180 ps at FF.
     - medium
     - The lane's clock multiplexers take the scan clock from the lane's ``core_clk`` input, and
       chains get lockup latches where they change tree.
     - Flat timing in shift mode at FF, scan shift simulation
     - Passes. Flat shift timing of the release 1.1 layouts (run flat-9) leaves 47.2 ps of hold
       at SS and 13.9 ps at FF between a lane's trees (32.0 ps and 5.7 ps in release 1.0, run
       flat-7), and the scan shift simulation flushes every chain of the final netlists, through
       every lockup latch.
   * - DR-11
     - With the core reset held, a ring write was accepted, never acknowledged, and then
       performed in the first cycle after the reset ended.
     - medium
     - Each ring node synchronizes the core reset into ``ring_clk`` and answers status 2
       without an access while it is set or the handshake is busy.
     - ``reset_core``, ``lane_ring``
     - Passes.
   * - DR-12
     - The SRAM supply pins are horizontal M4 strips, and M6 is horizontal too, so a top grid on
       M6 and above never reached them, and the top's own M1 and M2 rails were not fed.
     - medium
     - The top has M1 and M2 rails and M5 straps over its logic and across the SRAM row, off the
       lane footprints, joined by M6 and M7.
     - Power grid and IR drop checks of the top
     - Passes. The grid check of the top's sign-off passes, and its static drop is 1.29% (9.0 mV) of
       the supply against 2% (run signoff-top-7, release 1.1, as in release 1.0), with M6 straps
       at half the M7 pitch.
   * - DR-13
     - The plan put the eight transmit CRC slices in the top, which then had about 21,000
       cells of fixed items against its 17,000, and the lane about 7,000 against its 20,000.
     - medium
     - Each lane computes the slice of its transmit word, the top combines them, and lane 7
       merges the CRC at the end of a delay line of equal length on every lane.
     - Trial synthesis, ``lane_basic``, ``lane_crc_lane``, ``workload``
     - The CRC runs pass. The lane is 11,289 cells after synthesis and the top 49,871, nearly
       three times its estimate for the reasons in the specification's sizes. The top's size
       stays a listed weakness: 85,994 standard cells in the final netlist of release 1.0 and
       62,933 in release 1.1 (run signoff-top-7).
   * - DR-14
     - At depth 24 the pointer wrapped over three Gray bits at once, and at depth 8 the FIFO
       absorbed no skew beyond its standing level.
     - medium
     - Pointers use a reflected Gray code with an offset, which wraps in one bit at every
       depth. The minimum depth is derived from start skew, channel skew and synchronizer
       overhead. Depth 16 is the minimum for 4 words of channel skew, and the chosen 24
       tolerates 13.
     - ``lane_skew``, lane FIFO assertions, trial synthesis
     - Passes. The FIFO assertions hold in every run at depth 24. In ``lane_skew`` the lane
       holds 16 words (``FIFO_DEPTH`` - 8) behind the partner at +200 ppm without loss, and
       overflows at 17.
   * - R2-1
     - Four queues are full with their heads in one bank when the fabric resumes. With a
       96-cycle credit loop the refilling writes hit the heads' bank four cycles in every 100,
       and with one read per cycle the output stays at 960 per thousand.
     - high
     - The scheduler may start two reads per cycle in two banks that are not being written,
       into an egress FIFO that feeds the fabric through conflict cycles. Each queue takes a
       bank offset when it starts from empty, so that queues filled together keep their heads in
       different banks and the second read can be used. Two read-ahead entries take flits out of
       the heads' bank before their credits, for heads that unequal service brought together.
     - ``bank_conflict``, ``bank_turn``, ``bank_meet``, ``stall_instance``
     - Passes. ``bank_conflict`` carries 999.5 flits per thousand cycles after the restart,
       ``bank_turn``, whose longer channels put the refilling writes in the heads' bank, at least
       999 in both settings, and ``bank_meet``, whose grants bring the heads into one bank, at
       least 999.02 in its four settings.
   * - R2-2
     - The reset synchronizer's output fell asynchronously into synchronous-reset flops. A ring
       node's request flop could miss the reset while its address and data flops were cleared,
       and the core side wrote 0 to register 0.
     - medium
     - Every reset synchronizer ends in two plain flops, so the reset is asserted and released
       on a clock edge.
     - ``reset_ring``, ``reset_core``, four-state check
     - Passes. No simulation can show the race itself. The four-state check finds no control
       output unknown after reset.
   * - R2-3
     - A flit with ack 0 is replayed after a lost NAK while the partner has moved on to ack
       600. In 10-bit arithmetic 0 looks newer, the partner frees flits still needed and then
       counts 641 outstanding and stops.
     - high
     - Replayed flits carry the current ack, nak and epoch fields, and an acknowledgement outside
       the outstanding range is ignored.
     - ``corrupt``, link protocol model
     - Passes. The model fails as expected with the rule undone.
   * - R2-4
     - The init reply of one port is lost. The other port cannot tell a repeated init flit from
       a second reset, so it either waits forever or discards flits it has just taken.
     - high
     - Init flits carry the sender's epoch and echo the partner's. A port repeats them until
       echoed, enters RUN only then, answers or ignores repeats, and takes only a new epoch or
       a missing echo as a reset.
     - ``init_loss``, link protocol model
     - Passes. The model fails as expected with the echo undone.
   * - DR-15
     - A request of a blocked instance arrives with sequence number 200. Dropped like a flit
       with a bad CRC, it makes 201 raise a NAK, and 200 is replayed and dropped without end.
       Taken in sequence but without its credit return, it costs queue 12 two credits a flit
       until the next link initialization. The plan's E3 row said only that a flit is good or
       dropped.
     - high as reported, wording only
     - The specification's receive pipeline now states at E3 that the link layer accepts a
       flit with a good CRC and the expected sequence number whatever the address check gives,
       and applies its sequence number, acknowledgement, NAK and credit return. The check
       decides only whether a request is queued. The RTL already worked this way.
     - ``block_traffic``, and the check in ``window_edges``, which includes a blocked request,
       that every dropped request's credit returns at once
     - Passes. With instance 4 blocked, the other three instances deliver 1,535 flits in 2,048
       cycles, as many as before the block, the fabric input stays at 1000.0 flits per
       thousand cycles, no flit is lost and the link never restarts.
   * - DR-16
     - The smallest spare that adds a term (OR2x2) takes about 26 ps at SS, and about 66 ps
       with a 60 um detour (10 fF), against 20.7 ps of slack on the top's worst path. The
       ``INSTANCE_BLOCK`` change of release 1.2 entered exactly that path, and at a 30 um reach
       the band above lanes 0 and 1 holds only about three clusters.
     - medium
     - Spare clusters lie within 15 um of every cell in the control band above lanes 0 and 1,
       and every cluster holds a NAND3 and a NOR3.
     - Spare check on the placed and final DEFs of both levels, with the worst coverage over
       the level and in the band above lanes 0 and 1
     - Passes. The worst cell of the control band lies 13.9 um from a cluster's centre, and of
       the whole top 29.3 um (flat-11). As measured, the 20.7 ps path of release 1.1 runs from a
       fabric input into the staging FIFO, and the address check's own worst setup at SS is
       +62.9 ps in release 1.1 and +78.7 ps in release 1.3 (queue write), so a detoured 66 ps
       spare stage would take most of that slack rather than more than all of it. The next
       change made in metal alone is the test of the reach.
   * - DR-17
     - As reported, a blocked instance is let through after a core reset, before firmware can
       write its bit again.
     - no fault
     - No change. The core reset also empties every window (base all ones, limit 0), so no
       request is queued until firmware writes the windows again. The reset value 0 keeps the
       interface of release 1.2.
     - ``block_reset_core``
     - Passes. A write during the reset is refused, the first access after it reads 0, and
       the first request after it, one of the formerly blocked instance 4, is queued once
       the windows are written.
   * - DR-18
     - A flag register on a gated leaf of ``core_clk`` misses drops. A single drop of instance 5
       registered at edge k reaches the flag logic at k+1, when a gated leaf has no edge, so the
       flag is never set while ``ADDR_DROPS`` counts 1. As reported, the case used the leaves of
       ``ADDR_DROPS`` and of the read data register, which release 1.3.1 does not gate. The gated
       leaves beside the register logic are those of the window words' clock gates (87 with their
       copies), which have an edge only at a write of their word.
     - high
     - The flags take ungated leaves of the ``core_clk`` tree. In the RTL they are clocked by the
       ungated core clock with the top's other registers. At release 1.4 each flag took the
       nearest ungated leaf, because the plan's one leaf, that of ``rx_addr_drop``, failed
       sign-off's clock slew limit with all eight flags on it, and the ECO stage traced each new
       clock pin to the root and failed on a clock gate.
     - The top bench's single isolated drops in run ``instances``, and at release 1.4 the ECO
       stage's clock trace (run record "Release 1.4 ECO", section "The layout step")
     - Closed. At release 1.4 (commit 56216ac) each flag's clock traced to ``core_clk`` through
       16 or 18 buffers and the clock multiplexer, with no clock gate (run eco-19 and the release
       run), and single drops with no ring access within 69 cycles set their bits in run
       ``instances`` of the patched bench (signoff-eco-6's bench check and ``make eco-bench``).
       The top bench now sends these drops itself. The clock trace applies to changes in metal
       alone and to release 1.4's ECO.
   * - DR-19
     - As reported, a rebuilt release 1.3.1 top that differs from the taped-out one in one master
       or place (after a tool change, or with another size chosen by the scan enable sizing step)
       passes the frozen check against the rebuild, while the new metal does not fit the wafers.
     - high as reported, already covered
     - No change of substance. ``make release-hashes`` already proves the rebuilt final DEF and
       views equal to release 1.3's by SHA-256, and the GDS streams differ only in their date
       records. Release 1.4's ECO stage refuses a start that fails that check.
     - At release 1.4, the ECO stage's start guard against the release 1.3 hashes, seen to stop
       on a start with one cell moved
     - Closed. At release 1.4 (commit 56216ac) ``make eco-start-selftest`` stopped the stage on a
       copy of the build with one fill cell moved by 54 database units, and the release run's
       ECO ran only after the guard found all ten files equal (run record "Release 1.4 ECO").
       The guard applies to changes in metal alone and to release 1.4's ECO. The top is now laid
       out from its RTL and starts from no released layout.
   * - DR-20
     - The eight scan enable pins and their wire join a ``scan_en`` branch whose buffers release
       1.3 sized on the flow's slews, which sign-off reads about twice as high. A branch at 60% of
       the limit in the flow reads 120% in sign-off and fails, and no driver can be resized.
     - medium
     - The slew difference between the flow's and sign-off's extraction is diagnosed first. At
       release 1.4 the ECO stage timed on parasitics that agreed with sign-off's, and a branch
       that gained the new pins was held by a spare BUFx4 or by its route. The flags are now
       flops of the RTL, so the flow builds and repairs the ``scan_en`` tree with their pins on
       it.
     - Run record "Scan enable slew, flow against sign-off", the top's sign-off electrical check,
       and at release 1.4 the ECO sign-off's
     - Closed. The record gives the cause (the router's timer propagates no slew through a tree
       held by case analysis). At release 1.4 (commit 56216ac) the ECO stage lifted the case
       analysis to read the tree's slews, its timing on sign-off's extraction agreed with
       sign-off within 3 ps of slack, and the ECO's sign-off electrical check passed
       (signoff-eco-6), with no repeater needed on the branches that gained the flags. A branch
       whose drivers cannot be resized is a case of changes in metal alone and of release 1.4's
       ECO.
   * - DR-21
     - The plan set a flag at the edge that registers the drop (D), while the logic sets it at
       D+1. A single drop at D and a clearing write at D+1 then leave the bit 0 by the words and 1
       by the logic. The existing runs meet a clear and a drop on one edge only by chance, so a
       mutant in which the clear wins survives.
     - medium
     - The interface and the specification give the flag edge as D+1, one edge before
       ``ADDR_DROPS`` counts, with the set winning over a clear on one edge. The bench sends single
       requests of one blocked instance at -2 to +2 cycles around the access edge of a clearing
       write, reads the register after each, and covers both on one edge.
     - The top bench's same-edge sequence with its cover point, and the ``[[fault]]`` in which
       the clear wins, in the top's sign-off configuration
     - Closed. Run ``instances`` of the top bench sends single requests of instance 4 at offsets
       -2 to +2 around the access edges of clearing writes and reads, checks each read against
       the interface, and counts in a cover point the edges on which a set and a clear meet. The
       top's sign-off configuration plants the fault in which the clear wins, with the three
       other faults of the flags, in the top's RTL, and each must fail that run. At release 1.4
       (commit 56216ac) the patched bench's cover point saw a set and a clear on one edge, and
       the fault failed the run (signoff-eco-6, faults 4 of 4). The reference model's self-test
       checks the rule at offsets -2 to +2 and fails when the clear wins.
   * - DR-22
     - Firmware reads 0x20 and writes 0x20. The write completes, but a ring reset loses the
       answer, instance 5 is dropped again, and the repeated write clears that drop unseen.
     - low
     - The interface says that firmware writes back exactly the bits that it has just read, and
       after a timed-out write reads the register again before writing.
     - The interface text, with no test in hardware
     - Written in the interface. The reference model's self-test shows a repeated write clearing
       the later drop, and a read again keeping it in view.
   * - DR-23
     - Queues 0 and 1 of instance 0 hold flits and get no fabric credit. Their heads are read
       ahead into both read-ahead entries in the cycles after they are queued, and an entry is
       freed only by its send or a flush, so no flit is read ahead for any other queue while
       they wait. Four other instances whose heads the fabric's grants bring into one bank are
       then back to the scheduler without read-ahead.
     - medium
     - None in this release. The mend, which frees an entry whose queue has waited long for a
       credit and keeps that queue from being read ahead again until a credit comes, needs about
       150 more cells, and the top's synthesized logic stands 19 cells under the size limit.
       The specification states the case.
     - No test; found by working the case through a cycle model of the scheduler
     - Open, listed in the README's weaknesses.
   * - DR-24
     - The read-ahead's plan claimed a flit on ``fab_tx`` five cycles after its start in every
       case, a read-ahead in every cycle in which port B carries no read on credit, and a queue
       served from an entry while its next flit is read ahead. Behind a full egress FIFO a flit
       takes up to seven cycles, the scheduler reads ahead only when port B cannot carry a read
       on credit, and a queue whose head waits in an entry offers no flit until its send.
     - low
     - The specification gives five cycles with the egress FIFO empty, the rule by which port B
       is known to be free, and the case that moves a head two banks: a read on credit in the
       cycle in which the flit behind the head is read ahead.
     - ``bank_meet``, ``bank_conflict``, ``bank_turn``, and the order checks of every top run
     - Closed in the specification's section "Egress to the fabric".

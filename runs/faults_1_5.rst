Release 1.5 faults
==================

A check of release 1.4 (commit 56216ac) at its ports found four faults of the design and one eased
target. Each fault below gives its rule, the test that now stands in the project's own benches,
the figure that test reads on release 1.4's design and on release 1.5's, and the cause mended in
the RTL. Release 1.4's design here is commit a441138, which holds release 1.4's RTL, model and
top bench with the drop flags' patches taken in, and nothing else. The figures of release 1.5
come from ``make bench-top`` and ``make bench-lane`` on commit 769c9a9, which merged the mends;
the sign-off command's bench checks of the recorded and the release runs repeat them (run record
"Release 1.5 run").

Staging FIFO against the fabric loop
------------------------------------

The interface promises that the staging FIFO covers a fabric loop of up to 8 cycles from a
``fab_rx_credit`` pulse to the flit that it pays for, at 999 flits per 1000 cycles with four
instances active. A flit presented in cycle m was written at edge m+1, read in cycle m+1, left the
FIFO's level at edge m+2, and its credit pulse went out in cycle m+3, so the 8 entries covered a
loop of 5 cycles only.

The new scenario ``fabric_turnaround`` (run ``ppm_plus``) holds every staging credit in the fabric
model for 6 and then 8 cycles before the flit that it pays for, and measures ``fab_rx`` over
2,048 cycles.

.. list-table::
   :header-rows: 1

   * - Fabric loop
     - Release 1.4
     - Release 1.5
   * - 6 cycles
     - 888.7 flits per 1000 cycles, FAIL
     - 1000.0
   * - 8 cycles
     - 727.5, FAIL
     - 999.5

Mend: ``STAGE_DEPTH`` is 11 (L + 3 for L = 8), with the staging pointers wrapping at the last entry
and the level and credit counters widened. The top bench's fabric model expects 11 staging credits.
The FIFO gains three rows of 441 flops behind their own clock gates.

Replay read sent outside RUN
----------------------------

In INIT no sequenced flit may be sent, and in DOWN only null flits with ``echo_valid`` 0.
``lnk_tx_link`` stamped a replay read two cycles after it was issued, from ``replay_pipe``, which
was cleared only at the edge after ``link_run`` fell, and ``send_replay`` was not qualified by
``link_run``. A replay read in flight when the link left RUN was therefore sent in the first cycle
out of RUN with that cycle's header fields.

The new scenario ``replay_exit`` (run ``recovery``) makes the partner hold its acknowledgement
until the port replays at 256 outstanding flits, and then takes the link out of RUN six times, 23
to 161 cycles into the replays: three partner restarts held in DOWN for 2, 21 and 40 cycles, and
three writes of 0 to ``LINK_CONTROL.link_enable``. The partner model checks every flit of the
bench, in every scenario, for an echo and for the epoch of the last init flit.

On release 1.4 all six exits sent a replayed flit outside RUN: three with the new epoch's
``init_id`` before any init flit and three with ``echo_valid`` 0. The check also fired once in
``reset_partner``, which replays while the partner is in reset. On release 1.5 none is sent, and
every run passes.

Mend: ``send_replay`` is qualified by ``link_run``, and ``send_init`` gives way to it. The other
paths that stamp a slot (new flits, credit returns, init answers) were already held to RUN. A
replay read issued in the last RUN cycle is still read from the buffer; its data is dropped and
its slot carries a null flit. A NAK due in the last RUN cycle can still leave on a null flit in
the next cycle or two, with ``echo_valid`` 0 or the new epoch, which the partner ignores; it is
counted in ``NAKS_SENT``. The top's sign-off configuration plants the old form as the fault
``replay_sent_outside_run``, which run ``recovery`` must catch.

Egress scheduler and refilled queues
------------------------------------

With four instances active ``fab_tx`` must carry 999 flits per 1000 cycles. Slot i of every queue
lay in bank i mod 4, and each queue offered only its head slot to the scheduler. Four queues
filled from empty therefore kept their heads in one or two banks, the refilling write took one of
them, and at most one read started per cycle. With the fabric granting one credit per cycle in
turn, the queue left holding a credit after a conflict always shared a bank with the queue given
the next credit, so the egress FIFO never gained a flit and each later conflict became an idle
cycle on ``fab_tx``.

The new scenario ``bank_turn`` (run ``instances``) fills four unused queues of four instances in
strict turn while the fabric grants nothing, with the partner's channel from the port 6 and then
5 cycles longer than the assumed 16, and measures ``fab_tx`` over the 2,048 cycles from the first
flit out while the fabric grants one credit per cycle in turn. ``bank_conflict`` passed on
release 1.4 because its 16-cycle channel kept the refilling writes out of the heads' bank and its
window started 200 cycles after the resume.

.. list-table::
   :header-rows: 1

   * - Setting
     - Release 1.4
     - Release 1.5
   * - Channel 6 cycles longer
     - 998.0 flits per 1000 cycles, FAIL
     - 999.5
   * - Channel 5 cycles longer
     - 991.7, FAIL
     - 999.5
   * - ``bank_conflict``
     - 1000.0
     - 999.5

Mend: each queue keeps a 2-bit bank offset, and slot i lies in bank (i + offset) mod 4 with its row
unchanged. The offset is set when the receive check announces a flit for an empty queue, to the
bank after the one that the last starting queue took, and an assertion checks that it changes only
while the queue is empty. Queues filled together then hold their heads in four banks, and after a
conflict the queue left with a credit is read beside the next one. The first conflict after a
resume still costs one cycle, which is why ``bank_conflict`` now reads 999.5.

In a harness outside the repository that drove the fault's input over 240 random settings (four
instances chosen among the eight, any virtual channel, 16 to 26 cycles of PHY each way, the
partner up to 200 ppm slow), the worst figure was 984.4 before the mend and 999.5 after over the
first 2,048 cycles, and 999.0 and 999.8 over the next 4,096. The mend leaves one case open: queues
whose heads come to share a bank through unequal service keep sharing it until one of them
empties. With the fabric skipping one queue for its first one to three grants, 1 of 30 settings
of that harness fell to 998.5.

Receive-side assertions at power-up
-----------------------------------

A lane whose ``rx_fclk`` is stopped stays in reset until the clock runs, and the design's
assertions must hold on every input that the documents allow. Stages 3 and 4 of the receive reset
synchronizer are plain flops flushed only by their own clock, so with ``rx_fclk`` stopped from
power-up ``rx_rst_n`` could read 1 before the receive domain was ever reset, and the core-side
FIFO reset kept its power-up value until both domains reported reset. The checks in
``lnk_async_fifo`` and ``lnk_lane_rx`` read a reset input of 1 as reset having acted, and compared
with the power-up state through ``$past`` and ``$rose``. A four-state start hid this.

The new lane run ``lane_late_rx_clock`` powers up from random two-state values (seed 55) with
``rx_fclk`` stopped, releases the ring reset and then the core reset, and starts ``rx_fclk`` 300
core cycles later. On release 1.4 it failed at 98 ns, ``read_level_check`` in ``lnk_async_fifo``
firing on every core edge while the clock was stopped, and ``write_gray_check``,
``write_level_check``, ``lock_on_marker_check`` and ``first_after_lock_check`` firing at the first
``rx_fclk`` edges; over seeds 1 to 30, 20 failed. On release 1.5 it passes, as do seeds 1 to 200
and the all-ones start.

Mend: each check of the two units now holds only after its domain has been reset and has run one
edge since, and the two level checks only after both domains have. The same cause was found in
43 checks of nine top units when the whole top powered up from random values with both resets
held (in a harness outside the repository: 0 of 100 random starts passed before, 100 of 100
after), and those checks now wait until their unit has seen reset on two edges in a row. No
committed run starts the top from random values with its assertions on, since the top bench
switches them on after reset. The logic
is unchanged: synthesis of the lane gives the same netlist, byte for byte, and the top's netlist
is the same with and without the change. The flags that hold the checks off feed nothing else.

Eased target: the fabric's clock reference
------------------------------------------

The clock plan puts the top's own flops and SRAM clock pins at 450 to 590 ps of ``core_clk``
insertion at SS, matching the fabric's neighbors, and the fabric budgets count from the mean
arrival at the port's registers. Release 1.4's tree reached its sinks by 400.4 ps at the latest
(64.1 ps of skew), so its budgets counted from a clock some 190 to 240 ps ahead of a neighbor's.
Release 1.5 puts a chain of delay cells between the ``core_clk`` pin and its multiplexer, sized
when the tree is built against the latest arrival at the top's flops and SRAM clock pins (target
560 ps by the placement estimate), so that every ``core_clk`` sink moves by the same amount. The
per-lane sheet now fails a top flop or SRAM pin outside 450 to 590 ps at SS. The figures are in
the run record "Release 1.5 run".

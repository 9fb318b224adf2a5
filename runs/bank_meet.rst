Queue heads brought into one bank
=================================

The specification's "Throughput" asks for 999 flits per 1000 core cycles on each fabric link with
four instances active, over the 2,048 cycles after the fabric resumes, for any order of the
fabric's grants. Release 1.5 keeps the heads of queues that start together in different banks. A
grant order that serves them unequally brings the heads into one bank, and round-robin service
then keeps them there until a queue empties. This record gives the test that shows it, what was
tried against it in release 1.6, and why the scheduler is still release 1.5's.

Test
----

The top bench's run ``bank_meet`` (scenario of the same name, commit 91f549e) fills one queue of
each of four instances with 32 flits in strict turn while the fabric grants nothing. The fabric
then grants A, A, A, B, B, C and from then on A, B, C and D in turn, so that after those six reads
the four heads lie in one bank. The partner refills the queues as their credits return. Each
setting measures ``fab_tx`` over the 2,048 cycles from the first flit out.
``./build/bench_top/obj_dir/lnk_top_tb +test=bank_meet +period_ns=0.8888`` after ``make
bench-top-build`` runs it alone in about 5 s.

.. list-table:: Release 1.5's design (commit 91f549e)
   :header-rows: 1

   * - Setting (refill order, extra channel cycles from the port, partner ppm)
     - Flits per 1000 cycles
     - Idle cycles
   * - ``turn_extra_6_slow_200``
     - 999.51
     - 1
   * - ``most_extra_5_fast_120``
     - 992.68, FAIL
     - 15
   * - ``most_extra_7_slow_200``
     - 998.54, FAIL
     - 3
   * - ``most_extra_6_slow_150``
     - 997.07, FAIL
     - 6

In a sweep of 128 random settings outside the committed bench (extra channel cycles 0 to 10,
-200 to +200 ppm, either refill order) 29 settings fell below 999, at 988.77 to 998.54, all of them
with the partner refilling the queue that holds the most credits. Every lost read cycle had a
credited head blocked by the write to its bank.

Cause
-----

With the four heads in bank X and one grant per cycle in turn, bank X must serve one read in each
cycle of a four-cycle round. When the partner refills to the queue with the most credits, the four
queues hold equal counts, so their tails lie in one bank too. A refilling write lands in the bank
of the slot that was read one credit loop earlier, and for some loop lengths that is again bank X
in the same round. Bank X then has up to four reads and four writes to serve in four cycles.

Neither side can give way in this design:

- A write cannot wait. The requirements allow 6 core cycles from the lanes' core-side ports to the
  SRAM write, and the receive path uses all six, so the specification's rule "Writes always win a
  bank" follows from the requirement and not from a choice of the scheduler.
- A read cannot start before its fabric credit, because the egress FIFO never waits and holds a
  flit only on its way out. Each read lost to a write is an idle cycle on ``fab_tx`` unless a
  second read in another bank catches up, and with every credited head in one bank there is none.

Release 1.5's bank offsets act only when a queue starts from empty, so they cannot separate heads
that unequal service brought together.

What was tried
--------------

A cycle model of the scheduler (outside the repository) reproduced the 1.5 figures: no idle cycle
beyond the first with the heads apart, and up to four with them brought together. In that model
the misses went away only with storage: either writes that wait for a bank (four flits deep for
four queues, ruled out by the 6-cycle receive latency) or reads made before their credits.
Placements that rotate each queue's banks differently from group to group made the model worse,
because they bring heads together as often as they part them.

Reads ahead of the credit were then built into the RTL on a scratch copy (not committed): four
look-ahead entries beside the egress FIFO, filled through port B from banks that no credited head
and no write needed, released by the queue's next credit and sent when the FIFO had no flit. The
bench ordered every flit correctly once a released flit waited for the FIFO, but the rate fell:

.. list-table:: Look-ahead trials, ``bank_meet`` flits per 1000 cycles
   :header-rows: 1

   * - Trial
     - ``turn_extra_6``
     - ``most_extra_5``
     - ``most_extra_7``
     - ``most_extra_6``
   * - one look-ahead flit per queue
     - 993.65
     - 992.68
     - 990.72
     - 992.68
   * - two per queue, one of them released
     - 994.14
     - 992.19
     - 993.16
     - 991.21

A trace of the first trial showed the cause: a released look-ahead flit reaches ``fab_tx`` two
cycles after its credit, a credited read six cycles after, so every change from one path to the
other leaves a gap of up to four cycles. Giving both paths the same latency holds each look-ahead
flit four cycles longer, and with the queues of four instances in turn that needs about two
entries per queue, eight in all, each of 512 bits, with a second fill port. The top's synthesized
netlist holds 49,635 logic cells against the sign-off size limit of 51,000 (1.5 times the planned
34,000), and eight such entries with their multiplexers come to about 6,000 cells. Synthesis
trials on a scratch branch (not merged) stored the complement of wide registers, so that the kit's
QN-only flops need no output inverters: the queue memory's SRAM input register, the receive
check's queue flit register, the egress entries, the fabric output register and the transmit
words together cut the top from 49,635 to 46,846 logic cells. That leaves about 4,000 cells, short
of the eight entries, and the trials also showed the egress entries' multiplexer mapping to one or
two cells a bit as unrelated code changes, a swing of about 2,000 cells. The redesign was
therefore not started in this release.

Status
------

The scheduler and the top's netlist are release 1.5's. ``bank_meet`` stays in the bench and fails
in three of its four settings; the miss stands in ``signoff/pending``. Because the sign-off
command's gate-level, coverage and mutant checks need every run to pass, they stand there too, and
their last measured figures are release 1.5's. The specification's section
"Egress to the fabric" states what the scheduler guarantees and what it does not.

Queue heads brought into one bank
=================================

The specification's "Throughput" asks for 999 flits per 1000 core cycles on each fabric link with
four instances active, over the 2,048 cycles after the fabric resumes, for any order of the
fabric's grants. Release 1.5 kept the heads of queues that start together in different banks. A
grant order that serves them unequally brought the heads into one bank, and round-robin service
kept them there until a queue emptied. This record gives the test that shows it, the cause, and
the read-ahead entries that mend it.

Test
----

The top bench's run ``bank_meet`` (scenario of the same name, commit 91f549e) fills one queue of
each of four instances with 32 flits in strict turn while the fabric grants nothing. The fabric
then grants A, A, A, B, B, C and from then on A, B, C and D in turn, so that after those six reads
the four heads lie in one bank. The partner refills the queues as their credits return. Each
setting measures ``fab_tx`` over the 2,048 cycles from the first flit out.
``./build/bench_top/obj_dir/lnk_top_tb +test=bank_meet +period_ns=0.8888`` after ``make
bench-top-build`` runs it alone in about 5 s.

Cause
-----

With the four heads in bank X and one grant per cycle in turn, bank X must serve one read in each
cycle of a four-cycle round. When the partner refills to the queue with the most credits, the four
queues hold equal counts, so their tails lie in one bank too. A refilling write lands in the bank
of the slot that was read one credit loop earlier, and for some loop lengths that is again bank X
in the same round. Bank X then has up to four reads and four writes to serve in four cycles, and
a read lost to a write idles ``fab_tx`` because no credited head lies in another bank.

A write cannot wait, because the requirements allow 6 core cycles from the lanes' core-side ports
to the SRAM write and the receive path uses all six. The reads therefore have to leave bank X
before their credits come.

Mend
----

Two read-ahead entries of 512 bits stand beside the egress FIFO (specification, "Egress to the
fabric"). A queue with no fabric credit offers its head, a queue with a credit offers the flit
behind its head, and in a cycle in which port B carries no read on credit the scheduler reads one
offered flit into a free entry, from the first bank after the one read last that is neither
written nor holds a credited head. A queue whose head waits in an entry is served on its credit
without a bank: the entry's flit goes through port A into the egress FIFO. A queue read on
credit while the flit behind its head is read ahead moves two banks at once, which parts heads
that unequal service brought together.

Two details decided the rate. A send first took the credit in the cycle that it arrived, one
cycle before a read on credit can; the mix of the two latencies left gaps, and 3 of 128 random
settings read 998.54. Sends now wait for the registered credit, as reads do, and every flit
reaches ``fab_tx`` five cycles after the cycle that starts it. The egress FIFO went from four
entries to three, which the bench showed to give the same rates, so that the top's logic stays
within the size limit.

Results
-------

.. list-table:: ``bank_meet``, flits per 1000 cycles
   :header-rows: 1

   * - Setting (refill order, extra channel cycles from the port, partner ppm)
     - Release 1.5's scheduler (commit 91f549e)
     - Read-ahead entries (commit of this record)
   * - ``turn_extra_6_slow_200``
     - 999.51
     - 999.51
   * - ``most_extra_5_fast_120``
     - 992.68, FAIL
     - 999.02
   * - ``most_extra_7_slow_200``
     - 998.54, FAIL
     - 999.02
   * - ``most_extra_6_slow_150``
     - 997.07, FAIL
     - 999.02

A sweep outside the committed bench (the same run with its four settings taken from plusargs:
extra channel cycles 0 to 10, -200 to +200 ppm, either refill order, 32 runs of four settings
for each of five seeds) read at least 999.02 in all 640 settings on the final RTL. On release
1.5's scheduler the same kind of sweep had read 988.77 to 998.54 in 29 of 128 settings. The
sweep is not part of the bench, because the sign-off command holds the top's runs under 40 s.

Layout
------

The read-ahead entries' selection first ran from the read pointers through the bank choice to
the read command, 94 ps short of the period after placement. The offers and their banks are now
registered from both outcomes of the pick, as the read candidates are, each bank picks its own
read-ahead flit, and the early candidate flag selects a bank's command row, so that the late
read-ahead choice drives only the enables. Placement then closed at +4.1 ps, as release 1.6's
did. Global routing left one M6 cell over the SRAM row of column 1 one track over its capacity,
where the read data of banks 0 and 1 crosses to the read multiplexers of banks 2 and 3, which
now also take the read-ahead entries. A smaller M6 reserve left that cell at 8 tracks, and a
placement density of 0.55 instead of 0.60 spreads the channels' cells so that global routing has
no overflow (top-route-15). The routed repair then met every flop path, but sign-off's extraction
read six pins over their slew limit that the flow read at 49 to 154 ps: two BUFx2 of the ring
reset tree, three scan enable loads and lane 3's ``scan_en`` pin. The ECO stage now sizes the
reset trees' buffers with the scan enable tree's, at thresholds taken from those ratios
(top-route-16). The figures of the final layout are in the release record.

.. list-table:: Top layout trials
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - top-route-10
     - first read-ahead entries
     - -151.6 ps after global routing, read pointer to read command
   * - top-route-11
     - one ranked search for the read-ahead flit
     - -44.6 ps after placement, overflow 1
   * - top-route-12
     - registered offers, three egress entries
     - -17.0 ps after the routed repair, read command
   * - top-route-13, 14
     - a read-ahead pick per bank, early row select; then M6 reserve 5%
     - +4.1 ps after placement, overflow 1 in both
   * - top-route-15
     - placement density 0.55
     - no overflow, every flop path met, six slew misses in sign-off
   * - top-route-16
     - reset trees sized in the routed repair
     - sign-off's electrical and slack checks pass

What was not done
-----------------

The rate is measured by the bench and the sweep, not proved: no model check covers the
scheduler with the read-ahead entries.

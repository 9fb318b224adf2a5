Top closure: lane output budget, balanced clocks and the PHY in shift
=====================================================================

The top's third whole sign-off run (``signoff-top-3``) missed setup at SS by 24.9 ps on ten
ends, and the flat timing run ``flat-3`` missed four figures of the specification's targets. This
record covers the runs that closed them. Every layout run is ``make backend-lnk_lane`` or
``make backend-lnk_top`` with eight threads; the flat runs are ``make flat-timing`` on the
flow's final netlists and extraction (``6_final.v``, ``6_final.spef``) of both levels, at both
corners from the same extraction, since the sign-off command's SS and FF parasitics are the same
file too.

Causes and fixes
----------------

Setup into the lockstep read. The decision of the lockstep read reads every lane's ``rx_first``
and ``rx_count`` in the cycle in which its take registers capture, and those registers send their
own outputs back across the die to the lanes' ``rx_take``. ``signoff-top-3`` had lane 7's
``rx_first`` leave the lane 478 ps after the lane's clock edge: 156 ps of tree, 169 ps of
``SDFHx1`` clock-to-output into 10.9 fF, an ``INVx1`` and a port buffer that placement had made
an ``HB1xp67`` delay cell. The lane's constraints allowed this, because they gave the outside only
350 ps of the period. They now give 550 ps to every core-side output, so the lane keeps its port
flops beside their pins and sizes the path: ``rx_first`` leaves after 344 ps (run
``lane-route-6``). The scan outputs keep 350 ps, because only shift times them.

The useful skew on the lockstep read's registers (a clock buffer and a delay cell ahead of each
late register, added on the routed database) is no longer needed, and it was the whole cause of
the ``core_clk`` skew miss (113.8 ps). The script and its settings are removed, so every register
of the tree is balanced again.

Forwarded clock insertion. The buffer in the PHY strip on each ``rx_fclk`` pin added 33 ps and
took the insertion to 251.3 ps. The clock pins (``rx_fclk`` and ``tx_clk``) now take a ``BUFx4``
of the fastest threshold, and the data pins keep the regular one. The clock then reaches the
capture flops about 13 ps sooner against its data, which adds hold margin; setup at the capture
flops keeps about 200 ps.

Shift hold at the lanes' capture flops. The top's shift constraints timed ``rx_data`` against the
lanes' ``rx_fclk`` pins with the functional 80 ps minimum, while in shift the capture flops take
``scan_clk`` through the top's and the lane's trees, some 900 ps later at SS. The lane's own shift
constraints already timed ``rx_data`` against the mean ``scan_clk`` arrival. The specification now
states that in shift the PHY changes its receive data only on ``scan_clk``, from registers clocked
with this port's, and the top's shift constraints time ``rx_data`` against the mean ``scan_clk``
arrival with the budgets of the other shift inputs. With a minimum of 0 ps the capture flops,
which sit late in the tree, missed hold by up to 14.9 ps at FF (``flat-4``); the constraints
ask the PHY for 50 ps past the mean arrival, which its own clock-to-output gives. No exception
was added.

Two faults came up on the way. The lane's partial sign-off of ``lane-route-6`` failed slew on 24
pins (0.3875 ns against 0.32 ns): setup repair after the clock tree had sized a scan enable buffer
driving 12 loads down to an ``HB1xp67``, since no mode times the scan enable tree and its slack
looks unlimited. Repair now sizes no cell down (``-skip_size_down`` at every setup and hold
repair). And the flow's extraction took the cuts
as resistance-free, while the sign-off extraction sets each cut layer to the kit's RC settings:
the flow's final timing and the abstract views were optimistic against sign-off on long wires.
The final stages now set the same cut resistances before they extract.

Results
-------

============================================  ======================  ======================
Figure                                        Before                  After
============================================  ======================  ======================
Top setup at SS, sign-off extraction          -24.9 ps (signoff-top-3)  +11.8 ps (top-part-9)
Top hold at FF, both modes                    +11.4 ps (signoff-top-3)  +7.3 ps (top-part-9)
Lane ``rx_first`` after the lane's clock edge  478.1 ps (lane of signoff-lane-4)  343.9 ps (lane-route-6)
Lane setup at SS, sign-off extraction         +16.6 ps (signoff-lane-4)  +15.2 ps (lane-part-7)
``core_clk`` insertion, SS                    451.9 ps (flat-3)       378.9 ps (flat-5)
``core_clk`` skew over both levels, SS        113.8 ps (flat-3)       53.0 ps (flat-5)
``rx_fclk`` insertion, SS                     251.3 ps (flat-3)       238.3 ps (flat-5)
Shift hold at the lanes' capture flops, SS    -785.5 ps (flat-3)      +31.9 ps (flat-5)
Shift hold at the lanes' capture flops, FF    -430.8 ps (flat-3)      +8.4 ps (flat-5)
Per-lane sheet                                28 misses (flat-3)      PASS (flat-5)
============================================  ======================  ======================

``flat-3`` read the sign-off command's extraction, and ``flat-4`` and ``flat-5`` the flow's, which
since ``lane-route-7`` and ``top-route-9`` uses the same cut resistances. The partial sign-off
runs ``lane-part-7`` and ``top-part-9`` ran ``--only parasitics,slack,clocks,electrical,sdc,
constrained,exceptions`` on the layouts of ``lane-route-7`` and ``top-route-9``. Lines from them:

.. code-block:: text

   lnk_lane  PASS  electrical   13 of 13 items passed
   lnk_lane  PASS  slack        39 of 39 items passed
   lnk_lane  figures: setup_slack_ns=0.01521 hold_slack_ns=0.005077
   lnk_top   PASS  electrical   13 of 13 items passed
   lnk_top   FAIL  slack        42 of 43 items passed
             fail pending/setup/func/SS: nothing fails under the pending row lnk_top:slack:setup/func/SS: remove the row

The worst setup ends of the top at SS in ``top-part-9`` are two lockup latches at 0.0 ps, which
borrow time from their clock's low phase, and then the fabric inputs into the staging FIFO at
+11.8 ps (``fab_rx_flit[217]`` to ``u_tx_stage.g_entry[5].stored[178]``). The lockstep read is no
longer among the worst hundred ends.

Not checked in these runs: the clock, constraint and exception audits of ``top-part-9`` were
still running when the next layout started, and DRC, LVS, IR drop and the function checks of the
new layouts ran only in the whole sign-off runs that follow this record.

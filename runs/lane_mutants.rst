Lane mutants: reset release and ring access edge
================================================

The last whole lane sign-off, run ``signoff-lane-4``, left the same two mutants alive as run
``mut-lane-2``. Both are in logic that the bench reached but did not judge:

.. code-block:: text

   12,all,survived,,"rtl/lnk_lane_reset.sv:54: '!request' stuck at 1, in the logic of u_reset.state_next"
   16,all,survived,,"rtl/lnk_ring_node.sv:167: '!core_pending' stuck at 1, in the logic of u_ring_node.reg_req"

Both changes show at the ports, but only as an event one or two core cycles early or late, and
the interface document did not fix those cycles. The Kuldiga-LNK interface now gives them, in the
rows "Release after a soft reset" and "Counted take" of the lane core-side timing table and in
the access edge paragraph under Register ring. The tests below check those rules. The RTL is
unchanged.

Mutant 12, lane reset state
---------------------------

With the mutation, a held soft reset moves the reset state between ``LANE_ENTER`` and
``LANE_LEAVE`` on every edge once both lane domains have reported, so ``domain_reset`` is released
for one core cycle in two. The reset synchronizers of ``rx_fclk`` and ``tx_clk`` need three of
their own edges with the reset released before their output rises, and one core cycle holds at
most two, so ``rx_rst_n`` and ``tx_rst_n`` stay low for the whole hold. The difference shows when
the clearing write arrives. If the state was ``LANE_ENTER`` in the cycle before the access edge c,
the mutant is already in ``LANE_LEAVE`` at c and releases the domains one edge early. The lane
then writes its first transmit entry from cycle c+5, where the rule gives c+6 to c+8. This
happens for about half of the clearing writes, depending on the length of the hold.

The bench checks the cycle of the first entry on ``tx_data`` after every soft reset. The run
``lane_reset`` adds six soft resets that are cleared straight after they are set, held 0 to 5
ring cycles, so that the clearing writes meet both states.

Mutant 16, repeated ring request
--------------------------------

With the mutation, ``reg_req`` is asserted at three edges in a row, and the register block makes
the access at the access edge and again at the next two. The acknowledge is unchanged, so the
ring sees nothing. A write of ``LANE_CONTROL`` repeats the same value. A read returns the
register two edges late, and a counter clear also drops the events counted at the two later
edges.

The run ``lane_enable`` now lets a take find the disabled lane empty in every cycle, reads
``RX_UNDERFLOWS`` three times, clears it once, and compares each value with the takes sampled up
to the fourth and fifth core edge after the frame's last word.

Results
-------

Each mutant was applied to a copy of the RTL, and the bench with the new checks was run against
that copy. Lines from those runs:

.. code-block:: text

   lane_reset seed 5            FAIL    1.2 s
       ERROR tx: first entry after the soft reset held 0 ring cycles from core edge 4390, expected 4391 to 4394
       ERROR tx: first entry after the soft reset held 3 ring cycles from core edge 4896, expected 4897 to 4900
       ERROR tx: first entry after the soft reset held 4 ring cycles from core edge 5076, expected 5077 to 5080
       ERROR tx: first entry after the soft reset held 5 ring cycles from core edge 5262, expected 5263 to 5266
   lane_scan seed 11            FAIL    0.3 s
       ERROR tx: first entry after the soft reset from core edge 2197, expected 2198 to 2201
   lane_enable seed 7           FAIL    0.7 s
       ERROR reg: RX_UNDERFLOWS read 41 among takes, expected 39 to 40
       ERROR reg: RX_UNDERFLOWS 71 after a clear among takes, expected 72 to 73

The unmutated RTL reads 39 and 73 in the same run, the values at the fourth core edge. With the
six short resets, ``lane_reset`` caught mutant 12 at every seed from 20 to 59, and ``lane_enable``
caught mutant 16 at every seed from 20 to 44. The unmutated RTL passed ``lane_reset``,
``lane_enable``, ``lane_scan`` and ``lane_ring`` at seeds 20 to 44, and ``lane_reset`` at seeds 45
to 59.

Run ``mut-lane-3`` (``signoff run signoff/lnk_lane.toml --only design,bench,mutants``):

.. code-block:: text

   PASS  design       14 of 14 items passed, 21 s
   PASS  bench        17 of 17 items passed, 59 s
   PASS  mutants      2 of 2 items passed, 139 s
   12,all,caught,"test=lane_scan,seed=11","rtl/lnk_lane_reset.sv:54: '!request' stuck at 1, in the logic of u_reset.state_next"
   16,all,caught,"test=lane_enable,seed=7","rtl/lnk_ring_node.sv:167: '!core_pending' stuck at 1, in the logic of u_ring_node.reg_req"

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - signoff-lane-4
     - 28 of 30 (1 proved equivalent)
     - 20 of 20 (2 proved equivalent)
     - 12, 16
   * - mut-lane-3
     - 30 of 30 (1 proved equivalent)
     - 20 of 20 (2 proved equivalent)
     - none

A second run with ``--only mutants`` gave the same verdicts. The eleven lane runs took 10.9 s
together before the change and 9.2 s after it, on a machine shared with other jobs.

Not checked
-----------

The simulator resolves every synchronizer on the first edge, so the later cycles that the rules
allow for a late synchronizer never occur in the bench, and the bench accepts them without having
seen them. Gate-level runs, coverage and the rest of the sign-off were not run with these tests.

Top bench in seven runs
=======================

Release 1.3's top bench ran each of its eighteen scenarios as a run of its own, each with its own
reset and bring-up. The sign-off command's design check allows a bench twelve runs at most, and
the command's help asks that all runs together take under 40 seconds, because gate-level
simulation and mutants repeat them many times. The release 1.3 run (signoff-top-10) failed the
design check on ``bench/runs: 18 runs (at most 12)``, and its bench took 42.3 s in all. Release
1.3.1 keeps every scenario and every check of release 1.3's bench and runs them in seven runs on
release 1.3's unchanged RTL and layouts. The specification's section "Verification" gives every
scenario with its run, its start state and its checks.

Grouping
--------

A scenario needs a fresh reset where its stimulus or checks begin at the reset itself, and it
then starts its run. The other eleven start on the running link that the scenario before them
leaves, with the traffic drained, every flit delivered and every credit home, so that they share
that run's bring-up (about 2,300 core cycles, most of it the wait for the first marker).

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Run
     - Scenarios, in order
     - Why the first needs the reset
   * - ``workload``
     - ``workload``
     - A run of its own, whose activity gives the power figures
   * - ``ppm_plus``
     - ``ppm_plus``
     - The partner's clock offset and lane skew hold from power-up
   * - ``ppm_minus``
     - ``ppm_minus``
     - As ``ppm_plus``
   * - ``resets``
     - ``reset_partner``, ``reset_ring``, ``reset_core``
     - The transmit clock bursts fall before the port's first marker
   * - ``recovery``
     - ``init_loss``, ``corrupt``, ``reset_lane``
     - The first init flits of the bring-up are lost
   * - ``window_edges``
     - ``window_edges``
     - The window words that keep their reset values are not written
   * - ``instances``
     - ``bank_conflict``, ``stall_instance``, ``block_traffic``, ``block_edge``,
       ``block_window``, ``block_reset_ring``, ``block_reset_core``, ``block_readback``
     - The queue heads stand at slot 0 and the fabric holds its credits from the bring-up

Before a scenario on a running link the bench forgets the scoreboard's leftovers, which the drain
of the scenario before has already counted, and the event counts. It writes the port counters that
the scenario checks for an exact or a nonzero count (``CRC_ERRORS``, ``REPLAYS``, ``NAKS_SENT``
and the marker errors of lanes 4 to 7 before ``corrupt``, ``ADDR_DROPS`` before every block
scenario). These writes run during the scenario's own warm-up, which counts from the start of
its traffic. Where the scenario before left an ``INSTANCE_BLOCK`` bit set, the bench clears the
register before the traffic starts. Other counters that a scenario expects at zero are not
cleared, so that check covers the whole run up to it. Each
scenario prints a line as it starts and one with its own result, has its own watchdog of 45,000
core cycles, and the run ends with BENCH FAIL if any scenario failed. A run also accepts one
scenario's name and runs it alone from reset, as release 1.3 did.

From run ``instances`` as the sign-off command's bench check ran it:

.. code-block:: text

   bench: run instances, scenarios bank_conflict, stall_instance, block_traffic, block_edge, block_window, block_reset_ring, block_reset_core, block_readback
   bench: scenario bank_conflict starts          from reset, cycle 0
   bench: scenario bank_conflict PASS, 0 errors, cycles 0 to 5363
   bench: scenario stall_instance starts on the running link, cycle 5363
   ...
   bench: scenario block_readback PASS, 0 errors, cycles 36636 to 42037
   BENCH PASS

Changes inside scenarios
------------------------

No scenario's traffic was shortened. Four scenarios changed where a running link showed that their
bench code assumed a fresh one, two gained a check, and one check was rearranged:

* ``reset_lane`` times its soft reset releases through the ring. A frame starts only at a
  ``ring_clk`` edge, 5.6 core cycles apart, and release 1.3 stepped on core edges, so the release
  landed wherever the ring phase put it: 171 cycles after a marker in release 1.3, 168 in the
  first shared run, where the recovery time has its step between 168 (2,242 cycles) and 171. Both
  writes are now posted just after a ring edge and the release is chosen on ring edges, so it
  lands 0 to 6 cycles after the intended phase, and the check allows that window (it allowed 0
  to 4). In run ``recovery`` the worst release lands at 174 cycles, and the recovery is 4,057
  cycles against release 1.3's 4,060 at 171, both within the specification's 5,120.
* ``block_readback`` checked that ``QUEUE_LOST`` reads 0 beside ``INSTANCE_BLOCK``. After
  ``block_reset_core`` it holds that reset's count (3), so the bench now reads it at the start
  and checks that the writes leave that value, which also shows that they do not clear it.
* ``block_edge`` follows ``block_traffic``, which leaves instance 4 blocked. The bench now clears
  ``INSTANCE_BLOCK`` before any request of the next scenario is built.
* ``block_window`` waits for its ``ADDR_DROPS`` clear before its first request.
* ``reset_ring`` and ``block_reset_ring`` now fail if the frame in flight at the ring reset is not
  lost (it returned status 4, a time-out, in every run before the check was added).
* ``corrupt`` read each lane's ``LANE_CONTROL`` before the write that clears the lane's marker
  errors, so that write was not seen to leave it alone. The read now comes both before and after
  the write. Moved after the write alone, it let mutant 107 survive the first recorded run
  (signoff-top-11): lane 4's ring node with ``frame_done`` inverted for ``request_addr`` keeps the
  address of the frame before whenever bits 1:0 of both data words are nonzero, and the frame
  before the write then read the marker errors, the register that the write meant. With the read
  before the write, the write lands on ``LANE_CONTROL`` and the read after it fails
  (``lane 4 control after the write: hop 5 register 000 reads 00000003, expected 00000001``).

The link recovery after the core resets of ``reset_core`` and ``block_reset_core`` waits until
the partner has missed four markers of the old schedule, so its length depends on where in the
marker period the reset falls (``block_reset_core`` took 9,147 cycles in one shared order and
11,195 in the final one).

Before and after
----------------

Core cycles of each scenario, from ``make bench-top`` (release 1.3: each scenario a run of its
own; release 1.3.1: from its start line to its result line):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Scenario
     - Release 1.3
     - Release 1.3.1
     - Run
   * - ``workload``
     - 10,381
     - 10,381
     - ``workload``
   * - ``ppm_plus``
     - 12,086
     - 12,086
     - ``ppm_plus``
   * - ``ppm_minus``
     - 12,086
     - 12,086
     - ``ppm_minus``
   * - ``reset_partner``
     - 16,018
     - 16,018
     - ``resets``
   * - ``reset_ring``
     - 6,205
     - 3,899
     - ``resets``
   * - ``reset_core``
     - 13,954
     - 11,645
     - ``resets``
   * - ``init_loss``
     - 6,466
     - 6,466
     - ``recovery``
   * - ``corrupt``
     - 10,978
     - 10,874
     - ``recovery``
   * - ``reset_lane``
     - 17,001
     - 16,048
     - ``recovery``
   * - ``window_edges``
     - 19,349
     - 19,349
     - ``window_edges``
   * - ``bank_conflict``
     - 5,363
     - 5,363
     - ``instances``
   * - ``stall_instance``
     - 5,136
     - 2,803
     - ``instances``
   * - ``block_traffic``
     - 8,593
     - 6,260
     - ``instances``
   * - ``block_edge``
     - 5,740
     - 3,724
     - ``instances``
   * - ``block_window``
     - 4,604
     - 2,577
     - ``instances``
   * - ``block_reset_ring``
     - 7,046
     - 4,714
     - ``instances``
   * - ``block_reset_core``
     - 13,526
     - 11,195
     - ``instances``
   * - ``block_readback``
     - 7,316
     - 5,401
     - ``instances``
   * - All
     - 181,848 in 18 runs
     - 160,889 in 7 runs
     -

The sign-off command's bench check gives the runs' simulation time as their sum, with the runs
side by side:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Run
     - Runs
     - Simulation time
   * - signoff-top-10 (release 1.3)
     - 18
     - 42.3 s, with the note that over 40 s slows gate-level simulation and mutants
   * - ``--only bench``, release 1.3's bench, machine otherwise idle
     - 18
     - 45 s, the same note
   * - ``--only bench``, commit cda805a, machine otherwise idle
     - 7
     - 40.5 s (just after a 6.7 GB copy had ended), 28.3 s
   * - signoff-top-11, commit cda805a, with the other checks beside it
     - 7
     - 28.3 s
   * - signoff-top-12, commit 22a6996, with the other checks beside it
     - 7
     - 29.7 s
   * - signoff-top-13, commit ff9a75f (release run), with the other checks beside it
     - 7
     - 32.6 s
   * - ``--only bench``, commit ff9a75f, machine otherwise idle, three runs after the release run
     - 7
     - 34.6 s, 27.9 s, 28.8 s

No measurement of the final bench reached 40 s, and none printed the note. Single measurements
on this machine vary by up to a fifth between repeats, so the margin is that of the median, about
29 s. The bench's cycles fell by an eighth, and its time by about a third, because seven runs side
by side slow each other less than eighteen did.

A fault that only the last scenario sees
----------------------------------------

``tests/cases/faults/instance_block_bit7.patch`` makes bit 7 of ``INSTANCE_BLOCK`` read 0. Only
``block_readback``, the last of the eight scenarios of run ``instances``, writes that bit and reads
it back. The sign-off command's fault check applies the patch to a copy of the project and
requires run ``instances`` to fail. It did in 112 s when it was added, with the seven scenarios
before passing:

.. code-block:: text

   bench: scenario block_reset_core PASS, 0 errors, cycles 24912 to 34059
   ERROR 31642.5 ns: INSTANCE_BLOCK after writing ffffffff: hop 0 register 00a reads 0000007f, expected 000000ff
   ERROR 32742.5 ns: INSTANCE_BLOCK after writing 800001a5: hop 0 register 00a reads 00000025, expected 000000a5
   bench: scenario block_readback FAIL, 2 errors, cycles 34059 to 39460
   BENCH FAIL

Coverage, mutants and gate-level simulation
-------------------------------------------

The recorded run signoff-top-12 (commit 22a6996, on release 1.3's layouts) ran the command's
functional checks over the seven runs:

.. code-block:: text

   PASS  design       14 of 14 items passed, 110 s
   PASS  bench        28 of 28 items passed, 95 s
   PASS  coverage     3 of 3 items passed, 124 s
   PASS  gatesim      14 of 14 items passed, 980 s
   PASS  mutants      2 of 2 items passed, 1069 s
   PASS  faults       1 of 1 items passed, 60 s

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3 (signoff-top-10)
     - Release 1.3.1 (signoff-top-12)
   * - Lines covered
     - 98.6% (1,096 of 1,112)
     - 98.7% (1,098 of 1,112)
   * - Branches covered
     - 97.2% (417 of 429)
     - 97.4% (418 of 429)
   * - Mutants caught, all / control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Gate-level runs passed (both netlists, four starts each)
     - 36 items, 18 runs
     - 14 items, 7 runs

The uncovered list is release 1.3's less one branch, ``rtl/lnk_tx_link.sv:169`` (``replay_active
&& replay_stale``), which ``corrupt`` now reaches with its ring reads in a new order. The longest
gate-level run, ``instances`` on the final netlist, took 237 s from each start.

The first recorded run, signoff-top-11 of commit cda805a, passed every check up to ``drc`` and was
stopped after 27 minutes, because mutant 107 had survived (19 of 20 control mutants, still above
the command's bar of 14):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1205 s
           note: survivor 107 (control): rtl/lnk_ring_node.sv:99: u_lane4.u_ring_node.frame_done inverted as the condition of 'if (frame_done) begin', in the logic of u_lane4.u_ring_node.request_addr

A bench built from the command's mutated design and the bench of commit 22a6996 caught it in run
``recovery`` (41 errors, the first the control register check quoted above), and the same run
without a mutant passed.

Weaknesses
----------

* ``corrupt`` and ``reset_partner`` check that a write clears the marker errors on lanes 0 to 4,
  6 and 7, but not on lane 5.
* The receive latency monitors still run only in ``make bench-top``, now reporting every
  scenario's largest latency.
* Gate-level simulation starts each run, not each scenario, from random states, so only the first
  scenario of a run is seen to start from them.
* The time of the bench is a sum of simulations run side by side, and single measurements on this
  machine vary by up to a fifth.

Not checked
-----------

The receive latency monitors were run by ``make bench-top`` on the RTL, not on the netlists. The
bench time was not measured on another machine. Whether a later scenario would pass from a
random start state, as the first of each run does at gate level, was not tried.

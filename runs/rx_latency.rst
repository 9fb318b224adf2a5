Receive latency to the SRAM write
=================================

A flit must reach its queue SRAM write within 6 core cycles of leaving the lanes' core-side
ports. The receive pipeline of the specification gives exactly 6: the words leave the lane output
flops at E0, the top takes them into its input registers at E1, and the SRAM writes them at E6.
Every run of the top testbench now measures this and prints the largest value as
``FIGURE rx_sram_cycles_max``.

Measurement
-----------

Two checks measure it, because the sign-off command's bench may not reach inside the design.

The project's bench (``make bench-top``) builds in the monitors of ``tb/lnk_top_rx_latency.sv``,
which are bound into ``lnk_lane`` and ``fakeram_256x128`` and see only the ports of those modules.
At each ``core_clk`` edge the lane monitors note the word that ``rx_take`` removes from each lane,
which gives the flit that the takes leave in the top's input registers. At each write of a queue
SRAM the SRAM monitor finds the newest taken flit whose 128-bit slice equals the written word, and
counts the core cycles from the edge that starts the take cycle (E0) to the write edge. The
replay SRAMs are left out, and the lane and slice numbers are read from the instance names
(``u_lane3``, ``u_queue_mem.u_bank1_slice2``). A flit completed from a deskew hold is timed from
the take of its last word. A value above 6 fails the immediate assertion ``rx_sram_cycles_check``
with ``$error``. A written slice that matches no flit of the last 64 takes, or a run in which no
flit reaches a queue SRAM, fails the run as well. The bench prints the largest value as
``FIGURE rx_sram_cycles_max``.

The sign-off command's design check refuses the two ``bind`` statements as reaching inside the
design (``bench/inside``), so its bench runs are built without the monitors (``design.json``
leaves the file out, and the report in ``finish_run`` is compiled only with the define that
``tb/bench.mk`` sets). For those runs, and for any simulation of the RTL, the concurrent assertion
``rx_write_latency_check`` in ``lnk_top`` checks that every queue write command at E4 belongs to
the flit that filled the input registers at E1, three cycles earlier. The queue memory's two
register stages then write it at E6. The assertion adds no logic, and synthesis leaves it out.

Results
-------

All twelve runs of ``make bench-top`` pass on the RTL of this change, at the specification's
6 cycles (run ``bench-top-a`` on the sources of commit a3dc3a3, and again in the CI run
of commit 3ff211f):

==============  =====================
Run             rx_sram_cycles_max
==============  =====================
workload        6
ppm_plus        6
ppm_minus       6
reset_core      6
reset_ring      6
reset_lane      6
reset_partner   6
stall_instance  6
window_edges    6
corrupt         6
init_loss       6
bank_conflict   6
==============  =====================

The numbers of flits timed in a first series of the same runs were 5,118 (workload), 5,119,
5,117, 2,040, 3,732, 6,017, 2,421, 2,581, 153, 5,301, 2,798 and 2,326, in the order above.

Failing run
-----------

To see both checks fail, a copy of the RTL was given one more register stage between the receive
alignment and the receive check (``rx_flit_valid``, ``rx_flit`` and ``rx_flit_crc`` registered
once more in ``lnk_top``), and the bench was built against that copy with ``TOP_RTL`` set to it.
With the monitors, every one of the twelve runs fails at its first queued flit. The workload run
stops with:

.. code-block:: text

   [2115000] %Error: lnk_top_rx_latency.sv:145: Assertion failed in lnk_top_tb.dut.u_queue_mem.u_bank0_slice0.u_ram.u_rx_write_monitor.unnamedblk1.rx_sram_cycles_check: rx latency: queue slice 0 written at cycle 2380, 7 cycles from the take at cycle 2374, limit 6

Built as the sign-off command builds it, without the monitors, the workload run stops at the RTL
assertion:

.. code-block:: text

   [2114000] %Error: lnk_top.sv:635: Assertion failed in lnk_top_tb.dut.rx_write_latency_check: 'assert' failed.

The mutation was then removed. It was never in the project's RTL.

Open points
-----------

* The RTL assertion covers E1 to E4 and relies on the fixed two register stages of the queue
  memory for the rest. Only the project's bench measures the whole path and prints the figure.
* No deskew hold completed a flit that was then queued in these runs, so the timing of such a
  flit from its last word is not exercised.
* No gate-level run has exercised the monitors. The sign-off command's gate-level runs are built
  without them, and assertions are not in the netlists.
* The twelve runs took 70 to 85 s together on a loaded machine with the monitors and without
  them, which is above the 40 s that the sign-off command asks for; the run table gives the
  times of the whole sign-off runs.

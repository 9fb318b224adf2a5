RTL freeze
==========

The RTL is frozen at commit 67b9e1b. From there on an RTL change needs a reason from a report, a
review or a failing test, and is recorded here.

At the freeze both benches pass every run (lane 10, top 12), and the bench coverage that the
sign-off command measures is 100% of lines and 99.3% of branches in the lane and 98.1% of lines
and 96.5% of branches in the top (runs with ``--only design,bench,coverage`` on the benches of
commit 1df1c3b). The protocol models pass, and the four-state run shows no control output unknown
after reset.

The outline that the 58% lane utilization gives, from the flow's floorplan of the frozen RTL:

===========================  ==============================
Item                         Size
===========================  ==============================
Lane                         49.90 x 99.90 um
Lane pitch and channel       58.32 um, 8.42 um channel
Top die                      682.1 x 227.3 um (3:1)
SRAM                         16.72 x 84 um, 20 placed
===========================  ==============================

The specification's section on the outline and floorplan derives these from the cell counts.

The outline has since been fixed in the floorplan settings as the flow built it after the PHY
buffer strip was added: the lane at 49.788 x 99.63 um (4,960 um2) and the top at
688.608 x 229.5 um (158,036 um2), which the sign-off limits hold as goals of at most 4,990 um2
and 158,100 um2. More cells now raise the utilization and leave the outline as it is.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Change
     - Reason
     - Effect
   * - Assertion ``rx_write_latency_check`` in ``lnk_top``
     - No run measured the six-cycle limit from the lanes' core-side ports to the SRAM write, and
       the sign-off command's bench may not bind a monitor into the design (run record "Receive
       latency to the SRAM write").
     - No logic. Synthesis leaves assertions out, and the synthesized netlist of the top is
       unchanged. Both benches pass every run.

Repeater recovery at the top: noise cures and long nets
======================================================

The changes of the run record "Repeater recovery: delay cells, fanout chains and the scan enable
tree" took a quarter of the lane's repeaters back, but not the top's: recover-5 ended with 34,977
against release 1.0's 34,980. This record covers the top's runs from there. Runs recover-3 to
recover-9 are ``make backend-lnk_top`` (or ``place-lnk_top`` where the table stops at placement)
on eight threads, with the lane of recover-5, in scratch checkouts of commit b38e76f with the
changes named. The repeater columns count the cells of buffer, delay and inverter masters that
synthesis did not make and that are off the clock trees, in each stage's DEF; the final column is
``checks/buffer_count.py``.

Cause
-----

The global route stage of recover-5 added 8,074 design repair buffers to a top whose setup was
already met. Its log names the reason: it found 6,528 nets into or over hardened blocks that
needed sharper edges and inserted 8,618 buffers in 6,279 nets, and it warned of 240 pins among the
blocks whose edges were slower than it wanted (the lines are in ``tools/log_excerpts.rst``).

The router cures nets against noise by default: every net that runs over or into a lane or an SRAM,
and every reset, gets buffers until its edges are sharp enough for switching neighbours, and
long nets are cut as well. The sign-off limits ask for none of this. Slew is held to Liberty's
320 ps (the lane's pins 259 ps), and crosstalk is not judged. At the top, with eight lanes and
twenty SRAMs under most long routes, the cures accounted for most repeaters at every stage.

Fixes
-----

* The router's noise cures are off at the top (``tools/repair_hook.tcl``, sourced by every
  stage). The lane has no hardened block and keeps the defaults.
* Top signal nets that span more than 80 um are routed on M6 and M7, which have about a third of
  the resistance of M2 and M3 (``route_long_nets_high`` in ``flow/repair_procs.tcl``), so fewer
  repeaters serve them and the repair on global routes sees the layers that the router keeps to.
  Without it (recover-6) setup at global route missed by 87 ps where recover-5 met it.
* The top's routed repair aims at 8 ps of hold, since recover-8 ended at 0.3 ps on the scan
  chains at FF.

Runs
----

=============  ===============================================  ========  ========  ========  ========  =========
Run            Change                                           Placed    WNS (ps)  Tree      Global    Final
=============  ===============================================  ========  ========  ========  ========  =========
release 1.0    none                                             19,251    -35.2     28,337    35,093    34,980
recover-2      delay cells, fanout, clustered scan enable tree  19,721    +3.8      26,100    33,799    33,664
recover-3      as recover-2, design repair plans every net      19,950    +3.6      -         -         -
recover-4      as recover-2, long nets on M6 and M7, scan       19,145    +3.8      -         -         -
               enable held at placement
recover-5      as recover-4, scan enable held in every repair   19,016    +3.3      23,312    35,066    34,977
recover-6      as recover-5 without the long nets               18,567    -3.9      24,568    35,680    -
recover-7      as recover-5, setup repaired before design       18,843    +3.3      -         -         -
recover-8      as recover-5, noise cures off                    5,026     +3.3      10,060    13,397    12,937
recover-9      as recover-8, routed hold repair at 8 ps         5,026     +3.3      10,060    13,397    12,949
=============  ===============================================  ========  ========  ========  ========  =========

WNS is the placed setup slack at SS of the flow's estimate. recover-3 and recover-7 changed little
(recover-7 began setup repair at -1675 ps and inserted 21,106 buffers to end within 1% of
recover-5) and were not kept; recover-4 showed that the long nets leave placement alone and act
on the global routes.

Flow figures at the end of each full run (ps):

=============  ===========  ===========  ===============  ===================
Run            Setup, SS    Hold, FF     Hold, shift FF   Global route setup
=============  ===========  ===========  ===============  ===================
release 1.0    -0.0         8.2          6.3              -8.0
recover-2      -0.0         9.4          9.4              -0.0
recover-5      -0.0         11.0         11.0             -0.0
recover-6      -            -            -                -87.0
recover-8      12.4         7.2          0.3              -22.0
recover-9      12.0         8.5          8.5              -22.0
=============  ===========  ===========  ===============  ===================

A setup of -0.0 in the flow's report is a lockup latch that borrows; the sign-off command reads
the same paths as met at the latch.

recover-9 by net class, release 1.0 in brackets:

=======================  ================  ===============  ================  ================
Class                    Buffers           Delay cells      Hold repair       Cells
=======================  ================  ===============  ================  ================
scan enable              354 (2,147)       0 (356)          0 (0)             354 (2,503)
fabric ports             1,129 (1,194)     1,404 (2,081)    1,541 (1,636)     2,585 (3,275)
lane PHY pins            1,024 (1,024)     0 (0)            0 (0)             1,024 (1,024)
ring and scan ports      269 (748)         34 (68)          80 (33)           331 (816)
other ports              1 (1)             0 (0)            0 (0)             1 (1)
lane core-side pins      549 (2,890)       1,571 (284)      1,572 (42)        2,135 (3,174)
lane ring and scan pins  58 (299)          0 (53)           0 (0)             61 (362)
SRAM pins                319 (3,716)       1,131 (647)      1,271 (526)       1,465 (4,363)
internal logic           2,722 (14,154)    1,784 (5,304)    1,787 (2,037)     4,993 (19,462)
Total                    6,425 (26,173)    5,924 (8,793)    6,251 (4,274)     12,949 (34,980)
=======================  ================  ===============  ================  ================

The cells column also holds 600 inverter pairs (14 in release 1.0). Hold repair is now the largest
operation: without the cures' buffers the lanes' core-side pins and the SRAM pins have short, fast
wires, and their hold needs of 50 ps and more at FF are met with delay cells alone. The fabric
inputs keep their hold cells, since their minimum input delay stays at 0 ps from the mean clock
arrival: a fabric register that the chip clocks up to half the skew limit before that mean, with
its fastest clock-to-output, gives about that, so the constraint is not raised.

A sign-off slew and slack check of recover-9 (``signoff run --only slack,electrical``) read
setup 9.4 ps and hold 7.5 ps, and failed slew on the scan enable tree (the first record gives the
cause and the fix, commit a53bd4a).

What was not done
-----------------

The synthesized netlists keep their inverters (9,526 at the top in release 1.0). Folding an
inverter into the flop that drives it would change the netlist against the RTL and needs its own
equivalence proof; it was not tried, since the targets were met without it.

Margins of release 1.0
----------------------

Run recover-10 is ``make backend-lnk_lane backend-lnk_top`` of commit f98844a on eight threads,
from an empty build folder: the lane of recover-5 and the top of recover-9 with the load bound of
the scan enable tree. Its top had 14,171 repeaters off the clock trees, and the flow read setup
11.0 ps at SS and hold 9.4 ps at FF, so the routed repair found nothing to do. The sign-off
command's slack check of that layout read setup 11.0 ps and hold 6.4 ps (FF, a flop into an
SRAM's ``wd_in``): 0.8 ps of setup and 0.9 ps of hold below release 1.0's 11.8 ps at the flops
and 7.3 ps. The sign-off extraction reads the top's hold about 3 ps worse than the flow's.

Fix: the routed repair runs wherever the flow reads less than a floor of 12 ps of setup or 11 ps
of hold in any scene (``eco_setup_floor`` and ``eco_hold_floor`` in
``flow/settings/lnk_top_backend.tcl``, read by ``flow/eco.tcl``), and the top's repair then aims
at 20 ps of setup and 11 ps of hold (commits 8b2e181 and ef08795). Run recover-11 is the same
build at commit ef08795. Its routed repair kept one round: it resized six cells and swapped the
pins of one for the six setup endpoints, put three hold buffers on the three hold endpoints, and
the router ended with no violation (the router's lines are in ``tools/log_excerpts.rst``). The
flow's figures before and after the repair:

.. code-block:: text

   figure: 5_4_eco_found slow: setup WNS 11.0 ps TNS 0.0 ps, hold WNS 31.1 ps TNS 0.0 ps
   figure: 5_4_eco_found fast: setup WNS 47.3 ps TNS 0.0 ps, hold WNS 9.4 ps TNS 0.0 ps
   figure: 5_4_eco slow: setup WNS 20.6 ps TNS 0.0 ps, hold WNS 31.1 ps TNS 0.0 ps
   figure: 5_4_eco fast: setup WNS 47.3 ps TNS 0.0 ps, hold WNS 11.1 ps TNS 0.0 ps

The sign-off run signoff-top-6 of that layout (bench, size, placement, routing, power, slack,
electrical and parasitics, all eight passed) reads, in its slack check:

.. code-block:: text

   setup/func/SS | 0.020659 ns (at least 0), fab_rx_flit[161] to u_tx_stage.g_entry[4].stored[122]$_DFF_P_/D
   hold/func/FF  | 0.010178 ns (at least 0), u_tx_link.tx_word[39]$_DFF_P_/QN to u_queue_mem.stage4_flit[40]$_DFF_P_/SI
   hold/shift/FF | 0.010178 ns (at least 0), u_tx_link.tx_word[39]$_DFF_P_/QN to u_queue_mem.stage4_flit[40]$_DFF_P_/SI

Flat timing of the top with all eight lanes on the netlists and extraction of signoff-lane-8 and
signoff-top-6 (run flat-8, ``make checks``) reads 8.1 ps of setup at SS on ``core_clk``, at
``u_tx_stage.g_entry[4].stored[122]``, where the top alone reads 20.7 ps, and 7.3 ps of hold at FF
in the lanes; the per-lane sheet and the cell mix pass.

The lane was left as it was: the lane of recover-5 reads 27.1 ps of setup and 7.3 ps of hold in
sign-off run signoff-lane-8, above release 1.0's 15.2 ps and 5.1 ps.

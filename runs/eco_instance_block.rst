INSTANCE_BLOCK ECO on the routed top
====================================

Release 1.2 adds the register ``INSTANCE_BLOCK`` (ring address 0x00A) after hand-off, as a
functional ECO on release 1.1's routed top. The RTL, the reference model and the top bench are
changed only by the patches in ``eco/instance_block``, which ``make eco`` applies to a copy in
``build/eco/instance_block``. The frozen design still rebuilds as release 1.1 (``make
release-hashes`` compares its final DEFs and views with ``runs/release_1_1.sha256``), and the ECO
stage starts from the top's ``6_final.odb`` as make rebuilds it. The layout runs are eco-1 to eco-4
(eco-1 and eco-2 the first attempt below, run before the ECO's flow was first committed, and
eco-3 and eco-4 on commits f461bd2 and 0f89e88) and the
sign-off runs signoff-eco-1 to signoff-eco-3.

Registers whose next state differs
----------------------------------

The patched RTL was synthesized with the frozen script and settings (``tools/synth.tcl``): 46,995
cells and 15,015 registers, eight of them new (``u_top_regs.instance_block[7:0]``). The frozen
synthesized netlist with the eight new registers and their load logic beside it, and no frozen
pin moved, was then compared with the patched RTL's netlist register by register. Of 35,723
compare points, exactly ten differ:

.. code-block:: text

   eco compare: next state differs: u_rx_check.enq_valid$_DFF_P_
   eco compare: next state differs: u_rx_check.rx_addr_drop$_DFF_P_
   eco compare: next state differs: u_top_regs.reg_rdata[0]$_SDFFE_PP0P_
   ...
   eco compare: next state differs: u_top_regs.reg_rdata[7]$_SDFFE_PP0P_
   eco compare: the 10 registers whose next state differs are the ones the patch reaches

The read data cone spans every register of the ring, and the queue write and the drop sit at the
end of the one-cycle address check, so none of these cones was copied. Each register is patched at
the point where the new term can join the frozen logic.

The patch
---------

The terms (``eco/instance_block/terms.txt``) add 8 registers and 56 gates and move 10 pins of
frozen cells:

===============================  ======================================================  =====
Part                             Cells                                                   Count
===============================  ======================================================  =====
INSTANCE_BLOCK bits              DFFHQNx1, made SDFHx1 scan flops in the layout             8
Access decode at 0x00A           INVx1 (5), AND5x1 (2), AND4x1, AND2x2, INVx1 (hold)       10
Load, hold and clear             INVx1 (16), AO32x1 (8)                                    24
Read data term                   AO21x1 at each ``reg_rdata[7:0]`` D pin                    8
Block bit of the E3 flit         INVx1 (3), AO22x1 (7)                                     10
Queue write                      OR2x2, AND2x2 on the early pin C of ``_083167_``            2
Drop                             OR2x2, AOI21x1 with the window result on its fast pin       2
===============================  ======================================================  =====

The queue write keeps its frozen last gate, an OA211 whose late input is the window result;
the block term joins the queued flag on its pin C, which arrives hundreds of picoseconds earlier.
The drop's last two frozen stages (an OR3 and an inverter) are replaced by one AOI21 with the
window result on its fast input, and go dead. A proof then shows the frozen synthesized netlist
with the whole patch equal to the patched RTL's netlist, register by register, with the scan enable
held low (the equivalence checker's verdict line is in ``tools/log_excerpts.rst``).

The layout step
---------------

``flow/functional_eco.tcl`` applies the same patch to the routed database (run eco-4):

.. code-block:: text

   eco: 64 nets created
   eco: 10 pins moved
   eco: 64 cells added, 8 of them registers
   eco: 2 gates removed that nothing reads: _083168_ _056200_
   eco: 7 inputs of new cells read from a nearer buffer of their signal
   eco: 171 leaves of the tree below _018735_
   eco: 8 registers stitched ahead of u_rx_check.check_flit\[45\]$_DFF_P_, 0.8 um away
   eco: 703 fill cells taken out where the new cells go
   eco: routed patch, slow setup 20.6 ps, hold 33.5 ps
   eco: routed patch, fast setup 47.3 ps, hold 11.1 ps
   eco: 0 start cells moved, 0 resized, 64 cells added besides fill

Pins of frozen cells that repair had swapped are found by their signal (``_083167_`` reads the
window result on A2, not A1). Where repair had put buffers between a driver and its far loads, a
new cell reads its signal at the nearest buffer. The eight new flops hang on the nearest leaf of the
``core_clk`` tree (``clknet_leaf_84__018735_``), never behind a clock gate, and are stitched into the
chain of the nearest scan flop on that tree. Fill is taken out only around the new cells (703 fill
cells) and put back after routing (721, named ``ECO_FILL_*``). Every start cell stays locked while
the new cells are placed, and the routed slack met the top's floors (12 ps setup, 11 ps hold), so
no repair ran.

=============================================  =================
Figure                                         Patched top
=============================================  =================
Cells added, logic                             64
Cells added, fill                              721
Cells removed, logic                           2
Cells removed, fill                            703
Start cells moved or resized                   0
New nets                                       64
Nets rerouted with pins changed by the patch   39, and 2 removed
Nets rerouted with their pins unchanged        85
=============================================  =================

``checks/eco_reroutes.py`` compares the wiring of every net in the start and final DEF. Of the 85
nets that kept their pins, 5 (``_007232_``, ``_007233_``, ``_007235_``, ``_008299_``, ``_014789_``)
were given a new cell's input by the patch and handed it on to a nearer buffer of the same signal,
so the stage had already cleared their wires. The other 80 all have wiring within 8.8 um of a new
cell (most of them pass over one), where the router moved neighbours to make room for the new
wires. ``make eco-checks`` writes the list to
``build/checks_eco/eco_reroutes.tsv``; from run flat-eco-2, each with the distance in um from its
wiring's bounding box to the nearest new cell:

.. code-block:: text

   _004537_ (0.0), _005591_ (0.0), _005609_ (0.0), _006481_ (0.0), _006483_ (0.0), _006828_ (0.0),
   _006924_ (0.0), _007035_ (0.0), _007094_ (0.0), _007121_ (0.0), _007171_ (0.0), _007232_ (1.0),
   _007233_ (0.0), _007235_ (1.3), _008051_ (0.0), _008299_ (0.0), _008303_ (0.0), _008461_ (0.0),
   _008552_ (0.0), _009102_ (0.0), _011497_ (0.0), _011522_ (8.8), _012835_ (0.0), _012891_ (0.0),
   _013830_ (0.0), _013970_ (0.0), _014513_ (0.0), _014789_ (0.0), _014849_ (0.0), _014939_ (0.0),
   _015989_ (4.9), _019353_ (0.0), _020149_ (0.0), _020362_ (0.0), _020363_ (0.0), _020478_ (0.0),
   _020757_ (0.0), _020975_ (0.0), _023456_ (0.0), _028347_ (0.0), _028355_ (0.0), _028357_ (0.0),
   _028358_ (0.0), _028360_ (0.0), _028441_ (0.0), _031760_ (0.0), _031805_ (0.0), _032017_ (3.4),
   _032209_ (0.0), _032747_ (0.0), _032751_ (0.0), _032756_ (0.0), _032938_ (0.0), _033105_ (0.0),
   _033230_ (0.0), _033238_ (0.0), _034023_ (0.0), _043284_ (0.0), _043399_ (0.0), _044496_ (0.0),
   _049330_ (0.0), _049541_ (0.9), net10236 (0.0), net2134 (0.0), net2291 (0.0), net2304 (0.0),
   net2322 (0.0), net2651 (0.0), net3342 (0.0), net3507 (0.0), net3508 (0.0), net3646 (0.0),
   net3753 (0.0), net3806 (0.0), net3883 (0.0), net4830 (0.0), net5463 (0.0), net5878 (0.0),
   net6830 (0.0), net6922 (0.0), net9468 (0.0), scan_en_0_101102 (0.0), scan_en_0_343344 (0.0),
   scan_en_0_9798 (0.0), scan_en_2_01346 (0.0)


Scan chains
-----------

The new flops lengthen chain 19 (``scan_in[19]`` to ``scan_out[19]``) from 1,876 to 1,884 flops.
Every other chain keeps its length, and the scan shift simulation passes on all 24:

.. code-block:: text

   scan shift: scan_in[18] -> scan_out[18]: 1875 flops, 2 lockup latches, inverting
   scan shift: scan_in[19] -> scan_out[19]: 1884 flops, 2 lockup latches, not inverting
   scan shift: 24 chains, 57873 scan flops, 2745 shift cycles
   SCAN SHIFT PASS

The SDFH flops of the kit invert, so chain 19 now inverts an even number of times. The load
length is set by the lanes' chains (2,679 flops) and stays at 2,745 shift cycles.

Timing by scene
---------------

Worst slack of each scene in the sign-off command's own extraction, release 1.1's routed top
(run signoff-top-7) against the patched top (run signoff-eco-1), in ps:

=====================  ============  ============  ============  ============
Scene                  Setup, 1.1    Setup, 1.2    Hold, 1.1     Hold, 1.2
=====================  ============  ============  ============  ============
``func`` at SS         +20.7         +23.2         +31.2         +33.8
``func`` at TT         +41.9         +41.9         +19.2         +21.3
``func`` at FF         +47.6         +47.6         +10.2         +10.2
``shift`` at SS        +334.9        +334.9        +31.2         +33.8
``shift`` at TT        +357.8        +357.8        +19.2         +21.3
``shift`` at FF        +369.4        +369.4        +10.2         +10.2
=====================  ============  ============  ============  ============

No scene lost slack. The worst setup at SS rose by 2.5 ps, because the drop's two frozen last
stages, on a path of the address check, gave way to one gate. The flow's own extraction read the
same worst figures before and after the patch (setup 20.6 ps at SS, hold 11.1 ps at FF).

Sign-off
--------

Run signoff-eco-1 (commit 0f89e88 with the layout of run eco-4, ``--record``) passed 29 checks and
failed ``frozen`` alone, which then listed no exception:

.. code-block:: text

   FAIL  frozen       4 of 6 items passed, 402 s
           fail placement: 2 changes: _056200_ (removed), _083168_ (removed)
           fail clock_tree: 8 changes: u_top_regs.instance_block[0]$_SDFFE_PP0P_ (added), ...
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared

The frozen check counts no fill, so its figures are those of the logic: ``cells_added`` 64,
``cells_removed`` 2, ``cells_resized`` 0, ``cells_moved`` 0 and ``nets_rerouted`` 190, the nets
whose wiring differs from the start's (64 new, 2 removed, 39 with their pins changed and 85 with
their pins kept). With the two gates and the eight sinks listed under ``except``, the frozen check
passed (7 of 7 items, run signoff-eco-2, ``--only frozen,faults,goals``).

The release run rebuilt the same patched layout (its final DEF has the same SHA-256 as eco-4's)
and gave SIGNOFF PASS with the release bars and the same figures (run signoff-eco-4, 32 checks).

The sign-off command drew no mutant in the new logic (50 of 50 mutants caught in signoff-eco-1,
2 of them replaced as equivalent). Three faults stand for them in the configuration: the block bit
ignored, the register left out of the core reset, and the block bit of the mirrored instance. The
first and the last fail the design's bench, and the second fails the ECO's run
``block_reset_core``, which the design's bench does not hold (faults 3 of 3, run signoff-eco-3).

First attempt
-------------

The router's own netlist update was tried first (``tools/log_excerpts.rst``). On the routed top it
stopped at the hand-built delay chain of the ring clock's scan feed, and with that chain released it
would have turned every scan flop back into a plain flop. Between the two synthesized netlists it
found a patch of 83 cells that also rebuilt part of the CRC combine beside the address check. That
patch, applied to the routed top by the same layout step, read -281.4 ps of setup at SS (four new
full adders on ``u_rx_check.check_crc[4]``) and +6.7 ps after the routed repair, 14 ps below
release 1.1, with three gates added in front of the window result on ``enq_valid``. The terms above
replaced it. A second run stopped in sign-off's netlist reader, because a new cell and a new net
shared the name ``eco_address_high``; the patch's nets now carry their own prefix.

Not checked
-----------

The boundary of a block write is tested against the interface's window of one edge for the
synchronizer; a design one edge late on both set and clear would pass the bench (see the README's
weaknesses). No mutant was drawn in the new terms by the sign-off command beyond what its report
lists. The patch was derived by hand from the RTL change and stands on the two proofs above, not
on a tool that computes patches.

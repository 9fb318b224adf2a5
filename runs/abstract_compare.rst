Top abstract against flat timing
================================

``make abstract-compare`` on the layouts of the top's third sign-off run (``signoff-top-3``,
commit 8775e16, routed top of run ``top-route-7``) and of the lane's run ``signoff-lane-4``, the
same layouts as the flat timing run ``flat-3``. The flat side reads the sign-off command's netlists
and extraction of both levels, and the abstract side reads the top's Liberty views
``lnk_top_ss.lib`` and ``lnk_top_ff.lib`` of that layout. Each flat session took 170 s with two
threads, and each abstract session one second.

Twenty ports of six classes are timed at SS and FF in both models, with the functional mode's clocks
and case analysis, a 20 ps slew at every input, 2 fF on every output and no uncertainty. The flat
netlist carries the 5% OCV derates. The abstract is wrapped in a module with the same ports and
timed without derates, because its check arcs already hold them. An input gets a zero input delay,
and its figure is the setup or hold constraint that its slack implies. An output gets a zero output
delay, and its figure is its latest or earliest arrival after the launching clock edge. Both are
relative to the clock at the top's pin, as the abstract's arcs are. The full table is written to
``abstract.rst`` in the comparison folder.

Results
-------

Worst difference of each class at each corner, abstract minus flat, in ps. The worst figure can
be another port or check at FF or with the derate. The last two columns apply a 5% derate to the
abstract's delay arcs (``COMPARE_PARENT_DERATE=1``), as a parent design would:

==========  =====================================  ========  ========  ========  ========
Class       Worst figure at SS as built            As built  As built  Derated   Derated
                                                   SS        FF        SS        FF
==========  =====================================  ========  ========  ========  ========
fabric_in   ``fab_tx_credit_valid`` hold           -10.6     -8.0      -10.6     -8.0
fabric_out  ``fab_rx_credit`` max delay            -45.0     -29.0     -12.0     -9.8
phy_rx      ``lane3_rx_data[40]`` hold             -3.0      -2.1      -3.0      -2.1
phy_tx      ``lane0_tx_fclk`` min delay            12.3      -6.5      1.3       0.3
ring_in     ``ring_in_valid`` setup                11.7      6.5       11.7      6.5
ring_out    ``ring_out_data[15]`` min delay        125.8     61.9      43.8      14.2
==========  =====================================  ========  ========  ========  ========

The comparison fails at a tolerance of 5 ps, with 60 of 84 figures over it as built and 33 with the
derate. Some of its lines::

  abstract compare: miss SS fab_rx_credit max_delay: abstract 661.2 ps, flat 706.2 ps, difference -45.0 ps
  abstract compare: miss SS fab_rx_credit min_delay: abstract 619.8 ps, flat 600.6 ps, difference +19.2 ps
  abstract compare: miss SS ring_out_data[15] min_delay: abstract 1923.7 ps, flat 1797.9 ps, difference +125.8 ps
  abstract compare: FAIL 60 differences over 5.0 ps

Output arcs without OCV
-----------------------

Every output's abstract arc is too short for setup and too long for hold, by about 5% of the arc.
The router writes the clock-to-output and combinational arcs of the timing model without the
derates, while the check arcs of the inputs hold them. A flat SS run with the derates left out (a
copy of the script) shows this. The transmit outputs then agree with the abstract within 1.2 ps
(``lane0_tx_data[0]`` max delay: abstract 244.0 ps, flat 255.5 ps, flat without derates 243.3 ps),
while the input figures move 18 ps to 70 ps away from the abstract. A parent that reads the
abstract under its own OCV therefore sees the top's outputs up to 45 ps (setup) and 22 ps (hold)
too early or too late on the fabric side, and 12 ps each way on the transmit side.

A cell-delay derate of 0.95 (early) and 1.05 (late) on the abstract's instance restores them
and leaves the check arcs alone, as the second pair of columns shows. Either the integration notes
ask for that derate, or the views stage writes the derates into the delay arcs. Until one of them
is done, the top's output timing from the abstract is optimistic by these figures.

Extraction
----------

The remaining differences come from the extraction. The views stage reads the flow's own
extraction of the routed top, while flat timing reads the sign-off command's extraction, which
sets its own via resistances. A flat SS run on the flow's netlists and extraction (with
``FLAT_TOP_NETLIST``, ``FLAT_LANE_NETLIST``, ``FLAT_TOP_SPEF_SS`` and ``FLAT_LANE_SPEF_SS`` set to
the stage outputs) agrees with the derated abstract within 2.4 ps on every figure, the ring outputs
included. Against the sign-off extraction, the fabric inputs differ by up to 10.6 ps, the fabric
outputs by 12 ps and the ring outputs, whose wires cross the die to the west edge, by 44 ps at SS.
Which of the extraction's settings moves them was not analysed. Writing the views from the sign-off
command's extraction would remove this part.

After the cut resistances
-------------------------

The final stages of the flow now set the kit's cut resistances before they extract, as the sign-off
extraction does (run record "Top closure: lane output budget, balanced clocks and the PHY in shift").
The comparison was run again, with the derate on the abstract's delay arcs, which is now the
default of ``make abstract-compare``, on the layouts of the sign-off runs ``signoff-lane-5`` and
``signoff-top-4`` (commit 3ff211f, the layouts of the release). Worst difference of each class,
abstract minus flat, in ps:

==========  =====================================  ========  ========
Class       Worst figure                           SS        FF
==========  =====================================  ========  ========
fabric_in   ``fab_tx_credit_valid`` hold           -8.6      -6.9
fabric_out  ``fab_link_up`` max delay              -5.1      -6.8
phy_rx      ``lane3_rx_data[40]`` hold             -2.5      -1.5
phy_tx      ``lane0_tx_fclk`` min delay            1.0       0.5
ring_in     ``ring_in_data[0]`` setup              10.4      7.0
ring_out    ``ring_out_data[15]`` min delay        39.0      11.4
==========  =====================================  ========  ========

The largest difference fell from 125.8 ps to 39.0 ps, and 26 of 84 figures remain over 5 ps
(``abstract compare: FAIL 26 differences over 5.0 ps``). The PHY ports agree within 2.5 ps. The
ring outputs still differ by about 2% of their 1.6 to 1.8 ns arcs, and the fabric and ring inputs
by up to 10 ps. Their cause was not found in this work: the flow's extraction and the sign-off
command's now use the same rules file and cut resistances, and the two were not compared net by
net. The difference stays listed as a weakness of the abstract, and the integration notes tell
the integrator to add the derate.

Release 1.1
-----------

Run compare-3 is the same ``make abstract-compare`` (with the derate) on the layouts of the sign-off
runs signoff-lane-8 and signoff-top-6 (commit ef08795), whose final DEFs are byte for byte those of
release 1.1. Worst difference of each class, abstract minus flat, in ps:

==========  =====================================  ========  ========
Class       Worst figure                           SS        FF
==========  =====================================  ========  ========
fabric_in   ``fab_rx_flit[256]`` setup             -5.0      2.7
fabric_out  ``fab_rx_credit`` max delay            -7.1      -7.0
phy_rx      ``lane3_rx_data[40]`` hold             -2.9      -1.6
phy_tx      ``lane4_tx_data[31]`` min delay        0.8       0.3
ring_in     ``ring_in_data[0]`` setup              12.9      6.2
ring_out    ``ring_out_valid`` max delay           -20.7     -22.9
==========  =====================================  ========  ========

The largest difference is 22.9 ps (39.0 ps in release 1.0), and 20 of 84 figures are over 5 ps
(``abstract compare: FAIL 20 differences over 5.0 ps``). The ring outputs now read later in flat
timing than in the abstract, where release 1.0's read earlier, and the PHY ports agree within
2.9 ps. The cause of the remaining differences was not looked for again.

Not checked
-----------

The flat run on the flow's extraction and the run without derates were made at SS only, on the
earlier layout. Only twenty ports are compared, with one slew and one load. The sign-off command
writes the same parasitics for SS and FF (the two files are identical), so the FF rows differ from
SS by the cells alone. The shift mode and the typical view were not compared.

Release 1.2: the cause
----------------------

One ring output was taken apart against its flat path: ``ring_out_valid`` at SS, whose path runs
from ``ring_clk`` through the top's clock multiplexer and tree into ``u_lane7``, out of the lane
and across the die through seven BUFx3 repeaters to the west edge. Term by term, with the
comparison's 20 ps slew, 2 fF load and 5% derate on the abstract's delay arcs, in ps:

=====================================================  ========  ==============================  ======
Term                                                   Abstract  Top, lane view, sign-off SPEF   Flat
=====================================================  ========  ==============================  ======
``ring_clk`` pin to ``u_lane7/ring_clk``, propagated   258.1     262.9                           263.7
Inside the lane (its Liberty arc and the boundary)     251.9     251.8                           248.9
Top output path, seven repeaters to the port           601.5     619.7                           619.8
Total                                                  1111.7    1134.3                          1132.4
=====================================================  ========  ==============================  ======

Timing the top with the lane's Liberty view on the flow's extraction gives 1111.5 ps, within
0.3 ps of the abstract, and rerunning the views stage reproduced release 1.1's view byte for byte,
so the abstract is a true model of what the views stage reads. The difference is the extraction:
the views stage read the flow's own extraction, flat timing the sign-off command's. The two agree
in total resistance and capacitance (1580 against 1593 ohm and 24.98 against 26.32 fF on the worst
ring net), but the flow's splits a long wire into pieces of about 48 ohm and 1 fF, while the
sign-off extraction puts most of a segment's capacitance at its far end (15.55 fF of 16.39 fF on one
729.5 ohm segment of net9307). On the ring's long wires that reads about 35% slower (Elmore delay
18.8 against 25.9 ps on that net), which is the 18.4 ps of the top's output path. Derate, clock
reconvergence, the clock pin's slew and the table points were each ruled out: without derates the
difference is the same, the output arc has no reconvergence, and the arc's tables are interpolated
within their indexes. The ring inputs' 12.9 ps has the same cause (data arrival 708.5 against
700.8 ps on the flow's and the sign-off extraction).

The fix is in the views: the patched top's Liberty views are written from the sign-off command's
extraction of its own run (``FLOW_VIEW_SPEF``), as flat timing and the hand-off SPEF are. The
lane's views stay on the flow's extraction, which the top was built against.

Release 1.2: the comparison
---------------------------

Run compare-4 is ``make eco-abstract-compare`` (with the derate) on the patched top of sign-off
run signoff-eco-1 and the lane of signoff-lane-8. Worst difference of each class, abstract minus
flat, in ps:

==========  =====================================  ========  ========
Class       Worst figure                           SS        FF
==========  =====================================  ========  ========
fabric_in   ``fab_rx_valid`` setup (FF)            -1.2      2.9
fabric_out  ``fab_tx_flit[0]`` max delay           -0.9      -0.3
phy_rx      ``lane3_rx_data[40]`` hold             -2.9      -1.6
phy_tx      ``lane4_tx_data[31]`` min delay        0.6       0.3
ring_in     ``ring_in_data[0]`` hold               1.7       -0.2
ring_out    ``ring_out_data[15]`` max delay        4.0       1.1
==========  =====================================  ========  ========

.. code-block:: text

   abstract compare: 42 port figures at 2 corners, largest difference 4.0 ps, 0 over 5.0 ps

The largest difference fell from 22.9 ps to 4.0 ps, and no figure of 84 is over 5 ps (20 in
compare-3). What is left on the ring outputs comes from the lane's own view (about 2 ps) and the
table lookup. The same limits as before apply: twenty ports, one slew and one load, the ``func``
mode, and no typical view.

The release run of release 1.2 repeated the comparison on its own build (run compare-5, the same
layouts) with the same result: largest difference 4.0 ps, 0 of 84 figures over 5 ps.

Release 1.5: inputs that switch together
----------------------------------------

Run compare-14 rebuilt release 1.5's layouts at commit bee39b6 in a build folder of its own:
``make backend-lnk_lane FLOW_THREADS=8`` (99 s) and then ``make backend-lnk_top FLOW_THREADS=8``
(634 s), one at a time. Both final DEFs, the lane's views and the top's LEF and Liberty views equal
``runs/release_1_5.sha256``. The extractions came from ``signoff run signoff/lnk_lane.toml --only
parasitics --out build/signoff/lnk_lane`` (39 s) and the same for the top (198 s), followed by
``make views-lnk_top`` and ``make abstract-compare``. The two misses of the release run came back
unchanged:

.. code-block:: text

   abstract compare: miss SS ring_in_data[0] hold: abstract 19.2 ps, flat 7.6 ps, difference +11.6 ps
   abstract compare: miss FF ring_in_data[0] hold: abstract 60.9 ps, flat 51.8 ps, difference +9.1 ps
   abstract compare: FAIL 2 differences over 5.0 ps

Note that the view asks 11.6 ps more hold time of the input than flat timing does, so it is
pessimistic, not better as the record "Release 1.5 run" reads. The SS figure of flat timing ends
at ``u_ring_node.out_words[48]`` (7.58 ps) and, within 0.02 ps, at ``u_ring_node.in_words[0]``,
which is also the FF endpoint. The path to ``in_words[0]`` was timed term by term in flat timing
(OpenSTA, as the comparison) and in a session of the views stage on the same extraction, both with
the comparison's 20 ps slew and no uncertainty, in ps:

===========================  ==================  ====================  ============  ==================  ====================  ============
Term                         Views SS, as built  Views SS, one by one  Flat SS       Views FF, as built  Views FF, one by one  Flat FF
===========================  ==================  ====================  ============  ==================  ====================  ============
Clock at the flop's CLK pin  308.24              308.24                309.16        205.37              205.37                205.63
Data at the D pin            293.06              305.46                305.49        138.41              155.30                155.27
Gate ``_066836_`` (OA222x2)  33.95 (C1 ^)        46.03 (C1 ^)          46.03 (C1 ^)  11.31 (A2 v)        20.97 (C1 ^)          20.97 (C1 ^)
Library hold time            3.98                3.89                  3.89          -6.20               1.43                  1.43
Hold figure                  19.17               6.67                  7.56          60.75               51.49                 51.80
===========================  ==================  ====================  ============  ==================  ====================  ============

The data path is ``ring_in_data[0]``, the hold buffer ``hold11805`` (HB2xp67, 54.52 ps at SS),
``rebuffer4532``, the hold buffer ``hold19539`` (80.50 ps), the inverter ``_061616_``, the ring
node's ``_066836_`` and an inverter. The clock path runs from ``ring_clk`` through the ring clock
multiplexer (``u_ring_clock_mux/u_mux`` B1, selected by ``scan_mode`` at 0 in both constraint
sets) and ten tree buffers. Every stage but ``_066836_`` reads the same in both models within
0.4 ps, the hold buffers included, and the clock paths agree within 1 ps. There is no clock
reconvergence credit on either side, as the input is launched from the port. The view's check
arcs are tables of the data and clock slews, so the comparison's 20 ps slew is read from them and
not from the views stage's own slew, and the pin's 13.48 fF is the extracted net's. The view SDC
is the functional SDC without its driving cells. The timing model sets its port delays aside and
writes no uncertainty, and the derates of both constraint sets are the same, so neither SDC
accounts for the difference.

The cause is the timer of the views stage. Pins A2 and C1 of ``_066836_`` both sit on net
``_026925_`` (and B2 and C2 on ``_007501_``), and that timer times inputs of one gate on one net as
switching together by default. The gate's fastest C1 rise then reads 33.95 ps at SS, 12.08 ps under
the 46.03 ps that OpenSTA gives, and at FF the joint fall through A2 (11.31 ps) undercuts the rise
through C1 that OpenSTA takes. The faster data path tightens the view's hold arc. OpenSTA, flat
timing and the sign-off command time each input on its own, as a parent that reads the views
will. None of the changes since release 1.3 is the cause alone: the ``core_clk`` delay chain sits
on another clock, and the deeper tree and the hold buffers read the same in both models. The
resynthesized ring node put a gate with two pins on one net on this input's fastest hold path.
Whether release 1.3's netlist had one there was not checked. ``tools/README.rst`` (section
"Views") names the setting, and ``tools/log_excerpts.rst`` holds the timer's line for this gate.

The fix is in the views stage. The top's views now time inputs of a gate that share a net one by
one (``tools/views_hook.tcl``, sourced by ``flow/views.tcl`` ahead of the timing model). Of the
views' arcs, only the check arcs of ``ring_in_data`` and ``ring_in_valid`` moved: at the table
points, the hold arcs of ``ring_in_data`` fell by 7.2 to 20.7 ps and the setup arcs by 5.0 to
10.8 ps at SS, and by up to 10.9 and 5.1 ps at FF. The layout is unchanged. Run compare-15
(commit 1c610a9, 215 s) then gave:

.. code-block:: text

   abstract compare: 42 port figures at 2 corners, largest difference 2.7 ps, 0 over 5.0 ps; table in build/checks/compare-15/abstract_derated.rst

The figures that moved, abstract minus flat, in ps (flat timing is the same in both runs):

=============================  ==============  ==============  ==============  ==============
Figure                         SS compare-14   SS compare-15   FF compare-14   FF compare-15
=============================  ==============  ==============  ==============  ==============
``ring_in_data[0]`` hold       +11.6           -0.9            +9.1            -0.3
``ring_in_valid`` hold         +3.8            -0.9            +2.4            -0.3
``ring_in_valid`` setup        +1.1            -0.1            +0.5            0.0
=============================  ==============  ==============  ==============  ==============

The largest difference left is ``lane3_rx_data[40]`` hold at SS (-2.7 ps), as before. The lane's
views carry the same effect: written one input at a time, the hold arcs of ``tx_crc[20]`` and
``tx_crc[25]`` would ease by up to 18.7 ps at SS and 9.5 ps at FF, and their setup arcs by 4.4 ps.
They were left as they are, because the top's layout was built and repaired against them and a
change would lay the top out again from its clock tree stage. Those arcs are pessimistic, so the top
keeps margin on those paths, and flat timing of all eight placements passed in the release run.
The lane's views should take the same setting at the next layout of the top. The flow's own stages also time such inputs together. This was not
changed, as it is a layout setting. After this change, ``make release-hashes`` finds the top's
three Liberty views different from ``runs/release_1_5.sha256`` (the other seven files equal), as
the list records release 1.5's views. The typical view and the ``shift`` mode were not compared.

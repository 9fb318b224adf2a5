Scan enable slew, flow against sign-off
=======================================

Runs slew-1 and agreement-1 start from release 1.3.1's routed top, the build of the release run
of commit ff9a75f (``6_final.def`` SHA-256 3f1a6e14...), and change nothing in it. The flow's side
is its own database and extraction (``6_final.odb``, ``6_final.spef``), timed in the router as
``flow/finish.tcl`` times them, at the slow and fast corners in both modes. Sign-off's side is the
folder of release run signoff-top-13: ``parasitics/SS.spef`` and ``FF.spef``, which are one and
the same file (``TT.spef`` too, from one set of RC rules), and its reports. Every tool ran on four
threads.

Sign-off reports only the worst slew pin of each mode and corner, so the slews of single nets were
read from sign-off's own timing script of that run, re-run in OpenROAD with its output folder
moved (97 to 122 s a corner). The re-run writes ``setup.rpt``, ``hold.rpt``, ``max_slew.rpt``,
``max_capacitance.rpt`` and ``min_period.rpt`` byte for byte as the release run did.

Cause
-----

Both modes hold ``scan_en`` by case analysis. The router's timer then propagates no transition
into the tree: each of its 1,379 buffers reads 0.0 ps at its output, at both corners, so each load
pin sees only its wire's own part of the slew. Sign-off's timer gives those outputs their Liberty
slew (140 to 233 ps at SS on the ten nets below) and adds the wire to it. The flow therefore reads
16% to 64% of sign-off's figure at the ten worst nets at SS (59% at the worst), and 2% to 95% over
the whole tree.

The wires are not where the two part. On the ten nets, total resistance in the flow's extraction
is 1.3% to 2.3% under sign-off's and total capacitance within 3.1%, the flow putting more of it to
ground and less into coupling. Both set the same cut resistances (17.2 ohm for V1 to V3, 11.8 for
V4 and V5, 8.2 for V6 and V7), each reads one extraction for every corner, and both timers take
the same Liberty files, which measure slew from 10% to 90% with a derate of 1. Two re-extractions
of run slew-1 show that the small difference in the wires lies in the extractor, not in its
settings: the router's extraction with sign-off's process corner and cut list gives the flow's
SPEF unchanged, and OpenROAD's extraction with the flow's settings gives sign-off's SPEF unchanged
(only the ``*DIVIDER`` line differs).

The experiments of run slew-1 change one thing at a time. Figures are the flow's slew over
sign-off's at the ten worst nets, and the slew at the worst of them (sign-off: 260.3 ps at SS,
197.1 ps at FF):

.. list-table::
   :header-rows: 1

   * - Session
     - SS, ten nets
     - SS worst
     - FF, ten nets
     - FF worst
   * - Router, flow's SPEF, case analysis held (the flow)
     - 0.16 to 0.64
     - 152.5
     - 0.31 to 0.83
     - 154.1
   * - Router, sign-off's SPEF, case analysis held
     - 0.16 to 0.65
     - 160.9
     - 0.32 to 0.85
     - 162.5
   * - Router, flow's SPEF, ``scan_en`` free
     - 0.97 to 1.01
     - 252.3
     - 0.96 to 1.00
     - 188.7
   * - OpenROAD, sign-off's script, flow's SPEF
     - 0.97 to 1.01
     - 252.4
     - 0.96 to 1.00
     - 188.6
   * - Router, sign-off's SPEF, ``scan_en`` free
     - 1.00
     - 260.2
     - 1.00
     - 197.2

Sign-off's extraction in the flow's session moves the worst net by 8 ps, and lifting the case
analysis alone moves it by 100 ps. With both, the router gives sign-off's slew at every net of the
tree within 0.5 ps, and its buffer output at the worst net 182.4 ps against sign-off's 182.5 ps.
The case analysis does not change the worst slacks, which were equal in every mode and corner with
it held and lifted. For OpenROAD, the flow's SPEF needed its ``*DIVIDER`` line changed to ``|``:
read as written, 525 nets whose instance names hold a ``/`` lost their parasitics.

The sizing step of the routed repair in ``flow/eco.tcl`` sizes the buffers whose loads the flow
reads over 110 ps at SS (two sizes over 150 ps). It reads the tree with the case analysis held,
so its thresholds rest on these figures, and not on sign-off reading the wires "about twice as
slowly", as its comment and the run record "Spare cells at both levels" say. On the start, 37 nets
read over 110 ps in sign-off and 4 in the flow.

Ten worst nets
--------------

Worst load-pin slew in ps by sign-off's reading at SS, and total wire resistance (ohm) and
capacitance (fF, ground and coupling) in each extraction. Each tool's R and C are the same at SS
and FF.

.. list-table::
   :header-rows: 1

   * - Net (driver, loads)
     - Worst load pin
     - SS sign-off
     - SS flow
     - FF sign-off
     - FF flow
     - R sign-off
     - R flow
     - C sign-off
     - C flow
   * - ``scan_en_0_680681`` (BUFx8, 8)
     - ``u_queue_mem.g_column_output[3].g_entry[1].u_gate/u_icg_copy1/SE``
     - 260.3
     - 152.5
     - 197.1
     - 154.1
     - 4849
     - 4772
     - 55.9
     - 55.2
   * - ``scan_en_0_959960`` (BUFx4, 16)
     - ``u_rx_align.g_capture[7].u_gate/u_icg_copy3/SE``
     - 252.4
     - 103.2
     - 158.9
     - 104.7
     - 4044
     - 3952
     - 39.6
     - 39.2
   * - ``scan_en_0_401402`` (BUFx8, 8)
     - ``u_queue_mem.g_column_output[0].g_entry[1].u_gate/u_icg/SE``
     - 250.9
     - 158.5
     - 195.2
     - 160.3
     - 4306
     - 4240
     - 49.6
     - 50.9
   * - ``net13918`` (BUFx2, 6)
     - ``load_slew14879/A``
     - 242.0
     - 55.6
     - 123.6
     - 56.4
     - 2501
     - 2450
     - 26.3
     - 26.6
   * - ``scan_en_0_120121`` (BUFx4, 15)
     - ``u_rx_align.g_capture[0].u_gate/u_icg_copy3/SE``
     - 216.9
     - 53.2
     - 114.5
     - 53.8
     - 3948
     - 3866
     - 38.2
     - 37.9
   * - ``scan_en_0_582583`` (BUFx6f, 13)
     - ``u_queue_mem.g_column_output[0].g_entry[2].u_gate/u_icg/SE``
     - 214.2
     - 136.5
     - 166.3
     - 137.6
     - 3922
     - 3869
     - 38.3
     - 39.5
   * - ``scan_en_0_724725`` (BUFx4, 15)
     - ``u_queue_mem.g_column_output[1].g_entry[2].u_gate/u_icg_copy2/SE``
     - 198.2
     - 73.1
     - 119.2
     - 74.5
     - 3303
     - 3231
     - 30.2
     - 30.5
   * - ``net13914`` (BUFx3, 11)
     - ``load_slew14875/A``
     - 197.8
     - 72.3
     - 119.0
     - 74.0
     - 2911
     - 2849
     - 27.2
     - 27.7
   * - ``scan_en_0_741742`` (BUFx2 LVT, 10)
     - ``load_slew14882/A``
     - 195.7
     - 30.6
     - 102.1
     - 31.6
     - 2343
     - 2297
     - 21.7
     - 22.1
   * - ``net13919`` (BUFx3, 7)
     - ``load_slew14880/A``
     - 194.6
     - 62.1
     - 110.2
     - 63.0
     - 2602
     - 2547
     - 29.4
     - 29.8

The worst of them stands at 81% of the 320 ps limit. The lanes' own pins (limit 262.5 ps) read
143.7 to 190.6 ps at SS.

Report lines at the worst net, in the flow's session with the case analysis held, then lifted,
then in sign-off's script (``report_slews``, rise and fall, least and greatest, in ps):

.. code-block:: text

   scan_en_buffer_0_680681/Y ^ 0.00:0.00 v 0.00:0.00
   u_queue_mem.g_column_output[3].g_entry[1].u_gate/u_icg_copy1/SE ^ 150.28:152.45 v 150.32:152.54

   scan_en_buffer_0_680681/Y ^ 175.64:180.70 v 133.56:137.46
   u_queue_mem.g_column_output[3].g_entry[1].u_gate/u_icg_copy1/SE ^ 246.95:252.35 v 217.52:221.95

   scan_en_buffer_0_680681/Y ^ 177.43:182.52 v 134.51:138.42
   u_queue_mem.g_column_output[3].g_entry[1].u_gate/u_icg_copy1/SE ^ 254.87:260.28 v 225.50:229.94

Sign-off's own items, and the worst fast-corner pin that the flow reports instead:

.. code-block:: text

   slew/func/SS  0 pins over; worst hold13024/Y 0.2815 ns (at most 0.32)
   slew/func/FF  0 pins over; worst u_queue_mem.g_column_output[3].g_entry[1].u_gate/u_icg_copy1/SE 0.1971 ns (at most 0.32)
   rebuffer11572/A                       320.00  167.00  153.00 (MET)

Fix
---

``flow/eco_parasitics.tcl`` holds the ECO stage's timing set-up. ``eco_read_parasitics DIR``
reads sign-off's ``SS.spef``, ``FF.spef`` or ``TT.spef`` into every scene, shift scenes included,
and stops when a file is missing, describes another design, or leaves a net with loads without
parasitics in part or whole. It then sets the wire values for what the ECO adds and reads the
constraints again. ``eco_with_scan_enable_free`` runs a script with the case analysis on
``scan_en`` lifted in both modes and restores it, so that the tree's slews, and any step that
sizes or buffers on them, are read as sign-off reads them, while slacks keep the constraints as
they are. ``eco_write_agreement`` writes the figures that ``checks/eco_timing_agreement.py``
compares with sign-off's ``report.json``.

The wire values were fitted over the 26,297 routed nets longer than 5 um, each net's length by
layer and its cuts in the DEF against its totals in sign-off's SPEF. Resistance fits to 0.7 ohm
rms (M2 29.7, M3 31.3, M4 18.1, M5 19.0, M6 11.9, M7 12.5 ohm/um, cuts about 0.5 ohm over
sign-off's settings for their landing metal), and capacitance to 2.0 fF rms against the lengths
alone. The finding leaves them as they were, since the wires were not the cause. The fit of the
flow's own extraction gives the same layers and cuts 0.5 ohm lower, so it would not serve.

The set-up as first written lost sign-off's parasitics on every net as soon as the ECO estimated
its new wires, because an estimate replaces them all (setup at SS fell from 29.7 to 0.0 ps, the lockup latch borrowing).
``eco_estimate_new_wires NETS DIR`` now estimates from the global routes, reads sign-off's files
again, and then reads the estimates of the named nets alone. A changed net must be named and its
global route made again first. Left unnamed, it stops the set-up. With one spare flop's scan
enable moved onto ``scan_en_0_680681``, the net read 265.9 ps at SS on its new global route, and
196.5 ps on its old one, against 260.2 ps before the change.

Agreement
---------

Run agreement-1 is ``make eco-timing-agreement`` on the start database and signoff-top-13's
folder (33 s). Worst slacks in ps:

======  ======  ======  ========  ===========  ======
Mode    Corner  Side    Sign-off  agreement-1  Diff.
======  ======  ======  ========  ===========  ======
func    SS      setup   32.27     29.70        -2.57
func    SS      hold    32.56     32.54        -0.02
func    FF      setup   45.98     45.65        -0.33
func    FF      hold    10.88     10.88        0.00
shift   SS      setup   349.23    349.21       -0.02
shift   SS      hold    32.56     32.54        -0.02
shift   FF      setup   369.64    369.64       0.00
shift   FF      hold    10.88     10.88        0.00
======  ======  ======  ========  ===========  ======

The worst slews are 281.3 against 281.5 ps at SS (``hold13024/Y``) and 197.2 against 197.1 ps at
FF, and every net of the tree agrees with sign-off's script within 0.47 ps at SS and 0.29 ps at FF.
The check allows 3.0 ps on slack and, on slew, 2.0 ps or 1% of sign-off's figure, whichever is
larger:

.. code-block:: text

   eco timing agreement: PASS, 16 figures within tolerance of sign-off's

The one slack apart by more than 0.4 ps is setup into the lockup latch ``scan_lockup_6``, where
the router's timer credits 9.9 ps of clock reconvergence pessimism between the launching rise and
the closing fall, and sign-off 18.8 ps. That path reads 29.7 ps in the router and 37.7 ps in
sign-off, whose worst is an output path at 32.3 ps. The error is on the safe side, and no
parasitics change it (the timer's same-transition mode takes the credit to 0 and the slack to
19.8 ps).

The same session on the flow's own extraction fails, and so do a folder without ``FF.spef`` and one
whose SPEF holds 1,000 of the 68,984 nets:

.. code-block:: text

   eco timing agreement: FAIL func SS setup 28.89 ps against sign-off's 32.27 ps (-3.37, tolerance 3.0)
   eco timing agreement: FAIL func FF slew at u_queue_mem.g_column_output[3].g_entry[1].u_gate/u_icg_copy1/SE 188.7 ps against sign-off's 197.1 ps (-8.4, tolerance 2.0)
   eco timing agreement: FAIL, 9 of 25 figures beyond tolerance or missing
   Error: session.tcl, 6 eco: no sign-off extraction .../FF.spef for scene fast
   eco: 67984 nets with loads lack parasitics in part or whole, first {lane0_rx_data[35]} ...

``make eco-timing-agreement-selftest`` runs the check on the cases in
``tests/cases/eco_timing_agreement``: agreement-1's figures pass, and the flow's extraction, the
slews read with the case analysis held (162.5 against 197.1 ps at FF), a line it cannot read, a
missing corner, another design, and missing figures or report are refused. With the check
replaced by one that passes everything, the self-test fails.

Estimating no net with ``eco_estimate_new_wires`` gave figures identical to agreement-1's. Naming
``scan_en_0_680681`` changed only that net, to 242.7 ps at SS and 173.3 ps at FF against the
extracted 260.2 and 197.2 ps.

Not checked
-----------

- The typical corner, and capacitance and fanout limits, were not compared. Sign-off's reports give
  no slew by net, and at SS its worst pin is not in the tree, so the table rests on the re-run of
  sign-off's script.
- The estimate of a net from its global route read the worst net 7% low at SS and 12% low at FF,
  and the ten nets' resistance 20% low to 3% high and capacitance 2% low to 18% high. A branch that the ECO
  changes is therefore judged only after routing, by the ECO's own sign-off.
- The reconvergence credit at opposite-edge latch paths differs between the timers, as above, and
  was not traced further.
- The sizing step of ``flow/eco.tcl`` still reads the tree with the case analysis held, and its
  comment still gives the old cause. It was not changed here.
- The changed-net leg moved one spare flop's scan enable onto ``scan_en_0_680681`` in the session
  alone. Detailed routing and extraction of such a change were not run.

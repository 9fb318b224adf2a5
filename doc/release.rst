Kuldiga-LNK releases
====================

Each release is named by its commit; the repository holds no tags. Release 1.6 is commit
306bd98 (its first release build, commit 07b941f, was not signed off at the top), release 1.5 is commit b757600, release 1.4 is commit 56216ac, release 1.3.1 is commit ff9a75f, release 1.3 commit 4747350, release 1.2 commit 80c2fc4, release 1.1 commit f19258e and
release 1.0 commit 29e4464. Releases 1.0 to 1.2 and release 1.3.1 were each built and signed off
by one ``make signoff`` from a clean checkout of their commit with an empty build folder, gave
SIGNOFF PASS at every level under the sign-off command's release bars, passed the project's own
checks, and left ``signoff/pending`` empty. The run records "Release 1.3.1 run", "Release 1.2
run", "Release 1.1 run" and "Release run" (release 1.0) give the verdict lines, checks and
hand-off manifests. Release 1.3's release run is one ``make signoff SIGNOFF_FLAGS=--release`` of
commit 4747350 from a clean checkout, with the sign-off runs signoff-lane-12 and signoff-top-10,
the project's checks flat-12 and compare-7, and the hand-off release-1.3. Its run record is
"Release 1.3 run". It gave SIGNOFF PASS at the lane (28 checks) and SIGNOFF FAIL at the top on its
design check alone (29 passed), which refuses the top's bench of eighteen runs, and every project
check passed. Release 1.3.1 signs off release 1.3's layouts with the top bench in seven runs.

Rebuilding a release
--------------------

Check out the release's commit into a clean folder, link ``build/`` to an empty folder and run
``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff HANDOFF_RUN=NAME``. Each commit
builds what its release holds:

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Release
     - Commit
     - What ``make signoff`` builds and signs off
   * - 1.6
     - 306bd98
     - Both levels, the top laid out again from the RTL with the egress read-ahead entries and
       the lane as release 1.3's layout (``runs/release_1_6.sha256`` lists both levels); the
       sign-off of the lane and the top, and the project's checks.
   * - 1.6, first build
     - 07b941f
     - Release 1.5's layouts, byte for byte, with the top's views timed one input of a gate at a
       time; the sign-off of the lane and the top, whose top bench run ``bank_meet`` fails and
       stands with its checks in ``signoff/pending``, and the project's checks.
   * - 1.5
     - b757600
     - Both levels from the RTL, which holds ``INSTANCE_BLOCK`` and ``ADDR_DROP_INSTANCES``, with
       their spare cells unused; the lane's final DEF and views equal release 1.3's
       (``runs/release_1_5.sha256`` lists both levels); the sign-off of the lane and the top, and
       the project's checks.
   * - 1.4
     - 56216ac
     - Release 1.3.1's layouts, byte for byte, checked against ``runs/release_1_3.sha256``; the
       drop flag ECO on the routed top in metal alone; the sign-off of the lane, the frozen top
       and the ECO'd top; the project's checks of both. ``make handoff`` copies the ECO'd top's
       views in place of the top's, as the release did with ``make handoff
       HANDOFF_RUN=release-1.4 HANDOFF_COMMIT=56216ac
       HANDOFF_PREVIOUS=runs/manifest_release_1_3_1.csv``.
   * - 1.3.1
     - ff9a75f
     - Release 1.3's layouts, byte for byte, the sign-off of the lane and the top with the top
       bench in seven runs, and the project's checks.
   * - 1.3
     - 4747350
     - Both levels with their spare cells, from the RTL that holds ``INSTANCE_BLOCK``, the
       sign-off of the lane and the top, and the project's checks.
   * - 1.2
     - 80c2fc4
     - Both levels as release 1.1, the functional ECO on the routed top, and the sign-off of the
       lane, the frozen top and the patched top. ``make handoff`` there copies the patched top's
       views in place of the top's, as the release did with ``make handoff HANDOFF_RUN=release-1.2
       HANDOFF_COMMIT=80c2fc4``.
   * - 1.1
     - f19258e
     - Both levels.
   * - 1.0
     - 29e4464
     - Both levels, with ``FLOW_THREADS=8`` added to ``make signoff`` (see "Rebuilding release
       1.0").

The main line rebuilds no earlier release. Its RTL holds ``INSTANCE_BLOCK`` and
``ADDR_DROP_INSTANCES``, and both levels are laid out from it with their spare cells unused.
Release 1.4's patches, terms, ECO stage, checks, bench make file and configuration stay in the
tree but are outside the build and CI, and they run only at commit 56216ac. Every release is
therefore rebuilt from its own commit.

Release 1.6
-----------

What changed from release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Two read-ahead entries beside the egress FIFO read flits before their fabric credits, so that
  queue heads that the fabric's grants bring into one SRAM bank no longer idle ``fab_tx``. The
  egress FIFO has three entries, and the wide registers of the flit path store their complement.
  The top bench's eighth run, ``bank_meet``, fails on release 1.5's scheduler and passes now
  (run record "Queue heads brought into one bank").
* The top is laid out again from the RTL at a placement density of 0.55, and its routed repair
  sizes the reset trees' buffers with the scan enable tree's. The lane is release 1.3's layout.
* The top's timing views time each input of a gate on its own, as flat timing does, so the top's
  abstract lies within 5 ps of flat timing at every compared port figure.
* ``make bench-top`` counts a run that fails as open while ``signoff/pending`` holds it.

The first release build, commit 07b941f, had the views and the bench run but release 1.5's
scheduler and layouts; its top failed ``bank_meet`` and was not signed off (run record "Release
1.6 run").

Release 1.5
-----------

What changed from release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 mends four faults that a check of release 1.4 at its ports found, puts the top's
``core_clk`` sinks at the planned insertion, and lays the top out again from the RTL. The run
record "Release 1.5 faults" gives each fault's rule, test, cause and figures before and after.

* ``ADDR_DROP_INSTANCES`` stands in the RTL, the reference model and the top bench, and the top is
  laid out with it; no spare cell is used.
* The staging FIFO has 11 entries, so it covers the fabric loop of 8 cycles that the interface
  allows (scenario ``fabric_turnaround``).
* A replay read in flight when the link leaves RUN is no longer sent (scenario ``replay_exit`` and
  a check in every scenario).
* Each queue takes a bank offset when it starts from empty, so that queues filled together keep
  their heads in different banks and the egress scheduler can read two of them in one cycle
  (scenario ``bank_turn``).
* The assertions of the lane and the top hold only on states that legal operation reaches, so a
  power-up with ``rx_fclk`` stopped no longer fires them (lane run ``lane_late_rx_clock``). The
  logic is unchanged.
* A chain of delay cells ahead of the ``core_clk`` multiplexer puts the top's flops and SRAM clock
  pins at 450 to 590 ps at SS, and the per-lane sheet checks that band.
* The top's routed repair runs to a hold floor of 14 ps by the flow's extraction.
* The top's sign-off plants the four drop flag faults and a replay sent outside RUN.

Release 1.4
-----------

What changed from release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 adds ``ADDR_DROP_INSTANCES`` (ring address 0x00B) to release 1.3.1's routed top in
the metal and via layers alone. The RTL, the testbench and the reference model in ``rtl/``,
``tb/`` and ``model/`` stay release 1.3.1's, so ``make`` still rebuilds release 1.3.1, and ``make
release-hashes`` checks it.

* The interface and the specification give the register, its set and clear rules and its resets,
  and the review record covers DR-18 to DR-22. The RTL, model and bench changes are the patches in
  ``eco/drop_flags``, which make applies to a copy in ``build/eco/drop_flags``; ``make eco-bench``
  runs the patched bench with its receive latency monitors.
* The gate-level change is ``eco/drop_flags/terms.txt``, 8 registers and 60 gates in the spare
  clusters' masters, proved equal to the patched RTL's synthesized netlist.
* ``make eco`` (``flow/eco_layout.mk``) checks the start against the release hashes, lays the
  terms onto the top's spares, repairs slew with spare BUFx4 cells and hold with spare inverter
  pairs, routes the changed nets alone, and writes the GDS; ``make eco-views`` writes the ECO'd
  top's views from its sign-off extraction. ``signoff/lnk_top_eco.toml`` signs the ECO'd top off
  with the same limits, a ``[frozen]`` table and the ECO's goals, and ``make eco-checks`` runs
  the project's checks on it.
* The flow's extraction and sign-off's read the top's scan enable slews apart; the run record
  "Scan enable slew, flow against sign-off" gives the cause, and the ECO stage times on
  sign-off's extraction.
* The hand-off views of the top are the ECO'd top's. The lane's are release 1.3.1's.

The targets above (``make eco``, ``make eco-views``, ``make eco-checks`` and ``make eco-bench``)
are those of commit 56216ac. The main line holds the register in its RTL and does not build them.

Runs behind the figures of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's layout runs are eco-5 to eco-19 and its recorded sign-off runs signoff-eco-5 to
signoff-eco-7 (run record "Release 1.4 ECO"). ``runs/signoff.csv`` holds the ECO'd top's figures
from signoff-eco-6, and its power from signoff-eco-7. The release run built both levels and the
ECO again from a clean checkout of commit 56216ac (run record "Release 1.4 run").

Release 1.3.1
-------------

What changed from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3.1 changes the top's bench alone. The RTL, the constraints, the flow, the limits and
both layouts are release 1.3's, and ``make release-hashes`` finds both levels' final DEFs and
views equal to ``runs/release_1_3.sha256`` in the release run.

* The top bench runs its eighteen scenarios in seven runs (commit 94e4af1). ``workload``,
  ``ppm_plus``, ``ppm_minus`` and ``window_edges`` stay runs of their own. ``resets``,
  ``recovery`` and ``instances`` start with the scenario that needs a fresh reset and go on with
  the others on the running link. Each scenario prints its start and its result, and a run fails
  if any of its scenarios fails. The design check's limit of twelve runs holds, the runs take
  under 40 s together, and the pending row of release 1.3 is gone. The specification's section
  "Verification" gives every scenario with its run, its start state and its checks.
* Where a running link showed that a scenario assumed a fresh one, the bench was mended:
  ``reset_lane`` chooses its release on ``ring_clk`` edges, ``block_readback`` compares
  ``QUEUE_LOST`` with its own start, and a scenario starts with no instance blocked. Two checks
  were added and one made to see what it names (commits cda805a and 22a6996). The run record
  "Top bench in seven runs" gives each change.
* The sign-off command's fault check plants a fault that only the last scenario of run
  ``instances`` sees, and requires that run to fail (commit 9c405c2).

Runs behind the figures of release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3.1's recorded run of the top ran on a scratch copy of release 1.3's release build,
whose layout stages the flow found up to date, and wrote the top's figures in
``runs/signoff.csv``. The release run then built both levels again from a clean checkout of
commit ff9a75f and found them equal to release 1.3's.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Run
     - Commit
     - What it gave
   * - signoff-top-11
     - cda805a
     - the top's whole sign-off, recorded, stopped after 27 minutes once mutant 107 had survived
       (19 of 20 control mutants); every check up to ``drc`` had passed
   * - signoff-top-12
     - 22a6996
     - the top's whole sign-off, recorded: ``SIGNOFF PASS lnk_top: 30 passed``, the bench's seven
       runs in 29.7 s, 30 of 30 and 20 of 20 mutants, 98.7% of lines and 97.4% of branches
   * - signoff-lane-13
     - ff9a75f
     - the lane's sign-off with the release bars: ``SIGNOFF PASS lnk_lane: 28 passed``, the record
       check 20 of 20 equal
   * - signoff-top-13
     - ff9a75f
     - the top's sign-off with the release bars: ``SIGNOFF PASS lnk_top: 31 passed``, the fault
       check among them, the record check 24 of 24 equal
   * - flat-13
     - ff9a75f
     - the project's checks, all PASS, with figures byte for byte those of flat-12, and the
       release hashes: 10 files equal to ``runs/release_1_3.sha256``
   * - compare-8
     - ff9a75f
     - the top's abstract against flat timing: 42 port figures at 2 corners, largest difference
       3.2 ps, none over 5.0 ps
   * - release-1.3.1
     - ff9a75f
     - ``make handoff HANDOFF_RUN=release-1.3.1 HANDOFF_COMMIT=ff9a75f`` against release 1.3's
       manifest: 20 views, ``runs/manifest_release_1_3_1.csv``; 16 the same, and the GDS and SPEF
       of both levels different only in the date that each carries

Open items and weaknesses of release 1.3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty. Release 1.3's weaknesses below stand, as its layouts do, but for its
open row, which is gone. The bench's time is a sum of seven simulations side by side that varies
by up to a fifth between repeats (27.9 to 34.6 s idle), gate-level simulation starts each run and
not each scenario from random states, and no scenario shows that a write clears lane 5's marker
errors. The run record "Top bench in seven runs" lists them.

Release 1.3
-----------

What changed from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 builds the ``INSTANCE_BLOCK`` register into the base design and adds spare cells at
both levels, so that the next logic change can be made in metal alone. The ports, registers,
constraints and limits are release 1.2's.

* ``INSTANCE_BLOCK`` is in the base (commit 53dbb01). ``rtl/`` and ``tb/`` hold release 1.1's
  files with release 1.2's patches applied, the reference model holds the windows and the block,
  and the top bench runs the six block runs beside its twelve (``make bench-top`` runs all
  eighteen). The top is built from this RTL by the ordinary flow, and nothing is patched. The
  specification's E3 row and the design review record (DR-15 to DR-17) were brought up to date
  with it.
* Both levels carry spare cells (commit 12b7259). A cluster holds 21 cells, two scan registers,
  18 gates and a tie-low cell, in 2.0995 um2. The clusters stand on a grid designed from each
  floorplan, are placed, tied and locked before global placement, and belong to no chain or clock
  tree. The first layouts hold 8 clusters in the lane and 80 at the top, and so do the final
  layouts of release 1.3 (run flat-11). The spare check (``make spare-check``, run by ``make
  signoff``) measures their area and reach on the final layouts and holds them to their placed
  layouts. The specification's section "Spare cells", the interface document and the
  integration notes ("Changes in metal alone") describe them, and the run record "Spare cells at
  both levels" gives the grid, the figures and the timing against release 1.1.
* Three areas of the top that hold no logic lose their rows (commit 12b7259): the east end beyond
  a 14 um channel east of the last SRAM, the strip beside lane 7, and the west between the 6.48 um
  column beside the pins and the west logic. The spare grid need not reach them, which takes the
  top from 101 clusters to 80. The outline, the pins and the places of the lanes and SRAMs are
  release 1.2's.
* The ECO machinery leaves the main line: the patches and terms in ``eco/instance_block``, the
  ECO's flow, picture and comparison scripts, its design and sign-off configurations, the reroute
  check and the ECO's steps in ``tools/``. They stay in commit 80c2fc4, from which release 1.2 is
  rebuilt. ``make signoff`` builds and signs off the two levels alone, writes the top's views from
  its sign-off extraction, and runs the project's checks, the spare check among them.
* ``make release-hashes`` compares a build with release 1.3's final DEFs and views in place of
  release 1.1's. ``runs/release_1_3.sha256`` lists both levels' final DEFs and their LEF and
  Liberty views (the GDS streams carry their date and are left out), written by
  ``checks/release_hashes.py`` from the build of runs signoff-lane-11 and signoff-top-9.

Runs behind the figures of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layouts that the recorded runs measured were built from commit 020d5af, whose layout files
are those of commit 4747350. Their figures stand in ``runs/signoff.csv``, against which the
release bars compare (the top's endpoint and exception counts there stay those of release 1.1's
recorded run), and they are the release 1.3 figures of the README, the specification and the
integration notes. The release run builds the same sources again from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Run
     - Commit
     - What it gave
   * - signoff-lane-11
     - 020d5af
     - the lane's whole sign-off, recorded: ``SIGNOFF PASS lnk_lane: 27 passed; not
       applicable: frozen, macros, antenna, rebuilt, levels, faults, record``
   * - signoff-top-9
     - 020d5af
     - the top's bench, placement, size, slack and routing checks, recorded, and its power in a
       second ``--only power`` run with the lane's run beside it, all passed. The other checks of
       the top were not run here.
   * - flat-11
     - 020d5af
     - flat timing of the top with all eight lane placements on the netlists and extraction of
       those runs, the per-lane sheet, the cell mix, the scan shift simulation of every chain,
       the four-state simulation, the PHY-side pin order, the repeater count of both levels and
       the spare check, all PASS
   * - compare-6
     - 020d5af
     - the top's abstract against flat timing: 42 port figures at 2 corners, largest difference
       3.2 ps, none over 5.0 ps
   * - signoff-lane-12
     - 4747350
     - the lane's sign-off with the release bars: ``SIGNOFF PASS lnk_lane: 28 passed``, the
       record check 20 of 20 within 2%
   * - signoff-top-10
     - 4747350
     - the top's sign-off with the release bars: ``SIGNOFF FAIL lnk_top (not signed off): 29
       passed; failed: design``, the design check's ``bench/runs: 18 runs (at most 12)``; the
       record check 24 of 24 within 2%
   * - flat-12
     - 4747350
     - the project's checks, all PASS, with figures byte for byte those of flat-11, and the
       release hashes: 10 files equal to ``runs/release_1_3.sha256``
   * - compare-7
     - 4747350
     - the top's abstract against flat timing: 42 port figures at 2 corners, largest
       difference 3.2 ps, none over 5.0 ps
   * - release-1.3
     - 4747350
     - ``make handoff HANDOFF_RUN=release-1.3 HANDOFF_COMMIT=4747350`` against release 1.2's
       manifest: 20 views, ``runs/manifest_release_1_3.csv``

Views of the release 1.3 run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off copied 20 views, listed with their sizes and SHA-256 in ``runs/manifest_release_1_3.csv``
and in the run record "Release 1.3 run". Against release 1.2's manifest, both LEF views, both
constraint sets and the pin order are the same, and the GDS, Liberty views, netlists, SPEF and
per-lane sheet of both levels have changed with the rebuilt layouts.

Open items and weaknesses of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At commit 4747350 ``signoff/pending`` holds one row, ``lnk_top:design:bench/runs``: the top
bench's eighteen runs against the twelve that the design check allows (``18 runs (at most
12)``), listed as a fault of the command, whose bench check runs and passes all eighteen. The
top's sign-off therefore cannot give SIGNOFF PASS while the row stands, and the release bars
allow nothing open (signoff-top-10 gave SIGNOFF FAIL on that check alone). The lane's
repeaters off its clock tree rose to 1,818 (run flat-11), 11 under the target of 1,829 and 148
over release 1.1's 1,670. The spares have these weaknesses:

* The spare check measures a straight Manhattan distance from a cell's centre to the centre of a
  cluster's bounding box, across any SRAM or lane between them, so a wire to a cluster within
  reach can be longer than the reach.
* Nothing checks that the grid stays regular. The check measures area, reach, ties and the match
  with the placed layout.
* The NAND2, NOR2, NAND3, NOR3, AOI21, OAI21 and XOR2 are xp sizes, the kit's smallest drives, so
  a spare that drives a long wire needs the cluster's BUFx4.
* A spare register can only be clocked from a ``core_clk`` leaf within its reach.
* The top's spares take 1.61% of its design cells in the final layout of release 1.3 (run
  flat-11), and took 1.76% at placement in the first layout, about 0.24% under the 2% and room
  for ten more clusters.
* No change has been made with the spares yet, so the 15 um reach in the control band has not
  been shown to close timing on the address check.

Only the ``func`` and ``shift`` modes are signed off; capture at speed is not.

Release 1.2
-----------

What changed from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds one register, ``INSTANCE_BLOCK`` at ring address 0x00A. Bit i stops every remote
request of GPU instance i at the address check, so firmware can shut out an instance that is
reset or has faulted in one write, without rewriting its windows. The interface document gives the
register, the first request that sees a write and the case of a write and a request in one cycle.

The change came after hand-off, so it is a functional ECO on release 1.1's routed top:

* The frozen RTL, testbench, constraints and flow are those of release 1.1, and ``make`` in
  commit 80c2fc4 still rebuilds release 1.1: ``make release-hashes`` finds both levels' final DEFs and views equal to
  that release's (``runs/release_1_1.sha256``).
* ``eco/instance_block`` holds the RTL, reference model and bench patches and the ECO's terms.
  ``make eco`` applies the patches to a copy, synthesizes the patched RTL with the frozen script,
  proves the patch on the synthesized netlists, and patches the routed top: 8 new registers and
  56 gates, 2 frozen gates removed, no start cell moved, the lane untouched. The run record
  "INSTANCE_BLOCK ECO on the routed top" gives the cones, cells, nets, chains and timing.
* The patched top has its own sign-off configuration (``signoff/lnk_top_eco.toml``) with the same
  limits, a ``[frozen]`` table whose start is release 1.1's routed top, and the ECO's own goals.
* The top's views are written from the sign-off command's extraction, so the abstract agrees with
  flat timing (see "Top abstract against flat timing"). The lane's views are unchanged.
* The bench patch adds six runs on the new register, and extends ``window_edges`` and
  ``workload`` (the latter took 0x00A for an unused address).

Runs behind the figures of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it gave
   * - signoff-lane-10
     - the lane's sign-off with the release bars on the layout of release 1.1
   * - signoff-top-8
     - the frozen top's sign-off with the release bars, the ECO's start, on the layout of release
       1.1
   * - signoff-eco-4
     - the patched top's sign-off with the release bars, on the layout of the recorded run
       signoff-eco-1
   * - flat-10
     - flat timing, cell mix, scan shift, four-state simulation, pin order, repeater count and
       release hashes of the frozen levels
   * - flat-eco-2
     - the same checks on the patched top with its lanes, the per-lane sheet of the hand-off, and
       the reroute count
   * - compare-5
     - the patched top's abstract against flat timing
   * - release-1.2
     - the hand-off views and their manifest

Views of the release 1.2 run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff HANDOFF_RUN=release-1.2 HANDOFF_COMMIT=80c2fc4``. The last column is the manifest's
own, against release 1.1's manifest; the lane's GDS and SPEF differ only in the date that each
carries.

.. list-table::
   :header-rows: 1
   :widths: 34 14 24 28

   * - File
     - Bytes
     - SHA-256
     - Against release 1.1
   * - ``lnk_lane/lnk_lane.gds``
     - 21,471,066
     - ``450798021eb6ef86``...
     - changed
   * - ``lnk_lane/lnk_lane.lef``
     - 62,593
     - ``c20292b3c01bd462``...
     - same
   * - ``lnk_lane/lnk_lane_ss.lib``
     - 1,149,249
     - ``a4eb3293cfa138ba``...
     - same
   * - ``lnk_lane/lnk_lane_tt.lib``
     - 1,136,086
     - ``173555f54928dd6c``...
     - same
   * - ``lnk_lane/lnk_lane_ff.lib``
     - 1,133,649
     - ``1b9a979a824aabc1``...
     - same
   * - ``lnk_lane/lnk_lane.v``
     - 1,922,019
     - ``3c4878c45db540f9``...
     - same
   * - ``lnk_lane/lnk_lane_nominal_rc.spef``
     - 27,611,126
     - ``48936e8940b989d0``...
     - changed
   * - ``lnk_lane/lnk_lane.func.sdc``
     - 3,318
     - ``0800094f64fdbe3d``...
     - same
   * - ``lnk_lane/lnk_lane.shift.sdc``
     - 1,537
     - ``cc8a72424da2fe63``...
     - same
   * - ``lnk_top/lnk_top.gds``
     - 166,446,114
     - ``fe9d775ba1c26777``...
     - changed
   * - ``lnk_top/lnk_top.lef``
     - 355,937
     - ``d497292bc15d0298``...
     - same
   * - ``lnk_top/lnk_top_ss.lib``
     - 5,513,741
     - ``e8bd007b250fe3b4``...
     - changed
   * - ``lnk_top/lnk_top_tt.lib``
     - 5,286,945
     - ``85ed6f314e4e9995``...
     - changed
   * - ``lnk_top/lnk_top_ff.lib``
     - 5,372,266
     - ``5e099ce12bd6cc37``...
     - changed
   * - ``lnk_top/lnk_top.v``
     - 8,556,408
     - ``fcb05d984c411566``...
     - changed
   * - ``lnk_top/lnk_top_nominal_rc.spef``
     - 142,163,834
     - ``e6237913c28b3377``...
     - changed
   * - ``lnk_top/lnk_top.func.sdc``
     - 4,262
     - ``d70ca981e049b54f``...
     - same
   * - ``lnk_top/lnk_top.shift.sdc``
     - 4,346
     - ``2935cd7a91ba6f8c``...
     - same
   * - ``pin_order.csv``
     - 75,501
     - ``4affbbd0b7b2bb69``...
     - same
   * - ``lane_sheet.csv``
     - 13,871
     - ``e37411e767ac80bb``...
     - changed

Open items and weaknesses of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing stands in ``signoff/pending``. The README lists the weaknesses that stay open, among them
the lack of spare cells for a later change, a patch written by hand and proved rather than computed
by a tool, a block boundary one edge late that the bench cannot tell, the ECO's six bench runs
outside the sign-off command's own bench, and those of release 1.1. Only the ``func`` and
``shift`` modes are signed off; capture at speed is not.

Release 1.1
-----------

What changed from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 takes back the repeaters that the flow added after synthesis, at their cause, and
keeps every figure of release 1.0. No RTL, constraint, testbench or limit changed.

* Delay cells (``HB1xp67`` to ``HB4xp67``) are free only while hold is repaired; setup and
  design repair no longer take them as slow buffers (commit a456190).
* Design repair runs with no fanout limit, which had strung buffers into chains on wide nets;
  Liberty's slew and load limits stay (commit a456190).
* The scan enable tree is built from compact clusters, bounded in loads and, at the top, in
  load capacitance, and timing repair holds it, since both modes hold ``scan_en`` constant
  (commits a456190, a53bd4a, f98844a).
* The router's noise cures, which buffered every net over or into a lane or an SRAM to sharpen
  its edges, are off at the top; no sign-off limit asks for them (commit b7c29c1).
* Top nets that span more than 80 um are routed on M6 and M7 (commit a456190).
* The top's routed repair runs below slack floors of 12 ps of setup and 11 ps of hold and aims
  at 20 ps and 11 ps, so that the signed-off margins stay above release 1.0's (commits 8b2e181,
  ef08795).
* The layout stages run on 8 threads by default (4 before); the router's results depend on the
  thread count (commit b7c29c1).
* ``make buffer-count`` counts the lane as well as the top, by the same net classes and the same
  split by operation and stage (commit b38e76f).
* The hand-off carries one SPEF a level, ``<level>_nominal_rc.spef``, in place of two equal
  files named SS and FF, and stops if the sign-off extraction of the two corners ever differs
  (commit 28ad771).

The figures of both releases stand side by side in the README, and the run records "Repeater
recovery: delay cells, fanout chains and the scan enable tree" and "Repeater recovery at the top:
noise cures and long nets" give the causes, the runs and the counts by class.

Contents
~~~~~~~~

* The RTL of both levels (``rtl/``), frozen as the freeze record in ``runs/`` lists, with the
  specification, the interface document, the design review record and the integration notes
  (``doc/``).
* The testbenches of both levels (``tb/``), the reference model (``model/``) and the protocol
  models (``formal/``).
* The constraints of both modes (``constraints/``), the flow from synthesis to GDS and the views
  (``flow/``, ``tools/``), the sign-off configurations (``signoff/``) and the project's own checks
  (``checks/``).
* The hand-off views, which are not committed: ``make signoff handoff`` on a clean checkout of
  the release commit builds both levels and copies GDS, LEF, Liberty at SS, TT and FF, the final
  netlist, one SPEF a level, both modes' constraints, the PHY-side pin order and the per-lane
  sheet into ``build/handoff``, with a manifest of sizes, SHA-256 checksums, the run and the
  commit. The manifest of the release run is summarized below.

Tools
~~~~~

The flow ran on the installed synthesis, place-and-route, simulation and equivalence tools whose
versions and steps ``tools/README.rst`` lists, with OpenROAD for pictures, KLayout for the GDS
merge, Verilator for the benches, OpenSTA for flat timing, Yosys for the scan shift models, and
the machine's ``signoff`` command 1.6d for sign-off.

Runs behind the figures
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Run
     - Commit
     - What it gives
   * - signoff-lane-9
     - f19258e
     - the sign-off command with its release bars on the lane: ``SIGNOFF PASS lnk_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults``
   * - signoff-top-7
     - f19258e
     - the same on the top: ``SIGNOFF PASS lnk_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults``
   * - flat-9
     - f19258e
     - flat timing of the top with all eight lane placements, the per-lane sheet and the cell
       mix, the scan shift simulation of every chain, the four-state simulation, the PHY-side pin
       order and the repeater count of both levels, from the same ``make signoff``
   * - signoff-lane-8, signoff-top-6
     - f98844a, ef08795
     - the recorded runs, on the same layouts, whose figures ``runs/signoff.csv`` holds and
       against which the release bars compare
   * - rebuild-1.0
     - 29e4464
     - release 1.0 built again, its repeater counts and the split of its power
   * - compare-3
     - ef08795
     - the top's Liberty abstract against flat timing, on the release 1.1 layouts

Views of the release 1.1 run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 38 14 48

   * - File
     - Bytes
     - SHA-256
   * - ``lnk_lane/lnk_lane.gds``
     - 21,471,066
     - ``456438fdbea2b174``...
   * - ``lnk_lane/lnk_lane.lef``
     - 62,593
     - ``c20292b3c01bd462``...
   * - ``lnk_lane/lnk_lane_ss.lib``
     - 1,149,249
     - ``a4eb3293cfa138ba``...
   * - ``lnk_lane/lnk_lane_tt.lib``
     - 1,136,086
     - ``173555f54928dd6c``...
   * - ``lnk_lane/lnk_lane_ff.lib``
     - 1,133,649
     - ``1b9a979a824aabc1``...
   * - ``lnk_lane/lnk_lane.v``
     - 1,922,019
     - ``3c4878c45db540f9``...
   * - ``lnk_lane/lnk_lane_nominal_rc.spef``
     - 27,611,126
     - ``11504cccb223b564``...
   * - ``lnk_lane/lnk_lane.func.sdc``
     - 3,318
     - ``0800094f64fdbe3d``...
   * - ``lnk_lane/lnk_lane.shift.sdc``
     - 1,537
     - ``cc8a72424da2fe63``...
   * - ``lnk_top/lnk_top.gds``
     - 166,255,026
     - ``cd9eb868a056f956``...
   * - ``lnk_top/lnk_top.lef``
     - 355,937
     - ``d497292bc15d0298``...
   * - ``lnk_top/lnk_top_ss.lib``
     - 5,636,923
     - ``6d8e92c7abbf8ec5``...
   * - ``lnk_top/lnk_top_tt.lib``
     - 5,388,006
     - ``b4c09a9fa52db032``...
   * - ``lnk_top/lnk_top_ff.lib``
     - 5,478,175
     - ``36a0d5a9f605752f``...
   * - ``lnk_top/lnk_top.v``
     - 8,545,959
     - ``b8ea322b84394063``...
   * - ``lnk_top/lnk_top_nominal_rc.spef``
     - 141,822,387
     - ``e5ac92ec912eb08d``...
   * - ``lnk_top/lnk_top.func.sdc``
     - 4,262
     - ``d70ca981e049b54f``...
   * - ``lnk_top/lnk_top.shift.sdc``
     - 4,346
     - ``2935cd7a91ba6f8c``...
   * - ``pin_order.csv``
     - 75,501
     - ``4affbbd0b7b2bb69``...
   * - ``lane_sheet.csv``
     - 13,871
     - ``255b60aac11d85ee``...

Open items and weaknesses of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing stood in ``signoff/pending``. Its weaknesses were the top's size against its plan, the
lane's power (+0.4% against release 1.0, from its clock tree), the SRAM estimates, and the top
abstract's distance from flat timing (up to 22.9 ps on the ring outputs in run compare-3, on the
release 1.1 layouts), whose cause release 1.2 found and mended. Only the ``func`` and ``shift``
modes were signed off; capture at speed was not.

Release 1.0
-----------

Release 1.0 is commit 29e4464. Its figures are in the README beside release 1.1's, and its run
record "Release run" gives its verdicts (runs signoff-lane-7, signoff-top-5 and flat-7).

Rebuilding release 1.0
~~~~~~~~~~~~~~~~~~~~~~

Check out commit 29e4464 into a clean folder, link ``build/`` to an empty folder, and run
``make signoff SIGNOFF_FLAGS=--release FLOW_THREADS=8`` and then ``make handoff``. The release
run ran its layout stages on eight threads, while that commit's default is four, and the
router's results depend on the thread count. Run rebuild-1.0 did this for the layouts
(``make backend-lnk_lane backend-lnk_top FLOW_THREADS=8`` on commit 29e4464): the Liberty views
at SS, TT and FF and the LEF of both levels came out byte for byte equal to the release 1.0
manifest below. Its GDS files differ from the manifest's: a GDS stream carries the date on which
it was written, and the rebuilt streams were not compared further.

Views of the release 1.0 run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 38 14 48

   * - File
     - Bytes
     - SHA-256
   * - ``lnk_lane/lnk_lane.gds``
     - 21,794,990
     - ``29ad7acc2ce36cf4``...
   * - ``lnk_lane/lnk_lane.lef``
     - 62,593
     - ``c20292b3c01bd462``...
   * - ``lnk_lane/lnk_lane_ss.lib``
     - 1,149,139
     - ``0d6f40971cc6a997``...
   * - ``lnk_lane/lnk_lane_tt.lib``
     - 1,112,494
     - ``8e8deaeb0a5fcf37``...
   * - ``lnk_lane/lnk_lane_ff.lib``
     - 1,132,961
     - ``6b8acc3da920706a``...
   * - ``lnk_lane/lnk_lane.v``
     - 1,973,520
     - ``3df19ea40d90dd12``...
   * - ``lnk_lane/lnk_lane_SS.spef``
     - 28,074,500
     - ``af2fe57a094f03b4``...
   * - ``lnk_lane/lnk_lane_FF.spef``
     - 28,074,500
     - ``af2fe57a094f03b4``...
   * - ``lnk_lane/lnk_lane.func.sdc``
     - 3,318
     - ``0800094f64fdbe3d``...
   * - ``lnk_lane/lnk_lane.shift.sdc``
     - 1,537
     - ``cc8a72424da2fe63``...
   * - ``lnk_top/lnk_top.gds``
     - 159,641,020
     - ``83ef4bab843d2bf9``...
   * - ``lnk_top/lnk_top.lef``
     - 355,937
     - ``d497292bc15d0298``...
   * - ``lnk_top/lnk_top_ss.lib``
     - 5,886,155
     - ``07bce081b4b79bdf``...
   * - ``lnk_top/lnk_top_tt.lib``
     - 5,659,123
     - ``83002ddf7a22411a``...
   * - ``lnk_top/lnk_top_ff.lib``
     - 5,737,827
     - ``7c7c2cda963e769d``...
   * - ``lnk_top/lnk_top.v``
     - 10,361,279
     - ``2f2de8c983167427``...
   * - ``lnk_top/lnk_top_SS.spef``
     - 147,076,747
     - ``01707d5de24b7616``...
   * - ``lnk_top/lnk_top_FF.spef``
     - 147,076,747
     - ``01707d5de24b7616``...
   * - ``lnk_top/lnk_top.func.sdc``
     - 4,262
     - ``d70ca981e049b54f``...
   * - ``lnk_top/lnk_top.shift.sdc``
     - 4,346
     - ``2935cd7a91ba6f8c``...
   * - ``pin_order.csv``
     - 75,501
     - ``4affbbd0b7b2bb69``...
   * - ``lane_sheet.csv``
     - 13,869
     - ``bec2f2a0798f1c6a``...

Open items of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing stood in ``signoff/pending``. Its weaknesses were the top's 85,994 standard cells against
the plan's 17,000 (34,980 of them repeaters off the clock tree), the top bench's time over 40 s,
the receive latency monitors in the project's bench only, the top abstract's distance from flat
timing (up to 39 ps on the ring outputs), the SRAM estimates, and the ``func`` and ``shift``
modes alone being signed off.

Release 1.5 run
===============

Release 1.5 was recorded and then built by one ``make signoff SIGNOFF_FLAGS=--release`` from a
clean checkout of commit b757600 in a folder of its own, with ``build/`` linked to an empty folder.

Recorded run
------------

``make signoff SIGNOFF_FLAGS=--record``, started at commit 92fc08a in the main build, whose top was
laid out with the routed hold floor of commit 02f47ed and the hook of feba99a. It gave SIGNOFF PASS
at the lane (signoff-lane-15, 27 checks, the record check writing the figures) and at the top
(signoff-top-15, 30 checks), and wrote ``runs/signoff.csv``. The project's checks on that build
(flat-15) passed but the abstract comparison; ``make release-hashes-write`` wrote
``runs/release_1_5.sha256``. A first recorded run of the same RTL was stopped by hand when sign-off
read the top's hold at FF as +8.5 ps on a scan hop between two flops of a staging entry (flow's
extraction +11.2 ps), under the +10.2 ps kept since release 1.2; the routed hold floor then rose
from 11 to 14 ps, and sign-off read +12.0 ps. The scan shift check first stopped on a
``CKINVDCx20`` repeater that routed repair put into chain 10, which its tracer did not know as an
inverter; commit 10eed8f taught it, and all 24 top chains then passed.

Release run
-----------

Started at 12:42:57 UTC and ended at 13:54:23 UTC on 23 Dec 2026 (1 h 11 min), eight threads for
the layout stages. Verdicts (excerpts ``runs/excerpts/signoff-lane-16.txt`` and
``signoff-top-16.txt``):

.. code-block:: text

   SIGNOFF PASS lnk_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS lnk_top: 31 passed; not applicable: frozen, antenna, rebuilt

The project's checks of the release build (flat-16): lane sheet PASS, cell mix PASS, scan shift
PASS at both levels, four-state PASS, repeater count PASS (top 17,014, lane 2,072 counted over
every class), spare check PASS at both levels, release hashes PASS (10 files equal to
``runs/release_1_5.sha256``, so the release rebuilt the recorded layouts byte for byte), and the
abstract comparison (compare-13) FAIL with the same two misses as the recorded build:
``ring_in_data[0]`` hold 11.6 ps (SS) and 9.1 ps (FF) better in the top's Liberty view than in flat
timing, against 5 ps. ``make`` therefore ended with status 2. The hand-off (``make handoff``) was
not run for this release, for lack of time.

Figures that moved
------------------

Top setup at SS falls from +26.6 to +25.7 ps and hold at FF from +12.2 to +12.0 ps; the worst
setup path of flat timing ends in the eleventh staging entry (``u_tx_stage.g_entry[10]``), whose
three new rows of 441 flops and 11:1 read multiplexer the tree builder reached two levels deeper
(path depth 7 to 13 against 6 to 11). ``core_clk`` insertion rises from 400.4 to 562.2 ps at SS by
the 131.2 ps delay chain and the deeper tree, and skew from 64.1 to 76.9 ps, as the lanes now sit
26 ps earlier than the latest top flops. Whole-port power rises from 218.87 to 219.67 mW (+0.23%
from release 1.2), cells from 170,819 to 175,401, and the top's repeaters from 14,091 to 17,014,
all within their targets.

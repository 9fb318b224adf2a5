# Kuldiga-LNK

Kuldiga-LNK is an instance-isolating link port of an AI training accelerator. Eight PHY lanes
of 64 bits each are assembled into one 512-bit flit per core cycle in each direction. A received
flit is checked (CRC-32C, sequence number, address window of its GPU instance) and queued in SRAM
in one of 32 queues (eight instances by four virtual channels) before it goes to the fabric. A
flit from the fabric is numbered, protected by a CRC, kept for go-back-N replay and sent over the
lanes. The port is built in ASAP7 for a 1.125 GHz core clock (888.8 ps at SS, 0.63 V, 100 C) as
two levels: the lane partition `lnk_lane`, hardened once and placed eight times, and the top
level `lnk_top` with the flit logic and 20 `fakeram_256x128` SRAMs.

**Release 1.0** is commit 29e4464, tagged `v1.0`. One `make signoff` from a clean checkout of that
commit built both levels from the sources to GDS, gave SIGNOFF PASS at both levels under the
sign-off command's release bars (runs signoff-lane-7 and signoff-top-5), and passed the project's
own checks: flat timing of all eight placements with the per-lane sheet at SS and FF (run flat-7),
the cell mix, the scan shift simulation of every chain and the four-state simulation.
`make handoff` copied the views of that run. `doc/release.rst` lists what the release contains.

![Top level, routed, release 1.0](doc/images/lnk_top.png)

## Targets and results

Every figure comes from the release run, one `make signoff` from a clean checkout of commit
29e4464: the sign-off runs signoff-lane-7 and signoff-top-5 and the project's flat timing of the
top with all eight lane placements, run flat-7 (sign-off netlists and extraction). The layouts
are the same as those of runs signoff-lane-5 and signoff-top-4 (commit 3ff211f), whose figures
`runs/signoff.csv` records. `runs/README.rst` lists every run with its commit.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, lane, 888.8 ps, 5% OCV, 25 ps uncertainty | >= 0 | +15.2 ps | signoff-lane-7 |
| Hold at SS and FF, lane, both modes, 8 ps uncertainty | >= 0 | +5.1 ps | signoff-lane-7 |
| Setup at SS, top, both modes | >= 0 | +11.8 ps (lockup latches borrow, at 0.0 ps) | signoff-top-5 |
| Hold, top, both modes, all corners | >= 0 | +7.3 ps (FF) | signoff-top-5 |
| Setup and hold over all eight lane placements, both modes | >= 0 | met; setup +15.2 ps in the lanes and 0.0 ps at the lockup latches (borrowing), hold +5.7 ps at FF | flat-7 |
| `core_clk` insertion to every flop and SRAM | <= 590 ps | 385.8 ps SS, 253.1 ps FF | flat-7 |
| `core_clk` skew over both levels | <= 100 ps | 54.2 ps SS, 39.5 ps FF | flat-7 |
| `rx_fclk` insertion | <= 250 ps | 236.5 ps SS, 143.6 ps FF | flat-7 |
| `rx_fclk` spread over each lane's capture flops | <= 50 ps | 2.8 ps SS, 3.0 ps FF | flat-7 |
| Each lane's `tx_data` and `tx_fclk` at the pins | within 50 ps | 31.4 ps SS, 15.5 ps FF | flat-7 |
| Gray pointer delay from launch | <= 400 ps | 359.7 ps SS, 166.9 ps FF | flat-7 |
| Gray pointer bit skew | <= 80 ps | 42.6 ps SS, 17.9 ps FF | flat-7 |
| SLVT share of cells | <= 32% | 1.5% over the port | flat-7 (cell mix) |
| Lane utilization at the floorplan | 58% | 57.6% (63.8% as built) | flat-7 (cell mix) |
| Channels between lanes | <= 12 um | 8.1 um | flat-7 (cell mix) |
| Static IR drop, lane | <= 1% | 0.35% (2.4 mV) | signoff-lane-7 |
| Static IR drop, top | <= 2% | 1.29% (9.0 mV) | signoff-top-5 |
| Lane outline (frozen) | <= 4,990 um2 | 4,960.4 um2 (49.788 x 99.63 um) | signoff-lane-7 |
| Top outline (frozen) | <= 158,100 um2 | 158,035.5 um2 (688.608 x 229.5 um) | signoff-top-5 |
| Fabric out, four instances active | >= 999 flits per 1000 cycles | 999.5 (999.3 at -200 ppm) | bench workload, ppm_minus |
| Fabric in, four instances active | >= 999 flits per 1000 cycles | 1000 | bench workload |
| Receive path, lanes' core-side ports to the SRAM write | <= 6 cycles | 6 in all twelve top runs | `make bench-top`, run record "Receive latency to the SRAM write" |
| Recovery after a lane soft reset | <= 5,120 cycles | 4,060 at the worst phase | bench reset_lane |
| Mutants caught, lane / top | 85% of 30 and 70% of 20 | 30 of 30, 20 of 20 / 30 of 30, 20 of 20 | signoff-lane-7 / signoff-top-5 |
| Cells | about 177,000 placed and 20 SRAMs | 199,514 standard cells in the final netlists (8 x 14,190 + 85,994), taps and fill excluded | release run |

## Status

The port is signed off. The release run of commit 29e4464 gives SIGNOFF PASS at the lane (28
checks) and at the top (30 checks), both with the release bars, whose record comparison
reads the figures of the recorded runs signoff-lane-5 and signoff-top-4 on the same layouts.
`signoff/pending` is empty, and the project's checks pass. The run record "Release run" gives the
verdict lines, the project's checks and the hand-off manifest, and `runs/excerpts/` holds the
verdict lines of every whole sign-off run.

Closed:

- Specification, interface, design review record and integration notes; the protocol models and
  the reference model.
- RTL of both levels, frozen at commit 67b9e1b; one assertion added since, as the freeze record
  in `runs/` lists.
- Both benches pass every run (lane 11 runs, top 12). The three mutants that survived the last
  runs now fail tests written from the interface, which fixes the behaviour that they changed.
  The top bench covers every lane for a stopped receive clock and a grown channel, and both
  bounds of both windows of every instance.
- Timing at both levels and over all eight placements, at SS and FF, in both modes. The lane's
  core-side outputs leave from flops beside their pins (550 ps of each period left to the top),
  the lockstep read's registers are no longer clocked late, the PHY clock pins take a faster
  buffer, and the PHY's receive data are constrained in shift as the specification now states
  (run record "Top closure: lane output budget, balanced clocks and the PHY in shift").
- The hand-off views of both levels, built by `make signoff handoff` from the release run, with
  the PHY-side pin order and the per-lane sheet (`doc/pin_order.rst`, `runs/lane_sheet.rst`).
- CI (`.ci/run`, `make ci`) passed end to end from a fresh clone with an empty HOME on the
  release commit 29e4464, in 33 minutes at the lowest priority beside the release run's sign-off
  (and on commit 3ff211f in 48 minutes beside another). Unloaded runs before this work's new CI
  targets (the top bench with its latency monitors and two self-tests) took 16 to 23 minutes; CI
  was not timed unloaded since.

Open items: none stands in `signoff/pending`.

Weaknesses found and not yet mended:

- The top is 85,994 standard cells in its final netlist against the plan's 17,000 (the
  specification's section on sizes gives the reasons), and the whole port 199,514 against about
  177,000. Of the top's cells, 34,980 are repeaters off the clock tree (3,306 um2): 19,462 on
  internal logic, 4,363 at SRAM pins, 3,275 at the fabric ports (1,636 of them hold cells),
  3,174 at the lanes' core-side pins, 2,503 in the scan enable tree, 1,024 at the PHY pins and
  816 at the ring and scan ports; 851 more are on the clock trees (`make buffer-count` in the
  release run). These counts are the baseline for a later area recovery.
- The top bench's twelve runs took 41 s in the release run's bench check (42 to 44 s in earlier runs), against
  the 40 s that it asks for; it notes the excess without failing.
- The receive latency monitors bind into the lanes and SRAMs, which the sign-off command's bench
  may not do, so they run in the project's bench only; the sign-off bench runs carry an RTL
  assertion that covers the pipeline from the input registers to the write command.
- The top's Liberty abstract carries no OCV on its delay arcs, which a parent must add as the top
  does for its lanes; its port arcs against flat timing are in the run record "Top abstract
  against flat timing".
- Timing through the SRAMs, their power and the IR drop rest on the kit's typical-only SRAM
  model and the 3 mW assumption, so those figures are estimates.

## Using the repository

| Command | What it does |
|---|---|
| `make sim` | both benches in Verilator (lane: 11 runs, top: 12 runs with the receive latency monitors) |
| `make model` | the protocol models (Murphi, outside CI, about 2.5 minutes) |
| `make backend-lnk_lane`, `make backend-lnk_top` | one level from the RTL to GDS, LEF and Liberty views under `build/` |
| `make signoff` | both levels from the sources to GDS, the sign-off command at both levels, flat timing with the per-lane sheet, the cell mix, the scan shift and four-state simulations, the pin order and the repeater count |
| `make signoff-release` | the sign-off command's release bars at both levels, against `runs/signoff.csv` |
| `make handoff` | copies the views of the last `make signoff` into `build/handoff` with a manifest |
| `make ci` | the test command: what CI runs (`.ci/run`) |

`build/` is where every result goes; make it a link to a scratch disk if you like. A stage is
redone when the content of its inputs changes.

The project needs the `signoff` command of the machine for its sign-off, OpenROAD, OpenSTA,
Yosys, Verilator, KLayout and Python 3. Synthesis, placement and routing, four-state simulation
and equivalence checking run on the tools that `tools/README.rst` names, with their versions and
the step that each one runs.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clock plan and the derivation of
  the main sizes and margins.
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
- `doc/design_review.rst`: the design review findings, their fixes and the run that covers each.
- `doc/integration.rst`: notes for chip integration, with the PHY-side pin order
  (`doc/pin_order.rst`).
- `doc/release.rst`: what release 1.0 contains, its tools, runs and open items.
- `runs/`: the run table and a record of each run that decided something.
- `formal/README.rst`: the protocol models and what they leave out.

# Kuldiga-LNK

Kuldiga-LNK is an instance-isolating link port of an AI training accelerator. Eight PHY lanes
of 64 bits each are assembled into one 512-bit flit per core cycle in each direction. A received
flit is checked (CRC-32C, sequence number, address window of its GPU instance) and queued in SRAM
in one of 32 queues (eight instances by four virtual channels) before it goes to the fabric. A
flit from the fabric is numbered, protected by a CRC, kept for go-back-N replay and sent over the
lanes. The port is built in ASAP7 for a 1.125 GHz core clock (888.8 ps at SS, 0.63 V, 100 C) as
two levels: the lane partition `lnk_lane`, hardened once and placed eight times, and the top
level `lnk_top` with the flit logic and 20 `fakeram_256x128` SRAMs.

**Release 1.1** is commit f19258e. One `make signoff` from a clean checkout of that commit, with
an empty build folder, built both levels from the sources to GDS, gave SIGNOFF PASS at both
levels under the sign-off command's release bars (runs signoff-lane-9 and signoff-top-7), and
passed the project's own checks: flat timing of all eight placements with the per-lane sheet at
SS and FF (run flat-9), the cell mix, the scan shift simulation of every chain, the four-state
simulation, the pin order and the repeater count. `make handoff` copied the views of that run.
Release 1.1 keeps the RTL, the constraints and the testbench of release 1.0, and its layouts
hold 59% fewer repeaters at the top and 31% fewer in each lane (`doc/release.rst` says what changed and what it contains).

**Release 1.0** is commit 29e4464 (signed off by runs signoff-lane-7, signoff-top-5 and flat-7).
The repository holds no tags: each release is named by its commit. `doc/release.rst` says how to
rebuild release 1.0 from its commit.

![Top level, routed, release 1.1](doc/images/lnk_top.png)

The pictures in `doc/images` are written by `make images` (`flow/picture.tcl`) from the routed
layouts of the release 1.1 run.

## Targets and results

Release 1.1 figures come from its release run: the sign-off runs signoff-lane-9 and
signoff-top-7 and the project's flat timing of the top with all eight lane placements, run flat-9
(sign-off netlists and extraction), all from one `make signoff` of commit f19258e. Its layouts
are the same as those of runs signoff-lane-8 and signoff-top-6, whose figures `runs/signoff.csv`
records. Release 1.0 figures come from its own release run of commit 29e4464. `runs/README.rst`
lists every run with its commit.

| Target (specification) | Limit | Release 1.0 | Release 1.1 | Run (1.1) |
|---|---|---|---|---|
| Setup at SS, lane, 888.8 ps, 5% OCV, 25 ps uncertainty | >= 0 | +15.2 ps | +27.1 ps | signoff-lane-9 |
| Hold at SS and FF, lane, both modes, 8 ps uncertainty | >= 0 | +5.1 ps | +7.3 ps (FF) | signoff-lane-9 |
| Setup at SS, top, both modes | >= 0 | +11.8 ps at the flops (lockup latches borrow, at 0.0 ps) | +20.7 ps | signoff-top-7 |
| Hold, top, both modes, all corners | >= 0 | +7.3 ps (FF) | +10.2 ps (FF) | signoff-top-7 |
| Setup and hold over all eight lane placements, both modes | >= 0 | setup +15.2 ps in the lanes and 0.0 ps at the lockup latches (borrowing); hold +5.7 ps at FF | setup +27.1 ps in the lanes and +8.1 ps at the top's `core_clk` flops; hold +7.3 ps at FF | flat-9 |
| `core_clk` insertion to every flop and SRAM | <= 590 ps | 385.8 ps SS, 253.1 ps FF | 396.2 ps SS, 263.2 ps FF | flat-9 |
| `core_clk` skew over both levels | <= 100 ps | 54.2 ps SS, 39.5 ps FF | 68.7 ps SS, 53.8 ps FF | flat-9 |
| `rx_fclk` insertion | <= 250 ps | 236.5 ps SS, 143.6 ps FF | 236.5 ps SS, 144.3 ps FF | flat-9 |
| `rx_fclk` spread over each lane's capture flops | <= 50 ps | 2.8 ps SS, 3.0 ps FF | 2.9 ps SS, 3.2 ps FF | flat-9 |
| Each lane's `tx_data` and `tx_fclk` at the pins | within 50 ps | 31.4 ps SS, 15.5 ps FF | 31.3 ps SS, 16.5 ps FF | flat-9 |
| Gray pointer delay from launch | <= 400 ps | 359.7 ps SS, 166.9 ps FF | 298.9 ps SS, 138.6 ps FF | flat-9 |
| Gray pointer bit skew | <= 80 ps | 42.6 ps SS, 17.9 ps FF | 32.6 ps SS, 13.1 ps FF | flat-9 |
| SLVT share of cells | <= 32% | 1.5% over the port | 1.8% over the port | flat-9 (cell mix) |
| Lane utilization at the floorplan | 58% | 57.6% (63.8% as built) | 57.6% (62.6% as built) | flat-9 (cell mix) |
| Channels between lanes | <= 12 um | 8.1 um | 8.1 um | flat-9 (cell mix) |
| Static IR drop, lane | <= 1% | 0.35% (2.4 mV) | 0.31% (2.2 mV) | signoff-lane-9 |
| Static IR drop, top | <= 2% | 1.29% (9.0 mV) | 1.29% (9.0 mV) | signoff-top-7 |
| Lane outline (frozen) | <= 4,990 um2 | 4,960.4 um2 (49.788 x 99.63 um) | the same | signoff-lane-9 |
| Top outline (frozen) | <= 158,100 um2 | 158,035.5 um2 (688.608 x 229.5 um) | the same | signoff-top-7 |
| Fabric out, four instances active | >= 999 flits per 1000 cycles | 999.5 (999.3 at -200 ppm) | the same (RTL unchanged) | bench workload, ppm_minus |
| Fabric in, four instances active | >= 999 flits per 1000 cycles | 1000 | 1000 | bench workload |
| Receive path, lanes' core-side ports to the SRAM write | <= 6 cycles | 6 in all twelve top runs | the same (RTL unchanged) | `make bench-top`, run record "Receive latency to the SRAM write" |
| Recovery after a lane soft reset | <= 5,120 cycles | 4,060 at the worst phase | 4,060 | bench reset_lane |
| Mutants caught, lane / top | 85% of 30 and 70% of 20 | 30 of 30, 20 of 20 / 30 of 30, 20 of 20 | 30 of 30, 20 of 20 / 30 of 30, 20 of 20 | signoff-lane-9 / signoff-top-7 |
| Cells | about 177,000 placed and 20 SRAMs | 199,514 standard cells in the final netlists (8 x 14,190 + 85,994) | 170,469 (8 x 13,442 + 62,933) | flat-9 (cell mix) |

### Repeaters, area and power (release 1.1 targets)

Repeaters are counted by `make buffer-count` on the final netlists: cells of buffer, delay and
inverter masters that synthesis did not make, off the clock trees. Release 1.0's counts come from
run rebuild-1.0, which built commit 29e4464 again and gave the same Liberty views and LEF as its
release (the same SHA-256).

| Figure | Target | Release 1.0 | Release 1.1 | Run |
|---|---|---|---|---|
| Top repeaters off the clock trees | <= 23,300 | 34,980 (3,305.9 um2) | 14,174 (1,198.2 um2) | flat-9 (buffer count) |
| Lane repeaters off its clock tree | <= 1,829 (a quarter fewer) | 2,439 (192.6 um2) | 1,670 (134.6 um2), 31.5% fewer | flat-9 (buffer count) |
| Standard-cell area, lane | | 2,936.2 um2 | 2,879.2 um2 | signoff-lane-9 |
| Standard-cell area, top | | 12,754.2 um2 | 10,449.8 um2 | signoff-top-7 |
| Standard-cell area, whole port (8 lanes and the top) | lower than 1.0 | 36,244.0 um2 | 33,483.4 um2 (-7.6%) | signoff-lane-9, signoff-top-7 |
| Power, whole port, at the workload's activity (TT) | lower than 1.0 | 221.74 mW | 219.15 mW (-1.2%) | signoff-top-7 |

Power at the workload activity of each level's sign-off power check (TT, activity from a run
without cell delays), in mW. The top's figure counts each lane with its own run's power, and the
SRAMs with what their typical-only Liberty view gives plus the 3 mW each that the specification
assumes; the SRAM share is therefore an estimate.

| Part | Internal 1.0 | Internal 1.1 | Switching 1.0 | Switching 1.1 | Leakage 1.0 | Leakage 1.1 | Total 1.0 | Total 1.1 |
|---|---|---|---|---|---|---|---|---|
| One lane (`lnk_lane`) | 4.984 | 5.033 | 2.927 | 2.911 | 0.018 | 0.018 | 7.929 | 7.962 |
| Top standard cells | 21.276 | 18.485 | 13.659 | 13.558 | 0.073 | 0.060 | 35.008 | 32.103 |
| Standard cells of the whole port (8 lanes and the top) | 61.144 | 58.748 | 37.076 | 36.848 | 0.219 | 0.206 | 98.44 | 95.80 |
| 20 SRAMs, their Liberty view (estimate) | 60.554 | 60.554 | 0.167 | 0.217 | 2.578 | 2.578 | 63.30 | 63.35 |
| 20 SRAMs, 3 mW each assumed (estimate) | | | | | | | 60.00 | 60.00 |
| Whole port | | | | | | | 221.74 | 219.15 |

The split comes from each power check's per-instance table, release 1.0's from run rebuild-1.0.
There the lane read release 1.0's 7.9289 mW, and the top, whose check found no lane run beside
it, read 158.31 mW without its lanes; with eight lanes at 7.9289 mW that is release 1.0's
221.74 mW.

## Status

Release 1.1 is signed off. Its release run of commit f19258e gives SIGNOFF PASS at the lane (28
checks) and at the top (30 checks), both with the release bars, whose record comparison reads the figures of the
recorded runs signoff-lane-8 and signoff-top-6 on the same layouts. `signoff/pending` is empty,
and the project's checks pass. The run record "Release 1.1 run" gives the verdict lines, the
project's checks, the repeater tables beside release 1.0's and the hand-off manifest, and
`runs/excerpts/` holds the verdict lines of every whole sign-off run.

Closed:

- Specification, interface, design review record and integration notes; the protocol models and
  the reference model.
- RTL of both levels, frozen at commit 67b9e1b; one assertion added since, as the freeze record
  in `runs/` lists. Release 1.1 changes no RTL, constraint or testbench file.
- Both benches pass every run (lane 11 runs, top 12). The sign-off command's simulation of the top
  bench took 25.8 s in the release run (its figure `rtl_simulation_s`) and noted no excess over
  the 40 s that it asks for; release 1.0's release run noted 41 s. The three mutants that survived the last
  runs of release 1.0 fail tests written from the interface. The top bench covers every lane for
  a stopped receive clock and a grown channel, and both bounds of both windows of every instance.
- Timing at both levels and over all eight placements, at SS and FF, in both modes. Every worst
  setup and hold slack of release 1.0 is kept or improved, at each level and in flat timing;
  insertion and skew moved within their limits (see the weaknesses below).
- Repeater recovery at both levels, at the cause: delay cells only in hold repair, no fanout
  limit in design repair, a compact scan enable tree held out of timing repair, the router's
  noise cures off at the top, and long top nets on M6 and M7 (run records "Repeater recovery:
  delay cells, fanout chains and the scan enable tree" and "Repeater recovery at the top: noise
  cures and long nets").
- The repeater count covers both levels by the same net classes and the same split by operation
  and stage (`make buffer-count`), and its self-test shows it refusing a lane port of no class.
- The hand-off views of both levels, built by `make signoff handoff` from the release run, with
  one SPEF a level for the kit's single nominal RC corner, the PHY-side pin order and the
  per-lane sheet (`doc/pin_order.rst`, `runs/lane_sheet.rst`).
- CI (`.ci/run`, `make ci`) passed end to end from a fresh clone with an empty HOME in 12.0
  minutes (718 s) on an otherwise idle machine, on commit d108aea, the last commit that changes
  what CI runs; the commits after it change documents alone. Its self-test of the repeater count
  accepts a clean lane netlist and refuses one with a lane port of no class
  (`lane_unknown_port refused as expected`). Release 1.0's CI had last been timed at 33 minutes
  beside its release run.

Open items: none stands in `signoff/pending`.

Weaknesses found and not yet mended:

- The whole port is 170,469 standard cells in its final netlists against about 177,000 planned,
  but the top alone is 62,933 against the plan's 17,000 (the specification's section on sizes
  gives the reasons). Of the top's cells, 14,174 are still repeaters off the clock trees, 5,969
  of them hold cells: the lanes' core-side pins and the SRAM pins have short, fast wires whose
  hold needs at FF are met with delay cells, and the fabric inputs keep 1,319 hold cells since
  their minimum input delay stays at 0 ps from the mean clock arrival.
- The synthesized netlists keep their inverters beside the flops (the kit's scan flops have only
  an inverted output). Folding them into the flops was not tried.
- One lane draws 7.962 mW against release 1.0's 7.929 mW (+0.4%): its clock tree power rose from
  1.287 mW to 1.377 mW with a tree of 275 buffers in place of 265 in the new placement. The
  whole port draws less, since the top's standard cells fell by more.
- `core_clk` skew over both levels rose from 54.2 ps to 68.7 ps at SS, within its 100 ps, and the
  top's routed wire grew from 963,508 um to 998,430 um with the long nets on M6 and M7.
- Flat timing reads the top's worst `core_clk` setup 12.6 ps worse than the top alone does
  (8.1 ps against 20.7 ps, from `fab_rx_flit[161]` to `u_tx_stage.g_entry[4].stored[122]`). The
  fabric inputs count from the mean `core_clk` arrival, and that mean takes in the lanes' later
  flops in flat timing (365.6 ps against 353.0 ps for the top alone). The same path runs through
  three hold cells (327 ps) that the 0 ps minimum input delay of the fabric inputs asks for.
- The receive latency monitors bind into the lanes and SRAMs, which the sign-off command's bench
  may not do, so they run in the project's bench only; the sign-off bench runs carry an RTL
  assertion that covers the pipeline from the input registers to the write command.
- The top's Liberty abstract carries no OCV on its delay arcs, which a parent must add as the top
  does for its lanes. With that derate its port arcs differ from flat timing by up to 22.9 ps on
  the ring outputs and 12.9 ps on the ring inputs, and 20 of 84 figures by more than 5 ps (run
  compare-3 on the release 1.1 layouts; 39.0 ps in release 1.0), for a cause not found (run record
  "Top abstract against flat timing").
- Timing through the SRAMs, their power and the IR drop rest on the kit's typical-only SRAM
  model and the 3 mW assumption, so those figures are estimates.

## Using the repository

| Command | What it does |
|---|---|
| `make sim` | both benches in the simulator (lane: 11 runs, top: 12 runs with the receive latency monitors) |
| `make model` | the protocol models (Murphi, outside CI, about 2.5 minutes) |
| `make backend-lnk_lane`, `make backend-lnk_top` | one level from the RTL to GDS, LEF and Liberty views under `build/` |
| `make signoff` | both levels from the sources to GDS, the sign-off command at both levels, flat timing with the per-lane sheet, the cell mix, the scan shift and four-state simulations, the pin order and the repeater count |
| `make signoff-release` | the sign-off command's release bars at both levels, against `runs/signoff.csv` |
| `make buffer-count` | the repeaters of both levels' final netlists by net class, operation and stage |
| `make handoff` | copies the views of the last `make signoff` into `build/handoff` with a manifest |
| `make ci` | the test command: what CI runs (`.ci/run`) |

`build/` is where every result goes; make it a link to a scratch disk if you like. A stage is
redone when the content of its inputs changes. The layout stages run on 8 threads
(`FLOW_THREADS`); the router's results depend on the thread count.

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
- `doc/release.rst`: what releases 1.1 and 1.0 contain, what changed, their tools, runs and open
  items.
- `runs/`: the run table and a record of each run that decided something.
- `formal/README.rst`: the protocol models and what they leave out.

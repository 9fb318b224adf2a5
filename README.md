# Kuldiga-LNK

Kuldiga-LNK is an instance-isolating link port of an AI training accelerator. Eight PHY lanes
of 64 bits each are assembled into one 512-bit flit per core cycle in each direction. A received
flit is checked (CRC-32C, sequence number, address window of its GPU instance) and queued in SRAM
in one of 32 queues (eight instances by four virtual channels) before it goes to the fabric. A
flit from the fabric is numbered, protected by a CRC, kept for go-back-N replay and sent over the
lanes. The port is built in ASAP7 for a 1.125 GHz core clock (888.8 ps at SS, 0.63 V, 100 C) as
two levels: the lane partition `lnk_lane`, hardened once and placed eight times, and the top
level `lnk_top` with the flit logic and 20 `fakeram_256x128` SRAMs.

**Release 1.2** is commit 80c2fc4. It adds one register, `INSTANCE_BLOCK` (ring address 0x00A),
with which firmware stops every remote request of one GPU instance in one write. The change came
after hand-off, so it is a functional ECO on release 1.1's routed top: the frozen RTL, bench and
flow stay as they are and still rebuild release 1.1 byte for byte, the RTL, model and bench changes
are patches in `eco/instance_block`, and a script patches the routed top with 64 new cells beside
the frozen logic, moving no start cell (run record "INSTANCE_BLOCK ECO on the routed top"). The
patched top has its own sign-off configuration, `signoff/lnk_top_eco.toml`, with the same locked
limits and a `[frozen]` table. One `make signoff` from a clean checkout of commit 80c2fc4, with an
empty build folder, built both levels from the sources to GDS, patched the top, gave SIGNOFF PASS
under the sign-off command's release bars at the lane, the frozen top and the patched top (runs
signoff-lane-10, signoff-top-8 and signoff-eco-4), and passed the project's own checks of the
frozen levels and the patched top (runs flat-10 and flat-eco-2). `make handoff` copied the views of
that run, with the patched top's in place of the top's (`doc/release.rst` says what changed and how
to rebuild each release).

**Release 1.1** is commit f19258e (runs signoff-lane-9, signoff-top-7 and flat-9), and **release
1.0** commit 29e4464 (runs signoff-lane-7, signoff-top-5 and flat-7). The repository holds no
tags: each release is named by its commit, and `doc/release.rst` says how to rebuild each one.

![Top level, routed, release 1.2](doc/images/lnk_top.png)

![The patched region above lanes 0 to 2, new cells highlighted](doc/images/lnk_top_eco_region.png)

The pictures in `doc/images` are written by `make images` (`flow/picture.tcl`,
`flow/eco_picture.tcl`) from the routed layouts of the release 1.2 run (release-1.2). The second shows the
control band above lanes 0 to 2 with its wires hidden and the 64 new cells in green.

## Targets and results

Release 1.2 figures come from its release run: the sign-off runs signoff-lane-10 (lane), signoff-top-8 (the
frozen top, the ECO's start) and signoff-eco-4 (the patched top), and the project's flat timing of the
patched top with all eight lane placements, run flat-eco-2 (sign-off netlists and extraction), all
from one `make signoff` of commit 80c2fc4. Its layouts are those of the recorded runs
signoff-lane-8, signoff-top-6 and signoff-eco-1, whose figures `runs/signoff.csv` holds. Release
1.1 figures come from its release run of commit f19258e. `runs/README.rst` lists every run with its
commit.

| Target (specification) | Limit | Release 1.1 | Release 1.2 | Run (1.2) |
|---|---|---|---|---|
| Setup at SS, lane, 888.8 ps, 5% OCV, 25 ps uncertainty | >= 0 | +27.1 ps | +27.1 ps (same layout) | signoff-lane-10 |
| Hold at SS and FF, lane, both modes, 8 ps uncertainty | >= 0 | +7.3 ps (FF) | +7.3 ps (FF) | signoff-lane-10 |
| Setup at SS, top, both modes | >= 0 | +20.7 ps | +23.2 ps | signoff-eco-4 |
| Hold, top, both modes, all corners | >= 0 | +10.2 ps (FF) | +10.2 ps (FF) | signoff-eco-4 |
| Setup and hold over all eight lane placements, both modes | >= 0 | setup +27.1 ps in the lanes and +8.1 ps at the top's `core_clk` flops; hold +7.3 ps at FF | setup +27.1 ps in the lanes and +8.7 ps at the top's `core_clk` flops; hold +7.3 ps at FF | flat-eco-2 |
| `core_clk` insertion to every flop and SRAM | <= 590 ps | 396.2 ps SS, 263.2 ps FF | 396.2 ps SS, 263.2 ps FF | flat-eco-2 |
| `core_clk` skew over both levels | <= 100 ps | 68.7 ps SS, 53.8 ps FF | 68.8 ps SS, 53.8 ps FF | flat-eco-2 |
| `rx_fclk` insertion | <= 250 ps | 236.5 ps SS, 144.3 ps FF | 236.5 ps SS, 144.3 ps FF | flat-eco-2 |
| `rx_fclk` spread over each lane's capture flops | <= 50 ps | 2.9 ps SS, 3.2 ps FF | 2.9 ps SS, 3.2 ps FF | flat-eco-2 |
| Each lane's `tx_data` and `tx_fclk` at the pins | within 50 ps | 31.3 ps SS, 16.5 ps FF | 31.3 ps SS, 16.5 ps FF | flat-eco-2 |
| Gray pointer delay from launch | <= 400 ps | 298.9 ps SS, 138.6 ps FF | 298.9 ps SS, 138.6 ps FF | flat-eco-2 |
| Gray pointer bit skew | <= 80 ps | 32.6 ps SS, 13.1 ps FF | 32.6 ps SS, 13.1 ps FF | flat-eco-2 |
| SLVT share of cells | <= 32% | 1.8% over the port | 1.8% (3,068 of 170,531) | flat-eco-2 (cell mix) |
| Lane utilization at the floorplan | 58% | 57.6% (62.6% as built) | the same | flat-eco-2 (cell mix) |
| Channels between lanes | <= 12 um | 8.1 um | 8.1 um | flat-eco-2 (cell mix) |
| Static IR drop, lane | <= 1% | 0.31% (2.2 mV) | 0.31% (2.2 mV) | signoff-lane-10 |
| Static IR drop, top | <= 2% | 1.29% (9.0 mV) | 1.29% (9.0 mV) | signoff-eco-4 |
| Lane outline (frozen) | <= 4,990 um2 | 4,960.4 um2 (49.788 x 99.63 um) | the same | signoff-lane-10 |
| Top outline (frozen) | <= 158,100 um2 | 158,035.5 um2 (688.608 x 229.5 um) | the same, kept by the ECO's `[frozen]` table | signoff-eco-4 |
| PHY-side pin order | as the PHY | `doc/pin_order.rst` | the same, kept by `[frozen]` and equal to release 1.1's CSV | flat-eco-2 (pin order) |
| Fabric out, four instances active | >= 999 flits per 1000 cycles | 999.5 (999.3 at -200 ppm) | 999.5 (999.3 at -200 ppm) | bench workload, ppm_minus |
| Fabric in, four instances active | >= 999 flits per 1000 cycles | 1000 | 1000 | bench workload |
| Address check | one core cycle | one cycle | one cycle, the block bit one more term beside the window compare | RTL patch |
| Receive path, lanes' core-side ports to the SRAM write | <= 6 cycles | 6 in all twelve top runs | 6 in all 18 runs of the patched bench | `make eco-bench` |
| Recovery after a lane soft reset | <= 5,120 cycles | 4,060 at the worst phase | 4,060 | bench reset_lane |
| Mutants caught, lane / top | 85% of 30 and 70% of 20 | 30 of 30, 20 of 20 / 30 of 30, 20 of 20 | lane the same / patched top 30 of 30, 20 of 20 | signoff-lane-10 / signoff-eco-4 |
| Cells | about 177,000 placed and 20 SRAMs | 170,469 (8 x 13,442 + 62,933) | 170,531 (8 x 13,442 + 62,995) | flat-eco-2 (cell mix) |

### Targets of the ECO

| Figure | Goal | Release 1.2 | Run |
|---|---|---|---|
| Start cells moved (`cells_moved`) | 0 | 0 | signoff-eco-4 |
| Cells added for logic and repair (`cells_added`) | <= 200 | 64: 8 registers and 56 gates, no repair needed | signoff-eco-4 |
| Cells removed (`cells_removed`) | recorded | 2, the gates that went dead | signoff-eco-4 |
| Fill taken out and put back around the new cells | recorded | 703 out, 721 in; the frozen check counts no fill | run eco-4 |
| Nets rerouted (`nets_rerouted`) | recorded | 190: 64 new, 2 removed, 39 with pins changed, 85 neighbours within 8.8 um of a new cell | signoff-eco-4, `checks/eco_reroutes.py` |
| Top repeaters off the clock trees | <= 23,300 | 14,174, as in release 1.1 | flat-eco-2 (buffer count) |
| Scan chains | every chain flushed | 24 chains pass; chain 19 from 1,876 to 1,884 flops with the new registers | flat-eco-2 (scan shift) |
| Release 1.1 rebuilt | equal by SHA-256 | both levels' final DEF and views equal | flat-eco-2 (release hashes) |

### Repeaters, area and power

Repeaters are counted by `make buffer-count` on the final netlists: cells of buffer, delay and
inverter masters that synthesis did not make, off the clock trees; an inverter counts only in a
pair. Release 1.0's counts come from run rebuild-1.0, which built commit 29e4464 again and gave
the same Liberty views and LEF as its release (the same SHA-256). Release 1.1 set the repeater
targets; release 1.2 keeps them.

| Figure | Target | Release 1.0 | Release 1.1 | Release 1.2 | Run (1.2) |
|---|---|---|---|---|---|
| Top repeaters off the clock trees | <= 23,300 | 34,980 (3,305.9 um2) | 14,174 (1,198.2 um2) | 14,174 (1,198.2 um2) | flat-eco-2 (buffer count) |
| Lane repeaters off its clock tree | <= 1,829 | 2,439 (192.6 um2) | 1,670 (134.6 um2) | 1,670 (same layout) | flat-eco-2 (buffer count) |
| Standard-cell area, lane | | 2,936.2 um2 | 2,879.2 um2 | 2,879.2 um2 | signoff-lane-10 |
| Standard-cell area, top | | 12,754.2 um2 | 10,449.8 um2 | 10,457.0 um2 (+7.2) | signoff-eco-4 |
| Standard-cell area, whole port (8 lanes and the top) | | 36,244.0 um2 | 33,483.4 um2 | 33,490.6 um2 | signoff-lane-10, signoff-eco-4 |
| Power, whole port, at the workload's activity (TT) | | 221.74 mW | 219.15 mW | 219.17 mW | signoff-eco-4 |

The patched top's power check gives 219.17 mW for the whole port, 0.02 mW above release 1.1, with
internal, switching and leakage power of all its instances at 79.05, 13.78 and 2.64 mW (79.04,
13.77 and 2.64 mW in release 1.1). The split by part below is release 1.1's; it was not computed
again for release 1.2, whose lanes and SRAMs are unchanged.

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

Release 1.2 is signed off. Its release run of commit 80c2fc4 gives SIGNOFF PASS at the lane (28
checks), the frozen top (30 checks) and the patched top (32 checks), all with the release bars,
whose record comparison reads the figures of the recorded runs signoff-lane-8, signoff-top-6 and
signoff-eco-1 on the same layouts. `signoff/pending` is empty, and the project's checks pass. The
run records "Release 1.2 run" and "INSTANCE_BLOCK ECO on the routed top" give the verdict lines,
the checks, the ECO's cells, nets and chains and the hand-off manifest, and `runs/excerpts/`
holds the verdict lines of every whole sign-off run.

Closed:

- Specification, interface, design review record and integration notes, with `INSTANCE_BLOCK`
  specified before its patches: the register, its reset (the core reset alone), the first
  request that sees a write, and the case of a write and a request in one cycle. The reference
  model's patch adds the windows and the block to the link model, with a self-test that blocks
  one instance mid-traffic.
- The frozen design: RTL and testbench of both levels as the lock holds them, unchanged in
  `rtl/` and `tb/`; make rebuilds release 1.1, and `make release-hashes` finds both levels' final
  DEFs and views equal to release 1.1's by SHA-256.
- The ECO: the patched RTL's synthesis, a register-by-register search that finds the ten
  registers whose next state differs (read data bits 7:0, `enq_valid`, `rx_addr_drop`), a patch
  of 8 registers and 56 gates at the smallest point of each, proved equal to the patched RTL's
  netlist, and the layout step on the routed top: scan flops stitched into the nearest chain of
  their tree, clocks on the nearest leaf, cells placed in cleared fill with every start cell
  locked, incremental routing, fill put back. No repair was needed (run record "INSTANCE_BLOCK ECO
  on the routed top").
- The patched bench: the twelve runs pass, and six new runs test the block mid-traffic, at the
  access edge, against the windows, across each reset and in readback, each with a check that
  failed on a wrong RTL (a copy with the block ignored, without its reset, with the boundary one
  edge early, with bit 8 stored, or cleared by the ring reset). Three faults planted in the
  sign-off configuration are caught (block ignored, no core reset, the mirrored instance's bit).
- Timing of the patched top at SS and FF in both modes, alone and over all eight placements: no
  worst setup or hold slack fell below release 1.1's, and the top's setup at SS rose from
  20.7 ps to 23.2 ps where the drop's two last stages became one gate.
- The top abstract against flat timing: the cause of release 1.1's 22.9 ps is found and fixed.
  The views stage read the flow's own extraction, which spreads a long wire's capacitance along
  it, while flat timing and the hand-off SPEF read the sign-off command's, which puts most of it
  at the far end. The patched top's views now read the sign-off extraction; run compare-4 finds all 84 compared port figures within 4.0 ps of flat timing, against 22.9 ps before (run record "Top abstract against flat timing").
- The hand-off views, with the patched top's views in place of the top's and a manifest that
  marks each file against release 1.1's.
- CI (`.ci/run`, `make ci`) now also applies the patches, runs the patched design and bench
  (`ci-eco`, `eco-bench`) and the self-tests of the release hash and reroute checks. It passed end to end from a fresh clone with an empty HOME on commit 80c2fc4, the last commit that changes what CI runs, in 11.1 minutes (663 s) on an otherwise idle machine, and in 29.0 minutes beside the release run.

Open items: none stands in `signoff/pending`.

Weaknesses found and not yet mended:

- The design has no spare cells. Any change after tape-out would need new cells and every layer,
  as this ECO did; a metal-only change is not possible. Spare gates and flops placed at
  placement would make one.
- The patch is written by hand as terms beside the frozen logic (`eco/instance_block/terms.txt`)
  and stands on two register-by-register proofs. The router's own netlist update was tried and
  not kept: it refused the hand-built delay chain of the ring clock's scan feed, and its patch
  between the synthesized netlists put four full adders on the receive path.
- The bench cannot tell a block boundary that is one edge late on both set and clear from a
  ring request whose synchronizer resolved late, since the interface allows the access edge one
  edge of play and gives no latency from the PHY pins to E3.
- The sign-off command's bench runs the design's twelve runs alone, and its coverage and mutant
  checks count the second bench only outside a release. The six new runs run in `make eco-bench`
  and CI, and the twelve runs cover the block through `window_edges`. The command drew no mutant
  in the new logic; the three faults stand for it.
- The whole port is 170,531 standard cells in its final netlists against about 177,000 planned,
  but the top alone is 62,995 against the plan's 17,000 (the specification's section on sizes
  gives the reasons). Of the top's cells, 14,174 are still repeaters off the clock trees, 5,969
  of them hold cells: the lanes' core-side pins and the SRAM pins have short, fast wires whose
  hold needs at FF are met with delay cells, and the fabric inputs keep 1,319 hold cells since
  their minimum input delay stays at 0 ps from the mean clock arrival.
- The synthesized netlists keep their inverters beside the flops (the kit's scan flops have only
  an inverted output). Folding them into the flops was not tried.
- One lane draws 7.962 mW against release 1.0's 7.929 mW (+0.4%), from its clock tree of 275
  buffers in place of 265.
- `core_clk` skew over both levels is 68.8 ps at SS, within its 100 ps (54.2 ps in release 1.0,
  68.7 ps in release 1.1).
- Flat timing reads the top's worst `core_clk` setup 14.5 ps worse than the top alone does
  (8.7 ps against 23.2 ps, from `fab_rx_flit[161]` to `u_tx_stage.g_entry[4].stored[122]`, the
  path of release 1.1). The fabric inputs count from the mean `core_clk` arrival, and that mean
  takes in the lanes' later flops in flat timing. The same path runs through three hold cells
  that the 0 ps minimum input delay of the fabric inputs asks for.
- The receive latency monitors bind into the lanes and SRAMs, which the sign-off command's bench
  may not do, so they run in the project's bench only; the sign-off bench runs carry an RTL
  assertion that covers the pipeline from the input registers to the write command.
- The top's Liberty abstract carries no OCV on its delay arcs, which a parent must add as the top
  does for its lanes (the integration notes say how).
- Timing through the SRAMs, their power and the IR drop rest on the kit's typical-only SRAM
  model and the 3 mW assumption, so those figures are estimates.

## Using the repository

| Command | What it does |
|---|---|
| `make sim` | both benches in the simulator (lane: 11 runs, top: 12 runs with the receive latency monitors) |
| `make model` | the protocol models (Murphi, outside CI, about 2.5 minutes) |
| `make backend-lnk_lane`, `make backend-lnk_top` | one level from the RTL to GDS, LEF and Liberty views under `build/` |
| `make eco` | the functional ECO: patches applied to a copy, the patched RTL synthesized, the patch built and proved, and the routed top patched to GDS under `build/lnk_top_eco` |
| `make eco-bench` | the patched top bench, its six new runs too, with the receive latency monitors |
| `make signoff` | both levels from the sources to GDS, the ECO, the sign-off command at both levels and on the patched top, flat timing with the per-lane sheet, the cell mix, the scan shift and four-state simulations, the pin order and the repeater count for the frozen and the patched top, the release 1.1 hashes and the patched top's abstract against flat timing |
| `make signoff-release` | the sign-off command's release bars at both levels and on the patched top, against `runs/signoff.csv` |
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
- `doc/release.rst`: what releases 1.2, 1.1 and 1.0 contain, what changed, how to rebuild each,
  their tools, runs and open items.
- `eco/instance_block/`: the RTL, reference model and bench patches of release 1.2's ECO, and its
  terms on the frozen netlist.
- `runs/`: the run table and a record of each run that decided something.
- `formal/README.rst`: the protocol models and what they leave out.

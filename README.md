# Gunnel-RC

Gunnel-RC is a JPEG 2000 rate-control and Tier-2 packet-builder chip in IHP SG13G2.
It takes coding-pass records and pass bytes from a Tier-1 coder on a 16-bit forwarded-clock bus at 100 MHz, computes a log-domain rate-distortion slope for every pass, keeps each code-block's convex hull, totals the kept bytes for 12 candidate thresholds, picks one threshold per precinct with a leaky-bucket model of the channel buffer, and writes one Tier-2 packet per precinct to a 16-bit forwarded-clock output at 67.5 MHz.
The core runs at 135 MHz.
The die is the whole chip: 68 pads, 13 SRAMs and 38,614 standard cells after routing, with seal ring and fill.
The outline is fixed: die 2,352 x 2,672 um (6,284,544 um2), core 1,632.00 x 1,946.70 um.
Release 1.1 (below) gives SIGNOFF PASS in its release run, and the project's own checks pass with it, `clock-report` among them: the designed core clock distribution brings the core clock's skew to 0.41 ns against the specification's 0.70 ns, and the chip's power on the workload from 60.8 to 45.6 mW.
Release 1.1 misses one requirement, the threshold latency; Release 1.2 meets it with a functional ECO on Release 1.1's routed layout, whose working build (run 40) is described under Release 1.2 and which has not been released yet.

<img src="runs/routed.png" width="360" alt="routed die">

The routed die (run 35): receive pads on the west edge, transmit pads on the east, the rate-buffer column of four facing bank pairs east of centre with its buses leaving the channels on Metal5, the two hull banks in the north band, and the receive FIFO, tag-tree memory and output FIFO in the south band.
`runs/clock_tree.png` shows the core clock tree of the same layout and `runs/clock_trunk.png` its trunk down to the 65 taps.

## Targets and results

The figures come from sign-off run 35, the release run of Release 1.1 (commit `8ce6954`), and from the project's own checks on its build; `runs/clock.rst` records the run and `runs/clock_power.rst` its clock power, and run numbers refer to `runs/runs.rst`.

| Target | Required | Measured | Source |
|---|---|---|---|
| Sustained input rate | 1,600 Mb/s, lossless | 1,600 Mb/s, no word dropped, every frame exact | bench `workload`, run 35 |
| Output rate inside frames | 135 MB/s link (one byte per core cycle) | 0.932 bytes per core cycle, 93% of the link | bench `workload`, run 35 |
| Core clock, `func`, slow corner | 135 MHz, no negative slack | setup met, worst slack +0.090 ns | run 35 |
| Hold, both modes, slow to fast corner | no negative slack | met at every corner in both modes, worst slack +0.034 ns (`func`, fast corner) | run 35 |
| Scan shift, `shift` | 25 MHz | setup and hold met (+2.74 and +0.052 ns at the slow and fast corners); every chain shifts | run 35, `scan-shift` |
| Threshold valid after a precinct's last hull point reaches the lanes | at most 8 core cycles | Release 1.1: 8 from the end-of-precinct marker, but 24 in the workload and up to 5,716 in the cases from the last hull point, missed (design review, LR-12); Release 1.2's ECO: at most 8 (8 after a last survivor, 7 after a null entry, a late `P_END` or a precinct without code-blocks) | own latency check on both RTL sets (`runs/latency_check.txt`); the ECO's RTL asserts the count in every bench run |
| Hull compare-and-pop | one every two cycles | two cycles apart | RTL assertion in every bench run |
| Placed cells | about 31,000 | 35,066 standard cells without the tree, hold and diode cells, 38,614 with them | run 35, `clock-report` |
| Core utilization at RTL freeze | 53% | 53.1% placed; 54.0% on the final layout without tree, hold and diode cells (55.9% with them) | run 35, `clock-report` |
| Coverage of the RTL | 90% of lines and branches | 99.1% of lines, 97.6% of branches | run 35 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, 19 of 20 | run 35 |
| Gate-level simulation, equivalence, crossings, LVS | pass | every gate-level run passes on the synthesized and the final netlist; equivalence, crossings and LVS pass | run 35 |
| Static IR drop at 1.25 times peak power | at most 2% per rail | 0.54% on VDD and 0.58% on VSS at 1.25 times the workload's 45.6 mW (1.20 V, typical corner) | run 35, `power-targets` |
| Current density in straps, vias and pad connections | under 70% of the DC limit | at most 21.9% on the grid (VSS Metal1 rails); supply pads carry 4.2 to 8.6 mA at 1.25 times (`runs/power_targets.txt`); the cells' own supply pins are shown there and not judged, and none reads over 57.1% | run 35, `power-targets` |
| Clock trees | skew and insertion as the specification budgets | core clock skew 0.41 ns (0.70) and insertion 2.65 ns (4.00) at the slow corner; receive 0.04 and 1.40 ns, ring 0.45 and 1.89 ns, transmit 0.02 and 3.79 ns, all within; worst clock-pin slew 79 ps; the SRAM clocks and the transmit divider are tapped early by plan and listed apart | `clock-report`, sign-off `clocks`, run 35 |
| Electrical limits | none over | none over: no slew, capacitance or fanout miss at any corner | run 35 |
| Routing and antennas | Metal1 to Metal5, no violation | signals on Metal2 to Metal5 and clocks on Metal3 to Metal5, Metal1 only for pin access; 0 violations in the router's check; no signal or clock wire above Metal5; no antenna violation in sign-off's check | run 35 |
| DRC of the GDS with seal ring and fill | clean | 0 markers in the release run, which leaves out the kit's extra rules above 10,000 cells; every density rule holds; 854 markers inside the kit's pad cells, where a bond pad meets its I/O cell, are not counted by sign-off | run 35 |

## What is open

`signoff/pending` is empty: every sign-off check and every own check passes on Release 1.1, which misses one requirement that neither checks, the threshold latency (design review, LR-12).
Release 1.2 meets it on a working build (run 40, below) and is not released yet, so the release bars stay open for it:

- No build of the ECO's current flow has been through a whole sign-off run: run 44 passed the six checks run alone (equivalence, parasitics, electrical, slack, frozen, clocks), and runs 38 and 39 failed theirs on faults of the flow that is now mended (LR-33, LR-34). The `[frozen]` table in `signoff/gunnel_rc_eco.frozen.toml` is run 44's.
- The own check `clock-report` holds the final layout's utilization without tree, hold and diode cells to 53% within 1.0 point. Release 1.1 reads 53.95%, and the ECO's placed cones read 54.01% in run 43, so the ECO is expected to miss that item by a few hundredths of a point unless its cone stage shares more of the layout's gates.
- Release 1.2 has no release commit. `make signoff` has not run from a clean checkout in one piece, its figures are not recorded in `runs/signoff.csv`, `signoff run signoff/gunnel_rc_eco.toml --release` has not run, and the strict antenna deck has not run on an ECO GDS that passed sign-off.
- The hand-off is not regenerated: `doc/`'s pad table, scan map and power-grid results, and `runs/pad_loss.txt`, `runs/ir_*.png`, `runs/pad_drive.txt` and `runs/workload_activity.txt`, are still those of run 26 or 27, as their own text says; `runs/routed.png`, `runs/clock_tree.png`, `runs/clock_trunk.png`, `runs/power_targets.txt` and `runs/clock_power.rst` are Release 1.1's (run 35).

These targets of Release 1.1's clock work belong to its frozen flow and stay open in both releases, with their figures from run 35:

- The SRAM clocks lead the median core register by 0.60 to 0.98 ns at the slow corner, against a plan of 0.65 ns within 0.15 ns: six of the fourteen core-side SRAM clock pins lead by more than 0.80 ns, because the taps' delay stages below their feed points came after the feeds were chosen (design review, CR-5).
- The detailed route reads -0.63 ns of setup before the ECO, against the aim of about 0.3 ns from closing; the ECO's passes close it (`runs/clock.rst`).
- Release 1.1's core skew, 0.41 ns, meets the specification's 0.70 ns but not the aim of 0.40 ns, and its hold, +0.034 ns at the fast corner in `func`, meets sign-off's bar but not the aim of +0.05 ns.
- The strict antenna deck (`make antenna-strict`) was not run on Release 1.1's GDS; `runs/antenna_strict.txt` is run 27's, and on run 29's GDS it found no gate shape over a ratio of 220.

These weaknesses are open in both releases:

- Two mutants survive in both draws with no test, the packet builder's `of_wr_valid` without a reset and the packet reader's `phase == BODY` stuck at 1, and Release 1.1's draw has two more (`runs/verification.rst`).
- Every rate-buffer bank and every lane is active during the workload that the power check simulates, but at low duty (`runs/workload_activity.txt`): each bank is enabled in 1.80 to 1.83% of core cycles, and the lanes accumulate in 0.46 to 1.95%. The power and drop figures are those of that workload.
- Simultaneous switching on the I/O supplies has not been simulated.

## Release 1.2

Release 1.2 is Release 1.1's chip with the threshold-latency ECO, and it has not been released yet.
The hull tracker sends the end-of-precinct marker a cycle after the precinct's last survivor, reads the levels of the rest of that walk as 0 so that new thresholds cannot add a survivor, and hands the bank over behind a flag of its own; the rate controller compares the lanes' running totals in the snapshot cycle, a stage earlier (the specification's end-of-precinct and threshold-latency sections, design review TR-1 to TR-3).
The change is a patch in `eco/threshold_latency/`, applied by make to copies of Release 1.1's RTL and bench, so that `make` still builds Release 1.1 and `signoff/gunnel_rc.toml` still signs it off.
The ECO runs on Release 1.1's final database: the patched RTL through Release 1.1's synthesis script, the changed registers' cones copied into the routed layout and the dead gates removed (`flow/eco_latency_cones.py`), the new cells placed around the held ones, the changed nets routed, and Release 1.1's repair, final, GDS and view scripts in the ECO's own build tree (`make eco-latency`).
Its sign-off configuration, `signoff/gunnel_rc_eco.toml`, takes the locked limits, the patched RTL and bench and the resynthesized netlist, and its `[frozen]` table keeps ports, pins, pin order, outline, placement and clock tree apart from the cells that `scripts/eco_except.py` lists from the ECO's build.

The cone stage finds the 36 register and clock-gate inputs that the patch changes, adds the two registers `block_done` and `marker_sent` to the core tree and a scan chain, and removes the lanes' snapshot flag (`runs/eco_latency.rst`).
Its working builds found five faults of the ECO's own flow, now mended (design review, LR-32 to LR-36): numbered registers that the two syntheses name differently, new nets that the incremental router never saw, a copy that took layout nets for new ones on random-word evidence alone, which equivalence caught, a route that crowded 1,741 new cells, and a reset net routed again into shorts with the straps.
Run 39, the last build that reached sign-off, had SIGNOFF FAIL on equivalence and the RTL check for that copy, with setup at +0.073 ns, hold at +0.050 ns and every other check run until then passing.
Run 44 builds the mended ECO (903 cells added, 56 named nets and 12 gates of the layout taken, 658 removed, equivalence of its cone stage's output passing): its route is clean, with -0.82 ns of setup on the tracker's new `base` and `limit` cones before repair, and after Release 1.1's slow repair and fast hold passes the flow's own extraction reads +0.059 ns of setup and +0.050 ns of hold (+0.052 ns in `shift`), against Release 1.1's +0.090 and +0.034 ns.
On its final database, sign-off's equivalence, parasitics, electrical, slack, frozen and clocks checks pass when run alone: setup +0.059 ns and hold +0.050 ns, and the ECO's size is 952 cells added, 659 removed, 1 resized, none moved and 2,420 nets routed again.
Its whole sign-off run and own checks had not run when this commit was made, so Release 1.2 has no signed-off figures here.

The threshold latency of the patched RTL, from the own latency check (`make latency-check`, `runs/latency_check.txt`) on the bench's workload and case runs and a case of precincts without code-blocks, is at most 8 cycles: 8 after a last survivor, 7 after a null entry, a late `P_END` or a precinct without code-blocks.
On Release 1.1's RTL the same check reads 24 in the workload and up to 5,716 in the cases, where the marker waits for the truncation scan (`make latency-check-release-1.1`).
The patched RTL passes the locked bench and its cases unchanged, and the ECO configuration's draw catches 29 of 30 mutants and 19 of 20 in control logic; its two survivors are Release 1.1's (`runs/verification.rst`).

## Release 1.1

Release 1.1 is commit `8ce6954`.
It is Release 1.0's chip with the designed core clock distribution of the specification's clock section, the ECO's first pass judging the nets it creates on estimates (design review, LR-18), and the ECO's fanout split counting no antenna diode as a load (LR-30).

Its build was made by `make signoff` in a clean checkout, in segments: synthesis to the detailed route from commit `78b096d` (32 minutes at eight threads), whose inputs to those stages are the same as `8ce6954`'s, and the ECO, final database, GDS and views from commit `e9dd7d5` (39 minutes), whose flow `8ce6954` keeps and to which it adds only the recorded figures.
The figures were recorded by `signoff run --record` on the checks that give them (3 minutes), because a release run cannot record, and the plain sign-off run of `make signoff` was not made.
The release run, `signoff run signoff/gunnel_rc.toml --release` on `8ce6954` in the same checkout and build, took 20 minutes and gives SIGNOFF PASS: 30 checks pass with the lock compared, and frozen, rebuilt, levels and faults have nothing to judge.
The project's own checks, `make own-checks` on the same build after it, pass: `scan-shift`, `reset-x`, `clock-report`, `power-targets` and `pad-order`.
The design is signed off.

| Figure | Baseline (run 29) | Release 1.0 (run 27) | Release 1.1 (run 35) |
|---|---|---|---|
| Core register skew, slow corner | 0.80 ns | 1.35 ns | 0.41 ns |
| Core insertion, slow corner | 3.52 ns | 3.99 ns | 2.65 ns |
| Clock buffers and gates, typical corner | 28.93 mW | not measured | 13.88 mW (-52%) |
| Clock network, the power check's clock group | 28.95 mW | not measured | 13.91 mW |
| Chip power on the workload | 60.81 mW | 60.14 mW | 45.60 mW |
| Hold cells | 1,382 | not counted | 425 |
| Setup slack, `func`, slow corner | +0.050 ns | +0.062 ns | +0.090 ns |
| Hold slack, worst of both modes and corners | +0.051 ns | +0.049 ns | +0.034 ns |

The clock network's buffers dropped from 2,280 `sg13g2_buf_16` and feed buffers to 2,383 cells of which 30 are `sg13g2_buf_16`, 1,309 leaves `sg13g2_buf_4`, 509 `sg13g2_buf_8` heads and taps, 236 `sg13g2_buf_2` balance stages and 82 `sg13g2_buf_1` heads over free registers, and the clock gates from 479 to 358 (`runs/clock_power.rst`, `runs/clock_baseline.rst`).
In `power-targets` no cell's own supply pin reads over 100% of the Metal1 limit in run 29 or run 35; the 135.4% of run 27 was `load_slew5145`, a `sg13g2_buf_4` repair buffer, and not a clock cell.
The worst clock cell's pin reads 43.6% in run 35 (`clkbuf_leaf_472`, `sg13g2_buf_4`) against 71.8% in run 29 (`clkbuf_0_clock_gate_clone_210_clock`, `sg13g2_buf_16`), so the new drivers lower it.

## Release 1.0

Release 1.0 is commit `58323f0`.
It is the chip described above: a rate controller and Tier-2 packet builder that takes a Tier-1 coder's pass records at 1,600 Mb/s without loss, picks one of 12 thresholds per precinct under a leaky-bucket channel model, and sends one packet per precinct on a 16-bit forwarded-clock link, with eight scan chains and a register ring for configuration and status.

The release run, `signoff run signoff/gunnel_rc.toml --release`, ran in a clean checkout whose build `make signoff` had made from synthesis on `213f6b7`; the checkout was then brought to `58323f0`, which changes no source, constraint or flow file.
It gives SIGNOFF PASS: lock, design, size, structure, equivalence, crossings, parasitics, electrical limits, slack, corners, placement, grid, antennas, coverage, bench, power, routing, exceptions, constrained, clocks, SDC, RTL, LVS, IR, macros, gate-level simulation, mutants, DRC, goals and record pass, and frozen, rebuilt, levels and faults have nothing to judge.

| Target | Required | Release 1.0 |
|---|---|---|
| Input rate | 1,600 Mb/s, lossless | 1,600 Mb/s, every frame exact |
| Core clock | 135 MHz at the slow corner | setup +0.062 ns, hold +0.049 ns at every corner, both modes |
| Static IR drop at 1.25 times peak power | at most 2% | 0.81% on VDD, 1.33% on VSS; at most 0.87% and 1.36% with one supply pad lost |
| Current density | under 70% of the DC limit | at most 39.4% |
| DRC, LVS, antennas | clean | clean |
| Core clock skew and insertion | 0.70 ns and 4.00 ns | 1.35 ns, not met; 3.99 ns, met |

Release 1.0 is not signed off in full, since the own check `clock-report` fails. What stays open in it is listed under What is open: the core clock's skew, the two gate shapes at an antenna ratio of 220.7 in the strict deck, the threshold latency counted from the end-of-precinct marker, three surviving mutants, and the low duty of the banks and lanes in the power workload.
Simultaneous switching on the I/O supplies has not been simulated.

## Building and testing

The project needs these tools on the path: the `signoff` sign-off command of this machine, Yosys with `read_slang`, OpenROAD, KLayout, Verilator 5, Icarus Verilog 13 and Python 3.
It reads the IHP SG13G2 kit from `$PDK_ROOT` (default `/opt/pdk`) and the IHP platform files of OpenROAD-flow-scripts from `$FLOW_HOME` (default `/opt/orfs/flow`).

The test command, which CI runs, is:

    make ci

It runs the reference model's tests, `signoff run signoff/gunnel_rc.toml --only lock,design,bench,coverage,mutants`, the ECO's `signoff run signoff/gunnel_rc_eco.toml --only lock,design,bench,mutants` on the patched RTL, the flow through placement, the floorplan and scan check on the placed database, the pad order check, and `signoff run --early` on the placed database.
It needs `patch`, which `.ci/run` installs from Debian's packages where it is missing.

| Command | Result |
|---|---|
| `make synth` | netlist and cell counts per unit in `build/synth/` |
| `make place` | synthesis, scan replacement, floorplan with pads and macros, power grid, placement; database in `build/place/` |
| `make cts` | the designed core clock distribution (root, trunk, taps, heads with the clock gates and their clones, head buffers, leaves, on a double-width rule for the trunk and taps), the receive, ring and transmit trees by the tree builder, the SRAM clocks, the transmit divider and the test clocks fed ahead of their registers; then, in a session of its own, the taps balanced by delay stages on a trial global route and setup and hold repair at both corners |
| `make groute` | global route, with clock nets on Metal3 to Metal5, repair at both corners and antenna jumpers |
| `make route` | detailed route on Metal2 to Metal5 (clock nets on Metal3 to Metal5), with Metal1 only for pin access, antenna diodes and fill cells |
| `make eco` | post-route repair in five passes of one corner each, each on the extraction of its input and keeping every routed wire that it does not change but the trunk's, with antenna diodes and fill: repair at the slow corner, hold repair at the fast corner, sizing at the slow corner, delay cells at the fast corner only where slow setup has room, and a last sizing pass that also buffers slow one-size stages; each database is extracted and judged in a session of its own, scaled as sign-off scales it |
| `make final gds` | the final database, netlists and DEF, and the GDS with the kit's cell layouts, seal ring and metal and active fill |
| `make views` | hand-off views in `build/views/`: abstract LEF, Liberty and SPEF for each corner, netlist, SDC for both modes |
| `make signoff-release-1.1` | Release 1.1's build, its whole `signoff run signoff/gunnel_rc.toml`, and its own checks (`scan-shift`, `reset-x`, `clock-report`, `power-targets`, `pad-order`); 190 minutes on eight threads from an empty build in run 29, 107 of them the sign-off run and most of that its DRC; run 35 built synthesis to the detailed route in 32 minutes and the ECO to the views in 39, and its release run took 20 (Release 1.1, above) |
| `make eco-latency` | the threshold-latency ECO on Release 1.1's final database, in `build/eco_latency/`: the patched sources (`eco-sources`), their synthesis by Release 1.1's script (`eco-synth`), the cone, place and route stages (`eco-cones`, `eco-place`, `eco-route`), Release 1.1's repair passes (`eco-repair`), and its final database, GDS and views (`eco-final`, `eco-gds`, `eco-views`); about 70 minutes on eight threads |
| `make signoff-eco` | the ECO, its whole `signoff run signoff/gunnel_rc_eco.toml`, and its own checks (`eco-scan-shift`, `eco-reset-x`, `eco-clock-report`, `eco-power-targets`, `pad-order`, `latency-check`) |
| `make signoff` | `signoff-eco` and `signoff-release-1.1` side by side on one build; not yet run in one piece |
| `make eco-except` | the `[frozen]` table of the ECO's configuration (`signoff/gunnel_rc_eco.frozen.toml`), from the ECO's build |
| `make latency-check` | the threshold latency of every precinct in the bench's workload and case runs and in the case `no_code_blocks`, counted by a probe bound into the bench, on the patched RTL (`runs/latency_check.txt`); `make latency-check-release-1.1` runs it on Release 1.1's RTL, where it fails |
| `make handoff RUN=...` | the views, the pad table and scan map in `doc/`, the drop with each supply pad lost (`runs/pad_loss.txt`), the drop maps and their worst places (`runs/ir_vdd.png`, `runs/ir_vss.png`, `runs/ir_places.txt`), the output pads' drive (`runs/pad_drive.txt`) and the power grid's result tables (`doc/power_grid_results.rst`), from the final database and sign-off run |
| `make antenna-strict` | the kit's antenna deck with diodes counted only on a gate's own net, on the final GDS, the ECO's with `FINAL=build/eco_latency/build/final` (`runs/antenna_strict.txt`); over twenty minutes |
| `make check` | the floorplan and scan targets on the placed database |
| `make pad-order` | the pad table held to the coder's and the serializer's pin orders and to the floorplan order |
| `make image` | `runs/placed.png`, `runs/routed.png`, the core clock tree (`runs/clock_tree.png`) and its trunk and taps (`runs/clock_trunk.png`) |
| `make clock-power BUILD=... RUN=...` | the power by group, the clock network by part, each clock gate's open share and the core tree's buffers, stages and wire, from a build's sign-off run (`runs/clock_baseline.rst` from run 29) |
| `make model-test` | the reference model's own tests |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` can be a link to a folder outside the checkout. Every stage is redone when the content of its inputs changes.
The pin order is in the specification's floorplan section and in `flow/pads.tcl`, and `doc/pad_table.rst` lists every pad with its bond-pad centre, generated from the final database.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gunnel_rc` is the pad top |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model and the case generator |
| `tests/cases/` | stimulus and expected frames, generated by `model/make_cases.py`; `no_code_blocks` serves the own latency check only |
| `eco/` | the threshold-latency ECO's patch to Release 1.1's RTL |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys, OpenROAD and KLayout scripts, one per stage |
| `scripts/` | the floorplan check, the layout picture and the own sign-off checks |
| `signoff/` | the sign-off configurations of Release 1.1 and of the ECO, their shared settings, the ECO's generated `[frozen]` table, the locked limits and the pending list |
| `doc/` | specification, interface description, integration notes, power grid, design review, and the generated pad table and scan map |
| `runs/` | the table of runs, their records, report excerpts and pictures |

# Gunnel-RC

Gunnel-RC is a JPEG 2000 rate-control and Tier-2 packet-builder chip in IHP SG13G2.
It takes coding-pass records and pass bytes from a Tier-1 coder on a 16-bit forwarded-clock bus at 100 MHz, computes a log-domain rate-distortion slope for every pass, keeps each code-block's convex hull, totals the kept bytes for 12 candidate thresholds, picks one threshold per precinct with a leaky-bucket model of the channel buffer, and writes one Tier-2 packet per precinct to a 16-bit forwarded-clock output at 67.5 MHz.
The core runs at 135 MHz.
The die is the whole chip: 68 pads, 13 SRAMs and 44,069 standard cells after routing, with seal ring and fill.
The outline is fixed: die 2,352 x 2,672 um (6,284,544 um2), core 1,632.00 x 1,946.70 um.
Release 2.0 (below) mends Release 1.1's loss of words at the full input rate and its threshold latency, its truncation scan now reads one hull entry per cycle, which mends a loss of words behind precincts of many stored entries, and its receive link now takes the record on the fifth `rx_clk` edge after a core reset whatever resyncs came before it (both below).
The present RTL is laid out in run 63, `make signoff` at eight threads on commit `3014cbd`.
Its sign-off run passes 28 checks and fails `record` alone, since the power, the wire length and the excepted endpoints moved from the recorded figures, which were then recorded again (`runs/signoff.csv`).
A plain sign-off run on the same build at commit `9be6f16`, which holds those figures, in a checkout beside the locked limits, gives SIGNOFF PASS: 30 checks pass, `lock` and `record` among them, and frozen, rebuilt, levels and faults have nothing to judge.
The own checks `scan-shift`, `reset-x`, `power-targets`, `pad-order` and `latency-check` pass, and `clock-report` fails on utilization alone (56.0% against 53% within 1.0 point), which `signoff/pending` lists, so the design is not signed off in full.
Release 1.1 (commit `8ce6954`) is the last signed-off release.

<img src="runs/routed.png" width="360" alt="routed die">

The routed die (run 63): receive pads on the west edge, transmit pads on the east, the rate-buffer column of four facing bank pairs east of centre with its buses leaving the channels on Metal5, the two hull banks in the north band, and the receive FIFO, tag-tree memory and output FIFO in the south band.
`runs/clock_tree.png` shows the core clock tree of the same layout and `runs/clock_trunk.png` its trunk down to the taps.

## Targets and results

The figures come from run 63, `make signoff` at eight threads on commit `3014cbd`, and from the project's own checks on its build; run numbers refer to `runs/runs.rst`, and `runs/resync.rst` records runs 62 and 63.
The hand-off files in `doc/` and `runs/` (pad table, scan map, pad loss, drop maps, pad drive, power grid results, workload activity, power targets, clock power, strict antennas and the layout pictures) were generated from the same build by `make handoff`, `make image`, `make clock-power` and `make antenna-strict`.

| Target | Required | Measured | Source |
|---|---|---|---|
| Sustained input rate | 1,600 Mb/s, lossless | 1,600 Mb/s with no word dropped and every frame exact: the noise-like workload, 40 precincts of 48 one- to three-pass code-blocks with no idle word (`short_precincts`), 64 precincts of 48 one-pass records of 4 and 5 words with no idle word (`one_pass_records`), a precinct of 240 stored entries followed by ten short precincts with no idle word (`large_then_small`), and 240 one-record precincts with six idle words each (`single_records`) | bench, run 63 |
| Output rate inside frames | 135 MB/s link (one byte per core cycle) | 0.998 bytes per core cycle | bench `workload`, run 63 |
| Core clock, `func`, slow corner | 135 MHz, no negative slack | setup met, worst slack +0.158 ns | run 63 |
| Hold, both modes, slow to fast corner | no negative slack | met at every corner in both modes, worst slack +0.057 ns | run 63 |
| Scan shift, `shift` | 25 MHz | setup and hold met (+3.26 and +0.057 ns at the slow and fast corners); every chain of 824 to 828 flops shifts | run 63, `scan-shift` |
| Threshold valid after a precinct's last hull point reaches the lanes | at most 8 core cycles | at most 8: 8 after a last survivor, 7 after a null entry, a late `P_END` or a precinct without code-blocks | own latency check (`runs/latency_check.txt`); the RTL asserts the count in every bench run |
| Hull compare-and-pop | one every two cycles | two cycles apart | RTL assertion in every bench run |
| One pass record per four core cycles through the slope and hull units | one per four cycles | the record parser takes 4 cycles for a one-pass record of 4 words, which arrives in 5.4, and the hull tracker 2 cycles a pass that pops nothing and 5 for a one-pass code-block | specification, Lossless operation |
| Resets | no port accepts a transfer while the logic behind it is in reset; each reset alone, in mid-traffic, and an access in the first cycle after it | every reset alone and all together in mid-traffic, each started in every phase of a transfer between clocks, and a record on the fifth `rx_clk` edge after a core reset inside a record at 16 release points, after even and odd numbers of resyncs | bench, run 63 |
| Placed cells | about 31,000 | 38,666 standard cells without the tree, hold and diode cells, 44,069 with them; 31,834 synthesized | run 63, `clock-report` |
| Core utilization at RTL freeze | 53% | 53.3% with the synthesized cells at the floorplan; 56.0% on the final layout without tree, hold and diode cells (58.7% with them), missed | run 63, `clock-report` |
| Coverage of the RTL | 90% of lines and branches | 99.1% of lines, 98.4% of branches | run 63 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, 19 of 20 | run 63 |
| Gate-level simulation, equivalence, crossings, LVS | pass | every gate-level run passes on the synthesized and the final netlist; equivalence, crossings and LVS pass | run 63 |
| Static IR drop at 1.25 times peak power | at most 2% per rail | 0.51% on VDD and 0.66% on VSS at 1.25 times the workload's 45.4 mW (1.20 V, typical corner); at most 0.54% on VDD and 0.72% on VSS with any one core supply pad lost (`runs/pad_loss.txt`) | run 63, `power-targets` |
| Current density in straps, vias and pad connections | under 70% of the DC limit | at most 27.5% on the grid (a VDD Metal1 rail); supply pads carry 4.5 to 8.6 mA at 1.25 times (`runs/power_targets.txt`); the cells' own supply pins are shown there and not judged, and none reads over 66.7% | run 63, `power-targets` |
| Clock trees | skew and insertion as the specification budgets | core clock skew 0.59 ns (0.70) and insertion 2.81 ns (4.00) at the slow corner; receive 0.04 and 1.36 ns, ring 0.56 and 2.25 ns, transmit 0.10 and 4.01 ns, all within; the SRAM clocks and the transmit divider are tapped early by plan and listed apart; every item of sign-off's `clocks` passes, the worst clock-pin slew at 87.2 ps | `clock-report`, sign-off `clocks`, run 63 |
| Electrical limits | none over | none: no slew, capacitance or fanout miss at any corner | run 63 |
| Routing and antennas | Metal1 to Metal5, no violation | signals on Metal2 to Metal5 and clocks on Metal3 to Metal5, Metal1 only for pin access; 0 violations in the router's check; no signal or clock wire above Metal5; no antenna violation in sign-off's check, and in the strict deck 20 gate shapes over a ratio of 200, none over 220 (at most 215.6) (`runs/antenna_strict.txt`) | run 63 |
| DRC of the GDS with seal ring and fill | clean | 0 markers in the sign-off run (863 rules and density); every density rule holds; 854 markers inside the kit's pad cells, where a bond pad meets its I/O cell, are not counted by sign-off | run 63 |

## What is open

`signoff/pending` lists one miss of run 63 with its figure and cause:

- The own check `clock-report` finds the final layout's utilization without tree, hold and diode cells at 56.0% against the specification's 53% within 1.0 point (Release 1.1: 53.95%). Release 2.0 adds about 50,000 um2 of synthesized cells, nearly all in the packet builder, the truncation scan and the record parser, inside the outline that RTL freeze fixed.

Every other target of the requirements and every budget of the specification holds in run 63.
These stated results are not targets and differ from Release 2.0's layout (run 51), as measured: setup slack +0.158 ns (+0.147 ns), hold slack +0.057 ns (+0.052 ns), the chip's power on the workload 45.40 mW (42.87 mW), of which the clock network 16.29 mW (13.74 mW), core clock skew 0.59 ns (0.28 ns) and insertion 2.81 ns (2.43 ns), the static drop at 1.25 times 0.51% on VDD and 0.66% on VSS (0.53% and 0.57%), and the grid's worst current density 27.5% (33.1%).
On the tree stage's trial global route the core tree's latest tap came at 3.173 ns and its earliest at 2.520 ns, and the balance added 394 delay stages (run 51: 2.863 ns and 167 stages); how much of the clock network's power and of the core skew they account for was not traced.

These stay open from Release 1.1, with run 63's figures:

- The SRAM clocks lead the median core register by 0.58 to 1.08 ns at the slow corner, against a plan of 0.65 ns within 0.15 ns (design review, CR-5).
- The detailed route reads -0.57 ns of setup before the ECO, against the aim of about 0.3 ns from closing; the ECO's sizing and stage passes close it.

These weaknesses are open:

- Two mutants survive with no test, the rate controller's `thr_valid` without a reset and the frame unit's `phase == FRAME_FINISH` with one bit held, neither of which any input can reach (`runs/verification.rst`).
- No case raises the output FIFO's almost-full in the middle of a kept header, and none resets the core during a full summary ring, a second header pass or a header buffer spill (design review, packet path's review).
- Precincts of 48 one-pass records at the full rate pass with 5 to 8% of the core's cycles to spare, because the hull tracker and the tag-tree memory's single port each take about 240 of the 259 to 267 core cycles in which such a precinct arrives (design review, RV-3).
- The bench plays `large_then_small` with 12 lanes only; its 24-lane form was run outside the bench (below).
- The tree and global-route stages' last setup repair can still end on a chain of rebuffer cells (29 on a packet-builder path at run 55's global route, -0.64 ns), which the ECO's sizing passes closed there. Chain cells are removed one `remove_buffers` call each, because one call for the whole list crashed in the global router (run 62).
- The flow puts no diode beside an SRAM's inputs; in run 59 the strict antenna deck found 2 shapes over a ratio of 220 inside the SRAMs, below input pins whose nets held none (`runs/scan_rate.rst`), and in run 63 none over 220.
- On run 55's placement the trial global route moved the tree's latest tap by up to 0.35 ns between tree stages that changed only the receive, ring and transmit trees (runs 55, 59 and 61), and the balance follows the latest tap; the trunk's long nets were not traced further.
- The ECO's fast pass sizes the buffers of its slew repair at the fast corner, so one can be far too weak at the slow corner (a `sg13g2_buf_1` on 0.28 pF, -1.15 ns, in run 63), and only the sizing pass after it mends that.
- A core reset does not clear the receive side's count of a drop stretch, so words dropped before the reset in a stretch that no record start had closed are counted in `DROPPED_WORDS` after it (design review, RV-5).
- Every rate-buffer bank and every lane is active during the workload that the power check simulates, but at low duty (`runs/workload_activity.txt`).
- Simultaneous switching on the I/O supplies has not been simulated.

## Receive link after a core reset

After a core reset in mid-traffic, the receive side must take records again from the fifth `rx_clk` edge after `core_rst_n` rises.
Until commit `de4785b` it did so only while its resync toggle matched the core side's acknowledge.
The core reset cleared the acknowledge and not the toggle, so after an odd number of resyncs since the receive side's own reset, a resync from before the reset looked still unanswered.
In about a third of the phases of `core_clk` against `rx_clk`, the record on the fifth edge was then dropped with every word up to the next header, and counted in `DROPPED_WORDS` (design review, RV-5).
The toggle now restarts at 0 while the FIFO's clear holds the receive side, as the acknowledge does with the core reset.

| Input | Before (`c2fa3c9`) | Now |
|---|---|---|
| `core_release`: a core reset inside a record, released at eight offsets over the `rx_clk` period after an even and after an odd number of resyncs, the next precinct starting on the fifth `rx_clk` edge | 3 of the 16 releases fail, all after an odd number: the precinct is dropped, the next frame is flagged receive drop, and `DROPPED_WORDS` reads 28 where 24 words were dropped before the precinct | all 16 pass: the precinct's frame is exact and flagged receive drop, the next is exact without the flag, and `DROPPED_WORDS` counts the words dropped before the precinct |

## Truncation scan read rate

Release 2.0's truncation scan issued a read of the hull bank only with no read in flight, so it took one entry every two cycles.
A precinct of many stored entries then held its bank while the hull tracker, with the next precinct built in its other bank, waited for it and the receive FIFO overflowed (design review, RV-4).
The scan now reads one entry per cycle.
An included code-block's last entry that finds the summary writer busy holds the read pipeline: the bank's request and data registers stop behind a clock gate, and the macro, not enabled, keeps its output.
The totals stage behind each code-block's end takes an end every cycle.
The specification's Lossless operation now sends each frame from its start, which comes at most `E + I + 334` core cycles after its precinct's last record (`E` stored hull entries, `I` included code-blocks).

| Input | Release 2.0 (`e91b56d`) | Now |
|---|---|---|
| `large_then_small`: a precinct whose 240 one-byte passes are all stored, then ten precincts of 16 one-pass code-blocks, no idle word | 87 words dropped, the fifth small frame cut and flagged receive drop, two frames missing | none dropped, every frame exact |
| the same with 24 lanes (code-blocks 38 to 47 with 24 passes each), outside the bench | 99 words dropped | none dropped, every frame exact |
| synthesized core | 31,835 cells, 551,303 um2 | 31,834 cells, 549,982 um2 (run 63, with the resync mend) |

The mend is laid out together with the receive link's resync mend in run 63 (`runs/resync.rst`), whose figures the table of targets and results gives.
Runs 52 to 61 laid out the scan's mend alone on the flow as it stood then (`runs/scan_rate.rst`): run 55's sign-off run failed `clocks` on a transmit reset synchronizer's clock-pin slew, and run 59's failed `electrical` on one SRAM input's slew at the fast corner; the flow's mends for both are in run 63.

## Release 2.0

Release 2.0 is Release 1.1's chip with its faults at the full input rate mended and the threshold-latency change in its RTL, laid out anew from synthesis (design review, PR-1 to PR-4, RV-1 to RV-3 and TR-1 to TR-3).

- The packet path keeps up with short precincts. The truncation scan writes a header word and a body word for each included code-block only, into a ring of 128 pairs in the tag-tree memory. The tag-tree coder steps only over included leaves and over runs of leaves that still send inclusion bits, the bit packer takes a whole step as one field, a header of up to 13 bytes is kept so that its frame needs no second pass, the builder codes the next precinct's header while a frame goes out with four header reads in flight, and the body reader fetches a precinct ahead. The builder's header unit takes 7 to 16 core cycles for a precinct of one record, where the builder took about 370, and both header passes of a 48-block one-pass precinct take about 209.
- The hull tracker decides a one-entry hull as its level returns, skips the walk for an empty code-block and ends a walk on its last decision, so a one-pass code-block takes 5 core cycles instead of 11 and the end of a precinct 11 from marker to marker instead of 14.
- The record parser takes the first three header words of a record while it sends the messages of the record before, so a record of `n` words takes `n` core cycles where it took one more for each message.
- The parser flags the precinct in progress with *receive drop* when it reads a marked word, so a precinct that loses its last words is flagged even when the next header opens another precinct.
- The receive side's drop count, its held copy and the count sent to the ring are 24 bits, so `DROPPED_WORDS` counts a stretch of more than 65,535 dropped words.
- The packet path's enabled and pipeline registers, 815 of them, sit behind 32 more clock gates.
- The hand-off SPEF and Liberty of each corner come from the extraction that sign-off judges at that corner (`flow/views.tcl`).
- The threshold-latency change, which Release 1.2 made as an ECO on Release 1.1's layout, is part of the RTL: the marker goes out a cycle after a precinct's last survivor, the levels after it read as 0, the hand-off waits behind its own flag, and the rate controller compares the lanes' running totals in the snapshot cycle.

The flow places a tap, head or leaf whose centre falls on a macro at its member nearest that centre, lets antenna diodes join the bank channels' fences, gives the transmit divider delay stages after the tap balance so that it leads the registers by about 0.9 ns, takes rebuffer chains out before each setup repair at the global route, keeps each tap's heads in one bank channel or on one side of the bank column, and repairs setup in the ECO with a margin of 0.1 ns in six passes (design review, LR-38 to LR-42).

| Input | Release 1.1 with the threshold-latency change | Release 2.0 |
|---|---|---|
| `short_precincts`: 40 precincts of 48 code-blocks, no idle word | 4,692 of 12,466 words dropped, 38 of 40 frames | none dropped, every frame exact |
| `one_pass_records`: 64 precincts of 48 one-pass records, no idle word | words dropped from precinct 12 on (269 in 24 precincts) | none dropped, every frame exact |
| `single_records`: 240 one-record precincts, six idle words each | 60 frames out before the run's limit, then none | every frame exact |
| receive reset or overflow in a precinct's last record | the cut precinct not flagged receive drop | flagged |
| 700 us core reset under full-rate traffic | `DROPPED_WORDS` 65,535 of 70,056 | every word counted |
| synthesized core | 28,738 cells, 501,194 um2 | 31,835 cells, 551,303 um2 |

| Figure | Release 1.1 (run 35) | Run 49 | Release 2.0 (run 51) |
|---|---|---|---|
| Setup slack, `func`, slow corner | +0.090 ns | +0.135 ns | +0.147 ns |
| Hold slack, worst of both modes and corners | +0.034 ns | +0.052 ns | +0.052 ns |
| Chip power on the workload | 45.60 mW | 44.62 mW | 42.87 mW |
| Core register skew, slow corner | 0.41 ns | 0.34 ns | 0.28 ns |
| Core insertion, slow corner | 2.65 ns | 2.73 ns | 2.43 ns |
| Utilization without tree, hold and diode cells | 53.95% | 56.0% | 55.9% |

Runs 45 to 50 led to Release 2.0's layout: run 45 found the clock diodes' need (GRT-0183), run 46 laid out the packet path's rework without the hull tracker's change, run 47 the RTL of the first Release 2.0 notes (+0.050 ns, 51.2 mW, the divider's spread in `shift` over its limit and a tap 425 um from its heads), run 48 the present RTL and flow but for the ECO's sixth pass, and runs 49 and 50 the present RTL and flow but for the taps' grouping by side of the bank column.

Release 1.2 was the threshold-latency change made as a functional ECO on Release 1.1's routed layout (runs 36 to 44, `runs/eco_latency.rst`), and it was never released.
Its patch, its cone, place and route scripts and its sign-off configuration stay in `eco/threshold_latency/`, outside the build and CI, and they run at commit `d613bfa`, whose Makefile drives them on Release 1.1's database (`make eco-latency`, `make signoff-eco`).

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

It runs the reference model's tests, `signoff run signoff/gunnel_rc.toml --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan and scan check on the placed database, the pad order check, and `signoff run --early` on the placed database.

| Command | Result |
|---|---|
| `make synth` | netlist and cell counts per unit in `build/synth/` |
| `make place` | synthesis, scan replacement, floorplan with pads and macros, power grid, placement; database in `build/place/` |
| `make cts` | the designed core clock distribution (root, trunk, taps, heads with the clock gates and their clones, head buffers, leaves, on a double-width rule for the trunk and taps), the receive, ring and transmit trees by the tree builder, the SRAM clocks, the transmit divider and the test clocks fed ahead of their registers; then, in a session of its own, the taps balanced by delay stages on a trial global route and setup and hold repair at both corners |
| `make groute` | a diode beside every load of the trunk and tap nets, global route with clock nets on Metal3 to Metal5, repair at both corners and antenna jumpers |
| `make route` | detailed route on Metal2 to Metal5 (clock nets on Metal3 to Metal5), with Metal1 only for pin access, antenna diodes and fill cells |
| `make eco` | post-route repair in six passes of one corner each, each on the extraction of its input and keeping every routed wire that it does not change but the trunk's, with antenna diodes and fill: repair at the slow corner, hold repair at the fast corner, sizing at the slow corner, delay cells at the fast corner only where slow setup has room, and two last sizing passes that also buffer slow one-size stages; each database is extracted and judged in a session of its own, scaled as sign-off scales it |
| `make final gds` | the final database, netlists and DEF, and the GDS with the kit's cell layouts, seal ring and metal and active fill |
| `make views` | hand-off views in `build/views/`: abstract LEF, Liberty and SPEF for each corner, each from the extraction that sign-off judges at that corner, netlist, SDC for both modes |
| `make signoff` | the build, the whole `signoff run signoff/gunnel_rc.toml`, and the own checks (`scan-shift`, `reset-x`, `clock-report`, `power-targets`, `pad-order`, `latency-check`); run 63 built placement to the end of the ECO in 86 minutes on eight threads, and its sign-off run took 78 minutes, DRC alone 77 of them |
| `make latency-check` | the threshold latency of every precinct in the bench's workload and case runs and in the case `no_code_blocks`, counted by a probe bound into the bench (`runs/latency_check.txt`) |
| `make handoff RUN=...` | the views, the pad table and scan map in `doc/`, the drop with each supply pad lost (`runs/pad_loss.txt`), the drop maps and their worst places (`runs/ir_vdd.png`, `runs/ir_vss.png`, `runs/ir_places.txt`), the output pads' drive (`runs/pad_drive.txt`) and the power grid's result tables (`doc/power_grid_results.rst`), from the final database and sign-off run |
| `make antenna-strict` | the kit's antenna deck with diodes counted only on a gate's own net, on the final GDS (`runs/antenna_strict.txt`); over twenty minutes |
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
| `eco/` | the threshold-latency ECO of Release 1.2 on Release 1.1's layout, kept outside the build; it runs at commit `d613bfa` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys, OpenROAD and KLayout scripts, one per stage |
| `scripts/` | the floorplan check, the layout picture and the own sign-off checks |
| `signoff/` | the sign-off configuration and its settings, the locked limits and the pending list |
| `doc/` | specification, interface description, integration notes, power grid, design review, and the generated pad table and scan map |
| `runs/` | the table of runs, their records, report excerpts and pictures |

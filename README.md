# Gunnel-RC

Gunnel-RC is a JPEG 2000 rate-control and Tier-2 packet-builder chip in IHP SG13G2.
It takes coding-pass records and pass bytes from a Tier-1 coder on a 16-bit forwarded-clock bus at 100 MHz, computes a log-domain rate-distortion slope for every pass, keeps each code-block's convex hull, totals the kept bytes for 12 candidate thresholds, picks one threshold per precinct with a leaky-bucket model of the channel buffer, and writes one Tier-2 packet per precinct to a 16-bit forwarded-clock output at 67.5 MHz.
The core runs at 135 MHz.
The die is the whole chip: 68 pads, 13 SRAMs and 34,080 placed standard cells.
It is not signed off: the design has been placed and given its clock trees, but not yet routed.

<img src="runs/placed.png" width="360" alt="placed die">

The placed die (run 8): receive pads on the west edge, transmit pads on the east, the rate-buffer column of four facing bank pairs east of centre, the two hull banks in the north band, and the receive FIFO, tag-tree memory and output FIFO in the south band.

## Targets and results

Placement and bench figures come from commit `79eaa6a`, and the clock tree's from commit `f0a9ec7`; run numbers refer to the table in `runs/runs.rst`.

| Target | Required | Measured | Source |
|---|---|---|---|
| Sustained input rate | 1,600 Mb/s, lossless | 1,600 Mb/s, no word dropped, every frame exact | bench `workload` |
| Output rate inside frames | 135 MB/s link (one byte per core cycle) | 0.932 bytes per core cycle, 93% of the link: the header's counting pass and the steps between code-blocks leave gaps | bench `workload` |
| Core clock, `func`, slow corner | 135 MHz, no negative slack after routing | placement: worst slack -0.05 ns at one endpoint | run 8 |
| Placement timing goal before the clock tree | worst slack no worse than -0.37 ns | -0.05 ns | run 8 |
| Scan shift, `shift` | 25 MHz | no setup miss at placement | run 8 |
| Threshold valid after the end-of-precinct marker | at most 8 core cycles | 7 cycles | RTL assertion in every bench run |
| Hull compare-and-pop | one every two cycles | two cycles apart | RTL assertion in every bench run |
| Placed cells | about 31,000 | 34,080 standard cells at `NUM_LANES` = 12 | run 8 |
| Core utilization at RTL freeze | 53% | 53.3% at the floorplan, 55.0% after placement repair | run 8 |
| Coverage of the RTL | 90% of lines and branches | 99.0% of lines, 97.5% of branches | `signoff --only coverage` |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, 18 of 20 | `signoff --only mutants` |
| Static IR drop at 1.25 times peak power | at most 2% per rail | not run | |
| Current density in straps, vias and pad connections | under 70% of the DC limit | not run | |
| Setup and hold in both modes, slow and fast corners | no negative slack | after the clock tree, before routing: setup -0.27 ns (func, slow), hold +0.04 ns; not judged on a routed layout | run 10 |
| DRC and LVS of the GDS with seal ring and fill | clean | not run | |

## What is open

- One endpoint misses setup by 0.05 ns at placement: a rate-buffer bank address register at the far end of the column (`runs/placement.rst`). The trial global route still overflows by 802 under the south end of the column.
- The clock tree stage (`make cts`, run 10) misses setup by 0.27 ns at the slow corner, four rate-buffer banks' clocks lead their registers by only 0.17 to 0.39 ns, and seven bank inputs exceed the slew limit (`runs/cts.rst`).
- The design has not been routed, filled or streamed to GDS, so every layout, power, timing and deck check of `signoff` is still open, and `signoff/pending` lists each.
- `NUM_LANES` is at its smallest legal value and the placed design is still about 3,100 cells over the plan, mostly repair buffers (5,434) and tie cells (2,060).
- Four surviving mutants have no test, because each changes only logic that cannot reach the ports (`runs/verification.rst`).
- Gate-level simulation, equivalence and the clock-domain-crossing check have not been run.

## Building and testing

The project needs these tools on the path: the `signoff` sign-off command of this machine, Yosys with `read_slang`, OpenROAD, KLayout, Verilator 5 and Python 3.
It reads the IHP SG13G2 kit from `$PDK_ROOT` (default `/opt/pdk`) and the IHP platform files of OpenROAD-flow-scripts from `$FLOW_HOME` (default `/opt/orfs/flow`).

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/gunnel_rc.toml --only lock,design,bench,coverage,mutants`, the flow through placement, the floorplan and scan check on the placed database, and `signoff run --early` on it.

| Command | Result |
|---|---|
| `make synth` | netlist and cell counts per unit in `build/synth/` |
| `make place` | synthesis, scan replacement, floorplan with pads and macros, power grid, placement; database in `build/place/` |
| `make cts` | clock trees with the SRAM clocks fed ahead of their registers, then setup and hold repair at both corners; database in `build/cts/` |
| `make check` | the floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make image` | `runs/placed.png` |
| `make model-test` | the reference model's own tests |
| `make cases` | regenerates `tests/cases/` from the reference model |

`build/` can be a link to a folder outside the checkout. Every stage is redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gunnel_rc` is the pad top |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model and the case generator |
| `tests/cases/` | stimulus and expected frames, generated by `model/make_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the floorplan check and the layout picture |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface description and design review |
| `runs/` | the table of runs, their records and pictures |

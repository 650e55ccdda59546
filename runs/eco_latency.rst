Threshold-latency ECO
=====================

Runs 36 to 44 built the threshold-latency ECO of the specification's threshold-latency section on Release 1.1's routed database, with the stage scripts ``flow/eco_latency_*`` and Release 1.1's repair, final, GDS and view scripts run unchanged in the ECO's build tree.
Their start database is Release 1.1's final database from run 35's build, whose inputs are the current commit's, and every figure below is the flow's own extraction of the stage named unless it says sign-off.

The cone stage
--------------

The cone stage compares every register, clock-gate, macro and pad input of the routed layout with the resynthesized netlist, by evaluating both netlists' Liberty functions on the same 1,024 random words at the registers, macros, pads and inputs, with ``scan_en`` and ``test_mode`` held low.
It finds exactly the inputs that the patch changes::

    cones: 36 inputs changed, 2 registers added, 1 removed
    cones: added register u_core.u_hull_tracker.block_done
    cones: added register u_core.u_hull_tracker.marker_sent
    cones: removed register u_core.u_threshold_lanes.snap_valid

The 36 inputs are the tracker's ``base`` (9), ``level_value`` (4), two state bits, ``bc_marker``, ``thresholds_stale``, ``limit``, ``done_valid``, ``build_bank`` and its hand-off clock gate, and the controller's ``first`` (12), ``pick_stage``, ``fits_gate`` and that gate's clone.
Release 1.1's synthesis names 24 of the packet reader's registers only by their output net, and the new synthesis names two of them by instance; matched by instance name alone they made the whole reader look changed, so a register is matched by its name or its output net's.
The tx data pads first differed too, through the scan multiplexer ahead of them, until the test inputs were held low (design review, LR-32).

Each changed input gets the new netlist's fan-in cone down to registers, macros and pads, whose outputs are taken from the same register of the layout, at the nearest end of its buffer tree with room for a load.
A gate of the cone is taken from the layout where a gate of the same function has the same inputs, a net that also reaches an unchanged register input is that input's net, and a net that keeps its RTL name in both netlists with the same values is taken as it is; every other gate is copied (runs 40 to 44).
The two new registers go on the nearest leaf of the core tree with room (``clkbuf_leaf_1221``, 6 loads before) and into the chain ahead of ``precinct_pnum[0]``, and the lanes' snapshot flag leaves its chain, which is joined around it.
Cells that then drive nothing are removed, with their antenna diodes.

Run 36: new cells at their registers
------------------------------------

The first cone stage placed each new cell at the register that it serves, and the route stage rerouted the 1,052 changed nets.
The detailed router's first iteration stayed at 60% for nine minutes on one thread, and the run was stopped.
The cells were then placed between their sources and their register, and the route stage reroutes the trunk and tap nets as Release 1.1's ECO passes do (LR-31); which of the two ended the stall was not isolated.

Run 37: cells between sources and registers
-------------------------------------------

The detailed route reached 0 violations after its fifth iteration, with 3 and then 1 antenna violations mended by diodes.
It was stopped before its repair passes, because the cone stage was changed before the run could be judged.

Run 38: the new nets left open
------------------------------

That cone stage took a layout net for a new one wherever their values agreed in both modes, and added 572 cells.
Release 1.1's repair passes in the ECO's tree ended at +0.063 ns of setup and +0.050 ns of hold, and sign-off's parasitics check then found the new nets open::

    fail slow_1p08V_125C: 573 of 39009 loaded nets have no or partial parasitics (unrouted or open?):
      u_core.u_hull_tracker.block_done, u_core.u_hull_tracker.marker_sent, eco_latency_1_net, ...

The cone stage creates its nets in a session of its own, and the incremental global router in the route stage took no notice of them, although their pins were reconnected after ``global_route -start_incremental``, so the 574 new nets had no guides and no wires.
The flow's extraction gave them no parasitics, and the slack above treated them as ideal wires.
The route stage now makes each new net again after ``-start_incremental``, which the router does route (tried on one net first), and fails if any net is left without wires (LR-34).

Run 39: equivalence
-------------------

With the new nets routed, the ECO read -0.84 ns of setup after the route stage, on the controller's new comparisons of the running totals with ``room_low`` and on the tracker's ``base``, and four repair passes brought it to +0.073 ns of setup and +0.050 ns of hold.
Its sign-off run failed equivalence and the RTL check::

    fail registers: 67 of 6065 registers' next states differ from the synthesised netlist:
      u_core.u_packet_builder.reader.entry_left[9], ...
    fail registers: 12 of 6308 registers' next states differ from the RTL:
      u_core.u_rate_controller.first[0], ...

The first are the packet reader's numbered registers, which the two syntheses number differently, so that equivalence paired each with another; the resynthesized netlist that sign-off reads now gives each register Release 1.1's name for the same output net, and a run of ``equiv`` alone on it left only the twelve ``first`` registers.
Those are a fault of the copy itself: two functions whose values agree on 1,024 random words can still differ on rare inputs, here the comparisons of 14-bit totals, and the cone stage had taken layout nets for new ones on that evidence alone (LR-33).
The cone stage now takes only the outputs of registers, macros and pads from the layout and copies every gate, and ``equiv`` alone passed on its output before the layout was rebuilt.
The run was stopped after the RTL check; its other checks until then, the bench, crossings, placement, parasitics, antennas, electrical limits, slack, clocks, grid, frozen, coverage, macros, routing, power and the gate-level runs, had passed.

Run 40: the whole cones copied
------------------------------

The cone stage that copies every gate added 1,741 cells and removed 1,388, and ``equiv`` alone passed on its output in 17 seconds.
Legalized into the free sites nearest their ideal places, the new cells left the detailed router with 6,127 violations after its second iteration, 35 minutes into the route stage, and the run was stopped (LR-35).
Sharing the layout's gates of the same function on the same inputs took the copy to 1,330 cells with 411 gates shared and 1,142 removed, with ``equiv`` alone passing again, and the place stage now keeps a site free on each side of every new cell.

Run 41: equal gates shared, new cells padded
--------------------------------------------

The route stage's first iteration left 3,278 violations and its tenth 9, and after three antenna rounds with their routes 27 remained, all shorts on Metal4::

    violation type: Short
      srcs: net:u_core.u_clock_reset.core_reset_sync.second net:VSS
      bbox = (1519.1000, 1852.4750) - (1519.3000, 1859.9050) on Layer Metal4

The new registers' reset is the core reset behind the test bypass, and the cone stage had built that bypass again from the reset synchronizer's output, whose net was then routed again to the tracker and met the straps beside the synchronizer (LR-36).
A new net that also reaches an unchanged register input now takes that input's net in the layout, and register outputs are taken from the end of their buffer trees, which left the synchronizer's net untouched (1,312 cells added, 406 gates shared, 1,139 removed, ``equiv`` alone passing).
The run was stopped in its route stage.

Run 42: registers' unchanged inputs reused
------------------------------------------

The route stage ended after ten iterations with 6 violations, five shorts and one spacing miss on Metal2 between a new net and an old one near (1852.7, 1744.9) um, and its extraction read -2.85 ns of setup::

    u_core.u_hull_tracker.level_value[1]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.98   11.83   -2.85 (VIOLATED)
    u_core.u_hull_tracker.base[8]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    9.29   10.26   -0.96 (VIOLATED)

The level registers now take ``block_done ? 0 : probe_level``, and the cone stage had copied the lanes' whole probe-level logic, twelve comparisons of ``probe_slope`` with the thresholds, in smallest cells behind an ``sg13g2_inv_1`` with 30 loads.
Runs 38 and 39 had taken the level net from the layout by its values alone.
A net that keeps its RTL name in both netlists, ``u_core.probe_level[1]`` for one, with the same values in both modes, is now taken as it is, since the name names the same signal and equivalence proves the result; with it the cone stage adds 903 cells, takes 56 named nets, shares 12 gates and removes 666, and ``equiv`` alone passes on its output.
The run was stopped in its first repair pass.

Run 43: named nets taken
------------------------

The route stage reached 0 violations in its tenth iteration and stayed clean through two antenna rounds, and its extraction read -0.88 ns of setup with 109 endpoints under 0, most of them Release 1.1's paths in the truncation scan::

    u_core.u_truncation_scan.block_kept[7]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    9.10    9.98   -0.88 (VIOLATED)
      4.49 ^ _41749_/Y (sg13g2_nor3_2)    slew 1.17 ns, 1.15 ns of delay

The tracker's hand-off logic reads the scan's ``done_ready``, and the cone stage had taken that named net at its driver, so the new cells' wire across to the tracker loaded the scan's own path.
Named nets are now taken at the end of their buffer tree nearest the new cells, as register outputs are, which leaves ``done_ready``'s driver alone (903 cells added, 658 removed, ``equiv`` alone passing).
The first repair pass estimated +0.061 ns after sizing 6 cells and adding 4 buffers, and the run was stopped in that pass's detailed route.

Run 44: named nets taken at their nearest copy
----------------------------------------------

The route stage reached 0 violations in its ninth iteration, and again after two antenna rounds with 3 and 1 violations.
Its extraction read -0.82 ns of setup with 12 endpoints under 0 and -5.6 ns in all, every one of them a new cone of the tracker (``base`` and ``limit``), against -0.88 ns and -56 ns in run 43::

    u_core.u_hull_tracker.base[8]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    9.30   10.12   -0.82 (VIOLATED)
    u_core.u_hull_tracker.limit$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    9.02    9.40   -0.37 (VIOLATED)

The first repair pass buffered 55 nets with slew, capacitance or fanout misses (42 buffers), then sized 4 cells, added 3 buffers and swapped pins on 2; its detailed route took nine iterations to reach 0 violations (757 after the second), and extracted it read +0.058 ns.
The fast pass put delay cells in front of ``tx_data[12]`` (+0.034 to +0.101 ns) and ``tx_data[2]`` (+0.050 to +0.073 ns).

=========  ===============  ===============  ===============  ===============
Stage      func setup slow  shift setup      func hold fast   shift hold fast
=========  ===============  ===============  ===============  ===============
route      -0.819           +2.715           --               --
slow_1     +0.058           +2.747           +0.034           +0.052
fast_1     +0.059           +2.747           +0.050           +0.052
=========  ===============  ===============  ===============  ===============

After the fast pass every target of the flow's own extraction is met: setup +0.059 ns against +0.05, hold +0.050 ns in ``func`` and +0.052 ns in ``shift``.
The two sizing passes found nothing under 0.05 ns and changed no cell, and the figures stayed the same.

On the final database, sign-off's equivalence, parasitics, electrical limits, slack, frozen and clocks checks pass, run alone (``--only``, so SIGNOFF PARTIAL)::

    PASS  equiv        6 of 6 items passed, 27 s
    PASS  parasitics   3 of 3 items passed, 58 s
    PASS  slack        42 of 42 items passed, 59 s
    PASS  frozen       7 of 7 items passed, 61 s
    figures: period_ns=7.407 setup_slack_ns=0.058595 hold_slack_ns=0.050203

The ``frozen`` check gives the ECO's size: 952 cells added (903 of the cone stage, its 2 registers, 45 repair buffers and 2 delay cells), 659 removed, 1 resized, none moved, and 2,420 nets routed again, the trunk and tap nets of each pass among them.
The whole sign-off run, the own checks and the strict antenna deck had not run when this record was written.

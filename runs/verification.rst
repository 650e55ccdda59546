Verification runs
=================

The bench, coverage and mutation figures below come from ``make sources`` (``signoff run signoff/gunnel_rc.toml --only lock,design,bench,coverage,mutants``) on commit a56f329, with ``NUM_LANES`` = 12, in about 30 s of bench simulation.

Bench
-----

All twelve runs pass, in about 20 s of simulation together.
Every transmit word is compared with the reference model's expected frames, except in frames that a reset or an overflow cuts, where the bench checks the precinct number, the framing and the expected flags.

==============================================  ==========================================================
Run                                             What it covers
==============================================  ==========================================================
``workload``                                    ten noise-like precincts of 48 code-blocks at full input rate; ``FIGURE input_mbps 1600``, no word dropped
``cases`` (first group)                         limits, all-below-window last code-block, empty precinct, closed by number, header stuffing
``cases`` (second group)                        a large precinct followed by short ones, empty code-block records, a configuration update between precincts, hull edge cases
``reset_rx``                                    receive reset alone in mid-traffic at 60 ns, a record on the fifth edge after release, a reset with the coder idle
``reset_core``                                  core reset alone in mid-traffic at 200 ns; after one and after two updates the core runs on reset values (SR-4)
``reset_ring``                                  ring reset alone at 200 ns, a frame on the third edge after release
``reset_all``                                   all resets together from a random state
``sweep_rx``, ``sweep_core``, ``sweep_ring``    each reset started in every phase of a transfer between clocks
``overflow``                                    a receive overflow mid-record, framing regained at the next record, the precinct flagged
``ring``                                        ring reads and writes during traffic, and a ring frame on ``core_clk`` in test mode
==============================================  ==========================================================

A one-bit change in an expected frame file, and six planted faults in a behavioural stand-in of the chip, were each seen to fail the bench.

Yosys and the simulator
-----------------------

The first mutation run stopped before drawing a mutant, because the RTL as Yosys reads it failed every bench run: frames came out one or two words long.

.. code-block:: text

   error run: with no mutant on, run test=workload of gunnel_rc_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL, after: [125791000] ERROR frame 0 (P 0 closed 0 drop 0 limit 0 lane 0) has 2726 words, case workload frame 0 has 2724

Each unit was then replaced in turn, in the full bench, by its own Yosys reading.
Only ``truncation_scan`` differed, and a copy of it beside the RTL showed the zero bit-plane node of one 2 by 2 group at 0 while its root stayed at 2.
Yosys had read the write ``zbp_nodes[leaf_group*5 +: 5] <= leaf_zbp`` with a variable index of stride five as a write of the wrong value.
The node minima are now written through constant slices, and both readings agree.

Coverage and mutants
--------------------

=========================================  ========  ===========
Figure                                     Bar       Result
=========================================  ========  ===========
lines covered                              90%       99.0%
branches covered                           90%       97.5%
mutants caught, all modules                26 of 30  28 of 30
mutants caught, control logic              14 of 20  19 of 20
=========================================  ========  ===========

Two survivors of the first draw, at 16 lanes, were caught by new checks: the ring clock mux's test input inverted (a ring frame on ``core_clk`` in test mode) and the receive FIFO's restart mark lost after a receive reset (a reset with the coder idle).
At 12 lanes three survivors are left, the first, second and fourth below.
None of them has a test, because none changes anything at the ports, and the third, a survivor at 16 lanes, is listed for the same reason:

=========================================================  ==========================================================================
Survivor                                                   Reason
=========================================================  ==========================================================================
``tag_tree_coder``: bit 2 of ``leaf_zero_planes + 1``      the branch is taken only when a node's value exceeds the coded leaf's, and every node is the least of its leaves
``packet_builder``: ``of_wr_valid`` not reset              it reloads 0 on the first clock inside the reset, while the output FIFO is also held; eleven core resets with a frame on the link pass
``tag_tree_coder``: ``inclusion_width`` not reset          it reloads on every cycle without a field, and the packer ignores it then
``packet_builder``: ``phase == BODY`` stuck at 1           the body reader takes summaries only while busy, which is only in the body phase
=========================================================  ==========================================================================

The first and last of these are logic that no input reaches, and are listed as weaknesses of the RTL.

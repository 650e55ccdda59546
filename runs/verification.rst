Verification runs
=================

The bench, coverage and mutation figures below come from ``make sources`` (``signoff run signoff/gunnel_rc.toml --only lock,design,bench,coverage,mutants``) on commit 79eaa6a, with ``NUM_LANES`` = 12, in about 30 s of bench simulation.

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
``core_release`` (in the ``sweep_core`` run)     a core reset inside a record, released at eight offsets over the ``rx_clk`` period after an even and after an odd number of resyncs; the record on the fifth ``rx_clk`` edge is received and ``DROPPED_WORDS`` counts the words dropped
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
mutants caught, control logic              14 of 20  18 of 20
=========================================  ========  ===========

Two survivors of the first draw, at 16 lanes, were caught by new checks: the ring clock mux's test input inverted (a ring frame on ``core_clk`` in test mode) and the receive FIFO's restart mark lost after a receive reset (a reset with the coder idle).
The draw on the final RTL (commit 79eaa6a, in a clean clone under CI's conditions) leaves four survivors.
None of them has a test, because none changes anything at the ports:

.. list-table::
   :header-rows: 1
   :widths: 30 58 12

   * - Survivor
     - Reason
     - Rests on
   * - ``packet_builder``: ``of_wr_valid`` not reset
     - it reloads 0 on the first clock inside the reset, while the output FIFO is also held; eleven core resets with a frame on the link pass
     - runs
   * - ``tag_tree_coder``: ``inclusion_width`` not reset
     - it reloads on every cycle without a field, and the packer ignores it then
     - reasoning
   * - ``rate_controller``: ``thr_valid`` not reset
     - it can stay high only until the thresholds are loaded, one cycle after the reset ends, long before the first record can reach the hull tracker's window
     - reasoning
   * - ``packet_builder``: ``phase == BODY`` stuck at 1
     - the body reader takes summaries only while busy, which is only in the body phase
     - reasoning

The threshold-latency ECO's configuration draws on the patched RTL (``signoff/gunnel_rc_eco.toml``, on commit b19d118) and catches 29 of 30 mutants over all modules and 19 of 20 in control logic, with 99.1% of lines and 97.6% of branches covered.
Its two survivors are ``of_wr_valid`` and ``phase == BODY`` of the table above, so the patch needed no new test.
Its draw includes ``block_done``'s set condition with ``next_level == 0`` stuck at 1, which the bench catches.

An earlier draw also left bit 2 of ``leaf_zero_planes + 1`` in the tag-tree coder, a branch taken only when a node's value exceeds the coded leaf's, which no input reaches because every node is the least of its leaves.
That branch and the redundant phase condition are logic that no input reaches, and are listed as weaknesses of the RTL.

Release 2.0
-----------

Release 2.0's sources (commit 273f6bc, ``make sources``) pass the bench's twelve runs, 17 items in all, in about 35 s of simulation, with 99.11% of lines and 98.41% of branches covered.
The draw catches 29 of 30 mutants over all modules and 19 of 20 in control logic.
One survivor is Release 1.1's ``thr_valid`` without a reset in the table above.
The other is the frame unit's ``phase == FRAME_FINISH`` with bit 1 of ``phase`` held at 0 in the comparison, which then also matches the code 7; the frame unit's phase takes only the codes 0 to 5, so the mutant changes nothing that any input can reach, and it rests on reasoning.

The bench gained a test for each of five faults, each seen to fail on the RTL before its mend:

=================================================  ======================================  ===========================================================  ===========================
Test                                               Fault                                   Before the mend                                              After
=================================================  ======================================  ===========================================================  ===========================
case ``single_records`` in the second cases run    one-record precincts, six idle words    60 of 240 frames sent before the run's time-out              240 of 240, none dropped
case ``short_precincts`` in the first cases run    48-block precincts at the full rate     4,692 of 12,466 words dropped, 38 of 40 frames               none dropped, 40 frames
case ``reset_record`` in ``reset_rx``              receive reset in a precinct's last      precinct 1 not flagged receive drop                          flagged
                                                   record
case ``overflow_records`` in ``overflow``          overflow in a precinct's last record    three cut frames not flagged receive drop                    every cut frame flagged
700 us core reset in ``reset_core``                drop count over 65,535                  ``DROPPED_WORDS`` 65,535 of 70,056 words                     every word counted
case ``one_pass_records`` in the second cases run  4-word one-pass records at full rate    in its first form of 24 precincts, before the parser's mend  none dropped, 64 frames
                                                   (RV-2 and RV-3)                         (RV-2): 269 words dropped, frames 12 to 23 lost or wrong;
                                                                                           with 64 precincts, before the builder's (RV-3): frame 39
                                                                                           flagged receive drop and one word short
=================================================  ======================================  ===========================================================  ===========================

With the packet path's rework alone, ``short_precincts`` still lost 2,599 words on the hull tracker's cost per code-block (design review, RV-1), and it passes with the tracker's change.
The generated cases are laid out exactly as written, and the generator asserts that each meets the specification's lossless condition.

After Release 2.0
-----------------

Test ``core_release`` runs after ``sweep_core`` in the same bench run, since sign-off takes at most twelve runs, and ``+test`` takes a list of tests run in order.
It resets the core 1 ns after the 18th word of an 84-word record and releases it at eight offsets spread over the ``rx_clk`` period, each in its own eighth of the ``core_clk`` period, once after an even and once after an odd number of resyncs since the receive reset.
At each of the 16 releases, the one-record precinct that starts on the fifth ``rx_clk`` edge after the release must give its exact frame flagged *receive drop*, the next precinct's frame must be exact without the flag, and ``DROPPED_WORDS`` must count every word from the second ``rx_clk`` edge after the assertion to the fourth after the release.

With the receive link before its mend (design review, RV-5) the test fails at three releases, all after an odd number of resyncs.
At the eighth, 4.37 ns after an ``rx_clk`` edge and 1.31 ns after a ``core_clk`` edge, the precinct on the fifth edge is dropped, its frame never comes, the next frame is flagged *receive drop*, and ``DROPPED_WORDS`` reads 28 where 24 words were dropped before that precinct.
With the mend all 16 releases pass.

The sources at commit e75fabc pass the bench's twelve runs, 17 items, in about 38 s of simulation, with 99.11% of lines and 98.42% of branches covered.
The draw catches 29 of 30 mutants over all modules and 19 of 20 in control logic, and its survivors are those of Release 2.0's draw above.

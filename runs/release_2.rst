Release 2.0 runs
================

Runs 45 to 51 laid out Release 2.0's RTL from synthesis, each at eight threads, runs 45 to 47 with the flow of Release 1.1.
Setup is the worst slack in ``func`` at the slow corner and hold the worst of both modes at the fast corner, at the stage named and with its parasitics.

Run 45: the threshold-latency change in a fresh layout
------------------------------------------------------

Run 45 took the threshold-latency change and the receive mends (PR-2, PR-3) through the flow, before the packet path's rework, to see whether a fresh synthesis of the changed tracker closes where the ECO's cones had needed repair (runs 36 to 44).
Placement read -0.27 ns after its repair, the tree -0.26 ns and the global route -0.71 ns with 0 overflow after repair.
The detailed route was clean after its first round, but 267 nets broke the antenna rule, 15 of them trunk and tap nets of the core clock, and the router's diode repair stopped while it routed one of them again::

   [INFO GRT-0015] Inserted 436 diodes.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clkbuf_trunk_1_4_net
   [ERROR GRT-0183] Net clkbuf_trunk_1_4_net: heap underflow during 3D maze routing.

The global-route stage now puts a diode beside every load of a net with the trunk's double-width rule before the first global route (509 diodes in run 45, design review LR-37).
Run again from the global route, the diode repair inserted 477 diodes and finished, the detailed route was clean with 28 nets left over the antenna rule for the ECO, and the global route read -0.39 ns and the flow's own extraction of the detailed route -0.73 ns.
The run was stopped in its first ECO pass, because the packet path's rework was ready.

Run 46: the packet path's rework
--------------------------------

Run 46 is ``make signoff`` on a clean checkout of commit 20d7e8d, whose RTL has the packet path's rework (PR-1) but not the hull tracker's change (RV-1); its sign-off run used commit 42a8092, which changes no flow input.
The synthesized core grew from 28,738 cells and 501,194 um2 to 31,851 cells and 548,199 um2, 41,100 um2 of it in the packet builder and 5,700 in the truncation scan.

Before placement repair the worst path missed by 6.76 ns (1,011 endpoints), and after it by 0.05 ns.
The tree read -0.85 ns on the tag-tree coder's step generator (``step_valid``, ``leaves_left``) and the builder's read credit, the global route -0.51 ns with 2 overflows before its repair and 0 after, and the detailed route -0.56 ns (TNS -3.06 ns).
Most of the remaining miss was one wire: the coder's step registers were placed 837 um east of the logic that feeds them, and the gap offset's last gate, a ``sg13g2_a21oi_2``, drove 0.27 pF at 1.76 ns of slew.
The ECO's passes brought setup to -0.44, -0.39 and -0.39 ns, and its last pass, which buffers slow stages whose driver has no stronger size, to +0.064 ns, with hold at +0.005 ns.

Its sign-off run passed every check up to LVS, gate-level simulation and mutants but one: ``electrical`` found ``u_pad_n_test_mode/p2c`` at 1.207 ns of slew against 1.2 in both modes, with the test-enable tree of 395 pins and the clock muxes on the pad's net.
The ECO's limit repair had left pads alone; it now puts a ``sg13g2_buf_16`` beside an input pad over its limit, and a trial pass on run 46's last database cleared the pin with setup unchanged (+0.067 ns).

Run 47: the hull tracker's change
---------------------------------

Run 47 is ``make signoff`` on a clean checkout of commit b4aaf13, which adds the hull tracker's change (RV-1) and changes nothing else in the RTL; the checkout moved to commit 2ab32eb, which changes only the ECO's limit repair, before the first ECO pass.

Its placement read -0.90 ns after repair, on the threshold load from the rate controller's ``base`` to lanes 0 and 3 and on the rate buffer's bank address, where run 46's had read -0.05 ns; the tree read -1.56 ns (TNS -38.1 ns) and the global route -1.02 ns.
The flow's rule is to judge a run at placement or global route and to go on to detailed routing only with timing nearly met, and this run went on without its placement report being read.
The miss was wire, not logic depth: on the worst path to lane 3's threshold a ``sg13g2_nand2_2`` drove 0.22 pF in 1.08 ns and a ``sg13g2_nand4_1`` a long wire in 1.11 ns.

The detailed route read -0.82 ns (TNS -12.7 ns), and the ECO's passes read:

========  ==================  ==========  ==============
Pass      Setup, slow (ns)    TNS (ns)    Hold, fast (ns)
========  ==================  ==========  ==============
route     -0.815              -12.68      --
slow_1    -0.863              -14.26      -0.242
fast_1    -0.866              -14.35      -0.006
slow_2    -0.908              -12.64      --
fast_2    -0.906              -12.61      +0.050
slow_3    +0.050              0.00        +0.050
========  ==================  ==========  ==============

The slow repair and sizing passes did not shorten the two wires, and the last pass's buffers on slow one-size stages (the ``nand2_2`` and ``nand4_1`` above and three stages of the rate buffer's address) met setup.
The second sizing pass also buffered ``test_mode``'s pad, by the rule that run 46 led to.

Synthesis to the views took 104 minutes, beside run 46's sign-off run, and the sign-off run 76 minutes, nearly all of them in DRC.
Sign-off gives setup +0.050 ns and hold +0.050 ns, 51.2 mW on the workload, and passes every check but two:

* ``clocks``: in ``shift`` at the slow corner the transmit divider's toggle flop is clocked at 1.545 ns against a mean of 2.851 ns for the 6,566 scan port registers, a spread of 1.307 ns against 1.2 (run 46: 1.833 ns and 0.922 ns). The divider is fed early by plan for the transmit clock, and its feed point came 0.29 ns earlier in this placement. The item is listed in ``signoff/pending``.
* ``record``: the figures moved from run 35's, and were recorded again with ``--record`` on the checks that give them.

The own checks ran on the same build by hand: ``scan-shift`` (chains of 819 to 823 flops), ``pad-order``, ``latency-check`` (worst count 8) and ``power-targets`` pass, ``clock-report`` fails its utilization item (56.1% against 53% within 1.0 point; core skew 0.64 ns and insertion 3.30 ns pass), and ``reset-x`` failed on this commit's RTL, which Icarus could not compile, and passes on commit d415428, whose RTL differs only in how one state step is written and against which sign-off's ``equiv`` and ``rtl`` pass on this build.
The own checks were not run by ``make signoff`` itself: a ``make image`` started during the sign-off run found the ECO stage's stamp changed by the checkout's move to 2ab32eb, removed the ECO's databases and began the ECO again before it was stopped, so a make that reached the final database would have rebuilt it; the final database, GDS and views that sign-off read were not touched, and the own checks ran with ``make -o`` on the final files.

===========================================  ============  ============  ============
Figure                                       Run 35        Run 46        Run 47
===========================================  ============  ============  ============
synthesized cells                            28,429        31,811        31,947
setup, ``func``, slow (ns)                   +0.090        +0.064        +0.050
hold, worst (ns)                             +0.034        +0.005        +0.050
power on the workload (mW)                   45.60         49.25         51.16
core skew, slow (ns)                         0.41          0.60          0.64
utilization without tree, hold, diodes       53.95%        56.0%         56.1%
===========================================  ============  ============  ============

Every figure of the table is sign-off's but utilization and skew, which are ``clock-report``'s.

Run 48: the parser, the builder's reads, clock gates and the tree
-----------------------------------------------------------------

Run 48 is ``make signoff`` on a clean checkout of commit 273f6bc.
Its RTL adds the record parser's overlap of messages with header words (RV-2), four header reads in flight in the packet builder (RV-3) and 32 clock gates over 815 registers of the packet path, and its flow places a tap, head or leaf whose centre falls on a macro at its nearest member (LR-38), lets diodes join the channel fences (LR-39), delays the divider after the tap balance (LR-40), takes rebuffer chains out at the global route (LR-41) and repairs setup in the ECO with a margin of 0.1 ns.
The synthesized core has 31,835 cells and 551,303 um2 (31,987 and 550,282 in run 47).

Placement met setup after its repair (+0.003 ns), where run 47's read -0.90 ns.
The tap balance on the trial global route found the latest tap's registers at 3.434 ns and added 486 delay stages (run 47: 3.469 ns and 677 stages), and gave the divider three stages of its own.
The latest taps are now four taps of one trunk node whose heads are the rate-buffer banks' output gates, spread over 300 um across the bank column, so their nets cross the banks.
On run 47's placement the same tree had found the latest tap at 3.111 ns, with 365 stages.

The tree read -0.24 ns, and the global route -0.60 ns after its repair, with 3 overflows left that the detailed route cleared.
At the global route the rebuffer chains came out twice (105 and 109 cells), which took setup to -3.07 and -3.39 ns before each repair, and the repairs ended at -0.50 and -0.48 ns.
The detailed route was clean, and its extraction read -1.06 ns (TNS -7.09 ns) on the rate buffer's read data and -0.61 ns of hold at the slow corner on the output FIFO's read pointers, whose clock now comes 0.3 ns later with the divider (1.865 ns at its toggle flop against 1.545 in run 47).
The ECO's passes read:

========  ==================  ==========  ==============
Pass      Setup, slow (ns)    TNS (ns)    Hold, fast (ns)
========  ==================  ==========  ==============
route     -1.064              -7.09       --
slow_1    -0.416              -0.85       -0.032
fast_1    -0.357              -0.82       -0.032
slow_2    -0.064              -0.06       -0.032
fast_2    -0.053              -0.05       +0.052
slow_3    -0.089              -0.09       +0.051
========  ==================  ==========  ==============

The hold left after ``fast_1`` was ``tx_valid`` and ``tx_start`` at their pads, which ``repair_timing`` does not mend (RSZ-0064), and the hold pass's delay cells cleared them.
The last pass buffered three slow one-size stages of the bank read path, and their new routes took another bit of the same path, ``rsp_data[13]``, from +0.19 to -0.09 ns: an ``sg13g2_o21ai_1`` drove 0.13 pF in 1.57 ns and an ``sg13g2_nand2_2`` 0.26 pF in 1.96 ns.
Sign-off read the same -0.089 ns and failed ``slack`` on that one endpoint.
Its ``clocks`` check passed the divider's spread in ``shift`` and failed only because the pending list still held that item's row.
It passed every other check that it reached, with 44.62 mW on the workload, and it was stopped in DRC, since run 49 took its place.

Run 49: a second stages pass
----------------------------

The ECO gained a sixth pass, a second sizing pass that buffers slow stages, for the paths that the first one's new routes slow down (commit f1de4d8).
Run 49 is run 48's build with that pass run on its last database by the Makefile's own command, after which ``make signoff`` on commit b199cde, which removes the divider's pending row, found every earlier stage's stamp unchanged and went on from the final database.
The pass buffered the two stages above and read +0.135 ns of setup and +0.052 ns of hold.

Its sign-off run, 89 minutes at eight threads and nearly all of them in DRC, passes 29 checks and fails only ``record``: setup +0.135 ns, hold +0.052 ns (``shift`` and ``func`` at the fast corner), 44.62 mW on the workload, static drop 0.40% on VDD and 0.50% on VSS, 0 DRC markers, LVS, gate-level simulation, equivalence, 99.11% of lines and 98.41% of branches, and 29 of 30 mutants.
``record`` failed because the power (51.17 to 44.62 mW), the wire length and the excepted endpoints moved from run 47's figures, which were then recorded again with ``--record`` on the checks that give them.
The own checks ran at the end of ``make signoff``: ``scan-shift`` (chains of 827 to 831 flops), ``reset-x``, ``power-targets`` (0.50% and 0.63% at 1.25 times), ``pad-order`` and ``latency-check`` (worst count 8) pass, and ``clock-report`` fails its utilization item (56.0%; core skew 0.34 ns and insertion 2.73 ns pass).
The strict antenna deck found 10 gate shapes over a ratio of 200 and none over 220.

The divider's toggle flop is clocked 0.72 ns ahead of the median register at the slow corner (1.29 ns in run 47).
In the sign-off run's power by instance, the core tree's cells draw 14.55 mW and the registers 10.53 mW, against 16.68 and 14.56 mW in run 47; most of the saving is the 815 registers that the new gates hold, and the rest the 191 fewer delay stages.

==========================================  ============  ============  ============
Figure                                      Run 35        Run 47        Run 49
==========================================  ============  ============  ============
synthesized cells (sign-off's count)        28,429        31,947        31,795
setup, ``func``, slow (ns)                  +0.090        +0.050        +0.135
hold, worst (ns)                            +0.034        +0.050        +0.052
power on the workload (mW)                  45.60         51.16         44.62
core skew, slow (ns)                        0.41          0.64          0.34
core insertion, slow (ns)                   2.65          3.30          2.73
utilization without tree, hold, diodes      53.95%        56.1%         56.0%
==========================================  ============  ============  ============

Run 49 is better than Release 1.1 in setup, hold, power and skew, and worse in insertion, by 0.08 ns, and in utilization.
The insertion is set by the four taps of LR-38's latest trunk node, whose heads lie across the bank column; grouping heads by bank channel would shorten them, and was not tried.

Run 50: run 49 from a clean checkout
------------------------------------

Run 50 is ``make signoff`` on a clean checkout with run 49's flow, started at commit b199cde and brought to ab58c7c during placement, which changes no input of any stage.
Every stage repeated run 48's figures and the ECO run 49's: the latest tap at 3.434 ns with 486 delay stages, the tree at -0.237 ns, the global route at -0.598 ns with 3 overflows, the detailed route at -1.064 ns (TNS -7.09 ns), and +0.135 ns of setup and +0.052 ns of hold after the sixth pass.
Its sign-off run passed the 22 checks that it reached and was stopped, since run 51 took its place.

Run 51: taps on one side of the bank column
-------------------------------------------

Run 49's latest taps were four of one trunk node whose heads, the rate-buffer banks' output gates and their clones, lay on both sides of the bank column (design review, LR-42).
A tap took up to seven heads within 400 um with no regard for the banks between them, so those tap nets crossed the column, and the balance raised every other tap to them.
The tree stage now groups the heads of each bank channel, of the column's west side and of its east side apart (commit 4a24e7b).
Run 51 is ``make signoff`` at eight threads on that commit, on the synthesis, floorplan and placement of run 50, whose inputs it keeps, and from the tree stage on in a build of its own.

The tree has 106 taps in 6 groups of heads, against 129.
On the trial global route the latest tap's registers came at 2.863 ns instead of 3.434 ns, and the balance added 167 delay stages instead of 486; the divider needed no stages of its own (3 in run 49).

==============================  ==========  ==========
Stage                           Run 49      Run 51
==============================  ==========  ==========
tree, setup (ns)                -0.237      -0.020
global route, setup (ns)        -0.598      -0.362
global route, overflow          3           0
detailed route, setup (ns)      -1.064      -0.820
detailed route, TNS (ns)        -7.09       -4.33
detailed route, wire (um)       4,190,802   4,147,444
==============================  ==========  ==========

The detailed route was clean, and its slow extraction read -0.82 ns on the rate buffer's read data (``rsp_data``) and -0.38 ns of hold.
The ECO's passes read:

========  ==================  ==========  ==============
Pass      Setup, slow (ns)    TNS (ns)    Hold, fast (ns)
========  ==================  ==========  ==============
route     -0.820              -4.33       --
slow_1    -0.586              -0.66       -0.028
fast_1    -0.590              -0.67       -0.028
slow_2    +0.134              0           -0.028
fast_2    +0.137              0           +0.052
slow_3    +0.142              0           +0.052
slow_4    +0.147              0           +0.052
========  ==================  ==========  ==============

The first pass left two bank read bits, ``rsp_data[16]`` at -0.59 ns and ``rsp_data[13]`` at -0.07 ns, which the second sizing pass closed.

Its sign-off run passes 29 checks and fails only ``record``: setup +0.147 ns, hold +0.052 ns, 42.87 mW on the workload, static drop 0.42% on VDD and 0.45% on VSS, 0 DRC markers, LVS, gate-level simulation, equivalence and 29 of 30 mutants.
``record`` failed because the power (44.62 to 42.87 mW) and the excepted endpoints (504 to 502) moved from run 49's figures, which were then recorded again with ``--record`` on the checks that give them.
The run took 128 minutes, nearly all in DRC, and run 50's DRC ran beside it for most of that time.
The own checks ran at the end of ``make signoff``: ``scan-shift``, ``reset-x``, ``power-targets`` (0.53% and 0.57% at 1.25 times), ``pad-order`` and ``latency-check`` pass, and ``clock-report`` fails its utilization item (55.9%).
The strict antenna deck found 14 gate shapes over a ratio of 200 and none over 220 (10 and none in run 49).

The grid's worst current density rose to 33.1% of the limit on one VSS Metal1 rail at (997, 817) um, east of centre beside the bank column (28.4% in run 49 and 39.4% in Release 1.0's sign-off run), and no cell's own supply pin reads over 56.1% (75.9% in run 49).

==========================================  ============  ============  ============
Figure                                      Run 35        Run 49        Run 51
==========================================  ============  ============  ============
setup, ``func``, slow (ns)                  +0.090        +0.135        +0.147
hold, worst (ns)                            +0.034        +0.052        +0.052
power on the workload (mW)                  45.60         44.62         42.87
core skew, slow (ns)                        0.41          0.34          0.28
core insertion, slow (ns)                   2.65          2.73          2.43
SRAM clock lead over the median (ns)        --            0.59 to 1.04  0.56 to 0.85
standard cells after routing                --            43,622        43,130
utilization without tree, hold, diodes      53.95%        56.0%         55.9%
==========================================  ============  ============  ============

Run 51 is better than Release 1.1 in every figure of the table but utilization, which Release 2.0's added logic sets.

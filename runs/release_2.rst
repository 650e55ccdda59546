Release 2.0 runs
================

Runs 45 to 47 laid out Release 2.0's RTL from synthesis with the flow of Release 1.1, each at eight threads.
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


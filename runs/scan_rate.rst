Truncation scan rate runs
=========================

Runs 52 to 55 laid out the truncation scan's mend of one entry per cycle (design review, RV-4) from synthesis, each at eight threads on the flow of run 51.
Setup is the worst slack in ``func`` at the slow corner and hold the worst of both modes at the fast corner, at the stage named and with its parasitics.

Run 52: the first mend
----------------------

Run 52 is ``make signoff`` on commit fec4695, whose scan issues a read every cycle and adds the precinct totals in the cycle of each code-block's end.
The synthesized core fell from 31,835 cells and 551,303 um2 to 31,752 cells and 548,242 um2, since the three read-address stages and the totals stage went.
Placement ended at -2.10 ns and the tree stage at -1.79 ns, both on a lane's threshold path from the rate controller's ``base``::

   0.43    u_core.u_rate_controller.base[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
   0.24    _46072_/Y (sg13g2_o21ai_1)
   0.19    rebuffer11462/X (sg13g2_buf_1)
   ...     22 more sg13g2_buf_1 rebuffer cells of fanout one, 0.10 to 0.12 ns each
   1.49    _46161_/Y (sg13g2_nand4_1)
   -2.07   slack (VIOLATED)   u_core.u_threshold_lanes.lanes[9].lane.threshold[0]$_DFF_PN0_/D

The tree stage had taken 253 chained rebuffer cells out before its second setup repair, which strung the chain again and ended on it.
The run was stopped after the tree stage.

Run 53: chains out after the last repair
----------------------------------------

Run 53 is ``make signoff`` on commit 48a1956, which took chains out after every stage's last setup repair too, from run 52's synthesis.
Its placement read -2.17 ns, worst at the scan's ``pk_kept[13]``: adding the totals in the end cycle had put the entry compare, the kept-bytes mux and a 14-bit add behind the writer's ready in one cycle.
The lanes' threshold paths read -1.91 ns without a chain, because each lane's threshold registers were placed from x = 666 to x = 1,973 um, where runs 50 and 51 had them all east of x = 1,615 um.
The run was stopped after placement, and the scan's totals went back to a registered stage a cycle behind each end, now taken once a cycle (commit 027ec33).

Run 54: the totals a cycle behind
---------------------------------

Run 54 is ``make signoff`` on commit 027ec33, from synthesis.
The synthesized core is 31,836 cells and 550,282 um2 (Release 2.0: 31,835 and 551,303).
Placement read -0.088 ns after its first setup repair and -0.042 ns after its second, and the chain removal after the second took 38 cells out of the record parser's write data path and left a ``sg13g2_nand3_1`` driving 0.13 pF, at -1.99 ns.
A chain's cells can isolate real loads, so they come out only where a repair follows (commit fa77f1b), and the run was stopped after placement.

Run 55: the mend laid out
-------------------------

Run 55 is ``make signoff`` on commit fa77f1b, on run 54's synthesis, scan insertion, floorplan and power grid, whose inputs it keeps.
Placement read -0.03 ns (run 50: +0.01 ns), and each lane's threshold registers lie east of x = 1,426 um.

On the tree stage's trial global route the latest tap's registers came at 3.041 ns, and the balance added 248 delay stages (run 51: 2.863 ns and 167).
The stages then read:

==============================  ==========  ==========
Stage                           Run 51      Run 55
==============================  ==========  ==========
tree, setup (ns)                -0.020      -0.022
global route, setup (ns)        -0.362      -0.580
global route, overflow          0           2
detailed route, setup (ns)      -0.820      -1.192
detailed route, TNS (ns)        -4.33       -14.50
detailed route, wire (um)       4,147,444   4,226,534
==============================  ==========  ==========

The global route's last setup repair ended on a chain of 29 ``sg13g2_buf_1`` rebuffer cells on the packet builder's header count to its address gate (-0.64 ns), which the ECO's sizing passes closed.
The detailed route was clean after its sixth iteration.
The ECO's passes read:

========  ==================  ==========  ==============
Pass      Setup, slow (ns)    TNS (ns)    Hold, fast (ns)
========  ==================  ==========  ==============
route     -1.192              -14.50      --
slow_1    +0.008              0           +0.016
fast_1    +0.007              0           +0.028
slow_2    +0.120              0           +0.028
fast_2    +0.124              0           +0.051
slow_3    +0.124              0           +0.051
slow_4    +0.123              0           +0.051
========  ==================  ==========  ==============

The ECO's setup margin is 0.1 ns, so its passes leave paths alone once they reach it, and run 51's +0.147 ns is not reached.

Its sign-off run, in a checkout without the locked copy beside it (``lock`` not applicable), passes 27 checks and fails two:

* ``clocks``: the clock pins of the transmit reset synchronizer's two flops read 177.76 ps of slew at the typical corner in both modes, against 150 ps. Placement put the flops at (1,526, 1,984) um, 920 um north of their ``tx_div_clk`` leaf buffer, a ``sg13g2_buf_16`` at (1,664, 1,062) um that also drives three transmit word registers beside it. It is in ``signoff/pending``; a run of ``clocks`` alone reads both items open under that row.
* ``record``: the power (42.87 to 44.23 mW) and the excepted endpoints (502 to 510) moved from run 51's figures, which were recorded again with ``--record`` on the checks that give them.

Setup reads +0.123 ns and hold +0.051 ns, DRC 0 markers in 7,232 s, LVS, gate-level simulation, equivalence and 29 of 30 mutants pass, and the drop at the workload's power is 0.48% (5.75 mV).
The clock network draws 15.06 mW of the 44.23 mW (run 51: 13.74 of 42.87), with 2,898 tree cells from the tree stage against 2,716.
The own checks at the end of ``make signoff``: ``scan-shift`` (chains of 824 to 828 flops, 6,604 in all), ``reset-x``, ``power-targets`` (0.50% on VDD and 0.60% on VSS at 1.25 times; grid at most 25.9% of the limit), ``pad-order`` and ``latency-check`` (at most 8 cycles) pass, and ``clock-report`` fails its utilization item (56.0%), with the core skew at 0.374 ns and the insertion at 2.656 ns.
With any one core supply pad lost the drop at 1.25 times is at most 0.53% on VDD and 0.64% on VSS (run 51: 0.56% and 0.61%).
The strict antenna deck found 22 gate shapes over a ratio of 200, 4 of them over 220 (at most 229.8, on Metal3 at (1,268.8, 437.6) um).

====================================  ==============  ==============
Figure                                Run 51          Run 55
====================================  ==============  ==============
setup, ``func``, slow (ns)            +0.147          +0.123
hold, worst (ns)                      +0.052          +0.051
power on the workload (mW)            42.87           44.23
core skew, slow (ns)                  0.283           0.374
core insertion, slow (ns)             2.426           2.656
utilization                           55.9%           56.0%
drop at 1.25 times, VDD / VSS         0.53% / 0.57%   0.50% / 0.60%
strict antennas over 200 / over 220   14 / 0          22 / 4
====================================  ==============  ==============

The later taps of the tree and the strict deck's antennas were not traced further, and no second layout was made.

Runs 56 to 58: the trunk over the bank column
---------------------------------------------

Run 55's tree was traced on its own trial global route, with the tree stage's database read again.
Its four latest taps (``clkbuf_tap_100`` to ``clkbuf_tap_103``, 3.02 to 3.05 ns) hang on one first-level trunk node, two of them in one bank channel and two in the next.
Their centre fell in the 10 um gap between two bank pairs, which has no rows and lies outside every bank, so the node was not moved into a channel, and legalizing put it 377 um west, outside the column::

   clkbuf_tap_101 (1360,1115) in 2.261 <- clkbuf_trunk_1_11(827,1270) out 2.209 fan 7 bbox 530x352
                                       <- clkbuf_trunk_2_2(1094,790) out 1.682 fan 8 bbox 422x900

That node's stage took 0.53 ns against 0.30 to 0.40 ns for the others.
The tree builder's own trees had registers up to 1,060 um from their leaf buffer, the transmit reset synchronizer's two flops among them (run 55's ``clocks`` miss), because the tree builder shares sinks among its leaves by count.

Three tree stages were run on run 55's placement at eight threads, run 56 on commit 3a9a9aa and runs 57 and 58 on copies of it with the changes below, each stopped once its tap balance was read:

===  =========================================================================  ==================  ===========
Run  Tree stage change                                                          Latest tap (ns)     Stages
===  =========================================================================  ==================  ===========
55   none                                                                       3.041               248
56   a node over a bank pair's halo goes to the nearest channel; leaf moves     3.109               278
57   and the first trunk level joins the taps of one zone only                  3.180               242
58   and each feed buffer sits beside the trunk node that drives it             3.289               285
===  =========================================================================  ==================  ===========

In run 56 the node sat in the lower channel and still drove the two taps of the upper one across the bank pair (2.26 ns at their inputs), and it carried two SRAM feeds that crossed the same pair.
In run 57 the second-level nodes, which joined first-level nodes from both sides of the column and the channels, took 0.7 to 0.8 ns a stage.
Run 58 moved the feeds' wires off the trunk nets but made the latest tap later again.
The trunk changes were dropped, and only the moves and repeaters of the tree builder's trees were kept (commit f7f43e1).
The spread of run 55's tap inputs comes from the trunk's long nets at every level, which vary by 0.1 ns or more between trial routes of similar placements; it was not traced further.

Run 59: the tree builder's far registers
----------------------------------------

Run 59 is ``make signoff`` at eight threads on commit f7f43e1, whose tree stage builds run 55's core tree and moves the tree builder's far registers (LR-44), and whose ECO sizes to 0.15 ns of setup and holds to 0.055 ns.
It keeps run 55's synthesis, scan insertion, floorplan, power grid and placement, whose inputs are unchanged.
The tree stage moved 54 registers to a nearer leaf and added 7 repeaters.
On the trial global route the latest tap's registers came at 3.129 ns and the balance added 217 stages (run 55: 3.041 ns and 248), from the same core tree, since the trial route of the other trees changed.

=================================  ==========  ==========  ==========
Stage                              Run 51      Run 55      Run 59
=================================  ==========  ==========  ==========
tree, setup (ns)                   -0.020      -0.022      -0.061
global route, setup (ns)           -0.362      -0.580      -0.336
global route, overflow             0           2           1
detailed route, setup (ns)         -0.820      -1.192      -0.867
detailed route, TNS (ns)           -4.33       -14.50      -8.44
detailed route, wire (um)          4,147,444   4,226,534   4,217,917
=================================  ==========  ==========  ==========

The ECO's passes read:

========  ==================  ==========  ==============
Pass      Setup, slow (ns)    TNS (ns)    Hold, fast (ns)
========  ==================  ==========  ==============
route     -0.867              -8.44       --
slow_1    -0.656              -0.95       +0.033
fast_1    -0.664              -0.96       +0.033
slow_2    -0.134              -0.13       +0.033
fast_2    -0.129              -0.13       +0.056
slow_3    +0.174              0           +0.056
slow_4    +0.174              0           +0.056
========  ==================  ==========  ==============

After the sizing passes one path was left, a rate-buffer bank's read into ``rsp_data[21]``, whose ``sg13g2_o21ai_1`` and ``sg13g2_nand2_2`` drove 0.13 and 0.20 pF (1.58 and 1.62 ns), and the stages pass buffered both::

     1    0.13    1.96    1.58    7.32 ^ _36093_/Y (sg13g2_o21ai_1)
     2    0.20    1.23    1.62    8.95 v _36094_/Y (sg13g2_nand2_2)
                                 -0.13   slack (VIOLATED)

Its sign-off run passes 27 checks and fails two:

* ``electrical``: a rate-buffer bank's data input, ``u_core.u_rate_buffer.bank[2].memory.macro/A_DIN[37]``, reads 383.1 ps of slew at the fast corner in both modes, against the SRAM's 380 ps. Its driver, a ``sg13g2_buf_8`` at (1,348, 525) um, reaches the pin 564 um away across the bank pair below it, and the ECO repairs slew at the slow corner only, where the pin passes. It is in ``signoff/pending``.
* ``clocks``: every item passes, the worst clock-pin slew at 105.4 ps, and the check fails only because the pending row for run 55's transmit reset synchronizer no longer matches a failure; the row was removed.

``record`` passes against run 55's recorded figures, each within 2%.
Setup reads +0.174 ns and hold +0.056 ns, power 44.12 mW of which the clock network draws 14.93 mW, the drop at the workload's power 0.48%, DRC 0 markers in 4,433 s, and LVS, gate-level simulation, equivalence and 29 of 30 mutants pass.

The own checks at the end of ``make signoff`` passed ``scan-shift`` (chains of 824 to 828 flops), ``reset-x``, ``power-targets`` (0.49% on VDD and 0.60% on VSS at 1.25 times; the grid at most 25.4% of the limit), ``pad-order`` and ``latency-check``.
``clock-report`` at that commit stopped on two clock nets without parasitics: ``clkbuf_5_4_0_u_core.rx_clock`` and ``clkbuf_5_14_0_u_core.rx_clock``, receive leaves whose registers the leaf moves had all taken, so they drove nothing.
The check now counts a clock buffer that drives nothing as a failed item and still reports the trees (commit f325e87); on run 59's build it fails that item and utilization (56.0%), with the core skew at 0.308 ns and the insertion at 2.594 ns.
The receive and transmit skews rose to 0.224 and 0.350 ns, because each repeater hung on its leaf's own net and added a stage in front of its registers.
The strict antenna deck found 16 gate shapes over a ratio of 200, 2 of them over 220 (at most 231.3, on Metal3 at (1,268.8, 437.6) um).
The shapes over 220 lie inside SRAMs, the tag-tree memory's in both runs and the output FIFO's in run 55, below input pins whose nets hold no diode; the router's own check, which reads the SRAMs' gate areas from their abstracts, finds no violation on them.

====================================  ==============  ==============  ==============
Figure                                Run 51          Run 55          Run 59
====================================  ==============  ==============  ==============
setup, ``func``, slow (ns)            +0.147          +0.123          +0.174
hold, worst (ns)                      +0.052          +0.051          +0.056
power on the workload (mW)            42.87           44.23           44.12
clock network power (mW)              13.74           15.06           14.93
core skew, slow (ns)                  0.283           0.374           0.308
core insertion, slow (ns)             2.426           2.656           2.594
receive and transmit skew (ns)        0.024, 0.030    0.076, 0.198    0.224, 0.350
transmit insertion (ns)               3.812           4.561           4.769
utilization                           55.9%           56.0%           56.0%
drop at 1.25 times, VDD / VSS         0.53% / 0.57%   0.50% / 0.60%   0.49% / 0.60%
grid's worst current density          33.1%           25.9%           25.4%
strict antennas over 200 / over 220   14 / 0          22 / 4          16 / 2
sign-off misses                       none            ``clocks``      ``electrical``
====================================  ==============  ==============  ==============

Run 60: the repeaters one level up
----------------------------------

Run 60 is the tree stage alone on commit f325e87, on run 55's placement at eight threads, whose repeaters hang on the net above their registers' leaf and which removes the leaves left without loads.
It moved 54 registers, added 7 repeaters and removed the 2 idle leaves.
The clock report at placement estimates reads the receive and transmit skews at 0.139 and 0.251 ns, against 0.233 and 0.349 ns for run 59's tree stage and 0.160 and 0.270 ns for run 55's; the core tree is the same in all three.

Run 61: both mends
------------------

Run 61 is ``make signoff`` at eight threads on commit d010301, whose tree stage is run 60's and whose ECO's fast pass repairs slew against the fast corner's limits, on run 55's placement.
On its trial global route the latest tap's registers came at 2.784 ns and the balance added 171 delay stages (run 59: 3.129 ns and 217), with the same core tree; the tree stage read -0.009 ns, the global route -0.371 ns with an overflow of 3, and the detailed route -1.001 ns (TNS -6.01) with 4,216,031 um of wire.
The ECO's fast pass added 3 buffers for slew at the fast corner, and its passes read:

========  ==================  ==========  ==============
Pass      Setup, slow (ns)    TNS (ns)    Hold, fast (ns)
========  ==================  ==========  ==============
route     -1.001              -6.01       --
slow_1    -1.003              -4.79       -0.003
fast_1    -1.003              -5.10       +0.003
slow_2    -0.655              -2.13       +0.003
fast_2    -0.654              -2.16       +0.048
slow_3    -0.179              -0.43       +0.046
slow_4    -0.154              -0.23       +0.048
========  ==================  ==========  ==============

It ended on the clock-gate enables of the packet builder's address gate (-0.15 ns) and the truncation scan's block gate (-0.08 ns), and the hold pass left +0.048 ns where setup had no room.
The ECO did not close, so the run was stopped while it wrote its views, and no sign-off run was made on it.

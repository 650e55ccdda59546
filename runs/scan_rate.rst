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

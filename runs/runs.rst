Runs
====

Slack is setup slack in ``func`` at the slow corner (1.08 V, 125 C) with placement parasitics, ideal clocks,
5% derate and 0.22 ns uncertainty.
Overflow is that of a trial global route (``make congestion``) of the placed design, which the flow does not keep, until run 15, and from there the global route's own.
Utilization is placed cells with scan, repair buffers and macros over the core area, 3,066,029 um2 up to run 11 and 3,177,014 um2 from run 12, when the outline was fixed.
Hold, DRC and routing are not run before the clock tree. Hold after the tree is the worst of both corners with the transmit outputs judged alone.

===  ======================================================  =======  ========  ========  ======  ========  =======  ===========
Run  Change                                                  Stage    WNS (ns)  TNS (ns)  Hold    Overflow  DRC      Utilization
===  ======================================================  =======  ========  ========  ======  ========  =======  ===========
1    first full placement, receive fifo halfway up the west  place    -5.08     -1,003.8  --      12,227    --       55.2%
2    channel fences, rows cleared beside the banks           place    -7.11     -2,351.6  --      5,560     --       55.7%
3    receive fifo at the foot of the west strip              place    -6.08     -1,629.1  --      550       --       55.7%
4    setup repair before legalizing                          place    -1.47     -38.0     --      595       --       55.8%
5    NUM_LANES 12, and the RTL of that change                place    -1.61     -146.4    --      865       --       54.7%
6    hull and coder stages split; placement diverged         place    --        --        --      --        --       --
7    density 0.55, second repair after legalizing            place    +0.01     0.0       --      --        --       --
8    controller, lane and ring stages split                  place    -0.05     -0.05     --      802       --       55.0%
9    clock tree in one session; stopped                      cts      --        --        --      --        --       --
10   tree and repairs in two sessions                        cts      -0.27     -0.84     0.04    --        --       --
11   rebuffer chains removed before setup repair             cts      -0.20     -0.62     0.06    --        --       --
12   own gate for the step multiples, 53% outline            cts      -0.32     -1.65     -0.88   --        --       53.1%
13   test clocks from the core tree's root                   cts      -0.28     -1.58     0.03    --        --       53.1%
14   RTL edits without logic                                 cts      -0.36     -3.09     0.01    --        --       53.1%
15   global route, diodes inside a fence                     groute   --        --        --      1,764     --       --
16   fences lifted for the diodes; stopped after 30 min      groute   --        --        --      1,764     --       --
17   antenna jumpers only                                    groute   -0.22     --        --      1,764     --       --
18   detailed route over the crossings; stopped              route    --        --        --      --        751      --
19   south strip fenced, placed and treed again              cts      -0.27     -1.90     0.05    --        --       53.1%
20   horizontal layers derated less                          groute   -0.69     -18.64    -0.37   2         --       --
21   detailed route, GDS and the whole sign-off run          signoff  -1.50     -25.72    -0.79   0         51       57.8%
22   lane register, gate clones, reset trees, scaled wires   signoff  -0.19     -1.67     -0.02   12        202,202  58.3%
23   run 22's flow with the ECO fixes, on a clean checkout   signoff  -0.63     -1.57     -0.16   10        0        58.2%
24   ECO on the extraction with wires kept, enable tree      signoff  -0.24     -0.59     -0.003  10        0        58.3%
25   board load in every scene, sizing and hold passes       signoff  -0.25     -0.25     +0.051  12        7        58.3%
26   last sizing pass buffers slow one-size stages           signoff  +0.06     0.00      +0.051  12        7        58.3%
27   registers off branch nets, Metal1 left to pin access    signoff  +0.06     0.00      +0.049  13        0        58.3%
28   gated branches balanced, clones of 16 (trial)           eco      +0.08     0.00      +0.050  11        --       --
29   unloaded tree buffers removed, channel leaves moved     signoff  +0.05     0.00      +0.051  3         0        58.4%
===  ======================================================  =======  ========  ========  ======  ========  =======  ===========

The record of runs 1 to 8 is in ``placement.rst``, that of runs 9 to 14 in ``cts.rst``, that of runs 15 to 20 in ``routing.rst``, that of run 21 in ``signoff.rst``, that of runs 22 to 29 in ``closure.rst`` and that of runs 30 to 35 in ``clock.rst``; the checks' own failing runs are in ``flow_checks.rst``.
From run 15 on, slack is read at the stage named, with global-route parasitics at ``groute``, and hold is the worst of both corners and modes.
Run 19's placement, before the tree, has a worst setup slack of -0.10 ns with 34,214 standard cells.

The slack of runs 21 to 27 and 29 is sign-off's, with extracted parasitics, and their DRC count is the kit's deck on the GDS; their utilization counts every placed cell but fill.
Run 22's sign-off covered slack, clocks, electrical limits, antennas, routing, LVS and DRC only, on the working build; its overflow is that of the global route before repair.
The overflow of runs 23 to 27 is also that of the global route stage before its repair: 10 on run 23's placement, which run 24 kept, 12 on the placement of run 25, which run 26 kept, 13 in run 27, 11 in run 28 and 3 in run 29.
Run 28's slack is that of the ECO's own last extraction, which equalled sign-off's in run 27.
Run 26 reran only the ECO and what follows it, on run 25's stages up to the detailed route, whose inputs were the same.

Clock distribution runs
-----------------------

Runs 30 to 35 built the designed core clock distribution (``clock.rst``), and are judged against run 29's clock figures and the power of ``clock_baseline.rst``.
Setup is the worst slack in each mode at the slow corner and hold the worst of both modes and corners, at the stage named and with its parasitics.
Skew and insertion are the core registers' at the slow corner without derate, and power is the typical corner's on the workload, from sign-off's power check.

===  ======================================================  =======  ==========  ===========  ======  ======  =========  ===========  ===========
Run  Change                                                  Stage    func (ns)   shift (ns)   Hold    Skew    Insertion  Clock (mW)   Total (mW)
===  ======================================================  =======  ==========  ===========  ======  ======  =========  ===========  ===========
29   baseline: the tree builder's tree and its surgery       signoff  +0.050      --           +0.051  0.80    3.52       28.95        60.81
30   designed tree, taps balanced on the placement estimate  groute   -0.159      +2.165       +0.016  0.95    2.67       --           --
31   balance rounds in the global-route stage; stopped       groute   --          --           --      --      --         --           --
32   taps balanced on a trial global route, clocks on M3-M5  route    -0.632      +2.789       -0.182  0.32    2.55       --           --
33   ECO without balance, on run 32's route; stopped         eco      -0.493      +2.540       -0.482  --      --         --           --
34   feeds counted, diodes not loads; ECO stopped DRT-0206   eco      -0.250      +2.930       -0.010  0.51    2.60       --           --
35   trunk rerouted in each ECO pass; Release 1.1            signoff  +0.090      +2.743       +0.034  0.41    2.65       13.91        45.60
===  ======================================================  =======  ==========  ===========  ======  ======  =========  ===========  ===========

Run 30's figures are from the global route's estimate, and run 32's and 33's from the flow's own extraction of the detailed route and of the ECO's first pass.
Run 34's figures are those of the ECO's first pass, whose second pass stopped with DRT-0206, as run 33's did, and run 35's are sign-off's.


Threshold-latency ECO runs
--------------------------

Runs 36 to 44 built the threshold-latency ECO on Release 1.1's final database (``eco_latency.rst``).
Setup is the worst slack in ``func`` at the slow corner and hold the worst of both modes at the fast corner, from the flow's own extraction of the stage named; cells are those that the cone stage adds and removes.

===  ================================================  ========  ==========  ==========  ===========  =============
Run  Change                                            Stage     func (ns)   Hold (ns)   Cells added  Cells removed
===  ================================================  ========  ==========  ==========  ===========  =============
36   cone copy, new cells at their registers; stopped  route     --          --          572          485
37   cells between sources and registers; stopped      route     --          --          572          485
38   nets compared in both modes; new nets unrouted    signoff   +0.063      +0.050      572          444
39   new nets routed; equivalence failed               signoff   +0.073      +0.050      572          444
40   every gate copied; stopped                        route     --          --          1,741        1,388
41   equal gates shared, new cells padded; 27 shorts   route     --          --          1,330        1,142
42   registers' unchanged inputs reused; 6 shorts      route     -2.850      --          1,312        1,139
43   named nets taken; stopped                         route     -0.883      --          903          666
44   named nets taken at their nearest copy            signoff   +0.059      +0.050      903          658
===  ================================================  ========  ==========  ==========  ===========  =============

Run 38's slack treated its 574 unrouted nets as ideal wires.
Runs 38 and 39 reached sign-off and failed it: parasitics in run 38, equivalence and the RTL check in run 39.
Run 44's sign-off figures are those of its equivalence, parasitics, electrical, slack, frozen and clocks checks, run alone; its whole sign-off run was not made.


Release 2.0 runs
----------------

Runs 45 to 51 laid out Release 2.0's RTL from synthesis (``release_2.rst``).
Setup is the worst slack in ``func`` at the slow corner and hold the worst of both modes at the fast corner, at the stage named and with its parasitics: placement and tree estimates, the global route, or the flow's own extraction after the ECO.
Utilization counts the placed cells without tree, hold and diode cells, from ``clock-report``.

===  ==================================================  =======  ==========  ==========  ======  ========  ===========
Run  Change                                              Stage    Place (ns)  Setup (ns)  Hold    Overflow  Utilization
===  ==================================================  =======  ==========  ==========  ======  ========  ===========
45   latency change in the RTL; GRT-0183; clock diodes   eco      -0.269      -0.731      --      0         --
46   packet path's rework                                signoff  -0.046      +0.064      +0.005  0         56.0%
47   hull tracker's change                               signoff  -0.904      +0.050      +0.050  0         56.1%
48   parser, builder reads, clock gates, tree placement  signoff  +0.003      -0.089      +0.051  3         --
49   run 48 with a second stages pass in the ECO         signoff  +0.003      +0.135      +0.052  3         56.0%
50   run 49's flow from a clean checkout                 signoff  +0.003      +0.135      +0.052  3         --
51   taps kept to one side of the bank column            signoff  +0.003      +0.147      +0.052  0         55.9%
===  ==================================================  =======  ==========  ==========  ======  ========  ===========

Run 45's setup is that of its detailed route, extracted, and the run was stopped in its first ECO pass.
Runs 46 and 47 read +0.064 and +0.050 ns in the ECO's last extraction, and sign-off's ``slack`` check passes on both; run 47's sign-off reads +0.050 ns of setup and +0.050 ns of hold.
Run 48's ECO ended at -0.089 ns, which sign-off's ``slack`` read alike, and its sign-off run was stopped in DRC; run 49's ECO read +0.135 ns, and its sign-off +0.135 ns of setup and +0.052 ns of hold.
Run 48's overflow is that of its first global route, which the repair's incremental route and the detailed route cleared; run 50's is the same, and run 51's first global route has none.
Run 50 repeated every stage figure of runs 48 and 49, and it was stopped in sign-off, since run 51 took its place.

Truncation scan rate runs
-------------------------

Runs 52 to 55 laid out the truncation scan's read rate of one entry per cycle from synthesis, and runs 56 to 60 the tree stage's changes on run 55's placement (``scan_rate.rst``), with the columns of the table above.

===  ==================================================  =======  ==========  ==========  ======  ========  ===========
Run  Change                                              Stage    Place (ns)  Setup (ns)  Hold    Overflow  Utilization
===  ==================================================  =======  ==========  ==========  ======  ========  ===========
52   scan reads an entry a cycle, totals in the end      cts      -2.10       -1.79       --      --        --
53   chains out after every last setup repair            place    -2.17       --          --      --        --
54   totals a cycle behind each end again                place    -1.99       --          --      --        --
55   chains out only where a repair follows              signoff  -0.03       +0.123      +0.051  2         56.0%
56   trunk node in a bank halo goes to a channel         cts      -0.03       --          --      --        --
57   and the first trunk level by zone                   cts      -0.03       --          --      --        --
58   and SRAM feeds beside their trunk node              cts      -0.03       --          --      --        --
59   far sinks of the other trees moved, ECO margins     signoff  -0.03       +0.174      +0.056  1         56.0%
60   repeaters one level up, idle leaves removed         cts      -0.03       --          --      --        --
61   and the ECO's fast pass repairs slew                eco      -0.03       -0.154      +0.048  3         --
===  ==================================================  =======  ==========  ==========  ======  ========  ===========

Run 52's setup is its tree stage's, on the tree's estimate, run 61's is its ECO's last pass, and runs 52 to 54, 56 to 58, 60 and 61 were stopped at the stage named.
Run 54 read -0.042 ns before its last chain removal, which run 55, with the same inputs, repeated and kept.
Run 55's overflow is that of its first global route, which the repair's incremental route and the detailed route cleared.

Resync mend runs
----------------

Runs 62 and 63 laid out the receive link's resync mend, with the truncation scan's read rate, from synthesis (``resync.rst``), with the columns of the tables above.

===  ==================================================  =======  ==========  ==========  ======  ========  ===========
Run  Change                                              Stage    Place (ns)  Setup (ns)  Hold    Overflow  Utilization
===  ==================================================  =======  ==========  ==========  ======  ========  ===========
62   resync toggle cleared with the receive FIFO         groute   -0.03       -0.084      --      --        --
63   rebuffer chains removed one cell a call             signoff  -0.03       +0.158      +0.057  25        56.0%
===  ==================================================  =======  ==========  ==========  ======  ========  ===========

Run 62's setup is its tree stage's, and it stopped with a crash in the global-route stage.
Run 63's overflow is that of its first global route, which the repair's incremental route and the detailed route cleared.

Runs
====

Slack is setup slack in ``func`` at the slow corner (1.08 V, 125 C) with placement parasitics, ideal clocks,
5% derate and 0.22 ns uncertainty.
Overflow is that of a trial global route (``make congestion``) of the placed design, which the flow does not keep.
Utilization is placed cells with scan, repair buffers and macros over the core area of 3,066,029 um2.
Hold, DRC and routing are not run before the clock tree. Hold after the tree is the worst of both corners with the transmit outputs judged alone.

===  ======================================================  =======  ========  =========  ====  ========  ===  ===========
Run  Change                                                  Stage    WNS (ns)  TNS (ns)   Hold  Overflow  DRC  Utilization
===  ======================================================  =======  ========  =========  ====  ========  ===  ===========
1    first full placement, receive fifo halfway up the west  place    -5.08     -1,003.8   --    12,227    --   55.2%
2    channel fences, rows cleared beside the banks           place    -7.11     -2,351.6   --    5,560     --   55.7%
3    receive fifo at the foot of the west strip              place    -6.08     -1,629.1   --    550       --   55.7%
4    setup repair before legalizing                          place    -1.47     -38.0      --    595       --   55.8%
5    NUM_LANES 12, and the RTL of that change                place    -1.61     -146.4     --    865       --   54.7%
6    hull and coder stages split; placement diverged         place    --        --         --    --        --   --
7    density 0.55, second repair after legalizing            place    +0.01     0.0        --    --        --   --
8    controller, lane and ring stages split                  place    -0.05     -0.05      --    802       --   55.0%
9    clock tree in one session; stopped                      cts      --        --         --    --        --   --
10   tree and repairs in two sessions                        cts      -0.27     -0.84      0.04  --        --   --
===  ======================================================  =======  ========  =========  ====  ========  ===  ===========

The record of runs 1 to 8 is in ``placement.rst`` and those of runs 9 and 10 in ``cts.rst``; the checks' own failing runs are in ``flow_checks.rst``.

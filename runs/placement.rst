First placements of the full design
===================================

The first full synthesis gave 30,004 cells in ``gunnel_core`` (with the buffers that abc adds, which the
floorplan removes), 6,118 scan flops after scan replacement, and 53.9% utilization at the floorplan.
Run 1 used the RTL of an hour earlier (29,951 cells); runs 2 to 4 used the same RTL.

Congestion around the rate-buffer column
----------------------------------------

The trial global route of run 1 ended with overflow, nearly all of it inside the column of banks:

.. code-block:: text

   Metal2          297503         91854           30.87%             1 /  3 / 1622
   Metal4          724819        113585           15.67%             1 /  5 / 8281
   Total          2415108        446643           18.49%            14 / 10 / 12227
   [WARNING GRT-0115] Global routing finished with congestion.

Most of the overflow was vertical, in tiles over the banks whose vertical capacity is zero.
The global placer had filled the four channels with logic shared between pairs (the bank address and
read-select logic of the rate buffer, repair buffers), so nets joined cells in different channels straight
across the banks, where only Metal5 is open and it runs east to west.

Each channel was then made an exclusive fence of the cells wired straight to its two banks (input and output
registers and the banks' tie cells), and repair buffers that land in a channel join its fence.
The global placer counts every hard placement blockage against each fence, and then diverged
(``GPL-0305``, a fence utilization of -13%), so the 20 um keep-outs beside and above and below each pair are
made by clearing the rows there instead of by hard blockages.
Run 2 halved the overflow, to 5,560, and left it west of the column, level with the receive fifo.
At 420 um the fifo spans the 480 um west strip and walled off its north-south wiring and the mouth of one
channel, so run 3 moved it to the foot of the west strip, against the south edge:

.. code-block:: text

   Total          2415229        555621           23.00%             7 /  2 / 550

The rest lies under the south end of the column, between it and the tag-tree memory, and at the west mouth of
the lowest channel.

Setup at placement
------------------

Runs 1 to 3 stopped at ``repair_design``. The worst paths were long chains of single-drive fanout buffers and
wire buffers, and 989 endpoints failed in ``func`` before repair. Run 4 adds ``repair_timing -setup`` before legalizing:

.. code-block:: text

   [INFO RSZ-0094] Found 989 endpoints with setup violations.
   final | 59 | 565 | 324 | 0 | 173 | +0.3% | -0.859 | -25.2 | -8.7 | 55 | u_core.u_rate_controller.chosen_total\[7\]$_DFF_PN0_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -1.47
   tns max -37.99

=================  ==========  ===================  =========================================================
Unit               Endpoints   Worst slack (ns)     Worst path
=================  ==========  ===================  =========================================================
rate_controller    48          -1.47                ``fits`` to ``chosen_total``: lane choice and total select
hull_tracker       59          -0.87                ``build_bank`` to ``difference_d``: 32-bit ripple subtract
truncation_scan    63          -0.31
packet_builder     14          -0.31
record_parser      16          -0.07
threshold_lanes    2           -0.04
=================  ==========  ===================  =========================================================

The two worst paths are logic deeper than one core cycle and need a pipeline stage in the RTL; the others are
within reach of the repair after the clock tree.
Shift has no setup miss. Repair's own estimate (-0.86 ns) is better than the report after legalizing, which moved some cells up to 548 um.

Twelve lanes
------------

Run 5 is the flow unchanged on the RTL that sets ``NUM_LANES`` to 12 (27,956 cells in ``gunnel_core`` at
synthesis, 5,947 scan flops, 53.0% utilization at the floorplan and 54.7% placed).
Overflow is 865, again under the south end of the column, and setup misses by 1.61 ns at 324 endpoints:

=================  ==========  ===================
Unit               Endpoints   Worst slack (ns)
=================  ==========  ===================
packet_builder     100         -1.61
hull_tracker       87          -1.14
rate_controller    33          -1.30
threshold_lanes    88          -0.91
control_ring       5           -0.43
rate_buffer        1           -0.02
=================  ==========  ===================

Ten endpoints of flops that synthesis left without a register name miss by up to 0.09 ns.

Closing placement timing
------------------------

The misses of run 5 were read path by path.
Four were logic deeper than one cycle, and were split in the RTL with the frames unchanged:

=========================================================  ============  ==========================================================
Path                                                       Run 5 (ns)    Change
=========================================================  ============  ==========================================================
tag-tree coder: summary queue select to the root stage     -1.61         the coder's leaf is registered before the root stage
rate controller: shifted error, offset add and clamp       -1.30         shift and saturate in a stage of their own, offset and base together
hull tracker: 32-bit distortion sum and subtract           -1.14         two 16-bit halves, carry and borrow picking a stage later
lane threshold load: base plus lane distance, clamp        -0.91         lane distances from three STEP multiples kept by the controller
ring packet count from the transmit frame start            -0.43         the frame-start edge is registered before the 24-bit count
=========================================================  ============  ==========================================================

Run 6 placed that RTL at a density of 0.60 and the global placer stopped:

.. code-block:: text

   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,
   and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

A smaller ``-max_phi_coef`` (1.03) diverged too, and so did a density of 0.65; a density of 0.55 converged.
The standard cells fill about 30% of the core left beside the macros, so 0.55 still leaves the placer room to spread them.

The rest of the miss was sizing that legalization undid.
Legalizing moved some repair buffers by hundreds of microns, and the worst paths of run 5 then held ``sg13g2_buf_1`` cells and two-input gates driving 0.16 to 0.19 pF with 1 to 2 ns slews.
Run 7 repairs again, design rules and setup, on the legal placement, and legalizes the few cells that this adds.
On the RTL of run 6 that gave a worst slack of +0.01 ns, and run 8 adds the other stages:

.. code-block:: text

   worst slack max -0.05
   tns max -0.05

   Startpoint: u_core.u_record_parser.rb_wr_addr[0]$_DFFE_PN0P_
   Endpoint: u_core.u_rate_buffer.bank_addr[37]$_DFF_PN0_
        8    0.14    0.88    0.88    0.88 ^ u_core.u_record_parser.rb_wr_addr[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
        4    0.18    0.56    0.75    3.54 ^ fanout2899/X (sg13g2_buf_2)
        1    0.08    1.29    1.12    6.58 ^ _32058_/Y (sg13g2_o21ai_1)
                                    -0.05   slack (VIOLATED)

The one failing endpoint is a bank address register at the far end of the column, whose bank select is decoded from the parser's write address before it fans out over 1.2 mm.
The trial global route of run 8 ends with an overflow of 802, under the south end of the column as before:

.. code-block:: text

   Total          2415229        520995           21.57%             7 /  3 / 802

Run 8 holds 34,080 standard cells (5,434 repair buffers and 2,060 tie cells), 6,044 scan flops in eight chains of 754 to 758, and fills 53.3% of the core at the floorplan and 55.0% placed.
Shift has no setup miss.

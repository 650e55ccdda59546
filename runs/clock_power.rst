Clock network power
===================

The figures are those of run 63, written by ``scripts/clock_power.py`` (``make clock-power``).
Power is the sign-off power check's own table of instances at the typ_1p20V_25C corner, in the func mode, on the bench run test=workload, whose gate-level simulation of the final netlist gives the activity of every pin.
Cell counts, the tree's structure and the wire lengths come from the final database that the power check read.

Power by group
--------------

The clock network contains every buffer and clock gate reached from the clock pads' core-side nets, among them the feed buffers of the SRAMs, the transmit divider and the clock muxes' test inputs, and the clock muxes themselves.

=====================  =======  =============  ==============  ============  ==========  =========
Group                  Cells    Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)  Share (%)
=====================  =======  =============  ==============  ============  ==========  =========
Clock buffers          3,205    8.44           6.66            0.00          15.11       33.3
Clock gates            515      1.11           0.04            0.00          1.15        2.5
Clock muxes            3        0.00           0.02            0.00          0.02        0.1
Clock network          3,723    9.56           6.72            0.00          16.29       35.9
Registers and latches  6,628    10.01          0.42            0.00          10.44       23.0
Other logic            338,180  0.66           1.80            0.00          2.46        5.4
SRAM macros            13       3.51           0.02            0.00          3.53        7.8
Pads                   366      3.03           9.65            0.00          12.68       27.9
Total                  348,910  26.77          18.61           0.01          45.40       100.0
=====================  =======  =============  ==============  ============  ==========  =========

The table adds up to the power check's total of 45.4 mW.
The power check's own clock group, which the timer forms from the cells that drive clock nets, comes to 16.29 mW.
Other logic includes the hold, fill, decap, tie and antenna cells, and the pads include the I/O fillers, corners and bond pads.
The SRAM row rests on the kit's Liberty models of the macros and is an estimate.

Clock network by part
---------------------

Buffers are placed in the tree by walking it from each clock pad's core-side net, and from each clock mux's output, through buffers and clock gates.
Leaf buffers drive at least one endpoint of the tree (a register or latch clock pin, an SRAM clock pin or a clock mux input).
Root and trunk buffers drive none, lie on no gated path and are reached through at most 2 nets that feed more than one buffer or gate, which in an H-tree takes in the pad buffer, the root buffers and the repeaters of the first level.
Branch buffers are the others, among them every buffer behind a clock gate that drives no endpoint.

Each clock net's switching power, which the table gives to the net's driver, is shared out in proportion to capacitance between the input pins that the net drives (Liberty pin capacitance) and its wire (the total capacitance of the net in the power check's parasitics, which hold no pin capacitance).
A pin's share goes to the part that the pin belongs to, so each buffer, gate and mux carries its own internal power and the switching of its input pin, and the clock pin row carries only the switching of the register, latch and SRAM clock pins.
The internal power of those clock pins stays with the registers and SRAMs, because the table gives it per instance.
As a check on the split, half of C times V squared times the driver's toggle rate, with C the pins' and the wire's capacitance and V 1.2 V, gives 6.67 mW for these nets against the table's 6.72 mW.

===================================  =============  =============  ==============  ============  ==========  =========
Part                                 Cells or pins  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)  Share (%)
===================================  =============  =============  ==============  ============  ==========  =========
Root and trunk buffers               18             0.11           0.02            0.00          0.13        0.8
Branch buffers                       1,203          2.93           0.54            0.00          3.48        21.3
Leaf buffers                         1,984          5.40           0.87            0.00          6.27        38.5
Clock gates                          515            1.11           0.49            0.00          1.61        9.9
Clock muxes                          3              0.00           0.00            0.00          0.01        0.0
Register, latch and SRAM clock pins  6,643          0.00           1.05            0.00          1.05        6.4
Other pins on clock nets             824            0.00           0.18            0.00          0.18        1.1
Clock wire                                          0.00           3.57            0.00          3.57        21.9
Clock network                                       9.56           6.72            0.00          16.29       100.0
===================================  =============  =============  ==============  ============  ==========  =========

The nets driven by the clock network carry 42.1 pF of pin capacitance and 51.5 pF of wire.
The other pins on clock nets are those of 1 sg13g2_IOPadOut16mA, 823 sg13g2_antennanp.

Clock gating
------------

Of the 5,972 register and latch clock pins of the core clock tree, 4,552 (76.2%) lie behind a clock gate.
The workload's activity gives each pin's toggle rate and share of time at 1, but no cycle-by-cycle trace, so a gate's share of open cycles is taken as the toggle rate of its output (GCLK) over that of its clock pin, since an open gate passes both edges of a cycle and a closed one neither.
Weighted by the registers behind them, the core clock's gates are open in 4.52% of the workload's cycles.
A clone is listed with its original gate, whose enable (GATE) net it shares, followed back through the buffers that repair put on some enable nets after the tree stage.
Where two gates share one enable, their clones cannot be told apart, so the gates are listed together.

============  ================  ================
Open share    Gates and clones  Registers behind
============  ================  ================
never         90                323
under 1%      286               3,163
1 to 10%      120               1,209
10 to 50%     8                 86
50% and over  11                125
============  ================  ================

=================================================================================================  ===========  =====  =========  ========
Gate                                                                                               Clock (MHz)  Gates  Registers  Open (%)
=================================================================================================  ===========  =====  =========  ========
``u_core.u_control_ring.config_next_gate.icg``                                                     135.0        5      84         0.136
``u_core.u_hull_tracker.banks.bank[0].pipe_gate.icg``                                              135.0        4      59         99.998
``u_core.u_hull_tracker.banks.bank[1].pipe_gate.icg``                                              135.0        5      62         100.000
``u_core.u_hull_tracker.banks.wdata_gate.icg``                                                     135.0        3      48         9.292
``u_core.u_hull_tracker.below_gate.icg``                                                           135.0        5      59         7.341
``u_core.u_hull_tracker.block_gate.icg``                                                           135.0        5      25         0.459
``u_core.u_hull_tracker.broadcast_gate.icg``                                                       135.0        7      27         1.952
``u_core.u_hull_tracker.done_gate.icg``                                                            135.0        1      14         0.010
``u_core.u_hull_tracker.held_gate.icg``                                                            135.0        8      38         5.190
``u_core.u_hull_tracker.pass_gate.icg``                                                            135.0        7      70         7.341
``u_core.u_hull_tracker.probe_gate.icg``                                                           135.0        4      20         5.190
``u_core.u_hull_tracker.push_gate.icg``                                                            135.0        1      14         9.293
``u_core.u_hull_tracker.stack_row[0].row_gate.icg``                                                135.0        4      19         0.459
``u_core.u_hull_tracker.stack_row[10].row_gate.icg``                                               135.0        5      19         0.482
``u_core.u_hull_tracker.stack_row[11].row_gate.icg``                                               135.0        4      19         0.315
``u_core.u_hull_tracker.stack_row[12].row_gate.icg``                                               135.0        5      19         0.120
``u_core.u_hull_tracker.stack_row[13].row_gate.icg``                                               135.0        5      19         0.041
``u_core.u_hull_tracker.stack_row[14].row_gate.icg``                                               135.0        6      20         0.006
``u_core.u_hull_tracker.stack_row[15].row_gate.icg``                                               135.0        5      19         0.000
``u_core.u_hull_tracker.stack_row[16].row_gate.icg``                                               135.0        5      19         0.000
``u_core.u_hull_tracker.stack_row[17].row_gate.icg``                                               135.0        5      19         0.000
``u_core.u_hull_tracker.stack_row[18].row_gate.icg``                                               135.0        7      19         0.000
``u_core.u_hull_tracker.stack_row[19].row_gate.icg``                                               135.0        6      19         0.000
``u_core.u_hull_tracker.stack_row[1].row_gate.icg``                                                135.0        6      20         0.653
``u_core.u_hull_tracker.stack_row[20].row_gate.icg``                                               135.0        6      19         0.000
``u_core.u_hull_tracker.stack_row[21].row_gate.icg``                                               135.0        6      19         0.000
``u_core.u_hull_tracker.stack_row[22].row_gate.icg``                                               135.0        6      19         0.000
``u_core.u_hull_tracker.stack_row[23].row_gate.icg``                                               135.0        5      19         0.000
``u_core.u_hull_tracker.stack_row[24].row_gate.icg``                                               135.0        4      19         0.000
``u_core.u_hull_tracker.stack_row[25].row_gate.icg``                                               135.0        5      19         0.000
``u_core.u_hull_tracker.stack_row[26].row_gate.icg``                                               135.0        7      19         0.000
``u_core.u_hull_tracker.stack_row[27].row_gate.icg``                                               135.0        5      19         0.000
``u_core.u_hull_tracker.stack_row[28].row_gate.icg``                                               135.0        4      19         0.000
``u_core.u_hull_tracker.stack_row[29].row_gate.icg``                                               135.0        5      19         0.000
``u_core.u_hull_tracker.stack_row[2].row_gate.icg``                                                135.0        6      19         0.723
``u_core.u_hull_tracker.stack_row[30].row_gate.icg``                                               135.0        4      19         0.000
``u_core.u_hull_tracker.stack_row[31].row_gate.icg``                                               135.0        5      19         0.000
``u_core.u_hull_tracker.stack_row[3].row_gate.icg``                                                135.0        4      19         0.612
``u_core.u_hull_tracker.stack_row[4].row_gate.icg``                                                135.0        6      19         0.707
``u_core.u_hull_tracker.stack_row[5].row_gate.icg``                                                135.0        6      19         0.679
``u_core.u_hull_tracker.stack_row[6].row_gate.icg``                                                135.0        4      19         0.673
``u_core.u_hull_tracker.stack_row[7].row_gate.icg``                                                135.0        4      19         0.660
``u_core.u_hull_tracker.stack_row[8].row_gate.icg``                                                135.0        5      19         0.627
``u_core.u_hull_tracker.stack_row[9].row_gate.icg``                                                135.0        4      19         0.584
``u_core.u_hull_tracker.top_gate.icg``                                                             135.0        4      51         9.950
``u_core.u_packet_builder.address_gate.icg``                                                       135.0        1      8          2.294
``u_core.u_packet_builder.body_queue.entries[0].entry_gate.icg``                                   135.0        1      27         0.229
``u_core.u_packet_builder.body_queue.entries[1].entry_gate.icg``                                   135.0        1      27         0.229
``u_core.u_packet_builder.body_read_gate.icg``                                                     135.0        1      13         0.468
``u_core.u_packet_builder.buffer[0].entry_gate.icg``                                               135.0        1      17         0.081
``u_core.u_packet_builder.buffer[1].entry_gate.icg``                                               135.0        1      17         0.081
``u_core.u_packet_builder.buffer[2].entry_gate.icg``                                               135.0        1      17         0.082
``u_core.u_packet_builder.buffer[3].entry_gate.icg``                                               135.0        1      17         0.082
``u_core.u_packet_builder.buffer[4].entry_gate.icg``                                               135.0        1      17         0.082
``u_core.u_packet_builder.buffer[5].entry_gate.icg``                                               135.0        1      17         0.081
``u_core.u_packet_builder.buffer[6].entry_gate.icg``                                               135.0        1      17         0.079
``u_core.u_packet_builder.buffer[7].entry_gate.icg``                                               135.0        1      17         0.079
``u_core.u_packet_builder.capture_gate.icg``                                                       135.0        12     149        0.010
``u_core.u_packet_builder.coder.field_gate.icg``                                                   135.0        4      84         0.937
``u_core.u_packet_builder.coder.generator_gate.icg``                                               135.0        2      16         1.061
``u_core.u_packet_builder.coder.node_gate.icg``                                                    135.0        4      94         0.937
``u_core.u_packet_builder.coder.node_state_gate.icg``                                              135.0        4      24         0.918
``u_core.u_packet_builder.coder.root_gate.icg``                                                    135.0        7      82         0.937
``u_core.u_packet_builder.coder.root_state_gate.icg``                                              135.0        1      6          0.918
``u_core.u_packet_builder.coder.stage_gate.icg``                                                   135.0        2      4          99.197
``u_core.u_packet_builder.coder.step_gate.icg``                                                    135.0        6      59         1.042
``u_core.u_packet_builder.frame_gate.icg``                                                         135.0        5      31         0.010
``u_core.u_packet_builder.frame_header_gate.icg``                                                  135.0        3      11         0.010
``u_core.u_packet_builder.free_gate.icg``                                                          135.0        1      8          0.010
``u_core.u_packet_builder.header_queue.entries[0].entry_gate.icg``                                 135.0        3      29         0.229
``u_core.u_packet_builder.header_queue.entries[1].entry_gate.icg``                                 135.0        3      29         0.229
``u_core.u_packet_builder.header_queue.entries[2].entry_gate.icg``                                 135.0        3      29         0.229
``u_core.u_packet_builder.header_queue.entries[3].entry_gate.icg``                                 135.0        3      29         0.229
``u_core.u_packet_builder.header_read_gate.icg``                                                   135.0        1      13         0.937
``u_core.u_packet_builder.held_gate.icg``                                                          135.0        1      8          10.800
``u_core.u_packet_builder.length_gate.icg``                                                        135.0        3      11         0.010
``u_core.u_packet_builder.mem_wdata_gate.icg``                                                     135.0        2      32         0.918
``u_core.u_packet_builder.output_gate.icg``                                                        135.0        2      16         20.184
``u_core.u_packet_builder.packer.state_gate.icg``                                                  135.0        6      78         1.996
``u_core.u_packet_builder.pair_gate.icg``                                                          135.0        1      18         1.466
``u_core.u_packet_builder.reader.bytes_gate.icg``                                                  135.0        1      16         19.601
``u_core.u_packet_builder.reader.entries[0].entry_gate.icg``                                       135.0        2      64         1.325
``u_core.u_packet_builder.reader.entries[0].request_gate.icg``                                     135.0        4      16         1.325
``u_core.u_packet_builder.reader.entries[1].entry_gate.icg``                                       135.0        5      64         1.324
``u_core.u_packet_builder.reader.entries[1].request_gate.icg``                                     135.0        4      16         1.324
``u_core.u_packet_builder.reader.entries[2].entry_gate.icg``                                       135.0        2      64         1.324
``u_core.u_packet_builder.reader.entries[2].request_gate.icg``                                     135.0        4      16         1.324
``u_core.u_packet_builder.reader.entries[3].entry_gate.icg``                                       135.0        4      64         1.324
``u_core.u_packet_builder.reader.entries[3].request_gate.icg``                                     135.0        4      16         1.324
``u_core.u_packet_builder.reader.extract_gate.icg``                                                135.0        2      31         20.227
``u_core.u_packet_builder.reader.free_gate.icg``                                                   135.0        2      15         34.722
``u_core.u_packet_builder.reader.issue_gate.icg``                                                  135.0        7      24         0.478
``u_core.u_packet_builder.reader.precincts[0].end_gate.icg``                                       135.0        3      15         0.005
``u_core.u_packet_builder.reader.precincts[1].end_gate.icg``                                       135.0        3      15         0.005
``u_core.u_packet_builder.reader.read_gate.icg``                                                   135.0        3      14         5.296
``u_core.u_packet_builder.reader.segment_gate.icg``                                                135.0        4      29         5.755
``u_core.u_packet_builder.remaining_gate.icg``                                                     135.0        1      14         0.601
``u_core.u_rate_buffer.bank[0].output_gate.icg``                                                   135.0        4      64         0.661
``u_core.u_rate_buffer.bank[1].output_gate.icg``                                                   135.0        4      64         0.672
``u_core.u_rate_buffer.bank[2].output_gate.icg``                                                   135.0        4      64         0.679
``u_core.u_rate_buffer.bank[3].output_gate.icg``                                                   135.0        4      64         0.658
``u_core.u_rate_buffer.bank[4].output_gate.icg``                                                   135.0        4      64         0.658
``u_core.u_rate_buffer.bank[5].output_gate.icg``                                                   135.0        4      64         0.651
``u_core.u_rate_buffer.bank[6].output_gate.icg``                                                   135.0        4      64         0.660
``u_core.u_rate_buffer.bank[7].output_gate.icg``                                                   135.0        4      64         0.659
``u_core.u_rate_controller.base_gate.icg``                                                         135.0        1      26         0.010
``u_core.u_rate_controller.choice_gate.icg``                                                       135.0        4      32         0.010
``u_core.u_rate_controller.config_gate.icg`` and ``u_core.u_rate_controller.multiples_gate.icg``   135.0        7      92         0.001
``u_core.u_rate_controller.correction_gate.icg``                                                   135.0        1      13         0.010
``u_core.u_rate_controller.derived_gate.icg`` and ``u_core.u_threshold_lanes.threshold_gate.icg``  135.0        13     254        0.011
``u_core.u_rate_controller.error_gate.icg``                                                        135.0        1      21         0.010
``u_core.u_rate_controller.fits_gate.icg`` and ``u_core.u_threshold_lanes.snapshot_gate.icg``      135.0        9      180        0.010
``u_core.u_rate_controller.fullness_gate.icg``                                                     135.0        2      20         0.011
``u_core.u_slope_unit.held_gate.icg``                                                              135.0        6      79         7.809
``u_core.u_slope_unit.logs_gate.icg``                                                              135.0        1      28         7.809
``u_core.u_slope_unit.out_gate.icg``                                                               135.0        9      93         7.809
``u_core.u_threshold_lanes.lanes[0].lane.total_gate.icg``                                          135.0        1      14         1.961
``u_core.u_threshold_lanes.lanes[10].lane.total_gate.icg``                                         135.0        1      14         0.592
``u_core.u_threshold_lanes.lanes[11].lane.total_gate.icg``                                         135.0        1      14         0.467
``u_core.u_threshold_lanes.lanes[1].lane.total_gate.icg``                                          135.0        1      14         1.839
``u_core.u_threshold_lanes.lanes[2].lane.total_gate.icg``                                          135.0        1      14         1.701
``u_core.u_threshold_lanes.lanes[3].lane.total_gate.icg``                                          135.0        1      14         1.579
``u_core.u_threshold_lanes.lanes[4].lane.total_gate.icg``                                          135.0        1      14         1.443
``u_core.u_threshold_lanes.lanes[5].lane.total_gate.icg``                                          135.0        1      14         1.297
``u_core.u_threshold_lanes.lanes[6].lane.total_gate.icg``                                          135.0        1      14         1.148
``u_core.u_threshold_lanes.lanes[7].lane.total_gate.icg``                                          135.0        2      14         1.017
``u_core.u_threshold_lanes.lanes[8].lane.total_gate.icg``                                          135.0        1      14         0.872
``u_core.u_threshold_lanes.lanes[9].lane.total_gate.icg``                                          135.0        1      14         0.718
``u_core.u_truncation_scan.block_gate.icg``                                                        135.0        3      19         1.961
``u_core.u_truncation_scan.end_gate.icg``                                                          135.0        6      27         0.459
``u_core.u_truncation_scan.hold_gate.icg``                                                         135.0        8      27         0.459
``u_core.u_truncation_scan.info_gate.icg``                                                         135.0        4      19         0.010
``u_core.u_truncation_scan.node_gate.icg``                                                         135.0        4      90         0.478
``u_core.u_truncation_scan.pair_gate.icg``                                                         135.0        1      8          0.459
``u_core.u_truncation_scan.queue_gate.icg``                                                        135.0        1      12         0.019
``u_core.u_truncation_scan.read_gate.icg``                                                         135.0        1      9          2.021
``u_core.u_truncation_scan.totals_gate.icg``                                                       135.0        6      41         0.937
``u_core.u_truncation_scan.write_gate.icg``                                                        135.0        4      37         0.918
``u_core.u_control_ring.base_init_gate.icg``                                                       25.0         1      14         0.145
``u_core.u_control_ring.bucket_gate.icg``                                                          25.0         1      20         0.150
``u_core.u_control_ring.config_held_gate.icg``                                                     25.0         1      88         0.150
``u_core.u_control_ring.fill_target_gate.icg``                                                     25.0         1      20         0.150
``u_core.u_control_ring.gain_gate.icg``                                                            25.0         1      4          0.150
``u_core.u_control_ring.status_incoming_gate.icg``                                                 25.0         1      91         0.005
``u_core.u_control_ring.status_visible_gate.icg``                                                  25.0         1      91         0.005
``u_core.u_control_ring.step_gate.icg``                                                            25.0         1      10         0.150
``u_core.u_control_ring.target_gate.icg``                                                          25.0         1      16         0.150
=================================================================================================  ===========  =====  =========  ========

Core clock tree
---------------

The core clock tree runs from the core clock pad through 2,958 buffers and 506 clock gates.

=============  ==============  ========  ======  =====
Cell           Root and trunk  Branches  Leaves  Total
=============  ==============  ========  ======  =====
sg13g2_buf_1   0               99        0       99
sg13g2_buf_16  0               0         68      68
sg13g2_buf_2   3               394       0       397
sg13g2_buf_4   0               0         1,638   1,638
sg13g2_buf_8   0               605       151     756
=============  ==============  ========  ======  =====

A register or latch clock pin lies 7 to 13 stages (buffers and gates) from the pad.

======  ==========
Stages  Clock pins
======  ==========
7       1
9       304
10      152
11      747
12      4,332
13      436
======  ==========

The routed wire of the core clock tree's 3,465 nets, and of every clock net, from the database:

======  ==============  ===================
Layer   Core tree (um)  All clock nets (um)
======  ==============  ===================
Metal2  67,559          80,757
Metal3  144,359         156,793
Metal4  69,240          81,842
Metal5  2,785           3,027
Total   283,943         322,418
======  ==============  ===================

Hold cells are those that the flow's hold repair names ``hold*``, as ``scripts/clock_report.tcl`` counts them:

====================  =====  ==========  ==========
Cell                  Count  Area (um2)  Power (mW)
====================  =====  ==========  ==========
sg13g2_buf_1          4      29          0.001
sg13g2_buf_16         1      45          0.000
sg13g2_dlygate4sd3_1  522    8,524       0.176
Total                 527    8,598       0.177
====================  =====  ==========  ==========

The design contains 522 delay cells (``sg13g2_dlygate*``), 522 of them named as hold cells.

Measured and estimated
----------------------

The group totals, the internal power of each part and the switching power of each clock net are the power check's own figures, and the counts, stages and wire lengths are read from the database.
The split of each net's switching power between its pins and its wire is an estimate, as is each gate's open share, which rests on toggle rates alone.
The power check notes that the activity comes from a run without cell delays, so glitch power is left out.

Gunnel-RC integration
=====================

Gunnel-RC is a JPEG 2000 rate-control and Tier-2 packet-builder chip in IHP SG13G2, placed between a camera's Tier-1 coder and its video-link serializer.
The coder sends coding-pass records and pass bytes on a 16-bit bus with a forwarded 100 MHz clock, which enters on the west edge.
The chip picks one threshold per precinct and sends one Tier-2 packet per precinct on a 16-bit bus with a forwarded 67.5 MHz clock from the east edge.
The rate control is set and its status read through a register ring on its own clock at the south edge, and the core clock and test pins are on the north edge.
The core runs at 135 MHz, and the die is the whole chip with 68 pads, seal ring and fill.

Clocks
------

The board provides three clocks, and the chip forwards a fourth with its output data.

==============  ======  =====================  ==================  ==================  ==============================
Clock           Edge    ``func``               ``shift``           Driven by           Synchronous to
==============  ======  =====================  ==================  ==================  ==============================
``core_clk``    north   7.407 ns (135 MHz)     40 ns (25 MHz)      board               ``tx_clk``
``rx_clk``      west    10 ns (100 MHz)        not used            coder, with data    receive inputs
``ring_clk``    south   40 ns (25 MHz)         not used            ring master         ring ports
``tx_clk``      east    14.815 ns (67.5 MHz)   ``core_clk``        chip, with data     ``core_clk``, divided by two
==============  ======  =====================  ==================  ==================  ==============================

``rx_clk`` and ``ring_clk`` are asynchronous to ``core_clk`` and to each other, and the board needs no phase or frequency relation between them.
``tx_clk`` is the core clock divided by two inside the chip, forwarded through an output pad of the same type as the data it clocks.
The serializer captures each word on the rising edge of ``tx_clk`` that follows its launch.
``tx_clk`` stays low while ``core_rst_n`` is asserted, because the core reset holds the divider.
The constraints carry 220 ps of setup and 50 ps of hold uncertainty on all clocks.

In the ``shift`` mode the core clock pad carries the 25 MHz shift clock, and clock muxes put it on the receive, ring and transmit domains.
``rx_clk`` and ``ring_clk`` are then ignored, and ``tx_clk`` follows ``core_clk``.

Inside the chip the core clock runs from its pad through a designed tree of fixed depth, with each clock gate at the head of its own local tree (specification, Core clock distribution).
The board sees the tree only through the transmit port, whose outputs are timed against the forwarded ``tx_clk`` and so carry the core tree's insertion on both sides.
The SRAM clocks are fed ahead of the registers by plan, so that the SRAMs' hold is met on chip and needs nothing from the board.

Resets
------

Each clock domain has an active-low reset pin.
A reset is asserted asynchronously and released through a two-flop synchronizer in that domain.
Where it also clears another domain, it is brought across by a synchronizer and acts there as a synchronous clear.
The minimum lengths below cover these synchronizers and are counted in cycles of running clocks.

==============  ======  ================================================  =======  ================================================
Reset           Edge    Clears                                            Minimum  First rising edge that accepts a transfer
==============  ======  ================================================  =======  ================================================
``core_rst_n``  north   core and transmit domains                         200 ns   third ``core_clk`` edge after the release
``rx_rst_n``    west    receive domain and the receive FIFO's read side   60 ns    fifth ``rx_clk`` edge after the release
``ring_rst_n``  south   ring domain and its registers                     200 ns   third ``ring_clk`` edge after the release
==============  ======  ================================================  =======  ================================================

No port accepts a transfer while the logic behind it is in reset.
A record that starts on the first three ``rx_clk`` edges after ``rx_rst_n`` rises is dropped, and one on the fourth edge may be, depending on the phase of ``core_clk``.
After ``core_rst_n`` rises, records on the first four ``rx_clk`` edges are treated the same way and are also counted, and a record that starts on the fifth edge is received.
A ring frame whose first bit is taken on the third ``ring_clk`` edge after ``ring_rst_n`` rises is run.

Each reset alone has these effects, which the specification, section Resets, gives in full.

* ``core_rst_n`` holds both sides of the receive FIFO, so received words are dropped and counted until both sides run again.
  Ring writes have no effect on the core, and status reads return the last capture.
  After the release the core runs on the configuration reset values until the next ``UPDATE``.
* ``rx_rst_n`` restarts both receive FIFO pointers at 0.
  Words that arrive during it are neither stored nor counted, and the receive side resumes at the next word marked ``rx_start``.
* ``ring_rst_n`` returns the ring registers to their reset values.
  The core keeps the configuration it last took, and a ring reset is never taken as an update or a capture.

The specification defines each reset alone and fixes no order of release.
At power-up the board brings up the supplies with ``test_mode`` and ``scan_en`` low, starts the three clocks, and holds the three resets low for at least their minimum lengths while the clocks run.
A configuration written over the ring is applied at the end of the first precinct that the rate controller finishes after the ``UPDATE``, so the first precinct after a core reset always runs on the reset values.

Register ring
-------------

The ring is a 32-bit shift register on ``ring_clk``.
At every rising edge with ``ring_sel`` high it shifts left by one bit and takes ``ring_din`` into bit 0, and ``ring_dout`` is bit 31.
A frame is sent most significant bit first and runs at the first rising edge with ``ring_sel`` low after one with it high, and frames must be separated by at least one such edge.

=====  =======  ==========================================================
Bits   Field    Meaning
=====  =======  ==========================================================
31     write    1 for a write, 0 for a read
30:24  address  register address
23:0   data     write data, or the register's value after a read has run
=====  =======  ==========================================================

The result of a read leaves on ``ring_dout`` while the next frame is shifted in, so the master samples ``ring_dout`` at the same edges at which it shifts.
The first frame after a ring reset returns zeros.
Several chips can share ``ring_sel`` with ``ring_dout`` chained to the next ``ring_din``, and the frame for the last chip of the chain is then shifted first.
The full register map, with the status fields and the outcome of colliding requests, is in the interface description, section Registers.

=============  =================  ========  ==========  ======  ============================================================
Address        Name               Width     Reset       Access  Content
=============  =================  ========  ==========  ======  ============================================================
0x00           ``ID``             24        0x47520C    read    chip identity and lane count (12)
0x02 to 0x07   configuration      4 to 20   see below   r/w     ``TARGET``, ``BUCKET``, ``FILL_TARGET``, ``STEP``, ``BASE_INIT``, ``GAIN``
0x08           ``UPDATE``         0         none        write   sends the configuration to the core
0x09           ``CAPTURE``        0         none        write   takes a status snapshot from the core
0x10 to 0x14   status             3 to 24   0           read    flags, dropped words, packets, last choice, fullness
0x15           ``HANDSHAKE``      4         0           read    update pending, capture done, capture pending, core in reset
=============  =================  ========  ==========  ======  ============================================================

The configuration resets to ``TARGET`` 3,000, ``BUCKET`` 32,768, ``FILL_TARGET`` 16,384, ``STEP`` 64, ``BASE_INIT`` 7,168 and ``GAIN`` 4.
To change it, the master writes the configuration registers and then ``UPDATE``.
The core takes the values within two ``ring_clk`` cycles after the frame runs and applies them at the end of the precinct in progress.
*Update pending* (``HANDSHAKE`` bit 0) clears within four ``ring_clk`` cycles after they are applied, and an ``UPDATE`` written while it is set is ignored.
To read status, the master writes ``CAPTURE``, and registers 0x10 to 0x14 hold the new snapshot within eight ``ring_clk`` cycles, and a read in the next frame returns it.
While the core is in reset, *core in reset* (bit 3) reads 1 and ``UPDATE`` and ``CAPTURE`` are ignored.

Timing at the pins
------------------

Budgets are at the pin and at the slow corner, with the board modeled by a 0.5 ns transition on each input and a 5 pF load on each output.
All inputs are sampled on the rising edge of their clock and all outputs change after it.

========  =======================================  ====================  ===========================================
Port      Signals                                  Reference             Budget
========  =======================================  ====================  ===========================================
receive   ``rx_valid``, ``rx_start``, ``rx_data``  ``rx_clk`` rising     arrives 1.0 ns min and 4.5 ns max after it
transmit  ``tx_valid``, ``tx_start``, ``tx_data``  ``tx_clk`` rising     valid from 6.5 ns before the next edge until that edge
ring in   ``ring_sel``, ``ring_din``               ``ring_clk`` rising   arrives 0 to 16 ns after it
ring out  ``ring_dout``                            ``ring_clk`` rising   valid 16 ns before the next edge
shift     every port but ``core_clk``              ``core_clk`` rising   10 ns in and out on the 40 ns period
========  =======================================  ====================  ===========================================

Hold binds on the receive inputs, and their capture registers sit next to the pads on a short ``rx_clk`` tree.
The transmit data and ``tx_clk`` leave through pads of the same type, and the pad delay cancels at the serializer except for two terms.
A falling data pad is faster than the rising clock pad by 0.1 to 1.3 ns, which reduces the hold margin at the fast corner.
A data pad fed with a slow edge is slower by up to 1.3 ns, which the setup margin absorbs.

All 20 outputs (the 19 transmit pins and ``ring_dout``) use ``sg13g2_IOPadOut16mA`` pads.
Its Liberty load limit is below 5 pF at the slow and typical corners, so the sign-off configuration carries the output pads as a written exception (specification, section Output pads).
The pad's delay and transition at 5 pF are interpolated from the kit's IO Liberty tables and generated into ``runs/pad_drive.txt``, for an edge of 0.02 to 2.5 ns at the pad's input.

===============  ==========  ===============  ===============  ==============  ==============
Corner           Limit (pF)  Rise delay (ns)  Fall delay (ns)  Rise tran (ns)  Fall tran (ns)
===============  ==========  ===============  ===============  ==============  ==============
slow, 1.08 V     2.10        3.38 to 4.63     3.25 to 3.40     2.08            2.02
typical, 1.20 V  4.21        2.01 to 3.19     1.74 to 1.90     1.37            1.30
fast, 1.32 V     6.50        1.42 to 2.33     1.12 to 1.25     0.98            0.94
===============  ==========  ===============  ===============  ==============  ==============

The worst output slacks of the routed chip at 5 pF come from the sign-off run's timing in the ``func`` mode and are generated into the same file.

===============  ==============  ===============  ==========  =========
Corner           Transmit setup  Transmit hold    Ring setup  Ring hold
===============  ==============  ===============  ==========  =========
slow, 1.08 V     +4.862 ns       +0.623 ns        +17.631 ns  +5.227 ns
typical, 1.20 V  +6.175 ns       +0.200 ns        +20.027 ns  +2.984 ns
fast, 1.32 V     +6.936 ns       +0.005 ns        +21.200 ns  +1.936 ns
===============  ==============  ===============  ==========  =========

Four IOVDD and four IOVSS pads feed the pad drivers, one pair for every five switching outputs.
The two pairs on the east edge serve 19 outputs, and the pad ring's supply buses join them to the two pairs on the west edge.
Simultaneous switching on these supplies has not been simulated.

Pins
----

The die is 2,352 um wide and 2,672 um tall with 68 pads.
Each pad's instance, master, bond pad centre and, for the core supply, current is listed in the pad table (Gunnel-RC pads), which is generated from the final database.
The interface description, section Pin order, gives the order by slot.

======  ==================  ===========  =========  =====
Edge    Signal pads         Core supply  IO supply  Total
======  ==================  ===========  =========  =====
west    20 inputs           none         4          24
east    19 outputs          none         4          23
north   4 inputs            6            none       10
south   4 inputs, 1 output  6            none       11
all     48                  12           8          68
======  ==================  ===========  =========  =====

The west order is the coder's pin order from the previous board, and the east order is the serializer's.
The receive clock and controls sit between the two data bytes on the west edge, and the transmit clock and controls likewise on the east edge.

Test
----

The chip is fully scanned in eight chains, and only the ``shift`` mode is defined and timed.
With ``test_mode`` and ``scan_en`` high, every flop shifts on ``core_clk`` at 25 MHz.
In test mode the reset synchronizers are bypassed, so the reset pins act on the flops directly, and the clock gates are held open.
Chain ``i`` runs from ``rx_data[i]`` on the west edge to ``tx_data[i]`` on the east edge, and crosses clock domains only through lockup latches.
The other transmit outputs keep their function.
The chain lengths below are from the scan map (Gunnel-RC scan chains), which is generated from the final database.

=====  ==============  ==============  =====
Chain  Scan in         Scan out        Flops
=====  ==============  ==============  =====
0      ``rx_data[0]``  ``tx_data[0]``  824
1      ``rx_data[1]``  ``tx_data[1]``  826
2      ``rx_data[2]``  ``tx_data[2]``  825
3      ``rx_data[3]``  ``tx_data[3]``  826
4      ``rx_data[4]``  ``tx_data[4]``  824
5      ``rx_data[5]``  ``tx_data[5]``  827
6      ``rx_data[6]``  ``tx_data[6]``  824
7      ``rx_data[7]``  ``tx_data[7]``  828
=====  ==============  ==============  =====

A chain test runs in these steps.

1. Hold ``core_rst_n``, ``rx_rst_n`` and ``ring_rst_n`` high, because in test mode they reach the flops without a synchronizer.
2. Set ``test_mode`` and ``scan_en`` high and run ``core_clk`` at 25 MHz.
3. Drive the pattern on ``rx_data[0]`` to ``rx_data[7]`` within 10 ns after each rising edge.
4. Shift at least as many cycles as the longest chain has flip-flops (828 in run 63; ``doc/scan_map.rst``), and compare ``tx_data[0]`` to ``tx_data[7]``, which are valid 10 ns before each rising edge.
5. Set ``test_mode`` and ``scan_en`` low and reset all three domains before functional use.

Supply
------

The core supply is 1.2 V nominal, and the slow timing corner is at 1.08 V.
Core power enters only through twelve pads, three VDD and three VSS on each of the north and south edges.
The IO supply pads on the west and east edges carry only the pad driver supplies, and their voltage and current are not part of the grid analysis.

The peak workload is the testbench's sustained full-rate run on noise-like images with all rate-buffer banks and lanes busy.
Its power and the supply currents below come from the grid analysis of the sign-off run named in the tables (``doc/power_grid.rst`` describes the grid), and the grid is judged at 1.25 times that power.
Pads are numbered from west to east on their edge.

.. include:: power_grid_results.rst
   :start-after: .. results: workload power
   :end-before: .. results: static drop

.. include:: power_grid_results.rst
   :start-after: .. results: supply pads
   :end-before: .. results: current density

The limit on static drop is 2% of 1.2 V, 24.0 mV, on each rail.
The drop with every pad feeding and with one core supply pad lost, each in turn, is:

.. include:: power_grid_results.rst
   :start-after: .. results: pad loss

The analysis is static and at the typical corner, and it gives no dynamic drop at clock edges.

Open items
----------

Release 2.0 with the truncation scan's read rate of one hull entry per cycle and the receive link's resync mend is laid out in run 63, and the README gives its sign-off result and lists what is open with its figures.
Its frames are Release 1.1's for the same input wherever Release 1.1 lost no word, and a precinct's frame can start earlier after a precinct of many stored entries.
A precinct's marker, and with it the controller's decision and the values that ``LAST_CHOICE`` and ``FULLNESS`` capture, come 4 or more core cycles earlier after the precinct's last record than in Release 1.1, and a configuration update is applied in the controller's base stage a cycle earlier after the marker.
A precinct whose last words are lost is flagged *receive drop* also when the next header opens another precinct, and ``DROPPED_WORDS`` counts a stretch of dropped words past 65,535.
After a core reset, the record that starts on the fifth ``rx_clk`` edge after the release is received whatever number of resyncs the receive side made before the reset.
``DROPPED_WORDS`` after a core reset also counts the words of a drop stretch that began before the reset and that no record start had closed, because the core reset does not clear the receive side's stretch count.
Its scan chains hold 6,604 flip-flops, against Release 1.1's 6,073, and its longest chain 828.

Release 1.1 (commit ``8ce6954``, sign-off run 35) gives SIGNOFF PASS in its release run, and every one of the project's own checks passes on its build.
It loses words on short precincts at the full input rate and misses the threshold latency, which Release 2.0 mends.

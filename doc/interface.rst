Gunnel-RC interface
===================

Gunnel-RC has four interfaces: the receive link from the Tier-1 coder on the west edge, the transmit link to the serializer on the east edge, the core clock and test pins on the north edge, and the register ring on the south edge.
Every port is a pad of the chip top ``gunnel_rc``.
The behaviour behind the ports is defined in the Gunnel-RC specification, which this document cites by section.

Ports
-----

Budgets are at the pin, in the ``func`` mode.
In the ``shift`` mode every port has 10 ns in and out against ``core_clk``, which then runs at 40 ns.

==============  =====  =========  ==============  ==========================================  ===============================================
Port            Edge   Direction  Clock           Budget                                      Function
==============  =====  =========  ==============  ==========================================  ===============================================
``rx_clk``      west   in         own, 10 ns      asynchronous to every other clock           forwarded receive clock
``rx_rst_n``    west   in         asynchronous    minimum length in section Resets            receive domain reset, active low
``rx_valid``    west   in         ``rx_clk``      1.0 ns min, 4.5 ns max after the edge       word valid
``rx_start``    west   in         ``rx_clk``      1.0 ns min, 4.5 ns max after the edge       first header word of a record
``rx_data``     west   in         ``rx_clk``      1.0 ns min, 4.5 ns max after the edge       16-bit record word
``tx_clk``      east   out        14.815 ns       forwarded copy of ``tx_div_clk``            forwarded transmit clock
``tx_valid``    east   out        ``tx_clk``      valid 6.5 ns before the next rising edge    frame word valid
``tx_start``    east   out        ``tx_clk``      valid 6.5 ns before the next rising edge    first word of a frame
``tx_data``     east   out        ``tx_clk``      valid 6.5 ns before the next rising edge    16-bit frame word, chain outputs in test mode
``core_clk``    north  in         own, 7.407 ns   40 ns in ``shift``                          core clock, source of ``tx_div_clk``
``core_rst_n``  north  in         asynchronous    minimum length in section Resets            core and transmit reset, active low
``test_mode``   north  in         static          held for the whole mode                     selects ``shift``
``scan_en``     north  in         ``core_clk``    10 ns in, ``shift`` only                    scan shift enable
``ring_clk``    south  in         own, 40 ns      asynchronous to every other clock           register ring clock
``ring_rst_n``  south  in         asynchronous    minimum length in section Resets            ring domain reset, active low
``ring_sel``    south  in         ``ring_clk``    16 ns after the edge                        frame select
``ring_din``    south  in         ``ring_clk``    16 ns after the edge                        serial data in
``ring_dout``   south  out        ``ring_clk``    valid 16 ns before the next rising edge     serial data out
==============  =====  =========  ==============  ==========================================  ===============================================

All inputs are sampled on the rising edge of their clock and all outputs change after it.
``tx_clk`` has the phase of ``tx_div_clk``, so the serializer captures each word on the rising edge of ``tx_clk`` that follows its launch.
Resets are asserted asynchronously and released inside the chip through a synchronizer in each domain.

Pin order
---------

West and east pads are counted from bottom to top, north and south pads from left to right.
The pad instance of a signal is named ``u_pad_`` followed by the edge letter and the signal (``u_pad_w_rx_data_3``), and a supply pad by its edge, its supply and its number on that edge (``u_pad_n_vdd_0``).

====  ================  =================  ==============  ==============
Slot  West              East               North           South
====  ================  =================  ==============  ==============
1     IOVSS             IOVSS              VDD             VDD
2     ``rx_data[0]``    ``tx_data[0]``     VSS             VSS
3     ``rx_data[1]``    ``tx_data[1]``     ``core_rst_n``  ``ring_clk``
4     ``rx_data[2]``    ``tx_data[2]``     ``test_mode``   ``ring_rst_n``
5     ``rx_data[3]``    ``tx_data[3]``     VDD             VDD
6     ``rx_data[4]``    ``tx_data[4]``     VSS             VSS
7     ``rx_data[5]``    ``tx_data[5]``     ``core_clk``    ``ring_sel``
8     ``rx_data[6]``    ``tx_data[6]``     ``scan_en``     ``ring_din``
9     ``rx_data[7]``    ``tx_data[7]``     VDD             ``ring_dout``
10    IOVDD             IOVDD              VSS             VDD
11    ``rx_clk``        ``tx_clk``                         VSS
12    ``rx_valid``      ``tx_valid``
13    ``rx_start``      ``tx_start``
14    ``rx_rst_n``      IOVSS
15    IOVSS             ``tx_data[8]``
16    ``rx_data[8]``    ``tx_data[9]``
17    ``rx_data[9]``    ``tx_data[10]``
18    ``rx_data[10]``   ``tx_data[11]``
19    ``rx_data[11]``   ``tx_data[12]``
20    ``rx_data[12]``   ``tx_data[13]``
21    ``rx_data[13]``   ``tx_data[14]``
22    ``rx_data[14]``   ``tx_data[15]``
23    ``rx_data[15]``   IOVDD
24    IOVDD
====  ================  =================  ==============  ==============

VDD and VSS are the core supply, IOVDD and IOVSS the pad driver supply.

Receive and transmit links
--------------------------

The receive link carries records in the format of the specification's section Record format.
A word is taken on every rising edge of ``rx_clk`` with ``rx_valid`` high, and ``rx_start`` is high with the first header word of each record.
The link has no flow control, and words that cannot be stored are handled as in section Recovery after dropped words.

The transmit link carries one frame per precinct in the format of the specification's section Output frame.
``tx_valid`` is high with every word of a frame and ``tx_start`` with its first word.
Words can be separated by cycles with ``tx_valid`` low.

In test mode, ``tx_data[i]`` for i from 0 to 7 is the output of scan chain i, whose input is ``rx_data[i]``.
The other transmit outputs keep their function, and ``tx_clk`` then follows ``core_clk``.

Register ring
-------------

Frames
~~~~~~

The ring is a 32-bit shift register on ``ring_clk``.
At every rising edge with ``ring_sel`` high, it shifts left by one bit and takes ``ring_din`` into bit 0.
``ring_dout`` is bit 31.
A frame is 32 bits, sent most significant bit first.

=====  =======  ============================================
Bits   Field    Meaning
=====  =======  ============================================
31     write    1 for a write, 0 for a read
30:24  address  register address
23:0   data     write data, ignored for a read
=====  =======  ============================================

A frame runs at the first rising edge with ``ring_sel`` low after one with it high, so frames must be separated by at least one such edge.
A write stores the data bits in the addressed register, up to the register's width, and leaves the frame unchanged.
A read replaces bits 23:0 with the register's value and keeps bits 31:24.
The next frame then shifts the result out on ``ring_dout`` while its own bits go in, so the master samples ``ring_dout`` at the same 32 edges at which it shifts.
The shift register resets to 0, so the first frame after a ring reset returns zeros.
Writes to read-only or unused addresses are ignored, and reads from unused addresses return 0.

Chips can be chained from ``ring_dout`` to ``ring_din`` with a common ``ring_sel``.
The frame for the last chip in the chain is then shifted first.

Registers
~~~~~~~~~

=======  =================  =====  ==========  ======  ===============================================
Address  Name               Width  Reset       Access  Meaning
=======  =================  =====  ==========  ======  ===============================================
0x00     ``ID``             24     see below   read    chip identity and lane count
0x02     ``TARGET``         16     3,000       r/w     configuration, section Rate control
0x03     ``BUCKET``         20     32,768      r/w     configuration, section Rate control
0x04     ``FILL_TARGET``    20     16,384      r/w     configuration, section Rate control
0x05     ``STEP``           10     64          r/w     configuration, section Rate control
0x06     ``BASE_INIT``      14     7,168       r/w     configuration, section Rate control
0x07     ``GAIN``           4      4           r/w     configuration, section Rate control
0x08     ``UPDATE``         0      none        write   sends the configuration to the core
0x09     ``CAPTURE``        0      none        write   takes a status snapshot from the core
0x10     ``STATUS``         3      0           read    sticky precinct flags
0x11     ``DROPPED_WORDS``  24     0           read    receive words dropped
0x12     ``PACKETS``        24     0           read    frames started on the transmit link
0x13     ``LAST_CHOICE``    19     0           read    last chosen lane and its threshold
0x14     ``FULLNESS``       20     0           read    modeled fullness ``F``
0x15     ``HANDSHAKE``      4      0           read    state of the update and capture handshakes
=======  =================  =====  ==========  ======  ===============================================

``ID`` reads 0x4752 in bits 23:8 and ``NUM_LANES`` in bits 7:0, so 0x47520C with 12 lanes.
``UPDATE`` and ``CAPTURE`` ignore their data bits and read as 0.

The configuration registers belong to the ring.
They read back what the next ``UPDATE`` will send, which is not necessarily what the core uses.
The core keeps its own copy, which its reset sets to the reset values in the table.

Registers 0x10 to 0x14 read the snapshot of the last completed capture, and 0 before the first one after a ring reset.

=================  =======  ============================================================================
Register           Bits     Field
=================  =======  ============================================================================
``STATUS``         0        a precinct was closed by number
``STATUS``         1        a precinct had a receive drop
``STATUS``         2        a precinct broke a limit
``DROPPED_WORDS``  23:0     receive words dropped since the core reset, saturating at 0xFFFFFF
``PACKETS``        23:0     frames started on the transmit link since the core reset, modulo 2^24
``LAST_CHOICE``    18:14    chosen lane ``k*`` of the last precinct decided
``LAST_CHOICE``    13:0     that lane's threshold
``FULLNESS``       19:0     fullness ``F`` after step 2 of the last precinct decided, and 0 from when an update applied at its end sets ``F = 0``
``HANDSHAKE``      0        update pending
``HANDSHAKE``      1        capture done
``HANDSHAKE``      2        capture pending
``HANDSHAKE``      3        core in reset
=================  =======  ============================================================================

A ``STATUS`` flag is set when a precinct with that flag is handed to the packet builder, and stays set until the capture that reports it.
Dropped words are counted when the receive side resumes at a record header (section Recovery after dropped words), so a drop is reported once the next record has started.
``PACKETS`` counts rising edges of ``tx_start``.

Update
~~~~~~

A write to ``UPDATE`` copies the six configuration registers into held registers and sets *update pending*.
The core takes the held values within two ``ring_clk`` cycles after the frame runs, and the rate controller applies them at the end of the precinct in progress, after that precinct's own steps have run with the old values (section Rate control).
*Update pending* clears within four ``ring_clk`` cycles after the rate controller has applied the update.
The configuration registers can be written again at any time, and the values go to the core with the next ``UPDATE``.

Capture
~~~~~~~

A write to ``CAPTURE`` clears *capture done* and sets *capture pending*.
The core copies its status into a held register, clears its sticky flags and acknowledges.
The ring then copies the held register into registers 0x10 to 0x14, clears *capture pending* and sets *capture done*, within eight ``ring_clk`` cycles after the frame runs.
A read in the next frame therefore always returns the new snapshot.
Until then, reads return the previous snapshot.
A capture does not wait for a precinct end.
An event in the cycle in which the core takes the snapshot counts toward the next capture.

Resets at the ring
~~~~~~~~~~~~~~~~~~

What each reset does alone, and its minimum length, is given in the specification's section Resets.
At the ring this means the following.

* While ``core_rst_n`` is asserted, *core in reset* reads 1, ``UPDATE`` and ``CAPTURE`` are ignored, and registers 0x10 to 0x14 keep the last snapshot.
  *Core in reset* rises within three ``ring_clk`` cycles after ``core_rst_n`` is asserted and falls within four after it is released.
  After the reset the core runs on the reset values until the next ``UPDATE``.
* ``ring_rst_n`` sets every ring register to its reset value, so registers 0x10 to 0x14 read 0, and *update pending*, *capture pending* and *capture done* clear.
  The core keeps the configuration that it last took and its sticky flags, and a ring reset is never taken as an update or a capture.

Where requests meet
-------------------

=====================================================  ================================================================================
Case                                                   Outcome
=====================================================  ================================================================================
ring write during a precinct                           A configuration write changes only the ring register. An ``UPDATE`` that runs
                                                       at least two ``ring_clk`` cycles before the rate controller's decision for the
                                                       precinct in progress is applied at that precinct's end. One that runs closer
                                                       is applied at that end or at the next.
second ``UPDATE`` before the first is applied          Ignored, with *update pending* still 1. The configuration registers keep any
                                                       new values, and an ``UPDATE`` after *update pending* clears sends them.
``CAPTURE`` while *capture pending* is 1               Ignored.
``CAPTURE`` during a precinct                          Taken at once with the counts and flags of that core cycle. Flags of the
                                                       precinct in progress go to a later capture, when the precinct is handed to the
                                                       packet builder.
ring write during a core reset                         A configuration write changes the ring register. ``UPDATE`` and ``CAPTURE`` have
                                                       no effect on the core. One that runs within three ``ring_clk`` cycles after
                                                       ``core_rst_n`` is asserted can set its pending bit briefly, and is then
                                                       cancelled.
core reset during a pending capture                    The capture either completes with the snapshot taken before the reset, with
                                                       *capture done* set, or is cancelled, leaving the previous snapshot and
                                                       *capture done* clear, and never a mixture of the two.
core reset during a pending update                     The update is lost, and the core restarts on the reset values.
ring reset within two ``ring_clk`` cycles after an     The update is either cancelled or applied at the precinct end, never replaced
``UPDATE``                                             by reset values. A later ring reset leaves it to be applied.
``UPDATE`` after a ring reset while the core holds an  The new values replace the held ones and are applied at that precinct end.
update not yet applied
ring reset during a pending capture                    The capture is cancelled at the ring. The core clears its sticky flags only if
                                                       it had already taken the snapshot.
read and write on one rate-buffer bank in one cycle    The write goes first and the read is accepted one cycle later, so it returns
                                                       the memory after the write.
receive overflow while ``rx_rst_n`` is asserted        Words are neither stored nor counted.
receive words while ``core_rst_n`` is asserted         Dropped and counted. The count is reported at the first record header after
                                                       both sides of the receive FIFO run, and ``DROPPED_WORDS``, which the core reset
                                                       cleared, includes it.
receive overflow during a ring reset                   Dropped and counted as in normal operation.
=====================================================  ================================================================================

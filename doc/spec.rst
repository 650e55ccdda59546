Gunnel-RC specification
=======================

Gunnel-RC is a JPEG 2000 rate-control and Tier-2 packet-builder chip in IHP SG13G2.
It sits between an industrial camera's Tier-1 coder and its video-link serializer.
Coding-pass records and pass bytes arrive on a 16-bit forwarded-clock bus at 100 MHz.
For every pass the chip computes a log-domain rate-distortion slope, keeps the convex hull of each code-block, totals the kept bytes for ``NUM_LANES`` candidate thresholds, picks one threshold per precinct with a leaky-bucket model of the channel buffer, and writes one Tier-2 packet per precinct to a 16-bit forwarded-clock output at 67.5 MHz.
The core runs at 135 MHz.
The die is the whole chip, with its pad ring, seal ring and fill.

This document is the reference for the RTL, the reference model and the testbench.
Ports and ring registers are tabulated in the interface description.

Data path
---------

A precinct moves through the chip in this order.

=====================  ==================  ====================================================
Unit                   Clock               Rate
=====================  ==================  ====================================================
``rx_link``            ``rx_clk``          one 16-bit word per cycle, never stalled
``record_parser``      ``core_clk``        one FIFO word per cycle
``rate_buffer``        ``core_clk``        one 64-bit write every four words
``slope_unit``         ``core_clk``        one record per four cycles
``hull_tracker``       ``core_clk``        one compare-and-pop every two cycles
``threshold_lanes``    ``core_clk``        one hull point per cycle
``rate_controller``    ``core_clk``        once per precinct, within 8 cycles
``truncation_scan``    ``core_clk``        one hull entry per cycle
``packet_builder``     ``core_clk``        two bytes per cycle while the output FIFO has room
``tx_link``            ``tx_div_clk``      one 16-bit word per cycle
=====================  ==================  ====================================================

The receive link has no flow control.
Every word that cannot be stored is dropped, counted and flagged in the packet of the precinct it belonged to.
The only place where words are lost is the receive FIFO: every unit behind it stalls the unit in front instead of dropping.

Record format
-------------

A record is a header of four 16-bit words followed by the pass bytes, two to a word.
The first header word is marked by ``rx_start``.
Words are taken on every rising edge of ``rx_clk`` with ``rx_valid`` high.

=====  ========  =====================================================================
Word   Bits      Field
=====  ========  =====================================================================
H0     15:14     precinct number ``P``, modulo 4
H0     13        ``LCB``, last code-block of the precinct
H0     12        ``LP``, last pass of the code-block
H0     11        ``E``, empty code-block: a record with no pass
H0     10:5      code-block index ``CB``, 0 to 47
H0     4:0       pass index ``PI``, 0 to 31
H1     15:11     zero bit-planes ``ZBP`` of the code-block
H1     10:0      pass length ``L`` in bytes, 0 to 2047
H2     15:0      distortion reduction ``d``, bits 31:16
H3     15:0      distortion reduction ``d``, bits 15:0
=====  ========  =====================================================================

The pass bytes follow in ``ceil(L/2)`` words, the earlier byte in bits 15:8.
The low byte of the last word of an odd-length pass is ignored.
An empty record (``E`` set) has ``L`` and ``d`` equal to 0, carries no bytes and is sent with ``LP`` set, so that a code-block without passes still reaches the chip with its ``ZBP`` and, where it is the last code-block, with ``LCB``.
A code-block index gives the code-block's place in the precinct: subband ``CB / 16``, row ``(CB % 16) / 4`` and column ``CB % 4`` of a 4 by 4 grid.
Code-blocks arrive in increasing index order, each with its passes in order.

Precinct and code-block framing
-------------------------------

Without a drop, records are framed by their length alone, and ``rx_start`` is not checked.
Words with ``rx_valid`` low are ignored, whatever ``rx_start`` and the data hold.
A header acts only once all four of its words have arrived.

The parser keeps the open precinct's number, the open code-block's index, and the highest code-block index seen in the precinct.
Each record is handled in this order.

1. Precinct framing.
   A record whose ``P`` differs from the open precinct's closes that precinct and opens a new one.
   If the closed precinct had not seen ``LCB``, its packet is flagged *closed by number*.
   After a precinct closes with ``LCB`` and ``LP``, the next record always opens a new precinct, even with the same ``P``.
   The first record after reset opens a precinct with its own ``P``.
2. Code-block rejection.
   A record is rejected when its ``CB`` is above 47, or when it is not above the highest index seen in the precinct and differs from the open code-block's.
   A rejected record changes no framing beyond step 1: it does not close the open code-block, and its ``LP`` and ``LCB`` are ignored.
   Its bytes are skipped, not written, and the precinct is flagged *limit*.
3. Code-block framing.
   A record whose ``CB`` differs from the open code-block's closes that code-block and opens a new one, whose ``ZBP`` is taken from this record.
   If the closed code-block had not seen ``LP``, nothing is flagged, and its passes up to that point stand.
4. Pass acceptance (below).
5. ``LP`` closes the code-block after the record's bytes.
   ``LCB`` counts as seen, and with ``LP`` it also closes the precinct.
   ``LCB`` without ``LP`` does not close the precinct.

An empty record (``E`` set) carries no pass and no data words, whatever ``L`` says, and its ``PI``, ``L`` and ``d`` are ignored.
On the open code-block it closes that code-block, which keeps its passes.

Passes of one code-block must arrive with ``PI`` equal to 0, 1, 2 and so on.
A pass is accepted only if all of these hold:

* every earlier pass of its code-block was accepted, and its ``PI`` is the number of accepted passes so far
* the precinct's accepted bytes, with this pass, are at most 8,192
* the code-block's accepted bytes, with this pass, are at most 8,191
* all of its bytes arrive (see Recovery after dropped words)

A pass that breaks one of the first three rules is rejected at its header, its bytes are skipped, and the precinct is flagged *limit*.
A rejected pass still takes part in the framing of steps 3 and 5.
It is not passed on, so its code-block keeps the passes accepted before it.

A precinct with no code-block still gives a frame, whose header is the single byte 0x00.
A precinct that is still open when the input stops gives no frame until a later record closes it.

Recovery after dropped words
----------------------------

When a word arrives and the receive FIFO is full, or the receive side is held by a core reset, the word is dropped and the drop counter counts it.
Words that arrive while ``rx_rst_n`` itself holds the receive side are neither stored nor counted, because the counter is in reset too.
Words on the first two ``rx_clk`` edges after ``rx_rst_n`` rises are neither stored nor counted, and from the third edge until the port leaves reset they are dropped and counted.
After a drop, and after any reset or clear of the receive FIFO, the receive side drops every word until the next word marked ``rx_start``.
That word is written into the FIFO as usual, and its FIFO address is held in a register.
A toggle then tells the core side that this address holds a record header, together with the number of words dropped.
A new resync waits until the core side has read the previous marked word, because the held address and count are single registers, and words dropped during that wait are counted too.
A core reset restarts the toggle and its acknowledge at 0 on both sides, the toggle while the reset's clear holds the receive side, so no resync from before the reset holds back a record after it.
After a reset of the receive domain alone, the first word written is marked in the same way, with a count that can be 0.
After a core reset or power-up, the first word is marked only if words were dropped.
The write pointer that includes the header word is published to the core side two ``rx_clk`` cycles after the toggle and the held address, so that the parser always sees the toggle first.
The paths from the toggle, the held address and the Gray pointer to their first synchronizer stages are bounded by ``set_max_delay``.

The core side of the FIFO marks the word at the held address when it reads it.
When the parser reads a marked word, it abandons the record in progress and decodes the word as a header.
Words of the abandoned record that were read before it are written to the rate buffer as pass bytes and count in the code-block's written bytes, but the pass is not accepted.
An abandoned record's ``LCB`` counts as seen, and its ``LP`` closes nothing.
The precinct in progress when the marked word is read is flagged *receive drop*, and so is the new one if the header opens one.
The parser reads a marked word only after it has sent every message of the record before it, so a precinct that this record closed is not flagged.

Messages to the slope unit
--------------------------

The parser sends one message per event, in order.

============  =====================================================================
Message       Fields
============  =====================================================================
``PASS``      ``CB``, ``PI``, ``ZBP``, ``L``, ``d``
``CB_END``    ``CB``, ``ZBP``, written bytes of the code-block ``W`` (0 to 8,191)
``P_END``     ``P``, flags (closed by number, receive drop, limit)
============  =====================================================================

A ``PASS`` is sent after its last byte is written.
``CB_END`` follows the last message of a code-block, also for a code-block with no accepted pass.
``P_END`` follows the last ``CB_END`` of a precinct, also for a precinct without code-blocks.
A code-block's written bytes ``W`` include the bytes of an abandoned pass.

Log and slope
-------------

The log unit maps an unsigned value ``x`` of up to 32 bits to a 13-bit value ``LOG(x)``.
For ``x`` of 1 or more, let ``n`` be the position of the leading one (0 to 31) and ``f`` the eight bits that follow it, with zeros below bit 0.
Then ``LOG(x) = 256 * n + f``.
``LOG(0)`` is not used.

The slope of a segment with distortion ``D`` (32 bits, unsigned) and length ``R`` (bytes, 13 bits) is a 14-bit value.

=====================  ===========================================
Case                   ``SLOPE(D, R)``
=====================  ===========================================
``D = 0``              0
``D > 0``, ``R = 0``   16,383
otherwise              ``LOG(D) - LOG(R) + 4096``
=====================  ===========================================

The third case lies between 769 and 12,287.
A larger slope is a better pass.
The slope unit computes ``SLOPE(d, L)`` for each ``PASS``.

Convex hull
-----------

For each code-block, the hull tracker keeps the upper convex hull of the points ``(R_i, D_i)``, where ``R_i`` and ``D_i`` are the sums of ``L`` and ``d`` over the first ``i`` accepted passes.
``R_i`` is at most 8,191 by the acceptance rules.
``D_i`` saturates at 2^32 - 1.
The hull is a stack of entries ``(R, D, S, N)``, with ``S`` the slope of the segment that ends at the entry and ``N`` its pass count.
The origin ``(0, 0)`` lies below the stack's first entry.
For each accepted pass ``i``:

.. code-block:: text

   (R, D) = (R_i, D_i)
   loop
       (Rb, Db) = (R, D) of the top entry, or (0, 0) if the stack is empty
       S = SLOPE(D - Db, R - Rb)
       if the stack is not empty and S >= S of the top entry
           pop the top entry
       else
           push (R, D, S, i) and leave the loop

The first comparison of each pass uses the slope unit's ``SLOPE(d, L)`` in place of ``S``, and differs from the pseudo-code only once ``D`` has saturated.
Comparisons after a pop use the saturated differences.
Stack slopes strictly decrease from the first entry to the top.

Lane thresholds and levels
--------------------------

Lane ``k`` (0 to ``NUM_LANES - 1``) holds threshold

``T_k = clamp(base + (k - NUM_LANES / 2) * STEP, 1, 16383)``

so lane 0 has the lowest threshold and keeps the most bytes.
For an odd ``NUM_LANES``, ``NUM_LANES / 2`` is rounded down.
The level of a slope ``S`` is the number of lanes with ``T_k <= S``.
Because the thresholds do not decrease with ``k``, lane ``k`` keeps a point exactly when its level is above ``k``.

Window and survivors
--------------------

When a code-block closes (``CB_END``), its hull is complete and the tracker applies the window.
Walking the stack from its first entry, a point survives when its level is at least 1 and the next entry has a lower level or does not exist.
So each level keeps only its last point, the points above the highest threshold merge into the last of them, and points below the lowest threshold are dropped.
A code-block keeps at most ``NUM_LANES`` survivors.

The survivors are written back over the stack in order, and broadcast to the lanes in the same pass.
Each broadcast carries the survivor's ``S`` and ``dR``, its ``R`` less that of the code-block's previous survivor (or less 0 for the first).
Lane ``k`` adds ``dR`` to its total when ``S >= T_k``.
A lane total is therefore the sum, over the precinct's code-blocks, of ``R`` at the last survivor that the lane keeps.

The window waits until the thresholds for the precinct are valid, which can hold up only the precinct's first code-block with passes.
A code-block without passes stores its null entry without waiting.

Hull bank entries
-----------------

Each hull bank (256 words of 48 bits) holds one precinct.
While a code-block is being built, its stack lies in the words after the entries of the code-blocks before it.
A stack word holds ``D`` in bits 31:0 and ``R`` in bits 44:32.
The entries' slopes and pass counts are kept in registers beside the bank.

After the window, each survivor is one stored entry.
A code-block without survivors stores one null entry, with level 0.

=======  ==========================================================
Bits     Field of a stored entry
=======  ==========================================================
47       last entry of the code-block
46:42    level (0 for a null entry)
41:29    ``R``, kept bytes up to this point (0 for a null entry)
28:24    pass count less one (0 for a null entry)
23:18    ``CB``
17:13    ``ZBP``
12:0     ``W``, written bytes of the code-block
=======  ==========================================================

A precinct stores at most 256 entries.
The rule is applied at the push, after the pops: a pass is pushed only while the words of earlier code-blocks, plus the stack after the pops and the new entry, plus one for each code-block index above the current one, stay within 256.
So a pass that pops always fits.
A pass that is not pushed for this reason is not part of the hull, nor is any later pass of its code-block, and the precinct is flagged *limit*.
So every code-block keeps room for its null entry.

End of precinct
---------------

A precinct ends when the tracker holds its ``P_END`` and every point of the precinct has been broadcast.
The tracker then sends an end-of-precinct marker to the lanes, whether or not the precinct had any points.
The points have all been broadcast once the last code-block has sent its last survivor, or has written its null entry.
The levels never rise along the walk of a stack, so a survivor whose next entry has level 0, or that has no next entry, is the code-block's last.
From the cycle after it, the tracker reads the level of every further entry of that walk as 0, because the new thresholds can be loaded before the walk ends.
The marker goes out in the first cycle in which the tracker has handed over the precinct before, is offered or holds the ``P_END``, has broadcast all the points, and holds valid thresholds.
This can fall inside the last code-block's walk, and it does not wait for the truncation scan to take this precinct.

The lanes register the broadcast, points and marker alike, as it arrives and work from that copy in the next cycle.
The broadcast crosses the die, so the enables of the lane totals' clock gates come from the local copy and not from the broadcast wires.
In the cycle in which the marker is in the lanes' register, the lanes copy their totals into a snapshot register, and the rate controller compares the same running totals with the bucket's room (its first stage).
The totals start again from zero in the next cycle.
The controller then picks a lane from the snapshot, updates its model and sets the base for the next precinct.

Threshold latency
-----------------

The new thresholds must be valid at most 8 core cycles after the precinct's last hull point reaches the lanes.
The count starts in the later of these two cycles:

* the cycle in which the precinct's last survivor is on the broadcast (``bc_valid``), or, when the last code-block keeps no point inside the window, the cycle after the tracker writes that code-block's null entry;
* the cycle after the first cycle in which the tracker has handed over the precinct before and is offered or holds the precinct's ``P_END`` while the thresholds are valid, that is with ``thr_valid`` high and no marker sent since they were loaded.

A precinct without code-blocks has only the second.
Its ``P_END`` can arrive while the tracker still holds the precinct before for the truncation scan, and it then waits with that precinct, because the scan's queue holds the choices of two precincts only.
It has no hull point, and the tracker takes no other message meanwhile, so no precinct with points waits on it.
The count ends in the first cycle after the marker in which ``thr_valid`` is high again.

The design takes 8 cycles when the ``P_END`` is already waiting as the last survivor goes out: the marker follows that survivor by one cycle, and from the marker it takes 7, one in the lanes' broadcast register, the controller's five stages and the threshold load.
After a null entry, or with a ``P_END`` that arrives later, it takes 7.
The hull tracker asserts the count in every simulation, and the rate controller asserts the 7 cycles from the marker.

The tracker hands the bank, its entry count and the precinct's flags to the truncation scan once the marker has gone out and the scan has taken the precinct before, and builds the next precinct in the other bank.
If the other bank has not been released yet, the tracker stalls.
A precinct without code-blocks whose ``P_END`` arrives during that stall sends its marker from there.

Rate control
------------

The controller works on whole bytes, with these configuration registers.

===============  =======  ==========  =============================================================
Register         Width    Reset       Meaning
===============  =======  ==========  =============================================================
``TARGET``       16       3,000       bytes the channel drains per precinct
``BUCKET``       20       32,768      modeled output buffer size
``FILL_TARGET``  20       16,384      fullness at which the offset stops changing
``STEP``         10       64          spacing of the lane thresholds
``BASE_INIT``    14       7,168       base threshold after reset or an update
``GAIN``         4        4           right shift of the fullness error
===============  =======  ==========  =============================================================

The state is the fullness ``F`` (20 bits, unsigned), the offset ``O`` (signed, clamped to -2,048 to 2,047) and the base (14 bits).
After reset, ``F = 0``, ``O = 0`` and ``base = BASE_INIT``.
At the end of each precinct, with snapshot totals ``t_k``:

1. The chosen lane ``k*`` is the lowest ``k`` for which ``F + t_k - TARGET <= BUCKET``, or ``NUM_LANES - 1`` if there is none.
2. ``F = clamp(F + t_k* - TARGET, 0, 2^20 - 1)``.
3. ``O = clamp(O + ((F - FILL_TARGET) >>> GAIN), -2048, 2047)``, with an arithmetic shift of the signed difference.
4. ``base = clamp(T_k* + O, 1, 16383)``, using the clamped threshold of the lane chosen in step 1.

Step 1 uses exact signed arithmetic, and step 3 uses the fullness from step 2.

The chosen lane ``k*`` and its threshold go with the precinct to the truncation scan.
A configuration update is applied at the end of the next precinct that the controller finishes after the update reaches the core, after steps 1 to 4 have run with the old values.
It then loads the new registers and sets ``F = 0``, ``O = 0`` and ``base = BASE_INIT``.
This holds for an update written before any traffic too, so the first precinct after reset runs on the reset values and the second on the update.
After a core reset the controller runs on the reset values until the next update.

Truncation scan
---------------

The scan reads the released bank's entries in order, one per cycle, and takes each entry three cycles after its read.
For each code-block, its kept point is the last entry with a level above ``k*``.
The code-block is included if it has a kept point, with that point's ``R`` as its kept bytes and its pass count.
The scan writes one pair of summary words into the tag-tree memory for each included code-block, in index order, and nothing for the others.
The memory holds 128 pairs as a ring, which the scan fills and the packet builder frees a precinct at a time once its frame has gone out.
A pair takes the memory's single port for two cycles, which the packet builder's reads share.
When an included code-block's last entry arrives while a word of the pair before is still waiting for the port, or while the ring is full, the scan holds its reads until it can write the new pair.
The bank's request register, the macro, which keeps its output while it is not enabled, and the bank's data register then keep their entries, so no entry is read twice.
A code-block's start is the sum of the written bytes ``W`` of the code-blocks received before it in the precinct.
The scan also sets the tag-tree node values for the packet, counting every index that never arrived as not included with ``ZBP`` 0.
With the node values go the number of included code-blocks, their kept bytes and the precinct's written bytes.
It releases the hull bank when it has read the last entry.
The scan starts a precinct once the packet builder has accepted the one before it.

=====  =======  ===================================================
Word   Bits     Summary field
=====  =======  ===================================================
A      28:23    ``CB``
A      22:18    pass count less one
A      17:13    ``ZBP``
A      12:0     kept bytes
B      26:13    start of the code-block's bytes in the precinct
B      12:0     kept bytes
=====  =======  ===================================================

Packet header
-------------

Each precinct gives one packet with one quality layer, coded as in the JPEG 2000 core coding system (ISO/IEC 15444-1, Annex B, section B.10).
Header bits are packed most significant bit first.

1. One bit: 1 if any code-block is included, else 0.
   With 0 the header ends here.
2. For subband 0, 1 and 2, and for each code-block of the subband's 4 by 4 grid in raster order:

   a. Inclusion: the subband's inclusion tag tree, coded for this leaf with threshold 1.
      A leaf's value is 0 if the code-block is included and 1 if not.
   b. If included: the subband's zero bit-plane tag tree, coded for this leaf with threshold ``ZBP + 1``.
   c. If included: the number of passes ``np``: ``0`` for 1, ``10`` for 2, ``11`` and two bits of ``np - 3`` for 3 to 5, ``1111`` and five bits of ``np - 6`` for 6 to 32.
   d. If included: the length.
      ``Lblock`` starts at 3, and ``nb = Lblock + floor(log2(np))``.
      If the kept bytes need more than ``nb`` bits, send as many 1 bits as the missing bits, then a 0; otherwise send a 0.
      Then send the kept bytes in ``nb`` plus the missing bits.

3. Pad with 0 bits to a byte boundary.

Each tag tree has 16 leaves, four nodes above them (each over a 2 by 2 group of leaves) and a root.
A node's value is the least value of its leaves.
All 48 leaves are coded whenever any code-block is included, those of code-blocks that never arrived too.
A zero bit-plane leaf of a code-block that is not included takes its ``ZBP`` if it was received, else 0.
Each node keeps a lower bound ``low`` (0 at the start of the packet) and a ``known`` bit, and a leaf is coded from the root down:

.. code-block:: text

   low = 0
   for each node on the path, root first
       if low > node.low then node.low = low else low = node.low
       while low < threshold
           if low >= node.value
               if not node.known
                   send 1
                   node.known = 1
               leave the while loop
           send 0
           low = low + 1
       node.low = low

Bit stuffing: after a header byte of value 0xFF, the next byte carries only seven header bits, below a 0 in its top bit.
If the last header byte is 0xFF, a 0x00 byte follows it.

The body follows the header: for each included code-block in index order, its kept bytes from the rate buffer.
A code-block's bytes start in the rate buffer right after the written bytes of the code-block received before it.

Output frame
------------

Every precinct gives one frame on the transmit port, in precinct order.
``tx_start`` marks the first word and ``tx_valid`` every word of the frame.

=====  =======  ===============================================================
Word   Bits     Field
=====  =======  ===============================================================
F0     15:14    precinct number ``P``
F0     13       closed by number
F0     12       receive drop
F0     11       limit
F0     10:6     chosen lane ``k*``
F0     5:0      0
F1     15:0     packet length in bytes, header and body
F2...  15:0     packet bytes, two to a word, the earlier in bits 15:8
=====  =======  ===============================================================

The limit flag is set by the parser's rules or by the hull's 256-entry rule.
F1 counts the 0x00 that follows a final 0xFF.
The last word of an odd-length packet carries 0x00 in bits 7:0.
Frames follow each other in precinct order, and the link can idle between frames as well as between the words of a frame.
The packet builder codes a header in steps: one for each included code-block with all its fields, and one for each run of leaves within a subband that are not included and still send inclusion bits.
Leaves that send nothing take no step.
The bit packer takes a step of up to 40 bits as one field, and a longer one as two, its inclusion and zero bit-plane bits and then its pass count and length, and sends up to 16 bits of a field per cycle.
A header of up to 13 bytes is kept in the builder's header buffer as it is coded, and its frame sends it from there after F1.
A longer header is coded twice, first only to count its bytes for F1, then into the output FIFO after F1.
The header unit keeps up to four summary reads in flight, which covers the four cycles from a read's grant to the return of its credit, so it can take the tag-tree memory's port in every cycle that the scan and the body reader leave free.
The builder codes the next precinct's header while it sends a frame.
The output FIFO raises almost-full at 248 of its 256 words, and the builder writes at most three words after it.

Lossless operation
------------------

The receive link has no flow control, so the chip is lossless only while its buffers absorb the difference between the input and the output.
The input carries at most 200 MB/s of words, headers included, and the output 135 MB/s of frame words.
The rate controller holds the average with ``TARGET``, and the buffers hold the bursts.

Behind the precinct whose frame the packet builder is sending (``N``), the chip holds:

* precinct ``N+1``, in the summary ring, whose header the builder codes while the frame of ``N`` goes out
* precinct ``N+2``, in one hull bank, which the scan moves into the summary ring once the builder has taken ``N+1``
* precinct ``N+3``, being built in the other hull bank, up to its last record
* 256 words in the receive FIFO, 2.56 us at full rate

The rate buffer holds the written bytes of all of them, 16,384 bytes in all.
A precinct's bytes are freed as the packet builder reads or skips past them.

Let ``W`` be a precinct's written bytes, ``M`` its number of records, ``H`` its header bytes and ``K`` its kept bytes.
It takes at least ``(W + 8 M)`` bytes at 200 MB/s to arrive, and its frame takes ``(H + K + 4)`` bytes at 135 MB/s to send.
The chip drops no word when, with every frame sent at the link rate from the later of its start and the end of the frame before it, each frame ends within the arrival time of the next three precincts plus 2.56 us, and the bytes written to the rate buffer and not yet read or skipped by the packet builder stay within 16,384.

A frame starts once its precinct's last record has passed the units in front of the truncation scan, the scan has read the precinct's hull bank, and the packet builder has coded the header once.
Let ``E`` be the precinct's stored hull entries and ``I`` its included code-blocks.
With the packet builder idle, the frame's first word reaches the transmit pins at most ``E + I + 334`` core cycles after the last word of the precinct's last record is on the receive pins:

=========================================================  ====================
Step                                                       Core cycles, at most
=========================================================  ====================
receive FIFO, record parser, slope unit and hull tracker   93
truncation scan, from its start to the packet builder      ``E + I + 7``
header's first pass, up to the frame's first word          225
output FIFO and transmit link                              9
=========================================================  ====================

With at most 256 entries and 48 code-blocks, that is at most 638 core cycles (4.7 us).
While the frame before is still going out, the builder's reads can hold each of the scan's summary words for up to two more cycles.

For example, an 8 KB precinct of 48 code-blocks that keeps 6.3 KB, with about 200 stored entries and a header of about 150 bytes, starts its frame at most 582 core cycles (4.3 us) after its last record, and the frame takes about 48 us to send.
Three following precincts of 2 KB with 60 records each take 3 x 12.6 us, plus 2.56 us, or 40.4 us, so a fourth short precinct overflows the receive FIFO.
Three following precincts of 3 KB with 80 records each take 3 x 18.6 us plus 2.56 us, or 58.2 us, more than the 52.3 us to the frame's end, and nothing is lost.
The rate buffer then holds the 8 KB precinct, less what has been sent, and the 3 KB precincts that have arrived, so it stays within 16,384 bytes although the four precincts write 17 KB.
Precincts of 8 KB sent back to back at the full rate lose nothing as long as each frame ends before the next precinct has arrived, because one precinct fills the rate buffer while the other is read.
One-record precincts sent back to back do not meet the condition, because each frame (60 to 75 ns) is longer than its record (40 to 60 ns), so the frames fall behind and the receive FIFO overflows after about 60 of them.

The units in front of the truncation scan bound the rate further.
The record parser takes a core cycle for each word of a record.
It sends the messages of a record in the cycles in which it takes the first three header words of the next record, and takes the fourth once its acceptance checks have been registered after the last of those messages.
A record of ``n`` words therefore takes ``n`` core cycles while the slope unit takes every message, and a record that sends all three of ``PASS``, ``CB_END`` and ``P_END`` takes one more.
A header that closes a code-block or a precinct adds a cycle for each message that it causes, because the record's bytes wait for those messages.
A one-pass record of 4 or 5 words takes 4 or 5 core cycles, while it lasts 5.4 or 6.75 at the full rate.
The hull tracker takes 2 core cycles for a pass that pops no entry, and 3 plus 2 for each entry popped otherwise.
At ``CB_END`` it takes 2 cycles for a code-block without passes and 3 for a hull of one entry, whose level is decided as soon as the lanes return it, because its ``R`` is the stack top and needs no bank read.
A hull of ``d`` entries, ``d`` of 2 or more, takes ``d + 4`` cycles, and one more for each survivor written while entries remain to be read.
A code-block thus takes the tracker at most 5 cycles a pass, and a one-pass code-block exactly 5.
For one-pass records of 4 words the tracker, not the parser, sets the pace, and it leaves 0.4 cycles a record, about 19 in a precinct of 48 such records, for the end of the precinct.
The end of a precinct takes at least 11 core cycles from one marker to the next, 7 for the new thresholds and 4 for the first hull of the next precinct.
A precinct of 48 one-pass code-blocks has a header of about 47 bytes, more than the 13 that the packet builder keeps, so the builder codes it twice, in about 210 core cycles.
The hull tracker and the single port of the tag-tree memory then set the pace.
The tracker is busy for about 245 core cycles of such a precinct, and the port for 240, five for each included code-block: the scan's two writes, a header read in each pass and the body read.
The records take 259 to 267 core cycles to arrive, so such precincts sent back to back at the full rate lose no word.
With the truncation scan's release of a hull bank, one-record precincts take about 13 core cycles each, so they need at least five idle words after each record.
Beyond the condition, the receive FIFO overflows and the recovery of the section above applies.

Clocks
------

==============  ===============================================  =================  ================
Clock           Source                                           ``func`` period    ``shift`` period
==============  ===============================================  =================  ================
``core_clk``    pad ``core_clk``                                 7.407 ns           40 ns
``rx_clk``      pad ``rx_clk``, forwarded with the data          10 ns              ``core_clk``
``ring_clk``    pad ``ring_clk``                                 40 ns              ``core_clk``
``tx_div_clk``  ``core_clk`` divided by two in ``clock_reset``   14.815 ns          ``core_clk``
``tx_clk``      output port, forwarded copy of ``tx_div_clk``    14.815 ns          not used
==============  ===============================================  =================  ================

``rx_clk`` and ``ring_clk`` are asynchronous to ``core_clk`` and to each other.
``tx_div_clk`` is synchronous to ``core_clk``, so the output FIFO's pointers cross without synchronizers and are timed as ordinary paths.
Setup uncertainty is 220 ps and hold uncertainty 50 ps on every clock.

Three crossings carry data between asynchronous clocks, and each is bounded by ``set_max_delay`` with a written reason:

* the receive FIFO, by Gray pointers through two-flop synchronizers, and the held resync address qualified by its toggle
* configuration from the ring to the core, by held registers qualified by a synchronized update toggle
* status from the core to the ring, by a held status register qualified by a synchronized capture toggle

Resets
------

Each domain has its own active-low reset pad.
A reset is asserted asynchronously in its own domain and released through a two-flop ``reset_sync`` in that domain.
Where a reset must reach another domain, it is brought across by a two-flop synchronizer and acts there as a synchronous clear, on assertion and release alike, so that no flop of a running domain is cleared at an unrelated time.
The consumer of a cleared crossing is held off while the clear is active.

==============  ===============================================================================================
Reset           What it does alone
==============  ===============================================================================================
``core_rst_n``  Clears the core and transmit domains.
                Both sides of the receive FIFO are held, so the receive side drops and counts words until both
                sides are out of reset.
                The ring-side update toggle is cleared and ring writes have no effect on the core while the
                core is in reset; status reads return the values held at the last capture.
                After the release the core runs on the configuration registers' reset values until the next
                ``UPDATE``.
``rx_rst_n``    Clears the receive domain.
                The read side of the receive FIFO is cleared with it, so both pointers restart together at 0.
                The parser treats the first record after the release as following a drop.
``ring_rst_n``  Clears the ring domain and its registers.
                The core's copy of the update toggle and its synchronizer are cleared with it, so a ring reset
                never looks like an update.
                The core keeps the configuration it last took.
==============  ===============================================================================================

Minimum lengths cover the reset's own synchronizer and the synchronizer that brings it into every domain it clears.

==============  ============  ===========================================================================
Reset           Minimum       Reason
==============  ============  ===========================================================================
``core_rst_n``  200 ns        four ``ring_clk`` cycles for the clear in the ring domain
``rx_rst_n``    60 ns         four ``rx_clk`` cycles, which also cover four ``core_clk`` cycles
``ring_rst_n``  200 ns        four ``ring_clk`` cycles for its own synchronizer and the core's clear
==============  ============  ===========================================================================

No port accepts a transfer while the logic behind it is in reset.
The receive port leaves reset on the fifth rising edge of ``rx_clk`` after ``rx_rst_n`` rises, and a record that starts on that edge is received.
Records that start on the first three edges are dropped, and one that starts on the fourth edge may be, depending on the phase of ``core_clk``.
After ``core_rst_n`` rises, a record that starts on the fifth rising edge of ``rx_clk`` is received.
Records that start on the first three edges are dropped and counted, and one that starts on the fourth may be, depending on the phase of ``core_clk``.
The ring port leaves reset on the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises, and a frame whose first bit is taken on that edge is run.
The core leaves reset on the third rising edge of ``core_clk`` after ``core_rst_n`` rises.

Modes and scan
--------------

==========  =============  ============  ==============================================
Mode        ``test_mode``  ``scan_en``   Clocks
==========  =============  ============  ==============================================
``func``    0              0             every clock at its own period
``shift``   1              1             ``core_clk`` at 25 MHz on every flop
==========  =============  ============  ==============================================

In test mode, ``clock_mux`` cells select ``core_clk`` for the receive, ring and transmit domains, the reset synchronizers are bypassed, and every clock gate's test enable is held, so that every flop shifts on the core clock pad.
The design is fully scanned in eight chains, balanced within 10%.
Chain ``i`` takes its input from ``rx_data[i]`` and drives ``tx_data[i]`` in test mode, so each chain runs from the west edge to the east edge.
Chains are stitched by placement, cross a clock domain only through a lockup latch, and never end on a synchronizer's first stage.

Timing budgets
--------------

All budgets are at the slow corner (1.08 V, 125 C) with 5% derate early and late on cells and nets.

A core path has 7.407 ns less 0.22 ns of uncertainty, and about 6.8 ns once the derate is taken, before setup and skew.
A scan flop adds about 0.18 ns.
At placement a register-to-register path is held to 5.5 ns of logic and wire, so that the clock tree, scan and repair fit in the rest.

The SRAMs' clock-to-output is 5.2 to 5.3 ns.
Every SRAM output is therefore registered within about 150 um of its pins before any logic, and the rate buffer's bank read mux is a pipeline stage of its own after the bank output registers.
Addresses, data and enables are launched from registers placed in front of the macro.
The SRAM inputs need about 1.0 ns of hold at the slow corner and 0.4 ns at the fast corner, more than a register's clock-to-output.
The SRAM clock pins are fed from an earlier point of the core tree than the registers, planned at 0.5 to 0.8 ns ahead, which also gives the read path the same margin, and delay cells close what remains.

================  ===========================  =======================================================
Interface         Budget                       Note
================  ===========================  =======================================================
receive inputs    1.0 ns min, 4.5 ns max       against ``rx_clk`` at its pin; hold binds, so the capture registers sit next to the pads on a short ``rx_clk`` tree
transmit outputs  6.5 ns before ``tx_clk``     setup against the next edge of the forwarded clock at its pin, 8.3 ns after launch; hold at the pin is met by delay on the data side
ring ports        16 ns in and out             on the 40 ns ring clock
``shift`` ports   10 ns in and out             on the 40 ns core clock
================  ===========================  =======================================================

Inputs are modeled at the board by an input transition and outputs by a 5 pF load.

The clock trees are held to these figures at the slow corner, without derate.
Skew is the spread of clock arrival over a clock's registers, and insertion the latest arrival at a register or SRAM clock pin.
The SRAM clock pins and the transmit divider are tapped early by plan, so they count toward insertion but not toward skew, and the clock report lists each with its offset from the registers.
The core skew is what remains of the core path after 5.5 ns of logic, a scan flop and the setup time.
The divided transmit clock runs through the core tree and its divider before its own tree, and its outputs are timed against the forwarded copy of the same clock, so only its skew is tight.

==============  ========  ===========
Clock           Skew      Insertion
==============  ========  ===========
``core_clk``    0.70 ns   4.00 ns
``rx_clk``      0.50 ns   2.00 ns
``ring_clk``    1.00 ns   4.00 ns
``tx_div_clk``  0.50 ns   6.00 ns
==============  ========  ===========

Core clock distribution
-----------------------

The core clock is distributed by a tree of fixed depth, built by the tree stage's own script from the placed registers.
Every core register sits the same number of buffer and gate stages below the ``core_clk`` pad, apart from the delay stages that balance the taps, so the spread left is that of wire and load, not of depth.
The rate-buffer column splits the registers into a ring of bands and strips around it and four channels inside it, so the trunk follows the registers' own distribution, as a tree of means, rather than a regular H-tree whose centre and branch points would fall on the banks.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Stage
     - Cell
     - Placement and load
   * - root
     - ``sg13g2_buf_16``
     - first row below the pad, at its centre; drives the top trunk node alone
   * - trunk
     - ``sg13g2_buf_16``
     - at the centre of up to four nodes of the level below; a node whose centre falls on a bank moves to the middle of the nearest bank channel
   * - tap
     - ``sg13g2_buf_8``
     - at the centre of up to seven heads within 400 um, all in one bank channel or all on one side of the bank column
   * - head
     - clock gate, or ``sg13g2_buf_1`` over free registers
     - at the centre of up to seven leaves within 200 um
   * - head buffer
     - ``sg13g2_buf_8``
     - beside its head
   * - leaf
     - ``sg13g2_buf_4``
     - at the centre of up to eight register clock pins within 100 um

Each group is made by halving the group above along its longer side until it meets its count and span, so that the groups of one stage carry like loads.
Heads in a bank channel, west of the column and east of it share no tap, so that no tap net crosses the banks, where only Metal5 is open between the grid's straps.
A tap, head or leaf whose centre falls on a macro or within its 20 um halo is placed at its member nearest that centre instead, because legalizing would move it off the macro, away from its loads.
A clock gate sits at the head of its own local tree, so that a closed gate stops every buffer below it.
A gate is cloned once for every group of up to seven of its leaves within 200 um, which is the least cloning that keeps the head's net as short as a free head's, and each clone drives only its head buffer.
Free registers, and the lockup latches clocked by the core clock, get a ``sg13g2_buf_1`` in the gate's place, whose delay into a head buffer is within 0.05 ns of the gate's.
No stage drives more than eight loads, the kit's fanout limit.
A clock cell placed in a bank channel joins the channel's fence, so that legalizing keeps it beside its loads.

Trunk and tap nets carry a non-default rule of twice the width and spacing (0.40 um wide, 0.42 um apart), because they run up to a millimetre and cross the bank column on Metal5 between the grid's straps.
Head, leaf and register nets stay within 200 um and take the default rule.
Every ECO pass routes the trunk and tap nets again, because their wires, read back from a database that an earlier pass wrote, no longer reached their pins.

The trunk's branches differ in length and in the layers that the router gives them, so the taps are balanced by delay where each wire's own layers are known.
After the tree is built, a trial global route gives every net the resistance of its layers, and each tap whose registers arrive on average more than 0.1 ns before the latest tap's gets one ``sg13g2_buf_2`` in front of it for each whole 0.15 ns that it is early.
A placement estimate cannot serve, since it gives every clock wire the same resistance, and on it the balanced taps came 0.8 ns apart at the global route.
Clock nets route on Metal3 to Metal5, because Metal2's resistance, 2.5 ohm/um in the platform's estimate, is four times that of Metal4 and Metal5.
The registers are then expected within about 0.1 ns of their tap's mean, and the taps within 0.15 ns of one another, for a skew of about 0.4 ns and an insertion under 3.5 ns.
The tree stage writes every tap with its place and estimated arrival to its log, and the balance its figures.

The SRAM clocks, the transmit divider and the clock muxes' test inputs are fed from the trunk, each through a buffer of its own beside its pin.
An SRAM clock is taken from the point of its nearest free register's branch that leads that register by 0.65 ns, moved one stage up while its lead is under 0.5 ns and one stage down, within the trunk, while it is over 0.8 ns.
The receive FIFO's write port and the output FIFO's read port are fed in the same way within the receive and transmit trees.
The divider and each test input are taken from the point that leads their nearest register by 0.9 ns, so that in ``shift``, where every register is a port register, the transmit, receive and ring trees end near the core registers' mean.
The balance later adds delay stages below the divider's feed point but not in front of the divider, so after the balance the divider gets ``sg13g2_buf_2`` stages of its own, one for each whole 0.15 ns by which its clock arrives more than 0.9 ns before the latest tap's mean.
The receive, ring and transmit trees are built by the tree builder below their clock muxes, with the ring's clock gates listed as roots of their own.
The tree builder shares sinks out among its leaves by count and can leave a register several hundred microns from its leaf.
A register more than 150 um from its leaf is therefore moved to the nearest leaf of the same tree and level with fewer than eight loads.
One still more than 300 um away gets a ``sg13g2_buf_8`` halfway along the wire, driven from the net above its leaf so that the register keeps its depth, and a leaf left without loads is removed.

Output pads
-----------

Every output, the 19 transmit pins and ``ring_dout``, leaves through an ``sg13g2_IOPadOut16mA`` pad into the board's 5 pF load.
The pad's Liberty limit is 2.10 pF at the slow corner and 4.21 pF at the typical corner, so the board load exceeds it there, and the sign-off configuration carries the output pads as a written exception.
Its delay tables reach 15 pF, so the delay and transition at 5 pF are interpolated, never extrapolated.
The transmit data and its forwarded clock ``tx_clk`` leave through pads of the same type, so the pad delay cancels at the serializer except for two terms.
A falling data pad is faster than the rising clock pad, by 0.1 to 1.3 ns depending on the edge at the pad's input, and a data pad fed with a slow edge is slower, by up to 1.3 ns.
The first term reduces the hold margin at the fast corner, and the second is absorbed by the setup margin.
The ``sg13g2_IOPadOut30mA`` pad is no better choice: its limit (2.63 pF slow, 4.53 pF typical) is still below 5 pF, its delay at 5 pF is 0.1 ns longer, and only its transition is shorter (1.55 ns against 2.08 ns rising at the slow corner).
Four IOVDD and four IOVSS pads feed the pad drivers, one pair for every five outputs.
The two pairs on the east edge serve 19 outputs, and the pad ring's supply buses, which run through every pad, filler and corner cell, join them to the two pairs on the west edge.
Simultaneous switching on these supplies has not been simulated.

The figures below hold for an input edge of 0.02 to 2.5 ns at the pad.
The slacks of the routed chip at each corner are generated into ``runs/pad_drive.txt`` from the sign-off run's timing.

===============  ===========  ===============  ===============  ===========  ===========
Corner           Limit (pF)   Rise delay (ns)  Fall delay (ns)  Rise (ns)    Fall (ns)
===============  ===========  ===============  ===============  ===========  ===========
slow, 1.08 V     2.10         3.38 to 4.63     3.25 to 3.40     2.08         2.02
typical, 1.20 V  4.21         2.01 to 3.19     1.74 to 1.90     1.37         1.30
fast, 1.32 V     6.50         1.42 to 2.33     1.12 to 1.25     0.98         0.94
===============  ===========  ===============  ===============  ===========  ===========

Size
----

``NUM_LANES`` is 12.
At 16 lanes the first placement held about 36,000 standard cells against the planned 31,000, and each lane costs about 370 cells, so the smallest legal lane count comes nearest the plan.
The design is still above the plan, mostly by repair buffers and tie cells.
Release 2.0's packet path adds about 2,420 cells to the packet builder and 420 to the truncation scan, which the plan did not foresee, so the placed core fills 56% of the fixed outline rather than 53%.

=====================  =======  ============  ================================================================================
Unit                   Plan     Synthesized   Note
=====================  =======  ============  ================================================================================
``packet_builder``     4,500    8,547         tag-tree coder with its step generator, bit packer, header buffer, two word queues
``hull_tracker``       4,000    5,436         608 flops of slopes and pass counts beside the bank
``threshold_lanes``    4,800    4,241         12 lanes, 16 were planned
``rate_controller``    2,500    3,163
``record_parser``      1,800    2,296
``rate_buffer``        2,500    2,092
``control_ring``       3,500    1,603
``truncation_scan``    1,000    1,961
``rx_link``            600      1,182
``slope_unit``         2,500    792           two log units, one record every two cycles
``tx_link``            600      433
``clock_reset``        150      44
core                   30,000   31,834        38,666 standard cells on run 63's final layout without tree, hold and diode cells
=====================  =======  ============  ================================================================================

Synthesized counts include the buffers that synthesis adds, which the floorplan removes.

Floorplan
---------

The outline is fixed at RTL freeze.
The die is 2,352 um wide and 2,672 um tall, 6,284,544 um2, and the core 1,632.00 by 1,946.70 um, 3,177,014 um2.
The core is sized so that the placed standard cells with scan (636,755 um2) and the macros (1,051,674 um2) fill 53.1% of it.
Around the core lie 40 um for the core supply ring and a ring 320 um deep that holds the pad cells, their bond pads and the seal-ring margin.
At the floorplan, before placement repair, the cells and macros fill 51.4% of the core.
The clock trees, hold buffers and antenna diodes added after placement come on top of the 53%.

=====  ==================================================================================
Edge   Pads, in order (west and east from south to north, north and south from west to east)
=====  ==================================================================================
west   IOVSS, ``rx_data[0]`` to ``rx_data[7]``, IOVDD, ``rx_clk``, ``rx_valid``, ``rx_start``, ``rx_rst_n``, IOVSS, ``rx_data[8]`` to ``rx_data[15]``, IOVDD
east   IOVSS, ``tx_data[0]`` to ``tx_data[7]``, IOVDD, ``tx_clk``, ``tx_valid``, ``tx_start``, IOVSS, ``tx_data[8]`` to ``tx_data[15]``, IOVDD
north  VDD, VSS, ``core_rst_n``, ``test_mode``, VDD, VSS, ``core_clk``, ``scan_en``, VDD, VSS
south  VDD, VSS, ``ring_clk``, ``ring_rst_n``, VDD, VSS, ``ring_sel``, ``ring_din``, ``ring_dout``, VDD, VSS
=====  ==================================================================================

The west order is the coder's and the east order the serializer's.

The rate buffer is a column of eight banks east of the core's centre, in four pairs.
In each pair the lower bank is mirrored, so that both banks' pins face a 60 um channel between them, which holds their input and output registers.
The halo is 5 um on the pin edges that face a channel and 20 um elsewhere.
Each channel is a fence for the cells wired straight to its two banks, because shared logic left in the channels wired across the banks, where only Metal5 is open.
The two hull banks lie in the north band with their pins facing south, above the hull tracker, the lanes, the rate controller and the truncation scan.
The receive FIFO lies at the foot of the west strip, because halfway up it spanned the strip and blocked its north-south wiring.
The tag-tree memory and the output FIFO lie in the south band with their pins facing north.
The strip between them and the lowest bank is a fence for the cells wired straight to those two memories, because logic that also drives the lowest channel settled there and its nets crossed the lowest bank.
Macros are placed R0 or MX, on the manufacturing grid.

Signals route on Metal2 to Metal5, and Metal1 carries only the cells' pins and the vias down to them.
Over the SRAMs only Metal5 is open, and it carries the horizontal buses that cross the column between the SRAMs' supply straps.

Power grid
----------

Core power enters only through the three VDD and three VSS pads on each of the north and south edges.
The grid is sized for 42 mA per rail, 1.25 times the planned peak of about 40 mW at the typical corner, and a static drop of 19.2 mV (1.6% of 1.2 V) at that current, 25% inside the 2% limit.

=====================  ===========================================================================================
Layer                  Use
=====================  ===========================================================================================
TopMetal1, TopMetal2   core ring, 10 um wide with 3 um spacing, 4 um from the core, joined to the pads
TopMetal1              straps north to south, 3 um wide, 150 um pitch per net, VSS halfway between VDD
TopMetal2              straps east to west, 3 um wide, 150 um pitch per net
Metal5                 straps over the SRAMs only, 2 um wide at 40 um pitch, on each macro's periphery and array bands
Metal1                 cell rails, joined to TopMetal1 by stacked vias
=====================  ===========================================================================================

A TopMetal1 strap spans the core height with 13.4 ohm and carries 3.94 mA, fed from both ends, so its mid-die drop is I x R / 8, or 6.6 mV.
The ring adds about 1.3 mV, the pad straps up to 0.7 mV, the Metal1 rails 0.05 mV and the SRAM straps about 1 mV, about 10 mV in all.
At 42 mA a TopMetal1 strap carries 6% of its DC current limit and the ring at most 9%.
The SRAM straps come nearest their limit, and must be widened if an SRAM draws more than about 2 mA through one strap.
Each supply pad's own strap is drawn by the grid script, because the pads' supply buses lie inside the core edge where the grid generator does not reach them.
These figures are estimates from the plan's power.
On the routed chip the workload draws 55.2 mW at the typical corner, and at 1.25 times that the drop is 0.79% on VDD and 1.04% on VSS, the densest supply metal (the VSS Metal1 rails) carries 47.6% of its DC limit, and each supply pad 5.5 to 10.9 mA.

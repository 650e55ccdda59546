Clock tree
==========

Run 9 tried a clock tree stage on the placed database of run 8 in one session and did not finish.
Run 10 split it into two sessions and ran to the end.

Run 9: a second corner beside the first
----------------------------------------

Every way of loading the fast corner beside the slow one stopped the run:

* fast Liberty read after the slow scenes exist:

  .. code-block:: text

     STA-0103 -scene keyword required with multi-scene analysis

* fast Liberty read before the tree is built, with the tree's cells taken from the slow library: ``clock_tree_synthesis`` aborted with signal 6 after building the ``tx_clk_c2p_regs`` tree
* the same without naming a library:

  .. code-block:: text

     CTS-0118 No phyiscal master cell found for dummy cell sg13g2_inv_4

The stage is therefore split in two: ``flow/cts.tcl`` builds the trees with the slow corner alone and writes ``build/cts/tree.odb``, and ``flow/cts_repair.tcl`` reads both corners' Liberty before any scene is defined, reads the constraints again on the built tree and repairs.

What the tree session does
--------------------------

* Placement had left one buffer on the core clock net, and the tree builder skips a net that is already buffered (``CTS-0105``), so that buffer must be removed first.
* With the slow corner alone, trees were built for ``core_clk`` (1,820 register sinks, six levels), the receive clock (153), the ring clock (48) and the divided transmit clock (83), with at most eight sinks a leaf.
  The builder put the 93 clock gates and 3 clock muxes on a tree of their own.
* The 15 SRAM clock pins were taken off the tree before it was built and hung on earlier nets of their nearest register's branch afterwards.
  The register leaf buffers arrived 2.87 to 3.28 ns after the core clock pad at the slow corner.
* ``set_mode`` left the timer's command mode where the last ``read_sdc`` put it, so propagated clocks never reached ``func`` until each mode was selected through one of its scenes.

Run 10
------

``make cts`` takes 2 minutes 22 seconds at eight threads, 45 seconds for the tree and the rest for the repairs.
The tree adds 2,062 cells and the SRAM feeds 15; repair adds 2,025, of which 1,856 are hold buffers.

.. code-block:: text

   func_slow setup wns -0.266 tns -0.843 hold wns 0.064 tns 0.000
   func_fast setup wns 2.306 tns 0.000 hold wns -2.350 tns -38.345
   shift_slow setup wns 3.177 tns 0.000 hold wns 0.063 tns 0.000
   shift_fast setup wns 6.744 tns 0.000 hold wns 0.039 tns 0.000

* Setup at the slow corner misses by 0.27 ns at five endpoints in the rate controller (``overflow_limit``, ``underflow_limit``, ``margin``), registers refreshed on each threshold load.
* The fast hold figure of ``func`` is not real: with both corners loaded, the divided transmit clock takes the slow corner's delay up to its divider, as the tool notes warn.
  A session with the fast corner alone reads a worst hold of -0.01 ns, on the transmit link's ``fifo_rd_en``, and +0.06 ns at the transmit outputs.
  The repair session therefore leaves the transmit outputs out of its hold repair, and they are judged with one corner loaded.
* The worst SRAM input hold is +0.06 ns at the slow corner and +0.04 ns at the fast corner.
* The SRAM clocks lead their nearest registers by 0.51 to 0.65 ns, except rate-buffer banks 2 to 5 at 0.17 to 0.39 ns, where the wire from the tap to the macro eats the lead.
* Seven inputs of rate-buffer banks 2 and 4 keep a slew of 0.72 ns against the 0.60 ns limit.
* Skew and latency per clock are not yet read as the registers see them: the reports count the trees behind the clock gates, and the transmit clock's figures mix the corners.

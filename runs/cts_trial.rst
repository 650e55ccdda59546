Clock tree trial
================

A first clock tree stage was tried on the placed database of run 8 and did not finish, so no stage script is kept yet.
These are the findings for the next attempt.

What failed
-----------

Every way of loading the fast corner beside the slow one stopped the run:

* fast Liberty read after the slow scenes exist:

  .. code-block:: text

     STA-0103 -scene keyword required with multi-scene analysis

* fast Liberty read before the tree is built, with the tree's cells taken from the slow library: ``clock_tree_synthesis`` aborted with signal 6 after building the ``tx_clk_c2p_regs`` tree
* the same without naming a library:

  .. code-block:: text

     CTS-0118 No phyiscal master cell found for dummy cell sg13g2_inv_4

The next attempt splits the stage into two sessions: the tree built with the slow corner alone and written to a database, then both corners loaded before any scene is defined, for the repairs.

What worked
-----------

* Placement had left one buffer on the core clock net, and the tree builder skips a net that is already buffered (``CTS-0105``), so that buffer must be removed first.
* With the slow corner alone, trees were built for ``core_clk`` (1,820 register sinks, six levels), the receive clock (153), the ring clock (48) and the divided transmit clock (83), with at most eight sinks a leaf.
  The builder put the 93 clock gates and 3 clock muxes on a tree of their own.
* The 15 SRAM clock pins were taken off the tree before it was built and hung on earlier nets of their nearest register's branch afterwards.
  The register leaf buffers arrived 2.87 to 3.28 ns after the core clock pad at the slow corner.
  The lead that the SRAMs gained was not measured, because the run stopped before the reports.

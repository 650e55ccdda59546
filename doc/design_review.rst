Design review
=============

The plan was reviewed before any design work against the requirements alone, by working concrete cases through it.
A second set of cases, found later by reading the plan and the requirements, is listed after the first.
Each row gives the failing case, its severity, the fix or the reason for none, and the test or run that covers it.
Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A noise-like precinct of 64 code-blocks with four points each needs 320 hull entries, but the bank has 256, because every hull point was stored until streaming.
     - high
     - The window is applied when each code-block's hull completes and the survivors are written back compacted. Precincts hold at most 48 code-blocks and 256 stored entries, with one word reserved for each later code-block and a flagged limit.
     - ``cases`` with the limits case (a precinct that would store more than 256 entries), ``workload`` (noise-like precincts inside the limit), assertion on the bank's fill
   * - DR-2
     - A precinct whose last code-block has no point inside the window, or a precinct with no points, never produces a snapshot, so the next precinct waits forever.
     - high
     - An end-of-precinct marker always follows the last code-block. The snapshot and the 8-cycle rule count from the marker, and an empty precinct gives zero totals.
     - ``cases`` with the below-window and empty-precinct cases, assertion on the 8-cycle rule
   * - DR-3
     - With the rate buffer as two halves, an 8 KB precinct keeping 6.3 KB is still being sent when a short precinct that follows needs its half, and bytes are dropped for about 38 us at a legal rate.
     - high
     - The rate buffer is a 16 KB ring in arrival order, freed as the packet builder reads past it. Hull banks are released when the truncation scan has moved the summaries into the tag-tree memory, which holds a ring of 128 included code-blocks. The specification derives the lossless condition.
     - ``cases`` with a large precinct followed by six short ones inside the condition; ``overflow`` beyond it
   * - DR-4
     - A reset of one domain alone in mid-traffic leaves the other side of a crossing in a stale state: stale FIFO words read as records, words read twice, or a ring reset flipping the update toggle.
     - high
     - Both FIFO sides are held while either reset is asserted. The ring reset clears the core's toggle copy. The core's reset blocks ring writes to the core. Minimum reset lengths cover both sides' synchronizers.
     - ``reset_core``, ``reset_rx``, ``reset_ring``, ``reset_all``, ``sweep_core``, ``sweep_rx``, ``sweep_ring``
   * - DR-5
     - One dropped word makes the parser take a pass byte as a header and lose framing for good, because ``rx_start`` is not stored in the FIFO.
     - high
     - After a drop the receive side resumes at an ``rx_start`` word and passes its FIFO address to the parser through a held register and a toggle. The parser restarts at that word and flags the precinct.
     - ``overflow``
   * - DR-6
     - The bank channels of 60 um with a 20 um halo on each side leave 20 um, while the bank registers need 129% of those rows.
     - high
     - A 5 um halo on the pin edges that face a channel, 20 um elsewhere.
     - floorplan check in CI, placed picture
   * - DR-7
     - SRAM inputs need up to 1.05 ns of hold at the slow corner, more than a register's clock-to-output, so about 830 inputs fail hold.
     - high
     - SRAM clock pins are fed ahead of the registers, delay cells close what remains and are counted in the size.
     - clock tree run 10: worst SRAM input hold +0.06 ns at the slow corner and +0.04 ns at the fast corner before routing, with four bank clocks leading by less than planned; not judged on a routed layout yet
   * - DR-8
     - A 6.3 KB packet written at two bytes per cycle fills the 512-byte output FIFO, which drains one byte per core cycle.
     - medium
     - The packet builder writes two bytes per cycle while the FIFO has room and stalls on an almost-full flag. The controller models 135 MB/s.
     - assertion that the FIFO never overflows, ``workload`` output rate
   * - DR-9
     - The receive FIFO, 419.95 um wide, does not fit the west strip of 407.8 um with its halos.
     - medium
     - The rate-buffer column moves about 75 um east, giving a west strip of about 480 um. The FIFO then sits at the foot of that strip, because halfway up it blocked the strip's north-south wiring.
     - floorplan script, floorplan check and picture
   * - DR-10
     - Metal5 straps in standard-cell areas meet only the Metal1 rail beneath them and take Metal5 tracks that the buses need.
     - medium
     - Metal1 rails join TopMetal1 by stacked vias, and Metal5 straps are used only over the SRAMs.
     - grid script and floorplan check; the IR run is not made yet
   * - DR-11
     - The compaction pass cannot send a point in every cycle while the stack operations share the bank.
     - low
     - The lanes accept a point in every cycle and the compaction pass sends one in every free cycle.
     - assertion in the lanes
   * - DR-12
     - The per-edge pad counts sum to 60, not 68.
     - low
     - With supply pads: 24 west, 23 east, 10 north, 11 south.
     - pad script, pin-order table in the interface description

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A lost or absent last-code-block flag merges two precincts into one packet, and every later packet is taken for the wrong precinct.
     - high
     - Every record header carries the precinct number modulo 4. A change of number closes the open precinct, which is flagged closed by number. Each frame carries its precinct number. A code-block with no passes is sent as an empty record.
     - ``cases`` with the closed-by-number and empty-code-block cases, ``overflow``
   * - SR-2
     - After an overflow, the write pointer can reach the core a cycle before the toggle, so the parser reads the new header as pass data.
     - high
     - The write pointer that includes the header word is published two ``rx_clk`` cycles after the toggle and the held address, and the paths are bounded by ``set_max_delay``.
     - ``overflow``; the crossing constraints bound both paths to one core period, well inside the 20 ns lead. RTL simulation gives both synchronizers the same latency, so only the constraint covers the skew
   * - SR-3
     - A reset from another domain, applied asynchronously, clears a running domain's flops at slightly different times, so a live flop captures a false update or a wrong FIFO state.
     - high
     - Resets from other domains act as synchronous clears, synchronized on assertion and release, and the consumer is held off while the clear is active.
     - ``sweep_core``, ``sweep_rx``, ``sweep_ring`` (each reset started in every phase of a transfer between clocks), ``reset_all``. RTL simulation clears flops at once, so the sweeps show the protocol, not the skew
   * - SR-4
     - After a core-only reset, the configuration depends on whether the number of past updates was odd or even.
     - medium
     - The core's reset, brought into the ring clock, clears the ring-side toggle. After a core reset the core runs on reset values until the next ``UPDATE``.
     - ``reset_core`` (after one and after two updates)

Layout cases
------------

These were found in the clock-tree and routing runs and changed the floorplan, the clock structure or the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LR-1
     - In ``shift`` the clock muxes' test inputs hung on a leaf of the core tree, so every other domain's registers were clocked a whole tree after the core clock pad, and the receive inputs missed hold by 0.88 ns.
     - high
     - The muxes' test inputs come off the tree before it is built and are fed from its root buffer.
     - runs 12 and 13 (``runs/cts.rst``), sign-off timing in ``shift``
   * - LR-2
     - One clock gate drove the controller's settings and the lanes' step multiples, 1,400 um apart, so the threshold-load paths started 1.6 ns late.
     - medium
     - The step multiples have a clock gate of their own.
     - run 12 (``runs/cts.rst``)
   * - LR-3
     - The bank-address logic of the lowest pair settled in the strip between the south band and bank 0, and the channel mouths were full, so about 75 nets crossed banks where no vertical layer is open and the detailed router was left with 750 shorts.
     - high
     - The strip under the column is a fence for the south band's memory interfaces, and the horizontal layers keep most of their tracks in global routing.
     - runs 18 to 20 (``runs/routing.rst``)
   * - LR-4
     - The lanes' total clock gates took their enables straight from the hull tracker's broadcast, a compare and two gates after 1,000 um of wire, while the gates sat 2 ns early on the tree, so setup failed by 1.50 ns at 110 endpoints (sign-off run 21).
     - high
     - The lanes register the broadcast and drive every gate enable, compare and snapshot from the local copy. The threshold latency grows from 7 to 8 cycles, the limit, and its assertion still holds.
     - bench with the latency assertion, run 22 (``runs/closure.rst``)
   * - LR-5
     - The flow's slack after global routing read -0.69 ns where sign-off read -1.50 ns, because sign-off scales the extracted capacitance by 1.12 at the slow corner and 0.88 at the fast one, and the flow's wire model had no such scale.
     - medium
     - Every stage sets the platform's wire model for each scene with sign-off's scale, and the ECO extracts the routed layout as sign-off does and scales it the same way. Its slack on run 21's layout equals sign-off's to the picosecond.
     - run 22 (``runs/closure.rst``)
   * - LR-6
     - A clock gate served registers that placement had spread up to 1,200 um apart, so the gated branches ran up to 2 ns behind the free registers (core skew 2.07 ns, insertion 4.76 ns).
     - high
     - Each gate is cloned for every group of its registers within 250 um and the clone placed among them before the tree is built, and the tree avoids the macros.
     - ``make clock-report``, run 22 (``runs/closure.rst``)
   * - LR-7
     - With both corners loaded, the divided transmit clock takes the other corner's latency, and the core-to-transmit paths were left out of hold repair at the fast corner, so hold failed by 0.79 ns at the slow corner in sign-off. The divider was also a sink at the end of the core tree, 2.2 ns behind the core registers.
     - high
     - The divider is clocked from the core tree's root, and the ECO repairs in two passes of one corner each, so that these paths are judged as sign-off judges them.
     - run 22 (``runs/closure.rst``)
   * - LR-8
     - Hold buffers for the rate-buffer banks' inputs were placed at the banks' pins, just outside the channel fences, and legalized out of the column, so that a delay cell drove 330 um (slew 2.37 ns at a bank's ``A_WEN``).
     - high
     - A repair buffer that lands on a channel's edge beside the banks' pins joins the channel's fence, and the ECO repairs slew and capacitance on extracted parasitics.
     - run 22 (``runs/closure.rst``)
   * - LR-9
     - Placement's fanout repair strung the core reset through 6 ns of ``sg13g2_buf_1``, and recovery failed by 0.10 ns.
     - medium
     - Each reset net with 64 or more register pins gets a buffer tree by location before repair.
     - run 22 (``runs/closure.rst``)
   * - LR-10
     - The grid script's TopVia2 cuts from a south VSS pad to its ring landed on the cuts that the grid generator had placed for a core strap, and broke the cut width and spacing rules.
     - medium
     - No pad cut is placed within a cut space of an existing TopVia2 via.
     - sign-off DRC
   * - LR-11
     - The metal fill was tuned on the placed layout, and the routed chip's global Metal2 density was 30.2%, under the kit's minimum of 35%.
     - medium
     - Metal fill has a medium square size between the large and small ones, and Metal2 is also filled inside the pad ring around the pad cells' own shapes.
     - sign-off DRC
   * - LR-12
     - The requirement counts the threshold latency from the precinct's last hull point reaching the lanes, and the design counts it from the end-of-precinct marker, which follows the last point by at least four cycles, so from the last point the new thresholds are valid after at least 12 cycles.
     - high
     - None in Release 1.1. The marker exists because a precinct can end without a point inside the window (DR-2), and the controller needs the whole precinct's totals. Release 1.2 sends the marker a cycle after the last survivor and starts the controller in the snapshot cycle, as a functional ECO (TR rows).
     - Release 1.1: latency assertion (counted from the marker). Release 1.2: TR-1 to TR-3
   * - LR-13
     - The ECO repaired on a placement estimate and then routed every net again, and the new routes undid part of the repair: setup read -0.25 ns before the ECO, -0.43 ns after its slow pass and -0.63 ns at sign-off (run 23). Extraction in the ECO's own session had reordered the routed wires, which the detailed router then misread (DRT-1010, about 540,000 shorts), so the wires could not be kept.
     - high
     - Each database is extracted and judged in a session of its own. The ECO reads that extraction, repairs on it, keeps every routed wire and routes only the nets that it changes.
     - run 24 (``runs/closure.rst``)
   * - LR-14
     - The clock gates' test enables, those of the 281 clones too, hung on the chain of ``sg13g2_buf_1`` that placement's repair had strung along ``test_mode``, and repair leaves a net that both modes hold constant, so the enables saw 6.06 ns of slew against 2.51 ns.
     - medium
     - The ECO gives every clock gate's test enable a buffer tree by location from ``test_mode``'s core-side net and removes the chain buffers left without loads. The diodes that the route stage put on the chain for the test enables stay where the chain keeps other loads, and those nets still reached 2.90 ns at the slow corner in run 24; from run 25 the ECO's sizing pass steps up the chain's driver instead.
     - run 24, sign-off electrical limits
   * - LR-15
     - The tree builder gave one gate clone's subtree a root buffer with 16 loads, against the kit's fanout limit of 8.
     - low
     - A clock buffer over the limit is cloned on the same input net for each further group of eight loads by location.
     - run 24, sign-off electrical limits
   * - LR-16
     - In ``shift`` the test-mode reset bypass makes every register a port register of the core clock, and the transmit divider, fed from the tree's root by plan, sat 1.74 ns ahead of their mean against a spread of 1.2 ns.
     - medium
     - The ECO feeds the divider from the nearest core tree net about 0.9 ns ahead of the registers' mean. The transmit tree then runs that much later in ``func`` too, where transmit-to-core setup had 3.6 ns to spare and the fast pass repairs core-to-transmit hold.
     - run 24, sign-off clocks in ``shift``
   * - LR-17
     - ``set_load`` counts for the timing scene that is current when the constraints are read, and every stage defines its scenes afterwards, so the flow timed the output pads with no board load: the ECO judged the ``tx_valid`` output hold 0.13 ns better than sign-off, which read -0.017 ns at the fast corner (run 24).
     - medium
     - Each stage applies the board load of each mode's constraints to every scene it defines, from the constraint files themselves. The flow's output hold now equals sign-off's on the same database.
     - run 25 (``runs/closure.rst``)
   * - LR-18
     - The ECO's fast pass repairs hold with the fast corner alone loaded, and its hold buffers took the slow corner from -0.008 ns to -0.238 ns at 10 endpoints (run 24). Its slow pass also puts ``sg13g2_buf_1`` fanout buffers on new nets that have no parasitics yet, and such a buffer drove 0.13 pF at 0.74 ns (run 25).
     - high
     - Two more passes: a sizing pass at the slow corner, which adds no net (setup -0.241 to +0.052 ns in a trial on run 24's routed layout, -0.742 to -0.253 ns in run 25), and a hold pass at the fast corner that puts one delay cell in front of an endpoint only where the slow corner's setup at that endpoint keeps 0.05 ns after 2.5 times the delay added. The slow pass now judges the nets that it adds on placement estimates, with the extraction kept for every other net (after that pass on run 29's routed layout, setup -0.882 to -0.515 ns and TNS -82.0 to -3.6 ns).
     - run 25, and the ECO on run 29's routed layout (``runs/closure.rst``)
   * - LR-19
     - Some pins over their slew or capacitance limit have a driver with no stronger size: the kit has ``o21ai`` in one drive strength only (bank-address inputs at 3.42 ns against 2.51 ns), and an SRAM's outputs are fixed.
     - medium
     - The sizing pass steps each such driver up one size a round, and gives a driver with no stronger size one ``sg13g2_buf_4`` beside its output, chosen by rule rather than sized on a net without parasitics.
     - run 25, sign-off electrical limits
   * - LR-20
     - The core clock pad drove both roots of the core tree over about 1.1 mm of wire, and its ``p2c`` pin reached 1.21 to 1.22 ns of slew at the slow corner against the pad's limit of 1.20 ns (run 24).
     - medium
     - A ``sg13g2_buf_16`` in the first free row below the pad drives the roots. Every core clock sink moves by the same buffer delay.
     - run 25, sign-off electrical limits
   * - LR-21
     - After the sizing pass, setup still missed by 0.253 ns at one endpoint, ``rsp_data[19]``, whose path crosses the bank column through an ``o21ai_1`` and two ``nand2_2`` that drive 0.12 to 0.13 pF each (1.09, 0.96 and 0.88 ns at the slow corner); the kit has neither cell in a stronger size (run 25).
     - high
     - A last sizing pass gives each driver with no stronger size that takes over 0.6 ns on a path within 0.05 ns of setup one ``sg13g2_buf_4`` beside its output. Setup is met at sign-off, +0.058 ns.
     - run 26, sign-off slack
   * - LR-22
     - The detailed route of run 25's placement ran two data inputs of rate-buffer bank 2 (``net6663``, ``net6667``) 133 to 368 um along Metal1, 0.18 um from a supply rail, where the kit's rule M1.e asks 0.22 um beside a line wider than 0.15 um; the router's own check does not hold that rule, and sign-off's DRC found 7 markers.
     - medium
     - The route stage and the ECO's router take signals on Metal2 to Metal5, and Metal1 only where the router reaches a cell's pin. Routed so on run 26's global route, Metal1 carries no signal wire (35,521 um before, in runs of up to 800 um) and the router ends with no violation.
     - sign-off DRC, run 27
   * - LR-23
     - The tree builder hung 45 registers straight on branch nets among the buffers of the level below, one or more levels early and on long wires. Five of them had clock-pin slews of 193 to 949 ps at the typical corner against 150, the worst on a level-6 net with 0.57 pF of wire that crossed three bank pairs (run 26).
     - medium
     - The tree stage moves each such register to the nearest leaf net of its own tree that has room under the fanout limit of 8.
     - sign-off clocks, run 27
   * - LR-24
     - The tree builder puts the clock gates on a tree of their own, shallower than the registers' tree, and builds a subtree below each gate. Registers behind a gate with no subtree ran up to 0.45 ns ahead of the median core register, and those behind a gate with 69 registers and a subtree four levels deep up to 0.7 ns behind it, so the placement-estimated spread at the tree stage was 1.21 ns.
     - medium
     - Clock gate clones take at most 16 registers each, and each gate moves to the core tree net within 100 um (or 300 um) whose arrival best offsets its registers' mean from the median core register. The estimated spread fell to 0.64 ns. The moves left 22 leaf buffers of the gates' tree without a load (run 28), so buffers left so are removed.
     - ``clock-report``, runs 28 and 29; the moves are gone with the designed distribution (CR section below)
   * - LR-25
     - The tree builder drives some leaf buffers in the bank channels from a branch net in another channel or band, and a routed net then runs around the bank column: one level-6 net carried 0.57 pF of wire to leaves in three channels, whose registers arrived up to 0.9 ns after the median core register at the slow corner (run 26) and set the core clock's insertion.
     - medium
     - A leaf buffer whose parent lies over 400 um away, counted around the column's ends where banks lie between, moves to the nearest branch net of its tree that arrives within 0.1 ns of its parent, is at most half as far and has room for one more load (40 leaves).
     - ``clock-report``, run 29; the moves are gone with the designed distribution (CR section below)

Core clock distribution
-----------------------

The designed core clock distribution of the specification's clock section changed the architecture, so it was reviewed in the same way, against the requirements and the specification alone.
The CR rows are that review's cases, and the LR rows after them are cases that its runs found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - Each rate-buffer channel is a fence for the cells wired to its two banks, and the plan puts a trunk node, leaves, heads and the SRAM clock feeds inside it; a channel is closed by banks on both sides, so a clock cell outside the fence's group would be legalized past the column's edge, far from its loads.
     - high
     - Every cell that lies in a channel's box or within 10 um of it joins the channel's fence before each legalization, clock cells too (the fence step of the tree, repair and global-route stages; the route stage lifts the fences once every cell is placed). The specification now says so.
     - sign-off placement, run 35
   * - CR-2
     - A clock gate at the head of its tree is clocked three stages (gate, head buffer, leaf) ahead of its registers, so an enable path has about 0.5 ns less than a register path, which placement, timed on ideal clocks, does not see.
     - medium
     - No change to the plan. The repair after the tree and every later stage time the enables on the built tree; the placed design met setup with ideal clocks and the tree's repair closed the enables (setup -0.03 ns after it in run 32).
     - sign-off slack, run 35
   * - CR-3
     - In ``shift`` every register is a port register, and one fixed 0.9 ns lead for the transmit divider and the clock muxes' test inputs need not centre the receive, ring and transmit trees on the core's mean, whose own depths differ.
     - medium
     - Left as planned and judged by sign-off's port-register spread in ``shift``.
     - sign-off clocks, run 35
   * - CR-4
     - The SRAM, divider and test-input feeds are hung on trunk and tap nets by lead alone, so two feeds that share a nearest register can take the same net and give it nine loads.
     - medium
     - The tree stage counts each feed's load before it chooses the next, and no clock net left it over eight loads. The nine loads that the ECO found on one tap and two trunk nets in runs 32 and 33 were six to eight real loads and antenna diodes, which sign-off counts as capacitance and not as fanout (LR-30).
     - sign-off electrical limits, run 35
   * - CR-5
     - The SRAM feed points are chosen before the taps are balanced, so the delay stages added below a feed point lengthen its SRAM's lead beyond the 0.5 to 0.8 ns window.
     - low
     - No fix in this release. Moving the feeds after the balance loaded the trunk and moved the latest tap 0.4 to 0.6 ns later a round (run 31). The leads stand in the clock report.
     - ``clock-report``, run 35
   * - CR-6
     - The window for an SRAM lead is 0.3 ns wide and a trunk stage takes 0.3 to 0.35 ns, so a feed moved up from a lead of 0.47 ns lands above 0.8 ns and is moved back.
     - low
     - The moves stop after three rounds and the lead is reported as left.
     - ``clock-report``, run 35
   * - CR-7
     - The receive FIFO's write port and the output FIFO's read port are clocked by ``rx_clk`` and ``tx_div_clk``, and ordinary leaves there would leave their inputs about 0.65 ns short of the SRAM's hold.
     - low
     - Not a fault of the design: those two clock pins are fed early in their own trees by the same rule as the core's SRAM pins. The specification now names them.
     - ``clock-report``, run 35
   * - CR-8
     - Balance stages are whole numbers of about 0.1 to 0.15 ns, so a tap can stay up to one stage early after the last round.
     - low
     - Accepted: a stage is a fifth of the skew budget.
     - ``clock-report``, run 35
   * - LR-26
     - The clock muxes' test inputs were fed from the root below the pad, whose net then ran to all three muxes: 1.38 ns of wire delay at the fast corner, and hold -1.06 ns in ``shift`` at the receive capture registers, which repair could not mend (run 30, tree stage).
     - high
     - Each test input is fed like the transmit divider, from the point of its nearest register's branch that leads by 0.9 ns, through a buffer beside the mux. Hold was met at every corner after the tree's repair.
     - run 30, sign-off slack in run 35
   * - LR-27
     - Taps balanced by delay on the placement estimate came 0.95 ns apart at the global route, where a clock net's resistance follows its layers (2.5 ohm/um on Metal2, 0.6 on Metal4) and the placement estimate gives every clock wire 2.49 ohm/um (run 30).
     - high
     - Clock nets route on Metal3 to Metal5, and the taps are balanced on a trial global route in the tree's repair session. The register skew was 0.32 ns on the extraction of run 32's detailed route.
     - ``clock-report``, runs 32 and 33
   * - LR-28
     - Balance rounds inside the global-route stage, each an incremental route and a new estimate, stopped with EST-0104 (inconsistent parasitics state) after the second or third round, and a second full route in the session left nets without routes (EST-0026), so their estimate was unusable (run 31).
     - medium
     - One trial route and estimate in the tree's repair session, whose route is dropped; the global-route stage routes afresh in a session of its own.
     - run 32
   * - LR-29
     - A balance round in the ECO's first pass, judged on the input's extraction just after the fanout split had cloned one tap and two trunk buffers onto nets without parasitics, added 38 delay stages and took the core skew from 0.32 ns on the routed layout to 0.98 ns after the pass (run 32).
     - high
     - The ECO does not balance the taps. The fanout split stays as a guard; since the tree stage counts the feeds' loads (CR-4) it has nothing to clone.
     - ``clock-report``, run 35
   * - LR-30
     - The ECO's fanout split counted antenna diodes as loads, and cloned one tap and two trunk buffers that drove six to eight real loads. The clones moved the clocks of the bank channels below them, slow-corner hold read -0.48 ns at the rate-buffer pair registers after the first pass, 220 endpoints missed fast-corner hold by up to 0.44 ns, and the fast pass's detailed route stopped with DRT-0206 (run 33).
     - high
     - The split counts only loads that are not antenna diodes, so on this tree it has nothing to clone.
     - run 35, sign-off electrical limits and slack
   * - LR-31
     - Every ECO pass after the first stopped in its detailed route with DRT-0206, the pins of 63 trunk and tap nets unvisited: the double-width wires of those nets, read back from a database that an ECO pass had written, no longer reached their pins, and taking the rule off them did not help (run 34).
     - high
     - Every ECO pass destroys the trunk and tap nets' wires and routes them again on their rule. The second pass then routed clean, and the ECO ended at setup +0.090 ns and hold +0.034 ns.
     - run 35

Threshold-latency change
------------------------

Release 1.2 changes the hull tracker and the rate controller so that the thresholds are valid at most 8 cycles after a precinct's last hull point reaches the lanes (LR-12), as described in the specification's end-of-precinct and threshold-latency sections.
The change was reviewed before its RTL was used, against the requirements, the specification's hull, lane and rate-control sections and the patch alone.
The reviewer worked each case cycle by cycle in a unit bench of the tracker, the lanes, the controller and the truncation scan with the kit's cell models, and on Release 1.1 for comparison.
The TR rows are that review's faults, and the LR rows after them are cases that the ECO's runs found.
Release 1.2 was built as an ECO on Release 1.1's layout and never released, and Release 2.0 holds the change in its RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - TR-1
     - Precinct 0 is normal, the last code-block of precinct 1 keeps no point, and precincts 2 and 3 have no code-blocks, back to back. Precinct 2's marker goes out while the truncation scan still holds precinct 0, so the tracker holds precinct 2 for the scan and precinct 3's ``P_END`` waits at its input. The first text of the specification started precinct 3's count there, and it read 83 cycles (1,064 with the packet builder held), while the tracker's assertion, which waits for the hand-off, stayed silent.
     - medium
     - The specification's count for a precinct without code-blocks starts only once the precinct before has been handed over, which the tracker's assertion already does. A second marker in that wait would put a third choice into the scan's two-entry queue, and such a precinct has no hull point, so the RTL is unchanged.
     - specification; tracker assertion; own latency check (probe waits for the hand-off)
   * - TR-2
     - The Release 1.1 paragraph gave at least 12 cycles for every precinct, but a precinct whose last code-block writes a null entry counts 10 and one without code-blocks 8 or 9.
     - low
     - The specification gives each kind its figure.
     - own latency check on Release 1.1's RTL
   * - TR-3
     - A 31-entry stack whose last survivor is its 6th entry: the marker goes out a cycle after that survivor, the new thresholds (base 5,760 from 7,168) are loaded while the walk still reads the remaining entries, and most of them fall inside the new window. Without a guard they would be broadcast and stored as survivors of the old precinct.
     - high
     - The tracker reads every level after the code-block's last survivor as 0 (``block_done``). The levels never rise along a walk under fixed thresholds, so this changes nothing else. With the guard removed, the unit bench stores an extra survivor and the scan's assertion fires.
     - unit bench of the review; mutant of ``block_done`` caught by the bench
   * - LR-32
     - The ECO's cone stage compared registers by instance name. Release 1.1's synthesis names 24 registers of the packet reader only by their output net, and the new synthesis named two of them by instance, so the whole reader looked changed (96 inputs), and the tx data pads differed through the scan multiplexer ahead of them. Sign-off's equivalence pairs registers by instance name too, and the numbers that the two syntheses give those registers differ, so 67 registers' next states differed from the resynthesized netlist.
     - medium
     - A register is matched by its name or its output net's, and the comparison holds ``scan_en`` and ``test_mode`` low, as sign-off's functional mode does; the stage then finds the 36 inputs that the patch changes. The resynthesized netlist that equivalence reads gives each register Release 1.1's name for the same output net (``flow/eco_latency_names.py``).
     - runs 36 to 40 (``runs/eco_latency.rst``); sign-off ``equiv``
   * - LR-33
     - The cone stage took a net of the layout for a new one wherever their signatures, their values on 1,024 random words, agreed. Random words do not tell apart two functions that differ only on rare inputs, such as comparisons of 14-bit values that differ only where the values are equal, and sign-off's equivalence and RTL checks found the next states of the controller's ``first[0]`` to ``first[11]`` different.
     - high
     - Only the outputs of registers, macros and pads are taken from the layout, by name, or a copy of them behind buffers or delay cells, and a gate of the new logic is copied unless the layout has a gate of the same function on the same inputs. Copied whole, the ECO grew from 572 added cells to 1,741, and to 1,330 with the equal gates shared, and it copied the lanes' whole probe-level logic into the tracker's level register, at -2.85 ns of setup (run 42). A net that keeps its RTL name in both netlists, with the same values, is now taken at the end of its buffer tree nearest the new cells (56 nets, 903 cells added); the name names the same signal, and sign-off's equivalence, which passes on the cone stage's output, proves the result. Taken at its driver, the scan's ``done_ready`` carried the new cells' wire on its own path, at -0.88 ns (run 43).
     - runs 40 to 44; sign-off ``equiv`` and ``rtl``
   * - LR-34
     - The nets that the cone stage creates in its own session were skipped by the incremental global router, which reconnecting their pins does not wake, so 574 nets stayed without wires through the repair passes. Their extraction took them as ideal wires (setup +0.063 ns), and sign-off's parasitics check found 573 of them open.
     - high
     - The route stage makes each new net again after ``global_route -start_incremental``, which the router does see, and fails when any net with two pins or more is left without wires.
     - runs 39 to 41; sign-off ``parasitics``
   * - LR-35
     - With 1,741 new cells legalized into the free sites nearest their ideal places, the detailed router of the ECO's route stage still had 6,127 violations after its second iteration and 35 minutes (run 40), against 507 with 572 cells (run 39).
     - medium
     - The cone stage shares the layout's equal gates (1,330 new cells), and the place stage keeps a free site on each side of every new cell.
     - run 41
   * - LR-36
     - The two new registers' reset is the core reset behind the test bypass, which the cone stage built again from the reset synchronizer's own output, so that net gained loads in the tracker and was routed again; its new route left 27 shorts with the Metal4 straps beside the synchronizer after ten iterations and three antenna rounds (run 41).
     - high
     - A new net that also reaches an unchanged register input takes that input's net in the layout, and a register's output is taken from the end of its buffer tree, where a net has room for a load, before its own net.
     - runs 42 and 43

The cases that were worked and found clean, each with what covers it:

* a last code-block with a null entry: the marker goes out with the null write, 7 cycles (own latency check, 8 precincts);
* a precinct without code-blocks, alone, after a normal precinct, two in a row, and with the tracker waiting in BANK_WAIT: 7 cycles (own latency check, case ``no_code_blocks``);
* back-to-back precincts: the marker follows the last survivor by a cycle, 8 cycles, and the next window waits for the new thresholds (own latency check, workload);
* the truncation scan holding the precinct before: the marker still goes out and only the hand-off waits; at most two choices are queued, in precinct order, over 1,800 random precincts (unit bench; the scan's queue assertion in every bench run);
* a configuration update at the precinct's end: apply and pending still act on the base stage, now a cycle earlier, and both sides of that boundary follow the specification's rule (locked case ``configuration_update``);
* a core reset in mid-precinct after ``block_done`` and the marker: every new register clears, and the next precincts count 8 with their choices in order (unit bench; ``reset_core``);
* scan shift: the two new registers join a chain as scan flip-flops and the lanes' snapshot flag leaves its chain (scan-shift own check on the ECO's netlist);
* the ``P_END`` offered before, with and after the last survivor's decision, and after the walk: 8, 8 and 7 cycles, and no point ever reaches the lanes with the marker (unit bench; lanes' assertion);
* the tracker's new assertion fires at 11 cycles when the marker is moved back behind the hand-off, and the controller's 7-cycle assertion held in every run (unit bench, bench with the marker moved).

Packet path and receive faults
------------------------------

Release 2.0 mends four faults of Release 1.1 with the threshold-latency change, each found with legal input at the rated clocks.
The PR rows give them.
The packet path's rework (PR-1) changed the architecture between the truncation scan and the packet builder, so it was reviewed against the requirements and the specification alone, with the reviewer's own cases from the reference model played through the bench and a monitor bound into the core.
Its faults RV-1 and RV-2 lie in front of the reworked path, and RV-3, found with RV-2's case once RV-2 was mended, in the packet builder's header reads.
RV-4, in the truncation scan's read rate, and RV-5, in the receive link's resync handshake after a core reset, were found after Release 2.0 was laid out.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - Precincts of 48 one-pass code-blocks with 4 to 6 words a record, sent at the full rate with no idle word (259 to 389 core cycles a precinct), lost 4,213 to 4,569 of about 12,400 words over 40 precincts. The packet builder took 420 to 530 core cycles a precinct: the bit packer took one sub-field a cycle, the scan's writes of the next precinct's 96 summary words won over the builder's reads, and the body read all 96 words. One-record precincts with six idle words after each lost words after about 60 precincts, at about 370 core cycles a precinct.
     - high
     - The scan writes a header word and a body word for each included code-block only, into a ring of 128 pairs; the coder steps only over included leaves and over runs of leaves that still send inclusion bits, whose bits follow from the node values; the packer takes a whole step as one field; headers of up to 13 bytes are kept so that their frame needs no second pass; the builder codes the next precinct's header while a frame goes out; the body reader fetches a precinct ahead. One-record precincts now pass at 14.8 core cycles a precinct with six idle words, and the 48-block precincts pass once the hull tracker's cost is cut too (RV-1).
     - cases ``short_precincts`` and ``single_records``
   * - PR-2
     - The receive FIFO overflows during a long frame and the first word lost is a data word of the last record of precinct ``N``, or ``rx_rst_n`` is pulsed in the middle of that record. The next header opens precinct ``N+1`` with another ``P``, so ``CLOSE_P`` sent ``N``'s ``P_END`` before the flag was set, and ``N``'s frame went out without *receive drop*.
     - medium
     - The parser flags the precinct in progress when it reads a marked word, and the new precinct as before.
     - cases ``reset_record`` in ``reset_rx`` and ``overflow_records`` in ``overflow``
   * - PR-3
     - ``core_rst_n`` held for 700 us under full-rate traffic: about 70,000 words are dropped in one stretch, and ``DROPPED_WORDS`` read 65,535, because the receive side's stretch count, its held copy and the count sent to the ring were 16 bits.
     - medium
     - All three are 24 bits, as wide as ``DROPPED_WORDS``, which saturates at 0xFFFFFF.
     - ``reset_core``
   * - PR-4
     - The hand-off SPEF and Liberty of every corner came from one unscaled extraction without the via cut resistances, so the slow views carried 12% less wire capacitance than sign-off judges and the fast views 12% more.
     - medium
     - ``flow/views.tcl`` extracts as sign-off does at each corner, with the kit's rules, the cut resistances and the capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast one, and writes each timing model on that SPEF.
     - run 47's views (SPEF scaled 1.12, 1.0 and 0.88)
   * - RV-1
     - Case ``short_precincts`` at the full rate: the hull tracker spends 11 to 16 core cycles on each code-block, most of them in its window walk with the slope unit held, against about 6.75 for a record to arrive, so precinct 1 takes the tracker cycles 767 to 1,527 against about 420 of input, and the scan and the builder wait for it between precincts.
     - high
     - A one-entry hull is decided as soon as the lanes return its level, with ``R`` from the stack top, an empty code-block skips the walk, the walk starts without waiting when the thresholds are valid, and it ends on the decision of its last entry. A one-pass code-block takes 5 cycles (11 before) and an empty one 2 (4), and from one marker to the next takes 11 (14). The threshold latency stays at most 8.
     - case ``short_precincts``; own latency check
   * - RV-2
     - One-pass records of 4 words (zero-byte passes) at the full rate, 24 precincts of 48: the record parser takes a cycle for each word and one for each message, 6 core cycles a record against 5.4 for it to arrive, and 520 words are lost while the hull tracker is idle two thirds of the time.
     - medium
     - The parser sends a record's messages in the cycles in which it takes the first three header words of the next record, and takes the fourth once its acceptance checks have been registered after the last message. A record of ``n`` words takes ``n`` cycles, and one more when it sends ``PASS``, ``CB_END`` and ``P_END``. A header that closes a code-block opens its record with the last closing message, and a marked word waits for the messages of the record before it. Such records at the full rate then lost words only to the packet builder (RV-3).
     - case ``one_pass_records``
   * - RV-3
     - Case ``one_pass_records`` with the parser mended, 64 precincts of 48 one-pass code-blocks at the full rate: the builder codes each 47-byte header twice in about 267 core cycles, against 259 to 267 for the precinct to arrive. It allowed two header reads in flight, while a tag-memory grant takes four cycles to return its credit, so the port idled about 28 cycles a precinct with the coder waiting, and words were lost from precinct 39 on (1,613 words, 4.1%, in a probe of 200 precincts).
     - medium
     - Four header reads in flight. The two passes take about 209 cycles, and the hull tracker (about 245 busy cycles a precinct) and the tag memory's port (240, five accesses for each included code-block) set the pace, with 5 to 8% to spare. The probe's 200 precincts lose no word.
     - case ``one_pass_records``
   * - RV-4
     - Case ``large_then_small``: a precinct of 20 code-blocks whose 240 one-byte passes all survive, then ten precincts of 16 one-pass code-blocks, at the full rate with no idle word. The scan issued a read only with none in flight, one entry every two cycles, so it held the bank for 482 core cycles while the tracker waited with the next precinct in its other bank, and the receive FIFO overflowed. The fifth small precinct's frame went out closed by number with receive drop, two frames never came, and 87 words were dropped.
     - high
     - The scan reads one entry per cycle. An included code-block's last entry that finds the writer busy holds the read pipeline, whose bank request register and data register stop behind a clock gate while the macro, not enabled, keeps its output. The precinct totals add at each code-block's end, so ends can come in consecutive cycles.
     - case ``large_then_small``
   * - RV-5
     - A core reset in mid-traffic after the receive side had made an odd number of resyncs since its own reset. The core reset cleared the core side's acknowledge toggle but not the receive side's resync toggle, so the receive side saw a resync from before the reset as still waiting, and the core side copied the toggle back into its acknowledge only a cycle after the FIFO's clear ended. In about a third of the phases of ``core_clk`` against ``rx_clk`` the record that starts on the fifth ``rx_clk`` edge after the release was refused as a resync start and dropped with every word up to the next header, and ``DROPPED_WORDS`` counted it.
     - high
     - The resync toggle restarts at 0 while the FIFO's clear holds the receive side, as the acknowledge does with the core reset. The other state that a core reset clears on the core side only was checked for the same fault: the read pointer's Gray copy and the acknowledge reach the receive side within three ``rx_clk`` cycles, while the clear holds it for the reset's 200 ns at least, and the held resync address and count are read only while a toggle waits. The receive side's count of a drop stretch is not cleared by the core reset, which delays no input, so words dropped before a core reset and not yet reported are counted in ``DROPPED_WORDS`` after it.
     - test ``core_release``
   * - LR-37
     - With the new RTL, 267 nets broke the antenna rule after the first detailed route, among them 15 trunk and tap nets of the core clock, and the router's diode repair routed one of them again under its double-width rule and stopped with GRT-0183 (heap underflow in the maze search, run 45).
     - medium
     - Every load of a trunk or tap net gets a diode beside it before the first global route (509 diodes).
     - runs 45 and 46
   * - LR-38
     - Run 47's tree stage placed taps at the centre of their heads, and the centre of one tap's heads fell on a rate-buffer bank. Legalizing moved the tap 425 um, to the column's edge, its registers arrived at 3.23 ns on average, and the balance raised every other tap to it with 677 delay stages, for an insertion of 3.30 ns and a core skew of 0.64 ns.
     - medium
     - A tap, head or leaf whose centre falls on a macro or its halo is placed at its member nearest the centre. On run 47's placement the latest tap then came 0.36 ns earlier and the balance added 365 stages.
     - runs 48 to 51
   * - LR-39
     - Of the 740 diodes put beside the loads of trunk and tap nets in run 47, 77 were legalized over 30 um from their load and the farthest 318 um, lengthening those nets. 59 of them belonged to loads in a bank channel, whose fence they did not join because the fence script took cells of type ``CORE`` only.
     - low
     - Antenna cells join a channel's fence like other cells. On run 47's placement no diode then lay over 30 um from its load.
     - runs 48 to 51
   * - LR-40
     - The transmit divider's feed is chosen before the tap balance, which adds stages below the feed point but not in front of the divider. In run 47 it then led the registers' mean by 1.29 ns, and ``clocks`` failed its port spread in ``shift`` (1.307 ns against 1.2).
     - medium
     - After the balance the divider gets delay stages until its clock arrives 0.9 ns before the latest tap's mean (two stages on run 47's placement).
     - runs 48 to 51
   * - LR-41
     - The tree stage's last setup repair can leave a chain of rebuffer cells that the global-route stage inherits. On run 47's placement with the tree of LR-38, a chain of 45 ``sg13g2_buf_1`` on a packet-builder path started the global route at -2.10 ns.
     - medium
     - The global-route stage takes chains out before each of its setup repairs, as the tree stage does.
     - runs 48 to 51
   * - LR-42
     - In run 49 the latest taps were four of one trunk node whose heads, the rate-buffer banks' output gates and their clones, lay on both sides of the bank column, because a tap's heads were chosen within 400 um regardless of the banks between them. Their nets crossed the column, their registers arrived at 3.434 ns on average on the trial global route, and the balance raised every other tap to them with 486 delay stages, for an insertion of 2.73 ns against Release 1.1's 2.65 ns.
     - medium
     - The heads of each bank channel, of the column's west side and of its east side go to taps of their own. On run 50's placement the latest tap's registers then came at 2.863 ns, the balance added 167 stages, and the final layout's insertion is 2.43 ns with a core skew of 0.28 ns.
     - run 51
   * - LR-43
     - The placement stage repaired setup twice with no step that takes chained rebuffer cells out. Run 52 ended its placement at -2.10 ns on a lane's threshold path behind 22 ``sg13g2_buf_1`` rebuffer cells of fanout one (2.5 ns). Taking chains out after a stage's last repair as well (run 54) left a ``sg13g2_nand3_1`` driving 0.13 pF on the record parser's write data, -1.99 ns, because a chain's cells can isolate real loads.
     - medium
     - The placement stage takes chains out between its first setup repair and its second, as the tree and global-route stages do before each of theirs, and no stage takes them out after its last repair. Run 55 placed at -0.03 ns.
     - run 55
   * - LR-44
     - The tree builder shares the sinks of the receive, ring and transmit trees among its leaves by count, not by distance. In run 55 it left 11 registers and lockup latches 600 to 1,060 um from their leaf buffer. The two flops of the transmit reset synchronizer, 1,060 um away, read 177.8 ps of clock slew at the typical corner against 150 ps, and the receive and transmit skews rose to 0.08 and 0.20 ns.
     - medium
     - After the tree builder, a register more than 150 um from its leaf moves to the nearest leaf of the same tree and level with fewer than eight loads, and one still more than 300 um away gets a ``sg13g2_buf_8`` halfway. On run 55's placement 54 registers moved and 7 repeaters were added, and in run 59 the clock slew was at most 105 ps. Hung on the leaf's own net, the repeaters added a stage, so run 59's receive and transmit skews rose to 0.22 and 0.35 ns, and two receive leaves were left driving nothing. The repeaters now hang on the net above the leaf and idle leaves are removed (0.14 and 0.25 ns at placement estimates against 0.23 and 0.35), which has not been laid out.
     - runs 59 and 60
   * - LR-45
     - A first-level trunk node whose taps lie in two bank channels has its centre in the gap between two bank pairs, which has no rows. In run 55 legalizing moved it 377 um west of the column, its stage took 0.53 ns, and its four taps were the latest of the tree (3.04 ns on the trial route), so the balance raised the other taps to them.
     - medium
     - None. Moving the node into a channel, joining only one zone's taps at the first level and feeding the SRAMs from beside their trunk node each made the latest tap later on run 55's placement (runs 56 to 58).
     - runs 56 to 58

The cases of the packet path's review that were worked and found clean, each bit-exact against the reference model with no word dropped:

* headers of 12, 13 and 14 bytes, with and without a final 0xFF and its 0x00, and with 0xFF inside the header, back to back with one-block precincts, so that the next header pass overlaps a frame (33 precincts);
* all 48 code-blocks included with ``ZBP`` 31 and 32 passes, one code-block of 6,000 kept bytes on the two-field path, a last index that never arrives, only leaf 47 included behind 47 skipped code-blocks, and no code-block included with all 48 carrying bytes;
* the summary ring full for 18,856 cycles and wrapped four times; its occupancy reached exactly 128 pairs, because the room flag is a cycle late, so the ring has no spare pair;
* the rate buffer's free pointer past code-blocks that are not included or never arrived;
* every flop of the six files with an asynchronous reset, the flag order of ``F0``, the zero bit-plane tree's bounds against the specification's procedure, and the header buffer's and the body reader's limits, by reading.

Not covered by any case: the output FIFO's almost-full in the middle of a kept header (it was raised only during bodies), and a core reset during a full ring, a second header pass or a spill.


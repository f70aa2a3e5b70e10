Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and who read only the
requirements and the plan. Each finding below was worked through a concrete case, and the plan was corrected
before the RTL was written. The last column names the bench run (``test=NAME`` of the fabric's testbench) or
the check that covers the finding.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The commit strobes were 9 cycles apart from tile to tile, but a vector takes 10 cycles per tile. A
       vector that entered one cycle before the commit read the old key selects in tile 0 and the new ones
       from tile 1 on. Every commit split seven vectors between old and new tables.
     - serious
     - Strobe to tile k at t0 + 10k, write-back fields 6 cycles later, staging frozen until t0 + 76. Fabric
       latency 80 cycles.
     - ``test=commit``: commits while the committing tenant has a vector in every cycle from t0 - 10 to
       t0 + 80, each vector checked against the model as all old or all new in every tile
   * - R2
     - The merge into HO in cycle 9 read the result bytes from R0, which by then held the next vector's
       results. Under the peak workload every vector received its successor's bytes.
     - serious
     - R8 copies R0's bytes in cycle 8, beside W8, which holds what the lane valids decided.
     - ``test=workload`` and ``test=writeback``: every lane valid with random results, each output byte
       checked against the model
   * - R3
     - ``hresetn`` passed a two-flop synchronizer, so the slave was still in reset for two ``hclk`` edges
       after the master's first transfer and answered the lost transfers OKAY. ``hreadyout`` could be low
       while ``hresetn`` was low.
     - serious
     - ``hresetn`` reaches the fabric domain through one register, and a transfer that the slave takes
       while that register still holds the reset, at the first edge after ``hresetn`` rises, wins over it.
       ``hreadyout`` is high in every cycle with ``hresetn`` low, driven from the pin, and in the cycle after,
       driven from the register.
     - ``test=fabric_reset``: a write and a read as the first transfers after ``hresetn`` rises,
       ``hreadyout`` sampled through the reset
   * - R4
     - A core reset during a commit left the committing tenant with new tables in some tiles, new key
       selects with old masks in one tile, and old tables elsewhere, and the access was answered OKAY. Tables
       without reset also held random masks after power-up.
     - serious
     - A core reset empties every context in every tile and clears staging. An empty context gives a zero
       key and blocks every lane.
     - ``test=commit_reset``: a core reset of the minimum length started in each cycle of a commit in flight,
       every vector checked against the model; ``test=core_reset``: resets at random points, then every lane
       blocked and every key zero until the next commit. The four-state reset simulation of the counters
       and blocked counts
   * - R5
     - Each half of the register bridge reset its toggles on its own reset. After an odd number of accesses,
       a core reset of 8 cycles ended before the fabric half had seen it, and the core half carried out the
       held request again, which could be a commit that nobody asked for.
     - serious
     - Each half stays in reset until the other half has been reset and its cleared toggle has crossed back.
       The minimum reset lengths are derived from that path in the specification.
     - ``test=min_reset``: each reset alone and both together at the minimum length, in each phase of a
       register access and of a commit request, with no access repeated or lost
   * - R6
     - Tiles 0 and 7 have bumps on one side only. A sheet model of the die gave them 1.7 times the drop of
       an inner tile, so a top grid sized by the closed form for an inner tile reached about 4.3% in total
       at the end tiles, against 3%.
     - serious
     - The top's grid is sized for the end tiles, with the same-net bump pitch of 70.7 um. Every placement
       is analysed. The bump columns stand half a pitch off the die's centre, 27.5 um from the edges, which
       brought tile 0 from 3.62% to 2.68% in total.
     - The top's ir check, and the per-placement IR report at 1.25 times peak for all eight tiles
       (ir-placement-2)
   * - R7
     - The layer table gave the tile M7 for signals. A tile net on M7 shorts or blocks the top's M7 straps,
       so some feed points of the tile's IR analysis would not exist.
     - serious
     - The tile routes on M1 to M6 only, and its locked limits set the top routing layer to M6.
     - The tile's routing check (top layer), and the CI floorplan check, which reads the flow's top routing
       layer
   * - R8
     - A 48-bit counter read as two words could carry between the two reads and come back 2\ :sup:`32` off.
     - minor
     - Reading the low word holds the high word for the next read, and the order is specified.
     - ``test=counters``: reads across a carry under unmapped-tenant traffic
   * - R9
     - The line rate was counted from the first input, so the 80-cycle fill of a 5,000-cycle run gave 793.8
       Gb/s although a vector left in every cycle.
     - minor
     - The rate is counted from the first valid output to the last, and the run fails unless a vector leaves
       in every cycle of that window, 80 cycles after it entered.
     - ``test=workload``: its ``FIGURE line_rate_gbps`` line and its own check
   * - R10
     - With ``scan_en`` held at 1, the timer passes no edge through the kit's clock gate, so the flow would
       give shift paths no hold repair and the clock script would miss about three quarters of the flops in
       shift.
     - minor
     - ``scan_en`` is free in the flow's constraints and in the clock script. Only the sign-off modes hold it.
     - Shift-mode timing at sign-off, and the insertion and skew report in shift mode
   * - R11
     - The 52% utilization was taken before scan flops replaced plain flops, which adds about five points, so
       placement would have started near 57%.
     - minor
     - The tile outline is sized, and the 52% measured, on the netlist with scan flops.
     - The CI floorplan check

Second round
------------

A second reading of the plan gave the cases below. Each was designed in before the RTL was written, and each
has a directed run. The verdicts are those of the bench at commit 26d428e, where all twelve runs pass.

.. list-table::
   :header-rows: 1
   :widths: 4 36 32 16 12

   * - Case
     - Failing case
     - Fix
     - Covered by
     - Verdict
   * - 1
     - The workload could pass with both crossbars idle, when its tenants were unmapped or all had the same
       tables. IR would then be signed off at too little power.
     - The workload programs different random selects and positions for each mapped tenant and each tile,
       with masks that pass every lane, and uses mapped tenants only. It checks that keys and write-backs
       occur, and power is taken from the full-rate window.
     - ``test=workload``
     - already handled: keys and write-backs counted, 806.43 Gb/s
   * - 2
     - After ``hresetn`` alone, an access held by a running commit could still be carried out later and
       answer a later access.
     - ``hresetn`` cancels a held access and clears the register bus. A commit that has started runs to its
       end.
     - ``test=fabric_reset``
     - already handled: the held write is cancelled and the next read returns its own data
   * - 3
     - Staging must read and commit as zero after a core reset, but its data registers have no reset.
     - Each staging word has a written flag, cleared by the core reset.
     - ``test=ahb``
     - already handled: a partly staged entry commits its unwritten words as zero
   * - 4
     - The first transfers after ``rst_n`` rises had two specified outcomes, and no time was given from which
       vectors are accepted.
     - ERROR wins while the core domain is in reset. Vectors are accepted from the seventh rising ``clk``
       edge after ``rst_n`` rises.
     - ``test=boot``
     - already handled: settled in the specification and the interface page

Findings from the runs
----------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 32 16 12

   * - Case
     - Failing case
     - Fix
     - Covered by
     - Verdict
   * - L1
     - In the cycle in which a core reset took effect, the key and header output registers loaded the vector
       behind them, so the ports changed while their valids were low.
     - The output registers' clock gates are closed in a reset cycle.
     - ``test=core_reset``, ``test=min_reset``, ``test=boot``
     - fixed in ec1790f
   * - L2
     - A read response that arrived in the cycle in which ``hresetn`` was low left its data on ``hrdata`` in
       the first cycle after the reset.
     - The response register loads only in cycles in which the slave's registered reset does not clear it,
       and ``hrdata`` is zero while ``hresetn`` is low and in the cycle after.
     - ``test=min_reset``
     - fixed in 26d428e
   * - L3
     - The blocked-write reduction has no reset, so a core reset shorter than its depth let blocked lanes from
       before the reset reach the cleared counters.
     - The specification sets the minimum ``rst_n`` length to 6 ``clk`` cycles, which flushes the reduction.
     - ``test=min_reset``, ``test=core_reset``
     - fixed in the specification
   * - L4
     - Resets of 2 ``clk`` cycles repeated close together re-ran register accesses in a private simulation of
       the bridge, because a reset could start while the echo of the previous one was still high. Resets of
       8 and 16 cycles did not. The minimum lengths of 6 ``clk`` and 1 ``hclk`` cycles pass the bench, which
       does not repeat resets within one round trip of the handshake.
     - The specification sets a minimum high time between two resets of one port, so that the echo of the
       first has fallen before the next starts: 41 ``clk`` cycles (34.2 ns) for ``rst_n`` and 9 ``hclk``
       cycles (30.0 ns) for ``hresetn``.
     - ``test=min_reset``: pairs of minimum-length resets of each port at exactly that spacing, with a
       write and a read of one staging word taken whenever the slave allows, and the word read back once
       the bridge is idle. The simulated synchronizers always take two edges, so the run passes at shorter
       spacings as well. The failure needs the three-edge worst case of a crossing
     - fixed in the specification
   * - L5
     - The stitching put a segment of the strip's flops between each pair of tiles, so 112 of the tiles'
       chain inputs were driven by strip flops where the RTL joins tile t's ``scan_out`` to tile t + 1's
       ``scan_in``. Sign-off's equivalence and RTL checks of the top found those pins changed.
     - The strip's core-domain flops are stitched at the tails of chains 0 to 15, after tile 7, and every
       tile chain pin is joined as in the RTL.
     - ``make check-scan-exceptions``, ``make scan-shift-fabric``, sign-off's equiv and rtl
     - fixed in the stitching
   * - L6
     - The router laid the west half of the ``clk`` trunk on M4, which has 1.7 times M6's resistance, and
       the east half on M6. Tiles 0 to 3 were clocked 50 ps after tiles 4 to 7, and flat timing read an
       insertion of 622.1 ps to a tile flop against 595 ps (flat-1).
     - The trunk and the tree's inner nets route on M6 and M7 only.
     - ``make clock-insertion``
     - fixed in the flow
   * - L7
     - Flat timing read hold at -4.5 ps (fast corner, both modes) from ``hv_in_valid`` into tile 0's
       ``header_valid`` register, where sign-off of the top with the tile's timing view read +2.0 ps. The
       view's constraint arcs are single values taken at an ideal clock edge on the tile's clock pin.
     - The flow's constraints hold ``hv_in_*`` and ``result_*`` 10 ps beyond their budget, so that the top's
       repairs leave that margin on these paths.
     - ``make flat-timing``
     - fixed in the flow's constraints

Release 1.0.1 ECO
-----------------

The plan for the ECO that holds the tile's pins to slew and load limits and repairs the unbuffered scan inputs
was read against release 1.0's records, constraints and scripts before the work started. Five faults were
found, and the plan was corrected.

.. list-table::
   :header-rows: 1
   :widths: 4 36 32 16 12

   * - Case
     - Failing case
     - Fix
     - Covered by
     - Verdict
   * - E1
     - A ``max_transition`` taken from the tile's closing drivers (BUFx4 at the data inputs, BUFx8 at
       ``clk``, about 21 ps at the slow corner) fails every tile ``clk`` pin (64 to 86 ps in flat-1) and
       many of the top's nets into ``cfg_*``, ``result_*`` and ``rst_n``, which no small ECO can repair.
     - The specification derives each group's slew limit and the output load limit on the released tile,
       which is timed again at them (Limits at the tile's pins); ``clk`` gets no ``max_transition``.
     - ``make eco-tile-retime`` (tile-retime-1); the ECO configuration's electrical check
     - closed: limits derived and met in tile-retime-1; the ECO configuration's electrical check judges every
       tile pin at its Liberty limit and passes 13 of 13 on the corrected top (eco-signoff-3)
   * - E2
     - ``scan_en`` is held constant by case analysis in both sign-off modes, so a slew check that skips
       constant pins never sees the eight tile ``scan_en`` pins, although the net switches between shift and
       capture.
     - ``make tile-pins`` times every tile pin with ``scan_en`` free and lists the pins that the sign-off
       modes hold constant; it runs in ``make signoff``.
     - ``make tile-pins`` and its failing cases (``check-tile-pins-fails``)
     - closed: the eight ``scan_en`` pins time at 84.0 ps (slow) and 80.6 ps (fast) with ``scan_en`` free,
       against 300 ps; PASS on the corrected top (eco-2)
   * - E3
     - A design-wide ``set_max_transition`` in the SDC also flags the ``scan_in`` pins, so a failing run on the
       SDC's limit alone does not show that the tile's Liberty limits are read; nothing exercises
       ``max_capacitance``.
     - The failing run uses the limited Liberty with the released SDC and must fail at the Liberty's figure;
       ``max_capacitance`` gets a failing run of its own, with a load limit below a load of the released top.
     - ``make eco-electrical-fails``
     - closed: both runs fail as they must, at ``scan_in[10]`` of tile 0 (1.132 ns, at most 0.3) and at
       ``blk_valid`` of tile 5 (22.57 fF, at most 20) (eco-1)
   * - E4
     - The top's released stages hash ``build/tile/views``, so writing limited views there rebuilds the whole
       top differently from release 1.0. The shared ECO helper routes every net again on DRT-1231, which in
       release 1.0's second round rerouted 44,196 nets and cost 12.4 ps of setup.
     - Limited views in ``build/fabric_eco/tile_views``; the ECO's own round helper (``eco/round.tcl``) in
       which that stop is an error; the refilled fillers under ``[frozen]`` ``except``; a check that release
       1.0's stage hashes and final databases are unchanged.
     - ``make check-release-hashes`` in ``make signoff``; the ECO configuration's frozen check
     - closed: release hashes PASS (22 files); frozen passes with no exception needed (fillers came back
       unchanged); the round helper later routes a pin's own net again on DRT-1231 rather than stopping
       (eco-2)
   * - E5
     - Moving every ``scan_in`` and ``scan_out`` port beneath tiles 0 and 7 would also move chain 16, which
       runs on ``hclk`` through the strip's middle with little to spare in ``func`` (159.7 ps from
       ``scan_in[16]`` to its first flop and 36.7 ps to ``scan_out[16]`` at the slow corner, eco-1).
     - Only the core chains' ports ``[15:0]`` move, at the next floorplan; chain 16 keeps its pins beside its
       flops.
     - The specification (Floorplan) and the integration notes
     - closed: written in the specification and listed as a coming pin change

The ECO's first database brought a fault that the plan had not foreseen (eco-2): the nets from the
``scan_in`` ports to their first repeaters ran for 70 um on the tracks next to the clock trunk's root net,
which sits in the strip beside those ports, and the coupling clocked tiles 0 to 3 8 to 10 ps later. Sign-off
failed hold at the fast corner by 4.2 ps and flat timing by 4.6 ps. The nets near the root now keep two free
tracks (a spacing rule on M4 to M7), and a second stage of the ECO adds cells to win back the 2.2 ps of setup
and 0.2 ps of hold that the removal of the released ``scan_in`` wires beside the trunk's west branch costs in
extraction (``eco/margin.tcl``). Neither the frozen check nor the electrical check can see such a change:
only timing the corrected top whole, at sign-off and flat, showed it. The same loss clocked the trunk's west
half 1 to 3 ps later and failed the ECO's clock skew and port skew goals by 1.7 and 1.0 ps (eco-signoff-3).
A third stage puts VSS wires on the tracks where release 1.0's wires ran beside the trunk
(``eco/shield_tracks.py``, ``eco/shield.tcl``); the trunk's nets then load as in release 1.0 and every goal
passes (eco-signoff-5, eco-3). Its first database failed drc where two of those wires, on neighbouring
tracks, took vias at the same VSS stripe (eco-signoff-4); the chooser now keeps its own cuts apart, and its
test case has two neighbouring wires.

Release 1.1 recovery
--------------------

The plan for the hold-buffer, area and power recovery was read against release 1.0's records, constraints,
RTL and scripts before the work started. Five faults were found, and the plan was corrected. The verdicts
are those of the runs named, at the commits of their records.

.. list-table::
   :header-rows: 1
   :widths: 4 36 32 16 12

   * - Case
     - Failing case
     - Fix
     - Covered by
     - Verdict
   * - F1
     - The plan led with the H-stage copies and a 33 ps gated-branch skew from an older placement estimate,
       while the header port paths carried the most buffers and the port hold traced to the ungated
       ``clk_regs`` registers, 41 ps after the reference at the fast corner on extracted wires. Each H stage
       has its own clock gate in the RTL, so "same leaf" is not open to the flow.
     - Analysis by path class first, goals restated from it if needed; ``clk_regs`` gets leaves of its own
       and the port registers a stated offset from the reference on extracted wires.
     - hold-analysis-1 and hold-analysis-2; the tile's sign-off port skew and hold
     - closed for the tile: the ungated registers on nine leaves at -11.9/-3.6 ps slow/fast from the mean
       (window -10 to 0 ps at the fast corner); port skew 13.7 ps against 20.1, hold +1.05 ps, 1,616 hold
       cells against 8,666 (tile-signoff-14)
   * - F2
     - A flow hold margin set from the flow-versus-sign-off difference comes out near zero, but the tree
       moves from estimate to routing and flat timing reads port hold 6.5 ps worse than the tile view, so
       sign-off and flat hold would fail after routing.
     - Margins kept per stage, sized by measured movement; reduced only where hold is repaired at the fast
       corner on extracted wires; flat timing proves it.
     - Tile and top sign-off hold; flat timing
     - open: the tile repairs at 5 ps from the tree stage on (the 1st percentile of estimate-to-sign-off
       movement, -4.7 ps) and at 0 in its fast-corner round on extracted wires, and signs off at +1.0 ps;
       flat timing of the release 1.1 fabric has not run, since the top is not routed to its end
   * - F3
     - The trunk's 28.9 ps spread was one step between tiles 3 and 4 from a quarter net left partly on M4,
       and the late-arrival table left out the derates on about 130 ps of unshared trunk. A neighbour budget
       read from that table fails flat hold at tile 4 once the step is gone.
     - Neighbour offset as late capture less early launch with common-path credit over every pair; quarter
       nets held to their layers by construction; the figure measured on a trial top at global route before
       the tile's budget changes, else -20 ps stays.
     - neighbour-offsets-1; flat hold at every tile's header and scan inputs
     - partly closed: a buffer under each tile pin keeps the quarter nets on the clock layers; spread 2.4 ps
       slow, worst pair 3 to 4 at 20.5 ps slow and 12.1 ps fast (neighbour-offsets-1). Measured after the
       tile was signed off, so the tile keeps -20 ps; flat hold not yet run
   * - F4
     - Tree trials judged at global route miss what routing does, and the row has 34.9 ps of insertion margin
       (560.1 of 595), about 287 ps inside the tile against 280 planned. Balancing by added delay can break
       595 ps after routing.
     - Clock nets routed on the layers they are estimated on; an insertion ceiling at the tile stage; late
       branches sped up rather than early ones delayed.
     - Clock insertion and skew in flat timing, both modes and corners
     - partly closed: the tile's clock nets route on M5 and M6, where the tree is estimated; the tree stage
       fails above 280 ps, and late gates take faster gate cells (tile-cts-3: 276.4 ps at global route, 285.0
       without); no delay was added. The final report's ceiling check reads extraction once for both corners
       and is weaker (tile-cts-3); flat insertion of release 1.1 not yet run
   * - F5
     - The top's sign-off power holds 250.7 mW of tiles, so "lower at both levels" is met by the tiles
       alone; the top's hold buffers sit mostly on strip scan hops that do not switch in the workload.
     - The top's own power stated apart; saving per class estimated from the workload's activity and
       compared after.
     - hold-analysis-1, hold-analysis-2 and the sign-off power figures
     - closed for the tile: 28.833 mW against 31.342 (tile-signoff-14), hold cells 0.437 mW against 3.169;
       the top's own power is stated when the top is signed off

The tile of release 1.1 brought a fault that the plan had not foreseen (tile-retime-2): the HB hold cells
that repair put between the tile's pins and their input buffers take the pin's slew, and at the
specification's input limits their delay fails setup by up to 65.4 ps at the slow corner, where release
1.0's BUFx2 hold buffers passed. The tile's flow times its ports with the closing drivers and loads, so its
repairs never see the limits that its views promise the top. Since commit 65b76e6 the flow times the ports at
those limits and moves such hold cells behind the input buffers, and its hold round times hold with the
closing drivers, which the limits' slower slews would hide (tile-signoff-12). The tile of that flow is signed
off and passes ``make tile-retime`` in all four sessions (tile-signoff-14, tile-retime-3).

Asynchronous fall of ``hresetn``
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 32 16 12

   * - Case
     - Failing case
     - Fix
     - Covered by
     - Verdict
   * - A1
     - AHB-Lite lets ``hresetn`` fall at any time, and the pin reset the slave's and the bridge's registers
       and enabled the payload's clock gate directly. A fall inside the setup window of an edge in the first
       data-phase cycle of a write could toggle the request while the payload registers kept the previous
       access's address and data, or a mix, and the core half then carried that payload out before F_req
       reached it: a repeated ``COUNT_LO`` write, or a staging word of another tenant written with mixed bits.
     - The pin enters the fabric domain through one register (``hresetn_register``), and only the slave's
       bus outputs follow the pin itself. The SDC times only the rise, and holds the register's paths into
       registers to 1,333 ps, so that it has 2,000 ps to settle after a fall in its setup window. A second
       stage is left out, since it would break the first transfer after a reset of one cycle, which the
       interface serves (specification, Resets). A fall at any time needs 2 ``hclk`` cycles of low time.
     - ``make check-reset-pin`` (reset-pin-1: 9 registers and a clock gate reached before the mend, only the
       register after it); sign-off's crossings name ``hresetn`` under scheme other, since the reset scheme
       needs two stages, so sign-off takes that crossing on its reason; ``test=fabric_reset`` and
       ``test=min_reset`` of the bench, whose falls come just after an edge and cannot show metastability;
       the top of the present RTL timed with the 1,333 ps bound, setup +28.1 ps (fabric-signoff-12)
     - fixed in the RTL
   * - A2
     - With the register, the bridge still loaded the payload and toggled the request at the edge that ends a
       write's first data-phase cycle, and only learned of a fall in that cycle after the edge. A master in
       reset drives IDLE and its reset data, so a write cut there was carried out with that data: a staging
       word took a value that software never wrote, and a cut ``COMMIT`` of context 3 committed context 4.
       The slave's context check read the same ``hwdata``.
     - The bridge loads the payload at that edge as before, and toggles a write's request one edge later,
       only if the register sampled the pin high at the load; the registered reset clears the write first
       otherwise. Reads toggle at the load. A write's worst-case answer grows by one ``hclk`` period, to
       6h + 11c (8 wait states at the nominal periods). A fall in the setup window of the load edge that the
       register resolves as high lets the write go with the data loaded there, which is its own as long as
       the master's reset reaches ``hwdata`` later than the pin reaches the register; no test can show that
       case (specification, Resets).
     - ``test=fabric_reset`` of the bench: writes and ``COMMIT`` writes cut in their first data-phase cycle
       while the master drives other data, each word read back before it is written again; fails on the RTL
       before the mend (a staging word read back the data driven after the fall)
     - fixed in the RTL
   * - A3
     - A read waiting for the core domain, cut by a one-cycle ``hresetn``, got its acknowledge in the cycle
       after the rise. The slave loaded that answer at the next edge, where a new transfer was taken and so
       held its clear low, and ``hrdata`` carried the cut read's data in the new transfer's first wait state.
     - The slave loads a read's answer only while the registered reset is low, not under its clear.
     - ``test=fabric_reset``: a one-cycle ``hresetn`` at each cycle of a read's wait, then a read at the
       first edge after the rise; fails with only A2 mended (``hrdata`` nonzero in a wait state)
     - fixed in the RTL

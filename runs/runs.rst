Runs
====

One row for each run that reached a stage and decided something. Setup figures are at the slow corner, hold at
the fast corner, both in ps. Records of single runs are the other pages in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - synth-tenants
     - 7a62a3d
     - tile
     - synthesis, 2, 4 and 6 contexts
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 3,552 to 3,776
   * - tile-place-1
     - e471613
     - tile
     - detailed placement
     - +64.7
     - 0
     - -1.6 (before the tree)
     - not routed
     - not routed
     - 4,338.9
   * - tile-cts-1
     - fd45045
     - tile
     - clock tree and repair
     - -0.8
     - -1.1
     - +9.5
     - not routed
     - not routed
     - 5,150 (hold buffers +14.5%)
   * - tile-grt-1
     - fd45045
     - tile
     - global route and repair
     - +0.8
     - 0
     - +10.0
     - 0
     - not routed
     - 5,164
   * - tile-route-1
     - fd45045
     - tile
     - detailed route, final database and GDS
     - +15.4 (sign-off)
     - 0
     - +3.0 (sign-off)
     - 0
     - 0
     - 5,130.3
   * - tile-signoff-1
     - 107527e
     - tile
     - sign-off, FAIL on ir (1.60% VDD, 1.65% VSS), sdc and record
     - +15.4
     - 0
     - +3.0
     - 0
     - 0
     - 5,130.3
   * - fabric-place-0
     - 4e83b7b
     - fabric
     - placement, before timing repair
     - -395.7
     - -136,000
     - -0.2
     - not routed
     - not routed
     - 5,082 (top's own cells, synthesis)
   * - tile-signoff-2
     - 97c20f0
     - tile
     - sign-off, OPEN on ir (1.60% VDD, 1.65% VSS)
     - +15.4
     - 0
     - +3.0
     - 0
     - 0
     - 5,130.3
   * - fabric-place-1
     - 71b6c41
     - fabric
     - detailed placement, no timing repair
     - -143.9
     - -3,609.6
     - -0.2
     - not routed
     - not routed
     - 5,686.2 (synthesized)
   * - flat-dev-1
     - 71fb2a3
     - fabric, flat
     - flat timing and clock report of the placed top without a clock tree, with estimated wires, and eight
       routed tiles (development)
     - -5,714.4
     - -25,000,985.4
     - -4,106.2
     - not routed
     - not routed
     - not measured
   * - fabric-scan-1
     - a3da53b
     - fabric
     - detailed placement with stitched chains, no timing repair
     - -145.7
     - -3,926.3
     - -0.2
     - not routed
     - not routed
     - 5,686.2 (synthesized)
   * - tile-route-2
     - fd025bb
     - tile
     - detailed route, final database, GDS and views, nine M6 strap pairs
     - +56.0 (flow's report), +0.0 (sign-off)
     - 0
     - +0.7 (sign-off)
     - 0
     - 0
     - 5,097.1
   * - tile-signoff-3
     - c07e984
     - tile
     - sign-off, FAIL on the stale pending rows of ir (drop 0.93%)
     - +0.0
     - 0
     - +0.7
     - 0
     - 0
     - 5,097.1
   * - tile-signoff-4
     - 58daadb
     - tile
     - sign-off, PASS
     - +0.0
     - 0
     - +0.7
     - 0
     - 0
     - 5,097.1
   * - ir-placement-1
     - 7a46ba3
     - fabric with tiles
     - static drop at each tile placement, FAIL (3.46% to 4.75% against 3%), on the placed top
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 5,686.2 (synthesized)
   * - ir-placement-2
     - 0ea247c
     - fabric with tiles
     - static drop at each tile placement, PASS after the bump columns moved half a pitch (worst 2.68%, tile 0
       VSS; 3.62% before), on the global-routed top and the signed-off tile
     - not timed
     - not timed
     - not timed
     - 0
     - not routed
     - not measured
   * - fabric-cts-1
     - 62b15e7
     - fabric
     - own clk trunk, tree, branch balancing and repair (tile-route-2 views, chains stitched)
     - -0.3
     - -0.3
     - +2.9
     - not routed
     - not routed
     - not measured
   * - fabric-grt-1
     - 62b15e7
     - fabric
     - global route and repair; detailed route stopped in its second iteration
     - -1.5
     - -2.7
     - +4.5
     - 0
     - not routed
     - not measured
   * - flat-dev-2
     - f43652d
     - fabric, flat
     - flat timing and clock report of the global-routed top (estimated wires) with eight routed tiles
     - +0.8
     - 0
     - -2.0 (shift), +2.3 (func)
     - 0
     - not routed
     - not measured
   * - fabric-route-1
     - f8469a0
     - fabric
     - detailed route from fabric-grt-1, 0 violations after 7 iterations (3 h 27 min, 12 threads), fill, GDS
     - +132.8
     - 0
     - -13.1 (296 endpoints, flow's report)
     - 0
     - not run
     - not measured
   * - fabric-signoff-1
     - see its record
     - fabric
     - first whole sign-off run on the routed top, SIGNOFF FAIL: 22 checks pass (drc, lvs, routing among
       them); structure, electrical, slack, gatesim, equiv, rtl, ir and record fail
     - -27.7
     - -201.5
     - -11.4 (249 endpoints)
     - 0
     - 0 (195 of 972 windows)
     - not measured
   * - fabric-probes-1
     - 4c73dd9
     - fabric
     - three probes of fabric-signoff-1's misses: the grid of the port-buffer rows (ir-band-1), the tile's
       latency assertion in gatesim (gsim-fix-1), the tiles' chain inputs in equiv and rtl (so-equiv-1)
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not measured
   * - eco-trial-1
     - bb7fccc
     - fabric
     - ECO on fabric-route-1's database: 545 cells added or resized, detailed route of 1,104 nets stopped in its
       second pass (3,889 violations after the first, 1 h 19 min)
     - -27.7
     - not timed
     - -22.1 (317 endpoints, both corners in one session)
     - 0
     - not run
     - not measured
   * - fabric-route-2
     - bb7fccc
     - fabric
     - rebuild from the floorplan with the port-row supply pair and new repair margins; detailed route 0
       violations after 8 passes (3 h 41 min, 14 threads), fill, GDS
     - +131.4 (flow's report)
     - 0
     - -13.3 (160 endpoints, flow's report)
     - 0
     - see fabric-signoff-2
     - not measured
   * - fabric-signoff-2
     - see its record
     - fabric
     - sign-off of fabric-route-2 in two partial runs (layout and logic checks; drc); no ECO, no record row
     - -22.9
     - -213.1
     - -4.0 (5 endpoints)
     - 0
     - see its record
     - not measured
   * - tile-signoff-5
     - 776f2d7
     - tile
     - rebuild from synthesis with the assertion guard, routed, whole sign-off: SIGNOFF FAIL on one port path
     - -4.2
     - -4.2
     - +2.6
     - 0
     - 0
     - 5,141.4
   * - tile-signoff-6
     - 4562b8b
     - tile
     - ECO (one clock gate to LVT), whole sign-off with --record: SIGNOFF PASS
     - +8.9
     - 0
     - +2.3
     - 0
     - 0
     - 5,141.4
   * - fabric-grid-probe-1
     - 776f2d7
     - fabric
     - floorplan, PDNSim on grid variants with the tiles' power on their instances and at their feed points
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - so-equiv-2
     - 776f2d7
     - fabric
     - placement (development build), sign-off's equiv with the tiles' chain inputs under [[inserted]]
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - tile-signoff-7
     - 5786d50
     - tile
     - rebuild with the reset signature, ECO (one clock gate to LVT), whole sign-off: SIGNOFF FAIL, clock slew
       65.2 ps on 2 pins at TT
     - +6.2
     - 0
     - +5.2
     - 0
     - 0
     - not measured
   * - eco-route-probe-1
     - 5786d50
     - tile
     - ECO detailed route in a new session and in the same session as the route
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - not measured
   * - fabric-grt-3
     - 4147444
     - fabric
     - rebuild to global route on the views of tile-signoff-7, with fences, LVT clock gates, 12 ps hold margin
     - +11.2 (flow's report)
     - 0
     - +10.8 (flow's report)
     - 0
     - not routed
     - not measured
   * - tile-signoff-8
     - 5c3cd93
     - tile
     - ECO with two clock sinks moved to a nearer leaf, routed clean; sign-off: SIGNOFF FAIL, hold -5.5 ps on
       one scan hop from a moved flop, clock slew mended
     - +6.2 (ECO, slow corner)
     - 0
     - -5.5
     - 0
     - 0
     - not measured
   * - tile-signoff-9
     - 7eaca2c
     - tile
     - ECO with four clock sinks moved, one clock gate to LVT and a hold round at the fast corner (one
       buffer); sign-off: SIGNOFF PASS, 26 checks, recorded
     - +6.1
     - 0
     - +0.1
     - 0
     - 0
     - 5,093 (cells)
   * - fabric-route-3
     - 720b96d
     - fabric
     - rebuild on the views of tile-signoff-8's tile with clock-sink moves; routed clean in 1 h 23 min;
       sign-off fabric-signoff-3: SIGNOFF FAIL on slack only
     - -17.0
     - -0.18 (sign-off)
     - -11.5
     - 0
     - 0
     - 7,419 (cells)
   * - fabric-signoff-5
     - fec919d
     - fabric
     - two-round ECO (both corners, then slow corner alone); sign-off: SIGNOFF OPEN, 26 passed, open only
       on the tool: rows equiv, rtl, ir; recorded
     - +5.4
     - 0
     - +2.0
     - 0
     - 0
     - 7,425 (cells)
   * - ir-placement-3
     - 720b96d
     - fabric
     - drop at each tile placement on fabric-route-3 and the tile of tile-signoff-9: pass, worst 2.68%
     - not timed
     - not timed
     - not timed
     - 0
     - not judged
     - not measured
   * - flat-1
     - dbc0d00
     - fabric, flat
     - flat timing and clock insertion of the final top of fabric-signoff-5 with eight tiles of
       tile-signoff-9: FAIL, insertion 622.1 ps at the slow corner (west half of the trunk routed on M4),
       hold -4.5 ps from ``hv_in_valid``
     - +5.4
     - 0
     - -4.5 (func), -13.6 (shift, reference register misplaced by the flat script)
     - 0
     - not judged
     - not measured
   * - fabric-route-4
     - 456515f
     - fabric
     - rebuild from synthesis on the tile of tile-signoff-9: strip flops at the chains' tails, trunk on M6
       and M7, 10 ps hold margin on header and result inputs; global route stopped twice by a stalled hold
       pass, then no overflow; detailed route 0 violations after 7 passes (1 h 14 min, 14 threads)
     - -6.1 (global route)
     - -6.1 (global route)
     - -4.5 (global route)
     - 0
     - 0 (router)
     - not measured
   * - so-equiv-3
     - 42664f9
     - fabric
     - sign-off ``--only equiv,rtl`` on fabric-route-4's routed database: both PASS
     - not timed
     - not timed
     - not timed
     - 0
     - not judged
     - not measured
   * - flat-2
     - 42664f9
     - fabric, flat
     - flat timing and clock insertion of fabric-route-4's routed database before its ECO: clock insertion
       PASS (560.9 ps, skew 68.5 ps, slow), flat timing FAIL (setup -24.6 ps, hold -1.8 ps)
     - -24.6
     - -0.27 (27 endpoints)
     - -1.8
     - 0
     - not judged
     - not measured
   * - mutants-2
     - ca7340d
     - fabric and tile
     - sign-off ``--only lock,design,bench,mutants`` with ``test=commit_reset``: top 30/30 and 19/20
       (survivor ``hvr_reg_bus.sv:137``), tile 30/30 and 20/20
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - fabric-signoff-6
     - 3296749
     - fabric
     - fabric-route-4 after the ECO's second round, which routed every net again (DRT-1231); sign-off:
       SIGNOFF FAIL on slack (setup -12.4 ps, 1 endpoint) and electrical (one pin 0.334 ns), open on ir
     - -12.4
     - -0.012 (1 endpoint)
     - +3.1
     - 0
     - 0
     - 7,105 (cells)
   * - fabric-signoff-7
     - 9eaf899
     - fabric
     - after the ECO's third round (75 RVT cells swapped to LVT, no wire changed); sign-off stopped during
       drc: slack 30 of 30 PASS, electrical FAIL (one pin 0.330 ns)
     - +13.3 (ECO's timer)
     - 0
     - +3.1
     - 0
     - not run
     - 7,105 (cells)
   * - fabric-signoff-8
     - bd124f0
     - fabric
     - after the ECO's fourth round (one repeater placed again, 2 nets routed again); sign-off: SIGNOFF OPEN,
       28 passed, open only on the tool: row ir; recorded
     - +13.3
     - 0
     - +3.1
     - 0
     - 0
     - 7,105 (cells)
   * - flat-3
     - bd124f0
     - fabric, flat
     - flat timing and clock insertion of fabric-signoff-8's final top with eight tiles of tile-signoff-9:
       both PASS (setup +12.4 ps, hold +1.3 ps; insertion 486.5 to 560.1 ps, skew 73.6 ps, slow)
     - +12.4
     - 0
     - +1.3
     - 0
     - not judged
     - not measured
   * - ir-placement-4
     - bd124f0
     - fabric and tile
     - static drop at each tile placement on the final databases at 1.25 times the workload: PASS, worst
       2.68% (tile 0, VSS); maps with the placements marked
     - not timed
     - not timed
     - not timed
     - 0
     - not judged
     - not measured
   * - release-1.0
     - 765b237, 5f55780
     - tile and fabric
     - ``make signoff`` from an empty build folder, run again at 5f55780 from the top's ECO: tile SIGNOFF PASS,
       top SIGNOFF OPEN (ir, tool:), every own check PASS; databases identical to tile-signoff-9 and
       fabric-signoff-8
     - +13.3
     - 0
     - +3.1
     - 0
     - 0
     - 7,105 (cells)
   * - tile-retime-1
     - b36f7e9
     - tile
     - release 1.0's tile timed again over sweeps of input slew (25 to 320 ps) and output load (5 to 80 fF) and
       at the pin limits derived from them (``rst_n`` 75 ps, ``cfg_*`` 200 ps, other inputs 300 ps, outputs
       40 fF): PASS at the limits in both modes at both corners
     - +0.0
     - 0
     - +1.3
     - not routed
     - not judged
     - not measured
   * - eco-1
     - 64c83bc
     - tile and fabric
     - release 1.0 rebuilt from an empty build folder (final databases identical to release 1.0's, tile
       sign-off PASS); release hashes recorded; the released top's pins against the limits (16 ``scan_in`` and
       8 ``rst_n`` over); sign-off's electrical check fails on them at the Liberty's figures, and on a 20 fF
       load probe; the ECO on the released top started (85 repeaters on 24 nets)
     - +13.3
     - 0
     - +3.1
     - 0
     - 0
     - not measured
   * - ir-retry-1
     - 64dd73b
     - fabric
     - release 1.0's top, ``--only ir`` with signoff 1.6d: the same figures as fabric-signoff-8 (3.95% VDD,
       2.09% VSS at the tile instances); the 'tool:' row stands
     - not timed
     - not timed
     - not timed
     - 0
     - not judged
     - not measured
   * - eco-signoff-1
     - 64dd73b
     - fabric
     - ECO configuration on the first ECO database, stopped before drc: slack FAIL, hold -4.2 ps at the fast
       corner (3 endpoints); the new wires beside the clock trunk's root net (eco-2)
     - +3.3
     - 0
     - -4.2
     - 0
     - not run
     - not measured
   * - flat-4
     - 64dd73b
     - fabric and tile
     - flat timing and clock insertion on the first ECO database: hold FAIL (-4.6 ps, 21 endpoints),
       insertion 486.8 to 570.7 ps, skew 83.9 ps (slow)
     - +2.4
     - 0
     - -4.6
     - 0
     - not judged
     - not measured
   * - eco-signoff-2
     - c513990
     - fabric
     - ECO configuration on the second ECO database (spacing rule beside the trunk's root), stopped after slack:
       setup and hold short of the ECO's goals (+13.3, +3.1)
     - +11.1
     - 0
     - +2.9
     - 0
     - not run
     - not measured
   * - flat-5
     - c513990
     - fabric and tile
     - flat timing and clock insertion on the second ECO database: PASS, insertion 485.8 to 561.3 ps, skew
       75.5 ps (slow)
     - +10.3
     - 0
     - +1.3
     - 0
     - not judged
     - not measured
   * - eco-signoff-3
     - 814c7ed
     - fabric
     - ECO configuration whole on the final ECO database (two stages): SIGNOFF FAIL, 29 passed, failed on two
       of the ECO's goals (clock skew 106.2 ps, port skew 26.0 ps against 104.5 and 25.0), open on ir
       (tool:); electrical 13 of 13 at the tile's Liberty limits, frozen pass (115 cells added)
     - +21.5
     - 0
     - +4.0
     - 0
     - 0
     - 7,117 (cells)
   * - flat-6
     - 814c7ed
     - fabric and tile
     - flat timing and clock insertion on the final ECO database: PASS, insertion 485.8 to 561.3 ps, skew
       75.5 ps (slow); trunk spread at the tile clock pins 30.8 ps (over the specification's 30 ps)
     - +21.5
     - 0
     - +1.3
     - 0
     - not judged
     - not measured
   * - ir-placement-5
     - 814c7ed
     - fabric and tile
     - static drop at each tile placement on the final ECO database at 1.25 times the workload: PASS, worst
       2.68% (tile 0, VSS), equal to ir-placement-4
     - not timed
     - not timed
     - not timed
     - 0
     - not judged
     - not measured
   * - probe-shield-1
     - 2a61854
     - fabric
     - four VSS wires drawn by an uncommitted probe script beside ``clock_trunk_repeater_0_output`` on eco-2's database,
       ``--only slack,clocks,goals``: clock skew 103.0 ps, port skew 24.4 ps; the net's load back to 13.85 fF (eco-3)
     - +21.5
     - 0
     - +4.0
     - 0
     - not judged
     - 7,117 (cells)
   * - probe-shield-2
     - 0034c43
     - fabric
     - the third stage's first database (13 VSS wires, 188 vias), ``--only slack,clocks``: clock skew
       103.5 ps, port skew 24.5 ps (eco-3)
     - +21.5
     - 0
     - +4.0
     - 0
     - not judged
     - 7,117 (cells)
   * - eco-signoff-4
     - 0034c43
     - fabric
     - ECO configuration whole on the third stage's first database: SIGNOFF FAIL on drc, three V5 and V6
       cut spacing markers where two shields on neighbouring tracks took vias at the same VSS stripe; goals 9 of 9,
       open on ir (tool:) (eco-3)
     - +21.5
     - 0
     - +4.0
     - 0
     - 3
     - 7,117 (cells)
   * - eco-signoff-5
     - bd1a6a5
     - fabric
     - ECO configuration whole on the final ECO database (three stages): SIGNOFF OPEN, 30 passed, open
       on ir alone (tool:); goals 9 of 9 (clock skew 103.5 ps, port skew 24.5 ps against 104.5 and 25.0); electrical
       13 of 13 at the tile's Liberty limits; frozen pass (115 cells added, no cell moved, resized or removed) (eco-3)
     - +21.5
     - 0
     - +4.0
     - 0
     - 0
     - 7,117 (cells)
   * - flat-7
     - bd1a6a5
     - fabric and tile
     - flat timing and clock insertion on the final ECO database: PASS, insertion 485.9 to 558.6 ps, skew
       72.6 ps (slow); trunk spread at the tile clock pins 28.0 ps (eco-3)
     - +21.5
     - 0
     - +1.3
     - 0
     - not judged
     - not measured
   * - ir-placement-6
     - bd1a6a5
     - fabric and tile
     - static drop at each tile placement on the final ECO database at 1.25 times the workload: PASS, worst
       2.68% (tile 0, VSS), equal to ir-placement-4 (eco-3)
     - not timed
     - not timed
     - not timed
     - 0
     - not judged
     - not measured
   * - drc-draws-1
     - bd1a6a5
     - fabric
     - ``--only drc --seed 2`` and ``--seed 3`` on the final ECO database: PASS in both draws of 195 windows, no
       marker outside the stock-class rules (eco-3)
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - not measured
   * - tile-cts-2
     - c45c29f
     - tile
     - global route, then detailed route; stopped (slow insertion 285.0 ps over the 280 ps ceiling)
     - -17.5 (global route)
     - -32.7
     - +5.0
     - 0
     - not run
     - not measured
   * - tile-cts-3
     - c45c29f
     - tile
     - views (the tile of release 1.1)
     - -1.6 (global route); +11.3 routed
     - -1.6
     - +5.0; +1.0 routed
     - 0
     - 0 router violations
     - 4,624.5
   * - scan-restitch-1
     - c45c29f
     - tile
     - tree database of tile-cts-3: chains stitched by location and by clock arrival, no repair
     - -109.2 (unrepaired)
     - not read
     - SI under 10 ps: 3,214 to 88
     - not routed
     - not routed
     - not measured
   * - tile-signoff-10
     - c45c29f
     - tile
     - sign-off: FAIL on record alone (figures moved from release 1.0)
     - +11.9
     - 0
     - +1.0
     - 0
     - 0
     - 4,624.5
   * - tile-signoff-11
     - 70b243a
     - tile
     - sign-off with --record: SIGNOFF PASS, 27 checks, goals 4 of 4
     - +11.9
     - 0
     - +1.0
     - 0
     - 0
     - 4,624.5
   * - hold-analysis-2
     - 6883dbb
     - tile
     - hold cells by class on tile-signoff-11: 1,604 cells, 0.421 mW
     - not timed
     - not timed
     - not timed
     - not routed
     - not judged
     - not measured
   * - fabric-cts-4
     - c45c29f
     - fabric
     - tree stage with the strip's chains stitched by clock arrival; two crashes in repair_design, then setup -177.4 ps and global route in extra iterations; stopped
     - -177.4 (tree stage)
     - -467.8
     - +4.6
     - stopped in extra iterations
     - not routed
     - not measured
   * - fabric-restitch-probe-1
     - 70b243a
     - fabric
     - the strip's chains ordered by arrival within runs of 8, 24 and 64 units, on fabric-cts-4's tree database
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - fabric-grt-5
     - 70b243a
     - fabric
     - global route with the tile pins' buffers in the strip's top row; stopped in its second round of extra iterations
     - +6.6 (tree stage)
     - 0
     - +3.0
     - not cleared after 30 extra iterations
     - not routed
     - not measured
   * - neighbour-offsets-1
     - 6883dbb
     - fabric
     - global route of fabric-route-5: tile pin spread 2.4 ps slow, worst neighbour pair 20.5 ps slow, 12.1 ps fast
     - not timed
     - not timed
     - not timed
     - 0
     - not routed
     - not measured
   * - fabric-route-5
     - 6883dbb
     - fabric
     - detailed route, first ECO round stopped; 38,311 placed cells, 4,647 HB hold cells
     - -74.8 (global route); -131.5 routed, 21 endpoints, 12 of them in tile 4's staging reads
     - -74.8 (global route)
     - +4.8; +1.5 routed
     - 0 after 61 extra iterations
     - 0 router violations
     - not measured
   * - tile-retime-2
     - 822f922
     - tile
     - the release 1.1 tile at its pin limits: FAIL in func at the slow corner (worst scan_in*), PASS in the
       other three sessions
     - -65.4 (at the limits)
     - not read
     - +2.7 (fast)
     - not routed
     - not judged
     - not measured
   * - tile-cts-4
     - 65b76e6 (limits alone)
     - tile
     - views; ports at the limits in the tree stage and ECO rounds; make tile-retime FAIL (-2.0 ps, cfg_*)
     - -64.9 routed at the limits; +3.0 after the ECO (542 cells)
     - not read
     - +0.8
     - 0
     - 0 router violations
     - not measured
   * - tile-cts-5
     - 65b76e6
     - tile
     - views; ports at the limits, hold cells behind the input buffers; make tile-retime PASS (+1.2 ps)
     - -28.8 routed at the limits; +3.1 after the ECO (102 cells)
     - not read
     - +1.0 (ECO), +0.1 (re-timing)
     - 0
     - 0 router violations
     - not measured
   * - reset-pin-1
     - 79cc8b6, a4cd302
     - fabric RTL
     - where hresetn reaches state: 9 registers and a clock gate before the mend (FAIL), only the register
       that samples it after it (PASS)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - fabric-grt-6
     - 79cc8b6 (RTL of 3baff42, release 1.0.1's tile views)
     - fabric
     - global route; overflow cleared after 32 extra iterations, 787 of 824 net names in the first report
       were the staging words' clock trees
     - +9.9
     - 0
     - +5.5
     - 0 after 32 extra iterations
     - not routed
     - not measured
   * - fabric-grt-7
     - 65b06df (as fabric-grt-6)
     - fabric
     - global route with the tree builder's rule off 629 short root nets
     - +10.0
     - 0
     - +5.5
     - 0 after 4 extra iterations
     - not routed
     - not measured
   * - tile-build-12
     - 79cc8b6
     - tile
     - synthesis to the ECO on a new machine, as trial tile-cts-5: setup round -28.8 to +3.1 ps (102 cells)
     - +12.9 (final report); +3.1 (ECO, at the limits)
     - 0
     - +0.1 (ECO, at the limits)
     - 0
     - 0 router violations
     - 4,625.9
   * - tile-signoff-12
     - 65b06df
     - tile
     - sign-off stopped after slack: lock (testbench changed) and hold -3.664 ps from cfg_commit
     - not read
     - not read
     - -3.7
     - 0
     - not read
     - 4,625.9
   * - tile-signoff-13
     - af7ff00
     - tile
     - SIGNOFF FAIL on the goal hold +0.1 ps alone (26 checks passed); make tile-retime PASS
     - +14.6
     - 0
     - +0.096
     - 0
     - 0
     - 4,625.9
   * - tile-signoff-14
     - 3fcb7c1 (tile flow of c3dce33)
     - tile
     - SIGNOFF PASS, 27 checks, goals 5 of 5; make tile-retime PASS (tile-retime-3); 1,616 hold cells
     - +14.1
     - 0
     - +1.05
     - 0
     - 0
     - 4,626.4
   * - fabric-route-6
     - 65b06df (RTL of a4cd302)
     - fabric
     - final database after the four ECO rounds; 0 router violations after 7 passes
     - +12.7 (global route); -14.3 routed, 4 endpoints; +14.7 final
     - -24.8 (routed); 0 final
     - +5.3 (global route); +2.3 routed; +4.2 final
     - 0 after 4 extra iterations
     - 0 router violations
     - not measured
   * - fabric-signoff-9
     - 1d380e4
     - fabric
     - SIGNOFF PARTIAL: 13 checks run, all passed (timing, crossings, electrical, routing, structure);
       the rest not run
     - +14.7
     - 0
     - +4.17
     - 0
     - not run
     - not measured
   * - fabric-swap-trial-1
     - 328a4af
     - fabric
     - the ECO's swap round alone, with the SLVT step, on fabric-route-6's second-round database
     - +0.9 before; +28.6 after (77 cells to LVT, 23 to SLVT)
     - 0
     - +4.2
     - not routed again
     - not run
     - not measured
   * - fabric-route-7
     - 328a4af (RTL of a4cd302, SDC of ce024bc)
     - fabric
     - final database after the four ECO rounds; 0 router violations after 7 passes
     - +12.7 (global route); -14.2 routed, 4 endpoints; +28.5 final
     - -30.4 (routed); 0 final
     - +5.3 (global route); +2.3 routed; +4.2 final
     - 0 after 4 extra iterations
     - 0 router violations
     - 7,215.3 (cells of the top)
   * - fabric-signoff-10
     - ce3f09d
     - fabric
     - SIGNOFF OPEN: 29 checks passed, goals 4 of 4, open only on ir (``tool:`` row, 3.63% / 1.93%)
     - +28.5
     - 0
     - +4.16
     - 0
     - 0
     - 7,215.3 (cells of the top)
   * - flat-8
     - ce3f09d
     - fabric with tiles
     - flat timing and clock insertion, four sessions, PASS; insertion 498.4 to 528.8 ps (slow), skew 30.4 ps
     - +27.9
     - 0
     - +1.3
     - 0
     - 0
     - not measured
   * - ir-placement-7
     - ce3f09d
     - fabric with tiles
     - static drop at each tile placement on the final databases, PASS, worst 2.41% (tile 0, VSS)
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - not measured
   * - fabric-route-8
     - a14acc2 (RTL of ce982f4, SDC of ce024bc, flow of 328a4af; ECO hold margin 5 ps)
     - fabric
     - final database after the four ECO rounds; 0 router violations after 7 passes
     - +9.5 (global route); -25.8 routed, 31 endpoints; +28.1 final
     - -204.9 (routed); 0 final
     - +5.4 (global route); -6.5 routed; +5.0 final
     - 0 after 5 extra iterations
     - 0 router violations
     - not measured
   * - fabric-signoff-11
     - b89a543
     - fabric
     - SIGNOFF FAIL: 27 checks passed; goals 3 of 4 (hold 3.987 ps against 4.0 ps, on the ECO of margin 4 ps);
       levels (the tile's report older than the bench's RTL); ir open (``tool:`` row, 3.63% / 1.93%)
     - +28.0
     - 0
     - +3.99
     - 0
     - 0
     - 7,211.3 (cells of the top)
   * - tile-signoff-15
     - a14acc2
     - tile
     - SIGNOFF PASS, 27 checks, goals 5 of 5, on tile-signoff-14's database with the bench of ce982f4
     - +14.1
     - 0
     - +1.05
     - 0
     - 0
     - 4,626.4
   * - flat-9
     - a1d00c2
     - fabric with tiles
     - flat timing and clock insertion, four sessions, PASS; insertion 491.1 to 525.9 ps (slow), skew 34.8 ps
     - +26.7
     - 0
     - +1.3
     - 0
     - 0
     - not measured
   * - ir-placement-8
     - b89a543
     - fabric with tiles
     - static drop at each tile placement on fabric-route-8's first ECO (hold margin 4 ps), PASS, worst 2.41%
       (tile 0, VSS); flat timing on the same databases +27.2 / +1.3 ps
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - not measured
   * - fabric-signoff-12
     - a1d00c2
     - fabric
     - SIGNOFF OPEN: 29 checks passed, goals 4 of 4, open only on ir (``tool:`` row, 3.63% / 1.93%)
     - +28.1
     - 0
     - +5.0
     - 0
     - 0
     - 7,220.4 (cells of the top)
   * - ir-placement-9
     - a1d00c2
     - fabric with tiles
     - static drop at each tile placement on the final databases, PASS, worst 2.41% (tile 0, VSS)
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - not measured

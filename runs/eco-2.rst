Release 1.0.1 ECO, second session (eco-2)
=========================================

The build folder of eco-1 was still there: release 1.0's final databases (tile 76fb003b40efc74f, top
da44311dbd5d3fb7) and the first ECO database (``build/fabric_eco/final.odb``, sha256 872de660dd5a2a34, written
by ``make eco`` at 5dce590) were reused; no stage of release 1.0 ran again.

Hand-off views
--------------

``make eco-views handoff-views`` wrote the corrected top's views (one corner a session) and the hand-off
views; ``make handoff-record`` copied them into ``handoff/`` (commit 64dd73b). The SDC headers named the
build folder by its absolute path, which a clone elsewhere would not rebuild equal;
``eco/handoff_header.sh`` now writes paths under the project's root relative to it. The views were built
again on the second ECO database below and committed with it (c513990).

The ``ir`` row tried again (ir-retry-1)
---------------------------------------

``signoff run signoff/hvr_fabric.toml --only ir -j 4 --out build/signoff/fabric_ir_retry`` with signoff 1.6d
on release 1.0's top read the same figures as fabric-signoff-8: VDD 3.9506% (27.7 mV at
``gen_tile[0].tile``), VSS 2.0947% (14.7 mV at ``gen_tile[7].tile``), OPEN on the ``tool:`` row. The analysis
still draws each tile's whole current at the tile's centre line; the row stands, and the ECO configuration
has a row of its own (``hvr_fabric_eco:ir:drop/*``).

First ECO database: sign-off and flat timing fail on hold (eco-signoff-1, flat-4)
---------------------------------------------------------------------------------

``signoff run signoff/hvr_fabric_eco.toml --record -j 8`` on the first ECO database (commit 64dd73b) passed
lock, rebuilt (12 of 12), size, placement, design, structure, grid, crossings, macros, parasitics,
electrical (13 of 13), corners, equiv, frozen, bench, coverage, rtl, power, lvs, routing, gatesim,
exceptions, clocks, constrained and sdc, and was OPEN on ir, but failed slack::

   FAIL  slack        28 of 30 items passed, 210 s
         fail hold/func/FF: -0.004162 ns (at least 0), reg_bus.middle_read_data[11]$_DFF_P_/QN to
         reg_bridge.response_data[11]$_DFF_P_/D; 3 of 28553 endpoints miss, by 0.006561 ns in all
         fail hold/shift/FF: (the same)

Its setup at the slow corner was +3.3 ps (release 1.0: +13.3). The run was stopped before drc, since the
database was to be replaced; nothing was recorded. ``make eco-flat-timing`` on the same database (flat-4)
failed too: hold -4.6 ps at the fast corner (21 endpoints, the top's ``reg_bridge.response_data[11]`` and
``result_bytes`` flops inside tiles 1 to 3, down to -1.5 ps), setup +2.4 ps (func, slow; flat-3: +12.4),
insertion 486.8 to 570.7 ps and skew 83.9 ps at the slow corner (flat-3: 486.5 to 560.1, 73.6). Tiles 0 to 3
were clocked 8 to 10 ps later than in release 1.0, tiles 4 to 7 as before.

Cause. No clock wire had changed: a comparison of every net's wires between release 1.0's database and the
ECO's (an odb session of this session, not committed) found only the 24 nets over a limit and three
neighbours changed. The extracted capacitance had: ``clock_trunk_root_output`` +2.7 fF and
``clock_trunk_repeater_0_output`` +1.8 fF at the slow corner. The root sits in the strip at the middle of the
die, beside the south-edge ports, and its output runs to the trunk repeaters at x 302 and 502 um. The nets
from the ``scan_in`` ports to their first repeaters were routed on the tracks next to it for 70.2 um in all
(on M4 at y 0.5 to 1.5 um, 30.8 um of it on the next track), and the extractor adds that coupling to the root
net. In an sta session on the top's views (fast corner, flow constraints) the stage from the root to
``clock_trunk_repeater_0`` took 74.0 ps against 66.7 in release 1.0, and the path above went from +3.4 to
-4.2 ps.

Fix, tried three times (``eco/repeaters.tcl``, ``eco/round.tcl``):

1. A spacing rule on every net that the ECO routes (five times the layer's minimum spacing on M4 to M7, three
   times on M2 and M3): the router stood at 3,671 and then 2,030 violations after its first two passes (eco-1
   without the rule: 1,367 and 43), and was stopped.
2. The rule only on the nets with a terminal in the strip within the span of the root net's terminals (x 302.1
   to 502.1 um): 27 nets, the 16 port nets among them. The router reached 576 violations in its second pass
   and then stopped on a pin without an access point,
   ``gen_tile\[3\].staging.gen_context\[4\].gen_word\[3\].stored\[19\]$_DFF_P_/SI``; the round ended there
   (FLW-0951), as designed.
3. The rule on those 27 nets on M4 to M7 only (the layers on which the root net ran beside them), and a round
   helper that, on a stop at a pin without an access point, routes that pin's net again with the new nets (at
   most three times, never every net). The global router dropped the rule on two short nets at tile pins
   (``eco_pin_net_80``, ``eco_pin_net_81``, GRT-0273). The router went 1,668, 128, 80, 2, 2, 0 violations,
   with no stop, and ``make eco`` wrote the second ECO database at 19:38 UTC (commit c513990).

On the second database the wires within 0.3 um of ``clock_trunk_root_output`` and parallel to it total 0.3 um
(first database 70.2 um). ``clock_trunk_root_output`` now has 0.3 fF less than in release 1.0;
``clock_trunk_repeater_0_output`` still has 1.8 fF more (its neighbour ``eco_pin_repeater_5`` and the chain
beside it, outside the rule's span). The root-to-``clock_trunk_repeater_0`` stage takes 66.8 ps (release 1.0:
66.7), and the tile clock pins' arrivals at the fast corner are within 1.5 ps of release 1.0's (tile 0 178.4
against 179.9 ps, tile 2 183.7 against 183.2, tile 5 161.6 against 161.7). The router also moved the wires of
71 released nets beside the new ones (the first database: 3), 7 of them nets of the top's own clock tree:
branch and leaf nets under ``gen_tile[2].staging``, ``gen_tile[3].staging``, ``clock_strip_3`` and
``block_counters.gen_count[3]`` and ``[4]``; no net of the trunk.

Second database, first stage only: setup and hold below release 1.0's (eco-signoff-2, flat-5)
---------------------------------------------------------------------------------------------

``signoff run signoff/hvr_fabric_eco.toml --record -j 8`` on that database (commit c513990) passed lock,
rebuilt (12 of 12), placement, size, design, grid, structure, macros, crossings, equiv, parasitics, electrical
(13 of 13), frozen (7 of 7), corners, slack (30 of 30) and bench, and was stopped there, since its figures
missed two of the ECO's goals: setup +11.1 ps (func, SS; goal and release 1.0 +13.3) and hold +2.9 ps (FF;
goal and release 1.0 +3.1). Flat timing on it (flat-5) passed, with setup +10.3 ps (flat-3: +12.4), hold
+1.3 ps (flat-3: +1.3), insertion 485.8 to 561.3 ps and skew 75.5 ps at the slow corner (flat-3: 486.5 to
560.1, 73.6).

The setup path is flat-3's and fabric-signoff-8's, ``reg_bus.middle_data[10]`` to
``block_counters.gen_count[4].low_count[4]``, launched from the trunk's west half and caught in its east
half; the stage through ``clock_trunk_repeater_0`` took 92.3 ps at the slow corner. Its output net
``clock_trunk_repeater_0_output`` still had 1.8 fF more than in release 1.0 although no new wire lies within
1 um of its M6 run (y 9.68 um, x 202 to 302 um) on M5 to M7. The SPEF shows why: in release 1.0 the
extractor counted 2.5 fF of coupling from that run to a released ``scan_in`` wire beside it and 10.9 fF to
ground at its two middle nodes; with that wire gone it counts 15.2 fF to ground and no coupling. Taking the
unbuffered ``scan_in`` wires away from the trunk is what the ECO must do, so this loss stays with the first
stage. No released cell may be resized and the clock tree may not change, so the ECO gained a second stage.

Second stage: margins restored with new cells (``eco/margin.tcl``)
-------------------------------------------------------------------

``make eco`` now runs two stages, each with its own stamp. The first writes ``build/fabric_eco/repeaters.odb``
(the repeaters and their routing, as above; its inputs were those of c513990, so its database of 19:34 UTC
was taken as its output and it did not run again). The second reads it with fresh parasitics, both corners
loaded, and adds cells only; it stops with an error if any released cell changed its master. Three tries:

1. ``repair_timing -setup`` restricted to buffering and splitting loads (``-sequence buffer,split``, no sizing,
   swapping, cloning, Vt change or buffer removal) to 15 ps, then hold buffers to 4 ps, as the session reads
   them (it read the first stage's database at setup +11.1 ps and hold +2.2 ps). repair_timing inserted 2
   buffers and could not buffer the drivers on the worst paths (RSZ-0075 at ``_33459_``, ``_35473_``,
   ``_35475_``); 24 hold buffers. The incremental global route of the new cells' nets ended in congestion
   (GRT-0116) on a routed top whose global-routing cells are already full in the global router's count; the
   stage now leaves that to the detailed router. On the routed result sign-off read setup +12.2 ps (slack only),
   short of +13.3: the session times the new nets without wires, about 5 ps better than after routing.
2. A split of its own before repair_timing: each driver on a path under 20 ps with an edge slower than 80 ps
   and at least four loads keeps the loads on those paths and moves the others behind a new BUFx4 beside
   them. It moved loads whose own paths had 20 to 30 ps onto the far side of the buffer, and they fell to
   -15.8 ps; it was stopped.
3. The split moves only loads with at least 80 ps of setup slack (``ECO_SPLIT_SPARE_PS``). Its log::

      [INFO FLW-0930] first stage: setup 11.1 ps (0 endpoints), hold 2.2 ps (0 endpoints)
      [INFO FLW-0971] eco: _35475_/Y drives 7 loads; 2 with at least 80 ps of setup slack moved behind eco_split_0 ...
      [INFO FLW-0971] eco: _33447_/Y drives 9 loads; 8 with at least 80 ps of setup slack moved behind eco_split_1 ...
      [INFO FLW-0971] eco: _27747_/Y drives 10 loads; 3 with at least 80 ps of setup slack moved behind eco_split_2 ...
      [INFO FLW-0971] eco: _27552_/Y drives 10 loads; 8 with at least 80 ps of setup slack moved behind eco_split_3 ...
      [INFO FLW-0930] pass 1, 4 drivers' loads split: setup -893.0 ps (0 endpoints), hold 2.2 ps (0 endpoints)
      [INFO FLW-0930] pass 2, 0 drivers' loads split: setup -893.0 ps (0 endpoints), hold 2.2 ps (0 endpoints)
      [INFO RSZ-0045] Inserted 2 buffers, 2 to split loads.
      [INFO FLW-0930] setup repaired: setup 18.8 ps (0 endpoints), hold 2.2 ps (0 endpoints)
      [INFO RSZ-0032] Inserted 24 hold buffers.
      [INFO FLW-0930] hold repaired: setup 18.8 ps (0 endpoints), hold 4.0 ps (0 endpoints)
      [INFO FLW-0970] eco: 30 cells added by the margin stage, no released cell resized
      [INFO FLW-0931] eco: 30 cells added or resized, 59 nets routed again

   The "-893.0 ps (0 endpoints)" lines after the split come from the session's worst-slack call before the
   timer had updated the new cells' arrivals; no endpoint missed, and repair_timing's own report and the next
   line agree. This is a weakness of the log line, not of the database, and is left as written. The router
   went 176, 8, 5, 0 violations; ``make eco`` wrote the final database at 20:59 UTC (commit 814c7ed: the
   second stage's inputs). The flow's own report on it is release 1.0's (wns +142.6 ps, whs -10.5 ps
   against the flow's margins).

In all the ECO adds 115 cells to release 1.0's top: 85 repeaters (24 BUFx2, 36 BUFx4, 25 BUFx6f), 4 BUFx4
that split loads, 2 buffers from repair_timing and 24 hold buffers. No released cell is moved, resized or
removed.

Sign-off of the corrected top (eco-signoff-3)
---------------------------------------------

``signoff run signoff/hvr_fabric_eco.toml --record -j 8`` at commit 814c7ed on the final database (sha256
5b63cd04f3c23e14), with the limited tile views and the hand-off views just built. It ended::

   SIGNOFF FAIL hvr_fabric_eco (not signed off): 29 passed; failed: goals; open: ir; not applicable: antenna, faults, record

The figures went into ``runs/signoff.csv`` (18 rows of ``hvr_fabric_eco``).

.. list-table:: eco-signoff-3 beside release 1.0 (fabric-signoff-8)
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.0.1 database
   * - Setup, func, SS / TT / FF (ps)
     - +13.3 / +105.1 / +145.4
     - +21.5 / +104.6 / +145.1
   * - Hold, SS / TT / FF (ps)
     - +20.3 / +8.8 / +3.1
     - +20.3 / +9.5 / +4.0
   * - Clock skew, port skew, clock slew; mean arrival ``clk`` and ``hclk`` (SS)
     - 104.5 ps, 25.0 ps, 41.7 ps; 462.2 ps and 161.8 ps
     - 106.2 ps, 26.0 ps, 41.7 ps; 462.3 ps and 159.2 ps
   * - Electrical
     - 13 of 13, tile pins not judged (no limits in the views)
     - 13 of 13, every tile pin judged at its Liberty limit
   * - Frozen (against release 1.0's final database)
     - not applicable
     - pass: ports, logic, clock tree, placement, pins, pin order, outline unchanged; 115 cells added, 0 moved,
       resized or removed; 237 nets routed again
   * - Goals
     - none
     - 7 of 9: clock skew 106.2 ps (at most 104.5) and port skew 26.0 ps (at most 25.0) fail
   * - DRC, LVS, router
     - 0, pass, 0
     - 0 (189,820 stock-class markers not judged), pass, 0
   * - IR drop (sign-off), open on the 'tool:' row
     - 3.95% VDD, 2.09% VSS
     - 3.95% VDD, 2.09% VSS
   * - rebuilt (hand-off views), lock, levels
     - not applicable, pass, pass
     - 12 of 12, pass, pass

Every other check passed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, corners, parasitics, slack, clocks, sdc, constrained, exceptions.

The two goals that fail are release 1.0's own figures, which the ECO configuration takes as its targets; the
locked limits pass. Both come from the trunk's west branch: the clock tree may not change, and its west branch
now sees the extracted load described above (``clock_trunk_repeater_0_output``, +1.8 fF), while the second
stage adds only data-path cells. The ECO is therefore not released, and the tag ``v1.0.1`` is not set.

Own checks on the corrected top
-------------------------------

All on the final database of 814c7ed:

- ``make eco-tile-pins`` (scan_en free): PASS at both corners; the table below.
- ``make eco-flat-timing`` (flat-6): flat timing PASS, setup +21.5 ps (func, slow; flat-3 +12.4), hold +1.3 ps
  (fast, inside tile 1, as in flat-3); clock insertion PASS, slow 485.8 to 561.3 ps, skew 75.5 ps (flat-3:
  486.5 to 560.1, 73.6), fast 296.6 to 353.0 ps, skew 56.4 ps (flat-3: 297.0 to 354.5, 57.5).
- Trunk at the tile clock pins (the clock sessions of ``make reports`` on the corrected top's views): spread
  30.8 ps at the slow corner (release 1.0, the same session on its views: 28.9 ps; tiles 2 and 3 1.3 to
  1.5 ps later, tiles 0 and 1 0.8 ps earlier, tiles 4 to 7 0.2 to 0.5 ps earlier), 28.1 ps typical, 25.7 ps
  fast. The specification allows 30 ps: not met, by 0.8 ps. ``make reports`` itself stops on the ECO
  configuration's folder (its script expects the configuration ``hvr_fabric`` with one final database), so
  no hand-off report record was written for this run; the clock sessions ran whole.
- ``make eco-scan-shift``: 17 of 17 chains traced, 67,283 scan flops, lengths 100 to 4,205, PASS.
- ``make eco-scan-exceptions``: PASS, 16 chains, 128 tile chain inputs; each ``scan_in[k]`` reaches tile 0's
  pin after 6 buffer stages.
- ``make eco-ir-own-cells`` on eco-signoff-3's voltage files: VDD 7.93 mV (1.133%), VSS 8.33 mV (1.190%),
  PASS, as in release 1.0.
- ``make eco-ir-placement`` (ir-placement-5): PASS, worst 2.68% (tile 0, VSS), every figure equal to
  ir-placement-4.
- ``make check-release-hashes``: PASS, 22 files.

Tile pins before and after
--------------------------

``make eco-tile-pins-before`` (release 1.0's top, eco-1) and ``make eco-tile-pins`` (the corrected top), both
with the limited tile views and ``scan_en`` free. The table is written by ``scripts/tile_pins_table.py`` from
the two runs' reports; "(over)" marks a pin group over its limit.

.. list-table:: Worst per tile, before (release 1.0) / after (release 1.0.1), slow corner; fast corner
   :header-rows: 1

   * - Group, limit
     - Tile 0
     - Tile 1
     - Tile 2
     - Tile 3
     - Tile 4
     - Tile 5
     - Tile 6
     - Tile 7
   * - ``hv_in_*``, 300 ps
     - 35.4 / 35.4; 16.0 / 16.0
     - 36.0 / 36.0; 15.8 / 15.8
     - 36.0 / 36.0; 15.8 / 15.8
     - 36.0 / 36.0; 15.8 / 15.8
     - 36.1 / 36.1; 15.9 / 15.9
     - 36.1 / 36.1; 15.8 / 15.8
     - 36.0 / 36.0; 15.8 / 15.8
     - 36.0 / 36.0; 15.8 / 15.8
   * - ``result_*``, 300 ps
     - 15.1 / 15.1; 7.1 / 7.1
     - 15.2 / 15.2; 7.2 / 7.2
     - 15.1 / 15.1; 7.1 / 7.1
     - 15.1 / 15.1; 7.2 / 7.2
     - 15.5 / 15.5; 7.3 / 7.3
     - 15.0 / 15.0; 7.1 / 7.1
     - 15.1 / 15.1; 7.2 / 7.2
     - 15.1 / 15.1; 7.2 / 7.2
   * - ``cfg_*``, 200 ps
     - 109.0 / 109.0; 49.8 / 49.9
     - 108.8 / 109.0; 48.9 / 49.0
     - 106.9 / 107.1; 47.7 / 47.8
     - 110.3 / 110.4; 49.5 / 49.5
     - 109.3 / 109.3; 49.1 / 49.1
     - 111.9 / 111.9; 50.5 / 50.5
     - 145.2 / 145.2; 73.3 / 73.3
     - 108.9 / 108.9; 48.6 / 48.6
   * - ``rst_n``, 75 ps
     - 111.4 (over) / 27.6; 60.9 / 13.7
     - 138.9 (over) / 28.2; 86.8 (over) / 14.0
     - 129.1 (over) / 27.5; 73.3 / 13.5
     - 132.0 (over) / 29.3; 77.0 (over) / 14.8
     - 114.9 (over) / 27.3; 59.1 / 13.4
     - 103.5 (over) / 27.1; 56.5 / 13.4
     - 107.0 (over) / 27.7; 62.5 / 13.8
     - 136.3 (over) / 28.2; 79.5 (over) / 14.2
   * - ``scan_en``, 300 ps
     - 84.0 / 84.0; 78.0 / 78.0
     - 74.3 / 74.4; 68.5 / 68.5
     - 83.4 / 83.9; 80.2 / 80.6
     - 56.7 / 56.8; 45.3 / 45.3
     - 64.3 / 64.3; 52.0 / 52.0
     - 73.6 / 73.6; 68.3 / 68.3
     - 47.8 / 47.8; 27.6 / 27.6
     - 81.2 / 81.3; 77.5 / 77.5
   * - ``scan_in``, 300 ps
     - 1132.1 (over) / 31.0; 1080.2 (over) / 15.0
     - 24.4 / 24.4; 12.0 / 12.0
     - 24.4 / 24.4; 12.0 / 12.0
     - 24.4 / 24.4; 12.0 / 12.0
     - 24.4 / 24.4; 12.0 / 12.0
     - 24.4 / 24.4; 12.0 / 12.0
     - 24.4 / 24.4; 12.0 / 12.0
     - 24.4 / 24.4; 12.0 / 12.0
   * - ``hv_out_*``, 40 fF
     - 4.20 / 4.20; 4.28 / 4.28
     - 4.20 / 4.20; 4.27 / 4.27
     - 4.20 / 4.20; 4.27 / 4.27
     - 4.22 / 4.22; 4.29 / 4.29
     - 4.22 / 4.22; 4.29 / 4.29
     - 4.20 / 4.20; 4.27 / 4.27
     - 4.20 / 4.20; 4.28 / 4.28
     - 2.44 / 2.44; 2.51 / 2.51
   * - ``key_*``, 40 fF
     - 13.05 / 13.05; 13.12 / 13.12
     - 13.05 / 13.05; 13.12 / 13.12
     - 13.05 / 13.05; 13.12 / 13.12
     - 13.05 / 13.05; 13.12 / 13.12
     - 13.07 / 13.07; 13.14 / 13.14
     - 13.05 / 13.05; 13.12 / 13.12
     - 13.05 / 13.05; 13.12 / 13.12
     - 13.05 / 13.05; 13.12 / 13.12
   * - ``blk_*``, 40 fF
     - 3.55 / 3.57; 3.66 / 3.68
     - 4.85 / 4.88; 4.94 / 4.98
     - 3.69 / 3.72; 3.80 / 3.83
     - 3.24 / 3.24; 3.36 / 3.36
     - 9.16 / 9.13; 9.27 / 9.24
     - 22.57 / 22.57; 22.68 / 22.68
     - 3.38 / 3.38; 3.49 / 3.49
     - 3.18 / 3.18; 3.28 / 3.28
   * - ``scan_out``, 40 fF
     - 3.35 / 3.35; 3.42 / 3.42
     - 3.34 / 3.34; 3.41 / 3.41
     - 3.35 / 3.35; 3.42 / 3.42
     - 3.36 / 3.36; 3.43 / 3.43
     - 3.36 / 3.36; 3.43 / 3.43
     - 3.34 / 3.34; 3.41 / 3.41
     - 3.35 / 3.35; 3.42 / 3.42
     - 17.67 / 17.67; 17.78 / 17.78

The ``clk`` pins are not judged (no limit): 63.7 to 80.8 ps slow, 46.4 to 67.1 ps fast (release 1.0: 64.3 to
80.9 and 47.0 to 67.2).

Build products of the corrected top (sha256)
--------------------------------------------

::

   5b63cd04f3c23e149f33cce3ab76c04fb93eea4e7b2662d024aaf74125bd0fb5  build/fabric_eco/final.odb
   fb2c81418cd6f2306d98762fb7c66f7bf8c08e8c8f90971a275606e5efc9c527  build/fabric_eco/final.gds
   bfc813db464ad878e5f58f708aa374eccaf145bd3b06dacbff9ab73ae8e1bee7  build/fabric_eco/repeaters.odb
   53d68f1f13166e0b0324340e54542af65c0efc5e131dcad058018ca603d9b6b4  build/fabric_eco/views/hvr_fabric.v
   9d37fc8e954468296cd9ac0675583dbc20da706e20fcaea5087a0086b3c71596  build/fabric_eco/views/hvr_fabric_fast.spef
   320299181201cd025fc59f946c5dd43e26cef220b400ed9a17c7c19b6306573d  build/fabric_eco/views/hvr_fabric_slow.spef
   f749ce92375653d94bf6942559ecd735f8c26ea7b3e87bd1348d5a81348b4d8e  build/fabric_eco/views/hvr_fabric_typical.spef
   1e524da2ee90295c6f4bfb038d6afc547d27fd1b9da08f0997550b698d4aca17  build/tile/final.gds
   7043f39a691d4f6ff2e6a03b337f798111a4ba74c7926ca33ece33bbfc2ae270  build/tile/views/hvr_tile.v
   24dc1761121d4693d33deaa26e3eb11623debfa7a392afd8a748fbc4ab1c4fcd  build/tile/views/hvr_tile_fast.spef
   193c348b527633d25a4651fc192cc0f91b215a03c5bbb9d89544705e825f0616  build/tile/views/hvr_tile_slow.spef
   4d2cc37714936c729ef4f547fe5805bc7a86766bce57189eaa39ae207c7faa5f  build/tile/views/hvr_tile_typical.spef

Still open
----------

- The ECO configuration fails two of its goals (clock skew +1.7 ps, port skew +1.0 ps over release 1.0) and
  the trunk's spread at the tile clock pins is 30.8 ps against 30. The next step is to give
  ``clock_trunk_repeater_0_output``'s M6 run back a neighbour at the distance that the released ``scan_in``
  wire had (a grounded shield, joined to the grid, or one of the new chain nets routed on that track), then
  the ECO configuration whole again. Neither was tried here.
  (Done in eco-3: VSS wires on the released neighbours' tracks; eco-signoff-5 passes every goal.)
- The margin stage's log prints "-893.0 ps" of setup after the split, before the timer has updated; the
  figure is wrong and the line is left as the session wrote it.
- ``make reports`` does not take the ECO configuration's sign-off folder.

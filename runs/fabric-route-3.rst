Top rebuilt on the tile of tile-signoff-8, routed, signed off, and its ECO
=========================================================================

fabric-grt-4 and fabric-route-3
-------------------------------

The top was built again from its floorplan (commit 720b96d) with ``FABRIC_TILE_VIEWS`` naming a copy of the
views of the tile of tile-signoff-8, so that it could start while the tile's hold round ran. The final
tile (tile-signoff-9) differs from those views by up to 6 ps in the hold arcs of ``cfg_context[0..2]``,
``cfg_commit`` and ``hv_in_valid`` and by under 1 ps elsewhere; its LEF is the same. Sign-off timed the top
with the final tile's views. A plain ``make`` rebuilds the top on the tile's own views.

After the tree, ``flow/common/clock_sinks.tcl`` moved 16 sinks to a nearer leaf of their clock and split
``reg_bridge.response_data[0]``, 55.2 um from its leaf, with a buffer halfway (``FLW-0937``, ``FLW-0941``).

.. list-table:: Flow's reports (both corners loaded)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Notes
   * - Tree
     - +5.4 ps
     - +2.5 ps
     - 3,339 hold buffers, 24 balance buffers
   * - Global route
     - +3.7 ps
     - +11.2 ps
     - no overflow (M2 33.4%, M4 43.0%); worst a staging read of tile 1
   * - Detailed route
     - +137.2 ps
     - -10.3 ps (27 endpoints)
     - 0 violations after 7 passes (19,209, 3,548, 2,868, 100, 6, 6, 18, 0), 1 h 23 min on 14 threads,
       412,144 um, 488,730 vias

The detailed route took 1 h 23 min, against 3 h 41 min for fabric-route-2: the fences of the register bus
keep its registers at the seams, where fabric-route-2 had them crowd the middle of the strip.

fabric-signoff-3 (routed database, no ECO)
------------------------------------------

``signoff run signoff/hvr_fabric.toml --record -j 7`` on ``build/fabric/routed.odb`` ended::

   SIGNOFF FAIL hvr_fabric (not signed off): 25 passed; failed: slack; open: equiv, rtl, ir; not applicable: frozen, antenna, rebuilt, faults, record

- slack: setup -17.0 ps at SS on 21 endpoints (staging reads, ``gen_tile[1].staging.select[2]`` to
  ``read_data[12]``, and two counters from ``reg_bus.middle_data[2]``); hold -11.5 ps at FF on 40 endpoints
  in both modes (``reg_bus.middle_read_data[19]`` to ``reg_bridge.response_data[19]`` D).
- clocks passed: clock slew 41.9 ps at TT (fabric-signoff-2: 68.6 ps), port skew 38.0 ps (limit 41.7),
  clock skew 151.6 ps, mean arrival 506.5 ps.
- gatesim passed 24 of 24 on the routed top with the tile's reset-signature guard.
- drc passed (0; 189,544 stock-class markers not judged), lvs, routing, electrical, bench, coverage,
  mutants (100% and 90%) and goals (806.43 Gb/s) passed.
- equiv, rtl and ir stayed open on their 'tool:' rows: 112 chain inputs of tiles 1 to 7, and drop 3.95% VDD
  (27.7 mV at gen_tile[0].tile), 2.09% VSS (14.7 mV at gen_tile[7].tile).
- Cells: 27,250 at synthesis, 25,163 logic cells, 43,054 placed; utilization 83.0%; power 258.5 mW (TT).

The mutants check notes two surviving control mutants: ``rtl/hvr_reg_bus.sv:137``
(``reg_bus.gen_side[1].far_gate.enable`` stuck at 1) and ``rtl/hvr_tenant_tables.sv:32`` (``rst_n`` stuck at
1 as the condition of ``commit_delay <= '0`` in tile 3).

ECO, first round (both corners)
-------------------------------

``make fabric-eco`` with a setup margin of 5 ps and a hold margin of 4 ps read the routed top as sign-off had
(``routed: setup -17.0 ps (21 endpoints), hold -11.5 ps (40 endpoints)``), resized 7 cells and inserted 60
hold buffers (73 cells, 152 nets routed again; router 450, 12, 0 violations). ``signoff run --only slack`` on
its database: hold met (+2.0 ps at FF), setup -16.9 ps on 3 endpoints, the staging reads of tile 7
(``read_word[2]`` to ``read_data[7]``): an AO22x1 of the read multiplexer drives a 15 fF wire at a 240 ps
slew. The round's repair had stalled at -6.1 ps.

ir-placement-3
--------------

``make ir-placement IR_FABRIC_ODB=build/fabric/routed.odb`` on fabric-route-3 and the tile of
tile-signoff-9, at 1.25 times the peak workload, limit 3% (21 mV)::

   tile0     VDD       10.60       7.99      18.59     2.66
   tile0     VSS       10.62       8.11      18.73     2.68
   tile7     VSS        9.85       8.11      17.96     2.57
   top       VDD        9.52       0.00       9.52     1.36
   top       VSS        9.26       0.00       9.26     1.32
   ir_placement: PASS

Tiles 1 to 6 read 17.51 to 17.63 mV (2.50% to 2.52%) on both rails; tile 7 VDD 17.46 mV (2.49%). Maps: ``runs/ir-placement-3-VDD.png``, ``runs/ir-placement-3-VSS.png``.

ECO, second round (slow corner alone) and fabric-signoff-4
----------------------------------------------------------

``flow/fabric/eco_setup.tcl`` (commit 5516808) reads the first round's database with the slow corner alone on
wires extracted again. It read ``after the first round, slow corner: setup -16.9 ps (3 endpoints)``, as
sign-off had, and its repair reached ``setup 5.4 ps (0 endpoints)`` by swapping 5 cells to LVT. A partial
run of ``signoff run --record -j 10`` on that database (fabric-signoff-4) passed slack (setup and hold met)
but failed electrical::

   fail slew/func/SS: 2 pins over; worst _34521_/B 0.3672 ns (at most 0.32), wire13570/Y 0.3632 ns (at most 0.32)

It was stopped there. The first round, with both corners loaded, had not seen these pins. The slow-corner
round now runs ``repair_design`` first (commit fec919d): it found 1 slew violation and resized 1 cell, then
the setup repair swapped the same 5 cells to LVT (``eco: 6 cells added or resized``; router 74, 1, 0
violations). A second ``repair_design`` after the setup repair had stopped the round with RSZ-0074 (a net
without global route) and was taken out.

fabric-signoff-5 (final database of the two-round ECO)
------------------------------------------------------

``signoff run signoff/hvr_fabric.toml --record -j 13`` on ``build/fabric/final.odb`` (commit fec919d; the
configuration now names the ECO's final database and GDS) ended::

   SIGNOFF OPEN hvr_fabric (not signed off): 26 passed; open: equiv, rtl, ir; not applicable: frozen, antenna, rebuilt, faults, record

Everything failed is on a pending row with a 'tool:' reason (the 112 rewired chain inputs for equiv and
rtl; the drop drawn at the tile instances for ir). Figures recorded in runs/signoff.csv:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup, func, SS / TT / FF; shift SS
     - +5.4 ps (``gen_tile[6].staging.select[4]`` to ``read_data[18]``) / +89.5 / +133.6; +6,243 ps
   * - Hold, SS / TT / FF, both modes
     - +28.3 / +16.8 / +2.0 ps (``hv_in_valid`` to ``gen_tile[0].tile/hv_in_valid`` at FF)
   * - Electrical
     - met (13 of 13)
   * - Clock slew (TT), port skew, clock skew, mean arrival
     - 41.9 ps, 38.2 ps (limit 41.7), 153.1 ps, 506.6 ps
   * - IR drop (tool: row)
     - VDD 3.95% (27.7 mV at gen_tile[0].tile), VSS 2.09% (14.7 mV at gen_tile[7].tile)
   * - DRC, LVS, routing
     - pass (189,660 stock-class markers not judged), pass, 0 violations
   * - Cells, utilization, power
     - 43,120 placed, 83.0%, 258.5 mW (TT, workload)
   * - gatesim, bench, coverage, mutants, goals
     - 24 of 24; 16 of 16; pass; 100% and 90% (survivors 98 and 99 as in fabric-signoff-3); 806.43 Gb/s

On the same database ``make scan-shift-fabric`` passed (17 of 17 chains, 67,283 scan flops, lengths 100 to
4,206) and ``make check-scan-exceptions`` passed (16 chains, 128 tile chain inputs).

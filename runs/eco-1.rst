Release 1.0.1 ECO, first session (eco-1)
=======================================

Release 1.0 rebuilt
-------------------

The build folder was empty at the start, so release 1.0's databases were rebuilt first, from an empty
``build/`` at commit a9f9bd3 onwards (no stage input of release 1.0 differs between 5f55780, the release
commit, and the later commits of this record): ``make tile-views`` and ``make fabric-synth`` from 11:28 UTC,
then ``make fabric-views``, which ran the top from its floorplan through its four ECO rounds (final database
at 16:34 UTC). The tile's whole sign-off ran on the rebuilt tile (``signoff run signoff/hvr_tile.toml -j 4``):
SIGNOFF PASS, 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults.

::

   76fb003b40efc74f3def6623298b82ee36489a1a7dad25b3e16bfe904f694a13  build/tile/final.odb
   da44311dbd5d3fb785027f70ce7dd5ee5a15b2aa030038f9a60013d56027856c  build/fabric/final.odb

Both equal release 1.0's databases: reports-fabric-signoff-8 gives their sha256 as 76fb003b40efc74f and
da44311dbd5d3fb7. As in release 1.0, the top's first and second ECO rounds stopped on a pin without an access
point and routed every net again (first round:
``gen_tile\[0\].staging.gen_context\[3\].gen_word\[3\].stored\[3\]$_DFF_P_/SE``), and the fourth round did not.

``make release-hashes-record`` then wrote ``eco/release-1.0.sha256`` from this build: the sha256 of the 20
stage hash files of both levels and of both final databases. ``make check-release-hashes`` compares them
(22 files, 0 failures, PASS); its failing case (a stage hash changed, a database missing) is in CI.

Pins of the released top against the limits
-------------------------------------------

``make eco-tile-pins-before``: ``make tile-pins`` on release 1.0's top views (``build/fabric/views``) with the
limited tile views, ``constraints/hvr_fabric.sdc`` in its flow mode (``scan_en`` free). Worst of each group
over the eight tiles:

.. list-table:: Release 1.0, tile pins (slow corner / fast corner)
   :header-rows: 1

   * - Group
     - Limit
     - Worst
     - Pins over
   * - ``hv_in_*`` (header spine)
     - 300 ps
     - 36.1 ps (tile 4) / 16.0 ps
     - 0
   * - ``result_*``
     - 300 ps
     - 15.5 ps / 7.3 ps
     - 0
   * - ``cfg_*``
     - 200 ps
     - 145.2 ps (tile 6, ``cfg_context[1]``) / 73.3 ps
     - 0
   * - ``rst_n``
     - 75 ps
     - 138.9 ps (tile 1) / 86.8 ps
     - 8 / 3
   * - ``scan_en``
     - 300 ps
     - 84.0 ps (tile 0) / 80.2 ps
     - 0
   * - ``scan_in*``
     - 300 ps
     - 1,132.1 ps (tile 0, ``scan_in[10]``) / 1,080.2 ps
     - 16 / 16, all on tile 0
   * - ``clk`` (not judged)
     - none
     - 80.9 ps (tile 1) / 67.2 ps
     -
   * - ``hv_out_*``
     - 40 fF
     - 4.22 fF / 4.29 fF
     - 0
   * - ``key_*``
     - 40 fF
     - 13.07 fF (tile 4, ``key_valid``) / 13.14 fF
     - 0
   * - ``blk_*``
     - 40 fF
     - 22.57 fF (tile 5, ``blk_valid``, 20.68 fF of it wire) / 22.68 fF
     - 0
   * - ``scan_out*``
     - 40 fF
     - 17.67 fF (tile 7, ``scan_out[13]``, 16.94 fF of it wire) / 17.78 fF
     - 0

Over their limits: the 16 ``scan_in`` pins of tile 0 (460.4 to 1,132.1 ps at the slow corner) and the
``rst_n`` pins of all eight tiles (103.5 to 138.9 ps). Each ``reset_tile_n[k]`` net runs from the reset
pipeline in the strip to nine cells of the strip and to tile k's ``rst_n`` pin. Under the case analysis of
``func`` and ``shift`` the timer still gives the eight tile ``scan_en`` pins a slew (84.0 ps at most at the
slow corner); this check times them with ``scan_en`` free, and they are within 300 ps.

Sign-off reads the limits from the Liberty
------------------------------------------

``make eco-electrical-fails`` ran the ECO configuration with ``--only electrical`` on release 1.0's final
database (``-D top=build/fabric``), each run in its own folder under ``build/signoff``.

With the limited views and the released SDC (``eco_electrical_release``): electrical FAIL, 6 of 13 items.
The SDC states no design slew limit, so the figure "at most 0.3" is the Liberty's::

   fail slew/func/SS: 24 pins over; worst gen_tile[0].tile/scan_in[10] 1.132 ns (at most 0.3), gen_tile[0].tile/scan_in[5] 1.037 ns (at most 0.3)
   fail slew/func/TT: 23 pins over; worst gen_tile[0].tile/scan_in[10] 1.098 ns (at most 0.3), gen_tile[0].tile/scan_in[5] 1.01 ns (at most 0.3)
   fail slew/func/FF: 19 pins over; worst gen_tile[0].tile/scan_in[10] 1.08 ns (at most 0.3), gen_tile[0].tile/scan_in[5] 0.9955 ns (at most 0.3)
   fail slew/shift/SS: 24 pins over; (the same pins as func/SS)
   fail slew/shift/TT: 23 pins over;
   fail slew/shift/FF: 19 pins over;

The 24 pins at SS are the 16 ``scan_in`` and 8 ``rst_n`` pins that the own check lists; sign-off's figures
equal its figures (1.132 ns and 1,132.1 ps at ``scan_in[10]``).

With views whose only limit is a load of 20 fF on every output, below the 22.57 fF that release 1.0 puts on
tile 5's ``blk_valid`` (``eco_electrical_load``): electrical FAIL, 6 of 13 items::

   fail capacitance/func/SS: 1 pins over; worst gen_tile[5].tile/blk_valid 22.57 fF (at most 20)
   fail capacitance/func/TT: 2 pins over; worst gen_tile[5].tile/blk_valid 22.61 fF (at most 20), gen_tile[5].tile/blk_tenant[1] 21.02 fF (at most 20)
   fail capacitance/func/FF: 2 pins over; worst gen_tile[5].tile/blk_valid 22.68 fF (at most 20), gen_tile[5].tile/blk_tenant[1] 21.09 fF (at most 20)
   (shift: the same)

``scripts/eco_electrical_items.py`` reads both ``report.json`` files and requires the failing items to name
tile 0's ``scan_in`` pins and a capacitance; both pass.

The ECO's SDC states no design-wide ``set_max_transition``. Such a limit would also flag the ``scan_in``
pins, so a failing run would not show that the Liberty's limits are read (design review, finding E3).

Chain 16 in ``func``
--------------------

sta on release 1.0's views at the slow corner in ``func`` (the top's netlist and SPEF, the tile's Liberty,
``constraints/hvr_fabric.sdc``): the path from ``scan_in[16]`` to its first flop
(``reg_bridge.fabric_echo_sync.first_stage``, SI) has 159.7 ps of slack, and the path to ``scan_out[16]``
36.7 ps. The specification keeps chain 16's pins beside its flops.

The ECO's plan
--------------

A development trial of ``eco/repeaters.tcl`` on the routed top before its ECO rounds (``build/fabric/routed.odb``,
extracted; not a release database) found the same nets over and laid 85 repeaters on 24 nets: four or five
along each ``scan_in`` net (BUFx4 or BUFx6f in the strip's upper rows about 95 um apart, sized to at most
100 ps at their loads on wires estimated from placement, and a BUFx2 in the margin row beside tile 0's west
pin, about 25 to 30 ps at the pin), and one BUFx2 beside each tile's ``rst_n`` pin (about 28 ps at the pin).
Its round stopped on the pin without an access point that release 1.0's first round also stopped on, and the
round helper ended it, as it is meant to.

On release 1.0's final database (``make eco`` at commit 5dce590) the same plan was made: 85 repeaters on
24 nets, sized to 24 BUFx2, 36 BUFx4 and 25 BUFx6f, with estimated slews of 22.3 to 99.6 ps at their loads.
The session read setup +13.3 ps and hold +2.8 ps with both corners loaded before the edit. Only the new cells
were legalized; 109 nets had their wires removed and were routed (the 24 nets' own wires and the 85 new
nets), and the router passed the start of its first iteration, where the trial had stopped, with no pin
without an access point::

   [INFO FLW-0931] eco: 85 cells added or resized, 109 nets routed again
   [INFO FLW-0936] eco: 109 nets without wires after global routing
   [INFO DRT-0199]   Number of violations = 1367.
   [INFO DRT-0199]   Number of violations = 43.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DPL-0001] Placed 63800 filler instances.

The final report and GDS followed; ``build/fabric_eco/final.odb`` was written at 17:08 UTC. The top flow's own
timing report on it (flow constraints with their hold margins, ``project/final_timing.txt``) reads exactly what
it reads on release 1.0's final database: wns +142.6 ps, whs -10.5 ps on 299 endpoints against the flow's
margins. On that database, ``signoff run signoff/hvr_fabric_eco.toml --only electrical,frozen -j 4 --out
build/signoff/eco_electrical_after`` (at commit 5dce590, with the limited views):

- electrical PASS, 13 of 13: no pin over its limit at any corner in either mode; the tiles' ``rst_n`` pins
  read 19.0 ps at the typical corner and 14.4 ps at the fast (limit 75 ps); the worst kit pin 0.2864 ns at
  the slow corner (limit 0.32).
- frozen: ports, logic, clock_tree, placement, pins, pin_order and outline pass with 0 changes; cells_added
  85, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 112. It failed on one item: the
  configuration then excepted ``FILLER*``, and no filler changed (the refill put them back under the same
  names and places), so the unused exception failed. The exception was taken out of the configuration.

The whole run of the ECO configuration, its pin list, flat timing and the other checks on this database had
not run when this record was written.

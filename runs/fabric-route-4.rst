Top rebuilt with the scan chains restitched and the trunk on M6 and M7
======================================================================

fabric-grt-5 and fabric-route-4
-------------------------------

The top was built again from synthesis, with the flow of commit 456515f (floorplan to tree unchanged since
cbc3e05), on the views of the signed-off tile (tile-signoff-9, the tile flow's own ``build/tile/views``, no
copy). Three changes came from flat-1 and from sign-off's equiv and rtl rows:

- The strip's core-domain flops are stitched at the tails of chains 0 to 15, after tile 7, and every tile
  chain pin is joined as the RTL joins it. Each chain's strip segment runs west from tile 7 through its band
  and turns back east to ``scan_out[c]``. After placement the 11,051 strip hops add up to 24.8 mm, about
  2.2 um a hop; chains 0 to 15 take 684 to 687 strip flops (``FLW-0921``), 4,196 to 4,207 flops in all.
- The trunk and the tree's inner nets may use M6 and M7 only (``set_routing_layers -clock M6-M7``). The
  global router applies that range to clock nets that reach no register clock pin.
- The flow's constraints hold ``hv_in_*`` and ``result_*`` 10 ps beyond their budgets.

The global route's hold pass stalled twice on one scan hop, from ``gen_tile[4].staging.cfg_entry[9]`` to
``gen_tile[3].staging.gen_context[1].gen_word[5].stored[28]`` SI, whose two flops hang on the clock roots of
two columns. It stood 7.4 ps above zero, inside the 12 ps margin, and the pass added a buffer an iteration
with no gain there::

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
         590 |       0 |     710 |            0 |    +0.1% |  -4.581 |  -5.080 | gen_tile[3].staging.gen_context[1].gen_word[5].stored[28]$_DFF_P_/SI
        1410 |       0 |    1539 |            0 |    +0.1% |  -4.581 |  -5.080 | gen_tile[3].staging.gen_context[1].gen_word[5].stored[28]$_DFF_P_/SI

Both runs were stopped. ``-max_iterations 500`` did not bound the pass. The hold pass now runs apart from the
setup pass with at most 2% of the cells in new buffers, and its RSZ-0060 stop is caught (``FLW-0943``):
815 hold buffers, the ECO repairs what is left.

.. list-table:: Flow's reports (both corners loaded)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Notes
   * - Placement
     - -85.8 ps
     - -31.5 ps
     - before the tree
   * - Tree
     - +1.6 ps
     - +3.3 ps
     - 4,334 hold buffers
   * - Global route
     - -6.1 ps (1 endpoint)
     - -4.5 ps (2 endpoints)
     - no overflow (M2 37.6%, M4 42.8%, M6 21.7%), 493,848 um; 815 hold buffers

The global route's guides put the trunk's root, repeaters and halves on M6 (100 to 201 um each). The quarter
nets, which reach the tile clock pins, take the signal layers and lie mostly on M6 too, apart from
``clock_trunk_quarter_0`` (67 um of M4 in its guides).

The detailed route ended with no violation after 7 passes (18,384, 3,454, 2,645, 88, 6, 6, 6, 0), 1 h 14 min
on 14 threads, 405,021 um of wire (M6 56,063 um) and 471,917 vias. The flow's routed report, with both
corners loaded and the flow's 10 ps hold margin on the header and result inputs, reads setup +142.6 ps and
hold -10.5 ps on 312 endpoints; it is not a figure of record.

Checks on the routed database, before its ECO
---------------------------------------------

Views of ``routed.odb`` were written one corner a session into a scratch folder, and the project's checks
read them with the tile of tile-signoff-9.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - sign-off, ``--only equiv,rtl`` (so-equiv-3), on ``routed.odb``
     - both PASS, 6 of 6 items each, compared with ``scan_en`` = 0; "nothing fails under the pending row
       hvr_fabric:equiv:macros" and the same for rtl
   * - ``make clock-insertion`` (flat-2)
     - PASS. Slow: 492.3 to 560.9 ps, skew 68.5 ps. Fast: 301.6 to 354.9 ps, skew 53.4 ps. Both modes alike
   * - ``make flat-timing`` (flat-2)
     - FAIL, as expected before the ECO. Setup -24.6 ps on 27 endpoints (``func``, slow), staging reads such
       as ``gen_tile[1].staging.read_data[9]``. Hold -1.8 ps on 3 endpoints (fast, both modes), among them
       the scan hop on which the global route's hold pass stalled
   * - ``make check-scan-exceptions`` (top alone)
     - PASS, 16 chains, 128 tile chain inputs: 16 from the ``scan_in`` ports, 112 from the previous tile
   * - ``make scan-shift-fabric``
     - PASS, 17 of 17 chains traced and shifted, 67,283 scan flops, 100 to 4,205 flops a chain

Insertion to the tile flops came down from 622.1 ps (flat-1) to 560.9 ps at the slow corner. Tiles 0 to 3 are
still clocked about 20 ps after tiles 4 to 7, against 50 ps in flat-1, because ``clock_trunk_quarter_0`` and
part of the root net lie on M4: the quarter nets reach the tile clock pins and so keep the signal layers.

The ECO
-------

The first ECO round crashed in its setup repair (signal 11 in ``rsz::Resizer::stitchTrees``, called from
``UnbufferMove``) after 22 iterations at -6.4 ps. Setup is now repaired without buffer removal, and hold in
a pass of its own whose RSZ-0060 stop is caught. Started again at commit 34dc931, the first round read the
routed top at setup -24.6 ps (27 endpoints) and hold -1.4 ps (2 endpoints) with both corners loaded, changed
56 cells (6 hold buffers) and routed 104 nets again to 0 violations.

The second round (slow corner alone, ``6_0_eco_setup.log``, run to its end at commit 3296749)::

   [INFO FLW-0930] after the first round, slow corner: setup -4.5 ps (1 endpoints), hold 20.5 ps (0 endpoints)
   [INFO FLW-0930] setup repaired, slow corner: setup 7.2 ps (0 endpoints), hold 20.5 ps (0 endpoints)
   [INFO FLW-0931] eco: 8 cells added or resized, 4 nets routed again
   [INFO FLW-0939] eco: no access point at gen_tile\[2\].staging.gen_context\[4\].gen_word\[4\].stored\[23\]$_DFF_P_/SE; all 44196 routed nets routed again

The router stopped on a pin of an untouched net (DRT-1231), so every net was routed again along its guides
(0 violations). The new wires moved the staging reads by about 20 ps, and the sign-off of that database,
fabric-signoff-6, ended SIGNOFF FAIL on two items besides the open ``ir`` row:

- ``slack setup/func/SS``: -12.4 ps, ``gen_tile[4].staging.select[2]`` to ``read_data[11]``, 1 of 28,603
  endpoints; hold +3.1 ps at FF in both modes;
- ``electrical slew/*``: one pin, ``gen_tile[4].staging.cfg_context[0]`` D, 0.334 ns (SS) against 0.32 ns.

Two rounds were added, each seen to leave the wires it does not need alone:

- The third round (commit 9eaf899, ``flow/fabric/eco_swap.tcl``) swaps RVT cells to their LVT twins, which
  have the same outline, pins and obstructions in the LEF (only the threshold implant differs), on every
  path within 20 ps of setup and at every driver of a pin within 20 ps of the slew limit, unless the cell's
  output has under 10 ps of hold. Both corners loaded; its timer read the database as sign-off did::

     [INFO FLW-0930] after the second round: setup -12.4 ps (1 endpoints), hold 2.8 ps (0 endpoints)
     [INFO FLW-0930] pass 1, 56 cells swapped: setup 11.1 ps (0 endpoints), hold 2.8 ps (0 endpoints)
     [INFO FLW-0931] eco: 75 cells swapped to LVT, no net routed again
     [INFO FLW-0930] swapped: setup 13.3 ps (0 endpoints), hold 2.8 ps (0 endpoints)

  Its sign-off, fabric-signoff-7 (stopped during ``drc`` once the next round was ready), passed ``slack``
  (30 of 30) and still failed the one slew pin, at 0.330 ns: the swap of its driver, the repeater
  ``wire8291`` (BUFx16f), gained only 4 ps, since the net is long, not the driver weak.
- ``wire8291`` stood at the die's north edge (497.4, 115.2 um) while the buffer driving it and the flop it
  drives sit in the strip, at y = 14 and 21 um: its nets ran about 200 um up and back, its output net alone
  101 um. The fourth round (commit bd124f0, ``flow/fabric/eco_move.tcl``) places such a repeater again at
  the middle of its driver and loads and routes its two nets again::

     [INFO FLW-0949] eco: slew 330.1 ps, hold 236.6 ps at gen_tile[4].staging.cfg_context[0]$_DFF_P_/D: repeater wire8291 from (497.4, 115.2) to (449.0, 17.6) um
     [INFO FLW-0931] eco: 1 cells added or resized, 2 nets routed again
     [INFO DRT-0199]   Number of violations = 0.

  The router took three passes (12, 2, 1, then 0 violations) and found no pin without access, so no other
  net was routed again.

The scan inputs that reach tile 0 are long too: ``scan_in[k]`` enters at the middle of the south edge
(x = 360 to 373 um) and its input buffer drives tile 0's west pins (x = 5 um) over about 450 um, for up to
1.16 ns of slew at the tile pin (``gen_tile[0].tile/scan_in[10]``, slow corner, the third round's log).
Sign-off's slew check did not report these pins, which are inputs of the hardened tile, whose Liberty view
sets no ``max_transition``; the specification's 0.32 ns limit applies to them all the same. Shift runs at
10 ns, but the nets are left unbuffered: an open weakness, listed in the README.

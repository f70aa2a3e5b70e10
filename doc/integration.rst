Integration notes
=================

The header-vector remap fabric ``hvr_fabric`` is delivered to the chip as one hardened block. Inside it the
tile ``hvr_tile`` is a hardened block of its own, placed eight times in one row, all in orientation R0 and
without parameter override. What is seen at the ports and registers is specified in the interface page
(Interface), and the structure, floorplan and derivations in the specification. This page gives what the
chip needs to place, supply, clock, reset and test the block, and the views that it is delivered with.

Measured figures name the run that gave them, and each run is recorded under ``runs/``. The state of
sign-off is given in the README.

Placement and pins
------------------

The block lies under the eight match-action stages that it serves, with the stages above its north edge and
stage s directly above tile s. The header vector comes from the west and leaves to the east. The AHB-Lite
interconnect, clocks, resets and scan enable reach the middle of the south edge, and the core scan chains
enter the south edge beneath tile 0 and leave it beneath tile 7.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Block
     - 805 um by 116.016 um
     - fabric-place-0
   * - Tile s, s = 0 to 7
     - 95 um by 90.72 um, origin at x = 5 + 100s um, y = 23.18 um
     - specification (Floorplan)
   * - Stage s
     - above x = 5 + 100s to 100 + 100s um
     - specification (Floorplan)
   * - Channels between tiles
     - 5 um
     - specification (Floorplan)
   * - Strip of the top's own logic
     - 795 um by 20.79 um along the south edge, from y = 1.08 um
     - specification (Floorplan)
   * - Routing
     - signals on M1 to M7, M8 and M9 for power only. The LEF obstructs M1 to M9 over the whole outline
     - specification (Floorplan)

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Position
   * - West
     - ``hv_in_valid``, ``hv_in_tenant[6:0]``, ``hv_in_data[511:0]``
     - 520
     - M4
     - at the heights of tile 0's west pins
   * - East
     - ``hv_out_valid``, ``hv_out_tenant[6:0]``, ``hv_out_data[511:0]``
     - 520
     - M4
     - at the heights of tile 7's east pins, each bit at the height of its ``hv_in`` bit
   * - North, stage s, west half of tile s
     - ``key_valid[s]``, ``key_tenant[7s+6:7s]``, ``key_data[64s+63:64s]``
     - 72 a stage, 576 in all
     - M5
     - straight above tile s's key pins
   * - North, stage s, east half of tile s
     - ``result_valid[8s+7:8s]``, ``result_data[64s+63:64s]``
     - 72 a stage, 576 in all
     - M5
     - straight above tile s's result pins
   * - South, middle
     - AHB-Lite: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``,
       ``hready``, ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - 86
     - M5
     - inputs west of the clocks, outputs east of them
   * - South, middle
     - ``clk``, ``hclk``, ``rst_n``, ``hresetn``
     - 4
     - M5
     - ``clk`` at x = 402.5 um, the middle of the edge, with ``hresetn`` and ``hclk`` west of it and
       ``rst_n`` east
   * - South, middle
     - ``scan_in[16]``, ``scan_en``, ``scan_out[16]``
     - 3
     - M5
     - ``scan_in[16]`` at the west end of the group, ``scan_en`` and ``scan_out[16]`` at the east end
   * - South, beneath tile 0
     - ``scan_in[15:0]``
     - 16
     - M5
     - ``scan_in[c]`` at x = 5.004 + 0.48c um, from the west end of tile 0
   * - South, beneath tile 7
     - ``scan_out[15:0]``
     - 16
     - M5
     - ``scan_out[c]`` at x = 792.78 + 0.48c um, up to the east end of tile 7

From west to east the south pins run ``scan_in[15:0]`` beneath tile 0, then at the middle ``scan_in[16]``,
the AHB-Lite inputs, ``hresetn``, ``hclk``, ``clk``, ``rst_n``, the AHB-Lite outputs, ``scan_en`` and
``scan_out[16]``, and last ``scan_out[15:0]`` beneath tile 7. The south pins stand on M5 tracks 0.48 um apart.
HBURST, HPROT and HMASTLOCK are not ports, and ``htrans[0]`` is not read, since the slave treats NONSEQ like
SEQ and BUSY like IDLE.

Release 1.1 moves the core chains' scan ports. In releases 1.0 and 1.0.1 ``scan_in[15:0]`` stood at the west
end of the middle group (x = 368.412 to 375.612 um) and ``scan_out[15:0]`` at its east end (x = 420.252 to
427.452 um). In release 1.1 they stand beneath tile 0 (x = 5.004 to 12.204 um) and beneath tile 7 (x = 792.78
to 799.98 um), each in chain order from west to east, so that each chain input reaches tile 0 over about
130 um at most instead of 450 um (specification, Floorplan). Every other pin keeps its release 1.0 place. The
middle group keeps the slots of the moved ports empty, so ``scan_in[16]`` stays at x = 376.092 um and
``scan_out[16]`` at x = 427.932 um, beside chain 16's flops.

The tile's own pins, for a chip team that reads the tile's views, are given below. The top joins its M7
straps to the tile's M6 supply pins at every crossing, and no signal of the top crosses a tile on M6 or below.

.. list-table:: Tile abstract
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 95 um by 90.72 um (specification, Floorplan). The LEF gives the outline that was built
   * - Signal routing
     - M1 to M6 only, with the whole outline obstructed on M1 to M6
   * - Supply pins
     - VDD and VSS straps on M6 across the tile
   * - West and east
     - 520 header inputs and 16 scan inputs west, 520 header outputs and 16 scan outputs east, on M4. Each
       header bit has the same height on both edges
   * - North
     - 72 key outputs over the west half and 72 result inputs over the east half, on M5
   * - South
     - 164 configuration inputs and 12 blocked-write outputs on M5, with ``clk``, ``rst_n`` and ``scan_en`` at
       the middle (x = 52.5 + 100s um in the block, specification, Clock plan)

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Functional period
     - Shift period
     - Reaches
   * - ``clk``
     - core
     - 833 ps (1.2 GHz)
     - 10 ns
     - the eight tiles and the strip
   * - ``hclk``
     - fabric, AHB-Lite
     - 3,333 ps (300 MHz)
     - 10 ns
     - the fabric-domain flops at the middle of the strip

The periods are the specification's (Clocks and modes). ``clk`` may run at any period of 833 ps or more and
``hclk`` at any period of 3,333 ps or more, and the line rate of 800 Gb/s needs ``clk`` at 840 ps or less. The
two clocks are asynchronous to each other. Both must run during either reset and the handshake after it, because
that handshake returns the register bridge to idle across both domains. At other times ``hclk`` may stop while no
transfer is in progress. The top drives ``clk`` from its pin along a balanced trunk in the strip to the clock pin
at the middle of each tile's south edge, and each tile builds its own tree from there. The limits from the
``clk`` pin to any flop in any tile are 595 ps of insertion and 100 ps of skew, in both modes at the slow and the
fast corner (specification, Clock plan).

Insertion at the key and result ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The key and result ports of stage s are driven and captured by registers of tile s (K3 and R0), and the
fabric's port budgets count from the mean clock arrival at its port registers. Each stage must therefore
clock its own key and result registers with the same insertion from the chip's clock as tile s has from the
``clk`` pin, since the two exchange key and result in every cycle. Sign-off of the top times the tiles by
their Liberty view and counts only its own registers. The flat run times every flop of the eight tiles.

.. list-table:: Clock insertion of the final top, ``func`` and ``shift`` alike
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
     - Run
   * - Mean arrival at the top's own registers in ``func``, reference of the port budgets in sign-off
     - 423.0 ps
     - not reported
     - fabric-signoff-12
   * - Insertion to the flops of the eight tiles
     - 491.1 to 525.9 ps
     - 296.9 to 323.9 ps
     - flat-9
   * - Skew over the flops of the eight tiles
     - 34.8 ps
     - 27.0 ps
     - flat-9
   * - Insertion to the top's own flops on ``clk``
     - 404.2 to 496.7 ps
     - 244.4 to 301.7 ps
     - flat-9
   * - Spread within one tile
     - 26.6 ps in each tile
     - 20.4 ps in each tile
     - flat-9
   * - Mean arrival inside the tile, from its own ``clk`` pin
     - 233.0 ps
     - not reported
     - tile-signoff-14
   * - ``hclk`` to its 102 flops
     - 161.6 to 170.0 ps
     - 93.5 to 100.3 ps
     - reports-fabric-signoff-12

.. list-table:: Arrival of the trunk at each tile's clock pin, ps (reports-fabric-signoff-12)
   :header-rows: 1

   * - Corner
     - Tile 0
     - Tile 1
     - Tile 2
     - Tile 3
     - Tile 4
     - Tile 5
     - Tile 6
     - Tile 7
     - Spread
   * - Slow
     - 262.7
     - 262.5
     - 263.7
     - 269.7
     - 266.1
     - 266.5
     - 267.1
     - 267.5
     - 7.2
   * - Typical
     - 200.0
     - 199.8
     - 199.9
     - 206.0
     - 201.8
     - 202.1
     - 202.7
     - 203.1
     - 6.2
   * - Fast
     - 164.5
     - 164.3
     - 163.9
     - 169.9
     - 165.4
     - 165.7
     - 166.3
     - 166.8
     - 6.1

An earlier build (flat-1) clocked tiles 0 to 3 about 50 ps after tiles 4 to 7, because the router laid the
west half of the trunk on M4 (design review, finding L6), and the largest insertion, 622.1 ps in tile 3, was
over the 595 ps limit; release 1.0's top still spread the tile pins over 28.9 ps, with one quarter net partly
on M4 (fabric-route-4). The trunk, its inner nets and its quarter nets now keep their layers by construction,
and the arrivals at the tile pins spread over 3.7 ps at the slow corner, within the 30 ps that the
specification allows between tile pins.

Port budgets
~~~~~~~~~~~~

The budgets are the part of the cycle that lies outside the fabric, counted from the mean clock arrival at
the fabric's port registers in ``func`` (specification, Timing budgets). Minimum delays are 0 at every port in
both sign-off modes. Drivers and loads are those of the SDC view of each mode.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside budget
     - The neighbour must
   * - ``hv_in_*``
     - ``clk``
     - 375 ps, input
     - drive a vector in any cycle, with no backpressure, within 375 ps of its clock edge
   * - ``hv_out_*``
     - ``clk``
     - 375 ps, output
     - accept a vector in any cycle, with 375 ps for its wire and setup
   * - ``key_*`` of stage s
     - ``clk``
     - 290 ps, output
     - sample the key at the edge that ends the cycle in which it is driven, with 290 ps for its wire and setup
   * - ``result_*`` of stage s
     - ``clk``
     - 290 ps, input
     - drive the result lanes exactly three cycles after the key, within 290 ps of its clock edge. Lanes in
       any other cycle are ignored
   * - AHB-Lite, and the rise of ``hresetn``
     - ``hclk``
     - 1,500 ps, input and output
     - use word transfers. Other sizes and unaligned addresses are answered with ERROR. The fall of
       ``hresetn`` has no timing
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``clk``, ``hclk`` (chain 16)
     - 3,000 ps of the 10 ns shift period
     - shift at the tester's 10 ns period

In ``shift`` the functional ports keep their ``func`` budgets against the 10 ns period. The tile's own
budgets (425 ps on the header ports, 340 ps on key and result) are derived in the specification and carried
by the tile's views.

Resets and boot
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Kind
     - Minimum low
     - Minimum high between two resets
   * - ``rst_n``
     - asynchronous, active low, synchronized inside the block by two flops and then piped to every core
       register in three stages
     - 6 ``clk`` cycles (5.0 ns)
     - 9c + 8h, 41 ``clk`` cycles (34.2 ns) at the nominal periods
   * - ``hresetn``
     - active low, asserted at any time, released on an ``hclk`` edge within the AHB-Lite input budget;
       sampled inside the block by one register
     - 1 ``hclk`` cycle for a fall within the AHB-Lite input budget, 2 ``hclk`` cycles (6.7 ns) for a fall at
       any time
     - 8c + 7h in whole ``hclk`` cycles, 9 cycles (30.0 ns) at the nominal periods

The figures are the specification's (Derived figures), with c and h the real periods of ``clk`` and ``hclk``.
The cycle counts between two resets suffice while h is from 4c to 5.25c (specification, Time between resets).
At the nominal periods h is exactly 4c, so a ``clk`` slower than nominal with ``hclk`` at its nominal period
needs more than 9 ``hclk`` cycles between two ``hresetn`` pulses.

Either reset alone, or both together, may be applied at any time, also in the middle of traffic or of a
register access, and the interface page (Reset) gives what each does. While ``hresetn`` is low the master drives
IDLE, as AHB-Lite requires. The boot order is as follows.

#. Bring up the supply, then start ``clk`` and ``hclk``.
#. Hold ``rst_n`` and ``hresetn`` low for at least their minimum lengths, with both clocks running. The
   specification sets no order between the two releases.
#. A vector sampled on ``hv_in`` at the seventh rising ``clk`` edge after ``rst_n`` rises, or later, is
   accepted. Earlier vectors may be dropped.
#. A register transfer whose address phase is sampled 6c + 7h (28.3 ns) or more after ``rst_n`` rises is
   answered OKAY, after the wait states of the access itself. Earlier transfers are answered with ERROR. A
   transfer sampled at the first ``hclk`` edge after ``hresetn`` rises is served. After ``hresetn`` alone it
   waits at most 4c + 5h (20.0 ns) before the bridge takes it. When the two resets overlap, the later of the
   two bounds applies.
#. Every context of every tile is empty after a core reset, so keys are zero and every result lane is
   blocked and counted. Software stages each tenant's entries and commits them through ``COMMIT``, after
   which the tenant's vectors are keyed and written back.

For a reset of length L the bound from the rise of ``rst_n`` is max(12c + 7h - L, 8c + 3h): 28.3 ns at 6c,
16.7 ns from 20 ``clk`` cycles on (specification, Resets).

Supply
------

VDD and VSS enter only through the package's bump array. There is no supply ring and there are no supply
pads.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Source
   * - Bump array
     - 50 um pitch in both directions over the whole die, VDD and VSS in a checkerboard, centred on the die
     - specification (Power plan)
   * - Rows and columns
     - rows at y = 8, 58 and 108 um, 16 columns at x = 27.5 + 50k um, two over each tile
     - specification (Power plan)
   * - Bumps
     - 24 a net, on a same-net pitch of 70.7 um
     - specification (Power plan)
   * - Landing
     - each bump on the M9 straps of its own net within a 16 um square. ``signoff/hvr_fabric_sources.toml``
       lists the landing points, which are the sources of the IR analysis
     - specification (Power plan)
   * - Power at the peak workload, typical corner
     - 238.3 mW for the block, of which 230.7 mW in the eight tiles and 28.8 mW in each tile
     - fabric-signoff-12, tile-signoff-15
   * - Current per rail at the peak workload
     - 340 mA at 0.70 V, and 425 mA at 1.25 times the workload
     - from the power of fabric-signoff-12

The limit is a static drop of 3% on each rail (21 mV) at 1.25 times the peak workload's power, at every tile
placement. Sign-off measures at the workload's own power, where the limit is 3% / 1.25 = 2.4%, and the top
and the tile share that equally (specification, Power plan). The tile is fed where the top's M7 straps cross
its M6 straps, so the two drops add without a gap. The analysis takes each bump landing as an ideal source,
so the drop in the package and the bumps is not part of these figures.

.. list-table:: Static drop
   :header-rows: 1

   * - Part
     - Limit
     - Measured
     - Run
   * - Tile, at the workload
     - 1.2%
     - 0.84% (5.87 mV, the worse rail)
     - tile-signoff-15
   * - Top at the tiles' feed points, at the workload
     - 1.2%
     - 1.11% VDD, 1.00% VSS, on the floorplan without the top's own cells drawing
     - fabric-grid-probe-1
   * - Top in sign-off, each tile's current drawn at its centre line
     - 1.2%
     - 3.63% VDD (25.4 mV at ``gen_tile[0].tile``), 1.93% VSS (13.5 mV at ``gen_tile[7].tile``), open on a
       'tool:' row (Open items)
     - fabric-signoff-12
   * - Top's own cells in sign-off's voltage files, tile instances left out, at the workload
     - 1.2%
     - 1.046% VDD (7.32 mV), 1.023% VSS (7.16 mV), by ``make ir-own-cells``
     - fabric-signoff-12
   * - Top and tile together at each placement, 1.25 times the workload
     - 3%
     - 2.31% to 2.41%, worst tile 0 on VSS (16.88 mV)
     - ir-placement-9
   * - Top's own cells, 1.25 times the workload
     - 3%
     - 1.20% VDD, 1.10% VSS
     - ir-placement-9

``make ir-placement`` gives the drop at each placement on the final databases of both levels, and draws maps
of both rails at 1.25 times the peak workload into ``build/ir/maps``. ``make ir-placement-maps`` lists the
four maps and runs the analysis first where its inputs have changed. The maps of the top show its drop on the
M7 straps that feed the tiles, over the whole die, with each tile placement outlined and labelled with the
top's worst drop at its feed points. The maps of the tile show its own drop on its M1 rails, which is the
same in every placement. The maps of the top in ir-placement-9 are kept with fabric-signoff-12's record as
``runs/ir-placement-9-fabric-VDD.png`` and ``runs/ir-placement-9-fabric-VSS.png``; those of release 1.0's
databases (ir-placement-4), tile maps included, as ``runs/ir-placement-4-*.png``.

Scan
----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Chains
     - 17, chain c from ``scan_in[c]`` to ``scan_out[c]``
   * - Chains 0 to 15
     - on ``clk``. Chain c enters tile 0, runs through the eight tiles in order, each tile's ``scan_out[c]``
       joined to the next tile's ``scan_in[c]`` across the channel as the RTL joins them, and after tile 7
       runs through band c of the strip's core-domain flops to ``scan_out[c]``
   * - Chain 16
     - on ``hclk``, the 102 fabric-domain flops at the middle of the strip (specification, Scan)
   * - Ports
     - on the south edge as under Placement and pins: ``scan_in[15:0]`` beneath tile 0, ``scan_out[15:0]``
       beneath tile 7, and ``scan_in[16]``, ``scan_out[16]`` and ``scan_en`` at the middle
   * - Lengths
     - 439 or 440 flops a chain in each tile, each chain shifted through by ``make scan-shift``. 102 to 4,205
       flops a fabric chain, 67,285 scan flops in all, each chain shifted through by
       ``make scan-shift-fabric`` (fabric-signoff-12)
   * - Shift
     - 10 ns on both ``clk`` and ``hclk``, about 42 us for the longest chain (specification, Scan)
   * - ``scan_en``
     - 1 in shift, 0 in functional operation, and the test enable of every clock gate. There is no scan
       clock and no test-mode pin
   * - Data
     - inverted at every flop, since the kit's scan flop has only an inverted output. A chain of odd length
       gives its bits inverted at ``scan_out``
   * - Functional timing
     - the ``func`` SDC gives the paths from ``scan_in[15:0]`` and to ``scan_out[15:0]`` a multicycle of twelve
       ``clk`` periods, the tester's 10 ns. They are timed in ``shift`` against the 3,000 ps budget

The strip's core-domain flops are stitched at the tails of chains 0 to 15, after tile 7, so that every tile
chain pin is joined as in the RTL and the netlist's chain pins between tiles match the RTL (design review,
finding L5). Each of these chains takes 684 to 687 strip flops (fabric-route-4). On the final top,
``make check-scan-exceptions`` finds the 128 tile chain inputs joined as in the RTL, 16 from the ``scan_in``
ports and 112 from the previous tile (fabric-signoff-12).

Registers
---------

The register map, the AHB-Lite responses, the staging word layout and the commit are specified in the
interface page, sections Registers, AHB-Lite slave and Contexts and commit. The slave decodes
``haddr[11:0]`` and takes word transfers only.

Views
-----

``make views`` builds every view of both levels from the final databases, into ``build/tile/views`` and
``build/fabric/views``. Netlists, SPEF and GDS are build products and are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Corner or mode
     - ``hvr_fabric``
     - ``hvr_tile``
     - Make target
   * - GDS
     - none
     - ``hvr_fabric.gds``, the whole block with the tiles merged
     - ``hvr_tile.gds``
     - ``fabric-views``, ``tile-views``
   * - LEF
     - none
     - ``hvr_fabric.lef``, outline, pins and obstructions on M1 to M9
     - ``hvr_tile.lef``, the tile abstract above
     - ``fabric-views``, ``tile-views``
   * - Liberty
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
     - ``hvr_fabric_slow.lib``, ``hvr_fabric_typical.lib``, ``hvr_fabric_fast.lib``, timed in ``func``
     - ``hvr_tile_slow.lib``, ``hvr_tile_typical.lib``, ``hvr_tile_fast.lib``, timed at the functional
       period with ``scan_en`` free, and read by the top in both modes
     - ``fabric-views``, ``tile-views``
   * - Netlist
     - none
     - ``hvr_fabric.v``, with the tiles as instances of ``hvr_tile``
     - ``hvr_tile.v``
     - ``fabric-views``, ``tile-views``
   * - SPEF
     - slow, typical and fast
     - ``hvr_fabric_slow.spef``, ``hvr_fabric_typical.spef``, ``hvr_fabric_fast.spef``, the top's own nets
     - ``hvr_tile_slow.spef``, ``hvr_tile_typical.spef``, ``hvr_tile_fast.spef``, read for each instance
       with ``read_spef -path``
     - ``fabric-views``, ``tile-views``
   * - SDC, one file a mode
     - ``func``, ``shift``
     - ``hvr_fabric_func.sdc``, ``hvr_fabric_shift.sdc``
     - ``hvr_tile_func.sdc``, ``hvr_tile_shift.sdc``
     - ``fabric-views-sdc``, ``tile-views-sdc``
   * - SDC, the project's constraints
     - both, by ``SIGNOFF_MODE``
     - ``hvr_fabric.sdc``
     - ``hvr_tile.sdc``
     - ``fabric-views``, ``tile-views``

Each Liberty view is written in a session with only its own corner loaded, so that the fast view has the
fast corner's clock-to-output. It is written from an SDC without driving cells, so that the clock port's
driver is not counted into every arc, and with a source latency of 0 on every clock. The tile's Liberty
carries the tile's own clock insertion as a clock-tree path on ``clk``.

The project's SDC selects its mode from ``SIGNOFF_MODE`` and takes its port budgets from the mean clock arrival
of the layout, through the sign-off command's SDC procedures. The per-mode SDC views are plain SDC, written by
sta from the level's netlist and slow-corner SPEF with the reference register of each clock's port budgets
fixed. In ``shift`` the reference is chosen with every flop clocked. With the kit's stock clock-gate Liberty,
the timer passes no rising edge through a clock gate whose test enable is held at 1 (design review, finding
R10), so the header of the ``shift`` view advises holding 1 on the flops' scan enables rather than on
``scan_en``. The block's Liberty covers ``func`` only, and ``shift`` is timed on the netlist and SPEF with the
``shift`` view. The per-mode views under ``handoff/`` are those of the final databases of tile-signoff-14 and
fabric-signoff-12, written by ``make handoff-record`` at commit a1d00c2.

Views of release 1.0.1
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0.1 adds the specification's limits at the tile's pins (Limits at the tile's pins) to the tile's
Liberty views: ``max_transition`` of 75 ps on ``rst_n``, 200 ps on ``cfg_*`` and 300 ps on every other data
input, none on ``clk``, and ``max_capacitance`` of 40 fF on every output. ``make eco-tile-views`` writes these
limited copies from release 1.0's views with ``eco/limit_liberty.py`` into ``build/fabric_eco/tile_views``;
``build/tile/views`` stays as release 1.0 wrote it, since the top's released stages hash it. An integrator who
reads the tile's Liberty should read the limited views, so that the repair and electrical checks of the
level above hold the tile's pins to them.

The small views of release 1.0.1 are kept in the repository under ``handoff/``, each opening with a comment
that names what wrote it: the tile's LEF and its limited Liberty at the three corners, the corrected top's LEF
and Liberty at the three corners, and the SDC of each mode of both levels. ``make handoff-views`` writes them
under ``build/fabric_eco/handoff`` and ``make handoff-record`` copies them into ``handoff/``; the ECO's
sign-off configuration compares each committed view with the one just built (its ``rebuilt`` check). GDS,
SPEF and netlists stay build products.

The tile's Liberty and flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's view gives each setup and hold arc as a single value, taken at an ideal clock edge on the tile's
clock pin, so it leaves out the slew of the top's trunk at that pin. Sign-off of the top times the tiles by
this view, and its slack leaves out the paths inside the tiles. On the previous build, timed flat with the
tiles' netlists and SPEF, hold from ``hv_in_valid`` into tile 0's ``header_valid`` register at the fast
corner read -4.5 ps (flat-1), where sign-off of the top had read +2.0 ps with the view. The view was thus
6.5 ps optimistic on that port path (design review, finding L7). The flow's constraints now hold ``hv_in_*``
and ``result_*`` 10 ps beyond their budget, so that the top's repairs leave that margin.

On the final databases flat timing finds no negative slack in either mode at either corner, inside the tiles
included (flat-9). The worst setup path ends in tile 0's ``input_tenant[1]`` register and reads +26.7 ps
flat, where sign-off of the top reads its worst, +28.1 ps, on a path of the block counters
(fabric-signoff-12).
The worst hold, +1.3 ps at the fast corner, lies inside tile 3 (``delay[6].data[113]`` to
``delay[7].data[113]``). The tile's own sign-off reads its worst hold at +1.05 ps (tile-signoff-15). Release
1.0's databases read +12.4 ps and +1.3 ps flat (flat-3). Neither flat run gives a separate figure for the port
paths into the tiles, so the 6.5 ps of flat-1 is the only measure on record of how far the
view lies from flat timing there. The block's own Liberty is written in the same way at its ``clk`` and
``hclk`` pins.

Views of release 1.1
~~~~~~~~~~~~~~~~~~~~

The tile's view stage of release 1.1 writes the limits at the tile's pins into each corner's Liberty itself
(``flow/tile/limit_liberty.py``, one corner a session), so ``build/tile/views`` is what the top reads. The
release 1.1 tile (tile-signoff-14) has the same pins, outline and limits as release 1.0's. Two things differ
for an integrator:

- its hold cells are the kit's HB cells, none of them between a pin and its input buffer; with every input
  at its limit slew and every output at 40 fF it meets setup by 1.2 ps at the slow corner and hold by 1.3 ps
  at the fast corner (tile-retime-3);
- its chains are stitched by clock arrival, so a chain's flops no longer follow the tile's layout, and the
  order of flops in a chain differs from release 1.0's (16 chains of 439 to 440 flops, as before, with the
  same inversion at each output).

The top of the present RTL is built on those views (fabric-route-8), and the hand-off views under
``handoff/`` are those of tile-signoff-14's tile and fabric-signoff-12's top. 67 of the top's cells are SLVT,
given by the ECO's swap round to paths within 28 ps of setup; the block's Liberty and netlist name them, and a
flow that reads the block's netlist needs the kit's SLVT Liberty as well.

Timing and clock reports
------------------------

``make flat-timing`` times the fabric flat, each tile instance by the tile's netlist and SPEF, and
``make clock-insertion`` reports clock insertion and skew from the same sessions. There is one sta session
for each mode (``func``, ``shift``) and corner (slow, fast), and ``make -j 4`` runs the four side by side.
Each session writes ``timing.txt`` and ``clock.txt`` under ``build/flat/MODE_CORNER/``. Both targets print the
summary line and any FAIL line of each session, and exit nonzero unless every report passes.

.. list-table:: Flat session inputs
   :header-rows: 1

   * - Input
     - Default
     - Make variable
   * - Top netlist and SPEF
     - ``hvr_fabric.v``, ``hvr_fabric_slow.spef`` and ``hvr_fabric_fast.spef`` of the block's views
     - ``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF_slow``, ``FLAT_TOP_SPEF_fast``
   * - Tile netlist and SPEF
     - ``hvr_tile.v``, ``hvr_tile_slow.spef`` and ``hvr_tile_fast.spef`` of the tile's views
     - ``FLAT_TILE_NETLIST``, ``FLAT_TILE_SPEF_slow``, ``FLAT_TILE_SPEF_fast``
   * - Constraints
     - ``constraints/hvr_fabric.sdc`` with ``SIGNOFF_MODE`` set to the mode
     -
   * - Cells
     - the kit's LVT, RVT and SLVT Liberty of the corner alone
     -
   * - Limits
     - 595 ps of insertion and 100 ps of skew
     - ``FLAT_INSERTION_LIMIT``, ``FLAT_SKEW_LIMIT``

``FLAT_TOP_VIEWS`` and ``FLAT_TILE_VIEWS`` move the default folder of one level's views. Before the top is
routed, ``FLAT_TOP_ODB`` may name a placed database in place of its views. Its wires are then estimated, every
report says so, and its figures are not results.

.. list-table:: Flat reports
   :header-rows: 1

   * - Report
     - Contents
     - Fails when
   * - ``timing.txt``
     - setup and hold WNS, TNS and failing endpoints, and for each the worst path of each path group and its
       20 worst endpoints
     - a setup or hold slack is negative
   * - ``clock.txt``
     - for each tile and for the top's own flops on ``clk``, the number of flops, the smallest and largest
       insertion and the skew, then the same over all tile flops, and the ten earliest and ten latest
     - the largest insertion in a tile is above its limit, or the skew over the tiles' flops is above its
       limit

A flop's insertion is the late arrival of the rising ``clk`` edge at its clock pin, with the SDC's derate of
5%, counted from the input of the driving cell that the SDC puts on ``clk``. In ``shift`` the session holds 1
on the scan enable of every flop and not on ``scan_en``, for the reason given under Views. Both reports also
fail when an input is missing or empty, when a loaded net has no parasitics or only part of them, when a
register has no clock arrival, or when the session stops.

``make reports`` collects the timing and clock reports of the hand-off. It reads the sign-off folders of the
tile and the top and the flat run's folder (``REPORTS_TILE_SIGNOFF``, ``REPORTS_FABRIC_SIGNOFF``,
``REPORTS_FLAT``, with their run names in ``REPORTS_TILE_RUN``, ``REPORTS_FABRIC_RUN`` and
``REPORTS_FLAT_RUN``), and checks that each final database is the one that sign-off read. Sign-off gives no
figure for the trunk's arrival at the tile clock pins or for the ``hclk`` tree, so six sta sessions (both modes
at the slow, typical and fast corners) time the top's views with the tile's Liberty for these. Everything goes
under ``build/reports``.

.. list-table:: Contents of ``build/reports``
   :header-rows: 1

   * - Path
     - Contents
   * - ``tile/``, ``fabric/``
     - ``timing.txt`` (setup and hold WNS, TNS and failing endpoints for each mode and corner, with the worst
       paths), ``clock.txt`` (sign-off's clock arrival, latency, skew and slew figures and its clock items),
       ``figures.json``, and a copy of sign-off's ``report.json`` and timing reports under ``signoff/``
   * - ``flat/``
     - ``summary.txt`` and ``figures.json`` of the flat run, and its session reports
   * - ``fabric/clock/``, ``fabric/clock_tree.json``
     - the six clock sessions: arrival at each tile's clock pin and the ``hclk`` insertion and skew
   * - ``excerpt.txt``, ``figures.json``
     - the figures of all parts together

The reports judge nothing against a limit, and the target fails, naming each one, when an input is missing
or unread. ``make reports-record`` adds a run record of them under ``runs/``, as in reports-fabric-signoff-12.

Earlier releases
----------------

Releases 1.0 and 1.0.1 are rebuilt from their tags with the targets that their own trees name:
``git checkout v1.0`` or ``git checkout v1.0.1``, then ``make signoff``, which in release 1.0.1 also runs the
ECO on release 1.0's top, its sign-off and its own checks. ``make handoff-views`` in release 1.0.1 writes its
hand-off views. The main branch builds release 1.1, whose tile views carry the limits at the tile's pins as
the tile's flow writes them (``build/tile/views``), so the top is built on them without an ECO.

Open items
----------

The README (Status) gives the state of sign-off and every open item. For integration these matter most.

- The top is not signed off. Its sign-off on the final database of the present RTL, fabric-signoff-12, ends
  SIGNOFF OPEN with 29 checks passed and one open row, the static IR drop, which stands in
  ``signoff/pending`` with a 'tool:' reason. Sign-off's analysis draws each tile's whole current at the
  tile's centre line, where the specification feeds the tile at the crossings of the top's M7 straps with its
  M6 straps (Supply). The checks that stand in for that row pass on the same databases. The drop at every
  tile placement is at most 2.41% against 3% (ir-placement-9), and the top's own cells read 1.046% on VDD and
  1.023% on VSS against 1.2% (``make ir-own-cells``, fabric-signoff-12). Flat timing and clock insertion pass
  (flat-9). The tile is signed off (tile-signoff-15, SIGNOFF PASS, on tile-signoff-14's database).
- ``hresetn`` may fall at any time and must rise on an ``hclk`` edge (Resets and boot); since commit a4cd302
  it enters the fabric domain through one register, and since commit ce982f4 a write goes to the core domain
  only once that register has sampled the pin high at the edge that loaded its data, so a register write is
  answered at most 6h + 11c after its address phase and a read 5h + 11c (interface, AHB-Lite slave). The top
  of that RTL is the one above. Main is not tagged: release 1.1 is deferred, and the hand-off views under
  ``handoff/`` are those of tile-signoff-14's tile and fabric-signoff-12's top.
- Closed in release 1.0.1 and in main: release 1.0's top broke the limits at the tile's pins (Views of release
  1.0.1): each ``scan_in[k]`` drove tile 0's west pin over about 450 um, up to 1,132.1 ps of slew at the slow
  corner against 300 ps, and each tile's ``rst_n`` pin saw up to 138.9 ps against 75 ps (eco-1). Release
  1.0.1's ECO repaired them; main's top is placed and repaired on tile views that carry the limits, and
  ``make tile-pins`` reads at most 213.3 ps on ``scan_in``, 141.6 ps on ``cfg_*`` and 36.6 ps on ``rst_n``
  at the slow corner, every output at most 22.50 fF (fabric-signoff-12).
- Pin change since release 1.0.1: ``scan_in[15:0]`` move from the middle of the south edge to its west end
  beneath tile 0, and ``scan_out[15:0]`` to its east end beneath tile 7 (Placement and pins). ``scan_in[16]``
  and ``scan_out[16]`` stay beside chain 16's flops at the middle of the strip.
- Hold margins at the fast corner are thin. The tile has +1.05 ps (tile-signoff-15), the top +5.0 ps
  (fabric-signoff-12), and flat timing +1.3 ps inside tile 3 (flat-9). Setup at the slow corner has +14.1 ps
  in the tile and +28.1 ps at the top.
- The trunk's arrival at the tile clock pins spreads over 7.2 ps at the slow corner (reports-fabric-signoff-12),
  against the 30 ps that the specification allows between tile pins. Each stage's clock must match the
  insertion of its own tile, as described under Insertion at the key and result ports.

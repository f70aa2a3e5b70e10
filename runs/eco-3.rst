Release 1.0.1 ECO, third session (eco-3)
=========================================

The build folder of eco-2 was still there and was reused: release 1.0's final databases (tile
76fb003b40efc74f, top da44311dbd5d3fb7), the ECO's first stage (``build/fabric_eco/repeaters.odb``, sha256
bfc813db464ad878) and its second stage's result (sha256 5b63cd04f3c23e14, eco-2's final database). The
second stage now writes ``build/fabric_eco/margin.odb``; its stamp's inputs were unchanged, so it did not run
again, and ``margin.odb`` was copied from that stage's own result in the flow's results folder (the same
sha256). No stage of release 1.0 and neither earlier ECO stage ran again. Everything below ran in this
session.

Cause (from eco-2)
------------------

The ECO's sign-off on eco-2's database, eco-signoff-3, failed two of its goals, the top's clock skew (106.2
ps against 104.5) and port skew (26.0 ps against 25.0). The first stage routes the ``scan_in`` nets again and
takes their released wires away; where those wires ran beside the clock trunk, the extractor counts more to
ground than the coupling that it counted before. ``clock_trunk_repeater_0_output``, whose M6 run at y 9.680
um (x 202.1 to 301.6 um) had released wires 0.192 um below it (``net1163``) and 0.32 um above it
(``net1152``), went from 13.85 fF to 15.68 fF at the slow corner, and the trunk's west half was clocked later.
The clock tree may not change.

Third stage: the released neighbours back as VSS wires (``eco/shield_tracks.py``, ``eco/shield.tcl``)
------------------------------------------------------------------------------------------------------

``make eco`` now has three stages with a stamp each. The third writes both the released top and the
second stage's database as DEF, and ``eco/shield_tracks.py`` takes every wire of a net named
``clock_trunk_*`` in the released top and every released wire of another net on the same layer, parallel to
it and within 0.32 um (five M6 tracks), that the second stage's database no longer has. Each gives that track
over the span the two share. A candidate is cut back 0.1 um from any shape that the second stage's database
has on the layer, across the track within the layer's spacing (the wide spacing for a wider shape); a piece
under 1 um is dropped, and a piece is joined to VSS by the kit's via at the VSS stripes that cross it on the
layer below or above, with no other cut within 0.1 um and at most one via every 10 um; a piece that gets no
via is dropped. ``eco/shield.tcl`` draws the pieces and vias as VSS special wiring. No cell and no signal net
changes. The chooser stops with an error if a trunk wire of the released top is missing from the ECO's
database; ``make check-shield-tracks-fails`` (in ``make check-failures``) runs it on two small cases, one of
which must fail that way.

Its report on this top (``build/fabric_eco/project/shields.txt``)::

   shield M4 y 10.428 um, 355.116 to 362.337 um (7.221 um), 1 vias to VSS; beside clock_trunk_quarter_2_output clock_trunk_root_output; released wire of net1153
   shield M4 y 10.668 um, 360.252 to 362.745 um (2.493 um), 1 vias to VSS; beside clock_trunk_root_output; released wire of net1156
   shield M5 x 452.076 um, 13.008 to 17.292 um (4.284 um), 1 vias to VSS; beside clock_trunk_quarter_4_output; released wire of reset_tile_n\[4\]
   shield M6 y 7.184 um, 102.864 to 201.808 um (98.944 um), 10 vias to VSS; beside clock_trunk_half_0_output; released wire of net1158
   shield M6 y 8.848 um, 201.808 to 301.712 um (99.904 um), 10 vias to VSS; beside clock_trunk_half_0_output; released wire of net1165
   shield M6 y 8.912 um, 267.756 to 301.712 um (33.956 um), 3 vias to VSS; beside clock_trunk_half_0_output clock_trunk_root_output; released wire of net1152 net1155
   shield M6 y 8.912 um, 356.268 to 357.996 um (1.728 um), 1 vias to VSS; beside clock_trunk_half_0_output clock_trunk_root_output; released wire of net1152 net1155
   shield M6 y 9.424 um, 201.808 to 301.712 um (99.904 um), 10 vias to VSS; beside clock_trunk_half_0_output clock_trunk_repeater_0_output; released wire of net1164
   shield M6 y 9.488 um, 202.128 to 301.584 um (99.456 um), 10 vias to VSS; beside clock_trunk_repeater_0_output; released wire of net1163
   shield M6 y 10.000 um, 202.128 to 267.756 um (65.628 um), 7 vias to VSS; beside clock_trunk_repeater_0_output; released wire of net1152
   shield M6 y 11.792 um, 277.020 to 355.116 um (78.096 um), 8 vias to VSS; beside clock_trunk_quarter_2_output clock_trunk_repeater_0_output; released wire of net1156
   shield M6 y 12.240 um, 321.468 to 328.428 um (6.960 um), 1 vias to VSS; beside clock_trunk_quarter_2_output; released wire of reset_tile_n\[3\]
   shield M6 y 12.432 um, 442.908 to 448.620 um (5.712 um), 1 vias to VSS; beside clock_trunk_root_output; released wire of _12656_
   shields: 13 pieces, 64 vias

Eight shorter candidates on M4 and M5 (1.1 to 8.2 um each) had no VSS stripe to join and were dropped, as the
report lists.

Extracted load of the trunk's nets at the slow corner (fF; the views' SPEF of each database):

.. list-table::
   :header-rows: 1

   * - Net
     - Release 1.0
     - Second stage (eco-2)
     - Third stage
   * - ``clock_trunk_root_output``
     - 42.14
     - 41.78
     - 41.94
   * - ``clock_trunk_repeater_0_output``
     - 13.85
     - 15.68
     - 13.85
   * - ``clock_trunk_half_0_output``
     - 32.39
     - 32.72
     - 32.37
   * - ``clock_trunk_quarter_2_output``
     - 22.59
     - 22.52
     - 22.66
   * - ``clock_trunk_quarter_4_output``
     - 21.28
     - 21.01
     - 21.02

The other trunk nets are within 0.05 fF of release 1.0 in all three.

Probes
------

- probe-shield-1 (commit 2a61854, with a probe script of this session that is not in the repository): four of
  these tracks drawn on eco-2's database (y 9.488, 9.424, 10.000 and 10.128 um
  beside ``clock_trunk_repeater_0_output``), extracted: that net 13.85 fF. ``signoff run
  signoff/hvr_fabric_eco.toml --only slack,clocks,goals -D top=build/probe_shieldA`` read clock skew 103.0 ps
  and port skew 24.4 ps (goals 104.5 and 25.0), setup +21.5 ps and hold +4.0 ps, as eco-signoff-3. The goals
  check itself errs in such a run, since the figures of the checks left out are missing.
- probe-shield-2: the stage's first database (13 pieces, 188 vias), ``--only slack,clocks``: clock skew
  103.5 ps, port skew 24.5 ps, setup +21.5 ps, hold +4.0 ps.

First shielded database: drc fails (eco-signoff-4)
--------------------------------------------------

``signoff run signoff/hvr_fabric_eco.toml -j 8 --record`` on the stage's first database (the inputs of
commit 0034c43) ended::

   SIGNOFF FAIL hvr_fabric_eco (not signed off): 29 passed; failed: drc; open: ir; not applicable: antenna, faults, record

Goals 9 of 9 (the skew figures as probe-shield-2), frozen, electrical 13 of 13, LVS and every timing check
passed. drc::

   FAIL  drc          3 of 5 items passed, 2122 s
           fail rule/V5.S.1-2-3: 2 of 'Min. spacing between V5 : 33nm' at (252.60, 9.46) in hvr_fabric, (257.60, 9.46) in hvr_fabric; stock blocks have none
           fail rule/V6.S.1-2-3: 1 of 'Min. spacing between V6 : 45nm' at (252.50, 9.46) in hvr_fabric; stock blocks have none (in the grid's via arrays, give add_pdn_connect a wider -cut_pitch)
           note: the deck ran on 195 of the die's 972 windows; --seed draws others

The shields at y 9.424 and 9.488 um lie on neighbouring tracks and each took a via at every VSS stripe that
crosses both, so their cuts stood 64 nm apart centre to centre, 32 nm edge to edge. The chooser kept its cuts
clear of the database's cuts but not of its own. It now keeps every new cut 0.1 um from the cuts it has
already placed and takes at most one via every 10 um along a piece (commit bd1a6a5): the same 13 pieces, 64
vias. The hand-off views built on that database equal those of the first (``handoff/`` unchanged). A
kit-deck run of this session's own on a clip of the shielded strip was stopped after 30 minutes unfinished
and gave no result.

Sign-off of the corrected top (eco-signoff-5)
---------------------------------------------

``signoff run signoff/hvr_fabric_eco.toml -j 10 --record`` on the final database (sha256 f8d8522cb333a27d,
the inputs of commit bd1a6a5), with the limited tile views and the hand-off views just built. It ended::

   SIGNOFF OPEN hvr_fabric_eco (not signed off): 30 passed; open: ir; not applicable: antenna, faults, record

The only open row is ``hvr_fabric_eco:ir:drop/*`` in ``signoff/pending`` (a 'tool:' reason, as release 1.0's
row), with the same figures; its reason now names this run. The figures went into ``runs/signoff.csv``
(18 rows of ``hvr_fabric_eco``; only the power changed, 258.419 to 258.418 mW).

.. list-table:: eco-signoff-5 beside release 1.0 (fabric-signoff-8)
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.0.1
   * - Setup, func, SS / TT / FF (ps)
     - +13.3 / +105.1 / +145.4
     - +21.5 / +104.6 / +145.1
   * - Hold, SS / TT / FF (ps)
     - +20.3 / +8.8 / +3.1
     - +20.3 / +9.5 / +4.0
   * - Clock skew, port skew, clock slew; mean arrival ``clk`` and ``hclk`` (SS)
     - 104.5 ps, 25.0 ps, 41.7 ps; 462.2 ps and 161.8 ps
     - 103.5 ps, 24.5 ps, 41.7 ps; 461.0 ps and 159.2 ps
   * - Electrical
     - 13 of 13, tile pins not judged (no limits in the views)
     - 13 of 13, every tile pin judged at its Liberty limit
   * - Frozen (against release 1.0's final database)
     - not applicable
     - pass: ports, logic, clock tree, placement, pins, pin order, outline unchanged; 115 cells added, 0 moved,
       resized or removed; 238 nets routed again (237 signal nets and VSS)
   * - Goals (release 1.0's figures)
     - none
     - 9 of 9: setup 21.5 ps (at least 13.3), hold 4.0 ps (at least 3.1), clock skew 103.5 ps (at most
       104.5), port skew 24.5 ps (at most 25.0), no cell resized, moved or removed, line rate, die area
   * - DRC, LVS, router
     - 0, pass, 0
     - 0 (189,844 stock-class markers not judged; 195 of 972 windows), pass, 0
   * - IR drop (sign-off), open on the 'tool:' row
     - 3.95% VDD, 2.09% VSS
     - 3.95% VDD, 2.09% VSS
   * - rebuilt (hand-off views), lock, levels
     - not applicable, pass, pass
     - 12 of 12, pass, pass

Every other check passed: design, bench, coverage, mutants (the control survivor of release 1.0 stays),
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, corners, parasitics,
slack, clocks, sdc, constrained, exceptions.

Sign-off's drc check runs the deck on 195 of the die's 972 windows of 10 um. Two more draws of windows on the
same database, ``signoff run signoff/hvr_fabric_eco.toml --only drc --seed 2`` and ``--seed 3`` (each with
its own ``--out``; drc-draws-1), passed: 3 of 3 items each, no marker outside the 16 stock-class rules
(189,013 and 190,581 of those, not judged). Which windows each draw took, and so how much of the VSS wires
the three draws cover together, was not measured.

Own checks on the corrected top
-------------------------------

All on the final database of eco-signoff-5 and its views:

- ``make eco-tile-pins`` (``scan_en`` free): PASS at both corners. Worst per group, slow / fast, before
  (release 1.0, eco-1) and after: ``scan_in`` 1,132.1 / 1,080.2 ps to 31.0 / 15.0 ps (limit 300), ``rst_n``
  138.9 / 86.8 to 29.3 / 14.8 ps (75), ``cfg_*`` 145.2 / 73.3 ps both (200), ``scan_en`` 84.0 / 80.2 to
  84.0 / 80.6 ps (300), ``hv_in_*`` 36.1 / 16.0 ps both, ``result_*`` 15.5 / 7.3 ps both (300); loads
  ``blk_*`` 22.57 / 22.68 fF, ``scan_out`` 17.67 / 17.78 fF, ``key_*`` 13.07 / 13.14 fF, ``hv_out_*`` 4.22 /
  4.29 fF, each both before and after (40 fF). ``scripts/tile_pins_table.py`` writes the per-tile table of
  eco-2 again, unchanged. ``clk`` pins, not judged: 63.8 to 80.8 ps slow, 46.5 to 67.1 ps fast.
- ``make eco-flat-timing`` (flat-7): flat timing PASS, setup +21.5 ps (func, slow; flat-3 +12.4), hold +1.3 ps
  (fast, both modes, inside tile 1, as in flat-3); clock insertion PASS, slow 485.9 to 558.6 ps, skew 72.6 ps
  (flat-3: 486.5 to 560.1, 73.6), fast 296.6 to 351.2 ps, skew 54.6 ps (flat-3: 297.0 to 354.5, 57.5).
- Trunk at the tile clock pins (the clock sessions of ``make reports`` on the corrected top's views; the
  hand-off report record of release 1.0.1 is reports-eco-signoff-5, written by ``make eco-reports-record``,
  which takes the ECO configuration's folder since this session): spread 28.0 ps at the slow corner (246.1 to 274.2 ps; release 1.0 28.9 ps, eco-2 30.8 ps), 25.6 ps
  typical, 23.6 ps fast; the specification allows 30 ps. Tiles 0 to 3 at 266.5, 270.1, 274.2 and 273.1 ps,
  tiles 4 to 7 at 246.1, 249.5, 249.0 and 251.2 ps. ``hclk``: 166.5 to 173.8 ps, skew 7.3 ps (slow).
- ``make eco-scan-shift``: 17 of 17 chains traced, 67,283 scan flops, lengths 100 to 4,205, PASS.
- ``make eco-scan-exceptions``: PASS, 16 chains, 128 tile chain inputs.
- ``make eco-ir-own-cells`` on eco-signoff-5's voltage files: VDD 7.93 mV (1.133%), VSS 8.33 mV (1.190%),
  PASS, as in release 1.0.
- ``make eco-ir-placement`` (ir-placement-6): PASS, worst 2.68% (tile 0, VSS), every figure equal to
  ir-placement-4.
- ``make check-release-hashes``: PASS, 22 files.

The same flat timing, clock sessions, tile pins, scan shift and scan exceptions on the first shielded
database (eco-signoff-4's) read the same figures.

Release 1.0.1's figures beside release 1.0's
--------------------------------------------

No margin of release 1.0 is given away:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (fabric-signoff-8, flat-3)
     - Release 1.0.1 (eco-signoff-5, flat-7)
   * - Top setup, func, slow (ps)
     - +13.3
     - +21.5
   * - Top hold, fast (ps)
     - +3.1
     - +4.0
   * - Top clock skew, port skew (ps)
     - 104.5, 25.0
     - 103.5, 24.5
   * - Flat setup, flat hold (ps)
     - +12.4, +1.3
     - +21.5, +1.3
   * - Clock insertion to tile flops, slow (ps)
     - 486.5 to 560.1, skew 73.6
     - 485.9 to 558.6, skew 72.6
   * - Clock insertion to tile flops, fast (ps)
     - 297.0 to 354.5, skew 57.5
     - 296.6 to 351.2, skew 54.6
   * - Trunk spread at the tile clock pins, slow (ps)
     - 28.9
     - 28.0
   * - Top's own cells' drop, VDD / VSS
     - 1.133% / 1.190%
     - 1.133% / 1.190%

Build products of the corrected top (sha256)
--------------------------------------------

::

   f8d8522cb333a27dcb4c29d9bab0708f9d3242f1f5471115256d6461c07e8ed8  build/fabric_eco/final.odb
   2a45e160f19cc8607c9106c702a96d516171d16905376f675864b2ff30c498a5  build/fabric_eco/final.gds
   5b63cd04f3c23e149f33cce3ab76c04fb93eea4e7b2662d024aaf74125bd0fb5  build/fabric_eco/margin.odb
   bfc813db464ad878e5f58f708aa374eccaf145bd3b06dacbff9ab73ae8e1bee7  build/fabric_eco/repeaters.odb
   53d68f1f13166e0b0324340e54542af65c0efc5e131dcad058018ca603d9b6b4  build/fabric_eco/views/hvr_fabric.v
   5df56d22f4375a6ade21b9dcf8f5241551249043c6f8017108e49916b322f7a1  build/fabric_eco/views/hvr_fabric_fast.spef
   aceae4c114a6dbc9d68f7f950ab62415f226003dae188f88de891d56d33954ab  build/fabric_eco/views/hvr_fabric_slow.spef
   7c54d57782cd85c9dcbaca43621031206bd0b8988fb690b612a588556d807345  build/fabric_eco/views/hvr_fabric_typical.spef
   1e524da2ee90295c6f4bfb038d6afc547d27fd1b9da08f0997550b698d4aca17  build/tile/final.gds
   7043f39a691d4f6ff2e6a03b337f798111a4ba74c7926ca33ece33bbfc2ae270  build/tile/views/hvr_tile.v
   24dc1761121d4693d33deaa26e3eb11623debfa7a392afd8a748fbc4ab1c4fcd  build/tile/views/hvr_tile_fast.spef
   193c348b527633d25a4651fc192cc0f91b215a03c5bbb9d89544705e825f0616  build/tile/views/hvr_tile_slow.spef
   4d2cc37714936c729ef4f547fe5805bc7a86766bce57189eaa39ae207c7faa5f  build/tile/views/hvr_tile_typical.spef

The netlist equals eco-2's (no cell or signal net changed in the third stage); the top's GDS, database and
SPEF differ by the VSS wires.

Still open
----------

- The top's static IR drop at the tile instances (the 'tool:' row, as in release 1.0): the top is not
  signed off, and neither release is.
- The margin stage's log line "-893.0 ps" after the split (eco-2) is left as the session wrote it.
- The chooser reads the DEF's straight wires, the kit's fixed vias and the DEF's own vias (a via of several
  cuts counted as one box over them, which only widens what it keeps clear of); it does not read
  polygons, and stops on a via form it does not know.
- The control mutant of release 1.0 survives (``rtl/hvr_reg_bus.sv:137``).
- Coming pin change at the next floorplan: ``scan_in[15:0]`` beneath tile 0, ``scan_out[15:0]`` beneath
  tile 7 (integration notes).

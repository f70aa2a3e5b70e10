Timing and clock reports for the hand-off (fabric-signoff-12)
=============================================================

``make reports`` ran at commit a1d00c2, with uncommitted changes in the work tree. It collected the timing
reports of the sign-off runs tile-signoff-15 (``build/signoff/hvr_tile``, SIGNOFF PASS) and fabric-signoff-12
(``build/signoff/hvr_fabric``, SIGNOFF OPEN), both of signoff 1.6d, and the reports of the flat run flat-9
(``build/flat``). Sign-off read ``build/tile/final.odb`` (sha256 111d3af9d7eaabe1) and
``build/fabric/final.odb`` (sha256 f77eae30926510a1). Both are unchanged since, and the views that the flat
run and the clock sessions read are newer than them.

Sign-off gives no figure for the trunk's arrival at the tile clock pins or for the spread of the ``hclk``
tree, so both were timed in sta on the top's netlist and SPEF (``build/fabric/views/hvr_fabric.v``) with the
tile's Liberty view, as sign-off times the top, in one session for each mode and corner. Arrivals are late
arrivals of the rising edge with the SDC's derates, counted from the clock port, as in the flat clock report.
The whole reports are under ``$(BUILD)/reports``.

Setup and hold
--------------

.. list-table:: Setup and hold, ps
   :header-rows: 1

   * - Level, run
     - Mode, corner
     - Setup WNS
     - Setup TNS
     - Failing endpoints
     - Hold WNS
     - Hold TNS
     - Failing endpoints
   * - ``hvr_tile``, tile-signoff-15
     - ``func``, SS
     - +14.1
     - 0.0
     - 0
     - +17.2
     - 0.0
     - 0
   * - ``hvr_tile``, tile-signoff-15
     - ``func``, TT
     - +98.0
     - 0.0
     - 0
     - +10.2
     - 0.0
     - 0
   * - ``hvr_tile``, tile-signoff-15
     - ``func``, FF
     - +139.1
     - 0.0
     - 0
     - +1.0
     - 0.0
     - 0
   * - ``hvr_tile``, tile-signoff-15
     - ``shift``, SS
     - +4588.7
     - 0.0
     - 0
     - +17.2
     - 0.0
     - 0
   * - ``hvr_tile``, tile-signoff-15
     - ``shift``, TT
     - +4705.7
     - 0.0
     - 0
     - +10.2
     - 0.0
     - 0
   * - ``hvr_tile``, tile-signoff-15
     - ``shift``, FF
     - +4755.8
     - 0.0
     - 0
     - +1.0
     - 0.0
     - 0
   * - ``hvr_fabric``, fabric-signoff-12
     - ``func``, SS
     - +28.1
     - 0.0
     - 0
     - +20.2
     - 0.0
     - 0
   * - ``hvr_fabric``, fabric-signoff-12
     - ``func``, TT
     - +102.5
     - 0.0
     - 0
     - +10.4
     - 0.0
     - 0
   * - ``hvr_fabric``, fabric-signoff-12
     - ``func``, FF
     - +130.3
     - 0.0
     - 0
     - +5.0
     - 0.0
     - 0
   * - ``hvr_fabric``, fabric-signoff-12
     - ``shift``, SS
     - +853.0
     - 0.0
     - 0
     - +20.2
     - 0.0
     - 0
   * - ``hvr_fabric``, fabric-signoff-12
     - ``shift``, TT
     - +991.5
     - 0.0
     - 0
     - +10.4
     - 0.0
     - 0
   * - ``hvr_fabric``, fabric-signoff-12
     - ``shift``, FF
     - +1069.3
     - 0.0
     - 0
     - +5.0
     - 0.0
     - 0
   * - ``flat``, flat-9
     - ``func``, slow
     - +26.7
     - 0.0
     - 0
     - +20.2
     - 0.0
     - 0
   * - ``flat``, flat-9
     - ``func``, fast
     - +130.3
     - 0.0
     - 0
     - +1.3
     - 0.0
     - 0
   * - ``flat``, flat-9
     - ``shift``, slow
     - +853.0
     - 0.0
     - 0
     - +20.2
     - 0.0
     - 0
   * - ``flat``, flat-9
     - ``shift``, fast
     - +1069.3
     - 0.0
     - 0
     - +1.3
     - 0.0
     - 0

The worst path of each level, and of every mode and corner that misses::

   setup +14.1 ps, hvr_tile func SS, group clk
      from rst_n
      to   key_gate.gate
   setup +28.1 ps, hvr_fabric func SS, group clk
      from block_counters.collected_count[29]$_DFF_P_
      to   block_counters.pair_sum[113]$_DFF_P_
   setup +26.7 ps, flat func slow, group clk
      from hv_in_tenant[1]
      to   gen_tile[0].tile/input_tenant[1]$_DFF_P_
   hold +1.0 ps, hvr_tile func FF, group clk
      from cfg_entry[8]
      to   tables.entry[2].key_select_field[8]$_DFF_P_
   hold +5.0 ps, hvr_fabric func FF, group clk
      from gen_tile[1].staging.gen_context[5].gen_word[2].stored[3]$_DFF_P_
      to   gen_tile[1].staging.gen_context[1].gen_word[2].stored[7]$_DFF_P_
   hold +1.3 ps, flat func fast, group clk
      from gen_tile[3].tile/delay[6].data[113]$_DFF_P_
      to   gen_tile[3].tile/delay[7].data[113]$_DFF_P_

Clock insertion and skew
------------------------

.. list-table:: ``clk`` to every tile flop, flat run flat-9, ps
   :header-rows: 1

   * - Mode, corner
     - Least insertion
     - Most insertion
     - Skew
     - Latest tile
     - Top's own flops
   * - ``func`` and ``shift``, slow
     - 491.1
     - 525.9
     - 34.8
     - ``gen_tile[3].tile``
     - 404.2 to 496.7
   * - ``func`` and ``shift``, fast
     - 296.9
     - 323.9
     - 27.0
     - ``gen_tile[3].tile``
     - 244.4 to 301.7

.. list-table:: Trunk arrival at each tile's clock pin, ps
   :header-rows: 1

   * - Mode, corner
     - Tile 0
     - Tile 1
     - Tile 2
     - Tile 3
     - Tile 4
     - Tile 5
     - Tile 6
     - Tile 7
     - Spread
   * - ``func`` and ``shift``, slow
     - 262.7
     - 262.5
     - 263.7
     - 269.7
     - 266.1
     - 266.5
     - 267.1
     - 267.5
     - 7.2
   * - ``func`` and ``shift``, fast
     - 164.5
     - 164.3
     - 163.9
     - 169.9
     - 165.4
     - 165.7
     - 166.3
     - 166.8
     - 6.1
   * - ``func`` and ``shift``, typical
     - 200.0
     - 199.8
     - 199.9
     - 206.0
     - 201.8
     - 202.1
     - 202.7
     - 203.1
     - 6.2

The tile pins spread over up to 7.2 ps (``func``, slow), against the specification's budget of 30 ps between
tile pins.

.. list-table:: ``hclk`` to the top's ``hclk`` flops, ps
   :header-rows: 1

   * - Mode, corner
     - Flops
     - Least insertion
     - Most insertion
     - Skew
   * - ``func`` and ``shift``, slow
     - 102
     - 161.6
     - 170.0
     - 8.4
   * - ``func`` and ``shift``, fast
     - 102
     - 93.5
     - 100.3
     - 6.8
   * - ``func`` and ``shift``, typical
     - 102
     - 118.0
     - 125.3
     - 7.3

.. list-table:: Sign-off's clock figures, ps
   :header-rows: 1

   * - Level, run
     - Mean arrival at the registers, func, SS
     - Clock skew
     - Port skew
     - Clock slew, TT
   * - ``hvr_tile``, tile-signoff-15
     - ``clk`` 233.0
     - 25.1
     - 13.7
     - 33.8
   * - ``hvr_fabric``, fabric-signoff-12
     - ``clk`` 423.0, ``hclk`` 155.8
     - 85.2
     - 29.6
     - 35.7

Not run
-------

The reports judge nothing against a limit. The verdicts above are those of sign-off and of the flat run. The
flat run has no typical corner, so its figures are of the slow and fast corners only. The trunk and hclk
figures are of the top with the tile's timing view, not of the flat fabric.

Timing and clock reports for the hand-off (fabric-signoff-8)
============================================================

``make reports`` ran at commit bda3267. It collected the timing reports of the sign-off runs tile-signoff-9
(``build/so_tile9``, SIGNOFF PASS) and fabric-signoff-8 (``build/so_fab8``, SIGNOFF OPEN), both of signoff
1.6d, and the reports of the flat run flat-3 (``build/flat``). Sign-off read ``build/tile/final.odb`` (sha256
76fb003b40efc74f) and ``build/fabric/final.odb`` (sha256 da44311dbd5d3fb7). Both are unchanged since, and the
views that the flat run and the clock sessions read are newer than them.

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
   * - ``hvr_tile``, tile-signoff-9
     - ``func``, SS
     - +6.1
     - 0.0
     - 0
     - +14.7
     - 0.0
     - 0
   * - ``hvr_tile``, tile-signoff-9
     - ``func``, TT
     - +94.1
     - 0.0
     - 0
     - +6.1
     - 0.0
     - 0
   * - ``hvr_tile``, tile-signoff-9
     - ``func``, FF
     - +141.3
     - 0.0
     - 0
     - +0.1
     - 0.0
     - 0
   * - ``hvr_tile``, tile-signoff-9
     - ``shift``, SS
     - +4601.8
     - 0.0
     - 0
     - +14.7
     - 0.0
     - 0
   * - ``hvr_tile``, tile-signoff-9
     - ``shift``, TT
     - +4700.6
     - 0.0
     - 0
     - +6.1
     - 0.0
     - 0
   * - ``hvr_tile``, tile-signoff-9
     - ``shift``, FF
     - +4758.0
     - 0.0
     - 0
     - +0.1
     - 0.0
     - 0
   * - ``hvr_fabric``, fabric-signoff-8
     - ``func``, SS
     - +13.3
     - 0.0
     - 0
     - +20.3
     - 0.0
     - 0
   * - ``hvr_fabric``, fabric-signoff-8
     - ``func``, TT
     - +105.1
     - 0.0
     - 0
     - +8.8
     - 0.0
     - 0
   * - ``hvr_fabric``, fabric-signoff-8
     - ``func``, FF
     - +145.4
     - 0.0
     - 0
     - +3.1
     - 0.0
     - 0
   * - ``hvr_fabric``, fabric-signoff-8
     - ``shift``, SS
     - +6339.6
     - 0.0
     - 0
     - +20.3
     - 0.0
     - 0
   * - ``hvr_fabric``, fabric-signoff-8
     - ``shift``, TT
     - +6436.2
     - 0.0
     - 0
     - +8.8
     - 0.0
     - 0
   * - ``hvr_fabric``, fabric-signoff-8
     - ``shift``, FF
     - +6488.0
     - 0.0
     - 0
     - +3.1
     - 0.0
     - 0
   * - ``flat``, flat-3
     - ``func``, slow
     - +12.4
     - 0.0
     - 0
     - +14.7
     - 0.0
     - 0
   * - ``flat``, flat-3
     - ``func``, fast
     - +145.4
     - 0.0
     - 0
     - +1.3
     - 0.0
     - 0
   * - ``flat``, flat-3
     - ``shift``, slow
     - +1452.6
     - 0.0
     - 0
     - +14.7
     - 0.0
     - 0
   * - ``flat``, flat-3
     - ``shift``, fast
     - +3483.6
     - 0.0
     - 0
     - +1.3
     - 0.0
     - 0

The worst path of each level, and of every mode and corner that misses::

   setup +6.1 ps, hvr_tile func SS, group clk
      from rst_n
      to   key_gate.gate
   setup +13.3 ps, hvr_fabric func SS, group clk
      from reg_bus.middle_data[10]$_DFF_P_
      to   block_counters.gen_count[4].low_count[4]$_SDFF_PN0_
   setup +12.4 ps, flat func slow, group clk
      from reg_bus.middle_data[10]$_DFF_P_
      to   block_counters.gen_count[4].low_count[4]$_SDFF_PN0_
   hold +0.1 ps, hvr_tile func FF, group clk
      from cfg_context[0]
      to   tables.key_applied[5]$_SDFF_PN0_
   hold +3.1 ps, hvr_fabric func FF, group clk
      from gen_tile[0].staging.gen_context[1].gen_word[1].stored[1]$_DFF_P_
      to   gen_tile[0].staging.gen_context[2].gen_word[1].stored[1]$_DFF_P_
   hold +1.3 ps, flat func fast, group clk
      from gen_tile[1].tile/hv_out_data[486]$_DFF_P_
      to   gen_tile[1].tile/write_bytes[56]$_DFF_P_

Clock insertion and skew
------------------------

.. list-table:: ``clk`` to every tile flop, flat run flat-3, ps
   :header-rows: 1

   * - Mode, corner
     - Least insertion
     - Most insertion
     - Skew
     - Latest tile
     - Top's own flops
   * - ``func`` and ``shift``, slow
     - 486.5
     - 560.1
     - 73.6
     - ``gen_tile[1].tile``
     - 434.3 to 546.3
   * - ``func`` and ``shift``, fast
     - 297.0
     - 354.5
     - 57.5
     - ``gen_tile[1].tile``
     - 269.0 to 342.6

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
     - 269.8
     - 273.4
     - 275.4
     - 274.7
     - 246.5
     - 249.8
     - 249.1
     - 251.4
     - 28.9
   * - ``func`` and ``shift``, fast
     - 179.9
     - 183.5
     - 183.2
     - 182.4
     - 158.3
     - 161.7
     - 161.3
     - 163.6
     - 25.1
   * - ``func`` and ``shift``, typical
     - 212.5
     - 216.1
     - 216.8
     - 216.0
     - 190.0
     - 193.4
     - 192.9
     - 195.2
     - 26.8

The tile pins spread over up to 28.9 ps (``func``, slow), against the specification's budget of 30 ps between
tile pins.

.. list-table:: ``hclk`` to the top's ``hclk`` flops, ps
   :header-rows: 1

   * - Mode, corner
     - Flops
     - Least insertion
     - Most insertion
     - Skew
   * - ``func`` and ``shift``, slow
     - 100
     - 168.8
     - 176.4
     - 7.6
   * - ``func`` and ``shift``, fast
     - 100
     - 96.1
     - 103.3
     - 7.2
   * - ``func`` and ``shift``, typical
     - 100
     - 121.8
     - 129.5
     - 7.7

.. list-table:: Sign-off's clock figures, ps
   :header-rows: 1

   * - Level, run
     - Mean arrival at the registers, func, SS
     - Clock skew
     - Port skew
     - Clock slew, TT
   * - ``hvr_tile``, tile-signoff-9
     - ``clk`` 239.4
     - 39.9
     - 20.1
     - 34.2
   * - ``hvr_fabric``, fabric-signoff-8
     - ``clk`` 462.2, ``hclk`` 161.8
     - 104.5
     - 25.0
     - 41.7

Not run
-------

The reports judge nothing against a limit. The verdicts above are those of sign-off and of the flat run. The
flat run has no typical corner, so its figures are of the slow and fast corners only. The trunk and hclk
figures are of the top with the tile's timing view, not of the flat fabric.

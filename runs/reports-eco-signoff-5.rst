Timing and clock reports for the hand-off (eco-signoff-5)
=========================================================

``make reports`` ran at commit 1c7fccf. It collected the timing reports of the sign-off runs tile-signoff-9
(``build/signoff/hvr_tile``, SIGNOFF PASS) and eco-signoff-5 (``build/signoff/hvr_fabric_eco``, SIGNOFF OPEN),
both of signoff 1.6d, and the reports of the flat run flat-7 (``build/fabric_eco/flat``). Sign-off read
``build/tile/final.odb`` (sha256 76fb003b40efc74f) and ``build/fabric_eco/final.odb`` (sha256
f8d8522cb333a27d). Both are unchanged since, and the views that the flat run and the clock sessions read are
newer than them.

Sign-off gives no figure for the trunk's arrival at the tile clock pins or for the spread of the ``hclk``
tree, so both were timed in sta on the top's netlist and SPEF (``build/fabric_eco/views/hvr_fabric.v``) with
the tile's Liberty view, as sign-off times the top, in one session for each mode and corner. Arrivals are late
arrivals of the rising edge with the SDC's derates, counted from the clock port, as in the flat clock report.
The whole reports are under ``$(BUILD)/fabric_eco/reports``.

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
   * - ``hvr_fabric``, eco-signoff-5
     - ``func``, SS
     - +21.5
     - 0.0
     - 0
     - +20.3
     - 0.0
     - 0
   * - ``hvr_fabric``, eco-signoff-5
     - ``func``, TT
     - +104.6
     - 0.0
     - 0
     - +9.5
     - 0.0
     - 0
   * - ``hvr_fabric``, eco-signoff-5
     - ``func``, FF
     - +145.1
     - 0.0
     - 0
     - +4.0
     - 0.0
     - 0
   * - ``hvr_fabric``, eco-signoff-5
     - ``shift``, SS
     - +6173.5
     - 0.0
     - 0
     - +20.3
     - 0.0
     - 0
   * - ``hvr_fabric``, eco-signoff-5
     - ``shift``, TT
     - +6383.9
     - 0.0
     - 0
     - +9.5
     - 0.0
     - 0
   * - ``hvr_fabric``, eco-signoff-5
     - ``shift``, FF
     - +6513.4
     - 0.0
     - 0
     - +4.0
     - 0.0
     - 0
   * - ``flat``, flat-7
     - ``func``, slow
     - +21.5
     - 0.0
     - 0
     - +14.7
     - 0.0
     - 0
   * - ``flat``, flat-7
     - ``func``, fast
     - +145.1
     - 0.0
     - 0
     - +1.3
     - 0.0
     - 0
   * - ``flat``, flat-7
     - ``shift``, slow
     - +1449.7
     - 0.0
     - 0
     - +14.7
     - 0.0
     - 0
   * - ``flat``, flat-7
     - ``shift``, fast
     - +3481.0
     - 0.0
     - 0
     - +1.3
     - 0.0
     - 0

The worst path of each level, and of every mode and corner that misses::

   setup +6.1 ps, hvr_tile func SS, group clk
      from rst_n
      to   key_gate.gate
   setup +21.5 ps, hvr_fabric func SS, group clk
      from block_counters.write_low[6]$_DFF_P_
      to   block_counters.gen_count[6].high_gate.gate
   setup +21.5 ps, flat func slow, group clk
      from block_counters.write_low[6]$_DFF_P_
      to   block_counters.gen_count[6].high_gate.gate
   hold +0.1 ps, hvr_tile func FF, group clk
      from cfg_context[0]
      to   tables.key_applied[5]$_SDFF_PN0_
   hold +4.0 ps, hvr_fabric func FF, group clk
      from gen_tile[3].staging.gen_context[1].gen_word[2].stored[5]$_DFF_P_
      to   gen_tile[3].staging.gen_context[5].gen_word[2].stored[5]$_DFF_P_
   hold +1.3 ps, flat func fast, group clk
      from gen_tile[1].tile/hv_out_data[486]$_DFF_P_
      to   gen_tile[1].tile/write_bytes[56]$_DFF_P_

Clock insertion and skew
------------------------

.. list-table:: ``clk`` to every tile flop, flat run flat-7, ps
   :header-rows: 1

   * - Mode, corner
     - Least insertion
     - Most insertion
     - Skew
     - Latest tile
     - Top's own flops
   * - ``func`` and ``shift``, slow
     - 485.9
     - 558.6
     - 72.6
     - ``gen_tile[2].tile``
     - 434.2 to 545.6
   * - ``func`` and ``shift``, fast
     - 296.6
     - 351.2
     - 54.6
     - ``gen_tile[1].tile``
     - 268.9 to 341.3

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
     - 266.5
     - 270.1
     - 274.2
     - 273.1
     - 246.1
     - 249.5
     - 249.0
     - 251.2
     - 28.0
   * - ``func`` and ``shift``, fast
     - 176.7
     - 180.2
     - 181.6
     - 180.5
     - 158.0
     - 161.6
     - 161.2
     - 163.6
     - 23.6
   * - ``func`` and ``shift``, typical
     - 209.1
     - 212.7
     - 215.3
     - 214.2
     - 189.7
     - 193.2
     - 192.8
     - 195.1
     - 25.6

The tile pins spread over up to 28.0 ps (``func``, slow), against the specification's budget of 30 ps between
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
     - 166.5
     - 173.8
     - 7.3
   * - ``func`` and ``shift``, fast
     - 100
     - 95.3
     - 101.3
     - 6.0
   * - ``func`` and ``shift``, typical
     - 100
     - 120.6
     - 126.9
     - 6.3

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
   * - ``hvr_fabric``, eco-signoff-5
     - ``clk`` 461.0, ``hclk`` 159.2
     - 103.5
     - 24.5
     - 41.7

Not run
-------

The reports judge nothing against a limit. The verdicts above are those of sign-off and of the flat run. The
flat run has no typical corner, so its figures are of the slow and fast corners only. The trunk and hclk
figures are of the top with the tile's timing view, not of the flat fabric.

Timing and clock reports for the hand-off (fabric-signoff-10)
=============================================================

``make reports`` ran at commit ce3f09d, with uncommitted changes in the work tree. It collected the timing
reports of the sign-off runs tile-signoff-14 (``build/signoff/hvr_tile``, SIGNOFF PASS) and fabric-signoff-10
(``build/signoff/hvr_fabric``, SIGNOFF OPEN), both of signoff 1.6d, and the reports of the flat run flat-8
(``build/flat``). Sign-off read ``build/tile/final.odb`` (sha256 111d3af9d7eaabe1) and
``build/fabric/final.odb`` (sha256 e1001b043c424c81). Both are unchanged since, and the views that the flat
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
   * - ``hvr_tile``, tile-signoff-14
     - ``func``, SS
     - +14.1
     - 0.0
     - 0
     - +17.2
     - 0.0
     - 0
   * - ``hvr_tile``, tile-signoff-14
     - ``func``, TT
     - +98.0
     - 0.0
     - 0
     - +10.2
     - 0.0
     - 0
   * - ``hvr_tile``, tile-signoff-14
     - ``func``, FF
     - +139.1
     - 0.0
     - 0
     - +1.0
     - 0.0
     - 0
   * - ``hvr_tile``, tile-signoff-14
     - ``shift``, SS
     - +4588.7
     - 0.0
     - 0
     - +17.2
     - 0.0
     - 0
   * - ``hvr_tile``, tile-signoff-14
     - ``shift``, TT
     - +4705.7
     - 0.0
     - 0
     - +10.2
     - 0.0
     - 0
   * - ``hvr_tile``, tile-signoff-14
     - ``shift``, FF
     - +4755.8
     - 0.0
     - 0
     - +1.0
     - 0.0
     - 0
   * - ``hvr_fabric``, fabric-signoff-10
     - ``func``, SS
     - +28.5
     - 0.0
     - 0
     - +19.2
     - 0.0
     - 0
   * - ``hvr_fabric``, fabric-signoff-10
     - ``func``, TT
     - +108.3
     - 0.0
     - 0
     - +9.8
     - 0.0
     - 0
   * - ``hvr_fabric``, fabric-signoff-10
     - ``func``, FF
     - +154.0
     - 0.0
     - 0
     - +4.2
     - 0.0
     - 0
   * - ``hvr_fabric``, fabric-signoff-10
     - ``shift``, SS
     - +901.8
     - 0.0
     - 0
     - +19.2
     - 0.0
     - 0
   * - ``hvr_fabric``, fabric-signoff-10
     - ``shift``, TT
     - +1024.3
     - 0.0
     - 0
     - +9.8
     - 0.0
     - 0
   * - ``hvr_fabric``, fabric-signoff-10
     - ``shift``, FF
     - +1093.8
     - 0.0
     - 0
     - +4.2
     - 0.0
     - 0
   * - ``flat``, flat-8
     - ``func``, slow
     - +27.9
     - 0.0
     - 0
     - +19.2
     - 0.0
     - 0
   * - ``flat``, flat-8
     - ``func``, fast
     - +154.0
     - 0.0
     - 0
     - +1.3
     - 0.0
     - 0
   * - ``flat``, flat-8
     - ``shift``, slow
     - +901.8
     - 0.0
     - 0
     - +19.2
     - 0.0
     - 0
   * - ``flat``, flat-8
     - ``shift``, fast
     - +1093.8
     - 0.0
     - 0
     - +1.3
     - 0.0
     - 0

The worst path of each level, and of every mode and corner that misses::

   setup +14.1 ps, hvr_tile func SS, group clk
      from rst_n
      to   key_gate.gate
   setup +28.5 ps, hvr_fabric func SS, group clk
      from gen_tile[3].staging.select[3]$_DFF_P_
      to   gen_tile[3].staging.read_data[31]$_SDFF_PN0_
   setup +27.9 ps, flat func slow, group clk
      from hv_in_tenant[1]
      to   gen_tile[0].tile/input_tenant[1]$_DFF_P_
   hold +1.0 ps, hvr_tile func FF, group clk
      from cfg_entry[8]
      to   tables.entry[2].key_select_field[8]$_DFF_P_
   hold +4.2 ps, hvr_fabric func FF, group clk
      from gen_tile[0].staging.gen_context[4].gen_word[3].stored[11]$_DFF_P_
      to   gen_tile[0].staging.gen_context[0].gen_word[3].stored[11]$_DFF_P_
   hold +1.3 ps, flat func fast, group clk
      from gen_tile[0].tile/delay[6].data[113]$_DFF_P_
      to   gen_tile[0].tile/delay[7].data[113]$_DFF_P_

Clock insertion and skew
------------------------

.. list-table:: ``clk`` to every tile flop, flat run flat-8, ps
   :header-rows: 1

   * - Mode, corner
     - Least insertion
     - Most insertion
     - Skew
     - Latest tile
     - Top's own flops
   * - ``func`` and ``shift``, slow
     - 498.4
     - 528.8
     - 30.4
     - ``gen_tile[1].tile``
     - 409.5 to 497.7
   * - ``func`` and ``shift``, fast
     - 302.6
     - 328.1
     - 25.5
     - ``gen_tile[1].tile``
     - 250.2 to 306.4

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
     - 272.1
     - 273.0
     - 271.1
     - 271.7
     - 270.3
     - 269.4
     - 271.0
     - 270.6
     - 3.7
   * - ``func`` and ``shift``, fast
     - 173.5
     - 174.4
     - 172.8
     - 173.4
     - 170.1
     - 169.4
     - 170.4
     - 170.1
     - 5.1
   * - ``func`` and ``shift``, typical
     - 209.4
     - 210.4
     - 208.6
     - 209.2
     - 206.6
     - 205.8
     - 207.0
     - 206.7
     - 4.6

The tile pins spread over up to 5.1 ps (``func``, fast), against the specification's budget of 30 ps between
tile pins.

.. list-table:: ``hclk`` to the top's ``hclk`` flops, ps
   :header-rows: 1

   * - Mode, corner
     - Flops
     - Least insertion
     - Most insertion
     - Skew
   * - ``func`` and ``shift``, slow
     - 101
     - 162.2
     - 171.4
     - 9.2
   * - ``func`` and ``shift``, fast
     - 101
     - 94.4
     - 101.6
     - 7.2
   * - ``func`` and ``shift``, typical
     - 101
     - 118.7
     - 126.3
     - 7.6

.. list-table:: Sign-off's clock figures, ps
   :header-rows: 1

   * - Level, run
     - Mean arrival at the registers, func, SS
     - Clock skew
     - Port skew
     - Clock slew, TT
   * - ``hvr_tile``, tile-signoff-14
     - ``clk`` 233.0
     - 25.1
     - 13.7
     - 33.8
   * - ``hvr_fabric``, fabric-signoff-10
     - ``clk`` 426.5, ``hclk`` 155.4
     - 81.6
     - 8.5
     - 35.7

Not run
-------

The reports judge nothing against a limit. The verdicts above are those of sign-off and of the flat run. The
flat run has no typical corner, so its figures are of the slow and fast corners only. The trunk and hclk
figures are of the top with the tile's timing view, not of the flat fabric.

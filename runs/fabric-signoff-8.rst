Top's whole sign-off on its final database
==========================================

``signoff run signoff/hvr_fabric.toml --record -j 8 --out build/so_fab8`` at commit bd124f0 on the final
top of fabric-route-4 after the ECO's four rounds (records of the rounds and of the failed sign-offs
fabric-signoff-6 and -7 in ``fabric-route-4.rst``), with the tile of tile-signoff-9 (``build/tile/views``,
``build/tile/final.gds``). It ended::

   SIGNOFF OPEN hvr_fabric (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The top is not signed off. The one open row is ``hvr_fabric:ir:drop/*``, whose reason starts with 'tool:'
(``signoff/pending``): the analysis draws each tile's whole current at the tile's centre line, where the
specification feeds the tile at its feed points. The checks that stand in for it ran on the same databases:
``make ir-own-cells`` on this run's voltage files (the top's own cells, tile instances left out) and
``make ir-placement`` (ir-placement-4).

.. list-table:: Figures of fabric-signoff-8 (recorded in runs/signoff.csv)
   :header-rows: 1

   * - Item
     - Figure
   * - Setup, func, SS / TT / FF
     - +13.3 ps (``reg_bus.middle_data[10]`` to ``block_counters.gen_count[4].low_count[4]``) / +105.1 ps /
       +145.4 ps
   * - Setup, shift, SS / TT / FF
     - +6,339.6 ps / +6,436.2 ps / +6,488.0 ps
   * - Hold, SS / TT / FF, both modes
     - +20.3 ps / +8.8 ps / +3.1 ps (``gen_tile[0].staging`` stored word to the next context's, FF)
   * - Electrical (slew, capacitance), clocks, port budgets, exceptions, SDC
     - PASS: 13 of 13, 16 of 16, 19 of 19, 3 of 3, 21 of 21; clock skew 104.5 ps, port skew 25.0 ps, clock
       slew 41.7 ps (TT), mean arrival ``clk`` 462.2 ps and ``hclk`` 161.8 ps (SS)
   * - Equivalence with the RTL (equiv, rtl)
     - PASS, 6 of 6 each, compared with ``scan_en`` = 0 (``scan_out`` not compared)
   * - DRC, LVS, router
     - 0 (deck on 195 of 972 windows; 189,657 stock-class markers in 16 rules not judged), pass (metal and
       vias traced to the cells' pins; ``hvr_tile`` traced to its pins, not inside), 0
   * - IR drop (sign-off)
     - open, 'tool:': VDD 3.95% (27.7 mV at ``gen_tile[0].tile``), VSS 2.09% (14.7 mV at
       ``gen_tile[7].tile``)
   * - IR drop of the top's own cells (``make ir-own-cells``, this run's voltage files)
     - PASS: VDD 7.93 mV (1.133%) at ``output2183``, VSS 8.33 mV (1.190%) at ``hold5536``, limit 1.2%
   * - Cells, area, utilization
     - 27,250 at synthesis; 38,726 placed (5,186 hold buffers); cell area 7,105 um2; 82.6% of the core with
       the tiles
   * - Power (TT, workload)
     - 258.4 mW, of which 250.7 mW in the eight tiles
   * - gatesim, bench, coverage, mutants
     - 24 of 24; 16 of 16; 99.75% lines, 99.14% branches; 100% and 95% (19 of 20 control; survivor
       ``hvr_reg_bus.sv:137``, explained in the specification, Top)

Hold at the fast corner is the thinnest margin, +3.1 ps, on a staging word's copy between contexts; setup at
the slow corner is +13.3 ps after the third round's swaps.

The project's own checks on the same databases
----------------------------------------------

- ``make -j4 flat-timing clock-insertion`` (flat-3): both PASS; see ``flat-3.rst``.
- ``make check-scan-exceptions``: PASS at both levels; at the top 16 chains, 128 tile chain inputs (16 from
  the ``scan_in`` ports, 112 from the previous tile), 0 failures.
- ``make scan-shift-fabric``: PASS, 17 of 17 chains traced and shifted, 67,283 scan flops, 100 to 4,205
  flops a chain; the tile's 16 chains of 439 to 440 flops also pass.
- ``make ir-placement`` (ir-placement-4): PASS, worst 2.68% (tile 0, VSS) against 3%.
- ``make reports`` (reports-fabric-signoff-8): trunk arrival at the tile clock pins spread over 28.9 ps (slow)
  against the 30 ps budget.

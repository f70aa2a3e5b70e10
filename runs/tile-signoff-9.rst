Tile ECO with a hold round, and its sign-off
============================================

The tile's ECO at commit 7eaca2c ran on the routed tile of tile-signoff-7 (RTL of commit 5786d50) in two
stages. The first, at the slow corner alone (``6_0_eco.log``), now takes its sinks from
``flow/common/clock_sinks.tcl``, which also reads the leaf nets of the small gated trees
(``clknet_N_M__leaf_*``); so two flops of ``tables`` moved besides the two of tile-signoff-8::

   [INFO FLW-0930] routed, slow corner: setup -0.5 ps (1 endpoints), hold 20.5 ps (0 endpoints)
   [INFO FLW-0937] clock sink tables.commit_delay\[5\]$_SDFF_PN0_/CLK from clknet_2_2__leaf_clk_regs to clknet_2_0__leaf_clk_regs, 17.0 um away
   [INFO FLW-0937] clock sink tables.write_applied\[5\]$_SDFF_PN0_/CLK from clknet_2_2__leaf_clk_regs to clknet_2_0__leaf_clk_regs, 17.3 um away
   [INFO FLW-0937] clock sink hv_out_data\[486\]$_DFF_P_/CLK from clknet_leaf_21_output_clk to clknet_leaf_0_output_clk, 2.8 um away
   [INFO FLW-0937] clock sink hv_out_data\[478\]$_DFF_P_/CLK from clknet_leaf_21_output_clk to clknet_leaf_0_output_clk, 2.8 um away
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0935] eco: 1 clock gates to LVT
   [INFO FLW-0930] gates swapped, slow corner: setup 6.2 ps (0 endpoints), hold 2.4 ps (0 endpoints)

The second, at the fast corner alone on the wires extracted again (``6_0_eco_hold.log``)::

   [INFO FLW-0930] after the setup round, fast corner: setup 141.3 ps (0 endpoints), hold -5.5 ps (1 endpoints)
   [INFO FLW-0930] hold repaired, fast corner: setup 141.3 ps (0 endpoints), hold 0.1 ps (0 endpoints)
   [INFO FLW-0931] eco: 1 cells added or resized, 2 nets routed again
   [INFO DRT-0199]   Number of violations = 0.

A first try of the hold round with 3 ps of margin (commit 720b96d) added 5 cells, on the inputs
``cfg_context[0]``, ``cfg_context[2]`` and ``cfg_commit`` as well, and their setup arcs in the tile's
fast-corner view grew by up to 18 ps; the round cannot see their setup at the slow corner. It was not
signed off; the round now repairs only endpoints that miss.

``signoff run signoff/hvr_tile.toml --record -j 2`` on that database (tile-signoff-9) ended::

   SIGNOFF PASS hvr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Figures of tile-signoff-9 (recorded in runs/signoff.csv)
   :header-rows: 1

   * - Item
     - Figure
   * - Setup, func, SS / TT / FF
     - +6.1 ps (``rst_n`` to ``key_gate`` ENA) / +94.1 ps / +141.3 ps
   * - Setup, shift, SS
     - +4,601.8 ps
   * - Hold, SS / TT / FF, both modes
     - +14.7 ps / +6.1 ps / +0.1 ps (``cfg_context[0]`` to ``tables.key_applied[5]`` D at FF)
   * - Clock skew, port skew, mean arrival (SS)
     - 39.9 ps, 20.1 ps, 239.4 ps
   * - Clock slew, TT
     - 34.2 ps (``tables.write_applied[5]`` CLK), limit 60
   * - IR drop
     - VDD 0.90% (6.29 mV), VSS 0.91% (6.35 mV), limit 1.2%
   * - DRC, LVS, router
     - 0 (16,245 stock-class markers not judged; deck on 36 of 100 windows), pass, 0
   * - Cells
     - 26,185 at synthesis, 23,863 logic cells, 35,875 placed; utilization 62.4%
   * - Power (TT, workload)
     - 31.3 mW
   * - gatesim, bench, coverage, mutants
     - 24 of 24; 15 of 15; 100% lines and branches; 100% (30 of 30) and 95% (19 of 20 control)

The mutants check notes one surviving control mutant: ``rtl/hvr_tenant_tables.sv:32``, ``tables.rst_n``
stuck at 1 as the condition of ``commit_delay <= '0``. No test yet resets the tile while a commit is in
flight; it stays open as a weakness of the bench.

Both hold margins are essentially zero (+0.1 ps at FF on a port path whose budget is the SDC's), and the
setup margin is +6.1 ps. The views written from this database differ from those of tile-signoff-8 by up to
6 ps in the hold arcs of ``cfg_context[0..2]``, ``cfg_commit`` and ``hv_in_valid`` (the two moved
``tables`` flops), and by under 1 ps elsewhere.

Flat timing and clock insertion of the final top
================================================

``make -j4 flat-timing clock-insertion`` at commit bd124f0 read the views of fabric-signoff-8's final top
(``build/fabric/views``, written one corner a session from ``build/fabric/final.odb``) and of
tile-signoff-9's tile, eight copies, each with its own SPEF: 8 tiles, 56,232 tile flops and the top's 10,951.
Every loaded net was annotated, and every register had a clock arrival. Both checks PASS::

   summary func slow: setup WNS 12.4 ps TNS 0.0 ps (0 endpoints), hold WNS 14.7 ps TNS 0.0 ps (0 endpoints)
   summary func slow: 56232 tile flops, insertion 486.5 to 560.1 ps, skew 73.6 ps
   summary func fast: setup WNS 145.4 ps TNS 0.0 ps (0 endpoints), hold WNS 1.3 ps TNS 0.0 ps (0 endpoints)
   summary func fast: 56232 tile flops, insertion 297.0 to 354.5 ps, skew 57.5 ps
   summary shift slow: setup WNS 1452.6 ps TNS 0.0 ps (0 endpoints), hold WNS 14.7 ps TNS 0.0 ps (0 endpoints)
   summary shift slow: 56232 tile flops, insertion 486.5 to 560.1 ps, skew 73.6 ps
   summary shift fast: setup WNS 3483.6 ps TNS 0.0 ps (0 endpoints), hold WNS 1.3 ps TNS 0.0 ps (0 endpoints)
   summary shift fast: 56232 tile flops, insertion 297.0 to 354.5 ps, skew 57.5 ps
   flat timing: PASS, reports in /work/main/build/flat
   clock insertion: PASS, reports in /work/main/build/flat

Limits: no negative slack anywhere, inside the tiles too; insertion at most 595 ps and skew within 100 ps from
``clk`` to every tile flop.

- Worst setup (func, slow): +12.4 ps, ``reg_bus.middle_data[10]`` to
  ``block_counters.gen_count[4].low_count[4]``, a top path; sign-off of the top reads it at +13.3 ps.
- Worst hold (fast): +1.3 ps inside tile 1, ``hv_out_data[486]`` to ``write_bytes[56]``. The tile's own
  sign-off reads its worst hold at +0.1 ps on a port path (``cfg_context[0]``, tile-signoff-9). The worst
  hold of the ``hclk`` group flat is +4.9 ps (``hwdata[0]`` to ``reg_bridge.bus_data[0]``).
- Insertion per tile (func, slow): tiles 0 to 3 from 512.1 to 560.1 ps, tiles 4 to 7 from 486.5 to 536.1 ps,
  43.3 ps inside each tile. The trunk reaches tiles 0 to 3 about 25 ps after tiles 4 to 7
  (reports-fabric-signoff-8: 28.9 ps of spread at the tile pins), since ``clock_trunk_quarter_0`` keeps part
  of its route on M4.

Before and after
----------------

.. list-table:: Flat runs, ps
   :header-rows: 1

   * - Run, database
     - Setup (func, slow)
     - Hold (fast)
     - Most insertion, skew (slow)
   * - flat-1, fabric-signoff-5 (previous build, final)
     - +5.4
     - -4.5 (``hv_in_valid`` to tile 0)
     - 622.1, 99.7 (FAIL)
   * - flat-2, fabric-route-4 routed, before the ECO
     - -24.6 (27 endpoints)
     - -1.8 (3 endpoints)
     - 560.9, 68.5
   * - flat-3, fabric-signoff-8 (present build, final)
     - +12.4
     - +1.3
     - 560.1, 73.6

flat-1's hold miss on ``hv_in_valid`` is gone: the flow's constraints hold the header and result inputs
10 ps beyond their budgets, for the 6.5 ps by which flat-1 read these port paths worse than the top did with
the tile's Liberty view.

Top of the present RTL, floorplan to ECO (fabric-route-8)
=========================================================

``make fabric-route`` and then ``make fabric-eco`` at commit ce982f4: the RTL of that commit (a write's request
toggles one ``hclk`` edge after its data is loaded, once the ``hresetn`` register has sampled the pin high; a
read's answer loads only while the registered reset is low), with the SDC of commit ce024bc and the flow of
commit 328a4af, both unchanged. The top starts from synthesis, since the RTL is an input of the synthesis
stage. Tile views: those of tile-signoff-14, copied aside (``FABRIC_TILE_VIEWS``) so that the top's stages do
not ask the tile's stages to be checked again; they equal ``build/tile/views``. Fixed thread counts: 4 to
placement, 10 for the tree and global route, 14 for detailed route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (slow)
     - Hold WNS (fast)
     - Notes
   * - synthesis
     - not timed
     - not timed
     - 27,405 cells (fabric-route-7: 27,313)
   * - placement (ideal clocks)
     - -121.5 ps, 32 endpoints
     - -24.5 ps (before the tree)
     - fabric-route-7: -112.1 ps, 33 endpoints
   * - tree stage (estimate)
     - +0.4 ps
     - +2.7 ps
     - 3,785 HB hold cells (fabric-route-7: +6.3 / +1.6 ps, 3,826)
   * - global route
     - +9.5 ps
     - +5.4 ps
     - no overflow after 5 extra iterations (M2 35.1%, M4 43.5%, M6 22.3%); 808 hold cells (the pass's bound
       of 2% of the cells, RSZ-0060); 480,507 um of global-route wire
   * - detailed route
     - -25.8 ps, 31 endpoints, TNS -204.9 ps
     - -6.5 ps, 1 endpoint
     - 0 violations after 7 passes (16,586, 3,043, 2,322, 79, 16, 16, 0), 45 min 56 s on 14 threads;
       worst setup path ``gen_tile[7].staging.read_word[2]`` to ``gen_tile[7].staging.read_data[15]``, whose
       AO22x1 drives 18.2 fF at a 287 ps slew
   * - ECO, first round (both corners, hold margin 5 ps)
     - -42.9 ps, 5 endpoints (slow corner alone, after its nets were routed again)
     - +20.2 ps (slow corner alone)
     - 120 cells added or resized (among them 105 hold buffers and 2 slew buffers), 222 nets routed again
   * - ECO, setup round (slow corner)
     - +5.9 ps before routing; +1.9 ps after
     - +5.0 ps
     - 1 cell resized, 2 nets routed again
   * - ECO, swap round (both corners, after the second round's extraction)
     - +1.9 ps before; +8.5 ps after 45 cells to LVT; +28.1 ps after 67 cells to SLVT
     - +5.0 ps
     - 112 cells swapped, no wire changed
   * - ECO, move round, final database
     - +28.1 ps
     - +5.0 ps
     - no repeater moved; final report on each corner's extraction: +28.1 / +5.0 ps, 0 endpoints failing

The ECO ran twice on the same routed database. The first time, at commit ce982f4 with a hold margin of 4 ps,
its first round added or resized 31 cells (16 hold buffers) and routed 44 nets again, and the final database
read +28.0 / +4.0 ps; sign-off read hold +3.987 ps on it and missed the release's hold goal of +4.0 ps
(fabric-signoff-11). The second time, at commit a14acc2 with a margin of 5 ps, is the one in the table and
the final database of this run. Both took the same setup and swap steps (45 cells to LVT, 67 to SLVT).

Worst setup path of the final database: ``block_counters.collected_count[29]`` to
``block_counters.pair_sum[113]``, +28.1 ps. The top has 38,442 placed cells, 4,698 of them hold buffers (3,785
at the tree stage, 808 at global route, 105 in the ECO).
Threshold flavours over the fabric's 269,106 placed cells (top 38,442, eight tiles of 28,833): RVT 70.129%,
LVT 29.846%, SLVT 0.025% (67 cells, all at the top), by ``make vt-share`` on the final netlists.

In both ECO runs, after the first round, which repairs with both corners loaded, and the new routing of its
nets, the slow corner alone read -42.9 ps at 5 endpoints, worse than the routed database's -25.8 ps; the cause
was not looked into. The setup round, which times the slow corner alone, took it to +5.8 and +5.9 ps with one
resized cell.

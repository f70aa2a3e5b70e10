Fabric scan chains
==================

The top was placed with ``make fabric-place`` at commit a3da53b, which stitches its chains after global
placement (``flow/fabric/post_global_place.tcl``). The tiles were fixed as black boxes, with views cut from a
saved copy of the tile's detail-placed database. These views can differ from those of fabric-place-1, which
came before the tile's later SDC edits. Placement includes repair of slew and load but no repair of timing.

The stitching step reports the strip flops that each chain takes::

   [INFO FLW-0921] scan chain 0: 683 strip flops on clk
   [INFO FLW-0921] scan chain 3: 682 strip flops on clk
   [INFO FLW-0921] scan chain 15: 687 strip flops on clk
   [INFO FLW-0922] scan chain 16: 100 strip flops on hclk

The scan shift simulation ran on the placed fabric, with the tile from a saved copy of the routed tile's
database (``make scan-shift-fabric``). It traced and shifted every chain::

   hvr_fabric chain 0: pass, 4195 flops, inverted, out after 4195 shifts, inverted, clock clk
   hvr_fabric chain 15: pass, 4207 flops, inverted, out after 4207 shifts, inverted, clock clk
   hvr_fabric chain 16: pass, 100 flops, true, out after 100 shifts, true, clock hclk
   hvr_fabric: 17 of 17 chains traced, 67283 of 67283 scan flops, lengths 100 to 4207
   scan_shift: PASS, 187 s

Its failing case (``make check-scan-shift-fabric-fails``) cuts the scan input of the second stage of
``reg_bridge.core_reset_sync`` and fails as intended::

   FAIL chain 16 of hvr_fabric ends at net _11204_ after 99 flops
   FAIL 1 scan flops of hvr_fabric are on no chain, such as \reg_bridge.core_reset_sync.data_out$_DFF_P_
   scan_shift: FAIL, 2 failures, 170 s

On the placed database the output of each of the seven synchronizer first stages reaches only the D and SI
pins of its own second stage. The tile alone still passes ``make scan-shift`` on the routed tile, 16 chains of
439 to 440 flops.

The chains leave the misses of fabric-place-1 as they were, each a few picoseconds worse. No failing endpoint
lies on a chain. Figures are at the slow corner for setup and the fast corner for hold, with ideal clocks and
placement parasitics. The scan figures are from ``report_checks`` to the SI pins, the tiles' ``scan_in`` pins
and the scan ports of the same database.

.. list-table::
   :header-rows: 1

   * - Figure
     - fabric-place-1 (71b6c41)
     - fabric-scan-1 (a3da53b)
   * - Setup WNS, ps
     - -143.9
     - -145.7
   * - Setup TNS, ps
     - -3,609.6
     - -3,926.3
   * - Failing setup endpoints
     - 45
     - 56
   * - ``hresetn`` to ``hrdata``, ps
     - -143.9
     - -145.7
   * - Bus reset to ``reg_bus.far_strobe[1]``, ps
     - -105.5
     - -109.6
   * - Staging to ``read_data``, worst slack, ps
     - -34.4 (tile 3)
     - -42.0 (tile 4)
   * - Counter pair sum, ps
     - -5.4
     - -7.6
   * - Hold WNS, ps (endpoints)
     - -0.2 (8)
     - -0.2 (8)
   * - Setup slack at a scan input, ``clk`` and ``hclk``, ps
     - not stitched
     - +568.1 and +235.3
   * - Hold slack at a scan input, ``clk`` and ``hclk``, ps
     - not stitched
     - +12.8 and +7.4
   * - Tile ``scan_in`` pins, setup and hold slack, ps
     - not stitched
     - +563.3 and +37.8

The worst ``hclk`` scan input is the first flop of chain 16, behind the 3,000 ps budget of ``scan_in[16]``.

``signoff run signoff/hvr_fabric.toml --early`` on the placed database ends SIGNOFF PARTIAL with lock,
placement, exceptions, constrained and sdc passing. With the tile's preliminary views in place, every
multicycle path of the chains matches paths, and the tool notes them for the project's own proof, which the
specification gives under Scan::

   note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false
   paths inside one clock, at constraints/hvr_fabric.sdc:109, constraints/hvr_fabric.sdc:110,
   constraints/hvr_fabric.sdc:111, constraints/hvr_fabric.sdc:112

Not checked: ``crossings``, which judges the synchronizers' stitching on the routed fabric and which the early
run does not include, and shift-mode timing with a clock tree. Hold repair of the chain paths waits for the
clock tree stage.

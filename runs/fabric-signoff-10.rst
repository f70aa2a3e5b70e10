Top of the present RTL, whole sign-off and own checks (fabric-signoff-10)
=========================================================================

``signoff run signoff/hvr_fabric.toml --record -j 6 --out build/signoff/hvr_fabric`` at commit ce3f09d, on
fabric-route-7's final database (``build/fabric/final.odb``, ``final.gds``), with the tile of tile-signoff-14
(``build/tile/views``, ``build/tile/final.gds``) and the hand-off views that ``make handoff-record`` wrote at
that commit. signoff 1.6d. It ended::

   SIGNOFF OPEN hvr_fabric (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record

The top is not signed off. The one open row is ``hvr_fabric:ir:drop/*``, tried again in this run: the
analysis still draws each tile's whole current at the tile's centre line on its middle M6 supply pins, and
read VDD 3.634% (25.4 mV at ``gen_tile[0].tile``) and VSS 1.928% (13.5 mV at ``gen_tile[7].tile``) against
1.2% (fabric-signoff-8: 3.95% and 2.09%). The row stays in ``signoff/pending`` with its ``tool:`` reason, and
the checks that stand in for it ran on the same databases (below). Every other check passed, among them
equiv and rtl, gatesim (24 of 24), bench (16 of 16), mutants (100% of mutants, 19 of 20 control mutants: the
survivor is ``reg_bus.gen_side[1].far_gate.enable`` stuck at 1, as in every earlier run), DRC (0
violations, 3,507 s), LVS (metal and vias traced to the cells' pins; the kit has no LVS deck), levels
(tile-signoff-14) and goals 4 of 4. 18 figures were written to ``runs/signoff.csv``.

.. list-table:: Figures of fabric-signoff-10 against release 1.0 (fabric-signoff-8) and release 1.0.1 (eco-signoff-5)
   :header-rows: 1

   * - Figure
     - fabric-signoff-10
     - fabric-signoff-8
     - eco-signoff-5
   * - Setup WNS func SS / TT / FF
     - +28.5 / +108.3 / +154.0 ps
     - +13.3 / +105.1 / +145.4 ps
     - +21.5 ps (SS)
   * - Setup WNS shift SS
     - +901.8 ps
     - +6,339.6 ps
     -
   * - Hold WNS FF / TT / SS, both modes
     - +4.16 / +9.8 / +19.2 ps
     - +3.1 / +8.8 / +20.3 ps
     - +4.0 ps (FF)
   * - Clock skew, port skew (SS); mean clk arrival SS
     - 81.6 ps, 8.5 ps; 426.5 ps
     - 104.5 ps, 25.0 ps
     - 103.5 ps, 24.5 ps
   * - Placed cells at the top (tiles not counted); cell area; synthesized cells
     - 38,354; 7,215.3 um2; 27,313
     - 38,726; 7,105.3 um2; 27,250
     - 38,841
   * - Power at the peak workload (TT): total; the eight tiles; the top's own
     - 238.24 mW; 230.67 mW; 7.57 mW
     - 258.42 mW; 7.7 mW own
     -
   * - Signal wire; vias; router violations; DRC
     - 389,885 um; 457,584; 0; 0
     - 403,910 um; 0; 0
     -
   * - Line rate of the peak workload
     - 806.43 Gb/s
     - 806.43 Gb/s
     - 806.43 Gb/s

The shift mode's setup WNS fell from 6,339.6 to 901.8 ps: the 1,333 ps bound on the ``hresetn`` register's
paths (``set_max_delay``, commit ce024bc) is timed in both modes; the shift clock's period leaves it the
same margin as in func.

Own checks on the same databases
--------------------------------

- ``make flat-timing``, ``make clock-insertion`` (flat-8): PASS in all four sessions. Setup +27.9 ps (func,
  slow), hold +1.3 ps (func and shift, fast, inside tile 0 from ``delay[6].data[113]`` to
  ``delay[7].data[113]``); insertion to the 56,232 tile flops 498.4 to 528.8 ps, skew 30.4 ps (slow), 302.6 to
  328.1 ps, skew 25.5 ps (fast), both modes (flat-7: 485.9 to 558.6 ps, skew 72.6 ps slow).
- ``make tile-pins``: PASS at both corners; worst slow: ``scan_in`` 235.8 ps (limit 300), ``cfg_*`` 123.9 ps
  (200), ``rst_n`` 35.4 ps (75), ``scan_en`` 94.5 ps (300, left free), ``hv_in_*`` 33.6 ps, ``result_*``
  20.4 ps; loads ``blk_*`` 17.24 fF, ``scan_out`` 15.97 fF, ``key_*`` 10.56 fF, ``hv_out_*`` 3.92 fF (40).
- ``make ir-placement`` (ir-placement-7): PASS, worst 2.41% (tile 0, VSS, 16.87 mV) at 1.25 times the peak
  workload against 3%; the other placements 2.31 to 2.37%; maps ``ir-placement-7-fabric-VDD.png`` and
  ``-VSS.png`` beside this record.
- ``make ir-own-cells`` on this run's voltage files: PASS, VDD 7.32 mV (1.046%), VSS 7.16 mV (1.022%), limit
  1.2% (fabric-signoff-8: 1.133%, 1.190%).
- ``make check-scan-exceptions``: PASS, 16 chains at each level, 128 tile chain inputs.
- ``make scan-shift-fabric``: PASS, 17 of 17 chains, 67,284 scan flops (the ``hresetn`` register is the one
  more than release 1.0's 67,283), lengths 101 to 4,205.
- ``make reset-four-state``: PASS, fabric 1,288 samples and 24 reads.
- ``make vt-share``: PASS, SLVT 23 of 269,018 placed cells (0.009%), RVT 70.040%, LVT 29.952%.
- Clock sessions of ``make reports`` on the views: see ``reports-fabric-signoff-10.rst``.

Not run again here, since the tile is unchanged since its sign-off: ``make scan-shift`` and ``make
tile-retime`` on the tile (tile-signoff-14, tile-retime-3).

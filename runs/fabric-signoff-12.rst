Top of commit ce982f4's RTL, whole sign-off and own checks (fabric-signoff-12)
==============================================================================

``signoff run signoff/hvr_fabric.toml --record -j 6 --out build/signoff/hvr_fabric`` at commit a1d00c2, on
fabric-route-8's final database after its ECO with a 5 ps hold margin (``build/fabric/final.odb``,
``final.gds``), with the tile of tile-signoff-14, signed off again in tile-signoff-15 (``build/tile/views``,
``build/tile/final.gds``), and the hand-off views that ``make handoff-record`` wrote at that commit. signoff
1.6d, 3,858 s. It ended::

   SIGNOFF OPEN hvr_fabric (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record

The top is not signed off. The one open row is ``hvr_fabric:ir:drop/*``, tried again in this run: the
analysis still draws each tile's whole current at the tile's centre line on its middle M6 supply pins, and
read VDD 3.635% (25.4 mV at ``gen_tile[0].tile``) and VSS 1.928% (13.5 mV at ``gen_tile[7].tile``) against
1.2%, as in fabric-signoff-10 and -11. The row stays in ``signoff/pending`` with its ``tool:`` reason, and the
checks that stand in for it ran on the same databases (below). Every other check passed, among them equiv and
rtl, gatesim (24 of 24), bench (16 of 16, with the locked bench's three new ``fabric_reset`` cases), mutants
(100% of mutants, 19 of 20 control mutants: the survivor is ``reg_bus.gen_side[1].far_gate.enable`` stuck at
1, as in every earlier run), crossings, DRC (3 of 3 items, 3,858 s), LVS (metal and vias traced to the cells'
pins; the kit has no LVS deck), levels (tile-signoff-15) and goals 4 of 4 (setup +28.1 ps against at least
+21.5 ps, hold +5.0 ps against at least +4.0 ps, die area, line rate). 18 figures were written to
``runs/signoff.csv``.

.. list-table:: Figures of fabric-signoff-12 against fabric-signoff-10 (the top of the RTL before commit ce982f4)
   :header-rows: 1

   * - Figure
     - fabric-signoff-12
     - fabric-signoff-10
   * - Setup WNS func SS / TT / FF
     - +28.1 / +102.5 / +130.3 ps
     - +28.5 / +108.3 / +154.0 ps
   * - Setup WNS shift SS
     - +853.0 ps
     - +901.8 ps
   * - Hold WNS FF / TT / SS, both modes
     - +5.0 / +10.4 / +20.2 ps
     - +4.16 / +9.8 / +19.2 ps
   * - Clock skew, port skew (SS); mean clk and hclk arrival SS
     - 85.2 ps, 29.6 ps (limit 41.7 ps, at ``gen_tile[7].staging.cfg_entry[153]``); 423.0 ps, 155.8 ps
     - 81.6 ps, 8.5 ps; 426.5 ps, 155.4 ps
   * - Placed cells at the top (tiles not counted); hold cells; cell area; synthesized cells
     - 38,442; 4,698; 7,220.4 um2; 27,397 (27,405 in the flow's count)
     - 38,354; 4,647; 7,215.3 um2; 27,313
   * - Power at the peak workload (TT): total; the eight tiles
     - 238.27 mW; 230.7 mW
     - 238.24 mW; 230.67 mW
   * - Signal wire; router violations; DRC
     - 398,160 um; 0; 0
     - 389,885 um; 0; 0
   * - Line rate of the peak workload
     - 806.43 Gb/s
     - 806.43 Gb/s

The port skew at the slow corner rose from 8.5 to 29.6 ps within its limit of 41.7 ps: in this placement the
port register ``gen_tile[7].staging.cfg_entry[153]`` is clocked at 452.6 ps against the mean of 423.0 ps.
The reports excerpt is ``reports-fabric-signoff-12.rst``.

Own checks on the same databases
--------------------------------

- ``make flat-timing``, ``make clock-insertion`` (flat-9): PASS in all four sessions. Setup +26.7 ps (func,
  slow, ``hv_in_tenant[1]`` into tile 0's ``input_tenant[1]``), hold +1.3 ps (func and shift, fast, inside
  tile 3 from ``delay[6].data[113]`` to ``delay[7].data[113]``); insertion to the 56,232 tile flops 491.1 to
  525.9 ps, skew 34.8 ps (slow), 296.9 to 323.9 ps, skew 27.0 ps (fast), both modes.
- ``make tile-pins``: PASS at both corners; worst slow: ``scan_in`` 213.3 ps (limit 300), ``cfg_*`` 141.6 ps
  (200), ``rst_n`` 36.6 ps (75), ``scan_en`` 84.7 ps (300, left free), ``hv_in_*`` 33.6 ps, ``result_*``
  20.4 ps; loads ``blk_*`` 22.50 fF, ``scan_out`` 17.61 fF, ``key_*`` 10.56 fF, ``hv_out_*`` 3.92 fF (40).
- ``make ir-placement`` (ir-placement-9): PASS, worst 2.41% (tile 0, VSS, 16.88 mV) at 1.25 times the peak
  workload against 3%; the other placements 2.31 to 2.37%; the top's own cells 1.20% VDD, 1.10% VSS; maps
  ``ir-placement-9-fabric-VDD.png`` and ``-VSS.png`` beside this record.
- ``make ir-own-cells`` on this run's voltage files: PASS, VDD 7.32 mV (1.046%), VSS 7.16 mV (1.023%), limit
  1.2%.
- ``make check-scan-exceptions``: PASS, 16 chains at each level, 128 tile chain inputs.
- ``make scan-shift-fabric``: PASS, 17 of 17 chains, 67,285 scan flops (the bridge's new ``confirming`` flop
  is the one more than fabric-signoff-10's 67,284), lengths 102 to 4,205.
- ``make reset-four-state``: PASS, fabric 1,288 samples and 24 reads (run at commit ce982f4; passed again in CI
  at commit a1d00c2).
- ``make vt-share``: PASS, SLVT 67 of 269,106 placed cells (0.025%), RVT 70.129%, LVT 29.846%.

Not run again here, since the tile's database is unchanged since its sign-off: ``make scan-shift`` and
``make tile-retime`` on the tile (tile-signoff-14, tile-retime-3).

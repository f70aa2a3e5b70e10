Top of commit ce982f4's RTL, first whole sign-off (fabric-signoff-11)
=====================================================================

``signoff run signoff/hvr_fabric.toml --record -j 6 --out build/signoff/hvr_fabric`` at commit b89a543, on
fabric-route-8's final database after its first ECO (hold margin 4 ps), with the tile of tile-signoff-14 and
the hand-off views that ``make handoff-record`` wrote at that commit. signoff 1.6d, 3,554 s. It ended::

   SIGNOFF FAIL hvr_fabric (not signed off): 27 passed; failed: levels, goals; open: ir; not applicable: frozen, antenna, faults, record

- goals, 3 of 4: ``hold_slack_ns`` 0.003987 against at least 0.004, the release's goal of hold no worse than
  release 1.0.1's +4.0 ps. The ECO's first round had repaired hold to its margin of exactly 4 ps, and its
  final report read +4.0 ps. Setup +28.0 ps (goal at least +21.5 ps), die area and line rate met. Mended by
  a hold margin of 5 ps in the ECO (commit a14acc2), which then ran again on the same routed database.
- levels: the tile's sign-off report (tile-signoff-14) names ``rtl/hvr_ahb_slave.sv`` and
  ``rtl/hvr_reg_bridge.sv`` among its inputs, since the tile's bench is the fabric's bench, and both changed
  with commit ce982f4. The tile was signed off again on the same database (tile-signoff-15).
- ir: the ``tool:`` row, tried again, the same figures as fabric-signoff-10: VDD 3.634% (25.4 mV at
  ``gen_tile[0].tile``), VSS 1.928% (13.5 mV at ``gen_tile[7].tile``) against 1.2%.
- Passed, among the others: equiv, rtl, gatesim 24 of 24, bench 16 of 16 (with the three new cases of the
  ``fabric_reset`` run), mutants (the control survivor ``reg_bus.gen_side[1].far_gate.enable`` stuck at 1,
  as in every earlier run), crossings, slack 30 of 30, electrical 13 of 13, DRC 0 (3 of 3 items), LVS, rebuilt
  12 of 12, power 238.23 mW at the peak workload (the eight tiles 230.67 mW), 38,353 placed cells at the top,
  7,211.3 um2, 398,060 um of wire.

Figures of this run were written to ``runs/signoff.csv`` and replaced there by those of fabric-signoff-12.

Tile of release 1.1, signed off again on the RTL and bench of commit ce982f4 (tile-signoff-15)
==============================================================================================

``signoff run signoff/hvr_tile.toml --record -j 4 --out build/signoff/hvr_tile`` at commit a14acc2, on the
final database of tile-signoff-14 (``build/tile/final.odb``, ``final.gds``), unchanged. signoff 1.6d, about 47
minutes. The tile's RTL did not change; its sign-off ran again because its bench is the fabric's bench, which
reads ``rtl/hvr_ahb_slave.sv`` and ``rtl/hvr_reg_bridge.sv`` and the bench file that commit ce982f4 changed,
and the top's levels check found tile-signoff-14's report older than those inputs (fabric-signoff-11). It
ended::

   SIGNOFF PASS hvr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-signoff-15
     - tile-signoff-14
   * - Setup WNS (SS) / hold WNS (FF)
     - +14.06 ps / +1.047 ps
     - +14.1 ps / +1.05 ps
   * - Power at the peak workload (TT)
     - 28.838 mW
     - 28.833 mW
   * - Static IR drop, VDD / VSS
     - 0.822% / 0.838% (5.87 mV)
     - 0.84% (VSS)
   * - Port skew (SS), mean arrival
     - 13.7 ps, 233.0 ps
     - 13.7 ps, 233.0 ps
   * - Mutants, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - Goals
     - 5 of 5 (die area, setup, hold, power, placed cells 28,833)
     - 5 of 5

The power differs by 0.005 mW, and with it the workload window that sign-off reads from the bench (8,373 to
10,390 ns and 13,119 cycles, against 7,410 to 9,426 ns and 11,963 cycles with the bench before commit
ce982f4); why the window moved was not looked into. Every other figure is that of the same database. 16
figures were written to ``runs/signoff.csv``.

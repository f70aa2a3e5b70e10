Tile sign-off on the rebuilt tile
=================================

The tile of tile-route-2 was signed off whole twice with ``signoff run signoff/hvr_tile.toml --record``.

The first run (tile-signoff-3, commit c07e984, 8 jobs) failed only on the pending rows of the earlier IR
miss, since nothing failed under them any longer::

   FAIL  ir           2 of 4 items passed, 1207 s
           fail pending/drop/VDD: nothing fails under the pending row hvr_tile:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row hvr_tile:ir:drop/VSS: remove the row

The rows were removed and the bench gained its reset checks in AHB-Lite response cycles. The second run
(tile-signoff-4, commit 58daadb with the bench of f71fea9's parent, 4 jobs, 33 minutes) ended::

   SIGNOFF PASS hvr_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-signoff-2
     - tile-signoff-4
   * - Verdict
     - OPEN (ir)
     - PASS
   * - Setup slack, func, SS
     - +15.4 ps
     - +0.0 ps
   * - Hold slack, func and shift, FF
     - +3.0 ps
     - +0.7 ps
   * - Static IR drop, worst rail
     - 1.65%
     - 0.93% (6.5 mV)
   * - Power at the workload
     - 31.6 mW
     - 31.4 mW
   * - Cell area
     - 5,130.3 um2
     - 5,097.1 um2
   * - Wire length
     - 198,969 um
     - 200,672 um

Sign-off's other figures of tile-signoff-4: setup slack in shift +4,585 ps, mean clock arrival 237.5 ps at
the slow corner, clock skew 36.0 ps, port skew 18.5 ps, 35,925 placed cells and a utilization of 62.4%.

The setup path of record is the gating check of ``tables.entry[5].write_gate`` from ``cfg_context[1]``,
whose 500 ps input budget leaves the gate's enable exactly its setup time. The hold path of record runs from
``hv_in_valid``, with its minimum input delay of -20 ps, to ``header_valid[0]``. Both are port paths, so the
margins that count in the fabric are those of its flat timing. Sign-off does not judge flat timing.

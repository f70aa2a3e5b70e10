Release 1.0: make signoff from an empty build folder
====================================================

``make signoff`` ran on a clean clone of the repository with an empty ``build/`` (a link to an empty cache
folder), at fixed thread counts, from 21:09 UTC. It started at commit 765b237. When the top's first ECO round
began (00:55 UTC), the run was stopped and started again in the same folder at commit 5f55780, which adds the
ECO's third and fourth rounds (``flow/fabric/eco_swap.tcl``, ``flow/fabric/eco_move.tcl``) and changes no
earlier stage. Every stage before the ECO was found up to date by its content hash and not run again. The
first attempt, with ``make -j2``, had failed at the tile's detailed placement because ORFS's ``do-*`` targets
then ran side by side; that folder was emptied before the run described here.

The run rebuilt both levels from synthesis to GDS, wrote the views, ran the sign-off command on each level
and then the project's own checks. Its databases are the same as those of the named runs, byte for byte:
the tile's ``final.odb`` as tile-signoff-9's, and the top's ``placed.odb``, ``cts.odb``,
``global_routed.odb``, ``routed.odb`` and ``final.odb`` as fabric-signoff-8's.

Sign-off
--------

::

   SIGNOFF PASS hvr_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN hvr_fabric (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults

Every figure of both report files equals those of tile-signoff-9 and fabric-signoff-8, except the bench's
simulation time and, at the tile, the figures of the bench test ``commit_reset`` that was added after
tile-signoff-9: the tile's control mutants are now caught 20 of 20 (95% in tile-signoff-9). The ``lock``
check was not applicable in the clone, since no locked limits lie beside it; tile-signoff-9 and
fabric-signoff-8 compared them and passed.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Item
     - Tile
     - Top
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF OPEN, open only on ir (``tool:`` row)
   * - Setup, func, SS
     - +6.1 ps
     - +13.3 ps
   * - Hold, FF
     - +0.1 ps
     - +3.1 ps
   * - IR drop (sign-off)
     - 0.91%
     - 3.95% VDD at the tile instances (open)
   * - DRC, LVS, router
     - 0, pass, 0
     - 0, pass, 0
   * - Placed cells
     - 35,875
     - 38,726

The project's own checks
------------------------

All ran in the same ``make signoff`` and passed, with the figures of the records named:

- ``make scan-shift``, ``make scan-shift-fabric``: the tile's 16 chains and the fabric's 17 chains (100 to
  4,205 flops) shift their traced lengths.
- ``make reset-four-state``: tile 120 samples, fabric 1,288 samples and 24 reads.
- ``make flat-timing``, ``make clock-insertion``: setup +12.4 ps, hold +1.3 ps; insertion 486.5 to 560.1 ps,
  skew 73.6 ps (slow), 297.0 to 354.5 ps, skew 57.5 ps (fast), as in flat-3.
- ``make ir-placement``: worst 2.68% (tile 0, VSS), ``totals.txt`` identical to ir-placement-4's.
- ``make check-scan-exceptions``: 16 chains at each level, 128 tile chain inputs (16 from the ports, 112 from
  the previous tile).
- ``make ir-own-cells`` on the release's sign-off voltage files: 1.133% VDD, 1.190% VSS, limit 1.2%.

The second part of the run took 2 h 38 min of wall time (from the top's ECO to the last check), with a peak of
20 GB. Not part of ``make signoff``: ``make reports`` and the layout pictures, which were made from the same
databases in the main work tree (reports-fabric-signoff-8).

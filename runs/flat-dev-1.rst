Flat timing and clock report, development run
=============================================

The flat timing and clock reports were run with ``make -j 4 flat-timing clock-insertion`` at commit 71fb2a3,
with ``FLAT_TOP_ODB`` naming the top's placed database and ``FLAT_TILE_VIEWS`` the views of the routed tile.
The top has no clock tree and no timing repair yet, and its wires are estimated from placement, so every
figure of the run is far outside the limits and none of them is a result. The run measures the size and run
time of the sessions, and it found two faults of the first version of the scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, flat
     - 317,274: eight tiles of 36,310 and 26,794 of the top's own
   * - Flops on ``clk``
     - 65,818: 7,029 in each tile and 9,586 in the top
   * - Session time, four sessions side by side on one thread each
     - 388 s (``func`` slow), 368 s (``func`` fast), 310 s (``shift`` slow), 312 s (``shift`` fast)
   * - One session alone, ``func`` slow, in ``make check-clock-insertion-fails`` on the same inputs
     - 326 s, 4.2 GB at its peak (4,177,464 kB resident)
   * - Wall time of the run
     - 6 min 38 s

The tile has 36,310 cells against the planned 27,000 because its routed netlist holds 11,173 ``BUFx2``, 9,108 of
them hold repair's buffers. The machine was shared during the run (load average 16 on 15 cores), so the times are
upper bounds.

The reports of the run say what a top without a tree must give. Each tile's flops arrive within 47.1 ps of
each other at the slow corner and 35.0 to 37.1 ps at the fast corner, but the unbuffered ``clk`` net of the
top puts the tiles between 2,676.3 and 6,517.0 ps of insertion at the slow corner::

   summary func slow: 65818 flops, insertion 936.6 to 6517.0 ps, skew 5580.4 ps
   FAIL insertion 6517.0 ps at gen_tile[7].tile/hv_out_data[501]$_DFF_P_/CLK is over the limit of 595 ps
   summary func slow: setup WNS -5714.4 ps TNS -25000985.4 ps (21227 endpoints), hold WNS -4084.4 ps ...

Two faults were found and fixed before commit 71fb2a3.

- The top's SPEF was read a second time after the SDC, because a load set by an SDC is timed wrongly until the
  SPEF is read again after it. That second read left 7,401 drivers partly annotated: every net that crosses
  into a tile lost the tile's part of its wire. The SDC sets its loads before anything is timed, so the SPEF
  is now read once, the top's first, and the annotation check of each session requires no partly annotated
  driver (0 in this run).
- In ``shift``, with ``scan_en`` held at 1 at its port as the SDC does it, 64,356 of the 65,918 registers had
  no clock arrival, since the timer passes no rising edge through a clock gate whose test enable is held
  at 1. The constant now goes on the scan enables of the 65,918 flops, and no register is left without a
  clock arrival in either mode.

The case ``make check-clock-insertion-fails`` was run on the same inputs and failed as it must, with insertion
6,517.0 ps and skew 5,580.4 ps against limits of 1 ps. The case ``make check-flat-timing-fails`` fails both
reports on the missing tile SPEF with and without any build.

Not run: the reports on a top with a clock tree and on the routed top, which give the fabric's figures.

Tile re-timed at its pin limits (tile-retime-1)
==============================================

``make eco-tile-retime`` at commit b36f7e9 timed the released tile again (release 1.0's ``build/tile/final.odb``,
rebuilt from an empty build folder with sha256 76fb003b40efc74f, the same as tile-signoff-9's), on its views'
netlist and extracted wires (``build/tile/views/hvr_tile.v``, ``hvr_tile_slow.spef``, ``hvr_tile_fast.spef``)
and ``constraints/hvr_tile.sdc``, one mode and one corner a session in sta (``eco/tile_retime.tcl``). Each
session reports the worst setup and hold slack of the paths from each input group and to each output group,
of the whole tile, and the count of kit cell pins inside the tile over the kit's own slew and load limits.

Three kinds of session ran, each in ``func`` and ``shift`` at the slow and fast corners:

- closing: the tile's own constraints, a BUFx4 driving every data input and 2 to 4 fF on every output;
- the sweeps: every data input driven by one slew (no driving cell) from 25 to 320 ps, outputs at their
  closing loads; every output loaded with one load from 5 to 80 fF, inputs at their closing drivers;
- limits: the specification's limits applied together (``rst_n`` 75 ps, ``cfg_*`` 200 ps, ``hv_in_*``,
  ``scan_in*``, ``result_*`` and ``scan_en`` 300 ps, every output 40 fF).

The ``clk`` pin keeps its BUFx8 driver in every session. An early version of the script also took the clock
port's driving cell away in the sweeps, which gave every group about 2 ps too much; the figures below are
from the corrected script.

The closing sessions give tile-signoff-9's figures: setup +6.1 ps and hold +14.7 ps at the slow corner, and
+141.3 / +0.1 ps at the fast corner, in ``func``.

Sweeps (``eco/derive_limits.py``, worst over the four sessions)
---------------------------------------------------------------

::

   Data inputs, every input driven with the swept slew, outputs at their closing loads
   kit cell pins inside the tile over their limits, summed over the sessions: 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 3096
   worst setup / hold slack in ps; columns: closing, then ps 25, 50, 75, 100, 150, 200, 250, 300, 320
   hv_in_*    | 60.1 / 7.0 | 61.9 / 10.2 | 53.6 / 15.4 | 46.5 / 19.6 | 41.2 / 22.7 | 31.2 / 28.5 | 23.9 / 33.0 | 17.1 / 36.2 | 10.3 / 38.5 | 7.6 / 39.4 | largest swept ps with no miss: 300
   scan_in*   | 98.2 / 13.5 | 100.0 / 17.6 | 91.3 / 22.8 | 83.4 / 27.0 | 77.8 / 30.1 | 67.4 / 35.8 | 60.0 / 38.6 | 53.2 / 40.7 | 46.5 / 42.9 | 43.8 / 43.8 | largest swept ps with no miss: 300
   result_*   | 271.8 / 8.7 | 269.2 / 13.6 | 260.4 / 18.8 | 252.6 / 23.0 | 246.9 / 26.1 | 236.6 / 31.8 | 229.3 / 36.3 | 222.6 / 40.4 | 216.0 / 43.0 | 213.3 / 43.8 | largest swept ps with no miss: 300
   cfg_*      | 13.4 / 0.1 | 25.8 / -1.6 | 21.1 / 2.0 | 16.2 / 3.9 | 12.6 / 4.8 | 5.4 / 6.7 | 0.0 / 7.6 | -5.2 / 8.3 | -10.3 / 9.1 | -12.4 / 9.4 | largest swept ps with no miss: 200
   rst_n      | 6.1 / 9.4 | 9.6 / 11.2 | 4.7 / 15.0 | 0.9 / 18.3 | -1.7 / 21.0 | -6.5 / 26.1 | -10.9 / 28.9 | -16.1 / 29.6 | -21.2 / 30.3 | -23.3 / 30.6 | largest swept ps with no miss: 75
   scan_en    | 4228.5 / 183.7 | 4226.2 / 188.1 | 4216.8 / 193.6 | 4208.2 / 197.8 | 4201.3 / 200.9 | 4188.5 / 206.5 | 4178.8 / 210.4 | 4170.0 / 213.9 | 4161.0 / 217.5 | 4157.4 / 218.9 | largest swept ps with no miss: 300

   Outputs, every output loaded with the swept load, inputs at their closing drivers
   kit cell pins inside the tile over their limits, summed over the sessions: 0 | 0 | 0 | 0 | 0 | 1240
   worst setup / hold slack in ps; columns: closing, then fF 5, 10, 20, 40, 80
   hv_out_*   | 236.3 / 31.0 | 229.7 / 34.9 | 214.2 / 41.3 | 180.5 / 52.8 | 113.2 / 74.9 | -21.3 / 119.0 | largest swept fF with no miss: 40
              | worst slew at the pin, ps: 30.7 | 31.9 | 55.9 | 104.7 | 203.3 | 401.5
   scan_out*  | 286.4 / 24.9 | 279.8 / 28.1 | 266.8 / 33.2 | 240.0 / 43.1 | 186.6 / 62.5 | 79.9 / 101.5 | largest swept fF with no miss: 40
              | worst slew at the pin, ps: 16.7 | 27.1 | 46.4 | 86.3 | 167.4 | 330.8
   key_*      | 221.0 / 41.8 | 221.0 / 42.6 | 221.0 / 49.0 | 218.5 / 60.5 | 151.3 / 82.6 | 16.8 / 126.7 | largest swept fF with no miss: 40
              | worst slew at the pin, ps: 115.4 | 115.4 | 115.4 | 105.3 | 203.5 | 401.5
   blk_*      | 127.2 / 47.0 | 125.9 / 49.5 | 108.8 / 56.0 | 75.1 / 67.5 | 7.8 / 89.6 | -126.7 / 133.7 | largest swept fF with no miss: 40
              | worst slew at the pin, ps: 31.8 | 32.1 | 56.0 | 104.7 | 203.3 | 401.5

The 3,096 kit misses at 320 ps are the cells behind every data input in every session (774 inputs, four
sessions): the tile's own wire from the pin to the first cell adds about 2 ps. The 1,240 at 80 fF are every
output's driver in the two sessions at the slow corner (620 outputs each); at the fast corner none.

The limits that the specification takes from these tables (Limits at the tile's pins) are the largest swept
figure of each group with no miss: ``rst_n`` 75 ps, ``cfg_*`` 200 ps, the other data inputs 300 ps, every
output 40 fF. At 40 fF the outputs drive at most 203.5 ps into the next pin, within the 300 ps of the next
tile's ``hv_in_*`` and ``scan_in*`` and the kit's 320 ps at the top's cells.

At the limits
-------------

::

   func  slow: tile | all | 0.0 | 14.7      cell pins over the kit's slew limit: 0, over the load limit: 0   verdict PASS
   func  fast: tile | all | 132.2 | 1.3     cell pins over the kit's slew limit: 0, over the load limit: 0   verdict PASS
   shift slow: tile | all | 4161.0 | 14.7   cell pins over the kit's slew limit: 0, over the load limit: 0   verdict PASS
   shift fast: tile | all | 4481.0 | 1.3    cell pins over the kit's slew limit: 0, over the load limit: 0   verdict PASS

   func slow, by group (setup | hold, ps):  hv_in_* 10.3 | 115.3   result_* 216.0 | 87.7   cfg_* 0.0 | 48.2
     rst_n 0.9 | 48.4   scan_in* 46.5 | 116.9   hv_out_* 113.2 | 164.1   key_* 151.3 | 178.2   blk_* 7.8 | 191.9
     scan_out* 186.6 | 131.3
   func fast, by group:  hv_in_* 183.2 | 38.5   result_* 334.2 | 43.0   cfg_* 135.0 | 7.6   rst_n 132.2 | 18.3
     scan_in* 206.7 | 42.9   hv_out_* 260.3 | 74.9   key_* 322.8 | 82.6   blk_* 165.6 | 89.6   scan_out* 284.0 | 62.5

Weaknesses
----------

- ``cfg_*`` and ``rst_n`` are at the edge at their limits (+0.0 and +0.9 ps of setup), because their paths were
  closed tight; the limit is the figure at which they just meet, with nothing kept in hand.
- ``cfg_*`` holds at the fast corner only by the delay of the driver in front of it: at the closing drivers
  +0.1 ps, with an ideal 25 ps edge and no driver -1.6 ps. The views cannot show this (their hold figures
  are single numbers at an ideal edge); flat timing, with the top's real drivers, is the check of it.
- The sweep steps are 25 to 50 ps and 5 to 40 fF, so each limit lies up to one step below the figure at
  which its group first misses.

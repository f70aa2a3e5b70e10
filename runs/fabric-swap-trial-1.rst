Threshold swap round with the SLVT step, on fabric-route-6's second-round database (fabric-swap-trial-1)
=======================================================================================================

``flow/fabric/eco_swap.tcl`` of this commit, run alone on a copy of fabric-route-6's ECO database after its
second round (``eco_2.odb`` and its extraction), with ``flow/fabric/config_eco.mk`` (LVT, RVT and SLVT
Liberty), the SDC of commit ce024bc (the 1,333 ps bound on the ``hresetn`` register's paths), a swap margin of
28 ps and a hold guard of 10 ps. Both corners loaded, each reading the extraction. The database it wrote was
not carried further; the top is being rebuilt from synthesis with the same scripts.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (slow)
     - Hold WNS (fast)
     - Cells swapped
   * - before the round
     - +0.9 ps
     - +4.2 ps
     - 
   * - RVT to LVT, pass 1 (pass 2 found none)
     - +14.6 ps
     - +4.2 ps
     - 77
   * - LVT to SLVT, pass 4
     - +28.6 ps
     - +4.2 ps
     - 23

fabric-route-6's own swap round (RVT to LVT alone, margin 20 ps) stopped at +14.7 ps: its worst path, from
``reg_bus.middle_data[2]`` to ``block_counters.gen_count[0].low_count[4]``, launches 477.0 ps and captures
388.5 ps after the clock edge on the tree, and every cell on it was LVT already. The SLVT step gave that
path's ten drivers and 13 others their SLVT twins; each swapped cell kept more than 46 ps of hold at its
output. The SLVT cells share the LVT cells' outline, pins and obstructions in the LEF (the two LEFs differ
only in the threshold implant layers), so no wire changes.

The first version of the SLVT step walked the path's pins past the startpoint into the launching clock's
network and offered 26 clock buffers and gates; the hold guard kept each of them (4.2 to 9.1 ps at their
outputs). The walk now ends at the startpoint, and the round offers no clock cell.

hvr_fabric_eco:ir:drop/*  tool: as for hvr_fabric (release 1.0): the analysis draws each tile's whole current at the tile's centre line on its middle M6 supply pins, where the specification feeds the tile at the 90 VDD and 81 VSS crossings of the top's M7 straps with its M6 straps. It read VDD 3.95% (27.7 mV at gen_tile[0].tile) and VSS 2.09% (14.7 mV at gen_tile[7].tile) against 1.2% (fabric-signoff-8, as in fabric-signoff-3 to -5), and no grid within the deck's width and spacing rules reaches 1.2% under that model (best legal variant 11.1 and 11.6 mV, fabric-grid-probe-1). With each tile drawn at its feed points the same grid drops 7.75 mV (1.11%) on VDD and 7.01 mV (1.00%) on VSS (fabric-grid-probe-1); make ir-placement stands in for the drop at the tile placements (ir-placement-4 on the final databases: worst 2.68%, tile 0 VSS, at 1.25 times the workload, limit 3%); the top's own cells, tile instances left out, read from the same run's voltage files by make ir-own-cells: VDD 7.93 mV (1.133%), VSS 8.33 mV (1.190%), within 1.2% (fabric-signoff-8); the ECO adds 115 cells and 13 short VSS wires beside the clock trunk, joined to the grid's stripes, and leaves the stripes and the tiles' places as they are, and signoff 1.6d read release 1.0's top again with the same figures (ir-retry-1); on the corrected top the ECO configuration reads the same, VDD 3.95% (27.7 mV at gen_tile[0].tile) and VSS 2.09% (14.7 mV at gen_tile[7].tile), and make ir-own-cells on that run's voltage files 7.93 mV (1.133%) and 8.33 mV (1.190%) (eco-signoff-3, and the same on the final database with the VSS wires, eco-signoff-5); make ir-placement on that database: worst 2.68% (ir-placement-6)

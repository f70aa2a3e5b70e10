# the tile's slow-corner parasitics name a file that the tile flow never wrote
FLAT_TILE_SPEF_slow = tests/cases/missing/hvr_tile_slow.spef

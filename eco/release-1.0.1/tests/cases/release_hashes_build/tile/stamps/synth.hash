stand-in for a stage hash of the tile's synthesis

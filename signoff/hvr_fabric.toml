include = ["signoff/hvr_fabric.limits.toml", "signoff/hvr_fabric_sources.toml", "signoff/hvr_fabric_common.toml"]

[files]
synth = "build/fabric/synth.v"
odb = "build/fabric/final.odb"
gds = "build/fabric/final.gds"

# the routed tile's views, Liberty written one corner a session
[[macro]]
name = "hvr_tile"
lef = "build/tile/views/hvr_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/views/hvr_tile_slow.lib", typical = "build/tile/views/hvr_tile_typical.lib", fast = "build/tile/views/hvr_tile_fast.lib" }

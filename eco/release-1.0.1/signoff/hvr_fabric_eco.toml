# Release 1.0.1: the top after the ECO that holds the tile's pins to the specification's slew and load limits
# (make eco), with the same locked limits as release 1.0, the tile's views with those limits, the released
# final database as the frozen start, and the ECO's own targets as goals.
include = ["signoff/hvr_fabric.limits.toml", "signoff/hvr_fabric_sources.toml", "signoff/hvr_fabric_common.toml"]

# -D top=build/fabric times release 1.0's database with the same views (make eco-electrical-fails)
[vars]
top = "build/fabric_eco"
tile_views = "build/fabric_eco/tile_views"

[files]
synth = "build/fabric/synth.v"
odb = "$top/final.odb"
gds = "$top/final.gds"

# the routed tile's views with the limits at its pins: Liberty written one corner a session, then limited
# by eco/limit_liberty.py
[[macro]]
name = "hvr_tile"
lef = "$tile_views/hvr_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "$tile_views/hvr_tile_slow.lib", typical = "$tile_views/hvr_tile_typical.lib", fast = "$tile_views/hvr_tile_fast.lib" }

# The ECO adds repeaters on the nets over a limit and routes only those nets, adds buffers that win back
# release 1.0's margins, and puts VSS wires beside the clock trunk where its released neighbours were taken
# away (no cell and no signal net). Every start cell keeps its name, master and place, the clock tree stays
# as it is, and the ports, their shapes and order and the outline stay. The round takes the filler cells out
# and fills the rows again; on the first run (eco-1) the fillers came back under the same names and places,
# so no cell is excepted.
[frozen]
start = "build/fabric/final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]

# the ECO's own targets: no margin of release 1.0 given away (fabric-signoff-8), and no start cell resized
# or moved
[[goal]]
figure = "setup_slack_ns"
min = 0.0133

[[goal]]
figure = "hold_slack_ns"
min = 0.0031

[[goal]]
figure = "clock_skew_ns"
max = 0.1045

[[goal]]
figure = "port_skew_ns"
max = 0.0250

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# the hand-off views of release 1.0.1, committed, against the ones just built (make handoff-views)
[[rebuilt]]
committed = "handoff/*.lef"
built = "build/fabric_eco/handoff/*.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built = "build/fabric_eco/handoff/*.lib"

[[rebuilt]]
committed = "handoff/*.sdc"
built = "build/fabric_eco/handoff/*.sdc"

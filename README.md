# Header-vector remap fabric

`hvr_fabric` packs the private field containers of up to six tenants into one shared 512-bit header vector for
eight match-action stages of a switch pipeline. A vector enters on the west edge in every cycle of the 1.2 GHz
core clock and leaves on the east edge 80 cycles later. Eight identical hardened tiles (`hvr_tile`) sit in one
row. Each builds its stage's 8-byte match key from any of the 64 bytes, and writes the stage's 8 result bytes
back at any byte position that the vector's tenant may write. The top holds an AHB-Lite register slave on a
300 MHz fabric clock, per-tenant table staging with a hitless commit to all tiles, and 48-bit counters of
blocked writes. The process is ASAP7.

![Routed top with its eight tiles after its ECO, metal layers (fabric-signoff-5)](runs/hvr_fabric.png)

![Routed tile after its ECO, metal layers (tile-signoff-9)](runs/hvr_tile.png)

## Targets and results

Figures come from the runs named, each recorded in `runs/` with its commit. "Tile" figures are of one tile, which
is the same in all eight placements. The tile at the present RTL (commit 5786d50) is signed off: tile-signoff-9,
SIGNOFF PASS at commit 7eaca2c, whose figures the tile's rows give. The top is not signed off: its sign-off fabric-signoff-5
(commit fec919d) ends SIGNOFF OPEN, open only on three rows whose reason is the sign-off tool's (see Status), and
its figures below come from that run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Line rate of the peak workload | at least 800 Gb/s | 806.4 Gb/s, a vector out every cycle, 80 cycles after entry | bench `test=workload`, 0d7ab51 |
| Tile cells | about 27,000 | 26,185 at synthesis (`TENANTS` = 6), 35,875 placed, about 9,000 of them hold buffers | synth-tenants, tile-signoff-9 |
| Top's own cells | about 15,000 | 27,250 at synthesis | fabric-place-1 |
| Tile utilization at the floorplan | 52% | 52.1%, outline 95 x 90.72 um; 62.4% final | tile-place-1, tile-signoff-9 |
| Channels between tiles | at most 10 um | 4.98 to 5.03 um | fabric-place-0 |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) | tile-place-1 |
| Tile setup and hold, both modes, slow and fast corners | no negative slack | setup +6.1 ps (func, SS), hold +0.1 ps (FF), extracted, 5% OCV | tile-signoff-9 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks | tile-signoff-9, 7eaca2c |
| Static IR drop of the tile at the peak workload | 1.2% per rail | 0.91% (6.35 mV, VSS) | tile-signoff-9 |
| Clock inside the tile, slow corner | 280 ps insertion, 40 ps skew | 177.7 to 228.6 ps, skew 50.9 ps (flow's report); sign-off's mean arrival 239.4 ps, clock skew 39.9 ps | tile-signoff-9 |
| Tile pins of the top's trunk, slow corner | 30 ps between pins | within 3 ps, at about 232 ps (placement parasitics) | fabric-clock-1, 5490f4f |
| Top setup and hold, both modes, slow and fast corners | no negative slack | setup +5.4 ps (func, SS), hold +2.0 ps (FF), extracted, 5% OCV | fabric-signoff-5, fec919d |
| Top routing | no violation | 0 router violations after 7 passes (1 h 23 min on 14 threads); ECO rounds routed clean; DRC and LVS pass | fabric-route-3, fabric-signoff-5 |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 26 checks passed, open only on equiv, rtl and ir, whose pending rows have a 'tool:' reason | fabric-signoff-5, fec919d |
| Clock insertion and skew from `clk` to every tile flop, both modes | 595 ps, 100 ps | slow 482.8 to 523.3 ps, skew 40.4 ps; fast 288.6 to 317.7 ps, skew 29.1 ps (top's wires estimated) | flat-dev-2, f43652d |
| Flat setup and hold of the fabric with eight routed tiles | no negative slack | setup +0.8 ps (func, slow); hold +2.3 ps (func, fast), -2.0 ps on 46 result ports (shift, fast); top's wires estimated | flat-dev-2, f43652d |
| Static IR drop at each tile placement, top and tile together, at 1.25 times the peak workload | 3% per rail | 2.49% to 2.68% (worst tile 0, VSS), on the routed top and the signed-off tile | ir-placement-3, 720b96d |
| Static IR drop of the top at the peak workload (sign-off) | 1.2% per rail | 3.95% VDD, 2.09% VSS at the tile instances, where the analysis draws each tile's whole current (open, 'tool:' row) | fabric-signoff-5, fec919d |
| Static IR drop of the top at the tiles' feed points, 1.0 times the workload | 1.2% per rail | 1.11% VDD, 1.00% VSS (floorplan, top's own cells not drawing) | fabric-grid-probe-1, 776f2d7 |
| Tile routing, DRC, LVS | no violation | 0 router violations, DRC and LVS pass | tile-signoff-9 |
| Scan shift through every chain | every chain shifts its traced length | tile 16 chains of 439 to 440 flops, fabric 17 chains of 100 to 4,206 flops (67,283 scan flops), all pass on the final databases | make scan-shift, make scan-shift-fabric, fec919d |
| Tile latency, header in to key out, result in to header out | at most 4 and 4 cycles | 3 and 2, by RTL assertion | bench |

RTL freeze: the RTL of commit 71b6c41 was frozen. Two changes have been made since, each with its reason from a
failing test, both in the tile's latency assertions, which gatesim of the top failed at the first edge:
commit 776f2d7 gated them with `rst_n`, and commit 5786d50 makes them wait for a reset signature, since the
tile's `rst_n` comes from the top's reset pipeline, which also starts at random (gsim-fix-2). The
assertions' registers do not reach the netlist.

## Status

Closed: the specification and interface, the RTL at full size with `TENANTS` = 6, the self-checking bench
(12 runs, all passing, mutants above both bars at both levels), and the tile at the present RTL: SIGNOFF PASS
in tile-signoff-9 (commit 7eaca2c, 26 checks, recorded in `runs/signoff.csv`). Its margins are thin: setup
+6.1 ps, hold +0.1 ps at the fast corner. The top ends SIGNOFF OPEN (fabric-signoff-5): every check that is
not open on a 'tool:' row passes.

The tile's way there, at the RTL of commit 5786d50:

- tile-signoff-5, with the earlier `rst_n` guard, missed setup by 4.2 ps on `rst_n` into the enable of the
  output clock gate, a port path that the flow read at +52 ps. With both corners loaded in one session the
  reference register of the port budgets takes its arrival from the other corner, so no repair of the flow
  sees port paths as sign-off does. The ECO stage (`make tile-eco`) times the routed tile with the slow
  corner alone and swaps a clock gate whose enable misses to the LVT flavour on the same footprint, with no
  rerouting. tile-signoff-6 passed at commit 4562b8b.
- tile-signoff-7 failed only clock slew: 65.2 ps at the typical corner on two flops that the tree had left
  67 um from their leaf buffer. The ECO now moves such sinks to the nearest leaf of the same clock
  (`flow/common/clock_sinks.tcl`). Its router at first held the tree's double-spacing rule against the supply
  rails (227 markers it could not clear) and stopped on scan inputs without access point; with that rule
  taken off and the level's routing layers set, the nets routed clean (tile-signoff-8), but one scan hop from
  a moved flop then missed hold by 5.5 ps at the fast corner.
- The ECO now has a second stage at the fast corner alone, on wires extracted again, which repairs the hold
  endpoints that miss (one buffer here). With a 3 ps margin it also buffered three inputs whose slow-corner
  setup it cannot see, so it repairs only misses. tile-signoff-9 passed.

The top was rebuilt with these changes after fabric-signoff-2:

- The register bus's near and far registers are fenced at the seams of the tile pairs that they load. The
  placer had left them near the middle of the strip, up to 300 um from the staging words whose clock-gate
  enables missed setup by 22.9 ps, and the tree reached five of them from 50 to 70 um away (68.6 ps of clock
  slew at the typical corner against 60).
- Every clock gate of the top is the LVT flavour, with about 17 ps less setup at its enable.
- After the tree, sinks far from their leaf move to a nearer leaf of their clock, and one with none
  (`reg_bridge.response_data[0]`, 55 um away) gets a buffer halfway (`flow/common/clock_sinks.tcl`).
- Repair after global route keeps 12 ps of hold margin (was 8).
- The ECO has two rounds: both corners (slew, load, setup, hold), then the slow corner alone on wires
  extracted again (slew, load and setup as sign-off times them). The first round alone stalled at -6.1 ps
  where sign-off read -16.9 ps; the second read -16.9 ps and repaired it.

fabric-route-3 (commit 720b96d, on a copy of the views of tile-signoff-8's tile, which differ from the final
tile's by up to 6 ps in five inputs' hold arcs) routed with no violation in 1 h 23 min on 14 threads, against
3 h 41 min for fabric-route-2. Its sign-off, fabric-signoff-3, failed only slack (setup -17.0 ps on 21
endpoints, hold -11.5 ps on 40); clocks (41.9 ps of slew), gatesim (24 of 24), drc, lvs and the rest passed.
The ECO's two rounds then mended setup, hold and slew: fabric-signoff-5 (commit fec919d, final database of
the ECO) ended SIGNOFF OPEN, 26 checks passed, open only on the three 'tool:' rows below (equiv, rtl, ir).
Setup +5.4 ps (func, SS), hold +2.0 ps (FF), clock slew 41.9 ps, port skew 38.2 ps; gatesim 24 of 24, DRC,
LVS and router clean; recorded in `runs/signoff.csv`. Scan shift through all 17 chains and the scan
exceptions pass on the same database. The top is therefore not signed off (only SIGNOFF PASS is), but
nothing fails that the top's own design could mend within the deck's rules.

Open:

- Sign-off's drop at the tile instances is 27.7 mV on VDD and 14.7 mV on VSS (3.95% and 2.09% against 1.2%,
  fabric-signoff-3). fabric-grid-probe-1 reproduced these figures on the floorplan and showed that the
  analysis draws each tile's whole current at the tile's centre line. No grid within the deck's width and
  spacing rules reaches 1.2% that way (densest legal variant 11.1 and 11.6 mV). With each tile drawn at its
  feed points, where the specification feeds it, the same grid drops 1.11% and 1.00%. The rows stand in
  `signoff/pending` with a `tool:` reason, and `make ir-placement` stands in: on fabric-route-3 every tile
  placement is within 3% at 1.25 times the workload (worst 2.68%, tile 0 VSS; ir-placement-3).
- equiv and rtl of the top find the 112 chain inputs of tiles 1 to 7 rewired by the stitching. Sign-off's
  `[[inserted]]` table takes only the top's ports, also in signoff 1.6d (so-equiv-2), so they stand in
  `signoff/pending` with a `tool:` reason, and `make check-scan-exceptions` checks those pins on the layout
  (pass on fabric-route-3).
- The top was placed and routed on the views of the tile before its hold round; a plain `make` rebuilds it on
  the final tile's views, which has not been run.
- Flat timing and clock insertion have not been run on this top.
- Two control mutants survive at the top and one at the tile: `rst_n` held at 1 as the condition of
  `commit_delay <= '0` in `hvr_tenant_tables.sv` (no test resets the core for fewer cycles than the
  commit pipeline is deep, since the synchronizer gives at least five reset cycles in simulation), and
  `reg_bus.gen_side[1].far_gate.enable` held at 1 (`hvr_reg_bus.sv:137`). No test kills them yet.
- The flow's repairs before the ECO run with both corners loaded, so its port paths are judged by sign-off
  and the ECO's slow-corner round only.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model and self-checking testbench of the fabric |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts settings and hooks: `common/` (scan, layout pictures), `tile/`, `fabric/` |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, locked limits, open items |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs, run records, layout pictures |

## Tools

The project needs the tools of this machine: OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
(`FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus Verilog, KLayout, and the sign-off command
`signoff`, which judges every level. Only a run of `signoff` that ends in SIGNOFF PASS signs a level off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: lock, design, bench, coverage and mutants at both levels, early sign-off of both levels, the tile through global placement, the floorplan, scan and reset checks and the failing cases of the project's own checks (about 30 minutes at commit 00df5bf, with the top's detailed route running beside it; 19 minutes alone at 4db4681) |
| `make lint`, `make bench` | Verilator lint, and every bench run as the sign-off command runs it |
| `make tile-place`, `make fabric-place` | a level through placement, scan chains stitched |
| `make tile-route`, `make fabric-route` | a level to its routed database and GDS (`routed.odb`; the tile's ECO writes `final.odb`) |
| `make tile-eco` | the tile's ECO on its routed database in two stages: at the slow corner alone, clock sinks far from their leaf moved to a nearer leaf, clock gates whose enable misses setup swapped to LVT, a repair round if setup still misses; then at the fast corner alone, hold repaired where it misses; the final database and GDS |
| `make fabric-eco` | the top's timing ECO on its routed database: repair against the extracted wires, the changed nets routed again, the final database and GDS |
| `make views` | the hand-off views of both levels: GDS, LEF, Liberty for each corner, netlist, SPEF and SDC, under `build/tile/views` and `build/fabric/views` |
| `make signoff` | both levels from a clean checkout to their views, the sign-off command on each, then the project's own checks below |
| `make scan-shift`, `make scan-shift-fabric` | a pattern through every scan chain of the routed tile and the routed fabric |
| `make reset-four-state` | the four-state reset simulation in Icarus |
| `make flat-timing`, `make clock-insertion` | setup and hold of the fabric flat with all eight tiles, and clock insertion and skew from `clk` to every tile flop, in both modes at both corners (`-j 4` runs the four sessions side by side) |
| `make check-scan-exceptions` | the structure that the scan-port multicycles rest on, on the final layouts of both levels: chain inputs reach only scan inputs and the tiles' chain inputs, scan enables come from `scan_en`, chain outputs come from scan flops |
| `make ir-placement` | the static drop at each tile placement, top and tile together, at 1.25 times the peak workload, and maps of the top's drop |
| `signoff run signoff/hvr_tile.toml`, `signoff run signoff/hvr_fabric.toml` | the sign-off of each level |

`build/` holds every result. It may be a link to a cache folder.

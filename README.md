# Header-vector remap fabric

`hvr_fabric` packs the private field containers of up to six tenants into one shared 512-bit header vector for
eight match-action stages of a switch pipeline. A vector enters on the west edge in every cycle of the 1.2 GHz
core clock and leaves on the east edge 80 cycles later. Eight identical hardened tiles (`hvr_tile`) sit in one
row. Each builds its stage's 8-byte match key from any of the 64 bytes, and writes the stage's 8 result bytes
back at any byte position that the vector's tenant may write. The top holds an AHB-Lite register slave on a
300 MHz fabric clock, per-tenant table staging with a hitless commit to all tiles, and 48-bit counters of
blocked writes. The process is ASAP7.

![Routed tile, metal layers](runs/hvr_tile.png)

## Targets and results

Figures come from the runs named, each recorded in `runs/` with its commit. "Tile" figures are of one tile, which
is the same in all eight placements. Nothing is signed off yet: no level has had a sign-off run that ends in
SIGNOFF PASS.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Line rate of the peak workload | at least 800 Gb/s | 806.4 Gb/s, a vector out every cycle, 80 cycles after entry | bench `test=workload`, 0d7ab51 |
| Tile cells | about 27,000 | 26,125 at synthesis (`TENANTS` = 6), 26,534 placed | synth-tenants, tile-place-1 |
| Top's own cells | about 15,000 | 27,250 at synthesis | fabric-place-1 |
| Tile utilization at the floorplan | 52% | 52.1%, outline 95 x 90.72 um | tile-place-1 |
| Channels between tiles | at most 10 um | 4.98 to 5.03 um | fabric-place-0 |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) | tile-place-1 |
| Tile setup and hold, both modes, slow and fast corners | no negative slack | setup +15.4 ps, hold +3.0 ps (sign-off, extracted, 5% OCV) | tile-signoff-1, -2 |
| Top setup at the slow corner, placed | no negative slack | -143.9 ps before timing repair, open | fabric-place-1, 71b6c41 |
| Clock insertion, tile only, slow corner | top 250 + tile 280 of 595 ps | 179 to 250 ps inside the tile | tile-route-1 |
| Clock skew inside the tile, slow and fast | 40 of 100 ps | 70.8 and 46.4 ps | tile-route-1 |
| Static IR drop of the tile at the peak workload | 1.2% per rail | VDD 1.60%, VSS 1.65%, open | tile-signoff-1 |
| Static IR drop at each tile placement, top and tile together, at 1.25 times the peak workload | 3% per rail | 3.46% to 4.75%, open | ir-placement-1 |
| Tile routing, DRC, LVS | no violation | 0 router violations, DRC and LVS pass | tile-signoff-1, -2 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass, `ir` pending | tile-signoff-2, bdb4f48 |
| Scan shift through every chain | every chain shifts its traced length | tile 16 chains of 439 to 440 flops, fabric 17 chains of 100 to 4,207 flops, all pass (placed fabric) | fabric-scan-1 |
| Tile latency, header in to key out, result in to header out | at most 4 and 4 cycles | 3 and 2, by RTL assertion | bench |

## Status

Closed: the specification and interface, the RTL at full size with `TENANTS` = 6, the self-checking bench
(12 runs, all passing, mutants above both bars at both levels), the tile from synthesis to a routed GDS, and
the top through placement. The tile's second sign-off run (tile-signoff-2, commit bdb4f48) ends SIGNOFF OPEN:
every check passes but static IR drop, which stands in `signoff/pending` with its figure. The routed tile
comes from the flow as it stood at that commit. Later edits of the tile's SDC and clock-tree script make the
next `make` rebuild it from synthesis.

Open:

- The tile's IR drop is 1.60% and 1.65% against 1.2%. Its last M6 strap pair lies 11 um under the north
  edge. The fix is a strap pair near that edge, which reruns the tile from the floorplan.
- The static drop at 1.25 times the peak workload misses 3% at every tile placement, from 3.46% at the
  inner tiles to 4.75% at tile 0 (ir-placement-1, on the placed top). Of that, the tile's own drop is 2.0%
  and 2.1%. The top's drop is 1.5% at the inner tiles and 2.7% at tile 0, because the workload's 255 mW is
  1.46 times the estimate on which M7 to M9 were sized.
- The top misses setup after placement by 144 ps, before any timing repair. The worst paths are `hresetn`
  to the AHB-Lite outputs, which the interface requires to be gated in the same cycle, and the register
  bus's reset to its east end. The staging read select and the configuration path now start from registers
  (fabric-place-0 to fabric-place-1).
- The top has no clock tree, routing, GDS or sign-off run yet, and its scan chains are not stitched.
- Not yet written or run: the per-placement IR report, the hand-off targets of the Makefile, and `make signoff`.
  Flat timing of the fabric and the insertion and skew from its `clk` port to every flop are written, and have
  run only on the placed top without a clock tree (flat-dev-1). They wait for the routed top.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model and self-checking testbench of the fabric |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts settings and hooks: `common/` (scan), `tile/`, `fabric/` |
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
| `make ci` | the test command, run by `.ci/run`: lock, design, bench and mutants at both levels, early sign-off of both levels, the tile through global placement, the floorplan, scan and reset checks and their failing cases (about 19 minutes on this machine, at commit 4db4681) |
| `make lint`, `make bench` | Verilator lint, and every bench run as the sign-off command runs it |
| `make tile-place`, `make fabric-place` | a level through placement |
| `make tile-route`, `make tile-views` | the tile to GDS, and its LEF, Liberty per corner, netlist, SPEF and SDC |
| `make flat-timing`, `make clock-insertion` | setup and hold of the fabric flat with all eight tiles, and clock insertion and skew from `clk` to every flop, in both modes at both corners (`-j 4` runs the four sessions side by side) |
| `signoff run signoff/hvr_tile.toml` | the tile's sign-off, on the routed tile |

`build/` holds every result. It may be a link to a cache folder.

# Header-vector remap fabric

`hvr_fabric` packs the private field containers of up to six tenants into one shared 512-bit header vector for
eight match-action stages of a switch pipeline. A vector enters on the west edge in every cycle of the 1.2 GHz
core clock and leaves on the east edge 80 cycles later. Eight identical hardened tiles (`hvr_tile`) sit in one
row. Each builds its stage's 8-byte match key from any of the 64 bytes, and writes the stage's 8 result bytes
back at any byte position that the vector's tenant may write. The top holds an AHB-Lite register slave on a
300 MHz fabric clock, per-tenant table staging with a hitless commit to all tiles, and 48-bit counters of
blocked writes. The process is ASAP7.

![Routed top of the present RTL with its eight tiles after its ECO, metal layers (fabric-route-8)](runs/hvr_fabric.png)

![Routed tile of release 1.1 after its ECO, metal layers (tile-signoff-14)](runs/hvr_tile.png)

## Targets and results

Figures come from the runs named, each recorded in `runs/` with its commit. "Tile" figures are of one tile, which
is the same in all eight placements. The table gives main: the tile of release 1.1, signed off in
tile-signoff-14 (SIGNOFF PASS, 27 checks, at commit 3fcb7c1 with the tile flow of commit c3dce33) and signed off
again on the present RTL and bench in tile-signoff-15 (SIGNOFF PASS, commit a14acc2), and the top of the present
RTL (commit ce982f4), built from synthesis in fabric-route-8 (ECO of commit a14acc2) and run through its whole
sign-off in fabric-signoff-12 at commit a1d00c2. That run ends
SIGNOFF OPEN: 29 checks pass, goals 4 of 4, and the one open row is the static IR drop at the tile instances,
whose cause lies in the sign-off command's model of the tiles (a `tool:` row, see Status). The top is therefore
not signed off. Every other target below is met on these databases. Releases 1.0 and 1.0.1 are given where
they differ; the section Release keeps their figures.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Line rate of the peak workload | at least 800 Gb/s | 806.4 Gb/s, a vector out every cycle, 80 cycles after entry | bench `test=workload`, 0d7ab51 |
| Tile cells | about 27,000 | 26,185 at synthesis (`TENANTS` = 6), 28,833 placed, 1,616 of them hold cells (release 1.0: 35,875 and 8,666) | synth-tenants, tile-signoff-15 |
| Top's own cells | about 27,250 (the specification's corrected plan; first estimate 15,000) | 27,405 at synthesis, 38,442 placed; 4,698 hold cells inserted (3,785 at the tree stage, 808 at global route, 105 in the ECO) | fabric-route-8, fabric-signoff-12 |
| Tile utilization at the floorplan | 52% | 52.1%, outline 95 x 90.72 um; 56.7% final (release 1.0: 62.4%) | tile-place-1, tile-signoff-14 |
| Channels between tiles | at most 10 um | 4.98 to 5.03 um | fabric-place-0 |
| SLVT share | at most 32% of cells | 0.025%: 67 SLVT cells, all at the top from the ECO's swap round, of the fabric's 269,106 placed cells (RVT 70.129%, LVT 29.846%) | `make vt-share`, fabric-route-8 |
| Tile setup and hold, both modes, slow and fast corners | no negative slack | setup +14.1 ps (func, SS), hold +1.05 ps (FF), extracted, 5% OCV | tile-signoff-15 |
| Tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, goals 5 of 5 | tile-signoff-14, 3fcb7c1; tile-signoff-15, a14acc2 |
| Static IR drop of the tile at the peak workload | 1.2% per rail | 0.84% (VSS) | tile-signoff-15 |
| Clock inside the tile, slow corner | 280 ps insertion, 40 ps skew | the tree stage fails above 280 ps; sign-off's mean arrival 233.0 ps, clock skew 25.1 ps, port skew 13.7 ps | tile-signoff-15 |
| Tile pins of the top's trunk, slow corner | 30 ps between pins | 7.2 ps between the earliest and latest tile clock pin (262.5 to 269.7 ps, both modes); release 1.0: 28.9 ps | reports-fabric-signoff-12 |
| Top setup and hold, both modes, slow and fast corners | no negative slack | setup +28.1 ps (func, SS), hold +5.0 ps (FF), extracted, 5% OCV; release 1.0: +13.3 / +3.1 ps, release 1.0.1: +21.5 / +4.0 ps | fabric-signoff-12, a1d00c2 |
| Top routing, DRC, LVS, slew and load | no violation | 0 router violations after the route and each ECO round, DRC 0, LVS pass, electrical 13 of 13 with every tile pin judged at its Liberty limit | fabric-route-8, fabric-signoff-12 |
| Slew at the tiles' data pins and load at their outputs, at the top | the specification's limits: `rst_n` 75 ps, `cfg_*` 200 ps, other inputs 300 ps, outputs 40 fF | PASS (slow): worst `scan_in` 213.3 ps, `cfg_*` 141.6 ps, `rst_n` 36.6 ps, `scan_en` 84.7 ps (left free), other inputs 33.6 ps; outputs at most 22.50 fF. Not met in release 1.0 (tile 0's `scan_in` up to 1,132.1 ps, `rst_n` up to 138.9 ps), repaired in release 1.0.1 | `make tile-pins` on fabric-route-8; eco-1 |
| Top sign-off | SIGNOFF PASS | not met: SIGNOFF OPEN, 29 checks passed, goals 4 of 4, open only on ir (a `tool:` row); clock skew 85.2 ps, port skew 29.6 ps. Releases 1.0 and 1.0.1 the same verdict | fabric-signoff-12, a1d00c2 |
| Clock insertion and skew from `clk` to every tile flop, both modes | 595 ps, 100 ps | PASS: slow 491.1 to 525.9 ps, skew 34.8 ps; fast 296.9 to 323.9 ps, skew 27.0 ps; release 1.0: slow 486.5 to 560.1 ps, skew 73.6 ps | flat-9 (fabric-signoff-12); flat-3 |
| Flat setup and hold of the fabric with eight routed tiles | no negative slack | PASS: setup +26.7 ps (func, slow), hold +1.3 ps (fast, inside tile 3), both modes; release 1.0.1: +21.5 / +1.3 ps | flat-9 (fabric-signoff-12); flat-7 |
| Static IR drop at each tile placement, top and tile together, at 1.25 times the peak workload | 3% per rail | 2.31% to 2.41% (worst tile 0, VSS) on the final databases, maps in `runs/`; release 1.0: 2.68% | ir-placement-9 (fabric-signoff-12); ir-placement-4 |
| Static IR drop of the top at the peak workload (sign-off) | 1.2% per rail | 3.63% VDD, 1.93% VSS at the tile instances, where the analysis draws each tile's whole current (open, `tool:` row, tried again with signoff 1.6d); the top's own cells 1.046% VDD, 1.023% VSS (`make ir-own-cells`) | fabric-signoff-12, a1d00c2 |
| Static IR drop of the top at the tiles' feed points, 1.0 times the workload | 1.2% per rail | 1.11% VDD, 1.00% VSS (floorplan, top's own cells not drawing) | fabric-grid-probe-1, 776f2d7 |
| Tile routing, DRC, LVS | no violation | 0 router violations, DRC and LVS pass | tile-signoff-15 |
| Scan shift through every chain | every chain shifts its traced length | tile 16 chains of 439 to 440 flops; fabric 17 chains of 102 to 4,205 flops (67,285 scan flops); both final databases | `make scan-shift-fabric`, fabric-signoff-12 |
| Tile latency, header in to key out, result in to header out | at most 4 and 4 cycles | 3 and 2, by RTL assertion | bench |

RTL freeze: the RTL of commit 71b6c41 was frozen. Four changes have been made since, each with its reason. Two
are in the tile's latency assertions, which gatesim of the top failed at the first edge: commit 776f2d7 gated
them with `rst_n`, and commit 5786d50 makes them wait for a reset signature, since the tile's `rst_n` comes from
the top's reset pipeline, which also starts at random (gsim-fix-2). The assertions' registers do not reach the
netlist. The third is at the top: `hresetn` may fall at any time, as AHB-Lite allows, and reached the slave's
and the bridge's registers and the payload's clock gate directly, so a fall between edges could carry out a
stale or mixed register access. Since commit a4cd302 it enters the fabric domain through one register
(`hvr_reset_register`), and only the bus outputs follow the pin itself (design review A1; `make
check-reset-pin`, reset-pin-1). The fourth, commit ce982f4, mends two cases that the register left (design
review A2 and A3): the bridge toggles a write's request one `hclk` edge after loading its data, and only if the
register sampled `hresetn` high at the load, so that a write cut in its first data-phase cycle is not carried
out with the data of a master in reset (a write is now answered within 6h + 11c, a read within 5h + 11c as
before); and the slave loads a read's answer only while the registered reset is low, so a read cut by a
one-cycle reset does not reach `hrdata` in the next transfer's wait state. The tile's RTL is unchanged by both.

## Status

Closed: the specification and interface, the RTL at full size with `TENANTS` = 6, the self-checking bench
(12 runs, all passing; mutants caught 30 of 30 and 19 of 20 control mutants at the top, 30 of 30 and 20 of 20
at the tile), and the tile of release 1.1, SIGNOFF PASS in tile-signoff-14 (commit 3fcb7c1, 27 checks, goals 5
of 5, its pin limits met; release 1.0's tile: tile-signoff-9) and again on the present RTL and bench in
tile-signoff-15 (commit a14acc2, same database).

The top of the present RTL (fabric-route-8) is built from synthesis on the signed-off tile's views and
completed by the four-round ECO (`make fabric-eco`): repair at both corners, setup at the slow corner, a swap
round that gives the cells on paths within 28 ps of setup their lower-threshold twins (RVT to LVT, then LVT to
SLVT on paths that are still within it; no wire changes), and a repeater round; its hold margin is 5 ps, since
at 4 ps sign-off read +3.987 ps and missed the hold goal of +4.0 ps (fabric-signoff-11). Its whole sign-off,
fabric-signoff-12 (commit a1d00c2, recorded in `runs/signoff.csv`), passes every check but ir, including equiv
and rtl, gatesim, the bench with the locked bench's new `hresetn` cases, DRC, LVS, slack at every mode and
corner, crossings (with `hresetn` listed under its reason), levels and the goals. On the same databases flat
timing and clock insertion pass (flat-9), as do the tile pins, the scan exceptions, scan shift through all 17
chains, the drop at each tile placement (ir-placement-9), the drop of the top's own cells and the SLVT share;
the four-state reset run passes on the same RTL (CI at commit a1d00c2).

Margins are thin in hold: +1.05 ps in the tile and +5.0 ps at the top at the fast corner, +1.3 ps flat
(inside tile 3). Setup: +14.1 ps in the tile, +28.1 ps at the top, +26.7 ps flat.

Open:

- The top is not signed off. Sign-off's drop at the tile instances is 25.4 mV on VDD and 13.5 mV on VSS (3.63%
  and 1.93% against 1.2%, fabric-signoff-12, tried again with signoff 1.6d). fabric-grid-probe-1 showed that
  the analysis draws each tile's whole current at the tile's centre line, and that no grid within the deck's
  width and spacing rules reaches 1.2% that way. With each tile drawn at its feed points the same grid drops
  1.11% and 1.00%. The row stands in `signoff/pending` with a `tool:` reason. `make ir-placement` stands in for
  the tile placements (2.41% at 1.25 times the workload, limit 3%, ir-placement-9), and `make ir-own-cells`
  reads the top's own cells from sign-off's voltage files (1.046% VDD, 1.023% VSS, limit 1.2%).
- One control mutant survives at the top, `reg_bus.gen_side[1].far_gate.enable` held at 1
  (`hvr_reg_bus.sv:137`). The specification (Top) gives why no input at the ports can show that clock gate.
- The locked bench drops `hresetn` just after an edge, so no simulation shows the register's metastability;
  `make check-reset-pin` and the 1,333 ps bound on the register's paths stand for it, and sign-off's crossing
  check takes the `hresetn` entry on its written reason. A fall inside the setup window of the edge that loads
  a write's data, which the register resolves as high, lets the write go with the data loaded there; that is
  the write's own only if the master's reset reaches `hwdata` later than the pin reaches the register, which
  no constraint bounds and no test shows (design review A2).
- The top's port skew at the slow corner rose from 8.5 ps (fabric-signoff-10) to 29.6 ps in this placement,
  within its limit of 41.7 ps (`gen_tile[7].staging.cfg_entry[153]` clocked 29.6 ps after the mean).
- Release 1.0 handed off the top with tile pins over their limits (tile 0's `scan_in` up to 1,132.1 ps, every
  `rst_n` 103.5 to 138.9 ps, eco-1); release 1.0.1 repaired them, and main's top meets them by construction.

## Release 1.1 (deferred)

Release 1.1 removes the hold buffers, area and power of release 1.0 at their causes and rebuilds both
levels. It is deferred and not tagged; main holds its tile and the top of the present RTL. Figures from the
records named, at the commits they give.

Tile, SIGNOFF PASS (tile-signoff-14, commit c3dce33's flow, 27 checks, goals 5 of 5, recorded in `runs/signoff.csv`):

| Figure | Release 1.1 | Release 1.0 (tile-signoff-9) |
|---|---|---|
| Placed cells, of them hold cells | 28,833, 1,616 (goals: at most 30,000 and 2,500) | 35,875, 8,666 |
| Cell area, utilization | 4,626.4 um2, 56.7% | 5,092.9 um2, 62.4% |
| Power at the peak workload (TT) | 28.833 mW (-2.509 mW; hold cells 0.437 mW against 3.169) | 31.342 mW |
| Setup / hold WNS, extracted | +14.1 ps (SS) / +1.05 ps (FF) | +6.1 / +0.1 ps |
| Clock skew, port skew, mean arrival (SS) | 25.1 ps, 13.7 ps, 233.0 ps | 39.9 ps, 20.1 ps, 239.4 ps |
| Static IR drop | 0.84% (VSS) | 0.91% |

The tile meets its own pin limits: `make tile-retime` on its views passes in all four sessions (func slow
setup +1.2 ps, fast hold +1.3 ps; tile-retime-3), where tile-signoff-11's tile of the previous session failed
by up to 65.4 ps (tile-retime-2). Hold cells by class: header inputs 1,036, other inputs 255, H-stage copies 315, scan hops 10, control 0 (hold-analysis-3; release 1.0: 2,641, 885, 1,381, 3,735, 24).

What changed, at its cause (flow `flow/tile/post_cts.tcl`, `flow/tile/clock_balance.tcl`,
`flow/tile/port_limits.tcl`, `flow/tile/eco_hold.tcl`, `flow/common/scan_restitch.tcl`,
`flow/common/hold_cells.tcl`):

- the ungated registers (`clk_regs`) get nine leaf buffers of their own and lose two of the tree builder's
  seven delay buffers, which puts them -11.9/-3.6 ps slow/fast from the mean (window -10 to 0 ps at the fast
  corner);
- a clock gate whose registers come after the window takes a faster gate cell (ICGx2, LVT), the latest gate
  first: 22 of 30 gates (tile-cts-2, tile-cts-3); no delay is added to early branches;
- the tile's clock nets route on M5 and M6, where the tree is estimated, and the tree stage fails above the
  tile's insertion ceiling of 280 ps;
- the chains are stitched again by clock arrival after the tree (scan-restitch-1);
- hold is repaired with the kit's HB hold cells, freed for the hold pass alone;
- the tree stage and the setup round time the ports at the specification's limits (each data input at its
  limit slew, each output at 40 fF), and hold cells that repair put between a pin and its input buffer move
  behind the buffer (tile-cts-5);
- the hold round times hold with the closing drivers, as sign-off does, holds the input pins' nets, and
  repairs to 1 ps: timed at the limit slews it had read +0.1 ps where sign-off read -3.7 ps (tile-signoff-12),
  and with no margin sign-off read +0.096 ps against the goal of +0.1 ps (tile-signoff-13).

Top, on the present RTL (commit ce982f4), the SDC of commit ce024bc and the flow of commit 328a4af with the
ECO's hold margin of commit a14acc2 (fabric-route-8, fabric-signoff-12):

| Figure | Main | Release 1.0 (fabric-signoff-8) |
|---|---|---|
| Placed cells; hold cells inserted | 38,442; 4,698 (3,785 tree stage, 808 global route, 105 ECO) | 38,726; 5,186 |
| Power at the peak workload (TT): whole fabric; the top's own | 238.27 mW; 7.56 mW | 258.42 mW; 7.7 mW |
| Setup / hold WNS, extracted | +28.1 ps (SS) / +5.0 ps (FF) | +13.3 / +3.1 ps |
| Clock skew, port skew (SS); trunk spread at the tile clock pins | 85.2 ps, 29.6 ps; 7.2 ps | 104.5 ps, 25.0 ps; 28.9 ps |
| Flat setup / hold; insertion to the tile flops (slow) | +26.7 / +1.3 ps; 491.1 to 525.9 ps, skew 34.8 ps | +12.4 / +1.3 ps; 486.5 to 560.1 ps, skew 73.6 ps |
| Drop at the worst tile placement (1.25 times the workload) | 2.41% | 2.68% |

- The tree builder's spacing rule is taken off root nets shorter than 25 um: on one placement, global route
  needed 32 extra iterations with the rule and 4 without, for 4% less wire and the same slack (fabric-grt-6,
  fabric-grt-7). 787 of the 824 nets in the first overflow report were the staging words' clock trees.
- fabric-route-8: tree stage +0.4 / +2.7 ps (estimate); global route 5 extra iterations, no overflow, +9.5 /
  +5.4 ps; detailed route 0 violations after 7 passes (46 minutes on 14 threads), -25.8 ps on 31 endpoints
  (staging reads) and -6.5 ps hold on 1 endpoint, each corner's extraction.
- ECO: the first round added or resized 120 cells, 105 of them hold buffers (-42.9 ps at the slow corner
  alone after it); the setup round resized one cell (+1.9 ps after routing); the swap round put 45 cells on
  their LVT twins (+8.5 ps) and then 67 on their SLVT twins (+28.1 ps), no wire changed; the final database
  reads +28.1 / +5.0 ps. The same ECO with a hold margin of 4 ps gave +28.0 / +4.0 ps, which sign-off read as
  +3.987 ps hold (fabric-signoff-11).
- The release's goals at the top: setup and hold no worse than release 1.0.1's (+21.5 / +4.0 ps), met; at most
  2,000 hold cells, not met (4,698; the chains stay stitched by location, fabric-cts-4,
  fabric-restitch-probe-1).

Open in release 1.1:

- The top's hold-cell goal (above) and the F3 budget: the tile keeps its -20 ps header and scan budget;
  neighbour-offsets-1 (an earlier top, global route) put the worst neighbouring pair at 20.5 ps slow.
- The stage reports read each corner's extraction; the tile's final report still reads hold with both
  corners loaded (-3.7 ps on tile-signoff-13's tile, where the fast corner alone read +0.1 ps).
- `make signoff` from an empty build folder has not been run for release 1.1, so it is not tagged; both
  levels here were built stage by stage, the top on a copy of the tile's views (`FABRIC_TILE_VIEWS`) equal
  to `build/tile/views`.

## Release

Release 1.0 is commit 5f55780, tagged `v1.0`. A `make signoff` run on a clean checkout with an empty `build/`
rebuilt both levels from synthesis to GDS, wrote the views, ran the sign-off command on each level and every
one of the project's own checks (release-1.0). It started at commit 765b237 and was started again at 5f55780
when the top's ECO began, which added the ECO's third and fourth rounds; no earlier stage changed. Its
databases and sign-off figures equal those of tile-signoff-9 and fabric-signoff-8, which the table above
gives.

- Tile: SIGNOFF PASS, signed off.
- Top: SIGNOFF OPEN, not signed off. The only open row is the static IR drop at the tile instances, whose
  `tool:` reason and stand-in checks are given under Status. Flat timing, clock insertion, the drop at each
  tile placement and the top's own cells' drop pass.
- Also open in release 1.0: the unbuffered scan inputs to tile 0 and the `rst_n` pins over their limit
  (repaired in release 1.0.1), and the surviving control mutant (Status).

Release 1.0.1 is the commit tagged `v1.0.1`. It is an ECO on release 1.0's databases that holds the
tile's pins to the specification's limits at the top (Limits at the tile's pins) and repairs the nets that
break them. Release 1.0's RTL, constraints, views and scripts are unchanged, and `make check-release-hashes`
shows its stage hashes and final databases unchanged (22 files). Records tile-retime-1, eco-1, eco-2 and
eco-3. The build folder was reused from session to session by its stage hashes: release 1.0's stages ran in
release-1.0, the ECO's first two stages in eco-2 and its third stage in eco-3 (each record lists what it
reused).

- Limits, derived on the released tile and met there in both modes at both corners (tile-retime-1):
  `rst_n` 75 ps, `cfg_*` 200 ps, every other data input 300 ps, no limit on `clk`, every output 40 fF, written
  into copies of the tile's Liberty views (`make eco-tile-views`). With them, sign-off's electrical check fails
  on release 1.0's top at tile 0's `scan_in` pins at the Liberty's 300 ps, and a 20 fF probe fails at tile 5's
  `blk_valid` (22.57 fF) (eco-1).
- The ECO (`make eco`, three stages on the released top's final database; eco-2, eco-3): the first puts 85
  repeaters on the 24 nets over a limit (the 16 `scan_in` nets of tile 0 and the eight tiles' `rst_n`), with
  the nets near the clock trunk's root kept two tracks off it; the second adds 30 cells (4 load-splitting
  buffers, 2 buffers, 24 hold buffers) to win back release 1.0's setup and hold margins; the third puts 13
  VSS wires on the tracks where the first stage took release 1.0's wires away from beside the clock trunk,
  so that the trunk's nets load as in release 1.0 (`clock_trunk_repeater_0_output` 13.85 fF again, 15.68 fF
  without them). No released cell moves, changes size or goes, and the clock tree is unchanged. Without the
  spacing rule the first database's new wires beside the trunk's root clocked tiles 0 to 3 8 to 10 ps later
  and broke hold by 4.2 ps (eco-signoff-1, flat-4); without the VSS wires the top's clock skew and port skew
  were 1.7 and 1.0 ps worse than release 1.0's (eco-signoff-3).
- Tile pins on the corrected top, worst at the slow / fast corner (before: release 1.0): `scan_in` 31.0 /
  15.0 ps (1,132.1 / 1,080.2), `rst_n` 29.3 / 14.8 ps (138.9 / 86.8), `cfg_*` 145.2 / 73.3 ps, `scan_en`
  84.0 / 80.6 ps, `hv_in_*` 36.1 / 16.0 ps, `result_*` 15.5 / 7.3 ps; loads `blk_*` 22.57 / 22.68 fF,
  `scan_out` 17.67 / 17.78 fF, `key_*` 13.07 / 13.14 fF, `hv_out_*` 4.22 / 4.29 fF, all within their limits
  (`make eco-tile-pins`, eco-3; per-tile table in eco-2, unchanged).
- Sign-off of the corrected top with the ECO configuration (`signoff/hvr_fabric_eco.toml`: the same locked
  limits, the limited tile views, `[frozen]` against release 1.0's final database, release 1.0's figures as
  goals): SIGNOFF OPEN, 30 checks passed, open on ir alone (the `tool:` row, the same figures as release
  1.0). Goals 9 of 9: setup +21.5 ps, hold +4.0 ps, clock skew 103.5 ps, port skew 24.5 ps (release 1.0:
  +13.3, +3.1, 104.5, 25.0); electrical 13 of 13 with every tile pin judged at its Liberty limit; frozen:
  ports, logic, clock tree, placement, pins and outline unchanged, 115 cells added; DRC 0 on the 195 windows
  that sign-off draws (eco-signoff-5, recorded in `runs/signoff.csv`).
- Own checks on the corrected top: flat timing PASS, setup +21.5 ps, hold +1.3 ps (flat-3: +12.4, +1.3);
  clock insertion PASS, slow 485.9 to 558.6 ps, skew 72.6 ps (flat-3: 486.5 to 560.1, 73.6), fast 296.6 to
  351.2 ps, skew 54.6 ps (flat-7); the trunk's spread at the tile clock pins 28.0 ps at the slow corner
  (release 1.0: 28.9); scan shift through all 17 chains and the scan exceptions PASS; the drop at each tile
  placement 2.68% worst (ir-placement-6) and the top's own cells 1.133% / 1.190%, as in release 1.0.
- Hand-off views of release 1.0.1 under `handoff/` (the tile's LEF and limited Liberty, the corrected top's
  LEF and Liberty, the SDC of both modes of both levels), each compared by sign-off's rebuilt check with the
  view just built (12 of 12). GDS, SPEF and netlists stay build products; eco-3 gives their sha256.

Neither release signs the top off: the static IR drop at the tile instances stays open on its `tool:` row
(Status). In the `v1.0.1` tree, `make signoff` runs release 1.0's stages and sign-offs, then release 1.0.1's
ECO (`make eco`, `make eco-tile-views`, `make eco-tile-pins` and `make eco-release` are targets of that tree),
its sign-off and its own checks.

## Earlier releases

Releases 1.0 and 1.0.1 are rebuilt from their tags with the targets that their own trees name: `v1.0` is
commit 5f55780 and `v1.0.1` commit 1cab221. After `git checkout v1.0` or `git checkout v1.0.1`, `make signoff`
builds that release from a clean checkout and runs its sign-offs and own checks. In release 1.0.1 it builds
release 1.0 first and then runs the ECO on its top (`make eco-release`), and `make handoff-views` writes that
release's hand-off views. Release 1.0.1's ECO scripts and make file stand in `eco/release-1.0.1/`, verbatim at
the paths of commit 1cab221, and run only at that commit; neither make nor CI of main reads them, since main's
layout no longer needs them. The main branch builds release 1.1's tile and the present top alone, on
tile views that carry the limits at the tile's pins, so its top needs no ECO of that kind; the `hresetn`
change of commit a4cd302 was taken through a new run of the top (fabric-route-7), and that of commit ce982f4
through another (fabric-route-8), each with no ECO patch.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | reference model and self-checking testbench of the fabric |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts settings and hooks: `common/` (scan and its re-stitch, hold cells, clock sinks, layout pictures), `tile/`, `fabric/` |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, locked limits, open items |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
| `doc/` | specification, interface, design review, integration notes |
| `eco/release-1.0.1/` | release 1.0.1's ECO scripts, make file, sign-off configuration and test cases as at commit 1cab221, where they run; outside main's build and CI |
| `runs/` | table of runs, run records, layout pictures |

## Tools

The project needs the tools of this machine: OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
(`FLOW_HOME`), Yosys with its slang front end, Verilator, Icarus Verilog, KLayout, and the sign-off command
`signoff`, which judges every level. Only a run of `signoff` that ends in SIGNOFF PASS signs a level off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: lock, design, bench, coverage and mutants at both levels, early sign-off of both levels, the tile through global placement, the floorplan, scan and reset checks and the failing cases of the project's own checks (11 steps; on a clean clone with an empty HOME, about 16 minutes at commit 7b446a4 on an idle machine and 20 minutes at commit a1d00c2 beside a sign-off run) |
| `make lint`, `make bench` | Verilator lint, and every bench run as the sign-off command runs it |
| `make tile-place`, `make fabric-place` | a level through placement, scan chains stitched |
| `make tile-route`, `make fabric-route` | a level to its routed database and GDS (`routed.odb`; the tile's ECO writes `final.odb`) |
| `make tile-eco` | the tile's ECO on its routed database in two stages: at the slow corner alone, clock sinks far from their leaf moved to a nearer leaf, clock gates whose enable misses setup swapped to LVT, a repair round if setup still misses; then at the fast corner alone, hold repaired where it misses; the final database and GDS |
| `make fabric-eco` | the top's ECO on its routed database in four rounds: repair at both corners, setup at the slow corner, RVT cells swapped to their LVT twins on paths within 28 ps of setup or near the slew limit and then LVT cells to their SLVT twins on paths still within it (no wire changed), and repeaters off their nets' path placed again; the changed nets routed again, the final database and GDS |
| `make views` | the hand-off views of both levels: GDS, LEF, Liberty for each corner, netlist, SPEF, and SDC for `func` and for `shift`, under `build/tile/views` and `build/fabric/views` |
| `make reports`, `make reports-record` | timing and clock reports per level, mode and corner from the sign-off runs and the flat run, whole under `build/reports`, and a short excerpt in `runs/` |
| `make signoff` | both levels of release 1.1 from a clean checkout to their views and hand-off views, the sign-off command on each, then the project's own checks below (`make signoff-own-checks`) |
| `make scan-shift`, `make scan-shift-fabric` | a pattern through every scan chain of the routed tile and the routed fabric |
| `make reset-four-state` | the four-state reset simulation in Icarus |
| `make vt-share` | the share of each threshold flavour among the placed cells of the top and its eight tiles, from the views' netlists, against 32% SLVT |
| `make check-reset-pin` | where `hresetn` reaches state in the top's elaborated RTL: only the register that samples it, and the bus outputs that it forces |
| `make flat-timing`, `make clock-insertion` | setup and hold of the fabric flat with all eight tiles, and clock insertion and skew from `clk` to every tile flop, in both modes at both corners (`-j 4` runs the four sessions side by side) |
| `make check-scan-exceptions` | the structure that the scan-port multicycles rest on, on the final layouts of both levels: chain inputs reach only scan inputs and the tiles' chain inputs, scan enables come from `scan_en`, chain outputs come from scan flops, and every tile chain pin is joined as in the RTL |
| `make ir-placement` | the static drop at each tile placement, top and tile together, at 1.25 times the peak workload, with maps of the top's drop (tile placements outlined and labelled) and of the tile's own drop under `build/ir/maps` |
| `make ir-own-cells` | the worst drop of the top's own cells, tile instances left out, from the voltage files of the top's sign-off run, against 1.2% |
| `make tile-retime`, `make tile-retime-sweep` | the routed tile timed again at the specification's limits at its pins, four sessions (both modes, both corners), and over sweeps of input slew and output load with the derivation table of the limits |
| `make tile-pins` | the slew at every input pin and the load at every output pin of the eight tiles at the top, with `scan_en` free, against the limits read from the tile's Liberty; the pins that the sign-off modes hold constant listed |
| `make handoff-views`, `make handoff-record` | the small hand-off views (the tile's LEF and Liberty with the limits at its pins, the top's LEF and Liberty, the SDC of both modes of both levels), each with a comment that names its writer, and their copy into `handoff/`, which the top's sign-off compares |
| `make hold-classes`, `make hold-classes-tile`, `make hold-classes-fabric` | every hold cell of a level's final database by path class, with its delay, the skew between its launch and capture clock pins and its share of the workload's power, from that level's sign-off run |
| `make scan-restitch`, `make check-scan-chains` | the tile's chains stitched again by clock arrival on the tree stage's database (`4_cts_tree.odb`) with the hop and hold figures before and after, and every chain traced from its input to its output |
| `make neighbour-offsets` | the arrival at each tile clock pin of a top and, for each pair of neighbouring tiles, late capture less early launch with the shared trunk credited, one corner a session |
| `make check-fabric-restitch` | the top's re-stitch procedure (`fabric_scan_restitch`, not used by the flow) on a small case |
| `signoff run signoff/hvr_tile.toml`, `signoff run signoff/hvr_fabric.toml` | the sign-off of each level |

`build/` holds every result. It may be a link to a cache folder.

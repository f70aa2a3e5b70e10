Header-vector remap fabric
==========================

The fabric serves eight match-action stages of one switch pipeline. A 520-bit header vector enters on the
west edge in every core cycle, passes through eight identical tiles in one row and leaves on the east edge 80
cycles later. Each tile builds its stage's 8-byte match key from the vector, sends it north to the stage,
takes the stage's eight result bytes back three cycles later and writes them into the vector where the
vector's tenant is allowed to write. The top holds the AHB-Lite register interface, the staging of the tile
tables with a hitless commit, the spine between the tiles and the per-tenant counters of blocked writes.

What is seen at the ports and registers is specified in the interface page (Interface), which this document
does not repeat. This document gives the structure, the timing and the physical plan.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Sign-off configuration
   * - Top
     - ``hvr_fabric``
     - one
     - ``signoff/hvr_fabric.toml``
   * - Tile, hardened
     - ``hvr_tile``
     - eight, all R0, no parameter override
     - ``signoff/hvr_tile.toml``

The number of tenant contexts is ``TENANTS`` in the package ``hvr_pkg``. It is a package constant and not a
parameter of the tile, so that all eight tiles are one GDS, LEF and Liberty. It is 6, the allowed value that
comes nearest the planned 27,000 cells per tile. The first synthesis gave 25,365, 25,891 and 26,195 cells per
tile at 2, 4 and 6 contexts, so a context adds about 210 cells. The number of contexts does not change
throughput.

The top's own logic is planned at 27,250 cells at synthesis. The first estimate of 15,000 did not count six
contexts of staging. The staging holds 9,612 of the top's 11,053 flops, because each tile's staging keeps
six contexts of the tile's 160-bit table entry (960 flops) with the words' written flags and a registered
context select. Every stored bit also feeds the six-way select that drives the tile's configuration wires
and the 32-bit read-back of the register bus, which makes up most of the 16,027 cells that synthesis leaves
without a module name. The block counters add 912 flops and the register bus, bridge and slave 484.

.. list-table:: Cell counts
   :header-rows: 1

   * - Level
     - Synthesis
     - Placed
     - Hold buffers among the placed cells
   * - Tile, one of eight
     - 26,185
     - 28,833
     - 1,616
   * - Top's own cells
     - 27,405
     - 38,442
     - 4,698
   * - Fabric
     - 236,885
     - 269,106
     - 17,626

The plan's total of about 231,000 cells (eight tiles of 27,000 and the top's 15,000) compares with the
236,885 cells at synthesis. Placement adds the hold buffers, the clock tree and the repair buffers. The
placed figures come from the final databases of tile-signoff-15 and fabric-signoff-12 (hold buffers are the
cells that the repair names ``hold*``; fillers and tap cells are not counted). Release 1.0 placed 325,726
cells, 74,514 of them hold buffers (tile-signoff-9, fabric-signoff-8).

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Path
     - Route
     - Clock
   * - Header vector
     - ``hv_in`` pins, tile 0 H0 to HO, tile 1 H0 to HO and so on to tile 7 HO, ``hv_out`` pins
     - ``clk``
   * - Key and result
     - tile K3 to the stage above it, and the stage's answer into the tile's R0
     - ``clk``
   * - Configuration
     - staging under each tile to the tile's ``cfg_*`` pins
     - ``clk``
   * - Blocked writes
     - each tile's ``blk_*`` pins to a collector under the tile, then along the strip to the counters
     - ``clk``
   * - Register access
     - AHB-Lite slave, register bridge, register bus along the strip to staging, commit and counters
     - ``hclk``, then ``clk``

The vector path has no backpressure, so every pipeline register loads in every cycle in which its stage holds
a valid vector. Data registers of the vector pipeline are clock-gated by the valid of the stage that feeds
them and carry no reset. The valids carry the reset.

Tile pipeline
-------------

Cycles count from the cycle in which the header input register H0 holds the vector.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Registers
     - Work done in the cycle before
   * - 0
     - H0, header input
     - none, the vector comes from the west pins
   * - 1
     - H1, and the key selects of the vector's tenant beside it, each decoded into two one-hot groups of eight
     - table read indexed by H0's tenant, and the decode
   * - 2
     - H2, K2 key bytes
     - eight 64:1 byte selects on H1's data
   * - 3
     - H3, K3 key output
     - none, K3 drives the key port in cycle 3
   * - 4 to 6
     - H4 to H6
     - none
   * - 7
     - H7, R0 result input, T7 write-back positions and mask
     - R0 takes the result port of cycle 6, three cycles after the key. T7 is read indexed by H6's tenant,
       and its positions are decoded like the key selects
   * - 8
     - H8, W8 write enables and lanes per byte and the blocked count, R8 copy of R0
     - compare of the eight positions against every byte, masked
   * - 9
     - HO, header output
     - merge of R8's bytes into H8's vector as W8 selects

The vector is held in H0 to H8 and HO, ten registers of 520 bits. Header input register to key output
register is 3 cycles and result input register to header output register is 2 cycles, against a limit of 4
each. The next tile's H0 loads this tile's HO, so a vector advances 10 cycles per tile, and a vector sampled
on ``hv_in`` at the end of cycle c is in tile 0's H0 in cycle c + 1 and on ``hv_out`` in cycle c + 80.

The table read and the byte select are in separate cycles. Each key byte is a 64:1 select of 8 bits whose
inputs are spread over the 95 um width of the tile, built as an AND-OR tree of 64 terms in which every
one-hot select bit drives 64 gates over about 100 um of wire. The table read ahead of it is a tenant compare,
a ``TENANTS``-way select of 48 bits and the decode. In one 833 ps cycle the two together would leave no room
for the wire, so the read ends in the select register beside H1 and the byte select starts from it. The split
costs one cycle of key latency, which the limit of 4 allows.

Write-back
----------

The rules that decide which lanes write and which are blocked are given in the interface page. They are
built as follows.

- T7 holds the positions and mask of H6's tenant. For an unmapped tenant or an empty context both are zero,
  so every lane targets byte 0 and is blocked.
- In cycle 7 each destination byte compares the eight positions against its own number among the lanes whose
  valid is set beside a valid vector. The highest matching lane gives the byte's lane number, and the byte's
  mask bit gives its write enable. The blocked count is the number of such lanes whose target's mask bit is
  clear.
- W8 holds these in cycle 8, and R8 holds a copy of R0's bytes. The copy is needed because R0 takes the next
  vector's results at the end of cycle 7 (review finding R2).
- In cycle 8 each byte of HO takes R8's byte of its lane where enabled, and H8's byte elsewhere.
- ``blk_valid`` and ``blk_tenant`` are H8's valid and tenant, and ``blk_count`` is W8's count, so all three
  describe the same vector in cycle 8.

Table commit
------------

Staging holds one 160-bit entry per context per tile, in the strip under the tile. A commit of context c
sends tile k its ``cfg_commit`` strobe in cycle t0 + 10k, with ``cfg_context`` = c and ``cfg_entry`` from the
staging of tile k. The strobe passes four registers after the sequencer, two in the register bus and two in
the staging, the same number to every tile, and the sequencer sends it that much earlier. Tile 0 receives
its strobe ten ``clk`` cycles after the core half of the bridge issues the ``COMMIT`` write to the register
bus. In the cycle before the strobe the staging selects the entry of c and loads it into its configuration
register, which drives ``cfg_entry`` and holds it until the next commit reaches the tile. The tile loads the
key selects at the end of the strobe's cycle and the positions and mask at the end of the sixth cycle after
it. The staged entries of c are frozen from the start of the commit until the end of cycle t0 + 76, when
tile 7 loads its write-back fields. The commit is complete from cycle t0 + 77.

Every vector sees either the old entries in all tiles or the new ones in all tiles. For a vector sampled on
``hv_in`` at the end of cycle c the arithmetic in tile k is:

.. list-table::
   :header-rows: 1

   * - Field
     - Read in cycle
     - Loaded at the end of cycle
     - Vector sees the new field when
   * - key selects
     - H0 of tile k, c + 1 + 10k
     - t0 + 10k
     - c + 1 + 10k > t0 + 10k, so c >= t0
   * - positions and mask
     - H6 of tile k, c + 7 + 10k
     - t0 + 10k + 6
     - c + 7 + 10k > t0 + 10k + 6, so c >= t0

Neither condition depends on k, so the split between old and new falls between the vectors of cycles t0 - 1
and t0 in every tile, for both fields. This is the fix of review finding R1. A strobe spacing of 9 cycles
gives c + 1 + 10k > t0 + 9k, which splits the seven vectors of cycles t0 - 7 to t0 - 1.

The interface page gives the accesses that a running commit holds. A core reset during a commit empties
every context of every tile, so no tile is left with a partly applied entry.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Domain
     - Contents
   * - AHB-Lite slave
     - ``hvr_ahb_slave``
     - fabric
     - takes one transfer at a time and answers the ERROR cases of the interface page without a wait state,
       except two. A ``COMMIT`` write whose context is ``TENANTS`` or above gets one wait state and then ERROR,
       because the context comes with ``hwdata`` in the data phase. An access that waits for the core domain when
       the core reset reaches the fabric domain gets ERROR then. Every other access goes to the bridge, and
       ``hreadyout`` stays low until it is acknowledged
   * - Register bridge
     - ``hvr_reg_bridge``
     - both
     - one access outstanding. The fabric half toggles a request and holds address, write flag and data
       until the core half toggles the acknowledge, which holds the read data. A write's request toggles
       one ``hclk`` edge after its data is loaded, once the ``hresetn`` register shows the pin high at the
       load. Each toggle crosses by a two-flop synchronizer
   * - Register bus
     - ``hvr_reg_bus``
     - core
     - carries the access from the middle of the strip to each tile's staging and back, and the commit
       strobes to the tiles, with one pipeline register every two tile positions (200 um). It answers a
       request in the sixth cycle after the one in which the request enters it
   * - Staging
     - ``hvr_staging``
     - core
     - per tile, ``TENANTS`` entries of six words, a written flag per word, a registered context select
       that serves reads and commits, and the configuration register that drives ``cfg_entry``
   * - Commit sequencer
     - ``hvr_commit_ctrl``
     - core
     - starts a commit and sends the strobes so that they reach the tile pins at t0 + 10k. While it runs,
       the core half of the bridge holds the accesses that must wait, which freezes the staged entries
   * - Blocked-write counters
     - ``hvr_block_counters``
     - core
     - a collector under each tile, registered sums over tile pairs, strip halves and the row, one 48-bit
       saturating counter per context and one for unmapped tenants, and the hold register of each high word
   * - Synchronizers and clock gates
     - ``hvr_reset_sync``, ``hvr_sync``, ``hvr_clock_gate``
     - both
     - each behind a wrapper

Every register that software reaches is in the core domain, so the register bridge carries the only data
that crosses between the clocks.

An access that no commit holds and no reset meets is answered at most 5h + 11c after the ``hclk`` edge that
samples its address phase if it is a read, and 6h + 11c if it is a write, where c and h are the periods of
``clk`` and ``hclk`` (Clocks and modes). Each crossing counts three periods of the receiving clock, one of them
for a metastable first stage.

.. list-table::
   :header-rows: 1

   * - Step
     - Worst case
   * - the fabric half loads the payload, with ``hwdata`` from the data phase, and toggles a read's request
     - 1h
   * - a write's request toggles at the next edge, once the ``hresetn`` register has sampled the pin high at
       the load (writes only)
     - 1h
   * - request seen in the core domain
     - 3c
   * - the core half passes it to the register bus, which answers in the sixth cycle after, and toggles the
       acknowledge
     - 7c
   * - a staging read that would reach its staging as the staging selects the entry to commit
     - 1c
   * - acknowledge seen in the fabric domain
     - 3h
   * - the slave's response register, ``hreadyout`` high
     - 1h

At the nominal periods the sum is 25.8 ns for a read, 7.75 ``hclk`` periods, so ``hreadyout`` rises at the
seventh ``hclk`` edge after the address phase at the latest, after at most 7 wait states. For a write it is
29.2 ns, 8.75 periods: the eighth edge at the latest, after at most 8 wait states.

The data registers of staging have no reset. Each staging word therefore has a written flag, which a core
reset clears and a write sets. A word whose flag is clear reads as zero and is committed as zero.

The far pair of each side of the register bus holds the payload of an access (tile, context, word, write
flag and data) in registers whose clock gate opens only in the cycle in which the far strobe is set. The
gate saves power and has no other function. A staging acts on its payload inputs only while its request is
high, and in that cycle the far registers hold the payload loaded with the strobe, whatever they loaded in
the cycles before. The staging's context select and read word registers follow their inputs in every
cycle, but a read uses them only in the cycle after its request, and a commit loads the context select
from the commit context instead. The outputs of every staging, and so every port of the fabric, are
therefore the same whether or not the far registers also load in the cycles between accesses, for any
sequence of register accesses, commits and traffic. No test at the ports can show that gate, and the
testbench does not look for it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Domain
     - Functional period
     - Shift period
     - Reaches
   * - ``clk``
     - core: tiles, spine, staging, commit, counters, core half of the bridge
     - 833 ps
     - 10 ns
     - tiles and strip
   * - ``hclk``
     - fabric: AHB-Lite slave and the fabric half of the bridge
     - 3,333 ps
     - 10 ns
     - middle of the strip only

The two clocks are asynchronous. Setup uncertainty is 25 ps and hold uncertainty 10 ps in every mode.

In ``func`` ``clk`` may run at any period of 833 ps or more and ``hclk`` at any period of 3,333 ps or more. The
line rate of 800 Gb/s needs a ``clk`` period of at most 840 ps, since each vector stands for one 64-byte frame
of 672 bits on the wire. In this document c and h are the real periods of ``clk`` and ``hclk``, and a figure in
ns or cycles that depends on both is given at the nominal periods, where h is 4c. The minimum reset lengths
hold in cycles at every allowed period. The minimum times between two resets are formulas in c and h (Time
between resets), and their figures in cycles suffice while h is from 4c to 5.25c, that is for ``hclk``
periods from 3,333 ps to 4,375 ps with ``clk`` at 833 ps.

Both levels have two timing modes. In ``func`` ``scan_en`` is 0 by case analysis. In ``shift`` ``scan_en``
is 1 and both clocks run at 10 ns from the tester. There is no scan clock and no test-mode pin. Sign-off
holds ``scan_en`` by case analysis, and the flow's own constraints leave it free, so that shift paths get
hold repair through open clock gates (review finding R10).

Scan
----

Every flop is a scan flop. A tile has 16 chains, entering on the west edge and leaving on the east edge, with
439 or 440 of the tile's 7,029 flops each (record fabric-scan-1). The fabric has 17 chains. Each chain c from
0 to 15 runs on ``clk`` from ``scan_in[c]`` into tile 0 and through the eight tiles in order, each tile's
``scan_out[c]`` joined to the next tile's ``scan_in[c]`` across the channel exactly as the RTL joins them.
After tile 7 it runs through a band of the strip's core-domain flops to ``scan_out[c]``. Chain 16 runs on
``hclk`` from ``scan_in[16]`` through the fabric-domain flops at the middle of the strip to ``scan_out[16]``.
No chain mixes clocks. Every clock gate takes ``scan_en`` on its test enable. The kit's scan flop has only an
inverted output, so data inverts at each flop along a chain.

The top's flops are stitched by location after global placement. The strip's core-domain flops are split by
height into 16 bands of equal count, and chain c takes band c, counted from the south. Its segment starts
at tile 7's east edge and runs west through the band's southern half and through the flops of its northern
half that lie east of ``scan_out[c]``, then turns east through the rest of the northern half up to the port.
Every hop is therefore between neighbouring flops, and no wire returns along the strip. The port stands
beneath tile 7, so the segment crosses the strip twice and ends beside where it starts. The two stages of a
synchronizer are stitched together, the first stage followed by its second stage. The first stage thus feeds
only its own second stage in every mode, and no chain ends on a first stage. This holds for the reset
synchronizer and for the six synchronizers of the register bridge, three on each clock.

The strip's flops sit at the tails of the chains, and not between the tiles, so that the netlist keeps every
tile chain pin as the RTL connects it and the equivalence and RTL checks of sign-off compare them unchanged.
The cost is small. The longest chain is as long as before (about 4,200 flops, 42 us of shift at the 10 ns
tester period). The hops between tiles are the tiles' own chain ports, whose budgets already assume a chain
that runs tile to tile across the channel like the header vector (Timing budgets). The hops into and along
the strip are a few um each, far inside the 10 ns shift period, and in ``func`` no flop selects its scan
input, so no scan hop has a functional path.

The chains below are those of the present stitching (fabric-route-4). In chains 3, 6, 9, 12 and 15 each tile
holds 440 flops, and in the other core chains 439. A chain of odd length gives its bits inverted at
``scan_out``, and one of even length gives them true.

.. list-table:: Fabric scan chains
   :header-rows: 1

   * - Chain
     - Clock
     - Strip flops
     - Flops
   * - 0
     - ``clk``
     - 687
     - 4,199
   * - 1
     - ``clk``
     - 684
     - 4,196
   * - 2
     - ``clk``
     - 684
     - 4,196
   * - 3
     - ``clk``
     - 684
     - 4,204
   * - 4
     - ``clk``
     - 684
     - 4,196
   * - 5
     - ``clk``
     - 685
     - 4,197
   * - 6
     - ``clk``
     - 685
     - 4,205
   * - 7
     - ``clk``
     - 684
     - 4,196
   * - 8
     - ``clk``
     - 684
     - 4,196
   * - 9
     - ``clk``
     - 684
     - 4,204
   * - 10
     - ``clk``
     - 685
     - 4,197
   * - 11
     - ``clk``
     - 684
     - 4,196
   * - 12
     - ``clk``
     - 684
     - 4,204
   * - 13
     - ``clk``
     - 684
     - 4,196
   * - 14
     - ``clk``
     - 684
     - 4,196
   * - 15
     - ``clk``
     - 685
     - 4,205
   * - 16
     - ``hclk``
     - 102
     - 102

The strip holds 10,951 core-domain and 102 fabric-domain flops (the ``hresetn`` register among them), and
the fabric 67,285 flops in all.

The fabric's ``func`` constraints give the paths from ``scan_in[15:0]`` and to ``scan_out[15:0]`` a multicycle
of twelve ``clk`` periods, which is the tester's 10 ns. This is safe for the following reason. A chain input
reaches only the scan input of the first flop of its chain and the buffers in front of it, and a flop selects
its scan input only while ``scan_en`` is 1, which happens only in ``shift``. In ``func`` no flop captures
these paths, and no one samples a chain output. Their real timing is checked in ``shift``, where both clocks
run at 10 ns against the 3,000 ps scan budgets. Chain 16 starts and ends next to its pins and has no exception.

``make check-scan-exceptions`` checks the structure that this relies on in the final layouts of both levels.
Each of the 16 chain inputs of each level must reach exactly one scan input through buffers and inverters
only, the flop or tile behind it must take its scan enable from ``scan_en`` with an even number of
inversions, and each chain output must be driven by a scan flop's QN through buffers and inverters only. At
the top the check also follows each of the tiles' 128 ``scan_in`` pins back through buffers and an even
number of inverters, and requires the same chain's port at tile 0 and the same chain's ``scan_out`` of the
previous tile at tiles 1 to 7.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Path
     - Resets
   * - ``rst_n``
     - two-flop synchronizer on ``clk`` (``hvr_reset_sync``), then three pipeline stages along the strip
       with the same depth to every tile, to every staging and to the registers at the middle
     - every core-domain control register, in the same cycle everywhere, and it sets the core request
       C_req of the bridge
   * - ``hresetn``
     - one register on ``hclk`` (``hvr_reset_register``, instance ``hresetn_register``). The pin itself reaches
       only that register and the slave's bus outputs, which it holds idle while low. A two-flop synchronizer
       where F_req enters the core domain
     - the slave and the fabric half of the bridge, and it sets the fabric request F_req

``rst_n`` falls at any time. ``hresetn`` falls at any time and rises on an ``hclk`` edge, within the AHB-Lite
input budget. The kit's scan flops have no asynchronous reset, so every reset is synchronous and the
synchronizer and the register sample the level of their pins. Only control registers have a reset.

A fall inside the register's setup window can leave it metastable. Its paths into the fabric domain's registers
are held to 1,333 ps by the constraints, so it has at least 2,000 ps of the ``hclk`` period to settle, more
than the whole ``clk`` period that the two-flop synchronizers on ``clk`` give their first stage. A second
stage would hold the slave in reset at the first edge after the rise, whose transfer is served, and would
leave it busy in the cycle before that edge after a reset of one cycle.

The bridge returns both halves to idle after a reset of either domain. C_req is set while the core domain is
in reset and is cleared only once its echo through the fabric domain has been seen. F_req is set while
``hresetn`` is low and is cleared only once its echo through the core domain has been seen. Each half of the
bridge is in reset while its own request or the other side's request is seen, and clears its toggle only
while the other half is known to ignore it. A half therefore leaves reset only after the other half has been
reset and its cleared toggle has crossed back (review finding R5). A half cannot tell the echo of the previous
reset from that of the current one, so two resets of one port must be spaced as derived under Time between
resets (review finding L4).

.. list-table::
   :header-rows: 1

   * - Reset asserted
     - Core domain
     - Fabric domain
   * - ``rst_n`` alone
     - control registers reset: valids, applied flags of every context, written flags of staging, commit
       sequencer, counters, hold registers, the register bus and the core half of the bridge
     - the fabric half is in reset while C_req is seen, and the slave answers every access with ERROR from
       then until C_req has been cleared and that has crossed back
   * - ``hresetn`` alone
     - the core half of the bridge is in reset while F_req is seen. An access still held when F_req arrives
       is cancelled and the register bus is cleared. A commit that has started runs to its end. Staging, contexts and counters
       keep their values
     - the slave and the fabric half are reset from the register, with ``hreadyout`` high from the pin and, in
       the cycle after the reset, from the register
   * - both
     - as for ``rst_n`` alone
     - as for ``hresetn`` alone, then ERROR until C_req has been cleared

The registered ``hresetn`` still stands at the first ``hclk`` edge after the pin rises. A transfer that the
slave takes there wins over it, so the transfer sampled at the first edge after the rise is served. While
``hresetn`` is low the master drives IDLE, as AHB-Lite requires, so the slave takes nothing then.

While ``hresetn`` is low, ``hreadyout`` is high, ``hresp`` low and ``hrdata`` zero, driven from the pin without a
clock edge, and the register holds them so in the cycle after the last edge that samples the pin low. The
registered reset reaches the slave and the bridge at most 2h after the fall: the first edge after the fall
may leave the register metastable, and the second samples the level cleanly. Nothing that loads the bridge's
payload or toggles its request reads the pin, so the bridge takes an access whole, address, write flag and
data, or not at all. A master in reset drives IDLE and its reset data on ``hwdata``, so a write's data
belongs to it only if the pin was high at the edge that loads it. The bridge therefore toggles a write's
request one edge after the load, and only if the register sampled the pin high at the load edge; otherwise
the registered reset clears the write before it toggles. A read toggles at the load, since its data comes
from the core domain. The slave's check of a ``COMMIT`` write's context reads ``hwdata`` at the load edge
too; it can only stop a write or pass it to the bridge, which then confirms it. A fall inside the setup
window of the load edge that the register resolves as high lets the write go with the data loaded at that
edge, which is its own as long as the master's reset reaches ``hwdata`` later than the pin reaches the
register. The slave loads a read's answer only while the registered reset is low, so a read cut by a reset
of one cycle does not put its answer on ``hrdata`` in the wait states of the transfer taken at the first edge
after the rise. F_req is set as the registered reset reaches the bridge, at most 2h after the fall, and
reaches the core domain at most 3c later, so a register access that a commit still holds 2h + 3c = 9.2 ns
after ``hresetn`` falls is cancelled. The core half also clears the register bus when F_req arrives, so an
access already on the bus is carried out only if it reaches its register first. An access in progress when
``hresetn`` falls is therefore carried out once, with its own address and data, or not at all.

While the core domain is in reset, every access is answered with ERROR. This holds also for the transfer
sampled at the first ``hclk`` edge after ``hresetn`` rises. The interface page calls that transfer served,
and while the core domain is in reset it is served with an ERROR response (design review, second round,
case 4).

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Set by
     - Minimum high time between two resets
   * - ``rst_n``
     - 6 ``clk`` cycles (5.0 ns)
     - the blocked-write reduction, which the reset must flush
     - 9c + 8h, 41 ``clk`` cycles (34.2 ns) at the nominal periods
   * - ``hresetn``
     - 1 ``hclk`` cycle (3,333 ps) for a fall within the AHB-Lite input budget; 2 ``hclk`` cycles (6.7 ns),
       covering h + 1.5 ns, for a fall at any time
     - one edge at which the register samples it low cleanly
     - 8c + 7h in whole ``hclk`` cycles, 9 cycles (30.0 ns) at the nominal periods

The high time is counted from the rise of one reset to the fall of the next reset on the same port. Its
derivation follows the release timing below.

``rst_n`` is sampled by the synchronizer's first flop. A low level of n ``clk`` periods is sampled low
cleanly by at least n - 1 edges, because only the edges nearest its two transitions can go metastable. The
core registers are therefore held in reset for at least n - 1 cycles, and three parts of the core domain
must be cleared in that time.

- The control registers with a synchronous reset need one cycle.
- The bridge needs one cycle, in which C_req is set. C_req then holds the core half in reset until its echo
  returns, however short ``rst_n`` was.
- The blocked-write reduction needs five cycles. Its collectors, pair sums, half sums and totals carry no
  reset. The last blocked count from before the reset enters the collectors at the edge at which the tiles'
  W8 and H8 are reset, and reaches the counters four edges later, when the counters must still be in reset.

The reduction sets n - 1 >= 5, so ``rst_n`` must be low for at least 6 ``clk`` cycles.

``hresetn`` rises at most 1.5 ns after an ``hclk`` edge, the AHB-Lite input budget. One edge at which the
register samples the pin low cleanly is enough: the slave and the fabric half are reset, and F_req is set, at
the next edge, which is the first edge after the rise at the latest, and the bus outputs are held idle until
then. A fall within the input budget is sampled cleanly by the first edge after it, so one ``hclk`` cycle
suffices. A fall at any other time can leave the register metastable at the first edge after it, and the
second edge must still come before the rise: the pin must be low for at least h + 1.5 ns = 4.8 ns, and the
minimum is set at 2 ``hclk`` cycles (6.7 ns). F_req then holds the fabric half in reset until its echo
returns, however short ``hresetn`` was.

Release
~~~~~~~

Rising clock edges are counted from the first ``clk`` edge after ``rst_n`` rises.

.. list-table::
   :header-rows: 1

   * - Edge
     - Worst case
   * - 1
     - the first synchronizer flop samples the rising level and may resolve to 0
   * - 2
     - the first flop holds 1
   * - 3
     - the synchronizer's output is 1
   * - 4 to 6
     - the three pipeline stages, the last of which drives the tiles' ``rst_n``
   * - 7
     - the valids leave reset and H0 of tile 0 samples ``hv_in``

A vector sampled at the seventh rising ``clk`` edge after ``rst_n`` rises, or later, is accepted. A vector
sampled at the sixth edge is accepted when the first flop resolved to 1 at edge 1.

Register accesses are answered with ERROR until the cleared C_req has reached the fabric domain. Each
crossing takes at most three periods of the receiving clock, c or h, one of them for a metastable first
stage.

.. list-table::
   :header-rows: 1

   * - Step
     - Worst case
   * - core reset reaches the bridge and sets C_req
     - 7c after ``rst_n`` falls
   * - C_req seen in the fabric domain
     - 3h
   * - echo registered
     - 1h
   * - echo seen in the core domain
     - 3c
   * - C_req cleared, a cycle later when the acknowledge toggle must be cleared first
     - 2c
   * - cleared C_req seen in the fabric domain, slave no longer answers ERROR
     - 3h

The sum is 12c + 7h from the fall of ``rst_n``. C_req and the acknowledge toggle are cleared only once the core
reset has ended, so after a long reset C_req is cleared at the eighth ``clk`` edge after the rise when the
toggle must be cleared first, and the slave stops answering ERROR at most 8c + 3h after the rise. For a reset
of length L the bound from the rise is max(12c + 7h - L, 8c + 3h): 6c + 7h = 28.3 ns at the minimum of 6c,
falling to 16.7 ns from 20 ``clk`` cycles on. A transfer whose address phase is sampled 28.3 ns or more after
``rst_n`` rises is therefore answered OKAY, after the wait states of the access itself, whatever the length
of the reset.

After ``hresetn`` alone, F_req is set no later than the first edge after the rise (Minimum reset lengths).
From there it takes at most 3c to reach the core domain, 1c for its echo, 3h to bring the echo back and 2h to
clear, so the transfer sampled at the first ``hclk`` edge after ``hresetn`` rises waits at most
4c + 5h = 20.0 ns before the bridge takes it. F_req and the request toggle are cleared only once the
registered reset has fallen, at the second edge after the rise, never later than the echo.

The two handshakes run independently, since neither reset holds or clears the echo path of the other. When
the two resets overlap, in either order, the later of the two bounds applies.

Time between resets
~~~~~~~~~~~~~~~~~~~

Each half of the bridge clears its request flag once it sees the echo of that flag from the other domain. An
echo of the previous reset that is still high when a new reset of the same port ends is taken as the answer
to the new request, and the half leaves reset before the other half has seen that request. Two failures
follow.

- ``rst_n``: the core half leaves reset while the fabric half still holds the request toggle of a transfer
  that it took between the two resets. The core half carries that access out again, or carries it out while
  the slave answers it with ERROR.
- ``hresetn``: the fabric half can take a transfer while the core half still holds the acknowledge toggle of
  an earlier access. The fabric half then answers the new transfer at once, without carrying it out.

A reset must therefore not start before the echo of the previous reset of its port has fallen. The longest
time to that fall follows a reset of minimum length, because a longer reset ends its handshake no later
after its rise.

.. list-table:: ``rst_n``, from its rise
   :header-rows: 1

   * - Step
     - Worst case
   * - cleared C_req seen in the fabric domain, after a reset of 6c (Release)
     - 6c + 7h
   * - echo registered low
     - 1h
   * - fallen echo seen in the core domain
     - 3c

The sum is 9c + 8h, and ``rst_n`` must stay high at least that long between two resets: 34.2 ns, or 41 ``clk``
cycles, at the nominal periods. The figure takes no credit for the next reset itself. It passes the
synchronizer and the reset pipeline and then holds the bridge for at least five cycles, so a stale echo could
be used no earlier than ten ``clk`` cycles after ``rst_n`` falls. With that margin, 41 ``clk`` cycles suffice
while 9c + 8h is at most 51c, that is while h is at most 5.25c.

.. list-table:: ``hresetn``, from the first ``hclk`` edge that samples it high
   :header-rows: 1

   * - Step
     - Worst case
   * - F_req cleared, 4c + 5h after it is set at the first edge after the rise (Release)
     - 4c + 5h
   * - cleared F_req seen in the core domain
     - 3c
   * - echo registered low
     - 1c
   * - fallen echo seen in the fabric domain
     - 3h

The sum is 8c + 8h. The echo changes only at an ``hclk`` edge, so it has fallen by the last edge within
8c + 8h of the first edge that samples ``hresetn`` high, and a read of it is safe from 8c + 9h after that edge
on (the eleventh edge at the nominal periods). The next reset's handshake reads the echo only once that
reset's register has risen again: the first edge after the next fall samples it low at the earliest, the rise
comes after that edge, and the read comes at least 2h after that first edge. That edge must therefore come at
least 8c + 9h - 2h = 8c + 7h after the first edge that samples ``hresetn`` high. Because ``hresetn`` rises just
after an ``hclk`` edge, a high time of k whole ``hclk`` cycles puts the first edge after the next fall at
least k periods after the first edge that samples it high. ``hresetn`` must therefore stay high between two
resets for 8c + 7h rounded up to whole ``hclk`` cycles: 9 cycles (30.0 ns) at the nominal periods, and at any
h of 4c or more.

Floorplan
---------

The tiles sit in one row at a pitch of 100 um along the north edge, each beneath its own stage. The top's own
logic lies in a strip along the south edge under the whole row.

.. list-table:: Outline
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Tile width
     - 95 um
     - pitch of 100 um less a channel of 5 um
   * - Tile height
     - 90.72 um, from the first synthesis (plan estimate 105 um)
     - the scan netlist's cell area of 4,284 um2 at 52% on a core 92.83 um wide gives 328 rows of 0.27 um,
       plus 1.08 um at each edge. The 52% is measured on the netlist with scan flops, because the swap adds
       about five points of utilization (review finding R11)
   * - Channel between tiles
     - 5 um
     - limit 10 um
   * - Die
     - 805 um by 116.0 um, from the first floorplan (plan estimate 805 by 140 um)
     - width 5 + 8 x 95 + 7 x 5 + 5. The height is the larger of 106.9 um, which strip, tile and margins
       need, and 2 x (50 + 8) = 116 um, which the three rows of bumps need to land their 16 um squares on
       the die
   * - Tile origin
     - x = 5 + 100k um within 0.03 um, y = 23.18 um
     - tile k of 0 to 7, on the 48 nm pin-track grid, with two buffer rows above the row of tiles
   * - Strip
     - 795 um by 20.79 um, from y = 1.08 um
     - the top's 5,686 um2 of synthesized cells, with 11,051 flops, fill 34.4% of it once the flops are
       scan flops (record fabric-place-1)

Under each tile the strip holds that tile's staging, configuration register and blocked-write collector. The
AHB-Lite slave, the bridge and the counters lie at the middle, next to the AHB-Lite pins. The register bus
has a near and a far set of registers on each side, and each set loads the staging of one tile pair, so
each is fenced at the seam of its pair (x = 102.5, 302.5, 502.5 and 702.5 um) below the staging. Left to
the placer, these sets sat near the middle of the strip, up to 300 um from their loads.

Inside the tile the floorplan follows the data flow. H0, the key-select table read and the key crossbar lie in
the west part with K3 under the key pins, the delay registers across the middle, and R0, the write-back
crossbar and HO in the east part under the result pins. The tables lie along the south edge under the
configuration pins.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Tile
     - Fabric
   * - West
     - 520 header inputs and 16 scan inputs on M4. Each header bit has the same height on both edges
     - 520 header inputs at the heights of tile 0's pins
   * - East
     - 520 header outputs and 16 scan outputs on M4
     - 520 header outputs at the heights of tile 7's pins
   * - North
     - 72 key outputs over the west half and 72 result inputs over the east half, on M5
     - 576 key outputs and 576 result inputs, each straight above its tile's pin
   * - South
     - 164 configuration inputs and 12 blocked-write outputs on M5, with ``clk``, ``rst_n`` and
       ``scan_en`` at the middle
     - 86 AHB-Lite pins, ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``scan_en``, ``scan_in[16]`` and
       ``scan_out[16]`` at the middle, ``scan_in[15:0]`` beneath tile 0 and ``scan_out[15:0]`` beneath tile 7

The 536 pins of a tile's west edge share 88.7 um, which is 0.165 um or 3.4 M4 tracks each.

The core chains' pins stand at the ends of the south edge, in chain order from west to east on the M5
tracks and 0.48 um pitch of the middle group: ``scan_in[15:0]`` beneath tile 0 from its west end (x = 5.004
to 12.204 um), and ``scan_out[15:0]`` beneath tile 7 up to its east end (x = 792.78 to 799.98 um). The wire
decides their place, not the timing. In releases 1.0 and 1.0.1 ``scan_in[15:0]`` stood at the middle of the
south edge (x = 368.4 to 375.6 um), so each chain input crossed half the die to tile 0: about 450 um of wire
from its input buffer to tile 0's west pin, which gave up to 1.16 ns of slew there (fabric-route-4) and took a
chain of repeaters a net in release 1.0.1 (Limits at the tile's pins). From beneath tile 0 a chain input
reaches tile 0's west pins over at most about 130 um (the 92 um of the tile's west edge above the strip, and
the run from the pin to the west margin), which one port buffer drives within the tile's slew limit. In
``shift`` the input keeps its budget of 3,000 ps of the 10 ns period, and the top's worst ``shift`` setup
slack in release 1.0 is +6,339.6 ps (fabric-signoff-8), so setup does not decide the place. The shorter wire
shortens the hold path from the port as well, which sign-off and flat timing check at the fast corner. Each
strip segment of a core chain starts at tile 7's east edge, runs west and turns back east to end at its port
(Scan), so with the port beneath tile 7 it ends near where it starts. Ahead of tile 0 the segment would be
as long, and tile 0's chain inputs would no longer come from the ports as the RTL joins them.

Chain 16 runs on ``hclk`` through the fabric-domain flops at the middle of the strip, and its pins stay
beside those flops: at the ends of the die its input would cross 400 um of strip, where in ``func`` the path
from ``scan_in[16]`` to its first flop has 159.7 ps to spare at the slow corner and the path to
``scan_out[16]`` 36.7 ps (sta on release 1.0's views, eco-1). The integration notes list the pin change.

The tiles route on M1 to M6 (review finding R7). The top routes signals up to M7, and M8 and M9 carry power
only.

Clock plan
----------

The ``clk`` pin is at the middle of the south edge, at x = 402.5 um. The top drives a balanced trunk along the
strip to the clock pin at the middle of each tile's south edge, at x = 52.5 + 100k um. Tiles 0 and 7 are
350 um from the pin along the strip, so every branch is built to that length. Each tile builds its own tree
from its pin. ``hclk`` reaches only the fabric-domain logic at the middle of the strip.

.. list-table:: Clock budget at the slow corner
   :header-rows: 1

   * - Item
     - Plan
     - Limit
     - Margin
   * - Insertion, trunk of the top
     - 250 ps
     -
     -
   * - Insertion, inside the tile
     - 280 ps
     -
     -
   * - Insertion to any flop in any tile
     - 530 ps
     - 595 ps
     - 65 ps
   * - Skew inside a tile
     - 40 ps
     -
     -
   * - Skew between tile pins
     - 30 ps
     -
     -
   * - Skew over the fabric
     - 70 ps
     - 100 ps
     - 30 ps

The limits of 595 ps on insertion from the ``clk`` pin and 100 ps on skew hold in ``func`` and ``shift`` at the
slow and the fast corner, over the flops of all eight tiles. The top's own core-domain flops in the strip
are balanced to the tiles' flops, because they exchange configuration and blocked counts with them in every
cycle, and the report that the integration notes describe gives their insertion beside the tiles'.

The trunk is a binary tree of BUFx12 buffers at the middle height of the strip. The root stands under the
``clk`` pin, a repeater halves each 200 um run to the half buffers, and each half buffer drives two quarter
buffers 100 um away. A quarter buffer drives the clock pins of the two tiles 50 um either side of it and one
root buffer for the strip's ``clk`` sinks under each of those tiles, so every tile pin sees the same wire
and the same four buffers. The tree builder works only below the strip roots, on ``hclk`` and on the output
of every clock gate. It balances each clock gate's pin against the ungated flops beside it, which leaves the
flops behind the gates about 100 ps later than the ungated ones at the slow corner. A step after the tree
puts BUFx2 buffers in front of each early branch of a strip root until the mean arrival of its flops is
within 12 ps of the latest branch, since the scan chains join both kinds of flop and each short hop between
them would otherwise need a hold buffer.

Every clock gate of the top is the LVT flavour of the kit's gate, like the flops and the clock buffers.
The RTL names the RVT gate, and the floorplan swaps it. At the slow corner the LVT gate needs about 17 ps
less setup at its enable, which the staging words' gates, enabled from the register bus up to 100 um away,
need. The tile keeps the RVT gate except where its ECO swaps one.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the port registers. The fabric's budgets are the
specification's.

The flow repairs with the slow and the fast corner loaded in one session. There the budget's reference
register takes its arrival from the other corner, so the flow reads port paths to within about 140 ps of
the truth only. On the rebuilt tile it read +52 ps for inputs where sign-off, one corner a session, read
-4.2 ps (``rst_n`` to the enable of ``output_gate``). The tile's ECO therefore repairs setup with the slow
corner alone on its extracted wires, after the route.

.. list-table:: Fabric, ``func``
   :header-rows: 1

   * - Ports
     - Delay outside
     - Clock
   * - ``hv_in_*``
     - input 375 ps
     - ``clk``
   * - ``hv_out_*``
     - output 375 ps
     - ``clk``
   * - ``key_*``
     - output 290 ps
     - ``clk``
   * - ``result_*``
     - input 290 ps
     - ``clk``
   * - AHB-Lite inputs and outputs
     - 1,500 ps
     - ``hclk``

The tile's budgets must let tile 0 and tile 7 meet the fabric's budgets, and let a header bit cross from
tile k - 1 to tile k in one cycle. Three allowances of the top enter.

.. list-table::
   :header-rows: 1

   * - Allowance
     - Value
     - Basis
   * - A, top between a fabric pin and a tile pin
     - 50 ps
     - port buffer at the slow corner 20 to 30 ps, 5 um of wire, and up to 15 ps between the tile's clock
       and the fabric's mean arrival
   * - T, channel wire between two tiles
     - 5 ps
     - 5 um, estimate
   * - D, clock offset between neighbouring tiles
     - 30 ps
     - skew between tile pins

A tile whose output budget is O spends at most 833 - 25 - O ps between its clock and its pin, and one whose
input budget is I spends at most 833 - 25 - I ps from its pin. The path from HO of tile k - 1 to H0 of tile
k then closes when (808 - O) + T + (808 - I) + D <= 808, which is I + O >= 808 + T + D = 843 ps. Tile 0
and tile 7 close when I and O are at least 375 + A = 425 ps.

.. list-table:: Tile, ``func``
   :header-rows: 1

   * - Ports
     - Budget
     - Derivation
     - Left inside the tile
   * - ``hv_in_*``
     - input 425 ps
     - 375 + A, and 425 + 425 >= 843
     - 383 ps
   * - ``hv_out_*``
     - output 425 ps
     - as ``hv_in_*``
     - 383 ps
   * - ``key_*``
     - output 340 ps
     - 290 + A
     - 468 ps
   * - ``result_*``
     - input 340 ps
     - 290 + A
     - 468 ps
   * - ``cfg_*``
     - input 500 ps
     - the top's configuration register and wire get 500 - 15 = 485 ps
     - 308 ps
   * - ``blk_*``
     - output 500 ps
     - the top's collector gets 485 ps
     - 308 ps
   * - ``rst_n``, ``scan_en``
     - input 500 ps
     - as ``cfg_*``, from the reset pipeline under the tile and from the top's ``scan_en`` tree
     - 308 ps

With 425 ps on both header sides the chain keeps 850 - 843 = 7 ps. Both figures are bounds. The real header
paths are a register and a port buffer at each end, because H0 and HO lie at the tile's edges.

For hold, the receiving tile may be clocked up to D later than the sending one, and the hold uncertainty of
10 ps applies once on the path. The sending tile's own check, with a minimum output delay of 0, keeps its
output stable for 10 ps after its clock. The receiving tile therefore takes a minimum input delay of -20 ps
on ``hv_in_*`` and ``scan_in``, which makes its own check hold the data for 30 ps more, and 10 + 30 covers
D + 10. Every other minimum delay is 0.

In ``shift`` the fabric's scan ports and ``scan_en`` have a budget of 3,000 ps of the 10 ns period, input and
output, against the tester, and its functional ports keep their ``func`` budgets. The same chain rule with
P = 10 ns gives I + O >= 9,975 + T + D = 10,010 ps for the scan ports of the tiles, so the tile takes
5,050 ps on every port in ``shift``. This also covers 3,000 + A at tile 0 and tile 7, and the top's
``scan_en`` tree. The budget leaves each tile 4,925 ps, against a path of one register and a buffer.

Limits at the tile's pins
-------------------------

Release 1.0.1 holds every pin of the tile to a limit: a slew limit at each data input and a load limit at
each output, written into the tile's Liberty views (``max_transition`` and ``max_capacitance``), so that the
top's repair and sign-off's electrical check hold every net into or out of a tile to them. The tile's
``clk`` pin gets no slew limit; the trunk at the tile clock pins is judged by the clock figures of the
Clock plan and by flat timing.

The kit's cells take at most 320 ps of input slew, and that figure alone would be wrong at a tile pin for
two reasons. The tile's Liberty view gives each input's setup and hold as single figures, written with an
ideal edge at the pin (the views are written without the constraints' driving cells), so the time that a
slower edge costs inside the tile is seen by the tile's own timing only. And the tile was closed with a
BUFx4 at every data input (about 21 ps of slew at the slow corner) and 2 to 4 fF on every output, so its
port paths have only the margins that sign-off gave them at those drivers and loads, down to 6.1 ps on
``rst_n`` and 0.1 ps of hold on ``cfg_*`` (tile-signoff-9).

Each figure is therefore derived on the released tile itself. ``make eco-tile-retime`` times the tile's
final netlist on its extracted wires again, one mode and one corner a session, with every data input driven
by a given slew (no driving cell) and every output loaded with a given load, over a sweep of each (25 to
320 ps, 5 to 80 fF). A group's limit is the largest swept figure at which the paths from that group (or to
it) keep non-negative setup and hold in ``func`` and ``shift`` at the slow and fast corners, and no kit cell
inside the tile exceeds its own slew or load limit. At 320 ps the cells behind every input exceed the
kit's 320 ps once the tile's own wire is added, so no input limit exceeds 300 ps. At 80 fF every output's
driver exceeds the kit's slew limit. For an output, the slew that it drives at its limit must also stay
within the limit of the pins it reaches: ``hv_out_*`` and ``scan_out*`` reach the next tile's ``hv_in_*``
and ``scan_in*`` (300 ps), and ``key_*`` and ``blk_*`` reach kit cells of the top (320 ps).

.. list-table:: Limits at the tile's pins (tile-retime-1)
   :header-rows: 1

   * - Pins
     - Limit
     - Worst slack of the group's paths at the limit, setup / hold
     - First miss in the sweep
   * - ``rst_n``
     - 75 ps
     - +0.9 / +18.3 ps
     - setup -1.7 ps at 100 ps (func, slow)
   * - ``cfg_*``
     - 200 ps
     - +0.0 / +7.6 ps
     - setup -5.2 ps at 250 ps (func, slow)
   * - ``hv_in_*``
     - 300 ps
     - +10.3 / +38.5 ps
     - kit cells behind the pins over 320 ps at 320 ps
   * - ``scan_in*``
     - 300 ps
     - +46.5 / +42.9 ps
     - as ``hv_in_*``
   * - ``result_*``
     - 300 ps
     - +216.0 / +43.0 ps
     - as ``hv_in_*``
   * - ``scan_en``
     - 300 ps
     - +4,161.0 / +217.5 ps (``shift``)
     - as ``hv_in_*``
   * - every output
     - 40 fF
     - ``blk_*`` +7.8 / +89.6 ps, ``hv_out_*`` +113.2 / +74.9 ps; at most 203.5 ps of slew at the pin
     - ``blk_*`` setup -126.7 ps and ``hv_out_*`` -21.3 ps at 80 fF, and every output driver over the
       kit's slew limit

With all limits applied together the tile keeps setup +0.0 ps and hold +14.7 ps at the slow corner and
+132.2 / +1.3 ps at the fast corner in ``func``, and +4,161.0 / +14.7 and +4,481.0 / +1.3 ps in ``shift``.
The figures of ``rst_n`` and ``cfg_*`` are tight because those paths were closed tight. Their nets come from
the strip's reset pipeline and configuration registers directly under each tile, over about 90 um. The
sweep also shows that ``cfg_*`` holds only by the delay of the driver in front of it: with an ideal 25 ps
edge and no driver the hold of its paths is -1.6 ps at the fast corner. A real driver adds that delay, and
flat timing, which times the top's real drivers into the tile's netlist, is the check of it.

The limits are the specification's; ``mk/eco.mk`` writes them into the views, and ``make tile-pins`` checks
every tile pin of the top against the figures that it reads from those views, with ``scan_en`` free.

Power plan
----------

Power enters only at the bump array. Bumps stand on a 50 um pitch in both directions over the whole die,
VDD and VSS in a checkerboard, with the array centred on the die. Bumps of one net thus form a square array
turned by 45 degrees, with a pitch of 50 x sqrt(2) = 70.7 um. Each bump lands on the M9 straps of its own net
within a 16 um square, and those landings are the supply sources for the IR analysis. There is no ring.

One row of bumps lies on the die's centre line (y = 8, 58 and 108 um). The columns stand half a pitch off
the centre, at x = 27.5 + 50k um for k = 0 to 15, so two columns lie over each tile and the outermost are
27.5 um from the west and east edges. With a column on the centre there would be 15 columns, and the outer
45 um of tiles 0 and 7 would have no bump nearer than the column over their middle.

The limit is 3% on each rail at 1.25 times the peak workload's power. Sign-off measures at the peak
workload's own power, and static drop scales with current, so the limit there is 3% / 1.25 = 2.4%. The top
and the tile share it equally, 1.2% each. The tile is fed at the points where the top's M7 straps cross its
M6 straps, so the two drops add without a gap.

.. list-table:: Grid layers
   :header-rows: 1

   * - Layer
     - Tile
     - Top
   * - M1, M2
     - rails
     - rails in the strip
   * - M5, M6
     - straps of 0.12 um on M5 and 0.288 um on M6, at same-net pitches of 5.4 and 10.8 um, which leave the
       crossbars about 93% of the tracks. The M6 straps are the supply pins
     - the same in the strip, and an M6 pair of 0.16 um over the two rows of port buffers above the tiles,
       joined to their rails by M5 stubs every 5 um and to every M7 strap that crosses it
   * - M7
     - none
     - straps over the whole die on a same-net pitch of 10 um, which divides 100 um, joined to the tiles' M6
       pins at every crossing, with the top's signals between them
   * - M8, M9
     - none
     - power only

The tile pitch is two bump pitches, so tiles 1 to 6 see the same bump pattern. Tiles 0 and 7 have bumps on
one side only, and a sheet model of the die gives them about 1.7 times the drop of an inner tile (review
finding R6). The top's grid is therefore sized for the end tiles, and the closed-form drop of the periodic
array may use only 1.2% / 1.7 = 0.71% at an inner tile. With the columns half a pitch off the centre, the
sheet model of ``make fabric-grid-sizing`` gives the end tiles 1.39 times an inner tile's drop.

The first sizing uses the closed-form model of the drop between array bumps in the reference on the
asymptotic maximum static voltage of array-bonded power distribution networks, sections 1 and 4. For a sheet
of Rs ohms per square carrying a current density J, with pads of radius e on a square array of pitch L, the
largest drop lies midway between four pads and is

   V = J Rs L\ :sup:`2` ((1 / 2 pi) ln(L / e) - 0.153)

The order-one term 0.153 was evaluated for this sizing from the periodic solution. A 16 um square has the
capacity of a circle of 0.59 x 16 = 9.4 um radius (same reference, section 7). Only three M9 straps of the
net cross the square, so the sizing takes e = 7 um, for which the bracket is 0.217. The continuous sheet
model is that of "Analysis of the Static Voltage Drop in the Power Distribution Network of a
System-on-chip", section 3.

.. list-table:: First sizing of M7 to M9 (estimates)
   :header-rows: 1

   * - Quantity
     - Value
     - Basis
   * - Peak workload power
     - 175 mW, estimate
     - about 50,000 flops clocked in every cycle at 1.5 fJ each with their share of the tree, half of the
       41,600 vector bits toggling at 1.3 fJ, 153,000 other tile cells at an activity of 0.3 and 0.7 fJ,
       at 1.2 GHz and 0.7 V, and 10 mW for the strip and leakage. The workload run gives the figure
   * - Current density in the tiles
     - 3.3 A/mm2
     - 90% of the current in the 68,900 um2 of the eight tiles, at 0.7 V (the typical corner, at which the
       IR check takes its power)
   * - Current per same-net bump
     - 16.3 mA
     - J x L\ :sup:`2`, with L = 70.7 um
   * - Drop allowed between array bumps
     - 4.9 mV
     - 0.71% of 0.7 V
   * - Largest sheet resistance
     - 1.40 ohm per square
     - 4.9 mV / (16.3 mA x 0.217)
   * - M9 straps, vertical
     - 1.4 um on a same-net pitch of 5 um, 1.43 ohm per square
     - the kit's 0.40 ohm per square x 5 / 1.4. The pitch divides 50 um, so every bump lands on the same
       strap pattern, and the 1.1 um gap meets the spacing of wide M8 and M9
   * - M8 straps, horizontal
     - 1.4 um on a same-net pitch of 5 um, 1.43 ohm per square
     - as M9
   * - M7 straps, vertical
     - 0.544 um on a same-net pitch of 10 um, 7.4 ohm per square
     - 10 um divides the tile pitch, so every tile sees the same feed points. The straps take 11% of the M7
       tracks
   * - Sheet of the grid
     - 1.31 ohm per square
     - M7 and M9 in parallel give 1.20 vertically and M8 gives 1.43 horizontally, geometric mean
   * - Drop at an inner tile, top level
     - 4.6 mV, 0.66%
     - 16.3 mA x 1.31 x 0.217
   * - Drop at an end tile, top level
     - 1.13%
     - 1.7 x 0.66%, against 1.2%

The sizing holds up to a peak power of about 186 mW, or 236 mW with the full 9.4 um radius of the landing.
The model leaves out the vias from M9 down to M6 and the lower current density of the strip, so the IR
analysis at every tile placement decides.

Static drop at each tile placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make ir-placement`` measures the requirement itself. At each of the eight placements it adds the top's
drop at the tile's feed points to the tile's own drop, for each rail, at 1.25 times the peak workload's power
and the typical corner, and fails if a sum exceeds 3% of 0.7 V (21 mV). The same limit applies to the top's
own cells, which have no lower level. The limit can be set with ``IR_LIMIT_PCT``.

The power comes from the workload itself. The bench's ``test=workload`` run is simulated on the top's
netlist, with tile 0 as its routed netlist and the other seven tiles as RTL, and is traced from
``window_start_ns`` to ``window_end_ns``. Every signal pin of a standard cell in the top and in tile 0 takes
its activity from this trace. Only the clock pins on ungated clock nets take it from the clock instead, and
the check fails if any other pin has none. All eight tiles take tile 0's power, since every stage carries the
same traffic.

The tile's own drop is analysed by PDNSim on the routed tile, fed at the points of
``signoff/hvr_tile_sources.toml`` where the top's M7 straps cross the tile's M6 straps. Each feed point is a
source as wide as the M7 strap.

The top's drop is analysed by PDNSim on the top, fed at the bump landings that
``flow/fabric/bump_sources.tcl`` writes (each bump feeds the M9 straps of its net within a 16 um square). PDNSim
would join all supply pins of a block to one node through a milliohm, which shorts the tile's straps together
and hides part of the top's drop. Each tile is therefore taken off the grid, and its current is drawn at its
feed points instead. Each feed point draws the power of the tile's cells for which it is the nearest feed
point of its rail. The top's drop at a placement is the largest drop at that tile's feed points.

Resistances are the platform's for M1 to M7 and the vias. M8 and M9 have none in the platform and take
0.4 ohm per square, the value of sign-off.

.. list-table:: Static drop at 1.25 times the peak workload, run ir-placement-2 (limit 21 mV, 3%)
   :header-rows: 1

   * - Placement
     - VDD, top + tile
     - VDD total
     - VSS, top + tile
     - VSS total
   * - Tile 0
     - 10.52 + 7.88 mV
     - 18.40 mV, 2.63%
     - 10.58 + 8.15 mV
     - 18.73 mV, 2.68%
   * - Tiles 1 to 6
     - 9.42 to 9.45 + 7.88 mV
     - 2.47 to 2.48%
     - 9.41 to 9.44 + 8.15 mV
     - 2.51%
   * - Tile 7
     - 9.35 + 7.88 mV
     - 17.23 mV, 2.46%
     - 9.74 + 8.15 mV
     - 17.89 mV, 2.56%
   * - Top's own cells
     - 8.87 mV
     - 1.27%
     - 7.07 mV
     - 1.01%

Run ir-placement-2 analysed the global-routed top of fabric-grt-1 and the signed-off tile of tile-signoff-4.
The workload's power was 31.34 mW for one tile and 6.73 mW for the top's own cells, 257.4 mW in all, 1.47
times the 175 mW estimate of the first sizing. Every placement meets the limit. The tile's own drop is 1.13%
and 1.16% at 1.25 times its power, within its share of 1.5%. The top's drop is within its share at tiles 1
to 7 (1.34% to 1.39%) and reaches 1.51% at tile 0 on VSS, where the sum is 2.68%. Before the bump columns
were moved off the centre, the same databases gave 3.62% at tile 0 and 3.12% at tile 7 (run record
ir-placement-2). That database had the supply pins of the tree's and the repair's buffers not yet connected,
so the top's own cells drew too little current there. On the routed top the tile placements read at most
2.70%, and the top's own cells reach 7.78% on VDD in the two buffer rows along the north edge. Their rails
were fed only by the M5 pairs in the channels, since the grid's M6 line there was 32 nm wide and joined none
of the M5 stubs. The rows now have an M6 pair of their own, with which sign-off's analysis of the same
database reads 7.94 mV on VDD and 7.75 mV on VSS there at the workload's power (run record fabric-probes-1).

Sign-off's own analysis of the top draws each tile's whole current at the tile's centre line, on its middle
M6 supply pins, rather than at its feed points. It read 27.7 mV on VDD and 14.7 mV on VSS there (3.96% and
2.10%). On the floorplan, PDNSim with the tiles' power on their instances gave the same figures within
0.2 mV, and with the same power at the feed points 7.75 mV (1.11%) and 7.01 mV (1.00%) (run record
fabric-grid-probe-1). No grid within the deck's width and spacing rules reaches 1.2% with the current drawn
at one line: the densest legal variant, M7 straps of each net every 2 um and M8 and M9 straps at their
greatest width of 2 um, read 11.1 and 11.6 mV. The grid is therefore sized for the feed points, and the
per-placement analysis above is the measure of the top's drop at the tiles.

The maps of the drop on the top's M7 straps at 1.25 times the peak workload are written to
``build/ir/maps`` (one PNG for each rail).

Derived figures
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Fabric latency, ``hv_in`` to ``hv_out``
     - 80 cycles
   * - Key after the vector at ``hv_in``, tile s
     - 10s + 4 cycles
   * - Commit, strobe to tile k
     - t0 + 10k
   * - Commit, last write-back fields loaded
     - end of cycle t0 + 76
   * - ``rst_n`` minimum low
     - 6 ``clk`` cycles
   * - ``hresetn`` minimum low
     - 1 ``hclk`` cycle for a fall within the AHB-Lite input budget, 2 ``hclk`` cycles (6.7 ns), covering
       h + 1.5 ns, for a fall at any time
   * - ``rst_n`` minimum high between two resets
     - 9c + 8h, 41 ``clk`` cycles (34.2 ns) at the nominal periods
   * - ``hresetn`` minimum high between two resets
     - 8c + 7h in whole ``hclk`` cycles, 9 cycles (30.0 ns) at the nominal periods
   * - First accepted vector after ``rst_n`` rises
     - the one sampled at the seventh rising ``clk`` edge
   * - First transfer answered OKAY after ``rst_n`` rises
     - address phase sampled max(12c + 7h - L, 8c + 3h) or more after the rise of a reset of length L: 28.3 ns
       at 6c, 16.7 ns from 20 ``clk`` cycles on
   * - Register access that no commit holds and no reset meets
     - a read answered at most 5h + 11c after its address phase, a write at most 6h + 11c, after at most 7 and
       8 wait states at the nominal periods
   * - Tile header budgets, input and output
     - 425 ps each
   * - Tile key and result budgets
     - 340 ps each
   * - Insertion at the slow corner, planned
     - 530 ps of 595 ps
   * - Skew, planned
     - 70 ps of 100 ps
   * - IR share per level at peak power
     - 1.2%, of which the closed form gives the top 1.13% at an end tile (estimate)

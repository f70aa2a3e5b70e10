Interface
=========

The fabric is seen from its ports and from the registers behind its AHB-Lite slave. This page gives every
behaviour that a testbench can observe there, and the outcome wherever two requests meet on one address or
resource. The tile's ports are given as well, since the tile is a hardened block with its own views.

Cycles of ``clk`` are numbered from the cycle in which a vector is driven on ``hv_in``. A signal "in cycle c"
is sampled at the rising ``clk`` edge that ends cycle c. Where a time depends on both clocks it is given in c
and h, the periods of ``clk`` and ``hclk``, with its value at the nominal periods of 833 ps and 3,333 ps.

Header vector
-------------

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - valid
     - 1
     - a vector is present in this cycle
   * - tenant
     - 7
     - tenant ID. IDs 0 to ``TENANTS`` - 1 have a context, higher IDs are unmapped
   * - data
     - 512
     - 64 bytes. Byte b is bits 8b + 7 to 8b

``TENANTS`` is a constant of the package ``hvr_pkg``. It is 6 in this design, and may be set from 2 to 6.

Fabric ports
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - in
     -
     - core clock, 1.2 GHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low, asynchronous to every clock
   * - ``hclk``
     - in
     -
     - fabric clock for AHB-Lite, 300 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - async
     - AHB-Lite reset, active low, asserted at any time, released on an ``hclk`` edge
   * - ``hv_in_valid``, ``hv_in_tenant[6:0]``, ``hv_in_data[511:0]``
     - in
     - clk
     - header vector into tile 0
   * - ``hv_out_valid``, ``hv_out_tenant[6:0]``, ``hv_out_data[511:0]``
     - out
     - clk
     - header vector out of tile 7, from a register
   * - ``key_valid[7:0]``, ``key_tenant[55:0]``, ``key_data[511:0]``
     - out
     - clk
     - match key of stage s on bit s, bits 7s + 6 to 7s and bits 64s + 63 to 64s, from registers
   * - ``result_valid[63:0]``, ``result_data[511:0]``
     - in
     - clk
     - result lanes of stage s on bits 8s + 7 to 8s and bits 64s + 63 to 64s. Lane i of a stage is valid bit
       8s + i and byte i of that stage's 64 bits
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     -
     - scan shift enable. Held at 0 in functional operation
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - clk
     - scan chains 0 to 15. Their pins are on the south edge, ``scan_in[15:0]`` beneath tile 0 and
       ``scan_out[15:0]`` beneath tile 7
   * - ``scan_in[16]``, ``scan_out[16]``
     - in, out
     - hclk
     - scan chain 16, with its pins at the middle of the south edge

Header path
-----------

A vector presented on ``hv_in`` in cycle c leaves on ``hv_out`` in cycle c + 80, whatever its tenant. The fabric
has no backpressure and accepts one vector in every cycle. A cycle with ``hv_in_valid`` low produces a cycle with
``hv_out_valid`` low 80 cycles later, and ``hv_out_tenant`` and ``hv_out_data`` then hold the values of the last
valid vector. ``hv_out_tenant`` is always the vector's own tenant.

In tile s the vector's key is driven on the stage's key port in cycle c + 10s + 4: ``key_valid[s]`` is the
vector's valid, ``key_tenant`` its tenant, and key byte i is vector byte ``key_select[i]`` of the tenant's context
in that tile. The key bytes are zero when the tenant is unmapped or its context is empty. The vector's data at that
point is the data after the write-backs of tiles 0 to s - 1. When ``key_valid[s]`` is low, ``key_tenant`` and the
key bytes of stage s hold their last values.

The stage answers in cycle c + 10s + 7, exactly three cycles after the key, on ``result_valid`` and
``result_data``. Result lanes are sampled only in that cycle, and only when the vector is valid. Lane i is valid
when its valid bit is high. A valid lane i targets vector byte ``position[i]`` of the tenant's context. It is
allowed when bit ``position[i]`` of the context's write mask is set, and blocked otherwise. Every allowed lane
writes its result byte into its target byte. Where several allowed lanes target one byte, the highest lane
number wins. Bytes that no allowed lane targets keep their value.

When the tenant is unmapped, or its context is empty, every valid lane is blocked and no byte is written.

Each blocked lane of a valid vector adds one to a blocked-write counter: the counter of the vector's tenant, or
the unmapped counter when the tenant has no context. A counter register shows a blocked lane at most 16 cycles
after the cycle in which its result was on the port.

Contexts and commit
-------------------

Each tile holds one context per tenant. A context holds eight key selects, eight write-back positions and a
64-bit write mask (160 bits). After a core reset every context of every tile is empty. An empty context gives a
zero key and blocks every lane. A context is no longer empty in a tile once a commit of it has been applied there.

Software writes a context's new entries into the staging registers, one entry per tile, and then writes the
context's number to ``COMMIT``. The commit is applied so that every vector sees, in every tile, either the entries
that were committed before or the new ones. Let t0 be the cycle in which tile 0 receives the commit strobe. Every
vector presented on ``hv_in`` in cycle t0 or later is keyed and written back with the new entries in all eight
tiles, and every earlier vector with the old ones. The last tile applies its write-back fields at the end of cycle t0 + 76, and the commit is complete from cycle
t0 + 77 on.

While a commit of context c is running, a staging write to any entry of context c is held, with ``hreadyout``
low, until the commit is complete, and is then carried out. A write to ``COMMIT`` while any commit is running is
held the same way, and its commit then starts. Reads are not held until the commit is complete. A staging read that
would reach a tile's staging in the cycle in which that staging selects the entry to commit waits one ``clk`` cycle.
Staging writes to other contexts are carried out at once.

A staging word reads and commits as zero after a core reset until software writes it. A partly written entry
therefore commits its unwritten fields as zero. An entry whose mask words were not written blocks every lane.

Reset
-----

``rst_n`` is synchronized to ``clk`` by two flip-flops and then reaches every core register through three
pipeline stages, the same number for every tile, so that the whole core domain leaves reset in one cycle.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` low
     - every core-domain control register is reset. Vectors inside the fabric are dropped, every context is
       emptied, the staging words read as zero, a running commit is abandoned and every counter is cleared.
       Data registers keep their values but are not seen, because every valid is low
   * - ``rst_n`` low, register access
     - answered with a two-cycle ERROR response without waiting, from the cycle after the fabric domain learns of
       the core reset until the core domain has left reset and both halves of the register bridge are idle. An
       access that is waiting for the core domain when the fabric domain learns of the core reset is answered
       with ERROR then
   * - ``rst_n`` rises
     - a vector sampled at the seventh rising ``clk`` edge after ``rst_n`` rises, or at a later edge, is
       accepted. Earlier vectors may be dropped. ``hv_out_valid`` and ``key_valid`` are low
       until accepted vectors reach them
   * - ``hresetn`` low
     - ``hreadyout`` is high, ``hresp`` low and ``hrdata`` zero in every such cycle, from the fall on, and the
       slave is idle from at most two ``hclk`` periods after the fall. The core half of the register bridge
       is reset too. An access in progress when ``hresetn`` falls is carried out once, with its own address
       and data, or not at all, and one that a commit still holds 2h + 3c (9.2 ns) after the fall is
       cancelled. A commit already started runs to its end. Staging, contexts and counters keep their values
   * - ``hresetn`` rises
     - a transfer whose address phase is sampled at the first ``hclk`` edge after ``hresetn`` rises is served.
       It is answered with ERROR if the core domain is in reset, as in any other cycle
   * - both low
     - each as above

Either reset, asserted alone, returns both halves of the register bridge to idle. Each half stays in reset until
the other half has seen its reset and answered, so that no access is repeated or answered twice. The two
handshakes run independently. When the two resets overlap, in either order, the later of the two release bounds
of the specification (Resets, Release) applies. The minimum length of each reset, and the minimum time between
two resets of one port, are given in the specification.

AHB-Lite slave
--------------

The slave is a 32-bit AHB-Lite slave for word transfers. A transfer is taken when ``hsel``, ``hready`` and
``htrans[1]`` are high at an ``hclk`` edge. IDLE and BUSY transfers get a zero-wait OKAY and have no effect. The
slave serves one transfer at a time. A taken transfer is answered in one of two ways.

- ERROR, in two cycles (``hreadyout`` low with ``hresp`` high, then both high), with no effect, when the size is
  not a word, the address is not word-aligned, the address has no register, a read-only register is written, or
  the core domain is in reset. A ``COMMIT`` write whose context is ``TENANTS`` or above is answered with ERROR
  after one wait state (``hreadyout`` low, ``hresp`` low), also with no effect.
- OKAY, after wait states, once the core domain has carried out the access. ``hrdata`` is valid in the cycle in
  which ``hreadyout`` rises, and is zero after a write. An access that no commit holds and no reset meets is
  answered at most 5h + 11c after its address phase if it is a read and 6h + 11c if it is a write, which is at
  most 7 and 8 wait states at the nominal periods.

``hrdata`` is zero in every cycle without a read response. ``hwdata`` is sampled in the data phase.

Registers
---------

Addresses are byte addresses. Fields not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - ``0x000``
     - ``INFO``
     - RO
     - bits 7 to 0 ``TENANTS``, bits 15 to 8 the number of tiles (8)
   * - ``0x004``
     - ``COMMIT``
     - RW
     - write: bits 2 to 0 name the context to commit, which must be below ``TENANTS`` (ERROR otherwise).
       read: bits 2 to 0 the context of the last commit started, 0 after a core reset until a commit starts, and
       bit 31 high while a commit is running
   * - ``0x100`` + 8k
     - ``COUNT_LO`` k
     - RW
     - bits 31 to 0 of blocked-write counter k
   * - ``0x104`` + 8k
     - ``COUNT_HI`` k
     - RW
     - read: bits 47 to 32 of counter k as they were at the last read of ``COUNT_LO`` k. write: bits 15 to 0 set
       bits 47 to 32 of counter k
   * - ``0x800`` + ``0x100`` t + ``0x20`` c + 4w
     - ``STAGE`` t, c, w
     - RW
     - staging word w (0 to 5) of context c (below ``TENANTS``) for tile t (0 to 7)

Counter k, for k from 0 to ``TENANTS`` - 1, counts the blocked lanes of tenant k. Counter 7 (``0x138``) counts
the blocked lanes of unmapped tenants. The other counter addresses have no register.

The counters are 48 bits wide and saturate at 2\ :sup:`48` - 1. Read a counter by reading ``COUNT_LO`` and
then ``COUNT_HI``, which returns the high bits that belong to the low word just read, even across a carry. A
write to ``COUNT_LO`` or ``COUNT_HI`` replaces that part of the count, and the blocked lanes that reach the
counter in the same cycle are then added, so that none is lost. Writing zero to ``COUNT_LO`` and then to
``COUNT_HI`` clears the counter. In the other order, a carry out of the low word between the two writes stays
in the high part. Every hold register reads zero after a core reset.

.. list-table:: Staging word layout
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 8i + 5 to 8i, for lanes i = 0 to 3
     - key select of key byte i (vector byte 0 to 63)
   * - 1
     - 8(i - 4) + 5 to 8(i - 4), for lanes i = 4 to 7
     - key select of key byte i
   * - 2
     - 8i + 5 to 8i, for lanes i = 0 to 3
     - write-back position of result lane i
   * - 3
     - 8(i - 4) + 5 to 8(i - 4), for lanes i = 4 to 7
     - write-back position of result lane i
   * - 4
     - 31 to 0
     - write mask bits 31 to 0. Bit b allows writes to vector byte b
   * - 5
     - 31 to 0
     - write mask bits 63 to 32

Register accesses are carried out in the order in which they are taken. A read of a staging word returns the
last value written, also while its context is being committed.

Tile ports
----------

The tile ``hvr_tile`` is one stage's slice of the fabric. Its ports are registered where noted.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Meaning
   * - ``clk``
     - in
     - south
     - core clock
   * - ``rst_n``
     - in
     - south
     - synchronous reset, active low, from the fabric's reset pipeline
   * - ``scan_en``
     - in
     - south
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - west, east
     - scan chains
   * - ``hv_in_valid``, ``hv_in_tenant[6:0]``, ``hv_in_data[511:0]``
     - in
     - west
     - header vector, into register H0
   * - ``hv_out_valid``, ``hv_out_tenant[6:0]``, ``hv_out_data[511:0]``
     - out
     - east
     - header vector from register HO, which holds it 9 cycles after H0
   * - ``key_valid``, ``key_tenant[6:0]``, ``key_data[63:0]``
     - out
     - north, west half
     - key from register K3, 3 cycles after H0 loaded the vector
   * - ``result_valid[7:0]``, ``result_data[63:0]``
     - in
     - north, east half
     - result lanes, into register R0 three cycles after the key
   * - ``cfg_entry[159:0]``
     - in
     - south
     - the entry to apply: key selects at bits 6i + 5 to 6i, write-back positions at 48 + 6i + 5 to 48 + 6i, and
       the write mask at bits 159 to 96
   * - ``cfg_context[2:0]``
     - in
     - south
     - the context to apply it to
   * - ``cfg_commit``
     - in
     - south
     - one-cycle strobe. The key selects are applied at the end of that cycle and the write-back positions and
       mask at the end of the sixth cycle after it. ``cfg_entry`` and ``cfg_context`` hold from the strobe's
       cycle to that sixth cycle
   * - ``blk_valid``, ``blk_tenant[6:0]``, ``blk_count[3:0]``
     - out
     - south
     - from registers, in every cycle: whether a vector was at the write-back stage, its tenant, and the number of
       its blocked lanes (0 to 8). ``blk_count`` is zero when ``blk_valid`` is low

The tile ignores a strobe whose ``cfg_context`` is ``TENANTS`` or above. In tile k of the fabric the
strobe comes in cycle t0 + 10k.

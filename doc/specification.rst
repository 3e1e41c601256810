Tarvos-ITP specification
========================

Tarvos-ITP is the indirect branch target predictor of the fetch unit. Every cycle it takes a 48-bit
fetch-block address and, five cycles later, returns a hit flag, a 48-bit target and the metadata that
the back end hands back when the branch resolves. It is an ITTAGE-style predictor: N tagged tables
indexed by hashes of the fetch address and of geometrically longer global histories, a tagless base
table, a 32-entry region table that holds the upper target bits, and a 32-slot ring of history
checkpoints for redirects. The longest matching table provides the target. The block is one flat
hardened level, ``tarvos_itp``, built in ASAP7 and closed at 850 MHz at the slow corner.

The port-level behaviour that a testbench checks is in the interface description (``doc/interface.rst``).
This document is the plan behind it: units, pipeline, memories, formats, rules and sizes.

Parameters
----------

The tagged-table count ``N`` is the one size parameter. Seven tables are built. Six and eight are
supported by the same RTL, and every width below follows from ``N``.

.. list-table::
   :header-rows: 1

   * - Name
     - Value at N = 7
     - Rule
   * - ``N``
     - 7
     - 6, 7 or 8 tagged tables
   * - ``PW``
     - 3
     - provider field width, 3 for N of 6 or 7 and 4 for N = 8
   * - ``M``
     - 141
     - metadata width, 18N + 2PW + 9 (123 at N = 6, 161 at N = 8)
   * - ``CKW``
     - 204
     - checkpoint width, 28N + 8, held in ceil(CKW / 46) ring macros (5 at N = 7)

Tables are numbered 1 to N from the shortest history to the longest. Number 0 names the base table.
The history length ``L_i`` of table ``i`` is 8 x 100^((i-1)/(N-1)) bits rounded to the nearest multiple
of 4, so the series runs from 8 to 800 bits.

.. list-table:: History lengths in bits
   :header-rows: 1

   * - N
     - L_1 ... L_N
   * - 6
     - 8, 20, 52, 128, 320, 800
   * - 7
     - 8, 16, 36, 80, 172, 372, 800
   * - 8
     - 8, 16, 28, 56, 112, 216, 416, 800

The longest history must stay at or below 896 bits. Up to 32 history updates can be in flight between a
prediction and its redirect, and they overwrite up to 128 bits of the 1,024-bit buffer ahead of the
restored head, so 1,024 - 128 = 896 bits of correct-path history survive a restore.

Units
-----

Each unit is one module in one file under ``rtl/``.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``tarvos_itp``
     - top level, input and output flops, reset synchronizers, unit wiring
   * - ``itp_history``
     - history buffer, head pointer, folded histories, checkpoint pointer and ring, redirect restore
   * - ``itp_hash``
     - index and tag of every table from the fetch address and the folds (P1)
   * - ``itp_table``
     - one tagged table: two 128x64 macros, read, slot select, tag compare, write port registers
   * - ``itp_base``
     - the tagless base table: two 128x64 macros, read, slot select, write port registers
   * - ``itp_select``
     - provider and alternate provider over N + 1 candidates (P3)
   * - ``itp_region``
     - region table, prediction read, update search and replacement
   * - ``itp_predict``
     - target assembly, hit, alternate-differs flag, metadata, output registers (P4)
   * - ``itp_update``
     - resolve decode, entry rewrite, allocation, allocation monitor (U1 and U2)
   * - ``itp_sweep``
     - init sweep and useful-bit aging sweep, write port arbitration
   * - ``itp_regs``
     - registers and event counters in the core domain, core side of the register handshake
   * - ``itp_cfg_port``
     - register port in the ``cfg_clk`` domain
   * - ``itp_sram_128x64``, ``itp_sram_32x46``
     - wrappers of ``fakeregfile_128x64`` and ``fakeregfile_32x46``
   * - ``itp_clock_gate``
     - wrapper of the integrated clock gate cell, test enable on ``scan_en``
   * - ``itp_sync``
     - two-flop synchronizer

``itp_table`` is instantiated N times with identical ports. Its history length is not one of its
parameters, because the folds come from ``itp_history``.

Clocks and resets
-----------------

``clk`` (1.176 ns) runs the whole predictor. ``cfg_clk`` (5.0 ns) runs only ``itp_cfg_port`` and the
synchronizers into it. The two clocks are asynchronous.

``rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pins. Each passes through a reset
synchronizer of two flops with an asynchronous clear, so the domain reset is asserted at once and
released on the second rising edge after the pin rises. Every other flop is reset synchronously by its
domain reset, because ASAP7 has no scan flop with an asynchronous reset. In ``test_mode`` both
synchronizers are bypassed and the domain resets follow the pins.

A core reset alone clears the predictor, its counters and registers, and starts the init sweep. It
leaves the ``cfg_clk`` domain running, and the register port holds any request until the core leaves
reset. A configuration reset alone returns the register port to idle and leaves the core running.

Table entries
-------------

A table entry is 32 bits.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:24
     - ``tag``
     - partial tag (unused in the base table)
   * - 23:22
     - ``ctr``
     - confidence, 0 weakest
   * - 21
     - ``u``
     - useful bit (unused in the base table)
   * - 20:16
     - ``region``
     - region table pointer
   * - 15:0
     - ``offset``
     - low 16 bits of the target

The target of an entry is ``{region_upper[region], offset}``, where ``region_upper`` is the 32-bit upper
address held by the region table.

Each table holds 512 entries in two ``fakeregfile_128x64`` macros. A 9-bit index splits into a row
(bits 8:2), a macro select (bit 1) and a slot select (bit 0). Slot 0 is bits 31:0 of the macro word and
slot 1 is bits 63:32. Both macros of a table are read every cycle with the same row, and a masked write
changes exactly one entry, or one field of it.

Macro behaviour
^^^^^^^^^^^^^^^

The project's own behavioural model stands for each macro and has the LEF's pins. On a rising ``rclk``
with ``ren_in`` high, ``rdata_out`` takes the row at ``raddr_in``. With ``ren_in`` low it holds. On a
rising ``wclk`` with ``wen_in`` high, each bit of the row at ``waddr_in`` whose ``wmask_in`` bit is 1 takes
``wdata_in``. A row read and written on the same edge returns its old contents. Both clocks are ``clk``.
The contents are unknown at power-up.

Hash functions
--------------

History group
^^^^^^^^^^^^^

A history update adds one 4-bit group ``g``. For a 48-bit value ``x``, let ``fold4(x)`` be the XOR of the
twelve nibbles of ``{2'b00, x[47:2]}``, and ``rotl1(v) = {v[2:0], v[3]}``.

``g = fold4(pc) ^ rotl1(fold4(target))``

Folded histories
^^^^^^^^^^^^^^^^

Let the history be bits ``h_0, h_1, ...``, newest first, where the group of age ``a`` (0 newest) supplies
``h_(4a+k) = group_a[k]`` for k = 0 to 3. Table ``i`` keeps three folds of its first ``L_i`` bits, of
widths W = 9 (``I_i``), 8 (``T_i``) and 7 (``U_i``):

``F = XOR over b < L_i of (h_b << (b mod W))``

When a group ``g`` is added, the group of age ``L_i/4 - 1`` (``out``) leaves the window of table ``i``.
Each fold is updated without reading the whole history:

``F' = rotl4_W(F) ^ g ^ place_W(out, L_i)``

``rotl4_W`` rotates the W-bit value left by 4 (bit p moves to bit (p + 4) mod W), and ``place_W(out, L)``
puts bit k of ``out`` at bit (L + k) mod W, XOR-ing where two bits land together.

Indices and tags
^^^^^^^^^^^^^^^^

For a fetch-block address ``A``:

* base index ``= A[10:2]``
* ``index_i = A[10:2] ^ A[19:11] ^ I_i``
* ``tag_i = A[9:2] ^ A[34:27] ^ T_i ^ {U_i, 1'b0}``

Pipeline
--------

Cycle ``k`` ends at rising edge ``E(k)``. Everything that a cycle computes is registered at its edge.

Prediction
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - P0
     - f
     - ``fetch_valid`` and ``fetch_addr`` captured at the north edge
   * - P1
     - f+1
     - indices, tags, base index and checkpoint identifier from the address, the folds and the pointer
   * - P2
     - f+2
     - row addresses to all 16 table macros, which sample them at E(f+2); indices and tags copied to the
       table channels
   * - P3
     - f+3
     - slot select, tag compare, provider and alternate, their entries and every useful bit
   * - P4
     - f+4
     - region read, target, hit, alternate-differs flag and metadata into the output flops
   * - out
     - f+5
     - ``pred_*`` driven from flops

The stage data registers load only when their stage holds a valid fetch, so the outputs keep the last
prediction while ``pred_valid`` is low. The macros are read (``ren_in`` high) only for a valid fetch.

In P3, for each tagged table ``i``, the entry is the slot of the row selected by ``index_i[1:0]``, and
``hit_i = (entry.tag == tag_i)``. The provider ``P`` is the largest ``i`` with ``hit_i``, or 0 (the base
table) with no hit. The alternate ``A`` is the largest ``j < P`` with ``hit_j``, or 0. The provider's
fields come from its entry (the base entry when ``P = 0``) and the alternate's from its entry (the base
entry when ``A = 0``).

In P4:

* ``pred_target = {region_upper[prov.region], prov.offset}``
* ``pred_hit`` is high when the fetch is not forced or suppressed (below), predictions are enabled
  (``CTRL.predict_enable``), the region entry ``prov.region`` is valid, and ``P != 0`` or ``prov.ctr != 0``
* the alternate-differs flag is high when ``P != 0`` and the provider's ``{region, offset}`` differs from
  the alternate's
* the metadata is assembled as below

Metadata
^^^^^^^^

The metadata is ``M`` bits, least significant first:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 18(i-1) + 8 : 18(i-1)
     - ``index_i``, for i = 1 to N
   * - 18(i-1) + 16 : 18(i-1) + 9
     - ``tag_i``
   * - 18(i-1) + 17
     - ``u_i``, the useful bit of table i's selected entry
   * - 18N + PW - 1 : 18N
     - provider ``P``
   * - 18N + 2PW - 1 : 18N + PW
     - alternate ``A``
   * - 18N + 2PW + 1 : 18N + 2PW
     - provider confidence
   * - 18N + 2PW + 2
     - alternate-differs flag
   * - 18N + 2PW + 8 : 18N + 2PW + 3
     - checkpoint identifier

The base index is not carried. The update recomputes it from ``resolve_addr``, which is the fetch-block
address of the prediction.

Update
^^^^^^

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - U0
     - t
     - ``resolve_*`` captured at the south edge
   * - U1
     - t+1
     - decode, region search and replacement, entry rewrite and allocation decisions, counters
   * - U2
     - t+2
     - arbitration with the sweeps, table write port registers loaded at E(t+2)
   * - write
     - t+3
     - the macros store the entry at E(t+3)

A fetch presented in cycle f reads its rows at E(f+2), so it sees a resolve presented in cycle t when
t + 1 < f, and the old contents when f = t + 1.

History and checkpoints
-----------------------

State
^^^^^

``itp_history`` holds the 1,024-bit history buffer as 256 groups ``buf[0..255]``, the 8-bit head
(``buf[head]`` is written next), the folds ``I_i``, ``T_i`` and ``U_i`` of every table, the leaving group
``out_i`` of every table (the group that the next update removes from its window), the 6-bit checkpoint
pointer ``ptr`` and a valid bit for each of the 32 ring slots. Reset clears all of it.

A checkpoint is ``CKW`` bits: for table ``i``, ``I_i`` at bits 24(i-1)+8 : 24(i-1), ``T_i`` at
24(i-1)+16 : 24(i-1)+9 and ``U_i`` at 24(i-1)+23 : 24(i-1)+17, then ``out_i`` at 24N+4i-1 : 24N+4(i-1), then ``head`` at 28N+7 : 28N. The ring is five
``fakeregfile_32x46`` macros side by side at N = 7, macro ``k`` holding bits 46k+45 : 46k of a 230-bit slot.
Bits above ``CKW`` are written as 0. The leaving groups are checkpointed so that a restore never reads
the buffer on its way to the fold registers.

History update
^^^^^^^^^^^^^^

Applying a group ``g`` to a state: ``buf[head] = g``, each fold takes ``F'`` with ``out = out_i``, each
``out_i`` is reloaded from ``buf[(head + 1 - L_i/4) mod 256]``, and ``head`` increments. While no more than
32 updates are in flight, ``out_i`` equals ``buf[(head - L_i/4) mod 256]``. A plain history update first saves the
state it is about to change into ring slot ``ptr[4:0]`` and sets that slot's valid bit, then applies its
group and increments ``ptr``.

A history update presented in cycle u is registered at E(u) and applied in cycle u+1, so the fetch
presented in cycle u+1 is the first one hashed with it.

Redirect
^^^^^^^^

A redirect presented in cycle t is registered at E(t). In cycle t+1 the ring is read at slot
``redirect_ckpt[4:0]`` (sampled at E(t+1)). In cycle t+2, the restore cycle:

1. The slot is used when its valid bit is set and ``redirect_ckpt`` differs from ``ptr`` in any of its six
   bits. The state is then the slot's contents, or, when the ring was written at E(t+1) at that same slot,
   the data of that write (a bypass register, because the macro returned the old contents). Otherwise the
   current state is kept.
2. With ``redirect_taken``, the state is saved into slot ``redirect_ckpt[4:0]`` (valid set), the group of
   ``redirect_pc`` and ``redirect_target`` is applied, and ``ptr`` becomes ``redirect_ckpt + 1``. Without it,
   ``ptr`` becomes ``redirect_ckpt``.

History updates presented in cycles t and t+1 are dropped and counted (``HIST_DROPS``). A redirect
presented in t+1 restores in t+3 from the state that the redirect of t left, so the later redirect
decides the final state.

The fetch presented in cycle t+1 has its P1 in the restore cycle. It is suppressed (``pred_hit`` low) and
its checkpoint identifier is the pointer that the restore produces. Every other fetch carries ``ptr`` as
it stood in its P1 cycle, which names the slot that the next history update will save the fetch's
history into.

Region table
------------

The region table holds 32 entries of a 32-bit upper address and a valid bit, in flops, and a 5-bit
round-robin pointer. Reset and the init command clear the valid bits, the upper addresses and the
pointer. P4 reads it, and U1 searches and replaces in the same cycle, so a prediction in P4 sees the
table as it stood at the start of the cycle.

In U1, when the update writes a target, the resolved target's ``target[47:16]`` is searched among the
valid entries. A match gives the lowest matching entry. A miss writes the entry at the pointer (valid
set) and advances the pointer, and the entry written gives the region. Stale pointers in old table
entries are accepted.

Update rules
------------

A resolve is applied in U1 when it is valid, the init sweep is not active and updates are enabled
(``CTRL.update_enable``). Otherwise it is dropped and counted (``RESOLVE_DROPS``). For an applied resolve,
``P``, ``A``, the provider confidence ``c``, the alternate-differs flag, the useful bits, indices and tags
come from ``resolve_meta``. The prediction was correct when ``resolve_mispredict`` is low. The back end
sets ``resolve_mispredict`` when the block did not deliver the resolved target, that is when ``pred_hit``
was low or ``pred_target`` differed from ``resolve_target``. The new target is
``{R, resolve_target[15:0]}`` with region ``R`` from the region table.

Provider, tagged (1 <= P <= N), written at ``index_P`` in table P:

* correct: ``ctr`` = min(c + 1, 3). When the alternate-differs flag is set, ``u`` is set too.
* wrong with c > 0: ``ctr`` = c - 1.
* wrong with c = 0: the target is replaced and ``ctr`` is written as 0.

Provider, base (P = 0), written at the base index:

* correct: ``ctr`` = min(c + 1, 3).
* wrong with c > 0: ``ctr`` = c - 1.
* wrong with c = 0: the target is replaced and ``ctr`` is written as 1.

Only the fields named are written (masked write). A provider value above N writes nothing.

Allocation, only when wrong: the allocated table is the smallest ``j`` with P < j <= N and ``u_j = 0``. It
receives a whole entry ``{tag_j, ctr 0, u 0, R, resolve_target[15:0]}`` at ``index_j``, and the allocation
counts as a success. When no such table exists and P < N, the allocation fails. When P >= N there is
nothing to allocate.

Two updates to one entry are applied in order, each computed from its own metadata, so the later one
wins.

Allocation monitor
^^^^^^^^^^^^^^^^^^

An 8-bit monitor counts failures against successes. A success decrements it, stopping at 0. A failure
increments it, stopping at 255. When a failure leaves it at or above the aging threshold (``AGE_THRESH``,
not 0), the monitor clears and, when ``CTRL.aging_enable`` is set and no sweep is active, an aging sweep
starts. The counter clear command leaves the monitor alone.

Sweeps
------

Init sweep
^^^^^^^^^^

Reset and the init command start the init sweep, which writes zeros with a full mask to every row of all
16 table macros, one row of every macro a cycle. With reset released so that cycle c0 is the first cycle
out of reset (or with the init command carried out in cycle c0 - 1), rows 0 to 127 are loaded into the
write port registers in cycles c0 to c0 + 127 and stored at E(c0+1) to E(c0+128). The init command also
clears the region table and the allocation monitor and ends any aging sweep. It wins over a region
replacement, a monitor change and a monitor trigger of the same cycle, so no aging sweep starts. An init
command during an init sweep starts it again at row 0.

While the sweep loads rows, resolves are dropped, and an update already in U2 loses its writes. A fetch presented in cycle f is forced when its rows are read from cycle c0 to the last store, that is
when c0 <= f + 2 <= c0 + 128, and a fetch presented during reset gives no prediction. A forced prediction has ``pred_hit`` low, target 0, provider 0, alternate 0,
confidence 0, alternate-differs 0 and every useful bit 1. Its indices, tags and checkpoint identifier are
normal. ``pred_ready`` travels with the prediction: it is high in cycle k when a fetch presented in cycle
k - 5 would not be forced.

History updates and redirects work normally during the sweep. The checkpoint ring is not swept. Its
valid bits, cleared by reset, keep a restore from reading a slot written before the reset.

Aging sweep
^^^^^^^^^^^

The aging sweep clears every useful bit of the tagged tables, row by row, with masked writes of bits 21
and 53 to both macros of a table. It starts on a monitor trigger in U1 or on the aging command, and its
first write is loaded in the following cycle.

In each U2 cycle it tries to write the current row of every tagged table still pending for that row. A
table that the update in U2 also writes is blocked, and the update wins. When the row has been blocked
in three consecutive cycles, the sweep takes every pending table's port in the next cycle, and the
update's writes to those tables are dropped and counted once (``SWEEP_DROPS``). When every table has
taken the row, the sweep moves to the next row. After row 127 it ends and counts ``AGING_SWEEPS``. The
base table is never aged. The aging command and a monitor trigger are ignored while either sweep is
active. The aging command is not gated by ``CTRL.aging_enable``, and an init command written together
with it wins.

The init sweep is active in cycles c0 to c0 + 127, in which it loads rows. The aging sweep is active from
the cycle after its command or trigger up to the cycle in which it takes row 127. ``STATUS``, the dropping
of resolves and the ignoring of aging commands and triggers use these cycles.

Register port
-------------

The registers live in the core domain. The port in the ``cfg_clk`` domain holds each request and passes
it to the core by a four-phase handshake. Its request level and the core's acknowledge cross through
two-flop synchronizers, and the held address, write flag and data (into the core) and the read data (out
of the core) cross as data qualified by the synchronized handshake. A core-in-reset flag, set by the
core reset and held until the port's synchronized copy of it has returned to the core, tells the port
when the core has been reset. The port holds each acknowledge for three ``cfg_clk`` edges after it
captures the read data and discards it if the flag arrives meanwhile, so cleared data is never
acknowledged. The exact cycle behaviour is in the interface description.

Register map
^^^^^^^^^^^^

Addresses are word addresses. An unlisted address reads 0 and ignores writes, and so do the unlisted bits of a register. A read has no side effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x495450N1
     - identifier, with N in bits 7:4 (0x49545071 at N = 7)
   * - 0x01
     - ``CTRL``
     - RW
     - 0x7
     - bit 0 ``predict_enable``, bit 1 ``update_enable``, bit 2 ``aging_enable``
   * - 0x02
     - ``STATUS``
     - RO
     - 0x1
     - bit 0 init sweep active, bit 1 aging sweep active
   * - 0x03
     - ``AGE_THRESH``
     - RW
     - 0x20
     - bits 7:0, aging threshold of the allocation monitor (0 disables it)
   * - 0x04
     - ``CMD``
     - WO
     - 0
     - bit 0 init, bit 1 aging, bit 2 clear counters (reads 0)
   * - 0x05
     - ``MONITOR``
     - RO
     - 0
     - bits 7:0, allocation monitor
   * - 0x08
     - ``PREDICTIONS``
     - RO
     - 0
     - valid fetches, counted in P4
   * - 0x09
     - ``HITS``
     - RO
     - 0
     - predictions with ``pred_hit`` high, counted in P4
   * - 0x0A
     - ``UPDATES``
     - RO
     - 0
     - applied resolves, counted in U1
   * - 0x0B
     - ``MISPREDICTS``
     - RO
     - 0
     - applied resolves with ``resolve_mispredict``, counted in U1
   * - 0x0C
     - ``ALLOCATIONS``
     - RO
     - 0
     - successful allocations, counted in U1
   * - 0x0D
     - ``ALLOC_FAILURES``
     - RO
     - 0
     - failed allocations, counted in U1
   * - 0x0E
     - ``HIST_DROPS``
     - RO
     - 0
     - history updates dropped by redirects, counted in the cycle after presentation
   * - 0x0F
     - ``SWEEP_DROPS``
     - RO
     - 0
     - updates that lost writes to a forcing aging sweep, counted in U2
   * - 0x10
     - ``AGING_SWEEPS``
     - RO
     - 0
     - completed aging sweeps, counted in U2
   * - 0x11
     - ``RESOLVE_DROPS``
     - RO
     - 0
     - dropped resolves, counted in U1

Counters are 32 bits and wrap. A register access carried out in core cycle c reads the values of cycle c.
A write takes effect at E(c), so ``CTRL`` and ``AGE_THRESH`` act from cycle c+1, the init command gives
c0 = c + 1, and the aging command loads its first row in cycle c+1. The counter clear wins over every
increment at E(c).

Floorplan and clocking
----------------------

Sizes
^^^^^

The core is a 1.5:1 rectangle. Utilization is measured on the routed design as the area of all standard
cells (taps, buffers and clock cells included, fill and decap left out) plus the macros, over the core
area, and must be 52% within one point. The 16 table macros cover 16 x 280.9 = 4,494 um2 and the five ring
macros 5 x 102.1 = 511 um2 (8.36 x 33.6 um and 6.08 x 16.8 um each), 5,005 um2 in all. The synthesized cells
cover 3,688 um2, and the scan flops bring that to 4,016 um2. Cell area grows 8 to 24% from the scan netlist to
routing, so the core allows for the top of that range, 4,016 x 1.24 = 4,979 um2 of cells:

``core = (4,979 + 5,005) / 0.52 = 19,200 um2``, so 169.7 x 113.1 um at 1.5:1

The flow derives the core from the scan netlist on the row and track grid. It allows for 16% growth rather
than 24%, which is what the cells grew to global route once hold repair used delay cells (3,919.8 to
4,536.8 um2 in the trials of runs/trials-6.rst). That gives 166.10 x 110.70 um, and a die of 168.26 x
112.86 um (18,990 um2) with the 1.08 um margin, inside the 19,850 um2 of the outline.

The timing margins are the specification's: 35 ps of setup and 8 ps of hold uncertainty, 5% derates early and late
on cells and nets, and 10% on the macros' delays and on their setup and hold checks, since their only view
is typical. The SRAM read (218 ps, 240 ps with its derate), slot select, tag compare and priority share the
P3 cycle of 1,176 ps.

Floorplan
^^^^^^^^^

The table field holds the 16 table macros in two rows of four tables. Each table is two macros facing a
vertical channel that holds that table's read, compare and write port logic. The two rows leave a
horizontal centre band, which holds ``itp_select`` and ``itp_region``, so every channel opens onto one
priority point. The north band above the field holds the fetch and history input flops, ``itp_history``,
``itp_hash`` and the prediction output flops. The south band holds the resolve and redirect input flops
and ``itp_update``. The five ring macros stand along the west edge with their pins facing east, and the
register port and the synchronizers sit in the south-west, next to the west pins and the clock corner.
Macros keep the kit's orientations only (R0 and MY), and every macro pin edge faces about 5 um of clear
channel, because the macro inputs need about 50 ps of hold and some delay cells must fit there.

Clock tree
^^^^^^^^^^

The clock enters at the south-west corner. A trunk on M6 and M7 runs from the pin to the centre of the
sink mass, and an H-tree on M6 and M7 feeds the local clusters. Only the nets from the last buffer level
to the sinks use lower layers. The insertion budget at SS is 40 ps for the pin driver and first buffer,
110 ps for the trunk, 80 ps for the H-tree and 100 ps for the clock gate and leaves, with 20 ps in
reserve, 350 ps in all. Skew over the flops' clock pins must stay at or below 80 ps. Port registers must
sit within 40 ps of the mean flop arrival at SS and FF. The macro clocks are taken one level higher in
the tree, so that they arrive up to 40 ps early, which speeds the P3 read. That advance is measured
separately from skew. Trunk and H-tree buffers use SLVT, and SLVT cells stay at or below 25% of all cells.

The tree as built differs from that plan. Each clock gate is the last level of its branch. Before the tree
builder runs, the flops behind each gate (a gate is an ``ICGx*`` cell of the ``itp_clock_gate`` wrapper) are
split into leaf clusters of at most 16 flops and 30 um of width plus height, each cut at the median along
the longer side, and every cluster gets a copy of the gate at its centre, with the gate's clock, enable and
test enable, that drives its flops directly: the 223 gates of the netlist become 572 (trial gc_c). The
tree builder then builds only the trees of the two clock ports, from SLVT buffers (x4 to x12), with the
gates and the ungated flops as its sinks and the macro clock pins taken off. It puts the gates on a tree of
their own, as it does macros, clusters them four to a leaf buffer, and balances that tree against the
ungated register tree with delay buffers. The flow then adds a BUFx16f root buffer at the ``clk`` pin and
sizes the gates for 40 ps of output slew at SS, one size a round for every gate over the limit, with the
parasitics estimated again between rounds, since a swapped cell drops the estimate of its nets.

Before this, the builder built a tree of its own behind each gate. Its first buffer stood beside the gate and
its next buffers beside that one, so that the nets between them lay above the last buffer level and were a
few microns long, and the detailed router ran them straight on M2 to M5: 60.8 um of base-10's 91.6 um of
clock wire off M6 and M7. The gates of the history buffer, with eight flops each, had three buffers behind
them. Those nets are gone, and so are the trim buffers that the flow put in front of early leaf nets, since
each stood beside its driver. On the nets that remain above the last level (a net whose loads are all
buffers or clock gates), the buffers of any net whose pins span less than 15 um move apart. A chain is the
run of buffers that each feed only the next, from the cell that feeds the first (the anchor) to the loads of
the last. A chain of one buffer stands 20 um from its loads toward the anchor, or 20 um from the anchor when
that is the ``clk`` port or a clock gate, so that the root buffer stands 20 um from the pin. Where the
anchor lies too close for that, the buffer stands 20 um out sideways from the anchor, toward the core's
middle, so that both its nets are at least 20 um long. A chain of several buffers, such as the builder's
delay buffers, keeps the path on which the builder laid it and is spread evenly along it, since in trial
gc_d such a chain set out sideways went past the core's edge and took the latest flop from 304 to 455 ps.
Clock gates and macro buffers stay in place, and no buffer leaves the core. This runs before the macros are
fed, and again after their delay buffers are placed and on the trial global route. On the placement of
base-10 it left 7 of 180 nets above the last level with pins less than 15 um apart, where the previous
tree had 475 of 584 (trial gc_d).

The delay buffers of the builder are bypassed, one at a time, where the latest flop lies behind them, as
long as every flop below stays at or after the earliest flop of the tree, until the latest flop is at
335 ps on placement estimates. A bypass that would leave its loads above 50 ps of slew is undone, and the
delay buffer is fed from one level higher instead.

The builder also gathers scattered flops of the ungated tree into leaf nets up to 90 um across, and a leaf
driver at one end of such a net gave up to 88 ps of flop clock slew at SS, where sign-off allows 60 ps at TT
(about 62 ps at SS). Every leaf net with a flop above 50 ps at SS therefore gives its slow flops a copy of its
driver at their centre, fed from the same net so that the level count stays: a copy of the buffer, or of the
gate with its enables. A gate whose flops are all slow already stands at their centre, so its far half gets
the copy. This runs before the bypass, after the macro feeds, and on the trial global route, which is then
run again, because the route estimate read the slowest leaves up to 10 ps slower than the placement estimate.

The trial global route reads the tree 13 to 18 ps later than it routes, and it is the last point before
routing where the leaf wires are timed on their layers. There the drivers of the latest leaf nets go up one
size together, toward 356 ps, and the step is undone if the latest flop moves out or the skew passes 75 ps,
because a larger buffer loads the net above it. Each of those drivers and each buffer or gate above the
latest flop is then tried alone. In run base-9 this took the trial route from 364.6 to 358.6 ps and its skew
from 79 to 73 ps, and the tree routed at 348 ps. Each trial size is timed on a fresh estimate of the trial
route, because the swap drops its nets' parasitics: without that, trials that were each undone read the
latest flop of trial gc_c down from 331 to 235 ps.

The port registers are the 411 flops that capture the core's inputs and the 192 that drive ``pred_*``. After
the upsizing on the trial route, each buffer or gate above a port flop more than 15 ps after the mean goes up
one size alone, the leaf driver first, and the step stays only if the latest port flop comes in, no port flop
goes more than 37 ps early, and neither the latest flop nor the skew passes 356 ps and 75 ps or its value
before. Each ECO round repeats the step on the extracted parasitics with a window of 37 ps; parasitics read
from SPEF stay through a swap. In base-9 and base-10 the latest port flops were valid flags of the ungated
register tree and routed 25 to 34 ps later against the mean than the trial route had them. In trial gc_a,
with the gates as the last level, the latest port flop lay +46.5 ps after the mean on the trial route, behind
a leaf copy of the ungated tree, and its upsize took it to +11.4 ps.

Each macro gets a BUFx12f in front of its pin edge, because its two clock pins load 50 fF. The buffer is fed
from the tap of the ungated tree that lands the macro closest to 25 ps ahead of the mean flop arrival at SS,
and to the same share of the mean at FF (about 15 ps). An advance within 8 ps of either end of the 0 to 40 ps
window counts as a miss (5 ps at FF), because routing moved single macros by up to 20 ps against their
placement estimate. The first passes try the eight nearest taps and the two nearest of each level of the
tree (a tap's level is its count of buffers from the ``clk`` pin). On fresh parasitics, every macro outside
the window then tries the three of those taps whose arrival, plus its buffer's delay on its present tap,
lands it best (each trial costs a full estimate, and eight trials a macro took 20 minutes in trial gc_a),
and a macro still outside tries the nearest tap of each level. In these passes a miss at the early end
counts a tenth of one at the late end, because the leaf taps of the gate tree land a macro a few
picoseconds early or late and the taps one level up 30 to 45 ps early, and only the early miss can be
mended. A macro still within the guard of the early end then tries its buffer in LVT and in RVT, and a
BUFx4, a BUFx6f and a BUFx12f in front of its buffer, each where the spread places it, and keeps the one that
lands it nearest the targets, guards counted by how far they are passed, if any does better than none. A
buffer in front costs about 23 ps at SS and 16 ps at FF, where the advance at FF is about half that at SS,
so it left macros 3 ps early at FF (trial mf2); a slower flavour costs more at SS than at FF (an RVT buffer
took a macro from 42 / 23 to 19 / 15 ps early in base-15). The ECO repeats the flavour choice on the routed
parasitics for any macro within 3 ps of either end of its window, since a flavour swap keeps every wire.

Clock nets above the last level are routed on M6 and M7, and signals on M2 to M5, because the router left
parts of the trunk on M4 and M5 where signals shared M6 and M7. The detailed router still runs two loads of
one such net that stand within about 2.7 um of each other straight on M2 to M5, off the M6/M7 guide between
them: 34.5 um of base-14's 68.8 um off M6 and M7. The flow can move such loads apart at the end of the clock
tree stage (``CLOCK_LOAD_GAP``, in um of width plus height): each load, taken in the order of the names,
that lies within the gap of the driver or of a load already placed moves away along the axis on which they
lie farther apart. With a gap of 4 um on base-14's clock tree, 284 pairs within 3 um became 13 after
legalizing, and the route left 32.9 um off M6 and M7 (trial sep1). The flow uses a gap of 4 um, which left
50.4 um off M6 and M7 in base-19, spread over 46 nets.

The planned trunk and H-tree were built once on the same placement for comparison (runs/trials-6.rst). It
was 41 ps shorter than the builder's tree as first built (305 against 346 ps at SS), but after the bypass the
builder's tree is at 334 ps with 52 ps of skew at SS and 36 ps at FF, which the H-tree, 69 and 47 ps, does not
reach, because the builder balances none of the nets below an own tree against each other. The flow keeps
the builder's tree. That comparison predates the gates as the last level.

Hold repair
^^^^^^^^^^^

Hold is repaired at the clock tree stage on placement estimates, again after global routing, and last in the
ECO on the extracted parasitics. The first two repairs use the HB delay cells, which the platform bars for
every other use: HB4xp67 gives 38 ps at FF for 0.102 um2, against 15 ps for 0.073 um2 of BUFx2. The repair
keeps 10 ps in hand at every endpoint. The core port inputs get 10 ps more in the flow's constraints,
because their budgets count from the mean clock arrival, which routing moved by up to 18 ps in runs base-4
and base-5, while register-to-register paths move with their own clocks. The flow's final report gives the
same slack as sign-off once both corners read the extracted parasitics. The ECO times the routed block
with sign-off's own parasitics and agrees with it within 1 ps, so it repairs setup by threshold swaps, which
keep every wire, and adds a cell only where a limit itself is missed, with 1 ps in hand. The incremental global
route takes the wires off every net that an edit touches, a swapped cell's too, so the ECO sets every wire
aside while it edits, puts each back after the global route, and then takes off only the wires of nets whose
pins changed or moved. Clock leaf splits
in the ECO moved the routed tree by up to 24 ps, so the clock tree stage splits slow leaves before routing
instead. The ECO runs twice. The first round works on the routed base variant, and the second times the first
one's routed changes on extracted parasitics, with 3 ps of hold in hand and the latest flop aimed at 348 ps,
because in base-7 the routed nets of resized cells came out 0.7 to 2.7 ps from the ECO's estimate.

On the placement of the trials, this strategy needs 1,690 hold buffers (172.5 um2) where BUFx2 at a 20 ps
margin needed 6,580 (479.7 um2). Most of them sit on scan links (926) and core port paths (571). The closing runs base-9 and base-10 have 1,498 (150.1 um2): 693 on scan links, 546 on
core port paths, 256 elsewhere and 3 at macro inputs. With the clock gates as the last level, base-12 has
1,721 (172.6 um2): 712, 682, 324 and 3, and base-15, with the macros on taps one level up, 1,661 (166.7 um2):
740, 672, 247 and 2. Base-19, with the macros' hold checks derated and the trunk loads spread, has 1,738
(172.5 um2): 749, 700, 286 and 3. The macro inputs need almost none, because the macro clock advance covers
most of their 55 ps hold time (50 ps in the view, with the 10% margin).

Power grid and yield rules
^^^^^^^^^^^^^^^^^^^^^^^^^^

The grid is a mesh on M8 (horizontal) and M9 (vertical) over the followpin rails, and the block's supply
pins are its M9 straps. Signals and clocks use M1 to M7. Static IR drop must stay at or below 2% on each
rail, with 2.0 mW for each 128x64 macro and 0.8 mW for each 32x46 macro.

Between the rails and the mesh, M5 stripes 0.12 um wide at a 2.7 um pitch join the rails, and straps one
track wide on M6 and M7 join the stripes to the mesh. Each strap lies on the middle free track of a
four-track group and takes only that track. Across the core there is one VDD and one VSS strap in every ten
groups (2.56 um). The checkpoint macros at the west edge reach the mesh through few of these straps, so
every track group over them carries an M6 strap, VDD and VSS in turn, running across the macro and its
halo. There the straps take one of the three free M6 tracks in each group.

Three yield rules are applied by the flow's Tcl, never by editing the kit. Every master with five or more
signal pins gets one site of placement padding on each side before every legalization. Clock nets above
the last buffer level are routed on M6 and M7 only. Every fourth track of M6 and M7 carries no shape of
the block, so routing obstructions cover those tracks before global routing, and the grid lands its M6
and M7 via pads only on free tracks.

Scan
^^^^

Full scan uses eight chains of mux-D scan flops (``SDFH``, which has only QN, so the chains invert). The
flow swaps the flops and stitches the chains by location with its own scripts. The ``cfg_clk`` flops have
a chain of their own, and no chain ends on a synchronizer's first stage. Clock gates have their test
enable on ``scan_en``. The reset synchronizer flops have asynchronous clears and are not scanned.

base-1 and vt3: the restore cycle
=================================

The first placements of the full design missed the clock by 437 ps (base-1, RVT with ABC) and 662 ps (vt3, LVT,
RVT and SLVT without ABC). Both runs used the RTL of 23:23, and 139 to 171 of their failing endpoints were fold
registers of ``itp_history``.

::

    history.table_fold[5].short_fold[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1109.48 1546.91 -437.43 (VIOLATED)
    history.table_fold[5].tag_fold[5]$_SDFF_PP0_/D   (SDFHx1_ASAP7_75t_R) 1109.59 1546.80 -437.21 (VIOLATED)
    history.table_fold[6].outgoing[1]$_SDFF_PP0_/D   (SDFHx1_ASAP7_75t_R) 1083.38 1518.97 -435.59 (VIOLATED)

Cause
-----

In the restore cycle the path ran from the redirect register through the 6-bit comparison of the checkpoint
identifier with the pointer, the selection of the restored state (fanout 35), the decode of the restored head into
256 group selects, the 256:1 read of each table's leaving group, and the fold update. In vt3 it began at the ring
macro's read data (240 ps with the macro derate) and crossed from the west column with wire buffers. The same
restored head also decoded the buffer write (history.buffer, -192 to -268 ps).

Fix
---

Commit 4c38395 changed ``itp_history`` in two ways. The slot-valid bit and the identifier comparison are taken in
the ring-read cycle from the pointer and valid bits that the cycle is about to register, so the restore cycle
selects its source from a flop. Each checkpoint also carries the leaving group of every table (28 bits at N = 7),
so the fold update in the restore cycle takes its leaving group from the ring instead of reading the buffer at the
restored head. The only buffer read left is the one that reloads the leaving-group register. The reference model
keeps the leaving groups as state too, so both still agree when a redirect names a stale identifier, and the
checkpoint grows from 176 to 204 bits, which the fifth ring macro holds. The same change removed one of the two
256:1 reads of every table, about 10,000 cells.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Synthesized cells
     - Placed WNS (ps)
     - Failing endpoints in itp_history
   * - base-1
     - 23:23
     - 32,459
     - -437
     - 1,099
   * - vt3
     - 23:23
     - 38,215
     - -662
     - 664
   * - base-3
     - 4c38395
     - 27,774
     - +62.8
     - 0

The select, sweep and register paths that also failed in base-1 (-103, -112 and -52 ps) passed once the flow
mapped LVT first and repaired setup after placement (base-3).

Verification of release 3.0
===========================

Release 3.0 (``26e38a3``) was measured on release 2.1's bench, held unchanged
so that the power workload and every functional check stayed as released. Its
clock gates left survivors that this bench could not catch. The runs below
give each a check or a proof on release 3.0's design as it is: the RTL, the
constraints and the layout scripts are those of ``26e38a3``, and the lock
holds ``rtl/`` at that commit.

Cause
-----

The sign-off's draw at release 3.0 left three survivors:

.. code-block:: text

   tile  29,all,survived  rtl/vrs_group_table.sv:103: 'read_slot[k] == 7'(i)' stuck at 1
         in 'allocated[i] & (read_slot[k] == 7'(i))', in the logic of u_group_table.read_allocated
   top    0,all,survived  ... inverted at pin CLK of u_tile1.u_writeback.u_address_gate.u_icg
   top  103,control,survived  rtl/vrs_block_fetch.sv:101: u_tile2.u_block_fetch.rst_n stuck at 1
         as the condition of 'if (!rst_n) begin', in the logic of u_tile2.u_block_fetch.read_pointer

The slot decode shows only when a color comes back for a free slot while
that one entry is held, and the bench returned such colors only on an idle
table or with eight slots held on tile 6. The inverted gate clock loads the
write address at the falling edge with the value of the next rising one, so
nothing differs at the cycle level. Two hand mutants, the write bank gates and
the write address gate held open, change only outputs that the interface gave
no meaning, and the read pointer's lost reset changes only the read address
while the read strobe is low.

Fix
---

The bench gained a check that every output changes only at a rising edge of
``clk``, a check of a new interface rule that the write outputs hold between
writes, and a phase of ``+test=reset_core`` that returns a color for the one
free slot of each full table. ``make proof-fetch-reset`` proves from any start
state that 16 reset edges clear the read pointer without its reset, and its
weakened run with 15 edges fails. ``make gate-mutants`` repeats the twenty hand
mutants of the gate enables. Each new check has a release fault.

=====================================  =====================  =====================
Figure                                 Release 3.0 (2.1's     ``287a454``
                                       bench)                 (new bench)
=====================================  =====================  =====================
Tile mutants, all / control            29 of 30, 20 of 20     30 of 30, 20 of 20
Top mutants, all / control             29 of 30, 19 of 20     30 of 30, 19 of 20
Hand mutants of the gate enables       18 of 20               20 of 20
Coverage, lines and branches           100%, 100%             100%, 100%
Release faults, tile / top             3 / 12                 6 / 14
=====================================  =====================  =====================

Release run
-----------

``make signoff`` on a clean clone of ``68bc3c6``, the last commit that
changes a file that the build reads, with 8 threads took 42 min 54 s
(``release30c.log``). Both levels end in ``SIGNOFF PASS`` with the new bench
on the synthesized and final netlists, and every figure equals release 3.0's
release run. The final DEFs of both levels have the same sha256 as that run's.
The final GDS files differ from it only in the time stamps of their library
and cell header records (159 records in the tile, 227 at the top), and
KLayout's ``strmcmp`` finds each pair identical (exit 0; it exits 1 on a tile
compared with the top).

::

    PASS  bench        15 of 15 items passed       (tile, through the top's bench)
    PASS  gatesim      24 of 24 items passed       (tile)
    SIGNOFF PASS vrs_tile: 28 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels
    vrs_tile_shift:    power_mw=5.2063, goals 2 of 2
    PASS  gatesim      24 of 24 items passed       (top)
    PASS  faults       8 of 8 items passed
    SIGNOFF PASS huchen_vrs: 30 passed; not applicable: lock, frozen, antenna, rebuilt
    huchen_vrs_shift:  goals 5 of 5
    Scan shift check: all 36 chains passed both unloads
    PASS flat:func:SS:setup: worst setup slack 3.4 ps
    PASS flat:shift:FF:hold: worst hold slack 1.8 ps
    views-check: PASS: 72 figures compared, PASS: every port agrees
    own-scan, own-reset, own-chains, own-cell-mix, own-ir, own-flat, own-gates: passed

=====================================  ======================  ======================
Figure                                 Release 3.0 run         This run
=====================================  ======================  ======================
Tile power, func / shift (mW)          6.573 / 5.206           6.573 / 5.206
Top power, func / shift (mW)           60.06 / 54.04           60.06 / 54.04
Setup, tile / top (ps)                 +57.1 / +47.0           +57.1 / +47.0
Hold, tile / top (ps)                  +6.1 / +13.7            +6.1 / +13.7
Flat setup / hold (ps)                 +3.4 / +1.8             +3.4 / +1.8
Tile final DEF sha256                  ``90a410fe7cc1...``     equal
Top final DEF sha256                   ``e7d8246442b7...``     equal
=====================================  ======================  ======================

``signoff run --release`` in the working checkout, on release 3.0's layouts
(the same final DEFs), passed in the tile with 29 checks and 6 faults caught,
the three new ones among them, and at the top with 31 checks and
14 faults caught. ``.ci/run`` on a clean clone of ``68bc3c6`` with an
empty home passed in 781 s on 6 threads, beside the release run.

Not run or left open
--------------------

- The read pointer's mutant stays a survivor of the top's draw. The proof
  covers the fetch unit alone, and the four registers in front of it are
  read from the RTL.
- The sweep of the slot decode over all 81 entries and both read ports was
  run by hand in the simulator and is not a make target.
- The GDS files are not bit-equal between runs because of their time stamps,
  and no layout script was changed to fix the stamps, since this work changes
  no layout.
- Nothing here touches the thin margins of release 3.0 (flat setup +3.4 ps,
  flat hold +1.8 ps) or the top's shift-power figure, which counts each tile
  at its functional power.

Results
-------

Release 3.0 was measured on release 2.1's bench. Each mutant that it left has
since got a check or a proof on release 3.0's design as it is
(``doc/verification.rst``, section Survivors of release 3.0). The figures
below come from run verify-3.0-function, ``signoff run --only
lock,design,bench,coverage,mutants`` on the bench of commit ``287a454`` and
release 3.0's RTL, and from ``make gate-mutants`` and ``signoff run
--release`` on the same sources. Release 3.0's figure is given in brackets.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Tile
     - Top
   * - Coverage, lines and branches
     - 90% each
     - 100% of 202 and 69 (unchanged)
     - 100% of 400 and 146 (unchanged)
   * - Mutants of the draw caught
     - 26 of 30
     - 30 of 30 (29)
     - 30 of 30 (29)
   * - Mutants in control logic caught
     - 14 of 20
     - 20 of 20 (20)
     - 19 of 20 (19), the read pointer answered by a proof
   * - Hand mutants of the clock gate enables caught
     - every one
     - 20 of 20 at both levels (18)
     -
   * - Release faults caught
     - every one
     - 6 (3)
     - 14 (12)

``make signoff`` on a clean clone of ``68bc3c6``, the last commit that changes
a file that the build reads, gave ``SIGNOFF PASS`` at both levels with the new
bench on both netlists, and every figure and final DEF checksum of release
3.0's release run (run verify-3.0-release). The GDS files differ from that
run's only in their time stamps.

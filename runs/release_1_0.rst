Release 1.0
===========

Release 1.0 is commit ``8d417ea``, the first release, with both levels signed
off. Its release run is run release-1.0 of the run table in Runs, ``make
signoff`` on a clean clone of ``8d417ea``. The run before it on a clean clone
of ``f1e4e37`` (release-1.0-first) passed the tile, but the top's fault check
failed on its clean copy, because the chain check could not write its log
into a missing ``build/own``. The closure of the layouts that were released
is described in Runs, section Closure on the changed tag path.

Results
-------

Every figure below comes from release run 1.0: ``make signoff`` on a clean
checkout of commit ``8d417ea``, which rebuilt both levels from the RTL to GDS
and the hand-off views, ran the sign-off command on each level and on its
shift-power configuration, then the own checks (``make own-checks``). Timing
figures are the sign-off's, with extracted parasitics and 5% derates, over
``func``, ``capture`` and ``shift``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Tile
     - Top
   * - Setup slack, SS, every mode
     - 0 ps or more
     - +50.4 ps
     - +34.5 ps
   * - Hold slack, SS and FF, every mode
     - 0 ps or more
     - +5.9 ps
     - +14.8 ps
   * - Flat timing across both levels (own check)
     - 0 ps or more
     - setup +22.1 ps at SS, hold +6.0 ps at FF
     -
   * - Throughput, peak workload
     - 128 pixels per cycle
     - 128 (``+test=workload``)
     -
   * - Requests per cycle, blocks of 1 to 16 groups
     - one per cycle (0.99 bar)
     - 1.00 on every tile (``+test=mixed``)
     -
   * - Tags to first request
     - 6 cycles at most
     - 4
     -
   * - Color to tile-buffer write
     - 5 cycles at most
     - 3 (4 for the second of a pair)
     -
   * - Static IR drop, functional peak workload
     - 0.6% tile, 1.8% top
     - 0.38%
     - 0.89%, summed 1.27% of 2.4%
   * - Static IR drop, shift with random scan data
     - 0.6% tile, 1.8% top
     - 0.13%
     - 0.69%, summed 0.82% of 2.4%
   * - Power, functional peak workload
     - (figure)
     - 7.37 mW a tile
     - 67.0 mW with the eight tiles
   * - Die area
     - 5,600 um2 tile, 57,300 um2 top
     - 5,593.5 um2 (74.79 um square)
     - 56,995 um2 (328.81 x 173.34 um)
   * - SLVT share of cells
     - 35% at most
     - 1.6%
     - 5.6%
   * - Hold buffers, share of cell area
     - under 8%
     - 2.6%
     - 4.1%
   * - Scan chains
     - 4 per level, 1,200 flops at most
     - 4 of 1,159
     - 4 of 272 to 273
   * - Placed cells
     - about 190,000 in all (estimate)
     - 18,058
     - 18,342 of its own; 162,806 with the tiles
   * - Router violations, DRC, LVS
     - none
     - none
     - none
   * - Sign-off verdict
     - SIGNOFF PASS
     - PASS
     - PASS

The IR drops are at the workload's own power. The limit of 3% at 1.25 times
that power is 2.4% at it, shared as 0.6% in a tile and 1.8% at the top.

On its release run both levels end in ``SIGNOFF PASS`` with the die-area
goals in, the shift-power configurations pass ``power`` and ``ir``, the shift
simulation of all 36 chains on the final netlists passes load, a two-edge
capture and unload with the offset group clocks, and every own check passes.
``signoff run --release`` passed on both levels with the slow fault entries
planted, on layouts whose DEFs match the release run's
(``doc/verification.rst``, section Release 1.0).

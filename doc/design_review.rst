Design review
=============

The plan was read by reviewers who had no part in it and had only the
requirements and the plan. Each finding below came with a case that fails, and
the plan was changed before the RTL was written. The last column names the
testbench run (``+test=...`` of ``tb/huchen_vrs_tb.sv``), assertion or flow
check that covers the finding. Findings R-1 to R-9 come from the first round,
R-10 from the block-credit budget worked while writing the specification, and
R-11 and R-12 from a second reading of the plan. The tag path was changed after
the first layout because of R-14, and R-25 to R-31 come from a review of the
changed specification by a reviewer who had only the requirements and that
specification. R-32 comes from a mutant that survived the release 1.0 draw,
R-33 to R-35 from the review of release 1.1, R-36 to R-38 from that of release
2.0, R-39 to R-41 from that of release 2.1, R-42 to R-44 from the work on
release 3.0's clock gates, R-45 to R-47 from the review of release 3.0, and
R-48 to R-58 from the review of the plan of release 4.0, the 1.1 GHz grade,
before its first RTL change, and R-59 to R-65 from the review of release
4.1's change to the top's clock tree and flow, before its release run. The
last item of that review's report was cut off and is not recorded. R-66 to
R-72 come from the review of release 4.1, which opened release 4.2, and
R-73 to R-77 from the review of release 4.2, which opened release 5.0.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - Two colors for different blocks arrive in one cycle. A return ready
       that falls for such a pair is never raised again, because valid/ready
       makes the shader hold the pair, so the table fills and every tile
       stalls. A ready computed in the same cycle also had 70 ps for a slot
       decode, two table reads and a compare.
     - High
     - ``shd_ret_ready`` comes from a flop and means that a four-color queue
       has room for two more. Both lanes are always taken. The queue drains
       one write per cycle, merging a pair of one block, and spends write
       credits at the drain.
     - ``+test=pairs`` (every write and the R+3 and R+4 latencies);
       ``+test=workload`` (``color_to_write_cycles``)
   * - R-2
     - Fetch decides in cycle d and the tags arrive in d+2. A one-cycle drop of
       ``shd_req_ready`` holds the capture register, so the new or the held
       block is lost and 16 pixels are never written. Reserving room before
       each read caps the tile at 102 pixels per cycle.
     - High
     - A command leaves the tile's FIFO only when its tags enter the compare
       stage. The capture stage now has two entries, each loaded from the
       port through its own clock gate (R-14), and tags that arrive while both
       entries and the compare stage are held are dropped and read again.
     - ``+test=random +seed=1`` and ``+seed=2`` (multi-group blocks, random
       ``shd_req_ready``, every pixel written exactly once)
   * - R-3
     - With 64 entries and a 63-cycle round trip, a slot is allocated in cycle
       a and can be used again in a+66, so 64 slots give 0.97 requests per
       cycle (124 pixels per cycle).
     - High
     - The table has ``GROUP_ENTRIES`` + 3 entries, one for each cycle that
       the tile itself holds a slot. The 4,800-flop scan ceiling also bounds
       the parameter.
     - ``+test=workload`` (round trip of ``GROUP_ENTRIES`` - 1 cycles, one
       request per cycle per tile asserted in the steady window)
   * - R-4
     - Tile 3 stalls with its command registers full. The dealer sees the
       registered ready one and two cycles late, pops two more commands and
       loses them, so 32 pixels keep stale colors. A lossless early ready
       halves the tile's rate.
     - High
     - Credits. The command FIFO sits in the tile behind its input register,
       the tile returns ``blk_credit`` for each command it pops, and the
       dealer sends only while it holds a credit.
     - ``+test=stall`` (all 64 blocks of every descriptor, full rate of the
       other tiles)
   * - R-5
     - 43 slots are outstanding when ``rst_n`` is asserted for 10 cycles. A
       shader that is not reset returns the old slot 0 after the tile has
       given slot 0 to a new block, so two blocks get wrong pixels.
     - High
     - The tile buffer and the shader array's channels to this block are reset
       with the core domain (integration rule). A return whose slot is not
       allocated, or lies beyond the table, is dropped and counted.
     - ``+test=reset_core`` (core reset in mid-traffic with the shader model
       reset, an access in the first cycle after, an unallocated and an
       out-of-range slot)
   * - R-6
     - With ``scan_en`` registered at both ends and the registers scanned, a
       tile captures instead of shifting on about half the pulses. Unscanned,
       the registers lag the pin by two pulses, so the first shift pulse
       overwrites the captured response.
     - High
     - Clock, test and scan signals pass through buffers only. Each scan port,
       and ``scan_en`` at each group, is timed against its own group's shift
       clock.
     - Shift simulation of all 36 chains on the final netlist with the offset
       group clocks; shift-mode timing report for ``scan_en``
   * - R-7
     - The top's mean clock arrival comes from its spine registers, while a
       tile's port registers see the tile pin plus about 150 ps inside. Unless
       the top's tree allows for it, ``tbuf3_wr_data`` leaves the block late
       against its 650 ps budget.
     - Medium
     - A tile latency budget of about 150 ps at SS, and a top tree that
       balances the tile clock pins with the latency from the tile's Liberty
       view.
     - Flat timing across both levels in every mode at SS and FF, with the
       port-register arrivals against the mean
   * - R-8
     - About 320 descriptor, AXI4-Lite, scan and control pins on 12 um of spine
       edge need one pin every 37.5 nm, and M4 and M6 give only 437 tracks
       there.
     - Medium
     - These pins are spread over the west edge from the south half of tile 0
       to the north half of tile 4, with their registers in the west strip and
       the spine's west end.
     - Top floorplan check (pin sides and pitch per layer) and the top's
       global-route overflow
   * - R-9
     - A two-group block returns both colors in one cycle and they merge into
       one write. A color pulse adds one for two colors, so the color count
       falls short of the request count.
     - Low
     - Tiles report registered event counts for each cycle (0 to 2 for
       colors).
     - ``+test=pairs`` (``COLOR_COUNT`` equals ``REQUEST_COUNT``);
       ``+test=registers`` (all counters exact)
   * - R-10
     - At one block per cycle a block credit leaves the dealer at edge 0,
       reaches the tile's input register at 1 and its FIFO at 2, is read at 3,
       has its tags at the port in 4 and captured at 5, and is popped into the
       compare stage at 6. The credit pulse is registered at 6 and at the top
       at 7, and the dealer can send again at 8. Four credits give half rate
       (64 pixels per cycle).
     - High
     - Eight credits per tile and an eight-entry command FIFO.
     - ``+test=workload`` (``pixels_per_cycle`` of 128)
   * - R-11
     - Descriptors D1 and D2 both name screen-tile slot 3 and are accepted back
       to back. At 4x4 rate, block 0 gives group A from D1 and group B from D2,
       both with address {3, 0} and mask 0xFFFF. If both colors reach the head
       of the return queue together they are merged with overlapping masks,
       and if B returns first, A's older color overwrites it.
     - Medium
     - Integration rule: the next descriptor for a screen-tile slot waits
       until the tile buffer has received every write of the previous one.
     - Integration rule; the bench's stimulus keeps it, and its scoreboard
       checks that every pixel is written exactly once with its group's color
   * - R-12
     - The shift phase counter runs on ungated ``clk`` and nothing restarts it
       on entry to shift. A 1,200-bit load returns it to phase 0, and two
       capture edges leave it at phase 2. The next shift runs groups 2, 3, 0
       and 1 while the SDC and the tester expect 0 to 3, so group 0's edge
       comes 2.5 ns late and its chain takes the next bit.
     - High
     - Every ``clk`` edge with ``scan_en`` low parks the counter at group 0,
       so every shift that follows such an edge starts with group 0.
       ``scan_en`` changes only with ``clk`` stopped after a pulse of group 3.
     - Assertion in ``vrs_clock_ctrl``; shift simulation on the final netlist
       with load, a two-edge capture and unload

Second review
-------------

A second independent reading of the specification and the interface
document, with cycle models of the pipeline and the slot table, found R-13 to
R-23. R-24 was found by the shift simulation of the placed top. The
numbering continues from the table above.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-13
     - A tile-buffer output must reach the die pin 320 ps after the edge.
       Counted from the ideal clock, the top's tree, the tile's 150 ps, a
       flop and the top's buffer leave no room for the tile's own wires.
     - High
     - Every port budget counts from the mean clock arrival at the block's
       registers, as the sign-off does, and the tile buffer's clock is
       balanced to the same mean by integration.
     - Sign-off ``sdc`` and ``clocks`` checks (port delays from
       ``at_mean_arrival``)
   * - R-14
     - A stream of two-group blocks reaches 0.8 requests per cycle, because
       each hold of stage P drops tags that arrive and costs a re-read. At
       2x2 and 1x1 rates every block has four or more groups, so the request
       port idles in a large share of cycles at the most used rates.
     - High
     - The first fix read the requirement as single-group blocks only, which
       eased it. The capture stage now has two tag entries, each loaded
       straight from the port through its own clock gate, and tags are
       dropped only while both entries and stage P are held. Both entries
       then cover the re-read, so a tile sends one request per cycle behind
       blocks of any group count. ``GROUP_ENTRIES`` went from 80 to 78 to
       keep the tile inside its die-area goal.
     - ``+test=mixed`` (requests per cycle of each tile, at least 0.99, with
       blocks of 1 to 16 groups at every rate; 0.94 on the frozen RTL);
       the reference model's issue-rate check; ``+test=workload``
   * - R-15
     - The core reset reaches the top's logic three edges and the tiles five
       edges after ``rst_n`` falls, so ports still accept transfers then.
       ``BVALID`` likewise stays high for up to three AXI edges after
       ``axi_rst_n`` falls.
     - Medium
     - The interface gives the edge at which each reset takes effect, and that
       transfers before it are lost with the domain's state.
     - ``+test=reset_core``, ``+test=reset_axi``, ``+test=reset_both``
   * - R-16
     - Two colors for one slot in one cycle both map to one block and would
       be merged into one write with both colors on every bank.
     - Medium
     - The head pair is merged only when the slots differ. Of two colors for
       one slot, the younger is dropped.
     - ``+test=reset_core`` (repeated and unallocated slots dropped and
       counted)
   * - R-17
     - Group-table valid bits behind the entry clock gates never see a
       synchronous reset, so an entry that was never written reads as
       unknown.
     - Medium
     - The allocated bits sit in the ungated free bitmap, which is reset.
     - Four-state reset check; ``+test=reset_core``
   * - R-18
     - An at-speed capture with ``axi_clk_en`` high on two edges in a row
       clocks the AXI4-Lite registers at 1 ns, while they are timed at 2 ns.
     - Medium
     - Test rule in the interface: capture patterns drive ``axi_clk_en`` as
       in normal use.
     - Capture-mode timing at 2 ns on ``axi_clk``
   * - R-19
     - A mid-traffic AXI reset changes ``COMBINE`` under descriptors in
       flight, so the required reset test has no expected result.
     - Medium
     - Each descriptor takes the operation that ``COMBINE`` holds in the cycle
       after its acceptance.
     - ``+test=reset_axi``
   * - R-20
     - The rule that a screen-tile slot waits for every write of its previous
       descriptor cannot be followed, since the number of writes depends on
       merges.
     - Medium
     - The rule counts pixels: the tile buffer counts the write enables of the
       slot's addresses up to 1,024.
     - Integration rule; the bench's stimulus keeps it
   * - R-21
     - Tile 1's shader nets run up to 135 um to the die edge. A 50 ps share at
       the top leaves 50 to 77 ps of buffer and wire out of budget.
     - Medium
     - The shader budget is split 100 ps at the top and 420 ps in the tile
       (550 ps outside the tile).
     - Sign-off slack at both levels; flat timing
   * - R-22
     - A late duplicate color, accepted after its slot was freed and allocated
       again, is written to the new group, though the interface said it is
       dropped.
     - Low
     - The interface states that such a color is written when the slot was
       allocated again by the end of the cycle in which the color was
       accepted, and dropped otherwise, which is why the shader must be reset
       with the core.
     - Integration rule
   * - R-23
     - In ``test_mode`` the tiles reset at the third edge, not the next, since
       the reset registers stay in the path.
     - Low
     - The interface says so.
     - Shift simulation (capture in reset)
   * - R-24
     - With the late groups' tile reset registers on a top chain timed on
       group 0, chain 32 would take its input one shift early.
     - Medium
     - Chain 32 starts with those registers, latest group first, and its input
       is timed against group 3's clock.
     - Shift simulation of all 36 chains
   * - R-25
     - The tags of a read squashed by a drop arrive while both entries are
       still held. Counted as tags at the port, they cause a second drop and
       a re-read of the wrong block, and every later block is compared under
       the previous block's command.
     - Medium
     - The specification states that a squashed read's tags are ignored: no
       write, no drop and no re-read.
     - ``+test=mixed`` and ``+test=random`` (every pixel written exactly once
       with its own color, drops in most multi-group holds)
   * - R-26
     - The rule that no new read is sent while both entries and stage P are
       held also stops the re-read after a drop. The dropped block then
       lands late and stage P waits, giving 0.89 requests per cycle for a
       2, 1, 1 pattern.
     - Medium
     - The read after a drop always goes out, whatever the hold, in both the
       specification and the interface.
     - ``+test=mixed`` (requests per cycle at least 0.99)
   * - R-27
     - With read-ahead, a block's tags can wait in an entry behind a block in
       stage P, so the time from its tags to its first request reaches seven
       cycles although nothing holds it.
     - Medium
     - The latency limit is defined with the compare, elect and issue stages
       empty as the tags arrive, which is the requirement's case without
       contention. Behind another block, the first request follows that
       block's last request in the next cycle.
     - ``+test=workload`` (``tag_to_request_cycles`` of 4 on an idle tile);
       ``+test=mixed`` (back-to-back requests)
   * - R-28
     - The rule that every flop has a synchronous reset conflicts with the
       entries' gated clocks and nothing in front of their flops.
     - Medium
     - The entries' data flops have no reset, as the tile's other data
       registers. The entry count, pointers and read flags are reset, so
       tags in flight when a reset starts are ignored.
     - ``+test=reset_core`` (resets in mid-traffic, first access after reset)
   * - R-29
     - The specification planned 64 entries and the interface named 80, and
       at 80 the tile's flops come near the 4,800 that four chains hold.
     - Medium
     - One value, 78, stands in the interface and in the group-table record,
       with 4,636 flops in four chains of 1,159.
     - CI floorplan and scan check (chain lengths)
   * - R-30
     - A hold of one cycle also drops tags once both entries are full, which
       the specification's first wording did not allow for.
     - Low
     - The specification's wording covers holds that start with one or two
       entries held.
     - Wording only
   * - R-31
     - The planned tile side of about 70 um does not follow from the cells:
       the flops alone take about 1,500 um2 of the 2,646 um2 that a 70 um tile
       holds at 54%.
     - Low
     - The side is derived from the synthesized area with scan flops at 54%,
       a 73.44 um die at 78 entries.
     - Floorplan log and the group-table record
   * - R-32
     - The return queue can write a first arrival into its fourth entry
       (``3'(k) == remaining`` at k = 3). ``shd_ret_ready`` is raised only
       while two more colors fit, so no color arrives while three stay, and a
       stuck bit in that comparison survived the top's mutant draw. The logic
       has no function.
     - Low
     - The write is removed at release 2.0's base-layer revision of the tile,
       with no other RTL change.
     - ``make proof-writeback`` (k-induction on ``vrs_writeback``: the case
       never arises); ``make proof-writeback-weakened`` (the proof fails with
       the ready rule weakened); the top's mutant draw, 30 of 30
   * - R-33
     - A functional ECO on release 1.0 needed 107 new cells in the base
       layers, because the block holds no spare cells.
     - Medium
     - Spare kits at both levels, about 2% of each level's cells, in clusters
       beside the logic most likely to change (Specification, Spare cells).
     - Floorplan checks ``spares:*``; fault ``tile_spare_moved``; the views'
       spare lists
   * - R-34
     - In release 1.1 the ECO's nets beside the top's clock trunk raised
       ``clknet_0_clk`` from 16.7 to 18.9 fF, the clock arrived about 8 ps
       later, and flat hold at FF fell from +6.0 to +2.3 ps at
       ``desc_data[20]``.
     - Medium
     - Every clock net above the leaf level is routed at twice the spacing
       at both levels, set by query in the clock stage (Specification, Clock
       trees).
     - Trunk capacitance at global route in the route logs; flat timing
   * - R-35
     - The results table of release 1.1 gives no placed-cell count.
     - Low
     - The release 2.0 table gives the placed cells of each level with and
       without spares.
     - Release 2.0 record, section Results
   * - R-36
     - The spare plan of release 2.0 was sized for an edit like release 1.1's
       but had not carried one, so a kind, a count or a distance could be
       missing.
     - Medium
     - Release 2.1's refusal of OP 6 and 7 is made from 9 gates of one kit of
       the top's ``west_end`` cluster, about 19 um from the changed logic, with
       no cell added. The plan stands (Specification, Spare cells).
     - ECO configuration: frozen goals of 0 cells added, removed, moved or
       resized, 19 nets rerouted; equivalence with the patched RTL
   * - R-37
     - The thinnest margins of release 2.0 are flat setup +11.0 ps at
       ``scan_out[26]`` and flat hold +4.5 ps, and an ECO's new wires could
       cost them.
     - Medium
     - The edit's nets are kept to M2 to M4 beside the register logic at the
       spine's west end, and every other net keeps its wire.
     - Flat timing on the ECO layout (``make eco-own-checks``), given beside
       release 2.0's in ``runs/release_2_1.rst``
   * - R-38
     - The specification gives only the first size estimate, which the first
       synthesis corrected.
     - Low
     - The Levels table gives release 2.0's placed cells beside the estimate.
     - Specification, Levels
   * - R-39
     - The refusal of OP 6 and 7 lives in metal alone in release 2.1, and its
       RTL is a patch beside the sources, so the next base-layer revision
       could lose it.
     - Medium
     - Release 3.0 folds the four patches into the sources, and the bench is
       release 2.1's.
     - The lock (the bench equals release 2.1's); ``+test=registers``; fault
       ``refusal_removed``
   * - R-40
     - Flat setup fell from +11.0 to +6.9 ps in release 2.1 with no data path
       slower, because a 0.1 ps move of the mean clock arrival made another
       register the reference that the port budgets count from.
     - Low
     - The flat timing check names the reference register of each port
       budget, and the release record gives it beside each flat figure.
     - ``make own-flat``; ``runs/release_3_0.rst``
   * - R-41
     - No run had broken the power down, so every figure was a total.
     - Medium
     - ``scripts/power_table.py`` breaks a sign-off power run down by
       component, cell class and unit, and lists the flops clocked in every
       cycle.
     - ``runs/release_3_0.rst``, before and after the fix
   * - R-42
     - With one clock gate for each tag capture entry (256 flops), the
       capture flops were clocked about 10 ps after the latency that the
       tile's view gives the top, and the top's hold repair took 3,249
       buffers (10.2% of its cell area) on the tag inputs. With one gate for
       each of stages P and G, the top missed setup by 18 ps.
     - High
     - One gate for each pixel in the tag capture entries and in stages P
       and G (Specification, section Power).
     - The top's hold-buffer share (``make own-cell-mix``) and flat hold;
       runs power-3.0-2 to power-3.0-5
   * - R-43
     - A gate's clock arrives ahead of its flops', so its enable has less of
       the cycle than a flop's data, and an enable from late logic (the write
       banks' merge compare) could miss the gate's setup.
     - Medium
     - Each enable comes from registered state through a few gates; the
       enables are timed at SS and FF on the final layouts.
     - ``make own-gates``, fault ``gate_enable_slowed``; the sign-off's slack
   * - R-44
     - A functional gate that stays closed in shift mode would stop its flops
       from shifting, and the chain would lose data.
     - High
     - Every new gate takes ``scan_en`` on its test enable, and its flops stay
       on the four chains of their level.
     - Floorplan check ``scan:enable`` (``scan_en`` reaches every flop and
       gate); the 36-chain shift simulation
   * - R-45
     - Three mutants of release 3.0's draw survive (a group-table slot
       decode, tile 1's write address gate on the inverted clock, tile 2's
       read pointer without its reset), and no run catches the write bank
       gates or the write address gate held open, because the bench was held
       at release 2.1's for the power work.
     - Medium
     - A run that returns a color for the one free slot of each full table,
       a check that every output changes only at a rising edge of ``clk``,
       the write-hold rule below, and a proof for the read pointer. The RTL
       is unchanged.
     - ``+test=reset_core``; every run; ``make gate-mutants``; ``make
       proof-fetch-reset`` and its weakened run; faults
       ``table_read_decode_stuck``, ``write_address_clock_inverted``,
       ``write_banks_ungated``, ``write_address_ungated``,
       ``fetch_reset_one_edge_short``
   * - R-46
     - The interface gave no meaning to a write bank's data while its enable
       is low, or to the address between writes, although release 3.0's
       power figures rest on those flops holding.
     - Medium
     - The Interface document, section Tile-buffer writes, states that the
       write outputs hold between writes while the core is out of reset and
       ``scan_en`` is low, and that a tile buffer must not store a bank that
       is not enabled.
     - The bench's hold check in every run
   * - R-47
     - The thinnest margins of release 3.0 are flat setup +3.4 ps at SS
       (``shd1_req_data[2]``) and flat hold +1.8 ps at FF in shift, and the
       top's shift-power figure counts each tile at its functional power.
     - Low
     - None in this work, which changes no layout. The flat figures are met,
       and the shift-power figure is an upper bound, as the README says.
     - ``make own-flat``; the shift-power configuration of each level
   * - R-48
     - At 600 ps outside on the shader ports the tile keeps 279 ps, and
       release 3.0's worst shader input used 307 ps, so the budget can't be
       met with the layout as it stood.
     - Medium
     - The tile is rebuilt at the grade, and repair takes the shader paths
       to the new budget. The crossing of tiles 1, 2, 5 and 6 is shortened
       at the top (R-54), which the 600 ps pay for.
     - The tile's sign-off timing at 600 ps (Release 4.0 record)
   * - R-49
     - The tag inputs fail at both levels and in flat timing: the top's
       hold cell, the tile's hold cells and the tile-buffer budget share one
       229 ps window, with OCV on both clock paths, and the plan had no fix
       for them.
     - High
     - Hold on the tags is fixed once, inside the tile, against a minimum
       of 0 ps outside. The top's registers are balanced with the tiles'
       registers (no lag), so the top's mean arrival is the tiles' and the
       top needs no hold cell on a tag. The tile's clock tree is balanced to
       10 ps, which brings each pixel's two entry gates together, and the
       tag capture flops are SLVT. The tile's budget is 690 ps, the top's
       absolute 650 ps plus its port buffer and strip.
     - Sign-off timing of both levels and ``make own-flat`` (Release 4.0
       record)
   * - R-50
     - The entry flag's copies could give pixels different entries, and the
       plan claimed that every register of release 3.0 was kept, while each
       tile gains 15 flops.
     - High
     - All 16 copies reset to 0 and toggle together on a pop, and nothing
       else reads the flag. The Specification now counts the new flops.
     - ``make proof-entry-copies`` and ``make proof-credit-count``:
       release 3.0's and release 4.0's units give equal outputs in every
       cycle; the locked testbench
   * - R-51
     - The top's hold cells could pass 8% of its cell area, since the tag
       inputs alone need 2,048 of them if the tiles are late at FF.
     - High
     - As R-49. The top's hold repair keeps 2 ps in hand, not 10, because
       the tile now holds the margin for flat timing (R-52).
     - The flow's hold-buffer share check at each stage; the floorplan and
       cell-mix checks
   * - R-52
     - The budgets leave no reserve for the clock derate of flat timing,
       which reads port paths up to 30 ps worse than either level.
     - Medium
     - The tile's hold repair keeps 10 ps in hand, and its setup repair
       20 ps.
     - ``make own-flat`` in every mode at SS and FF
   * - R-53
     - A tile's port registers could stand outside the window of the mean
       clock arrival, 44 ps after it at release 3.0.
     - Medium
     - The tile's tree is balanced to 10 ps and the top's tiles to 10 ps.
     - The sign-off's clock check at both levels; ``make own-flat`` arrivals
   * - R-54
     - The 150 ps share of the crossing shader nets was not derived from a
       route, and the nets took 239 ps through six small repeaters.
     - Medium
     - The crossing nets of tiles 1, 2, 5 and 6 are kept to M6 and M7 and
       their repeaters are placed by repair. The run measured 272 ps for tile
       1's crossing, no shorter, and the shader outputs meet flat timing by
       the tile's SLVT output stage instead. Stronger repeaters placed by
       query are left open.
     - ``make own-flat`` on the shader ports (Release 4.0 record)
   * - R-55
     - The stages of the gap's worst paths did not add up to their slacks,
       because each counted from another reference.
     - Low
     - The record gives each path with its launch and capture clock
       arrivals from the same timing session.
     - Release 4.0 record, section The gap before any change
   * - R-56
     - The SLVT share and the power goals of release 4.0 were not stated.
     - Medium
     - The goals are 7.23 mW a tile and 66.07 mW in all at the functional
       peak workload, and shift power no higher than release 3.0's, counted
       the same way for both releases. The SLVT share is checked at every
       stage.
     - The power goals of each level's sign-off; ``make own-cell-mix``
   * - R-57
     - The crossings between ``clk`` and ``axi_clk``, ``axi_clk_en`` and the
       reset in capture mode had no stated budget.
     - Low
     - They are timed in one core period, as before, and the reset bound is
       the core period.
     - The sign-off's constrained and slack checks
   * - R-58
     - A credit return at X would leave the new credit count at X where the
       old one held, and the Interface document still gave 1.0 ns and 2 ns.
     - Low
     - The Interface document requires a defined ``tbuf_wr_credit`` out of
       reset, as before, and gives 0.909 ns and 1.818 ns.
     - The four-state reset check; gatesim from random and all-ones starts
   * - R-59
     - The top's registers 6 ps ahead of the balance at FF could leave the
       top's view reading the hold of a tile-buffer output 2.6 ps better
       than flat timing, and the flat ECO stage mends only paths that enter
       a tile input.
     - High
     - Flat timing judges every output in every mode and corner, and the
       stage's log lists every endpoint under its target that enters no
       tile input. The measured offset at FF leaves the top's registers
       after the tiles' (the view reads inputs 1.2 to 2.7 ps better than
       flat), not before them, and flat output hold is +21.8 ps.
     - ``make own-flat``; ``make view-against-flat``; the flat ECO stage's
       log (Release 4.1 record)
   * - R-60
     - A 1 ps hold margin at the top is under the loss between the flow's
       parasitics and the sign-off's extraction (about 1 ps at the top,
       3 ps at the tile), so a path repaired to 1 ps can fail the top's
       own sign-off at FF.
     - High
     - Kept at 1 ps, because 2 ps slowed the credit inputs by 5 ps more at
       SS. The top's sign-off reads +2.0 ps of hold at FF.
     - The top's sign-off hold at FF (Release 4.1 record)
   * - R-61
     - With the top's registers ahead of the tiles' at FF, the top's hold
       repair would put a hold cell on about every one of the 2,048 tags.
     - Medium
     - None needed as built: the lag leaves the top's registers 1.2 to
       2.7 ps after the tiles' at FF, and the top took 87 hold cells. The
       Specification gives the measured offsets beside the derivation.
     - The top's hold-cell share (``make own-cell-mix``)
   * - R-62
     - The tile's 10 ps hold margin does not follow from its derivation:
       flat timing takes 9.1 ps, and the tile's sign-off keeps 6.9 ps of
       the 10 ps, so the credit inputs stay about 2.2 ps short flat.
     - Medium
     - The Specification states the shortfall. A 13 ps target would slow
       all 256 tags of every tile by about 7 ps at SS, so the tile keeps
       10 ps and the flat ECO stage covers the credit inputs.
     - ``make own-flat``; the flat ECO stage's log
   * - R-63
     - The flat ECO stage times nothing again after its edits, so a
       resized port buffer could leave a pin under the margin rule at SS.
     - Medium
     - The stage keeps the cell with the least delay at SS that covers the
       need at FF. The top's sign-off and flat timing judge the result in
       every mode and corner. The stage itself does not reject a cell that
       would break the margin rule, which is listed as a weakness.
     - The top's sign-off slack; ``make own-flat``
   * - R-64
     - The lag's derivation scales the top's registers by 1.55 where the
       top's tree scales by 1.60, and a lag of -3.4 ps would zero the FF
       offset.
     - Low
     - The tree builder does not build the lag exactly. Lags of -4, -6 and
       -7 ps were built, and -6 ps gave the smallest offsets at both
       corners.
     - Runs grade-4.1-lag4, grade-4.1-lag6m1 and grade-4.1-lag7
   * - R-65
     - In shift mode the top's mean arrival has no register on
       ``shift_clk1`` to ``shift_clk3`` for the scan ports of tiles 2 to 7.
     - Low
     - Not a fault: each tile's ports and chains are counted from its own
       group's clock (constraints of shift mode), whose mean includes the
       top's group reset registers.
     - The top's sign-off in shift mode; ``make own-flat`` in shift mode
   * - R-66
     - The tile's 10 ps hold margin was derived from release 4.0's top, and
       release 4.1 moved the top's registers. Flat hold reads +4.2 to
       +10.0 ps at the tags and +0.8 to +5.6 ps at the credit, and each ps
       of hold at FF on a tag costs about 2.4 ps of setup at SS.
     - Medium
     - Derived again per class (Specification, section Timing, Release
       4.2): the tiles need -0.8 to 5.0 ps of the tile's margin at the tags
       and 2.9 to 8.8 ps at the credit. Trials with the tags at 6 and 3 ps
       gained no setup at the worst tags and moved the hold to the top, so
       the margin stays 10 ps.
     - Runs tile-4.2-b6 to tile-4.2-b3-c8 and top-4.2-1 to top-4.2-4
   * - R-67
     - The eight tiles are one hardened tile, so a uniform margin must
       cover the worst tile, where the top could answer each tile apart.
     - Low
     - The tags need nothing of the top (the tile covers every tile with
       4.2 ps to spare), and the credit inputs of six tiles stay with the
       flat ECO stage.
     - The flat ECO stage's log; ``make own-flat``
   * - R-68
     - The grade's power rise was split only roughly, without release
       3.0's breakdown by cell class, unit and clock.
     - Medium
     - Release 3.0 built again and both releases broken down by ``make
       power-breakdown`` (Release 4.2 record, section Where the power goes).
     - Runs base-3.0 and breakdown-4.2
   * - R-69
     - The tile's tree balanced to 10 ps was not measured against release
       3.0's, nor the branch that clocks the port registers.
     - Medium
     - The tree draws 0.05 mW less than release 3.0's at the grade's rate,
       and its gates 0.09 mW more (SLVT). An early branch for the port
       registers cost the tree 0.14 to 0.85 mW, and LVT gates 0.17 mW of
       tree buffers.
     - Runs tile-4.2-e1 to tile-4.2-e3 and tile-4.2-g
   * - R-70
     - The tag capture keeps two entries of raw tags (512 flops, each tag
       bit on two flops behind one hold cell) and the write data stage 512
       flops, which are the grade's SLVT registers, and neither structure
       was revisited.
     - Medium
     - Not changed at the RTL. Their SLVT cost is 0.087 and 0.163 mW. One
       capture register per tag bit clocks 256 flops in every cycle where
       the entries clock 512 in every other, so it saves at most the second
       load on each hold cell. Their cells and clocks were tried instead,
       and the structure stays listed as untried.
     - Release 4.2 record, sections Where the power goes and Attempts
   * - R-71
     - The releases table does not say which release is signed off.
     - Low
     - The table gives each release's verdict with its run, and the opening
       names release 3.0 as the latest signed off at 1.0 GHz.
     - ``README.rst``
   * - R-72
     - The flat ECO stage does not time setup again, and the shader classes
       of tiles 1, 2, 5 and 6 lost 17 to 25 ps of flat setup in release
       4.1 without a trace net by net.
     - Medium
     - The stage is unchanged in release 4.2, whose layouts are release
       4.1's, and the sign-off and flat timing judge its edits. The shader
       classes were traced against release 4.0 built again: the loss is in
       the top's repeater chains across the neighbouring tile (8 to 36 ps),
       and at tile 5's outputs in the common clock path credited back
       (18 ps). Every class keeps over 20 ps on the sign-off's parasitics.
     - Run trace-4.2 (Release 4.2 record); ``make own-flat``
   * - R-73
     - The grade's power goals stay missed after their attempts, and the one
       structural change named, one capture register per tag bit, was
       weighed to save at most the hold cells' second load.
     - Medium
     - The grade's rows belong to its configuration and leave
       ``signoff/pending`` with it. Release 5.0 returns to 1.0 GHz and
       release 3.0's goals, and the README's releases table and the Release
       4.2 record keep the grade's open rows.
     - ``README.rst``; Release 5.0 record
   * - R-74
     - The top's tree is not reproducible against a new tile's views. Its
       register lag missed by up to 8 ps in release 4.2's trials, and
       release 5.0 rebuilds the tile.
     - Medium
     - The lag was tried at -6, 0, +3, +6 and +10 ps against the new tile's
       views and chosen by the tree's result (+3 ps: 135 top hold cells at
       the tags, against 1,221 at -6 ps). The tiles' registers come -3.8 to
       +9.3 ps off the top's at FF. The flat ECO stage answers the rest and
       finds no tile input under 1 ps of flat hold; a tree within 1 ps of an
       aimed offset was not found.
     - Runs top-5.0-0 to top-5.0-4 (Release 5.0 record); ``make own-flat``
   * - R-75
     - The flat ECO stage does not time setup again after its edits, and the
       margin step times func constraints only.
     - Medium
     - The final top is timed flat at SS in every mode after the stage, which
       fails below 10 ps of setup; it failed as it must with a 1,000 ps
       margin. The margin step keeps func: capture has the same clocks and
       no ``test_mode`` logic on a path into a tile input, and shift runs at
       5 ns (Specification, section Release 5.0).
     - ``build/huchen_vrs/flat_setup.passed``; run flat-setup-fault-5.0
   * - R-76
     - Release 3.0's flat setup stood at +3.4 ps on a crossing shader path,
       and at the grade the shader classes of tiles 1, 2, 5 and 6 ran
       through more repeaters with clocks moved at both ends.
     - Medium
     - The crossing nets stay on M6 and M7 and the top's share of the shader
       budget is 300 ps of the 520 ps inside. Their classes keep +43.7 to
       +74.4 ps of flat setup at SS, and every class over +37 ps.
     - Run classes-5.0; ``make own-flat``
   * - R-77
     - The grade's RTL changes and flow settings were chosen for 0.909 ns
       and, carried to 1.0 GHz unweighed, spend power that the clock does
       not need.
     - Medium
     - Each was measured at 1.0 ns on a routed tile or top: the SLVT port
       registers are reverted (-0.39 mW a tile), the tile's hold margin is
       6 ps (-0.04 mW), the top's lag +3 ps (-0.29 mW of the top's own);
       the entry flag copies, the credit count, the 10 ps tree and the
       20 ps setup margin are kept with their figures.
     - Runs tile-5.0-0 to tile-5.0-5, top-5.0-0 to top-5.0-5 (Specification,
       section Release 5.0)

Choice of GROUP_ENTRIES
=======================

The first full synthesis of the resolver tile, at the planned 64 group-table
entries, gave 12,918 cells with 3,998 registers. Placed with scan flops,
taps excluded, it came to 15,121 cells, against the plan's estimate of 22,000.

The group-table size is the one knob for the placed total. Each entry adds a
16-bit mask, a 10-bit block address, a clock gate and its share of the two
read multiplexers and the free-slot search, about 74 cells.

=====================  =========  =========  ===========
Entries                Synthesis  Registers  Placed
=====================  =========  =========  ===========
64 (run tile-64)       12,918     3,998      15,121
80 (run tile-80)       14,106     4,431      16,459
=====================  =========  =========  ===========

With the top's own logic at about 13,000 cells, eight tiles at 80 entries
give about 145,000 placed cells before the clock tree and hold repair, below
the 190,000 of the plan. 80 is the largest accepted value, so it is the value
nearest 190,000. It keeps the tile at 4,431 flops, under the 4,800 that four
chains of 1,200 can hold, and the four chains come to 1,108 flops each.

The plan's estimate was made before any synthesis, and cells are not added to
reach a size.

Second tag entry
----------------

The tag path's second entry (see the specification, section Tag entries) adds
256 scan flops, two clock gates and a 256-bit select to the tile. The outline
became a goal at the same time, at most 5,600 um2 of die, and the die is a
square sized for 54% utilization of the synthesized cells with every flop
counted as its scan twin, in whole rows of 0.27 um, plus 1.08 um of margin on
each side. At 80 entries the die came out over the goal, so the table pays for
the entry. Each value below was synthesized and sized by the floorplan's rule
(runs tile-tag-80 to tile-tag-76).

=========  =========  =========  ==============  ==========  ============
Entries    Synthesis  Registers  Scan cell area  Die side    Die area
=========  =========  =========  ==============  ==========  ============
80         14,803     4,690      2,877.4 um2     75.06 um    5,634 um2
78         14,578     4,636      2,844.8 um2     74.79 um    5,594 um2
77         14,784     4,609      2,824.7 um2     74.52 um    5,553 um2
76         14,707     4,582      2,811.6 um2     74.25 um    5,513 um2
=========  =========  =========  ==============  ==========  ============

78 is the largest value inside the goal and is the one used. Its 4,636 flops
give four chains of 1,159, under the limit of 1,200.


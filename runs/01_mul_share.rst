First synthesis and the choice of MUL_SHARE
===========================================

The full design was synthesized at the slow corner (SS, 0.63 V, 100 C, LVT base, 1000 ps) with each setting of
``MUL_SHARE`` and taken through floorplan, scan swap and stitch, and timing-driven placement with the same scripts.
Cell counts below are standard cells without taps, read from the placed database.

============================= ================= =================
figure                        ``MUL_SHARE`` = 1 ``MUL_SHARE`` = 2
============================= ================= =================
synthesized cells             53,248            44,951
flops                         12,515            11,674
clock gates                   146               144
cell area, synthesis (um2)    8,101             6,902
placed cells                  54,851            46,310
utilization after placement   58%               58%
worst setup slack, placed     +73 ps            +72 ps
latency (cycles)              33                38
cycles per copy               3.0               6.0
============================= ================= =================

The planned size is 50,000 placed cells. Placement adds the scan-enable tree and repair buffers to the synthesized
count, and the clock tree and hold repair will add more. With ``MUL_SHARE`` = 1 the design already stands 4,900 cells
over the plan after placement. With ``MUL_SHARE`` = 2 it stands 3,700 under, which the clock tree and hold buffers will
mostly fill. We therefore set ``MUL_SHARE`` = 2. Its latency of 38 cycles is within the bound of 40, and its rate of
one copy per six cycles is the accepted rate for two-way sharing.

The lane dominates the size: 33,000 cells with ``MUL_SHARE`` = 1 and 25,500 with 2, measured on the lane alone. Nothing
was added or removed to reach the figure.

Not checked in these runs: hold (left for the clock-tree stage), routing, and the clock tree's own cells.

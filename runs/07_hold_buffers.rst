Hold buffers
============

The last signed-off layout carried 10,898 hold buffers among 66,937 placed cells, against a plan of about 50,000
cells. We sorted the hold buffers of the clock-tree stage by the endpoint that they serve, found two causes that
account for most of them, and changed the scan stitching and the cell choice of hold repair. The final layout now has
3,944 hold buffers and 59,771 cells, and timing is met with the flow's margins and at sign-off.

Runs
----

Both runs start from the same netlist (commit 76883ce) and differ only in the flow scripts.

======== ==========================================================================================
run      flow
======== ==========================================================================================
hold0    the flow at 76883ce
hold1    scan chains ordered by clock branch, delay cells free for hold repair alone
======== ==========================================================================================

Where the buffers went
----------------------

Each hold buffer of ``4_cts.odb`` was assigned to the endpoint of the worst hold path through it. The buffers were
then taken out again and those endpoints timed at the fast corner, so the slack below is what hold repair started
from. The "capture later" column is the median of capture minus launch clock arrival, derates included.

============================ ======== ========= ============= ============= ==============
endpoints (hold0)            buffers  endpoints under 5 ps     worst slack   capture later
============================ ======== ========= ============= ============= ==============
scan SI, other clock branch  4,437    4,300     3,041         -16.7 ps      21.2 ps
scan SI, same clock branch   4        4         3             1.3 ps        19.8 ps
scan SI from ``scan_in``     10       6         3             -7.8 ps       n/a
intake inputs (``in_prim``)  1,793    774       687           -23.0 ps      n/a
other inputs (AHB, credits)  59       59        45            -7.7 ps       n/a
SRAM ``u_vstate``            835      260       260           -19.8 ps      18.9 ps
SRAM ``g_vertex[0]``         276      124       102           -14.1 ps      20.6 ps
SRAM ``g_vertex[1]``         282      123       88            -14.6 ps      25.7 ps
SRAM ``g_vertex[2]``         87       46        8             -2.2 ps       23.4 ps
SRAM ``u_mask_sram``         63       33        24            -1.1 ps       9.9 ps
SRAM ``u_viewfifo``          15       8         2             2.9 ps        12.7 ps
flop to flop (D)             397      397       120           -0.4 ps       27 to 34 ps
total                        8,258    6,134
============================ ======== ========= ============= ============= ==============

Half of the hold buffers sat on scan shift paths. The chains were cut from one snake through all flops by location
alone, so 6,168 of the 12,463 links joined flops under different clock gates. Such a pair shares the clock path only
down to the upper levels of the tree. The capture flop then sees the skew between the two branches, and the 5%
derate on some 100 ps of clock path that the two do not share. A QN to SI link has almost no data delay, so 3,041
of these links missed the 5 ps margin at the fast corner before repair. Of the 6,295 links inside one branch, 3 did.

The rest were short paths with a real need for delay, which hold repair met with chains of BUFx2 and BUFx4 cells
because ``dont_use_cells`` bars the library's delay cells (HB1xp67 to HB4xp67) with every other ``*xp*`` cell:

- The intake inputs have a minimum input delay of 0 from the register nearest the mean clock arrival. That register's
  clock is taken early and the intake flops' clock late, with no common path credited, and the intake flops sit
  about 9 ps after the mean. The endpoints needed up to 28 ps at the fast corner.
- The SRAMs need 50 ps of hold at every corner. The 20 ps clock lead is set at the slow corner. At the fast corner
  the launching flops are clocked a median 19 ps before the macro (derates included), and their data, with about
  32 ps of clock-to-QN and a gate or two, arrives inside the hold time and the 8 ps of uncertainty.
- Functional flop-to-flop paths between branches with little logic in between (the lane and setup stages).

Fixes
-----

- **Scan order by clock branch.** The stitching step groups the flops of each chain domain by the cell that drives
  their clock pin (a clock gate, or the port for the free clock). Groups are taken in the snake order of their
  centres, and the flops of each group in snake order, before the list is cut into the seven core chains. The chain
  rules hold as before: eight chains, ``fab_clk`` alone in chain 7, no chain ending on a ``*.stage1*`` flop. Branch
  changes fell from 6,168 to 150, and the scan wiring between flops grew from 23.7 mm to 35.2 mm (Manhattan distance
  at placement).
- **Delay cells for hold repair only.** ``hold_cells`` in ``flow/settings.tcl`` names the four LVT delay cells. The
  clock-tree, routing and ECO stages lift the bar on them just for ``repair_timing -hold`` and set it again at once,
  so synthesis, placement, setup repair and design repair never pick them. One buffer (``rebuffer1439``) was sized to
  HB1xp67 by hold repair at the routing stage.

Results
-------

Slack in ps from the flow's stage reports (estimated wires up to global route, extracted after it). Hold buffers are
the cells named ``hold*``.

============================= ============== ============== ============== ==============
figure                        hold0, tree    hold1, tree    hold0, final   hold1, final
============================= ============== ============== ============== ==============
placed cells                  64,426         57,958         66,926         59,771
hold buffers                  8,258          2,131          10,758         3,944
setup SS / FF                 +45.4 / +202.9 +33.0 / +153.2 +52.6 / +189.4 +65.2 / +186.2
hold SS / FF                  +17.5 / +5.6   +19.5 / +5.5   +23.0 / +6.6   +26.4 / +8.0
shift setup SS                n/a            n/a            +762.7         +758.1
============================= ============== ============== ============== ==============

Hold buffers by class at the clock tree, run hold1 against hold0:

============================ ======== ========
class                        hold0    hold1
============================ ======== ========
scan SI                      4,451    57
intake inputs                1,793    963
other inputs                 59       61
SRAM inputs                  1,558    638
flop to flop (D)             397      412
============================ ======== ========

By stage, hold repair added 8,258, 1,225 and 1,275 cells in hold0 (clock tree, global route, ECO) and 2,131, 1,683
and 130 in hold1. At global route and in the ECO few endpoints missed the margin (23 and 0 in hold0, 9 and 0 in hold1).
Most of those cells pad endpoints that already meet it, within a fixed share of cell area, so the smaller delay cells
give more of them at global route.

Detailed routing ended with 0 violations in both runs and the router's own check found none. After the first global
route, hold1 left 3 tracks of overflow on M6 where hold0 left none. Timing at the tree stage before repair had one
failing setup path in each run, from the reset retimer to an output port (``in_ready`` at -4.3 ps in hold0,
``rast_valid`` at -58.5 ps in hold1), which setup repair closed.

The project's scan check passed on the final netlist of hold1 (``make own-scan``, eight chains, 0 mismatches), as did
``make check-place`` and ``make equiv-place``.

Sign-off
--------

We ran the sign-off command's timing checks on both final layouts (``signoff run signoff/bushtit_vmc.toml --only
parasitics,slack,clocks,electrical``). All four passed on both. The run on hold1::

    PASS  electrical   13 of 13 items passed, 344 s
    PASS  parasitics   3 of 3 items passed, 348 s
    PASS  slack        42 of 42 items passed, 350 s
    PASS  clocks       16 of 16 items passed, 1382 s
    figures: period_ns=1 setup_slack_ns=0.071361 hold_slack_ns=0.008147

======================== ========= =========
figure                   hold0     hold1
======================== ========= =========
setup slack, func, SS    +66.9 ps  +71.4 ps
hold slack, func, FF     +6.5 ps   +8.1 ps
hold slack, func, SS     +21.1 ps  +26.0 ps
clock skew               27.6 ps   25.5 ps
port skew                15.2 ps   13.4 ps
======================== ========= =========

What is left
------------

- The intake inputs keep 963 buffers at the tree stage and the SRAMs 638, of which 341 are at ``u_vstate``. Its inputs
  had 443 ps of setup slack at the slow corner in hold0, so a larger clock lead at that macro alone would spare most
  of them.
  The 20 ps lead is what the specification describes, and we left it.
- Of the 1,813 hold buffers that hold1 adds after the tree, all but about 30 pad endpoints that already met the
  margin. A trial on a copy of hold1 with that padding turned off at global route and in the ECO (a setting of the
  router's own, outside the flow scripts) added 30 hold buffers after the tree and ended at 57,988 cells. Its final
  hold slack at the fast corner was +4.6 ps in the flow's report and at sign-off, above the ECO margin of 3 ps, with
  setup at +70.1 ps. The same four sign-off checks passed. The setting was taken into the flow (``PNR_HOLD_OPTIONS``
  in ``tools/tools.mk``). On the later netlist of run full4 it left the last hold fix at +0.4 ps at sign-off, against
  +2.1 ps in the flow, so the ECO's hold margin went from 3 to 6 ps for run full5.

Not checked
-----------

- The sign-off run covered only parasitics, slack, clocks and electrical. DRC, LVS, the gate-level simulations and
  the other checks were not run on hold1.
- The share of each fix was read from the classes above, not from a run with one fix alone.
- The project's own checks other than the scan shift (reset, power, gating, isolation, clock tree) were not rerun.
- The SRAM timing rests on typical-only views, so the hold slack at their inputs is an estimate.

Derivative T: first placement and first global route
====================================================

Derivative T (release T1.0) lays out release 1.1's synthesis in an outline 1.5 times as tall as it is wide, with the
intake pins on the north edge over the macro row (specification, Derivative T). Four floorplans were placed and
globally routed. They share the outline, the macro row with the two 256x32 macros stacked in one column, and the grid
with 2.16 um straps over the SRAMs. They differ in where the row's spare 6.588 um goes and in how the intake pins are
placed:

===== ================================================= ============================================
run   spare of the row                                  intake pins on the north edge
===== ================================================= ============================================
t1    east end, beside the stacked pair                 by the pin placer, clear of the M5 straps
t2    east end, beside the stacked pair                 in name order over the whole edge
t3a   view-state macro's channel (7.560 to 14.148 um)   in name order over the whole edge
t3b   view-state macro's channel                        by the pin placer, clear of the M5 straps
===== ================================================= ============================================

Run t3a is the floorplan as committed (commit d1bfd5a, ``make tall-final``), and the tables after placement come from
its reports in ``build/tall/flow``. Congestion is read from the first global route of the clock tree's database,
before the router's own repair, as demand over capacity per gcell of 0.57 um, with 27.5 tracks each way after the
flow's 25% adjustment (``make tall-congestion``).

Run t1: the floorplan of the plan
---------------------------------

Placement missed setup by 28.0 ps at the view FIFO macro's address, with hold at FF 11.0 ps short on the same pin
before the tree. From run t1's class report::

    core, register to register   -28.0   -11.0   u_viewfifo.u_sram.u_macro/addr_in[0]
    worst path t1: u_viewfifo.g_view[1].stored_q[2] -> ... NAND2 (11.6 fF) -> OR3x1 (17.1 fF, 100.9 ps)
                   -> rebuffer893 BUFx2 (22.1 fF) -> addr_in[0] arrival 948.0 vs required 920.0
                   (setup 50 ps, uncertainty 30)

The pin placer crowded the intake pins into the two ends of the north edge (x = 15 to 45 um and 115 to 135 um),
the only places near the edge that take cells. The first global route of the routing stage read an overflow of
2,857 tracks on 1,722 gcell edges, 298 of them short of tracks. The map put the worst of it in two channels. The
view-state macro's channel had a p95 demand of 0.98 and 46 gcells over capacity, and the stacked pair's channel,
then wide with the row's spare, had 38. What the repair left lay near (122, 202) um on horizontal layers, on
``in_prim`` nets, over the stacked pair where the east group of pins sat.

Run t2 changed only the pins and placed with +91.4 ps, and the stacked pair's channel fell to no gcell over
capacity. We therefore take the address miss to come from the intake logic that the crowded pins drew over the
east end of the row. t1 was still carried through detailed routing: +43.2 ps at SS and +5.4 ps of hold at FF after
the tree, +57.8 ps after the global route's repair, and 0 violations, +56.6 ps and -1.6 ps of hold at FF on two
endpoints after detailed routing.

Runs t2, t3a and t3b: pins and the view-state channel
-----------------------------------------------------

With the pins in name order over the whole edge, the overflow of the first routes rose to 4,816 tracks on 2,073
edges (run t2). The intake registers sit in the channels (``u_intake`` at y = 117 to 192 um), the only room near the
north edge, so the wires from pins over the macros ran along the north margin to reach them. The view-state channel
stayed at 40 gcells over.

Runs t3a and t3b gave the row's spare to the view-state macro's channel. That macro brings about 520 signal pins out
on a 47 um edge. The channel's region grew from 1,162 to 2,158 gcells. Overflow of the first routes fell to 2,470 tracks
with the pins in name order and 2,379 with the pin placer, below t1's 2,857:

=== ========= ======================= =================== ============== ===============
run placement first routes: tracks on view-state channel: stacked pair's global route
    setup, SS edges (edges short)     gcells over         channel: over  wirelength (um)
=== ========= ======================= =================== ============== ===============
t1  -28.0     2,857 on 1,733 (275)    46 of 1,162         38 of 3,344
t2  +91.4     4,816 on 2,073 (721)    40 of 1,162         0 of 3,344
t3a +73.0     2,470 on 1,591 (178)    41 of 2,158         0 of 1,672     533,579
t3b +58.5     2,379 on 1,390 (272)    43 of 2,158         0 of 1,672     527,155
=== ========= ======================= =================== ============== ===============

Slack in ps, from each run's placement report. The overflow figures are those of the map's global route, whose
session reads no constraints, finds no clock nets and routes the tree's nets as signals. The routing stage finds 927
clock nets, routes them on the clock layers and read 2,857 tracks on 1,722 edges in t1 and 2,400 on 1,534 in t3a. After the tree, t2 read +40.1 ps at SS and +5.0 ps of hold at FF, t3a +49.8 and +5.9 ps,
and t3b +61.9 and +5.2 ps. Wirelength was not kept for t1 and t2.

We chose t3a: the pin plan in name order over the row, as the integration notes give it (integration notes, Release
T1.0), at 1.2% more wire than t3b and the same congestion. The view-state channel still holds 41 gcells over
capacity. In t3a's placement the channel (x = 34.3 to 48.5 um, y above 150 um) holds 656 cells, 371 of them taps
and end caps and 67 intake cells, so its load is the wires through the macro's pin edge, not cells. The routing
stage's repair cleared it. From ``build/tall/flow/logs/5_route.log``::

    [INFO GRT-9038] Overflow of the first routes: 2400 tracks on 1534 gcell edges, 208 edges short of tracks.
    [INFO GRT-9010] 14 gcell edges exceed the adjusted capacity by 14 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (33.1, 156.2) (35.3, 158.5) um: 99% of what detailed routing can fill;
                    0.0% of the die is above 100%.

The tightest area is the view-state macro's south-east corner. Release 1.0's clock-tree database, mapped the same
way, gave 715 tracks on 506 edges with 68 short, and no region above capacity but 2 gcells of the logic under the
row. The tall outline starts the global route with about 3.5 times that overflow.

Congestion of the committed floorplan
-------------------------------------

Run t3a's map (``build/tall/flow/5_0_congestion.txt``), demand over capacity:

============================================= ======= ======= ======= ===== ===== ==========
region                                        gcells  mean H  mean V  p95   max   over 1
============================================= ======= ======= ======= ===== ===== ==========
view-state macro                              4,980   0.07    0.12    0.44  1.13  3
vertex macro 0                                4,440   0.12    0.09    0.22  0.44  0
vertex macro 1                                4,588   0.10    0.07    0.22  0.62  0
vertex macro 2                                4,440   0.07    0.09    0.25  0.40  0
mask macro                                    1,184   0.03    0.03    0.22  0.40  0
view FIFO macro                               1,200   0.02    0.04    0.22  0.33  0
channel east of the view-state macro          2,158   0.17    0.47    0.91  1.24  41
channel east of vertex macro 0                2,072   0.13    0.25    0.47  0.76  0
channel east of vertex macro 1                2,072   0.09    0.26    0.55  0.84  0
channel east of vertex macro 2                2,072   0.05    0.26    0.66  0.80  0
channel east of the stacked pair              1,672   0.01    0.08    0.25  0.40  0
logic under the row                           48,111  0.28    0.29    0.62  1.06  3
============================================= ======= ======= ======= ===== ===== ==========

The vertex macros' channels stay below capacity, with a p95 of 0.47 to 0.66. Over the macros, where the intake
wires cross the row on M5 and M7 between the denser M5 straps, the p95 is 0.22 to 0.44.

.. image:: img/tall_congestion.png

The map (``make tall-picture``) draws each gcell's demand with the macros outlined.

Slack by path class
-------------------

``flow/path_classes.tcl`` (``make tall-classes``) gives the worst slack of each class, setup at SS and hold at FF.
At placement the clocks are ideal and the port budgets count from the clock port. After the tree they are propagated
and count from the mean arrival, as at sign-off. The final column is after routing, the ECO stage and extraction.
Slack in ps, setup / hold:

================================ =============== =============== =============== ===============
class                            t1, placed      t3a, placed     t3a, tree       t3a, final
================================ =============== =============== =============== ===============
core, register to register       -28.0 / -11.0   +73.0 / -5.4    +49.8 / +5.9    +62.0 / +6.3
``in_valid``, every endpoint     +222.0 / +19.4  +167.0 / +64.6  +103.8 / +37.0  +99.3 / +16.3
``in_valid`` into gate enables   +340.6 / +29.2  +273.7 / +72.3  +103.8 / +80.3  +99.3 / +64.2
other intake inputs              +268.3 / -9.0   +194.0 / -4.4   +142.3 / +10.6  +153.1 / +6.1
intake outputs                   +221.9 / +67.9  +143.4 / +122.2 +157.1 / +108.2 +202.6 / +84.6
raster credit inputs             +208.4 / +37.7  +214.3 / +34.2  +155.6 / +24.6  +166.2 / +7.6
raster outputs                   +97.9 / +34.8   +123.2 / +34.8  +98.3 / +14.4   +98.0 / +15.0
clip inputs                      +159.4 / +17.2  +173.3 / +33.7  +93.0 / +26.1   +101.1 / +30.2
clip outputs                     +112.9 / +35.5  +141.8 / +35.4  +84.5 / +18.9   +97.7 / +17.3
SRAM inputs                      -28.0 / -11.0   +149.5 / -5.4   +65.3 / +16.5   +93.0 / +17.9
clock-gate enables               +282.4 / +17.2  +273.7 / +26.3  +93.0 / +62.7   +99.3 / +57.3
AHB inputs                       +1213.8 / -9.9  +1213.9 / -9.9  +1184.8 / +8.7  +1187.4 / +7.4
================================ =============== =============== =============== ===============

The negative hold figures at placement are the usual misses before the tree and hold repair. SRAM reads, the
fabric's register paths and the AHB outputs had at least 587 ps of setup and 10 ps of hold in every column. On the
final layout the worst setup endpoint is ``u_lane.u_fdp.out_w[22]`` in the core, and every input class has a
positive sum of SS setup and twice FF hold (raster credits +181.3 ps, ``in_valid`` +131.9 ps, clip +161.5 ps, other
intake inputs +165.3 ps).

The raster credit inputs end at +7.6 ps of hold at FF, on ``u_rast_out.credit_q[13]``. The sixteen credit flops
and ``u_rast_out.valid_q`` are placed at y = 90 to 94 um, about 90 um north of the ``rast_credit`` pins on the south
edge, while all but five of the record flops lie within 6 um of that edge. Sign-off reads 11.8 ps of port skew
(see Sign-off below).

By stage, in the flow's own timing (ps, failing endpoints in parentheses):

=================================== ============ ============= ============
stage                               setup, SS    hold, FF      cells
=================================== ============ ============= ============
clock tree, after repair            +49.8        +5.9          57,669
first global route, before repair   +49.6        -10.2 (66)    57,669
global route, after repair          +52.7        +5.3          57,861
detailed route, extracted           +62.0        -3.6 (2)      57,861
ECO stage on the routed database    +62.0        +6.1          57,888
=================================== ============ ============= ============

Detailed routing ended with 0 violations, and its antenna check found none. The ECO stage (release 1.0's
``flow/eco.tcl``) found 31 endpoints short of hold and inserted 27 hold buffers, after which the check read 0
violations.

.. image:: img/tall_place.png

The first placement of run t3a (``make tall-picture``): the macro row along the north edge, the wide channel east of
the view-state macro, and the logic under the row.

IR drop
-------

The flow's own estimate at placement, which gives every net the same activity and the SRAMs only their Liberty
power, read 1.65% on VDD and 2.00% on VSS in run t3a. The same estimate reads 2.43% and 1.81% in release 1.0's
placement log, whose sign-off drop was 1.48% and 1.38%. The estimate does not decide the bar. The derivative's drop at
1.5% (design review T1) is judged by its sign-off run, which read 0.76% (see Sign-off below).

Sign-off
--------

Run ttry1 judged the committed layout in the build of the flow runs, with every check but the function checks
(``--only logic,layout,power,ir,decks,timing,goals``). Every check passed, and the goals check failed only on the
three bench figures, which a run without the bench does not measure. Run rec5 then made the layout again from a
fresh clone of 3b26ef5 with an empty build folder, ``make signoff-tall SIGNOFF_FLAGS='--record -j 8'``. Its final
DEF (8472badb) and synthesized netlist (7a068a74, release 1.1's) equal the flow runs' byte for byte, and it ended::

    SIGNOFF PASS bushtit_vmc_tall: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================== ============================ ====================================
figure                              rec5                         bar
=================================== ============================ ====================================
setup, SS / FF                      +76.7 / +212.3 ps            no negative slack
hold, FF / SS                       +5.5 / +17.2 ps              no negative slack
scan shift setup, SS                +797.5 ps                    no negative slack
port skew                           11.8 ps                      sign-off's port budgets
core clock skew at the registers    29.3 ps (sign-off figure)    sign-off's clock checks
static IR drop                      0.76% (4.8 mV)               1.5%
power, SS                           54.5 mW (SRAM power assumed) reported
die                                 27,710 um2, 0.6704           27,200 to 28,300 um2, 0.653 to 0.680
DRC, sampled                        0 markers in 59 of 294       no class beyond a stock block's
                                    windows
=================================== ============================ ====================================

Port skew, the spread of the port registers' clock arrival about the mean, is 11.8 ps against 13.8 ps in release
1.1, though the clock enters on the west edge and the port registers lie on all four edges. The drop is half the
derivative's bar. The project's own checks passed on the same layout (``make tall-own-checks``): the floorplan
against its own description, eight scan chains (12,481 flops), reset, power (22.22 mW of standard cells at full load,
35.5% partial and 9.9% idle), 97.9% of flops behind clock gates and 1.7% SLVT, no multiplier toggle at idle, and the
clock tree (core_clk skew 29.3 ps among the flops at SS).

Release run rel4
~~~~~~~~~~~~~~~~

Run rel4 judged commit b7412b6 at the release bars, from three fresh clones with empty build folders run side by
side: releases 1.0 and 1.1 in the first (``make final``, ``signoff run signoff/bushtit_vmc.toml --release``, ``make
own-checks``, ``make signoff-r11 SIGNOFF_FLAGS='--release -j 5'``, ``make views-check RELEASE=1.0`` and ``RELEASE=1.1``),
release 1.2 in the second (``make signoff-r12`` and ``make views-check RELEASE=1.2``) and release T1.0 in the third
(``make signoff-tall`` and ``make views-check RELEASE=T1.0``). Each release ended ``SIGNOFF PASS`` with its record
matched 21 of 21, and its own checks and views check passed::

    SIGNOFF PASS bushtit_vmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bushtit_vmc-r11: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bushtit_vmc-r12: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bushtit_vmc_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The views of every release were built on the new hand-off SPEF, and each read back within 1 ps of its sign-off run
(setup at SS: release 1.0 +90.5 against +90.5 ps, release 1.2 +1.1 against +1.7 ps, T1.0 +76.7 against +76.7 ps).
The synthesized netlists and final DEFs equal those of the released runs, byte for byte (sha256, first 8 digits):

======== ================================ ========== ================
release  file                             rel4       released
======== ================================ ========== ================
1.0      ``build/syn/bushtit_vmc.v``      c4ea774f   c4ea774f
1.0      ``build/flow/final.def``         996a4c97   996a4c97
1.1      ``build/r11/syn/bushtit_vmc.v``  7a068a74   7a068a74
1.1      ``build/r11/flow/final.def``     e8493b84   e8493b84
1.2      ``build/r12/syn/bushtit_vmc.v``  bc8272ef   bc8272ef
1.2      ``build/r12/flow/final.def``     71afb3b3   71afb3b3
T1.0     ``build/tall/flow/final.def``    8472badb   8472badb (rec5)
======== ================================ ========== ================

The released hashes of release 1.2 are those of run rel3's build, and T1.0's is rec5's.

Checks of the derivative's floorplan and views
----------------------------------------------

Both checks read the derivative's floorplan from ``flow/floorplans/T1.0.plan``. On the committed layout
``make tall-check-floorplan tall-check-place`` passed every verdict, among them the stacked pair 2.160 um apart with
376 um2 of rows for its hold buffers, 404 intake pins over the row and none within spacing of an M5 strap, and every
bridge and register cell west of the first vertex macro. ``make tall-check-floorplan-fail`` failed as expected on
the derivative's floorplan against release 1.0's description (five verdicts, macro order first), on the stacked pair
split apart and on an intake pin moved onto a strap. ``make release-unknown-fail`` saw ``make views RELEASE=9.9``
stop.

The first read-back of the views (``make views-check RELEASE=T1.0``) failed::

    views: func  SS     setup     +76.7      +63.7  +62.0
    views: FAIL func SS setup: read-back +63.7 ps, sign-off +76.7 ps, more than 10 ps apart

The worst path is the same at sign-off and in the flow (``u_lane.u_fdp.s4_lead_zeros[4]`` to ``out_w[22]``), but the
view SPEF was the layout tool's own extraction, which reads about 13% more wire capacitance than sign-off's
extraction from the same rules (1.77 against 1.57 fF on the net into the fan-out of 17 on that path). Release 1.0's
gap was 8.4 ps. The hand-off SPEF is now extracted from the final DEF as sign-off extracts it
(``flow/views_spef.tcl``), with the models and hand-off SDC timed on it, and the read-back passed::

    views: func  SS     setup     +76.7      +76.7  +62.0
    views: func  FF     hold       +5.5       +5.4   +4.6
    views: PASS

The layout stages still time and repair on their own extraction, which errs on the safe side. Release 1.2's views,
built again on the new SPEF, passed their read-back too (+1.1 ps against sign-off's +1.7 ps). ``make
views-check-fail RELEASE=T1.0`` failed as expected on a raised raster budget, on a missing model, on an intake pin
moved off its edge and on release 1.0's pin plan. These runs used run ttry1's sign-off folder.

CI
--

``make ci`` from a clean clone of 5552d63 with an empty HOME passed 28 steps and failed none, in 2,028 s, beside run
rec5's whole sign-off at 8 threads. A second run at 45613ad took 2,184 s beside rel4's sign-off of release 1.1, and
the three early sign-off runs (about 260 s each) and the function check (mutants 424 s) were the longest steps, one
after the other. They share no file with make's steps, so they now run beside them, at 4 to 6 threads. At 8aaefa9
``make ci`` passed 28 steps in 1,427 s (24 minutes), with rel4's own checks and views checks of release 1.1 beside it
for most of that time, and in 1,400 s on an otherwise idle machine at e1f6b99. The derivative's checks then waited
for release 1.2's layout, and once they ran beside it, for every background step. At 88a6226, with the derivative's
checks waiting for its placement alone, ``make ci`` passed 28 steps in 1,271 s (21 minutes) on an idle machine.
Release 1.2's placement and early sign-off, one after the other, are now the longest chain. The derivative's synthesis and placement run beside releases 1.1's and 1.2's steps, and its
floorplan checks, equivalence and early sign-off at the end.

What failed or was left out
---------------------------

- Run t1's placement missed setup by 28.0 ps at the view FIFO macro's address, and its first global route had two
  channels over capacity. The cause is read from one path and from run t2, which changed only the pins, and was not
  tested further.
- Run t2's pins in name order without the wider view-state channel gave the worst overflow of the four (4,816
  tracks).
- The view-state channel keeps 41 gcells over capacity at the first global route in the committed floorplan. The
  routing stage's repair clears them.
- The raster credit flops sit about 90 um from their pins, beside the scheduler, where the plan put them against the
  south edge. Their budgets are met (+166.2 ps setup, +7.6 ps FF hold in the flow).
- The first views read-back failed by 13.0 ps on the layout tool's extraction, mended as above.
- Wirelength of the global route was not kept for runs t1 and t2, nor the placement TNS of t1 and t2.

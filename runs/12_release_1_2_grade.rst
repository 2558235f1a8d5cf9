Release 1.2: the 1.2 GHz grade
==============================

Release 1.2 is release 1.1 laid out again with ``core_clk`` at 833 ps, as a drop-in for release 1.0's outline and pins
(specification, Release 1.2 budgets). The RTL and testbench are release 1.1's. ``eco/r12/design.patch`` sets the
core clock's period and target in a copy of release 1.1's design description, so the sign-off command runs every
bench run, the power window and the IR activity at 1.2 GHz. The grade is built under ``build/r12`` by ``make
r12-final``.

Constraints
-----------

The functional SDC takes the core period from ``CORE_PERIOD_PS``, which the grade's configuration sets for the
``func`` mode (``[[mode]] vars``) and the grade's make targets put into the flow's environment. The shift SDC has no
variable, since the shift clock stays at 100 MHz. With the variable unset, ``make final`` and ``make r11-final``
reran every stage (the stamps saw the changed SDC and scripts) and gave the same files as before the change:

========================================= ========
file                                      sha256
========================================= ========
release 1.0, ``build/flow/final.def``     996a4c97
release 1.1, ``build/r11/flow/final.def`` e8493b84
release 1.0, synthesized netlist          c4ea774f
release 1.1, synthesized netlist          7a068a74
========================================= ========

Synthesis
---------

``make r12-syn`` runs release 1.0's synthesis script on release 1.1's RTL at 833 ps:

============================ =========== ===========
synthesis                    release 1.1 release 1.2
============================ =========== ===========
standard cells               53,215      53,783
registers                    12,487      12,487
SLVT share                   5.5%        13.4%
cell area (um2)              8,096.9     8,152.2
============================ =========== ===========

Cell area grew 0.7% over release 1.1's synthesis. The floorplan check reads 54.13% on the grade's floorplan, inside
the released window of 54% plus or minus 1%, so no area had to be recovered. The synthesis estimate missed the clock
on outputs only: by 43 ps on ``rast_valid``, which leaves through the retimed reset, and by 17 ps on ``rast_view``.

Floorplan
---------

``flow/r12_reference.tcl`` reads release 1.0's final DEF and writes what it queried there as data
(``build/r12/flow/reference.tcl``): die, core, the 1,627 rows as the taps cut them around the macros, the six macro
places and orientations, and the shapes of all 1,210 signal pins. ``flow/r12_floorplan.tcl`` builds the grade's
floorplan from that data, runs release 1.0's macro, tap, grid and scan-swap scripts, stops if a macro or a row comes
out different, and places every pin shape as it was. The pin placer does not run, and ``flow/r12_place.tcl`` is
release 1.0's placement without it. The sign-off frozen check of ports, pins, pin order and outline against release
1.0's final DEF passed in every sign-off run of the grade below.

First placement
---------------

Run r12p1 at commit fc8e092 placed the grade with release 1.0's settings unchanged. ``flow/path_classes.tcl`` (``make
r12-classes``) gives the worst slack of each path class, setup at SS and hold at FF. At placement the clocks are ideal
and the port budgets count from the clock port. After the tree they are propagated and count from the mean arrival,
as at sign-off. The plan's column is release 1.0's sign-off slack less 167 ps (specification, Release 1.2 budgets).
Release 1.0's own final layout, timed by the same script at 833 ps, gives the second column. Slack in ps:

================================ =============== =============== =============== =============== ===============
class                            plan            release 1.0     grade, placed   grade, tree     grade, final
                                 setup / hold    at 833 ps       (r12p1)         (r12p1)         (r12a1)
================================ =============== =============== =============== =============== ===============
core, register to register       -76.5 / +6.2    -85.1 / +6.3    -36.4 / -11.8   +5.5 / +5.5     +28.2 / +6.1
``in_valid``, every endpoint     -30.5 / +7.4    -32.9 / +10.9   +52.7 / +57.3   -31.1 / +30.7   +29.3 / +29.5
``in_valid`` into gate enables                   -32.9 / +62.2   +142.3 / +66.8  -31.1 / +87.8   +29.3 / +84.1
other intake inputs              / +17.1         +32.4 / +9.3    +82.2 / -9.4    +47.1 / +9.7    +49.1 / +6.3
intake outputs                                   -5.7 / +98.1    -14.8 / +98.5   +28.0 / +68.1   +78.2 / +65.1
raster credit inputs             -18.4 / +3.4    -21.6 / +6.6    +62.1 / +21.8   +11.2 / +4.5    +2.1 / +7.3
raster outputs                   -18.4 / +40.3   -49.1 / +23.0   +43.3 / +33.6   -4.3 / +18.8    +10.8 / +19.3
clip inputs                                      -65.8 / +21.4   +51.1 / +29.8   -12.8 / +17.4   +26.2 / +14.2
clip outputs                                     -62.5 / +10.4   +31.1 / +35.0   +38.8 / +17.6   +49.2 / +20.2
SRAM inputs                                      -53.9 / +10.7   +64.4 / -11.8   +5.5 / +15.0    +45.7 / +12.8
clock-gate enables                               -65.8 / +42.5   +142.3 / +22.5  -31.1 / +56.4   +26.2 / +51.1
================================ =============== =============== =============== =============== ===============

The placed column is before any repair. Its negative hold figures are the usual misses before the tree and the hold
repair, and its core figure is before the tree's repair. The tree column is the same run after the tree and its
repair, on estimated wires. The final column is run r12a1 after global and detailed routing, the ECO stage and
extraction. Its grid differs from r12p1's only on M5 over the macros (below), and its placement gave the same slack in
every class.
SRAM reads and the fabric's classes had at least 150 ps in every column.

The input classes, as SS setup plus twice FF hold:

==================================== ============ ============ ============ ============
input class                          plan         release 1.0  grade, tree  grade, final
                                                  at 833 ps
==================================== ============ ============ ============ ============
raster credits                       -11.6        -8.5         +20.2        +16.6
``in_valid``, every endpoint         -15.7        -11.1        +30.3        +88.3
``in_valid`` into gate enables                    +91.5        +144.5       +197.5
clip inputs                                       -23.1        +21.9        +54.7
other intake inputs                               +51.1        +66.5        +61.7
==================================== ============ ============ ============ ============

Every input class had a positive sum on the grade from the first placement on, so cell and clock levers could close
each of them, and none needed an RTL change. The negative classes read from their paths after the tree:

- ``in_valid`` into ``u_intake.u_hold_gate`` and ``u_skid_gate``, -31.1 ps. Each gate drives over 400 flops, so it
  sits near the root: its clock arrives at 112 ps against the reference register's 261 ps, and the ICG's setup time is
  55 ps. The enable's own cone took 178 ps through eight cells, four of them inverters that repair had added on
  ``in_valid``'s fan-out. Its hold at FF was +82 ps. The later repairs remapped the cone (cells named ``remap*``),
  which takes 122 ps through six cells on the final layout, and the class ended at +29.3 ps.
- ``clip_ready`` into the clip buffer's entry gates, -12.8 ps. The gates' clock arrives 125 ps before the reference,
  their setup is 48 ps, and the port buffer, an AO32, an inverter and an AND3 take 142 ps. It ended at +26.2 ps.
- ``rast_valid``, -4.3 ps. It leaves from the retimed reset's second stage, whose clock arrives 34 ps after the
  output budget's reference register, through an inverter, an AND2 and the port buffer. It ended at +10.8 ps.

By stage, on run r12a1's layout, in the flow's own timing (ps):

==================================== ============ ============ ============
stage                                setup, SS    hold, FF     cells
==================================== ============ ============ ============
global route, after repair           -0.4 (2)     +2.6
detailed route, extracted            +7.4         -0.2 (3)     59,053
ECO stage on the routed database     +2.1         +6.1         59,066
==================================== ============ ============ ============

Numbers in parentheses are failing endpoints. Detailed routing started with two endpoints 0.4 ps short, inside the
flow's limit of -20 ps. The ECO stage (``flow/eco.tcl``, release 1.0's) repaired the three hold misses with 13 cells
and setup read 5.3 ps less after it.

The credits are the closest class on the final layout. Release 1.0's worst credit path at 833 ps carries two HB1 delay
cells and an LVT AND2 (-19.2 ps setup, +3.1 ps hold). The grade's carries one HB1 and an SLVT AND2, and its capture
register is clocked 36 ps before the reference at SS. Sign-off reads +1.7 ps of setup there (below).

.. image:: img/r12_place.png

The first placement (``make r12-picture``) looks like release 1.0's placement drawn from ``build/flow/3_place.def``:
the same pins, the macro row along the north edge and the logic spread under it. The open area below the SRAM row is
larger in the grade.

IR drop
-------

Run r12try1 judged run r12p1's routed layout with ``--only`` the timing, power and IR checks. Timing passed, and the
drop failed the grade's bar of 1.5%:

========= ====================== ============================ ===========================
net       release 1.0, 1 GHz     grade, r12try1               grade, r12a1 (strap pitch
                                 (grid as released)           2.16 um over the SRAMs)
========= ====================== ============================ ===========================
VDD       1.48%                  1.66% (10.5 mV)              0.90% (5.7 mV)
VSS                              1.55%                        0.88%
========= ====================== ============================ ===========================

The worst nodes were the two narrow SRAMs of the store's mask and the view FIFO (fakeram7_256x32, 8.4 um wide), at
0.6195 V against 0.6246 V for the worst standard cell. Their current reaches their M4 rails through the macro grid's
M5 straps, two to a net at a pitch of 4.32 um. ``flow/r12_settings.tcl`` halves that pitch, which doubles the straps
and their vias, and leaves M8, M9 and the supply pins as released. The first attempt met the bar, so no second one was
made. The flow's own drop estimate at placement, which gives every net the same activity and the SRAMs only their
Liberty power, moved from 2.89% to 1.92% and did not move further at a pitch of 1.08 um.

Sign-off
--------

Run r12full is the sign-off command's whole run of ``signoff/bushtit_vmc_r12.toml`` at commit bcc5efa, with the grid
of run r12a1. It passed 29 checks and failed only the record, which had no release 1.2 row yet. Its figures, beside
release 1.1's from run rel2:

================================ =============== ===============
figure                           release 1.1     release 1.2
================================ =============== ===============
core clock period                1.000 ns        0.833 ns
setup, func, SS                  +90.5 ps        +1.7 ps
hold, func, FF                   +3.3 ps         +5.2 ps
hold, func, SS                   +14.6 ps        +9.6 ps
setup, shift, SS                 +710.9 ps       +817.0 ps
port registers from the mean     13.8 ps         16.0 ps
clock skew                                       30.9 ps
clock insertion, SS                              228 ps
static drop, VDD                 1.48%           0.90%
power, standard cells and SRAMs  54.4 mW         63.1 mW
synthesized cells                53,215          53,783
placed cells                     58,129          59,066
cell area (um2)                  9,543           9,639
mutants, all and control         30 of 30, 20/20 29 of 30, 20/20
================================ =============== ===============

The worst setup path is ``rast_credit[2]`` into ``u_rast_out.credit_q[2]``: the budget's reference register is clocked
at 248 ps and the credit register at 212 ps, and the path holds the port buffer, an SLVT AND2 and one HB1 delay cell.
The worst hold at FF is ``scan_in[5]`` into the scan input of ``u_lane.u_fdp.s3_carry[60]`` through two inverters, in
both modes. The frozen
check passed with ports, pins, pin order and outline equal to release 1.0's final DEF, and the goals check with
``period_ns`` at 0.833 and ``ir_drop_pct`` at 0.90.

Run rec3 repeated the whole run from a fresh clone of commit 0326e68 with ``--record``, which wrote release 1.2's row
into ``runs/signoff.csv``, and ended ``SIGNOFF PASS`` with the same figures. Its final DEF equals r12full's byte for
byte, and the own checks passed on it (``make r12-own-checks``): floorplan, scan through all eight chains, reset,
power, gating and SLVT, isolation and the clock tree.

Run rel3 is the release run from a fresh clone of commit b0e30b6: ``make signoff SIGNOFF_FLAGS=--release`` and then
``make views-check`` for releases 1.2, 1.1 and 1.0, in an empty build folder. Each release ended ``SIGNOFF PASS``
with its record matched (21 of 21 figures): release 1.0 with 29 checks, releases 1.1 and 1.2 with 30, the frozen
check included. The figures of releases 1.0 and 1.1 are those of rel1 and rel2, and release 1.2's those of rec3.
The views check of release 1.2 passed: its Liberty models at 1.2 GHz against the flat netlist, its hand-off SDC
against the sign-off slack, and its LEF, which equals release 1.0's byte for byte (size 203.472 x 136.35 um, 1,212
pins on M4 to M7 and M9).

One mutant of the draw survived: the bridge's write-data clock gate held open (``u_ahb.u_wdata_gate.en`` stuck at 1).
Run record 06 lists it as a weak point at 1 GHz too: the bench steps that catch it do so in one of the two phases of
``fab_clk`` against ``core_clk``, and rely on the bench's fixed clock offset. At 833 ps the offset falls in the other
phase. The bench is locked for the grade, so no step was added, and the survivor is listed as open.

Power
-----

The project's power check (``make r12-own-checks``) reads the period from the grade's description and prints it:

========= ============ ============ ============ ============ ============ ============ =========== ==========
run       clock        sequential   combin.      leakage      cells        SRAM         total       total, SRAM
                                                                                                    x 1.2
========= ============ ============ ============ ============ ============ ============ =========== ==========
workload  4.354        10.229       12.079       1.103        27.764       35.221       62.985      65.993
partial   2.049        2.999        3.576        1.207        9.830        35.180       45.010      48.017
idle      1.234        0.312        0.000        1.252        2.798        35.149       37.948      40.955
========= ============ ============ ============ ============ ============ ============ =========== ==========

Figures in mW at SS, from run rec3's own checks. The idle run draws 10.1% of the full load's standard-cell power
(limit 15%) and the partial run 35.4% (limit 40%). Leakage is 1.10 to 1.25 mW with 14.2% SLVT cells (limit 28%),
against 0.77 to 0.85 mW with 1.1% in release 1.0, inside the 2.56 mW that the idle ratio allows (specification,
Leakage and SLVT). RVT was not needed. SRAM is the macros' Liberty power plus the assumed 15.0 mW, which names no
clock rate and is not scaled; the last column scales it by 1.2. 97.9% of the flops are behind clock gates, and no
multiplier input toggles in the idle run.

What failed or was left out
---------------------------

- The grade's configuration can't tighten ``ir_drop_pct`` in ``[limits]``: the sign-off command answers "limits.
  ir_drop_pct is already set, to another value, by an included file", since the locked limits set it to 3. The 1.5%
  bar is a ``[[goal]]`` on the same figure, which the goals check judges.
- The first floorplan script looked the row site up in the technology, where the kit does not define it, and stopped.
  It now takes the site of the rows that the floorplan made.
- With ``core_clk`` at 833 ps and ``fab_clk`` at 2500 ps the timer finds no common period (``STA-1010``). Every path
  between the clocks has a maximum delay without clock latency and no hold check, so no check rests on it.
- Timing margins are small: +1.7 ps of setup on the credit inputs and +5.2 ps of hold at FF, on a scan input.

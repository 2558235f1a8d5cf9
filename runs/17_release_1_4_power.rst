Release 1.4: power recovery
===========================

Release 1.4 is release 1.3.1's function (its patched RTL, with ``eco/r14`` empty) laid out again on release 1.3's
floorplan and spare rules, as a drop-in for release 1.0, with less standard-cell power. The targets are at most
20.20 mW at full load in the project's power check (release 1.3.1: 21.96 mW), the sign-off goal ``cell_power_mw``
(``power_mw - macro_power_mw``) at most 20.04 mW, idle at most 15% and partial load at most 40% of release 1.4's own
full load, and every other bar of release 1.3 (specification, Release 1.4).

Breakdown of release 1.3.1
--------------------------

``make r131-breakdown`` runs the power check on release 1.3.1's final files (DEF 77d67a83) and splits the
standard-cell power of each run by class, unit and Vt from the per-instance report (``scripts/power_breakdown.py``).
It gave the check's totals again (21.956, 7.734 and 2.095 mW), in mW:

===================== ======= ======================= ========= =========== =======
class                 cells   full load (int / sw)    full load partial     idle
===================== ======= ======================= ========= =========== =======
clock tree buffers    724     1.488 / 1.940           3.468     1.615       0.975
clock gates           147     0.093 / 0.052           0.149     0.091       0.059
flops                 12,487  7.484 / 1.003           8.810     2.831       0.600
logic                 40,437  4.146 / 4.455           8.949     2.934       0.400
hold buffers          1,917   0.010 / 0.010           0.027     0.035       0.010
repair buffers        1,029   0.057 / 0.443           0.514     0.174       0.014
port, scan enable,    1,934                           0.039     0.054       0.037
ties and spares
standard cells        58,675                          21.956    7.734       2.095
===================== ======= ======================= ========= =========== =======

Logic at full load is almost all in the lane (7.528 mW of 8.949), then setup (0.841) and the clip port (0.288).
Leakage is 0.766 mW at full load, 0.732 of it LVT and 0.035 SLVT, and 0.857 mW at idle, where it is 41% of the
total. The clock nets into the flops are counted with the tree buffers that drive them (switching 1.940 mW).

The flops are clocked in 42.5% of cycles at full load on average. The lane's stages (viewport, FDP, reciprocal,
coordinates) are clocked in 98.5% of cycles, but each already sits behind its stage's clock gate with the valid as
enable, and its data are new in each cycle (0.2 to 0.4 toggles of Q per cycle). So the RTL offers no lever, as
design review row P1 expects, and ``eco/r14`` stays empty. The recovery has to come from the flops' and logic's
internal power and leakage (Vt), from drive strengths on paths with slack, and from the clock tree's internal power,
of which the leaf buffers (BUFx12f) drew most.

Attempts
--------

Every trial was a layout from release 1.3.1's synthesis on release 1.3's floorplan with the RVT views added, built
through the final stage with the flow's scripts and trial settings that were not committed (runs r14base to r14t1w),
and judged in all three power runs with the project's power check. With the RVT views read, the flow's own repair at
placement already takes RVT cells: 62.6% of the standard cells at the tree are RVT.

========= ================================================================= ========= ======= ======
run       change                                                            full load partial idle
========= ================================================================= ========= ======= ======
r14base   release 1.3's tree (BUFx4f, BUFx8, BUFx12f), threshold recovery     20.510    7.120   1.755
r14t1n    tree of BUFx4f, BUFx6f and BUFx8, no recovery stages                20.372    7.014   1.633
r14t1     that tree and threshold recovery                                    19.841    6.770   1.507
r14t2     r14t1 with sink clustering (BUFx4f, 24 sinks, 40 um)                20.062    6.782   1.460
r14t3     tree of BUFx3, BUFx4f and BUFx6f, leaves BUFx3, 16 sinks, 30 um     19.873    6.728   1.445
r14t1s    r14t1's tree, sizing then threshold, take-back by cell slack        20.164    6.902   n/a
r14t1z    a take-back variant of r14t1s whose settings were not kept          20.076    6.870   n/a
r14t1y    sizing then threshold, path cells and their neighbours taken back   19.955    6.795   1.511
r14t1v    threshold then sizing, neighbours taken back in both                19.818    n/a     n/a
r14t1w    threshold (path cells taken back) then sizing (with neighbours)     19.800    n/a     n/a
r14a      r14t1w's settings, committed, ``make r14-final``                    19.770    6.720   1.485
========= ================================================================= ========= ======= ======

The three levers, each aimed at a class of the breakdown:

- **Threshold voltage.** ``flow/recovery.tcl`` swaps LVT cells to their RVT twins of the same footprint, in rounds
  from the paths with the most setup slack down to a margin, and takes back a round's swaps on every path that falls
  under the margin. The clock network (every driver of a clock net), the ``spare_*`` cells and untouched cells are
  left alone. It runs after the tree with 30 ps of margin at SS on estimated wires, and again after the ECO on the
  routed layout with 12 ps on extracted wires, where an RVT cell keeps the LVT cell's pins and wires. Against r14t1n
  it saved 0.53 mW at full load (r14t1).
- **Clock tree.** Release 1.3's tree drove its 590 leaves with BUFx12f, whose internal power was 1.49 mW at full
  load. Leaves of BUFx4f to BUFx8 take more buffers (903 against 697) and about as much wire (24,995 against
  24,327 um), keep the slew at the registers at 45.0 ps (35.2 ps before) and cut the tree by 0.38 mW at full load.
  Clustering the sinks first (r14t2) and smaller leaves still (r14t3) gave no more at full load, so the tree of
  r14t1 stays.
- **Sizing.** One drive smaller where slack allows, after the threshold stage, with slew and capacitance repaired
  after it. The router's own power recovery (``repair_timing -recover_power``) resized no cell on this layout. Taken
  back by path alone, sizing cost timing that the threshold stage then lacked (r14t1s, r14t1z); with the cells on a
  failing path's nets taken back too it gave 0.04 mW over threshold recovery alone (r14t1w against r14t1).

Release 1.4 layout
------------------

``make r14-final`` at commit cf817ea (run r14a) builds ``build/r14``. The first stage after the tree logs::

    vt recovery: 16013 candidates, margin 30.0 ps, worst setup 28.9 ps
    vt recovery: 11701 cells swapped
    size recovery: 6446 candidates, margin 30.0 ps, worst setup 29.7 ps
    size recovery: 2474 cells swapped

and the stage on the routed layout::

    vt recovery: 1673 cells swapped

The flow's final timing (``build/r14/flow/final_func.rpt``)::

    slow  setup worst      6.1 ps  tns        0.0 ps  failing endpoints 0
    slow  hold  worst     10.1 ps  tns        0.0 ps  failing endpoints 0
    fast  setup worst    193.3 ps  tns        0.0 ps  failing endpoints 0
    fast  hold  worst      6.7 ps  tns        0.0 ps  failing endpoints 0

Standard cells by flavour (``make r14-vt-shares``), fill, decap and taps aside:

================================= ======= ============== ============= ==============
database                          cells   LVT            SLVT          RVT
================================= ======= ============== ============= ==============
release 1.3.1, final              58,675  57,960 (98.8%) 715 (1.2%)    0
release 1.4, after the tree       60,277  19,705 (32.7%) 2,864 (4.8%)  37,708 (62.6%)
release 1.4, first recovery       61,149  8,004 (13.1%)  3,083 (5.0%)  50,062 (81.9%)
release 1.4, after the ECO        61,192  8,004 (13.1%)  3,083 (5.0%)  50,105 (81.9%)
release 1.4, final                61,192  6,331 (10.3%)  3,083 (5.0%)  51,778 (84.6%)
================================= ======= ============== ============= ==============

Breakdown of release 1.4 (``make r14-breakdown``, run r14a, mW):

===================== ======= ========= ========= ======= ==================
class                 cells   full load partial   idle    against 1.3.1
===================== ======= ========= ========= ======= ==================
clock tree buffers    944     3.088     1.419     0.841   -0.380
clock gates           147     0.150     0.091     0.060   +0.001
flops                 12,488  7.904     2.366     0.298   -0.906
logic                 40,490  7.820     2.454     0.208   -1.129
hold buffers          3,532   0.025     0.061     0.008   -0.002
repair buffers        1,658   0.743     0.275     0.033   +0.229
port, scan enable,    1,933   0.040     0.054     0.036   +0.001
ties and spares
standard cells        61,192  19.770    6.720     1.485   -2.186 (-10.0%)
===================== ======= ========= ========= ======= ==================

Leakage fell from 0.766 to 0.337 mW at full load (LVT 0.092, RVT 0.094, SLVT 0.152). The flops' internal power
fell by 0.60 mW and the logic's by 0.75 mW, the RVT cells' lower internal power. The lane's logic is 6.560 mW (7.528
before). The repair buffers rose by 629 (0.23 mW) and the SLVT cells by 2,368 (0.12 mW of leakage). We take them
to be the flow's setup repair answering the slower RVT cells at placement and after the tree, which was not examined
further. Hold buffers rose from 1,917 to 3,532, at 0.025 mW, also not examined.

Release 1.3.1 against release 1.4
---------------------------------

Release 1.3.1's figures are from record run rec7 and ``make r131-breakdown``, release 1.4's from record run rec8
and ``make r14-breakdown`` on the same final DEF (dd05b2be, built alike in the project's folder and in rec8's
clone). Power is the project's power check in mW.

=================================== ======================== ========================
figure                              release 1.3.1            release 1.4
=================================== ======================== ========================
full load: tree, gates, flops       3.468, 0.149, 8.810      3.088, 0.150, 7.904
full load: logic, hold, repair      8.949, 0.027, 0.514      7.820, 0.025, 0.743
full load: leakage                  0.766                    0.337
full load, partial, idle            21.956, 7.734, 2.095     19.770, 6.720, 1.485
partial and idle, of full load      35.2%, 9.5%              34.0%, 7.5%
sign-off ``cell_power_mw``          21.785                   19.571 (goal 20.04)
sign-off ``power_mw``               54.039                   51.822
standard cells, synthesized         58,675, 53,194           61,192, 53,194
cell area (sign-off)                9,612 um2                9,743 um2
flops behind clock gates            97.2% (97.9% without     97.2% (12,228 of 12,586;
                                    the spares)              97.9% without them)
``core_clk`` tree: buffers, leaves  697, 590                 903, 796
``core_clk`` tree: wire, slew       24,327 um, 35.2 ps       24,995 um, 45.0 ps
Vt: LVT, SLVT, RVT                  98.8%, 1.2%, 0           10.3%, 5.0%, 84.6%
setup at SS, func / shift           +59.5 / +785.7 ps        +15.0 / +634.0 ps
hold at FF / SS                     +5.4 / +17.9 ps          +4.9 / +7.2 ps
port skew, ``core_clk`` at SS       11.6 ps                  11.4 ps
static drop, VDD                    0.80%                    0.80% (5.05 mV)
=================================== ======================== ========================

Setup slack fell from +59.5 to +15.0 ps at SS, as the recovery stages spend the slack above their margins, and the
routed stage's 12 ps margin holds against sign-off's timing. The worst hold at SS and FF is an input path
(``in_prim[386]`` to ``u_intake.inc_mask_q[2]``).

Sign-off and own checks
-----------------------

Record run rec8, ``make signoff-r14 SIGNOFF_FLAGS='--record -j 5'`` from a fresh clone of d373fbf with an empty
build folder, built every layout it needs and ended::

    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS bushtit_vmc-r14: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with ``cell_power_mw 19.571 (at most 20.04)``, bench 16 of 16, lines and branches 99.8% and 98.4%, mutants 30 of 30
and 20 of 20 in control, gate simulation 24 of 24, 0 judged DRC markers in 59 of 294 windows, and LVS clean. An
earlier clone of cf817ea stopped before sign-off, because the layout picture's script read no RVT LEF. d373fbf
gave that script the release's settings, and the final DEF was the same in both clones.

Release 1.4's own checks (``make r14-own-checks``) passed in the project's folder on the same final DEF: the
floorplan check with the spare rules (reach 19.899 um, 1,519 tied inputs), the scan shift through all eight chains
(1,771 flops in chains 0 to 6 and 85 in chain 7, 98 spare flops off them), reset, power (above), gating and Vt (LVT
10.3%, SLVT 5.0%, RVT 84.6%), isolation (no multiplier input toggles when idle) and the clock tree. Release 1.4's
placed and final netlists are equal to its RTL (``make r14-equiv-place``, ``r14-equiv-final``), and the bad input of
``make r14-equiv-final-fail`` was found not equal. The trace compare (``make r14-trace``) found every port equal in
14 of 14 runs, and ``make r14-trace-fail`` failed on each of its bad inputs (doc/own_checks.rst).

Release run rel6
----------------

Run rel6 judged every release at the release bars, from fresh clones with empty build folders under the project's
parent folder, so that the lock check ran in each. Release 1.4 was judged at 67459cc, which adds rec8's record to
d373fbf's files, with ``make signoff-r14 SIGNOFF_FLAGS='--release -j 4'``, its views check and ``make
r14-equiv-final``. The other releases were judged at cf817ea, whose files build them as d373fbf's do: releases 1.0
and 1.1 in one clone (``make final``, sign-off of ``signoff/bushtit_vmc.toml`` with ``--release``, ``make
own-checks``, ``make signoff-r11`` and both views checks), and releases 1.2, T1.0, 1.3 and 1.3.1 in one each
(``make signoff-r12``, ``signoff-tall``, ``signoff-r13`` or ``signoff-r131`` with ``--release``, then the views
check).

Up to five sign-off runs went side by side, and the machine ran out of memory four times. The kernel stopped two
routing tiles (openroad, 6.5 GB each), whose checks then failed with ``openroad exited with -9`` in the runs of
releases 1.2 and 1.3, and later the whole sign-off of release 1.1 (python, 6.5 GB) and a second whole run of release
1.2. Those runs were started again in their clones, three or four at a time, and a run of release 1.2 that was held
for memory was stopped by hand and started again. Each sign-off below is the whole run that ended.

======== =========== ================================================ ============= ==============================
release  commit      sign-off with ``--release``                       own checks    views check
======== =========== ================================================ ============= ==============================
1.0      cf817ea     ``SIGNOFF PASS``, 29 checks, record 21 of 21      passed        passed
1.1      cf817ea     ``SIGNOFF PASS``, 30 checks, record 21 of 21      passed        passed
1.2      cf817ea     ``SIGNOFF PASS``, 30 checks, record 21 of 21      passed        passed
T1.0     cf817ea     ``SIGNOFF PASS``, 29 checks, record 21 of 21      passed        passed
1.3      cf817ea     ``SIGNOFF PASS``, 30 checks, record 21 of 21      passed        passed
1.3.1    cf817ea     ``SIGNOFF PASS``, 30 checks, record 21 of 21      passed        passed, LEF equal to 1.0's
1.4      67459cc     ``SIGNOFF PASS``, 30 checks, record 22 of 22      passed        failed on 4 verdicts (below)
======== =========== ================================================ ============= ==============================

Every synthesized netlist and final DEF was rebuilt byte for byte (sha256, first 8 digits):

======== ================================== ========== =====================
release  file                               rel6       released
======== ================================== ========== =====================
1.0      ``build/syn/bushtit_vmc.v``        c4ea774f   c4ea774f
1.0      ``build/flow/final.def``           996a4c97   996a4c97
1.1      ``build/r11/syn/bushtit_vmc.v``    7a068a74   7a068a74
1.1      ``build/r11/flow/final.def``       e8493b84   e8493b84
1.2      ``build/r12/syn/bushtit_vmc.v``    bc8272ef   bc8272ef
1.2      ``build/r12/flow/final.def``       71afb3b3   71afb3b3
T1.0     ``build/tall/flow/final.def``      8472badb   8472badb
1.3      ``build/r13/flow/final.def``       92ed0206   92ed0206 (rec6)
1.3.1    ``build/r131/syn/bushtit_vmc.v``   63308fbb   63308fbb (rec7)
1.3.1    ``build/r131/flow/final.def``      77d67a83   77d67a83 (rec7)
1.4      ``build/r14/flow/final.def``       dd05b2be   dd05b2be (rec8)
======== ================================== ========== =====================

Release 1.3.1's views check passed with the LEF equal to release 1.0's in size, pins, layers, shapes and order, so
the open item of run record 16 is closed by commit eedc415, which builds the change's routed database without
reading the spliced DEF back whole. ``make r131-equiv-final`` proved its final netlist equal in 166 s. The views
checks of releases 1.0 and 1.1 ended and passed.

Release 1.4's views check failed on four verdicts. The LEF adds obstructions on RVTN and RVTP, the RVT cells'
implant layers, to release 1.0's, and at SS three port slacks of the Liberty model lie more than the check's 10 ps
from the flat timing::

    views: FAIL obstruction layers [..., 'RVTN', 'RVTP', ...], reference [...]
    views: FAIL SS in_valid max slack: model 67.3 ps, flat 78.0 ps, more than 10 ps apart
    views: FAIL SS ahb_hready max slack: model 1051.5 ps, flat 1061.8 ps, more than 10 ps apart
    views: FAIL SS ahb_hready min slack: model 96.5 ps, flat 114.8 ps, more than 10 ps apart

The LEF's size, pins and order equal release 1.0's, and every other comparison lies within the 10 ps, the largest
being ``ahb_hready``'s min slack at FF (9.2 ps) and ``in_valid``'s max slack at FF (6.0 ps). In the three that fail
the model is pessimistic. Their cause was not found in this run and the item stays open.

CI
--

Run ci7, ``.ci/run`` from a fresh clone of 4ead541 with an empty HOME, on the machine with nothing else running
once run rel6 had ended, passed 45 steps with none failed in 1,808 s (30.1 minutes). Release 1.4's steps are its
placement with spares (started beside release 1.3's), the floorplan and placement checks with their two bad inputs,
equivalence at placement and early sign-off, and the trace compare with its bad inputs. Before them, CI took 21
minutes idle (run record 14).

Not run or not met
------------------

- Release 1.4's views check fails on the four verdicts above.
- The causes of the added repair buffers, SLVT cells and hold buffers (about 0.35 mW in all) were not examined.
- The trial layouts' timing figures were lost with the machine that ran them.
- The RVT input's own checks (``make rvt-own-checks`` and ``rvt-checks-fail``) ran on release 1.3.1's files before
  this run record and were not run again; release 1.4's own checks ran on its own RVT cells.
- For every release, SRAM timing and power are estimates from typical-only views and assumed power, DRC is sampled
  in 59 of 294 windows, and capture mode and ATPG are not done.

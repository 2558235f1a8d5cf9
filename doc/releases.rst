BUSHTIT-VMC releases
====================

``bushtit_vmc`` is released as one flat ASAP7 hard macro in two lines. The 1.x line keeps release 1.0's outline and
pins: release 1.1 adds the per-view winding bit as a functional ECO on release 1.0's layout, release 1.2 is a 1.2 GHz
speed grade of release 1.1 laid out again as a drop-in, and release 1.3 lays release 1.1 out again at 1.0 GHz with
spare cells, on which release 1.3.1 adds KEEP_ZERO in metal alone. Release 1.4 lays release 1.3.1 out again with
less standard-cell power. Derivative T (release T1.0) is release 1.1's
function in a tall outline, a part of its own. The function of each release is given in the specification
(Releases), and the commit of each in the README's table of releases.

A plain clone holds no tags, so each release is named by its commit. A tag ``v1.0`` marks release 1.0 where tags are
fetched. Releases 1.0, 1.1 and 1.2 build byte for byte as released at every later commit (run record 14 gives the
hashes of run rel4). Commits after b0e30b6 change records and documents, the testbench, its bench runs and release
1.1's bench patch (run record 13), the hand-off SPEF of every release's views (run record 14), and add derivative T,
with ``rtl/`` and the design descriptions unchanged. Commits after b7412b6 change records and documents, and CI's
order of steps. Commit 2030a0c adds an extra bench to every sign-off configuration and three steps to CI, with
``rtl/``, the locked bench and the design descriptions unchanged (run record 18). In release 1.4's release run (rel6) every release's synthesized netlist and final DEF was rebuilt
byte for byte from fresh clones (run record 17).

Release 1.4
-----------

.. image:: ../runs/img/r14_final.png
   :alt: routed layout of release 1.4

Release 1.4 is release 1.3.1's function with less standard-cell power (specification, Release 1.4). Its RTL is
release 1.3.1's patched RTL with the patches in ``eco/r14``, of which there are none, since the breakdown of release
1.3.1's power found no lever in the RTL (design review P1). It is laid out again from release 1.3.1's synthesis on
release 1.3's floorplan and spare rules, as a drop-in for release 1.0. ``make r14-final`` builds it in ``build/r14``.

``flow/r14_settings.tcl`` adds to release 1.3's settings the kit's RVT LEF and Liberty at SS and FF, RVT fill, a
clock tree of BUFx4f, BUFx6f and BUFx8 (release 1.3 drove the leaves with BUFx12f), and two recovery stages. After
the tree, ``flow/r14_power.tcl`` swaps LVT cells to RVT and then cuts drive strengths where setup slack at SS stays
above 30 ps on estimated wires, and repairs hold at FF after. After the ECO, ``flow/r14_eco_power.tcl`` swaps more
cells to RVT on the routed layout down to 12 ps. Both leave the clock network and every ``spare_*`` cell alone
(``flow/recovery.tcl``). Run record 17 gives the breakdown, the attempts and the figures below.

``signoff/bushtit_vmc_r14.toml`` includes release 1.3's locked limits, freezes ports, pins, pin order and outline
against release 1.0's final DEF, and holds the goal ``cell_power_mw`` (``power_mw - macro_power_mw``) at most 20.04
mW, 0.92 times release 1.3.1's 21.785 mW from record run rec7.

=============================== ================================================ ==============================
figure                          release 1.4 (rec8, own checks)                   release 1.3.1 (rec7)
=============================== ================================================ ==============================
standard-cell power, own check  19.770 mW full load, 6.720 partial (34.0%),      21.956, 7.734 (35.2%),
                                1.485 idle (7.5%)                                2.095 (9.5%)
``cell_power_mw``, sign-off     19.571 mW (goal at most 20.04)                   21.785
``power_mw``, sign-off          51.822 mW                                        54.039
setup at SS, func / shift       +15.0 / +634.0 ps                                +59.5 / +785.7 ps
hold at FF / SS                 +4.9 / +7.2 ps                                   +5.4 / +17.9 ps
port skew, ``core_clk``         11.4 ps                                          11.6 ps
static drop                     0.80% VDD, 0.74% VSS                             0.80%, 0.74%
Vt (LVT, SLVT, RVT)             10.3%, 5.0%, 84.6%                               98.8%, 1.2%, 0
flops behind clock gates        97.2% with the spare flops, 97.9% without        the same
cells placed, synthesized       61,192, 53,194                                   58,675, 53,194
cell area                       9,743 um2                                        9,612 um2
bench, coverage, mutants        16 of 16; 99.8%, 98.4%; 30 of 30, 20 of 20       the same
DRC and LVS                     0 markers in 59 of 294 windows, LVS clean        the same
=============================== ================================================ ==============================

Closed:

- every target of release 1.4 (specification, Release 1.4): power at full load, partial and idle, the sign-off goal,
  and every bar of release 1.3, in record run rec8 (``SIGNOFF PASS`` with 29 checks) and its own checks, and again
  in release run rel6 at 67459cc (``SIGNOFF PASS`` with 30 checks, record 22 of 22)
- ports, pins, pin order and outline equal to release 1.0's final DEF (sign-off frozen check)
- equivalence of the placed and final netlists with the RTL, with RVT Liberty read, and its bad input
- the trace compare of release 1.3.1's RTL and release 1.4's, every port on every edge of both clocks, and its bad
  inputs

Open, with the reason:

- The views check of release 1.4 (run rel6) failed on four verdicts. The LEF adds obstructions on the RVT implant
  layers RVTN and RVTP to release 1.0's, since the block now holds RVT cells, so it is not equal to release 1.0's LEF.
  Its size, pins and pin order are. At SS the Liberty model gives 10.7 ps less max slack than the flat timing at
  ``in_valid``, and 10.3 and 18.3 ps less max and min slack at ``ahb_hready``, against the check's 10 ps. The model
  errs on the safe side there, and the cause was not found (integration notes, Release 1.4).
- The recovery raised the repair buffers by 629 and the SLVT cells by 2,368 over release 1.3.1, and the hold
  buffers from 1,917 to 3,532. Together they cost about 0.35 mW, and their causes were not examined.
- The trial layouts' timing figures were lost with the machine that ran them; their power is in run record 17.

Release 1.3.1
-------------

Release 1.3.1 adds KEEP_ZERO, bit 8 of CURRENT_VERSION, to release 1.3 (specification, Setup and Releases 1.3 and
1.3.1, and the interface document, Register map). It is made on release 1.3's final layout in metal alone: the
change's cells are release 1.3's spares, and no cell is added, removed, moved or resized. ``eco/r131/rtl.patch``
applies after release 1.1's patches to a copy under ``build/r131/src``, and ``make r131-syn`` synthesizes the patched
RTL, with which sign-off and ``make r131-equiv-final`` compare the changed layout. ``make r131-final`` builds the release in
``build/r131`` from ``build/r13/flow/final.odb``:

- ``flow/r131_change.tcl`` maps the patched RTL onto spares by hand. The nets of release 1.3 are found by the
  register pins that they reach, and each cell that the change edits is checked against its master and inputs
  first, so that the change stops on a different base.
- ``flow/r131_patch.tcl`` takes each spare by role, the free one nearest the cells that it serves, connects it, and
  writes the connected spares to ``build/r131/flow/eco_spares.txt`` and the chain list, which it traces from each
  scan input.
- ``flow/r131_route.tcl`` routes only the 53 nets whose pins changed (``build/r131/flow/eco_nets.txt``), in a
  session read from DEF with every other wire held, and its wiring is spliced into the change's DEF.

``signoff/bushtit_vmc_r131.toml`` includes release 1.3's locked limits and freezes ports, pins, pin order, outline,
the cells and fill, and the layers M8, M9, V7 and V8 against release 1.3's final DEF, with goals of 0 for cells
added, removed, resized and moved and at most 53 nets rerouted (design review S3).

Mapping
~~~~~~~

23 spares of six clusters carry the change, as run r131a's ``eco_spares.txt`` lists them:

=========================== ====================================== =================================================
function                    spares                                 connection
=========================== ====================================== =================================================
KEEP_ZERO register          ``spare_47_ff0`` (scan flop)           CURRENT_VERSION's gated clock and scan enable, D
                                                                   from CULL_BACK bit 8's D (write data bit 8 with
                                                                   the reset applied), in chain 0 between
                                                                   ``cur_version[1]`` and ``cur_version[0]``
read data bit 8             ``spare_43_oai``, ``spare_43_inv1``    the KEEP_ZERO term added to the read multiplexer
                                                                   of ``bridge_rdata[8]`` for word 0
cull select                 ``spare_45_nor0``, ``spare_45_aoi``,   the cull gate's zero and back-face inputs both
                            ``spare_45_inv0``                      take KEEP_ZERO for a zero-area copy and the
                                                                   back-face term otherwise
area sign                   ``spare_48_nor0``                      ``area_r[31]`` takes the sign only for D != 0
area exponent, 23 to 30     16 cells of clusters 46, 48 and 42     each bit ANDed with D != 0, by a NAND2 (or an
                            (NAND2 or OAI22, INV or XOR2)          OAI22) and an inverter (or an XOR2 with one
                                                                   input high) from one cluster
=========================== ====================================== =================================================

Each spare lies 1.0 to 26.1 um from the cells that it serves. The farthest are ``spare_42``'s four cells, for area
bits 29 and 30. ``scripts/spare_connections.py`` (``make r131-spares``) holds the connected spares in the final DEF
against that list, and ``make r131-checks-fail`` gives it, and the DEF compare, a list short by one entry.

Chain 0 holds 1,771 flops, one more than in release 1.3, and every other chain is as long as before
(``build/r131/flow/scan_chains.txt``, run r131a).

Changed masks
~~~~~~~~~~~~~

The DEF compare of run r131a (``build/r131/flow/compare.txt``) reads:

- cells: 143,759 at the start, none added or removed
- nets: 63,183 at the start, 63,153 byte for byte the same, 30 changed and 23 new, the 53 of the change's list
- supply grid (special nets): the same

=========== ======================== =========== ========================
layer       shapes or vias changed   layer       shapes or vias changed
=========== ======================== =========== ========================
M1          193                      V1          193
M2          929                      V2          336
M3          795                      V3          137
M4          313                      V4          58
M5          126                      V5          15
M6          29                       V6          4
M7          6
=========== ======================== =========== ========================

The masks that change are therefore M1 to M7 and V1 to V6. M8, M9, V7 and V8, which carry the supply mesh and pins,
are unchanged. The DEF compare does not judge placement. That no cell moved or changed its master is shown by the sign-off
frozen check of run r131try (see below).

Timing before and after
~~~~~~~~~~~~~~~~~~~~~~~

``make r131-timing`` times release 1.3's and release 1.3.1's final layouts alike: every sink of CURRENT_VERSION's
gated clock net, the changed endpoints and the port groups. From run r131a's ``timing_compare.txt``, in ps:

================================= ============= ============= ============= =============
endpoint                          1.3 FF hold   1.3 SS setup  1.3.1 FF hold 1.3.1 SS setup
================================= ============= ============= ============= =============
``spare_47_ff0/D``                none          none          +43.1         +582.4
``spare_47_ff0/SI``               none          none          +39.6         +814.6
``cur_version[0]/D``              +48.9         +577.9        +41.3         +589.9
``cur_version[0]/SI``             +39.0         +817.4        +36.7         +824.6
``cur_version[1]/D``              +48.7         +577.7        +41.3         +589.6
``cur_version[1]/SI``             +13.0         +853.4        +5.7          +866.6
``bridge_rdata[8]/D``             +35.6         +566.2        +35.9         +493.9
``rec_valid_q/D``                 +57.7         +504.0        +57.4         +444.1
``cull_valid_q/D``                +41.8         +533.7        +41.8         +479.3
record gate enable                +115.6        +416.3        +115.7        +356.3
``area_r[23]/D`` to ``[30]/D``    +23.6 to 28.1 +461.2 to     +36.9 to 51.6 +389.4 to
                                                654.2                       617.9
``area_r[31]/D``                  +26.5         +812.6        +38.2         +705.0
================================= ============= ============= ============= =============

The port groups read the same FF hold before and after (from 7.2 ps on the AHB inputs to 60.2 ps on the intake
outputs). With the new sink on CURRENT_VERSION's gated clock net, the scan input of ``cur_version[1]``, a path from
the previous flop of the chain with no cell, loses 7.3 ps of FF hold and becomes the block's worst FF hold in the
flow. The flow's final timing of release 1.3.1 reads +53.2 ps of setup at SS and +5.7 ps of hold at FF in the
functional mode, and +783.3 and +5.7 ps in the shift mode (``build/r131/flow/final_func.rpt`` and
``final_shift.rpt``).

Run r131try judged the change's final DEF with every check of ``signoff/bushtit_vmc_r131.toml`` but the function
checks, and every check that it ran passed (run record 16):

=============================== ================================================ ==============================
figure                          release 1.3.1 (r131try)                          release 1.3 (r13try, rec6)
=============================== ================================================ ==============================
cells added, removed, resized,  0, 0, 0 and 0, against goals of 0
moved
nets rerouted                   53, against a goal of at most 53
frozen                          ports, pins, pin order, outline, base layers,
                                and M8, M9, V7 and V8 unchanged
setup, func, SS                 +59.5 ps                                         +59.5 ps
hold, func, FF / SS             +5.4 / +17.9 ps                                  +7.1 / +22.2 ps
setup, shift, SS                +785.7 ps                                        +785.8 ps
equivalence                     passed, with the patched synthesis
DRC and LVS                     0 markers in 59 of 294 windows, LVS clean        the same
=============================== ================================================ ==============================

Closed:

- the frozen figures of the metal-only change and its timing, equivalence, DRC and LVS at sign-off (run r131try)
- the change in metal alone, with no cell added or removed and every net outside the change's list byte for byte as
  in release 1.3 (DEF compare, run r131a)
- the flow's timing at SS and FF in both modes, and the before and after table of the changed clock net's sinks and
  endpoints, with the port groups unchanged
- the own checks (``make r131-own-checks``) on run r131a's final layout. Every chain shifts with no mismatch,
  chain 0 with 1,771 flops, and 97 spare flops stay off the chains. The clock-tree check takes 97 of the 98 spare
  flops as expected unclocked sinks and the used one as an ordinary sink. With the 97 free spare flops counted
  ungated, 97.2% of flops are gated. Power reads the figures of release 1.3, and isolation and reset pass.

Record run rec7, ``make signoff-r131 SIGNOFF_FLAGS='--record -j 5'`` from a fresh clone, ended ``SIGNOFF PASS``
with 28 checks, the function checks on the bench for KEEP_ZERO included: 16 of 16 bench items, lines and branches
99.8% and 98.4%, 30 of 30 mutants and 20 of 20 in control, and gate simulation 24 of 24. Its own checks passed
(run record 16).

Open, with the reason:

- The change needs 13 new masks (M1 to M7, V1 to V6). M6, M7, V5 and V6 change only because three rerouted nets had
  wiring there in release 1.3. A change that keeps the old wiring of the nets it extends was not tried.
- The estimate of 15 to 20 spare cells was exceeded: the change takes 23, since the nine AND gates of the area's sign
  and exponent take two spares each.

Closed after release, in release 1.4's work:

- The project's own equivalence run (``make r131-equiv-final``) gave no answer at release. It used up its budget in
  the search for a relation between the registers, since the KEEP_ZERO register is a spare flop with another name.
  Since commit 065666b the checker's copy of the netlist names that flop by its register and leaves out the tied
  spares, and the run proves the final netlist equal in 35 s. ``make r131-equiv-final-fail`` finds a copy with two
  inputs of the read-back spare swapped not equal (doc/own_checks.rst, Equivalence of release 1.3.1).
- Run rel5 judged release 1.3.1 at the release bars at commit d066c5b: ``SIGNOFF PASS`` with 29 checks, its record
  matched 21 of 21, and its own checks passed. Its views check failed on one verdict: the LEF listed the supply pins
  ``VDD`` and ``VSS`` first, where release 1.0's lists them last, because the change's database was read back whole
  from its spliced DEF. Since commit eedc415 the routed database is release 1.3's patched database with only the 53
  routed nets' wiring read from that DEF, so it keeps release 1.3's pin order, and the final DEF is the same byte for
  byte (77d67a83). In run rel6 at cf817ea the views check passed, with the LEF equal to release 1.0's in size, pins,
  layers, shapes and order, and release 1.3.1's sign-off ended ``SIGNOFF PASS`` with 30 checks and its record
  matched 21 of 21 (run record 17).

Release 1.3
-----------

Release 1.3 is the production base of the 1.x line. It takes release 1.1's patched RTL, testbench, design description
and synthesis as they are, the netlist that derivative T also lays out, and lays them out again at 1.0 GHz in release
1.0's die, rows, macro places and pins, so it is a drop-in for releases 1.0 to 1.2 (specification, Releases 1.3 and
1.3.1). ``make r13-final`` builds it in ``build/r13``. The floorplan is release 1.2's, read from release 1.0's final
DEF with the pin placer off, ``flow/r13_settings.tcl`` gives the SRAMs' M5 straps the grade's 2.16 um pitch with M8,
M9 and the supply pins as released, and release 1.0's stage scripts run from the clock tree on.
``signoff/bushtit_vmc_r13.toml`` includes the release's locked limits (``signoff/bushtit_vmc_r13.limits.toml``, with a
static drop bar of 1.5%) and freezes ports, pins, pin order and outline against release 1.0's final DEF.

What is new is the spare cells, kept for later changes in metal alone.

Spare cells
~~~~~~~~~~~

``flow/spares.tcl`` places 49 clusters of 16 cells, 784 cells in all. They are made after the first placement and
the scan stitch, so that no chain holds them, and placed FIRM (FIXED in DEF) before the timing-driven placement and
the clock tree. Each cluster is two rows of cells, 3.7 um wide:

================== ============================ =========== ==========
role               cell                         per cluster tied to
================== ============================ =========== ==========
scan flop          ``SDFHx1_ASAP7_75t_L``       2           low
inverter           ``INVx1_ASAP7_75t_L``        2           low
NAND2              ``NAND2x1_ASAP7_75t_L``      2           high
NOR2               ``NOR2x1_ASAP7_75t_L``       2           low
AOI22              ``AOI22x1_ASAP7_75t_L``      1           high
OAI22              ``OAI22x1_ASAP7_75t_L``      1           low
XOR2               ``XOR2x1_ASAP7_75t_L``       1           low
buffer             ``BUFx2_ASAP7_75t_L``        1           low
buffer             ``BUFx4_ASAP7_75t_L``        1           low
hold delay         ``HB1xp67_ASAP7_75t_L``      1           low
tie low, tie high  ``TIELOx1``, ``TIEHIx1``     2
================== ============================ =========== ==========

Every cell is LVT. The flops are the design's scan flop, and the delay cell is the one that the flow's hold repair
uses most, so that a change can repair its own hold. Every input, the flops' clock pins and scan enables included,
is tied to the cluster's own tie cell, and every output is open. The combinational spares, the tie cells and the tie
nets are dont_touch. The flops are not, because a dont_touch flop stops the tree builder.

Cells are named ``spare_NN_ROLE`` (``spare_00_ff0`` to ``spare_48_tiehi``), and the tie nets ``spare_NN_lo`` and
``spare_NN_hi``. Clusters are numbered from south to north, and from west to east in a row. Their centres are listed
in ``build/r13/flow/spares.txt``.

Every placement site of the logic region, the rows less the macro channels, must lie within 20 um, Manhattan, of a
cluster's centre. The flow judges this at sites sampled every 1.08 um along every second row, 30,332 sites in run
r13a, and stops if one is out of reach. The clusters start from a staggered lattice of 34 by 17 um, each point
moved to the nearest place on the rows clear of the channels, the taps, the other clusters and a band of 6 um along
the die's edges, which carry the pins and their escapes. In run r13a 36 clusters came from the lattice, 13 were
added for sites out of reach, and none was dropped as redundant.

Figures with and without spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's own checks (``make r13-own-checks``) were run on run r13a's final layout, which rec6 rebuilt byte for byte.
Their figures, and the flow's own, with and without the spares:

======================================= ================ ================ =============================================
figure                                  without spares   with spares      source
======================================= ================ ================ =============================================
placed cells                            57,891           58,675           run r13a, ``build/r13/flow/final_func.rpt``
                                                                          (the 784 spares taken off)
starting utilization                    53.9%            54.3%            run r13a's floorplan stage; the spares' 95.7
                                                                          um2, from the cells' sizes, over the core's
                                                                          27,014 um2
flops behind clock gates                97.9% (12,227    97.2% (12,227    own gating check, spare flops counted
                                        of 12,487)       of 12,585)       ungated
SLVT share                                               1.2% (715 of     own gating check
                                                         58,675)
leakage in the power runs: full,                         0.766, 0.827,    own power check, SS; the spares' own
partial, idle (mW)                                       0.857            0.0083 mW is about 1% of it in each run
======================================= ================ ================ =============================================

The spares add 0.35 points of utilization. Release 1.1's netlist on derivative T's layout placed 57,888 cells
(run rec5), three fewer than release 1.3 without its spares. The power check gives standard-cell power of 21.96 mW
at full load, 7.73 mW at partial load (35.2%) and 2.10 mW idle (9.5%), and 53.9 mW with the SRAMs (estimate).
Sign-off's full-load power run, whose netlist also holds the spares, reads 1.53 mW of leakage in its 54.0 mW (run
r13try). The two leakage figures differ as they did for release 1.0, whose power check read 0.77 mW at full load
(run record 10) and sign-off 1.53 mW (run rel4). The scan check shifts all eight chains with no mismatch and lists
the 98 spare flops off the chains. The clock-tree check takes the 98 spare flops as expected unclocked sinks, and
the isolation and reset checks pass.

Timing
~~~~~~

The flow's final timing in run r13a (``build/r13/flow/final_func.rpt`` and ``final_shift.rpt``) reads +53.3 ps of setup at SS
and +7.2 ps of hold at FF in the functional mode, and +783.3 and +7.2 ps in the shift mode. The scan chains are
stitched again by location: chain 0 holds 1,770 flops, chains 1 to 6 hold 1,771 each, and chain 7 holds the 85
``fab_clk`` flops (``build/r13/flow/scan_chains.txt``).

Sign-off
~~~~~~~~

Run r13try judged the layout built from the files of commit 5839df4 with the sign-off command's whole run on
``signoff/bushtit_vmc_r13.toml``. It passed 29 checks and failed only the record, since ``runs/signoff.csv`` had no
row for release 1.3. Run rec6, the record run from a fresh clone of commit e716003, ended ``SIGNOFF PASS`` with 28
checks and the same figures. The end of r13try's output::

    PASS  frozen       4 of 4 items passed, 482 s
    PASS  ir           2 of 2 items passed, 3873 s
    PASS  mutants      2 of 2 items passed, 4104 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL bushtit_vmc-r13 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

============================== ======================================== =====================================
figure                         release 1.3 (r13try, rec6)               release 1.1 (rel2)
============================== ======================================== =====================================
setup, func, SS                +59.5 ps                                 +90.5 ps
hold, func, FF / SS            +7.1 / +22.2 ps                          +3.3 / +14.6 ps
setup, shift, SS               +785.8 ps                                +710.9 ps
port skew, core_clk, SS        11.6 ps                                  13.8 ps
static IR drop, VDD / VSS      0.80% (5.05 mV) / 0.74%                  1.48%
power at full load, SS         54.0 mW, 1.53 mW of it leakage           54.42 mW
DRC windows, markers judged    59 of 294, 0                             59 of 294, 0
coverage, lines / branches     99.8 / 98.4%                             99.8 / 98.4% (rec4)
mutants, all / control         30 of 30, 20 of 20                       30 of 30, 20 of 20 (rec4)
placed cells                   58,675, 784 of them spares               58,129
============================== ======================================== =====================================

The worst setup path is the one that the flow finds, from ``u_setup.x1_q[0]`` through the carry chain of an edge
magnitude to ``u_setup.b0_mag_e[22]``. The worst FF hold is a scan path with no cell, ``u_intake.skid_prim[319]`` to
the scan input of ``skid_prim[323]``. The frozen check found ports, pins, pin order and outline equal to release
1.0's final DEF. Every register clock pin that can switch takes a clock of the constraints (crossings check), so the
spare flops, whose clock pins are tied, pass sign-off as they are.

Closed:

- the layout with its spares, every sampled logic site within 20 um of a cluster's centre (run r13a)
- the own checks on that layout: scan, reset, power, gating and SLVT, isolation and clock tree, with the spare
  flops off the chains and taken as expected unclocked sinks (design review S2)
- equivalence of the placed netlist, with its spares, with release 1.1's RTL (``make r13-equiv-place`` on run r13a's
  placement)
- every sign-off check but the record, the drop-in against release 1.0's final DEF included, and the drop at 0.80%
  against the release's 1.5% (run r13try)

Open, with the reason:

- Nothing of the release run. Run rec6, its record run (``--record``) from a fresh clone of commit e716003, ended
  ``SIGNOFF PASS`` with 28 checks and every figure of r13try. Run rel5, the release run at commit d066c5b
  (``make signoff-r13 SIGNOFF_FLAGS=--release``), ended ``SIGNOFF PASS`` with 29 checks and its record matched 21 of
  21, and the own checks (the floorplan check with the spare rules among them) and the views check passed there,
  with the LEF equal to release 1.0's (run record 16).
- The count window of the spare rule (45 to 50 clusters) is an estimate from the lattice, not a bound.
- Setup at SS is 31 ps below release 1.1's. The worst path now runs through an edge magnitude in setup, where
  releases 1.0 and 1.1 had it in the viewport. It meets the target, and the cause has not been traced.

Release T1.0
------------

.. image:: ../runs/img/tall_final.png
   :alt: routed layout of release T1.0

Derivative T takes release 1.1's RTL, testbench, design description and synthesis as they are, and lays them out
again for the tall slot of the six-cluster die (specification, Derivative T). ``make tall-final`` builds it in
``build/tall``, with its own settings in ``flow/tall_settings.tcl`` read after release 1.0's. The outline is sized from
the netlist at 54% and 1.5 times as tall as it is wide: a 134.1 x 201.2 um core in a 136.3 x 203.3 um die. The six
SRAMs stand in one row against the north edge, the view-state macro at the west end beside the bridge, then the three
vertex macros, then the two 256x32 macros stacked in one column with one channel. The row's spare 6.6 um widens the
view-state macro's channel, whose 520 pins on a 47 um edge were the hottest region of the first global route. The
418 intake pins lie in name order over the whole north edge on M5 and M7, clear of the SRAMs' M5 straps, whose pitch
is the grade's 2.16 um from the first layout (design review T1). Release 1.0's stage scripts run from the clock tree
on. ``signoff/bushtit_vmc_tall.toml`` includes the derivative's locked limits, whose static drop bar is 1.5%. The
floorplan check and the views check read the derivative's floorplan from ``flow/floorplans/T1.0.plan``, as releases
1.0 to 1.2 read release 1.0's from ``flow/floorplans/1.0.plan``, and ``RELEASE=T1.0`` selects its layout, sign-off
folder, floorplan and views (design review T2 and T3). Run record 14 gives the floorplans tried and the figures.

Release T1.0 is commit b7412b6. Its figures are from run rec5, the sign-off command's whole run with ``--record`` on
the derivative built from a fresh clone of commit 3b26ef5, which ended ``SIGNOFF PASS``, and the project's own checks
on the same layout (run record 14). Run rel4, the release run with ``--release`` and the views checks of all four
releases from fresh clones of commit b7412b6, gave the same figures and ended ``SIGNOFF PASS`` for releases 1.0, 1.1,
1.2 and T1.0. Release T1.0 was recorded with ``make signoff-tall SIGNOFF_FLAGS=--record``, since the earlier
releases' records stood. Run rel4 split the release run over three fresh clones of one commit, side by side:
releases 1.0 and 1.1 in one, 1.2 and T1.0 in one each (run record 14).

Closed:

- every check of the sign-off command at the release bars (run rel4, ``SIGNOFF PASS``, after run rec5 recorded its
  figures), with no open item in ``signoff/pending``, and every project check on the derivative's layout
  (``make tall-own-checks``): floorplan against its own description, scan through eight chains, reset, power with its
  three runs, gating and SLVT, isolation and clock tree
- the static drop at 0.76% against the derivative's 1.5%, and port skew at 11.8 ps
- the floorplan judged at the first placement and the first global route, with a congestion map of the macro row and
  its channels, and changed twice with a reason before detailed routing (run record 14)
- equivalence of the placed netlist with release 1.1's RTL (``make tall-equiv-place``, in CI)
- the hand-off views (``make views RELEASE=T1.0``), read back against the derivative's sign-off run and pin plan
  (``make views-check RELEASE=T1.0``), and shown failing on an intake pin moved off its edge and on release 1.0's pin
  plan (``make views-check-fail RELEASE=T1.0``)
- the floorplan check shown failing on the derivative's floorplan against release 1.0's description, on a stacked
  pair split apart and on an intake pin moved onto a strap (``make tall-check-floorplan-fail``), and an unknown
  ``RELEASE`` stopping make (``make release-unknown-fail``, in CI)
- releases 1.0, 1.1 and 1.2 building byte for byte as released: run rel4's synthesized netlists and final DEFs equal
  those of rel3 (run record 14)

Open, with the reason:

- The view-state macro's channel still has 41 gcells over capacity at the first global route, which the router's own
  repair clears. The macro's 520 pins on a 47 um edge need about 11 um of channel, and the core has no more width.
- The sixteen raster credit flops sit about 90 um north of their pins on the south edge, beside the scheduler that
  reads them. Every budget is met, with +166.2 ps of setup and +7.6 ps of FF hold on the credit inputs in the flow's
  timing, but the plan put them against the south edge.
- The hand-off SPEF is extracted by OpenROAD's extractor, as sign-off's is, and no longer by the layout tool, which
  reads about 13% more wire capacitance (``tools/README.rst``). The layout stages still time and repair on their own
  extraction. The views of every release change with it, while their layouts do not.

Release 1.2
-----------

.. image:: ../runs/img/r12_final.png
   :alt: routed layout of release 1.2

Release 1.2 takes release 1.1's RTL and testbench as they are. ``eco/r12/design.patch`` gives a copy of release 1.1's
design description ``core_clk`` at 0.833 ns, so that the sign-off command runs every bench run, the power window and
the IR activity at 1.2 GHz, and the functional SDC takes the period from ``CORE_PERIOD_PS``, which the grade's
configuration sets for the ``func`` mode. With the variable unset the SDC reads as released. ``make r12-final``
synthesizes at 833 ps and lays the grade out in ``build/r12``. Its floorplan takes die, core, rows, macro places and
every pin from release 1.0's final DEF, and the pin placer does not run. Release 1.0's stage scripts run from the clock
tree on, with the grade's own settings in ``flow/r12_settings.tcl``, which give the SRAMs' M5 supply straps half the
pitch. ``signoff/bushtit_vmc_r12.toml`` includes the same locked limits, freezes ports, pins, pin order and outline
against release 1.0's final DEF, and bounds the period at 0.8334 ns and the static drop at 1.5% (run record 12).

Release 1.2 is commit b0e30b6. Its figures are from run rel3: the sign-off command's whole run with ``--release`` on
the layouts built from a fresh clone of commit b0e30b6, which ended ``SIGNOFF PASS`` for releases 1.0, 1.1 and 1.2,
and the project's own checks and views checks on the same layouts (runs/README.rst, run record 12). Release 1.2 was
recorded with ``make signoff-r12 SIGNOFF_FLAGS=--record``, since the earlier releases' records stood.

Closed:

- every check of the sign-off command at the release bars, with no open item in ``signoff/pending``, and every project
  check on the grade's layout (``make r12-own-checks``): floorplan, scan through eight chains, reset, power at
  1.2 GHz, gating and SLVT, isolation and clock tree
- the drop-in: ports, pins, pin order and outline equal to release 1.0's (sign-off frozen check), and the LEF equal to
  release 1.0's (``make views-check``)
- every input class with a positive sum of SS setup and twice FF hold from the first placement on, and no RTL change
  (run record 12)
- the grade's drop at 0.90% against its 1.5%, with M8, M9 and the supply pins as released
- the Liberty views at 1.2 GHz, read back against the sign-off run (``make views-check``)

Open, with the reason:

- Timing margins are small: +1.7 ps of setup on the raster credit inputs at SS and +5.2 ps of hold at FF, on a scan
  input.
- One mutant survives at 833 ps in the release's own run: the bridge's write-data clock gate held open. The bench was
  locked for the grade, so no step was added (run record 12). The bench after the release catches it at every phase
  with a cut ``fab_clk`` cycle (run record 13).
- The grade's configuration bounds the drop by a ``[[goal]]`` on ``ir_drop_pct``, because the sign-off command refuses a
  second ``[limits]`` value for a figure that the locked limits set.
- The timer finds no common period of 833 and 2500 ps (``STA-1010``). No check rests on it, since every path between
  the clocks has a maximum delay without clock latency and no hold check.

Release 1.1
-----------

Release 1.1 leaves ``rtl/`` and ``tb/`` as released. Its RTL, reference model and testbench change are patches in
``eco/``, which ``make r11-src`` applies to a copy under ``build/r11``. ``make r11-final`` synthesizes the patched RTL,
copies the changed cones into release 1.0's final netlist (``scripts/eco_patch.py``), and runs the layout ECO on
release 1.0's ``final.odb``. The new cells go into fill beside their logic, and only the changed nets are routed, with
every other net held (run record 11). Its sign-off configuration, ``signoff/bushtit_vmc_r11.toml``, includes the same
locked limits and freezes ports, pins, outline, placement and clock tree against release 1.0.

Release 1.1 is commit a326184, and its figures are from run rel2 at that commit (run record 11). It was recorded with
``make final && make signoff-r11 SIGNOFF_FLAGS=--record``, since release 1.0's record stood.

.. image:: ../runs/img/r11_eco.png
   :alt: release 1.1 ECO: new cells circled in red, rerouted wires in yellow

Closed:

- every check of the sign-off command at the release bars for both releases, with no open item in ``signoff/pending``
- every project check on the ECO layout (``make r11-own-checks``), and release 1.1's views read back as a chip team
  would (``make views-check``)
- the frozen figures against the ECO's own lists (33 cells, 101 nets), and every net outside the list byte for byte
  as in release 1.0 (``flow/def_compare.py``)
- equivalence of the patched netlist with the patched RTL (``make r11-equiv-patch``), and of the ECO netlist with the
  patched synthesis and RTL (sign-off equiv and rtl)
- the new bench checks, shown failing on release 1.0's RTL (``make r11-bench-fail``, in CI)

Open, with the reason:

- The raster credit input reads +3.28 ps at FF against +3.40 ps in release 1.0. Its cells and wires are untouched.
  The budget's reference register moved with the new clock sinks, and a rerouted scan-enable net couples to its
  clock leaf (run record 11).
- Hold is repaired once, on placement estimates, before the ECO's routing. No endpoint needed a delay cell.
- The frozen comparison starts from release 1.0's final DEF, since the sign-off command can't read the layout
  tool's database, and it can't list the removed fill under ``except``, since it counts no fill.

Release 1.0
-----------

Release 1.0 is commit 473f430. Its run rel1 was made from a fresh clone with an empty build folder by
``make signoff SIGNOFF_FLAGS=--release`` and ``make views-check``. The release bars compared the figures with
``runs/signoff.csv``, which run rec1 wrote with ``--record`` on the commit before, from a fresh clone too. The sign-off
command takes the two options only in runs of their own. The layout equals that of run full5, byte for byte, and
``make final`` still rebuilds it.

Open for every release
----------------------

Each of these holds for every release, with the reason:

- SRAM timing and power are estimates. The kit has typical-only views and no power data for its SRAMs, so their
  timing carries a 10% derate each way and their power is assumed (3.0 or 1.5 mW a macro). The chip must time and
  power the block again with the real SRAMs, whose layout the GDS also lacks (they are empty cells there).
- DRC is sampled by the sign-off command, 59 of 294 windows. The kit has no sign-off DRC deck of its own.
- Capture mode and ATPG are not done. The block has no capture-mode constraints and no test patterns.
- Weak points of the bench and views, each listed in its run record:

  - the random start asserts both resets together at 0.1 ns; they rise apart in either order or together (run records
    08 and 13)
  - the synchronizer delay adds at most one edge, and runs only in the simulator, not in Verilator (run record 08)
  - at 833 ps the write-data gate held open shows only with a ``fab_clk`` cycle cut to 1.5 core cycles, twice the
    rate that the interface allows, which stands in for a synchronizer's extra cycle. With nominal synchronizers the
    core takes the word before the next ``fab_clk`` edge at every phase (run record 13). Run rec4 catches it so at
    every phase in every release.
  - the cut-cycle steps run in the ``reset`` run alone, and the mutant table by hand used its default seed (run record
    13)
  - the sign-off runs release the resets in one order (``fab_rst_n`` first), and the other two orders run only in the
    project's own bench runs (run record 13)
  - the phase counts cover the bench's address phases, not the bridge's internal crossings, and the random rise of
    ``core_rst_n`` in ``reset_traffic`` is kept off ``fab_clk`` edges but not off ``core_clk`` edges (run record 13)
  - the Liberty model reads ``ahb_hready`` setup 6.5 ps pessimistic at SS, for a reason not found, and covers the
    functional mode only (run record 09)
  - the winding test accepts either outcome for every copy of a view whose CULL_BACK bit changes until the write's
    OKAY, and checks no order between such copies (run record 11)
  - the bench sends no zero coordinate into a view whose offset lies on a rounding tie of the snap, so a fault of
    one unit in the viewport's frame for a zero product passes it. The extra bench
    ``tests/bench/vmc_zero_product_tb.sv`` sends such copies and catches that fault; CI runs it, and so do the
    coverage and mutant checks of every sign-off run without ``--release``, but a release run does not judge it,
    and it has not run on a gate netlist. The releases were signed off before it existed (run record 18).

- Not done: a copy of the reciprocal's stage-valid bit to shorten its fan-out, deduplicating the stage-valid
  pipeline in ``vmc_fdp``, ``vmc_recip`` and ``vmc_viewport``, and a larger clock lead at the view-state macro, which
  might save about 300 hold buffers. None is needed for a target.

Figures of releases 1.0 to 1.3.1
--------------------------------

These figures stood in the README until release 1.4. Release 1.0's come from run rel1 at commit 473f430 (run record
10), release 1.1's from run rel2 at commit a326184 (run record 11), release 1.2's from run rel3 at commit b0e30b6
(run record 12), and release T1.0's from run rec5 at commit 3b26ef5 (run record 14). Run rel4, the release run at
commit b7412b6, gave the same figures for all four, and so did run rel5 at commit 779845d. Release 1.0's scan shift
hold is rel4's, since run record 10 gives only the shift setup. The bench, coverage and mutant figures of releases
1.0 to 1.2 are from run rec4 on the bench of run record 13.

Release 1.3's figures are from run r13try, the sign-off command's whole run on release 1.3's layout built from the
files of commit 5839df4, and record run rec6 (fresh clone of e716003, ``SIGNOFF PASS`` with 28 checks) gave every one
again. The cells marked own checks come from ``make r13-own-checks`` on the same final DEF (92ed0206). Release
1.3.1's figures are from its record run rec7 (fresh clone, commit f532a16, ``SIGNOFF PASS`` with 28 checks) and its
own checks there. Run rel5 judged both again at the release bars, with every figure within the record. SRAM timing
and power rest on typical-only views and assumed macro power, so those figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 10 10 10 10 10 10

   * - target
     - required
     - 1.0 (rel1)
     - 1.1 (rel2)
     - 1.2 (rel3)
     - T1.0 (rec5)
     - 1.3 (r13try, rec6)
     - 1.3.1 (rec7)
     - source
   * - core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty
     - 1.0 GHz; 1.2 GHz for release 1.2
     - +90.5 ps at 1.0 GHz
     - +90.5 ps at 1.0 GHz
     - +1.7 ps at 833 ps
     - +76.7 ps at 1.0 GHz
     - +59.5 ps at 1.0 GHz
     - +59.5 ps at 1.0 GHz
     - sign-off
   * - fabric clock
     - 400 MHz, asynchronous
     - met, crossings bounded to 1 ns
     - met, crossings bounded to 1 ns
     - met, crossings bounded to 1 ns
     - met, crossings bounded to 1 ns
     - met, crossings bounded to 1 ns
     - met, crossings bounded to 1 ns
     - sign-off
   * - hold at SS and FF, 8 ps uncertainty
     - no negative slack
     - +3.4 ps (FF), +15.0 ps (SS)
     - +3.3 ps (FF), +14.6 ps (SS)
     - +5.2 ps (FF), +9.6 ps (SS)
     - +5.5 ps (FF), +17.2 ps (SS)
     - +7.1 ps (FF), +22.2 ps (SS)
     - +5.4 ps (FF), +17.9 ps (SS)
     - sign-off
   * - scan shift mode at 100 MHz
     - met
     - +710.9 ps setup, +3.4 ps hold
     - +710.9 ps setup, +3.3 ps hold
     - +817.0 ps setup, +5.2 ps hold
     - +797.5 ps setup, +5.5 ps hold
     - +785.8 ps setup, +7.1 ps hold
     - +785.7 ps setup, +5.4 ps hold
     - sign-off
   * - port budgets: intake 450, clip 500, raster 650, AHB 1000 ps each way
     - met from the mean clock arrival
     - met, port registers within 13.6 ps of the mean
     - met, within 13.8 ps
     - met, within 16.0 ps
     - met, within 11.8 ps
     - met, within 11.6 ps
     - met, within 11.6 ps
     - sign-off
   * - full scan in eight chains
     - every chain shifts
     - 8 chains pass
     - 8 chains pass, chain 7 on ``fab_clk``
     - 8 chains pass
     - 8 chains pass
     - 8 chains pass, 98 spare flops off them (own checks)
     - 8 chains pass, chain 0 with KEEP_ZERO's flop (1,771), 97 spare flops off them (own checks)
     - own scan check
   * - latency, intake to first record, pipe empty
     - at most 40 cycles
     - 33
     - 33
     - 33
     - 33
     - 33
     - 33
     - sign-off bench
   * - throughput with credit
     - one copy per 3 cycles
     - 3.0
     - 3.0
     - 3.0
     - 3.0
     - 3.0
     - 3.0
     - sign-off bench
   * - outline
     - 1.5:1 (1:1.5 for T1.0), 54% at floorplan
     - 201.3 x 134.2 um core, 53.9%
     - 201.3 x 134.2 um core, 53.9%
     - release 1.0's outline, 54.13%
     - 134.1 x 201.2 um core, 1:1.5, 54.0%
     - release 1.0's outline, 53.9% at the flow's floorplan
     - release 1.3's outline, unchanged
     - floorplan check
   * - outline goals of the locked limits
     - die 27,200 to 28,300 um2, width over height 1.47 to 1.53 (0.653 to 0.680 for T1.0)
     - 27,743 um2, 1.4923
     - 27,743 um2, 1.4923
     - 27,743 um2, 1.4923
     - 27,710 um2, 0.6704
     - 27,743 um2, 1.4923
     - 27,743 um2, 1.4923
     - sign-off
   * - drop-in (releases 1.2 and 1.3)
     - ports, pins, pin order and outline of release 1.0
     - n/a
     - n/a
     - equal to release 1.0's final DEF; LEF equal to release 1.0's
     - n/a
     - ports, pins, pin order and outline equal to release 1.0's final DEF; LEF not yet compared
     - ports, pins, pin order, outline and base layers equal to release 1.3's final DEF
     - sign-off frozen check, views check
   * - pin edges, macro row, layers
     - as planned
     - met
     - met
     - met
     - met, against its own floorplan description
     - met, with the spare rules of its floorplan description (own checks)
     - met, as release 1.3 (own checks)
     - floorplan check, sign-off routing, views check
   * - static IR drop
     - at most 3% per rail; 1.5% for releases 1.2, T1.0, 1.3 and 1.3.1
     - 1.48% (estimate)
     - 1.48% (estimate)
     - 0.90% (estimate)
     - 0.76% (estimate)
     - 0.80% (estimate)
     - 0.80% (estimate)
     - sign-off
   * - SLVT share
     - at most 28% of cells
     - 1.1%
     - 1.1%
     - 14.2%
     - 1.7%
     - 1.2% (own checks)
     - 1.2% (own checks)
     - own gating check
   * - flops behind clock gates
     - at least 90%
     - 97.9%
     - 97.9%
     - 97.9%
     - 97.9%
     - 97.2% with the spare flops counted ungated, 97.9% without (own checks)
     - 97.2% with the 97 free spare flops counted ungated, 97.9% without (own checks)
     - own gating check
   * - idle standard-cell power
     - at most 15% of full load
     - 10.1% (2.27 of 22.33 mW)
     - 10.1% (2.27 of 22.34 mW)
     - 10.1% (2.80 of 27.76 mW)
     - 9.9% (2.21 of 22.22 mW)
     - 9.5% (2.10 of 21.96 mW, own checks)
     - 9.5% (2.10 of 21.96 mW, own checks)
     - own power check
   * - partial-load standard-cell power
     - at most 40% of full load
     - 35.5% (7.94 of 22.33 mW)
     - 35.5% (7.94 of 22.34 mW)
     - 35.4% (9.83 of 27.76 mW)
     - 35.5% (7.88 of 22.22 mW)
     - 35.2% (7.73 of 21.96 mW, own checks)
     - 35.2% (7.73 of 21.96 mW, own checks)
     - own power check
   * - power at full load, SS
     - reported
     - 22.33 mW standard cells, 54.3 mW with SRAMs (estimate)
     - 22.34 mW standard cells, 54.3 mW with SRAMs (estimate)
     - 27.76 mW standard cells, 63.0 mW with SRAMs, 66.0 mW with the assumed SRAM power times 1.2 (estimates)
     - 22.22 mW standard cells, 54.2 mW with SRAMs (estimate)
     - 21.96 mW standard cells, 53.9 mW with SRAMs (own checks, estimate); sign-off 54.0 mW
     - 21.96 mW standard cells, 53.9 mW with SRAMs (own checks, estimate); sign-off 54.0 mW
     - own power check
   * - multiplier inputs in the idle run
     - no toggle
     - none
     - none
     - none
     - none
     - none (own checks)
     - none (own checks)
     - own isolation check
   * - DRC and LVS
     - no error class beyond a stock block's
     - 0 markers in 59 of 294 windows; LVS clean
     - 0 markers in 59 of 294 windows, which hold every ECO cell; LVS clean
     - 0 markers in 59 of 294 windows; LVS clean
     - 0 markers in 59 of 294 windows; LVS clean
     - 0 markers in 59 of 294 windows; LVS clean
     - 0 markers in 59 of 294 windows; LVS clean
     - sign-off
   * - coverage
     - 90% of lines and branches
     - 99.8% and 98.4%
     - 99.8% and 98.4%
     - 99.8% and 98.1%
     - 99.8% and 98.4%
     - 99.8% and 98.4%
     - 99.8% and 98.4%
     - sign-off
   * - mutants
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 29 of 30, 20 of 20; 30 of 30 on the bench of run record 13 (rec4)
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - sign-off
   * - size
     - first estimate about 50,000 placed cells, corrected plan 58,100 (specification, Cell budget)
     - 58,096 placed, 53,274 synthesized
     - 58,129 placed, 53,215 synthesized
     - 59,066 placed, 53,783 synthesized
     - 57,888 placed, 53,215 synthesized (release 1.1's netlist)
     - 58,675 placed, 784 of them spares; 53,215 synthesized (release 1.1's netlist)
     - 58,675 placed, 784 of them spares and 23 spares connected; 53,194 synthesized
     - sign-off, ``make size``
   * - ECO of release 1.1
     - no start cell moved or removed, only the listed nets rerouted
     - n/a
     - 33 cells added in fill, 0 moved, 0 removed, 101 nets rerouted, every other net as in release 1.0
     - n/a
     - n/a
     - n/a
     - n/a
     - sign-off frozen check
   * - spare cells (release 1.3)
     - every placement site of the logic region within 20 um of a cluster's centre
     - n/a
     - n/a
     - n/a
     - n/a
     - 49 clusters of 16 cells, every sampled site within 20 um (r13a)
     - as release 1.3
     - layout flow
   * - metal-only change (release 1.3.1)
     - no cell added, removed, moved or resized; only the change's nets rerouted; M8, M9, V7 and V8 unchanged
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 cells added, removed, resized or moved, 53 nets rerouted; M8, M9, V7 and V8 unchanged
     - sign-off frozen check, DEF compare

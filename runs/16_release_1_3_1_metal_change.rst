Release 1.3.1: KEEP_ZERO in metal alone
=======================================

Release 1.3.1 adds KEEP_ZERO (CURRENT_VERSION bit 8) on release 1.3's final database (DEF 92ed0206, fixed by record
run rec6) without touching a base layer. ``eco/r131/rtl.patch`` changes release 1.1's patched RTL, its synthesis
(``build/r131/syn``, 63308fbb) gives the function, and ``flow/r131_change.tcl`` maps that function by hand onto 23
spares of the base (specification, Releases 1.3 and 1.3.1). The change script was written against release 1.3's
final DEF from the flow run in the project's own build folder, which equals rec6's byte for byte.

Mapping
-------

``make r131-patch`` connects the spares and writes the list of those taken (``build/r131/flow/eco_spares.txt``)::

    spare_47_ff0     SDFHx1_ASAP7_75t_L       14.5 um from u_regs.cur_version[0]$_SDFF_PP0_ u_regs.cur_version[1]$_SDFF_PP0_
    spare_43_oai     OAI22x1_ASAP7_75t_L      15.6 um from _085908_
    spare_43_inv1    INVx1_ASAP7_75t_L         1.0 um from spare_43_oai
    spare_45_nor0    NOR2x1_ASAP7_75t_L       11.8 um from _077605_
    spare_45_aoi     AOI22x1_ASAP7_75t_L      12.2 um from _077605_
    spare_45_inv0    INVx1_ASAP7_75t_L         1.0 um from spare_45_aoi
    spare_48_nor0    NOR2x1_ASAP7_75t_L       10.6 um from u_setup.area_r[31]$_DFF_P_
    spare_46_nand0   NAND2x1_ASAP7_75t_L       3.7 um from u_setup.area_r[23]$_DFF_P_
    ...              (16 more lines: a gate and its inverter for each of area_r[23] to area_r[30], from
                      clusters 46, 48 and 42)

The first version took each exponent bit's inverter as the free one nearest its gate, which put two inverters 16 to
18 um from their gates in other clusters. Taking both from the nearest cluster that has the pair free brought every
pair within 1 um of each other, at the cost of the last two bits' gates being 20 um from their flops.

KEEP_ZERO's flop takes the chain between ``cur_version[1]`` and ``cur_version[0]``, both on CURRENT_VERSION's gated
clock. The chains traced after the change::

    chain 0 -         1771 flops  first u_regs.bridge_rdata\[23\]$_DFF_P_  last u_setup.b1_mag_e\[5\]$_DFF_P_

Chain 0 held 1770 flops in release 1.3, and every other chain is unchanged.

Routing
-------

The router works on a copy read from DEF in which every other net is special wiring, and only the wiring of the
listed nets is spliced back (``flow/r131_route.tcl``, ``flow/def_splice.py``)::

    route: 62995 nets held as special wiring (1118861 shapes), 53 nets to route
    route: 0 violations on the routed nets

The 53 nets are the 23 new ones and the 30 whose pins changed and whose wires were taken off, the tie nets of the
clusters whose spares were connected among them. ``make r131-checks-fail`` shows the DEF compare failing on a list one net short
and the connected-spare check failing on a list one spare short. The DEF compare
(``build/r131/flow/compare.txt``)::

    cells: 143759 at the start, 0 removed, 0 added (0 listed)
    nets: 63183 at the start, 63153 byte for byte the same, 30 changed, 23 new, 53 listed by the ECO
    special nets (supply grid): the same
    layers whose wiring changed: M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6

So the change needs new masks for M1 to M7 and V1 to V6, 13 in all. M8, M9, V7, V8 and every base layer stay. M6,
M7, V5 and V6 change only because three of the rerouted nets had wiring there in release 1.3 (the scan enable net of
CURRENT_VERSION's flops among them, on M7) and were routed again lower down. A change that keeps the old wiring of
the nets it extends could leave those four masks alone; the router has no mode for that here, and it was not tried.

Timing before and after
-----------------------

``make r131-timing`` times release 1.3 and release 1.3.1 alike with the layout tool's own extraction. Every sink of
CURRENT_VERSION's gated clock net, the changed endpoints and the port groups (FF hold and SS setup, ps)::

    group    endpoint                                   before FF  before SS   after FF  after SS
    clock    spare_47_ff0/D                                 none      none        43.1     582.4
    clock    spare_47_ff0/SI                                none      none        39.6     814.6
    clock    u_regs.cur_version[0]/D                        48.9     577.9        41.3     589.9
    clock    u_regs.cur_version[0]/SI                       39.0     817.4        36.7     824.6
    clock    u_regs.cur_version[1]/D                        48.7     577.7        41.3     589.6
    clock    u_regs.cur_version[1]/SI                       13.0     853.4         5.7     866.6
    change   u_regs.bridge_rdata[8]/D                       35.6     566.2        35.9     493.9
    change   u_setup.rec_valid_q/D                          57.7     504.0        57.4     444.1
    change   u_setup.u_record_gate.u_cell/ENA              115.6     416.3       115.7     356.3
    change   u_setup.area_r[30]/D                           23.6     461.2        50.6     389.4
    change   u_setup.area_r[31]/D                           26.5     812.6        38.2     705.0
    ports    from in_*                                      11.1         -        11.1         -
    ports    from rast_*                                    11.9         -        11.9         -
    ports    from ahb_*                                      7.2         -         7.2         -

The new sink delays CURRENT_VERSION's gated clock by about 7.5 ps, as the estimate of design review S5 expected (about
9 ps on that ICGx1). Hold at the two CURRENT_VERSION flops' data pins falls by 7.5 ps and stays above 41 ps. The
thinnest is ``cur_version[1]``'s scan input, fed from a flop on another leaf, which falls from 13.0 to 5.7 ps and stays
positive, so no spare delay cell was needed. Every port group's hold is unchanged to 0.1 ps. The changed data paths
lose up to 108 ps of setup (the area's sign bit) and keep at least 356 ps.

Sign-off
--------

Run r131try judged the change's final DEF (77d67a83) with every check but the function checks (bench, coverage,
mutants, gate simulation, power and drop need the bench, which was not yet merged). Every check it ran passed; its
goals failed only on the bench figures that such a run does not measure:

=============================== ============================================
figure                          r131try
=============================== ============================================
cells added, removed, resized,  0, 0, 0, 0 (goals 0)
moved
nets rerouted                   53 (goal at most 53, the change's list)
frozen                          9 of 9: ports, pins, pin order, outline, base layers, and M8, M9, V7, V8
setup at SS / FF                +59.5 / +212.3 ps (release 1.3: +59.5 / +212.5)
hold at FF / SS                 +5.4 / +17.9 ps (release 1.3: +7.1 / +22.2)
shift setup at SS               +785.7 ps
equivalence with the patched    passed, 6 of 6
synthesis
DRC, LVS                        0 markers in 59 of 294 windows, clean
=============================== ============================================

The project's own equivalence run (``make r131-equiv-final``) did not finish: after 3,165 s the tool reported that
its search found no relation between the registers and gave no answer (exit 2). KEEP_ZERO's register is a spare flop
with another name, which sign-off's check pairs by function; the project's run does not. A run with a key that lets
off unread registers was refused by the tool in this job's mode. Sign-off's equivalence check stands for release
1.3.1, and the project's run is listed as open.

Record run rec7
---------------

Run rec7 is release 1.3.1's record run, ``make signoff-r131 SIGNOFF_FLAGS='--record -j 5'`` from a fresh clone. The
clone was made at eaa5111 and built every layout from an empty build folder, then stopped at sign-off, which read
``build/r131/design.json`` before any step had made it. The sign-off target gained that prerequisite at f532a16 (the
Makefile alone changed), the clone was moved to it and the run resumed on the layouts it had built. Its final DEF is
77d67a83, as run r131a's, and its synthesis of the patched RTL 63308fbb::

    SIGNOFF PASS bushtit_vmc-r131: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The function checks passed on the patched RTL with the bench of ``eco/r131/tb.patch``: 16 of 16 bench items, lines
and branches 99.8% and 98.4%, 30 of 30 mutants and 20 of 20 in control, and gate simulation 24 of 24. Power is
54.04 mW and the static drop 5.05 mV (0.80%), as release 1.3's. The own checks (``make r131-own-checks``) passed:
the floorplan check with 1.3.1's description (49 clusters, reach 19.899 um, starting utilization 53.93% without the
spares), the scan shift through all eight chains (chain 0 with 1,771 flops, 97 spare flops off the chains), the
clock tree, power (partial 35.2%, idle 9.5%), gating (97.2% with the 97 free spare flops counted ungated, 1 spare
flop gated) and isolation.

Release run rel5
----------------

Run rel5 judged every release at the release bars, from five fresh clones with empty build folders, side by side:
releases 1.0 and 1.1 in one (``make final``, sign-off of ``signoff/bushtit_vmc.toml`` with ``--release``, ``make
own-checks``, ``make signoff-r11``, and the views checks of both), release 1.2 and release T1.0 in one each (``make
signoff-r12`` or ``signoff-tall`` and the views check), all three at commit 779845d, and releases 1.3 and 1.3.1 in
one each (``make signoff-r13`` or ``signoff-r131`` with ``SIGNOFF_FLAGS='--release -j 4'``, then the views check) at
commit d066c5b, which adds release 1.3.1's record to 779845d's files and changes documents. Every sign-off ended
``SIGNOFF PASS`` with its record matched 21 of 21::

    SIGNOFF PASS bushtit_vmc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bushtit_vmc-r12: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS bushtit_vmc_tall: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bushtit_vmc-r13: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS bushtit_vmc-r131: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS bushtit_vmc-r11: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Release 1.1's run came last in its clone, after release 1.0's sign-off and own checks, and its own checks passed.
The views checks of releases 1.0 and 1.1, which came after it, had not ended when this record was written.

The clones lay outside the folder that holds the locked limits, so sign-off found nothing to compare the lock with
there. The lock check of all six configurations, run in the project's own checkout on the same files, passed
(``signoff run ... --only lock``, 1 or 2 of 2 items each).

The own checks passed for every release. The views checks of
releases 1.2, T1.0 and 1.3 passed, each reading back within 0.5 ps of its sign-off (release 1.3: +59.5 ps of setup at
SS against +59.5, with 98 spare flops as expected unclocked sinks and the LEF equal to release 1.0's). The views check
of release 1.3.1 failed on one verdict and passed every other::

    views: FAIL LEF pins or their order differ from the reference: extra [], missing []

Its LEF holds the same pins as release 1.0's, but lists the supply pins ``VDD`` and ``VSS`` first where release
1.0's lists them last. The change's database is read back from its spliced DEF, whose PINS section starts with the
supply pins, and the abstract follows the database's order. The check compares the pins in the order of the file, so
it fails. The pins' edges and order on the die are judged by sign-off's frozen check against release 1.3, which
passed. This stays open: the change's final database could be built from the patched database with only the routed
nets read in, which keeps the order, and was not tried.

Every synthesized netlist and final DEF equals the released one, byte for byte (sha256, first 8 digits):

======== ================================== ========== ==========================
release  file                               rel5       released
======== ================================== ========== ==========================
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
======== ================================== ========== ==========================

CI
--

``.ci/run`` from a fresh clone of eaa5111 with an empty HOME (run ci6) passed 36 steps in 35 minutes, beside two
sign-off runs and the record runs' layouts. It adds release 1.3's placement with spares, its floorplan and placement
checks with their bad inputs, equivalence and early sign-off, and release 1.3.1's bench failing on release 1.1's
RTL. CI on an idle machine was not timed this time. Before these steps it took 21 minutes idle (run record 14), and
release 1.3's steps run in the background beside release 1.2's, so we expect about 23 to 25 minutes idle.

The picture shows the connected spares circled and the rerouted wires drawn (``make r131-picture``):

.. image:: img/r131_eco.png

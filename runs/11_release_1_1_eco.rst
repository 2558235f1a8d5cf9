Release 1.1: front-face winding as a functional ECO
===================================================

Release 1.1 adds ``front_cw`` (view-state bit 207), which lets a mirrored view take clockwise triangles as
front-facing (specification, Releases). We made it as an ECO on release 1.0's final database, not as a new layout.
The RTL and testbench change are patches in ``eco/``, which ``make r11-src`` applies to a copy under ``build/r11``.
``rtl/`` and ``tb/`` are as released, and ``make final`` still rebuilds release 1.0 byte for byte.

Netlist patch
-------------

``make r11-syn`` synthesizes the patched RTL with release 1.0's script. It has 12,487 registers against 12,476, the
11 of the plan. ``scripts/eco_patch.py`` (``make r11-patch``) then compares release 1.0's final netlist with that
synthesis endpoint by endpoint. Registers keep their names, so each register output, port and macro output gets the
same random word in both netlists (4,096 patterns), and each net gets a word and a support (the registers it reads).

- 26 endpoints changed: the D pins of the 11 new registers, ``record_o[252]``, ``rec_valid_q``, ``cull_valid_q``
  and the record gate's enable in setup, and 11 endpoints of the commit check in ``vmc_regs``.
- The commit check's endpoints have equal words in both netlists, since the difference needs a commit of an entry
  with bit 207 set. Their support lost ``staging[207]``, which marks them. One old net (``_037329_``, an AND4 of the
  bounds check) can take the new function and mend all 11, so only its two loads move to a copy of the new cone.
- ``u_setup.a0_mag_e[0]`` has equal words but a support that gained 46 registers. The new synthesis feeds it
  through an OA21 whose OR inputs are a net and its complement. The first patch copied that cell, which joined the
  endpoint to a net in ``vmc_regs`` and cut its setup slack from +769 to +117 ps for no change of function. An
  endpoint that only gains registers is now taken as unchanged, and the equivalence checks below would fail on a
  wrong call.
- The other cones are copied from the new synthesis until they meet an old net with the same word and support. The
  result is checked on a second draw of words at every endpoint.

=========================== ======
patch                       cells
=========================== ======
registers (SDFHx1)          11
inverters                   6
AND, NAND, OR and XNOR      12
AO and OA                   4
total                       33
=========================== ======

``make r11-equiv-patch`` proves the patched netlist equal to the patched RTL in the functional mode (equivalence
checker, verdict EQUIVALENT).

Layout ECO
----------

``make r11-final`` runs these steps on ``build/flow/final.odb``, release 1.0's final database after its own repair
round, each in a session of its own with a database saved in ``build/r11/flow``:

=================== ======================================================================================
database            step
=================== ======================================================================================
``7_1_patch.odb``   the patch is sourced; every net whose pins change loses its wire
``7_2_place.odb``   each new cell takes the nearest run of fill to its logic, and only that fill is removed. A
                    register hangs on the leaf net of the nearest sink of its clock gate, takes that sink's scan
                    enable and follows it in its chain. Fill is put back around the new cells.
``7_3_hold.odb``    hold at FF on the 539 endpoints in scope: the new registers, rewired scan inputs and every
                    sink of a leaf net that gained one. None missed the 6 ps margin, so no delay cell was added.
``7_4_route.odb``   in a scratch session read from DEF every routed net becomes special wiring, only the 97 nets
                    without a wire are routed, and their wiring is spliced into the ECO's DEF
``7_5_fill.odb``    fill, supply connection, antenna, placement, DRC and wiring checks
``final.*``         database, DEF, netlist, SPEF and GDS, as for release 1.0
=================== ======================================================================================

The whole target takes under a minute on 4 threads, and rebuilds the same DEF from a clean folder. The cells and
nets that it added and routed are listed in ``eco_cells.txt``, ``eco_nets.txt`` and ``eco_unwired.txt``.
``flow/def_compare.py`` holds the final DEF against release 1.0's::

    cells: 143107 at the start, 54 removed, 117 added (117 listed)
    nets: 63287 at the start, 63219 byte for byte the same, 68 changed, 33 new, 101 listed by the ECO
    PASS

``make r11-picture`` draws the 33 new cells (red) and the wires of the 97 routed nets (yellow) on the layout
(``runs/img/r11_eco.png``). The cells sit in two groups: the commit check and setup's cull and facing logic to the
north-east, and the lane's entries with the scheduler's new register in the middle. The long yellow runs are the clock leaf and scan-enable nets that gained a pin.

The 54 removed cells and 84 of the added ones are fill. Of the 101 listed nets, 97 were routed and 4 lost their only
load to the patch and keep no wire (``eco_unwired.txt``).

What failed on the way:

- On a stand-in patch, the first placement put flops on fill under held M2 wires, and SDFHx1 has M2 inside. Four
  shorts followed. A site is now refused where the cell's own shapes touch a held wire.
- Special wires carry no non-default rule, so new wires came within the double spacing of clock trunks
  (``DRT-9801``). In the scratch session the trunks' copies are drawn wider by the rule's extra spacing.
- ``read_def -incremental`` brings no wiring into a loaded database, so ``7_4_route.odb`` is read from the spliced DEF.
- The nets that lost their only load kept their old wire at first, which touched pins now on other nets. Their wire
  is now removed, and they are listed apart.
- The first sign-off of the ECO failed parasitics on 33 nets: the D, QN and SI nets of the 11 new registers. The
  patch named them without the escapes that the database keeps in a flat name's brackets
  (``u_sched.state_q\[207\]$_DFF_P_``), so the DEF and netlist disagreed. The patch now writes the escapes.
- To keep new wires off every clock leaf, we also drew all clock nets one spacing wider in the scratch session. The
  router then left 7 violations at pins of routed nets that sit within that margin, and we went back.

Sign-off
--------

Run eco2 is the whole sign-off run of ``signoff/bushtit_vmc_r11.toml`` on this layout, and rel2 repeated it with the
release bars on the same layout. Its configuration includes
the same locked limits. Its ``[frozen]`` table starts from release 1.0's final DEF, since the sign-off command can't
read the layout tool's database (``incompatible database schema revision 0.139 > 0.129``), and keeps ports, pins,
pin order, outline, placement and the clock tree, with the 11 registers under ``except`` as new sinks of the tree.
The removed fill can't be listed there: the command counts no fill, and an entry for it fails as matching no change.

============== ========== ================= ========
figure         release    ECO (rel2)        goal
============== ========== ================= ========
cells_added    n/a        33                33
cells_removed  n/a        0                 0
cells_moved    n/a        0                 0
cells_resized  n/a        0                 n/a
nets_rerouted  n/a        101               101
============== ========== ================= ========

Timing, from the sign-off reports of rel1 and rel2 (eco2 gave the same):

================================ =========== ===========
check                            release 1.0 release 1.1
================================ =========== ===========
setup, func, SS                  +90.5 ps    +90.5 ps
hold, func, SS                   +15.0 ps    +14.6 ps
hold, func, FF                   +3.4 ps     +3.3 ps
setup, shift, SS                 +710.9 ps   +710.9 ps
``rast_credit[0]`` hold, FF      +3.40 ps    +3.28 ps
port skew, core_clk, SS          13.6 ps     13.8 ps
static IR drop                   1.48%       1.48%
power at full load, SS           54.42 mW    54.42 mW
placed cells                     58,096      58,129
================================ =========== ===========

The credit path's cells and wires are untouched, and its data arrival differs by 0.1 ps. Two things moved it, and
the first also moves the SS hold figure, a scan input's path:

- The input budget counts from the register nearest the mean clock arrival, which moved with the 11 new sinks:
  ``u_lane.u_fdp.s1_by_sum[3]`` at 124.7 ps now, against ``u_sched.feed_data[10]`` at 124.5 ps.
- ``credit_q[0]``'s clock leaf (``clknet_leaf_123_core_clk``, 7.50 to 7.73 fF) gained coupling from the
  scan-enable net ``scan_enable_0_397_net``, which the ECO rerouted for a new register's SE pin. The capture clock
  comes 0.2 ps later and the library hold time rises by 0.1 ps.

The flow's own timing of the 539 endpoints in scope (``make r11-timing``) gives +12.4 ps as the worst hold of the
22 new D and SI pins, and +6.8 ps as the worst of the existing ones (``u_lane.g_entry[2].fields[113]/SI``, +9.5 ps
before). The largest loss was 4.9 ps, on a sink of a leaf that gained a register.

Every other check of the run passed. The record check failed, because ``runs/signoff.csv`` had no row for
release 1.1 yet, and run rec2 wrote one. The project's checks passed on the ECO layout (``make r11-own-checks``):
scan shift through the longer chains 0 to 2 (1,771, 1,774 and 1,773 flops), reset, power (22.34 mW, partial 35.5%,
idle 10.1%), gating (97.9% of flops behind gates), isolation and clock tree.

Views and bad inputs
--------------------

``make views`` builds release 1.1's views from the ECO layout, and ``make views-check`` passed on them against run
eco2: the view netlist, SPEF and hand-off SDC in a fresh timer session agree with sign-off within 8.4 ps in both modes
and corners, and the LEF equals the floorplan. The LEF differs from release 1.0's only in the order of its two supply
pins in the file. The hand-off SDC counts ``core_clk`` budgets from ``s4_p_shift[20]`` in place of
``s4_o_frame[42]``, the register nearest the mean arrival after the ECO. ``make views RELEASE=1.0`` still builds
release 1.0's views.

``make r11-checks-fail`` shows the DEF comparison failing on a net list that leaves out one routed net, and the
patch stopping on a register count one short. ``make r11-bench-fail`` shows the winding test failing on release
1.0's RTL, at the first commit with ``front_cw`` set.

The 59 windows that the sign-off command's DRC sampled in eco2 hold all 33 new cells (read from the windows' GDS
extents). The rerouted wires outside those windows were not checked by the deck.

Release runs
------------

====== ========= =================================================== ===============================================
run    commit    commands                                            result
====== ========= =================================================== ===============================================
rec2   56a151d   ``make final``, ``make signoff-r11                  ``SIGNOFF PASS``, 29 checks passed, record
                 SIGNOFF_FLAGS=--record``                            written; own checks passed
rel2   a326184   ``make signoff SIGNOFF_FLAGS=--release``,           release 1.0: ``SIGNOFF PASS``, 29 checks passed,
                 ``make views-check``, ``make views-check            record 21 of 21; release 1.1: ``SIGNOFF PASS``,
                 RELEASE=1.0``                                       30 checks passed, record 21 of 21; own checks
                                                                     passed for both; views check passed for both
====== ========= =================================================== ===============================================

Both ran from fresh clones with an empty build folder. Release 1.0 came out byte for byte as before, and release 1.1's
final DEF was the same in both clones and in the working build. The last lines of each sign-off run of rel2::

    PASS  frozen       7 of 7 items passed, 249 s
            note: clock_tree: frozen.except allows 11 changes
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bushtit_vmc-r11: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS bushtit_vmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Open
----

- Hold is repaired once, on placement estimates, before routing. After extraction no endpoint missed, but there is
  no second round.
- The credit input reads +3.28 ps against release 1.0's +3.40 ps, for the two causes above. Keeping new wires a
  spacing off every clock leaf would remove the second, and failed at pins as described.
- A new register whose neighbour ends a scan chain would move ``scan_out``'s net. That case did not occur.
- The start of the frozen comparison is the DEF of ``final.odb``, not the database itself.

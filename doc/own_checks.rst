Project checks
==============

BUSHTIT-VMC has targets that the sign-off command does not measure: scan chains that shift, control outputs that are
known after reset, standard-cell power at idle and at partial load against full load, clock gating, the SLVT share,
operand isolation in front of the multipliers, and utilization, clock skew and insertion delay taken over every clock
sink.
We check these with short scripts in ``scripts/``, run by make. Each check prints a few lines that a run record can
quote, keeps them in ``build/own/CHECK/result.txt``, and ends with ``PASS`` or ``FAIL``.

======================= ================================================ ========================= ==================
make target             target                                           limit                     reads
======================= ================================================ ========================= ==================
``own-scan``            every chain shifts                               no mismatch               netlist, chain list
``own-reset-x``         control outputs known after reset                no unknown sample         RTL
``own-power``           standard-cell power against full load            idle 15%, partial 40%     netlist, DEF, SPEF
``own-gating``          flops behind clock gates, SLVT share             at least 90%, at most 28% DEF
``own-isolation``       no multiplier input moves in the idle run        no bit change             RTL
``own-clock-tree``      utilization, skew and insertion delay            every sink clocked        DEF, SPEF
======================= ================================================ ========================= ==================

``make own-checks`` runs all six, and fails at the end if any failed. ``make own-checks-fail`` runs each on a bad
input and passes only if each fails, for the fault that its input holds.

``make r11-own-checks`` runs the same six on release 1.1: the RTL checks read the patched copy through
``OWN_DESIGN=build/r11/design.json``, and the layout checks read the ECO layout and its chain list in
``build/r11/flow``. Release 1.1 has three checks of its own, each shown failing on a bad input by
``make r11-checks-fail`` or ``make r11-bench-fail``:

- ``flow/def_compare.py`` holds the ECO's final DEF against release 1.0's: every net outside the ECO's lists is
  byte for byte as it was, every listed net changed, and the added cells are those listed. Its bad input leaves one
  routed net out of the list.
- ``scripts/eco_patch.py`` stops unless the patch adds exactly the expected 11 registers. Its bad input expects 10.
- The testbench's ``winding`` test must fail on release 1.0's RTL, at the first commit with ``front_cw`` set.

``make r12-own-checks`` runs the floorplan check (``scripts/check_floorplan.tcl``, ``make r12-check-floorplan``) on
the grade's first floorplan, with the released utilization window of 54% plus or minus 1%, and then the same six on
release 1.2's layout in ``build/r12/flow``, with ``OWN_DESIGN=build/r12/design.json`` and the core period of 833 ps in
the constraints. The views check compares the grade's LEF with release 1.0's (``--reference-lef``), and ``make
views-check-fail`` shows that comparison failing on a LEF one row taller than release 1.0's.

A check that can't run fails: a missing or empty input, an unparsed line, a missing result in a tool's output, a
non-zero exit code, a crash or a time-out.

Inputs
------

The layout checks read the final database (``build/flow/final.v``, ``final.def`` and ``final.spef``) once it exists.
Before that they read the placed netlist and DEF, with wires estimated from placement, and ``own-clock-tree`` reads
the clock tree stage. Each check prints the files that it read, with the first ten digits of their SHA-256, so that
a run record ties its figures to one database. The checks read ``build/flow`` as they go, so they must not run while
the flow rewrites it. ``OWN_STAGE`` (and ``OWN_TREE_STAGE``) force a stage, and ``OWN_NETLIST``, ``OWN_DEF``,
``OWN_SPEF`` and ``OWN_CHAINS`` name files directly.

Netlists are simulated with the kit's cell models, which the kit ships for RVT only. ``scripts/cell_models.py``
writes them under the LVT, SLVT and RVT names into ``build/own/cells``, all three for every release. A kit cell of
the netlist with no model stops the scan and power checks before the simulator runs. Macros use our models in
``tb/models``. The simulator's command and options are make variables in ``tools/tools.mk``.

Scan shift
----------

``scripts/scan_shift_tb.sv`` holds ``scan_en`` at 1 and shifts a random pattern into all eight chains at once, as
many bits as the chain is long and then 256 more. Those 256 must come out exactly a chain's length later. Every SDFH
flop drives QN, so a chain of odd length inverts. The chain lengths come from ``build/flow/scan_chains.txt``, which
the flow writes.

- Chain 7 holds the ``fab_clk`` flops. The two clocks run at 10 and 14 ns, so a flop of the wrong domain in a chain
  drops or repeats a bit.
- The check also counts the scan flops of the netlist, which must all be on some chain.
- The simulation has no delays. Shift timing is left to the shift mode's timing at sign-off, and capture is not
  tested.

Control outputs after reset
---------------------------

``scripts/reset_x_tb.sv`` starts the RTL from an unknown state in a four-state simulation. Both resets are asserted
before the first clock edge, held for 20 core cycles and released, fabric first. Control inputs are at their idle
levels and data inputs are unknown. From four ``fab_clk`` cycles after the reset is asserted (each domain enters
reset on the second or third edge of its clock) to 300 cycles after its release,
``in_ready``, ``rast_valid``, ``clip_valid``, ``ahb_hreadyout``, ``ahb_hresp`` and each ``scan_out`` bit must be known
at every falling core edge.

- The run covers one reset of both domains together, on the RTL. A reset of one domain while the other runs, and the
  netlist, are not covered.

Power
-----

The testbench runs ``+test=workload`` (full load), ``+test=partial`` (one view, one primitive every 12 cycles) and
``+test=idle`` on the netlist, at the core period of the design description (1.0 ns, or 0.833 ns for release 1.2),
which the check prints and passes to the timer's constraints. Each run must pass. The simulator writes the
activity of each net of the netlist from 100 ns on, past the power-on reset. The check writes each net's activity
again for every pin on the net, and OpenROAD reads it with ``read_saif`` and reports power at SS (0.63 V, 100 C) with
the extracted parasitics. At least 95% of pins must carry activity.

Standard-cell power is the total without the macros. The limits are on that share:

- idle at most 15% of full load;
- partial load at most 40% of full load.

Macro power is assumed, 3 mW for each 256x128 and 64x256 macro and 1.5 mW for each 256x32 macro, 15 mW in all. The
totals that include it are printed as estimates. The assumed figure names no clock rate and is not scaled. At another
period the check also prints each total with it scaled by the rate against 1 GHz.

- Each figure is the average over the whole run after 100 ns, so it includes the view-state writes at the start of
  the run and the drain at its end.
- The simulation has no delays, so glitches are not counted. Time spent unknown counts as neither level.

Clock gating and Vt
-------------------

``scripts/gating_vt.tcl`` traces the clock pin of every flop back through buffers and inverters. A flop is behind a
clock gate when the trace meets the output of an ICG cell, and at least 90% of flops must be. Flops that are not
are counted by unit and by what the trace met. Of the standard cells, without taps, fillers and decaps, at most 28% may
be SLVT. The check prints the share of LVT, SLVT and RVT cells, and fails on a cell of any other flavor.

- The trace is structural. It does not show that a gate's enable ever falls.

Operand isolation
-----------------

Yosys elaborates the RTL with its hierarchy, which gives every instance of ``vmc_mul`` that the parameters generate
(seven with ``MUL_SHARE`` = 2). The testbench's ``+test=idle`` runs on the RTL with a waveform, and no bit of any
multiplier input (``en``, ``a``, ``b``, ``addend_sum``, ``addend_carry``) may change after the core reset
synchronizer's output rises.

- Bits that are unknown throughout the idle run are counted as held. About a third of the input bits are, since
  datapath flops have no reset.
- The netlist is not checked. Isolation that synthesis moves or removes would not be seen here.

Clock tree
----------

``scripts/clock_tree.tcl`` reads the layout at one corner a session, slow (SS) and then fast (FF), with the clocks
propagated and the derates removed, so that the figures are nominal delays. The sinks are every register clock pin
of a flop or a macro. Clock gates are part of the tree and are not sinks. For each clock and corner the check prints
the number of sinks, the insertion delay from the clock port (least, mean and greatest), the skew between the
earliest and the latest sink, and the range of the macros' clock pins and of the flops alone. The SRAM clocks are
led ahead of the registers by design, so the skew over all sinks includes that lead.

Utilization is the area of the standard cells (taps included, fillers and decaps not) and the macros over the core
area.

These figures have no limit of their own. The check fails when a sink has no clock or more than one, or no arrival.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads a floorplan or placed DEF with the floorplan description of its release, which
``CHECK_PLAN`` names. The views check reads the pin plan of its LEF from the same file (``--floorplan``). Releases
1.0, 1.1 and 1.2 share ``flow/floorplans/1.0.plan``, and derivative T (release T1.0) has
``flow/floorplans/T1.0.plan``. Each line holds a key and its words, separated by blanks, and a line that starts with
``#`` is a comment. Both checks stop on a missing file, an unknown key or a wrong number of words.

================== =================================== =================================================================
key                words                               rule
================== =================================== =================================================================
``utilization``    target and tolerance in %           cells and macros over the core, at the floorplan stage
``aspect``         target and tolerance                core width over height
``macro``          column, master, instance            columns west to east, macros north to south within a column;
                                                       with no instance, any instance of the master
``stack_gap``      um                                  greatest space between two macros of one column
``pins``           edge, port patterns                 the edge of each port
``pin_layers``     edge, layers                        the layers of the pins on that edge
``clear_of_row``   edges                               no pin on these edges beside the macro row
``over_row``       port patterns                       north pins allowed over the row
``bridge_cells``   cell patterns                       the AHB bridge and register cells
``bridge``         side, column, share in %, name      share of those cells in the band, placed DEF only
``spare_cell``     role, master                        one cell of every spare cluster, named ``spare_NN_ROLE``
``spare_clusters`` least and most                      number of spare clusters
``spare_reach``    um                                  Manhattan distance from any logic site to a cluster's centre
``spare_edge``     um                                  least distance of a cluster from the die's edges
``spare_clear_of`` ``channels``                        no cluster overlaps a placement blockage
``spare_tied``     none                                every spare input on its cluster's tie net, every output open
================== =================================== =================================================================

The check groups the DEF's macros into columns where their spans across the row overlap, and the columns must match
the description in order, master and, where it is named, instance. Every column's top must lie on the north core
edge, and in a column of two each macro sits under the one above, with their east edges aligned so that both face
one channel. The rows of that channel, east of the column and within its height, must hold five ``BUFx2`` buffers
for every data input of all the column's macros together.

A north pin is beside the row when it starts west of the row's east end. A west or east pin is beside it when it lies
above the bottom of the column nearest its edge. A pin that ``over_row`` allows must be on a layer of the north edge,
and must keep that layer's spacing from every vertical supply wire on its layer that ends within a halo of the
macros' tops, since its escape runs south along its own track. The bridge's band is wholly east of the named
column's east edge, or wholly west of its west edge.

Derivative T's description places the view-state macro first, the three vertex macros next, and the mask macro over
the view FIFO macro in column 5. Its intake pins sit over the row, and its bridge west of the first vertex macro. The
description gives the reasons for its aspect window and bridge band.

``make check-floorplan``, ``check-place`` and ``r12-check-floorplan`` read release 1.0's description, and ``make
tall-check-floorplan`` and ``tall-check-place`` read derivative T's, on its DEFs in ``build/tall/flow``.

Spare cells
-----------

Releases 1.3 and 1.3.1 are laid out in release 1.0's die, rows, macro places and pins with clusters of spare cells
for later changes in metal alone (``flow/spares.tcl``, and specification, Releases 1.3 and 1.3.1). Each cluster is
16 cells in two rows, placed fixed, named ``spare_NN_ROLE``, with its own tie nets ``spare_NN_lo`` and
``spare_NN_hi``. The descriptions ``flow/floorplans/1.3.plan`` and ``1.3.1.plan`` hold release 1.0's rules and
these:

=================== =============================================================================================
rule                release 1.3
=================== =============================================================================================
mix                 two ``SDFHx1``, two ``INVx1``, two ``NAND2x1``, two ``NOR2x1``, one each of ``AOI22x1``,
                    ``OAI22x1``, ``XOR2x1``, ``BUFx2``, ``BUFx4``, ``HB1xp67``, ``TIELOx1`` and ``TIEHIx1``
reach               every site of the logic region within 20 um of a cluster's centre
count               45 to 50 clusters
places              clear of the macro channels, at least 6 um from the die's edges
ties                every spare input on its own cluster's tie net, every output open
=================== =============================================================================================

Release 1.3.1 connects some spares, so its description leaves out the tie rule, and the check says that it is not
judged. The count window comes from the logic region's 17,670 um2 of sites. The flow's staggered lattice gives
each cluster 578 um2, or 31 clusters, and the channels and edges that cut the clusters' reach take about half as
many again. 50 clusters take 98 um2, 0.36 points of utilization.

The spares are made after the first placement, so the floorplan DEF has none. At that stage the check says so and
prints what the planned count would add. On a placed or final DEF it judges every rule:

- The reach is measured from the centre of every site of every row, less the sites whose centre lies in a
  channel (the DEF's placement blockages), to the middle of the box around each cluster's cells. Along a row the
  distance to the nearest centre rises and falls in straight lines between centres, so the farthest site is found
  exactly from the sites beside each peak and at the ends of each stretch.
- The check prints the placed cells and the utilization with and without the spares (taps, fillers and decaps left
  out). With ``CHECK_START_DEF`` naming the release's floorplan DEF it also judges the starting utilization, which
  for the function's cells must stay in release 1.0's window of 54% plus or minus 1%, and prints it with the
  spares added.
- The scan chain and scan enable verdicts leave out the spare flops that are off the chains, and print how many.

``make r13-check-floorplan``, ``r13-check-place`` and ``r13-check-final`` read release 1.3's DEFs with its
description. Release 1.3.1 is made in metal on release 1.3's final layout, so ``r131-check-floorplan`` and
``r131-check-place`` read release 1.3's floorplan and placement with release 1.3.1's description, and
``r131-check-final`` reads release 1.3.1's final DEF. ``R13_CHECK_DIR`` and ``R131_CHECK_DIR`` name the layout
folders (``build/r13/flow`` and ``build/r131/flow`` by default). ``make r13-own-checks`` runs the final DEF's
floorplan check and then every check of release 1.0 on release 1.3's final files, with release 1.1's description
(``build/r11/design.json``). ``make r131-own-checks`` does the same for release 1.3.1 with its own description.

The spare flops have their clock, scan input and scan enable tied low until a metal change uses them. The other
checks expect that:

====================== ==========================================================================================
check                  spare flops
====================== ==========================================================================================
``own-clock-tree``,    a spare flop whose clock pin is on its own cluster's tie net is an expected unclocked sink,
views check, CI        counted and printed with the reason. Any other register without a clock fails, and a
placement check        spare flop with a clock is an ordinary sink.
``own-scan``           the spare flops whose scan input is on their own tie net are listed as off the chains. Any
                       other scan flop off the chains fails.
``own-gating``         the spare flops count as flops that no gate drives in the judged share (at least 90%), and
                       the share without them is printed beside it.
``own-power``          every spare cell of the netlist must be in the layout that the power tool reads, so that
                       the leakage includes theirs. Their leakage and its share are printed for each run.
====================== ==========================================================================================

The bad inputs are made in ``build/r13/cases``, ``build/r131/cases`` and ``build/views_RELEASE_check/cases``:

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - make target
     - bad input
     - expected failure
   * - ``r13-check-place-fail``, ``r131-check-final-fail``
     - ``tests/cases/spare_cluster_removed.py``: release 1.3's placed DEF, or release 1.3.1's final DEF, without
       cluster ``spare_24``, its cells, tie nets and connections
     - sites out of reach
   * - ``r13-check-place-ci-fail``
     - ``tests/cases/flop_clock_tied.py``: the placed DEF with the clock pin of ``u_regs.addr[0]`` on
       ``spare_00_lo``
     - that register unclocked
   * - ``r13-clock-tree-fail``
     - the same fault in the final DEF
     - that register with no clock
   * - ``views-check-unclocked-fail``, part of ``views-check-fail`` for releases 1.3 and 1.3.1
     - the same fault in the view netlist
     - that register unclocked

Equivalence of release 1.3.1
----------------------------

``make r131-equiv-final`` proves release 1.3.1's final netlist equal to the patched RTL in the functional mode, with
the patched RTL's synthesis (``build/r131/syn``) guiding the search as for the other releases. The netlist comes
from release 1.1's synthesis and the metal change, so the checker has to relate its registers to those of the
patched RTL. Two facts of the change are given to it in its copy of the netlist:

- KEEP_ZERO's register is the spare flop ``spare_47_ff0``, which keeps its spare name in the layout, where the
  synthesis calls it ``u_regs.keep_zero$_SDFF_PP0_``. ``eco/r131/registers.txt`` lists each connected spare flop
  with the register that it stands for, and the copy takes the register's name. The name only guides the search,
  since the verdict still rests on the outputs with the registers free.
- A spare cell with every pin on its cluster's tie nets drives nothing, so the 663 such cells are left out of the
  copy. The tie cells stay, because connected spares may take a constant from them.

Without the register's name the search found no relation between the registers and gave no answer:

====================================== ========== ===========================
netlist copy                           seconds    result
====================================== ========== ===========================
as written by the layout               3,165      no answer (run record 16)
unconnected spares left out            591        no answer, budget 600 s
KEEP_ZERO's flop renamed               36         equal
both, as ``make r131-equiv-final``     35         equal
====================================== ========== ===========================

``make r131-equiv-final-fail`` runs the same job on a copy of the final netlist in which the nets on pins ``A1`` and
``B1`` of ``spare_43_oai``, the gate that adds KEEP_ZERO to read data bit 8, are swapped
(``tests/cases/spare_inputs_swapped.py``). The target passes only if the checker finds a difference, and no answer
fails it. The checker found ``ahb_hrdata[8]`` differing after 680 s.

Equivalence of release 1.4
--------------------------

``make r14-equiv-place`` and ``make r14-equiv-final`` prove release 1.4's placed and final netlists equal to its RTL
(release 1.3.1's patched RTL, ``eco/r14`` being empty) in the functional mode, with release 1.3.1's synthesis guiding
the search. The job reads the RVT Liberty at SS beside LVT and SLVT, and the copy of the netlist leaves out the
spares whose every pin is tied (686 cells), as for release 1.3.1. At commit cf817ea both were equal, in 64 s and 52 s.

``make r14-equiv-final-fail`` runs the same job on a copy of the final netlist in which the nets on pins ``A2`` and
``B`` of ``_082790_`` are swapped, the AOI21 that drives read data bit 4 into the bridge's register. The checker
found a difference (exit 1) after about 14 minutes. A first choice, an AO21 deep in the lane's datapath, had given no
verdict after 32 minutes and was stopped.

Release 1.4 and RVT cells
-------------------------

Release 1.4 may swap LVT cells, flops among them, to RVT (``*_ASAP7_75t_R``) on paths with slack. Only
``flow/r14_settings.tcl`` adds the RVT LEF and the RVT Liberty at SS and FF, so releases 1.0 to 1.3.1 keep reading
exactly the libraries that they were built with. A check reads the release's settings when ``GRADE_SETTINGS`` is in
its environment, and the release 1.4 targets put ``RELEASE_PNR_ENV_1.4`` there. The checks of the other releases are
given no settings, as before.

======================= ============================== =================================================================
check                   views                          how they are read
======================= ============================== =================================================================
``own-scan``,           kit cell models                ``scripts/cell_models.py`` writes the LVT, SLVT and RVT names for
``own-power``                                          every release
``own-power``,          LEF, Liberty at SS             ``flow/read_libraries.tcl``, which sources ``GRADE_SETTINGS``
``own-gating``,
``check_place_ci.tcl``
``own-clock-tree``      LEF, Liberty of one corner     ``GRADE_SETTINGS`` sourced after ``flow/settings.tcl``
floorplan check         cell LEFs                      ``cell_lefs`` of ``flow/settings.tcl`` and ``GRADE_SETTINGS``,
                                                       evaluated in a Tcl interpreter of its own
views, views check      LEF, Liberty at SS and FF      ``RELEASE_PNR_ENV_1.4`` for the SPEF, models, SDC and timer
                                                       sessions
``own-reset-x``,        none                           RTL only
``own-isolation``
======================= ============================== =================================================================

A check must not pass on a cell whose views it did not read:

- A kit cell of the netlist with no simulation model stops the scan and power checks, with the masters named. Both
  print the netlist's cells by flavor (fillers and taps included).
- A DEF master that no LEF defines stops OpenROAD's DEF reader, and the check quotes its first error.
- A cell with a LEF but no Liberty cell would drop out of the power, the register list and the clock sinks without a
  word. The power, gating and clock-tree checks count such cells by master (``scripts/own_libraries.tcl``) and fail
  on any.
- The timer sessions of the views check count the netlist's cells that the timer took as black boxes, fillers,
  decaps and taps aside, and fail on any.
- The Vt check prints the share of LVT, SLVT and RVT cells and fails on a cell of any other flavor. The SLVT limit
  (28%) and the gating share are judged as before.

``flow/floorplans/1.4.plan`` holds release 1.3's rules, the tie rule included, since the spares of release 1.4 stay
LVT and unconnected. A spare flop that a swap made RVT fails the spare mix. ``make r14-check-floorplan``,
``r14-check-place``, ``r14-check-final``, ``r14-check-place-fail`` (cluster ``spare_24`` removed),
``r14-check-place-ci`` and ``r14-check-place-ci-fail`` are those of release 1.3 on the DEFs in ``R14_CHECK_DIR``
(``build/r14/flow``). ``make r14-own-checks`` runs the floorplan check on the final DEF and then every check with
``OWN_DESIGN=build/r14/design.json``. The views of release 1.4 are built and read with ``RELEASE_PNR_ENV_1.4``, and
its LEF is held against release 1.0's. None of these has run, since release 1.4 has no layout yet.

RVT input
~~~~~~~~~

``tests/cases/vt_swap.py`` writes a copy of a final netlist, DEF and SPEF with a stated set of cells on another
flavor, and copies the chain list. It first confirms from the kit's LEFs that each swapped master has the same size,
site, pins and obstructions in both flavors, apart from its implant layers. ``make rvt-own-checks`` swaps release
1.3.1's final files (``RVT_BASE``, by default ``R131_CHECK_DIR``) into ``build/rvt``: 400 logic cells that no clock
net touches, spread over the sorted names, and 32 ``SDFHx1`` flops, with every spare cell left LVT. It then runs the
floorplan check and every check with release 1.4's settings and release 1.3.1's design description. Release 1.3.1
connects 23 spares in metal, so this input is judged on ``1.4.plan`` less its tie rule, which the check reports as
not judged.

``make rvt-checks-fail`` shows the checks failing, not passing, where a view is missing or a spare is swapped:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - bad input
     - check
     - expected failure
   * - the RVT input with ``spare_24_ff0`` made ``SDFHx1_ASAP7_75t_R``
     - floorplan check, ``1.4.plan``
     - ``spare_24: ff0 is SDFHx1_ASAP7_75t_R``
   * - the RVT netlist with cell models of LVT and SLVT alone
     - ``own-scan``
     - 432 cells with no simulation model
   * - the RVT DEF with no release settings
     - ``own-gating``
     - unknown library cell ``INVx1_ASAP7_75t_R``, quoted from the DEF reader
   * - the RVT DEF with the RVT LEF but no RVT Liberty (``tests/cases/rvt_lef_only.tcl``)
     - ``own-gating``, ``own-clock-tree`` (SS)
     - 432 cells with no Liberty model
   * - one logic cell on the kit's SRAM flavor, with its LEF and Liberty (``tests/cases/sram_vt.tcl``)
     - ``own-gating``
     - 1 cell of no known Vt flavor

The power check reads the netlist and DEF as the scan and gating checks do, so it fails for the same causes and has
no bad input of its own here.

Runs on the RVT input
~~~~~~~~~~~~~~~~~~~~~

We ran ``make rvt-own-checks`` and ``make rvt-checks-fail`` on release 1.3.1's final files from record run rec7
(final DEF 77d67a83a2). The RVT input holds 432 RVT cells, of 43,716 logic cells and 12,292 ``SDFHx1`` flops that
qualified, in all three files (netlist 6f7eefd25c, DEF 657073052f, SPEF 3e15fa273d). Every check passed, and every
bad input failed for its cause.

======================= =================================================================================
check                   result on the RVT input
======================= =================================================================================
floorplan check         all passed: 49 of 49 clusters hold the planned LVT cells, reach 19.899 um, ties not
                        judged, RVT LEF read
``own-scan``            8 chains shift with 0 mismatches, 97 spare flops off them; 432 RVT kit cells
``own-reset-x``         passed (RTL)
``own-power``           21.942 mW at full load, partial 35.2%, idle 9.5%, 99.1% of pins annotated
``own-gating``          97.2% of flops behind gates (97.9% without the spares); LVT 98.0%, SLVT 1.2%, RVT 0.7%
                        of 58,675 cells
``own-isolation``       passed, 11 multipliers (RTL)
``own-clock-tree``      every sink clocked, ``core_clk`` skew 66.2 ps at SS and 35.0 ps at FF
======================= =================================================================================

The same checks on release 1.3.1's own final files gave the verdicts and figures that they gave before these
changes. They add one line each, naming the libraries read or the cells by flavor (RVT 0).

====================== ============================================ ============================================
check on release 1.3.1 before                                       after
====================== ============================================ ============================================
``r131-check-final``   all passed                                   all passed, the same lines
``own-gating``         97.2%, SLVT 715 of 58,675 (1.2%)             the same
``own-clock-tree``     12,405 sinks, skew 66.2 ps SS, 35.0 ps FF    the same
``own-scan``           8 chains pass (run rec7)                     8 chains pass, 0 mismatches
``own-power``          21.956 mW, partial 35.2%, idle 9.5% (rec7)   not run again on the unswapped files
====================== ============================================ ============================================

The release 1.4 targets and the views of release 1.4 have not run, since its layout does not exist yet. Their
rules were read with ``make -n``.

Bench runs
----------

The sign-off command runs the bench's twelve runs from X, with every synchronizer taking exactly its two edges.
Four targets run the same bench in ways that sign-off does not, each over a few seeds or periods, through
``scripts/bench_runs.py``. A run passes when the simulator exits with 0 and the bench's last line is ``BENCH PASS``.
The script prints a line for each run and keeps them in ``build/bench/TARGET/result.txt``.

====================== ========================== ============== ==================================================
make target            bench runs                 seeds          change
====================== ========================== ============== ==================================================
``sim-random-start``   ``workload``, ``reset``,   1 to 4, 21     every flop, latch and macro word of the design
                       each with the reset ports                 starts from a random value
                       rising in the three orders
``sim-sync-jitter``    ``reset``, ``ahb``         1 to 4         a change through a synchronizer may come one edge
                                                                 late
``sim-reset-traffic``  ``reset_traffic``          1 to 3         as ``sim-sync-jitter``
``sim-phases``         ``ahb``, ``reset``, at     1              none; every eighth of the core cycle must meet an
                       1.0 ns and 833 ps                         address phase of the bridge in each run
====================== ========================== ============== ==================================================

In a random start the bench itself keeps four states and holds both reset ports low from 0.1 ns. The assertions of
the RTL must stay quiet until their domain's reset has acted. ``make sim-random-start-fail`` runs seed 21 on the RTL
patched with ``tests/cases/assertions_before_reset.patch``, the assertions as they were before, and passes only if
that run fails.

The reset ports rise in the order that ``+reset_order`` names: ``fab_first`` (the default of every other run),
``core_first`` or ``together``. A primitive with an empty mask waits at the intake through the reset and must be
taken on the first core edge after the core leaves reset. A register read is offered so that the bridge takes it on
its first edge out of reset. It must get ERROR while the core is in reset or ``core_rst_n`` has been up for three
``fab_clk`` edges or fewer, and OKAY with the reset value from the fifth edge on.

``fab_clk`` runs at 2.5 ns plus an offset that moves up and down over a whole core period, a hundredth of it each
cycle, and no edge of either clock comes within 3 ps of an edge of the other. Each run prints on a ``PHASES`` line
how many of the bridge's address phases fell in each eighth of the core cycle, counted from a rising edge of
``core_clk``. ``make sim-phases-fail`` holds the offset (``+fab_sweep=0``) at 1.0 ns, where the address phases fall in
two eighths only, and passes only if that run fails for the six others.

``make sim-wdata-gate-fail`` runs ``reset`` at 833 ps on the RTL patched with ``tests/cases/wdata_gate_open.patch``,
the bridge's write-data clock gate held open, and passes only if the steps with a cut ``fab_clk`` cycle fail it
(run record 13).

The synchronizer delay is the define ``VMC_SYNC_JITTER``, which only these runs set. Defined to a seed, it lets each
instance of ``vmc_sync`` draw whether a change of its input reaches the output one edge late. No change is lost or
reordered. The bench places each reset's entry and release from the ports. A port still active after the second edge
shows an entry on the third, and ``in_ready`` low (or the bridge in a wait state) after the fourth shows a release on
the fifth. Where the ports cannot tell, the entry counts as open. Each run prints these counts on ``WINDOW`` lines, for
the core and the bridge, and each of the four windows must be seen at both of its ends over the runs of a target.

``+test=reset_traffic`` pulses ``core_rst_n`` alone eight times and ``fab_rst_n`` alone eight times, in random order,
each 20.5 to 40 ns wide at a random point and phase, while primitives, records, clipped copies, credits and register
transfers flow. A draw for each fabric reset decides whether the master and the interconnect are reset with it.
Besides the bench's monitors (no transfer in reset, the response owed after a fabric reset), the run checks:

- a register transfer whose address phase is taken from the second ``fab_clk`` edge after ``core_rst_n`` falls to the
  third after it rises gets ERROR, and one taken from the fifth edge on, or away from a fabric reset, gets the usual
  answer, with read data from the model;
- after each reset, every record and clip transfer of the primitives taken after it, then the registers;
- after a core reset across which the credits of two views were held (a draw for each reset), a credit audit of those
  views, which must send exactly 16 records each.

The bridge's own synchronizer of the core reset is checked only through that ERROR window: a transfer taken on the
fourth edge may get either answer, and which end of the window it met is not counted.

Zero products on a rounding tie
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked bench sends no vertex whose x or y is zero into a view whose offset lies on a rounding tie of the snap, so
a fault that adds one unit in the lowest bit of the viewport's frame when its product is zero passes all twelve of
its runs. ``tests/bench/vmc_zero_product_tb.sv`` is a second bench of ``bushtit_vmc`` for that case alone. It writes
four views of version 1 whose offsets lie half a step of 1/256 pixel above an odd or an even number of steps (x odd
and y even, the reverse with y down, both negative, and both scales negative), and sends 16 triangles to all four:
a corner at (+0, +0), (-0, +0), (+0, -0) or (-0, -0), the other two vertices with the opposite zeros, w of 1 and 2,
in both vertex orders. Every record is compared bit for bit with the model's, and the run fails unless all 64 arrive.
The bench also checks its own stimulus: an offset that is not on a tie stops the run. It compiles release 1.0's
packages of the model and stimulus on every release, and its copies use none of the later releases' fields.

Every sign-off configuration names it as an extra bench, so the sign-off command runs it in its coverage and mutant
checks, but not in its bench check, and at a release it does not count. Run record 18 gives the runs of these
targets (zp1), the coverage and mutant checks of all seven configurations with it (zp2) and CI (ci8).

======================================= ============================================================================
make target                             runs
======================================= ============================================================================
``sim-zero-product``                    the bench at 1.0 ns and 833 ps on release 1.0's RTL and on release 1.3.1's
                                        (the function of release 1.4); every run must pass
``sim-zero-product-fail``               the same runs on both RTLs patched with
                                        ``tests/cases/zero_product_ones.patch``, the zero product set to all ones in
                                        ``vmc_viewport.sv``; passes only if each fails at the record of its first
                                        primitive on view 0
``sim-zero-product-stimulus-fail``      the bench with view 0's x offset moved a quarter step off the tie
                                        (``tests/cases/zero_product_off_tie.sed``); passes only if the stimulus
                                        check stops it
======================================= ============================================================================

Trace compare of release 1.4
----------------------------

Release 1.4 must match release 1.3.1 cycle for cycle at every port. ``make r14-trace`` runs release 1.3.1's RTL (the
files of ``build/r131/design.json``) and release 1.4's (``build/r14/design.json``) on the same stimulus, two
simulations side by side on two threads each, and compares the two traces. ``scripts/trace_runs.py`` runs the pairs
and ``scripts/trace_compare.py`` compares one pair. The logs, traces and ``result.txt`` are kept in
``build/r14/trace/runs``.

- ``tests/trace/vmc_port_dump.sv`` is bound into ``bushtit_vmc``. With ``+trace_vcd=FILE`` it dumps the block's 30
  ports (1,210 bits) and nothing else, and prints the run's end time on a ``TRACE END`` line.
- The clocks are read from the traces. At each rising and falling edge of ``core_clk`` and ``fab_clk`` in either
  trace, every port is sampled just before and just after the edge, and the two traces must agree on every bit,
  X and Z included.
- A difference fails with the first differing port, its time, the edge and both values, and with the number of
  samples that differ, by port.
- The ports are read from each RTL's top file. They must be the same in both RTLs and exactly those of each trace.
- Both RTLs run release 1.3.1's bench, and the check stops if release 1.4's copy of the bench differs from it.

A run also fails when the simulator exits non-zero, when its log lacks ``BENCH PASS`` (``CASE PASS`` for a case) or
has a line with "fail", when a trace is missing or has a line that can't be parsed, when a trace has fewer than 100
rising edges of either clock, when the two traces end at different times, and when a trace ends before its run.

The runs are the twelve that release 1.3.1's design description lists, with the simulator's seed 1, and two cases of
our own.

Cases of design review row P4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A load enable for the view-state word (``state_q`` in ``vmc_sched``) that compares only the read address would keep
the old word when the entry at that address is rewritten with no other read in between. A commit to the current
version or to a busy one gets ERROR, so two sequences can do that: a core reset alone, which sets CURRENT_VERSION to
0 and keeps the macro's words, and a switch to another version and back. The bench has neither aimed at the last
address read, so ``tests/trace/vmc_trace_cases_tb.sv`` is a testbench of its own. It imports the bench's packages
and drives the ports as the interface document describes them: an AHB-Lite master on ``fab_clk``, the intake
handshake, a rasterizer that returns each credit on the next cycle, and ``clip_ready`` held high.

- ``reset_alone``: entries (1, 5) and (1, 2) are committed and CURRENT_VERSION is set to 1. Nine primitives go to
  views 2 and 5, the last to view 5 alone, so the last entry read is (1, 5). ``core_rst_n`` alone is held low for
  30 ns. A new word is committed to (1, 5), CURRENT_VERSION is set to 1, and six primitives go to view 5.
- ``version_switch``: the same traffic, then CURRENT_VERSION is set to 2 and STATUS is read until version 1 is free.
  Entry (1, 5) is rewritten and CURRENT_VERSION is set back to 1 with no copy in between, and six primitives go to
  view 5.

Every record is checked against the bench's model (``model_copy``) under the entry as committed. For a rewritten
entry the record that the replaced word would give is computed as well, and it must differ. The new word changes A,
B, both scales, both offsets and the scissor, which clips the box of every record. Each record of a rewritten entry
is logged, for example::

    REWRITE 898.000 ns reset_alone: view 5 record from the rewritten entry (X0 115366, Y0 70483, box x 450 to 800,
    y 350 to 616), the replaced word gives X0 122880, Y0 82944, box x 480 to 1536, y 324 to 918

Bad inputs of the trace compare
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make r14-trace-fail`` expects each of these to fail for its reason. The patches apply to a copy of release 1.4's
RTL that the script makes, and the spoilt traces are made from the reference trace of the first one's run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bad input
     - expected failure
   * - ``tests/cases/rast_valid_late.patch``: ``rast_valid`` one cycle late, with the record as it was
     - ``first difference at rast_valid``, after the rising edge of ``core_clk`` at 2,700.5 ns. The bench itself
       passes on it, with a latency of 34 cycles against its limit of 40.
   * - ``tests/cases/vstate_held_address.patch``: ``state_q`` loaded only when the read address differs from the
       address held, neither flop reset
     - each case: ``view 5 record made from the replaced word``. The compare also fails, first at ``clip_vertex``
       (876.5 ns in ``reset_alone``, 1,174.5 ns in ``version_switch``), then at ``rast_record``.
   * - a bench run of a test that does not exist (``+test=nonesuch``)
     - no ``BENCH PASS`` in the log
   * - the trace cut to the first half of its lines
     - ``short trace``
   * - the trace's first time alone, then a later time with no change
     - ``0 rising edges of core_clk``
   * - the trace with ``scan_out`` renamed in its header
     - ``lacks ports: scan_out``
   * - no trace
     - ``missing or empty``

Results
~~~~~~~

We ran both targets with ``eco/r14`` empty, so release 1.4's RTL was release 1.3.1's. ``make r14-trace`` passed with
all 14 runs equal at every sample, in 54 s and in 66 s on a second run, and ``make r14-trace-fail`` saw each bad input
fail for its reason in 12 s, both on four threads. CI runs both targets whole.

======================== ================ =============== ========== ==================
run                      core_clk edges   fab_clk edges   samples    result
======================== ================ =============== ========== ==================
workload                 10,464           4,186           58,598     equal
partial                  3,958            1,583           22,162     equal
idle                     3,138            1,255           17,570     equal
credits                  16,850           6,740           94,356     equal
clip                     22,696           9,078           127,094    equal
culls, winding,          68,474           27,390          383,454    equal
keep_zero
fpspecial                21,797           8,718           122,060    equal
ahb                      13,447           5,379           75,300     equal
reset                    22,552           9,021           126,288    equal
version                  22,723           9,089           127,244    equal
rates                    4,473            1,789           25,048     equal
random, seed 7           19,783           7,913           110,780    equal
case ``reset_alone``     934              373             5,226      equal
case ``version_switch``  1,232            492             6,894      equal
======================== ================ =============== ========== ==================

Edges are rising edges in each trace. We also ran the twelve bench runs on the held-address patch
(``scripts/trace_runs.py --bench --candidate-patch tests/cases/vstate_held_address.patch``). The bench's ``ahb`` and
``reset`` runs failed on it, at records of views 6 and 4, and the other ten passed with equal traces, ``version``
among them.

These limits stay:

- ``eco/r14`` holds no patch yet, so the pass shows only that the same RTL gives the same traces. A clock-enable or
  load-enable patch will be compared the same way once it is there.
- Ports are sampled at clock edges only. A change that comes and goes between two edges is not compared.
- Each run uses one simulator seed, the bench's ``fab_clk`` sweep, and synchronizers of nominal delay. The random
  start and the synchronizer delay of the bench runs outside sign-off are not compared, and the cases use one
  fixed offset of ``fab_clk``.
- The two patches are written against today's release 1.4 RTL. A patch in ``eco/r14`` to ``vmc_sched.sv`` or
  ``vmc_rast_out.sv`` may need them rebased, and until then ``make r14-trace-fail`` fails on a patch that does not
  apply.
- Only RTL is compared. Netlists and layouts are left to the equivalence checks.

Bad inputs
----------

``make own-checks-fail`` makes each bad input from the current files, in ``build/own/cases``, and expects its check
to fail for the fault that it holds.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - check
     - bad input
     - expected failure
   * - ``own-scan``
     - ``tests/cases/scan_rewire.py``: the first flop of chain 3 takes the scan input of chain 2's first flop
     - chain 3 mismatches
   * - ``own-scan``
     - a chain list that does not exist
     - the chain list is missing
   * - ``own-reset-x``
     - ``tests/cases/intake_no_reset.patch``: the valids of the intake queue lose their reset
     - ``in_ready`` unknown
   * - ``own-power``
     - the idle run given the workload's stimulus
     - idle at 100% of full load
   * - ``own-gating``
     - ``tests/cases/slvt_swap.sed``: every logic cell swapped to SLVT
     - SLVT share
   * - ``own-gating``
     - ``tests/cases/gate_outputs_open.sed``: every clock gate's output off its net
     - share of flops behind gates
   * - ``own-isolation``
     - ``tests/cases/viewport_free_operand.patch``: the hidden bit of an operand of ``u_mul_cr`` taken from a
       free-running flop
     - input changes of ``u_mul_cr``
   * - ``own-clock-tree``
     - ``tests/cases/macro_clock_open.sed``: the first SRAM's clock pin off its net
     - a macro clock pin with no clock

The floorplan and views checks have bad inputs of their own, made in ``build/tall/cases`` and
``build/views_RELEASE_check/cases``:

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - make target
     - bad input
     - expected failure
   * - ``tall-check-floorplan-fail``
     - derivative T's floorplan with release 1.0's description
     - macro order
   * - ``tall-check-floorplan-fail``
     - ``tests/cases/stack_split.sed``: the view FIFO macro moved to the south-west corner
     - column 5 holds one macro of two
   * - ``tall-check-floorplan-fail``
     - ``tests/cases/pin_on_strap.py``: ``in_prim[103]`` moved onto the nearest M5 strap that reaches the north edge
     - one pin over the row on a strap
   * - ``views-check-fail RELEASE=T1.0``
     - ``tests/cases/intake_pin_inward.sed``: ``in_prim[0]`` moved off every edge of the LEF
     - ``in_prim[0]`` on no edge, planned north
   * - ``views-check-fail``
     - the views with the other outline's description (derivative T's for releases 1.0 to 1.2, release 1.0's for
       derivative T)
     - ``in_prim[0]`` on the wrong edge
   * - ``release-unknown-fail``
     - ``make views RELEASE=9.9``
     - make stops on the unknown release

The LEF cases run with ``--lef-only``, which stops the views check after the LEF and says so.

BUSHTIT-VMC integration notes
=============================

``bushtit_vmc`` is a hard macro of 203.5 x 136.4 um in the ASAP7 kit, with one supply pair, two clocks and six SRAM
macros inside. The chip places twelve instances. These notes give what the chip team needs to place, connect, time
and power the block from its views. The ports and registers are
specified in doc/interface.rst, and the function in doc/specification.rst.

Views
-----

``make views`` builds every view of release 1.2 into ``build/views_1.2`` from the grade's final layout, and ``make
views-check`` reads them back as described below. ``RELEASE=1.0`` and ``RELEASE=1.1`` build and check those releases'
views in ``build/views_1.0`` and ``build/views_1.1``, ``RELEASE=T1.0`` those of derivative T in ``build/views_T1.0``
(see Release T1.0), and ``RELEASE=1.3`` and ``RELEASE=1.3.1`` those of releases 1.3 and 1.3.1. The whole set is built
from the committed sources by ``make views``, which lays out what it needs.

=============================== ==================================================================================
file                            use
=============================== ==================================================================================
``bushtit_vmc.gds``             layout for the chip's stream-out. The six SRAMs are empty cells in it, because the kit
                                has only abstracts for them, and the chip's merge must supply their layout.
``bushtit_vmc.lef``             abstract for placement and routing at the top: size, pins, supply pins and blockages
``bushtit_vmc_slow.lib``        timing model at SS (0.63 V, 100 C), clock tree included
``bushtit_vmc_fast.lib``        timing model at FF, clock tree included
``bushtit_vmc.v``               final netlist, for flat timing, equivalence and gate-level simulation
``bushtit_vmc.spef``            parasitics of the final layout, extracted as sign-off extracts them
``bushtit_vmc_func.sdc``        constraints of the functional mode, with every value resolved
``bushtit_vmc_shift.sdc``       constraints of the scan shift mode
=============================== ==================================================================================

The Liberty models are written one corner per session, because with both corners loaded the fast model would take the
slow clock-to-output and hide hold misses at the top. They are written from the functional constraints without their
port driving cell, so that the top's own drivers count once. They leave out path exceptions that name internal pins,
which matter only inside the block.

The hand-off SDC of each mode is written by the timer from the block's constraints on the final layout, once the port
budgets are placed. It is plain SDC with no ``source``, procedure or path. Each port budget counts from the clock
pin of one register near the mean clock arrival (``-reference_pin``), which holds at every corner and with any
parasitics. These pins are flat names of the view netlist, so a top that times the block flat adds the instance's
path. With the Liberty models, which have no internal pins, the top adds the pin's arrival to each budget instead:

- ``core_clk``: ``u_lane.g_two_paths.g_path[1].u_viewport.s4_p_shift[20]$_DFF_P_/CLK`` in release 1.1, and
  ``u_lane.g_two_paths.g_path[1].u_viewport.s4_o_frame[42]$_DFF_P_/CLK`` in release 1.0
- ``fab_clk``: ``u_ahb.bridge_wdata[12]$_DFF_P_/CLK``

The register nearest the mean arrival changed in release 1.1 because the ECO added 11 clock sinks. The mean itself
moved by 0.1 ps (229.9 to 230.0 ps at SS).

============ ==================== ====================
clock        SS, early / late     FF, early / late
============ ==================== ====================
``core_clk`` 207.3 / 249.0 ps     123.2 / 145.2 ps
``fab_clk``  70.1 / 87.3 ps       40.9 / 49.3 ps
============ ==================== ====================

The kit's clock-gate cells pass no clock edge in OpenSTA while their test enable is held at 1, because of a ``when``
condition on their clock arcs. In the ``shift`` mode every gated register then goes untimed. A top that times the
shift mode in OpenSTA must read the kit's sequential Liberty without that condition, as ``make views-check`` does in
its run-time copies (run record 09).

The Liberty models leave out path exceptions with ``-through`` or ``-to``, and the sign-off command does not judge
the models. ``make views-check`` times the view netlist, parasitics and SDC in a fresh timer session for each mode
and corner with the kit's Liberty files, and compares the slack with the sign-off run in ``SIGNOFF_DIR`` (by default
``build/signoff/bushtit_vmc-r12``, ``bushtit_vmc-r11`` with ``RELEASE=1.1``, ``bushtit_vmc`` with ``RELEASE=1.0``,
``bushtit_vmc_tall`` with ``RELEASE=T1.0``, or ``bushtit_vmc-r13`` and ``bushtit_vmc-r131`` with ``RELEASE=1.3`` and
``1.3.1``). It also times the Liberty models in a wrapper against the flat netlist,
and checks the LEF against the release's floorplan description and, for release 1.2, against release 1.0's LEF.
``make views-check-fail`` shows it failing on a changed budget, on a missing view, on the other outline's pin plan,
for release 1.2 on a LEF one row taller than release 1.0's, and for release T1.0 on an intake pin moved off its edge.
Run record 09 gives the figures.

Placement and pins
------------------

The SRAM row lies along the block's north edge, so the north edge carries only the AHB-Lite, clock, reset and scan
pins, east of the macro row.

======== ============================================== ======= ==================
edge     ports                                          pins    layers
======== ============================================== ======= ==================
west     intake (``in_*``)                              418     M4 239, M6 179
east     raster (``rast_*``)                            277     M4 169, M6 108
south    clip (``clip_*``)                              408     M5 237, M7 171
north    AHB-Lite, clocks, resets, scan                 107     M5 65, M7 42
======== ============================================== ======= ==================

Signals inside the block use M2 to M7, and its supply mesh uses M8 and M9.

Power
-----

The supply pins are the block's M9 straps: 19 of ``VDD`` and 19 of ``VSS``, each 1.6 um wide at a 10.8 um pitch
for each net, vertical from y = 1.071 to 135.279 um. ``VDD`` starts at x = 6.18 um and ``VSS`` at x = 2.98 um. The LEF
obstructs the whole block on M1 to M9 apart from these pins. The top's grid must connect to every strap of both rails on M9,
because the block's own mesh is fed only there.

The block's static drop, with ideal supplies on its M9 pins, is 1.48% on VDD (9.3 mV at the mask-and-handle SRAM) and
1.38% on VSS, at SS with the full-load activity and the assumed SRAM power (run record 10). That is half of the 3%
allowed per rail, and the top's own drop to the M9 pins adds to it, so the top must keep its share under 1.5%.

Power at SS for the three bench loads is in run record 10. The standard cells take 22.3 mW at full load, 7.9 mW at
partial load and 2.3 mW idle. SRAM power rests on assumed figures (3.0 mW for each 256x128 and 64x256 macro and
1.5 mW for each 256x32, beside their Liberty power), so the block's total of about 54 mW at full load is an estimate.

Clocks
------

``core_clk`` runs at 1.0 GHz (1.2 GHz in release 1.2) and ``fab_clk`` at 400 MHz. The two are asynchronous. Every
path between them goes through the bridge's synchronizers and held words, bounded inside the block by a maximum delay
of 1 ns, so the top must not time them and must declare the clocks asynchronous (``set_clock_groups -asynchronous``).

The clock trees are built inside the block. The top sees their insertion delay in the Liberty models and in the
netlist with its parasitics:

============ ====== ====================== ========================= ====================
clock        corner mean at the registers  range at the registers    flops alone
============ ====== ====================== ========================= ====================
``core_clk`` SS     211.1 ps               160.4 to 223.6 ps         195.8 to 223.6 ps
``core_clk`` FF     128.3 ps               106.0 to 137.8 ps         115.9 to 137.8 ps
``fab_clk``  SS     73.4 ps                67.8 to 75.0 ps           67.8 to 75.0 ps
``fab_clk``  FF     42.8 ps                39.0 to 44.4 ps           39.0 to 44.4 ps
============ ====== ====================== ========================= ====================

The figures are nominal, from an ideal edge at the clock pin, at every register clock pin of the view netlist with
its parasitics. The low end of ``core_clk`` is the SRAM clock pins (160.4 to 181.9 ps at SS), which are hung on the register tree
ahead of the flops (see the specification, Clocks).

The port budgets assume a BUFx4 driving each input, a load of 5 fF on each output, and a minimum delay of 0 on both
sides. They are counted from the mean arrival of the block's clock at its registers, not from the clock pin, so the
top's clock must reach the block's clock pin ahead of its own registers by the insertion delay above.

=================== ======== ==========================================
interface           budget   clock
=================== ======== ==========================================
intake (``in_*``)   450 ps   ``core_clk``, each way
clip (``clip_*``)   500 ps   ``core_clk``, each way
raster (``rast_*``) 650 ps   ``core_clk``, each way
AHB-Lite            1000 ps  ``fab_clk``, each way
scan chains 0 to 6  500 ps   ``core_clk``
scan chain 7        500 ps   ``fab_clk``
=================== ======== ==========================================

Resets
------

``core_rst_n`` and ``fab_rst_n`` are asserted asynchronously and can come alone or together. Each domain retimes its
reset, so counting rising edges of its own clock after the port changes:

- the domain enters reset on the second edge after the port falls, or the third when the fall meets a flop's setup
  window
- it leaves reset on the fourth edge after the port rises, or the fifth

Both resets must stay low for at least 20 ns and 8 cycles of ``core_clk``. The interface document derives this bound.

In a core reset alone, ``in_ready``, ``rast_valid`` and ``clip_valid`` are low, credits return to 16 for every view, and
the rasterizers' credit queues must be reset together with ``core_rst_n``.

While the bridge is in a fabric reset it drives ``ahb_hreadyout`` low, unlike the usual AHB-Lite slave, because the
fabric reset can come without the master's. After the reset the bridge answers a data phase that the reset cut with a
two-cycle ERROR. The interconnect must not select the block for the data phase of transfers that follow its own reset,
which the usual default slave does. A fabric reset during which ``core_rst_n`` is low at any time is one of the whole
bus: nothing is owed, and the master offers the block no address phase until the bridge has left reset (the fourth or
fifth rising edge of ``fab_clk`` after ``fab_rst_n`` rises).

Scan
----

Every flop but the six reset-synchronizer flops is a scan flop, in eight chains on ``scan_in[7:0]`` and
``scan_out[7:0]``. Chains 0 to 6 are on ``core_clk`` and chain 7 holds the ``fab_clk`` flops alone. ``scan_en`` shifts
every chain and is the test enable of every clock gate. Shift is timed at 100 MHz on both clocks (the ``shift``
constraints). Each scan flop has an inverting output, so each chain inverts its data at every flop: the chain
lengths and inversions are written by the flow to ``build/flow/scan_chains.txt``.

Capture mode has no constraints and no ATPG patterns have been made. The chip's test team must add a capture-mode SDC
and run ATPG on the final netlist.

Software
--------

Software programs the view state over AHB-Lite, as the interface document describes. The rules that concern the chip
are these:

- A view-state entry is written as words 0 to 6 and then word 7, which commits all eight words in one macro write.
  Entries are written one after the other.
- A version can be rewritten only while it is not current and its count is zero (its STATUS bit clear). A clear
  bit means that no copy of the version is left in the block. Records and clipped copies of that version can still be
  queued in the rasterizers and the clipper, and software must also wait for them before it changes any state that
  they read.
- A write can take effect and still get ERROR when a reset cuts it. After a core or fabric reset, software writes
  again the entry or register that it was writing.
- The bus sees a variable number of wait states (5 to 7 in simulation with ``core_clk`` at 1.0 GHz, 4 to 7 at release
  1.2's 1.2 GHz), and a bus model must accept any number.

Release 1.1
-----------

Release 1.1 adds one bit of view state, ``front_cw`` (bit 15 of word 6, entry bit 207), which makes a view take
clockwise triangles (D < 0) as front-facing. It is made as an ECO on the release 1.0 layout, so the outline, the
pins, the supply pins and every release 1.0 cell stay where they were.

Software must take up the following:

- A view whose viewport is mirrored (a negative scale on one axis) gets ``front_cw`` set in every entry that holds
  that viewport. The bit follows the version, so it changes with the viewport at a version switch.
- Release 1.0 refuses a commit with the bit set (ERROR), because it checks bits [15:14] of xmin. Such a commit, to
  an entry of a free version, tells the two releases apart.
- The record's ``front`` bit (252) means front-facing under the view's winding, so rasterizers that use it for
  two-sided lighting see the mirrored view's front faces as front.
- A CULL_BACK write judges copies already in the block under either value (interface, Requests that meet). This
  was true of release 1.0 as well, and is now written down.

The chip team must take up the following:

- The GDS, netlist and SPEF change, and the Liberty models and SDC are written again from the ECO layout (``make
  views``). The LEF is the same as release 1.0's, because the ECO changes no pin, outline or blockage.
- Scan chains 0, 1 and 2 are 2, 5 and 4 flops longer (1,771, 1,774 and 1,773 flops). The chain list is
  ``build/r11/flow/scan_chains.txt``.
- Release 1.0's views remain buildable with ``make views RELEASE=1.0``.

Release 1.2
-----------

Release 1.2 is a 1.2 GHz speed grade of release 1.1. It has the same function, RTL and register map, and is laid out
again with ``core_clk`` at 833 ps. It is a drop-in for releases 1.0 and 1.1, and software takes up nothing beyond
release 1.1. What differs is the clock period, the timing views, and the netlist and placement inside the outline.

These stay as in release 1.0:

- the outline, 203.5 x 136.4 um
- pin names, shapes, positions and order, and their layers
- the supply pins, the 19 M9 straps of each rail, over the block's mesh on M8 and M9
- the port budgets (450, 500, 650 and 1000 ps each way, 500 ps for scan), with the same driving cell, load and
  minimum delay of 0
- the reset and scan ports, and the reset widths
- the register map and function of release 1.1, and latency and throughput counted in core cycles

The chip team must take up the following:

- ``core_clk`` runs at 833 ps. ``fab_clk`` stays at 2.5 ns (400 MHz), and the ``shift`` mode at 100 MHz on both
  clocks. The crossings keep their maximum delay of 1 ns inside the block.
- The functional constraints take the core period from the variable ``CORE_PERIOD_PS``, which is 1000 when unset.
  The grade's sign-off configuration sets it to 833 for the ``func`` mode only. The grade's hand-off SDC is written
  with the value resolved.
- The netlist, clock trees, SPEF, GDS and timing views are the grade's own. ``make views RELEASE=1.2`` writes them
  into ``build/views_1.2``, with the Liberty models at 1.2 GHz. The clock insertion delays, the budgets' reference
  pins and the scan chain lengths change with the layout, and run record 12 (runs/12_release_1_2_grade.rst) gives
  them.
- The LEF must equal release 1.0's, and ``make views-check RELEASE=1.2`` compares the two.
- The block's own bar on static drop is 1.5% in release 1.2, so the top keeps 1.5% of the chip's 3%, as before. The
  grade drops 0.90% on VDD and 0.88% on VSS at 1.2 GHz (run record 12), after its M5 straps over the SRAMs were
  doubled. M8, M9 and the supply pins are as in release 1.0.
- Standard-cell power rises with the clock, and run record 12 gives the three loads at 1.2 GHz. The assumed SRAM power
  is not scaled, so each total is given beside the same total with the assumed power times 1.2.

Release T1.0
------------

Release T1.0 is derivative T: release 1.1's function, register map and software rules at 1.0 GHz, laid out for the
tall slot of the six-cluster die (specification, Derivative T). It is a separate part, not a drop-in for the other
releases. Its outline, pins, supply pins and views are its own, and software takes up nothing beyond release 1.1.

The block is 136.296 um wide and 203.310 um tall. Its six SRAMs lie in a row along the north edge, and the intake
pins lie over that row, facing the geometry stage. The raster port faces the rasterizers on the south edge.

====== ============================================== ===== ===================
edge   ports                                          pins  layers
====== ============================================== ===== ===================
north  intake (``in_*``)                              418   M5 244, M7 174
south  raster (``rast_*``)                            277   M5 158, M7 119
east   clip (``clip_*``)                              408   M4 246, M6 162
west   AHB-Lite, clocks, resets, scan                 107   M4 66, M6 41
====== ============================================== ===== ===================

The intake pins run in name order from ``in_prim[0]`` at the west end of the north edge to ``in_prim[415]``,
``in_ready`` and ``in_valid`` at the east end. East pins lie between y = 2.0 and 114.984 um, and west pins between
y = 2.0 and 154.344 um. The clocks and resets are on M4 at the west edge, scan on M4 and M6.

Power
~~~~~

The supply pins are the block's M9 straps: 12 of ``VDD`` and 13 of ``VSS``, each 1.6 um wide at a 10.8 um pitch for
each net, vertical from y = 1.071 to 202.239 um. ``VDD`` starts at x = 6.18 um and ``VSS`` at x = 2.98 um. As in
release 1.0, the top's grid must connect to every strap of both rails on M9.

The block's bar on static drop is 1.5% per rail, at SS with the full-load activity and the assumed SRAM power, so the
top keeps the other 1.5% of the chip's 3%. Over the SRAMs the block's M5 straps are at the grade's 2.16 um pitch. The
derivative drops 0.76% (4.8 mV) on its worse rail at 1 GHz (run rec5, run record 14).

Clocks
~~~~~~

``core_clk`` enters at the west edge at y = 98.604 um and ``fab_clk`` at y = 128.076 um, so the top's clock must
reach the block's west side. Frequencies, the asynchronous crossings, the port budgets with their driving cell, load
and minimum delay, and the reset widths are those of release 1.1. The clock insertion delays, the budgets' reference
pins and port skew are the derivative's own. Port skew is 11.8 ps at sign-off (run rec5). The budgets count from
``u_clip_out.g_head[0].data_q[11]$_DFF_P_/CLK`` on ``core_clk`` and ``u_ahb.ahb_hrdata[8]$_DFF_P_/CLK`` on
``fab_clk``, whose arrivals and the insertion delays, read back from the views (``make views-check RELEASE=T1.0``),
are these:

============ ==================== ==================== =========================== ====================
clock        reference pin, SS    reference pin, FF    range at the registers, SS  range, FF
             early / late         early / late
============ ==================== ==================== =========================== ====================
``core_clk`` 207.7 / 249.1 ps     123.0 / 144.8 ps     170.0 to 226.5 ps           110.3 to 138.3 ps
``fab_clk``  69.2 / 86.0 ps       40.3 / 48.6 ps       68.3 to 74.5 ps             39.2 to 43.7 ps
============ ==================== ==================== =========================== ====================

The low end of ``core_clk`` is the SRAM clock pins (170.0 to 191.2 ps at SS), as in the other releases.

Scan
~~~~

The chains are stitched again by location on the derivative's placement. Chain 0 holds 1,770 flops, chains 1 to 6
hold 1,771 each, and chain 7 holds the 85 ``fab_clk`` flops. The list is ``build/tall/flow/scan_chains.txt``.

Views
~~~~~

``make views RELEASE=T1.0`` writes the derivative's views into ``build/views_T1.0``: the GDS, the LEF abstract, the
Liberty models at SS and FF timed at 1.0 GHz, the netlist, the SPEF and the hand-off SDC of both modes. Each Liberty
corner is written in a session of its own, as for the other releases. ``make views-check RELEASE=T1.0`` reads them
back against the derivative's sign-off run and its own pin plan.

Release 1.3
-----------

Release 1.3 is release 1.1's function, register map and software rules at 1.0 GHz, laid out again in release 1.0's
die, rows, macro places and pins. It is a drop-in for releases 1.0 to 1.2, and software takes up nothing beyond
release 1.1. Its netlist, clock trees and placement are new, and it holds spare cells for later changes in metal
alone.

These stay as in release 1.0:

- the outline, 203.5 x 136.4 um, and the LEF, which must equal release 1.0's
- pin names, shapes, positions and order, and their layers
- the supply pins, the 19 M9 straps of each rail, over the block's mesh on M8 and M9
- the port budgets, with the same driving cell, load and minimum delay of 0, and the reset and scan ports

The block's bar on static drop is 1.5% per rail, as in release 1.2, so the top keeps 1.5% of the chip's 3%. Over the
SRAMs the block's M5 straps are at the grade's 2.16 um pitch, and M8 and M9 are as released. Release 1.3 drops 0.80%
(5.05 mV) on VDD and 0.74% on VSS at 1 GHz (run r13try).

The clock trees are built again. The mean clock arrival that the port budgets count from is 225.0 ps on ``core_clk``
and 77.4 ps on ``fab_clk`` at SS, and 132.6 and 44.6 ps at FF, and port skew is 11.6 ps (run r13try). The scan chains
are stitched again on the new placement. Chain 0 holds 1,770 flops, chains 1 to 6 hold 1,771 each, and chain 7
holds the 85 ``fab_clk`` flops (``build/r13/flow/scan_chains.txt``). ``make views RELEASE=1.3`` writes the
release's views into ``build/views_1.3``. Read back in run rel5, the budgets' reference pins arrive at 205.1 / 245.3
ps (early / late) on ``core_clk`` and 69.0 / 85.9 ps on ``fab_clk`` at SS, and at 121.7 / 143.0 ps and 40.4 / 48.8 ps
at FF, and the LEF equals release 1.0's in size, pins, layers and shapes.

Spare cells
~~~~~~~~~~~

The block holds 49 clusters of 16 spare cells (784 cells). Each cluster has two scan flops, two inverters, two NAND2,
two NOR2, one AOI22, one OAI22, one XOR2, one BUFx2, one BUFx4, one hold delay cell, and a tie-low and a tie-high
cell, all LVT. Every placement site of the logic region, judged at sites 1.08 um apart, lies within 20 um, Manhattan,
of a cluster's centre, and no cluster lies within 6 um of the die's edges. The release notes (BUSHTIT-VMC releases,
Release 1.3) give the mix and the plan.

Every spare input is tied to its cluster's tie cell and every output is open. Cells are named ``spare_NN_ROLE`` and
the tie nets ``spare_NN_lo`` and ``spare_NN_hi``, with NN from 00 to 48. The chip team must take up the following:

- The 98 spare flops have their clock pins tied low, so a check of the top for registers without a clock lists them.
  They are expected, and can be recognized by the name ``spare_*``.
- No spare flop is in a scan chain. ATPG must take them as flops with a constant clock and constant inputs.
- The spares draw leakage alone, and the sign-off power of release 1.3 includes it.

Release 1.3.1
-------------

Release 1.3.1 adds KEEP_ZERO to release 1.3, made on its final layout in metal alone. It is a drop-in for releases
1.0 to 1.3. With KEEP_ZERO at 0 it behaves exactly as release 1.1.

Masks
~~~~~

The change connects 23 of release 1.3's spares and routes the 53 nets whose pins changed, with no cell added,
removed, moved or resized. The layout's DEF compared with release 1.3's (run r131a) changes wiring on M1 to M7 and on
the vias V1 to V6, and leaves the supply grid as it was. The masks that change are therefore M1 to M7 and V1 to V6.
M8, M9, V7 and V8 and the supply pins are those of release 1.3. The change's scripts move and resize no cell and
touch no pin, outline or blockage, so the cells' own layers and the LEF stay release 1.3's. Release 1.3.1's sign-off
frozen check holds these, and found them unchanged in run r131try.

The GDS, netlist and SPEF change, and the timing views are written again from the changed layout. The new register
joins chain 0 between ``u_regs.cur_version[1]`` and ``u_regs.cur_version[0]``, so chain 0 holds 1,771 flops and the
other chains are as in release 1.3 (``build/r131/flow/scan_chains.txt``).

Software
~~~~~~~~

KEEP_ZERO is one new field in an existing register:

======= ================= ====== ===== ========= ==========================================================
address register          bits   reset access    field
======= ================= ====== ===== ========= ==========================================================
0x800   CURRENT_VERSION   [1:0]  0     RW        version given to primitives at intake, as before
0x800   CURRENT_VERSION   [8]    0     RW        KEEP_ZERO: zero-area copies go to the raster port, not
                                                 culled. Reads 0 and ignores writes in releases 1.0 to 1.3.
======= ================= ====== ===== ========= ==========================================================

The driver must take up the following:

- A write to CURRENT_VERSION sets both fields. A version switch writes KEEP_ZERO as it stands, and a change of
  KEEP_ZERO writes the current version with it.
- Software writes 0 to bit 8 unless it wants KEEP_ZERO. Releases up to 1.3 ignore the bit, so software written for
  them, such as code that writes all ones to the register, could set it by accident on release 1.3.1.
- With bit 8 written 0, release 1.3.1 behaves exactly as release 1.1.
- With KEEP_ZERO set, a zero-area copy whose box is not empty leaves on the raster port and spends its credit. Its
  record has an area field of +0.0 and ``front`` 0, and it is never culled as a back face. The rasterizers must take
  such records.
- A KEEP_ZERO write judges each copy in the block under exactly one value, and every primitive accepted after the
  write's OKAY under the new one (interface, Requests that meet).
- Bit 8 reads back 1 after a write of 1 only in release 1.3.1, which tells it apart from the earlier releases.

Release 1.4
-----------

Release 1.4 is release 1.3.1's function, register map and software rules, KEEP_ZERO included, laid out again on
release 1.3's floorplan and spare rules with less standard-cell power. It is a drop-in for releases 1.0 to 1.3.1.
The trace compare of release 1.3.1's RTL and release 1.4's finds every port equal on every edge of both clocks
(``make r14-trace``), so software and the neighbours take up nothing.

These stay as in release 1.0:

- the outline, 203.5 x 136.4 um
- pin names, shapes, positions and order, and their layers, and the LEF's size and pins
- the supply pins, the 19 M9 straps of each rail, over the block's mesh on M8 and M9
- the port budgets, with the same driving cell, load and minimum delay of 0, and the reset and scan ports

These change:

- **Cells.** About 85% of the standard cells are RVT (``*_ASAP7_75t_R``), 10% LVT and 5% SLVT. The top's tools need
  the kit's RVT LEF and Liberty beside LVT and SLVT to read the netlist and SPEF, and the GDS holds RVT cells.
- **LEF obstructions.** The abstract adds obstructions on the RVT implant layers (RVTN, RVTP) to those of release
  1.0 (LVTN, LVTP, SLVTN, SLVTP and M1 to M9), since the block now holds RVT cells. Size, pins and their order are
  release 1.0's.
- **Timing models.** The block's Liberty views are written again. Setup slack at SS is +15.0 ps at 1.0 GHz
  (release 1.3.1: +59.5 ps), and hold is +4.9 ps at FF and +7.2 ps at SS (runs rec8 and rel6). The mean clock arrival that the port budgets count from is
  237.4 ps on ``core_clk`` and 92.4 ps on ``fab_clk`` at SS, and 134.6 and 53.4 ps at FF, and port skew is 11.4 ps.
- **Power.** Standard-cell power at full load is 19.77 mW in the project's power check (release 1.3.1: 21.96 mW),
  6.72 mW at partial load and 1.49 mW at idle, and 51.82 mW in sign-off with the SRAMs' assumed power (19.57 mW without them). Leakage
  falls from 0.77 to 0.34 mW at full load. Static drop is 0.80% on VDD and 0.74% on VSS, as in release 1.3.
- **Scan.** The chains are stitched again on the new placement. Chains 0 to 6 hold 1,771 flops each, and chain 7
  holds the 85 ``fab_clk`` flops (``build/r14/flow/scan_chains.txt``). KEEP_ZERO's register is a flop of the
  netlist, not a spare, and the 98 spare flops are again off the chains.
- **Spares.** The 49 clusters are release 1.3's, all LVT, every pin tied as in release 1.3. A later change in metal
  alone works on release 1.4's layout as release 1.3.1 did on release 1.3's.

``make views RELEASE=1.4`` writes the release's views into ``build/views_1.4``. In run rel6 the views check failed on
four verdicts and passed every other:

- the LEF's obstruction layers, which add RVTN and RVTP to release 1.0's, as above
- three port slacks at SS where the Liberty model and the flat timing differ by more than the check's 10 ps:
  ``in_valid`` max slack (model 67.3 ps, flat 78.0 ps) and ``ahb_hready`` max and min slack (1051.5 against 1061.8
  ps, 96.5 against 114.8 ps)

In all three the model gives less slack than the flat timing, so it errs on the safe side, and at FF the same ports
agree within 9.2 ps. The cause was not found. Until it is, the chip team should time ``in_valid`` and ``ahb_hready``
flat, or take the model's figures as bounds.

SRAM views
----------

The SRAMs of the kit have typical-only timing views and no power data. Their timing here carries a derate of 10%
each way in place of slow and fast views, and their power is assumed. The block's timing and power figures that
involve the SRAMs are estimates. The chip team must time and power the block again with the real SRAMs' views, and
merge their layout into the GDS.

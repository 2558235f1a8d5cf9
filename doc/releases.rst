BUSHTIT-VMC releases
====================

``bushtit_vmc`` is released as one flat ASAP7 hard macro in two lines. The 1.x line keeps release 1.0's outline and
pins: release 1.1 adds the per-view winding bit as a functional ECO on release 1.0's layout, and release 1.2 is a
1.2 GHz speed grade of release 1.1 laid out again as a drop-in. Derivative T (release T1.0) is release 1.1's function
in a tall outline, a part of its own. The function of each release is given in the specification (Releases), and the
commit of each in the README's table of releases.

A plain clone holds no tags, so each release is named by its commit. A tag ``v1.0`` marks release 1.0 where tags are
fetched. Releases 1.0, 1.1 and 1.2 build byte for byte as released at every later commit (run record 14 gives the
hashes of run rel4). Commits after b0e30b6 change records and documents, the testbench, its bench runs and release
1.1's bench patch (run record 13), the hand-off SPEF of every release's views (run record 14), and add derivative T,
with ``rtl/`` and the design descriptions unchanged. Commits after b7412b6 change records and documents, and CI's
order of steps.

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

- Not done: a copy of the reciprocal's stage-valid bit to shorten its fan-out, deduplicating the stage-valid
  pipeline in ``vmc_fdp``, ``vmc_recip`` and ``vmc_viewport``, and a larger clock lead at the view-state macro, which
  might save about 300 hold buffers. None is needed for a target.

# BUSHTIT-VMC

BUSHTIT-VMC is the viewport multicast and triangle setup unit of a desktop GPU's graphics processing cluster. It takes
triangles from the geometry stage, keeps them in a 256-entry store, and sends one copy of each to every view in its
16-bit mask. Each copy passes through one FP32 vertex lane (lens-matched w, inside tests, reciprocal, viewport transform,
snap to 16.8) and an exact integer setup stage, and leaves as a 256-bit record for the rasterizer of its view. Copies
that cross the near plane or the guard band leave whole on a clip port. The block is one flat ASAP7 hard macro,
`bushtit_vmc`, at 1.0 GHz, with six SRAM macros and no multiplier sharing (`MUL_SHARE` = 1). Release 1.1 adds a
per-view winding bit for mirrored views, made as a functional ECO on the release 1.0 layout. Release 1.2 is a 1.2 GHz
speed grade of release 1.1, laid out again inside release 1.0's outline and pins as a drop-in. Derivative T
(release T1.0) is release 1.1's function at 1.0 GHz laid out again for a tall slot, in an outline 1.5 times as tall
as it is wide, with its own pin edges and floorplan. It is a part of its own beside releases 1.0 to 1.2.

![routed layout of release 1.2](runs/img/r12_final.png)

## Targets and results

The release 1.2 figures are from run rel3: the sign-off command's whole run with `--release` on the layouts built
from a fresh clone of commit b0e30b6, which ended `SIGNOFF PASS` for releases 1.0, 1.1 and 1.2, and the project's
own checks and views checks on the same layouts (runs/README.rst, run record 12). The release 1.1 figures are from run
rel2 at commit a326184 (run record 11), and release 1.0's (run rel1, commit 473f430) are the same where the table does
not give them apart. The release T1.0 figures are from run rec5, the sign-off command's whole run with `--record` on
the derivative built from a fresh clone of commit 3b26ef5, which ended `SIGNOFF PASS`, and the project's own checks
on the same layout (run record 14). Run rel4, the release run with `--release` and the views checks of all four
releases from fresh clones of commit b7412b6, gave the same figures and ended `SIGNOFF PASS` for releases 1.0, 1.1,
1.2 and T1.0. The bench, coverage and mutant figures of releases 1.0 to 1.2 are from run rec4 on the bench of run
record 13. SRAM timing and power rest on typical-only views and assumed macro power, so those figures are estimates.

| target | required | release 1.1 (rel2) | release 1.2 (rel3) | release T1.0 (rec5) | source |
|---|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz; 1.2 GHz for release 1.2 | +90.5 ps at 1.0 GHz | +1.7 ps at 833 ps | +76.7 ps at 1.0 GHz | sign-off |
| fabric clock | 400 MHz, asynchronous | met, crossings bounded to 1 ns | met, crossings bounded to 1 ns | met, crossings bounded to 1 ns | sign-off |
| hold at SS and FF, 8 ps uncertainty | no negative slack | +3.3 ps (FF), +14.6 ps (SS); release 1.0 +3.4 and +15.0 ps | +5.2 ps (FF), +9.6 ps (SS) | +5.5 ps (FF), +17.2 ps (SS) | sign-off |
| scan shift mode at 100 MHz | met | +710.9 ps setup, +3.3 ps hold | +817.0 ps setup, +5.2 ps hold | +797.5 ps setup, +5.5 ps hold | sign-off |
| port budgets: intake 450, clip 500, raster 650, AHB 1000 ps each way | met from the mean clock arrival | met, port registers within 13.8 ps of the mean | met, within 16.0 ps | met, within 11.8 ps | sign-off |
| full scan in eight chains | every chain shifts | 8 chains pass, chain 7 on `fab_clk` | 8 chains pass | 8 chains pass | own scan check |
| latency, intake to first record, pipe empty | at most 40 cycles | 33 | 33 | 33 | sign-off bench |
| throughput with credit | one copy per 3 cycles | 3.0 | 3.0 | 3.0 | sign-off bench |
| outline | 1.5:1 (1:1.5 for T1.0), 54% at floorplan | 201.3 x 134.2 um core, 53.9% | release 1.0's outline, 54.13% | 134.1 x 201.2 um core, 1:1.5, 54.0% | floorplan check |
| outline goals of the locked limits | die 27,200 to 28,300 um2, width over height 1.47 to 1.53 (0.653 to 0.680 for T1.0) | 27,743 um2, 1.4923 | 27,743 um2, 1.4923 | 27,710 um2, 0.6704 | sign-off |
| drop-in (release 1.2) | ports, pins, pin order and outline of release 1.0 | n/a | equal to release 1.0's final DEF; LEF equal to release 1.0's | n/a | sign-off frozen check, views check |
| pin edges, macro row, layers | as planned | met | met | met, against its own floorplan description | floorplan check, sign-off routing, views check |
| static IR drop | at most 3% per rail; 1.5% for releases 1.2 and T1.0 | 1.48% (estimate) | 0.90% (estimate) | 0.76% (estimate) | sign-off |
| SLVT share | at most 28% of cells | 1.1% | 14.2% | 1.7% | own gating check |
| flops behind clock gates | at least 90% | 97.9% | 97.9% | 97.9% | own gating check |
| idle standard-cell power | at most 15% of full load | 10.1% (2.27 of 22.34 mW) | 10.1% (2.80 of 27.76 mW) | 9.9% (2.21 of 22.22 mW) | own power check |
| partial-load standard-cell power | at most 40% of full load | 35.5% (7.94 of 22.34 mW) | 35.4% (9.83 of 27.76 mW) | 35.5% (7.88 of 22.22 mW) | own power check |
| power at full load, SS | reported | 22.34 mW standard cells, 54.3 mW with SRAMs (estimate) | 27.76 mW standard cells, 63.0 mW with SRAMs, 66.0 mW with the assumed SRAM power times 1.2 (estimates) | 22.22 mW standard cells, 54.2 mW with SRAMs (estimate) | own power check |
| multiplier inputs in the idle run | no toggle | none | none | none | own isolation check |
| DRC and LVS | no error class beyond a stock block's | 0 markers in 59 of 294 windows, which hold every ECO cell; LVS clean | 0 markers in 59 of 294 windows; LVS clean | 0 markers in 59 of 294 windows; LVS clean | sign-off |
| coverage | 90% of lines and branches | 99.8% and 98.4% | 99.8% and 98.1% | 99.8% and 98.4% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 29 of 30, 20 of 20; 30 of 30 on the bench of run record 13 (rec4) | 30 of 30, 20 of 20 | sign-off |
| size | first estimate about 50,000 placed cells, corrected plan 58,100 (specification, Cell budget) | 58,129 placed (release 1.0: 58,096), 53,215 synthesized | 59,066 placed, 53,783 synthesized | 57,888 placed, 53,215 synthesized (release 1.1's netlist) | sign-off, `make size` |
| ECO of release 1.1 | no start cell moved or removed, only the listed nets rerouted | 33 cells added in fill, 0 moved, 0 removed, 101 nets rerouted, every other net as in release 1.0 | n/a | n/a | sign-off frozen check |

## Releases

| release | commit | change | sign-off |
|---|---|---|---|
| 1.0 | 473f430 | first sign-off | run rel1, `SIGNOFF PASS` |
| 1.1 | a326184 | `front_cw` (view-state bit 207) selects clockwise front faces for a view and version, and the commit check leaves that bit out; made as a functional ECO on release 1.0's final database | run rel2, `SIGNOFF PASS` for releases 1.0 and 1.1 |
| 1.2 | b0e30b6 | a 1.2 GHz speed grade of release 1.1 (`core_clk` at 833 ps), laid out again inside release 1.0's outline, rows, macro places and pins as a drop-in | run rel3, `SIGNOFF PASS` for releases 1.0, 1.1 and 1.2 |
| T1.0 | b7412b6 | derivative T: release 1.1's function at 1.0 GHz in a tall outline (136.3 x 203.3 um) with intake pins north, raster port south, clip port east and AHB-Lite, clocks, resets and scan west; a part of its own | run rel4, `SIGNOFF PASS` for releases 1.0, 1.1, 1.2 and T1.0 |

A plain clone holds no tags, so each release is named by its commit. A tag `v1.0` marks release 1.0 where tags are
fetched. Releases 1.0, 1.1 and 1.2 build byte for byte as released at every later commit (run record 14 gives the
hashes of run rel4). Commits after b0e30b6 change records and documents, the testbench, its bench runs and release
1.1's bench patch (run record 13), the hand-off SPEF of every release's views (run record 14), and add derivative T,
with `rtl/` and the design descriptions unchanged. Commits after b7412b6 change records and documents, and CI's
order of steps.

### Release T1.0

![routed layout of release T1.0](runs/img/tall_final.png)

Derivative T takes release 1.1's RTL, testbench, design description and synthesis as they are, and lays them out
again for the tall slot of the six-cluster die (specification, Derivative T). `make tall-final` builds it in
`build/tall`, with its own settings in `flow/tall_settings.tcl` read after release 1.0's. The outline is sized from
the netlist at 54% and 1.5 times as tall as it is wide: a 134.1 x 201.2 um core in a 136.3 x 203.3 um die. The six
SRAMs stand in one row against the north edge, the view-state macro at the west end beside the bridge, then the three
vertex macros, then the two 256x32 macros stacked in one column with one channel. The row's spare 6.6 um widens the
view-state macro's channel, whose 520 pins on a 47 um edge were the hottest region of the first global route. The
418 intake pins lie in name order over the whole north edge on M5 and M7, clear of the SRAMs' M5 straps, whose pitch
is the grade's 2.16 um from the first layout (design review T1). Release 1.0's stage scripts run from the clock tree
on. `signoff/bushtit_vmc_tall.toml` includes the derivative's locked limits, whose static drop bar is 1.5%. The
floorplan check and the views check read the derivative's floorplan from `flow/floorplans/T1.0.plan`, as releases
1.0 to 1.2 read release 1.0's from `flow/floorplans/1.0.plan`, and `RELEASE=T1.0` selects its layout, sign-off
folder, floorplan and views (design review T2 and T3). Run record 14 gives the floorplans tried and the figures.

Closed:

- every check of the sign-off command at the release bars (run rel4, `SIGNOFF PASS`, after run rec5 recorded its
  figures), with no open item in `signoff/pending`, and every project check on the derivative's layout
  (`make tall-own-checks`): floorplan against its own description, scan through eight chains, reset, power with its
  three runs, gating and SLVT, isolation and clock tree
- the static drop at 0.76% against the derivative's 1.5%, and port skew at 11.8 ps
- the floorplan judged at the first placement and the first global route, with a congestion map of the macro row and
  its channels, and changed twice with a reason before detailed routing (run record 14)
- equivalence of the placed netlist with release 1.1's RTL (`make tall-equiv-place`, in CI)
- the hand-off views (`make views RELEASE=T1.0`), read back against the derivative's sign-off run and pin plan
  (`make views-check RELEASE=T1.0`), and shown failing on an intake pin moved off its edge and on release 1.0's pin
  plan (`make views-check-fail RELEASE=T1.0`)
- the floorplan check shown failing on the derivative's floorplan against release 1.0's description, on a stacked
  pair split apart and on an intake pin moved onto a strap (`make tall-check-floorplan-fail`), and an unknown
  `RELEASE` stopping make (`make release-unknown-fail`, in CI)
- releases 1.0, 1.1 and 1.2 building byte for byte as released: run rel4's synthesized netlists and final DEFs equal
  those of rel3 (run record 14)

Open, with the reason:

- The view-state macro's channel still has 41 gcells over capacity at the first global route, which the router's own
  repair clears. The macro's 520 pins on a 47 um edge need about 11 um of channel, and the core has no more width.
- The sixteen raster credit flops sit about 90 um north of their pins on the south edge, beside the scheduler that
  reads them. Every budget is met, with +166.2 ps of setup and +7.6 ps of FF hold on the credit inputs in the flow's
  timing, but the plan put them against the south edge.
- The hand-off SPEF is extracted by OpenROAD's extractor, as sign-off's is, and no longer by the layout tool, which
  reads about 13% more wire capacitance (`tools/README.rst`). The layout stages still time and repair on their own
  extraction. The views of every release change with it, while their layouts do not.

### Release 1.2

Release 1.2 takes release 1.1's RTL and testbench as they are. `eco/r12/design.patch` gives a copy of release 1.1's
design description `core_clk` at 0.833 ns, so that the sign-off command runs every bench run, the power window and the
IR activity at 1.2 GHz, and the functional SDC takes the period from `CORE_PERIOD_PS`, which the grade's
configuration sets for the `func` mode. With the variable unset the SDC reads as released. `make r12-final`
synthesizes at 833 ps and lays the grade out in `build/r12`. Its floorplan takes die, core, rows, macro places and
every pin from release 1.0's final DEF, and the pin placer does not run. Release 1.0's stage scripts run from the clock
tree on, with the grade's own settings in `flow/r12_settings.tcl`, which give the SRAMs' M5 supply straps half the
pitch. `signoff/bushtit_vmc_r12.toml` includes the same locked limits, freezes ports, pins, pin order and outline
against release 1.0's final DEF, and bounds the period at 0.8334 ns and the static drop at 1.5% (run record 12).

Closed:

- every check of the sign-off command at the release bars, with no open item in `signoff/pending`, and every project
  check on the grade's layout (`make r12-own-checks`): floorplan, scan through eight chains, reset, power at
  1.2 GHz, gating and SLVT, isolation and clock tree
- the drop-in: ports, pins, pin order and outline equal to release 1.0's (sign-off frozen check), and the LEF equal to
  release 1.0's (`make views-check`)
- every input class with a positive sum of SS setup and twice FF hold from the first placement on, and no RTL change
  (run record 12)
- the grade's drop at 0.90% against its 1.5%, with M8, M9 and the supply pins as released
- the Liberty views at 1.2 GHz, read back against the sign-off run (`make views-check`)

Open, with the reason:

- Timing margins are small: +1.7 ps of setup on the raster credit inputs at SS and +5.2 ps of hold at FF, on a scan
  input.
- One mutant survives at 833 ps in the release's own run: the bridge's write-data clock gate held open. The bench was
  locked for the grade, so no step was added (run record 12). The bench after the release catches it at every phase
  with a cut `fab_clk` cycle (run record 13).
- The grade's configuration bounds the drop by a `[[goal]]` on `ir_drop_pct`, because the sign-off command refuses a
  second `[limits]` value for a figure that the locked limits set.
- The timer finds no common period of 833 and 2500 ps (`STA-1010`). No check rests on it, since every path between
  the clocks has a maximum delay without clock latency and no hold check.

### Release 1.1

Release 1.1 leaves `rtl/` and `tb/` as released. Its RTL, reference model and testbench change are patches in
`eco/`, which `make r11-src` applies to a copy under `build/r11`. `make r11-final` synthesizes the patched RTL,
copies the changed cones into release 1.0's final netlist (`scripts/eco_patch.py`), and runs the layout ECO on
release 1.0's `final.odb`. The new cells go into fill beside their logic, and only the changed nets are routed, with
every other net held (run record 11). Its sign-off configuration, `signoff/bushtit_vmc_r11.toml`, includes the same
locked limits and freezes ports, pins, outline, placement and clock tree against release 1.0.

![release 1.1 ECO: new cells circled in red, rerouted wires in yellow](runs/img/r11_eco.png)

Closed:

- every check of the sign-off command at the release bars for both releases, with no open item in `signoff/pending`
- every project check on the ECO layout (`make r11-own-checks`), and release 1.1's views read back as a chip team
  would (`make views-check`)
- the frozen figures against the ECO's own lists (33 cells, 101 nets), and every net outside the list byte for byte
  as in release 1.0 (`flow/def_compare.py`)
- equivalence of the patched netlist with the patched RTL (`make r11-equiv-patch`), and of the ECO netlist with the
  patched synthesis and RTL (sign-off equiv and rtl)
- the new bench checks, shown failing on release 1.0's RTL (`make r11-bench-fail`, in CI)

Open, with the reason:

- The raster credit input reads +3.28 ps at FF against +3.40 ps in release 1.0. Its cells and wires are untouched.
  The budget's reference register moved with the new clock sinks, and a rerouted scan-enable net couples to its
  clock leaf (run record 11).
- Hold is repaired once, on placement estimates, before the ECO's routing. No endpoint needed a delay cell.
- The frozen comparison starts from release 1.0's final DEF, since the sign-off command can't read the layout
  tool's database, and it can't list the removed fill under `except`, since it counts no fill.

### Release 1.0

Release 1.0 is commit 473f430. Its run rel1 was made from a fresh clone with an empty build folder by
`make signoff SIGNOFF_FLAGS=--release` and `make views-check`. The release bars compared the figures with
`runs/signoff.csv`, which run rec1 wrote with `--record` on the commit before, from a fresh clone too. The sign-off
command takes the two options only in runs of their own. The layout equals that of run full5, byte for byte, and
`make final` still rebuilds it.

Open for every release, with the reason:

- SRAM timing and power are estimates. The kit has typical-only views and no power data for its SRAMs, so their
  timing carries a 10% derate each way and their power is assumed (3.0 or 1.5 mW a macro). The chip must time and
  power the block again with the real SRAMs, whose layout the GDS also lacks (they are empty cells there).
- DRC is sampled by the sign-off command, 59 of 294 windows. The kit has no sign-off DRC deck of its own.
- Capture mode and ATPG are not done. The block has no capture-mode constraints and no test patterns.
- Weak points of the bench and views, each listed in its run record:
  - the random start asserts both resets together at 0.1 ns; they rise apart in either order or together (run records
    08 and 13)
  - the synchronizer delay adds at most one edge, and runs only in the simulator, not in Verilator (run record 08)
  - at 833 ps the write-data gate held open shows only with a `fab_clk` cycle cut to 1.5 core cycles, twice the
    rate that the interface allows, which stands in for a synchronizer's extra cycle: with nominal synchronizers the
    core takes the word before the next `fab_clk` edge at every phase (run record 13). Run rec4 catches it so at
    every phase in every release.
  - the cut-cycle steps run in the `reset` run alone, and the mutant table by hand used its default seed (run record
    13)
  - the sign-off runs release the resets in one order (`fab_rst_n` first); the other two orders run only in the
    project's own bench runs (run record 13)
  - the phase counts cover the bench's address phases, not the bridge's internal crossings, and the random rise of
    `core_rst_n` in `reset_traffic` is kept off `fab_clk` edges but not off `core_clk` edges (run record 13)
  - the Liberty model reads `ahb_hready` setup 6.5 ps pessimistic at SS, for a reason not found, and covers the
    functional mode only (run record 09)
  - the winding test accepts either outcome for every copy of a view whose CULL_BACK bit changes until the write's
    OKAY, and checks no order between such copies (run record 11)
- Not done: a copy of the reciprocal's stage-valid bit to shorten its fan-out, deduplicating the stage-valid
  pipeline in `vmc_fdp`, `vmc_recip` and `vmc_viewport`, and a larger clock lead at the view-state macro, which might
  save about 300 hold buffers. None is needed for a target.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the design of release 1.0, one module per file |
| `tb/` | the self-checking testbench, the reference model and simulation models of the macros and gating cell |
| `eco/` | release 1.1's patches to the RTL, the testbench and model, and the design description; release 1.2's patch to that description in `eco/r12/` |
| `constraints/` | timing constraints by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and stream-out scripts, release 1.1's layout ECO (`r11_*`), release 1.2's floorplan from release 1.0's DEF, placement and settings (`r12_*`), derivative T's floorplan, pins, placement and settings (`tall_*`), each release's floorplan description for the checks (`floorplans/`), the congestion map (`congestion*`), the hand-off parasitics (`views_spef.tcl`) and the slack by path class (`path_classes.tcl`) |
| `tools/` | the make include, synthesis script and notes on which tool runs each step |
| `scripts/` | the project's own checks, the CI steps and the netlist patch of release 1.1 |
| `signoff/` | the sign-off configurations of releases 1.0, 1.1, 1.2 and T1.0, the two locked limits and the list of open items (empty at release) |
| `doc/` | specification, interface, integration notes, design review, own checks |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The flow needs the sign-off command `signoff`, OpenROAD, KLayout and the tools named in `tools/README.rst`.
`build/` is a link to a folder outside the checkout (for example under `/var/cache`), made by hand.

    make ci          # the test command: function checks, bench runs, flow through placement, equivalence,
                     # early sign-off, release 1.1's patches, bench and its failure on release 1.0's RTL,
                     # release 1.2's function checks, placement, floorplan check, equivalence and early sign-off,
                     # and derivative T's placement, floorplan checks, equivalence and early sign-off
    make final       # release 1.0: synthesis to routed GDS, about 4 minutes on 4 threads
    make r11-final   # release 1.1: patched synthesis, netlist patch and layout ECO on release 1.0's final database
    make r12-final   # release 1.2: synthesis at 833 ps and layout in release 1.0's outline, about 5 minutes
    make tall-final  # release T1.0: layout of release 1.1's synthesis in the tall outline, about 5 minutes
    make signoff     # the whole sign-off run of releases 1.0, 1.1, 1.2 and T1.0 in turn (about 30 minutes each),
                     # each followed by the project's own checks; signoff-r12 and signoff-tall judge one alone
    make views       # release 1.2's hand-off views in build/views_1.2: GDS, LEF abstract, Liberty at SS and FF at
                     # 1.2 GHz, netlist, SPEF, SDC; RELEASE=1.0, 1.1 or T1.0 builds those in build/views_RELEASE,
                     # and any other RELEASE stops make
    make views-check # the views read back as a chip team would, about 4 minutes on 4 threads
    make r12-classes # slack by path class at SS and FF on the grade's placement, tree and final layout
    make tall-classes tall-congestion  # the same for derivative T, and its congestion map at the first global route
    make size        # cells by unit from synthesis, and the cells that the layout adds
    make paths       # the worst paths of each class on release 1.0's final layout

A release is made in two runs, each from a fresh clone with an empty build folder. The first records the figures,
which are committed. The second, on that commit, applies the release bars, which fail on any open item and compare
the figures with the record:

    make signoff SIGNOFF_FLAGS=--record     # then commit runs/signoff.csv
    make signoff SIGNOFF_FLAGS=--release && make views-check && make views-check RELEASE=1.1 && \
        make views-check RELEASE=1.0 && make views-check RELEASE=T1.0

Release 1.1 was recorded with `make final && make signoff-r11 SIGNOFF_FLAGS=--record`, release 1.2 with `make
signoff-r12 SIGNOFF_FLAGS=--record` and release T1.0 with `make signoff-tall SIGNOFF_FLAGS=--record`, since the
earlier releases' records stood. Run rel4 split the release run over three fresh clones of one commit, side by side:
releases 1.0 and 1.1 in one, 1.2 and T1.0 in one each (run record 14).

The integration notes for the chip team are in `doc/integration.rst`.

The SRAMs are empty cells in the GDS, since the kit has only their abstracts. The hand-off SPEF is extracted from the
final DEF by OpenROAD's extractor with the platform's rules, as sign-off extracts it, and the models and hand-off SDC
are timed on it (`flow/views_spef.tcl`). The Liberty models are written one corner a session, from the functional SDC without its port driving cell, so that the top adds its own. They leave out
path exceptions with -through or -to, and the sign-off command does not judge them. The hand-off SDC of each mode is
the timer's own copy of the block's constraints once the port budgets are placed, in plain SDC: each budget counts
from the clock pin of a register near the mean clock arrival (`-reference_pin`), so it holds at every corner.

`make views-check` times the view netlist, parasitics and SDC in a fresh timer session for each mode and corner with
the kit's Liberty files, and compares the slack with the sign-off run in `SIGNOFF_DIR` (by default
`build/signoff/bushtit_vmc-r12`, `bushtit_vmc-r11` with `RELEASE=1.1`, `bushtit_vmc` with `RELEASE=1.0`, or
`bushtit_vmc_tall` with `RELEASE=T1.0`). It reads the clock gates without their `when` condition, or the shift mode loses every
gated register in OpenSTA. It also times the Liberty models in a wrapper against the flat netlist and checks the
LEF against the release's floorplan description, and for release 1.2 against release 1.0's LEF.
`make views-check-fail` shows it failing on a changed budget, on a missing view, on the other outline's pin plan,
for release 1.2 on a LEF one row taller than release 1.0's, and for release T1.0 on an intake pin moved off its
edge. Run record 09 gives the figures.

# BUSHTIT-VMC

BUSHTIT-VMC is the viewport multicast and triangle setup unit of a desktop GPU's graphics processing cluster. It takes
triangles from the geometry stage, keeps them in a 256-entry store, and sends one copy of each to every view in its
16-bit mask. Each copy passes through one FP32 vertex lane (lens-matched w, inside tests, reciprocal, viewport transform,
snap to 16.8) and an exact integer setup stage, and leaves as a 256-bit record for the rasterizer of its view. Copies
that cross the near plane or the guard band leave whole on a clip port. The block is one flat ASAP7 hard macro,
`bushtit_vmc`, at 1.0 GHz, with six SRAM macros and no multiplier sharing (`MUL_SHARE` = 1). Release 1.1 adds a
per-view winding bit for mirrored views, made as a functional ECO on the release 1.0 layout.

![routed layout](runs/img/final.png)

## Targets and results

The figures are those of release 1.1, from run rel2: the sign-off command's whole run with `--release` on the layout
built from a fresh clone of commit a326184, which ended `SIGNOFF PASS` for both releases, and the project's own checks
on the same layout (runs/README.rst, run record 11). Release 1.0's figures (run rel1, commit 473f430) are the same
where the table does not give them apart. SRAM timing and power rest on typical-only views and assumed macro power,
so those figures are estimates.

| target | required | measured | source |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | +90.5 ps slack | sign-off, rel2 |
| fabric clock | 400 MHz, asynchronous | met, crossings bounded to 1 ns | sign-off, rel2 |
| hold at SS and FF, 8 ps uncertainty | no negative slack | +3.3 ps (FF), +14.6 ps (SS); release 1.0 +3.4 and +15.0 ps | sign-off, rel2 |
| scan shift mode at 100 MHz | met | +710.9 ps setup, +3.3 ps hold | sign-off, rel2 |
| port budgets: intake 450, clip 500, raster 650, AHB 1000 ps each way | met from the mean clock arrival | met, port registers within 13.8 ps of the mean | sign-off, rel2 |
| full scan in eight chains | every chain shifts | 8 chains pass, chain 7 on `fab_clk` | own scan check, rel2 |
| latency, intake to first record, pipe empty | at most 40 cycles | 33 | sign-off bench, rel2 |
| throughput with credit | one copy per 3 cycles | 3.0 | sign-off bench, rel2 |
| outline | 1.5:1, 54% at floorplan | 201.3 x 134.2 um core, 53.9% | floorplan |
| outline goals of the locked limits | die 27,200 to 28,300 um2, width over height 1.47 to 1.53 | 27,743 um2, 1.4923 | sign-off, rel2 |
| pin edges, macro row, layers | as planned | met | floorplan check, sign-off routing, views check |
| static IR drop | at most 3% per rail | 1.48% (estimate) | sign-off, rel2 |
| SLVT share | at most 28% of cells | 1.1% | own gating check, rel2 |
| flops behind clock gates | at least 90% | 97.9% | own gating check, rel2 |
| idle standard-cell power | at most 15% of full load | 10.1% (2.27 of 22.34 mW) | own power check, rel2 |
| partial-load standard-cell power | at most 40% of full load | 35.5% (7.94 of 22.34 mW) | own power check, rel2 |
| power at full load, SS | reported | 22.34 mW standard cells, 54.3 mW with SRAMs (estimate) | own power check, rel2 |
| multiplier inputs in the idle run | no toggle | none | own isolation check, rel2 |
| DRC and LVS | no error class beyond a stock block's | 0 markers in 59 of 294 windows, which hold every ECO cell; LVS clean | sign-off, rel2 |
| coverage | 90% of lines and branches | 99.8% and 98.4% | sign-off, rel2 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | sign-off, rel2 |
| size | first estimate about 50,000 placed cells, corrected plan 58,100 (specification, Cell budget) | 58,129 placed (release 1.0: 58,096), 53,215 synthesized | sign-off, `make size`, rel2 |
| ECO of release 1.1 | no start cell moved or removed, only the listed nets rerouted | 33 cells added in fill, 0 moved, 0 removed, 101 nets rerouted, every other net as in release 1.0 | sign-off frozen check, rel2 |

## Releases

| release | commit | change | sign-off |
|---|---|---|---|
| 1.0 | 473f430 | first sign-off | run rel1, `SIGNOFF PASS` |
| 1.1 | a326184 | `front_cw` (view-state bit 207) selects clockwise front faces for a view and version, and the commit check leaves that bit out; made as a functional ECO on release 1.0's final database | run rel2, `SIGNOFF PASS` for releases 1.0 and 1.1 |

A plain clone holds no tags, so each release is named by its commit. A tag `v1.0` marks release 1.0 where tags are
fetched. Commits after a326184 add only records, documents and the picture of the ECO (`make r11-picture`), and
change no input of either layout.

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

Open for both releases, with the reason:

- SRAM timing and power are estimates. The kit has typical-only views and no power data for its SRAMs, so their
  timing carries a 10% derate each way and their power is assumed (3.0 or 1.5 mW a macro). The chip must time and
  power the block again with the real SRAMs, whose layout the GDS also lacks (they are empty cells there).
- DRC is sampled by the sign-off command, 59 of 294 windows. The kit has no sign-off DRC deck of its own.
- Capture mode and ATPG are not done. The block has no capture-mode constraints and no test patterns.
- Weak points of the bench and views, each listed in its run record:
  - the random start asserts both resets at once from the start (run record 08)
  - the synchronizer delay adds at most one edge, and runs only in the simulator, not in Verilator (run record 08)
  - the step that catches the write-data gate mutant catches it in one of two clock phases (run record 06)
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
| `eco/` | release 1.1's patches to the RTL, the testbench and model, and the design description |
| `constraints/` | timing constraints by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and stream-out scripts, and release 1.1's layout ECO (`r11_*`) |
| `tools/` | the make include, synthesis script and notes on which tool runs each step |
| `scripts/` | the project's own checks, the CI steps and the netlist patch of release 1.1 |
| `signoff/` | the sign-off configurations of both releases, the locked limits and the list of open items (empty at release) |
| `doc/` | specification, interface, integration notes, design review, own checks |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The flow needs the sign-off command `signoff`, OpenROAD, KLayout and the tools named in `tools/README.rst`.
`build/` is a link to a folder outside the checkout (for example under `/var/cache`), made by hand.

    make ci          # the test command: function checks, bench runs, flow through placement, equivalence,
                     # early sign-off, and release 1.1's patches, bench and its failure on release 1.0's RTL
    make final       # release 1.0: synthesis to routed GDS, about 3 to 10 minutes on 4 threads
    make r11-final   # release 1.1: patched synthesis, netlist patch and layout ECO on release 1.0's final database
    make signoff     # the whole sign-off run of release 1.0 and then of release 1.1 (about 20 minutes each),
                     # each followed by the project's own checks
    make views       # release 1.1's hand-off views in build/views: GDS, LEF abstract, Liberty at SS and FF,
                     # netlist, SPEF, SDC; RELEASE=1.0 builds release 1.0's in build/views_1.0
    make views-check # the views read back as a chip team would, about 2 minutes on 4 threads
    make size        # cells by unit from synthesis, and the cells that the layout adds
    make paths       # the worst paths of each class on release 1.0's final layout

A release is made in two runs, each from a fresh clone with an empty build folder. The first records the figures,
which are committed. The second, on that commit, applies the release bars, which fail on any open item and compare
the figures with the record:

    make signoff SIGNOFF_FLAGS=--record     # then commit runs/signoff.csv
    make signoff SIGNOFF_FLAGS=--release && make views-check && make views-check RELEASE=1.0

Release 1.1 was recorded with `make final && make signoff-r11 SIGNOFF_FLAGS=--record`, since release 1.0's record
stood.

The integration notes for the chip team are in `doc/integration.rst`.

The SRAMs are empty cells in the GDS, since the kit has only their abstracts. The Liberty models are written one
corner a session, from the functional SDC without its port driving cell, so that the top adds its own. They leave out
path exceptions with -through or -to, and the sign-off command does not judge them. The hand-off SDC of each mode is
the timer's own copy of the block's constraints once the port budgets are placed, in plain SDC: each budget counts
from the clock pin of a register near the mean clock arrival (`-reference_pin`), so it holds at every corner.

`make views-check` times the view netlist, parasitics and SDC in a fresh timer session for each mode and corner with
the kit's Liberty files, and compares the slack with the sign-off run in `SIGNOFF_DIR` (by default
`build/signoff/bushtit_vmc-r11`, or `build/signoff/bushtit_vmc` with `RELEASE=1.0`). It reads the clock gates without their `when` condition, or the shift mode loses every
gated register in OpenSTA. It also times the Liberty models in a wrapper against the flat netlist and checks the
LEF against the floorplan. `make views-check-fail` shows it failing on a changed budget and on a missing view. Run
record 09 gives the figures.

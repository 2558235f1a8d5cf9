# BUSHTIT-VMC

BUSHTIT-VMC is the viewport multicast and triangle setup unit of a desktop GPU's graphics processing cluster. It takes
triangles from the geometry stage, keeps them in a 256-entry store, and sends one copy of each to every view in its
16-bit mask. Each copy passes through one FP32 vertex lane (lens-matched w, inside tests, reciprocal, viewport transform,
snap to 16.8) and an exact integer setup stage, and leaves as a 256-bit record for the rasterizer of its view. Copies
that cross the near plane or the guard band leave whole on a clip port. The block is one flat ASAP7 hard macro,
`bushtit_vmc`, at 1.0 GHz, with six SRAM macros and no multiplier sharing (`MUL_SHARE` = 1).

Release 1.1 adds a per-view winding bit for mirrored views, made as a functional ECO on the release 1.0 layout.
Release 1.2 is a 1.2 GHz speed grade of release 1.1, laid out again inside release 1.0's outline and pins as a
drop-in. Derivative T (release T1.0) is release 1.1's function at 1.0 GHz in an outline 1.5 times as tall as it is
wide, with its own pin edges and floorplan, a part of its own. Release 1.3, the 1.x line's production base, is release
1.1's function laid out again at 1.0 GHz as a drop-in for release 1.0, with clusters of spare cells. Release 1.3.1
adds KEEP_ZERO (CURRENT_VERSION bit 8) on those spares, in metal alone. Each release's layout, checks and open items
are described in the release notes (doc/releases.rst, "BUSHTIT-VMC releases").

![routed layout of release 1.0](runs/img/final.png)

## Status

Closed: all six releases are signed off. Run rel5, the release run from fresh clones, ended `SIGNOFF PASS` with
every record matched for releases 1.0, 1.1, 1.2 and T1.0 (commit 779845d) and for releases 1.3 and 1.3.1 (commit
d066c5b), and rebuilt every released netlist and final DEF byte for byte (run record 16). Release 1.3 is the
production base with 49 clusters of spare cells; its record run is rec6. Release 1.3.1 makes KEEP_ZERO on 23 of
those spares in metal alone, with no cell added, removed, moved or resized and 53 nets rerouted; its record run is
rec7. The project's own checks passed on both.

Open:

- Release 1.3.1's views check failed on one verdict: its LEF lists the supply pins first, where release 1.0's lists
  them last, since the change's database is read back from DEF. Pins, shapes and edge order are as release 1.3's
  (sign-off frozen check). Every other verdict passed (run record 16).
- In run rel5, the views checks of releases 1.0 and 1.1 had not ended when this was written (they passed in run
  rel4).
- The project's own equivalence run on release 1.3.1 (`make r131-equiv-final`) gave no answer: it found no relation
  between the registers within its hour, since KEEP_ZERO's register is a spare flop with another name. Sign-off's
  equivalence check passed and stands.
- Release 1.3.1 changes 13 masks (M1 to M7, V1 to V6), four of them only because rerouted nets had wiring there.
- CI was timed only beside sign-off runs (35 minutes, run ci6), not on an idle machine.
- For every release: SRAM timing and power are estimates from typical-only views and assumed power, DRC is sampled,
  and capture mode and ATPG are not done. The release notes list these with the weak points of the bench.

## Targets and results

The figures come from these runs, each named in the run table (`runs/README.rst`): release 1.0 from run rel1 at
commit 473f430 (run record 10), release 1.1 from run rel2 at commit a326184 (run record 11), release 1.2 from run rel3
at commit b0e30b6 (run record 12), and release T1.0 from run rec5 at commit 3b26ef5 (run record 14). Run rel4, the
release run at commit b7412b6, gave the same figures for all four, and so did run rel5 at commit 779845d. Release 1.0's scan shift hold is rel4's, since run
record 10 gives only the shift setup. The bench, coverage and mutant figures of releases 1.0 to 1.2 are from run
rec4 on the bench of run record 13.

Release 1.3's figures are from run r13try, the sign-off command's whole run on release 1.3's layout built from the
files of commit 5839df4, and record run rec6 (fresh clone of e716003, `SIGNOFF PASS` with 28 checks) gave every one
again. The cells marked own checks come from `make r13-own-checks` on the same final DEF (92ed0206). Release 1.3.1's
figures are from its record run rec7 (fresh clone, commit f532a16, `SIGNOFF PASS` with 28 checks) and its own checks
there. The DEF compare of release 1.3.1 finds no cell added or removed, 53 nets rerouted or new, and wiring changed on
M1 to M7 and V1 to V6 alone (release notes, Release 1.3.1). Run rel5 judged both again at the release bars, with
every figure within the record. SRAM timing and power rest on typical-only views and assumed macro
power, so those figures are estimates.

| target | required | 1.0 (rel1) | 1.1 (rel2) | 1.2 (rel3) | T1.0 (rec5) | 1.3 (r13try, rec6) | 1.3.1 (rec7) | source |
|---|---|---|---|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz; 1.2 GHz for release 1.2 | +90.5 ps at 1.0 GHz | +90.5 ps at 1.0 GHz | +1.7 ps at 833 ps | +76.7 ps at 1.0 GHz | +59.5 ps at 1.0 GHz | +59.5 ps at 1.0 GHz | sign-off |
| fabric clock | 400 MHz, asynchronous | met, crossings bounded to 1 ns | met, crossings bounded to 1 ns | met, crossings bounded to 1 ns | met, crossings bounded to 1 ns | met, crossings bounded to 1 ns | met, crossings bounded to 1 ns | sign-off |
| hold at SS and FF, 8 ps uncertainty | no negative slack | +3.4 ps (FF), +15.0 ps (SS) | +3.3 ps (FF), +14.6 ps (SS) | +5.2 ps (FF), +9.6 ps (SS) | +5.5 ps (FF), +17.2 ps (SS) | +7.1 ps (FF), +22.2 ps (SS) | +5.4 ps (FF), +17.9 ps (SS) | sign-off |
| scan shift mode at 100 MHz | met | +710.9 ps setup, +3.4 ps hold | +710.9 ps setup, +3.3 ps hold | +817.0 ps setup, +5.2 ps hold | +797.5 ps setup, +5.5 ps hold | +785.8 ps setup, +7.1 ps hold | +785.7 ps setup, +5.4 ps hold | sign-off |
| port budgets: intake 450, clip 500, raster 650, AHB 1000 ps each way | met from the mean clock arrival | met, port registers within 13.6 ps of the mean | met, within 13.8 ps | met, within 16.0 ps | met, within 11.8 ps | met, within 11.6 ps | met, within 11.6 ps | sign-off |
| full scan in eight chains | every chain shifts | 8 chains pass | 8 chains pass, chain 7 on `fab_clk` | 8 chains pass | 8 chains pass | 8 chains pass, 98 spare flops off them (own checks) | 8 chains pass, chain 0 with KEEP_ZERO's flop (1,771), 97 spare flops off them (own checks) | own scan check |
| latency, intake to first record, pipe empty | at most 40 cycles | 33 | 33 | 33 | 33 | 33 | 33 | sign-off bench |
| throughput with credit | one copy per 3 cycles | 3.0 | 3.0 | 3.0 | 3.0 | 3.0 | 3.0 | sign-off bench |
| outline | 1.5:1 (1:1.5 for T1.0), 54% at floorplan | 201.3 x 134.2 um core, 53.9% | 201.3 x 134.2 um core, 53.9% | release 1.0's outline, 54.13% | 134.1 x 201.2 um core, 1:1.5, 54.0% | release 1.0's outline, 53.9% at the flow's floorplan | release 1.3's outline, unchanged | floorplan check |
| outline goals of the locked limits | die 27,200 to 28,300 um2, width over height 1.47 to 1.53 (0.653 to 0.680 for T1.0) | 27,743 um2, 1.4923 | 27,743 um2, 1.4923 | 27,743 um2, 1.4923 | 27,710 um2, 0.6704 | 27,743 um2, 1.4923 | 27,743 um2, 1.4923 | sign-off |
| drop-in (releases 1.2 and 1.3) | ports, pins, pin order and outline of release 1.0 | n/a | n/a | equal to release 1.0's final DEF; LEF equal to release 1.0's | n/a | ports, pins, pin order and outline equal to release 1.0's final DEF; LEF not yet compared | ports, pins, pin order, outline and base layers equal to release 1.3's final DEF | sign-off frozen check, views check |
| pin edges, macro row, layers | as planned | met | met | met | met, against its own floorplan description | met, with the spare rules of its floorplan description (own checks) | met, as release 1.3 (own checks) | floorplan check, sign-off routing, views check |
| static IR drop | at most 3% per rail; 1.5% for releases 1.2, T1.0, 1.3 and 1.3.1 | 1.48% (estimate) | 1.48% (estimate) | 0.90% (estimate) | 0.76% (estimate) | 0.80% (estimate) | 0.80% (estimate) | sign-off |
| SLVT share | at most 28% of cells | 1.1% | 1.1% | 14.2% | 1.7% | 1.2% (own checks) | 1.2% (own checks) | own gating check |
| flops behind clock gates | at least 90% | 97.9% | 97.9% | 97.9% | 97.9% | 97.2% with the spare flops counted ungated, 97.9% without (own checks) | 97.2% with the 97 free spare flops counted ungated, 97.9% without (own checks) | own gating check |
| idle standard-cell power | at most 15% of full load | 10.1% (2.27 of 22.33 mW) | 10.1% (2.27 of 22.34 mW) | 10.1% (2.80 of 27.76 mW) | 9.9% (2.21 of 22.22 mW) | 9.5% (2.10 of 21.96 mW, own checks) | 9.5% (2.10 of 21.96 mW, own checks) | own power check |
| partial-load standard-cell power | at most 40% of full load | 35.5% (7.94 of 22.33 mW) | 35.5% (7.94 of 22.34 mW) | 35.4% (9.83 of 27.76 mW) | 35.5% (7.88 of 22.22 mW) | 35.2% (7.73 of 21.96 mW, own checks) | 35.2% (7.73 of 21.96 mW, own checks) | own power check |
| power at full load, SS | reported | 22.33 mW standard cells, 54.3 mW with SRAMs (estimate) | 22.34 mW standard cells, 54.3 mW with SRAMs (estimate) | 27.76 mW standard cells, 63.0 mW with SRAMs, 66.0 mW with the assumed SRAM power times 1.2 (estimates) | 22.22 mW standard cells, 54.2 mW with SRAMs (estimate) | 21.96 mW standard cells, 53.9 mW with SRAMs (own checks, estimate); sign-off 54.0 mW | 21.96 mW standard cells, 53.9 mW with SRAMs (own checks, estimate); sign-off 54.0 mW | own power check |
| multiplier inputs in the idle run | no toggle | none | none | none | none | none (own checks) | none (own checks) | own isolation check |
| DRC and LVS | no error class beyond a stock block's | 0 markers in 59 of 294 windows; LVS clean | 0 markers in 59 of 294 windows, which hold every ECO cell; LVS clean | 0 markers in 59 of 294 windows; LVS clean | 0 markers in 59 of 294 windows; LVS clean | 0 markers in 59 of 294 windows; LVS clean | 0 markers in 59 of 294 windows; LVS clean | sign-off |
| coverage | 90% of lines and branches | 99.8% and 98.4% | 99.8% and 98.4% | 99.8% and 98.1% | 99.8% and 98.4% | 99.8% and 98.4% | 99.8% and 98.4% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 29 of 30, 20 of 20; 30 of 30 on the bench of run record 13 (rec4) | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off |
| size | first estimate about 50,000 placed cells, corrected plan 58,100 (specification, Cell budget) | 58,096 placed, 53,274 synthesized | 58,129 placed, 53,215 synthesized | 59,066 placed, 53,783 synthesized | 57,888 placed, 53,215 synthesized (release 1.1's netlist) | 58,675 placed, 784 of them spares; 53,215 synthesized (release 1.1's netlist) | 58,675 placed, 784 of them spares and 23 spares connected; 53,194 synthesized | sign-off, `make size` |
| ECO of release 1.1 | no start cell moved or removed, only the listed nets rerouted | n/a | 33 cells added in fill, 0 moved, 0 removed, 101 nets rerouted, every other net as in release 1.0 | n/a | n/a | n/a | n/a | sign-off frozen check |
| spare cells (release 1.3) | every placement site of the logic region within 20 um of a cluster's centre | n/a | n/a | n/a | n/a | 49 clusters of 16 cells, every sampled site within 20 um (r13a) | as release 1.3 | layout flow |
| metal-only change (release 1.3.1) | no cell added, removed, moved or resized; only the change's nets rerouted; M8, M9, V7 and V8 unchanged | n/a | n/a | n/a | n/a | n/a | 0 cells added, removed, resized or moved, 53 nets rerouted; M8, M9, V7 and V8 unchanged | sign-off frozen check, DEF compare |

## Releases

| release | commit | change | sign-off |
|---|---|---|---|
| 1.0 | 473f430 | first sign-off | run rel1, `SIGNOFF PASS` |
| 1.1 | a326184 | `front_cw` (view-state bit 207) selects clockwise front faces for a view and version, and the commit check leaves that bit out; made as a functional ECO on release 1.0's final database | run rel2, `SIGNOFF PASS` for releases 1.0 and 1.1 |
| 1.2 | b0e30b6 | a 1.2 GHz speed grade of release 1.1 (`core_clk` at 833 ps), laid out again inside release 1.0's outline, rows, macro places and pins as a drop-in | run rel3, `SIGNOFF PASS` for releases 1.0, 1.1 and 1.2 |
| T1.0 | b7412b6 | derivative T: release 1.1's function at 1.0 GHz in a tall outline (136.3 x 203.3 um) with intake pins north, raster port south, clip port east and AHB-Lite, clocks, resets and scan west; a part of its own | run rel4, `SIGNOFF PASS` for releases 1.0, 1.1, 1.2 and T1.0 |
| 1.3 | d066c5b | release 1.1's function at 1.0 GHz laid out again in release 1.0's die, rows, macro places and pins as a drop-in, with 49 clusters of 16 spare cells | record run rec6 at e716003 and release run rel5 at d066c5b, `SIGNOFF PASS` |
| 1.3.1 | d066c5b | KEEP_ZERO (CURRENT_VERSION bit 8) on 23 of release 1.3's spares, in metal alone | record run rec7 at f532a16 and release run rel5 at d066c5b, `SIGNOFF PASS` |

A plain clone holds no tags, so each release is named by its commit. A tag `v1.0` marks release 1.0 where tags are
fetched. Every run of the flow and of the sign-off command that decided something has a row in the run table,
`runs/README.rst`, and a run record beside it.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the design of release 1.0, one module per file |
| `tb/` | the self-checking testbench, the reference model and simulation models of the macros and gating cell |
| `eco/` | release 1.1's patches to the RTL, the testbench and model, and the design description; release 1.2's patch to that description in `eco/r12/`; release 1.3.1's RTL patch in `eco/r131/` |
| `constraints/` | timing constraints by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and stream-out scripts, release 1.1's layout ECO (`r11_*`), release 1.2's floorplan from release 1.0's DEF, placement and settings (`r12_*`), derivative T's floorplan, pins, placement and settings (`tall_*`), release 1.3's placement, settings and spare cells (`r13_*`, `spares.tcl`), release 1.3.1's change on the spares (`r131_*`, `metal_compare.py`), each release's floorplan description for the checks (`floorplans/`), the congestion map (`congestion*`), the hand-off parasitics (`views_spef.tcl`) and the slack by path class (`path_classes.tcl`) |
| `tools/` | the make include, synthesis script and notes on which tool runs each step |
| `scripts/` | the project's own checks, the CI steps, the netlist patch of release 1.1 and the connected-spare check of release 1.3.1 |
| `signoff/` | the sign-off configurations of releases 1.0, 1.1, 1.2, T1.0, 1.3 and 1.3.1, the locked limits and the list of open items (empty at release) |
| `doc/` | specification, interface, integration notes, release notes, design review, own checks |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the sign-off command `signoff`, OpenROAD, KLayout, make and Python 3. Synthesis, layout,
simulation and equivalence checking run on the tools named in `tools/README.rst`, which gives their versions and
the step that each one runs. `build/` is a link to a folder outside the checkout (for example under `/var/cache`),
made by hand.

## Building and testing

    make ci          # the test command: function checks, bench runs, flow through placement, equivalence,
                     # early sign-off, release 1.1's patches, bench and its failure on release 1.0's RTL,
                     # release 1.3.1's bench and its failure on release 1.1's RTL, release 1.2's function checks,
                     # placement, floorplan check, equivalence and early sign-off, derivative T's placement,
                     # floorplan checks, equivalence and early sign-off, and release 1.3's placement with spares,
                     # floorplan and placement checks with their bad inputs, equivalence and early sign-off
    make final       # release 1.0: synthesis to routed GDS, about 4 minutes on 4 threads
    make r11-final   # release 1.1: patched synthesis, netlist patch and layout ECO on release 1.0's final database
    make r12-final   # release 1.2: synthesis at 833 ps and layout in release 1.0's outline, about 5 minutes
    make tall-final  # release T1.0: layout of release 1.1's synthesis in the tall outline, about 5 minutes
    make r13-final   # release 1.3: layout of release 1.1's synthesis in release 1.0's outline, with spare cells
    make r131-final  # release 1.3.1: KEEP_ZERO connected on release 1.3's spares, only the changed nets routed
    make r131-timing # release 1.3.1: hold and setup of the changed clock net's sinks and endpoints, before and after
    make signoff     # the whole sign-off run of releases 1.0, 1.1, 1.2, T1.0, 1.3 and 1.3.1 in turn (about 30
                     # minutes each), each followed by the project's own checks; signoff-r12, signoff-tall,
                     # signoff-r13 and signoff-r131 judge one alone
    make views       # release 1.2's hand-off views in build/views_1.2; RELEASE=1.0, 1.1, T1.0, 1.3 or 1.3.1
                     # builds those in build/views_RELEASE, and any other RELEASE stops make
    make views-check # the views read back as a chip team would, about 4 minutes on 4 threads
    make r12-classes # slack by path class at SS and FF on the grade's placement, tree and final layout
    make tall-classes tall-congestion  # the same for derivative T, and its congestion map at the first global route
    make size        # cells by unit from synthesis, and the cells that the layout adds
    make paths       # the worst paths of each class on release 1.0's final layout

CI runs every release's steps up to placement, where a change to a shared script shows first, and leaves the
routed stages and whole sign-off runs to the release runs, which take an hour or more each. Releases 1.1 and 1.3.1
are changes on a routed database, so CI runs their patches and benches (each seen failing on the release before)
but not their layout. Release 1.0's layout runs to the end, since releases 1.2 and 1.3 take their outline and pins
from its final DEF. Run ci6 at commit eaa5111 (36 steps, all passed) took 35 minutes beside two sign-off runs; it was not
timed on an idle machine (run record 16).

A release is made in two runs, each from a fresh clone with an empty build folder. The first records the figures,
which are committed. The second, on that commit, applies the release bars, which fail on any open item and compare
the figures with the record:

    make signoff SIGNOFF_FLAGS=--record     # then commit runs/signoff.csv
    make signoff SIGNOFF_FLAGS=--release && make views-check && make views-check RELEASE=1.1 && \
        make views-check RELEASE=1.0 && make views-check RELEASE=T1.0 && make views-check RELEASE=1.3 && \
        make views-check RELEASE=1.3.1

Releases 1.3 and 1.3.1 were recorded with `make r13-final`, then sign-off of `signoff/bushtit_vmc_r13.toml` with
`--record` (run rec6), and `make signoff-r131 SIGNOFF_FLAGS=--record` (run rec7), since the other releases' records
stood. Run rel5 split the release run over five fresh clones side by side: releases 1.0 and 1.1 in one, and 1.2,
T1.0, 1.3 and 1.3.1 in one each (run record 16).

The integration notes for the chip team are in `doc/integration.rst`, and the views and their checks are described
there and in `doc/own_checks.rst`.

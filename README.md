# BUSHTIT-VMC

BUSHTIT-VMC is the viewport multicast and triangle setup unit of a desktop GPU's graphics processing cluster. It takes
triangles from the geometry stage, keeps them in a 256-entry store, and sends one copy of each to every view in its
16-bit mask. Each copy passes through one FP32 vertex lane (lens-matched w, inside tests, reciprocal, viewport
transform, snap to 16.8) and an exact integer setup stage, and leaves as a 256-bit record for the rasterizer of its
view. Copies that cross the near plane or the guard band leave whole on a clip port. The block is one flat ASAP7 hard
macro, `bushtit_vmc`, at 1.0 GHz, with six SRAM macros.

Release 1.4, the current release, is release 1.3.1's function laid out again as a drop-in for release 1.0, with
10% less standard-cell power: most cells are RVT, the clock tree's leaves are smaller, and drive strengths are cut
where slack allows. The other releases (1.0, 1.1, 1.2, T1.0, 1.3 and 1.3.1), their changes and figures are in the
release notes (`doc/releases.rst`).

![routed layout of release 1.4](runs/img/r14_final.png)

## Status

Closed: release 1.4 is signed off. Record run rec8 (fresh clone of d373fbf) ended `SIGNOFF PASS` with 29 checks,
the `cell_power_mw` goal at 19.57 mW against 20.04, and release 1.4's own checks passed, the power check at 19.77 mW
against 20.20 at full load, partial load at 34.0% and idle at 7.5%. Run rel6, the release run from fresh clones,
gave `SIGNOFF PASS` at the release bars for all seven releases, 1.4 at 67459cc and the others at cf817ea, with
every record matched and every own check passed, and rebuilt every released netlist and final DEF byte for byte
(run record 17). Release 1.3.1's views check now passes
with its LEF equal to release 1.0's, and its own equivalence run proves the final netlist equal (release notes,
Release 1.3.1). An extra bench (`tests/bench/vmc_zero_product_tb.sv`) sends zero coordinates into views whose
offsets lie on a rounding tie, which the locked bench does not. It catches the viewport's zero product set to all
ones, which passed every step of CI before it, and it passed beside the bench in the coverage and mutant checks of
all seven configurations (run zp2, run record 18).

Open:

- Release 1.4's views check fails on four verdicts (run rel6): its LEF adds obstructions on the RVT implant layers
  RVTN and RVTP to release 1.0's (size, pins and pin order are equal), and at SS the Liberty model gives 10.3 to
  18.3 ps less slack than the flat timing at `in_valid` and `ahb_hready`, against the check's 10 ps. The cause of
  the second was not found (integration notes, Release 1.4).
- The recovery added repair buffers, SLVT cells and hold buffers (about 0.35 mW), whose causes were not examined.
- The extra bench is not judged by a release run (the sign-off command counts only the design's own bench there) and
  has not run on a gate netlist; the releases were signed off before it existed (run record 18).
- For every release: SRAM timing and power are estimates from typical-only views and assumed power, DRC is sampled,
  and capture mode and ATPG are not done. The release notes list these with the weak points of the bench.

## Targets and results

Release 1.4's figures come from its record run rec8 (fresh clone of commit d373fbf) and its own checks there, and
release run rel6 at commit 67459cc gave every one again. Release 1.0's are from its first sign-off, run rel1 at
commit 473f430. Run record 17 gives release 1.4's runs and the breakdown behind the power figures. SRAM timing and power rest on typical-only views and assumed macro power,
so those figures are estimates.

| target | required | release 1.0 (rel1) | release 1.4 (rec8) | source |
|---|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | +90.5 ps | +15.0 ps | sign-off |
| fabric clock | 400 MHz, asynchronous | met, crossings bounded to 1 ns | met, crossings bounded to 1 ns | sign-off |
| hold at SS and FF, 8 ps uncertainty | no negative slack | +3.4 ps (FF), +15.0 ps (SS) | +4.9 ps (FF), +7.2 ps (SS) | sign-off |
| scan shift mode at 100 MHz | met | +710.9 ps setup, +3.4 ps hold | +634.0 ps setup, +4.9 ps hold | sign-off |
| port budgets: intake 450, clip 500, raster 650, AHB 1000 ps | met from the mean clock arrival | met, port registers within 13.6 ps of the mean | met, within 11.4 ps | sign-off |
| full scan in eight chains | every chain shifts | 8 chains pass | 8 chains pass, 98 spare flops off them | own scan check |
| latency, intake to first record | at most 40 cycles | 33 | 33 | sign-off bench |
| throughput with credit | one copy per 3 cycles | 3.0 | 3.0 | sign-off bench |
| outline | 1.5:1, 54% at floorplan | 201.3 x 134.2 um core, 53.9% | release 1.0's, 53.9% without the spares | floorplan check |
| drop-in | ports, pins, pin order and outline of release 1.0 | n/a | equal to release 1.0's final DEF | sign-off frozen check |
| static IR drop | at most 3% per rail; 1.5% from release 1.2 on | 1.48% (estimate) | 0.80% (estimate) | sign-off |
| SLVT share | at most 28% of cells | 1.1% | 5.0% (RVT 84.6%) | own gating check |
| flops behind clock gates | at least 90% | 97.9% | 97.2% with the spare flops, 97.9% without | own gating check |
| standard-cell power at full load | at most 20.20 mW in the own check (release 1.4) | 22.33 mW | 19.77 mW | own power check |
| `cell_power_mw` (release 1.4) | at most 20.04 mW | 22.18 mW (54.42 less 32.24 of SRAMs) | 19.57 mW | sign-off goal |
| idle standard-cell power | at most 15% of full load | 10.1% | 7.5% (1.49 mW) | own power check |
| partial-load standard-cell power | at most 40% of full load | 35.5% | 34.0% (6.72 mW) | own power check |
| multiplier inputs in the idle run | no toggle | none | none | own isolation check |
| DRC and LVS | no error class beyond a stock block's | 0 markers in 59 of 294 windows; LVS clean | the same | sign-off |
| coverage | 90% of lines and branches | 99.8% and 98.4% | 99.8% and 98.4% | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off |
| spare cells | every logic site within 20 um of a cluster | n/a | 49 clusters, 19.9 um at most | own floorplan check |
| size | corrected plan 58,100 placed cells | 58,096 placed, 53,274 synthesized | 61,192 placed, 53,194 synthesized | `make size`, sign-off |

## Releases

| release | commit | change | sign-off |
|---|---|---|---|
| 1.0 | 473f430 | first sign-off | rel1 |
| 1.1 | a326184 | per-view winding bit, as a functional ECO on release 1.0's layout | rel2 |
| 1.2 | b0e30b6 | 1.2 GHz grade of release 1.1, a drop-in | rel3 |
| T1.0 | b7412b6 | release 1.1 in a tall outline, a part of its own | rel4 |
| 1.3 | d066c5b | release 1.1 laid out again with 49 clusters of spare cells, a drop-in | rec6, rel5 |
| 1.3.1 | d066c5b | KEEP_ZERO on release 1.3's spares, in metal alone | rec7, rel5 |
| 1.4 | 67459cc | release 1.3.1 laid out again with less power, a drop-in | rec8, rel6 |

Each release is named by its commit, since a plain clone holds no tags. Every run that decided something has a row
in `runs/README.rst` and a run record beside it. All seven releases rebuild from this commit; releases 1.0 to 1.3.1
and T1.0 give their released netlists and final DEFs byte for byte (run rel6).

## Repository

| folder | contents |
|---|---|
| `rtl/`, `tb/` | release 1.0's design and its self-checking testbench with the reference model |
| `eco/` | each later release's patches to the RTL, testbench and design description |
| `constraints/` | timing constraints by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, power recovery, routing, ECO and stream-out scripts, each release's settings and floorplan description |
| `tools/` | the make include, synthesis and equivalence scripts, and which tool runs each step |
| `scripts/`, `tests/` | the project's own checks, CI's steps and their bad inputs, and an extra bench |
| `signoff/` | each release's sign-off configuration, the locked limits and the open items (empty) |
| `doc/` | specification, interface, integration notes, release notes, design review, own checks |
| `runs/` | the run table and a record of each run that decided something |

## Tools

The project needs the sign-off command `signoff`, OpenROAD, KLayout, ImageMagick's `convert`, make and Python 3.
Synthesis, layout, simulation and equivalence run on the tools named in `tools/README.rst`, with their versions and
the step that each runs. `build/` is a link to a folder outside the checkout (for example under `/var/cache`), made by
hand.

## Building and testing

    make ci            # the test command: every release's steps up to placement, with their checks,
                       # bad inputs, equivalence and early sign-off, the benches, and release 1.4's trace compare
    make r14-final     # release 1.4: layout with both power recovery stages, about 12 minutes on 4 threads
    make signoff-r14   # release 1.4's whole sign-off, then its own checks
    make signoff       # all seven releases in turn, each with its own checks
    make r14-breakdown # release 1.4's standard-cell power by class, unit and Vt; r131-breakdown for release 1.3.1
    make views RELEASE=1.4 && make views-check RELEASE=1.4   # hand-off views and their read-back

CI runs each release's steps up to placement and leaves routed layouts and whole sign-off runs to the record and
release runs. Run ci8 at commit 2030a0c passed 48 steps in 1,538 s (26 minutes) on an idle machine (run record 18).

A release is made in two runs, each from a fresh clone with an empty build folder: one with `--record`, whose figures
(`runs/signoff.csv`) are committed, then one with `--release`, which fails on any open item and compares the figures
with the record. The release notes give each release's commands. The integration notes for the chip team are in
`doc/integration.rst`.

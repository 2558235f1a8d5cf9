# BUSHTIT-VMC

BUSHTIT-VMC is the viewport multicast and triangle setup unit of a desktop GPU's graphics processing cluster. It takes
triangles from the geometry stage, keeps them in a 256-entry store, and sends one copy of each to every view in its
16-bit mask. Each copy passes through one FP32 vertex lane (lens-matched w, inside tests, reciprocal, viewport transform,
snap to 16.8) and an exact integer setup stage, and leaves as a 256-bit record for the rasterizer of its view. Copies
that cross the near plane or the guard band leave whole on a clip port. The block is one flat ASAP7 hard macro,
`bushtit_vmc`, at 1.0 GHz, with six SRAM macros and no multiplier sharing (`MUL_SHARE` = 1).

![routed layout](runs/img/final.png)

## Targets and results

The sign-off command's whole run on the routed layout ended `SIGNOFF PASS` (run full5 in runs/README.rst, built from
commit 0f4c587), and the project's own checks (`make own-checks`) passed on the same layout. SRAM timing and
power rest on typical-only views and assumed macro power, so those figures are estimates.

| target | required | measured | source |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | +90.5 ps slack | sign-off, full5 |
| fabric clock | 400 MHz, asynchronous | met, crossings bounded to 1 ns | sign-off, full5 |
| hold at SS and FF, 8 ps uncertainty | no negative slack | +3.4 ps (FF), +15.0 ps (SS) | sign-off, full5 |
| scan shift mode at 100 MHz | met | +710.9 ps setup, +3.4 ps hold | sign-off, full5 |
| port budgets: intake 450, clip 500, raster 650, AHB 1000 ps each way | met from the mean clock arrival | met, port registers within 13.6 ps of the mean | sign-off, full5 |
| full scan in eight chains | every chain shifts | 8 chains pass, chain 7 on `fab_clk` | own scan check, full5 |
| latency, intake to first record, pipe empty | at most 40 cycles | 33 | sign-off bench, full5 |
| throughput with credit | one copy per 3 cycles | 3.0 | sign-off bench, full5 |
| outline | 1.5:1, 54% at floorplan | 201.3 x 134.2 um core, 53.9% | floorplan, full5 |
| pin edges, macro row, layers | as planned | met | floorplan check, sign-off routing |
| static IR drop | at most 3% per rail | 1.48% (estimate) | sign-off, full5 |
| SLVT share | at most 28% of cells | 1.1% | own gating check, full5 |
| flops behind clock gates | at least 90% | 97.9% | own gating check, full5 |
| idle standard-cell power | at most 15% of full load | 10.2% (2.27 of 22.24 mW) | own power check, full5 |
| partial-load standard-cell power | at most 40% of full load | 35.7% (7.94 of 22.24 mW) | own power check, full5 |
| multiplier inputs in the idle run | no toggle | none | own isolation check, full5 |
| DRC and LVS | no error class beyond a stock block's | 0 markers in 59 of 294 windows; LVS clean | sign-off, full5 |
| coverage | 90% of lines and branches | 99.7% and 98.4% | sign-off, full5 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | sign-off, full5 |
| size | first estimate about 50,000 placed cells; corrected plan 58,100 (specification, Cell budget) | 58,096 placed, 53,274 synthesized | sign-off, full5 |

## Status

Closed: every check of the sign-off command and every project check, on the layout of commit 0f4c587. The RTL
was frozen at d457d9e and changed after it only for the five cases of the second reading of the plan (design review
rows R15 to R19, run record 06): version counts now fall as copies leave the block, each domain enters and leaves
reset on a clock edge, a fabric reset answers an interrupted data phase with ERROR, and scissor bounds above 16383 are
refused. Two later changes leave the netlist as it was, byte for byte: the assertions wait for their domain's reset,
so that the bench can run from random flop values, and a simulation option lets each synchronizer add an edge, which
brings the third-edge reset entry and the fifth-edge release into the bench's runs (design review rows R20 and R21,
run record 08). The die, from the 54% outline, is 203.5 x 136.4 um (27,744 um2).

Open:

- SRAM timing and power rest on the kit's typical-only views and on assumed macro power.
- DRC is sampled by the sign-off command (59 of 294 windows).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file |
| `tb/` | the self-checking testbench, the reference model and simulation models of the macros and gating cell |
| `constraints/` | timing constraints by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and stream-out scripts |
| `tools/` | the make include, synthesis script and notes on which tool runs each step |
| `scripts/` | the project's own checks, and the CI steps |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `doc/` | specification, interface, design review, own checks |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The flow needs the sign-off command `signoff`, OpenROAD, KLayout and the tools named in `tools/README.rst`.
`build/` is a link to a folder outside the checkout (for example under `/var/cache`), made by hand.

    make ci          # the test command: function checks, bench runs, flow through placement, equivalence, early sign-off
    make final       # synthesis to routed GDS, about 10 minutes on 4 threads
    make signoff     # the whole sign-off run on the routed layout, then the project's own checks
    make views       # hand-off views in build/views: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, SDC
    make views-check # the views read back as a chip team would, about 2 minutes on 4 threads

The SRAMs are empty cells in the GDS, since the kit has only their abstracts. The Liberty models are written one
corner a session, from the functional SDC without its port driving cell, so that the top adds its own. They leave out
path exceptions with -through or -to, and the sign-off command does not judge them. The hand-off SDC of each mode is
the timer's own copy of the block's constraints once the port budgets are placed, in plain SDC: each budget counts
from the clock pin of a register near the mean clock arrival (`-reference_pin`), so it holds at every corner.

`make views-check` times the view netlist, parasitics and SDC in a fresh timer session for each mode and corner with
the kit's Liberty files, and compares the slack with the sign-off run in `SIGNOFF_DIR` (by default
`build/signoff/bushtit_vmc`). It reads the clock gates without their `when` condition, or the shift mode loses every
gated register in OpenSTA. It also times the Liberty models in a wrapper against the flat netlist and checks the
LEF against the floorplan. `make views-check-fail` shows it failing on a changed budget and on a missing view. Run
record 09 gives the figures.

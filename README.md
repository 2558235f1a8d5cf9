# BUSHTIT-VMC

BUSHTIT-VMC is the viewport multicast and triangle setup unit of a desktop GPU's graphics processing cluster. It takes
triangles from the geometry stage, keeps them in a 256-entry store, and sends one copy of each to every view in its
16-bit mask. Each copy passes through one FP32 vertex lane (lens-matched w, inside tests, reciprocal, viewport transform,
snap to 16.8) and an exact integer setup stage, and leaves as a 256-bit record for the rasterizer of its view. Copies
that cross the near plane or the guard band leave whole on a clip port. The block is one flat ASAP7 hard macro,
`bushtit_vmc`, at 1.0 GHz, with six SRAM macros and no multiplier sharing (`MUL_SHARE` = 1).

![routed layout](runs/img/final.png)

## Targets and results

The sign-off command's whole run on the routed layout ended `SIGNOFF PASS` (run full3 in runs/README.rst, built from
commit d457d9e), and the project's own checks (`make own-checks`) passed on the same layout. SRAM timing and power
rest on typical-only views and assumed macro power, so those figures are estimates.

| target | required | measured | source |
|---|---|---|---|
| core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | +58.1 ps slack | sign-off, full3 |
| fabric clock | 400 MHz, asynchronous | met, crossings bounded to 1 ns | sign-off, full3 |
| hold at SS and FF, 8 ps uncertainty | no negative slack | +7.2 ps (FF), +22.8 ps (SS) | sign-off, full3 |
| scan shift mode at 100 MHz | met | +804.6 ps setup, +7.2 ps hold | sign-off, full3 |
| port budgets: intake 450, clip 500, raster 650, AHB 1000 ps each way | met from the mean clock arrival | met, port registers within 12.8 ps of the mean | sign-off, full3 |
| full scan in eight chains | every chain shifts | 8 chains pass, chain 7 on `fab_clk` | own scan check |
| latency, intake to first record, pipe empty | at most 40 cycles | 33 | sign-off bench, full3 |
| throughput with credit | one copy per 3 cycles | 3.0 | sign-off bench, full3 |
| outline | 1.5:1, 54% at floorplan | 201.3 x 134.2 um core, 53.9% | floorplan, full3 |
| pin edges, macro row, layers | as planned | met | floorplan check, sign-off routing |
| static IR drop | at most 3% per rail | 1.48% (estimate) | sign-off, full3 |
| SLVT share | at most 28% of cells | 1.7% | own gating check |
| flops behind clock gates | at least 90% | 98.0% | own gating check |
| idle standard-cell power | at most 15% of full load | 10.2% (2.26 of 22.23 mW) | own power check |
| partial-load standard-cell power | at most 40% of full load | 35.4% (7.88 of 22.23 mW) | own power check |
| multiplier inputs in the idle run | no toggle | none | own isolation check |
| DRC and LVS | no error class beyond a stock block's | 0 markers in 59 of 294 windows | sign-off, full3 |
| coverage | 90% of lines and branches | 99.5% and 98.3% | sign-off, full3 |
| mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | sign-off function checks at the last commit |
| size | about 50,000 placed cells | 66,937 placed, 53,281 synthesized | sign-off, full3 |

## Status

Closed: every check of the sign-off command and every project check, on the layout of commit d457d9e. A later
testbench change (one more check in the ``credits`` run) was run again through the function checks and gate-level
simulation. RTL is frozen from d457d9e. The die, from the 54% outline, is 203.5 x 136.4 um (27,744 um2).

Open:

- The size stands 34% over the planned 50,000 placed cells. Of the 66,937 cells, 10,898 are hold buffers (intake inputs
  with a minimum input delay of 0, SRAM inputs and scan shift paths). Two-way multiplier sharing gave 59,538 but cannot
  meet the partial-load power target (run record "Power ratios and the return to MUL_SHARE = 1").
- SRAM timing and power rest on the kit's typical-only views and on assumed macro power.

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

    make ci          # the test command: function checks, flow through placement, equivalence, early sign-off
    make final       # synthesis to routed GDS, about 10 minutes on 4 threads
    make signoff     # the whole sign-off run on the routed layout, then the project's own checks

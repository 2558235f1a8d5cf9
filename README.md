# BUSHTIT-VMC

BUSHTIT-VMC is the viewport multicast and triangle setup unit of a desktop GPU's graphics processing cluster. It takes
triangles from the geometry stage, keeps them in a 256-entry store, and sends one copy of each to every view in its
16-bit mask. Each copy passes through one FP32 vertex lane (lens-matched w, inside tests, reciprocal, viewport transform,
snap to 16.8) and an exact integer setup stage, and leaves as a 256-bit record for the rasterizer of its view. Copies
that cross the near plane or the guard band leave whole on a clip port. The block is one flat ASAP7 hard macro,
`bushtit_vmc`, at 1.0 GHz, with six SRAM macros, built with `MUL_SHARE` = 2 (two-way multiplier sharing).

![routed layout](runs/img/final.png)

## Targets and results

The sign-off command's whole run on the routed layout ended `SIGNOFF PASS` (run `full2` in runs/README.rst, built
from the inputs of commit d29201b). The project's own checks of the remaining targets are listed under Open. SRAM
timing and power rest on typical-only views and assumed macro power, so those figures are estimates.

| target | required | measured | run |
|---|---|---|---|
| core clock, setup at SS, 5% OCV, 30 ps uncertainty | 1.0 GHz | +89.7 ps slack (func) | full2 |
| fabric clock | 400 MHz, asynchronous | met, crossings bounded to 1 ns | full2 |
| hold at FF and SS, 8 ps uncertainty | no negative slack | +5.0 ps (FF) | full2 |
| scan shift mode at 100 MHz | met | +808 ps setup, +5.0 ps hold | full2 |
| port budgets: intake 450, clip 500, raster 650, AHB 1000 ps | met from the mean clock arrival | met, port registers within 14 ps of the mean | full2 |
| latency, intake to first record, pipe empty | at most 40 cycles | 38 | full2, bench |
| throughput with credit | 3 cycles a copy per share | 6.0 cycles at `MUL_SHARE` = 2 | full2, bench |
| outline | 1.5:1, 54% at floorplan | 192.78 x 128.52 um core, 54.1% | floorplan log |
| size | about 50,000 placed cells | 59,538 placed (45,291 synthesized) | full2 |
| layers | signals M1 to M7, power M8 and M9 | met | full2 routing |
| static IR drop | at most 3% per rail | 1.40% (estimate) | full2 |
| DRC and LVS | no error class beyond a stock block's | 0 markers in 56 of 280 windows | full2 |
| coverage | 90% of lines and branches | 99.5% and 98.4% | full2 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | full2 |
| SLVT share | at most 28% of cells | 5.0% at synthesis | synthesis |
| flops behind clock gates | at least 90% | open | |
| idle and partial power | at most 15% and 40% of full load | open | |
| multiplier inputs while idle | no toggle | open | |
| full scan in eight chains | shift simulation passes | open | |

## Status

Closed: every check of the sign-off command on the routed layout.

Open: the project's own checks of clock gating, power ratios, operand isolation, scan shift and the four-state reset
simulation are being brought in (see `signoff/pending`). The size stands 19% over the planned 50,000 cells, mostly from
hold buffers (about 11,500). Two mutants survive and are argued to change no port (runs/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file |
| `tb/` | the self-checking testbench, the reference model and simulation models of the macros and gating cell |
| `constraints/` | timing constraints by mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and stream-out scripts |
| `tools/` | the make include, synthesis script and notes on which tool runs each step |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The flow needs the sign-off command `signoff`, OpenROAD, KLayout, and the tools named in `tools/README.rst`.
`build/` is a link to a folder outside the checkout (for example under `/var/cache`), made by hand.

    make ci          # the test command: function checks, flow through placement, equivalence, early sign-off
    make final       # synthesis to routed GDS
    make signoff     # the whole sign-off run on the routed layout

Sign-off pass with MUL_SHARE = 1
================================

With ``MUL_SHARE`` back at 1 (see the record of the power ratios), the flow was rerun from synthesis to GDS and the
sign-off command's whole run, with ``--record``, ended in 31 minutes on 8 cores with ``SIGNOFF PASS``. The project's
own checks (``make own-checks``) all passed on the same routed netlist, layout and parasitics.

============================ ================= =================
figure                       full2, share 2    full3, share 1
============================ ================= =================
setup slack, func, SS        +89.7 ps          +58.1 ps
hold slack, func, FF         +5.0 ps           +7.2 ps
setup slack, shift, SS       +808.6 ps         +804.6 ps
clock skew / port skew       25.2 / 14.0 ps    26.9 / 12.8 ps
static IR drop               1.40%             1.48%
placed cells                 59,538            66,937
utilization                  63.3%             62.4%
latency / cycles per copy    38 / 6.0          33 / 3.0
coverage, lines / branches   99.5 / 98.4%      99.5 / 98.3%
mutants caught               28/30, 20/20      30/30, 19/20
============================ ================= =================

The project's own checks on the routed netlist (extracted parasitics, SS)::

    scan shift: PASS (eight chains, 256 bits each, chain 7 on fab_clk)
    reset X: PASS (13 control outputs known through reset and after)
    power: workload standard cells 22.227 mW, from 3863 ns
    power: partial  standard cells  7.876 mW, 35.4% of full load, limit 40%
    power: idle     standard cells  2.258 mW, 10.2% of full load, limit 15%
    gating and Vt: flops behind clock gates: 12266 of 12515 (98.0%), limit 90%
    gating and Vt: SLVT cells: 1137 of 66937 (1.7%), limit 28%
    operand isolation: PASS (no multiplier input toggles in the idle run)
    clock tree: slow core_clk 12436 sinks (6 macros): insertion 188.3 to 246.8 ps, skew 58.5 ps
    clock tree:      flops alone 217.8 to 246.8 ps, skew 29.1 ps

The SRAM clock pins are clocked on purpose about 20 ps ahead of the flops' mean, which eases hold at their inputs, so
the skew over all sinks is twice that of the flops alone.

Excerpt of the sign-off run::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 66 s
    PASS  size         2 of 2 items passed, 74 s
    PASS  structure    7 of 7 items passed, 79 s
    PASS  grid         7 of 7 items passed, 83 s
    PASS  design       14 of 14 items passed, 99 s
    PASS  crossings    7 of 7 items passed, 210 s
    PASS  equiv        6 of 6 items passed, 265 s
    PASS  parasitics   3 of 3 items passed, 357 s
    PASS  electrical   13 of 13 items passed, 360 s
    PASS  corners      11 of 11 items passed, 377 s
    PASS  slack        42 of 42 items passed, 378 s
    PASS  lvs          7 of 7 items passed, 465 s
    PASS  bench        16 of 16 items passed, 868 s
    PASS  rtl          7 of 7 items passed, 1038 s
    PASS  routing      6 of 6 items passed, 1070 s
    PASS  coverage     3 of 3 items passed, 1223 s
    PASS  macros       15 of 15 items passed, 1334 s
    PASS  gatesim      24 of 24 items passed, 1538 s
    PASS  power        4 of 4 items passed, 1570 s
    PASS  exceptions   3 of 3 items passed, 1579 s
    PASS  clocks       16 of 16 items passed, 1580 s
    PASS  constrained  19 of 19 items passed, 1580 s
    PASS  sdc          23 of 23 items passed, 1581 s
    PASS  drc          3 of 3 items passed, 1687 s
    PASS  ir           2 of 2 items passed, 1726 s
    PASS  mutants      2 of 2 items passed, 1841 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bushtit_vmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not checked here: the DRC deck ran on 59 of the die's 294 windows (another draw of 56 windows on the layout of run
full2 was also clean). The SRAMs are black boxes taken as their LEF pins, with typical-only timing views and assumed
power, so their timing and power figures are estimates. One control mutant survived (the intake's empty-mask test
stuck at 0).

Sign-off pass on the routed layout
==================================

After the first full pass, the power grid's M5 to M8 via stacks were limited to five cut rows and the response entry of
the crossings was corrected (see the record of the first full pass). The flow was rerun from synthesis to GDS (8
minutes on 4 threads), and the sign-off command's whole run, with ``--record``, ended in 24 minutes on 8 cores with
``SIGNOFF PASS``.

============================ ================== ==================
figure                       first full pass    this run
============================ ================== ==================
verdict                      FAIL (3 checks)    PASS
DRC markers judged           195 (M6.W.2)       0
setup slack, func, SS        +89.9 ps           +89.7 ps
hold slack, func, FF         +5.8 ps            +5.0 ps
static IR drop               0.73%              1.40%
placed cells                 59,489             59,538
mutants caught               27/30, 19/20       28/30, 20/20
============================ ================== ==================

The drop rose because fewer cuts join the M5 straps to the mesh. It stays under half the 3% limit.

Excerpt of the run's report::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 50 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  design       14 of 14 items passed, 99 s
    PASS  parasitics   3 of 3 items passed, 261 s
    PASS  electrical   13 of 13 items passed, 261 s
    PASS  corners      11 of 11 items passed, 263 s
    PASS  slack        42 of 42 items passed, 263 s
    PASS  lvs          7 of 7 items passed, 284 s
    PASS  crossings    7 of 7 items passed, 284 s
    PASS  equiv        6 of 6 items passed, 376 s
    PASS  routing      6 of 6 items passed, 682 s
    PASS  macros       15 of 15 items passed, 731 s
    PASS  power        4 of 4 items passed, 918 s
    PASS  coverage     3 of 3 items passed, 978 s
    PASS  bench        16 of 16 items passed, 996 s
    PASS  ir           2 of 2 items passed, 1102 s
    PASS  rtl          7 of 7 items passed, 1167 s
    PASS  gatesim      24 of 24 items passed, 1232 s
    PASS  exceptions   3 of 3 items passed, 1263 s
    PASS  clocks       16 of 16 items passed, 1263 s
    PASS  constrained  19 of 19 items passed, 1263 s
    PASS  sdc          23 of 23 items passed, 1264 s
    PASS  drc          3 of 3 items passed, 1317 s
    PASS  mutants      2 of 2 items passed, 1427 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bushtit_vmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not checked here: the DRC deck ran on 56 of the die's 280 windows, and the SRAMs are black boxes taken as their LEF
pins. SRAM timing and power rest on typical-only views and assumed macro power. The project's own checks (clock gating,
power ratios, operand isolation, scan shift, four-state reset) were not part of this run.

Cases from the second reading of the plan
=========================================

A second reading of the plan gave five cases (design review rows R15 to R19). Each got a directed test in the bench,
written from the updated specification and interface documents, and run first on the frozen RTL (commit d9a5e11,
RTL of d457d9e). The straddling copy of R15 passed there. The other four failed, and the RTL was changed at the
cause.

============================== ============= ======================================================== ===============
case                           bench run     failure on the frozen RTL                                fixed RTL
============================== ============= ======================================================== ===============
R15 straddling copy            ``culls``     none (passed; a scratch mutant that rejects on either    pass
                                             side of an axis failed it)
R16 version counts             ``ahb``       VERSION_COUNT 0 read 0 with the last copy of version 0   pass
                                             at the clip port; the commit to version 0 got OKAY
R17 fabric reset in a transfer ``reset``     a write with a fabric reset in its data phase answered   pass
                                             OKAY; ``ahb_hreadyout`` high in reset
R18 reset on clock edges       ``reset``     ``in_ready`` changed 0.700 ns after a rising edge; a     pass
                                             primitive due on the first edge after the fall not taken
R19 scissor above 16383        ``culls``,    commits with bounds of 16384 and up answered OKAY        pass
                               ``fpspecial``
============================== ============= ======================================================== ===============

Changes
-------

- Version counts fall as a copy leaves: a trivial reject at the clip decision, a cull in setup, a raster transfer or
  a clip transfer, each with its version, up to four in one cycle. The fall at the view-state read is gone.
- Each domain's reset synchronizer is followed by a two-flop synchronizer of ordinary flops, and everything in the
  domain takes that retimed reset. The bridge sees the core reset the same way. The domains now enter reset on the
  second or third edge after the port falls, and leave it on the fourth or fifth after it rises.
- The bridge holds ``ahb_hreadyout`` low in reset and owes a two-cycle ERROR to a data phase that the reset cut, to
  one whose OKAY cycle the reset hid, and to one that the bus opened during the reset. With both resets low it owes
  nothing.
- A commit with a scissor bound above 16383 gets ERROR, and setup takes bits [13:0] of each bound.

The first fixed RTL failed the ``reset`` run in 4 of its 16 steps with the master off the fabric reset: an
acknowledge that arrived on the edge where the bridge entered reset gave an OKAY cycle that the reset hid, and no
ERROR followed. The flag for that cycle was added. A first sign-off run then failed on two points, both mended:

- crossings: the flag took the core's error bit, a new crossing. It now follows the core's answer alone.
- electrical: ``in_valid`` met an AND gate with no buffer. Its only load at placement was a repair buffer, which the
  port-buffer step left alone and a later repair removed. Such buffers are now kept through repair.

Results
-------

Run full4 took the fixed RTL through the flow of run record 07 and passed sign-off, but with the last hold fix at
+0.4 ps. The ECO's hold margin went from 3 to 6 ps, and run full5 (commit 0f4c587, with the bench change that caught
the last survivor) passed the sign-off command's whole run with ``--record``, and the project's own checks, on the
same layout.

============================ ================= =================
figure                       full3             full5
============================ ================= =================
setup slack, func, SS        +58.1 ps          +90.5 ps
hold slack, func, FF / SS    +7.2 / +22.8 ps   +3.4 / +15.0 ps
setup slack, shift, SS       +804.6 ps         +710.9 ps
port skew, core_clk, SS      12.8 ps           13.6 ps
static IR drop               1.48%             1.48%
power, workload, SS          54.3 mW           54.4 mW
synthesized / placed cells   53,281 / 66,937   53,274 / 58,096
utilization                  62.4%             59.7%
latency / cycles per copy    33 / 3.0          33 / 3.0
coverage, lines / branches   99.5 / 98.3%      99.7 / 98.4%
mutants caught               30/30, 19/20      30/30, 20/20
============================ ================= =================

The project's own checks on the routed netlist of full5::

    scan shift: PASS (eight chains, 0 mismatches, chain 7 on fab_clk with 85 flops)
    reset X: PASS (13 control outputs known through reset and after)
    power: partial standard-cell power 35.7% of full load, limit 40%
    power: idle standard-cell power 10.2% of full load, limit 15%
    gating and Vt: flops behind clock gates: 12216 of 12476 (97.9%), limit 90%
    gating and Vt: SLVT cells: 643 of 58096 (1.1%), limit 28%
    operand isolation: PASS
    clock tree: slow core_clk flops alone 221.3 to 249.1 ps, skew 27.8 ps

Excerpt of the sign-off run of full5::

    PASS  bench        16 of 16 items passed, 138 s
    PASS  crossings    7 of 7 items passed, 226 s
    PASS  coverage     3 of 3 items passed, 230 s
    PASS  equiv        6 of 6 items passed, 273 s
    PASS  electrical   13 of 13 items passed, 355 s
    PASS  slack        42 of 42 items passed, 371 s
    PASS  lvs          7 of 7 items passed, 508 s
    PASS  gatesim      24 of 24 items passed, 873 s
    PASS  rtl          7 of 7 items passed, 1016 s
    PASS  power        4 of 4 items passed, 1052 s
    PASS  mutants      2 of 2 items passed, 1073 s
    PASS  drc          3 of 3 items passed, 1110 s
    PASS  ir           2 of 2 items passed, 1206 s
    PASS  clocks       16 of 16 items passed, 1497 s
    SIGNOFF PASS bushtit_vmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst hold path at FF is ``rast_credit[0]`` into its capture flop, an input with a minimum delay of 0.

Weak points
-----------

- The bench has no setup windows, so the third-edge entry and the fifth-edge release are never exercised.
- Count reads come at least five core cycles after an event, so the count's delay is not checked to the cycle.
- The assertions in ``vmc_clip_out`` and ``vmc_viewfifo`` are disabled by the retimed reset, which takes two edges to
  become known; a two-state simulation from random flop values can fire them before the reset acts.
- The new steps that catch the write-data gate held open do so in one of two clock phases only, since the core
  takes the word before the next fab_clk edge in the other. They rely on the bench's fixed clock offset.
- The DRC deck ran on 59 of the die's 294 windows.

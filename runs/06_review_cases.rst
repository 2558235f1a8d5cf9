Cases from the second reading of the plan
=========================================

A second reading of the plan gave five cases (design review rows R15 to R19). Each got a directed test in the bench,
written from the updated specification and interface documents, and run first on the frozen RTL (commit d9a5e11,
RTL of d457d9e). The straddling copy of R15 passed there. The other four failed, and the RTL was changed at the
cause.

============================== ============ ======================================================== ===============
case                           bench run    failure on the frozen RTL                                fixed RTL
============================== ============ ======================================================== ===============
R15 straddling copy            ``culls``    none (passed; a scratch mutant that rejects on either    pass
                                            side of an axis failed it)
R16 version counts             ``ahb``      VERSION_COUNT 0 read 0 with the last copy of version 0   pass
                                            at the clip port; the commit to version 0 got OKAY
R17 fabric reset in a transfer ``reset``    a write with a fabric reset in its data phase answered   pass
                                            OKAY; ``ahb_hreadyout`` high in reset
R18 reset on clock edges       ``reset``    ``in_ready`` changed 0.700 ns after a rising edge; a     pass
                                            primitive due on the first edge after the fall not taken
R19 scissor above 16383        ``culls``,   commits with bounds of 16384 and up answered OKAY        pass
                               ``fpspecial``
============================== ============ ======================================================== ===============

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

Weak points
-----------

- The bench has no setup windows, so the third-edge entry and the fifth-edge release are never exercised.
- Count reads come at least five core cycles after an event, so the count's delay is not checked to the cycle.
- The assertions in ``vmc_clip_out`` and ``vmc_viewfifo`` are disabled by the retimed reset, which takes two edges to
  become known; a two-state simulation from random flop values can fire them before the reset acts.
- One mutant of the last draw survives: the bridge's write-data clock gate enable stuck at 1. It shows only when
  ``ahb_hwdata`` changes while a request is up, which AHB-Lite forbids during a write's wait states. The one legal
  case, a master reset with the fabric between the bridge's launch and the core's capture, leaves either value in
  the bench's fabric-reset loop, which therefore accepts both.

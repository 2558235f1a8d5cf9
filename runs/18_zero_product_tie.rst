Zero products on a rounding tie
===============================

A one-line fault in ``rtl/vmc_viewport.sv`` passed every step of CI at commit 8f93e2c: in stage 5, the frame of a
zero product set to all ones (``p_frame = '1``) in place of all zeros. This record gives the cause, the test that now
catches it, and the runs at commit 2030a0c's files.

Why no run saw it
-----------------

With the fault, a zero product enters the sum as ``'1 ^ {sign}`` plus the sign: -1 unit of 2^-61 pixel when the
product's sign is positive and +1 unit when it is negative. The snap (``vmc_snap.sv``) rounds to 1/256 pixel, ties to
even, so one unit in the lowest bit changes its result only when the rest of the sum lies exactly on a tie: an
offset half a step above an odd count of steps with a positive zero, or above an even count with a negative zero.
Every other sum rounds to the same step.

The bench sends its zero coordinates (``fpspecial``'s special vertices) into views whose offsets are whole pixels
(the screen views, 960.0 and 540.0) or, in ``fpspecial``'s clamp views, not on a tie. The random views' offsets are
drawn as reals and meet a tie only by chance, and a zero coordinate reaches them only by chance as well. The four runs tried on the fault in the simulator (``fpspecial``,
``random`` with seed 7, ``workload`` and ``culls``) passed.

The bench files are locked. A section added to ``fpspecial`` caught the fault, but the lock check refused the
changed file, so that change was dropped and the test stands in a bench of its own.

The test
--------

``tests/bench/vmc_zero_product_tb.sv`` is a second bench of ``bushtit_vmc`` (own checks document, Zero products on a
rounding tie). It writes four views of version 1:

===== ============== ============================================ ===============================================
view  scale (x, y)   offset (x, y)                                tie above
===== ============== ============================================ ===============================================
0     960, 540       960 + 3/512, 540 + 1/512                     odd x, even y
1     960, -540      960 + 1/512, 540 + 3/512                     even x, odd y
2     960, 540       -(2 + 3/512), -(2 + 1/512)                   negative offsets, triangles reach into the box
3     -960, -540     960 + 1/512, 540 + 3/512                     both scales negative
===== ============== ============================================ ===============================================

It sends 16 triangles to all four views: a corner at each pair of signed zeros, the other two vertices at
(opposite zero, 0.25) and (0.25, opposite zero), w of 1 and 2, in both vertex orders. Each of the 64 records is
compared bit for bit with the reference model (release 1.0's packages), and the run fails unless all 64 arrive. The
bench checks that each offset is on a tie before it writes the view.

Runs
----

All at commit 2030a0c's files, on this machine.

- **zp1, own targets (simulator, 4 threads).**

  - ``make sim-zero-product``: 4 runs passed (1.0 ns and 833 ps, release 1.0's RTL and release 1.3.1's), each with
    64 records and 0 errors, each under a second.
  - ``make sim-zero-product-fail``: all 4 runs failed on the fault, each with 64 errors in 64 records, the first
    at the record of handle 0400 on view 0. At 1.0 ns on release 1.0's RTL::

        BENCH FAIL 772.284 ns record of handle 0400 on view 0
            expected x0 03c002 y0 021c00 ...
            observed x0 03c001 y0 021c00 ...

    The x offset 960 + 3/512 lies on a tie above 245,761 steps; with +0 the true sum rounds up to 245,762
    (0x03C002), and the fault's -1 unit leaves it at 245,761.
  - ``make sim-zero-product-stimulus-fail``: with view 0's x offset moved to 960 + 4/512, the run stops at
    ``stimulus: view 0 x offset 44700080 is not half a step of 1/256 above a whole step``.

- **zp2, sign-off coverage and mutants of all seven configurations** (``signoff run ... --only
  design,coverage,mutants -j 4``; release 1.0's also with ``lock``, ``-j 6``). Every check passed. The extra bench
  ran in each coverage and mutant check and passed (64 records, 0 errors, in the command's own simulator). The
  figures are those of the design's own bench alone, as the command reports them:

  ============= ============ =============== ============== =====================
  configuration lines        branches        mutants        mutants in control
  ============= ============ =============== ============== =====================
  1.0           99.75%       98.41%          30 of 30       20 of 20
  1.1           99.75%       98.41%          30 of 30       20 of 20
  1.2           99.75%       98.10%          30 of 30       20 of 20
  1.3           99.75%       98.41%          30 of 30       20 of 20
  1.3.1         99.75%       98.41%          30 of 30       20 of 20
  1.4           99.75%       98.41%          30 of 30       20 of 20
  T1.0          99.75%       98.41%          30 of 30       20 of 20
  ============= ============ =============== ============== =====================

The draw of the mutant check did not contain this fault, so zp2 shows only that the extra bench passes beside the
bench; zp1 shows that it catches the fault.

- **ci8.** ``.ci/run`` from a fresh clone of 2030a0c with an empty HOME, on an idle machine: 48 steps passed, 0
  failed, in 1,538 s. It adds the steps ``zero-product-bench``, ``zero-product-fault-fails`` and
  ``zero-product-stimulus-fails-off-tie``, and its function step ran the extra bench in the coverage and mutant
  checks of release 1.0's configuration.

A gate simulation of release 1.4 (``--only design,gatesim``) also passed, 24 of 24, on the synthesized netlist
(63308fbb) and the final netlist from ``make r14-final``, whose final DEF equals the released one (dd05b2be). The
command's gate simulation runs only the design's own bench, so the extra bench has not run on a netlist.

What stays open
---------------

- At a release the sign-off command counts only the design's own bench, and its bench check does not run an extra
  bench, so a release run does not judge this case. CI runs it on every commit (steps ``zero-product-bench`` and the
  two bad inputs), and every sign-off run without ``--release`` runs it in its coverage and mutant checks.
- The extra bench has not run on a gate netlist. Each release's netlists are proved equal to its RTL by the
  equivalence check of its sign-off.
- Releases 1.0 to 1.4 were signed off before this bench existed; their sign-off records are unchanged.

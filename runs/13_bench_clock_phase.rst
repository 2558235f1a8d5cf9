Bench clock phase and the write-data gate
=========================================

The bridge carries each AHB transfer from ``fab_clk`` to ``core_clk`` as a held address and data word under a
four-phase handshake (specification, View state and registers). The bench drove ``fab_clk`` at 2.5 ns with one fixed
offset of 0.37 ns, so at 1.0 ns every rising edge of ``fab_clk`` fell 0.12 or 0.62 ns after a rising edge of
``core_clk``. Release 1.2's draw left one survivor at 833 ps, the bridge's write-data clock gate held open
(``u_ahb.u_wdata_gate.en`` stuck at 1), and the step that caught it at 1.0 ns did so in one of the two phases (run
records 06 and 12). This change is to the testbench alone. ``rtl/`` and the design descriptions are unchanged.

Clock phase
-----------

``core_clk`` toggles every half period, rounded to 1 ps, so the 833 ps of release 1.2 runs at 834 ps in the bench,
as it already did under Verilator. The rising edges of ``fab_clk`` are 2.5 ns apart plus an offset that moves up and
down over a whole core period:

============================== ================================================================
setting                        value
============================== ================================================================
mean period                    2.5 ns (400 MHz), over each sweep up and down
offset step                    a hundredth of the core period a cycle (10 ps at 1.0 ns, 9 ps at
                               833 ps), so a cycle lasts 2.5 ns plus or minus one step, and
                               the guard below moves an edge by 6 ps at most
sweep                          over one core period in 100 cycles, and back in 100
guard                          no edge of either clock within 3 ps of an edge of the other; an
                               edge of ``fab_clk`` that would come closer is moved past it
first rising edge              0.37 ns plus half a period, as before (``+fab_offset_ns``)
offset held                    ``+fab_sweep=0``
============================== ================================================================

The sweep depends on nothing but the core period, so it covers every phase at any period that a design
description gives. A change of ``core_rst_n``, which both domains sample, is moved 6 ps later when it would fall
within 3 ps of a ``fab_clk`` edge. Steps that compared times with multiples of 2.5 ns now count ``fab_clk`` edges.

Each run prints the bridge's address phases by eighth of the core cycle on a ``PHASES`` line, and ``make
sim-phases`` requires all eight in each of its runs (``reset`` and ``ahb`` at both periods):

=================================== ==============================================
run                                 address phases by eighth, 0 to 7
=================================== ==============================================
``ahb``, 1.0 ns, offset held        141 0 0 0 362 0 0 0
``ahb``, 1.0 ns                     55 72 57 61 52 65 64 77
``reset``, 1.0 ns                   78 94 90 100 83 85 69 74
``ahb``, 833 ps, offset held        66 66 62 55 67 66 65 56
``ahb``, 833 ps                     63 64 59 67 58 68 62 62
``reset``, 833 ps                   83 86 83 86 87 80 86 82
=================================== ==============================================

The first row is ``make sim-phases-fail``, which passes only because that run fails for eighths 1, 2, 3, 5, 6 and
7. It stands for the old bench at 1.0 ns. At 834 ps, which Verilator applied to the old bench too (the bench check of
run rel3), three core cycles are 2 ps longer than a ``fab_clk`` cycle. The old bench therefore drifted over all phases
at 833 ps, one core period in about 400 ``fab_clk`` cycles.

Why the write-data gate survived
--------------------------------

The bridge loads ``bridge_wdata`` on the edge that ends the first data-phase cycle (the launch) and holds it until
the core has answered. The core's request synchronizer passes the request on the second core edge after the launch,
and the core takes the word on the third. That is 2 to 3 core cycles after the launch. A gate held open loads
``ahb_hwdata`` again on the next ``fab_clk`` edge, and a compliant master moves ``ahb_hwdata`` in a data phase only
when it is reset with the fabric, which clears it. The mutant therefore shows only when the next ``fab_clk`` edge
comes before the core takes the word:

- at 1.0 ns, 2 to 3 ns after the launch, so the edge 2.5 ns later comes first when the launch falls in the first
  half of a core cycle. The old bench met it in two of its four steps.
- at 833 ps, 1.67 to 2.50 ns after the launch, so a 2.5 ns cycle never ends first. At 834 ps it can, in a window of
  2 ps at the end of the core cycle, which no step met.

No offset or sweep of a 2.5 ns cycle shows the mutant at 833 ps. In silicon the core's synchronizer can add a cycle
when it samples a changing request, and the core then takes the word up to 3.3 ns after the launch. The simulator's
nominal synchronizers never do, and ``VMC_SYNC_JITTER``, which models that cycle, stays out of sign-off. With that
option (seeds 1 to 4) the mutant failed ``reset`` at 833 ps in one or two of the four steps with full cycles, and the
plain RTL passed with seeds 1 and 2.

New steps
---------

The ``reset`` run resets the master and interconnect with the fabric just after the first data-phase cycle of a
register write, and the register must then read the old or the written value. The four steps with full cycles stay,
in either half of a core cycle. Eight steps follow, one for each eighth of the core cycle, in which the ``fab_clk``
cycle after the launch lasts 1.5 core cycles and the next one as long as the schedule leaves, so the offset returns
to the sweep. The fabric reset falls 0.1 ns or 0.6 core cycles after the launch, inside the cut cycle.

We applied the mutant by hand to a copy of the RTL (``tests/cases/wdata_gate_open.patch``) and ran ``+test=reset``
with the sweep and with the offset held, at six first offsets. Fails are ``BENCH FAIL`` lines, by the steps with full
and with cut cycles:

=========== ============ ============== ============ ================ ================
period      first offset sweep          plain RTL    mutant, full     mutant, cut
                                                                      cycles (of 4)    cycles (of 8)
=========== ============ ============== ============ ================ ================
1.0 ns      0.05 ns      held           pass         2                8
1.0 ns      0.05 ns      on             pass         2                8
1.0 ns      0.37 ns      held           pass         2                8
1.0 ns      0.37 ns      on             pass         2                8
1.0 ns      0.60 ns      held           pass         2                8
1.0 ns      0.60 ns      on             pass         3                8
1.0 ns      0.95 ns      held           pass         2                8
1.0 ns      0.95 ns      on             pass         3                8
1.0 ns      1.30 ns      held           pass         2                8
1.0 ns      1.30 ns      on             pass         2                8
1.0 ns      2.10 ns      held           pass         2                8
1.0 ns      2.10 ns      on             pass         2                8
833 ps      0.05 ns      held           pass         0                8
833 ps      0.05 ns      on             pass         0                8
833 ps      0.37 ns      held           pass         0                8
833 ps      0.37 ns      on             pass         0                8
833 ps      0.60 ns      held           pass         0                8
833 ps      0.60 ns      on             pass         0                8
833 ps      0.95 ns      held           pass         0                8
833 ps      0.95 ns      on             pass         0                8
833 ps      1.30 ns      held           pass         0                8
833 ps      1.30 ns      on             pass         0                8
833 ps      2.10 ns      held           pass         0                8
833 ps      2.10 ns      on             pass         0                8
=========== ============ ============== ============ ================ ================

The mutant failed all 24 runs and the plain RTL passed all 24, in the simulator of ``tools/``. With the offset held
at 1.0 ns only two eighths come, so the eight cut steps run at those phases, and still fail. On the bench before this
change the same mutant failed ``reset`` at 1.0 ns (two steps) and passed it at 833 ps. ``make sim-wdata-gate-fail``
keeps the 833 ps case.

Reset release at power-up
-------------------------

Both reset ports still fall together at 0.1 ns. They now rise in the order that ``+reset_order`` names:
``fab_first``, the default and the order of the bench before, ``core_first``, or ``together``. A primitive with an
empty mask waits at the intake through the reset and must be taken on the first core edge after the core leaves
reset. A register read is offered so that the bridge takes it on its first edge out of reset. It must get ERROR
while the core is in reset or ``core_rst_n`` has been up for three ``fab_clk`` edges or fewer, and OKAY with
``CULL_BACK`` at 0 from the fifth edge on. ``make sim-random-start`` runs ``workload`` and ``reset`` in all three
orders from random starts, seeds 1 to 4 and 21, and all 30 runs passed.

Release 1.1's bench patch
-------------------------

``eco/tb.patch`` was made again on the new bench: release 1.1's change was merged onto it with no conflict, and the
renewed patch holds the same lines at new offsets. ``make r11-src`` and ``make r12-src`` apply every patch without
fuzz, and ``make r11-bench-fail`` still fails the winding run on release 1.0's RTL.

Sign-off function checks
------------------------

We ran ``--only bench,coverage,mutants -j 4`` for each release at its own period, on the bench and patch of commit
69af862 (the later commits leave them as they are), releases 1.1 and 1.2 after ``make r11-src r12-src``. The runs before are rel3's, on the bench as released:

================================ ===================== ===================== =====================
figure                           release 1.0, 1.0 ns   release 1.1, 1.0 ns   release 1.2, 833 ps
                                 rel3 / now            rel3 / now            rel3 / now
================================ ===================== ===================== =====================
bench runs passed                12 / 12               12 / 12               12 / 12
lines covered                    99.751 / 99.751%      99.752 / 99.752%      99.752 / 99.752%
branches covered                 98.413 / 98.413%      98.413 / 98.413%      98.095 / 98.095%
mutants caught, all              30 / 30 of 30         30 / 30 of 30         29 / 30 of 30
mutants caught, control          20 / 20 of 20         20 / 20 of 20         20 / 20 of 20
``window_from_ns``               3,878 / 3,901         3,878 / 3,901         3,666 / 3,687
Verilator run time, 12 runs      8.8 / 8.0 s           10.5 / 8.4 s          11.3 / 10.4 s
================================ ===================== ===================== =====================

Every run ended ``SIGNOFF PARTIAL`` with bench, coverage and mutants passed, the mutants check after 424, 448 and
457 s. The output folders are ``build/so/r10``, ``build/so/r11`` and ``build/so/r12``.

Release 1.2's mutant 15, the write-data gate held open, is now caught by the ``reset`` run, as in
``build/so/r12/mutants/mutants.csv``::

    15,all,caught,test=reset,.../r12/src/rtl/vmc_icg.sv:9: u_ahb.u_wdata_gate.en stuck at 1 at pin ENA of u_ahb.u_wdata_gate.u_cell

Each release drew the same mutants as in rel3, at the same places with the same changes, and every one was caught
or proved equivalent. No mutant that the wider range of phases lets through was found, so none needed another step. The power window starts 21 to 23 ns later, because the two accesses at power-up lengthen it, 0.6% against the
record's 2%. The bench check read ``the runs applied 2.5, 2.501 ns`` for ``fab_clk`` at 833 ps and 2.5 ns at 1.0 ns, and
0.834 ns for ``core_clk`` at 833 ps, as before.

Record run rec4
~~~~~~~~~~~~~~~

The same three checks were run again with ``--record`` from three fresh clones of commit 3b26ef5, one a release,
each with an empty build folder (``signoff run ... --only bench,coverage,mutants --record -j 4``, releases 1.1 and
1.2 after ``make r11-src`` and ``make r11-src r12-src``). Each ended ``SIGNOFF PARTIAL`` with the three checks
passed, and the figures equal those above:

================================ ===================== ===================== =====================
figure                           release 1.0           release 1.1           release 1.2
================================ ===================== ===================== =====================
bench runs passed                12 of 12              12 of 12              12 of 12
lines covered                    99.751%               99.752%               99.752%
branches covered                 98.413%               98.413%               98.095%
mutants caught, all              30 of 30              30 of 30              30 of 30
mutants caught, control          20 of 20              20 of 20              20 of 20
mutants check                    687 s                 700 s                 706 s
================================ ===================== ===================== =====================

The record (``runs/signoff.csv``) holds one figure of these checks, ``bench_window_from_ns``, which moved from 3,878
to 3,901 ns for releases 1.0 and 1.1 and from 3,666 to 3,687 ns for release 1.2. Every other recorded figure of the
three releases is unchanged. Coverage and mutant shares are not among the figures that the record keeps, so they
stand in this record and in the README.

The bench change leaves the design as it was. Run rel4 (run record 14) built every release again from fresh clones
of b7412b6, and its synthesized netlists and final DEFs equal the released ones byte for byte: release 1.0
c4ea774f and 996a4c97, release 1.1 7a068a74 and e8493b84, release 1.2 bc8272ef and 71afb3b3 (sha256, first 8
digits). Its release bars passed on the record that rec4 wrote, 21 of 21 for each release.

Bench runs and CI
-----------------

The project's own bench runs, in the simulator of ``tools/``, at commit d6f7e55, with a sign-off run of 4 threads
beside them:

============================ ====================================================== ==========
target                       result                                                 wall time
============================ ====================================================== ==========
``sim-random-start``         30 passed (3 orders, 2 runs, 5 seeds)                  34 s
``sim-random-start-fail``    failed as expected, on seed 21                         1.9 s
``sim-sync-jitter``          8 passed, every window seen at both ends               13.7 s
``sim-reset-traffic``        3 passed, every window seen at both ends               9.7 s
``sim-phases``               4 passed, all eight eighths in each run                6.2 s
``sim-phases-fail``          failed as expected, eighths 1, 2, 3, 5, 6 and 7        1.6 s
``sim-wdata-gate-fail``      failed as expected, 8 cut steps at 833 ps              2.0 s
``r11-bench-fail``           failed as expected, on the commit with ``front_cw``    3.9 s
============================ ====================================================== ==========

In ``sim-sync-jitter`` the core entered reset 7 times on the second edge and 16 times on the third, with 29 entries
open, and left it 26 times on the fourth and 26 on the fifth. The bridge entered 32 and 28 times, with 148 open, and
left 92 and 116 times. CI runs
the three new targets after the random start, about 10 s together. The random start took 34 s for its 30 runs,
against 7.6 to 9.5 s for its 10 runs before (run record 08).

Not run, and weak points
------------------------

- The cut cycle lasts 1.5 core cycles, 1.25 ns at 833 ps, shorter than the 2.5 ns that the interface gives
  ``fab_clk``. It stands in for the extra cycle of a synchronizer in silicon. With full cycles at 833 ps the bench
  shows the mutant only with ``VMC_SYNC_JITTER``, which sign-off does not set.
- The cut-cycle steps are in the ``reset`` run only, and the mutant table used that run with its default seed.
- ``PHASES`` counts the bench's address phases. The bridge's launch, its acknowledge crossing and the request's
  capture in the core are not binned.
- The reset orders ``core_first`` and ``together`` ran only in the simulator of ``tools/`` (``sim-random-start``).
  Sign-off's twelve runs use ``fab_first``. Both ports still fall together at 0.1 ns at power-up.
- With the offset held, only the phases that the offset gives come, and the steps for each eighth then run at those.
- ``reset_traffic`` lets ``core_rst_n`` rise at a random time after the fall. That rise is now kept off ``fab_clk``
  edges, but not off ``core_clk`` edges.
- Not run: the gate-level check (``--only gatesim``), which needs the final netlist of a layout that this build
  folder does not hold; the whole ``make ci``; the layout and every other check of the sign-off command. No RTL,
  netlist or DEF changed.

Runs
====

Each row is one run of the flow. Setup slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the locked
uncertainty. Hold is at the slow corner before the clock tree and at the fast corner (FF) after it. Rows marked
sign-off take their figures from the sign-off command's report, the others from the flow's own.

======== ============== ============ ========== ========== ========= ============= ========= ================= =============================
run      commit         stage        WNS (ps)   TNS (ps)   hold (ps) overflow      DRC       cell area (um2)   record
======== ============== ============ ========== ========== ========= ============= ========= ================= =============================
share1   4982b9b        placement    +73.2      0          -8.4      n/a           n/a       8,101 (synthesis) 01_mul_share.rst
share2   4982b9b        placement    +72.0      0          -7.9      n/a           n/a       6,902 (synthesis) 01_mul_share.rst
full1    22b0cd9        sign-off     +89.9      0          +5.8      0             195       9,076             02_first_full_pass.rst
full2    d29201b        sign-off     +89.7      0          +5.0      0             0         9,074             03_sign_off_pass.rst
full3    d457d9e        sign-off     +58.1      0          +7.2      0             0         10,253            05_share1_sign_off.rst
review1  65cbbe1        sign-off     +55.2      0          +6.7      0             0         10,323            06_review_cases.rst
hold0    76883ce        flow, final  +52.6      0          +6.6      0             n/a       n/a               07_hold_buffers.rst
hold1    76883ce [1]_   flow, final  +65.2      0          +8.0      3 (first)     n/a       n/a               07_hold_buffers.rst
full4    39b68a9        sign-off     +90.5      0          +0.4      0             0         9,537             06_review_cases.rst
full5    0f4c587        sign-off     +90.5      0          +3.4      0             0         9,537             06_review_cases.rst
rec1     2772fbd        sign-off     +90.5      0          +3.4      0             0         9,537             10_release.rst
rel1     473f430        sign-off     +90.5      0          +3.4      0             0         9,537             10_release.rst
eco1     5f8a19b        sign-off     +90.5      0          +3.3      0             0         n/a               11_release_1_1_eco.rst
eco2     56a151d        sign-off     +90.5      0          +3.3      0             0         9,543             11_release_1_1_eco.rst
rec2     56a151d        sign-off     +90.5      0          +3.3      0             0         9,543             11_release_1_1_eco.rst
rel2     a326184        sign-off     +90.5      0          +3.3      0             0         9,543             11_release_1_1_eco.rst
r12p1    fc8e092        placement    -36.4      -158.7     -8.4      n/a           n/a       8,152 (synthesis) 12_release_1_2_grade.rst
r12try1  fc8e092 [2]_   sign-off     +2.4       0          +5.6      0             n/a       n/a               12_release_1_2_grade.rst
r12a1    2294004        flow, final  +2.1       0          +6.1      0             n/a       n/a               12_release_1_2_grade.rst
r12full  bcc5efa        sign-off     +1.7       0          +5.2      0             0         9,639             12_release_1_2_grade.rst
rec3     0326e68        sign-off     +1.7       0          +5.2      0             0         9,639             12_release_1_2_grade.rst
rel3     b0e30b6        sign-off     +1.7       0          +5.2      0             0         9,639             12_release_1_2_grade.rst
t1       n/a [3]_       flow, route  +56.6      0          -1.6      2,857 (first) n/a       n/a               14_derivative_t_floorplan.rst
t2       n/a [3]_       clock tree   +40.1      0          +5.0      4,816 (first) n/a       n/a               14_derivative_t_floorplan.rst
t3a      d1bfd5a        flow, final  +62.0      0          +6.1      2,470 (first) n/a       n/a               14_derivative_t_floorplan.rst
t3b      n/a [3]_       clock tree   +61.9      0          +5.2      2,379 (first) n/a       n/a               14_derivative_t_floorplan.rst
ttry1    d1bfd5a [4]_   sign-off     +76.7      0          +5.5      0             0         9,517             14_derivative_t_floorplan.rst
rec4     3b26ef5 [5]_   function     n/a        n/a        n/a       n/a           n/a       n/a               13_bench_clock_phase.rst
rec5     3b26ef5        sign-off     +76.7      0          +5.5      0             0         9,517             14_derivative_t_floorplan.rst
rel4     b7412b6 [6]_   sign-off     +76.7      0          +5.5      0             0         9,517             14_derivative_t_floorplan.rst
r13a     5839df4        flow, final  +53.3      0          +7.2      0             n/a       n/a               15_release_1_3_spares.rst
r13try   5839df4        sign-off     +59.5      0          +7.1      0             0         9,612             15_release_1_3_spares.rst
rec6     e716003        sign-off     +59.5      0          +7.1      0             0         9,612             15_release_1_3_spares.rst
r131a    e716003        flow, final  +53.2      0          +5.7      0             n/a       n/a               16_release_1_3_1_metal_change.rst
r131try  e716003 [7]_   sign-off     +59.5      0          +5.4      0             0         9,612             16_release_1_3_1_metal_change.rst
rec7     f532a16 [8]_   sign-off     +59.5      0          +5.4      0             0         9,612             16_release_1_3_1_metal_change.rst
rel5     d066c5b [9]_   sign-off     +59.5      0          +5.4      0             0         9,612             16_release_1_3_1_metal_change.rst
r14base  n/a [10]_      flow, final  n/a        n/a        n/a       n/a           n/a       n/a               17_release_1_4_power.rst
r14t1    n/a [10]_      flow, final  n/a        n/a        n/a       n/a           n/a       n/a               17_release_1_4_power.rst
r14t2    n/a [10]_      flow, final  n/a        n/a        n/a       n/a           n/a       n/a               17_release_1_4_power.rst
r14t3    n/a [10]_      flow, final  n/a        n/a        n/a       n/a           n/a       n/a               17_release_1_4_power.rst
r14t1n   n/a [10]_      flow, final  n/a        n/a        n/a       n/a           n/a       n/a               17_release_1_4_power.rst
r14t1s   n/a [10]_      flow, final  n/a        n/a        n/a       n/a           n/a       n/a               17_release_1_4_power.rst
r14t1z   n/a [10]_      flow, final  n/a        n/a        n/a       n/a           n/a       n/a               17_release_1_4_power.rst
r14t1y   n/a [10]_      flow, final  n/a        n/a        n/a       n/a           n/a       n/a               17_release_1_4_power.rst
r14t1v   n/a [10]_      flow, final  n/a        n/a        n/a       n/a           n/a       n/a               17_release_1_4_power.rst
r14t1w   n/a [10]_      flow, final  n/a        n/a        n/a       n/a           n/a       n/a               17_release_1_4_power.rst
r14a     cf817ea        flow, final  +6.1       0          +6.7      n/a           n/a       n/a               17_release_1_4_power.rst
r14try   cf817ea [11]_  sign-off     +15.0      0          +4.9      n/a           n/a       n/a               17_release_1_4_power.rst
rec8     d373fbf        sign-off     +15.0      0          +4.9      0             0         9,743             17_release_1_4_power.rst
rel6     67459cc [12]_  sign-off     +15.0      0          +4.9      0             0         9,743             17_release_1_4_power.rst
zp2      2030a0c [13]_  function     n/a        n/a        n/a       n/a           n/a       n/a               18_zero_product_tie.rst
======== ============== ============ ========== ========== ========= ============= ========= ================= =============================

.. [1] With the scan stitching and hold-repair changes of run record 07 applied to the flow scripts.
.. [2] With ``--only`` the timing, frozen, goals, power and IR checks.
.. [3] A floorplan of run record 14 that was not committed.
.. [4] With ``--only`` the layout, power, IR, decks, timing and goals checks, which failed on the bench goals alone.
.. [5] With ``--only`` the bench, coverage and mutants checks of releases 1.0, 1.1 and 1.2.
.. [6] Release T1.0's figures. Releases 1.0, 1.1 and 1.2 gave those of rel1, rel2 and rel3 again.
.. [7] With ``--only`` every check but the function checks, power and drop, whose bench was not yet merged.
.. [8] Layouts built in a fresh clone of eaa5111, whose sign-off target stopped for want of its sources; f532a16
   changed only that target (run record 16).
.. [9] Release 1.3.1's figures; release 1.3 gave rec6's. Releases 1.0, 1.1, 1.2 and T1.0 were judged at 779845d, with
   the figures of rel1, rel2, rel3 and rec5.
.. [10] The files of commits a363b42 to 5a6e3a8 with trial settings that were not committed. Their timing figures
   were lost with the machine that ran them; their power is in run record 17.
.. [11] With ``--only`` the slack, electrical, clocks, power and goals checks.
.. [12] Release 1.4's figures. Releases 1.0, 1.1, 1.2, T1.0, 1.3 and 1.3.1 were judged at cf817ea.
.. [13] With ``--only`` the design, coverage and mutants checks of all seven configurations, with the extra bench.

Run review1 failed sign-off on a new crossing and a port without a buffer, both mended before full4 (run record 06).
Runs hold0 and hold1 compare flow scripts on one netlist; their sign-off runs covered timing alone.
Run rec1 is the sign-off run with ``--record`` from a fresh clone, whose figures the release run compares with. Run
rel1 is the release run with ``--release`` from a fresh clone of commit 473f430 (release 1.0). Both layouts are
full5's, byte for byte.
Runs eco1 to rel2 are release 1.1, an ECO on the full5 layout, and give its figures. A run before eco1, on scripts
not committed, failed the parasitics check on the 11 new registers' nets and was stopped. eco1 and eco2 passed every
check but the record, which had no release 1.1 row. eco1's patch had a cell that changed no function, removed before
eco2. rec2 wrote that row with ``--record`` from a fresh
clone, and rel2 is the release run with ``--release`` of both releases from a fresh clone of a326184 (release 1.1).
Runs r12p1 to rel3 are release 1.2, the 1.2 GHz grade, at 833 ps. Setup and hold there are at that period. r12p1 is
the grade's first placement with release 1.0's settings, and r12try1 judged its routed layout, which passed timing and
missed the grade's 1.5% drop with 1.66%. r12a1 is the layout with the SRAMs' M5 straps at half the pitch, whose power
and drop alone were judged (0.90%). r12full is the whole run on that layout, which failed only the record, with no
release 1.2 row yet. rec3 wrote that row with ``make signoff-r12 SIGNOFF_FLAGS=--record`` from a fresh clone, and
passed with the own checks. Its final DEF equals r12full's byte for byte. rel3 is the release run with ``--release``
of the three releases from a fresh clone of b0e30b6 (release 1.2), followed by the views checks of all three.
Releases 1.0 and 1.1 gave the figures of rel1 and rel2 again, and release 1.2 those of rec3.
Runs t1 to t3b are derivative T (release T1.0) at 1.0 GHz: four floorplans of the tall outline, which differ in
where the macro row's spare width goes and in how the intake pins are placed. Each row gives the last stage that the
run reached, and its overflow is that of the first global route of the clock tree's database, before the router's
repair, from the congestion map. t3a is the floorplan as committed, and its row is the flow's final layout
(``make tall-final``). ttry1 judged that layout with every check but the function checks, and passed all of them,
the static drop at 0.76% against the derivative's 1.5%. Its goals check failed only on the bench figures, which a
run without the bench does not measure.
Run rec4 recorded the bench, coverage and mutants figures of releases 1.0, 1.1 and 1.2 on the bench of run
record 13, from three fresh clones of 3b26ef5, one a release: every bench run passed, and every release caught 30 of
30 mutants and 20 of 20 in control.
Run rec5 is derivative T's record run, ``make signoff-tall SIGNOFF_FLAGS='--record -j 8'`` from a fresh clone of
3b26ef5: ``SIGNOFF PASS`` with 28 checks, and the own checks passed. Its final DEF equals ttry1's byte for byte.
Run rel4 is the release run of commit b7412b6 with ``--release``, followed by the own checks and views checks of
all four releases, from three fresh clones side by side: ``SIGNOFF PASS`` for releases 1.0, 1.1, 1.2 and T1.0, each
with its record matched 21 of 21, and every synthesized netlist and final DEF as released.
Runs r13a to rec6 are release 1.3, the production base with 49 clusters of spare cells (run record 15). r13a is the
flow's final layout (``make r13-final``). r13try judged it and passed every check but the record, which had no row
for release 1.3 yet. rec6 is the record run from a fresh clone of e716003 (``make r13-final`` and sign-off with
``--record``): ``SIGNOFF PASS`` with 28 checks, on the same final DEF (92ed0206), which the change of release 1.3.1
starts from.
Runs r131a and r131try are release 1.3.1, KEEP_ZERO made in metal alone on rec6's layout (run record 16). r131a is the
change's final layout (``make r131-final``), and r131try judged it with every check that does not need the bench,
all of which passed, with 0 cells added, removed, resized or moved and 53 nets rerouted. rec7 is its record run
from a fresh clone: ``SIGNOFF PASS`` with 28 checks, the bench for KEEP_ZERO included, and the own checks passed.
Run rel5 is the release run of all six releases from five fresh clones side by side, at 779845d for releases 1.0 to
T1.0 and at d066c5b (the same files with release 1.3.1's record) for releases 1.3 and 1.3.1. Each release ended
``SIGNOFF PASS`` with its record matched 21 of 21, and every netlist and final DEF was rebuilt byte for byte.
The views checks of releases 1.0 and 1.1 had not ended when the run table was written.

Runs r14base to rel6 are release 1.4, release 1.3.1's function laid out again with less power (run record 17).
r14base to r14t1w are trial layouts from the same synthesis, each judged by the project's power check in all three
runs. r14a is the flow's final layout with the chosen settings (``make r14-final``), and r14try judged it with the
slack, electrical, clocks, power and goals checks. rec8 is the record run from a fresh clone of d373fbf: ``SIGNOFF
PASS`` with 29 checks, on the same final DEF (dd05b2be). Run rel6 is the release run of all seven releases from
fresh clones under the project's parent folder, so the lock check ran: release 1.4 at 67459cc (rec8's record) and
the others at cf817ea. Every release ended ``SIGNOFF PASS`` with its record matched, its own checks passed, and
every netlist and final DEF was rebuilt byte for byte. The machine ran out of memory with five sign-off runs side by
side, and the sign-offs of releases 1.1, 1.2 and 1.3 were run again whole. Release 1.4's views check failed on four
verdicts (run record 17); every other release's passed. Run ci7 is CI from a fresh clone of 4ead541 on an idle
machine: 45 steps passed in 1,808 s.

Run zp2 ran the coverage and mutant checks of all seven configurations with the extra bench for zero products on a
rounding tie (``tests/bench/vmc_zero_product_tb.sv``): every check passed, with 30 of 30 and 20 of 20 mutants each
(run record 18). Run ci8 is CI from a fresh clone of 2030a0c on an idle machine: 48 steps passed in 1,538 s.

Surviving mutants
-----------------

Two of the 30 mutants drawn over all modules survived the testbench in run full2, with ``MUL_SHARE`` = 2. Neither
can change a port at that setting. Run full3, with ``MUL_SHARE`` = 1, drew another set: all 30 were caught, and one of
the 20 in control logic survived (the empty-mask test of the intake stuck at 0). It acts only when an empty-mask
primitive reaches an idle intake while the store is full, and the ``credits`` run now sends one there. The function
checks at the next commit caught all 30 and all 20.

- The viewport's overflow flag stuck at 0. Only a copy whose three vertices pass all six inside tests makes a record,
  and for such a vertex the exponent of x/w' is at most 129, far below the 254 where the flag is set. A side-by-side
  simulation of both viewports over 300,000 inside vertices gave no difference.
- The clip buffer's head selection inverted. The mutated register flips in every cycle without a first vertex, but it
  is read only when a vertex arrives, two and four cycles after the first with ``MUL_SHARE`` = 2, where its value is
  right. Both buffers side by side over two million cycles of random ``clip_ready`` gave no difference at any output.
  With ``MUL_SHARE`` = 1 the mutant would change the port, so this holds only for the current setting.

The draw at the RTL of the second review (run full4) caught 29 of 30 and 20 of 20. The survivor was the bridge's
write-data clock gate held open, which loads ``ahb_hwdata`` in every cycle. With a compliant master the word only
moves while the bridge holds a transfer when a master that is reset with the fabric drops it. The ``reset`` run now
resets such a master just after the first cycle of a write's data phase, where the word must be the old or the
written value, and the function checks at the next commit caught 30 of 30 and 20 of 20.

Release 1.2's draw at 833 ps left the same mutant alive (run rel3), since the core takes the word two or three core
cycles after the bridge does, before the next ``fab_clk`` edge at any phase. The bench after release 1.2 moves the
phase of ``fab_clk`` over the whole core cycle and adds steps with that cycle cut to 1.5 core cycles, and the
function checks of the three releases caught 30 of 30 and 20 of 20 (run record 13).

A fault outside the draw, the viewport's zero product set to all ones in place of all zeros, passed every step of
CI at 8f93e2c: it moves the sum by one unit of 2^-61 pixel, which the snap shows only for an offset on a rounding tie,
and the bench sends no zero coordinate into such a view. The bench files are locked, so an extra bench of the
sign-off configurations sends those copies, and ``make sim-zero-product-fail`` sees all its runs fail on the fault
(run record 18).

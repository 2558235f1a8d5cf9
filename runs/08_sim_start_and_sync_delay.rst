Random start and synchronizer delay
===================================

The sign-off command runs the bench from X, and every synchronizer in it takes exactly its two edges. Run record 06
listed two weak points that follow from it, now design review rows R20 and R21. A simulation that starts from random
flop values could fire the assertions of ``vmc_clip_out`` and ``vmc_viewfifo`` before the reset acts, and the
third-edge reset entry, the fifth-edge release and the slower side of the bridge handshake were never simulated. We
added a bench option for each, a new bench run of resets in traffic, and CI steps for all three. The synthesized
netlist is unchanged.

Random start
------------

``make sim-random-start`` runs ``+test=workload`` and ``+test=reset`` with every flop, clock-gate latch and macro word
of the design drawn from a seed (seeds 1 to 4 and 21). The macro models in ``tb/models`` are drawn too, each word on
its own. On the RTL of commit 4312bec six of the ten runs failed::

    bench runs: FAIL +test=workload seed 2: exit code 1, see build/bench/random_start/testworkload_seed2.log
    bench runs: FAIL +test=workload seed 4: exit code 1, see build/bench/random_start/testworkload_seed4.log
    bench runs: FAIL +test=workload seed 21: exit code 1, see build/bench/random_start/testworkload_seed21.log
    bench runs: FAIL +test=reset seed 2: exit code 1, see build/bench/random_start/testreset_seed2.log
    bench runs: FAIL +test=reset seed 4: exit code 1, see build/bench/random_start/testreset_seed4.log
    bench runs: FAIL +test=reset seed 21: exit code 1, see build/bench/random_start/testreset_seed21.log
    bench runs: 4 passed, 6 failed

In each, ``stranded`` fired on the first ``core_clk`` edge (0.5 ns), and with seed 21 ``overflow`` fired there too.
The simulator's own lines are kept in ``tools/README.rst``. The bench itself passed in all ten, because it judges
nothing before the reset.

Both assertions were disabled only while the retimed reset was not 1. That reset is the output of a two-flop
synchronizer, so for the first two edges it is whatever those flops started with, while the rest of the state is
random too.

Each assertion now waits until its domain's reset has been low on two successive edges, and starts on the edge after.
The second edge is needed because a clock gate's latch also starts random, and its enable (which the reset forces
on) reaches the gated flops only one edge later. The count sits in a 2-bit counter and a flag with declared start
values, which only the assertions read. We first tried to hold the count inside the assertion, but the readers
refused it. Verilator, which runs the sign-off bench, has no repetition of open length, no ``until`` and no range of
delays, and Yosys's reader takes no ``|=>``, no ``$past`` and no action block. An action block that sets a flag was
also refused by synthesis. Synthesis now drops the two unread flops with a warning that their start values are not
held in cells, and the netlist is the same file as before:

========================================== ================================================================
file                                       SHA-256
========================================== ================================================================
``build/syn/bushtit_vmc.v`` (this change)  c4ea774f21dc9fd6fa19335b9adb3749c86f49d88b9c8804fb438d74a8230510
main build's ``build/syn/bushtit_vmc.v``   c4ea774f21dc9fd6fa19335b9adb3749c86f49d88b9c8804fb438d74a8230510
========================================== ================================================================

``cmp`` found no difference. A scratch copy of the RTL with ``stranded`` made false in traffic still fired after
the reset in a four-state run, in a random start and under Verilator, so the assertions are not silenced for good.

================= ================== ==================
target            before the fix     after the fix
================= ================== ==================
sim-random-start  4 passed, 6 failed 10 passed
================= ================== ==================

The same two runs also passed from seeds 5 to 80, and the other eleven runs from seed 3.
``make sim-random-start-fail`` keeps the bad input. It applies ``tests/cases/assertions_before_reset.patch`` (the old
assertions) to a copy of the RTL and must fail on seed 21, which it does.

Synchronizer delay
------------------

``vmc_sync`` has a block under the define ``VMC_SYNC_JITTER``, off in synthesis, sign-off and every other run.
Defined to a seed, it lets each change reach the output one edge late, as when the first flop samples an input while
it moves. While the output lags, every change lags, and it catches up only on an edge where that skips no change, so
a level that changes again one cycle later is neither lost nor reordered. Each instance draws from a small shift
register, seeded from the define's value and a count of instances. The RTL may hold no system task, even under a
project define (the design check refused ``$urandom`` and ``$value$plusargs`` there), so the seed comes from the
define and not from the simulator's seed or a plusarg. With the block in the file, the design check passed.

The bench assumed the nominal counts in these places, each now widened to the documented window and no more:

- The core monitor entered reset on the second edge and left it on the fourth. It now takes the third when a port is
  still active after the second, and the fifth when ``in_ready`` is low after the fourth.
- The fabric monitor did the same for the bridge. It now takes the third when the bridge answers after the second,
  and the fifth when it still shows a wait state after the fourth, which it never does once out of reset.
- An owed ERROR had to end on the sixth edge after the release, and the first address phase after a fabric reset had
  to be taken on the fifth. Both now count from the measured release edge.
- Two steps offered a read on the fourth edge after the release. They now wait until the bridge is out of reset.
- Where ``in_ready`` shows the core in reset after the second edge, a record or clip port still active there now
  fails the run, since the ports must enter reset on the same edge.

The monitors count where each reset entered and left. Where the ports cannot tell the second edge from the third,
the entry counts as open. Over each target, every window must be seen at both ends.

====================== =========== =========== =========== ============= ============
target                 core entry  core leave  fabric      fabric leave  result
                       2 / 3 /     4 / 5       entry       4 / 5
                       open                    2 / 3 /
                                               open
====================== =========== =========== =========== ============= ============
sim-sync-jitter        5 / 12 / 35 26 / 26     31 / 28 /   80 / 96       8 passed
                                               117
sim-reset-traffic      9 / 10 / 8  14 / 13     4 / 6 / 17  11 / 16       3 passed
====================== =========== =========== =========== ============= ============

OKAY word transfers of the ``reset`` and ``ahb`` runs by wait states show the handshake's slower side:

============================= ====== ====== ====== ======
runs                          5      6      7      8
============================= ====== ====== ====== ======
nominal, one seed             1,041  0      0      0
delay option, seeds 1 to 4    1,334  1,969  828    20
============================= ====== ====== ====== ======

``sim-sync-jitter`` passed with seeds 1 to 25 of ``reset`` and ``ahb``, and all thirteen runs passed once with
seed 3. None of the bench's checks needed more than the widened windows.

Resets in traffic
-----------------

``+test=reset_traffic`` is a new run of the bench, kept out of ``design.json``, which holds its twelve. It pulses
``core_rst_n`` alone eight times and ``fab_rst_n`` alone eight times in random order, at random points and phases,
while primitives, records, clipped copies, credits and register transfers flow. It checks the ERROR window of the
bridge around each core reset, the usual answer away from it, records after each reset against the model, the
registers, and a credit audit after each core reset that held credits. Details are in ``doc/own_checks.rst``. Over
seeds 1 to 3 the register transfers met 52 ERRORs that were due, 429 usual answers, 37 that could go either way, and
83 aborted by a master reset. It passed from seeds 1 to 25 with the delay option, and once without it.

Deliberate failure
------------------

To show that the delay option can fail the bench, a scratch copy of the bench had the core release window narrowed
back to the fourth edge (the branch that takes the fifth was made unreachable). It was not kept. With the option and
seed 1 the ``reset`` run failed seven times::

    BENCH FAIL    45.500 ns in_ready low on the first edge after the core left reset, with the intake empty
    BENCH FAIL  7089.500 ns in_ready low on the first edge after the core left reset, with the intake empty
    ...
    SUMMARY test reset: 297 primitives, 1012 records, 96 clip transfers, 7 errors, 22737 cycles
    BENCH FAIL

The same scratch bench passed without the option. The window count fails as well when the option is left off:
``scripts/bench_runs.py --windows`` over two nominal ``reset`` runs printed, among its lines::

    bench runs: FAIL core_entry: edge 3 never seen
    bench runs: FAIL core_leave: edge 5 never seen
    bench runs: FAIL fab_entry: edge 3 never seen
    bench runs: FAIL fab_leave: edge 5 never seen

Function checks and CI
----------------------

``signoff run signoff/bushtit_vmc.toml --only design,bench,coverage,mutants -j 4`` passed, on the final files::

    PASS  design       14 of 14 items passed, 17 s
    PASS  bench        16 of 16 items passed, 80 s
    PASS  coverage     3 of 3 items passed, 85 s
    PASS  mutants      2 of 2 items passed, 261 s

Coverage stands at 99.75% of lines and 98.41% of branches, and the mutants at 30 of 30 and 20 of 20. The twelve runs
took 4.7 s together. The new CI steps took these wall times on 4 threads, in two runs of each while other jobs
shared the machine:

====================================== ============
step                                   time
====================================== ============
random-start                           7.6 to 9.5 s
random-start-fails-on-bad-input        1.0 to 1.3 s
sync-jitter                            5.7 to 7.8 s
reset-traffic                          3.8 to 6.6 s
====================================== ============

Not checked
-----------

- The whole ``make ci`` was not run, only its four new steps. The layout, gate-level simulations, equivalence and the
  ``rtl`` check of the sign-off command were not rerun. The netlist is the same file, so the layout stands.
- The random start holds both reset ports low from 0.1 ns. A start in which a reset port is asserted only later is
  covered by the same flag, but was not run.
- The bridge's own synchronizer of the core reset is checked only through the ERROR window of ``reset_traffic``.
  Which end of its window a transfer met is not counted.
- The entry counts stay open where the ports cannot tell the edges apart (35 of 52 core entries in
  ``sim-sync-jitter``). Both ends were still seen in every target.
- The delay option models one extra edge on each change, the silicon case. A change that the first flop misses
  twice is not modelled.
- The delay option and the flag's start values were run only in the simulator of ``tools/``. Verilator ran the bench
  and the new assertions, but not the delay option.

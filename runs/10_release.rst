Release 1.0
===========

Release 1.0 is the layout of run full5, rebuilt from a fresh clone of commit 473f430 (release 1.0) with an empty
build folder, and judged by the sign-off command's whole run with ``--release`` (run rel1). The netlist,
placement and routing come out byte for byte as in full5, because no input of the layout changed after it. What changed
is around the layout: the locked limits with the outline goals, the cell budget, the testbench's random start and
synchronizer delay options, the hand-off views and the integration notes.

Two runs made the release, each from a fresh clone with an empty build folder, on 4 threads for the flow and 8 for
the sign-off command:

====== ======================= ============================================ ============================================
run    commit                  commands                                     result
====== ======================= ============================================ ============================================
rec1   2772fbd                 ``make signoff SIGNOFF_FLAGS=--record``,     ``SIGNOFF PASS``, 27 checks passed; own
                                                                            checks passed
                               ``make size``, ``make paths``
rel1   473f430 (release 1.0)   ``make signoff SIGNOFF_FLAGS=--release``,    ``SIGNOFF PASS``, 29 checks passed with the
                               ``make views-check``, ``make size``,         release bars, record 21 of 21; own checks
                               ``make paths``                               passed; views check passed
====== ======================= ============================================ ============================================

The first attempt asked for both options in one run, and the sign-off command stopped before any check with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``. The record was
then written by rec1, committed with the figure that was new (``die_aspect``; every other figure equal to the
record of full5), and judged by rel1. The locked files were not beside rec1's clone, so its lock check was not
applicable; rel1 passed it. The end of rel1's output::

    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    figures: ... die_area_um2=27743 ... power_mw=54.417 period_ns=1 setup_slack_ns=0.090455 hold_slack_ns=0.003402
    ... die_aspect=1.4923
    SIGNOFF PASS bushtit_vmc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The synthesized netlist, the final DEF and the final netlist of rel1 equal those of the build on which run full5's
figures were taken, byte for byte (``cmp``). The sign-off figures are the same as full5's.

============================== ============ ============
figure                         full5        rel1
============================== ============ ============
setup, func, SS                +90.5 ps     +90.5 ps
hold, func, FF / SS            +3.4 / +15.0 +3.4 / +15.0
setup, shift, SS               +710.9 ps    +710.9 ps
port skew, core_clk, SS        13.6 ps      13.6 ps
static IR drop, VDD / VSS      1.48%        1.48% / 1.38%
DRC windows, markers judged    59 of 294, 0 59 of 294, 0
coverage, lines / branches     99.7 / 98.4% 99.8 / 98.4%
mutants, all / control         30/30, 20/20 30/30, 20/20
placed cells                   58,096       58,096
============================== ============ ============

The project's own checks on rel1's layout: eight chains shift with no mismatch, the control outputs are known after
reset, 97.9% of flops are gated and 1.1% of cells are SLVT, no multiplier input moves in the idle run, and the clock
tree clocks every sink (``core_clk`` at SS from 185.9 to 249.1 ps, mean 236.6 ps, from the input of the port's
driving cell). Power is given below.

Outline goals
-------------

The locked limits hold the outline fixed at RTL freeze as two goals. Both are met by the sign-off run's figures.

================ ================= ===========
figure           goal              rel1
================ ================= ===========
die_area_um2     27,200 to 28,300  27,743
die_aspect       1.47 to 1.53      1.4923
================ ================= ===========

Worst paths
-----------

Slack comes from the sign-off command's reports of run rel1 (``timing/MODE/CORNER/setup.rpt``, ``hold.rpt`` and
``sta.tsv``). The stage that limits each path was read from the same reports. For the port paths, whose detail those
reports do not print, it was read from ``make paths`` on the same layout, whose own slack differs by up to 34 ps
because it places the port budgets with its own mean clock arrival.

Setup, ``func``, SS:

=================================================== =============================================== ========
start                                               end                                             slack
=================================================== =============================================== ========
``u_lane...g_path[0].u_viewport.s4_p_shift[3]``     ``u_lane...g_path[0].u_viewport.out_sum[59]``   +90.5 ps
``u_lane.u_recip.valid[3]``                         ``u_lane.u_recip.s4_error_y[21]``               +90.8 ps
``u_sched.feed_vertex[1]``                          ``u_lane.u_fdp.s1_by_sum[17]``                  +91.0 ps
``u_lane.u_recip.valid[3]``                         ``u_lane.u_recip.s4_error_x[20]``               +91.7 ps
``u_lane.u_recip.valid[3]``                         ``u_lane.u_recip.s4_error_x[27]``               +92.9 ps
=================================================== =============================================== ========

- The viewport path selects the shifted product by ``s4_p_shift`` (fan-out 19) and adds it in a carry chain of full
  adders and majority cells. From the register's clock pin the selection takes 321 ps and the carry chain 509 ps.
- The three reciprocal paths start at the stage-valid bit that isolates the Newton step's operands. It drives 26, 14 and
  25 loads through three gates (194 ps) before a carry-save chain of five full adders.
- The dot-product path selects one of three vertices by ``feed_vertex`` and adds it in the first stage's carry-save
  tree.
- Next, if margin were needed: a copy of ``valid[3]`` for the operand gates alone, to shorten its 194 ps of fan-out,
  and the viewport's shift selection moved one stage earlier. Both change the RTL, and the five paths lie within
  2.4 ps of each other, so each fix gains only up to the next path.

Hold, ``func``, FF:

=================================== =================================== ======= ==================================
start                               end                                 slack   limit
=================================== =================================== ======= ==================================
``rast_credit[0]``                  ``u_rast_out.credit_q[0]``          +3.4 ps input at 0 ps from the mean arrival
``rast_credit[2]``                  ``u_rast_out.credit_q[2]``          +4.8 ps same
``rast_credit[5]``                  ``u_rast_out.credit_q[5]``          +5.2 ps same
``u_intake.skid_prim[335]``         ``u_intake.skid_prim[374]`` (SI)    +6.2 ps scan path, Q to SI with no cell
``u_setup.scissor_e[52]``           ``u_setup.scissor_e[27]`` (SI)      +6.4 ps scan path, Q to SI with no cell
=================================== =================================== ======= ==================================

- The credit flops at the east edge are clocked 29 ps after the budget's reference register at FF, and the input's
  minimum delay is 0 from that register. The path is a port buffer, an AND gate and one HB1 delay cell, which hold
  repair added for its margin of 6 ps. After the ECO's routing the flow reads +3.1 ps and sign-off +3.4 ps.
- The scan paths have no logic. They are timed in the functional mode because the scan flop's SI check has no
  condition on the scan enable.
- Next, if margin were needed: a hold margin of 9 ps in the ECO. At FF 166 endpoints are under 9 ps, so it would
  add up to about 166 delay cells.

Shift mode at SS: the worst path is the crossing from ``u_regs.bridge_error`` to ``u_ahb.error``, +710.9 ps against
its 1 ns maximum delay. The worst path on a scan clock is ``in_valid`` to the intake's hold gate, +7,586 ps at
100 MHz. Nothing limits shift; a shorter route between the bridge and the registers would help the crossing.

Raster port against its 650 ps budgets, ``func``:

================ ============================== =============================== =========== ===========
class            start                          end                             setup, SS   hold, FF
================ ============================== =============================== =========== ===========
raster outputs   ``u_core_rst_retime.stage2``   ``rast_valid``                  +148.6 ps
raster outputs   ``u_rast_out.record_q[253]``   ``rast_record[253]``            +165.1 ps
raster outputs   ``u_rast_out.record_q[54]``    ``rast_record[54]``                         +40.3 ps
credit inputs    ``rast_credit[13]``            ``u_rast_out.credit_q[13]``     +148.6 ps
credit inputs    ``rast_credit[0]``             ``u_rast_out.credit_q[0]``                  +3.4 ps
================ ============================== =============================== =========== ===========

- ``rast_valid`` is gated by the retimed core reset, so that the port is low in reset. In the flow's timing the retime
  flop is clocked 53 ps after the budget's reference register and reaches the gate through two repair inverters. Next:
  a larger retime flop and the gate placed beside the port, or a valid register that the reset clears one edge
  earlier, which changes the RTL.
- A record bit goes from its flop through an inverter and the port buffer. The flop is clocked 43 ps after the
  reference register in the flow's timing, which costs the most. Next: an earlier clock at the raster output
  flops, of which the output hold of +40.3 ps at FF allows part.

Power
-----

The three bench runs of the power check (``make own-power``) on the release layout, at SS with extracted parasitics.
The standard-cell parts add up to the standard-cell total. SRAM power is the macros' Liberty power plus the 15.0 mW
assumed for the six macros (3.0 mW for each 256x128 and 64x256, 1.5 mW for each 256x32), so SRAM and total are
estimates. The macros' views are typical-only.

=========== ========= ========== ============= ========= ============ ============ ============
run         clock     sequential combinational leakage   standard     SRAM         total
            network                                      cells                     (estimate)
=========== ========= ========== ============= ========= ============ ============ ============
full load   3.82      8.53       9.22          0.77      22.33        31.97        54.31
partial     1.85      2.50       2.76          0.83      7.94         31.94        39.88
idle        1.16      0.26       0.00          0.85      2.27         31.91        34.18
=========== ========= ========== ============= ========= ============ ============ ============

Figures in mW. Partial load takes 35.5% of full load's standard-cell power (limit 40%), and idle 10.1% (limit 15%).
Idle shows no combinational switching: no input moves, the lane's flops are gated and the multiplier operands are
isolated. Before the bench gained its reset monitors and the ``reset_traffic`` run (run record 08), the same check
read 22.24 mW at full load on the same netlist, layout and parasitics (equal hashes). The change of 0.4% therefore
comes from the bench's stimulus in the gate-level simulation. We did not trace which part of it moved.

The sign-off command reports 54.42 mW for the full-load run. It counts standard cells (22.18 mW: clock 3.81,
sequential 8.83, combinational 9.54, leakage included in each) and the macros at their Liberty power plus the locked
assumed power (32.24 mW). The project's power check reports standard cells alone (22.33 mW) for its ratios, because
the limits are set on standard-cell power. The two standard-cell figures differ by 0.7%: each comes from its own
gate-level simulation of the workload run over the same window (3,878 to 10,442 ns), annotated on 100% and 99.4% of
pins.

Checks on bad inputs
--------------------

After rel1 we ran ``make own-checks-fail`` and ``make views-check-fail`` on the same layout. Every check failed on its
bad input, but the target ``own-checks-fail`` itself failed: the isolation check's expected message still named the
viewport of ``MUL_SHARE`` = 2 (``u_lane.g_shared_path.u_viewport.u_mul_cr``), while with ``MUL_SHARE`` = 1 the check
fails on ``u_lane.g_two_paths.g_path[0].u_viewport.u_mul_cr`` and its twin. The expected message was corrected after
release 1.0 (5d1372b), and ``make own-isolation-fail`` then passed. The check itself, and the release figures, are unchanged.

Not checked
-----------

- DRC was judged in 59 of the die's 294 windows, the sample that the sign-off command draws. No other seed was run.
- The SRAMs' timing rests on typical views with a 10% derate, and their power on assumed figures, so IR drop, power
  and the SRAM paths are estimates. The SRAMs are empty cells in the GDS.
- Capture mode has no constraints, and no ATPG was run.
- The port paths' detail comes from the flow's timer, not from the sign-off command, which prints only their slack.

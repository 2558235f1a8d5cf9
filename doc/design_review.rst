Design review
=============

The plan was reviewed before design work started, against the requirements alone, by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across ports and corners, the clock and power plans, and the
design's own hazards. Each finding below gives the failing case, its severity, the fix taken into the specification and
the test or run that covers it. A row whose test does not exist yet says so.

Rows R15 to R19 come from a second reading of the plan after the RTL freeze. Each was first shown by its test on the
frozen RTL. R15 was already met by the specification, and its test passed there; R16 to R19 failed, and the RTL was
changed at the cause.

Rows R20 and R21 come from the closure work on the bench. R20 was first shown by its run failing on the RTL of R19,
and the assertions were changed. R21 changed no synthesized logic: a simulation option and the bench's widened
checks are its fix.

Rows E1 to E3 come from the review of the release 1.1 plan, which adds the per-view winding bit as a functional ECO
on the release 1.0 layout (specification, Releases). Run record 11 gives the ECO and its sign-off.

Rows G1 to G5 come from the review of the release 1.2 plan, a 1.2 GHz grade of release 1.1 laid out again as a drop-in
for release 1.0 (specification, Release 1.2 budgets). The core and raster budgets, the power ratios, the crossing bound
against the faster core clock, the reset widths, and latency and throughput in cycles were found sound. Run record 12
(runs/12_release_1_2_grade.rst) gives the grade's layout and sign-off.

Rows T1 to T3 come from the review of the plan for derivative T, release 1.1's function at 1.0 GHz in a tall outline
with its own pin edges (specification, Derivative T). The outline rule, the macro row with the stacked 256x32 pair,
the channel widths, the pin edges and the IR share were found sound. The review did not settle three points by
reading: congestion in the vertex macros' channels, port skew and FF hold on the raster credit flops, whose pins are
now on the south edge, and the time that CI takes with the derivative's steps. Run record 14
(runs/14_derivative_t_floorplan.rst) gives the channels' congestion and the credit flops' FF hold, and lists port skew
and CI's duration as not yet measured.

Rows S1 to S6 come from the review of the plan for releases 1.3 and 1.3.1: release 1.1 laid out again with clusters
of spare cells, and KEEP_ZERO made on those spares in metal alone (specification, Releases). Where a covering test
or run is not yet in the project or has not yet run, its row says so.

Rows P1 to P4 come from the review of the plan for release 1.4, release 1.3.1's function laid out again with less
standard-cell power (specification, Release 1.4). Run record 17 (runs/17_release_1_4_power.rst) gives the breakdown,
the attempts and the release's runs.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - R1
     - All eight words of entry (1, 15) are written, then only words 6 and 7 of (1, 3). An untagged staging word commits
       view 15's coefficients into (1, 3) with OKAY. Field-by-field writes across views and a lone word 7 fail alike.
     - high
     - Staging word tagged with {version, view} and a mask of written words. A word of another entry restarts it, and
       word 7 commits only with the other seven staged, else ERROR and no change.
     - Bench run ``ahb``: all of (1, 15), then words 6 and 7 of (1, 3) get ERROR on word 7; field-by-field writes across views 0 to 3 get ERROR on every word 7; word 7 first gets ERROR; records keep the old entries.
   * - R2
     - Stage valids behind gates enabled by the previous stage's valid. A core reset with an empty stage ahead never
       clocks the next stage, whose valid stays set, and phantom records leave after release with no credit.
     - high
     - A flop with a reset is never behind a gate that the reset can hold shut: free clock, or the reset ORed into the
       enable.
     - Bench run ``reset``: five core resets in traffic, at full load with clipped copies and at one view every 12 cycles; no record or clip transfer for 200 cycles after each release. Sign-off gatesim runs every test from random starts.
   * - R3
     - A column of an 84 um vertex macro over a 42 um 256x32 macro needs 126 um plus halos. The core at 54% and 1.5:1 is
       126 to 131 um tall, and smaller for a smaller netlist.
     - high
     - All six macros in one row on the north edge, no column holding two.
     - Floorplan stage and ``scripts/check_floorplan.tcl`` (macro row on the north edge, orientation, halos); sign-off placement and macros checks.
   * - R4
     - With ``MUL_SHARE`` = 2 and every paired multiply adding a cycle, the latency is 41 cycles against 40.
     - medium
     - Latency derived for both settings (33 and 38), codes beside the reciprocal's first stage, head FIFO entries in
       flops. Sharing is allowed only if its measured latency is within 40.
     - Bench run ``workload``: ``FIGURE latency_cycles`` must be at most 40; 38 measured with ``MUL_SHARE`` = 2 and 33 with 1.
   * - R5
     - A triangle wholly right of the guard band has no crossing vertex, reaches setup, overflows 16.8 and wraps into a
       full-view triangle.
     - medium
     - Inside tests with a trivial reject on a common failing test. The clip port takes only copies with an outside vertex
       and no common failing test.
     - Bench run ``culls``: wholly outside right (x/w' of 30, 35, 40), wholly behind the near plane and every other plane give nothing at either port and return their credit; straddling copies go to the clip port.
   * - R6
     - A killed vertex (0, 0, 0, 0) gives w' = 0, passes outside tests written as "outside" compares, and sends a NaN
       triangle to the rasterizer. NaN compares are false as well.
     - medium
     - Codes written as inside tests, so zero, negative and NaN w' fail. Results for zero, infinity and NaN specified.
     - Bench run ``fpspecial``: 34 special vertices (killed vertex, denormal w, w' = -0, NaN in each field, infinite x with A = 0 and A != 0) in each slot, checked bit for bit against the model.
   * - R7
     - Records carry no state version, so downstream cannot tell frames apart across a version switch.
     - medium
     - Version in the record (bits 254:253) and on ``clip_version``.
     - Bench run ``version``: eight version switches mid-stream with different A; the version is checked in every record and clip transfer.
   * - R8
     - A credit is away about 36 cycles, so 8 credits give 4.5 cycles a copy on one view. A clip buffer sized only for
       nothing clipped loses issue slots while a clipped copy waits.
     - medium
     - 16 credits per view in 5-bit counters. Clip buffer depth is the undecided copies at full rate plus two.
     - Bench run ``rates``: one view with all copies visible, all back-facing and all clipped must each run at one copy per ``3*MUL_SHARE`` cycles.
   * - R9
     - A rasterizer holding D records across a core reset returns D more credits after it, and the counter overruns or
       wraps.
     - medium
     - The rasterizers' queues are reset with ``core_rst_n``. Credit capture flops are reset, and counters saturate at 16
       with a sticky error bit readable over AHB.
     - Bench run ``reset``: records held by the rasterizer model across a core reset, pulses ignored in reset and in the release cycle, a pulse at full count sets CREDIT_ERROR; occupancy above 16 fails any run.
   * - R10
     - Port valids from synchronously reset flops still complete a handshake on the first edge after ``core_rst_n``
       falls.
     - medium
     - ``in_ready``, ``rast_valid`` and ``clip_valid`` are ANDed with the core domain's reset, so the ports and the logic
       behind them enter reset on the same edge (see R18, which replaced the first fix).
     - Bench run ``reset``: reset asserted at five points in a cycle; no port transfer from the edge on which the core enters reset until the edge on which it leaves it.
   * - R11
     - A primitive with an empty mask takes a store entry that no copy reads, so the tail never retires.
     - medium
     - An empty mask is accepted and dropped without taking an entry.
     - Bench runs ``culls`` and ``credits``: an empty mask then 300 single-view primitives give exactly 300 records.
   * - R12
     - A primitive waiting in the intake register holds version 1 but is not counted, so a rewrite of (1, 5) after a
       switch to version 2 gets OKAY and the primitive's copy reads the new state.
     - medium
     - Version counts rise at the intake handshake and fall as each copy leaves the block (see R16).
     - Bench run ``ahb``: a version-1 primitive waits in the intake, software switches to version 2, every rewrite of (1, 5) gets ERROR, and the record comes from the old state.
   * - R13
     - Power and IR drop judged at the typical corner, where leakage is several times lower than at SS.
     - medium
     - Power and drop are judged at SS, the targets' corner, in the sign-off configuration and in the project's power
       runs.
     - ``[power] corner = "SS"`` in the locked limits; sign-off's power and drop checks report the SS corner.
   * - R14
     - A size ceiling of 100,000 cells lets synthesis reach 150,000, three times the plan.
     - medium
     - No change. The ceiling is twice the estimate because synthesis settings alone move the count by about half. The
       first synthesis's own count is compared with the plan, and ``MUL_SHARE`` is set from it.
     - Run record "First synthesis and the choice of MUL_SHARE": 54,851 placed cells with ``MUL_SHARE`` = 1 and 46,310
       with 2. Run record "Power ratios and the return to MUL_SHARE = 1": sharing cannot meet the partial-load power
       ratio, so the planned value stands, at 66,937 placed cells after hold repair.
   * - R15
     - Inside tests written as ``|x| <= 2w'`` treat both sides of the view as one plane. With w' = 1 and vertices at
       x = -3, 3 and 3, every vertex fails it, so a triangle that spans the view is culled.
     - high
     - Six single-sided tests (w' > 0, x <= 2w', -x <= 2w', y <= 2w', -y <= 2w', z >= 0). A copy is rejected only when
       one of them fails on all three vertices.
     - Bench run ``culls``: the case above and its twin in y leave on the clip port and match the model; twenty more are
       sent while credits are held, so a lost credit changes the record count.
   * - R16
     - A version's count falls at the copy's view-state read, so a copy of version 0 waiting at the clip port with
       ``clip_ready`` low leaves version 0 free. Software rewrites it with OKAY, and the copy leaves later with
       ``clip_version`` = 0 and is processed with the new state.
     - high
     - Counts fall only as a copy leaves: trivial reject, setup cull, raster transfer or clip transfer, up to four in a
       cycle. The interface document tells software to wait for the downstream users of a version as well.
     - Bench run ``ahb``: counts read with copies held at the clip port and held for credit, then after one record, one
       clip transfer and one intake handshake; the last copy of version 0 at the clip port keeps its count at 1, and a
       commit to version 0 gets ERROR until the copy is taken.
   * - R17
     - A fabric reset alone during a data phase returns the bridge to idle, which drives HREADYOUT high and OKAY, so the
       master sees a lost write complete. An address phase offered during the reset is taken by the bus and lost.
     - high
     - HREADYOUT is low while the bridge is in reset. A data phase that the reset interrupted, one whose OKAY cycle the
       reset hid, and one that the bus opened during the reset get a two-cycle ERROR after the release. With both
       resets low the whole bus is taken as reset and nothing is owed.
     - Bench run ``reset``: fabric resets in a write's data phase at 32 points, with the master on or off the fabric
       reset; an address phase accepted in reset through an interconnect model; both resets together; an idle reset.
       The exact response on the fifth and sixth edges after the release is checked.
   * - R18
     - The reset synchronizer's output asserts at any time in a cycle and drives port gates, synchronous resets and
       clock-gate enables directly. A port can drop its ready after a stage has already counted the transfer, and
       control flops can enter reset one edge apart.
     - high
     - A second two-flop synchronizer of ordinary flops retimes each domain's reset. Ports, synchronous resets and
       gate enables take only the retimed reset, so a domain enters reset on the second or third edge.
     - Bench run ``reset``: monitors fail any change of ``in_ready``, ``rast_valid``, ``clip_valid``, ``ahb_hreadyout``
       or ``ahb_hresp`` away from a rising edge of its clock; resets at five phases under traffic; transfers due on the
       first edge after the fall must complete, none may occur in reset, and the release edge is checked.
   * - R19
     - The record's box fields are 14 bits, but the scissor fields are 16. A scissor of 0 to 19999 with a viewport
       20000 pixels wide is legal, and a triangle at x = 17000 is culled by a box limited to 16383, or wrapped if it
       were not limited.
     - medium
     - Scissor bounds are limited to 16383 by the programming rules: a commit with a larger bound gets ERROR and
       changes nothing.
     - Bench runs ``culls`` and ``fpspecial``: commits with each bound above 16383, and with scale 10000, offset 10000
       and scissor 0 to 19999, get ERROR and the records keep the old entry; bounds of exactly 16383 commit and clip a
       box reaching past them.
   * - R20
     - A chip-level simulation starts every flop and macro word from a random value, with the reset ports low from the
       start. The retimed reset is itself random on the first two edges, so ``overflow`` in ``vmc_clip_out`` and
       ``stranded`` in ``vmc_viewfifo`` judge a random state and fire on the first ``core_clk`` edge.
     - low
     - Each assertion waits until its domain's reset has been low on two successive edges, counted in flops that only
       the assertions read and that synthesis drops. The netlist is unchanged, byte for byte.
     - ``make sim-random-start``: the ``workload`` and ``reset`` runs from five random starts of every flop, latch and
       macro word. ``make sim-random-start-fail``: seed 21 with the old assertions fires both and must fail.
   * - R21
     - Without delays every synchronizer takes exactly two edges, so each domain enters reset on the second edge and
       leaves it on the fourth, and the bridge handshake never takes its slower side. The third-edge entry, the
       fifth-edge release and the longer transfers are never simulated, and the bench's reset checks assumed the
       second and fourth edges.
     - medium
     - ``vmc_sync`` takes a simulation-only define, ``VMC_SYNC_JITTER``, set to a seed, under which each change may
       reach its output one edge late, never lost or reordered. The bench places each entry and release from the
       ports within the documented window and counts the edges it saw.
     - ``make sim-sync-jitter``: the ``reset`` and ``ahb`` runs with four seeds. ``make sim-reset-traffic``: eight core
       and eight fabric resets at random points in traffic (``+test=reset_traffic``), three seeds. Over each target
       every window must be seen at both ends.
   * - E1
     - The 11 new flops join 11 clock leaf nets. Release 1.0's final database is filled to the last site, so fill must
       go and the router must run again, and a plain reroute also moves neighbours and clock trunks. Clock arrival
       then shifts at flops the ECO never touched. Hold at FF is +3.4 ps on ``rast_credit[0]``, with 166 endpoints
       under 9 ps, one of them (``u_setup.scissor_e[52]`` to ``[27]``, +6.4 ps) on a leaf that gains a sink. A
       general hold round would then pad endpoints outside the change.
     - medium
     - Only the listed changed nets are routed, with every other net held as special wiring in a scratch session
       and the result spliced in. Hold repair is limited to the new endpoints and the changed leaves' sinks.
     - Release 1.1 sign-off: ``nets_rerouted`` equals the ECO's list, ``cells_moved`` is 0 and ``cells_removed`` counts
       fillers only, hold at FF is not negative anywhere, and the credit input paths read as in release 1.0 (run
       record 11).
   * - E2
     - The plan started the bit in the lane. Release 1.0 drops it one register earlier, at the scheduler's
       ``state_q[207]``, so new entry flops in the lane would have no driver and equivalence with the patched
       synthesis would fail there.
     - low
     - 11 flops (scheduler 1, lane 7, setup 3), each on the clock gate of its neighbours, and about 27 cells before
       hold repair.
     - Equivalence of the ECO netlist with the patched synthesis and the sign-off rtl check. The ``winding`` test
       (run ``+test=culls,winding``): one primitive to a mirrored and an unmirrored view with CULL_BACK set and
       clear, records compared with the model bit for bit, bit 252 included.
   * - E3
     - The plan edited "the routed database" but froze against "the final database". Starting from ``5_route.odb``
       loses the release's ECO-round cells, among them the delay cell on the ``rast_credit[0]`` hold path, and frozen
       placement then reports them removed.
     - low
     - The ECO starts from ``final.odb``, which is also the frozen start.
     - Release 1.1 sign-off with ``cells_removed`` 0 apart from fillers (run record 11).
   * - G1
     - Release 1.0's floorplan sizes the core from the netlist. A netlist at 833 ps with 0.6% more cell area adds a row,
       and 3.6% more gives a die of 205.5 x 137.7 um (28,301 um2, above the outline goal of 28,300 um2). The pin placer
       runs after global placement, so pins move even at equal area. Neither the outline goals nor the floorplan check
       would notice a changed row count.
     - high
     - The grade's floorplan reads die, core, rows, macro places and every pin from release 1.0's final DEF
       (``build/flow/final.def``) by query, and the pin placer does not run. ``signoff/bushtit_vmc_r12.toml`` has a
       ``[frozen]`` table from that DEF that keeps ``ports``, ``pins``, ``pin_order`` and ``outline``. The floorplan
       check holds the starting utilization to 54% plus or minus 1%.
     - The grade sign-off's frozen check (``make signoff-r12``), the floorplan check on the grade
       (``make r12-check-floorplan``), and the views check of the grade's LEF against release 1.0's
       (``make views-check RELEASE=1.2``).
   * - G2
     - ``in_valid`` into the intake clock gate's enable reads +136.5 ps at 1 GHz, so -30.5 ps at 833 ps, with +7.4 ps
       of hold at FF, and the plan called it not limiting. The credit inputs lack 18.4 ps with +3.4 ps of hold at FF.
       Every lever on a cell or on the capture clock buys 1.65 to 2.4 ps of SS setup per ps of FF hold, so the plan's
       levers close neither.
     - high
     - Each input class is judged by SS setup plus twice FF hold (about -12 ps for the credits and -16 ps for
       ``in_valid``), on the grade's first placement. Only a lever that changes that sum counts: clock path that the
       capture register does not share with the budget's reference, wire rather than cell delay for hold, a capture
       register with less setup and hold time, or an RTL change at the port with the idle ratio measured again.
     - Run record 12, first placement table: setup at SS and hold at FF of each input class.
   * - G3
     - The block's drop is 1.48% at 1 GHz, and the integration notes leave the top 1.5%. At 1.2 GHz the block's
       current rises by 14% or more, so its drop is about 1.7% and the chip's sum about 3.2%, while the block's own 3%
       limit still passes.
     - medium
     - ``signoff/bushtit_vmc_r12.toml`` bounds ``ir_drop_pct`` at 1.5% by a goal, since the sign-off command refuses a
       second ``[limits]`` value for a figure that the locked limits set. The grid changes below M8 only, so the
       abstract's supply pins stay. After three missed attempts the top's share is restated as 3% less the measured
       drop.
     - The grade sign-off's IR drop item and goal: 1.66% with the released grid (run r12try1), 0.90% with the M5 straps
       over the SRAMs at half the pitch (run r12a1, run record 12). The integration notes, Release 1.2.
   * - G4
     - The sign-off command adds ``+period_ns`` of the design description's first clock to every bench run. With
       release 1.1's description (1.0 ns) and a run's own ``+period_ns=0.833`` the clock item fails. Without it, the
       bench, its power window and the activity for power and IR drop run at 1 GHz, while the period goal, read from
       the SDC, still passes. The project's power runs take the period from the description as well.
     - medium
     - The grade has its own design description (``build/r12/design.json``, made by make from release 1.1's with
       ``eco/r12/design.patch``) with ``period_ns`` and ``target_ns`` of ``core_clk`` at 0.833. No bench run carries
       its own ``+period_ns``.
     - The grade sign-off's bench item for ``core_clk``, and the period printed by the power check
       (``make r12-own-checks``).
   * - G5
     - The plan kept SLVT well below 28% to bound leakage. SLVT leaks about 6.4 times as much as LVT at SS, so 28%
       SLVT leaks about 1.8 to 2.0 mW, inside the 2.56 and 3.03 mW that the idle and partial ratios allow, and the plan
       held back the core's first lever. RVT is not among the flow's cells.
     - low
     - SLVT may be used up to the 28% cap, and leakage is measured on the first grade layout. RVT comes in only
       through the grade's own settings, ``flow/r12_settings.tcl``.
     - The grade's power check (three runs at 1.2 GHz) and SLVT share (``make r12-own-checks``).
   * - T1
     - The plan set no grid for the derivative, so it would inherit release 1.0's M5 straps at 4.32 um over the
       SRAMs. That grid drops 1.48% (9.3 mV) at the mask-and-handle macro at 1 GHz (run rel1), against the
       derivative's bar of 1.5% (9.45 mV), a margin of about 0.15 mV.
     - medium
     - The grade's macro strap pitch of 2.16 um from the first layout (``flow/tall_settings.tcl``), with M8 and above
       unchanged. The north-edge pins keep clear of the M5 straps, so that the denser straps leave every intake pin a
       straight way down.
     - The derivative's sign-off IR drop item at 1.5% (``make signoff-tall``): 0.76% in run rec5. Congestion over
       the macro row at the first global route (run record 14).
   * - T2
     - The floorplan check holds release 1.0's floorplan in its code and would fail the planned derivative: the
       lower stacked macro's top lies 44.2 um below the north core edge, the stacked pair shares one column and its
       hold room, all 418 intake pins lie beside the row, the bridge sits under the view-state macro at the west edge
       rather than east of it, and the macro order, the aspect and the pin sides differ. The views check holds
       release 1.0's pin plan and would fail it as well.
     - medium
     - Each release's floorplan is a description that both checks read. Releases 1.0 to 1.2 keep their rules, and
       each check is seen to fail once on a bad input for the derivative.
     - ``make tall-check-floorplan`` and ``make tall-check-place`` on the derivative, the views check on its views,
       and their bad-input targets (``make tall-check-floorplan-fail``, ``make views-check-fail RELEASE=T1.0``), all
       as expected in run record 14.
   * - T3
     - ``make views RELEASE=T1.0`` took every release other than 1.0 and 1.1 for release 1.2. It would copy release
       1.2's layout with views timed at 1 GHz, and ``make views-check`` would compare them with release 1.2's
       sign-off run and release 1.0's pin plan, which that layout meets, so no step would show that the views belong
       to another part.
     - medium
     - ``RELEASE=T1.0`` maps to the derivative's layout (``build/tall/flow``), sign-off folder and pin plan, and an
       unknown ``RELEASE`` is an error.
     - ``make views RELEASE=T1.0`` and ``make views-check RELEASE=T1.0`` on the derivative, and an unknown
       ``RELEASE`` seen failing (run record 14).
   * - S1
     - Release 1.1's setup takes a copy as a back face when ``d_neg_r ^ front_cw`` is set, with no term for zero
       area. D = 0 can come with ``d_neg`` set (vertices (2,0), (1,0), (0,0)), so with KEEP_ZERO and CULL_BACK both
       set such a copy would still be culled as a back face on some vertex orders and windings. The reference model
       culls on "not front", which has the same hole.
     - high
     - In the RTL and the model, cull = (zero and not KEEP_ZERO) or (back and not zero and CULL_BACK bit v) or an
       empty box.
     - Release 1.3.1's bench, run ``keep_zero`` (``eco/r131/tb.patch``): degenerate copies in both vertex orders,
       with ``front_cw`` 0 and 1, CULL_BACK set and clear, and KEEP_ZERO set and clear, compared with the model.
       It passed in release 1.3.1's record run (rec7, bench 16 of 16), and ``make r131-bench-fail`` sees it fail on
       release 1.1's RTL at the first kept zero-area record, which release 1.1 culls (in CI).
   * - S2
     - A spare flop's clock pin is tied low, so the flop is a register pin with no clock. The clock-tree check, the
       views check and CI's placement check each fail on such a pin, and would fail release 1.3 and 1.3.1.
     - medium
     - The three checks take ``spare_*`` flops as expected unclocked sinks and print the reason. Each is seen to fail
       on an unclocked flop that is not a spare.
     - ``make r13-own-checks`` and ``r131-own-checks``, ``make views-check`` for both releases and
       ``make r13-check-place-ci``. Bad inputs: ``make r13-clock-tree-fail``, ``views-check-unclocked-fail`` (part of
       ``views-check-fail`` for both releases) and ``r13-check-place-ci-fail``, each with a register's clock pin
       moved onto a spare tie net.
   * - S3
     - The frozen check's ``base_layers`` covers cells and fill alone. M8, M9, V7 and V8, which carry the supply mesh
       and pins, and the list of changed masks in the release notes would rest on no check.
     - medium
     - Release 1.3.1's ``[frozen]`` table names the layers M8, M9, V7 and V8. Goals hold cells added, removed,
       resized and moved at 0, and nets rerouted at most the change's list of 53. The project's own check holds the
       connected spares against the change's list (``make r131-spares``, with a list short by one as its bad input
       in ``make r131-checks-fail``), and the DEF compare lists the layers whose wiring changed.
     - Release 1.3.1's sign-off frozen check (run r131try: 0 cells added, removed, resized or moved, 53 nets
       rerouted, M8, M9, V7 and V8 unchanged). The DEF compare of run r131a, which lists M1 to M7 and V1 to V6 and
       finds the supply grid unchanged.
   * - S4
     - Every spare input is tied, scan enable included. A spare flop rewired only at SI and QN would load D while the
       chain shifts. Joining the chain whose end lies nearest would link two clock branches, and the link would need
       hold repair that metal alone cannot add.
     - medium
     - The spares are made after the scan stitch. The flop that a change uses joins its chain between two flops of
       its own clock leaf (for KEEP_ZERO, between ``cur_version[1]`` and ``cur_version[0]`` on CURRENT_VERSION's
       gated clock), with its scan enable from the nearest ``scan_en`` buffer net. The change stops if a chain grows
       by more than one flop (chain 0: 1,770 to 1,771).
     - The scan shift simulation of ``make r131-own-checks`` (run rec7: eight chains, chain 0 with 1,771 flops, no
       mismatch), and shift-mode hold at FF in release 1.3.1's sign-off (+5.4 ps, runs r131try and rec7).
   * - S5
     - The spare flop that a change uses adds about 4 fF to a clock net, which metal alone cannot rebuffer.
     - medium
     - A spare flop never joins a leaf that clocks a port register. FF hold is tabled on every sink of the changed
       clock net before and after the change, with the port registers unchanged. Each cluster holds a hold delay
       cell.
     - ``make r131-timing``: the sinks of CURRENT_VERSION's gated clock keep at least +5.7 ps of FF hold, and every
       port group reads as before (run r131a). Hold at FF in release 1.3.1's sign-off: +5.4 ps (run r131try).
   * - S6
     - Release 1.1's interface document says that unlisted bits read 0 and ignore writes, and its bench writes ones
       to CURRENT_VERSION. On release 1.3.1 that write sets KEEP_ZERO.
     - low
     - The interface document and the integration notes show bit 8 and tell software to write 0 there unless it
       wants KEEP_ZERO. The bench keeps bit 8 clear in that test and adds cases for bit 8. A new address, one that
       release 1.1 answers with ERROR (0x820), was not taken, because its decode needs more gates.
     - Release 1.3.1's bench, run ``keep_zero`` (register read-back, and every bit written as ones), and release
       1.1's cases with bit 8 written 0, which passed in run rec7. The interface document (Register map) and the integration notes (Release
       1.3.1) show the field.
   * - P1
     - The plan's first lever was registers that load only on change. Every register that it named already loads
       once per copy behind its stage's clock gate, and at full load (mask 0xFFFF) two copies in a row never have the
       same view, so each load brings a new value. Only the clip port's raw vertex words repeat (288 of 12,585 flops,
       at most about 0.2 mW). Glitch power can't be seen, since the power runs have no cell delays.
     - medium
     - The recovery is planned from sizing, Vt and the clock network. The glitch lever is dropped, and the target is
       8% of release 1.3.1's standard-cell power.
     - The breakdown of release 1.3.1 in all three runs (``make r131-breakdown``): the lane's stages are clocked in
       98.5% of cycles behind their gates with new data in each, so ``eco/r14`` stays empty. Each attempt measured in
       all three runs (run record 17, runs r14base to r14a).
   * - P2
     - Sign-off's ``power_mw`` holds the SRAMs (32.26 of 54.04 mW in run rec7), whose Liberty power is drawn at their
       clock pins and is the same in every run. A goal on ``power_mw`` would need the cells to fall further than the
       own check's target asks.
     - medium
     - Release 1.4's goal is ``cell_power_mw`` with value ``power_mw - macro_power_mw``, at most 0.92 times release
       1.3.1's 21.785 mW from the same formula (rec7), so at most 20.04 mW.
     - ``signoff/bushtit_vmc_r14.toml``, judged in release 1.4's record and release runs (run record 17).
   * - P3
     - One RVT cell broke the own checks: their cell models had only the LVT and SLVT flavours, no release settings
       reached the library reader, and the gating, Vt and power scripts read the DEF without the RVT LEF. A
       slack-driven swap also sees the tied spare flops as unconstrained, and an RVT spare flop fails the spare mix.
     - medium
     - Only release 1.4's settings add the RVT LEF and Liberty. The cell models gain the R flavour, every own check
       reads the release's settings and fails on a cell without a model or Liberty cell, the Vt check counts RVT, and
       the recovery stages skip every ``spare_*`` cell and the clock network.
     - ``make rvt-own-checks`` and ``rvt-checks-fail`` on release 1.3.1's files with 432 cells made RVT, and
       ``make r14-own-checks`` on release 1.4 (doc/own_checks.rst, Release 1.4 and RVT cells). The floorplan check's
       spare mix on release 1.4, with an RVT spare flop as its bad input.
   * - P4
     - A registered load enable for ``state_q`` that compares only the read address misses a view-state word
       rewritten under the same address: after a core reset alone, or after a version switch, a rewrite and a switch
       back with no copy between, the lane would use the old word.
     - high
     - A load enable on a word read from a macro or the store compares the word itself, or its held address is
       cleared by every committed view-state write and every reset. Release 1.4 adds no such enable (``eco/r14`` is
       empty).
     - The trace compare of release 1.3.1's RTL and release 1.4's (``make r14-trace``, in CI) with both cases in
       ``tests/cases``, each record checked against the model under the rewritten word, and ``make r14-trace-fail``
       with a held-address load enable failing both (doc/own_checks.rst).

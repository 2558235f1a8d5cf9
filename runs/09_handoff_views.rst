Hand-off views
==============

The views of the routed layout must serve a chip team that has only them and the ASAP7 kit. Until now the hand-off
SDC was a copy of ``constraints/``, which sources a procedure file of this machine's sign-off installation to place the port
budgets, so no other site could read it. We now write it with the timer, read every view back in fresh timer sessions
as an integrator would (``make views-check``), and check the LEF against the floorplan. The layout is the flow's
final database of run full5's layout, rebuilt from commit 4312bec. The sign-off figures below come from the sign-off command's whole run on the same
layout, whose slack equals run full5's. That run ended ``FAIL`` on its record check alone (``die_aspect`` is not in
``runs/signoff.csv``), and its timing checks passed. ``make views-check`` on the release layout against the release run
(run rel1, commit 473f430, run record 10) printed the same figures and passed.

Views
-----

``make views`` writes into ``build/views``:

=============================== ========================================================================
file                            contents
=============================== ========================================================================
``bushtit_vmc.gds``             the layout, with the SRAMs as empty cells because the kit has only abstracts
``bushtit_vmc.lef``             abstract, 203.472 x 136.35 um
``bushtit_vmc_slow.lib``        timing model at SS, 0.63 V, 100 C, functional mode
``bushtit_vmc_fast.lib``        timing model at FF, 0.77 V, 0 C, functional mode
``bushtit_vmc.v``               netlist
``bushtit_vmc.spef``            the flow's extracted parasitics, one file for both corners
``bushtit_vmc_func.sdc``        constraints of the functional mode, plain SDC
``bushtit_vmc_shift.sdc``       constraints of the shift mode, plain SDC
=============================== ========================================================================

Hand-off SDC
------------

``flow/views_sdc.tcl`` loads the final database with both corners and their parasitics, sets ``::clock_tree_built``,
reads the mode's SDC from ``constraints/``, propagates the clocks and writes the constraints with ``write_sdc
-no_timestamp -digits 4``. Three edits follow: the comment that lists this session's Liberty files is dropped, the
driving cell loses its ``-library`` (the SS library's name, unknown at FF), and the SRAM derates, written once for each
loaded corner, are kept once. The file has no ``source``, procedure, variable or path::

    set_case_analysis 0 [get_ports {scan_en}]
    set_timing_derate -early 0.9500
    set_timing_derate -late 1.0500
    set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram_256x128/fakeram_256x128}]
    set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_lane.g_two_paths.g_path[1].u_viewport.s4_o_frame[42]$_DFF_P_/CLK}] [get_ports {in_valid}]
    set_output_delay 650.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_lane.g_two_paths.g_path[1].u_viewport.s4_o_frame[42]$_DFF_P_/CLK}] [get_ports {rast_valid}]

Each budget keeps its ``-reference_pin``. The pin's arrival is exact at every corner and with any parasitics. A
number would hold at one corner only, since the mean insertion of ``core_clk`` is 211 ps at SS and 128 ps at FF. The
pin is the register nearest the mean at both corners together, within 0.6 ps of it at SS and 0.3 ps at FF, where
sign-off picks one at each corner. Every port but the clocks, resets and ``scan_en`` has a ``-min`` and a ``-max``
budget (1,205 ports). ``check_setup`` on the read-back finds only the two resets without an input delay, and they are
bounded by ``set_max_delay``.

Read-back
---------

``scripts/views_check.py`` runs ``sta`` once for each mode and corner, with the kit's Liberty files of that corner, the
view netlist, the view SPEF and the hand-off SDC. Slack in ps:

===== ====== ===== ========= ========= =========
mode  corner check sign-off  read-back flow
===== ====== ===== ========= ========= =========
func  SS     setup +90.5     +82.1     +81.9
func  SS     hold  +15.0     +14.4     +14.3
func  FF     setup +227.3    +227.3    +209.3
func  FF     hold  +3.4      +3.1      +3.1
shift SS     setup +710.9    +709.7    +705.6
shift SS     hold  +15.0     +14.4     +14.3
shift FF     setup +842.1    +841.6    +839.3
shift FF     hold  +3.4      +3.1      +3.1
===== ====== ===== ========= ========= =========

The check fails where read-back and sign-off lie more than 10 ps apart (1% of the core period).

- **Setup at SS, 8.4 ps below sign-off.** Sign-off extracts the parasitics again with its own tool. The same session
  with sign-off's SS parasitics in place of the view SPEF reads +90.5 ps. The view SPEF is the flow's extraction, so a
  chip team sees the more pessimistic figure.
- **The flow's setup at FF, 18 ps below.** The worst path at FF is ``rast_valid``. The place-and-route tool's timer
  counts an output budget from the reference pin's early arrival (123.2 ps at FF) with 4.1 ps of common-path credit.
  OpenSTA takes the late arrival (145.2 ps). With both corners loaded, ``sta`` still reads +227.3 ps.
- **Clock gates in the shift mode.** The kit's ICG cells carry ``when : "(ENA) + (!ENA * SE)"`` on their clock arcs.
  With ``scan_en`` held at 1, OpenSTA then passes no clock edge and every gated register goes untimed. With the kit's
  files the shift mode read +849.9 ps setup and +24.7 ps hold at SS. The check reads run-time copies of the sequential
  Liberty files without that line. The functional mode reads the same at SS either way.

Wrapper
-------

A wrapper ``bushtit_vmc_top`` holds one ``bushtit_vmc`` and is timed with the Liberty model of the corner. Its SDC is
the functional hand-off SDC with each budget moved to the clock port by the reference pin's arrival from the flat
session, the late one for ``-max`` and the early one for ``-min`` (249.0 and 207.3 ps for ``core_clk`` at SS).
Figures in ps, model against flat:

============== ============ =============== ===============
port           figure       SS              FF
============== ============ =============== ===============
rast_valid     max arrival  423.4 / 420.5   240.7 / 237.9
rast_valid     max slack    145.7 / 148.6   224.4 / 227.3
rast_record[0] max slack    203.7 / 206.2   257.0 / 259.5
in_valid       max slack    138.6 / 136.5   305.4 / 303.4
in_valid       min slack    26.1 / 28.5     5.0 / 7.4
in_prim[0]     min slack    46.3 / 48.7     14.7 / 17.1
ahb_hready     max slack    1110.3 / 1116.8 1258.6 / 1262.3
ahb_hrdata[0]  max arrival  204.1 / 203.8   107.6 / 107.4
============== ============ =============== ===============

The check fails on a difference above 10 ps.

- On ``core_clk`` the model's clock reaches the registers 2 to 3 ps later. The model is written with an ideal edge at
  the clock pin, because ``write_timing_model`` would count the SDC's driving cell into every arc. In the wrapper the
  BUFx4 drives the model pin's lumped 13.2 fF (20.8 ps), in the flat session the port net's RC (26.6 ps), and the edge
  reaches the tree with another slew. Without a driver on either side, ``rast_valid`` arrives at 394.4 ps in the model
  and at 393.7 ps flat.
- The setup of ``ahb_hready`` is 6.5 ps too pessimistic at SS and 3.7 ps at FF. This remains without drivers and with
  derates off (228.1 ps in the model, 221.7 ps flat), so it lies in how the model's arc is built. We did not find the
  cause.
- The model's delay arcs are nominal and take the top's 5% derate. Its setup and hold tables already hold the derates:
  a model written without them has equal delay tables and constraints 15 to 17 ps smaller at SS.

LEF abstract
------------

The LEF's size equals the die of ``final.def``, 203.472 x 136.35 um. Each of the 1,210 signal pins has one shape, on
the planned edge, on a layer that runs across that edge, and equal to the pin in the DEF:

======= ====== ======== ======== ======== ======== ===================================================
edge    pins   M4       M5       M6       M7       ports
======= ====== ======== ======== ======== ======== ===================================================
west    418    239               179               ``in_*``
east    277    169               108               ``rast_*``
south   408             237               171      ``clip_*``
north   107             65                42       AHB-Lite, clocks, resets, scan
======= ====== ======== ======== ======== ======== ===================================================

``write_abstract_lef`` keeps the supply pins, so the views step needed no change. ``VDD`` (``USE POWER``) and ``VSS``
(``USE GROUND``) each have 19 straps on M9, 1.6 um wide at a 10.8 um pitch, from y = 1.071 to 135.279 um, equal to the
grid's M9 straps in the DEF. ``VDD`` runs from x = 6.18 um and ``VSS`` from x = 2.98 um, 3.2 um apart. The
obstructions cover the whole block on M1 to M9 and the Vt layers.

Clock insertion
---------------

Nominal, from an ideal edge at the clock pin, at every register clock pin of the view netlist with its SPEF (ps):

======== ====== ====== ====== ====== ================ ========================
clock    corner mean   min    max    SRAM clock pins  model's clock tree tables
======== ====== ====== ====== ====== ================ ========================
core_clk SS     211.1  160.4  223.6  160.4 to 181.9   154.0 to 223.6
core_clk FF     128.3  106.0  137.8  106.0 to 116.5   102.3 to 137.8
fab_clk  SS     73.4   67.8   75.0                    60.9 to 75.0
fab_clk  FF     42.8   39.0   44.4                    36.0 to 44.4
======== ====== ====== ====== ====== ================ ========================

The flops alone start at 195.8 ps (SS) and 115.9 ps (FF) on ``core_clk``.

Deliberate failure
------------------

``make views-check-fail`` runs the check on two copies of the views. In the first the ``-max`` budget of
``rast_valid`` is 800 ps instead of 650, in the second the fast model is missing::

    views: func  SS     setup     +90.5       -1.4  +81.9
    views: FAIL func SS setup: read-back -1.4 ps, sign-off +90.5 ps, more than 10 ps apart
    views: FAIL func FF setup: read-back +77.3 ps, sign-off +227.3 ps, more than 10 ps apart
    failed as expected: FAIL func SS setup
    views: FAIL view missing or empty: build/views_check/cases/missing/bushtit_vmc_fast.lib
    failed as expected: view missing or empty

Not checked
-----------

- The GDS was not read back. DRC and LVS of the views are left to sign-off.
- The LEF was not read into a router, and no top grid was tried on the M9 straps under the M9 obstruction.
- The models cover the functional mode only, and the wrapper compares six of the 1,210 ports.
- The cause of the model's pessimism at ``ahb_hready`` was not found.
- The typical corner was not read back, and no timer but OpenSTA and the place-and-route tool read the hand-off SDC.
- The check needs a finished sign-off run of the same layout.

First full pass to GDS
======================

The design with ``MUL_SHARE`` = 2 (commit 22b0cd9 RTL) was taken through synthesis, floorplan, scan, placement, clock
tree, routing, an incremental repair stage and stream-out, and the sign-off command was run on the result in both
modes and at every corner (``signoff run signoff/bushtit_vmc.toml``, 31 minutes on 6 cores).

Flow figures
------------

Slack in ps, from the flow's own reports with extracted parasitics after routing.

========================== ============ ============= ======== =============
stage                      setup SS/FF  hold SS/FF    cells    utilization
========================== ============ ============= ======== =============
clock tree, before repair  55.6 / 195.0 -36.4 / -30.8 48,014   59%
clock tree, repaired       76.2 / 195.1 13.5 / 5.5    57,122   62%
global route, repaired     76.7 / 200.7 18.6 / 6.7    58,310   63%
detailed route, extracted  84.7 / 205.3 18.6 / 4.9    58,310   63%
incremental repair         84.7 / 205.2 21.8 / 6.3    59,489   63%
========================== ============ ============= ======== =============

Global routing ended with 15 gcell edges over the adjusted capacity, all with free tracks. The router reached 0
violations from 4,112, and its own check found none.

Sign-off verdict
----------------

The run ended ``SIGNOFF FAIL`` with 26 checks passed and three failed::

    FAIL  crossings    6 of 7 items passed
          fail qualified/u_regs.bridge_rdata*: u_ahb.request*: matches no crossing that an earlier entry has not taken
    FAIL  drc          3 of 4 items passed
          fail rule/M6.W.2: 195 of 'Max. vertical width of M6 : 640nm' at (41.58, 25.38) ... stock blocks have none
    ERROR record       runs/signoff.csv has no row for bushtit_vmc

Main figures: setup slack 89.9 ps (func, SS), hold slack 5.8 ps (func, FF), clock skew 26.7 ps, port skew 15.4 ps,
clock slew 23.8 ps, IR drop 0.73%, power 44.1 mW at the workload (32.1 mW of it the SRAMs, an estimate), 59,489 placed
cells, 63.3% utilization, coverage 99.5% of lines and 98.0% of branches, mutants 27 of 30 and 19 of 20.

Causes and fixes
----------------

- **M6.W.2.** The M5 straps meet the M8 mesh through via stacks of 14 cut rows, so the M6 pads in those stacks are
  1.6 um tall against a 640 nm limit. The stacks are now limited to five cut rows. On a copy of the flow this cleared
  the rule and moved the drop estimate at placement from 1.31% to 1.48%, with timing unchanged.
- **Crossings.** The response entry named ``u_ahb.request*`` as a destination, but the bridge's error bit reaches only
  the ``busy`` and ``error`` state flops. The name was taken out.
- **Record.** No row yet. The next whole run is made with ``--record``.

What was not checked
--------------------

- The DRC deck ran on 56 of the die's 280 windows, as the command samples them.
- SRAM timing and power rest on typical-only views and on assumed macro power, so those figures are estimates.
- Four mutants survived: the viewport's overflow flag stuck at 0, the AHB write-data clock gate stuck enabled, the
  clip buffer's head selection inverted, and the store's almost-full flag stuck at 1.

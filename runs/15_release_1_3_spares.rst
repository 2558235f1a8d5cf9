Release 1.3: spare cells in the production base
===============================================

Release 1.3 lays out release 1.1's synthesis (``build/r11/syn``, 7a068a74) again in release 1.0's die, rows, macro
places and pins, with the grade's 2.16 um macro straps, at 1.0 GHz, and adds clusters of spare cells
(specification, Releases 1.3 and 1.3.1). ``make r13-final`` builds it in about five minutes. The figures below come
from the flow's reports of that build, from the project's checks on it (``make r13-own-checks``, the floorplan
check at the placement and final stages), and from sign-off run r13try, which judged the same final DEF (92ed0206)
at commit 5839df4's files.

Spare distribution
------------------

``flow/spares.tcl`` runs after the first global placement and the scan stitch. Of the staggered lattice of
34 um by 17 um, 36 points reached a site of the logic region and were placed; 13 clusters were added where sampled
sites were still out of reach, and none turned out redundant::

    spares: 30332 sites sampled
    spares: 36 clusters from the lattice
    spares: 13 clusters added for sites out of reach
    spares: 0 clusters dropped as redundant, 49 kept
    spares: 49 clusters of 16 cells, 3.7 x 0.54 um each

The placement script judges reach on every second row at a pitch of 1.08 um. The floorplan check measures it again
on every row site of the logic region, channels left out, with no sampling:

================================================ ===============================================
figure                                           release 1.3 (placed and final DEF alike)
================================================ ===============================================
clusters, cells                                  49, 784 (98 flops)
largest distance from a site to a cluster        19.899 um, at (142.479, 94.365) um, of 1,212,056 sites
spare inputs tied to their own cluster           1,519 of 1,519, with 686 outputs open
placed cells with / without spares               58,675 / 57,891
starting utilization without / with spares       53.93% / 54.28% (window 53% to 55% for the function's cells)
utilization of the final layout with / without   59.54% / 59.18%
flops behind clock gates, spares as ungated      12,227 of 12,585 (97.2%), 97.9% without the spares
SLVT share                                       715 of 58,675 cells (1.2%)
spare cells' leakage in the workload run         0.0083 mW, 1.09% of the standard cells' leakage
================================================ ===============================================

The clusters are circled on the final layout (``make r131-picture``, which draws both pictures):

.. image:: img/r13_spares.png

Layout
------

Every step from the tree on is release 1.0's, so the tables of the flow match releases 1.0 and T1.0 in form:

==================== ========== ========== ========== ==========
stage                SS setup   FF hold    SS hold    cells
==================== ========== ========== ========== ==========
flow, final          +53.3 ps   +7.2 ps    +24.2 ps   58,675
sign-off, r13try     +59.5 ps   +7.1 ps    +22.2 ps   58,675
==================== ========== ========== ========== ==========

Sign-off run r13try passed every check but the record, which had no row for release 1.3 yet: static drop 5.05 mV
(0.80%, bar 1.5%), power 54.04 mW, port skew 11.6 ps, shift setup +785.8 ps at SS, 0 DRC markers, LVS clean, and
``[frozen]`` kept ports, pins, pin order and outline against release 1.0's final DEF. The structure check took the
spares' constant outputs and open nets without an entry, and equivalence with release 1.1's synthesis passed with the
spare flops in the netlist. The project's equivalence run on the placed netlist (``make r13-equiv-place``) passed in
about two minutes.

The own checks passed (run on the same files): the scan shift through all eight chains with the 98 spare flops listed
off them, the clock tree with 98 spare flops as expected unclocked sinks at both corners, power (partial load 35.2%,
idle 9.5%), gating and Vt, isolation and reset. The views check of release 1.3 against r13try passed, with the LEF
equal to release 1.0's.

What was not run
----------------

- The spare flops' unclocked pins are judged by name and tie net. Nothing checks that the layout tool keeps the
  combinational spares dont_touch after the tree, beyond the floorplan check's tie and open-output rule on the final
  DEF.
- The count window of the floorplan description (45 to 50 clusters) is an estimate from the lattice, not a bound.

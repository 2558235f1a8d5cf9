Runs
====

Each row is one run of the flow. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the locked
uncertainty, from the stage's own report. Hold is at the slow corner until the clock tree exists.

======== ============== ============ ========== ========== ========= ========== ========= ================= ==========================
run      commit         stage        WNS (ps)   TNS (ps)   hold (ps) overflow   DRC       cell area (um2)   record
======== ============== ============ ========== ========== ========= ========== ========= ================= ==========================
share1   4982b9b        placement    +73.2      0          -8.4      n/a        n/a       8,101 (synthesis) 01_mul_share.rst
share2   4982b9b        placement    +72.0      0          -7.9      n/a        n/a       6,902 (synthesis) 01_mul_share.rst
======== ============== ============ ========== ========== ========= ========== ========= ================= ==========================

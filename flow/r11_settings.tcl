# RELEASE 1.1 ECO
# Release 1.1 starts from release 1.0's final database and writes into its own folder (RESULTS_DIR).
set release_dir [expr {[info exists ::env(RELEASE_DIR)] ? $::env(RELEASE_DIR) : "build/flow"}]
set eco_patch [expr {[info exists ::env(ECO_PATCH)] ? $::env(ECO_PATCH) : "build/r11/eco/netlist_patch.tcl"}]
set eco_place_reach 20.0        ;# um from a new cell's target to the fill it may take
set eco_wire_price 1.0          ;# um of distance that each held M1 or M2 wire over a new cell costs
set eco_fill_prefix ECO_FILL_
set eco_fanout_limit 40         ;# nets with more pins than this do not pull a new cell towards them

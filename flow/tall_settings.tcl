# FLOORPLAN
# The tall slot: the core is 1.5 times as tall as it is wide, sized at release 1.0's 54%.
set core_aspect [expr {1 / 1.5}]

# MACROS
# Columns west to east, each listed from the north edge down. The view-state macro sits at the west end beside the
# bridge, and the two narrow macros share the last column and its channel.
set macro_columns {
    {{fakeram7_64x256 *}}
    {{fakeram_256x128 *vertex*0*}}
    {{fakeram_256x128 *vertex*1*}}
    {{fakeram_256x128 *vertex*2*}}
    {{fakeram7_256x32 *u_store*} {fakeram7_256x32 *u_viewfifo*}}
}
set macro_stack_gap 2.16       ;# between the stacked macros: both halos and the strap grid's via rows
# The view-state macro brings about 520 signal pins out on a 47 um edge, four times the vertex macros' density, and its
# wires need about 11 um of channel on the vertical layers. Its channel takes what the row leaves of the core width.
set macro_spare_channel u_vstate.u_sram.u_macro

# PINS
# Intake pins lie over the macro row on the vertical layers, clear of the macro grid's M5 straps.
set pin_sides {
    top    {in_*}
    bottom {rast_*}
    right  {clip_*}
    left   {ahb_* core_clk fab_clk core_rst_n fab_rst_n scan_*}
}
set pin_strap_reach 2.0        ;# um from the north edge within which a strap's end counts
set pin_strap_clearance 0.144  ;# three M5 tracks from a strap's edge

# POWER GRID
# M5 straps over the SRAMs at the grade's pitch, since the stacked macros keep the drop of release 1.0's mask macro
# within 0.15 mV of the 1.5% bar otherwise.
set macro_strap_pitch 2.16

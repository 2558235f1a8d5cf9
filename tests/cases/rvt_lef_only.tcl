# Release 1.3's settings with the RVT LEF added but none of the RVT Liberty files: every RVT cell reads as a layout
# cell with no timing, power or function.
source flow/r13_settings.tcl
lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef

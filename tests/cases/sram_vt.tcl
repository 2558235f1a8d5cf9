# Release 1.4's settings with the kit's SRAM-flavor cells added at SS, a flavor that the Vt check does not know.
source flow/r14_settings.tcl
lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef
lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_SRAM_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_SRAM_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_SRAM_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_SRAM_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_SRAM_SS_nldm_211120.lib.gz

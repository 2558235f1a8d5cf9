# RELEASE 1.4
# Release 1.3.1's function laid out again on release 1.3's floorplan and spare rules, with less power.
source flow/r13_settings.tcl

# RVT VIEWS
# Logic and flops may be swapped to RVT where slack allows. The views are added here alone, so that releases 1.0 to
# 1.3.1 read exactly the libraries that they were built with.
lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach corner {SS FF} list_name {slow_libs fast_libs} {
    set rvt_libs [list $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_RVT_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_RVT_${corner}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_RVT_${corner}_nldm_211120.lib.gz]
    lappend $list_name {*}$rvt_libs
}

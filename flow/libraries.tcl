# ASAP7 views

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(FLOW_BUILD)/lib
# Cells for mapping and placement
proc corner_libs {corner} {
    set libs {}
    foreach vt {L SL} {
        foreach family {AO INVBUF OA SIMPLE SEQ} {
            lappend libs $::lib_dir/asap7sc7p5t_${family}_${vt}VT_${corner}.lib
        }
    }
    return $libs
}
set cell_libs [corner_libs SS]

# Port driver only, never placed
proc driver_lib {corner} {
    return $::lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}.lib
}

set macro_lib $platform/lib/NLDM/fakeram_256x128.lib

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lef $platform/lef/fakeram_256x128.lef
set cell_gds [list $platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds]

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and the scan and clock gate cells are placed only by the scan step and clockgate.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

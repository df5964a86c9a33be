# ASAP7 kit files

set platform $::env(FLOW_HOME)/platforms/asap7

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_lef $platform/lef/fakeram_256x64.lef
set sram_lib $platform/lib/NLDM/fakeram_256x64.lib

# Cell libraries of one corner (SS, TT or FF), RVT first because the first library sets the units
proc corner_libs {corner} {
    set folder $::platform/lib/NLDM
    set libs {}
    foreach vt {RVT LVT SLVT} {
        lappend libs \
            $folder/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $folder/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $folder/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $folder/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $folder/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $libs
}

# Cells kept out of synthesis and repair
# Flops without a scan twin are barred, so that every flop maps to DFFHQN and can become an SDFH.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*}

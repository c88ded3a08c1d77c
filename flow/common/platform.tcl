# ASAP7 kit paths and Liberty per corner, for Yosys and OpenROAD alike

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set runtime_lib_dir [file normalize [expr {[info exists ::env(LIB_DIR)] ? $::env(LIB_DIR) : "build/lib"}]]

# physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lef $platform_dir/lef/fakeregfile_128x64.lef

# The macro has a typical view only, so every corner reads the same file.
set macro_lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib

# Liberty of one corner (SS, TT or FF) and some threshold flavours (LVT, RVT, SLVT).
# The combinational files are gzipped in the kit; make unpacks them under build/lib.
proc liberty_files {corner flavours} {
  global platform_dir runtime_lib_dir
  set files {}
  foreach flavour $flavours {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
      lappend files $runtime_lib_dir/asap7sc7p5t_[format $group $flavour $corner].lib
    }
    lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
  return $files
}

# The flops must keep a scan twin (DFFHQNx1 and SDFHx1), so DFFHQx4 is barred.
# Fractional drives crowd the pin access on M1 and M2.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF* ICG* DHL* DLL*}

# placement site and supply
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L

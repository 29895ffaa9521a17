# ASAP7 views

set platform_dir /opt/orfs/flow/platforms/asap7
set library_dir $platform_dir/lib/NLDM

# Threshold flavours, as the cell names end (L, R, SL)
set vt_flavours {LVT RVT SLVT}

# Standard-cell Liberty by corner
foreach corner {SS FF TT} {
  set lib_files($corner) {}
  foreach vt $vt_flavours {
    lappend lib_files($corner) \
      $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $library_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $library_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $library_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
}

# Memories (one typical view serves every corner)
set macro_names {fakeram_256x64 fakeregfile_128x64}
set macro_libs {}
set macro_lefs {}
foreach name $macro_names {
  lappend macro_libs $library_dir/$name.lib
  lappend macro_lefs $platform_dir/lef/$name.lef
}

# Physical views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set cell_gds {}
foreach tag {L R SL} {
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
set klayout_tech $platform_dir/KLayout/asap7.lyt
set rc_file $platform_dir/setRC.tcl
set extraction_rules $platform_dir/rcx_patterns.rules
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_cells {TIEHIx1_ASAP7_75t_R H TIELOx1_ASAP7_75t_R L}

# Cells kept out of the netlist
# DFFHQx4 and the falling-edge and asynchronous flops have no SDFH twin, so
# only DFFHQNx1 to x3 may carry state; latches, scan flops and clock gates
# come from the RTL or from the scan swap alone.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*
}

# Platform, libraries and cells for synthesis and layout

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set thread_count 8

# LVT is the main flavour, and SLVT is allowed on up to 32% of the cells.
set flavours {LVT SLVT}
set cell_lefs {}
set cell_gds {}
foreach flavour $flavours {
  set tag [string map {VT ""} $flavour]
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
  lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}

# Corners: slow (SS, 0.63 V, 100 C) for setup, fast (FF) for hold, typical (TT)
foreach {corner process} {slow SS fast FF typical TT} {
  set ${corner}_libs {}
  foreach flavour $flavours {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend ${corner}_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib.gz]
    }
    lappend ${corner}_libs $lib_dir/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
  }
}

# Memories
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeram7_64x256}
set macro_lefs [lmap name $macro_masters { string cat $lef_dir/$name.lef }]
set macro_libs [lmap name $macro_masters { string cat $lib_dir/$name.lib }]

# Cells kept out of the netlist
# Flops must be DFFHQNx*, which have SDFHx* twins for the scan swap. The
# smallest xp cells are barred as in the platform, to ease congestion.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}
set clock_gate_cell ICGx1_ASAP7_75t_L
set tie_high_cell {TIEHIx1_ASAP7_75t_L H}
set tie_low_cell {TIELOx1_ASAP7_75t_L L}

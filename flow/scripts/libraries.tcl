# kit views: technology, cells in three flavours, SRAM macros, slow corner
set kit $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)
set project_root $::env(PROJECT_ROOT)
set sram_masters {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32}

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $sram_masters {
  read_lef $kit/lef/$macro.lef
}

foreach flavour {LVT RVT SLVT} {
  foreach group {AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz \
                 SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_[string map [list % $flavour] $group]
  }
}
foreach macro $sram_masters {
  read_liberty $kit/lib/NLDM/$macro.lib
}
source $kit/liberty_suppressions.tcl

# slow corner views: cells in three flavours and the SRAM macros
set kit $::env(FLOW_HOME)/platforms/asap7
set sram_masters {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32}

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

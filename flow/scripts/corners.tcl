# cells in three flavours at each named corner (ss, tt, ff), SRAM macros by their typical view
proc read_corners {corners} {
  set kit $::env(FLOW_HOME)/platforms/asap7
  define_corners {*}$corners
  foreach corner $corners {
    set process [string toupper $corner]
    foreach flavour {LVT RVT SLVT} {
      foreach group {AO_%_P_nldm_211120.lib.gz INVBUF_%_P_nldm_220122.lib.gz OA_%_P_nldm_211120.lib.gz \
                     SEQ_%_P_nldm_220123.lib SIMPLE_%_P_nldm_211120.lib.gz} {
        read_liberty -corner $corner $kit/lib/NLDM/asap7sc7p5t_[string map [list % $flavour _P_ _${process}_] $group]
      }
    }
    foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
      read_liberty -corner $corner $kit/lib/NLDM/$macro.lib
    }
  }
  source $kit/liberty_suppressions.tcl
}

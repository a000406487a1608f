set kit $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CHECK_CORNER)
set database $::env(CHECK_DATABASE)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set allow_estimate [expr {[info exists ::env(CHECK_ALLOW_ESTIMATE)] && $::env(CHECK_ALLOW_ESTIMATE) eq "1"}]

if {$corner ni {SS FF}} {
  error "corner $corner is neither SS nor FF"
}
if {![file isfile $database]} {
  error "no database $database"
}
read_db $database

# cell views of the flavours in use, at this corner
set flavours {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  foreach {suffix flavour} {_SL SLVT _L LVT _R RVT} {
    if {[string match *ASAP7_75t$suffix $master]} {
      dict set flavours $flavour 1
      break
    }
  }
}
foreach flavour [dict keys $flavours] {
  foreach group {AO_%_#_nldm_211120.lib.gz INVBUF_%_#_nldm_220122.lib.gz OA_%_#_nldm_211120.lib.gz \
                 SEQ_%_#_nldm_220123.lib SIMPLE_%_#_nldm_211120.lib.gz} {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_[string map [list % $flavour # $corner] $group]
  }
}

# the SRAMs have a typical view only, read at both corners
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
  read_liberty $kit/lib/NLDM/$macro.lib
}
source $kit/liberty_suppressions.tcl

read_sdc $::env(CHECK_SDC)
# derates off, so the figures are the corner's nominal delays
unset_timing_derate
source $kit/setRC.tcl

# parasitics
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne "" && [file isfile $spef]} {
  read_spef $spef
  set parasitics "read from $spef"
} elseif {$routed} {
  set extracted [file join $::env(CHECK_WORK) extracted_$corner.spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $extracted
  read_spef $extracted
  set parasitics "extracted from the routing by extract_parasitics"
} elseif {$allow_estimate} {
  estimate_parasitics -placement
  set parasitics "estimated from placement (the database is not routed)"
} else {
  error "$database is not routed and no SPEF was given"
}
set_propagated_clock [all_clocks]
puts "parasitics: $parasitics"

# final database, DEF, netlist and GDS in one folder
proc write_final {folder} {
  set kit $::env(FLOW_HOME)/platforms/asap7
  write_db $folder/6_final.odb
  write_def $folder/6_final.def
  write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $folder/6_final.v

  # KLayout finds the LEFs relative to the DEF, so the technology file is written beside it.
  set lefs [list $kit/lef/asap7_tech_1x_201209.lef]
  foreach flavour {L R SL} {
    lappend lefs $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_256x32} {
    lappend lefs $kit/lef/$macro.lef
  }
  exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $kit/KLayout/asap7.lyt \
    --output $folder/klayout.lyt --lef-files {*}$lefs --reference-dir $folder

  # The SRAMs are abstracts without layout, so their cells stay empty in the GDS.
  set gds {}
  foreach flavour {L R SL} {
    lappend gds $kit/gds/asap7sc7p5t_28_${flavour}_220121a.gds
  }
  set ::env(GDS_ALLOW_EMPTY) {fake.*}
  exec klayout -zz -rd design_name=lanark_atx -rd in_def=$folder/6_final.def -rd in_files=[join $gds " "] \
    -rd seal_file= -rd layer_map= -rd out_file=$folder/6_final.gds -rd tech_file=$folder/klayout.lyt \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
}

# parasitics of the routed layout; extraction drops the router's patches, so it runs after the database is written
proc write_parasitics {folder} {
  set kit $::env(FLOW_HOME)/platforms/asap7
  # The technology LEF gives the cuts no resistance, so they take the platform's values (ohms), as sign-off's extraction does.
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $folder/6_final.spef
}

proc report_extracted {stage} {
  set reports $::env(FLOW_DIR)/reports
  read_spef -corner ss $::env(FLOW_DIR)/6_final.spef
  read_spef -corner ff $::env(FLOW_DIR)/6_final.spef
  report_stage $stage
  report_clock_tree $reports/${stage}_clock_tree.txt ss [list core_clk fab_clk]
  report_forwarded_clocks {ss ff} $reports/${stage}_forwarded.txt
}

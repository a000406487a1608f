# Shift-mode hold buffers on the branches that need them, off the nets that functional setup needs.
#
# The shift round times the shift mode alone, and repair_timing -hold puts each buffer at the first driver
# along the failing path whose net it may change, with every load of that net that fails hold behind it.
# For the s_axis inputs that is the net between the port and its port buffer: in shift mode the fab_clk
# registers are clocked about 190 ps after the mean scan_clk arrival that the inputs are timed from, so
# every branch of such an input fails hold, and the buffers went ahead of the functional path to
# u_ingest_rx.s_axis_tready as well. Run 15's one setup miss (-0.28 ps at SS) had seven of them there,
# about 200 ps, where that endpoint needed about 110 ps in shift mode.
#
# The settling round, which times the functional mode on its own extraction, writes every net whose
# worst functional setup slack at SS lies under a limit. The shift round then takes the hold buffers off
# the listed nets, keeps repair_timing -hold off them, and gives each failing endpoint whose own net is
# listed a buffer of its own first, so that the repair builds each branch's delay on that branch. In a
# trial on run 15's database that took hold buffers off only the nets under 25 ps, the chain left on
# s_axis_tdest[1] (61 ps) became the worst path to the same register (+3.9 ps in the flow's timing).

# each signal net whose driver's worst setup slack lies under limit_ps, with that slack, one to a line
proc write_critical_nets {file limit_ps} {
  set stream [open $file w]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set pin ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
    if {$pin eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set pin [get_ports [$bterm getName]] }
      }
    }
    if {$pin eq "" || $pin eq "NULL"} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack >= $limit_ps} continue
    puts $stream [format "%s %.2f" [$net getName] $slack]
    incr count
  }
  close $stream
  puts "eco: $count nets under [format %.0f $limit_ps] ps of functional setup slack written to [file tail $file]"
}

proc read_critical_nets {file} {
  if {![file exists $file]} { error "eco: [file tail $file] is missing; the settling round writes it" }
  set stream [open $file]
  set slacks [dict create]
  foreach line [split [string trim [read $stream]] \n] {
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "eco: unparsed line in [file tail $file]: $line"
    }
    dict set slacks [lindex $line 0] [lindex $line 1]
  }
  close $stream
  return $slacks
}

# A hold buffer comes out by connecting its loads to its input net. remove_buffers stops here with GRT-0703
# (no segment at the pin position), since the global router merges the two nets' old routes; connected
# through the database, the merged net is routed again like any other net that the round changed.
proc remove_hold_buffer {inst} {
  set input [$inst findITerm A]
  set output [$inst findITerm Y]
  set in_net [$input getNet]
  set out_net [$output getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL"} { error "eco: [$inst getName] is not connected" }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {$iterm ne $output} { lappend loads $iterm }
  }
  if {[llength [$out_net getBTerms]]} { error "eco: [$inst getName] drives a port" }
  $input disconnect
  $output disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbNet_destroy $out_net
  odb::dbInst_destroy $inst
}

# endpoints whose hold slack in the loaded mode lies under margin_ps
proc hold_endpoints {margin_ps} {
  set ends [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $margin_ps -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    dict set ends [get_full_name $pin] $pin
  }
  return [dict values $ends]
}

# file: the settling round's list; margin_ps: hold margin of the repair
proc repair_hold_by_branch {file margin_ps} {
  set block [ord::get_db_block]
  set slacks [read_critical_nets $file]

  set removals {}
  dict for {name slack} $slacks {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]
          && ![$inst isDoNotTouch]} {
        lappend removals [$inst getName]
      }
    }
  }
  set removals [lsort -unique $removals]
  foreach name $removals {
    remove_hold_buffer [$block findInst $name]
  }
  puts "eco: [llength $removals] hold buffers taken off the listed nets"

  set kept [dict create]
  dict for {name slack} $slacks {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    dict set kept $name $net
  }

  set count 0
  foreach pin [hold_endpoints $margin_ps] {
    # output ports have no instance; their hold stays with the repair
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL" || $term eq ""} continue
    set net [$term getNet]
    if {$net eq "NULL" || ![dict exists $kept [$net getName]]} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name hold_branch -net_name hold_branch_net
    incr count
  }
  puts "eco: $count endpoints under [format %.0f $margin_ps] ps of hold on listed nets take a buffer of their own"

  foreach net [dict values $kept] {
    $net setDoNotTouch 1
  }
  repair_timing -hold -hold_margin $margin_ps -max_buffer_percent 5
  foreach net [dict values $kept] {
    $net setDoNotTouch 0
  }
  puts "eco: [dict size $kept] listed nets kept from hold repair"
}

# a placed cell beside a pin, inside the core
proc cell_at_pin {master name pin_x pin_y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $cell setLocation [expr {min(max($pin_x, [$core xMin]), [$core xMax] - 2000)}] \
    [expr {min(max($pin_y, [$core yMin]), [$core yMax] - 2000)}]
  $cell setPlacementStatus PLACED
  return $cell
}

# a buffer, an inverter or a register stands at the pin already
proc is_port_cell {inst} {
  return [regexp {^(BUF|INV|HB|SDF|DFF)} [[$inst getMaster] getName]]
}

# port buffers
# Every port that switches meets a buffer at its pin. Lane ports have their own output clusters, repair
# buffers the long wires from the clock pins to their muxes, and scan_en and test_mode are held in both modes.
proc buffer_ports_by_hand {} {
  set block [ord::get_db_block]
  set count 0
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {[regexp {^(tx_data|tx_valid|tx_fclk|core_clk|fab_clk|up_clk|scan_en|test_mode)(\[|$)} $name]} continue
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set driver [net_driver $net]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    lassign [$port getFirstPinLocation] found pin_x pin_y
    set index [string map {[ _ ] {}} $name]
    if {[$port getIoType] eq "INPUT"} {
      set logic [lmap iterm $loads { expr {[is_port_cell [$iterm getInst]] ? "" : $iterm} }]
      if {[join $logic ""] eq ""} continue
      set buffer [cell_at_pin BUFx4f_ASAP7_75t_L port_buffer_$index $pin_x $pin_y]
      set buffered [odb::dbNet_create $block port_buffer_${index}_net]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffered
    } else {
      if {$driver ne "" && [is_port_cell [$driver getInst]] && [llength $loads] == 0} continue
      # The port keeps its net, which carries its name into the netlist, and the logic moves to a new one.
      set buffer [cell_at_pin BUFx4f_ASAP7_75t_L port_buffer_$index $pin_x $pin_y]
      set logic [odb::dbNet_create $block port_buffer_${index}_net]
      foreach iterm [concat [list $driver] $loads] {
        if {$iterm eq ""} continue
        $iterm disconnect
        $iterm connect $logic
      }
      [$buffer findITerm A] connect $logic
      [$buffer findITerm Y] connect $net
    }
    incr count
  }
  puts "port buffers: $count added"
}

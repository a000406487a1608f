# DFFHQN and SDFH both drive QN = !D while SE is low, so the swap keeps the function.
# SI is chained per clock net in name order and closed into a ring, so no tie cell is needed
# until the stitching by location rewires every SI after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]QNx[1-3]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set chains [dict create]
set swapped 0
foreach inst $flops {
  regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> edge size flavour
  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan swap: no master SDF${edge}x${size}_ASAP7_75t_$flavour"
  }
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_qn"]
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_enable
  dict lappend chains [$clock getName] [list $name $scan $output]
  incr swapped
}

dict for {clock members} $chains {
  set members [lsort -index 0 $members]
  set previous [lindex $members end 2]
  foreach member $members {
    [[lindex $member 1] findITerm SI] connect $previous
    set previous [lindex $member 2]
  }
}
puts "scan swap: $swapped flops on [dict size $chains] clock nets"

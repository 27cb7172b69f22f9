# Scan flop swap after the floorplan

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" } {
  error "scan swap: the design has no scan_en port"
}
set scan_en [$scan_en_port getNet]
if { $scan_en == "NULL" } {
  set scan_en [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en
}

# Every flop but a synchronizer's becomes its scan twin. We swap by hand
# because scan_replace crashes on asap7. SI stays open until the chains are
# stitched by location after global placement.
set swapped 0
set kept {}
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^(DFF|ASYNC_DFF)} $master_name] } {
    continue
  }
  set name [$inst getName]
  if { [string match -nocase "*sync*" $name] } {
    lappend kept "$name ($master_name)"
    continue
  }
  if { ![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive flavour] } {
    lappend refused "$name ($master_name)"
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}]
  if { $scan_master == "NULL" } {
    lappend refused "$name ($master_name)"
    continue
  }

  # DFFHQN and SDFH both have only an inverting output, so QN keeps its net
  # and the twin takes the flop's name.
  set nets {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if { $net != "NULL" } {
      dict set nets $pin $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_en
  incr swapped
}

puts "scan swap: $swapped flops swapped, [llength $kept] synchronizer flops kept"
foreach line $kept {
  puts "  kept $line"
}
if { [llength $refused] > 0 } {
  foreach line [lrange $refused 0 19] {
    puts "  no scan twin: $line"
  }
  error "scan swap: [llength $refused] flops have no scan twin"
}

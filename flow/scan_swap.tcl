# Scan flops: every register becomes the scan flop, scan enable joined, scan input left
# open until the chains are stitched by placement

set block [ord::get_db_block]
set db [ord::get_db]
set scan_cell [$db findMaster $scan_master]

# Registers are found by their Liberty function rather than by name
proc is_register {master} {
  set cell [get_lib_cells -quiet */[$master getName]]
  expr {[llength $cell] && [get_property $cell is_sequential] && ![$master isBlock]
        && ![string match *lgcp* [$master getName]]}
}

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $scan_cell || ![is_register $master]} continue
  if {[$master getName] ne "sg13g2_dfrbpq_1"} {
    lappend left "[$inst getName] ([$master getName])"
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D Q CLK RESET_B} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_cell $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
if {[llength $left]} {
  error "registers of other kinds, not swapped: [join $left {, }]"
}
global_connect
puts "scan: $swapped registers now $scan_master"

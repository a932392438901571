# Read-back of one hand-off SDC against the hand-off netlist and parasitics, at one corner

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set sram RM_IHPSG13_2P_1024x32_c2_bm_bist
set sram_corner [string map {fast_1p32V_m40C fast_1p32V_m55C} $corner]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
if {$::env(HANDOFF_CHAN) ne ""} {
  read_lef $::env(HANDOFF_CHAN)/hma_chan.lef
  read_liberty $::env(HANDOFF_CHAN)/hma_chan_$corner.lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

# Parasitics
# The annotation report also lists drivers whose nets reach no load (the SRAMs' unused port
# B outputs among them), which need none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [lrange [split $annotation \n] 1 end] {
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net]]
  if {[llength $loads] > 0 && [incr unannotated] <= 10} {
    puts "handoff sdc: no parasitics on the net of [get_full_name $pin]"
  }
}

# Constraints
# Every check of check_setup runs, and each gap it finds is a warning line.
with_output_to_variable gaps { check_setup -verbose }
puts -nonewline $gaps
set warnings [regexp -all -line {^Warning} $gaps]

# Clock periods against the constraints that the build used
set source_file [open $::env(HANDOFF_SOURCE)]
set source [read $source_file]
close $source_file
set clocks 0
set wrong_clocks 0
foreach line [split $source \n] {
  if {![regexp {^\s*create_clock\s} $line]} continue
  if {![regexp -- {-name\s+(\S+)} $line -> name] || ![regexp -- {-period\s+([0-9.]+)} $line -> period]} {
    puts "handoff sdc: clock line not read in [file tail $::env(HANDOFF_SOURCE)]: $line"
    incr wrong_clocks
    continue
  }
  incr clocks
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    puts "handoff sdc: clock $name of [file tail $::env(HANDOFF_SOURCE)] is missing"
    incr wrong_clocks
  } elseif {abs([get_property $clock period] - $period) > 1e-4} {
    puts "handoff sdc: clock $name period [get_property $clock period] ns, [file tail $::env(HANDOFF_SOURCE)] gives $period ns"
    incr wrong_clocks
  }
}
if {$clocks == 0} {
  puts "handoff sdc: no clock read from [file tail $::env(HANDOFF_SOURCE)]"
  incr wrong_clocks
}

report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
with_output_to_variable setup { report_worst_slack -max -digits 3 }
with_output_to_variable hold { report_worst_slack -min -digits 3 }
set setup [lindex $setup end]
set hold [lindex $hold end]
puts "handoff sdc: $level [file tail $::env(HANDOFF_SDC)] at $corner: $warnings gaps in the constraints,\
  $unannotated connected drivers without parasitics, $clocks clocks of which $wrong_clocks differ from\
  [file tail $::env(HANDOFF_SOURCE)], worst setup slack $setup ns, hold $hold ns"
if {$warnings || $unannotated || $wrong_clocks} {
  puts "handoff sdc FAIL"
} else {
  puts "handoff sdc PASS"
}

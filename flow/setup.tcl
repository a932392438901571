# Libraries, settings and timing set-up shared by the layout stages

set design $::env(FLOW_DESIGN)
set out $::env(FLOW_OUT)
set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] $design.tcl]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Libraries
# The cells' views are the flow platform's, as sign-off reads them; the SRAM's are the kit's.
# Placement is timed at the slow corner only. The clock tree and routing stages name their
# corners in FLOW_CORNERS, so that hold is repaired at the fast corner too. The SRAM's fast
# view is at -55 C, the cells' at -40 C.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram_master.lef
if {[info exists ::env(FLOW_CORNERS)]} {
  define_corners {*}$::env(FLOW_CORNERS)
  foreach corner $::env(FLOW_CORNERS) {
    set sram_corner [string map {m40C m55C} $corner]
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$corner.lib
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${sram_master}_$sram_corner.lib
  }
} else {
  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib
}

# Every register stays the scan flop of the specification, so repair may not resize it.
# Latches and clock gates are never added.
set_dont_use {
  sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1
  sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_1 sg13g2_dfrbpq_2
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
}

proc read_constraints {} {
  global platform
  read_sdc $::env(FLOW_SDC)
  source [file join [file dirname [info script]] wire_rc.tcl]
}

# Hold repair keeps its margin everywhere; at the SRAMs a larger hold uncertainty on their
# clock pins makes up the rest of their own margin.
proc set_sram_hold_margin {} {
  global sram_master hold_uncertainty hold_margin sram_hold_margin
  set macros [get_cells -filter "ref_name == $sram_master"]
  # Release 2.2 clocks the test pins as well, from the same net. Earlier releases tie them low,
  # and an uncertainty on those pins reorders hold repair there, so they are left out.
  set clock_pins [get_pins -of_objects $macros -filter "name == A_CLK || name == B_CLK"]
  foreach pin [get_pins -of_objects $macros -filter "name == A_BIST_CLK || name == B_BIST_CLK"] {
    set clocked 0
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      if {![string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} { set clocked 1 }
    }
    if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]]} { set clocked 1 }
    if {$clocked} { lappend clock_pins $pin }
  }
  puts "sram hold margin: $sram_hold_margin ns on [llength $clock_pins] clock pins"
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin - $hold_margin}] $clock_pins

  # Release 2.1 gives the port registers (every input is registered in a *_q register) a hold
  # margin of their own, since their paths start at a minimum input delay of 0 and the tree
  # leaves them only the repair's margin
  if {[info exists ::env(FLOW_PORT_HOLD_MARGIN)]} {
    set port_registers [get_cells -quiet {bg_*_q* sc_*_q* cfg_*_q* ro_*_q*}]
    set port_pins [get_pins -quiet -of_objects $port_registers -filter "name == CLK"]
    if {[llength $port_pins] == 0} { error "port hold margin: no port registers found" }
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $::env(FLOW_PORT_HOLD_MARGIN) - $hold_margin}] $port_pins
    puts "port hold margin: $::env(FLOW_PORT_HOLD_MARGIN) ns on [llength $port_pins] clock pins"
  }

  # Release 2.2 gives the same to the first register of each scan chain, whose scan input
  # comes straight from a port and kept only 0.097 ns at sign-off
  if {[info exists ::env(FLOW_SCAN_HOLD_MARGIN)]} {
    set head_pins {}
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
      if {![string match scan_in* [$bterm getName]]} continue
      set nets [list [$bterm getNet]]
      while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm X] getNet]
          } else {
            lappend head_pins [get_pins [$inst getName]/CLK]
          }
        }
      }
    }
    if {[llength $head_pins] == 0} { error "scan hold margin: no register on a scan input found" }
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $::env(FLOW_SCAN_HOLD_MARGIN) - $hold_margin}] $head_pins
    puts "scan hold margin: $::env(FLOW_SCAN_HOLD_MARGIN) ns on [llength $head_pins] clock pins"
  }
}

proc save_stage {name} {
  global out design
  write_db $out/$name.odb
  write_def $out/$name.def
  write_verilog $out/$name.v
}

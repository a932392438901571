# Hand-off constraints of one level and mode, resolved on the routed layout

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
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
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The port budgets count from a register's clock pin on the built tree, which the sign-off
# command's procedures choose while the constraints are read. The written file names that
# pin, so it reads without them.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -digits 6 $out.body

set file [open $out.body]
set body [read $file]
close $file
file delete $out.body
set file [open $out w]
puts $file "# $::env(HANDOFF_LEVEL), $::env(HANDOFF_MODE) mode, from [file tail $::env(HANDOFF_SDC)] on the routed layout at $corner"
puts -nonewline $file $body
close $file
puts "handoff sdc: wrote $out"

# Capacitance scale of each corner's parasitics
# The kit's extraction rules hold one nominal model, so the slow and fast corners scale its
# capacitance by 1.12 and 0.88, as sign-off does for this kit. scaled_spef writes a copy of
# a nominal SPEF file with its capacitance unit scaled for CORNER (a corner name that starts
# with slow, typ or fast).

proc spef_scale {corner} {
  dict get {slow 1.12 typ 1.0 fast 0.88} [lindex [split $corner _] 0]
}

proc scaled_spef {nominal corner scaled} {
  set file [open $nominal]
  set text [read $file]
  close $file
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT [spef_scale $corner] PF" text]} {
    error "no capacitance unit of 1 PF in $nominal"
  }
  set file [open $scaled w]
  puts -nonewline $file $text
  close $file
}

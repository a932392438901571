# Options of laypnr's own, which the top level's OpenROAD scripts add where these are set

# The tree builder spends skew on timing unless -max_skew bounds it.
set ::tree_options {-max_skew 0.15}

# repair_design leaves the nets of ports under case analysis (scan_en) alone without this.
set ::case_port_options {-case_ports}

# extract_parasitics hands its result to the timer at once.
set ::extract_options {-for_timing}

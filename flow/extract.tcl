# Extraction of a routed layout

# Read the layout
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give the cuts the kit's resistance
# The technology LEF gives them none. The platform's wire settings hold
# each via layer's value in kilohms.
set channel [open $::env(EXTRACT_PLATFORM)/setRC.tcl]
set cuts 0
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $channel
if {$cuts < 8} {
  puts "extract: only $cuts via resistances in $::env(EXTRACT_PLATFORM)/setRC.tcl"
  exit 1
}

# Extract with the kit's one set of rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_PLATFORM)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"

# Top extraction

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set top_dir $::env(FLAT_TOP_DIR)
set slice_dir $::env(FLAT_SLICE_DIR)
set spef_file $::env(FLAT_TOP_SPEF)

# Read the layers, the cells and the slice
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $slice_dir/pmon_slice.lef
foreach file [concat $lefs [list $top_dir/final.def]] {
  if {![file exists $file]} {
    puts "extract: FAIL missing $file"
    exit 1
  }
}
foreach file $lefs {
  read_lef $file
}

# Read the routed top
# The router's database cannot be opened here, so the DEF written by the
# finish stage is read instead.
read_def $top_dir/final.def

# Extract and write
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir [file dirname $spef_file]
write_spef $spef_file
puts "extract: wrote $spef_file"

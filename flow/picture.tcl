# Layout picture

source [file dirname [info script]]/lib/common.tcl
source $flow_dir/$block/setup.tcl
flow_read_lef
set stage [flow_env FLOW_STAGE 4_detail_place]
read_def $out_dir/$stage.def

# Hide the grid
# Without a display the layers cannot be switched off, so this session
# drops the supply wires and pins before drawing; nothing is written back.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}
save_image -resolution [flow_env FLOW_RESOLUTION $picture_resolution] [file normalize $out_dir/reports/$stage.png]

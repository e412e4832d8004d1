# Top outline from the partitions' own outlines

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [master_size dir_bank] bank_width bank_height
lassign [master_size dir_engine] engine_width engine_height

source $::env(FLOW_DIR)/scripts/slice_outline.tcl
set spine [slice_outline $bank_width $bank_height $engine_width $engine_height]
dict with spine {}
set margin 0.0

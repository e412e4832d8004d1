# Port buffers, global placement and scan stitching

source $::env(FLOW_DIR)/scripts/load.tcl
load_stage $build/3_pdn.odb
set_dont_use $::env(DONT_USE_CELLS)

# Port buffers
# buffer_ports leaves out inputs under case analysis, and insert_buffer crashes on a flat
# block, so every input that still drives anything but one buffer gets one by hand.
buffer_ports
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {![llength $loads] || [llength [get_clocks -quiet [$bterm getName]]]} {
    continue
  }
  set first_load [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match BUF* [$first_load getName]]} {
    continue
  }
  set buffer [odb::dbInst_create [ord::get_db_block] $buffer_master [$bterm getName]_input_buffer]
  set buffered [odb::dbNet_create [ord::get_db_block] [$bterm getName]_buffered]
  foreach load $loads {
    $load disconnect
    $load connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
}
global_connect

# Keep-outs of the level's own, and partial ones for the global placer alone
set level_dir $::env(FLOW_DIR)/$level
foreach script {keepout.tcl density.tcl} {
  if {[file exists $level_dir/$script]} {
    source $level_dir/$script
  }
}

# Global placement
# A level that gives its clocks for placement (placement_clocks.tcl) is placed timing-driven
# against them. At the top, placed for wire length alone, the path from bank 0's rsp_valid into
# u_lf_merge's merge register crossed the core five times between the channels on T12b, 100 um
# at a time, and its data delay at global route differed by 154 ps from T11's placement of the
# same cells.
set placement_options {}
if {[file exists $level_dir/placement_clocks.tcl]} {
  source $level_dir/placement_clocks.tcl
  model_placement_clocks
  set placement_options -timing_driven
}
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 {*}$placement_options

# Partial keep-outs steer only the global placer, and legalization would take them for
# obstructions.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Scan chains
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl

save_stage 4_1_global

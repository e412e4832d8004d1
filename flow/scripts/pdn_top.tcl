# Top power grid: rails and straps up to M7 for the top's own cells, a mesh on M8 and M9 under
# the bumps, and M6 straps over the partitions that reach their M5 supply pins

source $::env(FLOW_DIR)/scripts/load.tcl
load_stage $build/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and mesh
# Every layer from M5 up repeats on 5.4 um, and the bump pitch of 43.2 um is eight of those, so
# every bump lands on the same pattern of straps. M8 and M9 may be at most 2 um wide, and straps
# of 1.7 um with 1 um between the nets cover 63% of each layer.
lassign $::env(TOP_M7_STRAPS) m7_width m7_spacing m7_pitch m7_offset
lassign $::env(TOP_M6_STRAPS) m6_width m6_spacing m6_pitch m6_offset
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.7 -spacing 1.0 -pitch 5.4 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays break the deck's cut spacing, and so do its V8 arrays.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their M5 supply pins are reached by M6 straps on the core's pitch. The drop analysis draws a
# partition's current from the middle of each supply pin, so a pair of the widest M6 straps
# crosses each partition at half its height. With the core's straps alone, 7 mV fell between
# the partition's pins and M6. pdngen's offset is the centre of the first strap, which is VSS.
foreach partition {dir_bank dir_engine} {
  set master [[ord::get_db] findMaster $partition]
  set middle [expr {[ord::dbu_to_microns [$master getHeight]] / 2}]
  define_pdn_grid -name $partition -voltage_domains CORE -macro -cells $partition -halo {0 0 0 0}
  add_pdn_stripe -grid $partition -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
    -offset [expr {fmod($middle + 2.7 - (0.288 + 0.096) / 2, 5.4)}]
  add_pdn_stripe -grid $partition -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -number_of_straps 1 \
    -offset [expr {$middle - (0.544 + 0.096) / 2}]
  add_pdn_connect -grid $partition -layers {M5 M6}
  add_pdn_connect -grid $partition -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 3_pdn

source [file dirname [info script]]/session.tcl

open_stage 2_floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$design eq "lane_partition"} {

  # standard cell grid, supply pins on M6 for the top to reach from M7
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # memory, fed from the M5 straps that cross its M4 stripes
  define_pdn_grid -name memory -voltage_domains CORE -macro -cells tpram_128x64 \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid memory -layers {M4 M5}

} else {

  # standard cell grid up to M9
  # M6 to M7 and M8 to M9 need wider cut pitches than pdngen picks, or the
  # via spacing rules of the kit fail.
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 25.0 -offset 5.0
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 25.0 -offset 5.0
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # partitions, joined from the M7 straps to their M6 supply pins
  define_pdn_grid -name partition -voltage_domains CORE -macro -cells lane_partition \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

  # memories, fed from the M5 straps that cross their M4 stripes
  define_pdn_grid -name memory -voltage_domains CORE -macro -cells {fakeram7_64x256 tpram_128x64} \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid memory -layers {M4 M5}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn

source [file dirname [info script]]/session.tcl

open_stage 2_floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# It reaches PDN_TOP_LAYER. A level that is placed as a block gives
# PDN_PIN_LAYER, whose straps become its supply pins.
set layers {M5 M6 M7 M8 M9}
set top [lsearch $layers $::env(PDN_TOP_LAYER)]
if {$top < 0} {
  error "pdn: PDN_TOP_LAYER must be one of $layers"
}
set layers [lrange $layers 0 $top]
if {[info exists ::env(PDN_PIN_LAYER)]} {
  define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
} else {
  define_pdn_grid -name core -voltage_domains CORE
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

set straps {
  M5 {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3}
  M6 {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
  M7 {-width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0}
  M8 {-width 1.6 -spacing 0.8 -pitch 25.0 -offset 5.0}
  M9 {-width 1.6 -spacing 0.8 -pitch 25.0 -offset 5.0}
}

# M6 to M7 and M8 to M9 need wider cut pitches than pdngen picks, or the via
# spacing rules of the kit fail.
set cut_pitches {M6 {0.34 0.08} M8 0.114}
set below {}
foreach layer $layers {
  add_pdn_stripe -grid core -layer $layer {*}[dict get $straps $layer]
  if {$below ne {}} {
    if {[dict exists $cut_pitches $below]} {
      add_pdn_connect -grid core -layers [list $below $layer] -cut_pitch [dict get $cut_pitches $below]
    } else {
      add_pdn_connect -grid core -layers [list $below $layer]
    }
  }
  set below $layer
}

# macros, each joined from the first strap layer above its own supply pins
set halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
set masters {}
foreach inst [macro_insts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set pin_layer {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      foreach pin [$mterm getMPins] {
        foreach box [$pin getGeometry] {
          set pin_layer [[$box getTechLayer] getName]
        }
      }
    }
  }
  set strap_layer [lindex $layers [expr {[lsearch $layers $pin_layer] + 1}]]
  if {$pin_layer eq "M4"} {
    set strap_layer M5
  }
  if {$strap_layer eq {}} {
    error "pdn: no strap layer above the $pin_layer supply pins of $name"
  }
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $name -halo $halo
  if {[dict exists $cut_pitches $pin_layer]} {
    add_pdn_connect -grid $name -layers [list $pin_layer $strap_layer] -cut_pitch [dict get $cut_pitches $pin_layer]
  } else {
    add_pdn_connect -grid $name -layers [list $pin_layer $strap_layer]
  }
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn

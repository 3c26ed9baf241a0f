source [file join [file dirname [info script]] load.tcl]
source $::env(FLOORPLAN_PLAN)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The rails run parallel to the Metal5 straps and join the TopMetal1 straps
# through via stacks. The Metal5 straps are centred between two rails, since
# a strap over a rail of the other net would block that rail's stacks.
set strap_offset [expr {$strap_m5_offset_rows * 3.78}]
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch -offset $strap_offset
add_pdn_stripe -grid core_grid -layer $supply_top_layer -width $strap_tm1_width -pitch $strap_tm1_pitch -offset $strap_tm1_offset
add_pdn_connect -grid core_grid -layers [list Metal1 $supply_top_layer]
add_pdn_connect -grid core_grid -layers [list Metal5 $supply_top_layer]

# BANK GRID
# The Metal5 straps run on over each bank and join its Metal4 supply pins.
define_pdn_grid -name bank_grid -macro -cells $macro_master -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid bank_grid -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch -offset $strap_offset
add_pdn_connect -grid bank_grid -layers {Metal4 Metal5}
add_pdn_connect -grid bank_grid -layers [list Metal5 $supply_top_layer]

pdngen

# SUPPLY PINS
# Each rail is fed at five tap sites, where the chip's TopMetal2 lands: a pin
# on the nearest TopMetal1 strap of the net at each site.
set block [ord::get_db_block]
set half_length [expr {[ord::microns_to_dbu $supply_pin_length] / 2}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $supply_top_layer} {
        lappend straps $sbox
      }
    }
  }
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach tap $supply_taps {
    lassign $tap x y
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set nearest ""
    foreach sbox $straps {
      if {[$sbox yMin] > $y - $half_length || [$sbox yMax] < $y + $half_length} {
        continue
      }
      set distance [expr {abs(([$sbox xMin] + [$sbox xMax]) / 2 - $x)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $sbox
        set best $distance
      }
    }
    if {$nearest eq ""} {
      error "grid: no $supply_top_layer strap of $net_name at the tap site $tap"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$nearest getTechLayer] [$nearest xMin] [expr {$y - $half_length}] \
      [$nearest xMax] [expr {$y + $half_length}]
    $bpin setPlacementStatus FIRM
  }
}

# CHECKS
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

source [file join [file dirname [info script]] save.tcl]

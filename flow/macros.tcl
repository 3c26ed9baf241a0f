source [file join [file dirname [info script]] load.tcl]
source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]

# BANK SLOTS
foreach slot $macro_slots {
  lassign $slot row bank x y orient
  set slot_of($row,$bank) [list $x $y $orient]
}

# BANKS
# Bank (i, j) is found by its master and placed by the row and bank numbers
# in its instance name.
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp {u_row(\d)\W+u_bank(\d)\W+u_macro$} $name -> row bank] || ![info exists slot_of($row,$bank)]} {
    error "macros: $name has no slot"
  }
  lassign $slot_of($row,$bank) x y orient
  unset slot_of($row,$bank)
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {[array size slot_of]} {
  error "macros: no bank for the slots [array names slot_of]"
}

# HALOS
# The side halos fill the spacing in a row, so the gaps carry routes and
# straps only; the edge halos keep cells off the pin edges.
set side [ord::microns_to_dbu $macro_halo_side]
set edge [ord::microns_to_dbu $macro_halo_edge]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  odb::dbBox_create $inst $side $edge $side $edge
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $side}] [expr {[$box yMin] - $edge}] \
    [expr {[$box xMax] + $side}] [expr {[$box yMax] + $edge}]
}

# ROWS
# IHP needs no tap cells, so the rows are only cut back to the halos.
cut_rows -halo_width_x $macro_halo_side -halo_width_y $macro_halo_edge

# TEST CLOCK MUXES
# Both muxes sit in the south strip next to the southwest corner, where
# clk_core enters and where the tck and functional trees start.
lassign $clock_mux_site mux_x mux_y
set muxes 0
foreach inst [$block getInsts] {
  if {![regexp {u_clk_mux_\w+\W+u_mux$} [$inst getName]]} {
    continue
  }
  place_inst -name [$inst getName] -location [list $mux_x $mux_y] -orientation R0 -status FIRM
  set mux_x [expr {$mux_x + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + 0.96}]
  incr muxes
}
if {$muxes != 2} {
  error "macros: found $muxes test clock muxes, expected 2"
}
puts "macros: $placed banks and $muxes test clock muxes placed"

source [file join [file dirname [info script]] save.tcl]

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN DATA TIE
# Scan data pins hold 0 until the chains are stitched after placement.
set tie_low [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_data_tie]
set scan_data_low [odb::dbNet_create $block scan_data_low]
[$tie_low findITerm L_LO] connect $scan_data_low

# FLIP-FLOP SWAP
# The scan flop has two pins more, so each flop is replaced by a new
# instance of the same name that takes over its connections.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_master [$db findMaster sg13g2_sdfrbp_1]
set swapped 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_dfrbp_* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  $inst rename "${name}_plain"
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect $scan_data_low
  incr swapped
}

# CLOCK GATES
# Their test enables stay as the RTL connects them; an open one is an error.
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  if {[[$inst findITerm SCE] getNet] eq "NULL"} {
    error "scan: clock gate [$inst getName] has no test enable"
  }
  incr gates
}
puts "scan: $swapped flip-flops now sg13g2_sdfrbp_1, $gates clock gates checked"

source [file join [file dirname [info script]] save.tcl]

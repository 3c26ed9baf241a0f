# LIBRARIES
# From the clock tree on, both corners are timed in one session: setup binds
# at the slow corner and hold at the fast one. The functional mode is named
# before anything is read, because naming the first mode later drops the
# constraints already read into it.
set_mode func
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

source [file join [file dirname [info script]] settings.tcl]

# DESIGN
read_db $::env(STAGE_IN)
source $::env(RC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

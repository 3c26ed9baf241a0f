# LAYOUT
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# VIA RESISTANCE
# The technology LEF gives Via3 no resistance, which would extract every
# Via3 as a short. It takes the 20 ohms of Via2 and Via4.
[[ord::get_db_tech] findLayer Via3] setResistance 20.0

# NOMINAL PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_STEM).spef

# CORNER PARASITICS
# The slow corner is timed with 12% more wire capacitance than the nominal
# extraction and the fast corner with 12% less, as at sign-off. Each corner
# file is the nominal one with its capacitance unit scaled.
set file [open $::env(SPEF_STEM).spef]
set nominal [read $file]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {![regsub {\n\*C_UNIT 1 PF\n} $nominal "\n*C_UNIT $scale PF\n" scaled]} {
    error "extract: no nominal C_UNIT line in $::env(SPEF_STEM).spef"
  }
  set file [open $::env(SPEF_STEM)_$corner.spef w]
  puts -nonewline $file $scaled
  close $file
}

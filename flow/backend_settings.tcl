# CLOCK TREE
set clock_trunk_cell sg13g2_buf_16
set clock_trunk_span 400.0           ;# longest trunk wire between two buffers
set clock_trunk_layers Metal3-Metal5
set clock_hub_offset 20.0            ;# hub west of the array, beside the row gap
set clock_cluster_size 8             ;# the library's fanout limit
# Slew at the register clock pins that the tree aims at, at the slow corner.
# Sign-off allows 150 ps at typical, where this reads about 100 ps. The
# tree's default aim of 84 ps took a quarter more buffer area and about
# 1.5 mW more clock power at the tree stage.
set clock_leaf_slew 0.15

# TIMING REPAIR
set setup_margin 0.0
set hold_margin 0.1                  ;# placement and global-route estimates
set eco_setup_margin 0.6             ;# routed, with sign-off's parasitics
set eco_hold_margin 0.13

# HOLD CELLS
# Hold repair alone may use the kit's delay cells. At the fast corner, which
# sets the count, one sg13g2_dlygate4sd3_1 gives 0.24 to 0.29 ns for
# 16.3 um2 against 0.04 to 0.08 ns for 7.3 um2 from an sg13g2_buf_1.
set hold_delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# GLOBAL ROUTE
# Share of each layer's tracks that global routing leaves to the detailed
# router. Metal1 and Metal2 carry the cells' pins and rails.
set routing_adjustments {Metal1 0.65 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set diode_cell sg13g2_antennanp
set antenna_margin 10                ;# percent below the antenna ratios

# DECAP
# One nanofarad, a fifth of the free sites, placed before detailed routing.
# Capacitance per cell is the typical figure of make decap-capacitance.
set decap_cells {sg13g2_decap_8 0.03547 sg13g2_decap_4 0.01792}
set decap_target 1000.0              ;# pF

# FILL
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

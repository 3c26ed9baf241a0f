# FLOORPLAN
set core_utilization 0.53
set core_aspect 1.5                  ;# width over height
# Release 1.1's core, 5,138 sites by 435 rows. A layout of the same logic
# keeps the outline and pins that the chip placed; sized from the netlist,
# the core lost a row and eleven sites when the IDCODE constant changed the
# synthesized area.
set core_size {2466.24 1644.30}
set core_margin_x 15.36              ;# die edge to core, 32 sites
set core_margin_y 15.12              ;# die edge to core, four rows
set north_margin 18.9                ;# above bank row 0, for the fill port logic
set band_gap 26.46                   ;# between bank rows 1 and 2, whose edges carry no pins
set south_strip_min 60.48

# MACROS
set macro_master RM_IHPSG13_2P_512x16_c2_bm_bist
set macro_spacing 40.0               ;# between macros in a row
set macro_halo_side 20.0             ;# fills the spacing, so no cells sit between macros
set macro_halo_edge 10.0             ;# above and below a macro

# PINS
set pin_layers_horizontal {Metal3 Metal5}
set pin_layers_vertical {Metal2 Metal4}
set pin_corner_reach 60.0            ;# clk_core and rst_core_n from the southwest corner
set pin_list pins_1_1.csv                      ;# placed pins to keep, in flow/

# POWER GRID
set rail_width 0.44
set strap_m5_width 1.8
set strap_m5_pitch 37.8              ;# ten rows
set strap_m5_offset_rows 0.5         ;# midway between two rails
set strap_tm1_width 5.0
set strap_tm1_pitch 60.0
set strap_tm1_offset 15.0
set supply_pin_length 10.0
set supply_top_layer TopMetal1

# ROUTING
set signal_layers Metal1-Metal5

# PLACEMENT
set place_density 0.62
set setup_margin_placed 0.1          ;# ns kept in hand for the clock tree and routes

# SPARE CELLS
# Twenty clusters of about 480 um2 each, 1.1% of the routed logic area. The
# west strip is cut into two columns of four tiles and each channel into six
# tiles along its length, over the extent of its registers.
set spare_mix {
  sg13g2_nand2_1 4 sg13g2_nor2_1 4 sg13g2_inv_2 4 sg13g2_a21oi_1 2 sg13g2_a22oi_1 2
  sg13g2_o21ai_1 2 sg13g2_mux2_1 2 sg13g2_buf_4 2 sg13g2_dfrbp_1 4
}
set spare_tiles {west {2 4} north {6 1} south {6 1}}
set spare_tie sg13g2_tielo
set spare_tie_fanout 8               ;# the library's fanout limit

# Lane settings

source flow/lib/flow.tcl
source flow/lib/scan.tcl

# Part of the make flow: the lane's top, whose file holds its macros,
# outline, macro places, pin spans and the map's clock advance
set design [expr {[info exists ::env(FLOW_TOP)] ? $::env(FLOW_TOP) : "lane"}]
source flow/lane/$design.tcl

# Halo of the rows around the macros
set macro_halo 6.0

# The map's capture flops lie within this distance of their A_DOUT pins
set capture_reach 25.0

# Signal layers, with TopMetal1 left to the grid
set signal_layers Metal2-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Spare clusters, one within spare_radius of every logic cell
set spare_radius 150.0
set spare_bin 30.0

# Test controls, held by each mode and free in the layout steps
set mode_controls {test_mode scan_en}

# Scan flops and chains
set scan_map {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_cells [dict values $scan_map]
set scan_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
set scan_enable scan_en

# The first stage of every synchronizer is named meta in its wrapper.
set scan_avoid_end {*.meta$*}

# Fill with filler cells alone, because decap cells break rule M1.b
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Hold slack that the ECO keeps in hand at the ends that it repairs. The top
# sees a lane only through its timing views, so each lane keeps 0.04 ns of
# its own at every corner.
set eco_hold_margin 0.04

# Antenna diode, for repairs and beside each input pin
set antenna_diode sg13g2_antennanp

# Lane settings of Melanite-CP

# Macros
set map_master RM_IHPSG13_1P_1024x16_c2_bm_bist
set calibration_master RM_IHPSG13_1P_256x48_c2_bm_bist
set buffer_master RM_IHPSG13_1P_512x64_c2_bm_bist

# The three SRAMs set the outline and take 300,626 um2 of the 610,000 um2
# core, so with the cells the lane is about 72% full. The chip's 52% counts
# the whole top core, lanes included.
set target_utilization 72.0

# Outline. The map and the calibration memory stand side by side at the top
# with a 30 um channel between them, and the singles buffer lies along the
# bottom, all 10 um inside the die, so the width is 10 + 236.8 + 30 + 596.48
# + 10 = 883.28 um, 883.68 um on the sites. A band of 150 um between the
# buffer's pin edge and the map's pin edge holds the front end, so the height
# is 10 + 191.34 + 150 + 336.46 + 10 = 698.26 um, 699.30 um on the rows. The
# rows then offer about 271,000 um2 to about 121,000 um2 of cells after the
# scan swap (45%), which leaves room for repair, the clock tree and hold
# buffers.
set die_width 883.68
set die_height 699.30

# Macro places, lower left corner in um and orientation. The buffer is
# mirrored so that its pins face up. The map stands at the top left and the
# calibration memory at the top right, with their pins facing down.
set buffer_place {10.0 10.0 MX}
set map_place {10.0 352.84 R0}
set calibration_place {277.2 570.52 R0}

# Block the deep channel between the map and the calibration memory, which
# would strand cells far from every pin edge: from the map's right edge to
# the calibration memory's left edge, down to the halo below the latter.
set placement_blockages {{246.8 564.52 277.2 699.30}}

# Global placement by wire length alone
set placement_options {}

# Pin spans in um. Events enter on the west edge in the band between the
# buffer and the map, inside their halos. The other pins use the east edge
# from the bottom halo up to the halo below the calibration memory.
set west_pin_span {207.34 346.84}
set east_pin_span {16.0 564.52}

# Advance of the crystal map's clock pins against its capture flops, in ns.
# The map's clock-to-output is 7.525 ns at slow with the late derate, which
# at 8 ns leaves a read slack of 0.087 ns at the 0.261 ns lead of release
# 1.2's tree, so the pins aim at 0.263 ns earlier (0.35 ns of read slack).
set map_clock_advance 0.263

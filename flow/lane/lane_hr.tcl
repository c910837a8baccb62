# Lane settings of Melanite-CP HR

# Macros
set map_master RM_IHPSG13_1P_1024x64_c2_bm_bist
set calibration_master RM_IHPSG13_1P_256x48_c2_bm_bist
set buffer_master RM_IHPSG13_1P_512x64_c2_bm_bist

# The three SRAMs take 484,899 um2. With about 145,000 um2 of placed cells
# the lane is about 72% full, as Melanite-CP's lane.
set target_utilization 72.0

# Outline. The map and the singles buffer are both 784.48 um wide, so the
# lane is built around their two long pin edges: the map along the top with
# its pins down and the buffer along the bottom with its pins up, both 10 um
# inside the west, north and south edges. Between them, 60 um below the
# map's pin edge, the calibration memory turns its pins up to face the map's
# capture flops, so the entry select and the calibration address are short.
# It is flush with the map's east end, which leaves the front end a column
# of 180 um beside it, under the event pins. A column of 125 um east of all
# three holds the memory access, BIST and status logic beside the east pins.
# The width is 10 + 784.48 + 125 = 919.48 um, 920.16 um on the sites, and
# the height 10 + 191.34 + 252.4 + 118.78 + 60 + 336.46 + 10 = 978.98 um,
# 979.02 um on the rows, where the 252 um band above the buffer holds the
# corrections and the singles logic. The rows then span about 877,000 um2.
set die_width 920.16
set die_height 979.02

# Macro places, lower left corner in um and orientation
set buffer_place {10.0 10.0 MX}
set map_place {10.0 632.56 R0}
set calibration_place {198.0 453.78 MX}

# No channel is deep enough to strand cells
set placement_blockages {}

# Place by timing too. The calibration memory's read data leaves at its top
# edge, and by wire length alone the multiplier lands below it in the band,
# 0.34 ns short at placement. Timing pulls it beside the gain bits at the
# memory's east end.
set placement_options {-timing_driven}

# Pin spans in um. Events enter on the west edge between the halos of the
# buffer and the map. The other pins use the whole east edge, which the
# east column keeps free of macros.
set west_pin_span {207.34 626.56}
set east_pin_span {16.0 963.02}

# Advance of the crystal map's clock pins against its capture flops, sized
# in the clock tree step from the read's own timing for 0.35 ns of slack.
# The 1024 x 64 reads 0.158 ns later than the 1024 x 16 at the same slew
# and load (7.317 against 7.158 ns in the slow tables), so the lead of
# Melanite-CP's tree would leave about 0.27 ns. Its capture flops sit behind
# their own clock gate, so the lead depends on where the tree puts the map's
# pin, and a fixed figure would move it too far or not far enough.
set map_clock_advance sized
set map_read_slack_aim 0.35

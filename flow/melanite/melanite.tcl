# Melanite-CP part settings

# Sizes in microns. The core is a whole number of sites and
# rows, and its lower left corner lies on the site and track grid. The pad
# ring stands 60 um inside the die edge, where the seal ring goes, and the
# core lies 60 um inside the pads, which leaves room for the core ring.
set core_x 300.00
set core_y 302.40
set core_sites 4882
set core_rows 492
set die_margin 300.0
set seal_margin 60.0
set keepout_size 300.0
set south_band 350.0
set receiver_strip 70.0
set lane_gap 30.0
set target_utilization 52.0


# Delay of each link clock ahead of its test multiplexer, at slow, in ns.
# Link data is valid up to 4.0 ns after its clock at the pins, and the hold
# cells that scan shift needs on the link pins, where clk reaches the
# receivers through their test multiplexers, take about 2.6 ns more at slow.
# Two delay cells leave the link inputs about 0.6 ns of setup.
set link_clock_delay 0.5

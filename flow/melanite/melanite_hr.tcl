# Melanite-CP HR part settings

# Sizes in microns, laid out as Melanite-CP's. The core is a whole number of
# sites and rows. Its 2,406 um square holds the top's 517,000 um2 of placed
# cells and four lanes of 623,000 um2 (cells and SRAMs of the placed lane_hr)
# at the target utilization, and leaves the west column the south band, two
# lanes of 979 um, the gap between them and 70 um above.
set core_x 300.00
set core_y 302.40
set core_sites 5013
set core_rows 637
set die_margin 300.0
set seal_margin 60.0
set keepout_size 300.0
set south_band 350.0
set receiver_strip 70.0
set lane_gap 30.0
set target_utilization 52.0

# Delay of each link clock ahead of its test multiplexer, at slow, in ns, for
# the reason given in Melanite-CP's settings. Two delay cells leave the link
# inputs about 0.9 ns of setup.
set link_clock_delay 0.4

# Melanite functional mode

source constraints/melanite/clocks_mission.sdc

# Hold test mode off. It is a static pin, and at 0 the clock muxes pass the
# link and SPI clocks and the reset synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]
# Hold scan shift off. It acts only in test mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/melanite/board.sdc
source constraints/melanite/ports_mission.sdc
source constraints/melanite/async.sdc

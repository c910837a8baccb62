# Melanite BIST mode

# The March runs on the functional clocks at full rate and is started over
# SPI, so this mode takes the functional constraints as they are.
source constraints/melanite/func.sdc

# Melanite chip top: views, modes, shared macros, scan, ports and crossings of
# both parts' layouts

# The kit's cell views with its pad library beside them, as the layout was made
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"]
gds = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"]
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl"]

# Cell Liberty of every corner from the PDK, the revision that synthesis, the
# layout and the hand-off views read, with the pad views beside it
[[corner]]
name = "slow_1p08V_125C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/melanite/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/melanite/bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/melanite/shift.sdc"]

# SRAMs inside the lanes that both parts share. Each part's configuration
# names its lane and crystal map.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
model = "tb/melanite_sram_model.sv"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = "tb/melanite_sram_model.sv"

# Scan: the top's flops are swapped for scan flops after the floorplan and
# stitched after global placement. The chains use existing pads.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops and chains are added by the layout flow; the output multiplexer's scan input moves from the lanes' scan outputs to the ends of the top's chain segments, which only test mode selects, so equivalence is judged in the functional mode"

# Scan shift at the tester: inputs driven up to 4 ns after the clock edge,
# outputs sampled at the next edge, both at the pins
[[timing.port]]
name = "link*_data"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "link*_frame"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "spi_mosi"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "out_data"
modes = ["shift"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "out_frame"
modes = ["shift"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "spi_miso"
modes = ["shift"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 0.0]

# Interrupt level, settled at the pin within 10 ns of its clock edge
[[timing.port]]
name = "irq"
modes = ["func", "bist"]
output_ns = [-2.0, -2.0]

# Output pads into the board's 10 pF, beyond the pads' Liberty limits
[[timing.macro_pin]]
name = ["u_pad_ring.u_pad_out_*/pad", "u_pad_ring.u_pad_spi_miso/pad", "u_pad_ring.u_pad_irq/pad"]
reason = "the board load of 10 pF lies within the output pads' delay tables but above their max_capacitance"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "chip reset, released through a synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, so the tester drives every reset"

[[crossing]]
scheme = "synchroniser"
from = ["sync"]
reason = "outside pin, synchronized to clk"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
reason = "outside pin, synchronized to clk so that after rst_n rises a transfer counts only if the core clock had sampled spi_cs_n high before it began"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx*.event_toggle", "u_rx*.error_toggle"]
reason = "link receiver toggles into the core clock"

[[crossing]]
scheme = "qualified"
from = ["u_rx*.g_holding*"]
reason = "event holding registers, loaded by the core side after the event toggle is synchronized"

[[crossing]]
scheme = "synchroniser"
from = ["u_spi_slave.write_toggle", "u_spi_slave.read_toggle", "u_spi_slave.read_ack_toggle"]
reason = "SPI request and acknowledge toggles"

[[crossing]]
scheme = "qualified"
from = ["u_spi_slave.write_addr_hold", "u_spi_slave.write_data_hold", "u_spi_slave.read_addr_hold", "u_spi_slave.read_data_hold"]
reason = "SPI holding registers, read after the toggle that follows them is synchronized"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_block.link_enable"]
reason = "link enables from the registers, synchronized into each link clock"

[[crossing]]
scheme = "reset"
from = ["u_reg_block.link_soft_reset"]
reason = "link soft resets from the registers, released through the link's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["u_spi_slave.armed"]
to = ["u_spi_slave.transfer_armed"]
reason = "the armed flag changes only while spi_cs_n is high or rst_n is low, and the SPI clock does not run then, so it is still when a transfer samples it"

[[crossing]]
scheme = "other"
from = ["u_reset_ctrl.u_reset_sync.released"]
reason = "the synchronized core reset resets the SPI shift logic asynchronously, without a synchronizer, because spi_sclk runs only during transfers that start 100 ns after rst_n rises"

# the kit's cells with the pad ring's views
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[timing]
max_fanout = 8
max_slew_ns = 1.5

# every input is driven from the board through its pad
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "det_ready"
modes = ["func"]
input_ns = [1.0, 5.0]

[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [10.0, 40.0]

[[timing.port]]
name = "spi_cs_n"
modes = ["func"]
input_ns = [0.0, 0.0]

# the tester drives and strobes every pin alike at 25 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [2.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.macro_pin]]
name = ["u_pad_det_clk/pad", "u_pad_det_data_*/pad", "u_pad_det_valid/pad", "u_pad_det_last/pad",
        "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_scan_out_*/pad"]
reason = "every output drives 10 pF on the board, above the pad's Liberty limit but inside its delay tables"

# the kit's SRAM views give the read data pins a load limit of 6.4e-14 pF, a unit slip that no wire meets;
# their delay tables reach 0.064 pF, which the flow uses as the limit
[[timing.macro_pin]]
name = ["u_core.u_history.g_bank*.u_bank.u_sram.u_macro/A_DOUT*"]
reason = "the SRAM Liberty states the read data load limit as 6.4e-14 pF, below any wire; the pins are held to the SDC and to the 0.064 pF range of their tables"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement onto the gates that hold scan_out at 0 outside test mode, whose chain inputs are tied low until then; test_mode stays free, so scan_out is judged by the bench on the netlists instead"

# test mode clears every register straight from rst_n
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode rst_n drives every reset directly, and the tester moves it only while clk is stopped"

# spi frame and held requests
[[crossing]]
scheme = "other"
from = ["rst_n", "spi_cs_n"]
to = ["u_core.u_spi_target.*"]
modes = ["func"]
reason = "spi_sck runs only inside a frame, and a frame starts at least 50 ns after spi_cs_n falls and 100 ns after rst_n rises, so the release never meets a clock edge"

# toggles and Gray pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_async_fifo.write_gray", "u_core.u_async_fifo.read_gray",
        "u_core.u_regs.settings_request", "u_core.u_video_ingest.settings_acknowledge",
        "u_core.u_video_ingest.dropped_toggle", "u_core.u_video_ingest.short_toggle",
        "u_core.u_spi_target.write_toggle", "u_core.u_spi_target.read_toggle",
        "u_core.u_regs.spi_read_acknowledge"]
reason = "Gray pointers of the video FIFO and one-bit toggles, each into a two-stage synchronizer of the receiving clock"

# held data
[[crossing]]
scheme = "qualified"
from = ["u_core.u_async_fifo.g_slot*", "u_core.u_regs.settings_hold", "u_core.u_spi_target.address",
        "u_core.u_spi_target.write_data", "u_core.u_regs.spi_read_data"]
reason = "FIFO words and held settings, requests and read data, stable from before their toggle or pointer changes until it has been synchronized and acknowledged"

# reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_regs.ingest_reset*"]
modes = ["func"]
reason = "the chip reset and the ingest reset bit assert at once and release through a two-stage synchronizer of each clock"

# the extra rules, which a release of over 10,000 cells leaves out too, take over an hour on this die
[decks]
extra_rules = false

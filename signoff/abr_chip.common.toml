# Sign-off settings shared by the full flow and the metal-only ECO of abr_chip

patience = 4

# Pad cells are timed from the kit's I/O Liberty at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "pvt_monitor"
lef = "views/pvt_monitor.lef"
gds = "$build/pvt_monitor.gds"
netlist = ["views/pvt_monitor.cdl"]
lib = { slow = "views/pvt_monitor_slow.lib", typical = "views/pvt_monitor_typ.lib", fast = "views/pvt_monitor_fast.lib" }
model = ["rtl/pvt_monitor.sv"]

[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/bist.sdc"]

# Output pads drive the 10 pF board load, beyond the 2.1 pF that their Liberty allows
[[timing.macro_pin]]
name = ["u_pad_tx_*/pad", "u_pad_rx_clav/pad", "u_pad_spi_miso/pad"]
reason = "each output pad drives the 10 pF board load of the UTOPIA and SPI budgets, inside its Liberty tables though above its max_capacitance"

# Power, drop and supply currents on the peak workload: the line-full window that the workload run measures its release rate over, after reset, table fill and warm-up
[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

# Cell FIFOs
# The Gray pointer and clear flops are named after the synchronizer inputs that they drive, because synthesis keeps the port name of the wrapper.
# Synthesis merges the transmit FIFO's clear synchronizers with the receive FIFO's, which sample the same resets on the same clocks.
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_fifo.g_pointer_sync[*].wr_gray_sync.d", "u_core.u_rx_fifo.g_pointer_sync[*].rd_gray_sync.d", "u_core.u_tx_fifo.g_pointer_sync[*].wr_gray_sync.d", "u_core.u_tx_fifo.g_pointer_sync[*].rd_gray_sync.d"]
reason = "The write and head pointers of each cell FIFO cross in Gray code, through one two-flop synchronizer a bit. A commit or a pop changes only one bit, and a clear zeroes a pointer only while its side sees the other side cleared as well."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_fifo.hold", "u_core.u_tx_fifo.hold"]
reason = "The reader's hold flag is a level that stays until the reader leaves the cell it was in at a clear. Its synchronizer resets to 1, so the writer waits until the real level has crossed."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_fifo.g_place[*].g_word[*].word_q", "u_core.u_tx_fifo.g_place[*].g_word[*].word_q", "u_core.u_rx_fifo.tag_store"]
reason = "The words and tag of a cell are written before the write pointer moves, and the reader takes them only while the synchronized write pointer shows the cell. The place is not written again until the synchronized head pointer has freed it."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_core_reset.sync_n", "u_core.u_port_reset.sync_n"]
reason = "Each cell FIFO takes the other side's synchronized reset in through a two-flop synchronizer (wr_clear_sync, rd_clear_sync), so that a reset of one side clears the other side only on that side's own clock and no state machine there takes a split value. The reset is a level that lasts at least 200 ns (Interface, Resets)."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_*_fifo.rd_clear_back.d", "u_core.u_*_fifo.wr_clear_back.d"]
reason = "Each side's FIFO clear is passed back to the other side through a two-flop synchronizer. It is a level that lasts the whole reset, and it only allows that side to zero its Gray pointer."

# Port enables and PHY addresses
[[crossing]]
scheme = "synchroniser"
from = ["u_core.rx_accept", "u_core.tx_enable"]
reason = "rx_accept and tx_enable are levels from host_regs flops. They follow RX_EN and TX_EN of CONTROL, INIT_DONE and BIST, and each level lasts many port cycles."

[[crossing]]
scheme = "qualified"
from = ["u_core.rx_phy_addr", "u_core.tx_phy_addr"]
reason = "A PHY address may change only while its port's enable in CONTROL is 0 (Interface, Registers). Each port copies it only while its synchronized accept or enable is 0, and the receive port answers a poll only when two successive samples agree."

# SPI link
[[crossing]]
scheme = "synchroniser"
from = ["u_core.req_toggle"]
stages = 3
reason = "Each SPI request is one toggle, sent only after the previous one has been acknowledged. Its synchronizer has three stages, one more than u_link_reset, so that an SPI reset clears spi_bridge no later than the change of the toggle that the reset itself causes."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.ack_toggle"]
reason = "Each acknowledge is one toggle. A core reset leaves it unchanged, and spi_bridge answers a request that the core never served only after loading zero read data."

[[crossing]]
scheme = "qualified"
from = ["u_core.req_write", "u_core.req_addr", "u_core.req_wdata", "u_core.ack_rdata"]
reason = "The request fields are held from the request toggle until the next request and have no reset, so an SPI reset never changes them while spi_bridge takes them in the cycle after its synchronized toggle changes. The read data is loaded one core cycle before the acknowledge toggles and is not reset by the core reset, and spi_slave loads it only when its synchronized acknowledge matches the request."

# Dropped-cell counter
[[crossing]]
scheme = "synchroniser"
from = ["u_core.ev_dropped_toggle"]
stages = 3
reason = "The dropped-cell toggle changes at most once a port cycle, so each level lasts longer than two core cycles. It needs three stages, one more than the port reset's synchronizer beside it, so that the clear of the toggle at a port reset is never counted as a drop."

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "port_rst_n", "spi_rst_n"]
to = ["u_core.u_core_reset.*", "u_core.u_port_reset.*", "u_core.u_clav_reset.*", "u_core.u_link_reset.*", "u_core.u_host_regs.u_port_reset_sync.*"]
reason = "core_rst_n and port_rst_n are asserted asynchronously in their own domains and released through two-flop reset synchronizers on their own clocks. u_clav_reset clears the rx_clav flop at once with either reset, so that no poll is answered 1 during a core reset; that flop's one reader in the chip is last_answer, a single flop, and a cell that starts on either value is aborted when the FIFO clear arrives. u_link_reset and the synchronizer in host_regs take spi_rst_n and port_rst_n into the core domain as levels, so that they act there only on core_clk edges."

[[crossing]]
scheme = "other"
from = ["spi_rst_n"]
to = ["u_core.u_spi_slave.*", "u_core.req_toggle", "spi_miso_core"]
reason = "spi_rst_n resets the SPI flops directly and must rise while spi_cs_n is high (Interface, Resets). At that moment spi_cs_n still holds the frame logic clear, and the request toggle and the acknowledge synchronizer already have their reset values at their inputs, so a clock edge near the release changes no flop."

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "A lockup latch (sg13g2_dllrq_1) is placed where a scan chain passes from a rising-edge flop of one clock to a rising-edge flop of another. It holds the bit through the launching clock's high phase, so that skew between the two trees cannot cause a hold race in shift."

[[inserted]]
hold = { scan_en = 0 }
ports = ["tx_data[0]", "tx_data[1]", "tx_data[2]", "tx_data[3]", "tx_data[4]", "tx_data[5]"]
stage = "layout"
reason = "Placement stitches the six scan chains through the flops' SCD pins, adds the lockup latches and moves the A1 pins of the tx_data[5:0] output muxes from the tied-low scan_out to the chain ends. Those six outputs differ from the synthesized netlist only while scan_mode is 1."

# Sign-off settings of every release: macros, scan, crossings and structure.
# Each release names its modes, since the core period is a variable of them.

# Macros, with our own models of their LEF pins
[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are put in by the layout flow; the RTL declares the scan ports with outputs tied low"

# Egress FIFOs, core to transmit and back
[[crossing]]
scheme = "synchroniser"
from = ["*u_egress_fifo.write_gray_q*", "*u_egress_fifo.u_read_pointer.gray_q*"]
reason = "Gray write and read pointers of each egress FIFO, one step at a time"

[[crossing]]
scheme = "synchroniser"
from = ["*u_egress_fifo.u_accepted_count.gray_q*"]
reason = "Gray count of beats accepted at the egress port, read by the migration slots. It steps once at a time, except at a FIFO clear, where the tx side zeroes it in one edge and several bits change together; the slots ignore the count from the core's clear request until cleared pulses, when its synchronized copy has settled, and the drain bench sweeps a tx reset over every FIFO position to check it"

[[crossing]]
scheme = "synchroniser"
from = ["*u_egress_fifo.clear_request_q*", "*u_egress_fifo.tx_clear_request_q*", "*u_egress_fifo.tx_clear_ack_q*"]
reason = "levels of the four-phase clear handshake that a reset of either side starts"

[[crossing]]
scheme = "qualified"
from = ["*u_egress_fifo.storage_q*"]
reason = "FIFO words, read only once the synchronized write pointer shows them and never written while they are read"

# Register port, clk_cfg to the core and back
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.cfg_request_q*", "u_cfg_port.core_ack_q*"]
reason = "request and acknowledge levels of the four-phase register-port handshake; each side takes the other's level falling out of turn as that side's reset"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.held_write_q*", "u_cfg_port.held_address_q*", "u_cfg_port.held_write_data_q*"]
reason = "held access, loaded only while request and acknowledge are both low, used by the core under its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.core_read_data_q*"]
reason = "read data, held by the core from before its acknowledge rises until the port has taken it"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_tx_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset ports, each synchronized by two flops of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_tx_n", "rst_cfg_n"]
modes = ["shift", "capture"]
reason = "in the test modes the port bypasses its synchronizer and the tester holds it still through the capture pulses"

# Test inputs. scan_en is held low here, as [[inserted]] says, so it
# needs no entry.
[[crossing]]
scheme = "static"
from = ["scan_mode", "scan_domain"]
reason = "test selects that the tester sets before a pattern and holds through it"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register has a field above bit 24, so writes drop these bits"

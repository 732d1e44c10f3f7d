patience = 3
related_clocks = [["clk", "axi_clk"]]

# Port drivers and loads of the specification (main Vt flavour)
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Scan ports in functional mode: chain 0 on axi_clk, chains 1 to 7 on clk
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]

# Shift mode: 20% of the 10 ns period on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[macro]]
name = "fakeram_256x128"
model = ["models/nnd_memory_trace.sv", "models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/nnd_memory_trace.sv", "models/fakeram7_64x256.sv"]

[[crossing]]
scheme = "other"
from = ["axi_rst_n"]
to = ["u_axi_slave.s_axi_bvalid", "u_axi_slave.s_axi_rvalid", "u_axi_slave.irq"]
reason = "these registers take the assertion of axi_rst_n straight from the port, so that bvalid, rvalid and irq are low from the first axi_clk edge of an AXI reset; at the release the synchronizer still clears them for two edges, so only an assertion can meet their setup and hold window, and it leaves them unresolved for part of a cycle while the master is in reset and low from the next edge; the bench's axi_reset run checks the edges"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
reason = "asynchronous reset inputs, each synchronized in its own domain by nnd_reset_sync"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) and SLVERR (2), so bit 0 of every response is 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register and weight-store word is 32 bits wide, so byte address bits 1:0 are ignored, as the interface specifies"

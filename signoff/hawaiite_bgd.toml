# Sign-off configuration of the block hawaiite_bgd
include = "signoff/hawaiite_bgd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Kit macro without a usable model
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement, so the RTL reads no scan input and ties scan_out low"

# Shift mode: the functional ports change and are strobed on scan_clk in the same window as the scan ports
[[timing.port]]
name = ["car*_valid", "car*_data", "car*_sof", "car*_eof", "car*_mty", "car*_seq", "car*_flow", "eg_tready", "ahb_hsel", "ahb_haddr", "ahb_htrans", "ahb_hwrite", "ahb_hsize", "ahb_hwdata", "ahb_hready", "scan_in"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["car*_ready", "eg_tvalid", "eg_tdata", "eg_tkeep", "eg_tlast", "eg_tuser", "ahb_hreadyout", "ahb_hresp", "ahb_hrdata", "scan_out"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch joins the chain segments of two clock trees, so shift timing holds across them"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_carrier[*].u_fifo.rd_gray", "g_carrier[*].u_fifo.u_wr_gray_sync.d", "g_carrier[*].u_fifo.flush_request", "g_carrier[*].u_fifo.flush_ack"]
reason = "Gray-coded pointers and the four-phase flush handshake of each carrier FIFO, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["host_req", "host_ack"]
reason = "four-phase request and acknowledge between the AHB slave on hclk and the register block on core_clk"

[[crossing]]
scheme = "qualified"
from = ["g_carrier[*].u_fifo.memory"]
to = ["fifo_data", "g_carrier[*].u_packer.word_bad", "g_carrier[*].u_packer.word_eof", "g_carrier[*].u_packer.word_sof"]
reason = "FIFO words are read on core_clk only below the synchronized Gray write pointer, so a word is stable when taken"

[[crossing]]
scheme = "qualified"
from = ["host_write", "host_wdata", "host_addr"]
to = ["dyn_we", "dyn_wdata", "dyn_flow", "sta_flow", "u_csr.access_addr"]
reason = "the AHB slave holds the access stable from before it raises host_req until the synchronized acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["host_rdata"]
to = ["ahb_hrdata"]
reason = "read data is held by the register block from before it raises host_ack until the request falls"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.asserted", "u_bb_core_reset.asserted", "u_egress_flag.*"]
modes = ["func"]
reason = "asynchronous core reset, released through a synchronizer in core_clk and in bb_clk, and setting the egress port flag at once through its asynchronous set"

[[crossing]]
scheme = "reset"
from = ["bb_rst_n"]
to = ["u_bb_reset.asserted"]
modes = ["func"]
reason = "asynchronous carrier reset, asserted and released through a synchronizer in bb_clk"

# The AHB manager releases hresetn on an hclk edge, so the subordinate takes it as a synchronous reset and can
# serve an address phase in the first cycle after the release. The AHB port flag has one stage for the same
# reason: it must open at that first edge, and its release is timed by the recovery check against hclk.
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_host_flag.*"]
modes = ["func"]
reason = "hresetn sets the one-stage AHB port flag at once through its asynchronous set; the manager releases hresetn on an hclk edge, and the flag's release is timed by its recovery check, so the flag needs no second stage and opens at the edge where the subordinate leaves reset"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb*", "host_*"]
modes = ["func"]
reason = "hresetn is the AHB subordinate's synchronous reset; the manager asserts it at any time and releases it on an hclk edge, and the subordinate's request to the core rises one edge after the write data is taken, so a fall at that edge never raises it"

[[crossing]]
scheme = "reset"
from = ["core_rst"]
modes = ["func"]
reason = "the synchronized core reset also resets the AHB slave's core-side state through its own synchronizer in hclk"

# Ports the logic does not need
[[allow]]
what = "constant_output"
names = ["eg_tkeep[0]"]
reason = "every beat carries at least its first byte, so the lowest keep bit is tied high"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer is taken when htrans[1] is high (NONSEQ or SEQ), and IDLE and BUSY both have it low"

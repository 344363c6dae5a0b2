# ------------------------------------------------------------------------------
# veq1.toml : sign-off configuration of the one-lane derivative veq1
# ------------------------------------------------------------------------------

include = "signoff/veq1.limits.toml"
name    = "veq1"
design  = "veq1/design.json"

# At the default time-outs the rtl check leaves the slicer registers x_s14[0]
# and yv_s14[0] undecided after placement, and its random runs then start them
# at values the RTL never holds. Four times the time-outs prove them.
patience = 4

[files]
synth = "build/veq1/synth/veq1.v"
def   = "build/veq1/flow/final.def"
gds   = "build/veq1/flow/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched in the layout flow; the RTL carries the ports only"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = """asserted asynchronously, released through the two-flop reset synchronizer. The kernel memory's enables and
the publication state take the assertion from a flop on clk behind the synchronizer, so their reset changes only at
clk edges and that path is timed as a clk path."""

[[crossing]]
scheme = "synchroniser"
from   = ["u_veq.u_ahb_cdc.req", "u_veq.u_ahb_cdc.ahb_seen", "u_veq.u_ahb_cdc.ack", "u_veq.u_ahb_cdc.core_fresh"]
reason = "request, acknowledge and the two reset-handshake levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_veq.u_ahb_slave.held_addr", "u_veq.u_ahb_slave.held_write", "u_veq.u_ahb_slave.held_wdata"]
reason = "held on the AHB side from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_veq.u_ahb_cdc.reply_rdata", "u_veq.u_ahb_cdc.reply_error"]
reason = "held on the core side from before the acknowledge rises until the next request"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["htrans[0]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "NONSEQ and SEQ transfers are served alike, and no register field is wider than 28 bits"

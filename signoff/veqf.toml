# ------------------------------------------------------------------------------
# veqf.toml : sign-off configuration of the fast grade veqf
# ------------------------------------------------------------------------------

include = "signoff/veqf.limits.toml"
name    = "veqf"
design  = "veqf/design.json"

# At the default time-outs the rtl check leaves slicer registers of lane 0
# (x_s15, yv_s15) undecided on the routed netlist of release 1.9, and its
# random runs then start them at values the RTL never holds: 48 differences
# in cycle 2. Four times the time-outs, as for veq1 and veq-lp, prove them.
patience = 4

[files]
synth = "build/veqf/synth/veqf.v"
def   = "build/veqf/flow/final.def"
gds   = "build/veqf/flow/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_veqf.sdc"]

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

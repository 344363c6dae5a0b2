# ------------------------------------------------------------------------------
# veq_lp.toml : sign-off configuration of the low-power build
# ------------------------------------------------------------------------------

include = "signoff/veq.limits.toml"
name    = "veq-lp"
design  = "eco/lp/design.json"

# At the default time-outs the rtl check leaves the slicer registers x_s14[0]
# and yv_s14[0] undecided on a routed netlist of revision 3, and its random runs
# then start them at values the RTL never holds. Four times the time-outs prove them.
patience = 4

[files]
synth = "build/lp/synth/veq.v"
def   = "build/lp/spares/final.def"
gds   = "build/lp/spares/final.gds"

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
reason = "scan flops are swapped in and the chains stitched in the layout flow and the spare stage; the RTL carries the ports only"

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
from   = ["u_ahb_cdc.req", "u_ahb_cdc.ahb_seen", "u_ahb_cdc.ack", "u_ahb_cdc.core_fresh"]
reason = "request, acknowledge and the two reset-handshake levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.held_addr", "u_ahb_slave.held_write", "u_ahb_slave.held_wdata"]
reason = "held on the AHB side from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_cdc.reply_rdata", "u_ahb_cdc.reply_error"]
reason = "held on the core side from before the acknowledge rises until the next request"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["htrans[0]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "NONSEQ and SEQ transfers are served alike, and no register field is wider than 28 bits"

# ------------------------------------------------------------------------------
# Frozen start
# ------------------------------------------------------------------------------

[frozen]
start  = "build/lp/flow/1_floorplan.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = """the low-power build is a new database of revision 3 that the SoC takes in place of release 1.5,
so its ports, pin shapes, pin order and outline must stay as its floorplan placed them through every later
stage; its abstract is compared with the abstract of release 1.0, which release 1.5 kept."""

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# A quarter below the 96.05 mW of release 1.5 at the workload
[[goal]]
figure = "power_mw"
max    = 72.0

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# One memory clock gate with its enable held low must fail the bench.
[[fault]]
patch = "tests/cases/faults/lp_gate_enable_low.patch"
fails = "bench"

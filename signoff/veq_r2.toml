# ------------------------------------------------------------------------------
# veq_r2.toml : sign-off configuration of revision 2, an ECO of release 1.0
# ------------------------------------------------------------------------------

include = "signoff/veq.limits.toml"
name    = "veq-r2"
design  = "eco/r2/design.json"

[files]
synth = "build/r2/synth/veq.v"
def   = "build/r2/eco/final.def"
gds   = "build/r2/eco/final.gds"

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
reason = "scan flops are swapped in and the chains stitched in the layout flow and the ECO; the RTL carries the ports only"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "asserted asynchronously, released through the two-flop reset synchronizer"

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
start  = "build/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_087830_", "_087831_", "_087868_",
          "g_lane[0].u_taps.g_out[0].s13_clipped$_DFF_P_", "g_lane[0].u_taps.g_out[1].s13_clipped$_DFF_P_",
          "g_lane[1].u_taps.g_out[0].s13_clipped$_DFF_P_", "g_lane[1].u_taps.g_out[1].s13_clipped$_DFF_P_",
          "u_beat_ctrl.s13_loaded$_SDFF_PP0_", "u_regs.osat_clear[0]$_SDFF_PP0_", "u_regs.osat_clear[1]$_SDFF_PP0_",
          "u_regs.st_osat[0]$_SDFF_PP0_", "u_regs.st_osat[1]$_SDFF_PP0_"]
reason = """revision 2 is an ECO on the routed release 1.0 database. The three gates of the STATUS read multiplexer
that the new logic replaces are removed as dead, and the nine new registers join the clk tree at existing
leaf buffers."""

# ------------------------------------------------------------------------------
# ECO bounds
# ------------------------------------------------------------------------------

# No cell of the start moves. The patch brings 41 cells, and repair may add one cell for each of them.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 82

# The patch rewires 106 nets, and the repair cells and the router's neighbours may add as many again.
[[goal]]
figure = "nets_rerouted"
max    = 212

# =============================================================================
# btrx40.toml  sign-off configuration of the 40-tap derivative
# =============================================================================

include = "signoff/btrx40.limits.toml"
name     = "btrx40"
design   = "btrx40/design.json"
patience = 4

[files]
synth = "build/btrx40/flow/results/synth.v"
odb   = "build/btrx40/eco2/eco.odb"
gds   = "build/btrx40/eco2/eco.gds"

# ECO 2 (eco/eco2.tcl) resizes the clock buffers of the two dec4 history
# macros on the finished layout. The two buffers move by their added width.
[frozen]
start  = "build/btrx40/flow/results/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
except = ["clkbuf_macro_105818", "clkbuf_macro_115819"]
reason = "ECO 2 resizes the two dec4 history macros' clock buffers from BUFx8 to BUFx12f, which legalization moves by their added 0.324 um; nothing else of the finished layout changes"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Macros and their behavioural models
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

[[macro]]
name  = "fakeram7_64x21"
model = ["tb/macros/fakeram7_64x21.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

# -----------------------------------------------------------------------------
# Scan, added by the flow
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and the eight chains are stitched after placement"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32 bits wide and word addressed, so address bits [1:0] are ignored (interface, section 4.1)"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------
# The crossings of the specification, section 2.4. Every synchronizer has two
# stages; toggles are compared with a third register on the receiving side.

[[crossing]]
scheme = "reset"
from   = ["rst_adc_n", "rst_cfg_n", "rst_bt_n"]
reason = "each reset port is asserted asynchronously and released through its own two-stage synchronizer (specification, section 3.2)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_retune.u_capture.slot_request", "u_retune.slot_ack", "u_retune.u_capture.drop_toggle"]
reason = "hop request and acknowledge toggles of the two capture slots and the dropped-strobe toggle between clk_bt and clk_d4"

[[crossing]]
scheme = "synchroniser"
from   = ["u_axi_regs.request", "u_axi_regs.u_file.ack"]
reason = "register request and acknowledge toggles between clk_cfg and clk_d4"

[[crossing]]
scheme = "synchroniser"
from   = ["u_out_fifo.write_gray", "u_out_fifo.read_gray"]
reason = "Gray-coded pointers of the output FIFO, one bit changing per word"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rstgen.rst_d4", "u_rstgen.rst_cfg", "u_rstgen.rst_bt"]
reason = "reset notices, each side's reset state as a level into the other side (specification, section 3.3)"

[[crossing]]
scheme = "qualified"
from   = ["u_retune.u_capture.slot_channel"]
reason = "the slot's channel is held from the request toggle until the slot is acknowledged, and clk_d4 reads it only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_out_fifo.entry"]
reason = "FIFO words are written before the write pointer moves, and clk_bt selects only entries that the synchronized write pointer covers"

[[crossing]]
scheme = "qualified"
from   = ["u_axi_regs.req_index", "u_axi_regs.req_wdata", "u_axi_regs.req_write"]
reason = "address, data and direction are held from the request toggle until it is acknowledged, and clk_d4 takes them after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_axi_regs.u_file.ack_rdata", "u_axi_regs.u_file.ack_error"]
reason = "read data and response are held from the acknowledge toggle until the next request, and clk_cfg takes them after the synchronized toggle"

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The locked limits give the derivative no outline goal. Its outline was
# fixed from its own first synthesis at 54% of the L-shaped core: a bounding
# box of 292.68 x 146.34 um (42,830.8 um2), bounded here as the block's is.
[[goal]]
figure = "die_area_um2"
max    = 42840

# ECO 2 resizes two cells and adds, removes or otherwise moves none. It
# routes their four nets again; the router reworks a few neighbours.
[[goal]]
figure = "cells_resized"
max    = 2

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 2

[[goal]]
figure = "nets_rerouted"
max    = 40

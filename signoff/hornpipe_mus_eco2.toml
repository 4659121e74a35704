# ============================================================================
# hornpipe_mus_eco2.toml - sign-off of release 1.3
# ============================================================================

include = "signoff/hornpipe_mus.limits.toml"
design  = "build/hornpipe_mus_eco2/design.json"

# The ECO 2 copy's synthesis, and its layout with the spare modules
[files]
synth = "build/hornpipe_mus_eco2/synth.v"
def   = "build/hornpipe_mus_eco2_spares/final.def"
gds   = "build/hornpipe_mus_eco2_spares/final.gds"

# Committed hand-off views of release 1.3, written by make spares_release_views
[[rebuilt]]
committed = "views/release_1_3/hornpipe_mus_SS.lib"
built     = "build/hornpipe_mus_eco2_spares/views/hornpipe_mus_SS.lib"

[[rebuilt]]
committed = "views/release_1_3/hornpipe_mus_TT.lib"
built     = "build/hornpipe_mus_eco2_spares/views/hornpipe_mus_TT.lib"

[[rebuilt]]
committed = "views/release_1_3/hornpipe_mus_FF.lib"
built     = "build/hornpipe_mus_eco2_spares/views/hornpipe_mus_FF.lib"

[[rebuilt]]
committed = "views/release_1_3/hornpipe_mus.lef"
built     = "build/hornpipe_mus_eco2_spares/views/hornpipe_mus.lef"

[[rebuilt]]
committed = "views/release_1_3/hornpipe_mus_pins.csv"
built     = "build/hornpipe_mus_eco2_spares/views/hornpipe_mus_pins.csv"

[[rebuilt]]
committed = "views/release_1_3/hornpipe_mus_spares.csv"
built     = "build/hornpipe_mus_eco2_spares/views/hornpipe_mus_spares.csv"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Memories: kit abstracts, project models
[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

# Scan is stitched in layout
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into 8 chains after placement"

# AHB-Lite inputs that carry nothing for this slave
[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot", "htrans[0]"]
reason = "bursts are served as single transfers, the protection bits select nothing, and SEQ and NONSEQ are served alike"

# Clock-domain crossings between clk and hclk
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_sequencer.u_reset_control.u_rst_n_sync.first_stage"]
modes  = ["func"]
reason = "core reset pin, asynchronous at the pin, synchronized by two stages in clk"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_sequencer.u_reset_control.u_hresetn_sync.first_stage"]
modes  = ["func"]
reason = "fabric reset pin, asynchronous at the pin, synchronized by two stages in hclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_sequencer.u_ahb_slave.enable", "u_sequencer.u_ahb_slave.read_request", "u_sequencer.u_read_handshake.acknowledge", "u_sequencer.u_reset_control.core_acknowledge", "u_sequencer.u_reset_control.core_ready", "u_sequencer.u_reset_control.fabric_acknowledge", "u_sequencer.u_reset_control.fabric_request", "u_sequencer.u_write_fifo.read_gray", "u_sequencer.u_write_fifo.write_gray"]
reason = "single bits (ENABLE, read request and acknowledge, the FIFO reset handshake and the core ready flag) and the Gray-coded FIFO pointers"

[[crossing]]
scheme = "qualified"
from   = ["u_sequencer.u_write_fifo.storage"]
to     = ["u_sequencer.u_core_registers.apply_address", "u_sequencer.u_core_registers.apply_data", "u_sequencer.u_core_registers.apply_strobes"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_sequencer.u_ahb_slave.carrier"]
to     = ["u_sequencer.u_core_registers.carrier"]
reason = "CARRIER is static while ENABLE is 1 and is copied on the synchronized rising edge of ENABLE"

[[crossing]]
scheme = "qualified"
from   = ["u_sequencer.u_ahb_slave.read_address"]
to     = ["u_sequencer.u_core_registers.read_word"]
reason = "read address held stable from request to acknowledge and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_sequencer.u_read_handshake.read_data"]
to     = ["u_sequencer.u_ahb_slave.read_hold"]
reason = "read data held stable from acknowledge to the request's fall and taken on the synchronized acknowledge"

# Release 1.1's routed layout is the start. The stage adds the spare modules
# at free sites and routes their tie nets; fill makes room for them and is
# restored around them, which the placement check does not count.
[frozen]
start  = "build/hornpipe_mus_eco2/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  # spare flip-flops and clock gates, whose clock pins are tied low
  "spare_*_flop_*",
  "spare_*_clock_gate_*"
]
reason = "spare modules are added in the base layers with their tie nets, and no cell of the routed layout moves or goes; the spare flip-flops and clock gates have clock pins, tied low and on no clock tree, which the clock tree comparison counts as added sinks"

# Bounds from the plan (the specification's spare-cell section): 104
# modules of 26 cells, 2,704 cells within 5%; no cell of the routed layout
# moves or goes. The rerouted nets are the 208 new tie nets, which the
# frozen check counts as rerouted, and the neighbours whose wires the router
# moved for them: 448 in all by the frozen check of run S23, on a stage that
# repeats exactly. The bound is that figure with 7% in hand.
[[goal]]
figure = "cells_added"
min    = 2569
max    = 2839

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 479

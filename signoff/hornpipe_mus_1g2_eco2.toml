# ============================================================================
# hornpipe_mus_1g2_eco2.toml - sign-off of the 1.2 GHz grade (release 2.1)
# ============================================================================

include = "signoff/hornpipe_mus_1g2.limits.toml"
design  = "build/hornpipe_mus_1g2_eco2/design.json"

# The ECO 2 copy, synthesized and laid out afresh at 0.833 ns
[files]
synth = "build/hornpipe_mus_1g2_eco2/synth.v"
def   = "build/hornpipe_mus_1g2_eco2/final.def"
gds   = "build/hornpipe_mus_1g2_eco2/final.gds"

# Committed hand-off views of release 2.1, written by make grade_release_views
[[rebuilt]]
committed = "views/release_2_1/hornpipe_mus_SS.lib"
built     = "build/hornpipe_mus_1g2_eco2/views/hornpipe_mus_SS.lib"

[[rebuilt]]
committed = "views/release_2_1/hornpipe_mus_TT.lib"
built     = "build/hornpipe_mus_1g2_eco2/views/hornpipe_mus_TT.lib"

[[rebuilt]]
committed = "views/release_2_1/hornpipe_mus_FF.lib"
built     = "build/hornpipe_mus_1g2_eco2/views/hornpipe_mus_FF.lib"

[[rebuilt]]
committed = "views/release_2_1/hornpipe_mus.lef"
built     = "build/hornpipe_mus_1g2_eco2/views/hornpipe_mus.lef"

[[rebuilt]]
committed = "views/release_2_1/hornpipe_mus_pins.csv"
built     = "build/hornpipe_mus_1g2_eco2/views/hornpipe_mus_pins.csv"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "833" }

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

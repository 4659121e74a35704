# ============================================================================
# hornpipe_mus_eco1.toml - sign-off of ECO 1 (release 1.1)
# ============================================================================

include = "signoff/hornpipe_mus.limits.toml"
design  = "build/hornpipe_mus_eco1/design.json"

# The patched RTL's synthesis and the ECO's layout
[files]
synth = "build/hornpipe_mus_eco1/synth.v"
def   = "build/hornpipe_mus_eco1/final.def"
gds   = "build/hornpipe_mus_eco1/final.gds"

# Committed hand-off views of release 1.1, written by make eco1_release_views
[[rebuilt]]
committed = "views/release_1_1/hornpipe_mus_SS.lib"
built     = "build/hornpipe_mus_eco1/views/hornpipe_mus_SS.lib"

[[rebuilt]]
committed = "views/release_1_1/hornpipe_mus_TT.lib"
built     = "build/hornpipe_mus_eco1/views/hornpipe_mus_TT.lib"

[[rebuilt]]
committed = "views/release_1_1/hornpipe_mus_FF.lib"
built     = "build/hornpipe_mus_eco1/views/hornpipe_mus_FF.lib"

[[rebuilt]]
committed = "views/release_1_1/hornpipe_mus.lef"
built     = "build/hornpipe_mus_eco1/views/hornpipe_mus.lef"

[[rebuilt]]
committed = "views/release_1_1/hornpipe_mus_pins.csv"
built     = "build/hornpipe_mus_eco1/views/hornpipe_mus_pins.csv"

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

# Release 1.0's routed layout is the start. The ECO swaps the two clock gates
# of the error counters for clock buffers at their places, since the patched
# synthesis clocks those registers without them, and it removes the cells of
# the old cones, which are listed here as eco/eco1_netlist.tcl gives them.
[frozen]
start  = "build/hornpipe_mus/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  # the two clock gates and the buffers in their places, and the counters that they clock
  "u_load_port.u_frame.clockgate$_1",
  "u_load_port.u_frame.clockgate$_2",
  "eco1_u_load_port.u_frame.clockgate$_1_buffer",
  "eco1_u_load_port.u_frame.clockgate$_2_buffer",
  "u_load_port.u_frame.discarded_count*",
  "u_load_port.u_frame.stray_count*",
  # the cells of the old cones, as eco/eco1_netlist.tcl removes them
  "u_load_port.u_frame._0661_", "u_load_port.u_frame._0623_", "u_load_port.u_frame._0388_", "u_load_port.u_frame._0387_",
  "u_load_port.u_frame._0363_", "u_load_port.u_frame._0366_", "u_load_port.u_frame._0365_", "u_load_port.u_frame._0662_",
  "u_load_port.u_frame._0507_", "u_load_port.u_frame._0359_", "u_load_port.u_frame._0362_", "u_load_port.u_frame._0361_",
  "u_sequencer.u_read_handshake._129_", "u_sequencer.u_read_handshake._128_", "u_sequencer.u_read_handshake._127_", "u_sequencer.u_read_handshake._126_",
  "rebuffer6802", "u_sequencer.u_read_handshake._125_", "u_sequencer.u_read_handshake._124_", "u_sequencer.u_read_handshake._123_",
  "u_sequencer.u_read_handshake._122_", "u_sequencer.u_read_handshake._121_", "u_sequencer.u_read_handshake._120_", "u_sequencer.u_read_handshake._119_",
  "u_sequencer.u_read_handshake._118_", "u_sequencer.u_read_handshake._117_", "u_sequencer.u_read_handshake._116_", "u_sequencer.u_read_handshake._115_",
  "u_sequencer.u_read_handshake._114_", "u_sequencer.u_read_handshake._113_", "u_sequencer.u_read_handshake._112_", "u_sequencer.u_read_handshake._111_",
  "rebuffer6483", "u_sequencer.u_read_handshake._152_", "u_sequencer.u_read_handshake._151_", "u_sequencer.u_read_handshake._110_",
  "u_sequencer.u_read_handshake._109_", "u_sequencer.u_read_handshake._105_", "u_sequencer.u_read_handshake._104_", "u_sequencer.u_read_handshake._100_",
  "u_sequencer.u_read_handshake._098_", "u_sequencer.u_read_handshake._108_", "u_sequencer.u_read_handshake._107_", "u_sequencer.u_read_handshake._150_",
  "u_sequencer.u_read_handshake._149_", "u_sequencer.u_read_handshake._148_", "u_sequencer.u_read_handshake._082_", "u_sequencer.u_read_handshake._147_",
  "u_sequencer.u_read_handshake._146_", "u_sequencer.u_read_handshake._145_", "u_sequencer.u_read_handshake._144_", "u_sequencer.u_read_handshake._143_",
  "u_sequencer.u_read_handshake._081_", "u_sequencer.u_read_handshake._142_", "u_sequencer.u_read_handshake._141_", "u_sequencer.u_read_handshake._080_",
  "u_sequencer.u_read_handshake._102_", "u_sequencer.u_read_handshake._095_", "u_sequencer.u_read_handshake._094_", "u_sequencer.u_read_handshake._140_",
  "u_sequencer.u_read_handshake._139_", "u_sequencer.u_read_handshake._138_", "u_sequencer.u_read_handshake._137_", "u_sequencer.u_read_handshake._136_",
  "u_sequencer.u_read_handshake._135_", "u_sequencer.u_read_handshake._134_", "u_sequencer.u_read_handshake._133_", "u_sequencer.u_read_handshake._132_",
  "u_sequencer.u_read_handshake._078_", "u_sequencer.u_read_handshake._131_", "u_sequencer.u_read_handshake._130_", "u_sequencer.u_read_handshake._106_",
  "u_sequencer.u_read_handshake._103_", "u_sequencer.u_read_handshake._101_", "u_sequencer.u_read_handshake._099_", "u_sequencer.u_read_handshake._097_",
  "u_sequencer.u_read_handshake._084_", "u_sequencer.u_read_handshake._093_", "u_sequencer.u_read_handshake._090_", "u_sequencer.u_read_handshake._089_",
  "u_sequencer.u_read_handshake._088_", "u_sequencer.u_read_handshake._087_", "u_sequencer.u_read_handshake._083_", "u_sequencer.u_read_handshake._092_",
  "u_sequencer.u_read_handshake._091_", "u_sequencer.u_read_handshake._086_", "u_sequencer.u_read_handshake._085_", "u_load_port.u_frame._0533_",
  "_6567_", "u_load_port.u_frame._0532_", "u_load_port.u_frame._0531_", "u_load_port.u_frame._0374_",
  "u_load_port.u_frame._0530_", "u_load_port.u_frame._0529_", "u_load_port.u_frame._0528_", "u_load_port.u_frame._0527_",
  "_6563_", "u_load_port.u_frame._0526_", "u_load_port.u_frame._0525_", "u_load_port.u_frame._0539_",
  "u_load_port.u_frame._0386_", "_6572_", "u_load_port.u_frame._0538_", "u_load_port.u_frame._0385_",
  "_6571_", "u_load_port.u_frame._0384_", "u_load_port.u_frame._0537_", "u_load_port.u_frame._0383_",
  "_6570_", "u_load_port.u_frame._0382_", "u_load_port.u_frame._0536_", "u_load_port.u_frame._0381_",
  "_6569_", "u_load_port.u_frame._0535_", "u_load_port.u_frame._0380_", "u_load_port.u_frame._0534_",
  "u_load_port.u_frame._0379_", "_6568_", "u_load_port.u_frame._0378_", "u_load_port.u_frame._0377_",
  "u_load_port.u_frame._0376_", "u_load_port.u_frame._0375_", "_6566_", "u_load_port.u_frame._0373_",
  "u_load_port.u_frame._0372_", "u_load_port.u_frame._0371_", "_6564_", "u_load_port.u_frame._0370_",
  "u_load_port.u_frame._0369_", "u_load_port.u_frame._0368_", "u_load_port.u_frame._0367_", "u_load_port.u_frame._0364_",
  "_6561_", "_6560_", "_6562_", "_6565_",
  "u_load_port.u_frame._0524_", "u_load_port.u_frame._0517_", "u_load_port.u_frame._0516_", "_6472_",
  "u_load_port.u_frame._0515_", "u_load_port.u_frame._0514_", "u_load_port.u_frame._0513_", "u_load_port.u_frame._0512_",
  "u_load_port.u_frame._0511_", "u_load_port.u_frame._0443_", "u_load_port.u_frame._0510_", "u_load_port.u_frame._0440_",
  "u_load_port.u_frame._0509_", "_6471_", "_6470_", "u_load_port.u_frame._0523_",
  "u_load_port.u_frame._0458_", "_6477_", "u_load_port.u_frame._0522_", "u_load_port.u_frame._0457_",
  "_6476_", "u_load_port.u_frame._0456_", "u_load_port.u_frame._0521_", "u_load_port.u_frame._0455_",
  "_6475_", "u_load_port.u_frame._0520_", "u_load_port.u_frame._0454_", "u_load_port.u_frame._0453_",
  "_6474_", "u_load_port.u_frame._0519_", "u_load_port.u_frame._0436_", "u_load_port.u_frame._0452_",
  "u_load_port.u_frame._0518_", "u_load_port.u_frame._0451_", "_6473_", "u_load_port.u_frame._0450_",
  "u_load_port.u_frame._0449_", "u_load_port.u_frame._0448_", "u_load_port.u_frame._0447_", "u_load_port.u_frame._0446_",
  "u_load_port.u_frame._0445_", "u_load_port.u_frame._0357_", "u_load_port.u_frame._0444_", "u_load_port.u_frame._0442_",
  "u_load_port.u_frame._0441_", "u_load_port.u_frame._0360_", "u_load_port.u_frame._0358_", "u_load_port.u_frame._0508_",
  "rebuffer11456", "u_load_port.u_frame._0435_", "u_load_port.u_gate._22_", "u_load_port.u_gate._21_",
  "u_load_port.u_gate._15_", "u_load_port.u_gate._13_", "u_load_port.u_gate._18_", "u_load_port.u_gate._20_",
  "u_load_port.u_gate._19_", "u_load_port.u_gate._17_", "u_load_port.u_gate._14_", "u_load_port.u_gate._16_",
  "u_load_port.u_gate._12_"
]
reason = "the patched synthesis clocks the error counters without their own clock gates, so buffers take the gates' places and nets; the cones that the patch changes lose their old cells"

# Bounds from the ECO's estimate (runs/release_1_1.rst): the edits add 372
# cells and remove 199, hold padding and setup repair add up to 40 buffers,
# no cell of release 1.0 moves, and the nets of the change (759 by the ECO
# stage's count) are rerouted with some of their neighbours.
[[goal]]
figure = "cells_added"
max    = 450

[[goal]]
figure = "cells_removed"
max    = 220

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1500

include = ["signoff/petrel_mrc_900.limits.toml", "signoff/petrel_mrc_900_power.toml"]
design = "eco/petrel_mrc_900.json"

[files]
synth = "build/900/petrel_mrc/metal_synth/petrel_mrc.v"
def = "build/900/petrel_mrc/metal_eco/petrel_mrc.def"
gds = "build/900/petrel_mrc/metal_eco/petrel_mrc.gds"

# RELEASE 2.1 METAL-ONLY ECO
# The start is release 2.0's final layout of this grade. Spare gates and one
# revision cell pair change nets; no cell, fill, decap or clock wire changes.
# The edits' new wiring lies on M1 to M4, but the revision bit's net reached
# M5 through one via before, and the stage reroutes a touched net whole, so
# every layer from V5 up, and the contacts, must keep their shapes.
[frozen]
start = "build/900/petrel_mrc/final/petrel_mrc.def"
keep = ["ports", "base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V0", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The edits touch 11 nets. One is the revision TIELO's new net, which holds
# that pin alone and has no wire before or after, so 10 are rerouted.
[[goal]]
figure = "nets_rerouted"
min = 10
max = 10

[[mode]]
name = "func"
sdc = ["constraints/petrel_mrc_900.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/petrel_mrc_shift_900.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "mrc_slice"
lef = "build/900/mrc_slice/views/mrc_slice.lef"
gds = "build/900/mrc_slice/final/mrc_slice.gds"
lib = { slow = "build/900/mrc_slice/views/mrc_slice_slow.lib", typical = "build/900/mrc_slice/views/mrc_slice_typical.lib", fast = "build/900/mrc_slice/views/mrc_slice_fast.lib" }
report = "build/signoff/mrc_slice_900/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_capture_fifo.read_gray", "u_capture_fifo.write_gray", "u_capture_fifo.u_channel_handshake.halt", "u_capture_fifo.u_channel_handshake.ready", "u_capture_fifo.u_core_handshake.halt", "u_capture_fifo.u_core_handshake.ready", "u_capture_writer.abort_toggle", "u_capture_writer.arm_toggle"]
reason = "capture FIFO Gray pointers, its reset handshake and the capture arm and abort toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_capture_fifo.memory"]
reason = "FIFO words are read only at entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage_1", "u_core_reset_sync.stage_2", "u_output_reset_sync.stage_1", "u_output_reset_sync.stage_2"]
modes = ["func"]
reason = "core reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["ch_rst_n"]
to = ["u_channel_reset_sync.stage_1", "u_channel_reset_sync.stage_2"]
modes = ["func"]
reason = "channel reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset synchronizers assert asynchronously, so their output reaches the synchronous resets of the core flops at once; a flop that goes metastable at that edge is held in reset for at least 32 cycles and settles long before the synchronous release"

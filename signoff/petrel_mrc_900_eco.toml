include = ["signoff/petrel_mrc_900.limits.toml", "signoff/petrel_mrc_900_power.toml"]
design = "eco/petrel_mrc_900.json"

[files]
synth = "build/900/petrel_mrc/eco_limit_synth/petrel_mrc.v"
def = "build/900/petrel_mrc/eco_limit/petrel_mrc.def"
gds = "build/900/petrel_mrc/eco_limit/petrel_mrc.gds"

# RELEASE 1.2 ECO
# The start is the released final database. The ECO adds the cones of the
# detector range limit in the output register's four sample low bits, and
# removes the gates whose outputs those cones replace.
[frozen]
start = "build/900/petrel_mrc/final/petrel_mrc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_17837_", "_17838_", "_17853_", "_17854_", "_17869_", "_17870_", "_17885_", "_17886_", "hold16800"]
reason = "the gates of the released det_data[0], [8], [16] and [24] input cones, and the hold buffer on det_data[0]'s input, drive nothing once those registers take the new cones, so the ECO removes them"

# ECO TARGETS
# From the cone analysis of the grade's patched netlist against its released
# one: 34 gates in the four new cones and up to 16 hold cells, the 9 gates that
# they replace, no cell moved, and the 123 nets at the edited pins with as many
# again for neighbours that the router moves.
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 12

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 250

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

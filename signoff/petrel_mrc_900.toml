include = ["signoff/petrel_mrc_900.limits.toml", "signoff/petrel_mrc_900_power.toml"]
design = "designs/petrel_mrc_900.json"

# Whole runs of make signoff keep their folders apart from runs made by hand, so that
# neither empties a folder whose files the other still reads.
[vars]
runs = "build/signoff"

[files]
synth = "build/900/petrel_mrc/synth/petrel_mrc.v"
def = "build/900/petrel_mrc/final/petrel_mrc.def"
gds = "build/900/petrel_mrc/final/petrel_mrc.gds"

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
report = "$runs/mrc_slice_900/report.json"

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

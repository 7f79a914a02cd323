# 900 MHZ GRADE
# SCAN
set scan(slice_chains) build/900/mrc_slice/scan_stitch/chains.rpt   ;# the slice of this grade

# Release 2.1 on release 2.0's 800 MHz top, by metal alone.
#
# The STATUS select of the response queue's bits 15:8 is net _15133_, the
# AND3 _26085_ of the kind compare and "no capture or pass response". Its only
# load is load_slew16688, the head of the buffer tree into the 24 entry bits.
# The select is gated with "the parser's code is OK", that is code[2:0] zero.
# The code flops give QN, so three spare gates of cluster 4 (23.4, 89.2 um,
# 9 um from the select and 10 um from its buffer) build select AND QN0 AND
# QN1 AND QN2.

# First NAND2: code[0] or code[1] is set
join spare_4_nand2x1_0 A u_parser.code[0]$_DFFE_PP_ QN
join spare_4_nand2x1_0 B u_parser.code[1]$_DFFE_PP_ QN

# Second NAND2: code[2] is set or the select is low
join spare_4_nand2x1_1 A u_parser.code[2]$_DFFE_PP_ QN
join spare_4_nand2x1_1 B _26085_ Y

# The buffer tree and the NOR2's inputs leave their nets
open load_slew16688 A
open spare_4_nor2x1_0 A
open spare_4_nor2x1_0 B

# NOR2 of both NANDs is the gated select, into the buffer tree
new eco21_code_set spare_4_nand2x1_0 Y spare_4_nor2x1_0 A
new eco21_select_or_code spare_4_nand2x1_1 Y spare_4_nor2x1_0 B
new eco21_status_select spare_4_nor2x1_0 Y load_slew16688 A

# Revision 0x21: bit 8 (revision bit 0) from its TIELO to its TIEHI. The
# TIELO keeps the TIEHI's former net, with no load.
swap u_revision.cells[0].u_high H u_revision.cells[0].u_low L

# Only the queue entries' bits 15:8 may take another fan-in
cones u_response_queue\.entry\[\d\]\[(8|9|1[0-5])\]\$_DFFE_PP_/D

Petrel-MRC design specification
===============================

Petrel-MRC combines up to four rereads of a sector that failed to decode into one cleaner read for the LDPC detector.
Each read is 35,840 six-bit channel samples.
For every read the engine cancels adjacent-track interference with a two-track FIR (five taps per neighbour), adapts the taps by LMS against a reference built from the own track's tentative decisions, weights the read by its servo offset and sums the four reads.
The block runs on the core clock ``clk`` at 800 MHz, with the capture front end on the channel clock ``ch_clk`` at 750 MHz.
It is built in ASAP7 as eight hardened copies of one slice (``mrc_slice``) under a top (``petrel_mrc``).

The ports, packets and register-level behaviour are in the interface specification.
This note fixes the arithmetic, the memory map, the pipeline, the internal buses, clocks, resets, floorplan, power and scan.
The Python reference model in ``model/`` follows this note bit for bit.

Sizes
-----

``POSITIONS`` (P) is a package constant in ``mrc_pkg``.
We build at P = 4, and the slice and model are written for 4 to 6.
The first synthesis of the slice gave 27,052 cells at P = 4 and 30,675 at P = 5 against the planned 26,000, so P = 4 comes nearest the planned size (runs/, first synthesis).
A pass then takes 1,120 groups.
A pass takes G + 39 cycles from the ADAPT header to the pass-end event, so its ratio to 4,480 / P is 1.035 at P = 4 (the bench's workload run), 1.044 at P = 5 and 1.052 at P = 6, over the specification's 1.05.
The figures at P = 5 and 6 come from simulating a copy of the RTL with ``POSITIONS`` changed.

============================  ==========================================
item                          value
============================  ==========================================
slices                        8, slice s owns positions 4480s to 4480s+4479
reads                         4, read r = 0..3
groups per pass               G = ceil(4480 / P): 1,120, 896 or 747
lanes in the last group       4480 - (G-1)P: P, P or 4
taps                          40 per slice, index t = 10r + 5n + (k+2)
============================  ==========================================

In the tap index, n is 0 for the left neighbour and 1 for the right, and k = -2..2 is the offset of the neighbour decision from the position being cleaned.

Arithmetic
----------

All values are two's complement unless noted. ``>>>`` is an arithmetic shift (rounds toward minus infinity) and ``sat_N`` clamps to the N-bit signed range.

Decisions are bits. A 1 is +1 and a 0 is -1.
A position outside the sector (-2, -1, 35,840 and 35,841) reads as 0, so its tap and reference terms vanish.

For read r at sector position p, with x the 6-bit sample, dL, dR and d0 the left, right and own decisions, and taps in units of 2^-8 sample steps:

================  ======================================================================  ===========
value             definition                                                              width
================  ======================================================================  ===========
tap               a[r][n][k]                                                              14, 8 fraction bits
cancel            c = sum over k of a[r][0][k] dL(p+k) + a[r][1][k] dR(p+k)               19
cleaned           y = 256 x - c                                                           19
reference         ref = 6 d0(p-1) + 12 d0(p) + 6 d0(p+1)                                  6
error             e = sat_10((y - 256 ref) >>> 4)                                         10, 4 fraction bits
gradient          g[r][n][k] = sum over the group's valid lanes of e(p) d_n(p+k)           13
update            a = sat_14(a + ((g + h) >>> step)), h = 2^(step-1) or 0 at step 0       14
short sample      z = sat_8(y >>> 6)                                                      8, 2 fraction bits
rounded sum       s = (sum over r of w_r z_r + 128) >>> 8                                 8, 2 fraction bits
output            o = max(s, -127)                                                        8, 2 fraction bits
================  ======================================================================  ===========

Ten taps at full scale reach +81,910 and -81,920, and 256 x adds at most 8,192, so the 19-bit cancel and cleaned values never overflow and need no saturation.
The error and the short sample saturate.
The rounded sum needs no saturation, because the weights sum to 256 and a short sample lies in -128..127.
It can still be -128, which the LDPC detector cannot take, since it holds each sample's magnitude in seven bits.
The output is therefore limited to -127..127.
Releases 1.0 to 1.1 sent s itself and could send -128 (0x80) on ``det_data``; the interface specification lists what each release sends.
The update rounds to nearest: a plain arithmetic shift would bias every update half an LSB low and leave the taps short of the coupling they track (about nine times the combined error of the workload case in the model).

A read that is not in the pass's read mask is taken as all-zero samples, its taps are not updated, and its weight is 0.
The step is 0 to 15 and comes with the adaptation command.

LMS loop
--------

An adaptation pass runs the groups of each slice in order, one group a cycle, with no bubble.
Group m is cancelled with taps that include the updates of groups 0 to m-3 of the same pass and no later ones.
The pipeline stages F2 (window), C (cancel and error), G (gradient) and U (update) give exactly this: group m's update is written at the end of its U cycle and first used by the C stage of group m+3.
The model applies the delay in the same way.

Each slice adapts on its own 4,480 positions with its own copy of the 40 taps.
After the pass the taps are averaged across slices, ``avg = (sum over the 8 slices + 4) >>> 3``, and the average is loaded into every slice.
Every slice therefore starts each pass with equal taps.

The final pass uses the taps as they stand, does not update them, and produces the weighted output.

Offset weights
--------------

The weights follow the four servo offsets o_r (8-bit signed) of the reads in the combine command's read mask.
Each read gets a quality q_r = 128 - min(abs(o_r), 127), which is 1 to 128, or 0 outside the mask.
Then w_r = floor(256 q_r / Q) with Q the sum of the qualities.
The remainder 256 minus the sum of the w_r is added to the largest of these floored w_r, the lowest read index winning a tie.
The weights are 9 bits and always sum to exactly 256, so one read alone gets 256 and three equal reads get 86, 85 and 85.
The top computes them by a sequential divide when the combine command starts.

Memory map
----------

A 64-bit sample word packs ten samples in bits 59:0, sample 0 in bits 5:0. Bits 63:60 are zero.
Sector word W of read r (W = 0..3583) belongs to slice s = floor(W / 448) as slice word w = W mod 448.
It is stored in sample bank (w + r) mod 7 at address 64r + floor(w / 7).
The four reads of one word index are then in four different banks and can be read in the same cycle.
Addresses 64r + 64 and above of read r's range are never used.

The decision bank (bank 7) holds three regions of 71 words: own track from address 0, left neighbour from 72 and right neighbour from 144.
Region word j of slice s holds the 64 positions from 4480s - 2 + 64j, position 4480s - 2 + 64j + b in bit b.
The controller sends a track as 560 words, word i holding positions 64i to 64i+63 in bit order.
Since 4480 is a multiple of 64, region word j of slice s is ``{ctl[70s+j][61:0], ctl[70s+j-1][63:62]}``.
The loader keeps the top two bits of the previous word as a carry, cleared at the start of each track, and writes each controller word i as region word i mod 70 of slice floor(i / 70).
Word i = 70t with t > 0 is also region word 70 of slice t-1 (the halo), written by a second bus write.
After word 559 the loader writes ``{62'b0, carry}`` as word 70 of slice 7.

Pass schedule in a slice
------------------------

Group g covers local positions gP to gP+P-1; lanes at 4480 and above are invalid (the last group at P = 6).
A group needs the samples of its P positions for each read, decisions of both neighbours at gP-2 to gP+P+1 and own decisions at gP-1 to gP+P.
Local position q of read r is sample q mod 10 of slice word floor(q / 10).
A group spans at most two words, and a new word index is needed at most once a cycle (at P = 6), so the slice fetches the four reads' next word in one access of four banks per cycle ahead of use.
The decision bank is read one region word at a time, round robin over the three tracks, ahead of use.
An invalid lane reads no bank word past 447, adds nothing to a gradient and sends no result.

Stages:

======  =================================================================================
stage   work
======  =================================================================================
F0      bank addresses and enables registered
F1      bank read into registers at the macro pins
F2      window select: P samples of each read, P+4 decisions of each neighbour, P+2 own
C       cancellation, cleaned samples and errors
G       gradients of the 40 taps (adaptation) or short samples (final pass)
U       tap update (adaptation)
W1, W2  weight products, sum, rounding and saturation (final pass)
======  =================================================================================

Internal buses
--------------

Three buses join the west region, the slices and the east region, each with one register stage (a hop) in every channel.
The channels are numbered 0 to 8 from the west: channel 0 lies between the west region and slice 0, channel k+1 east of slice k, and channel 8 beside the east region.
Slice k takes its inputs from the registers of channel k and drives its outputs into channel k+1.
Every slice port is registered inside the slice.

Broadcast bus ``bc`` (west to east, 82 bits):

=========  =====  ==============================================================
field      bits   use
=========  =====  ==============================================================
valid      1
op         3      0 write, 1 tap load, 2 pass start, 3 tap read
slice      3      write: target slice. Tap read: the slice to read
bank       3      write: 0 to 6 sample banks, 7 decision bank
addr       8      write: bank address. Tap load: tap index
data       64     write: word. Tap load: tap in 13:0. Tap read: bit 0 reads all slices. Pass start: see below
=========  =====  ==============================================================

Pass start data: bit 0 final pass, bits 7:4 read mask, bits 11:8 step, and the weights w0 to w3 in bits 20:12, 29:21, 38:30 and 47:39.

Result bus ``res`` (west to east): valid, kind (0 result, 1 tap sum), busy, lane mask (P bits) and 8P data bits.
A result beat carries one group's outputs, lane l in bits 8l+7:8l.
A tap-sum beat carries the running sum (17 bits) in data 16:0 and the tap index in 22:17.
Busy is the OR of the slices' busy flags, built hop by hop.

Return bus ``rt`` (east to west, 29 bits): valid, kind (0 credit, 1 tap load, 2 tap value, 3 done), slice (3), index (6) and data (17).
A credit lets slice ``slice`` send one final-pass group. A tap load sets tap ``index`` in every slice as it passes.
Tap values and done are for the west end alone.

Slice ports:

===============================  =====  ==============================================
port                             dir    use
===============================  =====  ==============================================
clk, rst_n                       in     rst_n is a synchronous reset from the hop chain
slice_id[2:0]                    in     tied at the top
bc_valid .. bc_data              in     broadcast bus from channel k
rt_valid, rt_kind, rt_slice,     in     return bus from channel k+1
rt_index, rt_data
res_valid, res_busy, res_mask,   out    results and busy into channel k+1
res_data
tap_valid, tap_data[13:0]        out    taps for the hop adder in channel k+1
scan_en, scan_in[3:0]            in
scan_out[3:0]                    out
===============================  =====  ==============================================

Tap read
~~~~~~~~

A tap read streams the 40 taps in index order, one a cycle.
Slice k presents tap i on ``tap_*`` exactly TAP_READ_LATENCY + i cycles after the tap-read op is in its input register (TAP_READ_LATENCY = 2); a slice not selected drives tap_valid high with data 0 at the same times.
The west end puts tap-sum beat i, with a zero sum, into channel 0 exactly TAP_READ_LATENCY + 1 + i cycles after it put the tap-read op there, so beat i is in channel k's register while slice k presents tap i.
Channel k+1 adds slice k's tap to the beat, so beat i leaves channel 8 with the sum over the selected slices.
The hop asserts that a tap-sum beat and ``tap_valid`` always come together.
The east end turns each sum into a tap load (reading all slices: the average) or a tap value (one slice: the raw tap) on ``rt``.

Output gather and credits
~~~~~~~~~~~~~~~~~~~~~~~~~

In the final pass each slice sends a group only against a credit tagged with its number.
The east end sends slice 0's G credits, two idle credit cycles, slice 1's, and so on, never more credits in flight than its FIFO has free entries.
Because slice k+1 is one hop nearer the east on both ``rt`` and ``res``, its round trip is two cycles shorter than slice k's.
The two idle cycles keep slice k+1's first beat behind slice k's last, so a hop never sees a local and a through result in one cycle, which each hop asserts.
The FIFO holds the longest round trip (slice 0's) plus two beats, and a width converter takes P samples a beat (fewer in a partial beat) and gives four a cycle on ``det_*``.
The output limit is placed in the width converter, ahead of the ``det_data`` register: every byte of 0x80 becomes 0x81 in both words that can load it (the next four samples of the buffer and the skid word).
The slices, the result bus and the FIFO still carry s, and ``det_ready`` steers the same two words as before.

Pass completion
~~~~~~~~~~~~~~~

Each slice raises busy from the cycle it takes a pass start until its last tap update (adaptation) or last result (final pass).
Because a slice's busy flag and the pass start travel the same number of hops, all slices' busy flags reach the east end in the same cycles.
The east end sends ``done`` on ``rt`` when busy falls after an adaptation pass, and after the sector's last output sample leaves on ``det_*`` in the final pass.

Clocks
------

``clk`` is the core clock (1.25 ns) for everything but capture, and ``ch_clk`` (1.3333 ns) clocks the capture front end.
They are asynchronous. The only crossings are the capture FIFO's Gray pointers, its reset handshake and the capture controls, each through ``mrc_sync``, and each reset through ``mrc_reset_sync``.

In scan shift both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` high.

Resets
------

``rst_n`` (core) and ``ch_rst_n`` (channel) are asserted asynchronously and released through ``mrc_reset_sync``.
Every other flop uses a synchronous reset, because no ASAP7 scan flop has an asynchronous one.
The core reset travels with one register per channel, so slice k leaves reset k+1 cycles after the west region.
``test_mode`` bypasses the reset synchronizers.

Capture FIFO reset handshake.
Both Gray pointers leave every reset at zero and equal.
A reset of either side starts a handshake: the side in reset stops, the other side sees this through ``mrc_sync``, stops, clears its own pointers and acknowledges; the side in reset then clears its pointers and, once its reset has ended, releases; the other side waits two cycles more so that its pointer synchronizer has settled, and resumes.
A side holds its pointers at zero for as long as it waits for the other side's release, so a side that powers up waiting, and is not reset itself, still resumes from zero.
The core side waiting for a channel side held in reset opens ``s_axis`` all the same, and the parser holds a CAPTURE for 31 cycles of that wait before it refuses it, so a CAPTURE sent as the channel reset ends is still armed.
A pointer changes by more than one Gray step only while the other side is stopped and ignores it, so the single-step rule holds at every sampled instant.
A capture in progress when either reset is seen ends with an error event, and no word written before the reset reaches a bank after it.

Clock tree
----------

``clk`` enters on the west edge and runs on a wide-rule trunk to the middle of the block.
From there a balanced tree with equal wire length and equal buffer count on every branch reaches the eight slice clock pins, the channels and both end regions, with its buffers in the channels.
A trunk tapped in turn from the west would spread the slice pins by about 400 ps at SS and would not track across corners.
The skew target is 100 ps over every core-clock register and macro clock pin of both levels, measured flat: about 40 ps inside a slice, 30 ps between slice clock pins, and the top's own registers balanced to the slices' insertion delay.
The banks stay on the slice's balanced tree (from release 3.0 each through a clock gate of its own), and hold repair pads their address, data and control inputs with delay cells in the pin channels.
``ch_clk`` enters on the north edge and stays in the capture region.

Port budgets count from the mean clock arrival at the block's registers.
The SoC's tree balances that arrival with its neighbours', so the insertion delay does not eat into the 680 ps controller budgets.
The timing abstract gives the insertion delay for integration.

Floorplan
---------

The outline is about six times as wide as it is tall, about 920 x 148 um at the first plan: a west region of about 40 um for capture, parser, loader, weights and the reset root, eight slices of about 96 x 140 um in one row with 12 um channels between them, and an east region of about 20 um for the output FIFO and width converter.
Data flows west to east, from the channel pins at the north-west corner to the detector pins at the south-east corner.
Channel samples and ``ch_clk`` enter on the west third of the north edge, the detector output leaves on the east third of the south edge, and the controller streams, core clock, resets and test ports use the west edge.

Inside a slice, four macros sit in the north half and four in the south half, each half as two facing pairs (a mirrored macro with its pins east beside an unmirrored one with its pins west) around a 12 um pin channel.
The pin channels hold the cells nearest the bank pins (read registers, some window word registers and the banks' hold buffers).
The placer's density in each channel, and 4 um into the band, is capped at 35%, because each channel also carries some 270 bank nets to the band and filled to 50 to 67% it left detailed routing short of tracks at the channel mouth.
The datapath fills the band between the halves, about 54 um tall, which must stay near 65% density before the tree.
Slice inputs are on the west edge and outputs on the east edge, on M4.

The slice utilization of the specification is standard-cell area, taps included, over the slice core less the macros' footprints, and is set to 52% at the outline's resize.
Sign-off's utilisation_pct counts the macros too, so it reads higher; both figures are reported.

Power and layers
----------------

Slices route M1 to M5, with M1/M2 rails, M3 and M5 straps and power pins on M5.
The top routes signals up to M7, over the slices on M6 and M7, and carries power on M8 and M9, fed from flip-chip bumps modelled as sources on the M9 straps at a 50 um pitch per rail.
The static IR drop budget of 2.5% per rail is split 0.6% inside a slice and 1.9% from the bumps to the slice pins and the top's own cells, at an estimated 2 mW for each SRAM.

Scan
----

Full scan: every functional flop is a scan flop with a synchronous reset.
Only the reset synchronizers and the FIFO pointer synchronizers are non-scan.
Each slice has four chains (slice k owns chains 4k to 4k+3), and the top has chains 32 to 35, chain 32 on ``ch_clk`` alone.
No chain exceeds 1,500 flops and none ends on a synchronizer's first stage.
Chains are stitched by location after the first global placement.
A slice's chains reach the top's scan ports through plain flops in the hops, one in each channel from 0 to k on the way in and from k+1 down to 0 on the way out, so no scan stage is longer than a slice and a channel.
These 320 flops are in the RTL (``mrc_hop``) and count into the chain lengths.
Every clock gate takes ``scan_en`` as its test enable.

Spare cells, revision cells and decap
-------------------------------------

Both levels carry spare cells so that a later release can change the function by metal alone.
A cluster holds two INVx2, one BUFx2, two NAND2x1, two NOR2x1, one AOI21x1, one OAI21x1, one AOI22x1, one XOR2x1, two SDFHx1 scan flops and one TIEHI and one TIELO (15 cells, 7.07 um of row, laid in two rows).
NAND inputs are tied high and all other inputs low, through the cluster's own tie cells, and every output is open.
The flops have D tied low, their clock pin on the level's core clock, and their scan pins on the level's chains.
Clusters within 40 um of a top register on ``ch_clk`` (the capture region) hold two more scan flops on ``ch_clk``, on chain 32.
Every spare is named ``spare_K_KIND_I`` (K the cluster) and is placed and fixed right after the first global placement, before the chains are stitched and before the tree is built, so the flops are sinks of their clock's tree from its first build.
Gates and tie cells are dont_touch; the flops stay free, so that the tree builder can drive them.

With these kinds, a metal-only change maps as follows:

- an inverted or buffered copy of a net: INVx2, BUFx2
- a gate of two to four inputs, or a mux built from two: NAND2, NOR2, AOI21, OAI21, AOI22
- a compare or parity bit: XOR2
- a pipeline stage or a state bit: a spare flop of the right clock, whose clock and scan wiring already exist, with D moved from the tie net to the new logic

An unused input is left on its tie net, and a changed input is taken off it by wires and vias alone.

The clusters stand on a regular grid over each standard-cell strip of a level (the gaps between the macro columns, cut where they cross the gaps between the macro rows).
A strip of width w and height h gets nx by ny clusters at the centres of equal grid cells, the fewest for which w/(2 nx) + h/(2 ny) stays within 36 um.
That is the 40 um reach from any register to a spare flop of its clock, less 4 um for half a cluster once it is legalized.

=============  ==========================  =================  ========  ======================
level          strip                       size (um)          clusters  farthest register
=============  ==========================  =================  ========  ======================
slice          band between the halves     92.9 x 63.0        2 x 3     33.0 um
slice          four pin-channel pieces     10.0 x 43.0        1 each
top            west region and channel 0   51.0 x 156.6       1 x 8     34.9 um on ``clk``,
top            channels 1 to 7             10.0 x 156.6       1 x 3     23.5 um on ``ch_clk``
top            channel 8 and east region   31.0 x 156.6       1 x 4
=============  ==========================  =================  ========  ======================

That gives 10 clusters (150 cells, 20 flops) in a slice and 33 at the top.
At the top the clusters that reach a capture register take ``ch_clk`` flops too, which is four or five clusters depending on where placement puts the capture registers (505 cells with 10 ``ch_clk`` flops at 800 MHz, 503 with 8 at 900 MHz).
The farthest distances are release 2.0's at 800 MHz (``make check-spares``).
The spares are 150 of about 29,500 cells in a slice (0.5%) and 505 of about 32,500 at the top (1.6%), and 1,705 in the block.
They are counted apart from the design's cells in every size and utilization figure, and never toward the 222,000-cell estimate.

The design revision (interface specification) comes from 16 tie cells behind ``mrc_revision``, a TIEHI and a TIELO for each bit, with the bit's net on one of them.
They are placed and fixed in a block of two rows in the west region, at the centre of the response queue's cells, and are dont_touch, so that a metal-only release changes a bit by moving its net to the other cell.

Decap is placed after global routing and before detailed routing.
The switched charge sets what would be needed: a level that draws P at TT switches at most P / (V f) in a cycle, 68 pC for the slice's 38.2 mW and 20 pC for the top's own 11.1 mW (316.8 mW less the slices' 305.7 mW), and holding one cycle's droop to 5% of 0.7 V would take 1.9 nF and 0.57 nF.
The kit's decap cells hold about 0.6 fF for each gate finger, estimated from the input capacitance of INVx1 at TT, so the row space, not that demand, sets the amount.
Half of the free sites of each level are kept for functional ECOs, so decap goes into the 10.8 um bins whose cell power is at or above the level's mean, on at most half of each gap's sites, from the gap's west end.
In release 2.0 at 800 MHz that is 2,549 cells (5,536 fingers, about 3.3 pF as estimated) in 22 of 78 bins of the slice, 7.4% of its free sites, and 14,178 cells (88,293 fingers, about 53 pF) in 117 of 453 bins of the top, 13.1% of its free sites (900 MHz: 1,858 and 14,190 cells).
The TT power figures are sign-off's, with the SRAM's estimated 2 mW, so the sizing is an estimate.
The kit's decap cells are spacers, so every stage after placement deletes only plain fillers, and the spare-cell check counts the decap cells of each level's routed and final layouts.

Release 2.1: a metal-only change
--------------------------------

Release 2.1 changes the release 2.0 top of each grade by metal alone, and the slices are not touched.
The revision becomes 0x21, and bits 15:8 carry it only in a STATUS response with code OK, so that those bits of every other response stay free for error detail (interface specification).
In the RTL that is one term: the response queue's STATUS select of bits 15:8 also needs ``parser_code[2:0] == 0``.
The parser's codes all fit in bits 2:0, and its upper code flops hold zero from the first header on, so three bits decide it.
The RTL change was first made on a copy of the 2.0 sources, so that the project could still build release 2.0 byte for byte, and the mainline sources now hold it.

In both grades' netlists the select is the output of one AND3, which drives a buffer tree into the 24 entry bits 15:8 of the queue, and the code flops give QN, so

    select' = select AND QN(code[0]) AND QN(code[1]) AND QN(code[2])
            = NOR2(NAND2(QN0, QN1), NAND2(QN2, select))

takes two NAND2 and one NOR2 of one cluster.
Cluster 4 of the top is the nearest to the select's path at both grades: from the AND3 through the cluster to the buffer is 19 um at 800 MHz and 25 um at 900 MHz.
Bit 8 of the revision (bit 0 of ``mrc_revision``) swaps nets between its TIELO and its TIEHI, so that both keep a net.
The paths through the new gates start at the parser's flops and end at the queue entries, with more than 470 ps of setup slack at 800 MHz and 480 ps at 900 MHz, so the ECO cannot reach the binding paths (runs/, release 2.1).

Release 2.1.1: the mainline after the metal ECO
-----------------------------------------------

Release 2.1.1 changes no layout.
The mainline sources take release 2.1's function, and releases 2.0 and 2.1 are rebuilt from release 2.1's commit, each grade in a folder of its own, and held to their DEF and GDS checksums.
The mainline's flow, settings and RTL can then change for the next base and the derivative without moving a released layout.

The revision is the macro ``MRC_REVISION``, which each top design file sets under its defines (``8'h21`` in release 2.1.1, ``8'h30`` in release 3.0, ``8'h31`` in every configuration from release 3.1), and ``mrc_revision`` has no default for it, so a design file without it stops the build.
The bench compares the revision with its own ``EXPECTED_REVISION`` from the bench defines, never with the RTL's value.
A later base or derivative sets its revision in its design file alone.

The top's hand-off Liberty stays the router's model.
OpenSTA's writer was tried for it, because the router's leaves out paths through a cell's arc from one output to another, but OpenSTA's sets the SDC's derates aside and writes no early arcs, which misses the arc check by far more (integration notes, Hand-off views).
The slice's model, which every build of the top reads, is the router's in any case.

Narrow derivative
-----------------

A second SoC has a slot about four times as wide as it is tall, between the same neighbours: the read-channel front end to the north and the detector to the south.
The narrow derivative fills it with release 2.1's function, built from the mainline RTL of its release (2.1-narrow) with the revision 0x21 that each design file then set in ``MRC_REVISION``, at 800 MHz.
Its levels are ``mrc_slice_narrow`` and ``petrel_mrc_narrow`` (modules ``mrc_slice`` and ``petrel_mrc``).
The die area may be at most 14,500 um2 for the slice and 150,500 um2 for the top, and every other target is release 2.0's.
Ports, budgets, clocks, resets, scan, spare cells and decap follow the sections above, and this section fixes what changes: the floorplan of both levels, the pins, the supply grid's detail and the clock insertion aim.

Slice
~~~~~

The slice is 75.6 x 183.6 um (1,400 sites by 680 rows, 13,880 um2).
Its eight banks (16.72 x 42.0 um) stand in two columns of four at the west and east edges, and the standard cells fill the 42.16 um band between the columns.
The west column is mirrored so that its pins face east, and the east column keeps its pins west, so every bank faces the band.
The decision bank feeds the widest window registers, so it stands in a middle row.

======  =======  ===========  ====================
column  x (um)   orientation  banks from the south
======  =======  ===========  ====================
west    0        MY           0, 2, 4, 6
east    58.88    R0           1, 3, 7, 5
======  =======  ===========  ====================

The bank rows are at y = 2.64, 48.0, 93.36 and 138.72 um, 45.36 um apart.
That pitch is 21 times 2.16 um, a whole number of rows (0.27 um) and of M4 tracks (0.048 um), so the bank pins sit on M4 tracks and every gap meets the rails alike.
The rows stop at the columns, and the gaps below, between and above the banks hold no row, so the ports' wires cross the columns there.

A port takes every second M4 track of a gap, keeps three tracks from a bank edge and from the die edge, and stays 1.5 pitches from each strap of the gap's supply pair.
That leaves room for 23 to 29 ports a gap, 134 on each edge.
The 121 inputs and 57 outputs are shared out in name order by room, and ``clk`` goes to the middle gap (y = 91.5 um), nearest the centre of the band:

===  ================  ======  =========  ====  ======  =======
gap  y (um)            height  M4 tracks  room  inputs  outputs
===  ================  ======  =========  ====  ======  =======
0    0 to 2.64         2.64    55         23    20      9
1    44.64 to 48.00    3.36    70         29    26      13
2    90.00 to 93.36    3.36    70         29    27      12
3    135.36 to 138.72  3.36    70         29    26      12
4    180.72 to 183.60  2.88    60         24    22      11
===  ================  ======  =========  ====  ======  =======

Inputs are on the west edge (x = 0) and outputs on the east edge (x = 75.6 um), all on M4 and only inside these bands.
Each port's wire crosses one column, so a middle gap carries at most 27 wires across it, under a fifth of its 70 M4 and 87 M2 tracks.

The banks and gaps set the height, and the utilization sets the band's width.
The first placement, at 1,440 sites (77.76 um), held 4,310 um2 of cells and taps, 49.8% of the die less the banks' footprints (8,658.8 um2).
At 1,400 sites the same cells read 4,309.5 um2 over 8,262.2 um2, 52.2% against the 52% target.
The width is also a multiple of 0.432 um, so that the east pins sit on the top's M4/M5 grid.
The core of this utilization is the whole die less the banks, because the gaps over the columns belong to it.
Sign-off's utilisation_pct counts only the rows' extent as core and reads 135.8%, which is not a bar.

The bank pins enter the band along the whole height of each column.
A partial blockage caps the placer's density at 35% over a 6 um strip of band beside each column, for the cells nearest the bank pins and the banks' hold buffers.

The supply pins are the M5 straps alone, at the main slice's 5.4 um pitch, which gives 14 VDD straps across the width against 17.
The band's rails do not reach under the straps over the banks, since no row crosses a column.
One M4 VDD/VSS pair in each gap (0.024 um wide, 0.072 um apart, repeated at the bank pitch from y = 0.924 um) joins those straps to the band's grid.

The four chains hold 833 to 834 flops each.
The scan inputs come late in name order and share the north gap, so a chain can start some 90 um from its port, and each scan input drives a port buffer placed at the port.

The band is one spare-cell strip of 40.2 x 183.6 um.
Five clusters would leave a register 20.1 + 18.4 = 38.5 um from a spare flop, so the strip takes six (20.1 + 15.3 = 35.4 um): 90 cells with 12 flops.

Top
~~~

The top keeps one row of eight slices and the nine 12 um channels.
The end regions keep their contents in a taller outline, so they narrow to about 35 um in the west and 17 um in the east.
Slice 0 starts after the west region and channel 0 (47.0 um), placed on the 0.048 um M4/M5 grid at 47.04 um, and the slices follow at 87.6 um (a slice and a channel, 1,825 grid steps), so every channel is exactly 12 um.
The width is slice 7's east edge plus channel 8 and the east region, 764.84 um, rounded up to the site.
The height is the slice with 4 um above and below, 191.6 um, rounded up to the row.

==================  ===================================
item                value
==================  ===================================
outline             764.856 x 191.700 um, 146,623 um2
                    (limit 150,500), 3.99 to 1
slices              x = 47.04 + 87.6 k um, y = 4.032 um
west region         0 to 35.04 um
channel k           35.04 + 87.6 k to 47.04 + 87.6 k um
east region         747.84 to 764.856 um (17.016 um)
==================  ===================================

Each hop has a placement region over its channel, as in the main product.
The east region's placement region starts 2.0 um east of channel 8 and holds the output FIFO, the width converter and the detector port's reset synchronizer.
The logic that hop 8 and the FIFO share belongs to neither region, and with the two boxes touching it went above and below slice 7.

The pins keep the main product's sides and layers.
The channel samples and ``ch_clk`` are on M7 over the west region, in the west third of the north edge, and the detector ports on M7 over the east region, in the east third of the south edge.
Every other port is on M4 on the west edge in release 1.0.1's order from south to north, and the east edge has none.
A port takes the first free track at or after its planned place, at least two track pitches and half a strap width from every M7 supply strap.
The integration notes (Narrow derivative) give the positions.

The clock tree is the main product's.
The narrow slice's registers sit 178.8 ps (SS) and 103.6 ps (FF) behind its clock pin when it is timed alone, so ``cts(slice_insertion)`` aims at 179 and 95 ps, the fast aim 9 ps lower as release 2.0's flat timing read it.
Each register group of the top then lands at the mean slice-pin arrival plus the aim.

The top's spare-cell strips are 191.1 um tall, so the west region with channel 0 (46.0 um wide) takes 8 clusters, each of channels 1 to 7 takes 4 and channel 8 with the east region (28.1 um) takes 5, 41 in all (623 cells, 8 of the flops on ``ch_clk``).

Supply and IR drop
~~~~~~~~~~~~~~~~~~

The top's grid keeps the main product's layers and pitches, and the bumps stand at a 50 um pitch in three rows.
The IR budget keeps its split of 0.6% in a slice and 1.9% at the top.
Sign-off loads each slice on one row of its M5 straps at mid height, and the narrow slice has about 14 strap pairs there against 17, so each pair carries more of the slice's current.
The top's share reads 1.891% of its 1.9% (an estimate, from the sign-off run of ``petrel_mrc_narrow``), and with the slice's 0.15% the two levels come to about 2.04% of the 2.5% budget.
The drop grows with the current, so about half a percent more current in the slices would take the top's share past its limit.

Release 3.0: a lower-power base
-------------------------------

Release 3.0 is the third base of the main product at 800 MHz.
It does release 2.1's work on less power and is a drop-in for it: the outline (911.088 x 157.140 um), pins, slice footprint, supplies, bumps, clocks, modes, port budgets, scan chains, spare cells, decap and targets are release 2.1's, and the revision is 0x30.
The specification locks two power goals at TT over the whole workload run: at most 195 mW for the block and 23.0 mW for a slice, where release 2.1 drew 316.7 and 38.2 mW.

Release 2.1's sign-off runs split a slice's power as follows (``flow/power_groups.py``, from each run's instance report and activity):

==================================  ===============
slice group                         mW
==================================  ===============
banks' clock pins                   17.22
banks' fixed estimate               16.00
window                              1.35
banks' other pins and leakage       1.06
clock tree                          0.94
unnamed logic                       0.58
cancel, canceller and CSA           0.34
repair buffers                      0.31
every other group                   under 0.13 each
slice                               38.21
==================================  ===============

The block's 316.69 mW is the eight slices' 305.69 mW and the top's own 10.99 mW, of which the clock tree takes 3.32, the repair buffers 2.26, the hop bus registers 1.34, capture 1.09, the east end 1.08, and the parser and response queue 0.87.

Each bank's Liberty view charges 1.345 pJ on every clock edge whatever ``ce_in`` does, which is 2.152 mW a bank at 800 MHz and 17.22 mW for the eight.
The fixed 16.00 mW is the limits' 2.0 mW a macro and does not follow activity, so the clock pins are what can move.
The workload runs 66,499 ns (53,200 cycles), and every bank clock pin toggles 106,399 times in it, but a sample bank is accessed in only 1,280 cycles and the decision bank in 1,065.
Clocked only in its access cycles, the slice's banks take 7 x 1,280 + 1,065 = 10,025 cycles of two edges at 1.345 pJ over 66,499 ns, 0.41 mW.
A slice then draws 38.21 - 17.22 + 0.41 = 21.4 mW and the block 8 x 21.4 + 11.0 = 182.2 mW, 1.6 and 12.8 mW inside the goals.
These are estimates: they rest on the SRAM's typical-only view and leave out the gate cells.
The 3.0 layouts, with the datapath gates below as well, draw 19.33 mW a slice and 165.8 mW for the block (runs/, release 3.0).

Bank clock gates.
Each bank (``mrc_bank``) clocks its SRAM through a gate of its own (``mrc_clock_gate``), enabled by the bank's ``ce_in`` from F0, with ``scan_en`` as the test enable.
A cycle without an access has no edge at the bank, an access is unchanged, and the read data holds until the next access instead of going unknown.
In the slice's tree each gate takes its bank's place as a sink, beside the bank on a register leaf's input net and sized to the leaf buffer's delay, so the bank pins stay in the skew budget (flow notes, Stages).

Datapath clock gates.
With the banks gated, the slice's next terms were the window (1.31 mW), the clock tree (0.85 mW) and the cancel stage (0.34 mW), whose registers were clocked in every cycle although they load only around an access or a group.
Five more gates, each with ``scan_en`` as the test enable, clock them only when they can load:

==================  ======================================================  ==================================================
gate                registers                                               enable
==================  ======================================================  ==================================================
``u_read_gate``     bank read registers (484 flops)                         reset, or any bank enabled in the cycle before
``u_held_gate``     held samples (192)                                      a fetching group at F2, the register's own load
``u_word_gate``     decision words (383)                                    a word landing, or a shifting group at F2
``u_stage_c_gate``  stage C registers                                       reset, the cycle after any window input has
                                                                            loaded, or three cycles after a pass start or issue
``u_cancel_gate``   errors and stage G registers (318)                      reset, or the cycle after stage C or the taps
                                                                            have loaded
==================  ======================================================  ==================================================

A bank's output now changes only at an edge where its ``ce_in`` is high, so loading the read registers in the cycle after any access keeps them exactly one cycle behind the banks, as before.
The stage C registers must keep following their inputs between passes, because a final pass start clocks the weighting with the errors formed from them, and its result reaches ``res_data`` a cycle later with ``res_valid`` low.
Their enable therefore covers every input of the window select: the read, held and word registers and the pass settings one edge after their own enables, and the F2 fields three edges after a pass start or an issue.
The argument takes ``slice_id`` as constant, which the top ties.

Response queue.
The queue keeps its fill as a thermometer code, whose two next values are shifts formed from the fill and the enqueue alone, and ``m_axis_tready`` only selects between them (from release 3.1).
No input port then reaches an adder ahead of its first register.
The router's timing-model writer drops arcs from one cell output to another, such as a full adder's carry to sum, and that arc was behind the ``m_axis_tready`` miss in the views' arc check (integration notes, Checks of the views).

The top.
The top's own cells draw 11.0 mW, 1.34 mW of it in the hop bus registers.
Gating the hops' data fields would need a top tree stage that takes gates as sinks, and it could save at most about 1.3 mW of the 195 mW goal, which the slices' gates meet without it.
The hops and the top's tree are therefore unchanged in release 3.0 (design review, P2 and P3).

Layout.
The global-route stage's setup repair takes only the ends below its margin, and the slice's ECO stage gives setup slack above its own 17 ps margin back for power; the top sets no recovery margin, because there the router's recovery sized the whole level and cost 37.8 ps on ``det_valid`` at sign-off (flow notes, ECO).
Release 3.0 is commit d8ebb78, from which its own ``make signoff`` rebuilds it (flow notes, Releases).

Release 3.1: command and reset mends
------------------------------------

Release 3.1 is release 3.0 with three RTL mends, laid out again at both levels, and the revision 0x31.
It is a drop-in for release 3.0: the outline, pins, slice footprint, supplies, bumps, clocks, modes, budgets, scan chains, spares, decap, targets and power goals are unchanged.

The mends concern the refusal codes of commands cut or lengthened at their header, a held channel reset, and the capture FIFO's pointers after ``rst_n`` alone.
The interface specification states the mended behaviour (Commands, Requests that meet, Resets).
The response queue's fill became a thermometer code (Release 3.0, Response queue).
The slice's RTL is unchanged, and its layout is release 3.0's byte for byte; the top is laid out again from its new netlist.
``make signoff`` builds and signs off release 3.1 from the mainline.
The mainline's 900 MHz and narrow configurations build the same RTL with revision 0x31, but no release is made from them, and releases 2.0, 2.1 and 2.1-narrow are rebuilt from their own commits (flow notes, Releases).

Slice port budgets
------------------

Every slice input comes from a hop register in the channel beside the slice, through about 15 um of M4, into the slice's input flop, and every output flop drives the next channel's hop register the same way.
The slice's budgets follow from that hop:

- Input, late: the hop register's clock-to-output (103 ps, SS, RVT) plus 40 ps of hop-to-slice clock skew, less 12 ps that the SDC's BUFx2 driver already counts, is about 131 ps, so 0.14 ns.
- Input, early: the hop register's fastest clock-to-output (33 ps, FF, LVT) less 20 ps of skew and 5 ps for the driver stays above zero, so 0.0 ns.
- Output, late: the hop register's setup (40 ps), the wire (1 ps) and 40 ps of skew make 81 ps, so 0.09 ns.
- Output, early: the hop register's hold (3 ps) and 20 ps of skew, so -0.025 ns.

The rest of the period is the slice's own, so each port needs only its flop and a buffer inside the slice.
The derivation holds unchanged for the 900 MHz grade, because none of its terms depends on the period.

Stage margins
-------------

Each stage repairs setup against a margin that shrinks as the wiring becomes known, so the slack it reports, less its margin, should land within 40 ps of sign-off's.
The settings files of the flow hold the values.

=================  ================================  =================================
stage              setup margin                      hold margin
=================  ================================  =================================
synthesis          5% extra late derate (about 60    none
                   ps on a full-period path)
placement          0 ps, ideal clocks                none
clock tree         15 ps                             10 ps slice, 5 ps top
global route       10 ps                             10 ps slice, 5 ps top
detailed route     0 ps (no repair)                  none
ECO recovery       17 ps, slice (release 3.0)        none
=================  ================================  =================================

Placement keeps no extra margin because its ideal clocks already leave out the skew and the wire of the clock tree.
The clock-tree and global-route margins cover the detour and the coupling that only detailed routing shows.
The slice keeps 10 ps of hold margin because flat timing at the top sees block hold 4 to 6 ps worse than the slice alone.
The ECO stage's power recovery gives away every ps of setup slack above its margin, so it keeps its own (flow notes, Stage margins).

Petrel-MRC interface specification
==================================

Petrel-MRC takes channel samples from the read-channel front end, configuration and decisions from the controller fabric, and streams combined samples to the LDPC detector.
Firmware drives it with command packets on ``s_axis`` and reads responses and events on ``m_axis``.
A typical retry captures up to four reads, loads the own track's and both neighbours' decisions, runs a few adaptation passes and then one combine pass, which streams the sector to the detector.

Ports
-----

==================  =====  ==========  ==========================================================
port                dir    clock       use
==================  =====  ==========  ==========================================================
clk                 in                 core clock, 800 MHz
rst_n               in     async       core reset, active low
ch_clk              in                 channel clock, 750 MHz, asynchronous to clk
ch_rst_n            in     async       channel reset, active low
ch_sample[23:0]     in     ch_clk      four 6-bit samples, lane 0 (bits 5:0) earliest
ch_valid            in     ch_clk      the beat on ch_sample is valid
ch_sector[3:0]      in     ch_clk      one-hot lane of the first sample after the sync mark
s_axis_tdata[63:0]  in     clk         command packets
s_axis_tvalid       in     clk
s_axis_tlast        in     clk         last word of a packet
s_axis_tready       out    clk
m_axis_tdata[63:0]  out    clk         responses and events
m_axis_tvalid       out    clk
m_axis_tlast        out    clk
m_axis_tready       in     clk
det_data[31:0]      out    clk         four 8-bit combined samples, lowest byte earliest
det_valid           out    clk
det_ready           in     clk
scan_en             in                 scan shift enable, 0 in functional mode
test_mode           in                 1 in test, 0 in functional mode
scan_in[35:0]       in                 scan chain inputs
scan_out[35:0]      out                scan chain outputs
==================  =====  ==========  ==========================================================

``s_axis``, ``m_axis`` and ``det_*`` follow the AXI4-Stream rules: a word moves in a cycle where valid and ready are both high, and valid, once high, stays high with the word unchanged until it moves.
``m_axis_tvalid`` and ``det_valid`` never wait for ready.

Samples are 6-bit two's complement on ``ch_sample`` and 8-bit two's complement with two fraction bits on ``det_data``.

Channel samples
---------------

Samples count only in beats with ``ch_valid`` high.
Once a capture is armed, the first valid beat with ``ch_sector`` non-zero starts the sector at the lowest lane whose bit is set; that sample is sector sample 0 and the beat's earlier lanes are dropped.
The following 35,840 samples of valid beats, in lane order, are the read.
Samples after the 35,840th in the last beat, and all samples while no capture is active, are dropped.
A non-zero ``ch_sector`` in a valid beat while a capture is active, before its last sample, ends the capture with the event code EARLY_MARK, and that mark does not start a new capture.
The channel side sees an arming at most 8 ``ch_clk`` cycles after the CAPTURE response has left on ``m_axis``; a mark before that may be missed.
Samples have no back-pressure: a capture accepts a valid beat in every ``ch_clk`` cycle.

Detector output
---------------

The combine pass sends the 35,840 combined samples of the sector in position order, four a beat, sample 4i+j in bits 8j+7:8j of beat i.
``det_ready`` low holds the stream for as long as it stays low, with no loss.
The detector stream does not wait for earlier responses on ``m_axis`` once the parser has taken its COMBINE.
With ``det_ready`` held high the 8,960 beats leave in at most 9,050 cycles from the first to the last.

Every sample on ``det_data`` lies in -127 to 127 (0x81 to 0x7F), because the LDPC detector holds each sample's magnitude in seven bits.
A combined sample that rounds to -128 is sent as -127, for example at positions where every read in the mask is at its low rail.

Command packets
---------------

Every packet starts with a header word whose bits 63:56 hold the opcode.
The packet's last word carries ``s_axis_tlast``.

==========  ================  ======  ================================================================
opcode      name              words   header fields and payload
==========  ================  ======  ================================================================
0x01        SET_OFFSETS       1       offsets o0 to o3, 8-bit signed, in bits 7:0, 15:8, 23:16, 31:24
0x02        LOAD_TAPS         11      then 10 words, word i holding taps 4i to 4i+3 in 16-bit fields (tap 4i in 15:0, value in 13:0)
0x03        LOAD_DECISIONS    561     bits 1:0 track (0 own, 1 left, 2 right); then 560 words, word i holding positions 64i to 64i+63 (bit b for position 64i+b, 1 for +1)
0x04        CAPTURE           1       bits 1:0 read index
0x05        ABORT             1       none
0x06        ADAPT             1       bits 3:0 read mask, bits 11:8 step
0x07        COMBINE           1       bits 3:0 read mask
0x08        READ_TAPS         1       bits 2:0 slice
0x09        STATUS            1       none
==========  ================  ======  ================================================================

Tap t is 10r + 5n + (k+2) for read r, neighbour n (0 left, 1 right) and decision offset k = -2..2, as the design specification defines.
Header bits that no field uses are ignored.

Response and event packets
--------------------------

Every command packet gets exactly one response, in the order the commands complete.
Events report what ends on its own: a capture, and an adaptation pass before its averaging.
A response or event is one word, except a successful READ_TAPS, which adds ten words.

=======  ==========================================================================
bits     field
=======  ==========================================================================
63:56    kind: 0x80 ORed with the opcode's bits 5:0 for a response, 0xC0 capture end, 0xC1 pass end
55:48    code
43:40    valid reads (read r captured with code OK and not re-armed or aborted since)
46:44    loaded tracks (bit 0 own, 1 left, 2 right)
47       capture armed or active
32       pass running (from ADAPT or COMBINE acceptance to its response)
27:16    capture end: sample words written to the banks (0 to 3,584)
15:8     STATUS with code OK only: design revision, major in 15:12 and minor in 11:8 (see Releases)
1:0      capture end: read index
=======  ==========================================================================

Other bits are zero. After a READ_TAPS response with code OK, ten words follow in the LOAD_TAPS layout, each tap sign-extended to 16 bits.
Only a STATUS response with code OK carries the revision.
The BAD_OPCODE response to an unknown opcode whose bits 5:0 are 9 (0x49, 0x89, 0xC9) and the LENGTH response to a STATUS packet of two or more words have the STATUS kind, but bits 15:8 are zero in them as in every other response and event.
Release 2.0 put the revision into every response of kind 0x89, whatever its code.
The flags show the state after the response or event has taken effect: a CAPTURE response shows the capture armed, ADAPT and COMBINE responses show no pass running, and the pass-end event, whose code is always OK, shows the pass still running.

=====  ==============  =====================================================================
code   name            meaning
=====  ==============  =====================================================================
0      OK
1      BUSY            refused: a pass is running, or a capture is already armed or active
2      BAD_OPCODE      unknown opcode, packet dropped
3      LENGTH          tlast not on the packet's last word
4      BAD_ARGUMENT    decision track 3
5      NOT_READY       refused: empty read mask, a read in it not valid, a track not loaded, or a capture armed or active (ADAPT, COMBINE); the channel side in reset (CAPTURE)
6      EARLY_MARK      capture end: a new sync mark before the last sample
7      CHANNEL_RESET   capture end: ch_rst_n seen during the capture
8      ABORTED         capture end: ABORT
=====  ==============  =====================================================================

Commands
--------

SET_OFFSETS stores the four servo offsets. They take effect at the next COMBINE.

LOAD_TAPS loads the 40 taps into every slice.

LOAD_DECISIONS writes one track's 35,840 decisions into the slices and marks the track loaded.
A track is unmarked when its load starts, that is when its header is taken and not refused, so a LOAD_DECISIONS cut at its header word leaves its track unmarked.

CAPTURE arms capture of read r and clears that read's valid bit; the response is sent once the capture is armed.
When the capture ends, a capture-end event follows, with code OK after the 3,584th word is in the banks, and the read becomes valid only then.
A capture that ends with an error drops the words still in the FIFO, and its event gives the words that reached the banks.
Samples of a partial word at an early mark are dropped.
The samples of the marked beat ahead of the marked lane still belong to the read.

ABORT ends an armed or active capture. The channel side drops the rest of the read, the FIFO is emptied, the capture-end event (code ABORTED) is sent, and then the ABORT response.
With no capture armed, the response is sent at once.

ADAPT runs one adaptation pass over the reads in the mask with the given step, then averages the taps across slices.
A pass-end event is sent when the pass ends, and the response when the averaged taps are loaded.

COMBINE computes the weights from the offsets of the reads in the mask, then runs the final pass to ``det_*``.
Its response is sent after the sector's last sample has left on ``det_*``.

READ_TAPS returns the 40 taps of one slice.

STATUS returns the flags and the revision.

Requests that meet
------------------

The parser takes one packet at a time, and keeps taking packets while a pass runs or a capture is active.

================  ============================  ============================  =======================
command           while a pass runs             while a capture is armed      otherwise
                                                or active
================  ============================  ============================  =======================
SET_OFFSETS       OK                            OK                            OK
LOAD_TAPS         BUSY, packet dropped          OK                            OK
LOAD_DECISIONS    BUSY, packet dropped          OK, interleaved with capture  OK
CAPTURE           BUSY                          BUSY                          OK
ABORT             OK                            OK, ends the capture          OK
ADAPT, COMBINE    BUSY                          NOT_READY                     OK or NOT_READY
READ_TAPS         BUSY                          OK                            OK
STATUS            OK                            OK                            OK
================  ============================  ============================  =======================

Where the table gives BUSY, the command gets BUSY whatever its fields, for example an ADAPT with an empty mask or a LOAD_DECISIONS of track 3 while a pass runs.

While ``ch_rst_n`` holds the channel side in reset, a CAPTURE that would otherwise be armed waits 32 ``clk`` cycles for the reset to end, then gets NOT_READY and changes nothing.
Every other command is answered as the table says.
A CAPTURE whose header moves on ``s_axis`` while ``ch_rst_n`` is high, or at most 16 ``clk`` cycles before it rises, is armed once the FIFO handshake has ended and starts a clean capture.
Where ``ch_rst_n`` falls again before its response, the CAPTURE gets NOT_READY, or is armed and then ended with CHANNEL_RESET, or is armed after that reset and starts a clean capture.
With ``m_axis_tready`` high, its OK response comes while ``ch_rst_n`` is still low in the second case and after it has risen in the third.
One whose header moves when ``ch_rst_n`` has been low for 16 ``clk`` cycles or more, with ``ch_rst_n`` low until its response, gets NOT_READY.
In the cycles between, either outcome can occur.

Capture writes take the slices' write bus ahead of decision writes, and a decision load is slowed through ``s_axis_tready`` while a capture writes.
Sample and decision writes never happen while a pass runs.

A packet whose tlast comes before its last word is cut there, or whose last word lacks tlast, gets LENGTH.
A one-word command with LENGTH is not carried out, and the words up to tlast are dropped.
A LOAD_TAPS or LOAD_DECISIONS with LENGTH keeps the data words before the error and drops the word that carries the early tlast, or the last word that lacks it, and its track is not marked loaded.
A command that is refused (BUSY, NOT_READY, BAD_ARGUMENT) drops its whole packet, whatever its length, and gets that code rather than LENGTH.
A packet with an unknown opcode is dropped up to its tlast and gets BAD_OPCODE.

The response queue holds four responses or events while ``m_axis_tready`` is low, and once it is full the parser holds ``s_axis_tready`` low rather than lose one.
A READ_TAPS waits in the parser until the last tap word of the READ_TAPS before it is on ``m_axis``.

Response times
~~~~~~~~~~~~~~

With ``m_axis_tready`` high and ``ch_clk`` at 750 MHz, every answer comes within the bound below, in ``clk`` cycles from the cycle in which the named word moves.
The bounds hold for a command sent once every earlier response has left ``m_axis``, tap words included, or while only an ADAPT or COMBINE runs.
Firmware can treat a longer wait as a fault.

====================================  ========================================  ========
answer                                counted from                              at most
====================================  ========================================  ========
SET_OFFSETS, STATUS                   its header                                8
ABORT, no capture armed               its header                                8
BAD_OPCODE, BUSY, BAD_ARGUMENT        the packet's last word                    8
NOT_READY to ADAPT or COMBINE         the packet's last word                    8
LENGTH to a one-word command          the packet's last word                    8
CAPTURE, ``ch_rst_n`` high            its header                                8
CAPTURE, ``ch_rst_n`` held            its header                                40
CAPTURE, other cases                  its header                                48
LOAD_TAPS                             its last word                             40
LOAD_DECISIONS                        its last word                             32
READ_TAPS                             its header                                72
capture end after an ABORT            the ABORT header                          40
ABORT response after a capture end    that capture-end event                    2
capture end, OK or EARLY_MARK         the ``ch_clk`` edge that samples the
                                      last sample or the mark                   36
capture end, CHANNEL_RESET            the fall of ``ch_rst_n``                  32
pass-end event                        the ADAPT header                          G + 44
ADAPT response                        the pass-end event                        68
first beat on ``det_data``            the COMBINE header, ``det_ready`` high    88
COMBINE response                      the last beat on ``det_data``             16
====================================  ========================================  ========

For a CAPTURE, high means high from 16 cycles before the header until the response, and held means low over the same time, which gives NOT_READY.
The ten tap words of a READ_TAPS follow its response in the next ten cycles.
G is the number of groups in a pass, 1,120 at P = 4 (design specification, Sizes).

Resets
------

Each reset must be held low for at least 32 cycles of ``clk`` and 32 cycles of ``ch_clk``, with both clocks running.
That covers the reset synchronizers, the nine hop stages and the capture FIFO's reset handshake.
``ch_clk`` must also run for 48 ``clk`` cycles after each reset ends and from a CAPTURE until its capture-end event, and it may stop at other times.

=========  ==================================================================================================
reset      effect
=========  ==================================================================================================
rst_n      Clears the parser, response queue, offsets, taps, flags (valid reads, loaded tracks), the slices' control and the output gather. The channel side stops any capture, with no event, and its FIFO side is cleared through the handshake. Bank contents are kept but no longer count as valid.
ch_rst_n   Clears capture on the channel side. The core side ends an armed or active capture with a CHANNEL_RESET event, and refuses a CAPTURE with NOT_READY while the reset is held (see Requests that meet). Everything else runs on.
=========  ==================================================================================================

No port takes a transfer while the logic behind it is in reset.
``s_axis_tready``, ``m_axis_tvalid`` and ``det_valid`` are low from the assertion of ``rst_n`` until the core reset has reached every slice and either the FIFO handshake has ended or the core side waits for a channel side held in reset by ``ch_rst_n``.
That is at most 48 ``clk`` cycles after ``rst_n`` rises, whatever ``ch_rst_n`` does.
Samples that arrive while ``ch_rst_n`` is low, or while the channel side is still in its handshake, are dropped.
A CAPTURE accepted after a channel reset starts a clean capture.

Capture cut by a channel reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A channel reset that cuts a capture, with no ABORT pending and ``rst_n`` high, keeps whole words of the samples accepted before it, as follows.
A sample is accepted at the rising edge of ``ch_clk`` that samples its valid beat, if it belongs to the read (see Channel samples).
Let edge R be the first rising edge of ``ch_clk`` at which ``ch_rst_n`` is low.
An assertion between two edges counts at the next edge, because the reset synchronizer clears asynchronously, and an assertion that meets an edge may count at that edge or the next.
With S the number of samples the capture accepted at edge R-4 and earlier, the capture-end event reports S / 10 words, rounded down.
The samples accepted at edges R-3 to R-1, and those of a partial word, never reach the banks.
If S is 35,840, all 3,584 words reach the banks and the capture ends with OK.

For example, with the sync mark in lane 0 and a valid beat in every cycle, edge k accepts sector beat k counted from the mark.
An assertion after the edge that presents beat 8,955 and before the edge that samples it makes that edge R, the edges up to R-4 accept beats 0 to 8,951 (35,808 samples), and the event reports 3,580 words.

The count holds with every two-flop synchronizer passing a change at its second edge, as in simulation without delays.
In silicon a synchronizer of the capture FIFO that resolves one cycle late can move the count by one word either way.

Releases
--------

All releases have the same ports and packets.
They differ in the detector output and in the revision that STATUS returns:

=======  ==========================================================  ====================================
release  ``det_data``                                                bits 15:8
=======  ==========================================================  ====================================
1.0      rounded sum, can be -128 (0x80)                             0x00
1.0.1    as 1.0                                                      0x00
1.1      as 1.0 (the 900 MHz grade)                                  0x00
1.2      limited to -127..127 by an ECO on the 1.x layouts           0x00
2.0      limited to -127..127 in the RTL                             0x20 in every response of kind 0x89
2.1      as 2.0 (a metal-only ECO on the 2.0 layouts)                0x21 in a STATUS with code OK only
3.0      as 2.0 (a new base at 800 MHz on less power)                0x30 in a STATUS with code OK only
3.1      as 2.0 (3.0 with the command and reset mends)               0x31 in a STATUS with code OK only
=======  ==========================================================  ====================================

From 2.0 each revision bit is wired to one of a pair of tie cells, so a metal-only release can change the revision.
The 900 MHz grade stays at release 2.1 and the narrow derivative at release 2.1-narrow, both with the revision 0x21.

Integration notes
=================

Petrel-MRC is delivered as one hardened block with its GDS, LEF, timing views for the slow, typical and fast corners, the routed netlist and the SDC of each mode.
The block holds eight hardened slices, which the SoC sees only inside the block's views.

Outline and pins
----------------

The block is 911.088 x 157.140 um and sits between the read-channel front end (north) and the detector (south).

=========================================  ================================
pins                                       edge
=========================================  ================================
ch_clk, ch_rst_n, ch_sample, ch_valid,     north, west third
ch_sector
det_data, det_valid, det_ready             south, east third
clk, rst_n, s_axis_*, m_axis_*, scan_en,   west
test_mode, scan_in, scan_out
=========================================  ================================

Signals use M2 to M7. M8 and M9 carry power, and the block expects flip-chip bumps on its M9 straps at a 50 um pitch for each rail.

Clocks
------

The port budgets of the specification (controller streams 680 ps, detector 500 ps, channel samples 600 ps) count from the mean clock arrival at the block's registers.
The SoC's clock tree must therefore balance its own registers to that arrival, not to the clk pin.

================================================  ==========  ==========
clk insertion, routed and extracted (top to gds)  SS          FF
================================================  ==========  ==========
clk pin to slice clock pins, late with derates    479-492 ps  300-311 ps
clk pin to registers, mean                        673 ps      426 ps
flat skew over every register and SRAM clock pin  66 ps       42 ps
================================================  ==========  ==========

``ch_clk`` drives only the capture region in the north-west corner and is asynchronous to ``clk``.

Resets and test
---------------

Both resets are asserted asynchronously and must be held low for at least 32 cycles of each clock, with both clocks running (interface specification, Resets).
In test, ``test_mode`` = 1 bypasses the reset synchronizers and ``scan_en`` = 1 shifts 36 chains at up to 100 MHz: chains 0 to 31 through the slices (about 830 flops each plus up to nine pipeline flops in the channels), 32 on ``ch_clk`` and 33 to 35 on ``clk`` (at most 1,318 flops).
ASAP7's scan flops have only an inverted output, so the data inverts at every flop; the project's scan shift test gives each chain's length and the polarity at its output.

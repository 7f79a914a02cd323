Integration notes
=================

Petrel-MRC is delivered to the SoC as one hardened block, ``petrel_mrc``, that holds eight hardened slices.
The SoC sees the slices only inside the block's views.
The block sits between the read-channel front end (north) and the detector (south), takes ``clk`` at 800 MHz and ``ch_clk`` at 750 MHz, and has one supply pair, VDD and VSS.

Release
-------

Release 3.1 is the hand-off at 800 MHz, and release 2.1 stays the hand-off of the 900 MHz grade.

Release 3.1 is release 3.0 with three RTL mends, laid out again, and a drop-in for it (design specification, Release 3.1).
At the ports a refused command now gets its refusal code whatever its length, a LOAD_DECISIONS cut at its header leaves its track unmarked, ``s_axis`` opens after ``rst_n`` and commands are answered while ``ch_rst_n`` is held (a CAPTURE then waits 32 cycles and gets NOT_READY), ``rst_n`` alone from any power-up state leaves a clean capture path, and an OK STATUS reads the revision 0x31 (interface specification, Requests that meet, Resets and Releases).
Its slice layout is release 3.0's, byte for byte.

Release 3.0 is a new base, laid out again from the RTL, that does release 2.1's work on less power.
It is a drop-in for release 2.1: the outline, pins, slice footprint, supplies, bumps, clocks, modes, port budgets, resets, scan chains, spare cells and decap are release 2.1's, and so is every target.
At the ports it differs only in the STATUS revision field, which reads 0x30 in an OK STATUS (interface specification, Releases).
Its power goals are at most 195 mW for the block and 23.0 mW for a slice at TT on the workload, where release 2.1 draws 316.7 and 38.2 mW, and the estimate is 182.2 mW (design specification, Release 3.0).
The figures in these notes are those of releases 2.0 and 2.1 (below) unless marked otherwise; what releases 3.0 and 3.1 change for the SoC is listed under Releases 3.0 and 3.1 for the SoC, from their sign-off runs (runs/, releases 3.0 and 3.1).

Releases 3.0 and 3.1 for the SoC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================  ==============================  ==================================  ==========================
item                                    release 2.1                     release 3.0                         release 3.1
======================================  ==============================  ==================================  ==========================
outline, pins, bumps, supplies          911.088 x 157.140 um, 277 pins  the same, pins compared one by one  the same
power, TT, workload (estimate)          316.7 mW, 0.45 A a rail         165.8 mW, 0.24 A a rail             165.8 mW, 0.24 A a rail
slice power (estimate)                  38.2 mW                         19.33 mW                            19.33 mW (3.0's slice)
IR drop, both levels (VDD / VSS)        0.87 / 0.75%                    0.55 / 0.48%                        0.55 / 0.48%
IR drop, top share (VDD / VSS)          1.47 / 1.35%                    0.75 / 0.68%                        0.75 / 0.68%
slice clock pin to registers, SS        188 ps                          196 ps                              196 ps
bank clock pins after global route, SS  216 to 260 ps late              219 to 248 ps late                  219 to 248 ps late
flat skew, SS / FF                      61.1 / 39.4 ps                  39.8 / 29.7 ps                      40.4 / 30.6 ps
top setup / hold slack                  +95.2 / +7.3 ps                 +20.2 / +6.5 ps                     +38.8 / +8.4 ps
STATUS revision                         0x21                            0x30                                0x31
======================================  ==============================  ==================================  ==========================

The banks are clocked only in their access cycles, so the supply current now follows the workload: the slices draw most in the adaptation and final passes, and little while sectors are captured.
The hand-off Liberty's power figures are release 3.1's.

Release 2.1 is release 2.0's layout changed in metal alone, on M1 to M4 and the vias between them (M5 and V4 too at 900 MHz, where one rerouted net had reached M5), so every cell, place, filler, decap cell, clock wire, pin and the outline are release 2.0's, and the slices are untouched.
At the ports it differs from release 2.0 in the STATUS revision field: bits 15:8 read 0x21, and only in a STATUS response with code OK, so the BAD_OPCODE responses to opcodes 0x49, 0x89 and 0xC9 and the LENGTH response to a STATUS of two or more words now have zero there, as every other response and event does (interface specification, sections Response and event packets and Releases).
Firmware that reads the revision from an OK STATUS sees no other change.

Of the hand-off views, the top's GDS, netlist and SPEF change with the rerouted nets.
The LEF abstract and the slices' views equal release 2.0's byte for byte.
The Liberty models keep every arc and table. At 800 MHz their values move by at most 0.07 ps (SS), because the new wires couple to their neighbours, clock nets among them, and shift the output registers' clock arrivals by fractions of a picosecond. At 900 MHz the setup arcs of ``m_axis_tready`` and ``rst_n`` rise by up to 1.7 ps at SS, since the path from them to the response queue's ``streaming`` flop now runs beside the new wires, and every other value moves by at most 0.05 ps.
For the same reason the 900 MHz grade's written SDCs name another reference register for ``clk`` (``u_east.beats_left[6]`` in place of ``[7]``, both within 0.2 ps of the mean arrival), and the 800 MHz SDCs are unchanged.
Release 2.0's base is described in the design specification (Spare cells, revision cells and decap). The figures in these notes were measured on release 2.0 unless marked otherwise, and release 2.1 moves the block's timing by at most 1.7 ps (runs/, release 2.1).

Outline and pins
----------------

The block is 911.088 x 157.140 um (143,168 um2), with its origin at the south-west corner.
Signal pins are on M4 on the west edge (0.084 x 0.024 um) and on M7 on the north and south edges (0.032 x 0.069 um), and the east edge has none.
The table gives each pin's centre along its edge, measured from the south-west corner: y on the west edge, x on the north and south edges.
The positions come from the closing layout of release 1.0 (runs/, closure of the top), and releases 1.0.1 to 2.0 keep them.
A bus's range is that of its lowest and highest bit, and other pins lie between them where the ranges overlap.

======================  =====  =====  =====  ====================
pins                    dir    side   layer  position (um)
======================  =====  =====  =====  ====================
scan_in[35:0]           in     west   M4     0.780 to 47.340
rst_n                   in     west   M4     2.892
test_mode               in     west   M4     55.596
scan_out[35:0]          out    west   M4     56.172 to 156.300
m_axis_tdata[63:0]      out    west   M4     61.932 to 86.220
m_axis_tready           in     west   M4     78.924
m_axis_tvalid           out    west   M4     79.020
m_axis_tlast            out    west   M4     79.404
clk                     in     west   M4     80.556
scan_en                 in     west   M4     88.332
s_axis_tready           out    west   M4     96.876
s_axis_tvalid           in     west   M4     97.068
s_axis_tlast            in     west   M4     99.180
s_axis_tdata[63:0]      in     west   M4     99.276 to 112.236
ch_sector[3:0]          in     north  M7     17.680 to 18.192
ch_valid                in     north  M7     18.064
ch_sample[23:0]         in     north  M7     18.960 to 23.952
ch_clk                  in     north  M7     21.776
ch_rst_n                in     north  M7     26.640
det_valid               out    south  M7     894.608
det_ready               in     south  M7     897.424
det_data[31:0]          out    south  M7     897.808 to 904.464
======================  =====  =====  =====  ====================

Layers over the block.
Signals use M2 to M7 across the whole outline, and the slices use M2 to M5 inside their own outlines.
Power uses M1/M2 rails, M5 straps in the regions and channels, M6 straps (0.288 um, a pair every 2.7 um) and M7 straps (0.544 um, a pair every 5.4 um) across the die, horizontal M8 straps (2.0 um, a VDD and a VSS strap every 8 um) and vertical M9 straps (1.6 um, every 50 um on each rail).
The LEF abstract blocks M1 to M7 over the whole outline.
M8 and M9 hold nothing but the supply straps, which the abstract gives as the VDD and VSS pins, so the SoC must keep its own M8 and M9 wires clear of them.

Supplies
--------

VDD and VSS are pins on the M8 and M9 straps.
On M9, running the full height of the block, VDD has 18 straps at x = 35 to 885 um and VSS 19 straps at x = 10 to 910 um, 1.6 um wide, each rail at a 50 um pitch.
On M8, running the full width, VDD has 19 straps at y = 10.27 to 154.27 um and VSS 19 straps at y = 6.27 to 150.27 um, 2.0 um wide, each rail at an 8 um pitch.
The block expects flip-chip bumps on the M9 straps at a 50 um pitch, in three rows centred at y = 28.57, 78.57 and 128.57 um.
The bump feed points committed for sign-off model each bump as a 16 um pad fed at five points along its strap.

Release 2.0 draws 316.5 mW at TT on the workload (estimate, 316.7 mW in release 2.1), so about 0.45 A flows on each rail at 0.7 V.
Of that, 305.6 mW is the eight slices at their own run's 38.2 mW (34.3 mW of it SRAM), and 10.9 mW the top's own cells.
Release 3.1 draws 165.8 mW (estimate), about 0.24 A on each rail, and drops 0.55% on VDD and 0.48% on VSS over both levels (runs/, release 3.1).

The static IR drop budget is 2.5% per rail from the bumps to any cell, split 0.6% inside a slice and 1.9% for the top's grid from the bumps to the slice pins and its own cells.

====================================================  ==========  ==========  ============
static IR drop (TT, workload, estimate)               VDD         VSS         limit
====================================================  ==========  ==========  ============
slice, from its pins (slice's sign-off run)           0.23%       -           0.6%
top, from the bumps to the slice pins (top's run)     1.47%       1.35%       1.9%
sum of the two levels                                 1.70%       -           2.5%
both levels flat, to any cell (flat IR check)         0.96%       0.76%       2.5%
====================================================  ==========  ==========  ============

The top's sign-off figure loads each slice on one row of its M5 pin straps, at the slice's middle height, so it reads higher than the flat check, in which each cell of the slices draws its power where it stands.
The flat check (``make flat-ir``) merges both levels' final layouts, takes each cell's power from the two sign-off runs and feeds each rail at the committed bump points.
The drop ahead of the bumps, in the package and the SoC's own supply, is not part of the block's 2.5%.

Clocks
------

``clk`` enters at the west edge and ``ch_clk`` at the north edge.
They are asynchronous and meet only at the block's synchronizers.
The port budgets count from the mean clock arrival at the block's registers, not from the clock pin, so the SoC's clock tree must balance its own registers to that arrival.

===================================================  ==============  ==========  ==============
routed and extracted top                             SS              TT          FF
===================================================  ==============  ==========  ==============
clk pin to slice clock pins, late with derates       504 to 515 ps   -           315 to 324 ps
clk pin to registers, mean                           677 ps          519 ps      428 ps
ch_clk pin to registers, mean                        109 ps          78 ps       62 ps
clk skew, every register and bank clock pin, flat    66.9 ps         -           43.9 ps
===================================================  ==============  ==========  ==============

The mean arrivals are sign-off's figures from the top's closing run, the slice-pin range comes from the routed top of the same layout, and the skew from the flat timing check over both levels (runs/, closure of the top).
From release 3.0 each bank is clocked through a gate of its own inside the slice, and the bank clock pins behind the gates stay in the flat skew.
In release 3.1 the flat skew is 40.4 ps at SS and 30.6 ps at FF, and its latest pin is a bank clock pin (runs/, release 3.1).
The flat skew is measured midway between early and late arrival, over 30,938 clock pins.
The flat check does not time TT.

Port budgets
------------

A budget is the time the SoC takes outside the block, counted from the mean clock arrival at the block's registers.
For an input it runs to the block's pin and for an output from the pin.
Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output loads 4 fF.
The functional mode times ``clk`` with 37.5 ps setup and 8 ps hold uncertainty, ``ch_clk`` with 40 ps and 8 ps, and 5% early and late derates on cells and wires.

===================================================  ========  ===========================  ===========================
ports                                                clock     functional, max and min      scan shift, max and min
===================================================  ========  ===========================  ===========================
ch_sample[23:0], ch_valid, ch_sector[3:0]            ch_clk    in 600 ps, 0 ps              in 4,000 ps, 0 ps
s_axis_tdata, s_axis_tvalid, s_axis_tlast,           clk       in 680 ps, 0 ps              in 4,000 ps, 0 ps
m_axis_tready
s_axis_tready, m_axis_tdata, m_axis_tvalid,          clk       out 680 ps, 0 ps             out 4,000 ps, 0 ps
m_axis_tlast
det_ready                                            clk       in 500 ps, 0 ps              in 4,000 ps, 0 ps
det_data[31:0], det_valid                            clk       out 500 ps, 0 ps             out 4,000 ps, 0 ps
scan_en, scan_in[35:33], scan_in[31:0]               clk       in 500 ps, 0 ps              in 4,000 ps, 0 ps
scan_out[35:33], scan_out[31:0]                      clk       out 500 ps, 0 ps             out 4,000 ps, 0 ps
scan_in[32], scan_out[32]                            ch_clk    in and out 533.3 ps, 0 ps    in and out 4,000 ps, 0 ps
rst_n                                                clk       max delay 1,250 ps           in 4,000 ps, 0 ps
ch_rst_n                                             ch_clk    max delay 1,250 ps           in 4,000 ps, 0 ps
test_mode                                            -         held at 0                    held at 1
===================================================  ========  ===========================  ===========================

In the functional mode ``scan_en`` and ``test_mode`` are held at 0, and the scan ports keep 40% of the period on each side.
``scan_en`` carries its budgets in both modes, although each mode holds it constant.
In scan shift both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` at 1, and every port keeps 40% of the 10 ns period on each side, with 300 ps setup uncertainty.
The resets' max delay counts from the pin without clock latency and has no hold check (Resets).

Resets
------

``rst_n`` (core) and ``ch_rst_n`` (channel) are active low and asserted asynchronously.
Each must be held low for at least 32 cycles of ``clk`` and 32 cycles of ``ch_clk``, with both clocks running (interface specification, Resets).
The SoC may stop ``ch_clk`` between captures, within the rule that the interface specification gives under Resets.
``s_axis_tready``, ``m_axis_tvalid`` and ``det_valid`` are low from the assertion of ``rst_n`` until at most 48 ``clk`` cycles after it rises.

Each reset is released inside the block through its reset synchronizer, so the SoC need not align the release with either clock.
The functional constraints bound each reset input to 1,250 ps from the pin, without clock latency and with no hold check.
In test, ``test_mode`` = 1 bypasses the synchronizers, and the resets are plain inputs with the shift budgets, ``rst_n`` on ``clk`` and ``ch_rst_n`` on ``ch_clk``.

Scan
----

The block has 36 scan chains, with all their ports on the west edge.
Shift runs at up to 100 MHz on both clocks with ``scan_en`` = 1 and ``test_mode`` = 1.

==========  ========  ==========================================  ================================
chains      clock     flops                                       ports
==========  ========  ==========================================  ================================
0 to 31     clk       833 to 848, 830 or 831 in the slice, with   scan_in[31:0], scan_out[31:0]
                      k+1 channel flops in and k+2 out for
                      slice k, which owns chains 4k to 4k+3
32          ch_clk    731                                         scan_in[32], scan_out[32]
33 to 35    clk       1,318 each                                  scan_in[35:33], scan_out[35:33]
==========  ========  ==========================================  ================================

ASAP7's scan flops have only an inverted output, so the data inverts at every flop, and a chain's polarity at its output depends on its length and on how it was stitched.
The scan shift check gives each chain's length and polarity for the netlist it reads.
On the layout of the last whole runs, all 36 chains shifted 128 bits back (731 to 1,318 cycles).

Estimates
---------

The SRAM (``fakeram_256x64``) has a typical-only timing and power view, and the kit has no layout for it.
These figures rest on that view and are estimates:

- power and the current on each rail, of which the SRAM is 34.3 of each slice's 38.2 mW in release 2.1 (in release 3.0 a bank's clock pins draw only in its access cycles, and the fixed 2 mW a macro stays)
- the IR drop of both levels
- timing of every path to or from a bank inside the slices, which the constraints carry with twice the derate (10%), and so the slice's timing views and the slices' part of flat timing
- the bank clock pins' arrival, which sets the worst end of the flat skew

Hand-off views
--------------

``make views`` writes the hand-off views into ``build/views/``, and ``make views-900`` into ``build/900/views/``.
The 800 MHz grade hands off release 3.1, so ``make views`` reads the main product's own build (final stage).
The 900 MHz grade hands off release 2.1, so ``make views-900`` reads release 2.1's layouts with the metal ECO's top, as ``make release-900`` rebuilds them from the release's commit in the release folder.
The narrow derivative's views come from its release folder, as ``make release-narrow`` rebuilds release 2.1-narrow.
The sessions read a copy of both levels' last databases and of the slice views, taken when the run starts.
The run stops if the top's last stage was built on other slice views, if the slice views come from another slice, or if a GDS is older than its database, since a rebuild may be under way.

==================================================  ===============================================================
file                                                contents
==================================================  ===============================================================
``petrel_mrc.gds``, ``mrc_slice.gds``               layout of the block with the slices merged, and of the slice
``petrel_mrc.lef``                                  LEF abstract of the block
``petrel_mrc_slow.lib``, ``_typical``, ``_fast``    Liberty timing model of the block at SS, TT and FF
``petrel_mrc.v``                                    netlist of the top with the ``mrc_slice`` module
``petrel_mrc_CORNER.spef``, ``mrc_slice_CORNER``    parasitics of each level at each corner
``petrel_mrc_func.sdc``, ``petrel_mrc_shift.sdc``   constraints of the functional and scan shift modes
==================================================  ===============================================================

The figures below come from ``make views`` on the closing layouts (runs/, closure of the top).

Abstract.
The router's own abstract blocks every layer over the outline, M8 and M9 included, and gives the supplies as stubs at the die edge and shapes on every layer.
A script therefore rewrites it.
The supply pins take the whole M8 and M9 straps from the DEF, and M1 to M7 stay blocked, as do the threshold-voltage layers.
The result is then checked against the DEF for its size, the 277 pins with their direction, layer and edge, the supply straps one for one, and the blocked layers.

Timing model.
Each corner's model is written by the router in a session with that corner alone, from the routed top on its extracted parasitics (the handed-over SPEF) with the built clock tree, so the clock insertion is part of every arc.
The slices enter by their own Liberty of the same corner, and the functional SDC is read without its ``set_driving_cell``.
We read the model as follows, from the comparison below:

- Setup and hold arcs on inputs hold the block's 5% derates.
- Clock-to-output arcs and the reset's paths to the outputs are stated before derating, so the SoC's own derates apply to them once.
- ``rst_n`` reaches ``s_axis_tready``, ``m_axis_tvalid`` and ``det_valid`` through logic, and the model has these paths as combinational arcs.
- The resets' setup and hold arcs are not checked, because in the block their paths end at the max delay of the SDC. The SoC must constrain both resets as the block's SDC does (Resets).
- ``scan_en`` and ``test_mode`` have no arcs, because the functional mode holds them. Scan shift is timed on the netlist with its own SDC.

Netlist and parasitics.
The netlist has the ``mrc_slice`` module first and the top after it, without fill and tap cells, and reads with the kit's Liberty and the SRAM's.
Its slices link as the module, which wins over a Liberty cell of the same name, and each copy takes ``mrc_slice_CORNER.spef`` by ``read_spef -path u_slice_N``.
The kit has one set of extraction rules, so the three corner files of each level come out alike.
Of the top's 31,697 nets, 31,692 are alike to the last digit, and the other five differ only in node numbers and single values, with equal totals (release 1.0.1).
The slice has 34,675 of its 34,753 nets alike, and the totals of the rest within 1e-6 fF.
We read the netlist once by hand with both levels' SPEF at SS and the functional SDC, outside ``make views``.
Every query of the SDC matched, and the only drivers without parasitics were 601 outputs with no load.

Constraints.
Each mode's SDC is written from the committed constraints on the routed block, with all three corners loaded.
It needs nothing of the sign-off command's own Tcl, and each port budget names its reference register as ``-reference_pin``: ``u_hop_2.rt_out[15]$_DFF_P_/CLK`` for ``clk`` and ``u_capture_fifo.memory[4][23]$_DFFE_PP_/CLK`` for ``ch_clk``, each within 0.2 ps of the mean arrival at every corner.
Its ``set_driving_cell`` names no library, so each corner takes ``BUFx2_ASAP7_75t_R`` from its own.
Sign-off picks the reference register at each corner alone, so at TT or FF it can pick another one than the written file.

Checks of the views
-------------------

============================  ========================  ===============================================  ======================
check                         make target               bound                                            seen to fail by
============================  ========================  ===============================================  ======================
consistent final layouts      ``views``                 exact                                            ``views-snapshot-fails``
abstract against the DEF      ``views``                 exact                                            ``views-lef-fails``
model arcs against the block  ``views-compare``         3 ps                                             ``views-compare-fails``
written SDC against the       ``views-sdc-check``       3 ps on worst slack without reconvergence        ``views-sdc-fails``
committed one                                           credit
============================  ========================  ===============================================  ======================

The bad inputs are a slice view that the top's last stage did not record with a stage record older than the top's GDS, a LEF whose ``clk`` pin has moved to M5, an SS model whose rising setup arc of ``det_ready`` starts 5 ps late, and a functional SDC with the stream budgets at 780 ps in place of 680.
The model's own arc must pass for the third case to show anything, and ``views-compare-fails`` stops if it does not.

Model arcs.
The block is timed alone at each corner, on the same parasitics and constraints, with no driving cells and no load beyond the port's own.
For each port and edge, the worst register's setup or hold is compared with the model's arc at no slew, and the latest and earliest path to each output with its clock-to-output arc at no slew and no load beyond the port's own.
OpenSTA's tables are read at the port's own capacitance on their load axis, and its one delay arc stands for the earliest path too, as a timer reads it.

OpenSTA's writer.
The router's writer leaves out the paths from an input through a cell's arc from one output pin to another, which is the one miss below (``make model-writer-case`` shows it on one full adder).
OpenSTA's writer counts those paths, so we gave it the same netlist, SPEF and SDC (without ``set_driving_cell`` and ``set_load``), one corner a session, and held its models to the same check (``make views-model-sta``, on release 2.1's layouts as the release folder rebuilds them).
They fail at every corner of both grades, and we hand off the router's model.

=============================  ========  ========  ========  ========  ========  ========
OpenSTA's model less block     800 SS    800 TT    800 FF    900 SS    900 TT    900 FF
=============================  ========  ========  ========  ========  ========  ========
input setup (266 arcs)         -55.90    -40.84    -32.48    -52.51    -39.21    -31.82
input hold (266)               -58.54    -42.77    -33.40    -47.29    -34.80    -27.86
clock-to-output late (272)     -5.42     -3.73     -2.84     -6.13     -4.34     -3.37
clock-to-output early (272)    142.49    99.43     74.47     97.04     65.30     49.23
reset to outputs late (6)      -4.22     -2.88     -2.29     -3.75     -2.95     -2.49
reset to outputs early (6)     27.41     19.71     15.04     28.83     21.50     18.21
=============================  ========  ========  ========  ========  ========  ========

Figures are in ps, worst of each class.
Timed by hand in OpenSTA without derates on the same inputs, the block agrees with OpenSTA's model within 0.01 ps on every setup, hold and late arc (800 MHz, SS), ``m_axis_tready``'s path through the full adder's arc from ``CON`` to ``SN`` included.
The misses have three causes, and each makes that model optimistic for the SoC:

- The writer sets the SDC's derates aside, so the setup and hold arcs lack the block's 5% on the data path and on the clock insertion.
- It writes the latest path to each output alone, so each early arc lies above the block's earliest path by the spread between the two, which is largest on ``m_axis_tvalid``.
- The router's timer delays a cell whose inputs switch together, and OpenSTA's does not. The reset synchronizer's path to ``s_axis_tready``, ``m_axis_tvalid`` and ``det_valid`` passes such a cell (the OA222 ``_16627_`` at 800 MHz and ``_16916_`` at 900 MHz, by hand 5.3 and 6.0 ps slower at SS in the router's timer), which leaves their late arcs below the block's.

The router's model.
Only rounding and its own modelling separated the two.
On the closing layout the late clock-to-output arcs come out 0.9 to 1.6 ps above the block's paths, and every other arc at SS and FF within 0.7 ps.
At TT one arc misses the bound: the falling setup arc of ``m_axis_tready`` reads -169.88 ps in the model against -166.34 ps in the block, 3.54 ps optimistic, so ``make views`` ends with the compare failing.
The cause lies in the router's model writer, and no input of the session changes it.
The block's worst register for this arc is ``u_response_queue.count[1]``, and its path passes the full adder ``_26519_`` from ``CI`` to ``CON`` and on by the cell's own arc from ``CON`` to ``SN`` (26.6 and 10.2 ps).
The writer leaves out late paths that take this arc from one output of a cell to another.
With ``count[1]`` as the only checked register, the written setup arcs read -169.91 ps falling and -176.75 ps rising, the block's figures with that arc disabled, against -166.34 and -173.18 ps with it, and disabling the arc does not move the written model.
So the model takes the next register, ``count[2]``, at -169.88 ps.
At SS, where the SoC signs off, the written figure of ``count[1]`` is 5.5 ps optimistic too, but ``tap_word[0]`` is later there and sets the arc; at FF ``count[2]`` lies 0.31 ps below ``count[1]``, which is the difference seen.
With the arc disabled in all 196 full adders, no other figure of the block moves by more than 0.01 ps but the falling hold of ``s_axis_tvalid``, by 1.03 ps through a slew, so no other port's worst path takes such an arc.
OpenSTA's writer, on the same netlist, parasitics and SDC, moves by 3.0 ps when the arc is disabled, so it counts the path.
The miss is listed with the open items.
The bound of 3 ps otherwise holds with room, while a model from the wrong corner, without parasitics or with ideal clocks moves the arcs by tens to hundreds of picoseconds.

===========================  ===========  ===========  ===========
model less block, worst      SS           TT           FF
===========================  ===========  ===========  ===========
input setup (266 arcs)       0.40 ps      -3.54 ps     -0.31 ps
input hold (266)             -0.01 ps     -0.01 ps     0.01 ps
clock-to-output late (272)   1.61 ps      1.19 ps      0.92 ps
clock-to-output early (272)  0.01 ps      0.00 ps      -0.00 ps
reset to outputs late (6)    0.70 ps      0.42 ps      0.49 ps
reset to outputs early (6)   -0.12 ps     0.00 ps      0.00 ps
===========================  ===========  ===========  ===========

Release 2.0 at 800 MHz (clean checkout of the release) misses at SS instead: the falling and rising setup arcs of ``m_axis_tready`` read -211.67 and -215.31 ps in the model against -208.51 and -210.64 ps in the block, 3.16 and 4.67 ps optimistic, and every other arc at all three corners lies within 1.63 ps.
The written SDC lies within 0.31 ps of the committed one.
The cause is the one found at TT before.
For both edges the block's worst register is ``u_response_queue.count[1]``, reached through the full adder ``_26654_`` from ``CI`` to ``CON`` (28.5 ps) and on by its own arc from ``CON`` to ``SN`` (13.7 ps), and sign-off's SS timing takes the same path (slack 95.2 ps).
The model holds exactly the next registers, ``out_data[7]`` at -215.31 ps rising and ``out_data[2]`` at -211.67 ps falling.
With that arc disabled in all 209 full adders on the block's side only, five setup figures move (two at SS on ``m_axis_tready``, ``s_axis_tvalid`` falling at SS and TT, ``m_axis_tready`` rising at TT), each onto the written model's arc within 0.01 ps, and every one of the 532 setup and hold arcs then agrees within 0.01 ps at all three corners.
OpenSTA's writer on the same netlist, parasitics and SDC follows its own block figures within 0.01 ps with the arc on and off.
``make model-writer-case`` reproduces the omission on one buffered full adder (tools notes), so the miss is the router's and stays open in ``signoff/pending`` (``views_model_arcs``).
Raising the tables by the difference, or disabling the arcs in the views sessions, would hide a path that sign-off counts, so neither is done.
The 900 MHz grade's views of release 2.0 pass at all three corners, with every arc within 2.24 ps and the written SDC within 1.43 ps.

Release 2.1's views, built from the metal ECO's layouts, read the same.
At 800 MHz the rising setup arc of ``m_axis_tready`` reads 4.73 ps optimistic (-215.37 ps against -210.64 ps) and the falling one 3.16 ps, and every other arc at the three corners lies within 1.63 ps.
The 900 MHz views pass, every arc within 2.23 ps.

From release 3.1 the response queue keeps its fill as a thermometer code, and ``m_axis_tready`` only selects between two shifted values of it, so no input port reaches an adder ahead of its first register, and the full adder's arc from carry to sum that the writer drops lies on no input's path (``make check-port-cones``).
The 3.1 views pass the arc check at SS, TT and FF, every compared arc within 1.88 ps of the block (runs/, release 3.1).

Not compared are the clock pins' arcs (pulse width, period and clock tree path), the resets' setup and hold (their paths end at the max delay), and the slew and load dependence of the tables.

Written SDC.
The routed block is timed in one session for each mode, corner and SDC, and the worst setup and hold slack are compared over all paths, over the paths from the inputs and over those to the outputs.
Without reconvergence credit the two SDCs differ only by the arrival at their reference registers, and the largest difference on the closing layout is 0.81 ps (scan shift, SS, setup from the inputs), and the bound is 3 ps.
With the credit, as sign-off reads them, a port path whose register shares more of the tree with one reference register than with the other gains that much more credit.
The check shows these figures but does not bound them.
On the layout before the ECO stage, sign-off picked other registers at TT and FF (one in hop 0 at FF), and the written file read the output hold up to 26 ps lower than the committed one there.

900 MHz grade
-------------

The 900 MHz grade is the same block at a faster core clock, built from the same RTL into the same outline, pin sides, layers and order, supply grid and bump feed points (the pins' positions along the edges are release 1.1's, which every later release of the grade keeps) (``make views-900`` writes its views to ``build/900/views``).
It hands off release 2.1, and the 800 MHz column below is not release 3.1's.
Only these differ for the SoC:

=====================================  ===================  ===================
item                                   800 MHz              900 MHz
=====================================  ===================  ===================
``clk`` period                         1,250 ps             1,111.1 ps
setup uncertainty                      37.5 ps              33.3 ps
bound on crossings and reset inputs    1,250 ps             1,111.1 ps
scan ports in the functional mode      500 ps               444.4 ps
``clk`` pin to registers, mean, SS     677 ps               680 ps
``clk`` skew, flat, SS and FF          66.9 and 43.9 ps     47.0 and 30.7 ps
SRAM power, estimate                   2 mW a macro         2.25 mW a macro
power at TT on the workload            316.5 mW             353.4 mW
IR drop, top and slice, VDD            1.47% and 0.23%      1.65% and 0.25%
=====================================  ===================  ===================

The channel samples, the controller streams and the detector keep their budgets in picoseconds (600, 680 and 500 ps), and ``ch_clk`` and scan shift are unchanged.
The grade's views passed the same checks as the 800 MHz grade's, and at all three corners: the arcs lie within 1.55 ps of the routed block (late clock-to-output at SS), and the written SDC within 1.21 ps of the committed one (release 1.1, runs/).

Narrow derivative
-----------------

The narrow derivative is the same block laid out again for a slot about four times as wide as it is tall, between the same neighbours.
It has release 2.1's function and revision (0x21, in a STATUS response with code OK only), runs ``clk`` at 800 MHz and ``ch_clk`` at 750 MHz, and keeps release 2.1's ports, port budgets, constraints, resets, scan ports and supply pair.
Only the layout differs: the slices are a new layout with new pins inside the block, and the top has a new outline, pin positions, supply straps and bump feed points.
``make views-narrow`` writes its views to ``build/narrow/views`` from release 2.1-narrow's folder, with the file names and checks of the hand-off views above.
The figures in this section come from the sign-off runs of ``mrc_slice_narrow`` and ``petrel_mrc_narrow`` and from ``make views-narrow`` (runs/, narrow derivative).

Outline and pins.
The block is 764.856 x 191.700 um (146,623 um2), with its origin at the south-west corner.
The pins keep release 2.1's sides, layers, sizes and order along each edge: M4 on the west edge (0.084 x 0.024 um), M7 on the north and south edges (0.032 x 0.069 um), and none on the east edge.
The channel samples stand in the west third of the north edge and the detector ports in the east third of the south edge.
The positions are the pins' centres along their edges, as in Outline and pins:

======================  =====  =====  =====  ====================
pins                    dir    side   layer  position (um)
======================  =====  =====  =====  ====================
scan_in[35:0]           in     west   M4     1.212 to 7.932
rst_n                   in     west   M4     8.988
test_mode               in     west   M4     66.012
scan_out[35:32]         out    west   M4     66.204 to 66.780
m_axis_tready           in     west   M4     74.988
m_axis_tvalid           out    west   M4     75.372
m_axis_tlast            out    west   M4     75.756
m_axis_tdata[63:0]      out    west   M4     76.140 to 100.332
clk                     in     west   M4     102.012
scan_en                 in     west   M4     105.996
s_axis_tready           out    west   M4     116.988
s_axis_tvalid           in     west   M4     117.276
s_axis_tlast            in     west   M4     117.564
s_axis_tdata[63:0]      in     west   M4     117.852 to 135.996
scan_out[31:0]          out    west   M4     183.708 to 189.660
ch_clk                  in     north  M7     13.968
ch_rst_n                in     north  M7     14.224
ch_valid                in     north  M7     15.888
ch_sector[3:0]          in     north  M7     16.144 to 16.912
ch_sample[23:0]         in     north  M7     17.168 to 24.400
det_data[31:0]          out    south  M7     750.288 to 759.568
det_valid               out    south  M7     761.104
det_ready               in     south  M7     761.360
======================  =====  =====  =====  ====================

Supplies.
The layers over the block and the strap widths and pitches are release 2.1's, and M8 and M9 again hold nothing but the supply straps.
On M9 VDD has 15 straps at x = 35 to 735 um and VSS 16 straps at x = 10 to 760 um.
On M8 VDD has 23 straps at y = 10.27 to 186.27 um and VSS 24 straps at y = 6.27 to 190.27 um.
The block expects bumps on the M9 straps at a 50 um pitch in three rows centred at y = 45.85, 95.85 and 145.85 um, which the committed feed points model (225 for VDD and 240 for VSS).
The block draws 316.4 mW at TT on the workload (estimate), 305.7 mW of it in the eight slices at their own run's 38.2 mW.

==============================================================  ==========  ==========  ============
static IR drop (TT, workload, estimate)                         VDD         VSS         limit
==============================================================  ==========  ==========  ============
slice, from its pins (``mrc_slice_narrow``)                     0.12%       0.15%       0.6%
top, from the bumps to the slice pins (``petrel_mrc_narrow``)   1.867%      1.891%      1.9%
sum of the two levels                                           1.99%       2.04%       2.5%
==============================================================  ==========  ==========  ============

The top's share is thin. At 0.7 V, 1.891% is 13.236 mV of the 13.3 mV that 1.9% allows.
The worst points are the load rows of the middle slices at y = 95.8 um (slice 4 on VDD, slice 5 on VSS), because the narrow slice has about 14 M5 strap pairs there against 17.
The drop grows with the current, so about half a per cent more current in the slices would take the top's share past 1.9%.
Flat, with both levels' cells drawing their sign-off power from the committed feed points, the drop is 0.849% on VDD and 0.740% on VSS against 2.5% (``make flat-ir-narrow`` in ``make signoff-narrow`` on a clean clone), because the flat model spreads each slice's current over its own grid where the top's run loads each slice on one row of straps.

Clocks.
The port budgets count from the mean clock arrival at the block's registers, as in release 2.1:

=====================================================  ==============  ==========  ==============
top                                                    SS              TT          FF
=====================================================  ==============  ==========  ==============
clk pin to slice clock pins, tree stage                402 to 421 ps   -           237 to 249 ps
clk pin to registers, mean                             607 ps          461 ps      378 ps
ch_clk pin to registers, mean                          131 ps          92 ps       71 ps
=====================================================  ==============  ==========  ==============

The means are sign-off's, and the slice-pin range comes from the tree stage of the same layout.
Sign-off reads 39.6 ps of ``clk`` skew over the top's 5,137 clock pins (the slice clock pins among them), 11.7 ps of port skew and 37 ps of clock slew.
Flat over both levels, the ``clk`` skew is 40.9 ps at SS and 34.5 ps at FF over 31,116 clock pins (``make flat-timing-narrow``, clean clone), against 100 ps.

Scan.
The 36 chains keep their ports, clocks and modes.
Chains 0 to 31 hold 833 or 834 flops in the slice and k+1 channel flops in and k+2 out for slice k (836 to 851 in all), chain 32 holds 739 flops on ``ch_clk``, and chains 33 to 35 hold 1,345 or 1,346.
The scan shift check has not been run on the derivative's layout.

Against release 2.1 at 800 MHz:

=====================================  ===============================  ===============================
item                                   release 2.1, 800 MHz             narrow derivative
=====================================  ===============================  ===============================
outline                                911.088 x 157.140 um (5.8:1)     764.856 x 191.700 um (4.0:1)
slice                                  92.88 x 149.04 um                75.6 x 183.6 um
pin positions                          release 1.0.1's                  the derivative's own
M9 straps, VDD and VSS                 18 and 19                        15 and 16
M8 straps, VDD and VSS                 19 and 19                        23 and 24
bump rows (y)                          28.57, 78.57 and 128.57 um       45.85, 95.85 and 145.85 um
power at TT on the workload            316.7 mW                         316.4 mW
IR drop, top share, VDD and VSS        1.47% and 1.35%                  1.867% and 1.891%
=====================================  ===============================  ===============================

Views.
The derivative's views passed every check at all three corners.
The LEF holds 277 pins (275 signal, 2 supply) and agrees with the DEF.
The three corner files of the top's SPEF are alike in all 34,872 nets, and the slice's in 35,334 of 35,412, the rest within 1e-6 fF in total.
The written SDC lies within 1.90 ps of the committed one without reconvergence credit (scan shift, SS, setup from the inputs).
The router's model lies within 1.17 ps of the routed block, and the writer's omission of paths through a cell's arc from one output to another (Checks of the views) moves no arc of this layout by more than 0.01 ps:

===========================  ===========  ===========  ===========
model less block, worst      SS           TT           FF
===========================  ===========  ===========  ===========
input setup (266 arcs)       -0.01 ps     0.01 ps      0.01 ps
input hold (266)             0.01 ps      0.01 ps      -0.01 ps
clock-to-output late (272)   1.17 ps      0.99 ps      0.86 ps
clock-to-output early (272)  -0.03 ps     0.00 ps      0.01 ps
reset to outputs late (6)    0.78 ps      0.44 ps      0.42 ps
reset to outputs early (6)   -0.13 ps     -0.01 ps     0.00 ps
===========================  ===========  ===========  ===========

OpenSTA's models of the same layout (``make views-model-sta-narrow``) fail at every corner, 818 arcs at SS and 812 at TT and FF, for the causes given under Checks of the views, so the hand-off keeps the router's model:

=============================  ========  ========  ========
OpenSTA's model less block     SS        TT        FF
=============================  ========  ========  ========
input setup (266 arcs)         -55.39    -40.18    -31.56
input hold (266)               -43.13    -31.71    -25.32
clock-to-output late (272)     -6.45     -4.47     -3.53
clock-to-output early (272)    119.42    83.97     64.87
reset to outputs late (6)      -3.75     -2.99     -2.48
reset to outputs early (6)     25.26     18.76     15.59
=============================  ========  ========  ========

Figures are in ps, worst of each class.
The timing, power and IR figures of the derivative rest on the SRAM's typical-only view and are estimates, as listed under Estimates.

Narrow derivative: banks in two columns and a four-to-one top
=============================================================

A second SoC has a slot about four times as wide as it is tall, between the same neighbours as the main product.
The narrow derivative fills it with release 2.1's function, built from the mainline RTL (revision 0x21 through the design files' ``MRC_REVISION``) at 800 MHz, as the levels ``mrc_slice_narrow`` and ``petrel_mrc_narrow``.
Both give SIGNOFF PASS, the slice with 28 checks and the top with 29, at 13,880 and 146,623 um2 against locked limits of 14,500 and 150,500 um2.
The design specification (Narrow derivative) fixes the floorplan, and the flow notes (Narrow derivative) give the scripts and settings.
Release 2.1-narrow is commit 9293f68, which holds this record.

The figures below come from the derivative's runs in the working build: the layout stages of both levels, the whole sign-off runs of ``mrc_slice_narrow`` and ``petrel_mrc_narrow`` (made by hand, in ``build/signoff``), ``make correlation-slice-narrow`` and ``correlation-top-narrow``, ``make check-floorplan-narrow``, ``check-cells-narrow`` and ``check-spares-narrow``, ``make views-narrow`` and the pictures.
Timing, power and IR figures rest on the SRAM's typical-only view and are estimates.

The slice
---------

A four-to-one top with its slices in one row needs a narrower, taller slice, so the slice stands its banks in two columns of four at its west and east edges, all facing a band of cells between the columns.
The band's width was set by the utilization.
The first placement, 1,440 sites (77.76 um) wide, read 49.8%, and at 1,400 sites (75.6 um) the same cells read 52.2% against the 52% target:

.. code-block:: text

   PNR: utilization 52.2 % (cells 4309.5 um2 over 8262.2 um2 free), with macros 71.5 %; 90 spare cells 11.5 um2, 0 decap 0.0 um2, 52.3 % with both

After decap and repair the final slice reads 52.8% (71.9% with the banks, 56.5% with the 90 spare cells and 3,055 decap cells).
Sign-off's utilisation_pct reads 135.8%, because it takes only the rows' extent (40.07 um of band) as core, and it is not a bar.
The cell check read 251.0% for the same reason until its core took in the banks' extent as the floorplan check's does; it now reads 52.8%, and 52.9% for the main slice as before.

The banks sit 45.36 um apart, a whole number of rows and of M4 tracks, which leaves gaps of 2.64, 3.36, 3.36, 3.36 and 2.88 um (55, 70, 70, 70 and 60 M4 tracks).
The ports take every second track in these gaps, so they need no row over a column, and the floorplan stage placed them as planned:

.. code-block:: text

   PNR: pins: 20 inputs in gap 0 on the left edge, room for 23, y 0.000 to 2.640 um
   PNR: pins: 27 inputs in gap 2 on the left edge, room for 29, y 90.000 to 93.360 um
   PNR: pins: 11 outputs in gap 4 on the right edge, room for 24, y 180.720 to 183.600 um

A middle gap's port wires take under a fifth of its 70 M4 and 87 M2 tracks.
The decision bank (bank 7) stands in a middle row of the east column.
At placement the 35% density cap over the 6 um strip beside each column read 27% (west) and 25% (east), and the middle of the band 69%.

No row crosses a column, so the band's rails do not reach the M5 straps over the banks.
One M4 VDD/VSS pair in each gap (``power(m4_pitch)``, 0.024 um wide) joins those straps to the band's grid, and every stage found every supply pin connected.

The first sign-off run failed its electrical check on ``scan_in[1]``, which drove a scan flop directly: the scan inputs share the north gap, and a chain can start some 90 um from its port.
A port buffer now stands at each scan input (``scan(input_buffers)``), and the check passed.
The slice has four chains of 833 to 834 flops and six spare clusters (90 cells), and ``make check-spares-narrow`` finds every register within 33.6 um of a spare flop.

Placement judgement.
The placed slice's worst path is datapath logic at +24.1 ps, from ``u_canceller.error[1]`` of read 0, lane 1, through a chain of full adders to ``u_gradient.gradient[76]``, the same kind of path as in the main slice.
The bank paths reach across up to about 90 um of band, and we checked them at placement before going on: bank to read registers at +902.8 ps or more, read registers to the window at +473.9 ps or more, and into the bank pins at +266.6 ps or more.
None of them is critical.

.. image:: mrc_slice_narrow.png
   :width: 30%

The placed slice with its M5 straps: the west column mirrored, the east column not, the band between them and the lighter strips beside the columns.
Drawn by ``flow/picture.py`` from the placed DEF as ``make picture-slice-narrow`` draws it, at 1,100 px wide instead of its 2,400 (1.5 MB).

The top
-------

The top keeps one row of eight slices and nine 12 um channels, and the end regions narrow to 35.04 and 17.016 um.
``make check-floorplan-narrow`` on the placed top:

.. code-block:: text

   petrel_mrc: regions: west 35.040 um, 9 channels of 12 um, east 17.016 um
   petrel_mrc: outline 764.856 x 191.700 um, 146623 um2, 3.99 to 1
   petrel_mrc: PASS (0 failures)

East region.
With the east region's box touching channel 8, the logic that hop 8 and the FIFO share belonged to neither region and was placed above and below slice 7, and placement missed by 145 ps.
The east region's box now starts 2.0 um east of channel 8 (``floorplan(east_gap)``), which leaves those cells room beside their loads.

Lifted regions.
A channel is 190 um tall here, and the slice pins run its whole height.
The legalizer keeps every cell that is not a member out of a region, so the buffers that placement's repairs added on a hop's nets were sent out of the channel, up to 95 um above or below the slices, and the broadcast paths missed by 377 ps at placement.
The placement stage now removes the regions for its repairs, puts them back before legalizing, and lets each new cell inside a region's box join it (``place(lift_regions)``):

.. code-block:: text

   PNR: regions put back, 3010 new cells joined them

==================================  ================  ================
worst setup at SS                   regions kept      regions lifted
==================================  ================  ================
placement                           -377 ps           +29.4 ps
detailed route                      +53.8 ps          +124.2 ps
==================================  ================  ================

At placement the worst paths are now broadcast paths from a hop into its slice (+29.4 ps, ``u_hop_5.bc_out[59]`` into slice 5), then the gather from hop to hop (+51.0 ps) and ``rst_n`` to ``s_axis_tready`` (+96.3 ps).

Pins and the supply straps.
The first pin plan placed the north and south ports at their planned steps without regard to the M7 supply straps, which run to the die edge, and detailed routing left 26 markers where ports shorted to them.
The floorplan now moves a port to the first free track at least two track pitches and half a strap width from every strap of its layer, and the routed top has no marker.
The north edge holds the 31 channel ports at x = 13.97 to 24.40 um, over the west region, and the south edge the 34 detector ports at x = 750.29 to 761.36 um, over the east region.
The 210 others are on the west edge.

Clock.
``cts(slice_insertion)`` is 179 ps at SS and 95 ps at FF, from the narrow slice alone (178.8 and 103.6 ps) with the fast aim 9 ps lower, as release 2.0's flat timing read it.
The register groups land within about 12 ps of their aim:

.. code-block:: text

   PNR: cts: slow  slice pins 401.8 to 420.7 ps, aim for registers 591.8 ps
   PNR: cts: slow  group 4      4 pads, registers at 598.9 ps
   PNR: cts: slow  group 8      3 pads, registers at 579.5 ps

Sign-off reads a mean ``clk`` insertion of 607 ps at SS, 39.6 ps of skew, 11.7 ps of port skew and 37 ps of clock slew.

.. image:: petrel_mrc_narrow_regions.png
   :width: 100%

The final top by region, the slices as outlines, the pins by side and the M8/M9 straps (``make picture-top-regions-narrow``).

Stage figures against release 2.0
---------------------------------

Worst setup at SS and hold at FF of each stage, from the stage reports and the sign-off runs, against release 2.0's 800 MHz layouts (runs/, release 2.0):

======================  ================  ================  ================  ================
stage                   slice, 2.0        slice, narrow     top, 2.0          top, narrow
======================  ================  ================  ================  ================
placement               +23.9             +24.1             +24.1             +29.4
clock tree              +30.4 / +10.0     +30.9 / +10.0     +56.4 / +5.9      +35.9 / +8.7
shift hold              -                 -                 +860.8 / +7.0     +902.0 / +8.1
global route            +29.4 / +9.7      +27.1 / +10.1     +100.8 / +8.6     +124.0 / +10.0
detailed route          +37.7 / +9.3      +41.4 / +9.5      +94.9 / +8.4      +124.2 / +9.3
ECO                     +37.7 / +9.3      +41.4 / +9.5      +95.0 / +8.4      +124.5 / +9.3
sign-off                +53.4 / +9.1      +58.2 / +9.4      +95.2 / +7.3      +126.0 / +8.9
======================  ================  ================  ================  ================

Figures are in ps, setup / hold.

=======================================  ======================  ======================  ==================  ==================
figure                                   slice, 2.0              slice, narrow           top, 2.0            top, narrow
=======================================  ======================  ======================  ==================  ==================
hold cells at the tree                   290, 151 in the pin     318, 206 in the pin     606                 464
                                         channels                strips
global route, tightest spot              117%                    114%                    83%                 90%
global route, share of die above 100%    2.7%                    1.3%                    0%                  0%
global route overflow                    0                       0                       0                   0
ECO                                      nothing to repair       10 slews: 1 cell        44 slews: 179       2 slews: 108
                                                                 added, 1 resized        added, 236 resized  added, 96 resized
router markers                           0                       0                       0                   0
IR drop, VDD and VSS                     0.20%, 0.22%            0.12%, 0.15%            1.47%, 1.35%        1.867%, 1.891%
power (TT, workload)                     38.2 mW                 38.2 mW                 316.7 mW            316.4 mW
=======================================  ======================  ======================  ==================  ==================

The slice follows release 2.0 within a few picoseconds at every stage and signs off 4.8 ps higher, with 12.5 ps of clock skew.
The top reads 20.5 ps lower after the tree and about 30 ps higher from global routing on.

The top's IR share is thin.
Sign-off loads each slice on one row of its M5 straps at y = 95.8 um, where the narrow slice has about 14 strap pairs against the main slice's 17:

.. code-block:: text

   drop/VDD : 1.8669 % (at most 1.9), 13.1 mV at u_slice_4 (435.812, 95.832)
   drop/VSS : 1.8909 % (at most 1.9), 13.2 mV at u_slice_5 (523.22, 95.832)

That is 13.236 mV of the 13.3 mV allowed, and with the slice's own 0.15% the two levels come to about 2.04% of the 2.5% budget.

Correlation
-----------

``make correlation-slice-narrow`` and ``correlation-top-narrow`` on the working build and the two sign-off runs:

==================================  =================================  =================================
figure                              slice (sign-off +58.2 ps)          top (sign-off +126.0 ps)
==================================  =================================  =================================
nets over 20 um within 10%          61.5% of 3,096 (median +0.3%)      32.3% of 6,440 (median +11.0%)
placement less margin               -34.1 ps                           -96.6 ps
clock tree less margin              -42.3 ps                           -105.1 ps
global route less margin            -41.1 ps                           -12.0 ps
detailed route                      -16.8 ps                           -1.8 ps
ECO                                 -16.8 ps                           -11.5 ps
==================================  =================================  =================================

.. code-block:: text

   FAIL stage slack: cts is -42.3 ps from sign-off, 2.3 ps beyond 40 ps
   FAIL stage slack: global_route is -41.1 ps from sign-off, 1.1 ps beyond 40 ps
   FAIL stage slack: place is -96.6 ps from sign-off, 56.6 ps beyond 40 ps
   FAIL stage slack: cts is -105.1 ps from sign-off, 65.1 ps beyond 40 ps

This was the fourth attempt at the stage slack: the global-route stage's electrical repair also runs at placement and after the tree (``place(electrical_repair)``, ``cts(electrical_repair)``), so that those stages should see the lift that the global-route stage gives.
It did not close the top's miss.
The global-route stage's steps show where the lift comes from, at both grades of release 2.0 (the stage run again on release 2.0's database before global routing, as in runs/, release 2.1.1) and on the derivative (worst setup at SS, ps):

=======================  ==============  ==============  ==============  ==============
after                    2.0, 800 MHz    2.0, 900 MHz    narrow top      narrow slice
=======================  ==============  ==============  ==============  ==============
first global route       +32.4           +1.2            +34.0           +29.0
electrical repair        +1.7            -358.2          -139.5          +29.0
setup repair             +114.4          +46.1           +133.8          +29.0
hold repair              +114.3          +8.3            +133.8          +29.0
slew margin repair       +114.3          -36.8           +130.0          -
second global route      +100.8          -57.9           +124.0          +27.1
=======================  ==============  ==============  ==============  ==============

The electrical repair on the global-route parasitics drops the worst slack (``det_valid`` at 800 MHz, and 7,549 buffers went into the narrow top).
Once any endpoint is below its margin before detailed routing, the router's setup repair resizes cells across the whole design, not on the failing paths alone (462 at 800 MHz, 767 in the narrow top), and every path gains.
In release 2.0 no endpoint was below its margin at placement or after the tree, so no such repair ran there.

In the narrow top the electrical repair now makes the setup repair act across the whole design at placement and after the tree too, and the stage figures still read low:

- At placement the electrical repair left 35 endpoints at up to -342.2 ps (into slice 3's ``bc_data[47]``). The setup repair resized 11,448 cells and ended at +66.6 ps, and the stage read +29.4 ps after the regions were put back and the cells legalized.
- After the tree it left 9 endpoints at up to -266.8 ps. The setup repair resized 4,371 cells (+64.4 ps), the hold repair's pads took the top to +20.6 ps, and the second setup repair to +35.9 ps.

The global-route stage then lifts the top to +133.8 ps, and sign-off reads +126.0 ps.
The slice's placement and global-route stages had no endpoint below their margins, and its tree stage repaired 7 endpoints at up to -1.0 ps by 15 threshold-voltage swaps.
The wire-capacitance figure misses as in the main product, 28.5 points short in the slice and 57.7 at the top.

Views and pictures
------------------

``make views-narrow`` passed: the abstract agrees with the DEF, the written SDC lies within 1.90 ps of the committed one, and the router's model lies within 1.17 ps of the routed block at SS, TT and FF (integration notes, Narrow derivative).
OpenSTA's models of the same layout (``make views-model-sta-narrow``) fail at every corner, by up to -55.39 ps on input setup and +119.42 ps on early clock-to-output at SS, as on the main product.
runs/excerpts/petrel_mrc_narrow_views.txt holds an excerpt of both outputs.

The first ``make views-narrow`` stopped at its copy of the layouts, because the top's GDS was older than the slice's: the slice's stages had run again after the top was merged and written the same database.
A merge of the top's final DEF with the current slice GDS into a scratch folder gave the top's GDS byte for byte (sha256 ff5929b6, the file that sign-off signed), and with that file written again the views ran.

Sign-off and checks
-------------------

====================  ==================================================================
run                   result
====================  ==================================================================
mrc_slice_narrow      SIGNOFF PASS, 28 checks
petrel_mrc_narrow     SIGNOFF PASS, 29 checks, ``pass_time_ratio`` 1.035, 8,960 output
                      cycles
check-floorplan       pass at both levels
check-cells           pass, SLVT 8.4% of the slice's cells, 10.4% of the top's and 8.6%
                      of the block's 273,743, seven channels of 12.000 um
check-spares          pass, 6 and 41 clusters, none used, farthest register 33.6 um in
                      the slice, 33.7 um (``clk``) and 25.8 um (``ch_clk``) at the top
correlation           fail at both levels (above)
====================  ==================================================================

================  ===================  ===================  ==========  ==========
level             mutants, all         mutants, control     lines       branches
================  ===================  ===================  ==========  ==========
slice             30 of 30             19 of 20             99.3%       99.0%
top               29 of 30             20 of 20             99.1%       98.9%
================  ===================  ===================  ==========  ==========

The slice's survivor is control mutant 101 (``u_fetch.read_track``) and the top's is mutant 12, the same survivors as in the main product.

The sign-off command's DRC deck passed on the windows it judged (36 of the slice's 152, 308 of the top's 1,540), and left unjudged the markers of the rules that stock blocks break too (14,151 in the slice, 427,680 at the top), as in release 2.0.

From a clean checkout
---------------------

``make signoff-narrow`` on a clean clone at commit d8b5449 with an empty ``build/`` rebuilt both levels with the working build's DEF and GDS to the byte (``releases/release_2_1_narrow.md5``), gave SIGNOFF PASS for ``mrc_slice_narrow`` (29 checks) and ``petrel_mrc_narrow`` (30 checks, the slice's report read from the make's own run folder), and ran the project's checks:

.. code-block:: text

   FLAT: func  slow  setup wns     41.4 ps  tns        0.0 ps  failing      0  ok
   FLAT: func  fast  hold  wns      9.1 ps  tns        0.0 ps  failing      0  ok
   FLAT: func  slow  skew    40.9 ps over 31116 clock pins, 583.7 at u_slice_4/u_window.c_plus[63]$_DFF_P_/CLK to 624.6 at u_hop_3.bc_out[37]$_DFF_P_/CLK  ok
   FLAT: func  fast  skew    34.5 ps over 31116 clock pins
   FLAT: shift meets every limit
   FLAT IR: VDD all 0.849 % against 2.5 % PASS
   FLAT IR: VSS all 0.740 % against 2.5 % PASS
   SCAN PASS: 4 chains, 833 to 834 cycles
   SCAN PASS: 36 chains, 739 to 1346 cycles
   RESET-X PASS: 563 clk cycles
   check_cells: PASS (0 failures)
   check_spares: PASS (0 failures)

The floorplan checks passed at both levels, and the make ended on the correlation scripts alone, with the figures above.
That clone's cell check still had the rows-only core and read 251.0%; at commit 64f0a53 the same clone's ``make check-cells-narrow`` reads 52.8% and passes.
The release runs, ``signoff run --release`` on both configurations in the working build with the same layouts, gave SIGNOFF PASS with every record item within its band (runs/excerpts/mrc_slice_narrow_signoff.txt and petrel_mrc_narrow_signoff.txt).

What failed or went unchecked
-----------------------------

- The top's IR share reads 1.891% of its 1.9%, 0.064 mV from the limit (estimate).
- The stage slack misses at the top (placement -96.6 ps, tree -105.1 ps) and, just, in the slice (tree 2.3 ps and global route 1.1 ps beyond the 40 ps band), and the fourth attempt did not close it.
- Wire capacitance within 10% on 61.5% of the slice's and 32.3% of the top's nets, against 90%.
- The derivative's own floorplan checks were seen to fail on bad placed DEFs (``make check-floorplan-fails-columns``, ``check-floorplan-fails-outline``).
- The before figures of the lifted regions, the east gap and the pin plan's 26 markers come from earlier runs of the derivative whose reports the later runs replaced.
- Two bench runs of the derivative's top took 49 s together on a loaded machine (sign-off's note), over the 40 s that the sign-off notes ask for.

Layout flow
===========

Petrel-MRC is built bottom-up in two levels.
The slice (``mrc_slice``) goes from RTL to GDS first and writes its LEF abstract and timing views.
The top (``petrel_mrc``) then places eight copies of that abstract in one row and goes from RTL to GDS in turn.
Every step is a make target, and every layout stage runs in a fresh session of the router that reads the previous stage's database and leaves its own.

``make final-slice views-slice final-top`` builds both levels.
``make signoff`` does the same from a clean checkout and then runs the sign-off command and our own checks at each level.
The stages from floorplan to the final database take about 70 s for the slice and 95 s for the top (runs/, rebuild and freeze).

Technology set-up
-----------------

``make tech`` runs ``flow/tech/asap7_tech.py``, which writes ``build/tech``.
Nothing in it is typed in by hand.
Each layer range, cell list and RC value is derived by rule from the kit's technology and cell LEF, its Liberty and CDL files and the stock flow's platform files, and the script stops when the kit does not fit a rule.
The set-up reruns when the md5 of the script or of any kit file it reads changes.

Layers.
The routing layers are M1 to M9 of the technology LEF (the kit's bump layer is left out), and the script checks that neighbouring layers alternate in direction.
The lowest signal layer and the lowest clock layer come from the platform's configuration, and the highest layer is set per level.
At the top the supply layers must lie above the signal layers.

=====  =================  ===============  ===================  ===============
level  signal layers      clock layers     clock wire estimate  supply layers
=====  =================  ===============  ===================  ===============
slice  M2 to M5           M4 to M5         M4, M5               M5 (pins)
top    M2 to M7           M4 to M7         M6, M7               M8, M9
=====  =================  ===============  ===================  ===============

Cells.
The script parses the AO, INVBUF, OA, SEQ and SIMPLE libraries of LVT, RVT and SLVT at SS, TT and FF and classifies each cell by its function.
A cell is complete when it has all three corners, a LEF macro and a CDL subcircuit.
From that:

- Don't-use lists. Both steps bar the kit's don't-use patterns, incomplete cells and flops without a scan twin. Synthesis also bars latches, scan flops, clock gates, delay cells and SLVT, so it maps to LVT and RVT flops that have a scan twin. Layout may use scan flops, clock gates, delay cells and SLVT.
- Scan twins. Each flop without clear or preset is paired with the scan flop of the same threshold voltage, drive and clock edge that has the same outputs (``DFFHQNx1`` to ``SDFHx1``, and so on).
- Clock buffers and inverters. Buffers that drive at least twice the maximum capacitance of ``BUFx2`` of their threshold voltage, and the ``CKINV`` inverters, in LVT and RVT and not barred by the kit.
- Hold cells. Buffers that drive at most a quarter of ``BUFx2``'s maximum capacitance, which are the ``HB`` delay cells, in LVT and RVT.
- Tap and tie cells. The RVT well tap of the cell LEF at the distance of the kit's tap script (25 um), and the single RVT tie-high and tie-low cells. The script stops if it finds more or fewer than one of each tie.
- Fill and port driver. The spacer cells of all three threshold voltages, and ``BUFx2_ASAP7_75t_R`` as the port driver, which the SDCs name for every input and the stitch puts at every scan output.

RC.
M1 to M7 and the vias take the kit's correlated per-layer values.
The kit has none for M8 and M9, so those take the extraction rules' resistance and a minimum-pitch capacitance (a wire over the layer below with a neighbour at minimum spacing on each side), scaled by the median ratio of the kit's capacitance to the rules' on M2 to M7.
Each level's RC file names its signal and clock layers for the wire estimates and ends with the kit's extraction rules, so that placement and global-route estimates price each wire by its likely neighbours.
The rules replaced the platform values after the wire-capacitance trial (runs/, wire-capacitance correlation, and runs/, rebuild and freeze).

The current set-up reads as follows (``build/tech/summary.txt``, written by ``make tech`` on the installed kit):

=======================================  =======================================================
item                                     value
=======================================  =======================================================
cells read                               606, 243 barred by the kit, none incomplete
flops with a scan twin                   18 (none for DFFASRHQNx1, DFFHQx4 and DFFLQx4)
cells barred in synthesis                382
cells barred in layout                   186
clock buffers, clock inverters           20, 20
hold cells                               8 (HB1xp67 to HB4xp67, LVT and RVT)
M8 and M9 capacitance scale              0.764
=======================================  =======================================================

Stages
------

Both levels run the same stages in the same order, with scripts of their own where the levels differ.
The top adds a hold pass for scan shift between the clock tree and global routing.

=====================  ======================================  =========================================  ====================================
stage                  make target (slice, top)                script (slice, top)                        reads
=====================  ======================================  =========================================  ====================================
synthesis              ``synth-slice``, ``synth-top``          ``tools/synth.tcl``                        RTL, functional SDC, set-up, SRAM
                                                                                                          view, the slice's slow view at top
floorplan              ``floorplan-slice``, ``floorplan-top``  ``slice_floorplan.tcl``,                   synthesis netlist, slice LEF at top
                                                               ``top_floorplan.tcl``
power grid             as floorplan                            ``slice_power.tcl``, ``top_power.tcl``     floorplan
scan swap              as floorplan                            ``scan_swap.tcl``                          power grid, RTL
global placement       ``global-place-slice``, ``-top``        ``global_place.tcl``                       scan swap
spare cells            as global placement                     ``spare_cells.tcl``                        global placement
scan stitch            as global placement                     ``scan_stitch.tcl``                        spare cells, slice chains at top
detailed placement     ``place-slice``, ``place-top``          ``detail_place.tcl``                       scan stitch
clock tree             ``cts-slice``, ``cts-top``              ``clock_tree.tcl``,                        place, slice fast view at top
                                                               ``top_clock_tree.tcl``
hold in scan shift     top only, by its database               ``mode_hold.tcl``                          cts, shift SDC
global route           ``global-route-slice``, ``-top``        ``global_route.tcl``                       cts (slice), hold_shift (top)
decap                  by its database                         ``decap.tcl``                              global route
detailed route         ``route-slice``, ``route-top``          ``detail_route.tcl``                       decap, global route's guides
ECO                    ``eco-slice``, ``eco-top``              ``eco.tcl``                                route
final                  ``final-slice``, ``final-top``          ``final.tcl``                              eco
GDS merge              ``final-slice``, ``final-top``          ``merge_gds.py``                           final DEF, cell LEF and GDS, slice
                                                                                                          GDS at top
slice views            ``views-slice``                         ``abstract.tcl``                           slice final
functional ECO         top only, ``functional-eco``            ``functional_eco.tcl``,                    top final, ECO netlist
                                                               ``eco_cones.py``
metal-only ECO         top only, ``metal-eco``                 ``metal_eco.tcl``, ``metal_splice.tcl``,   top final DEF, grade's edit list
                                                               ``metal_splice.py``, ``metal_cones.py``
=====================  ======================================  =========================================  ====================================

Layout scripts are in ``flow/``.
Every top stage also reads the slice's LEF and slow view, and from the tree on its fast view, so new slice views rerun the top from its floorplan.
The floorplan targets run through the scan swap, and the global placement targets through the scan stitch.
A stage without a target of its own is built by naming its database, as in ``make build/petrel_mrc/hold_shift/petrel_mrc.odb``.

Each layout stage leaves ``build/<design>/<stage>/<design>.odb`` and ``<design>.def``, its log ``<stage>.log``, its wall time in ``runtime``, its ``inputs.sha`` and its reports.
The stage folders are ``floorplan``, ``power``, ``scan_swap``, ``global_place``, ``spares``, ``scan_stitch``, ``place``, ``cts``, ``hold_shift``, ``global_route``, ``decap``, ``route``, ``eco`` and ``final``.
Synthesis leaves ``build/<design>/synth/<design>.v``, the stages for the equivalence check, a summary and ``synth.log``.
The GDS is ``build/<design>/final/<design>.gds``, and the slice's views are in ``build/mrc_slice/views``.

Synthesis.
Synthesis maps the RTL at SS to LVT and RVT with a 5% extra late derate as its setup margin, keeps every RTL register, and maps flops only to cells with a scan twin.
The top takes the slice as a black box timed by the slice's slow view once the views exist, and guesses the slice's pins at 40% and 60% of the period before that.
The tools notes (Tools, Synthesis) give the details.

Floorplan.
The slice is 1,720 sites by 552 rows (92.88 x 149.04 um).
Its eight banks stand in two halves as facing pairs around 12 um pin channels, and a partial blockage caps the placer's density at 35% over each channel and 4 um into the band between the halves.
Inputs are on the west edge and outputs on the east edge, on M4 within that band.
The top's outline follows from the slice LEF and the region widths (40 um west, nine 12 um channels, 20 um east, 4 um above and below the row).
The slices sit on the 0.048 um M4/M5 grid so that their pins and straps meet the top's tracks.
Regions hold each hop in its channel and the output logic in the east region through placement.
Ports are placed on M4 on the west edge and on M7 on the north and south edges (Integration notes, Outline and pins).
From release 2.0 the top's ports take the boxes of the grade's 1.x layout instead of being placed anew: ``flow/pin_positions.py`` wrote ``flow/settings/petrel_mrc_pins.tcl`` from release 1.0.1's final DEF and ``petrel_mrc_900_pins.tcl`` from release 1.1's, and the floorplan stage draws each port from them, so the SoC's pins do not move with the placement.

Power grid.
The slice has M1/M2 rails, M3 straps and M5 straps, and the M5 straps are its supply pins and land on the banks' M4 bars.
The top has M1/M2 rails and M5 to M9 straps, its M6 straps land on the slices' M5 pins, and its M9 straps, 50 um apart on each rail, take the bumps.
Each rail has an M6 strap every 2.7 um, an M7 strap every 5.4 um and a 2 um M8 strap every 8 um, so that a slice's 55 mA reaches its pins over many vias (runs/, closure of the top).
Both scripts end by checking that every supply pin is connected and that the grid holds together.

Scan swap.
Each flop is replaced by its scan twin as a new instance of the same name, place, nets and region, since the database refuses a direct swap between the two masters.
Flops inside the synchronizer wrappers (``mrc_sync``, ``mrc_reset_sync``) stay plain, and at the top so do the slice chains' channel flops in the hops.

Global placement.
Cells are placed once without ports, the ports are placed again next to them and buffered, and then the timing-driven placement runs at 65% density in the slice and 60% at the top.
At the top it times with the ideal latency at the slice clock pins (Clock tree at the top).
At the top every net on the path from ``rst_n`` to ``det_valid`` (about 900 um under a 750 ps bound) is kept on M6 and M7.
The slice's channel blockages are removed afterwards, because detailed placement would take them as hard ones.

Scan stitch.
Chains are built per clock by location, in bands of rows, and run up one column and down the next.
The slice has four chains, and the top has chains 32 (``ch_clk``) to 35.
At the top the stitch also traces each slice chain through the channel flops to its port and stops on any count other than k+1 in and k+2 out for slice k, or on a chain over 1,500 flops.
The scan enable's buffers from placement are removed and a tree of ``BUFx4`` is built by location, at most 24 loads a buffer.
``chains.rpt`` in the stage folder lists every chain.

Detailed placement.
Cells are legalized, and setup is repaired with ideal clocks at SS and no margin, at the top with the same ideal latency at the slice clock pins.
The trial targets in the settings (-62 ps on ``clk``) are only reported.
From this stage on, every timing report covers all path groups, as sign-off does, because the reset inputs' bounded paths form a group of their own and can be the worst at the top.

Clock tree.
In the slice, each bank is clocked through a gate of its own from release 3.0 (design specification, Release 3.0).
The gates, not the banks' clock pins, are taken off while the tree is built, and each gate then goes beside its bank on the input net of a register leaf that no clock gate feeds.
The gate is sized among the kit's gates (``cts(bank_gate_cells)``) to the leaf buffer's own delay into a bank pin, and that delay counts when the leaf is chosen, by the least of abs(leaf input arrival + gate delay - mean leaf arrival) + 0.5 ps for each um from the leaf to the bank.
Only the kit's fastest gate, ICGx8DC, comes near a leaf buffer's 46 ps into a bank pin at SS, and ICGx5 takes 72 to 83 ps.
With the plain ICGx1 to ICGx5 alone the banks landed at 205 to 216 ps against the leaves' mean of 179 ps at SS, and with the whole set at 181 to 192 ps (runs/, release 3.0).
The stage fails if any bank clock pin is not on a gate of its own, before and after the tree.
Releases 2.x hung each bank on a copy of a leaf buffer instead (runs/, release 2.0).
The tree aims at 40 ps skew and 50 ps slew.
The SDC is read again once the tree exists, because the port budgets count from the registers' mean arrival, and setup and then hold are repaired.
The top's tree is described below (Clock tree at the top).

Hold in scan shift (top).
The shift SDC times paths that the functional one leaves out, such as a reset through the test-mode bypass.
This stage repairs hold in shift at SS and FF to 5 ps, then puts an ``HB4xp67`` delay cell ahead of each end that is still short, for up to six rounds.
The removal checks at the reset synchronizers count as short below 15 ps (``hold(removal_margin)``), because routing took up to 10 ps from them (runs/, release 3.1).
The nets that the reset's path to ``det_valid`` shares with its paths to the registers are under dont_touch during the repair, so the delay cells go onto the registers' branches and not onto the functional path, which has 750 ps across the die (runs/, closure of the top).
The cells it adds are kept under dont_touch, since the later functional repairs might size them down.
Without this stage ``rst_n`` into the core reset synchronizer missed removal in shift by 67 ps (runs/, top to GDS).
The kit's scan flop keeps a hold check on its D pin in shift, although shift never captures D, and the functional stages repair the same checks against the same port budgets.
With ``hold(scan_data_pins)`` at 0, as in the 900 MHz grade, the stage leaves those pins out, so that its delay cells stay off the controller inputs' functional paths (runs/, the 900 MHz grade).

Global route.
The nets are routed, and the design is repaired on the global-route estimate, slew and capacitance first, then setup, then hold.
The hold cells are barred from the slew and setup repairs, because a delay cell used as a buffer leaves slow edges, above all on the scan enable, which the functional mode holds constant and never times.
At the top a second slew pass keeps 10% off the slew limits for extraction.
The nets are then routed again in full and the guides are written for detailed routing.
After the first global route and after each repair the stage appends to ``steps.txt`` the worst setup and hold at each corner and the cells that the step resized, added and removed, and it logs the SS power with the timer's default activity before and after the repairs.

The setup repair takes only the ends below the margin.
While it runs, every cell off the worst paths into those ends (up to 10 paths an end) is held under dont_touch, and released after.
On the 3.0 top the electrical repair took ``det_valid`` from -9.3 to -304.3 ps by buffering the long reset net over the slices (7,584 buffers added in all).
That path runs from ``rst_n`` through the output reset synchronizer's test-mode select and is bounded by the 1,250 ps reset max delay less the 500 ps output budget.
The repair's mode that changes a few cells at a time left it at -304.3 ps with 27 cells resized, and the plain repair fixed it (+84.5 ps) by sizing 643 cells over the whole level.
With the cells off those paths held it reached +20.3 ps with 72 cells resized, 16 added and 23 removed (52 paths, 150 free cells, 40,419 held, runs/, release 3.0).

Detailed route.
The router reads the global-route stage's guides, so the routes are the ones timed there.
The stage fails on any marker of the check-only pass or any wiring fault, and it saves the database before extraction, which drops the router's patches.
Timing is then read on extracted wires at SS and FF.

Final.
Plain fillers close every row.
Decap cells are left out, since placed after routing they can break spacing to the wires.

GDS merge.
``flow/merge_gds.py`` (KLayout's Python module) merges the final DEF with the kit's cell GDS.
The kit has no layout of ``fakeram_256x64``, so the banks stay empty cells in both GDS files.
The top takes the slice's own GDS for each slice.
``final-top`` also writes the bump feed points and runs the power-source check (Own checks).

Slice views.
The views are written from the final slice, one session per corner (slow, typical, fast), since with several corners loaded every view would take the slow clock-to-output.
Each session times the routed slice on its extracted wires with the built tree, and reads the SDC without its driving cell, because the top drives every slice pin itself.
The slow session also writes the LEF abstract.

Spare cells, revision cells and decap
-------------------------------------

``flow/spare_cells.tcl`` runs between global placement and scan stitching at both levels.
It finds the standard-cell strips between the macros, puts each strip's clusters on a regular grid (the plan derives the grid and the kinds), lays each cluster's cells in two rows at its grid point, legalizes the whole level and fixes the spares.
A cluster that falls inside a placement region joins that region's group, because the legalizer keeps other cells out of a region.
At the top the same stage places the 16 revision tie cells as a block at the centre of the response queue's cells and fixes them.
Gates and tie cells are dont_touch; the spare flops are not, so that the tree builder can take them, and the stitch stage finds them on their clock like any scan flop.
The stage fails if any register lies farther than 40 um from a spare flop of its clock.

``flow/decap.tcl`` runs after global routing.
It ranks 10.8 um bins by the slow-corner cell power, finds each row's gaps, and fills at most half of each gap in the bins at or above the mean with the largest decap cells that fit.
The cells are placed FIRM, so the routed stages' ECO and the final fill leave them where they are, and detailed routing then routes around them.
``make check-spares`` reads each level's final layout, counts the spares by kind and clock and the decap cells, measures the farthest register from a spare flop of its clock, and compares the counts with the routed layout's.

Functional ECO
--------------

A change of function without a new base is an ECO on the top's final database.
Release 1.2 was built so (the detector range limit, commit 2544747), and release 2.0 took that change into the RTL, so the stage is not run for release 2.0.
No later release needs it either, and neither this stage nor the metal-only one below is run by ``make signoff`` or CI; release 3.1 changes the RTL with a new layout of both levels.
It stays as the flow's base-layer ECO stage: ``make functional-eco ECO_NETLIST=<netlist of the changed RTL>`` writes ``build/<grade>/petrel_mrc/functional_eco`` (``ECO_NAME`` renames it) with its GDS.

The cones.
``flow/eco_cones.py`` reads the netlist written from the final database and the ECO's netlist, and simulates both from the same random values on every register output, input and slice output (16,384 patterns, so that a change of one value in 256 still shows some 64 times).
A register or slice input whose value differs is a changed endpoint, and the scan outputs, which the layout stitches, are not compared.
Each changed cone is copied gate by gate from the ECO's netlist until it reaches a net whose simulated value some net of the layout already has, and takes that net, the one driven nearest to the register.
Gates of the old cones that then drive nothing are listed for removal.
In release 1.2 it found exactly ``det_data[0]``, ``[8]``, ``[16]`` and ``[24]``.

The stage.
``flow/functional_eco.tcl`` reads the final database with both corners and extracted wires, runs the cone analysis, deletes the plain fillers (not the decap cells, which are spacers too) and applies the edits inside an incremental global-route session.
Each new cell starts at the mean of the cells it connects to and is legalized with every other cell locked, and the nets at every edited pin lose their wires, so that detailed routing takes only those again.
The stage fails on a router marker, a wiring fault or an antenna violation.
It repairs setup, hold, slew, capacitance and fanout only where the edits break them, fills the rows again, reports how many fillers changed place, and fails if the number of decap cells changed.
A metal-only release uses the spares and the revision cells instead and deletes nothing, so that its frozen check can keep base_layers, placement and clock_tree.

Sign-off of such an ECO takes a configuration of its own with the same locked limits, a frozen table whose start is the final DEF it changes, its own goals, and ``files.synth`` naming the ECO's netlist.
Release 1.2's configurations and its patch are in its own commit.

Metal-only ECO
--------------

A metal-only release changes nets on the top's final layout and nothing else: every cell, its place and orientation, the fillers, the decap and the clock tree stay.
Release 2.1 is built so (runs/, release 2.1), and its edit lists, patched design files and metal sign-off configurations are in its own commit, from which ``make release`` and ``make release-900`` rebuild it (Releases).
``make metal-eco`` applies the grade's edit list, ``eco/petrel_mrc_metal.edits`` or ``eco/petrel_mrc_900_metal.edits`` (``METAL_EDITS`` names another, ``METAL_NAME`` renames the stages), in two stages.
The mainline holds no edit list today.

The edits.
Each line names pins of existing cells by instance and pin, written without the DEF's escapes, and a comment line above it gives its reason.

==========================  ==================================================================
edit                        effect
==========================  ==================================================================
``move A P B Q``            the net of A/P goes to B/Q, and A/P is left open
``join A P B Q``            A/P leaves its net, if any, and joins the net of B/Q
``open A P``                A/P leaves its net
``new N A P B Q ...``       the listed pins, all open, make the new net N with one driver
``swap A P B Q``            A/P and B/Q exchange their nets
``cones PATTERN``           a register pin (regular expression) whose fan-in may change
==========================  ==================================================================

The stage stops on an instance or pin that does not exist, on an ``open`` of an open pin, on a ``new`` net whose pins are not open or that has no single driver, on a used spare (a ``spare_*`` cell that an edit names) with an undriven input or an output without a load, on a touched net with a load and no single driver, and on any change to a cell.
A net left with no pin is deleted, which is why the revision pair is swapped and not moved: both tie cells keep a net.
Release 2.1's ``make metal-eco-fails`` ran the scratch stage on two copies of the grade's list, one naming a spare that does not exist and one opening a used NAND's input instead of joining it, and each stopped the stage with its own message (runs/, release 2.1). The target left the mainline with the edit lists, because it names release 2.0's spares.

The scratch stage (``flow/metal_eco.tcl``, ``metal_eco_scratch``).
A session reads the final DEF, not the database, applies the edits and writes the base netlist and the touched nets' names.
Every other routed net then becomes a special net whose shapes are its former wires and vias, so that the router treats them as fixed metal and routes nothing else.
The touched nets lose their wires, get the layer range of ``metal(layers)`` (M2 to M4) and are routed by global and detailed routing; a router marker stops the stage.

The splice stage (``flow/metal_splice.tcl`` and ``metal_splice.py``, ``metal_eco``).
The touched nets' entries of the scratch DEF replace theirs in the final DEF's text, and new nets are appended, so every other byte of the DEF is the base's.
The result is read into a fresh session, checked for router markers and wiring faults over the whole top, saved, and written again, and that DEF must equal the base in every component, pin, special net, section and untouched net, byte for byte (``changes.rpt`` lists the touched nets' pins and layers).
``flow/metal_cones.py`` then lists every register pin whose fan-in changed between the base netlist and the ECO's: a net with another driver or a gate with other inputs changes the cones that pass through it, while a load added to a net does not.
A pin outside the edit list's ``cones`` patterns stops the stage.
Release 2.1's ``make metal-checks-fails`` gave both checks a bad input, the comparison a copy of the ECO's DEF with one untouched wire moved by one DEF unit and the cone report an allowed set without bit 8 of the entries, and both failed (runs/, release 2.1). It left the mainline with the edit lists.
The stage times the result with extracted wires and reports the worst setup and hold path through each touched net (``touched_paths.rpt``), and ``make picture-metal`` draws the used spares and the rerouted wiring.

Equivalence.
In release 2.1's commit, ``make synth-metal`` synthesizes the patched RTL, and ``make equivalence-metal`` proves the netlist written from the ECO's layout equal to it, with ``scan_en`` held low and ``scan_out`` taken off both sides, as for the placed slice; ``equivalence-metal-fails`` showed release 2.0's own netlist failing the same proof.
Sign-off proves the ECO's layout against the same netlist in its equiv check.

Sign-off.
Release 2.1's ``signoff/petrel_mrc_metal.toml`` and ``petrel_mrc_900_metal.toml`` take the top's limits, the patched sources' design file, and a frozen table that starts from the grade's release 2.0 final DEF.
It keeps ports, base_layers, placement, clock_tree, pins, pin_order and outline, and its ``layers`` list names the layers that must keep their shapes: the contacts and every layer from V4 up, since the edits need M1 to M4 (M1 for the vias onto the pins, M4 because the nets they join already reach it and their old wiring goes).
The goals are zero cells added, removed, resized and moved, and exactly the rerouted nets.

The functional ECO stage of release 1.2 stays beside it for a change that needs new cells.

Reruns
------

A stage reruns only when the content of its inputs changes, never on a date.
Its ``inputs.sha`` holds the sha256 of the common flow files, the level's settings, the stage script, the previous stage's database and any other input, the netlist, the SDC and the technology set-up, with a line naming the netlist, SDC and set-up folder.
Make recomputes it every time, writes it only when it differs, and the stage's database depends on that file alone, while earlier stages are order-only prerequisites.
Synthesis, equivalence and the technology set-up work the same way with an md5 stamp.
A stage that writes the same bytes again therefore stops the rebuild there, because the next stage sees unchanged inputs.

Releases
--------

``make signoff`` builds and signs off release 3.1 from the mainline: both levels from RTL to GDS, both sign-off runs, our own checks, and ``make check-layouts``, which holds the 3.1 layouts (the final DEF and GDS of both levels) to their checksums in ``releases/release_3_1.md5``.
Release 3.0 is rebuilt the same way by ``make signoff`` at its own commit, d8ebb78, against ``releases/release_3_0.md5``; its slice layout is also 3.1's.
Earlier releases are rebuilt from their own commits, each in a folder of its own, by that commit's ``make signoff``, and each target ends with ``make check-release`` against the checksums in ``releases/``:

==========================  ==========================  ===========  ======================================
target                      releases                    commit       folder
==========================  ==========================  ===========  ======================================
``make release``            2.0 and 2.1 at 800 MHz      23f9eb0      ``build/release_2_1``
``make release-900``        2.0 and 2.1 at 900 MHz      23f9eb0      ``build/900/release_2_1``
``make release-narrow``     2.1-narrow                  9293f68      ``build/narrow/release_2_1_narrow``
==========================  ==========================  ===========  ======================================

The mainline's 900 MHz and narrow configurations build the 3.1 RTL (revision 0x31), but no release is made from them.
The hand-off views of the main product come from its own build (final stage), those of the 900 MHz grade from release 2.1's folder (metal ECO stage) and those of the derivative from its release folder (integration notes, Hand-off views).

Speed grades
------------

The block has two speed grades, built from the same RTL, outline and scripts.
The released grade runs ``clk`` at 800 MHz, and the 900 MHz grade runs it at 900 MHz (1,111.1 ps) with the port budgets unchanged in picoseconds.
Every make target builds the 800 MHz grade.
``make GRADE=900 TARGET``, or ``make TARGET-900``, builds the 900 MHz grade, as in ``make final-top-900`` or ``make signoff-900``, and each grade keeps its own files and results:

=======================  ==============================================  ==============================================
item                     800 MHz                                         900 MHz
=======================  ==============================================  ==============================================
build folder             ``build/``                                      ``build/900/``
functional SDC           ``constraints/LEVEL.sdc``                       ``constraints/LEVEL_900.sdc``
shift SDC                ``constraints/LEVEL_shift.sdc``                 ``constraints/petrel_mrc_shift_900.sdc``, and
                                                                         the slice's 800 MHz one
settings                 ``flow/settings/LEVEL.tcl``                     the same, then ``flow/settings/LEVEL_900.tcl``
design files             ``design.json``, ``designs/mrc_slice.json``     ``designs/petrel_mrc_900.json``,
                                                                         ``designs/mrc_slice_900.json``
sign-off configurations  ``signoff/LEVEL.toml``                          ``signoff/LEVEL_900.toml``
bump feed points         ``signoff/petrel_mrc_power.toml``               ``signoff/petrel_mrc_900_power.toml``
sign-off runs            ``build/signoff/LEVEL``                         ``build/signoff/LEVEL_900``
=======================  ==============================================  ==============================================

The slice's shift SDC has no term that depends on the core period, so both grades share it.
A grade's settings file holds only what differs from the level's, each value with its reason.
The top's sets the path to the grade's own slice chains and leaves the scan flops' D pins out of the shift-mode hold repair, and the slice's holds nothing.
Our own checks read the grade's build folder and sign-off runs.
``make clean`` removes the 800 MHz grade's folders and every sign-off run, and ``make clean-900`` the 900 MHz grade's alone.

Narrow derivative
-----------------

The narrow derivative (design specification, Narrow derivative) runs the same stages as the main product, with floorplan scripts and settings of its own.
``make GRADE=narrow TARGET``, or ``make TARGET-narrow``, builds it at 800 MHz, so it reads the 800 MHz grade's constraints:

=======================  ======================================================================
item                     narrow derivative
=======================  ======================================================================
build folder             ``build/narrow/``
settings                 ``flow/settings/LEVEL.tcl``, then ``LEVEL_narrow.tcl``
floorplan scripts        ``slice_floorplan_narrow.tcl``, ``top_floorplan_narrow.tcl``
the top's pin plan       ``flow/settings/petrel_mrc_narrow_pins.tcl``
design files             ``designs/petrel_mrc_narrow.json``, ``designs/mrc_slice_narrow.json``
sign-off configurations  ``signoff/LEVEL_narrow.toml``
bump feed points         ``signoff/petrel_mrc_narrow_power.toml``
whole sign-off runs      ``build/narrow/signoff_runs/LEVEL_narrow``
=======================  ======================================================================

Slice floorplan.
``flow/slice_floorplan_narrow.tcl`` places each bank in its slot of ``floorplan(bank_slots)``, mirrored in the west column, and stops if the bank rows overlap or leave the outline or if the banks found differ from the slots.
A partial blockage caps the density over ``floorplan(pin_channel)`` um of band beside each column.
The taps take the widest gap as their halo above and below the banks, so no row crosses a column.
In each gap the ports stand ``floorplan(pin_pitch)`` M4 tracks apart, ``floorplan(pin_clearance)`` tracks clear of the bank and die edges and 1.5 pitches clear of the gap straps. They go in name order, shared out by room, with ``clk`` in the middle gap.
The script stops if a gap cannot hold its share, and prints one line a gap with its room and its ports.

Top floorplan.
``flow/top_floorplan_narrow.tcl`` derives the outline from the slice LEF, the region widths and the margin, and places the slices on the M4/M5 grid (design specification, Narrow derivative).
It builds a placement region for each hop over its channel and one for the east region, ``floorplan(east_gap)`` um east of channel 8.
The ports come from the pin plan, one ``pin_row`` line for each run of ports: layer, the first port's centre along its edge (``end-N`` counts from the far corner) and the step.
Each port takes the first free track at or after its centre, at least two track pitches and half a strap width from the power stage's straps of its layer, and the next centre is one step further on.
The script stops on a port planned twice, on one that runs off its edge and on any port the plan leaves out.

Shared scripts.
Every change the derivative needed in a shared script is guarded by a setting that the main product's settings leave unset, so the released layouts do not change:

============================  ================================  ========================================================
setting                       script                            effect
============================  ================================  ========================================================
``power(m4_pitch)`` and its   ``slice_power.tcl``               M4 VDD/VSS straps in the gaps, joined to M5, with only
width, spacing and offset                                       the M5 shapes kept as supply pins, because the grid
                                                                also makes pins of the gap straps at the die edge
``scan(input_buffers)``       ``scan_stitch.tcl``               a port buffer at each scan input, placed at the port,
                                                                so that no chain's first flop hangs on the port
``place(lift_regions)``       ``detail_place.tcl``              placement regions removed for the repairs and put back
                                                                before legalizing, where a new cell inside a region's
                                                                box joins that region
``place(electrical_repair)``  ``detail_place.tcl``              the global-route stage's electrical repair (slew,
                                                                capacitance and fanout, then the slew margin where
                                                                the level has one), hold cells barred, ahead of the
                                                                placement's setup repair
``cts(electrical_repair)``    ``clock_tree.tcl``,               the same ahead of the tree's setup repair
                              ``top_clock_tree.tcl``
============================  ================================  ========================================================

The legalizer keeps every cell that is not a member out of a region.
In channels 190 um tall, repair buffers on a hop's nets were therefore placed up to 95 um above or below the slices until the regions were lifted (runs/, narrow derivative).
In the narrow top 3,010 new cells joined their regions when they were put back.

The global-route stage's ``steps.txt`` (Stages) gave the derivative's correlation its step figures (runs/, narrow derivative).

Sign-off.
``make signoff-narrow`` builds both levels to GDS and the slice's views, runs the sign-off command on ``mrc_slice_narrow`` and then on ``petrel_mrc_narrow`` into ``build/narrow/signoff_runs``, and runs the floorplan check, flat timing, flat IR drop, scan shift at both levels, the four-state reset check, the cell and spare checks and both correlation checks there.
Each step runs even if an earlier one failed, and the make fails if any did.
The top's configuration reads the slice's report through the variable ``runs``, which the make sets to the same folder.
No checksum is compared there, because the mainline builds the 3.0 RTL. Release 2.1-narrow is rebuilt from its own commit and held to its checksums by ``make release-narrow`` (Releases).

The floorplan check reads the derivative's settings.
In the slice it checks each bank's column, row, orientation and grid, that every bank faces the band, the gaps, each port inside a gap at the planned spacing and no cell over a column.
At the top it checks the end regions' widths and the outline's aspect against ``floorplan(aspect)`` within ``floorplan(aspect_band)``.

=================================  =============================================================
bad-input case                     failure
=================================  =============================================================
``check-floorplan-fails-columns``  the placed slice with ``clk`` moved to y = 70 um, in front of
                                   a bank
``check-floorplan-fails-outline``  the placed top made 262 um tall (2.92 to 1, planned 4 +/- 0.3)
=================================  =============================================================

Clock tree at the top
---------------------

``clk`` enters on the west edge and runs on a wide-rule M6/M7 trunk, with a ``BUFx16f`` repeater in each of channels 0 to 3, to a ``BUFx24`` root in channel 4.
From the root, 19 branches of four ``BUFx8`` levels, each driving one pitch of wire, reach the eight slice clock pins and eleven register groups (channels 0 to 8, west and east regions).
The tree builder then makes each group's register tree and the ``ch_clk`` tree.
Each register group gets up to 16 ``BUFx4`` pads so that it lands at the mean slice-pin arrival plus the slice's own insertion (``cts(slice_insertion)``, 191 ps at SS and 95 ps at FF, and 196 and 104 ps in the 900 MHz grade, from the slice's mean insertion and flat timing, runs/, release 2.0), which lines the top's registers up with the slices' registers.
The hand-built part of the tree is fixed and kept under dont_touch, so that no repair or legalizing upsets the balance.

Two changes land with this flow.

Setup again after hold repair.
Hold repair pads the port inputs by up to about 150 ps at SS, and a setup repair ahead of it left the stage 66 ps short (+73.3 to +6.9 ps in the last run before the change, runs/, closure of the top).
The stage now repairs setup (hold cells barred), repairs hold, writes ``timing_after_hold.rpt``, repairs setup again with buffer removal off and the hold cells barred, so that the pads stay, and repairs hold once more.
On the same netlist the stage read +20.4 ps after hold repair and +72.8 ps after the second setup repair, and the routed top rose from +61.2 to +98.6 ps (runs/, closure of the top).

Ideal latency at the slice clock pins.
Before the tree, global placement and detailed placement time with ideal clocks.
The slice's timing view carries the slice's own insertion in its arcs, and the tree will put the top's registers at the slice pins' arrival plus that insertion.
``model_tree_latency`` (``flow/common.tcl``) therefore gives the slice clock pins an ideal latency of minus ``cts(slice_insertion)`` at SS (-191 ps), so that the top's registers and the slices' registers meet at the same time, as they will once the tree is built.

ECO
---

The ECO stage (``flow/eco.tcl``) runs on the routed database.
It reads it at the slow and fast corners with the built tree and the functional SDC, extracts with the kit's rules, and looks for what routing left: setup below ``eco(setup_margin)`` at SS, hold below ``eco(hold_margin)`` at FF, and any slew, capacitance or fanout violation.

- With nothing left, it copies the routed database and DEF unchanged, byte for byte, so the final stage sees the same content. A level with a recovery margin never takes this branch.
- Otherwise it repairs slew, capacitance and fanout, then setup with the hold cells barred, then hold, with incremental routing. Cells that did not change are locked while the new and resized ones are legalized, the nets at each added, resized or moved cell lose their wires, and the router routes them again. The stage fails on any router marker or wiring fault.

From release 3.0 the slice sets ``eco(recovery_margin)``, and the stage first recovers power (``repair_timing -recover_power 100`` against that margin), then runs its usual hold and limit repairs on what the recovery leaves.
The recovery is meant to size cells down and out of SLVT wherever setup slack stays above the margin.
On the slice it changed no cell, although 35.5 ps of setup slack was left.
That held on the routed and on the global-routed slice, at margins of 17 and 0 ps, and with and without its settings for spending slack and pricing power.
It still dropped the detailed wires of 62 nets, which the stage routes again.
It acted only where the routed slack stood below its margin: on the top, at +15.3 ps, it sized 8,522 cells over the level, took the SS power with the timer's default activity from 27.35 to 25.43 mW and setup to +17.1 ps, and sign-off then read ``rst_n`` to ``det_valid`` at -19.4 ps, 37.8 ps below the stage.
The top's own cells draw 10.8 mW, so the top sets no recovery margin.
OpenROAD's own recovery was tried as a stand-in on the routed slice's DEF and crashed in the global router's callback at its first resize (signal 11 in ``addDirtyNet``).
On the same DEF with its wires left out it ran, but it had resized 1,113 cells in 2,800 iterations and not finished after 15 minutes, so no stand-in runs in the flow (runs/, release 3.0).

Slew, capacitance and fanout are counted and repaired with the constraints' constant ports set free (``constant_ports``, as in the design repair of the scan stitch and global route stages), because both modes hold the scan enable constant, so no timing session sees an edge on its tree, while sign-off holds every net to the slew limit.

Each change goes into ``build/<design>/eco/changes.rpt``, with the figures before and after.
The setup figure there is the worst path of any group, the reset inputs' max-delay paths included, so it can differ from the per-clock summary in ``timing.rpt``.
The stage does not fail on a miss that repair leaves. The after line shows it, and sign-off judges it.

On the closing layouts the slice leaves the stage nothing to repair, and the top leaves it 47 scan enable pins over the slew limit, which it mends by resizing 212 cells and routing 423 nets again.
On cases that routing left short it took the slice with the period cut to 1,215 ps from -4.3 to +2.1 ps, and two trial tops from -77.5 to +0.6 ps and from -266.4 to +37.3 ps, with no router marker (runs/, closure of the top).

Stage margins
-------------

Each stage repairs setup against a margin that shrinks as the wiring becomes known, so that the slack it reports, less its margin, lands within 40 ps of sign-off's (design specification, Stage margins).
The values are in ``flow/settings/mrc_slice.tcl`` and ``flow/settings/petrel_mrc.tcl``.
The correlation check measures each stage's slack less its margin against sign-off's, and the last column gives its figures for the closing runs of both levels (runs/, closure of the top), against sign-off's +48.6 ps (slice) and +59.4 ps (top).

=====================  ==================  ====================  =============================
stage (setting)        setup margin        hold margin           less margin against sign-off
=====================  ==================  ====================  =============================
synthesis              5% late derate      none                  -
placement (place)      0 ps, ideal clocks  none                  slice -24.6 ps, top +66.5 ps
clock tree (cts)       15 ps               10 ps slice, 5 ps     slice -35.8 ps, top +1.1 ps
                                           top
shift hold (hold)      -                   5 ps                  -
global route (route)   10 ps               10 ps slice, 5 ps     slice -35.1 ps, top -15.9 ps
                                           top
detailed route         no repair           no repair             slice -17.9 ps, top +8.8 ps
ECO (eco)              0 ps, top 10 ps     5 ps slice, 0 top     slice -17.9 ps, top +8.7 ps
power recovery (eco)   17 ps, slice only   -                     runs/, release 3.0
=====================  ==================  ====================  =============================

The margins follow from how far the slack moved between stages in the measured runs:

- Placement keeps no margin, because its ideal clocks already leave out the tree's skew and wire. A 60 ps placement margin at the top cost 7,220 resized cells and 398 buffers and made the routed setup slack 53 ps worse, +8.0 against +61.2 ps (runs/, rebuild and freeze).
- The tree's 15 ps covers the fall from the tree to the routed, extracted slice in its first run, from +29.9 to +18.8 ps, 11.1 ps (runs/, slice to GDS).
- Global route's 10 ps covers the fall from global route to the routed, extracted level: 6.1 ps in the slice (+24.9 to +18.8 ps, runs/, slice to GDS) and 11.5 ps at the top (+40.7 to +29.2 ps, runs/, top to GDS). With the extraction rules in the estimates the routed slack rose instead in the last whole runs, by 7.2 ps in the slice and 3.2 ps at the top.
- The slice's ECO repairs to 0 ps, sign-off's own bar, because sign-off has read at or above the routed stage at both levels in every measured run: +18.2 and +17.9 ps in the slice, +3.3 and +0.9 ps at the top (runs/, slice to GDS, top to GDS, rebuild and freeze).
- The slice keeps 10 ps of hold margin at the tree and global route, and 5 ps at the ECO, because flat timing at the top reads the slice's hold a few ps worse than the slice alone (design specification, Stage margins).
- The slice's ECO power recovery (release 3.0) gives away every ps of setup slack above its margin, so it keeps 17 ps: the largest difference measured between the routed stage and sign-off, 10.2 ps at the top (runs/, release 2.0), plus the 6 ps by which flat timing reads a level worse than the level alone, rounded up, and at least the 10 ps that the slice needs.
- The top keeps 5 ps of hold margin. Its slice pins see about 450 ps of insertion, the early and late derates take about a tenth of that from the port paths, and every ps of hold margin on a port input is paid about three times over in setup at SS (runs/, top to GDS).

With the second setup repair at the tree, the top's tree stage came within 1.1 ps of sign-off (70.2 ps out before).
In releases 1.x the top's placement stage stayed 66.5 ps above sign-off; release 2.0's figures are under Correlation.
Sign-off's worst paths at the top are the controller inputs, which pay the tree's 5% derates over its whole insertion, because the budgets count from a register's late arrival and the capture takes its early one, and which carry the delay cells of the scan-mode hold repair.
With ideal clocks neither exists.
Three changes were tried there (runs/, closure of the top): the ideal latency at the slice clock pins and reports over every path group were kept, and the derates' spread on the ideal clock was dropped, because placement repair then resized 7,226 cells and routing lost 105 ps.
The item stays in the pending list.

The 900 MHz grade keeps the same margins.
Its slice's global-route margin was derived again on release 2.0's routed slice (design review, S3): the stage read 17.0 ps after its repair and sign-off +29.0 ps, so the 10 ps margin puts the stage at -22.0 ps, 18 ps inside the band.
The repair reaches the margin at that stage (the slack was -18.8 ps before it), so the margin also sets how much is repaired there and is written out in ``flow/settings/mrc_slice_900.tcl``.
Release 1.1's slice had read 16.9 ps against +49.4 ps, which 7.5 ps would have put at exactly -40.0 ps.
Release 2.0's figures at both grades are in runs/ (release 2.0).

The top's ECO keeps no hold margin, and repairs setup to 10 ps, because its worst paths are the stream inputs, which carry the hold cells of the input budgets, and sign-off reads them as the stage does.
In the top's first run sign-off read FF hold 4.2 ps below the routed stage (+4.6 against +8.8 ps, runs/, top to GDS), and in the closing run 1.6 ps below the ECO stage (+5.65 against +7.2 ps), so a hold miss of that size left at the ECO would reach sign-off.

Correlation
-----------

The specification asks two things of the set-up: the pre-route wire capacitance within 10% of the extracted value on 90% of nets longer than 20 um, and every stage's worst setup slack, less that stage's margin, within 40 ps of sign-off's, at both levels.
``make correlation-slice`` and ``make correlation-top`` measure both on the routed level and its whole sign-off run.

Method.
The estimate is the one the stages optimize with.
``flow/correlation.tcl`` reopens the global-route stage's database, routes it again as that stage did and writes the global-route estimate (``estimate_parasitics -global_routing``) as SPEF.
``flow/correlation.py`` compares each signal net longer than 20 um as routed with sign-off's extraction of the same layout at SS, leaving out clock nets, and also shows the router's own extraction for comparison.
For the stage slack it reads each stage's worst setup slack at SS from the stage's own report (every path group), takes off the margin that the stage's repair used, and compares the rest with sign-off's worst setup slack.

Results of release 2.0 at 800 MHz, from the clean checkout (runs/, release 2.0; release 1.0's figures are in its record):

==================================  =================================  =================================
figure                              slice                              top
==================================  =================================  =================================
nets over 20 um within 10%          62.2% of 2,772 (median +2.8%)      37.6% of 7,289 (median +8.9%)
placement less margin               -29.5 ps                           -71.1 ps
clock tree less margin              -38.0 ps                           -53.8 ps
global route less margin            -34.0 ps                           -4.4 ps
detailed route                      -15.7 ps                           -0.3 ps
ECO                                 -15.7 ps                           -10.2 ps
==================================  =================================  =================================

At 900 MHz the slice is within 22.0 ps at every stage and the top reads -66.2 ps at placement and -80.7 ps at global route (``signoff/pending``).
The tops' early stages now read below sign-off, because the repairs of the later stages take the routed top well past them: at 800 MHz the global-route stage's repair alone raises the worst slack from +32.4 to +100.8 ps, and at 900 MHz the ECO stage repairs the routed top from -25.3 to +9.4 ps.

Attempts.
For the wire capacitance there were three, each judged at both levels against sign-off's extraction of a rebuilt layout (runs/, wire-capacitance correlation, rebuild and freeze, closure of the top).
The kit's extraction rules in the RC set-up took the slice from 31.3% to 62.6% and the top from 18.9% to 35.9%, and were adopted.
Lone and crowded capacitance per layer, blended by the global route's usage, took the top to 52.0% on a rebuilt layout and the slice down to 50.8%, and needs an option that only our router reads.
Double spacing on the hop buses took the top to 56.5%, for 13% more wire and some global-route overflow.
Neither was adopted.
What limits the figure is each net's routed neighbours, which the global route's usage predicts poorly, and the layers that detailed routing moves wire to.
A model given each net's routed neighbours reaches 92.5% in the slice.

For the stage slack the tree stage's 70 ps miss was the hold repair's padding of the port inputs after the setup repair, and a second setup repair took it to +1.1 ps.
The placement stage stays 66.5 ps out, because the worst paths after the tree are the controller inputs, which pay the tree's derates over the whole insertion and carry the scan mode's hold cells, and neither exists with ideal clocks (Stage margins).

Threads
-------

Thread counts are fixed in ``flow/settings/common.tcl``.
``threads(long)`` is 8 for global placement, detailed routing, the ECO and flat timing, and ``threads(short)`` is 4 for every other layout stage and the views.
Synthesis runs with 8 threads, and the equivalence checker and the simulator in our checks with 4.
At these counts a run repeats exactly.
The top rebuilt after the 60 ps placement trial matched the earlier DEF bit for bit (runs/, rebuild and freeze).
Other counts can give another placement or routing from the same inputs, so the counts must not be changed for a single run.

Tools by step
-------------

=====================================================  ==================================================
step                                                   tool
=====================================================  ==================================================
technology set-up, placement checks, bump feed points  Python 3
synthesis and the equivalence reference                synthesis
equivalence of the slice netlists with the RTL         the equivalence checker
floorplan to final, views, extraction, flat timing     the router
four-state reset test, scan shift test                 the simulator
GDS merge and pictures                                 KLayout's Python module
flat IR drop of both levels                            OpenROAD's own binary
sign-off                                               the ``signoff`` command, with its own open tools
=====================================================  ==================================================

The tools notes (Tools) give each tool's version, its commands and the make includes that call it.

Own checks
----------

Our own checks cover what the sign-off command does not.
Each has a case with a bad input that must make it fail.
Once the functional ECO is built, flat timing, flat IR drop, scan shift at the top and the cell counts read the ECO's layout, the four-state reset check reads the patched RTL, and each check names what it read.
The correlation figures stay on the released stages, since the ECO adds no stage that they measure.
The last column names what runs each check: ``make signoff`` after both levels' sign-off runs, ``make ci`` with the landing checks, ``make final-top``, or the slice's tree stage, which runs the bank-gate check before and after it builds the tree.

===========================  ===============================================  ==========================  ===========
target                       what it checks                                   bad-input case              run by
===========================  ===============================================  ==========================  ===========
``flat-timing``              both levels flat, from their final netlists      ``flat-timing-fails``       signoff
                             and parasitics: setup and hold at SS and FF      (period cut by a fifth)
                             in both modes, and ``clk`` skew within 100 ps
                             over every register and bank clock pin
``scan-shift-slice``,        each level's latest netlist: traces every        ``scan-shift-slice-fails``  signoff
``scan-shift-top``           chain and shifts 128 bits through it in the      (links swapped, chain
                             simulator, giving length and polarity            cut), ``-top-fails``
``reset-x``                  from an all-unknown start, control outputs are   ``reset-x-fails``           signoff
                             known by the end of the minimum reset and data   (a flag kept through
                             is known while valid (RTL, slice netlist)        reset)
``fifo-start``               the capture FIFO from three start states with    ``fifo-start-fails``        signoff, ci
                             one side in WAITING and the other reset alone:   (a handshake that clears
                             pointers zero when each side runs, a whole       only in CLEARED)
                             capture in the banks (RTL, tests/reset)
``check-cells``              cell and SLVT counts at each level and for the   ``check-cells-fails``       signoff
                             block (SLVT at most 35%), slice utilization,     (all RVT made SLVT, a
                             channel widths                                   slice moved 0.5 um)
``check-floorplan-slice``,   placed layout against the settings: macros,      ``check-floorplan-fails``,  ci
``check-floorplan-top``      pins, keep-outs, layers, supply pins, chains,    ``-fails-top``
                             hops in their channels
``correlation-slice``,       global-route wire capacitance within 10% of      ``correlation-fails``       signoff
``correlation-top``          extraction on 90% of nets over 20 um, and        (tree stage slack set to
                             stage slack less margin within 40 ps of          -60 ps)
                             sign-off's
``flat-ir``                  both levels flat, every cell with its sign-off   ``flat-ir-fails`` (every    signoff
                             power, fed at the bump points: drop within       cell's power doubled)
                             2.5% per rail, and within 1.9% at the top's
                             own cells
``check-power-sources``      the committed bump feed points equal those       a feed point moved by       final-top
                             written from the final layout of the top         hand (runs/, closure)
``check-bank-gates``         the slice's tree-stage database: every bank      ``check-bank-gates-fails``  tree stage
                             clock pin on a clock gate of its own             (bank 0 clocked ahead of
                                                                              its gate, also on the
                                                                              global-placement
                                                                              database)
``check-layouts``            the 3.1 layouts (final DEF and GDS of both       ``check-layouts-fails``     signoff,
                             levels) against ``releases/release_3_1.md5``     (a digit of the top's DEF   800 MHz
                                                                              checksum changed)
===========================  ===============================================  ==========================  ===========

The power-source check compares ``signoff/petrel_mrc_power.toml``, which sign-off reads, with ``build/petrel_mrc/final/power_sources.toml``, which ``flow/power_sources.py`` writes from the final DEF, and fails on any difference.
It was seen to fail once on a copy with one feed point moved by 0.5 um.
The bank-gate check failed as it must with bank 0 reconnected ahead of its gate, with ``1 bank clock pins not on a gate of their own``.
``check-power-sources-eco`` compares the same committed file with the points written from the ECO's DEF, less the first line, which names the DEF; it failed on a copy with one feed point moved by 1 um.
The flat IR check runs in OpenROAD's own binary, because the router cannot set an instance's power (tools notes, Steps).
The flat timing check takes sign-off's netlists and parasitics when ``FLAT_SIGNOFF_TOP`` and ``FLAT_SIGNOFF_SLICE`` name a whole run, and otherwise extracts both final databases itself.
The correlation check needs a whole sign-off run of each level's final layout.

Release 2.1: the first metal-only ECO
=====================================

Release 2.1 changes release 2.0's top at both speed grades by metal alone.
Firmware sees two things change in the STATUS revision field: it reads 0x21, and only a STATUS response with code OK carries it.
Release 2.0 put the revision into every response of kind 0x89, so the BAD_OPCODE responses to opcodes 0x49, 0x89 and 0xC9 and the LENGTH response to a STATUS of two or more words carried it too; from 2.1 those bits of every other response and event are zero, which keeps them free for error detail later.
It is the first use of the spare clusters, the revision cells and the metal-only ECO stage that release 2.0 built, and every cell, place, filler, decap cell, clock wire, pin and the outline stay release 2.0's (commit 07ca042).

Release 2.1 is commit 23f9eb0, which holds this record.
Every figure below comes from ``make signoff`` and ``make signoff-900`` on a clean clone with an empty ``build/``, started at commit cc351ce and moved during the run to 0624d8e (commits that change the 900 MHz frozen layers, the edit lists' comments, documents and the record, and no file that the 800 MHz run had still to read), then to 33b1e31 (the 900 MHz record) for the 900 MHz release run, a rerun of the flat IR check and the views.

What changed
------------

- Sources: ``eco/revision_2_1.patch`` on a copy of the 2.0 sources in ``build/eco`` (RTL, bench and interface specification; the model and cases need no change). The RTL change is one term: the response queue's STATUS select of bits 15:8 also needs ``parser_code[2:0] == 0``, and the revision is 0x21.
- The metal-only ECO stage gains ``new`` (a net from open pins) and ``swap`` (two pins exchange nets), stops on a missing cell or pin and on a used spare with an undriven input or unloaded output (design review, M1 and M2), holds every other net's wiring as special wires in a scratch session and splices the touched nets into the base DEF, which must then equal the base in every other byte (M4).
- One edit list a grade in ``eco/``, with a reason above each line.
- Sign-off configurations ``petrel_mrc_metal`` and ``petrel_mrc_900_metal``.
- ``make signoff`` checks the rebuilt base against release 2.0's checksums (``eco/release_2_0.md5``), then runs the ECO, its equivalence proof and its sign-off, and the own checks read the ECO's layout.
- CI applies the patch (``patch`` installed, M5) and runs the copy's model, cases, bench, mutants and planted faults; the base RTL's mutants move to ``make signoff``.

The edits
---------

The STATUS select is the output of one AND3 in each grade's netlist (``_26085_`` at 800 MHz, ``_26533_`` at 900 MHz), the kind compare and "no capture or pass response", and it drives one buffer, the head of a tree into the 24 entry bits 15:8 of the response queue.
The parser's code flops give QN, so the gated select is select AND QN0 AND QN1 AND QN2, which two NAND2 and a NOR2 build.

.. code-block:: text

   join spare_4_nand2x1_0 A u_parser.code[0]$_DFFE_PP_ QN
   join spare_4_nand2x1_0 B u_parser.code[1]$_DFFE_PP_ QN
   join spare_4_nand2x1_1 A u_parser.code[2]$_DFFE_PP_ QN
   join spare_4_nand2x1_1 B _26085_ Y
   open load_slew16688 A
   open spare_4_nor2x1_0 A
   open spare_4_nor2x1_0 B
   new eco21_code_set spare_4_nand2x1_0 Y spare_4_nor2x1_0 A
   new eco21_select_or_code spare_4_nand2x1_1 Y spare_4_nor2x1_0 B
   new eco21_status_select spare_4_nor2x1_0 Y load_slew16688 A
   swap u_revision.cells[0].u_high H u_revision.cells[0].u_low L

The 900 MHz list is the same with its own AND3 and buffer (``_26533_``, ``rebuffer5038``).
Cluster 4 lies nearest the select's path at both grades (AND3 through the cluster to the buffer, 19 um at 800 MHz and 25 um at 900 MHz; through cluster 5 it would be 29 um at 900 MHz).

=====================  ===========  ==========================================  ==============================
spare used             cell         pins it connects (distance, 800 / 900 MHz)  new output net
=====================  ===========  ==========================================  ==============================
``spare_4_nand2x1_0``  NAND2x1      code[0] QN 7.7 / 16.9 um, code[1] QN 9.4    ``eco21_code_set``
                                    / 14.4 um
``spare_4_nand2x1_1``  NAND2x1      code[2] QN 7.9 / 17.1 um, the AND3 8.9 /    ``eco21_select_or_code``
                                    15.3 um
``spare_4_nor2x1_0``   NOR2x1       both NANDs within 1.1 um, the buffer 9.6    ``eco21_status_select``
                                    / 9.8 um
=====================  ===========  ==========================================  ==============================

The edits touch 11 nets: the three new ones, the three code nets and the select (a load each more or less), the revision bit's net and the TIEHI's former net (swapped), and the cluster's two tie nets, which lose the used gates' inputs.
Sign-off counts 10 of them as rerouted. The TIEHI's former net, now on the TIELO, holds that pin alone and has no wire before or after, as every unused tie cell's net, and the cluster's tie-high net keeps only its tie cell and loses its wire.
``make check-spares`` finds 3 of the top's 505 spares used (503 at 900 MHz), 502 free, and the farthest register 34.9 um from a free spare flop of its clock (35.0 um at 900 MHz), within the 40 um reach.

Wiring and layers
-----------------

The touched nets were routed on M2 to M4 with every other net held.
Their wire went from 39.5 to 78.1 um at 800 MHz and from 45.9 to 108.0 um at 900 MHz, and sign-off's wire length from 427,465 to 427,504 um (800 MHz).
Since the stage reroutes a touched net whole, its old wiring counts among the changes: at 800 MHz the edits change M1 (the vias' pads on the pins), V1, M2, V2, M3, V3 and M4, and at 900 MHz also V4 and M5, because the revision bit's net reached M5 through one via.
Each configuration's ``layers`` list names the layers that must keep their shapes, the contacts and every layer from V4 up (V5 up at 900 MHz), and the frozen check found no change on them.
The splice stage's comparison found every other net, component, pin and special net equal to the base's, byte for byte, and the router left no marker.
After the release runs, the checks of the stage were given bad inputs in the clean clone at both grades, with the two make targets that came after the release commit (they change no file that a layout stage reads), and each failed as it must:

.. code-block:: text

   metal-eco-fails: the missing list stopped the stage: no instance spare_4_nand2x1_9
   metal-eco-fails: the undriven list stopped the stage: spare_4_nand2x1_1/A is undriven
   metal-checks-fails: metal_splice: 1 differences outside the touched nets, first: net _00001_ differs
   metal-checks-fails: metal_cones: 3 changed endpoints outside the allowed set, first u_response_queue.entry[0][8]$_DFFE_PP_/D
   check-base-fails: failed as it must
   check-spares-fails: failed as it must


.. image:: petrel_mrc_metal_eco.png
   :width: 60%

The 800 MHz ECO over the west region: the used spares (red) in cluster 4, the revision cells (blue) and the rerouted wiring by layer (``make picture-metal``).

Equivalence and cones
---------------------

``make equivalence-metal`` proved the netlist written from the ECO's layout equal to the synthesized 2.1 RTL at both grades, with ``scan_en`` held at 0 and ``scan_out`` taken off both sides, in under 5 s each (tools notes, Equivalence).

Release 2.0's own netlist fails the same proof (``make equivalence-metal-fails``): NOT-EQUIVALENT at 800 MHz and INCONCLUSIVE at 900 MHz, both a failure.
Sign-off's equiv and rtl checks passed on the ECO's layout as well.
The cone report (``cones.rpt``) lists the registers whose fan-in changed between the 2.0 and 2.1 netlists: exactly the 24 entry bits 15:8 of the response queue at both grades, and no other register.
Of these, only bits 8 and 13 change function, because the other revision bits are zero, and the equivalence proof covers that.

Slack, power and IR drop
------------------------

Sign-off figures of the clean run (the ECO's release runs), against release 2.0's.

=====================  ======================  ======================  ======================  ======================
figure                 800 MHz, 2.0            800 MHz, 2.1            900 MHz, 2.0            900 MHz, 2.1
=====================  ======================  ======================  ======================  ======================
top setup, SS          +95.2 ps                +93.9 ps                +12.8 ps                +12.3 ps
top hold, FF           +7.3 ps                 +7.3 ps                 +8.1 ps                 +8.1 ps
flat setup, SS         +37.6 ps                +37.6 ps                +8.3 ps                 +8.3 ps
flat hold, FF          +7.5 ps                 +7.5 ps                 +8.3 ps                 +8.3 ps
flat skew, SS and FF   61.1, 39.4 ps           61.1, 39.4 ps           72.9, 44.5 ps           72.9, 44.5 ps
power, block           316.7 mW                316.7 mW                354.6 mW                354.6 mW
IR, top share          1.47%, 1.35%            1.47%, 1.35%            1.65%, 1.51%            1.65%, 1.51%
IR, flat               0.865%, 0.747%          0.865%, 0.747%          0.944%, 0.774%          0.944%, 0.774%
=====================  ======================  ======================  ======================  ======================

The 800 MHz top's worst path is the same in both, from ``m_axis_tready`` to ``u_response_queue.count[1]``, with the same data arrival to 1 fs.
Its 1.3 ps come from the input budget's reference: sign-off counts the budget from the register nearest the mean clock arrival, and the new wires' coupling moved the arrivals by fractions of a picosecond, so it now takes ``u_capture_writer.write_data[31]`` at 716.0 ps instead of ``u_hop_3.bc_out[8]`` at 714.8 ps.
At 900 MHz the worst path moves from ``m_axis_tready`` to ``u_response_queue.count[2]`` (+12.8 ps, unchanged) to the one from the same port to ``u_response_queue.streaming``, whose data arrival rose by 1.5 ps (+13.6 to +12.3 ps): its hold cell ``hold11084`` and the AO21 after it, inside the queue, now run beside the new wires.

The touched paths, with extracted wires at SS and FF together (the splice stage's ``touched_paths.rpt`` and the same report on release 2.0's final layout):

========================================  =============  =============  =============  =============
worst path through                        800 MHz, 2.0   800 MHz, 2.1   900 MHz, 2.0   900 MHz, 2.1
========================================  =============  =============  =============  =============
the select (AND3 output), setup           +544.2 ps      +472.7 ps      +606.5 ps      +489.6 ps
the select, hold                          +124.4 ps      +126.6 ps      +89.1 ps       +110.0 ps
code[0] to code[2] QN, setup              +948.8 ps      +765.3 ps      +828.1 ps      +707.0 ps
code[0] to code[2] QN, hold               +24.9 ps       +32.4 ps       +23.1 ps       +33.4 ps
the gated select (new net), setup         -              +472.7 ps      -              +489.6 ps
entry bits 15:8, setup (worst of 24)      +446.1 ps      +446.0 ps      +370.1 ps      +370.0 ps
entry bits 15:8, hold (worst of 24)       +43.2 ps       +43.2 ps       +44.2 ps       +44.2 ps
========================================  =============  =============  =============  =============

The new gates cost the select 71 ps at 800 MHz and 117 ps at 900 MHz against more than 470 ps of slack, and the entry bits' worst paths, which come through the write enable, do not move.
At 900 MHz the top's worst slack lost 0.5 ps to the new wires' coupling (above), and no touched path comes near it.

Own checks on the ECO's layouts
-------------------------------

``make signoff`` and ``make signoff-900`` ran the own checks on the ECO's layouts (the top at stage ``metal_eco``):

=================================  ======================================  ======================================
check                              800 MHz                                 900 MHz
=================================  ======================================  ======================================
base DEF and GDS md5 (check-base)  equal to release 2.0's                  equal to release 2.0's
flat timing, func and shift        met at SS and FF, skew 61.1 / 39.4 ps   met at SS and FF, skew 72.9 / 44.5 ps
flat IR drop                       0.865% VDD, 0.747% VSS                  0.944% VDD, 0.774% VSS (rerun, below)
scan shift                         4 slice chains, 36 top chains           4 slice chains, 36 top chains
four-state reset (RTL and slice)   pass (patched RTL)                      pass (patched RTL)
check-cells                        pass                                    pass
check-spares                       pass, 3 used, reach 34.9 um             pass, 3 used, reach 35.0 um
mutants and coverage (2.0 RTL)     29 of 30, 20 of 20; 99.1%, 98.9%        the same
correlation                        as release 2.0 (listed)                 as release 2.0 (listed)
=================================  ======================================  ======================================

Sign-off and checksums
----------------------

====================  ========================================  =====================================
configuration         make signoff                              release run
====================  ========================================  =====================================
mrc_slice             SIGNOFF PASS, 28 checks                   (release 2.0's)
petrel_mrc            SIGNOFF PASS, 29 checks                   (release 2.0's)
petrel_mrc_metal      SIGNOFF PASS, 30 checks (record written)  SIGNOFF PASS, 31 checks, record 19/19
mrc_slice_900         SIGNOFF PASS, 28 checks                   (release 2.0's)
petrel_mrc_900        SIGNOFF PASS, 29 checks                   (release 2.0's)
petrel_mrc_900_metal  SIGNOFF PASS, 30 checks (record written)  SIGNOFF PASS, 31 checks, record 19/19
====================  ========================================  =====================================

The frozen check of both metal configurations: 0 cells added, removed, resized and moved, 10 nets rerouted, and ports, base_layers, placement, clock_tree, pins, pin_order, outline and every kept layer unchanged.

========================  ==========  ==========
layout                    DEF md5     GDS md5
========================  ==========  ==========
mrc_slice                 abaa3e2a    1f6bae02
petrel_mrc (base)         9b8724a9    4cd8ad6d
petrel_mrc, metal ECO     50d6892b    edce5230
mrc_slice, 900 MHz        299dd5ce    da27431b
petrel_mrc, 900 MHz       f904df58    4453e03d
petrel_mrc, 900, metal    26051515    ebd0db96
========================  ==========  ==========

The working build gave the same ECO layouts byte for byte.

Views
-----

``make views`` and ``make views-900`` rebuilt the hand-off views from the ECO's layouts.
Against release 2.0's views:

=====================  ======================================================================================
view                   change
=====================  ======================================================================================
GDS (top)              changes with the rerouted nets
netlist                changes with the edits
SPEF (top)             changes with the rerouted nets and their neighbours' coupling
LEF                    equal, byte for byte
Liberty                same arcs and tables; at 800 MHz values within 0.07 ps at SS (0.05 TT, 0.03 FF), in
                       8% of the numbers, from the new wires' coupling to the output registers' clock nets;
                       at 900 MHz the setup arcs of ``m_axis_tready`` and ``rst_n`` rise by up to 1.7 ps
                       at SS with the path to ``streaming`` (above), every other value within 0.05 ps
SDC                    equal at 800 MHz; at 900 MHz the ``clk`` reference register is ``beats_left[6]``
                       in place of ``[7]``, both within 0.2 ps of the mean arrival, for the same reason
slice views            equal, byte for byte
=====================  ======================================================================================

The LEF first came out with the supply pins ahead of the signal pins, because the abstract writer keeps the database's order, which differs for a layout read from DEF; the abstract now puts the supplies after the signal pins, as release 2.0's LEF has them.
At 800 MHz the arc check misses as in release 2.0: the SS setup arcs of ``m_axis_tready`` read 4.73 ps (rise) and 3.16 ps (fall) optimistic, every other arc within 1.63 ps, and the written SDC lies within 0.21 ps of the committed one.
At 900 MHz the views pass, every arc within 2.23 ps and the written SDC within 1.82 ps.

The arc miss was analysed on release 2.0's views.
Both arcs' worst register is ``u_response_queue.count[1]``, through the full adder ``_26654_``'s own arc from ``CON`` to ``SN``, and the model holds the next registers, ``out_data[7]`` and ``out_data[2]``, to 0.005 ps.
With that arc disabled in all 209 full adders on the block's side only, every one of the 532 setup and hold arcs agrees within 0.01 ps at SS, TT and FF, and OpenSTA's writer follows its own figures with the arc on and off.
The block side times what the arc means (insertion, derates, no credit, no uncertainty, zero slew), so the fault is the router's writer, and ``make model-writer-case`` shows it on a single buffered full adder (tools notes):

==================  ==================  ====================  ====================
setup of port a     timer (both)        router's model        OpenSTA's model
==================  ==================  ====================  ====================
rise                107.48 ps           101.27 ps             107.48 ps
fall                98.17 ps            91.84 ps              98.17 ps
rise, arc off       101.17 ps           101.27 ps             101.17 ps
fall, arc off       91.85 ps            91.84 ps              91.85 ps
==================  ==================  ====================  ====================

It stays open as ``views_model_arcs`` in ``signoff/pending``, and the project's scripts hold no cause to fix.

Bench and CI
------------

The 2.1 bench (verification notes, Release 2.1) passed all nine runs at both grades, on the RTL and, in sign-off's gatesim check, on the ECO's final netlist from four start states each.
The planted 2.0 behaviour fails it in 9 of 9 runs, and the 2.0 bench fails on the 2.1 RTL in 8 of 8.
Mutants on the patched copy: 29 of 30, 20 of 20 in control, the survivor mutant 12 as before; coverage 99.1% of lines and 98.9% of branches.
A CI dry run on a clean clone with an empty HOME, at commit 7afca13, passed all 25 steps in 532 s of wall time with the three groups side by side (``mutants_eco`` 387 s the longest), and another at 92cce48, after the checks that came later, in 560 s. A first dry run of the serial script, at 6dcf791 and on a machine busy with the clean run, had passed all 25 in 1,446 s of steps, over the 20-minute aim, which is why the groups now run side by side.

What failed or went unchecked
-----------------------------

- The stage reroutes a touched net whole, so a net that gains one load loses its old wiring; a stage that kept the old wire and added the branch would have left M4 unchanged at 800 MHz and M5 at 900 MHz. The frozen layers follow what the stage does.
- The 800 MHz views' arc check misses on ``m_axis_tready`` (above), a fault of the router's model writer.
- The correlation items stay open as in release 2.0 (``signoff/pending``), with the same figures; the ECO changes no stage figure.
- The mutant draw puts none into the revision select or the tie cells; the planted faults stand in, and a select on code bit 1 alone could not be told from the design at the ports (verification notes).
- The clean run's clone moved from cc351ce to 0624d8e and 33b1e31 while it ran (above).
- ``make signoff`` exits 2 at both grades: at 800 MHz from the two correlation scripts alone, at 900 MHz from them and the flat IR read below. ``make views`` at 800 MHz stops at the arc check (``views-sdc-check`` passed before it).
- In ``make signoff-900`` the flat IR check found no instance power for the ECO: the 900 MHz ECO's release run was started while ``make signoff-900`` was still in its own checks, and a run empties its configuration's folder first. ``make flat-ir-900`` in the same clone after the release run passed (figures above).
- The functional ECO stage was not run.

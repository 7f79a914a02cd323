Release 2.0: a second base with spare cells, decap and a revision field
=======================================================================

Release 2.0 is a new base of both speed grades, built from the RTL.
Releases 1.0 to 1.2 had no spare cells, so the block had no metal-only ECO path, firmware could not tell a base that can send -128 on ``det_data`` from one that cannot, and the layouts carried no decap.
The respin mends all three and takes release 1.2's functional ECO into the RTL.
Outline, pins, pin order, the slice's footprint and pins, straps, bump feed points, constraints, clocks, modes and targets are those of release 1.2.

Release 2.0 is commit 07ca042.
Every figure below comes from make signoff and make signoff-900 on a clean checkout of commit 3dc2e1d, and from the release runs of the sign-off command that followed them.

What changed
------------

- RTL: the width converter limits every ``det_data`` byte to -127..127 as release 1.2's patch did (model, cases and the bench's check on every beat with it), and ``mrc_revision`` gives the STATUS response the revision 0x20 in bits 15:8 from 16 tie cells, one TIEHI and one TIELO per bit.
- Spare cells: after the first global placement, clusters of 15 cells (two INVx2, a BUFx2, two NAND2, two NOR2, AOI21, OAI21, AOI22, XOR2, two scan flops, a tie pair) on a grid over the standard-cell strips of each level, fixed, gates and ties dont_touch, flops on the core clock's tree and scan chains. Clusters within 40 um of a capture register carry two more flops on ``ch_clk``, on chain 32.
- Revision cells: placed and fixed as a block in the west region at the centre of the response queue's cells.
- Decap: after global routing, on at most half of each gap in the 10.8 um bins at or above the level's mean cell power.
- The functional ECO stage deletes only plain fillers and fails if the decap count changes (design review, S1); release 1.2's patch, ECO configurations and CI steps retired.
- The slice's bank clocks: each bank again hangs on a copy of a leaf buffer fed from that leaf's input net, but the leaf is now chosen by its arrival and its distance to the bank, not by the distance to the leaf's driver (below).
- The top's slice insertion and ECO margin follow the new slice (below).
- The top's ports are drawn from each grade's 1.x DEF instead of being placed anew (Pins and outline).
- A metal-only ECO stage for the next release (``make metal-eco``), tried once on this base (Metal-only ECO trial).
- The 900 MHz slice's global-route margin was derived again on this release's routed slice: 10 ps puts the stage at -22.0 ps, 18 ps inside the 40 ps band (design review, S3).

Spares and decap
----------------

``make check-spares`` on the final layouts (the counts equal the routed layouts').

====================  ===================  ===================  ===================  ===================
figure                slice, 800 MHz       top, 800 MHz         slice, 900 MHz       top, 900 MHz
====================  ===================  ===================  ===================  ===================
clusters              10                   33                   10                   33
spare cells           150                  505                  150                  503
spare flops           20 on clk            66 on clk, 10 on     20 on clk            66 on clk, 8 on
                                           ch_clk                                    ch_clk
farthest register     33.0 um              34.9 um (clk),       33.3 um              35.0 um (clk),
from a spare flop                          23.5 um (ch_clk)                          27.3 um (ch_clk)
decap cells           2,549 (235.8 um2)    14,178 (2,988.1      1,858 (167.8 um2)    14,190 (3,035.3
                                           um2)                                      um2)
decap share of free   7.4% in 22 of 78     13.1% in 117 of 453  5.6% in 17 of 78     13.4% in 113 of 451
sites                 bins                 bins                 bins                 bins
standard cells        29,376               32,026               31,267               31,728
slice utilization     52.9%, 56.0% with    -                    54.8%, 57.0% with    -
                      spares and decap                          spares and decap
====================  ===================  ===================  ===================  ===================

Over the block (eight slices and the top) that is 1,705 spare cells and 34,570 decap cells at 800 MHz (1,703 and 29,054 at 900 MHz), neither counted among the block's 267,034 standard cells (281,864).
Chain 32 carries 741 flops at 800 MHz (731 capture flops and 10 spare flops) and 739 at 900 MHz, and ``make scan-shift-top`` shifts all 36 chains at both grades.

The banks' clock
----------------

The first build with spares read 125.5 ps of flat skew at SS against the 100 ps target, from a slice register at 635.2 ps to bank 0 of slice 3 at 760.7 ps, and flat timing missed hold in shift mode by 9.7 ps:

.. code-block:: text

   FLAT: func  slow  skew   125.5 ps over 31164 clock pins, 635.2 at u_slice_0/u_cancel.g_plus[42]$_DFF_P_/CLK to 760.7 at u_slice_3/u_bank_0.u_ram/clk  FAIL
   FLAT: shift fast  hold  wns     -9.7 ps  tns      -18.0 ps  failing      2  FAIL

The slice hung each bank on a copy of the leaf buffer whose input is driven nearest the bank, on that input net.
With the spare flops in the tree the nearest such driver of the north-west banks was 75.4 um away, and the copy's stub on the upper tree clocked banks 0 and 1 at 320 ps against a register mean of 191 ps.
Two other hook-ups were tried and dropped: the nearest leaf's own net (the bank's 25 fF clock pin slowed the leaf, banks up to 287 ps) and a copy on the leaf's output net (one stage more, banks at 264 to 277 ps).
The hook-up now keeps the copy on the leaf's input net but picks the leaf by its own distance to the bank and by its arrival against the mean leaf arrival, 0.5 ps for each um (``cts(bank_wire_weight)``): the banks arrive at 214 to 257 ps, and flat skew is 61.1 ps at 800 MHz and 72.9 ps at 900 MHz.

The new tree also moved the slice's mean insertion (slice clock pin to the mean register, the slice alone) from 198.3 to 191.1 ps at SS and from 116.2 to 104.7 ps at FF (900 MHz: 191.3 and 113.9 ps).
With the old figures flat timing read the stream inputs' hold at -4.3 ps at FF, and the top's aims were set again from flat timing: 191 and 95 ps at 800 MHz, where 105 ps still left the reset synchronizers' removal in shift mode at -5.3 ps, and 196 and 104 ps at 900 MHz, where 191 ps left the stream inputs' setup 4.9 ps worse in flat timing than in the top alone.
The top's ECO stage now repairs setup to 10 ps, because the stream inputs carry the hold cells of the input budgets, and sign-off reads them as the stage does.

Slack, power and IR drop
------------------------

Sign-off figures of the clean run against release 1.2's (runs/, release 1.2); power at TT with the workload's activity, IR drop static with 2 mW a macro (2.25 at 900 MHz), and both estimates in the SRAM's sense.

=====================  ======================  ======================  ======================  ======================
figure                 800 MHz, 1.2            800 MHz, 2.0            900 MHz, 1.2            900 MHz, 2.0
=====================  ======================  ======================  ======================  ======================
slice setup, SS        +48.6 ps                +53.4 ps                +49.4 ps                +29.0 ps
slice hold, FF         +8.6 ps                 +9.1 ps                 +9.1 ps                 +9.1 ps
top setup, SS          +59.9 ps                +95.2 ps                +20.5 ps                +12.8 ps
top hold, FF           +5.65 ps                +7.3 ps                 +7.7 ps                 +8.1 ps
flat setup, SS         +30.7 ps                +37.6 ps                +31.0 ps                +8.3 ps
flat hold, FF          +5.9 ps                 +7.5 ps                 +8.1 ps                 +8.3 ps
flat skew, SS and FF   66.9, 43.9 ps           61.1, 39.4 ps           47.0, 30.7 ps           72.9, 44.5 ps
power, block           316.5 mW                316.7 mW                353.4 mW                354.6 mW
power, slice           38.2 mW                 38.2 mW                 42.7 mW                 42.9 mW
IR, slice share        0.23%                   0.22%                   0.25%                   0.25%
IR, top share          1.47%, 1.35%            1.47%, 1.35%            1.65%, 1.50%            1.65%, 1.51%
IR, flat               0.956%, 0.756%          0.865%, 0.747%          0.945%, 0.775%          0.944%, 0.774%
=====================  ======================  ======================  ======================  ======================

Two figures moved for a known reason.
The 900 MHz slice reads 29.0 ps against 49.4 ps, because its new clock tree (with the spare flops and the banks behind leaf copies) sets other worst paths; it still passes with the grade's margins.
The 900 MHz top's ECO stage started from -25.3 ps with 127 slew violations and repaired to +9.4 ps, and flat timing reads +8.3 ps, so the grade has less setup margin than release 1.1.
The tops' IR shares hardly move, since the decap draws no static current and the spares are tied.


Pins and outline
----------------

Release 1.2 was built again from its commit (2544747) in a folder of its own, which gave release 1.0.1's and 1.1's base DEFs byte for byte (md5 1fde1258 and 4c5bad9c), whose pins release 1.2's ECO kept.
Each PIN of the slice LEF and each PINS entry of the top's final DEF (name, net, direction, layer, box and place) was compared as text:

===========================  ===================================  ===================================
compared with release 1.2    800 MHz                              900 MHz
===========================  ===================================  ===================================
slice LEF                    92.88 x 149.04 um, 180 of 180 pins   92.88 x 149.04 um, 180 of 180 pins
                             equal                                equal
top DEF                      outline equal, 277 of 277 pins       outline equal, 277 of 277 pins
                             equal                                equal
===========================  ===================================  ===================================

The first release 2.0 build placed the top's ports anew after the first global placement and moved 267 of them along their edges; the floorplan stage now draws them from each grade's 1.x DEF (flow notes), and the two grades' positions differ from each other as they did in releases 1.0.1 and 1.1.


Bench
-----

The bench takes release 1.2's patched bench with the case path back in ``tests/cases``.
It was compared with release 1.2's by applying the retired patch to release 1.2's bench and diffing the result with the new one: five hunks, no check removed and no tolerance widened.
The spare-bit check of the responses now lets bits 15:8 through only for kind 0x89 and requires 0x20 there, ``low_rail`` splits its second COMBINE around a STATUS, and ``packets`` adds one packet with the unknown opcode 0x49.
``make bench-revision-fault`` moves bit 8 to its other tie cell (0x21) in a copy of the RTL, and all 8 bench runs fail on the revision.
Mutants on the new RTL: 29 of 30 (all), 20 of 20 (control), the same survivor 12 as before; coverage 99.1% of lines and 98.9% of branches.

Metal-only ECO trial
--------------------

``make metal-eco METAL_EDITS=tests/cases/metal_eco_revision.txt METAL_NAME=metal_trial`` on the 800 MHz top moved bit 8 of the revision to its TIEHI (0x21).
The stage routed one net again with no marker or wiring fault, and no cell changed.
A sign-off configuration built for the trial (not committed), whose frozen table starts from the final DEF and keeps base_layers, placement, clock_tree, pins, pin_order and outline, passed its frozen check alone (``--only frozen``): 0 changes in each item, cells_added 0, cells_moved 0, cells_resized 0, nets_rerouted 1, and cells_removed 1, which is the TIELO left with no net; base_layers still finds it in place.
No other check was run on the trial, and its bench would fail on the revision by design.

Sign-off and checksums
----------------------

``make signoff`` and ``make signoff-900`` ran on a clean clone of commit 3dc2e1d with an empty ``build/``, with each whole run also renewing ``runs/signoff.csv`` (``--record``), and ``signoff run --release`` then ran on all four configurations:

===================  ==========================================  ==========================================
configuration        make signoff                                release run
===================  ==========================================  ==========================================
mrc_slice            SIGNOFF PASS, 28 checks (record renewed)    SIGNOFF PASS, 29 checks, record 17/17
petrel_mrc           SIGNOFF PASS, 29 checks (record renewed)    SIGNOFF PASS, 30 checks, record 19/19
mrc_slice_900        SIGNOFF PASS, 28 checks (record renewed)    SIGNOFF PASS, 29 checks, record 17/17
petrel_mrc_900       SIGNOFF PASS, 29 checks (record renewed)    SIGNOFF PASS, 30 checks, record 19/19
===================  ==========================================  ==========================================

Both makes exit 2, from the two correlation scripts alone; every other own check passed at both grades (flat timing in both modes, flat IR drop, scan shift through 4 slice and 36 top chains, the four-state reset checks on the RTL and the slice netlist, check-cells, check-spares).
The working build gave the same four DEFs byte for byte.

========================  ==========  ==========
layout                    DEF md5     GDS md5
========================  ==========  ==========
mrc_slice                 abaa3e2a    1f6bae02
petrel_mrc                9b8724a9    4cd8ad6d
mrc_slice, 900 MHz        299dd5ce    da27431b
petrel_mrc, 900 MHz       f904df58    4453e03d
========================  ==========  ==========

The views: at 800 MHz the arcs of ``m_axis_tready``'s setup read 3.16 and 4.67 ps optimistic at SS against the 3 ps bound (integration notes), so ``make views`` stops there; ``make views-sdc-check`` then passed with the written SDC within 0.31 ps.
At 900 MHz ``make views-900`` passed: every arc at the three corners lies within 2.24 ps of the routed block (the rising setup arc of ``s_axis_tvalid`` at the worst), and the written SDC within 1.43 ps of the committed one.

Release 2.0 is the commit that holds these records; it differs from 3dc2e1d in documents, records, ``runs/signoff.csv``, the cases check's list of hand-written files, the CI's package list and the metal-only ECO stage with its make target, none of which a base build runs.
A CI dry run on a clean clone with an empty HOME passed 18 of 19 steps in 997 s of steps; the cases step failed on the metal ECO's edit list, which the check now leaves out, and a second dry run at dd378ab passed all 19 (851 s of steps, 14 minutes of wall time).


What failed or went unchecked
-----------------------------

- A ``make -n signoff`` ran the sign-off command for real, because the target's recipe calls make; its runs of the first layouts were discarded.
- The functional ECO stage's new filler handling was not run in this release: release 2.0 needs no functional ECO, and the stage's last run is release 1.2's.
- The decap's capacitance is an estimate (0.6 fF a gate finger, from INVx1's input capacitance), because the kit gives decap cells no Liberty view; no dynamic drop was analysed.
- The mutant draw put none into the range limit, the tie cells or the revision select; the planted faults stand in.
- The correlation items stay open (``signoff/pending``): wire capacitance at both grades (800 MHz 37.6% top, 62.2% slice; 900 MHz 36.0% and 64.2%), and the tops' stage slack (800 MHz placement -71.1 ps and tree -53.8 ps; 900 MHz placement -66.2 ps and global route -80.7 ps); the 900 MHz slice's stage slack now holds (-22.0 ps at global route), and the 800 MHz slice's too (within 38.0 ps).
- The 900 MHz top has little setup margin: sign-off +12.8 ps and flat timing +8.3 ps, after the ECO stage repaired the routed top from -25.3 ps.
- The views' arc check misses at SS on ``m_axis_tready`` at 800 MHz, as listed above.
- The first release 2.0 build placed the top's ports anew; the pin comparison caught it and the ports are now drawn from the 1.x DEFs.

Release 2.0: a second base with spare cells, decap and a revision field
=======================================================================

Release 2.0 is a new base of both speed grades, built from the RTL.
Releases 1.0 to 1.2 had no spare cells, so the block had no metal-only ECO path, firmware could not tell a base that can send -128 on ``det_data`` from one that cannot, and the layouts carried no decap.
The respin mends all three and takes release 1.2's functional ECO into the RTL.
Outline, pins, pin order, the slice's footprint and pins, straps, bump feed points, constraints, clocks, modes and targets are those of release 1.2.

Release 2.0 is commit @COMMIT@.
Every figure below comes from @CLEAN@.

What changed
------------

- RTL: the width converter limits every ``det_data`` byte to -127..127 as release 1.2's patch did (model, cases and the bench's check on every beat with it), and ``mrc_revision`` gives the STATUS response the revision 0x20 in bits 15:8 from 16 tie cells, one TIEHI and one TIELO per bit.
- Spare cells: after the first global placement, clusters of 15 cells (two INVx2, a BUFx2, two NAND2, two NOR2, AOI21, OAI21, AOI22, XOR2, two scan flops, a tie pair) on a grid over the standard-cell strips of each level, fixed, gates and ties dont_touch, flops on the core clock's tree and scan chains. Clusters within 40 um of a capture register carry two more flops on ``ch_clk``, on chain 32.
- Revision cells: placed and fixed as a block in the west region at the centre of the response queue's cells.
- Decap: after global routing, on at most half of each gap in the 10.8 um bins at or above the level's mean cell power.
- The functional ECO stage deletes only plain fillers and fails if the decap count changes (design review, S1); release 1.2's patch, ECO configurations and CI steps retired.
- The slice's bank clocks: each bank again hangs on a copy of a leaf buffer fed from that leaf's input net, but the leaf is now chosen by its arrival and its distance to the bank, not by the distance to the leaf's driver (below).
- The top's slice insertion and ECO margin follow the new slice (below).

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
farthest register     33.0 um              35.0 um (clk),       @S9REACH@            34.5 um (clk),
from a spare flop                          25.7 um (ch_clk)                          30.5 um (ch_clk)
decap cells           2,549 (235.8 um2)    13,414 (2,779.2 um2)  @S9DECAP@           @T9DECAP@
====================  ===================  ===================  ===================  ===================

Over the block (eight slices and the top) that is 1,705 spare cells and 33,806 decap cells at 800 MHz, neither counted among the 268,818 standard cells of the block.
The slice's utilization is 52.9% without spares and decap and 56.0% with them (72.0% with the macros).
Chain 32 carries 741 flops at 800 MHz (731 capture flops and 10 spare flops) and 739 at 900 MHz, and ``make scan-shift-top`` shifts all 36 chains.

The banks' clock
----------------

The first build with spares read 125.5 ps of flat skew at SS against the 100 ps target, from a slice register at 635.2 ps to bank 0 of slice 3 at 760.7 ps.
The slice hung each bank on a copy of the leaf buffer whose input is driven nearest the bank, on that input net.
With the spare flops in the tree, the nearest such driver for the north-west banks was 75.4 um away, and the copy's 75 um stub on the upper tree clocked banks 0 and 1 at 320 ps against a register mean of 191 ps.
Hanging the banks directly on the nearest leaf net put their 25 fF clock pins on the leaf, and a copy on the leaf's output net added a stage; both left the banks 60 to 100 ps late.
The hook-up now measures from the leaf buffer itself and weighs the leaf's arrival against the mean, 0.5 ps for each um (``cts(bank_wire_weight)``), and keeps the copy on the leaf's input net: the banks arrive at 214 to 257 ps, and flat skew is 64.2 ps at 800 MHz and 70.6 ps at 900 MHz.

The slice's mean insertion fell from 198.3 to 191.1 ps at SS and from 116.2 to 104.7 ps at FF (slice clock pin to the mean register, the slice alone).
With the old figures the top's registers stood later than the slices' at FF, and flat timing read the stream inputs' hold at -4.3 ps and the reset synchronizers' removal in shift mode at -12.2 ps.
The top now aims at 191 ps at SS and 95 ps at FF (900 MHz: 196 and 104, since flat timing read the grade's stream inputs 4.9 ps worse than the top alone at 191).
The top's ECO stage repairs setup to 10 ps, because the stream inputs carry the hold cells of the input budgets and sign-off reads them as the stage does.

Slack, power and IR drop
------------------------

@SLACKTABLE@

Pins and outline
----------------

@PINS@

Bench
-----

The bench takes release 1.2's patched bench with the case path back in ``tests/cases``.
It was compared with release 1.2's by applying the retired patch to release 1.2's bench and diffing the result with the new one: five hunks, no check removed and no tolerance widened.
The spare-bit check of the responses now lets bits 15:8 through only for kind 0x89 and requires 0x20 there, ``low_rail`` splits its second COMBINE around a STATUS, and ``packets`` adds one packet with the unknown opcode 0x49.
``make bench-revision-fault`` moves bit 8 to its other tie cell (0x21) in a copy of the RTL, and all 8 bench runs fail on the revision.
Mutants on the new RTL: 29 of 30 (all), 20 of 20 (control), the same survivor 12 as before; coverage 99.1% of lines and 98.9% of branches.

Sign-off and checksums
----------------------

@SIGNOFF@

What failed or went unchecked
-----------------------------

- A ``make -n signoff`` ran the sign-off command for real, because the target's recipe calls make; its runs of the first layouts were discarded.
- The functional ECO stage's new filler handling was not run in this release: release 2.0 needs no functional ECO, and the stage's last run is release 1.2's.
- The decap's capacitance is an estimate (0.6 fF a gate finger, from INVx1's input capacitance), because the kit gives decap cells no Liberty view; no dynamic drop was analysed.
- The mutant draw put none into the range limit, the tie cells or the revision select; the planted faults stand in.
@MORE@

Closure of the top: ECO stage, stage slack, IR drop and the correlation attempts
================================================================================

The locked limits changed at the start of this round.
The top's file no longer gives the SRAM a power, so its power and IR checks can run, and both levels carry the frozen outline as a goal on ``die_area_um2``.
This record takes the classes that the rebuild then showed one at a time, each with the lines that decided it.

ECO stage
---------

The flow had no stage after detailed routing.
``flow/eco.tcl`` now reads the routed database at the slow and fast corners, extracts it, and repairs setup at SS, hold at FF and any slew, capacitance or fanout violation.
Cells that did not change are locked while the new and resized ones are legalized, the nets at their pins lose their wires, and an incremental global and detailed route takes them again.
Each change goes to ``build/LEVEL/eco/changes.rpt``.
With nothing left, the routed database is copied on unchanged, so the fill stage and the GDS see the same bytes.

The stage was tried on the slice with the core clock cut to 1,215 ps, and on two trial tops that routing had left short:

======================================  =============  =============  ================================  =======
case                                    setup before   setup after    changes                           markers
======================================  =============  =============  ================================  =======
slice, period 1,215 ps                  -4.3 ps        +2.1 ps        1 resized, 7 hold cells, 59 nets  0
top trial, M7 straps 10.8 um apart      -77.5 ps       +0.6 ps        setup and hold repair             0
top trial, 2.0 um M8 straps             -266.4 ps      +37.3 ps       setup and hold repair             0
======================================  =============  =============  ================================  =======

On the closing layouts the slice leaves the ECO stage nothing to repair (``before: setup 30.7 ps (slow), hold 9.9 ps (fast), 0 slew, 0 capacitance, 0 fanout violations``), and the top leaves it the scan enable's slew (Top IR drop, below):

.. code-block:: text

    before: setup 68.2 ps (slow), hold 7.3 ps (fast), 47 slew, 0 capacitance, 0 fanout violations
    repairing: slew
    423 nets routed again
    routing: 0 router markers, 0 wiring faults
    after: setup 68.1 ps (slow), hold 7.2 ps (fast), 0 slew, 0 capacitance, 0 fanout violations

Stage slack at the top
----------------------

The last round left the top's clock-tree stage 70.2 ps and its placement stage 51.0 ps out of the 40 ps band.

Clock-tree stage.
The stage repaired setup first and hold after it.
In the last round's log the setup repair reached +73.3 ps, and the hold repair then inserted 559 cells, mostly on port inputs, and left the stage at +6.9 ps:

.. code-block:: text

    final |     573 |    3503 |      190 |      0 |     0 |    -0.1% |   73.312 |        0.0 |      0 | det_valid
    [INFO RSZ-0032] Inserted 559 hold buffers.
    slow  clk     setup worst      6.9 ps  tns        0.0 ps  failing 0 of 9269

Setup is now repaired again after hold repair, with buffer removal off so that the hold cells stay.
On the same netlist the stage ends at +72.8 ps (+20.4 ps after the hold repair), global route at +83.0 ps and routing at +98.6 ps on clk, against +58.0 and +61.2 ps before.

Placement stage.
Two causes were taken on.
The slice's timing view carries the slice's own insertion (191 ps at SS) in its arcs, while the tree balances the top's registers to the slices' registers, so before the tree the slice clock pins now get an ideal latency of -191 ps.
That moved the paths into the slices by -191 ps and those out of them by +191 ps, and neither class came near the worst slack.
The stage reports also timed only the clock path groups, while sign-off times every group.
The bounded reset path from ``rst_n`` to ``det_valid`` is a group of its own, and on the rebuilt top it is the worst path at placement (+100.1 ps) where the clock groups read +145.2 ps.
Every stage's report now covers all path groups.

A third try gave the ideal clock the spread of the 5% clock-path derates over the whole insertion (source latency 0.95 and 1.05 times 671 ps), which the port budgets pay in full after the tree.
Placement repair then resized 7,226 cells and added 274 buffers, much as the 60 ps placement margin of the last round had, and routing ended at -6.2 ps, so it was dropped.

Top IR drop
-----------

With the SRAM power gone from the top's limits, sign-off's power check passes (316.4 mW at TT, of which 305.6 mW in the slices, estimate) and its IR check runs, and fails:

.. code-block:: text

    FAIL  ir           0 of 2 items passed, 660 s
            fail drop/VDD: 5.9489 % (at most 1.9), 41.6 mV at u_slice_1 (203.355, 78.552)
            fail drop/VSS: 5.0501 % (at most 1.9), 35.4 mV at u_slice_4 (517.976, 78.552)

The drop sits at each slice's middle height.
The check puts each slice's power on the nodes of its M5 pin straps at y = 78.552 um, so a slice's 55 mA leaves the top's grid along one row.
With one layer made lossless at a time, the same analysis gives each layer's share: M5 (the slices' pin straps) 25.7 mV of the 41.6, M6 8.4, M7 12.4, M8 7.1 and M9 4.9 (the shares overlap).
In the design the slice's cells draw their current all over the slice, so we wrote a flat check (``make flat-ir``): both levels' final layouts merged, every cell at its place with its power from the two sign-off runs (the slice's SRAMs with the limits' 2 mW on top), the kit's layer and via resistance from the technology set-up, and the rails fed at the committed bump points.
On the same layout it read VDD 3.52% at an SRAM of slice 3 and 2.87% at the top's own cells, and VSS 3.32% and 2.53%, against 2.5% per rail and the top's share of 1.9%.
So the grid was short as well.

Attribution in the flat model, again with one layer made lossless, spread the 24.6 mV over M5 (8.3), M6 (8.2), M7 (7.4), M8 (6.8) and M9 (6.0).
M8 carries power alone, so it was widened first.
The trials below are the flat model without the top's own cells (10.7 mW):

====================================================  ===========  ===========  ============================
top grid (flat model, VDD)                            all cells    top cells    routed top (all path groups)
====================================================  ===========  ===========  ============================
M8 1.6 um every 25 um (before)                        3.48%        2.55%        +98.6 ps
M8 2.0 um every 8 um                                  2.00%        1.01%        -266.4 ps, then see below
M8 as above, M7 every 10.8 um                         1.35%        0.66%        -77.5 ps
M8 as above, M7 every 10.8 um, M6 every 5.4 um        0.96%        0.67%        not routed
M8 as above, M7 every 5.4 um, M6 every 2.7 um         0.96%        0.96%        +68.2 ps (adopted, below)
====================================================  ===========  ===========  ============================

The last row is the flat check on the closing layout, with the top's own cells.

The wider M8 took the flat drop within both limits, and signal layers are untouched by it.
The routed trials, though, lost up to 370 ps on the reset path to ``det_valid``, which has 750 ps across 900 um.
Its report showed why:

.. code-block:: text

     1    4.0   16.2   21.4   23.7 v load_slew8709/Y (BUFx3_ASAP7_75t_SL)
     1    0.6   31.9  105.3  129.0 v hold8660/Y (HB4xp67_ASAP7_75t_R)
     1    0.4   24.4   80.9  209.9 v hold8661/Y (HB3xp67_ASAP7_75t_R)
     1    0.7   17.8   36.9  246.8 v hold8662/Y (HB1xp67_ASAP7_75t_R)
     2    5.0   19.0   24.5  271.2 v input33/Y (BUFx3_ASAP7_75t_SL)

The three delay cells come from the hold repair of the scan shift mode, where ``test_mode`` bypasses the reset synchronizers and ``rst_n`` meets the registers' hold checks.
The repair put them on the first nets after the port, which the functional path to ``det_valid`` shares, and whether it did depended on small changes in placement.
The shift-mode hold repair now keeps that shared part of the bounded path out of its reach, so the delay cells go onto the branches to the registers (four delay cells at single pins and 111 cells in all).
With that, the top with the wider M8 straps routed at +114.6 ps over all path groups, with hold at +5.7 ps at FF.

Sign-off's check still read 4.06% on that grid, because it hangs each slice's power on one row of its straps.
With the reset path mended, denser M6 and M7 straps no longer cost the routing much, so we took them as well: each rail now has an M6 strap every 2.7 um, an M7 strap every 5.4 um and a 2.0 um M8 strap every 8 um.
The check's own model then reads 1.47% on VDD, the top routes at +68.2 ps with hold at +7.3 ps at FF, and detailed routing leaves no marker.

The top's configuration reads the bump feed points from a committed copy (``signoff/petrel_mrc_power.toml``), which ``make final-top`` compares with the points written from the final layout.
With one feed point moved by 0.5 um, the comparison stopped with ``signoff/petrel_mrc_power.toml differs from build/petrel_mrc/final/power_sources.toml``.

The denser straps raised the scan enable's wire load, and sign-off's electrical check then found 47 scan enable pins at 0.384 ns against their 0.32 ns limit.
Both modes hold the scan enable constant, so none of the flow's timing sessions saw an edge there.
The ECO stage now counts and repairs slew, capacitance and fanout with the constraints' constant ports set free, found the same 47 pins, and left none (212 cells resized, 423 nets routed again, setup +68.1 ps and hold +7.2 ps).

Wire-capacitance correlation
----------------------------

The first attempt (the kit's extraction rules in the RC set-up, runs/, rebuild and freeze) left 62.6% of the slice's and 35.9% of the top's nets within 10%.
The misses follow the routed neighbours: nets with no wire on the next track for most of their length are priced 14 to 17% high, and crowded ones 8 to 13% low.
At the top 5,530 of the 7,156 nets are the hop buses, traced through their repeaters, and they hold 80% of the misses.
Over the slices they run with a neighbour 6% of the time.
Repricing everything that the global route tells the estimate (layer, length and gcell usage), fitted to each level's own extraction, reaches 65.6% on the slice and 47.7% on the top at best, because the usage of a gcell predicts a wire's neighbours poorly, and because global and detailed routing put the wire on different layers (the top's M5: 21.7k um planned, 33.2k um routed).
About half of the top's +10% median bias is the gap between the router's extraction and sign-off's (+4.1% median on the same layout).

Both further attempts were judged at both levels against sign-off's extraction of layouts rebuilt with them, from global route on:

==========================================================  ===================  ==================  =================  ===============
attempt                                                     slice within 10%     top within 10%      top routed setup   top wire length
==========================================================  ===================  ==================  =================  ===============
1, kit's rules (adopted)                                    62.6% of 2,787       35.9% of 7,156      +61.2 ps           417.3k um
2, lone and crowded capacitance per layer, by usage         62.6% (unchanged)    52.0% of 6,806      +95.7 ps           415.8k um
3, double spacing on the hop buses, values refitted         62.6% (unchanged)    56.5% of 7,765      +108.1 ps          471.0k um
==========================================================  ===================  ==================  =================  ===============

Attempt 2's values were fitted on the top's first layout and tried on the rebuilt one (52.0%) and on the slice (50.8%, median -8.4%, so the slice keeps the rules).
Attempt 3's were fitted on a layout routed with the bus rule and tried on a fresh one.
Neither was adopted: attempt 2 needs a capacitance option that only our router reads, and attempt 3 costs 13% more wire and puts 0.8% of the top over the global router's capacity, for a figure still far from 90%.
The best figure is 56.5% at the top and 62.6% in the slice, and the item stays in ``signoff/pending``.

Sign-off of the closing layouts
-------------------------------

Both levels pass every check of the sign-off command on the closing layouts (whole runs recorded in runs/signoff.csv), and the project's own checks pass on them.

.. code-block:: text

    PASS  ir           2 of 2 items passed, 877 s
    figures: ... power_mw=316.53 period_ns=1.25 setup_slack_ns=0.059449 hold_slack_ns=0.00565 ...
    SIGNOFF PASS petrel_mrc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS mrc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ==================  ==================
figure                             before (runs/06)    closing
=================================  ==================  ==================
top setup, SS                      +62.1 ps            +59.4 ps
top hold, FF                       +8.6 ps             +5.65 ps
top IR drop, VDD / VSS             not run             1.47% / 1.35%
flat IR drop, VDD / VSS            -                   0.96% / 0.76%
top power, TT (estimate)           -                   316.5 mW
flat timing, func SS setup         +30.7 ps            +30.7 ps
flat timing, FF hold               +8.8 ps             +5.9 ps
flat skew, SS / FF                 66.0 / 42.1 ps      66.9 / 43.9 ps
SLVT share of the block            5.9%                5.9%
top stage slack, worst stage       70.2 ps (tree)      66.5 ps (placement)
top wire capacitance within 10%    35.9%               36.0%
=================================  ==================  ==================

The hand-off views build from these layouts, and their arc check misses at TT by 0.54 ps on one arc (integration notes, Checks of the views).
What stays open: the two correlation figures (signoff/pending) and the TT arc.

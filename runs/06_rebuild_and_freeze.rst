Both levels rebuilt from the current RTL, and the RTL freeze
=============================================================

This round took both levels from the current RTL to GDS again, closed the items that kept the top's sign-off open on the RTL side, and froze the RTL.
The stages from floorplan to the final database take about 70 s for the slice and 95 s for the top, with the GDS merge and the slice's views on top.

Slice routing from the current netlist.
The slice that passed sign-off in the first round came from an earlier synthesis netlist of the same RTL.
Rebuilt from the current netlist, detailed routing stopped with 1,028 markers at the mouth of the south-west pin channel, where the global router put its tightest spot at 141% of what detailed routing can fill.
Each pin channel carries some 270 bank nets to the band between the macro halves, and the placer had filled the channel to 50 to 67% with the cells that serve them.
A partial placement blockage over each channel, reaching 4 um into the band, now caps the placer's density there.
Detailed placement takes such a blockage as a hard one, so the blockages are removed once global placement is done.
With the cap, the placed slice holds 65.9% cell area in the band between the macro halves and 21.3% in the pin channels, so the band stays near the 65% that design-review fault R5 asked for, while the channels carry the bank nets rather than the first select stage.

=================================  ===============  =============  ===========  ============
slice trial (platform RC values)   tightest spot    die over 100%  DRT markers  route setup
=================================  ===============  =============  ===========  ============
as before                          141%             5.5%           1,028        -
placement density 0.58             128%             4.3%           not routed   -
channel ceiling 20%                115%             2.3%           0            +41.4 ps
channel ceiling 35% (adopted)      118%             2.6%           0            +45.7 ps
=================================  ===============  =============  ===========  ============

Channel flops in the RTL.
The 320 plain flops that carry the slice chains through the channels are now in ``mrc_hop`` instead of being added by the stitch stage.
The stitch stage traces them from each slice scan pin to its port and fails on any count other than k+1 in and k+2 out for slice k.
Sign-off's equivalence and RTL checks of the top, open on 32 slice scan inputs before, now pass.
The seven ``quality_sum`` registers that the RTL check had left undecided were decided in the same run once the other differences were gone, so no RTL change was needed for them.

Estimates with the kit's extraction rules.
Each level's RC file now ends with the kit's extraction rules (trial in 04_wire_capacitance_correlation.rst), and the correlation script compares the global-route estimate with extraction.
The slice's routed setup slack came out 15 ps lower than with the platform values (+30.7 against +45.7 ps), and sign-off read +48.6 ps.

=====================================  ====================  ====================
wire capacitance, nets over 20 um      slice within 10%      top within 10%
=====================================  ====================  ====================
placement estimate, platform values    31.3%                 18.9%
global-route estimate, rules           62.6% (median -4.7%)  35.9% (median +10.0%)
=====================================  ====================  ====================

A trial that does not stay.
To bring the top's placement stage into the 40 ps band of the stage-slack correlation, we gave its setup repair a 60 ps margin.
Repair then resized 7,220 cells and added 398 buffers to clear ten endpoints, and the routed setup slack fell from +61.2 to +8.0 ps.
The margin went back to zero; the rebuilt top matched the earlier DEF bit for bit.

Sign-off.
The slice passed every check (SIGNOFF PASS, 27 checks) after one bench fix: the first whole run failed gatesim, power and ir because the bench also required the slice lanes of ``scan_out`` to stay 0, which holds for the RTL but not for the routed slice, whose chain ends there.
Its mutant check caught 28 of 30 and 19 of 20 in control logic; two step-0 adaptation scenarios were then added to the bench (doc/verification.rst), and the next whole runs of both levels, on the same layouts, caught 30 of 30 in the slice with figures unchanged.
Coverage tests were then added for every uncovered line that a port sequence can reach (doc/verification.rst, Coverage), and the last whole runs of both levels, again on the same layouts, gave top coverage of 99.1% of lines and 98.9% of branches (98.2% and 97.2% before) with the slice at 99.3% and 99.0%, the slice SIGNOFF PASS and the top SIGNOFF OPEN on power and IR alone, with unchanged timing figures.
Control mutant 101 flips the decision fetch's track counter only while the decision bank is idle, so no port shows it, and it is listed in doc/verification.rst.

The top's whole run ended in SIGNOFF OPEN with 27 checks passed, equivalence, RTL, gatesim, levels, DRC and LVS among them, and power and IR open on the locked SRAM power limit (signoff/pending).
Setup slack is +62.1 ps at SS and hold slack +8.6 ps at FF; the top's mutants are caught at 28 of 30 and 20 of 20 in control logic, with the two survivors listed in doc/verification.rst.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        45 of 45 items passed
   OPEN  power        0 of 1 items passed
   SIGNOFF OPEN petrel_mrc (not signed off): 27 passed; open: power, ir

Own checks on the routed levels: flat timing meets SS setup (+30.7 ps) and FF hold (+8.8 ps) in the functional mode and FF hold (+8.1 ps) in shift, with 66.0 ps of flat core-clock skew; SLVT is 5.9% of the block's 264,850 cells; all 36 chains shift; the four-state reset check passes.

The top's stage-slack correlation misses at two stages.
The placement stage, with ideal clocks, reads 51.0 ps better than sign-off, and the clock-tree stage 70.2 ps worse; global route (-14.1 ps) and routing (-0.9 ps) are in the band.
The tree stage's figure is not an estimate error: on the global routes the same netlist reads -9.8 ps before repair, and repair there gains 68 ps on paths that the tree stage's repair, on placement estimates, left short of its margin.
The slice's stages are all within 35.8 ps.

RTL freeze.
The RTL is frozen at commit dd28759.
Later RTL changes need a reason from a report, a review or a failing test.
The outline is fixed at 911.088 x 157.140 um (143,168 um2, aspect 5.8), with seven 12.000 um channels and the slices at 52.8% utilization by the specification's definition (52.1% after placement).

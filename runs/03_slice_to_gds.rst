Slice to GDS and its first sign-off
===================================

The slice went through clock tree, global and detailed routing, fill and the GDS merge, and its LEF and three Liberty corners were written from the extracted layout, one corner per session.
The whole flow from the netlist takes about 3.5 minutes.

Clock tree.
The banks' clock pins were taken off before the tree and each bank was given its own copy of a leaf buffer that no clock gate feeds, so the banks sit on the balanced tree (design-review fault R8).
A first version put banks 0 to 3 behind the weight and gradient gates, and was dropped.
The tree has 121 buffers, four to six deep.
Register arrival on the routed slice is 183 to 203 ps at SS and 101 to 120 ps at FF, and the banks arrive at 205 to 218 ps, so the spread with the banks is 35 ps against the 40 ps slice share of the skew budget.
Hold repair added 255 cells at the tree and 177 at global route.
Only 53 of the first 255 landed in the pin channels, because most hold fixes sit on scan inputs and output ports rather than the bank inputs.

Routing ended with no global-route overflow and no detailed-route markers (228,895 um of wire, 327,466 vias).

=========================  ===================  =========  =========
stage                      SS setup             SS hold    FF hold
=========================  ===================  =========  =========
clock tree (estimated)     +29.9 ps             +20.7 ps   +10.2 ps
global route               +24.9 ps             +20.7 ps   +9.6 ps
detailed route, extracted  +18.8 ps             +24.9 ps   +8.5 ps
sign-off                   +37.0 ps             +24.2 ps   +9.7 ps
=========================  ===================  =========  =========

The whole sign-off run of the slice took 27.5 minutes and ended in SIGNOFF FAIL on four items outside the layout:

.. code-block:: text

   structure  inputs rt_data[14], rt_data[15] and rt_data[16] are never read
   sdc        hop input delay 140 ps against a configured 0.30 ns (112 ports)
   gatesim    run "reads" could not open a case file that was being regenerated
   record     runs/signoff.csv has no mrc_slice row

The unread bits are the return bus's sum bits, which only the west end needs; they are now listed with that reason.
The port budgets in the configuration were placeholders and now follow the hop derivation (0.14 ns in, 0.09 ns out).
The other 24 checks passed, among them placement, grid, routing, DRC, LVS, IR drop (0.24% against the slice's 0.6%), clocks (latency 189 ps, skew 18 ps, clock slew 35 ps), electrical, equivalence, RTL, coverage (99.3% of lines, 99.0% of branches) and mutants (93.3%, control 95%).

Second whole run.
With the unread bits listed, the port budgets from the hop derivation and the cases in place, the same layout passed every check and its figures were recorded in runs/signoff.csv (excerpt in runs/excerpts/mrc_slice_signoff.txt):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS mrc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

This layout was built from the slice netlist of the synthesis script before it gained high effort and its 5% derate margin.
Rebuilt from the current netlist of the same RTL, detailed routing leaves 1,028 markers at the mouth of the south-west pin channel (x 10 to 30 um, y 30 to 50 um), where 235 OA332 cells of the window select and the read-sample registers crowd around 17 global-route edges that are short of tracks.
Routability-driven placement and dropping the extra slew pass of global route changed nothing there; the item stays open.

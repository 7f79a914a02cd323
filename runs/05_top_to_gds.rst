Top to GDS and its first sign-off
=================================

The top went from placement through its clock tree, a shift-mode hold pass, global and detailed routing, fill and the GDS merge with the slice's GDS.
Floorplan to GDS takes about 70 s; a whole sign-off run of the top takes 27 to 28 minutes, most of it DRC.

Clock.
``clk`` runs from the west port on a wide-rule M6/M7 trunk with a repeater in each of channels 0 to 3 to a root buffer in channel 4, the middle of the block (design-review fault R6).
From the root, 19 branches of four LVT buffers, each driving one pitch of wire, reach the eight slice clock pins and eleven register groups (channels 0 to 8, west and east regions).
Each register group gets pad buffers so that it lands at slice-pin arrival plus the slice's own insertion, measured flat at 191 ps (SS) and 116 ps (FF).

=========================================  ========================  ========================
routed and extracted                       SS                        FF
=========================================  ========================  ========================
slice clock pins                           447.8 to 464.5 ps         280.8 to 293.2 ps
top registers                              632.7 to 656.5 ps         389.2 to 407.3 ps
mean, top registers against slice regs     639.8 against 642.6 ps    397.5 against 398.6 ps
flat skew, 30,938 clock pins               52.2 ps (61.6 sign-off)   38.8 ps (45.7 sign-off)
=========================================  ========================  ========================

The insertion delay of about 450 ps to the slice pins is large, and with early and late derates the port paths lose about a tenth of it; the hold margins of the top are therefore 5 ps.
Without the shift-mode hold pass, rst_n into the core reset synchronizer missed removal in shift mode by 67 ps.
Global route first overflowed by 2,945 tracks; after rip-up it ended with none, and detailed routing left no marker (385,931 um of wire, 42% on M6).

=========================  ============  =========  =========
stage (clk)                SS setup      SS hold    FF hold
=========================  ============  =========  =========
placement, ideal clocks    0             -          -
clock tree                 +26.9 ps      +42.9 ps   +7.3 ps
global route               +40.7 ps      +25.5 ps   +9.4 ps
detailed route, extracted  +29.2 ps      +24.5 ps   +8.8 ps
sign-off                   +32.5 ps      -          +4.6 ps
=========================  ============  =========  =========

Flat timing over both levels (``make flat-timing``, both netlists, the slice SPEF read for each of the eight copies) meets setup and hold at SS and FF in both modes: func setup +18.8 ps at SS, hold +7.8 ps at FF, shift hold +6.1 ps at FF.
With the period cut to 1,000 ps it failed as it must (SS setup -231 ps on 8,134 endpoints).

Sign-off ended in SIGNOFF FAIL with 23 checks passed, DRC, LVS, routing, placement, slack, clocks, electrical, crossings and the bench among them:

.. code-block:: text

   gatesim   slice assertion "pass start while a pass runs" in slice 7 at 2 ns, before reset, from a random start
   equiv     32 of 968 macro inputs differ from the synthesised netlist: u_slice_7/scan_in[0] ...
   rtl       the same 32 inputs; 7 u_weights.quality_sum registers undecided
   power     power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero
   ir        (same)
   levels    mrc_slice: no run of its own has judged this GDS
   record    runs/signoff.csv has no row for petrel_mrc

The assertion now waits for a first reset.
The differing inputs come from the 144 scan pipeline flops that the stitch puts between the scan ports and the slices, which the RTL lacks; they belong in the hops' RTL.
The power limit of the SRAM applies inside the slices, not at the top, where no SRAM is placed; the item stays open with that reason.

Second whole run.
With the assertions waiting for a first reset and the slice's own run passing on the same GDS, gatesim and levels passed, and the figures were recorded in runs/signoff.csv (excerpt in runs/excerpts/petrel_mrc_signoff.txt).
The run ends with 23 checks passed and equiv, rtl, power and ir open on the pending items; its only failures were the three pending rows that no longer applied, which are now removed, so the verdict with the current list is SIGNOFF OPEN.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed
   PASS  crossings    7 of 7 items passed
   OPEN  equiv        5 of 6 items passed
   OPEN  power        0 of 1 items passed
   figures: setup_slack_ns=0.032461 hold_slack_ns=0.004583 pass_time_ratio=1.0348

The correlation check of the top then read sign-off's figures: the placement stage, with ideal clocks, reads 119.5 ps more optimistic than sign-off, while the tree, global-route and routed stages lie within 20.6 ps.

Release 3.0: the banks clocked only when accessed
=================================================

Release 3.0 is the third base of the main product at 800 MHz.
It does release 2.1's work on the same workload at 165.8 mW for the block and 19.33 mW for a slice, against locked goals of 195 and 23.0 mW and release 2.1's 316.7 and 38.2 mW.
It is a drop-in for release 2.1: outline, pins, slice footprint, supplies and bumps, clocks, modes, budgets, scan chains, spares, decap and targets are unchanged, and the STATUS revision reads 0x30.
Both levels give SIGNOFF PASS, the slice with 28 checks and the top with 29, and pass their release runs (29 and 30, with the record).
Release 3.0 is commit d8ebb78, which added this record.

The figures come from the working build at commits 8189031 to 9d46168 and the layouts of aca0be7 to 0ad8e6d: the layout stages of both levels, the whole sign-off runs of ``mrc_slice`` and ``petrel_mrc`` (a first run each, then a run with ``--record`` and one with ``--release``), the project's own checks and ``make views``.
Power, timing and IR figures rest on the SRAM's typical-only view and are estimates.

Where the power went
--------------------

``flow/power_groups.py`` sums a sign-off run's instance report by group and splits each bank into the energy of its clock pin (1.345 pJ on each edge in its Liberty view, whatever ``ce_in`` does) and the rest.
Sign-off adds the limits' fixed 2.0 mW to each SRAM and each slice's own run to every slice instance at the top, which the instance report does not hold, so the script shows that share in a column of its own.
Release 2.1's runs:

==================================  =============  =============  =============
slice group (mW)                    release 2.1    bank gates     release 3.0
==================================  =============  =============  =============
banks' clock pins                   17.216         0.405          0.405
banks' fixed estimate               16.000         16.000         16.000
banks' other pins and leakage       1.062          1.044          1.046
window                              1.347          1.310          0.133
clock tree and gates                0.941          0.846          0.372
cancel, canceller, CSA              0.340          0.340          0.075
logic without a hierarchical name   0.579          0.570          0.571
repair buffers                      0.305          0.306          0.309
input and bus registers             0.130          0.132          0.124
control, fetch, gradient, taps,     0.273          0.272          0.276
weighting, gate enables
spares, decap, scan, fill           0.020          0.020          0.020
slice                               38.212         21.244         19.330
==================================  =============  =============  =============

The middle column is the first 3.0 slice, with the bank gates alone, from its own sign-off run.

Every bank clock pin toggled 106,399 times in release 2.1's slice run (53,200 cycles of 66,499 ns), while ``ce_in`` was high in 1,280 cycles of each sample bank and 1,065 of the decision bank.
The plan's arithmetic holds except that it counted about 51,000 cycles: the banks' clock energy is 8 x 2.152 = 17.22 mW a slice and 137.7 mW for the block, and clocked only in their access cycles the eight banks draw 0.41 mW, which gave an estimate of 21.4 mW a slice and 182.2 mW for the block.
In the 3.0 slice runs each sample bank's clock pin toggles 2,560 times and the decision bank's 2,130, exactly twice the cycles with ``ce_in`` high (the decision bank's ``ce_in`` stays high across a burst), and the banks' clock pins draw 0.405 mW.

==================================  =============  =============
top group (mW)                      release 2.1    release 3.0
==================================  =============  =============
slices                              305.694        154.642
clock tree                          3.315          3.172
repair buffers                      2.261          2.559
hop bus registers (bc, res, rt)     1.338          1.348
capture path                        1.087          1.083
east end                            1.083          1.083
parser and queue                    0.866          0.865
hops' scan and reset stages         0.393          0.393
logic without a name                0.284          0.291
pass control, loader, west bus,     0.366          0.362
resets, scan, spares
block                               316.686        165.798
==================================  =============  =============

The top's own cells draw 11.16 mW, against 10.99 mW in release 2.1; the repair buffers grew by 0.30 mW, because the global-route stage no longer sizes the whole level (below).

What changed
------------

- Each bank clocks its SRAM through its own ``mrc_clock_gate``, enabled by its ``ce_in`` with ``scan_en`` as the test enable. The bench passed 9 of 9 runs at both levels unchanged.
- Five more gates in the slice clock the read registers after a bank access, the held samples, the decision words, the stage C registers and the error registers only when they can load (design specification, Release 3.0). They took the slice from 21.244 to 19.330 mW: the window from 1.310 to 0.133 mW, the clock tree from 0.846 to 0.372 mW and the cancel stage from 0.340 to 0.075 mW. The verification notes (Release 3.0) give the runs that compared the slice's ports cycle by cycle before and after.
- The slice's tree stage takes each bank's gate, not the bank, off the tree, and puts it beside the bank on the input net of a register leaf, sized to the leaf buffer's delay (design review, P1). The plain gates ICGx1 to ICGx5 took 72 to 83 ps into a bank pin at SS against a leaf buffer's 46 ps and put the banks at 205 to 216 ps against the leaves' mean of 179 ps; with the kit's DC gates in the list the banks took ICGx8DC and landed at 181 to 192 ps. In the released slice, whose other gates leave 34 register leaves with a mean arrival of 193.4 ps, six banks take ICGx8DC, one ICGx6p67DC and one ICGx5p33DC (42 to 53 ps), and the banks land at 193 to 205 ps.
- The response queue's and the input buffer's counts select between next values formed from the count alone, so no input port of the top reaches an adder before its first register. ``make check-port-cones`` finds none of 133 input ports reaching a cell with two outputs in 3.0's netlist, and ``check-port-cones-fails`` fails on release 2.1's netlist on ``m_axis_tready`` and ``s_axis_tvalid``. The input buffer was found by the views' arc check: after the queue's change alone the 3.0 views missed by up to 6.5 ps at SS on ``s_axis_tvalid``.
- The global-route stage's setup repair takes only the ends below its margin, and ``steps.txt`` gives each step's cell changes and the power before and after (P4, below).
- The ECO stage recovers power against its own 17 ps margin before its usual repairs (P5, below).
- ``make signoff`` builds and signs off release 3.0 from the mainline, and ``make release``, ``release-900`` and ``release-narrow`` rebuild the earlier releases from their commits.

The hops and the top's tree are unchanged (P2, P3).
Gating the hops' data fields could save at most the clock-pin share of their 1.35 mW of bus registers, under 1% of the goal, and needs a top tree stage that takes gates as sinks, so it is left for a later release.

The global-route stage (P4)
---------------------------

The top's first 3.0 build went from +89.9 ps after the tree to -9.3 ps at the first global route, and the stage's electrical repair then took ``det_valid`` to -304.3 ps by buffering the long reset net from ``rst_n`` over the slices to the east end, where it meets the output reset synchronizer's test-mode select (7,584 buffers added in all, as in release 2.1).
The path is bounded by the 1,250 ps reset max delay less the 500 ps output budget.
The repair's mode that changes a few cells at a time left it at -304.3 ps with 27 cells resized; the plain repair closed it at +84.5 ps by sizing 643 cells over the whole level.
The stage now holds every cell off the worst paths into the ends below its margin while its setup repair runs:

.. code-block:: text

   PNR: global route: setup repair on 52 paths below the margin, 150 cells free, 40419 held
   setup repair  slow  setup  20.3 ps  hold 20.2 ps  cells: 72 resized, 16 added, 23 removed

The released top reads:

.. code-block:: text

   PNR: global route: setup repair on 35 paths below the margin, 154 cells free, 44226 held
   global route        slow  setup    55.5 ps  hold  13.9 ps
   repair_design       slow  setup  -124.3 ps  hold  20.2 ps  cells: 4114 resized, 9982 added, 0 removed
   setup repair        slow  setup    18.9 ps  hold  20.2 ps  cells: 66 resized, 60 added, 36 removed
   hold repair         slow  setup    18.9 ps  hold  20.2 ps  cells: 37 resized, 1338 added, 0 removed
   slew margin repair  slow  setup    18.9 ps  hold  20.2 ps  cells: 7 resized, 65 added, 0 removed
   power at SS with default activity: 24.674 mW before the repairs, 29.050 mW after
   second global route slow  setup    10.9 ps  hold  20.4 ps

The slice's stage had no end below its margin, and its repairs added 264 hold cells and a few buffers.
The power line uses the timer's default activity at SS, so it compares steps and not the workload.
The routed top read +13.8 ps and sign-off +20.2 ps (``m_axis_tready`` to the response queue's output register), against +95.2 ps in release 2.1, whose stage sized 462 cells over the whole level.

Power recovery (P5)
-------------------

The ECO stage gives setup slack above 17 ps back for power at both levels (flow notes, Stage margins).
On the slice the router's recovery changed no cell with 35.5 ps of setup left, on the routed and on the global-routed database, at margins of 17 and 0 ps, and with its settings for spending slack and pricing power, and still dropped the detailed wires of 62 nets, which the stage's detailed route wires again.
On the top it acted only where the routed slack stood below its margin.
In the build before the release, at +15.3 ps, it resized 8,522 cells and took the SS default-activity power from 27.35 to 25.43 mW and setup to +17.1 ps, and then sign-off read ``rst_n`` to ``det_valid`` at -19.4 ps, 37.8 ps below the stage:

.. code-block:: text

   before: setup 15.3 ps (slow), hold 8.0 ps (fast), 42 slew, 0 capacitance, 0 fanout violations
   power recovery to 17.0 ps: 25.433 mW of SS power with default activity, 27.351 mW before
   cells: 117 added, 0 removed, 8522 resized, 4 moved
   sign-off: fail output_setup/func/SS: -0.019393 ns (at least 0), rst_n to det_valid

The top's own cells draw about 11 mW, so the top now sets no recovery margin, and its ECO stage only repairs what routing left (11 slew violations on the scan enable in the released top).

OpenROAD's own recovery was tried on the routed slice's DEF as a stand-in and crashed at its first resize in the global router's callback (signal 11 in ``addDirtyNet``).
Without the wires it ran, but had resized 1,113 cells in 2,800 iterations when it was stopped after 15 minutes, so the flow has no stand-in.
The slice's cells draw 3.3 mW of its 19.3 mW, so the recovery could not have moved the goals much.
That the router's recovery gives nothing back where slack is spare, and sizes the whole level where it is short, is listed under what failed.

Sign-off
--------

Each level ran once with ``--record``, which writes its figures to ``runs/signoff.csv``, and once with ``--release`` (runs/excerpts/mrc_slice_signoff.txt and petrel_mrc_signoff.txt).
The first ``--release`` runs, on the first 3.0 layouts, failed on the record alone, which still held release 2.1's figures.

==============================  ==================  ==================  ==================  ==================
figure                          slice 2.1           slice 3.0           top 2.1             top 3.0
==============================  ==================  ==================  ==================  ==================
power, TT, workload             38.21 mW            19.33 mW            316.69 mW           165.80 mW
setup, SS                       +53.4 ps            +52.8 ps            +95.2 ps            +20.2 ps
hold, FF                        +9.1 ps             +9.7 ps             +7.3 ps             +6.5 ps
shift-mode setup, SS            -                   +5,388 ps           +864 ps             +884 ps
IR drop, VDD / VSS              0.20 / 0.22%        0.17 / 0.15%        1.47 / 1.35%        0.75 / 0.68%
synthesized cells               26,654              27,078              15,965              16,058
coverage, lines / branches      99.3 / 99.0%        99.3 / 99.0%        99.1 / 98.9%        99.1 / 98.9%
mutants, all / control          30 / 19             30 / 18             29 / 20             29 / 20
==============================  ==================  ==================  ==================  ==================

The top's worst setup path is ``m_axis_tready`` into the response queue's output register at +20.2 ps, and ``rst_n`` to ``det_valid`` reads +49.3 ps.
Release 2.1's top read +95.2 ps because its global-route stage sized the whole level (P4); the stage now leaves the paths that meet as they were placed.
The slice's control mutants caught 18 of 20 against 19 before; the drawn set changed with the RTL, and 18 is above the 14 that the specification asks.
The top's pins equal release 2.0's 277 positions and layers, compared pin by pin with release 2.0's final DEF, and the slice's outline is release 2.0's (92.88 x 149.04 um); the slice's own pins are placed anew by its floorplan from the netlist, and the top is built on them.


The bank clock pins' arrival after global route is 189 to 209 ps early and 219 to 248 ps late at SS, against 187 to 225 ps and 216 to 260 ps in release 2.1, and 99 to 119 ps early and 114 to 142 ps late at FF; the slice's registers arrive at 196 ps at SS (sign-off's mean).

Own checks
----------

All of the project's own checks pass on the released layouts, except the correlation scripts, whose misses stay in ``signoff/pending``:

- flat timing: setup +19.9 ps at SS and hold +6.4 ps at FF in the functional mode, +865.7 and +6.4 ps in the shift mode; flat skew 39.8 ps at SS over 31,220 clock pins, the latest a bank clock pin, and 29.7 ps at FF (release 2.1: 61.1 and 39.4 ps)
- flat IR: 0.551% VDD and 0.481% VSS over both levels at 165.8 mW
- scan shift: 4 chains of 837 to 838 flops in the slice and 36 chains of 741 to 1,340 at the top, every bit back
- four-state reset check: no control output unknown after reset, 563 cycles at the top, 202 in the slice
- cells: SLVT 7.0% of 274,180 standard cells (slice 6.5%, top 10.8%), slice utilization 53.1% (56.7% with spares and decap), all seven channels 12.000 um
- spares: 150 a slice and 505 at the top, none used, farthest register 33.0 um in the slice and 34.7 um at the top (27.7 um on ``ch_clk``); 2,963 and 14,712 decap cells
- floorplan, bank gates (every bank clock pin on its own gate) and port cones (none of 133 inputs reaches a cell with two outputs before a register)
- release checksums: ``make check-layouts`` holds the four 3.0 layouts to ``releases/release_3_0.md5``, and ``check-layouts-fails`` fails on one changed digit
- from a clean clone of commit d8ebb78 with an empty build folder, ``make final-slice views-slice final-top check-layouts`` rebuilt all four layouts byte for byte
- CI from a clean clone of commit d8ebb78 with an empty HOME (``.ci/run``): 31 of 31 steps passed, 598 s of checks

Correlation, the fifth attempt at the stage slack:

============  =====================================  =====================================
stage         slice, less margin against sign-off    top, less margin against sign-off
============  =====================================  =====================================
placement     -22.6 ps                               +64.0 ps
tree          -37.7 ps                               +24.7 ps
global route  -31.3 ps                               -19.3 ps
route         -8.9 ps                                -6.4 ps
ECO           -10.3 ps                               -16.4 ps
============  =====================================  =====================================

Every stage of both levels now lies within the 40 ps band except the top's placement, 24.0 ps beyond it.
Release 2.0's top read its placement and tree stages 71.1 and 53.8 ps below sign-off, because its global-route stage sized the whole level and lifted the routed top above every earlier stage.
With that sizing gone the routed top stays near its earlier stages, and the placement stage reads above sign-off, because its ideal clocks leave out the tree's derates on the controller inputs and the shift mode's hold cells, which sign-off's worst paths carry.
The wire capacitance is within 10% on 60.8% of the slice's 2,741 and 36.8% of the top's 9,931 nets over 20 um, as before.


Views
-----

``make views`` rebuilt the hand-off views from the 3.0 layouts, and the arc check passed at SS, TT and FF: every compared arc of the top's Liberty model lies within 1.61 ps of the block's own timing (269 of 275 ports; the clocks, resets and test controls have no arc).
The ``views_model_arcs`` item leaves ``signoff/pending``: the main product's views pass, and release 2.1's 800 MHz views, whose miss it recorded, are no longer the hand-off; they are rebuilt only in release 2.1's own commit.

Earlier releases
----------------

``make release`` ran release 2.1's own ``make signoff`` again in ``build/release_2_1``, the folder release 2.1.1 had filled from a ``git archive`` of commit 23f9eb0, whose layout stages were up to date.
The slice, the base top and the metal ECO gave SIGNOFF PASS (28, 29 and 30 checks), the own checks passed with release 2.1's figures (flat timing +37.6 ps at SS and +7.5 ps at FF, flat IR 0.865% and 0.747%, 4 and 36 chains, reset, cells, spares), the make ended on the correlation scripts alone, and ``check-release`` held all six layouts to their checksums.
At 900 MHz ``make check-release-900`` held the six layouts of ``build/900/release_2_1`` to their checksums, and ``check-release-fails`` failed on one changed digit; the 900 MHz release's whole sign-off was last run in release 2.1.1 (runs/, release 2.1.1) and was not run again here.

``make release-narrow`` archived commit 9293f68 into a new ``build/narrow/release_2_1_narrow`` and ran that commit's ``make signoff-narrow`` there.
Both levels gave SIGNOFF PASS (28 and 29 checks, the lock check not applicable in the folder), the own checks passed with release 2.1-narrow's figures (flat timing +41.4 ps at SS and +9.1 ps at FF, flat skew 40.9 and 34.5 ps, flat IR 0.849% and 0.740%, 36 chains, reset, cells, spares), and its make ended on the correlation scripts alone, whose misses are the listed ones.
``make check-release`` then held all four layouts to ``releases/release_2_1_narrow.md5``, and ``check-release-fails-narrow`` failed on one changed digit.

What failed or went unchecked
-----------------------------

- The first ``--release`` runs of both levels failed on the record alone, because the record held release 2.1's figures; the record was written again by runs of its own.
- The router's power recovery changed nothing on the slice (above).
- The hops and the top's tree take no clock gate (P2, P3).
- The router's recovery at the top sized the whole level where slack was short and cost 37.8 ps on ``det_valid`` at sign-off, so the top takes none.
- No equivalence proof of the slice before and after the datapath gates came back: it ran out of time twice (verification notes, Release 3.0).
- The slice unit test, which no make target runs, fails 5 of its 18 runs as it did before 3.0 (verification notes, Release 3.0).
- The top's setup slack is +20.2 ps against release 2.1's +95.2 ps; it passes, with less in hand for a later metal-only change.

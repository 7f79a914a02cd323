Design review
=============

The plan was reviewed against the block implementation specification before design work began, and a second set of cases came from a later reading of the plan.
Each fault below was shown with a concrete case.
The table gives the fix and the test or run that covers it.
Bench runs are named by their ``+test`` plusarg (doc/verification.rst), and layout runs by their record in runs/.

First review
------------

=====  =========================================================  ========  ============================================================  ==========================================
case   failing case                                               severity  fix                                                           covered by
=====  =========================================================  ========  ============================================================  ==========================================
R1     Slice k+1's round trip to the east FIFO is two cycles      high      The east end counts G beats per slice, tags credits with the  bench ``det_ready``; hop assertions
       shorter than slice k's, so its first result beat meets                slice number and leaves two idle credit cycles at each
       or passes slice k's last one in a hop.                                change. Each hop asserts that a local and a through result
                                                                             never meet.
R2     Tap loads between passes were lost while the tap clock      high      The tap clock gate is enabled on every tap load too.          bench ``workload`` (READ_TAPS of every
       was gated, so slices began pass 2 with their own taps.                                                                              slice after each averaging)
R3     At P = 6 the last group reads word 448, which belongs to   high      Lane-valid mask from F0 to the gather; the width converter    model tests at P = 4, 5, 6; slice unit
       another read, and each slice sends 4,482 samples.                     takes partial beats; ``res`` carries 8P data bits.            test at P = 4, 5, 6
R4     Ten full-scale 14-bit taps sum to plus or minus 81,910,    high      19-bit canceller sum; saturation only where values are        bench ``full_scale``
       which wraps a 16-bit adder and flips the error's sign.                reduced (error, short sample, output).
R5     At 96 x 132 um the datapath band between the macro rows    high      Read and window registers and the first select stage in the   first placed slice (runs/)
       would be 78% to 87% full before the clock tree.                       pin channels; band near 65%; slice about 96 x 140 um.
R6     A clock trunk tapped in turn from the west spreads slice   high      Wide-rule trunk to the block's middle, then a balanced tree   top clock tree run (runs/)
       clock pins by about 420 ps at SS.                                     to slices, channels and end regions.
R7     One read alone needs weight 256, and three equal reads     medium    9-bit weights summing to exactly 256; remainder to the        bench ``reads``; model tests
       give 3 x 85 = 255 with 8-bit weights.                                 largest weight, lowest read index on a tie.
R8     Clocking the banks 60 ps early breaks the 100 ps skew      medium    Banks on the balanced tree; hold met by delay cells at the    slice clock tree run (runs/)
       budget and shrinks to 33 ps at FF.                                    bank inputs in the pin channels.
R9     The plan's utilization and sign-off's utilisation_pct      medium    The specification's slice utilization is standard cells over  floorplan check script; first placed
       differ by about 20 points.                                            the core less the macros; both figures are reported.          slice (runs/)
R10    A channel reset that clears the Gray write pointer in one  medium    Pointers are cleared in a handshake and change by more than   bench ``late_reset``, ``both_resets``
       step can be captured as a wrong pointer, so stale words               one Gray step only while the other side is stopped.
       reach the banks.
R11    Slice 7's region word 70 is never written, and a stale     medium    The loader clears its carry at each track start and writes    bench ``reads``; model tests
       carry shifts one track's last bits into the next.                     the zero-padded carry as slice 7's word 70.
R12    Capture is 0.4 words per channel cycle, not 0.3, and has   low       Capture writes go ahead of decision writes, and decision      bench ``workload`` (decisions loaded
       no back-pressure.                                                     loads are throttled through ``s_axis_tready``.               during captures)
R13    A one-bit decision cannot read as 0 at positions -2, -1,   low       Out-of-sector positions are masked in F2, in the model too.   bench ``det_ready``
       35,840 and 35,841.
=====  =========================================================  ========  ============================================================  ==========================================

Second review
-------------

=====  =========================================================  ========  ============================================================  ==========================================
case   failing case                                               severity  fix                                                           covered by
=====  =========================================================  ========  ============================================================  ==========================================
S1     With the clock's insertion delay counted against it, the   medium    Port budgets count from the mean clock arrival at the         top sign-off slack, port budgets
       680 ps output budget leaves about 60 ps for the path.                 block's registers, which the SoC's tree balances; the
                                                                             integration notes give the insertion delay. The west output
                                                                             registers are placed at their pins.
S2     No reset initializes the capture FIFO's write pointer,     high      Both sides clear their pointers to zero in a reset            bench ``both_resets`` (random start)
       so in silicon the read side can see a full FIFO of                    handshake, and resume only after the other side's pointer
       garbage after power-up.                                               has settled.
S3     A truncated reread either blocks the engine or is spliced  high      A sync mark before the last sample ends the capture with      bench ``packets``
       with the next read.                                                   EARLY_MARK; ABORT ends an armed or active capture and
                                                                             empties the FIFO.
=====  =========================================================  ========  ============================================================  ==========================================

Release 2.0 review
------------------

The release 2.0 plan (spare cells, the revision field, decap and the 900 MHz slice's global-route margin) was read against the existing design, the kit's LEF, the ECO stage and the 900 MHz record.

=====  =========================================================  ========  ============================================================  ==========================================
case   failing case                                               severity  fix                                                           covered by
=====  =========================================================  ========  ============================================================  ==========================================
S1     The kit's DECAPx1 to DECAPx10 are CLASS CORE SPACER, and   high      Stages after placement delete only plain FILLER cells (the    ``make check-spares``: spare and decap
       the functional ECO stage began by removing every filler,             functional ECO stage deletes them and refills the rows,       counts of each level's final layout
       so it would have dropped all decap, and a metal-only ECO             and fails if the decap count changes); decap is placed        against its routed one (runs/, release
       would fail the frozen base_layers check on each one.                 FIRM before detailed routing.                                 2.0)
S2     Every spare flop is on ``clk``, so a metal-only fix in     medium    Clusters within 40 um of a ``ch_clk`` register hold two more  ``make check-spares`` (``ch_clk`` spares
       the capture path has no ``ch_clk`` state without a new               scan flops on ``ch_clk``, sinks of its tree from the first    and their reach); scan shift through
       crossing or a clock-tree edit.                                       build, stitched into chain 32.                                chain 32 (``make scan-shift-top``)
S3     A 7.5 ps global-route margin would put the 900 MHz         low       The margin is derived again from release 2.0's routed 900     ``make correlation-slice-900``
       slice's stage-slack figure at exactly -40.0 ps.                      MHz slice and set inside the band with room.                  (runs/, release 2.0)
=====  =========================================================  ========  ============================================================  ==========================================

Release 2.1 review
------------------

The release 2.1 plan (a metal-only ECO of the 2.0 base that sets the revision to 0x21 and gives it to an OK STATUS only) was read against the metal-only ECO stage and its trial, the interface specification, the response queue and CI.

=====  =========================================================  ========  ============================================================  ==========================================
case   failing case                                               severity  fix                                                           covered by
=====  =========================================================  ========  ============================================================  ==========================================
M1     The stage could only move, join or open pins, and every    high      The stage gains ``new``, which makes a net of open pins with  the 2.1 ECO at both grades: changes
       spare output starts open, so no chain of spare gates                 exactly one driver, and stops on a used spare with an         report, cone report and the
       could be wired.                                                      undriven input or an unloaded output.                         equivalence proof (runs/, release 2.1)
M2     Moving bit 8's net from its TIELO to its TIEHI left the    medium    A ``swap`` edit exchanges the two pins' nets, so the TIELO    ``petrel_mrc_metal`` and
       TIELO with no net, which the frozen check counted as a               keeps the TIEHI's former net with no load, as every unused    ``petrel_mrc_900_metal``: frozen check
       removed cell.                                                        tie cell does.                                                with zero cells added, removed, resized
                                                                                                                                          and moved
M3     The 2.0 interface gives bits 15:8 to every response of     medium    The interface change is part of the 2.1 patch. The 2.1 bench  the 2.1 bench (``make bench``, in the
       kind 0x89, so 2.1 changes what firmware sees; the                    sends 0x49, 0x89, 0xC9 and a two-word STATUS and checks       mainline since 2.1.1); planted fault
       planned cases missed opcode 0x89, and a cut one-word                 bits 15:8 of every word.                                      ``bench-code-gate-fault``; gate-level
       STATUS cannot occur.                                                                                                               bench of the ECO's netlist in sign-off
M4     A detailed route after the edits also moves neighbours     medium    The scratch session holds every untouched net as special      the splice stage's comparison with the
       and clock trunks, which the frozen check and the thin                wires and routes the touched nets alone; their wiring is      base DEF; the frozen check with every
       900 MHz margin cannot absorb.                                        spliced into the base DEF, and the stage fails if any other   layer from V4 up kept
                                                                            net differs.
M5     CI no longer installed the tool that applies a patch,      low       ``.ci/run`` installs ``patch``; the edit lists live in        the CI dry run from a clean clone
       and the trial edit list in tests/cases failed the cases              ``eco/``.
       check.
=====  =========================================================  ========  ============================================================  ==========================================

Release 2.1.1 and narrow derivative review
------------------------------------------

The plan for release 2.1.1 (release 2.1's function in the mainline, the revision per configuration, the top's timing models) and for the narrow derivative was read against the eco source step, the floorplan and views scripts, the stage settings and the sign-off command's notes on benches.

=====  =========================================================  ========  ============================================================  ==========================================
case   failing case                                               severity  fix                                                           covered by
=====  =========================================================  ========  ============================================================  ==========================================
N1     A top parameter with no default gets no value, because     high      The revision is the macro ``MRC_REVISION``, which every top   ``make revision-define-fails`` (a design
       sign-off builds the bench and the RTL with no parameter              design file sets under its defines with no fallback in the    file without it stops the build) and
       override, so every bench, gate, mutant and equivalence               RTL; the bench expects the value of its own                   ``make bench-revision-fault`` (a bench
       run of a top configuration would stop.                               ``EXPECTED_REVISION`` from the bench defines.                 define of 0x22 fails all 9 runs)
N2     A patch on a copy of the moving mainline cannot rebuild    high      Releases 2.0 and 2.1 are rebuilt from release 2.1's commit    ``make signoff`` and ``make
       2.0 and 2.1 once the derivative changes shared scripts               in a folder of each grade, and ``make check-release`` holds   signoff-900`` with ``check-release``
       or RTL: the base checksums or the 2.1 equivalence would              the bases and the ECO'd tops to their checksums.              (runs/, release 2.1.1)
       break.
N3     Writing the slice's timing model with another writer       medium    OpenSTA writes only the top's hand-off Liberty, where the     ``make views-compare`` at SS, TT and
       changes the input of every top build, so the 2.1                     router's writer was seen to fail (``make                      FF at both grades on views rebuilt
       layouts would no longer rebuild.                                     model-writer-case``); the slice's model stays the router's.   from the 2.1 layouts
N4     The outline counted seven channels where the design has    medium    Nine channels; the regions narrow for their unchanged         the derivative's floorplan check and
       nine (channels 0 and 8 hold hops 0 and 8), so the width              contents, about 780 x 190 um, inside the locked 150,500 um2.  sign-off's die area goal
       and area were wrong and past the locked bound.                                                                                     (runs/, narrow derivative)
N5     One setup repair target per stage changes nothing,         medium    The global-route stage reports its worst slack after each     ``global_route/steps.txt`` of both
       because no setup repair acted in the stages that read                step, and the derivative runs the same electrical repair at   levels and the stage figures against
       low.                                                                 placement and after the tree.                                 release 2.0's (runs/, narrow derivative)
=====  =========================================================  ========  ============================================================  ==========================================

Release 3.0 review
------------------

The release 3.0 plan (a clock gate for each bank, clock gates at the top and in the hops, and power recovery in the layout stages) was read against the slice's and the top's tree stages, the hops' RTL, the global-route stage and the ECO stage.

=====  =========================================================  ========  ============================================================  ==========================================
case   failing case                                               severity  fix                                                           covered by
=====  =========================================================  ========  ============================================================  ==========================================
P1     The slice's tree stage took each bank's clock pin off the  high      Each bank's gate, not the bank, leaves the tree and goes      ``make check-bank-gates`` and
       tree and hung it on a copy of a leaf buffer, so a gated              back beside its bank on a register leaf's input net, sized    ``check-bank-gates-fails``; equivalence of
       bank would be clocked straight from the leaf and its gate            among the kit's gates to the leaf buffer's delay, which       the final slice netlist in sign-off; flat
       would drive nothing.                                                 counts in the choice of leaf. The stage fails if a bank       skew with the bank pins; hold into the
                                                                            clock pin is not on its own gate.                             banks at FF; the slice's power (runs/,
                                                                                                                                          release 3.0)
P2     The top's tree stage stops on a clock pin that is not a    high      No clock gate at the top in 3.0. Gating the hops' data        the top's power against its goal (runs/,
       register's, so no clock gate in a hop or an end region               fields would save at most about 1.3 mW of the 195 mW goal     release 3.0)
       can be built into its tree.                                          and needs a tree stage that takes gates as sinks, so it is
                                                                            deferred.
P3     Gating a whole hop stage by its valid bit also stops       medium    No hop is gated in 3.0.                                       the hops' RTL unchanged from release 2.1;
       ``res_busy`` and the reset stage that pass through the                                                                             the bench, 9 of 9 runs at both levels
       hop, so busy and the slices' reset would freeze while no
       beat passes.
P4     The global-route stage's setup repair sizes cells over     medium    The repair takes only the ends below the margin, with every   ``global_route/steps.txt`` of both levels
       the whole level once one end fails: on the 3.0 top, with             cell off the worst paths into them held under dont_touch      (runs/, release 3.0)
       ``det_valid`` at -304.3 ps after the electrical repair               while it runs. ``steps.txt`` gives each step's cell changes
       had buffered the reset net, it resized 643 cells to mend             and the power before and after the repairs.
       that one path.
P5     The router's power recovery gives away every ps of setup   medium    Recovery against its own 17 ps margin in the slice, ahead of  sign-off and flat timing on the recovered
       slack above its margin, so at a 0 ps margin it would                 the stage's hold and limit repairs (flow notes, Stage         layouts (runs/, release 3.0)
       leave nothing for the spread between the routed stage and            margins). The top takes none: there the recovery sized the
       sign-off or between a level alone and flat timing.                   whole level and sign-off read ``det_valid`` 37.8 ps below
                                                                            the stage.
=====  =========================================================  ========  ============================================================  ==========================================

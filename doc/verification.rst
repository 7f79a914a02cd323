Verification
============

The top-level testbench ``petrel_mrc_tb`` (``tb/petrel_mrc_tb.sv``) checks ``petrel_mrc`` at its ports.
It was written from the interface specification, the design specification and the reference model's case files before the RTL was read, and it judges the design only by what those documents state.
The word count of a capture cut by a channel reset came later. We read it from the RTL, wrote it into the interface specification and the model, and the bench takes it from there.
Every run is self-checking. It ends with ``BENCH PASS``, or stops at the first mismatch with a ``BENCH FAIL`` line that names the run, the check, the position or tap, the expected value and the value seen.

The bench follows the sign-off rules for a top-level bench.
It instantiates the design once as ``dut``, overrides no parameter, makes no hierarchical reference, uses no DPI and writes no file.
The revision it expects is its own define, ``EXPECTED_REVISION``, set in the bench entry of the design file, and it never reads the RTL's ``MRC_REVISION``.
It reads the cases under ``tests/cases`` with ``$readmemh``, and a short or missing case file stops the run.
Each run has a watchdog of 120 to 250 us of simulated time.

Structure
---------

``clk`` runs at the ``+period_ns`` that sign-off adds (1.25 ns, and 1.1111 ns for the 900 MHz grade through its own design files, with the bench unchanged).
``ch_clk`` runs at 1.333 ns (0.667 ns high, 0.666 ns low) from a random start phase, so the two clocks drift through every phase within a run.
Random choices come from a private xorshift generator seeded from ``+seed`` and the run name, so a run repeats exactly in any simulator.

Inputs of the core domain change on the falling edge of ``clk``, and handshakes are sampled on the rising edge.
Under Verilator's timing mode a non-blocking write made by a process resumed on a rising edge is already seen by the design's flops on that same edge, so stimulus driven there would race the design.
Driving on the falling edge is safe under both Verilator and the four-state simulator.
Channel beats are driven by an ``always`` block on ``ch_clk``.

Verilator expands a task at every call, and with the procedures written as nested tasks the generated code took minutes to compile.
The procedures therefore run in a few server processes that the runs post requests to, and each run is a process of its own.
The bench builds with the RTL in about 40 s on four threads.
Forked branches are joined by counting finished branches (``join_count``) and waiting for the count, not by ``fork ... join``.
Sign-off's build splits the large run processes into several C++ functions, and Verilator 5.046 then loses the join's shared state and the code does not compile.

==========================  =====================================================================================
process                     work
==========================  =====================================================================================
channel driver              idle beats, or one read's sector from ``channel/read{r}.hex`` with its sync mark in a
                            chosen lane, invalid beats (with junk marks) between valid ones, a pause, an early mark
cut count                   in the channel driver, the sector samples accepted up to each of the last five
                            ``ch_clk`` edges, and the words that a channel reset keeps from the edge that sees it
command sender              one packet at a time on ``s_axis``, with optional random gaps in ``tvalid``, and a
                            random one-word command header on the bus whenever ``tvalid`` is low
response monitor            splits ``m_axis`` into responses (with the ten READ_TAPS data words) and events
response and event checks   take the next response or event, check kind, code and spare bits, time out
detector check              compares each ``det_data`` beat taken with the model as it arrives
port rules                  handshake stability, outputs low in reset, no unknown values after reset
job server                  STATUS, READ_TAPS, LOAD_TAPS, LOAD_DECISIONS, CAPTURE, capture end, ADAPT, COMBINE end
run processes               one per run, started by ``+test``
==========================  =====================================================================================

The bench keeps its own copy of the flags (valid reads, loaded tracks, capture armed or active, pass running) and of the taps every slice must hold.
It updates them from the commands it sends, the responses and events it receives and the resets it applies.

Checks
------

=====================================  ===========================================================================
item                                   check
=====================================  ===========================================================================
detector output                        every beat against ``output.hex``, or the first and last 16 beats against
                                       ``check.hex``; the check sum of all 8,960 beats; exactly 8,960 beats per
                                       COMBINE; the COMBINE response after the last beat; ``det_valid`` low at
                                       every rising edge outside a pass
taps                                   READ_TAPS of all eight slices after each averaging against
                                       ``taps_pass{n}.hex``; READ_TAPS elsewhere against the taps last loaded
responses and events                   kind, code, read index, tlast on the last word, every spare bit zero; one
                                       response per packet, in order, and none for words dropped or offered with
                                       ``tvalid`` low; the pass-end event before the ADAPT response; the capture
                                       end before the ABORT response
flags                                  every STATUS response against the bench's copy of the flags
revision                               bits 15:8 of every STATUS response with code OK equal to
                                       ``EXPECTED_REVISION``, and zero in every other response and event
detector range                         no sample of 0x80 in any beat taken, checked before the comparison with
                                       the model, in every run and every COMBINE
capture end                            OK with 3,584 words; CHANNEL_RESET from ``ch_rst_n`` alone with exactly
                                       the words of the cut rule; EARLY_MARK, ABORTED and a channel reset that
                                       meets an ABORT with no more words than the samples before the end can fill
handshakes                             ``m_axis`` word and ``det_data`` held until taken; no unknown handshake
                                       output, ``m_axis`` word or valid ``det_data`` after the power-on reset
resets                                 ``s_axis_tready``, ``m_axis_tvalid`` and ``det_valid`` low at every rising
                                       edge while ``rst_n`` is low; a STATUS offered from the first cycle after
                                       ``rst_n`` rises is taken within 50 cycles and comes back alone with clear
                                       flags; taps read as zero after a core reset; no beat after a core reset
                                       that cut a pass with a beat waiting
output time                            8,960 beats in at most 9,050 cycles with ``det_ready`` high (workload)
=====================================  ===========================================================================

The bench expects nothing that the specification leaves open.
Where it is open, the bench chooses inputs that give the same result either way:

- Capture ends with EARLY_MARK or ABORTED, and a channel reset that meets an ABORT, are checked against an upper bound of words, because the specification does not say which of the words in flight reach the banks.

Runs
----

Sign-off runs each line below from the project's root, with ``+period_ns=1.25`` added.
Every run but ``channel_held`` starts with both resets asserted together for 32 cycles of each clock and released in a random order, with a STATUS offered from the first cycle after ``rst_n`` rises; ``channel_held`` starts with ``rst_n`` alone and a CAPTURE offered as it rises.
Decision tracks are loaded with ``tvalid`` held high, except one load of ``packets`` that has random gaps.
In every run but ``late_reset`` at least one load runs while a capture writes, so the capture takes the write bus first and ``s_axis_tready`` throttles the load (a load then takes about 930 cycles for 561 words).
Outside ``workload``, header bits that no field uses carry random data, and LOAD_TAPS words have random gaps.
While ``tvalid`` is low, the bus shows a random one-word command header there, READ_TAPS with tlast in half of the cases.

================================  =========================================================================  ==============
run                               what it checks                                                             covers
================================  =========================================================================  ==============
``+test=workload``                Four captures with the three tracks loaded during the first, three ADAPT   R2, R12
                                  passes with READ_TAPS of every slice after each averaging, then the
                                  final pass with ``det_ready`` high against every sample. Prints the
                                  figures.
``+test=det_ready``               The ``edges`` final pass (large taps) three times, with ``det_ready``      R1, R4, R13
                                  held low for 1,000 cycles after ``det_valid`` rises, toggled every cycle
                                  and random (70% high), every sample against the model. The sector's ends
                                  again with the workload's final taps and no adaptation, because the large
                                  taps saturate the output there. Then full-scale taps with both
                                  neighbours all +1, in a final pass (``full_scale_final``) and in an
                                  adaptation pass with a final pass (``full_scale``). With the neighbours
                                  still +1, an adaptation pass at step 0 from the large taps
                                  (``step_zero``) and from the large taps negated
                                  (``step_zero_negated``), which between them saturate every tap at both
                                  limits. Last the ``tap_saturation`` case.
``+test=reads``                   The alternate decisions and then the channel decisions loaded into every   R7, R11
                                  track back to back during a capture, an ADAPT pass and the final pass of
                                  ``reload`` (first and last 16 beats), then one, two and three reads at
                                  equal and unequal offsets (``one_read``, ``two_reads``, ``three_equal``,
                                  ``three_unequal``). Then six final passes whose weights together set
                                  every bit of every read's weight (``weight_bits_1`` to
                                  ``weight_bits_3``, ``read1_alone`` to ``read3_alone``).
``+test=packets``                 Every NOT_READY case, unknown opcodes from 0x00 to 0xFF in packets of one  S3, response
                                  to four words and one whose last word is a READ_TAPS header, opcode 0x49   codes
                                  (answered with STATUS's kind, but without the revision), LOAD_TAPS
                                  cut short and one word long (the taps written are read back, and the word
                                  at the error is new taps, which must not be written), LOAD_TAPS and
                                  LOAD_DECISIONS headers alone with tlast (nothing written, track not
                                  marked), STATUS, CAPTURE and READ_TAPS with a late tlast, decision track
                                  3, decision loads cut short and one word long (track not marked), one
                                  decision load with 30% gaps in ``tvalid``, eight STATUS commands and then
                                  two READ_TAPS behind a held ``m_axis_tready`` with a LOAD_TAPS of the
                                  inverted taps between them (the second waits for the tap buffer, and the
                                  first must show the old taps), every command while a capture is armed,
                                  while it is active, and while a final pass and an adaptation pass run
                                  (refused loads are shown to have written nothing). Two adaptation passes
                                  behind a held ``m_axis_tready`` with four and three responses ahead, so
                                  the pass-end event and then the ADAPT response wait for room, the second
                                  met by an ADAPT with an empty mask. Then ABORT of an armed capture, also
                                  behind a held ``m_axis_tready`` with three and two responses ahead, ABORT
                                  met by ``ch_rst_n`` 0 to 11 cycles later (twelve times), ABORT of a
                                  reread whose ``ch_valid`` stopped mid-sector (the rest of it, arriving
                                  later, is dropped), a sync mark in mid-capture that ends it with
                                  EARLY_MARK and starts nothing, and a clean reread combined with read 0
                                  (``two_reads``).
``+test=resets``                  ``ch_rst_n`` alone with a capture armed, with a capture active and a       reset rules
                                  decision load in flight (the load completes and the capture end has the
                                  words of the cut rule), and during a final pass
                                  (the output is unaffected). Then ``ch_rst_n`` with a capture armed,
                                  asserted again 1 to 8 channel cycles after each of eight releases, which
                                  must end the capture once, and a CAPTURE offered in the first cycle after
                                  the last release, whose read is combined. Then ``rst_n`` alone in
                                  mid-output of a final pass and in mid-capture with a decision load in
                                  flight. Every reset is at the minimum length, with valid beats carrying
                                  sync marks from the first channel cycle after a channel reset (dropped).
                                  A clean capture and combine follow. Then ``rst_n`` in mid-output with a
                                  beat held by ``det_ready`` low, which stays low until 48 cycles after the
                                  STATUS that follows the reset. Last, ``rst_n`` with ``test_mode`` high,
                                  under the same reset rules.
``+test=late_reset +seed=1``      ``ch_rst_n`` in the odd channel cycles of the sector's last three words    R10
                                  (sector beats 8,953, 8,955, 8,957 and 8,959 with the mark in lane 0),
                                  each at a random point of the cycle, and every capture end with exactly
                                  the words of the cut rule. The next CAPTURE, of another read, is offered
                                  in the first cycle after ``ch_rst_n`` rises, and reads 0 to 2 are
                                  combined at the end.
``+test=both_resets +seed=2``     Both resets together at their minimum length, asserted and released in a   S2, R10
                                  random order within a few cycles, from a random point of a capture with a
                                  decision load in flight. Then the late channel reset in the even cycles
                                  (beats 8,952 to 8,958).
``+test=low_rail``                Four captures of the ``low_rail`` reads (every read at -32 at every third  detector
                                  position) with the tracks loaded during the first, then the final pass     range
                                  twice, with ``det_ready`` high and toggled every cycle, every sample
                                  against the model, and a STATUS in mid-output of the second. The
                                  weighted sums at the rail, over 256, include -127.504, -127.5 and
                                  -127.496, and 5,284 outputs are -127 only through the limit. Toggling
                                  passes raised samples through the skid word as well as the output
                                  register.
``+test=revision``                Every packet answered with STATUS's kind (opcodes 0x49, 0x89 and 0xC9 in   revision
                                  packets of one to three words, a STATUS with tlast one word late and a
                                  STATUS) after the power-on reset, behind a held ``m_axis_tready``, with a
                                  capture armed and after a core reset. The other runs send the same
                                  packets once more after their last check.
``+test=refusals``                Packets that end at the header word, or one word later with a READ_TAPS    response codes
                                  header that must be dropped. LOAD_DECISIONS of track 3 gets BAD_ARGUMENT.
                                  ADAPT and COMBINE get NOT_READY with nothing loaded, no read valid, a
                                  capture armed or a track unmarked. CAPTURE with a capture armed or active
                                  gets BUSY, as does every loading, pass, READ_TAPS and CAPTURE packet
                                  during a pass, track 3 and an empty mask included. A loaded track cut at
                                  its header is unmarked in the LENGTH response and the next STATUS.
``+test=channel_held``            Power-up with ``rst_n`` alone and a CAPTURE offered as it rises.           reset rules
                                  ``ch_rst_n`` held alone: CAPTURE refused within 40 cycles, STATUS and
                                  ABORT behind it answered with the flags unchanged, a CAPTURE whose header
                                  moves 15 to 16 cycles before the release armed, and an armed capture
                                  ended with CHANNEL_RESET. Both resets with ``ch_rst_n`` held 300 cycles
                                  past ``rst_n``: a STATUS taken within 48 cycles and a CAPTURE refused.
                                  The reads captured at power-up, at the release and after both resets
                                  are combined against the model.
================================  =========================================================================  ==============

Together the two late-reset runs put the channel reset in each of the eight channel cycles of the last three words (samples 35,810 to 35,839).
A reset before a beat is sampled must end the capture with CHANNEL_RESET.
The next capture, of another read and armed as soon as the reset ends, must give exactly the model's output, so no word from before the reset reaches a bank after it.

The cut rule is the one the interface specification gives in section Resets: with R the first ``ch_clk`` edge at which ``ch_rst_n`` is low, the capture keeps the samples it accepted at edge R-4 and earlier, in whole words.
The channel driver knows the sector samples on the pins at every edge, so it counts those accepted up to each edge and takes the count four edges back when it first sees ``ch_rst_n`` low.
A fall at the time of an edge may count at that edge or the next, and the bench then accepts either count.
In the late-reset runs every fall lies 1 ps to 1,300 ps after the edge that presents the beat, clear of both edges.
The counts, the same under Verilator and the four-state simulator:

======  ======================  =====  =================================
beat    samples up to edge R-4  words  run
======  ======================  =====  =================================
8,952   35,796                  3,579  ``both_resets +seed=2``
8,953   35,800                  3,580  ``late_reset +seed=1``
8,954   35,804                  3,580  ``both_resets +seed=2``
8,955   35,808                  3,580  ``late_reset +seed=1``
8,956   35,812                  3,581  ``both_resets +seed=2``
8,957   35,816                  3,581  ``late_reset +seed=1``
8,958   35,820                  3,582  ``both_resets +seed=2``
8,959   35,824                  3,582  ``late_reset +seed=1``
======  ======================  =====  =================================

We confirmed the rule beyond these points with a private run of the bench that cut 40 captures for each of seeds 1 to 3.
The cuts fell on the eight late beats, on the first eight beats of the sector and on random beats, with the mark in every lane, with 0, 2% and 30% invalid beats, and with the fall at a random point, 1 ps after an edge, 2 ps before the next edge, and at an edge.
All 120 counts agreed with the rule. At an edge, Verilator's design took the fall at the next edge in every case where the two counts differ.

The weight scenarios of ``reads`` avoid splits such as 255 and 1.
With one read nearly alone, the fraction of the weighted sum stays near one half, and an error in a low product bit then never changes the rounded output.
We chose the offsets with the model so that, over the final passes of ``reads`` at the workload's taps, inverting one bit of one read's short sample in the product of any one weight bit changes at least three outputs in every lane of every slice.

The step-zero scenarios test the tap update where it has no shift and no rounding term, and the tap limits.
With both neighbours all +1, the ten taps of a read see the same decisions and get the same gradient in every group, so they move together from the values loaded.
From the large taps every slice saturates the even taps at +8,191 and the odd taps at -8,192, and the negated set swaps the two, so every tap meets both limits in one of the two passes.
We ran the model with 120 faults put into every slice: each tap's saturated value one LSB off at either limit, and each tap's update one LSB high at step 0.
Each of them changes the averaged taps that READ_TAPS reads back after one of the two passes.

Figures
-------

The ``workload`` run prints the figures that sign-off reads.
``pass_cycles`` counts from the cycle in which the ADAPT header is taken on ``s_axis`` to the cycle in which the pass-end event is taken on ``m_axis`` (the longest of the three passes).
``output_cycles`` counts the cycles from the first to the last detector beat, both included, with ``det_ready`` held high.

=================  ==========  ========================================  ==================================
figure             value       limit                                     run
=================  ==========  ========================================  ==================================
``pass_cycles``    1,159       1,159 x 4 / 4,480 = 1.035, at most 1.05   ``workload``, POSITIONS = 4
``positions``      4           from ``mrc_pkg``
``output_cycles``  8,960       at most 9,050                             ``workload``, POSITIONS = 4
=================  ==========  ========================================  ==================================

Running the bench
-----------------

``make bench`` builds the bench with the RTL and runs every line.
For our own runs we build with Verilator directly in ``build/bench/``:

.. code-block:: sh

   verilator --binary --timing -j 4 -Wno-fatal --Mdir build/bench/obj \
       -DMRC_REVISION=8\'h31 -DEXPECTED_REVISION=8\'h31 \
       -f build/bench/files.f --top-module petrel_mrc_tb
   ./build/bench/obj/Vpetrel_mrc_tb +test=workload +period_ns=1.25

``files.f`` lists ``rtl/mrc_pkg.sv``, the other RTL files, models of the kit's clock gate and SRAM, and ``tb/petrel_mrc_tb.sv``.
The two defines must take the values of the design file, and the RTL does not build without ``MRC_REVISION``.
The kit's SRAM model ORs a write into the old word, and the bench rewrites bank words (repeated captures and decision loads), so local runs need a model with a plain write, as sign-off uses.
We keep such models in the build folder only.
``+trace`` prints every word taken on ``s_axis`` and ``m_axis``.
The four-state simulator runs the same files, with the design file's defines, through ``make bench-four-state TEST=NAME`` (tools/sim.mk).

The cases must be generated at the package's POSITIONS, because the adapted taps and the outputs that follow from them depend on it.
With stale cases the adaptation checks fail at the first READ_TAPS.

Results
-------

All seven runs pass on the RTL at POSITIONS = 4, under Verilator and under the four-state simulator.
The four-state runs of the current RTL report no assertion errors.
After the step-zero scenarios were added, ``det_ready`` was run again under both simulators and the other six runs under Verilator.
After the coverage tests were added to ``packets`` and ``resets`` (see Coverage), all seven runs passed under Verilator, and ``packets`` and ``resets`` passed under the four-state simulator (``make bench-four-state``).
After the cut rule was added, sign-off's bench check (``--only lock,design,bench`` with its own output folder, on three cores) passed all seven runs with the cycle counts below and ``rtl_simulation_s`` 25.1 at a load average of about 7.
All seven also passed under the four-state simulator, run with the command of ``make bench-four-state`` and our own file list.

===============================  ===========  ===================
run                              clk cycles   time, Verilator (s)
===============================  ===========  ===================
``workload``                     53,199       1.8 to 2.0
``det_ready``                    146,036      5.4
``reads``                        148,463      4.9 to 5.2
``packets``                      69,532       2.5
``resets``                       58,535       2.0 to 2.4
``late_reset +seed=1``           87,871       3.4 to 3.5
``both_resets +seed=2``          92,687       3.3 to 3.5
total                            656,323      23.5 to 24.2
===============================  ===========  ===================

The times are from sign-off's bench runs of the top (``rtl_simulation_s`` 23.5) and of the slice (24.2) with the coverage tests, each on four cores of the shared 15-core machine at a low load.
Earlier runs without them gave 26.5 and 31.8 at a load average of 13 to 16, and our own run of that bench took 23.0 s at the low load, so the times follow the machine's load more than the bench.
The six weight scenarios of ``reads`` add about 58,000 cycles, the two step-zero scenarios of ``det_ready`` add 23,165, and the coverage tests add 8,841 (6,864 in ``packets`` and 1,977 in ``resets``).
The captures set the length: a read is 8,960 channel beats, about 9,600 core cycles, and every run captures its own reads.

Each check was seen to fail on a bad input.
We built private copies of the RTL with one fault each and ran the runs that should catch it:

===========================================================  =====================  ==========================================
fault put in                                                 run                    first failure
===========================================================  =====================  ==========================================
slice 7 region word 70 written as zero (R11)                 ``reads``              READ_TAPS after the ``reload`` pass
tap clock gate not enabled by tap loads (R2)                 ``workload``           READ_TAPS after pass 1
canceller sum of 17 bits instead of 19 (R4)                  ``det_ready``          ``edges`` output, sample 74
no mask at positions 35,840 and 35,841 (R13)                 ``det_ready``          output sample 35,838 (workload taps)
no idle credit cycles at a slice change (R1)                 ``det_ready``          the RTL's hop assertion, run stopped
core-side FIFO pointers not cleared by the reset handshake   ``late_reset``,        output sample 0 of the read captured
(R10)                                                        ``both_resets``        after the reset
``s_axis_tready`` not gated by the core reset                ``resets``,            ``s_axis_tready`` high while ``rst_n`` low
                                                             ``both_resets``
CAPTURE refused with NOT_READY instead of BUSY               ``packets``            CAPTURE with a capture armed
ABORT ending a capture with CHANNEL_RESET                    ``packets``            ABORT of an armed capture
last LOAD_TAPS word written although it lacks tlast          ``packets``            READ_TAPS after a long LOAD_TAPS, tap 36
response kind from all eight opcode bits                     ``packets``            opcode 0x41, read as a pass-end event
``s_axis`` words taken with ``tvalid`` low                   ``packets``,           a second STATUS response after the
                                                             ``workload``           power-on reset
capture writer's DISCARD not ended by a channel reset        ``packets``            ABORT meeting ``ch_rst_n``, no capture end
READ_TAPS started while the tap buffer is held               ``packets``            READ_TAPS of slice 4 behind a held
                                                                                    ``m_axis``, tap 0
pass-end event dropped when the response queue is full       ``packets``            ADAPT behind a held ``m_axis``, no
                                                                                    pass-end event
reset synchronizer output held high in test mode             ``resets``             ``s_axis_tready`` high while ``rst_n`` low
FIFO handshake not returning from SETTLE to STOP             ``resets``             not caught (see Not checked)
width converter's ``det_valid`` and skid flag not cleared    ``resets``             ``det_valid`` high with no pass, after the
by the core reset (top mutant 0)                                                    reset with a beat held
tap read started by a READ_TAPS header at the head of the    ``packets``            READ_TAPS response after an unknown opcode
input buffer in any parser state (top mutant 5)                                     whose last word is a READ_TAPS header
bit 2 of read 0's short sample inverted in the product of    ``reads``              ``weight_bits_2``, output sample 26 (every
weight bit 3, lane 2 of every slice                                                 sample checked)
the same in slice 3 alone (top mutant 22)                    ``reads``              ``weight_bits_2``, check sum
tap 16 saturated at -8,191 instead of -8,192 (slice mutant   ``det_ready``          READ_TAPS after ``step_zero_negated``,
6)                                                                                  slice 0, tap 10
tap 32 updated one LSB high at step 0 (slice mutant 28)      ``det_ready``          READ_TAPS after ``step_zero``, slice 0,
                                                                                    tap 30
``ch_rst_n`` reaching the FIFO handshake one ``ch_clk``      ``late_reset``,        capture cut before beat 8,955 with 3,581
cycle late (top mutant 29)                                   ``both_resets``,       words, expected exactly 3,580
                                                             ``resets``
===========================================================  =====================  ==========================================

The FIFO fault is caught only because the late-reset runs arm the next capture in the first cycle after the reset.
Armed later, the core side has drained the stale entries by then and the capture comes out right.

The last seven rows answer mutants that earlier versions of the bench missed: mutants 0, 5, 22 and 29 of sign-off's mutant check of the top, and mutants 6 and 28 of its check of the slice.
The faults of the top's mutants 0 and 5 and the weight fault in every slice were put into private copies of the current RTL.
The top's mutant 22 and the slice's mutants 6 and 28 were run in a copy of the mutant check's own build, in which the fault is in every slice.
In slice 3 alone the weight fault shows only in the check sum, because ``weight_bits_2`` compares the first and last 16 beats directly.
READ_TAPS stops at the first tap that differs, and the step-zero faults reach the lower taps of the same read, because a tap one LSB off changes the errors and so the later updates of the read's other taps.
The top's mutant 29 leaves the second stage of the channel reset synchronizer out of the asynchronous reset, so ``ch_rst_n`` reaches the FIFO handshake one ``ch_clk`` edge later and the capture keeps the samples of edge R-3 as well.
We put that fault into a private copy of the RTL and ran the bench with the cut rule on it.
``late_reset`` stopped at beat 8,955 (3,581 words, expected 3,580), ``both_resets`` at beat 8,952 (3,580, expected 3,579) and ``resets`` at its cut of an active capture (2,341, expected 2,340).
In a copy of the mutant check's own build with the same bench, ``+signoff_mutant=29`` stopped ``late_reset`` and ``both_resets`` at the same points, and ``late_reset`` passed with no mutant on.
Moved one edge later, the rule gives other counts only at beats 8,952, 8,955 and 8,957, so ``both_resets`` has one point that shows the mutant and ``late_reset`` two.

Before the step-zero scenarios, sign-off's mutant check caught 28 of the 30 mutants drawn over all modules and 20 of the 20 drawn in control logic at the top, and 28 of 30 and 19 of 20 in the slice, where it missed mutants 6, 28 and 101.
With the step-zero scenarios and coverage tests, the whole sign-off runs of the last round caught 28 of 30 and 20 of 20 at the top, with mutants 12 and 29 left, and 30 of 30 and 19 of 20 in the slice, with mutant 101 left (see below).
With the cut rule, the closing whole run of the top catches 29 of 30 and 20 of 20, with mutant 12 left (runs/, closure of the top).

Coverage
--------

Sign-off's coverage check counts the RTL lines and branches that the runs reach, with a bar of 90% at each level.
Lines and branches that no run reaches get a test unless no sequence at the ports can reach them.

=======  ========================  ====================  ==========================================================
level    lines                     branches              run
=======  ========================  ====================  ==========================================================
top      98.171% (1,288 of 1,312)  97.183% (621 of 639)  last whole sign-off run, before the tests below
top      99.085% (1,300 of 1,312)  98.905% (632 of 639)  ``--only lock,design,bench,coverage`` with the tests below
slice    99.329% (296 of 298)      98.98% (97 of 98)     both, the same before and after
=======  ========================  ====================  ==========================================================

The items left are those that no input can reach (file and lines):

==========================  ==================================================================================
item                        reason
==========================  ==================================================================================
capture writer 98, 99       Abort in IDLE. The parser asks for an abort only while the capture is armed, and
                            the writer holds the armed flag only in CAPTURING, DISCARD and DRAIN.
capture writer 139, 140     ``default``. The state is reset to IDLE and every transition names one of the six
                            states, so codes 6 and 7 never occur.
parser 282, 283             ``default``. The same holds for the parser's nine states in four bits.
east end 108, 109           ``default``. The same holds for the adaptation tracker's three states in two bits.
pass control 141, 142       ``default``. The eight states fill the three state bits (sign-off counts the
                            lines, not the branch).
FIFO handshake 53, 54       ``default``. The state register has no reset of its own, but every transition and
                            the reset override name one of the five states. Codes 5 to 7 could only be a
                            power-up value, which Verilator sets to zero and no port can set.
pass control 110            Pass start without the bus. Only a capture write takes the broadcast bus from the
                            pass control. ADAPT and COMBINE get NOT_READY while a capture is armed or active,
                            and CAPTURE gets BUSY while a pass runs, so no capture writes while a pass starts.
slice canceller 64, 66, 67  Invalid lane (lines 66 and 67 count at the slice's level only). At POSITIONS = 4
                            the 4,480 positions of a slice fill 1,120 groups exactly, so the lane mask is all
                            ones in the last group as in every other. Only lanes at 4,480 and above are
                            invalid (the last group at P = 6).
==========================  ==================================================================================

These tests reach the others:

======================  ===========  =========================================================================
item                    run          test and check
======================  ===========  =========================================================================
capture writer 116      ``packets``  DISCARD ended by a channel reset. ABORT met by ``ch_rst_n``: one capture
                                     end with no words, before the ABORT response, STATUS with no capture
                                     armed, and the clean reread at the end of the run.
capture writer 130      ``packets``  Capture end waits for room. ABORT behind three responses: CAPTURE, three
                                     STATUS with the capture armed, the ABORTED capture end, then the ABORT
                                     response.
capture writer 135      ``packets``  ABORT response waits for room. The same behind two responses.
FIFO handshake 49, 50   ``resets``   New reset during the release. Repeated ``ch_rst_n``: one CHANNEL_RESET
                                     capture end and no other event, then a capture armed at once whose read
                                     gives the model's output.
parser 125, 126         ``packets``  LOAD_TAPS or LOAD_DECISIONS header with tlast. LENGTH, READ_TAPS shows no
                                     tap written, STATUS shows the track not loaded, and the next packet is
                                     taken as a command.
parser 145 to 147       ``packets``  ADAPT while the last pass's response waits for room. One refusal after
                                     the ADAPT response, no pass-end event, and STATUS with no pass running.
parser 159, 162 to 164  ``packets``  READ_TAPS while the tap buffer is held. Two READ_TAPS with a LOAD_TAPS of
                                     the inverted taps between them, answered in order, the first with the old
                                     taps and the second with the inverted ones.
parser 229              ``packets``  Gap in a decision load. LOAD_DECISIONS OK and the track marked. The
                                     ``two_reads`` output at the end of the run depends on the track.
pass control 122        ``packets``  Pass-end event waits for room. Four STATUS with the pass running, the
                                     pass-end event, then the ADAPT response with no pass running.
pass control 137        ``packets``  ADAPT response waits for room. The same with three STATUS.
reset synchronizer 23   ``resets``   ``test_mode`` high. The reset rules: ports low while ``rst_n`` is low, a
                                     STATUS from the first cycle after it rises taken within 50 cycles and
                                     answered alone with clear flags, taps read as zero.
======================  ===========  =========================================================================

A tap read waits for the write bus (pass control line 127) only when it meets a capture write.
With one READ_TAPS during the active capture of ``packets`` this was reached by chance, and a change of the random sequence lost it, so that run now reads all eight slices there.

Three of these checks are weaker than the rest, because the interface specification does not say what must happen:

- An ABORT met by ``ch_rst_n`` may end the capture with ABORTED or with CHANNEL_RESET, and both pass. The design gave ABORTED in all twelve cases.
- An ADAPT that arrives after a pass has loaded its averaged taps, while the pass's response waits for room in the queue, may get BUSY or NOT_READY, and both pass. We read the pass as ended, and the design gave NOT_READY.
- With ``test_mode`` high the bench checks only the reset rules. It cannot see that the synchronizers are bypassed.

The five faults above the last seven rows of the fault table were put into private copies of the RTL to test these checks.
Four were caught. The fault that keeps the FIFO handshake in SETTLE when the other side's ready falls was not (see Not checked).


Not checked
-----------

- The capture FIFO's high-water mark and the bank address of each word (design review R12) are inside the design. The bench sees them only through the output, which would show a word that is lost or misplaced.
- The single-step rule of the FIFO's Gray pointers is inside the design. The bench checks its effect: no word from before a reset reaches a bank after it.
- The ``resets`` run offers channel beats, not a CAPTURE, in the first cycle after its single channel resets. A capture is armed there only after its repeated channel reset and in the late-reset runs.
- Gate-level runs are made by sign-off, not by us.
- The bench does not hold the answers to the response times of the interface specification, and waits up to 3,000 cycles for most of them.
  The bounds were set with margin over a private bench on the 3.1 RTL, which is not kept in the project.
  Over 96 seeds, with random ``ch_clk`` phases and the period within 0.05% of 1.333 ns, it read at most 4 cycles for STATUS, SET_OFFSETS, an ABORT with no capture armed, BAD_OPCODE and LENGTH, 5 for CAPTURE, 40 for a CAPTURE met by a falling or rising ``ch_rst_n`` (39 for NOT_READY), 31 for LOAD_TAPS and 23 for LOAD_DECISIONS during a capture, 67 for READ_TAPS, 29 to the capture end of an ABORT, 28 to a capture end with OK or EARLY_MARK, 24 to one with CHANNEL_RESET, G + 39 to the pass-end event, 63 from it to the ADAPT response, 81 to the first detector beat and 13 from the last beat to the COMBINE response.
  The refusals were timed only in the eleven runs of the project's bench with a monitor added, at 4 to 5 cycles from the last word.
  The same bench stopped ``ch_clk`` between captures and 48 cycles after both resets, and every command was answered as with the clock running and the next capture ended with OK.
  With ``ch_clk`` stopped through a core reset, ``s_axis_tready`` stayed low until 14 cycles after the clock restarted.
  Copies of the RTL with ``POSITIONS`` at 5 and 6 gave passes of 935 and 786 cycles (G + 39).
- The bench sends no CAPTURE whose response meets a falling ``ch_rst_n`` (interface specification, Requests that meet).
  A private bench on the 3.1 RTL, not kept in the project, ran 1,800 random cases of a CAPTURE sent alone or directly behind a LOAD_DECISIONS, with ``ch_rst_n`` falling 1 to 24 ``clk`` cycles after its header moved and held low for 35 to 74 cycles.
  Of the 978 cases in which the fall came before the response, 553 got NOT_READY, 370 got OK while ``ch_rst_n`` was low and then a CHANNEL_RESET event, and 55 got OK after it had risen, each of these 55 capturing a sector that ended with OK and 3,584 words.
- Mutant 13 of sign-off's mutant check of the top (mutant 12 before release 3.1 moved the draw's numbering) cannot be caught at the ports, and no test is given for it.
  It makes the east end take any broadcast with data bit 0 set as a final-pass start.
  The east end's final-pass flag only qualifies the done sent after the 8,960th beat, beats leave only in a final pass, and every pass start reloads the beat count, so the ports never differ.
  We looked for a port sequence only by reading the east end again, where the flag feeds nothing but that done, and ran no new sequence for it.
- The cut rule holds with every two-flop synchronizer passing a change at its second edge, as in simulation.
  In silicon a FIFO synchronizer that resolves one cycle late can move the count by one word either way, which no simulation shows.
- The FIFO handshake's return from SETTLE to STOP (line 49) is reached by the repeated channel reset of ``resets``, but a private copy of the RTL without it passed that run.
  In every case the run produced, the channel side was reset again while waiting, so it stayed stopped with its pointers at zero, and the core side's pointers were also still at zero.
  Staying in SETTLE then changes nothing at the ports. We found no port sequence in which the branch matters, and no test is given for it.
- Mutant 101 of sign-off's mutant check of the slice cannot be caught at the ports, and no test is given for it.
  It inverts bit 0 of the decision read counter's track (``u_fetch.read_track``) in every cycle that holds the counter, that is, with no decision read, no pass start and no refill.
  Although the mutant is described at the track's wrap compare, the input it changes is the hold input of the counter's multiplexer.
  Every burst of decision reads starts with a pass start or a refill, and both clear the track, so in every decision read the track, the decision bank address and the landing track are those of the correct design.
  The track differs only while the decision bank is not enabled, and the bank ignores its address then.
  A private copy of the RTL with the fault and a shadow of the correct track passed all seven runs, with the two tracks equal in every decision read of every slice and different in 26,000 to 73,000 idle cycles of each slice in each run.
  The same shadow check stopped the ``workload`` run in the first pass on a copy with the fault put into the wrap compare instead.
  Sign-off's equivalence proof does not remove the mutant. Its log reports the two netlists different in frame 1, which fits the address pins of the idle decision bank, a macro that the proof cannot look into.

Detector range limit
--------------------

Every sample on ``det_data`` lies in -127..127 (interface specification, section Detector output).
Release 1.2 added the limit by an ECO of the layout and tested it with a patched copy of this bench.
Release 2.0 has the limit in the RTL, and the bench takes the patch's changes as they were:

- The detector check stops the run when any byte of a beat taken (``det_valid`` and ``det_ready`` high) is 0x80, in every run and every COMBINE. It comes before the comparison with the model, so a -128 is reported as such.
- A case can carry its own reads, which ``load_reads`` puts in place of the channel's before the captures.
- The ``low_rail`` run (see Runs), now one of the eight runs of both grades' design files.

These checks were seen to fail on release 1.2's patched copy, whose width converter and range check are those of release 2.0.
The first three rows used the width converter of releases 1.0 to 1.1, and the others private copies of the RTL or the bench:

==========================================  =============  ==================================================
fault put in                                run            first failure
==========================================  =============  ==================================================
width converter of releases 1.0 to 1.1      ``det_ready``  detector range, ``edges`` beat 0, sample 1
the same                                    ``reads``      detector range, ``reload`` beat 10, sample 41
the same                                    ``low_rail``   detector range, beat 0, sample 0
the same, without the detector range check  ``low_rail``   beat 0, sample 0 expected -127 got -128
skid word not limited                       ``low_rail``   detector range, toggled COMBINE, beat 3, sample 15
the same                                    ``det_ready``  detector range, ``edges`` beat 1, sample 6
lane 3 not limited                          ``low_rail``   detector range, beat 0, sample 3
0x80 sent as 0x7F                           ``low_rail``   beat 0, sample 0 expected -127 got 127
-127 raised to -126 as well                 ``low_rail``   beat 0, sample 0 expected -127 got -126
==========================================  =============  ==================================================

With the width converter of releases 1.0 to 1.1 the other five runs passed, because their scenarios give no -128.
We repeated the first three rows on a copy of the release 2.0 RTL with that width converter, and sign-off's bench check failed the same three runs at the same beats and samples.
The other rows were not repeated.

Revision
--------

STATUS responses carry the design revision in bits 15:8 (interface specification, section Response and event packets).
This section records release 2.0's checks, and Release 2.1 below gives the checks of the current sources.
The release 2.0 bench checked these bits against 0x20 in every response of kind 0x89, and every other spare bit against zero as before.
Every run offers a STATUS in the first cycle after ``rst_n`` rises, so all eight runs checked the revision.
``packets`` also checked it while a final pass and an adaptation pass run and in the BAD_OPCODE response to opcode 0x49, ``resets`` after every core reset, and ``low_rail`` in mid-output.

Release 2.0's ``make bench-revision-fault`` planted the fault that a wrong metal edit would make.
It copied the RTL to ``build/revision_fault``, moved bit 8 to its other tie cell (``REVISION`` 0x21), and ran sign-off's bench check on a design file that named the copy.
The target passed only when the design check passed, the bench check failed and every run stopped on the revision.
It stopped with an error when the edit left the copy unchanged.
The target passed, with all eight runs stopped at the first STATUS:

.. code-block:: text

   FAIL  bench        0 of 8 items passed, 42 s
   BENCH FAIL workload: STATUS offered as rst_n rose: revision 21, expected 20 (word 8900000000002100)
   bench-revision-fault: 8 of 8 runs failed on the revision

Both of the target's own checks were seen to fail once, in copies of the target.
With an edit pattern that matches nothing it stopped on the unchanged copy, and with only the module's comment edited the bench passed and the target failed.

Two more faults were put into private copies of the response queue and run through sign-off's bench check:

==================================================  ===========  ==================================================
fault put in                                        runs caught  first failure
==================================================  ===========  ==================================================
revision in every response of the parser            all eight    CAPTURE response sets bits that must be zero
revision only in a STATUS response with code OK     ``packets``  opcode 0x49, revision 00 expected 20
==================================================  ===========  ==================================================

Results of release 2.0
----------------------

Sign-off's bench check passed all eight runs at both grades and ended SIGNOFF PARTIAL:
``signoff run signoff/petrel_mrc.toml --only lock,design,bench --out build/rtl2/bench`` and the same with ``signoff/petrel_mrc_900.toml`` (``--out build/rtl2/bench_900``).
The figures are unchanged at both grades, ``pass_cycles`` 1,159 and ``output_cycles`` 8,960.
The times are the CPU seconds of each run, which sign-off adds up to ``rtl_simulation_s``:

===============================  ==========  ==========  ========  ========
run                              cycles 800  cycles 900  time 800  time 900
===============================  ==========  ==========  ========  ========
``workload``                     53,199      57,955      2.4       2.1
``det_ready``                    146,036     150,938     6.1       6.0
``reads``                        148,463     153,191     5.9       5.9
``packets``                      68,573      73,542      2.7       2.8
``resets``                       58,535      61,142      2.2       2.3
``late_reset +seed=1``           87,871      97,401      3.6       4.0
``both_resets +seed=2``          92,687      101,381     3.8       3.5
``low_rail``                     65,660      70,415      2.5       2.5
total                            721,024     765,965     29.1      28.9
===============================  ==========  ==========  ========  ========

The 800 MHz times are from a second run at a load average of 5 to 10.
The first run took 40.2 s with the same cycles and passed, with sign-off's note that over 40 s makes gate-level runs and mutants slow.
Release 1.2's bench check (``signoff/petrel_mrc_eco.toml``), run just after it on the same machine, took 28.6 s, so we take the difference to be the machine's load.
``packets`` takes 959 cycles fewer than in release 1.2.
The added packet changes how many idle cycles draw random junk headers, which moves the random sequence of every later gap.
The other seven runs take release 1.2's cycles.
The slice's bench check (``signoff/mrc_slice.toml``, seven runs through the top) also passed with the revision in its file list.
All eight runs also passed under the four-state simulator (``make bench-four-state``), with no assertion errors.
Its file list now adds the kit's models of the simple cells, which hold the tie cells.

Sign-off's mutant and coverage checks (``signoff run signoff/petrel_mrc.toml --only mutants,coverage -j 6 --out build/rtl2/mutants``) took 7 min 30 s of wall time, 86 s for coverage and 448 s for mutants:

================  ========================  ==========  ========================
item              release 2.0               bar         release 1.2
================  ========================  ==========  ========================
mutants, all      29 of 30                  26 of 30    29 of 30
mutants, control  20 of 20                  14 of 20    20 of 20
lines             99.094% (1,312 of 1,324)  90%         99.091% (1,308 of 1,320)
branches          98.925% (644 of 651)      90%         98.918% (640 of 647)
================  ========================  ==========  ========================

One mutant of the control draw (94) was proved equivalent and replaced.
The survivor is mutant 12, the east end's final-pass flag, as before (see Not checked).
The new lines and branches of the response queue are all reached, and the items left are those listed under Coverage.

Weaknesses of the release 2.0 checks:

- The draw put no mutant into the range limit, the revision cells or the response queue's revision select, so the mutant figures say nothing about them. The planted and private faults stand in for that.
- The bench sees the revision through the RTL. A metal edit of the layout shows only in gate-level runs of the final netlist, which sign-off makes and which were not run here.
- Of the range limit's faults, only the width converter of releases 1.0 to 1.1 was run again on release 2.0.
- The first 800 MHz bench check took 40.2 s, above the 40 s that sign-off notes, and ``low_rail`` adds about 9% to the total.

Release 2.1
-----------

Release 2.1 is a metal-only ECO of the release 2.0 layouts.
The revision reads 0x21, and only a STATUS response with code OK carries it (interface specification, sections Response and event packets and Releases).
The BAD_OPCODE responses to opcodes 0x49, 0x89 and 0xC9 and the LENGTH response to a STATUS of two or more words keep STATUS's kind but have zero in bits 15:8.

The mainline sources hold release 2.1's function.
For the release, the RTL, this bench and the interface specification were a patch on a copy of the 2.0 sources, which changed the revision cells, the response queue's revision select, the bench and the specification, and the metal ECO's design files named that copy.
The patch has since been applied to the mainline sources and removed, together with the copy and its make targets, and releases 2.0 and 2.1 are rebuilt from release 2.1's own commit.
The patch changed no model file and no case, and on the copy the model passed 12 of 12 tests and the cases equalled the model's output.

The bench differs from the 2.0 bench in these points:

- It expects the revision of its own define ``EXPECTED_REVISION`` (see Revision define), and only in a response of kind 0x89 with code OK. Every other response and event must have zero in bits 15:8, and a word that breaks this stops the run with ``revision NN, expected 00 outside an OK STATUS`` before the spare-bit check.
- A new job sends every packet that is answered with STATUS's kind before it takes the first answer: opcodes 0x49, 0x89 and 0xC9 in packets of one, two and three words (BAD_OPCODE), a STATUS with tlast one word late (LENGTH) and a STATUS (OK, flags checked).
- Every run sends these packets once more after its last check, so all nine runs check both the revision and its absence. They come after the run's own sequence, which keeps the random sequence of the 2.0 runs unchanged up to there.
- The new run ``+test=revision`` sends them after the power-on reset, behind a held ``m_axis_tready`` (the first four answers fill the output register and the queue, so the parser holds the fifth), with a capture armed and then aborted, and after a core reset.

We compared the two benches line by line.
Three lines of the 2.0 bench are gone, and 83 are added:

==============================================  ===================================================
2.0 line                                        now
==============================================  ===================================================
``REVISION = 8'h20``                            the ``EXPECTED_REVISION`` define
revision expected when the kind is 0x89         when kind and code are 0x89 and OK, with zero
                                                required in every other word
comment on opcode 0x49                          says its response carries no revision
==============================================  ===================================================

The patched copy also read its cases from the copy's folder. The bench reads ``tests/cases`` again, as release 2.0's did.

No watchdog, wait limit, count or accepted code changed, so no check was removed or widened.

Revision define
~~~~~~~~~~~~~~~

The revision is a define of each design file, because sign-off's bench overrides no parameter and a design file can give only defines.
The RTL and the bench each read their own:

=====================  ==================================  =========================================
define                 set in                              read by
=====================  ==================================  =========================================
``MRC_REVISION``       the design file's ``defines``       ``mrc_revision``, which has no default
``EXPECTED_REVISION``  the ``defines`` of its bench entry  the bench alone
=====================  ==================================  =========================================

Every design file sets both to ``8'h31`` from release 3.1 (``8'h30`` in release 3.0, ``8'h21`` in release 2.1.1): the top's at 800 MHz, at 900 MHz and for the narrow derivative, and the slice's three, whose bench builds the top's RTL around the slice.
A design file without ``MRC_REVISION`` stops every build of the RTL.
Sign-off passes the design file's defines to each build it makes, and synthesis, the equivalence reference and the four-state runs of the bench and of the reset check take them from the same design file.
Because the bench never reads ``MRC_REVISION``, a revision changed in the RTL or in its define alone fails against the bench's own define.

Runs
~~~~

On the patched copy, sign-off's bench check of the metal ECO's configurations passed all nine runs at both grades, with ``pass_cycles`` 1,159 and ``output_cycles`` 8,960 as before.
Each 2.0 run takes 68 cycles more for the packets at its end (``packets`` 67).
The times are the CPU seconds of each run, at a load average below 8:

===============================  ==========  ==========  ========  ========
run                              cycles 800  cycles 900  time 800  time 900
===============================  ==========  ==========  ========  ========
``workload``                     53,267      58,023      2.4       2.1
``det_ready``                    146,104     151,006     5.3       5.4
``reads``                        148,531     153,259     5.5       5.3
``packets``                      68,640      73,611      2.6       2.9
``resets``                       58,603      61,210      2.3       2.4
``late_reset +seed=1``           87,939      97,469      4.1       4.4
``both_resets +seed=2``          92,755      101,449     3.7       3.9
``low_rail``                     65,728      70,483      2.4       3.2
``revision``                     633         651         0.04      0.04
total                            722,200     767,161     28.4      29.7
===============================  ==========  ==========  ========  ========

On the mainline sources, sign-off's bench check (``--only lock,design,bench``, on four cores) passed all nine runs of every design file, with the copy's cycles at both grades and ``pass_cycles`` 1,159 and ``output_cycles`` 8,960 again.
The slice's design files gained ``low_rail`` and ``revision``, so both levels now run the same nine.
The load average of the shared machine was 12 to 29 during these runs, and ``rtl_simulation_s`` followed it:

========================  ========================  ======  ====================
design file               make target               runs    ``rtl_simulation_s``
========================  ========================  ======  ====================
top, 800 MHz              ``bench``                 9 of 9  34.3
top, 900 MHz              ``bench-900``             9 of 9  38.4
top, narrow derivative    ``bench-narrow``          9 of 9  42.5, then 40.0
slice, 800 MHz            ``bench-slice``           9 of 9  30.5
slice, 900 MHz            ``bench-slice-900``       9 of 9  31.5
slice, narrow derivative  ``bench-slice-narrow``    9 of 9  34.6
========================  ========================  ======  ====================

The first run of the narrow top, and two later runs of the 800 MHz top with the same cycles (42.3 and 44.3 s), took over the 40 s that sign-off notes, at a load average of 20 to 29.
With the cycles unchanged from the copy's 28.4 s at low load, we take the excess to be the machine's load.

All nine runs also passed at 800 MHz under the four-state simulator (``make bench-four-state``), with the design file's defines and no assertion errors, and so did the reset check from all-X (``make reset-x-rtl``).
That target hands its seed to the simulator, not to the bench, so ``both_resets`` ran there with the bench's seed 1 and not 2.

Planted faults
~~~~~~~~~~~~~~

Three make targets plant revision faults in the mainline sources.
The table and the excerpt give their runs in release 2.1.1, with the revision 0x21 (release 3.0 under Release 3.0).
Each writes a design file and a configuration with the locked limits under ``build/revision_faults`` (``build/GRADE/revision_faults`` for the other grades) and runs sign-off's design and bench checks there.
A bench fault passes only when the design check passes and every run of its design file stops with the expected message.

===========================  =====================================  ===========  ==========================================
target                       fault                                  runs caught  first failure
===========================  =====================================  ===========  ==========================================
``revision-define-fails``    the top's design file without          design and   the undefined macro ``MRC_REVISION``, in
                             ``MRC_REVISION``                       bench        both checks' builds of the RTL
                                                                    checks
``bench-revision-fault``     ``EXPECTED_REVISION`` 8'h22 against    9 of 9       ``STATUS offered as rst_n rose: revision
                             the RTL's 8'h21                                     21, expected 22``
``bench-code-gate-fault``    release 2.0's select: a copy of the    9 of 9       ``revision 21, expected 00 outside an OK
                             RTL without the response queue's code               STATUS`` at opcode 0x49, in ``packets``
                             gate, so 0x49, 0x89 and 0xC9 and a                  within its own sequence, in ``revision``
                             long STATUS carry the revision                      after the power-on reset, and in the
                                                                                 other seven in the packets at their end
===========================  =====================================  ===========  ==========================================

.. code-block:: text

   ERROR design       11 of 12 items passed, 4 s
           error ports: the RTL does not elaborate: %Error: rtl/mrc_revision.sv:6:37: Define or directive not defined: '`MRC_REVISION'
   revision-define-fails: the build stopped on the undefined MRC_REVISION, as it must
   bench-revision-fault: 9 of 9 runs failed with "revision 21, expected 22", 9 runs in the design file
   BENCH FAIL packets: opcode 49, answered with the STATUS kind: revision 21, expected 00 outside an OK STATUS (word 8902000000002100)
   bench-code-gate-fault: 9 of 9 runs failed with "revision 21, expected 00", 9 runs in the design file

The three targets passed with the same counts and messages at 800 MHz, at 900 MHz and for the narrow derivative (``make NAME-900`` and ``make NAME-narrow``).

Release 2.1 had two planted faults on the patched copy, and release 2.0 one on its own sources:

- Release 2.0's select against the 2.1 bench (``bench-eco-fault``) is now ``bench-code-gate-fault``, on a copy of the mainline RTL with the mainline bench.
- The 2.0 bench against 2.1's revision (``bench-eco-old-bench``) is replaced by the define mismatch of ``bench-revision-fault``, because the bench no longer holds a revision of its own. A 2.0 bench would not take the design file's ``EXPECTED_REVISION`` at all.
- Release 2.0's ``bench-revision-fault`` (bit 8 moved in a copy of the RTL) gave the RTL and the bench unequal revisions. The define mismatch does the same from the design file and keeps the name.

On the copy both of release 2.1's targets passed at both grades, with 9 of 9 and 8 of 8 runs caught, and their own checks were seen to fail in copies of the Makefile.
The checks of the new targets were seen to fail in the same way.
An edit pattern that matches nothing stopped each target before sign-off ran (the copy still defines ``MRC_REVISION``, the copy does not give the RTL 8'h21 and the bench 8'h22, the edit left the response queue unchanged).
With the top's design file copied unchanged, ``revision-define-fails`` reported that the run did not fail and ``bench-revision-fault`` that the bench did not fail, after all nine runs passed.
The count of runs and messages is unchanged from the copy's targets, where it was seen to fail.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

Sign-off's mutant and coverage checks of the mainline sources (``signoff run signoff/petrel_mrc.toml --only mutants,coverage -j 4 --out build/signoff/mutants_main``) took 578 s of wall time on four cores, 88 s of it for coverage and 576 s for mutants.
The patched copy's run (``-j 8``) had taken 6 min 35 s:

================  ========================  ========================  ========================  ==========
item              mainline                  release 2.1 copy          release 2.0               bar
================  ========================  ========================  ========================  ==========
mutants, all      29 of 30                  29 of 30                  29 of 30                  26 of 30
mutants, control  20 of 20                  20 of 20                  20 of 20                  14 of 20
lines             99.094% (1,312 of 1,324)  99.094% (1,312 of 1,324)  99.094% (1,312 of 1,324)  90%
branches          98.925% (644 of 651)      98.925% (644 of 651)      98.925% (644 of 651)      90%
================  ========================  ========================  ========================  ==========

The draw is release 2.0's. Mutant 94 of the control draw was again proved equivalent and replaced, and the survivor is mutant 12, the east end's final-pass flag, which no port sequence can show (see Not checked).
Both arms of the new revision select are reached, and the lines and branches left are those listed under Coverage.

Weaknesses of the release 2.1 checks:

- The draw put no mutant into the revision cells or the revision select, so the planted fault stands in for them.
- Kind 0x89 comes only with the codes OK (0), BAD_OPCODE (2) and LENGTH (3), and bit 1 alone tells OK from both others. A select that compares bit 1 alone, or all eight bits, therefore behaves the same at the ports, and no bench can tell it from the design. We found this by reading the parser and ran no such copy.
- The bench sees the revision through the RTL, and the metal edit only in gate-level runs of the ECO's netlist. Sign-off's gatesim check of ``petrel_mrc_metal`` ran the nine runs on the ECO's final netlist from four start states each (all ones and three random seeds), and all 36 passed, ``revision`` included (runs/, release 2.1).
- The packets at the end of each run meet the design idle, after the run's last check. Only ``revision`` sends them with a capture armed or behind a held ``m_axis``, and no run sends them while a pass runs.
- The planted faults act on the top's design files. A copy of the slice's design file without ``MRC_REVISION`` passed the design check and stopped the bench build on the undefined macro in one run by hand, but no target plants it.
- On the mainline sources we ran the benches, the four-state runs, the reset check from all-X, the mutant and coverage checks, synthesis of the top and the slice's equivalence proof, the last two in folders of their own.
  The narrow derivative is laid out from the same sources, so its whole sign-off runs are the gate-level, equivalence, mutant and coverage runs of the mainline RTL: both levels passed, the gate-level bench on each level's synthesized and final netlists from four start states, mutants 30 and 19 of the slice's draws and 29 and 20 of the top's, coverage as above (runs/, narrow derivative).
  The main product's next base is release 3.0 (see Release 3.0).

Release 3.0
-----------

Release 3.0 changes the function at the ports only in the revision, which reads 0x30 in an OK STATUS (interface specification, Releases).
Its RTL changes lower the power and fix the paths behind the views' arc miss, and none should change what the bench sees:

- Each bank clocks its SRAM through a gate of its own, enabled by the bank's ``ce_in`` with ``scan_en`` as the test enable. An access is unchanged, and the read data now holds until the bank's next access instead of going unknown.
- Five more gates clock the slice's read, held, decision-word, stage C and error registers only when they can load (design specification, Release 3.0).
- The response queue and the input buffer form both next counts from the count alone, and ``m_axis_tready`` and ``s_axis_tvalid`` only select between them.

The bench is unchanged, and its design files' defines expect 0x30.
All nine runs passed on these sources at both levels.
In the release runs the bench check read 1,159 cycles a pass, 4 positions and 8,960 output cycles at both levels, coverage 99.3% of lines and 99.0% of branches in the slice and 99.1% and 98.9% at the top, mutants 30 of 30 (control 18 of 20) in the slice and 29 of 30 (control 20 of 20) at the top, and the gate-level runs passed on both netlists (runs/, release 3.0).

``bench-revision-fault`` now gives the bench 8'h31 against the RTL's 8'h30 and expects ``revision 30, expected 31``, and ``bench-code-gate-fault`` expects ``revision 30, expected 00``.
On the 3.0 sources ``bench-revision-fault`` and ``bench-code-gate-fault`` each failed all 9 runs with their messages, and ``revision-define-fails`` stopped the build on the undefined macro.

The datapath gates were also checked against release 3.0's first RTL, with the bank gates alone, in ways the bench cannot:

- The slice unit test (``tests/slice``), which logs every output of the slice in every cycle, gave byte-identical logs before and after the gates for all 15 scenario runs at P = 4, 5 and 6, ``res_data`` in the cycles with ``res_valid`` low included.
- The same logs caught three wrong enables planted by hand: without the stage C enable's window term 18 of 18 runs failed, a held enable of ``f2_valid`` alone failed 13 of 18, and without the error registers' tap term ``res_data`` changed only in cycles with ``res_valid`` low, which the logs show and the test's own checks do not.
- An equivalence proof of the old slice against the new, with a stand-in bank model, ``slice_id`` held constant and both reset, ran out of its 900 s budget twice without an answer, so it is not a pass.
- The drawn mutants were the same 50 before and after with the same result for each (all 29 of 30, control 20 of 20), and none lies in the new enable logic.

The slice unit test is run by no make target, and it fails 5 of its 18 runs at release 3.0 as it did before the datapath gates: the lint at each P stops on two ``PROCASSINIT`` warnings from the slice's assertion counters, which the installed Verilator raises, and two scenarios expect the model's limited output 0x81 where the slice sends 0x80, because the detector range limit sits in the top's width converter since release 2.0.
These are listed misses of the test, not of the design.

Weaknesses of the release 3.0 checks:

- A bank or datapath gate held open behaves at the ports as the ungated design did, so an RTL fault that keeps a gate enabled passes every run. Only the slice's power figure shows it (runs/, release 3.0). We found this by reasoning and ran no such copy.
- The read registers also load after a bank write, which no run needs: loading after reads alone gave the same logs, so a fault in the write term would pass.
- The bench cannot see the read data that a bank now holds between accesses, because the slice uses a bank's word only in the cycle after its read. We found this by reading the window logic.

Release 3.1
-----------

Release 3.1 mends three defects of the 3.0 RTL that its bench did not reach, and the interface specification now states the behaviour it asks for (Requests that meet, Resets).
Each mend has a test that failed on the 3.0 RTL:

=====================================  ===================================  ===================================================
defect                                 test                                 on the 3.0 RTL
=====================================  ===================================  ===================================================
refusal code lost to LENGTH on a       ``refusals``                         LENGTH for LOAD_DECISIONS of track 3 cut at its
packet cut or lengthened at its                                             header, and for every later two-word refusal;
header, and a track left marked                                             tracks flags 111 where 011 is due
after a LOAD_DECISIONS cut there
held ``ch_rst_n`` stops the command    ``channel_held``                     the CAPTURE under a held ``ch_rst_n`` never
path                                                                        answered; with both resets, ``s_axis_tready`` still
                                                                            low 48 cycles after ``rst_n`` rose
FIFO pointers kept by a side that is   ``make fifo-start`` (tests/reset,    pointers not zero when the side runs, no capture
not reset itself                       start states 1 to 3)                 end (state 1), old words at the head of the read
                                                                            (states 2 and 3)
=====================================  ===================================  ===================================================

The first failing lines of the bench on the 3.0 RTL were::

   BENCH FAIL refusals: LOAD_DECISIONS of track 3, header alone: expected response 83 BAD_ARGUMENT, got 8303000000000000 (LENGTH)
   BENCH FAIL channel_held: CAPTURE of a valid read with ch_rst_n held: no response after 150 cycles

The later checks of both runs were seen to fail in private copies of the bench that went on after a failure or ran one section alone.

On the 3.1 RTL all 11 bench runs pass under sign-off (48 to 50 s in all), and ``make fifo-start`` passes its three start states.
``bench-revision-fault`` gives the bench 8'h32 against the RTL's 8'h31 and expects ``revision 31, expected 32``, and ``bench-code-gate-fault`` expects ``revision 31, expected 00``; in the CI run each failed all 11 runs with its message.
``make fifo-start-fails`` runs the same three start states on a copy of the handshake that clears its pointers only in CLEARED, and each fails for its expected reason; CI runs both.
The bench's own flag model now unmarks a track when a LOAD_DECISIONS header is taken and not refused, and the nine earlier runs kept their cycle counts.
The response queue's fill is now a thermometer code, a change that the bench sees only through the queue's order and back-pressure, which every run checks.
Three checks of ``channel_held`` also pass on the 3.0 RTL (a CAPTURE whose header moves 15 to 16 cycles before ``ch_rst_n`` rises is armed, a track-3 load with one data word gets BAD_ARGUMENT, an armed capture ends with CHANNEL_RESET under a held reset).
The 31-cycle wait was planted at 37 and 8 cycles in private copies of the RTL, and the run failed on the 40-cycle bound and on the CAPTURE before the release; at 36 cycles it passed, because the refusal then comes exactly at the specification's bound.
A copy whose input buffer stays closed while the channel side is held failed as well.

Weaknesses of the release 3.1 checks:

- The start-state defect cannot be reached from the ports in Verilator: the power-up of ``channel_held`` with ``rst_n`` alone passed on the 3.0 RTL from the zero start and from 40 random starts in a private probe. Only ``make fifo-start``, which deposits the state, and sign-off's gate-level runs from random starts reach it.
- ``make fifo-start`` starts every register but the deposited ones unknown in start states 1 and 2, and at zero in start state 3, which never asserts ``rst_n``; a synchronizer that powers up at 0 is another start state and is not run.
- Its checks that the deposited state held, that the side left alone never sees its reset, and its 40 us watchdog were seen to fail only in private copies of the bench, or not at all (the watchdog).
- The bench's runs now take 48 to 50 s under sign-off, over the 40 s that its notes ask for, which makes the gate-level and mutant runs slower.

Reference model
===============

The reference model in ``model/mrc_model.py`` computes everything the engine computes, bit for bit, from the samples and decisions of one sector: the adaptation passes of all eight slices with their three-group LMS delay, the tap averaging, the offset weights and the final pass.
It follows the Petrel-MRC design specification (sections Arithmetic, LMS loop, Offset weights, Memory map and Pass schedule in a slice) at POSITIONS = 4, 5 and 6.
It also holds the controller-side mappings (capture words, bank locations, decision region words), so that bank contents can be compared, and the number of words that a capture cut by a channel reset keeps.
It needs Python 3 and numpy alone.

Model
-----

The slices are modelled as they run.
``Sector`` builds, for every slice, the group windows of P positions from the packed sample words and from the decision region words, so the model reads its inputs through the same mappings as the RTL.
Lanes at local position 4480 and above (the last group at P = 6) are invalid: they read no word, add nothing to a gradient and give no output.
Decisions at sector positions -2, -1, 35,840 and 35,841 are 0.
Each adaptation pass loops over the groups and works on all slices and reads at once. Group m is cancelled with the taps after the update of group m-3.
The values that the specification says never overflow (cancel, gradient and tap sum) are checked against their widths as the model runs, and a value outside its range stops the run.

Samples are signed integers, decisions are bits (1 for +1), and taps are 40 signed integers in the specification's index order t = 10r + 5n + (k+2).

========================================================================  ================================================================
call                                                                      result
========================================================================  ================================================================
``weights(offsets, mask)``                                                four weights, sum 256
``Sector(samples, tracks, positions=5)``                                  group windows of a sector, samples (4, 35840), tracks (3, 35840)
``adapt_pass(sector, taps, mask, step, groups=None, stats=None)``         every slice's taps (8, 40) before averaging
``average(per_slice)``                                                    averaged taps (40,)
``cleaned(sector, taps, mask)``                                           cleaned samples y (4, 35840)
``short_samples(sector, taps, mask)``                                     short samples z (4, 35840)
``combine(sector, taps, read_weights, mask, stats=None)``                 the 35,840 outputs
``run(samples, tracks, taps, mask, step, passes, offsets, positions=5)``  taps after every pass, per-slice taps, weights, output
``trace(samples, tracks, slice_index, taps, mask, ...)``                  one record per group of one slice (see below)
``format_trace(records)``                                                 the records as text
``pack_samples(samples)``, ``unpack_samples(words)``                      sample words, ten samples a word, sample 0 in bits 5:0
``sample_location(word, read)``                                           (slice, bank, address) of sector word W of read r
``track_words(bits)``, ``track_bits(words)``                              the 560 controller decision words of a track
``region_words(words)``                                                   region words (8, 71) as the loader writes them
``bank_image(sample_words, tracks)``                                      bank contents (8 slices, 8 banks, 256) and a written flag
``cut_words(accepted, reset_edge)``                                       words kept by a capture that ``ch_rst_n`` cuts (see below)
``channel_beats(samples)``, ``det_beats(outputs)``                        beats of ``ch_sample`` and ``det_data``
``checksum(beats)``                                                       the check sum of the case files
========================================================================  ================================================================

The read mask is a 4-bit integer and the offsets are four signed integers.
A dict passed as ``stats`` to ``adapt_pass`` gets counts of saturated errors and tap updates.

``cut_words`` applies the rule of the interface specification (section Resets).
Its ``accepted`` list holds the sector samples that the capture accepted at each ``ch_clk`` edge, and ``reset_edge`` is the index of the first edge at which ``ch_rst_n`` is low.
The samples of edges up to ``reset_edge - 4`` count, in whole words, and a result of 3,584 means that the capture ended with OK.

A full workload (three passes and the final pass at P = 4) takes about 0.25 s, and ``make_cases.py`` writes every case in about a second.

Group trace
-----------

``trace`` runs one slice group by group in plain Python, written separately from the vectorized pass.
Each record holds the taps used by the group, and per valid lane the position, samples x, cancel c, cleaned y and error e of the four reads.
Adaptation records add the 40 gradients and the taps after the update; final-pass records add the short samples z and the output.
The trace of a scenario is printed with

.. code-block:: sh

   python3 model/make_cases.py --trace workload --slice 3 --pass 2 --groups 0:20

where ``--pass`` runs adaptation pass 1 to ``passes`` of the scenario, and ``passes`` + 1 is its final pass.
``--groups first:end`` selects the groups printed (the trace always starts at group 0, so the delayed taps are right), and ``--positions`` overrides P.
From Python, ``trace(samples, tracks, 3, taps, 15, 7, 5, groups=20)`` returns the records and ``format_trace`` turns them into the same text.

Synthetic channel
-----------------

``model/channel.py`` makes one seeded sector.
The own, left and right tracks are random bits, with two more bits beyond each end of the sector.
Each of the four reads is the own track through a slightly mismatched target, plus each neighbour through its own 5-tap response, plus Gaussian noise, rounded and saturated to 6 bits.
The head offset o of the read couples more of the right neighbour and less of the left, and costs a little own-track gain.

=====================  ==============================================  ===========================
item                   value                                           in sample steps
=====================  ==============================================  ===========================
own response           6.2, 12.0, 5.7 on d(p-1), d(p), d(p+1)          times 1 - 0.15 abs(o) / 128
left response          0.15, 0.55, 1.0, 0.6, 0.2 on d(p-2) .. d(p+2)   times 2.0 (1 - o / 128)
right response         0.2, 0.6, 1.0, 0.5, 0.15 on d(p-2) .. d(p+2)    times 2.0 (1 + o / 128)
noise                  Gaussian, independent per read                  sigma 1.2
=====================  ==============================================  ===========================

The own-track decisions are the true bits with a fraction ``own_error_rate`` flipped, and the neighbour decisions are the true bits.
The ideal samples are 6 d(p-1) + 12 d(p) + 6 d(p+1) of the true own bits.
A second decision set, random bits from ``alternate_decisions_seed``, serves the reload scenario.
Seeds, offsets and the error rate come from ``model/scenarios.json``.

Case files
----------

The cases are generated with

.. code-block:: sh

   python3 model/make_cases.py

which reads ``model/scenarios.json``, takes P from ``rtl/mrc_pkg.sv`` and writes ``tests/cases``.
``--positions`` and ``--out`` write cases for another P elsewhere (slice-level runs at P = 4 and 6).
Only the adapted taps and the outputs that follow from them depend on P.
Every file is ``$readmemh`` data, one hexadecimal value a line, with no comments.

==================================  =======  ======  ================================================================
file                                lines    digits  content
==================================  =======  ======  ================================================================
channel/read{r}.hex                 8,960    6       ``ch_sample`` beat i: sample 4i+j in bits 6j+5:6j
channel/track{t}.hex                560      16      controller decision word i of track t (0 own, 1 left, 2 right)
channel/banks.hex                   16,384   16      line 2048s + 256b + a: slice s, bank b, address a
alternate/track{t}.hex              560      16      the second decision set
NAME/setup.hex                      6        8       offsets word, mask, step, passes, tracks code, output kind
NAME/taps_init.hex                  40       4       taps loaded before the first pass
NAME/taps_pass{n}.hex               40       4       averaged taps after pass n
NAME/slice_taps_pass{n}.hex         320      4       line 40s + t: tap t of slice s at the end of pass n
NAME/weights.hex                    4        3       w0 to w3
NAME/output.hex                     8,960    8       ``det_data`` beat i (output kind full only)
NAME/check.hex                      33       8       check sum, then the first 16 and the last 16 beats
NAME/read{r}.hex                    8,960    6       the case's own reads, in place of the channel's (low_rail only)
==================================  =======  ======  ================================================================

The offsets word holds o0 in bits 7:0 up to o3 in bits 31:24.
The tracks code is 0 for the channel decisions, 1 for the own track from the channel with both neighbours all ones, and 2 for the alternate set loaded first and the channel set over it (results use the channel set).
The output kind is 0 for full and 1 for check.
Taps are 16-bit two's complement.
The check sum starts at 0 and, for each of the 8,960 beats in order, is rotated left by one bit in 32 bits and XORed with the beat.
The bank image holds the channel reads and decisions, and lines never written (decision bank addresses 71, 143 and 215 up) are 0.

The initial taps are one of six sets:

- ``zero``: all 0.
- ``workload``: the taps after the workload scenario's last pass.
- ``full_scale``: reads 0 and 1 all +8191, reads 2 and 3 all -8192.
- ``large``: tap t is (4000 + 100t) with a positive sign for even t and negative for odd t, so 4000, -4100, 4200 up to -7900.
- ``large_negated``: the ``large`` set with every sign inverted, so -4000, 4100, -4200 up to 7900.
- ``rail``: 96 on taps 2, 17, 23 and 38 and 0 on all others (see Detector range limit).

``tests/cases/README.rst`` records the seeds, P and the numpy version of the run.

Scenarios
---------

``make_cases.py`` writes one folder for every entry in ``model/scenarios.json``, with the workload first because others start from its taps.
The run that wrote the committed cases (P = 4, seed 11) printed these counts of saturated errors, tap updates and short samples, summed over reads, slices and passes:

=================  ====  ======  ====  =============  ======  =======  =======  =======  ===============
name               mask  passes  step  initial        output  errors   updates  short    note
=================  ====  ======  ====  =============  ======  =======  =======  =======  ===============
workload           15    3       7     zero           full    0        0        0
one_read           1     0       7     workload       check                     0        weight 256
two_reads          3     0       7     workload       check                     0
three_equal        7     0       7     workload       check                     0        86, 85, 85
three_unequal      14    0       7     workload       check                     0
full_scale         15    1       3     full_scale     full    4,013    0        244      neighbours +1
edges              15    0       7     large          full                      96,229
reload             15    1       7     large          check   68,492   0        36,509   alternate first
tap_saturation     15    1       2     full_scale     check   4,286    150      0
full_scale_final   15    0       3     full_scale     check                     143,360  neighbours +1
step_zero          15    1       0     large          check   138,533  3,879    143,360  neighbours +1
step_zero_negated  15    1       0     large_negated  check   138,111  4,026    102,115  neighbours +1
weight_bits_1      15    0       7     workload       check                     0        85, 63, 13, 95
weight_bits_2      13    0       7     workload       check                     0        43, 0, 52, 161
weight_bits_3      7     0       7     workload       check                     0        65, 2, 189, 0
read1_alone        2     0       7     workload       check                     0        weight 256
read2_alone        4     0       7     workload       check                     0        weight 256
read3_alone        8     0       7     workload       check                     0        weight 256
low_rail           15    0       7     rail           full                      24,024   own reads
=================  ====  ======  ====  =============  ======  =======  =======  =======  ===============

The full_scale pass pulls the taps in to small values within a few dozen groups, so its final pass runs with ordinary taps and the full-scale cancel is exercised only in the first groups of the pass.
The tap_saturation scenario (full-scale taps, channel decisions, step 2, one pass) saturates taps: the generator counts 150 tap saturations in it.

The step_zero and step_zero_negated scenarios adapt at step 0 with both neighbours all +1.
The ten taps of a read then get the same gradient in every group and move together, so the large taps run into the limits.
In step_zero every slice saturates each even tap at the maximum and each odd tap at the minimum, and step_zero_negated does the reverse.
Their final passes saturate most short samples, so the adapted taps are their main result.
The vectorized pass gives the group trace's taps at step 0 in slices 0, 3 and 7 of both scenarios, a check we ran once and did not add to the self-checks, which use step 5.

Quality figure
--------------

``python3 model/make_cases.py`` at P = 4 with channel seed 11 and offsets -20, 6, 31 and -44 prints the mean squared error against the ideal samples, in sample steps squared, after the workload scenario's three passes:

=================  ======  =======
read               raw     cleaned
=================  ======  =======
0 (offset -20)     15.657  1.806
1 (offset 6)       15.135  1.684
2 (offset 31)      16.143  2.001
3 (offset -44)     17.667  2.300
=================  ======  =======

The best single read is read 1 (15.135 raw, 1.684 cleaned), and the combined output gives 0.742, less than half the best cleaned read and a twentieth of the best raw one.
Cleaned samples are z / 4 and the output is o / 4, in the units of the ideal samples.
With ``--positions 5`` and ``--positions 6`` the combined figure is 0.741.

Self-checks
-----------

``python3 model/test_model.py`` prints one line per check and a count, and exits non-zero on a failure.
It runs in under two seconds.

===================================  ====================================================================
check                                content
===================================  ====================================================================
weights_spec_cases                   one read 256, three equal 86, 85, 85, four equal 64, a tie on floors
weights_sum_256                      5,000 random offsets and masks: sum 256, 9 bits, remainder rule
output_count_and_words               35,840 outputs and no lane past word 447 at P = 4, 5 and 6
final_pass_independent_of_positions  the same outputs at P = 4, 5 and 6
cancel_bound_full_scale              taps at full scale, all decisions +1, samples at both rails
region_words_mapping                 all 568 region words against a bit-by-bit construction
capture_words_and_banks              word packing, one location per word, four banks per word index
channel_reset_cut                    late-reset counts, 300 random cuts against a word-by-word count
lms_delay_against_group_loop         vectorized pass against the group trace, slices 0, 3 and 7
final_pass_against_group_loop        combine against the group trace, slice 7 at P = 6
averaging_rounding                   ties and both rails of (sum + 4) >>> 3
output_limit_at_low_rail             every read at its low rail, outputs raised from -128 to -127
===================================  ====================================================================

Every check was seen to fail once.
A copy of ``model/`` in the build folder was run with one edit per check, and each time the check named failed: a wrong read mask in a weight case, one added to a weight, lanes up to 4481 made valid, a changed sample set at P = 6, taps of 32,767, slice 7 word 70 left unwritten, the bank taken without the read index, a two-group LMS delay, no rounding constant in the output, +3 in place of +4 in the average, and a cut that keeps the samples of edges up to ``reset_edge - 3``.
The two-group delay was first a real fault in the vectorized pass, and this check found it.

Detector range limit
--------------------

The LDPC detector takes no -128, so every output is limited to -127..127 (Petrel-MRC design specification, section Arithmetic).
``combine`` and the final-pass records of ``trace`` raise a rounded sum of -128 to -127 (``OUT_LOW``).
A dict passed as ``stats`` to ``combine`` gets the number of outputs raised, which ``run`` keeps as ``output_limits`` and ``make_cases.py`` prints for every scenario.

Self-check
~~~~~~~~~~

``output_limit_at_low_rail`` puts every read at -32 and gives each read one tap of 96, each on a different decision, with weights 59, 60, 69 and 68.
Each short sample is then -127 where its decision is -1 and -128 elsewhere, so every rounded sum is -128 or -127.
The check asks for -127 at all 35,840 outputs and in the group trace of slice 7, and for ``output_limits`` to equal its own count of the positions where the weights of the reads at -127 add up to less than 128 (15,647 in its sector).

We saw it fail once in a copy of the model.
With the limit taken out of ``combine`` it reported 15,647 outputs below -127, the lowest -128.
With the limit taken out of the trace alone it failed on the trace of slice 7, and so did ``final_pass_against_group_loop``.

Directed case
~~~~~~~~~~~~~

The ``low_rail`` scenario puts every read at -32 at every third position (0, 3, up to 35,838, set by ``"low_rail_every": 3``) and keeps the channel's reads elsewhere.
It runs only the final pass, with the channel decisions, offsets -20, 18, 3 and -3 (weights 59, 60, 69 and 68) and the ``rail`` tap set: 96 on taps 2, 17, 23 and 38 (read 0 left k = 0, read 1 right k = 0, read 2 left k = 1, read 3 right k = 1) and 0 on all others.

At a rail position the cancel c of each read is +96 or -96, so y = -8,192 - c is -8,096 or -8,288.
The short sample is -127 where the tap's decision is -1 and -128 (saturated from -130) where it is +1.
With W the sum of the weights of the reads at -127, the weighted sum is -32,768 + W, and the rounded sum is -128 for W below 128 and -127 from 128 up.
The tie at -127.5 rounds up, because the 128 is added before the shift.
The offsets were chosen so that W reaches both sides of the boundary:

=====================  ===  =========  =============  ==========  =========
reads at -127          W    sum / 256  rounded sum s  output o    positions
=====================  ===  =========  =============  ==========  =========
0 and 3                127  -127.504   -128           -127        793
0 and 2, or 1 and 3    128  -127.5     -127           -127        1,524
1 and 2                129  -127.496   -127           -127        730
=====================  ===  =========  =============  ==========  =========

Of the 11,947 rail positions, 5,284 have W below 128 and reach -127 only through the limit, so without it the expected output would hold 5,284 samples of 0x80.
The other 6,663 are at -127 or round up to it.
The positions between keep the channel's samples and give ordinary outputs.

The case folder adds the four reads as ``low_rail/read{r}.hex``, in the format of ``channel/read{r}.hex``, and the testbench captures them in place of the channel's.

Raised outputs
~~~~~~~~~~~~~~

The generator's run (P = 4, seed 11, numpy 2.2.4) printed these counts of raised outputs, and the scenarios not listed have none:

==================  ======  ==================================
scenario            raised  files that differ from release 1.1
==================  ======  ==================================
full_scale          13      output.hex, check.hex
edges               10,474  output.hex, check.hex
reload              1,326   check.hex
step_zero           35,840  check.hex
step_zero_negated   8,867   check.hex
low_rail            5,284   new scenario
==================  ======  ==================================

The expected outputs of releases 1.0 to 1.1 hold 0x80 in 10,474 samples of ``edges`` and 13 of ``full_scale``.
The cases hold none, and 0x81 in 10,625 samples of ``edges``, 27 of ``full_scale`` and 11,953 of ``low_rail``.
The workload is unchanged, so the quality figure stays at 0.742.

``make cases`` (numpy 2.2.4) rewrites ``tests/cases`` with no change to any file.
With numpy 2.4.6 the case files come out the same and only the version in ``tests/cases/README.rst`` differs.

Notes on the arithmetic
-----------------------

The specification does not spell out these points, and the model settles them as follows.

- The remainder of the weights goes to the largest floored weight w_r, not to the largest quality. Offsets 1, 1 and 0 in mask 7 give qualities 127, 127 and 128 and floors of 85 each, so read 0 gets 86.
- The rounded sum needs no saturation. The weights sum to 256 and z lies in -128 to 127, so it already fits in 8 bits, and the model only checks the range. The detector range limit acts after that check.
- The quality of an offset of -128 is 1, so the absolute value needs 9 bits or the clamp to 127 first.
- The tap update rounds to nearest, ``(g + 2^(step-1)) >>> step`` above step 0. A plain arithmetic shift biased every update half an LSB low, which left the workload's taps about 200 LSB under the channel's coupling and the combined error at 6.970 instead of 0.741, so the specification was changed to the rounded form.
- The channel has real bits beyond the sector, which the engine takes as 0, so positions 0, 1, 35,838 and 35,839 are cleaned less well, in the model as in the engine.

Release 1.1
===========

Release 1.1 adds the 900 MHz speed grade of the block.
It is commit 8df144f, which differs from commit beb37f7 only by the grade's sign-off records (``runs/signoff.csv``) and documents.

A fresh clone of beb37f7, with an empty ``build/``, built both grades' layouts and ran ``make signoff-900``.
Both levels of the grade passed every check of the sign-off command but ``record``, because ``runs/signoff.csv`` had no rows for the grade's configurations yet, and the top's ``levels`` check followed the slice's verdict.
Each level was then run once more with ``--record``, which passed, and the rows were committed.
The clone was moved to the release commit, where no stage had anything to rebuild, and the sign-off command ran both levels with ``--release``.
In the same clone ``make signoff`` signed off the 800 MHz grade again.

Layouts
-------

The 800 MHz grade's final DEF and GDS have the checksums of releases 1.0 and 1.0.1 (runs/09_release_1_0_1.rst).
The grade's settings file changes only the shift-mode hold repair (runs/10_900_first_layout.rst), and the grade's synthesis maps the same RTL for 1,111.1 ps.

==============================  ================================  ================================
900 MHz grade                   DEF (md5)                         GDS (md5)
==============================  ================================  ================================
mrc_slice                       99d490a0f92ef91e7714b62f54d09d7d  cc81c96da28adc54f08396f76d09de7f
petrel_mrc                      4c5bad9c49eeb9293b3e1851a0d6cb32  421f865c65668b26a0ef29e08df8bb40
==============================  ================================  ================================

Sign-off
--------

=================  ==============================================  ============================================
level              make signoff-900 and --record                   release run
=================  ==============================================  ============================================
mrc_slice_900      SIGNOFF PASS, 28 checks passed (record run)     SIGNOFF PASS, 29 checks passed
petrel_mrc_900     SIGNOFF PASS, 29 checks passed (record run)     SIGNOFF PASS, 30 checks passed
=================  ==============================================  ============================================

The release runs passed the record check too (the top's 19 of 19 items against the committed rows), and their figures equal the recorded ones.
Scan shift has +749 ps of setup at the top, and the channel clock its large slack as before.

.. code-block:: text

    figures: ... synth_cells=28173 die_area_um2=13843 ... power_mw=42.733 period_ns=1.1111 setup_slack_ns=0.049407 hold_slack_ns=0.009088 ...
    SIGNOFF PASS mrc_slice_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... synth_cells=16246 die_area_um2=1.4317e+05 ... power_mw=353.37 period_ns=1.1111 setup_slack_ns=0.020601 hold_slack_ns=0.0077 ...
    SIGNOFF PASS petrel_mrc_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's IR drop is 0.25% with each SRAM at 2.25 mW, and the top's 1.65% on VDD and 1.50% on VSS.
Power at TT on the bench's workload is 353.4 mW, 341.9 mW of it in the slices (estimate), against 316.5 mW at 800 MHz: the SRAMs' power, which the specification scales with the clock, makes most of the 36.9 mW.
Coverage and mutants equal the 800 MHz grade's.

Own checks
----------

========================================  ==========================================================  ========
check (make target)                       figures                                                     verdict
========================================  ==========================================================  ========
flat timing, both modes                   func setup +31.0 ps (SS), hold +8.1 ps (FF); shift setup    pass
(``flat-timing-900``)                     +733.3 ps, hold +8.1 ps; skew 47.0 ps (SS), 30.7 ps (FF)
flat IR drop (``flat-ir-900``)            VDD 0.945%, VSS 0.775%, against 2.5% and 1.9%               pass
scan shift (``scan-shift-slice-900``,     36 chains, 731 to 1,318 cycles at the top                   pass
``scan-shift-top-900``)
four-state reset (``reset-x-900``)        RTL and slice netlist, no control output unknown            pass
cells (``check-cells-900``)               SLVT 7.6% of 280,681 cells, slice utilization 54.5% (73.0%  pass
                                          with the macros), channels 12.000 um
correlation (``correlation-slice-900``,   wire capacitance 63.1% and 35.9% within 10%; stage slack:   fail
``correlation-top-900``)                  slice global route -42.5 ps, top placement +93.2 ps
hand-off views (``make views-900``)       all built; arcs within 1.55 ps at all three corners,        pass
                                          written SDC within 1.21 ps
========================================  ==========================================================  ========

The slice's correlation in ``make signoff-900`` failed on a missing sign-off report, because the slice's ``--record`` run had started and emptied its folder.
Run again after it, the check gave the figures above.
The slice's utilization rose from 52.8% to 54.5% in the fixed outline, because synthesis used more and larger cells for the faster clock.

800 MHz grade from the same commit
----------------------------------

``make signoff`` in the same clone, at the release commit, rebuilt nothing and gave SIGNOFF PASS at both levels with the figures of release 1.0.1 (slice setup +48.6 ps, hold +8.6 ps; top setup +59.4 ps, hold +5.65 ps, 316.5 mW), and its own checks as before: flat timing, flat IR drop, scan shift, the four-state reset check and the cell check pass, and the two correlation scripts fail as listed.

Open
----

- Wire-capacitance and stage-slack correlation, as in the 800 MHz grade, with the slice's global-route stage 2.5 ps outside its band (signoff/pending).

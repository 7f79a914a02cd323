Release 1.0
===========

Release 1.0 is commit 72c8eff.
A fresh clone of it, with an empty ``build/``, ran ``make signoff``: technology set-up, synthesis and both levels to GDS with their ECO stages, the sign-off command on the slice and then on the top, and the project's own checks.
The sign-off command then ran both levels again with ``--release``, on the layouts that ``make signoff`` had built.
Every figure in the README's table comes from these runs.

The layouts equal those of the closing runs (runs/, closure of the top) byte for byte: the final DEF and GDS of both levels have the same checksums.
The commits after 72c8eff change documents, and two points of the make include and the ECO stage that decide when a stage reruns; rebuilt with them, both levels give the same DEF and GDS bytes again.

Sign-off
--------

=================  ===========================================  ============================================
level              make signoff (clean checkout)                release run
=================  ===========================================  ============================================
mrc_slice          SIGNOFF PASS, 29 checks passed               SIGNOFF PASS, 29 checks passed
petrel_mrc         SIGNOFF PASS, 30 checks passed               SIGNOFF PASS, 30 checks passed
=================  ===========================================  ============================================

.. code-block:: text

    figures: ... synth_cells=26654 die_area_um2=13843 ... power_mw=38.206 period_ns=1.25 setup_slack_ns=0.048582 hold_slack_ns=0.008612 ...
    SIGNOFF PASS mrc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... synth_cells=15899 die_area_um2=1.4317e+05 ... power_mw=316.53 period_ns=1.25 setup_slack_ns=0.059449 hold_slack_ns=0.00565 ...
    SIGNOFF PASS petrel_mrc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Own checks
----------

In the clone, ``make views`` first refused to start, because the second make inside ``make signoff`` had written the final databases again, to the same bytes, after their GDS.
That make read the technology set-up's file list before the set-up existed, so it rebuilt every stage once (fixed after 72c8eff).
``make final-slice final-top`` merged the GDS again, to the same checksums, and the views then built.

=====================================  ==========================================================  ========
check (make target)                    figures                                                     verdict
=====================================  ==========================================================  ========
flat timing, both modes                func setup +30.7 ps (SS), hold +5.9 ps (FF); shift setup    pass
(``flat-timing``)                      +869.8 ps, hold +5.9 ps; skew 66.9 ps (SS), 43.9 ps (FF)
flat IR drop (``flat-ir``)             VDD 0.956%, VSS 0.756%, every cell and the top's own        pass
                                       cells, against 2.5% and 1.9%
scan shift (``scan-shift-slice``,      36 chains, 128 bits back through each, 731 to 1,318         pass
``scan-shift-top``)                    cycles at the top
four-state reset (``reset-x``)         RTL and slice netlist, no control output unknown            pass
cells (``check-cells``)                SLVT 5.9% of 265,643 cells, slice utilization 52.8%,        pass
                                       channels 12.000 um
correlation (``correlation-slice``,    wire capacitance 62.6% and 36.0% within 10%; stage slack    fail
``correlation-top``)                   within 35.8 ps (slice), top placement +66.5 ps
hand-off views (``make views``)        built; arcs within 1.6 ps at SS and FF, one TT arc          fail
                                       3.54 ps off against 3 ps; SDC within 0.81 ps
=====================================  ==========================================================  ========

``make signoff`` took 45 minutes on this machine and ends with exit status 2, because the two correlation scripts fail.

Open
----

- Wire-capacitance correlation: 36.0% of the top's and 62.6% of the slice's nets within 10%, against 90% (signoff/pending).
- Stage-slack correlation at the top: the placement stage 66.5 ps above sign-off, against 40 ps (signoff/pending).
- The hand-off views' arc check at TT: one arc 3.54 ps off against its own 3 ps bound (integration notes, Checks of the views).

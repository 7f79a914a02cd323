Release 1.2
===========

Release 1.2 limits every sample on ``det_data`` to -127..127, because the LDPC detector holds each sample's magnitude in seven bits and cannot take -128.
It is the block's first functional ECO, done on the released layouts of both grades: release 1.0.1 (commit 541e1a6) at 800 MHz and release 1.1 (commit 8df144f) at 900 MHz.
Release 1.2 is commit 2544747, which differs from the clean run's commit 7bd2000 only in documents, records, and the picture script with its make target (flow/picture.py --eco, make picture-eco).

Where the limit sits
--------------------

The combine pass sends -128 wherever the reads in the mask sit at their low rail, so the limit could go into the slices' weighting stage or into the top's output gather.
In the slices it would change the hardened slice and all eight instances.
We put it into the top's width converter, on the two words that can load the ``det_data`` register (the buffer's low word and the skid word), ahead of the mux.
There it changes one level, adds no flip-flop, so the clock tree stays as it is, and stays off the ``det_ready`` path, which selects the mux 500 ps into the cycle.

The patch (``eco/output_limit.patch``) changes the width converter, the reference model, the generated cases and the testbench in a copy of the sources (``build/eco``).
The bench adds a check that no ``det_data`` byte is 0x80 on any beat and the ``low_rail`` case, in which every read sits at -32 on every third position and the weighted sum falls either side of -127.5: 5,284 of its positions would give -128 without the limit.
The patched bench passes all eight runs, and the check stopped three runs on the unpatched RTL.
Mutants on the patched RTL: 29 of 30 and 20 of 20, coverage 99.1% of lines and 98.9% of branches (verification notes).

The ECO
-------

Synthesis of the patched RTL maps the whole top anew (16,268 cells against the released 15,899 at 800 MHz), so the ECO takes only the changed cones from it.
``flow/eco_cones.py`` simulates the released layout's netlist and the new one from the same random register values and finds the register inputs that differ:

.. code-block:: text

    6155 endpoints compared, 4 changed
      changed u_east.u_width_converter.det_data[0]$_DFFE_PP_/D
      changed u_east.u_width_converter.det_data[16]$_DFFE_PP_/D
      changed u_east.u_width_converter.det_data[24]$_DFFE_PP_/D
      changed u_east.u_width_converter.det_data[8]$_DFFE_PP_/D
    edits checked: all 6155 endpoints take the new netlist's values
    41 cells added, 4 pins moved, 9 cells removed

Each cone is copied from the new netlist until it meets a net that the layout already has, so the four cones take the mux selects and other shared terms from the released logic and bring their own 0x80 detectors (an AND3 and an AND5 with their inverters on each word) and their own OA331 and AO32 ahead of the D pin.
The gates that drove the four D pins before, with one hold buffer on one of those inputs at each grade, then drive nothing and are removed.
``flow/functional_eco.tcl`` applies the edits to the final database, legalizes the new cells with every other cell locked, and routes the nets at every edited pin again.
The new cells sit within about 10 um of the ``det_data`` registers at the east end.
Routing left no marker, no wiring fault and no antenna violation, timing met the stage's margins, so the repair step had nothing to do, and the stage took 27 s at each grade.

=============================  ==============  ==============  ======
ECO figure (sign-off, frozen)  800 MHz         900 MHz         goal
=============================  ==============  ==============  ======
cells added                    41              34              60
cells removed                  9               9               12
cells resized                  0               0               -
cells moved                    0               0               0
nets rerouted                  139             133             260, 250
=============================  ==============  ==============  ======

The goals came from the cone analysis before the first sign-off run, with room for up to 16 hold cells and for as many nets again as the router might move.
The frozen table keeps ports, pins, pin order, outline, placement and clock tree, and excepts only the nine removed gates.
Its first run stopped because sign-off's OpenROAD cannot read the router's database schema (0.139 against 0.129), so the frozen start is the released final DEF.

Slack before and after
----------------------

==========  ======  =====================  ==================  ==================
level       mode    check, corner          released            release 1.2
==========  ======  =====================  ==================  ==================
800 top     func    setup, SS              +59.4 ps            +59.9 ps
800 top     func    hold, FF               +5.65 ps            +5.65 ps
800 top     shift   setup, SS              +886.3 ps           +886.3 ps
800 top     shift   hold, FF               +5.65 ps            +5.65 ps
800 flat    func    setup SS, hold FF      +30.7, +5.9 ps      +30.7, +5.9 ps
900 top     func    setup, SS              +20.6 ps            +20.5 ps
900 top     func    hold, FF               +7.7 ps             +7.7 ps
900 top     shift   setup, SS              +749.1 ps           +749.1 ps
900 top     shift   hold, FF               +7.7 ps             +7.7 ps
900 flat    func    setup SS, hold FF      +31.0, +8.1 ps      +31.0, +8.1 ps
slices      all     all                    unchanged           unchanged
==========  ======  =====================  ==================  ==================

The worst paths do not pass the new cones, so the small moves come from neighbouring nets that the router took again (the 800 MHz top's wire grew by 596 um to 419,292 um).
Power at TT moved by 0.001 mW (316.535 mW), and the top's IR drop stayed at 1.47%.

From a clean checkout
---------------------

A fresh clone of commit 7bd2000, with an empty ``build/``, ran ``make signoff`` and then ``make signoff-900``.
Each rebuilt both levels of its grade from the RTL, ran the ECO stage, signed off the slice, the released top and the ECO, and ran the own checks on the ECO's layout.
The ECO configurations' rows in ``runs/signoff.csv`` came from one ``--record`` run of each on the working build, whose ECO databases have the same bytes.
The clone then ran the sign-off command with ``--release`` on both ECO configurations.

The base layouts have the checksums of releases 1.0.1 and 1.1, and the ECO's layouts the same in the clone as in the working build:

===================  ================================  ================================
layout               DEF (md5)                         GDS (md5)
===================  ================================  ================================
800 slice            1fde12583832e0cf74789c967f4732c4  34e71ce15a31692c87f2b852f653963d
800 top, released    f37702a1ab8dde322cae96c3886a0c00  22f67576797ff8163ef41f601a1d7dfa
800 top, ECO         643a3d51e501575fd737aceed80948eb  2f39a2949a80208344cd95335f0e8436
900 slice            99d490a0f92ef91e7714b62f54d09d7d  cc81c96da28adc54f08396f76d09de7f
900 top, released    4c5bad9c49eeb9293b3e1851a0d6cb32  421f865c65668b26a0ef29e08df8bb40
900 top, ECO         c8510e502dfc49afbce2982988d8043a  9f9471dee1aa7031c04b774e779bd848
===================  ================================  ================================

=====================  ==========================================  =====================================
configuration          make signoff, make signoff-900              release run
=====================  ==========================================  =====================================
mrc_slice              SIGNOFF PASS, 29 checks                     (release 1.0.1)
petrel_mrc             SIGNOFF PASS, 30 checks                     (release 1.0.1)
petrel_mrc_eco         SIGNOFF PASS, 31 checks                     SIGNOFF PASS, 31 checks, record 19/19
mrc_slice_900          SIGNOFF PASS, 29 checks                     (release 1.1)
petrel_mrc_900         SIGNOFF PASS, 30 checks                     (release 1.1)
petrel_mrc_900_eco     SIGNOFF PASS, 31 checks                     SIGNOFF PASS, 31 checks, record 19/19
=====================  ==========================================  =====================================

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 80 s
    PASS  frozen       7 of 7 items passed, 179 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... synth_cells=16268 power_mw=316.54 period_ns=1.25 setup_slack_ns=0.059925 hold_slack_ns=0.00565 ...
    SIGNOFF PASS petrel_mrc_eco: 31 passed; not applicable: antenna, rebuilt, faults
    figures: ... synth_cells=16238 power_mw=353.37 period_ns=1.1111 setup_slack_ns=0.0205 hold_slack_ns=0.0077 ...
    SIGNOFF PASS petrel_mrc_900_eco: 31 passed; not applicable: antenna, rebuilt, faults


Own checks on the ECO's layouts
-------------------------------

========================================  ============================================================  ===================
check (make target)                       figures on the ECO's layout                                   verdict
========================================  ============================================================  ===================
flat timing, both modes (flat-timing,     800: func setup +30.7 ps (SS), hold +5.9 ps (FF); shift       pass
flat-timing-900)                          setup +869.8 ps, hold +5.9 ps; skew 66.9 ps (SS), 43.9 ps
                                          (FF). 900: func +31.0 / +8.1 ps; shift +733.3 / +8.1 ps;
                                          skew 47.0 / 30.7 ps
flat IR drop (flat-ir, flat-ir-900)       800: VDD 0.956%, VSS 0.756%; 900: VDD 0.945%, VSS 0.775%,     pass
                                          against 2.5% and 1.9%
scan shift (scan-shift-slice,             36 chains, 731 to 1,318 cycles at the top, at both grades     pass
scan-shift-top)
four-state reset (reset-x)                patched RTL and slice netlist, no control output unknown, at  pass
                                          both grades
cells (check-cells)                       SLVT 5.9% of 265,675 (800) and 7.6% of 280,706 (900), slice   pass
                                          utilization 52.8% and 54.5%, channels 12.000 um
feed points (check-power-sources-eco)     the ECO's bump feed points equal the committed ones, at both  pass
                                          grades
correlation (correlation-slice,           on the released stages, as in releases 1.0.1 and 1.1          fail, listed
correlation-top)
hand-off views (views, views-900)         all built from the ECO's layouts; arcs within 1.61 ps at SS   pass, 800 TT listed
                                          and FF (800) and within 1.55 ps at all three corners (900);
                                          the 800 MHz TT arc of m_axis_tready 3.54 ps off as before;
                                          written SDC within 0.46 and 1.21 ps
========================================  ============================================================  ===================

Each check named the ECO's stage (``eco_limit``) or the patched RTL as what it read.
``make signoff`` and ``make signoff-900`` each end with exit 2, from the two correlation scripts alone.

Not done, or open
-----------------

- The first ``--record`` run of the 800 MHz ECO stopped when the cache disk filled up; old trial folders were removed and the run was repeated whole.
- No drawn mutant lands in the limit logic itself. Faults planted by hand in copies of the RTL (skid word not limited, one lane not limited, 0x80 sent as 0x7F, -127 raised as well) were each caught (verification notes).
- The cone analysis matches nets by random simulation; the proof is sign-off's equivalence of the ECO's layout against the patched netlist, which passed at both grades. A planted fault in an edit (one AND5 input moved) stopped the stage's own check; a fault in a logically redundant AO21 term did not, since it changes no value.
- The correlation figures and the 800 MHz views' TT arc miss stay as listed for releases 1.0.1 and 1.1.

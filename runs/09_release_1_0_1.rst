Release 1.0.1
=============

Release 1.0.1 is commit 541e1a6, a maintenance release of the 800 MHz block with the layout of release 1.0.
A fresh clone of it, with an empty ``build/``, ran ``make signoff``, and the sign-off command then ran both levels again with ``--release`` on the layouts that ``make signoff`` had built.

What changed
------------

- The layout scripts in ``flow/`` use OpenROAD's commands and options alone.
  The failing-path table of each stage is written from ``find_timing_paths``, extraction reaches the timer through ``write_spef`` and ``read_spef``, cells' pins are found with ``sta::find_pin``, and design repair moves the SDC's constants off the ports around a plain ``repair_design``.
  The three steps that OpenROAD cannot express (a layer range for single nets, the tree builder's skew and slew bounds, and the re-check of a routed layout) are procs in ``tools/router.tcl`` that say what an OpenROAD-only flow does in their place (tools/README.rst).
- The slice's and the hops' assertions start after 16 cycles of reset (below).
- The integration notes give the cause of the hand-off views' TT arc miss (below).

Same layout
-----------

The first rebuild freed the constant ports outright for the design repair of the scan stitch and global route stages, as the ECO stage does.
The repair then timed the test-mode bypass behind ``test_mode`` and placed one buffer on the channel reset's path (``load_slew6255``) 15 nm away from its place in release 1.0.
The slice came out the same, but the top's layout changed from the scan stitch on:

==================================  ===============  =====================
top, sign-off and own checks        release 1.0      ports freed outright
==================================  ===============  =====================
setup, SS                           +59.4 ps         +78.8 ps
hold, FF                            +5.65 ps         +8.86 ps
gate-level simulation               pass             fail (third seed)
stage slack, clock tree             +1.1 ps          -50.5 ps
stage slack, placement              +66.5 ps         +69.8 ps
==================================  ===============  =====================

Moving the constants to the pins that each port drives keeps the logic behind the ports constant while the port's net is buffered, which is what the router's own option did.
With that, both levels' final DEF and GDS have the checksums of release 1.0:

==============  ================================  ================================
level           DEF (md5)                         GDS (md5)
==============  ================================  ================================
mrc_slice       1fde12583832e0cf74789c967f4732c4  34e71ce15a31692c87f2b852f653963d
petrel_mrc      f37702a1ab8dde322cae96c3886a0c00  22f67576797ff8163ef41f601a1d7dfa
==============  ================================  ================================

Assertions from a random start
------------------------------

The changed top's netlist failed gate-level simulation from sign-off's third random start, in every run, at 3 ns:

.. code-block:: text

    fail final/test=workload: fails from seed3: %Error: mrc_slice.sv:468: Assertion failed in
      petrel_mrc_tb.dut.u_u_slice_1: tap loads from both buses in one cycle

The checks in ``mrc_slice`` and ``mrc_hop`` started once a reset had been seen for one cycle.
From a random start the reset synchronizer and the hop stages hold up to 11 cycles of random values, so slice 1 saw a one-cycle reset while its bus inputs were still random.
The checks now wait for 16 cycles of reset, less than the 32 cycles that the interface specification asks of every reset.
The assertions are simulation code, and both synthesized netlists are unchanged by it.
With the change, the same netlist passed all 14 gate-level runs.
The release 1.0 netlist had passed only because its random draw happened to miss the window.

Views
-----

The views' arc check still misses at TT on the falling setup arc of ``m_axis_tready``.
The cause lies in the router's model writer, which leaves out a late path through a cell's arc from one output to another (a full adder's ``CON`` to ``SN``), and takes the next register, 3.54 ps earlier (integration notes, Checks of the views).
No input of the session changes it, and OpenSTA's own writer counts the path.

Sign-off
--------

=================  ===========================================  ============================================
level              make signoff (clean checkout)                release run
=================  ===========================================  ============================================
mrc_slice          SIGNOFF PASS, 29 checks passed               SIGNOFF PASS, 29 checks passed
petrel_mrc         SIGNOFF PASS, 30 checks passed               SIGNOFF PASS, 30 checks passed
=================  ===========================================  ============================================

The top's release run also passed its record check, 19 of 19 items against runs/signoff.csv.

.. code-block:: text

    figures: ... synth_cells=26654 die_area_um2=13843 ... power_mw=38.206 period_ns=1.25 setup_slack_ns=0.048582 hold_slack_ns=0.008612 ...
    SIGNOFF PASS mrc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... synth_cells=15899 die_area_um2=1.4317e+05 ... power_mw=316.53 period_ns=1.25 setup_slack_ns=0.059449 hold_slack_ns=0.00565 ...
    SIGNOFF PASS petrel_mrc: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure equals release 1.0's, the coverage (slice 99.3% of lines and 99.0% of branches, top 99.1% and 98.9%) and the mutants (slice 30 of 30 and 19 of 20, top 29 of 30 and 20 of 20, with the same survivors) included.

Own checks
----------

========================================  ==========================================================  ========
check (make target)                       figures                                                     verdict
========================================  ==========================================================  ========
flat timing, both modes                   func setup +30.7 ps (SS), hold +5.9 ps (FF); shift setup    pass
(``flat-timing``)                         +869.8 ps, hold +5.9 ps; skew 66.9 ps (SS), 43.9 ps (FF)
flat IR drop (``flat-ir``)                VDD 0.956%, VSS 0.756%, against 2.5% and 1.9%               pass
scan shift (``scan-shift-slice``,         36 chains, 731 to 1,318 cycles at the top                   pass
``scan-shift-top``)
four-state reset (``reset-x``)            RTL and slice netlist, no control output unknown            pass
cells (``check-cells``)                   SLVT 5.9% of 265,643 cells, slice utilization 52.8%,        pass
                                          channels 12.000 um
correlation (``correlation-slice``,       wire capacitance 62.6% and 36.0% within 10%; stage slack    fail
``correlation-top``)                      within 35.8 ps (slice), top placement +66.5 ps
hand-off views (``make views``)           all built; SDC within the bound; arcs within 1.6 ps at SS   fail
                                          and FF, TT's ``m_axis_tready`` fall setup 3.54 ps off
========================================  ==========================================================  ========

``make signoff`` took 39 minutes and ends with exit status 2, because the two correlation scripts fail.

Open
----

- Wire-capacitance correlation: 36.0% of the top's and 62.6% of the slice's nets within 10%, against 90% (signoff/pending).
- Stage-slack correlation at the top: the placement stage 66.5 ps above sign-off, against 40 ps (signoff/pending).
- The hand-off views' arc check at TT, from the router's model writer (above).

Release 2.1.1: release 2.1 merged back, and the views' timing models
====================================================================

Release 2.1.1 changes no layout.
Its 800 and 900 MHz layouts are release 2.1's, rebuilt byte for byte from release 2.1's own commit, and it brings the mainline to where the next base and the narrow derivative start from.
Firmware sees nothing new: the STATUS revision reads 0x21, on an OK STATUS only, as in release 2.1.

Release 2.1.1 is commit 005e66c, which holds this record.
The release rebuilds below ran in the working checkout at commits 1ac05cf to d8b5449, whose Makefile's release targets are unchanged since 1ac05cf, each grade's release folder holding a fresh ``git archive`` of commit 23f9eb0.

What changed
------------

- The mainline RTL, bench, interface specification and design files take release 2.1's function: the response queue's STATUS select of bits 15:8 is gated with the OK code, and the bench holds release 2.1's cases (BAD_OPCODE for 0x49, 0x89 and 0xC9, a two-word STATUS, bits 15:8 checked in every response and event, run ``revision``). The patch, its copy in ``build/eco`` and release 2.1's edit lists, patched design files and metal configurations leave the mainline; they live in release 2.1's commit.
- The revision is the macro ``MRC_REVISION``, set under ``defines`` in every top design file (0x21 in all three), with no fallback in the RTL; the bench expects the value of its own ``EXPECTED_REVISION`` from the bench defines (design review, N1). Synthesis, the equivalence reference and the four-state runs take the design file's defines.
- ``make signoff`` and ``make signoff-900`` rebuild releases 2.0 and 2.1 from commit 23f9eb0 in a folder of each grade (``build/release_2_1``, ``build/900/release_2_1``) with that commit's own ``make signoff``, then ``make check-release`` holds the bases and the ECO'd tops to ``releases/release_2_0.md5`` and ``releases/release_2_1.md5`` (N2). The mainline's flow scripts and RTL can change from here without touching a released layout.
- The hand-off views are rebuilt from the release folder's layouts. OpenSTA's timing-model writer was tried for the top's Liberty (N3) and kept as a comparison target, ``make views-model-sta``; the hand-off keeps the router's model (below).
- Whole runs of ``make signoff-narrow`` write to ``build/narrow/signoff_runs``, which the project's own checks read, and a run made by hand keeps ``build/signoff`` (below).
- The global-route stage reports its worst slack after each step (``global_route/steps.txt``), and a level's settings can run the stage's electrical repair at placement and after the tree (N5, used by the narrow derivative).

Releases 2.0 and 2.1 from their commit
--------------------------------------

Both grades rebuild every file that the checksums hold.

====================================================  ================================  ================================
file                                                  800 MHz                           900 MHz
====================================================  ================================  ================================
slice final DEF, GDS (release 2.0)                    abaa3e2a, 1f6bae02: OK            299dd5ce, da27431b: OK
top final DEF, GDS (release 2.0)                      9b8724a9, 4cd8ad6d: OK            f904df58, 4453e03d: OK
top metal ECO DEF, GDS (release 2.1)                  50d6892b, edce5230: OK            26051515, ebd0db96: OK
====================================================  ================================  ================================

``make check-release-fails`` changes one digit of the ECO'd top's DEF checksum and must fail, and does.
In each folder release 2.1's ``make signoff`` gave SIGNOFF PASS for the slice (28 checks), the base top (29) and the metal ECO (30), with the lock check not applicable because the folder has no locked files beside it; the mainline's lock check holds the same limits files.
The metal ECO's equivalence proof passed, and the own checks passed on the ECO's layout as in release 2.1: at 800 MHz flat timing +37.6 ps setup (SS) and +7.5 ps hold (FF) in both modes, skew 61.1 ps (SS) and 39.4 ps (FF), flat IR 0.865% VDD and 0.747% VSS, scan shift through all 36 chains, the four-state reset check, check-cells and check-spares.
At 900 MHz: flat timing +8.3 ps setup and +8.3 ps hold in both modes, skew 72.9 ps (SS) and 44.5 ps (FF), flat IR 0.944% VDD and 0.774% VSS, and the same scan, reset, cell and spare checks passed.
These are release 2.1's figures to the digit.
Both makes then stop on the correlation scripts alone, whose misses are listed in ``signoff/pending`` with release 2.0's figures.

``make signoff`` then ran again on a clean clone at commit bba9984 with an empty ``build/``: the same three SIGNOFF PASS verdicts, the equivalence proof, the own checks with the same figures, and ``check-release`` with all six checksums OK.

Revision define and planted faults
----------------------------------

====================================  =====================================================================
target                                result (800 MHz; the same at 900 MHz and for the derivative)
====================================  =====================================================================
``make bench``                        9 of 9 runs pass, 722,200 cycles in all, as release 2.1's copy
``make revision-define-fails``        a design file without ``MRC_REVISION`` stops the design check and
                                      the bench build on the undefined macro
``make bench-revision-fault``         the bench told to expect 0x22 fails all 9 runs with
                                      "revision 21, expected 22"
``make bench-code-gate-fault``        release 2.0's select (the code gate taken out) fails all 9 runs
                                      with "revision 21, expected 00"
mutants and coverage (top)            29 of 30 and 20 of 20; lines 99.1%, branches 98.9%
====================================  =====================================================================

Release 2.1's two planted faults moved as follows.
2.0's select against the 2.1 bench is now ``bench-code-gate-fault``, on a copy of the mainline RTL with the mainline bench.
The 2.0 bench against 2.1's revision no longer means anything, because the bench holds no revision of its own; the define mismatch of ``bench-revision-fault`` takes its place.
Mutant 12 (``u_east.final_pass``) survives as before.

Views and the timing models
---------------------------

``make views`` and ``make views-900`` on the release folders' layouts give a LEF, slice views, GDS of both levels, netlist, six SPEFs and both SDCs equal byte for byte to release 2.1's views.
The arc check with the router's Liberty reads as in release 2.1:

.. code-block:: text

   compare_views: build/views/petrel_mrc_slow.lib against build/views/work/ports_slow.txt, bound 3.0 ps
   FAIL input m_axis_tready fall setup: view -211.67 ps, block -208.51 ps
   FAIL input m_axis_tready rise setup: view -215.37 ps, block -210.64 ps

TT and FF pass at 800 MHz, and all three corners at 900 MHz.
OpenSTA's writer, given the same netlist, SPEF and SDC one corner a session, counts the path through the full adder's arc from ``CON`` to ``SN`` that the router's writer leaves out, and agrees with OpenSTA's own timing of the block within 0.01 ps.
But it sets the SDC's derates aside and writes the latest path to each output alone, so 813 to 819 of the 1,088 arcs miss at every corner of both grades:

=============================  ========  ========  ========  ========  ========  ========
OpenSTA's model less block     800 SS    800 TT    800 FF    900 SS    900 TT    900 FF
=============================  ========  ========  ========  ========  ========  ========
input setup                    -55.90    -40.84    -32.48    -52.51    -39.21    -31.82
input hold                     -58.54    -42.77    -33.40    -47.29    -34.80    -27.86
clock-to-output late           -5.42     -3.73     -2.84     -6.13     -4.34     -3.37
clock-to-output early          142.49    99.43     74.47     97.04     65.30     49.23
=============================  ========  ========  ========  ========  ========  ========

Each of these errors is optimistic for the SoC, by far more than the router's 4.73 ps on one port, so the hand-off keeps the router's model and ``views_model_arcs`` stays open with both writers' causes.
The slice's model stays the router's in any case, because every top build reads it.

Runs side by side
-----------------

In release 2.1 the 900 MHz flat IR check failed on a missing power file: it reads the instance power of the top's whole sign-off run from ``build/signoff/petrel_mrc_900_metal``, and a release run of that configuration, started by hand during ``make signoff-900``, had emptied the folder.
The cause is one folder shared by two runs.
From this release ``make signoff-narrow`` gives its whole runs folders of their own with ``--out build/narrow/signoff_runs/NAME``, the project's checks read there (``SIGNOFF_RUNS``), and the top's configuration names the slice's report through the variable ``runs``, which the make sets to the same folder; runs made by hand keep ``build/signoff``.
The released grades run in release folders of their own, one per grade, which share no file with each other or with the mainline's build.

The global-route stage, step by step
------------------------------------

Release 2.0's top reads low at placement and after the tree because the global-route stage lifts it past both.
Run again with the mainline's ``flow/global_route.tcl`` on the release folder's database before global routing, the stage reproduces release 2.0's figures exactly and shows where the lift comes from (worst setup at SS, ps):

=======================  ==========  ==========
after                    800 MHz     900 MHz
=======================  ==========  ==========
first global route       +32.4       +1.2
electrical repair        +1.7        -358.2
setup repair             +114.4      +46.1
hold repair              +114.3      +8.3
slew margin repair       +114.3      -36.8
second global route      +100.8      -57.9
=======================  ==========  ==========

The electrical repair on the routed parasitics inserts 7,915 buffers and leaves one endpoint (``det_valid``) at +1.7 ps, below the stage's 10 ps margin.
The router's setup repair then resizes cells across the whole design before detailed routing, not on the failing path alone (462 cells, 234 up and 209 to another threshold voltage), and every path gains.
At placement (+24.1 ps against a 0 ps margin) and after the tree (+56.4 ps against 15 ps) no endpoint was below its margin, so no such repair ran there.
The plan took the electrical repair for the cause; it only triggers the lift.
The narrow derivative carries the planned attempt, the same electrical repair at placement and after the tree (runs/16_narrow_derivative.rst).

Landing checks
--------------

The CI dry run (``.ci/run`` on a clean clone with an empty HOME), with the narrow derivative's group beside the others, passed all 30 steps in 648 s at commit 005e66c and in 472 s at c4e1412.

What failed or went unchecked
-----------------------------

- The correlation misses stand as in release 2.0 (``signoff/pending``), and ``views_model_arcs`` stays open.
- The 900 MHz rebuild ran in the working checkout only; its release folder is a fresh archive of commit 23f9eb0 with its own empty build, which is what a clean clone's ``make signoff-900`` runs.
- Two 800 MHz bench runs took 42.3 and 44.3 s together at a load of 20 to 29 on 15 cores, over the 40 s that the sign-off notes ask for; at low load release 2.1's took 28.4 s.

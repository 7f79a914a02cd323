Release 3.1: command and reset mends
====================================

Release 3.1 is release 3.0 with three RTL mends, laid out again at both levels, and the revision 0x31.
A refused command keeps its refusal code whatever its length, a held channel reset no longer stops the command path, and a side of the capture FIFO that is not reset itself still resumes from zero pointers (design specification, Release 3.1).
The slice's RTL did not change, and its layout rebuilt byte for byte equal to release 3.0's; the top was synthesized and laid out again.
Both levels give SIGNOFF PASS and pass their release runs, and the project's own checks pass on the new layouts.
Release 3.1 is commit 1e92587, which added this record.

The figures come from the working build: the layout stages of both levels, the whole sign-off runs of ``mrc_slice`` and ``petrel_mrc`` from ``make signoff`` (the top's again with ``--record``), the project's own checks and ``make views``.
Power, timing and IR figures rest on the SRAM's typical-only view and are estimates.

The defects
-----------

Each defect was seen at the ports of the 3.0 RTL, and each test below failed there before the mend (verification notes, Release 3.1):

- The parser checked a packet's length on its header word before the opcode's refusal, so a refused command cut or lengthened at its header got LENGTH, and only the loader's start unmarked a track. Bench run ``refusals``: ``LOAD_DECISIONS of track 3, header alone: expected response 83 BAD_ARGUMENT, got 8303000000000000 (LENGTH)``.
- With ``ch_rst_n`` held, the core side of the FIFO handshake waited in WAITING for a channel side that never became ready, so the input buffer, which opened only on a running FIFO, stayed closed after ``rst_n``, and a CAPTURE waited for the FIFO with no way out. Bench run ``channel_held``: ``CAPTURE of a valid read with ch_rst_n held: no response after 150 cycles``.
- A side that powered up in WAITING with no reset of its own went to RUN without passing CLEARED and kept its pointers. ``make fifo-start``, start state 1: ``write pointer after the handshake: binary 13, Gray 1001, expected zero`` and ``capture end: no capture-end event 2000 clk cycles after the sector``; start states 2 and 3 ended OK with every word of the read wrong.

The mends: refusals are decided per opcode ahead of the length checks, and a LOAD_DECISIONS with LENGTH on its header clears its track's mark; the core handshake flags that it waits for a channel side in reset, the input buffer opens on that flag, and a CAPTURE waits 31 cycles of it and is then refused with NOT_READY; each side holds its pointers at zero in WAITING as in CLEARED.
A CAPTURE sent in the first cycle after ``ch_rst_n`` rises, which the ``resets`` and late-reset runs send, is still armed, because the core side sees the release within about 10 cycles.
An immediate refusal, tried first, failed those three runs with NOT_READY.

The first layout
----------------

The first 3.1 top met sign-off's timing (setup +15.2 ps from ``u_slice_2/tap_data[1]``, hold +7.8 ps at FF), but two of the project's checks failed on it:

.. code-block:: text

   FLAT: shift fast  hold  wns     -5.3 ps  tns       -8.5 ps  failing      2  FAIL
         -5.3 ps  rst_n to u_core_reset_sync.stage_1$_DFF_PN0_/RESETN
   PNR: port cones: m_axis_tready reaches 1 cells with two outputs, first _26772_ (FAx1_ASAP7_75t_R)

Sign-off read the same removal check at +0.9 ps.
The shift-mode hold stage had left it at its 5 ps margin at the placement estimate, with two delay cells, and routing took the rest.
That stage now gives the removal checks at the reset synchronizers a margin of their own, 15 ps (flow notes, Stages).
In the released top they read +8.4 ps at FF in sign-off and +7.1 ps in flat timing.

Synthesis of the new top had merged the response queue's select between its two next counts into a full adder, whose carry input ``m_axis_tready`` then reached.
The queue now counts its entries in a thermometer code and shifts it, so no adder is left to merge, and ``make check-port-cones`` finds none of 133 inputs reaching a two-output cell.
The queue's change also gave the worst setup path more room: it is ``m_axis_tready`` into the fill register at +38.8 ps, against +20.2 ps in release 3.0.

The released top's global-route stage:

.. code-block:: text

   PNR: global route: setup repair on 6 paths below the margin, 81 cells free, 43800 held
   global route         slow  setup     -3.5 ps  hold  12.6 ps
   repair_design        slow  setup   -105.9 ps  hold  12.6 ps  cells: 3779 resized, 10060 added, 0 removed
   setup repair         slow  setup     52.4 ps  hold  12.6 ps  cells: 33 resized, 44 added, 41 removed
   second global route  slow  setup      8.2 ps  hold  30.6 ps

Sign-off
--------

==============================  ==================  ==================  ==================  ==================
figure                          slice 3.0           slice 3.1           top 3.0             top 3.1
==============================  ==================  ==================  ==================  ==================
power, TT, workload             19.33 mW            19.33 mW            165.80 mW           165.82 mW
setup, SS                       +52.8 ps            +52.8 ps            +20.2 ps            +38.8 ps
hold, FF (both modes)           +9.7 ps             +9.7 ps             +6.5 ps             +8.4 ps
IR drop, VDD / VSS              0.17 / 0.15%        0.17 / 0.15%        0.75 / 0.68%        0.75 / 0.68%
synthesized cells               27,078              27,078              16,058              16,315
bench runs                      9                   11                  9                   11
coverage, lines / branches      99.3 / 99.0%        99.3 / 99.0%        99.1 / 98.9%        98.9 / 98.8%
mutants, all / control          30 / 18             30 / 18             29 / 20             29 / 20
==============================  ==================  ==================  ==================  ==================

The slice's whole run and its ``--release`` run passed 29 checks each.
The top's first whole run passed 29 checks and failed the record alone, whose excepted endpoints (481 in release 3.0) now read 486; the run with ``--record`` wrote the 3.1 figures to ``runs/signoff.csv`` and gave SIGNOFF PASS with 29 checks, and its ``--release`` run passed all 30 (runs/excerpts/mrc_slice_signoff.txt and petrel_mrc_signoff.txt).
The top's hold figure is the shift mode's removal check at ``u_core_reset_sync.stage_2``; the functional hold is +9.7 ps.
The top's surviving mutant is the east end's final-pass flag, as in every release since 1.0, now numbered 13 (verification notes, Not checked).

Own checks
----------

- flat timing: setup +42.5 ps at SS and hold +9.8 ps at FF in the functional mode, +876.2 and +7.1 ps in the shift mode; flat skew 40.4 ps at SS over 31,225 clock pins and 30.6 ps at FF
- flat IR: 0.551% VDD and 0.478% VSS over both levels at 165.8 mW
- scan shift: 4 chains of 837 to 838 flops in the slice and 36 chains of 739 to 1,342 at the top, every bit back
- four-state reset check: 563 cycles at the top, 202 in the slice; capture FIFO start states 1 to 3 pass
- cells: SLVT 6.8% of 273,948 standard cells (slice 6.5%, top 9.4%), slice utilization 53.1% (56.7% with spares and decap), all seven channels 12.000 um
- spares: 150 a slice and 503 at the top, none used, farthest register 33.0 um in the slice and 35.2 um at the top (26.1 um on ``ch_clk``); 2,963 and 13,720 decap cells
- floorplan, bank gates and port cones pass; ``make check-layouts`` holds the four layouts to ``releases/release_3_1.md5``
- from a clean clone of commit 1e92587 with an empty build folder, ``make final-slice views-slice final-top check-layouts`` rebuilt all four layouts byte for byte in about ten minutes
- CI from a clean clone of commit d3d695e, whose sources and scripts are 1e92587's, with an empty HOME (``.ci/run``): 33 of 33 steps passed, 1,311 s of checks beside a running sign-off run
- views: the arc check passes at SS, TT and FF, every compared arc within 1.88 ps of the block (269 of 275 ports)

Correlation:

============  =====================================  =====================================
stage         slice, less margin against sign-off    top, less margin against sign-off
============  =====================================  =====================================
placement     -22.6 ps                               +68.7 ps
tree          -37.7 ps                               +4.9 ps
global route  -31.3 ps                               -40.6 ps
route         -8.9 ps                                +8.3 ps
ECO           -10.3 ps                               -1.6 ps
============  =====================================  =====================================

The slice's figures are release 3.0's, as its layout is.
The top's placement stage reads 28.7 ps beyond the 40 ps band, for the cause that the pending list gives since release 3.0, and its global-route stage 0.6 ps beyond: that stage's estimate after its second global route, +8.2 ps, lies under the 10 ps margin it carries, while sign-off gained on the response queue's path.
The wire capacitance is within 10% on 60.8% of the slice's 2,741 and 38.0% of the top's 9,718 nets over 20 um.
Both rows stay in ``signoff/pending`` with the 3.1 figures.

What failed or went unchecked
-----------------------------

- The first 3.1 top failed flat timing in the shift mode and the port-cone check (above).
- A first ``--record`` run was started into the folder that the running own checks read, and stopped; the flat IR and top correlation checks of that ``make signoff`` then found no top report and were run again after the record run.
- The bench's runs take 48 to 50 s, over the 40 s its notes ask for.
- The start-state defect is reached only by ``make fifo-start``, which deposits the state, and by sign-off's gate-level runs from random starts; no port sequence from the simulator's start reaches it (verification notes, Release 3.1).

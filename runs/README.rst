Runs
====

One line for each run that decided something; the records beside this table give the paths, the diagnosis and the figures before and after.
Timing is at SS with 5% OCV, hold at FF; the SRAM view is typical only, so the timing figures are estimates.

======================================  ===============  ==========  ==========  ==========  ===========  =====  ==========  ===============
run                                     stage reached    WNS (ps)    TNS (ps)    hold (ps)   overflow     DRC    cells       area (um2)
======================================  ===============  ==========  ==========  ==========  ===========  =====  ==========  ===============
slice, first synthesis, P = 5           synthesis        -126.2      -           -           -            -      30,675      -
slice, first synthesis, P = 4           synthesis        -106.6      -           -           -            -      27,052      -
slice, synthesis with margin            synthesis        +0.1 est.   -           -           -            -      26,662      -
slice, first placement, P = 5           placement        0           0           -           -            -      -           14,845
top, first placement                    placement        -160.0      -1,702.5    -           -            -      -           143,168
top, scan pipeline and reset layers     placement        +119.2      0           -           -            -      -           143,168
slice, to GDS                           sign-off         +37.0       0           +9.7        0            0      30,019      13,843
top, to GDS                             sign-off         +32.5       0           +4.6        0            0      15,627 syn  143,168
slice, pin-channel density cap          sign-off         +48.6       0           +8.6        0            0      29,340      13,843
top, channel flops in the RTL           sign-off         +62.1       0           +8.6        0            0      15,899 syn  143,168
top, closure (grid, ECO, hold cells)    sign-off         +59.4       0           +5.65       0            0      15,899 syn  143,168
top, constant ports freed outright      sign-off         +78.8       0           +8.86       0            0      15,899 syn  143,168
release 1.0.1, both levels as 1.0       sign-off         +59.4       0           +5.65       0            0      15,899 syn  143,168
900 MHz slice, first layout (trial)     sign-off slack   +43.7       0           +9.6        0            0      28,181 syn  13,843
900 MHz top, first layout (trial)       sign-off slack   +8.2        0           +6.2        0            0      15,833 syn  143,168
900 MHz top, D pins to func (trial)     sign-off slack   +22.9       0           +6.5        0            0      15,833 syn  143,168
release 1.1, 900 MHz slice              sign-off         +49.4       0           +9.1        0            0      28,173 syn  13,843
release 1.1, 900 MHz top                sign-off         +20.6       0           +7.7        0            0      16,246 syn  143,168
release 1.2, ECO on the 800 MHz top     sign-off         +59.9       0           +5.65       0            0      16,268 syn  143,168
release 1.2, ECO on the 900 MHz top     sign-off         +20.5       0           +7.7        0            0      16,238 syn  143,168
2.0 first build, 800 MHz (trial)        flat timing      +35.8       0           -9.7        0            0      15,973 syn  143,168
2.0 banks on nearest leaf (trial)       flat timing      +40.1       0           -4.3        0            0      15,973 syn  143,168
release 2.0, 800 MHz slice              sign-off         +53.4       0           +9.1        0            0      26,654 syn  13,843
release 2.0, 800 MHz top                sign-off         +95.2       0           +7.3        0            0      15,965 syn  143,168
release 2.0, 900 MHz slice              sign-off         +29.0       0           +9.1        0            0      28,173 syn  13,843
release 2.0, 900 MHz top                sign-off         +12.8       0           +8.1        0            0      16,268 syn  143,168
release 2.1, metal ECO, 800 MHz top     sign-off         +93.9       0           +7.3        0            0      16,034 syn  143,168
release 2.1, metal ECO, 900 MHz top     sign-off         +12.3       0           +8.1        0            0      16,007 syn  143,168
narrow derivative, slice                sign-off         +58.2       0           +9.4        0            0      26,654 syn  13,880
narrow derivative, top                  sign-off         +126.0      0           +8.9        0            0      16,329 syn  146,623
3.0 top, first (bank gates)             sign-off         +14.4       0           +6.7        0            0      15,987 syn  143,168
3.0 top, recovery at the ECO            sign-off         -19.4       -19.4       -           0            0      16,058 syn  143,168
3.0 slice, released                     sign-off         +52.8       0           +9.7        0            0      27,078 syn  13,843
3.0 top, released                       sign-off         +20.2       0           +6.5        0            0      16,058 syn  143,168
3.1 top, first                          sign-off slack   +15.2       0           +0.9        0            -      16,073 syn  143,168
3.1 slice, released (3.0's layout)      sign-off         +52.8       0           +9.7        0            0      27,078 syn  13,843
3.1 top, released                       sign-off         +38.8       0           +8.4        0            0      16,315 syn  143,168
======================================  ===============  ==========  ==========  ==========  ===========  =====  ==========  ===============

Records:

- 01_first_synthesis.rst: cell counts and the choice of four positions a cycle
- 02_first_placement.rst: both levels placed, and the scan ports across the top
- 03_slice_to_gds.rst: the slice's clock tree, routing and first sign-off
- 04_wire_capacitance_correlation.rst: why the capacitance estimate misses, and a trial set-up
- 05_top_to_gds.rst: the top's clock distribution, routing, flat timing and first sign-off
- 06_rebuild_and_freeze.rst: both levels rebuilt from the current RTL, the slice's pin-channel density cap, the channel flops in the RTL, estimates with the extraction rules, and the RTL freeze
- 07_closure.rst: the ECO stage, the top's stage slack, its supply grid and IR drop, the shift-mode hold cells on the reset path, and the wire-capacitance attempts
- 08_release.rst: make signoff from a clean checkout and the release runs of both levels
- 09_release_1_0_1.rst: the layout scripts on OpenROAD's commands with the same layout, the assertions' start after a random start, and release 1.0.1
- 10_900_first_layout.rst: the 900 MHz grade's first layout, its worst paths by class, and the shift-mode hold cells on the controller inputs
- 11_release_1_1.rst: the 900 MHz grade from a clean checkout, its record and release runs, and the 800 MHz grade signed off again from the same commit
- 12_release_1_2.rst: the detector range limit as a functional ECO on both grades' released tops, where it sits, the changed cones, the frozen figures and the slack before and after
- 13_release_2_0.rst: the second base of both grades with spare cells, revision cells and decap, the banks' clock and the top's pins, the sign-off figures against release 1.2, the pin comparison and the checksums
- 14_release_2_1.rst: the metal-only ECO of both grades (revision 0x21 on an OK STATUS only): edits, spares, wiring and layers, equivalence and cones, the touched paths' slack, the own checks, views and the model writer's omission behind the views' arc miss
- 15_release_2_1_1.rst: releases 2.0 and 2.1 rebuilt from release 2.1's commit with their checksums, release 2.1's function and the revision define in the mainline, OpenSTA's timing models against the router's, runs side by side, and the global-route stage step by step
- 16_narrow_derivative.rst: the narrow derivative's two levels: the slice's bank columns and gaps, the top's outline, east gap and pin plan, the lifted placement regions, the stage figures against release 2.0, the correlation's fourth attempt with the global-route stage's steps, the views and the thin IR share
- 17_release_3_0.rst: release 3.0, the banks and the slice's datapath clocked only when they load: power by group before and after, the tree stage's bank gates, the ports that reached an adder, the global-route stage's setup repair on failing paths only, the router's power recovery, sign-off, own checks, correlation and views
- 18_release_3_1.rst: release 3.1, three RTL mends (refusal codes, a held channel reset, FIFO pointers after one reset alone) and the top laid out again: the defects and their tests, the first layout's shift-mode removal and port-cone misses, sign-off, own checks, correlation and views

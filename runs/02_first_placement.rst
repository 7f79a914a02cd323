First placement of both levels
==============================

Both levels were placed with the trial netlists: the slice at POSITIONS = 5 first, then again at 4 after the size decision (runs/, first synthesis).
Timing is at SS with ideal clocks and the per-layer RC of the technology set-up; the SRAM has a typical-only view, so these are estimates.

Slice
-----

The first outline (92.88 x 159.84 um) was sized for 30,675 cells at P = 5.
At P = 4 the same outline gave 46.7% utilization, so the height was cut to 149.04 um (552 rows), which gives 52.4% by the specification's definition and 71.7% as sign-off's utilisation_pct.
The facing bank pairs and the 12 um pin channels are unchanged.
The band between the macro halves placed at 59.1% density (P = 5), so the planned pin-channel placement of the read and window registers (design-review fault R5) holds.

Top
---

The top is 911.088 x 157.140 um (143,168 um2, 5.8 times as wide as tall), with the slices at x = 52.032 + 104.880k and every channel exactly 12.000 um.

The first placement missed clk by 160 ps:

.. code-block:: text

   u_slice_7 -> scan_out[28]         -160.0 ps   880 um, 19 buffers
   u_slice_7 -> scan_out[24]         -128.7 ps
   scan_in[2] -> u_slice_7           -53.6 ps
   rst_n -> det_valid                -39.8 ps    through the east reset synchronizer

The scan ports must meet 40% of the period in functional mode too, and the west edge is 880 um from slice 7.
We added scan pipeline flops by location at the stitch, one per channel crossed (k+1 on the way into slice k and k+2 on the way out), 320 in all, so no segment crosses more than one slice.
The first try still failed by 493 ps, because timing-driven placement had already strung repeaters from each port to its slice; the stitch now removes them first.
The six nets from rst_n to det_valid are routed on M6 and M7.

==============================  ======================  ====================
figure                          before                  after
==============================  ======================  ====================
clk WNS, TNS                    -160.0 ps, -1,702.5 ps  +119.2 ps, 0
failing endpoints               25 of 8,863             0 of 9,267
ch_clk WNS                      met                     +223.8 ps
rst_n to det_valid              -39.8 ps                +209.3 ps
==============================  ======================  ====================

Chains after the stitch: slice chains of 833 to 848 flops with their pipeline stages, the top's own chains of 731 (ch_clk) and 1,317 to 1,318 (clk), all within 1,500.

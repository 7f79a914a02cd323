First synthesis and the choice of POSITIONS
===========================================

The slice was synthesized at the SS corner with LVT and RVT, registers kept, at POSITIONS = 5 and 4 from the same RTL (commit e758343, the package constant alone changed).

=========  ======  =========  ===========================  =========================
POSITIONS  cells   registers  worst slack, ideal clocks    note
=========  ======  =========  ===========================  =========================
5          30,675  3,284      -126.2 ps                    planned value
4          27,052  3,331      -106.6 ps                    chosen
=========  ======  =========  ===========================  =========================

The specification plans about 26,000 cells a slice and accepts 4 to 6 positions a cycle.
At P = 5 the slice came out 18% over the estimate, mostly in the 40 gradients and tap updates (about 13,200 cells against 7,000 planned), and P = 4 comes nearest the planned size.
A pass then takes 1,120 groups, and the bench's pass time of 1,158 cycles gives a pass_time_ratio of 1.034 against the limit of 1.05.
The output time does not depend on P, since the detector takes four samples a cycle either way.

Both worst paths were stage C, from a tap register through the carry-save tree and the 19-bit adder to the error register.

After the synthesis script gained high effort and a 5% late derate as its stage margin, the counts at P = 4 were:

===========  ======  =========  =====================================  =========================
level        cells   registers  worst slack, layout estimate           worst slack, ideal clocks
===========  ======  =========  =====================================  =========================
mrc_slice    26,662  3,323      +0.1 ps                                -40.6 ps
petrel_mrc   16,044  4,718      +2.6 ps                                -102.3 ps
===========  ======  =========  =====================================  =========================

The top's own logic is 15% over its estimate of 14,000 cells, mostly in the east end's output FIFO (3,700 cells), the response queue (2,800) and the nine hops (3,500).
At P = 4 the block holds about 8 x 26,700 + 16,000 = 229,600 cells before layout, against the planned 222,000.

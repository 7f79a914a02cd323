The 900 MHz grade's first layout
================================

The first 900 MHz layout used the released flow unchanged, with only the grade's constraints: ``clk`` at 1,111.1 ps, 33.3 ps of setup uncertainty, and the crossings, the reset inputs and the functional scan ports scaled with the period.
Both levels went from synthesis to the ECO stage in trial folders, and the sign-off command timed each level (``--only slack``).

Synthesis at the faster clock
-----------------------------

Synthesis maps for its target, so the same RTL came out faster rather than slower.
The slice grew from 26,662 to 28,181 cells, mostly by taking LVT where RVT had served (8,033 LVT cells against 4,486), and its layout estimate rose from +0.1 to +5.8 ps.
The top's own logic came out at 15,833 cells with an estimate of -31.4 ps, on three output paths from the core reset synchronizer and the hop buses, which placement repaired.
No stage needed SLVT beyond what repair picks, and SLVT stayed near 6% of the slice's cells.

Worst paths by class
--------------------

The worst 200 setup ends of each level after global route, at SS on the placement estimate, fell into these classes:

=============  ===============================================================  =====  =========
level          class (start to end)                                             ends   worst
=============  ===============================================================  =====  =========
slice          taps to the canceller error (stage C sum)                        107    +14.4 ps
slice          canceller error to the gradient                                  24     +23.3 ps
slice          window decisions (``c_plus``, ``c_minus``) to the error          42     +27.1 ps
slice          canceller error to the weighting products                        17     +30.6 ps
slice          control and window offsets, gradient, weights                    10     +33.6 ps
top            ``s_axis_tdata`` to the input buffer                             127    +25.1 ps
top            ``s_axis_tvalid`` to the input buffer's pointers and ready       2      +24.7 ps
top            ``m_axis_tready`` to the response queue                          55     +31.5 ps
top            result hop to the next hop (``res_out_data``)                    1      +45.2 ps
=============  ===============================================================  =====  =========

Every class met its stage margin.
The SRAM read into the sums, the detector ports and the capture broadcast did not reach the worst 200 at either level.
Inside the slice the taps and the neighbour decisions into the stage C sum bind, as the architecture plan predicted, with about 15 ps to spare before routing and 28 ps after it.

At the top the controller inputs bind, as they did in release 1.0.
Flat timing of both routed levels put the same class first:

.. code-block:: text

    CLASS setup    2 worst     5.8  m_axis_tready -> u_response_queue.count[*]$_DFF_P_/D
    CLASS setup   99 worst     8.3  s_axis_tdata[*] -> u_input_buffer.data[*][*]$_DFFE_PP_/D
    CLASS setup    1 worst     9.3  s_axis_tvalid -> u_input_buffer.in_ready$_DFF_P_/D

Shift-mode hold cells on the controller inputs
----------------------------------------------

The top's scan-shift hold stage added 140 cells, under dont_touch.
Most went onto scan inputs (``SI``), as intended, but 18 went onto functional D pins, on the response queue's count and tap registers and the input buffer's data, which are the paths above.

The cause is a check, not a path.
In shift the scan enable selects ``SI`` on every scan flop, so nothing on D is captured, but the kit's ``SDFH`` cells carry a setup and a hold arc on D with no ``when`` condition, beside the conditional ones.
Shift mode therefore times each controller input into its D pins with the 0 ps minimum input delay that the specification gives every port in shift.
At the tree stage these checks read the same slack in both modes (for example -0.6 ps from ``m_axis_tready`` to ``count[1]``), because both SDCs count from the same mean clock arrival, so the functional stages repair the same checks anyway.
The shift stage simply reached them first, with full setup slack in shift, and put its delay cells onto paths that are critical at 900 MHz.

We tried three ways out:

- ``set_false_path -to`` the scan flops' D pins in the shift SDC. Sign-off rejected it (``constrained``): the false path also removed the bound on the crossings from ``ch_clk`` into the capture writer's words.
- ``set_false_path -hold -to`` the same pins. Sign-off rejected it too: ``port_hold: 97 ports are timed against a clock for setup, with hold cut``, because the specification keeps every clocked port's hold check. The shift SDC thus states these checks as the limits require, and they stay.
- Leaving the SDC alone and keeping the D pins out of the shift stage's own repair, so that the functional stages, which see the setup cost, repair them. Sign-off then timed both modes clean.

The grade's settings take the third way (``hold(scan_data_pins)`` set to 0).
The 800 MHz grade keeps its released setting and layout.

Before and after
----------------

Trial layouts from the same slice, timed by the sign-off command (``--only slack,constrained``) and by flat timing:

==========================  =========================  ===========================
figure                      shift stage on D pins      D pins left to func stages
==========================  =========================  ===========================
top, route stage            +15.9 ps, hold +6.2 ps     +33.6 ps, hold -7.7 ps
top, after the ECO stage    +15.9 ps, hold +6.2 ps     +34.0 ps, hold +5.2 ps
top sign-off, SS / FF       +8.2 ps / +6.2 ps          +22.9 ps / +6.5 ps
flat, func SS / FF          +5.8 ps / +6.7 ps          +27.8 ps / +6.7 ps
flat skew, SS / FF          55.4 ps / 32.9 ps          51.9 ps / 30.3 ps
shift-stage cells           140                        68
==========================  =========================  ===========================

In the second trial the ECO stage repaired hold on the routed layout with 54 cells at the west edge's input ports, where they cost less setup than the shift stage's cells at the far D pins.
The slice's own sign-off slack in the first trial was +43.7 ps setup and +9.6 ps hold.

Nothing else was changed for the grade: the stage margins, the clock tree, the placement settings and the RTL are those of release 1.0.1.
The LMS update loop is unchanged at four cycles.

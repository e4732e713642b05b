Top placement at 24 pending fills
=================================

This run took the top through views, synthesis, floorplan, placement and a
global route of the placed layout (``make top-views top-place
top-route-estimate top-check``) after ``PENDING_FILLS`` became 24 (run 008),
with the bank's views written from the bank placed in run 008. The floorplan
and its settings are those of run 007.

=================================  ===================  ===================
Figure                             Run 007 (28)         Run 009 (24)
=================================  ===================  ===================
Own cells at synthesis             44,373               44,360
Logic cells (no buffers, ties)     44,321               44,353
Flip-flops                         21,145               21,145
Setup at SS, placed                -34.0 ps             -9.6 ps
TNS, placed                        -71.2 ps             -9.6 ps
Setup at SS, global-route wires    -0.3 ps              +0.4 ps
Hold at FF, ideal clocks           -10.2 ps             -9.9 ps
Global-route overflow (edges)      2,249                2,715
SLVT share                         2.8%                 3.1%
=================================  ===================  ===================

The top's own logic hardly moves with the parameter, because the landing
buffer is in register files and its expected-fill bits and arrival bitmaps
are sized for the 128 possible fill ids. The line pools hold 12,844 of the
21,145 flip-flops.

The overflow is still in the two bands along the edges of the spine east of
the channel, mostly on M6 (1,598 edges), M2 (568) and M4 (484), and at most
two tracks over. Run 007 showed that one trial moves it by half, so this
figure and that of run 007 are within the noise of one trial. It is open for
the first routing pass, and it is judged at global route before any detailed
routing starts.

The early sign-off of the top was not run on this placement. CI runs it on the
top's synthesized netlist.

Top congestion and bump grid
============================

This run took the placed top of run 006 on to a global route of its placed
layout (``make top-route-estimate``), to read the congestion and the timing on
routed wires, and changed the floorplan until the crossbar, the fill bus and
the east pair's responses no longer bunched at the edges of the spine. It also
put the M9 straps under the bump columns. Trials A to F used views of the bank
of run 003, and trial G those of run 004, with the netlist of run 005.

Cause
-----

After run 006, global routing left 3,575 overflowed gcell edges, nearly all of
them horizontal, in two bands along the south and north edges of the spine,
between x = 160 and 280 um. The nets through those gcells were mostly the fill
bus. Each fill bit drives the same pin of a north and a south bank, and the
repair buffered the branch to each bank along that bank's edge, for instance
(bit 300, buffers at y = 130 to 139 um)::

    u_fill.u_fill_bus (431,167) -> (427,130) -> (368,139) -> (276,139) -> (204,139) -> u_bank_1 pin (158,130)

The crossbar fences made it worse. No other cell may enter a fence, not even
a repair buffer, so the buses that cross the west half could only be buffered
in the gaps between the fences, and both the midway registers of the east pair
sat against their bank's edge of the spine.

Fix
---

* The midway registers of the east pair are fenced just east of the west
  pair, beside the middle of the spine.
* Each crossbar fence is split into a box along the north edge and one along
  the south edge, with a 36 um corridor between them, and is 48 um wide, which
  keeps it 49% full.
* Each fill bit drives one tap buffer for the two banks of a pair. Placement
  puts the tap between the two pins, so the bus runs along the middle of the
  spine and drops to both edges. The 1,024 taps are held by dont-touch.
* The M9 straps lie under the bump columns (VDD at x = 25 + 50 i, VSS at
  x = 50 + 50 i) and the M8 and M9 straps run to the die edge.

Trials
------

=====  ==============================================  ========  ========  ========  ==========
Trial  Change                                          Place     Place     Routed    Overflow
                                                       WNS       TNS       WNS
=====  ==============================================  ========  ========  ========  ==========
006D   run 006, last trial                             -23.4     -97.6     -34.1     3,575
A      bank of run 003, midway fences                  -21.2     -61.9     -18.2     3,081
B      16 um corridor through the crossbar fences      -25.2     -60.2     -39.8     4,759
C      fill taps                                       -33.5     -71.6     -11.4     3,297
D      36 um corridor, fences 48 um wide               -43.3     -102.9    +0.9      2,831
E      M9 under the bumps, mesh to the edge            -43.3     -102.9    +0.9      2,831
F      taps left unplaced until global placement       -38.4     -99.4     +8.1      4,176
G      bank of run 004                                 -34.0     -71.2     -0.3      2,249
=====  ==============================================  ========  ========  ========  ==========

Times are in ps. Routed WNS is setup at SS on global-route parasitics. Trial E
changed only the grid above the cells and kept the placement of trial D.

In trials C to E the taps were placed before the power grid was built, and
the grid left 25 pieces of VSS rail in the middle row, with 1,024 cell pins,
cut off from the straps. The grid check found it in trial E, and from trial F
on both nets are whole. The overflow of trials D and F differs by half with no
change that should move it, so a difference of that size between two trials is
not significant.

Results of trial G
------------------

==========================================  ===========================================
Check                                       Result
==========================================  ===========================================
Setup, SS, placed wires                     -34.0 ps worst, -71.2 ps total
Setup, SS, global-route wires               -0.3 ps worst, -0.3 ps total
Hold, FF, ideal clocks, before repair       -10.2 ps worst
Global route overflow                       2,249 gcell edges (M2 496, M3 46, M4 403,
                                            M5 3, M6 1,301), at most 2 tracks over
Routing resources used                      25.4% (M4 52%, M6 52%, M7 5%)
Die and core                                528.768 x 359.37 um, 190,023 um2
Standard cells                              11,420 um2, 26.7% of the rows with taps
                                            and register files
Utilization with banks and register files   78%
Design rule limits                          2 slew violations (399 and 332 ps on a
                                            320 ps limit)
Scan                                        31 chains of 676 or 677 core flops, 1 of
                                            175 ring flops, all 21,135 reached by
                                            scan_en (872 buffers, fanout 47 at most)
Supply grid check                           VDD and VSS whole
Bump sources on their straps                280 of 280 each (``check_sources.py``)
Vt share                                    SLVT 2.8%
==========================================  ===========================================

The worst 20 endpoints at SS on placed wires:

================================  ======================================  ========
Start                             End                                     Slack
================================  ======================================  ========
u_bank_2/scan_out[2]              scan_out[66]                            -34.0
u_pool_2.oldest[4]                u_response_1.u_response.data_out[102]   -23.4
u_bank_3/scan_out[2]              scan_out[82]                            -12.5
u_bank_3/scan_out[0]              scan_out[80]                            -1.3
u_bank_2/scan_out[0]              scan_out[64]                            +2.3
u_bank_3/scan_out[14]             scan_out[94]                            +3.1
u_pool_3.oldest[11]               u_response_1.u_response.data_out[64]    +5.4
u_pool_2.oldest[4]                u_response_1.u_response.data_out[88]    +5.8
u_bank_2/scan_out[14]             scan_out[78]                            +6.6
u_bank_3/scan_out[15]             scan_out[95]                            +15.0
u_bank_2/scan_out[15]             scan_out[79]                            +16.2
u_pool_3.oldest[11]               u_response_0.u_response.data_out[27]    +17.1
u_bank_3/scan_out[13]             scan_out[93]                            +25.4
u_bank_3/scan_out[1]              scan_out[81]                            +30.1
u_pool_3.oldest[2]                u_response_1.u_response.data_out[409]   +31.3
u_pool_2.oldest[4]                u_response_1.u_response.data_out[96]    +31.5
u_bank_3/scan_out[7]              scan_out[87]                            +31.7
u_pool_3.oldest[11]               u_response_1.u_response.data_out[74]    +32.5
u_bank_3/scan_out[3]              scan_out[83]                            +32.9
u_bank_2/scan_out[13]             scan_out[77]                            +33.1
================================  ======================================  ========

Two kinds of path remain. The scan outputs of the east banks take 211 ps inside
the bank and about 290 ps to the west edge, against 470 ps in functional mode.
The crossbar read path spends 390 ps in the client and pool matching, 240 ps
carrying the select across the four slices and 330 ps in the line and client
multiplexers. On global-route wires that path meets timing (+9.9 ps), and only
``scan_out[66]`` is short, by 0.3 ps.

Spine and bank paths
--------------------

=======================================  ==================================  ========
Start                                    End                                 Slack
=======================================  ==================================  ========
``u_inv.sent_slot[3]``                   ``u_bank_1/inv_line[1]``            +122.5
``u_bank_0/ack_valid``                   ``u_ack.slot[62]``                  +72.6
``scan_in[64]`` and the other inputs     east bank scan inputs               +35.9 or more
``u_bank_2/scan_out[2]``                 ``scan_out[66]``                    -34.0
=======================================  ==================================  ========

The fill bus into the banks and the responses out of them have more slack than
the first two rows. The bank's timing view comes from its placed database,
with no clock tree on either level.

Early sign-off
--------------

``signoff run signoff/rlc_top.toml --early`` on the placed DEF ended with
SIGNOFF FAIL: placement, sdc, constrained and exceptions could not read the
DEF, because the configuration names a bank LEF that the bank's flow does not
write yet (``build/rlc_bank/results/asap7/rlc_bank/base/rlc_bank.lef``).
Without it, sign-off gives the bank the ports of its RTL and no supply pins,
and the DEF's connections to the banks' VDD and VSS pins are errors.

For information only, the same run on a copy of the DEF without those eight
connections ended with SIGNOFF PARTIAL. Lock, placement (taps), exceptions,
sdc and constrained passed. Its notes say that the 64 bank scan outputs have
no driver yet and that the bank's paths were not judged, since sign-off has
no Liberty for it.

What was not checked
--------------------

* Nothing was routed in detail, so the effect of the overflow on routing, and
  the via spacing of the grid's V6 and V8 cuts, are unchecked.
* The static drop of the new grid was not analysed.
* Hold is read with ideal clocks, before any hold repair. The worst is on scan
  inputs into scan flops, and one register file write pin (-5.4 ps).
* The check of the bump sources was seen to fail on the layout of trial D,
  whose M9 straps were off the bump columns (0 of 280 points on each net).

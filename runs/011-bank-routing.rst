Bank routing
============

This run took the bank from the clock tree of run 010 through global route,
detailed route on M2 to M6, filler cells, extraction and GDS. Global routing
ended with no overflow in every run, so each fix below was judged at the
detailed router's final check, which includes the supply wires. Detailed
routing itself takes under 10 s on 8 threads. From an empty build folder,
``make ci-flow`` (synthesis to placement and its checks) took 57 s and
``make bank-views`` after it 92 s, on the flow of run 012.

Cause
-----

The first detailed route cleared every signal marker by its fifth iteration,
and then reported 23,450 markers on the supply nets:

======================  ======  =======
Rule                    Layer   Count
======================  ======  =======
Cut spacing             V5      18,624
Minimum area            M5      1,608
End-of-line keep-out    M5      1,608
Metal spacing           M5      804
End-of-line spacing     M5      402
Corner spacing          M5      402
Metal spacing (signal)  M4      2
======================  ======  =======

Both faults were in the M6 supply pads of ``flow/rlc_bank/pads.tcl``. The two
pads of a net lie on adjacent tracks 0.064 um apart, and each took two V5 cuts
at the same x over every M5 strap of its net. Cuts above one another then
stand 0.032 um apart, and V5 needs 0.034 um. The pads also took cuts at the
x of every strap of their net whatever the strap's extent, so where a strap
ends below the SRAMs (at y = 43.2 um and 62.6 um) a cut stood on nothing but
its own M5 enclosure, which broke the M5 rules.

The two M4 markers lay on the right edge of the tag column, at y = 86.4 and
108.0 um, where the SRAMs abutted. The top M4 pin of each lower SRAM stood
closer than M4 spacing to the SRAM above, and the wire into it could not keep
its spacing.

Fix
---

Each pad now takes one cut a strap, the lower pad of the pair left of the
strap's centre and the upper one right of it, which keeps the cuts 0.047 um
apart diagonally. A strap that does not cover the cut's enclosure gets none.
The SRAMs of the tag column now stand 2.16 um apart (``BANK_COLUMN_GAP``),
a whole number of rows and of M4 tracks.

==================================  =============  ==============  =================
Item                                First route    Pads mended     Column gap added
==================================  =============  ==============  =================
Router markers at the end           23,450         2               0
Global-route overflow               0              0               0
Setup at SS after global route      -0.0 ps        +0.1 ps         +0.4 ps
Hold after global route (worst)     -15.2 ps       -13.2 ps        -11.9 ps (FF)
Placed setup at SS                  +38.5 ps       +38.9 ps        +20.6 ps
Static drop estimate at placement   0.82% / 0.65%  0.76% / 0.74%   0.63% / 0.98%
==================================  =============  ==============  =================

The drop estimate is the placement flow's own (VDD / VSS, default activity,
no clock tree). The pads now carry half the cuts they had, and the column gap
moved the placement, so VSS rose from 0.74% to 0.98%. It is not the sign-off
figure (run 012).

In the same run a scan input was found to drive the first flop of its chain
with no buffer, because the chains are stitched after the placer buffers the
ports. Timing repair left that net alone, and ``scan_in[0]`` kept -16.6 ps of
hold at FF. The clock tree stage now buffers each scan input at its pin.

Reserved tracks
---------------

``flow/rlc_bank/check_reserved.tcl`` reads every M6 wire, via and supply
shape of the routed bank and fails if one comes within M6 spacing of a
reserved track (y = 0.144 + 0.192 k um, 675 tracks). It found none in any
run. ``make bank-route-check-test`` adds one M6 wire on the reserved track
at y = 64.656 um to a copy of the routed database, and the check then fails
as it must::

    Reserved tracks: 675 tracks, 12651 M6 shapes read
    FAIL: reserved tracks: 1 M6 shapes within spacing of a reserved track, such as {reserved_probe at y 64.656}

Not done or not checked
-----------------------

* The tag column gap changes the floorplan of doc/plan.rst, "Bank floorplan",
  which says that every SRAM is flush with the top edge or its neighbour. The
  column now ends 4.32 um lower, at y = 60.48 um.
* ASAP7 has no antenna rules, so the antenna repair after global route and
  after detailed route had nothing to do (0 violations each time).
* No metal density fill was added: the platform has no fill rules for it.
  Every row is filled with filler and decap cells.

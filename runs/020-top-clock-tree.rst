Top clock tree and global route
===============================

This run took the top from the views of the routed bank through placement,
the clock tree with repair at SS and FF, and global route
(``make top-views top-place top-route-estimate top-cts top-grt``). The bank's
flow wrote its views several times while the run went on, and each time the
top's stamps took the whole chain again from synthesis. The figures below
name the bank views they were made with by the bank's insertion at SS.

Bank views
----------

The top now takes the routed bank's timing views and its clock report, and
writes the bank abstract itself from the routed bank's database with
``flow/rlc_top/bank_abstract.tcl``. Without a routed bank (as in CI) the
views come from the placed database as before. The insertion at the bank's
port registers, as the top's tree used it:

======  ===================  ===================
Corner  First routed views   Later routed views
======  ===================  ===================
SS      247.6 ps             154.0 ps
TT      179.3 ps             118.2 ps
FF      140.2 ps             98.8 ps
======  ===================  ===================

Congestion
----------

The global route estimate of the placed top with the routed views left
3,827 overflowed gcell edges. Contrary to the earlier reading, 80% of them
lay west of the channel, in a band from y = 140 to 180 um, the south half of
the spine. The nets through those gcells were, by their source:

=============================================  ============  ==============
Source                                         Gcell hits    After the taps
=============================================  ============  ==============
Midway registers of the east pair              10,090        6,589
Crossbar gates (select and line multiplexers)  9,646         9,641
West fill taps                                 7,218         none listed
Client response registers                      4,777         3,871
=============================================  ============  ==============

All 512 west fill taps stood between x = 260 and 500 um at y = 160 to
170 um, next to the fill bus registers, and none between the west banks'
pins. A tap between its two pins and a tap next to its driver give the same
wire length, so the placer was free to choose, and the timing weight pulled
the taps east. Both drops of every bit then ran the length of the west half
on the south side of the corridor, which doubled the fill bus there.

Two changes were made:

* The west fill taps are placed in the floorplan on the four row levels
  nearest the middle of the spine, each within 0.291 um of its pins' x, and
  held there (``flow/rlc_top/fill_tap_place.tcl``). The east taps stay with
  the placer, since the fill bus registers sit beside the east pins and the
  register files fill the middle rows there.
* Global routing derates M4 and M6 by 15% in place of 25%
  (``flow/rlc_top/route_layers.tcl``, used by the estimate and by the
  global route stage). In the spine these layers carry the long buses and
  reach few pins, and the supply via stacks under the M7 straps are already
  obstructions of their own.

========================================  =======  =====  =====  =====  ========
Trial                                     Total    M2     M4     M6     GR WNS
========================================  =======  =====  =====  =====  ========
Run 009 placement, routed views           3,827    915    986    1,850  +46.8 ps
West fill taps at the middle              2,633    562    633    1,366  +25.4 ps
Same placement, M4 and M6 derated 15%     339      84     46     191    not timed
Placement again (views at 154.0 ps)       161      40     28     89     +84.0 ps
Final placement, M4 and M6 derated 10%    107      25     7      69     +56.2 ps
========================================  =======  =====  =====  =====  ========

Overflow is in gcell edges and GR WNS is setup at SS on global-route
parasitics. The third row is the estimate script with the new derating on
the placement of the second row. The last row is the placement at the end of
this run, with the new bank abstract and the register files on the M4
tracks.

Clock tree
----------

The bank's model carries its clock tree paths (``max_clock_tree_path`` up
to 354 ps at SS in the first views), which the tree builder takes into its
balance. With the banks on the tree it built 14 levels, reported latencies
from 276 to 613 ps at SS, and the repair stopped at its hold buffer limit (13,027)
with hold at -386.6 ps. A branch of its own from the clock port put the bank
pins about 300 ps ahead of the aim, since the register tree alone reaches
the registers at about 540 ps at SS, far more than the bank's insertion.

The flow therefore takes the bank clock pins and the register files' clock
pins off the net before the tree (``cts_prepare.tcl``) and hangs them on the
built tree after it (``cts_repair.tcl``). Each register file pin gets a leaf
buffer of its own on the nearest ungated net above the register leaves. Each
bank pin gets a leaf buffer beside it, fed from the latest ungated,
uninverted tree net near the pin that arrives before the aim (the mean
register arrival less the bank's insertion at SS), and then delay buffers
at the pin until it is within half a buffer of the aim.

===========================  =================  ==================  =================  ===========
Trial                        Bank pins against  Setup at SS         Hold at SS / FF    Hold
                             the spine mean     after repair        after repair       buffers
===========================  =================  ==================  =================  ===========
Banks on the tree            not reported       -17.7 ps            -386.6 / -209.0    13,027
Branch from the clock port   about -300 ps      not reported        not reported       12,979
Tap at the insertion depth   +14.5 to +28.6 ps  -2.5 ps             +15.7 / +5.1       9,858
Tap and delay buffers        -13.3 to +23.7 ps  -1.9 ps             +13.5 / +5.5       about 9,400
===========================  =================  ==================  =================  ===========

The first two trials timed ``scan_en`` as data after it was freed from its
case analysis, and most of their hold repair went to ``scan_en`` itself.
From the third row on ``scan_en`` is a false path in the flow, because it
is static in each mode and sign-off times it in neither. The hold buffers
that remain are on the shift paths between neighbouring scan flops, whose
clocks lie up to 134 ps apart by the timer. In a trial between the second
and third rows (a tap at any distance, 12,151 hold buffers), 4,800 of the
endpoints that hold repair buffered were SI pins and 588 were D pins.

The insertion at the end of the run (views at 154.0 ps, delay buffers at
the bank pins, ``4_cts_clock_*.rpt``):

======  ==========================  ==========================  ==================
Corner  Top port registers          Spine registers at banks    Bank port registers
                                                                against the spine
======  ==========================  ==========================  ==================
SS      526.0 to 605.1, mean 558.5  523.8 to 590.4, mean 546.0  -13.3 to +23.7
TT      378.5 to 425.9, mean 398.6  373.1 to 417.1, mean 391.3  +0.5 to +22.3
FF      292.5 to 323.0, mean 307.0  285.0 to 318.6, mean 302.7  +8.8 to +21.9
======  ==========================  ==========================  ==================

Times are in ps. The bank's port registers are its clock pin's arrival plus
the bank's own mean insertion at that corner.

Global route
------------

The first global route stopped before routing, in the router's pin access
(DRT-0073): 6,264 macro pins had no access point. Two faults caused it.

* The bank abstract blocked all of M4 and M5 over the bank and 0.023 um past
  both edges, so every M5 pin on the port edge lay inside the obstruction
  with no way out. The abstract now keeps the whole-layer obstruction only
  inside a 1 um band from each edge, and blocks the bank's own wires, vias
  and supply shapes within the bands, each grown by the layer's spacing
  (3,912 boxes on M4 and 2,306 on M5). The M5 stubs over the pins are left
  to the pins.
* The register files stood on a row multiple (y = 162.81 um), which left
  their M4 pins 6 nm off the M4 tracks (1,260 pins). They now stand on a
  multiple of 2.16 um, the least common multiple of the row height and the
  M4 pitch.

The global route estimate of ``make top-route-estimate`` skips pin access,
which is why the earlier runs did not see either fault. A first version of
the new abstract grew each box by the layer's spacing and left 16 pins
(four a bank) shut in beside an M5 strap or their own via, so the boxes are
now the shapes as drawn, and the router keeps its own spacing to them.

With pin access clean, global routing finished, and the router reported
every gcell edge within its tracks. Against the derated capacity, which is
the margin kept for detailed routing, some edges were still over:

==============================  ======  ====  ====  ====  ====  =======  ===========  ============
Global route                    Edges   M2    M3    M4    M6    After    Setup at SS  Hold at SS
                                over                            repair   (own paths)  and FF
==============================  ======  ====  ====  ====  ====  =======  ===========  ============
M4 and M6 derated 15%           302     63    14    37    186   259      +11.6 ps     +15.8, +5.7
M4 and M6 derated 10%           149     31    5     11    100   135      +5.8 ps      +6.0, +5.8
Same, west taps in 16 rows      157     38    4     12    103   164      not read     +10.5, +4.9
==============================  ======  ====  ====  ====  ====  =======  ===========  ============

"Edges over" is the router's final congestion report, "After repair" the
count that it gave after the timing repair at global route (GRT-9010), both
against the derated capacity. The setup column leaves out the one failing
endpoint of every trial, ``scan_in[31]`` into the SI pin of
``u_ring_slave.in_frame[2]`` (-39.7 ps and -40.8 ps), a shift path that is
timed here only because the flow frees ``scan_en``. It runs on ``ring_clk``
at 10 ns in shift mode, and the functional mode disables it by case analysis.
The second row is the flow's state at the end of this run. Spreading the
west taps over 16 rows left the overflow as it was, so they stay in four
rows.

The overflow that is left lies in two places: about 65 edges between x =
120 and 240 um along the south edge of the corridor and the middle rows, and
about 85 around the register files at the east end (x = 420 to 520 um), where
their M4 pins sit in 4 um gaps. No detailed route was started, because
overflow against the derated capacity remains.

Results
-------

===============================  ==============================================
Figure                           Value
===============================  ==============================================
Placed setup at SS               +12.2 ps (placed wires, before the tree)
Global-route estimate            107 edges over, +56.2 ps (before the tree)
Tree latency, core_clk at SS     526.0 to 605.1 ps at the top's port registers
Bank pins against the spine      -13.3 to +23.7 ps at SS, +8.8 to +21.9 ps at FF
Setup after the tree, SS         -1.9 ps (the shift path above), else met
Hold after the tree, SS and FF   +13.5 ps and +5.5 ps
Setup at global route, SS        -40.8 ps (the shift path above), +5.8 ps else
Hold at global route, SS and FF  +6.0 ps and +5.8 ps
Global route overflow            149 edges over the derated capacity, 0 over
                                 the tracks
Hold buffers                     about 9,400 at the tree and 7,700 at global
                                 route, nearly all on shift paths
Design area                      151,457 um2, 80% of the die with the macros
===============================  ==============================================

What was not checked
--------------------

* Nothing was routed in detail, so no GDS was written and the bank's GDS was
  not merged. The detailed route, final report and GDS stages
  (``make top-route top-final``) are written but were not run.
* The reserved M6 track check of the top (``check_reserved.tcl``) runs after
  detailed routing. It was seen to refuse a probe with one M6 supply wire on
  the first reserved track of ``u_bank_0``, and to pass the clock tree
  database, whose only M6 shapes are supply shapes.
* Sign-off was not run on any of these layouts.
* The top's port registers lie up to 46.6 ps from their mean clock arrival
  at SS (``4_cts_clock_slow.rpt``). Sign-off's bound on ASAP7 reads 5% of
  the period (50 ps) or 30 ps, and this was not judged by sign-off.
* The bank pins are placed by delay buffers of about 35 ps each at SS, so a
  bank lands up to half a buffer from its aim, and the other corners follow
  the tree and not the bank. The bank's own views changed twice during this
  run, and the figures above are those of the views at 154.0 ps.
* The shift-path hold repair adds about 17,000 buffers. Its cost in area and
  congestion was not separated from the rest.

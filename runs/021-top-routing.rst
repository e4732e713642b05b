Top detailed route, GDS and first sign-off
==========================================

This run took the top from its global route to a routed, merged GDS
(``make top-final``) and ran the top's whole sign-off on it for the first
time. Each fault that the router or sign-off found was fixed in the flow and
the top was built again from the stage that the fix touched. The top's flow
takes about seven minutes from synthesis to GDS on eight threads, so every
fix was judged on a complete layout.

Detailed route
--------------

The first detailed route stopped with 18,748 markers after its fourth round
(``DRT-9910``, the count no longer fell).

=======================================  =======  ===========================================
Fault                                    Markers  Fix
=======================================  =======  ===========================================
V6 cut spacing between the via arrays    18,432   the lower wire of each pad pair keeps its
on both wires of each bank pad pair               array and the upper wire gets one cut at the
(pairs are 64 nm apart)                           strap's centre (``post_pdn.tcl``)
Spacing, shorts and end-of-line keep-    316      the slices stand on one phase of the M5
outs at landing-buffer slice 4, which             tracks (``macros.tcl``)
stood at another M5 phase than the rest
Rect-only on M7 where a new pad cut      48       the strap is lengthened over the cut
stuck out of a strap's end at the north
edge
=======================================  =======  ===========================================

With these fixes the detailed route ends with 0 markers, the reserved-track
check passes and the GDS merge with the bank's GDS finishes. The reset stages
that clear with the pin (commit 4edc6e8) have no scan twin, so they are now
kept out of scan beside the synchronizer stages.

First whole sign-off
--------------------

The whole run on the layout of commit 2415354 was stopped during DRC, after
234 of 382 windows, because the layout had already changed. Every other check
had finished. Its failures, apart from stale rows of ``signoff/pending``, were:

===========  =====================================================  ==========================================
Check        Failure                                                Fix
===========  =====================================================  ==========================================
ir           9.3% on VDD and 8.6% on VSS, at the banks' centres     pad pins cut into pieces, see below
slack        shift mode, -4.5 ns on ``scan_in[31]`` and             the ring clock's chain ports count from
             ``scan_out[31]``                                       ``ring_clk`` in both SDCs
crossings    ring to core at ``scan_out[31]``                       same
electrical   ``scan_in[31]`` meets its first flop with no buffer    a port buffer at each scan input
structure    18 constant outputs and 18 unread inputs               the reserved bits listed under [[allow]]
exceptions   6 of 14 exceptions without a reason of their own       a reason above each
===========  =====================================================  ==========================================

Static drop
-----------

Sign-off loads each bank copy with its own run's power (75.02 mW, run 013)
and the top's own cells with 71.8 mW. It places a macro's load at the centre
of each pin shape. The bank abstract gave each supply pad as one pin shape
across the bank, so a bank's current reached the load points through up to
130 um of single-track M6 (11.9 ohm/um), where 40 to 46 mV was lost. The bank
draws its current from the pads at every M5 strap, 2.688 um apart, so the
abstract now cuts each pad pin into pieces of that length
(``bank_abstract.tcl``). The pieces' ends lie 0.96 um past a multiple of the
pitch, clear of the top's M7 straps over both bank columns.

The second worst region was the landing buffer. Its register files draw
7.0 mW each in the drop analysis (Liberty's 5.5 mW with the 1.5 mW of
``power.macro_mw`` added), 56 mW in a row of 120 x 34 um, and some slices had
no M7 strap of one net over their pins. Four changes followed, each judged by
a whole or partial sign-off run, and the last two also by the flow's own
estimate (``make top-ir-estimate``, which reads 0.1 to 0.4 points above
sign-off at the register files):

===========================================================  ========  ========  ==========================
Layout                                                       VDD       VSS       Worst place
===========================================================  ========  ========  ==========================
Commit 2415354, pad pins whole                               9.29%     8.58%     bank centres
Pad pins in pieces, slices on the straps (4ae5e99)           5.13%     4.01%     register files
M8 mesh at 6 um with 2.0 um straps (a11ae44)                 3.19%     2.69%     register files
Landing row centred on the VDD bump at x = 425 um (3421a42)  2.27%     2.53%     register files
M7 straps of each net every 5.376 um                         1.61%     1.81%     register files
===========================================================  ========  ========  ==========================

The last VDD bump column lies at x = 475 um, since a bump at 525 um would
overhang the die, so the row now sits between the bump columns rather than at
the east edge. Halving the M7 strap pitch took the flow's estimate at the
register files from 2.30% and 2.92% to 1.71% and 1.93%, and at the west edge
from 3.40% to 1.71%. A macro grid of M5 straps over each register file was
tried too and rejected, because the grid generator then cut the core's M7 straps over
the row, and the cells around it lost more than the register files gained.

With the denser straps, one strap straddled the east edge of each west bank,
whose narrow arrays at the pad ends broke the V6 spacing rule (96 markers),
and the last strap's via stacks stood beside the link ports' M6 pins at the
east edge (55 M6 spacing markers). The first strap centre now lies 2.84 um
from the west edge (``TOP_STRAP_OFFSET``), which keeps every strap clear of
the bank edges and the last one 1.5 um inside the east edge. The grid
clean-up also removes any partial array at a pad's end.

Clock tree and hold
-------------------

Moving the register files changed the tree. The top's port registers now lie
from 493.2 to 559.2 ps at SS (mean 513.0 ps), where the first layout had
484.7 to 525.6 ps. Sign-off found 45 hold misses at FF, up to 13.7 ps, most
of them at input port registers (``link_fill_valid`` into
``u_fill.port_valid``). The top's route stage now repairs hold on the
extracted wires after detailed routing, as the bank's does, with the
constraints read again on the routed tree (``route_eco.tcl``, margin 8 ps).

Final sign-off
--------------

The whole sign-off of the top ran on the layout of commit ``fb4dec4`` in both
modes, with ``--record`` (its figures are in ``runs/signoff.csv``). It ends
SIGNOFF FAIL, with 27 checks passed and two failed::

    PASS  slack        42 of 42 items passed, 602 s
    PASS  lvs          7 of 7 items passed, 1243 s
    PASS  ir           2 of 2 items passed, 1807 s
    FAIL  routing      5 of 6 items passed, 2821 s
            fail rules/Lef58EolKeepOut/M5: 14464 in .../routing/violations.txt
    PASS  clocks       16 of 16 items passed, 3119 s
    FAIL  drc          3 of 4 items passed, 3778 s
            fail rule/V6.S.1-2-3: 3831 of 'Min. spacing between V6 : 45nm' at (478.81, 184.70)
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL rlc_top (not signed off): 27 passed; failed: routing, drc

===============================  ======================================
Figure                           Value
===============================  ======================================
Setup at SS, hold at FF          +42.7 ps, +5.4 ps
Port registers from their mean   29.7 ps (bound 50 ps)
Static drop, VDD and VSS         1.61% and 1.81% (share 2.0%)
Power                            383.2 mW, 356.3 mW of it in macros
Logic cells                      44,272 (bar 48,000), 144,460 in all
Die, core area                   190,023 um2, 52,967 um2 of core cells
Wire length                      1,560,760 um, M1 to M7
===============================  ======================================

The router markers lie where top wires end at the bank pins. Since the LVS
short above (run on layout ``b0c7b86``), the abstract blocks the bank's own
wire of each pin's net above the pin, and the checker holds the top wire's
end to that blockage (about 3,600 markers at each bank). The fix is to give
those shapes to the pin itself. The DRC markers are V6 cuts of the register
files' M4 to M7 stacks, which the macro grid draws at the default cut pitch.
Both are in ``signoff/pending``. The deck ran on 382 of the die's 1,908
windows; 712,304 markers in 17 rules that stock blocks break too are not
judged.

The project's own checks (``make signoff-checks``) all pass on this layout:
flat timing +39.7 ps setup at SS and +5.4 ps hold at FF, with every bank
boundary path at +76.6 ps and +20.9 ps or better, SLVT 6.7% of the design,
all 96 scan chains, the four-state runs and the bank clock boundary (bank
port registers +0.6 to +23.9 ps from the spine's mean).

Not checked
-----------

* The flow's drop estimate is not sign-off's, and was used only to compare
  grids.
* A macro grid of M5 straps over the register files was judged by the
  estimate alone.

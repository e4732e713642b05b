Top closure: pin access, V6 spacing and register file drop
==========================================================

Run 021 left the top with two failing classes, 14,464 end-of-line keep-outs
on M5 at the bank pins and 3,831 V6 spacing markers in the register files'
via stacks. This run fixes both at their cause, rebuilt both levels from an
empty build folder on a new machine, and met a third class on the way: the
static drop on VSS at the register files.

The bank rebuilt to the same layout as run 013. Its sign-off timing
(``--only slack``) read +6.1 ps of setup at SS and +5.5 ps of hold at FF,
as run 013 did, and the flow took 4 min 40 s to its views at 8 threads.

End-of-line keep-outs at the bank pins
--------------------------------------

Since run 021 the abstract blocked the bank's own wire of each pin's net
above the pin, to keep other top wires off it. The wires there are short:
the via enclosures and wire ends that stand 4 to 15 nm above each M5 pin's
top. The checker held every top wire ending on a pin to that blockage. The
abstract (``flow/rlc_top/bank_abstract.tcl``) now adds those shapes to the
pin's port instead::

    Bank abstract: 2459 own-net shapes over 1211 pins added to their ports

They stay closed to every other net, since a pin shape of one net is an
obstacle to the rest. Sign-off's routing check on the rebuilt top (commit
``44b9eb9``, ``--only slack,routing``)::

    PASS  routing      6 of 7 items passed, 2306 s
            fail pending/rules/Lef58EolKeepOut/M5: nothing fails under the pending row ...: remove the row
    pass rules 0 violations
    pass shorts 0 shorts
    pass opens 0 of 96689 signal nets open

and its LVS on the same layout (``--only drc,lvs``, stopped once LVS had
passed) read ``PASS  lvs  7 of 7 items passed``, so the short of
``rsp_data[416]`` and ``rsp_data[470]`` that the blockage fixed stays fixed.
The pending row was removed.

V6 spacing and the register files' drop
---------------------------------------

The landing grid's M4 to M7 connect drew its via arrays at the default cut
pitch, 34 nm between V6 cuts where the deck asks for 45 nm. The other
connects of both grids were read for the same pattern:

==========================  ====================  ==========================================
Connect                     Cut pitch             Spacing of the generated cuts
==========================  ====================  ==========================================
top M2 to M7                0.34 x 0.08 um        V6 308 x 48 nm
top M7 to M8                default               V7 46 x 46 nm (no V7 spacing marker in
                                                  run 021)
top M8 to M9                0.114 um              V8 74 x 74 nm
bank pads M6 to M7          0.34 x 0.08 um        V6 308 x 48 nm
landing M4 to M7            default               V6 34 nm (3,831 markers in run 021)
bank M2 to M5, SRAMs M4-M5  default               V2 to V4; the bank's DRC is clean (runs
                                                  013, 026)
==========================  ====================  ==========================================

Three attempts were made at the landing connect. The drop figures are
sign-off's where it ran, and the project's estimate (``make
top-ir-estimate``) otherwise, which read 0.47 points above sign-off on the
second attempt.

===============  ================  ======================  ======================  ============================
Attempt          V6 cut spacing    VDD drop                VSS drop (limit 2.0%)   Run
===============  ================  ======================  ======================  ============================
default pitch    34 nm             1.61%                   1.81%                   run 021, sign-off
0.34 x 0.08 um   48 nm             passes (1 of 2 items)   2.05%, fails            run 026, sign-off (DRC clean);
                                   1.55% estimate          2.52% estimate          estimate on ``f58b218``
0.078 x 0.078    46 nm             1.44% estimate          2.28% estimate          estimate only; not kept
===============  ================  ======================  ======================  ============================

The pitch of the straps' own connects (0.34 um across) leaves two V6 cuts
across each 0.544 um strap, where the default pitch drew eight. The drop
moved to VSS, because each register file's pins cross one VSS strap and two
VDD straps (the slice is 8.36 um wide and the straps of one net stand
5.376 um apart). A pitch of 0.078 um both ways keeps 46 nm between cuts and
gives seven cuts across a strap, and its estimate points to about 1.8% at
sign-off. The top rebuilt with it routed differently, though: the flow's
own setup after the post-route repair fell from +33.2 ps to -2.3 ps, its
ECO left -18.9 ps in the flow's view, and an ECO setup margin of 25 ps took
913 buffers and 760 resized cells whose detailed route did not converge (68
markers, 61 shorts at extraction). Neither its drop nor its timing was
signed off before the session ended, so the committed grid stays at the
second attempt, and the VSS drop stands in ``signoff/pending``. The next
attempt is to give each slice more crossings of both nets, with VSS straps
of the landing grid between the top's straps, and to judge the top's
timing at global route first.

Timing
------

Sign-off's slack on the rebuilt top of commit ``44b9eb9`` (``--only
slack``) read +52.4 ps of setup at SS and +6.5 ps of hold at FF in both
modes. The top's route stage repaired hold on 306 endpoints after detailed
routing, with 3,737 buffers, and the flow's own timing then still read
-4.9 ps of hold. Sign-off reads no hold miss, and its worst hold path is a
line pool's scan path, not one of the flow's. The cause of the difference
was not found; a session of the layout tool with the functional
constraints reads -26 ps at the banks' scan inputs, which sign-off times
at +6.5 ps or better.

Not checked
-----------

* Sign-off's drop, timing and DRC on the layout with the 0.078 um pitch were
  not run. Its V6 cuts are 46 nm apart by construction, against the 45 nm
  rule.

Via spacing at the bank pin ends, and make signoff
==================================================

Both tops of commit ``30ede5d`` (run 035's layouts) held two V4 cuts 32 nm
apart, under the 33 nm of rule V4.S.1-2-3, at (302.844, 128.968) and
(308.172, 128.920) um. The sign-off command's DRC deck had passed them: it
reads some windows of a large die, and its deck misses some gaps between cuts
at their short edges. This run adds a check of the project's own that
measures every via gap over the whole GDS, finds the cause in the bank
abstract, routes the top again against the mended abstract, and signs off all
four configurations from an empty build folder.

The two gaps
------------

The first build of this run (``build/`` linked to an empty folder, commit
``30ede5d``, 15:05 to 15:16) rebuilt run 035's layouts. The new check
(``scripts/checks/via_spacing.py``, ``doc/checks.rst``) on both tops::

    V4: 831212 cuts, 2 gaps under 33 nm
      V4 32.0 nm at (302.844, 128.968) um
      V4 32.0 nm at (308.172, 128.920) um
    FAIL: via_spacing_top_base: V4 2 under 33 nm, ...

and the same two on the top ECO's GDS (838,412 V4 cuts). Every other via
layer, V1 to V8, had no gap under its bound on either top, and the bank's GDS
had none (2,672,284 cuts).

Both places lie in ``u_bank_3`` (placed MX at x = 269.568 um), 0.66 and
0.71 um from its port edge, at bank x = 33.276 and 38.604 um. There the
bank's GDS has a V4 on the M5 pin's extension (bank y = 0.624 to 0.648 um),
and the top's router had dropped its own V4 onto the same M5 wire 32 nm
further in, short edges facing. The bank abstract
(``flow/rlc_top/bank_abstract.tcl``) gave the top's router the bank's own M4
and M5 shapes along the port edges, but none of its cut layers: the router
kept its 34 nm cut spacing to its own vias and could not see the bank's.

Fix
---

The abstract now carries every V3, V4 and V5 cut of the bank within 1.1 um
of a port edge (the 1.0 um band where the M4 and M5 shapes are open, and
0.1 um past it) as an obstruction on its cut layer: 4,979 cuts in the frozen
bank's abstract, 4,934 in the ECO bank's. The M4 and M5 shapes, the pins and
the reserved tracks are unchanged.

The top was built again from its views (commit ``863a9c4``, 15:18 to 15:27).
Placement, clock tree and global route repeat the first build's log lines;
only the detailed route moved (wire length 1,619,750 um against 1,619,712, repair
to setup +32.8 ps at the flow's estimate against +31.4). The check then
passed on all four GDS.

Make signoff
------------

``make signoff`` ran in a clean clone of commit ``8dbe52e`` with ``build/``
linked to an empty folder under ``/var/cache``::

    make signoff SIGNOFF_RECORD=--record SIGNOFF_RELEASE= SIGNOFF_SEED=45

``SIGNOFF_SEED=45`` draws the DRC windows with seed 45. In both tops' runs
window 308 holds the V4 cuts at both places, so the deck judged them. Seven
cores a sign-off run.

=================================  ========  ========  ====================================================
Step                               Started   Ended     Verdict
=================================  ========  ========  ====================================================
Builds: both levels, both ECOs     15:29     15:41     every flow and ECO stage passed its own checks
``rlc_bank``                       15:41     15:59     SIGNOFF PASS, 28 checks
``rlc_bank_eco``                   15:41     15:59     SIGNOFF PASS, 29 checks
``rlc_top``                        16:04     17:13     SIGNOFF PASS, 29 checks
``rlc_top_eco``                    16:46     18:00     SIGNOFF PASS, 30 checks
Own checks and summary             18:00     18:01     33 of 33 PASS, ``make signoff: PASS (0 failed)``
=================================  ========  ========  ====================================================

The whole run took 152 minutes. The memory gate passed ``rlc_top`` at
16:04 and the top ECO's run at 16:46, after 41 minutes::

    wait_memory: 46 GB available for 5 min, passed after 5 min
    wait_memory: 34 GB available for 5 min, passed after 41 min

The least available memory, logged every 20 s, was 5 GB at 17:03, with both
tops running (8 GB in run 035).

DRC deck, seed 45:

=================  ==========  ===========================  ==========================================
Configuration      Seconds     Windows                      Verdict
=================  ==========  ===========================  ==========================================
``rlc_top``        4,132       382 of 1,908                 PASS, 3 of 3 items; 717,901 markers in 16
                                                            rules that stock blocks break too, not judged
``rlc_top_eco``    4,428       382 of 1,908                 PASS, 3 of 3 items; 721,722 markers so
``rlc_bank``       1,066       68 of 338                    PASS, 3 of 3 items
``rlc_bank_eco``   1,055       68 of 338                    PASS, 3 of 3 items
=================  ==========  ===========================  ==========================================

The own via spacing checks of make's summary::

    via_spacing_bank      PASS 2672284 cuts of V1, V2, V3, V4, V5, V6, V7, V8, V9, no gap under its bound
    via_spacing_top       PASS 23696458 cuts of V1, V2, V3, V4, V5, V6, V7, V8, V9, no gap under its bound
    eco_via_spacing_bank  PASS 2677409 cuts of V1, V2, V3, V4, V5, V6, V7, V8, V9, no gap under its bound
    eco_via_spacing_top   PASS 23777165 cuts of V1, V2, V3, V4, V5, V6, V7, V8, V9, no gap under its bound

Figures
-------

The runs wrote their figures to ``runs/signoff.csv``. The banks' equal run
035's; the tops' moved with the new detailed route:

=====================================  ===================  ===================  ===============
Figure                                 Frozen               After the ECO        Limit
=====================================  ===================  ===================  ===============
Bank setup at SS, hold at FF           +6.2, +7.7 ps        +4.0, +9.8 ps        0 ps
Top setup at SS, hold at FF            +46.1, +6.0 ps       +30.9, +5.0 ps       0 ps
Flat setup at SS, hold at FF           +31.2, +5.9 ps       +2.3, +4.9 ps        0 ps (own check)
Top clock slew at TT                   44.8 ps              46.9 ps              60 ps
Top port skew at SS (core_clk)         46.5 ps              48.9 ps              50 ps
Bank static drop, VDD / VSS            0.33% / 0.33%        0.33% / 0.33%        0.5%
Top static drop, VDD / VSS             1.82% / 1.47%        1.82% / 1.47%        2.0%
Top power with the banks               366.5 mW             367.4 mW             none
Top synthesized cells                  47,745               47,745               48,000
SLVT share, bank / top / design        7.9% / 9.8% / 8.7%   7.0% / 9.6% / 8.1%   35% (own check)
Changed besides swaps, bank / top      --                   2.76% / 0.30%        5% (own check)
=====================================  ===================  ===================  ===============

Against run 035: top setup +44.9 to +46.1 ps; top ECO setup +32.9 to +30.9
ps and hold +3.6 to +5.0 ps; flat setup +34.1 to +31.2 ps, and after the ECO
+4.2 to +2.3 ps; top ECO port skew 48.6 to 48.9 ps against 50.
The SLVT shares after the ECO come from ``scripts/checks/layout_rules.py
slvt`` on the ECO runs' final DEFs, run by hand after make had ended (make's
own checks take the frozen DEFs). ``scripts/design_cells.py`` counts 234,306 placed standard cells before the
ECO (152,169 logic) and 236,724 after it.

Hand-off
--------

``make handoff`` ran in this build after make had ended, once the figures of
``runs/signoff.csv`` were committed (commit ``9582282``, whose flow files are
those of ``8dbe52e``)::

    PASS: handoff: 32 files in build/handoff, commit 95822823b2ee5b7252929e2ca4ac7894d1656094

Not checked
-----------

* The DRC deck ran on 382 of the tops' 1,908 windows and 68 of the banks'
  338, drawn by seed 45. The own checks measure via spacing over the whole
  GDS; every other rule is judged only in the sampled windows.
* The via spacing check holds V1 to V3 to 18 nm only; their bounds for
  unaligned cuts and end caps are left to the deck.
* The flow's own timing of the top was not compared with sign-off's on this
  build.

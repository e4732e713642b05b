Make signoff with the release bars
==================================

Run 036 signed off all four configurations with the figures recorded
(``SIGNOFF_RECORD=--record``), so its runs of the post-ECO configurations left
the release bars out. Its release run of ``rlc_top_eco`` in the same build
did not finish: the machine stopped during it, and that build was lost. This
run is ``make signoff`` at its defaults on a new machine, so that
``rlc_bank_eco`` and ``rlc_top_eco`` run with the release bars (nothing may be
open, and every figure must equal ``runs/signoff.csv``), then the hand-off,
the own checks' seen-to-fail cases and CI.

Make signoff
------------

``make signoff`` ran in a clean clone of commit ``80ad778`` (flow files of
``8dbe52e``, the layouts of run 036) with ``build/`` linked to an empty
folder under ``/var/cache``::

    make signoff SIGNOFF_SEED=45

It ran from 18:46 to 21:22 (156 minutes) and exited 0. Seven cores a sign-off
run.

=================================  ========  ========  ====================================================
Step                               Started   Ended     Verdict
=================================  ========  ========  ====================================================
Builds: both levels, both ECOs     18:46     18:58     every flow and ECO stage passed its own checks
``rlc_bank``                       18:58     19:15     SIGNOFF PASS, 29 checks
``rlc_bank_eco --release``         18:58     19:15     SIGNOFF PASS, 30 checks, release true
``rlc_top``                        19:20     20:32     SIGNOFF PASS, 30 checks
``rlc_top_eco --release``          20:06     21:20     SIGNOFF PASS, 31 checks, release true
Own checks and summary             21:20     21:22     33 of 33 PASS, ``make signoff: PASS (0 failed)``
=================================  ========  ========  ====================================================

Each run has one check more than in run 036, ``record``: without
``--record`` it compares every measured figure with ``runs/signoff.csv``, and
it passed in all four (23 of 23 figures at the bank, 24 of 24 at the top).
Every recorded figure therefore equals run 036's; its record gives them.

The memory gate of the top runs passed after 5 minutes for ``rlc_top`` and
after 46 minutes for ``rlc_top_eco``.

DRC windows
-----------

Seed 45 drew 382 of the tops' 1,908 windows and 68 of the banks' 338, as in
run 036. Window 308 of both tops holds shapes at both places of the former
V4 gaps, (302.844, 128.968) and (308.172, 128.920) um (349 and 376 shapes
within 0.2 um of them; window 0 holds one), so the deck judged them: 0
violations in every run.

The own via spacing checks on the four GDS::

    via_spacing_bank      PASS 2672284 cuts of V1, ..., V9, no gap under its bound
    via_spacing_top       PASS 23696458 cuts of V1, ..., V9, no gap under its bound
    eco_via_spacing_bank  PASS 2677409 cuts of V1, ..., V9, no gap under its bound
    eco_via_spacing_top   PASS 23777165 cuts of V1, ..., V9, no gap under its bound

Hand-off, check cases and CI
----------------------------

In the same build after make had ended (21:23 to 21:32)::

    PASS: handoff: 32 files in build/handoff, commit 80ad7788c63f864fb481910a3f95f1d5c100fed7
    signoff check tests: PASS, 17 of 17 cases

``.ci/run`` in a clean clone of ``80ad778`` with an empty ``HOME`` (18:47 to
18:59, beside the builds of this run) exited 0.

Not checked
-----------

* The DRC deck ran on the sampled windows only. The own checks measure via
  spacing over the whole GDS; every other rule is judged only in the sampled
  windows.
* The via spacing check holds V1 to V3 to 18 nm only; their bounds for
  unaligned cuts and end caps are left to the deck.
* Thin margins stand as in run 036: top ECO port skew 48.9 ps against 50 ps,
  flat setup after the ECO +2.3 ps, top cells 47,745 against 48,000.

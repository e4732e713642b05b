make signoff from an empty build folder
=======================================

This is the first run of ``make signoff`` in one go, from a clean clone of
commit ``152c2db`` with ``build/`` linked to an empty folder under
``/var/cache``::

    make signoff FLOW_THREADS=8 TOP_THREADS=8 SIGNOFF_THREADS=7 SIGNOFF_RECORD=--record

It started at 11:31. Both levels rebuilt to GDS in 23 minutes, to the same
layouts as the builds of runs 023 to 025 (every flow and ECO figure in the
log equals theirs). The four whole sign-off runs then went two at a time.
The session's time ran out before the top's DRC deck ended, so the run did
not finish: the top's ECO run was stopped at 14:04, after its LVS had
failed, to give the top's DRC the machine, and the project's own checks were
run on the same build folder beside it (``make -k -j 4 signoff-checks``).

=================  ========  ========  ==============================================================
Configuration      Started   Ended     Verdict
=================  ========  ========  ==============================================================
``rlc_bank``       11:54     12:36     SIGNOFF PASS, 28 checks
``rlc_bank_eco``   12:36     13:13     SIGNOFF PASS, 29 checks
``rlc_top``        11:54     not yet   every check that ended passed but ``ir``; the DRC deck was at
                                       179 of 382 windows at 14:11, with no V6.S marker among them
``rlc_top_eco``    13:13     stopped   ``lvs`` failed; the 18 checks before it passed, ``frozen`` and
                                       ``slack`` among them; power, drop, routing, DRC, clocks and
                                       mutants did not run
=================  ========  ========  ==============================================================

Lines of the reports::

    SIGNOFF PASS rlc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rlc_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    rlc_top      FAIL  ir           1 of 2 items passed, 3978 s
                         fail drop/VSS: 2.0544 % (at most 2), 14.4 mV at u_fill.u_landing_4.u_macro (433.264, 178.56)
    rlc_top      PASS  routing      6 of 6 items passed, 5050 s
    rlc_top      PASS  lvs          7 of 7 items passed, 2549 s
    rlc_top_eco  PASS  frozen       5 of 5 items passed, 827 s
    rlc_top_eco  FAIL  lvs          6 of 7 items passed, 2705 s
                         fail shorts: 1 shorts: _021820_ to fill_drop_east_123

The record check is not applicable, because the run wrote its figures with
``--record``. The ECO configurations had no rows in ``runs/signoff.csv``
before.

Figures
-------

=====================================  ===============  ==============  ==================================
Figure                                 Frozen           After the ECO   Limit
=====================================  ===============  ==============  ==================================
Bank setup at SS, hold at FF           +6.1, +5.5 ps    +4.4, +5.7 ps   0 ps
Top setup at SS, hold at FF            +52.4, +6.5 ps   +9.0, +3.7 ps   0 ps
Flat setup at SS, hold at FF           +39.7, +6.5 ps   +8.8, +3.8 ps   0 ps (own check)
Bank static drop, VDD and VSS          0.33%, 0.33%     0.33%, 0.33%    0.5%
Top static drop, VSS                   2.05%            not run         2.0%
Bank power (TT, workload)              75.0 mW          75.2 mW         none
Banned instances, bank and top         4,251, 4,924     0, 0            0
Changed besides swaps, bank and top    --               1.12%, 0.00%    5%
Lines and branches covered             100%, 100%       100%, 100%      90%
Mutants, all and control, bank         29 of 30, 20     29 of 30, 20    85%, 70%
=====================================  ===============  ==============  ==================================

The top's figures after the ECO come from the timing reports of the stopped
run (``timing/*/setup.rpt`` and ``hold.rpt``), whose slack check had
passed.

The project's own checks all passed (29 of 29), on the rebuilt layouts and
the parasitics of these runs: flat timing at both corners in both modes,
before and after the ECO, the SLVT share (5.8% bank, 9.9% top, 7.5%
design), the bank's utilization (48.9%), aspect and pin side, the channels
(10.368 um), the top's pin sides, the reserved tracks and routing layers of
both levels, the bank clock boundary (-28.8 to +8.8 ps against 30 ps), the
scan shift through all 16 bank and 96 top chains, the four-state runs and
the six ECO figures.

Classes of failure
------------------

1. ``rlc_top`` ``ir``: VSS at the register files, 2.05%. The stacks of
   the landing grid took the straps' cut pitch in run 023, which cleared
   the V6 spacing but left two cuts across each strap. Run 023 gives the
   three attempts and the next one.
2. ``rlc_top_eco`` ``lvs``: one short at bank 2's pin edge. The bank's ECO
   rerouted wires of its own over some pins (``fill_data[123]``'s port in
   the ECO abstract differs from the frozen one), and the top's ECO routed
   against the frozen abstract that its database holds. The fix is to keep
   the bank's nets at its pin edge untouched in the bank's ECO, or to load
   the ECO abstract into the top's database before its ECO routes.
3. Not a failure but a gap: the top's DRC deck takes over two hours on this
   machine with two sign-off runs side by side, so the top's whole runs
   need a session of their own.

Both failures stand in ``signoff/pending``. The row of run 021's V6 markers
stays until a DRC run of the top ends.

make signoff from an empty build folder
=======================================

This is the first run of ``make signoff`` in one go, from a clean clone of
commit ``152c2db`` with ``build/`` linked to an empty folder under
``/var/cache``::

    make signoff FLOW_THREADS=8 TOP_THREADS=8 SIGNOFF_THREADS=7 SIGNOFF_RECORD=--record

It started at 11:31 and ended after 206 minutes with ``make signoff: FAIL``.
Both levels rebuilt to GDS in 23 minutes, to the same layouts as the builds
of runs 023 to 025 (every flow and ECO figure in the log equals theirs). The
four whole sign-off runs then went two at a time, the top beside the bank
and the top's ECO beside the top. The top's ECO run was stopped at 14:04,
after its LVS had failed, to give the top's DRC deck the machine, and the
project's own checks were run on the same build folder beside it (``make
-k -j 4 signoff-checks``).

=================  ========  ========  ==============================================================
Configuration      Started   Ended     Verdict
=================  ========  ========  ==============================================================
``rlc_bank``       11:54     12:36     SIGNOFF PASS, 28 checks
``rlc_bank_eco``   12:36     13:13     SIGNOFF PASS, 29 checks
``rlc_top``        11:54     14:55     SIGNOFF FAIL, 22 checks passed: ``ir`` fails; ``drc`` fails
                                       only on its pending row, under which nothing fails now;
                                       ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` ran
                                       out of time; ``levels`` fails
``rlc_top_eco``    13:13     stopped   ``lvs`` failed; the 18 checks before it passed, ``frozen`` and
                                       ``slack`` among them; power, drop, routing, DRC, clocks and
                                       mutants did not run
=================  ========  ========  ==============================================================

Lines of the reports::

    SIGNOFF PASS rlc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rlc_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    FAIL  ir           1 of 2 items passed, 3978 s
            fail drop/VSS: 2.0544 % (at most 2), 14.4 mV at u_fill.u_landing_4.u_macro (433.264, 178.56)
    PASS  routing      6 of 6 items passed, 5050 s
    ERROR clocks       0 of 1 items passed, 5909 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
    FAIL  drc          3 of 4 items passed, 10831 s
            fail pending/rule/V6.S.1-2-3: nothing fails under the pending row rlc_top:drc:rule/V6.S.1-2-3: remove the row
            note: 708055 markers lie in 16 rules that stock blocks break too, and are not judged
    FAIL  levels       0 of 1 items passed, 0 s
            fail rlc_bank: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL rlc_top (not signed off): 22 passed; failed: ir, drc, clocks, sdc, constrained, exceptions, levels
    rlc_top_eco  PASS  frozen       5 of 5 items passed, 827 s
    rlc_top_eco  FAIL  lvs          6 of 7 items passed, 2705 s
                         fail shorts: 1 shorts: _021820_ to fill_drop_east_123

The record check is not applicable, because the run wrote its figures with
``--record``. Only the banks' rows were kept in ``runs/signoff.csv``: the
top's power of this run (83.6 mW) leaves out the banks, whose power the top
takes only once ``levels`` passes.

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
   the V6 spacing (the deck now finds no V6.S marker, and the pending row
   is removed) but left two cuts across each strap. Run 023 gives the three
   attempts and the next one.
2. ``rlc_top`` ``clocks``, ``sdc``, ``constrained``, ``exceptions`` and
   ``levels``: the run arrangement. The top's timing audit ran beside the
   second top and three other runs and did not end within its 60 minutes.
   ``levels`` found no passing run of the bank's own on this GDS, most
   likely because it looked before the bank's run, started beside it, had
   ended. In run
   021, run alone after the bank's, these passed. ``make signoff`` now
   starts each top after its bank's run and the two tops one after the
   other (``flow/signoff.mk``); this was not run again.
3. ``rlc_top_eco`` ``lvs``: one short at bank 2's pin edge. The bank's ECO
   rerouted wires of its own over some pins (``fill_data[123]``'s port in
   the ECO abstract differs from the frozen one), and the top's ECO routed
   against the frozen abstract that its database holds. The fix is to keep
   the bank's nets at its pin edge untouched in the bank's ECO, or to load
   the ECO abstract into the top's database before its ECO routes. The
   top's ECO configuration now names the bank ECO's report for ``levels``.

Classes 1 and 3 stand in ``signoff/pending``.

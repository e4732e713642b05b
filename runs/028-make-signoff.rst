make signoff from an empty build folder, second run
===================================================

This is the second run of ``make signoff`` from an empty build folder, after
the two fixes of run 027. It ran in a clean clone with ``build/`` linked to
an empty folder under ``/var/cache``::

    make signoff SIGNOFF_RECORD=--record

with the default thread counts (``FLOW_THREADS=8``, ``TOP_THREADS=4``, the
sign-off runs at 8), so that the layouts are those that run 027 judged.

It started at 16:43 at commit ``bc3c802``. Commit ``19c3c9d``, which changes
only ``runs/`` and ``signoff/pending`` (both rows removed), was pulled into
the clone at 17:20, before any top's sign-off run had started; every file
that the builds read is the same at both commits. Both levels and both ECOs
were built to GDS by 17:08 (25 minutes). The two bank runs then went side
by side, and the top's run started at 17:49, after the bank's.

At 19:16 the top's run was at its DRC deck (window 128 of 382), and the
top's ECO run, which ``make signoff`` starts only after it, would not have
ended within the session. ``make signoff`` was stopped there, with the top's
run left running, and its remaining steps were run by hand with the same
commands: the top ECO's run beside the top's (at 7 threads), then the
project's own checks and the summary.

=================  ========  ========  ==============================================================
Configuration      Started   Ended     Verdict
=================  ========  ========  ==============================================================
``rlc_bank``       17:08     17:49     SIGNOFF PASS, 28 checks
``rlc_bank_eco``   17:08     17:49     SIGNOFF PASS, 29 checks
``rlc_top``        17:49     20:12     SIGNOFF PASS, 29 checks
``rlc_top_eco``    19:16     not by    not signed off: 22 checks passed by 20:50, ``frozen``,
                               21:20     slack, drop, routing and LVS among them; the timing audit
                                         (clocks, sdc, constrained, exceptions) ran out of time;
                                         DRC, mutants, ``levels``, goals and record had not ended
=================  ========  ========  ==============================================================

Lines of the reports::

    SIGNOFF PASS rlc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rlc_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  ir           2 of 2 items passed, 3921 s
    PASS  drc          3 of 3 items passed, 8566 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS rlc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    rlc_top_eco  PASS  lvs          7 of 7 items passed, 3017 s
    rlc_top_eco  PASS  ir           2 of 2 items passed, 4844 s
    rlc_top_eco  ERROR clocks       0 of 1 items passed, 5465 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

The top's audit (clocks, sdc, constrained, exceptions), which ran out of
time beside four other runs in run 026, passed 84 minutes into the run, and
``levels`` found the bank's PASS on the same GDS. The DRC deck ran on 382 of
the die's 1,908 windows, as in run 021, and took 143 minutes, the last hour
beside the top ECO's run.

The project's own checks (``make -k -j 2 signoff-checks``, 19:42 to 19:47)
all passed, 29 of 29. The summary step of ``make signoff``
(``scripts/checks/summary.py``) was not run, because it reads all four
reports and the top ECO's had not been written.

Figures
-------

=====================================  ===================  ===================  ===============
Figure                                 Frozen               After the ECO        Limit
=====================================  ===================  ===================  ===============
Bank setup at SS, hold at FF           +6.1, +5.5 ps        +4.4, +5.7 ps        0 ps
Top setup at SS, hold at FF            +52.2, +6.4 ps       +18.6, +5.6 ps       0 ps
Flat setup at SS, hold at FF           +34.6, +6.4 ps       +12.5, +5.5 ps       0 ps (own check)
Bank static drop, VDD and VSS          0.33%, 0.33%         0.33%, 0.33%         0.5%
Top static drop, VDD and VSS           1.85%, 1.52%         1.86%, 1.52%         2.0%
Bank power (TT, workload)              75.0 mW              75.2 mW              none
Top power with the banks               383.8 mW             not read             none
Banned instances, bank and top         4,251, 4,930         0, 0                 0
Changed besides swaps, bank and top    --                   1.12%, 0.01%         5%
SLVT share, bank, top, design          5.8%, 8.3%, 6.8%     --                   35% (own check)
Placed standard cells, design          225,385              225,465              about 120,000
=====================================  ===================  ===================  ===============

The kit update's cost on the frozen top of this run, before any repair
(``signoff run signoff/rlc_top_eco.toml -D layout=base -D
bank_views=build/rlc_top/views -D bank_layout=base --only slack``, 20:23 to
20:40): setup at SS from +52.2 to +38.1 ps, hold at FF from +6.4 to +5.5 ps.
Run 024 read +52.4 to +32.2 ps on the top before the register files' straps.

The top's timing after the ECO is read from the run's timing reports
(``timing/*/*/setup.rpt`` and ``hold.rpt``), whose slack check passed.
The top's ECO changed 9 cells and moved 3 besides 4,928 like-for-like swaps
(92,541 instances). In the layout tool's own timing, round 1 read -5.4 ps
of setup after the swaps and +1.4 ps after the repair, with hold at +5.4
ps, and its detailed route ended with 0 markers; 38 top nets ran within 0.2
um of the bank's changed abstract and were routed again.

Not checked
-----------

* The top ECO's whole run did not end. Its timing audit ran out of its 60
  minutes on the top's DRC deck and a kit-estimate run beside it (``signoff
  help settings`` lists a ``patience`` setting, not changed here); it
  passed in run 028's top run, which had the machine to itself for its
  first hour. Its DRC deck had read 67 of 382 windows at 20:50, and its
  mutants, ``levels``, goals and record had not ended. The next run should
  give it the machine alone.
* ``make signoff`` did not run in one go: it was stopped during the top's
  run, and its last steps were run by hand (above). Its summary step was not
  run.
* ``signoff run --release`` did not run on either post-ECO configuration in
  this run.

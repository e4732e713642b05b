Release run: make signoff in one go
===================================

This run is the fifth ``make signoff`` from an empty build folder, and the
first with the memory gate. It ran in a clean clone of commit ``d31166e``
with ``build/`` linked to an empty folder under ``/var/cache``::

    make signoff

It started at 09:13 with the defaults: seven cores a sign-off run and
``SIGNOFF_RECORD`` unset, so the post-ECO runs carried the release bars and
every run compared its figures with ``runs/signoff.csv``. Nothing was run by
hand inside its build until make had ended, except ``make handoff`` once
the top ECO's run had passed (below).

A first start at 09:09, at commit ``723374d`` with the gate at 33 GB, was
stopped four minutes in, still in the bank's synthesis and placement. Run
031's memory log showed 32 GB free, not 33, with the top ECO's run alone in
its DRC windows (its sign-off command holds 12.1 GB there, against 10.0 GB
for ``rlc_top``'s), so a 33 GB gate would have held the second top until
the first had ended whenever the top ECO's run went first, about an hour
longer. Commit ``d31166e`` sets the gate to 32 GB; in this run the top
ECO's run did go first.

Timeline
--------

=================================  ========  ========  ====================================================
Step                               Started   Ended     Verdict
=================================  ========  ========  ====================================================
Builds: both levels, both ECOs     09:13     09:34     every flow and ECO line as in run 031
``rlc_bank``                       09:34     10:09     SIGNOFF PASS, 29 checks, record 21 of 21
``rlc_bank_eco --release``         09:34     10:08     SIGNOFF PASS, 30 checks, record 21 of 21
``rlc_top_eco --release``          10:13     13:16     SIGNOFF PASS, 31 checks, record 22 of 22
``rlc_top``                        12:12     15:09     SIGNOFF PASS, 30 checks, record 22 of 22
Own checks                         15:09     15:11     29 of 29 PASS
Summary                            15:11     15:11     ``make signoff: PASS (0 failed)``, make exit 0
=================================  ========  ========  ====================================================

The memory gate passed the top ECO's run at 10:13, five minutes after the
banks' runs had ended, and ``rlc_top``'s at 12:12, after 118 minutes::

    wait_memory: 46 GB available for 5 min, passed after 5 min
    wait_memory: 32 GB available for 5 min, passed after 118 min

Lines of the reports and of make's summary::

    SIGNOFF PASS rlc_bank_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rlc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rlc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS rlc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff rlc_bank             PASS (PASS in build/signoff/rlc_bank/report.json)
    signoff rlc_top              PASS (PASS in build/signoff/rlc_top/report.json)
    signoff rlc_bank_eco         PASS (PASS in build/signoff/rlc_bank_eco/report.json)
    signoff rlc_top_eco          PASS (PASS in build/signoff/rlc_top_eco/report.json)
    make signoff: PASS (0 failed)

In the top ECO's report, ``clocks`` passed 16 of 16 items (6,823 s, worst
slew 54.411 ps at TT), ``drc`` 3 of 3 (10,969 s) and ``record`` 22 of 22.

``make handoff`` ran at 13:17 in this build at the clean commit ``d31166e``,
once the top ECO's run had written its parasitics; it reads no file that
``rlc_top``'s run writes::

    PASS: handoff: 31 files in build/handoff, commit d31166ee5525a30c2647c419d558d6e2c629c51d

Memory
------

The available memory was logged every 20 s (``MemAvailable`` in GB, rounded down):

=====================================================  ==========  ==========
Phase                                                  Least free  Most free
=====================================================  ==========  ==========
Bank runs side by side (09:34 to 10:09)                21 GB       46 GB
Top ECO alone, timing sessions and audits (to 12:07)   16 GB       46 GB
Top ECO alone in its DRC windows (12:07 to 12:12)      32 GB       33 GB
Both tops (12:12 to 13:16)                             6 GB        31 GB
rlc_top alone, CI beside it 13:58 to 14:16 (to 15:09)  16 GB       36 GB
=====================================================  ==========  ==========

The least, 6 GB at 12:47, is what run 031 read when the top ECO's run
started beside ``rlc_top``'s DRC windows. The largest sign-off command held
21.7 GB (10:49).

Figures
-------

Every figure equals run 031's: the record check compared 21, 21, 22 and 22
figures and passed in all four runs.

=====================================  ===================  ===================  ===============
Figure                                 Frozen               After the ECO        Limit
=====================================  ===================  ===================  ===============
Bank setup at SS, hold at FF           +6.1, +5.5 ps        +4.4, +5.7 ps        0 ps
Top setup at SS, hold at FF            +52.2, +6.4 ps         +18.6, +5.6 ps       0 ps
Flat setup at SS, hold at FF           +34.6, +6.4 ps         +12.5, +5.5 ps        0 ps (own check)
Top clock slew at TT                   58.4 ps              54.4 ps              60 ps
Bank static drop                       0.33%                0.33%                0.5%
Top static drop, VDD                   1.85%                1.86%                2.0%
Bank power (TT, workload)              75.0 mW              75.2 mW              none
Top power with the banks               383.8 mW             385.6 mW             none
Top wire length                        1,573,370 um         1,574,799 um         none
Banned instances, bank / top           4,251 / 4,930         0 / 0                0 (own check)
Changed besides swaps, bank / top      --                   1.12% / 0.01%         5% (own check)
=====================================  ===================  ===================  ===============

The flow's own timing of the top
--------------------------------

Run 023 left open why the top's route stage read -4.9 ps of hold where
sign-off read +6.5 ps. On run 031's build (the same layout as this run's,
as the record check shows), the route stage's log reads +6.9 ps of hold and
+20.2 ps of setup after its repair. Three sessions of the layout tool on
that top's ``6_final.odb`` and ``6_final.spef``, with the functional
constraints and the bank's timing view of each corner loaded
(``scripts/studies/top_final_timing.tcl``, run by hand), read:

=============================  ===================  ===================
Session                        Setup at SS          Hold at FF
=============================  ===================  ===================
SS and FF loaded together      +19.3 ps             +6.9 ps
FF alone                       --                   +6.9 ps
SS alone                       +29.1 ps             --
Sign-off (run 031)             +52.2 ps             +6.4 ps
=============================  ===================  ===================

So the flow's hold agrees with sign-off's to 0.5 ps on this layout, and
loading both corners in one session does not move it. The flow's setup is
23 to 33 ps below sign-off's. Its worst setup endpoint is the output port
``client0_rsp_data[317]`` in both sessions, with a required time of
1,083.8 ps with SS alone and 1,074.1 ps with both corners loaded; the port
budgets count from the mean clock arrival at the top's registers, and that
arrival is taken from the clock tree in each session. Why the two
sessions differ, and why sign-off reads 23 ps more than the SS-alone
session, was not traced.

Not checked
-----------

* ``make handoff`` ran while ``rlc_top``'s sign-off run went on (above);
  the two share no file.
* The memory gate's 32 GB rests on the logs of runs 031 and 032. With both
  tops running, 6 GB stayed free at the least in both.
* The study of the flow's own timing ran on run 031's build, not this
  one's; the record check shows that the two layouts' sign-off figures are
  equal.
* ``make signoff-check-tests`` passed 16 of 16 cases on run 031's build at
  commit ``1e6d623`` (09:09 to 09:15), not on this build.
* ``.ci/run`` passed in a clean clone of ``d31166e`` with an empty HOME
  (13:58 to 14:16, beside ``rlc_top``'s DRC windows).

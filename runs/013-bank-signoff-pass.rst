Bank sign-off pass
==================

This run is the bank's third whole sign-off (``signoff run
signoff/rlc_bank.toml -j 8``), on the layout of run 012 and the sources of
commit 963eec9. It ended SIGNOFF PASS, with 28 checks passing and six not
applicable (frozen, antenna, rebuilt, levels, goals, faults). It took 17
minutes.

Two items were open after run 012, and both were closed without a change to
the bank's layout:

===========  ==========================================  ==========================================
Check        Cause                                       Fix
===========  ==========================================  ==========================================
structure    ``fill_notice_valid`` is read only by       Listed under ``[[allow]]`` in
             the assertion that checks the two-cycle     ``signoff/rlc_bank.toml`` with that reason
             lead of the notice, so synthesis drops it
gatesim      From all-ones and random starts, the        The top's reset stages and spine registers
             top's reset stages started released, and    clear with the reset pin (commit 4edc6e8),
             the assertions of the top and the bank      and each unit's assertions wait for its
             judged the random state before the reset    reset (commits 1edb6a9 and 0e74876)
             had acted
===========  ==========================================  ==========================================

The assertion changes alter no logic, so the final netlist of run 012 still
matches the RTL (``rtl`` and ``equiv`` pass). The gate-level runs pass in 22
of 22 items, with the synthesized and the final netlist.

==================================  ===========================
Figure                              Run 013
==================================  ===========================
Setup, func, SS                     +6.1 ps
Hold, FF                            +5.5 ps
Static drop (limit 0.5%)            0.33% on VDD and VSS
Power, TT, workload                 75.0 mW
Synthesized cells                   25,065 (planned 26,000)
Cell area                           5,435.9 um2
Core area                           33,592 um2
Mutants                             29 of 30 and 20 of 20
Wire length                         294,570 um
==================================  ===========================

Lines of the report::

    PASS  slack        36 of 36 items passed, 180 s
    PASS  gatesim      22 of 22 items passed, 807 s
    PASS  drc          3 of 3 items passed, 968 s
    PASS  mutants      2 of 2 items passed, 1024 s
    SIGNOFF PASS rlc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Notes of the run that limit what it says:

* Paths through the SRAMs are estimates, because their timing views are
  typical only, and so are SRAM power and the static drop.
* LVS traced the GDS's metal and vias to the cells' pins, since ASAP7 has no
  LVS deck, and took the SRAMs as their LEF pins.
* The DRC deck ran on 68 of the die's 338 windows. Its 43,987 markers lie in
  12 rules that the kit's own blocks break too, and are not judged.
* The bench ran at the sources of commit 963eec9. The bench of commit
  bdf5ba2 adds two sequences to ``test=inv_race``, and was run at the top and
  at the bank with ``--only bench``, not in a whole run.
* This is the bank before the kit update. Flat timing with the top has not
  been run.

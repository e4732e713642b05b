Kit-update ECO
==============

This run takes the kit update by ECO on both frozen routed databases (run
023), bank first and then the top with the ECO bank's views. The flow is
``make eco`` (``flow/eco.mk``), at commit ``152c2db``. It reads the updated
rules, layer RC and banned-cell list of ``make kit-update`` and changes
nothing of the frozen flow, so ``make`` still rebuilds the frozen databases.

Each level takes two rounds of ``flow/eco/eco_round.tcl`` on its routed
database, with the updated layer RC and the wires extracted with the updated
rules at SS and FF:

1. Fillers are taken out, every banned instance takes its replacement
   (``swapMaster``), setup and hold are repaired in functional mode with the
   banned cells barred, the untouched cells are locked while the new and
   changed ones are legalized, the wires of every net on a changed cell are
   torn up, and the incremental global route and the detailed route wire
   them again. Fillers go back in.
2. The same in shift mode, for hold misses only.

The final stage (fill, final report, DEF, netlist and GDS) is the frozen
flow's own, in a variant ``eco`` of each level's build, with the updated RC
and rules. The ECO bank's abstract and timing views are written as the
frozen flow writes them, and the top's GDS merges the ECO bank's.

Attempts on the hold margin
---------------------------

Three rounds were changed before the ECO met its figures. Each is in
``flow/eco.mk`` with its reason.

============================  =======================================  =============================================
Round                         Result                                   Fix
============================  =======================================  =============================================
Bank, shift, hold margin 5    593 hold buffers and 267 resized cells   repair only misses in shift mode
ps                            on the spine inputs' scan paths;
                              functional setup at SS -54 ps
Bank, shift, margin 0         the repair still padded 241 narrow       a margin just under 0 (-0.001 ps), which
                              endpoints with 208 buffers; setup -35.6  leaves the padding out; shift hold was
                              ps                                       already +4.5 ps, so nothing changes
Top, functional, margin 5 ps  6,232 hold buffers and 1,909 resized     the top repairs hold misses only (-0.001 ps)
                              cells for one 6.7 ps miss; setup -67 ps
============================  =======================================  =============================================

Rounds
------

Figures of the layout tool's own timing in each round (SS setup and FF hold,
updated RC, the mode of the round).

======  =====  =========  ==========================  =======================================  ===========
Level   Round  Swaps      Before repair               Repair                                   After
======  =====  =========  ==========================  =======================================  ===========
bank    func   4,251      +8.1 ps, +3.8 ps            48 hold ends: 352 resized, 20 buffers;   +5.9, +4.5
                                                      9,065 nets routed again, 0 markers
bank    shift  --         +4753 ps, +4.5 ps           none                                     unchanged
top     func   4,924      -0.8 ps, -6.7 ps            1 setup end: 1 resized; 1 hold end: 1    +1.7, +6.8
                                                      buffer; 9,988 nets routed again,
                                                      0 markers
top     shift  --         +253 ps, +6.7 ps            none                                     unchanged
======  =====  =========  ==========================  =======================================  ===========

The bank's final report (SS setup, FF hold, functional mode) reads +4.1 ps
and +5.6 ps.

ECO figures
-----------

``make signoff-checks`` keys ``eco_*`` (``scripts/checks/eco_figures.py``),
on the frozen and the ECO final DEFs.

=====  ==============  =======================================================  ================================
Level  Banned left     Changed besides swaps (limit 5%)                         Macros, outline, pins
=====  ==============  =======================================================  ================================
bank   0               1.12% of 33,225: 20 added, 352 resized, 185 of them      11 macros, 1,253 pins unchanged
                       moved; 4,251 swaps, 2,467 of them moved to fit
top    0               0.00% of 92,701: 1 added, 1 resized; 4,924 swaps,         12 macros, 2,135 pins unchanged
                       3,443 of them moved to fit
=====  ==============  =======================================================  ================================

Sign-off
--------

The ECO configurations (``signoff/rlc_bank_eco.toml``,
``signoff/rlc_top_eco.toml``) include the same locked limits, time every
corner with the updated rules, and freeze ports, logic, pins, pin order and
outline against the frozen layout's DEF.

* The bank's whole ECO sign-off ends SIGNOFF PASS with 29 checks (run
  026, and an earlier run on the same layout with ``--record``): setup
  +4.4 ps at SS, hold +5.7 ps at FF, drop 0.33% on both nets, 75.2 mW.
  ``frozen`` reads 0 changes of ports, logic, pins, pin order and outline,
  and 20 cells added, 4,603 resized and 2,652 moved.
* The top's ECO run (run 026) passed its first 18 checks, ``frozen`` and
  ``slack`` among them (setup +9.0 ps at SS, hold +3.7 ps at FF), and
  failed LVS with one short at bank 2's pin edge. The bank's ECO rerouted
  wires of its own over some of its pins, so its abstract changed there,
  and the top's ECO routed against the frozen abstract in its database.
  The run was stopped after that, so its drop, routing, DRC, clocks and
  mutants were not judged. The short stands in ``signoff/pending``.

Flat timing of the post-ECO netlists with the ECO runs' parasitics (own
checks ``eco_flat_timing_*``) reads setup +8.8 ps at SS and hold +3.8 ps at
FF, in both modes.

Not done
--------

* ``signoff run signoff/rlc_bank_eco.toml --release`` ended SIGNOFF PASS
  with 30 checks, its record check comparing 21 figures with run 026's
  (commit ``a74920a``, layout of run 026). The top's release run did not
  run, since its ECO fails LVS.
* ``make handoff`` was not run on the ECO build, since the top's ECO
  sign-off did not finish.

Bank sign-off
=============

This run is the bank's first whole sign-off (``signoff run
signoff/rlc_bank.toml -j 8``) on the final layout of run 011, the fix of the
timing misses that it found, and a second whole sign-off on the mended
layout, run with ``--record``.

First sign-off
--------------

The first run took 19 minutes. Besides the rows of ``signoff/pending`` that
no longer had a failure under them, it failed on timing, on an unread input
and on the gate-level simulation:

=====================  ============================================  ==========
Check                  Item                                          Endpoints
=====================  ============================================  ==========
slack                  setup, func, SS: -4.9 ps                      168
slack                  hold, func and shift, FF: -10.5 ps            298
slack                  hold, func and shift, TT: -3.2 ps             37
structure              unread input ``fill_notice_valid``            1
gatesim                every run, synthesized and final netlist      20 runs
=====================  ============================================  ==========

The worst path of each timing item ran from an input port: ``scan_in[2]``
to ``in_fill_data[225]$_DFF_P_/SI`` for setup, ``fill_data[234]`` to
``in_fill_data[234]$_DFF_P_/D`` for hold. The other failing endpoints were
not listed one by one.

Cause
-----

An input's budget counts from the clock arrival at a reference register
(the SDC's ``at_mean_arrival``), and the 5% derates of the SDC apply to that
register's clock path and to the capturing register's clock path alike, with
no reconvergence credit between them. With 250 to 290 ps of insertion at SS,
that cost about 50 ps of setup at SS and 26 ps of hold at FF on every input
path. The hold path at FF, after the post-route repair, in the flow's own
timing::

                          140.3  140.3   clock network delay (propagated)
                            0.0  140.3 v input external delay
         1    0.7    6.6    0.5  140.8 v fill_data[234] (in)
         1    0.5    6.4   16.5  157.3 v hold5825/Y (BUFx4_ASAP7_75t_R)
         1    0.8    6.8   16.7  174.0 v hold5826/Y (BUFx4_ASAP7_75t_R)
                     6.8    0.1  174.1 v in_fill_data[234]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                          166.8  166.8   clock network delay (propagated)
                            8.0  174.8   clock uncertainty
                            5.7  180.5   library hold time
                                  -6.4   slack (VIOLATED)

The same path had 22.9 ps of setup at SS, and a buffer that adds 16 ps at FF
adds 37 ps at SS, so setup at SS and hold at FF left almost no window, and
repair stopped at -11 ps.

Fix
---

The clock tree is now built of SLVT buffers (``BANK_CLOCK_BUFFERS`` in
``flow/flow.mk``), and the derates weigh on a shorter tree. Everything else
is unchanged.

==========================================  ==================  ==================
Item (flow's own figures)                   RVT tree (run 011)  SLVT tree
==========================================  ==================  ==================
Insertion at the port registers, SS, tree   284.7 ps            184.0 ps
SRAM clock arrival, SS, early to late       270 to 373 ps       181 to 251 ps
Setup at SS after the tree stage            0.0 ps              +3.9 ps
Hold after the tree stage                   -5.0 ps             +6.4 ps
Hold after global route                     -11.9 ps (FF)       +2.8 ps (FF)
Global-route overflow                       0                   0
Router markers                              0                   0
Hold buffers (tree, global route, ECO)      7,324               4,966
Final setup, SS, extracted                  -0.7 ps             +5.7 ps
Final hold, FF, extracted                   -11.2 ps            +5.1 ps
Final hold, SS, extracted                   +9.5 ps             +30.8 ps
Design area (cells and SRAMs)               18,053 um2 (54%)    17,882 um2 (53%)
==========================================  ==================  ==================

The flow reproduced these figures exactly from an empty build folder. The
final figures are the flow's report with the extracted parasitics read
into each corner (``reports/.../6_final_timing.rpt``).

The routing stage of the flow does not apply the list of barred cells, and
the post-route hold repair first took 928 HB1xp67 and 272 HB2xp67 delay
cells, which the bank bars. The repair now applies the list itself, and
took 836 buffers instead, with the same final slack.

``scan_en`` keeps its buffer tree through all stages: 553 buffers in 6
levels, fanout 16 at most, reaching all 7,966 scan enable pins (7,901 flops
and 65 clock gates) without inversion in the final layout.

Views for the top
-----------------

``make bank-views`` writes ``rlc_bank.lef`` and ``rlc_bank_slow.lib``,
``rlc_bank_typical.lib`` and ``rlc_bank_fast.lib`` into the bank's results
folder, each timing view in a session of its own from the functional SDC
without its ``set_driving_cell`` line, on the extracted final layout. The
abstract is written by the top's own script
(``flow/rlc_top/bank_abstract.tcl``) from the final database, so both levels
open the reserved tracks the same way. The top's sign-off can read these
views with ``-D bank_views=build/rlc_bank/results/asap7/rlc_bank/base``. The
abstract keeps the M6 supply pads (96 for each net) as pins and opens all 675 reserved M6
tracks in the M6 obstruction. The insertion at the port registers that these
sessions read:

=======  ===================  ========  ========  =================
Corner   Insertion            Mean      Skew      Most off the mean
=======  ===================  ========  ========  =================
SS       149.0 to 166.2 ps    154.0 ps  17.2 ps   12.1 ps
TT       113.6 to 125.0 ps    118.2 ps  11.4 ps   6.8 ps
FF       92.3 to 103.0 ps     98.8 ps   10.8 ps   6.6 ps
=======  ===================  ========  ========  =================

On that SDC, without the driving cell, the fast session reads -1.1 ps of
hold, the slow one +27.3 ps and the typical one +10.4 ps.

Second sign-off
---------------

The second whole run, on the layout with the SLVT tree, took 19 minutes and
ended SIGNOFF OPEN: 25 checks pass, and only ``gatesim`` and ``structure``
fail, both on the pending list. It was run with ``--record``, which wrote
``runs/signoff.csv``.

=====================================  ==============  ==============
Figure                                 First run       Second run
=====================================  ==============  ==============
Setup, func, SS                        -4.9 ps         +6.1 ps
Setup, func, TT                        +55.1 ps        +63.2 ps
Setup, shift, SS                       +4,795 ps       +4,778 ps
Hold, func and shift, SS               +10.4 ps        +30.7 ps
Hold, func and shift, TT               -3.2 ps         +17.0 ps
Hold, func and shift, FF               -10.5 ps        +5.5 ps
Clock latency (mean, SS)               267.6 ps        175.0 ps
Clock latency (mean, TT / FF)          190.6 / 147.1   130.8 / 107.4
Clock skew                             27.9 ps         26.6 ps
Port register skew                     10.8 ps         9.3 ps
Clock slew at the registers            25.5 ps         32.5 ps
Static drop (limit 0.5%)               0.33%           0.33%
Power, TT, workload                    75.3 mW         75.0 mW
Router markers, DRC markers            0, 0            0, 0
Cell area, placed cells                5,606.6 um2,    5,435.9 um2,
                                       35,359          33,214
Utilization                            53.7%           53.2%
=====================================  ==============  ==============

The DRC check ran on 68 of the die's 338 windows, as it does for a die of
this size, and does not judge the 43,987 markers that lie in rules that the
kit's own blocks break too.

Not done or not checked
-----------------------

* The gate-level simulation fails in every run, with the synthesized netlist
  as with the final one. Sign-off starts these runs from all ones and from
  random states, and its RTL bench from zeros. The compiled RTL bench fails
  the same way when started from ones or from a random state
  (``ack_slot_found``, rtl/top/rlc_ack_merge.sv:137, and
  ``fifo_no_overrun``, rtl/top/rlc_fifo.sv:77, at 1 ns), because the top's
  core reset comes out of a synchronous reset pipe (``u_core_pipe`` in
  rtl/top/rlc_reset_tree.sv) that starts released, so the top's assertions
  judge the random state before the bench asserts reset. The compiled
  gate-level bench with the final netlist passes all 11 runs from a zero
  start (``+verilator+rand+reset+0``, seed 1), which hides unknown values, so
  it is no proof of the netlist from an unknown state. The row stays open in
  ``signoff/pending`` for the top's RTL and bench.
* ``fill_notice_valid`` is unread in the netlist because
  ``rtl/bank/rlc_bank_pending_fills.sv`` reads ``notice_valid`` only into
  ``install_valid``, which only an assertion uses. This is a question for
  the RTL, and stays open.
* The views were not read back by the top's flow or its sign-off here.
* The hold margin of 5 ps inside the bank holds at the flow's own figures;
  flat timing with the top was not run.

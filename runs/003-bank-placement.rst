Bank placement
==============

This run took the bank from the synthesis of run 002 (``PENDING_FILLS`` at its
default of 28, RTL of commit 5d1126f) through floorplan, power grid, scan
insertion, global placement, repair and detailed placement, with ``make
ci-flow`` from an empty build folder. It took 65 s on 8 threads. The outline
is the one derived in doc/plan.rst, "Bank floorplan": 259.2 um by 129.6 um,
pair channels of 22.14 um and a tag channel of 20.16 um.

Results
-------

=========================================  ======================================
Check                                      Result
=========================================  ======================================
Setup, SS, functional, ideal clocks        +32.1 ps worst, 0 total negative
Hold, FF, ideal clocks, before repair      -10.5 ps worst
Utilization (cells, taps, SRAMs)           52.8%
Vt share of the placed cells               LVT 16.2%, RVT 79.5%, SLVT 4.2%
Scan                                       8,325 flops, 16 chains of 520 or 521
Scan enable tree                           546 buffers in 3 levels, fanout 17 at most
Floorplan check (``make bank-check``)      pass, every item
Placement and supply check                 pass
Constraint check, both modes               pass, no SDC warning, no gap
Equivalence with the RTL                   proved (``make bank-equivalence``)
Early sign-off                             SIGNOFF PARTIAL (lock, placement, exceptions,
                                           constrained and sdc pass)
Global-route trial                         0 overflow, 17% of the tracks used
=========================================  ======================================

The worst paths at SS are port paths, none of them failing::

    in_fill_data[103]$_DFF_P_/QN (rlc_bank) scan_out[0] (output)                   32.06
    in_fill_data[486]$_DFF_P_/QN (rlc_bank) scan_out[14] (output)                  39.40
    scan_in[0] (input)                   in_fill_data[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)   52.50
    u_data_path.rsp_data[114]$_DFF_P_/QN (rlc_bank) rsp_data[114] (output)                 60.72

The worst paths inside the bank, for the RTL's authors:

==========================================  =======================================  ========
Start                                       End                                      Slack
==========================================  =======================================  ========
u_target_store.d_read_row[1]                u_target_store.offered_row[1]            +66.7 ps
u_pending_fills.g_state[18].line_data[37]   u_credits.free_rows[7]                   +77.7 ps
u_pending_fills.live[26]                    u_miss_sender.miss_line[32]              +90.2 ps
u_pending_fills.first_pending[26]           u_pending_fills.c_answer_first           +90.8 ps
u_target_store.u_target.u_macro/rd_out[25]  u_pending_fills.offered_entry[0]         +93.0 ps
==========================================  =======================================  ========

Cells crowd the band under the tag column and the pending-fill and tag logic
around it, and each pair channel holds the cells of its slice next to the SRAM
pins. The global-route trial put its tightest gcell at (131.1, 80.9) um in the
tag channel, at 98% of what detailed routing can fill.

Faults found and fixed
----------------------

The power grid first had no M6 pads: the grid generator drew no M6 strap of
0.032 um, without a message, and 0.032 um is the only width that fits between
two reserved tracks. The pads are now drawn by ``flow/rlc_bank/pads.tcl``
after the grid, with two vias where each crosses an M5 strap of its net.

Timing-driven global placement buffers ``scan_en`` by itself. Its tree drove
the scan enable pins through nine kinds of buffer and inverter. The stitching
step now removes that tree and builds one of BUFx4 by bisection of the loads.
The first version moved the driving pin of each net along with its loads,
which left four nets with two drivers. The constraint check caught it
(1,531 unconstrained endpoints in both modes), and the tree is now built from
input pins alone. The scan end cells then had no supply connection (32 open
supply pins), which the layout check caught, and the stitching step now ends
with ``global_connect``.

The floorplan check first traced three chains only to their midpoint, where
repair had put a buffer on the long hop between the two halves of a strip. The
check now follows buffers and inverters between a flop's output and the next
scan input, and counts the inversions.

===========================================  ===================  ====================
Item                                         Before               After
===========================================  ===================  ====================
M6 supply pads                               0                    96 (24 groups of 4)
Scan enable tree                             placement's, mixed   546 BUFx4, 3 levels
Nets with two drivers                        4                    0
Unconstrained endpoints, each mode           1,531                0
Open supply pins                             32                   0
===========================================  ===================  ====================

Trial
-----

A wider tag channel was tried against the tight gcell in the tag channel: pair
channels of 20.70 um, which leaves 25.92 um for the tag channel. The tight
spot only moved to the corner of the tag column, and setup got worse, so the
outline kept its channels.

==========================  =============  =============
Item                        22.14 / 20.16  20.70 / 25.92
==========================  =============  =============
Setup, SS (ideal clocks)    +32.1 ps       +25.2 ps
Tightest gcell              98%            99%
Overflow after iterations   0              0
==========================  =============  =============

Not done or not checked
-----------------------

* No clock tree, no hold repair and no routing. Hold reads -10.5 ps at FF with
  ideal clocks, the worst on ``scan_in`` to the first scan input of a chain,
  so the clock-tree stage must repair it.
* Timing in shift mode was checked for gaps (``check_setup``) and by the early
  sign-off, but not reported path by path.
* The static drop of the bank's grid was not analysed.
* The global-route trial ran outside the flow, on the placed database, with the
  platform's layer adjustment of 0.25.
* The sign-off check ``design`` of the bank and of the top fails until the
  testbench's ``bench`` key is in the design descriptions.

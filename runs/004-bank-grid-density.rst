Bank grid density
=================

Run 003 left the bank's static drop unanalysed. This run estimated it on the
placed bank with the layout tool's own analysis at SS (default activity, no
clock tree, the M6 pads as sources), and changed the grid to bring it near the
bank's share of 0.5%. The RTL is that of commit 5d1126f and the outline that
of run 003.

Cause
-----

With M5 straps and M6 pads every 5.376 um, the worst drop was 8.1 mV on VDD
(1.28%) and 9.5 mV on VSS (1.51%), and 364 VDD pins were over 0.5%. Most of
them lay in the crowded tag channel and under the tag column (x 120 to 140 um,
y 80 to 100 um), where the pending-fill and tag logic is packed, and the rest
at the clock gates of the fill lines. The drop there comes from the distance
that the current runs along the M1 and M2 rails to the next strap.

Fix
---

Both pitches are halved to 2.688 um (``BANK_STRAP_PITCH`` and
``BANK_PAD_PITCH``), which gives 48 groups of pads. The pins still over 0.5%
are the clock gates of the fill lines and of the response register, which
drive all their flops until the clock tree is built, and a few cells beside
them. The placement flow now prints this estimate after detailed placement.

Two other ideas were judged at global placement and global route, from the
same synthesis, and were not taken. A placement density of 0.45 spread the
tag logic, but it lowered the drop far less than the denser grid, and with the
denser grid it lengthened the wires by 9% and left one overflow.

====================================  ========  ========  ===========  ===========
Item                                  003       004       density      denser grid
                                                          0.45 alone   and 0.45
====================================  ========  ========  ===========  ===========
Strap and pad pitch (um)              5.376     2.688     5.376        2.688
Placement density                     0.60      0.60      0.45         0.45
Drop, VDD                             1.28%     0.66%     1.10%        0.80%
Drop, VSS                             1.51%     0.64%     1.35%        0.69%
Setup, SS, ideal clocks               +32.1 ps  +20.4 ps  +41.3 ps     +25.0 ps
Global-route overflow at the end      0         0         0            1
Tightest gcell                        98%       103%      95%          95%
Wire length of the trial route (um)   368,542   371,841   not noted    406,091
====================================  ========  ========  ===========  ===========

The rest of the results of run 003 hold: every check of ``make ci-flow``
passes, the placed netlist is proved equal to the RTL, and the SLVT share is
5.1%. Hold reads -10.5 ps at FF with ideal clocks, on the scan inputs as
before.

The worst paths at SS after this run::

    in_fill_data[237]$_DFF_P_/QN (rlc_bank) scan_out[2] (output)                   20.43
    in_fill_data[101]$_DFF_P_/QN (rlc_bank) scan_out[0] (output)                   38.31
    u_data_path.rsp_data[124]$_DFF_P_/QN (rlc_bank) rsp_data[124] (output)                 47.12

The first two are chain ends, whose last flop stands up to about 100 um from
its ``scan_out`` pin in the middle of the port edge. The worst paths inside the
bank, for the RTL's authors:

==========================================  =======================================  ========
Start                                       End                                      Slack
==========================================  =======================================  ========
u_pending_fills.match_line[2][5]            u_credits.free_rows[7]                   +60.6 ps
u_target_store.d_read_row[1]                u_target_store.offered_row[1]            +69.3 ps
u_issue.c_line[29]                          u_credits.free_entries[3]                +79.1 ps
u_target_store.u_target.u_macro/rd_out[25]  u_pending_fills.offered_entry[0]         +96.2 ps
==========================================  =======================================  ========

The equivalence step was also run once on a bad netlist: a copy of the placed
netlist with one AND2 cell (``_31322_``) turned into an OR2. It was refused as
not equivalent (exit 1) after 13 minutes on 8 threads, against 13 s for the
true netlist, so it is not part of CI.

Not done or not checked
-----------------------

* The estimate is not the sign-off figure, which takes the simulated workload,
  the typical corner and the extracted final layout. The drop is still over
  0.5% at 13 pins.
* The tightest gcell of the trial route rose from 98% to 103%, at
  (132.2, 78.7) um in the tag channel. The trial route ends with no overflow,
  but the detailed router has not run.
* The setup loss from +32.1 to +20.4 ps was not traced; the denser straps move
  the pins and the placement, and this is within the spread of placement
  runs.

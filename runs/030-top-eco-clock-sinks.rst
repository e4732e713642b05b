Top ECO round 3: clock pins over the slew limit after the kit update
======================================================================

Run 029's release run of ``signoff/rlc_top_eco.toml`` failed ``clocks``::

    FAIL  clocks       14 of 16 items passed, 6557 s
            fail slew/func/TT: 64.608 ps (at most 60), u_fill.u_fill_bus.data_out[234]$_DFF_P_/CLK; 1 of 21145 pins over
            fail slew/shift/TT: 64.608 ps (at most 60), u_fill.u_fill_bus.data_out[234]$_DFF_P_/CLK; 1 of 21145 pins over

Cause
-----

The frozen top read 58.42 ps on the same pin (run 029's ``rlc_top`` run,
``slew/func/TT``), 1.6 ps under the limit. The kit update raises M2 to M7
capacitance by 10%, and the ECO's two rounds repair setup and hold but not
clock slew. The layout tool's own timing at TT, on the kit update's
extraction of the ECO layout, shows the pin on leaf net
``clknet_leaf_8__024019_`` (a ``BUFx24`` at 423, 171 driving 18 registers
of the fill bus): 17 of them lie within 4 um of the buffer, and this one
62.7 um to the west, next to the leaf buffer ``clkbuf_leaf_7__024019_`` of
the same parent net, 2.0 um away. Over the whole top, 1 sink lies more than
60 um from its leaf buffer and 36 more than 40 um.

Fix
---

``flow/eco/clock_sinks.tcl``, a third round of the top's ECO (commit
``8338fe2``), times the routed ECO top at TT on the kit update's extraction,
takes each register clock pin over ``ECO_CLOCK_SLEW_PS`` (57 ps, 3 ps
under the limit for the difference between the layout tool's extraction and
sign-off's), and moves it to the nearest leaf buffer on the same parent
net if that one is at most half as far as its own. Both leaf nets are
routed again against the bank's post-ECO abstract, as in rounds 1 and 2.
No cell is added, moved or resized, and the round stops with an error if a
pin stays over the bound or has no such buffer. The round ran on run 029's
build (a hard-linked copy, so that run 029's sign-off kept its inputs)::

    ECO clock sinks before: worst slew 63.2 ps at u_fill.u_fill_bus.data_out[234]$_DFF_P_/CLK, 1 over 57 ps; setup 162.9 ps, hold 13.8 ps at TT
    ECO clock sinks: u_fill.u_fill_bus.data_out[234]$_DFF_P_/CLK from clknet_leaf_8__024019_ (62.7 um) to clknet_leaf_7__024019_ (2.0 um)
    ECO clock sinks: 1 sinks moved, 2 nets routed again
    ECO clock sinks after: worst slew 55.2 ps at u_pool_1.u_slice_3.gen_line[2].u_line.data_out[52]$_DFF_P_/CLK, 0 over 57 ps; setup 162.9 ps, hold 13.8 ps at TT

The detailed route ended with 0 violations. Rounds 1 and 2 and the bank's
ECO were not run again (their inputs are unchanged). The own ECO checks on
the new layout::

    eco_banned_top: PASS banned: 0 instances of 0 banned cells in rlc_top (281707 components)
    eco_changed_top: PASS changed: 0.01% of 92541 instances changed (0 added, 0 removed, 9 resized, 3 moved, 3 of them both), 4928 like-for-like swaps apart, limit 5%
    eco_macros_top: PASS macros: 12 macros, outline and 2135 pins of rlc_top unchanged

The moved pin is a change of connection, which ``eco_changed_top`` does not
count: it counts instances.

Sign-off of the checks that the change touches
----------------------------------------------

::

    signoff run signoff/rlc_top_eco.toml -j 7 --only clocks,slack,frozen,lvs,routing --out build/signoff/rlc_top_eco_clock

It ran from 01:39 to 02:59 at commit ``8338fe2``, on the layout after round
3, with the machine shared with run 029's release run until 02:27::

    PASS  frozen       5 of 5 items passed, 1091 s
    PASS  slack        42 of 42 items passed, 1619 s
    PASS  lvs          7 of 7 items passed, 2200 s
    PASS  routing      6 of 6 items passed, 2854 s
    PASS  clocks       16 of 16 items passed, 4849 s
    figures: wire_length_um=1.5748e+06 period_ns=1 setup_slack_ns=0.018623 hold_slack_ns=0.005576
    SIGNOFF PARTIAL rlc_top_eco (not signed off): 5 passed; ...

Its clock slew items read::

    slew/func/TT: 54.411 ps (at most 60), u_pool_1.u_slice_3.gen_line[2].u_line.data_out[52]$_DFF_P_/CLK; 0 of 21145 pins over
    slew/shift/TT: 54.411 ps (at most 60), u_pool_1.u_slice_3.gen_line[2].u_line.data_out[52]$_DFF_P_/CLK; 0 of 21145 pins over

Setup at SS (+18.6 ps) and hold at FF (+5.6 ps) are those of run 029's
release run to the tenth of a picosecond: the moved register's new clock
arrival opens no worse path. The run is not a sign-off (``--only``).

``make handoff HANDOFF_TOP_SPEF_DIR=build/signoff/rlc_top_eco_clock/parasitics``
then wrote all 31 files (the new script among the ECO scripts) from this
build at the clean commit ``8338fe2``, with the bank's parasitics from run
029's release run.

Not checked
-----------

* The whole sign-off of the round-3 layout (DRC, drop, power, mutants,
  gate-level runs, ``levels``, record) has not run; it is the next ``make
  signoff``. Run 029's release run judged the round-2 layout, which differs
  from this one in the wires of two clock nets.
* The flat timing of the own checks was not run on the round-3 layout.

Kit update on the frozen layouts
================================

This run times both frozen routed levels with the kit update's extraction,
before any ECO, to see what the update costs and whether the ECO can recover
it within 5% of each level's instances. The layouts are those of run 023
(bank as in run 013, top with the abstract and grid fixes of run 023), at
commit ``3cf4472``.

``make kit-update`` writes the updated rules, layer RC and banned-cell list
into ``build/kit_update/``. It raised 2,865 capacitance terms of the M2 to M7
tables by 10% (coupling and fringe, every table kind but the resistance
tables) and found 29 banned cells in the Liberty files: INVx1, INVxp33,
INVxp67 and ICGx1 in R, L and SL, and the 17 SLVT flip-flops. The timing is
sign-off's own, with the ECO configurations' corners, which read the updated
rules:

* ``signoff run signoff/rlc_bank_eco.toml -D layout=base --only slack``
* ``signoff run signoff/rlc_top_eco.toml -D layout=base -D bank_views=build/rlc_top/views -D bank_layout=base --only slack``

and the same layouts with the kit's rules (``signoff/rlc_bank.toml`` and
``signoff/rlc_top.toml``, ``--only slack``). The top reads the bank through
its frozen timing views, which were written with the kit's RC, so the bank's
inside is timed with the old RC at the top. Only the bank's own run times it
with the new one.

Worst slack before and after
----------------------------

Written by ``scripts/slack_table.py`` from the four reports.

=======  =====  =====  ==========  ===========  ======  ===============================================
Level    Mode   Check  Kit RC      Updated RC   Corner  Worst path after
=======  =====  =====  ==========  ===========  ======  ===============================================
bank     func   setup  +6.1 ps     +5.9 ps      SS      ``fill_data[459]`` to its input register
bank     func   hold   +5.5 ps     +5.0 ps      FF      ``fill_data[334]`` to its input register
bank     shift  setup  +4778.2 ps  +4776.0 ps   SS      ``in_inv_line[5]`` to ``scan_out[6]``
bank     shift  hold   +5.5 ps     +5.0 ps      FF      ``fill_data[334]`` to its input register
top      func   setup  +52.4 ps    +32.2 ps     SS      ``u_pool_2.oldest[7]`` to ``u_response_0`` data
top      func   hold   +6.5 ps     +5.4 ps      FF      line pool scan path (SI)
top      shift  setup  +255.3 ps   +248.5 ps    SS      ring slave to ``u_config.error_count[6]``
top      shift  hold   +6.5 ps     +5.4 ps      FF      line pool scan path (SI)
=======  =====  =====  ==========  ===========  ======  ===============================================

Both levels still meet timing with the updated extraction, before any swap
or repair.

Which paths lose the most
-------------------------

``scripts/endpoint_slack.tcl`` wrote the setup slack of the 3,000 worst
endpoints of each level at SS in functional mode on both sets of parasitics,
and ``scripts/slack_cost.py`` compared them.

=====  =========  =========  ==========================================================
Level  Mean loss  Most lost  Paths that lose the most
=====  =========  =========  ==========================================================
bank   7.1 ps     21.4 ps    ``d_hit`` to the 512 response data registers; the
                             invalidation count to both tag SRAMs' addresses; the
                             fill index to the data SRAMs' write data
top    13.2 ps    100.6 ps   the ring slave's address to ``u_config.error_count``
                             (bounded by the crossing's ``set_max_delay``); the fill
                             bus to the west banks' ``fill_data`` (about 40 ps)
=====  =========  =========  ==========================================================

The losers are the long, wire-dominated nets: high-fanout selects and
addresses that cross the bank, and at the top the fill bus from the landing
buffer in the east to the west banks, and the ring slave's crossing paths,
which cross the die on one max-delay bound. Their wire capacitance grows by
the full 10%. They all had 130 ps or more to spare. The worst paths at both
levels are the bank's input ports, whose wires are short and whose budget
is fixed by the port constraints, and the top's crossbar path, which loses
20 ps of its 52 ps. None of them needs a change of the frozen flow, so no
margin was built into it.

Banned instances
----------------

Counted by ``scripts/checks/eco_figures.py banned --report-only`` on both
frozen final DEFs. The top's count is its own cells; each bank copy is a
macro there and carries the bank's count.

============================  =====  =====
Cell                          Bank   Top
============================  =====  =====
``INVx1_ASAP7_75t_R``         3,964  3,370
``INVx1_ASAP7_75t_L``         150    1,061
``INVx1_ASAP7_75t_SL``        117    318
``SDFHx1_ASAP7_75t_SL``       10     141
``SDFHx2_ASAP7_75t_SL``       4      25
``SDFHx3_ASAP7_75t_SL``       1      0
``SDFHx4_ASAP7_75t_SL``       5      8
``DFFASRHQNx1_ASAP7_75t_SL``  0      1
Total                         4,251  4,924
============================  =====  =====

No INVxp33, INVxp67 or ICGx1 is used: the flow bars the ``xp`` cells and the
clock gates of the RTL are ICGx2. The swaps are 13% of the bank's 33,225
instances and 5% of the top's 92,701 (fill, tap and decap cells apart), which
the 5% bound leaves out.

Not checked
-----------

* The top's run times the banks through their frozen views. The ECO's top
  run (run 025) reads the views of the ECO bank, written with the updated RC.
* Only setup at SS in functional mode was compared endpoint by endpoint.

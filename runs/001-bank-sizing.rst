Bank sizing
===========

The first synthesis of the bank partition counted its cells at three values of
``PENDING_FILLS``, to set the parameter nearest the planned 26,000 cells.
Synthesis used the SS Liberty of the RVT and LVT cells with the SRAM views
last and a 1000 ps clock, on the RTL of commit 5a2ff88. The counts include the
11 SRAMs and the clock gates.

=================  ======  ===========  ===========
``PENDING_FILLS``  Cells   Flip-flops   Clock gates
=================  ======  ===========  ===========
32                 28,001  8,593        81
28                 26,368  8,168        73
24                 24,503  7,744        65
=================  ======  ===========  ===========

Each entry costs about 437 cells, most of them in its line address, partner
tag and first target. ``PENDING_FILLS`` is set to 28, the value nearest
26,000. The landing buffer then uses 112 of its 128 rows, and the fill id
keeps 7 bits.

With the register policy that keeps every RTL register under its own name
(needed for the register-by-register comparison with the RTL), the count
rises by about 80 cells at 32 entries (28,083), because the registered copies
of the compared address are no longer merged.

The top alone, with the banks as black boxes, counted 47,074 cells, 47,010 of
them its own logic (21,121 flip-flops, 196 clock gates), against the
specification's bar of 48,000 synthesized logic cells. The line pools take
12,720 of those flip-flops, as the plan's size correction foresaw, so the top's
planned size of 16,000 cells becomes about 47,000.

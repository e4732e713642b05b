Runs
====

Each decisive run of the flow has a row here and a record of its own. Timing
is setup at SS in functional mode and hold at FF, as the run read it. Runs 024
and 025 give the bank's figure, then the top's.

=====  =========================  ===================  =======  ===================  ===================  ===========  =====================
Run    Stage reached              WNS                  TNS      Hold                 Overflow             DRC          Area
=====  =========================  ===================  =======  ===================  ===================  ===========  =====================
001    bank synthesis (sizing)    not reported         --       --                   --                   --           not reported
002    bank synthesis             +2 ps (estimate)     --       not timed            --                   --           16,448 um2 with SRAMs
003    bank detailed placement    +32.1 ps             0        -10.5 ps (ideal)     0 (trial route)      not routed   33,592 um2 core, 52.8%
004    bank detailed placement    +20.4 ps             0        -10.5 ps (ideal)     0 (trial route)      not routed   33,592 um2 core, 52.8%
005    top synthesis              -8 ps (estimate)     --       not timed            --                   --           8,738 um2 own cells
006    top detailed placement     -23.4 ps             -98 ps   -10.0 ps (ideal)     3,575 global route   not routed   190,023 um2 die
007    top detailed placement     -34.0 ps             -71 ps   -10.2 ps (ideal)     2,249 global route   not routed   190,023 um2 die, 78%
008    bank detailed placement    +38.5 ps             0        -10.8 ps (ideal)     not routed           not routed   33,592 um2 core, 51.8%
009    top detailed placement     -9.6 ps              -10 ps   -9.9 ps (ideal)      2,715 global route   not routed   190,023 um2 die
010    bank clock tree            0.0 ps (estimate)    0        -5.0 ps (estimate)   not routed           not routed   17,925 um2 cells and SRAMs, 53%
011    bank GDS and views         -0.7 ps (routed)     -1 ps    -11.2 ps (routed)    0 global route       0 markers    18,053 um2 cells and SRAMs, 54%
012    bank sign-off (OPEN)       +6.1 ps              0        +5.5 ps              0 global route       0            33,592 um2 core, 53.2%
013    bank sign-off (PASS)       +6.1 ps              0        +5.5 ps              0 global route       0            33,592 um2 core, 53.2%
020    top global route           -40.8 ps (shift)     -41 ps   +5.8 ps              149 global route     not routed   151,457 um2, 80%
021    top sign-off (FAIL)        +42.7 ps             0        +5.4 ps              0 over the tracks    3,831 deck   190,023 um2 die, 80%
022    RTL freeze (0e74876)       --                   --       --                   --                   --           --
023    top routed, slack+routing  +52.4 ps             0        +6.5 ps              0 over the tracks    not run      190,023 um2 die
024    kit update on frozen       +5.9 / +32.2 ps      0        +5.0 / +5.4 ps       --                   --           --
025    ECO, both levels           +4.4 / +9.0 ps       0        +5.7 / +3.7 ps       0 over the tracks    0 / not run  unchanged outlines
026    make signoff (FAIL)        +52.4 ps             0        +6.5 ps              0 over the tracks    0            190,023 um2 die
027    top drop, ECO abstract     +52.2 ps             0        +6.4 ps              0 over the tracks    not run      190,023 um2 die
028    make signoff (top PASS)    +6.1 / +52.2 ps      0        +5.5 / +6.4 ps       0 over the tracks    0 / 0        190,023 um2 die
029    release runs (ECO FAIL)    +4.4 / +18.6 ps      0        +5.7 / +5.6 ps       0 over the tracks    0 / 0        unchanged outlines
030    top ECO clock sinks        +18.6 ps             0        +5.6 ps              0 over the tracks    not run      unchanged outline
031    four PASS, two by hand     +4.4 / +18.6 ps      0        +5.7 / +5.6 ps       0 over the tracks    0 / 0        unchanged outlines
032    release 1.0, one go        +4.4 / +18.6 ps      0        +5.7 / +5.6 ps       0 over the tracks    0 / 0        unchanged outlines
033    top routed (RTL repair)    -18.0 ps (sign-off)  --       +5.6 ps              501 over derating    0 / not run  190,023 um2 die
034    both levels and ECO        +44.9 / +32.9 ps     0        +6.0 / +3.6 ps       0 over the tracks    not run / 0  190,023 um2 die
035    make signoff (four PASS)   +44.9 / +32.9 ps     0        +6.0 / +3.6 ps       0 over the tracks    0 / 0        190,023 um2 die
036    via fix, make signoff      +46.1 / +30.9 ps     0        +6.0 / +5.0 ps       0 over the tracks    0 / 0        190,023 um2 die
037    make signoff, release      +46.1 / +30.9 ps     0        +6.0 / +5.0 ps       0 over the tracks    0 / 0        190,023 um2 die
=====  =========================  ===================  =======  ===================  ===================  ===========  =====================

Records:

* `001-bank-sizing.rst`_
* `002-bank-synthesis.rst`_
* `003-bank-placement.rst`_
* `004-bank-grid-density.rst`_
* `005-top-synthesis.rst`_
* `006-top-placement.rst`_
* `007-top-congestion.rst`_
* `008-pending-fills-24.rst`_
* `009-top-placement-24.rst`_
* `010-bank-clock-tree.rst`_
* `011-bank-routing.rst`_
* `012-bank-signoff.rst`_
* `013-bank-signoff-pass.rst`_
* `020-top-clock-tree.rst`_
* `021-top-routing.rst`_
* `022-rtl-freeze.rst`_
* `023-top-closure.rst`_
* `024-kit-update-estimate.rst`_
* `025-kit-update-eco.rst`_
* `026-make-signoff.rst`_
* `027-top-drop-and-eco-abstract.rst`_
* `028-make-signoff.rst`_
* `029-release-runs.rst`_
* `030-top-eco-clock-sinks.rst`_
* `031-make-signoff.rst`_
* `032-release-run.rst`_
* `033-rtl-repair-layout.rst`_
* `034-credits-pools-layout.rst`_
* `035-make-signoff.rst`_
* `036-via-spacing-signoff.rst`_
* `037-release-signoff.rst`_

.. _001-bank-sizing.rst: 001-bank-sizing.rst
.. _002-bank-synthesis.rst: 002-bank-synthesis.rst
.. _003-bank-placement.rst: 003-bank-placement.rst
.. _004-bank-grid-density.rst: 004-bank-grid-density.rst
.. _005-top-synthesis.rst: 005-top-synthesis.rst
.. _006-top-placement.rst: 006-top-placement.rst
.. _007-top-congestion.rst: 007-top-congestion.rst
.. _008-pending-fills-24.rst: 008-pending-fills-24.rst
.. _009-top-placement-24.rst: 009-top-placement-24.rst
.. _010-bank-clock-tree.rst: 010-bank-clock-tree.rst
.. _011-bank-routing.rst: 011-bank-routing.rst
.. _012-bank-signoff.rst: 012-bank-signoff.rst
.. _013-bank-signoff-pass.rst: 013-bank-signoff-pass.rst
.. _020-top-clock-tree.rst: 020-top-clock-tree.rst
.. _021-top-routing.rst: 021-top-routing.rst
.. _022-rtl-freeze.rst: 022-rtl-freeze.rst
.. _023-top-closure.rst: 023-top-closure.rst
.. _024-kit-update-estimate.rst: 024-kit-update-estimate.rst
.. _025-kit-update-eco.rst: 025-kit-update-eco.rst
.. _026-make-signoff.rst: 026-make-signoff.rst
.. _027-top-drop-and-eco-abstract.rst: 027-top-drop-and-eco-abstract.rst
.. _028-make-signoff.rst: 028-make-signoff.rst
.. _029-release-runs.rst: 029-release-runs.rst
.. _030-top-eco-clock-sinks.rst: 030-top-eco-clock-sinks.rst
.. _031-make-signoff.rst: 031-make-signoff.rst
.. _032-release-run.rst: 032-release-run.rst
.. _033-rtl-repair-layout.rst: 033-rtl-repair-layout.rst
.. _034-credits-pools-layout.rst: 034-credits-pools-layout.rst
.. _035-make-signoff.rst: 035-make-signoff.rst
.. _036-via-spacing-signoff.rst: 036-via-spacing-signoff.rst
.. _037-release-signoff.rst: 037-release-signoff.rst

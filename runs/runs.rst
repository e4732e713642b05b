Runs
====

Each decisive run of the flow has a row here and a record of its own. Timing
is setup at SS in functional mode and hold at FF, as the run read it.

=====  =========================  ===================  =======  ===================  ===================  ===========  =====================
Run    Stage reached              WNS                  TNS      Hold                 Overflow             DRC          Area
=====  =========================  ===================  =======  ===================  ===================  ===========  =====================
001    bank synthesis (sizing)    not reported         --       --                   --                   --           not reported
002    bank synthesis             +2 ps (estimate)     --       not timed            --                   --           16,448 um2 with SRAMs
003    bank detailed placement    +32.1 ps             0        -10.5 ps (ideal)     0 (trial route)      not routed   33,592 um2 core, 52.8%
004    bank detailed placement    +20.4 ps             0        -10.5 ps (ideal)     0 (trial route)      not routed   33,592 um2 core, 52.8%
=====  =========================  ===================  =======  ===================  ===================  ===========  =====================

Records:

* `001-bank-sizing.rst`_
* `002-bank-synthesis.rst`_
* `003-bank-placement.rst`_
* `004-bank-grid-density.rst`_

.. _001-bank-sizing.rst: 001-bank-sizing.rst
.. _002-bank-synthesis.rst: 002-bank-synthesis.rst
.. _003-bank-placement.rst: 003-bank-placement.rst
.. _004-bank-grid-density.rst: 004-bank-grid-density.rst

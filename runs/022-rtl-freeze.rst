RTL freeze
==========

The RTL is frozen at commit ``0e74876``. Nothing under ``rtl/`` has changed
since that commit, and every layout and sign-off run from run 013 on was built
from it. From here on an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit and in a run record.

Why no further change was needed
--------------------------------

The runs after 013 asked for no RTL change:

* The second review of the plan (R13 and the cases settled in
  ``doc/design_review.rst``) added bench tests and checks. The fill credit
  and the partner-tag forwarding were already in the RTL, and the checks
  bound inside the design found no fault (``test=fill_stall``,
  ``test=partner_race``). The stale fills after a core reset are answered by
  a rule on the link layer in ``doc/interface.rst``, outside the design.
* The top's layout faults of run 021 were all in the flow and the
  constraints.
* The notice's valid bit (``fill_notice_valid``) is still read only by an
  assertion in the bank, and stands under [[allow]] in
  ``signoff/rlc_bank.toml``. It is a known weakness of the port list, which
  the plan fixes.

Coverage and mutants at freeze
------------------------------

Sign-off's coverage and mutant checks ran on the frozen RTL with the bench of
commit ``bc890f2`` (twelve runs at each level):

=========  ===============  =================  ===========  ==============
Level      Lines            Branches           All mutants  Control logic
=========  ===============  =================  ===========  ==============
rlc_top    1,032 of 1,032   430 of 430         27 of 30     18 of 20
rlc_bank   411 of 411       171 of 171         29 of 30     20 of 20
=========  ===============  =================  ===========  ==============

The bars are 90% of lines and branches, 26 of 30 and 14 of 20. CI runs the
coverage check at both levels from this commit on (``make ci``).

The bank's whole sign-off was run again on the frozen RTL with this bench and
ends SIGNOFF PASS, 28 checks, with the same figures as run 013 (setup
+6.1 ps at SS, hold +5.5 ps at FF, 75.0 mW, 100% of lines and branches, 29 of
30 and 20 of 20 mutants).

.. ===========================================================================
.. rtl_freeze.rst : RTL freeze of the GFC block
.. ===========================================================================

RTL freeze
==========

The RTL is frozen at commit 1f64106 (``rtl/``, LANES = 4). At the freeze
the bench passed all twelve runs, coverage reached 100% of lines and 99.5%
of branches, and 29 of 30 mutants (20 of 20 in control logic) were caught.
Synthesis at ss_100C_1v60 gives:

==============================  ==================
Figure                          Value
==============================  ==================
Cells                           33,520
Flip-flops                      6,474
Cell area                       0.361 mm2
Cell area with scan twins       0.402 mm2
Netlist SHA-256 (first digits)  be940a4181a4
==============================  ==================

At 41% utilization and 2.2 : 1 this gives a core of 2,478.94 x 1,128.80 um,
and the narrowed core of the next stepping is 1,071.68 um tall at 47.6%
(``doc/plan.rst`` section 10). Commit dcf59f4 before the freeze replaced a
``unique case`` in the monitor that asserted before reset from random starts.
After the freeze an RTL change needs a reason from a report, a review or a
failing test, and is recorded here.

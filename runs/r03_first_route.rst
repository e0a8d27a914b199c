.. ===========================================================================
.. r03_first_route.rst : clock tree, routing and the first timing sign-off
.. ===========================================================================

R03: first routed layout of the full outline
=============================================

The netlist of the frozen RTL (SHA-256 beginning be940a4181a4, 33,520 cells,
6,474 flip-flops) was taken through the clock tree, global and detailed
routing and the final stage, with the flow of commit 6ac1667. The stages
are listed below, at ss_100C_1v60 for setup and ff_n40C_1v95 for hold.

============  ================  =========  ===============================  =========================
Stage         Setup WNS / TNS   Hold WNS   Overflow                         Cells / area
              (ns)              (ns)
============  ================  =========  ===============================  =========================
place         -0.063 / -0.138   -          global placement 0.099           37,288 / 0.423 mm2
cts           +0.517 / 0        +0.150     -                                37,904
grt           +0.679 / 0        +0.152     8 edges over adjusted capacity,  38,064
                                           none over the tracks
route, final  +0.753 / 0        +0.133     0 DRC, 0 antenna                 38,106 / 0.442 mm2, 44.8%
============  ================  =========  ===============================  =========================

The first sign-off timing run on that layout failed one item::

    FAIL  electrical   port_buffers: 27 ports meet logic with no buffer or pad between
          (reg_rdata, scan_out, rst_smp_n, test_mode and others)

Fix: ``buffer_ports`` after scan stitching, so that every switching port has
a buffer of its own (commit 1401954). The same run with the buffered layout
then passed::

    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=11.022 setup_slack_ns=0.81624 hold_slack_ns=0.12183
    PASS  placement, grid, macros, antenna, routing

The clock tree of ``clk_smp`` has 6,430 sinks (the flip-flops and the seven
SRAM clock pins), 473 buffers and 9 levels, with 3.57 to 3.94 ns of latency
at the slow corner, and balances both clock gates into it. The port
registers lie within 0.21 ns of their mean arrival, against 0.5 ns allowed.
The soft blockage in the middle channel was removed: at a density of 0.55
it raised the tracks over the adjusted capacity at global route from 395 to
922 (full) and from 609 to 5,919 (narrowed).

Not run in R03: DRC, LVS, power and IR drop, which the whole sign-off run
R04 judges.

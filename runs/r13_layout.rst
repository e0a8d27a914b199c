.. ===========================================================================
.. r13_layout.rst : first routed layouts of release 1.2
.. ===========================================================================

===========================================
R13: first routed layouts of release 1.2
===========================================

1. Runs
=======

The gated RTL of R11 was taken through the whole flow several times while
the tree (R10) and the congestion (R12) were settled, and partial sign-off
runs were made on the routed layouts. This record keeps what those runs
found. The release figures are those of R14.

2. Power on the first routed layout
===================================

The first routed full outline (the tree of R10 built once, before the
density caps) gave, in a sign-off run of ``power``, ``slack``, ``clocks``
and ``electrical``:

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   figures: power_mw=61.439 period_ns=11.022 setup_slack_ns=0.29863 hold_slack_ns=0.12197

``make power-table`` on that run split the 61.44 mW as below, against
release 1.1's 80.08 mW (``runs/power/r09_full.rst``).

==================  ===========  ===========
Class (mW)          R09, 1.1     R13, first
==================  ===========  ===========
Flip-flops          22.10        10.40
Clock gates         0.01         0.36
Clock tree          10.37        7.25
Logic               9.53         9.16
Data buffers        5.75         4.92
SRAM pins           4.32         1.36
SRAMs assumed       28.00        28.00
Block               80.08        61.44
==================  ===========  ===========

The tap banks fell from 6.59 to 0.13 mW, the transmit line from 2.39 to
0.65 mW and the register file from 1.66 to 0.24 mW. The MAC lanes, which
work in every cycle, stayed at 6.45 mW.

3. Faults found and fixed
=========================

The same run failed ``electrical`` on two data pins of the transmit
history's SRAM, 1.744 ns and 1.525 ns of slew at ss against the 1.5 ns
limit, where global-route estimates had been under it. Repair on the global
routes now keeps 20% slew and 10% load margin (``flow/settings.tcl``).

A whole sign-off run then failed ``rtl``:

.. code-block:: text

   ERROR rtl  read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The tap banks and echo entries were unpacked arrays written word by word,
each word on a gated clock of its own, which the sign-off's RTL reader
takes as one memory with a write clock per word and cannot map. They are
packed arrays now, and the reader finds no memory in the RTL.

The committed power feed points (``make check-power-sources``) then differed
from the routed DEF: the met5 straps ended 19.32 um short of release 1.0's.
The floorplan still sized the outline from the netlist at 41%, and the gated
netlist is smaller, so the die had shrunk to 2,468.82 x 1,128.80 um and every
east and north pin had moved. The floorplan now keeps the core of RTL
freeze. The runs of R10 to R12 on the gated netlist had that smaller die.

A sign-off run whose layout was rebuilt while it ran failed ``lvs`` inside
the command (``'NoneType' object has no attribute 'begin_shapes_rec'``); its
results were set aside, and no run was made on a changing layout after it.

4. Global-route overflow
========================

With the density caps of R12 and the outline of RTL freeze, routes made
afresh after repair still left gcell edges one track over the adjusted
capacity, all in dense logic and none at the SRAMs: 6 in the full outline
and 12 in the narrowed one. Detailed routing routed every one of them with
no violation. Spreading the cells around such edges for three rounds moved
the edges without removing them (2 and 12 after three rounds), and a lower
reserve on met2 alone changed nothing (7). The reserve of 0.45 on met1 and
0.35 on met2 was set for the SRAM pin rows, so it is now kept only in the
region of each SRAM's pins, and the logic keeps 0.35 and 0.30. On the same
tree databases this left 0 and 1 edges.

5. Not run
==========

The trials of sections 3 and 4 ran on single databases; the figures of the
release layouts are those of R14.

.. ===========================================================================
.. r07_release.rst : release 1.0 of both revisions
.. ===========================================================================

R07: release 1.0
================

Release 1.0 was built from a clean checkout of commit 7d6f931 with an
empty build folder, by ``make signoff SIGNOFF_FLAGS=--release``. The target
synthesized the netlist, built the full outline and the narrowed revision
to GDS, ran ``signoff run signoff/gfc.toml --release`` and
``signoff run signoff/gfc_narrow.toml --release``, and then the project's
own checks and the hand-off views of both revisions, and it ended without
error. Both final DEF files are byte for byte those of R06 (SHA-256
beginning 87f59f92509c full and 8fe5f0eb811c narrowed).

A first attempt from a clean checkout of commit 55ad3af passed both
sign-off runs and every check up to ``make check-views-fails``, which
stopped because the damaged functional SDC failed with the port hold
message rather than the worst-hold message that the target expected.
Commit 7d6f931 accepts either message, and the whole run was repeated.

Sign-off
--------

The verdict lines of both runs:

.. code-block:: text

   SIGNOFF PASS gfc: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS gfc_narrow: 31 passed; not applicable: rebuilt, levels, faults

Under ``--release`` the record check compares the figures with
``runs/signoff.csv`` and passed in both runs. The main figures of each
revision against the README's, which come from R06, are listed below.

=========================================  ===========  ===========  ===========  ===========
Figure                                     README full  R07 full     README narr. R07 narr.
=========================================  ===========  ===========  ===========  ===========
Setup slack, ss_100C_1v60 (ns)             +0.666       +0.666       +0.929       +0.929
Hold slack, ff_n40C_1v95 (ns)              +0.119       +0.119       +0.133       +0.133
Shift setup slack, ss_100C_1v60 (ns)       +1.719       +1.719       +2.017       +2.017
Placed cells                               38,113       38,113       37,247       37,247
Power at the workload (mW)                 80.0         79.95        81.1         81.09
Static IR drop                             0.29%        0.288%       0.32%        0.324%
Port-register skew (ns)                    0.21         0.205        0.07         0.071
Die area (um2)                             2,835,683    2,835,683    2,693,561    2,693,561
=========================================  ===========  ===========  ===========  ===========

Project checks
--------------

The project's checks that ``make signoff`` runs after the sign-off command
all passed. Equivalence of each final netlist to the RTL, the scan shift
and the four-state reset check each ran on both revisions and printed the
same lines for both:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
   SCAN-SHIFT PASS: 8 chains, 23976 bits checked, no mismatch and no X
   RESET-X PASS: 1093 cycles, no unknown control output
   check_pins: west 28, east 28 and south 22 pins identical, north 45 moved 57.12 um in order
   check-views failed on the damaged LEF, Liberty, pin view, netlist and SDC, as it must

The hand-off SDC check of the full outline, then of the narrowed one:

.. code-block:: text

   PASS  timing     gfc_func.sdc: worst setup 0.5502 ns at ss_100C_1v60 and hold 0.1354 ns at ff_n40C_1v95, and the slack of all 121 ports, within 1 ps of the project's constraints
   PASS  timing     gfc_shift.sdc: worst setup 1.5362 ns at ss_100C_1v60 and hold 0.1354 ns at ff_n40C_1v95, and the slack of all 121 ports, within 1 ps of the project's constraints
   PASS  timing     gfc_func.sdc: worst setup 0.8320 ns at ss_100C_1v60 and hold 0.1389 ns at ff_n40C_1v95, and the slack of all 121 ports, within 1 ps of the project's constraints
   PASS  timing     gfc_shift.sdc: worst setup 1.9054 ns at ss_100C_1v60 and hold 0.1389 ns at ff_n40C_1v95, and the slack of all 121 ports, within 1 ps of the project's constraints

The floorplan checks of both outlines, the damaged-input runs of the scan,
reset and pin checks, and every other view check passed as well. The view
check compares the hand-off SDC with the project's constraints in one timer
session each, and its figures are not sign-off's.

Not run
-------

DRC inside the SRAMs, which the kit ships as black boxes, and the density
rules, which sign-off's DRC run did not check. The SRAMs' timing, power and IR
drop rest on their typical-only views and are estimates. The global route of
each revision leaves gcell edges one track over its adjusted capacity (4
full, 2 narrowed), which detailed routing cleared.

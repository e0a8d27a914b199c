.. ===========================================================================
.. r02_density.rst : placement density and the north strip
.. ===========================================================================

R02: uniform density against a fixed target density
====================================================

The netlist of commit f229c6e with the estimator edits that followed it
(SHA-256 beginning 7f817e6b3bb4, 33,675 cells by the synthesis report) was
placed with the uniform target density of R01 and then, on the same full
floorplan, with target densities of 0.55 and 0.65.

===============  =============  ===========  ============  ========  ========
Outline          Density        Placed       Utilization   WNS (ns)  Overflow
                                cells
===============  =============  ===========  ============  ========  ========
full             uniform        38,393       43.4%         -2.763    0.0993
narrow           uniform        37,341       50.1%         +0.055    0.0996
full             0.55           36,930       42.8%         +0.198    0.0990
full             0.65           36,703       42.5%         +0.067    0.0986
===============  =============  ===========  ============  ========  ========

With a uniform density the placer spread about a seventh of the cells along
the 2,485 um north strip of the full outline, which the narrowed outline
lacks. The worst path ran from ``u_output_stage.s3_row_i1[6]`` to
``u_output_stage.s4_i[16]`` (S3 to S4) through nets of 0.10 to 0.14 pF::

    u_output_stage.s3_row_i1[6]$_DFF_P_/Q   0.105 pF   1.223 ns
    rebuffer6490/Y (inv_1)                  0.110 pF   1.052 ns
    ...
    u_output_stage.s4_i[16]$_DFF_P_/D       slack -2.763 ns

A fixed target density lets connected cells stay together and leaves the
strip partly empty. At 0.55 the worst paths moved into the estimator's
shared multiplier (``product_term``) and the monitor, all met, with ideal
clocks. Placement timing at this stage is without the clock tree.

Decisions: the flow places at a target density of 0.55. With 36,930 placed
cells at LANES = 4 the count is nearest the planned 36,000 (run R00 gives
27,611 synthesized cells at LANES = 3, about 6,000 fewer, and 39,434 at
LANES = 5), so LANES stays at 4.

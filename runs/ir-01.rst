ir-01: static IR drop across the hierarchy
==========================================

The specification allows 3% of static drop on each rail, shared as 1.5% inside
each partition and 1.5% in the top. This record shows how the two levels'
analyses fit together, from the sign-off runs of the clean build of commit
``d5b2114`` (both levels SIGNOFF PASS, layouts identical to quad-07 and
top-09).

How the partitions' current enters the top
------------------------------------------

The sign-off's static analysis of ``dpe_top`` gives every cell its power from
the top's workload and every hardened partition the power of its own run. The
solver script of that run (build/signoff/dpe_top/ir/VDD.tcl) lists
``u_quad0`` to ``u_quad3`` with 21.69 mW each, which is the ``power_mw`` of the
partition's own sign-off run, and sets it as the instance power of each
partition. The solver draws an instance's current at its supply pins, so each
partition loads the top's grid at its TopMetal1 VDD and VSS pins, where the
top's TopMetal2 straps meet them. The total in the analysis is 106.27 mW, the
top's ``power_mw``, of which 86.76 mW is the four partitions.

The top's figure is therefore not an estimate that leaves the partitions out.
It does not see how the current spreads inside a partition. That part is the
partition's own analysis, which feeds the partition over its 16 TopMetal1 pin
shapes per rail as ideal sources.

Both analyses are static, at the workload's average power at the typical
corner. Peaks and dynamic drop are not analysed.

Summed drop per rail
--------------------

The worst drop of the partition and the worst drop of the top at the partition
pins are added, which is an upper bound, since the two worst points need not
lie under each other. The top is fed over its TopMetal2 pins, where the chip
grid meets it.

.. code-block:: text

    dpe_quad VDD  Total power 2.17e-02 W  Worstcase IR drop 6.25e-04 V  Percentage drop 0.05 %
    dpe_quad VSS  Total power 2.17e-02 W  Worstcase IR drop 6.23e-04 V  Percentage drop 0.05 %
    dpe_top  VDD  Total power 1.06e-01 W  Worstcase IR drop 1.27e-03 V  Percentage drop 0.11 %
    dpe_top  VSS  Total power 1.06e-01 W  Worstcase IR drop 1.09e-03 V  Percentage drop 0.09 %

=====  =============  =============  =============  ==========
rail   partition      top            sum            limit
=====  =============  =============  =============  ==========
VDD    0.63 mV 0.05%  1.27 mV 0.11%  1.90 mV 0.16%  36 mV 3%
VSS    0.62 mV 0.05%  1.09 mV 0.09%  1.71 mV 0.14%  36 mV 3%
=====  =============  =============  =============  ==========

Each level also stays inside its own share of 1.5%. The chip grid's own drop
up to the TopMetal2 pins is outside this block and is not included.

quad-04: platform views and the first layout to GDS
===================================================

quad-03 took the one-mode RTL (22,990 cells, 3,162 registers after synthesis)
through every stage to GDS with the kit's own LEF and Liberty files. Its early
DEF could not be read by the sign-off, which takes the platform's copies of the
technology LEF. That LEF names the TopMetal1 via rule ``viagen56`` where the
kit's names ``viaTop1Array``, so the DEF's via section referred to a rule that
the sign-off does not know:

.. code-block:: text

    - via5_6_2200_440_1_2_840_840 + VIARULE viaTop1Array + CUTSIZE 420 420 ...

quad-04 reads the platform's copy of every view where the platform has one
(technology and cell LEF, cell Liberty, the 512 x 64 SRAM) and the kit's for
the 256 x 32 SRAM, as the sign-off does. The early constraint run then reads
the layout, and its constrained and exceptions checks pass in both modes:

.. code-block:: text

    PASS  constrained  19 of 19 items passed, 21 s
    PASS  exceptions   3 of 3 items passed, 21 s

================================  ===========  ===========
figure                            quad-03      quad-04
================================  ===========  ===========
core (um)                         1152 x 1153  1152 x 1153
placed clk_core setup, slow (ns)  1.149        1.000
placed clk_tdc setup, slow (ns)   2.791        2.991
final clk_core setup, slow (ns)   1.279        0.921
final clk_tdc setup, slow (ns)    3.301        3.349
final hold, fast (ns)             0.088        0.086
global route overflow             0            0
router violations                 0            0
cells at placement                25,624       25,269
cell area at the end (um2)        417,561      410,844
utilization at the end            57.7%        57.3%
================================  ===========  ===========

Final timing is on extracted wires with propagated clocks. The clk_core tree
reaches the flops at up to 1.82 ns and the SRAM clock pins from 1.14 ns.

What failed or went unchecked:

- The early run's sdc check fails on every port, because no ``[[timing.port]]``
  entry gives the budgets, drivers and loads that the SDC sets.
- No whole sign-off run has been made, so slack, clocks, electrical, DRC, LVS,
  equivalence and the crossings check are not judged yet.
- Scan shift was not simulated on the netlist.

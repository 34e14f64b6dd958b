top-07: the sign-off's timing group
===================================

top-06 met every clock in the flow. The sign-off's timing group, run on its
layout with both modes, failed in four checks:

.. code-block:: text

    fail parasitics: scan_lockup_0_0, scan_lockup_1_1, scan_lockup_tie
    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
    fail hold/shift/slow_1p08V_125C: -1.425 ns, u_regs.request_data[17]$_DFFE_PP0P_/Q
        to u_regs.threshold[1]$_DFFE_PP0P_/D; 61 of 5693 endpoints miss
    fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.7043 ns (at most 1.2)

Each has its own cause and fix:

- The nets made for the lockup latches shared their names with instances, and
  the sign-off's extraction found no parasitics for them. They are renamed.
- buffer_ports leaves scan_clk out, because it reaches only mux inputs. It now
  gets a buffer by hand.
- The functional repairs after the shift-mode stage took out 68 of its hold
  cells. Hold cells are now kept from later repairs.
- In shift mode the clk_core flops sit about 2 ns after the pclk and clk_ro
  flops. The tree stage now puts delay cells at the pclk and clk_ro muxes until
  their flops lie within 0.6 ns of clk_core's, with clk_ro kept under 3.2 ns.
- The reset ports took the 4 ns bound of shift mode to u_quad3 and through the
  bypass to the APB answer. They now have 10 ns, and the answer is cut.

Fixing these brought out slew and load faults at the depth SRAM pins on
routed wires, and a hold miss of 9 ps at one SRAM address pin after detailed
routing. Far SRAM inputs now get a buffer at the pin before placement repair,
global routing no longer plans vertical wires over the SRAMs on TopMetal1, and
a new stage repairs hold and load on the extracted wires and routes the
changed nets again (27 nets in top-07).

The partition's abstract grew to 1,200.48 x 1,205.82 um between top-06 and
top-07, and the die with it, to 3,951.84 x 2,540.16 um.

========================================  ==============  ==============
figure                                    top-06          top-07
========================================  ==============  ==============
placed clk_core setup slack (ns)          1.107           1.379
placed utilization of the top's area      53.5%           51.9%
flow setup slack, extracted, worst (ns)   0.288           0.969
flow hold slack, fast (ns)                0.095           0.057
sign-off setup slack, worst (ns)          -18.354         0.826
sign-off hold slack, worst (ns)           -1.425          0.055
sign-off timing group                     4 of 8 failed   8 of 8 passed
clk_core at the top's flops, slow (ns)    3.60-3.73       4.29-4.43
clk_ro at its flops, slow (ns)            2.10-2.12       3.11-3.15
router violations                         0               0
cell area (um2)                           279,762         280,963
========================================  ==============  ==============

The rest of the sign-off was not run. The top GDS of top-07 was refused by the
merge, because the partition's GDS is still the one of 1,162.56 x 1,168.02 um.

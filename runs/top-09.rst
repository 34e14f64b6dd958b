top-09: sign-off's logic, timing and electrical checks pass on the top
======================================================================

The first sign-off of the top on the routed partition (logic, timing, layout
and decks, run from top-08) failed five checks:

.. code-block:: text

    fail unread_input: 10 unread inputs not listed ... apb_paddr[0], apb_paddr[1], apb_pwdata[14] ...
    fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn
    fail unlisted/func: 1577 crossings with no [[crossing]] entry
    fail macros: 4 of 1504 macro inputs differ from the synthesised netlist: u_quad0/scan_in[0] ...

The unread APB bits and the crossings were listed with their reasons. The port
buffer for presetn is inserted by hand, because the port also reaches the
test-mode bypass multiplexer and port buffering leaves it out, and it is kept
through timing repair. The top's own scan flops now follow u_quad3 on each
chain instead of leading u_quad0, so every partition's scan input is wired as
in the RTL and only the scan output ports change. The scan ports are timed on
the clock of the chain end that they meet (clk_core for chains 0 to 2, clk_tdc
for chain 3).

The rebuilt top then had one pin over its capacitance limit
(``u_quad0/res_data[13]``, 308 fF against 300 fF), and repair now keeps a
margin of 20% on slew and capacitance.

=================================  ========  ========
figure                             top-08    top-09
=================================  ========  ========
structure, crossings, equiv, rtl   fail      pass
electrical                         fail      pass
slack (sign-off, every mode)       pass      pass
final clk_core setup, flow (ns)    1.274     1.191
final clk_tdc setup, flow (ns)     0.812     0.859
=================================  ========  ========

DRC, LVS, power and the function checks were not part of this run.

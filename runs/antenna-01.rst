antenna-01: antennas across the partition edge, strict deck on the top's GDS
============================================================================

The partition's abstract carries no antenna areas, so the top's router and the
sign-off's antenna check, which both read the abstract, cannot judge a net
that runs from the top into a partition. The top's flow puts an
``sg13g2_antennanp`` diode beside each partition input and beside each gate
that a partition output drives, and repairs antennas after global routing. The
kit's own antenna deck passes most such nets whatever the diode's place,
because it counts a diode as soon as any metal joins it to the gate, even a
higher metal than the one that is being charged.

``make check-antenna-strict`` makes a stricter copy of the kit's deck at run
time (checks/phys/antenna_strict.sh, never committed) and runs it once on the
top's merged GDS, partitions and SRAMs included. The copy counts a diode only
on the layers that already join it to the gate, and holds every other gate to
the rule without a diode (ratio 200).

Runs
----

===============================  ==========================  ========  =======
GDS                              layout                      markers   minutes
===============================  ==========================  ========  =======
build/dpe_top/final.gds          clean build of ``d5b2114``  0         14
                                 (top-09 layout)
build/dpe_top/final.gds          top-10                      0         9
tests/cases/antenna_late_diode   bad case, see below         6         1
===============================  ==========================  ========  =======

.. code-block:: text

    Total no. of polygons in the design is 110302751
    The design dimensions are 3951.36 µm * 2536.38 µm.
    rules run: 31
    PASS check-antenna-strict: no marker in 31 rules

No antenna violation was found, so nothing needed a fix. The strict deck read
every layer of the merged top (12.6 million active and 10.3 million poly
shapes, so the partitions' cells were in it).

Bad case
--------

tests/cases/antenna_late_diode.py draws a 0.2 x 1 um gate whose contacted
poly leads to a 1000 um Metal2 wire, with a diode at the far end that reaches
the wire only through Metal3. The kit's deck counts the diode and passes the
layout. The strict copy fails it on Ant.b from Metal2 upwards, since the
cumulative ratio from Metal2 on is 1000 without the diode:

.. code-block:: text

    FAIL Ant.b_Metal2: 1 marker(s)
    ...
    FAIL check-antenna-strict: 6 marker(s)
    check-antenna-strict rejects tests/cases/antenna_late_diode.py

Not checked
-----------

The partition's own GDS was read only as part of the top. The strict deck's
via rules (Ant.d and Ant.f) use the same diode rule, and no separate bad case
was drawn for them.

Physical checks
===============

Four checks read the layouts of ``dpe_quad`` and ``dpe_top`` together and
judge what neither level's own flow can see alone: how full each level started,
the channels between the placed partitions, and clocks and timing read flat
across the hierarchy with all four copies of the partition in place. They only
read the build outputs of the two levels and never change them.

Each check is a make target. It prints its progress, then one line per judged
item and a last line with PASS or FAIL, and it exits non-zero on failure. A
check that cannot run fails too, for example when a database or netlist is
missing or a session stops before it has written its record.

Running the checks
------------------

=========================  ==========================================  ====================================
target                     reads                                       result
=========================  ==========================================  ====================================
``check-utilization``      placed databases of both levels             build/physchecks/utilization.txt
``check-channels``         placed database of the top                  build/physchecks/channels.txt
``check-clocks``           final netlists and parasitics of both       build/physchecks/clocks.txt
                           levels, functional mode
``check-flat-timing``      as above, functional and shift mode         build/physchecks/timing.txt
``check-spares``           placed and final databases of both levels   build/physchecks/spares.txt
``check-spares-placed``    the partition after global placement and    build/physchecks/spares_placed.txt
                           the top after detailed placement (CI)
``check-phys``             all five, each run even after one fails
``check-phys-cases``       each check on its bad input                 build/physchecks/cases/
``phys-snapshot``          copies of the files above                   build/physchecks/snapshot/
=========================  ==========================================  ====================================

The command lines are in the make include tools/phys.mk, and the scripts in
checks/phys/. Every session uses 4 threads (``PHYS_THREADS``). You can point
the checks at other layouts with ``PHYS_QUAD`` and ``PHYS_TOP`` (the build
folders of the two levels), and at other parasitics with the environment
variables ``PHYS_QUAD_SPEF`` and ``PHYS_TOP_SPEF``. While a flow is running,
take a copy first with ``make phys-snapshot`` and point ``PHYS_QUAD`` and
``PHYS_TOP`` at build/physchecks/snapshot/dpe_quad and dpe_top, so that a
reading cannot mix the files of two runs. A flat session also notes when a
level has stage databases newer than its final netlist. The log and record of
every session are kept under build/physchecks/, and the flat timing sessions
also write their worst paths beside their record (``*.record.paths``).
``make report-paths`` reads the worst setup path into each endpoint set of
``PHYS_PATHS`` with both clock paths expanded, in a session of the partition
alone and in a flat one (build/physchecks/paths/). ``make report-arrivals``
gives the rising clock arrivals at each pin set of ``PHYS_ARRIVALS`` (words
of the form ``clock=pattern``) in the partition alone at both corners, by
default the timestamp FIFO's entries and its Gray write pointer.
``make report-pulses`` gives, flat at both corners, the narrowest high and
low clk_core pulse at any clock pin and behind a clock gate, the worst
minimum pulse width check, and the paths that a falling clk_core edge
launches or captures. These three are readings and judge nothing, but each
fails when a pin set matches nothing or a pin has no arrival.

Spare cells
-----------

``check-spares`` holds the spare clusters of both levels to the rules of the
spare cells description: the cluster count, the 19 cells of each cluster by
master, fixed places, ``dont_touch`` on all but the flops, tied inputs, open
outputs, each spare flop on its domain's clock and reset, ``scan_en`` and a
chain, and two spare flops of the same domain within 150 um of every
register. It prints the spares' counts by master as figures, with the used
and unused ones. Spares that a metal-only change wires are named to it by
``SPARES_USED_dpe_top`` (or ``SPARES_USED_dpe_quad``), and the check then
holds the wired spares to exactly that list (release 1.7's
``check-spares-eco`` gave it the spares of that release's edit list). In CI the top is placed on the provisional partition abstract, so ``check-spares-placed``
notes the top's reach there without judging it; ``make signoff`` judges it
on the top placed on the partition's own views.

Utilization
-----------

The starting utilization of each level must lie within 3 points of 52%. It is
judged on the database after global placement (``5_global_place``), which
holds the scan flops but nothing from the tree or the repairs. The floorplan,
the detailed placement and the final database are reported for reference.

For the partition, the utilization is the area of its cells and SRAMs over its
core. For the top, it is the area of the top's own cells and SRAMs over the
top's own area: the core box clipped to the L-shaped die, less the four
partitions and the two channels between them. Fill cells are never counted.

Channels and orientations
-------------------------

The check reads the top after detailed placement. Partitions u_quad0 and
u_quad1 must be placed R0, u_quad2 and u_quad3 MY. The channel between u_quad0
and u_quad1, and the one between u_quad2 and u_quad3, is the gap between the
two instance boxes where they face each other. It must be at most 30 um wide
and plain, which means that no instance is placed in it. Two partitions that
overlap, or that do not face each other, fail.

Clock insertion delay and skew
------------------------------

The flat reading links the top's final netlist over the partition's, reads
the partition's parasitics once for each of u_quad0 to u_quad3 (with
``-path``) and the top's own, and then the top's SDC with the trees marked as
built and every clock propagated. The parasitics are each level's extraction
scaled to the corner as the sign-off scales it (``12_fill_slow.spef``,
``12_final_fast.spef`` and so on), 12% more capacitance at the slow corner
and 12% less at the fast one. Before release 1.4 the check read the nominal
extraction at both corners, which read the slow corner up to 0.18 ns
optimistic (run record grade-01). Each corner is read in a session of its own,
because a session with several corners mixes their latencies. The slow corner
uses the cells at 1.08 V and 125 C, and the fast corner the cells at 1.32 V
and -40 C with the SRAMs at -55 C.

The insertion delay of a clock is the latest arrival of its rising edge at any
flop, latch or SRAM clock pin, counted from its port, with the SDC's late
derate applied. Clock gate cells are branch points and are not counted.

============  ========================  ====================
clock         largest insertion delay   skew
============  ========================  ====================
clk_core      5.1 ns                    0.6 ns
clk_tdc       4.6 ns                    0.6 ns
clk_ro        3.5 ns (top only)         0.6 ns
============  ========================  ====================

The skew is the spread of those arrivals over the flop and latch clock pins of
one clock, the top's own and those of all four partitions together. The SRAM
clock pins are left out of the judged skew, because the trees of both levels
clock them earlier than the flops, and the flat timing check judges the paths
that this moves. Their arrivals are reported for each level, together with the
spread that includes them.

Every driver of a loaded net must have parasitics. Tie cells are the
exception: their nets carry a constant and are only reported.

As long as the top has no final netlist and parasitics, the clock and timing
checks read the partition alone with its own SDC and report its figures
without judging them. They then fail with "not yet measurable", because a top
placed with ideal clocks says nothing about the insertion delay or the skew.

Flat timing
-----------

The same flat reading is repeated for the functional mode
(constraints/dpe_top_func.sdc) and the shift mode
(constraints/dpe_top_shift.sdc), at both corners. In the functional mode
``scan_en`` and ``test_mode`` are held low by case analysis, as in sign-off.
Setup and hold must both have a worst slack of zero or more in every mode and
corner. For each partition, the check also reports the worst setup and hold
path into it and out of it, through its pins other than the two clock pins.

Bad inputs
----------

Each check is shown to fail on an input that breaks exactly one of its rules.
``check-phys-cases`` runs them and passes only when every check fails on the
item that its edit breaks. The edits are Tcl files in tests/cases/, sourced
into every session of the check right after the layout is read.

==================================  ======================  ==================================
edit                                check                   fails on
==================================  ======================  ==================================
phys_utilization_box_die.tcl        ``check-utilization``   the top, whose die loses its notch
phys_channel_moved.tcl              ``check-channels``      u_quad2 turned to R0 (u_quad3 also
                                                            moved 12 um east)
phys_clock_late_leaf.tcl            ``check-clocks``        clk_core skew, one leaf buffer of
                                                            u_quad3 given a 1 ns delay
phys_timing_slow_boundary.tcl       ``check-flat-timing``   setup into u_quad1, the first cell
                                                            on its worst input path given 10 ns
phys_spare_buffer_removed.tcl       ``check-spares``        the cluster count by master, one
                                                            spare buffer removed at each level
==================================  ======================  ==================================

Last results
------------

Run record signoff-10 gives the figures of the latest clean-checkout sign-off
with the run that made them. The insertion delays and skews of each clock and
partition are also in the integration notes, section "Clocks".

Known limits
------------

Both levels are extracted with the kit's nominal RC rules. Like the sign-off,
the checks scale the capacitance by 1.12 at the slow corner and by 0.88 at
the fast one, and leave the resistance as extracted. The partition's netlist
and parasitics disagree on the name of one tie net, which is therefore read
without parasitics. The SRAM clock pins are reported and left out of the
judged skew, as described above.

Hand-off checks
---------------

Two more checks read what the chip team receives. ``make check-liberty``
times the routed top at the slow and fast corners on the sign-off's
parasitics and compares every port's setup, hold and clock-to-output with the
top's Liberty views, which must agree within 20 ps or 0.5% of the arc, the
delay arcs derated by 5% as the integration notes ask (run records
liberty-01 to liberty-03). ``make check-liberty-cases`` runs it on six broken
copies of the slow view. ``make check-antenna-strict`` runs a stricter copy of
the kit's antenna deck, made at run time, on the top's merged GDS, and
``make check-antenna-strict-case`` on a drawn case that the kit's deck passes
(run record antenna-01). ``make check-pins`` compares each level's LEF with a
listing of release 1.1's (signoff/release/, generated by
flow/common/lef_pins.py) and fails on any change of outline, pin, layer or
position, and ``make check-pins-case`` moves one partition pin by 0.42 um,
which must fail it. ``make check-clock-gates`` reads both final netlists and
fails on a clock gate whose test enable does not come from ``scan_en``
through buffers, or on a register gate behind clk_ro, and
``make check-clock-gates-case`` ties one enable low and drops the clk_ro stop
gate's exemption, each of which must fail it. All of them run in
``make signoff``.

power-02: the timestamp FIFO and the depth writer behind clock gates
=====================================================================

Release 1.5 puts the partition's timestamp FIFO (32 entries of 24 bits and
the two holding registers) and the top's depth writer fields (292 bits)
behind clock gates, on release 1.4's function, grade, outline and pins. In
release 1.4 the FIFO with its clock tree drew 4.82 mW of the partition's
10.64 mW, and the depth writer 2.77 mW of the top's own 14.85 mW. This record
gives the RTL's go or no-go runs, the power before and after, IR drop, and
the FIFO's clock arrivals. The design is described in the clock gating
description, section "Timestamp FIFO".

Unless a row names another run, the release 1.4 figures come from a build of
commit ``9158677`` at 4 threads, whose sign-off power runs reproduce
signoff-06 (10.641 and 57.409 mW), and the release 1.5 figures from the
sign-off runs of run record signoff-07. The power is the sign-off's power
check at the typical corner on the workload at 135 MHz, on the routed
layouts with their extraction, split by ``flow/common/power_report.py`` as
in run record power-01.

RTL before the first layout
---------------------------

``signoff run --only design,bench,coverage,mutants,faults`` ran at both
levels on the gated RTL before any layout, as the go or no-go of the change.

===  ==============================================  ==================================================
run  RTL                                             result
===  ==============================================  ==================================================
1    entries as an array ``mem`` written on 32       bench, coverage and faults pass; mutants 25 of 30
     gated clocks                                    at both levels, under the bar of 26
2    each entry a register of its own,               every check passes: partition 28 of 30 and 18 of
     ``g_entry[i].data``                             20, top 28 of 30 and 19 of 20
3    as 2, with the depth writer's fields gated      top: every check passes, 28 of 30 and 19 of 20
===  ==============================================  ==================================================

In run 1 the sign-off's model of the RTL kept the array as a memory with 32
write clocks, and its mutant prover stopped on it::

    note: survivors were not tried for equivalence: the design has a loop or a cell that the prover cannot model
    note: survivors were not tried for differences that no output uses: the design has a cell that cannot be modelled, $mem_v2

So the mutants that change only a RAM's idle pins were not set aside, and
two such mutants of the SRAM wrappers' enables counted as survivors at the
partition. With the entries written as registers, the function is the same
and the prover reads the design again. The survivors of runs 2 and 3 are
release 1.4's under new numbers: partition 8 (reset synchronizer's second
stage never reset) and 19 (a start mark condition), control 94 and 106, and
top 28 (proved by ``make check-mutant-proof``), 32 and control 105. No mutant
was drawn in the FIFO's gates or their enables.

Two edits of the gated RTL were run by hand through the sign-off's bench
(``--only design,bench``, RTL) as probes of the plan's review, finding Q2:

==========================================  ========================================================
edit of ``quad_ts_fifo``                    result
==========================================  ========================================================
every entry's gate enable tied to 1         all 12 bench runs fail, for example ``quadrant 0 popped
                                            59 of a burst of 60`` in the workload run
entry enable without its write term,        every bench run passes, a listed miss: the entry under
``wr_bin[4:0] == i``                        the write pointer is unread except when the FIFO is
                                            full, and the frame start then discards the head
==========================================  ========================================================

A test that fills the FIFO while the partition is stopped and compares each
popped entry with the timestamp sent would catch the second edit. The
testbench is held for this release, so the miss stays listed.

Partition power
---------------

==========================  ============  ============
kind (mW)                   release 1.4   release 1.5
==========================  ============  ============
clock tree                  4.294         4.234
flip-flops                  4.126         1.406
clock gates                 1.160         1.224
combinational               0.308         0.302
SRAMs                       0.746         0.746
leakage                     0.006         0.006
total                       10.641        7.919
==========================  ============  ============

The partition draws 7.919 mW against the goal of 8.0 mW. The FIFO
(``u_fifo``) fell from 4.815 to 0.958 mW: its flops from 3.133 to 0.414 mW,
and its share of the clock tree from 1.648 to 0.468 mW. The 34 gates cost
0.052 mW. The plan expected about 7.3 mW. The difference is the clk_core
tree, which the layout built again: 3.797 mW against 2.673 mW, with about the
same number of buffers (1,187 against 1,192), 2.6 mm more wire and its flops
0.41 ns later behind the clock pin (1.62 to 2.33 ns at the tree stage's
estimate, against 1.18 to 1.96 ns). The clk_tdc tree fell from 1.621 to
0.436 mW.

Top power
---------

The top's own cells, from the sign-off's power run of dpe_top, split by
``flow/common/power_report.py`` with each partition at the power of its own
run:

==========================  ============  ============
kind (mW)                   release 1.4   release 1.5
==========================  ============  ============
clock tree                  5.728         5.013
flip-flops                  7.830         6.403
clock gates                 0.073         0.076
latches                     0.016         0.017
combinational               0.580         0.497
SRAMs                       0.614         0.614
leakage                     0.005         0.005
top's own cells             14.846        12.625
four partitions             42.562        31.675
total                       57.409        44.301
==========================  ============  ============

The top with its four partitions draws 44.301 mW against the goal of 47.0 mW
and the plan's 44 mW. The depth writer (``u_depth_wr``) fell from 2.766 to
0.859 mW: its flops from 2.065 to 0.642 mW, and its leaves of the clk_core
tree from 0.668 to 0.156 mW. Its 292 gated fields now take 19.0 MHz of clock
on the workload, the share of cycles in which the gate opens, against 135
MHz before. The top's shared clk_core tree fell from 2.594 to 2.347 mW. The
rest of the top's own cells moved by less than 0.12 mW each.

Hold into the depth SRAMs
-------------------------

The review of the plan (finding Q3) asked for the hold into the depth SRAMs
at the fast corner, which release 1.4 had not given. It is read from the
per-endpoint slack list that the sign-off's timing run writes for each mode
and corner (``sta.tsv``), taking the endpoints on ``u_depth0`` to
``u_depth3``:

=======  ==================================================  ==================================================
corner   release 1.4                                         release 1.5
=======  ==================================================  ==================================================
fast     +0.111 ns, ``u_depth_wr.sram_addr[3]`` into          +0.026 ns, ``u_depth_wr.sram_data[111]`` into
         ``u_depth0``                                        ``u_depth3`` ``A_DIN[15]``
slow     not read                                            +0.194 ns, the same path
=======  ==================================================  ==================================================

Release 1.4's own flat reading (``make check-flat-timing``) gave +0.099 ns for
the same endpoints. The release 1.5 figure is the same in both modes and is
the top's worst hold. On that path the SRAM's clock pin lies 0.158 ns after
the field register's (1.876 against 1.718 ns at the fast corner), and the
SRAM's hold time is 0.330 ns, so the path needs three buffers of data delay
that the top's hold repair put in. The margin is positive and thin, and the
README lists it.

IR drop
-------

The sign-off's static IR check at the workload's power, worst point of each
rail (run of dpe_quad and of dpe_top; the top's figure is its own grid,
with each partition's draw at its pins):

=====  ============================  ============================  ==========
rail   partition, 1.4 and 1.5        top, 1.4 and 1.5              limit
=====  ============================  ============================  ==========
VDD    0.048%, 0.044%                0.101%, 0.103%                1.5% each
VSS    0.042%, 0.044%                0.094%, 0.094%                1.5% each
=====  ============================  ============================  ==========

Both levels added give 0.147% (VDD) and 0.138% (VSS) against 3%. The
partition's worst point moved from a clk_tdc buffer to the clk_core tree,
since the clk_tdc tree draws less. The top's worst points are local, so
they follow the placement more than the total: its VDD drop is 0.01 mV higher
than in release 1.4 although the top's own cells draw 2.2 mW less. Each
figure is far inside its limit.

FIFO clock arrivals
-------------------

``make report-arrivals`` in the partition alone, from its clk_tdc pin, on the
release 1.5 partition:

======  =======================  ======================  ==============
corner  entry clock pins (768)   Gray pointer (6)        latest entry
                                                         after pointer
======  =======================  ======================  ==============
slow    1.372 to 1.421 ns        1.387 to 1.389 ns       0.034 ns
fast    0.582 to 0.596 ns        0.572 to 0.573 ns       0.024 ns
======  =======================  ======================  ==============

In release 1.4 the FIFO's flops lay 0.727 to 0.772 ns and the pointer 0.745 to
0.754 ns behind the pin at the slow corner. The tree balances every clk_tdc
sink to the gated entries' sub-trees, so the whole clk_tdc side of the
partition moved 0.64 ns later. The top balances its own clk_tdc registers to
that (design review 1.5-W4).

Not checked
-----------

Glitch power is left out of every figure, since the activity comes from a
simulation without cell delays. No capture patterns are delivered, so a gate
enable stuck at 1 is seen only where the functional testbench sees wrong
data.

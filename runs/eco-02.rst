eco-02: base-layer listings and a trial metal-only ECO of both levels
=====================================================================

Release 1.6 puts clusters of spare cells into the base layers of both
levels (26 in the partition, 39 at the top) and eight tie pairs for the
revision field ``ID[7:0]`` at the top, so that release 1.7 can change
function in metal alone. This record covers a listing of each level's base
layers, which each release from 1.6 on commits, a metal-only ECO stage after
fill at each level, and one trial of that stage at each level. The trial is
not released. Its edit files stand in eco/, and no release target applies
them.

Both levels were built at 4 threads from commit ``1231585``, which brings in
the spare clusters, the revision ties and the top's dont_touch reset trees,
and the ECO stages ran at 2 threads on those builds. The listings that the
trial compared with were written from the same builds into build/base-trial,
since the release's own listings are written later from the release build.

Base-layer listing
------------------

``flow/common/base_layers.py`` reads a level's final DEF and lists every
instance, fill included, by name, master, place and orientation. A full
listing runs to 76,000 lines a level, so the committed file holds these
lines instead:

==============  ==========================================================
line            holds
==============  ==========================================================
header          the generator and the DEF, commit and thread count it read
design, units,  as the DEF gives them
die
grid            the regions: bands of 10 rows, columns of 100 um
instances       the number of instances and a digest over all of them
master          one line for each master, with its count
fixed           each fixed instance in full (macros, partitions, the top's
                clock cells)
region          each region's instance count and a digest of its instances
==============  ==========================================================

A comparison reports the counts by master that differ, the fixed instances
that differ and the regions whose digest differs, so you can see where a
difference lies. You write the listings of a release with ``make base
RELEASE=1.6`` (into signoff/release/dpe_quad_base_1.6.txt and
dpe_top_base_1.6.txt) and compare a build with them with ``make
check-base``. On the trial builds:

=====  =========  =======  =======  ================
level  instances  masters  regions  digest
=====  =========  =======  =======  ================
quad   76,050     61       289      2437eb83789f380c
top    59,774     62       365      4cbb3aa74e26e2ae
=====  =========  =======  =======  ================

The thread count does not change the layout. Release 1.5's partition, built
again at 1, 2, 4 and 8 threads, gave the same final DEF byte for byte, and
so did its top at 2 and 4 threads and the spare partition at 2 and 4. A
start built at another thread count therefore matches the listing, and the
stage was seen to stop only on the moved cell below.

Metal-only ECO stage
--------------------

``make eco-quad`` and ``make eco-top`` run stage 14 of the partition and
stage 15 of the top (flow/quad/14_metal_eco.tcl and flow/top/15_metal_eco.tcl,
both sourcing flow/common/metal_eco.tcl). Each builds its level first, as
the flow does, then edits that level's final database in a session of its
own and writes into build/dpe_quad_eco or build/dpe_top_eco, never into the
level's own folder. The session does this, in order:

1. It records the start, the listing, the edit file, the thread count and
   the tool versions in reports/STAGE.rpt.
2. It writes the start's DEF and compares it with the listing. On any
   difference it stops before the first edit.
3. It extracts the start and times it at both corners, scaled as the
   sign-off scales them.
4. It reads every edit and checks it against the database before the first
   is made.
5. It opens an incremental global route, makes the edits, takes each edited
   pin off its tie or its old net, and checks that every touched net has one
   driver. A net left with its driver alone is kept, as the release keeps
   one for every unwired tie and spare output, and a net left with no pin is
   removed.
6. It destroys the wires of the touched nets, closes the incremental route
   and runs the detailed router. If the router stops with DRT-1231 on a pin
   that it finds no access to, the stage destroys the wires of that pin's
   net as well and routes once more.
7. It extracts and times the result, writes its database, DEF and netlist,
   compares the written DEF with the listing again, and lists every net
   whose wires changed.

The edit file takes one edit a line, with names as the DEF writes them:

======================  ================================================
line                    effect
======================  ================================================
``net NAME``            a new net
``connect PIN NET``     an input, or an output whose net has no load,
                        onto an existing or new net
``tie PIN TIE``         a pin that a tie cell drives, onto the output of
                        another tie cell (for example the other tie of a
                        revision bit)
======================  ================================================

The stage stops on an unknown line, a missing instance, pin or net, a pin
edited twice, an output that already drives a load, a ``tie`` on a pin that
no tie drives, a new net that gets no load and a net with two drivers. It
lifts dont_touch from the cells and nets it edits and puts it back after.
``ECO_THREADS`` sets the session's thread count (the level's ``THREADS`` by
default), and ``ECO_QUAD_EDITS`` and ``ECO_TOP_EDITS`` name the edit files.
``make gds-quad-eco gds-top-eco`` writes the GDS. The sign-off
configurations signoff/dpe_quad_eco.toml and dpe_top_eco.toml are those of
the levels with the ECO's DEF and GDS and a ``[frozen]`` section that keeps
base layers, pins, pin order and outline against the rebuilt final DEF.

The stop on a moved cell
------------------------

``make eco-quad-case`` first checks that the partition matches its listing,
moves the first logic cell by name one site to the right in a copy of the
final database, and runs the stage on the copy. It passes only when the
stage stops at the comparison and writes no database:

.. code-block:: text

    eco case: moved _17462_ (sg13g2_inv_1) from 1105440 684180 by 480
    metal eco:   region 17 11 (x 1100000 to 1200000, y 650160 to 687960): 244 instances listed, 244 found, digests differ
    PASS eco-quad stops before any edit on tests/cases/eco_cell_moved.tcl

Trial
-----

Each level's trial builds a sticky flag from one spare cluster: the spare
flop's D takes flag OR (a AND b), built as ``nand1(inv0(flag), nand0(a,
b))``, with a and b two register outputs of the cluster's clock domain near
it. The flag is cleared by the cluster's reset and read through the scan
chain that already passes the spare flop. At the top the trial also moves
revision bit 0 to its tie-low cell and bit 1 to its tie-high cell, so
``ID[7:0]`` reads 0x02.

=====  ==========  ========  =======================================  ===========
level  cluster     clock     a, b                                     edit file
=====  ==========  ========  =======================================  ===========
quad   u_spare04   clk_core  ``u_sweep.found_position[8]``, ``[7]``   eco/dpe_quad_trial.txt
top    u_spare01   clk_core  ``u_perf.pop[0]``, ``u_perf.write[0]``   eco/dpe_top_trial.txt
=====  ==========  ========  =======================================  ===========

Each used spare pin and its distance to the nearest pin that its net had
before the ECO (for a new net, to the nearest other pin), from the stage's
reports:

=====  ==================================  ===================================  ========
level  pin                                 net                                  distance
=====  ==================================  ===================================  ========
quad   ``u_spare04.u_nand0/A``             ``u_sweep.found_position[8]``        11.8 um
quad   ``u_spare04.u_nand0/B``             ``u_sweep.found_position[7]``        8.1 um
quad   ``u_spare04.u_inv0/A``              the flag (``_00226_``)               32.3 um
quad   ``u_spare04.u_nand1/A``, ``/B``     new nets from inv0 and nand0         11.1, 1.5 um
quad   ``u_spare04.u_flop0/D``             new net from nand1                   5.6 um
top    ``u_spare01.u_nand0/A``             ``u_perf.pop[0]``                    25.3 um
top    ``u_spare01.u_nand0/B``             ``u_perf.write[0]``                  23.9 um
top    ``u_spare01.u_inv0/A``              the flag (``_00512_``)               32.3 um
top    ``u_spare01.u_nand1/A``, ``/B``     new nets from inv0 and nand0         11.1, 1.5 um
top    ``u_spare01.u_flop0/D``             new net from nand1                   5.6 um
top    ``u_regs.u_revision._01_/B``        ``u_regs.rev_bit_0_lo``              2.4 um
top    ``u_regs.u_revision._02_/B``        ``u_regs.rev_bit_1_hi``              4.3 um
=====  ==================================  ===================================  ========

=====================================  =========  ==========
figure                                 partition  top
=====================================  =========  ==========
edits                                  12         14
nets routed again by the stage         8          10
nets whose wires changed (stage list)  11         21
of them beside the edits (router)      0          6
nets removed (spare outputs)           3          3
router violations                      0          0
session time                           10 s       13 s
=====================================  =========  ==========

The longest rerouted net is ``u_perf.write[0]`` at the top, 878.2 um before
and 895.5 um after. The router also rewired six neighbours at the top,
which the stage lists by name. The sign-off counts 8 and 18 rerouted nets,
the stage's lists without the removed nets. At both levels the listing
comparison of the written DEF passed with the start's digest.

Sign-off readings
-----------------

Each ECO was read with ``signoff run signoff/dpe_quad_eco.toml --only
frozen,routing,antenna,timing --out build/eco-quad-so``, the top with its own
ECO configuration into build/eco-top-so, and the unedited levels with their
own configurations and ``--only timing``.

=========================  ================  ================  ================  ================
figure                     quad before       quad after        top before        top after
=========================  ================  ================  ================  ================
frozen                     not run           pass, 0 changes   not run           pass, 0 changes
cells added, removed,      not run           0, 0, 0, 0        not run           0, 0, 0, 0
resized, moved
routing, antenna           not run           pass              not run           pass
setup slack, slow          +0.463 ns         +0.463 ns         +0.070 ns         +0.070 ns
hold slack                 +0.090 ns         +0.090 ns         +0.081 ns         +0.081 ns
timed endpoints            15,864            15,866            18,096            18,098
verdict of the groups run  pass              pass              pass              pass
=========================  ================  ================  ================  ================

The worst setup path at the top is the same before and after, ``ts0_valid``
into the clk_tdc stop gate's enable (+0.070155 and +0.070127 ns). The stage's
own reading gave +0.331 ns at the partition and +0.112 ns at the top, before
and after the edits alike. The new paths have room: at the partition
6.105 ns of setup from ``u_sweep.found_position[7]`` into the spare flop and
0.221 ns of hold, at the top 5.587 ns and 0.246 ns.

Hold into the depth SRAMs at the fast corner, from the sign-off's slack list
(``make report-sram-hold``), is +0.081 ns before and after in both modes, on
``u_readout.beat[3]`` into ``u_depth1`` ``B_ADDR[3]`` (release 1.5: +0.026 ns
on ``u_depth_wr.sram_data[111]`` into ``u_depth3``).

``make check-clocks PHYS_QUAD=build/dpe_quad_eco PHYS_TOP=build/dpe_top_eco``
passes with the same figures as the unedited levels: clk_core skew 0.284 ns
slow and 0.090 ns fast, clk_core insertion 3.875 ns, clk_tdc skew 0.240 ns,
clk_ro skew 0.063 ns. The ECO's folders carry the extraction under the
level's final names, so the flat check reads them as it reads the levels.
``checks/revision.py build/dpe_top_eco/final.v --expect 0x02`` passes, each
wired tie on one pin of ``u_regs.u_revision``.

On the release 1.6 layout
-------------------------

The same edit files were run again on the layouts of release 1.6, built
from commit ``94c1b37`` with the partition's and the top's new clock trees,
against listings written from that build (build/base-int, which the
committed release listings equal). Both stages ran at 4 threads.

=====================================  ===============  ===============
figure                                 partition        top
=====================================  ===============  ===============
base layers before and after           equal            equal
router violations                      0                0
nets routed again by the stage         8                10
nets rerouted, sign-off count          8                14
cells added, removed, resized, moved   0, 0, 0, 0       0, 0, 0, 0
sign-off frozen, routing, antenna,     pass (11 items)  pass (11 items)
timing groups
sign-off setup, hold after the ECO     +0.365, +0.076   +1.006, +0.081
=====================================  ===============  ===============

The longest rerouted net at the top is ``u_perf.pop[0]``, 546.8 um before
and 882.6 um after, since its new load, the spare NAND of ``u_spare01``,
lies away from its old route. The router rewired two neighbours at the top
(``_00325_`` and ``_00898_``). ``make check-clocks`` on the ECO folders gave
the figures of the unedited layouts (clk_core skew 0.319 ns and clk_tdc
0.343 ns at the slow corner, insertion 3.096 and 2.741 ns), and the hold into
the depth SRAMs at the fast corner stayed +0.122 ns (``u_readout.beat[6]``
into ``u_depth3`` ``B_ADDR[5]``), both modes, from the sign-off's slack list
of the top's ECO.

What went wrong on the way
--------------------------

- The first edit of a spare pin stopped with ODB-0370, because the spares
  are kept with dont_touch. The stage now lifts it from the cells, ties and
  nets it edits and puts it back after.
- Every spare output has a net of its own without load, where an open output
  was expected, so the first check refused to connect them. An output may
  now be connected when its net has no load, and the net left with no pin is
  removed.
- The first top trial removed the nets that the two revision ties left with
  their driver alone, and the sign-off's frozen check then counted the two
  ties as removed cells, though base layers read no change. The stage now
  keeps such nets, and the count is 0.
- The first top trial ran on a top built from commit ``33db767``. Its
  sign-off failed the slack check on two items, recovery at -0.742 ns from
  ``u_clkrst.u_rst_core.stage2`` into the depth writer's mask fields and
  setup at -0.059 ns from ``ts3_valid`` into the clk_tdc stop gate, and the
  unedited top failed on the same two. The top's repair stage has since kept
  the reset trees dont_touch, and the trial was run again on the new build,
  whose figures this record gives.
- The first flat clock reading of the unedited levels failed on 15,117 nets
  without parasitics and 1.100 ns of skew, because the top's corner SPEF
  files (12_final_slow.spef and 12_final_fast.spef) are written only by
  ``make abstract-views-top`` and were still release 1.5's. Written again
  from the new extraction, the reading passed. Make those files before you
  run ``check-clocks`` on a top that you built with ``make top-12_final``.

Not run or not checked
----------------------

The DRT-1231 recovery never ran, since the router did not stop in any
trial. The trial's function was not simulated, and the equivalence,
structure, crossings, DRC and LVS checks were not run on the ECO's layouts.
The trial changes the function on purpose, so the sign-off's equivalence and
RTL checks would fail until the RTL carries the same change. The release
1.6 listings are not committed here. ``make eco-quad-case`` is not in CI,
since it needs the routed partition and a committed listing that matches it.

Spare cells and metal-only changes
==================================

From release 1.6 both levels carry spare cells in their base layers, and the
top carries a revision field that metal alone can set. A later functional fix
can then be made by changing metal and vias only, on the masks of a released
base. This note describes the spares, where the flow puts them, what they
cost, and how a metal-only change is made and checked.

Spare clusters
--------------

Spares come in clusters of 19 kit cells, written as the RTL module
``dpe_spare_cluster``. Each cell carries ``dont_touch`` in the RTL, so
synthesis keeps it although nothing reads it.

=========================  =====  ==========================================
cell                       count  for
=========================  =====  ==========================================
``sg13g2_sdfrbp_1``        2      a register bit with its asynchronous reset
``sg13g2_nand2_1``         2      decode, compare, a counter bit
``sg13g2_nor2_1``          2
``sg13g2_xor2_1``          1
``sg13g2_mux2_1``          1      a select
``sg13g2_a21oi_1``         1
``sg13g2_o21ai_1``         1
``sg13g2_inv_2``           2      polarity
``sg13g2_buf_2``           1      a long wire
``sg13g2_dlygate4sd3_1``   1      a hold fix
``sg13g2_antennanp``       1      a diode for a rewired net that breaks the antenna rule
``sg13g2_tielo``           2      the cluster's ties
``sg13g2_tiehi``           2
=========================  =====  ==========================================

The spare flops are ordinary members of their clock domain. Each takes the
domain's clock and synchronized reset, ``scan_en`` on its scan enable and the
cluster's low tie on ``D``. Scan stitching puts it on the domain's chain, and
the clock tree builder hangs it on the nearest leaf, so a flop that a change
uses is already balanced and scanned. Every other input is tied and every
output is open. The cluster has four ties because the library allows a
fanout of eight and the cluster has 26 tied inputs.

=========  ===============================================  ========  =====
level      clock domain and clusters                        clusters  cells
=========  ===============================================  ========  =====
dpe_quad   clk_core, ``u_spare00`` to ``u_spare19``         20        380
dpe_quad   clk_tdc, ``u_fifo.u_spare_write0`` to ``5``      6         114
dpe_top    clk_core, ``u_spare00`` to ``u_spare25``         26        494
dpe_top    pclk, ``u_spare26`` and ``u_spare27``            2         38
dpe_top    clk_ro, ``u_spare28`` to ``u_spare35``           8         152
dpe_top    clk_tdc, ``u_spare36`` to ``u_spare38``          3         57
=========  ===============================================  ========  =====

A partition holds 494 spare cells and the top 741. The README counts them
apart from the logic cells.

Placement
---------

Nothing is placed at the floorplan, so the clusters are placed right after
the first global placement, where the logic has settled, and fixed there
before scan stitching. Detailed placement, repair and fill then go round
them. The clusters of one clock domain share out the domain's registers: the
flow takes the registers' places, finds one centre for each cluster (k-means
and a farthest-first spread, each pulled in to cut the largest distance, the
tighter kept) and puts the cluster's cells in two rows on free sites next to
it.

The number of clusters follows from the reach: every register must have two
spare flops of its own domain within 150 um, so that a metal change wires a
spare with at most that much new wire. A partition's clk_core registers spread
over the whole core and its clk_tdc registers over the FIFO and the port
registers, and twenty and six clusters reach every register. The top's own
logic spreads over 1.6 by 2.3 mm, so it needs 39 clusters rather than the
dozen that two percent of its cells would give.

The revision ties and their gates (below) are kept from the floorplan on and
placed in pairs at the centre of the register file.

The pictures of the routed levels mark every spare cell: in the top's spine,
its south strip and beside the depth SRAMs, and over a partition's whole
logic area, four clusters in the channel between the state SRAMs among them.

.. image:: img/dpe_top_spares.png
   :width: 100%

.. image:: img/dpe_quad_spares.png
   :width: 60%

Revision field
--------------

ID[7:0] is 0x01 in this release, so the ID register reads 0x4450_4501. Each
of the eight bits has a tie-high and a tie-low cell side by side
(``u_regs.rev_bit_<i>_hi`` and ``_lo``), and exactly one of them drives the
bit's input pin of the kept instance ``u_regs.u_revision``, whose AND gate is
the bit's first gate. Synthesis keeps that instance's boundary, so no
constant is folded into it, and all sixteen ties stay. To change a bit, the
wire from one tie is moved to the other.

Cost
----

A cluster covers 292 um2. The spares add 7,590 um2 to a partition and
11,390 um2 to the top, which moves the utilization after global placement
from 51.8% to 52.4% in the partition and from 53.2% to 53.9% at the top,
both within the specification's 52% and 3 points. Their power is the clock
pin power of the spare flops and the leakage of the cells.

Checks
------

=============================  ==============================================
target                         holds
=============================  ==============================================
``make check-spares``          on the placed and final databases of both
                               levels: the cluster count, the cells of each
                               cluster by master, fixed places, ``dont_touch``
                               on all but the flops, tied inputs, open
                               outputs, each spare flop on a clock, a reset,
                               ``scan_en`` and a chain, and the reach of
                               150 um for every register
``make check-spares-placed``   the same in CI, on the partition after global
                               placement and the top after detailed placement
``make check-revision``        the synthesized top: each wired tie drives one
                               pin of ``u_regs.u_revision``, its partner is
                               present and unwired, and the ties read 0x01
                               (``-placed`` and ``-final`` on the layouts)
=============================  ==============================================

The partition's floorplan check in CI counts the spares by master as well.
``make check-phys-cases`` shows ``check-spares`` failing on a partition whose
spare buffer was removed, and ``make check-revision-case`` shows the revision
check failing on a netlist with bit 0 folded into its gate.

Released base
-------------

Each release from 1.6 on commits a listing of each level's base layers,
signoff/release/dpe_quad_base_1.6.txt and dpe_top_base_1.6.txt, written by
``make base RELEASE=1.6`` (``flow/common/base_layers.py``) from the release
build. It gives the instance count and a digest over every instance's name,
master, place and orientation, fill included, the count of each master, each
fixed instance in full, and a digest for each region of ten rows by 100 um.
``make check-base`` compares a build with the committed listings and names
the masters, fixed instances and regions that differ. A metal-only change is
then made on a rebuild that is shown to be the released base, not on a
layout that merely comes from the same scripts.

Metal-only change
-----------------

A metal-only change is an edit file under eco/ and one run of the ECO stage
of each level that it touches (``make eco-quad``, ``make eco-top``, then
``make gds-quad-eco gds-top-eco``). The edit file takes one edit a line:

======================  ================================================
line                    effect
======================  ================================================
``net NAME``            a new net
``connect PIN NET``     a spare input onto a net, or a spare output whose
                        net has no load onto a new net
``tie PIN TIE``         a pin that a tie drives onto another tie's output
                        (for example the other tie of a revision bit)
======================  ================================================

The stage runs on the level's final database, after fill. Before any edit
it compares the rebuilt start with the committed listing and stops on a
difference, and it records the thread count and the tool versions. It takes
each used spare input off its tie, destroys and routes again incrementally
the nets that the edits touch, and adds, removes, moves and resizes no cell,
fill included. It reports the nets it routed again, which can include
neighbours that the router moved, and how far each used spare lay from the
net it joined. Its database goes to build/dpe_quad_eco or build/dpe_top_eco.

The change is signed off with signoff/dpe_quad_eco.toml and
signoff/dpe_top_eco.toml, the levels' configurations with the ECO's layout
and a ``[frozen]`` section that keeps the base layers, pins, pin order and
outline of the rebuilt start. A change of function also needs its RTL as a
patch under eco/, so that the equivalence and RTL checks compare the ECO's
netlist with the changed design. Read the clock figures again after the
change (``make check-clocks`` with ``PHYS_QUAD`` and ``PHYS_TOP`` on the ECO
folders), since a used spare flop loads a leaf with its pin and wire.

Run record eco-02 gives one trial at each level, which is not released: a
sticky flag from one spare flop and three spare gates, and at the top
revision bits 0 and 1 swapped.

Release 1.7 was the first released change of this kind, at the top only
(release notes, run record signoff-09). It used one spare, the inverter
``u_spare13.u_inv1`` of a clk_core cluster beside the sequencer, and two
revision ties, and its spare check held the wired spares to the edit list.
Its make targets are in flow/release_1.7.mk, which the Makefile does not
include, and run at commit 5140d2c. Release 1.8 lays out both levels again,
so every spare of its layout is unused.

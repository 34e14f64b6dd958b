Release notes
=============

Release 1.8
-----------

Release 1.8 repairs six faults of release 1.7 that lose or misplace data, or
hang the sequencer, on inputs that the specification allows, and lays out
both levels again from the repaired RTL at the same 135 MHz limits, outline,
pins and pin order. ``ID`` reads 0x4450_4503 (revision 0x03). Its figures
come from run record signoff-10: a clean checkout, both levels laid out from
an empty build folder, the sign-off of the partition and of the top, and
every own check of ``make signoff``.

What software sees
~~~~~~~~~~~~~~~~~~

- A frame end that comes while timestamps stream in completes within its
  drain and sweep. Release 1.7 could pop past the end mark before the command
  arrived and then wait in ENDING for 63 more timestamps.
- After rst_tdc_n, a start kept during a sweep or waiting through the
  clearing carries marks from the restarted pointers. Release 1.7 sent the
  marks taken before the reset, so the partitions discarded that many new
  timestamps, or an end never completed.
- With the clk_tdc stop bit set, no timestamp is lost after rst_tdc_n. In
  release 1.7 the gate could shut before the FIFO write side left reset.
- An ``EM_CFG`` write is applied in each partition on one edge. In release
  1.7 a sweep between the threshold's two bytes saw neither threshold.
- An access under way when rst_core_n falls ends with ``pslverr`` and is
  never performed after the reset. Release 1.7 completed it inside the
  reset, or performed it after the reset against reset state (a
  ``TBL_DATA`` write then landed at ``TBL_ADDR``'s reset value).
- After presetn cuts an access, the next access waits until the core has
  finished the cut one. In release 1.7 it could complete on the cut one's
  acknowledge without effect, and a read returned the cut access's data.
- ``make signoff`` fails when a sign-off run fails.

What changed
~~~~~~~~~~~~

- RTL of the partition: marks that the read pointer has passed count as
  reached; ``stat_tdc_busy`` is set while the write side is in reset;
  ``EM_CFG`` bytes 0 to 2 are held and applied with byte 3.
- RTL of the top: the sequencer's marks are reset by the combined core and
  clk_tdc reset; the register file's request channel is reset by the core
  reset alone, a new access waits for the channel to be free, and an access
  cut by a core reset ends with ``pslverr``; revision 0x03. Release 1.7's
  buffer-full change is part of the RTL, no longer a patch.
- The testbench gains a case for each fault in the frames, reset_core,
  reset_tdc, reset_apb and stop_tdc runs, each failing on release 1.7's RTL,
  and the sign-off's faults check puts each cause back (twelve planted
  faults over both levels).
- Both levels are laid out again by the unchanged flow. The base-layer
  listings of release 1.8 are signoff/release/dpe_*_base_1.8.txt. Release
  1.7's ECO scripts, edit list and patch stay in the tree (eco/,
  flow/release_1.7.mk, signoff/dpe_top_eco.toml) and run at commit 5140d2c.

Documents after the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The specification's reset table now states, in its APB row, that an access
  set up before the two pclk cycles after presetn rises ends with
  ``pslverr``, and so may the access that follows it back to back (design
  review 1.8-W5). The RTL, the layout and the figures below are release
  1.8's.

Figures of release 1.8
~~~~~~~~~~~~~~~~~~~~~~

=============================================  ============  ============
figure                                         release 1.7   release 1.8
=============================================  ============  ============
``ID``                                         0x4450_4502   0x4450_4503
partition setup and hold slack                 +0.365 ns,    +0.317 ns,
                                               +0.076 ns     +0.065 ns
top setup and hold slack                       +1.006 ns,    +0.600 ns,
                                               +0.081 ns     +0.090 ns
flat setup and hold slack                      +0.300 ns,    +0.182 ns,
                                               +0.064 ns     +0.079 ns
hold into the depth SRAMs, fast                +0.122 ns     +0.105 ns
clk_core insertion and skew, slow              3.096,        3.380,
                                               0.319 ns      0.293 ns
clk_tdc insertion and skew, slow               2.741,        2.605,
                                               0.344 ns      0.250 ns
clk_core duty range at the port                46.4-54.3%    47.2-54.6%
workload power, partition and top              7.24,         7.30,
                                               42.48 mW      42.11 mW
synthesized cells, partition and top           20,411,       20,447,
                                               11,777        11,931
Liberty views against sign-off, worst          9.7 ps        7.2 ps
mutants caught, partition                      28/30, 18/20  28/30, 18/20
mutants caught, top                            28/30, 19/20  29/30, 19/20
testbench faults caught                        6             12
=============================================  ============  ============

The release 1.7 column is run record signoff-09's, whose partition and top
layouts are release 1.6's. The workload gained an ``EM_CFG`` frame, so the
power figures come from a longer and different activity.

Release 1.7
-----------

Release 1.7 fixes a fault of the frame sequencer in metal and via layers
alone, on release 1.6's signed-off base, with the revision moved to 0x02. The
partition is release 1.6's, layout included. Its figures come from run record
signoff-09: a clean checkout that builds release 1.6, applies the ECO and
signs off the partition and the ECO's top.

The fault
~~~~~~~~~

The specification's sequencer table sets the buffer-full flag and pushes the
header when the last end acknowledge of a written frame arrives. Release 1.6
pushed the header from a register and set the flag from that register one
cycle later. In the cycle between, with a start kept during the sweep, the
sequencer was already OPEN and the flag still clear, so a frame end in that
cycle was taken as written: the next frame's sweep wrote its depth words over
the frame that the readout had just been given, and a second header
followed. ``STATUS[2]`` also read the flag clear in that cycle. No test of
release 1.6 reached the case.

What changed
~~~~~~~~~~~~

- The flag is set from the header push's next value, on the edge that
  pushes the header. In the RTL this is a patch (eco/buffer_full.patch) that
  make applies to a copy of the sources. Release 1.6's RTL, testbench and
  scripts stay in the tree, so make still builds release 1.6's databases.
- In metal, the set input of the flag's gate moves from the push register's
  output to the push's next value, made again by a spare inverter of the
  clk_core cluster beside the sequencer (``u_spare13``) from the inverted
  net one stage earlier, since the net on the register's D pin already
  drives the fanout limit of eight. Two tie edits move revision bits 0 and 1,
  so ``ID`` reads 0x4450_4502. The edit list is eco/dpe_top_buffer_full.txt.
- No cell is added, removed, resized or moved, fill included: the base-layer
  listings of release 1.7 (signoff/release/dpe_*_base_1.7.txt) have release
  1.6's digests. Nine nets changed their wires, eight of them the edits' and
  one neighbour.
- The frames run of the testbench gains a case that puts a frame end in each
  cycle around the end of a written frame's sweep at both clock parities. It
  fails on release 1.6's sequencer and passes on release 1.7.

Figures of release 1.7
~~~~~~~~~~~~~~~~~~~~~~

=============================================  ============  ============
figure                                         release 1.6   release 1.7
=============================================  ============  ============
``ID``                                         0x4450_4501   0x4450_4502
cells added, removed, resized, moved           \-            0, 0, 0, 0
nets with changed wires (sign-off count)       \-            9
spare cells used at the top                    0 of 741      1 of 741
top setup and hold slack                       +1.006 ns,    +1.006 ns,
                                               +0.081 ns     +0.081 ns
buffer-full flag's path, setup, slow           +5.432 ns     +4.008 ns
flat setup and hold slack                      +0.300 ns,    +0.300 ns,
                                               +0.063 ns     +0.064 ns
hold into the depth SRAMs, fast                +0.122 ns     +0.122 ns
clk_core, clk_tdc skew over every level        0.319,        0.319,
                                               0.343 ns      0.344 ns
workload power, top with partitions            42.48 mW      42.48 mW
top mutants caught, control                    28/30, 19/20  28/30, 19/20
testbench faults caught                        5             6
frames run under the sign-off's simulator      4.1 s         10.0 s
=============================================  ============  ============

Release 1.6
-----------

Release 1.6 makes the block ready for a change in metal alone and recovers
the clock-tree figures that release 1.5 lost, on release 1.5's function, 135
MHz grade, outline, pins and testbench. It builds from the commit named in
the README, and its figures come from run record signoff-08: a clean
checkout, both levels laid out from an empty build folder, the sign-off of
the partition and of the top in the record and the release run, and every
own check of ``make signoff``.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- Both levels carry spare cells: clusters of 19 kit cells (two scan flops,
  eight gates, two inverters, a buffer, a delay cell, a diode and four ties),
  26 in each partition and 39 at the top, placed among their clock domain's
  registers after the first global placement and fixed there. Every register
  has two spare flops of its domain within 150 um. The spare flops are
  clocked, reset and scanned like their neighbours, so a flop that a later
  change uses is already balanced and on a chain. A partition holds 494 spare
  cells and the top 741 (spare cells description).
- ID[7:0] comes from eight tie pairs at the register file, one tie of each
  wired into a kept gate, so metal alone can set it. It still reads 0x01, and
  the ID register 0x4450_4501.
- Each release from this one commits a listing of each level's base layers
  (signoff/release/dpe_quad_base_1.6.txt, dpe_top_base_1.6.txt), and a
  metal-only ECO stage of each level compares the rebuilt start with it
  before any edit. One trial of the stage at each level is recorded in run
  record eco-02 and is not part of the release.
- The partition's clock tree asks for stages of up to 600 um and keeps
  ``sg13g2_buf_16`` to its root. Release 1.5's tree had been padded to 14 to
  19 stages of 151 um, mostly ``buf_8`` in the trunk that runs at the full
  clock rate (run record quad-08).
- The top's tree no longer uses ``sg13g2_buf_4``, whose slower rising edge
  narrowed the clk_core high phase by 0.21 ns, takes the placement's buffers
  off the SRAM clock pins, and drives the depth SRAMs' write clocks from
  ahead of the depth writer's field gate, so their hold is met by the clock
  path (run record top-12).
- The top's ECO stage keeps the reset trees out of its repairs. Its crosstalk
  repair had strung repeaters along them, and the recovery paths to the far
  depth writer fields failed at sign-off.
- The function, the testbench, the reference model and the locked limits are
  release 1.5's. The RTL adds the spare clusters and the revision field.

Figures of release 1.6
~~~~~~~~~~~~~~~~~~~~~~

=============================================  ============  ============
figure                                         release 1.5   release 1.6
=============================================  ============  ============
workload power, partition                      7.92 mW       7.24 mW
workload power, top with partitions            44.30 mW      42.48 mW
partition clk_core tree power                  3.80 mW       2.96 mW
partition setup and hold slack                 +0.358 ns,    +0.365 ns,
                                               +0.076 ns     +0.076 ns
top setup and hold slack                       +0.072 ns,    +1.006 ns,
                                               +0.026 ns     +0.081 ns
flat setup and hold slack                      +0.167 ns,    +0.300 ns,
                                               +0.028 ns     +0.063 ns
hold into the depth SRAMs, fast                +0.026 ns     +0.122 ns
clk_core skew over every level, slow           0.437 ns      0.319 ns
clk_tdc skew over every level, slow            0.127 ns      0.343 ns
clk_core insertion, slow                       4.643 ns      3.096 ns
clk_tdc insertion, slow                        3.220 ns      2.741 ns
clk_tdc flops behind the partition pin, slow   1.37-1.42 ns  1.22-1.27 ns
clk_core duty range at the port                48.1-52.9%    46.4-54.3%
static IR drop, both levels, VDD               0.147%        0.177%
spare cells, partition and top                 none          494, 741
=============================================  ============  ============

Release 1.5
-----------

Release 1.5 recovers power and clock margin on release 1.4's function, 135
MHz grade, outline, pins and testbench. It builds from the commit named in
the README, which holds its recorded figures, and its figures come from run
record signoff-07: a clean checkout, both levels laid out from an empty build
folder, the sign-off of the partition and of the top in the record and the
release run, and every own check of ``make signoff``.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- Each of the partition's 32 timestamp FIFO entries and both holding
  registers load through a clock gate of their own, with ``scan_en`` on the
  test enable. The entries' flops had taken every clk_tdc edge while an entry
  is written at most once in 32 events. The write pointer and the flags stay
  ungated, since the pointer's reset is asynchronous and a gate shut through
  reset would leave it at its power-up value. The entries are registers of
  their own in the RTL, because an array written on 32 clocks was a memory
  that the sign-off's mutant prover could not read.
- The top's depth writer fields (292 bits) load only with a write, behind a
  gate that opens for the written sweep. The channel between each pair of
  depth SRAMs is 70 um instead of 50 um, which keeps those registers at the
  SRAM pins and the global route free of overflow.
- The power goals are 8.0 mW a partition and 47.0 mW for the top with its
  partitions, in the sign-off configurations.
- Each signal input of the partition has a diode beside its pin inside the
  partition. An input that faces the plain channel between u_quad0 and
  u_quad1 otherwise failed the sign-off's antenna check when the top's wire
  along the channel reached its diode only through Metal4.
- The top's ECO stage reads its extraction scaled to each corner and repairs
  setup there, because the partition's deeper clk_tdc tree moved the port
  budget of ``ts3_valid`` later and its path into the clk_tdc stop gate's
  enable had been read 0.21 ns optimistic on nominal parasitics.
- The partition's routed-netlist proof is now two proofs, routed netlist
  against synthesized netlist and that against the RTL, each taking seconds
  instead of 711 to 1,309 s.
- The integration notes give the clk_core duty cycle that the block needs.
- The scan chain description is written again from the final netlists. It had
  last been written from release 1.2's layouts, and gave the lockup latches'
  places of then and 17 gates held open in shift, now 18.
- The function, the testbench, the reference model and the locked limits are
  release 1.4's.

Figures of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

=====================================  ============  ============
figure                                 release 1.4   release 1.5
=====================================  ============  ============
workload power, partition              10.64 mW      7.92 mW
workload power, top with partitions    57.41 mW      44.30 mW
partition setup and hold slack         +0.289 ns,    +0.358 ns,
                                       +0.080 ns     +0.076 ns
top setup and hold slack               +0.414 ns,    +0.072 ns,
                                       +0.110 ns     +0.026 ns
clk_core skew over every level, slow   0.588 ns      0.437 ns
clk_core insertion, slow               4.704 ns      4.643 ns
clk_tdc insertion, slow                2.803 ns      3.220 ns
static IR drop, both levels, VDD       0.149%        0.147%
synthesized cells, partition and top   21,782,       19,957,
                                       10,510        11,190
=====================================  ============  ============

Power meets the project's goals of 8.0 and 47.0 mW, against the plan's
7.3 and 44 mW: the partition's clk_core tree drew 1.1 mW more after the
layout was built again (run record power-02). clk_core skew meets the goal of
0.55 ns. The top's setup into the clk_tdc stop gate and its hold into the
depth SRAMs are the thinnest margins of this release.

Release 1.4
-----------

Release 1.4 is the 135 MHz grade of clk_core (7.4074 ns) on release 1.3's
function, memories, outline, pins and testbench. One layout serves both
grades, and the sign-off runs at 135 MHz. It builds from commit
``23883b4``, which holds its recorded figures. Its figures come from run
record signoff-06: a clean checkout, both levels laid out from an empty build
folder, the sign-off of the partition and of the top in the normal and the
release run at 7.4074 ns, and every own check of ``make signoff``.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- Both design descriptions and functional SDCs give clk_core 7.4074 ns with
  3% setup uncertainty, and every figure that the SDCs derive from the
  period follows: the partition's clk_core port budgets (half the period,
  3.70 ns), the bounds of every crossing and reset release (one period) and
  the sign-off's ``max_delays_ns``. The port budgets of the top are in ns
  and unchanged.
- The stop-and-restart and X simulations take the period from the design
  description and print it, and the stop-and-restart simulation runs at both
  grades: clk_ro stops in 7 and restarts in 9 cycles at 135 MHz, 6 and 8 at
  117.5 MHz, against 8 and 10.
- The partition's floorplan takes the core of the specification's outline.
  It had sized the core from the synthesized area, which grew at the shorter
  period and broke the die-area goal and release 1.1's outline.
- ``make check-flat-timing`` reads each level's parasitics at the corner, as
  the sign-off does, and no longer nominal ones at both corners, which had
  read the slow corner up to 0.18 ns optimistic.
- The RTL is unchanged. Read at 7.4074 ns, release 1.3's layout missed by
  24 ps on the EM product and 19 ps on the top's reset release into the
  depth writer, and synthesis and repair at the new period close both with
  margin (run record grade-01). The gap that the plan read between the
  partition's and the flat reading of the EM product was a clk_tdc path.
- ``make check-mutant-proof`` proves top mutant 28 equal to the RTL and is
  seen to fail on a bit that reaches the position.
- The equivalence proofs may take 1,800 s, since the partition's routed
  netlist took 711 s of the former 900 s at the shorter period.
- The interface description gives the offset tables' rule across a core
  reset: they are kept.
- The testbench, the reference model and the sign-off's limits other than
  clk_core are release 1.3's.

Releases 1.0 to 1.3 were signed off at 117.5 MHz against the limits of
their time, as their run records show. A checkout of one of them now fails
the lock check against the 135 MHz limits, which is expected.

Release 1.3
-----------

Release 1.3 keeps release 1.2's design, layout, outline, pins and figures,
and extends the testbench, which is now the bar that the next change of the
design is judged by. It builds from the commit named in the README, which
holds its recorded figures, and its figures come from run record signoff-05:
a clean checkout, both levels laid out from an empty build folder, the
sign-off of the partition and of the top in the normal and the release run,
and every own check of ``make signoff``.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- Ten mutants of release 1.2's draw and six of release 1.1's had no test, and
  the clk_ro stop gate held open at its cell was caught only by the
  stop-and-restart simulation. New scenarios in the existing twelve runs now
  catch five of them: the sweep that starts in a B cycle, a threshold loaded
  by every configuration write, a clearing sweep that reports its results,
  the clk_ro gate held open and a gate meter's stop count that wraps. Each
  stands as a fault of its level's sign-off configuration, which every
  sign-off run and CI show caught (run record bench-02).
- The other survivors change nothing that a port shows within the
  specification, or need a 140 ms span. Run record bench-02 gives the reason
  for each.
- Each of the four resets is applied alone in mid-traffic, including core
  reset pulses shorter than a clk_core cycle, and each port is used in the
  first cycle that the specification allows after it.
- The testbench's ``CLK_LAT`` windows come from the specification's latency
  rules and each run's own schedule, 0 to 3 cycles wide where they were up to
  18, and a partition's idle stop is exactly one cycle. Only a busy stop of a
  partition keeps the spacing of the ``STATUS`` reads.
- A new document, "Testbench", describes the testbench, its runs and their
  checks.
- Run record exceptions-02 reads every timing exception again on release
  1.2's layouts. The SDCs are unchanged.

No new test failed on the design, so the RTL, constraints and flow are
release 1.2's.

Release 1.2
-----------

Release 1.2 gates the clocks of registers that hold their value, at both
levels, and keeps release 1.1's function, outline, pins and pin order, so it
takes release 1.1's place with nothing else changed. It builds from commit
``a44b8e8``, the last commit of the release, which holds its recorded
figures in runs/signoff.csv (recorded in ``a2c7882``) and its documents. The
design there equals that of ``f718933``, where it was declared, and whose
record check fails on release 1.1's figures. Its figures come from run
record signoff-04:
a clean checkout, both levels laid out from an empty build folder, the
sign-off of the partition and of the top in the normal and the release run,
and every own check of ``make signoff``.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- In release 1.1 every flop took every edge of its clock, and the clock tree
  and the flops took 95% of the power (run record power-01). Registers that
  loaded every cycle although their value is used only under a valid now load
  only under that valid, and latch-based gates (``sg13g2_slgcp_1``) stand in
  front of them: 481 inferred gates in the partition over 2,210 flops, and 11
  gates written into the top's RTL over 1,325 flops (run record gate-01,
  design document "Register clock gating").
- Every gate's test enable is ``scan_en``, so each chain shifts as before.
  ``make check-clock-gates`` holds both final netlists to that, and to no
  register gate behind clk_ro.
- Release 1.1's change is part of the sources now, not a patch, and the top
  is laid out by the mainline flow with the lockup latches at u_quad3's scan
  outputs. The ECO flow of release 1.1 is no longer part of the repository.
- The top's clock tree is held to 0.15 ns of skew, so that clk_core stays
  within 0.6 ns over every level with the gated partitions.
- The partition's synthesis reads its raw resets and free test controls as
  plain inputs of one period, without the layout's max-delay exception, since
  with it synthesis takes no enable that a reset register computes.
- The equivalence targets are ``check-equiv-quad`` and ``check-equiv-top``.
  ``check-pins`` holds both LEFs to release 1.1's outline and pins.

The testbench and the reference model are release 1.1's, unchanged.

Figures of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

=====================================  ============  ============
figure                                 release 1.1   release 1.2
=====================================  ============  ============
workload power, partition              21.69 mW      9.79 mW
workload power, top with partitions    108.14 mW     52.48 mW
partition setup and hold slack         +0.919 ns,    +1.125 ns,
                                       +0.054 ns     +0.087 ns
top setup and hold slack               +0.572 ns,    +0.430 ns,
                                       +0.082 ns     +0.053 ns
clk_core skew over every level, slow   0.174 ns      0.497 ns
clk_core insertion, slow               4.466 ns      4.435 ns
synthesized cells, partition and top   22,987,       21,701,
                                       10,401        10,582
=====================================  ============  ============

Release 1.1
-----------

Release 1.1 changes the routed top of release 1.0 by an ECO and keeps the
partition's layout. It is declared at the commit named in the README, and its
figures come from run record signoff-03: a clean checkout, every level laid
out from an empty build folder, the ECO on the top, the sign-off of the
partition, of release 1.0's top and of the ECO's top in the normal and the
release run, and every own check of ``make signoff``.

What changed and why
~~~~~~~~~~~~~~~~~~~~

- ``CLK_LAT`` gives every gate's last stop and restart latency by the
  specification's one definition, in clk_core cycles, busy stops included, in
  12-bit fields that read 4095 for 4,095 cycles or more. Before, the fields
  counted what each gate's hardware saw, in 4-bit fields, and a busy stop
  could not be read (design review T1). Software that reads ``CLK_LAT`` must
  take the new field positions (doc/interface.rst).
- Lockup latches ``scan_lockup_quad_0`` and ``scan_lockup_quad_1`` stand where
  scan chains 0 and 1 leave u_quad3, so no chain passes between clocks without
  one (design review S14, T2). Shift length is unchanged.
- The change is a scripted ECO (flow/eco/, eco/clk_lat.patch): 2,243 cells
  added and 926 removed, no cell of release 1.0 moved or resized but the 32
  registers that the change puts on another clock (run record eco-01).
- The top's Liberty views time each port arc behind the budget's driver and
  load, and every arc is within 20 ps of the signed-off timing (run record
  liberty-03, design review T4). The integration notes no longer ask for a
  margin on ``ts1_time[0]``.
- ``make signoff`` proves the partition's routed netlist and the ECO's top
  equal to the RTL (design review T3), and holds the partition's GDS to the
  layout digest of release 1.0.

Figures of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

=====================================  ============  ============
figure                                 dpe_quad      dpe_top
=====================================  ============  ============
sign-off verdict                       PASS          PASS
release run verdict                    PASS          PASS
setup slack, slow (ns)                 +0.919        +0.572
hold slack (ns)                        +0.054        +0.082
static IR drop (%)                     0.05          0.12
workload power (mW)                    21.69         108.14
logic cells (buffers and ties aside)   21,958        9,849
die area (um2)                         1,447,563     10,022,150
mutants caught, of 30                  27            27
=====================================  ============  ============

The open items are the README's.

Release 1.0
-----------

Release 1.0 of Sturgeon-DPE is the hardened top ``dpe_top`` with four copies
of the hardened partition ``dpe_quad``, in IHP SG13G2 at 117.5 MHz, with one
signal mode per pixel (``NUM_MODES`` = 1). It is declared at the commit named
in the README. Its figures come from run record signoff-02: a clean checkout,
both levels laid out from an empty build folder, the sign-off of both levels
in the normal and the release run, and every own check of ``make signoff``.

What is delivered
-----------------

==========================  ==================================================
item                        where
==========================  ==================================================
RTL and testbench           rtl/, tb/, model/ (reference model)
constraints by mode         constraints/ (func and shift, both levels)
flow                        flow/ (synthesis to GDS, ECO and views), tools/
hand-off views              ``make signoff``: build/views/ (GDS, LEF, Liberty
                            and SPEF per corner, netlist, SDC per mode)
scan chain description      doc/scan_chains.rst (``make scan-chains``)
stop-and-restart figures    doc/stop_restart.rst
integration notes           doc/integration.rst
specification, interface    doc/spec.rst, doc/interface.rst
run records                 runs/
==========================  ==================================================

Figures of the release
----------------------

=====================================  ============  ============
figure                                 dpe_quad      dpe_top
=====================================  ============  ============
sign-off verdict                       PASS          PASS
release run verdict                    PASS          PASS
setup slack, slow (ns)                 +0.919        +0.760
hold slack (ns)                        +0.054        +0.082
static IR drop (%)                     0.05          0.11
workload power (mW)                    21.69         106.47
logic cells (buffers and ties aside)   21,958        8,883
die area (um2)                         1,447,563     10,022,150
mutants caught, of 30                  27            28
=====================================  ============  ============

Across both levels the flat timing gives +0.615 ns of setup and +0.058 ns of
hold, the stop and restart latencies are at most 6 and 9 core cycles against
8 and 10, and every gated pulse is 50% of its period.

Changes since the first sign-off
--------------------------------

- The header FIFO's write pointer crosses on the ungated clk_ro, so a frame
  written while clk_ro is stopped reaches the host within 8 core cycles of the
  restart instead of 10 to 12 (RTL change after the freeze, design review
  S16).
- Timing views are written on each corner's wires, and the top's hand-off
  views from the sign-off's extraction. The chip derates their delay arcs by
  5% (integration notes).
- The top's LEF gives the L as an ``OVERLAP`` polygon and leaves the notch
  free.
- One definition of stop and restart latency, busy stops bounded and tested,
  every reset tested alone, in traffic and at the first cycle after it.
- The model test's convergence bound is derived in the specification.

Open items
----------

The README's table of open items is the list for this release: the Liberty
miss on ``ts1_time[0]``, the two-mode configuration that is not built, the
seeding bias at weak returns, the surviving mutants, the missing lockup latch
where two top chains leave the partitions, no metal fill, no capture patterns,
and ``CLK_LAT`` during busy stops.

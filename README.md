# Sturgeon-DPE

Sturgeon-DPE is a photon-by-photon depth estimator for a 64 x 64 SPAD lidar
sensor. Each TDC timestamp moves its pixel's running estimate of a signal mode
and a background level by one step of recursive expectation maximization, and
at frame end every pixel's estimate becomes a 16-bit depth word that is read
out on its own clock. It is built in IHP SG13G2 at 135 MHz as one hardened
partition, `dpe_quad`, placed four times (one per 32 x 32 quadrant), and a top,
`dpe_top`, with 16 SRAM macros, in an L-shaped outline around the TDC
reference block.

![dpe_top placed: four partitions, the depth SRAMs in the spine, the notch at the north-east](doc/img/dpe_top_small.png)

**Release 1.7 is declared, and the design is signed off at 135 MHz.** It
fixes a fault of the frame sequencer in metal and via layers alone, on
release 1.6's signed-off base: a frame end in the first cycle after a
written frame's sweep was taken and written over the frame being read out,
because the buffer-full flag was set a cycle after the header push. The flag
is now set on the edge that pushes the header, and `ID` reads 0x4450_4502
(revision 0x02). The RTL change is a patch, eco/buffer_full.patch, that make
applies to a copy of the sources, so that the RTL, testbench and scripts in
the tree still build release 1.6. The metal change is the edit list
eco/dpe_top_buffer_full.txt for the metal-only ECO stage: the flag's set
input moves to the push's next value through a spare inverter, and two tie
edits set the revision. No cell is added, removed, resized or moved, and
nine nets change their wires. The partition is release 1.6's. `make signoff`
builds release 1.6 from a clean checkout, applies the ECO, and signs off the
partition and the ECO's top (configuration signoff/dpe_top_eco.toml), each
with SIGNOFF PASS against the 135 MHz limits, and every own check passes
(run record [signoff-09](runs/signoff-09.rst), a clean checkout of
`9d18387`). The release run of both configurations passed as well, the
ECO's on `b17b57a`, which adds one planted fault to its configuration and
documents. Release 1.7 builds from the commit that holds that run record and
the figures it wrote to runs/signoff.csv. The release notes give the fault,
the fix and the figures against release 1.6.

Release 1.6 builds from commit `ce05936` (run record
[signoff-08](runs/signoff-08.rst)); its top is the base of release 1.7.
Release 1.5 builds from commit `4be9925` (run record
[signoff-07](runs/signoff-07.rst)), and release 1.4 from commit `23883b4` (run record
[signoff-06](runs/signoff-06.rst)). Earlier releases were signed off at 117.5 MHz against the limits of their
time, as their run records show, and a checkout of one of them fails the lock
check against the present limits. Release 1.3 builds from commit `a8d32ae`
(run record [signoff-05](runs/signoff-05.rst)), release 1.2 from `a44b8e8`
([signoff-04](runs/signoff-04.rst)), release 1.1 from `9d9bc50`
([signoff-03](runs/signoff-03.rst)) and release 1.0 from `9a5ca3e`
([signoff-02](runs/signoff-02.rst)). Release notes:
[doc/release_notes.rst](doc/release_notes.rst).

## Targets and results

Figures come from run record signoff-09, the clean-checkout sign-off of
release 1.7 at 135 MHz, unless the source says otherwise. The partition, and
the top's placement and clock trees, are release 1.6's, so most figures equal
release 1.6's (run record signoff-08).

| target | limit | measured | source |
|---|---|---|---|
| clk_core period, setup uncertainty | 7.4074 ns, 0.2222 ns (135 MHz, 3%) | signed off at both | sign-off of each level |
| setup, slow corner, 5% OCV, partition | 0 ns | +0.365 ns (release 1.5: +0.358) | sign-off of `dpe_quad` |
| hold, slow and fast, partition | 0 ns | +0.076 ns | sign-off of `dpe_quad` |
| setup and hold, top (partition by its Liberty views) | 0 ns | setup +1.006 ns, hold +0.081 ns, every mode and corner, as release 1.6; the buffer-full flag's new path +4.008 ns setup (slow) | sign-off of `dpe_top_eco` |
| margins, the project's goals | setup +0.15 ns, hold +0.05 ns at each level and flat | lowest setup +0.300 ns (flat), lowest hold +0.064 ns (flat, shift, fast; release 1.6: +0.063) | sign-off of each level, `make check-flat-timing` |
| hold into the depth SRAMs, fast corner, by the clock tree (the project's goal) | +0.05 ns | +0.122 ns (release 1.5: +0.026), the write clocks taken from ahead of the field gate | sign-off of `dpe_top_eco`, `make report-sram-hold` |
| flat setup, slow, across the hierarchy | 0 ns | +0.300 ns | `make check-flat-timing` (corner parasitics) |
| flat hold, fast, across the hierarchy | 0 ns | +0.083 ns func, +0.064 ns shift | `make check-flat-timing` |
| recovery and removal, both corners | 0 ns | met | sign-off slack check, every level |
| clk_core insertion to any flop or SRAM pin | 5.1 ns | 3.096 ns (slow; release 1.5: 4.643) | `make check-clocks` |
| clk_tdc insertion | 4.6 ns | 2.741 ns (slow; release 1.5: 3.220) | `make check-clocks` |
| clk_ro insertion from its port | 3.5 ns | 2.551 ns (slow) | `make check-clocks` |
| skew within each domain, all four partitions | 0.6 ns | clk_core 0.319, clk_tdc 0.344, clk_ro 0.091 ns (slow) | `make check-clocks` |
| clk_core and clk_tdc skew, the project's goals | 0.55 ns and 0.50 ns | 0.319 and 0.344 ns (release 1.6: 0.319 and 0.343) | `make check-clocks` |
| throughput, distinct pixels | 2 cycles an event | 2.000 | bench run `workload` |
| pop to write latency | 14 cycles | 14 in every run | bench, all runs |
| stop, request to stopped | 8 core cycles | 7 (clk_ro; 1 for a partition, 3 for clk_tdc); 6 at 117.5 MHz | exact figure of `make check-stop-restart` (RTL and netlists), equal to every `CLK_LAT` read |
| restart to first accepted event | 10 core cycles | 9 (clk_ro and partitions, 5 for clk_tdc); 9 at 117.5 MHz | as above |
| busy stop (work at hand plus 8 cycles) | bound | within its bound in every case; bench `busy_stop_cycles` 1026 | `make check-stop-restart`, bench |
| narrowest gated pulse, every stop gate | 45% | 50% in simulation; after the trees, with clk_core at 50%, 48.7% high and 49.3% low (slow), so clk_core's high phase must last 46.4% to 54.3% (integration notes, "Clocks"; release 1.5: 48.1% to 52.9%) | `make check-stop-restart` (RTL and netlists), `make report-pulses` |
| events lost or duplicated | none | none | bench, `make check-stop-restart` |
| starting utilization | 52% | partition 52.4% and top 53.9% after global placement, spares included | `make check-utilization` |
| plain channels between partitions | 30 um | 26.46 and 29.76 um | `make check-channels` |
| outline, pins and pin order of release 1.1 | unchanged | unchanged at both levels | `make check-pins` |
| static IR drop per rail, both levels added | 3% | 0.177% (partition 0.049%, top 0.136%, worst rail of each) | sign-off of each level |
| die area, outline of the specification | 1,447,600 um2 partition, 10,022,200 um2 top | 1,447,563 and 10,022,150 um2 | sign-off goals |
| DRC, LVS, antennas | clean | clean at every level; the strict antenna deck on the merged top: no marker | sign-off, `make check-antenna-strict` |
| top's Liberty views against its sign-off timing | 20 ps or 0.5% | every arc within it, worst 9.7 ps (`apb_prdata[28]` output, slow) | `make check-liberty` |
| final netlists equal to the RTL | proved | partition: routed netlist against synthesized and synthesized against RTL; the ECO's top against the patched RTL and against the patched synthesis: EQUIVALENT; release 1.6's top against the patched RTL: NOT-EQUIVALENT, as it must be | `check-equiv-quad`, `check-equiv-eco` in `make signoff` |
| clock gates open in shift | every gate | 515 partition gates and 18 top gates (6 stop, 12 register) take `scan_en`, none behind clk_ro but its stop gate | `make check-clock-gates` |
| workload power, partition | 8.0 mW at 135 MHz (the project's goal) | 7.24 mW (release 1.5: 7.92), clk_core tree 2.96 mW (3.80) | sign-off power check, typical corner |
| workload power, top with four partitions | 47.0 mW at 135 MHz (the project's goal) | 42.48 mW (release 1.5: 44.30) | sign-off power check, typical corner |
| spare cells, two spare flops within 150 um of every register | every register | 26 clusters a partition, 39 at the top; farthest register 140 um from its second nearest spare flop (top, clk_tdc); release 1.7 wires one, the inverter `u_spare13.u_inv1` | `make check-spares`, `make check-spares-eco`, CI `check-spares-placed` |
| revision field, ID[7:0] from tie pairs | one wired tie on one kept pin a bit | release 1.7: 0x02 in the patched synthesis and the ECO's final top; release 1.6: 0x01 in the synthesized, placed and final top | `make check-revision-eco`; `make check-revision`, `-placed`, `-final`, `-case` |
| metal-only ECO on the released base | base layers unchanged | release 1.7: 0 cells added, removed, resized or moved, 9 nets rerouted (goal 9), base layers, pins, pin order and outline unchanged; listings of 1.7 with release 1.6's digests | sign-off frozen check and goals of `dpe_top_eco`, `make check-base-eco` |
| mutants caught by the testbench | 26 of 30, 14 of 20 in control | partition 28 and 18, top (patched RTL) 28 and 19 | sign-off mutants check |
| top mutant 28 changes no output | proved | EQUIVALENT, and NOT-EQUIVALENT with bit 9 | `make check-mutant-proof`, `-case` |
| planted testbench faults | each caught | 6 of 6 (partition 3, top 3, among them release 1.6's late buffer-full flag) | sign-off faults check; CI runs the partition's and release 1.6's top's |
| line and branch coverage | 90% | partition 100% and 97.6%, top 99.5% and 94.4% | sign-off coverage check |

Cells: the sign-off counts 89,585 logic cells over both levels (19,654 a
partition and 10,969 at the top, buffers and ties aside, figure
`all_levels_cells`), against the plan's estimate of about 73,000 with two
modes. Synthesis gives 20,411 cells a partition and 11,878 at the top with
buffers and ties. These counts include the spare cells, which are counted
apart here: 494 a partition (26 clusters of 19) and 741 at the top (39
clusters), 2,717 over the block. Without the spares a partition has
19,917 synthesized cells and the top 11,137. Only `NUM_MODES` = 1 is built
and verified.

## Open items

| item | state |
|---|---|
| two-mode configuration | not built; its model test loses the seeded mode in 70 of 200 trials, so `make model-test` reports one failing check (the one-mode checks all pass) |
| seeding at weak returns | a return lighter than 1/16 cannot keep its mode between bursts: at a true weight of 0.05 the mean reading is 67.9/1024 against 51.2 (specification, section "Weight noise") |
| mutants | seven survivors, none with a test that the specification allows (run record bench-02, with release 1.5's numbers in run record power-02): partition 8, 19 and control 94, 106, and top 28, 32 and control 105. Top 28 is proved to change no output (`make check-mutant-proof`), top 32 needs a 140 ms `PERF_SPAN`, and the others change only state that a reset or the clearing sweep overwrites before any port reads it |
| offset tables across a core reset | the interface description now says that a core reset keeps them; no test reads an offset table after a core reset without loading it again, so the rule stands untested until the testbench, held for this release, is next changed. Partition mutant 8 (7 in release 1.4's draw) changes only a table write that the reset cuts, which the rule leaves free, so it stays unseen |
| `CLK_LAT` in the testbench | exact where a port shows the event; elsewhere within a window derived from the specification and the run's schedule, 0 to 3 cycles wide, except a partition's busy stop, whose end no port shows (up to 18 cycles, set by the `STATUS` reads); the stop-and-restart simulation checks every field exactly (document "Testbench", section "Gate latencies"). The clk_tdc restart window was never seen to fail on a bad input, because its probe timestamp opens the gate by itself (run record bench-02) |
| gate enables stuck at 1 | no capture patterns test the gate enables: at the top a gate that never closes changes only power, in the partition its registers load every cycle, and no test looks for either. The timestamp FIFO's entry gates are the entries' only load enable, so an entry gate stuck open fails all 12 bench runs, but an entry enable whose write term alone is stuck at 1 passes every run, a listed miss (design review 1.5-Q2, run record power-02): a test that fills the FIFO while the partition is stopped and compares each popped entry would catch it, and waits for the next change of the testbench |
| ungated registers | by design the FIFO's write pointer, flags and synchronizers (design review 1.5-Q1); the largest other groups are the top's readout entries (99 bits, clk_ro), `u_perf.since_first` (96) and `u_ovf.count` (64), 188 of a partition's 3,214 flops and 1,249 of the top's own 2,866, counting the 52 and 78 spare flops, which take every edge of their clock so that a later change can use them (`flow/common/gated_groups.py`) |
| power against the plan | the goals are met (7.24 and 42.48 mW against 8.0 and 47.0), but a partition draws 0.29 mW more than the plan's 6.95: its clk_core tree draws 2.96 mW against the plan's 2.7, and its 52 spare flops 0.31 mW at their clock pins. The reach rule needs 26 clusters a partition and 39 at the top against the plan's 20 and 12 (design review 1.6-W2), and the tree branches out to each of them; the same tree without spares drew 2.49 mW (run record quad-08) |
| clk_tdc flops behind the partition pin | 1.22 to 1.27 ns at the slow corner against 1.37 to 1.42 in release 1.5, not back to release 1.4's 0.73 to 0.79: each FIFO entry's gated sub-tree adds 0.52 to 0.54 ns behind its gate, and the trunk reaches the gates about 0.7 ns after the pin, since it also reaches the 12 spare clk_tdc flops spread over the write side to meet the reach rule; without spares the entries lay 0.93 to 0.97 ns behind the pin (quad-08). The ungated clk_tdc registers stay level with the entries (partition skew 0.073 ns, 0.344 ns over every level against the goal of 0.50), because hanging them earlier moves no latest arrival and costs FIFO read-side margin and hold |
| thinnest margins | all above the project's goals: flat hold +0.064 ns (shift, fast), partition hold +0.076 ns, top hold +0.081 ns; the lowest setup is +0.300 ns (flat) |
| crosstalk on reset nets | the place-and-route repair estimates that switching neighbours could move some routed reset nets by up to 0.79 of the supply; no sign-off item judges crosstalk, and the top's ECO stage keeps the reset trees out of its repairs because the repeaters it added broke the recovery timing (design review 1.6-W3). The estimate stands as a warning, as in release 1.5 |
| metal-only ECO of release 1.7 | signed off in full on the ECO's top (function, equivalence, structure, crossings, DRC, LVS, antennas, IR). The trial of run record eco-02 stays unreleased. The base comparison's stop was seen on a moved cell only: the layout is the same at 1, 2, 4 and 8 threads, so a rebuild at another thread count cannot show it |
| frame end just after a written frame's sweep | the new case judges `STATUS[2]` in the first cycle after the sweep from the drop, since an APB read cannot be placed on one clk_core edge; on release 1.6 the run stopped at 25 errors before the second header arrived, so that symptom was not seen (run record signoff-09). The case adds about 2.3 s to the frames run, and the twelve runs now take over the 40 s that the sign-off notes as slow for its mutant and gate-level runs |
| options beyond OpenROAD's | the top's tree stage bounds skew with `-max_skew`, which laypnr takes and OpenROAD's `clock_tree_synthesis` does not, so that step would need another bound under a change of tools |
| glitch power | left out of every power figure, since the workload's activity comes from a simulation without cell delays |
| metal fill | not drawn, so density is not checked; the chip's fill must cover the block |
| capture patterns | none delivered: the modes are functional and scan shift; the chains are described in doc/scan_chains.rst and flushed by `make check-scan-shift` |

## Using the repository

The project needs the sign-off command `signoff` and the four tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the sign-off's lock, design, bench, coverage, mutants and
faults checks of both levels, the partition and top flows through placement with their
constraint, macro, supply, scan, floorplan and spare cell checks, the revision
field's checks on the synthesized and placed top, the equivalence check of
the placed partition netlist, and the sign-off's early constraint runs.

| target | what it does |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make views` | both levels to GDS and every hand-off view under build/views/ |
| `make signoff` | release 1.7: `make views-eco` (release 1.6's partition, release 1.6's top with the metal-only ECO, the top's views from the ECO's database), the synthesis of the patched copy, the sign-off of the partition and of the ECO's top, the top's views again from that sign-off's extraction, and every own check of release 1.7, among them the proofs that the final netlists equal the RTL; `SIGNOFF_ARGS=--record` or `--release` go to the sign-off runs. `make signoff-1.6` is release 1.6's |
| `make check-...` | own checks: `xprop`, `stop-restart`, `stop-restart-gates`, `scan-shift`, `utilization`, `channels`, `clocks`, `flat-timing`, `liberty`, `antenna-strict`, `clock-gates`, `pins`, `mutant-proof`, `spares`, `revision-final`, `equiv-quad`, `equiv-top`; the runs that must fail on a bad input are the `-case` and `-cases` targets, `check-phys-cases` and `check-sim-cases` |
| `make base RELEASE=1.6`, `make check-base`, `make base-eco`, `make check-base-eco` | the base-layer listings of both levels into signoff/release/, and a build compared with the committed ones (spare cells description); the `-eco` targets write and compare release 1.7's |
| `make eco-quad`, `make eco-top` | the metal-only ECO stage on each level's final database with the edits of `ECO_QUAD_EDITS` and `ECO_TOP_EDITS` (the partition's trial of run record eco-02, and release 1.7's edit list at the top), into build/dpe_quad_eco and build/dpe_top_eco; `make eco-quad-case` shows it stopping on a moved cell |
| `make eco-src`, `make eco-synth` | the copy of the sources with eco/buffer_full.patch applied, in build/eco/src with its design description, and its synthesis in build/eco/dpe_top |
| `make check-...-eco` | release 1.7's own checks on the patched copy and the ECO's top: `xprop`, `stop-restart`, `stop-restart-gates`, `scan-shift`, `clocks`, `flat-timing`, `liberty`, `antenna-strict`, `clock-gates`, `pins`, `spares`, `revision`, `base`, `equiv` |
| `make image-eco` | the pictures of the ECO's top with the edited nets and cells marked |
| `make scan-chains` | the scan chain description doc/scan_chains.rst, from the routed netlists |
| `make report-paths` | the worst setup paths into chosen endpoints, in the partition alone and flat, with the clock paths expanded (run record grade-01) |
| `make report-arrivals`, `make report-pulses` | readings, not checks: the clock arrivals at chosen pin sets in the partition alone (the timestamp FIFO's entries and write pointer by default), and the narrowest clk_core phases and falling-edge paths, flat (run record signoff-07) |
| `make report-exceptions` | the timing exceptions and the endpoints they cover (run records exceptions-01 and exceptions-02) |
| `make model`, `make model-test` | the protocol models and the reference model's tests (outside CI) |

Hand-off views, none of them committed, after `make signoff` (the top's from
the ECO's database):

| view | dpe_top | dpe_quad |
|---|---|---|
| GDS, netlist | build/views/dpe_top/final.gds, final.v | build/views/dpe_quad/final.gds, final.v |
| LEF | dpe_top.lef (the L as an OVERLAP polygon) | dpe_quad.lef |
| Liberty, slow, typical, fast | dpe_top_{slow,typ,fast}.lib, from the sign-off's extraction | dpe_quad_{slow,typ,fast}.lib |
| SPEF per corner | dpe_top_{slow,typ,fast}.spef, the sign-off's | dpe_quad_{slow,typ,fast}.spef |
| SDC per mode | dpe_top_func.sdc, dpe_top_shift.sdc | dpe_quad_func.sdc, dpe_quad_shift.sdc |

Documents: the specification [doc/spec.rst](doc/spec.rst), ports and registers
[doc/interface.rst](doc/interface.rst), the testbench
[doc/testbench.rst](doc/testbench.rst), integration notes
[doc/integration.rst](doc/integration.rst), scan chains
[doc/scan_chains.rst](doc/scan_chains.rst), the stop-and-restart deliverable
[doc/stop_restart.rst](doc/stop_restart.rst), the design review
[doc/design_review.rst](doc/design_review.rst), the physical checks
[doc/physical_checks.rst](doc/physical_checks.rst), spare cells and metal-only
changes [doc/spare_cells.rst](doc/spare_cells.rst) and the release notes
[doc/release_notes.rst](doc/release_notes.rst). Pictures of each level placed
and routed, and routed with its spare cells marked, are in doc/img/, with release 1.7's top and its edits marked (dpe_top_eco.png, dpe_top_eco_zoom.png), and the run records in runs/.

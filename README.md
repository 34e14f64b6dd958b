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

**Release 1.8 is declared, and the design is signed off at 135 MHz.** It
repairs six faults of release 1.7 that lost or misplaced data, or hung the
frame sequencer, on inputs that the specification allows: a frame end that
met a stream of timestamps, frame marks kept across rst_tdc_n, the first
timestamp after rst_tdc_n with the clk_tdc stop bit set, a threshold written
during a sweep, an access cut by a core reset, and the access after an APB
reset. Both levels are laid out again from the repaired RTL with the same
flow, outline, pins and pin order, and `ID` reads 0x4450_4503 (revision
0x03). `make signoff` builds both levels from a clean checkout, signs off
the partition and the top, each with SIGNOFF PASS against the 135 MHz
limits, and runs every own check, all passing (run record
[signoff-10](runs/signoff-10.rst), a clean checkout of `966aa14`). The
release run of both levels passed as well. Release 1.8 builds from the
commit that holds that run record and the figures it wrote to
runs/signoff.csv. The release notes give each fault, its repair and the
figures against release 1.7.

Release 1.7 builds from commit `5140d2c` (run record
[signoff-09](runs/signoff-09.rst)): release 1.6's layout with a metal-only
ECO of the top. Its scripts stay in the tree outside the build and CI
(flow/release_1.7.mk, eco/buffer_full.patch, eco/dpe_top_buffer_full.txt,
signoff/dpe_top_eco.toml) and run at that commit, where flow/eco.mk held
them. Release 1.6 builds from commit `ce05936` (run record
[signoff-08](runs/signoff-08.rst)).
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

Figures come from run record signoff-10, the clean-checkout sign-off of
release 1.8 at 135 MHz, unless the source says otherwise. Release 1.7's
figures are in the release notes.

| target | limit | measured | source |
|---|---|---|---|
| clk_core period, setup uncertainty | 7.4074 ns, 0.2222 ns (135 MHz, 3%) | signed off at both | sign-off of each level |
| setup, slow corner, 5% OCV, partition | 0 ns | +0.317 ns | sign-off of `dpe_quad` |
| hold, slow and fast, partition | 0 ns | +0.065 ns (shift, fast) | sign-off of `dpe_quad` |
| setup and hold, top (partition by its Liberty views) | 0 ns | setup +0.600 ns, hold +0.090 ns, every mode and corner | sign-off of `dpe_top` |
| margins, the project's goals | setup +0.15 ns, hold +0.05 ns at each level and flat | lowest setup +0.182 ns (flat), lowest hold +0.065 ns (partition, shift, fast) | sign-off of each level, `make check-flat-timing` |
| hold into the depth SRAMs, fast corner, by the clock tree (the project's goal) | +0.05 ns | +0.105 ns (port B addresses from the readout) | sign-off of `dpe_top`, `make report-sram-hold` |
| flat setup, slow, across the hierarchy | 0 ns | +0.182 ns | `make check-flat-timing` (corner parasitics) |
| flat hold, fast, across the hierarchy | 0 ns | +0.079 ns func and shift | `make check-flat-timing` |
| recovery and removal, both corners | 0 ns | met | sign-off slack check, every level |
| clk_core insertion to any flop or SRAM pin | 5.1 ns | 3.380 ns (slow) | `make check-clocks` |
| clk_tdc insertion | 4.6 ns | 2.605 ns (slow) | `make check-clocks` |
| clk_ro insertion from its port | 3.5 ns | 2.760 ns (slow) | `make check-clocks` |
| skew within each domain, all four partitions | 0.6 ns | clk_core 0.293, clk_tdc 0.250, clk_ro 0.075 ns (slow) | `make check-clocks` |
| clk_core and clk_tdc skew, the project's goals | 0.55 ns and 0.50 ns | 0.293 and 0.250 ns | `make check-clocks` |
| throughput, distinct pixels | 2 cycles an event | 2.000 | bench run `workload` |
| pop to write latency | 14 cycles | 14 in every run | bench, all runs |
| stop, request to stopped | 8 core cycles | 7 (clk_ro; 1 for a partition, 3 for clk_tdc); 6 at 117.5 MHz | exact figure of `make check-stop-restart` (RTL and netlists), equal to every `CLK_LAT` read |
| restart to first accepted event | 10 core cycles | 9 (clk_ro and partitions, 5 for clk_tdc); 9 at 117.5 MHz | as above |
| busy stop (work at hand plus 8 cycles) | bound | within its bound in every case; bench `busy_stop_cycles` 1026 | `make check-stop-restart`, bench |
| narrowest gated pulse, every stop gate | 45% | 50% in simulation; after the trees, with clk_core at 50%, 47.9% high and 49.6% low (slow), so clk_core's high phase must last 47.2% to 54.6% (integration notes, "Clocks") | `make check-stop-restart` (RTL and netlists), `make report-pulses` |
| events lost or duplicated | none | none | bench, `make check-stop-restart` |
| starting utilization | 52% | partition 52.4% and top 53.9% after global placement, spares included | `make check-utilization` |
| plain channels between partitions | 30 um | 26.46 and 29.76 um | `make check-channels` |
| outline, pins and pin order of release 1.1 | unchanged | unchanged at both levels | `make check-pins` |
| static IR drop per rail, both levels added | 3% | 0.146% (partition 0.039%, top 0.107%, worst rail of each) | sign-off of each level |
| die area, outline of the specification | 1,447,600 um2 partition, 10,022,200 um2 top | 1,447,563 and 10,022,150 um2 | sign-off goals |
| DRC, LVS, antennas | clean | clean at every level; the strict antenna deck on the merged top: no marker | sign-off, `make check-antenna-strict` |
| top's Liberty views against its sign-off timing | 20 ps or 0.5% | every arc within it, worst 7.2 ps (`apb_prdata[0]` output, slow) | `make check-liberty` |
| final netlists equal to the RTL | proved | partition: routed netlist against synthesized and synthesized against RTL; top: final netlist against the RTL | `check-equiv-quad`, `check-equiv-top` in `make signoff` |
| clock gates open in shift | every gate | 520 partition gates and 18 top gates (6 stop, 12 register) take `scan_en`, none behind clk_ro but its stop gate | `make check-clock-gates` |
| workload power, partition | 8.0 mW at 135 MHz (the project's goal) | 7.30 mW | sign-off power check, typical corner |
| workload power, top with four partitions | 47.0 mW at 135 MHz (the project's goal) | 42.11 mW | sign-off power check, typical corner |
| spare cells, two spare flops within 150 um of every register | every register | 26 clusters a partition, 39 at the top; farthest register 144 um from its second nearest spare flop (top, clk_core); none wired | `make check-spares`, CI `check-spares-placed` |
| revision field, ID[7:0] from tie pairs | one wired tie on one kept pin a bit | 0x03 in the synthesized, placed and final top | `make check-revision`, `-placed`, `-final`, `-case` |
| base layers of the release | the committed listings | release 1.8's rebuild equal to signoff/release/dpe_*_base_1.8.txt | `make check-base` |
| mutants caught by the testbench | 26 of 30, 14 of 20 in control | partition 28 and 18, top 29 and 19 | sign-off mutants check |
| top mutant 29 changes no output | proved | EQUIVALENT, and NOT-EQUIVALENT with bit 9 | `make check-mutant-proof`, `-case` |
| planted testbench faults | each caught | 12 of 12 (partition 6, top 6: each cause repaired in release 1.8 put back, release 1.6's late buffer-full flag and five older ones) | sign-off faults check, CI |
| line and branch coverage | 90% | partition 100% and 97.6%, top 99.5% and 94.9% | sign-off coverage check |

Cells: the sign-off counts 89,884 logic cells over both levels (19,718 a
partition and 11,012 at the top, buffers and ties aside, figure
`all_levels_cells`), against the plan's estimate of about 73,000 with two
modes. Synthesis gives 20,447 cells a partition and 11,931 at the top with
buffers and ties. These counts include the spare cells: 494 a partition (26
clusters of 19) and 741 at the top (39 clusters), 2,717 over the block. Only
`NUM_MODES` = 1 is built and verified.

## Open items

| item | state |
|---|---|
| two-mode configuration | not built; its model test loses the seeded mode in 70 of 200 trials, so `make model-test` reports one failing check (the one-mode checks all pass) |
| seeding at weak returns | a return lighter than 1/16 cannot keep its mode between bursts: at a true weight of 0.05 the mean reading is 67.9/1024 against 51.2 (specification, section "Weight noise") |
| mutants | six survivors: partition 8 and 20 and control 94 and 105, top 29 and control 106. Top 29 is proved to change no output (`make check-mutant-proof`). Partition 20 loads `start_mark` in every cycle of IDLE and OPEN, and `start_mark` is read only in DISCARD, which a start command enters by loading the same value, so no port can show it. The others change only state that a reset or the clearing sweep overwrites before any port reads it |
| offset tables across a core reset | the interface description says that a core reset keeps them, and the reset_core run reads a pixel's offset through a frame after a core reset that cut a table write meant for another partition. A table write that the reset cuts ends with `pslverr` and may or may not have taken effect, so software writes that entry again |
| `CLK_LAT` in the testbench | exact where a port shows the event; elsewhere within a window derived from the specification and the run's schedule, 0 to 3 cycles wide, except a partition's busy stop, whose end no port shows (up to 18 cycles, set by the `STATUS` reads); the stop-and-restart simulation checks every field exactly (document "Testbench", section "Gate latencies"). The clk_tdc restart window was never seen to fail on a bad input, because its probe timestamp opens the gate by itself (run record bench-02) |
| gate enables stuck at 1 | no capture patterns test the gate enables: at the top a gate that never closes changes only power, in the partition its registers load every cycle, and no test looks for either. The timestamp FIFO's entry gates are the entries' only load enable, so an entry gate stuck open fails all 12 bench runs, but an entry enable whose write term alone is stuck at 1 passes every run, a listed miss (design review 1.5-Q2, run record power-02): a test that fills the FIFO while the partition is stopped and compares each popped entry would catch it, and waits for the next change of the testbench |
| ungated registers | by design the FIFO's write pointer, flags and synchronizers (design review 1.5-Q1); the largest other groups are the top's readout entries (99 bits, clk_ro), `u_perf.since_first` (96) and `u_ovf.count` (64), 186 of a partition's 3,233 flops and 1,250 of the top's own 2,867, counting the 52 and 78 spare flops, which take every edge of their clock so that a later change can use them (`flow/common/gated_groups.py`) |
| power against the plan | the goals are met (7.30 and 42.11 mW against 8.0 and 47.0), but a partition draws 0.35 mW more than the plan's 6.95. Release 1.6's breakdown (run record signoff-08) put the excess in the clk_core tree (2.96 against the plan's 2.7 mW) and in the 52 spare flops (0.31 mW), which the reach rule needs (26 clusters a partition and 39 at the top against the plan's 20 and 12, design review 1.6-W2). The breakdown was not read again on release 1.8's layout |
| clk_tdc flops behind the partition pin | release 1.6's reading, not taken again on release 1.8's layout (whose clk_tdc skew over every level is 0.250 ns): 1.22 to 1.27 ns at the slow corner against 1.37 to 1.42 in release 1.5, not back to release 1.4's 0.73 to 0.79: each FIFO entry's gated sub-tree adds 0.52 to 0.54 ns behind its gate, and the trunk reaches the gates about 0.7 ns after the pin, since it also reaches the 12 spare clk_tdc flops spread over the write side to meet the reach rule; without spares the entries lay 0.93 to 0.97 ns behind the pin (quad-08). The ungated clk_tdc registers stay level with the entries (partition skew 0.073 ns, 0.344 ns over every level against the goal of 0.50), because hanging them earlier moves no latest arrival and costs FIFO read-side margin and hold |
| thinnest margins | all above the project's goals: partition hold +0.065 ns (shift, fast), flat hold +0.079 ns, top hold +0.090 ns; the lowest setup is +0.182 ns (flat) |
| passed frame marks | the rule that a mark the read pointer has passed counts as reached covers starts as well as ends, but only the end side was seen to fail on release 1.7: a start mark is passed only after an end whose mark was passed too, and that end hung first. On release 1.8 the frames run checks the start kept after each such end (design review 1.8-W2) |
| clock phases of the new cases | the streaming-end fault showed only at a 20.3 ns end at one clk_core parity, and the lost timestamp after rst_tdc_n only with 2-cycle resets and `CTRL` 0x1F, so those cases are built around the bench's clock periods and would reach other phases at another period (testbench description) |
| access cut by a core reset | ends with `pslverr` unless its acknowledge reached pclk first; then it completes without an error up to one pclk cycle after rst_core_n falls, since `apb_pready` is registered, and the pclk side reads the synchronized core reset as data (design review 1.8-W3) |
| access right after presetn | an access set up before the two pclk cycles after presetn rises ends with `pslverr`; when its access phase falls on the first pclk edge after the APB side leaves reset, the access set up back to back after it also ends with `pslverr` and is not performed, although it is set up more than three pclk cycles after the rise. The specification's reset table states both; the RTL is unchanged, and no testbench run applies that sequence (design review 1.8-W5) |
| `EM_CFG` against events in flight | each partition applies the whole setting on one edge, but an event reads shape_shift one stage before bg_level, so the last event before the new setting can take the new bg_level with the old shape_shift. The interface description states it; the workload run accepts that mix on that one event only (design review 1.8-W4) |
| bench wall time | the twelve runs took 27.0 s (partition) and 25.0 s (top) in run record signoff-10, under the 40 s above which the sign-off notes a bench as slow, but 39 to 42 s on a machine loaded by other runs |
| crosstalk on reset nets | the place-and-route repair estimates that switching neighbours could move some routed reset nets by up to 0.79 of the supply; no sign-off item judges crosstalk, and the top's ECO stage keeps the reset trees out of its repairs because the repeaters it added broke the recovery timing (design review 1.6-W3). The estimate stands as a warning, as in release 1.5 |
| metal-only ECO of release 1.7 | signed off in full on the ECO's top in run record signoff-09. Its scripts, edit list, patch and configuration are outside the build and CI and run at commit 5140d2c. The trial of run record eco-02 stays unreleased. The ECO stage's base comparison was seen to stop on a moved cell only, since the layout is the same at 1, 2, 4 and 8 threads |
| frame end just after a written frame's sweep | the frames run judges `STATUS[2]` in the first cycle after the sweep from the drop, since an APB read cannot be placed on one clk_core edge; on release 1.6 the run stopped at 25 errors before the second header arrived, so that symptom was not seen (run record signoff-09) |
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
| `make signoff` | release 1.8: `make views` (both levels from the tree), the sign-off of the partition and of the top, the top's views again from the sign-off's extraction, and every own check, among them the proofs that the final netlists equal the RTL and the comparison of the rebuild with release 1.8's base-layer listings; `SIGNOFF_ARGS=--record` or `--release` go to the sign-off runs. The views and own checks run after a failed sign-off run too, and the target then fails |
| `make check-...` | own checks: `xprop`, `stop-restart`, `stop-restart-gates`, `scan-shift`, `utilization`, `channels`, `clocks`, `flat-timing`, `liberty`, `antenna-strict`, `clock-gates`, `pins`, `mutant-proof`, `spares`, `revision-final`, `base`, `equiv-quad`, `equiv-top`; the runs that must fail on a bad input are the `-case` and `-cases` targets, `check-phys-cases` and `check-sim-cases` |
| `make base RELEASE=1.8`, `make check-base` | the base-layer listings of both levels into signoff/release/, and a build compared with the committed ones (spare cells description) |
| `make eco-quad`, `make eco-top` | the metal-only ECO stage on each level's final database with the edits of `ECO_QUAD_EDITS` and `ECO_TOP_EDITS` (by default the trials of run record eco-02), into build/dpe_quad_eco and build/dpe_top_eco; `make eco-quad-case` shows it stopping on a moved cell |
| `make scan-chains` | the scan chain description doc/scan_chains.rst, from the routed netlists |
| `make report-paths` | the worst setup paths into chosen endpoints, in the partition alone and flat, with the clock paths expanded (run record grade-01) |
| `make report-arrivals`, `make report-pulses` | readings, not checks: the clock arrivals at chosen pin sets in the partition alone (the timestamp FIFO's entries and write pointer by default), and the narrowest clk_core phases and falling-edge paths, flat (run record signoff-07) |
| `make report-exceptions` | the timing exceptions and the endpoints they cover (run records exceptions-01 and exceptions-02) |
| `make model`, `make model-test` | the protocol models and the reference model's tests (outside CI) |

Hand-off views, none of them committed, after `make signoff`:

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

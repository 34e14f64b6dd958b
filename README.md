# Sturgeon-DPE

Sturgeon-DPE is a photon-by-photon depth estimator for a 64 x 64 SPAD lidar
sensor. Each TDC timestamp moves its pixel's running estimate of a signal mode
and a background level by one step of recursive expectation maximization, and
at frame end every pixel's estimate becomes a 16-bit depth word that is read
out on its own clock. It is built in IHP SG13G2 at 117.5 MHz as one hardened
partition, `dpe_quad`, placed four times (one per 32 x 32 quadrant), and a top,
`dpe_top`, with 16 SRAM macros, in an L-shaped outline around the TDC
reference block.

![dpe_top placed: four partitions, the depth SRAMs in the spine, the notch at the north-east](doc/img/dpe_top_small.png)

**Release 1.3 is declared, and the design is signed off.** The partition and
the top each give SIGNOFF PASS, in the normal run and in the release run, from
a build of a clean checkout of commit `a8d32ae` (run record
[signoff-05](runs/signoff-05.rst)), and every own check of `make signoff`
passes (exit 0 in 40 minutes). Release 1.3 builds from `a8d32ae`, which holds
the figures that this run recorded in runs/signoff.csv; later commits change
only documents and run records. Release 1.3 keeps release 1.2's design and
layout, and extends the testbench ([doc/testbench.rst](doc/testbench.rst),
run record [bench-02](runs/bench-02.rst)): new scenarios catch five mutants
that no test caught before, among them the clk_ro stop gate held open at its
cell, and each stands as a fault that every sign-off run and CI show caught.
Every reset is applied alone in mid-traffic with each port used in the first
cycle that the specification allows, and the `CLK_LAT` windows come from the
specification. No new test failed on the design, so its RTL, constraints and
flow are unchanged. The seven mutants that survive change nothing that a port
shows within the specification, or need a 140 ms span.

Release 1.2 (clock gating of registers that hold their value, run records
[gate-01](runs/gate-01.rst) and [power-01](runs/power-01.rst)) builds from
commit `a44b8e8`, which holds the record of its sign-off
[signoff-04](runs/signoff-04.rst); it was declared at `f718933`, whose
runs/signoff.csv still held release 1.1's figures. Release 1.1 builds from
commit `9d9bc50` (run record [signoff-03](runs/signoff-03.rst)) and release
1.0 from commit `9a5ca3e` (run record [signoff-02](runs/signoff-02.rst)).
Release notes: [doc/release_notes.rst](doc/release_notes.rst).

## Targets and results

Figures come from run record signoff-05, the clean-checkout sign-off of
release 1.3, unless the source says otherwise. Its layouts equal release
1.2's (signoff-04) byte for byte in their DEF.

| target | limit | measured | source |
|---|---|---|---|
| setup, slow corner, 5% OCV, partition | 0 ns | +1.125 ns | sign-off of `dpe_quad` |
| hold, slow and fast, partition | 0 ns | +0.087 ns | sign-off of `dpe_quad` |
| setup and hold, top (partition by its Liberty views) | 0 ns | setup +0.430 ns, hold +0.053 ns, every mode and corner | sign-off of `dpe_top` |
| flat setup, slow, across the hierarchy | 0 ns | +0.616 ns | `make check-flat-timing` |
| flat hold, fast, across the hierarchy | 0 ns | +0.072 ns (func and shift) | `make check-flat-timing` |
| recovery and removal, both corners | 0 ns | met | sign-off slack check, every level |
| clk_core insertion to any flop or SRAM pin | 5.1 ns | 4.435 ns (slow) | `make check-clocks` |
| clk_tdc insertion | 4.6 ns | 2.985 ns (slow) | `make check-clocks` |
| clk_ro insertion from its port | 3.5 ns | 3.217 ns (slow) | `make check-clocks` |
| skew within each domain, all four partitions | 0.6 ns | clk_core 0.497, clk_tdc 0.217, clk_ro 0.090 ns (slow) | `make check-clocks` |
| throughput, distinct pixels | 2 cycles an event | 2.000 | bench run `workload` |
| pop to write latency | 14 cycles | 14 in every run | bench, all runs |
| stop, request to stopped | 8 core cycles | 6 (clk_ro; 1 for a partition, 3 for clk_tdc) | exact figure of `make check-stop-restart` (RTL and netlists), equal to every `CLK_LAT` read |
| restart to first accepted event | 10 core cycles | 9 | as above |
| busy stop (work at hand plus 8 cycles) | bound | within its bound in every case; bench `busy_stop_cycles` 1028 | `make check-stop-restart`, bench |
| narrowest gated pulse, every stop gate | 45% | 50% | `make check-stop-restart` (RTL and netlists) |
| events lost or duplicated | none | none | bench, `make check-stop-restart` |
| starting utilization | 52% | partition 52.9%, top 52.9% (after global placement) | `make check-utilization` |
| plain channels between partitions | 30 um | 26.46 and 29.76 um | `make check-channels` |
| outline, pins and pin order of release 1.1 | unchanged | unchanged at both levels | `make check-pins` |
| static IR drop per rail, both levels added | 3% | 0.14% (partition 0.04%, top 0.09%, worst rail of each) | sign-off of each level |
| die area, outline of the specification | 1,447,600 um2 partition, 10,022,200 um2 top | 1,447,563 and 10,022,150 um2 | sign-off goals |
| DRC, LVS, antennas | clean | clean at every level; the strict antenna deck on the merged top: no marker | sign-off, `make check-antenna-strict` |
| top's Liberty views against its sign-off timing | 20 ps or 0.5% | every arc within it, worst 8.8 ps (`depth_data[23]` output, slow) | `make check-liberty` |
| final netlists equal to the RTL | proved | partition's routed netlist and the top: EQUIVALENT | `check-equiv-quad`, `check-equiv-top` in `make signoff` |
| clock gates open in shift | every gate | 481 partition gates and 17 top gates (6 stop, 11 register) take `scan_en`, none behind clk_ro but its stop gate | `make check-clock-gates` |
| workload power, partition | 15.0 mW (goal of release 1.2) | 9.79 mW (release 1.1: 21.69) | sign-off power check, typical corner |
| workload power, top with four partitions | 80.0 mW (goal of release 1.2) | 52.48 mW (release 1.1: 108.14) | sign-off power check, typical corner |
| mutants caught by the testbench | 26 of 30, 14 of 20 in control | partition 28 and 18, top 28 and 19 (release 1.2: 27 and 17, 27 and 19) | sign-off mutants check |
| planted testbench faults | each caught | 5 of 5 (partition 3, top 2) | sign-off faults check, also in CI |
| line and branch coverage | 90% | partition 100% and 97.7%, top 99.5% and 94.5% | sign-off coverage check |

Cells: the sign-off counts 93,138 logic cells over both levels (20,776 a
partition and 10,034 at the top, buffers and ties aside, figure
`all_levels_cells`), against the plan's estimate of about 73,000 with two
modes. Synthesis gives 21,701 cells a partition and 10,582 at the top with
buffers and ties. Only `NUM_MODES` = 1 is built and verified.

## Open items

| item | state |
|---|---|
| two-mode configuration | not built; its model test loses the seeded mode in 70 of 200 trials, so `make model-test` reports one failing check (the one-mode checks all pass) |
| seeding at weak returns | a return lighter than 1/16 cannot keep its mode between bursts: at a true weight of 0.05 the mean reading is 67.9/1024 against 51.2 (specification, section "Weight noise") |
| mutants | seven survivors, none with a test that the specification allows (run record bench-02): partition 7, 18 and control 94, 106, and top 28, 32 and control 104. Top 28 changes no output (bits below 9 of the move product never reach the position), top 32 needs a 140 ms `PERF_SPAN`, and the others change only state that a reset or the clearing sweep overwrites before any port reads it |
| `CLK_LAT` in the testbench | exact where a port shows the event; elsewhere within a window derived from the specification and the run's schedule, 0 to 3 cycles wide, except a partition's busy stop, whose end no port shows (up to 18 cycles, set by the `STATUS` reads); the stop-and-restart simulation checks every field exactly (document "Testbench", section "Gate latencies"). The clk_tdc restart window was never seen to fail on a bad input, because its probe timestamp opens the gate by itself (run record bench-02) |
| gate enables stuck at 1 | no capture patterns test the gate enables: at the top a gate that never closes changes only power, in the partition its registers load every cycle, and no test looks for either |
| ungated registers | the partition's FIFO memory and holding stage (816 bits, clk_tdc, 4.75 mW with its clock tree of the partition's 9.79 mW), whose write enable synthesis does not gate, and the depth writer's SRAM fields (292 bits), kept off a gate for the top's routing and SRAM hold (run record gate-01) |
| thinnest margins | the top's setup from `ts3_valid` to the clk_tdc stop gate's enable fell from +0.572 to +0.430 ns and the hold into the depth SRAMs from +0.082 to +0.053 ns; both pass at every corner, and run record gate-01 gives the cause |
| glitch power | left out of every power figure, since the workload's activity comes from a simulation without cell delays |
| metal fill | not drawn, so density is not checked; the chip's fill must cover the block |
| capture patterns | none delivered: the modes are functional and scan shift; the chains are described in doc/scan_chains.rst and flushed by `make check-scan-shift` |

## Using the repository

The project needs the sign-off command `signoff` and the four tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the sign-off's lock, design, bench, coverage, mutants and
faults checks of both levels, the partition and top flows through placement with their
constraint, macro, supply, scan and floorplan checks, the equivalence check of
the placed partition netlist, and the sign-off's early constraint runs.

| target | what it does |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make views` | both levels to GDS and every hand-off view under build/views/ |
| `make signoff` | `make views`, the sign-off of the partition and of the top, the top's views again from the sign-off's extraction, and every own check, among them the proofs that both final netlists equal the RTL; `SIGNOFF_ARGS=--record` or `--release` go to the sign-off runs |
| `make check-...` | own checks: `xprop`, `stop-restart`, `stop-restart-gates`, `scan-shift`, `utilization`, `channels`, `clocks`, `flat-timing`, `liberty`, `antenna-strict`, `clock-gates`, `pins`, `equiv-quad`, `equiv-top`; the runs that must fail on a bad input are the `-case` and `-cases` targets, `check-phys-cases` and `check-sim-cases` |
| `make scan-chains` | the scan chain description doc/scan_chains.rst, from the routed netlists |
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
[doc/physical_checks.rst](doc/physical_checks.rst) and the release notes
[doc/release_notes.rst](doc/release_notes.rst). Pictures of each level placed
and routed are in doc/img/, and the run records in runs/.

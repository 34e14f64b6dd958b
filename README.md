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

**Release 1.1 is declared, and the design is signed off.** The partition,
the top of release 1.0 and the top of release 1.1 each give SIGNOFF PASS, in
the normal run and in the release run, from a build of a clean checkout of
commit `9d9bc50` (run record [signoff-03](runs/signoff-03.rst)), and every
own check of `make signoff` passes, with `make signoff` ending with exit 0.
Commits after it change only documents and run records. Release 1.1 is an ECO on the routed top of release 1.0 (run
record [eco-01](runs/eco-01.rst)): `CLK_LAT` gives every gate's stop and
restart latency by the specification's one definition, busy stops included,
and two lockup latches stand where scan chains 0 and 1 leave u_quad3. The
partition is release 1.0's layout, shown by its layout digest. Release 1.0
stays buildable from commit `9a5ca3e` (run record
[signoff-02](runs/signoff-02.rst)). Release notes:
[doc/release_notes.rst](doc/release_notes.rst).

**The mainline after release 1.1.** Release 1.1's change is folded into the
sources: the RTL, testbench and simulation checks carry the new `CLK_LAT`, the
top's scan stitch places the lockup latches where chains 0 and 1 leave
u_quad3, and `make signoff` builds and signs off both levels from the mainline
flow, with no ECO stage. Release 1.0 builds from commit `9a5ca3e` and
release 1.1 from commit `9d9bc50`. Release 1.2, register clock gating for
power ([doc/clock_gating.rst](doc/clock_gating.rst), run record
[power-01](runs/power-01.rst)), is in progress, and the figures below are
release 1.1's until it is declared.

## Targets and results

Figures come from run record signoff-03 and the top of release 1.1 unless the
source says otherwise.

| target | limit | measured | source |
|---|---|---|---|
| setup, slow corner, 5% OCV, partition | 0 ns | +0.919 ns | sign-off of `dpe_quad` |
| hold, slow and fast, partition | 0 ns | +0.054 ns | sign-off of `dpe_quad` |
| setup and hold, top (partition by its Liberty views) | 0 ns | setup +0.572 ns, hold +0.082 ns, every mode and corner | sign-off of `dpe_top_eco` (run record eco-01) |
| flat setup, slow, across the hierarchy | 0 ns | +0.615 ns | `make check-flat-timing` |
| flat hold, fast, across the hierarchy | 0 ns | +0.059 ns | `make check-flat-timing` |
| recovery and removal, both corners | 0 ns | met | sign-off slack check, every level |
| clk_core insertion to any flop or SRAM pin | 5.1 ns | 4.466 ns (slow) | `make check-clocks` |
| clk_tdc insertion | 4.6 ns | 2.921 ns (slow) | `make check-clocks` |
| clk_ro insertion from its port | 3.5 ns | 3.317 ns (slow) | `make check-clocks` |
| skew within each domain, all four partitions | 0.6 ns | clk_core 0.174, clk_tdc 0.282, clk_ro 0.066 ns (slow) | `make check-clocks` |
| throughput, distinct pixels | 2 cycles an event | 2.000 | bench run `workload` |
| pop to write latency | 14 cycles | 14 in every run | bench, all runs |
| stop, request to stopped | 8 core cycles | 6 (clk_ro; 1 for a partition, 3 for clk_tdc) | exact figure of `make check-stop-restart` (RTL and netlists), equal to every `CLK_LAT` read |
| restart to first accepted event | 10 core cycles | 9 | as above |
| busy stop (work at hand plus 8 cycles) | bound | within its bound in every case, 5 cycles of margin at least; the longest, 4,926 cycles, held open on purpose | `make check-stop-restart`; bench `busy_stop_cycles` 1028 |
| narrowest gated pulse, every gate | 45% | 50% | `make check-stop-restart` (RTL and netlists) |
| events lost or duplicated | none | none | bench, `make check-stop-restart` |
| starting utilization | 52% | partition 52.8%, top 51.5% (after global placement) | `make check-utilization` |
| plain channels between partitions | 30 um | 26.46 and 29.76 um | `make check-channels` |
| static IR drop per rail, both levels added | 3% | VDD 0.17%, VSS 0.17% (partition 0.05%, top 0.12% and 0.12%) | sign-off of each level, run record ir-01 for the method |
| die area, outline of the specification | 1,447,600 um2 partition, 10,022,200 um2 top | 1,447,563 and 10,022,150 um2 | sign-off goals |
| DRC, LVS, antennas | clean | clean at every level; the strict antenna deck on the merged top of the ECO: no marker | sign-off, `make check-antenna-strict` |
| top's Liberty views against its sign-off timing | 20 ps or 0.5% | every arc within it, worst 8.8 ps (hold of `ts3_valid`, slow) | `make check-liberty` (run record liberty-03) |
| final netlists equal to the RTL | proved | partition's routed netlist and the ECO's top: EQUIVALENT | `eqcheck-quad-final`, `eqcheck-top` in `make signoff` |
| workload power | (figure) | 108.14 mW in all, 21.69 mW a partition | sign-off power check, typical corner |

Cells: the sign-off counts 97,681 logic cells over both levels (21,958 a
partition and 9,849 at the top, buffers and ties aside, figure
`all_levels_cells`), against the plan's estimate of about 73,000 with two
modes. Synthesis gives 22,987 cells a partition and 10,401 at the top with
buffers and ties. The ECO added 2,243 cells to the routed top and removed 926
(run record eco-01). Only `NUM_MODES` = 1 is built and verified.

## Open items

| item | state |
|---|---|
| two-mode configuration | not built; its model test loses the seeded mode in 70 of 200 trials, so `make model-test` reports one failing check (the one-mode checks all pass) |
| seeding at weak returns | a return lighter than 1/16 cannot keep its mode between bursts: at a true weight of 0.05 the mean reading is 67.9/1024 against 51.2 (specification, section "Weight noise") |
| mutants | the top of release 1.1 catches 27 of 30 (control draw 18 of 20) and the partition 27 of 30 (16 of 20). The one survivor in the changed logic (all draw 28), the saturation of the clk_ro meter's stop counter, needs a clk_ro stop longer than 8,191 cycles, which the readout cannot make. Survivor 18, the clk_ro gate's enable stuck at 1 at the cell's pin, was caught in release 1.0 by a restart field that kept its count while the host held the first beat back; the new definition records that restart exactly, so the testbench of release 1.1 no longer sees the clock that runs on, and it survives again (a miss). Survivor 27 (PERF_SPAN saturation) needs a span of about 140 ms (run record bench-01). The control survivors of the top (90, a frame command raised while the request handshake is still low; 102, `u_readout.word` not reset) and of the partition (92, 94, 100, 110) were not worked on |
| `CLK_LAT` in the testbench | the testbench checks each field exactly where a port shows the event (clk_ro stops with a valid high, every clk_ro restart, the clk_tdc restart, saturation) and within a measured window of 3 to 33 cycles elsewhere, since no port shows a partition's last passed edge or first pop; the stop-and-restart simulation checks every field exactly against probes at the gates |
| metal fill | not drawn, so density is not checked; the chip's fill must cover the block |
| capture patterns | none delivered: the modes are functional and scan shift; the chains are described in doc/scan_chains.rst and flushed by `make check-scan-shift` |

## Using the repository

The project needs the sign-off command `signoff` and the four tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the sign-off's lock, design, bench, coverage and mutants checks
of both levels, the partition and top flows through placement with their
constraint, macro, supply and floorplan checks, the equivalence check of the
placed partition netlist, the sign-off's early constraint runs, and the
stop-and-restart simulation on the patched sources of release 1.1. The
sign-off checks that CI runs read release 1.0's testbench; the patched one
runs in the ECO's sign-off in `make signoff`.

| target | what it does |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make views` | both levels to GDS, the ECO of release 1.1 on the top (`make eco`), and every hand-off view under build/views/ |
| `make signoff` | `make views`, the sign-off of the partition, of release 1.0's top and of the ECO's top (`signoff/dpe_top_eco.toml`), the top's views again from the sign-off's extraction, and every own check, among them the proofs that the partition's and the ECO's final netlists equal the RTL; `SIGNOFF_ARGS=--record` or `--release` go to the sign-off runs |
| `make eco` | the ECO alone: the patched copy of the sources, its synthesis, the plan and the four stages on release 1.0's routed top, its GDS and views (run record eco-01) |
| `make check-...` | own checks: `xprop`, `stop-restart`, `stop-restart-gates`, `scan-shift`, `utilization`, `channels`, `clocks`, `flat-timing`, `liberty`, `antenna-strict`, `quad-release`; `eqcheck-quad-final` and `eqcheck-top` prove the final netlists |
| `make scan-chains` | the scan chain description doc/scan_chains.rst, from the routed netlists |
| `make report-exceptions` | the timing exceptions and the endpoints they cover (run record exceptions-01) |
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
[doc/interface.rst](doc/interface.rst), integration notes
[doc/integration.rst](doc/integration.rst), scan chains
[doc/scan_chains.rst](doc/scan_chains.rst), the stop-and-restart deliverable
[doc/stop_restart.rst](doc/stop_restart.rst), the design review
[doc/design_review.rst](doc/design_review.rst), the physical checks
[doc/physical_checks.rst](doc/physical_checks.rst) and the release notes
[doc/release_notes.rst](doc/release_notes.rst). Pictures of each level placed
and routed are in doc/img/, and the run records in runs/.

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

**Release 1.0 is declared, and the design is signed off.** Both levels give
SIGNOFF PASS, in the normal run and in the release run, from a build of a
clean checkout of commit `4672bf7` (run record
[signoff-02](runs/signoff-02.rst)). Commits after it change only documents and
run records. The layouts of that
build were made from an empty build folder at commit `9a5ca3e`, the own checks
ran on them there, and the sign-off runs were repeated at `4672bf7`, which
changes only the testbench. Every target of the specification is met at
sign-off. One own check, the comparison of the top's Liberty views with its
signed-off port timing, misses its tolerance on one port, and the open items
below give the rest. Release notes: [doc/release_notes.rst](doc/release_notes.rst).

## Targets and results

Figures come from run record signoff-02 unless the source says otherwise.

| target | limit | measured | source |
|---|---|---|---|
| setup, slow corner, 5% OCV, partition | 0 ns | +0.919 ns | sign-off of `dpe_quad` |
| hold, slow and fast, partition | 0 ns | +0.054 ns | sign-off of `dpe_quad` |
| setup and hold, top (partition by its Liberty views) | 0 ns | +0.760 / +0.082 ns, every mode and corner | sign-off of `dpe_top` |
| flat setup, slow, across the hierarchy | 0 ns | +0.615 ns | `make check-flat-timing` |
| flat hold, fast, across the hierarchy | 0 ns | +0.058 ns | `make check-flat-timing` |
| recovery and removal, both corners | 0 ns | met | sign-off slack check, both levels |
| clk_core insertion to any flop or SRAM pin | 5.1 ns | 4.462 ns (slow) | `make check-clocks` |
| clk_tdc insertion | 4.6 ns | 2.909 ns (slow) | `make check-clocks` |
| clk_ro insertion from its port | 3.5 ns | 3.305 ns (slow) | `make check-clocks` |
| skew within each domain, all four partitions | 0.6 ns | clk_core 0.184, clk_tdc 0.277, clk_ro 0.071 ns (slow) | `make check-clocks` |
| throughput, distinct pixels | 2 cycles an event | 2.000 | bench run `workload` |
| pop to write latency | 14 cycles | 14 in every run | bench, all runs |
| stop, request to stopped | 8 core cycles | 6 | bench bound from `CLK_LAT`, and the exact figure of `make check-stop-restart` (RTL and netlists) |
| restart to first accepted event | 10 core cycles | 9 | as above |
| busy stop (work at hand plus 8 cycles) | bound | 1048 cycles, within its bound | bench `busy_stop_cycles`; 963 against 1,052 in `check-stop-restart` |
| narrowest gated pulse, every gate | 45% | 50% | `make check-stop-restart` (RTL and netlists) |
| events lost or duplicated | none | none | bench, `make check-stop-restart` |
| starting utilization | 52% | partition 52.8%, top 51.5% (after global placement) | `make check-utilization` |
| plain channels between partitions | 30 um | 26.46 and 29.76 um | `make check-channels` |
| static IR drop per rail, both levels added | 3% | VDD 0.16%, VSS 0.15% (partition 0.05%, top 0.11% and 0.10%) | sign-off of each level, run record ir-01 for the method |
| die area, outline of the specification | 1,447,600 um2 partition, 10,022,200 um2 top | 1,447,563 and 10,022,150 um2 | sign-off goals |
| DRC, LVS, antennas | clean | clean at both levels; the strict antenna deck on the merged top: no marker | sign-off, `make check-antenna-strict` |
| top's Liberty views against its sign-off timing | 20 ps or 0.5% | within it on 967 of 972 arcs per corner; `ts1_time[0]` up to 23.8 ps | `make check-liberty` (run record liberty-02): **miss** |
| workload power | (figure) | 106.47 mW in all, 21.69 mW a partition | sign-off power check, typical corner |

Cells: the sign-off counts 96,715 logic cells over both levels (21,958 a
partition and 8,883 at the top, buffers and ties aside, figure
`all_levels_cells`), against the plan's estimate of about 73,000 with two
modes. Synthesis gives 22,987 cells a partition and 9,371 at the top with
buffers and ties, 101,319 in all. Only `NUM_MODES` = 1 is built and verified.

## Open items

| item | state |
|---|---|
| Liberty view of `ts1_time[0]` | five arcs 0.5 to 3.8 ps beyond the 20 ps tolerance, the fast setup arc 22.9 ps optimistic; the port's slow edge falls between distant table points (run record liberty-02); the integration notes ask for 25 ps of setup margin there |
| two-mode configuration | not built; its model test loses the seeded mode in 70 of 200 trials, so `make model-test` reports one failing check (the one-mode checks all pass) |
| seeding at weak returns | a return lighter than 1/16 cannot keep its mode between bursts: at a true weight of 0.05 the mean reading is 67.9/1024 against 51.2 (specification, section "Weight noise") |
| mutants | the top catches 28 of 30 and the partition 27 of 30 (control draws 17 and 16 of 20); each survivor's reason is in run record bench-01 (the clk_ro gate enable stuck at 1 at the cell's pin leaves STATUS and `CLK_LAT`, which read the enable before the pin, unchanged; the PERF_SPAN saturation bit needs a span of about 140 ms) |
| scan lockup at the partition exit | top chains 0 and 1 pass from u_quad3's clk_core flops to the top's pclk and clk_ro flops with no lockup latch; shift-mode hold there passes at sign-off (design review S14) |
| metal fill | not drawn, so density is not checked; the chip's fill must cover the block |
| capture patterns | none delivered: the modes are functional and scan shift; the chains are described in doc/scan_chains.rst and flushed by `make check-scan-shift` |
| `CLK_LAT` during busy stops | the fields count from the run request or saturate at 15, so they do not measure a busy stop; the testbench bounds it by STATUS reads |

## Using the repository

The project needs the sign-off command `signoff` and the four tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the sign-off's lock, design, bench, coverage and mutants checks
of both levels, the partition and top flows through placement with their
constraint, macro, supply and floorplan checks, the equivalence check of the
placed partition netlist, and the sign-off's early constraint runs.

| target | what it does |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make views` | both levels to GDS, and every hand-off view under build/views/ |
| `make signoff` | `make views`, the sign-off of both levels, the top's views again from the sign-off's extraction, and every own check; `SIGNOFF_ARGS=--record` or `--release` go to the sign-off runs |
| `make check-...` | own checks: `xprop`, `stop-restart`, `stop-restart-gates`, `scan-shift`, `utilization`, `channels`, `clocks`, `flat-timing`, `liberty`, `antenna-strict` |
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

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

The design is **not signed off**. The partition gives SIGNOFF PASS. The top
passes every sign-off check but one goal: the bench, which sees only the ports,
cannot measure the width of the gated clock pulses, so the goal
`bench_min_gated_pulse_pct` has no figure and stays in `signoff/pending`. The
project's own stop-and-restart simulation measures 50% at every gate.

RTL freeze is declared at commit `21d3f1d` (the last change to rtl/). A later
RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures come from the whole sign-off runs of run record signoff-01 (RTL at
`21d3f1d`, layouts of runs quad-07 and top-09, see [runs/](runs/)) and from the
project's own checks on the same layouts, unless the row says otherwise.

| target | limit | measured | source |
|---|---|---|---|
| setup, slow corner, 5% OCV, partition | 0 ns | +0.919 ns | sign-off of `dpe_quad` |
| hold, slow and fast, partition | 0 ns | +0.054 ns | sign-off of `dpe_quad` |
| setup and hold, top (partition by its Liberty view) | 0 ns | +0.736 / +0.061 ns, every mode and corner | sign-off of `dpe_top` |
| flat setup, slow, across the hierarchy | 0 ns | +0.615 ns | `make check-flat-timing` |
| flat hold, fast, across the hierarchy | 0 ns | +0.063 ns | `make check-flat-timing` |
| recovery and removal, both corners | 0 ns | pass | sign-off slack check, both levels |
| clk_core insertion to any flop or SRAM pin | 5.1 ns | 4.567 ns (slow) | `make check-clocks` |
| clk_tdc insertion | 4.6 ns | 2.895 ns (slow) | `make check-clocks` |
| clk_ro insertion from its port | 3.5 ns | 3.226 ns (slow) | `make check-clocks` |
| skew within each domain, all four partitions | 0.6 ns | clk_core 0.286, clk_tdc 0.271, clk_ro 0.090 ns (flop clock pins) | `make check-clocks` |
| throughput, distinct pixels | 2 cycles an event | 2.000 | bench run `workload` |
| pop to write latency | 14 cycles | 14 in every run | bench, all runs |
| stop, request to stopped | 8 core cycles | 7 (bench, stops from idle), 5 (own simulation) | bench stop runs, `make check-stop-restart` |
| restart to first accepted event | 10 core cycles | 9 (bench), 7 (own simulation) | bench stop runs, `make check-stop-restart` |
| narrowest gated pulse | 45% | 50% | `make check-stop-restart` only (see open items) |
| events lost or duplicated | none | none | bench, `make check-stop-restart` |
| starting utilization | 52% | partition 52.8%, top 51.5% (after global placement) | `make check-utilization` |
| plain channels between partitions | 30 um | 26.46 and 29.76 um | `make check-channels` |
| static IR drop, each level's share | 1.5% | partition 0.05%, top 0.11% | sign-off of each level |
| DRC, LVS, antennas | clean | clean at both levels (SRAMs and, at the top, the partition as black boxes) | sign-off of each level |
| cells, planned about 73,000 | ceiling 32,000 a partition, 18,000 top | 22,987 a partition, 9,526 top, 96,851 in all | sign-off size check |

## Open items

| item | state |
|---|---|
| gated pulse figure | the goal of the top has no figure from the bench (see above); the own simulation `make check-stop-restart` measures 50% |
| mutants | caught 27 of 30 at each level; the survivors, such as a stuck PERF_SPAN saturation bit and the clk_ro gate enable stuck at 1, are listed in each run's mutants table |
| convergence | `make model-test` misses two of its checks: with two modes (not built) the seeded mode is lost in 70 of 200 trials, and in the built one-mode estimator a true weight of 0.05 reads above the default threshold at 413 of 450,000 photons after warm-up |
| cells | 96,851 cells in all against the plan's estimate of about 73,000, with one mode; two modes gave 29,703 cells a partition at the first synthesis |
| metal fill | not drawn, so the DRC run does not check density |
| capture mode | scan chains are stitched and flushed (`make check-scan-shift`), but no ATPG patterns are made |

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the sign-off's lock, design, bench and mutants checks of both
levels, the partition and top flows through placement with their constraint,
macro, supply and floorplan checks, the equivalence check of the placed
partition netlist, and the sign-off's early constraint runs.

The project needs the sign-off command `signoff` and the four tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each step.

| target | what it does |
|---|---|
| `make ci` | the continuous-integration checks above |
| `make gds-quad abstract-quad` | partition to GDS, then its LEF and a Liberty view for each corner |
| `make gds-top` | top to GDS with the partition merged in |
| `make signoff` | every level to GDS, then the sign-off of both levels and the project's own checks |
| `make check-...` | own checks: `xprop`, `stop-restart`, `scan-shift`, `utilization`, `channels`, `clocks`, `flat-timing` |
| `make model` | the two protocol models (outside CI) |
| `make model-test` | the reference model's convergence and frame tests (outside CI) |

Documents: the specification [doc/spec.rst](doc/spec.rst), ports and registers
[doc/interface.rst](doc/interface.rst), integration notes
[doc/integration.rst](doc/integration.rst), the review of the plan
[doc/design_review.rst](doc/design_review.rst), the stop-and-restart
simulation [doc/stop_restart.rst](doc/stop_restart.rst) and the physical
checks [doc/physical_checks.rst](doc/physical_checks.rst).

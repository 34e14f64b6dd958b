Clock stop and restart
======================

Six latch-based clock gates in ``dpe_clkrst`` can stop parts of the design:
``u_gate_core0`` to ``u_gate_core3`` for the partitions' clk_core, ``u_gate_tdc``
for clk_tdc and ``u_gate_ro`` for clk_ro. The stop-and-restart simulation drives
the RTL of ``dpe_top`` through APB, watches every gated clock from inside the
design, and measures how long each gate takes to stop and to restart, how
narrow its gated pulses get, and whether any event is lost or taken twice.

Measured figures
----------------

The figures below are the worst of eight runs (seeds 1 to 8, each with its own
phases of clk_tdc, clk_ro and pclk against clk_core). Latencies are counted in
clk_core cycles for every gate, and pulse widths are given as a percentage of
the gate's own clock period.

==============  ==========  =============  ===============  ==============
gate            worst stop  worst restart  narrowest high   narrowest low
==============  ==========  =============  ===============  ==============
u_gate_core0    1           7              50.0 %           50.0 %
u_gate_core1    1           7              50.0 %           50.0 %
u_gate_core2    1           7              50.0 %           50.0 %
u_gate_core3    1           7              50.0 %           50.0 %
u_gate_tdc      2           3              50.0 %           50.0 %
u_gate_ro       5           7              50.0 %           50.0 %
limit           8           10             45 %             45 %
==============  ==========  =============  ===============  ==============

No timestamp, FIFO entry, pop, state write, header word or payload beat was lost
or duplicated in any run. From the FIFO write of the timestamp that wakes a
stopped partition to its pop took at most 9 clk_core cycles.

The values that ``CLK_LAT`` reports are smaller for clk_tdc and clk_ro,
because the hardware counts in the gate's own cycles from the synchronized
bit, while this simulation counts clk_core cycles from the bit in the core
domain.

How the figures are taken
-------------------------

A stop is counted from the clk_core edge that sets the ``CTRL`` stop bit to
the last edge that passes the gate. When the partition still has work at that
point, the count starts from the cycle in which its run request falls instead,
so that the drain is not counted as latency.

A restart is counted from the release to the first accepted event:

- For a partition woken by timestamps in an open frame, the release is the
  cycle in which the top's run request rises, and the event is the pop.
- For a partition or clk_tdc whose stop bit is cleared, the event is the first
  gated edge. A cleared bit cannot be followed by a pop directly, because
  entries of an open frame wake a stopped partition on their own and entries
  between frames are never popped. A timestamp that arrives while clk_tdc is
  shut passes the gate itself.
- For clk_ro, the event is the first beat that a host with ``depth_ready``
  held high takes on the ungated clk_ro.

Pulse widths are measured on every gated clock from each rising to the next
falling edge (high) and from each falling to the next rising edge (low).

What is covered
---------------

Each run goes through the following steps:

#. The resets are released, the threshold is set to 1 and the offsets of
   pixels 0 to 63 are written, so that every pixel that gets a photon has a
   depth word of its own.
#. In an open frame, each partition is stopped while idle, woken by one to
   three timestamps at a random phase, allowed to stop again and then
   released, three times each.
#. clk_tdc is stopped four times. While it is shut, timestamps are sent to
   one or two quadrants, and every clk_tdc edge that samples a timestamp must
   pass the gate.
#. All four partition stop bits are set during a burst of timestamps, and the
   partitions must finish their work and then stop.
#. The frame is read out by a host on the ungated clk_ro, which takes beats
   75% of the time. clk_ro is stopped four times with beats in flight, and the
   host must take nothing while it is shut.
#. A second frame is read out by a host that takes beats 40% of the time,
   with three more clk_ro stops.

At the end, the run checks for each quadrant that the timestamps sent equal
the FIFO writes, that the writes equal the pops and discards, that the state
writes equal the pops, and that ``PERF_POPS`` equals the pops seen inside the
partition. The host must have taken exactly three header words and 2,048
beats per frame, with ``depth_hdr_last`` and ``depth_last`` in their places,
and each beat must equal the word of the depth buffer that the readout order
gives.

What is not covered
-------------------

- The simulation runs the RTL with the kit's cell models and no delays, so the
  pulse widths show the gate's logic, not the skew or duty cycle of a routed
  clock tree.
- A stop during the frame-end sweep, a stop bit set while a configuration
  write is pending, and stops during any reset are not exercised.
- Restart with a host that stalls is only checked for lost or repeated beats,
  since its latency depends on the host.

Running it
----------

Run ``make check-stop-restart``. Each seed prints its progress, a table of
the worst figures per gate, the ``FIGURE`` lines and a ``PASS`` or ``FAIL``
line, and the last lines give the worst figures over all seeds and the
verdict. The logs are in build/simchecks/. Set ``SIM_SEEDS`` to run other
seeds, for example ``make check-stop-restart SIM_SEEDS="11 12"``.

``make check-sim-cases`` runs the check once more on a copy of the RTL in
which the clk_ro gate closes without waiting for the readout to drop its
valids (tests/cases/sim_stop_ro_gate_early.patch). The host then takes the
same beat several times, and the check must fail.

The tool commands behind these targets are listed in tools/.

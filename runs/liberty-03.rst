liberty-03: the top's port arcs timed at the budget's drive and load
====================================================================

Run record liberty-02 left five arcs of ``ts1_time[0]`` up to 23.8 ps from the
signed-off port timing and put it down to reading the views' tables between
distant index points. This record finds that interpolation is not the cause,
and changes how the top's views are written. Every figure was read in the
release 1.0 build (layout top-11, the clean checkout of run record signoff-02)
with the sign-off's parasitics of that layout, as in liberty-02.

Cause
-----

The timing model command (``write_timing_model``) takes no index points of
its own. It puts them at the kit's table slews and loads, with a few points of
each port, and gives the same tables whatever drive or input transition the
session sets on the ports. Its views of the release build were written again
in a session by hand and came out identical to the hand-off views.

``ts1_time[0]`` carries the most heavily loaded net of the top's inputs
(0.198 pF, the view's pin capacitance). The same session timed it at the
port's own slews in three ways, at the fast corner:

=============================================  ==========  ==========
reading of ``ts1_time[0]``, fast (ns)          setup rise  hold fall
=============================================  ==========  ==========
routed top, as the check reads it              -0.3329     0.5622
view of the release build, at the same slews   -0.3542     0.5861
timed behind a ramp of the port's slew         -0.3410     0.5858
timed behind ``sg13g2_buf_4``                  -0.3327     0.5648
=============================================  ==========  ==========

Two effects add up:

- The model's own entries differ from what the session times at the same
  point. At a clock slew of 0.0186 ns and a data slew of 0.0966 ns the setup
  rise table holds -0.3549 ns, where the session times -0.3456 ns. The setup
  arc takes about 13 ps of its error from this.
- A ramp at the port and the budget's buffer with the same slew reach the
  partition pin at different times through the long net. Behind the buffer
  the port needs 8 ps more setup and 19 to 21 ps less hold. The hold arc takes
  nearly all of its error from this.

Interpolation is small beside them: between timed ramp points at 0.0966 and
0.174 ns, a straight line misses the exact slew by 0.7 ps.

A table with denser points alone would therefore still miss by 23.6 ps on the
fast hold fall arc. The point at the budget has to be timed behind the
budget's driver.

Fix
---

The top's views are still written by the timing model, and the same session
then times every port arc again (flow/top/port_tables.tcl). The grid is the
kit's table slews with 0 added (0 to 2.5074 ns) for the clock port and for the
data port, and the kit's loads from 0 to 0.3 pF outside each output. Each
table gets one more point at the budget: the data input behind the SDC's
``sg13g2_buf_4``, and each output at the SDC's 10 fF. The clock ports keep
ramps, because a driving cell cannot be taken off a port again within a
session, and the clock's ramp reads within 3 ps of its buffer. The
clock-to-output arcs are timed without the on-chip variation derate, as the
integration notes ask the chip to apply it.

flow/top/port_tables.py then replaces the setup, hold and clock-to-output
tables of every timed arc in the view with the timed grid, each table with its
own indices. 1,004 tables per corner are replaced. The 28 setup tables of the
resets, ``scan_en`` and ``test_mode``, which the SDC bounds by
``set_max_delay`` only, keep the model's values. ``make abstract-views-top``
and ``make views-signoff`` both run the step:

.. code-block:: text

    make views-signoff
    make check-liberty PHYS=build/liberty-after
    make check-liberty-cases PHYS=build/liberty-after
    make check-liberty PHYS=build/liberty-before LIBERTY_VIEW_DIR=<copy of the release views>

The session now takes 22 to 24 s per corner instead of 2.5 to 3 s, and the
table step 0.6 s. ``make views-signoff`` takes 81 s for the three corners.

Results
-------

The difference is view minus routed, in ps, with the worst port of the group
after the fix, and ``over`` marks a group beyond the tolerance (20 ps, or 0.5%
of the routed value where that is larger).

=======  ===========  ========  =====  ==============  ==============================
corner   group        quantity  ports  release views   after the fix
=======  ===========  ========  =====  ==============  ==============================
slow     timestamps   setup     100    -15.1           -0.2 (ts0_pixel[1] rise)
slow     timestamps   hold      100    +20.5, over     +9.0 (ts1_valid rise)
slow     frame        setup     2      -1.8            -1.8 (frame_end rise)
slow     frame        hold      2      +10.6           +10.6 (frame_end fall)
slow     depth ready  setup     2      -2.4            -2.6 (depth_ready fall)
slow     depth ready  hold      2      +11.4           +11.5 (depth_ready fall)
slow     APB in       setup     37     +2.8            -2.5 (apb_pwdata[13] rise)
slow     APB in       hold      37     +8.4            +8.4 (apb_paddr[2] fall)
slow     depth out    latest    68     +19.6           +11.9 (depth_data[4] fall)
slow     depth out    earliest  68     -4.6            +2.6 (depth_hdr_data[7] fall)
slow     APB out      latest    34     +17.2           +8.7 (apb_prdata[29] fall)
slow     APB out      earliest  34     +1.3            +2.5 (apb_prdata[3] fall)
fast     timestamps   setup     100    -22.9, over     +0.2 (ts0_pixel[0] fall)
fast     timestamps   hold      100    +23.8, over     +3.5 (ts1_valid rise)
fast     frame        setup     2      -0.4            -0.1 (frame_end rise)
fast     frame        hold      2      +4.5            +3.9 (frame_end rise)
fast     depth ready  setup     2      -0.7            -0.4 (depth_hdr_ready fall)
fast     depth ready  hold      2      +4.4            +3.8 (depth_hdr_ready rise)
fast     APB in       setup     37     +3.1            -0.4 (apb_paddr[2] rise)
fast     APB in       hold      37     +3.9            +3.2 (apb_paddr[2] fall)
fast     depth out    latest    68     +6.4            +3.8 (depth_valid rise)
fast     depth out    earliest  68     -1.3            +0.4 (depth_data[28] rise)
fast     APB out      latest    34     +5.7            +3.2 (apb_prdata[6] rise)
fast     APB out      earliest  34     +0.2            +0.4 (apb_prdata[27] rise)
=======  ===========  ========  =====  ==============  ==============================

Release views:

.. code-block:: text

    FAIL fast ts1_time[0] hold fall: view 0.5861 ns, routed 0.5622 ns, difference +23.8 ps
    FAIL check-liberty: 5 item(s) failed (tolerance 20 ps or 0.5% of the routed value, the larger,
         clock-to-output arcs of the view derated 0.95 early, 1.05 late)

After the fix:

.. code-block:: text

    fast    timestamps   hold        100      +3.5 ps    0.6327    0.6292  ts1_valid rise
    FIGURE hold_slack_func_fast routed 0.0824 ns, sign-off 0.0822 ns, difference +0.2 ps
    PASS check-liberty (tolerance 20 ps or 0.5% of the routed value, the larger, clock-to-output
         arcs of the view derated 0.95 early, 1.05 late)

``ts1_time[0]`` now reads within 0.2 ps on setup and 2.7 ps (fast) and 7.0 ps
(slow) on hold. The largest remaining difference of an input, +11.5 ps, is on
the hold side, where the view asks for more than the sign-off. It comes from
the sign-off's case analysis, which holds ``scan_en`` and ``test_mode`` at 0
while the views' SDC leaves them free: with the case analysis set, the session
timed ``frame_end`` hold at the slow corner at 3.10985 ns, the routed figure,
against 3.11846 ns without it. The largest setup difference is 2.6 ps.

``make check-liberty-cases`` rejected all six bad copies of the new slow view.
The short-table copy now fails with ``8 x 8 values for indices of 8 x 9``.

Three more readings were made by hand:

- The typical view against the routed top at the typical corner (the check's
  session with that corner added, in a copy outside the repository): the
  release view missed on four arcs of ``ts1_time[0]``, up to +27.0 ps, and the
  new view passes, with every arc within 7.8 ps.
- The flow's own views (``make abstract-views-top``) against the scaled flow
  extraction that they were written from pass within 11.0 ps.
- OpenSTA, the layout tool and OpenROAD read the new views without a warning
  about them. A test netlist with ``sg13g2_buf_4`` driving ``ts1_time[0]``
  reads the port's slew as 0.137 ns at the fast corner (the pin as a lumped
  load), and all three tools take a setup time of -0.32045 ns from the table,
  4 ps from the table's value at the routed slew. The synthesis tool read the
  slow view as a library without error.

Not checked
-----------

The partition's views were not changed: the step runs for the top only, and
flow/quad/13_abstract.tcl and flow/common/ are as they were. The top's
sign-off was not run again, since it reads the partition's views and not
these. Away from the budget's point the tables give the timing behind a ramp.
Read between the ramp points at the budget's slew, that differs from the
buffer by up to 29 ps on ``ts1_time[0]``, 27 ps on ``ts1_time[1]`` and 26 ps
on ``ts1_time[3]`` (slow setup at a clock slew of 0.0186 ns, pins of 0.18 to
0.20 pF), and by less than 1 ps on every other input. No driver other than the
budget's was compared. As in liberty-01 and liberty-02, the shift mode, the
scan and reset ports, the views' clock arcs, the pin capacitances and limits
were not compared, and ``make check-liberty`` itself still reads only the slow
and fast corners.

liberty-02: the top's Liberty views after the fixes
===================================================

Run record liberty-01 found the top's views up to 511 ps off the signed-off
port timing, for two causes: the views were written from the flow's one
extraction at every corner, and their clock-to-output arcs carry no on-chip
variation. Three changes followed.

- Every timing view of both levels is written on its corner's wires, with the
  capacitance of the nominal extraction scaled by 1.12 (slow) and 0.88 (fast),
  and the top was built again on the new partition views (run record top-10).
- The top's hand-off views are written again from the sign-off's own
  extraction of the same layout, once the top's sign-off has run
  (``make views-signoff``, part of ``make signoff``). It refuses a sign-off run
  whose final DEF differs from the build's. The flow's extraction still times
  the top during layout.
- The integration notes state that the chip derates the block's delay arcs
  like any cell's, by 0.95 early and 1.05 late, and the check reads the
  clock-to-output arcs that way. The setup and hold arcs already hold the
  block's derate.

The tolerance is 20 ps, or 0.5% of the routed value where that is larger. On
the first reading of top-10 with 20 ps alone, 73 clock-to-output arcs of the
depth and APB outputs at the slow corner were 20.2 to 22.0 ps late, all on the
pessimistic side, on arcs of about 5.8 to 6.1 ns. Reading a load table between
its points leaves an error that grows with the arc, and the share was added
for that reason after that reading. The input arcs are short, so the share
does not change their tolerance.

Results
-------

Read in the clean-checkout build of run record signoff-02 (layout top-11),
with the sign-off's parasitics of that layout. The difference is view minus
routed, in ps, and ``over`` marks a group with an arc beyond the tolerance.

=======  ===========  ========  =====  ==========  =========================
corner   group        quantity  ports  worst diff  port
=======  ===========  ========  =====  ==========  =========================
slow     timestamps   setup     100    -15.1       ts1_time[0] fall
slow     timestamps   hold      100    +20.5       ts1_time[0] fall, over
slow     frame        setup     2      -1.8        frame_end rise
slow     frame        hold      2      +10.6       frame_end fall
slow     depth ready  setup     2      -2.4        depth_hdr_ready fall
slow     depth ready  hold      2      +11.4       depth_hdr_ready fall
slow     APB in       setup     37     +2.8        apb_paddr[9] rise
slow     APB in       hold      37     +8.4        apb_penable rise
slow     depth out    latest    68     +19.6       depth_data[22] fall
slow     depth out    earliest  68     -4.6        depth_hdr_last rise
slow     APB out      latest    34     +17.2       apb_prdata[15] fall
slow     APB out      earliest  34     +1.3        apb_prdata[26] fall
fast     timestamps   setup     100    -22.9       ts1_time[0] fall, over
fast     timestamps   hold      100    +23.8       ts1_time[0] fall, over
fast     frame        setup     2      -0.4        frame_end rise
fast     frame        hold      2      +4.5        frame_end rise
fast     depth ready  setup     2      -0.7        depth_hdr_ready fall
fast     depth ready  hold      2      +4.4        depth_hdr_ready fall
fast     APB in       setup     37     +3.1        apb_paddr[5] rise
fast     APB in       hold      37     +3.9        apb_paddr[3] rise
fast     depth out    latest    68     +6.4        depth_hdr_data[16] fall
fast     depth out    earliest  68     -1.3        depth_hdr_data[28] rise
fast     APB out      latest    34     +5.7        apb_prdata[16] fall
fast     APB out      earliest  34     +0.2        apb_prdata[16] fall
=======  ===========  ========  =====  ==========  =========================

.. code-block:: text

    FAIL fast ts1_time[0] setup fall: view -0.3719 ns, routed -0.3489 ns, difference -22.9 ps
    FAIL fast ts1_time[0] hold fall: view 0.5861 ns, routed 0.5622 ns, difference +23.8 ps
    FIGURE hold_slack_func_fast routed 0.0824 ns, sign-off 0.0822 ns, difference +0.2 ps
    FAIL check-liberty: 5 item(s) failed (tolerance 20 ps or 0.5% of the routed value, the larger,
         clock-to-output arcs of the view derated 0.95 early, 1.05 late)

**The check fails on five arcs of one port**, ``ts1_time[0]``, by 0.5 to 3.8 ps
beyond 20 ps. Its net and that of ``ts1_time[1]`` are the most heavily loaded
timestamp inputs, so their slew at the port (0.40 ns slow, 0.11 ns fast) falls
between distant index points of the views' constraint tables (0.33 and 0.64
ns, 0.097 and 0.174 ns), where the tables are read by straight lines. The fast
setup arc is 22.9 ps optimistic, so a chip that times ``ts1_time[0]`` with
less than 23 ps of setup slack left at the block's port can miss. Every other
arc of the 972 at each corner lies within the tolerance. On the top-10 layout
(the same views flow, other placement) all arcs passed, with the timestamps
within 11 ps. The miss stays listed in the README. A buffer at that port, which
would sharpen its slew, or denser table points in the views were not tried.

On the flow's extraction instead, the same views moved the timestamp arcs by up
to 175 ps at the slow corner (top-10), which is why the hand-off views come
from the sign-off's extraction.

``make check-liberty-cases`` rejected all six bad copies of the slow view
(arc, pin, extra pin, short table, open group, missing file) on the sign-off's
parasitics of top-10.

Not checked
-----------

As in liberty-01: the typical view, shift mode, the scan and reset ports, the
views' clock arcs, pin capacitances and limits. The partition's views, which
the top's layout and sign-off read, are written from the flow's extraction on
the corner's wires and were not compared with the partition's sign-off
timing.

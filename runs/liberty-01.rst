liberty-01: the top's Liberty views against its sign-off timing
================================================================

``dpe_top`` is handed to chip integration with one Liberty view per corner
(dpe_top_slow.lib, dpe_top_typ.lib, dpe_top_fast.lib). This record compares
the slow and fast views, arc by arc, with the timing of the routed top at its
ports. Every figure comes from the clean build of commit ``d5b2114``, whose
sign-off passed at both levels.

What was read
-------------

==========================  ================================================
item                        file
==========================  ================================================
routed top                  build/dpe_top/final.odb (final.def sha256
                            ``e42c0af6``, the one that the sign-off read)
views under test            build/dpe_top/views/dpe_top_slow.lib and
                            dpe_top_fast.lib
partition views             build/dpe_quad/abstract/dpe_quad_slow.lib and
                            dpe_quad_fast.lib, as in the sign-off
cells and SRAM              slow 1.08 V 125 C; fast 1.32 V -40 C cells with
                            the SRAM at -55 C
constraints                 constraints/dpe_top_func.sdc in sign-off mode
                            (``scan_en`` and ``test_mode`` held at 0)
parasitics, sign-off        build/signoff/dpe_top/parasitics/
                            slow_1p08V_125C.spef and fast_1p32V_m40C.spef
parasitics, flow            build/dpe_top/12_final.spef, from which the
                            views were written
sign-off figures            build/signoff/dpe_top/report.json (dpe_top
                            SIGNOFF PASS)
==========================  ================================================

The sign-off files are those of the clean checkout, whose build folder is
/var/cache/dpe-clean. The views have not changed in the flow since
``d5b2114``: the later change to the views target renames the top's box LEF
and scales the hand-off SPEF, but the Liberty views are still written from the
flow's own extraction.

.. code-block:: text

    make check-liberty PHYS=build/liberty-work/signoff PHYS_THREADS=2 \
        LIBERTY_SIGNOFF=/var/cache/dpe-clean/signoff/dpe_top
    make check-liberty PHYS=build/liberty-work/flow PHYS_THREADS=2 LIBERTY_SPEF=flow
    make check-liberty-cases PHYS=build/liberty-work PHYS_THREADS=2
    python3 checks/phys/liberty_check.py --tolerance-ps 20 --delay-derate 0.95 1.05 ...

How the figures are taken
-------------------------

The timing session reads one corner, times the routed top and writes, for
every port and each edge of its data, the setup and hold requirement of an
input and the latest and earliest clock-to-output of an output, each against
the rising edge of the port's clock. Every figure counts from the port pins.
The sign-off SDC drives every input, the clock ports too, with
``sg13g2_buf_4``, whose own delay sits at the port (about 90 ps on ``pclk`` at
the slow corner). That delay belongs to the chip's driver, so it is left out
on both sides, and the slew that the driver gives is used to read the view.

The view's value is read from its tables at the slews and load of the SDC, not
at the table's worst entry. A setup or hold table is read at the clock port's
slew and the data port's slew. A clock-to-output table is read at the clock
port's slew and at 10 fF plus the output pin's own capacitance. A static timer
adds that capacitance too: OpenSTA reading the slow view with an ideal clock
gave 5.3035 ns for ``apb_pready`` falling into 10 fF, and the table read as
the check reads it gives 5.3035 ns at zero clock slew. Where a pin has two arcs of one kind, as the clock-to-output arcs with
early and late times do, the larger is taken for setup, hold and the latest
output, and the smaller for the earliest output.

Tolerance
---------

A port passes when the view and the routed top differ by at most **20 ps**,
either way. The views reproduce their own parasitics within 12 ps on every
input arc (below), which is what reading a table between its index points
leaves. 20 ps is less than a third of the top's hold slack at sign-off
(60.6 ps, fast corner), so a difference within it cannot turn a met port into
a miss at the next level by itself.

Results
-------

The difference is view minus routed, in ps, with the worst port of the group.
For setup and hold, a negative difference means that the view asks for less
than the routed top needs. For the latest output, a negative difference means
an output that the view makes too early, and for the earliest output a
positive one means an output that the view makes too late. The first column is
the judged reading. The other two were run to find the causes.

Slow corner:

===========  ========  =====  ===========================  ==========  ==================
group        quantity  ports  sign-off parasitics          flow        flow, delays
                                                           parasitics  derated 0.95/1.05
===========  ========  =====  ===========================  ==========  ==================
timestamps   setup     100    -139.9 (ts1_time[4] rise)    +6.8        +6.8
timestamps   hold      100    +117.8 (ts1_time[4] rise)    +6.2        +6.2
frame        setup     2      +73.6 (frame_end rise)       -1.5        -1.5
frame        hold      2      -79.8 (frame_end rise)       +5.9        +5.9
depth ready  setup     2      -64.2 (depth_hdr_ready)      -1.9        -1.9
depth ready  hold      2      -60.2 (depth_hdr_ready)      +6.5        +6.5
APB in       setup     37     +81.7 (apb_pwdata[12])       +6.1        +6.1
APB in       hold      37     -91.7 (apb_paddr[11])        +3.8        +3.8
depth out    latest    68     -511.0 (depth_data[1])       -282.6      +14.5
depth out    earliest  68     +181.5 (depth_hdr_data[6])   +290.5      -4.6
APB out      latest    34     -393.5 (apb_prdata[9])       -272.4      +11.4
APB out      earliest  34     +186.9 (apb_prdata[18])      +281.0      -3.7
===========  ========  =====  ===========================  ==========  ==================

Fast corner:

===========  ========  =====  ===========================  ==========  ==================
group        quantity  ports  sign-off parasitics          flow        flow, delays
                                                           parasitics  derated 0.95/1.05
===========  ========  =====  ===========================  ==========  ==================
timestamps   setup     100    +89.7 (ts1_pixel[4] rise)    -10.0       -10.0
timestamps   hold      100    -82.7 (ts1_pixel[4] rise)    +11.9       +11.9
frame        setup     2      +18.8 (frame_end fall)       -0.3        -0.3
frame        hold      2      -15.7 (frame_end fall)       +4.6        +4.6
depth ready  setup     2      +65.7 (depth_ready rise)     -0.6        -0.6
depth ready  hold      2      -47.3 (depth_hdr_ready)      +4.0        +4.0
APB in       setup     37     +68.2 (apb_psel rise)        +4.8        +4.8
APB in       hold      37     -50.2 (apb_psel rise)        +2.7        +2.7
depth out    latest    68     -139.0 (depth_hdr_data[16])  -118.9      +5.8
depth out    earliest  68     +125.9 (depth_data[14])      +123.9      -1.5
APB out      latest    34     -149.5 (apb_prdata[23])      -116.8      +4.3
APB out      earliest  34     +92.7 (apb_prdata[9])        +120.7      -1.1
===========  ========  =====  ===========================  ==========  ==================

Ten APB inputs (``apb_paddr[1:0]``, ``apb_pwdata[15:14]`` and
``apb_pwdata[31:26]``) have neither a path in the routed top nor an arc in the
views, because no register reads them. They are noted and not judged.

**Verdict: FAIL at both corners.** Against the sign-off's timing, 1,800 arcs
of 1,944 differ by more than 20 ps. On the flow's parasitics, every input arc
passes and every output arc fails (816).

As a sanity check, the timing session's worst slacks of the whole top were
compared with the sign-off's report. On the sign-off's parasitics they agree
within 5.1 ps, so the session times the routed top as the sign-off does.

===============  =============  ==================  ==================
figure           sign-off (ns)  session, sign-off   session, flow
                                parasitics (ns)     parasitics (ns)
===============  =============  ==================  ==================
setup, slow      0.7359         0.7404              0.8743
hold, slow       0.1411         0.1413              0.1176
setup, fast      2.8084         2.8135              2.8384
hold, fast       0.0606         0.0608              0.0631
===============  =============  ==================  ==================

Causes
------

**Clock-to-output arcs without on-chip variation.** The SDC derates every cell
and net delay by 0.95 early and 1.05 late. The views carry that derate in
their setup and hold arcs, which match the routed top within 12 ps on the
views' own parasitics, but not in their clock-to-output arcs. Their early and
late groups lie only 11 ps apart on ``apb_pready`` (5.184 and 5.195 ns rising
at zero slew), where the routed top puts its earliest and latest rising output
531 ps apart (5.045 and 5.577 ns).
Scaling the views' delay arcs by 0.95 and 1.05, as a chip-level
``set_timing_derate -cell_delay`` does for a hard block, brings every output
within 14.5 ps on the flow's parasitics (third column). A chip team that
derates the block's delay arcs at 5% therefore reads the outputs right, and
one that exempts the block as an extracted model reads them up to 290 ps
(slow) and 124 ps (fast) optimistic, for setup and for hold.

**Views written from other parasitics than the sign-off's.** The views are
written from the flow's one extraction, which serves every corner. The
sign-off extracts the layout itself and scales the capacitance per corner
(``*C_UNIT 1.12 PF`` at slow, ``0.88 PF`` at fast). On ``ts1_time[4]`` into
``u_quad1/ts_time[4]`` at the slow corner, the sign-off's parasitics make the
data path 189 ps longer (1.484 against 1.295 ns) and the clock path 61 ps
longer, and the partition's setup time grows by 11 ps at the slower slew, so
the setup requirement rises by 140 ps (-0.160 to -0.020 ns). A session on the
sign-off's unscaled typical extraction with the slow libraries, run by hand
with ``PHYS_TOP_SPEF`` set to it, still differed by up to 74 ps on the inputs,
so the two extractions differ and the scaling adds the rest. This cause alone leaves the inputs up to 140 ps (slow) and
90 ps (fast) apart, and after the derate above the outputs up to 252 ps
(slow) and 34 ps (fast). The worst case for the chip is hold into
``ts1_pixel[4]`` at the fast corner, where the view asks for 83 ps less hold
than the sign-off.

**Not a cause.** The driving cell, which the views' SDC leaves out, only moves
the clock port's slew, and the tables follow it. For example, on
``apb_penable`` falling at the slow corner and on the flow's parasitics, the
setup requirement with a clock slew of 0.132 ns is -0.8344 ns routed and
-0.8336 ns from the view, which gives -0.765 ns at zero clock slew. No latency in the
views' SDC shows either: with the same parasitics, every input arc agrees
within 12 ps.

Both causes lie in how the flow writes the views, and nothing in flow/ was
changed. The views would match the sign-off if they were written from the
sign-off's extraction of each corner and with the derate applied to their
delay arcs, or if the integration notes state the derate that the chip must
apply to the block's delay arcs together with the remaining extraction
difference.

Bad inputs
----------

``make check-liberty-cases`` makes each bad copy of the slow view at run time
(tests/cases/liberty_bad_copy.py), reads the flow's parasitics, on which the
input arcs pass, and passes only when the check fails on the item that the
copy breaks and that the view itself passes.

========  =========================================  ===============================================
copy      edit                                       check fails with
========  =========================================  ===============================================
arc       hold table of ``frame_start`` against      FAIL slow frame_start hold rise: view
          ``clk_core`` moved by +0.1 ns              3.3455 ns, routed 3.2396 ns, difference +105.9 ps
pin       pin ``frame_start`` removed                FAIL slow port frame_start: in the routed top,
                                                     missing in ...
extra     pin ``frame_start_spare`` added            FAIL slow port frame_start_spare: in ...,
                                                     missing in the routed top
table     first table of ``frame_start`` one         FAIL slow: cannot run, ...:3260: 9 x 8 values
          entry short                                for indices of 9 x 9
syntax    a timing group of ``frame_start`` left     FAIL slow: cannot run, ...:18688: expected '}',
          open                                       found 'end'
missing   no slow view                               FAIL slow: cannot run, ... is missing
========  =========================================  ===============================================

All six copies were rejected. The check also fails when a timing session
stops before it has written its figures.

Not checked
-----------

The typical view, the shift mode, the scan ports, the reset ports, the views'
clock tree, pulse width and period arcs, the pin capacitances and limits, and
arcs against any clock other than the port's own were not compared. The
timing session used the layout tool's timer, not OpenROAD's. Its slacks agree
with the sign-off's, but the port figures were not read from the sign-off's
own sessions.

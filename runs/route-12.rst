First run of the release 1.5 back end, two sites of padding
============================================================

Run ``route-12`` took the RTL with the lock rule (commit 2040474) and the back
end of commit 25e9d7a through placement, the tree stage, global routing and
detailed routing to the routed database, in the working build folder and
without the ECO or sign-off. It
placed with two sites of padding, kept 60% of M2 from global routing, built
the new tree and repaired hold by class. Global routing read the 6 ps hold
margin of commit bb18bc7, which was set while the tree stage ran. Every
stage ran at eight threads and the router at fourteen, while other sessions
shared the machine.

.. image:: route-12-units.png
   :width: 400
   :alt: Cells by unit after global routing, run route-12

The tree stage
--------------

The stage took 32 min 27 s and ended at +13.6 ps of setup and +5.3 ps of
hold in its estimate, with no hold exception left in ``4_cts.sdc``. Its port
register window step made the tree later at each of its four passes::

    [INFO FLW-0971] Pass 0, slow corner: port registers from -39.6 to 76.7 ps about the mean of 338.9 ps.
    [INFO FLW-0971] Pass 2, slow corner: port registers from -59.7 to 11.7 ps about the mean of 357.0 ps.
    [INFO FLW-0971] Pass 4, slow corner: port registers from -66.5 to 16.6 ps about the mean of 363.1 ps.
    [INFO FLW-0976] 4 clock drivers moved and 29 buffers inserted for the port register window.

Two sites of padding spread the cells over the whole band between the macro
rows and the output buffer into the east strip (picture above), so the
registers of the port paths lie further from the tree's branches than on
the placement without padding, and each buffer that the step adds ahead of
an early branch moves the mean with it. A tree trial on the placement with
one site of padding and otherwise the same flow, ``tree_pad1``, did not
show it.

.. list-table::
   :header-rows: 1

   * - Tree-stage estimate
     - ``route-11``
     - ``route-12``, two sites
     - ``tree_pad1``, one site
   * - mean / least / most register arrival at SS (ps)
     - 362.7 / 323.8 / 381.5
     - 364.6 / 301.1 / 428.7
     - 329.4 / 303.6 / 378.7
   * - mean arrival at TT, FF (ps)
     - 278.7, 231.8
     - 285.3, 241.4
     - 257.9, 218.6
   * - port registers about the mean at SS, TT, FF (ps)
     - within 17.2, 17.0, 17.3
     - -63.5 to +18.9, -46.6 to +18.0, -37.4 to +17.7
     - -12.1 to +21.8, -9.3 to +21.2, -7.9 to +20.7
   * - clock power at TT (mW)
     - 6.06
     - 4.46
     - 4.28
   * - clock-pin slew at TT (ps)
     - 31.1
     - 58.6
     - 36.1
   * - hold buffers: scan, port registers, register paths
     - 1,170, 288, 39
     - 271, 289, 6 (566)
     - 277, 307, 18 (602)
   * - least macro input hold slack at FF (ps)
     - 52.5
     - 41.5
     - 16.0

The figures come from a tree report on each ``4_cts.odb`` with placement
parasitics (arrivals with the constraints' derates) and from ``make
hold-classes``. The clock power is summed over the cells that drive a clock
net with the TT libraries and route-11's sign-off activity on the clock
gates' outputs, which gave 6.06 mW on route-11's tree where sign-off gave
6.02 mW. Route-11's estimate lay 50.1 ps above its sign-off figure, so the
one-site tree's 329.4 ps stands for about 279 ps, under the target of 290 ps.
Commit 3e1718a therefore sets one site of padding.

Global and detailed routing
---------------------------

Global routing took 28 min 43 s, used 22.65% of M2 to M7 (40.2% of M2's
resource after the adjustment) without overflow, and its repair inserted 92
hold buffers at 6 ps and ended at +19.1 ps of setup and +3.4 ps of hold in
its estimate.

The router's first iteration::

    [INFO DRT-0199]   Number of violations = 22706.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    206      0     62      0     16      0      8      0
    EOL                  0   1212      0    202      0     64      0     11      0      5      0      0
    Metal Spacing      147    384      0   1214      0    135      0     33      0    666      0      0
    Recheck             12   3201      0   1801      0    640      0    106      0     16      0      0
    Short                0    930     30   1025      2    241     11     36      5     37     12     16
    eolKeepOut           0   9114      0    644      0    315      0     55      0     59      0     33
    [INFO DRT-0267] cpu time = 04:48:18, elapsed time = 00:23:33, memory = 28922.32 (MB), peak = 30831.10 (MB)

.. list-table::
   :header-rows: 1

   * - First iteration
     - ``route-11``
     - ``route-12``
   * - violations
     - 36,635
     - 22,706 (62%)
   * - on M2, of them end-of-line keep-out
     - 24,053, 13,563
     - 14,841, 9,114
   * - on V2 to M7
     - 12,434
     - 7,706
   * - time at fourteen threads
     - 27 min 52 s
     - 23 min 33 s

The router then ended with no violation after six iterations:

.. list-table::
   :header-rows: 1

   * - Iteration
     - ``route-11`` violations, time
     - ``route-12`` violations, time
   * - 0
     - 36,635, 27 min 52 s
     - 22,706, 23 min 33 s
   * - 1
     - 8,595, 30 min 40 s
     - 4,390, 31 min 29 s
   * - 2
     - 7,059, 21 min 12 s
     - 3,210, 15 min 29 s
   * - 3
     - 384, 13 min 47 s
     - 115, 7 min 44 s
   * - 4 and after
     - 55, 2, 2, 0 in 7 min 11 s
     - 5, 0 in 1 min 39 s
   * - whole step (``5_2_route``)
     - 1 h 46 min 11 s, 22.0 h of processor time, peak 34.6 GB
     - 1 h 22 min 22 s, 16.2 h of processor time, peak 35.0 GB

A CI run of ``.ci/run`` shared the machine from the middle of iteration 1 to
iteration 3, so the step's time is high by part of that overlap; its
processor time fell by 26%. The target of 1 h 10 min is missed.

The first iteration kept 62% of route-11's violations, against the 43% fewer
a cell that the window trial gave with the same settings (*Router's first
iteration on a window of the middle band*), and the target of half is
missed. The M2 markers fell by 38% and those of M3 by 45%, while M6 rose from
386 to 783 markers and M7 from 6 to 49, as the window showed for a higher M2
adjustment.

What was not run
----------------

The ECO, the swap and sign-off were not run, so no figure of this run is a
sign-off figure. The one-site placement of commit 3e1718a, which main now
builds, has not been routed.

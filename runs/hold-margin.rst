Hold buffers by class
=====================

Hold repair after the clock tree of run ``route-6`` reported 3,601 endpoints
under its margin and 3,845 buffers, three times the 1,267 of ``route-5`` for
about the same endpoints. ``make hold-classes`` (``scripts/hold_classes.tcl``)
reads a clock-tree database with the stage's own timing set-up (clock wires
on M5, propagated clocks, ``scan_en`` free, placement parasitics) and sorts
the hold endpoints and the ``hold*`` buffers by class.

The count of the log was wrong. The repair resets its buffer counter whenever
it takes back a trial buffer, which in ``route-6`` happened once near
iteration 95, and the database holds 4,083 hold buffers (3,845 + 238). The
routed netlists of ``route-5`` and ``route-6`` differ by only 686 cells, so
the 1,267 of ``route-5`` was most likely short in the same way; its database
was no longer there to count.

Endpoints of ``route-6`` before hold repair, by hold slack at FF after the
10 ps uncertainty:

.. list-table::
   :header-rows: 1

   * - Class
     - Timed
     - Under 0 ps
     - Under 15 ps
     - Under 12 ps
     - Under 10 ps
   * - scan connections
     - 5,893
     - 87
     - 3,171
     - 1,255
     - 633
   * - macro inputs
     - 2,208
     - 0
     - 0
     - 0
     - 0
   * - port registers, from inputs
     - 6,612
     - 140
     - 324
     - 286
     - 259
   * - output ports
     - 548
     - 0
     - 0
     - 0
     - 0
   * - register to register
     - 5,154
     - 0
     - 106
     - 56
     - 23
   * - total
     - 20,415
     - 227
     - 3,601
     - 1,597
     - 915

Only 227 endpoints fail outright. The other 3,374 were buffered for the
15 ps margin alone, which the flow stacks on the 10 ps uncertainty of the
constraints. A scan connection between neighbouring flops keeps about the
clock-to-output delay at FF (29 ps) less the hold time and the uncertainty,
10 to 15 ps, and each sits on its own branch of the driving net, so nearly
every one took a buffer of its own: 3,393 of the 4,083 buffers of ``route-6``
are on scan connections, 496 on port registers and 194 between functional
registers. Neither the chain order across clock-gate branches nor the port
register window accounts for this. The endpoint that the log shows stuck at
-4.3 ps from iteration 130 (``u_out.head_control[29]`` at its scan input) is
only the worst left while the pass works through the others in slack order.
It took one buffer a pass and ended at +23.6 ps.

Trials of the repair on copies of ``route-6``'s tree, with setup repair first
as in the stage:

.. list-table::
   :header-rows: 1

   * - Hold margin (ps)
     - Endpoints
     - Hold buffers in the database
     - Hold WNS at FF (ps)
     - Setup WNS after repair (ps)
   * - 15 (``route-6``)
     - 3,601
     - 4,083
     - +14.8
     - -36.1
   * - 12
     - 1,597
     - 1,925
     - +11.6
     - -36.1
   * - 10
     - 916
     - 1,197
     - +10.0
     - -36.1

The five worst hold paths at sign-off in ``route-6`` (+8.2 to +10.8 ps, all
scan connections in ``u_out``) had lost 5 to 9 ps from the tree's estimate,
so a margin of 12 ps was expected to leave about 3 ps at sign-off, and 10 ps
about 1 ps. ``flow/route.mk`` takes 12 ps from commit a119823. The first
whole run with it is ``route-7``.

The trials changed no placement: they ran on copies of ``route-6``'s tree,
whose layout is ``route-6.png``.

.. image:: route-6.png

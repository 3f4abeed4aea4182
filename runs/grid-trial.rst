Grid trial
==========

Run ``route-4`` signed off with 19.3% of IR drop on VDD and 24.7% on VSS, at
103.1 mW and against a limit of 3%. The trial rebuilt the power grid on that
run's routed database in steps and solved each step with the IR script that
sign-off writes for the run (``build/signoff/idu/ir/VDD.tcl`` and ``VSS.tcl``),
changed only in the database that it reads. The feed points, the instance
powers and the layer resistances are sign-off's. The signal routing of
route-4 stays in place, and the solver does not see it. No DRC or routing
check ran on these databases.

Cause
-----

The worst points of route-4 lay on a single rail each, at the west edge of the
middle band (VDD at ``input77``, 161.19 um; VSS at ``place21857``,
145.26 um). Both rails ran under an M8 strap of their own supply. The
generator joins a rail to such a strap by one via array at one end of the
rail, and lays no stack from that rail to the M9 straps above, so each of
these rails had one via stack over the whole width of the core::

    VDD y=182.790: M1:1 M2:1 M3:1 M4:1 M5:1 M6:1 M7:1 M8:26
    VDD y=183.870: M1:1 M2:26 M3:26 M4:26 M5:26 M6:26 M7:26 M8:26

(vias on each layer of the rail under the strap and of the next VDD rail).
Away from those rails the drop was at most 61 mV on VDD.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - VDD (%)
     - VSS (%)
     - Worst points
   * - route-4 as signed off
     - 19.30
     - 24.70
     - rails under an M8 strap
   * - stack from every rail to every M9 strap of its supply, M8 strips over the
       rails only, macro grid M8 narrowed to 0.15 um
     - 38.59
     - 6.07
     - macros, which now depend on the narrow macro grid M8
   * - M8 strips over the macros' M4 supply stripes in place of the macro grid M8
     - 5.74
     - 4.65
     - macros whose M9 straps carry no feed point
   * - M9 supply straps 1.9 um wide in place of 0.96 um
     - 3.70
     - 3.47
     - the same macros
   * - spreading straps (commit 8142b6f)
     - 2.75
     - 2.69
     - the same macros; standard cells at most 14.4 mV (VDD) and 9.6 mV (VSS)

In every step the stacks' cuts stand 0.114 um apart. Sign-off takes each macro
at its Liberty power (2.2 to 2.5 mW) plus the 3 mW of the limits, about
5.4 mW, so the 16 macros draw 86.4 mW of the 103.1 mW. With 3 mW for each
macro in all, as the requirements assume, the last two steps read:

.. list-table::
   :header-rows: 1

   * - Step
     - VDD (%)
     - VSS (%)
   * - M9 supply straps 1.9 um wide
     - 2.12
     - 2.01
   * - spreading straps
     - 1.61
     - 1.56

In the last step, at sign-off's macro power, ten macros on VDD (16.3 to
19.3 mV) and eight on VSS (16.5 to 18.8 mV) are the worst points, and the
others read 2 to 5 mV. Each of the ten and the eight is fed through M9 straps
that no feed point reaches, from their ends in the middle band, and before
the spreading straps these macros read 22 to 26 mV on VDD.

Design rules
------------

The grid of commit 8142b6f was then built on the placed database of run
``place-5``, without signal routing, streamed to GDS with the flow's own
script and given to sign-off's DRC alone (``signoff run --only drc``, 128 of
the die's 638 windows). No judged rule failed, and the V6 spacing markers of
route-4 are gone::

    FAIL  drc          3 of 4 items passed, 835 s
            fail pending/rule/V6.S.1-2-3: nothing fails under the pending row idu:drc:rule/V6.S.1-2-3: remove the row
            note: 28816 markers lie in 12 rules that stock blocks break too, and are not judged

The one failure is the pending row of route-4, which stays until the next
full run replaces it.

What was not checked
--------------------

LVS, the router's checks and the other 510 windows of the deck did not run on
the trial databases; the new run of the flow takes the grid through all of
them. The drop of the new run will differ, because its placement and routing
are its own.

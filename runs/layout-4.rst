Layout of the credit change
===========================

Run ``layout-4`` is ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout of commit d154911 and an empty build folder, the first layout of
main's RTL after release 1.6: the latency credit without the extra group
after an idle cycle, the forecast that falls after two lighter windows, and
the dense flag's bound over bytes 12 to 15 (run record *Latency credit after
an idle cycle*). The flow, its hooks and its thread counts are release 1.6's,
apart from ``topo`` in ABC's delay script. No release can be made from this
RTL while the latency goal stands in ``signoff/pending``, so the run is to
see whether the new logic closes.

Fetch link
----------

The first try, at commit 71c6800, chained the tail's bound as a third level
of the long-byte sum. It ended placement at -64.4 ps on the queue entries'
dense bit (``fetch_data[85]`` to ``u_fetch.g_entry[1].value[344]``), against
-2.2 ps in layout-3, and was stopped there. With ideal wires in OpenSTA at SS
on the synthesized netlists, the entries' dense bit read -47.7 ps for
layout-3, -60.9 ps chained and -41.1 ps with the tail joined to the last
long-byte count before the final sum (commit d154911), and the dense register
-54.7, -54.8 and -48.0 ps. The run restarted from synthesis at d154911.

.. list-table::
   :header-rows: 1

   * - Stage
     - layout-3
     - layout-4
   * - synthesis, cells
     - 72,697
     - 72,494
   * - placement, worst setup (the fetch link)
     - -2.2 ps
     - -2.5 ps (TNS -4.9 ps)
   * - tree stage, after its repair
     - +2.0 ps
     - -23.6 ps on the entries' dense bit (TNS -72.7 ps)
   * - global route, after its repair
     - -6.9 ps on one endpoint
     - -37.4 ps on four (the three entries' dense bit and ``dense_taken``), 0 overflow, 21.30% of M2 to M7
   * - detailed route
     - 0 violations, 1 h 20 min 46 s
     - 0 violations, 1 h 16 min 26 s (24,324 after the first iteration)
   * - ECO on extracted parasitics, before its routing
     - -10.1 to +10.9 ps
     - -18.8 ps (``u_length.g_entry[0].value_next[36]``, 110 endpoints; the fetch link about -10 ps) to +10.0 ps, hold +6.0 ps

.. image:: layout-4-place.png
   :width: 300
   :alt: Placed design of layout-4: macros blue, flip-flops red, buffers and inverters green, other logic dark grey (flow/layout_image.py on the placement's DEF)

At global routing the input ports' reference latency is the tree stage's
mean (373.9 ps at SS on the worst path, against 325.3 ps at its capture
register), as in layout-3, so the link's figure there is not sign-off's.

After the ECO
-------------

The ECO's routing of every signal net from its guide ended with 0
violations in 1 h 19 min 8 s (23,782 after its first iteration). On the
routed database, with the extraction and constraints that sign-off's view
uses, the threshold-voltage swap found setup at -22.91 ps and hold at
+4.92 ps, swapped 209 cells to SLVT in three passes and ended at -21.13 ps
(layout-3: 7.78 to 12.20 ps with 59 cells). Its worst paths run from the link
into the queue entries' dense bit:

.. code-block:: text

   [INFO FLW-1200] Before the swap: setup -22.91 ps, hold 4.92 ps.
   [INFO FLW-1206] Pass 1: 25 paths under 10.0 ps, 206 cells swapped, worst setup -21.13 ps.
   [INFO FLW-1202] After the swap: setup -21.13 ps, hold 4.92 ps.
   Startpoint: fetch_data[24] (input port clocked by clk)
   Endpoint: u_fetch.g_entry[1].value[344]$_DFF_P_
                    360.64  360.64   clock network delay (propagated)
                    560.00  920.64 ^ input external delay
                    309.36 1559.36   clock network delay (propagated)
                            -21.13   slack (VIOLATED)

The path has 26 cells, all SLVT, so the swap has nothing left to give it.
Its capture register sits on the queue entry's gated clock branch, which
arrives 51.3 ps before the clock latency that the link's input delays refer
to (309.36 against 360.64 ps at SS). The tree stage had placed the four
dense registers -9.6 to +10.8 ps about its mean, so the gap opened after the
tree stage and was not traced. With ideal wires the synthesized path read
-41.1 ps, against -47.7 ps for layout-3's netlist, so the new logic alone does
not explain the miss. The next layout needs the skew step to hold these
registers at the port reference through the ECO, or fewer levels on the
link.

Sign-off's slack check
----------------------

``signoff run signoff/idu.toml -D variant=vt --only slack`` on the swap's
database, beside the run's own ``signoff run``, agrees with the flow:

.. code-block:: text

   FAIL  slack        52 of 54 items passed, 609 s
           fail setup/func/SS: -0.021054 ns (at least 0), fetch_data[24] to u_fetch.g_entry[1].value[344]$_DFF_P_/D; 4 of 13994 endpoints miss, by 0.04114 ns in all
           fail setup/bist/SS: -0.021054 ns (at least 0), fetch_data[24] to u_fetch.g_entry[1].value[344]$_DFF_P_/D; 4 of 13993 endpoints miss, by 0.04114 ns in all
   figures: period_ns=1.25 setup_slack_ns=-0.021054 hold_slack_ns=0.004918

The own checks of ``make signoff`` passed on the swap's database: feed points
and pin order equal to the committed files, scan shift on all eight chains
(734 or 735 flops), four-state reset on the RTL and the netlist, the floorplan check and the
netlist checks.

Where it stopped
----------------

The run's own ``signoff run`` had passed structure, placement, design, grid,
crossings, equivalence, macros and bench when the session ended, and its
other checks, the record and the views had not finished. The build folder keeps every stage's
database, and a run of ``make signoff`` over it starts where this one stopped
once the stamps match.

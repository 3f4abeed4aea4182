Back end of place-5
===================

The placed database of run ``place-5`` (RTL of commit a04e907, west pin group
of commit f8d43da) was taken through scan stitching, the clock tree, global
and detailed routing in the variant ``route_pins`` (``ROUTE_VARIANT``), with
the clock tree at four threads and routing at eight. Setup is read at the slow
corner and hold at the fast corner, in the functional mode with the scan
enable left free.

Scan and clock tree
-------------------

The 5,868 scan flip-flops hang on 18 clock branches, and the stitch cut them
into eight chains of 733 and 734 flops with 17 lockup latches. The macro pairs
were tapped within 11 ps of their target of 25 ps before their drivers, and
three clock gates that arrived 11 to 12 ps before the mean got a buffer::

    [INFO FLW-0953] Stitched 5868 flops in 8 chains over 18 clock branches with 17 lockup latches.
    [INFO FLW-0963] macro_clock_tap_7 from clk_regs, arrival 372.4 ps against 361.1 ps.
    [INFO FLW-0966] Inserted 3 buffers ahead of clock gates.

Setup repair after the tree left one endpoint 3.8 ps short
(``fetch_data[56]`` to ``u_fetch.credit[3]``). Hold repair with a margin of
15 ps started from -46.8 ps on the redirect inputs and ended at +13.9 ps with
3,983 hold buffers in the database.

Global routing
--------------

Global routing had no overflow on any layer and used 17.7% of the M2 to M7
resource (M7 1.1%). Its repair left the fetch link short again, now with the
wire estimates of the routes:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Failing paths
   * - placement (``place-5``)
     - +0.02
     - 0
     - +8.3
     - none
   * - clock tree
     - -3.8
     - -3.8
     - +13.9
     - ``fetch_data`` to ``u_fetch.credit[3]``
   * - global route
     - -36.2
     - -138.1
     - +15.0
     - ``fetch_data`` to ``u_fetch.credit[]`` and ``ready`` (five
       endpoints), ``u_marker.group_entry`` to the clock gate of
       ``u_fetch.g_entry[0]`` (-8.0)

Netlist checks
--------------

Detailed routing does not change the netlist, so the netlist of the global
routing database was written out (``grt_check``) and checked while detailed
routing ran. The sign-off command's gatesim (24 of 24 runs on the synthesized
and the routed netlist), equiv, rtl, crossings, size and structure checks
passed, the last after the constant flag 2 of lanes 1 to 3 was listed. On the
first try the netlist could not be read, because the clock-tree step had given
two buffers and their nets one name; commit 58ac093 names the nets apart and
renames any such net before the final netlist is written. The project's own
scripts passed on the same netlist: the scan shift simulation through all eight
chains, the four-state reset simulation, and the SLVT share (1.33% of 75,278
standard cells) and chain lengths (ratio 1.001).

Detailed routing
----------------

Detailed routing took 2 h 43 min at eight threads and 31 GB. The first three
passes were slow and the violations fell slowly, and the fourth pass cleared
almost all of them:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Minutes
   * - first
     - 36,839 (24,881 on M2, 14,088 of them end-of-line keep-out)
     - 37
   * - optimization 1
     - 7,154
     - 48
   * - optimization 2
     - 6,265 (3,720 on M2)
     - 38
   * - optimization 3
     - 242
     - 21
   * - 4 to 7
     - 16, 2, 2, 0
     - 19

No antenna violation was found. Fill, the final report and the GDS followed in
ten minutes. The slow first passes come from where the cell pins meet the
first routing layers. The placer packs the logic into one cluster in the
middle band between the macro rows at its target density of 60%, while the
band as a whole holds 8,523 um2 of cells in 23,503 um2 (36%). A trial
placement of the same netlist at a density of 45% (run ``place-6``, variant
``spread``, ``place-6.png``) spread the cluster but left the fetch link short
with ideal clocks::

    Startpoint: fetch_data[109] (input port clocked by clk)
    Endpoint: u_fetch.credit[3]$_SDFF_PP0_
                                 -21.8   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Run
     - Placement density
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - ``place-5``
     - 0.60
     - +0.02
     - 0
     - +8.3
   * - ``place-6``
     - 0.45
     - -21.8
     - -51.6
     - +8.8

Spreading therefore costs the fetch link the time that the grouped pins had
won, and ``place-6`` was not taken further.

Sign-off
--------

``signoff run signoff/idu.toml -D variant=route_pins --record`` ran every check
in every mode at every corner on this database (45 minutes at eight jobs). It
ended with SIGNOFF FAIL: 25 checks passed, four failed and five had nothing to
judge. The four misses are listed in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - slack
     - setup -37.2 ps at SS in ``func`` and ``bist`` (291 endpoints, TNS
       -2.95 ns); hold -2.0 ps on one endpoint (``scan_in[2]`` into a chain's
       first flop)
     - the queue-to-length path and the fetch link on routed wires; the ECO
       stage has not run
   * - electrical
     - 20 pins over the 0.32 ns slew limit at SS (worst 0.352 ns), 16 at FF,
       one pin 0.25 fF over its capacitance limit
     - no slew repair after detailed routing
   * - ir
     - 19.3% on VDD (135 mV) and 24.7% on VSS (173 mV) against 3%, at
       103.1 mW, worst at the west edge of the middle band
     - current spreads from the pads' M9 straps through M8 straps 0.36 um wide
       every 10.8 um
   * - drc
     - 5,262 markers of V6.S.1-2-3 (45 nm between V6 cuts) in the 128 windows
       checked
     - the grid's via stacks through V6 have no ``-cut_pitch``

The cause given for the IR drop was found later to be incomplete: the rails
under the M8 straps had one via stack each, which set the worst points (run
record *Grid trial*, section "Cause").

Everything else passed: lock, design, bench, coverage, mutants, faults,
gatesim (24 runs on both netlists), size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, lvs, corners, parasitics, clocks
(port registers within the window of the mean arrival at every corner), sdc,
constrained, exceptions and goals. The project's own scripts passed on the
final netlist and database: the scan shift simulation, the four-state reset
simulation, the SLVT share (1.33%) and chain lengths, the floorplan check
(52.0% starting utilization, 1:1.3006, pin sides, supply layers) and the
comparison of the committed feed points with the routed grid. The run wrote
``runs/signoff.csv``.

.. image:: route-4.png

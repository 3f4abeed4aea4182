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

Detailed routing did not converge in the time of this pass. Its first pass
took 37 minutes and each optimization pass 38 to 48 minutes, at eight threads
and 26 to 31 GB, and the violations fell slowly after the first optimization:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - M2
     - M3
     - Largest kind
   * - first
     - 36,839
     - 24,881
     - 7,767
     - end-of-line keep-out on M2 (14,088)
   * - optimization 1
     - 7,154
     - not read
     - not read
     - not read
   * - optimization 2
     - 6,265
     - 3,720
     - 1,750
     - end-of-line keep-out on M2 (2,493)

::

    [INFO DRT-0199]   Number of violations = 36839.
    [INFO DRT-0199]   Number of violations = 7154.
    [INFO DRT-0199]   Number of violations = 6265.

The run was still in its third optimization pass when this pass of work ended,
so there is no routed database, GDS, extracted timing, IR drop or DRC and LVS
result for the frozen RTL. The violations sit where the cell pins meet the
first routing layers. The placer packs the logic into one cluster in the
middle band between the macro rows (``place-5.png``) at its target density of
60%, while the band as a whole holds 8,523 um2 of cells in 23,503 um2 (36%),
so the cells could stand further apart. The next run is to be judged at global routing for these changes,
each of which addresses that cause: a lower global-placement density, so that
logic spreads into the channel rows and the east strip; global-route layer
adjustments that keep M2 and M3 lighter; and fewer M2 to M8 via stacks under
the M8 straps, which sit on the rails along every strap. The ECO stage
(``make eco``) was written for the fetch link but has not run, since it needs
the routed database.

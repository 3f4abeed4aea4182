Release 1.3 run, detailed routing at fourteen threads
=====================================================

Run ``route-11`` is the release run of commit ecb6883: a clean checkout and
an empty build folder through ``make signoff SIGNOFF_ARGS=--record``, with
the locked files beside the checkout. Against ``route-10`` (commit b017c71)
the commit changes the views' comparison (0b1af20: figures with the input
drivers are reported, not enforced), the documents, and the thread count of
detailed routing: ``flow/backend.mk`` runs the router of the route and ECO
variants at fourteen threads (``DRT_CORES``) and every other stage at the
eight of ``NUM_CORES``, since at eight the router alone took 2 h 38 min in
``route-10``.

Both ``make signoff`` and ``signoff run --release`` ended SIGNOFF PASS, and
release 1.3 is this run's database after the swap. ``make signoff`` took
6 h 36 min on this machine.

The run
-------

Every stage up to detailed routing gave what ``route-10`` gave:

- ``3_place.odb``, ``4_0_tree.odb`` and ``4_cts.odb`` are byte-identical to
  ``route-10``'s.
- ``5_1_grt.odb`` is not byte-identical (the files differ from byte 206,738
  on, and their sizes by 40 bytes; the cause was not traced), but a dump of
  both in OpenROAD, with every instance's master, location, orientation and
  placement status and every net's type, pins and route guides, is equal,
  and the two logs differ only in run times and paths. Global routing used
  18.16% of the M2 to M7 resource with no overflow.
- Detailed routing at fourteen threads reported the same violation count
  as ``route-10`` at eight after every iteration, and the DEF written from
  its ``5_2_route.odb`` equals the one written from ``route-10``'s, wires
  included.

.. list-table::
   :header-rows: 1

   * - Detailed routing iteration
     - violations, both runs
     - ``route-10``, eight threads
     - ``route-11``, fourteen threads
   * - 0
     - 36,635
     - 41 min 26 s
     - 27 min 52 s
   * - 1
     - 8,595
     - 47 min 35 s
     - 30 min 40 s
   * - 2
     - 7,059
     - 33 min 31 s
     - 21 min 12 s
   * - 3
     - 384
     - 18 min 01 s
     - 13 min 47 s
   * - 4 to 7
     - 55, 2, 2, 0
     - 9 min 38 s
     - 7 min 11 s
   * - whole step (``5_2_route``)
     - 0 at the end
     - 2 h 37 min 54 s, peak 32.2 GB
     - 1 h 46 min 11 s, peak 34.6 GB

The router's processor time grew from 19.7 to 22.0 hours, so fourteen
threads on fifteen cores gave 1.5 times the speed of eight, not 1.75.

ECO and swap
------------

The ECO read -26.6 ps of setup before its repair and inserted 124 hold
buffers, and 565 nets changed by the repair were routed again, as in
``route-9``; all 76,248 signal nets were routed again from their guides. Its
detailed routing took 1 h 35 min 28 s at fourteen threads (violations
36,302, 8,289, 6,739, 354, 15, 3, 3 and 0 after its iterations). The swap
stage found 15 paths under 10 ps, swapped 134 cells to SLVT, took none
back, and ended at +11.07 ps of setup, as in ``route-9``. From the start
to the swap's GDS the run took 5 h 02 min.

Sign-off
--------

The own checks passed: the feed points and the pin order equal the committed
files (540 and 425 feed points; 228 west and 551 east pins), the eight
chains shifted through (733 or 734 flops each), the four-state reset
simulation passed on the RTL and the routed netlist, SLVT is 2.83% of 75,046
standard cells, and the floorplan check passed. ``signoff run`` in ``make
signoff`` ended as follows (its longest checks and the last lines; every
other check passed too)::

    PASS  slack        54 of 54 items passed, 974 s
    PASS  ir           2 of 2 items passed, 1804 s
    PASS  clocks       15 of 15 items passed, 2395 s
    PASS  mutants      2 of 2 items passed, 3439 s
    PASS  drc          3 of 3 items passed, 3863 s
    PASS  faults       3 of 3 items passed, 171 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS idu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``runs/signoff.csv`` was rewritten unchanged. ``signoff run signoff/idu.toml
-D variant=vt --release --out build/signoff/release -j 8`` was started in the
same checkout at 09:23, once the swap's database and GDS were written, and
ran beside the sign-off run of ``make signoff`` rather than after it, so its
``record`` check compared the figures with ``runs/signoff.csv`` as committed
(route-9's), which are the ones ``--record`` then wrote. It ended after
41 min (again the longest checks and the last lines; every other check
passed)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        54 of 54 items passed, 911 s
    PASS  ir           2 of 2 items passed, 1017 s
    PASS  drc          3 of 3 items passed, 2147 s
    PASS  routing      6 of 6 items passed, 2319 s
    PASS  faults       3 of 3 items passed, 124 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS idu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure equals ``route-9``'s: setup +11.1 ps at SS (``func`` and
``bist``), +107.3 ps at TT and +146.8 ps at FF; hold +9.7 ps at FF, +17.9 ps
at TT and +27.8 ps at SS; port registers within 14.6 ps of the mean; clock
slew 32.5 ps at TT; 104.07 mW at TT; 50,131 markers in rules that stock
blocks break too and none judged. IR drop from the 540 and 425 feed points,
all of which lie on the abstract's supply pins:

.. list-table::
   :header-rows: 1

   * - Rail
     - Drop
     - Worst point
   * - VDD
     - 2.45% (17.1 mV)
     - lane 1, bank 3 macro (186.83, 238.416 um)
   * - VSS
     - 2.30% (16.1 mV)
     - lane 1, bank 2 macro (164.11, 238.416 um)

The fault of lane 2, bank 1 was caught in the ``--release`` run, whose bench
log reads ``BIST result 8000fdff where 8000ffff is expected, macro 9 (lane 2,
bank 1) fails``, naming no other macro.

Views
-----

``make views`` built every view and its checks passed. The abstract has 105
shapes of ``VDD`` and 108 of ``VSS`` on M9, every one of the 53 and 54 M9
straps a pin shape, and all 540 and 425 feed points on a pin. The models
against the block, model less block in ps, worst and most pessimistic figure
over each group (``build/views/reports/ports_<corner>.txt``):

.. list-table::
   :header-rows: 1

   * - Ports, figure
     - SS
     - TT
     - FF
   * - every port and figure, without the input drivers
     - -0.0, +0.0
     - -0.0, +0.0
     - -0.0, +0.0
   * - outputs (``fetch_ready``, ``hop_*``, ``scan_out``), max and min, with the drivers
     - -0.1, +0.1
     - -0.1, +0.1
     - -0.1, +0.1
   * - ``fetch_data``, earliest allowed, with the drivers
     - -1.4, +0.1
     - -1.7, +0.1
     - -1.8, +0.1
   * - ``fetch_data``, latest allowed, with the drivers
     - +0.1, +1.7
     - +0.0, +2.1
     - +0.0, +2.1
   * - ``fetch_addr``, ``redir_addr``, with the drivers
     - -0.4, +0.6
     - -0.4, +0.6
     - -0.4, +0.6
   * - other inputs, with the drivers
     - +0.0, +0.1
     - +0.0, +0.1
     - -0.0, +0.1
   * - clock tree, models and block
     - 232.2 to 376.5
     - 187.2 to 284.1
     - 162.2 to 238.0

Excerpt of ``ports_SS.txt``::

    without  hop_op           max             -0.0       +0.0   hop_op[260] rise (model 544.5, block 544.5)
    without  fetch_data       earliest        -0.0       +0.0   fetch_data[18] fall (model 262.0, block 262.0)
    clock tree in the models: min 232.2, max 376.5 ps; block: earliest 232.2, latest 376.5 ps
    0 figures outside -1.0 to +10.0 ps without the input drivers, 12 with them

With the drivers, 12, 17 and 14 earliest allowed arrivals of ``fetch_data``
lie more than 1 ps on the optimistic side (at worst ``fetch_data[8]``
fall, 1.8 ps at FF); these are reported and do not fail the target. The
register latency from the pin is 312.6 ps at SS, 242.5 at TT and 203.9 at FF
(mean), and 277.5 ps at SS for the macros, as in ``route-9``. Macro paths
(``macro_paths_SS.txt``, ``macro_paths_FF.txt``, on the macro's typical
view):

.. list-table::
   :header-rows: 1

   * - Path
     - Setup at SS
     - Hold at FF
   * - register to macro input
     - +30.4 ps (``u_marker.group_entry`` to ``addr_in[6]`` of lane 3, bank 3)
     - +57.3 ps (``u_bist.address[2]`` to ``addr_in[2]`` of lane 0, bank 0)
   * - macro read data onward
     - +37.6 ps (``rd_out[125]`` of lane 2, bank 3 to ``u_out.head_op[341]``)
     - +162.1 ps (to ``g_lane[1].u_lookup.held[22]``)

Not run
-------

``make views-bad`` was not run on these views; each of its damaged copies
was seen to fail in ``route-10``'s trials. The macro-path figures of
``route-10``'s trial (+14.6 and +23.4 ps) were read before the ECO and the
swap, and are not comparable.

The pictures are the swap's database (``make route-image``,
``make unit-image``):

.. image:: route-11-units.png

.. image:: route-11.png

Router's first iteration on a window of the middle band
=======================================================

The first iteration of detailed routing in ``route-11`` ended with 36,635
violations, and three more iterations of 14 to 31 min at fourteen threads
repaired them (*Release 1.3 run, detailed routing at fourteen threads*). The
router's own table of that iteration, from its ``5_2_route`` log::

    [INFO DRT-0199]   Number of violations = 36635.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0      0    326      0     88      0      6      0
    EOL                  0      0   2586      0    594      0    199      0     13      0      0
    Metal Spacing      130      0    962      0   1886      0    155      0     50      0    360
    Recheck             16      0   3703      0   2342      0    785      0    141      0      6
    Short                0      2   3239    111   2286      7    240      9     38      2     11
    eolKeepOut           0      0  13563      0   1839      0    858      0     63      0      9

Two in three markers lie on M2 (24,053), where the cells' pins are reached, and most
of the rest on M3. A rerun of that iteration on route-11's global-route
database at eight threads, to place the markers in the units, was killed by
the kernel at 60% with 24 GB held while other runs shared the machine, so
the breakdown by unit comes from the window below.

The window
----------

.. image:: route-trial-1-units.png
   :width: 400
   :alt: Cells by unit of the placement with one site of padding


``make route-trial`` (``flow/route_trial.tcl``) takes a placed database,
removes every cell whose centre lies outside x = 45 to 145 um, keeps the
macros, routes the rest globally with the layer adjustments of
``flow/grt_layers.tcl`` and runs the router's first iteration, at five
threads in about 9 GB. ``flow/route_markers.py`` then sorts the router's
markers by type and layer, by the unit of the cell under each marker (the
units of the unit picture) and by the utilization of the 5 um bin around it.
The window holds the length decoder, the marker, the aligner and most of the
lookup. Every trial placed the RTL of commit 2040474 with the flow of
commit 2040474 from its floorplan, and only the padding or the M2
adjustment changed. The trials were run by hand with the script's commands
before the make target was written, and the padding was set on the flow's
command line.

.. list-table::
   :header-rows: 1

   * - Trial
     - Padding in sites, M2 adjustment
     - Instances in the window
     - Markers
     - Markers a cell
     - Setup after placement
   * - ``p_base``
     - 0, 0.25 (route-11's settings)
     - 53,384
     - 24,564
     - 0.460
     - -0.3 ps
   * - ``p_pad1``
     - 1, 0.25
     - 48,609
     - 19,397
     - 0.399
     - -1.6 ps
   * - ``p_pad1_m2``
     - 1, 0.6
     - 48,609
     - 14,216
     - 0.292
     - -1.6 ps
   * - ``p_pad1_m2x``
     - 1, 0.8
     - 48,609
     - 13,412
     - 0.276
     - -1.6 ps
   * - ``p_pad2_m2``
     - 2, 0.6
     - 44,772
     - 11,659
     - 0.260
     - -1.5 ps

Breakdown of ``p_pad1_m2`` by ``flow/route_markers.py``::

    unit                                markers   cells  per 1000 cells  per 100 um2
    fetch buffer (u_fetch)                   81     284           285.2        108.5
    length decoder (u_length)              8367   23763           352.1        275.7
    marker (u_marker)                       902    2186           412.6        321.7
    aligner (u_align)                      2738    9815           279.0        267.3
    template lookup (u_lookup)             1717    5367           319.9        280.3
    BIST (u_bist)                           271    1051           257.8        259.4

    utilization of the 5 um bin   markers   bins  per bin
     30 to  40%                       1445     33     43.8
     40 to  50%                      10076    291     34.6
     50 to  60%                       2207     87     25.4
     60 to  70%                        160      8     20.0

The markers do not gather in a dense unit or a dense bin. Every unit of the
window has 260 to 410 a thousand cells, and bins of 50 to 70% utilization
have fewer per bin than those of 40 to 50%. They follow the wiring of the
middle band instead. Keeping 60% of M2 from global routing moved through
wires to M3 and above, and M2's global-route use in the window fell from
about 30% to 20%, which cut the markers by 27% on the same placement. At
0.8 the M2 markers fell further, but M4 to M7 gained about as many (M6
spacing 300 to 483, M7 shorts 2 to 15). Two sites of padding then gave the
pins more room on M2 and M3. They fill the band between the macro rows, and
the output buffer spreads into the east strip.

Global routing of the whole placed design, without the tree, used 17.6% of
M2 to M7 with route-11's settings and 21.8% with two sites and 0.6, without
overflow in either, and its wire length grew from 844,745 um to 957,549 um
(13%).

Decision
--------

Commit 25e9d7a sets two sites of padding in global and detailed placement
(``flow/config.mk``) and an M2 adjustment of 0.6 before global routing and
in the ECO's incremental routing. Two sites gave 43% fewer markers a cell
than route-11's settings in the window, short of the half that the target
asks. The window leaves out the fetch buffer's west end, the field fill and
the output buffer, and a cell's neighbours outside the window, so the whole
block's first iteration must be measured in a full run.

``flow/route_markers.py`` exits with an error on a report line that it does
not parse. It did so on a copy of the report with a damaged marker line
("unparsed report line"), and returned 1.

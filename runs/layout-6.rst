Layout of the known-bound credit
================================

Run ``layout-6`` is ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout and an empty build folder. It is the first layout of the RTL with
the known-bound credit (run record *Latency credit with a known bound*), in
which ``fetch_ready`` is formed in its own cycle through the marker's early
end of window. The run is to see whether that path and the larger
predecode buffer close in the frozen floorplan.

Starts
------

The run started at commit 2750e1e and at 0ca32fa and was stopped each time
after synthesis, where ``fetch_ready`` read -0.08 ps and then -83.7 ps with
ideal clocks (OpenSTA on the synthesized netlist). Commit 7ed6da2 maps the
cone of ``fetch_ready`` alone and for delay, since ABC takes every output as
due at the period, and its synthesis read +155.7 ps. From that start the
placement's own floorplan check failed:

.. code-block:: text

   FAIL: starting utilization is 55.3%, not 52%
   Floorplan check failed: 1 findings.

The outline is frozen and the die area is a goal of the specification's
limits, so a later netlist keeps the core and only its utilization moves.
Commit 3199a50 holds the core to the frozen one and that core to 52% of the
freeze's area, and reports the netlist's utilization (55.3%). The run went
on from a clean checkout of 3199a50 over the same build folder, whose stages
matched their stamps and did not run again. The RTL and the flow of the two
commits are the same.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - layout-5 (caac113)
     - layout-6 (7ed6da2, 3199a50)
   * - synthesis, cells
     - 71,544
     - 84,672 (16 min 9 s)
   * - starting utilization of the frozen core
     - 52.2%
     - 55.3%
   * - placement, worst setup
     - -1.7 ps
     - -1.6 ps (``u_length.g_entry[0].value_leaves_after[10]`` to
       ``fetch_ready``)
   * - tree stage, after its repair
     - +17.2 ps
     - +10.5 ps (1,610 cells resized, 1,328 of them by threshold voltage; 18 endpoints
       within the 20 ps margin), 885 hold buffers, 44 min 38 s
   * - global route, after its repair
     - +19.2 ps, 0 overflow, 20.67%
     - +19.7 ps, 0 overflow, 25.64% of M2 to M7 (419 cells resized, 7
       buffers, 159 hold buffers), 27 min 20 s

The flow's lines at the end of global routing and after the first
iteration of detailed routing:

.. code-block:: text

   Total          6366121       1632093           25.64%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1125270 um
   [INFO FLW-0009] Clock clk slack 19.677
   [INFO DRT-0199]   Number of violations = 29578.

After global routing, with its parasitics and the ``func`` constraints,
``fetch_ready`` has +21.6 ps and the start-to-start loop +48.8 ps
(``u_marker.start[5]``). The repair of global routing began at -23.5 ps on
693 endpoints, most of them from the fetch queue into the predecode entries.

.. image:: layout-6-place.png
   :width: 300
   :alt: Placed design of layout-6: macros blue, flip-flops red, buffers and inverters green, other logic dark grey (flow/layout_image.py on the placement's DEF)

Not run
-------

Detailed routing started at 03:44 and left 29,578 violations after its
first iteration, which took about 30 minutes (layout-5: 23,836), more wire
in the same frozen core. It had not finished when this record was written; the ECO on extracted parasitics, the threshold-voltage swap, the own
checks, the whole sign-off run, its record and the views have not run. No
sign-off figure of this RTL exists, and no release.

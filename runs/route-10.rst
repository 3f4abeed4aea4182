Timing models from the block and supply pins, release 1.3 attempt
=================================================================

Run ``route-10`` was to be the release run of commit b017c71: a clean
checkout and an empty build folder through ``make signoff
SIGNOFF_ARGS=--record`` at eight threads, with the locked files beside the
checkout. Against release 1.2 the commit changes the hand-off views, the
bench and the documents, and no flow stage before the views. The run was
stopped in the ECO's detailed routing, so release 1.3 has no sign-off run
yet.

The run
-------

Synthesis, floorplan, placement, the clock tree and global routing
reproduced ``route-9`` as far as their logs show: 1,497 hold buffers at the
tree stage, the five fetch-skew buffers 17.1 to 17.2 ps after the mean, and
global routing with no overflow and 18.16% of the M2 to M7 resource used.
The tree-stage database was byte-identical to that of an earlier rebuild of
commit 6874ae6 on this machine, whose flow inputs are the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-9``
     - ``route-10``
   * - tree stage: hold buffers
     - 1,497
     - 1,497
   * - tree stage: fetch-skew buffers
     - five, 17.1 to 17.2 ps after the mean
     - five, 17.1 to 17.2 ps after the mean
   * - global route: overflow, M2 to M7 usage
     - 0, not recorded
     - 0, 18.16%
   * - detailed route: violations, time
     - 0, 1 h 04 min
     - 0, 2 h 37 min 54 s
   * - ECO and sign-off
     - SIGNOFF PASS
     - not reached (stopped in the ECO's detailed routing)

Detailed routing took far longer than in ``route-9`` (1 h 04 min for the
whole step there), with the same violation count as that rebuild at each
point compared::

    [INFO DRT-0199]   Number of violations = 36635.
    [INFO DRT-0267] cpu time = 05:17:37, elapsed time = 00:41:26, memory = 27920.07 (MB), peak = 28943.74 (MB)
    [INFO DRT-0199]   Number of violations = 8595.
    [INFO DRT-0267] cpu time = 06:06:07, elapsed time = 00:47:35, memory = 28800.70 (MB), peak = 31469.11 (MB)
    [INFO DRT-0199]   Number of violations = 7059.
    [INFO DRT-0267] cpu time = 04:16:50, elapsed time = 00:33:31, memory = 28486.28 (MB), peak = 31469.11 (MB)
    [INFO DRT-0199]   Number of violations = 384.
    [INFO DRT-0267] cpu time = 02:16:44, elapsed time = 00:18:01, memory = 27843.20 (MB), peak = 31469.11 (MB)

The step ended with no violation after 2 h 37 min 54 s (peak 32.2 GB). The
ECO routes every signal net again from its guide in a step of the same size,
and sign-off and the views follow, so the run could not end in the time that
was left, and it was stopped in the ECO's detailed routing. The cause of the
slower routing was not traced. The machine ran nothing else during the
first iteration.

Trials of the views
-------------------

The scripts of ``make views`` were run one by one on ``5_route.odb`` of the
route variant, with the ECO's extraction of it (``eco_before.spef``) as the
parasitics of all three corners and the functional constraints, since no
signed-off database exists. Every check passed:

- The models of SS, TT and FF: 0 figures outside the target without the
  input drivers, every one within 0.0 ps; the clock tree equal to the
  block's earliest and latest register arrival (233.3 to 376.8 ps at SS,
  188.3 to 284.5 at TT, 163.3 to 237.3 at FF). With the drivers, 14, 19 and
  16 figures lay more than 1 ps on the optimistic side, all earliest allowed
  arrivals of ``fetch_data`` (at worst ``fetch_data[103]`` fall at TT, model
  196.5 ps, block 198.2 ps); these are reported and do not fail.
- The abstract: 53 and 54 M9 straps as pins, 540 and 425 feed points on
  them.
- The macro paths at SS: register to macro input +14.6 ps (``u_marker.group_entry``
  to ``addr_in[2]`` of lane 3, bank 3), macro read data onward +23.4 ps (to
  ``u_out.head_op[275]``), before the ECO and the swap.
- With 5 fF, 20 fF and 5 fF again on ``hop_op[0]``, the arrival read 533.1,
  581.9 and 581.9 ps, and 533.1 ps once the parasitics were read again.
- Each corner's session took about 17 minutes at four threads, side by side.

Earlier trials, on the clock-tree and floorplan databases:

- Models on the clock-tree database (``4_0_tree.odb``), with placement
  parasitics in place of the SPEF, at SS: the comparison passed with every
  figure without the input drivers at 0.0 ps, which is the rounding of a
  table point, and the worst figure with the drivers at -0.9 ps
  (``fetch_data[15]``, earliest allowed arrival). The macros' clock pins are
  not yet joined to the tree in that database, so the clock tree of the
  models starts at 0.0 ps. The measurement took about 10 minutes a corner at
  four threads.
- The same models with the latest rising arrival of ``hop_op[17]`` made
  2 ps early failed::

      hop_op[17] max rise, without the input drivers: model 592.7, block 594.7 ps
      Error: views_liberty_check.tcl, 165 idu_SS: 1 figures of the models outside the target

  and the late model cut off halfway failed the read-back (``syntax
  error``).
- The abstract of the floorplan database offers 53 M9 straps of ``VDD`` and
  54 of ``VSS`` as pins, and all 540 and 425 feed points of
  ``signoff/idu.sources.toml`` lie on them. With the first ``VDD`` strap
  taken out of the pin, the check failed::

      miss: the M9 strap of VDD at 5.972 0.0 6.972 282.69 um is no pin shape
      miss: the feed point of VDD at 6.472, 4.500 um on M9 lies on no pin shape

- The stock model's error on ``hop_op[0]``, on the global-routing database
  with estimated parasitics and nominal delays at SS:

  .. list-table::
     :header-rows: 1

     * - Port, wire load in the block
       - Arrival at 0 fF, block and stock model
       - Arrival at 5 fF, block
       - Arrival at 5 fF, stock model
     * - ``hop_op[0]``, 17.5 fF
       - 555.2 ps
       - 572.5 ps
       - 569.9 ps
     * - ``fetch_ready``, 0.6 fF
       - 621.9 ps
       - 636.5 ps
       - 636.4 ps

  The stock table adds to the arrival without load only what the load adds
  to the driver's own delay, not what it adds through the port wire, so a
  port with a long wire comes out early (*Integration notes*, section
  "Timing models against the routed block").

Not run
-------

The rest of the ECO, the threshold-voltage swap, the own checks, ``signoff
run``, ``make views`` and ``make views-bad`` as targets, and ``signoff run
--release`` did not run. The macro-path report at FF had not ended when the
trial was read. On the clock-tree database the macro-path report found no
path, since its macros are not yet clocked, and stopped with an error. Continuous integration passed on commit b017c71
from a fresh clone with an empty home folder (in about 38 minutes, with
this run beside it).

The picture is the placed design of the run (``make layout-image``), the last
stage that it wrote a picture of:

.. image:: route-10.png

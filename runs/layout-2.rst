Layout of the mended credit, first run
======================================

.. image:: layout-2-units.png
   :width: 300
   :alt: Cells by unit at the tree stage of run layout-2

Run layout-2 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout
of commit ddc3fbd, whose build folder took over the synthesis, floorplan and
placement of trial t1 (the same RTL and scripts, so every stamp matched).
The back end is main's: one site of padding, 60% of M2 kept from global
routing, the smaller clock tree and hold repair by class. It ran at eight
threads, fourteen for detailed routing. The run was stopped by hand;
the stage it reached is given below.

Fetch link
----------

The credit change puts the dense-window refutation and the owed-group
credit on the path from ``fetch_data`` (560 ps into the cycle) to the six
credit and ready registers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup slack (ps)
     - Path
   * - placement, adder form of the refutation (layout-1, debd1ff)
     - -288.2
     - ``fetch_data[15]`` to ``u_fetch.ready``, 36 cells
   * - placement, at-least counts in a tree (t1, ddc3fbd)
     - -4.0 (TNS -24.1)
     - ``fetch_data`` to ``u_fetch.credit[0]`` and ``u_fetch.ready``
   * - tree stage (layout-2)
     - -35.9 (TNS -277.8)
     - ``fetch_data`` to ``u_fetch.credit[0]``
   * - global routing's repair (layout-2)
     - -52.7 after 450 iterations, 703 endpoints
     - ``u_fetch.credit[4]``

The tree stage found the credit and ready registers 3.4 to 6.3 ps after the
mean at SS and kept no skew buffer, since every strength it tried put them
23.2 ps or more after the mean, beyond its 22 ps limit. Route-8's flow had
given them about 15 ps, which the link then used.

Other figures
-------------

.. code-block:: text

   synthesis          73,304 cells (route-11's RTL: 72,010)
   tree, SS estimate  mean 345.2 ps, port registers -10.6 to +15.1 ps
   hold buffers       172 (margin 0) + 214 (margin 6 ps) at the tree stage
   global route       0 overflow, 21.33% of M2 to M7, 941,586 um

Trial t2: long bytes decoded from the byte values
--------------------------------------------------

.. image:: t2-units.png
   :width: 300
   :alt: Cells by unit at placement of trial t2

Commit 5a7a7df decodes the long bytes of the refutation from the byte values
instead of the predecoded immediate class. Trial t2 took its RTL through
synthesis (73,227 cells), placement and the tree stage's setup repair in a
clean checkout, and was stopped in the tree stage's hold repair.

.. code-block:: text

   3_place_timing.rpt   worst slack max -3.392   tns max -5.927
                        Startpoint: fetch_data[29]   Endpoint: u_fetch.ready$_SDFF_PP1_
   4_1_cts (setup)      final | ... | -16.407 | -1463.3 | -106.7 | 9 | u_fetch.credit\[0\]$_SDFF_PP0_/D
   FLW-0969             0 clock buffers delay the fetch credit and ready registers to 4.2 to 5.1 ps after the mean.

.. list-table::
   :header-rows: 1

   * - Stage
     - layout-2 (ddc3fbd)
     - t2 (5a7a7df)
   * - placement, worst slack and TNS (ps)
     - -4.0, -24.1
     - -3.4, -5.9
   * - tree stage's setup repair, final line: worst slack and endpoint TNS (ps)
     - -36.0, -271.9 (nine endpoints)
     - -16.4, -106.7 (nine endpoints)

Not checked
-----------

Nothing after the stage reached below was run: no ECO, swap, own checks,
sign-off or views. The fetch link is not expected to close in this run.

Stage reached when the run was stopped: global routing's repair, after 1,223 iterations at -52.7 ps; the routed database and everything after it were not written.

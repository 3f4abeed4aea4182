Clock tree and hold repair at the tree stage
============================================

Route-11's tree had a mean register arrival of 312.6 ps at SS from ``clk``
and 6.02 mW of clock power at TT at sign-off, and its tree stage inserted
1,497 hold buffers, 1,170 of them on scan connections, where global routing
added 139 more and the ECO 124. These trials change the tree's structure and
the hold repair and judge both on the tree stage's own estimate, before
routing. The tree trials ran the flow's ``do-cts`` as ``flow/backend.mk``
runs it, at four threads, over a copy of a placed database; the hold trials
ran timing sessions of one thread on route-11's databases.

Where the tree's delay and power went
-------------------------------------

On route-11's ``4_cts.odb`` (placement parasitics; TT power summed over the
cells that drive a clock net, with sign-off's activity on the clock gates'
outputs, 6.06 mW where sign-off read 6.02 mW):

- 442 leaf buffers took 3.31 mW, 236 buffers above them 1.90 mW, the macro
  branch 0.38 mW, 520 dummy loads 0.21 mW and 17 delay buffers 0.16 mW.
- The builder's wire repair strung three or four repeaters of mixed
  strength on the 120 um from the south pin to the two roots, which the
  roots reached at 94 to 117 ps at SS.
- Gated registers sit two to four levels of about 30 ps below an LVT
  ``ICGx1`` of 22 to 27 ps, and the ungated ones behind two or three of the
  builder's delay buffers. A register lies 11 to 14 cells from the pin.

Tree trials
-----------

.. image:: tree-trial-1-units.png
   :width: 400
   :alt: Cells by unit after the tree stage of the one-site placement


.. list-table::
   :header-rows: 1

   * - Estimate at the tree stage
     - route-11's tree
     - F1: clusters of 24 within 50 um, no dummy loads, one ``BUFx12f`` trunk
     - F2: F1 and clock gates moved to their registers
     - N1: F1 with the trunk rule of commit 25e9d7a, placement of the new RTL without padding
   * - mean / least / most register arrival at SS (ps)
     - 362.7 / 323.8 / 381.5
     - 320.6 / 290.5 / 355.4
     - 316.5 / 291.0 / 363.1
     - 320.7 / 297.2 / 361.9
   * - mean arrival at TT, FF (ps)
     - 278.7, 231.8
     - 254.7, 218.5
     - 253.1, 218.4
     - 251.6, 213.7
   * - clock power at TT (mW)
     - 6.06
     - 4.04
     - 4.07
     - 4.07
   * - clock cells
     - 1,267
     - 458
     - 456
     - 481
   * - port register window at SS, TT, FF (ps)
     - 17.2, 17.0, 17.3
     - 27.6, 21.2, 20.1
     - 46.5, 35.8, 29.9
     - 37.3, 27.7, 23.2
   * - clock-pin slew at TT (ps)
     - 31.1
     - 42.9
     - 42.9
     - 37.9
   * - setup / hold after the stage's repair (ps)
     - +13.9 / +11.8
     - +20.5 / +11.9
     - +19.8 / +11.8
     - +19.4 / +11.6
   * - hold buffers (stock repair at 12 ps)
     - 1,497
     - 1,526
     - 1,698
     - 1,417

F1 to F3 placed route-11's ``base/3_place.odb``. Moving the clock gates to
their registers' centroid and sizing them by fanout saved 4 to 9 ps but
widened the window and cost 86 to 172 hold buffers, so it was left out. A
tree built without insertion delay put the gated registers at 479 ps against
266 ps for the ungated ones and the port registers from -148 to +77 ps about
the mean, and 30 registers within 60 um a leaf gave a slew of 52.2 ps at TT.
In N1 two macro pairs landed 8.8 and 10.7 ps after their tap target, so they
lead their drivers by about 14 ps instead of 25 ps. Route-11's estimate lay
50.1 ps above its sign-off figure, so N1's 320.7 ps stands for about 271 ps.

Hold repair by class
--------------------

The drift of hold slack at FF from the tree's estimate to sign-off,
endpoint by endpoint on route-11 (sign-off's own SPEF at FF gave exactly its
+9.680 ps), for endpoints estimated under 25 ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Tree estimate to sign-off: least, 1st percentile, median (ps)
     - Global route to sign-off
     - ECO's extraction to sign-off
   * - scan connections
     - -9.7, -4.4, -0.1
     - -7.2, -3.2, -0.5
     - -5.2, -1.2, 0.0
   * - port registers
     - -6.0, -4.0, +1.6
     - -6.4, -5.7, -2.3
     - -3.1, -2.6, -1.3
   * - register to register
     - -6.0, -3.5, +2.2
     - -4.7, -4.4, -0.5
     - -1.8, -1.7, +0.1

No macro input was under 25 ps (least 52.5 ps estimated, 57.3 ps at
sign-off), and at TT no endpoint near the limit lost more than 3.2 ps. The
drift at SS was not measured. With route-11's sign-off parasitics, 137 of its
1,760 hold buffers are needed at FF, counted by removing the hold buffers on
each endpoint's worst path (114 at port registers, 19 on scan connections, 4
on scan inputs, none between registers). That count uses worst paths only
and ignores the load change at the driver.

``flow/hold_repair.tcl`` repairs each class to its own margin in rising order,
holding the classes already done out of each later pass by a temporary
``set_false_path -hold``. On route-11's ``4_cts.odb`` with its 1,497 hold
buffers removed (the stock repair then inserted 1,496 again, against route-11's
1,497), margins of 6 ps on scan connections, port registers and register
paths and 43 ps on macro inputs inserted 289 buffers in 317 s, against 958 s
for the stock repair: 98 on scan connections, 183 at port registers, 7
register to register and 1 on an endpoint that no class listed at the start.
The flow's hold after the repair was +6.0 ps with setup unchanged (+13.9 ps).
A model from each endpoint's own drift in route-11, which gives 133 and 122
later repairs where route-11 had 138 and 125, predicts +3.4 ps on scan
connections, +4.0 ps at port registers and +5.5 ps between registers at
sign-off at FF. Nothing of this trial was routed or extracted.

Commit 25e9d7a takes F1's clustering and N1's trunk rule, and the class
margins with 10 ps on macro inputs, whose lead N1 shortened. Commit bb18bc7
sets 6 ps at global routing and in the ECO (design review R18).
``make hold-repair-bad`` runs the repair with the removal of its exceptions
disabled, and it stopped with FLW-1403, as it must.

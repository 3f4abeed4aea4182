Integration notes
=================

The decode unit ``idu`` is one flat hard block, placed once in the front end
of each core. Its west edge faces the instruction cache and the branch unit,
and its east edge faces the issue stage, which sits across the core. The die
is 217.35 um by 282.69 um (61,442.7 um2), with a core of 213.03 um by
278.37 um that lies 2.16 um inside it on every side. The outline is that of
run ``place-5`` on the RTL of commit a04e907 and is fixed at the RTL freeze.
Its ports and their behaviour are specified in *Interface of the decode
unit*, and its floorplan and budgets in *Plan of the decode unit*.

Clock and reset
---------------

The block has one clock, ``clk``, on the south edge. It runs at 1.25 ns in
functional and BIST operation and at 10 ns during scan shift. There is no
asynchronous input and no clock crossing inside the block. Every port budget
counts from the mean clock arrival at the block's registers. The block's
timing views will give the clock latency from ``clk`` to those registers,
which the chip's clock tree must allow for. The block's own clock tree has
not been built yet, so no latency figure exists.

``rst_n`` is active low and synchronous to ``clk``. It is sampled into a
reset register before use, so it is timed as an ordinary input with a budget
of 500 ps, and it must be low for at least one rising edge. The reset is in
effect from the edge that samples ``rst_n`` low to the edge that samples it
high. While it is in effect, ``fetch_ready`` and ``hop_valid`` are low, so
neither link transfers, and a redirect seen then is applied when it ends.
The template tables keep their contents through a reset. The other state
that a reset clears is listed in *Interface of the decode unit*, section
"Reset".

Memory BIST
-----------

The BIST is started and read through configuration packets on the fetch
link, in the access sequence given in *Interface of the decode unit*, section
"Memory BIST". A march covers all 16 macros in about 2,600 cycles (3.25 us at
800 MHz) and answers with one pass bit per macro and a done bit. It leaves
every table entry at 0, so the templates must be written after it and before
the redirect that starts decoding. The ``bist`` mode constrains the
controller's paths at 800 MHz, with ``scan_en`` low.

Power
-----

The block's supply pins are its M9 supply straps, 1.9 um wide, in VSS and VDD
pairs 0.5 um apart with one pair every 7.896 um, from die edge to die edge.
Each gap between two supply pairs holds a pair of M9 spreading straps, 1 um
wide and also die edge to die edge, which are joined only to the block's M8
and are not pins. M8 holds no strap of its own, only strips over every rail
and over the macros' M4 supply stripes that join the supply straps sideways.
The core's grid is assumed to feed each rail through pads of 16 um by 16 um,
50 um apart in both directions, the VSS pads offset from the VDD pads by 25 um
in both directions, and each pad joins every M9 strap of its rail that runs
under it. Spreading straps under a pad are fed too, so the sign-off figures
assume that the chip's grid reaches them there as well as the pins. The
block's IR budget of 3% of the supply on each rail counts from those pads, and
the sign-off IR check is given the points where the pads meet the straps
(``signoff/idu.sources.toml``, written by ``flow/power_sources.tcl``). The
drop of the core's grid up to the feed points adds to the block's own drop and
must be budgeted at the chip level. Nothing of the block is routed on M8 or M9
except the power grid, and signals stay on M1 to M7.

Run ``route-4``, on the grid that preceded this one, read 19.3% on VDD and
24.7% on VSS at sign-off, against 3% (*Back end of place-5*, section
"Sign-off"). The present grid was solved on that run's routed database with
sign-off's own IR script and read 2.75% on VDD and 2.69% on VSS at sign-off's
power of 103.1 mW, in which each macro draws about 5.4 mW. With 3 mW for each
macro, as the specification assumes, it read 1.61% and 1.56% (*Grid trial*,
section "Steps"). The trial's worst points lie at the macros whose straps
carry no feed point. Run ``route-5``, the first on this grid, read 2.43% on
VDD and 2.29% on VSS at sign-off, with its worst points at macros (*Back end
with the rebuilt grid*, section "Sign-off of the routed database").

Pin order
---------

The pins are placed on three edges, and the north edge has none. On the east
edge they are spread evenly over the core height (y from 2.16 to 280.53 um)
and on the south edge over the middle gap of the south row (x from 108.31 to
116.31 um). On the west edge they stand at four M4 tracks, in a group centred
on the middle band, so that the fetch window's bits reach the fetch buffer
over short wires. Every pin centre lies on a routing track, so on the east
and south edges the spacing varies by one track about the pitch given. Each
edge takes the order given, and each pin is 0.096 um by 0.024 um at the die
boundary.

.. list-table::
   :header-rows: 1
   :widths: 10 8 22 12 48

   * - Edge
     - Layer
     - First to last pin centre (um from the die's south-west corner)
     - Pitch (um)
     - Order
   * - west
     - M4
     - y from 119.580 to 163.164
     - 0.192
     - From south to north: ``redir_valid``, ``redir_addr[0]`` to
       ``redir_addr[47]``, ``fetch_ready``, ``fetch_valid``, ``fetch_type``,
       ``fetch_addr[0]`` to ``fetch_addr[47]``, ``fetch_data[0]`` to
       ``fetch_data[127]``.
   * - east
     - M4
     - y from 2.412 to 280.284
     - 0.505
     - From south to north: ``hop_op[511]`` down to ``hop_op[256]`` (lane 3,
       then lane 2), ``hop_valid``, ``hop_type``, ``hop_ready``,
       ``hop_lane_valid[0]`` to ``[3]``, ``hop_len[0]`` to ``[15]``,
       ``hop_flags[0]`` to ``[15]``, then ``hop_op[255]`` down to
       ``hop_op[0]`` (lane 1, then lane 0).
   * - south
     - M5
     - x from 108.540 to 116.076
     - 0.421
     - From west to east: ``scan_in[0]`` to ``scan_in[7]``, ``scan_en``,
       ``rst_n``, ``clk``, ``scan_out[0]`` to ``scan_out[7]``.

The west group lies in the middle band between the halos of the two macro
rows. Each lane's operation bits on the east edge lie beside that lane's
macros, lanes 2 and 3 in the south half and lanes 0 and 1 in the north half.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - shift enable, low in functional and BIST operation
   * - ``scan_in``
     - in
     - 8
     - one input for each chain
   * - ``scan_out``
     - out
     - 8
     - one output for each chain

Every flip-flop is on one of eight chains, whose longest is at most 1.1 times
the shortest. The chains are stitched by location after placement, so
``scan_out`` is tied low in the RTL and only the netlist carries the chains.
The placements recorded so far are not stitched yet. The macros are outside
the chains and stay disabled while ``scan_en`` is high.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk`` period
     - ``scan_en``
     - Port budgets
   * - ``func``
     - 1.25 ns
     - 0
     - as in the plan
   * - ``shift``
     - 10 ns
     - 1
     - 5 ns
   * - ``bist``
     - 1.25 ns
     - 0
     - as in the plan

Estimates
---------

The macro ``fakeram_256x128`` has a typical view only (0.7 V, 25 C), and it
is timed at every corner with a 10% derate. Every setup and hold figure of a
path into or out of a macro is therefore an estimate. The macro power of
3 mW at one read per cycle is the specification's estimate, and every IR
figure that uses it is an estimate too. Reports mark these figures as
estimates. The outline rests on the cell area measured in run ``place-5``
and is fixed, so it is no longer an estimate.

Changes of release 1.5
======================

Release 1.5 was not made. The back end that this plan describes is that of
release 1.6 (run ``layout-3``, commit 8e0c17c), whose RTL also mends three
faults against the requirements; its figures are in the README. Against the
targets below, run ``layout-3`` met the clock power (4.16 mW), the leakage
(2.198 mW), the mean register latency from ``clk`` at SS (286.2 ps) and
setup and hold (+12.2 ps, +4.9 ps at FF). It missed the power (102.53 mW),
the standard-cell area (9,146.9 um2), detailed routing (1 h 20 min 46 s,
23,781 violations after the first iteration) and the closure ECO (1 h 21 min
34 s of routing alone). The tree stage inserted 506 hold buffers and the ECO
76; the buffers of global routing's repair and the share on scan
connections were not counted against this plan. ``make signoff`` did not run
whole in one command (the README says why).

Release 1.5 is a new base database of the block, built from the RTL with the
lock rule of release 1.4 folded in (*Interface of the decode unit*, section
"Form check"). Its abstract stays as release 1.4 has it: the outline of the
RTL freeze, the macro places, the pins, their order and the supply straps. It
changes how the back end places, routes, clocks and repairs the block, to
lower the power, the area and the turnaround that releases 1.2 to 1.4 left.
The figures of release 1.3 below come from run ``route-11``, whose database
release 1.4 changed by two cells a lane.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-11``
     - Release 1.5 target
   * - power at TT
     - 104.07 mW, of which 86.4 mW in the macros (an estimate, from the
       macro's Liberty and the 3 mW a macro of the limits)
     - at most 102.3 mW
   * - clock power at TT
     - 6.02 mW
     - at most 5.0 mW
   * - leakage at TT
     - 2.20 mW
     - at most 2.20 mW
   * - standard-cell area
     - 8,961.55 um2
     - at most 8,700 um2
   * - hold buffers, tree stage, global routing and ECO
     - 1,497, 139 and 124 (1,170 on scan connections at the tree stage)
     - at most 600, of them at most 300 on scan connections
   * - mean register latency from ``clk`` at SS
     - 312.6 ps
     - at most 290 ps
   * - setup at SS, hold at every corner
     - +11.1 ps, +9.7 ps at FF
     - at least +5 ps, at least 0 ps
   * - detailed routing
     - 1 h 46 min at fourteen threads, 36,635 violations after the first
       iteration
     - at most 1 h 10 min, at most 18,317 violations after the first
       iteration
   * - closure ECO
     - 1 h 35 min of routing, every signal net routed again
     - at most 30 min to its GDS
   * - ``make signoff`` from an empty build folder
     - 6 h 36 min
     - at most 4 h 30 min

Placement and detailed routing
------------------------------

The first iteration of detailed routing in ``route-11`` left 36,635
violations, and the router then spent three more iterations of 14 to 31 min
on them. By the router's own report of that iteration, 24,053 of them lie on
M2 and 8,947 on M3: 13,563 end-of-line keep-out markers, 3,239 shorts and
2,586 end-of-line spacing markers on M2, and shorts, spacing and keep-out
markers of 1,839 to 2,286 each on M3. M2 carries the cells' pin access, so
the markers are those of access wires crowded against each other and
against through wires that global routing put on M2.

A full first iteration needs about 30 GB and 30 min at fourteen threads, so
the settings were judged on a window of the middle band instead
(``make route-trial``): the cells of a placed database whose centres lie
between x = 45 and 145 um, about 45,000 to 53,000 of the block's 83,000
instances with the length decoder, the marker, the aligner and most of the
lookup, routed globally and then through the router's first iteration. On
the placement of the new RTL with the settings of ``route-11`` the window had
0.46 markers a cell.

.. list-table::
   :header-rows: 1

   * - Placement padding, M2 adjustment
     - Instances in the window
     - Markers after the first iteration
     - Markers a cell
   * - none, 0.25 (``route-11``'s settings)
     - 53,384
     - 24,564
     - 0.460
   * - one site, 0.25
     - 48,609
     - 19,397
     - 0.399
   * - one site, 0.6
     - 48,609
     - 14,216
     - 0.292
   * - one site, 0.8
     - 48,609
     - 13,412
     - 0.276
   * - two sites, 0.6
     - 44,772
     - 11,659
     - 0.260

The window's markers lie in every unit at a similar rate (the length
decoder 352 a thousand cells, the marker 413, the lookup 320, the aligner
279, with one site and 0.6), and they do not follow the utilization of the
5 um bins, which lies between 40% and 60% for most of them. The cause is the
number of access and through wires on M2 in the middle band, not a dense
spot. Two changes go in together. Global and detailed placement pad every
cell by one site on each side. Global routing keeps 60% of M2 for the router
(``flow/grt_layers.tcl``, the platform's 0.25 elsewhere), set before global
routing and in the ECO's incremental routing, and not at placement, whose
routability mode would read it. An M2 adjustment of 0.8 moved markers to M4
to M7 and gained little more. Together they cut the markers a cell in the
window by 37%.

Two sites of padding cut them by 43%, and run ``route-12`` took them through
detailed routing. They filled the band between the macro rows and pushed
the output buffer into the east strip, and the tree on that placement came
out as late as route-11's, with port registers 66 ps early (section "Clock
tree"), so one site stands. With two sites the whole block's first
iteration left 22,706 violations, 62% of route-11's 36,635 and above the
18,317 of the target, which stays open, and the router ended clean after six
iterations in 1 h 22 min 22 s against route-11's 1 h 46 min 11 s. One site is expected to leave more.

The setup slack of the placed design was -0.3 ps without padding, -1.6 ps
with one site and -1.5 ps with two, which the tree stage's repair closes.

Closure ECO
-----------

The ECO repairs the routed database on extracted parasitics and has so far
routed every signal net again from its guide, because the router, read back
with the kept wires, did not converge (``route-5``) and with every unchanged
net held it stopped at violations against held wires that it could not rip
up. Release 1.4's ECO met both: a held net that the router or the rule check
of the region finds in a violation becomes an ordinary net, with its wires,
in the next pass, and each pass repairs the database that the one before
assembled. The closure ECO takes the same method.

1. The repair session keeps the database's wires, repairs setup, hold, slew
   and capacitance on the extracted parasitics, legalizes only new and
   resized cells, and lists every net whose pins, places or masters
   changed. The wires of those nets are destroyed, and global routing
   gives them new guides.
2. A routing session holds every other signal net as special wiring with
   its shapes and routes the listed nets.
3. The router's rule check over the region of the nets routed again lists
   every held net in a marker. Those nets become ordinary nets with their
   wires in the next pass, which starts from the database that the last
   pass assembled. The passes end when no marker is left, and the stage
   fails after six.
4. Only the wires that a pass changed are copied into the repair's database,
   which then gets fill, the final step and the GDS.

A first trial on route-11's database stopped before its first pass ended.
After the repair session 73,963 of the 76,248 wired nets no longer had
their detailed wires but wires of global-route form, which start on M1 with
via stacks at the centres of the routing cells, and none of the four nets
compared was among the 565 that the repair changed. The router's rule check
found 9,263 markers in one 10 um square where the start database has 4.
A bisection found the cause in the extraction, which re-encodes every
wire in tree order from its driver with the same shapes, and which the
router then reads badly. A restore step after the repair, which puts the
start database's wire back on every unchanged net and checks every wire
against the start, gave the repair's result unchanged and the start's 4
markers. Until the routing passes have been run on such a database, the ECO
routes every signal net again as before. The trial also measured the
method's own cost: pin access of the whole block takes 11 min at six
threads, and the router's rule check about 80 s a 50 um tile at 18 GB, so
the 30 min target needs the router's fourteen threads.

Hold repair
-----------

The tree stage repaired hold to 12 ps over the 10 ps uncertainty on every
endpoint, and global routing and the ECO did the same. Most scan connections
keep 10 to 15 ps before that margin, so 1,170 of the tree stage's 1,497
buffers went on scan connections, and global routing added 139 more that the
count of release 1.3 left out (1,760 in all with the ECO's 124). With
route-11's sign-off parasitics, 137 of the 1,760 are needed for hold at FF,
counted by removing the hold buffers on each endpoint's worst path: 114 at
port registers, 19 on scan connections and 4 on scan inputs. No register to
register buffer is needed.

The drift of hold slack at FF from the tree stage's estimate to sign-off was
measured endpoint by endpoint on route-11, for the endpoints estimated under
25 ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Tree estimate to sign-off: least, 1st percentile, median (ps)
     - Global route to sign-off (ps)
   * - scan connections (5,088)
     - -9.7, -4.4, -0.1
     - -7.2, -3.2, -0.5
   * - port registers
     - -6.0, -4.0, +1.6
     - -6.4, -5.7, -2.3
   * - register to register
     - -6.0, -3.5, +2.2
     - -4.7, -4.4, -0.5
   * - macro inputs
     - none under 25 ps (least slack 52.5 ps)
     - none

At TT no endpoint near the limit lost more than 3.2 ps, and every endpoint
keeps 17.9 ps. The tree stage therefore repairs each class to its own
margin: 6 ps on scan connections, port registers and register-to-register
paths, 10 ps on macro inputs, none of which came within 25 ps in route-11
(their least slack, 52.5 ps, rests on the macro's typical-only view and is
an estimate), and none on the scan enable, which sign-off holds constant in
every mode. The margins are taken in rising order, and
the classes already done get a temporary hold exception on their endpoints
for each later pass. The exceptions are removed after the passes, and the
repair writes the constraints and stops if they then hold a false path that
they did not have before, because the tree stage's SDC is read by every
later stage.
Global routing and the ECO repair to 6 ps, since from the ECO's extraction
to sign-off no endpoint lost more than 5.2 ps (1.2 ps at the 1st
percentile). On route-11's tree with its hold buffers removed, the class
margins inserted 289 buffers (98 on scan connections, 183 at port registers,
7 register to register and 1 that became critical during the passes)
against 1,496 for the stock repair on the same database, which equals the
1,497 of route-11. The predicted sign-off hold at FF, from each endpoint's
own drift in route-11, is +3.4 ps on scan connections, +4.0 ps at port
registers and +5.5 ps between registers. This prediction must be confirmed
by extraction on the new tree.

Clock tree
----------

In route-11 the clock ran about 100 ps from the south pin to the tree's
roots over three or four repeaters of mixed strength that the builder's wire
repair strung on the 120 um path, and then about eight levels to the
registers. The builder roots each gated branch at its clock gate, which
placement leaves near the logic of its enable, up to 57 um from the
registers that the gate clocks (the length decoder's entry gates clock
1,166 registers each). The ungated registers are then delayed by two to four
buffers to the depth of the deepest gated branch. Leaf clusters of 10 to 20
registers gave 442 leaf buffers, whose internal power was over half of the
clock power, and the builder hangs dummy loads on lightly loaded buffers to
even out a level.

The new structure is built in the same stage, in this order:

1. Leaf clusters take up to 24 registers within 50 um, and no dummy load is
   inserted. On route-11's placement this gave 201 leaf buffers instead of
   442, and 456 clock cells in all instead of 1,267 (730 buffers, 520 dummy
   loads and 17 clock gates).
2. The repeaters from the pin to the roots are replaced by a chain of one or
   two strong buffers (``BUFx12f`` or ``BUFx16f``) along the straight path,
   up from the pin and then across, of the count and strength that bring the
   roots' outputs earliest. A strong first buffer loses, because the port's
   driver sees its input.
3. The existing steps follow unchanged: repeaters on long tree wires, the
   gated branch balance, the port register window, the early macro branch
   and the fetch-link skew. A trial move of the port register window that
   leaves a register without a clock arrival is rejected.

Moving each clock gate to the centroid of its registers and sizing it by
fanout was tried and left out. It saved 4 to 9 ps of latency, but widened
the port register window from 28 to 46 ps at SS and cost 86 to 172 more
hold buffers. Building the tree without insertion delay was rejected too,
since the gated registers then landed at 479 ps against 266 ps for the
ungated ones.

.. list-table::
   :header-rows: 1

   * - Tree stage estimate
     - ``route-11``'s tree
     - New structure, placement of the new RTL without padding
   * - mean register arrival at SS, TT, FF
     - 362.7, 278.7, 231.8 ps
     - 320.7, 251.6, 213.7 ps
   * - clock power at TT
     - 6.06 mW (sign-off 6.02 mW)
     - 4.07 mW
   * - port register window at SS, TT, FF
     - 17.2, 17.0, 17.3 ps
     - 37.3, 27.7, 23.2 ps
   * - clock-pin slew at TT
     - 31.1 ps
     - 37.9 ps
   * - macro pairs' lead on their drivers
     - within 8 ps of 25 ps
     - two pairs 8.8 and 10.7 ps late, so about 14 ps ahead

The estimate of route-11's tree lay 50.1 ps above its sign-off figure of
312.6 ps, so the new tree's 320.7 ps stands for about 271 ps, against the
target of 290 ps. The clock power is summed over the cells that drive a
clock net with placement parasitics and sign-off's activity on the gate
outputs, which gave 6.06 mW on route-11's tree where sign-off gave 6.02 mW.

On the placement with two sites of padding (run ``route-12``) the port
register window step drove the mean arrival from 338.9 to 363.1 ps in four
passes and left port registers 66.5 ps early at SS, because every buffer
that it put ahead of an early branch moved the mean with it. On the one-site
placement the same flow gave a mean of 329.4 ps at SS (about 279 ps by
route-11's offset), port registers within -12.1 to +21.8 ps, a slew of
36.1 ps at TT, 4.28 mW of clock power and 602 hold buffers at the tree stage
(277 on scan connections, 307 at port registers, 18 between registers),
with macro inputs keeping 16.0 ps of hold.

The tree must meet the targets above with the port registers within the
62.5 ps window of sign-off at SS, TT and FF, a clock-pin slew at TT of at
most 60 ps, and the macros about 25 ps ahead of the registers that drive
them. The new structure's window of 37.3 ps at SS is wider than the 30 ps
that the plan's port budgets allow for, so the port paths' own setup and
hold at sign-off decide whether it stands. It is judged at the tree
stage on its own estimate, and its figures at sign-off come from the first
full run.

Area and power recovery
-----------------------

Sign-off measured 17.6 mW in the standard cells of route-11: 6.02 mW in
the clock network, 4.76 mW in the registers and 6.79 mW in the
combinational cells, with 2.20 mW of leakage. The recovery is a scripted
stage after the threshold-voltage swap, on the routed database with
extracted parasitics. Cells on paths with slack to spare at every corner
and mode are swapped to a threshold voltage that leaks less, which keeps
the footprint and needs no routing, and cells that can be made smaller are
downsized, which needs their nets routed again by the ECO's routing. The
clock network (tree buffers, clock gates, macro taps and the fetch-link
buffers) is left alone, because swapping the SLVT tree back to LVT would
lengthen the latency by about 46 ps. A threshold-voltage swap is kept only
if setup at SS stays above 5 ps in ``func`` and ``bist`` and hold above 0 ps
at every corner in every mode. A downsized cell must keep the ECO's 6 ps of
hold in ``func``, ``bist`` and ``shift`` and setup above 5 ps plus the
drift that its routing brings. The wider placement adds
13% of global-route wire length (957,549 um against 844,745 um without
padding), which the combinational power pays for in part, so the clock
tree and the hold buffers must give most of the 1.8 mW that the power target
asks. By the figures above the clock gives about 1 mW and the hold buffers
about 0.1 mW, and removing 1,160 hold buffers and 240 leaf buffers frees
about 130 um2 of the 262 um2 that the area target asks, so the recovery must
give the rest of both.

The lower latency is a change of the hand-off. The integration notes, the
constraints and the timing models of release 1.5 give the new latency, since
a core balanced to release 1.4's latency would lose the difference on the
``hop_ready`` input.

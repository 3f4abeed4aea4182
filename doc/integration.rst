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
counts from the mean clock arrival at the block's registers, so the chip's
clock tree must treat the block's mean latency from ``clk`` (section
"Constraints") as the insertion delay of that pin.

``rst_n`` is active low and synchronous to ``clk``. It is sampled into a
reset register before use, so it is timed as an ordinary input with a budget
of 500 ps, and it must be low for at least one rising edge. The reset is in
effect from the edge that samples ``rst_n`` low to the edge that samples it
high. After the edge that first samples it low, ``fetch_ready`` and
``hop_valid`` are low, so neither link transfers. A transfer or redirect
taken at that first edge is discarded with the reset, and a redirect seen at
a later edge of the reset is applied when it ends (*Interface of the decode
unit*, section "Reset").
The template tables keep their contents through a reset. The other state
that a reset clears is listed in *Interface of the decode unit*, section
"Reset".

BIST access
-----------

One controller runs a March C- over all 16 macros at once. It is started
and read by configuration packets on the fetch link (``fetch_type`` = 1),
and each packet is answered on the host-operation link (``hop_type`` = 1)
in link order, with ``hop_lane_valid``, ``hop_len`` and ``hop_flags`` at 0.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Step
     - Packet
     - Response
   * - start
     - ``fetch_addr[3:0]`` = 4. The lane mask, read lane, index and
       ``fetch_data`` are ignored.
     - Sent when the march ends. ``hop_op[31:0]`` holds the result,
       ``hop_op[175:128]`` the packet's ``fetch_addr``, and every other bit
       is 0, the error bit ``hop_op[176]`` included.
   * - status and result read
     - ``fetch_addr[3:0]`` = 5, the other fields ignored.
     - The same fields, with the result of the last march.

The result has the pass bit of lane ``i``, bank ``b`` at bit ``4i+b``
(bits 15 to 0) and the done bit at bit 31. There is no separate status
command, and no status can be read while the march runs, because every
packet behind the start waits for it. A result read therefore returns the
same word as the start's response, and after a reset, before any march, it
returns 0.

The march makes ten accesses to each of the 256 words of every macro, 2,560
cycles. Counted as for latency, a start taken at edge 0 with nothing ahead
of it leaves the marker at edge 2, and the controller makes its accesses in
the cycles after edges 3 to 2,562. The last read is compared in the cycle
after edge 2,563, the end is registered at edge 2,564, and the released
packet reaches the output buffer at edge 2,566, so the response is presented
after edge 2,566 (3.21 us at 800 MHz). Windows ahead of the start delay it
by the cycles they need to leave the marker. The bench confirms the count:
run with ``+case=powerup +ready=high +trace`` on the RTL of commit a04e907,
it took the start in cycle 2,255 and the response in cycle 4,822.

The march leaves every word of every macro at 0. Every entry then has
skeleton A not valid, so every instruction gets the software flag until its
template is written again. The mode register is unchanged.

The tables are not reset and hold unknown entries after power-up, and an
unknown entry may pass the form check as a template. Before the first
redirect after power-up, software must therefore:

1. send BIST start and wait for its response, and check that the done bit
   and all 16 pass bits are set;
2. write the templates of every entry in use (every other entry stays
   empty);
3. write the mode, if it is not the 64-bit mode of the reset;
4. send the redirect that starts decoding.

Writing every entry of every lane instead of step 1 also leaves no unknown
entry, but it does not test the macros. A reset during the march abandons it
without a response and leaves the tables partly written, so the sequence is
then run again.

A clear pass bit with the done bit set names the failing macro: bit
``4i+b`` is the macro ``g_lane[i].u_lookup.g_bank[b].u_sram.u_macro``,
which holds entries 256b to 256b + 255 of lane ``i``'s table and stands in
that lane's quadrant (*Plan of the decode unit*, section "Floorplan"). A
macro fails on any mismatch in any read of the march, and the result does
not say which word or bit.

The bench runs the sequence in case ``bist`` (runs
``case=reset,bist,redirect,packets,seed=6`` and ``case=length,span,forms,control,redirect,stall,powerup,packets,reset,bist,ready=high``): a result
read before any march, a start behind a stream with a mode write and a
redirect behind it, the result with every pass bit and the done bit, reads
of the cleared table, the entries in use written back and decoded, and the
result after a reset. The same runs reset the block 1,000 cycles into a
march and check that no response comes, that the result reads 0, that the
entries read back hold the levels the march had written, and that the
block decodes once the entries in use are written again and runs a whole
march on the next start. Case ``powerup`` (runs
``case=length,span,forms,control,redirect,stall,powerup,packets,reset,bist,ready=high`` and
``case=powerup,packets,forms,offsets,ready=wait,seed=9``) runs the sequence
from a table full of valid-looking entries. The sign-off command's fault
runs show that the result names the failing macros. In the first, every
macro model reads bit 77 of word 90 as 0, and all 16 pass bits are cleared.
In the second, the same bit reads as 0 from the macro of lane 2, bank 1
alone (the fault sits in that bank's read data in the template lookup), and
the result read back clears pass bit 9 and no other. The bench names
every macro whose pass bit differs from the expected one, for example
``BIST result 8000fdff where 8000ffff is expected, macro 9 (lane 2, bank 1)
fails``. The fault entries require only that the bench fail, so the
message that names the macro was read from the log of a run on the faulty
copy, not checked by the command. Both faults were caught by ``make bench``
and by continuous integration on commit b017c71.

Constraints
-----------

The constraints of the three modes are ``constraints/func.sdc``,
``constraints/shift.sdc`` and ``constraints/bist.sdc``, in picoseconds and
femtofarads. They differ only where the table says so.

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 16 40

   * - Setting
     - ``func``
     - ``shift``
     - ``bist``
     - Reason
   * - period of ``clk``
     - 1,250
     - 10,000
     - 1,250
     - 800 MHz core clock, scan shift at 100 MHz, and the march at the core
       clock
   * - uncertainty
     - 38 setup, 10 hold
     - as ``func``
     - as ``func``
     - the specification's
   * - case analysis on ``scan_en``
     - 0
     - 1
     - 0
     - each mode times one setting of the scan multiplexers and the clock
       gates' test enables
   * - case analysis on the BIST select
     - none
     - none
     - held at 1 (``u_bist.select`` QN at 0)
     - the march owns every macro port, so only the controller's paths reach
       the macros
   * - derates, early and late
     - 0.95 and 1.05 on cell and net delays, 0.90 and 1.10 on
       ``fakeram_256x128``
     - as ``func``
     - as ``func``
     - the specification's 5% OCV, doubled on the macro, which has a typical
       view only
   * - input driver, output load
     - ``BUFx2_ASAP7_75t_L``, 5 fF
     - as ``func``
     - as ``func``
     - a small driver and pin load for the neighbouring blocks, which the
       specification does not give
   * - input delay, max
     - ``fetch_*`` 560, ``redir_*`` 625, ``hop_ready`` 810, ``rst_n``,
       ``scan_en`` and ``scan_in`` 500
     - every input 5,000
     - as ``func``
     - the specification's budgets outside the block; in ``shift`` half the
       period on each side
   * - output delay, max
     - ``fetch_ready`` 560, ``hop_*`` 810, ``scan_out`` 500
     - every output 5,000
     - as ``func``
     - as above
   * - input and output delay, min
     - 0
     - 0
     - 0
     - every port path is checked for hold against the mean arrival
   * - reference of every delay
     - mean arrival
     - mean arrival
     - mean arrival
     - the budgets count from the mean clock arrival at the registers

Every delay is set through ``at_mean_arrival clk``, a procedure that the
sign-off command provides for SDC files. Before the clock tree it gives the
ideal clock edge, and after it a reference pin on the register whose clock
arrival lies nearest the mean at every corner. No mode has a false path,
multicycle path, clock group or maximum delay, so the four case analyses are
the only exceptions. The flow adds three settings that the hand-off
constraints do not carry: a fanout limit of 32 from the floorplan on, a hold
budget 20 ps tighter on ``scan_in`` after the clock tree, and ``scan_en``
left free so that repair also times the shift paths.

Clock latency
~~~~~~~~~~~~~

The table gives the latency from ``clk`` to the clock pins of the registers
(5,868 flip-flops and 17 lockup latches, clock gates not counted) and of the
16 macros. Minimum, mean and maximum are taken over the pins, each pin midway
between its early and late arrival as sign-off measures the mean. Earliest and
latest are the early and late arrivals with the derates. The macros are
clocked ahead of the registers that drive them to cover their hold (*Plan of
the decode unit*, section "Clock tree"). The figures are those that ``make
views`` reports for the final database of run ``layout-3`` (release 1.6),
with sign-off's extracted parasitics and ``constraints/func.sdc``, one corner
a session. The rows "from the pin" start at ``clk`` with an ideal edge, as
the timing models and the chip's tree see the block. The rows "as signed
off" keep the input driver of the constraints in front of ``clk``, as
sign-off does, and equal sign-off's own figures. The driver adds about 11 ps
at SS, 8 ps at TT and 6 ps at FF. The registers are the 5,881 flip-flops and
17 lockup latches. The chip's clock tree must take the mean latency from the
pin as the insertion delay of ``clk``: 286.2 ps at SS, 225.3 ps at TT and
192.4 ps at FF (release 1.3, run ``route-11``: 312.6, 242.5 and 203.9 ps).

.. list-table::
   :header-rows: 1
   :widths: 8 12 16 9 9 9 11 11

   * - Corner
     - Sinks
     - Start
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Earliest (ps)
     - Latest (ps)
   * - SS
     - registers
     - from the pin
     - 231.4
     - 286.2
     - 329.0
     - 217.1
     - 351.2
   * - SS
     - registers
     - as signed off
     - 242.2
     - 297.0
     - 338.8
     - 226.4
     - 362.4
   * - SS
     - macros
     - from the pin
     - 228.3
     - 258.0
     - 273.6
     - 215.1
     - 289.7
   * - SS
     - macros
     - as signed off
     - 239.1
     - 268.8
     - 284.4
     - 224.4
     - 302.0
   * - TT
     - registers
     - from the pin
     - 184.4
     - 225.3
     - 251.9
     - 173.1
     - 269.9
   * - TT
     - registers
     - as signed off
     - 192.0
     - 232.9
     - 259.1
     - 179.8
     - 278.1
   * - TT
     - macros
     - from the pin
     - 185.8
     - 210.0
     - 220.4
     - 175.1
     - 232.8
   * - TT
     - macros
     - as signed off
     - 193.4
     - 217.6
     - 227.9
     - 181.8
     - 241.3
   * - FF
     - registers
     - from the pin
     - 158.1
     - 192.4
     - 212.9
     - 148.6
     - 227.9
   * - FF
     - registers
     - as signed off
     - 163.7
     - 198.0
     - 218.4
     - 153.6
     - 234.4
   * - FF
     - macros
     - from the pin
     - 162.2
     - 183.5
     - 196.5
     - 152.9
     - 207.6
   * - FF
     - macros
     - as signed off
     - 167.8
     - 189.0
     - 202.1
     - 157.8
     - 213.8

Release 1.6
-----------

Release 1.6 (run ``layout-3``, commit 8e0c17c) is a new layout of the block
from RTL that mends three faults: the length of ``0F 20`` to ``0F 23``, the
latency credit and the window rate (*Interface of the decode unit*, sections
"Instruction length" and "Latency and throughput"). Its abstract keeps
release 1.4's: the outline, the macro places, the pins and their order
(``make pin-order-current`` passes) and the supply straps, on which all 540
and 425 feed points still lie. A top that holds release 1.4's views must
replace every other view: the GDS, both netlists, the parasitics, the timing
models and the constraints of each mode, and the clock insertion delay above,
which fell by 26.4 ps at SS.

Release 1.7
-----------

Release 1.7 (commit 7d253d3, run layout-7) changes no port, pin or mode
from release 1.6. Its views were not read, since its ``make signoff``'s
views step had not ended. ``fetch_ready`` is formed within its cycle from the predecode, marker
and credit registers and keeps its output delay of 560 ps. A window is
presented 4 cycles after its transfer, alone or in a back-to-back stream
(5 in release 1.6). With ``hop_ready`` high from a window's transfer a window
is presented within 10 cycles, except one taken in the cycle in which
``hop_ready`` rises after a cycle low, which can take 11; its RTL also
elaborates with three lanes, where a window can take 14 cycles with
``hop_ready`` high throughout; release 1.8 mends both.

Release 1.8
-----------

Release 1.8 (commit 46ed079, run ``held-group-2``) is an ECO on release
1.7's routed database and changes no port, pin, mode, constraint or supply
strap; the outline, the macro places and the pin order are release 1.7's
(``make pin-order-current`` and sign-off's frozen check pass). At the ports
it changes two things:

- ``LANES`` must be 4 or 5. The RTL does not elaborate with any other value,
  so a top that instantiates the RTL with three lanes stops at elaboration.
- ``fetch_ready`` is also low in a cycle in which the output buffer holds a
  group that ``hop_ready`` has not taken and a further window could not meet
  10 cycles. With ``hop_ready`` high from a window's transfer every window is
  then presented within 10 cycles, whatever ``hop_ready`` did before
  (*Interface of the decode unit*, section "Latency and throughput").
  ``fetch_ready`` keeps its output delay of 560 ps, with 22.7 ps of slack at
  SS.

Its views, from ``make signoff``'s views step in run ``held-group-2``, all
read back. The abstract is 217.35 x 282.69 um with 798 signal pins, and
every feed point of the IR check lies on a supply pin (540 of 540 on VDD's
53 M9 straps, 425 of 425 on VSS's 54). Without the input drivers the models
equal the block within 0.0 ps on every port at SS, TT and FF; with them the
earliest ``fetch_data`` arrival is 3.6 ps optimistic at SS, as in release
1.6. The clock insertion delay to the registers, from the pin with the
input drivers, is 320.6 ps mean at SS (276.4 to 384.8), 252.2 ps at TT and
214.8 ps at FF, and to the macros 293.9, 236.7 and 204.7 ps. A top that
holds release 1.7's views must take every view of release 1.8: the GDS, both
netlists, the parasitics, the timing models and the constraints of each
mode.

Hand-off views
--------------

``make views`` writes the hand-off views of the database that sign-off judged
into ``build/views``. It runs at the end of ``make signoff``, since it takes
the parasitics and the constraints from sign-off's own run. It stops when
sign-off's netlist differs from the flow's final netlist. It takes about
seven minutes at four threads.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``idu.gds``
     - the signed-off layout, a copy of the flow's final GDS
   * - ``idu.v``
     - the final netlist, without the physical-only cells (taps, fillers,
       decaps)
   * - ``idu.pg.v``
     - the same netlist with the supply pins ``VDD`` and ``VSS`` of every
       cell
   * - ``idu.lef``
     - the abstract: outline 217.35 um by 282.69 um, 798 signal pins with
       their layer and position, ``VDD`` and ``VSS`` as every M9 strap of
       their rail, spreading straps included, and every layer from M1 to M9,
       and the threshold-voltage implant layers, blocked over the whole
       outline
   * - ``idu_SS_early.lib``, ``idu_SS_late.lib``, and the same at TT and FF
     - timing models in mode ``func``, the early and the late one of each
       corner, written from the routed database and the extracted
       parasitics at that corner alone (section "Timing models against the
       routed block")
   * - ``idu_SS.spef``, ``idu_TT.spef``, ``idu_FF.spef``
     - sign-off's extracted parasitics. The kit has one set of extraction
       rules, so the three files are equal.
   * - ``idu_func.sdc``, ``idu_shift.sdc``, ``idu_bist.sdc``
     - the constraints of each mode as sign-off applied them at SS, in ns and
       fF, with every port delay counted from the clock arrival at a named
       register

The constraint files are sign-off's own record of each mode at SS, headed by a
``set_units`` line. Every port budget counts from the clock arrival at the
register that lies nearest the mean, which at SS in run ``layout-3``
(release 1.6) is ``u_fetch.g_entry[1].value[52]$_DFF_P_``. At TT sign-off
chose a register of the length decoder
(``u_length.g_entry[0].value_record[432]``) and at FF another of the fetch
buffer (``u_fetch.g_entry[1].value[230]``). OpenSTA reads the files after
``set_cmd_units -time ns -capacitance fF``. Without that command it warns
that the units differ and reads the period as 1.25 ps.

The models of each corner are written in an OpenROAD session of their own,
and the three sessions run side by side. With several corners loaded, the
fast model would take the slow clock-to-output delays. The session reads a
copy of ``constraints/func.sdc`` without the input drivers and the output
loads, and then sets the loads and transitions of the tables' axes one point
at a time. A driver on ``clk`` would add its delay to every arc. A load that
is set before the constraints measure the mean clock arrival stays in the
delays of the output nets, so the model would count it twice (12 ps on
``fetch_ready`` at SS in run ``route-6``). The parasitics are read again
after each change of load, because OpenSTA otherwise keeps the output nets'
delays of the load before. On the routed database of run ``route-10``,
``hop_op[0]`` arrived at 533.1 ps with 5 fF and at 581.9 ps with 20 fF, and
with 5 fF set again after 20 fF it still read 581.9 ps until the parasitics
were read again. The models carry the block's clock tree as
``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk`` (the stock model of
run ``route-9`` gave its nominal tree as 244.4 to 338.3 ps at SS, 197.1 to
265.6 ps at TT and 170.8 to 226.7 ps at FF; the models above give the
earliest and latest arrival with the derates).

The target reads every view back with the tool that an integrator uses, and
it fails when a view can't be read. The read-back below was run on the views
of run ``layout-3``, the release run of 1.6, and every check passed.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Read back
   * - ``idu.lef``
     - OpenROAD with the kit's technology LEF: the outline equals the die,
       and all 798 signal pins of the database are there, each with its
       direction and one shape on a signal layer at the outline. ``VDD`` has
       105 shapes and ``VSS`` 108, all on M9 (78 and 81 in ``route-9``,
       before the spreading straps became pins). Every M9 strap of the
       database (53 of ``VDD``, 54 of ``VSS``) is a pin shape of its rail,
       and every feed point of the IR check lies on one (540 of ``VDD`` and
       425 of ``VSS``).
   * - ``idu_*_early.lib``, ``idu_*_late.lib``
     - OpenSTA: each model holds every port of the block with its direction,
       and both models of a corner are timed alone under the functional
       constraints and compared with the block (next section)
   * - ``idu.v`` with ``idu_SS.spef`` and each ``idu_<mode>.sdc``
     - OpenSTA at SS: every driver of a net with a load has parasitics (the
       520 dummy loads of the clock tree drive nothing), and the worst
       setup and hold paths of each mode are reported. Sign-off's figures
       at SS in ``layout-3`` are setup +12.2 ps and hold +25.3 ps, and
       ``shift`` meets both.

``make views-bad`` runs the read-back on three damaged copies, each of which
must fail: a late SS model cut off halfway, a late SS model whose latest
rising arrival of ``hop_op[17]`` is 2 ps early, and an abstract whose first
``VDD`` strap is no pin shape. On the views of run ``layout-3`` the
read-back failed on the cut model (a syntax error at line 15,317), the
comparison on the shifted arc (``hop_op[17] max rise, without the input
drivers: model 505.1, block 507.1 ps``) and the supply check on the lost
strap, as they must.

Timing models against the routed block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each corner has an early and a late model, ``idu_<corner>_early.lib`` and
``idu_<corner>_late.lib``, both in mode ``func``. They are written from the
routed block's own timing under the functional constraints, with its 5%
derates (10% on the macros) and sign-off's parasitics, and not by
``write_timing_model``, whose arcs are nominal and hold the latest arrival
alone. The late model gives every output its latest arrival and the early
model its earliest. Both give every input the same setup and hold checks and
``clk`` the same clock tree.

Every table is measured on the block at each point of its axes. An output arc
is indexed by the transition at ``clk`` (0 to 80 ps) and the load on the
output (0 to 80 fF), and gives the arrival at the pin after the clock edge at
``clk`` and the transition there. A check is indexed by the transition at
the input (0 to 160 ps) and at ``clk``. Its value is the block's requirement
at the pin less the uncertainty of the constraints (38 ps for setup, 10 ps
for hold), since the top applies its own. ``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk`` give the earliest and latest clock arrival
at a register or macro, with the derates. An input's capacitance is the load
of its net with the parasitics, the smallest in the early model and the
largest in the late one. ``scan_en``, which ``func`` holds at 0, and the
three constant flags have no arcs.

A top reads the two models of a corner as the minimum and maximum library and
stops its own derates at the block, since the models hold the block's:

.. code-block:: tcl

   read_liberty -max idu_SS_late.lib
   read_liberty -min idu_SS_early.lib
   # after the top's netlist and constraints
   foreach side {early late} {
     set_timing_derate -$side -cell_delay 1.0 [get_cells u_idu]
     set_timing_derate -$side -cell_check 1.0 [get_cells u_idu]
   }

The clock must be propagated, because with an ideal clock OpenSTA takes the
model's clock tree out of its arcs. A tool that reads one library a corner,
such as a placer, takes the late model.

``write_timing_model`` is still run, and its model stays in
``build/views/work`` as ``idu_<corner>_nominal.lib``, because it gives the
header of the library. Its output table is the delay table of the cell that
drives the port, shifted to the port's arrival without load. A load on the
port therefore adds only what it adds to the driver's own delay, and not
what it adds to the delay of the block's port wire behind the driver. On the
global-routing database of run ``route-10`` (nominal delays, estimated
parasitics, SS), 5 fF on ``hop_op[0]``, whose port wire holds 17.5 fF, moves
its arrival by 17.3 ps in the block and by 14.8 ps in the stock model. On
``fetch_ready``, whose port wire holds 0.6 fF, the two are 14.6 and 14.5 ps.
This is why the latest arrival of ``hop_op[0]`` was 4 to 5 ps earlier in the
stock model than in the block in run ``route-9``, with the derates and the
extracted wires, while ``fetch_ready`` agreed. The models above take every
arc from the block with the load on its port, so the port wire is in each
table entry.

``make views`` compares every figure of both models of each corner with the
block: the earliest and latest arrival of every output, and the latest and
earliest arrival that every input allows, each for a rising and a falling
transition. The models are timed in a top that holds them alone, under the
functional constraints with the derates stopped at the block as above, and
the block in its own session. A later latest arrival, an earlier earliest
arrival, an earlier latest allowed arrival and a later earliest allowed
arrival count as pessimistic. The target is met when no figure is
optimistic by more than 1 ps or pessimistic by more than 10 ps without the
input drivers, with the constraints' 5 fF on every output. The clock tree of
the models must equal the block's earliest and latest register arrival
within 1 ps. The same figures with the constraints' ``BUFx2_ASAP7_75t_L`` in
front of every input are reported too, but they do not fail the target,
because the top's driver sees a model input as one capacitance, where the
block has the net's resistance too. ``build/views/reports/ports_<corner>.txt``
gives the worst figure of each port group, direction and condition, and
lists every figure outside the target.

The release run of 1.6, ``layout-3``, built these models from its signed-off
database, and all three corners met the target. Without the drivers every
figure is a point of the tables, so model and block agree to 0.0 ps. With
them the figures fall between points, and the top's driver sees a lumped
input load. The table gives the worst and the most pessimistic figure there,
in ps, model less block.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figures, ``layout-3``
     - SS
     - TT
     - FF
   * - every figure, without drivers
     - -0.0, +0.0
     - -0.0, +0.0
     - -0.0, +0.0
   * - outputs, with drivers
     - +0.1, +0.1
     - +0.0, +0.1
     - +0.0, +0.1
   * - inputs, with drivers
     - -3.5, +4.6
     - -3.6, +4.5
     - -3.5, +4.3
   * - clock tree, earliest and latest (block alike)
     - 215.1, 351.2
     - 173.1, 269.9
     - 148.6, 227.9

With the drivers, 35 figures at SS, 44 at TT and 53 at FF lie more than 1 ps
on the optimistic side. All are earliest allowed arrivals of ``fetch_data``
bits (the worst ``fetch_data[16]`` fall at every corner, 3.5 to 3.6 ps), so
a top that drives ``fetch_data`` through a cell like ``BUFx2_ASAP7_75t_L``
should keep 4 ps of hold margin on that bus. Release 1.3's models
(``route-11``) gave 12 to 17 such figures and at most 1.8 ps there; in
release 1.6 the fetch bits also feed the dense-window refutation, which
may give their input nets more load and wire; that cause was not measured.

Power
-----

The block's supply pins are its M9 straps, all of which run from die edge to
die edge. The supply straps are 1.9 um wide, in VSS and VDD pairs 0.5 um
apart with one pair every 7.896 um. Each gap between two supply pairs holds a
pair of spreading straps, 1 um wide, which are joined only to the block's M8
(53 straps of ``VDD`` and 54 of ``VSS`` in all). M8 holds no strap of its
own, only strips over every rail and over the macros' M4 supply stripes that
join the supply straps sideways. The core's grid is assumed to feed each rail
through pads of 16 um by 16 um, 50 um apart in both directions, the VSS pads
offset from the VDD pads by 25 um in both directions, and each pad joins
every M9 strap of its rail that runs under it, spreading straps included.
The block's IR budget of 3% of the supply on each rail counts from those
pads, and the sign-off IR check is given the points where the pads meet the
straps (``signoff/idu.sources.toml``, written by ``flow/power_sources.tcl``).
Every one of these points lies on a pin of the abstract, and ``make views``
checks that. In the release run of 1.6, ``layout-3``, the sign-off drop from
them was 2.45% on VDD (17.2 mV) and 2.28% on VSS (16.0 mV), at 102.53 mW on
the workload (``route-11``, release 1.3: 2.45% and 2.30% at 104.07 mW). The drop of
the core's grid up to the feed points adds to the block's own drop and must
be budgeted at the chip level. Nothing of the block is routed on M8 or M9
except the power grid, and signals stay on M1 to M7.

The drop that sign-off measures on each run is listed in *Plan of the decode
unit*, section "IR drop". It is an estimate, because the macro power is.

Pin order
---------

The pins are placed on three edges, and the north edge has none. On the east
edge they are spread evenly over the core height (y from 2.16 to 280.53 um)
and on the south edge over the middle gap of the south row (x from 108.31 to
116.31 um). On the west edge they stand four M4 tracks apart, in a group
centred on the middle band, so that the fetch window's bits reach the fetch
buffer over short wires. Every pin centre lies on a routing track. Because of
this, the east pins stand 0.480 or 0.528 um apart (10 or 11 M4 tracks), and
the south pins one track either side of the pitch given. Each pin is
0.096 um by 0.024 um at the die boundary.

The table ``doc/pin_order.csv`` lists every pin of the west and east edges in
edge order, from south to north. Each line gives the pin's name, its layer,
its centre in um from the die's south-west corner and its distance from the
pin before. ``scripts/pin_order.tcl`` writes the table from the routed
database (``make pin-order``), and ``make pin-order-current``, part of
``make signoff``, fails when the committed table differs from a new one. The
committed table was written from run ``route-6``, and runs ``route-7`` to
``route-9`` and ``layout-3`` (release 1.6) gave the same one. It holds 228 west and 551 east pins. The table
below summarizes the three edges.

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
     - 0.480 or 0.528, 0.505 on average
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
In run ``layout-3`` (release 1.6) seven chains hold 735 flip-flops and one
holds 736 (5,881 in all), with 17 lockup latches where a chain passes from
one clock-gate branch to another. The
macros are outside the chains and stay disabled while ``scan_en`` is high.
The clock period, ``scan_en`` and the port budgets of each mode are given in
section "Constraints".

Estimates
---------

The macro ``fakeram_256x128`` has a typical view only (0.7 V, 25 C), and it
is timed at every corner with a 10% derate. Every setup and hold figure of a
path into or out of a macro is therefore an estimate. The macro power of
3 mW at one read per cycle is the specification's estimate, and every IR
figure that uses it is an estimate too. Reports mark these figures as
estimates. The outline rests on the cell area measured in run ``place-5``
and is fixed, so it is no longer an estimate.

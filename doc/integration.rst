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
high. While it is in effect, ``fetch_ready`` and ``hop_valid`` are low, so
neither link transfers, and a redirect seen then is applied when it ends.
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
``case=reset,bist,seed=6`` and ``case=reset,bist,ready=high``): a result
read before any march, a start behind a stream with a mode write and a
redirect behind it, the result with every pass bit and the done bit, reads
of the cleared table, the entries in use written back and decoded, and the
result after a reset. Case ``powerup`` (runs
``case=redirect,stall,powerup,ready=high`` and
``case=powerup,packets,forms,offsets,ready=wait,seed=9``) runs it from a
table full of valid-looking entries. A failing macro is checked only by the
sign-off command's fault run, in which every macro model reads bit 77 of
word 90 as 0. In run ``route-6`` that fault was caught by
``case=redirect,stall,powerup,ready=high``. It clears all 16 pass bits, so
no run checks the bit of a single failing macro.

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
16 macros. Minimum, mean and maximum are taken over the pins, each pin
midway between its early and late arrival as sign-off measures the mean.
Earliest and latest are the early and late arrivals with the derates. The
macros are clocked ahead of the registers that drive them to cover their
hold (*Plan of the decode unit*, section "Clock tree"). The figures were
read in OpenSTA on the final database of run ``route-6`` with sign-off's
extracted parasitics and ``constraints/func.sdc``. The register figures
equal those of sign-off's own timing reports. The rows of the final run
replace them.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 10 10 12 12 24

   * - Corner
     - Sinks
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Earliest (ps)
     - Latest (ps)
     - Run
   * - SS
     - registers
     - 337.8
     - 356.2
     - 409.8
     - 315.6
     - 439.0
     - ``route-6``, not final
   * - SS
     - macros
     - 291.7
     - 314.7
     - 331.4
     - 274.2
     - 351.6
     - ``route-6``, not final
   * - FF
     - registers
     - 202.4
     - 216.0
     - 242.4
     - 189.5
     - 259.8
     - ``route-6``, not final
   * - FF
     - macros
     - 188.1
     - 201.0
     - 212.7
     - 176.9
     - 225.0
     - ``route-6``, not final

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

The drop that sign-off measures on each run is listed in *Plan of the decode
unit*, section "IR drop". It is an estimate, because the macro power is.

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
In run ``route-6`` each chain holds 733 or 734 flip-flops, with 17 lockup
latches where a chain passes from one clock-gate branch to another. The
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

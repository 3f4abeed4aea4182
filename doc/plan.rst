Plan of the decode unit
=======================

The decode unit ``idu`` decodes guest x86 code on its first execution and
passes host VLIW operations to the issue stage of its core. It takes one
16-byte fetch window a cycle from the instruction cache, marks up to four
instruction starts in it, looks each instruction up in its lane's template
table and fills registers, displacement and immediate into two host-operation
skeletons per lane. The unit is one flat level in ASAP7 at 800 MHz (1.25 ns),
with 16 ``fakeram_256x128`` macros. In run ``route-9`` sign-off counts
72,010 cells in the synthesized netlist and 75,046 standard cells in
the routed one after the threshold-voltage swap, against the specification's
estimate of about
50,000. There is one instance in the front end of each core.

The ports, packets, ordering rules and template format are specified in
*Interface of the decode unit* and are not repeated here. The number of
decode lanes is the parameter ``LANES``, with four macros for each lane and
throughput in proportion. Four and five are accepted, and elaboration stops
for any other count, since the latency credit meets 10 cycles with those two
alone (section *Latency*). Four lanes are
implemented, and every figure below is for four lanes. Trial synthesis of
the RTL of commit 621c3e8 gave 68,404 cells at four lanes (62,027 without
buffers, 7,340 flip-flops and 22 clock gates) and 59,892 cells at three. The
placed RTL of commit 5f4b53c, with a shorter fetch queue, had 6,996
flip-flops. Commit 67fea54 joined field fill to the template read, and its
placed RTL has 5,868 flip-flops. With three lanes a window of 16 one-byte
instructions needs six marker groups, and the bench measured up to 15 cycles
of latency against the limit of 10 (13 with the joined stage), so four lanes
stay. The run record *Trial synthesis and the lane count* gives the figures.

The opcodes that get a hardware template follow the division of x86
instructions into those that become a single operation and those that do
not, as made in *Composite-ISA Cores: Enabling Multi-ISA Heterogeneity Using
a Single ISA*, Section III, "Instruction Complexity". Every other instruction
is presented with the software flag.

Pipeline
--------

A window accepted at clock edge 0 is written into the fetch queue at that
edge and reaches the output buffer at edge 4.

.. list-table::
   :header-rows: 1
   :widths: 8 16 50 22 6

   * - Stage
     - Unit
     - Work
     - Registered result
     - Edge
   * - FQ
     - fetch buffer, predecode
     - Captures the link straight into a queue entry, with the per-byte
       classes (prefix, opcode attributes in each map, ModRM and SIB
       attributes), the line compare and the mode bits.
     - one of three fetch queue entries
     - 0
   * - LA
     - predecode
     - Forms the candidate length, next start, field positions and table
       index at each of the 16 positions as far as the window's own bytes
       decide them, and completes the previous window's positions with this
       window as lookahead.
     - two-entry predecode buffer
     - 1
   * - BM
     - boundary marker
     - Runs the start chain and marks up to four starts and the start carried
       into the next window.
     - one-hot lane starts, start register
     - 2
   * - AT
     - aligner, template lookup
     - Steers up to 15 bytes of each instruction from the 31-byte span,
       selects the lane's table index by its start and the bank, and passes
       the BIST multiplexer. Forms every field that depends only on the
       instruction (see below).
     - lane instruction registers, SRAM inputs
     - 3
   * - TR
     - template lookup, field fill
     - Reads the SRAM, selects one of four banks, runs the form check,
       applies the field selects and the size rule to both skeletons and
       zeroes the operations of a software or stop instruction.
     - output buffer
     - 4
   * - OB
     - output buffer
     - Holds two groups or responses and drives every ``hop_*`` output
       through at most one buffer.
     - ``hop_*`` outputs
     - after 4

TR has no registers of its own, so the macro output passes through the fill
logic straight into the output buffer. To keep that path short, AT forms
everything that does not depend on the template and registers it with the
macro read:

* the opcode, ModRM, SIB, displacement and immediate bytes
* the register candidates for each select code, with their high-byte forms
  and the codes for no register and the instruction pointer
* the base and index of 16-bit addressing
* the operand, stack and address sizes, each with and without ``66``
* the facts that the form check compares
* the sign-extended halves of the displacement and the immediate

A configuration packet travels through AT with the lane registers and is
answered in the TR cycle, so its response keeps its place among the
groups.

FQ runs on the fetch handshake alone. Under backpressure, LA and the later
stages stall only while both entries of the output buffer are full, on a
full flag that the buffer registers at every edge. The flag drives their
clock-gate enables, and no macro is enabled in a stall cycle. Only the output
buffer reads ``hop_ready`` itself. Because the flag is registered, TR can
deliver a group while the head entry waits for ``hop_ready``, and the second
entry takes it.

The fetch queue has three entries and shifts towards its head. An entry
holds the window, its byte classes (or the address of a packet), the mode
bits, the start offset and the packet and first-window flags. Entries carry
no stream number. A redirect clears every window in the queue in place and
keeps the packets, and each later stage clears its older windows in the same
way.

LA takes the head of the queue in the cycle after its transfer and does not
wait for the next window. Its 32-byte span holds the previous window in bytes
0 to 15 (a register that LA writes with each window it takes) and the head in
bytes 16 to 31. Positions 16 to 31 give the head's own starts. A position
whose instruction runs past the head's last byte is incomplete there: its
next start points at itself and it is not marked. Positions 0 to 15 give the
previous window's starts with the head as lookahead, and LA writes them into
the head's entry beside the head's own. A packet writes nothing there, which
ends the previous window's incomplete starts, as the end of a stream does.

The marker reads a position of its window from the window's own entry when
it is complete there, and otherwise from the entry after it, which then holds
the completed start. While LA is writing that next entry, the marker takes
an incomplete start into a lane as the window's last start and keeps it as
pending, since its length is not yet registered. In the next cycle the
marker steps the pending start once through the completed length before the
first lane, and the aligner reads its record and its bytes past the window
from the next entry. A window whose next window has not been taken stops at
its incomplete start until LA writes it.

A window with ``k`` starts needs ``ceil(k/L)`` marker groups, at most
``G = ceil(16/L)`` (4 with four lanes). A 5-bit latency credit holds the
groups still owed to the windows taken. Each window is charged ``G`` when it
is taken, every group the marker makes returns one, and the window's end
returns the rest of its charge. The marker finds that end early in its cycle,
from registers alone. LA registers for each start whether no further start
of its window follows it, with the next entry absent and present. A start
ends the window within ``L`` steps exactly when the chain of next starts
from it leaves the window in ``L`` steps or fewer; one-hot ORs over the 16
positions give that for every position in two levels with four lanes (one
step, then a table of two steps), and the first start selects its own. So
the window the marker finishes in a cycle counts as exactly the group it
makes. Synthesis maps the cone of ``fetch_ready`` alone and for delay, since
ABC takes every output as due at the period.
``fetch_ready`` is high while at most ``G + 1`` groups are owed, or ``G``
while a group waits in the output buffer's second entry with its ready low,
and the queue has a free entry. The output buffer's registered ready, inverted,
reaches the fetch buffer as ``group_held`` and lowers the limit by one
(``eco/held_group.patch`` on the RTL in ``rtl/``, laid out as an ECO on
release 1.7's database: release 1.8).
``fetch_ready`` is formed in its own cycle from the credit, the marker's end
signal, ``group_held`` and the queue count, and a redirect clears the credit
with the windows.

The credit bounds the latency of every window. A window taken at edge 0 can
have its first group at edge 2, when the groups owed at its transfer have
been made. With at most ``G + 1`` owed, of which the window taken at edge -1
can need ``G`` that cannot start before edge 1, its first group comes by edge
``G + 1``, its last by edge ``2G`` and its last instruction is presented after
edge ``2G + 2``: 10 cycles. A group held in the output buffer's second
entry while ``hop_ready`` is low stalls LA and the stages after it, and in
the cycle in which ``hop_ready`` rises it is still ahead of every group the
marker makes; the lower limit leaves room for it, so the bound of 10 cycles
holds whatever ``hop_ready`` did before the transfer. A stream of at most
``L`` starts a window owes exactly ``G + 1`` in every cycle:
one for the window the marker finishes and ``G`` for the one taken in the
last cycle. So it is taken one window a cycle, after heavier windows too,
once their groups have been made.

The marker's start-to-start loop holds the start register, the step of a
pending start, ``L`` chained one-hot steps and the pointer of the predecode
buffer. Each step forms the next start ``s'`` as the OR over ``i`` of
``s[i] & next[i]``, where ``next[i]`` is the one-hot next start of position
``i``, taken from the window's own entry or the next one. The choice between
the two entries depends on registers only, so it settles before the start
reaches the steps. Pipelining cannot shorten this loop, since every start
depends on the one before it. A window with more than ``L`` starts takes one
more marker cycle for each further group of ``L``.

Memories and BIST
-----------------

Each lane owns four macros, one bank each of its 1,024-entry table. The upper
two bits of the 10-bit table index select the bank. Only the selected bank is
enabled, so a lane reads one macro in a cycle and none in a stall cycle. The
wrapper ``idu_sram`` gives the BIST controller the macro's functional port
through a multiplexer and holds ``ce_in`` low while ``scan_en`` is high.

The macro has a typical view only (0.7 V, 25 C), with 218 ps clock-to-output
and 50 ps setup and hold. It is timed at every corner with a 10% derate, so
its clock-to-output counts as 240 ps, and every path through a macro is an
estimate. The clock tree places the macro clock pins about 25 ps ahead of
the registers that drive them (section "Clock tree"). On the input side this
leaves (1250 - 38 - 25 - 50) / 1.05 - 80 = 1003 ps for the index and bank
selection, the BIST multiplexer and the wire. On the output side the data
leaves at -25 + 240 = 215 ps, which leaves (1250 - 38 - 25 - 215) / 1.05 =
926 ps for the bank multiplexer, the form check, the field selects, the size
rule and the zeroing into the output buffer.

At FF, hold at the 138 inputs of each macro needs the data 50 + 10 - 25 =
35 ps after the drivers' clock edge. A scan flip-flop gives about 40 ps
there, so hold is met by about 5 ps before clock skew, and hold buffers in
the channels cover the skew.

The routed design meets these budgets. The figures below are those that
``make views`` reported for the final database of run ``layout-3``
(release 1.6; ``macro_paths_SS.txt`` and ``macro_paths_FF.txt``), read in OpenSTA with
sign-off's extracted parasitics and the ``func`` constraints. Every one of
them rests on the macro's typical view and is an estimate.

.. list-table::
   :header-rows: 1

   * - Path
     - Setup slack at SS (ps)
     - Hold slack at FF (ps)
     - Run
   * - register to macro input
     - +32.1 (``u_marker.group_entry`` to ``addr_in[4]`` of lane 3, bank 3)
     - +44.7 (``u_length.g_entry[1].value_bytes[39]`` to ``wd_in[39]`` of
       lane 1, bank 1)
     - ``layout-3``, estimate
   * - macro output to the output buffer and the hold register
     - +83.2 (``rd_out[124]`` of lane 0, bank 1 to ``u_out.head_op[109]``)
     - +169.0 (to ``g_lane[3].u_lookup.held[37]``)
     - ``layout-3``, estimate

One controller runs a March C- over all 16 macros in parallel. The march has
ten operations a word (one write, four read-write pairs and one read), so it
takes 10 x 256 = 2,560 cycles. Its response is presented 2,566 cycles after
the start is taken (3.21 us), as *Integration notes*, section "BIST
access", derives and the bench confirms. Each macro's read data is compared
in the cycle after each read, and the result holds one sticky fail bit per
macro and a done bit. The multiplexer sits in AT and the comparators tap the
macro outputs in TR, ahead of the bank multiplexer, so BIST adds no cycle to
the latency. The march leaves every entry at 0, so the templates are written
after it.

Clock, reset and test
---------------------

There is one clock, ``clk``, and no asynchronous input, so the unit has no
clock crossing. ``rst_n`` is sampled into a reset register, which is
replicated near each edge. The reset is in effect from the edge that samples
``rst_n`` low to the edge that samples it high. While it is in effect,
``fetch_ready`` and ``hop_valid`` are low, because each is gated by a reset
register and not by the pin, and every clock-gate enable is forced on so that
gated registers see the reset. The outcome of a transfer or redirect at
each edge of a reset is given in *Interface of the decode unit*, section
"Reset": one taken at the edge that first samples ``rst_n`` low is
discarded with the reset, and one seen at a later edge of the reset is held
and applied when it ends. Every flip-flop resets synchronously or not at all,
since no ASAP7 scan flip-flop has an asynchronous reset.

Each pipeline register group has its own clock gate (``idu_clock_gate``, an
ICG whose test enable is ``scan_en``). All flip-flops are scanned, in eight
chains whose longest is at most 1.1 times the shortest. The chains are
stitched by location after placement, with ``scan_in[7:0]`` and
``scan_out[7:0]`` on the south edge. In run ``route-7`` each chain holds 733
or 734 flip-flops (the longest 1.001 times the shortest), with 17 lockup
latches, and the scan shift simulation passes through all eight. The macros
are outside the chains and are tested by the BIST.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock period
     - ``scan_en``
     - Use
   * - ``func``
     - 1.25 ns
     - 0
     - decoding
   * - ``shift``
     - 10 ns
     - 1
     - scan shift, with port budgets of 5 ns
   * - ``bist``
     - 1.25 ns
     - 0
     - the march, with the BIST select held at 1

At most 25% of the cells are SLVT. The routed netlist of run ``route-9``
has 2.83% of its 75,046 standard cells in SLVT, among them the clock tree's
buffers and 134 cells from the threshold-voltage swap after the ECO (run
``route-8``, with an LVT tree: 2.18%).

Clock tree
----------

The steps and figures below are those of releases 1.2 to 1.4 (runs
``route-9`` and ``route-11``). Release 1.6 builds the tree that *Changes of
release 1.5*, section "Clock tree", gives (leaf clusters, trunk and hold
repair). In its run ``layout-3`` the mean clock latency from the pin was
286.2 ps at SS, 225.3 ps at TT and 192.4 ps at FF, the port registers lay
within 20.5 ps of the mean at SS (0 of 1,708 beyond 62.5 ps), and the tree
stage inserted 506 hold buffers (*Integration notes*, section "Clock
latency"; run record *Layout of the mended RTL with the dense register*).

The flow's clock-tree stage builds the tree from ``BUFx12_ASAP7_75t_SL``,
routed on M5 in its estimate, and the project's hooks then shape it in this
order. The buffers that the hooks add take the tree's threshold voltage too.
SLVT shortens each tree level by about 15% at SS. On the same placement the
mean register arrival after the tree fell from 402.3 to 356.3 ps at SS in the
flow's estimate, and every port path pays about a tenth of the arrival to the
derates. The 714 tree buffers leak about 50 uW more at TT than in LVT.

1. The macro clock pins are taken off the tree before it is built, because
   the builder would give the macros a tree of their own, clocked far ahead
   of the registers.
2. Every tree wire over 60 um gets repeaters, because wire delay does not
   scale with the corner and two long leaf wires clocked the fetch buffer
   late at both corners.
3. Each clock gate whose registers arrive 10 ps or more before the mean gets
   a ``BUFx4`` in front of it, in up to three passes.
4. The port register window step measures the 1,700 registers on port
   paths at both corners, in up to four passes. The highest buffer or clock
   gate whose port registers all lie more than 15 ps after the mean moves to
   the tree net that brings them nearest it, and one whose port registers lie
   more than 15 ps before the mean gets a buffer ahead.
5. Each mirrored macro pair is clocked by a buffer beside its pins, fed
   through a tap buffer from the tree net that lands the pair nearest 25 ps
   ahead of the mean arrival of the registers that drive its inputs.
6. The constraints are read again on the built tree, so that the port
   budgets count from its mean arrival, and timing repair follows.

The figures of the flow come from its own estimate after the tree, and those
of sign-off from extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source, run
   * - repeaters on long tree wires
     - 5 buffers on 4 nets, besides 2 buffers on 1 net from the builder's
       own repair
     - flow, ``route-9``
   * - buffers ahead of early clock gates
     - 1
     - flow, ``route-9``
   * - port register window
     - 2 tree buffers moved and 6 added. Port registers from -7.7 to
       +14.0 ps about the mean at SS.
     - flow, ``route-9``
   * - macro taps
     - within 8.2 ps of their target of 336.1 ps at SS
     - flow, ``route-9``
   * - fetch-link skew
     - a ``BUFx2_ASAP7_75t_SL`` ahead of each of the five registers, which
       then lie 17.1 to 17.2 ps after the mean at SS (route-8 in LVT kept
       none, because every strength passed 22 ps)
     - flow, ``route-9``
   * - hold buffers inserted after the tree
     - 1,497 (1,170 on scan connections, 288 on port registers, 39 between
       functional registers), counted in the stage's database by ``make
       hold-classes``
     - flow, ``route-9``
   * - mean clock arrival at the registers
     - 321.1 ps at SS, 248.3 ps at TT, 208.2 ps at FF
     - sign-off, ``route-9``
   * - register clock arrival at SS
     - 286.0 to 360.2 ps
     - OpenSTA on sign-off's parasitics (``make views``), ``route-9``
   * - macro clock arrival at SS
     - 255.1 to 300.9 ps, mean 286.0 ps
     - OpenSTA on sign-off's parasitics (``make views``), ``route-9``
   * - port registers about the mean
     - within 13.0 ps at SS, 13.8 ps at TT and 14.6 ps at FF,
       against the 30 ps of the port budgets and the 62.5 ps of sign-off's
       check
     - sign-off, ``route-9``
   * - clock-pin slew at TT
     - 32.5 ps, against 60 ps
     - sign-off, ``route-9``
   * - clock power
     - 6.02 mW of 104.07 mW (``route-8``, LVT tree: 5.02 mW of 103.08 mW)
     - sign-off, ``route-9``

The latency at FF and the earliest and latest arrivals are tabled in
*Integration notes*, section "Constraints".

Floorplan
---------

The die is a rectangle of 1:1.3 with its long edges west and east. The macros
stand in two rows of eight along the north and south edges of the core, in
lane quadrants: lane 0 north-west, lane 1 north-east, lane 2 south-west and
lane 3 south-east. Every macro has its pins on one long edge. In each row the
macros are placed in mirrored pairs whose pin edges face a routing channel of
6 um, and the pairs stand back to back. The north row uses MY then R0 in each
pair and the south row R180 then MX, so that the read-data pins lie nearest
the middle band. A gap of 8 um at the middle of each row carries the clock,
reset and test nets from the south edge.

The channels are open to placement behind a 2 um halo, which leaves a 2 um
column of rows for the hold buffers and the drivers of the macro pins, and
every row there ends in a tap. Their width was set before the RTL freeze,
since the outline cannot grow for them afterwards. The west end of each row is
a strip of 27.27 um and the east end a strip of 20 um.

The band between the rows holds the pipeline. The front end (FQ to BM) lies
at its west end behind the fetch pins, the lane logic (AT and TR) under
each lane's macros, and the output buffer in a strip 20 um wide along the
east edge. That strip is free of macros, so the east pins spread over the
whole edge. The west pins stand in a group at the middle of the west edge,
to keep the fetch link's wires to the queue short, and the clock, reset and
test pins sit in the middle gap of the south row. The north edge has no pins. The floorplan check (``make
final-floorplan``) passes on the final databases of runs ``route-8`` and ``route-9``: outline,
utilization, macro quadrants, orientations, channels, halos, pin
sides and supply pin layers.

Power is carried on M8 and M9 over the whole block, macros included, and the
rails are on M1 and M2. No strap stands on M3 to M7, because the macro pins
route over the macros on those layers. Signals route on M1 to M7.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch of each supply (um)
     - Placement
   * - M9
     - supply straps
     - 1.9
     - 7.896
     - VSS and VDD pairs 0.5 um apart, one pair over every channel, from die
       edge to die edge
   * - M9
     - spreading straps
     - 1.0
     - 7.896
     - VSS and VDD pairs 0.5 um apart, one pair in each gap between supply
       pairs and 0.548 um from them, from die edge to die edge
   * - M8
     - rail strips
     - 0.15
     - 0.54
     - centred on every rail and of its supply, 0.12 um apart
   * - M8
     - stripe strips
     - 0.2
     - 0.768
     - centred on every M4 supply stripe of a macro, inside the macro's
       outline, 0.184 um apart
   * - M1, M2
     - rails
     - 0.018
     - 0.54
     - followpins on the row boundaries

The M9 pitch is fitted to the channel centres, which are 39.44 um apart
within each half of a row and 47.44 um apart across the middle gap. The fit
gives 7.896 um, which places a supply pair over the 2 um rows of every
channel and over the middle gap. The supply straps are the block's supply
pins. Each is joined by a via stack to every rail of its supply that it
crosses and to the macros' M4 supply stripes. The stacks are two cuts wide at
every level except V5, which has one cut, and their cuts stand 0.114 um
apart. The generator's default pitch put the V6 cuts 34 nm apart, and the
DRC deck asks for 45 nm, which gave 5,262 markers in run ``route-4`` (*Back
end of place-5*, section "Sign-off"). The rows in each channel are fed by
the two stack columns of the pair above them.

The M8 strips carry current sideways between the supply straps. A strip
overlaps the M8 landing of every stack on its rail or stripe, so it is joined
to each supply strap that crosses it. Rail pieces shorter than 1.2 um get no
strip. The strips are drawn after the grid generator has built its stacks,
because a generator strap laid over a rail of its own supply takes the rail's
stacks away and joins the two by one via array at one end of the rail, while
a strap over a rail of the other supply blocks its stacks. The grid of run
``route-4`` had M8 straps 0.36 um wide every 10.8 um, and each rail under one
of them had a single stack over the width of the core (*Grid trial*, section
"Cause"). Those straps and the macro grid's M8 have been removed.

The spreading straps have no via below M8, so they take no signal track.
Each is joined to every M8 strip of its supply that it crosses by a row of
nine V8 cuts 0.114 um apart. A macro draws most of its current through the
M9 straps over it, which are fed from their ends in the middle band unless a
feed point lies on one of them, and the spreading straps share that current.
They are supply pins of the block's abstract, as the supply straps are,
because the sign-off IR check feeds every M9 strap that runs under a pad.
In the release run of 1.3, ``route-11``, the sign-off drop from these feed
points, all of which lie on the abstract's pins as ``make views`` checked
(540 of ``VDD`` and 425 of ``VSS``), was 2.45% on VDD (17.1 mV) and 2.30% on
VSS (16.1 mV).

Sizes and margins
-----------------

Outline
~~~~~~~

The core area is the area of the cells and macros over the starting
utilization of 52%. The macro outline in the kit's LEF is 16.72 um by 84 um,
1,404.48 um2, so the 16 macros take 22,471.68 um2 (about 22,472 um2). The
cells take 8,351 um2 after the scan swap, as measured in run ``place-5`` on
the RTL of commit a04e907. The core area is then
(8,351 + 22,472) / 0.52 = 59,275 um2.

The core lies 2.16 um (eight rows) inside the die on every side. Solving
(w - 4.32) (1.3 w - 4.32) = 59,275 for the die width gives w = 217.35 um.
Rounded to the placement grid, the core is 213.03 um wide (3,945 sites of
0.054 um) and 278.37 um tall (1,031 rows of 0.27 um), or 59,301.2 um2, and the
die is 217.35 um by 282.69 um (1:1.3006), or 61,442.7 um2. The utilization is
30,823 / 59,301 = 52.0%.

The outline is fixed at the RTL freeze (commit a04e907). The floorplan takes
the core size from ``FROZEN_CORE`` in the flow configuration instead of
deriving it from the cell area, so a later netlist keeps this die, the rows,
the macro places and the pins, and only its utilization moves. In run
``route-9`` sign-off measures 8,961.6 um2 of standard
cells, with the clock tree, the repair buffers and the hold buffers, and a
utilization of 53.6%. The floorplan check therefore holds the core to
``FROZEN_CORE`` and that core to 52% of the freeze's cell and macro area,
and reports the utilization of the netlist at hand: the netlist of commit
7ed6da2, whose predecode entries also hold the previous window's completed
starts, fills 55.3% of the core at the floorplan.

The widths across each macro row are these:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
   * - macros, 8 x 16.72
     - 133.76
   * - channels, 4 x 6
     - 24.00
   * - middle gap
     - 8.00
   * - east strip
     - 20.00
   * - west strip, the remainder
     - 27.27
   * - core
     - 213.03

The rows take 2 x 84 = 168 um of the height, so the middle band is
278.37 - 168 = 110.37 um tall between the rows and 106.37 um outside the
halos. Each row sits on the M4 track grid, which leaves 110.33 um between the
placed rows. The cells fill 8,351 of the 36,829 um2 outside the macros,
about 23%, so the floorplan is set by the macros, the channels and the pins
rather than by the cell area.

Latency
~~~~~~~

A window accepted at edge 0 passes LA, BM, AT and TR at edges 1 to 4 and is
presented after edge 4, in a back-to-back stream as well as alone. A window
with ``k`` starts needs ``ceil(k/L)`` marker cycles, so a window of 16
one-byte instructions takes three more than a window with up to four.

.. list-table::
   :header-rows: 1

   * - Case
     - Latency (cycles)
   * - base, alone or in a back-to-back stream
     - 4
   * - 16 one-byte instructions
     - 4 + 3 = 7
   * - bound of the credit, ``2G + 2``
     - 10
   * - limit
     - 10

Marker groups owed by the windows ahead add to the latency of a new window,
and the latency credit (see *Pipeline*) keeps them to at most ``G + 1`` when
a window is taken, or to ``G`` while a group is held in the output buffer.
That bounds every window to 10 cycles whatever the stream and whatever
``hop_ready`` did before the window's transfer. A stream of at most
``L`` starts a window is taken one window a cycle, also after an idle cycle of
the link and after heavier windows.

The bound needs the credit to know in the cycle of a new window's transfer
that the window two transfers back ends in the group the marker makes now.
Its bytes alone could not tell: ``B8 90 90 90 B0`` repeated (``mov eax,
imm32``) holds three or four starts a window from its first byte, and from
its second it is ``90 90 90`` and ``B0 B8`` (``mov al, imm8``), 12 or 13
starts a window. LA therefore takes a window in the cycle after its transfer
without waiting for the next one, and the marker finds the window's end from
the registered lengths in the same cycle in which it makes the group.

The bench measures the longest latency of each case in the runs with
``hop_ready`` high. The figures below are from the bench runs at commit
7ed6da2 (four lanes). The rate column is given for the runs that measure one.

.. list-table::
   :header-rows: 1

   * - Case
     - Longest latency (cycles)
     - Window rate
   * - workload, at most four starts a window
     - 4
     - 1.0
   * - rate, 100 windows each of five streams with at most four starts a
       window
     - 4
     - 1.0
   * - idle, five streams with one idle cycle each
     - 4
     - 0.9960, 1,259 windows in 1,264 cycles
   * - random, 3,000 windows of random instructions of at least four bytes
     - 4
     - 1.0
   * - imm32, 100 windows of ``B8 90 90 90 B0`` repeated
     - 4
     - 1.0
   * - recover, four windows of 12 starts, a mode read, then 401 windows of
       ``66 0F 1F 44 00 00``
     - 8
     - 0.9620, 405 windows in 421 cycles
   * - forecast, four windows of 12 starts, then 1,200 windows of at most
       four starts
     - 8
     -
   * - dense, windows of 16 one-byte instructions back to back
     - 10
     -
   * - latency, windows of 1 to 16 starts in random order
     - 10
     -
   * - heavy, windows of 12 starts after a reset, and light streams that turn
       into windows of 5 to 16 starts
     - 9
     -
   * - turn, 20 windows of two starts, four of 12 and one of 16
     - 9
     -
   * - length sweep
     - 9
     -

The rate of the idle case counts its five idle cycles, and that of the
recover case the cycles of its heavy windows, the mode read, its response and
the redirect between the two streams. The light windows of both are taken
one a cycle.

The bench keeps ``hop_ready`` high in the runs that measure latency, so the
directed latency bench (``tests/latency_tb.sv``, run by ``make
latency-cases``) takes the cases where ``hop_ready`` falls before a window's
transfer. Each case follows a mode write to 32-bit mode with ``d32`` set and
a redirect to 0x10000 at cycle 0. It builds the RTL with four, five and three
lanes and measures latency as the bench does, over the windows with
``hop_ready`` high from their transfer to their last instruction and no
packet ahead. The figures are those of ``make latency-cases`` in run
``held-group-2`` (release 1.8).

.. list-table::
   :header-rows: 1

   * - Case
     - Lanes
     - Longest latency (cycles)
   * - ready rise, 30 windows of sixteen ``90`` from cycle 1, ``hop_ready``
       low in cycle 9, 13, 17 or 21 alone
     - 4 and 5
     - 10
   * - random, 20,000 cycles of mixed windows, random ``hop_ready`` and
       redirects, seeds 1 and 2
     - 4 and 5
     - 10
   * - ready rise with ``hop_ready`` low in cycle 7, 13 or 19, and three
       windows of sixteen ``90`` with ``hop_ready`` high
     - 3
     - refused at elaboration

With ``hop_ready`` low in cycle 9 the windows are taken in cycles 1, 2, 6
and 11, and in every ready-rise run the first two windows are taken back to
back in cycles 1 and 2. The random runs qualify 4,763 to 5,141 windows each.

Three lanes are refused: with three lanes ``G`` is 6, and a credit that held
them to 10 cycles could take a window only while at most 3 groups are owed,
while the window taken in the cycle before may owe 6 by itself, so light
windows would wait behind any window whose bytes could hold more than six
starts. With five lanes ``G`` is 4, as with four.

Marker loop
~~~~~~~~~~~

From the kit's SS LVT library, a scan flip-flop (``SDFHx1``) has about 80 ps
clock-to-output at a 4 fF load and 40 ps clock slew, and about 25 ps setup.
The start register launches and captures itself, so its clock path is common
and only the data path takes the 5% OCV derate. The loop then has
(1250 - 38 - 25) / 1.05 = 1130 ps from the clock pin, and
1130 - 80 = 1050 ps after the clock-to-output. The step of a pending start
and the select of the first start take one step's time, and about 50 ps are
kept for the select between the carried start and the fifth start, which
leaves (1050 - 50) / 5 = 200 ps for each one-hot step with four lanes. The
lengths that the steps read are chosen between the window's own entry and
the next one from registers alone, so the choice settles before the start
arrives. A redirect marks the start register stale rather than clearing it,
which keeps the redirect input, 625 ps into the cycle, out of the loop.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the registers. Every path inside
takes the 38 ps setup uncertainty, 30 ps for the spread of the port
registers' clock arrival about the mean, and the 5% OCV derate. An input also
takes the 25 ps setup of its register, so it has
(1250 - delay - 38 - 25 - 30) / 1.05 inside. An output starts with the 80 ps
clock-to-output of its register, so it has
(1250 - delay - 38 - 30) / 1.05 - 80 for the buffer and the wire to its pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Outside (ps)
     - Inside (ps)
     - Path inside
   * - ``fetch_*`` inputs
     - 560
     - 569
     - pin to the queue entry, through the byte classes and the line compare
   * - ``redir_*``
     - 625
     - 507
     - pin to the redirect and stream registers
   * - ``hop_ready``
     - 810
     - 330
     - pin to the output buffer's load enables
   * - ``rst_n``
     - 500
     - 626
     - pin to the reset register
   * - ``fetch_ready``
     - 560
     - 512
     - predecode, marker and credit registers to the pin, through the
       marker's early end of window
   * - ``hop_*`` outputs
     - 810
     - 274
     - output buffer register to pin, through at most one buffer
   * - scan ports in ``shift``
     - 5,000 of 10,000
     - about 4,600
     - pin to the first and from the last flip-flop of each chain

``hop_ready`` is the hard case, with 440 ps of the period (35%) left outside
and 330 ps inside. It must hold a 550-bit output (512 bits of operations and 38
bits of valid, type, lane valid, length and flags). In the two-entry output
buffer that is 2 x 550 = 1,100 load enables of about 0.55 fF, which with
their wire come to about 1 pF spread over the 278 um of the east pins. An
inverter tree at a fan-out of about four needs six stages at about 23 ps each
at SS, about 140 ps. With about 30 ps of wire from the middle of the edge and
about
25 ps for the enable multiplexer, the path takes about 195 ps and leaves
about 135 ps. Letting ``hop_ready`` stall the pipeline directly would add the
clock-gate enables of every stage, up to about 200 um to the west, and the
macro enables, whose setup and early clock alone take 50 + 25 = 75 ps. The
skid buffer keeps the path inside the east strip, and the rest of the
pipeline stalls on the full flag that the buffer registers.

The table gives the worst path of each port in run ``route-9``, read in
OpenSTA on sign-off's extracted parasitics with the ``func`` constraints.
Sign-off's own timing gives the same worst figures.

.. list-table::
   :header-rows: 1

   * - Port
     - Setup slack at SS (ps)
     - Hold slack at FF (ps)
     - Run
   * - ``fetch_*`` inputs
     - +48.5 (``fetch_data[105]`` to ``u_fetch.g_entry[1].value[230]``)
     - +12.5
     - ``route-9``
   * - ``redir_*``
     - +76.4
     - +17.0
     - ``route-9``
   * - ``hop_ready``
     - +21.4
     - +27.5
     - ``route-9``
   * - ``rst_n``
     - +390.2
     - +52.5
     - ``route-9``
   * - ``fetch_ready``
     - +379.2
     - +99.8
     - ``route-9``
   * - ``hop_*`` outputs
     - +108.3
     - +52.3
     - ``route-9``

The fetch link's inputs end in the queue entries, the line compare and the
stream and credit registers, and ``fetch_ready`` starts at the predecode,
marker and credit registers and passes the marker's early end of window
(see *Pipeline*). The ECO on extracted parasitics repairs the paths
from the fetch buffer into the length decoder. In run ``route-7`` it left one
endpoint at -2.0 ps, ``u_fetch.ready`` from ``fetch_data[62]`` behind an
82 ps hold delay cell. The threshold-voltage swap after the ECO gives the
cells of every path under 10 ps their SLVT twins. In run ``route-9`` it
swapped 134 cells, and the worst setup path at SS runs from the marker's
group flag into an aligner at +11.1 ps. The same stage then gives the driver
of every net over 95% of its slew limit at SS its SLVT twin, and, where that
is not enough, up to two levels of the cells before it. The ECO's design
repair sees the nets of the buffers it adds without wires (OpenROAD's
EST-0027: no estimated parasitics), so such a net can leave the ECO's
routing over its limit. Every shift path meets with at least 4,358 ps at
SS.

Pins
~~~~

With four lanes the west edge carries 228 pins (fetch link inputs 178,
``fetch_ready`` 1, redirect 49), the east edge 551 (operations 512,
``hop_valid``, ``hop_type`` and ``hop_ready`` 3, lane valid 4, lengths 16,
flags 16) and the south edge 19 (``clk``, ``rst_n``, ``scan_en``, eight scan
inputs and eight scan outputs). Pins stand at least two tracks apart,
0.096 um on M4 and M5. The west pins stand four tracks apart in a group at
the middle of the band between the halos of the placed rows, and the east
pins span the core height. The group keeps the fetch link's wires short:
with the west pins spread over the band, run ``place-4`` missed
the fetch link by 75 ps (``fetch_data[120]`` to ``u_fetch.credit[3]``), and
with the group the same netlist met it in run ``place-5``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Span (um)
     - Layer
     - Pitch (um)
     - Tracks a pin
     - Capacity
   * - west, middle of the band
     - 228
     - 43.78
     - M4
     - 0.192
     - 4
     - 456
   * - east, whole edge
     - 551
     - 278.37
     - M4
     - 0.505
     - 10.5
     - 2,899
   * - south, middle gap
     - 19
     - 8.0
     - M5
     - 0.421
     - 8.8
     - 83

The east and south edges use less than a quarter of their capacity at two
tracks a pin, and the west group half of its own span.

Channel tracks
~~~~~~~~~~~~~~

Each macro has 267 signal pins on M4 along one long edge (128 read data, 128
write data, 8 address, ``ce_in``, ``we_in`` and ``clk``), so a mirrored pair
brings 534 pin nets into its channel. The M1 to M4 layers are blocked over
the macros. The technology LEF gives vertical pitches of 0.036 um on M3,
0.048 um on M5 and 0.064 um on M7, so a 6 um channel holds 166 + 125 + 93 =
384 vertical tracks. The two stack columns of the supply pair over the
channel have pads of 0.13 to 0.15 um on these layers and take about four
tracks each on each of them, which leaves about 360. At least
534 - 360 = 174 nets must therefore leave the channel over the macros on M5
to M7. A macro 16.72 um wide spans 348 tracks on M5 and 261 on M7, enough
for its own 267 nets even if the channel cells take all of M3 and the four
stack columns over the macro take about 16 tracks of each layer. The
spreading straps take none. Widening the channels instead does not fit,
since four channels of 14 um make a row of 133.76 + 56 + 8 + 20 = 217.76 um
against a core of 213.03 um. Global routing had no overflow and used
18.2% of the M2 to M7 resource in runs ``route-7`` and ``route-8``, and
18.16% in ``route-10`` and ``route-11``, which run the flow of ``route-9``.
Detailed routing of ``route-7`` to ``route-11`` ended with no violation, and
so did the ECO's routing of every signal net from its guide in ``route-7``
to ``route-9`` and ``route-11``.

IR drop
~~~~~~~

The limit is 3% of the 0.7 V typical supply on each rail, 21 mV on VDD and
21 mV on VSS. The core's grid is assumed to feed the block through pads of
16 um, 50 um apart in both directions, with the VSS pads offset from the VDD
pads by 25 um in both directions. Each pad joins every M9 strap of its supply
that runs under it, spreading straps included, and the sign-off IR check is
given these points as its sources. The specification takes each macro at
3 mW at one read per cycle. This covers the march, in which all 16 macros
are accessed in every cycle, while in decoding only one macro of each lane
reads in a cycle. The macro power is an estimate, so every figure below is an
estimate too.

Current enters the M9 straps at the feed points and runs north and south
along them. The supply straps pass it down through their stacks to the rails
and to the macros' M4 stripes. The M8 strips join every stack on a rail or
stripe, so current moves sideways from a strap with a feed point to its
neighbours, and the spreading straps, joined to the strips, add M9 width in
parallel. The macros whose straps carry no feed point take their current from
the middle band and are expected to drop most.

The trial recorded in *Grid trial*, section "Steps", first rebuilt this grid
on the routed database of run ``route-4`` and solved it with sign-off's own
IR script, with sign-off's feed points and instance powers. Runs ``route-5``
to ``route-9`` placed and routed the design on it, and sign-off checked each
of them. Sign-off takes each macro at its Liberty power (2.2 to 2.5 mW) plus
the 3 mW of the limits, about 5.4 mW, so in run ``route-9`` the
16 macros draw 86.5 mW of the 104.1 mW.

.. list-table::
   :header-rows: 1

   * - Grid
     - Macro power
     - VDD
     - VSS
   * - run ``route-4``, at sign-off
     - Liberty plus 3 mW
     - 19.3% (135 mV)
     - 24.7% (173 mV)
   * - rebuilt, trial
     - Liberty plus 3 mW
     - 2.75% (19.3 mV)
     - 2.69% (18.8 mV)
   * - rebuilt, trial
     - 3 mW
     - 1.61%
     - 1.56%
   * - rebuilt, run ``route-5``, at sign-off
     - Liberty plus 3 mW
     - 2.43% (17.0 mV)
     - 2.29% (16.0 mV)
   * - rebuilt, run ``route-8``, at sign-off
     - Liberty plus 3 mW
     - 2.45% (17.1 mV)
     - 2.29% (16.0 mV)
   * - rebuilt, run ``route-9``, at sign-off
     - Liberty plus 3 mW
     - 2.45% (17.1 mV)
     - 2.30% (16.1 mV)
   * - rebuilt, run ``route-11`` (release 1.3), at sign-off
     - Liberty plus 3 mW
     - 2.45% (17.1 mV)
     - 2.30% (16.1 mV)
   * - rebuilt, run ``layout-3`` (release 1.6), at sign-off
     - Liberty plus 3 mW
     - 2.45% (17.2 mV)
     - 2.28% (16.0 mV)

The worst points of ``route-4`` lay on the rails under its M8 straps, which
had one stack each. In the trial at sign-off's power they lie on the macros
whose M9 straps carry no feed point, and the standard cells read at most
14.4 mV on VDD and 9.6 mV on VSS. No DRC or routing check ran on the trial's
database. At sign-off the worst points of runs ``route-5`` and ``route-7``
again lie on macros (in ``route-7`` lane 1, bank 3 on VDD and lane 1, bank 2
on VSS), while the standard cells read at most 10.6 mV on VDD and 7.7 mV on
VSS in ``route-5`` and 11.4 mV and 7.6 mV in ``route-7``. The drop of the
core's grid up to the feed points is outside this budget and adds to it.

Design review
=============

The plan was reviewed once before design work, from the requirements and the
plan alone. Concrete cases were worked through it step by step, in ordinary
operation, at limits, errors and mode changes, and against its timing, area,
pin and power budgets, which were recomputed. Only faults that could be shown
with a failing case were reported, and a fault found more than once is
listed once. Every finding below has been fixed in *Plan of the decode unit*
and *Interface of the decode unit*. A later change to the architecture gets
the same review.

Each finding names the test or run that covers it. Bench runs are named as
the sign-off command names them, after their plusargs (``case`` is a stream
in tests/cases, ``seed`` sets the gaps and the ``hop_ready`` drops, and
``ready=high`` holds ``hop_ready`` high). A row stays planned until its test
exists and passes, and is covered from then on. A row whose test exists and
still fails is open. The last column names the run in which the test last
passed. The sign-off runs of ``route-11``, the release run of 1.3, ran every
bench run below, gate-level runs included, on the RTL of commit a04e907 with
the bench of commit ecb6883, and all of them passed, the transfers at the
first reset edge and the fault of one macro included. ``make ci`` on that
commit ran the model's unit tests named in rows R1 and R6.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 24 22 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - A window ends with the first three bytes of ``C7 45 F8 imm32`` and a
       template write follows. The marker waits for the next window and the
       packet waits for this window to leave, so the queue fills and no
       response comes.
     - high
     - The packet ends its stream. The incomplete instruction is discarded,
       and the window leaves without a lookahead window.
     - ``case=reset,bist,redirect,packets,seed=6`` and ``case=length,span,forms,control,redirect,stall,powerup,packets,reset,bist,ready=high``,
       and the model's unit test of a packet behind an incomplete
       instruction
     - covered, ``route-11``
   * - R2
     - A template write waits behind old windows with ``hop_ready`` low. A
       redirect to 0x2000 discards the windows and keeps the packet, which
       then ends the new stream, and window 0x2000 is lost. With
       ``hop_ready`` high the same traffic decodes.
     - high
     - A packet or stop flag ends only its own stream, and a transfer in
       the cycle of a redirect belongs to the old one. The plan's 2-bit
       stream number was not needed: a redirect clears every older window in
       place, in the queue and in each stage, and keeps the packets, so no
       older window is left to compare.
     - ``case=reset,bist,redirect,packets,seed=6`` (random ``hop_ready``) and
       ``case=length,span,forms,control,redirect,stall,powerup,packets,reset,bist,ready=high``
     - covered, ``route-11``
   * - R3
     - ``rst_n`` falls while ``fetch_ready`` is high. Gating the pins with
       ``rst_n`` needs 500 + 560 + 38 ps to the west edge and 500 + 810 ps to
       the east edge. A stall keeps the clock gates off, so gated registers
       miss the reset, and a redirect during reset is lost.
     - high
     - ``rst_n`` is sampled into a reset register, replicated near each edge,
       which gates ``fetch_ready`` and ``hop_valid``. Clock-gate enables are
       forced on during reset, and a redirect seen during reset is applied
       when it ends.
     - ``case=reset,bist,redirect,packets,seed=6``, ``case=length,span,forms,control,redirect,stall,powerup,packets,reset,bist,ready=high``,
       ``case=stall,redirect,reset,ready=late,seed=8,stall_redirects=4``
       (reset with ``hop_ready`` low), the four-state reset simulation
       (``make reset-sim`` and ``make reset-sim-netlist``), and the
       sign-off fault run in which the reset no longer clears a valid
       register
     - covered, ``route-11``: the reset simulation passes on the RTL and the
       routed netlist, and the fault is caught
   * - R4
     - A 2-byte ``jz`` at 0x100C jumps to 0x101A. The fall-through window
       0x1010 decodes from byte 10, the refetched 0x1010 is taken as 0x1020,
       and wrong operations leave without a flag.
     - high
     - FQ compares every window with the expected line, which advances by one
       line for each window taken, and discards a mismatch.
     - ``case=reset,bist,redirect,packets,seed=6`` and
       ``case=length,span,forms,control,redirect,stall,powerup,packets,reset,bist,ready=high``
     - covered, ``route-11``
   * - R5
     - A BIST start, a mode write to 64-bit mode and a redirect to
       ``48 B8 imm64`` are sent together. The target window is classified in
       32-bit mode during the march and decodes as ``DEC`` and
       ``MOV r32, imm32``.
     - medium
     - A mode write takes effect in FQ in fetch-link order, and every queue
       entry carries its mode bits.
     - ``case=reset,bist,redirect,packets,seed=6`` and ``case=length,span,forms,control,redirect,stall,powerup,packets,reset,bist,ready=high``
     - covered, ``route-11``
   * - R6
     - ``F3 48 AB``, ``F2 0F 58 C1`` and ``66 81 84 24 disp32 imm16`` read
       entries that they share with other forms, so one form leaves wrong
       without the software flag, and the operand size is lost.
     - high
     - Six field-select bits are a form check, and a mismatch raises the
       software flag. AT forms the operand size from ``66``, REX.W and the
       mode bits, and TR fills it in.
     - ``case=span,forms,offsets,control,length,seed=2`` and
       ``case=length,span,forms,control,redirect,stall,powerup,packets,reset,bist,ready=high``, and the model's unit tests of
       each form-check bit
     - covered, ``route-11``
   * - R7
     - ``hop_ready`` is low for one cycle. The registered copy stops the fetch
       stage while ``fetch_ready`` stays high, so a window is lost, and the
       macros read the next entry in the stall, which TR pairs with the
       previous fields.
     - high
     - Only LA and later stages stall on the registered copy, and no macro is
       enabled in a stall cycle. FQ runs on the fetch handshake, and
       ``fetch_ready`` is high only while the queue has a free entry.
     - every run with a ``seed`` (``case=span,forms,offsets,control,length,seed=2``, ``case=reset,bist,redirect,packets,seed=6``), which drops ``hop_ready`` for single
       cycles and for long spells on full pipelines
     - covered, ``route-11``
   * - R8
     - An AVX copy loop (``C5 FE 6F 06``, ``C5 FE 7F 07``) stops its stream
       at every VEX instruction, so the window rate on such code falls far
       below one.
     - medium
     - LA forms lengths for C4, C5 and 62 and flags them for software. The
       stop flag stays for ``8F`` with ModRM.reg other than 0 and for
       instructions over 15 bytes.
     - ``case=span,forms,offsets,control,length,seed=2``
     - covered, ``route-11``
   * - R9
     - In a back-to-back stream a window of 16 one-byte instructions is
       presented after 11 cycles, and a second dense window pushes the
       windows behind it to 14.
     - high
     - FQ captures the byte classes, LA takes each window in the cycle after
       its transfer with the window before it as lookbehind, and field fill
       is joined to the template read in TR, which gives 4 cycles and 7 for a
       window of 16 starts. A latency credit charges every window the most
       groups it can need, returns the rest when the marker finds the
       window's end, and holds back windows that could pass 10 cycles.
     - ``case=dense,latency,heavy,turn,forecast,mixed,ready=high,gaps=0,latency=10``
       and the goal ``bench_max_latency_cycles`` at most 10 over every run
       with ``hop_ready`` high
     - covered by ``make bench`` at commit 7ed6da2: at most 10 cycles over the
       runs (dense, latency and mixed); the RTL is not yet laid out
   * - R10
     - Each 6 um channel takes 534 pin nets and has about 384 vertical
       tracks, so at least 150 nets cross the macros on M5 to M7, where
       straps had been planned.
     - medium
     - No strap stands on M3 to M7. Via stacks join the M9 straps to the
       rails and to the macros' M4 supply stripes.
     - routing-layer check of ``scripts/check_floorplan.py`` in
       ``make flow-ci`` and ``make final-floorplan``, global routing without
       overflow in the channels, and the sign-off routing check
     - covered, ``route-11``: the layer and routing checks pass and no net
       runs above M7; global routing had no overflow, with 18.2% of the M2
       to M7 resource used in ``route-8`` and 18.16% in ``route-10`` and
       ``route-11``
   * - R11
     - Widening the four channels of a row to 14 um needs
       133.76 + 56 + 8 + 20 = 217.76 um against a core of 204.71 um, and the
       2,208 macro inputs need about 50 ps of hold each at FF.
     - medium
     - The channels stay 6 um, open to placement behind a 2 um halo with a
       tap at each row end. The macros are clocked about 25 ps ahead of their
       drivers, and the width is fixed before RTL freeze.
     - the tap check of ``signoff run --early`` on every placement in CI,
       and hold at sign-off
     - covered, ``route-11``: the tap check passes, and after 1,497 hold
       buffers at the tree, hold at sign-off is +9.7 ps at FF. The macro taps
       landed within 17.1 ps of their 25 ps lead and hold at the macro inputs
       was +57.3 ps at FF (an estimate, since the macro has a typical view
       only)

Second review
-------------

A second reading of the plan against the requirements, without runs, gave
six more cases. Each was worked through the design as built and given a test
of its own. The design as built already handled R13, R14 and R15, through
R9's latency credit, a stall on a full output buffer and R2's clearing in
place, and the specification now states those rules. R12, R16 and R17 were
fixed in the specification, the reference model and, for R12 and R17, the
RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 24 22 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R12
     - In 64-bit mode ``64 48 8B 04 25 28 00 00 00`` (a load from fs:0x28)
       passes the form check of ``8B``, and the lane presents a load from
       0x28 without the software flag. A ``67`` prefix is lost the same
       way, so ``[eax]`` is read as ``[rax]``.
     - high
     - The operations carry neither a segment base nor an address size, so
       ``64``, ``65`` and ``67``, and outside 64-bit mode ``26``, ``2E``,
       ``36`` and ``3E``, send the instruction to software without a
       template read. The prefix run carries a sixth flag for them.
     - ``case=length,span,forms,control,redirect,stall,powerup,packets,reset,bist,ready=high`` and
       ``case=span,forms,offsets,control,length,seed=2``
     - covered, ``route-11``
   * - R13
     - Windows of 16 one-byte instructions arrive back to back. The marker
       needs four cycles a window, so the second window is presented after
       11 cycles and the third after 14, while ``fetch_ready`` stays high.
     - high
     - Holding ``fetch_ready`` low behind windows with more than ``LANES``
       starts is backpressure on the fetch link, and latency counts from
       acceptance. R9's latency credit does this, and windows with at most
       ``LANES`` starts are still taken every cycle.
     - ``case=dense,latency,ready=high,gaps=0,latency=10``, the rate run and
       the workload run's ``bench_window_rate``
     - covered by ``make bench`` at commit 7ed6da2: 10 cycles, and one window
       a cycle in the workload, rate, random and imm32 runs; the RTL is not
       yet laid out
   * - R14
     - The issue stage holds ``hop_ready`` low until it sees ``hop_valid``.
       If LA and later stages stalled on a copy of ``hop_ready``, nothing
       would reach the empty output buffer and the link would hang.
     - high
     - The stages stall only when both output-buffer entries are full, so
       ``hop_valid`` never waits for ``hop_ready``.
     - ``case=powerup,packets,forms,offsets,ready=wait,seed=9``, with a
       check that a window into an empty unit is presented within 10 cycles
       whatever ``hop_ready`` does
     - covered, ``route-11``
   * - R15
     - Four redirects arrive while ``hop_ready`` is low. With a 2-bit stream
       number that wraps, the old window and operations carry the current
       number again and are presented as the new target's.
     - high
     - A redirect clears every older window and operation in place, on
       registers that a stall does not hold, so no number is compared.
     - ``case=stall,redirect,reset,ready=late,seed=8,stall_redirects=4``,
       with a check that nothing of an older stream is taken after the
       redirect's edge
     - covered, ``route-11``
   * - R16
     - After power-up software writes templates only for the opcodes that
       have one. The other entries hold random bits, and a fair share of
       them pass the form check, so random operations leave without a flag.
     - high
     - Before the first redirect after power-up, software runs BIST start,
       which leaves every entry at 0 (no template), or writes every entry of
       every lane. The reference model refuses to read an entry that was
       never written.
     - ``case=length,span,forms,control,redirect,stall,powerup,packets,reset,bist,ready=high`` (random contents, then
       BIST and a few templates) and the gate-level runs of the sign-off
       command, which start from random memory contents
     - covered, ``route-11``: every gate-level run passes on the synthesized
       and the routed netlist
   * - R17
     - ``66 0F AF`` (16-bit IMUL) must pass with the size from ``66``, and
       ``66 0F 58`` (ADDPD) must fail against the ADDPS template, but both
       templates have mandatory prefix code 0 and no bit tells them apart.
     - high
     - Field-select bit 25 allows ``66`` as an operand-size prefix beside
       mandatory codes 0, 2 and 3, and ``66`` counts for the size rule
       whenever the code is not 1.
     - ``case=length,span,forms,control,redirect,stall,powerup,packets,reset,bist,ready=high`` and
       ``case=powerup,packets,forms,offsets,ready=wait,seed=9``
     - covered, ``route-11``

Release 1.5 back end
--------------------

The change plan of release 1.5 (*Changes of release 1.5*) was reviewed in
the same way, from the requirements, the plan and the change plan alone,
before its first full run. Run ``route-12`` is that run, on commit 25e9d7a
with the ECO margin of R18; it is named below where it ran the case.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 24 22 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R18
     - Global routing and the ECO repaired hold to 4 ps, and an endpoint of
       route-11 lost 5.2 ps from the ECO's extraction to sign-off, so an
       endpoint repaired to +4.0 ps at FF can end at -1.2 ps.
     - high
     - 6 ps at global routing and in the ECO. The drift is measured again on
       the new placement.
     - sign-off hold at FF in every mode, and the drift of each endpoint
     - planned; ``route-12`` did not reach sign-off
   * - R19
     - The recovery keeps a downsized cell at +0.5 ps of hold or +5.0 ps of
       setup, and the routing of its nets then drifts by up to 5.2 ps.
       Scan connections are timed only in ``shift``.
     - high
     - A downsized cell is kept only with hold above the ECO's margin in
       ``func``, ``bist`` and ``shift`` and setup above 5 ps plus the drift,
       or the recovery swaps threshold voltages alone, which needs no
       routing.
     - slacks before and after the routing of the recovery, and sign-off
     - planned
   * - R20
     - Swapping the SLVT tree back to LVT is the recovery's largest power
       gain (about 1 mW), and it would move the mean latency from about
       270 ps to over 310 ps, the macros' lead and the port register window,
       none of which the recovery's timing check tests.
     - medium
     - The recovery leaves every cell of the clock network alone (tree
       buffers, clock gates, macro taps and fetch-link buffers).
     - the recovery's list of changed cells holds no clock cell, and the
       latency, window and lead reports after it
     - planned
   * - R21
     - The window's markers fell to 0.475 of the baseline partly because
       8,612 instances left it. By the rate a cell (0.260 against 0.460) the
       block comes to about 20,700 markers, over the 18,317 of the target.
     - medium
     - The plan states the expected figure from the rate a cell, and the
       target stands open until a full run measures it.
     - the first iteration's count of a full run
     - open: ``route-12`` (two sites of padding) left 22,706 after the first
       iteration
   * - R22
     - With every signal net routed again, the ECO cannot meet 30 min, nor
       ``make signoff`` 4 h 30 min, which must save 126 min against 101 min
       named.
     - medium
     - Both targets stand open until the ECO routes only its changed nets.
     - stage times of a full run
     - open
   * - R23
     - The lower latency moves the registers about 22 ps earlier at SS. A
       core balanced to release 1.4's latency loses that on ``hop_ready``,
       which had +21.4 ps in route-9.
     - medium
     - The integration notes, constraints and Liberty models of release 1.5
       give the new latency, and the release note says that a top must
       balance to it.
     - comparison of the latency tables with release 1.4's
     - planned
   * - R24
     - A trunk buffer legalized 50 um from the pin leaves a 70 um segment,
       which the long-wire step would buffer again.
     - low
     - None needed: the trunk is laid after the long-wire step, so no
       repeater is added to it, and every register shares the trunk, so its
       wire delay does not move one register against another.
     - the tree log of ``route-12``
     - covered, ``route-12``
   * - R25
     - The temporary hold exceptions live in the constraints, not in the
       database, and the tree stage writes them into its SDC.
     - low
     - The repair writes the constraints and stops if they hold a false
       path that they did not have before its passes.
     - ``make hold-repair-bad`` (in CI), in which the removal is disabled
       and the repair stops with FLW-1403, and the SDC of the tree stage of
       ``route-12``
     - covered by ``make hold-repair-bad``; the tree stage of ``route-12``
       ended without FLW-1403
   * - R26
     - The area target needs -261.6 um2. Removing 1,160 hold buffers gives
       84.6 um2 and the smaller tree about 46 um2, half of it. The power
       target needs -1.77 mW, and the clock and hold buffers give about
       1.1 mW, less the 13% more wire.
     - low
     - The plan derives what the recovery must give, and the targets stand
       open until a full run measures them.
     - sign-off area and power at TT
     - planned
   * - R27
     - Global routing added 139 hold buffers of route-11 that the count of
       the tree stage and the ECO leaves out.
     - low
     - The hold-buffer target counts the tree stage, global routing and the
       ECO.
     - ``make hold-classes`` on each stage's database
     - planned
   * - R28
     - The macro power (86.4 of 104.07 mW) and the macro inputs' hold slack
       rest on the macro's typical-only view and the assumed 3 mW a macro,
       and are not marked as estimates. The 43 ps margin of the macro inputs
       had no source.
     - low
     - Those figures are marked as estimates, and the macro inputs take
       10 ps, since none came within 25 ps in route-11.
     - none needed
     - fixed in the change plan

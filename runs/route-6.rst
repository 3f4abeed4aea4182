Port register window and fanout limit
=====================================

Run ``route-6`` took the frozen RTL (commit a04e907) from an empty build
folder through the whole flow of commit 2639b62 in the variants ``base``
(synthesis, floorplan, placement) and ``route`` (scan, clock tree, routing,
final). Every stage ran at eight threads. Against ``route-5`` (flow of 8142b6f)
the flow differs in:

- a fanout limit of 32 that the floorplan stage writes into the SDC that each
  later stage reads (sign-off's constraints do not set it), so that repair
  splits nets such as the two whose loads broke the slew limit in ``route-5``;
- a hold budget 20 ps tighter on the scan inputs, in the flow only;
- repeaters on every clock-tree wire over 60 um (``repair_clock_nets``);
- the port register window step of ``flow/port_window.tcl``;
- a fetch-link skew that keeps one buffer of the strength that lands nearest
  15 ps after the mean arrival, without passing 22 ps.

Trials before the run
---------------------

Two clock-tree trials on the same placement (stopped before detailed
routing) found the reason for the window step. Without
repeaters, the tree builder left leaf buffers 113 and 126 um from their
drivers; the longer wire had 80 ps of delay and 241 ps of slew at FF, and the
fetch buffer behind it was clocked 88 ps after the mean at SS after repair.
With the repeaters, a register traversal from the ports (1,700 registers)
still found them from -35.4 to +60.4 ps about the mean at SS and up to +50 ps
at FF, 73 of them outside 25 ps: the fetch, marker and reset control registers
late, and output registers of ``u_out`` early. The plan's port budgets allow
30 ps of spread about the mean, and the trials aimed at that; sign-off's clock
check allows 62.5 ps (5% of the period, as its report of this run states). Setup after the tree was -17.8 ps there and hold repair
inserted 3,623 buffers.

Placement
---------

Synthesis gave 69,866 cells (29,935 um2). Placement met the floorplan check
(die 217.35 x 282.69 um, 52.0%), and placement repair found one fanout
violation under the new limit. With ideal clocks the fetch link misses::

    worst slack max -9.751
    Startpoint: fetch_data[53] (input port clocked by clk)
    Endpoint: u_fetch.credit[3]$_SDFF_PP0_

Scan and clock tree
-------------------

The stitch gave eight chains of 733 and 734 flops with 17 lockup latches, as
before. The repeaters went on 6 tree nets (9 buffers), and three clock gates
got a balance buffer. The window step then measured the 1,700 port registers
at both corners, moved 6 buffers or clock gates to earlier tree nets and put
19 buffers ahead of early groups::

    [INFO FLW-0971] Pass 0, slow corner: port registers from -26.8 to 45.1 ps about the mean of 396.3 ps.
    [INFO FLW-0971] Pass 0, fast corner: port registers from -17.0 to 34.0 ps about the mean of 237.5 ps.
    [INFO FLW-0971] Pass 3, slow corner: port registers from -10.6 to 19.6 ps about the mean of 400.7 ps.
    [INFO FLW-0971] Pass 3, fast corner: port registers from -9.0 to 15.0 ps about the mean of 239.5 ps.

The macro taps landed within 7 ps of their target of 371.0 ps. The fetch-link
skew tried four buffer strengths and kept BUFx6f::

    [INFO FLW-0968] With BUFx12_ASAP7_75t_L: 25.7 to 26.9 ps after the mean.
    [INFO FLW-0968] With BUFx6f_ASAP7_75t_L: 18.8 to 19.9 ps after the mean.
    [INFO FLW-0968] With BUFx4_ASAP7_75t_L: 26.0 to 27.8 ps after the mean.
    [INFO FLW-0968] With BUFx2_ASAP7_75t_L: 19.7 to 21.4 ps after the mean.

A separate reading of the stage's database with the same wire settings
(``4_cts.odb``) found the port registers from -11.5 to +21.4 ps at SS and
-8.2 to +17.1 ps at FF after repair. Setup repair stopped at the fetch link,
and hold repair found 3,601 endpoints under its 15 ps margin and inserted
3,845 buffers (1,267 in ``route-5``), ending at +14.8 ps; setup was then
-36.1 ps (``route-5``: -28.5 ps). The stage took 22 minutes.

The late capture costs the fetch link more than the skew gives: the launch
counts from the mean arrival of the late clock, 403.0 ps, while
``u_fetch.credit[3]`` is captured by the early clock at 369.7 ps, 5% below
nominal on about 390 ps of tree::

                          403.0  403.0   clock network delay (propagated)
                          560.0  963.0 ^ input external delay
                                1591.2   data arrival time
                          369.7 1619.7   clock network delay (propagated)
                                 -36.1   slack (VIOLATED)

The data path has 22 cells from ``fetch_data[53]`` through the dense-window
count to the register. Within the plan's 30 ps of spread no tree can close
this path. Sign-off's clock check would allow the five registers up to 62.5 ps
after the mean, which no run has tried yet; the RTL change named in the pending
list would close it without.

The number of hold buffers was not explained. The same endpoints (3,601 against
3,602) needed three times the buffers of ``route-5``, and about as many as
``route-4`` (3,983). Three trials of the stage on the same placement, each in a
folder of its own at four threads and not kept, ruled out the likeliest causes:

.. list-table::
   :header-rows: 1

   * - Trial
     - Port registers at SS (ps)
     - Hold endpoints
     - Hold buffers
   * - as run
     - -11.5 to +21.4
     - 3,601
     - 3,845
   * - window step leaves groups of over 400 registers alone
     - -12.3 to +19.5
     - 3,593
     - 3,882
   * - fanout limit lifted before the repair
     - as run
     - 3,601
     - 3,845
   * - no repeaters on long tree wires
     - -12.2 to +19.2
     - 3,559
     - 3,677

Global routing
--------------

Global routing had no overflow and used 17.8% of the M2 to M7 resource
(M7 1.8%), 856,514 um of wire. Its repair mended 22 slew and 5 capacitance
misses with 64 buffers, resized 739 cells and inserted 242 buffers for setup,
and 292 hold buffers, in 16 minutes:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Worst path
   * - placement
     - -9.8
     - -9.8
     - +8.7
     - ``fetch_data[53]`` to ``u_fetch.credit[3]``
   * - clock tree
     - -36.1
     - -160.6
     - +14.8
     - ``fetch_data[53]`` to ``u_fetch.credit[3]``
   * - global route
     - -49.3
     - -514.5
     - +14.1
     - ``fetch_data`` to ``u_fetch.ready``

Besides the fetch link, ``hop_ready`` (810 ps input budget) now misses by up
to 20.2 ps into ``u_out.head_op[]`` after global routing, through a buffer tree
of nine cells that fans the stall out to the 512 output registers.

Detailed routing
----------------

Detailed routing converged to no violation in 1 h 04 min at eight threads and
31 GB (``route-5``: 2 h 32 min, when it shared the machine with other runs):

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Minutes
   * - first
     - 37,620
     - 19
   * - optimization 1
     - 8,733
     - 20
   * - optimization 2
     - 7,538
     - 14
   * - optimization 3
     - 302
     - 9
   * - 4 to 7
     - 4, 2, 2, 0
     - 2

The picture of the routed design is ``route-6.png``.

Sign-off
--------

``make signoff SIGNOFF_JOBS=8`` ran the final report and GDS stages (the
stamps of the earlier stages held), the project's own checks on the routed database and netlist, and then
``signoff run`` in every mode at every corner (20 minutes at eight jobs). The
own checks all passed::

    SCAN PASS                      (eight chains of 733 and 734 flops, shifted through)
    RESET PASS                     (RTL and routed netlist, no unknown control output)
    SLVT share 1.90% of 76317 standard cells, limit 25%
    database: longest chain 1.001 times the shortest, limit 1.1
    NETLIST CHECKS PASS
    Floorplan check passed.

The feed points of the IR check written from this database equal the
committed ones. The sign-off run ended::

    FAIL  electrical   19 of 20 items passed, 338 s
            fail pending/slew/*: nothing fails under the pending row idu:electrical:slew/*: remove the row
    FAIL  slack        52 of 55 items passed, 341 s
            fail pending/hold/*: nothing fails under the pending row idu:slack:hold/*: remove the row
            fail setup/func/SS: -0.032993 ns (at least 0), fetch_data[53] to u_fetch.ready$_SDFF_PP1_/D; 45 of 13974 endpoints miss, by 0.3365 ns in all
            fail setup/bist/SS: -0.032993 ns (at least 0), fetch_data[53] to u_fetch.ready$_SDFF_PP1_/D; 45 of 13973 endpoints miss, by 0.3365 ns in all
    SIGNOFF FAIL idu (not signed off): 28 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels

Slew and hold, open in ``route-5``, now pass, and their pending rows were
removed; setup is the one miss left:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-5``
     - ``route-6``
   * - setup at SS, ``func`` and ``bist``
     - -37.1 ps, 117 endpoints, -0.79 ns
     - -33.0 ps, 45 endpoints, -0.34 ns
   * - setup at TT and FF
     - met
     - +105.7 and +160.5 ps (``hop_ready`` to ``u_out.head_op[378]``)
   * - hold (worst corner FF)
     - -3.8 ps on ``scan_in[6]``
     - +8.2 ps (``u_out.head_control[10]`` to ``[1]``, a scan path)
   * - slew at SS
     - 131 pins over 0.32 ns, worst 0.386 ns
     - none over, worst 0.296 ns
   * - capacitance
     - pass
     - none over, worst 20.18 fF of 23.04 at FF
   * - port registers about the mean (clock check, limit 62.5 ps)
     - pass
     - 20.1 ps at SS, 17.9 ps at TT, 18.6 ps at FF; 0 of 1,700 over
   * - clock-pin slew at TT (limit 60 ps)
     - pass
     - 29.7 ps
   * - IR drop, VDD and VSS (limit 3%)
     - 2.43% and 2.29%
     - 2.46% (17.2 mV) and 2.28% (16.0 mV)
   * - power
     - 103 mW
     - 103.09 mW
   * - standard cells in the routed netlist
     - 75,631
     - 76,317
   * - DRC
     - no judged marker
     - no judged marker in 128 windows; 53,020 markers in 18 rules that stock blocks break too
   * - LVS, routing
     - pass
     - pass; 0 of 78,087 signal nets open, none above M7

A reading of the setup misses in OpenROAD on sign-off's own SS and FF
parasitics (``report_checks`` over every failing endpoint) found 44, within
1.4 ps of sign-off's worst:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Endpoints
     - Worst (ps)
   * - ``fetch_data[]``
     - ``u_fetch.ready``
     - 1
     - -31.6
   * - ``fetch_data[]``
     - ``u_fetch.credit[]``
     - 4
     - -29.9
   * - ``fetch_data[]``
     - ``u_fetch.g_entry[].value[]``
     - 2
     - -16.5
   * - ``u_fetch.g_entry[].value[]``
     - ``u_length.g_entry[].value_next[]``
     - 29
     - -13.1
   * - ``u_fetch.g_entry[].value[]``
     - ``u_length.g_entry[].value_record[]``
     - 8
     - -12.1

The fetch link is the RTL's or the clock's to close (see above). The 37
paths from the fetch buffer into the length decoder are ordinary register
paths that the flow's repair left near zero on estimated wires; they are what
an ECO on the extracted parasitics is for, and the ECO stage was not run on
this database.

With the slew and hold rows removed and the setup row given this run's
figures, ``signoff run signoff/idu.toml -D variant=route --record`` ran the
whole sign-off again on the same database and wrote ``runs/signoff.csv``::

    SIGNOFF OPEN idu (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, record

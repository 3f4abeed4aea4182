Area and power recovery on release 1.3's database
=================================================

.. image:: route-11.png
   :width: 300
   :alt: Routed design of run route-11, the trial's start database

The trial asks how much of the release 1.5 power and area targets a
recovery stage after the threshold-voltage swap can give, on route-11's
swapped database (release 1.3, ``vt/5_route.odb``), with sign-off's own
``SS.spef`` read at both corners, ``constraints/func.sdc`` and ``scan_en``
free, at up to three threads. The stage's script was not committed and did
not run through make.

Where the power goes
--------------------

From sign-off's per-instance power of route-11 at TT:

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
   * - clock network, of it the SLVT ``BUFx12`` tree buffers
     - 6.02, 5.74
   * - registers, almost all internal power on the clock pin
     - 4.67
   * - data buffers, of it 6,029 placement repair buffers (515 um2)
     - 2.58, 2.40
   * - ``AND2x2``, ``AO21x1``
     - 0.93, 0.61
   * - standard-cell leakage
     - 0.135
   * - macro leakage
     - 2.06

By unit, the aligner's data paths take 2.05 mW, the length decoder's 1.64 mW
and the lookup's 1.38 mW. Every LVT cell in RVT would save at most 0.69 mW
and every register in RVT 0.13 mW, so no threshold-voltage or size recovery
on the data paths reaches the 1.77 mW that the power target asks.

Threshold-voltage recovery
--------------------------

The platform's RVT cells share the LVT footprint, so a swap needs only the
final steps and the GDS, with ``ASAP7_USE_VT = LVT SLVT RVT`` in that variant
for the RVT LEF, Liberty and GDS; sign-off reads RVT at every corner. The
session swapped combinational cells in chunks, largest power first, with the
clock network and the registers left alone, and put back every cell of a
chunk that broke 6 ps of setup at SS, the hold floor (the lower of 5 ps and
the slack before) or a slew or capacitance limit. The platform's fast RVT
Liberty of the XOR, XNOR and half-adder cells has arcs that differ from the
slow one's (STA-1111) and timed a +11 ps path at -1035 ps, so those cells were
left out.

.. list-table::
   :header-rows: 1

   * - Sign-off figure (``--only timing,power``)
     - Release 1.3
     - After the swap
   * - ``power_mw`` at TT
     - 104.07
     - 103.66
   * - standard cells, of it combinational
     - 17.57, 6.785
     - 17.18, 6.399
   * - leakage
     - 2.197
     - 2.146
   * - ``cell_area_um2``
     - 8,961.55
     - 8,961.55
   * - SLVT share
     - 2.8%
     - 2.2%
   * - setup at SS, TT, FF in ``func`` and ``bist``
     - +11.1, +107.3, +146.8 ps
     - +6.0, +109.0, +148.7 ps
   * - hold at SS, TT, FF
     - +27.8, +17.9, +9.7 ps
     - +29.3, +17.8, +9.6 ps

47,872 cells went from LVT to RVT and 465 from SLVT to LVT, and 18,591 more
were tried and put back. No slew or capacitance limit was broken in any mode
or corner. OpenSTA's ``report_power`` at TT with sign-off's activity and TT
SPEF gave the same totals before and after. Sign-off's clocks, sdc,
constrained and exceptions checks were still running when the run was
stopped, and its DRC, LVS, routing, equivalence and gate-level checks were
not run on the swapped database.

Size recovery
-------------

Downsizing by one step freed only 16.9 um2 (mostly ``BUFx3`` to ``BUFx2`` and
``BUFx5`` to ``BUFx4``) and about 0.02 mW, and setup fell to +1.5 ps, which
putting cells back did not restore. The likely cause, not confirmed, is that
resizing drops the extracted parasitics of the nets on the resized cell.
Resized cells also need their nets routed again by the ECO's routing.

What follows
------------

The swap gives 0.41 mW and keeps every limit, so it is the stage's first
part. The rest of the power and area must come from the clock tree, the hold
buffers and the placement repair buffers on paths with slack, and the
recovery cannot keep the 5 ps setup goal with more than about 1 ps to spare
after the swap (+6.0 ps).

Layout with the slew step
=========================

Run ``layout-7`` is ``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout and an empty build folder, on the RTL of run layout-6 (run record
*Layout of the known-bound credit*) with the threshold-voltage swap's slew
step of commit 944b37e.

Why
---

``make signoff`` of commit 1424c16 from a clean checkout ran to its end and
failed on these items:

.. code-block:: text

   idu:electrical:slew/func/SS: 2 pins over; worst place25619/A 0.3512 ns (at most 0.32), wire32786/Y 0.3445 ns (at most 0.32)
   idu:electrical:slew/shift/SS: 2 pins over; worst place25619/A 0.3512 ns (at most 0.32), wire32786/Y 0.3445 ns (at most 0.32)
   idu:electrical:slew/bist/SS: 2 pins over; worst place25619/A 0.3512 ns (at most 0.32), wire32786/Y 0.3445 ns (at most 0.32)
   idu:record:bench_latency_cycles: 4, recorded as 5 (within 0.1)
   idu:record:cell_area_um2: 10855, recorded as 9146.9 (within 183)
   idu:record:synth_cells: 84656, recorded as 72697 (within 1.45e+03)

The record still held release 1.6's figures; a ``--record`` run renews it.
The ECO's design repair keeps a fifth of each slew limit in hand on its own
extraction, but it then routes every signal net again, and the swap stage
after it judged setup alone. The swap stage now also takes each pin over
95% of its slew limit at the slow corner, swaps the driver of its net to its
SLVT twin, and then the cells that drive that driver, a level at a time up
to three levels, taking back any swap that lowers the worst hold slack. A
swap keeps footprint and pins, so the routed wires stay. In ASAP7's SS
tables a ``BUFx2`` driving 30 ``INVx4`` inputs and 5 fF falls from 423 to
366 ps of output transition from LVT to SLVT (OpenSTA on the kit's SS
Liberty, a scratch netlist outside the project).

Stages
------

The RTL and the flow up to the ECO are those of layout-6, and each stage up
to global routing gave layout-6's figures: 84,672 cells at synthesis
(84,656 standard cells and the 16 macros), 885 hold buffers in the tree
stage and a clock slack of 19.677 ps after global routing's repair.

Verification of the decode unit
===============================

The decode unit is verified against a transaction-level reference model in
Python. The model reads the stimulus of a test case (fetch windows,
configuration packets, redirects, idle gaps, resets and drain points) and
produces the output that the host-operation link must present, in link order:
every instruction with its length, flags and both filled host operations, and
every configuration response. It follows *Interface of the decode unit* and
counts no cycles. The testbench in tb/ replays each case with its own gaps and
``hop_ready`` pattern and checks the link against the expected records.

Reference model
---------------

The model uses the Python 3 standard library only.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Content
   * - ``model/decode.py``
     - length decode in 64-bit and 32-bit modes: legacy prefixes, REX, the
       one-byte, 0F, 0F38 and 0F3A maps, VEX, EVEX, 16-bit addressing, the
       stop conditions and the prefixes that cannot be applied
   * - ``model/templates.py``
     - template entry encoding and the 1,024-entry table that every case loads
   * - ``model/hostops.py``
     - host opcode numbering and the fixed register numbers
   * - ``model/fill.py``
     - template index, form check and field fill
   * - ``model/idu.py``
     - streams, line compare, redirects, packets, BIST result, reset, the
       table contents, and the record formats below
   * - ``model/x86.py``
     - instruction encoders and the instruction mix of the workload case
   * - ``model/gen_cases.py``
     - the case generator
   * - ``model/dump_case.py``
     - prints a case in readable form for debugging

The generator writes every case from fixed seeds, so a run reproduces the
committed files exactly. Its ``--lanes`` option (3 to 5, default 4, while the RTL takes 4 or 5) sets
``LANES``, on which the BIST pass bits, the template reads of lanes that do
not exist and the start limit of the workload case depend. The committed
cases are for four lanes.

.. code-block:: sh

   python3 model/gen_cases.py              # write tests/cases
   python3 model/gen_cases.py --check      # compare tests/cases with a fresh run
   python3 tests/test_model.py             # unit tests of the model
   python3 model/dump_case.py redirect     # expected records of one case

The unit tests run with plain Python (``unittest``). They hold hand-checked
lengths for every encoding class, the template index of plain and group
opcodes, each form-check bit with a passing and a flagged form, register,
address, size and immediate fill, the stream rules (redirect offset, stale
line, packet behind an incomplete instruction, packet in the cycle of a
redirect, stop), mode order around a BIST start, reset, a window and
packets taken at the edge that first samples ``rst_n`` low, packet responses,
the record widths and the placement rules of the offsets case. Two of them
run the generator, one to show that the committed cases are current and one
to show that ``--check`` reports an edited expected file.

Three groups cover the prefix rules and the table contents:

* prefixes that cannot be applied: ``64``, ``65`` and ``67`` flagged in
  64-bit mode, also after and in front of an ignored REX, ``26``, ``2E``,
  ``36`` and ``3E`` flagged in 32-bit mode and ignored in 64-bit mode (the
  same operations as without them), the length of ``67`` forms unchanged,
  the stop flag alone on a prefixed stop, and flagged spaces unchanged;
* field select bit 25: ``66 0F AF`` and ``66 F3 0F B8`` passing with the
  16-bit size, an ADDPS template with bit 25 clear refusing ``66 0F 58``,
  bit 25 set and clear where the table needs it, and ``66`` with mandatory
  prefix 1 passing either way with the size left at 32 or 64 bits;
* table contents: a decode or template read of an entry never written
  stops the model, an instruction with a flagged prefix needs no entry, and
  a BIST start clears a table written with valid-looking entries.

Against the model as it stood before these rules, the flagging and bit 25
tests and the table test fail, while the length, stop and flagged-space
tests pass, because those rules did not change. The generator's check of the
powerup case fails when the model's march leaves the table as it was.

Conventions of the model
~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification leaves the following points open. The model
settles them as below, and no case depends on the points marked as avoided.

* An instruction whose stop cannot yet be decided when a packet ends its
  stream is discarded like any incomplete instruction. The cases avoid this,
  since every stop in them is followed by further windows of its stream.
* A redirect held through a reset takes effect before any transfer after the
  reset, so a window taken in the first cycle after the reset belongs to the
  new stream.
* A redirect linked to the following fetch record is pulsed in the cycle in
  which that fetch is taken, so the fetch belongs to the old stream, as for a
  fetch linked to the following redirect.
* A window or packet taken at the edge that first samples ``rst_n`` low is
  discarded by that reset. It gives no instruction or response, and a
  template write or mode write there does not act.
* Packets run one at a time in link order, so a BIST result read behind a
  BIST start returns the result of the finished march.
* A mode write keeps both bits as written, and ``d32`` has no effect in
  64-bit mode.
* The table is unknown until it is written or cleared by a march, and the
  model refuses to decode from or read back an unknown entry, so no case can
  depend on power-up contents.

Template table
--------------

Every case except the powerup case starts by loading the whole table from
``model/templates.py``, the same entry into every lane. The opcodes that get a template follow the
division of x86 instructions into those that become a single operation and
those that do not, from *Composite-ISA Cores: Enabling Multi-ISA
Heterogeneity Using a Single ISA*, Section III, "Instruction Complexity". A
template is given to a form that is one operation, in the load-compute-store
style. An instruction that operates on memory and also computes, such as
``add [rbp-8], eax`` or ``add eax, [rbx]``, is more than one operation and
gets the software flag through the form check.

Each entry holds one form, so an opcode whose register and memory forms are
both single operations keeps the more useful one. ``89`` and ``8B`` keep their
memory forms (the store and the load), so a register-to-register ``mov``
through them goes to software.

.. list-table::
   :header-rows: 1
   :widths: 34 22 16 28

   * - Opcodes
     - Host operation
     - Form
     - Notes
   * - 00-05, 08-0D, 10-15, 18-1D, 20-25, 28-2D, 30-35, 38-3D
     - add, or, adc, sbb, and, sub, xor, cmp
     - register
     - accumulator immediates included
   * - 80-83 /0 to /7
     - the same with an immediate
     - register
     - 82 is reached in 32-bit mode only
   * - 40-4F
     - inc, dec
     - none
     - reached in 32-bit mode only
   * - FE, FF /0 and /1
     - inc, dec
     - register
     -
   * - 69, 6B, 0F AF
     - imul
     - register
     -
   * - 84, 85, A8, A9, F6 and F7 /0 and /1
     - test
     - register
     -
   * - F6, F7 /2 and /3
     - not, neg
     - register
     -
   * - C0, C1, D0-D3 /0, /1, /4 to /7
     - rol, ror, shl, shr, sar
     - register
     - rcl and rcr have no template
   * - 88, 89
     - st
     - memory
     -
   * - 8A, 8B
     - ld
     - memory
     -
   * - 8D
     - lea
     - memory
     -
   * - C6, C7 /0
     - li, then st
     - memory
     - op B stores the immediate, because one skeleton cannot carry both the
       immediate and the displacement
   * - B0-B7
     - li
     - none
     -
   * - B8-BF
     - li, then lih
     - none
     - op B writes bits 63 to 32 of a 64-bit immediate, because the
       immediate field holds 32 bits
   * - 98, 99
     - sext, sign
     - none
     -
   * - 70-7F, 0F 80-8F, E9, EB
     - jcc, jmp
     - none
     - ``F2`` (branch hint) and ``F3`` allowed
   * - E3
     - jrcxz
     - none
     - address-size rule
   * - FF /4
     - jmpr
     - register
     -
   * - 0F 40-4F, 0F 90-9F
     - cmovcc, setcc
     - register
     -
   * - 0F B6, B7, BE, BF
     - ldzx, ldsx
     - memory
     -
   * - 0F A3, 0F BA /4
     - bt
     - register
     -
   * - 0F BC, BD
     - bsf, bsr
     - register
     - ``F3`` (tzcnt, lzcnt) flagged
   * - F3 0F B8
     - popcnt
     - register
     - mandatory ``F3``
   * - 0F 1F
     - nop
     - both
     -
   * - F2 0F 10, F2 0F 11
     - ldsd, stsd
     - memory
     - mandatory ``F2``
   * - 0F 28, 0F 57
     - movaps, xorps
     - register
     -
   * - F3 0F 58
     - addss
     - register
     - mandatory ``F3``, so ``F2 0F 58`` is flagged
   * - F2 0F 59
     - mulsd
     - register
     - mandatory ``F2``
   * - 66 0F 6E, 66 0F 7E
     - movd, movdr
     - register
     - mandatory ``66``, REX.W gives 64 bits

REX.W is allowed wherever it selects the operand size and refused on the
branches, ``setcc`` and the scalar SSE forms. Field select bit 25 (``66``
as operand-size prefix) is set in every integer template and clear in the
SSE templates, whose ``66`` forms are other instructions (``movapd``,
``xorpd``, ``addpd``) or carry ``66`` as the mandatory prefix. Of the two
templates with mandatory ``66``, ``66 0F 6E`` has bit 25 set and
``66 0F 7E`` clear, so the bench sees the bit ignored both ways. Instructions without a template
include ``push`` and ``pop`` (a memory access and a stack-pointer update),
``call`` and ``ret``, the string instructions, ``mul`` and ``div`` (two
destinations), ``xchg``, ``90`` (with REX.B it is an exchange, which the form
check cannot see) and ``63`` (``movsxd`` in 64-bit mode, ``arpl`` in 32-bit
mode, while the table serves both modes).

Host operations
~~~~~~~~~~~~~~~

The host opcodes are defined in ``model/hostops.py``. Register fields hold
general registers 0 to 15, ``AH`` to ``BH`` as 16 to 19, the temporary 32,
the instruction pointer 62 and none 63. XMM operands use 0 to 15, and the
opcode says which register file is meant.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Name
     - Code
     - Operands
   * - nop, li, lih
     - 001-003
     - li writes the sign-extended immediate. lih writes bits 63 to 32 and
       does nothing below 64 bits.
   * - sext, sign
     - 004, 005
     - sign extension of source 1 within the register, and the sign of
       source 1 copied into the destination
   * - ld, ldzx8, ldzx16, ldsx8, ldsx16
     - 010-014
     - address from source 1 (base), source 2 (index), scale and immediate
       (displacement)
   * - st
     - 018
     - the same address, with the data register in the destination field
   * - lea
     - 01C
     - the address itself
   * - add, or, adc, sbb, and, sub, xor, cmp
     - 020-027
     - cmp writes no register (destination 63)
   * - test, inc, dec, not, neg, imul, bsf, bsr, popcnt, bt
     - 028-031
     -
   * - rol, ror, shl, shr, sar
     - 038, 039, 03C, 03D, 03F
     - count from the immediate, or from source 2 (CL, register 1)
   * - jmp, jmpr, jrcxz
     - 040-042
     - jmp and jrcxz take the branch displacement in the immediate, jmpr the
       target in source 1
   * - jcc, setcc, cmovcc
     - 050, 060, 070
     - plus the condition code, opcode bits 3 to 0
   * - addss, mulsd, ldsd, stsd, movd, movdr, movaps, xorps
     - 100-107
     -

Test case format
----------------

Each case ``NAME`` is a pair of files in tests/cases, ``NAME.stim.hex`` and
``NAME.exp.hex``, read by the testbench with ``$readmemh``. Each file has one
record a line in fixed-width hex, after a first line
``// generated by model/gen_cases.py, do not edit``. The testbench selects a
case with ``+case=NAME`` and runs from the project root. The record index of
a stimulus record is its 0-based line number among the data lines.

Stimulus records
~~~~~~~~~~~~~~~~

A stimulus record has 256 bits (64 hex digits) and is applied in order.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [255:252]
     - kind: 0 end of case, 1 fetch transfer, 2 redirect, 3 idle gap,
       4 reset, 5 drain
   * - [251:248]
     - flags: bit 0 links the record to the next one (same cycle), bit 1 is
       ``fetch_type`` of a fetch transfer
   * - [247:240]
     - reserved, 0
   * - [239:192]
     - ``fetch_addr`` (kind 1) or ``redir_addr`` (kind 2)
   * - [191:160]
     - cycles of an idle gap (kind 3) or of ``rst_n`` low (kind 4, at least 1)
   * - [159:128]
     - reserved, 0
   * - [127:0]
     - ``fetch_data`` (kind 1)

A fetch transfer is offered with ``fetch_valid`` until it is taken, and the
testbench may add random gaps before it unless the previous record is linked
to it. A redirect pulses ``redir_valid`` for one cycle. A fetch linked to a
following redirect, or a redirect linked to a following fetch, puts the
redirect in the cycle in which that fetch is taken. A fetch linked to a
following reset is offered once ``fetch_ready`` is high, and ``rst_n`` falls
in the cycle in which it is offered, so the transfer takes place at the edge
that first samples ``rst_n`` low. A reset record with bit 0
set is followed by the redirects to pulse during the reset, each linked to
the next except the last. They go out in the last cycles of the reset, or,
with bit 1 set as well, from its first cycle on. An idle gap holds ``fetch_valid`` low. A drain
stops the stimulus until every expected record that comes from the records
before it has been seen. Every case starts with a reset and 1,024 template
writes with lane mask ``5'b11111``, each answered in the expected file.

Expected records
~~~~~~~~~~~~~~~~

An expected record has 320 bits (80 hex digits). The records are in the order
in which the host-operation link must present them.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [319:316]
     - kind: 0 end, 1 instruction, 2 configuration response
   * - [315:312]
     - instruction flags (``hop_flags`` of its lane)
   * - [311:308]
     - instruction length (``hop_len``)
   * - [307:304]
     - reserved, 0
   * - [303:272]
     - instruction: record index of the window holding its last byte (its
       latency window). Response: record index of the packet.
   * - [271:240]
     - instruction: record index of the window holding its first byte.
       Response: the packet again.
   * - [239:192]
     - instruction: its byte address. Response: 0.
   * - [191:184]
     - stream number, counted from 1 by redirects within the case (0 for a
       response)
   * - [183]
     - the stream may be cut: a redirect or reset follows it with no drain
       between, so any prefix of its instructions, or none, may appear
   * - [182]
     - the response may be missing: a reset follows its packet with no drain
       between, so it and everything after it up to the reset may be missing
   * - [181:177]
     - reserved, 0
   * - [176:0]
     - instruction: ``{op B, op A}`` in [127:0]. Response: ``hop_op[176:0]``.

Instructions are listed in program order. A response stands after every
instruction of the windows taken before its packet and before every
instruction of the windows taken after it. How the instructions of a window
are grouped into transfers is free, and the testbench checks order, packing
from lane 0, at most ``LANES`` instructions in a group, one start window in a
group and the content of each lane.

Cases
-----

Every case except powerup uses the template table above, and every decoded
instruction reads an entry that is the same in every lane, so that its
result does not depend on its lane. The offsets case also writes entries for
the groups of 0F 71, 0F 72 and 0F 73, which the table leaves empty. The
generator checks the lanes, and it checks that the model splits the
generated code of the length sweep, the spanning case, the offsets case and
the powerup case at the boundaries it was built with. In the powerup case
it also checks that exactly the instructions without a template are
flagged.

.. list-table::
   :header-rows: 1
   :widths: 12 62 26

   * - Case
     - Content
     - Records (stimulus, windows, instructions, responses)
   * - workload
     - One stream of 401 windows with at most ``LANES`` instruction starts
       in each. It holds 320 windows of compiled-style x86-64 code (moves,
       loads, stores, ALU forms, compares, branches, calls, SSE scalar and a
       few VEX instructions) in two halves. Between the halves, one window of
       padding completes the instruction in flight, and 80 sparse windows
       follow back to back. Each holds two or three instructions with immediates or displacements
       (``mov r64, imm64``, ``mov r32, imm32``, ``add``, ``imul`` and ``lea``
       forms) and exactly eight bytes that the model decodes as whole
       one-byte instructions, and every byte position holds a byte that is
       not such an opcode in at least five of them. The generator checks the
       count, the starts and the boundaries of these windows. The run gives
       ``window_rate``, which sign-off holds to the goal of one window a
       cycle, and the bench requires the same (``+min_rate=1.0``). The run
       also gives the activity for power.
     - 1,429, 401, 1,371, 1,024
   * - dense
     - 32 windows of 16 one-byte instructions back to back in 64-bit mode
       (``ret`` and ``int3`` padding among them) and 16 in 32-bit mode with
       ``inc``, ``dec``, ``push`` and ``pop``. Then, in each mode, every
       opcode that the model decodes as a whole one-byte instruction (84 in
       64-bit mode, the invalid ones included, and 95 in 32-bit mode) stands
       at every byte of a window of 16 such instructions, with up to two
       sparse windows of four starts between these windows. Threshold
       windows follow, each with 13 starts of which exactly nine are
       one-byte instructions, the fewest that 13 starts allow. Every one-byte
       opcode stands at every byte 0 to 14 of a threshold window. Each
       threshold window comes behind two sparse windows and ahead of a window
       of 15 one-byte instructions. It gives the longest latency.
     - 2,884, 1,845, 17,264, 1,028
   * - length
     - A sweep in 64-bit mode, in 32-bit mode and in 32-bit mode with 16-bit
       default: every one-byte and 0F opcode with register and memory ModRM
       forms, every group opcode with every ModRM.reg, 0F38 and 0F3A, VEX
       (C4, C5) and EVEX in each map, ``LES``, ``LDS`` and ``BOUND`` forms in
       32-bit mode, every ModRM, SIB and displacement form in both address
       sizes, immediates by operand and address size, prefix combinations and
       REX placements, and the opcodes that are invalid in 64-bit mode. Short
       streams end in a stop by ``8F`` /1 to /7 and by more than 15 bytes.
     - 2,109, 988, 4,071, 1,027
   * - span
     - Long and short instructions of every class placed across a window
       boundary at every split, both modes, including ``C4``, ``C5`` and
       ``62`` with the byte that tells VEX from ``LES`` in the next window,
       and an FS load, a ``67`` form and a DS override with the flagging
       prefix in the earlier window.
     - 1,210, 177, 510, 1,026
   * - forms
     - Each form-check bit with a passing and a flagged form, the three forms
       of review finding R6, operand sizes from ``66``, REX.W and the mode,
       byte registers with and without REX, every address form, both host
       operations of ``mov r64, imm64`` and ``mov [mem], imm``, the software
       flag for 0F38, 0F3A, VEX, EVEX, invalid and untemplated opcodes, VEX
       and EVEX streams that continue after each flagged instruction (R8),
       and the stop flag, in 64-bit, 32-bit and 16-bit default modes. The
       prefixes that cannot be applied are flagged, among them
       ``mov rax, fs:[0x28]`` (``64 48 8B 04 25 28 00 00 00``), ``67`` memory
       accesses in 64-bit mode, FS and GS on either side of an ignored REX,
       and ``3E``, ``2E``, ``26`` and ``36`` in 32-bit mode, while the same
       four pass in 64-bit mode. ``66`` meets bit 25 set (``66 0F AF``,
       ``66 F3 0F B8``, ``66 0F B6``) and clear (``66 0F 28``, ``66 0F 57``,
       ``66 F2 0F 10``). A prefixed ``8F`` /1 in each mode carries the stop
       flag alone. ``66 0F 6E`` and ``66 0F 7E`` take every lane in two
       windows of four starts, in 64-bit mode with ``d32`` set and clear and
       in 32-bit mode with 32-bit and 16-bit defaults, so the size they get
       without the operand-size rule of ``66`` is checked in each lane.
       Two more entries, ``0F AB`` (``bts``, both forms, bit 30 set) and
       ``0F B3`` (``btr``, both forms, bit 30 clear), are written because no
       entry of the delivered table allows the memory form with bit 30 set.
       Then 16 windows of four starts give each of ``F0 74 10``,
       ``F0 EB 10``, ``F0 0F 84`` rel32, ``F0 E9`` rel32, ``F0 0F AB`` and
       ``F0 0F B3`` in both forms and their controls without ``F0`` or with
       ``F2`` and ``F3`` every lane once, and only ``F0 0F AB`` with the
       memory form passes.
     - 1,162, 101, 383, 1,030
   * - redirect
     - A redirect 0 to 11 idle cycles behind a stream (every pipeline stage),
       a window in the cycle of a redirect, a redirect in the cycle of a stale
       window, a redirect to the line just fetched followed by the same line
       again (R4) in two timings, stale and repeated lines inside a stream and
       inside a spanning instruction, ignored ``fetch_addr[3:0]``,
       back-to-back redirects, redirects to every byte of a line, and a
       redirect after a stop.
     - 1,307, 194, 964, 1,024
   * - packets
     - Packets between windows, behind an incomplete instruction (R1) and
       right after a redirect, a redirect in the cycle of a packet and one
       cycle after it (R2), template reads from every lane including lanes
       that do not exist, partial lane masks, a template written between two
       streams, mode writes and reads in every mode, every reserved command,
       a BIST result read before any march, and packets back to back.
     - 1,162, 50, 280, 1,076
   * - reset
     - Reset in mid-traffic with packets unanswered, a packet and a redirect
       in the first cycle after a reset, a window with no stream after a
       reset, one and two redirects during a reset, a redirect during a
       reset behind a stale window, a reset of 1 and of 20 cycles, the
       template table kept through a reset (R3), a redirect at the edge that
       first samples the reset (lost) and one at the next edge (held). Each
       of three resets of one cycle has a transfer at its first edge: the
       first window of a stream, which would decode to five instructions, a
       template write whose entry is read back unchanged, and a mode write
       to 32-bit mode, after which the mode reads back as 64-bit and
       ``48 B8 imm64`` decodes as one instruction. None of them is answered
       or decoded.
     - 1,187, 88, 505, 1,042
   * - bist
     - A BIST result read before the march, a 32-bit stream, then a BIST
       start, a mode write to 64-bit mode and a redirect to
       ``48 B8 imm64`` (R5), the result with every pass bit and the done bit,
       the cleared table, the access sequence with the entries in use written
       back, the result and mode after a reset, and a reset 1,000 cycles
       into a second march, after which no response comes, the result reads
       0, the entries read back hold the levels written so far, and a third
       march passes every macro.
     - 1,077, 8, 68, 1,053
   * - offsets
     - Every length class at every start offset 0 to 15 of a window, in
       64-bit and 32-bit mode, so that it crosses the window boundary or
       ends exactly at it: the immediate classes of the one-byte and 0F
       maps, ModRM, SIB and displacement forms, 16-bit addressing, ``C4``
       and ``C5`` VEX with and without an immediate, EVEX, 0F38, 0F3A and
       group opcodes. At each start an instruction is placed behind the
       fewest segment prefixes that bring its end to the boundary, and
       again behind enough of them to make it 15 bytes long, which moves
       its opcode into the next window. A start at byte 0 cannot reach the
       boundary within 15 bytes, so it holds the 15-byte form. Five
       instructions in 64-bit mode and four in 32-bit mode (REX with a SIB
       byte, 16-bit addressing, VEX map 1 ``70`` and ``73``, ``66`` with an
       immediate, ``0F 73`` and ``0F 77``) take every prefix count that
       crosses the boundary. The prefix runs hold ignored REX bytes in 64-bit mode, and
       the padding keeps every window at four starts or fewer. The groups
       of 0F 71 to 0F 73 get entries, so that a group index read from the
       wrong byte changes the result. In 64-bit mode the prefix runs use the
       ignored segment prefixes, so every instance still reads its template.
       In 32-bit mode every segment prefix flags the instance, so the runs
       show a flagging prefix at every distance from the opcode and across
       the boundary. Separate streams place ``8F`` /1 and instructions of
       more than 15 bytes at every start, with the byte that decides the
       stop in either window.

       Two further streams hold 15-byte instructions of 14 prefixes and
       ``98``, ordered so that the start mostly falls by one from each
       instance to the next. Each run holds one prefix that changes the
       result among prefixes that do not. In 64-bit mode the others are
       ignored segment prefixes and REX bytes, and the one prefix is ``64``,
       ``65``, ``66``, ``67``, ``F0``, ``F2`` or ``F3``. Its 241 instances
       put every one of these prefixes at every byte 0 to 12 of the next
       window. They also carry each prefix flag through every half of every
       node of the four prefix-run levels of the length decoder that
       reaches into the next window and that such a run can reach. In
       32-bit mode the others are ``66`` bytes, and ``26``, ``2E``, ``36``
       and ``3E`` each stand at every byte 0 to 12 of the next window (52
       instances). The generator checks that each of these prefixes,
       replaced by one of the others, changes the model's result.
     - 10,648, 9,091, 18,098, 1,050
   * - powerup
     - Power-up contents and the access sequence. After the reset, 1,024
       template writes put random entries into every lane, each with
       skeleton A valid, both forms allowed and every prefix allowed, so that
       every instruction would pass the form check. A BIST start follows,
       its response with every pass bit, template reads of one entry in each
       bank of every lane (all 0), template writes for seven entries only,
       and a stream of 72 instructions that mixes those seven opcodes with
       16 others. The others must carry the software flag. Power-up contents
       that are really random are also simulated by the gate-level runs of
       sign-off, which start the macros from random values.
     - 1,069, 15, 81, 1,049
   * - stall
     - Redirects while the output link is stalled. Each of six rounds sends
       a stream of 2 to 20 windows, an idle gap of 24 to 60 cycles in which
       the output buffer fills under a low ``hop_ready``, and then four
       redirects in consecutive cycles. Only the last of them gets windows.
       The old stream is marked as one that may be cut, the three middle
       streams have no instructions, and every instruction of the last one
       must appear. The last target is a new line, the line the old stream
       would fetch next, or the old stream's first line, and one round has a
       mode read behind the old stream, whose response must appear.
     - 1,151, 82, 373, 1,025
   * - control
     - ``MOV`` to and from control and debug registers (``0F 20`` to
       ``0F 23``), whose length does not depend on ModRM.mod. The first
       stream, in 64-bit mode at 0x40000, opens with
       ``0F 20 0D 90 90 90 90``, which gives a 3-byte instruction with the
       software and first flags and then four ``90`` at bytes 3 to 6. Entries
       are then written for the four opcodes. ``0F 20`` and ``0F 22`` allow
       the register form only, ``0F 21`` the memory form only and ``0F 23``
       both, with bit 30 set. Each fills ModRM.rm, the index and the
       displacement, so that a memory form read from mod changes the flags
       or the operations. In 64-bit mode, in 32-bit mode and in 32-bit mode
       with 16-bit default, every mod and rm of each opcode stands alone,
       behind ``67`` and behind further prefixes, so that rm 4, mod 0 with
       rm 5 and, with 16-bit addressing, mod 0 with rm 6 meet every address
       size. The further prefixes are REX with R, B, W and X, a REX that a
       later prefix makes ignored, ``66``, ``F0``, ``F2``, ``F3``, segment
       prefixes and ``67`` together with another prefix. Each opcode and
       mod stands at every start offset of a window, across the boundary
       included, with short instructions behind it. The generator checks
       that the model gives each of these instructions the length of its
       prefixes plus 3 and the register form, and that it splits the streams
       at the boundaries they were built with. The case runs with
       ``hop_ready`` high and with random backpressure.
     - 1,384, 340, 1,651, 1,032
   * - latency
     - Windows with more than ``LANES`` starts back to back, with
       ``hop_ready`` high. In 32-bit mode a stream at 0x10000 holds five
       windows of 8, 6, 13, 16 and 16 starts, the last instruction of the
       second ending in the third. Then one stream of 600 windows in 64-bit
       mode and one in 32-bit mode take every start count from 1 to 16. Pairs
       of windows with a start at nearly every free byte alternate with pairs
       of any count. The instructions, 1 to 15 bytes long, are common
       one-byte and 0F opcodes with random ModRM, SIB, displacement and
       immediate bytes, and segment prefixes make up the lengths that the
       draw lacks. Two streams in 32-bit mode follow of 64 and 16 windows of
       eight ``90`` and four ``01 C8`` (12 starts). A last stream in 32-bit
       mode puts ``66 B8 iw``, which is four bytes and not five, at every byte
       from 1 to 11 of a window of 13 starts, four such windows back to back
       behind 24 windows of two 8-byte NOPs. Four windows of 13 starts follow
       in the same way with ``0F 22`` and a ModRM byte with ``mod`` = 2,
       which the instruction ignores, four with ``66 05 iw`` and four each
       with ``F3 90`` at byte 11 and with ``DA C0`` at byte 9. The generator
       checks the start count of every window. The run holds every window to
       10 cycles.
     - 2,755, 1,705, 13,779, 1,030
   * - rate
     - One stream in 32-bit mode at 0x30000 with at most ``LANES`` starts in
       every window. It holds 100 windows each of ``66 0F 1F 44 00 00``,
       ``81 C0 90 90 90 90``, ``E8 00 00 00 00`` and
       ``0F 1F 84 00 90 90 90 90`` repeated, back to back, and then 400
       windows of random instructions of at least 4 bytes (6 with three
       lanes). The ``90`` bytes of the second and fourth put 10 to 12 bytes
       of one-byte opcodes into windows of two or three starts. A pattern that can put more than ``LANES`` starts
       in a window (``E8`` with three lanes) is left out, and the generator
       checks the start count of every window. The stream has no redirect
       or drain inside it, because ``window_rate`` counts the cycles from
       the first window taken to the last. The run requires one window taken
       every cycle (``+min_rate=1.0``) and 10 cycles of latency.
     - 1,833, 801, 2,186, 1,026
   * - idle
     - One stream in 32-bit mode at 0x30000 of 251 windows each of the rate
       case's four patterns and of ``8D 44 24 08 B8 90 90 90 90 81 C0 90 90
       90 90`` (``lea eax, [esp+8]``, ``mov eax, imm32`` and
       ``add eax, imm32`` with ``90`` immediates), with ``fetch_valid`` low
       for one cycle after the 50th window of each. A pattern that can put
       more than ``LANES`` starts in a window is left out. At an idle cycle
       the window before it waits for the next window to complete its last
       instruction. The run requires 0.996 windows a cycle, which is 1,259 windows in
       1,264 cycles with the five idle cycles, and 10 cycles of latency.
     - 2,296, 1,259, 3,458, 1,026
   * - forecast
     - In 32-bit mode, four windows of eight ``90`` and four ``01 C8`` (12
       starts) at 0x20000, then a mode read, and one stream at 0x30000 of 400
       windows each of ``66 0F 1F 44 00 00``, ``E8 00 00 00 00`` and
       ``0F 1F 84 00 90 90 90 90`` repeated. It runs in the latency run
       (10 cycles).
     - 2,241, 1,206, 3,199, 1,027
   * - heavy
     - In 32-bit mode, eight windows of eight ``90`` and four ``01 C8`` back
       to back right after a reset, then three streams of 20 windows of two
       to four starts followed by windows of 5, 5, 5 and 16, of 9, 9 and 16
       and of 8, 8, 8, 8 and 16 starts. Every window ends at an
       instruction's end. It runs in the latency run (10 cycles).
     - 1,118, 80, 397, 1,026
   * - random
     - 3,000 windows of random instructions of at least 4 bytes (6 with
       three lanes) in 32-bit mode, one stream at 0x30000. The run requires
       one window taken every cycle and 10 cycles of latency.
     - 4,032, 3,000, 8,499, 1,026
   * - turn
     - In 32-bit mode, one stream at 0x10000 of 20 windows each of two
       8-byte NOPs (``0F 1F 84 00 00 00 00 00``), four windows of eight
       ``90`` and four ``01 C8`` and one window of sixteen ``90``, then a mode
       read. The light windows are taken one a cycle and the heavy ones owe
       their extra groups behind them. It runs in the latency run (10
       cycles).
     - 1,058, 25, 104, 1,027
   * - imm32
     - In 32-bit mode, one stream at 0x30000 of 100 windows of
       ``B8 90 90 90 B0`` repeated (``mov eax, 0xB0909090``), three or four
       starts a window from the stream's entry and 12 or 13 from the byte
       after it. The run requires one window taken every cycle and 10 cycles
       of latency.
     - 1,132, 100, 320, 1,026
   * - recover
     - In 32-bit mode, four windows of eight ``90`` and four ``01 C8`` at
       0x20000, a mode read and its response, then one stream at 0x30000 of
       401 windows of ``66 0F 1F 44 00 00`` repeated. The light windows must
       be taken one a cycle from the first, since no group is owed after the
       response. The run requires 0.9619 windows a cycle over both streams
       (405 windows in 421 cycles, the mode read and the redirect included)
       and 10 cycles of latency.
     - 1,440, 405, 1,117, 1,027
   * - mixed
     - In 32-bit mode, 150 streams of 10 to 30 windows of one to four
       starts, one to six windows of 5 to 16 starts and 10 to 30 light
       windows again; one stream of 1,500 windows whose start counts come in
       runs (light, bursts of 12 to 16, any count, and up to six windows of
       16 back to back); and 20 streams of 60 windows in which three windows
       in four carry their last instruction, often 11 to 15 bytes with runs
       of segment prefixes, into the next. The generator checks the start
       count of every window. It runs in the latency run (10 cycles).
     - 10,736, 9,364, 40,073, 1,026

Latency cases
-------------

The testbench measures latency only in runs with ``hop_ready`` high
throughout, so a directed bench, ``tests/latency_tb.sv``, takes the cases in
which ``hop_ready`` falls before a window's transfer. It counts cycles and
measures latency as the testbench does, over the windows that have
``hop_ready`` high from their transfer until their last instruction is first
shown and no packet ahead of them unanswered. It checks each lane's length
against its own table, program order, that a held entry stays unchanged and
where the responses fall, and not the operations or flags, since the cases
write no templates. Its inputs are short command lists in
``tests/cases/latency_*.txt``.

``scripts/latency_cases.sh`` builds the RTL of one folder with Verilator for
four, five and three lanes and runs every case, and ends with ``LATENCY
PASS`` when every window of four and five lanes meets 10 cycles and the
three-lane build is refused at elaboration. ``make latency-cases`` runs it on
the held-group ECO's patched copy, and ``make latency-cases-bad`` requires it
to fail on ``rtl/``, the RTL before the change, with the figures below.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Case
     - Lanes
     - ``rtl/`` (cycles)
     - Patched copy (cycles)
   * - ready rise: a mode write to 32-bit mode with ``d32`` set, ten idle
       cycles, a redirect to 0x10000 at cycle 0 and 30 windows of sixteen
       ``90`` from cycle 1, with ``hop_ready`` low in cycle 9, 13, 17 or 21
       alone
     - 4 and 5
     - 11 (windows taken in cycles 1, 2, 6 and 10 with the low cycle 9)
     - 10 (the fourth window taken in cycle 11)
   * - random: 20,000 cycles of mixed windows of 1 to 16 starts, random
       ``hop_ready`` with stretches low and redirects, seeds 1 and 2
     - 4 and 5
     - 11
     - 10
   * - ready rise with ``hop_ready`` low in cycle 7, 13 or 19
     - 3
     - 15
     - refused
   * - three windows of sixteen ``90`` after the same start, ``hop_ready``
       high, then a mode read
     - 3
     - 14 (windows taken in cycles 1, 2 and 8)
     - refused

Planted faults
--------------

The sign-off command plants each fault of ``signoff/idu.toml`` and
``signoff/held_group.toml`` in a copy of the project and requires a check to
fail on the copy. The delivered RTL and
memory model stay unchanged.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Fault
     - Change in the copy
     - Caught by
   * - ``macro_stuck_bit``
     - The memory model reads bit 77 of word 90 as 0 in every macro.
     - testbench, all 16 pass bits clear
   * - ``lane_2_bank_1_stuck_bit``
     - Bit 77 of word 90 reads as 0 in the macro of lane 2, bank 1 alone.
       The template lookup gets its lane number as a parameter, and the
       bank of that lane masks the bit in its read data.
     - testbench, pass bit 9 clear
   * - ``lock_rule_lane_3_old``
     - Lane 3 passes ``F0`` wherever bit 30 is set, as release 1.3 did. The
       lane fill and the form check get the lane number as a parameter.
     - testbench, the three runs of the forms case ("lane 3 flags differ")
   * - ``reset_lost_valid``
     - The output buffer's valid register keeps its start value through
       reset.
     - four-state reset simulation

A BIST result that differs from the expected one stops the run with a
message that names every macro whose pass bit differs, as macro ``4i+b``
with its lane ``i`` and bank ``b``. With ``lane_2_bank_1_stuck_bit`` the
four runs that start a march stop at its response with the same message:

.. code-block:: text

   presented: response data differs, BIST result 8000fdff where 8000ffff is expected, macro 9 (lane 2, bank 1) fails

The sign-off command checks only that a run fails, and not the message, so
the message above was read from the logs of the faults' runs.

Interface of the decode unit
============================

The decode unit ``idu`` takes 16-byte fetch windows of guest x86 code on the
fetch link, finds up to ``LANES`` instruction starts a cycle, looks each
instruction up in its lane's template table and presents the filled host
operations on the host-operation link. Configuration packets share the fetch
link with the windows and are answered on the host-operation link, in order
with the operations. This document gives everything that can be seen at the
ports and in the registers that packets reach. ``L`` stands for ``LANES``
(4 or 5; 4 is the implemented value unless the README states otherwise).

Ports
-----

All inputs are sampled and all outputs change on the rising edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - south
     - reset, active low, synchronous
   * - ``fetch_valid``
     - in
     - 1
     - west
     - a window or packet is offered
   * - ``fetch_type``
     - in
     - 1
     - west
     - 0 for a fetch window, 1 for a configuration packet
   * - ``fetch_addr``
     - in
     - 48
     - west
     - window address, or packet command fields
   * - ``fetch_data``
     - in
     - 128
     - west
     - window bytes, or packet write data
   * - ``fetch_ready``
     - out
     - 1
     - west
     - the unit accepts a transfer in this cycle
   * - ``redir_valid``
     - in
     - 1
     - west
     - redirect to a new stream
   * - ``redir_addr``
     - in
     - 48
     - west
     - byte address of the first instruction of the new stream
   * - ``hop_valid``
     - out
     - 1
     - east
     - a group or a response is presented
   * - ``hop_type``
     - out
     - 1
     - east
     - 0 for a group of instructions, 1 for a configuration response
   * - ``hop_lane_valid``
     - out
     - L
     - east
     - lane holds an instruction
   * - ``hop_len``
     - out
     - 4L
     - east
     - instruction length in bytes, lane ``i`` at ``[4i+3:4i]``
   * - ``hop_flags``
     - out
     - 4L
     - east
     - instruction flags, lane ``i`` at ``[4i+3:4i]``
   * - ``hop_op``
     - out
     - 128L
     - east
     - two host operations per lane, lane ``i`` at ``[128i+127:128i]``
   * - ``hop_ready``
     - in
     - 1
     - east
     - the issue stage takes the presented group or response
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - scan chain outputs, low in the RTL and stitched by the flow

A transfer takes place on the fetch link in every cycle in which
``fetch_valid`` and ``fetch_ready`` are both high, and on the host-operation
link in every cycle in which ``hop_valid`` and ``hop_ready`` are both high.
``fetch_ready`` is formed from registers alone and never depends on ``fetch_valid``
or ``hop_ready`` in the same cycle. A redirect takes place in every cycle in
which ``redir_valid`` is high. It has no handshake and is never refused.

A presented group or response stays on the outputs, unchanged, until it is
taken. The only exception is the cycle after a redirect, in which
``hop_valid`` may fall, or the presented entry may change, because the
operations of the older stream have been discarded. While ``hop_valid`` is
low the other ``hop_`` outputs carry no meaning.

``hop_valid`` never waits for ``hop_ready``. While the output buffer is not
full, decoded groups and responses are presented whatever ``hop_ready`` is,
so an issue stage may hold ``hop_ready`` low until it sees ``hop_valid``.

Reset
-----

``rst_n`` is sampled by a reset register. The reset is in effect from the
edge that samples ``rst_n`` low to the edge that samples it high, and
``rst_n`` must be low for at least one edge. The edge that first samples
``rst_n`` low still ends the cycle before the reset: a window, packet or
redirect presented in that cycle is taken there as in any other cycle, and
is then discarded with everything in flight, so a redirect taken at that
edge is lost. After that edge, ``fetch_ready`` and ``hop_valid`` stay low
until the reset ends, so no transfer takes place on either link. A reset does the following:

* every window, decoded instruction and packet that has not been answered is
  discarded, and a BIST march in progress is abandoned;
* no stream is active, so windows are accepted and discarded until the next
  redirect;
* the mode register returns to 64-bit mode with a default operand size of 32
  bits;
* the BIST result register is cleared (done 0, every fail bit 0);
* a template write taken before the edge that first samples ``rst_n`` low
  and not yet answered leaves either the old or the new entry;
* the template tables keep their contents, except that a march cut short by
  the reset leaves them partly written.

A redirect seen at a later edge of the reset is held and applied when the
reset ends. Where several are seen, the last one is applied. It takes
effect before any transfer after the reset, so a window taken in the first
cycle after the reset belongs to its stream. In that first cycle
``fetch_ready`` may be high and a redirect is taken as in any other cycle.

Streams and redirects
---------------------

The unit decodes one stream of windows at a time. A redirect starts a new
stream at ``redir_addr``. From the redirect on, every window is compared
with the expected line address. It starts at ``redir_addr[47:4]`` and
advances by one, modulo 2^44, for every window taken. A window whose
``fetch_addr[47:4]`` differs is discarded and leaves the expected line as it
was. Decoding starts at byte ``redir_addr[3:0]`` of the first window taken.
``fetch_addr[3:0]`` of a window is ignored. Byte ``i`` of a window is ``fetch_data[8i+7:8i]``, at
address ``fetch_addr[47:4]*16 + i``.

A transfer accepted in the cycle of a redirect belongs to the old stream.
The redirect discards every window, instruction and operation of older
streams that the issue stage has not taken by the edge that samples
``redir_valid``, including those in the output buffer. This holds whatever
``hop_ready`` is, and however many redirects arrive before ``hop_ready``
rises. Nothing of an older stream is presented after that edge. A group
presented in the cycle of the redirect may still be taken in that cycle, and
such a transfer has taken place and is not repeated. Configuration packets
and their responses are never discarded by a redirect.

A stream ends at a configuration packet, at an instruction with the stop
flag, and at a reset. Each of these ends only the stream it belongs to. From
then on, the windows of that stream are accepted and discarded until the
next redirect. An instruction that the end of its stream leaves incomplete
(its bytes run past the last window taken before a packet) is discarded, and
the window in front of a packet is decoded without waiting for another
window.

Instruction length
------------------

Lengths are formed as the x86 architecture defines them, in two modes
selected by the mode register: 64-bit mode (``m64`` = 1) and 32-bit mode
(``m64`` = 0), in which ``d32`` gives the default operand and address size
(1 for 32 bits, 0 for 16 bits). An instruction is made of legacy prefixes, in
64-bit mode a REX prefix, the opcode (one byte, or 0F and one byte, or 0F 38
or 0F 3A and one byte, or a VEX or EVEX prefix and one byte), a ModRM byte, a
SIB byte, a displacement and an immediate.

Prefixes
  ``F0``, ``F2``, ``F3``, ``2E``, ``36``, ``3E``, ``26``, ``64``, ``65``,
  ``66`` and ``67`` are legacy prefixes in both modes, in any number and
  order. In 64-bit mode ``40`` to ``4F`` are REX prefixes. A REX prefix takes
  effect only when the opcode follows it directly. A REX prefix followed by
  another prefix is counted in the length and otherwise ignored. In 32-bit
  mode ``40`` to ``4F`` are one-byte instructions.

Sizes
  The operand size for lengths is 16 or 32 bits in 32-bit mode (``d32``
  selects the default and ``66`` toggles it) and in 64-bit mode 32 bits, 16
  with ``66``, 64 with REX.W (REX.W wins over ``66``). The address size is 16
  or 32 bits in 32-bit mode (``d32`` selects the default and ``67`` toggles
  it) and in 64-bit mode 64 bits, 32 with ``67``.

ModRM, SIB and displacement
  With 32-bit or 64-bit addressing: ``mod`` = 3 adds nothing. Otherwise
  ``rm`` = 4 adds a SIB byte. ``mod`` = 0 with ``rm`` = 5, or with a SIB
  byte whose ``base`` = 5, adds a 4-byte displacement (RIP-relative in
  64-bit mode when ``rm`` = 5). ``mod`` = 1 adds 1 byte and ``mod`` = 2
  adds 4 bytes. With 16-bit addressing there is no SIB byte, ``mod`` = 0
  with ``rm`` = 6 adds 2 bytes, ``mod`` = 1 adds 1 byte and ``mod`` = 2 adds
  2 bytes. ``0F 20`` to ``0F 23`` ignore ``mod``. It is read as 3 for them in
  every rule of this document, so they have no SIB byte or displacement and
  have the register form.

One-byte map
  The opcodes with a ModRM byte are 00-03, 08-0B, 10-13, 18-1B, 20-23,
  28-2B, 30-33, 38-3B, 62 (32-bit mode, BOUND), 63, 69, 6B, 80-8F, C0, C1,
  C4 and C5 (32-bit mode, LES and LDS), C6, C7, D0-D3, D8-DF, F6, F7, FE and
  FF. The immediates are:

  ========================================== =================================
  opcodes                                    immediate
  ========================================== =================================
  04 0C 14 1C 24 2C 34 3C 6A 6B 70-7F 80 82  1 byte
  83 A8 B0-B7 C0 C1 C6 CD D4 D5 E0-E7 EB,
  F6 with ModRM.reg 0 or 1
  05 0D 15 1D 25 2D 35 3D 68 69 81 A9 C7,    operand size, 2 or 4 bytes
  F7 with ModRM.reg 0 or 1
  E8 E9                                      4 bytes in 64-bit mode, else
                                             operand size, 2 or 4 bytes
  B8-BF                                      operand size, 2, 4 or 8 bytes
  A0-A3                                      address size, 2, 4 or 8 bytes
  C2 CA                                      2 bytes
  C8                                         3 bytes
  9A EA (32-bit mode)                        4 or 6 bytes by operand size
  ========================================== =================================

  In 64-bit mode 06, 07, 0E, 16, 17, 1E, 1F, 27, 2F, 37, 3F, 60, 61, 82,
  9A, CE, D4, D5, D6 and EA are invalid. Each is one opcode byte long, with
  no ModRM byte and no immediate, and is presented with the software flag.

0F map
  Every 0F opcode has a ModRM byte except 04-0C, 0E, 30-37, 39, 3B-3F, 77,
  80-8F, A0-A2, A8-AA and C8-CF. A 1-byte immediate follows 0F 0F (after the
  ModRM byte and displacement), 70-73, A4, AC, BA, C2 and C4-C6. 0F 80-8F
  have a 4-byte immediate in 64-bit mode, and otherwise one of 2 or 4 bytes
  by operand size. 0F 38 and 0F 3A introduce the 0F38 and 0F3A maps.

0F38 and 0F3A maps
  Every opcode has a ModRM byte. Every 0F3A opcode has a 1-byte immediate.

VEX and EVEX
  ``C5`` is a 2-byte VEX prefix and ``C4`` a 3-byte one, and ``62`` starts
  a 4-byte EVEX prefix. In 64-bit mode they always are. In 32-bit mode they
  are only when the next byte has ``mod`` = 3 (bits 7 and 6 set), and
  otherwise they are LES, LDS and BOUND. A VEX or EVEX prefix is followed by
  the opcode byte and a ModRM byte, except that VEX map 1 opcode 77 has no
  ModRM byte. The map is 1 for ``C5``, and ``mmmmm`` of ``C4`` or ``mmm`` of
  ``62`` otherwise. Map 3 has a 1-byte immediate. Map 1 has a 1-byte
  immediate for opcodes 70-73, C2 and C4-C6. Any other map value decodes as
  map 1. Legacy prefixes and REX in front of a VEX or EVEX prefix are counted
  in the length.

Stop
  Where no length can be formed the instruction gets the stop flag: ``8F``
  with ModRM.reg other than 0, and any instruction longer than 15 bytes. A
  stop instruction is presented with length 0, operations 0 and the stop
  flag, with flag 2 as for any other instruction and never with the software
  flag, and it ends its stream. For latency it belongs to the window of the
  byte that decides the stop (the ModRM byte of ``8F``, or, for a length over
  15, the last of the prefix, opcode, ModRM and SIB bytes, or the 15th byte
  where these run past it), and it carries flag 3 when that byte lies in a
  later window than its first byte. A stop that the end of its stream leaves
  undecided is discarded like any incomplete instruction.

Instructions from the 0F38 and 0F3A maps and with a VEX or EVEX prefix are
presented with the software flag and without a template lookup.

The same holds for an instruction with a prefix that the host operations
cannot express. These are ``64`` and ``65`` (FS and GS segment override) and
``67`` (address size) in both modes, and ``26``, ``2E``, ``36`` and ``3E``
in 32-bit mode. Every legacy prefix in front of the opcode counts, including
one in front of a REX prefix that is ignored. In 64-bit mode ``26``, ``2E``,
``36`` and ``3E`` are ignored. The length of such an instruction is formed
as for any other, so ``67`` still sets the address size used by the length
rules. A stop instruction never carries the software flag, whatever its
prefixes.

Template index
--------------

Every other instruction reads one 128-bit entry of its lane's table, at a
10-bit index:

* one-byte map: the opcode (0 to 255);
* 0F map: 256 plus the opcode;
* group opcodes: 512 + 8g + ModRM.reg, with the group number ``g`` below.

======================================================== ==============
group opcodes, in order of ``g`` from 0                  ``g``
======================================================== ==============
80 81 82 83 8F C0 C1 C6 C7 D0 D1 D2 D3 F6 F7 FE FF       0 to 16
0F 00, 0F 01, 0F 18, 0F 71, 0F 72, 0F 73, 0F AE, 0F B9,  17 to 26
0F BA, 0F C7
======================================================== ==============

Bits 9 and 8 of the index select one of the lane's four macros (bank 0 holds
the one-byte map, bank 1 the 0F map, banks 2 and 3 the groups) and bits 7 to
0 the word.

Template entry
--------------

================ ==========================================
Bits             Field
================ ==========================================
``[47:0]``       skeleton A
``[95:48]``      skeleton B
``[127:96]``     field selects
================ ==========================================

A skeleton is the constant part of one host operation:

=========== ===================================================
Bits        Field
=========== ===================================================
``47``      valid
``[46:38]`` opcode
``[37:36]`` scale
``[35:34]`` size
``[33:28]`` destination register
``[27:22]`` first source register
``[21:16]`` second source register
``[15:0]``  immediate, sign-extended to 32 bits when used
=========== ===================================================

The field selects say what field fill substitutes into both skeletons and
hold the form check:

=========== ================================================================
Bits        Field
=========== ================================================================
``[2:0]``   A destination select
``[5:3]``   A first source select
``[8:6]``   A second source select
``[10:9]``  A immediate select
``[13:11]`` B destination select
``[16:14]`` B first source select
``[19:17]`` B second source select
``[21:20]`` B immediate select
``[23:22]`` size rule, both operations
``24``      scale from SIB, both operations
``25``      ``66`` allowed as operand-size prefix
``26``      register form allowed
``27``      memory form allowed
``[29:28]`` mandatory prefix: 0 none, 1 ``66``, 2 ``F3``, 3 ``F2``
``30``      REP or LOCK allowed
``31``      REX.W allowed
=========== ================================================================

An entry whose skeleton A is not valid is no template.

Form check
~~~~~~~~~~

An instruction has the memory form when it has a ModRM byte with ``mod``
other than 3, and the register form otherwise. It passes the form check
when all of these hold:

* its form is allowed by bit 26 or 27;
* with mandatory prefix 1, ``66`` is present and neither ``F2`` nor ``F3``
  is; with 2, ``F3`` is present and ``F2`` is not; with 3, ``F2`` is present
  and ``F3`` is not; with 0, ``F2`` and ``F3`` are present only if bit 30 is
  set;
* with mandatory prefix 0, 2 or 3, ``66`` is present only if bit 25 is set
  (with 1, bit 25 is ignored);
* ``F0`` is present only if the instruction has the memory form and bit 30
  is set;
* REX.W is set only if bit 31 is set.

An instruction without a template, or that fails the form check, is
presented with the software flag.

The rule for ``F0`` holds from release 1.4 on. Release 1.3 and earlier pass
``F0`` wherever bit 30 is set, in either form. Because bit 30 also allows
``F2`` and ``F3``, which a branch takes as hints, those releases decode a
branch or a register form with ``F0`` (``F0 0F 84 00 01 00 00``, ``F0 74
10``, ``F0 01 C8`` under a template with bit 30 set) with its operations,
where x86 raises #UD and software must see the instruction.

Bit 25 is set in a template whose instruction takes ``66`` as an
operand-size prefix, and clear where the ``66`` form is another instruction.
For example, IMUL ``0F AF`` (mandatory prefix 0, bit 25 set) passes as
``66 0F AF`` with the 16-bit size, and POPCNT ``F3 0F B8`` (mandatory prefix
2, bit 25 set) passes as ``66 F3 0F B8`` with the 16-bit size. A template of
ADDPS ``0F 58`` has bit 25 clear, because ``66 0F 58`` is ADDPD, which gets
the software flag.

Field fill
~~~~~~~~~~

Prefix ``66`` counts as an operand-size prefix for the size rule unless the
mandatory prefix field is 1. The size of both operations follows the size
rule:

===== ======================================================================
Rule  Size
===== ======================================================================
0     each skeleton's own size field
1     operand size: 64 with REX.W, else 16 with ``66``, else 32 in 64-bit
      mode; in 32-bit mode 32 when ``d32`` differs from the presence of
      ``66``, else 16
2     as rule 1, but 64 in 64-bit mode without ``66`` (stack and near
      branches)
3     address size, as in the length rules
===== ======================================================================

The size field encodes 8, 16, 32 and 64 bits as 0, 1, 2 and 3.

A register select puts one of these into a register field:

====== ===================================================================
Select Register
====== ===================================================================
0, 5-7 the skeleton's field
1      ModRM.reg with REX.R
2      register form: ModRM.rm with REX.B. Memory form: the base register
3      the index register
4      opcode bits 2 to 0 with REX.B
====== ===================================================================

A general register ``n`` (0 to 15) is written as ``n``. With 32-bit or 64-bit
addressing, the base is SIB.base with REX.B, or ModRM.rm with REX.B without
a SIB byte. It is none for ``mod`` = 0 with SIB.base = 5, and for ``mod`` =
0 with ``rm`` = 5 in 32-bit mode, and the instruction pointer for ``mod`` = 0
with ``rm`` = 5 in 64-bit mode. The index is SIB.index with REX.X, and none
without a SIB byte or when it is 4 without REX.X. With 16-bit addressing,
``rm`` 0 to 7 give the base BX, BX, BP, BP, SI, DI, BP, BX (none for
``mod`` = 0 with ``rm`` = 6) and the index SI, DI, SI, DI, none, none, none,
none (BX = 3, BP = 5, SI = 6, DI = 7). Without a ModRM byte select 1 gives
0, select 2 gives none, and the base and the index are none. None is written
as 63 and the instruction pointer as 62.
When the operation size is 8 bits, no REX prefix is present and select 1, 2
(register form) or 4 gives a register from 4 to 7, the field is 16 plus the
register minus 4 (AH, CH, DH, BH).

The scale is SIB.ss when bit 24 is set and a SIB byte is present, 0 when bit
24 is set without a SIB byte, and the skeleton's field otherwise.

The immediate value of an instruction is its immediate bytes, little-endian,
sign-extended to 64 bits from their length, or 0 without an immediate. An
``A0``-``A3`` offset counts as an immediate. The displacement is
sign-extended to 32 bits, or 0 without one. An immediate select puts into
the 32-bit immediate field:

====== ===================================================================
Select Immediate field
====== ===================================================================
0      the skeleton's immediate, sign-extended
1      bits 31 to 0 of the immediate value
2      the displacement
3      bits 63 to 32 of the immediate value
====== ===================================================================

Host operation
~~~~~~~~~~~~~~

=========== ==============================================
Bits        Field
=========== ==============================================
``63``      valid, the skeleton's
``[62:54]`` opcode, the skeleton's
``[53:52]`` scale
``[51:50]`` size
``[49:44]`` destination register
``[43:38]`` first source register
``[37:32]`` second source register
``[31:0]``  immediate
=========== ==============================================

An operation whose skeleton is not valid is presented as 0. Lane ``i``
carries operation A at ``hop_op[128i+63:128i]`` and operation B at
``hop_op[128i+127:128i+64]``.

Host-operation link
-------------------

A group (``hop_type`` = 0) holds 1 to ``L`` instructions of one stream,
consecutive in program order, in lanes 0 upwards. Every instruction of a
group starts in the same window. A window with more than ``L`` starts gives
more than one group. How the starts of a window are divided into groups is
free, and the bench checks only the order of instructions, the rules above
and the content of each lane. The first instruction of a stream therefore
always stands in lane 0, and flag 2 below is 0 in every other lane. For each
valid lane:

================ ==========================================================
Field            Content
================ ==========================================================
``hop_len``      length in bytes, prefixes included, 0 for a stop
``hop_flags[0]`` software: no template, form check failed, 0F38 or 0F3A
                 map, VEX or EVEX, invalid in 64-bit mode, or a prefix that
                 cannot be applied
``hop_flags[1]`` stop
``hop_flags[2]`` first instruction of its stream
``hop_flags[3]`` the instruction continues into the next window
``hop_op``       the two filled operations, or 0 with the software or stop
                 flag
================ ==========================================================

Every field of a lane that is not valid is 0.

Configuration packets
---------------------

A transfer with ``fetch_type`` = 1 is a packet:

============= ==============================================
Field         Meaning
============= ==============================================
addr[3:0]     command
addr[8:4]     lane mask, bit ``i`` for lane ``i``
addr[11:9]    lane of a template read
addr[25:16]   table index
data[127:0]   template entry, or mode bits
============= ==============================================

==== ===================== =====================================================
Code Command                Action and response data
==== ===================== =====================================================
0    template write         writes ``data`` at the index of every lane in the
                            mask (bits of lanes that do not exist are ignored);
                            data 0
1    template read          data is the entry at the index of the read lane
2    mode write             ``m64`` = data[0], ``d32`` = data[1]; data is the
                            new mode
3    mode read              data is the mode
4    BIST start             runs the march; data is the result
5    BIST result read       data is the result
6-15 reserved               no action; data 0 and the error bit
==== ===================== =====================================================

Every packet gets exactly one response (``hop_type`` = 1) with
``hop_lane_valid``, ``hop_len`` and ``hop_flags`` at 0, the data in
``hop_op[127:0]``, the packet's ``fetch_addr`` in ``hop_op[175:128]``, the
error bit in ``hop_op[176]`` and every other bit 0. A template read of a lane
that does not exist gives data 0 and the error bit. Mode data is ``m64`` in
bit 0 and ``d32`` in bit 1. A result has one pass bit for each macro, at bit
``4i+b`` for lane ``i`` and bank ``b``, and the done bit at bit 31. The done
bit is set when a march has ended since the reset. A pass bit is set when
the done bit is set and its macro did not fail in the last march.

A mode write takes effect in link order: every window accepted before it
decodes in the old mode and every window after it in the new one, and a mode
read gives the mode of its place in that order. Every other command acts
once all earlier windows have left the decoder. Responses leave in link
order with the groups of the windows around them.

Memory BIST
-----------

The template tables are not reset. After power-up their contents are
unknown, and an unknown entry may look like a valid template that passes
the form check. Before the first redirect after power-up, software must
either run BIST start, whose march leaves every entry at 0 (no template), or
write every entry of every lane, including the entries without a template
(skeleton A not valid).

BIST start runs a March C- over all the macros at once: write 0 in any
order, then read 0 and write 1 upwards, read 1 and write 0 upwards, read 0
and write 1 downwards, read 1 and write 0 downwards, and read 0 in any order,
with words of all zeros or all ones. The read data of each macro is compared
in the cycle after each read, and a mismatch sets that macro's fail bit. The
march makes ten accesses to each of the 256 words, so it takes 2,560 cycles.
Its start clears the fail bits, and its end sets the done bit and sends the
response. The march does not wait for ``hop_ready``, and only its response
does. The march leaves every entry at 0, so every instruction gets the
software flag until the templates are written again. *Integration notes*,
section "BIST access", gives the access sequence for software and the time
of the response.

A BIST result read returns the same result at any later time. A reset
during the march abandons it without a response and clears the result, and
the tables then hold whatever the march had written.

Where requests meet
-------------------

The table gives the outcome wherever two requests meet on one stream, table
entry, macro or link, and says where the order is free. Bench runs are
named as the sign-off command names them, after their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - Requests
     - Outcome
     - Bench run
   * - redirect and a window in the same cycle
     - The window belongs to the old stream and is discarded, and the
       expected line does not advance.
     - ``case=reset,bist,redirect,packets,seed=6``,
       ``case=length,span,forms,control,redirect,stall,powerup,packets,reset,bist,ready=high``
   * - redirect and a packet in the same cycle
     - The packet belongs to the old stream. It runs and is answered, and it
       does not end the new stream.
     - ``case=reset,bist,redirect,packets,seed=6``, ``case=length,span,forms,control,redirect,stall,powerup,packets,reset,bist,ready=high``
   * - redirect one cycle after a packet
     - The packet has ended the old stream, and the new stream decodes after
       its response.
     - ``case=reset,bist,redirect,packets,seed=6``, ``case=length,span,forms,control,redirect,stall,powerup,packets,reset,bist,ready=high``
   * - redirect against windows and groups of older streams
     - Every window and group of an older stream that the issue stage has
       not taken by the edge that samples the redirect is discarded, the
       output buffer included, whatever ``hop_ready`` is. How many of them
       were taken before that edge is free, but those taken are a prefix of
       the stream in program order. Responses are kept.
     - ``case=reset,bist,redirect,packets,seed=6``,
       ``case=stall,redirect,reset,ready=late,seed=8,stall_redirects=4``
   * - redirect and a transfer on the host link in the same cycle
     - The transfer has taken place and is not repeated.
     - ``case=reset,bist,redirect,packets,seed=6``,
       ``case=stall,redirect,reset,ready=late,seed=8,stall_redirects=4``
   * - several redirects while ``hop_ready`` is low
     - Nothing of an older stream is presented after the edge that samples
       each redirect. Only the last stream decodes.
     - ``case=stall,redirect,reset,ready=late,seed=8,stall_redirects=4``
   * - mode write and the windows behind it
     - Every window taken after the mode write's transfer, in any stream, is
       classified and filled in the new mode, and every window taken before
       it in the old mode, even when it is still in the decoder. The mode
       write applies whether or not a stream is active, and a redirect does
       not undo it. A mode read gives the mode at its own place in link
       order.
     - ``case=reset,bist,redirect,packets,seed=6``, ``case=length,span,forms,control,redirect,stall,powerup,packets,reset,bist,ready=high``
   * - template write and a lookup of the same entry
     - The write acts at its place in link order. Instructions of windows
       taken before the packet read the old entry, and those taken after it
       (a later stream, since the packet ends its stream) read the new one.
     - ``case=length,span,forms,control,redirect,stall,powerup,packets,reset,bist,ready=high``, ``case=reset,bist,redirect,packets,seed=6``
   * - template write and a template read of the same entry
     - A read behind the write, back to back or later, returns the written
       entry. Two writes to one entry leave the later one.
     - ``case=length,span,forms,control,redirect,stall,powerup,packets,reset,bist,ready=high``, ``case=reset,bist,redirect,packets,seed=6``
   * - packet against packet
     - Packets run and are answered one at a time in link order.
     - ``case=length,span,forms,control,redirect,stall,powerup,packets,reset,bist,ready=high``
   * - packet behind an incomplete instruction
     - The instruction is discarded. The groups before it and then the
       response are presented.
     - ``case=reset,bist,redirect,packets,seed=6``, ``case=length,span,forms,control,redirect,stall,powerup,packets,reset,bist,ready=high``
   * - stop flag and the windows behind it
     - The stop instruction is presented, and the rest of its stream is
       discarded until the next redirect.
     - ``case=span,forms,offsets,control,length,seed=2``
   * - BIST start during decoding
     - The march starts once every window taken before the packet has left
       the decoder, and the groups of those windows are presented. During
       the march LA, BM and AT hold, the fetch queue takes windows and
       packets while ``fetch_ready`` allows, and a redirect discards older
       windows as usual. Packets behind the start wait and are answered
       after it. Windows of a later stream then decode with the cleared
       table, unless templates were written in between.
     - ``case=reset,bist,redirect,packets,seed=6``, ``case=length,span,forms,control,redirect,stall,powerup,packets,reset,bist,ready=high``
   * - ``hop_ready`` low during a march
     - The march runs to its end, and only its response waits.
     - ``case=reset,bist,redirect,packets,seed=6``
   * - reset during a march
     - The march is abandoned without a response, the result is cleared and
       the tables are left partly written.
     - ``case=reset,bist,redirect,packets,seed=6``, ``case=length,span,forms,control,redirect,stall,powerup,packets,reset,bist,ready=high``
   * - reset against traffic
     - The outcome is as section "Reset" states, including the entry that an
       unanswered template write leaves, and no response is sent for an
       unanswered packet. Which groups and responses were taken before the
       reset is free, but they are a prefix of the link order.
     - ``case=reset,bist,redirect,packets,seed=6``, ``case=length,span,forms,control,redirect,stall,powerup,packets,reset,bist,ready=high``
   * - redirect or transfer at the edge that first samples ``rst_n`` low
     - Taken, then discarded with the reset, as section "Reset" states.
     - ``case=reset,bist,redirect,packets,seed=6``, ``case=length,span,forms,control,redirect,stall,powerup,packets,reset,bist,ready=high``,
       ``case=stall,redirect,reset,ready=late,seed=8,stall_redirects=4``
   * - redirect during reset
     - Held and applied when the reset ends, as section "Reset" states.
     - ``case=reset,bist,redirect,packets,seed=6``, ``case=length,span,forms,control,redirect,stall,powerup,packets,reset,bist,ready=high``
   * - transfer in the first cycle after reset
     - ``fetch_ready`` is high and the transfer is taken as in any other
       cycle.
     - ``case=reset,bist,redirect,packets,seed=6``, ``case=length,span,forms,control,redirect,stall,powerup,packets,reset,bist,ready=high``
   * - ``hop_ready`` low against the fetch link
     - Windows are taken while the fetch queue has room, and none is lost.
     - every run with a ``seed``
   * - ``hop_ready`` held low until ``hop_valid``
     - Groups are presented while the output buffer has room, so the link
       does not wait.
     - ``case=powerup,packets,forms,offsets,ready=wait,seed=9``
   * - first redirect after power-up
     - The tables must have been cleared by BIST start or written in full,
       or an unknown entry may decode as a template.
     - ``case=length,span,forms,control,redirect,stall,powerup,packets,reset,bist,ready=high``,
       ``case=powerup,packets,forms,offsets,ready=wait,seed=9``

Latency and throughput
----------------------

A window is taken at the clock edge that ends the cycle of its transfer
(edge 0). It has a latency of ``N`` cycles when the last of its instructions
is first presented after edge ``N``. An instruction belongs to the window
that holds its last byte. With ``hop_ready`` high from a window's transfer
until its last instruction is presented, and no packet ahead of it still
unanswered, every window has a latency of at most 10 cycles. The longest
latency measured was 10 cycles, with four and five lanes, in the directed
latency cases with ``hop_ready`` low before the transfer (``make
latency-cases``, run ``held-group-2``), and in the bench runs with
``hop_ready`` high throughout.

``fetch_ready`` is low where a further window could not meet that, for
example because the windows ahead hold more than ``L`` instruction starts or
because a group that ``hop_ready`` has not taken is held in the output
buffer. This is backpressure on the fetch link, and the time a window waits to be
taken does not count towards its latency, so every window that is taken
meets that bound. With ``hop_ready`` high and at most ``L`` instruction
starts in each window, one window is taken every cycle, also after heavier
windows once their instructions have been presented.

Saone-VPU interface specification
=================================

Saone-VPU executes variable-precision floating-point instructions for one
RISC-V core. The core sends commands on the command port and receives one
response for each accepted command. Operands move between the register file
and the L2 slice over the memory port, in a compact format that packs a value
at any bit offset. A slow configuration port holds the default precision, the
rounding mode, the sticky flags and two activity counters.

This document defines everything that can be observed at the ports. A
testbench that follows it, and the C reference model in ``model/``, must agree
with the RTL on every response, every memory write and every register read.

It covers layout revisions 1 and 2. Revision 1 is the released block
(``saone_vpu`` from release 1.1 on, and the products built from it). Revision
2 (``saone_vpu-r2``) adds rounding toward -infinity and toward +infinity, and
its model is ``model/`` with ``eco/model.patch`` applied. A statement that
names a revision holds for that revision alone, and every other statement
holds for both. With RMODE bit 2 at 0 a revision 2 block gives the function
of release 1.1 in every response, memory write and register read, apart
from the layout revision in ID.

Values
------

A value has a sign, a class, a 20-bit exponent and one to eight 64-bit
significand chunks.

.. list-table::
   :header-rows: 1

   * - Class
     - Code
     - Meaning
   * - zero
     - 0
     - signed zero
   * - normal
     - 1
     - (-1)^sign x m x 2^exp, with 1 <= m < 2
   * - infinity
     - 2
     - signed infinity
   * - NaN
     - 3
     - not a number

The exponent is a two's complement number from -524288 to 524287. A normal
value with n chunks holds a significand of 64n bits. Chunk n-1 is the most
significant, and its bit 63 is the explicit leading one with weight 2^exp.
Chunk 0 holds the least significant bits. A register whose class is normal
must have that bit set. Instructions that read a normal register whose leading
bit is clear give unspecified results, apart from VGETM and VGETC, which
return what was written.

Precision p is counted in bits, from 1 to 512. A value of precision p has
ceil(p/64) chunks, and every significand bit below the top p bits is zero.

Register metadata word
~~~~~~~~~~~~~~~~~~~~~~

Instructions that set or return a register's metadata use this 64-bit layout.
Bits not listed read as zero and are ignored on writes.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - exponent, two's complement
   * - 22:20
     - chunk count minus one
   * - 25:24
     - class
   * - 63
     - sign

Register file
-------------

There are 32 registers (v0 to v31). After a core reset every register reads
as +0 with a chunk count of one (metadata word zero). The chunks themselves
are not reset.

A chunk position keeps the last value written to it by any instruction. An
arithmetic result or a load of class normal writes chunks 0 to n-1 of its
destination, where n is its chunk count. A result of class zero, infinity or
NaN writes only the metadata, so its chunks keep their previous contents.

Commands
--------

A command is a 32-bit instruction ``cmd_inst``, two 64-bit operands
``cmd_rs1`` and ``cmd_rs2`` from the core's integer registers, and a 5-bit tag
``cmd_tag``.

The command, response and memory ports are valid/ready ports. A transfer
takes place in a cycle in which valid and ready are both high. Once valid is
raised, it and the payload stay unchanged until the transfer, except that a
core reset clears ``rsp_valid`` and ``mem_req_valid``.

.. list-table:: Instruction fields
   :header-rows: 1

   * - Bits
     - Field
   * - 31:25
     - operation
   * - 24:20
     - vb, the second source register
   * - 19:15
     - va, the first source register
   * - 14:12
     - chunk index (VSETC and VGETC only)
   * - 11:7
     - vd, the destination register
   * - 6:0
     - ignored (the core's opcode)

.. list-table:: Operations
   :header-rows: 1

   * - Code
     - Name
     - Action
     - ``rsp_data``
   * - 0x01
     - VADD
     - vd = round(va + vb)
     - metadata word of the result
   * - 0x02
     - VSUB
     - vd = round(va - vb)
     - metadata word of the result
   * - 0x03
     - VMUL
     - vd = round(va x vb)
     - metadata word of the result
   * - 0x04
     - VDIV
     - vd = round(va / vb)
     - metadata word of the result
   * - 0x08
     - VLOAD
     - vd = the value at bit address ``cmd_rs1[50:0]``
     - bit address just past the value
   * - 0x09
     - VSTORE
     - write vb at bit address ``cmd_rs1[50:0]``, in the sizes given by ``cmd_rs2``
     - bit address just past the value
   * - 0x10
     - VSETM
     - metadata of vd = ``cmd_rs1`` (metadata word layout)
     - zero
   * - 0x11
     - VSETC
     - chunk ``inst[14:12]`` of vd = ``cmd_rs1``
     - zero
   * - 0x12
     - VGETM
     - none
     - metadata word of va
   * - 0x13
     - VGETC
     - none
     - chunk ``inst[14:12]`` of va

Any other operation code changes nothing and returns zero data with the
invalid flag. VSETM writes only the metadata and VSETC only one chunk, so
software that builds a normal value writes all its chunks and its metadata.
VSETM writes the word as given, so a NaN written with sign 1 reads back so.
Every NaN that an instruction produces or stores has sign 0.

Responses
---------

Every accepted command returns exactly one response, with ``rsp_tag`` equal
to its ``cmd_tag``. ``rsp_flags`` holds the exceptions that the command
raised.

.. list-table:: Flags
   :header-rows: 1

   * - Bit
     - Flag
     - Raised when
   * - 0
     - NX, inexact
     - the rounded or stored result differs from the exact one
   * - 1
     - UF, underflow
     - a nonzero result is below the exponent range and becomes zero or, in
       revision 2, the smallest normal
   * - 2
     - OF, overflow
     - a result is above the exponent range
   * - 3
     - DZ, divide by zero
     - a normal value is divided by zero
   * - 4
     - NV, invalid
     - an operation has no defined result (NaN is returned), or the operation
       code or the memory format is invalid

Responses can leave in a different order from the commands. The core must
not reuse a tag until its response has arrived.

Arithmetic
----------

VADD, VSUB, VMUL and VDIV compute the exact result of their operands (all
64n bits of each normal operand) and round it once to the destination
precision p. The precision and the rounding mode are those of the PREC and
RMODE registers at the time the command issues (see Ordering).

Rounding
~~~~~~~~

The exact nonzero result x is written as m x 2^e with 1 <= m < 2. It is
rounded to p significand bits in the mode that RMODE bits 2 and 0 give. The
modes are numbered as the RISC-V ``frm`` field.

.. list-table:: Rounding modes
   :header-rows: 1

   * - Mode
     - RMODE bit 2
     - RMODE bit 0
     - Rounding
     - Revisions
   * - 0
     - 0
     - 0
     - to nearest, ties to the even significand
     - 1 and 2
   * - 1
     - 0
     - 1
     - toward zero
     - 1 and 2
   * - 2
     - 1
     - 0
     - toward -infinity
     - 2
   * - 3
     - 1
     - 1
     - toward +infinity
     - 2

The two directed modes of revision 2 are IEEE 754's roundTowardNegative and
roundTowardPositive on this format. The result is the value of precision p
nearest to x on the side of x that the mode names. Once the sign of x is
known, a directed mode rounds the magnitude toward zero or away from zero:

.. list-table::
   :header-rows: 1

   * - Mode
     - x > 0
     - x < 0
   * - 2, toward -infinity
     - toward zero
     - away from zero
   * - 3, toward +infinity
     - away from zero
     - toward zero

Rounding toward zero drops the bits below the top p, in mode 1 and in a
directed mode alike. Rounding away from zero drops them and adds one unit
in the last place if any dropped bit is one.

If rounding carries m up to 2, the exponent grows by one. The result is
inexact (NX) if the rounded value differs from x. The result then has
ceil(p/64) chunks.

Overflow and underflow
~~~~~~~~~~~~~~~~~~~~~~

The exponent range applies after rounding. A carry out of the top can
therefore take a result above 524287, and a value just below 2^-524288 can
round up into the range, in which case it does not underflow.

If the exponent after rounding is above 524287, the result overflows, and
OF and NX are raised. If it is below -524288, the result underflows, and UF
and NX are raised. This holds for an exact x as well.

.. list-table::
   :header-rows: 1

   * - Rounding of the magnitude
     - Overflow result
     - Underflow result
   * - to nearest (mode 0)
     - infinity of the result's sign
     - zero of the result's sign
   * - toward zero (mode 1, or a directed mode as above)
     - the largest value of precision p: every one of the p bits set,
       exponent 524287
     - zero of the result's sign
   * - away from zero (a directed mode as above, revision 2)
     - infinity of the result's sign
     - the smallest normal of the result's sign: exponent -524288, only the
       leading significand bit set, ceil(p/64) chunks

An underflow away from zero gives the smallest normal rather than a zero,
so that a bound of an interval never crosses the exact value.

Special values
~~~~~~~~~~~~~~

A NaN operand gives a NaN result and no flag. Other cases follow IEEE 754:

.. list-table::
   :header-rows: 1

   * - Operation
     - Case
     - Result
     - Flags
   * - VADD, VSUB
     - infinities of opposite effective sign
     - NaN
     - NV
   * - VADD, VSUB
     - one infinity
     - that infinity
     - none
   * - VADD, VSUB
     - x and zero, x normal
     - round(x)
     - as rounding gives
   * - VADD, VSUB
     - exact zero sum of effective operands of the same sign (both zero)
     - that zero
     - none
   * - VADD, VSUB
     - exact zero sum of effective operands of opposite signs (x - x,
       x + (-x), +0 + (-0))
     - -0 in mode 2 (revision 2), +0 in every other mode
     - none
   * - VMUL
     - zero times infinity
     - NaN
     - NV
   * - VMUL
     - zero or infinity otherwise
     - zero or infinity, sign is the XOR of the signs
     - none
   * - VDIV
     - 0/0 or infinity/infinity
     - NaN
     - NV
   * - VDIV
     - normal/0
     - infinity, sign XOR
     - DZ
   * - VDIV
     - infinity/0, infinity/normal
     - infinity, sign XOR
     - none
   * - VDIV
     - 0/x or normal/infinity (x not zero or NaN)
     - zero, sign XOR
     - none

For VSUB the effective sign of vb is its sign inverted. A zero, infinity or
NaN result has exponent 0 and chunk count ceil(p/64) in its metadata, and a
NaN has sign 0.

Memory format
-------------

In memory a value is a bit string at any bit address. Memory is an array of
128-bit words, and bit address A names bit ``A[6:0]`` of word ``A[50:7]``,
so the fields of a value run up through a word and continue at bit 0 of the
next. Word 0 follows word 2^44 - 1, and the response data of VLOAD and
VSTORE is the unwrapped sum ``cmd_rs1[50:0] + 17 + fss + ess``. The fields,
from the lowest bit address up:

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Content
   * - fss
     - 9
     - significand size minus one
   * - ess
     - 5
     - exponent size minus one, 0 to 19 (20 to 31 are invalid)
   * - significand
     - fss + 1
     - the significand with its leading one, least significant bit first
   * - exponent
     - ess + 1
     - biased exponent E, with bias 2^ess - 1
   * - sign
     - 1
     - sign

A value is 17 + fss + ess bits long, at most 547, and so spans at most six
memory words.

.. list-table:: Decoding of the exponent field (es = ess + 1)
   :header-rows: 1

   * - E
     - Significand
     - Value
   * - 0
     - any
     - zero
   * - 1 to 2^es - 2
     - leading bit set
     - normal, exponent E - (2^ess - 1)
   * - 1 to 2^es - 2
     - leading bit clear
     - invalid
   * - 2^es - 1
     - zero
     - infinity
   * - 2^es - 1
     - nonzero
     - NaN

VLOAD
~~~~~

VLOAD reads the value at bit address ``cmd_rs1[50:0]`` into vd exactly, with
no rounding. A normal value of fss + 1 significand bits gets ceil((fss+1)/64)
chunks, with the significand's leading one at bit 63 of the top chunk and
zeros below its last bit. A zero or infinity keeps its sign. An invalid ess
or an invalid normal gives NaN with NV. The chunk count in the metadata of
any result is ceil((fss+1)/64). The response data is the bit address just
past the value, ``cmd_rs1[50:0] + 17 + fss + ess``, zero-extended.

VSTORE
~~~~~~

VSTORE writes vb at bit address ``cmd_rs1[50:0]`` with the sizes that
``cmd_rs2`` gives: fss in ``cmd_rs2[8:0]`` and ess in ``cmd_rs2[20:16]``.
Bits of memory outside the value keep their contents, including writes by
other masters to bytes that the value does not touch (see the memory
port).

- A normal value stores the top fss + 1 bits of its significand. The store
  truncates in every rounding mode, and raises NX if any dropped bit is one.
  Its biased exponent is exp + 2^ess - 1. If that is 2^es - 1 or more, the
  value overflows the format and OF and NX are raised. If it is zero or
  less, the value underflows the format and UF and NX are raised. The
  stored value then follows the table below.
- Zero and infinity store E = 0 or E = 2^es - 1 with a zero significand and
  their sign. NaN stores E = 2^es - 1, a significand whose top bit alone is
  set, and sign 0.
- An ess above 19 writes nothing, sends no memory request and raises NV.

.. list-table:: VSTORE at the format's range limits, with the value's sign
   :header-rows: 1

   * - Mode of the command
     - Overflow (biased exponent 2^es - 1 or more)
     - Underflow (biased exponent 0 or less)
   * - 0 and 1
     - infinity: E = 2^es - 1, zero significand
     - zero: E = 0, zero significand
   * - directed, toward zero for the value's sign (revision 2)
     - E = 2^es - 2 with all fss + 1 significand bits set
     - zero: E = 0, zero significand
   * - directed, away from zero for the value's sign (revision 2)
     - infinity: E = 2^es - 1, zero significand
     - E = 1 with only the leading significand bit set

The toward-zero and away-from-zero sides are those of the Rounding section
(mode 2 is toward zero for a positive value, mode 3 for a negative one).
With ess = 0 the format holds no normal value, and the same rule writes
E = 0 with every significand bit set toward zero, which loads as zero, and
E = 1 with the leading bit away from zero, which loads as NaN.

A store is exact only within the format's exponent range, the biased
exponents 1 to 2^es - 2. Even at ess = 19 that range holds only the
register exponents -524286 to 524287, so the smallest normals of a register
(exponents -524288 and -524287) never store exactly. To store a value in a
narrower significand under a directed mode, software first rounds it by a
VADD of +0 at PREC = fss + 1 in that mode. The result's significand then
stores exactly, and so does the value wherever its exponent is within the
format's range.

The response data is ``cmd_rs1[50:0] + 17 + fss + ess``, zero-extended,
whether or not anything was written.

Memory port
-----------

The memory port carries 128-bit word requests to the L2 slice.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``mem_req_valid``, ``mem_req_ready``
     - out, in
     - request handshake
   * - ``mem_req_write``
     - out
     - 1 for a write, 0 for a read
   * - ``mem_req_addr[43:0]``
     - out
     - 128-bit word address
   * - ``mem_req_tag[3:0]``
     - out
     - request tag
   * - ``mem_req_wdata[127:0]``
     - out
     - write data
   * - ``mem_req_wstrb[15:0]``
     - out
     - byte enables of a write, bit i for bits 8i to 8i+7 of the word; zero
       for a read
   * - ``mem_rsp_valid``, ``mem_rsp_ready``
     - in, out
     - response handshake
   * - ``mem_rsp_tag[3:0]``
     - in
     - the tag of the request answered
   * - ``mem_rsp_rdata[127:0]``
     - in
     - read data, unused for a write

The L2 slice answers every request exactly once, in request order, and a
read sees every earlier write. The unit has at most eight requests
outstanding, tagged 0 to 7.

Loads and stores execute one at a time in program order. A load reads the
words that hold the value, in ascending order. With an invalid ess it still
reads every word that its fields span (17 + fss + ess bits). A store reads
the first word that the value touches, then the last, merges the value into
them, and then writes every word that the value touches in ascending order.
A store whose value lies in one word reads and writes only that word.

A write enables exactly the bytes that hold at least one bit of the value.
The L2 slice leaves every other byte of the word alone, so other masters
(the core's scalar side or another core) can write bytes next to a stored
value while the store runs. The bits of an end byte that lie outside the
value are written back from the copy read at the start of the store, so
such a byte must have no other writer until the store's response.

After every core reset the unit first sends one read of word 0 with tag 15
(the marker). It sends nothing else until the marker's response has
arrived, drops every response before it, and always drops a response with
tag 15. A response that arrives in or before the cycle in which the marker's
request is accepted is dropped, tag 15 included. A response whose tag is not
that of the oldest outstanding request is dropped too. Because the L2 slice
answers in order, this discards every response to a request made before the
reset.

Note that every marker looks the same, so the rule has a limit. If a reset
starts before the previous reset's marker has returned, and that older
marker arrives after the cycle in which the new marker's request is
accepted, the unit takes it for its own and resumes. If the next reset then
also starts before the marker of the reset in between has returned, the
following period accepts responses meant for the period before it. The chip
must therefore not, twice in a row, assert a core reset less than one L2
round trip after the previous reset was released. The round trip counts from
the marker's request to its response, back-pressure included. Two resets at
any distance are safe.

Ordering
--------

Commands issue in order. A command waits at issue until its source registers
have no pending write, its destination has no pending write and no pending
read, and its execution unit can take it. Every command behind a waiting
command waits too. VMUL and VDIV share the multiplier, which takes a second
command only behind a running VMUL. A VMUL runs from its issue until its
array pass ends, before it rounds, and a VDIV from its issue to its
completion. A VMUL or VDIV that would be the multiplier's third command, or
that follows a running VDIV, waits at issue and holds back every command
after it. For example, in the sequence VDIV, VMUL, then twenty independent
VADDs, the VDIV's response comes before every VADD's response.

A command takes the PREC and RMODE values in force in the clock cycle in
which it issues. A configuration write that lands in cycle c applies to the
commands issued after cycle c. In revision 2 this holds for both mode bits,
and VSTORE takes the mode at issue as the arithmetic does.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - Sequence
     - Cycles between completions
   * - back-to-back independent like-signed 512-bit VADDs
     - 10
   * - back-to-back independent 512-bit VMULs
     - 8 x ceil(512 / MUL_B_WIDTH), 256 at the default width of 16

The figures hold at PREC 512 with 8-chunk normal operands and ``rsp_ready``
held high, whatever the operands' exponents and in every rounding mode. For
VADD the figure is the most cycles between completions, except after a sum
whose exponent is above 524287 before rounding and whose result is an
infinity. Such a sum writes no chunks and completes early. The next interval
can then be up to 18 cycles, and the mean interval over ten or more sums
stays within the figure. An addition needs the smaller operand's chunks that
lie below the result only for its sticky bit, and reads them after the
others.

For VMUL the figure is the interval at which the multiplier takes a new
VMUL, and so the mean interval of a stream. A product that overflows or
underflows to an infinity or a zero writes no chunks and completes
ceil(p/64) + 1 cycles early. One whose magnitude rounds up from exponent
524287 or -524289 first runs a dry round pass and completes up to
ceil(p/64) + 2 cycles late. At PREC 512 these are 9 and 10 cycles, so a
single interval can be up to 19 cycles shorter or longer than the figure
(237 to 275 cycles at the default width). A product to which both rules
apply completes 1 cycle early.

A VDIV holds the multiplier from issue to completion for the cycles below
(``MUL_B_WIDTH`` of 16, every register-file read granted at once). A VDIV
whose quotient is exact in p + 3 significant bits (p + 2 where the
significand of va is below that of vb) takes a shorter final step, which
saves cycles from p = 60 up (8 at p = 64). A quotient that overflows,
underflows or rounds up at the exponent limits ends early or late as a
product does, and reads lost to the adder add to the count. Division has no
throughput target.

.. list-table::
   :header-rows: 1

   * - Precision p
     - 1
     - 64
     - 128
     - 256
     - 511
     - 512
   * - 8-chunk operands
     - 174
     - 613
     - 841
     - 1,305
     - 2,433
     - 2,433
   * - 1-chunk operands
     - 109
     - 371
     - 484
     - 721
     - 1,398
     - 1,398

Configuration port
------------------

The configuration port is a four-phase request and acknowledge chain on
``cfg_clk``. The south side faces the chain's master, and the north side the
next instance.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``cfg_s_req``
     - in
     - request from the south
   * - ``cfg_s_write``
     - in
     - 1 for a write
   * - ``cfg_s_addr[15:0]``
     - in
     - address; bits 15:12 select the instance
   * - ``cfg_s_wdata[31:0]``
     - in
     - write data
   * - ``cfg_s_ack``
     - out
     - acknowledge to the south
   * - ``cfg_s_err``
     - out
     - error, valid with the acknowledge
   * - ``cfg_s_rdata[31:0]``
     - out
     - read data, valid with the acknowledge, undefined on a write
   * - ``cfg_n_*``
     - mirror
     - the same signals toward the north, registered
   * - ``cfg_id[3:0]``
     - in
     - tie-offs that give the instance its number

The master raises ``cfg_s_req`` with address, write bit and write data
stable, waits for ``cfg_s_ack``, samples ``cfg_s_err`` and ``cfg_s_rdata``,
lowers the request, and waits for the acknowledge to fall before the next
access. An instance claims a request whose address bits 15:12 equal
``cfg_id`` and answers it itself. Otherwise it passes the request north,
registered, and passes the north acknowledge, error and read data back
south, registered. At the top of a column the chip connects ``cfg_n_req`` to
``cfg_n_ack``, ties ``cfg_n_err`` high and ``cfg_n_rdata`` low, so an
unclaimed request completes with an error.

Registers
~~~~~~~~~

Offsets are ``cfg_s_addr[11:0]``. Unlisted bits read as zero.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - read only
     - 0x5650_010N in revision 1, 0x5650_020N in revision 2
     - bits 11:8 are the layout revision, bits 3:0 are ``cfg_id``
   * - 0x004
     - PREC
     - read, write
     - 0x03F
     - bits 8:0 are the default precision minus one
   * - 0x008
     - RMODE
     - read, write
     - 0
     - rounding mode and HALT, see the table below
   * - 0x00C
     - FLAGS
     - read, write one to clear
     - 0
     - bits 4:0 are the sticky flags
   * - 0x010
     - CMDCNT
     - read, write
     - 0
     - responses sent
   * - 0x014
     - MULCNT
     - read, write
     - 0
     - cycles of ``clk`` in which the multiplier holds a VMUL or VDIV, from
       its issue to its completion, counted once however many it holds

.. list-table:: RMODE bits
   :header-rows: 1

   * - Bit
     - Revision 1
     - Revision 2
   * - 0
     - rounding mode: 0 to nearest even, 1 toward zero
     - bit 0 of the rounding mode (see Rounding)
   * - 1
     - HALT
     - HALT
   * - 2
     - reads as zero, ignored on writes
     - bit 1 of the rounding mode, 1 for the directed modes

The layout revision is 0 in release 1.0, 1 in release 1.1 and 2 in
revision 2. A column may mix revisions, and each instance answers a read of
its ID with its own revision.

The sticky flags collect the flags of every response as it is sent. A flag
set in the same cycle as a write that clears it stays set. A write to a
counter loads the written value, and a count in that same cycle is lost. An
access to any other offset, and a write to ID, completes with
``cfg_s_err`` high, changes nothing and returns zero.

While HALT is 1, neither counter counts. CMDCNT keeps its value however many
responses are sent, and MULCNT keeps its value however long the multiplier is
busy. A write to either counter still loads the written value, which the
counter then holds until HALT is cleared. Once HALT is back at 0, both
counters count on from the values they hold. HALT changes nothing else.
Commands, responses and the sticky flags go on as usual, and the mode bits
alone set the rounding mode. Every write to RMODE sets all of its bits, so
software that changes one of them writes the others back as it read them.
Software written for revision 1 writes bit 2 as it reads it there (0), and
so gets release 1.1's function on a revision 2 block. A write to RMODE that
lands in ``clk`` cycle c sets HALT for the counts of the cycles after c.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Used by
   * - ``clk``
     - 1.25 ns (800 MHz)
     - every unit and the registers above
   * - ``cfg_clk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - the configuration chain

``rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pins.
Each is synchronized inside by two flops of its own clock, so it takes
effect, and ends, two or three cycles of that clock after the pin changes.
``clk`` must run whenever ``rst_n`` is high.

- A core reset (``rst_n``) clears the sequencer, every unit, the register
  metadata and the configuration registers, HALT included. Commands
  accepted before it get no response. ``cmd_ready``, ``rsp_valid``,
  ``mem_req_valid`` and ``mem_rsp_ready`` are low while it lasts. After it
  ends, the marker read of the memory port goes first.
- A configuration reset (``cfg_rst_n``) clears the chain registers and the
  configuration port's own state. It leaves the configuration registers
  alone, so HALT and the counters keep their values. ``cfg_s_ack`` and
  ``cfg_n_req`` are low while it lasts. The chip resets a whole column and
  its master together, so an access cut by it takes effect once or not at
  all. A cut write that takes effect lands before the configuration reset
  ends.
- A configuration access that an instance claims while its core is in reset
  completes with ``cfg_s_err`` high, writes nothing and returns zero. This
  includes reads of ID. Requests for other instances pass through as usual.
  The chain side learns of a core reset through a synchronizer. An access
  claimed up to four ``cfg_clk`` cycles after ``rst_n`` falls may still
  complete normally, and one claimed up to five ``cfg_clk`` cycles after
  ``rst_n`` rises may still be refused. If ``cfg_rst_n`` is low at any time
  in those five cycles, the window ends five ``cfg_clk`` cycles after
  ``cfg_rst_n`` rises. An access is claimed at the ``cfg_clk`` edge that
  first samples ``cfg_s_req`` high.
- A configuration write that meets a core reset either lands before the
  reset, which then restores the register's reset value, or completes with
  an error. It never takes effect after the reset. This holds for a reset
  pulse of any length, including one shorter than the synchronizer into
  ``cfg_clk``, because the ``clk`` side comes out of every core reset
  refusing crossing requests until the ``cfg_clk`` side has seen the reset
  and withdrawn its request.
- A configuration read in progress across a core reset returns either the
  value before the reset or an error, never a mixture.

Test
----

``scan_en`` is 0 in functional operation. With ``scan_en`` at 1 both clocks
shift the eight scan chains from ``scan_in[i]`` to ``scan_out[i]``. Chain 0
holds the ``cfg_clk`` flops and chains 1 to 7 the ``clk`` flops.

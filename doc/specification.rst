.. ===========================================================================
.. specification.rst : Irbid-CFE block specification and plan
.. ===========================================================================

======================================
Irbid-CFE channel-factorization engine
======================================

1 Function
==========

Irbid-CFE factors the noise-regularized channel matrix of every subcarrier of
one 100 MHz carrier. For each subcarrier it takes the 8x4 channel matrix H
(eight receive antennas, four layers) from the channel estimator and returns to
the detector the upper-triangular factor R with a real, positive diagonal, so
that R^H R = H^H H + s2 I, where s2 is the noise variance of the subcarrier's
resource-block pair. R is also the R factor of the QR factorization of H
stacked over sqrt(s2) I. Each output record carries R, the reciprocals of its
diagonal and the subcarrier's tag.

Four identical slices (``cfe_slice``, instances ``u_slice0`` to ``u_slice3``,
west to east) do the arithmetic. The top level (``cfe_top``) deals subcarriers
to the slices in strict rotation, looks the noise variance up in its own SRAM,
and gathers the records back into one stream in arrival order.

The table below gives the two revisions.

======================  =============  ==============  ==========
Revision                Core clock     Period          Built by
======================  =============  ==============  ==========
Base                    983.04 MHz     1,017.25 ps     full flow
Raised                  1,013.76 MHz   986.43 ps       timing ECO
======================  =============  ==============  ==========

With C the number of Gram MAC columns (``GRAM_COLUMNS``), a slice finishes one
factorization every 40 cycles at C = 2, the delivered configuration, and every
27 cycles at C = 3. At C = 2 the four slices give 4 x 983.04 / 40 = 98.3
million factorizations per second against the 92 million that per-symbol
refactorization of a carrier needs.

2 Clocks and resets
===================

The clocks and resets are listed below. Both clocks come from the SoC clock
unit. ``axi_clk`` is ``clk`` divided by two there, and its rising edge
coincides with every other rising edge of ``clk`` at the block's pins. The
block contains no divider. Nothing is asynchronous: every path between the two
clocks is timed as a synchronous path.

============  =========  ==========================================================
Port          Dir        Description
============  =========  ==========================================================
clk           in         core clock, 983.04 MHz (1,013.76 MHz raised)
axi_clk       in         AXI4-Lite clock, clk / 2, rising edges aligned with clk
rst_n         in         core reset, synchronous to clk, active low
axi_rst_n     in         AXI4-Lite reset, synchronous to axi_clk, active low
============  =========  ==========================================================

The modes are ``func`` and ``shift``. In the functional mode ``scan_en`` is held
at 0. In the shift mode both clock ports run at 100 MHz in phase, and
``scan_en`` is 1 for shift cycles and 0 for a capture cycle.

2.1 Core reset (rst_n)
----------------------

``rst_n`` alone clears the slices, the input port, distributor, drain, output
FIFO pointers and the error flags and counters. It keeps the noise RAM
contents. While the logic behind a port is in reset the port accepts no
transfer: ``est_ready`` is low, ``det_valid`` is low, and the AXI4-Lite slave
accepts no transfer.

Assertion proceeds from the ports inward:

1. ``est_ready`` and ``det_valid`` are flops that take ``rst_n`` on the first
   clk edge that samples it low, and are low after that edge. A beat that
   completes its handshake on that edge is accepted into the skid buffer and
   cleared by the reset that follows.
2. The AXI4-Lite ready flops take ``rst_n`` on the first axi_clk edge that
   samples it low.
3. The core logic of the top level takes a copy of ``rst_n`` registered at the
   next axi_clk edge and then passed down a clk reset pipeline. The slices take
   the end of that pipeline through their own reset register.

Release proceeds from the inside out: the slices leave reset first, then the
top level's logic, and the ready signals rise last. The exact edge of each step
is given in the interface description, section "Reset timing".

The minimum low time of ``rst_n`` is 16 clk cycles. It covers the axi_clk
alignment (up to 2 cycles), the reset pipeline to the slices and the slices'
own reset register, with margin. An AXI4-Lite access that was accepted before
the slave closed completes normally: its noise RAM access is presented to the
RAM on the clk edge at which the core reset clears the noise RAM port, and the
RAM samples it on that edge.

The input port's head-tag register (``head_tag_q``) holds the tag that the
distributor compares and from which it forms the noise lookup address. Up to
release 1.2 it has no reset and keeps the last tag while the buffer is empty.
Release 1.3 clears it to 0 with the rest of the input port, on the edge that
clears the buffer pointers, so that the order of assertion above holds for
the whole port. This is release 1.3's only change of function. It is made in
metal on release 1.2's routed top, and the RTL in ``rtl/`` stays release
1.2's. The interface description, section "Reset timing", gives the edge.

2.2 AXI4-Lite reset (axi_rst_n)
-------------------------------

``axi_rst_n`` reaches only axi_clk flops. It clears the AXI4-Lite slave, whose
ready outputs go low on the first axi_clk edge that samples it low. The core
keeps running and the noise RAM keeps its contents. An access whose request has
already been handed to the clk domain completes in the noise RAM (a write
lands), and its response is discarded. The minimum low time of ``axi_rst_n`` is
2 axi_clk cycles.

3 Ports of the top level
========================

The top-level ports are listed below. ``N`` is the number of scan chains of
the top level (section 10).

======================  =====  ========  ==================================================
Port                    Dir    Clock     Description
======================  =====  ========  ==================================================
est_valid               in     clk       estimator beat valid
est_ready               out    clk       estimator beat ready (flop output)
est_data[255:0]         in     clk       one column of H (section 4.1)
est_tag[15:0]           in     clk       subcarrier tag (section 4.2)
det_valid               out    clk       detector record valid (flop output)
det_ready               in     clk       detector ready (goes only to flops)
det_data[351:0]         out    clk       output record (section 6)
s_axi_awaddr[11:0]      in     axi_clk   write address
s_axi_awvalid           in     axi_clk
s_axi_awready           out    axi_clk
s_axi_wdata[31:0]       in     axi_clk
s_axi_wstrb[3:0]        in     axi_clk
s_axi_wvalid            in     axi_clk
s_axi_wready            out    axi_clk
s_axi_bresp[1:0]        out    axi_clk   OKAY (00) or SLVERR (10)
s_axi_bvalid            out    axi_clk
s_axi_bready            in     axi_clk
s_axi_araddr[11:0]      in     axi_clk   read address
s_axi_arvalid           in     axi_clk
s_axi_arready           out    axi_clk
s_axi_rdata[31:0]       out    axi_clk
s_axi_rresp[1:0]        out    axi_clk   OKAY (00) or SLVERR (10)
s_axi_rvalid            out    axi_clk
s_axi_rready            in     axi_clk
scan_en                 in     --        scan shift enable
scan_in[N-1:0]          in     --        scan chain inputs
scan_out[N-1:0]         out    --        scan chain outputs
======================  =====  ========  ==================================================

The estimator and detector ports are flops on both sides, so no port path has
logic outside a flop. Both links are plain valid/ready streams: a transfer
takes place on a rising clk edge where valid and ready are both high. A source
holds valid and its data until the transfer.

4 Estimator link
================

4.1 Beat format
---------------

Each subcarrier arrives as four beats, one column j = 0 to 3 of H (one layer)
per beat, in order. A beat holds the eight antennas a = 0 to 7 of that column,
each a complex value of two 16-bit two's complement integers.

===================================  ===================================
Field                                Bits
===================================  ===================================
antenna a, in-phase (I)              est_data[32a+15 : 32a]
antenna a, quadrature (Q)            est_data[32a+31 : 32a+16]
===================================  ===================================

4.2 Tag
-------

The tag identifies a subcarrier. All four beats of a subcarrier carry the same
tag, and two consecutive subcarriers always carry different tags (a rule of the
link). ``est_tag[15:8]`` is the resource-block pair of the subcarrier (0 to
255) and is the noise RAM address. ``est_tag[7:0]`` is free for the estimator
(subcarrier within the pair and symbol sequence). The block compares all 16
bits for framing and copies the tag into the record.

4.3 Framing
-----------

The distributor frames the stream on the tag, not on a beat count:

* A beat whose tag differs from the subcarrier being assembled starts a new
  subcarrier as its beat 0. The partial subcarrier, if any, is cancelled, the
  CANCEL flag is set and CANCEL_COUNT is incremented.
* The fourth beat of a subcarrier commits it. Only a committed subcarrier is
  factored.
* While no subcarrier is in assembly, a beat that carries the tag of the
  subcarrier just committed is dropped, the DROP flag is set and DROP_COUNT is
  incremented. While a subcarrier is in assembly, the same beat cancels it and
  starts a new subcarrier, as any other changed tag does.
* A beat lost inside a subcarrier therefore cancels that subcarrier at the next
  tag change. A beat duplicated inside a subcarrier is taken as the next beat,
  so that one subcarrier's record is wrong, and framing recovers at the next
  tag change. The tag carries no beat index, so the block cannot detect this
  case.
* After a core reset the distributor starts with no subcarrier in assembly, so
  the leftover beats of an interrupted subcarrier start a new one, which is
  cancelled at the next tag change.

The distributor deals each subcarrier to the next slice in the rotation 0, 1,
2, 3, 0, ... and waits for that slice when it is busy rather than skip it. The
rotation advances only when a subcarrier commits. A cancelled subcarrier's
successor starts again in the same slice and overwrites the partial entry.

5 Slice interface
=================

Every signal between the top level and a slice runs from a flop to a flop with
only wire and repeaters between them. Flow control uses credits, so no ready
signal crosses the boundary within one cycle.

========================  =====  ===============================================================
Slice port                Dir    Description
========================  =====  ===============================================================
clk                       in     core clock
rst_n                     in     slice reset, active low, from the top's reset pipeline
col_valid                 in     a beat for this slice in this cycle
col_first                 in     the beat is beat 0 of a subcarrier
col_data[255:0]           in     the beat, as est_data
col_tag[15:0]             in     the subcarrier's tag
col_noise[31:0]           in     s2 of the subcarrier; valid with beat 3
col_credit                out    one-cycle pulse: one input entry has been freed
fac_ready                 in     one-cycle pulse: request for the next record
fac_valid                 out    a factor word in this cycle
fac_data[63:0]            out    the factor word
scan_en                   in     scan shift enable
scan_in[11:0]             in     scan chain inputs of the slice
scan_out[11:0]            out    scan chain outputs of the slice
========================  =====  ===============================================================

5.1 Column beats and credits
----------------------------

A slice holds 32 input entries, one subcarrier each, across its four input
banks. After reset the top level holds 32 credits for each slice. It spends
one when a subcarrier commits into that slice (its beat 3 is sent), and gains
one for each ``col_credit`` pulse. The top level sends beat 0 of a subcarrier
to a slice only while it holds at least one credit for it. Beats 0 to 3 of one
subcarrier may arrive in consecutive cycles. A ``col_first`` beat that arrives
before beat 3 of the partial subcarrier restarts that same entry.

5.2 Factor records
------------------

The top level requests records from each slice with ``fac_ready`` pulses, at
most one request outstanding for each slice. A slice answers a request with
the six words of its oldest undelivered record, word 0 first, each marked by
``fac_valid``. The words need not be in consecutive cycles. The slice holds a
request until a record is ready. Word w carries record bits [64w+63 : 64w];
word 5 carries bits [351:320] in its low half and zero in its high half.

6 Output record
===============

The detector link carries one 352-bit record per subcarrier, in the order in
which the subcarriers committed. The fields below are two's complement unless
stated otherwise. A complex entry holds I in its low half and Q in its high
half.

=================  =============  =========================================================
Bits               Field          Meaning
=================  =============  =========================================================
[15:0]             r00            R(0,0), real, never negative
[31:16]            r11            R(1,1)
[47:32]            r22            R(2,2)
[63:48]            r33            R(3,3)
[95:64]            r01            R(0,1), complex, I [79:64], Q [95:80]
[127:96]           r02            R(0,2)
[159:128]          r03            R(0,3)
[191:160]          r12            R(1,2)
[223:192]          r13            R(1,3)
[255:224]          r23            R(2,3)
[271:256]          inv0           1 / R(0,0), unsigned floating point (section 7.6)
[287:272]          inv1           1 / R(1,1)
[303:288]          inv2           1 / R(2,2)
[319:304]          inv3           1 / R(3,3)
[335:320]          tag            the subcarrier's tag
[347:336]          exponent       scale exponent e, 12-bit two's complement (-10 to 8)
[351:348]          clamp          bit k set: pivot k was not positive and was clamped
=================  =============  =========================================================

The true value of an R entry, in units of the input LSB, is the field value
times 2^(e-5). The true value of 1/R(k,k) is the inv field's value (section
7.6) times 2^(-10-e).

7 Arithmetic
============

Every number format, rounding and saturation is fixed below. The reference
model (``model/``) implements exactly this arithmetic and is bit-exact with the
RTL.

Two helper operations are used throughout:

* ``rshr(x, n)``: round half up, ``floor(x / 2^n + 1/2)``, computed as
  ``(x + 2^(n-1)) >>> n`` for n >= 1.
* ``sat(x, w)``: saturation to the w-bit two's complement range
  [-2^(w-1), 2^(w-1) - 1].

7.1 Gram matrix
---------------

For each pair i <= j of layers the slice forms

    G(i,j) = sum over a of conj(H(a,i)) H(a,j),  plus s2 when i = j

with exact integer arithmetic: Re = sum(Ia_i Ia_j + Qa_i Qa_j), Im = sum(Ia_i
Qa_j - Qa_i Ia_j). The diagonal is real and at most 2^34 + 2^32 - 1, so the
entries are held in 36-bit two's complement. s2 is an unsigned 32-bit integer
in the same unit (input LSB squared).

7.2 Block scaling
-----------------

Let D be the largest diagonal entry and n the number of bits of D (n = 0 for
D = 0). The scale exponent is

    e = ceil((n - 20) / 2), which lies between -10 and 8.

Every real value x of G becomes x' = x >>> 2e (arithmetic shift, rounding
toward minus infinity) for e >= 0, and x' = x << (-2e) for e < 0. All x' are
then at most 2^20 in magnitude (the diagonal entries below 2^20) and are held
as 22-bit two's complement working values. The imaginary part of a diagonal entry is zero and is not stored.

7.3 Factorization
-----------------

With G' the scaled matrix, the slice computes R' with R'^H R' = G' 2^20, that
is R' = 2^10 R(G'), by the column-oriented Cholesky recursion. For k = 0 to 3:

1. Pivot d = G'(k,k). If d <= 0, d is replaced by 1 and clamp bit k is set.
2. Inverse square root of d (section 7.4): mantissa y and shift s.
3. R'(k,k) = sat(rshr(d y, 16 - s), 22).
4. For j > k: R'(k,j) = sat(rshr(G'(k,j) y, 16 - s), 22), on I and Q apart.
5. For k < i <= j: G'(i,j) = sat(G'(i,j) - rshr(conj(R'(k,i)) R'(k,j), 20), 22),
   on I and Q apart. For i = j only the real part is formed, and the product is
   the squared magnitude of R'(k,i).

The step order of section 8 is part of the arithmetic: it fixes which
intermediate values each step reads.

7.4 Inverse square root
-----------------------

For a pivot 1 <= d < 2^20:

1. Normalize: s is the largest integer in 0 to 9 such that m = d << 2s is
   below 2^20. Then 2^18 <= m < 2^20.
2. Index i = m[19:12] (64 to 255) and fraction f = m[11:0].
3. Table: seed(i) = round(2^16 / sqrt(i / 256)) for i = 64 to 256, rounded
   half up, and slope(i) = seed(i) - seed(i+1) for i = 64 to 255.
4. y = seed(i) - rshr(slope(i) f, 12), an 18-bit unsigned value in
   [2^16, 2^17].

Then 2^10 / sqrt(d) = y 2^(s-16) to within the table's error. The table is
generated by ``model/gen_isr_table.py``, which writes both the model's table
and the RTL's ROM.

7.5 R fields
------------

Each R' value is rounded to 16 bits as sat(rshr(R', 5), 16). The diagonal
fields are never negative. A pivot of 2^20 - 32 or more gives a diagonal of
32,768 after rounding, which saturates to 32,767 (an error of one LSB).

7.6 Reciprocal diagonal fields
------------------------------

inv_k holds s in bits [15:12] and the mantissa q = min(rshr(y, 5), 4095) in
bits [11:0]. Its value is q 2^(s-11). A pivot whose normalized m (section 7.4)
is at most 2^18 + 66 gives rshr(y, 5) = 4,096, which is held at 4,095. These
are 97 pivots, the powers of four and a clamped pivot among them. With the
scale of section 6, 1/R(k,k) in input units is
q 2^(s - 11) 2^(-10-e) = q 2^(s - 21 - e).

8 Slice architecture
====================

A slice is a pipeline of five units.

========================  ===================================================================
Unit                      Function
========================  ===================================================================
Column landing            Writes beat j into input bank j (fakeregfile_128x64) as four words,
                          antennas 2w and 2w+1 in word w, at entry address 4e + w. Holds the
                          tag and s2 of each entry in a 32-entry side table.
Gram MAC array            C complex multiply-accumulate lanes forming the ten entries of G,
                          then block scaling (section 7.2).
Cholesky engine           Ten slots of working registers visited in rotation, the
                          inverse-square-root unit and the complex scale-and-update unit.
Factor banks              Two fakeram7_128x64 holding finished records, six words each.
Factor port               Answers the top level's requests (section 5.2).
========================  ===================================================================

8.1 Column landing
------------------

A beat arriving at bank j is written word 0 first, one word a cycle, from a
holding register. A beat that arrives while its bank is still writing an
earlier beat of a cancelled subcarrier restarts the bank's sequence. An entry
becomes visible to the Gram array once all sixteen words of its subcarrier are
written. The Gram array reads only committed entries, and the landing never
writes a committed entry that has not been released, so an input bank write
and a Gram read never meet on one address.

8.1.1 Landing timing
~~~~~~~~~~~~~~~~~~~~

The slice registers every input port and its reset. A beat presented on
``col_*`` in cycle P is held in the beat register in cycle T = P + 1. In T the
landing writes word 0 of the beat into input bank j (j is the beat's index
since the last ``col_first``) at address 4e, where e is the entry in assembly.
Words 1 to 3 follow from a shift register in T + 1 to T + 3. A beat for a bank
that is still writing restarts that bank's sequence, which only happens after a
cancellation. A beat other than beat 0 with no subcarrier in assembly is
ignored.

Beat 3 commits the entry in T: the tag and ``col_noise`` are written into the
32-entry side table and the assembly moves to the next entry. The commit is
delayed three cycles, so the entry is offered to the Gram array from T + 4,
the cycle after bank 3 writes its last word.

8.2 Gram MAC array
------------------

At C = 2 one cycle reads word w of banks i and j and forms the two products of
antennas 2w and 2w+1 for entry (i,j): 40 cycles per subcarrier. The diagonal
entries are formed first, so the scale exponent is known before the
off-diagonal entries complete. At C = 3 the schedule takes 27 cycles and holds
operand words across cycles. An entry is released (``col_credit``) once its
last word has been read. The Gram array starts a subcarrier only when a record
place is reserved in the factor banks, so a started factorization can always
be written out.

8.2.1 Gram schedule and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Gram array starts a subcarrier when a committed entry is waiting, fewer
than 42 records are reserved or stored in the factor banks, and at most one
earlier subcarrier has not yet been taken by the Cholesky engine. The start
reserves a record place, takes the entry's tag and s2 from the side table, and
issues schedule row 0 in the next cycle S. With an entry committed in T and the
array idle, S = T + 5. A subcarrier that is ready when the last row of the
previous one issues starts in the next cycle, so subcarriers follow each other
every 40 cycles at C = 2 and every 27 cycles at C = 3.

Row r of the schedule passes the stages below.

=======  ============  ===================================================
Stage    Cycle         Work
=======  ============  ===================================================
0        S + r         bank reads issued
1        S + r + 1     read data registered into the operand slots
2        S + r + 2     lane operands selected and registered
3        S + r + 3     partial products of each lane (16 x 8 bits)
4        S + r + 4     lane product conj(a) b, 33 bits
5        S + r + 5     accumulation, 36 bits, s2 at the start of a diagonal
6        S + r + 6     flush: diagonal stored, off-diagonal scaled and stored
=======  ============  ===================================================

At C = 2 row r reads word r mod 4 of both banks of entry r div 4 and the two
lanes form antennas 2w and 2w + 1 into one accumulator. The entries are taken
in the order G00, G11, G22, G33, G01, G02, G03, G12, G13, G23, so the last
diagonal is complete after row 15.

At C = 3 each lane owns one accumulator and one entry at a time. The table
below gives the 27 rows.

==========  =====================  ============  ============  ===============================
Rows        Lane 0                 Lane 1        Lane 2        Bank reads
==========  =====================  ============  ============  ===============================
0 - 7       G00, antenna r         G11           G22           banks 0 to 2 in even rows
8 - 10      G33                    G33 (part)    G33 (part)    bank 3, word 1 already in row 7
11 - 18     G01, antenna r - 11    G12           G23           all banks in odd rows
19 - 26     G02, antenna r - 19    G13           G03           all banks in odd rows
==========  =====================  ============  ============  ===============================

In rows 8 to 10 bank 3 holds two words in the operand slots, and the parts of
G33 formed by lanes 1 and 2 are added to that of lane 0 at the flush. The last
diagonal is complete after row 10. The operand slots take 320 flops at C = 3
and 256 at C = 2.

The scale exponent follows from the bit length of the OR of the four diagonal
entries, one cycle after the last diagonal flush, and each off-diagonal entry
is scaled as it is flushed. After the flush of the last row (S + ROWS + 5) the
working store is full. It moves to the load register in the next cycle if that
register is free, and ``load_valid`` is high from S + ROWS + 7 until the engine
takes the matrix.

The entry is released with the last bank read, in row 39 at C = 2 and row 25 at
C = 3. ``col_credit`` is high for one cycle in the next cycle, S + 40 or
S + 26.

8.3 Cholesky engine
-------------------

Ten slots hold one subcarrier each. The engine visits slot t mod 10 in cycle
t. In its cycle a slot either loads a new scaled matrix, issues its next
instruction, or hands its finished record to the factor banks. Every
instruction passes the same ten pipeline stages at the same offsets, so no two
instructions ever meet on a unit, every slot has the same latency, and records
leave in load order.

=====  ====================================================================  ======
Stage  Work                                                                  Cycles
=====  ====================================================================  ======
1      Operand select from the slot, leading-zero normalization of d          1
2      Table lookup of seed and slope                                        1
3-4    Interpolation multiply                                                2
5      Add, giving y and s                                                   1
6-7    Scale of the next entry (three real multipliers)                      2
8-9    Product or squared magnitude (four real multipliers)                  2
10     Subtract from the target entry and write to the slot                  1
=====  ====================================================================  ======

The program below is fixed. An instruction that needs no inverse square root
passes those stages unchanged and uses the row's stored y and s.

======  ============================  =====================  ===========================
Step    Inverse square root, scale    Product                Update
======  ============================  =====================  ===========================
1       ISR(G00): R00, R01            conj(R01) R01          G11
2       scale R02                     conj(R01) R02          G12
3       scale R03                     conj(R01) R03          G13
4       --                            conj(R02) R02          G22
5       --                            conj(R02) R03          G23
6       --                            conj(R03) R03          G33
7       ISR(G11): R11, R12            conj(R12) R12          G22
8       scale R13                     conj(R12) R13          G23
9       --                            conj(R13) R13          G33
10      ISR(G22): R22, R23            conj(R23) R23          G33
11      ISR(G33): R33                 --                     --
======  ============================  =====================  ===========================

The column step (a diagonal through the inverse square root, scaling of the
next entry, subtraction of its square from the next pivot and write-back) takes
exactly ten cycles, which is the budget set by the ten-slot interleave.

8.3.1 Slot registers
~~~~~~~~~~~~~~~~~~~~

The ten slots are held in a rotating register file of ten positions. The slot
whose turn it is sits at position 0. In the next cycle it moves to position 9,
and then down by one position each cycle until it reaches position 0 again ten
cycles later. The slot of the instruction in stage j is therefore at position
(11 - j) mod 10, so each stage reads its operands from a fixed position and
the engine has no slot multiplexer. Only two moves change a slot. A new matrix
is loaded in the move from position 0 to position 9, and the write-back of
stage 10 is merged into the move from position 1 to position 0. The two write
ports never act on one slot in one cycle, because a slot's write-back lands in
the cycle before its next turn and only a free slot loads.

Each slot holds the fields below (467 bits). The step counter is the only
field that is reset.

=============  =====  ==========================================================
Field          Bits   Contents
=============  =====  ==========================================================
word 0 to 3    4x22   G'(k,k), overwritten by the update and then by R'(k,k)
word 4 to 15   12x22  complex entry c = 01, 02, 03, 12, 13, 23: real part in
                      word 4 + 2c, imaginary part in word 5 + 2c, as at the
                      load port, overwritten by the update and then by R'
mantissa       18     y of the row last taken through the inverse square root
shift          4      s of that row
inverse 0-3    4x16   inv field of each row (section 7.6)
tag            16     load_tag
exponent       5      load_exponent
clamp          4      clamp bit of each pivot, cleared at load
step           4      0 free, 1 to 11 next instruction, 12 record ready
=============  =====  ==========================================================

8.3.2 Turns and latency
~~~~~~~~~~~~~~~~~~~~~~~

In its turn a slot does exactly one of three things, chosen by its step. A
free slot drives ``load_ready`` and takes the matrix if ``load_valid`` is high.
A slot at step 1 to 11 issues that instruction. A slot at step 12 hands off
its record and becomes free. The timing of one subcarrier, counted from the
cycle t in which its matrix is taken, is given below.

=================================================  ==============
Event                                              Cycle
=================================================  ==============
matrix taken (``load_valid`` and ``load_ready``)   t
instruction n enters stage 1                       t + 10n
instruction n writes back (end of stage 10)        t + 10n + 9
``record_valid`` with the record                   t + 120
first cycle in which the slot can load again       t + 130
=================================================  ==============

Every record thus leaves exactly 120 cycles after its matrix was taken.
Records leave in load order and keep the spacing of their loads. With all ten
slots in use the engine takes one matrix every 13 cycles on average.
``load_ready`` is high only in the turn of a free slot, and ``load_ready`` and
``record_valid`` are low in every cycle in which ``rst_n`` is low.
``record_data`` is formed from position 0 through the rounding of section 7.5
and is valid only in the cycle in which ``record_valid`` is high.

A reset frees every slot and empties the pipeline. Records of matrices that
were taken before the reset are lost.

8.3.3 Pipeline stages
~~~~~~~~~~~~~~~~~~~~~

Every instruction passes the ten stages below. The position column gives the
slot position from which a stage reads. A stage that has no work for an
instruction still holds it for one cycle, and its result is not written.

=====  ========  ===============================================================
Stage  Position  Work
=====  ========  ===============================================================
1      0         pivot d = word k, clamped to 1 if not positive, and its
                 normalization m = d << 2s
2                table lookup of seed and slope at m[19:12]
3                slope times the fraction m[11:0], split at fraction bit 6
4                sum of the two halves and rounding by 12
5      6         y = seed - correction, choice of the scale factor, and the
                 scale operands (pivot and entry)
6                three scale products, each operand split at bit 11
7      4         sum, rshr by 16 and saturation, and the left operand of the
                 product
8                four real products, right operand split at bits 7 and 14
9                sum of the parts and rshr by 20
10     1         subtraction from the target entry, saturation and write-back
=====  ========  ===============================================================

The scale factor of stage 5 is y << s. A step with an inverse square root
takes the y and s just computed, and a scale step without one takes the row's
stored y and s. A step with a product only takes the factor 2^16 with s = 0,
which passes its right operand through the scale unit unchanged, so the
product always takes its right operand from the scale unit. Because the factor
holds y << s, rshr(x y, 16 - s) is formed as rshr(x (y << s), 16) with a fixed
rounding point. In a diagonal step the left operand is the entry just scaled
and the product is its squared magnitude.

A step with an inverse square root writes R'(k,k), y, s, the inv field and the
clamp bit of row k. A scale step writes R'(k,j), and every step with a product
writes its updated target entry. All of these land in the one write-back of
stage 10.

8.3.4 Assertions
~~~~~~~~~~~~~~~~

The engine carries assertions for simulation that check the items below.

* Slot t mod 10 has its turn in cycle t.
* The instruction in every stage is that of the slot whose turn was that many
  cycles before, so no two instructions share a stage or a slot.
* Stages 5, 7 and 10 read the positions of their own slot, and stage 10 writes
  back to the slot that issued nine cycles before.
* A turn loads, issues or hands off, never two of these, and a record leaves
  in the cycle after its last instruction has written back.
* Every pivot that is not clamped is below 2^20.

8.4 Factor banks
----------------

The two banks form one buffer of 42 records: record r goes to bank r mod 2 at
words 6 (r div 2 mod 21) to that plus 5. A bank has one port. Where a record
write from the engine and a read for the factor port meet on one bank in one
cycle, the write goes first and the read is issued in the next free cycle.

8.4.1 Factor port timing
~~~~~~~~~~~~~~~~~~~~~~~~

A record from the engine in cycle R is registered and written into bank
r mod 2 at words 6 (r div 2 mod 21) to that plus 5, one word a cycle from
R + 1 to R + 6. Word 5 is written with zeros in its high half. The record
counts as stored from R + 8. While a bank is written the port's reads of that
bank wait, and reads of the other bank go on.

A ``fac_ready`` pulse in cycle Q is registered in Q + 1 and held until a record
is stored. With a record stored, the port reads word 0 in Q + 3, or in R + 9 if
the request was waiting for the record, and ``fac_valid`` is high with word 0
in Q + 5 or R + 11, followed by words 1 to 5 in the next cycles unless a record
write to the same bank intervenes. The record's place counts as free from the
second cycle after its word 5 is read.

8.5 Latency and rate
--------------------

In the unit testbench, with the Gram array idle and a request waiting, the
first factor word left the slice 183 cycles (C = 2) and 170 cycles (C = 3)
after the clock edge that took beat 3 into the slice, in Verilator. Of these,
the first word leaves 131 cycles after ``load_valid`` rises. With entries
waiting, consecutive subcarriers released their entries exactly 40 and 27
cycles apart.

9 Top level
===========

=====================  ======================================================================
Unit                   Function
=====================  ======================================================================
Input port             Two-entry skid buffer on est_*. est_ready is a flop output.
Distributor            Frames subcarriers on the tag (section 4.3), deals them to the slices,
                       looks up s2 and tracks credits.
Noise RAM              fakeram7_256x32 holding s2 for each resource-block pair.
Drain                  Requests records from the slices in the same rotation and writes word
                       w of record n into output bank w at address n mod 64.
Output FIFO            Six fakeregfile_64x64 read in parallel: 64 records.
Output port            Two-entry skid buffer of 352 bits driving det_*.
AXI4-Lite slave        On axi_clk: noise RAM window, flags and counters.
=====================  ======================================================================

9.1 Noise RAM port
------------------

The noise RAM has one port, shared by the distributor's lookups and AXI4-Lite
accesses. Where both request the port in one cycle, the AXI4-Lite access goes
first and the lookup is issued in the next cycle. A lookup of the same address
as an AXI4-Lite write in the same cycle therefore reads the new value. AXI4-Lite
accesses are at least eight clk cycles apart, so a lookup waits at most one
cycle.

9.2 Flags and counters
----------------------

Every flag and counter lives in the clk domain, so single-cycle events on
either clk phase and events in adjacent cycles are all counted. The AXI4-Lite
slave reads them through a clk-domain snapshot that is stable across the axi_clk
edge that samples it. A clear from the AXI4-Lite side is passed as a registered
request, and acts exactly once.

10 Scan
=======

Flops are replaced by scan flops after the floorplan and stitched by location
after a first global placement. No chain holds more than 1,000 flops or mixes
clk and axi_clk flops, and clock gates take ``scan_en`` on their test enable.
A slice has 12 chains (``scan_in[11:0]``), because its 10,748 flops need at
least 11 chains of 1,000. The top level has N = 56 chains: chains 12i to
12i+11 pass straight through to slice i, chains 48 to 54 hold the top's own clk
flops and chain 55 its axi_clk flops. In the RTL the scan outputs
are driven low; the layout drives them.

11 Memories
===========

All 31 macros are the kit's fake SRAMs. Their views are typical only, so timing
derates them by 10%, and every timing and power figure that rests on them is an
estimate. The project writes its own simulation model of each (``sram/``).

=======================  ==============  =====  ===============  ==================
Macro                    Size (um)       Count  Ports            Use
=======================  ==============  =====  ===============  ==================
fakeregfile_128x64       8.36 x 33.6     16     1R1W, bit mask   input banks
fakeram7_128x64          16.72 x 21.6    8      one port         factor banks
fakeregfile_64x64        8.36 x 28.0     6      1R1W, bit mask   output FIFO
fakeram7_256x32          8.36 x 42.0     1      one port         noise RAM
=======================  ==============  =====  ===============  ==================

The behaviour of the models is given below. All pins are active high and are
sampled on the rising clock edge.

* fakeram7_*: when ``ce_in`` and ``we_in`` are high, ``wd_in`` is written to
  ``addr_in``; when ``ce_in`` is high and ``we_in`` low, ``rd_out`` takes the
  word at ``addr_in``. ``rd_out`` holds its value otherwise.
* fakeregfile_*: when ``wen_in`` is high, the bits of ``wdata_in`` whose
  ``wmask_in`` bit is 1 are written to ``waddr_in`` on ``wclk``; when
  ``ren_in`` is high, ``rdata_out`` takes the word at ``raddr_in`` on
  ``rclk``. A read of the address being written in the same cycle returns the
  old word; the design never does this.

The design reaches each macro through a wrapper, so a change of memory
touches one file. The wrapper ports are listed below.

====================  ====================================================================
Wrapper               Ports
====================  ====================================================================
cfe_regfile_128x64    clk, wr_en, wr_addr, wr_mask, wr_data, rd_en, rd_addr, rd_data
cfe_regfile_64x64     clk, wr_en, wr_addr, wr_mask, wr_data, rd_en, rd_addr, rd_data
cfe_ram_128x64        clk, en, wr_en, addr, wr_data, rd_data
cfe_ram_256x32        clk, en, wr_en, addr, wr_data, rd_data
====================  ====================================================================

12 AXI4-Lite registers
======================

The register map is below. Addresses are byte addresses; every register is 32
bits wide.

===============  ==============  ======  ==============================================================
Address          Name            Access  Description
===============  ==============  ======  ==============================================================
0x000 - 0x3FC    NOISE[p]        RW      s2 of resource-block pair p = addr[9:2], unsigned
0x400            STATUS          RW1C    bit 0 CANCEL, bit 1 DROP, bit 2 CLAMP; other bits read 0
0x404            CANCEL_COUNT    RW      partial subcarriers cancelled (write: clear)
0x408            DROP_COUNT      RW      beats dropped as repeats of a committed tag (write: clear)
0x40C            RECORD_COUNT    RW      records sent on the detector link (write: clear)
0x410            CLAMP_COUNT     RW      records with at least one clamp bit (write: clear)
===============  ==============  ======  ==============================================================

Counters are 32 bits and wrap. A read has no side effect. Address bits [1:0]
are ignored. A write to STATUS acts on bit 0 to 2 only when ``s_axi_wstrb[0]``
is set, and a write to a counter clears it when any strobe bit is set. A write
with no strobe bit set to these registers has no effect and is answered
OKAY. A write to NOISE with ``s_axi_wstrb`` other
than 4'b1111 is not performed and is answered SLVERR, because the noise RAM has
no byte mask. An access to any other address is answered SLVERR, a read
returns zero, and a write has no effect. A write to a counter clears it; where
the clear and an event meet in one cycle, the counter reads 0 afterwards and
the event is lost. A W1C write to STATUS and a flag event in the same cycle
leave the flag set.

The slave handles one access at a time. It accepts a write when
``s_axi_awvalid`` and ``s_axi_wvalid`` are both high, with ``awready`` and
``wready`` high together. Where a write and a read are both presented in one
cycle, the write is taken first.

13 Timing
=========

Setup is signed off at the SS corner (0.63 V, 100 C) and hold at the SS and FF
corners, with 5% on-chip variation on cells and nets, 10% on the SRAM macros
(whose views are typical only), and a clock uncertainty of 30 ps for setup and
8 ps for hold. The port budgets are external delays, given as shares of the
port's clock period and counted from the mean clock arrival at the port
registers. They are listed below.

===============================  ======  ==========  ===========  ============
Ports                            Share   Clock       Base (ps)    Raised (ps)
===============================  ======  ==========  ===========  ============
est_data, est_tag, est_valid in  40%     clk         407          395
est_ready out                    45%     clk         458          444
det_data, det_valid out          45%     clk         458          444
det_ready in                     50%     clk         509          493
s_axi_* in and out               50%     axi_clk     1,017        986
rst_n in                         50%     clk         509          493
axi_rst_n in                     50%     axi_clk     1,017        986
every port, shift mode (10 ns)   40%     both        4,000        4,000
scan_en, functional mode         static  clk         held at 0    held at 0
===============================  ======  ==========  ===========  ============

clk and axi_clk reach the block on separate pins. The integration notes bound
the skew between them at the pins to 10 ps, and the constraints add those
10 ps to the setup and hold uncertainty of every path between the two clocks.

Paths between the top level and a slice run from a flop to a flop. A slice's
ports are budgeted at 60% of the period outside the slice and 40% inside, and
the flat timing run over both levels is the judge. LVT is the base threshold,
and SLVT is limited to 35% of the cells of each level.

The raised revision takes 31 ps from every path after the base database is
frozen, and its ECO may change at most 4% of a level's cells. The RTL is
therefore pipelined for the raised period (986.43 ps). The slice must meet
986.43 ps after placement and timing repair before the RTL is frozen, or the
eight-cycle form of the diagonal loop (the squared magnitude formed beside the
inverse square root) is adopted.

14 Floorplan
============

The die is a rectangle near 2.2:1. The plan's first estimate, from about
4,500 scan flops and 25,500 other cells a slice at 53% utilization, gave a
slice of about 86 x 138 um and a die of about 395 x 180 um. The outline below
follows instead from the measured slice: 37,386 cells and 10,748 flops after
synthesis, 6,092 um2 of cells and 1,944 um2 of macros, which set a slice core
of 101.304 x 162.810 um at 52.9% and a slice of 103.464 x 164.970 um.

================  ==================================  ========================================================
Region            Size (um)                           Contents
================  ==================================  ========================================================
Die               465.264 x 217.080                   aspect ratio 2.14
North margin      full width, 6.03 high               east-west top routing (scan_en, rst_n)
Slice row         four slices of 103.464 x 164.970    u_slice0 to u_slice3 west to east, channels of 10.008
South strip       full width, 46.08 high              input port and distributor (west), drain, output banks
                                                      and output port (east)
West column       16.128 wide                         AXI4-Lite slave and noise RAM near the north edge
================  ==================================  ========================================================

The width is 16.128 + 4 x 103.464 + 3 x 10.008 plus a 5.256 um east margin,
and the height 6.03 + 164.97 + 46.08 um. The south strip was first planned at
36 um. The output banks block M1 to M4 over 28 um of its height, and the
strip's east-west buses then overflowed global routing by 10,205 tracks; at
46 um the overflow fell to 503 tracks and, after the banks were spread over
the east half, to 5.

The estimator pins take the west half of the south edge and the detector pins
the east half. The estimator pins run antenna-major with I and Q bits
interleaved (I bit 0, Q bit 0, I bit 1 and so on), antenna 0 at the west end.
The detector pins follow the record's field order with each complex entry's I
and Q bits interleaved. The estimator handshake and tag pins (est_tag,
est_valid, est_ready) follow the estimator data at its east end, and the
detector handshake (det_valid, det_ready) precedes the detector data, so both
handshakes lie near the middle of the south edge. The AXI4-Lite pins, axi_clk and axi_rst_n lie on the
north edge above the west column, clk and rst_n near the middle of the north
edge, and the scan pins on the north edge above the slices they serve.

Each slice takes col_*, fac_*, clk and rst_n on its south edge and its scan
ports on its north edge. Inside a slice the input banks sit in the south-west,
the factor banks in the south-east and the Gram array between them, with the
Cholesky slots and units in the north half. Every macro has its pins on one
vertical edge on M4 and is placed with that edge toward its logic.

Slices route on M1 to M6 and keep their supply straps at M6 or below. The top
level routes signals up to M7 and crosses the slices on M7 only. M7 runs north
to south, so no top net crosses a slice east to west: the north margin and the
south strip carry every east-west top net.

The top level's clock tree runs from clk down the channel between u_slice1 and
u_slice2 into the south strip and balances the slices' insertion delay against
the top's own flops.

The routed slice of run 033 is pictured below, north up, with its six SRAMs
in orange and its standard cells in blue. The four input banks of the landing
stand in the south-west corner, the two factor banks in the south-east, and
the Gram array and the Cholesky engine fill the rest.

.. image:: ../runs/033_slice_floorplan.png
   :width: 480
   :alt: routed cfe_slice with its SRAMs

15 Power grid
=============

The 3% static drop allowed per rail is shared out between the levels, because
their drops add: 1.0% in each slice and 2.0% at the top. The grid is frozen for
the raised revision while power rises by about 3%, so the base closes at 0.95%
in a slice and 1.90% at the top at most. Every SRAM counts as 4 mW. The top's
grid joins the slices' M6 straps from M7 and is fed at points no more than
50 um apart, at the pitch of the SoC grid above it, never over whole straps.

The following table lists each level's grid in release 1.1.

=====  =============================  ===========================================
Level  Layer                          Straps
=====  =============================  ===========================================
slice  M1, M2                         rails on every row
slice  M5                             0.120 um pairs at a 5.40 um pitch
slice  M5 over the banks              0.216 um pairs at a 2.70 um pitch
slice  M6 (supply pins)               0.416 um pairs at a 5.40 um pitch
top    M1, M2, M5                     as the slice
top    M6                             0.288 um pairs at a 5.40 um pitch
top    M7                             0.544 um pairs at a 2.16 um pitch
=====  =============================  ===========================================

Each pair holds a VDD and a VSS strap 0.096 um apart on M5 and M6 and
0.536 um apart on M7. The top's M7 straps cross the slices whole, and V6
arrays of 5 by 7 cuts at a 0.078 um pitch join them to every slice pin they
cross, 1,425 arrays of each net over each slice. Release 1.0 had one 0.288 um
M6 pair every 10.80 um, with 712 arrays of 4 by 7 cuts.

The banks carry their supply on M4 bars 0.096 um tall and have no bars in
their layouts. The vias from the banks' M5 straps therefore stand alone on
M4, and their landings are drawn 0.092 um tall, because an M4 width that is
an even multiple of 0.024 um breaks the design rules.

The top is fed where five rows 43.416 um apart (y = 21.708 to 195.372 um)
cross its M7 straps, 1,070 points of each net. Every point lies on a strap of
its own net (``flow/cfe_top/check_floorplan.py``).

The sign-off command's drop analysis takes a slice's whole current at the
middle of each of its M6 pins, that is in one column at the slice's centre,
where the pins and the few M7 straps nearest the centre carry it. The drop
figures of both revisions under that analysis are listed below (runs 032 and
033), as VDD / VSS.

=========================  ================  ================  =========
Drop                       Base              Raised            Share
=========================  ================  ================  =========
Slice, its pins ideal      0.43% / 0.48%     0.45% / 0.49%     1.0%
Top, from the feed points  1.18% / 1.19%     1.20% / 1.22%     2.0%
=========================  ================  ================  =========

At the worst slice the top's VDD drop of 8.26 mV divides into 4.67 mV along
the slice's M6 pins, 0.26 mV in V6 and 3.33 mV in the top's M7 straps (run
032, ``flow/cfe_top/ir_split.py``). Release 1.0 lost 10.22, 0.42 and 7.71 mV
there and read 2.62%. Two pins of each net every 5.40 um halved both the pins'
share and the straps', because the current enters twice as many straps
through twice as many arrays. Narrow M7 straps added between the top's straps
over the slices took only 0.03 points more and most of M7 over the slices, so
they were not kept (run 032). A slice in silicon draws its current across the
whole width of its straps. The project's distributed check (``make
top-ir-distributed``) shares each slice's power over 24 columns of its straps
and reads 0.11% at the slice pins, 0.59% with the slice's own drop, and 1.09%
at the top's SRAMs at the base (run 032).


16 Spare cells and metal-only changes
=====================================

From release 1.2 on, both levels carry spare gates, so that a late change of
function can be made in metal alone on the routed database of each revision.
Every cell of that database then keeps its master and place, fill and taps
included, and only wires, vias and the connections of spare cells change.

16.1 Spare groups
-----------------

A spare group holds the 20 RVT cells listed below, all of masters that the
layout allows (none of x1p or xp strength, whose pin access is poor). One
TIELOx1 ties every signal input of the group, 37 pins, the flops' D and CLK
included, on the group's own net. Outputs stay open, so a spare flop loads no
clock net and no spare is in a scan chain.

===============  =====  ==============================
Master           Count  Inputs on the tie net
===============  =====  ==============================
AND2x2           4      8
OR2x2            2      4
NAND2x1          2      4
NOR2x1           2      4
INVx2            2      2
BUFx4f           2      2
XOR2x1           1      2
AOI22x1          1      4
OAI21x1          1      3
DFFHQNx1         2      4 (D and CLK)
TIELOx1          1      --
===============  =====  ==============================

A group is named ``spare_C_T`` by its column and tier on the grid, its cells
``spare_C_T_KIND_I`` (for example ``spare_10_1_and2_3``), its tie cell
``spare_C_T_tie`` and its tie net ``spare_C_T_low``.

16.2 Grid
---------

The groups lie on a regular grid of tiles over each level's core, found by
query after global placement and before detailed placement. Each tile that has
room for a group in two adjacent rows, clear of the macros' row cut-outs and
of the excluded regions, gets one group at the free point nearest its centre,
and detailed placement then legalizes it. The grid is fixed before any change
is designed, and no group is placed for a known change. The groups are laid
after the scan stitch and are held as dont_touch, so repair, resizing,
buffering, the clock tree and the timing ECO rounds leave them alone.

The following table gives the grid of each level.

=======  =====  ========================================================  =========================================================
Level    Pitch  Covers                                                    Avoids
=======  =====  ========================================================  =========================================================
slice    15 um  the whole standard-cell area                              the SRAMs and their 2 um keep-outs
top      20 um  the south strip, the west column and the north margin     the slices and their channels (the slice row grown by
                                                                          2 um); the strip's band between the output banks and the
                                                                          slices, from the banks' mid-height up
=======  =====  ========================================================  =========================================================

The band's logic spills down between the banks' upper halves, so the top's
exclusion starts at the banks' mid-height. With the band's own edge at the
banks' top, 86 groups were laid and global routing overflowed by 11 tracks in
the band (run 035).

16.3 Size
---------

The spares add one tie net a group. The sign-off command counts cells in the
synthesized netlist, which holds no spares, so the cell ceilings, the
starting utilization and the outline goal stand. The figures below are those
of the routed release 1.2 databases (run 035). Utilization is the placed
standard-cell area, fill and decap left out, over the area of the rows.

=====  ======  =====  =========  ===================  ======================
Level  Groups  Cells  Area       Share of cell area   Utilization
=====  ======  =====  =========  ===================  ======================
slice  71      1,420  162.5 um2  2.09%                54.5% to 55.6% of rows
top    77      1,540  176.3 um2  4.69%                14.9% to 15.7% of rows
=====  ======  =====  =========  ===================  ======================

The slice gains 1.16 points of utilization, more than the one point that the
plan allowed, because its grid gives 71 groups where about 70 were planned
and its cells take 2.1% of the cell area. The top gains 0.73 points.

16.4 Metal-only changes
-----------------------

A change of function after release 1.2 is made as follows.

1. The change is written as RTL and testbench edits in a patch under
   ``eco/``. rtl/, the flow scripts and release 1.2's netlists stay as they
   are.
2. make rebuilds release 1.2's four databases from rtl/ and the scripts and
   compares their netlist, DEF and GDS hashes with release 1.2's record
   (``eco/release_1_2.sha256``) before any metal script runs.
3. make applies the patch to a copy and synthesizes it with the top's own
   settings, so that the registers keep their names, and proves that netlist
   equal to the patched RTL.
4. A script of plain layout commands finds the changed registers, their
   clock gates and the nets they need by query, connects the nearest free
   spares of the masters needed, routes the changed nets alone with every
   other net's wiring held fixed, and writes the database, DEF, GDS and
   netlist. It adds, removes, moves and resizes no cell.
5. Each revision is proved equal to the patched RTL, its wiring is compared
   with release 1.2's (only the listed nets may differ), its spares are
   checked against release 1.2's, and it is signed off with the base layers
   frozen against its release 1.2 database.

A spare flop used by a change takes the leaf net of its own clock nearest to
it on its CLK pin. A gate behind a clock gate needs the gate's enable changed
too, as in release 1.3.

16.5 Release 1.3
----------------

Release 1.3 clears the input port's head-tag register (section 2.1) on
core_reset. The register's 16 flops sit behind three clock gates that share
one enable, and those gates clock nothing else. The change therefore gives
each flop's D an AND2 with the inverted core reset and the gates' enable an
OR2 with the core reset, 16 AND2 and one OR2 spare on each revision. The
inverted and the true core reset are taken from the nearest copies in the
reset's buffer tree. The flops with the least setup slack choose their AND2
first, each the one that adds the least wire between its data's driver and
the flop. The figures are in runs 036 and 037.

.. ===========================================================================
.. interface.rst : behaviour at the ports and registers of cfe_top
.. ===========================================================================

===================================
Irbid-CFE interface description
===================================

``cfe_top`` takes channel matrices on the estimator link, returns one 352-bit
record per committed subcarrier on the detector link, and is configured over
an AXI4-Lite slave. This document gives what a testbench sees at these ports
cycle by cycle. Port names, record and beat formats and the arithmetic are
those of the block specification (sections 3, 4, 6 and 7).

1 Clocks and edge numbering
===========================

Every port is sampled on the rising edge of its clock. ``axi_clk`` is ``clk``
divided by two with aligned rising edges, so every other clk edge is also an
axi_clk edge. In this document clk edges are counted in clk cycles. Where a
rule starts from an AXI4-Lite event, the event's axi_clk edge is also a clk
edge and is written A, so that A + 2 is the next axi_clk edge.

A signal that a flop changes on edge n is said to change "after n", and is
first seen by the other side on edge n + 1.

2 Estimator link
================

2.1 Handshake
-------------

A beat is transferred on a clk edge where ``est_valid`` and ``est_ready`` are
both high. The estimator must hold ``est_valid``, ``est_data`` and ``est_tag``
until the transfer. ``est_ready`` is a flop and may be high while
``est_valid`` is low.

The input port is a two-entry buffer. ``est_ready`` is high after an edge
exactly when the buffer holds at most one beat after that edge, so a beat
offered while ``est_ready`` is high is always taken. While the distributor
takes a beat every cycle the buffer holds one beat and ``est_ready`` stays
high, so the link runs at one beat per clk cycle.

2.2 Framing and back-pressure
-----------------------------

The distributor takes the oldest buffered beat one edge after it was
transferred, unless it must wait for a credit (section 4.1). It frames on the
tag as the specification's section 4.3 states. Two consequences of those rules
are listed below.

* A beat is dropped only when no subcarrier is in assembly, that is when the
  previous beat taken committed a subcarrier or was itself dropped, and its
  tag equals the tag of the last committed subcarrier. A beat that arrives
  while a subcarrier is in assembly and carries a different tag always starts
  a new subcarrier, even if it repeats the last committed tag.
* After a core reset no tag counts as committed, so the first beat is never
  dropped.

The distributor waits only before beat 0 of a subcarrier, when the slice next
in the rotation holds no credit. The beat then stays in the buffer,
``est_ready`` falls once the buffer is full, and every later beat waits
behind it. A cancelled subcarrier's successor goes to the same slice without
a new credit check, because the credit that admitted the partial subcarrier
has not been spent.

3 Detector link
===============

A record is transferred on a clk edge where ``det_valid`` and ``det_ready``
are both high. ``det_valid`` and ``det_data`` come straight from flops, and
``det_ready`` reaches only flops, so the detector may drive it from any
logic within its budget. Once ``det_valid`` is high it stays high, with
``det_data`` unchanged, until the record is taken. The one exception is a core
reset (section 7.1).

Records leave in the order in which their subcarriers committed. With the block
idle and ``det_ready`` high, a record is transferred on edge t + 198, where t
is the edge that transferred its beat 3 on the estimator link. Otherwise only
the order is specified. The output FIFO holds 64 records, and a read register
and a two-entry output buffer hold three more, so the block keeps taking beats
while the detector holds ``det_ready`` low until the slices' own buffers fill.
With ``det_ready`` held high, queued records leave in runs of three in every
four clk cycles, because the FIFO issues a read only while fewer than three
records are between its banks and the detector. That is far above the link's
average load of one record in ten cycles.

4 Slice interface
=================

This section is for integration of the slice. Every signal runs from a flop
in the top level to a flop in the slice or back. Each slice has its own copy
of the ``col_*`` flops, placed along its south edge and loaded from one
distributor stage, so the wires across the south strip get a full cycle of
their own. In the same way ``col_credit``, ``fac_valid`` and ``fac_data`` are
registered at each slice one stage ahead of the credit counters and the drain.

4.1 Column beats and credits
----------------------------

The top level holds 32 credits for each slice after a core reset. The
protocol is listed below.

=======================  =====================================================================
Rule                     Behaviour
=======================  =====================================================================
Beat                     ``col_valid`` is high for one cycle per beat, with ``col_first``,
                         ``col_data`` and ``col_tag`` valid in the same cycle.
Beat 0                   Sent only while the slice holds at least one credit. ``col_first``
                         is high.
Beats 1 to 3             Follow beat 0 in the same slice, in consecutive or later cycles.
Noise                    ``col_noise`` holds s2 of the subcarrier in the cycle of beat 3.
                         In other cycles it is not defined.
Credit spent             On the edge on which the distributor takes beat 3.
Credit returned          One for each cycle in which ``col_credit`` is high. A pulse
                         sampled on edge c is counted on edge c + 1.
Restart                  A ``col_first`` beat before beat 3 restarts the same entry.
=======================  =====================================================================

A beat transferred on the estimator link on edge t reaches the slice's inputs
after edge t + 2 when the distributor does not wait, so the slice samples it on
edge t + 3.

4.2 Factor records
------------------

The drain requests records in the rotation 0, 1, 2, 3, 0 and so on. The
request rules are listed below.

=======================  =====================================================================
Rule                     Behaviour
=======================  =====================================================================
Request                  ``fac_ready`` high for one cycle.
Condition                The slice has no request outstanding and a record place in the
                         output FIFO has been reserved for the request.
Answer                   Six cycles with ``fac_valid`` high, word 0 first, in consecutive or
                         later cycles. Words outside a request are ignored.
Next request             To the same slice only after its six words have been written into
                         the output FIFO. With word 5 sampled on edge s, ``fac_ready``
                         rises after edge s + 3 at the earliest.
=======================  =====================================================================

The drain can have one request outstanding in each of the four slices at
once. Their words may arrive in the same cycles, because each slice's record
is assembled in a register of its own and written into the six output banks
in one cycle.

5 AXI4-Lite slave
=================

5.1 Handshake and latency
-------------------------

The slave handles one access at a time. It raises its ready outputs only after
it has seen the valid signals, and only for one cycle, so every handshake
takes place on the edge after the one that sampled the valids. The sequence is
listed below, with v the axi_clk edge on which the idle slave samples the
valids and a the edge of acceptance.

========================  =====================================================================
Step                      Edge (axi_clk cycles)
========================  =====================================================================
Valids sampled            v. A write needs ``s_axi_awvalid`` and ``s_axi_wvalid`` both high.
Ready                     ``s_axi_awready`` and ``s_axi_wready`` (together), or
                          ``s_axi_arready``, are high after v.
Acceptance                a = v + 1.
Write response            ``s_axi_bvalid`` and ``s_axi_bresp`` after a + 1.
Read response             ``s_axi_rvalid``, ``s_axi_rdata`` and ``s_axi_rresp`` after a + 2.
Response held             until the edge on which ``s_axi_bready`` or ``s_axi_rready`` is high.
Next access               valids sampled again on the edge after the response handshake.
========================  =====================================================================

Responses come at these fixed latencies for every address, SLVERR included.
With ``s_axi_bready`` and ``s_axi_rready`` held high, a write takes four
axi_clk cycles from one acceptance to the next and a read takes five. Where a
write (both write valids) and a read are both presented on edge v, the write
is taken, and the read is taken after the write's response.

5.2 Register map
----------------

The register map below is that of the specification's section 12. Addresses
are byte addresses of 32-bit registers. Address bits [1:0] are ignored.

===============  ==============  ======  ==============================================================
Address          Name            Access  Description
===============  ==============  ======  ==============================================================
0x000 - 0x3FC    NOISE[p]        RW      s2 of resource-block pair p = addr[9:2], unsigned
0x400            STATUS          RW1C    bit 0 CANCEL, bit 1 DROP, bit 2 CLAMP, other bits read 0
0x404            CANCEL_COUNT    RC      partial subcarriers cancelled
0x408            DROP_COUNT      RC      beats dropped as repeats of the committed tag
0x40C            RECORD_COUNT    RC      records transferred on the detector link
0x410            CLAMP_COUNT     RC      records with a clamp bit, counted on the detector link
===============  ==============  ======  ==============================================================

RC means that a read has no side effect and a write clears the register. The
outcome of every access is listed below.

=============================================  ========  ===========================================
Access                                         Response  Effect
=============================================  ========  ===========================================
Read of NOISE, STATUS or a counter             OKAY      returns the value (section 6.2)
Write of NOISE, ``s_axi_wstrb`` = 4'b1111      OKAY      noise RAM word written
Write of NOISE, any other ``s_axi_wstrb``      SLVERR    none
Write of STATUS                                OKAY      bits set in ``s_axi_wdata[2:0]`` are cleared
                                                         if ``s_axi_wstrb[0]`` is 1, else none
Write of a counter, ``s_axi_wstrb`` not 0      OKAY      counter cleared, whatever the data
Write of a counter, ``s_axi_wstrb`` = 0        OKAY      none
Read of any other address                      SLVERR    returns 0
Write of any other address                     SLVERR    none
=============================================  ========  ===========================================

5.3 When an access acts
-----------------------

An access accepted on edge A (counted in clk edges) is handed to the clk
domain and acts on clk edge A + 2, the next axi_clk edge. A NOISE write lands
in the RAM on that edge, a NOISE read reads the RAM on it, a register read
takes its snapshot on it, and a clear or W1C write takes effect on it. The
clk domain needs no handshake back, because its part always completes within
these edges.

6 Flags and counters
====================

6.1 Events
----------

Flags and counters are kept in the clk domain, so events on consecutive clk
edges are all counted. Counters are 32 bits wide and wrap. Each event
updates its flag and counter one edge after it happens at the block, as
listed below.

==============  ====================================================  ==========================
Register        Event                                                 Updated on
==============  ====================================================  ==========================
CANCEL          a beat taken by the distributor cancels a partial     D + 1
                subcarrier
DROP            a beat taken by the distributor is dropped            D + 1
RECORD_COUNT    a record transferred on the detector link             edge of transfer + 1
CLAMP           such a record with any of bits [351:348] set          edge of transfer + 1
==============  ====================================================  ==========================

D is the edge on which the distributor takes the beat, which is t + 1 for a
beat transferred on the estimator link on edge t while the distributor does
not wait. STATUS bit 2 and CLAMP_COUNT are set and counted by the same event.

6.2 Snapshot, clear and W1C
---------------------------

A read accepted on edge A returns the register's value as it stands after
edge A + 1, taken into a snapshot on edge A + 2 and held until the response
has been sampled. The rules where a clear meets an event are listed below.

========================================  ============================================================
Case                                      Outcome
========================================  ============================================================
Counter clear, event updating on A + 2    The counter is 0 after A + 2 and that event is lost.
Counter clear, event updating on A + 3    The counter is 1 after A + 3.
W1C of a flag, event setting it on A + 2  The flag stays set.
Read and event in the same cycle          The read returns the value after A + 1 (above).
========================================  ============================================================

7 Reset timing
==============

Both resets are synchronous and active low. After power-up both must be
applied, ``rst_n`` for at least 16 clk cycles and ``axi_rst_n`` for at least
2 axi_clk cycles. Either can later be applied alone at any time. Neither
clears the noise RAM, whose contents are undefined after power-up.

7.1 Core reset (rst_n)
----------------------

``rst_n`` clears the input port, distributor, drain, output FIFO pointers,
output port, flags and counters, and the slices. It does not clear the
AXI4-Lite slave, which completes an access that it has accepted and then
accepts no other until the core has left reset.

In the tables below edge 0 is the first clk edge that samples ``rst_n`` low,
or high on release. p is 0 when edge 0 is also an axi_clk edge and 1 when it
is not. The order of assertion is listed first.

==================================================  =============  =============================
Step                                                Edge           Signal low or cleared after
==================================================  =============  =============================
``est_ready`` and ``det_valid`` low                 0              0
AXI4-Lite ready outputs held low                    p              p
Top-level logic cleared (except AXI4-Lite slave)    p + 2          p + 2
``rst_n`` of each slice low                         p + 3          p + 3
Slice logic cleared (one reset register inside)     p + 5          p + 5
==================================================  =============  =============================

The last estimator beat can be transferred on edge 0, and is taken into the
buffer and then cleared. The distributor frames the beats that it takes before
edge p + 2, and a CANCEL or DROP that they cause before that edge is counted
(section 6.1). The last AXI4-Lite handshake can take place on edge p. That
access acts on edge p + 2, before the top-level logic is cleared by the same
edge, and its response is given normally even while ``rst_n`` is low. A
register read then returns the value from before the reset.

The order of release is listed below.

==================================================  =============  =============================
Step                                                Edge           Signal high or active from
==================================================  =============  =============================
``rst_n`` of each slice high                        p + 3          after p + 3
Slice logic active (one reset register inside)      p + 5          edge p + 5
Top-level logic active                              p + 7          edge p + 7
``est_ready`` high (buffer empty)                   p + 8          after p + 8
First estimator transfer                            p + 9          edge p + 9
AXI4-Lite ready outputs first allowed high          p + 8          after p + 8
First AXI4-Lite handshake                           p + 10         edge p + 10
==================================================  =============  =============================

``det_valid`` stays low until a new record has been formed. When ``rst_n`` is
low for exactly 16 cycles, edge 16 of the assertion numbering is edge 0 of
the release numbering.

The input port's head-tag register (``head_tag_q``) holds the tag of the
oldest buffered beat. Release 1.3 clears it with the rest of the top-level
logic, and its values are listed below. The change is made in metal on
release 1.2's routed database, while the RTL in ``rtl/`` stays release 1.2's
and make applies the change to a copy of it (``eco/head_tag_reset.patch``).

==================  ==========  ==================================  ==============================
Register            Release     After edge p + 2 of the assertion   Next change
==================  ==========  ==================================  ==============================
``head_tag_q``      1.0 to 1.2  unchanged, unknown after power-up   first beat taken after release
``head_tag_q``      1.3         0x0000                              first beat taken after release
==================  ==========  ==================================  ==============================

No port shows the register while the buffer is empty, because the
distributor then takes no beat, issues no noise lookup and sends no column
beat, although the lookup address and the column bus's tag are formed from
it. Its value is checked inside the input port (testbench description,
section 6).

7.2 AXI4-Lite reset (axi_rst_n)
-------------------------------

``axi_rst_n`` reaches only the AXI4-Lite slave. The core keeps running, and
flags, counters and the noise RAM keep their values. In the table below edges
are axi_clk edges, edge 0 being the first that samples ``axi_rst_n`` low, or
high on release.

==================================================  =============  =============================
Step                                                Edge           Signal low or cleared after
==================================================  =============  =============================
Ready outputs, ``s_axi_bvalid``, ``s_axi_rvalid``   0              0
low
Rest of the slave cleared                           1              1
Slave active (release)                              1              edge 1
Ready outputs first allowed high (release)          1              after 1
First handshake (release)                           2              edge 2
==================================================  =============  =============================

A handshake on edge 0 is taken: its access acts in the clk domain (a write
lands, a clear takes effect) and its response is discarded. A response that
was pending on edge 0 is discarded. No request reaches the clk domain from the
reset itself, so a reset of the AXI4-Lite side alone never writes the RAM or
clears a register.

7.3 Transfers cut by a reset
----------------------------

The outcome of a transfer that a reset meets is listed below.

======================================  ==================================================================
Transfer                                Outcome
======================================  ==================================================================
Estimator beat, ``rst_n``               Taken on edge 0 and cleared. Beats of the interrupted subcarrier
                                        sent after release start a new subcarrier, which is cancelled at
                                        the next tag change.
Detector record, ``rst_n``              A record not taken by edge 0 is lost, and ``det_valid`` falls
                                        without a transfer. Every queued record is lost.
AXI4-Lite access, ``rst_n``             Accepted on or before edge p: completes with its normal response.
AXI4-Lite access, ``axi_rst_n``         Accepted on or before edge 0: acts, response discarded.
Subcarrier inside a slice, ``rst_n``    Lost. Records of committed subcarriers not yet sent are lost.
======================================  ==================================================================

8 Requests that meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource.

======================================  ==================================================================
Case                                    Outcome
======================================  ==================================================================
Noise lookup and AXI4-Lite access in    The AXI4-Lite access goes first and the lookup is issued one edge
one cycle                               later, so a lookup of the address being written reads the new
                                        value. A lookup waits at most one cycle, because accesses act at
                                        least eight clk cycles apart.
Noise lookup against an AXI4-Lite       The lookup of a subcarrier whose beat 0 is taken on edge D reads
write, seen at the ports                the RAM on D + 1, or D + 2 if an access acts on D + 1. It sees a
                                        write accepted on edge A if A + 2 is at most D + 1, and the old
                                        value otherwise.
Input bank write and Gram read          Never meet on one address inside the slice (specification,
                                        section 8.1).
Factor bank write and drain read        The engine's write goes first and the read is issued in the next
                                        free cycle (specification, section 8.4). Only the record's
                                        latency changes.
Output bank write and FIFO read         Never meet on one address: a record place is read only after its
                                        write, and written again only after its read.
Words of several slices in one cycle    All taken, each into its slice's own assembly register.
Partial NOISE write                     Not performed, SLVERR (section 5.2).
Unmapped read or write                  SLVERR, read data 0, no effect.
Counter clear and event                 The counter reads 0 afterwards and the event is lost (6.2).
W1C and flag event                      The flag stays set (6.2).
Write and read presented together       The write is taken first (5.1).
======================================  ==================================================================

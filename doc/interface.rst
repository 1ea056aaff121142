.. ============================================================================
.. interface.rst  SLTX ports and registers
.. ============================================================================

=============================
SLTX Interface Specification
=============================

1 Ports
=======

SLTX has three streaming channels in the ``clk`` domain, an APB slave in the
``pclk`` domain, and clock, reset and test pins. The ports are listed below.
Every input goes straight to a flop or to that flop's enable, and every
output comes straight from a flop, except the scan outputs in shift.

+-------------------+-----+--------+-------+---------------------------------------+
| Port              | Dir | Width  | Clock | Function                              |
+===================+=====+========+=======+=======================================+
| ``desc_valid``    | in  | 1      | clk   | descriptor beat offered               |
+-------------------+-----+--------+-------+---------------------------------------+
| ``desc_ready``    | out | 1      | clk   | descriptor beat accepted              |
+-------------------+-----+--------+-------+---------------------------------------+
| ``desc_last``     | in  | 1      | clk   | last beat of a descriptor             |
+-------------------+-----+--------+-------+---------------------------------------+
| ``desc_data``     | in  | 64     | clk   | header or PSFCH entries               |
+-------------------+-----+--------+-------+---------------------------------------+
| ``bits_valid``    | in  | 1      | clk   | coded-bit beat offered                |
+-------------------+-----+--------+-------+---------------------------------------+
| ``bits_ready``    | out | 1      | clk   | coded-bit beat accepted               |
+-------------------+-----+--------+-------+---------------------------------------+
| ``bits_last``     | in  | 1      | clk   | last beat of a slot's coded bits      |
+-------------------+-----+--------+-------+---------------------------------------+
| ``bits_data``     | in  | 64     | clk   | coded bits, bit 0 first               |
+-------------------+-----+--------+-------+---------------------------------------+
| ``fe_valid``      | out | 1      | clk   | output beat offered                   |
+-------------------+-----+--------+-------+---------------------------------------+
| ``fe_ready``      | in  | 1      | clk   | output beat accepted                  |
+-------------------+-----+--------+-------+---------------------------------------+
| ``fe_data``       | out | 128    | clk   | four samples, sample 0 in bits 31:0,  |
|                   |     |        |       | I low and Q high                      |
+-------------------+-----+--------+-------+---------------------------------------+
| ``fe_sop``        | out | 1      | clk   | first beat of a symbol                |
+-------------------+-----+--------+-------+---------------------------------------+
| ``fe_symbol``     | out | 4      | clk   | symbol number in the slot             |
+-------------------+-----+--------+-------+---------------------------------------+
| ``psel``          | in  | 1      | pclk  | APB select                            |
+-------------------+-----+--------+-------+---------------------------------------+
| ``penable``       | in  | 1      | pclk  | APB access phase                      |
+-------------------+-----+--------+-------+---------------------------------------+
| ``pwrite``        | in  | 1      | pclk  | APB write                             |
+-------------------+-----+--------+-------+---------------------------------------+
| ``paddr``         | in  | 12     | pclk  | byte address                          |
+-------------------+-----+--------+-------+---------------------------------------+
| ``pwdata``        | in  | 32     | pclk  | write data                            |
+-------------------+-----+--------+-------+---------------------------------------+
| ``prdata``        | out | 32     | pclk  | read data                             |
+-------------------+-----+--------+-------+---------------------------------------+
| ``pready``        | out | 1      | pclk  | access completes; low only in reset   |
+-------------------+-----+--------+-------+---------------------------------------+
| ``pslverr``       | out | 1      | pclk  | access error                          |
+-------------------+-----+--------+-------+---------------------------------------+
| ``irq``           | out | 1      | pclk  | interrupt, active high                |
+-------------------+-----+--------+-------+---------------------------------------+
| ``clk``           | in  | 1      |       | core clock, 813.8 ps (904 ps to 2.1)  |
+-------------------+-----+--------+-------+---------------------------------------+
| ``rst_n``         | in  | 1      |       | core reset, active low, asynchronous  |
+-------------------+-----+--------+-------+---------------------------------------+
| ``pclk``          | in  | 1      |       | APB clock, 4 ns                       |
+-------------------+-----+--------+-------+---------------------------------------+
| ``presetn``       | in  | 1      |       | APB reset, active low, asynchronous   |
+-------------------+-----+--------+-------+---------------------------------------+
| ``test_mode``     | in  | 1      | clk   | test mode, static                     |
+-------------------+-----+--------+-------+---------------------------------------+
| ``scan_en``       | in  | 1      | clk   | scan shift enable                     |
+-------------------+-----+--------+-------+---------------------------------------+
| ``scan_in``       | in  | 6      | clk   | scan chain inputs                     |
+-------------------+-----+--------+-------+---------------------------------------+
| ``scan_out``      | out | 6      | clk   | scan chain outputs, 0 in the RTL      |
+-------------------+-----+--------+-------+---------------------------------------+

1.1 Channel rules
-----------------

A beat is transferred on a rising edge of ``clk`` at which both valid and
ready are high. The sender keeps a beat and its valid stable until it is
transferred. The block's ready outputs may fall without a transfer. Descriptor beats
are taken at most one in three cycles, so that each beat's ``desc_last`` is
known before the next is taken. The two
encoder channels are independent: the encoder offers the header of a slot
without waiting for coded bits to be accepted, and the block completes a
slot whether the encoder sends the whole descriptor before the coded bits or
interleaves them. No channel transfers a beat in a cycle in which the logic
behind it is in reset.

1.2 Output timing
-----------------

A symbol's beats follow each other without gaps: ``fe_valid`` stays high
from a symbol's first beat until its last beat is accepted. ``fe_valid``
can be low between symbols, when the next symbol's transform has
not ended.

2 Resets
========

``rst_n`` and ``presetn`` are asynchronous and each is synchronized into its
own domain. The outcome of each reset alone, and the minimum lengths, are
given in the SLTX Sidelink Transmit Chain Specification, section 9.2. The
minimum lengths are restated here because a testbench needs them.

+-------------+--------------------------------------------------------------+
| Reset       | Minimum length                                               |
+=============+==============================================================+
| ``rst_n``   | 16 ``clk`` cycles and 4 ``pclk`` cycles, whichever is longer |
+-------------+--------------------------------------------------------------+
| ``presetn`` | 4 ``pclk`` cycles and 16 ``clk`` cycles, whichever is longer |
+-------------+--------------------------------------------------------------+

3 Registers
===========

The registers are 32 bits wide at word-aligned byte addresses. Every access
completes with ``pready`` high in its access phase, without wait states. An
access to an address that is not listed, or with ``paddr[1:0]`` not zero,
completes with ``pslverr`` high, reads 0 and changes nothing. A write to a
read-only register completes with ``pslverr`` high and changes nothing. The
registers are listed below.

+--------+----------------+--------+-------------+-----------------------------+
| Offset | Name           | Access | Reset       | Fields                      |
+========+================+========+=============+=============================+
| 0x000  | ID             | RO     | 0x534C5458  | block identity              |
+--------+----------------+--------+-------------+-----------------------------+
| 0x004  | CARRIER        | RW     | 0x00000A85  | [7:0] N_PRB (133),          |
|        |                |        |             | [14:8] SUBCH_SIZE (10)      |
+--------+----------------+--------+-------------+-----------------------------+
| 0x008  | PSCCH_ID       | RW     | 0x00000000  | [15:0] PSCCH DMRS N_ID      |
+--------+----------------+--------+-------------+-----------------------------+
| 0x00C  | OUTPUT         | RW     | 0x00000505  | [4:0] OUT_SHIFT,            |
|        |                |        |             | [12:8] PSFCH_SHIFT (from    |
|        |                |        |             | release 1.2)                |
+--------+----------------+--------+-------------+-----------------------------+
| 0x010  | COMMIT         | RW     | 0x00000000  | write bit 0 = 1: commit;    |
|        |                |        |             | read [0] SEND_PENDING       |
+--------+----------------+--------+-------------+-----------------------------+
| 0x014  | STATUS         | RO     | 0x00000000, | [0] CORE_RESET, [1]         |
|        |                |        | bit 0 from  | CORE_BUSY, [2] CONFIG_VALID,|
|        |                |        | ``rst_n``   | [3] CLAMPED (from release   |
|        |                |        |             | 2.1)                        |
+--------+----------------+--------+-------------+-----------------------------+
| 0x018  | IRQ_STATUS     | RW1C   | 0x00000000  | [0] SLOT_DONE, [1]          |
|        |                |        |             | DESC_ERROR, [2] BITS_ERROR, |
|        |                |        |             | [3] CLAMPED, [4]            |
|        |                |        |             | COMMIT_DONE (3 and 4 from   |
|        |                |        |             | release 2.1)                |
+--------+----------------+--------+-------------+-----------------------------+
| 0x01C  | IRQ_ENABLE     | RW     | 0x00000000  | same bits as IRQ_STATUS     |
+--------+----------------+--------+-------------+-----------------------------+
| 0x020  | SLOT_COUNT     | RO     | 0x00000000  | [15:0] slots sent           |
+--------+----------------+--------+-------------+-----------------------------+
| 0x024  | ERROR_COUNT    | RO     | 0x00000000  | [15:0] descriptor errors,   |
|        |                |        |             | [31:16] coded-bit errors    |
+--------+----------------+--------+-------------+-----------------------------+

Unlisted bits read 0 and ignore writes. Releases 1.0 and 1.1 have no
PSFCH_SHIFT: OUTPUT resets to 0x00000005 there and bits 12:8 read 0.
Releases before 2.1 have no CLAMPED and no COMMIT_DONE: STATUS bit 3 and
bits 4:3 of IRQ_STATUS and IRQ_ENABLE read 0 there and ignore writes. They
are present from release 2.1 on, as a metal-only change of release 2.0
(ECO 2) in release 2.1 and in the RTL from release 3.0, with the same
layout, reset values and behaviour in both.

OUT_SHIFT and PSFCH_SHIFT set the output scaling of the specification,
section 8. PSFCH_SHIFT applies to the PSFCH symbol (12) and its AGC copy
(11) in a slot with PSFCH, and OUT_SHIFT to every other symbol. It is part
of the block from release 1.2 on, as an ECO in release 1.2 and in the RTL
from release 2.0, with the same layout, reset value and behaviour in both.

Note that a write of OUTPUT sets both fields, so software written for
release 1.1 changes the PSFCH scaling in one of two ways on release 1.2 or
2.0. A plain write with bits 12:8 clear sets PSFCH_SHIFT to 0, so the PSFCH
symbol and its copy are scaled up by 2^OUT_SHIFT against release 1.1 and
clamp. A read-modify-write keeps PSFCH_SHIFT at its reset value of 5, so
for any other OUT_SHIFT the PSFCH symbol and its copy differ from release
1.1 by 2^(OUT_SHIFT - 5). Software must write PSFCH_SHIFT too, equal to
OUT_SHIFT to keep release 1.1's output.

3.1 Register behaviour
----------------------

A write of COMMIT with bit 0 set copies CARRIER, PSCCH_ID and OUTPUT, both
fields of OUTPUT included, into the committed set and marks it for
sending. SEND_PENDING reads 1 from that
write until the core has acknowledged a transfer that started after it. The
core's snapshot is therefore the committed set of the last commit, or the
defaults after an APB reset, and never a mixture of register writes.

STATUS bit CORE_RESET reads 1 while the core's reset pin is asserted, through
a two-stage synchronizer in the ``pclk`` domain, which ``presetn`` does not
reset. CORE_BUSY is 1 from the edge that accepts a slot's header until the
slot's last output beat is accepted and every descriptor and coded-bit beat
of the slot, discarded ones included, has been taken. CONFIG_VALID is 1 once
the core holds a snapshot. Both come with the latest status transfer.
SLOT_COUNT and ERROR_COUNT show the core's counters from the latest status
transfer. A malformed slot counts as a slot sent. The counters wrap, and a
core reset clears them. One ``pclk`` cycle after CORE_RESET reads 1,
SLOT_COUNT, ERROR_COUNT and STATUS bits 3:1 read 0, until the first status
transfer after the reset loads them.

SEND_PENDING covers commits only. It falls within 12 ``pclk`` cycles and
12 ``clk`` cycles of the later of the COMMIT write and the end of a core
reset. After an APB reset the defaults are the first transfer, and software that must know that they have reached the core
writes COMMIT and waits for SEND_PENDING to fall.

From release 2.1, STATUS bit CLAMPED comes with the latest status transfer
too. It is 1 when the slot whose end that transfer's SLOT_COUNT counts had
at least one sample clamped by the output scaling (specification, section
8), in I or Q of any lane, in any beat of that slot that the front end
accepted: prefix, body and AGC copies. Guard symbols never clamp. CLAMPED
and SLOT_COUNT of one transfer always describe the same slot. A core reset
clears the record, and CLAMPED reads 0 until a slot has ended after it. A
core event shows in STATUS, SLOT_COUNT, ERROR_COUNT and IRQ_STATUS within
14 ``pclk`` cycles and 8 ``clk`` cycles, far less than a slot, so every slot
end is seen by a transfer of its own while ``pclk`` runs. ``pclk`` may stop
outside resets. Slot ends that fall in a stop are seen by one transfer: the
counters are exact, and STATUS CLAMPED and IRQ_STATUS CLAMPED describe only
the last of those slots. An AGC
copy carries the samples of the symbol that it repeats with the same
scaling, so it clamps exactly when that symbol does. SLOT_COUNT and STATUS
are read at two addresses, so software that pairs them reads SLOT_COUNT,
STATUS and SLOT_COUNT again, and repeats while the two counts differ.

IRQ_STATUS bits SLOT_DONE, DESC_ERROR and BITS_ERROR are set when a status
transfer shows their counter changed. From release 2.1, bit CLAMPED is set
when a status transfer shows SLOT_COUNT changed and CLAMPED at 1. None is
set by the first transfer after a core reset or an APB reset, which only
loads the new values. Bit COMMIT_DONE is set at the ``pclk`` edge at which
SEND_PENDING falls, which is when the core acknowledges the transfer that
carries the last commit. It says nothing about a core reset after it: the
core then takes the committed set again, with no new COMMIT_DONE, and
software that must know waits for CONFIG_VALID. ``irq`` is high while any
bit of IRQ_STATUS AND IRQ_ENABLE is set, and it changes on the same
``pclk`` edge as those bits. A write of IRQ_STATUS or IRQ_ENABLE acts on
the edge that ends its access phase. Software written for release 2.0
that writes IRQ_ENABLE with bits 4:3 set gets these interrupts on release
2.1 and must clear them too. Writing IRQ_ENABLE bit 4 and reading it back
tells the releases apart (1 from release 2.1 on, 0 before).

3.2 Requests that meet
----------------------

The outcome, wherever two requests can meet on one register or resource, is
listed below.

+---------------------------------------------+------------------------------+
| Case                                        | Outcome                      |
+=============================================+==============================+
| W1C write of IRQ_STATUS in the same ``pclk``| The event wins and the bit   |
| cycle as an event that sets the same bit    | stays set (every bit,        |
|                                             | COMMIT_DONE and CLAMPED      |
|                                             | included)                    |
+---------------------------------------------+------------------------------+
| Several COMMITs before SEND_PENDING falls   | One COMMIT_DONE, when the    |
|                                             | transfer with the last       |
|                                             | committed set is acknowledged|
+---------------------------------------------+------------------------------+
| COMMIT in the ``pclk`` cycle in which       | SEND_PENDING stays 1, and    |
| SEND_PENDING would fall                     | COMMIT_DONE waits for the    |
|                                             | next transfer's acknowledge  |
+---------------------------------------------+------------------------------+
| Core reset that abandons the transfer of a  | SEND_PENDING stays 1, and    |
| commit                                      | COMMIT_DONE is set once the  |
|                                             | committed set sent again     |
|                                             | after the reset is           |
|                                             | acknowledged                 |
+---------------------------------------------+------------------------------+
| APB reset while SEND_PENDING is 1           | IRQ_STATUS clears and        |
|                                             | SEND_PENDING reads 0, with   |
|                                             | no COMMIT_DONE               |
+---------------------------------------------+------------------------------+
| Core reset in the middle of a slot          | The slot is dropped with its |
|                                             | clamp record, and STATUS     |
|                                             | CLAMPED reads 0 until the    |
|                                             | first slot end after it      |
+---------------------------------------------+------------------------------+
| COMMIT while a transfer is in flight        | The new committed set is     |
|                                             | sent when the transfer ends  |
+---------------------------------------------+------------------------------+
| Several COMMITs while a transfer is in      | One transfer follows, with   |
| flight                                      | the last committed set       |
+---------------------------------------------+------------------------------+
| Register write while a transfer is in       | The transfer is unchanged;   |
| flight                                      | the write waits for a commit |
+---------------------------------------------+------------------------------+
| Core reset during a transfer                | The committed set is sent    |
|                                             | again after the reset        |
+---------------------------------------------+------------------------------+
| APB reset during a transfer                 | The transfer is abandoned;   |
|                                             | the defaults are sent        |
+---------------------------------------------+------------------------------+
| Commit while the core takes a slot header   | The slot takes the snapshot  |
|                                             | that the core held at that   |
|                                             | edge; the new one applies    |
|                                             | from the next slot           |
+---------------------------------------------+------------------------------+
| Mapper, transform and readout on one bank   | Cannot occur: each buffer    |
|                                             | has one owner at a time      |
+---------------------------------------------+------------------------------+

.. ============================================================================
.. spec.rst  SLTX sidelink transmit chain specification
.. ============================================================================

==========================================
SLTX Sidelink Transmit Chain Specification
==========================================

1 Design
========

SLTX is the NR V2X sidelink transmit chain of the handset modem. It takes a
slot descriptor and scrambled coded bits from the encoder, modulates the bits,
maps PSCCH, PSSCH, their DMRS and PSFCH onto a 2,048-bin grid held in eight
SRAMs, runs a 2,048-point IFFT in place on the grid, and sends each symbol
with its cyclic prefix to the digital front end at four samples a cycle. The
slot's first symbol and the first PSFCH symbol are AGC symbols, which repeat
the samples of the following symbol with their own prefix. Guard symbols are
sent as zeros.

The block is one flat level named ``sltx`` on ASAP7 with the metal stack cut
to M1 to M7. The core clock ``clk`` runs at 1,228.8 MHz (813.8 ps), 20 times
the 61.44 Msps sample rate, from release 3.0 (1,105.92 MHz and 904 ps in
earlier releases). The APB registers run on their own clock
``pclk`` at 250 MHz, asynchronous to ``clk``. The ports and registers are
given in the SLTX Interface Specification. 3GPP TS 38.211, clauses 5 and 8,
is the reference for the physical channels. Where this specification departs
from it, the departure is stated.

2 Slot structure
================

A slot has 14 symbols, numbered 0 to 13. The slot type is set by the
descriptor's PSFCH flag. The symbol roles are listed below, where L is the
last data symbol (9 in a PSFCH slot, 12 otherwise).

+-------------+------------------------------+------------------------------+
| Symbol      | Slot without PSFCH           | Slot with PSFCH              |
+=============+==============================+==============================+
| 0           | AGC copy of symbol 1         | AGC copy of symbol 1         |
+-------------+------------------------------+------------------------------+
| 1 to L      | PSCCH, PSSCH and DMRS        | PSCCH, PSSCH and DMRS        |
+-------------+------------------------------+------------------------------+
| 10          | (data, L = 12)               | guard                        |
+-------------+------------------------------+------------------------------+
| 11          | (data, L = 12)               | AGC copy of symbol 12        |
+-------------+------------------------------+------------------------------+
| 12          | (data, L = 12)               | PSFCH                        |
+-------------+------------------------------+------------------------------+
| 13          | guard                        | guard                        |
+-------------+------------------------------+------------------------------+

Data symbols and the PSFCH symbol are transformed. AGC copies and guard
symbols have no grid buffer of their own. Symbol 0 has a cyclic prefix of 176
samples and every other symbol one of 144 samples, so a slot is
(2048 + 176) + 13 x (2048 + 144) = 30,720 samples.

3 Intake
========

3.1 Descriptor
--------------

A descriptor is one header beat followed by ceil(P / 2) PSFCH entry beats,
where P is the number of PSFCH entries (0 to 16). ``desc_last`` is high on
the last beat. The header fields are listed below.

+---------+------------------+------------------------------------------------+
| Bits    | Field            | Meaning and valid range                        |
+=========+==================+================================================+
| 4:0     | ``slot``         | slot number n_s in the frame, 0 to 19          |
+---------+------------------+------------------------------------------------+
| 9:5     | ``subch_start``  | first subchannel of the allocation             |
+---------+------------------+------------------------------------------------+
| 14:10   | ``subch_count``  | number of subchannels, at least 1; the         |
|         |                  | allocation ends at or below the carrier's      |
|         |                  | floor(N_PRB / SUBCH_SIZE) subchannels          |
+---------+------------------+------------------------------------------------+
| 17:15   | ``pscch_prbs``   | PSCCH width: 0 = 10, 1 = 12, 2 = 15, 3 = 20,   |
|         |                  | 4 = 25 PRBs, at most SUBCH_SIZE; 5 to 7 invalid|
+---------+------------------+------------------------------------------------+
| 18      | ``pscch_3sym``   | PSCCH in symbols 1 to 3 (1) or 1 to 2 (0)      |
+---------+------------------+------------------------------------------------+
| 32:19   | ``dmrs_mask``    | bit l set: symbol l carries PSSCH DMRS; only   |
|         |                  | bits 1 to L may be set                         |
+---------+------------------+------------------------------------------------+
| 34:33   | ``mod_order``    | PSSCH modulation: 0 QPSK, 1 16QAM, 2 64QAM,    |
|         |                  | 3 256QAM (Qm = 2, 4, 6, 8)                     |
+---------+------------------+------------------------------------------------+
| 35      | ``psfch``        | PSFCH slot                                     |
+---------+------------------+------------------------------------------------+
| 40:36   | ``psfch_count``  | P, 0 to 16; 0 when ``psfch`` is 0              |
+---------+------------------+------------------------------------------------+
| 56:41   | ``pssch_id``     | PSSCH DMRS scrambling identity N_ID            |
+---------+------------------+------------------------------------------------+
| 63:57   | reserved         | ignored                                        |
+---------+------------------+------------------------------------------------+

PSFCH entry 2i is in bits 31:0 of entry beat i, and entry 2i + 1 in bits
63:32. An odd P leaves the upper half of the last beat unused. The entry
fields are listed below.

+---------+------------------+------------------------------------------------+
| Bits    | Field            | Meaning and valid range                        |
+=========+==================+================================================+
| 7:0     | ``prb``          | carrier PRB, below N_PRB, strictly ascending   |
|         |                  | from entry to entry                            |
+---------+------------------+------------------------------------------------+
| 12:8    | ``group``        | sequence group u, 0 to 29                      |
+---------+------------------+------------------------------------------------+
| 16:13   | ``shift``        | (m0 + n_cs) mod 12, 0 to 11 (section 6.2)      |
+---------+------------------+------------------------------------------------+
| 17      | ``ack``          | HARQ bit: 1 ACK, 0 NACK                        |
+---------+------------------+------------------------------------------------+
| 31:18   | reserved         | ignored                                        |
+---------+------------------+------------------------------------------------+

The carrier configuration (N_PRB, SUBCH_SIZE, the PSCCH scrambling identity
and OUT_SHIFT) comes from the configuration snapshot that the core holds when
it takes a slot's header (section 9). N_PRB must lie from 1 to 133 and
SUBCH_SIZE must be 10, 12, 15, 20, 25, 50, 75 or 100, or the slot is
malformed.

3.2 Coded bits
--------------

The coded bits of a slot are sent symbol by symbol, for symbols 1 to L in
order. Each symbol's bits start on a new beat, bit 0 of ``bits_data`` first,
and the unused upper bits of its last beat are ignored. ``bits_last`` is high
on the last beat of the slot. Symbol l needs

    B(l) = 2 x (PSCCH data REs of l) + Qm x (PSSCH data REs of l)

bits and ceil(B(l) / 64) beats, with the REs counted as in section 4. The
bits of one RE are consecutive, and the first of them is b(0) of section 5.

3.3 Intake rule
---------------

A symbol's data enters the block only while that symbol is mapped, so that
the latency of section 8 counts from the data's arrival:

- a coded-bit beat is accepted only once the mapper has started the symbol
  that the beat belongs to, and the intake holds at most two beats ahead of
  the mapper, both of the symbol being mapped. The mapper starts a symbol
  only under the buffer rule of section 7.1, which also holds the start
  while more than four entries wait for the readout, so that no symbol's
  data enter while the readout has more ahead of it than the latency bound
  of section 8.1 allows, after a malformed slot as after any other;
- the header of a slot is accepted once the mapper has finished the previous
  slot's last transformed symbol, or at once when no slot is open;
- PSFCH entry beats are accepted once the mapper has started symbol 12. To
  avoid a deadlock with an encoder that offers coded bits only after its
  whole descriptor has been accepted, the entry beats are also accepted, into
  a 16-entry store, when the mapper waits for a coded-bit beat,
  ``bits_valid`` is low and an entry beat is offered. The condition is taken
  from registered copies of the pins, so acceptance follows it by two
  cycles. Section 8.1's bound then does not apply to symbol 12.

One exception is allowed. Because ``bits_ready`` is registered, one beat
after a ``bits_last`` that ends a slot's beats early or ends discarded beats
(section 3.4) can be accepted before the next slot's symbol 1 has started,
even before its header. It is kept as the first beat of the next slot.
Symbol 1 needs at least three beats (180 bits of PSCCH at 10 PRBs), so that
beat never carries the symbol's last RE.

The two channels are independent. The encoder must not hold back the header
of a slot until coded bits are accepted, because the header is needed before
any of the slot's bits.

3.4 Errors
----------

Errors are counted, raise an interrupt (Interface Specification, section 3.1),
and never stop the block. The outcomes are listed below.

+-------------------------------------+---------------------------------------+
| Case                                | Outcome                               |
+=====================================+=======================================+
| Header field out of range, or an    | Malformed slot. Its descriptor beats  |
| invalid carrier configuration       | up to ``desc_last`` are taken at once,|
|                                     | its coded bits up to ``bits_last``    |
|                                     | are discarded, and the slot is sent   |
|                                     | as 14 guard symbols (symbol 0 with    |
|                                     | 176 samples of prefix). One           |
|                                     | descriptor error.                     |
+-------------------------------------+---------------------------------------+
| ``desc_last`` on the header when    | Missing entries are not mapped. One   |
| entries are due, or on an entry     | descriptor error.                     |
| beat before the last                |                                       |
+-------------------------------------+---------------------------------------+
| ``desc_last`` low on the last       | Following beats are discarded up to   |
| expected beat                       | and including the next ``desc_last``. |
|                                     | One descriptor error.                 |
+-------------------------------------+---------------------------------------+
| PSFCH entry out of range, or its    | The entry is not mapped. One          |
| PRB not above the PRB of the last   | descriptor error for each such entry. |
| mapped entry                        |                                       |
+-------------------------------------+---------------------------------------+
| ``bits_last`` before the slot's     | The bits of that beat are used. Every |
| last expected beat                  | later data RE of the slot, and an RE  |
|                                     | whose bits run past the beat, is      |
|                                     | zero. One coded-bit error.            |
+-------------------------------------+---------------------------------------+
| ``bits_last`` low on the slot's     | Following beats are discarded up to   |
| last expected beat                  | and including the next ``bits_last``. |
|                                     | One coded-bit error.                  |
+-------------------------------------+---------------------------------------+

The encoder sends at least one coded-bit beat, ending with ``bits_last``,
for every slot, a malformed one too. A malformed slot counts as a slot sent.
A PSFCH slot may have no entries, and its symbol 12 is then transformed as
zeros.

Back-pressure from the front end stalls the readout, then the transform and
the mapper, then the intake. Nothing is lost. Starvation of coded bits stalls
the mapper in mid-symbol. The front end then sees ``fe_valid`` low between
symbols, and the slot completes when the bits arrive.

4 Resource mapping
==================

The carrier has N_PRB PRBs, subcarriers k = 0 to 12 N_PRB - 1, PRB p = k div
12 and subcarrier index c = k mod 12. The allocation holds PRBs
subch_start x SUBCH_SIZE up to (subch_start + subch_count) x SUBCH_SIZE - 1.
The PSCCH region is symbols 1 to 2 (or 1 to 3) and the first ``pscch_prbs``
PRBs of the allocation. The RE types of a data symbol l are listed below, the
first matching row applying.

+-----------------------------------------+--------------------+-------------+
| Condition                               | RE type            | Coded bits  |
+=========================================+====================+=============+
| p outside the allocation                | zero               | 0           |
+-----------------------------------------+--------------------+-------------+
| PSCCH region, c = 1, 5 or 9             | PSCCH DMRS         | 0           |
+-----------------------------------------+--------------------+-------------+
| PSCCH region, other c                   | PSCCH data, QPSK   | 2           |
+-----------------------------------------+--------------------+-------------+
| bit l of ``dmrs_mask`` set, c even      | PSSCH DMRS         | 0           |
+-----------------------------------------+--------------------+-------------+
| otherwise                               | PSSCH data         | Qm          |
+-----------------------------------------+--------------------+-------------+

In the PSFCH symbol, entry e fills the 12 subcarriers of PRB ``prb`` with its
sequence (section 6.2), and every other subcarrier is zero. Coded bits are
taken in ascending k, so the RE order of a symbol is the order of its
subcarriers. SCI-2 has no separate mapping; the encoder places it among the
PSSCH coded bits.

4.1 Grid bins
-------------

Subcarrier k is placed in bin (k - 6 N_PRB) mod 2048. The mapper writes four
bins a cycle, in groups aligned to a multiple of four bins, from the group of
the lowest subcarrier upwards, wrapping from bin 2047 to bin 0. For an odd
N_PRB the first and last groups hold two bins outside the carrier, which are
written as zero. A symbol therefore writes the words 1024 - H to 1023 and 0
to H - 1 of its buffer, where H = 3 N_PRB for an even N_PRB and 3 N_PRB + 1
for an odd one, in 3 N_PRB or 3 N_PRB + 1 cycles (at most 400). Other words
are not written, and the transform reads them as zero.

5 Modulation
============

Modulation follows TS 38.211 clause 5.1 for QPSK, 16QAM, 64QAM and 256QAM.
Each axis takes the odd amplitude level a given there (for example
(1 - 2 b(0))(8 - (1 - 2 b(2))(4 - (1 - 2 b(4))(2 - (1 - 2 b(6))))) on I for
256QAM) and maps it to the integer round(a x 4096 / sqrt(K)), with K = 2, 10,
42 or 170 and rounding half away from zero. The resulting magnitudes are
listed below.

+---------+------------------------------------------------------------------+
| Order   | Axis magnitudes for levels 1, 3, 5, ... 15                       |
+=========+==================================================================+
| QPSK    | 2896                                                             |
+---------+------------------------------------------------------------------+
| 16QAM   | 1295, 3886                                                       |
+---------+------------------------------------------------------------------+
| 64QAM   | 632, 1896, 3160, 4424                                            |
+---------+------------------------------------------------------------------+
| 256QAM  | 314, 942, 1571, 2199, 2827, 3456, 4084, 4712                     |
+---------+------------------------------------------------------------------+

The modulator handles four REs a cycle, with up to 32 coded bits. Grid
samples are 16-bit two's complement, I in bits 15:0 and Q in bits 31:16 of a
bin. The largest magnitude that the mapper writes on either axis is 4712.

6 Sequences
===========

6.1 DMRS
--------

Both DMRS use the length-31 Gold sequence c(n) of TS 38.211 clause 5.2.1,
with N_C = 1600, and QPSK values r(m) = ((1 - 2 c(2m)) + j (1 - 2 c(2m + 1)))
x 2896 on the grid scale. The generator of symbol l starts from

    c_init = (2^17 x (14 n_s + l + 1) x (2 N_ID + 1) + 2 N_ID) mod 2^31

with N_ID the PSCCH scrambling identity (register PSCCH_ID) for PSCCH DMRS
and ``pssch_id`` for PSSCH DMRS. The index m counts from PRB 0 of the
carrier, whether or not a PRB is allocated: m = 3 p + i for PSCCH DMRS at
c = 1 + 4 i, and m = 6 p + i for PSSCH DMRS at c = 2 i. Counting from carrier
PRB 0 for both, with no amplitude boost, is this block's convention.

6.2 PSFCH
---------

An entry with group u, shift m and HARQ bit h sends the length-12
low-PAPR sequence of TS 38.211 clause 5.2.2.2, with phi(n) from Table
5.2.2.2-2 and the cyclic shift cs = (m + 6 h) mod 12 (NACK 0, ACK 6, as
TS 38.213 Table 16.3-1 gives for HARQ-ACK alone). The block adds no hopping
term: the encoder puts (m0 + n_cs(n_s, l')) mod 12 of TS 38.211 clause
8.3.4.2.1 into the entry's shift, and cs = (shift + 6 h) mod 12. Subcarrier n of the PRB
takes the phase index t(n) = (3 phi(n) + 2 cs n) mod 24 and the value
(round(4096 cos(pi t / 12)), round(4096 sin(pi t / 12))), rounded half away
from zero.

7 Grid and transform
====================

7.1 Buffers and banks
---------------------

The grid is two buffers, A and B, of four banks each, one ``fakeram_256x64``
a bank. Word w (0 to 1023) of a buffer holds bins 2w (bits 31:0) and 2w + 1
(bits 63:32). With w written in base 4 as digits d4 d3 d2 d1 d0, the word
lies in bank (d0 + d1 + d2 + d3 + d4) mod 4 at row w >> 2. Every access
pattern of the design then meets four different banks (section 7.3).

A buffer passes from the mapper to the transform to the readout and back.
Each buffer carries its own context: the slot's configuration snapshot, the
symbol number and the block exponent. AGC copies and guard symbols are
entries of the mapper-to-readout queue, with the same context and no buffer.
The readout holds the buffer of symbol 1, and in a PSFCH slot that of symbol
12, for two symbols. The mapper starts a symbol that needs a buffer only when
a buffer is free, the transform is idle or within 420 cycles of its last
read of the symbol before, and at most four entries wait in the
mapper-to-readout queue. The mapper pushes a symbol's guards ahead of its
buffer request and nothing between the grant and the symbol's own entries,
so at the start the readout has at most five symbols ahead of it, four
waiting and one being sent, which is 2,780 beats at 556 beats a symbol. A
slot that follows a well-formed slot, with the front end ready, has at most
three entries waiting when the mapper asks, so the rule holds back only a
start behind a malformed slot's guards or behind a front end that holds
the readout.

7.2 Transform
-------------

The IFFT is decimation in frequency on samples X[0..2047] at positions
pos = 2w + half. Passes 1 to 5 are radix 4 with spans s = 512, 128, 32, 8
and 2 samples, and pass 6 is radix 2 with span 1. For a radix-4 group of
size M = 4s starting at G and n = 0 to s - 1, with x_i = X[G + n + i s]:

    y0 = x0 + x1 + x2 + x3
    y1 = (x0 + j x1 - x2 - j x3) W(n)
    y2 = (x0 - x1 + x2 - x3) W(2n)
    y3 = (x0 - j x1 - x2 + j x3) W(3n)

with W(t) = exp(+j 2 pi t / M), and y_i is written back to X[G + n + i s].
Pass 6 writes x0 + x1 and x0 - x1 back to positions 2w and 2w + 1. Output
sample k = k0 + 4 k1 + 16 k2 + 64 k3 + 256 k4 + 1024 k5 then lies at position
512 k0 + 128 k1 + 32 k2 + 8 k3 + 2 k4 + k5.

Twiddles come from TW(tau) = (round(16384 cos(2 pi tau / 2048)),
round(16384 sin(2 pi tau / 2048))), rounded half away from zero, with
tau = t x 2048 / M mod 2048. They are read from an octant table. y0 takes no
twiddle.

7.3 Access order
----------------

The transform alternates a read cycle, in which each of the four banks of one
buffer delivers a word, with a write cycle, in which the results return to
the same words. Pass q works on digit D = 5 - q of the word index (D = 0 for
passes 5 and 6). In read cycle c (0 to 255) of a pass, the four words are
base(c) + i 4^D for i = 0 to 3, where base(c) has digit D = 0 and takes the
base-4 digits of c, lowest first, in its other four digit positions, lowest
first. The four words of a read cycle differ in one digit, so they lie in
four banks.

A pass takes 512 cycles. The next pass starts one read/write pair (two
cycles) of bubble after the pass before, so passes start 514 cycles apart.
The first pass of the next symbol reads the other buffer right after the
last read of the current symbol. The read to
write latency of the loop is L = 15 cycles, odd so that every write falls in
a write cycle. The first read of pass q + 1 that needs a write of pass q
comes at least 115 cycles after that write (130 - L, between passes 1 and
2), which the model's bank check confirms for every word.

7.4 Block floating point
------------------------

Stored samples are 16-bit. The engine's internal width is ``SAMPLE_WIDTH``
= W (16 to 20), with F = max(0, W - 18) fraction bits and a stored-magnitude
bound B = min(W - 3, 15). The block is built with W = 16, the width that
brings the placed block nearest its planned size (run 002 of the run
records). Each pass works as follows:

1. A stored value v enters as v x 2^F. The first pass reads words that the
   mapper did not write (section 4.1) as zero.
2. The butterfly sums are exact in W bits.
3. Each twiddle product is rounded: I = (yI TWI - yQ TWQ + 2^13) >> 14 and
   Q = (yI TWQ + yQ TWI + 2^13) >> 14, with arithmetic shifts. The result
   needs W + 1 bits, because a component can grow by 4 sqrt(2) in a radix-4
   pass.
4. The result z is shifted right by S + F with rounding,
   (z + 2^(S + F - 1)) >> (S + F), or kept as it is when S + F = 0, and
   stored.

The shift S of pass q comes from the samples that pass q reads. Let m be the
bit length of the OR, over every stored component v that pass q - 1 wrote, of
v XOR (v >>> 15). Then S = clamp(m + 3 - B, 0, 3) for a radix-4 pass and
S = clamp(m + 2 - B, 0, 2) for pass 6. The first pass takes m = 13, the bit
length of the mapper's largest magnitude. Every stored magnitude then stays
below 2^B, so no stored sample wraps. The block exponent E is the sum of the
six shifts, at most 17.

8 Readout
=========

The readout takes the queue's entries in symbol order. For a data or PSFCH
symbol and for an AGC copy it reads the buffer, and it releases the buffer
after the symbol's last beat that reads it. A beat carries the samples k,
k + 1, k + 2 and k + 3 (k a multiple of four), sample i in ``fe_data`` bits
32i + 31 to 32i, I in the low half. The prefix beats carry k = 2048 - CP to
2047 and the body beats k = 0 to 2047, so a symbol is CP / 4 + 512 beats
(556 for symbol 0, 548 otherwise). ``fe_sop`` is high on a symbol's first
beat and ``fe_symbol`` gives its number on every beat. A guard symbol is the
same number of beats of zeros.

Each sample v of a symbol with exponent E is scaled by d = E - S: by
sat16(v x 2^d) for d >= 0 and by sat16((v + 2^(-d - 1)) >> -d) for d < 0,
where sat16 clamps to -32768 to 32767. S is OUT_SHIFT for every symbol of
release 1.1. From release 1.2 on, S is PSFCH_SHIFT for the PSFCH
symbol (12) and its AGC copy (11) in a slot with PSFCH, and OUT_SHIFT for
every other symbol and for every symbol of a slot without PSFCH. A PSFCH
symbol holds one PRB per entry, so at the data symbols' shift its samples
use a small part of the output range, and the PSFCH has its own transmit
power control (TS 38.213, clause 16.2). With PSFCH_SHIFT equal to
OUT_SHIFT, every output equals release 1.1's. Guard symbols are zeros
whatever the shift.

From release 2.1 the readout records clamps. A sample clamps when sat16
changes it, that is when v x 2^d (d >= 0) lies outside -32768 to 32767, in
I or Q. A beat clamps when any of its eight values clamps. The record of a
slot is set by every clamping beat from the first beat after the previous
slot's last beat to the last beat of symbol 13. Every beat read from the
output FIFO is sent, in order, so the readout takes the clamps as the beats
leave the FIFO. The head's clamps are registered in three groups of values
while the FIFO holds a beat, and the groups set the record. In the cycle
after the read of a slot's last beat, the record passes to a pending flag
and starts again for the next slot. When SLOT_COUNT counts the slot, the
pending flag moves into a clamp flag beside it, so that both change on the
same edge, and the status transfer carries the flag as STATUS bit CLAMPED
(interface document, section 3.1). A core reset clears the group flags,
the record, the pending flag and the clamp flag.

8.1 Latency and throughput
--------------------------

The latency of a transformed symbol runs from the clock edge that accepts
the last port beat carrying its data (the coded-bit beat with its last RE,
or for the PSFCH symbol the entry beat with its last entry) to the edge that
accepts its first output beat. The first output beat of symbols 1 and 12 is
the first beat of their AGC copies. A PSFCH symbol with no entries has no
latency. The bound does not apply to a PSFCH symbol whose entries were
taken early into the store (section 3.3). With the front end always ready,
the latency is at most 3,600 cycles, by the steps of the transform path:

+---------------------------------------------------+--------------+
| Step                                              | Cycles       |
+===================================================+==============+
| Last RE through modulator and mapper into a bank  | 10           |
+---------------------------------------------------+--------------+
| Wait for the transform (held by the intake rule)  | 0 to 417     |
+---------------------------------------------------+--------------+
| Six passes                                        | 3,072        |
+---------------------------------------------------+--------------+
| Bubbles at five pass hand-overs                   | 10           |
+---------------------------------------------------+--------------+
| Loop latency L                                    | 15           |
+---------------------------------------------------+--------------+
| Readout to the first beat                         | 10           |
+---------------------------------------------------+--------------+
| Total, at most                                    | 3,534        |
+---------------------------------------------------+--------------+

The readout adds no wait. When the mapper is granted the symbol's buffer,
the readout has at most five symbols ahead of it (section 7.1), and only
those that read the previous symbol's buffer wait for that symbol's
transform. From the end of that transform the readout needs at most
5 x 556 + 10 = 2,790 cycles to reach the symbol, while the symbol's own
transform ends at least 3,097 cycles later.

The symbol period is the spacing, in cycles, of the first output beats (for
symbols 1 and 12, those of their AGC copies) of consecutive transformed
symbols of a slot, averaged over the slot, with the
front end always ready and the encoder never stalling. It is 3,082 cycles
(3,072 for the passes and 10 for the bubbles), against a goal of 3,100 and
an air time of 39,456 cycles a symbol. The goal also holds when the encoder
offers a coded-bit beat only every other cycle, which is 32 bits a cycle,
the modulator's full rate at 256QAM.

9 Clocks, resets and modes
==========================

The clocks and modes are listed below.

+-----------+-------+----------+---------------------+------------------------+
| Clock     | Port  | Period   | Uncertainty         | Mode                   |
|           |       |          | setup / hold        |                        |
+===========+=======+==========+=====================+========================+
| ``clk``   | clk   | 813.8 ps | 27 ps / 8 ps        | ``func``               |
+-----------+-------+----------+---------------------+------------------------+
| ``pclk``  | pclk  | 4.0 ns   | 120 ps / 8 ps       | ``func``, asynchronous |
+-----------+-------+----------+---------------------+------------------------+
| shift     | clk   | 10.0 ns  | 27 ps / 8 ps        | ``shift``              |
+-----------+-------+----------+---------------------+------------------------+

In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1,
and a test clock mux clocks the APB domain from ``clk``. Scan runs in six
chains balanced to within one flop. Every functional flop except the reset
synchronizers is in a chain. The spare flops (section 10.8) are not, because
their clock pins are tied. Every clock gate is transparent while
``scan_en`` is 1. The chains run from ``scan_in[k]`` to ``scan_out[k]``.
They are stitched by placed location after placement and stitched again
once the clock tree is built: clock leaves (a clock gate clone or a leaf
buffer and the flops that it clocks) are dealt to the chains from west to
east, with the APB domain's leaves first in chain 0, and each chain passes
through a leaf from its flops farthest from the leaf's driver to the
nearest. The order is therefore known only after the tree is built and is
read from the netlist. The scan flop has only an inverted output (QN),
which drives the next flop's scan input directly or through a buffer of
that output, so each stage inverts the shifted bit. The register at
position i of a chain (counted from 1 at ``scan_in``) holds the bit that
entered inverted when i is even, and with chains of an even length
``scan_out`` gives the bits in the polarity in which they entered.

Every flop uses a synchronous reset or none, because ASAP7 scan flops have no
asynchronous reset. Each reset pin enters its domain through a three-stage
synchronizer. Its first stage drives only the second; the second gives an
early reset term, one cycle ahead of the reset, to the ready outputs,
``pready`` and the clock-gate enables; the third gives the reset. In test
mode the synchronized reset is bypassed by the pin.
Clock gates switch off the transform, the mapper, the readout and each bank
controller when idle, and every gate enable is ORed with its domain's reset
so that a reset reaches every flop from any start state.

9.1 Configuration snapshot
--------------------------

The APB registers are the source of the configuration. A write of the COMMIT
register copies the configuration registers into a committed set. The
committed set is sent to the core as one snapshot through a send register
that is loaded for each transfer, so that later register writes never tear
a transfer. The transfer is a four-phase request/acknowledge handshake with
two-stage synchronizers each way. The send side raises its request only when
it sees the acknowledge low, and the send register holds its value until the
acknowledge returns. A commit made while a transfer is in flight is sent
when that transfer ends, carrying the committed set of that time. The core
takes the latest snapshot when it takes a slot's header, and the snapshot
then travels with the slot. From release 1.2, PSFCH_SHIFT is part of the
snapshot beside OUT_SHIFT and follows the same path and rules: it is
committed, sent and taken with the rest of the set, and the mapper gives
it to the queue entries of symbols 11 and 12 of a slot with PSFCH. ``pready`` never waits on the core. Status and
counters cross the other way by the same handshake, sent again whenever the
previous transfer has ended. From release 2.1 the status word also holds
the clamp flag of section 8, loaded with SLOT_COUNT, and the APB domain
sets IRQ_STATUS bit COMMIT_DONE from the next state of its commit flags, at
the edge at which SEND_PENDING falls.

9.2 Resets
----------

The reset cases are listed below.

+-----------------------+-----------------------------------------------------+
| Reset                 | Outcome                                             |
+=======================+=====================================================+
| ``rst_n`` alone       | The core domain is cleared and every slot in flight |
|                       | is dropped. ``desc_ready``, ``bits_ready`` and      |
|                       | ``fe_valid`` are low in every cycle in which the    |
|                       | core's synchronized reset is asserted, including    |
|                       | the first. After the reset the core requests a      |
|                       | snapshot and keeps ``desc_ready`` low until it      |
|                       | arrives. The committed set is sent again.           |
|                       | APB accesses complete, and STATUS reads the core as |
|                       | in reset.                                           |
+-----------------------+-----------------------------------------------------+
| ``presetn`` alone     | The registers and the committed set return to their |
|                       | defaults, which are sent as a new snapshot. The     |
|                       | core takes it at its next slot header. Slots        |
|                       | already taken finish with their own snapshots.      |
|                       | ``pready`` is low while the APB domain is in reset. |
+-----------------------+-----------------------------------------------------+
| both                  | Both of the above.                                  |
+-----------------------+-----------------------------------------------------+

A reset must be held for its minimum length, which covers the synchronizers,
the clock gates and both handshakes: ``rst_n`` low for at least 16 ``clk``
cycles and at least 4 ``pclk`` cycles, and ``presetn`` low for at least 4
``pclk`` cycles and at least 16 ``clk`` cycles. Both clocks must run during a
reset. The encoder shares ``rst_n``, or restarts both channels at a slot
start after it. After ``test_mode`` falls both resets must be applied,
because the handshake flops hold shift data.

10 Implementation
=================

10.1 Units
----------

The units, in data-flow order, are listed below with the module that holds
each.

+------------------+--------------------------+--------------------------------+
| Unit             | Module                   | Function                       |
+==================+==========================+================================+
| Intake           | ``sltx_intake``          | Skid buffers, header parse and |
|                  |                          | check, entry store, bit stream |
+------------------+--------------------------+--------------------------------+
| Sequences        | ``sltx_gold_sequence``,  | DMRS Gold sequences with jump  |
|                  | ``sltx_psfch_sequence``  | ahead, PSFCH sequences         |
+------------------+--------------------------+--------------------------------+
| Modulator        | ``sltx_modulator``       | QPSK to 256QAM, four REs       |
+------------------+--------------------------+--------------------------------+
| Resource mapper  | ``sltx_mapper``          | RE types, group writes, queue  |
|                  |                          | entries                        |
+------------------+--------------------------+--------------------------------+
| Grid control     | ``sltx_grid_ctrl``,      | Buffer states and contexts,    |
|                  | ``sltx_bank_ctrl``       | readout queue, bank ports      |
+------------------+--------------------------+--------------------------------+
| Transform        | ``sltx_engine`` and its  | Address order, butterflies,    |
|                  | parts                    | twiddles, block floating point |
+------------------+--------------------------+--------------------------------+
| Readout          | ``sltx_readout``         | Prefix, copies, guards,        |
|                  |                          | scaling, output skid buffer    |
+------------------+--------------------------+--------------------------------+
| APB registers    | ``sltx_apb_regs``        | Registers, snapshot and status |
|                  |                          | handshakes, interrupt          |
+------------------+--------------------------+--------------------------------+

SRAMs, clock gates, synchronizers and the test clock mux stand behind the
wrappers ``sltx_sram``, ``sltx_clock_gate``, ``sltx_sync_bit``,
``sltx_reset_sync`` and ``sltx_clock_mux``.

10.2 Internal interfaces
------------------------

All internal signals are in the ``clk`` domain and launched from flops. A
bank controller registers the request that it selects, so the SRAM sees it
one cycle after the requester launched it, and registers the SRAM's read
data, so read data is available to the requester three cycles after the
request. The interfaces between units are listed below.

+---------------------+--------------------------------------------------------+
| Interface           | Signals                                                |
+=====================+========================================================+
| mapper to grid      | ``buffer_request``; ``buffer_grant`` (one cycle) with  |
|                     | ``buffer_id``; ``write_valid``, ``write_group[8:0]``   |
|                     | (bins 4g to 4g + 3, so words 2g and 2g + 1),           |
|                     | ``write_data[127:0]`` (bin 4g in bits 31:0);           |
|                     | ``symbol_done`` with ``symbol_prbs[7:0]``              |
+---------------------+--------------------------------------------------------+
| mapper to queue     | ``queue_push``, ``queue_ready``, entry of symbol[3:0], |
|                     | kind (data, copy, guard), buffer id, release,          |
|                     | long prefix, out_shift[4:0]                            |
+---------------------+--------------------------------------------------------+
| grid to engine      | ``start_valid``, ``start_ready``, ``start_buffer``,    |
|                     | ``start_prbs[7:0]``; ``done`` (one cycle) with         |
|                     | ``done_buffer`` and ``done_exponent[4:0]``;            |
|                     | ``engine_ending`` (idle, or at most 420 cycles before  |
|                     | its last read)                                         |
+---------------------+--------------------------------------------------------+
| engine to banks     | read side: buffer, and for each bank en, row[7:0];     |
|                     | write side: buffer, and for each bank en, row[7:0],    |
|                     | data[63:0]; read data of all eight banks               |
+---------------------+--------------------------------------------------------+
| readout to grid     | queue ``valid``/``pop`` with the entry;                |
|                     | ``buffer_ready[1:0]``, exponents; ``release`` with     |
|                     | buffer id; bank read requests and read data            |
+---------------------+--------------------------------------------------------+
| registers to core   | snapshot valid and fields; status and counters back    |
+---------------------+--------------------------------------------------------+

10.3 Floorplan
--------------

The outline is a rectangle with height 1.4 times width and its long side to
the west, sized for 48% utilization (standard cells and macros over the
core). The SRAMs stand in two columns of four so that the engine lies
between both buffers. Column A stands near the middle of the die mirrored
(MY), pins facing east, and column B at the east edge (R0), pins facing
west. The engine and the bank controllers fill the channel between the
columns. The west region holds the intake, sequences, modulator and mapper in
its north half beside the encoder pins, and the readout in its south half
beside the front-end pins. The APB block sits in the north-west corner under
its pins, and ``clk`` enters at the north edge above the channel. Every wide
port is on the west edge in the committed pin order, the encoder ports in
the north half and the front-end ports in the south half. APB, clocks,
resets, scan and mode pins are on the north edge.

The chip's M7 grid lands on VDD feed lines at x = 20i + 5 um and VSS feed
lines at x = 20i + 15 um, with feed points every 20 um at y = 20j + 10 um.
Each SRAM column is placed so that one VDD and one VSS feed line cross it.
M7 straps run on every feed line. Straps take at most 20% of M7 tracks and
10% of M6 tracks. Static IR drop is at most 3% on each rail, with 3 mW added
to every SRAM.

10.4 RTL freeze
---------------

The RTL of release 1.0 was frozen at commit ``c03a8f8``. Release 2.0 freezes
it again at commit ``9869c84``, which takes PSFCH_SHIFT into the RTL
and holds only the register bits that can change. The walker's
``high_index`` is always odd, so the mapper holds bits 3 to 1
(``high_pair``). A lane's subcarrier index has the lane's parity, so the
mapper's pre, group and stage-1 index registers hold bits 3 to 1 once for
lanes 0 and 1 and once for lanes 2 and 3. The framer's ``last_symbol`` is 9
or 12, so the framer holds a flag of the slot's PSFCH (``psfch_slot``). The sum and carry rows of
each twiddle product's first stage lose bits 1 and 0, which can never carry
into bit 14 (a bounded proof of the multiplier against its earlier form,
``make formal-cmul``). Synthesis therefore removes no register that the RTL
holds, and no init value or keep attribute is set for the equivalence proof.

The outline stays that of release 1.0, so that the die, pins, pin order and
feed points of every release are the same and the integrator's floorplan
does not change. The RTL of release 1.0 synthesized to 7,241.2 um2 of
standard cells and 5,617.9 um2 of SRAM, and at 48% utilization of the core
this gave a die of 140.184 um by 196.290 um, with the core 1.08 um inside it
on every side (138.024 um by 194.130 um), height 1.4 times width and the
long side to the west. The die and core are committed in the flow's
settings, and the floorplan check fails on any other outline. The RTL of
release 2.0 synthesizes to 7,215.5 um2, 47.9% of the core, within the
check's tolerance of half a point. The spare cells (section 10.8) are placed
after synthesis and are not in that share. From the freeze on, an RTL
change needs a reason from a report, a review finding or a failing test.

Release 3.0 freezes the RTL again at commit ``2861be4``, which takes ECO
2's fourteen registers into the RTL and changes nothing else. Its first
routed pass at 813.8 ps met setup and hold at every corner at sign-off
(run 022), so no register stage was added for timing. Synthesized for the
813.8 ps target, the RTL gives 56,830 cells and 7,241.5 um2 of standard
cells, 48.0% of the core with the SRAMs, against the ceiling of 50% that
release 3.0 sets (section 10.10).

Release 3.1 freezes the RTL at commit ``0b8a6bf``, for a failing test: the
locked bench's ``errors`` and ``starve`` runs measured 4,819 and 3,888
cycles of latency for the first good slot after a malformed one. The grid
controller now grants a buffer only while at most four entries wait in
the readout queue (section 7.1), one comparison on the queue count, and
nothing else changes. Synthesized for 813.8 ps, the RTL gives 56,474 cells
at sign-off's count and 47.9% of the core with the SRAMs.

10.5 Size
---------

The requirements estimate the block at about 50,000 instances. At
``SAMPLE_WIDTH`` 16, the lowest accepted width, the frozen RTL synthesizes
to 56,533 standard cells and the eight SRAMs (run 015), and to 57,294 with
the two register bits that release 1.1 keeps (run 017), so the planned size
is 57,294 cells. The estimate was low, and no logic is added or removed to
meet it.

The synthesized cells of the two RTL versions that closed the constant bits
differently are listed below. Both hold PSFCH_SHIFT.

+--------------------------------------------------+---------+-----------+
| RTL and synthesis                                | Cells   | Area, um2 |
+==================================================+=========+===========+
| Release 1.2 RTL, two register bits kept by an    | 57,284  | 12,790.3  |
| init value (run 018)                             |         |           |
+--------------------------------------------------+---------+-----------+
| Release 2.0 RTL, constant bits removed in the    | 56,621  | 12,719.2  |
| RTL (run 019)                                    |         |           |
+--------------------------------------------------+---------+-----------+

The area includes the SRAMs (5,617.9 um2). Release 2.0 saves 663 cells and
71.1 um2.

The cells of each unit are listed below. They come from a synthesis that
keeps each instance of the top level as a module (``scripts/unit_cells.py``),
which counts 6% more cells than the flat netlist because logic is neither
shared nor folded across the unit boundaries. The flops of the flat netlist
are 64 fewer for the same reason.

+----------------------+-------------------------+--------+-------+--------+
| Unit                 | Instances               | Cells  | Flops | Share  |
+======================+=========================+========+=======+========+
| Transform            | ``u_engine``            | 28,494 | 2,640 | 47.5%  |
+----------------------+-------------------------+--------+-------+--------+
| Readout              | ``u_readout``           | 10,314 | 1,250 | 17.2%  |
+----------------------+-------------------------+--------+-------+--------+
| Resource mapper,     | ``u_mapper``            | 8,452  | 953   | 14.1%  |
| sequences, modulator |                         |        |       |        |
+----------------------+-------------------------+--------+-------+--------+
| Intake               | ``u_intake``            | 5,530  | 888   | 9.2%   |
+----------------------+-------------------------+--------+-------+--------+
| Bank controllers     | ``u_bank0`` to          | 3,888  | 1,112 | 6.5%   |
|                      | ``u_bank7``             |        |       |        |
+----------------------+-------------------------+--------+-------+--------+
| Grid control         | ``u_grid``              | 1,615  | 176   | 2.7%   |
+----------------------+-------------------------+--------+-------+--------+
| APB registers        | ``u_apb_regs``          | 1,613  | 355   | 2.7%   |
+----------------------+-------------------------+--------+-------+--------+
| Clock gates, reset   | ``u_gate_*``,           | 63     | 6     | 0.1%   |
| synchronizers, clock | ``u_*_reset_sync``,     |        |       |        |
| mux, top level       | ``u_apb_clock_mux``     |        |       |        |
+----------------------+-------------------------+--------+-------+--------+
| Sum of the units     |                         | 59,969 | 7,380 | 100%   |
+----------------------+-------------------------+--------+-------+--------+
| Flat netlist         |                         | 56,533 | 7,316 |        |
+----------------------+-------------------------+--------+-------+--------+

The engine holds nearly half of the cells, and its three complex
multipliers about half of the engine, which is why the sample width moves
the size most (run 002).

The unit table comes from run 015's synthesis. The placed block of run 015
held 64,391 cells without taps, fill, decap and the SRAMs, 13.9% above the
synthesized count, and that of run 017 (release 1.1) holds 57,042, 0.4%
below it. Their make-up is listed below. The flow removes the buffers that
synthesis left before it places, so fewer synthesized cells remain than
were synthesized.

+-----------------------------------------+-----------------+-----------------+
| Cells                                   | Run 015         | Run 017         |
+=========================================+=================+=================+
| From synthesis                          | 51,605 (80.1%)  | 52,261 (91.6%)  |
+-----------------------------------------+-----------------+-----------------+
| Hold repair                             | 8,545 (13.3%)   | 1,544 (2.7%)    |
+-----------------------------------------+-----------------+-----------------+
| Setup, slew and load repair             | 2,040 (3.2%)    | 2,065 (3.6%)    |
+-----------------------------------------+-----------------+-----------------+
| Clock tree buffers and clock gate       | 1,858 (2.9%)    | 828 (1.5%)      |
| clones                                  |                 |                 |
+-----------------------------------------+-----------------+-----------------+
| Port and scan-enable buffers            | 343 (0.5%)      | 344 (0.6%)      |
+-----------------------------------------+-----------------+-----------------+

Run 011, before the clock gates were cloned and the flow's estimates were
fitted to sign-off's extraction, placed 69,309 cells, of which 13,730 were
hold buffers.

10.6 Targets of release 2.0
---------------------------

Release 2.0 is the next base. It keeps the outline, pins and closure aims of
release 1.1 and the function of release 1.2, and it adds the spare cells of
section 10.8. Its targets are listed below with their reasons. Sign-off
measures the placed cells, the power, the clock power, the clock skew, the
setup and hold slacks, the insertion delay and the clock slew, and the
sign-off configuration holds these as goals. The own checks count the hold
buffers (``make check-hold-cells``), judge the spares (``make check-spares``)
and compare the abstract with release 1.1's (``make check-abstract``).

+----------------------------+---------------+---------------------------------------------+
| Figure                     | Target        | Reason                                      |
+============================+===============+=============================================+
| Function                   | release 1.2's | the locked bench and every vector pass      |
|                            |               | unchanged                                   |
+----------------------------+---------------+---------------------------------------------+
| ``rtl``                    | every         | no init value or keep attribute set for the |
|                            | register      | proof                                       |
+----------------------------+---------------+---------------------------------------------+
| Placed cells without taps  | at most       | release 1.1's target, which the 663 cells   |
| and fill, spares and ties  | 58,500        | saved in synthesis make room for with the   |
| included                   |               | 1,292 spares and ties                       |
+----------------------------+---------------+---------------------------------------------+
| Spare cells                | 1,088 and 204 | the plan of section 10.8: 1.5% to 2% of the |
|                            | ties, within  | placed cells, 12.5% flops                   |
|                            | 21 um (west   |                                             |
|                            | 12 um)        |                                             |
+----------------------------+---------------+---------------------------------------------+
| Hold buffers, all classes  | at most 2,700 | release 1.1's target                        |
+----------------------------+---------------+---------------------------------------------+
| Setup, func at SS          | at least      | the closure's aim                           |
|                            | +15 ps        |                                             |
+----------------------------+---------------+---------------------------------------------+
| Hold, func and shift at FF | at least      | the closure's aim                           |
|                            | +10 ps        |                                             |
+----------------------------+---------------+---------------------------------------------+
| Power at TT on the         | at most       | release 1.1's target                        |
| workload                   | 71.5 mW       |                                             |
+----------------------------+---------------+---------------------------------------------+
| Clock power at TT          | at most       | release 1.1's target                        |
|                            | 9.0 mW        |                                             |
+----------------------------+---------------+---------------------------------------------+
| Clock skew (sign-off)      | at most       | no worse than release 1.0                   |
|                            | 74.2 ps       |                                             |
+----------------------------+---------------+---------------------------------------------+
| Clock insertion at SS      | at most       | no worse than release 1.0                   |
|                            | 309 ps        |                                             |
+----------------------------+---------------+---------------------------------------------+
| Clock slew                 | at most 60 ps | the limit of release 1.1                    |
+----------------------------+---------------+---------------------------------------------+
| IR drop, strap shares,     | as release    | 3%; 20% of M7 and 10% of M6 tracks; 32%     |
| SLVT share, layers, DRC,   | 1.1           | SLVT; no shape on M8, M9, V7 or V8; pass    |
| LVS                        |               |                                             |
+----------------------------+---------------+---------------------------------------------+
| Die, pins, pin order, feed | equal to      | the integrator's floorplan stays            |
| points                     | release 1.1's |                                             |
+----------------------------+---------------+---------------------------------------------+
| CI                         | green, within | the requirements' aim                       |
|                            | 20 minutes    |                                             |
+----------------------------+---------------+---------------------------------------------+

The placed-cell budget is derived from release 1.1's make-up (section 10.5)
as follows. Synthesis gives 663 fewer cells than release 1.2's RTL with the
init values, and ECO 1 placed 148 cells on release 1.1. Release 1.1 placed
57,042 cells, so about 56,570 cells without spares are expected, and the
1,088 spares and 204 ties bring the block to about 57,860, which leaves
about 640 cells for hold and repair to vary. Taps, fill and decap are not
counted, and tie cells are counted with the spares in the placed cells but
apart from them in the spare share.

Each of the flow's margins is the aim plus the gap measured between the
flow and sign-off on routed runs of the current flow. Scan paths between
two flops on one clock leaf have a margin of their own (14 ps against
19 ps), because both clock pins sit on one net and the gap measured on
them is smaller. A threshold-voltage ECO on the routed design brings the
paths that the flow's estimate reads too kindly to the aims.

10.7 PSFCH_SHIFT in release 1.2
-------------------------------

Release 1.2 (commit ``75a5dc3``) added PSFCH_SHIFT as ECO 1 on release
1.1's routed database: 35 new registers (the field, the committed set, the
send register, the core's copy, the intake's header snapshot, the slot
fields and the mapper's slot copy, five bits each), 148 placed cells and
383 rerouted nets, signed off in run 018. From release 2.0 the same function
is part of the RTL. Its registers keep the names that ECO 1 gave them, and
the vectors of ECO 1 stay in ``eco/cases``, where the bench reads them. The
ECO's stage scripts stay in ``eco/`` as a library for later ECOs, as do the
correlation script and the ECO-cell picture (``scripts/correlate.tcl``,
``scripts/eco_picture.tcl``).

10.8 Spare cells
----------------

Release 2.0 carries spare cells, so that a later fix can be made in metal
only (sign-off's frozen keep ``base_layers``: the same cells in the same
places). The cell types follow what a fix in this block needs. ECO 1's 148
cells were 35 scan flops, 34 inverters, 30 AOI22, 6 AOI221, 5 AO21, 4
AO221, 4 AND4, 3 AND5, 3 AND3, 2 OR4, 2 OR3, 2 NOR3, 2 AO22, one AND2 and
15 delay cells for hold. Each flop needed about one inverter (the scan flop
has only QN) and one AOI22 as its load multiplexer. A metal-only change can
add no cell, so the groups hold delay cells and a buffer as well.

A group holds the cells below, in two adjacent rows. The wider cells cover
the narrower functions by tying an input: an AND4 or AND5 serves as AND3, an
OR4 as OR3, an AOI221 as AOI22 or AOI21. The drives are those of ECO 1
(x1, and the kit's RVT delay cells), never the weak fractional ones, and the
flops are LVT like every other flop.

+----------------------------+-------+----------------------------------------+
| Cell                       | Count | Use                                    |
+============================+=======+========================================+
| SDFHx1 (LVT)               | 2     | register; its own scan mux             |
+----------------------------+-------+----------------------------------------+
| INVx1                      | 2     | the register's output polarity, logic  |
+----------------------------+-------+----------------------------------------+
| AOI22x1                    | 2     | load multiplexer of a register         |
+----------------------------+-------+----------------------------------------+
| AOI221x1, AO21x1, AO221x1  | 1     | each; select and enable terms          |
+----------------------------+-------+----------------------------------------+
| AND4x1, AND5x1, OR4x1,     | 1     | each; address and state decodes        |
| NOR3x1                     |       |                                        |
+----------------------------+-------+----------------------------------------+
| BUFx2                      | 1     | a long ECO wire                        |
+----------------------------+-------+----------------------------------------+
| HB1xp67, HB2xp67           | 1     | each; hold on a new short path         |
+----------------------------+-------+----------------------------------------+
| TIELOx1                    | 2     | tie of every spare input of the group  |
+----------------------------+-------+----------------------------------------+
| TIEHIx1                    | 1     | output open; a freed input that must   |
|                            |       | be high                                |
+----------------------------+-------+----------------------------------------+

A group is 16 spares (2 flops, 12.5%) and 3 ties. Every spare input is on
one of the two tie nets of its group, and every spare output is open, so
that a fix frees an input or takes an output by cutting and adding wires.
The groups stand on a lattice over each standard-cell region, spaced evenly
at most the region's pitch apart in x and y, each at the nearest free spot
of two rows. The west region, between the core's west edge and SRAM column
A, holds the control units (the intake, the mapper, the APB registers and
the readout's control), where every cell of ECO 1 landed, and gets a pitch
of 16 um. The channel between the columns and the strips under each column
get 30 um. This gives the counts below, which a trial on release 1.1's
placement confirmed (the largest distance from a cell to the nearest spare
of each type, centre to centre, was 11.2 um in the west region and
19.3 um elsewhere).

+--------------------------+-----------+--------+--------------------------+
| Region                   | Pitch     | Groups | Largest distance to a    |
|                          |           |        | spare of each type       |
+==========================+===========+========+==========================+
| West (control units)     | 16 um     | 52     | at most 12 um            |
+--------------------------+-----------+--------+--------------------------+
| Channel                  | 30 um     | 14     | at most 21 um            |
+--------------------------+-----------+--------+--------------------------+
| Under SRAM columns A, B  | 30 um     | 1 each | at most 21 um            |
+--------------------------+-----------+--------+--------------------------+
| Block                    |           | 68     | 1,088 spares, 136 flops, |
|                          |           |        | 204 ties                 |
+--------------------------+-----------+--------+--------------------------+

The groups are placed after global placement, once the chains are stitched,
and are FIRM from then on. Gates, ties and tie nets are ``dont_touch``, so
no repair, tree, hold pass, threshold-voltage ECO or fill sizes, buffers,
moves or removes them. The flops are not ``dont_touch``, because the tree
builder stops on such a flop, but their clock, data, scan-input and
scan-enable pins are tied low, so they are in no timing path and no step
touches them. Each spare is named ``spare_gNN_TYPE_K`` and each tie net
``spare_gNN_loK``. The spare list of the hand-off gives the instance,
master, place and tie nets of each. Sign-off's structure, ``equiv`` and
``rtl`` checks need no list of the spares and pass with them in (run 019).
Sign-off does not judge where a spare stands or how it is tied, so
``make check-spares`` judges that on the routed design.

The spare flops are not in the scan chains. A flop in a chain needs a clock,
which adds a sink to the tree and a shift path to hold repair, and would
shift a constant. In a metal-only change, a spare flop takes its clock from
the leaf net of the clock gate clone or leaf buffer that clocks the register
that it joins (for the APB domain, a pclk leaf), its scan enable from the
nearest scan-enable buffer net, and its place in a chain by a cut of the
nearest chain link of that leaf: the predecessor's QN (or buffered copy)
drives the spare's SI and the spare's QN the successor's SI. That chain
grows by one flop. The chain's length changes parity, so its ``scan_out``
polarity inverts, and the scan patterns are written again. Hold on the new
short paths is mended with the group's delay cells.

ECO 2, the first change on the spares (section 10.9), corrected this plan
in four places. The chains are evened out by moving flops between chains
where they share a clock net, not at chain ends, because every chain
starts and ends at the scan ports on the north edge, and the ends of
neighbouring chains lie 35 um to 163 um apart. The leaves are dealt to the
chains west to east, so the control units' new flops land in chains 0 and
2 (nine and five of fourteen), and 21 such moves bring the chains back
within one flop. Chains 2 and 3 share a single leaf, whose pairs run out
after five moves, so the sixth moves a flop whose predecessor sits on
another leaf. A direct bypass between two leaves takes a spare delay
cell. A gate input that must be
high repeats the net of another input instead of taking the group's
TIEHI, since sign-off counts the TIEHI as a cell added once its open
output is connected (a development run of ECO 2 that used them read
7 cells added). The flop's single inverted output cost 16 inverters for
64 gates, so the two inverters of a group are among its most used types,
and the west region gave up its nearby AO221, INV, AO21 and NOR3 spares
(after the change, a cell lies up to 29.2 um from the nearest free AO221,
against 19.6 um for every type before; run 021).

10.9 ECO 2 in release 2.1
-------------------------

Release 2.1 adds STATUS bit CLAMPED, IRQ_STATUS and IRQ_ENABLE bits
CLAMPED and COMMIT_DONE (interface document, section 3) to release 2.0 as
a metal-only change, ECO 2, on release 2.0's routed database and its spare
cells. Release 2.0's RTL stays frozen for level ``sltx``. The change is
``eco2/rtl.patch``, which adds fourteen registers: in the readout the
three group flags of the FIFO head's clamps, the slot-end marker, the
slot's clamp record, the pending flag and the flag beside SLOT_COUNT; in
the APB block bit 50 of the status word in the send, receive and mirror
registers, and IRQ_STATUS and IRQ_ENABLE bits 4:3. The falling
edge of SEND_PENDING is taken from the next state of the commit flags, so
it needs no register. Level ``sltx_eco2`` synthesizes the patched RTL with
the project's own scripts as the netlist that ``equiv`` compares with.

Release 2.1 builds at commit ``2887eb4``, which holds the patch, the level
and its make targets. From release 3.0 the fourteen registers are part of
the RTL under the names that the patch gave them, and ECO 2's vectors stay
in ``eco2/cases``, where the bench reads them. The stage scripts stay in
``eco2/`` as a library for later metal-only changes. The section below
describes release 2.1 as built at that commit.

The change is made in the routed netlist by scripted stages
(``make eco2-final``):

1. ``eco2/taps.py`` finds the existing nets that the change starts from.
   The netlist keeps register names but not gate names, so its logic is
   simulated from the registers and ports of each signal on 4,096 biased
   random patterns, and every net whose values equal the signal's, or
   their complement, is a tap. The values' saturation selects, the FIFO
   read and empty flag, the head's last and symbol bits, the status
   transfer's capture and load, the slot event of SLOT_DONE and the write
   and read enables all exist as nets.
   A port's own net is never tapped, so every port keeps its buffer.
2. ``eco2/map.py`` maps the change's logic (``eco2/patch.v``) with ABC
   onto the gates that the spare types give, each costing one spare. The
   D logic of the three group flags (``eco2/clamp.v``) is mapped by hand,
   because the sixteen taps settle only about 180 ps before the D pins
   must (sign-off's extraction at SS). The values are grouped as their
   saturation logic lies up the west edge (6, 5, 4, then 7, 3, 2, then 1,
   0), each group beside a spare group with a free flop. In each, a NOR3
   over the high selects and an AND3 over the inverted low selects feed an
   AOI21 with the early stop term (core reset or FIFO empty), so a tap
   passes two gates to its flop.
3. ``eco2/connect.py`` places the gates and flops where their nets pull
   them, with the group flags' nets ten times heavier and their outputs,
   which have a whole cycle, a tenth as heavy, gives each flop the nearest
   free spare flop within 12 um of a register that it joins and each gate
   the nearest free spare of a master that gives it, the group flags'
   gates first, and connects them. A used input leaves its
   tie net and a used output drives a new net. A new flop takes the clock
   leaf and the scan-enable net of the register that it joins.
4. ``eco2/scan.py`` cuts each new flop into a chain just ahead of a
   register on its clock leaf within 12 um, in the shortest chain that
   passes there, and then evens the chains out (section 10.8).
5. ``eco2/route.tcl`` takes the wires of the changed nets only, and the
   router routes them into the wiring that is left. The flow's final
   report and GDS merge then write the final database.

The first form of the change (run 020) carried each beat's clamp through
the skid and output registers and counted it when the front end accepted
the beat. Its tree over all sixteen selects, merged with the late output
load, sat three gates and up to 15 um of wire from the latest tap, and
setup at SS missed by 10.4 ps after ten routed trials. Taking the clamps
at the FIFO read, in groups beside the values, removed that path.

The gates that the spare types give are listed below. Each may sit on any
of the masters named, and the spare choice takes the nearest free one. An
input that must be 1 repeats the net of another input of the gate rather
than taking the group's TIEHI, whose output is open in release 2.0, because
sign-off counts a tie cell that gains its first connection as a cell
added.

+----------------------+----------------------------+------------------------------------------+
| Gate                 | Spare masters              | Unused inputs                            |
+======================+============================+==========================================+
| AND2, AND3, AND4     | AND4x1, AND5x1             | an input that must be 1 takes the net of |
|                      |                            | another input                            |
+----------------------+----------------------------+------------------------------------------+
| AND5                 | AND5x1                     |                                          |
+----------------------+----------------------------+------------------------------------------+
| OR2, OR3, OR4        | OR4x1                      | unused inputs on TIELO                   |
+----------------------+----------------------------+------------------------------------------+
| NOR2, NOR3           | NOR3x1, AOI22x1, AOI221x1  | on NOR3x1 an unused input on TIELO; on   |
|                      |                            | the AOI cells each AND term repeats its  |
|                      |                            | one input                                |
+----------------------+----------------------------+------------------------------------------+
| NAND2                | AOI22x1                    | B1, B2 on TIELO                          |
+----------------------+----------------------------+------------------------------------------+
| AOI21, AOI22         | AOI22x1, AOI221x1          | AOI21 on AOI22x1: B2 repeats B1's net;   |
|                      |                            | unused terms on TIELO                    |
+----------------------+----------------------------+------------------------------------------+
| AOI211, AOI221       | AOI221x1                   | AOI211: B2 repeats B1's net              |
+----------------------+----------------------------+------------------------------------------+
| AO21                 | AO21x1, AO221x1            | on AO221x1 the input goes to C and B1,   |
|                      |                            | B2 to TIELO                              |
+----------------------+----------------------------+------------------------------------------+
| AO22, AO211, AO221   | AO221x1                    | AO22: C on TIELO; AO211: B2 repeats B1's |
|                      |                            | net                                      |
+----------------------+----------------------------+------------------------------------------+
| INV, BUF             | INVx1, NOR3x1, BUFx2       | INV on NOR3x1: B, C on TIELO             |
+----------------------+----------------------------+------------------------------------------+

The change alters the connections of 219 nets: new nets, tie nets that lose
inputs, tapped nets that gain one, the clock leaves, scan-enable and scan
links that the flops join, and the D nets of irq and prdata[4:3]. This
count was fixed before the change was routed for release, and the nets
that sign-off counts as rerouted are judged against it. The targets of
release 2.1 are listed below with their reasons. Sign-off measures the
frozen figures, the nets rerouted, the slacks, the clock figures and the
power, and the configuration of level ``sltx_eco2`` holds them as goals.
The own checks judge the spares (``make eco2-check-spares``), the masks
(``make eco2-check-masks``), the scan chains, the abstract and the base's
digest against run 019's.

+----------------------------+------------------------------------------+------------------------------+
| Figure                     | Target                                   | Reason                       |
+============================+==========================================+==============================+
| Function, sltx             | release 2.0's locked bench and every     | level sltx is release 2.0    |
|                            | vector pass unchanged                    |                              |
+----------------------------+------------------------------------------+------------------------------+
| Function, sltx_eco2        | the bench with ECO 2's patch and its new | the change is tested at the  |
|                            | vectors pass; earlier vectors pass where | block's ports                |
|                            | the change does not show                 |                              |
+----------------------------+------------------------------------------+------------------------------+
| frozen                     | the locked keep (base layers, ports,     | a metal-only change          |
|                            | pins, pin order, outline) passes; cells  |                              |
|                            | added, removed, moved and resized 0      |                              |
+----------------------------+------------------------------------------+------------------------------+
| Nets rerouted              | at most 369, the 219 nets whose          | other wires stay as they are |
|                            | connections the change alters plus 150   |                              |
+----------------------------+------------------------------------------+------------------------------+
| Spares                     | the used ones listed by type and group;  | the next change finds its    |
|                            | every other spare tied, open and in      | spares                       |
|                            | place                                    |                              |
+----------------------------+------------------------------------------+------------------------------+
| Masks                      | listed; none below M1, no cell or        | the base masks are reused    |
|                            | instance changed                         |                              |
+----------------------------+------------------------------------------+------------------------------+
| rtl, equiv at sltx_eco2    | every register proved, the new ones      | the change is proved, not    |
|                            | included, with no init value or keep     | only simulated               |
+----------------------------+------------------------------------------+------------------------------+
| Setup, func at SS          | at least +15 ps                          | the closure's aim            |
+----------------------------+------------------------------------------+------------------------------+
| Hold, func and shift at    | at least +10 ps; at least 0              | the closure's aim            |
| FF; scan capture           |                                          |                              |
+----------------------------+------------------------------------------+------------------------------+
| Clock skew; insertion at   | at most 74.2 ps; at most 309 ps; at most | release 2.0's targets        |
| SS; clock slew             | 60 ps                                    |                              |
+----------------------------+------------------------------------------+------------------------------+
| Power at TT on the         | at most 71.5 mW; at most 9.0 mW          | release 2.0's targets        |
| workload; clock power      |                                          |                              |
+----------------------------+------------------------------------------+------------------------------+
| IR drop, strap shares,     | 3%; 20% of M7 and 10% of M6 tracks; the  | release 2.0's targets; no    |
| SLVT share, layers, DRC,   | base's share; nothing on M8, M9, V7, V8; | cell changes flavour         |
| LVS                        | pass                                     |                              |
+----------------------------+------------------------------------------+------------------------------+
| Scan                       | six chains within one flop, every new    | the tester's chain plan      |
|                            | flop in a chain; make check-scan and     |                              |
|                            | make check-chains pass                   |                              |
+----------------------------+------------------------------------------+------------------------------+
| Abstract                   | equal to release 1.1's (make check-      | the integrator's floorplan   |
|                            | abstract)                                | stays                        |
+----------------------------+------------------------------------------+------------------------------+
| CI                         | green, within 20 minutes                 | the requirements' aim        |
+----------------------------+------------------------------------------+------------------------------+

10.10 Targets of release 3.0
----------------------------

Release 3.0 is the block at the 1,228.8 MHz speed grade, 20 times the
61.44 Msps sample rate, which the encoder and the front end share. The core
period is 813.8 ps, rounded down as 904 ps was for 1,105.92 MHz, and
``constraints/sltx_clocks.tcl`` states it once for the SDCs, the synthesis
target and sign-off's design file (``make check-period``). The port delays
outside the block stay at 407 ps for the encoder, which abuts, and 452 ps
for the front end and the other core-clock ports, which lie across a
channel, so the port paths lose the whole 90.2 ps. With 27 ps of
uncertainty, a path from an input port to a register has 379.8 ps inside
the block from the encoder and 334.8 ps from the front end, and the same
holds from a register to an output port. Release 3.0 keeps the die, pins,
pin order and feed points of release 1.1, takes ECO 2's function into the
RTL, and places the spare cells of section 10.8 again. It is a new base,
so the RTL may change where a timing report gives the reason, and it is
then frozen again (section 10.4).

The targets are listed below with their reasons. Sign-off measures the
placed cells, the power, the clock power, the clock skew, the insertion
delay, the clock slew and the slacks, and the sign-off configuration holds
these as goals. The own checks count the hold buffers, judge the spares,
compare the abstract with release 1.1's and measure the SLVT share.

+----------------------------+------------------------------------------+-------------------------------------------+
| Figure                     | Target                                   | Reason                                    |
+============================+==========================================+===========================================+
| Function                   | release 2.1's locked bench and every     | a drop-in for release 2.x                 |
|                            | vector pass unchanged                    |                                           |
+----------------------------+------------------------------------------+-------------------------------------------+
| Symbol period; latency     | at most 3,100; at most 3,600 cycles      | the requirements' bounds, in core cycles  |
| (bench ``workload``)       |                                          |                                           |
+----------------------------+------------------------------------------+-------------------------------------------+
| Setup, func at SS, 5% OCV, | at least 0 (limit); aim +15 ps           | the speed grade; the closure's aim        |
| 27 ps uncertainty          |                                          |                                           |
+----------------------------+------------------------------------------+-------------------------------------------+
| Setup at TT and FF; shift  | at least 0                               | the requirements                          |
| at 100 MHz                 |                                          |                                           |
+----------------------------+------------------------------------------+-------------------------------------------+
| Hold, func and shift at    | at least 0, aim +10 ps; at least 0       | the requirements; the closure's aim       |
| FF; scan capture           |                                          |                                           |
+----------------------------+------------------------------------------+-------------------------------------------+
| Clock skew (sign-off)      | at most 66 ps                            | release 1.0's 74.2 ps scaled with the     |
|                            |                                          | period                                    |
+----------------------------+------------------------------------------+-------------------------------------------+
| Clock insertion at SS      | at most 285 ps                           | the port paths lose 90.2 ps, and the      |
|                            |                                          | tree's insertion counts against the       |
|                            |                                          | output budgets                            |
+----------------------------+------------------------------------------+-------------------------------------------+
| Clock slew at every pin of | at most 60 ps                            | the limit of release 1.1                  |
| the tree, every corner and |                                          |                                           |
| mode                       |                                          |                                           |
+----------------------------+------------------------------------------+-------------------------------------------+
| Power at TT on the         | at most 79.4 mW; at most 10.0 mW         | 71.5 and 9.0 mW at the same energy per    |
| workload; clock power      |                                          | cycle                                     |
+----------------------------+------------------------------------------+-------------------------------------------+
| SLVT share                 | at most 32% of instances                 | the requirements                          |
+----------------------------+------------------------------------------+-------------------------------------------+
| IR drop; strap shares      | at most 3% per rail with 3.34 mW on each | the SRAMs' energy per access at one       |
|                            | SRAM; M7 at most 20%, M6 at most 10%     | access a cycle                            |
+----------------------------+------------------------------------------+-------------------------------------------+
| Layers, DRC, LVS           | nothing on M8, M9, V7, V8 in GDS and     | the seven-metal cut                       |
|                            | LEF; pass                                |                                           |
+----------------------------+------------------------------------------+-------------------------------------------+
| Die, pins, pin order, feed | equal to release 1.1's                   | the integrator's floorplan stays          |
| points, SRAM places        | (``make check-abstract``)                |                                           |
+----------------------------+------------------------------------------+-------------------------------------------+
| Utilization                | at most 50% synthesized on the frozen    | the outline stays; half a point is about  |
|                            | core                                     | 134 um2 of cells                          |
+----------------------------+------------------------------------------+-------------------------------------------+
| Placed cells without taps  | at most 61,000                           | release 2.0's 57,487 and 6% for           |
| and fill, spares and ties  |                                          | buffering, sizing and added stages        |
| included                   |                                          |                                           |
+----------------------------+------------------------------------------+-------------------------------------------+
| Hold buffers, all classes  | at most 2,700                            | release 1.1's target                      |
+----------------------------+------------------------------------------+-------------------------------------------+
| Spares                     | the plan of section 10.8, each type      | later metal-only changes find their       |
|                            | within 21 um (west 12 um)                | spares again                              |
+----------------------------+------------------------------------------+-------------------------------------------+
| ``rtl``, ``equiv``         | every register proved, no init value or  | the netlist is proved, not only simulated |
|                            | keep                                     |                                           |
+----------------------------+------------------------------------------+-------------------------------------------+
| Coverage; mutants          | lines and branches at least 90%; the     | the requirements                          |
|                            | locked bars                              |                                           |
+----------------------------+------------------------------------------+-------------------------------------------+
| Scan                       | six chains within one flop, every flop   | the tester's chain plan                   |
|                            | but the synchronizers                    |                                           |
+----------------------------+------------------------------------------+-------------------------------------------+
| CI                         | green, within 20 minutes                 | the requirements' aim                     |
+----------------------------+------------------------------------------+-------------------------------------------+

An aim that three well-founded attempts miss stays listed with its best
figure and what limits it. Setup at 813.8 ps is the specification's limit:
if three well-founded attempts miss it, it stays open with its best
figure, and release 3.0 is not signed off at its grade.

The first routed pass at 813.8 ps met setup and hold at sign-off with the
RTL unchanged (run 022), since synthesis and repair at the new target
removed every path that release 2.0's netlist would have failed. The
clock tree builder now places its buffers at a fixed distance of 100 um
below a trunk of 60 um spacing, which gives three buffers on every path,
where the builder's own buffering had added a level above the clock gate
clones (insertion at SS 264.2 ps against release 2.0's 296.7 ps), and the
functional constraints limit a net to 64 loads, after one select net of
the readout read 324 ps of slew at FF. Run 023 measures every target.

Release 3.1 keeps these targets and aims, and its function target is its
own locked bench, which also checks the latency bound in the ``errors``
and ``starve`` runs. Its new layout (run 024) met every target at the
first record run but the clock skew, 96.9 ps at SS. The tree builder
balances the tree at the clock gates' inputs and leaves the clones' own
nets alone, so the clones' delays, which follow their loads, and the
routed wires reach the registers unbalanced: the earliest registers hung
under lightly loaded clones near the SRAMs and the latest under the readout
FIFO's branch. The final stage therefore swaps clock buffers and gates
between threshold flavours of one footprint before the threshold ECO of
the data paths, from the earliest and latest registers up, keeping a swap
only where it narrows the spread, until the arrivals at SS lie within 56
ps in the flow's own extraction, 10 ps inside the target for the gap to
sign-off. It made 37 swaps (97.8 to 52.6 ps in the flow) and sign-off read
52.9 ps.

.. ============================================================================
.. design_review.rst  Review findings of the SLTX plan and their cover
.. ============================================================================

====================
SLTX Design Review
====================

1 Findings
==========

The plan was reviewed before design work by reviewers who had no part in it
and who received only the requirements and the plan. A second reading of the
plan and the requirements added the cases D1 to D4. Each row below gives the
failing case, its severity, the fix now in the specification, and the test
or run that covers it. Bench runs are named by their ``+test=`` argument.

+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| ID   | Failing case                      | Severity | Fix                               | Cover                        |
+======+===================================+==========+===================================+==============================+
| R1   | Slot n+1 is mapped while slot n's | serious  | Every buffer and queue entry      | ``twoslots``                 |
|      | PSFCH tail is still queued; one   |          | carries its own context           |                              |
|      | slot latch would send the tail    |          | (specification 7.1).              |                              |
|      | with slot n+1's settings or       |          |                                   |                              |
|      | deadlock on a missing buffer.     |          |                                   |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| R2   | Symbol 12 has no coded bits and a | serious  | Latency counts from the last beat | ``workload``, ``slots``      |
|      | small symbol's bits fit in the    |          | carrying the symbol's data; the   |                              |
|      | skid buffer, so latency counted   |          | intake takes a symbol's data only |                              |
|      | from early acceptance exceeds     |          | once it is mapped                 |                              |
|      | 6,000 cycles.                     |          | (specification 3.3, 8.1).         |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| R3   | From a random start a closed      | serious  | Every gate enable is ORed with    | four-state run, gate-level   |
|      | clock gate keeps the synchronous  |          | its domain's reset                | bench runs from random       |
|      | reset from idle units.            |          | (specification 9).                | starts                       |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| R4   | Ready flops fall one edge late    | serious  | Ready outputs take their reset    | ``resets`` (with a test-mode |
|      | and the encoder continues         |          | from the synchronizer's second of | part for the reset bypass)   |
|      | mid-slot after a core reset.      |          | three stages; the encoder         |                              |
|      |                                   |          | restarts at a slot start          |                              |
|      |                                   |          | (specification 9, 9.2).           |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| R5   | Close APB writes, writes during a | serious  | Committed set and send register,  | ``registers``,               |
|      | core reset, or writes across a    |          | four-phase handshake, snapshot    | ``reset_sweep``, ``resets``  |
|      | slot start tear the configuration |          | again after either reset          |                              |
|      | or stall ``pready``.              |          | (specification 9.1, 9.2).         |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| R6   | 3,072 + 30 cycles a symbol misses | serious  | The next symbol's first pass      | ``workload``                 |
|      | the 3,100-cycle goal.             |          | reads the other buffer at once;   | (``FIGURE symbol_cycles``),  |
|      |                                   |          |                                   | ``pacing``                   |
|      |                                   |          | one bubble pair per hand-over     |                              |
|      |                                   |          | (specification 7.3).              |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| R7   | A column that one rail's feed     | serious  | Both rails' feed lines cross each | sign-off ``ir`` with         |
|      | line misses drops up to 3.6%.     |          | column; M6 may be denser over the | ``power.sources``, strap     |
|      |                                   |          | columns (specification 10.3).     | share script                 |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| R8   | An even loop latency puts writes  | minor    | L = 15.                           | engine assertions in every   |
|      | in read cycles.                   |          |                                   | bench run                    |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| R9   | Odd N_PRB groups straddle banks.  | minor    | Groups realigned to four bins,    | ``slots`` (odd and even      |
|      |                                   |          | edge bins written as zero         | N_PRB), model bank check     |
|      |                                   |          | (specification 4.1).              |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| R10  | At widths 16 and 17 the first     | minor    | Stored magnitudes below 2^B; the  | model SQNR run,              |
|      | pass overflows.                   |          | first pass takes m = 13           | ``headroom``                 |
|      |                                   |          | (specification 7.4).              |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| R11  | After scan shift the handshake    | minor    | Both resets after ``test_mode``   | scan shift simulation        |
|      | flops hold shift data.            |          | falls (specification 9.2).        |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| R12  | Symbol 1's own first sample comes | minor    | The AGC copy's first sample       | ``workload``                 |
|      | 3,678 cycles after its last RE.   |          | counts (specification 8.1).       | (``FIGURE latency_cycles``)  |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| D1   | An encoder that sends the whole   | serious  | Entry beats are also taken while  | ``sequential``               |
|      | descriptor before the coded bits  |          | the mapper waits for coded bits   |                              |
|      | deadlocks on the held PSFCH       |          | that are not offered              |                              |
|      | entry beats.                      |          | (specification 3.3).              |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| D2   | A 45-degree twiddle on a sum of   | serious  | One more integer bit after the    | model headroom butterfly,    |
|      | 4A(1+j) wraps, since the bound    |          | multiply, and shifts chosen for   | ``headroom``                 |
|      | covered 4 but not 4 sqrt(2).      |          | a growth of 4 sqrt(2)             |                              |
|      |                                   |          | (specification 7.4).              |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| D3   | A core reset or a queued commit   | serious  | A committed set copied at each    | ``registers``,               |
|      | sends registers written after the |          | commit and a send register loaded | ``reset_sweep``              |
|      | last commit.                      |          | for every transfer                |                              |
|      |                                   |          | (specification 9.1).              |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| D4   | In scan capture both domains run  | serious  | A capture-mode timing analysis    | scripts/capture_hold.py      |
|      | on ``clk``, and hold between them |          | (``test_mode`` 1, ``scan_en`` 0)  |                              |
|      | is checked in neither mode.       |          | checks hold between the domains   |                              |
|      |                                   |          | at SS and FF.                     |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+

2 ECO 1
=======

The change of release 1.2 (PSFCH_SHIFT, specification sections 8 and
10.7) and its plan were reviewed before design work by a reviewer who had
no part in them and who received only the requirements, the
specification, the interface document and the change. The findings are
listed below with the fix or the reason for none. The ECO's make
targets named below are those of release 1.2's commit ``75a5dc3``.

+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| ID   | Failing case                      | Severity | Fix                               | Cover                        |
+======+===================================+==========+===================================+==============================+
| E1   | Software written for release 1.1  | serious  | None in hardware: the field is    | bench replay of every        |
|      | writes OUTPUT with bits 12:8      |          | read-write as the change asks.    | release 1.1 vector with      |
|      | clear, which sets PSFCH_SHIFT to  |          | The interface document tells      | OUT_SHIFT copied into        |
|      | 0; symbols 11 and 12 then clamp   |          | software to write both fields;    | PSFCH_SHIFT; new vectors     |
|      | and differ from release 1.1.      |          | the locked vectors are replayed   | with PSFCH_SHIFT 0 reach     |
|      |                                   |          | with both fields equal.           | the clamp                    |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| E2   | OUTPUT reads 0x00000505 after     | minor    | The interface document gives the  | ``registers``                |
|      | reset and 0x00001F1F after a      |          | new reset value and mask and the  |                              |
|      | write of all ones, not release    |          | release that has them.            |                              |
|      | 1.1's values.                     |          |                                   |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| E3   | An ECO of the netlist alone fails | serious  | RTL, model and bench patches in   | sign-off of ``sltx_eco1``    |
|      | equivalence with the frozen RTL   |          | ``eco/``, an ECO sign-off         | (equiv, rtl, bench, gate     |
|      | and the locked bench's reset      |          | configuration with a [frozen]     | runs)                        |
|      | value.                            |          | table and its own targets.        |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| E4   | A select after the mapper's slot  | none     | The select lies before the        | equiv and rtl; bench vectors |
|      | registers would leave the queue's |          | mapper's ``queue_out_shift``      | with PSFCH_SHIFT apart from  |
|      | shift without a launching flop;   |          | register, which still launches    | OUT_SHIFT check symbols 11   |
|      | a select on the mapper's state    |          | the entry. The mapper pushes both | and 12                       |
|      | could miss the AGC copy.          |          | entries of a PSFCH symbol while   |                              |
|      |                                   |          | its symbol count is 12.           |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| E5   | The plan counted seven stages of  | minor    | The seventh stage is the mapper's | equiv                        |
|      | five bits but named six.          |          | slot copy (specification 10.7).   |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| E6   | New APB flops stitched into chain | minor    | No chain takes more than six new  | ``make eco-check-chains``,   |
|      | 0 alone would leave the chains    |          | flops, so the lengths differ by   | ``make eco-check-scan``      |
|      | eleven flops apart.               |          | at most one.                      |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| E7   | A new snapshot bit outside the    | minor    | The new bits are bits 36 to 40 of | crossings (qualified on      |
|      | crossing's bound could be taken   |          | the same send register, under the | ``config_send``), ECO bench  |
|      | one transfer late.                |          | same crossing scheme.             | reset and commit cases       |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| E8   | A COMMIT in the cycle in which    | none     | Both fields share one register    | ECO bench commit at the      |
|      | the core takes a header.          |          | and one enable at every stage.    | header                       |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| E9   | Two PSFCH slots with a COMMIT     | none     | The shift travels in each queue   | ECO bench vectors with a     |
|      | between them.                     |          | entry.                            | commit between slots         |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| E10  | Slots without PSFCH, malformed    | none     | The select holds the slot's PSFCH | ECO bench vectors            |
|      | slots and empty PSFCH symbols.    |          | flag; guards are zeros.           |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| E11  | d = E - PSFCH_SHIFT reaches -28   | none     | The range of OUT_SHIFT already    | ECO bench vectors at the     |
|      | to 17.                            |          | covers it.                        | clamp and the rounding       |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| E12  | Resets in mid-transfer of the     | none     | The committed set resets to 5 as  | ECO bench reset cases        |
|      | snapshot.                         |          | well as the register.             |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+

3 Release 2.0
=============

Release 2.0 (specification, sections 10.4 to 10.8) was reviewed before
design work by a reviewer who had no part in it and who received only the
requirements, the specification, the interface document and the plan of
the release. The findings are listed below with the fix or the reason for
none. The trial metal-only change that several findings ask for belongs to
the next change on release 2.0 and was not made.

+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| ID   | Failing case                      | Severity | Fix                               | Cover                        |
+======+===================================+==========+===================================+==============================+
| F1   | A fix that ties a constant bit    | serious  | The RTL holds only the bits that  | Run 019: the trial sign-off  |
|      | could change what the register    |          | change: the walker's lane index   | failed rtl on the lane index |
|      | reads before the first header,    |          | keeps bits 3:1 (bit 0 is 1 in     | bits, which the second       |
|      | and last_symbol[1] is constant    |          | every state it can reach), the    | change fixed; rtl then       |
|      | too; an over-eager fix of a count |          | pre, group and stage-1 lane index | proves every register.       |
|      | derived from H would break the    |          | registers keep bits 3:1 once per  | Synthesis 663 cells fewer    |
|      | mapping.                          |          | lane pair (bit 0 is the lane's    | (specification 10.5); locked |
|      |                                   |          | parity), and the framer keeps a   | bench including resets and   |
|      |                                   |          | PSFCH flag and decodes            | reset_sweep. Not run: a      |
|      |                                   |          | last_symbol as 9 or 12, which     | proof of either unit against |
|      |                                   |          | covers bit 1 and bit 3            | its release 1.2 form.        |
|      |                                   |          | (specification 10.4). None of     |                              |
|      |                                   |          | these registers had a reset       |                              |
|      |                                   |          | before, and last_symbol can now   |                              |
|      |                                   |          | take only its two legal values    |                              |
|      |                                   |          | from any start state. No group    |                              |
|      |                                   |          | count is touched.                 |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| F2   | Spare flops in the chains break   | serious  | Spare flops stay out of the       | make check-scan, make        |
|      | the tied-input rule; outside them |          | chains with every input tied low; | check-chains and make        |
|      | the rule that every flop is in a  |          | section 9 now says every          | check-spares on the routed   |
|      | chain is false, and a later flop  |          | functional flop. The metal-only   | design. Not run: a trial     |
|      | unbalances a chain and flips its  |          | rule (specification 10.8) takes   | metal-only change.           |
|      | scan_out polarity.                |          | the leaf clock of the register's  |                              |
|      |                                   |          | own gate, cuts the nearest chain  |                              |
|      |                                   |          | link of that leaf, moves one      |                              |
|      |                                   |          | chain-end flop where chains       |                              |
|      |                                   |          | differ by two, and writes the     |                              |
|      |                                   |          | patterns again for the new        |                              |
|      |                                   |          | polarity.                         |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| F3   | The cell list has no buffer or    | serious  | Each group holds a BUFx2, an      | make check-spares counts by  |
|      | delay cell, so a metal-only fix   |          | HB1xp67 and an HB2xp67; gates are | type; make check-hold-cells  |
|      | cannot repair hold; weak drives   |          | x1 RVT and flops LVT, like ECO    | on run 019. Not run: a trial |
|      | are slow; spare delay cells could |          | 1's cells. make check-hold-cells  | fix that closes hold with    |
|      | be counted as hold buffers.       |          | counts only the cells that hold   | spare delay cells.           |
|      |                                   |          | repair names, so spares are not   |                              |
|      |                                   |          | counted.                          |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| F4   | About a tenth flops spread evenly | serious  | Two flops in a group of 16        | make check-spares (flop      |
|      | gives the APB block three to six  |          | (12.5%); the west region, which   | share); run 019's record     |
|      | spare flops, where ECO 1 needed   |          | holds the APB registers, the      | (spare flops near the APB    |
|      | fifteen in the pclk domain; one   |          | intake and the mapper, has 52 of  | registers).                  |
|      | cell of each type gives under a   |          | the 68 groups and 104 of the 136  |                              |
|      | tenth flops.                      |          | spare flops. The APB block's      |                              |
|      |                                   |          | spare flops within reach are      |                              |
|      |                                   |          | counted in run 019's record.      |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| F5   | The flow's tie repair could give  | serious  | The flow repairs tie fanout in    | make check-spares (every     |
|      | each spare input its own tie      |          | the floorplan stage, before the   | spare input on a tie of its  |
|      | cell, or a tie cell driving a     |          | spares exist. Each group has two  | own group, tie outputs       |
|      | whole group could be buffered.    |          | TIELO cells, each driving at most | loading only their group);   |
|      |                                   |          | 26 inputs, and the ties, their    | sign-off electrical checks.  |
|      |                                   |          | nets and the gates are dont_touch |                              |
|      |                                   |          | from their placement on.          |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| F6   | If base_layers included M1, a tie | serious  | No change: sign-off's base_layers | Not run: a trial metal-only  |
|      | wire on M1 could not be cut in a  |          | keep compares the cells and their | change under the base_layers |
|      | metal-only change.                |          | places, fill included, not the    | keep.                        |
|      |                                   |          | wires, so every wire layer stays  |                              |
|      |                                   |          | free for the change.              |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| F7   | Committing the GDS, netlist and   | serious  | The GDS, netlist and SPEF are     | sign-off rebuilt in run 019; |
|      | SPEF goes against the             |          | built by make handoff and never   | make check-views.            |
|      | requirements, which rule them out |          | committed. The abstract, timing   |                              |
|      | of the repository.                |          | models, constraints and spare     |                              |
|      |                                   |          | list are committed in views/, and |                              |
|      |                                   |          | sign-off's rebuilt check compares |                              |
|      |                                   |          | them with the views just built.   |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| F8   | The 58,500 placed-cell target has | moderate | The budget is derived in the      | sign-off goal placed_cells;  |
|      | no budget with spares, and the    |          | specification (10.6): about       | make check-spares (share).   |
|      | share of placed cells is          |          | 57,860 cells with 1,088 spares    |                              |
|      | circular.                         |          | and 204 ties. The spare count is  |                              |
|      |                                   |          | a fixed 68 groups; ties are       |                              |
|      |                                   |          | counted in the placed cells and   |                              |
|      |                                   |          | apart from the spares in the      |                              |
|      |                                   |          | share.                            |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| F9   | Nothing ties a rebuilt database   | moderate | The spare list gives master,      | Run 019: final database of   |
|      | to the released base layers, and  |          | place, orientation, size and the  | the clean clone against the  |
|      | the spare list lacks orientation  |          | group's tie nets. The release's   | development build. Not run:  |
|      | and tie nets.                     |          | clean build is compared with the  | a digest of the base layers  |
|      |                                   |          | development build at the same     | for the next ECO.            |
|      |                                   |          | thread count.                     |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| F10  | Release 1.1 software writing      | moderate | The interface document (section   | Locked bench replays the     |
|      | OUTPUT changes the PSFCH scaling  |          | 3) gives both cases and tells     | release 1.1 vectors with     |
|      | both ways it can write it.        |          | software to write PSFCH_SHIFT     | both fields equal. Not run:  |
|      |                                   |          | equal to OUT_SHIFT.               | model tests of the two write |
|      |                                   |          |                                   | styles.                      |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| F11  | ECO 1's surviving mutant (mapper  | moderate | Proved equivalent at the block's  | make formal-psfch, with a    |
|      | reads the live PSFCH_SHIFT) may   |          | level: a lemma shows that the     | lemma bad input, a guard run |
|      | not be equivalent, and the bench  |          | intake holds the slot's           | that must fail and a proof   |
|      | is locked.                        |          | PSFCH_SHIFT while the mapper      | bad input.                   |
|      |                                   |          | holds a well-formed slot, and a   |                              |
|      |                                   |          | k-induction over two copies of    |                              |
|      |                                   |          | mapper, grid control and readout  |                              |
|      |                                   |          | shows every signal that the rest  |                              |
|      |                                   |          | of the block sees equal. A COMMIT |                              |
|      |                                   |          | alone never changes the intake's  |                              |
|      |                                   |          | slot value, which is loaded only  |                              |
|      |                                   |          | when the next header is decided.  |                              |
|      |                                   |          | In a malformed slot the mutant's  |                              |
|      |                                   |          | guard entry of symbol 12 can      |                              |
|      |                                   |          | carry the next slot's shift, but  |                              |
|      |                                   |          | a guard is sent as zeros.         |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| F12  | The new freeze could re-derive    | moderate | The outline stays release 1.0's   | make check-floorplan with    |
|      | the die, and the spares press on  |          | (specification 10.4). The         | its bad outline and die in   |
|      | the floorplan check's half-point  |          | floorplan check judges the        | CI.                          |
|      | tolerance.                        |          | synthesized share (47.9%), which  |                              |
|      |                                   |          | holds no spares; the placed share |                              |
|      |                                   |          | is reported beside it.            |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| F13  | Spares placed after global        | moderate | CI runs the flow through detailed | make check-spares-placed in  |
|      | placement might not reach CI;     |          | placement, so its placed design   | CI; make check-spares on the |
|      | readout control is no module; the |          | holds every spare. The dense      | routed design.               |
|      | distance metric is undefined.     |          | region is the west region by      |                              |
|      |                                   |          | geometry, where placement puts    |                              |
|      |                                   |          | the control units. Distance is    |                              |
|      |                                   |          | centre to centre in a straight    |                              |
|      |                                   |          | line, judged for the whole block  |                              |
|      |                                   |          | and for the west region.          |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| F14  | The dense spares sit beside the   | moderate | Each group occupies two rows of   | Run 019: global-route        |
|      | west-edge pin funnel, which could |          | about 10 um; global routing is    | overflow and routed DRC.     |
|      | overflow.                         |          | judged for overflow before        |                              |
|      |                                   |          | detailed routing.                 |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| F15  | The specification and the         | minor    | Sections 9 and 10.4 to 10.8 and   | Document update in this      |
|      | interface document describe       |          | interface section 3 describe      | release.                     |
|      | release 1.x in several sections.  |          | release 2.0; the framer is the    |                              |
|      |                                   |          | bit framer inside the intake      |                              |
|      |                                   |          | (sltx_bit_framer in u_intake).    |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| F16  | Sign-off's structure checks might | minor    | Sign-off needs no entry for       | signoff --early on the       |
|      | need spare lists, and the next    |          | spares: the early run and the     | placed design in CI; equiv   |
|      | change's equivalence needs a name |          | whole run pass with them in. The  | and rtl in run 019.          |
|      | map for a reused spare flop.      |          | name map is part of the next      |                              |
|      |                                   |          | change.                           |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+

4 Release 2.1
=============

Release 2.1 (ECO 2, specification, section 10.9) was reviewed before
design work by a reviewer who had no part in it and who received only the
requirements, the specification, the interface document and the change
request. The findings are listed below with the fix and the test or run
that covers each.

+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| ID   | Failing case                      | Severity | Fix                               | Cover                        |
+======+===================================+==========+===================================+==============================+
| G1   | A clamp on the first beat of slot | serious  | The clamps are taken as the beats | ECO 2 bench runs with back-  |
|      | n+1 lands in slot n's flag, or    |          | leave the output FIFO, which      | to-back slots under random   |
|      | clamps of slot n are lost, when   |          | sends every beat that it reads,   | fe_ready; rtl at sltx_eco2   |
|      | the flag is taken at the scaling  |          | in order. A slot-end marker, one  |                              |
|      | stage and the count at the        |          | cycle after the read of the       |                              |
|      | accepted last beat, more so under |          | slot's last beat, passes the      |                              |
|      | back-pressure.                    |          | record to a pending flag, which   |                              |
|      |                                   |          | moves into the flag beside        |                              |
|      |                                   |          | SLOT_COUNT on the counter's own   |                              |
|      |                                   |          | edge (specification, section 8).  |                              |
|      |                                   |          | The first form carried the clamp  |                              |
|      |                                   |          | with its beat through the skid    |                              |
|      |                                   |          | and output registers and missed   |                              |
|      |                                   |          | setup (run 020).                  |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| G2   | SLOT_COUNT and CLAMPED torn       | serious  | CLAMPED is bit 50 of the status   | ECO 2 bench reads while      |
|      | within one transfer if CLAMPED    |          | word, loaded, sent, received and  | transfers cross; rtl and     |
|      | crosses apart or lags the count   |          | mirrored by the word's own        | equiv at sltx_eco2           |
|      | by a cycle.                       |          | enables.                          |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| G3   | Software reads SLOT_COUNT and     | moderate | The interface document, section   | Documented; no bench run     |
|      | STATUS at two addresses, so the   |          | 3.1, gives the read order         | reads in that order          |
|      | pair can come from two transfers. |          | SLOT_COUNT, STATUS, SLOT_COUNT    |                              |
|      |                                   |          | and a retry while the counts      |                              |
|      |                                   |          | differ.                           |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| G4   | A guard, a malformed slot or a    | serious  | The flag comes from sat16's own   | ECO 2 bench (malformed slot, |
|      | bubble could report stale clamps, |          | selects on the FIFO head, for     | full-scale values); taps     |
|      | and an exact -32768 could be      |          | beats that are read and accepted  | found by simulation and      |
|      | taken for a clamp.                |          | only; guards are zeros, and a     | proved by equiv              |
|      |                                   |          | value of exactly -32768 is no     |                              |
|      |                                   |          | clamp (section 8).                |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| G5   | An AGC copy carries its symbol's  | moderate | The interface document says a     | ECO 2 bench; the copy-blind  |
|      | samples, so a clamp only in the   |          | copy clamps exactly when its      | mutant is listed with its    |
|      | PSFCH symbol or only in its copy  |          | symbol does; the cases become     | reason                       |
|      | cannot occur, and a copy-blind    |          | clamps only in symbols 11 and 12  |                              |
|      | mutant survives.                  |          | or only in 0 and 1.               |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| G6   | A core reset leaves STATUS and    | moderate | The core reset clears the record  | ECO 2 bench resets in mid-   |
|      | SLOT_COUNT disagreeing, or a      |          | and the flag; the APB side        | slot and mid-transfer        |
|      | dropped slot's clamp leaks into   |          | changes only by a transfer, and   |                              |
|      | the next slot.                    |          | the mirror reads as reset while   |                              |
|      |                                   |          | the core is in reset, as for      |                              |
|      |                                   |          | CORE_BUSY.                        |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| G7   | A spare flop without its reset in | moderate | Every new control register takes  | make eco2-check-x (four-     |
|      | D leaves irq unknown after        |          | its domain's reset in D; the word | state run of the patched     |
|      | presetn.                          |          | registers follow their words.     | RTL); ECO 2 bench            |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| G8   | A COMMIT on the falling edge,     | moderate | COMMIT_DONE is set from the next  | ECO 2 bench                  |
|      | several commits in flight and a   |          | state of the commit flags, so a   |                              |
|      | W1C meeting the event.            |          | commit in that cycle keeps        |                              |
|      |                                   |          | SEND_PENDING and gives no event;  |                              |
|      |                                   |          | rows in the interface document,   |                              |
|      |                                   |          | section 3.2.                      |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| G9   | COMMIT_DONE while the core lacks  | serious  | SEND_PENDING keeps release 2.0's  | ECO 2 bench commits around   |
|      | the set: a commit right after an  |          | rule (it falls only on the        | resets; not run: a sweep of  |
|      | APB reset, a late acknowledge, a  |          | acknowledge of a transfer that    | the commit over the first    |
|      | core reset after the event.       |          | started after the last commit);   | pclk cycles after presetn    |
|      |                                   |          | the interface document tells      |                              |
|      |                                   |          | software to wait for CONFIG_VALID |                              |
|      |                                   |          | after a core reset.               |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| G10  | Release 2.0 software that enables | moderate | Interface document section 3.1    | Documented; ECO 2 bench      |
|      | every IRQ bit gets a storm on     |          | and the integration notes say so  | enables each new bit         |
|      | 2.1; new software waits forever   |          | and give the probe (IRQ_ENABLE    |                              |
|      | on 2.0.                           |          | bit 4 reads back 1 from release   |                              |
|      |                                   |          | 2.1 on).                          |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| G11  | The base may hold no net for a    | serious  | eco2/taps.py finds every signal   | make eco2-netlist (taps      |
|      | signal that the change needs.     |          | in the routed netlist by          | log); equiv and rtl at       |
|      |                                   |          | simulation and stops when one is  | sltx_eco2 before and after   |
|      |                                   |          | missing; all were found.          | routing                      |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| G12  | Taps on the late saturation       | moderate | Each group flag's logic is mapped | Sign-off slack and           |
|      | selects add load and a long tree, |          | by hand in two levels beside its  | nets_rerouted at sltx_eco2;  |
|      | and rerouted nets use up the      |          | values, and the choice weighs its | the run record's path table  |
|      | margin.                           |          | nets ten times; only changed nets |                              |
|      |                                   |          | are rerouted. The first form's    |                              |
|      |                                   |          | tree of three levels over all     |                              |
|      |                                   |          | values missed setup by 10.4 ps    |                              |
|      |                                   |          | (run 020).                        |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| G13  | A long wire of the status bit,    | moderate | The crossing list names the spare | Sign-off crossings and       |
|      | and a crossing entry by register  |          | that holds status bit 50; make    | electrical; make eco2-check- |
|      | name that misses the spare flop.  |          | eco2-check-names compares it with | names-bad                    |
|      |                                   |          | the choice.                       |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| G14  | New sinks on clock leaves against | serious  | Each new flop sits within 12 um   | Sign-off clocks and the      |
|      | slew, skew and insertion, with    |          | of a register of its leaf; the    | goals for skew, insertion    |
|      | the insertion rise not            |          | rise of insertion in release 2.0  | and clock slew               |
|      | understood.                       |          | is traced in the run record.      |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| G15  | Every APB flop joins chain 0, so  | serious  | eco2/scan.py plans the moves      | make eco2-check-scan and     |
|      | balancing needs many moves and    |          | before routing: flops pass        | make eco2-check-chains;      |
|      | every later position inverts.     |          | between neighbouring chains where | sign-off hold in shift at FF |
|      |                                   |          | both run on one clock net, and    |                              |
|      |                                   |          | the hand-off carries the chain    |                              |
|      |                                   |          | order.                            |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| G16  | Two delay cells per group may not | moderate | New links join flops on one clock | Sign-off hold at FF, func    |
|      | cover the new short paths.        |          | net; a bypass that crosses clock  | and shift                    |
|      |                                   |          | nets takes a spare delay cell.    |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| G17  | Equivalence could fail on renamed | moderate | Spare flops store the register's  | equiv and rtl at sltx_eco2   |
|      | spare flops or stored inverted    |          | own value and the map adds the    | (passed before routing in    |
|      | values.                           |          | inverters; equiv is run on the    | the development run and in   |
|      |                                   |          | connected netlist before routing. | the release run)             |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| G18  | The rebuilt base may differ from  | serious  | The base is rebuilt in a clean    | make eco2-check-base against |
|      | release 2.0, and run 019's GDS is |          | clone and compared with run 019's | tests/reference/sltx_release |
|      | not kept.                         |          | database, netlist and GDS         | _2_0.digest, with a bad      |
|      |                                   |          | content; run 019's digest is      | input                        |
|      |                                   |          | committed.                        |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| G19  | The mask check needs definitions  | moderate | scripts/mask_compare.py lists the | make eco2-check-masks and    |
|      | of base layers, cells and fill.   |          | layers below M1 (V0 included),    | make eco2-check-masks-bad    |
|      |                                   |          | compares every cell structure and |                              |
|      |                                   |          | every instance, and counts filler |                              |
|      |                                   |          | cells as instances.               |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| G20  | The integrator and test engineer  | minor    | The integration notes list each   | make eco2-check-abstract,    |
|      | must know what to redo; a cross-  |          | role's work; section 3.4 cites    | eco2-check-views, rebuilt at |
|      | reference in section 3.4 was      |          | the interface document, section   | both levels                  |
|      | broken.                           |          | 3.1.                              |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+

5 Release 3.0
=============

Release 3.0, the 1,228.8 MHz speed grade (813.8 ps) on the same die, was
reviewed before design work by a reviewer who had no part in it and who
received only the requirements, the specification, the interface document
and the release plan. Cell and SRAM delays are taken from the kit's SS, TT
and FF libraries and the SRAM's typical-only model, so every path figure
below is an estimate until a run measures it. The findings S1 to S17 are
listed below with the fix and the test or run that covers each.

+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| ID   | Failing case                      | Severity | Fix                               | Cover                        |
+======+===================================+==========+===================================+==============================+
| S1   | The plan gives the ``fe_*``       | serious  | The specification states the      | Sign-off port budget figures |
|      | outputs 334.8 ps inside the block |          | clock reference of the port       | per class at SS. The tree    |
|      | and leaves out the launch clock.  |          | budgets and derives the inside    | report of insertion at every |
|      | If sign-off times a port register |          | time of each port class with it.  | port register.               |
|      | with its propagated clock, 285 ps |          | If the insertion counts, the      |                              |
|      | of insertion takes 299 ps at 5%   |          | ``fe_*``, ``desc_ready`` and      |                              |
|      | OCV, which leaves 35.6 ps for     |          | ``bits_ready`` registers stand    |                              |
|      | ``fe_*`` (134 pins) and 80.6 ps   |          | beside their pins on an early     |                              |
|      | for ``desc_ready`` and            |          | branch of the tree, at most about |                              |
|      | ``bits_ready`` (379.8 ps). The    |          | 209 ps for ``fe_*`` and 252 ps    |                              |
|      | clock-to-pin path needs about 115 |          | for the ready outputs with LVT    |                              |
|      | ps (SDFHx1 LVT clock to QN 73 to  |          | flops, or 231 ps and 274 ps with  |                              |
|      | 78 ps at SS, a BUFx4f of about 34 |          | SLVT flops and port buffers. If   |                              |
|      | ps, derated). A register at the   |          | the insertion does not count, the |                              |
|      | pin is then needed but not        |          | plan's figures stand. The inputs  |                              |
|      | enough, and the two ready         |          | keep about 630 ps (encoder) and   |                              |
|      | outputs, which the plan does not  |          | 530 to 590 ps (``fe_ready``) and  |                              |
|      | list, fail as well.               |          | need no change.                   |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| S2   | Without the extra clone level the | serious  | Insertion and skew targets are    | Sign-off clock skew,         |
|      | tree reaches about 279 ps (297 -  |          | derived from the port budgets and | insertion at SS and          |
|      | 18 ps), 6 ps inside the 285 ps    |          | the sink count, not scaled from   | port-register skew. CTS      |
|      | target. An LVT ``fe_*`` register  |          | release 2.0. With SLVT port flops | report of levels and sinks.  |
|      | at 209 ps or less (S1) then       |          | and buffers the port branch needs |                              |
|      | receives data from readout flops  |          | about 231 ps, 48 ps below the     |                              |
|      | at 279 ps with 70 ps of skew,     |          | rest of the tree. The target      |                              |
|      | over the 66 ps limit, and that    |          | states the levels and sinks that  |                              |
|      | path also gives up the 70 ps in   |          | it assumes, and the limit of      |                              |
|      | setup. The added stages bring 4%  |          | sign-off's skew check at port     |                              |
|      | to 22% more sinks (300 to 1,600   |          | registers is stated beside it.    |                              |
|      | flops), and one more buffer level |          |                                   |                              |
|      | of about 20 ps at SS puts the     |          |                                   |                              |
|      | insertion over 285 ps.            |          |                                   |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| S3   | The interface document (section   | moderate | The specification (sections 8,    | Locked bench and ECO 2's     |
|      | 1) says every output comes        |          | 8.1 and 10.2) shows the output    | readout bench under random   |
|      | straight from a flop, while the   |          | register after the scaling,       | ``fe_ready``. ``workload``   |
|      | plan names release 2.0's worst    |          | loaded when ``fe_ready`` is high  | (``FIGURE latency_cycles``). |
|      | path as the FIFO head through the |          | or ``fe_valid`` low, with the     |                              |
|      | scaling to ``fe_data[103]`` (398  |          | FIFO read on the same enable. The |                              |
|      | ps of 425 ps, the +27.0 ps of run |          | release note says whether release |                              |
|      | 019). One of the two is wrong for |          | 2.x kept the interface rule.      |                              |
|      | release 2.x. An output register   |          |                                   |                              |
|      | after the scaling adds one cycle  |          |                                   |                              |
|      | to the readout (10 to 11 in the   |          |                                   |                              |
|      | table of 8.1) and must keep       |          |                                   |                              |
|      | ``fe_ready`` an enable only.      |          |                                   |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| S4   | A stage keeps about 674 ps for    | moderate | The first run's record gives the  | First run record             |
|      | logic and wire (813.8 - 27        |          | count of failing endpoints by     | (synthesized, placed and     |
|      | uncertainty - 78 clock to Q - 20  |          | class with logic depth, wire      | globally routed at 813.8     |
|      | setup - 15 OCV on the unshared    |          | share and the clock arrival at    | ps).                         |
|      | clock), against 764 ps at 904 ps, |          | the clock-gate clones. Every path |                              |
|      | or about 30 LVT gate delays at    |          | that crosses a column height or   |                              |
|      | SS. Every endpoint below +90.2 ps |          | column A has a register at each   |                              |
|      | in release 2.0 fails, and every   |          | end.                              |                              |
|      | one below +105.2 ps misses the    |          |                                   |                              |
|      | aim. The plan gives neither       |          |                                   |                              |
|      | count. Likely classes are a       |          |                                   |                              |
|      | twiddle product with its 34-bit   |          |                                   |                              |
|      | carry-propagate sum in one stage  |          |                                   |                              |
|      | (600 to 680 ps, estimate), the    |          |                                   |                              |
|      | crossbars over a column's 168 um  |          |                                   |                              |
|      | of banks, the readout's reads of  |          |                                   |                              |
|      | column B about 200 um away,       |          |                                   |                              |
|      | around or over column A (the      |          |                                   |                              |
|      | SRAMs block M1 to M4), and        |          |                                   |                              |
|      | clock-gate enables, whose clone   |          |                                   |                              |
|      | CLK pins sit early in the tree.   |          |                                   |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| S5   | The SRAM model is typical only,   | minor    | Both bank-controller registers    | First run record (SRAM arcs  |
|      | with 218 ps clock to ``rd_out``,  |          | stay within the macro's 42 um pin | in the top classes or not).  |
|      | 50 ps setup and hold, derated 10% |          | span after any floorplan change.  | Sign-off hold at FF.         |
|      | to 240 ps and 55 ps. The kit's SS |          | Every slack that rests on an SRAM |                              |
|      | to TT ratio for LVT logic is 1.40 |          | arc is marked as an estimate in   |                              |
|      | to 1.47, which would put the      |          | the run records.                  |                              |
|      | access at 305 to 320 ps. With the |          |                                   |                              |
|      | read data registered beside the   |          |                                   |                              |
|      | pins (section 10.2) the read path |          |                                   |                              |
|      | uses about 300 ps of 787 ps, so   |          |                                   |                              |
|      | an SRAM arc in a top class means  |          |                                   |                              |
|      | the register has moved away from  |          |                                   |                              |
|      | the macro. At FF each of the 592  |          |                                   |                              |
|      | SRAM inputs needs about one hold  |          |                                   |                              |
|      | buffer (clock to Q 39 ps against  |          |                                   |                              |
|      | 55 ps).                           |          |                                   |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| S6   | By the access order of 7.3 the    | moderate | Loop stages are added in pairs (L | Model bank check at the new  |
|      | least read-to-read distance of a  |          | = 17, 19 and so on). Sections 7.3 | L. Engine assertions.        |
|      | word is 130 cycles from pass 1 to |          | and 8.1 state L's bounds (odd, at | ``workload`` (``FIGURE       |
|      | 2, then 418, 490, 508 and 514     |          | most 129, and what the latency    | latency_cycles``).           |
|      | (pass 5 to 6), so dependencies    |          | table leaves) and share the 66    |                              |
|      | allow any odd L up to 129. The    |          | cycles up to 3,600 among loop,    |                              |
|      | latency bound is tighter. Without |          | bubbles, mapper and readout. With |                              |
|      | L the table of 8.1 holds 3,519    |          | the bubble pair the passes start  |                              |
|      | cycles, so L may reach 81, or 71  |          | 516 cycles apart and the least    |                              |
|      | with the block floating point     |          | distance becomes 132.             |                              |
|      | bubbles, or 69 with an output     |          |                                   |                              |
|      | register too. One added stage     |          |                                   |                              |
|      | gives L = 16 and puts every write |          |                                   |                              |
|      | in a read cycle.                  |          |                                   |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| S7   | With L = 17, the first odd value  | moderate | Every control stage of the loop   | ``resets`` at exactly 16     |
|      | above 16, an assertion that       |          | (write enables, bank selects, the | edges in mid-pass. A formal  |
|      | compares ``write_enable`` with    |          | write address valid) takes the    | proof that no bank write     |
|      | ``read_enable`` 17 edges earlier  |          | synchronous reset, and data       | follows a reset before a new |
|      | looks back past a 16-edge core    |          | stages need none. The assertions  | read.                        |
|      | reset, the length that the locked |          | hold from L edges after the       |                              |
|      | bench uses, and fires from a      |          | synchronized reset ends. Section  |                              |
|      | random start. If a write-enable   |          | 9.2 states that the reset then    |                              |
|      | stage has no reset and is only    |          | puts no bound on L.               |                              |
|      | flushed, 16 reset edges clear 16  |          |                                   |                              |
|      | of 17 stages, and a write from    |          |                                   |                              |
|      | before the reset reaches a bank   |          |                                   |                              |
|      | after it. The 16-edge minimum     |          |                                   |                              |
|      | cannot grow, because the          |          |                                   |                              |
|      | interface document and the locked |          |                                   |                              |
|      | bench fix it.                     |          |                                   |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| S8   | The arithmetic holds. 3,072 + 5 x | minor    | S needs only three flags, whether | Unit bench of the decision   |
|      | 2 = 3,082, two pairs a hand-over  |          | the OR over the written values of | against the model for every  |
|      | give 3,092 and three give 3,102,  |          | ``v XOR (v >>> 15)`` has a bit at | m. ``workload`` (``FIGURE    |
|      | over 3,100. Bubbles come in pairs |          | or above B - 3, B - 2 and B - 1   | symbol_cycles``).            |
|      | so that reads stay in even        |          | (bits 10, 11 and 12 at W = 16),   |                              |
|      | cycles, so one register costs 10  |          | of which pass 6 uses two.         |                              |
|      | of the 18 spare cycles and leaves |          | Accumulated at the writes, they   |                              |
|      | 8. The plan accepts the register  |          | take the bit-length encoder and   |                              |
|      | for a decision with no spare      |          | adder off the path, so no bubble  |                              |
|      | cycle, which leaves 8 cycles for  |          | is needed. The register with      |                              |
|      | anything else that touches the    |          | 3,092 stays the fallback.         |                              |
|      | symbol period (S9).               |          |                                   |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| S9   | The mapper may start 420 cycles   | moderate | The specification derives this    | ``workload`` (``FIGURE       |
|      | before the transform's last read. |          | margin (420 - 400 - pipeline -    | symbol_cycles``) with N_PRB  |
|      | The largest symbol (N_PRB 133,    |          | start hand-over). A stage added   | 133 at 256QAM and coded bits |
|      | 400 cycles of group writes)       |          | before the bank write moves the   | every other cycle.           |
|      | reaches the bank 10 cycles after  |          | 420-cycle rule with it, which     |                              |
|      | its last RE, so its last write    |          | costs latency, not throughput.    |                              |
|      | lands 10 cycles before that read, |          |                                   |                              |
|      | less the start hand-over. A stage |          |                                   |                              |
|      | added to the intake, modulator or |          |                                   |                              |
|      | mapper beyond that margin delays  |          |                                   |                              |
|      | the next first pass and lengthens |          |                                   |                              |
|      | every symbol period by the        |          |                                   |                              |
|      | excess. With the bubble pair of   |          |                                   |                              |
|      | S8 only 8 cycles remain below     |          |                                   |                              |
|      | 3,100.                            |          |                                   |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| S10  | The core is 26,794.6 um2, so 50%  | moderate | Loop stages are cut where the     | Floorplan check's            |
|      | leaves 7,779.4 um2 of cells,      |          | datapath is narrowest, after the  | utilization of the           |
|      | 563.9 um2 above release 2.0. A    |          | twiddle rounding or after the     | synthesized netlist. Placed  |
|      | scan flop (SDFHx1) is 0.3645 um2. |          | shifter. The specification lists  | cells against 61,000.        |
|      | A cut inside the twiddle          |          | each added stage's flops and area |                              |
|      | multipliers' carry-save trees     |          | against the ceiling before        |                              |
|      | holds at least two rows of about  |          | synthesis.                        |                              |
|      | 34 bits for each of the six       |          |                                   |                              |
|      | product sums (about 410 flops,    |          |                                   |                              |
|      | 149 um2), more in mid-tree, and   |          |                                   |                              |
|      | the pair that keeps L odd takes   |          |                                   |                              |
|      | 300 to 580 um2 of the 564 um2 of  |          |                                   |                              |
|      | headroom. A cut after the         |          |                                   |                              |
|      | rounding holds 8 x 17 bits (about |          |                                   |                              |
|      | 57 um2 with control), and the     |          |                                   |                              |
|      | ``fe_*`` registers take 49 um2.   |          |                                   |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| S11  | Section 10.4 gives release 2.0's  | minor    | The specification names the run   | Floorplan check report.      |
|      | synthesized cells as 7,215.5 um2  |          | and the figure that the 50%       |                              |
|      | (47.9%), and the table of 10.5    |          | ceiling is measured from.         |                              |
|      | gives 12,719.2 um2 with 5,617.9   |          |                                   |                              |
|      | um2 of SRAM, which is 7,101.3 um2 |          |                                   |                              |
|      | (47.5%). The 114.2 um2 between    |          |                                   |                              |
|      | them is 0.43 points, nearly the   |          |                                   |                              |
|      | check's half point, so the        |          |                                   |                              |
|      | headroom to 50% is either 564 or  |          |                                   |                              |
|      | 678 um2.                          |          |                                   |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| S12  | At the same energy per cycle      | moderate | The specification gives release   | Sign-off ``ir`` with         |
|      | every current grows by 1,228.8 /  |          | 2.0's worst drop per rail and the | ``power.sources`` at 3.34 mW |
|      | 1,105.92 = 1.111 (each SRAM 3 to  |          | scaled estimate. Above 2.7%, the  | per SRAM. Strap share        |
|      | 3.34 mW, 26.7 mW for eight), and  |          | M6 straps over the columns are    | script.                      |
|      | the static drop on the same grid  |          | widened within the 10% share      |                              |
|      | grows by that factor. Release 3.0 |          | before the first routed run.      |                              |
|      | meets 3% only if release 2.0's    |          |                                   |                              |
|      | worst rail was at or below 2.70%, |          |                                   |                              |
|      | and the plan does not give that   |          |                                   |                              |
|      | figure. Added stages and SLVT     |          |                                   |                              |
|      | leakage add to it.                |          |                                   |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| S13  | The targets 79.4 mW and 10.0 mW   | moderate | The targets start from release    | Sign-off power and clock     |
|      | are release 2.0's targets times   |          | 2.0's measured power and clock    | power at TT on ``workload``  |
|      | 1.111 and allow nothing for what  |          | power, scaled, plus the stated    | run at ``+period_ns``        |
|      | release 3.0 adds. If release 2.0  |          | cost of each added stage, with    | 0.8138.                      |
|      | used its 9.0 mW, a clock sink     |          | reasons. Added stages stay behind |                              |
|      | costs about 10.0 mW / 7,330, or   |          | their unit's clock gate.          |                              |
|      | 1.4 uW, so the ``fe_*`` registers |          |                                   |                              |
|      | and a narrow loop pair (about 434 |          |                                   |                              |
|      | flops) bring 10.6 mW. SLVT leaks  |          |                                   |                              |
|      | ten times as much as LVT at TT    |          |                                   |                              |
|      | (INVx2 1.0 against 10.1 nW,       |          |                                   |                              |
|      | DFFHQNx1 1.9 against 19 nW).      |          |                                   |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| S14  | SLVT is about 15% faster than LVT | moderate | SLVT comes after the stage and    | Sign-off Vt share. ``make    |
|      | at SS (INVx2 18.6 against 15.7    |          | placement fixes, only on          | check-hold-cells``.          |
|      | ps), so 63 ps from the Vt alone   |          | endpoints that still fail, with   |                              |
|      | needs about 410 ps of LVT cell    |          | hold checked on each swap. The    |                              |
|      | delay on one path, and release    |          | run record gives the share before |                              |
|      | 2.0's 10.55% (about 6,065 cells)  |          | and after.                        |                              |
|      | is likely already on its worst    |          |                                   |                              |
|      | paths. 32% of 61,000 is 19,520    |          |                                   |                              |
|      | cells, fewer than the engine's    |          |                                   |                              |
|      | 28,494, so the engine cannot go   |          |                                   |                              |
|      | SLVT as a whole. At FF SLVT is    |          |                                   |                              |
|      | 11% faster (9.3 against 8.3 ps),  |          |                                   |                              |
|      | which shortens hold paths.        |          |                                   |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| S15  | Hold checks do not change with    | moderate | Hold repair runs after the setup  | Sign-off hold at FF in       |
|      | the period, but their repair      |          | fixes with the setup margin as    | ``func`` and ``shift``,      |
|      | costs more. An HB1xp67 adds 16.4  |          | its limit, and uses skew (the     | setup at SS. ``make          |
|      | ps at FF and 33.7 ps at SS, so a  |          | early port branch of S1) where it | check-hold-cells``.          |
|      | path short of 20 ps of hold at FF |          | helps. The ceiling of 2,700 hold  |                              |
|      | takes two and loses 67 ps of      |          | buffers stays.                    |                              |
|      | setup. A path that kept 70 ps of  |          |                                   |                              |
|      | setup slack at 904 ps with them   |          |                                   |                              |
|      | fails by about 20 ps at 813.8 ps, |          |                                   |                              |
|      | and taking them out breaks its    |          |                                   |                              |
|      | hold.                             |          |                                   |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| S16  | The scan target says every flop   | minor    | The target excludes the spare     | ``make check-scan``, ``make  |
|      | but the synchronizers is in a     |          | flops by name. The integration    | check-chains``, scan shift   |
|      | chain, but the 136 spare flops    |          | notes list each chain's length    | simulation.                  |
|      | are in none (section 9). Added    |          | and polarity.                     |                              |
|      | stages change the chain lengths,  |          |                                   |                              |
|      | and a chain whose length changes  |          |                                   |                              |
|      | parity inverts its ``scan_out``   |          |                                   |                              |
|      | polarity.                         |          |                                   |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+
| S17  | The west region's 52 groups at a  | minor    | The groups are placed at their    | ``make check-spares`` on the |
|      | 16 um pitch stand 4 by 13, about  |          | lattice points before detailed    | routed design of release     |
|      | 15 by 14.9 um apart, which puts a |          | placement, so that no group       | 3.0.                         |
|      | cell up to 10.6 um from the       |          | moves, or the west region gets a  |                              |
|      | nearest group, and release 1.1's  |          | 14th row (56 groups, 64 more      |                              |
|      | trial measured 11.2 um against 12 |          | spares and 12 more ties).         |                              |
|      | um. A group that lands more than  |          |                                   |                              |
|      | 0.8 um from its lattice point in  |          |                                   |                              |
|      | the denser re-placement (up to    |          |                                   |                              |
|      | 61,000 cells, 6.1% more) leaves   |          |                                   |                              |
|      | cells beyond 12 um. The channel's |          |                                   |                              |
|      | 2 by 7 groups give 17.7 um        |          |                                   |                              |
|      | against 21 um.                    |          |                                   |                              |
+------+-----------------------------------+----------+-----------------------------------+------------------------------+

The results of release 3.0 against the findings are listed below, from
runs 022 and 023. Both serious findings were covered by sign-off runs.

+------+----------------------------------------------------------------------------------------+
| ID   | Result                                                                                 |
+======+========================================================================================+
| S1   | The port delays count from the tree's mean arrival (``at_mean_arrival``), so the       |
|      | insertion does not come off the budgets. Sign-off's port paths pass at every corner:   |
|      | ``fe_ready`` to the readout +28.4 ps at SS (run 022), the ready outputs and ``fe_*``   |
|      | outputs leave registers, and the port registers lie within 24.2 ps of the mean (run    |
|      | 023).                                                                                  |
+------+----------------------------------------------------------------------------------------+
| S2   | The extra clone level was removed by a fixed buffer distance and a shorter trunk:      |
|      | insertion at SS 264.2 ps against 285 ps, skew 63.8 ps against 66 ps, clock slew 40.3   |
|      | ps (run 023).                                                                          |
+------+----------------------------------------------------------------------------------------+
| S3   | Every front-end output already leaves a register; release 2.0's path to                |
|      | ``fe_data[103]`` ends at that register's D pin. No change.                             |
+------+----------------------------------------------------------------------------------------+
| S4   | Synthesis and repair at the new target left no failing endpoint; 394 endpoints lie     |
|      | within 60 ps at SS, listed by class in run 022.                                        |
+------+----------------------------------------------------------------------------------------+
| S5   | No class within 60 ps of failing holds an SRAM arc (run 022). The SRAM paths remain    |
|      | estimates on the typical view.                                                         |
+------+----------------------------------------------------------------------------------------+
| S6,  | No stage was added to the loop, so L stays 15, the latency 3,495 cycles and the        |
| S7,  | symbol period 3,082 cycles (bench ``workload``). The loop check accepts L = 17 and     |
| S8,  | rejects L = 16 (``model/bank_check.py``). The assertions and bubbles that a longer L   |
| S10  | would need were not exercised.                                                         |
+------+----------------------------------------------------------------------------------------+
| S9   | No stage was added ahead of the grid; the symbol period is unchanged.                  |
+------+----------------------------------------------------------------------------------------+
| S11  | The two figures come from different steps: 7,101.3 um2 is synthesis's area less the    |
|      | SRAMs (specification, section 10.5), 7,215.5 um2 the floorplan step's, which the       |
|      | floorplan check uses. The cause of the 1.6% difference was not traced. Release 3.0's   |
|      | floorplan step reads 7,241.5 um2, 48.0%, within the 50% ceiling.                       |
+------+----------------------------------------------------------------------------------------+
| S12  | IR drop 1.82% with 3.34 mW on each SRAM, against 3% (run 023).                         |
+------+----------------------------------------------------------------------------------------+
| S13  | Power 76.8 mW and clock power 7.3 mW at TT, against 79.4 and 10.0 mW (run 023).        |
+------+----------------------------------------------------------------------------------------+
| S14  | The share of SLVT cells is measured by ``make check-vt`` in run 023.                   |
+------+----------------------------------------------------------------------------------------+
| S15  | Hold at FF +12.4 ps in ``func`` and ``shift`` (run 023); the hold buffers are counted  |
|      | by ``make check-hold-cells``.                                                          |
+------+----------------------------------------------------------------------------------------+
| S16  | The 136 spare flops stay out of the chains by the plan of specification, section 10.8  |
|      | (their clock pins are tied); the chain lengths and ``scan_out`` polarity are in the    |
|      | integration notes.                                                                     |
+------+----------------------------------------------------------------------------------------+
| S17  | The spare groups stand at release 2.0's places (the spare list is unchanged), and      |
|      | ``make check-spares`` measures their distances to the re-placed cells in run 023.      |
+------+----------------------------------------------------------------------------------------+

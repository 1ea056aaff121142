.. ============================================================================
.. verification.rst  SLTX testbench, checks and known weaknesses
.. ============================================================================

========================
SLTX Verification Notes
========================

1 Testbench
===========

The self-checking testbench ``tb/sltx_tb.sv`` was written from the SLTX
Sidelink Transmit Chain Specification and the SLTX Interface Specification
by an engineer who did not write the RTL. It compares every output beat with
the reference model's vectors in ``tests/cases/``, which
``model/gen_cases.py`` writes. The twelve runs are listed below.

+-----------------+-----------------------------------------------------------+
| Run             | What it checks                                            |
+=================+===========================================================+
| ``workload``    | PSFCH slot, 16 entries, 256QAM, 133 PRBs, front end always|
|                 | ready; prints the symbol period and the latency           |
+-----------------+-----------------------------------------------------------+
| ``slots``       | QPSK, 16QAM, 64QAM, N_PRB 51 and 50, smallest and largest |
|                 | allocations, with and without PSFCH                       |
+-----------------+-----------------------------------------------------------+
| ``stalls``      | random front-end back-pressure and encoder gaps           |
+-----------------+-----------------------------------------------------------+
| ``starve``      | coded-bit starvation with the front end always ready      |
+-----------------+-----------------------------------------------------------+
| ``pacing``      | an encoder that offers a coded-bit beat every other cycle |
+-----------------+-----------------------------------------------------------+
| ``errors``      | every error case of the specification, then a good slot   |
+-----------------+-----------------------------------------------------------+
| ``twoslots``    | two slots in flight under heavy back-pressure, with a     |
|                 | commit between them                                       |
+-----------------+-----------------------------------------------------------+
| ``resets``      | each reset alone in mid-traffic, an access in the first   |
|                 | cycle after it, and the reset bypass in test mode         |
+-----------------+-----------------------------------------------------------+
| ``reset_sweep`` | minimum-length resets, alone and together, started in     |
|                 | each pclk cycle of a snapshot transfer                    |
+-----------------+-----------------------------------------------------------+
| ``registers``   | reset values, access errors, commits and interrupts       |
+-----------------+-----------------------------------------------------------+
| ``sequential``  | a whole descriptor sent before any coded bits             |
+-----------------+-----------------------------------------------------------+
| ``headroom``    | the largest constellation values on every RE, bit-exact   |
+-----------------+-----------------------------------------------------------+

The RTL also carries assertions on the transform schedule (reads and writes
on their own cycle parity, no bank read and written in one cycle, no read of
a word before the previous pass has written it) and on the intake and
mapper. They stand for the proofs of the schedule, which the model's bank
check also confirms for every word.

2 Own checks
============

The checks that sign-off does not make are listed below. Each exits
non-zero on a miss or when it cannot run, and each has a bad input on which
it is run in ``make ci`` and must fail.

+----------------------------------+------------------------------------------+
| Check                            | Bad input                                |
+==================================+==========================================+
| ``model/bank_check.py``          | a wrong bank function                    |
+----------------------------------+------------------------------------------+
| ``scripts/xcheck.py``, four-state| the readout's ``fe_valid`` reset removed |
| Icarus run after both resets     |                                          |
+----------------------------------+------------------------------------------+
| ``scripts/scan_check.py``, shift | two chains crossed                       |
| through all six chains           |                                          |
+----------------------------------+------------------------------------------+
| ``scripts/check_floorplan.py``   | the west pin halves swapped; an outline  |
|                                  | file whose synthesized area is 10% above |
|                                  | the outline's (utilization 52.8%)        |
+----------------------------------+------------------------------------------+
| strap shares in                  | every M6 strap widened four times        |
| ``flow/check_grid.tcl``          | (``scripts/strap_bad.tcl``)              |
+----------------------------------+------------------------------------------+
| ``scripts/capture_hold.py``      | 100 ps more hold uncertainty             |
+----------------------------------+------------------------------------------+
| ``scripts/layer_check.py``       | one M8 shape in a GDS and a LEF          |
+----------------------------------+------------------------------------------+
| ``scripts/vt_mix.py``            | a netlist with 40% SLVT                  |
+----------------------------------+------------------------------------------+

3 Known weaknesses
==================

The weaknesses found so far are listed below. None is hidden by a change of
the design or of the mutant draw.

- Three mutants of sign-off's draw survive on the frozen RTL (runs 010 to
  012: 28 of 30 and 19 of 20 caught). None of them changes an output that
  the specification defines, so no testbench run can catch them. One is
  now proved equivalent and two are not, as listed below.

  +--------------------------------------+---------------------------------+
  | Survivor                             | Reason                          |
  +======================================+=================================+
  | Mapper's DMRS mask loaded whenever   | Proved equivalent               |
  | no header is taken, in place of at   | (``make formal-dmrs``)          |
  | the take (``sltx_mapper.sv``, 115)   |                                 |
  +--------------------------------------+---------------------------------+
  | Readout select of bank controller 3  | Not proved, argued from the RTL |
  | stuck at 1 (``sltx_bank_ctrl.sv``,   |                                 |
  | 45)                                  |                                 |
  +--------------------------------------+---------------------------------+
  | Test-mode bypass lost in the reset   | Not proved, argued from the RTL |
  | of the transform's block-exponent    |                                 |
  | unit (``sltx_reset_sync.sv``, 31)    |                                 |
  +--------------------------------------+---------------------------------+

  The DMRS-mask proof (``tests/formal/dmrs_mask.sby``) takes two steps,
  both from a start of zeros and with the mapper behind its clock gate. The
  lemma takes the intake and the original mapper with every other input
  free, and shows with abc pdr that the intake's mask equals the mapper's
  copy whenever the mapper holds a well-formed slot at symbol 12 or below.
  The equivalence proof takes the original mapper and a copy that
  ``tests/formal/mutate.py`` writes from the RTL with the mutant applied,
  gives both the same free inputs, assumes the lemma, and shows by
  k-induction (smtbmc with Yices, depth 3) that every mapper output agrees
  in every step. No sum in its cone is wider than 14 bits. With bit 1 of
  the mask stuck at 0 in place of the mutant, the proof fails in its third
  step. The target takes about 90 seconds and is not part of ``make ci``.

  Read from the RTL, the readout requests a bank of buffer A only while it
  owns that buffer, and bank controller 3 then behaves exactly as the
  original. Under that condition an SBY run showed the controller and its
  mutant driving the same SRAM pins and clock enable, but the condition
  itself, run with abc pdr on the mapper, grid control and readout, had not
  finished after 23 minutes, so neither run is kept and the mutant stays a
  survivor. The lost bypass delays the block-exponent unit's reset by three
  ``clk`` cycles in test mode. The unit writes its shift, gathered magnitude
  and exponents during each symbol before it reads them, and the engine is
  in reset or idle in the cycles in which the two resets differ. A
  comparison of the two engines with abc pdr had not finished after 13
  minutes. Earlier draws left other survivors of the same kinds (loading
  ``pscch_3sym`` or ``pscch_end`` when no header is taken, the core reset's
  bypass seen only in ``fe_data`` while ``fe_valid`` is low).
- The four-state Icarus run treats ``if (X)`` as false, so a missing reset
  whose register only steers a branch can pass it. Removing the reset of
  the skid buffer's count still passes.
- The RTL assertions are disabled by the synchronized reset, which rises
  only after three edges. From an all-ones start, an assertion of the bit
  window fires in the first cycles, before reset acts. Sign-off's gate-level
  runs carry no assertions and are not affected.
- A clear of IRQ_STATUS in the same ``pclk`` cycle as a setting event is
  checked only statistically from the pins.

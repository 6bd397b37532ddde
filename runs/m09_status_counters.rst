=============================================
Run m09: slot status counters in two bytes
=============================================

On the global routes of run t21 the top's setup repair stalled at
-180.3 ps on the increment of ``u_lyr_in.slots_installed``. Synthesis had
mapped the 16-bit increment as a chain of 15 AND and OR gates, about
900 ps at SS, which no sizing or buffering can bring under the 941 ps
period. ``slots_dropped`` had the same structure.

Change
======

Each counter now counts in two bytes. The high byte steps when the low
byte wraps, on a flag register that is high exactly while the low byte
reads ``8'hFF``. The flag is loaded from the low byte's next value, so no
carry crosses the two bytes in one cycle, and the longest increment is
eight bits. The counts read through SLOT_STATUS are those of the old
counters in every cycle, so the interface is unchanged.

Proof and tests
===============

``scripts/checks/status_count_proof.sh`` (``make check-status-count``)
builds a miter of ``lyr_in`` and two plain 16-bit counters that count the
cycles after each ``install`` and ``drop`` output, and proves by
property-directed reachability (ABC's ``pdr``) that the counts never
differ from a start of zeros. It passes in under a second. With a flag
planted wrong in a copy of the RTL (``8'hFE`` for ``8'hFF`` in the idle
arm, ``FAULT=flag_idle``) the proof fails with a counterexample at frame
734. A first planted fault in the other arm (``8'hFD`` for ``8'hFE``) was
proved harmless. Installs never come in consecutive cycles, so the idle
arm sets the flag again before it is used. That arm therefore carries
logic no input sequence can disturb.

The function checks of the sign-off command ran on this RTL
(``--only lock,design,bench,coverage,mutants``):

=======================  ================  ================
Check                    Before (m08)      m09
=======================  ================  ================
Bench runs               11 of 11 pass     11 of 11 pass
Symbol latency (cycles)  22,744            22,744
Line coverage            99.61%            99.45%
Branch coverage          96.83%            96.69%
Mutants, all modules     25 of 30          25 of 30
Mutants, control         16 of 20          16 of 20
=======================  ================  ================

Coverage lost the high byte's step (``lyr_in.sv`` lines 219 and 220),
which no bench run reaches, since each would need 256 slot installs. The
mutant draw did not move. The survivors are the same five (0, 11, 13, 30
and 31).

What failed or went unchecked
=============================

- No bench run reaches 256 installs or drops, so the high bytes are
  checked by the proof alone.
- The proof cuts the kit's clock gates to free signals. The counters and
  their flags sit behind no gate, so this widens what the rest of
  ``lyr_in`` may do and does not weaken the proof.

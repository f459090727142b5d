Reference step: a run that shows every stuck bit
================================================

Each pilot unit unwraps a pilot's phase step t against the reference step ``ref`` that its window
start carried, u = t + 65536 floor((ref - t + 32768) / 65536). On its way from the peak search the
reference passes the top's crossing register (``ref_cross`` in ``control_crossing``), the
broadcast, the partition's capture register at its pins (``ref_capture``), the held copy and the
window copy beside the correlator (``ref_window``), 18 bits each. A stuck bit changes u only for a
pilot whose step lies close to half a turn from ``ref``, and only while that bit has the other
value.

The ``regs`` run places two pilots 3 inside half a turn from window 3's reference, about 180 at
eight taps and 293 at four, and T4's bench adds a second window against a negative reference.
Which bits those references expose depends on the noise of the measured CP angle. With the
released entries at seed 1, 43 of the 102 stuck bits 1 to 17 of the three registers go unseen at
eight taps and 12 at four, bit 5 stuck at 1 and bit 6 stuck at 0 among them. The new run
``reference`` (``tb/tb_reference.svh``) chooses two references whose bits differ everywhere and
places a pilot on the boundary of each.

Choosing the references and the pilots
--------------------------------------

Every pilot phase is odd, because the vectoring CORDIC's 14 angles add up to an odd number. In a
report that the combiner uses, the previous phase always comes from the symbol before, so t is even
and ``ref - t + 32768`` has the parity of ``ref``. A change of bit 0 then never crosses a multiple
of 65536, and bit 0 of the reference cannot be seen at any port. For bits 1 to 17 two steps are
enough:

- t = ref - 32768 - ref[0] is unwrapped up a turn, and falls back a turn for any smaller reference
- t = ref - 32766 - ref[0] is not, and goes up a turn for any reference two or more higher

So one pilot of each kind shows every bit from 1 to 17 that has the other value in ``ref``. We use
the references 0 and -2, whose bits 1 to 17 are all zeros and all ones:

- No frame is complete before window 1 ends, so windows 1 and 2 carry the reset value 0.
- Window 3 carries frame 1's reference. Every front end carries DC, with no noise and no carrier
  offset: (512, 0), (0, 512), (-512, 0) and (256, 256). The Farrow passes DC unchanged at both tap
  counts (its four sub-filters sum to 4096, 1, 0 and 0 at eight taps and 4096, 1, 1 and 0 at four,
  so v1 to v3 round to 0), the derotator turns by 0, and the correlator quantizes the samples to
  (2, 0), (0, 2), (-2, 0) and (1, 1). Every term r(n) conj(r(n - N)) is then real, abs(r)^2, and
  at the peak S = 64 (4 + 4 + 4 + 2) = 896 with no imaginary part. The CORDIC gives 896 the angle
  -1, so ``ref`` = -1 + (-1 >>> 5) = -2. The levels matter: S = 1024 would give +1, and 1536 gives
  -5.

.. list-table::
   :header-rows: 1

   * - Window
     - Reference step
     - Placed step
     - Shows
   * - 1
     - 0
     - -32766
     - each of bits 1 to 17 stuck at 1, at window 1's update
   * - 2
     - 0
     - 0
     - nothing, the phase is held for window 3
   * - 3
     - -2
     - 32766
     - each of bits 1 to 17 stuck at 0, at window 3's update

The placed pilot is ordinal 5 (carrier 193) in all four branches. Its phase is P, P + 32770,
P + 32770 and P in windows 0 to 3, where P is the first odd phase from 6553 on for which the
CORDIC reaches both values exactly (about a fifth of the odd phases come from no 12-bit input).
The value is put on the pins after the bench's FFT has driven them, so the model takes it as any
other pilot. Both loops run and the window is held (``CTRL`` = 7). The run fails if window 1 or 3
does not carry the planned reference, if ``CP_ANGLE`` is not -1 after frame 1, or if either update
is skipped or its estimate words are not checked bit for bit against the model's reports. It ends
after window 3's estimate words, at 118,013 core cycles.

Mutation runs
-------------

We made copies of the RTL outside the repository at eight taps (``rtl/``) and at four (ECO 1's
and T4's patches), with the reset value and the load of each of the three registers replaced by a
stuck-at mask that plusargs choose: one register, one instance, one bit and one value per run
(``ref_capture`` in ``u_branch1``, where sign-off drew it, ``ref_window`` in ``u_branch0`` and
``ref_cross``). The run was made at seed 1 on each of the 108 mutants of each copy. To check that
the mask stands in for a changed text, four more copies at each tap count have bit 5 stuck at 1 or
bit 6 stuck at 0 written into the load and reset of ``ref_capture`` or ``ref_window`` in every
branch.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits 1 to 17 stuck at 1
     - Bits 1 to 17 stuck at 0
     - Bit 0, either value
   * - ``ref_capture``, ``u_branch1``
     - 17 of 17 caught at eight and four taps
     - 17 of 17 caught at eight and four taps
     - survives
   * - ``ref_window``, ``u_branch0``
     - 17 of 17 caught at eight and four taps
     - 17 of 17 caught at eight and four taps
     - survives
   * - ``ref_cross``
     - 17 of 17 caught at eight and four taps
     - 17 of 17 caught at eight and four taps
     - survives

Every stuck-at-1 run fails at window 1's update and every stuck-at-0 run at window 3's. The two
bits that T4's bench missed, at four taps:

.. code-block:: text

   ref_capture[5] stuck at 1   459978372 ns: estimate word NCO_FREQ -66946, expected -68946 from the reports (used branches 1111)
   ref_capture[6] stuck at 0   921917556 ns: estimate word NCO_FREQ -39186, expected -37116 from the reports (used branches 1111)
   ref_window[5] stuck at 1    459978372 ns: estimate word NCO_FREQ -66946, expected -68946 from the reports (used branches 1111)
   ref_window[6] stuck at 0    921917556 ns: estimate word NCO_FREQ -39186, expected -37116 from the reports (used branches 1111)
   ref_cross[5] stuck at 1     459978372 ns: estimate word NCO_FREQ -60944, expected -68946 from the reports (used branches 1111)
   ref_cross[6] stuck at 0     921917556 ns: estimate word NCO_FREQ -45118, expected -37116 from the reports (used branches 1111)

and at eight taps:

.. code-block:: text

   ref_capture[5] stuck at 1   459978372 ns: estimate word NCO_FREQ -69557, expected -71558 from the reports (used branches 1111)
   ref_capture[6] stuck at 0   921917556 ns: estimate word NCO_FREQ -39320, expected -37247 from the reports (used branches 1111)
   ref_cross[17] stuck at 1    459978372 ns: estimate word NCO_FREQ -695968, expected -71558 from the reports (used branches 1111)
   ref_cross[17] stuck at 0    921917556 ns: estimate word NCO_FREQ 628570, expected -37247 from the reports (used branches 1111)

The written copies fail at the same two times, with the words of the ``ref_cross`` mutants, since
all four branches then take the wrong reference (eight taps -63556 against -71558 and -45249
against -37247, four taps -60944 against -68946 and -45118 against -37116).

.. list-table::
   :header-rows: 1

   * - Bench, seed 1
     - Stuck bits 1 to 17 caught, eight taps
     - Four taps
   * - released entries (``regs`` at eight taps; T4's ``regs`` with its second window)
     - 59 of 102
     - 90 of 102 (missed in every register: bit 1 both ways, bit 5 stuck at 1, bit 6 stuck at 0)
   * - with ``reference``
     - 102 of 102
     - 102 of 102

Seeds and time
--------------

The run passes at seeds 1 to 20 at eight taps on ``rtl/`` and ``tb/``, at eight taps with ECO 1's
patches and at four taps on T4's copy, and from all-ones and random start states at both tap
counts. It has no noise, so every seed gives the same 118,013 core cycles. It takes 1.1 s with
``tb/run.sh``. In sign-off's bench, on copies of the top's design files with the entry added, it
took 1.62 s at eight taps and 1.59 s at four, and all entries together 24.6 s and 26.6 s, so the
run adds about 7% to the released entries. On the loaded machine where release 1.2's top took
36.8 s that would be about 2.6 s, to 39.4 s. At four taps the second placed window of ``regs``
costs more: that run takes 331,722 core cycles and 4.35 s, against 184,349 cycles with ECO 1's
bench at eight taps. On both copies ``signoff run --only bench,coverage,mutants`` gave the figures
of the released configurations: lines 99.102% and branches 98.469% at eight taps, 99.111% and
98.487% at four, and 28 of 30 mutants and 17 of 20 in control logic at both.

The tree was at 1643eba with uncommitted changes: ``tb/tb_reference.svh``, its entry in
``tb/anabatic_sync_tb.sv`` and ``tb/run.sh``, and the run's name in the list of known runs in
``tb/tb_tests.svh``.

Not checked
-----------

- The gate-level runs of the new entry, and sign-off's bench on the ECO's and the partitions'
  configurations with it.
- Bit 0 of the reference cannot be caught by any bench, since no report that the combiner uses
  depends on it. A sign-off draw of that bit would stay a survivor unless its proof finds the
  parity argument.

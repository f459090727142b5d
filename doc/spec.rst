Anabatic-SYNC specification
===========================

Anabatic-SYNC keeps carrier frequency and sample timing locked for the four antenna branches of a
mobile COFDM diversity receiver. Each branch takes 2 x 12-bit I/Q at 32 MS/s from its front end,
resamples it to twice the OFDM rate (128/7 MS/s for an 8 MHz channel), derotates it by the shared
NCO phase and hands it to the FFT. The FFT returns the continual pilots of each symbol, and the
branch measures the phase step of every pilot against the previous symbol. The top combines the
four branches by pilot power, runs the frequency and sampling-rate loops, and drives the NCO and the
resampling step that all four branches share. A cyclic-prefix correlator in every branch gives the
top the metric from which it places the common FFT window.

The block is built in IHP SG13G2 and closed at 128 MHz at the slow corner (1.08 V, 125 C) and at
the fast corner. The port and register level view is in the Anabatic-SYNC interface document; this
document gives the structure, the clocking and the arithmetic.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
     - SRAMs
   * - partition
     - ``sync_branch``
     - ``u_branch0`` to ``u_branch3``
     - 29,000
     - 3 x RM_IHPSG13_1P_512x64_c2_bm_bist, 1 x RM_IHPSG13_1P_512x32_c2_bm_bist
   * - top
     - ``anabatic_sync``
     - 1
     - 18,000
     - none

The partition is hardened once and placed four times in R0. Its size is set by ``FARROW_TAPS``
(8 planned, 4 to 10 accepted), which is chosen after the first synthesis so that four partitions
and the top come nearest 134,000 cells, counted without buffers and ties. The chosen value and the
count per unit are recorded with the runs.

Operation
---------

In normal operation the host writes the mode and pilot registers, releases the loops, and leaves
the block alone. Every quarter slot (one ``clk_qtr`` cycle, 31.25 ns) each branch takes one
front-end sample. The top's resampling accumulator decides whether the slot holds a resampled
output and where it lies between input samples (``mu``). On average 4 of every 7 slots hold one.
The Farrow resampler computes that output, the derotator removes the NCO phase, and the sample
leaves on the FFT port.

The correlator keeps every other output (the OFDM-rate samples), and sends the top its running
correlation of each sample with the one N samples earlier, summed over the guard length. The top
adds the magnitudes of the four branches' metrics, finds the peak once per symbol and moves the FFT
window, common to all branches, when the peak says so.

The pilot unit compares every returned pilot with the same pilot of the previous symbol and sums
the phase step, the phase step weighted by the distance of its carrier from the pilots' mean
index, and the pilot power. At the end of each symbol the top weights the four branches by power,
divides by the total and updates the two loops: the frequency loop drives the NCO frequency, and
the sampling-rate loop drives the resampling step.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Functional period
     - Shift mode
     - Carries
   * - ``clk_core``
     - port
     - 7.8125 ns
     - 50 ns
     - Farrow, derotator, register file, combiner, loop filters, peak search
   * - ``clk_half``
     - divide by 2 at the top
     - 15.625 ns
     - ``clk_core``, divider bypassed
     - FFT sample and pilot ports, correlator, pilot unit, all SRAMs
   * - ``clk_qtr``
     - divide by 4 at the top
     - 31.25 ns
     - ``clk_core``, divider bypassed
     - input stage, NCO and resampling accumulators, window counter, broadcast, estimate output
   * - ``clk_cfg``
     - port
     - 40 ns (25 MHz at most)
     - 50 ns
     - register port, asynchronous to the others

Divider
~~~~~~~

The dividers are two flip-flops, ``h`` and ``q``, clocked at the root of ``clk_core`` next to the
clock pin, and they drive ``clk_half`` and ``clk_qtr`` through a clock buffer each. Both divided
clocks rise on the same core edge, the aligned edge. After an aligned edge the state (h, q) steps
through (1, 1), (0, 1), (1, 0), (0, 0), so that ``h`` toggles on every edge and ``q`` toggles when
``h`` is low. Note that a plain two-bit up counter would raise ``clk_qtr`` on a falling edge of
``clk_half``, which the generated-clock constraints do not describe.

Aligned edges come from ``div_sync``. The edge that samples ``div_sync`` high is edge E; edge E+2
is an aligned edge, and so is every fourth edge after it until the next ``div_sync``. The
neighbours must agree on this count, so the integration notes give it. The divider leaves (0, 0)
only on an aligned edge. From every other state it steps on.

- While ``rst_n`` is low the divider is cleared to (0, 0), and it stays there until the first
  aligned edge after reset, so both divided clocks are stopped low. A ``div_sync`` while ``rst_n``
  is low, or sampled before the third core edge after ``rst_n`` rises, is ignored, because the
  divider and its two sampling registers leave reset through the core synchronizer.
- A ``div_sync`` that finds the divider in phase (in state (0, 0) after edge E+1) changes nothing.
- One that finds it out of phase lets it run on to (0, 0) and wait there for the next aligned edge.
  The low phase of both divided clocks is then stretched by one to three core periods, a divided
  cycle is never shortened, and ``STATUS.RESYNC`` is set.

``div_sync`` is first registered by a flip-flop on the ordinary ``clk_core`` tree and then by a
second one, and the divider reads the second. In shift mode a clock mux in the divider wrapper,
selected by ``scan_mode``, passes ``clk_core`` to both divided clocks.

Slot phase
~~~~~~~~~~

The slot phase is the index of a core cycle within its quarter slot: 0 for the cycle that starts on
an aligned edge, then 1, 2 and 3. In a stretched slot phase 3 lasts two to four cycles. The top
computes the phase two cycles ahead, from the divider state and the sampled ``div_sync``, and sends
it to every partition through one register, so that the partition's first register on
``slot_phase`` holds the phase of the present cycle. Every schedule within a quarter slot inside a
partition (the Farrow's four sub-filter cycles, the transfers on the aligned edge) is derived from
that register and never from a local count. Work scheduled on phase 3 must give the same result
when phase 3 repeats.

Crossings
~~~~~~~~~

Paths between ``clk_core``, ``clk_half`` and ``clk_qtr`` are timed by the default synchronous
relationship, with no false or multicycle paths. A path from a divided clock into ``clk_core``, or
back, has one core period. Every such crossing is register to register with at most one level of
select logic, and obeys two rules:

- a ``clk_core`` register read by ``clk_half`` never changes on an edge where ``clk_half`` rises
  (it loads only on the edges that start slot phases 1 and 3), and one read by ``clk_qtr`` never
  changes on an aligned edge (it loads on the edges that start phases 1, 2 or 3)
- a ``clk_core`` register that samples a divided-clock register samples it one core period after
  that clock's rising edge (on the edges that start phases 1 and 3 for ``clk_half``, phase 1 for
  ``clk_qtr``), so that it takes each value exactly once

With these rules every crossing has a full core period at both ends, the result does not depend
on hold margins at the crossing, and a zero-delay simulation, in which the divided clocks rise a
moment after ``clk_core``, gives the same result as the timed netlist. The register port's crossing between ``clk_cfg`` and ``clk_core`` is a four-phase
handshake through two-stage synchronizers, described under "Register port".

Resets
------

``rst_n`` resets the core, half and quarter domains of the whole block, and ``rst_cfg_n`` resets
the register port's ``clk_cfg`` side. Both assert asynchronously. The top has one reset
synchronizer per domain (core, half, quarter, cfg), two flip-flops each, behind a wrapper, and every
stage from there to the partitions' reset pins has an asynchronous clear, because the divided
clocks are stopped while ``rst_n`` is low. The three synchronous resets reach all four partitions
through the same number of stages, so all branches leave reset in the same cycle. In shift mode
(``scan_mode`` high) the synchronizers are bypassed, so the resets follow ``rst_n`` and
``rst_cfg_n`` directly. The divider, whose clocks test mode bypasses, and the slot phase generator
behind it have their clear held off in test mode, and their flip-flops are set through the chains.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Release
   * - ``rst_n``
     - 4 ``clk_core`` cycles
     - ``rst_core_n`` 3 to 4 core cycles after ``rst_n`` rises. ``rst_half_n`` and ``rst_qtr_n``
       on the fourth aligned edge after the first one, the same edge in all branches
   * - ``rst_cfg_n``
     - 2 ``clk_cfg`` cycles
     - 2 to 3 ``clk_cfg`` cycles after ``rst_cfg_n`` rises

Both lengths leave room for the asynchronous clear to settle at every flip-flop, and neither reset
needs a clock to clear a pipeline or a handshake. The integration notes require a ``div_sync`` after
every ``rst_n``. No front-end sample, pilot or FFT sample is taken before its domain leaves reset,
and none is taken before the first aligned edge, since the divided clocks do not run. No pilot is
taken and no ``fft_start`` is sent before the drain after the reset ends (see "Pilot unit").

A reset of one side alone:

- ``rst_n`` alone clears every branch, the loops, the accumulators, the register file and the core
  side of the register port. The host side sees the reset on ``clk_cfg`` edges, two edges after its
  synchronizer first takes it (interface document, "When requests meet"). A register access still in
  flight then is executed again once the core side leaves reset, so a write lands once the reset
  ends and a read returns the value after the reset. ``cfg_ack`` stays high, once raised, until
  ``cfg_req`` falls. A request that arrives while the core side is in reset waits; it is not
  acknowledged before the core side leaves reset.
- ``rst_cfg_n`` alone clears the host side of the handshake (``cfg_ack`` low, no request towards
  the core). A write in flight has landed or not; the order is free. Nothing else changes: the
  loops, the branches and the register contents run on.

Register port
-------------

The port is a four-phase handshake on ``clk_cfg``. The host sets ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` and raises ``cfg_req``, and holds all four until it sees ``cfg_ack`` high. The block
performs the access in ``clk_core``, then raises ``cfg_ack``, with ``cfg_rdata`` valid for a read.
The host drops ``cfg_req`` and the block drops ``cfg_ack``. The next request may be raised once
``cfg_ack`` is low. The request level crosses into ``clk_core`` and the done level back through
two-stage synchronizers. The core side also sends a ready level, which its reset clears and which it
raises once it has seen the request low, and the host side takes it through a third two-stage
synchronizer. The host side raises its request only while it sees the core side ready, and takes
done as low otherwise. So after a reset the core side executes a standing access again only once the
host side has seen the reset and dropped its request, and the host side never meets new read data
under a done level from before the reset. Every flip-flop of the host side is cleared by
``rst_cfg_n`` alone and changes only on ``clk_cfg`` edges, so ``rst_n`` never reaches it between two
edges, where it could leave the handshake's state bits apart. The address, write data and read data
cross as held data, stable while the request or done level that qualifies them is high. An access
takes about 2 ``clk_cfg`` cycles and 3 ``clk_core`` cycles each way.

The register file lives in ``clk_core``. A host write that meets a loop update of the same register
in one core cycle wins, and the loop's update of that register is lost for that symbol. A read
returns the whole 32-bit value of one core cycle, so a value that the loop changes is never torn.
LAST_USED and LAST_SKIPPED of STATUS load on the same core edge, so a read returns both of one
combination. The register map is in the Anabatic-SYNC interface document.

The top keeps two read-only registers of the branches' reports, PILOT_COUNT and REPORTS. Each
branch's ``rpt_valid`` and ``rpt_count`` land in sixteen flip-flops in the strip beside that
branch's report pins, behind two clock gates that open on ``rpt_valid``: the count of the last
report, and an 8-bit count of reports since ``rst_n``. The landing registers meet the partition's
report budget of 4 ns to a register near the pin, and their outputs reach the read data register in
a full core cycle. The address decode sits beside the held address registers, and each branch's read
select of its own two fields sits in the strip at that branch's height. The register file's read
value is zero at both addresses, so the selected fields join it by one OR a bit just ahead of the
read data register. The join is a module of its own (``read_join``), so that the read paths from the
host side's held address gain one gate only. A read takes its word from one core cycle, so branches
that report in one cycle read all before their reports or all after them.

Branch partition
----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - input stage
     - ``clk_qtr``
     - registers ``fe_*``. A slot without ``fe_valid`` enters as zero and is flagged
   * - Farrow resampler
     - ``clk_core``
     - ``FARROW_TAPS``-tap window, shifted once per quarter slot. Four cubic sub-filters computed
       one per core cycle by one multiply-add array with constant coefficients, then Horner
       evaluation with ``mu`` when the slot holds an output
   * - derotator
     - ``clk_core``
     - rotates each output by the negated NCO phase at its own instant
   * - FFT output stage
     - ``clk_half``
     - ``fft_*`` port registers
   * - CP correlator
     - ``clk_half``
     - keeps the OFDM-rate samples, quantizes them to 4-bit I/Q, delays them by N and by N + G in
       three 512x64 SRAMs, and keeps the moving sum of r(n) conj(r(n - N)) over G samples
   * - pilot unit
     - ``clk_half``
     - CORDIC to phase and power, previous symbol's phases in a 512x32 SRAM, the three sums, flags

Each partition receives the control broadcast on ``ctl_*`` (launched by a top register on
``clk_qtr`` and captured by a partition register at its pins, so two ``clk_qtr`` cycles after the
accumulators, equal for every branch), the static configuration on ``conf_*`` and the slot phase.

Input stage
~~~~~~~~~~~

Each ``clk_qtr`` cycle the stage registers ``fe_valid``, ``fe_i`` and ``fe_q``. A slot with
``fe_valid`` low enters the Farrow as zero, and its flag forces to zero, at the correlator's
input, every kept output whose Farrow window holds that slot. The Farrow takes the stage's
register in the core cycle of slot phase 0, which is a ``clk_qtr`` to ``clk_core`` transfer on
the aligned edge.

Farrow resampler
~~~~~~~~~~~~~~~~

The window holds x[0] to x[T-1], T = ``FARROW_TAPS``, where x[0] is the newest sample. It shifts
once per quarter slot. The resampler evaluates

  y(mu) = v3 mu^3 + v2 mu^2 + v1 mu + v0,    v_m = sum over k of C[m][k] x[k]

which approximates the input at D + mu input periods before x[0], with D = floor(T/2) - 1. So mu = 0
gives x[D], and mu close to 1 approaches x[D+1]. The four sub-filters v3, v2, v1 and v0 are
computed in the slot's four core cycles by one array of T multiply-adds for I and T for Q, with
the coefficient set chosen by the slot phase. Horner evaluation follows in the next slot for every
slot with ``ctl_strobe`` high.

The coefficients C[m][k] are generated for each T from 4 to 10 by the coefficient generator in the
reference model: a windowed-sinc fractional-delay filter, fitted over mu by a cubic in least
squares, quantized to 14-bit signed integers with scale 2^-12. The 14-bit range (up to +/-2)
bounds the cut-off: a full-band fit needs mu^2 coefficients near -2.35, so the generator lowers the
cut-off of each set until every coefficient fits. This costs the 4- and 5-tap sets about 13 dB
(a response error of -29 dB); the sets of 6 to 10 taps reach -51 to -72 dB. The generated
SystemVerilog package holds all seven sets.

Arithmetic, bit-exact (>>> is an arithmetic shift, which floors):

- v_m = sat14((sum over k of C[m][k] x[k] + 2^11) >>> 12)
- h3 = v3, h2 = v2 + ((h3 mu) >>> 12), h1 = v1 + ((h2 mu) >>> 12), h0 = v0 + ((h1 mu) >>> 12),
  each h kept in 16 bits
- y = sat12(h0), for I and for Q

sat_n limits a value to the signed n-bit range.

The ``ctl_*`` word captured at the partition's pins in slot n applies to the window after the
shift that takes the input stage's sample of the same slot. Every branch uses the same fixed
latency.

Derotator
~~~~~~~~~

The derotator rotates each output by the negated NCO phase at the output's instant. That phase is
the slot's phase less ``mu`` times the frequency word:

  theta = ctl_phase - ((ctl_mu * ctl_freq) >>> 16)   (16-bit, modulo a turn)

and the rotation angle is a = -theta, modulo 2^16. The rotation is a CORDIC, bit-exact as follows.

- Quadrant: with q = a[15:14], (x, y) is first rotated by q quarter turns: q = 0 gives (x, y),
  1 gives (-y, x), 2 gives (-x, -y), 3 gives (y, -x). x and y enter as the Farrow output times 4,
  in 17-bit signed registers.
- Residual: z = a[13:0], 0 to 16383 (up to a quarter turn), in a signed 17-bit register.
- Iterations i = 0 to 13: d = +1 if z >= 0, else -1; x' = x - d (y >>> i); y' = y + d (x >>> i);
  z' = z - d A[i]. A[i] = round(atan(2^-i) 65536 / 2 pi): 8192, 4836, 2555, 1297, 651, 326,
  163, 81, 41, 20, 10, 5, 3, 1.
- Gain: out = sat12((x 2487 + 2^13) >>> 14), likewise for y. 2487/4096 corrects the CORDIC gain
  of 1.6468 to within 0.02%.

The rotated sample goes to the FFT output stage, and to the correlator when ``ctl_keep`` is high.

FFT output stage
~~~~~~~~~~~~~~~~

Each derotated output leaves on ``fft_i`` and ``fft_q`` with ``fft_valid`` high for one ``clk_half``
cycle. ``fft_start`` is high with the output that carried ``ctl_start``, except in the drain after a
reset (see "Pilot unit"). Outputs are at least two ``clk_half`` cycles apart. The latency from the
front end to the FFT port is fixed and equal in all branches.

CP correlator
~~~~~~~~~~~~~

The correlator takes the outputs marked by ``ctl_keep`` (every other output, so the OFDM rate) and
quantizes each component to 4 bits:

  r = sat4((v + 2^(s-1)) >>> s),   s = 4 + conf_cp_shift

with v the 12-bit derotated value. A sample flagged by the input stage enters as zero. The useful
length N is 2048, 4096 or 8192 (``conf_fft_mode``) and the guard G is N/32, N/16, N/8 or N/4
(``conf_guard``).

Samples are numbered n = 0, 1, 2 and so on from reset, from a change of mode or from the last kept
sample that the reset drain clears (see "Pilot unit"), and the fill count is n. With
p(n) = r(n) conj(r(n - N)), computed as (a c + b d) + j (b c - a d) for r(n) = a + jb and
r(n - N) = c + jd, the moving sum is

  P(n) = P(n - 1) + [n >= N] p(n) - [n >= N + G] p(n - G)

so a term is added only once N samples are stored, and subtracted only once it has been added.
After any start point the sum therefore holds exactly the terms p(max(N, n - G + 1)) to p(n), and
it holds G of them from n = N + G - 1 on, which is when ``rpt_cp_full`` is set. P is kept in 20
bits for I and for Q, which cannot overflow (G x 128 < 2^19).

The delay line holds the 8-bit samples (4-bit I above 4-bit Q) in three 512x64 SRAMs, eight
samples a word, 12,288 slots as one circular buffer. Each kept sample is written once and the
samples n - N, n - G and n - N - G are read back, so the three SRAMs see one write and three reads
every eight kept samples, that is every 56 ``clk_half`` cycles or more.

For every kept sample the correlator sends ``rpt_cp_i``, ``rpt_cp_q``, ``rpt_cp_full`` and
``rpt_cp_mark`` (set for the sample that carried ``ctl_start``) with a one-cycle
``rpt_cp_valid`` on ``clk_core``.

Pilot unit
~~~~~~~~~~

The FFT returns the continual pilots of each window in ascending index order, at most one per
``clk_half`` cycle and at most 512 a window, and leaves at least eight idle cycles between the last
pilot of one symbol and the first of the next. It must return the last pilot of a window before the
fourth following window starts (an FFT latency below three symbols).

Each pilot goes through a CORDIC in vectoring mode, bit-exact as follows.

- (x, y) = (pil_i, pil_q) times 4, in 17-bit signed registers. If x < 0, (x, y) becomes (-x, -y)
  and z starts at 32768 (half a turn), else at 0.
- Iterations i = 0 to 13: if y >= 0, x' = x + (y >>> i), y' = y - (x >>> i), z' = z + A[i];
  else x' = x - (y >>> i), y' = y + (x >>> i), z' = z - A[i].
- The phase is z modulo 2^16, and the 8-bit magnitude m = min(255, x >>> 7).

Within a symbol the pilots are numbered by arrival (ordinal o from 0). The unit writes each phase
into the SRAM bank of the present symbol, and reads the same ordinal of the other bank, which holds
the previous symbol. Bank b holds two 16-bit phases a word at word address 256 b + o/2. Reads take
priority over writes, and a write waits in a write queue of four entries until a cycle without a
read. An even ordinal waits for its odd partner, and a phase still waiting in a cycle without a new
phase is written alone as a half word. The eight idle cycles between symbols then let the queue
drain, also after a symbol that the next symbol's first pilot closed. A pilot takes a previous phase
only at an ordinal that the symbol last closed in the other bank has written. For this the unit
keeps, per bank, the pilot count of the symbol last closed in it, set at every close, also an early
one, and cleared by a reset or a mode change. The words beyond the count hold older symbols or the
SRAM's power-up contents, and neither reaches the sums, even those of a flagged report.

For each pilot with phase f, previous phase f', index k and reference step ref:

- step t = f - f' as a signed 16-bit value (half a turn either way)
- unwrapped step u = t + 65536 floor((ref - t + 32768) / 65536), limited to 18 bits signed, or
  u = 0 for a pilot without a previous phase. This chooses the turn of the step nearest to the
  reference, which the top derives from the combined CP angle
- phase sum += u, slope sum += (2k - conf_k0) u, power sum += m^2, count += 1, checksum = (checksum
  + k) mod 2^16

A pilot without a previous phase therefore adds nothing to the phase and slope sums, but it still
counts, enters the checksum and adds its power. The first symbol after a reset or a mode change is
reported with phase and slope sums of 0.

A symbol closes after its pilot of index ``conf_last_index``. A pilot whose index is not above the
previous one closes the open symbol first (``rpt_flags[3]``) and then opens the next. The window
start is never used to close a symbol.

A missing last pilot costs only the partial report, which the count flag marks. The next symbol
compares its pilots with the partial symbol's as far as that symbol reached, and its count and
checksum with those of the last complete symbol. In 2K, for example, a symbol without its last
pilot is reported with count 44 and flags 1 and 3, and the next symbol with count 45 and, unless
its window moved, no flag, its phase and slope sums holding the steps of ordinals 0 to 43 alone.

At each ``fft_start`` the unit pushes {``ctl_move``, ``ctl_ref``} of that window into a reference
queue of five entries. The entry at the head of the queue gives ``ref`` for every pilot of the open
symbol, and it is removed when that symbol closes, so every move flag meets the symbol of its own
window for every FFT latency that the rule above allows. The fifth entry is needed when a symbol
lacks its last pilot. The symbol of window w then closes only at the first pilot of window w + 1,
which may come after window w + 4 starts, so that push can find windows w to w + 3 in the queue.
By the start of window w + 5 it has closed, because every pilot of window w + 1 arrives before
that start. A symbol that opens with the queue empty uses ``ref`` = 0, is marked as moved, and
removes nothing at its close.

Only an FFT that breaks the latency rule, for example one whose pilot stream has stopped, can push
into a full queue. The push then removes the oldest entry and marks the next report as moved, and
a symbol still open on the removed entry keeps its ``ref`` and removes nothing at its close. Under
the rule the oldest window's symbol must have closed, while the new window's is still to come, so
the queue keeps the five latest windows, and once the FFT keeps the rule again a symbol takes the
entry of a window at most three before its own. The pilots do not say which window they belong
to, so only a reset puts such a queue fully back in step.

At the close the unit reports the three sums, the count and the flags (``rpt_*``, one-cycle
``rpt_valid`` on ``clk_core``):

.. list-table::
   :header-rows: 1

   * - Flag
     - Set when
   * - 0
     - no symbol has closed in the other bank since the last reset or mode change
   * - 1
     - the count or the checksum differs from those of the last symbol that closed at its own
       last pilot, or the other bank's count n is above 0 and the symbol has fewer than n pilots
       or a checksum over its first n pilots that differs from that of the symbol last closed in
       the other bank
   * - 2
     - the queue entry says the window moved, or the queue was empty or had to remove an entry
   * - 3
     - the symbol was closed by the next symbol's first pilot

The bank of the closed symbol becomes valid, and the next symbol uses the other bank. The second
test of flag 1 matters after an early close. A partial symbol may lack other pilots besides its
last one, and its ordinals then hold other carriers than the next symbol's. If a 2K symbol lacks
its first and its last pilot, for example, its ordinal o holds carrier o + 1. The next symbol
matches the last complete symbol, but its checksum over 43 pilots differs from the partial
symbol's, so its report is flagged.

The FFTs may run through a reset and still hold windows that started before it. Their pilots must
not reach the new queue and banks, and the branch cannot tell them from a new window's pilots by
counting, since the reset clears every count and the FFT's latency may differ from window to
window. The branch therefore drains the FFT by time. For 294,912 ``clk_half`` cycles after
``rst_half_n`` is released it keeps ``fft_start`` low, pushes nothing into the reference queue and
ignores every pilot, which then neither opens nor closes a symbol, as during reset. Samples and
``fft_valid`` go on as usual, so that a window cut by the reset can complete in the FFT. The first
``fft_start`` after the drain marks the next window start of the window counter, and the queue and
banks are then empty, as after reset. All four branches leave the drain on the same edge, since
they leave reset together. The window counter runs through the drain, and the loops make no update
in it, since no report arrives. The correlator is held clear: every kept sample that reaches the
FFT port on the first 294,910 ``clk_half`` edges after the release is numbered n = 0, so the
numbering starts again from the last of them. No frame in the drain is complete, and the frame of
the first window on the FFT port is complete only when the last window start in the drain falls
within two kept samples of the drain's end, which the nominal resampling step never gives. The peak
search then places the window at the end of the second window's frame, while the loops make their
first updates. The first moves of the window
then fall among those updates and space them out with their skips, so that the frequency loop does
not swing back after its first updates (see "Pull-in and lock").

The drain covers the longest time for which the FFT may hold a window started before the reset,
the rest of that window and a latency below three symbols, that is four window periods from the
moment the samples resume. The longest window is 8K with G = N/4, 2(N + G) = 20,480 outputs. At
the slowest resampling step that the loops or a host write can reach, R = R_NOM - (2^24 - 1) with
STEP_RANGE at its largest, an output takes 2^32 / R = 1.7620 slots, so four windows take 144,347
slots or 288,694 ``clk_half`` cycles. The drain adds about 2% (6,218 cycles), which covers the few
slots from the release to the first output at the FFT port. Every reset therefore costs 589,824
core cycles (4.6 ms) before the first window reaches the FFT. In 2K with G = N/32 about 20 window
starts fall in the drain.

Configuration shadow
~~~~~~~~~~~~~~~~~~~~

``conf_*`` come from the top's configuration shadow. The window counter copies every field of MODE
and PILOT on the ``clk_qtr`` edge of the accumulator step that makes a window's first output, the
edge that launches that window's ``ctl_start``. A ``clk_core`` copy of that shadow, taken on the
next edge that starts slot phase 1, drives the ``conf_*`` pins of all four partitions and the peak
search. Each branch copies the pins into its own shadow when the window's ``ctl_start`` reaches its
correlator, about 26 core cycles later, so it takes exactly the fields that the window counter took
at the same start, however close to the start the host writes, and a mode written in mid-symbol
takes effect at a window start. When any copied field differs from the branch's shadow, the
correlator's sum and fill count and the pilot unit's bank valid bits and bank counts are cleared,
and the sample that carried ``ctl_start`` is the first one of the new mode (n = 0). The delay line
need not be cleared, since the fill count keeps its old contents out of the sum. For the window
counter and the peak search a mode change is a change of FFT_MODE or GUARD (see "FFT window").

Top
---

The top holds the dividers and reset synchronizers, the register port and register file, the
resampling and NCO accumulators, the window counter and the broadcast, the peak search, the
combiner and loop filters, and the estimate output.

Accumulators and broadcast
~~~~~~~~~~~~~~~~~~~~~~~~~~

Once per quarter slot, on ``clk_qtr``:

- resampling: {carry, pos} = pos + R, with R = R_NOM + RATE_OFFSET, R_NOM = 2454267026
  (round(2^32 x 4/7)). The slot holds an output when carry is 1, and then
  mu = min(4095, (pos[31:20] x 7) >> 2), since pos/R is the distance of the output instant before
  the slot's sample, in input periods, and 7/4 is 1/R at the nominal step.
- NCO: phase = phase + F (32 bits, modulo a turn). ``ctl_phase`` = phase[31:16] and ``ctl_freq``
  = sat16(F >>> 12).
- window counter: counts the outputs modulo 2(N + G), see "FFT window".

The accumulators feed the launch registers of the broadcast, whose values the partitions capture at
their pins one ``clk_qtr`` cycle later. F and R are ``clk_core`` registers. A ``clk_qtr`` register
copies them on the first aligned edge at least two core cycles after they change, and the
accumulators step with that copy from the next aligned edge, so the first step after reset uses zero
for both.

FFT window
~~~~~~~~~~

The window counter counts resampled outputs (slots with carry) from 0 to 2(N + G) - 1. The output
at count 0 is a window start (``ctl_start``), and outputs at even counts are OFDM-rate samples
(``ctl_keep``). A move by d OFDM samples, requested by the peak search, makes the running window
period 2(N + G + d) outputs once, and the next ``ctl_start`` carries ``ctl_move``.

The peak search runs on ``clk_core`` on the four metric streams, which arrive in the same cycle.
For each kept sample it forms

  M = sum over branches of max(abs(P_i), abs(P_q)) + (min(abs(P_i), abs(P_q)) >> 1)

and the complex sum S of the four P values. A frame runs from one ``rpt_cp_mark`` to the next, and
j counts the samples in it from 0. A frame is complete when every sample in it has ``rpt_cp_full``
set in all four branches, and only a complete frame is used. Over such a frame the search keeps
the first largest M, its j and its S. At the frame's end:

- offset d = j - (N - 1) - BACKOFF, wrapped into [-G, N). At the right timing the peak falls on
  the last sample of the symbol, N - 1 samples after the window start, and BACKOFF places the
  window that many samples into the guard. The wrap range keeps a moved window at least N samples
  long, so that the FFT never drops a window and the move queue stays in step
- the combined CP angle c is the pilot unit's CORDIC phase of S >>> sh, as a signed 16-bit value,
  with sh = max(0, bitlength(max(abs(S_i), abs(S_q))) - 11) so that both parts fit in 12 bits, since
  the angle does not depend on the scale. The reference step is ``ctl_ref`` = c + (c >>> (5 - conf_guard)),
  that is c (N + G)/N, since the CP angle counts one useful period N and the pilot step a whole
  symbol
- the first complete frame after reset or a mode change moves the window by d at once, if d is
  not 0, and sets ``STATUS.WINDOW_SET``. After that a frame moves the window only when abs(d) >= 2
  and the previous deciding frame also gave abs(d) >= 2 with the same sign. The move is by the later
  d. Nothing moves while ``CTRL.HOLD_WINDOW`` is set
- the frame that follows a move decides nothing, and the next deciding frame compares only with
  frames after it. That frame's window was placed before the move took effect, so it measures the
  same offset again, and acting on it would move the window twice and set up a limit cycle. Its
  angle still updates ``ctl_ref``

Some finer points follow the same idea. A frame that is not complete neither decides nor breaks the
two-frame chain, and it ends the skip after a move. Frames under ``CTRL.HOLD_WINDOW`` count in the
chain, and the first placement waits for a complete frame without the hold. The frame that ends at a
mode-change window start was measured in the old mode and is dropped. Only a change of FFT_MODE or
GUARD is a mode change here. A change of CP_SHIFT, K0 or LAST_INDEX restarts the branches'
correlators, so the next frame is incomplete, and leaves the window placed. BACKOFF is taken at the
frame's end. The index j reaches 2N + G - 1 in the frame after a move, so it needs 15 bits.

Combiner
~~~~~~~~

The combiner takes the reports that arrive in the cycle of the first report or the cycle after. A
branch without a report there gets zero weight. The combiner holds its capture registers through the
weighting, so a report that arrives 2 to 7 cycles after an accepted one is refused, and that
combination counts as skipped with no branch used. Reports refused in one cycle, or in one cycle and
the next, count as one skipped combination. STATUS, UPDATES and SKIPS take the combinations in the
order of their first reports, so a refused report's skip follows the combination that it met.
Reports of one symbol arrive in the same cycle in every branch, so only a report that closed early
(flag 3) can meet this. For branch b with sums PH_b, SL_b and power E_b:

- used_b: a report arrived, flags 0, 1 and 3 are clear, and E_b >= POWER_MIN
- sh = max(0, bitlength(E_max) - 8), over used branches; w_b = E_b >> sh for used branches, else 0
- the update is skipped when any report has flag 2 (a window move), when the sum W of w_b is 0, or
  when the sum of E_b over used branches is below TOTAL_MIN
- ef = (sum of w_b PH_b) / W and es = (sum of w_b SL_b) / W, signed division truncated towards zero

The division takes 8 core cycles.

Loop filters
~~~~~~~~~~~~

Both loops are PI filters with gains of the form M 2^-S (8-bit M, 5-bit S, from FREQ_GAIN and
RATE_GAIN):

- frequency: I_f = clamp(I_f + ((ef KI_M) >>> KI_S), 2^27); F = clamp(I_f + ((ef KP_M) >>> KP_S),
  2^27)
- sampling rate: I_s = clamp(I_s + ((es KI_M) >>> KI_S), STEP_RANGE); RATE_OFFSET = clamp(I_s +
  ((es KP_M) >>> KP_S), STEP_RANGE)

clamp(v, L) limits v to [-L, L]. F is in turns per input sample, scale 2^-32. A positive frequency
error (the signal turns ahead of the NCO) gives a positive ef and raises F. An input clock that is
fast gives a negative slope and a negative es, which lowers R, so fewer outputs are made. A loop
whose enable bit in CTRL is low keeps its integrator and output. A host write to NCO_FREQ or
RATE_OFFSET sets both the loop's output and its integrator.

From the last pilot of a symbol at the FFT ports to the updated F, the loop delay is at most 32
core cycles:

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - pilot pipeline and sums
     - 12
   * - half to core
     - 1
   * - partition output, top landing and capture registers
     - 3
   * - weighting
     - 2
   * - division by the total weight
     - 8
   * - loop filter
     - 2
   * - frequency register
     - 1
   * - margin
     - 3

Pull-in and lock
~~~~~~~~~~~~~~~~

From a cold start both loops need a few updates before their words stay near the applied
offsets. The figures here come from the reference model driven by a copy of the top testbench's
channel and pilot FFT, with the same random streams, mode, offsets, branch gains, noise, register
writes and FFT latency. The model then gives the block's estimate words exactly: the testbench's
workload, alias and window runs at seeds 1 to 20 and its workload and alias runs at seeds 51 to 70,
at both tap counts, agree with it word for word, 1,424 estimate word pairs in all. Each figure is a distribution over seeds 1 to 50. A bound is the
worst of those seeds rounded up to a whole step, plus one step, because twenty further seeds have
about a 30% chance of going past the worst of fifty. Seeds 51 to 70, which the derivation never
saw, are within every bound in the model but one, at seed 67 (below).

The reference case is the fast-Doppler case of the workload run: 2K, G = N/32, branch gains of 1,
0.8, 1.25 and 0.9, a signal of 400 LSB rms with 20 LSB rms of noise in each component, 45 continual
pilots spread over carriers 0 to 1704, and an FFT that returns each window's pilots back to back 64
``clk_half`` cycles after the window's N-th sample, at about 900 LSB, a carrier offset of 1000 Hz
(0.22 of the carrier spacing) and a sampling offset of 30 ppm, both loops from zero. The workload
run also returns the first window's pilots a symbol late, back to back with the second window's, and
the figures here are that run's. The gains take 0.6 of the measured frequency error and 0.45 of the
measured rate error into the integrators at each update, and 0.02 of each into the outputs. The
first window after the reset drain has no previous symbol and a moved window skips its update, so
updates are counted as the estimate word pairs after the cold start. The window's first placement
and the move that usually follows it fall among the first updates (see "Pilot unit"), and their
skips space those updates out. Errors at eight taps:

.. list-table::
   :header-rows: 1

   * - Update
     - Frequency error, median and worst (Hz)
     - Rate error, median and worst (ppm)
   * - 1
     - 381, 428
     - 14.6, 34.2
   * - 2
     - 28, 49
     - 6.9, 18.8
   * - 3
     - 4.2, 18.5
     - 4.1, 9.7
   * - 4
     - 10.1, 12.8
     - 1.5, 3.2
   * - 5
     - 5.3, 9.7
     - 0.42, 2.05
   * - 6
     - 0.7, 2.9
     - 0.21, 1.33
   * - 7
     - 1.0, 3.6
     - 0.17, 0.93
   * - 8
     - 0.8, 4.0
     - 0.21, 1.23
   * - 9
     - 0.6, 1.6
     - 0.25, 0.71
   * - 10
     - 0.7, 2.0
     - 0.21, 0.59
   * - 11
     - 0.5, 1.6
     - 0.18, 0.61

The medians are below 1 Hz and 0.3 ppm from the sixth update on, up to the thirteenth, the last
that every seed reaches. Updates 9 to 11 give the locked error: at worst 2.0 Hz and 0.71 ppm. In
steps of 5 Hz and 0.5 ppm that sets bounds of 10 Hz and 1.5 ppm. Every seed from 1 to 50 is within
the frequency bound from the fifth update on and within the rate bound from the sixth, while the
fourth update still reaches 12.8 Hz and the fifth 2.05 ppm. The update from which a bound holds
carries no margin of its own: of seeds 51 to 70, seed 67 is 10.2 Hz off at the fifth update (10.8 Hz
at four taps) and within the bound from the sixth, so the testbench's workload run fails at that
seed.

The alias run shows how far the cyclic-prefix reference carries a pull-in from 0.45 of the carrier
spacing (G = N/4, the frequency loop alone with gains 0.61 and 0.005, enabled from the fourth
window's update, the first whose reference step is measured, and the window held where it starts).
After the loop's first update the error is 0.15 to 0.20 spacing, after its second at most 0.026
(median 0.004). That second update is not a lock. Each measurement compares a symbol taken before an
update with one taken after it, so at these gains the loop swings back by up to 0.32 spacing at the
third update. With the window held 503 samples into the 512-sample guard, each update also lands
inside the cyclic-prefix correlation that sets the next reference step, and from the fourth update
on 22 of the 50 seeds are 0.4 to 1 spacing off at some update. With the same channel and the window
held at BACKOFF the loop settles, within 0.001 spacing from the ninth update on (seeds 1 to 7
tried). The figure for this case is therefore the second update's.

The window position error is the offset d of a deciding frame against the offset that the window's
true start asks for, both wrapped into [-G, N), over every deciding frame in the workload and window
runs (2K, G = N/32, about 1,230 frames). Every deciding frame is within 13.6 samples of its true
offset, and a window already placed at BACKOFF gives abs(d) of at most 13. Those runs start with the
window 55 samples into the 64-sample guard, so the peak of the first complete frame, that of the
second window after the drain, lies 10 samples before the frame's end, and the frame's first samples
still carry the falling edge of the previous symbol's correlation. Where the noise lifts that edge
above the peak, the first placement moves the window up to 13.1 samples too far, into the useful
part, and the next two deciding frames usually move it back.

In the window run the delay jumps halfway through the seventh window on the FFT port, four windows
after the window that carries the first placement. The frame that measured the window with the
jump compares samples from both sides of the jump and has no true peak, so it is left out. At 4 of
the 70 seeds at eight taps and 3 at four, the frame before it gave abs(d) >= 2 with the same sign,
so the window moved by that frame's offset, up to hundreds of samples, and the two deciding frames
after the skip moved it back.

Other guard lengths keep the testbench's bound of 1.25 sqrt(G), which this derivation does not
cover. The alias run's frames at G = N/4 stay within 17 samples of their true offset, against 28.

The testbench's workload run goes on to the eleventh update. The testbench checks every estimate
word from the stated update on, and every window position, against these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Worst of seeds 1 to 50
   * - frequency lock, reference case
     - 10 Hz from the 5th update on
     - 2.0 Hz in updates 9 to 11
   * - sampling-rate lock, reference case
     - 1.5 ppm from the 6th update on
     - 0.71 ppm in updates 9 to 11
   * - frequency loop at 0.45 spacing, second update
     - 0.035 carrier spacing
     - 0.026
   * - window, any deciding frame, G = N/32
     - 15 samples
     - 13.6
   * - window placed at BACKOFF, G = N/32
     - abs(d) of 14 samples
     - 13

Estimate output
~~~~~~~~~~~~~~~

After every update that is not skipped, the estimate output sends two words on consecutive
``clk_qtr`` cycles with ``est_valid`` high: F, then RATE_OFFSET, both signed 32-bit. Both words
are the values of F and RATE_OFFSET on the aligned edge that launches the first word. The first word
is on the port in the ``clk_qtr`` cycle that starts on the first aligned edge at least two core
cycles after F changed, because the flag that the ``clk_qtr`` register reads may not load on an
aligned edge. A testbench that measures the loop delay from the last pilot to the first word
therefore sees the loop delay plus two to five core cycles.

Test mode and clock gating
--------------------------

The block has full scan. ``scan_mode`` bypasses the dividers and the reset synchronizers, and
``scan_en`` shifts the chains. Each partition has eight chains (``scan_in[7:0]``), each within one
clock domain and at most 800 flip-flops long, and the top has its own eight. No chain ends on a
synchronizer's first stage. Scan flip-flops are swapped in after the floorplan and the chains are
stitched by location after global placement, so the RTL declares the scan ports and ties
``scan_out`` low.

Registers that load only on some cycles (the Farrow's Horner stage, the derotator, the correlator
and pilot pipelines, the combiner and loop registers) are clock gated through a wrapper around
``sg13g2_slgcp_1``, whose test enable is ``scan_en``. SRAMs, clock gates, synchronizers and clock
muxes sit behind wrappers:

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Contents
   * - ``sram_512x64``, ``sram_512x32``
     - the kit SRAM, BIST pins inactive, ``A_DLY`` tied high
   * - ``clock_gate``
     - ``sg13g2_slgcp_1`` (ports ``clk``, ``enable``, ``test_enable``, ``gated_clk``)
   * - ``sync_2ff``
     - two-stage synchronizer (``clk``, ``rst_n``, ``d``, ``q``)
   * - ``reset_sync``
     - two-stage reset synchronizer with a ``scan_mode`` bypass
   * - ``clock_divider``
     - the two divider flip-flops, their clock buffers and the shift-mode clock muxes

Floorplan
---------

The data of each branch flow west to east, so the partitions are horizontal bands stacked north to
south (``u_branch0`` at the north), each reaching from a 20 um column of input buffers beside the
west edge to the top's strip on the east. The top's own logic is a strip along the east edge
between the partitions and the FFT pins, with the register port and estimate logic at its north end
and the clock root, dividers, combiner and loops at mid-height. A 56.70 um channel (15 rows, 60 um
at most) runs above every partition for its clock trunks, the ``ctl_*`` and ``conf_*`` buses with
their repeaters, and the reset and ``scan_en`` trees. The channel is the tallest whole number of
rows under the 60 um limit. With the routing capacity that global routing keeps on Metal3 and
Metal5 it gives 182 tracks for the 126 nets to a partition's north pins, about 70% as in the strip.

Inside a partition the three delay-line SRAMs form a row along the south edge, mirrored so that
their pins face the logic above, with SRAM 0 at the west. The pilot SRAM stands upright in the
north-east corner, so that its pins face down into the pilot unit below it. The input stage, the
Farrow and the derotator take the west 1.4 mm above the row, and the correlator, the FFT output
stage and the pilot unit the east end, which includes a 63.36 um column east of the row. The
north pins keep to the edge west of the pilot SRAM, with the configuration pins nearest the strip,
and the east pins to the edge below it. The correlator's reads from delay-line SRAM 0, whose data
pins start 20 um from the west edge, reach at most 2.46 mm to the east end, which the
``clk_half`` cycle allows after the SRAM's 6.73 ns access at slow.

The plan put all four SRAMs in one row, 3 x 784.48 + 416.64 = 2,770 um long, which fixed the
partition's width at 2.90 mm. The cells then came out at about half the planned area per cell
(12 um2 at the first synthesis and 17 um2 scanned and placed, against 24 um2), so at 66% the
partition was only 0.47 mm tall, and four bands with the strip gave a 1.53:1 die. With the pilot
SRAM in the corner the width is free. The height keeps the partition's area, and the width is
chosen so that the placed levels fill the top's core to the 66% target:

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Layout
   * - SRAM area per partition
     - 3 x 150,102 + 79,721 = 530,027 um2 (784.48 x 191.34 um and 416.64 x 191.34 um)
     - as planned
   * - standard cells per partition, scanned, with tree and repair
     - 29,000 x 24 um2 = 0.70 mm2
     - 27,796 cells at synthesis, 0.48 mm2 placed, 0.51 mm2 routed
   * - partition outline
     - 2.90 x 0.60 mm, 1.74 mm2, 70% local
     - 2476.80 x 540.54 um (5160 sites by 143 rows), 1.34 mm2, 76.4% local placed
   * - top cells
     - 18,000 x 24 um2 = 0.43 mm2
     - 0.52 mm2 routed, with the clock trunks and repairs
   * - top strip, channels, input column
     - 0.24 mm strip, four 40 um channels, 20 um column
     - 303.36 um strip, four 56.70 um channels, 23.04 um column
   * - core
     - 3.16 x 2.56 mm, 8.09 mm2, 66% overall
     - 2803.20 x 2388.96 um, 6.70 mm2, 67.1% overall placed, 69.9% routed
   * - die
     - core plus a 20 um margin, about 3.20 x 2.60 mm (1.23:1)
     - core plus 20.16 um and 18.90 um, 2843.52 x 2426.76 um (1.17:1)

Utilization is all standard-cell and SRAM area of every level over the top's core area, and the
floorplan check holds the placed levels to at least 66% of it. The partition's height h is 143 rows
(540.54 um), about the 1.37 mm2 of the first outline. The strip keeps the 731,600 um2 that holds the
top's logic at about 70%, so its width is S = 731,600 / (4 (h + 56.70)) = 306.24 um, of which the
input column takes 2.88 um (23.04 um against the die's 20.16 um margin) so that the partitions' east
edges lie on the global router's 7.2 um gcell grid. An edge inside a gcell leaves it a sliver of
free tracks beside the partition, and global routing overflowed in those slivers where a channel
meets the strip. The partition's width W is the row (10 um margin, 3 x 784.48 um, two 20 um channels
and a 10 um keep-out, 2,413.44 um in all) and an east column, in whole gcells. With a 150 um column
(W = 2563.20 um) the placed levels filled 64.6% of the core, so the column is 63.36 um (W = 2476.80
um, 12 gcells less), which brings them to 67.1%. The die is then W + S + 63.36 um wide (margins and
input column) and 4 (h + 56.70) + 37.80 um tall, 2843.52 x 2426.76 um, 1.17:1. The TopMetal2 straps
repeat with the band of h + 56.70 = 597.24 um, twelve to a band, so that one of them runs along the
middle of every channel.

The outline has an area goal of at most 7,230,000 um2 for the die, the die that the 66% utilization
gives for the routed cell and SRAM area of all levels in the sign-off run signoff-02 (4,631,944 um2,
so a core of 7,018,097 um2, and 3.0% more for the margins). The die of 2843.52 x 2426.76 um
(6,900,541 um2) meets it.

Partitions route Metal1 to Metal5 with TopMetal1 for their grid, and the top adds TopMetal2.

Power grid
----------

A partition has Metal1 rails, Metal5 straps over the SRAMs to meet their Metal4 supply pins, and
vertical TopMetal1 straps that are its supply pins. The top adds horizontal TopMetal2 straps over
the whole die, joined to the partitions' TopMetal1 pins, and its own rails and TopMetal1 straps in
the strip, the channels and the input column, where the grid generator places a pair of straps
within the column's 23 um. Each rail meets a TopMetal1 strap through a via stack two cuts wide,
not one as wide as the strap, so that the Metal2 and Metal4 tracks under the straps stay free for
signal routing. The static drop limit of 2.5% is shared as 1.5% inside a partition and
1.0% at the top, and it is computed with source points where a chip grid would feed the block's
TopMetal2 straps.

Clock structure
---------------

The clock enters at mid-height on the east edge, and the dividers sit at the root. The top's tree
brings the three synchronous clocks to every partition's clock pins with equal latency, with a
delay on the ``clk_core`` branch that matches the divider's clock-to-output. Each partition
balances its three trees to one insertion target, so that every register of the block lies within
the skew limit of every other. Insertion is budgeted as 2.0 ns at the top, divider included, and
2.6 ns in a partition, against the 5.1 ns limit at slow. The top's own registers hang below about
2.4 ns of balanced delay, so that they arrive within 0.4 ns of the partitions' register target of
4.6 ns. Hold from ``clk_core`` into the late divided clocks at the fast corner is the main hold
risk, and it is met by balancing first and by hold repair second.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - ``clk_core`` register to register
     - 7.8125 ns less 0.25 ns uncertainty and 5% OCV, about 7.1 ns of logic and setup
   * - SRAM read at slow
     - 6.7 ns clock-to-output plus wire and setup, within one 15.625 ns ``clk_half`` cycle
   * - front-end input
     - 14 ns of ``clk_qtr`` outside, 17.25 ns inside
   * - FFT pilots input, FFT samples output
     - 7.8 ns and 6.9 ns of ``clk_half`` outside
   * - estimates output, register port both ways
     - 12.5 ns of ``clk_qtr``, 20 ns of ``clk_cfg`` outside
   * - ``div_sync`` input
     - 3.5 ns of ``clk_core`` outside, 4.3 ns to the first register
   * - loop delay
     - 32 core cycles, see "Loop filters"
   * - broadcast
     - two ``clk_qtr`` cycles, identical for all branches
   * - scan
     - one chain per clock domain and partition at most 800 flip-flops long, 8 chains per partition

Derivative T4
-------------

T4 is this design with ``FARROW_TAPS`` = 4, for the same receivers at a lower cost. Its function,
clocks, modes, ports, port budgets, pin edges, layer stacks, grid and targets are those above. It
is built from ``rtl/`` and ``tb/`` with T4's patches (``t4/``) applied to a copy, so the partition
is still instantiated without a parameter override, and the testbench's own tap constant is 4.

.. list-table::
   :header-rows: 1

   * - Item
     - Planned
     - T4
   * - cells a partition, first synthesis, without buffers and ties
     - about 17,750
     - 23,666 (3,045 flip-flops)
   * - top's own cells, with the PILOT_COUNT and REPORTS registers
     - about 18,000
     - 25,156
   * - whole block
     - about 89,000
     - 119,820
   * - partition outline
     - as the 8-tap partition's, narrowed
     - 2440.80 x 525.42 um (5085 sites by 139 rows)
   * - die
     - about 2.81 x 2.43 mm
     - 2807.52 x 2366.28 um (1.19:1), 66.3% placed

The planned size of T4 is therefore 23,700 cells a partition and 119,800 for the block. The four
taps take 4,130 cells from each partition, all in the Farrow, which is the only unit that the tap
count reaches. The outline narrows the width to the row with its margins and keep-out and a 27.28 um
column beside it, and takes four rows from the height, so that the routing strip between the
delay-line row and the pilot SRAM keeps 16 global-routing rows. That brings the placed levels from
64.3% to the 66% target, while the top's channels keep release 1.2's 56.70 um. The 211 east pins
sit above the row, between 205.12 and 320.30 um from the partition's south edge on Metal3 and
Metal5, beside the empty strip under the pilot SRAM that carries their wires. The FFT output stage
and the pilot input registers are placed between the derotator and the pilot unit, 0.5 to 1.3 mm
from their pins, which the ``clk_half`` port budgets allow.

At four taps the Farrow's interpolation error (about -29 dB) adds to the channel noise in every
figure of "Pull-in and lock", so those figures were derived again from the four-tap model over
the same seeds. All of them meet the 8-tap product's bounds, which T4 therefore keeps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Eight taps, worst
     - Four taps, worst
     - T4 bound
   * - frequency error from the 5th update on
     - 9.7 Hz
     - 8.7 Hz
     - 10 Hz, as at eight taps
   * - rate error from the 6th update on
     - 1.33 ppm
     - 0.84 ppm
     - 1.5 ppm, as at eight taps
   * - frequency loop at 0.45 spacing, second update
     - 0.026
     - 0.027
     - 0.035, as at eight taps
   * - window, any deciding frame
     - 13.6
     - 13.7
     - 15, as at eight taps
   * - window placed at BACKOFF
     - 13
     - 10
     - 14, as at eight taps

The correlator's angle and the drift and phase in the traffic run keep their released bounds.
The loop delay (29 core cycles, the Farrow is not on that path) and the throughput (1000 input
samples per 1000 ``clk_qtr`` cycles) are unchanged.

T4's top takes three steps after the clock tree that the 8-tap product's does not
(runs/t4-02.rst). Its own trees are trimmed to the partitions' registers, measured without derates
after legalization. The nets to the partitions' ``conf_*`` and ``ctl_*`` pins are buffered again
for 0.5 ns of slew and 400 um of wire without the two smallest buffers and inverters, and held.
Each ``est_*`` output gets a delay cell, since its hold counts from the block's mean ``clk_qtr``
arrival, which the partitions' registers set about 0.02 ns after the top's at the fast corner. The
figures of the present layout are in the README's table for T4.

Anabatic-SYNC interface
=======================

This document gives what is seen at the ports and registers of the block (``anabatic_sync``)
and of its branch partition (``sync_branch``). It is written so that a testbench can be built
from it alone. The arithmetic behind the reported values is in the specification, section
"Arithmetic".

Signed values are two's complement. A phase is an unsigned or signed fraction of a turn, so a
16-bit phase of 16384 is a quarter turn. "Aligned edge" means a rising edge of ``clk_core`` on
which ``clk_half`` and ``clk_qtr`` rise too.

Top-level ports
---------------

Branch index ``b`` runs from 0 to 3. Port timing is given against the port's clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - 128 MHz core clock (50 ns in shift mode)
   * - ``div_sync``
     - in
     - 1
     - ``clk_core``
     - chip-wide divider alignment pulse, one core cycle wide
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the core, half and quarter domains, active low
   * - ``clk_cfg``
     - in
     - 1
     -
     - host clock, at most 25 MHz, asynchronous to ``clk_core``
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - reset of the register port, active low
   * - ``fe<b>_valid``
     - in
     - 1
     - ``clk_qtr``
     - front-end sample valid
   * - ``fe<b>_i``, ``fe<b>_q``
     - in
     - 12 each
     - ``clk_qtr``
     - front-end sample, signed
   * - ``fft<b>_valid``
     - out
     - 1
     - ``clk_half``
     - resampled, derotated sample valid (one ``clk_half`` cycle per sample)
   * - ``fft<b>_i``, ``fft<b>_q``
     - out
     - 12 each
     - ``clk_half``
     - sample to the FFT, signed
   * - ``fft<b>_start``
     - out
     - 1
     - ``clk_half``
     - high with the first sample of an FFT window
   * - ``pil<b>_valid``
     - in
     - 1
     - ``clk_half``
     - continual pilot from the FFT valid
   * - ``pil<b>_index``
     - in
     - 13
     - ``clk_half``
     - carrier index of the pilot, unsigned
   * - ``pil<b>_i``, ``pil<b>_q``
     - in
     - 12 each
     - ``clk_half``
     - pilot value, signed
   * - ``est_valid``
     - out
     - 1
     - ``clk_qtr``
     - estimate word valid
   * - ``est_data``
     - out
     - 32
     - ``clk_qtr``
     - estimate word (see "Estimate output")
   * - ``cfg_req``, ``cfg_we``
     - in
     - 1 each
     - ``clk_cfg``
     - register request and write enable
   * - ``cfg_addr``
     - in
     - 8
     - ``clk_cfg``
     - register word address
   * - ``cfg_wdata``
     - in
     - 32
     - ``clk_cfg``
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - ``clk_cfg``
     - register acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - ``clk_cfg``
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - shift
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode: bypasses the dividers and the reset synchronizers
   * - ``scan_in``
     - in
     - 40
     - shift
     - chain inputs: bits 8b to 8b+7 feed branch b, bits 32 to 39 the top's own chains
   * - ``scan_out``
     - out
     - 40
     - shift
     - chain outputs, numbered as ``scan_in``

Partition ports (``sync_branch``)
---------------------------------

The partition is one hardened block, placed four times. Its parameter ``FARROW_TAPS`` is set in
its own RTL and never overridden by the top: 8 in release 1.2 and 4 in derivative T4. Ports,
registers and port timing are the same in both, so this document holds for both; only the
resampler's response and delay differ, as the specification gives them ("Farrow resampler").

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``, ``clk_half``, ``clk_qtr``
     - in
     - 1 each
     -
     - the three synchronous clocks from the top's tree
   * - ``rst_core_n``, ``rst_half_n``, ``rst_qtr_n``
     - in
     - 1 each
     - own domain
     - synchronized resets, asserted asynchronously, released on the domain's edge
   * - ``slot_phase``
     - in
     - 2
     - ``clk_core``
     - index of the present core cycle within the quarter slot (0 from an aligned edge)
   * - ``fe_valid``, ``fe_i``, ``fe_q``
     - in
     - 1, 12, 12
     - ``clk_qtr``
     - front-end sample, as at the top
   * - ``ctl_strobe``
     - in
     - 1
     - ``clk_qtr``
     - this slot holds a resampled output
   * - ``ctl_mu``
     - in
     - 12
     - ``clk_qtr``
     - fractional interpolation point of that output, unsigned, scale 2^-12
   * - ``ctl_phase``
     - in
     - 16
     - ``clk_qtr``
     - NCO phase of the slot, unsigned turns, scale 2^-16
   * - ``ctl_freq``
     - in
     - 16
     - ``clk_qtr``
     - NCO frequency, signed turns per input sample, scale 2^-20
   * - ``ctl_keep``
     - in
     - 1
     - ``clk_qtr``
     - the output is an OFDM-rate sample (the correlator keeps it)
   * - ``ctl_start``
     - in
     - 1
     - ``clk_qtr``
     - the output is the first sample of an FFT window
   * - ``ctl_move``
     - in
     - 1
     - ``clk_qtr``
     - with ``ctl_start``: this window was moved against the previous one
   * - ``ctl_ref``
     - in
     - 18
     - ``clk_qtr``
     - expected pilot phase step, signed turns, scale 2^-16, taken at each window start
   * - ``conf_fft_mode``
     - in
     - 2
     - ``clk_core``
     - 0: 2K, 1: 4K, 2: 8K (3 is taken as 8K)
   * - ``conf_guard``
     - in
     - 2
     - ``clk_core``
     - guard interval 0: N/32, 1: N/16, 2: N/8, 3: N/4
   * - ``conf_cp_shift``
     - in
     - 3
     - ``clk_core``
     - correlator quantizer shift, 4 + value bits
   * - ``conf_k0``
     - in
     - 14
     - ``clk_core``
     - twice the mean continual-pilot index, unsigned
   * - ``conf_last_index``
     - in
     - 13
     - ``clk_core``
     - index of the mode's last continual pilot
   * - ``fft_valid``, ``fft_i``, ``fft_q``, ``fft_start``
     - out
     - 1, 12, 12, 1
     - ``clk_half``
     - samples to the FFT, as at the top
   * - ``pil_valid``, ``pil_index``, ``pil_i``, ``pil_q``
     - in
     - 1, 13, 12, 12
     - ``clk_half``
     - pilots from the FFT, as at the top
   * - ``rpt_valid``
     - out
     - 1
     - ``clk_core``
     - one-cycle pulse: a pilot symbol is closed and its sums are on ``rpt_*``
   * - ``rpt_phase``
     - out
     - 26
     - ``clk_core``
     - sum of the unwrapped phase steps, signed, scale 2^-16 turn
   * - ``rpt_slope``
     - out
     - 41
     - ``clk_core``
     - sum of the phase steps weighted by (2k - ``conf_k0``), signed
   * - ``rpt_power``
     - out
     - 24
     - ``clk_core``
     - sum of the pilots' squared 8-bit magnitudes, unsigned
   * - ``rpt_count``
     - out
     - 8
     - ``clk_core``
     - number of pilots in the symbol, modulo 256
   * - ``rpt_flags``
     - out
     - 4
     - ``clk_core``
     - 0: no valid previous symbol, 1: count or checksum differs from the last symbol that closed
       at its last pilot, or the pilots compared differ from the previous symbol's, 2: the window
       was moved, 3: closed by the next symbol's first pilot
   * - ``rpt_cp_valid``
     - out
     - 1
     - ``clk_core``
     - one-cycle pulse per OFDM-rate sample: the correlator metric on ``rpt_cp_*`` is new. The
       metric fields hold their values until the next pulse, and so do the ``rpt_*`` report
       fields, since the top takes the four branches in turn
   * - ``rpt_cp_i``, ``rpt_cp_q``
     - out
     - 20 each
     - ``clk_core``
     - running complex correlator sum P(n), signed
   * - ``rpt_cp_full``
     - out
     - 1
     - ``clk_core``
     - P(n) is a sum of exactly G matched terms (the fill count allows it)
   * - ``rpt_cp_mark``
     - out
     - 1
     - ``clk_core``
     - P(n) belongs to the sample that carried ``ctl_start``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     -
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - shift
     - the partition's eight chains

Register map
------------

Registers are 32 bits wide at word addresses. Unlisted addresses read as 0 and ignore writes.
Unlisted bits read as 0. A field that the loop changes is read whole from one core cycle.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - ID
     - RO
     - [31:0] 0x414E5331
     - 0x414E5331
   * - 0x01
     - CTRL
     - RW
     - [0] FREQ_LOOP_EN, [1] RATE_LOOP_EN, [2] HOLD_WINDOW
     - 0x3
   * - 0x02
     - MODE
     - RW
     - [1:0] FFT_MODE, [3:2] GUARD, [6:4] CP_SHIFT
     - 0x40
   * - 0x03
     - PILOT
     - RW
     - [13:0] K0 (twice the mean continual-pilot index), [28:16] LAST_INDEX
     - 0x06A8_06A8
   * - 0x04
     - FREQ_GAIN
     - RW
     - [7:0] KP_M, [12:8] KP_S, [23:16] KI_M, [28:24] KI_S
     - 0x0CCA_0DCA
   * - 0x05
     - RATE_GAIN
     - RW
     - as FREQ_GAIN
     - 0x13D1_14D1
   * - 0x06
     - POWER_MIN
     - RW
     - [23:0] least pilot power of a used branch
     - 0x100
   * - 0x07
     - TOTAL_MIN
     - RW
     - [25:0] least total power of the used branches
     - 0x400
   * - 0x08
     - STEP_RANGE
     - RW
     - [23:0] largest magnitude of RATE_OFFSET and its integrator
     - 0x10_0000
   * - 0x09
     - WINDOW
     - RW
     - [11:0] BACKOFF, in OFDM samples, 0 to G/4
     - 0x4
   * - 0x0A
     - NCO_FREQ
     - RW
     - [31:0] F, signed, turns per input sample, scale 2^-32. A write sets F and the frequency
       integrator; the value is limited to +/-2^27
     - 0
   * - 0x0B
     - RATE_OFFSET
     - RW
     - [31:0] R - R_NOM, signed. A write sets it and the rate integrator; limited to STEP_RANGE
     - 0
   * - 0x0C
     - STATUS
     - RO, bit 0 W1C
     - [0] RESYNC (sticky: a ``div_sync`` found the divider out of phase; write 1 to clear),
       [1] WINDOW_SET (the window has been placed since reset or the last change of FFT_MODE or
       GUARD), [2] LAST_SKIPPED (the last combination skipped its update), [7:4] LAST_USED (the
       branches with used_b set, as the specification's Combiner defines it, in the last
       combination, applied or skipped; 0 after a refused report)
     - 0
   * - 0x0D
     - UPDATES
     - RO
     - [31:0] loop updates applied since reset, wrapping
     - 0
   * - 0x0E
     - SKIPS
     - RO
     - [31:0] combinations skipped since reset, wrapping
     - 0
   * - 0x0F
     - WINDOW_STAT
     - RO
     - [15:0] last frame's offset d (signed), [31:16] window starts that carried a move since
       reset, the first placement included, wrapping
     - 0
   * - 0x10
     - CP_ANGLE
     - RO
     - [15:0] last combined CP angle c (signed, scale 2^-16 turn), [31:16] 0
     - 0
   * - 0x11
     - PILOT_COUNT
     - RO
     - [7:0] branch 0's pilot count (``rpt_count``, modulo 256) of its last report, [15:8] branch
       1's, [23:16] branch 2's, [31:24] branch 3's
     - 0
   * - 0x12
     - REPORTS
     - RO
     - [7:0] reports of branch 0 since reset, wrapping, [15:8] branch 1's, [23:16] branch 2's,
       [31:24] branch 3's
     - 0

PILOT_COUNT and REPORTS exist from release 1.2 on (functional ECO 1), and read as unlisted
addresses before it. A branch reports once for every symbol that it closes, flagged or not, and
only then do its two fields change: the count field takes the report's pilot count and the report
field steps by one. A branch whose pilots stop never closes its open symbol, so its REPORTS field
stands still while the other branches' fields move. Both registers are cleared by ``rst_n`` and
kept through ``rst_cfg_n``.

A write to MODE or PILOT that executes before the accumulator step that makes a window's first
output is used by the window counter, the peak search and every branch from that window on, and one
that executes after that step from the next window on. The branches take the top's copy, so the
window and the branches never use two modes in one window, and a mode written in mid-symbol takes
effect at a window start and never inside a symbol. A STATUS write with bit 0
set clears RESYNC; the other bits ignore writes. A RESYNC event in the same core cycle as that write
leaves RESYNC set.

Register accesses
-----------------

The handshake is four-phase on ``clk_cfg``:

1. The host drives ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``, and holds
   them until ``cfg_ack`` is high.
2. The block performs the access in ``clk_core`` and raises ``cfg_ack``. After a read,
   ``cfg_rdata`` is valid while ``cfg_ack`` is high.
3. The host drops ``cfg_req``. The block then drops ``cfg_ack``, and the next request may start.

When requests meet:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - host write and loop update of NCO_FREQ or RATE_OFFSET in one core cycle
     - the host value is kept, the loop's update of that register is lost
   * - read of NCO_FREQ, RATE_OFFSET, counters or STATUS while the loop runs
     - the whole value of the core cycle in which the read executes. Whether that is before or
       after an update in flight is free
   * - read of PILOT_COUNT or REPORTS while a report arrives
     - the whole word of the core cycle in which the read executes, so every field is that
       branch's value either before or after its report, and the branches that report in one
       cycle read all before or all after it. Which of the two a read meets is free
   * - reads of WINDOW_STAT, CP_ANGLE or STATUS while the peak search decides a frame
     - each read gives the whole value of the core cycle in which it executes. The offset,
       CP_ANGLE and WINDOW_SET change together in one core cycle, so reads that execute on either
       side of that cycle show two frames, the earlier reads the frame before
   * - write to STATUS and a new RESYNC event in one cycle
     - RESYNC stays set
   * - write to MODE or PILOT in mid-symbol
     - the register holds the new value at once. The window, the peak search and every branch use
       it from the same window start on, the first whose first output comes from an accumulator
       step after the write executes
   * - ``div_sync`` in mid-traffic, in phase
     - nothing changes
   * - ``div_sync`` in mid-traffic, out of phase
     - both divided clocks stay low for one to three more core periods, RESYNC is set, no sample
       is lost or doubled at the front-end port (the front end sees the same stretched clock)
   * - ``rst_n`` during an access
     - the host side's synchronizer takes the core side's ready level low on a ``clk_cfg`` edge
       C1, the first after ``rst_n`` falls or the one after it, and the host side acts on the
       reset from C3. An access is in flight until the ``clk_cfg`` edge that takes ``cfg_req`` low
       with ``cfg_ack`` high. One in flight at C3 is executed again once the core side has left
       reset and is ready, against the reset values, so a write lands a second time and a read
       returns the value after the reset. One that ends before C3 is not executed again.
       ``cfg_ack`` once high stays high until ``cfg_req`` falls, and if it rises on C1 or C2 it
       carries the read data of the execution before the reset
   * - request while the core side is in reset
     - not acknowledged until the core side leaves reset and is ready, then executed
   * - ``rst_cfg_n`` during an access
     - ``cfg_ack`` goes low at once. A write has landed or not; the order is free. The next
       request after the reset is served normally
   * - request while the host side is in reset
     - not passed to the core side. A request withdrawn before the host side leaves reset leaves
       no trace, and one still raised then is served normally
   * - access in the first ``clk_cfg`` cycle after ``rst_cfg_n`` rises
     - served normally (the host side is out of reset once ``rst_cfg_n`` is high for 3 cycles; a
       request raised earlier waits)

Traffic ports
-------------

Front end
~~~~~~~~~

One sample per ``clk_qtr`` cycle, with ``fe<b>_valid``. A cycle with the valid low enters as a
zero sample. Samples are ignored while ``rst_qtr_n`` is low.

FFT samples
~~~~~~~~~~~

``fft<b>_valid`` is high for one ``clk_half`` cycle per resampled output, at most once every two
``clk_half`` cycles; on average 4 outputs leave for every 7 front-end slots. ``fft<b>_start`` marks
the first sample of each window, which is the same output in all four branches, and stays low in the
drain after a reset (see "Resets") while the samples and ``fft<b>_valid`` go on. The four branches'
outputs leave in the same cycle.

FFT pilots
~~~~~~~~~~

Pilots of a window come in ascending index order, at most one per ``clk_half`` cycle, and at
most 512 continual pilots a window. The four FFTs return the pilots of a window in the same
``clk_half`` cycles. Between the
last pilot of one symbol and the first of the next the FFT leaves at least eight idle cycles. The
last pilot of a window must arrive before the fourth following ``fft<b>_start``. Pilots are
ignored while ``rst_half_n`` is low and in the drain after it (see "Resets").

Estimates
~~~~~~~~~

After every loop update that is not skipped, two words follow on consecutive ``clk_qtr`` cycles
with ``est_valid`` high: NCO_FREQ, then RATE_OFFSET. The first word is on the port in the
``clk_qtr`` cycle that starts on the first aligned edge at least two core cycles after NCO_FREQ
changed. A skipped update sends no words.

Resets
------

``rst_n`` and ``rst_cfg_n`` are asserted asynchronously and released through the block's reset
synchronizers, so each domain stays in reset for a few cycles after its pin rises. Counting the
aligned edges from the first one after ``rst_n`` rises as A0, A1 and so on, the domains leave
reset as follows.

.. list-table::
   :header-rows: 1

   * - Domain
     - In reset
     - First transfer taken
   * - core: register file, core side of the register port
     - from ``rst_n`` falling until 3 to 4 ``clk_core`` cycles after it rises
     - a register access on the next core edge
   * - half: FFT sample and pilot ports
     - from ``rst_n`` falling until A4
     - a pilot on the first ``clk_half`` edge after the drain, which takes the 294,912 edges
       after A4
   * - quarter: front end and estimates
     - from ``rst_n`` falling until A4
     - a front-end sample on A5
   * - host side of the register port
     - from ``rst_cfg_n`` falling until 2 to 3 ``clk_cfg`` cycles after it rises
     - a request on the next ``clk_cfg`` edge

No port takes a transfer while the logic behind it is in reset:

.. list-table::
   :header-rows: 1

   * - Port
     - While its domain is in reset
   * - ``fe<b>_valid``, ``fe<b>_i``, ``fe<b>_q``
     - the sample is dropped and leaves no trace. Every slot up to and including A4 enters the
       resampler as a zero sample with the valid low, whatever the front end drives
   * - ``pil<b>_valid``, ``pil<b>_index``, ``pil<b>_i``, ``pil<b>_q``
     - the pilot is dropped and leaves no trace. It neither opens nor closes a symbol, so it makes
       no report and counts in neither SKIPS nor UPDATES
   * - ``cfg_req`` and its fields
     - see "Register accesses" for a request during either reset
   * - ``fft<b>_valid``, ``fft<b>_start``
     - low from the moment ``rst_n`` falls. ``fft<b>_start`` also stays low in the drain after
       the reset
   * - ``est_valid``
     - low from the moment ``rst_n`` falls
   * - ``cfg_ack``
     - low from the moment ``rst_cfg_n`` falls

The front ends and the FFTs need not stop during a reset. They may go on driving samples and
pilots, and the first samples that the block takes are those in the table above.

An FFT may still hold windows that started before the reset, so each branch drains it after the
half domain leaves reset. On the 294,912 ``clk_half`` edges after A4 (4.6 ms) ``fft<b>_start``
stays low, and every pilot is dropped and leaves no trace, as during reset, while
``fft<b>_valid`` and the samples go on, so that a window cut by the reset can complete in the
FFT. The drain is four windows of the longest mode (8K, G = N/4) at the slowest resampling step,
so with the FFT's latency below three symbols (specification, Pilot unit) every pilot of a window
started before the reset arrives within it. The first ``fft<b>_start`` after the drain marks the
next window start of the window counter. The first report after the reset is that window's, with
flags 0 and 1 set, and the first loop update compares it with the window after it. The correlators
are held clear through the drain, so the window is first placed, and ``STATUS.WINDOW_SET`` set, by
the frame of the second window on the FFT port. In 2K with G = N/32 about 20 window starts fall in
the drain, and in test mode the drain takes 294,912 test clock cycles.

Test mode
---------

``scan_mode`` high selects test mode. The clock muxes pass ``clk_core`` to ``clk_half`` and
``clk_qtr``, and the reset synchronizers are bypassed, so the core, half and quarter domains are in
reset exactly while ``rst_n`` is low and the host side exactly while ``rst_cfg_n`` is low. The
tester runs ``clk_core`` and ``clk_cfg`` from one test clock of 50 ns. In test mode:

- ``fft<b>_valid``, ``fft<b>_start`` and ``est_valid`` are low while ``rst_n`` is low, and
  ``cfg_ack`` while ``rst_cfg_n`` is low.
- A domain leaves reset on the first edge of its clock after its pin rises. A register request
  raised during ``rst_cfg_n`` is therefore acknowledged within the port's normal latency counted
  from the release, where in functional mode it first waits for the synchronizer. One raised
  during ``rst_n`` takes up to three cycles more, until the core side has seen the request low and
  is ready.
- The registers take their reset values, and the register port works as in functional mode.

The divider and the slot phase generator are not cleared in test mode and take their state from
the chains, so the samples, pilots and estimates that the datapath moves there have no defined
values.

The partition's mutants that only the extra bench catches
=========================================================

At release 1.1 the partition met sign-off's release bar for mutants exactly: the top bench, which
is the partition's main bench with its mutants drawn inside ``u_branch0``, caught 26 of 30, and the
partition's own bench (``tb/branch/sync_branch_tb.sv``, an extra bench that replays the model's
pilot vectors at the partition's ports) caught two more:

.. code-block:: text

   7   rtl/branch/report_output.sv:70  u_report_output.rpt_count[6] stuck at 0     pilot_89 vectors
   24  rtl/common/cordic_vector.sv:117 g_stage[0].z_reg[0] of the pilot CORDIC stuck at 0   pilot_45 vectors

We tried to have the top bench catch them.

A check at the partitions' ports
--------------------------------

A check was written in the top bench that compares every partition's ``rpt_count``, ``rpt_flags``,
``rpt_power``, ``rpt_phase`` and ``rpt_slope`` with the bench model's report of that branch, bit
for bit, at each ``rpt_valid``, and fails when a report is missing 14 core cycles after the last
pilot. On the unchanged RTL all 168 reports of the nine runs matched, each 11 core cycles after
its last pilot. On copies of the RTL outside the repository with one report bit forced, it failed
(``rpt_count 25, expected 89`` in ``traffic``, and ``rpt_phase -15394, expected -15393`` in eight
runs). With it, ``signoff run --only bench,coverage,mutants`` at the partition gave 28 of 30 by the
main bench alone (7 caught by ``traffic``, 24 by ``workload``), with coverage unchanged.

The check is not kept, for two reasons that sign-off gives:

- The design check fails at both levels on a bench that reaches inside the design
  (``bench/inside: 24 places where the bench reaches inside the design``), and CI runs it on
  every landing.
- Sign-off flattens the top for its mutant build, so ``dut.u_branch0`` does not exist there and the
  bench does not build.

It also cost about 7.6% more instructions in the workload run, which would take the bench's time
under sign-off to about 40 s on a loaded machine.

Why the top's ports cannot show them
------------------------------------

- Mutant 7: the top reads no pilot count. ``rpt_count_all`` is an input of ``combiner_loops`` that
  nothing uses, so the partitions' count registers and ``rpt_count`` pins serve no function in the
  block. This is a weakness of the design, listed in the README. The RTL stays frozen; at the next
  change the count either goes to a consumer at the top or leaves the partition's interface.
- Mutant 24: the stage-0 bit lowers every pilot phase by one step of 2^-16 turn, so the phase
  steps that the sums add are unchanged. The only step that differs is one taken against a
  previous phase that reads as zero after a reset or a mode change, and those reports carry flag 0
  or 1 and get no weight in the combiner.

The partition's release figure therefore stays at 26 of 30 by the main bench, the bar itself.

The same work found that ``make bench`` (``tb/run.sh``) ended every run on its watchdog, with the
clocks stopped, when it built the bench with the kit's cell models; it now builds with plain
models of the three kit cells that the RTL places (``tb/kit_cells.sv``), and all ten runs pass.
Sign-off builds the bench with its own cell models and was not affected.

The top's ``sample_flag`` survivor
----------------------------------

The top's mutant of the input stage's ``sample_flag`` without reset survives at release 1.1. We
ran the top bench's ``reset`` run, which holds ``fe_valid`` high through each release of
``rst_qtr_n``, on two copies of the RTL outside the repository, the unchanged one and one with the
flag as a plain register without reset, each with a probe that prints ``u_branch0``'s first six
delay-line samples after every reset (``make bench`` with ``TB_RTL``):

.. code-block:: text

   unchanged   PROBE 3886000 fill 0 flag 1 sample 00      mutant   PROBE 3886000 fill 0 flag 0 sample 11
               PROBE 466177000 fill 0 flag 1 sample 00             PROBE 466177000 fill 0 flag 0 sample 01
               PROBE 947420000 fill 0 flag 1 sample 00             PROBE 947420000 fill 0 flag 0 sample f0

After each of the three resets only sample 0 differs; samples 1 to 5 are the same in both. Sample
0 enters the moving sum once, in the term r(N) conj(r(0)) added at sample N, and leaves it at
sample N + G, when the same term is subtracted from the values read back from the delay line. The
sums differ therefore only from sample N to N + G - 1. The first window mark falls on sample 0 and
the next on sample N + G, so all of those sums lie in frame 0, which starts before the first full
sum and is never complete, and the peak search takes no decision from it. No port can show the
mutant, so it stays a survivor; the reachable case that was expected before these runs does not
exist.

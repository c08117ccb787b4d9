Verification
============

The top-level testbench ``acq_engine_tb`` (tb/acq_engine_tb.sv) drives
``acq_engine`` only through its ports and checks every result word against a
bit-exact reference model. It was written from doc/interface.rst alone. The
model (model/acq_model.py, Python 3 with numpy) computes weights, carrier
wipe-off, rounded partial sums, saturating coherent and noncoherent sums,
envelopes and both peaks, and forms the result words. The case generator
(tests/cases/gen_cases.py) uses the model to write one file per case into
tests/cases/, which the testbench reads with ``$readmemh``.

Cases
-----

A case file holds the register writes and code packets to send, the samples
of one dwell, the eight expected peaks and, where the case needs it, the
whole grid. Samples are a code replica at one or more code phases, rotated by
a carrier at a chosen Doppler, plus seeded Gaussian noise, quantized to 4-bit
I and Q. Codes are random chip sequences from a seeded generator in the
lengths of the Galileo E1 primary code (4,092 chips, Galileo OS SIS ICD,
section 3.4) and the GPS L1C primary code (10,230 chips, IS-GPS-800,
section 3.2.2), so no real code table is kept. Every value depends on
``TAPS``, so the files are rebuilt whenever the RTL's default changes::

    python3 tests/cases/gen_cases.py --taps 24

The generator also checks that each case shows what it was written for, for
example that a plain two-largest search would report a shoulder in the
``halfway`` case. The testbench stops if the files disagree on ``TAPS``.

=============  =================================================================
Case           Content
=============  =================================================================
workload       CBOC, 4,092 chips, ``N_coh`` 2, ``N_nc`` 4, shift 1, four
               Dopplers, signals in slices 0 and 2, grid
defaults       no register writes, so every register keeps its reset value
short          CBOC, one block per interval, two intervals, peaks only
tmboc          TMBOC, 10,230 chips, a base inside a code word, reserved
               register bits set, a code packet wrapping from word 511 to 0,
               grid
tmboc_wrap     TMBOC, 2,047 chips (odd, not a multiple of 33), base 150
               quarter-chips below 4L so the window wraps, own BOC weights,
               grid
cboc_wrap      CBOC, 1,023 chips, base 4L - 1, own weights with -8, writes to
               unlisted addresses, grid
cboc_long      CBOC, 16,384 chips in one 512-word packet, base 65,535, grid
saturation     shift 0, nine full-scale blocks per interval with the sign
               turned in the last block of the first interval, so I and Q
               saturate at both limits and an envelope sees -32,768, grid
rounding       shift 2 over small samples, so many partial sums end in
               exactly one half, grid
shift15        shift 15, every cell rounds to 0, so both peaks resolve ties
               (phases 0 and 4), grid
halfway        one signal halfway between phases 200 and 201
second         two signals 200 phases apart in slice 0 and 4 phases apart in
               slice 2
base_invalid   base equal to 4L, the START must be refused
=============  =================================================================

Testbench
---------

Clocks run at their periods (``clk`` from ``+period_ns``, ``fe_clk`` at
61.09 ns) and have no fixed phase relation. A sample is presented in one
``fe_clk`` cycle in four, and the inputs change on falling edges. The
testbench keeps its own count of the samples that it presented. A dwell is
started with ``S`` a few samples ahead of that count, and the case samples are
placed at counts ``S`` onward with random samples around them, so a dwell
that takes one sample too early or too late fails. After a reset the count
is read back with the input paused (``STATUS`` gives ``N``) and compared with
the samples presented since. Samples near a release, and one captured within
an ``fe_clk`` period before a front-end reset, may or may not be counted.

The following rules are checked in every cycle of every run: ``cmd_ready``
and ``res_valid`` are low from 1 ns after ``rst_n`` falls until
``cmd_ready`` rises, ``cmd_ready`` rises within 12 cycles of the release and
then stays high, ``res_data`` and ``res_valid`` hold while ``res_ready`` is
low, and every result word has a known kind, no unknown bits and zeros in the
bits that its kind does not name. Each run has a watchdog (5 ms of simulated
time, ``+watchdog_us`` changes it) and ends with ``BENCH PASS`` only when no
check failed. ``+verbose`` prints each step.

Runs
----

==============  ===========================  ================================  ==================
Run             Drives                       Checks                            Covers
==============  ===========================  ================================  ==================
workload        two dwells of the workload   peaks, the whole grid by DUMP,    sustained rate,
                case at the full sample      no flag, ``N`` equal to the       ``FIGURE
                rate, then a dump            samples sent                      hypotheses``
reset_core      ``rst_n`` in a dwell with a  nothing of the dwell or the held  Resets, R1, R3
                status word held, in a code  word appears, first command and
                load (resent from its        first sample after release, ``N``
                header), with the input      restarts at 0, reset values of
                paused                       every register (defaults case)
reset_fe        ``fe_rst_n`` in a dwell two  one abort-done word with cause    Resets, R1
                ``clk`` cycles after a       1, ``FE_RESET``, ``N`` runs on,
                sample is written, in a      no effect in a dump, under unsent
                dump, under unsent peaks,    peaks or while idle, dwells
                while waiting, while idle    correct afterwards
reset_sweep     200 ns resets, core, front   as above, ``N`` and a dwell       Resets, R1
                end and both, at 14 offsets  checked after every reset
                over one sample's crossing,
                in a dwell, a code load, a
                wait or idle
busy            every packet kind in a       ``REFUSED``, peaks, grid and a    Busy and refusals,
                dwell, data words that look  second dwell are the first        R2
                like headers, START behind   configuration's, START refused
                DUMP under 3,000 cycles of   until the last grid word is
                backpressure and with only   transferred, accepted after
                the last word held
abort           ABORT while idle, twice      exactly one abort-done word each  ABORT
                under backpressure, in       time, the two buffered words
                accumulation, in reports     still sent, START refused before
                and in a dump with           the abort-done word, status ahead
                ``res_ready`` low, while     of it, a dwell afterwards
                waiting 2^31 - 256 ahead
codes           cboc_long, tmboc, cboc_wrap, peaks and grid of each, START     Code and weights
                tmboc_wrap, base_invalid     refused for a base at 4L
arith           saturation, rounding,        peaks and grid of each            R6
                shift15
align           starts at seven positions    peaks with both ``S`` halves,     R4, start count
                within a block, 9 samples    ``LATE`` for counts 3, 5,000 and
                ahead, back-to-back dwells   2^31 + 256 behind and exactly at
                with other codes and         the window edges, a START at
                Dopplers, late and edge      ``N`` itself
                counts
peaks           halfway, second              peaks                             R5
status          framing errors, unnamed      ``FRAMING``, next word a header,  Flags, state,
                header bits, two STATUS      second STATUS refused, states 1   Ordering
                under backpressure, polled   to 6, status word third behind
                dwell, dump and abort,       two buffered peaks, ``LATE``,
                late START, a sample burst   ``OVERRUN`` with the dwell
                at full ``fe_clk`` rate      completed, clear bit, ``N``
==============  ===========================  ================================  ==================

Readings and limits
-------------------

A ``START`` refused as late must set ``LATE``. Whether it also sets
``REFUSED`` is not stated, so that bit is not checked for late starts.

A sample captured at an ``fe_clk`` edge up to 2.5 periods after a reset
release may be dropped, and so may one captured less than a period before
``fe_rst_n`` falls, since it may still be crossing. Any other sample must be
counted exactly once.

Two result words of the two-entry output buffer are taken to be the words
that the ABORT run and the status run expect ahead of the abort-done or
status word when ``res_ready`` has been low for some cycles.

The saturation of the noncoherent sum at 2^32 - 1 cannot be reached. An
envelope is at most 49,152 and a dwell has at most 256 intervals, so a grid
value stays below 12.6 million. ``S[31:16]`` is always 0 in these runs,
because ``N`` would need 65,536 samples (about 1.8 million cycles) to reach
it. The flag event in the cycle of a clear is not aimed at.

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
lengths of the Galileo E1 primary code (4,092 chips, Galileo Open Service
Signal-In-Space Interface Control Document, section on the spreading codes)
and the GPS L1C primary code (10,230 chips, IS-GPS-800, section on the L1C
ranging codes), so no real code table is kept. Every value depends on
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
no_code        the registers of ``short`` and no code packet, so the START must
               be refused for the missing code alone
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

============  ==================================  ========================================  ==================
Run           Drives                              Checks                                    Covers
============  ==================================  ========================================  ==================
workload      two dwells of the workload case at  peaks, the whole grid by DUMP, no flag,   sustained rate,
              the full sample rate, then a dump   ``N`` equal to the samples sent           ``FIGURE
                                                                                            hypotheses``
reset_core    ``rst_n`` in a dwell with a status  nothing of the dwell or the held word     Resets, R1, R3
              word held, in a code load (resent   appears, first command and first sample
              from its header), with the input    after release, ``N`` restarts at 0,
              paused                              reset values of every register (defaults
                                                  case)
reset_fe      ``fe_rst_n`` in a dwell two         one abort-done word with cause 1,         Resets, R1
              ``clk`` cycles after a sample is    ``FE_RESET``, ``N`` runs on, no effect
              written, in a dump, under unsent    in a dump, under unsent peaks or while
              peaks, while waiting, while idle    idle, dwells correct afterwards
reset_sweep   200 ns resets, core, front end and  as above, ``N`` and a dwell checked       Resets, R1
              both, at 14 offsets over one        after every reset
              sample's crossing, while a block
              fills, is evaluated or the second
              peak is searched, in a code load,
              a wait or idle
busy          every packet kind in a dwell, data  ``REFUSED``, peaks, grid and a second     Busy and refusals,
              words that look like headers,       dwell are the first configuration's,      R2
              START behind DUMP under 3,000       START refused until the last grid word
              cycles of backpressure and with     is transferred, accepted after
              only the last word held
abort         ABORT while idle, twice under       exactly one abort-done word each time,    ABORT
              backpressure, in accumulation, in   the two buffered words still sent, START
              the second peak search, in reports  refused before the abort-done word,
              and in a dump with ``res_ready``    status ahead of it, a dwell afterwards
              low, while waiting 2^31 - 256
              ahead
codes         cboc_long, tmboc, cboc_wrap,        peaks and grid of each, START refused     Code and weights
              tmboc_wrap, base_invalid            for a base at 4L
arith         saturation, rounding, shift15       peaks and grid of each                    R6
align         starts at seven positions within a  peaks with both ``S`` halves, ``LATE``    R4, start count
              block, 9 samples ahead,             for counts 3, 5,000 and 2^31 + 256
              back-to-back dwells with other      behind and exactly at the window edges,
              codes and Dopplers, late and edge   a START at ``N`` itself
              counts
peaks         halfway, second                     peaks                                     R5
status        framing errors, unnamed header      ``FRAMING``, next word a header, second   Flags, state,
              bits, two STATUS under              STATUS refused, states 1 to 6, status     Ordering
              backpressure, polled dwell, dump    word third behind two buffered peaks,
              and abort, late START, a sample     ``LATE``, ``OVERRUN`` with the dwell
              burst at full ``fe_clk`` rate       completed, clear bit, ``N``
restart       200 ns core reset in the            peaks of the dwell, no flag, idle, ``N``  Resets, R1
              evaluation of a block, then a
              one-block dwell of the defaults
              at one sample per ``fe_clk``
              cycle, then at the nominal rate
no_code       START before any LOAD_CODE after    ``REFUSED`` without ``LATE`` and state 0  Busy and refusals,
              power-up, also with a passed        for each refused START, no result word,   Resets
              count; LOAD_CODE while an           the ``short`` peaks after the load, the
              abort-done word is held, then       ``defaults`` peaks behind the first
              START; START in the first cycle     load, state 1 after a one-word load
              after a core reset; LOAD_CODE and
              START straight after a core reset;
              a one-word load
fe_start      START in a held ``fe_rst_n``, then  state 1, no flag and no result word       Front-end reset
              the release; both resets with the   while the reset is held, peaks and ``N``  and dwells
              core released first; held,          after the release; abort-done word with
              released and asserted again while   cause 1 and ``FE_RESET`` after the
              waiting and while accumulating;     release and just after a START; cause 0
              ABORT after 5,000 cycles in a held  and no flag for the ABORT, with ``N``
              reset; ``fe_rst_n`` just after a    unchanged
              START
============  ==================================  ========================================  ==================

The bench section of design.json holds twelve runs, the most that sign-off
allows. ``no_code`` and ``fe_start`` therefore run as a second bench of the
same top and file, and ``distance`` (below) as a third of its own, each
listed under ``[[extra_bench]]`` in the sign-off configuration of both
grades and both revisions. The coverage and mutants checks run them
together with the twelve, and each of their runs must pass there with no
mutant on. The bench check, the gate-level simulations and ``--release`` run
the twelve alone.

Both runs fail on the RTL of release 1.2.1 (rtl/ with eco/metal_fix/rtl.patch
reversed), on which the twelve still pass:

============  ================================================================
Run           First failure on release 1.2.1
============  ================================================================
no_code       ``START before any LOAD_CODE after power-up: status flags 00000
              state 1, expected flags 00010 state 0``, then the same for the
              START after a refused load and in the first cycle after a core
              reset, with eight peak words of a dwell over the unloaded code
fe_start      ``START in a held front-end reset: 1 unexpected result words,
              first 4000000100000000`` (an abort-done word with cause 1), and
              ``flags 10000 state 0``
============  ================================================================

Start distance bench
~~~~~~~~~~~~~~~~~~~~

``start_distance_tb`` (tb/start_distance_tb.sv, run ``distance``) judges the
``START`` decision of doc/interface.rst (Busy and refusals) alone. It drives
``acq_engine`` through its ports, loads one code word, and presents one
sample in every ``fe_clk`` cycle to walk ``N`` through 0, 0x5D4, 0x7FFF,
0x8000, 0x8001, 0xC35A, 0xFFFF and 0x1_0001, reading ``N`` back by
``STATUS`` at each. With the input paused, it sends at each count 24 STARTs
at distances ``S - N`` on both sides of 2^31 and across the edges of both
16-bit halves: 0, 1, 2^15 - 1, 2^15, 2^15 + 1, 2^16 - 1, 2^16, 2^16 + 2^15,
0x3C5A_A5C3, 2^31 - 2^16, 2^31 - 2^15 - 1, 2^31 - 2^15, 2^31 - 1, and
above 2^31 (2^31, 2^31 + 1, 2^31 + 2^15 - 1, 2^31 + 2^15, 2^31 + 2^16
- 1, 0xC3A5_5A3C, 2^32 - 2^16, 2^32 - 2^15 - 1, 2^32 - 2^15, 2^32 - 2^15 +
1, 2^32 - 1). A distance below 2^31 must leave the engine waiting without a
flag, and its ``ABORT`` must bring one abort-done word with cause 0 and the
same ``N``; one of 2^31 or more must set ``LATE`` alone and leave the engine
idle. No other result word may come. The run takes 4.0 ms of simulated time
(1.9 s in Verilator) and passes at 8.695 and 8.0 ns.

The decoder splits ``S - N`` into 16-bit halves and takes the borrow of the
low half from bit 16 of its difference. A copy that takes it from bit 15
(tests/cases/mutants/start_low_borrow_bit15.patch) differs only where the
low difference is at least 2^15 without a borrow, or below 2^15 with one.
Every START of ``acq_engine_tb`` lies outside both: on a copy of the
checkout with the patch applied, ``signoff run signoff/acq_engine.toml
--only design,bench`` passes all twelve runs, and ``no_code`` and
``fe_start``, built with Verilator from the same files, pass too.
On that copy ``--only design,coverage`` fails, because ``distance`` fails 19
of its 694 checks, first with ``START 00008000 at N 00000000 (S - N =
00008000): flags 00100 state 0 N 00000000, expected waiting``. It fails at
every count but 0x8000, with low halves of ``N`` below 2^15 (2^15 ahead
refused as ``LATE``, 2^31 + 2^15 ahead waiting) and above it (2^31 - 2^15 -
1 ahead refused as ``LATE``, 2^32 - 2^15 - 1 ahead waiting). With a low half
of exactly 2^15 no distance tells the two borrows apart. A START that waits
is ended by ``ABORT`` before the next, expected or not, so that each
decision is judged on its own. The file acq_engine_tb.sv is one that
sign-off's lock check holds unchanged, which is why these STARTs have a
bench of their own.

Readings and limits
-------------------

A ``START`` refused as late must set ``LATE`` and not ``REFUSED``.

After a reset release, doc/interface.rst (Resets) takes no sample at the
first or second ``fe_clk`` edge and may take the one at the third. The bench
counts a sample captured at an edge up to 2.5 periods after a release as
possibly taken. That window holds the first two edges wherever the release
falls in its cycle, and the third when the release falls less than half a
period before it; the bench therefore does not check that the first two are
refused. Such a sample may be dropped, and so may one captured less than a
period before ``fe_rst_n`` falls, since it may still be crossing. Any other sample must be
counted exactly once.

Two result words of the two-entry output buffer are taken to be the words
that the ABORT run and the status run expect ahead of the abort-done or
status word when ``res_ready`` has been low for some cycles.

The saturation of the noncoherent sum at 2^32 - 1 cannot be reached. An
envelope is at most 49,152 and a dwell has at most 256 intervals, so a grid
value stays below 12.6 million. ``S[31:16]`` is always 0 in these runs,
because ``N`` would need 65,536 samples (about 1.8 million cycles) to reach
it. The flag event in the cycle of a clear is not aimed at.

Mutant survivors
----------------

Four mutants of ``signoff run --only mutants`` survived the runs of commit
16553da. One of them is now caught by a testbench run, and three are proved
to change nothing at the ports. Sign-off still lists the last three, because
its own proof gives up after about a minute.

=================================================  ==================================
Mutant                                             Outcome
=================================================  ==================================
``u_seq.eval`` never reset                         caught by the ``restart`` run
``sync_2ff`` first stage of the FIFO write         proved equivalent by the
pointer synchronizer of bit 1 never reset          ``fifo_sync`` proof (about 30 s)
``valid1`` stuck at 1 in the coherent read enable  proved equivalent by the
of slice 3                                         ``coherent_read`` proof (about 50 s)
``!cancel`` stuck at 1 in ``candidate_valid`` of   proved equivalent by the
slice 2's peak tracker                             ``second_peak`` and
                                                   ``second_peak_sequencer`` proofs
                                                   (about 2 s together)
=================================================  ==================================

Each mutant is written as a patch of rtl/ in tests/cases/mutants/
(``eval_without_reset``, ``fifo_sync_stage1_without_reset``,
``coherent_read_without_valid1`` and ``second_peak_cancel_ignored``).

Restart run
~~~~~~~~~~~

A core reset leaves the mutant's ``eval`` at the value it had, so a reset in
the evaluation of a block lets the sequencer evaluate up to 512 more phases
after the release. The ``restart`` run resets the core for 200 ns while a
block of the ``short`` case is evaluated, with the input paused. It then
loads the ``defaults`` case, a dwell of one block, starts it four samples
ahead and presents one sample in every ``fe_clk`` cycle. The block is then
complete before the mutant's stale evaluation ends, and all eight peaks must
match the model. The same dwell at the nominal rate
follows. With the sign-off configuration, ``--only
design,bench,coverage,mutants`` passes all twelve runs (3.1 s of simulation
in all, 0.03 s for ``restart``) and reports the mutant as caught by
``test=restart``. The patched sources fail this run on every peak word.

Proofs
~~~~~~

A proof builds a miter of one part of the design, read from rtl/ and from a
copy with the mutant's patch applied (Yosys with ``read_slang``), and proves
it with ABC's property directed reachability through SymbiYosys. A cover
task shows that the assumptions still let the traffic through. Both designs
start from one state with every register at zero, as in the mutation check
itself, and resets may come at any step after it. A ``fifo_sync`` proof from
any start state was still undecided after three minutes, so neither proof
covers the state at power-up before the first reset. Every input of the part is free unless an assumption is listed.
Equal outputs of the part give equal inputs to the rest of the design, so
the ports cannot differ.

=================  ======================================  ======================================  ==================================
Proof              Part                                    Compared                                Assumptions
=================  ======================================  ======================================  ==================================
``fifo_sync``      sample input registers, reset           ``sample_incoming`` and ``fifo_data``   ``clk`` rises at least twice
                   synchronizers and ``sample_fifo`` of    at every step of both clocks            between two rises of ``fe_clk``
                   ``acq_engine``, cut at the read side                                            (seven at 8.0 or 8.695 ns and
                                                                                                   61.09 ns);
                                                                                                   ``scan_mode`` and ``scan_en``
                                                                                                   low; resets of any length
``coherent_read``  one ``acq_slice``, with the partial     slice outputs in every cycle; each      ``scan_en`` low
                   sums as inputs and the SRAMs            SRAM's write enable, and its address
                   replaced as below                       and data when it writes; the read
                                                           addresses when both designs read
=================  ======================================  ======================================  ==================================

In ``fifo_sync`` both clocks and the asynchronous resets are modelled at
their edges (``multiclock on``). The core reset synchronizer holds the read
side in reset for two ``clk`` edges after ``rst_n`` rises, while the write
side needs at least four ``fe_clk`` edges before bit 1 of its pointer can
change, so the mutant's first stage takes 0 before the release. No minimum
reset length is needed. Without the clock assumption the proof ends in a
counterexample.

In ``coherent_read`` the SRAM models keep no data. A read registers a word
that is an input shared by both designs. This is sound because the memories
of both designs hold the same words while their writes agree, which the
proof asserts, and a read that only one design makes gets any word. The
mutant's extra reads change only the coherent SRAM's output register, and a
coherent sum is written only three cycles after a read with ``valid1`` high.

=========================  =========================================================
Target                     Work
=========================  =========================================================
``prove-mutants``          the four proofs, one ``PASS``, ``CEX`` or ``FAIL`` line
                           each with its time; exits non-zero on a counterexample,
                           an error or a time-out (``PROOF_TIMEOUT``, 1,200 s)
``prove-mutants-fault``    the ``fifo_sync`` proof on bit 2 of the next read pointer
                           inverted (fifo_read_pointer_bit2_inverted.patch, caught by
                           ``reset_core``), and the ``second_peak`` proof on
                           ``peak2_found`` never set (second_peak_found_stuck.patch,
                           caught by ``peaks``); passes only on two counterexamples
=========================  =========================================================

The targets are in formal/formal.mk and write to ``FORMAL`` (build/formal),
pinned to the cores in ``FORMAL_CPUS`` (0 to 6).

Second peak after an abort
~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant takes a candidate in the cycle after an abort that cuts the
second peak search. It can change the second peak, ``peak2_found`` and
``search_done`` of the slice, but the sequencer reads neither before the next
search starts, which clears both flags, and the first candidate more than 3
phases from the first peak then replaces the second peak in both designs. A
miter of the sequencer and both trackers was undecided after 45 minutes of
PDR, so the claim is split in two proofs that share one contract
(formal/second_peak_contract.sv). A search runs from ``search_start`` until
an abort or the next dwell. The contract holds that no tracker update comes
in a search, that a search starts on a tracker that has not read for three
cycles, that ``search_done`` is read only in a search, and that the peaks are
read only in a search that is done.

=========================  ==============================  ===============================
Proof                      Part                            Compared or checked
=========================  ==============================  ===============================
``second_peak``            both trackers, every input      ``search_read``, ``search_addr``
                           free, the contract assumed      and the first peak in every
                                                           cycle, ``search_done`` where it
                                                           is read, the second peak where
                                                           it is read
``second_peak_sequencer``  the sequencer and the           the contract, with
                           unmutated tracker, the other    ``search_done`` read in state 3
                           slices' flags and peaks free,   with ``search_ready`` and the
                           updates six cycles after an     peaks read by ``peak_issue``
                           evaluation, START and DUMP
                           only while idle, dwell
                           settings changed only while
                           idle
=========================  ==============================  ===============================

Both are k-induction proofs (SymbiYosys, ``smtbmc yices``, depth 4) with
helper invariants, which are proved with them. In ``second_peak`` the two
trackers differ only in the candidate after an abort and what it changes, a
search reads phases 0 to 511 in order and takes each as a candidate two
cycles later, and with the first peak fixed a candidate more than 3 phases
away comes among phases 0 to 7, so the second peak is set in both designs
before ``search_done``. In ``second_peak_sequencer`` each filled block is
evaluated once and none is filled after the last (fill and evaluation
counters one block apart while a block waits), the search starts ten cycles
after the last evaluation, and the tracker reads only in state 3 or in the
first cycles of an abort. Every helper invariant holds in the cycle after a
core reset, whatever the registers without a reset hold. Since the sequencer
of the unmutated design keeps the contract, and both trackers give the same
values wherever a reader that keeps it looks, the sequencer of the mutated
design reads the same values in every cycle and the ports cannot differ.

A cover task of ``second_peak`` reaches an abort that cuts a search and a
second peak that differs between the trackers, so the contract does not
exclude the mutant's own effect. On ``peak2_found`` never set the
``second_peak`` proof ends in a counterexample, which ``prove-mutants-fault``
requires. The contract proof fails as it should on a copy whose search
starts four cycles after the last evaluation instead of ten.

Fixes of release 1.3
~~~~~~~~~~~~~~~~~~~~

No mutant of the sign-off draw lies in the logic of ``code_loaded`` or
``front_end_seen``. The runs were therefore also made on hand-made mutants
of that logic, each in a copy of the checkout with all fourteen runs.

=====================================================  ============================================
Mutant                                                 First run that fails
=====================================================  ============================================
``code_loaded`` reset to 1                             ``no_code``, START after power-up
a refused LOAD_CODE sets ``code_loaded``               ``no_code``, START after a refused load
``code_loaded`` never reset                            ``no_code``, START in the first cycle after
                                                       a core reset
``start_late`` without ``code_loaded``                 ``no_code``, passed START (``LATE`` set)
``start_refused`` without ``!code_loaded``             ``no_code``, START after power-up (no flag)
``front_end_seen`` kept while idle                     ``fe_start``, START in a held reset
``front_end_seen`` never set                           ``reset_fe``, ``reset_sweep`` and ``fe_start``
``fe_abort`` without ``front_end_seen`` (release       ``fe_start``, START in a held reset
1.2.1)
``front_end_seen`` reset to 1                          none
=====================================================  ============================================

The last one changes nothing at the ports. ``fe_running`` resets to 1, so
``front_end_seen`` is 1 in the first cycle after the core reset in both
designs, and no dwell can run before it.

With the second bench in signoff/acq_engine.toml, ``signoff run
signoff/acq_engine.toml --only design,bench,coverage,mutants`` on the
working tree passes all four groups (211 s for the mutants). Coverage is
99.75% of lines (800 of 802) and 98.83% of branches (339 of 343), the same
as the twelve runs alone, and the lines of ``code_loaded`` and
``front_end_seen`` are reached (the reset and set arms of ``code_loaded``
1,330 and 7,874 times over all runs). The mutants are 29 of 30 (96.7%) and
18 of 20 (90%) in control logic, with the survivors above. On the RTL of
release 1.2.1 the same command passes the design and bench groups and fails
coverage and mutants, because ``no_code`` fails with no mutant on.
With the third bench added as well, make ci's run of ``--only
lock,design,bench,coverage,mutants`` passes all five groups with the same
coverage and mutant figures (``.ci/run`` at commit 309e14a, 235 s for the
mutants on seven cores).

Own checks
----------

Three scripts cover what sign-off does not judge. Each prints a ``PASS`` or
``FAIL`` line with its figure for every item and exits non-zero on a failure
or when it cannot run. Each has a second target that runs it on a broken
input from tests/cases/ and passes only if the script fails there.

===================  ==========================  ===================================
Target               Script                      Broken input
===================  ==========================  ===================================
``check-scan``       scripts/scan_shift.py       ``scan_in[3]`` and ``scan_in[4]``
                                                 swapped (scan_inputs_swapped.py)
``check-reset-x``    scripts/reset_x.sh          the reset of ``result_if``'s
                                                 pending abort-done flag removed
                                                 (abort_valid_without_reset.patch)
``check-targets``    scripts/report_targets.tcl  the code SRAM's clock pin taken off
                                                 the tree (sram_clock_off_tree.tcl)
===================  ==========================  ===================================

Scan shift
~~~~~~~~~~

The netlist is build/flow/6_final.v, or one written from ``SCAN_DB`` while
there is no final netlist. Each chain is traced from ``scan_in[i]`` through
``SCD`` to ``Q``, across buffers and inverters, until it reaches a scan
output, and every scan flop must lie in exactly one chain. The netlist is
then simulated in Verilator in shift mode (``scan_mode`` and ``scan_en``
high, both clocks at 50 ns) with cell models that Yosys writes from the
kit's Liberty, the kit's SRAM models, and a model of ``sg13g2_slgcp_1``
(scripts/scan_shift_clock_gate.v), which Liberty leaves without a function.
Each chain gets its own pseudo-random pattern, twice the longest chain plus
64 bits long, and every bit must appear at ``scan_out[i]`` exactly the
traced length of the chain later.

Four-state reset
~~~~~~~~~~~~~~~~

scripts/reset_x_tb.sv runs the RTL in Icarus with the kit's functional SRAM
models and its ``sg13g2_slgcp_1`` model. No register, memory or input is
initialized. Both resets are asserted together for 200 ns with both clocks
running, and command traffic follows: register writes, a code load, a
framing error, status and abort packets, a dump of the unwritten grid cut by
an abort, and a dwell ended by ``fe_rst_n`` alone. ``rst_n`` is then asserted
alone during a dump under backpressure, and traffic resumes in the first
cycles after its release. Data inputs are unknown whenever their valid is
low, and ``res_ready`` is random. From 1 ns after the first assertion,
``cmd_ready``, ``res_valid`` and ``scan_out`` must be known at every falling
edge of ``clk`` (about 2,000 cycles). Each output is tested on its own,
because Icarus 13 misreads ``$isunknown`` on a concatenation of nets.

Targets
~~~~~~~

The database is the newest finished one of 6_final, 5_repair, 5_route and
4_cts, or ``TARGETS_DB``. The constraints are read as after the clock tree,
and wires are estimated from placement.

==================  ============================================  ====================================
Item                Figure                                        Limit
==================  ============================================  ====================================
utilization         cells (fill and decap aside) and macros over  56 +- 2% at the floorplan, equal to
                    the core, on the database and on              its report, and the core unchanged
                    2_floorplan.odb
clock               latency of every register clock pin and of    skew at most a tenth of the period;
                    every SRAM clock pin, at the slow and fast    SRAM clock pins within the
                    corners, without derates                      registers' range
port_registers      distance from each command, result and        150 um
                    sample pin to its registers (Manhattan,
                    to the cell's centre)
revision_b          worst setup slack into and out of the         0 ns at both corners
                    command and result ports, with the 66 result
                    pins moved to the east edge in slice 2's
                    channel and 4.35 ns on both streams
==================  ============================================  ====================================

A register within 150 um of its pin adds at most about 0.12 ns of wire and
load to a port path at the slow corner, 3% of the 4.085 ns that revision B's
budget leaves inside the block. The resets go to synchronizers
and the scan ports to chains ordered by location under a 20 ns budget, so
neither is held to this distance.

Skew is timed in every path and takes no share of the uncertainty. The
bound of a tenth of the period (0.87 ns on ``clk``) therefore only flags a
tree whose gated or macro branches are out of balance, which revision B
could not mend, since it must leave the tree as it is. The SRAMs are
clocked with the registers that capture their data, so their clock pins
must arrive within the registers' range.

The result pins are moved only in the script's own session. The database on
disk is never written.

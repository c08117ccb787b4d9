Matheson-ACQ interface
======================

Matheson-ACQ correlates a stream of 4-bit I and Q samples against a local
replica of a Galileo E1 or GPS L1C primary code in four Doppler bins at once,
512 code phases per bin, and reports the two strongest cells of each bin. The
host configures it with packets on a 32-bit command stream and receives peaks,
grid dumps and status on a 64-bit result stream. This page gives everything
that is visible at the ports. ``TAPS`` is the number of samples in a block and
the number of taps of each slice (the build value is in doc/plan.rst).

Ports
-----

Every input is registered next to its pin and every output comes from a
register. No path runs combinationally from an input to an output.

==================  =====  =========  ==========================================
Port                Dir    Clock      Function
==================  =====  =========  ==========================================
``clk``             in                core clock, 125 MHz (8.0 ns) or 115 MHz
                                      (8.695 ns) by speed grade
``rst_n``           in     async      core reset, active low
``fe_clk``          in                front-end clock, 16.368 MHz (61.09 ns)
``fe_rst_n``        in     async      front-end reset, active low
``smp_valid``       in     fe_clk     a sample is present on ``smp_i`` and
                                      ``smp_q``
``smp_i[3:0]``      in     fe_clk     in-phase sample, two's complement
``smp_q[3:0]``      in     fe_clk     quadrature sample, two's complement
``cmd_data[31:0]``  in     clk        command word
``cmd_valid``       in     clk        command word valid
``cmd_ready``       out    clk        command stream ready
``res_data[63:0]``  out    clk        result word
``res_valid``       out    clk        result word valid
``res_ready``       in     clk        result stream ready
``scan_en``         in     shift      scan shift enable, also the clock gates'
                                      test enable
``scan_mode``       in     shift      test mode, bypasses the reset
                                      synchronizers
``scan_in[7:0]``    in     shift      scan chain inputs
``scan_out[7:0]``   out    shift      scan chain outputs
==================  =====  =========  ==========================================

``scan_en`` and ``scan_mode`` must be low in functional operation.

Sample input
~~~~~~~~~~~~

A sample is taken on each rising edge of ``fe_clk`` at which ``smp_valid`` is
high. At the nominal rate ``smp_valid`` is high in one ``fe_clk`` cycle in
four (4.092 Msps, four samples per chip). There is no backpressure. Samples
cross to ``clk`` through an 8-word asynchronous FIFO, whose read side takes
every word as soon as it arrives. Two samples must be presented at least six
``clk`` periods apart, as they are at the rated clocks: five cycles for the
swap of the fill and work buffers at the end of a block, and one of
synchronizer uncertainty. A sample that arrives closer behind the last sample
of a block can find the fill buffer still full; it is then discarded and sets
``OVERRUN``.

Every sample that reaches the core is numbered by the sample count ``N``, a
32-bit counter that starts at 0 after each core reset and wraps at 2^32. The
count of a sample is the number of samples that reached the core before it
since the core reset. A front-end reset does not change the count.

Command stream
~~~~~~~~~~~~~~

A word is transferred on each rising edge of ``clk`` at which ``cmd_valid``
and ``cmd_ready`` are both high. ``cmd_ready`` is low while the core is in
reset and rises in the first cycle after the core reset has been released
through its synchronizer. It then stays high: every command is consumed at one
word per cycle, and the command stream never waits for the result stream.

Result stream
~~~~~~~~~~~~~

A word is transferred on each rising edge of ``clk`` at which ``res_valid``
and ``res_ready`` are both high. While ``res_valid`` is high and ``res_ready``
is low, ``res_data`` and ``res_valid`` hold. ``res_valid`` is low while the
core is in reset. ``res_ready`` may stay low for any time without loss.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer
in each clock domain that they reach.

=============  =======================================================  =========
Reset          Effect                                                   Minimum
=============  =======================================================  =========
``rst_n``      Clears all core state, both sides of the sample FIFO,    200 ns
               the sample count, the configuration registers, the
               flags and the record that code has been loaded. The
               code memory keeps its contents. Any dwell, dump or
               unsent word is lost. A command packet cut by the reset
               is lost, and the host resends it from its header.
               ``cmd_ready`` and ``res_valid`` are low from the
               assertion until the release has passed the ``clk``
               synchronizer. Samples are ignored until the release has
               passed the ``fe_clk`` synchronizer.
``fe_rst_n``   Blocks the sample input. A dwell that has not yet          200 ns
               started its reports, and that has seen the front end
               running since its ``START``, ends as an abort does,
               sets the ``FE_RESET`` flag and is followed by an
               abort-done word with cause 1. A dwell started while
               the reset is held waits for it to be released (see
               below). Commands, dumps, reports already being sent,
               the FIFO pointers and the sample count are not
               affected.
=============  =======================================================  =========

The minimum of 200 ns covers three ``fe_clk`` periods (183.3 ns), so the
two-stage synchronizers of both clocks see the reset, and the release of
``rst_n`` restarts both FIFO pointers at zero together. Samples presented
while either reset is asserted are not taken. After either reset is released,
a sample presented at the first or second ``fe_clk`` edge is not taken, one at
the third may be, and every later one is.
The first command word presented in the cycle in which ``cmd_ready`` first
rises after a core reset is accepted.

Front-end reset and dwells
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer keeps a flag that records whether the front end has run since
the ``START`` of the current dwell. The flag is set in every cycle in which
``fe_rst_n`` is seen released through its two-stage ``clk`` synchronizer.
While the engine is idle it follows ``fe_rst_n``, while the engine is busy
it stays set once set, and the core reset clears it. A front-end reset ends a
dwell only while the flag is set. A ``START`` is taken as decided in a held
reset when ``fe_rst_n`` is low at the rising ``clk`` edge that transfers its
data word. A ``fe_rst_n`` that falls at least one ``clk`` period before that
edge keeps the dwell, and one that falls at least one period after it ends
the dwell. Closer to the edge either outcome can occur.

===========================  ==================================  ==============================
State                        ``fe_rst_n`` asserted               ``fe_rst_n`` released
===========================  ==================================  ==============================
0 idle                       no effect, no flag                  no effect
1 waiting, front end seen    the dwell ends: abort-done word     no effect
                             with cause 1, ``FE_RESET``
1 waiting, started in reset  already held: the dwell stays in    the dwell goes on waiting for
                             state 1 without a flag for as       ``S``, and a later assertion
                             long as the reset is held           ends it as above
2 accumulating, seen         the dwell ends as above             no effect
2 accumulating, in reset     the dwell stays in state 2 without  the dwell goes on, and a later
                             a flag while the reset is held      assertion ends it as above
3 second peak search         the dwell ends as above             no effect
4 sending peaks              no effect                           no effect
5 dumping                    no effect                           no effect
6 abort pending              no effect                           no effect
===========================  ==================================  ==============================

"Front end seen" covers a ``START`` decided while the front end ran and one
decided in a held reset that has been released since. State 2 is reached in
a held reset only by the sample in flight described below.

The sample count stands still while the front end is in reset, so a dwell
started in a held reset takes the samples ``S`` onward from those that arrive
after the release, and its peaks are those of any other dwell over the same
samples. The one exception is a sample captured at the last ``fe_clk`` edge
before ``fe_rst_n`` falls, which still reaches the core up to about 100 ns
after the assertion. A ``START`` whose ``S`` is the count of that sample
takes it as its first, goes to state 2 and then waits through the reset for
the rest of its samples without being ended. The margin of at least 8
samples below avoids this.

``ABORT`` ends a dwell that waits in a held reset like any other, with cause
0 and no ``FE_RESET``. An ``ABORT`` and a front-end reset that meet in one
cycle end a dwell as the ``ABORT`` alone.

Command packets
---------------

A packet is a header word and zero or more data words. Each header carries the
marker ``0xA5`` in bits 31 to 24 and an opcode in bits 23 to 20. A word that
should be a header and lacks the marker, or carries an unknown opcode, is
dropped and sets the ``FRAMING`` flag, and the next word is again taken as a
header. Data words are taken as data whatever their contents.

======  ============  ===========  ==============================================
Opcode  Name          Data words   Header operand
======  ============  ===========  ==============================================
0x1     WRITE_REG     1            bits 7 to 0: register address
0x2     LOAD_CODE     count        bits 8 to 0: first code word address; bits
                                   17 to 9: count minus one (1 to 512 words)
0x3     START         1            none. The data word is the first-sample
                                   count ``S``
0x4     ABORT         0            none
0x5     DUMP          0            none
0x6     STATUS        0            bit 0: clear the flags after the status word
                                   has taken them
======  ============  ===========  ==============================================

Bits of a header that the table does not name are ignored.

``LOAD_CODE`` writes its data words to consecutive addresses of the code
memory, wrapping from 511 to 0. Bit ``b`` of code word ``a`` is the chip
``32a + b``. A chip of 0 is sent as +1 and a chip of 1 as -1.

``WRITE_REG`` to an address that the register table does not list has no
effect and sets no flag.

Busy and refusals
~~~~~~~~~~~~~~~~~

The engine is busy from an accepted ``START`` until the last of its report
words has been transferred on the result stream, from an accepted ``DUMP``
until the last grid word has been transferred, and from any ``ABORT`` until
its abort-done word has been transferred. While it is busy, ``WRITE_REG``,
``LOAD_CODE``, ``START`` and ``DUMP`` packets are consumed whole without
effect and set the ``REFUSED`` flag. The code memory and the configuration
registers therefore never change during a dwell, and a dump never meets a
dwell on the noncoherent memory.

A ``START`` is also refused, with ``REFUSED`` set, when the configured code
base is not below four times the code length, and when no code word has been
written since the last core reset. No reset clears the code memory, which
holds arbitrary data after power-up, so the host must load the code after
every core reset and before the first ``START``. The first code word that a
``LOAD_CODE`` writes is enough for the engine. A ``LOAD_CODE`` refused while
the engine is busy writes nothing and does not count as a load. A ``START``
refused while busy or for either of these reasons sets ``REFUSED`` alone, even
when its count has passed.

A ``START`` whose first-sample count has already passed is refused and sets
the ``LATE`` flag, and not ``REFUSED``. The count has passed when ``S - N`` modulo 2^32 is 2^31 or
more, where ``N`` is the count of the next sample to reach the core in the
cycle in which the start is decided. A count up to 2^31 - 1 samples ahead
(about 525 s) is waited for. A count one or two samples ahead can be found to
have passed, because the decision and the arrival of a sample are not
ordered, so the host should leave a margin of at least 8 samples.

A ``STATUS`` packet that finds the previous status word not yet transferred
is consumed without effect and sets ``REFUSED``.

A packet whose last word (for ``LOAD_CODE``, its header) is transferred on the
edge that transfers the last word of a busy period, or later, is not refused;
an ``ABORT`` transferred so is not merged with the busy period's abort-done
word. One transferred earlier is refused, or for ``ABORT`` merged. A
``STATUS`` is refused only when the previous status word is still
untransferred at the edge after the one that transfers its header.

``ABORT`` is always accepted. It ends a dwell or a dump at once, in any phase.
Result words already in the two-entry output buffer are still sent, and every
report or grid word not yet in it is discarded. Then one abort-done word is
sent. An ``ABORT`` that finds an abort-done word not yet transferred adds no
second one. An ``ABORT`` while the engine is idle also sends an abort-done
word, so that every ``ABORT`` has exactly one defined end on the result
stream.

Registers
---------

All registers are written by ``WRITE_REG`` while the engine is not busy, and
keep their values through a dwell. Reserved bits are ignored on write.

=======  ===========  ========================================  ===============
Address  Name         Fields                                    Reset
=======  ===========  ========================================  ===============
0x00     CODE         bits 13 to 0: code length in chips        0x0000_0FFB
                      minus one (1 to 16,384 chips); bit 16:    (4,092 chips,
                      kind, 0 CBOC, 1 TMBOC                     CBOC)
0x01     BASE         bits 15 to 0: code base, the quarter-     0
                      chip index of the weight that meets the
                      first sample at code phase 0
0x02     DWELL        bits 11 to 0: blocks per coherent         0x0000_0000
                      interval minus one (``N_coh``, 1 to
                      4,096); bits 19 to 12: intervals per
                      dwell minus one (``N_nc``, 1 to 256);
                      bits 23 to 20: coherent shift ``sh``
                      (0 to 15)
0x04-07  FREQ0-3      carrier frequency word of slice 0 to 3,   0
                      added to the carrier phase once a sample
0x08-0B  PHASE0-3     carrier phase of slice 0 to 3 at the      0
                      first sample of a dwell
0x10     WEIGHT0      CBOC weights                              0x795B_B597
0x11     WEIGHT1      TMBOC weights for BOC(1,1) chips          0x6A6A_A6A6
0x12     WEIGHT2      TMBOC weights for BOC(6,1) chips          0x6AA6_6AA6
=======  ===========  ========================================  ===============

Each weight register holds eight signed 4-bit weights. Weight ``j`` lies in
bits ``4j + 3`` to ``4j``, with ``j = 2 * pos + chip``, where ``pos`` is the
quarter-chip position (0 to 3) and ``chip`` the code bit (0 or 1). The reset
values give +7, +5, -5, -7 over the four positions of a 0 chip under CBOC,
+6, +6, -6, -6 for a BOC(1,1) chip and +6, -6, +6, -6 for a BOC(6,1) chip,
each negated for a 1 chip.

Flags
~~~~~

The flags are sticky. A ``STATUS`` packet with bit 0 set clears those that its
status word reports. A flag event in the cycle of the clear stays set.

===  ============  =============================================================
Bit  Name          Set when
===  ============  =============================================================
0    FRAMING       a word without the marker or with an unknown opcode is
                   dropped as a header
1    REFUSED       a packet is consumed without effect, other than a late
                   ``START``
2    LATE          a ``START`` is refused because its count has passed
3    OVERRUN       a sample arrives while the fill buffer is full; the sample
                   is discarded and the dwell goes on
4    FE_RESET      a front-end reset ends a dwell
===  ============  =============================================================

Dwell
-----

Code and weights
~~~~~~~~~~~~~~~~

The weight ``w[m]`` of quarter-chip index ``m`` (0 to ``4L - 1`` for a code of
``L`` chips, taken modulo ``4L``) comes from chip ``c = m / 4`` (rounded down)
and position ``pos = m mod 4``. Under CBOC it is ``WEIGHT0[2 pos + chip(c)]``.
Under TMBOC it is ``WEIGHT2[2 pos + chip(c)]`` when ``c mod 33`` is 0, 4, 6 or
29, and ``WEIGHT1[2 pos + chip(c)]`` otherwise.

Carrier wipe-off
~~~~~~~~~~~~~~~~

Each slice keeps a 32-bit carrier phase ``theta``. A ``START`` loads it from
``PHASEs``, and after each sample of the dwell it adds ``FREQs`` modulo 2^32.
The sample ``x = i + jq`` is rotated by ``-theta`` using ``k``, the top four
bits of ``theta``, and the table below:

=====  ================================================
k      0  1  2  3  4  5  6  7  8  9 10 11 12 13 14 15
=====  ================================================
cos    3  3  2  1  0 -1 -2 -3 -3 -3 -2 -1  0  1  2  3
sin    0  1  2  3  3  3  2  1  0 -1 -2 -3 -3 -3 -2 -1
=====  ================================================

``wi = sat6(i cos + q sin)`` and ``wq = sat6(q cos - i sin)``, where ``sat6``
limits to -32 to +31.

Blocks and correlation
~~~~~~~~~~~~~~~~~~~~~~

The dwell takes the samples with counts ``S`` to ``S + TAPS * Ncoh * Nnc - 1``
in blocks of ``TAPS`` samples. Sample ``n`` of the dwell (count ``S + n``)
meets weight ``w[BASE + n + p]`` at code phase ``p`` (0 to 511). Block ``b``
holds the samples ``n = b TAPS`` to ``b TAPS + TAPS - 1``. Its partial sums
at phase ``p`` are

``PI = sum over k of wi[b TAPS + k] * w[BASE + b TAPS + k + p]``, and ``PQ``
alike from ``wq``.

Each partial sum is rounded to ``R = (P + 2^(sh-1)) >> sh`` (arithmetic shift;
``R = P`` for ``sh = 0``). The coherent value ``C(p)`` of the first block of an
interval is ``R``, and each later block adds ``R`` to it, each add limited to
-32,768 to +32,767, separately for I and Q.

After the last block of an interval the envelope ``E(p) = max(|CI|, |CQ|) +
min(|CI|, |CQ|) / 2`` (the halving rounded down) is formed. The noncoherent
value ``G(p)`` of the first interval is ``E(p)``, and each later interval adds
``E(p)``, limited to 2^32 - 1.

Peaks
~~~~~

After the last interval each slice reports its first peak, the largest
``G(p)`` with the lowest ``p`` among equals, and its second peak, the largest
``G(p)`` with ``|p - p1| > 3`` and the lowest ``p`` among equals.

Timing of a dwell
~~~~~~~~~~~~~~~~~

A block's evaluation takes ``TAPS + 530`` core cycles or fewer and overlaps the
filling of the next block, which takes ``28.1 TAPS`` cycles at the nominal
rates, so no sample is lost. After the last block, the second peak search reads
each slice's grid once (about 520 cycles), and the eight peak words follow.

Result words
------------

Bits 63 to 60 give the kind of word. Bits that a kind does not name are 0.

=====  ===========  ==========================================================
Kind   Name         Fields
=====  ===========  ==========================================================
0x1    PEAK         bits 59 to 58: slice; bit 57: rank (0 first, 1 second);
                    bits 56 to 48: code phase; bits 47 to 32: ``S[15:0]``
                    in rank 0, ``S[31:16]`` in rank 1; bits 31 to 0: ``G``
0x2    GRID         bits 59 to 58: slice; bits 56 to 48: code phase;
                    bits 31 to 0: ``G``
0x3    STATUS       bits 44 to 40: flags; bits 38 to 36: state; bits 31 to 0:
                    ``N``, the count of the next sample
0x4    ABORT_DONE   bit 32: cause (0 ``ABORT``, 1 front-end reset); bits 31
                    to 0: ``N`` when the abort took effect
=====  ===========  ==========================================================

A dwell sends eight PEAK words in the order slice 0 rank 0, slice 0 rank 1,
slice 1 rank 0 and so on. A dump sends 2,048 GRID words, slice 0 phases 0 to
511 first, then slices 1, 2 and 3. It reads the grid that the last dwell left;
after a core reset, before any dwell, the grid is undefined.

The state field of a status word is 0 idle, 1 waiting for the first sample
(also through a held front-end reset), 2 accumulating, 3 second peak search,
4 sending peaks, 5 dumping and 6 abort pending.

Ordering
~~~~~~~~

Words enter the output buffer in this priority: a status word, then an
abort-done word, then report or grid words. A status word can therefore
arrive between two report or grid words, and ahead of an abort-done word
that was pending with it. A status word takes the flags and ``N`` of the
cycle in which its packet is decided.

Where requests meet
-------------------

==================================  =========================================
Case                                Outcome
==================================  =========================================
Command during a dwell, dump or     ``WRITE_REG``, ``LOAD_CODE``, ``START``
unsent report or abort-done word    and ``DUMP`` refused, ``REFUSED`` set;
                                    ``STATUS`` and ``ABORT`` act
Code load against the code          cannot meet: loads are refused while a
generator's reads                   dwell runs, and the generator reads only
                                    during a dwell
Dump against accumulation on the    cannot meet: a dump is refused during a
noncoherent memory                  dwell and a start during a dump
Ports A and B of a coherent or      A reads and B writes; within a block the
noncoherent memory                  read and write of one address are three
                                    cycles apart and addresses rise, so the
                                    two ports never meet on one address
Second peak search against the      the search reads port A after the last
accumulation                        noncoherent write of the dwell
Result backpressure                 words wait without loss; the dwell does
                                    not stall, since its peaks are held
                                    until sent
Status during a report or dump      status word first, as above
ABORT during reports or a dump      buffered words sent, the rest discarded,
                                    then one abort-done word
Front-end reset during a dwell      as ``ABORT``, cause 1, ``FE_RESET`` set,
                                    once the front end has run since the
                                    ``START``; during a dump or once the peaks
                                    are being sent, no effect
``START`` in a held ``fe_rst_n``    accepted; the dwell waits in state 1,
                                    without a flag, until samples arrive
                                    after the release
``ABORT`` with a front-end reset    in one cycle: cause 0, no ``FE_RESET``
``START`` with no code loaded       after power-up or a core reset: refused,
                                    ``REFUSED`` set, never ``LATE``, state
                                    stays 0
``START`` first after ``rst_n``     in the first cycle in which ``cmd_ready``
                                    is high: refused as above
``LOAD_CODE`` then ``START``        back to back after a core reset: both
                                    accepted, because the first code word is
                                    written before the ``START`` is decided
``START`` after a refused load      refused, ``REFUSED`` set; a
                                    ``LOAD_CODE`` refused while busy writes
                                    nothing
Overrun                             sample discarded, ``OVERRUN`` set
==================================  =========================================

Host sequences
~~~~~~~~~~~~~~

After power-up and after every core reset, the host loads the code before it
sends the first ``START``. Registers may be written before or after the load.

To retune the front end with the next dwell already queued, the host waits
until the engine is idle (the last report or grid word has been transferred),
writes the new carrier registers, asserts ``fe_rst_n``, and then sends the
``START`` with ``S`` at least 8 above the count ``N`` that a status word gives
in the reset. It retunes the front end and releases ``fe_rst_n``. The dwell
takes the samples ``S`` onward after the release. A ``START`` sent before the
assertion is ended by it, with cause 1, and must be sent again after the
abort-done word. A dwell queued in a held reset that is no longer wanted is
ended by ``ABORT``. It is not ended by the reset alone, however long it is
held.


TAG_OFFSET procedure
====================

TAG_OFFSET must place the board's switch instant t_s on the probe's switch
at the mixer t_p (harmonic change section, Setting TAG_OFFSET). The rule
there gives a nominal figure from d_p and d_P, and the procedure below
measures the setting on the board itself. The demodulating phase and the
probe's carrier must switch together at the ADC, while the cavity's own
response to the new harmonic belongs to the loop and is taken up by the
armed loop phase. You therefore measure TAG_OFFSET with the cavity out of
the path. The machine's RF that would drive the cavity is fed through the
probe cable into the ADC input, the loop is open, and the machine makes test
switches that it flags on the revolution link as it would for any switch.

Through that path the probe's phase is continuous across the switch. Before
it the probe and the demodulating carrier run at h₁, after it at h₂, and
between t_s and t_p only one of them has switched. The demodulated probe in
the snapshot therefore steps by

  Δφ = 2π·Δh·f_rev·(t_s − t_p),

with Δh = h₂ − h₁. The step is linear in the timing error and signed. At
175 kHz it is 0.79° per clock and unit Δh, and it wraps after 457 clocks at
\|Δh\| = 1 and after 45.7 clocks at \|Δh\| = 10.

Setup
-----

1. Take the cavity out of the path and feed the machine's RF through the
   probe cable of the channel you measure (channel c below) into its ADC
   input. Use the cable that the loop will use, because its delay is part of
   d_p.
2. Write HARMONIC (h₀), EXTERNAL_DELAY and the nominal TAG_OFFSET (see
   `Nominal setting`_), and set DIRECT_GAIN, COMB_FEEDBACK and COMB_GAIN of
   channel c to zero. Clear the trip once the tag has locked.
3. For each of the four test switches of the table below, in that order:
   arm HARMONIC_NEXT, arm the snapshot with SNAPSHOT_CONTROL (command 1,
   D = 8 turns), and let the machine flag the switch. Wait until
   SNAPSHOT_STATE reads 3 (frozen), write CAPTURE_CHANNEL = c and read the
   registers of the dump (see `Dump`_) into a file. Resume the store with
   command 3.
4. Run ``scripts/tag_offset.py`` on the four files. It prints the timing
   error of every switch, the lock correction, the timing error of each step
   size and the setting (``tag_offset: write N``), and it exits with status
   0. Status 1 means that the step sizes disagree, that the setting lies
   outside 0 to 390 or, with ``--settled``, that the lock has not settled.
   Status 2 means that a dump is malformed or incomplete. In both cases it
   gives no setting.
5. Write TAG_OFFSET = N. If N differs from the offset in force, the write
   re-arms the tag lock, which trips the drives, so clear the trip after the
   tag fault has gone.

You can run the procedure again with the new setting. Its corrected timing
error must then lie within the bound of `Resolution`_.

==============  ====  ==========================================================
Switch          Δh    Purpose
==============  ====  ==========================================================
h₀ to h₀ + 1    +1    wide capture range, ±228 clocks at 175 kHz
h₀ + 1 to h₀    −1    the same, in the other direction
h₀ to h₀ + 10   +10   a second step size, read within ±22.8 clocks of the first
h₀ + 10 to h₀   −10   the same, in the other direction
==============  ====  ==========================================================

The harmonics must stay within 30 to 77, so h₀ lies between 30 and 67. A
timing error appears with the sign of Δh in the step, while a phase change
of the probe against the demodulating carrier between the two sides of the
fit (a drift of the RF's phase, a step of its synthesizer at the switch)
appears with the same sign in both directions. The mean of the two
directions cancels it. The two step sizes read the same timing error only if
the probe path's phase is linear in h, that is a pure delay. A cavity or any
other resonance left in the path gives a phase that is not, and the two
sizes disagree (see `Cavity in the path`_).

Dump
----

A dump is a text file of register values as the host reads them over the
host protocol. Each line holds one address and its value, ``0xAAAA
0xVVVVVVVV``, with exactly four and eight hexadecimal digits. A ``#`` starts
a comment, and blank lines are ignored. Every register below must appear
exactly once, and no other.

===============================  =========================================================
Registers                        Content
===============================  =========================================================
0x8004                           CAPTURE_CHANNEL, the channel whose window was read
0xC000 to 0xC009                 the snapshot record (Ethernet section, Capture access)
0xC800 to 0xCFFF                 SNAPSHOT_I and SNAPSHOT_Q of all 1,024 words
0x1002                           TAG_OFFSET in force at the switch
===============================  =========================================================

Leave TAG_OFFSET alone between a test switch and the read of its dump, so
that the value read is the one in force at the switch.

The procedure refuses a dump whose record shows no freeze, a trigger other
than a switch, fewer than 1,024 labelled words, equal or out-of-range
harmonics, f_rev outside 148 to 202 kHz, a judged tag that was not good, a
TAG_OFFSET above 390 or a word that is not an 18-bit value. It also refuses
dumps of different channels and a set without both directions of at least
two step sizes. ``--single`` accepts any set, without the check of the probe
path.

Arithmetic
----------

The words are ordered from the oldest as the record places them, and the
switch turn's sample 0 is word

  k₀ = 64·(event_turn − first_turn) − (first_index mod 64).

Within 12 words of k₀ the decimator and the grid resampler mix both sides of
the switch, so those words are left out. On each side a straight line is
fitted to the unwrapped phase of the words against their number, and Δφ is
the difference of the two lines at k₀, wrapped to ±180°. The slope takes up
a constant frequency error of the RF against h·f_rev. The timing error of
the switch is

  Δt = Δφ / (2π·Δh·f_rev·12.5 ns)

in clocks. It includes the tag lock's error at the switch turn, because the
lock puts sample 0, and with it t_s, late by its error e. The record holds
the error e of the last tag judged before the switch, which is the tag of
the turn before the switch turn, and the trim in force. Over that turn the
trim moves sample 0 by −64·trim, so the corrected error is

  Δt_c = Δt − (e − 64·trim).

Readings of a step size larger than the smallest are moved by whole
ambiguities, 1/(\|Δh\|·f_rev·12.5 ns), to the mean of the smallest. The mean
Δt_c of each step size must agree within 1.5 clocks, and the setting is

  TAG_OFFSET = round(mean of (TAG_OFFSET_i − Δt_c,i)),

with TAG_OFFSET_i the value in each dump.

Resolution
----------

=============================================  ======================================
Term                                           Error in t_s − t_p
=============================================  ======================================
Converter noise, 73 dB SNR, per switch         0.001 clocks at \|Δh\| = 1, 175 kHz
Tag's sampling phase at the judged tag         within ±0.5 clocks, 0.29 rms
Trim's lag over the turn before the switch     at most 0.0023 clocks
Rounding to a whole clock                      within ±0.5 clocks
=============================================  ======================================

The converter's noise is small. At 73 dB SNR for a full-scale sine the
converter adds 1.30 LSB rms, which leaves 1.1·10⁻⁴ rad rms (0.006°) on each
grid word of a probe at 0.9 of full scale in the top-level runs. The fit
averages about 500 words on each side, so the step is known to 0.0008° rms,
0.001 clocks at \|Δh\| = 1 and 175 kHz and ten times less at \|Δh\| = 10.

The lock error e is known only to the clock that samples the judged tag. Its
sampling phase, E − T − 0.5 for a tag edge at T sampled in clock E, stays in
the corrected reading, within ±0.5 clocks. It varies from turn to turn with
the beat of the tag against the dsp clock (every 7 turns at 175 kHz, every 3
at 150 kHz, and not at all at 200 kHz), so four switches average it only
when their turns fall at different phases of the beat. Where the phase is
the same for every switch, the setting is the one that suits that phase.
The trim takes effect 116 clocks after its tag, so the first 14 to 19 grid
samples of the turn use the trim before it. Its change between two tags is
2⁻¹⁵ of e, 1.2·10⁻⁴ clocks at e = 4 clocks, which moves sample 0 by at
most 0.0023 clocks.

The setting therefore lies within one clock of the rule's figure with the
true d_p and d_P, half a clock for the sampling phase and half for the
rounding.

Waiting after a TAG_OFFSET change
---------------------------------

With the recorded lock state you need not wait for the lock to settle. A
TAG_OFFSET change re-arms the lock and relabels the grid at the next tag, and
t_s then moves with the lock's error, which can reach half a grid sample and
decays with the lock's time constant of 1,024 turns. The correction takes
that error off each switch. The snapshot's 1,024 words must carry
continuous labels, so the first test switch must come at least 16 − D = 8
turns after the relabel. HARMONIC_NEXT is refused anyway until the grid has
settled after the relabel (register map).

Without the correction (``--settled``) you must wait until the lock has
settled. The lock's characteristic polynomial (timing engine section, Tag
lock) takes an error of half a grid sample (4.2 clocks at 150 kHz) below
0.05 clocks for good after 3,700 turns, 24.7 ms at 150 kHz, 21.1 ms at
175 kHz and 18.5 ms at 200 kHz, the overshoot of its damping of 0.71 included.
A settled lock puts sample 0 where the average of the tag's sampling phase
over the beat puts it, and ``--settled`` refuses a dump whose lock error
exceeds one clock.

Nominal setting
---------------

The rule of the harmonic change section,

  TAG_OFFSET = d_p + d_P + 63 − 2.5 − LATENCY,

needs d_p, the delay from the tag pin to the RF's turn boundary at the ADC
input, and d_P, the delay from the ADC input to the oscillator's time line.
In the commissioning setup d_p is the delay of the machine's RF against its
tag, as the machine's timing system gives it, plus the probe cable (5.1 ns
per metre at a velocity factor of 0.66, so 25 m add 10.1 clocks). The
testbench's converter sends every sample in the frame that starts at its
sampling instant, so the d_P of 5.512 clocks that a traced sample gives
there holds no pipeline latency. The board's converter outputs each sample
N_pipe sample clocks after it takes it, with N_pipe from the converter's
data sheet, so on the board (the project has not read that data sheet, ADC
section, so no figure is given here)

  d_P = 5.512 + 2·N_pipe clocks.

With the tag at the RF's turn boundary, 25 m of cable and LATENCY = 10, the
nominal setting is 10.1 + 2·N_pipe + 56.0 clocks, rounded. The measured
setting includes all of these, so you need the nominal one only to start
the procedure inside its capture range of ±228 clocks. Neither converter's
latency is in the testbench's figures for T_fix and T_xfix either (budgets
section), so on the board both need the latencies of the ADC and the DAC
added.

Cavity in the path
------------------

A cavity left in the path adds its own phase change at the new harmonic.
With a loaded Q of 5, tuned to 30·f_rev, its phase at h is
−atan(Q·(h/30 − 30/h)), −18.2° at h = 31 and −71.1° at h = 40. The
procedure reads these as timing errors of −23.1 clocks at \|Δh\| = 1 and
−9.0 clocks at \|Δh\| = 10 (at 175 kHz), so the two step sizes disagree by 14
clocks and the procedure refuses. A probe that is a pure delay, as the
testbench's probe is unless a scenario adds a resonator, reads the same at
every step size, which is why the procedure needs two.

Verification
------------

``make procedure`` (in ``make test``) runs ``tests/cases/tag_offset/run``.
It first checks that the committed dumps and ``cases.tsv`` equal a fresh run
of their generator, ``tests/cases/tag_offset/generate.py``, which writes
each dump from a known timing error, lock error and trim, with a step blended
over six words and noise of 4 LSB. It then runs the procedure on every case
and compares its exit status, setting and fractional setting (within 0.02
clocks).

=====================  =================================================================
Case                   Content and outcome
=====================  =================================================================
settling_175           175 kHz, lock errors near zero, trim 2.1·10⁻⁴: setting 314
relabel_200            200 kHz, lock errors near −6.25 clocks: setting 312
settled_150            150 kHz, ``--settled``, the grid where the tag puts it: 305
wrapped_175            a timing error of 30 clocks, wrapped at \|Δh\| = 10: setting 310
resonator_175          the cavity above: exit 1
eleven bad inputs      a word missing, a cut-off dump, a malformed line, a register
                       given twice, a word wider than 18 bits, a record not frozen, a
                       judged tag not good, 700 labelled words, a host trigger, one
                       step size only and a missing file: exit 2
=====================  =================================================================

The bad inputs are the planted faults of this check. With the sign of the
lock correction reversed in the script, three cases failed. The top-level
scenarios and their figures are in the verification section (TAG_OFFSET
procedure).

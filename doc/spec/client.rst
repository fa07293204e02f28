Host client
===========

The host client (``client/otfb_client``) speaks the host protocol over a
plain UDP socket and gives you the board's registers, the capture stores, the
TAG_OFFSET procedure and the loop response measurement from one command line.
It needs Python 3 with the pinned packages of ``scripts/requirements.txt``
and nothing else. You run it from the repository with

::

    PYTHONPATH=client .venv/bin/python3 -m otfb_client --host 192.168.10.10 identify

Every command prints its progress, each line starting with the command's
name, and ends with a result line or a line with ``FAIL:`` and the reason.

Commands
--------

=====================================  ====================================================================
Command                                What it does
=====================================  ====================================================================
``identify``                           reads IDENT, RELEASE, INTERFACE_REVISION, BUILD_ID and BUILD_FLAGS
                                       in one request, and fails when IDENT is not "OTFB"
``read NAME|ADDRESS [--channel C]``    reads one register, by its name in the register map or by address
``write NAME|ADDRESS VALUE``           writes one register, with ``--channel`` for a channel register
``status``                             guard status, faults present and latched, trip count, harmonic,
                                       tag, snapshot state and response unit status
``clear``                              reads TRIP_COUNT and writes it to TRIP_CLEAR; a refused clear
                                       is reported with the faults present and the trip count now
``dump snapshot|postmortem OUT``       writes one channel's record and window (``--channel``) in the dump
                                       format of the TAG_OFFSET procedure section
``tag-offset``                         runs the TAG_OFFSET procedure with four test switches and writes
                                       the setting
``sweep``                              measures one channel's response at every point of a frequency plan
``fit TABLE...``                       fits one sweep table per channel and proposes EXTERNAL_DELAY and
                                       every channel's LOOP_PHASE
``predict OPEN CLOSED``                compares a closed-loop sweep with the prediction from an
                                       open-loop fit
=====================================  ====================================================================

===================  =============  ================================================================
Option               Default        Meaning
===================  =============  ================================================================
``--host``           192.168.10.10  board address (``IP_ADDRESS`` of the Ethernet section)
``--port``           20308          UDP port of the bridge
``--timeout``        0.5 s          wait for the reply to each copy of a request
``--retries``        5              copies sent again before the client gives up
``--poll``           0.05 s         interval between status reads while a command waits
===================  =============  ================================================================

A simulation runs far slower than the board, so you raise ``--timeout``,
``--poll`` and the waits of each command (``--point-timeout``,
``--switch-timeout``, ``--lock-timeout``) when the client talks to the
testbench.

Registers are named as in the register map. The names and addresses come
from one table, ``client/otfb_client/registers.tsv``, with the columns
address, name, access, count and stride. Channel registers have a count of 8
and a stride of 0x10. The four window rows of the capture page count their
words (6,144 and 1,024) with a stride of 2. You edit the table by hand with every change
of the interface revision.

Protocol
--------

The client follows the host's rules of the host protocol section. It keeps
one request outstanding with at most 64 operations. On start-up it sends a
resync with a random number. A bridge that is already synchronized, for
example by an earlier run of the client, answers it out of sequence, and the
client then takes the session and last number from that reply. A request
that gets no reply within ``--timeout`` is sent again as the same datagram,
under the same number, up to ``--retries`` times. A reply that does not echo
the outstanding request's session, number and resync bit is stale and is
discarded.

An out-of-sequence reply to the outstanding request means that the bridge
was reset. The request may then have run in part or in full, so the client
never sends it again under the new session. It stops the command with
``session lost`` and resynchronizes at the next request. You check the
board's state before you repeat the command. An out-of-sequence reply within
the client's own session means that another host uses the board, and the
command stops with a protocol error without a resync.

A capture window is read in requests that each write CAPTURE_CHANNEL first,
so a request repeated after a reset reads the same channel. The client reads
the record before and after the words and refuses a dump whose record
changed in between.

Exit statuses
-------------

======  ==========================================================================
Status  Meaning
======  ==========================================================================
0       the command finished and its checks passed
1       a check failed: the procedure gave no setting, a channel's cable must be
        trimmed, the fit's own error is too large, or the prediction missed
        its limit
2       bad input: an unknown register, a value or option out of range, a malformed
        table or dump, a loop setting that differs from ``--loop``
3       no reply after every copy, or a wait that ran out of time
4       session lost, the outstanding request may or may not have run
5       an operation answered an error status (refused, bad address, in reset, not
        executed), a capture store that is not frozen, or drives that tripped
6       a reply that the protocol does not allow
======  ==========================================================================

TAG_OFFSET procedure
--------------------

``tag-offset --channel C`` runs steps 3 to 5 of the TAG_OFFSET procedure
section. You do the setup first. The client refuses to start when a gain of
channel C is not zero or HARMONIC differs from h₀ (``--h0``, by default the
harmonic in force). For each of the four switches it waits for a settled grid
with nothing armed, arms HARMONIC_NEXT and the snapshot with D = 8, waits for
the freeze while the machine flags the switch, writes the dump into
``--out`` and resumes the store. It then computes the setting with the
procedure's own code, which ``scripts/tag_offset.py`` also runs, and prints
the same lines. It writes TAG_OFFSET, waits for the tag to lock and clears
the trip. With ``--settled`` it first waits 3,700
turns for the lock to settle and takes no lock correction, otherwise it uses
the lock state that each snapshot recorded. ``--no-write`` stops before the
write.

Response sweep
--------------

``sweep --excite C --loop open|closed --out TABLE`` measures the response of
channel C at every point of the plan below. ``--detect`` sets the detection
channel (by default C), ``--amplitude`` the tone amplitude a (4,096),
``--k`` the window of 2^k detection samples (12) and ``--settle`` the settle
count (2,000). The client reads HARMONIC, FREQUENCY, EXTERNAL_DELAY and
channel C's LOOP_PHASE and gains before it starts, and refuses a sweep whose
gains do not match ``--loop`` or whose drives are tripped. For every point it
writes EXCITATION_FREQUENCY and a start, polls RESPONSE_STATUS until DONE
within ``--point-timeout`` (by default 5 s plus four windows), and reads the
result in one request. It turns the tone off and aborts the unit at the end,
also after an error, and stops when a point shows a trip.

The table begins with the settings in force as ``#`` lines (excite, detect,
amplitude, k, settle, loop, harmonic, external_delay, loop_phase,
direct_gain, comb_feedback, comb_gain), followed by a header line and one
row per point. The table is written again after every point.

================================================  ============================================================
Columns                                           Content
================================================  ============================================================
m, f_x, F                                         the plan's m, f_x in Hz and the EXCITATION_FREQUENCY word
N, drive_count                                    DETECT_COUNT and DRIVE_COUNT
detect_i, detect_q, drive_i, drive_q              the 64-bit sums S_Y and S_A
h_start, h_end                                    RESULT_HARMONIC
frequency_start, frequency_end                    FREQUENCY_START and FREQUENCY_END as read
f_rev_start, f_rev_end                            the same in Hz
status, flags, saturated                          RESPONSE_STATUS, its bits 2 and 3 by name, and SATURATED
harmonic                                          the revolution harmonic n that the point sits beside, or 0
response_re, response_im, magnitude, phase_deg    P with the loop open, Y/(A+X) with the loop closed, and its
                                                  magnitude and phase in degrees
loop_re, loop_im                                  the loop gain A/(A+X), zero with the loop open
================================================  ============================================================

Measurement arithmetic
~~~~~~~~~~~~~~~~~~~~~~

With U = 131,071, N the detection count and a the amplitude, the tone in the
sum is a·U²/2¹⁷ in the units of the means. With the loop open

  P = (S_Y/N) / (a·U²/2¹⁷),

and with the loop closed the path and the loop gain are

  Y/(A+X) = (S_Y/N) / ((S_A/2N) + a·U²/2¹⁷)
  A/(A+X) = (S_A/2N) / ((S_A/2N) + a·U²/2¹⁷).

The FREQUENCY words are read with bits 31 and 30 cleared (bit 31 is the
link's switch flag) in units of 2⁻¹² Hz. A point's f_rev is the mean of its
start and end word, and its carrier is f_c = h·f_rev.

Frequency plan
~~~~~~~~~~~~~~

Every point follows the frequency rule of the loop response section: a
whole number m of 20 MHz/N, never m = 0 and never \|m\| below 4. The phase
at the carrier comes from the fit.

The points span \|f_x\| ≤ 1.0 MHz. ``--points`` (40) are spread evenly over
4 ≤ \|m\| ≤ the largest m within ``--span``, and two more sit beside every
revolution harmonic n·f_rev in the band, at the m nearest to
n·f_rev ± δ (``--delta``, by default one step of 20 MHz/N). ``--m`` gives
an explicit list instead, which must obey the same rule. A point of the list
that lies within 1.5 steps of a revolution harmonic n is marked with n, as
the plan's own points beside the harmonics are, so that ``predict`` compares
it.

Fit
~~~

For one channel the client fits, at every point at the RF frequency
ν = f_c + f_x,

  P(f_x) = e^{j2π·f_c·T_prog} · e^{jψ_prog} · e^{−j2π·f_x·T_ref} ·
  Σ_m Hc(ν_m)·Z(ν_m)·e^{j2π·m·δ/25 ns},   ν_m = ν + m·40 MHz, m from −40 to 40.

Z(ν) = e^{−jπν·25 ns}·sinc(ν·25 ns) is the DAC's hold of one 40 MS/s
sample, from the DAC word's time, and the sum takes the images that the ADC
at 40 MS/s folds onto ν. δ = 0.988 clocks (12.35 ns) is the ADC's sample
instant after the DAC word time, modulo 25 ns, from the same latencies as
T_ref. The outside path is Hc(ν) = G·R(ν)·e^{−j2πντ} for
ν > 0 and conj(G)·R(ν)·e^{−j2πντ} for ν < 0, with the resonator
R(ν) = 1/(1 + j·Q·(ν/f_r − f_r/ν)), or R = 1 with ``--no-resonator``. The
unknowns are the complex G, the delay τ, f_r and the loaded Q. The image sum
converges slowly behind a resonator. With m from −6 to 6 a resonator of Q 25
lay 0.07 % from the sum over 801 images, and the fitted delays of the plant
cases moved by up to 0.11 ns, so the fit takes 81 images. T_prog and
ψ_prog are the EXTERNAL_DELAY and LOOP_PHASE in force, from the table's
settings. Each point takes its own carrier from its h and f_rev, so a sweep
taken during a ramp is fitted correctly although the carrier moves between
points.

The start is found on a grid of f_r (±2 MHz about the mean carrier), Q
(0.5 to 2,000) and τ (0 to one turn in steps of 10 ns), on the main image
with T_ref and the carrier term taken out, by the largest correlation with
the data. An unwrapped phase slope is not used, because the plan's gap at
\|m\| < 4 and a sparse ``--m`` list leave steps between points in which a
delay of microseconds turns the phase by more than π. The grid's best is
polished on the main image by least squares, since a centre one grid step
off moves the delay by tens of ns. The images ripple the cost with a period
of 25 ns in τ, so τ is then scanned over ±15 ns with every image, and
``scipy.optimize.least_squares`` fits the complex residuals from the scan's
best and from delays 2.5 ns apart within ±15 ns of it, keeping the lowest
cost. With ten points a wrong ripple holds a local minimum that a slightly
wrong Q absorbs. The fit reports the standard error of the delay from its
Jacobian.

Ramped points
~~~~~~~~~~~~~

A point whose f_rev moved within its window sees a carrier term that moved
by

  Δφ = 2π·h·\|Δf_rev\|·(\|τ + 12.5 ns − T_prog\| + Q/(π·f_r)),

and the fit refuses it when Δφ exceeds 0.2 rad. Below that, a linear
excursion averaged over the window errs by at most Δφ²/24, 0.17 % in
magnitude. The client fits, refuses, and fits again until the refused set
stays the same, and lists every refused point with its Δφ. Points that
tripped, saw a harmonic change or saturated a launch are refused before the
fit.

Proposal
~~~~~~~~

Each channel's outside delay is τ_c + 12.5 ns, because the hold's half
sample belongs to the outside path from the DAC word's time on. The client
proposes one T_ext, the midpoint of the smallest and largest channel delay
rounded to a step of EXTERNAL_DELAY (12.5 ns/256), and for every channel the
loop phase at the measured f_rev

  ψ_new = ψ_prog − arg P_fit(f_x = 0) + 2π·f_c·(T_prog − T_ext)

as a LOOP_PHASE word. With both written, P is real and positive at the
carrier. Each channel's residual r_c = τ_c + 12.5 ns − T_ext must lie within
±0.42 ns, and the client prints the phase drift 2π·h·50 kHz·r_c that the
residual gives across 150 to 200 kHz at the harmonic in use (0.58° at h = 77
and 0.42 ns). A residual beyond the tolerance is a cable to trim by −r_c. The
client never folds it into a loop phase, and ``fit`` exits with status 1.

The tolerance follows from the specification's one-turn bar of 1 ns at
fixed frequency. The tag trim's worst one-turn error of the timing section
takes 0.33 ns and the fit's own error 0.25 ns, which leaves 0.42 ns. At 1 ns
the comb's loop phase error at the edge of the processed band would be
2π·1 MHz·1 ns = 0.36°. ``fit`` also fails when three standard errors of a
channel's delay exceed the fit's 0.25 ns, and you then measure with a larger
amplitude or window.

Closed-loop prediction
~~~~~~~~~~~~~~~~~~~~~~

``predict OPEN CLOSED`` fits the open-loop table and predicts the loop gain
of every point of the closed-loop table from the gains that table records,

  L_pred(f_x) = P_open(f_x) · [g_d·e^{−j2π·f_x·T_D} +
  b·z·e^{j2π·f_x·(T_ref + T_prog)} / (1 − a·z)],   z = e^{−j2π·f_x/f_rev},

with the direct gain g_d (Q2.16), the comb feedback a (Q1.17) and the comb
gain b (Q2.16). P_open is the fitted model with the closed table's T_prog,
ψ_prog and each point's carrier. The measured loop gain is A/(A+X). The
client prints the relative error \|L − L_pred\|/\|L_pred\| at every point beside
a revolution harmonic and the worst of them, and with ``--limit`` it fails
above that limit.

FPGA constants
~~~~~~~~~~~~~~

T_ref (59.012 clocks, 737.65 ns) and the direct path's delay T_D from the
decimator output to the sum (its envelope delay of 13 clocks and d_Y, 14
clocks or 175 ns) come from the RTL's pipeline (Loop response measurement
section, Pipeline). They are kept with the clock, U and δ in
``client/otfb_client/constants.py``. You can override them with ``--t-ref``
and ``--t-direct`` in nanoseconds, for example with a board whose ADC
crossing latency differs from the testbench's.

Verification
------------

``make client`` (in ``make test``) runs ``client/tests/run``, which prints
one line per test and ends with ``client: 60 passed, 0 failed``. The tests
run against a fake board on a local UDP socket. Its bridge applies the rules
table of the host protocol section and can drop a request or a reply,
duplicate or delay a reply, reset between the execution and the reply, and
reset and then accept a delayed copy of the host's earlier resync. Its
register bank answers the statuses of the register map, the trip clear by
count, the snapshot commands and the response unit's write rules, and it
replays the committed test switches of ``tests/cases/tag_offset`` as the
machine's switches.

==============  ========================================================================
Group           What is checked
==============  ========================================================================
protocol        a retry is the same datagram, a lost reply comes from the cache, a
                duplicate or delayed reply is discarded, a reset mid-request and a
                delayed resync raise session lost and nothing runs again, no reply
                raises after every copy, a second client attaches, numbers wrap,
                65 operations are refused, trip clears that are stale or meet a fault
                are refused
registers       names, channel addresses and window labels resolve, the response block
                holds its 21 registers, a table with a repeated address, a bad count,
                a bad header or a bad access is refused
plan            every m whole with 4 ≤ \|m\|, band edges (m = 204 at k = 12), points
                bracketing every harmonic, the harmonics marked in an explicit list,
                a constant carrier cancels, the leak ε/(2π·m) of a changing carrier
arithmetic      open and closed formulas, FREQUENCY masking, 64-bit sums, table
                round trip and a malformed table refused
fit             delay within 0.05 ns on noiseless data with and without a resonator,
                and with the plant cases' ten points at delays of 0.9 to 2.3 µs, the
                image sum within 2·10⁻⁴ of 801 images,
                a wrong T_ref seen, the loop phase proposal putting P on the positive
                real axis within 0.05°, residuals beyond ±0.42 ns reported, a ramp of
                200 kHz/s of the carrier fitted (and missed by 0.2 ns or more with one
                carrier for every point), carrier jumps refused with their Δφ,
                flagged points refused, the closed-loop prediction within 1 % (and
                beyond 2 % with T_D 50 ns off)
commands        every command's output and exit status against the fake board, the
                snapshot dump read back by ``scripts/tag_offset.py`` with the same
                output as the committed dump, a post-mortem dump, the procedure end
                to end writing 314 for the settling_175 switches, sweep and fit end
                to end, a cable to trim, a point time-out, a session lost mid-sweep
==============  ========================================================================

With 0.1 % noise on every point of a 58-point sweep of a cavity of Q = 5,
six seeds gave delay errors of −0.135 to +0.061 ns and a standard error of
0.052 ns (−0.273 to +0.086 ns and 0.097 ns with the unwrapped start and 13
images). The delay and the resonator's group delay are fitted together,
which is what limits this figure, so a real sweep needs noise well below
0.1 % per point to meet the fit's 0.25 ns.

Planted faults 13 to 19 of ``tests/cases/faults/table.tsv`` are in the
client (``make faults``), and each fails ``client/tests/run``.

=====  ====================================================  ==========================================
Fault  Change                                                Failing tests
=====  ====================================================  ==========================================
13     the stale reply check inverted                        31 tests, every protocol test among them
14     an unsynchronized out-of-sequence reply not taken     reset mid-request, delayed resync, out of
       for a lost session                                    sequence in the own session
15     the loop phase's sign in the model reversed           loop phase proposal
16     the excursion computed with 3π in place of 2π         carrier jumps refused
17     the smallest \|m\| raised to 5                        band edges, bad points refused
18     the \|m\| ≥ 4 check inverted                          20 tests of plan, fit and commands
19     a retry sent under a new number (written by hand)     retry, lost reply, delayed reply, no
                                                             reply, reset mid-request, session lost
                                                             mid-sweep
=====  ====================================================  ==========================================

Not run: the client against the RTL through the testbench's UDP gateway and
against a board. The fit and the proposal were checked only on responses made
from the fit's own model, so a path that the model does not describe (a
second resonance, a reflection) has not been tried.

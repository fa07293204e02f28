Harmonic change
===============

The machine changes the harmonic number h while it ramps, and the carrier at
the ADC and at the DAC pins must go on without a phase step. The board and
the machine must switch on the same turn boundary. Only the coincidence of
the two switches matters, because both mixers run on the common phase P, and
a constant offset of P cancels around the loop. A switch one turn late
leaves the probe Δh·f_rev away from the demodulating carrier and the carrier
advance wrong by Δh·ω_rev·T_x (217° at Δh = 1, 175 kHz and T_x = 3.44 µs),
which turns the loop positive.

You cannot name the switch turn from the host, because a request arrives an
unknown number of turns late and the tag carries no turn number. The
machine's timing system marks the turn in the revolution link instead, and
you only arm the new harmonic and the new loop phases beforehand.

Link flag
---------

Bits 31 and 30 of the f_rev field are zero in every word whose frequency
lies in range (202 kHz is below 2³⁰·2⁻¹² Hz), so bit 31 is the switch flag.
The link receiver leaves the flag out of the range check and passes all 32
bits on. The timing engine takes f_rev from bits 29 to 0 and the flag from
bit 31. A source that never sets the flag sees no change from the first
release.

The source sets the flag in every word from a lead before the switch turn
until at least the first word after the switch, and clears it again before
the next switch. The engine acts on the first flagged word that it reads
after an unflagged one. The word read before the first word after a dsp
reset counts as flagged, so a flag period that is already running when the
link starts is ignored.

Registers
---------

The harmonic registers sit in the dsp block, beside HARMONIC.

==================  ================  ======  =====  ==========================================
Address             Name              Access  Reset  Contents
==================  ================  ======  =====  ==========================================
0x1000              HARMONIC          RW      0      [6:0] harmonic number h in force
0x1003              HARMONIC_NEXT     RW      0      [6:0] armed harmonic number
0x1004              HARMONIC_CONTROL  W       --     [0] cancel the armed switch; reads
                                                     answer bad-address
0x1005              HARMONIC_STATUS   R       0      [0] armed, [1] committed, [2] done,
                                                     [3] refused, [4] harmonic fault,
                                                     [5] grid settled, [31:16] turn count of
                                                     the last switch
0x1006              TURN_COUNT        R       0      [15:0] turns since the dsp reset
0x1104 + 16·c       LOOP_PHASE_NEXT   RW      0      [31:0] channel c loop phase for the
                                                     armed harmonic
==================  ================  ======  =====  ==========================================

Each channel holds two loop phase registers, and a bank bit of the timing
engine says which of them is in force. LOOP_PHASE reaches the one in force
and LOOP_PHASE_NEXT the other. A switch flips the bank, so after a switch
LOOP_PHASE reads the value you armed and LOOP_PHASE_NEXT the loop phase of
the previous harmonic.

TURN_COUNT steps on every grid sample whose label is a multiple of 64, from
0 after a dsp reset, modulo 2¹⁶. The turn count of a switch is the value
that TURN_COUNT takes on the switch turn's grid sample 0.

The register map section gives the write rules of these registers and of
EXTERNAL_DELAY and TAG_OFFSET under Harmonic registers, with the clock on
which each write is decided and executed and the refused bit. In short, you
set HARMONIC while the drives are tripped, arm only once the grid has
settled after its lock, and leave the loop phases, EXTERNAL_DELAY and
TAG_OFFSET alone until the switch has run or you have cancelled it.
The rules keep h fixed while the loops run, because a direct change of h moves
the demodulating carrier at an arbitrary instant, and they keep T_x and the
labels of the grid fixed while a switch is armed.

A dsp reset clears HARMONIC, HARMONIC_NEXT, HARMONIC_STATUS, TURN_COUNT, both
loop phase banks and the bank bit, so it also clears an armed switch. A trip
does not touch them, because the machine's RF switches whatever the drives
do, and a switch during a trip runs exactly as it would with live drives.

Armed, committed and done
-------------------------

The tag lock labels the grid at the first lock after a dsp reset and again
after a change of TAG_OFFSET. The grid counts as settled from the first grid
sample 0 that the engine fires with the new labels (timing engine section,
Tag lock), and HARMONIC_STATUS bit 5 shows it. Only then does the turn
prediction that places the switch come from the current labels, so the
register file refuses HARMONIC_NEXT before it. An accepted HARMONIC_NEXT
write arms the switch. When the engine reads the first flagged word and the
switch is armed, it commits the switch and chooses its turn (see `Switch
turn`_). From then on a cancel is refused. At the switch h takes the armed
value, the bank flips, armed and committed clear, done sets and the status
takes the switch's turn count.

A first flagged word that finds nothing armed, or that is read before the
grid has settled, is a harmonic fault. The engine commits nothing and changes
nothing else, raises ``harmonic_fault``, and the guard trips on it
as on any other fault (bit 8 of FAULT_PRESENT and FAULT_LATCHED). The drives
are at mid-scale within 10 µs of the flagged word at the link pins, and
RF-off holds until you clear the trip. The fault stays present until an
accepted HARMONIC write or a dsp reset, so you cannot clear the trip before
you have set the harmonic that the machine now runs at. An arm that arrives
after the flagged word was read stays armed and waits for the next flag, so
you cancel it.

A missed or bad tag raises the tag fault, and the guard trips on it, but the
engine neither relabels the grid nor changes the trim or the switch state. An
armed switch stays armed, and a committed switch completes on the turn that
it chose.

When the reference or the link is off by more than the tag trim's range
(timing engine section, Tag lock), the trim stays at its limit, the lock
error grows turn by turn, and the tag leaves its window. From then on every
tag is bad, the tag fault stays present, the drives stay at mid-scale and a
clear is refused. The grid keeps its labels and drifts from the machine's
turns by the lock error e (positive when the grid is late). A flag still
commits an armed switch, and the switch completes, on the turn whose window
holds the lead once e is added to it, that is on turn N when
λ_min ≤ λ + e < λ_min + T_rev (see `Switch instant`_). Where e moves the lead
out of the window, the board switches a turn early or late. The drives are
at mid-scale by then, so the switch moves no drive. While the frequency
error stays beyond the trim's range the tag does not come back, and a dsp
reset or a change of TAG_OFFSET takes a new lock.

Switch instant
--------------

A grid sample carries data that the demodulator mixed a fixed time before
the sample appears in the bundle. With the latencies of the channel and
resampler sections, grid sample n, which appears in the bundle in port clock
c_n with fraction φ_n, stands for the decimated input at c_n + φ_n − 16, and
that word was mixed with the common phase of the time

  t_n = c_n + φ_n − 63

on the port time line of the oscillator (P(c) is the common phase that the
launch in clock c adds the offset to). The switch instant t_s is t_n of the
switch turn's grid sample 0. The data boundary, the comb's turn boundary and
the machine's turn boundary at the ADC pins therefore meet at sample 0, as
long as TAG_OFFSET puts them together (see `Setting TAG_OFFSET`_).

The accumulator knows only its next fire, so the engine predicts t_s one
turn ahead. On every fire of a grid sample labelled 0 modulo 64, with g its
fraction and T_eff the period in force, the engine sets

  X = g + 64·T_eff − 63

in Q10.16 clocks (g and T_eff truncated to 16 fraction bits), and X falls
by one every clock. X is the time from the bundle clock that matches the
current core clock (LATENCY clocks later) to the predicted t_s of the next
turn's sample 0. The prediction error is the change of T_eff over the turn:
the frequency ramp (64·T_g times the relative change of f_rev over one turn,
about 0.001 clocks at 200 kHz/s), the step of the word in force, and a change
of the tag trim after the prediction. The trim moves by a few 10⁻⁷ of T_g per
tag in steady lock, and by at most 2·L in a lock transient. The timing
engine section gives the bound and its test.

Switch turn
-----------

Let T_x = T_ext + T_xfix be the carrier delay (Q8.8 clocks) and M = 97 clocks
the time the engine needs from the read of the first flagged word to the
start of the advance ramp: 65 clocks until the word's results take effect and
32 to form the ramp's products. The switch is at the first grid sample 0
whose ramp start lies at least LATENCY + M clocks after the read clock p,

  t_s − T_x ≥ p + LATENCY + M.

The engine decides on clock p from its prediction. X on that clock gives t_s
of the next sample 0, and the sample 0 after it is taken 64·T_eff later, with
T_eff the grid period in force. The switch is therefore at

* the next sample 0 if X ≥ T_x + M,
* the one after it if X + 64·T_eff ≥ T_x + M,
* otherwise the third, which always meets the rule.

The third is taken only when the next sample 0 fires within about 40 clocks
after the read, above 184 kHz and with T_ext near its top. A sample 0 whose
ramp start lies within twice the prediction's bound of the threshold (timing
engine section, 0.02 clocks in a 200 kHz/s sweep) can be taken or passed
over. Every read clock selects exactly one turn, a later read never an
earlier turn, and the reads that select a given turn span one turn, the
64·T_eff between its ramp start and that of the turn before.

Lead window
-----------

The source marks the machine's switch turn N by the tag edge that starts it,
at the tag pin. The probe at the ADC pins shows the switch d_p later. The
probe delay d_p runs from the tag edge at the tag pin to the first bit, at
the ADC's data pins, of the frame that carries the first sample of the new
turn. It therefore holds the converter's own latency, from its sampling
instant to the first bit of that sample's frame (its pipeline latency in
sample clocks and its output delay), as T_ext does on the loop, because both
end at the ADC pins. The testbench's converter has no latency, since a frame
carries the probe's value at the instant its first bit leaves the pins. Its
probe follows the machine's RF through the external delay, so there
d_p = T_ext.

The first flagged word is read L_r after the end of the word at the link
pins. L_r is the receiver and the crossing, 47.5 to 60.0 ns to the first dsp
clock that offers the word (revolution link section). With TAG_OFFSET set as
below, t_s of turn N lies d_p + d_P after its tag edge, so the board switches
on turn N when the lead λ from the end of the first flagged word to the tag
edge of turn N satisfies

  λ_min ≤ λ < λ_min + T_rev, with λ_min = L_r + LATENCY + M + T_x − d_p − d_P,

where d_P = 5.512 clocks is the delay from the ADC pins to the oscillator's
time line (see `Probe path to the mixer`_). With d_p = T_ext, T_x − d_p is
T_xfix and the window does not depend on T_ext.

With T_xfix = 19.012 clocks, LATENCY = 10, M = 97 and d_P = 5.512, λ_min is
L_r plus 120.5 clocks (1.506 µs), 1.554 to 1.566 µs. The table gives the window
common to every L_r in that range, at both ends of the f_rev range and at
150 and 200 kHz.

===========================================  ======================  ======================
Figure                                       λ                       λ in turns
===========================================  ======================  ======================
λ_min                                        1.554 to 1.566 µs
window at 148 kHz                            1.566 to 8.311 µs       0.232 to 1.230
window at 150 kHz                            1.566 to 8.221 µs       0.235 to 1.233
window at 200 kHz                            1.566 to 6.554 µs       0.313 to 1.311
window at 202 kHz                            1.566 to 6.504 µs       0.316 to 1.314
flag start that survives one lost word,      2.566 to 8.221 µs       0.385 to 1.233
150 kHz
flag start that survives one lost word,      2.566 to 6.504 µs       0.518 to 1.314
202 kHz
===========================================  ======================  ======================

The figures are the same for every T_ext from 0 to 255.996 clocks. A
flagged word lost to a CRC error moves the first flagged word that the board
reads 1 µs later, so the switch stays on turn N if the second flagged word
also lies inside the window. A harmonic register write that holds the read
adds up to 25 ns to L_r and moves λ_min by as much. Where the probe path is
shorter than T_ext (d_p < T_ext), the whole window moves later by
T_ext − d_p. The prediction's error, below 0.1 clocks, moves the ends of the
window by less than 1.3 ns.

Probe path to the mixer
-----------------------

A sample mixed in launch clock c meets the common phase P(c − 6), and the
oscillator's time line puts P(c) at the starting edge of clock c. The probe
delay d_P is therefore the time from a frame's first bit at the ADC pins to
the start of the clock in which its sample is launched, less 6 clocks. The
top-level testbench traces one sample on the real ``otfb_top`` at its board
delay of 6.1 ns (``tb/top/trace/run``):

=======================================================  ========  ==========
Stage                                                    ns        Clocks
=======================================================  ========  ==========
First bit to the adc_sclk edge that publishes the        23.2
IDDR71B word (the seventh bit's edge)
Fabric word register                                     25.0
FIFO write                                               25.0
Pointer through two dsp flops, and the wait for the      45.7
following word, seen in a clock with ``phase`` = 2
Wait for the next decision clock (``phase``\[0\] = 1)    12.5
Output register, ``adc_valid`` in a launch clock         12.5
ADC pins to the start of the clock with ``adc_valid``    143.9     11.512
Launch of the sample, in the same clock                  0         0
Mixing phase P(c − 6)                                              −6
d_P                                                                5.512
=======================================================  ========  ==========

The crossing decides in clocks with ``phase``\[0\] = 1, so ``adc_valid`` always
falls in a launch clock and no sample waits for its launch. The ADC section's
table gives 131.4 ns at 6.1 ns, because its board delays run from a falling
reference edge. The same trace at 18.6 ns from a rising edge gives 131.4 ns,
with the decision in the clock in which the following word is seen. Every
top-level scenario that sets TAG_OFFSET by the rule checks d_P against its
own ADC latency. The remodulating
side gives the rest of T_xfix. A code at ``dac_code`` in clock n carries
P(n − 10) plus the advance (channel section), and the pair of a bus leaves
the dual DAC at the edge that latches its odd word, 3.5 clocks after the
start of clock n (the even word is latched at 2.5). So

  T_xfix = d_P + 10 + 3.5 = 19.012 clocks,

which is ``CARRIER_DELAY`` (0x1303) as the one-turn carrier phase check set
it. On a board the ADC latency and with it d_P change with the board delay
(d_P is 4.800 clocks at 15 ns in the testbench). The remodulating side does
not, so d_P and T_xfix move together.

An earlier account gave 6.5 to 7.5 clocks. It took 12.5 clocks to
``adc_valid`` from the testbench's 156.4 ns, which runs to the dsp edge that
samples the word at the end of the clock with ``adc_valid``, and it added up
to one clock for a launch wait that does not occur. The direct path table of
the budgets section split the same clock the other way (2.5 clocks from
``dac_code`` to the pins), so its total was right. The testbench's drive
carrier had shown the board switching 1.5 clocks late with 7, which is the
same clock and a half.

Setting TAG_OFFSET
------------------

The tag lock puts grid sample 0 in the bundle at port clock
E + 2 + TAG_OFFSET + LATENCY, where E is the first clock that samples the tag
high, on average 0.5 clocks after the tag edge (timing engine section). For
t_s to meet the switch at the mixer you need

  TAG_OFFSET = d_p + d_P + 63 − 2.5 − LATENCY = d_p + 66.012 − LATENCY clocks,

which is d_p + 56.012 with LATENCY = 10, rounded to the nearest clock, so
d_p + 56 for a whole number of clocks. With d_p = T_ext = 3.2 µs (256 clocks)
this is 312 clocks, inside the limit of 390. On a board you measure the
setting with test switches (TAG_OFFSET procedure section).

Oscillators
-----------

Let INC₁ and INC₂ be the increments of the old and new harmonic for the link
word in force, and ΔINC = INC₂ − INC₁. The demodulating phase is the
integral of the increment about t_s. A launch in port clock c adds

* INC₁ if c + 2 ≤ t_s,
* INC₂ if c ≥ t_s,
* INC₁ + ΔINC·(1 − a) for the launch that straddles t_s, with a = (t_s − c)/2
  the part of its sample interval before t_s.

The remodulating oscillator must produce P(c + T_x), the demodulating phase
T_x later. Its carrier advance is therefore

* INC₁·T_x/2 while c + T_x ≤ t_s,
* INC₂·T_x/2 from the launch after the straddling one,
* INC₁·T_x/2 + ΔINC·(c + T_x − t_s)/2 for the launches in between (the
  ramp), the straddling launch included.

The ramp rises by ΔINC per launch and starts with the fraction
f₀ = (c₀ + T_x − t_s)/2 of the first ramp launch c₀. Launches lie two clocks
apart, so a = frac(X/2) and f₀ = frac((T_x − X)/2) for X taken on any launch
clock, and the engine forms both as soon as the turn is chosen.

Each channel's remodulator changes to the armed loop phase on the first
ramp launch. The residual phase of a cavity whose delay differs from the
shared T_ext grows with the carrier's step, so the new loop phase must hold
from the first launch whose carrier is above INC₁.

Word arithmetic
---------------

The arithmetic divides once per word for an increment per unit harmonic and
forms both harmonics from it by short shift-and-add passes, so the second
harmonic costs no second division. With F = bits 29 to 0 of the word, G = 7
guard bits, T_x as above (17-bit Q8.8 sum) and all divisions rounded down:

=========  ===============================================  ===============================
Value      Exact formula                                    Format
=========  ===============================================  ===============================
u          F·2¹¹⁺ᴳ / 78125                                   2⁻³⁹ turns per sample, 32 bits
w          u·T_x / 2⁹                                        2⁻³⁹ turns, 40 bits
INC_h      h·u / 2ᴳ, modulo 2³²                              2⁻³² turns per sample
ADV_h      h·w / 2ᴳ, modulo 2³²                              2⁻³² turns
=========  ===============================================  ===============================

Each word forms INC and ADV for the harmonic in force and for HARMONIC_NEXT
(or for h again when nothing is armed), with 7-bit passes over h. INC_h lies
within one LSB below the first release's ⌊h·F·2¹¹/78125⌋, because u's
truncation costs at most h·2⁻ᴳ < 0.61 LSB. The other values (T_g, R, D, L)
keep the first release's formulas. All results must take effect within 80
clocks of the word being read, the spacing of words at the fastest word rate.

The straddle and the ramp start use a and f₀ to 12 bits, and the products
ΔINC·(1 − a) and ΔINC·f₀ are formed with ΔINC of the word in force when the
turn is chosen. The ramp then steps by ΔINC as the switch sequence of the
timing engine section states. Against the integral of the exact increments about the
predicted t_s, each launch's step and carrier advance are then exact to
2⁻¹¹·\|ΔINC\| plus the first release's rounding and the change of ΔINC during
the ramp, about 0.03° at Δh = 47. The timing engine section states the bound
that its test applies.

Comb and return resampler across the switch
-------------------------------------------

The comb's history was demodulated at the old harmonic, and expressed at the
new one it differs by a phase that ramps by Δh turns across the turn, so the
comb restarts at every switch. Let S₀ be the history index of the switch
turn's grid sample 0.

* For the 64 grid samples S₀ to S₀ + 63 the recursion reads zero in place of
  y[n − 64]. The timing engine marks their fires with ``restart``.
* The return resampler outputs zero for every output instant whose window
  (``out_base`` − 2 to ``out_base`` + 3) holds a history index from S₀ − 64
  to S₀ − 1, the turn mixed just before t_s. The timing engine marks those
  output instants with ``out_zero``.

Data older than S₀ − 64 is remodulated before t_s at the old harmonic, and
data from S₀ on after it at the new one, so only these windows would mix the
two. The direct path runs on throughout.

The comb path therefore contributes nothing for about one turn and five grid
samples, starting when the return resampler's window first reaches S₀ − 64,
which is close to the ramp start. It then rebuilds as after a dsp reset that
cleared the turn buffer at S₀: the first turn out of the comb is b·x and
each later turn adds a·y of the turn before. The bit-exact model reproduces
this transient.

Timing bundle
-------------

The bundle gains three bits, and its two carrier words share one field,
which saves 32 of its 122 bits in every copy of the fan-out tree.

==============  ==================================================================
Field           Value in port clock c
==============  ==================================================================
``increment``   in a launch clock (``phase``\[0\] = 0) the step of that launch; in
                the other clocks the carrier advance of the launch in clock c + 1
``restart``     with ``grid_fire``: the sample is one of S₀ to S₀ + 63
``out_zero``    with ``out_strobe``: the output instant is to be zero
``bank``        the loop phase bank in force, flipped in the clock before the
                first ramp launch
==============  ==================================================================

The remodulator loads its offset on every clock from ``increment`` and the
loop phase of the bank, and a launch uses the offset of the clock before, so
it sees the advance. The oscillator is unchanged.

Post-mortem record
------------------

The trip record gains three fields beside P, X and L.

=====  =======  ==================================================================
Name   Width    Content
=====  =======  ==================================================================
H      7 bits   harmonic number in force when the store froze
N      16 bits  TURN_COUNT of the turn of the newest word whose index is a multiple
                of 64, taken when that word is written
S      16 bits  turn count of the last switch, 0 if none since the dsp reset
=====  =======  ==================================================================

A turn start found as in the post-mortem section that lies k turn starts
before the newest one has the turn count N − k. Turns whose count is at
least S (in modulo-2¹⁶ order) were taken at H, earlier ones at the harmonic
before the switch, which you know from your own arm.

Requests that meet
------------------

==================================================  =================================================
Requests                                            Outcome
==================================================  =================================================
HARMONIC_NEXT write and the first flagged word      if the write is executed before the clock on which
                                                    the word is read, the switch commits; otherwise
                                                    the word finds nothing armed, the harmonic fault
                                                    rises, and the arm stays until you cancel it
Cancel and the first flagged word                   a cancel executed before the clock on which the
                                                    word is read is accepted and the word then causes
                                                    a harmonic fault; after it the cancel is refused
                                                    and the switch runs
Cancel and the switch itself                        refused; the switch completes
HARMONIC_NEXT write during the switch               refused while armed or committed; accepted after
                                                    the switch clears armed
HARMONIC write and a clear of the trip              the trip level on the decode clock decides; a
                                                    write that sees the trip still high is accepted
LOOP_PHASE or LOOP_PHASE_NEXT write while armed     refused, so the bank that flips is the one that
                                                    was armed
Flagged word during a trip                          the switch runs; the drives stay at mid-scale
dsp reset with a switch armed or committed          the switch is cleared and does not happen; the
                                                    reset trips
Flagged word lost to a CRC error                    the next flagged word is the first; the switch
                                                    turn holds while it lies inside the lead window
TAG_OFFSET or EXTERNAL_DELAY write while armed      refused while armed or committed, so the labels
                                                    and T_x of the switch stay as they were at the
                                                    arm; accepted after the switch clears armed
HARMONIC_NEXT write before the grid has settled     refused; accepted from the clock on which
                                                    HARMONIC_STATUS bit 5 is set
First flagged word before the grid has settled      harmonic fault, and nothing commits
Missed or bad tag while armed or committed          tag fault and trip; no relabel, the switch stays
                                                    armed, and a committed switch completes on the
                                                    turn that it chose
==================================================  =================================================

Verification
------------

``tb/unit/harmonic/run`` tests the change from this section and the timing
engine section alone, with expectations computed from their formulas in
exact integer or floating-point arithmetic and not from the C++ model. It
builds two Verilator benches: ``timing_engine`` on its own, driven at its
ports with the top level's ``FIXED_DELAY`` and ``CARRIER_DELAY``, and
``register_file`` with ``timing_engine`` and the two-flop trip synchronizer
of the top level, driven through the request port with eth_tx, dsp and
guard clocks of their own. Both run in about 10 seconds after a build of
about 20 seconds.

Link words are 100 link clocks apart, 80 dsp clocks at the nominal rates.
The crossing shows a word two to three dsp clocks after the link edge that
writes it, so two words can reach the engine 79 clocks apart. The word
arithmetic runs therefore space 6000 words 79 or 80 clocks apart at random,
0.9945 µs on average, which is faster than a link clock 150 ppm fast
(79.988 clocks). F is drawn over the whole link range, h and the armed h
over 30 to 77, and T_ext over the whole EXTERNAL_DELAY field, 0 to 255.996
clocks. Harmonic writes and arms, with ``hold`` on their two clocks, and
T_ext changes fall between words.

=====================================  ==========================================================
Check                                  Requirement
=====================================  ==========================================================
Word schedule                          every word read on the clock it arrives, its INC and ADV
                                       in force before the next word is read
Carrier words                          INC_h = h·u/2⁷ in every launch clock and ADV_h = h·w/2⁷
                                       in every other clock, exactly, on the schedule of the
                                       timing engine section; INC_h within one LSB below the
                                       first release and from 0 to h/128 + 1 LSB below
                                       h·f_rev·2³²/40 MHz
Switch instant                         t_s from the straddling step (c_s + 2a) within 0.01 clocks
                                       of c + φ − 63 of the switch turn's sample 0 at 200 kHz/s,
                                       the bound of the timing engine section
Switch turn                            the first sample 0 whose X on the read clock meets
                                       X ≥ T_x + M, either turn where a sample 0 lies within
                                       twice the switch instant's bound of T_x + M
Carrier across the switch              INC₁ before the straddle, ADV₁ before the ramp, the ramp
                                       from the first-step fraction and the straddle within the
                                       accuracy bound of the timing engine section, INC₂ and ADV₂
                                       after it
Bank, restart and zeroing              one ``bank`` flip, in the clock before the first ramp
                                       launch; ``restart`` on exactly the fires S₀ to S₀ + 63;
                                       ``out_zero`` on exactly the strobes whose window meets
                                       S₀ − 64 to S₀ − 1, over the whole run
Write rules                            every row of the write rules, each refusal with
                                       error-refused, the refused bit and no other change
Status and turn counts                 armed, committed, done, refused and fault; TURN_COUNT
                                       against the label-0 fires in the bundle, from 0 after a
                                       dsp reset; the turn count of each switch
Requests that meet                     an arm or a cancel executed from 6 clocks before to 5
                                       clocks after the read of the first flagged word
Resets                                 a dsp reset clears an armed switch, both banks and the
                                       bank bit, and a flag period that runs through it is
                                       ignored
=====================================  ==========================================================

The switch runs lock the grid to tags from a machine whose revolution
frequency ramps at 200 kHz/s, and send words of that frequency at a link
100 ppm fast. Seven segments at the real rate start between 148.3 and
201.5 kHz, two of them ramping down, with T_ext of 0, 224, 240 and 255.996
clocks and two drawn at random. Each arms and switches six or eight times,
and places the first flagged word so that X on its read clock lies 0.25, 1
or 2.5 clocks on either side of T_x + M, or anywhere. Two more segments ramp
at 2 MHz/s, with the bound scaled to 0.1 clocks.

=================================  ===================================================
Result                             Value
=================================  ===================================================
Word arithmetic                    INC and ADV exact on all 477,396 clocks, results
                                   in force 57 clocks after the read at most
INC against h·f_rev·2³²/40 MHz     up to 1.56 LSB below (bound h/128 + 1, 1.60 at
                                   h = 77)
Switches at 200 kHz/s              52, of which 28 on the sample 0 after the next one,
                                   8 on the third and 42 with a sample 0 within
                                   3 clocks of T_x + M
t_s error at 200 kHz/s             0.0062 clocks at most (bound 0.01)
Straddle and ramp against the      0.083° and 0.021° at most
true t_s
Switch turn                        by the rule in all 68 switches
Switches at 2 MHz/s                16, t_s error 0.046 clocks at most (bound 0.1)
Register path                      42 checks pass; of 24 meeting requests, 8 arms and
                                   7 cancels were executed before the read
=================================  ===================================================

The 8 switches on the third sample 0 are those whose next sample 0 fired
within 40 clocks after the read, at 195, 199.5 and 201.5 kHz with T_ext of
224 to 255.996 clocks. The turn choice that the timing engine had before,
which compared X − 65 with T_x + M on the read clock and otherwise waited for
a single fire labelled 0, failed this check in 10 of 52 switches, one turn
early, with X from 0.02 to 2.92 clocks below the rule.

INC_h = h·u/2⁷ lies up to h/128 + 1 LSB below h·f_rev·2³²/40 MHz, as the
timing engine section states, and stays within one LSB below the first
release's, which this section requires. The test's first version checked
1 LSB against the ideal increment, a figure that no section states, and
43,603 of 238,666 launch clocks missed it. A phase step of 0.6 LSB is
1.4·10⁻¹⁰ turns.

Each check was seen to fail: ``run --plants`` builds 75 copies of the RTL,
each with one fault, among them a dropped straddle, a zeroing window one
sample wide of S₀ − 1, a restart one fire short, a bank flip one clock late,
a ramp without its first-step fraction, a cancel accepted after the commit,
a HARMONIC_NEXT range of 30 to 78 and a hold without its decode clock.
Eleven of them belong to the switch rules: a settled bit that a re-arm or a
reset keeps or that any locked fire sets, a flag before the grid has settled
that commits or that raises no fault, a tag fault that disarms or that drops
the commit, a record that keeps h or follows the live record, a live
frequency off by one LSB and a judgement that is always good. A plant is
caught when its check fails more often than on the clean RTL. All 74 of the
first run were caught, and the 75th (a reset that sets the settled bit) was
run alone and caught. The bound against the ideal increment has no plant of
its own; the plants that change the arithmetic fail the exact check first.

Not run here: TURN_COUNT past 2¹⁶, the guard's fault bit and RF-off, the
link receiver and the lead window at the pins, a flagged word lost to a CRC
error, the post-mortem fields, and the comb and return resampler acting on
``restart`` and ``out_zero``. The register bench arms only after the lock
and three grid samples 0, and the switch runs of the engine bench lock for
200 turns first, so every switch in them is armed on a settled grid. The
refusal of TAG_OFFSET, EXTERNAL_DELAY and HARMONIC_NEXT by the register file
is checked by the register file's own test (register map, What was run).

Switch rules
~~~~~~~~~~~~

A third group of the engine bench (``engine_tb rules``, part of every run)
tests the settled grid, a flag before it, missed and bad tags during a
switch and the switch records. It drives the engine's requests directly, so
it can arm before the grid has settled, which the register file refuses.

=====================================  ==========================================================
Check                                  Requirement
=====================================  ==========================================================
Settled                                from each lock start (two resets and ten re-arms) low until
                                       the clock after the first core fire labelled 0 at or after
                                       two clocks past the delayed tag, found at the ports as the
                                       bundle fire labelled 0 LATENCY clocks later, with the
                                       delayed tag three clocks before ``tag_fault`` falls; high
                                       from then until the re-arm, low from the second clock after
                                       the offset changes, and low from a dsp reset that comes
                                       with the grid settled
Flag before the grid has settled       a first flagged word read while ``settled`` is low raises
                                       ``harmonic_fault`` in the next clock and leaves the arm
                                       set, with nothing committed and nothing done; the arm
                                       switches on the next flag once the grid has settled, and
                                       a flag after it commits
Missed or bad tag                      switches with the tag after the flagged word dropped or
                                       moved four and a half grid samples early, and with a tag
                                       dropped while armed and the tag fault seen before the
                                       flag: the tag fault rises, the labels count on by one, the
                                       arm and the commit stay set up to the switch, and every
                                       check of the switch runs above holds, the turn by the rule
                                       included
Switch records                         on every clock both harmonics of ``live_record`` are h in
                                       force and its frequency is ``status.frequency``;
                                       ``switch_record`` takes ``live_record`` with h₂ on the
                                       clock on which h takes h₂, holds it until the next switch
                                       and reads zero before the first; ``lock_good`` falls after
                                       a bad tag
=====================================  ==========================================================

The settled runs flag the first word after each relabel, and 8 of the 10
were read before the grid had settled. The three switch runs (150 kHz with a
missed tag, 175 kHz with a bad tag and T_ext of 224 clocks, 190 kHz ramping
down with a missed tag while armed) switch 12 times, with a t_s error of
0.0024 clocks at most. At commit 7ac83a8 the engine bench ends with
``harmonic engine: 50 passed, 0 failed`` and the unit test with ``harmonic:
92 passed, 0 failed``. The values of ``lock_error`` and ``trim`` are
compared with the C++ model by the timing engine's own test but are not
checked against their definitions here.

Differences from the architecture
---------------------------------

* The architecture puts the switch at the first grid sample 0 far enough
  after the first flagged word. The engine takes the first one whose ramp
  start lies LATENCY + M clocks after the word's read, because the ramp start
  moves with T_x while the probe's switch moves with d_p. With d_p = T_ext
  the lead window is then the same for every T_ext. A rule that counted from
  the previous sample 0 instead would leave a window common to all T_ext and
  f_rev narrower than the spacing of link words.
* The increment and the carrier advance share one bundle field, because the
  oscillator reads the increment only in launch clocks and the remodulator's
  launch reads the advance of the clock before. The saving pays for the
  flip-flops that the switch adds to the timing engine.
* The harmonic fault is bit 8 of the fault registers, because bits 0 to 7
  were taken.
* The trip record carries the turn count of the newest turn beside that of
  the switch, because the switch's turn count alone does not place it among
  the stored turns.
* The architecture counts the grid as settled from the first sample labelled
  0 after the relabel. The engine takes the first such fire on its core time
  line, where the relabel takes effect two clocks after the delayed tag. A
  sample 0 that fired before that clock does not count, even though the
  bundle shows it with label 0 up to seven clocks later, because the
  prediction of that sample was formed from the old labels. The grid then
  settles one turn after the lock instead of with it.
* TAG_OFFSET and EXTERNAL_DELAY join the write rules of the harmonic
  registers for their refusal only. An accepted write of either is executed
  on the clock on which it is decided, holds no link word and leaves the
  refused bit as it is, because nothing that a commit reads can change
  between its decision and its execution, and the refused bit keeps
  reporting the outcome of the last write to the harmonic registers
  themselves.
* A first flagged word before the grid has settled is a harmonic fault even
  when a switch is armed. Through the register file this cannot happen,
  because an arm is refused before the grid has settled and a change of
  TAG_OFFSET is refused while armed, but the engine applies the rule to its
  own port as well.
* The architecture asks for e in the switch record to be shifted and
  saturated. e stays within 26 clocks of zero, well inside the ±128 clocks
  that 32 bits of 2⁻²⁴ clocks hold, so the engine shifts without a saturation
  stage (timing engine section, Switch record).

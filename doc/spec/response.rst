Loop response measurement
=========================

To close a loop you must know the path outside the FPGA, from the DAC pins
through the amplifier, the cavity and the probe cable back to the ADC pins.
EXTERNAL_DELAY must equal its delay, each channel's LOOP_PHASE must cancel
its phase at the carrier, and the gains must leave margin against the
cavity's resonance. The response unit (``rtl/response_unit.sv``) measures
that path with the board in place. It adds a tone at a baseband frequency
f_x to one channel's loop drive, so the tone leaves the DAC at h·f_rev + f_x,
and it correlates the demodulated probe of a detection channel, and the
excited channel's own loop drive, with the same tone. The host client
(client section) steps f_x across the processed band, fits a model of the
path and proposes EXTERNAL_DELAY and every channel's LOOP_PHASE.

The unit sits in the dsp domain beside the timing engine. Its settings and
result are registers of block 1, so it adds no clock crossing.

Excitation
----------

The generator is a second instance of ``oscillator``, with its own cosine
table in one DP16KD and its Taylor multiplier. It runs on the launch clocks
of its own copy of the timing bundle, in which ``increment`` is replaced by
the EXCITATION_FREQUENCY setting F and the offset is zero, so its phase
θ steps by F at every launch:

  θ(L) = θ(L − 2) + F

for consecutive launch clocks L. θ is cleared by a dsp reset, and a change
of F changes the frequency from the next launch on, with no phase step. The
baseband frequency of the tone is

  f_x = F · 40 MHz / 2³²   (9.31 mHz per step)

with F read as a signed 32-bit number. Writes with \|F\| above 107,374,182
(1.0 MHz) are refused.

The unit tone u(L) = c + j·s is the oscillator's corrected cosine and sine
for θ(L), amplitude 131,071. The tone added to the loop drive is

  x_I = (a·c + 2¹⁶) >>> 17
  x_Q = (a·s + 2¹⁶) >>> 17

with a the EXCITATION_AMPLITUDE setting, 0 to 16,384. One MULT18X18D forms
both products. At a = 16,384 the tone's amplitude is 16,384 in the
remodulator's 18-bit sum, which leaves the DAC at 16,384·131,071/2²⁰ = 2,048
codes, a quarter of the DAC's full scale. A write whose bits 14:0 exceed
16,384 is refused. Bits above 14 are ignored.

The generator runs from the dsp reset on, whether the tone is on or not. The
tone words reach the eight remodulators through a registered fan-out of a
fixed number of stages, in which each channel's copy carries an enable that
is set only for the excited channel and only while the tone is on. The
generator's bundle copy leads the channels' copies by the generator's and the
fan-out's latency, so every channel's launch L adds x(L), formed from θ(L),
and the tone reaches each channel on its launch clock.

Sum
---

The remodulator's saturating sum (channel section) gains a third term. In a
launch clock L of channel c

  s = sat18(comb + direct + x(L))   when the tone is enabled for c
  s = sat18(comb + direct)          otherwise

per component, computed at 20 bits and saturated once. With the tone off
every channel's sum, and so every DAC word, is that of release 2.1. The tone
therefore passes the carrier advance, the loop phase, the DAC's saturation
and the protection exactly as the loop's own drive does. The loop drive
before the tone,

  A(L) = sat18(comb + direct),

is the drive that the second accumulator takes. A launch of the excited
channel counts as saturated when s saturated in either component or the
DAC code that the launch gives lies outside the 14-bit range.

Detection
---------

Two complex accumulators work on the unit tone u. Neither rounds.

* The detection accumulator takes the detection channel's decimator output
  Y (20 MS/s) and sums Y·conj(u(L_Y)), where L_Y is the launch clock a fixed
  number of clocks d_Y before the clock in which the decimator presents Y:

    S_Y,I += Y_I·c + Y_Q·s
    S_Y,Q += Y_Q·c − Y_I·s

* The drive accumulator takes the excited channel's A(L) at every launch and
  sums A(L)·conj(u(L)), with the very u whose scaled copy x(L) was added to
  that launch's sum:

    S_A,I += A_I·c + A_Q·s
    S_A,Q += A_Q·c − A_I·s

Each product term is at most 2¹⁸·131,071 in magnitude, so 2²² terms of the
detection sum need 58 bits and 2²³ terms of the drive sum 59 bits. Both are
held in 64 bits and never overflow. Three MULT18X18D, time-shared, form the
products, one for the detection sum (four products in four clocks) and two
for the drive sum (four products in two clocks).

The excited channel (EXCITATION_CONTROL) and the detection channel
(RESPONSE_SETUP) are set apart, so exciting channel k and detecting channel j
shows coupling between cavities and swapped cables. The detection channel's
decimator output and the excited channel's drive reach the unit through
registered selections of a fixed number of stages.

Measurement
-----------

You set f_x, the amplitude, the channels, a settle count and the window
length N = 2^k detection samples (k from 8 to 22, 12.8 µs to 0.21 s), and
start. The unit is in one of four states:

=====  ============  ===========================================================
State  Name          Meaning
=====  ============  ===========================================================
0      IDLE          after a dsp reset or an abort, the result reads zero
1      SETTLING      started, counting the settle count of detection samples
2      ACCUMULATING  summing N detection samples and 2N drive samples
3      DONE          the result is frozen until the next start or abort
=====  ============  ===========================================================

A start clears the result and enters SETTLING. The unit counts detection
samples of the detection channel as they reach it, and after the settle
count it accumulates the next N of them in S_Y. The drive accumulator takes
the 2N launches from the launch L_Y of the first accumulated detection sample
on, so both sums cover the same 4N clocks. When the last drive sample is in,
the unit enters DONE. Each accumulator keeps its own count, N and 2N, and the
host divides each sum by its own count.

The result holds:

* S_Y and S_A, 64 bits per component;
* the detection count and the drive count;
* the number of saturated launches of the excited channel in the window;
* the harmonic number in force and the last accepted f_rev word (FREQUENCY)
  in the clock of the first and of the last accumulated detection sample;
* a flag that the drives were tripped, and a flag that the harmonic number
  in force changed, in any clock from the start to DONE.

The excitation is off after power-on and after every dsp reset. The tone's
on bit is cleared in every dsp clock in which the drives are tripped (the
trip level through its two flops, as the harmonic write rules use it), so a
trip switches the tone off and a clear never switches it back on. You turn it
on again with a write once the trip has been cleared.

A dsp reset clears the unit, every setting of this section and the result.

Ports
-----

``response_unit`` sits beside the timing engine and reaches every channel
through registered fan-outs and selections. The channel and the remodulator
gain the ports in the second and third table. A clock L is a launch clock of
the channels and t the clock in which a channel's decimator presents a word.

=====================  ===  ======================  ============================================
Port                   Dir  Type                    Function
=====================  ===  ======================  ============================================
``clk``, ``rst``       in   1                       dsp clock and reset
``settings``           in   ``response_config_t``   F, a, tone on, excited and detection
                                                    channels, k and the settle count, from the
                                                    register file
``request``            in   ``response_request_t``  ``start`` and ``abort``, one-clock strobes
``drives_tripped``     in   1                       trip level through its two flops
``harmonic``           in   7                       h in force (``harmonic_status.harmonic``)
``frequency``          in   32                      last accepted f_rev word (FREQUENCY)
``tone``               out  ``tone_t`` × 8          per channel, x(L) in clock L, ``enable``
                                                    set for the excited channel while the tone
                                                    is on
``drive_select``       out  8                       one-hot, the excited channel
``detect_select``      out  8                       one-hot, the detection channel
``detected``           in   ``iq_t`` × 8            each channel's gated decimator output
``drive``              in   ``iq_t`` × 8            each channel's gated drive A
``saturated``          in   8                       each channel's gated saturation flag
``result``             out  ``response_result_t``   state, flags, sums, counts, h and FREQUENCY
                                                    at the first and last sample
=====================  ===  ======================  ============================================

The channel passes ``tone`` to its remodulator and gates its three outputs
with the select bits in one register each, so a channel that is not
selected gives zero words with ``valid`` low. The unit ORs the eight
channels in two registered stages.

===================  ===  ============  ==============================================
Channel port         Dir  Type          Function
===================  ===  ============  ==============================================
``tone``             in   ``tone_t``    to the remodulator
``drive_select``     in   1             the channel is the excited channel
``detect_select``    in   1             the channel is the detection channel
``drive``            out  ``iq_t``      A(L) in clock L + 2 with ``valid``, if selected
``drive_saturated``  out  1             flag of launch L in clock L + 5, if selected
``detected``         out  ``iq_t``      the decimator's word of clock t in clock t + 1,
                                        if selected
===================  ===  ============  ==============================================

=================  ===  ============  ================================================
Remodulator port   Dir  Type          Function
=================  ===  ============  ================================================
``tone``           in   ``tone_t``    x(L), added in launch clock L when ``enable``
``drive``          out  ``iq_t``      A(L) in clock L + 1 with ``valid``
``saturated``      out  1             flag of launch L in clock L + 4, with
                                      ``dac_valid``
=================  ===  ============  ================================================

The result's state uses ``response_state_t`` (``RESPONSE_IDLE`` to
``RESPONSE_DONE``, the numbers of the table above), and each 64-bit sum is a
signed field of its own (``detect_i``, ``detect_q``, ``drive_i``,
``drive_q``).

Pipeline
--------

Clocks are counted as in the channel section. L is a launch clock of the
channels, t the clock in which the detection channel's decimator presents
Y (``out.valid``, a clock with ``timing.phase`` = 1), and w the first clock
in which the register file's port shows a new setting, the clock after the
access that wrote it.

The generator counts the clock phase from the dsp reset as the timing bundle
does, and it leads the channels by 12 clocks, so its launch clocks are the
channels' launch clocks. The tone x(L) leaves the generator's launch L − 12
through these registers:

===========================================  ========
Stage                                        Clock
===========================================  ========
generator launch, θ(L) registered            L − 12
cosine, sine at the oscillator's output      L − 5, L − 4
a·c and a·s products                         L − 4, L − 3
x_I rounded                                  L − 3
tone word (source)                           L − 2
fan-out, two copies                          L − 1
fan-out, eight leaves with their enables     L
===========================================  ========

The remodulator adds the leaf's word in launch clock L. A change of a setting
at the port in clock w first takes effect as follows:

============================  ===========================================================
Setting                       First launch
============================  ===========================================================
F                             θ(L) = θ(L − 2) + F with F at the port in clock L − 15, so
                              the first step with the new F is in the first launch
                              L ≥ w + 15
a                             x_I(L) takes a from clock L − 6 and x_Q(L) from clock L − 5,
                              so both components use the new a from the first launch
                              L ≥ w + 6
tone on, excited channel      enables and ``drive_select`` from the first launch L ≥ w + 3
detection channel             ``detect_select`` from clock w + 3
============================  ===========================================================

The detection accumulator takes Y with u(L_Y), and

  d_Y = 1, L_Y = t − 1.

The selections and the unit's captures run as follows. Each sum adds its low
word in one clock and its high word with the carry of the low word in the
next, so a sum is exact one clock after its last product.

==============================================  ==========================  ==============
Stage                                           Detection (Y of clock t)    Drive (A(L))
==============================================  ==========================  ==============
remodulator's ``drive`` register                --                          L + 1
channel's gating register                       t + 1                       L + 2
first OR stage (four channels each)             t + 2                       L + 3
second OR stage, captured at the clock's end    t + 3                       L + 4
products                                        t + 6 to t + 9              L + 7, L + 8
sum exact                                       t + 11                      L + 10
==============================================  ==========================  ==============

The second OR stage is captured with u(t − 1) for the detection sum and
u(L) for the drive sum. The products are I·c, Q·s, Q·c and I·(−s) in four
clocks for the detection sum, and I·c with Q·c, then Q·s with I·(−s), for
the drive sum.

A start strobe in clock a (the clock after the access) enters SETTLING in
clock a + 1. In SETTLING the unit counts the Y that reach the second OR
stage. The Y that arrives there after the settle count is the first
accumulated sample, with t₁ its decimator clock, and it moves the unit to
ACCUMULATING. The drive accumulator takes the launches from
L_Y = t₁ − 1 on, whose A(L) reaches the second OR stage in the same clock
t₁ + 3, until it holds 2N of them. The saturation flag of launch L is formed
with its code and reaches the unit in clock L + 7 (remodulator L + 4,
channel L + 5, OR stages L + 6 and L + 7), where it is counted if the drive
accumulator took launch L. RESULT_HARMONIC and FREQUENCY_START/END record the
unit's ``harmonic`` and ``frequency`` inputs (h in force and FREQUENCY) in
clock t + 3 of the first and of the last accumulated detection sample. The
unit enters DONE in the ninth clock after the last capture of either
accumulator, when both counts are complete, so every sum and count is exact
and frozen in DONE. Bits 2 and 3 of RESPONSE_STATUS are set by a tripped
clock, or a clock whose h differs from the clock before, while the unit is
in SETTLING or ACCUMULATING.

Envelope delay T_ref
~~~~~~~~~~~~~~~~~~~~

T_ref runs from the sum's launch to the DAC word's time at the pins, plus
from the ADC sample instant at the pins to the decimator output with its
group delay, less d_Y. Each part starts at the beginning of a clock, as the
budgets section counts them:

==========================================================  =========
Part                                                        Clocks
==========================================================  =========
launch clock L to ``dac_code`` (remodulator)                4
``dac_code`` to the edge that latches the odd word          3.5
ADC pins to the start of the demodulator's launch clock     11.512
launch to the Q word (demodulator)                          4
Q word of a kept sample to the decimator's output           7
decimator group delay                                       30
less d_Y                                                    −1
T_ref                                                       59.012
==========================================================  =========

T_ref is therefore 59.012 clocks, 737.65 ns. The ADC part is the testbench's
143.9 ns from the pins to the start of the clock with ``adc_valid`` (the ADC
section). The README's 156.400 ns is the same path measured to the dsp edge
that ends that clock, 12.5 ns later. As with d_P in the harmonic change
section, the ADC part moves with the board delay by up to one word (25 ns),
so you take it from the ADC crossing's latency of your board. The converters'
own pipelines belong to the outside path, like the DAC's hold.

..  The interface document includes the response registers from here.

Registers
---------

All registers are in block 1 and cleared by a dsp reset.

=======  ====================  ======  =====  ===========================================
Address  Name                  Access  Reset  Contents
=======  ====================  ======  =====  ===========================================
0x1020   EXCITATION_FREQUENCY  RW      0      [31:0] F, signed, f_x = F·40 MHz/2³²,
                                              \|F\| at most 107,374,182
0x1021   EXCITATION_AMPLITUDE  RW      0      [14:0] a, at most 16,384. A write
                                              whose bits 14:0 exceed 16,384 is
                                              refused. Bits above 14 are ignored.
0x1022   EXCITATION_CONTROL    RW      0      [0] tone on, [6:4] excited channel
0x1023   RESPONSE_SETUP        RW      0      [2:0] detection channel, [12:8] k,
                                              8 to 22 (reads 0 after a reset)
0x1024   RESPONSE_SETTLE       RW      0      [23:0] settle count, detection samples
0x1025   RESPONSE_CONTROL      W       --     [0] start, [1] abort
0x1026   RESPONSE_STATUS       R       0      [1:0] state, [2] tripped in the window,
                                              [3] harmonic changed in the window,
                                              [4] tone on, [5] refused
0x1028   DETECT_COUNT          R       0      [23:0] detection samples accumulated
0x1029   DRIVE_COUNT           R       0      [23:0] drive samples accumulated
0x102A   SATURATED             R       0      [23:0] saturated launches in the window
0x102B   RESULT_HARMONIC       R       0      [6:0] h at the first sample, [14:8] h at
                                              the last
0x102C   FREQUENCY_START       R       0      [31:0] FREQUENCY at the first sample
0x102D   FREQUENCY_END         R       0      [31:0] FREQUENCY at the last sample
0x1030   DETECT_I_LOW          R       0      S_Y,I bits 31:0
0x1031   DETECT_I_HIGH         R       0      S_Y,I bits 63:32
0x1032   DETECT_Q_LOW          R       0      S_Y,Q bits 31:0
0x1033   DETECT_Q_HIGH         R       0      S_Y,Q bits 63:32
0x1034   DRIVE_I_LOW           R       0      S_A,I bits 31:0
0x1035   DRIVE_I_HIGH          R       0      S_A,I bits 63:32
0x1036   DRIVE_Q_LOW           R       0      S_A,Q bits 31:0
0x1037   DRIVE_Q_HIGH          R       0      S_A,Q bits 63:32
=======  ====================  ======  =====  ===========================================

A write that sets a bit outside the fields above changes nothing beyond the
fields. A RESPONSE_SETUP write with k outside 8 to 22 is refused.
RESPONSE_CONTROL with both bits set is an abort, and with neither bit set it
is accepted and does nothing. Bit 5 of
RESPONSE_STATUS is set by a refused write to any register of this section
and cleared by the next accepted one.

Frequency rule
--------------

Choose every f_x as a whole number m of 20 MHz/N, so that F = m·2^(31−k) is
exact, the tone makes whole turns in the window and a constant carrier in
the probe (f = 0) cancels in S_Y exactly. Never use m = 0, where the carrier
adds up instead, and never \|m\| below 4, so \|f_x\| is at least
4·20 MHz/N (312.5 kHz at k = 8, 19.5 kHz at k = 12, 1.2 kHz at k = 16). A
carrier that changes by a fraction ε within the window leaks ε/(2π·m) of its
amplitude into the sum. With a carrier up to 20 dB above the response and ε
up to 1 %, m ≥ 4 keeps the leak at or below 0.4 % of the response (0.23°).
Take the phase at the carrier itself from a fit across the band, never from
a point.

Requests that meet
------------------

The request port runs one access at a time, so these are the cases in which
a host access meets the unit's own state or the hardware:

* A start in IDLE or DONE with the tone on is accepted and starts a
  measurement. A start while SETTLING or ACCUMULATING is accepted and
  restarts it: the result is cleared and settling begins again. A start with
  the tone off, or while k still reads 0 after a dsp reset, is refused and
  nothing changes.
* An abort is accepted in every state. The unit enters IDLE and the result
  reads zero.
* A write to EXCITATION_FREQUENCY, EXCITATION_AMPLITUDE, EXCITATION_CONTROL,
  RESPONSE_SETUP or RESPONSE_SETTLE while SETTLING or ACCUMULATING is
  refused, and the measurement goes on. In IDLE and DONE it is accepted,
  and in DONE the frozen result stays. A new F therefore reaches the
  generator only between measurements, and the tone stays on across the
  change.
* A write with the tone on bit set is refused while the drives are tripped.
  The refusal is decided by the trip level of the clock on which the access
  runs.
* A trip during a measurement switches the tone off and sets bit 2, and the
  measurement runs on to DONE. The result then holds fewer excited samples
  than its counts say, which bit 2 tells you.
* A harmonic switch during a measurement sets bit 3, and the measurement
  runs on to DONE. The h and f_rev words at the first and last sample show
  which harmonic each end saw.
* A dsp reset in any state clears the unit, its settings and its result, and
  the trip that the reset raises keeps the tone off until you turn it on
  again.
* A read of a result register while SETTLING or ACCUMULATING returns the
  running value of that clock, so the words of a 64-bit sum can be torn.
  Read the result in DONE, where nothing changes it.

.. The interface document includes the response registers up to here.

Using the result
----------------

With u of amplitude U = 131,071 the tone in the sum is X = (a·U/2¹⁷)·e^{jθ}.
The means Ȳ = S_Y/N and Ā = S_A/2N are the detection and drive phasors
referred to the unit tone, each multiplied by U. With the loop open (every
gain zero, so A = 0) the path from the sum back to the decimator output is

  P(f_x) = Ȳ / (a·U²/2¹⁷)

and with the loop closed the same path is Ȳ/(Ā + a·U²/2¹⁷), while the loop
gain from the sum around the loop back to the sum is Ā/(Ā + a·U²/2¹⁷).

P contains the path outside the FPGA and, as a linear phase, the FPGA's own
envelope delay from the sum to the DAC pins and from the ADC pins to the
decimator output, less the offset d_Y between the two tone references. The
sum is T_ref:

  P(f_x) = H_d(h·f_rev + f_x) · e^{j(ψ + 2π·h·f_rev·T_ext)} · e^{−j2π·f_x·T_ref}

where H_d is the response of the outside path at the RF as the ADC samples
it, ψ the loop phase in force and T_ext the programmed external delay, whose
carrier advance the remodulating oscillator adds. The FPGA's own carrier
delays cancel through the rest of the carrier advance (timing section). With
T_ext equal to the outside path's delay τ_c and ψ equal to
−arg H_d(h·f_rev) − 2π·h·f_rev·T_ext, P is real and positive at f_x = 0.

H_d includes the images that the DAC's hold leaves and the ADC at 40 MS/s
folds back onto the carrier. For an outside path H_c(ν) (with
H_c(−ν) = conj H_c(ν)) and a DAC hold Z(ν) = e^{−jπν·25 ns}·sinc(ν·25 ns),

  H_d(ν) = Σ_m H_c(ν_m)·Z(ν_m)·e^{j2π·m·δ/25 ns},   ν_m = ν + m·40 MHz

where δ is the ADC's sample instant after the DAC word time, modulo 25 ns.
The images matter only where the outside path passes them, as a low-Q
resonator does: at Q = 5 and 10 MHz the first image lies about 32 dB below
the carrier.

The outside path starts at the DAC word's time, the rising edge at which the
odd word of a pair is latched, as in the one-turn definition. A DAC holds
each channel's word for 25 ns, so its hold delays the envelope by 12.5 ns,
and this is part of the outside path's delay that EXTERNAL_DELAY must hold.

Closing the loop
----------------

Once EXTERNAL_DELAY and the loop phases have been set from the measured
response, P is close to real and positive at the carrier, and the loop gain
around the comb and the direct path is

  L(f) = P(f)·( g_d·e^{−j2π·f·T_D} + b·z/(1 − a·z) ),  z = e^{−j2π·f/f_rev}

when f is measured from the carrier and the comb path's delay makes the loop
total one turn. At a revolution harmonic z = 1 and the comb contributes
b/(1 − a). Between the harmonics it contributes b/(1 + a). The loop is
closed for verification with

=================  ========  ==============================
Setting            Value     Register word
=================  ========  ==============================
comb feedback a    0.875     COMB_FEEDBACK 0x1C000
comb gain b        −0.375    COMB_GAIN 0x3A000
direct gain g_d    −0.125    DIRECT_GAIN 0x3E000
=================  ========  ==============================

so the loop gain at a harmonic is −3.125·P, which reduces the cavity's
response to a disturbance at that harmonic by 1/(1 + 3.125·\|P\|), 12.3 dB at
\|P\| = 1. The negative gains give negative feedback because the loop phases
make P positive at the carrier. For the comb alone the closed loop is stable
when \|a + b·P(f)\| < 1 at every f in the processed band, which for
\|P\| ≤ 1 holds while \|arg P\| stays below 98°. A resonator adds less than 90°
anywhere, and the direct term adds at most \|g_d·P\| = 0.125, so these gains
are stable for every outside path whose gain is at most 1 and whose delay
matches EXTERNAL_DELAY within the tolerated mismatch. The testbench checks
this claim on its plants (verification section).

Differences from the architecture
---------------------------------

* The architecture lets the increment change phase-continuously during a
  stepped sweep. Here every setting write is refused while a measurement
  runs, so F can change only between measurements, still with no phase
  step and with the tone on. A change inside a window would mix two
  frequencies in one sum.
* The architecture does not say what a start does with the tone off. It is
  refused, because the result would hold no excitation and could be taken
  for a measurement.
* The architecture switches the tone off at a trip. Here the on bit is held
  clear for as long as the drives are tripped, and a write that turns it on
  is refused meanwhile, so no tone can be armed during a trip and appear at
  the clear.
* The architecture gives the delay that EXTERNAL_DELAY must hold as that of
  the path from the DAC pins to the ADC pins. The DAC's hold of half a
  sample (12.5 ns) is counted in it, because the one-turn definition starts
  at the DAC word's latching edge.

Resources and timing
--------------------

The unit was synthesized alone with ``yosys -p "read_slang rtl/otfb_pkg.sv
rtl/generated/filters_pkg.sv rtl/constant_multiplier.sv rtl/oscillator.sv
rtl/response_unit.sv --top response_unit; setattr -set keep 1 a:keep %ci1
c:* %i; synth_ecp5 -top response_unit -json response_unit.json"`` and placed
and routed with ``nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --freq 107 --placer static --seed 1 --threads 1``.

==========  ============  ===========  ======  ==========
Fmax (MHz)  TRELLIS_COMB  TRELLIS_FF   DP16KD  MULT18X18D
==========  ============  ===========  ======  ==========
165.56      1,366         2,044        1       5
==========  ============  ===========  ======  ==========

The five multipliers are the generator's Taylor product, the amplitude, the
detection sum's and the drive sum's two. The worst path runs from the
generator's Taylor operand register through its MULT18X18D to the product
register (6.04 ns, 3.07 ns of it in the multiplier), so neither the 64-bit
sums nor the OR stages limit the unit. Yosys counts 750 LUT4 and 263 CCU2C. Of the flip-flops, 388 hold the sums, 225 the two OR stages and
about 400 the fan-out. Clearing the counts, records and sums on clock edges, so that a
reset and a start share each flop's set/reset input, took the unit from
1,803 to about 1,400 TRELLIS_COMB cells.

The channel's share grows by its gating registers (76 flip-flops) and the
remodulator's third term, drive register and flags. The whole image was not
placed and routed with the unit.

What was run
------------

Four unit testbenches cover the unit, the three-term sum and the response
registers. Each prints its checks as it runs and ends with the count line
that ``scripts/run_units`` reads. Every figure below comes from commit
7e255a9.

=============================  ==================================================  ====================
Testbench                      What it runs                                        Result
=============================  ==================================================  ====================
``tb/unit/response/run``       ``response_unit`` alone, each channel's gating      15 passed, 0 failed,
                               register copied in the bench, 17.2 million clocks:  70 s
                               64 measurements with random F, a, channels, k of
                               8 to 10 and settle counts up to 3,000, with trips,
                               harmonic changes, restarts, aborts and dsp resets
                               in every state, 200,000 clocks of settings and
                               requests at random clocks, and k = 22 at full
                               scale
``tb/unit/remodulator/run``    400,000 clocks of random paths, cadences, phases    11 passed, 0 failed
                               and tones in stretches of 2,000 clocks (off, on,
                               on at random), then the pass-through chain
``tb/unit/register_file/run``  the existing sequence, then every response          1,541 passed,
                               register rule, then the dsp reset                   0 failed
``tb/unit/register_map/run``   every address from 0x0000 to 0x2FFF read and        fails: the host
                               written back through the register file, the host    client's table is
                               client's table and the register tables of the       not on this branch
                               register map, this section and the capture page
=============================  ==================================================  ====================

Response unit
~~~~~~~~~~~~~

The bench drives random decimator words (one clock in four, ``timing.phase``
= 1) and drive words (every clock after a launch) on all eight channels,
random saturation flags, a new FREQUENCY word every 80 clocks, and it clears
the tone-on bit with the trip as the register file does. The model gets the
same gated inputs. The checks that do not use the model take the unit tone
from an oscillator of the bench's own, fed with F through one register as the
generator is, and compute each sum in 128-bit integers from the words the
bench drove.

=================  ==================================================================  =====================
Check              Rule                                                                Result
=================  ==================================================================  =====================
tone model         every enabled tone word and both selects equal the model's, every   0 of 17,199,428 clocks
                   clock
unused tone model  disabled tone words and the generator's word equal the model's      0
accumulator model  both captures (sample and unit tone) equal the model's              0
result model       every result field equals the model's, every clock                  0
tone formula       x = (a·c + 2¹⁶) >>> 17 from the bench's oscillator, a of L − 6      8,508,080 words exact
                   for x_I and L − 5 for x_Q, on every enabled channel and launch
tone phase         each component of x within 0.5 + 4·a/2¹⁷ of a·131,071/2¹⁷·e^{jθ},   worst 0.94 LSB, 1.00
                   θ stepping by F at every launch from the reset on                   of the bound
tone enable        in a launch L, the enable equals tone on and the excited channel    0 wrong of 17,016,238
                   of clock L − 3, and no enable that the last eight clocks' settings  enabled words
                   do not allow
done               every measurement reaches DONE within eight clocks per sample       0 stuck
windows            N detection and 2N drive samples, S_Y and S_A exact, the            54 windows, 0 wrong
                   saturation count, h and FREQUENCY at the captures of the first and
                   last sample
states             SETTLING from the clock after the start to the first capture,       0 errors
                   ACCUMULATING to the ninth clock after the last capture, then DONE
frozen             the result never changes in DONE                                    13,749 clocks
flags              bits 2 and 3 set exactly when a tripped clock or a change of h      54 windows, 4 tripped,
                   falls in SETTLING or ACCUMULATING                                   5 changed
reset              state IDLE and a zero result after dsp resets in every state        2, 4, 4 and 8 resets
largest window     k = 22, every word −131,072, sums exact                             exact
idle               state IDLE and a zero result after every reset and abort            0 wrong
=================  ==================================================================  =====================

The bound of the tone phase check comes from the oscillator's worst word,
at most 4 LSB from 131,071·e^{jθ}: 1.6 LSB for the dropped phase bits, 0.5
for the table's rounding, 0.5 for the correction's rounding, 0.6 for the
second-order term and 0.1 for the scale error. At k = 22 with F = 0 and every
word at −131,072, S_Y,I reached −72,058,143,793,741,824 (about −2⁵⁶) and
S_A,I −144,116,287,587,483,648 (about −2⁵⁷), each half of the bound
2²²·2¹⁸·131,071 and 2²³·2¹⁸·131,071 that the unit's 64 bits must hold, and
both equal the bench's 128-bit sums. The other windows used k of 8 to 10,
which the run's time allows. The generator's word has no reset, so the
unused tone model check starts once the first word after power-up has passed
the fan-out. The flag and state checks take the unit's own state to find the
busy clocks, and the state is checked on its own.

Remodulator
~~~~~~~~~~~

The bench keeps an oscillator of its own, fed with the remodulator's offset,
and forms every code and flag from sat18(comb + direct + x) with the
oscillator words of launch L − 6. It drives the tone at ±16,384 a quarter of
the time, so 11,262 launches met a case in which a second saturation would
have changed the sum.

============  ==============================================================  ===========================
Check         Rule                                                            Result
============  ==============================================================  ===========================
drive model   drive word and flag equal the model's, every clock              0 of 400,000 clocks
three-term    code and flag of every launch exact                             199,974 codes, 104,972 with
sum                                                                           the tone, 0 wrong
tone off      every code with the tone off equals the release 2.1 formula     95,002 codes, 0 differ
saturation    a flag for every launch whose sum or code saturates, and no     85,526 launches, 37,390 of
flag          other                                                           them with a saturated sum
drive         A = sat18(comb + direct) in the clock after each launch         199,994 words, 0 wrong
============  ==============================================================  ===========================

Registers
~~~~~~~~~

The register file test drives the unit's state and result from the bench. It
checks the reset value of every response register, bad-address for writes to
the read-only registers and for the holes 0x1027, 0x102E, 0x102F, 0x1038 and
0x103F, and a read of RESPONSE_CONTROL answering bad-address, as one of
HARMONIC_CONTROL does. It writes every field with all other bits set, F of
±107,374,182 and ±107,374,183, −2³¹ and 2³¹ − 1, a of 16,384, 16,385 and
32,767, and every k from 0 to 31. A tone-on write must be refused with the
drives tripped and, with the trip following the access clock, refused with
the trip high on that clock alone and accepted with it low on that clock
alone, after which the tone is on for exactly one clock. A one-clock trip
must clear the tone-on bit for good. Setting writes in SETTLING and
ACCUMULATING must be refused and leave the port, starts must be refused with
the tone off or k at 0, and starts, aborts and both bits together are tried
in every state. On every dsp clock the start and abort strobes must follow an
accepted RESPONSE_CONTROL access by one clock, and the tone-on bit must be
clear after every tripped clock.

The register map check reads a W row as readable only where its contents
say that reads return zero (TRIP_CLEAR), and it reads a row that gives a
range of addresses (0x1020 to 0x1024 in the register map) as a summary whose
addresses must be named rows of the same access. Run against the table of
the host client's branch (copied into the build folder, not committed), it
decodes all 12,288 addresses as the table says (87 readable, 55 writable),
and it fails because the table gives CAPTURE_I, CAPTURE_Q, SNAPSHOT_I and
SNAPSHOT_Q with a count of 1, where the capture page has 6,144 and 1,024
words at a stride of 2.

Planted faults
~~~~~~~~~~~~~~

Every check above was seen to fail. Faults 20 and 21 of
``tests/cases/faults/table.tsv`` (the settle counter counting outside
SETTLING, the drain counter cleared on idle clocks) and 22 (the setup write
taken when no setup is written) are caught by ``scripts/planted_faults.py
run 20 21 22``, which ended with ``planted faults: 3 passed, 0 failed``. The
``PLANT=`` and ``BAD=`` switches listed in each run script gave:

========================================  ===================================================
Fault                                     Checks that failed
========================================  ===================================================
response ``sign``, ``carry``              result model, windows, largest window
response ``settle``                       accumulator and result model, done, windows, states
response ``rounding``                     tone and unused tone model, tone formula, tone phase
response ``phase``                        every model check, tone formula, tone phase, windows
response ``enable``                       tone model, tone enable
response ``frozen``, ``trip``             result model, frozen or flags
response ``capture``, ``frequency``       result model, windows (capture also the accumulator
                                          model)
response ``abort``, ``reset``             result model, idle, states or reset
response ``BAD=offset``, ``BAD=short``    windows, and for short every check with a minimum
                                          count
remodulator ``twice``, ``tone_always``    model, drive model, remodulation, three-term sum,
                                          tone off
remodulator ``flag``                      drive model, three-term sum, tone off, saturation
                                          flag
remodulator ``drive``                     drive model, drive
register file, eight response faults      the response register checks named in each
                                          (limits, trip, tone-on bit, state, start, refused
                                          bit, abort, read mapping)
register map ``writable``, ``hole``       writes, reads
register map ``access``, ``row``,         table against the specification, and reads or
``line``, ``block``, ``document``,        writes, table, blocks, document, documents agree,
``summary``, ``short``                    decode log
========================================  ===================================================

Not run here: the unit in the top-level testbench and in the four-state run
(the model's top level compares it in ``response_basic``), the netlist, and
any windows with k from 11 to 21.

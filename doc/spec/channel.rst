Channel front and back end
==========================

Each channel demodulates its probe in ``demodulator``, decimates the I/Q
stream to 20 MS/s in ``decimator``, scales and interpolates the direct path in
``direct_path`` and remodulates the sum of the two paths in ``remodulator``.
The demodulator and the remodulator each contain an ``oscillator``. The
units run on the dsp clock and take the clock phase from the timing bundle,
so a 40 MS/s instant is a clock with ``timing.phase[0] = 0``. This section
calls such a clock a launch clock.

Common phase
------------

Every oscillator in the image keeps a 32-bit phase accumulator, the common
phase P. It is cleared by reset and steps at the end of every launch clock,
P ← P + ``timing.increment``. P(c) is its value during clock c. Because all
oscillators see identical copies of the timing bundle and the same reset,
they all hold the same P in every clock, and the demodulating and
remodulating phases differ only by the remodulator's offset.

The carrier therefore passes from the demodulator to the remodulator with a
fixed delay, whatever the envelope delay between them. The delay is given
below as the carrier delay and enters the timing engine's ``CARRIER_DELAY``.

Oscillator
----------

The oscillator follows the direct digital synthesizer of "Doppler Channel
Emulation of High-Bandwidth Signals" (sections 3.6.2 and 3.6.4). A full
period of cosine, 1024 words of 18 bits, sits in one DP16KD, and the second
port reads 768 entries further on, which is the sine. That design stops at
the table. A 1024-entry table alone leaves about −55 dBc of phase error, so
the first-order Taylor correction of the filters section is added, with one
MULT18X18D used twice per sample.

=============  =====  ======  =================================================
Port           Dir    Width   Description
=============  =====  ======  =================================================
clk, rst       in     1       dsp clock and reset
timing         in     bundle  ``timing_t``, ``phase`` and ``increment`` used
offset         in     32      added to P at every launch
out_valid      out    1       a word is present
out_sine       out    1       low for the cosine word, high for the sine word
out_value      out    18      cosine or sine, signed, amplitude 131,071
=============  =====  ======  =================================================

In every launch clock c the oscillator forms θ = P(c) + ``offset`` and
evaluates the table and Taylor formula of the filters section on θ. The
corrected cosine appears on ``out_value`` in clock c + 7 and the corrected
sine in clock c + 8, so the output carries a word in every clock once the
pipeline has filled. The first words appear 7 clocks after the first launch
after reset. The filters section shows that neither word leaves ±131,071, so
no saturation is applied.

Demodulator
-----------

=================  =====  ======  ===============================================
Port               Dir    Width   Description
=================  =====  ======  ===============================================
clk, rst           in     1       dsp clock and reset
timing             in     bundle  ``timing_t``, ``phase`` and ``increment`` used
adc_valid          in     1       a new ADC sample, at most one per two clocks
adc_sample         in     14      signed ADC sample
out_valid          out    1       a word is present
out_quadrature     out    1       low for I, high for Q
out_keep           out    1       the sample is one that the decimator keeps
out_sample         out    18      signed I or Q word
=================  =====  ======  ===============================================

A sample is taken in a launch clock c when ``adc_valid`` is high in that clock
or was high in the clock before it. A sample that arrives in a clock with
``timing.phase[0] = 1`` therefore waits one clock. The sample x is mixed with
the oscillator words c and s of the launch c − 6, which started its pipeline
six clocks earlier, so the mixing phase is P(c − 6)::

  I = (x·c + 2¹²) >>> 13
  Q = (−x·s + 2¹²) >>> 13

One MULT18X18D forms both products. Neither result can leave 18 bits,
because \|x\| ≤ 8192 and \|c\|, \|s\| ≤ 131,071 keep \|x·c\| ≤ 2³⁰ − 2¹³, so no
saturation is applied. A full-scale tone (amplitude 8191) at the carrier
gives a baseband amplitude of 8191·131,071/2¹⁴ = 65,528, half of the 18-bit
range. The mixer output also holds the image at twice the carrier at the
same amplitude, which the same bound covers.

I appears in clock c + 3 and Q in clock c + 4, each with ``out_valid``.
``out_keep`` is high on both words when c has ``timing.phase = 2``. The
first three launches after reset give no output, because the oscillator has
not yet filled its pipeline.

Decimator
---------

=================  =====  ======  ===============================================
Port               Dir    Width   Description
=================  =====  ======  ===============================================
clk, rst           in     1       dsp clock and reset
in_valid           in     1       from ``out_valid`` of the demodulator
in_quadrature      in     1       from ``out_quadrature``
in_keep            in     1       from ``out_keep``
in_sample          in     18      from ``out_sample``
out                out    37      ``iq_t``, 20 MS/s, I and Q together
=================  =====  ======  ===============================================

The decimator computes the rounded 31-tap filter of the filters section,
S = R + Σ s[i]·⌊(\|h[i]\|·x[2j−i] + 2¹⁶) / 2¹⁷⌋ and y = sat18((S >>> 2) + t),
for every sample marked by ``in_keep``, so x[2j] is a kept sample. It is
built in transposed form, so every product takes the same input word and the
16 products come from the one shared adder graph of the filters section. The symmetry is
folded in the chain instead of the input. Each product feeds both of its
taps (i and 30 − i), so the 31 taps still need only 16 products, as in the
folded direct form.

Each word passes one input register, and the graph is formed in three ranks.
Rank 0 forms level 1 from the input register, rank 1 forms levels 2 and 3,
and rank 2 forms levels 4 and 5. A graph register after each of the first
two ranks holds the new nodes and carries every older node that a later rank
or a product still reads, so no path between registers passes more than two
graph adders. Rank 2 feeds the 16 product registers, each holding the bits
above its cut and the one bit just below, which rounds it. A chain of 30
stages then sums them.
Stage i holds the partial sum of taps i to 30 in two registers, one for
the component of the word just taken and one for the other, and on every valid word it adds its product to the waiting sum of
stage i + 1 and swaps the two. A stage therefore meets the same component
every second word, and the interleaved stream needs no multiplexer. Stage 30
adds R, tap 0 closes the sum in a register of its own, and the guard bits are
rounded off to even and the result saturated into another register, which
keeps the output on the clock parity that the direct path expects.

The rounding bit c of a product p enters its chain adder as the carry in, so
the rounding needs no adder of its own. A stage with a positive coefficient
forms w + p + c from the waiting sum w. A stage with a negative coefficient
forms {w, 0} − {p, c} one bit wider and drops the LSB, which gives w − p − c.
Yosys maps w − p − c as written to a carry chain plus a LUT per bit, while
the extra LSB costs half a CCU2C. The increment for a tie (t) is a short carry chain
between the sum register and the output register.

Tap i meets the word 2i valid words back, whatever the gaps between valid
words, and ``in_quadrature`` is used only to pair the outputs. Each output
therefore holds only its own component as long as I and Q words alternate,
which the demodulator guarantees.

The graph forms each node from two others with one adder. Where the second
operand is shifted, the bits below the shift pass straight from the first
operand and the adder spans only the bits above them. Where a node is
normalized instead, its LSB is formed apart and the rest added with the carry
in. Both forms also keep Yosys from merging chained nodes into a carry-save
tree in LUTs.

``out.valid`` is high for one clock, 7 clocks after the Q word of a kept
sample, and then carries that sample's I and Q. With the demodulator's
cadence this is one clock in four, in clocks with ``timing.phase = 1``. Reset
loads every chain register with R, which equals zeros in place of older
samples, and clears the held I word. A Q word whose I word arrived during
reset is paired with that cleared word.

=========================  ==========  ======  =====  ======  ======
Decimator                  Fmax (MHz)  CCU2C   LUT4   LUTs    FFs
=========================  ==========  ======  =====  ======  ======
folded direct form         141.4       947     218    2,442   2,123
transposed, floored        130.8       581     74     1,458   1,469
transposed, rounded        124.5       593     74     1,486   1,487
two graph registers        212.8       593     74     1,486   1,747
=========================  ==========  ======  =====  ======  ======

Every row comes from ``yosys -p "read_slang rtl/otfb_pkg.sv
rtl/generated/filters_pkg.sv rtl/constant_multiplier.sv rtl/decimator.sv
--top decimator; synth_ecp5 -top decimator -json d.json"`` and ``timeout 1500
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 107
--placer static --json d.json``. CCU2C and LUT4 are the Yosys cell counts,
LUTs the placed TRELLIS_COMB cells and FFs the placed TRELLIS_FF cells. The
last row is the current design. The folded direct form was the first design,
with a 61-word line, 15 folding adders, 16 constant multipliers of 74 CSD
digits in all and a 38-bit adder tree. The floored row truncated every
product and added R = 7, which left an output of 1 LSB for a zero input.
Counted as LUT4 plus two per CCU2C, the current form needs 1,260 LUT
equivalents against 2,112, which is 40 % fewer, and 18 % fewer flip-flops.
Of its flip-flops, 1,068 sit in the chain and 16 hold the rounding bits. None
of them uses a MULT18X18D. With floored products, registering the graph after
level 2 instead gave 165.2 MHz with 1,570 FFs, and registering only the sample
gave 110.9 MHz with 1,450 FFs.

With the second graph register and one input register fewer, the decimator
needs 260 more flip-flops and the same LUTs. With one graph register the
critical path ran from that register through levels 2 to 5 to a product
register (7.75 to 7.98 ns, 4.2 to 4.3 ns of it routing). It now runs from the
first graph register through two levels to the second (4.72 to 4.82 ns).
The table above is placed without ``--seed``. On seeds 1, 2 and 3 the two
forms give:

=====  =====================  =====================
Seed   one graph register     two graph registers
=====  =====================  =====================
1      129.0 MHz              210.0 MHz
2      127.2 MHz              207.4 MHz
3      125.3 MHz              211.6 MHz
=====  =====================  =====================

TRELLIS_COMB and TRELLIS_FF are the same on every seed, 1,486 and 1,487 with
one graph register and 1,486 and 1,747 with two.

Direct path
-----------

=================  =====  ======  ===============================================
Port               Dir    Width   Description
=================  =====  ======  ===============================================
clk, rst           in     1       dsp clock and reset
in                 in     37      ``iq_t`` from the decimator
direct_gain        in     18      Q2.16 signed, from ``channel_config_t``
out                out    37      ``iq_t``, 40 MS/s, every second clock
=================  =====  ======  ===============================================

The gain is sampled with each input word and applied to I and to Q by one
MULT18X18D, x_g = sat18((x·g + 2¹⁵) >>> 16). The gained words then pass
through the 7-tap half-band interpolator of the filters section. The
rounding constant 2¹⁶ of the interpolated phase is formed as one extra count
on each folded pair, which is exact because the two pair coefficients sum to
2¹⁶ (elaboration stops if they do not).

For an input word in clock t, the interpolated pair (time m − 1.5) appears
in clock t + 7 and the centre pair x_g[m−1] (time m − 1) in clock t + 9. Each
output stands for the input of 13 clocks earlier, so the direct path has an
envelope delay of 13 clocks. With the decimator's cadence the outputs fall
on launch clocks. Reset clears the interpolator's line.

Remodulator
-----------

=================  =====  ======  ===============================================
Port               Dir    Width   Description
=================  =====  ======  ===============================================
clk, rst           in     1       dsp clock and reset
timing             in     bundle  ``timing_t``, ``phase``, ``increment`` and ``bank``
comb_path          in     37      ``iq_t`` at 40 MS/s from the return resampler
direct_path        in     37      ``iq_t`` at 40 MS/s from the direct path
loop_phase         in     2 × 32  both banks, from ``channel_config_t``
tone               in     37      ``tone_t``, the excitation x of the launch clock
dac_valid          out    1       a code is present, every second clock
dac_code           out    14      offset binary, 8192 is zero drive
drive              out    37      ``iq_t``, the sum before the tone, one clock
                                  after its launch
saturated          out    1       with ``dac_valid``, the launch's sum or code
                                  saturated
=================  =====  ======  ===============================================

Each path's latest word is held, and the holding registers are cleared by
reset. In a launch clock c the remodulator takes, for each path, the word
arriving in that clock if there is one and otherwise the held word. A path
whose words arrive in launch clocks is therefore used at once, and a path
whose words arrive in the other clocks waits one clock. The two paths arrive
at fixed clocks after reset, so the pairing never changes. The two words and,
when ``tone.enable`` is set, the tone are added at 20 bits and saturated once
to 18 bits per component. With the tone off this can only happen when the
output would exceed the DAC range anyway. The loop response section gives
the timing of ``drive`` and ``saturated``.

The oscillator's offset is ``timing.increment`` plus the loop phase of the
bank that ``timing.bank`` selects, registered in every clock. Between launch
clocks the bundle's ``increment`` field carries the carrier advance (harmonic
change section), so the offset that a launch uses holds the advance. The
launch c uses the oscillator words c and s of the launch
c − 6, whose θ is P(c − 6) plus the offset registered in clock c − 7::

  v = (I·c − Q·s + 2¹⁹) >>> 20
  dac_code = sat14(v) + 8192

One MULT18X18D forms both products. A full-scale tone at the ADC passed
through the demodulator, unity gains and the remodulator returns with an
amplitude of 8191·131,071²/2³⁴ = 8190.8, so full scale in gives full scale
out. The code appears in clock c + 4 with ``dac_valid``, and the first three
launches after reset give no code.

Latencies
---------

Clocks are 12.5 ns. A unit's latency runs from the clock in which a word is
at its input to the clock in which the result is at its output. The envelope
delay adds the filter's group delay.

==========================  ==============================================  =========
Unit                        From, to                                         Clocks
==========================  ==============================================  =========
Oscillator                  launch clock to cosine word                      7
Demodulator                 launch clock to I word (Q one clock later)       3
Decimator                   Q word of a kept sample to output word           7
Decimator                   group delay                                      30
Direct path                 input word to first output word                  7
Direct path                 envelope delay                                   13
Remodulator                 launch clock to DAC code                         4
==========================  ==============================================  =========

From the demodulator's launch clock to ``dac_code``, the direct path delays
the envelope by 4 + 7 + 30 + 13 + 4 = 58 clocks (725 ns). Add one clock when
``adc_valid`` arrives in clocks with ``timing.phase[0] = 1``. The rest of the
pin-to-pin budget of 96 clocks belongs to the ADC capture and crossing and to
the DAC interface.

The carrier sees a different delay. A code at ``dac_code`` in clock n carries
the common phase P(n − 10) plus the offset, while the sample launched in
clock c was mixed with P(c − 6). Between the demodulator's launch clock and
``dac_code`` the carrier is therefore delayed by 10 − 6 = 4 clocks, and this
is the channel's share of ``CARRIER_DELAY``, to which the integration adds
the clocks from the ADC pins to the launch and from ``dac_code`` to the DAC
pins. The remodulator's offset is sampled 11 clocks before its code appears.

Resources and timing
--------------------

Each unit was synthesized alone with ``yosys -p "read_slang -D SYNTHESIS
<files> --top <unit>; synth_ecp5 -top <unit> -json <unit>.json"`` and placed
and routed with ``timeout 1200 nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --freq 107 --placer static``, which met 107 MHz for every
unit. LUTs are the placed TRELLIS_COMB cells, carry cells included. The demodulator and the remodulator
include their oscillator.

===============  ==========  ======  ======  ======  ========
Unit             Fmax (MHz)  LUTs    FFs     EBR     MULT18
===============  ==========  ======  ======  ======  ========
oscillator       174.4       251     240     1       1
demodulator      183.0       300     318     1       2
decimator        212.8       1,486   1,747   0       0
direct_path      164.1       510     397     0       1
remodulator      181.1       552     469     1       2
===============  ==========  ======  ======  ======  ========

A channel's share is 2,848 LUTs, 2 EBR and 5 MULT18X18D. The demodulator and
the decimator together take 1,786 LUTs, about 390 above the plan's estimate of
1,400. The decimator's own figures are in its section.

Verification
------------

Each unit has a testbench in ``tb/unit/<unit>/run`` that drives the RTL and
the C++ model with the same inputs in every clock for 400,000 clocks, with
random words, cadences, increments, offsets and resets in mid-traffic, and
requires equal outputs. Independent checks then compute the expected figures
in floating point or from the formulas above.

=============  ===============================================  ===========================
Unit           Check                                            Result and limit
=============  ===============================================  ===========================
oscillator     rms error against the exact 32-bit phase         −101.4 dBc, limit −100 dBc
oscillator     worst spur at 4.5, 7, 10, 12.345, 15.5 MHz       −107.1 dBc, limit −100 dBc
demodulator    I/Q against x·e^(−jP(c−6))·131,071/8192          0.54 LSB rms, 2.69 worst
demodulator    baseband amplitude of a full-scale tone          65,527
decimator      every output against the rounded direct form     exact, 412 saturated
decimator      mean and rms error against the exact sum         +0.0004 and 0.505 LSB, limits 0.02 and 0.51
decimator      zero input, after reset and after full scale     0 of 3,920 outputs nonzero, limit 0
decimator      mean error, Gaussian input of σ 0.5, 1, 2 LSB    0.0022 LSB worst, limit 0.02 LSB
decimator      every 18-bit word against the model              exact
decimator      passband against a delay of 15 samples           −91.3 dB, limit −85 dB
decimator      stopband tones at 8.0, 8.3 and 8.6 to 20 MHz     −97.8 dB, limit −97 dB
direct_path    every output against the gain and filter rules   exact
direct_path    passband against a delay of 13 clocks            −94.4 dB, limit −85 dB
direct_path    image at 20 MHz ± 1 MHz                          −94.4 dBc, limit −85 dBc
remodulator    codes against (I·c − Q·s) of the held sums       0.85 LSB worst, limit 1
remodulator    pass-through SNR, carriers 4.5, 10, 15.5 MHz,    82.2 dB worst, limit 80 dB
               offsets 0, ±0.5, ±1.0 MHz
remodulator    pass-through carrier delay 4, envelope delay 58  4·10⁻⁵ rad, limit 0.01 rad
=============  ===============================================  ===========================

The pass-through chain is demodulator, decimator, direct path at unit gain
and remodulator, with the comb path idle, and uses the SNR definition of the
filters section. Its 80 dB limit leaves room for the two Farrow resamplers
within the specification's 72 dB for the whole chain. The latency of each
unit is printed and checked against the table above in every run.

Every check was seen to fail on a planted fault (``PLANT=``, applied to a
copy of the RTL) or a wrong expectation (``BAD=``), as listed at the top of
each run script. The units were not run at the top level, on a netlist or in
a four-state simulator here.

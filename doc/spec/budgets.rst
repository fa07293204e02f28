Budgets
=======

The figures in this section come from the unit latencies given above and
from the top-level testbench at commit f30c6db. Clocks are dsp clocks of
12.5 ns.

Direct path latency
-------------------

The direct path runs from the ADC pins through the capture, the crossing, the
demodulator, the decimator, the direct gain and interpolator and the
remodulator to the DAC pins. Its delay caps the usable loop gain, so the
specification limits it to 1.2 µs pin to pin.

==============================================  ======  =====
Stage                                           Clocks  ns
==============================================  ======  =====
ADC pins to ``adc_valid``                       11.5    143.9
Demodulator launch to ``dac_code``              58      725.0
``dac_code`` to the DAC pins                    3.5     43.7
Total                                           73.0    912.6
==============================================  ======  =====

The ADC stage holds the lanes, the alignment and the crossing FIFO. The
demodulator-to-code stage is the envelope delay of the mixer (4 clocks), the
decimator (7 + 30), the direct path (13) and the remodulator (4). The last
stage holds the interleave, the I/O register and the forwarded clock, up to
the edge that latches a pair's odd word, because both words of the pair leave
the dual DAC there. The ADC stage runs to the start of the clock with
``adc_valid``. The harmonic change section traces both stages clock by clock.

The total is the figure measured at the pins by the top-level testbench
(912.6 ns by burst fit and by line phase slope), which leaves 287 ns against
the limit. The ADC figure holds for the testbench's board delay of 6.1 ns
between the reference edge and the ADC frame, and moves by up to one word
(25 ns) on another board (see the ADC section).

One-turn path
-------------

With the external delay T_ext, the loop must total exactly one turn:
T_fix + T_ext + (64 − D)·T_g = 64·T_g, where T_fix is the part of the FPGA's
comb-path delay that is fixed in time and D is the advance of the turn buffer
in grid samples. The timing engine therefore computes
D = (T_fix + T_ext)·R + G once per link word, with R = 1/T_g. The return
resampler works directly on the history index, so its group delay G is zero,
and every other delay of the comb path is fixed in time.

T_fix is the timing engine parameter ``FIXED_DELAY``, set to 0x7802
(120.008 clocks, 1.5001 µs). It is the sum of the ADC capture and crossing,
the demodulator and decimator, the grid resampler's input lead (16 clocks),
the return lead (24 clocks), the return resampler (20 clocks), the
remodulator and the DAC interface. The value was set from the top-level
one-turn check: with 0x70FF every channel measured +87.66 ns (7.013 clocks)
at 150, 175 and 200 kHz alike, which shows the residue was fixed in time and
not in grid samples, and 0x7802 removes it.

The turn buffer's newest tap must already be written, which bounds
D ≤ 60.9999 grid samples (timing engine section). At the highest accepted
frequency of 202 kHz one grid sample is 6.188 clocks, so
T_fix + T_ext ≤ 377.4 clocks and T_ext ≤ 257.4 clocks (3.22 µs). The
``EXTERNAL_DELAY`` register (Q8.8 clocks) reaches 255.996 clocks (3.20 µs),
which is therefore the usable range of T_ext, from 0 to 3.20 µs.

==========================================  ============  ================
Error source                                Limit         Measured or bound
==========================================  ============  ================
Link resolution (2⁻¹² Hz in f_rev)          \             below 1 ps
Grid period rounding (2⁻³² clock)           \             below 1 ps
Tag trim noise (PI loop, no tag jitter)     \             7 ps rms
Trim range (±49.6 ppm of one turn)          \             0.33 ns at most
One-turn error at fixed f_rev               1 ns          +0.006 to +0.083 ns
One-turn error mid-sweep                    2 ns          +0.053 to +0.071 ns
==========================================  ============  ================

Carrier advance
---------------

The demodulating and remodulating oscillators run on one common phase, so the
carrier crosses the FPGA without delay, while a true one-turn delay at
harmonic h has no carrier phase. The loop is therefore off by
Φ = ω·T_x, where T_x is T_ext plus the FPGA's delay from the ADC pins to the
demodulating mixer and from the remodulating mixer to the DAC pins. The
timing engine computes Φ once per link word from the oscillator increment and
T_x (``CARRIER_DELAY`` + T_ext) and the remodulating oscillator adds it.
``CARRIER_DELAY`` is 0x1303 (19.01 clocks, 237.7 ns). Through sweeps at
h = 30 and h = 77 with T_ext = 3 µs the measured carrier phase stays within
0.11° of a true one-turn delay.

Pass-through SNR
----------------

In pass-through (comb feedback 0, comb gain 1, direct gain 0) a full-scale
tone must keep 72 dB SNR, measured as in the filter section. The error budget
of ``scripts/budget.py`` (ideal arithmetic, quantized coefficients) gives
82.1 dB in its worst case. The top-level testbench measures 82.9 dB worst at
carrier offsets 0, ±0.5 and ±1.0 MHz and carriers from 4.5 to 15.4 MHz, so
the margin is 10.9 dB.

==========================================  ================
Source                                      Level
==========================================  ================
14-bit input and output quantization        −82 dB
Two oscillators with Taylor correction      −101.4 dBc rms each
Decimator stopband and ripple               −91 dB or less
Grid Farrow at 9.6 MS/s, ±1.0 MHz           −98.4 dBc
Return Farrow at 9.6 MS/s, ±1.0 MHz         −85.6 dBc
Measured total                              82.9 dB SNR
==========================================  ================

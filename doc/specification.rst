One-turn feedback image specification
=====================================

Design
------

The image runs the one-turn feedback of eight cavities on an LFE5U-85F
(speed grade 8, CABGA381). Each cavity probe is sampled at the RF by an
octal 14-bit ADC at 40 MS/s. Each channel demodulates its probe to I/Q with
an oscillator at h times the revolution frequency, decimates to 20 MS/s and
splits the stream in two. The direct path multiplies the stream by a direct
gain and interpolates it back to 40 MS/s. The comb path resamples the stream
onto a grid of 64 samples per turn, runs a recursive one-turn comb on that
grid and resamples the result back to 40 MS/s. The two paths are summed,
remodulated by an oscillator that runs ahead of the demodulating one by the
loop's carrier phase, and sent to one half of a dual 14-bit DAC.

Every processing unit runs on one fixed 80 MHz clock (dsp) derived from the
40 MHz machine reference. A stream whose rate is below 80 MS/s carries a valid
flag per clock, as in the Farrow resampler paper ("An Architecture for
Real-Time Arbitrary and Variable Sampling Rate Conversion With Application to
the Processing of Harmonic Signals", section IV.B). The grid is common to all
channels, so one timing engine decides every grid slot and every fractional
delay and sends them to the sixteen resamplers through registered fan-out
trees. The revolution frequency arrives once per microsecond on a three-pair
LVDS link, and a once-per-turn tag labels grid sample 0.

A guard domain on the internal oscillator watches the reference, the PLL, the
dsp domain, the link, the tag, the ADC crossing and a host trip. Any fault
zeroes every drive and raises RF-off, which holds until you clear it.

The carrier h·f_rev lies between 4.5 and 15.5 MHz, so f_rev from 150 to
200 kHz allows harmonics from 30 to 77 over the whole sweep. Below and above
that band the demodulation image at twice the carrier folds into the
decimator's transition band. The processed band is ±1.0 MHz around the
carrier.

Streams
-------

All rates below are counted in dsp clocks (12.5 ns). The clock number
modulo 4 is carried in the timing bundle as ``phase``, so every unit can tell
the 40 MS/s instants (every second clock) from the 20 MS/s ones (every fourth
clock).

========================  ===============================  ==========================  =========================
Point                     Rate                             Valid slots                 Format
========================  ===============================  ==========================  =========================
ADC samples               40 MS/s real                     every second clock          14-bit two's complement
Oscillator phase          40 MS/s                          every second clock          32-bit accumulator
Demodulated I/Q           40 MS/s complex                  I, Q on alternate clocks    18-bit
Decimator output          20 MS/s complex                  one clock in four           18-bit I and Q together
Grid                      64·f_rev, 9.6 to 12.8 MS/s       one clock every 6.25 to     18-bit I and Q together
                                                           8.33 clocks
Return resampler output   40 MS/s complex                  every second clock          18-bit I and Q together
Direct path output        40 MS/s complex                  every second clock          18-bit I and Q together
DAC code per channel      40 MS/s                          every second clock          14-bit offset binary
DAC bus                   80 MW/s                          every clock, select line    channels 2k and 2k+1
========================  ===============================  ==========================  =========================

Mid-scale (8192) on a DAC bus is zero drive. The sections below give the
exact arithmetic of every unit, which the C++ channel model reproduces bit for
bit.

.. include:: spec/filters.rst

.. include:: spec/channel.rst

.. include:: spec/resamplers.rst

.. include:: spec/timing.rst

.. include:: spec/harmonic.rst

.. include:: spec/tag_procedure.rst

.. include:: spec/adc.rst

.. include:: spec/postmortem.rst

.. include:: spec/snapshot.rst

.. include:: spec/response.rst

.. include:: spec/ethernet.rst

.. include:: spec/budgets.rst

.. include:: spec/clocks.rst

.. include:: spec/floorplan.rst

.. include:: spec/protection.rst

.. include:: spec/io_timing.rst

.. include:: spec/verification.rst

"""FPGA constants"""

# clock and tone
CLOCK = 12.5e-9
SAMPLE_RATE = 40e6
DETECTION_RATE = 20e6
U = 131071
HOLD = 12.5e-9

# Pipeline delays of the specification's Loop response measurement section
# (Pipeline, Envelope delay T_ref), in clocks of the dsp domain
T_REF = 59.012 * CLOCK
T_DIRECT = 14 * CLOCK

# ADC sample instant after the DAC word time, modulo one 40 MS/s sample: the
# DAC word is latched 7.5 clocks after a launch clock starts and the ADC
# samples 11.512 clocks before one, which is 0.988 clocks apart
SAMPLE_OFFSET = 0.988 * CLOCK

# register scales
EXTERNAL_DELAY_STEP = CLOCK / 256
FREQUENCY_STEP = 2.0**-12
F_LIMIT = 107374182
AMPLITUDE_LIMIT = 16384

"""FPGA constants"""

# clock and tone
CLOCK = 12.5e-9
SAMPLE_RATE = 40e6
DETECTION_RATE = 20e6
U = 131071
HOLD = 12.5e-9

# Pipeline delays of the specification's Loop response measurement section
# (Pipeline). Both values below are placeholders until that section gives
# them, and the fit refuses to call its proposal valid while PLACEHOLDER is set.
T_REF = 0.0
T_DIRECT = 0.0
PLACEHOLDER = True

# register scales
EXTERNAL_DELAY_STEP = CLOCK / 256
FREQUENCY_STEP = 2.0**-12
F_LIMIT = 107374182
AMPLITUDE_LIMIT = 16384

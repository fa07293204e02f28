Timing engine
=============

``timing_engine`` turns the revolution frequency words and the once-per-turn
tag into the timing of every resampler. It runs in the dsp domain and keeps
one grid accumulator, so the sixteen resamplers of the eight channels can
never disagree about a grid slot. For every link word it computes, with exact
integer arithmetic, the grid period T_g, the ratio R = 1/T_g, the latency
split D, and the oscillator increment and carrier phase advance for the
harmonic in force and for the armed one. Every clock it decides whether a
grid sample falls in that clock, labels it with its history index, and gives
every second clock the history position q of the return resampler's output
instant. It also holds the harmonic registers and runs the switch of the
harmonic number on the turn that the link's flag marks. The results go out as
``timing_t`` bundles through a registered fan-out tree, one copy per channel
and one for the ADC crossing and the DAC interface. The tree's registers are
marked ``(* keep *)``, and the synthesis script keeps their flops apart,
because synthesis would otherwise merge copies with equal inputs into one
flop that drives every channel's strip of the floorplan. ``make pack`` checks
that the netlist holds all 12 copies (3, then 9).

The engine works on an internal time line, the core, that runs ahead of the
bundle at the ports by a fixed latency. All rules below are given on the core
time line unless they name a port clock.

Ports and parameters
--------------------

====================  ===  ======================  ==============================================
Port                  Dir  Type                    Function
====================  ===  ======================  ==============================================
``clk``, ``rst``      in   1                       dsp clock and its reset
``settings``          in   ``timing_config_t``     external delay and tag offset; a change of
                                                   the offset re-arms the lock
``word_valid``        in   1                       the link crossing holds a word
``word_frequency``    in   32                      its f_rev in bits 29 to 0 (2⁻¹² Hz) and the
                                                   switch flag in bit 31
``word_read``         out  1                       takes the word in this clock
``tag_async``         in   1                       tag from its input buffer, any phase
``harmonic_request``  in   ``harmonic_request_t``  harmonic register writes, see `Harmonic
                                                   registers`_
``timing``            out  ``timing_t`` × 8        channel copies
``timing_common``     out  ``timing_t``            copy for the ADC crossing and DAC interface
``status``            out  ``timing_status_t``     ``words_accepted``, ``frequency``,
                                                   ``tag_fault``; the link counters are zero here
``harmonic_status``   out  ``harmonic_status_t``   harmonic registers, switch state and turn
                                                   counts
``word_accepted``     out  1                       one-clock pulse when a word is applied
``tag_fault``         out  1                       level, see `Tag lock`_
``harmonic_fault``    out  1                       level, see `Harmonic registers`_
``switch_record``     out  ``switch_record_t``     switch state latched at the last switch, see
                                                   `Switch record`_
``live_record``       out  ``switch_record_t``     the same fields for the current clock
====================  ===  ======================  ==============================================

The port called ``config`` in the architecture is named ``settings`` because
``config`` is a Verilog keyword. The top level forms the status register from
this ``status`` and the ``link_status`` of ``link_crossing``. Each leaves the
other's fields at zero, so a bitwise OR joins them. ``status.frequency`` is the
f_rev field of the last applied word, without the flag.

===================  ======  ============  =============================================
Parameter            Format  Default       Meaning
===================  ======  ============  =============================================
``FIXED_DELAY``      Q8.8    0x7000 (112)  T_fix, clocks of loop delay fixed in time
``CARRIER_DELAY``    Q8.8    0x1D00 (29)   T_xfix, ADC pins to the demodulating mixer
                                           plus remodulating mixer to the DAC pins, clocks,
                                           at least 2
``GROUP_DELAY``      Q6.18   0             G, return resampler group delay, grid samples
``RETURN_LEAD``      int     24            clocks from an output instant back to the time
                                           its position is formed for, at least 0
``FANOUT_STAGES``    int     2             register levels of the fan-out tree, at least 1
===================  ======  ============  =============================================

The defaults are placeholders. The top level sets every parameter from the
figures of the other units.

Per-word arithmetic
-------------------

The engine takes a word when ``word_valid`` is high, its arithmetic unit
(``timing_ratio``) is idle, the reset has been released for at least one
clock and ``harmonic_request.hold`` is low, so no word is taken in reset, in
the first clock after it, or while a harmonic register write is decoded or
executed. With F bits 29 to 0 of the word, h the harmonic in force, h₂ the
armed harmonic (h again when nothing is armed), T_ext the external delay and
T_x = T_ext + T_xfix (17-bit Q8.8 sums), and all divisions rounded down, the
unit computes:

==================  ================================================  ==================================
Value               Exact formula                                     Format
==================  ================================================  ==================================
T_g                 5.12·10⁹·2³² / F                                  Q4.32 clocks, 36 bits
L                   (T_g >> 15) + (T_g >> 16) + (T_g >> 18)           2⁻³² clocks, 22 bits
u                   F·2¹⁸ / 78125                                     2⁻³⁹ turns per 40 MS/s sample
                                                                      per unit harmonic, 32 bits
R                   u / 4 = F·2³² / 5.12·10⁹                          Q0.32, 30 bits used
R₁₈                 R >> 12                                           Q0.20 in 18 bits
D                   ((T_fix + T_ext)·R >> 22) + G                     Q9.18 grid samples, 27 bits
w                   u·T_x / 2⁹                                        2⁻³⁹ turns per unit harmonic,
                                                                      40 bits
INC, INC₂           h·u / 2⁷ and h₂·u / 2⁷                            2⁻³² turns per 40 MS/s sample
ADV, ADV₂           h·w / 2⁷ and h₂·w / 2⁷, modulo 2³²                2⁻³² turns
==================  ================================================  ==================================

T_g = 80 MHz/(64·f_rev) with f_rev = F·2⁻¹² Hz, and 40·10⁶ = 2⁹·78125, so INC
is h·f_rev·2³²/40 MHz less up to h/128 + 1 LSB, because u drops less than one
LSB of 2⁻³⁹ turns. ADV is ω·T_x less up to h/128·(T_x/512 + 1) + 1 LSB, where
T_x/512 is T_x in 40 MS/s samples. R equals u/4 rounded down because
5.12·10⁹ = 78125·2¹⁶, so the unit divides by F once for T_g and by 78125
once for u and R. INC and ADV are below 2³² for every h below 128, and the
carrier band of 4.5 to 15.5 MHz keeps INC below 2³¹.

The unit works serially, one step per clock, and needs no multiplier. Step s
runs in clock p + 1 + s after the read in clock p.

=========  ==================================================================
Steps      Work
=========  ==================================================================
0 to 35    T_g, a restoring divider from the remainder 320·10⁶ = 5.12·10⁹ >> 4,
           which is below every accepted F
0 to 31    u, a restoring divider by 78125, R = u/4 with it
32 to 48   (T_fix + T_ext)·R and u·T_x, shift-and-add LSB first, each step
           dropping its low bit
32 to 38   INC, 7-bit pass over h, LSB first
39 to 45   INC₂, 7-bit pass over h₂
36         L
49         D
49 to 55   ADV, 7-bit pass over h with w
56 to 62   ADV₂, 7-bit pass over h₂ with w
=========  ==================================================================

Dropping one bit per step of an LSB-first pass leaves exactly the rounded-down
product. The unit signals done after step 57, as in the first release, and
stays busy to the end of step 62, so it takes a new word every 64 clocks at
most, 80 % of the 80 clocks between words at the fastest word rate.

The architecture computed T_g with a Newton reciprocal on the two
multipliers. The exact divider replaces it for three reasons: it meets the
2⁻³⁰ clock accuracy with no seed table and no error analysis of truncated
partial products, its result is a closed formula that the C++ model
reproduces trivially, and it frees a multiplier. The engine uses one
MULT18X18D in all.

Applying a word
---------------

If ``word_read`` is high in clock p, ``word_accepted`` is high in clock
w = p + 60. The values take effect as follows.

============================================  ==================================
Value                                         In force from
============================================  ==================================
``status.frequency``, ``words_accepted``,     clock w
T_g, L
``running``, R₁₈, D                           clock w + 1
first grid step with the new T_g              clock w + 1
INC, INC₂, ADV, ADV₂                          clocks p + 40, p + 47, p + 57, p + 64
the word's switch results                     clock p + 65
============================================  ==================================

T_g and L lead the other values by one clock so that the trim is clamped to
the new limit before the accumulator takes the new period one clock later.
The carrier words take effect at the end of their passes. In the bundle a
value in force in core clock k reaches the ports in port clock
k + 1 + ``FANOUT_STAGES``. The first word sets ``running``, which stays set
until a dsp reset. ``words_accepted`` counts applied words and saturates at
0xFFFF.

Grid accumulator
----------------

The accumulator holds g, the time from the start of the current clock to the
next grid sample, as an unsigned Q4.32 number of clocks (36 bits). In every
clock with ``running`` set:

- a grid sample falls in this clock (fire) if g < 1.0, at g after the clock's
  starting edge,
- on a fire, g ← g + (T_eff − 1), otherwise g ← g − 1, modulo 2³⁶,
- on a fire, the raw sample count increments modulo 512.

T_eff − 1 is a register loaded every clock with T_g − trim_a − 1, and trim_a
is a register loaded every clock with trim clamped to ±L (the L of the T_g
that the next clock will use). A change of trim therefore reaches the step
two clocks after the trim register changes. The loop is a single 36-bit add
behind a two-way multiplexer. Before ``running`` g is zero, so the first
grid sample falls in the first running clock with a fraction of zero. With
T_eff between 6.18 and 8.45 clocks, g stays between 0 and 8.45.

Latency to the ports
--------------------

A grid sample fired in core clock a appears in the bundle at the ports in
clock a + LATENCY, with LATENCY = 8 + ``FANOUT_STAGES``, that is **10 clocks
with the default two fan-out stages**. Seven of these stages exist so that
the first tag can label a grid sample that has already fired (see
`Tag lock`_). One register assembles the bundle and the rest are the tree.

==================  ============================================================
Bundle field        Value in port clock c
==================  ============================================================
``phase``           c mod 4, counted from 0 in the first clock after the reset
                    is released
``running``         ``running`` of core clock c − LATENCY
``locked``          set with the grid sample that the first tag labels 0
``grid_fire``       a grid sample fired in core clock c − LATENCY
``grid_frac``       bits 31 to 16 of g at that fire, Q0.16 clocks after the
                    fire clock's edge; held between fires
``grid_index``      label of that sample, modulo 512; held between fires
``restart``         with ``grid_fire``, the sample is one of the 64 of a switch turn,
                    see `Comb restart and output zeroing`_
``out_strobe``      see `Output positions`_
``out_base``,       see `Output positions`_; held between strobes
``out_mu``
``out_zero``        with ``out_strobe``, the output instant is to be zero
``bank``            the loop phase bank in force, see `Switch sequence`_
``increment``       in a launch clock (``phase``\[0\] = 0) the step of that launch, in
                    the other clocks the carrier advance of the launch in clock c + 1,
                    see `Carrier words`_
==================  ============================================================

Every copy carries the same values in the same clock. Each level of the tree
holds 3^level copies, at most 9, and the last level holds 9. Copy i of a level
with C copies is fed by copy ⌊i·P/C⌋ of the level above with P copies. The
tree registers carry ``keep`` so that synthesis does not merge them. The
tree's reset values count ``phase`` so that every level shows c mod 4 from the
first clock after the reset.

Tag path
--------

The tag passes two flip-flops and a rising-edge detector. A rising edge loads
a down-counter with ``tag_offset``. The dsp reset sets both flip-flops and the
detector high, so a tag that is already high when the reset ends, or that is
first sampled high on the first clock after it, is ignored, and the next
rising edge is the first one taken. The delayed tag falls in the clock in
which the counter reads zero, that is in clock E + 2 + ``tag_offset``, where E
is the clock that starts with the first edge that samples the tag high. A
rising edge that arrives while the counter runs is ignored, so
``tag_offset`` must stay below one turn at the highest frequency less the
counter's own clocks: at most 390 clocks. The register file refuses a larger
TAG_OFFSET, so the engine never sees one. The time of the delayed tag is the
starting edge of its clock.

Grid sample 0 is expected at the delayed tag, so in the bundle it appears at
port clock E + 2 + ``tag_offset`` + LATENCY. Averaged over the tag's phase,
the first sampling edge lies half a clock after the tag edge. To put grid
sample 0 at a time Δ (in clocks) after the tag edge at the pin, you set
``tag_offset`` = Δ − 2.5 − LATENCY.

Tag lock
--------

**Relabel.** The first delayed tag after a dsp reset that falls while
``running`` is set labels the grid. With g taken in the delayed tag's clock,
the previous grid sample lies T_g − g before the tag and the next one g after
it. If 2·g > T_g the previous sample becomes index 0, otherwise the next one
does, and the samples after it count on from there. Fires before the sample
that becomes 0 keep their old labels, also those still in the seven stages.
Only labels change: g and every fire stay as they were. The decision is ready two clocks after the
delayed tag and the previous sample can have fired up to five clocks before
it, hence the seven stages between the core and the bundle. In the bundle,
``locked`` rises with the grid sample labelled 0. ``tag_fault`` falls three
clocks after the delayed tag.

**Tracking.** At every later delayed tag, n is the label of the next grid
sample (fired in the tag's clock or later) modulo 64, read as a signed 6-bit
number. If n lies in −2 to +3, the error is

  e = g − n·T_g

in 2⁻³² clocks, the time of grid sample 0 minus the time of the delayed tag.
The tag is good if n lies in −2 to +3 and −2·T_g ≤ e ≤ 2·T_g, and bad
otherwise. A positive e means that the grid is late, and a positive trim
shortens the period. A good tag updates an integral term I (in 2⁻⁴⁰ clocks)
and the trim (in 2⁻³² clocks):

  s = (e + 2¹⁶) >> 17 and P = (e + 2¹⁴) >> 15

  I ← clamp(I + s, −256·L, +256·L)

  trim = clamp(((I + 2⁷) >> 8) + P, −L, +L)

The shifts are arithmetic, and T_eff = T_g − trim. The engine works these
steps one bit per clock, LSB first, with the T_g and L in force in clock t of
the delayed tag. It judges the tag in clock t + 40 and loads the new trim at
the end of clock t + 113, so the applied trim changes in clock t + 115 and the
accumulator steps with it from clock t + 116. I and the trim start from zero
after a dsp reset and are cleared by nothing else.

Tags come one turn apart, at least 396 clocks. A delayed tag that falls in
clocks t + 1 to t + 113, while the update runs, is bad in the clock after it.
If it falls in clocks t + 1 to t + 39, before tag t is judged, tag t is bad as
well, so it neither clears the fault nor moves the trim.

**Loop with the trim's lag.** Counting turns k, let e_k be the error at tag
k, trim_k the trim that tag k loads and d the drift per turn of the tag
against a grid with no trim (64·T_g times the relative frequency error between
the link and the tag, both seen in dsp clocks). In the units of the shifts
above, trim_k = p·e_k + I_k and I_k = I_{k−1} + c·e_k, with p = 2⁻¹⁵ and
c = 2⁻²⁵ in clocks per grid period and per clock of error. Grid sample 0 of
turn k fires e_k after the delayed tag in clock t, and the accumulator steps
with the new trim from clock t + 116, so the first

  m_k = ⌈(116 − e_k)/T_g⌉

fires of the turn still step with trim_{k−1}, and the error at the next tag is

  e_{k+1} = e_k − m_k·trim_{k−1} − (64 − m_k)·trim_k + d.

m is 14 at 150 kHz (15 while e_k lies below −0.67 clocks) and 19 at 200 kHz
(for e_k from −2.75 to 3.5 clocks). With m fixed the loop gain is

  L(z) = (64 − m + m·z⁻¹)·(p + c·z/(z − 1)) / (z − 1)

and the characteristic polynomial is
z·(z − 1)² + ((64 − m)·z + m)·(p·(z − 1) + c·z). For m = 0, the trim acting
at once, this is z·((z − 1)² + a·(z − 1) + b·z) with a = 64·p = 2⁻⁹ and
b = 64·c = 2⁻¹⁹, a natural frequency of about √b = 0.0014 rad per turn, a
damping of about a/(2·√b) = 0.71 and a time constant of about 2/a = 1024
turns (5.9 ms at 175 kHz). The figures below come from L(z) and from the
difference equation with m_k as above, for a step of the tag's phase with no
drift and no clamp, counting turn 0 as the turn whose tag first carries the
step (``scripts/tag_lock_analysis.py`` prints them).

=======================  =====================  ================================  ================================
Figure                   Trim at once           150 kHz, m = 14                   200 kHz, m = 19
=======================  =====================  ================================  ================================
Gain crossover           0.002147 rad/turn      0.002147 rad/turn                 0.002147 rad/turn
Phase margin             65.49°                 65.46°                            65.45°
Gain margin              60.2 dB at π rad/turn  65.2 dB at π rad/turn             64.7 dB at 2.32 rad/turn
Closed-loop poles        0.999022 ± 0.000976j   0.999022 ± 0.000976j and 0.00043  0.999022 ± 0.000976j and 0.00058
Time constant, damping   1023.5 turns, 0.707    1023.3 turns, 0.707               1023.2 turns, 0.707
Step overshoot           20.797 % at turn 1607  20.806 % at turn 1607             20.809 % at turn 1607
Step within 2 % from     turn 3542              turn 3542 (23.6 ms)               turn 3541 (17.7 ms)
Step within 5 % from     turn 3138              turn 3138                         turn 3138
Grid sample 0 of turn 1  0.0020 of the step     0.0015 of the step                0.0014 of the step
=======================  =====================  ================================  ================================

The lag takes 0.04° of phase margin and adds 0.0001 of the step to the
overshoot, because it delays part of one turn's correction in a loop that
settles over thousands of turns. It shows mainly in turn 1, where only 64 − m
fires carry the new trim. The grid then trails the loop without the lag by at
most 0.00046 and 0.00058 of the step at 150 and 200 kHz, about m·p of it,
until the integral catches up. The unit test measures the step response
(Verification below). I takes up any constant frequency error within ±L, so
the loop leaves no steady error, and the clamp limits the correction to
64·L ≈ 0.0032 grid samples per turn.

The gains are this low because the delayed tag is known only to one clock.
The error therefore carries a quantization error spread over one clock
(0.29 clocks rms), and at a fixed f_rev it repeats with the beat of the tag
against the clock, every 7 turns at 175 kHz. P passes 2⁻¹⁵ of it to the
trim, about 1.2 ppm rms, and a trim changes the span of the 64 grid samples
of a turn by 64·trim. That is 7 ps rms of one-turn delay, which puts the
phase error of a tone 1 MHz from the carrier at −87 dBc. Jitter of the tag at
the pin passes in the same way, 24 ps rms of one-turn delay per clock rms of
jitter. A loop with 32 times the proportional gain swings the trim between
its limits with the 7-turn beat, which moves the one-turn delay by 0.57 ns
peak to peak, and in the top-level testbench it lowered the SNR at ±1 MHz to
61 dB.

A frequency error that is present when the lock is taken is taken up with an
overshoot of the lock error of about 0.02 grid samples per ppm, so even an
error at the trim's limit stays inside the ±2 sample window. In runs of the
C++ model at 150 and 200 kHz with the link off by 10, 30 and ±49.5 ppm from
the first word, the largest lock error was 0.29, 0.67 and 1.13 grid samples.

L is 2⁻¹⁵ + 2⁻¹⁶ + 2⁻¹⁸ = 49.6 ppm of T_g, less the rounding of the shifts,
and the clamp uses the L of the T_g in force, so T_eff never differs from T_g
by 50 ppm or more. Over the 62 grid samples of the turn buffer's span the trim
moves a sample by at most 62 × 49.6 ppm × 8.45 clocks = 0.026 clocks
(0.33 ns).

**Re-arm.** A change of ``tag_offset`` re-arms the lock, because the grid
index would otherwise keep the labels of the old offset and every later tag
would fall outside the window. The engine compares ``tag_offset`` with its
value in the clock before. If clock x is the first with a new value, then in
clock x + 1 the engine drops a delayed tag that is still counting, a tag that
has not yet been judged (one with t ≥ x − 39) and a relabel that has not yet
reached the bundle, clears the fault and unlocks.
``locked`` falls in the bundle in port clock x + 2 + ``FANOUT_STAGES`` and
``tag_fault`` rises in clock x + 3. The grid, its labels and the trim run on
unchanged. The first tag with E ≥ x + 1 then relabels the grid with the new
offset exactly as the first tag after a reset does, and ``tag_fault`` falls
three clocks after its delayed tag. The engine's copy of the offset resets to
zero with the dsp domain, as the register does, so a write of the same value
re-arms nothing. Because an unlocked tag is a present tag fault, a change of
the offset trips the drives, and you clear the trip after the fault has gone.
The register file refuses a TAG_OFFSET write while a switch is armed, so a
re-arm never falls inside a switch.

**Settled.** The turn prediction (`Turn prediction`_) is loaded only by a
fire labelled 0, so after a relabel it counts to a sample that may no longer
carry label 0 until the next such fire. The grid therefore counts as settled
from the first core fire labelled 0 after the relabel. The new labels are in
force on the core from two clocks after the delayed tag, and a fire in that
clock already carries its new label. When the sample that the relabel names 0
has fired before that clock, the grid settles one turn later. ``settled`` is a
register that is set by that fire and is high from the next clock. It is
cleared by a dsp reset and by a re-arm (in clock x + 1 above), and nothing
else clears it. Until it is set, the register file refuses HARMONIC_NEXT and
the engine treats a first flagged word as a harmonic fault (`Harmonic
registers`_).

**Faults.** The window for a turn closes when the sample labelled 2 modulo 64
fires. If no delayed tag has arrived since the previous window closed, this
clock included, the tag is missing. A missing or bad tag sets the fault, a
good tag or a re-arm clears it, and a set wins over a good tag if both happen
at once. A missing or bad tag changes neither the labels nor the trim, nor
the switch state. The grid runs on with the trim in force, an armed switch
stays armed, and a committed switch completes on the turn that it chose.
The tag fault trips the drives, which does not stop the switch either.

  ``tag_fault`` = not locked, or fault

It is a register, so it rises two clocks after a missing tag is declared,
42 clocks after a delayed tag that is judged bad and three clocks after a
delayed tag that falls during an update. It is high from reset until the
first tag locks.

The worst case is a tag 2 grid samples early followed by no tag. The missing
tag is then declared T_rev + 4·T_g after that delayed tag (7.08 µs at
150 kHz) and ``tag_fault`` follows 2 clocks later, 7.11 µs in all. The delayed
tag itself trails the pin by 2 + ``tag_offset`` clocks plus the sampling
phase. The architecture budgets 7.1 µs for this case and 0.5 µs more to the
DAC pins, against the specification's 10 µs.

Output positions
----------------

``out_strobe`` is high in every even port clock c (``phase``\[0\] = 0) once
the first grid sample after the reset has appeared in the bundle before clock
c − ``RETURN_LEAD``. Each output instant c is given the history position of
the time c − ``RETURN_LEAD``, the starting edge of that clock. Let n_ref be
the latest grid sample that appears in the bundle in a clock before
c − ``RETURN_LEAD``, fired in port clock c_f with fraction ``grid_frac``,
and let D_ref and R₁₈,ref be the D and R₁₈ in force when it fired. The engine
computes

- age = c − ``RETURN_LEAD`` − c_f, from 1 to 9,
- Δt = ⌊(age·2¹⁶ − ``grid_frac``) / 4⌋, the elapsed time in Q4.14 clocks, 0
  < Δt ≤ T_eff,
- x = ⌊Δt·R₁₈,ref / 2¹⁶⌋, Q1.18 grid samples, on one MULT18X18D with
  registered operands and product,
- q = (n_ref − 64 mod 512)·2¹⁸ + D_ref + x, modulo 2²⁷,

and sends ``out_base`` = q >> 18 and ``out_mu`` = q mod 2¹⁸, with n_ref and
``out_base`` in the labels of clock c. Sampling D with its grid slot makes a
step of ⌊D⌋ and the wrap of the fraction happen together.

The architecture takes n_ref "at or before clock c − ``RETURN_LEAD``". A sample fired
in that clock lies after its starting edge, so the engine takes the latest
one fired before it. Δt then stays positive and fits the unsigned Q4.14
operand.

The position is formed three clocks after c − ``RETURN_LEAD`` − LATENCY on
the core and held in a LUT RAM ring of 2^⌈log₂(``RETURN_LEAD`` + 4)⌉ entries
until its clock. The ring is never read before it is written, because the
strobe travels beside it in flip-flops.

**Bound on D.** The return resampler's taps cover ``out_base`` − 2 to
``out_base`` + 3. The newest must be no later than n_ref, whose subfilter set
is in the return resampler's set memory by the time it is read if
``RETURN_LEAD`` covers the clocks from a ``grid_fire`` in the bundle to the
first clock on which that set can be read (resamplers section). So
⌊D + x⌋ ≤ 61. Because x can reach T_eff/T_g ≤ 1 + 5·10⁻⁵, this needs

  D ≤ 60.9999 grid samples.

With D = (T_fix + T_ext)·R + G and R at most 1/6.188 (202 kHz), you must keep

  T_fix + T_ext ≤ (60.9999 − G) × 6.188 clocks.

With G = 0 this is 377.4 clocks (4.72 µs), and with T_fix = 112 clocks T_ext
can go up to 265 clocks (3.32 µs). The architecture's bound of 62 belonged to
a read point two samples behind the write point. The engine does not check the
bound. D is kept in 27 bits, so it cannot overflow inside the allowed range of
the settings.

Harmonic registers
------------------

The engine holds the harmonic number in force, the armed one and the switch
state. The register file decides every write (harmonic change section) and
passes the accepted ones in ``harmonic_request``, one-clock strobes on the
executing clock, with ``hold`` high on the decoding and the executing clock.

=======================  ==================================================================
Request                  Effect in the engine
=======================  ==================================================================
``write_harmonic``       h ← ``value``, and the harmonic fault clears. The next word read
                         uses the new h.
``write_next``           h₂ ← ``value``, armed sets and done clears, unless a switch is
                         already armed
``cancel``               armed clears, unless the switch is committed
=======================  ==================================================================

============================  ======  ==============================================================
``harmonic_status`` field     Reset   Meaning
============================  ======  ==============================================================
``harmonic``                  0       h in force
``harmonic_next``             0       h₂, the armed harmonic
``armed``                     0       a switch is armed
``committed``                 0       the first flagged word found the switch armed
``done``                      0       a switch completed since the last arm
``fault``                     0       the first flagged word found nothing armed; equals
                                      ``harmonic_fault``
``bank``                      0       loop phase bank in force
``settled``                   0       a core fire labelled 0 has followed the last relabel, see
                                      `Tag lock`_
``turn_count``                0       bundle fires labelled 0 modulo 64 since the reset, modulo 2¹⁶
``switch_turn``               0       ``turn_count`` of the last switch turn's sample 0
============================  ======  ==============================================================

``turn_count`` counts the labels of the bundle, as the comb and the
post-mortem store see them, so it also counts the sample that the first tag
labels 0. It steps when the sample is assembled into the bundle, one clock
plus ``FANOUT_STAGES`` before it reaches the ports.

Each word read carries the flag in bit 31. The engine acts on the first
flagged word read after an unflagged one. After a reset the previous word
counts as flagged, so a flag period that runs at the release is ignored. If
that first flagged word finds the grid settled and a switch armed and not
committed, it commits the switch in its read clock p and the engine chooses
the turn (see `Turn choice`_). If nothing is armed, or the grid has not
settled, ``harmonic_fault`` rises in clock p + 1 and nothing else changes, so
an armed switch stays armed and commits nothing. The fault holds until a
``write_harmonic`` or a reset. A flagged word that finds the switch already
committed does nothing.

Turn prediction
---------------

At every fire of a grid sample labelled 0 modulo 64 on the core, with g its
fraction and T_eff − 1 the period step in force at that fire, the engine
loads the prediction

  Y = g + 64·T_eff − 57

in Q11.11 clocks, with g and T_eff − 1 truncated to 16 fraction bits and the
sum to 11. Y then falls by one every clock. Y is the time from the port
clock that the bundle source assembles in the current core clock
(1 + ``FANOUT_STAGES`` clocks later) to t_s of the next turn's sample 0, that
is X + 7 in the terms of the harmonic change section, where X refers to the
port clock that matches the core clock (LATENCY later). The launch index
i = ⌊Y/2⌋ of a launch clock counts the launches to the straddling one, which
has i = 0.

Y counts to a sample labelled 0 at every commit. A commit needs the grid
settled, so a core fire labelled 0 has loaded Y since the last relabel, and
every later fire labelled 0 reloads it.

Turn choice
-----------

The rule of the harmonic change section switches at the first grid sample 0
whose ramp start t_s − T_x lies at least LATENCY + M clocks (M = 97) after
the read clock p of the first flagged word. The engine applies it on clock p
to its own predictions. With S_a the sample 0 that Y counts to, it takes t_s
of S_a from Y and that of S_a + 64 from Y + 64·T_eff, with T_eff the period
in force:

==============  =======================================  ====================
Switch turn     Condition on clock p                     Fires labelled 0 to
                                                         wait for
==============  =======================================  ====================
S_a             Y − T_x ≥ 104                            0
S_a + 64        Y − T_x + 64·(T_eff − 1) ≥ 40            1
S_a + 128       otherwise                                2
==============  =======================================  ====================

The first comparison is made in Q11.8 and is exact, because T_x and 104 are
multiples of 2⁻⁸ clocks. The second is made in Q11.11 with T_eff − 1 truncated
to 16 fraction bits, as in the prediction. It adds 64·(T_eff − 1) − 40 to
Y − T_x of the first and takes the sign, so the path from Y to the switch
turn's label holds two carry chains. With a third adder on it that path was the
slowest of the engine, 8.4 ns after routing on seed 1. The 104 clocks are M
and the 7 clocks from the bundle source to the port clock that matches the
core. S_a can fire in clock p itself, and then Y is about −56. The third row
needs Y < T_x + 104 − 64·T_eff, at most −17 at 202 kHz with T_x = 275 clocks,
so it is taken only when S_a fires within about 40 clocks after the read and
T_x is near its top. S_a + 192 is never needed, because
Y + 128·T_eff − T_x ≥ −57 + 792 − 275 is far above 104.

At the commit the engine records S₀ / 64 modulo 8 from the core's labels and
the number of fires labelled 0 still to come before the prediction counts to
S₀, the last column less one if S_a fires in clock p itself. The count falls
with every later fire labelled 0. The engine chooses the turn in the first
clock in which the count is zero and the word's results are in force, that
is in clock p + 65 or in the clock after the fire of S₀ − 64, whichever comes
later, and latches ΔINC = INC₂ − INC₁ of the word in force. From then on Y
counts to S₀.

The products are always ready before the ramp needs them. If the engine
chooses in clock p + 65, Y − T_x ≥ 104 − 65 = 39 there, because Y falls by
one per clock. For S_a + 64 the prediction that S_a loads replaces the
estimate Y + 64·T_eff, and the two differ by the error of the prediction of
S_a and the change of T_eff since the read, well below 0.1 clocks (see
`Switch accuracy`_). If the engine chooses in the clock after a fire
labelled 0, Y = g + 64·T_eff − 57 ≥ 339 clocks at 202 kHz, and Y − T_x ≥ 39
holds for every T_x up to 300 clocks. The launch clock L comes at most two
clocks after the choice, so Y − T_x ≥ 37 − 0.1 in clock L.

In the first core clock after the choice whose source assembles a launch
(clock L), the engine takes from Y, with T_x in Q8.8:

======  ======================================  ================================================
Value   Formula                                 Use
======  ======================================  ================================================
a       frac(Y/2), 12 bits                      the part of the straddling launch's interval
                                                before t_s
n_r     ⌊T_x/2 + 1 − a⌋                         the ramp starts after the launch with index n_r
f₀      frac(T_x/2 − a), 12 bits                fraction of the first ramp launch
======  ======================================  ================================================

In clocks L + 1 to L + 25 the ramp accumulator forms ⌊ΔINC·a⌋ in 12
shift-and-add steps LSB first, moves it to the straddle register, and forms
⌊ΔINC·f₀⌋ in 12 more, so both products are complete from clock L + 26. The
launch with index n_r comes 2·(⌊Y/2⌋ − n_r) clocks after L, and
⌊Y/2⌋ − n_r ≥ (Y − T_x)/2 − 1 > 17 in clock L, so the first ramp advance is
assembled at least 37 clocks after L.

Carrier words
-------------

The ``increment`` field carries, for the launch in port clock c (even) and
with t_s the predicted switch instant:

==============================  ===============================  ===================================
Launch                          Step (in clock c)                Advance (in clock c − 1)
==============================  ===============================  ===================================
before the ramp, c + T_x < t_s  INC                              ADV
ramp, c + T_x ≥ t_s, i ≥ 1      INC                              ADV + ⌊ΔINC·f₀⌋ + k·ΔINC, k the
                                                                 ramp launches before this one
straddling, i = 0               INC₂ − ⌊ΔINC·a⌋                   as the ramp
after the straddle              INC₂, until a word read after    ADV₂, likewise
                                the switch is in force, then
                                INC
==============================  ===============================  ===================================

INC, INC₂, ADV and ADV₂ are those of the word in force in each clock, and
each ramp step adds the ΔINC in force at that step. The words after the
switch are INC and ADV of the new h, either as the second harmonic of a word
read before the switch or as the first of a word read after it.

Switch sequence
---------------

On the port time line, with c₀ the first ramp launch and c_s the straddling
launch (t_s − 2 < c_s ≤ t_s):

==========================  ====================================================================
Port clock                  Event
==========================  ====================================================================
p + 2 + FANOUT_STAGES       zeroing of the output instants starts; the first flagged word was
                            read in core clock p and committed the switch
c₀ − 1                      ``bank`` flips, and the field is the first ramp advance,
                            ADV + ⌊ΔINC·f₀⌋
c₀ + 1, c₀ + 3, ...         ramp advances, each advance is the one before plus INC₂ − INC as
                            they stood in the clock of the advance before
c_s                         straddling step INC₂ − ⌊ΔINC·a⌋
c_s + 1, c_s + 2, ...       ADV₂ and INC₂ of the word in force
first fire labelled 0       S₀ with ``restart``, and 63 more fires
==========================  ====================================================================

The engine's own state changes when the straddling launch is assembled, in
core clock c_s − 1 − ``FANOUT_STAGES``: h takes h₂, armed and committed
clear, done sets, ``switch_turn`` takes ``turn_count`` + 1, and the epoch
bit of `A word in flight`_ flips. ``harmonic_status.bank`` flips with the
bundle's ``bank``, when the advance for c₀ is assembled. The remodulator
loads its offset from ``increment`` and the loop phase of ``bank`` in every
clock, so launch c₀ is the first with the new loop phase.

A word in flight
----------------

Each word is tagged at its read with an epoch bit, which flips at every
switch. The tag takes effect in clock p + 65, after the word's last carrier
word. While the tag in force differs from the epoch, that is from the
straddling launch until a word read after the switch is complete, the bundle
takes INC₂ and ADV₂ instead of INC and ADV. A word read before the switch
was read with the switch armed, so its INC₂ and ADV₂ belong to the new h, and
this holds whether its passes end before or after the straddle. A word read
after the switch has INC = INC₂ for the new h. The ramp and the straddle use
ΔINC of the words in force, all of which were read while the switch was
armed.

Comb restart and output zeroing
-------------------------------

At the commit the engine knows the switch turn and records S₀ / 64 modulo 8
from the core's labels. The bundle source compares its own labels with it:

* ``restart`` is high with every fire whose label lies from S₀ to S₀ + 63,
  from the straddle until the fire labelled S₀ + 63.
* ``out_zero`` is high with every ``out_strobe`` whose window ``out_base`` − 2
  to ``out_base`` + 3 reaches into S₀ − 64 to S₀ − 1, from port clock
  p + 2 + ``FANOUT_STAGES`` until the first strobe whose ``out_base`` lies from
  S₀ + 2 to S₀ + 255.

The marks must start before the first window that reaches S₀ − 64. Such a
window has ``out_base`` ≥ S₀ − 67, so its reference sample satisfies
n_ref + D + x ≥ S₀ − 3 with x < 1.0001 and lies fewer than D + 4.0001 samples
before S₀. It appears in the bundle before c − ``RETURN_LEAD``, and S₀ appears
at t_s + 63. With D ≤ (T_fix + T_ext)/T_g + G and T_eff within 50 ppm of
T_g, the first window that needs a mark comes after port clock

  t_s + 63 + ``RETURN_LEAD`` − T_fix − T_ext − (G + 4)·T_g − 0.03.

The latest read that selects S₀ has t_s − T_x ≥ p + LATENCY + 97 less the
error of the prediction, below 0.1 clocks, so the marks start in port clock
p + 2 + ``FANOUT_STAGES`` ≤ t_s − T_ext − T_xfix − 103 + 0.1 or earlier. An
earlier read only adds margin. Zeroing therefore starts in time for every
read if

  T_fix + (G + 4)·T_g ≤ ``RETURN_LEAD`` + T_xfix + 166 − 0.2 clocks

with T_g = 8.446 clocks at 148 kHz. The top level's T_fix of 120.008 clocks,
G = 0, T_xfix of 19.012 clocks and ``RETURN_LEAD`` of 24 give 153.8 against
208.8 clocks, a margin of 55 clocks. The engine does not check the condition.
The bundle source makes the decision, not the position stage, which forms
each position ``RETURN_LEAD`` + 4 clocks before the source takes it from the
ring, because the margin would shrink by as much.

A relabel changes the core's labels at once and the bundle's up to seven
clocks later, while Y counts to a sample that is no longer labelled 0 until
the next fire labelled 0 reloads it. A switch whose read, choice or ramp fell
between a relabel and that fire would not be placed by the rule, because its
ramp could follow the old labels while ``restart`` and ``out_zero`` follow
the new ones. The rules of `Tag lock`_ exclude it: a relabel happens only at
the first lock after a dsp reset, which clears the switch, and at the first
tag after a TAG_OFFSET change, which is refused while a switch is armed, and
neither an arm nor a commit is accepted before the grid has settled again.

Switch record
-------------

The engine reports its switch state on two ports of type
``switch_record_t``, which the snapshot store reads. ``live_record`` holds
the values of the current clock. ``switch_record`` takes the values of
``live_record``, with ``harmonic_after`` set to h₂, on the clock on which the
engine switches (core clock c_s − 1 − ``FANOUT_STAGES`` of `Switch
sequence`_, in which h takes h₂), and holds them until the next switch. A dsp
reset clears both.

===================  ======  ==================================================================
Field                Bits    ``live_record`` in the current clock, ``switch_record`` at the
                             switch
===================  ======  ==================================================================
``harmonic_before``  7       h in force
``harmonic_after``   7       h in force, and h₂ in ``switch_record``
``frequency``        30      f_rev of the last applied word, as ``status.frequency``, 2⁻¹² Hz
``lock_error``       32      ⌊e/2⁸⌋ of the last judged tag, signed, 2⁻²⁴ clocks
``lock_good``        1       that tag was judged good
``trim``             24      trim_a, the applied trim that the accumulator uses, signed,
                             2⁻³² clocks
===================  ======  ==================================================================

A tag is judged in clock t + 40 (`Tag lock`_), good or bad, and the two lock
fields take its values at the end of that clock, so a record holds the last
tag judged before its clock. A tag that falls while an update runs is bad
without a judgement, and a tag dropped by a re-arm is not judged, so neither
changes the fields. The judgement of the running tag that such a tag makes
bad does change them. The lock fields read zero until the first judgement
and ``frequency`` until the first word.

e lies within 26 clocks of zero (g at most 8.45 clocks and n from −2 to
+3), so ⌊e/2⁸⌋ always fits in 32 bits and is never saturated. The engine takes bits 8
to 39 of the serial e stream, the first 31 through a shift register and the
last at the judgement.

Switch accuracy
---------------

The prediction misses t_s of S₀ by the truncation of g and T_eff
(65·2⁻¹⁶ clocks), the 2⁻¹¹ of Y, and the change of T_eff over the turn. A
200 kHz/s ramp at 150 kHz changes T_eff by 9·10⁻⁶ of itself over a turn,
which sums to 0.0024 clocks over its 64 samples, and a word's step adds a
part of that. In steady lock the trim moves by a few 10⁻⁷ of T_g per tag, but
in a lock transient a trim step of up to 2·L moves the turn by up to
0.054 clocks. ``tb/unit/timing_engine`` requires \|t_s − t_{S₀}\| within
0.005 clocks at a fixed frequency and 0.01 clocks in a 200 kHz/s sweep, with
t_s taken from the straddling step (c_s + 2a) and t_{S₀} = c + φ − 63 from the
port clock c and fraction φ of S₀ in the bundle.

Against the integral of the exact increments about that t_s, the test
requires of the straddling step and of every ramp advance

  \|error\| ≤ \|ΔINC\|·2⁻¹¹ + 4 LSB + Σ\|ΔINC_k − ΔINC_c\| + \|ΔINC − ΔINC_c\|·(c + T_x − t_s)/2

where ΔINC_c is ΔINC at the choice, ΔINC_k that of each earlier ramp launch
and ΔINC that of the launch checked. At Δh = 47 the first term is 0.03° at
200 kHz. Against the integral about the actual t_{S₀}, every step and advance
from the read to the straddling launch must meet the same bound plus
\|ΔINC\|·ε/2, with ε the bound on \|t_s − t_{S₀}\| above. At Δh = 47 and 200 kHz
that term is 0.2° for ε = 0.005 clocks.

The turn choice works on the same predictions. Y misses t_s of S_a by the
bound above, and Y + 64·T_eff misses t_s of S_a + 64 by the same again for
the turn after S_a, so a sample 0 whose ramp start lies within twice the
bound of the threshold (0.01 clocks at a fixed frequency, 0.02 clocks in a
200 kHz/s sweep) can be taken or passed over. The test accepts either turn
there and the exact one everywhere else.

Resets
------

A dsp reset clears the engine. ``running`` and ``locked`` are low and
``tag_fault`` is high until a word and a tag arrive again, the bundle shows
zeros with ``phase`` counting from 0, and ``word_read`` stays low in the reset
and in the first clock after it. The trim and its integral start from zero.
The harmonic registers, an armed or committed switch, the bank, both turn
counts, ``settled``, both switch records and the carrier words clear, and the
previous word counts as flagged.
Nothing in the engine depends on another domain's reset.

Resources and timing
--------------------

The engine (``timing_engine`` with ``timing_ratio``) was synthesized alone
with ``yosys -p "read_slang rtl/otfb_pkg.sv rtl/timing_ratio.sv
rtl/timing_engine.sv --top timing_engine; synth_ecp5 -top timing_engine
-json timing_engine.json"`` and placed and routed with ``nextpnr-ecp5 --85k
--package CABGA381 --speed 8 --out-of-context --freq 107 --json
timing_engine.json --placer static`` on seeds 1 and 2, for the first release
(6820e9a) and for this design. Out of context synthesis merges the fan-out
tree's copies, so the tree counts three copies of the bundle in both.

==========================  =================  =================  ============
Figure                      First release      This design        Limit
==========================  =================  =================  ============
TRELLIS_COMB                2377               2248 (−5.4 %)      2614
TRELLIS_FF                  2062               2123 (+3.0 %)      2268
MULT18X18D                  1                  1                  1
DP16KD                      0                  0                  0
LUT RAM (DPR16X4)           14                 14
Fmax, seeds 1 and 2         126.2, 118.9 MHz   121.4, 111.3 MHz   107 MHz
==========================  =================  =================  ============

The design meets every limit. The tag judgement and the trim update run bit
by bit, so their 40-bit error, window compares and clamps shrink to a few
single-bit adders and the shift registers that feed them. With these steps
in a four-stage pipeline, as in the first release, the engine needed
2779 TRELLIS_COMB and 2155 flip-flops. 3·T_g is no longer kept, because the serial error forms it
from T_g. The applied trim's clamp and T_g − 1 − trim_a are written as
additions, so that Yosys maps them onto carry chains instead of LUT
comparators.

The switch needs about 500 LUTs: about 270 for the ramp accumulator, its
products and ΔINC, 70 for the choice of the second harmonic's words, 60 for
the straddle, and the rest for the prediction, the turn choice and the
status. Sharing one adder between these steps needs operand multiplexers
that cost as much as the adders they replace. The turn choice's second
comparison and its count of fires labelled 0 add 35 TRELLIS_COMB to the
figure above and 78 to that of ``make growth`` below. Yosys's LUT mapping
of the whole engine moved by 76 LUT4 when one comparison was written as
``a < b`` instead of ``!(a >= b)``, so differences of this size carry that
much noise. The Fmax
figures are the lower of the placer's estimate and the routed result. After
routing the slowest path runs from the prediction through the turn choice
to the switch turn's label on seed 1 (7.97 ns) and from the ramp
accumulator's step counter to the accumulator on seed 2 (7.80 ns). The pass
flags of ``timing_ratio`` are decoded a clock ahead, because their decode
from the step counter limited an earlier version to 99.7 MHz.

Growth against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

A later change of the engine or of the oscillator must keep its unit close
to its size at release 1.0 (commit 6820e9a). ``make growth`` synthesizes
both units alone, at that commit (taken from the git history into
``build/growth/release``) and in the working tree, with the command above
plus the keep step of ``flow/synth.tcl``, so that the fan-out tree's copies
count as they do in the image. The oscillator is read with ``otfb_pkg``, the
generated ``filters_pkg`` and ``constant_multiplier``. Each unit is placed
out of context at 107 MHz with seed 1 on one thread. The target fails when
the working tree's unit has more than a tenth more TRELLIS_COMB or
flip-flops than at release 1.0, any more DP16KD or MULT18X18D, or an Fmax
below 107 MHz. LUT4 and CCU2C are reported apart.

=============  ============  ====  =====  ==========  ======  ==========  =========
Unit           TRELLIS_COMB  LUT4  CCU2C  Flip-flops  DP16KD  MULT18X18D  Fmax
=============  ============  ====  =====  ==========  ======  ==========  =========
oscillator     251           75    71     240         1       1           179.5 MHz
timing engine  2,356         952   557    3,282       0       1           125.1 MHz
=============  ============  ====  =====  ==========  ======  ==========  =========

These are the release 1.0 figures, which the working tree matched exactly
when the target was added. In ``make growth`` at commit 897ecdb, whose RTL
is that of release 2.0 (dac24e6), the timing engine measures 2,329
TRELLIS_COMB (1,175 LUT4 and 429 CCU2C), 3,053 flip-flops, no DP16KD, one
MULT18X18D and 115.1 MHz, against limits of 2,592 and 3,610, and the
oscillator, whose source is unchanged, measures the cells of the table
above and 176.4 MHz. Its netlist differs from release 1.0's only because
``otfb_pkg`` changed, and the placement moves with it. The engine keeps 3,282 flip-flops here against
the 2,062 of the table above, because the keep step stops synthesis from
merging the tree's copies.

The settled bit, the switch record and the live record add 166 flip-flops:
101 for ``switch_record``, 31 for the shift register of e, 33 for the last
judged tag's e and judgement, and one for ``settled``. The live record reads
flops that the engine keeps anyway. In ``make growth`` at commit 38e2e90 the
engine measures 2,325 TRELLIS_COMB (1,161 LUT4 and 432 CCU2C), 3,219
flip-flops, no DP16KD, one MULT18X18D and 117.6 MHz, against the same limits
of 2,592 and 3,610. The oscillator measures the same figures as at 897ecdb.
The TRELLIS_COMB count fell by 4 against 897ecdb although logic was added,
which lies within the noise of Yosys's LUT mapping described above.

Verification
------------

``tb/unit/timing_engine/run`` drives the RTL and ``model/timing_engine`` with
the same inputs and compares every output on every clock, with the default
parameters and two other sets (no ``RETURN_LEAD``, one fan-out stage and
other delays, and ``RETURN_LEAD`` = 37 with three stages), the switch runs
with all three. The comparison includes ``settled``, ``switch_record`` and
``live_record``, which no check of this test compares with their
definitions. The comparison of these three was seen to fail on three faults
planted in a copy of the model by hand (not part of ``run --plants``): e
shifted by 9 bits instead of 8, h in place of h₂ in the latched record, and
a re-arm that leaves ``settled`` set. No check of the test covers a flag
before the grid has settled, because every switch run locks for 200 turns
before it arms. Beside the model it checks, from floating point and the port
history alone: T_g within 2⁻³⁰ clocks of 80 MHz/(64·f_rev), D within 2⁻¹⁶,
INC from 0 to h/128 + 1 LSB below h·f_rev·2³²/40 MHz, the advance from 0 to
h/128·(T_x/512 + 1) + 1 LSB below ω·T_x, every ``out_base``/``out_mu`` within
2⁻¹⁵ grid samples of q computed from the fires seen at the ports, the trim
within 50 ppm on every clock, the trim's noise about a straight line over 300
turns as one-turn delay within 10 ps rms (a phase error of −84 dBc 1 MHz from
the carrier), the steady trim within 1 ppm of the link's frequency error,
every change of the applied trim 115 clocks after a delayed tag, ``tag_fault``
42 clocks after a tag judged bad and 3 clocks after a tag during an update
(10 and 113 clocks after a good tag, against 42 clocks for one 114 clocks
after it, which is judged), the response to a step of the tag's phase, the
fault rules and the re-arm. An Icarus run checks that no output is unknown
after reset.

The cut-tag runs (``cut``, with the default set and with ``RETURN_LEAD`` = 37)
end the dsp reset while the first tag is high, for tags 8, 13 and 20 clocks
wide, 0 to 19 clocks after it rose, with ``tag_offset`` of 250 or 390 clocks
and ``running`` set before a delayed tag from that edge could fall. The
delay must first start 2 clocks after the next real rising edge,
``tag_fault`` must stay high until that tag's delayed clock plus 2, and
``locked`` must rise with the fire labelled 0 that lies nearest that delayed
tag. Two control runs raise the tag one clock after the release.

The step runs (``step``) lock an engine and a twin on the same tags at 150
and at 200 kHz for 600 turns, with no tag jitter, then move every later tag of
the first engine by 6 clocks. A whole number of clocks keeps both engines
sampling their tags at the same phase. The difference of the two grids'
sample 0 over the next 4,500 turns is the step response, and it is compared
turn by turn with the difference equation of `Tag lock`_, run from the twin's
own lock error and trim at each of its tags, which set m_k and the fires on
which the two trims differ. The limit of 0.0005 clocks is the rounding of the
loop over K = 4,500 turns: s rounded to 2⁻⁴¹ clocks per grid period in I,
whose error moves the grid by at most 32·K²·2⁻⁴¹ = 3·10⁻⁴ clocks, P and the
trim rounded to 2⁻³³ clocks per grid period, 64·K·2⁻³³ = 3·10⁻⁵ clocks each,
and ``grid_frac`` read to 2⁻¹⁶ clocks at both grids, 4·10⁻⁴ clocks in all.
The overshoot must then agree within 0.0005/6 of the step, and the turn from
which the response stays within 2 % of the step within one turn plus
0.0005 clocks over the response's slope at that turn (2 turns).

For every switch it checks, from the port history and the carrier words
that the formulas give for the words read: one ``bank`` flip, in the clock
before the first launch with c + T_x ≥ t_s; INC before the straddling launch
and ADV before the ramp exactly; the straddle and the ramp within the bound
of `Switch accuracy`_, both about the predicted t_s and about the actual
t_{S₀}; INC₂ and ADV₂ after the straddle exactly, with the in-flight rule of
`A word in flight`_; t_s against S₀; the switch turn against the rule, from
the actual sample 0 times, unless a sample 0 lies within twice the t_s bound
of the threshold; ``restart`` on exactly the 64 fires from S₀; ``out_zero``
only on windows that reach S₀ − 64 to S₀ − 1 and on every such window from
port clock p + 2 + ``FANOUT_STAGES``; and the status after the switch, with
``switch_turn`` equal to the sample 0 count at the ports.

The commit sweep (``commits``, run with all three parameter sets) locks at
200 and at 202 kHz and, for T_ext of 0, 128, 224 and 255.996 clocks, reads
the first flagged word in every clock from 72 clocks before a core fire
labelled 0 to 3 clocks after it, and in three clocks about the threshold of
that sample 0 itself, 316 switches per frequency. Each switch gets the checks
above, and across the swept clocks the chosen turn must never fall as the
read moves later.

Every check was seen to fail on a planted fault (``run --plants``). The step
comparison fails against the loop as if the trim acted at once
(``steplag``), and the check of the 113-clock tag with a gap of 114 clocks
(``updategap``). Two of the plants are copies of the RTL: the turn choice of the earlier
version, which never waits for a second fire labelled 0, and a wait that
ignores a fire labelled 0 in the read clock itself. The commit sweep catches
both.

=============================================  ===================================
Scenario and figure                            Result
=============================================  ===================================
Sweep 150 to 200 kHz at 2 MHz/s after locking  4355 turns, every one with 64 grid
(ten times the real rate), h = 30,             samples, largest lock error
T_ext = 3 µs, 0.08 clock tag jitter            0.045 grid samples
Lock at 150 kHz after 250 turns                largest error 0.037 grid samples
                                               over 38 turns
Steady lock at 175 kHz, h = 50, no tag         trim 1.24 ppm rms, 7.09 ps rms of
jitter, 300 turns after 2000                   one-turn delay (limit 10 ps),
                                               largest lock error 0.014 samples,
                                               300 of 300 trim changes 115 clocks
                                               after their delayed tag
Steady lock at 150 kHz with the link 20 ppm    trim −19.90 ppm mean (limit ±1 ppm
high, 300 turns after 4000                     of −20), 6.66 ps rms, 300 of 300
                                               trim changes timed
``tag_offset`` changed 5 times while locked,   ``tag_fault`` up 3 clocks after each
to 200, 37, 390, 5 and 120 clocks, at          change, down 3 clocks after the
160 kHz, the last 20 clocks after a tag        next delayed tag, which labels its
2.5 samples early                              nearest sample 0; the early tag is
                                               dropped
First tag at 40 random grid phases, some at    nearest sample labelled 0 in 40 of
148 kHz                                        40, fires identical to an untagged
                                               twin
Tag 1.5 samples late                           good, no fault
Tag 3 samples late, 2.5 samples early,         fault, cleared by the next good tag
one tag missing
Tag 2.5 samples early                          ``tag_fault`` 42 clocks after the
                                               delayed tag
Second tag 10 clocks after a good one          ``tag_fault`` 3 clocks after the
                                               second delayed tag, cleared by the
                                               next good tag
Second tag 113 clocks after a good one         ``tag_fault`` 3 clocks after it,
                                               cleared by the next good tag
Second tag 114 clocks after a good one         ``tag_fault`` 42 clocks after it,
                                               judged outside the window
Tag phase step of 6 clocks at 150 kHz,         within 0.00011 clocks of the
4,500 turns against a twin                     sampled loop in every turn (the
                                               loop acting at once is 0.0028
                                               away), overshoot 20.836 % at turn
                                               1602 (analysis 20.836 %), within
                                               2 % from turn 3540 (3540)
Tag phase step of 6 clocks at 200 kHz          within 0.00011 clocks (0.0037 at
                                               once), overshoot 20.809 % at turn
                                               1604 (20.809 %), within 2 % from
                                               turn 3541 (3541)
Tag 1.9 samples early, then none, at 150 kHz   ``tag_fault`` 568 clocks (7.10 µs)
                                               after the delayed tag
Random F every 1 µs, h = 1, 30, 77, 127        exact against the model and the
                                               formulas
dsp reset in mid-traffic, six times            exact, locks again
=============================================  ===================================

The switch runs lock for 200 turns, arm, and flag the words for two turns.
The first six place the flag at a point of the turn, the last three place the
flagged word's read a few clocks inside or outside the rule for a given turn.
The t_s error is t_s at the straddle less t of S₀, and the ramp error the
largest of the straddle and ramp errors of `Switch accuracy`_.

==============================================  =============  ==========================
Switch                                          t_s error      Ramp error
==============================================  =============  ==========================
40 to 41 at 175 kHz, T_ext 0                    −0.0008        1 LSB
41 to 40 at 150 kHz, T_ext 3.19 µs              −0.0014        2 LSB
30 to 77 at 199.5 kHz, T_ext 1 µs               −0.0011        1 LSB
77 to 30 at 160 kHz, T_ext 3.19 µs              −0.0006        1 LSB
30 to 77 in a 200 kHz/s sweep from 170 kHz,     +0.0005        2.9·10⁵ LSB (0.025°), the
T_ext 3.19 µs                                                  change of ΔINC in the ramp
50 to 49 in a 200 kHz/s sweep from 185 kHz      +0.0018        62 LSB
30 to 77 at 150 kHz, read 4 clocks inside the   +0.0000        on that turn
rule
the same 4 clocks outside                       −0.0021        on the next turn; the turn
                                                               before missed by 3.6 clocks
77 to 30 at 200 kHz, 2 clocks inside            +0.0006        on that turn
==============================================  =============  ==========================

No output instant with a window into the zeroed turn came before the commit
in these runs. A flag with nothing armed raised ``harmonic_fault`` in the
clock after its read and held it until a HARMONIC write; a cancel before the
flag left the flag to fault and nothing switched; a cancel after the commit
was ignored and the switch ran; a reset while armed and one while committed
cleared the switch.

In the commit sweep with the default parameters (T_xfix = 29 clocks) every
one of the 632 switches met the rule, the checks above and the order of the
turns. Relative to the core clock in which a sample 0 S fires, the reads
selected the turns below. With T_ext of 224 and 255.996 clocks both ends of
the reads that select S + 64 lie in the sweep, and they span exactly one
turn, 396 clocks at 202 kHz and 400 at 200 kHz.

==========================  ==============  =====================  ==============
Sweep                       S for reads     S + 64 for reads       S + 128 for
                            up to                                  reads from
==========================  ==============  =====================  ==============
200 kHz, T_ext 0            −189            −188 to +3             none
200 kHz, T_ext 128 clocks   −317            −316 to +3             none
200 kHz, T_ext 224 clocks   −413            −412 to −13            −12
200 kHz, T_ext 255.996      −445            −444 to −45            −44
202 kHz, T_ext 0            −189            −188 to +3             none
202 kHz, T_ext 128 clocks   −317            −316 to +3             none
202 kHz, T_ext 224 clocks   −413            −412 to −17            −16
202 kHz, T_ext 255.996      −445            −444 to −49            −48
==========================  ==============  =====================  ==============

The t_s error was 0.0026 clocks at most, and the steps and advances stayed
within 0.11° of the integral about the actual t_{S₀}, which is the t_s error
times ΔINC/2 at Δh = 47. The nearest sample 0 lay 0.0019 clocks from the
threshold, inside the band in which either turn is accepted, and the engine
took the turn of the rule there. With the turn choice of the earlier
version, planted in a copy of the RTL, 105 switches landed one turn early,
on S + 64 where the rule gives S + 128, and 23 switches at 200 kHz and
T_ext = 255.996 clocks had no ramp at all, because the choice came too late
for their ramp start.

At a steady operating point the sampled loop overshoots by 20.806 % at
150 kHz. In the step run the tag's sampling phase repeats every three turns,
so the twin's trim moves a little at every tag, and the fires on which m
differs between the two engines add 0.0003 of the step, which the comparison
includes. The rows of the 113- and 114-clock tags and of the steps come from
the run of commit dca923d, in which all 168 checks and all 52 plants passed;
the analysis' own figures agree with the step runs' steady loop to the turn.

The lock error is measured against the tag time at the pin plus half a clock,
so it includes the tag's sampling jitter. The steady cases give the tag no
jitter, as the top-level testbench does, so that its sampling phase repeats
with the beat against the clock. With the proportional-only trim
(trim = ⌊e/1024⌋) the same testbench measured 205 ps rms of one-turn delay at
175 kHz and 176 ps at 150 kHz, and four of four ``tag_offset`` changes left a
permanent tag fault. The sweep runs at ten times the
real rate to keep the run short. At the real rate the drift per turn is ten
times smaller. The full 0.25 s sweep and the counters' saturation at 0xFFFF
were not run here.

Resamplers and comb
===================

Each channel moves its 20 MS/s stream onto the grid of 64 samples per turn
with ``grid_resampler``, runs the one-turn recursion on that grid in ``comb``
and brings the result back to 40 MS/s with ``return_resampler``. The comb's
turn buffer is indexed by the grid sample number modulo 512 (the history
index), so the comb itself knows nothing of time. Both resamplers take every
instant and fraction from the common timing bundle, as the Farrow resampler
paper does with its valid flags and its delay engine ("An Architecture for
Real-Time Arbitrary and Variable Sampling Rate Conversion With Application to
the Processing of Harmonic Signals", sections IV.B and IV.C).

Both resamplers are cubic Farrow structures with the coefficients, the
centred fraction d = μ − 1/2 and the tap convention of the filters section
(x[m] newest, μ = 0 on x[m−3]). They form their subfilter sets by the same
formula, the grid resampler in a bank of constant multipliers
(``grid_bank``) for every input sample and the return resampler on four
multipliers once per grid sample (``return_sets``), and they differ in how
they schedule the Horner steps.

Subfilter bank
--------------

A subfilter bank keeps a line of six complex taps that shifts on its ``shift``
input. For every shift it forms one subfilter set, the four branch values of I
and Q for the window whose newest tap is the sample just shifted in. I is
computed on the clock after the shift and Q on the next one, through one
folded bank of twelve constant products (three per branch). In
``farrow_bank`` the folded taps are registered, and the constant products and
the sum of each branch's first two products are formed in the following
clock. ``grid_bank`` places its registers differently (see below). The set
register loads I and Q together 5 clocks after the shift (the set latency)
and holds them until the next set. A 2-bit ``age`` counts the clocks since that load and stops at
3. Shifts must be at least two clocks apart. The grid resampler uses
``grid_bank``, described below. ``farrow_bank`` is the plain form of the same
bank and serves as the reference for ``grid_bank`` and ``return_sets``.

For a window with samples x (18-bit, I or Q) the bank computes, exactly:

- f_n = x[m−n] + x[m−5+n] for branches 0 and 2, and x[m−n] − x[m−5+n] for
  branches 1 and 3, n from 0 to 2 (19 bits),
- S_k = Σ (C[k][n]·f_n >>> 12) over n from 0 to 2 (27 bits),
- c0 = (S_0 + 2³) >>> 4, kept in 20 bits, in sample LSBs,
- c_k = (S_k + 2⁵) >>> 6 for k from 1 to 3, kept in 18 bits, in units of
  four sample LSBs.

Each product is exact, and dropping its 12 low bits before the sum shortens
the adders at a cost of less than 0.19 LSB in c0.

The two extra bits of scale on c1 to c3 give the Horner operands their
headroom. Let ‖Ck‖ be the sum of the magnitudes of C[k][n] over n, divided by
2¹⁶. For any 18-bit input, c_k stays within ‖Ck‖·2¹⁷ in c0's units and
‖Ck‖·2¹⁵ in operand units, and since the magnitude of d is at most 1/2, the
Horner operand v1 below stays within (‖C1‖ + ½‖C2‖ + ¼‖C3‖)·2¹⁵. The committed
coefficients stay below 3.8·2¹⁵ for both sets, under the 18-bit limit of
4·2¹⁵, so no operand can wrap. The bank repeats this bound at elaboration,
with two LSBs for the dropped bits and the rounding, and stops the build if a
coefficient change breaks it or breaks the branch symmetry.

Grid bank
---------

``grid_bank`` gives exactly the ``set`` and ``age`` of ``farrow_bank`` with
the grid coefficients on every clock, for any input in which shifts are at
least two clocks apart, with pauses and resets at any time. Its ports, the
set latency of 5 clocks and the reset values (a zero set, ``age`` = 3) are
those of ``farrow_bank``.

The tap line holds I and Q interleaved in twelve words. The shift enters I
at position 0 and keeps Q in a holding register, and the next clock enters
that Q, so the even positions 0 to 10 hold x[m] to x[m−5] of I for one clock
and then those of Q. The fold reads positions 2n and 10 − 2n on every clock,
which needs no I/Q multiplexer. Reset clears the twelve words, which is the
zero history of ``farrow_bank``. A shift on the clock after another shift
would meet the Q entry, and a simulation check in the RTL flags it.

Each of the six folded values (the sums f_0 to f_2 for branches 0 and 2, the
differences for branches 1 and 3) feeds one adder graph that forms the odd
parts of the magnitudes of its two coefficients. ``scripts/gen_filters.py``
searches the graphs and writes them to the ``GRID_FARROW_NODE_*`` arrays of
the filter package. Every node is u + (v << s) or u − (v << s) with s ≥ 1,
so the low s bits of u pass straight through. The 20 adders replace 25 for
separate multipliers, and no product is negated.

A coefficient C = ±o·2^t with o odd gives its product at the bank's cut
of 12 bits as follows, with r = 12 − t and y = o·f from the graph:

- for C > 0, floor(C·f / 2¹²) = y >>> r,
- for C < 0, floor(C·f / 2¹²) = −(y >>> r) − e, where e is 1 when the low
  r bits of y are not all zero,
- for r ≤ 0, the product is y << −r and e is 0.

Each branch sum takes its positive products first. The first two products
form the pair and the third is added to the rounding constant (2³ for c0,
2⁵ for c1 to c3). A negative product enters as a subtraction whose borrow e
is appended below the LSB of both operands, so each sum stays one carry
chain. A sum without a borrow appends a zero bit in the same way, because
Yosys otherwise merges the pair, the third product and their sum into one
carry-save tree in LUTs. The sums are 24 bits wide and wrap, which is exact
for the set, because c0 keeps bits 4 to 23 of S_0 and c1 to c3 keep bits 6 to
23. A branch whose three coefficients are all negative, or a coefficient whose
odd part is missing from the graph, stops the build.

The bank registers the tap line, the first graph stage, the products and the
set, and no register-to-register path in it chains more than two adders. The
graphs are at most three levels deep (1535·f, for example, is 1537·f − 2·f,
and 1537·f is f + 512·3·f), so the fold and the first level form one stage
and the second and third levels the next. The products are registered at the
cut, and the pair, the third product with the rounding constant and their
sum form the last stage. For a shift on clock t the steps are these:

=====  ====================================  ====================================
Clock  I                                     Q
=====  ====================================  ====================================
t      enters the tap line                   enters the holding register
t+1    fold and first graph level            enters the tap line
t+2    second and third levels, products     fold and first graph level
       cut and registered
t+3    branch sums and rounding, staged      second and third levels, products
t+4                                          branch sums and rounding
=====  ====================================  ====================================

The set register loads I and Q on the edge that ends clock t+4, which is the
set latency of 5 clocks. The first stage holds each node at its own width,
and each product is held at the width it can reach in the 24-bit sum. A
graph node more than three levels deep, or one listed before its operands,
stops the build, because the two-adder rule would then need another stage.

A transposed form, in which each new sample multiplies the twelve unique
coefficients and a register chain per branch accumulates the products, was
considered and not built. Its chain adds the two products of a fold pair at
different points, so it cannot floor their sum at the cut as the formula
does. It would have to carry the dropped bits of every open pair along the
chain to stay exact.

The bank and the whole grid resampler were synthesized out of context with
``synth_ecp5`` and placed and routed with
``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 107
--placer static``. The files are those of the grid resampler's unit test,
read with ``read_slang -D SYNTHESIS``, with ``farrow_bank.sv`` in place of
``grid_bank.sv`` for the ``farrow_bank`` rows. The single-stage rows are the
earlier grid bank, which registered the fold before the whole graph and the
pair before the last sum. LUT4, CCU2C and FF are Yosys's counts. Fmax is
given for seeds 1 to 3 where three are listed.

==================================  =====  =====  =====  ==========  ===================
Unit                                LUT4   CCU2C  FF     LUT4 + 2·   Fmax (MHz)
                                                         CCU2C
==================================  =====  =====  =====  ==========  ===================
``farrow_bank`` (grid)              218    493    744    1,204       not run
``grid_bank``, single-stage graph   32     412    739    856         126.8 (seed 1)
``grid_bank``                       33     422    945    877         203.3 (seed 1)
Grid resampler, ``farrow_bank``     336    553    1,082  1,442       115.2 (one run)
Grid resampler, single-stage graph  153    472    1,077  1,097       126.6, 127.2, 125.2
Grid resampler                      151    482    1,283  1,115       184.1, 169.0, 164.0
==================================  =====  =====  =====  ==========  ===================

The two graph stages cost 206 flip-flops, 10 CCU2C and one LUT4 per channel.
The single-stage bank's worst path ran from a fold register through the graph
into the third product's sum, and the grid resampler's worst path now runs
through a Horner loop's multiplier.

Horner arithmetic
-----------------

Both resamplers evaluate the same steps, with d = μ − 1/2 as a signed 18-bit
number in units of 2⁻¹⁸ (μ with its top bit inverted):

- v3 = c3,
- v2 = c2 + ((v3·d + 2¹⁷) >>> 18),
- v1 = c1 + ((v2·d + 2¹⁷) >>> 18),
- y = sat18(c0 + ((v1·d + 2¹⁵) >>> 16)).

v2 and v1 are 18-bit values and cannot overflow (see above). The last step
returns to sample LSBs, so its shift is 16, and the 21-bit sum saturates to
the 18-bit range −131072 to 131071. Every product is formed in one
MULT18X18D with registered operands and a registered product.

Resampler onto the grid
-----------------------

``grid_resampler`` shifts every decimated sample into its bank, so one set is
formed per input sample. When the timing bundle fires a grid slot at clock
c_f with fraction ``grid_frac``, the slot registers on c_f + 1 and captures
the newest set, its age a and the fraction. The grid sample then stands for
the input at time

  τ = c_f + grid_frac·2⁻¹⁶ − L_in, with the input lead L_in = 16 clocks,

where an input sample's time is the clock on which its valid is high. The
captured set is exactly the one whose x[m−3] is the latest input sample at
or before τ, because a set is available from the fifth clock after its
newest sample, the capture is one clock after the fire and x[m−3] is 12
clocks older than x[m] (12 + 5 − 1 = 16). The fraction is therefore
μ = (a + grid_frac·2⁻¹⁶)/4, which as Q0.18 is simply {a, grid_frac}, and no
multiplier is needed. This holds while the input valid comes on exactly one
clock in four, which the decimator guarantees while its own input runs.

I and Q each have a Horner loop on one multiplier (``farrow_loop``). The loop
loads v3 and d, multiplies on the next clock and feeds v2 back into the
multiplier operand on the clock after that, so each step takes two clocks.
The three products occupy the multiplier on the first, third and fifth clock
of the slot, and the next slot can load six clocks after the previous one.
The timing engine never fires two slots less than 6 clocks apart, and the RTL
flags it in simulation if it does.

======================  =====  =======  ==============================================
Port                    Dir    Width    Function
======================  =====  =======  ==============================================
``clk``, ``rst``        in     1        dsp clock, its reset
``timing``              in     93       ``timing_t``, of which ``grid_fire``,
                                        ``grid_frac`` and ``grid_index`` are used
``in``                  in     37       ``iq_t``, 20 MS/s, valid one clock in four
``out``                 out    37       ``iq_t``, one valid per grid slot,
                                        9 clocks after ``grid_fire``
``out_index``           out    9        ``grid_index`` of that slot, valid with ``out``
======================  =====  =======  ==============================================

**Input pauses.** The input pauses whenever the ADC crossing restarts, and
it resumes on any clock. Two inputs must never be less than four clocks apart,
but a longer gap is allowed. In general the captured set is that of x[m], the
latest input at or before ⌊τ⌋ + 12, and the age is
a = min(⌊τ⌋ + 12 − t_m, 3), with t_m the time of x[m], because the age
counter stops at 3. Every slot still gives its output 9 clocks after the fire,
so the grid keeps exactly 64 samples per turn, and the value follows from the
formulas above with that set and age:

- While the six taps x[m−5] to x[m] lie 4 clocks apart, the output is the
  input interpolated at τ' = t_m − 12 + a + ``grid_frac``·2⁻¹⁶. In a steady
  stream τ' = τ. In a pause τ' stays between t_m − 9 and t_m − 8, in the
  last quarter of the window's centre interval, so the output stays close to
  the last interpolated value and is never extrapolated.
- For the five inputs after a pause the taps hold samples from both sides of
  it, and the output is the bank's formula applied to that window, which
  interpolates neither stretch.
- Before the first input after a reset the taps are zero, and so is the
  output.

The model gives the same values in all three cases. A simulation monitor in
the RTL flags inputs less than four clocks apart and, at every capture,
recomputes a from the input valid times by the rule above, so a pause alone
is never flagged.

Comb
----

The comb computes, for the grid sample x[n] with history index n,

  y[n] = sat18( ((a·y[n−64] + 2¹⁶) >>> 17) + ((b·x[n] + 2¹⁵) >>> 16) )

for I and Q alike, with a = ``comb_feedback`` (Q1.17) and b = ``comb_gain``
(Q2.16) from the channel settings, and writes y[n] at n. The settings port is
named ``settings`` because ``config`` is a reserved word in SystemVerilog.

The turn buffer is one DP16KD used as 1024 × 18, with I at address 2n and Q
at address 2n + 1. Only the recursion uses it, through port A. One multiplier
forms b·x and the other a·y, each for I and then Q. If x[n] is valid on clock
t0, port A works on these clocks:

=====  ===============================
Clock  Port A
=====  ===============================
t0+1   read y[n−64], I
t0+2   read y[n−64], Q
t0+5   write y[n], I
t0+6   write y[n], Q
=====  ===============================

All four fall within six clocks, so slots 6 or more clocks apart never meet
on the port. Slots closer than 6 clocks are flagged in simulation. The comb
hands y[n] to the return resampler on ``out``, with I and Q together and
``out_index`` = n, on clock t0+6, one clock after the Q write. ``comb_input``
is ``in`` one clock later, for the post-mortem store.

After reset the comb clears the buffer with a sweep that writes zero to one
address per clock on port A, on the 1024 clocks that follow the release.
While it sweeps, grid samples are dropped (neither written, nor used by the
recursion, nor sent on ``out``). Afterwards every location that has not been
written since the reset reads as zero, so the first turn after the sweep sees
a zero history. The sweep takes 12.8 µs, during which the drives are held at
mid-scale anyway.

**Harmonic switch.** The turn buffer holds a history demodulated at the old
harmonic, so the comb restarts at every switch. For a grid sample whose fire
carries ``restart`` in the bundle, the recursion reads zero in place of
y[n−64], and

  y[n] = sat18((b·x[n] + 2¹⁵) >>> 16).

The timing engine marks the 64 fires of the turn that starts at the switch
(see the harmonic change section). The grid resampler hands each sample to
the comb 9 clocks after its fire, so the comb delays each fire's mark by 9
flops and latches it with the sample. The mark then clears the operand of
the a·y product, whose flop takes the clear as a synchronous reset. The
following turn reads the restarted turn from the buffer as usual, so the
comb rebuilds as after the sweep.

======================  =====  =======  ==============================================
Port                    Dir    Width    Function
======================  =====  =======  ==============================================
``clk``, ``rst``        in     1        dsp clock, its reset
``timing``              in     93       ``timing_t``, of which ``grid_fire`` and
                                        ``restart`` are used
``settings``            in     118      ``channel_config_t``, of which
                                        ``comb_feedback`` and ``comb_gain`` are used
``in``, ``in_index``    in     37, 9    grid sample and its history index
``out``, ``out_index``  out    37, 9    y[n] and n, 6 clocks after ``in``
``comb_input``          out    37       ``iq_t``, ``in`` delayed by one clock
======================  =====  =======  ==============================================

Return resampler
----------------

``return_resampler`` produces one output for every ``out_strobe`` of the
timing bundle, interpolated at the history position
q = out_base + out_mu / 2¹⁸. Its window runs from out_base − 2 to
out_base + 3, so the interpolated point falls exactly on q and the unit adds
no group delay in grid samples (G = 0).

For an instant whose ``out_zero`` is set, the output is zero (I and Q) with
its valid flag. The timing engine sets the flag for the instants whose
window holds a sample of the turn before a harmonic switch, because that
window would mix the two harmonics (see the harmonic change section). The
flag travels with its instant through 20 flops and clears the Horner
pipeline's output, which adds one gate to the path from the pipeline's
output register into the remodulator's path sum.

The unit forms the subfilter set of every grid sample once, when the comb
hands it over, and keeps it in a set memory indexed by the history index.
At each output instant it reads the set whose newest tap is out_base + 3 and
starts its Horner pipeline with it. Because every instant reads the set of
its own window by index, a step of the read point (⌊D⌋ changes), a jump of
``out_base`` after a change of ``external_delay`` or a slot in which the
read point does not move never skips or repeats a history sample.

**Sets.** ``return_sets`` keeps the last eight comb outputs in a window of
two LUT RAM copies (16 × 18, I at even and Q at odd addresses), one feeding
the newer and one the older tap of each pair. For the sample y[n] entering
on clock t, the unit takes one tap pair per clock on t+1 to t+6, the pairs
n = 0, 1, 2 of I and then of Q, and forms the folded sum and difference
(19 bits). MULT18X18D ports are 18 bits wide, so the fold f is split into
h = f >>> 1 and its low bit b, which is the same for the sum and the
difference. Each branch k has one multiplier, which forms C[k][n]·h, and the
product is corrected and cut at the bank's DROP of 12 bits in one add:

  (C·f) >>> 12 = (C·h + b·(C >>> 1)) >>> 11

This is exact for any integer C, because C·f = 2·(C·h + b·(C >>> 1)) +
b·(C mod 2) and the last term cannot carry past bit 11. The first pair of
each half also adds the rounding constant of its branch (2³ for c0, 2⁵ for
c1 to c3, at the scale of S_k) as 2¹¹ times that constant. A 24-bit sum per
branch adds the three terms of I and then of Q, and c0 = S_0 >>> 4 and
c_k = S_k >>> 6 are its bit fields. The sets are therefore bit-identical to
those of ``farrow_bank`` with the return coefficients for the same six
samples, which the unit test checks on every set. Multiplier operands and
products, the corrected terms and the sums are registered in fabric.

For a set formed from the six latest comb outputs x (newest first), in the
order they arrived, each clock carries:

=====  ===================================================================
Clock  Step
=====  ===================================================================
t      write I of y[n] into the window
t+1    write Q, fold pair 0 of I, load the coefficients
t+2    products of pair 0, fold pair 1
t+3    correct and cut pair 0
t+4    first term of I into the sums
t+7    write the I word of set n, first term of Q into the sums
t+10   write the Q word of set n
=====  ===================================================================

Inputs must be at least 6 clocks apart, which the grid guarantees, and the
RTL flags closer ones in simulation.

The set memory holds 256 sets, indexed by the history index modulo 256, in
two DP16KD used as 512 × 36. A word holds c0 to c3 of I or of Q in 19, 18,
17 and 17 bits (71 bits), which the bounds of the subfilter bank section
allow: with the committed coefficients the bounds, including two LSBs for
the dropped bits and the rounding, are 184,450 for c0, 81,298 for c1, 53,762
for c2 and 62,850 for c3, and the unit stops the build if a coefficient
change breaks one of these widths or the 24-bit sums. I is at address 2n and Q
at 2n + 1 (n modulo 256). A read request on clock r (``read_enable`` with
``read_index``) reads Q on r and I on r+1. Q is held in a register from r+2
to r+3 and I comes straight from the EBR on r+2, which is the load clock of
the Horner pipeline, so the set meets the pipeline's rule that Q holds on
the clock after the load. Reads must not come on two consecutive clocks. The
live part of the memory is about 70 sets (D ≤ 61 plus the samples in
flight), so 256 entries never alias.

**Timing of a set.** The set of sample n is written completely on the edge
that ends clock t+10, so it can be read from t+11. With the grid resampler
and the comb wired straight, t = c_f + 15 for a sample fired in the bundle
on clock c_f (9 clocks in the grid resampler and 6 in the comb), and the set
can be read from c_f + 26. The unit reads the set of an instant at clock s on
s+9. The timing engine takes n_ref from the slots fired before s −
``RETURN_LEAD``, so c_f ≤ s − 25, and the newest tap is at most n_ref while
⌊D + x⌋ ≤ 61 (timing engine section). Every set is therefore written at
least 8 clocks before it is read, with ``RETURN_LEAD`` = 24 and
``FIXED_DELAY`` unchanged. The unit test measures exactly this margin with D
at its bound. A register stage placed between the grid resampler and the
comb would use one clock of it. The RTL checks in simulation that no set is
read on or before the clock of its write and that no read addresses a set
whose sample arrives within the next 64 clocks. Because a relabel of the
grid moves the history index under the sets in flight, an early read is
reported 64 clocks after it happens, and not at all if the input index
jumped within 192 clocks before it or 64 after it.

**Reset and clearing.** After reset the unit sweeps the window and the set
memory with zero, one address per clock for 512 clocks, and drops comb
outputs while it sweeps. Reads issued during the sweep are sent to address
0, which the sweep clears on its first clock, so they return a zero set
(you must not read on the first clock after the reset). Afterwards a set
that has not been written since the reset reads as zero. In the channel the
comb's own sweep of 1024 clocks covers this one, so no comb output is lost
to it.

**Index jumps.** A set is always formed from the six comb outputs that
arrived last, whatever their indices. While the grid index runs on by one
per sample, which is always the case except at a relabel, this is the
window out_base − 2 to out_base + 3 of the turn buffer. When a relabel makes
the index jump, the five sets after the jump mix samples from both sides of
it, and a read of an index not yet written under the new labels returns the
set last written at that index modulo 256 (or zero since the reset). A
relabel only happens when the tag lock is taken, while the drives are
tripped. A change of ``external_delay`` only moves ``out_base``, and every
set read after it is exact.

**Horner pipeline.** The Horner steps run in a pipeline on three
multipliers (``farrow_pipeline``), one per step, with I on one clock and Q
on the next. A new instant can therefore start every second clock, and
never on two consecutive clocks. The pipeline reads the Q branches from the
set on the clock after the load, so the set must not change on that clock.
Each copy of the fraction loads once per instant and serves I and then Q. c1
and c0 wait 4 and 6 clocks in two 16-entry LUT RAM rings. The RTL flags a
load on two consecutive clocks, and a set that changes on the clock after a
load, in simulation. The output appears 9 clocks after the load.

The instant registers on s+1 with its target out_base + 3, the target waits
in flip-flops until the read on s+9, the set is loaded on s+11 and the
output is valid on s+20. The fraction waits in a 16-entry LUT RAM ring that
is written on every clock and read 11 clocks behind the write.

======================  =====  =======  ==============================================
Port                    Dir    Width    Function
======================  =====  =======  ==============================================
``clk``, ``rst``        in     1        dsp clock, its reset
``timing``              in     93       ``timing_t``, of which ``out_strobe``,
                                        ``out_base`` and ``out_mu`` are used
``in``, ``in_index``    in     37, 9    comb output y[n] and n, at least 6 clocks
                                        apart
``out``                 out    37       ``iq_t``, 40 MS/s, 20 clocks after
                                        ``out_strobe``
======================  =====  =======  ==============================================

``return_sets`` has the same ``clk``, ``rst``, ``in`` and ``in_index`` and
these ports:

======================  =====  =======  ==============================================
Port                    Dir    Width    Function
======================  =====  =======  ==============================================
``read_enable``         in     1        set read request, never on two consecutive
                                        clocks nor on the first clock after reset
``read_index``          in     9        history index of the set's newest tap, of
                                        which the low 8 bits are used
``set``                 out    148      ``subfilter_set_t``, I on the second clock
                                        after the request, Q on the second and third
======================  =====  =======  ==============================================

Figures for the loop delay
--------------------------

The units hold these figures as local parameters (``INPUT_LEAD`` and
``LATENCY``), and their models as ``grid_resampler::kInputLead``,
``grid_resampler::kLatency``, ``return_resampler::kReadDelay`` and
``return_resampler::kLatency``.

==================================================  ============
Figure                                              Value
==================================================  ============
Grid sample time minus input time                   16 clocks
``grid_fire`` to ``out`` valid                      9 clocks
Comb ``in`` valid to comb ``out`` valid             6 clocks
Comb ``out`` valid to the first read of its set     11 clocks
``out_strobe`` to the set read                      9 clocks
``out_strobe`` to return ``out`` valid              20 clocks
Return group delay G                                0 samples
==================================================  ============

A return output valid on clock s + 20 carries the history at q(s), which the
timing engine forms for the time s − ``RETURN_LEAD``, and that history sample
stands for the decimated input 16 clocks before its grid time. The three
units therefore add 16 + 20 + ``RETURN_LEAD`` clocks to the part of the loop
delay that is fixed in time (T_fix), and nothing to the part fixed in grid
samples.

Resources and timing
--------------------

Each unit was synthesized alone with ``yosys -p "read_slang -D SYNTHESIS
<files> --top <unit>; synth_ecp5 -top <unit> -json <unit>.json"`` and placed
and routed with ``timeout 1500 nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --freq 107 --json <unit>.json --placer static --seed 1``,
which met 107 MHz for every unit. The grid resampler was also routed on seeds
2 and 3, and the worst of the three is given. LUTs are nextpnr's TRELLIS_COMB
count, which includes the carry cells and the LUTs of distributed RAM. RAMW
is the count of TRELLIS_RAMW cells, one per 16 × 4 distributed RAM.

====================  ==========  ======  ======  =====  ===  =======
Unit                  Fmax (MHz)  LUTs    FFs     RAMW   EBR  MULT18
====================  ==========  ======  ======  =====  ===  =======
``grid_resampler``    164.0       1,293   1,283   0      0    2
``comb``              167.3       182     280     0      1    2
``return_sets``       173.9       558     495     10     2    4
``return_resampler``  159.4       878     869     25     2    7
====================  ==========  ======  ======  =====  ===  =======

The return resampler includes ``return_sets`` (four multipliers, two EBR,
10 RAMW for the window) and ``farrow_pipeline`` (three multipliers). Against
the version that fetched history samples into a bank of twelve constant
multipliers, the return resampler lost 989 LUTs and 203 FFs and gained four
multipliers, two EBR and ten RAMW, and the comb lost its second read port
(12 LUTs, 62 FFs). The whole ``channel`` synthesized and placed alone the
same way went from 7,320 to 6,295 LUTs (2,418 to 2,008 CCU2C, 1,488 to
1,391 LUT4), from 5,791 to 5,526 FFs, from 12 to 16 MULT18X18D and from 3
to 5 DP16KD, at 114.7 and 115.7 MHz. The critical path of the return
resampler now runs from the set memory's output through the pipeline's I/Q
select into its c1 ring.

The shift-and-add multiplier (``constant_multiplier``) passes the low bits of
the lower term of every node straight through and adds only the bits above
them. This is exact, shortens the carry chains, and keeps Yosys from merging
the chained adders of a register stage into a carry-save tree in LUTs, which
measured about 20% more LUTs on the decimator.

The grid resampler needs no alignment memory, because the set it needs is
always the newest one. The comb holds the turn buffer only. The direct gain
and the direct-path interpolator that the unit plan placed beside it are not
part of these three units.

Verification
------------

``tb/unit/grid_bank/run`` builds ``grid_bank`` beside ``farrow_bank`` with
the grid coefficients, drives both with the same inputs and compares every
bit of ``set`` and ``age`` after every clock edge and after every reset
assertion. Its scenarios are uniform random samples with shifts every 4 and
every 2 clocks, random gaps with long pauses, small samples, full scale of
either sign, alternating signs, I and Q of opposite sign, extreme values, and
resets asserted between edges on 1% and 5% of the clocks. The inputs change
on every clock between shifts. ``PLANT=borrow``, ``rounding``, ``line``,
``reset`` and ``width`` (no borrow for a negative product, a doubled rounding
constant, a fold that reads the wrong tap, a tap word that reset leaves, a
product register one bit too narrow) and ``BAD_INPUT=consecutive`` were each
seen to fail it.

``tb/unit/grid_resampler/run``, ``tb/unit/comb/run``,
``tb/unit/return_sets/run`` and ``tb/unit/return_resampler/run`` build each
unit with Verilator, drive it and its C++ model with the same inputs on
every clock and compare every output. A small stand-in for the grid
accumulator drives the timing bundle with T_g from 6.25 to 8.33 clocks,
fixed and swept. The comb's test delivers every grid sample 9 clocks after
its fire, as the grid resampler does, and the return resampler's test 15
clocks after it, as the grid resampler and the comb do. The
registers and memories start from random values. The model-independent
figures are these:

- the interpolation error of a complex tone at 0.9 of full scale, against the
  tone evaluated in double precision at the exact grid time or history
  position, must not exceed the specification's −80 dBc per resampler,
- the grid resampler gives exactly one output per slot, 9 clocks after it,
  with its index,
- with the input paused for 1,234 clocks and resumed on another of the four
  phases, and with the input starting 301 clocks after a reset, the slots
  held in the pause are scored with the others against the tone at τ' and
  meet the same limit, and before the first input the output is zero,
- the return resampler gives one output per instant, 20 clocks after it,
  reads the set of ⌊q⌋ + 3 at every instant, and the sets it reads advance
  one history sample at a time while D ramps across integers in both
  directions at 0.002 samples per clock and steps by ±0.05 across an
  integer,
- every set that the return resampler reads was complete in the set memory,
  with a margin of exactly 8 clocks when D sits at its bound of 60.99,
- every set read from ``return_sets`` equals the formula of the subfilter
  bank section evaluated on the six samples that entered last, and every set
  equals the one ``farrow_bank`` forms from the same samples, with random and
  full-scale samples and with index jumps, and a set read during the sweep
  or not written since the reset is zero,
- every comb slot comes out 6 clocks after it with its index and equals the
  recursion evaluated in floating point with the rounding and saturation
  above, with random samples and settings (saturating in about half of the
  slots), and the first turn after the sweep sees a zero history,
- an impulse with a = 0.5 and b = 1 echoes every 64 samples, halving,
- across a harmonic switch, with the 64 fires of the switch turn marked
  ``restart``, an impulse two turns before the switch echoes once and then
  stops, and with random samples and settings every restarted sample equals
  round(b·x) and the turns around it follow the recursion,
- for instants whose window holds a sample of the turn before a switch,
  marked ``out_zero``, the return resampler gives exactly zero 20 clocks
  after the instant (216 and 221 instants in two segments), and the
  instants around them are scored against the tone as before,
- each figure holds again after a reset in mid-traffic.

========================================  ==========
Measured tone error                       Worst
========================================  ==========
Grid, ±1.0 MHz, T_g = 8.33 clocks         −98.4 dBc
Grid, 0.25 to 0.75 MHz, T_g = 8.33        −99.4 dBc
Grid, +1.0 MHz, T_g = 6.25 clocks         −98.7 dBc
Grid, ±1.0 MHz, T_g swept, with a reset   −99.5 dBc
Grid, +1.0 MHz, T_g = 8.33, input paused  −98.8 dBc
Grid, −0.75 MHz, T_g = 6.25, late input   −99.8 dBc
Return, ±1.0 MHz, 9.6 MS/s grid           −85.7 dBc
Return, 0.75 MHz, 9.6 MS/s grid           −92.6 dBc
Return, ±1.0 MHz, D ramped or stepped     −85.6 dBc
========================================  ==========

Setting ``PLANT`` to the name of a fault builds a copy of the RTL with that
fault (a coefficient, the fraction's centring, the set age, the output index
or latency, the recursion distance, the rounding of b·x, the sweep length,
the comb output register, the fold's low-bit correction, the rounding
constant of the sets, a tap pair, the set write address, the blanking of
reads during the sweep, the set memory sweep, the target index, a late
capture, an early output, a c0 delay one clock short, a restart mark that
the comb ignores or delays one clock too long, a zero mark that the return
resampler ignores or applies one clock early), and ``BAD_INPUT``
breaks a rule of the inputs (slots 5.6 clocks apart, two grid resampler
inputs 2 clocks apart, two comb or set inputs 5 clocks apart, a set read
before its write, grid samples delivered 9 clocks late). Every check,
including the RTL's own simulation checks, was seen to fail on one of them.
``MONITORS=off`` builds without the RTL's checks, so that the testbench's
checks can be seen to fail on their own. ``SEED`` changes the random start
values.

Not run here: a four-state run of the units alone (the four-state run of
``otfb_top`` checks their valid flags after reset), and any run of the units
together with the real timing engine, which the top-level testbench covers.

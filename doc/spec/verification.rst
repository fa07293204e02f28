Top-level verification
======================

The top-level testbench drives ``otfb_top`` at its pins and checks it against
the bit-exact model of the dsp domain. It is built with Verilator 5 and
``--timing``, so the board's clocks and data are generated with delays in
picoseconds, and it includes the project's own simulation models of the ECP5
primitives from ``sim/ecp5/``.

Bench
-----

``tb/top/tb_top.sv`` instantiates ``otfb_top`` and connects every pin to a
source or a monitor. Each source keeps its own schedule in C++ and returns the
time of its next edge through DPI, so the sources never share a clock.

=================  ==========================================================
Source             What it sends
=================  ==========================================================
Reference          40 MHz with an optional frequency offset and a linear drift
                   in ppm, and gaps of any length for loss tests.
ADC                A bit-accurate octal serializer. Frame n starts a fixed
                   board delay (6.1 ns unless the scenario sets another) after
                   reference edge n, so the ADC follows the reference and its
                   drift. Lane 2k carries bits [13:7] of channel k and lane
                   2k+1 bits [6:0], MSB first. The frame lane carries 1111000.
                   Each edge of the DDR bit clock sits in the middle of a bit.
                   The bit clock can be held low for restarts.
Link               100 MHz from its own oscillator with a ppm offset, one word
                   every 100 link clocks, or every 65 during a burst. Data
                   and frame change on the falling edge. The word holds the
                   sequence count, f_rev(t) at its first bit in units of
                   2⁻¹² Hz and the CRC-16/CCITT-FALSE. The count starts at
                   0xFFF0, so every run wraps it. Bit 31 of f_rev carries
                   the switch flag of a harmonic change (see `Harmonic
                   switches`_).
Tag                50 ns high at every revolution phase n + 0.3 (or the
                   scenario's phase) of the true revolution, with optional
                   uniform jitter, shifts and gaps.
RGMII              The host's frames on ``rgmii_rxd`` and ``rgmii_rx_ctl`` with
                   the receive clock at 125 MHz and a ppm offset, as described
                   below.
=================  ==========================================================

The revolution frequency is piecewise linear in time. Its phase is
integrated in closed form and inverted exactly, so the bench knows, for any
time t, the time s(t) whose phase is one turn before the phase at t + T_ext.
Each channel's probe is a sum of lines at offsets from the carrier h·f_rev,
each line's phase being 2π(h·φ_rev(t) + f_k·t) + θ_k, so the carrier follows
a sweep exactly. The probe is rounded and clamped to 14 bits.

=================  ==========================================================
Probe              Lines
=================  ==========================================================
``multitone``      Nine lines of 0.1 of full scale at −0.95, −0.7, −0.45, −0.2,
                   0, +0.15, +0.4, +0.65 and +0.9 MHz.
``tone``           One line at the given offset, full scale (8191) unless the
                   scenario gives another amplitude.
``burst``          One line at the carrier, 0.9 of full scale, with a Gaussian
                   envelope of 0.5 µs standard deviation every 4 µs.
=================  ==========================================================

A channel marked ``off`` carries a multitone at 0.02 of full scale, so that
every ADC word stays distinct for the crossing check.

Host
----

Every register access of a scenario is a request of the host protocol,
carried in a UDP datagram on the RGMII pins and answered through the whole
bridge. The host is written in C++ (``tb/top/rgmii_host.cpp``, with the
frame builders in ``tb/top/ethernet.cpp``) and uses the addresses below.

==============  ==========================  =======================================
Station         MAC                         IPv4 address and UDP port
==============  ==========================  =======================================
Bridge          02:4F:54:46:42:01           192.168.10.10, port 20308
Host            0A:1B:2C:3D:4E:5F           192.168.10.1, port 50123
==============  ==========================  =======================================

The host drives each byte as a PHY with its receive clock delay on would.
The low nibble and RX_DV change a quarter period ahead of the rising edge of
``rgmii_rxc``, and the high nibble and RX_DV xor RX_ER a quarter period ahead
of the falling edge. A frame is sent with seven bytes of 0x55, the SFD, the
frame padded to 60 bytes and the FCS, and frames are at least 12 byte times
apart. On the transmit side the bench takes the low nibble and TX_EN on the
rising edge of ``rgmii_txc`` and the high nibble and TX_EN xor TX_ER on the
falling edge.

Every transmitted frame must start with the exact preamble and SFD, carry a
good FCS with TX_ER clear and follow the previous frame after at least 12
idle bytes. The only bad frame allowed is one cut by a forced eth_tx reset.
A UDP reply must equal, byte for byte and FCS included, the frame that the
bench builds from its payload with the header fields of the Ethernet
section. An ARP or echo reply must equal the frame that the bench built when
it sent the request, and any other frame fails the run.

The host keeps the rules of the host protocol section. It starts with an
ARP request and a resync, numbers each request one above the last executed
one, keeps one request outstanding and sends the same datagram again when no
reply comes within 10 µs plus 0.4 µs per operation, at most eight times. An
out-of-sequence reply with the synchronized bit clear makes it resync and
build the request again in the new session. A reply that does not echo the
outstanding request is counted as stale and dropped. Every executed or
cached reply must show the synchronized bit, the host's session, the
request's number as the last number and one entry per operation, with zero
data for every write and every failed access.

The bench checks the read data of every reply against its own account of
the registers.

=================================  ===============================================================
Register                           Expected read data
=================================  ===============================================================
IDENT, TRIP_CLEAR                  0x4F544642 and zero
RELEASE, INTERFACE_REVISION        the values that the scenario's ``identification`` action gives
BUILD_ID, BUILD_FLAGS              the values that ``tb/top/run_scenarios`` takes from git with
                                   ``tb/top/git_build_id``, which joins the trees of HEAD (or of a
                                   stash commit when tracked files differ) and does not call
                                   ``scripts/build_id.py``
dsp settings                       the last value written with status ok, in its field width and
                                   sign-extended, and zero after a dsp reset. The last read of a
                                   register in a request must also equal the setting that the
                                   model receives from the register file's outputs.
HOST_TRIP, RESET_CONTROL           the last value written, zero after a guard reset
CAPTURE_CHANNEL                    the last value written, zero after an eth_tx reset
WORDS_ACCEPTED                     the words delivered to the timing engine since the dsp domain
                                   left reset, counted between 3 µs before the request was sent
                                   and the reply
CRC_ERRORS to RANGE_ERRORS         the bench's own link rules over the words sent since the last
                                   link reset, in the same window
FREQUENCY                          the frequency of a word delivered in that window
TAG_STATUS, GUARD_STATUS [1:0]     the tag fault, RF-off pin and trip level, unless it changed in
                                   the window
TRIP_COUNT                         never below the previous read, except across a guard reset
CAPTURE_STATUS                     the trip level, unless it changed within 5 µs of the request
=================================  ===============================================================

The other registers are printed and checked only where a scenario gives the
expected value. A general read or write in a scenario also gives the status
that its access must answer.

Post-mortem readback
~~~~~~~~~~~~~~~~~~~~

The bench keeps the model's grid resampler output of every channel, which is
the comb input that the store writes, with the clock and grid index of each
word. After a trip the readback reads CAPTURE_STATUS, P, X and L, writes and
reads CAPTURE_CHANNEL, and then reads I and Q of the newest words, address
(P − 1 − k) mod 6144 for word k, 32 words to a request. The readback passes
when the words read are a run of the model's history, newest first, when X
is the grid index of the newest word and the labels of the newest
min(L, words read) words step down by one, and when the store stops at the
trip. The model's clock c starts at the edge at which the trip reaches the
first flop of the DAC interface's synchronizer. A grid word of an earlier
clock must be the newest one stored, and the word of clock c must not be
stored, because it reaches the store one edge after the store has frozen.
When the trip comes with a dsp reset, as after a reference loss, the reset
sets both flops of the store's synchronizer at once. The store then stops two
clocks earlier, at clock c − 2, or at c − 1 when the reset rose after the
rising edge that ends clock c.

Switch snapshot readback
~~~~~~~~~~~~~~~~~~~~~~~~

The bench also keeps the model's switch record and live record of the clock
of every grid word. The snapshot readback reads SNAPSHOT_STATUS to
SNAPSHOT_TRIM, writes and reads CAPTURE_CHANNEL, and then reads I and Q of
all 1024 words of the channel, address (``pointer`` − 1 − k) mod 1024 for
word k, 32 words to a request, which takes about 0.8 ms. It passes when
the store is frozen and the words are a run of the model's history, newest
first, and when the store stopped at the stop word: the model's next word
must be sample 0 of turn E + D, with D as the scenario gives it.
``first_index`` must follow the newest word's index, ``labelled`` must read
1024 with no jump in the run, and ``first_turn`` must equal the turn count
of the oldest word and the newest turn start's less 15 (less 16 when
``first_index`` lies inside a turn). The event word is the word of the run
(or the stop word with D = 0) that is sample 0 of turn E. For a switch
``trigger`` must read 1, E must be the model's last switch turn at the stop
word, and the switch state must equal the model's switch record at the
event word. For a trigger ``trigger`` must read 2 and the state must equal
the model's live record at the event word. A readback with ``same`` must
read the record and all 1024 words exactly as the readback before it.

Model feed
----------

The model is ``otfb::OtfbModel`` in ``model/otfb_model.h``. It composes the
timing engine, eight channels as ``rtl/channel.sv`` wires them, and the DAC
interface with its output registers. On every falling edge of the processing
clock the bench reads, through hierarchical references, the values that the
next rising edge will sample at the dsp side of every crossing:

* ``adc_valid`` and ``adc_sample`` at the ADC FIFO output,
* ``word_valid``, ``word_frequency`` and ``word_sequence`` at the link
  crossing output, with the timing engine's ``word_read``,
* the timing and channel settings at the register file outputs,
* the dsp reset.

The tag and the trip reach their units asynchronously. For them the bench
takes the first synchronizer flop, which holds the level at the rising edge.
The model then steps through one clock cycle, one falling edge late, and its
outputs for that cycle are compared with what the design showed in it.

``model/otfb_model.cpp`` wires the unit models as ``rtl/channel.sv`` wires the
units. The timing engine's model gives its port values during a clock, while
the channel units' models give their registered outputs after the clock's
edge, so the composition holds each unit's outputs for the clock in which
the next unit sees them. The DAC interface, with its trip synchronizer and
its output registers, is written out in the composition itself. To locate a
DAC mismatch, the bench also compares every unit of channel 0 with its model
on every clock and prints the first clocks at which a unit departs.

Checks
------

A check that cannot run fails: a missing tool, file or result line, a crash,
a time-out or a record too short to measure counts as a failure.

=============================  ==============================================  ==========================
Check                          Method                                          Pass limit
=============================  ==============================================  ==========================
DAC pins equal the model       Every word and select latched at the rising      exact, every word
                               edge of each forwarded clock is compared with
                               the model's word for the same cycle.
Timing bundle equals the       ``timing_common`` against the model every        exact, every cycle
model                          cycle out of reset.
ADC crossing                   Every ADC word at the FIFO output must be the    none lost or repeated,
                               next frame sent. After each start the bench      latency change below
                               finds the frame and prints the latency from      0.5 ns
                               the frame's first bit at the pins to the
                               sampling edge.
Link crossing                  Every word delivered must be the next word       in order, none missing
                               that the link rules accept. The bench applies    outside a burst
                               the rules of the link section on its own. A
                               word missing within 5 µs of a burst is counted
                               for LINK_DROPPED instead.
Grid samples per turn          Grid index steps by one per fire except at       exactly 64
                               the relabel, and exactly 64 fires from one
                               index 0 (mod 64) to the next.
Processing clock               Falling edges 12.5 ns apart whenever the dsp     ±20 ps
                               domain is out of reset.
DAC data eye                   Time from the last settled data change to the    3 ns each
                               latching edge and from it to the next change.
Host replies                   Every frame from the transmit pins against the   exact, every frame
                               frame that the bench builds, as described
                               above.
Register reads                 Every read against the bench's account of the    exact or in the window
                               registers, every status against the scenario.
Post-mortem readback           Words, record and stop against the model.        exact
=============================  ==============================================  ==========================

Figures
-------

Every figure is measured at the pins. An ADC sample is placed at the first
bit of its frame on the lanes. A dual DAC takes the words of channels 2k and
2k+1 in turn and is assumed to update both outputs together at the latching
edge of the odd word, so both words of a pair are placed at that edge (the
rising edge of the forwarded clock with the select line high). An even
channel taken at its own edge would read 12.5 ns early, which is 31.5° of
carrier at 7 MHz. A channel's DAC words are collected, minus 8192, in blocks
(40 µs unless the scenario sets another length) inside the scenario's
measurement windows, and each block is measured on its own. A block is
dropped when RF-off or the forced mid-scale interrupts it.

One-turn delay
  With comb feedback 0, comb gain 1 and direct gain 0, the loop is right when
  the output at t equals the probe at s(t). The bench fits the block by least
  squares to a DC term plus the nine probe lines evaluated at s(t), one
  complex response r_k per line. With a delay error δ,
  arg r_k = ψ − 2π·f_k·δ. The phases are unwrapped in order of offset (the
  spacing of at most 250 kHz keeps this unambiguous for errors below 2 µs either way) and
  fitted with a straight line. The slope gives δ and the intercept gives the
  carrier phase ψ. The limit on δ is the specification's 1 ns at fixed
  frequency and 2 ns mid-sweep. A block is mid-sweep when f_rev differs
  between its ends.

Carrier phase
  ψ is the loop's phase at the revolution line h·f_rev against a true
  one-turn delay, wrapped to ±180°. A delay error δ at that line gives
  ψ = −2π·h·f_rev·δ, so the delay limit sets the phase limit. ψ must stay
  within ±360°·h·f_rev·1 ns at fixed frequency and ±360°·h·f_rev·2 ns
  mid-sweep, which is 1.6° to 5.6° at fixed frequency (4.5 to 15.5 MHz) and
  3.2° to 11.1° mid-sweep. The uncorrected error that the carrier advance removes is 157°
  between 150 and 175 kHz at h = 30 and T_ext = 3 µs.

Lost or repeated samples
  After the line fit, the residual's RMS over every run of 16 output samples
  must stay below −50 dB of the signal RMS. A grid sample lost or repeated
  at 9.6 to 12.8 MS/s moves the envelope by a whole grid period for several
  output samples, which puts the residual within 20 dB of the signal. Grid
  fires are also counted at the timing engine (grid samples per turn).

Pass-through SNR
  A full-scale tone at carrier offsets 0, ±0.5 and ±1.0 MHz through the comb
  path. The bench fits a·cos(2πFt) + b·sin(2πFt) at the known output
  frequency F = h·f_rev + offset over the block, without a window and without
  a DC term. The SNR is the fit's power over the power of the residual, over
  the full Nyquist band of the 40 MS/s channel stream, as the filter budget
  defines it. The limit is the specification's 72 dB.

Direct path latency
  With direct gain 1 and comb gain 0, the burst probe's block is fitted by
  least squares to Re{g·e(t − τ)·exp(jθ(t))}, with e the burst envelope, θ
  the probe's carrier phase and g complex. τ is scanned in 5 ns steps from 0
  to 3 µs and refined by golden section. A multitone on the direct path gives
  the same figure from the phase slope, fitted twice: first against the lines
  at t, then against lines whose envelope is taken at t minus that first
  estimate and whose carrier is taken at t + T_ext, because the path delays
  only the envelope and the remodulator advances the carrier by ω·T_x. The
  second fit keeps the residual below −70 dBc in a sweep. The limit is the
  specification's 1.2 µs.

Protection
  The time from the event to the first DAC word after which all four buses
  stay at mid-scale, with RF-off high. The event is the last good tag for a
  tag loss, the last bit of the last word for a link stop and the first
  missing edge for a reference loss. The limit is the specification's 10 µs.

Setting the fixed delays
------------------------

The timing engine's ``FIXED_DELAY`` (T_fix) and ``CARRIER_DELAY`` (T_xfix)
must equal the design's own pin-to-pin delays, and the one-turn scenarios
measure both. A one-turn delay error δ means that T_fix is short by δ, so
you add δ·80 MHz·256 to ``FIXED_DELAY``. A carrier phase ψ at the line
h·f_rev means that T_xfix is too long by ε = ψ/(360°·h·f_rev), but only up to
whole carrier periods. Run the same frequency at several harmonics: ψ grows
linearly with h, and its slope per unit of h gives ε without ambiguity. At
175 kHz with h from 30 to 70, for example, a slope of 12.401° per unit of h
is ε = 196.8 ns. Both delays change whenever a unit's latency changes, so
you measure them again after every such change.

Scenarios
---------

A scenario file in ``tests/cases/top/`` sets the revolution profile, the
settings, each channel's path and probe, the measurement windows, the checks
and the timed actions. ``tb/top/run`` builds the bench into
``build/top/bench`` (``make sweep`` into ``build/top/bench_full``), runs the
stimulus and measurement self-test and then every scenario of
``tests/cases/top/`` in parallel, one process each. ``tb/top/run_full`` adds
the long scenarios of ``tests/cases/top/full/``.

========================  ======================================================================
Scenario                  What it checks
========================  ======================================================================
one_turn_150              150 kHz, h = 30, T_ext = 3 µs: one-turn delay and carrier phase, SNR
                          at 0, ±0.5 and ±1.0 MHz, direct path latency by burst and by lines.
one_turn_175              175 kHz, h = 50, T_ext = 0, the same figures over 800 µs, long enough
                          for the tag lock's trim to settle.
one_turn_200              200 kHz, h = 77, T_ext = 3 µs, the same figures.
sweep_h30                 200 kHz/s from 152.675 kHz at h = 30, T_ext = 3 µs, across a step of
                          the read point (⌊D⌋ from 46 to 47 near 152.699 kHz): mid-sweep delay,
                          carrier phase, no sample lost or repeated, grid per turn.
sweep_h77                 The same from 198.84 kHz at h = 77, across ⌊D⌋ from 59 to 60.
link_errors               CRC error, repeated and behind counts, a gap of 5, a 63-bit and a
                          65-bit frame, an out-of-range frequency and a 2 µs stall, with the
                          link at +120 ppm, RGMII at −100 ppm and the reference at +3 ppm
                          drifting by 20 ppm/ms. RF-off must stay low, and the link counters
                          read over the host must equal the bench's link rules.
resets                    A reset of the eth_tx, eth_rx, link, adc and dsp domains alone in
                          mid-traffic, then one turn again. A forced reset drives the
                          asynchronous input of the domain's reset synchronizer. It starts once
                          a request of 40 accesses (write and read back of a setting) has made
                          four of them, so the request meets the reset and one access is taken
                          in the first clocks after it ends. The eth_tx reset cuts a request,
                          and the host's copy sent in the first clock after the release is
                          answered out of sequence, so the host resyncs in session + 1. The
                          eth_rx request is sent in the first clock after its release. The dsp
                          and adc domains are also reset through the reset control register.
protection_reference      Reference lost for 100 µs: mid-scale, RF-off, clears refused until
                          the clock has been back for the guard's wait, then normal operation.
                          The bridge is down while the eth_tx PLL has no reference, so the
                          host retransmits and resyncs. A forced guard reset at 250 µs meets a
                          request of 40 guard reads, which answer error-in-reset and zero data
                          while it lasts, and HOST_TRIP reads zero after it.
host_access               ARP, echo requests with 0, 18 and 1472 data bytes, the register map
                          with its statuses while the dsp domain is held in reset and while it
                          runs, LINK_DROPPED against the words that ended in that reset, a
                          TAG_OFFSET of 391 refused, six malformed requests (rejected), 21
                          frames that must be dropped, the replay rules (a duplicate, a copy
                          back to back, a stale number, another session, a resync while
                          synchronized), a host trip with the readback of 96 words of
                          channel 0 and 32 of channel 5, and a dsp reset met by a request,
                          then one turn.
protection_link           Link stopped for 30 µs: mid-scale, clear refused, then recovery.
protection_tag            At 150 kHz a tag 1.9 grid samples early and then none: mid-scale.
no_tag                    No tag until 247.3 µs: trip held and clear refused, then the first
                          tag locks at once and the one-turn check passes.
restarts                  Divider started at phase 3, a host reset of the adc domain, a 2 µs
                          gap in the bit clock and two forced resets of the dsp domain 12.5 ns
                          apart, each followed by a one-turn check.
postmortem_reference      At 200 kHz the store fills, and the reference is lost at 700 µs for
                          200 µs. A request sent during the loss must get no frame back. After
                          it the host resyncs and reads GUARD_STATUS (0x0B while the guard holds
                          the dsp domain, 0x17 once it runs again), FAULT_LATCHED with the
                          reference bit, TRIP_COUNT above its reading before the loss, and all
                          6144 words of channel 0 with P, X and L. The words must be the
                          model's last 96 turns before the trip, and L must be 6144. It runs
                          with ``make sweep``, from ``tests/cases/top/full/``.
guard_reset               A guard reset forced while the loop runs meets a request of 64 guard
                          reads. The bench releases it so that the reset ends 8 to 16 ns before
                          an access is taken, which puts that access in the first eth_tx clock
                          after the reset. It must answer ok with the reset value or
                          error-in-reset, and one of the first four after the reset must run.
                          From probes of the nets, the dsp reset must be asserted before the
                          DCSC select leaves the PLL and held from then until 0.90 µs after it
                          returns (64 guard clocks at 71.3 MHz). RF-off must rise within the
                          57 ns that the protection section gives for a level fault. Then one
                          turn again.
link_burst                Link frames 65 bit periods apart for 100 µs, after a host reset of
                          the link domain. LINK_DROPPED is read at 180 µs, after the reset and
                          after the burst, and must equal the words that passed the bench's
                          link rules since the link reset less the words that the timing
                          engine took, counted up to the last take before the request. The
                          burst must drop at least one word. The other link counters must
                          read zero.
link_release              The link reset released inside a frame, once at power-up with the
                          first word under way since bit slot −18 (the release falls at bit
                          32) and then through RESET_CONTROL bit 2 at bits 8, 32 and 56. The
                          clear is sent ahead of the aimed bit by the latency that the last
                          release measured. Each release must land inside a frame within 12
                          bits of its aim, and the receiver's first verdict after it must be
                          the next whole word, which must also be the first word that the
                          timing engine takes. CRC_ERRORS, SEQUENCE_ERRORS and RANGE_ERRORS
                          must then read zero, and LINK_DROPPED zero after the host releases
                          and the bench's count after power-up, when the dsp domain is held
                          in reset.
tag_offset_limit          At 200 kHz, TAG_OFFSET written with 390 answers ok and reads 390.
                          The tag fault rises three clocks after the first clock with the new
                          offset, and falls 5 clocks plus the offset after the first tag that
                          follows. Writes of 391 and 0xFFFF must answer error-refused, leave
                          390, raise no tag fault and leave RF-off low.
full/one_turn_*           150, 175 and 200 kHz with T_ext 0 and 3 µs, 1 ms each.
full/sweep_full*          The whole ramp, 150 to 200 kHz in 0.25 s, at h = 30 and h = 77.
full/restarts_phase0..6   The word clock divider started at each of its seven phases (the
                          divider is never reset, so each phase needs its own power-on), with
                          three restarts of the adc domain and three of the dsp domain in each,
                          21 of each in all. The adc restarts alternate host resets with bit
                          clock gaps of 2 µs plus some bits, and the dsp restarts alternate
                          their release by one clock, which covers both read phases.
========================  ======================================================================

The dsp restarts are the one place where the bench does not go through the
host. A reset requested over the host starts and ends where the request's
frame, the receive FIFO handoff and the guard crossing place it, which is not
under the bench's control to 12.5 ns. Those restarts therefore force the
dsp reset synchronizer's input, the same input that RESET_CONTROL drives,
for 1.0000 µs and 1.0125 µs in turn, and their releases fall on both
phases of the reference (0 and 25 ns after a reference edge in
``restarts``). No scenario forces the register file's request port.

The scenarios of the harmonic change are listed in `Harmonic switches`_.

Scenarios can use these actions besides the fault and check actions above.

=================================== ===============================================================
Action                              Meaning
=================================== ===============================================================
``read ADDRESS [STATUS [VALUE]]``   one read, its status (ok unless given) and optionally its value
``write ADDRESS DATA [STATUS]``     one write and its status
``postmortem CHANNEL WORDS``        the readback above, after a trip
``snapshot CH switch|trigger D``    the switch snapshot readback above of channel CH, with the
                                     store stopped by a switch or by a trigger with D turns
``snapshot CH same``                the switch snapshot readback, unchanged since the one before
``arp``, ``ping BYTES``             an ARP request or an echo request with that many data bytes
``replay``                          the duplicate and stale requests of ``host_access``
``malformed``, ``junk``             the rejected requests and dropped frames of ``host_access``
``force_reset DOMAIN US``           a forced reset met by a request, for adc, dsp, link, eth_tx,
                                     eth_rx or guard
``pulse_reset DOMAIN US``           a forced reset alone, timed to the picosecond
``setup_us T``                      (key) time of the first configuration and arming, 2 µs
                                     unless given
``link burst US``                   frames 65 bit periods apart for that long
``expect_no_answer US``             a request sent at once, and no frame from the bridge for that
                                     long
``resync``                          the host forgets its session and reads IDENT, which must
                                     resync and run
``read_bits ADDRESS MASK VALUE``    one read that must answer ok with VALUE under MASK
``mark ADDRESS``,                   a read kept, and a later read of the same register that must
``expect_above_mark ADDRESS``        have stepped by 1 to 0x7FFF since
``expect_labelled L``               L of the last post-mortem record must equal this
``guard_reset_access US``           a forced guard reset held for at least that long in a request
                                     of 64 guard reads, released into the first eth_tx clock of
                                     an access
``expect_clock_sequence``           the order of dsp reset, DCSC select and RF-off around the last
                                     guard reset
``expect_link_dropped [burst]``     LINK_DROPPED against the bench's count, and with ``burst``
                                     that the burst dropped words
``expect_rearm FROM_US yes|no``     the tag lock's re-arm after a TAG_OFFSET write since FROM_US,
                                     or no change of the offset and no tag fault
=================================== ===============================================================

Each single access takes about 2.4 µs from the script to the reply, and a
request of 64 reads of the store about 25 µs, so the times of a scenario are
chosen at that pace. A refused trip clear reads TRIP_COUNT in one request and
sends the clear, a read of FAULT_PRESENT and a read of TRIP_COUNT in the
next. It passes only when the count is unchanged and a fault is present, so
the refusal comes from the fault. In ``tag_late`` the fault lasts one turn
(5.7 µs), and the clear is sent at 225.6 µs, just after the late tag.

Self-test and planted faults
----------------------------

``build/top/bench/selftest`` runs the stimulus and measurement code on
synthetic records before any scenario. It checks the phase integral and its
inverse, the CRC check value (0x29B1 for "123456789") and the link rules,
and then measures known cases. Every limit is also shown to fail on a bad
record in the same run.

==============================  ======================  =================
Synthetic case                  Measured                Expected verdict
==============================  ======================  =================
Exact loop, fixed f_rev         +0.0005 ns, 0.000°      pass
Loop 0.35 ns late               +0.3493 ns              pass
Loop 1.5 ns late                +1.5009 ns              fail
Exact loop, 200 kHz/s           +0.0024 ns              pass
Loop 2.5 ns late, 200 kHz/s     +2.5006 ns              fail
Carrier phase 11.5°             +11.459°                fail
One grid sample repeated        +3.8 dBc window         fail
Burst delayed 1023.4 ns         1023.3958 ns            pass
Burst delayed 1310 ns           1309.9919 ns            fail
Full-scale tone, 14 bits        86.74 dB                pass
Spur at −68 dBc                 67.94 dB                fail
Flagged word, bit 30 set        accepted, range error   pass
First flagged word placed       ends 2.8 ns early       pass
Probe switch 30 to 77           +0.0016° step           pass
Ideal steps and advance ramp    3·10⁻⁶ turns            pass
Straddling step dropped         0.16 turns              fail
Advance ramp 4 clocks late      0.41 turns              fail
Phase-continuous drive          0.0016°                 pass
Drive with a 5° step            5.0017°                 fail
==============================  ======================  =================

Each check of the bench itself is shown to fail on a planted fault, set by
the environment variable ``OTFB_TB_PLANT`` (applied once at 180 µs, or at
``OTFB_TB_PLANT_US``):

===================  ================================================  ===============================
Plant                What it does                                      Check that must fail
===================  ================================================  ===============================
``model_bit``        flips bit 0 of one model word on bus A            DAC pins equal the model
``grid_index``       adds one to one observed grid index               grid index steps by one
``link_drop``        expects an accepted word that was never sent      link crossing order
``adc_drop``         skips one expected ADC frame                      ADC crossing order
``dac_time``         moves every DAC time stamp by 2 ns                one-turn delay
``phase``            adds 15° to the measured carrier phase            carrier phase
``snr_noise``        adds a 2.5 LSB sine to tone records               pass-through SNR
``direct_delay``     moves direct-path time stamps by 400 ns           direct path latency
``midscale_late``    moves the measured mid-scale onset by 10 µs       mid-scale after a loss
``eye``              takes 4 ns off every measured setup time          DAC data eye
``host_data``        flips bit 0 of every register read                register reads and read-backs
``link_dropped``     adds one to the LINK_DROPPED value read           register reads and read-backs
``postmortem``       flips bit 0 of one word read from the store       post-mortem words
``reply_frame``      changes one byte of every expected UDP reply      reply frames well formed
``guard_late``       releases the guard reset one guard clock late     guard access in the first clock
``rf_off_late``      moves the guard reset time 60 ns earlier          RF-off raised by the guard reset
``tag_time``         moves the tag that should relabel by one clock    tag lock regained at the tag
``switch_late``      moves the board's switch instant one turn later   switch on the machine's turn
``lock_lost``        moves the mid-scale onset 10 µs later, ends the   mid-scale after the tag leaves
                     mid-scale at the switch and at the check, and     its window, drives held at
                     expects a lost-lock switch one turn later         mid-scale since the trip, drives
                                                                       at mid-scale through the
                                                                       switch, switch on the turn of
                                                                       the board's grid
``switch_phase``     adds twice the bound to the worst phase error     oscillator phases about the
                                                                       predicted instant
``carrier_step``     adds 5.7° to the drive after the probe's switch   drive carrier continuous through
                                                                       the switch
``trip_count``       counts one trip more                              no trip but those expected
``postmortem_turn``  adds one to N read from the post-mortem record    post-mortem H, N and S
``probe_delay``      adds one clock to d_P from the ADC latency        d_P of the rule from the ADC
                                                                       latency
``build_id``         flips bit 0 of the BUILD_ID read                  BUILD_ID and BUILD_FLAGS equal
                                                                       git's
``snapshot_word``    flips bit 0 of one Q word read from the snapshot  snapshot words
``snapshot_record``  flips bit 0 of SNAPSHOT_EVENT read                snapshot stop turn and switch
                                                                       state
``snapshot_kept``    flips bit 0 of one I word in a ``same`` readback  snapshot unchanged
===================  ================================================  ===============================

The checks of the crossings, the processing clock and the arming sequence
were each also seen to fail on real faults while the design was being
integrated: a reversed DCSC select ran the dsp domain on the oscillator, a
timing engine parameter differing from the model moved ``out_base`` by four,
and a FIFO start delay that did not suit the board kept the ADC crossing
from starting.

Results
-------

``tb/top/run`` builds in about 40 s and runs the self-test and the 16
scenarios in parallel in 13 to 19 s on 15 cores, about the time the set took
before the host went through the bridge. The self-test passes its 24
checks. At commit f4b9742 the run ends with 894 checks passed and 0 failed,
with every DAC word equal to the model. The host sent every request of the
CI set as frames, and no reply frame was malformed or unexpected. The only
retransmissions are those of ``protection_reference`` (7, while the eth_tx
PLL had no reference) and the copy sent at the eth_tx release in
``resets``. The longest transaction took 79.3 µs, across the reference loss.

At commit 8aebfdf the set has 20 scenarios and ends with 1,011 checks passed
and 15 failed, in 170 s on 3 processes. ``postmortem_reference`` passes, and
the other three new scenarios fail on the design as it stands:

==================  ======  ====================================================================
Scenario            Failed  Checks
==================  ======  ====================================================================
guard_reset         2       dsp reset asserted before the clock select changes (the reset and the
                            select change in the same time step), and the processing clock,
                            which shows a falling edge 6.25 ns after the last with the dsp
                            domain out of reset at the switch
link_burst          3       LINK_DROPPED at 180 µs, after the link reset and after the burst
                            (bad-address, against 127, 0 and 15 expected)
tag_offset_limit    10      391 and 0xFFFF are accepted, read back and re-arm the lock, RF-off
                            stays high after them, and the figure windows find no record
==================  ======  ====================================================================

The checks that pass on this design were each seen to fail on a bad input:
a scenario with no reference loss for the silent request, a store not yet
full for L, a reading taken after the step for TRIP_COUNT, a burst of 5 µs
for the dropped words and a write of the unchanged offset for the re-arm.
In a copy of the tree, a sender that saw the receiver's reset for 48 clocks
failed the four tries, and a guard that released the dsp hold with the
switch to the PLL failed the select check.

===============================  =============================  ==================
Figure                           Measured                       Limit
===============================  =============================  ==================
One-turn delay error, fixed      +0.001 to +0.084 ns            1 ns
One-turn delay error, mid-sweep  +0.055 to +0.070 ns            2 ns
Carrier phase against one turn   −0.105° to +0.084°             1.6° to 11.1°
Pass-through SNR                 81.3 to 87.4 dB                72 dB
Direct path, pin to pin          912.6 ns                       1200 ns
ADC pins to dsp sampling edge    156.4 ns at every start        the same at every start
Mid-scale after reference loss   0.177 µs                       10 µs
Mid-scale after link stop        4.134 µs after the last word   10 µs
Mid-scale after tag loss         7.158 µs after the last tag    10 µs
DAC words against the model      every word equal               every word equal
===============================  =============================  ==================

At commit b9d5d05, with the identification read in ``host_access``,
``tb/top/run`` ended with 1,676 checks passed and 0 failed (349 s for the
scenarios on one process), and so it did at commit 53b0a18, after the merge
of the snapshot store (144 s on three processes). At commit 088d6fb, after
the merge of the derived d_P, it ended with 1,685 passed and 0 failed. The identification action first went in as four
accesses of their own, at 150 µs and then at 40 µs of ``host_access``. Both
times the later requests ran about 10 µs behind the scenario's schedule,
and the sample checks of the window after the dsp reset failed (worst
16-sample errors of −15.0 and −6.7 dBc on channel 0 at 485 and 483 µs, and
with the accesses at 150 µs also channel 5 and the direct path fit), while
the same bench passed with the scenario of before. The action now reads the four registers
in one request beside the other block 0 reads. The ``build_id`` plant failed
the identification check, as did a run without the expected values.

Earlier runs of the same bench found four faults, each since fixed: the loop
delay parameters held placeholders, the proportional-only tag trim swung
between its limits every seven turns (SNR at ±1.0 MHz down to 61 dB), the
grid resampler's simulation monitor stopped the run at every ADC restart,
and the dsp reset could end on the wrong phase of the reference strobe, after
which the ADC crossing never started again.

The long runs below were made before those fixes, with the loop delays set
by hand to the values measured then, and have not been repeated.

Twenty adc restarts, by host reset and by bit clock gaps, each gave the same
156.4 ns from the ADC pins to the dsp sampling edge and a one-turn error of
+0.136 to +0.213 ns. Over the first 59 ms of the 0.25 s sweeps at h = 30 and h = 77, which
cross more than three steps of the read point, the mid-sweep one-turn error
stayed within +0.150 to +0.333 ns, the carrier phase within −0.119° to
−0.043° and the worst 16-sample error at −60.0 dBc. The direct-path fit in
that h = 77 run still took the carrier at t and failed at −47 dBc, which led
to the second fit described above. The sweeps were not run to their end.

Harmonic switches
-----------------

The bench plays the machine of the harmonic change section. It chooses the
turn on which the machine switches, switches the probe's carrier, sends the
flag in the link words and arms the board over the host. It then checks that
the board switched on the same turn, at the instant that the section
derives, with the oscillator phases that the section gives and without a
phase step in the drive.

Machine, probe and flag
~~~~~~~~~~~~~~~~~~~~~~~

A scenario line ``at T switch H`` makes the machine switch to harmonic H on
turn N, the turn that starts with the first tag edge t_N at or after T. The
probe follows the machine's RF through the external delay, so the carrier of
every channel switches at the ADC pins at t_N + T_ext, and d_p = T_ext. The
carrier keeps its phase there: from the switch on, its phase is the phase at
the switch plus H·(φ_rev(t) − φ_rev(t_N + T_ext)).

The scenarios set TAG_OFFSET by the rule of the harmonic change section
(``tag_offset_clocks rule``), d_p + d_P + 63 − 2.5 − LATENCY with
d_P = 5.512 (harmonic change section, Probe path to the mixer), which is
T_ext + 56.012 clocks rounded to the nearest clock. The bench keeps d_P and
the rule in ``tb/top/scenario.h``. A negative run with the section's first,
wrongly simplified figure (T_ext + 47.5) is listed below.

The link source sets bit 31 of the f_rev field in every word from the first
flagged word to the last one that starts within 1.2 µs after the probe's
switch. It delays its word schedule once, by up to 99 bit periods, so that
the first flagged word ends at most one bit period (10 ns) before t_N − λ,
λ being the lead. The bench's link rules leave bit 31 out of the range
check, as the receiver does.

The lead window is λ_min ≤ λ < λ_min + T_rev with
λ_min = L_r + LATENCY + M + T_xfix − d_P, because d_p = T_ext. With L_r from
47.5 to 60.0 ns (harmonic change section, Lead window), LATENCY = 10,
M = 97, T_xfix = 19.01 and d_P = 5.512, every L_r gives the switch on turn N
for λ from 125.3 clocks to 124.3 clocks + T_rev. A switch line names its lead as
below. The margin of 6 clocks covers the tag lock's error, up to half a grid
sample while the lock settles, which moves the board's instant and with it
the window.

=========  ====================================  ============================
Lead       λ, clocks                             The board must switch on
=========  ====================================  ============================
``low``    125.3 + 6 = 131.3                     turn N
``high``   124.3 + T_rev − 6                     turn N
``below``  125.3 − 24 = 101.3                    turn N + 1, a negative run
``above``  124.3 + T_rev + 24                    turn N − 1, a negative run
=========  ====================================  ============================

``drop K`` sends the first K flagged words with a CRC error, and
``expect none`` says that the board must not switch on that turn, because
the flag finds nothing armed or a dsp reset has cleared the arm.

Host sequences
~~~~~~~~~~~~~~

=====================================  =============================================================
Action                                 Meaning
=====================================  =============================================================
``arm H [P0 ... P7]``                  one request: LOOP_PHASE_NEXT of every channel (turns, 0
                                       unless given), HARMONIC_NEXT = H and a read of
                                       HARMONIC_STATUS, which must show armed alone
``expect_harmonic_status V [MASK]``    HARMONIC_STATUS and TURN_COUNT in one request. Bits [4:0]
``[turn]``                             under the mask must equal V, and with ``turn`` the switch
                                       turn [31:16] must equal TURN_COUNT less the turns that the
                                       bench counted since the switch
``configure [H]``                      the settings request with HARMONIC = H, the scenario's loop
                                       phases (``loop_phase_turns C P``) and TAG_OFFSET, also after
                                       a dsp reset with the link running
``expect_midscale US flag``            mid-scale within US of the end of the first flagged word
                                       that arrived whole
``write 0x1004 1 STATUS``              a cancel and its status
=====================================  =============================================================

The bench's account of the registers follows the switch. When the bundle's
bank flips, HARMONIC takes the armed value and LOOP_PHASE and LOOP_PHASE_NEXT
of every channel swap. A read whose request spans a flip is not checked.
TURN_COUNT must equal the bench's own count of grid samples labelled 0
modulo 64 in the common bundle since the dsp reset. A relabel of the grid
can count a sample on one side only, so after each dsp reset and each
relabel the first read whose access time fixes the bench's count learns an
offset of at most one turn per relabel, and every later read and post-mortem
record of that lock must keep it. The access time is the eth_tx edge at
which the register port took the access, plus 0.1 to 0.3 µs. With the
engine that counts the bundle's labels the offset was 0 in every run.

The post-mortem readback also reads H, N and S (CAPTURE_HARMONIC,
CAPTURE_TURN and CAPTURE_SWITCH) and a TURN_COUNT first where none has fixed
the offset. H must equal HARMONIC when the trip rose, N the bench's count
when the newest stored word labelled 0 modulo 64 left the grid resampler,
and S the bench's count at the sample 0 of the last switch turn before the
trip, or 0 without a switch since the dsp reset. A switch during the trip
comes after the freeze and is not counted. A second check compares the three fields with the
model's engine at the newest stored word.

Checks
~~~~~~

======================================  =============================================  ==============================
Check                                   Method                                         Pass limit
======================================  =============================================  ==============================
Switch on the machine's turn            The board's instant from its straddling step   same turn, and within
                                        s in launch clock c of the common bundle,      1.5 clocks after the lock
                                        c + 2·(1 − (s − INC₁)/ΔINC), against the       error is taken off
                                        machine's turn at the oscillator's time
                                        line, t_N + T_ext + d_P. The tag lock's
                                        error at the switch turn (sample 0 against
                                        E + 2 + TAG_OFFSET + LATENCY, E from the
                                        first tag flop) is taken off.
Oscillator phases about the predicted   The engine's prediction is rebuilt from the    2⁻¹² of ΔINC and the terms
instant                                 bundle: the label-0 fire one turn before       in the text
                                        with its ``grid_frac``, and T_eff from the
                                        8 fires up to the one after it. The
                                        straddling step, the demodulating phase
                                        (the sum of the steps) and the remodulating
                                        phase (a launch's phase plus the advance of
                                        the clock before) are compared with the
                                        integral of INC₁ and INC₂ about it.
Drive carrier continuous through the    A direct channel carrying a tone at the        carrier phase limit outside
switch                                  carrier (``carrier_track C``) is fitted in     the switch, and
                                        0.5 µs windows to the machine's                360°·Δh·f_rev·12.5 ns times
                                        phase-continuous carrier at t + T_ext, from    (lock error + 1.5) more
                                        8 µs before t_N to 10 µs after the probe's     from t_N − 0.1 µs to the
                                        switch.                                        probe's switch + 1.1 µs
Grid samples per turn                   as before, through every switch                exactly 64
One-turn delay and carrier phase        as before, in windows that end before t_N      1 ns and 2 ns, the loop phase
                                        and start after the comb's restart turn, at    in force
                                        the probe's harmonic
Direct path latency                     as before, outside the switches                1.2 µs
No switch of the board                  for ``expect none``: no bank flip and no       none
                                        restart fire within three turns
Board switches only with the machine    every bank flip within two turns of an         none other
                                        expected switch, one for each
d_P of the rule from the ADC latency    with ``tag_offset_clocks rule``: the run's     0.01 clocks
                                        ADC latency to the sampling edge, less the
                                        clock to the start of the clock with
                                        ``adc_valid`` and the 6 clocks of the mixing
                                        phase, against the rule's d_P
No trip but those expected              trip rises after the first accepted clear      ``trips_expected``
Switch armed, harmonic status           as above                                       exact
Post-mortem H, N and S                  as above                                       exact
======================================  =============================================  ==============================

The phase bound adds four terms to the 2⁻¹² of the step that the harmonic
change section gives. The engine truncates T_eff to 16 fraction bits, and
``grid_frac`` carries 16, so the bench knows the predicted instant only to
(64·(1 + 1/8) + 1)·2⁻¹⁶ clocks plus 64 times the largest step of T_g between
two words, and ΔINC times half of that is added. The first release's
rounding of the advance adds T_x/512 + 16 LSB. In a sweep, ΔINC moves from
the word in force when the turn is chosen to the end of the ramp, over
(64·T_g + T_x)/80 + 1 words, and the advance of the word in force differs
from the increments that follow it by one word's change. Both changes count
T_x/2 + 1 times. At a fixed frequency the last two terms are zero.

The drive's carrier leaves the machine's while the remodulating phase has
passed the board's instant t_s and the demodulating phase has not yet passed
the probe's switch t_p at the mixer. At the DAC pins this runs from about t_N
to t_N + T_ext + 0.92 µs, and the error there is −2π·Δh·f_rev·(t_s − t_p).
The bench reports t_s − t_p from the mean error inside that stretch. A
switch one turn late or early leaves the demodulating carrier Δh·f_rev away
from the probe for a turn and fails both this check and the turn check. The
error wraps at 360°, so for a large step a wrong instant can alias into the
limit, and the turn check is the one that must catch it.

Probe path trace
~~~~~~~~~~~~~~~~

``tb/top/trace/run`` builds the bench with ``tb/top/trace/sample_trace.sv``
bound into ``tb_top`` (``OTFB_TB_EXTRA_SOURCES``) and runs
``tests/cases/top/trace/sample_trace.scn``. The trace takes the first frame
after 150 µs at the pins, follows its channel 0 code through the IDDR71B
outputs, the fabric word register, the FIFO write, the read side's pointer
and decision, ``adc_valid`` and the demodulator's launch, and finds which
launch's phase the cosine word at the mixer carries. It then follows one
DAC pair from ``dac_code`` to the forwarded clock edges that latch its words.
The run checks the account of the harmonic change section (Probe path to the
mixer): 23.215 ns to the IDDR71B word, 73.215 ns to the FIFO write, 11.512
clocks to the start of the clock with ``adc_valid``, the launch in that
clock, the phase of the launch 6 clocks before, d_P equal to the bench's
5.512 clocks, the even and odd DAC words 2.5 and 3.5 clocks after
``dac_code``, and d_P + 10 + 3.5 equal to ``CARRIER_DELAY`` within 0.001
clocks.

At commits a932de6 and f142a49 all 9 checks pass. With
``tests/cases/top/trace/board_delay_15.scn``, a bad input that moves the
frames 8.9 ns later against the reference, ``adc_valid`` comes 10.800 clocks
after the first bit, d_P is 4.800 clocks, and the ``adc_valid``, d_P and
``CARRIER_DELAY`` checks fail. The same input fails the bench's check of d_P
against the ADC latency (147.5 ns to the sampling edge, d_P = 4.800 against
5.512).

Scenarios
~~~~~~~~~

The scenarios in ``tests/cases/top/`` run in CI, those in
``tests/cases/top/full/`` with ``make sweep``. Every switch scenario arms
over the host, checks the status after the switch, and measures the figures
before the first switch and after each restart turn.

=================================  ======================================================================
Scenario                           What it runs
=================================  ======================================================================
switch_175                         175 kHz, T_ext = 3 µs, h 50 to 51 with the low lead and back with the
                                   high lead, loop phases armed per channel
switch_200_step                    200 kHz, T_ext = 0, h 30 to 77 with the high lead and back with the low
                                   lead
harmonic_arming                    HARMONIC_NEXT of 29, 78, 0 and 127 refused, HARMONIC refused while the
                                   drives run and while armed, a cancel with nothing armed, an arm, a
                                   second HARMONIC_NEXT, LOOP_PHASE and LOOP_PHASE_NEXT refused while
                                   armed, the refused bit and its clear, a cancel, then a switch to a new
                                   arm with the armed bank read back
flag_unarmed                       a flag with nothing armed: mid-scale within 10 µs of the flagged word,
                                   RF-off, fault bit 8, clear refused, HARMONIC accepted while tripped,
                                   fault cleared, clear accepted, figures at the new harmonic
flag_lost                          the first flagged word lost to a CRC error with the high lead, switch
                                   on turn N, CRC_ERRORS 1
cancel                             an arm cancelled before its flag, a second arm, and a cancel after
                                   the commit refused with armed, committed and refused set, the switch
                                   completing
reset_armed                        a forced dsp reset while the flag runs: no switch and no fault,
                                   HARMONIC written after the reset with the link running, figures at the
                                   new harmonic
trip_switch                        a switch while the host trip holds the drives at mid-scale, figures
                                   at the new harmonic after the clear
postmortem_switch                  a host trip three turns after a switch, readback of 384 words of
                                   channel 0 and 64 of channel 3 with P, X, L, H, N and S
switch_tag_missing                 175 kHz, T_ext = 3 µs, the first flagged word at the high lead and
                                   the tag of the turn before the switch lost: the switch on the
                                   machine's turn, TAG fault latched, clear accepted, figures at h = 51
switch_settle                      a forced dsp reset, HARMONIC_NEXT written before the first lock and
                                   again just after it (refused, bit 5 still clear after each), the
                                   machine's flag read before the lock (harmonic fault, bit 8 present),
                                   HARMONIC and the clear, then an arm accepted once bit 5 is set and a
                                   cancel
snapshot_switch                    the switch snapshot armed with D = 4 (a second arm refused), a switch
                                   50 to 51, SNAPSHOT_STATE 3, a trigger refused while frozen, the
                                   readback of channel 0, the resume and a window read refused after it
snapshot_trigger                   a trigger with D = 2 and no switch, an arm refused while frozen, the
                                   readback of channel 3 with the live record, the resume
snapshot_trip                      the snapshot armed with D = 3, a host trip, the switch during the
                                   trip, the post-mortem readback of that trip and the snapshot
                                   readback, the clear, a second host trip with the snapshot frozen, its
                                   post-mortem readback and the snapshot read again unchanged
snapshot_reset                     a snapshot frozen by a switch, a dsp reset through RESET_CONTROL, the
                                   state and the readback unchanged, the resume, an arm, a second dsp
                                   reset and SNAPSHOT_STATE 0
snapshot_second_switch             the snapshot frozen one turn after a switch 50 to 51, a second arm and
                                   a switch 51 to 52 while frozen, the readback unchanged with the first
                                   switch's record
switch_lead_below                  negative: the lead 24 clocks below the window, the turn and drive
                                   checks must fail
switch_lead_above                  negative: the lead 24 clocks above the window, likewise
full/switch_150                    150 kHz, T_ext = 3 µs, h 30 to 77 (low lead) and back (high lead)
full/switch_200                    200 kHz, T_ext = 3 µs, h 76 to 77 (high lead) and back (low lead)
full/switch_175_text0              175 kHz, T_ext = 0, h 50 to 51 (high lead), then 51 to 30 (low lead)
full/switch_sweep                  mid-sweep at 200 kHz/s near 175 kHz, T_ext = 3 µs, h 30 to 77 (low
                                   lead) and 77 to 76 (high lead)
full/switch_sweep_text0            mid-sweep near 160 kHz, T_ext = 0, h 40 to 41 (high) and 41 to 30 (low)
full/sweep_switches                150 to 200 kHz in 0.25 s, T_ext = 3 µs, h 30 to 31, 31 to 77, 77 to 76
                                   and 76 to 30 at 50, 100, 150 and 200 ms, alternating the leads
full/switch_settled_150            150 kHz, T_ext = 3 µs, h 30 to 77 (low lead) and back (high lead), the
                                   first tag edge 5,140 turns after the lock
full/switch_settled_200            200 kHz, T_ext = 3 µs, h 76 to 77 (high lead) and back (low lead),
                                   5,130 turns after the lock
full/switch_settled_sweep          mid-sweep at 200 kHz/s from 150 kHz, T_ext = 3 µs, h 30 to 77 (low
                                   lead) near 156.7 kHz and 77 to 76 (high lead), more than 5,120 turns
                                   after the lock
full/switch_settled_200_reference  as ``full/switch_settled_200`` with the reference 55 ppm fast,
                                   beyond the tag trim's range: the tag fault where the tag leaves its
                                   window, mid-scale and RF-off held, a clear refused, and both switches
                                   on the turns of the drifting grid (see below)
full/switch_settled_200_plus_45    as ``full/switch_settled_200`` with the reference 45 ppm fast, inside
                                   the trim's range, with every check of ``full/switch_settled_200``
full/switch_settled_200_minus_45   the same with the reference 45 ppm slow
full/tag_step_window               negative: a tag stepped 2.6 grid samples late, the check of a tag
                                   leaving its window at the edge must fail
full/switch_tag_offset             negative: TAG_OFFSET by the section's simplified figure, 10 clocks
                                   short, h 50 to 55 with the high lead: the instant and drive checks
                                   must fail
full/switch_expect_none            negative: an armed switch marked ``expect none``, the no-switch checks
                                   must fail
=================================  ======================================================================

A negative scenario names its checks with ``expect_fail``. It passes, one
count for each, when a check of that name has failed, and it fails for each
one that did not. The other failures of the run are printed but not counted.

Results
~~~~~~~

The CI set at commit d8d36ef ends with 1,674 checks passed and 0 failed,
with every DAC word and every bundle clock equal to the model's. The nine
switch and error scenarios of the CI set pass every check, and the two
negative runs fail their two named checks each. The figures below are those
of the CI set and the short scenarios of ``make sweep``, which ran with the
same bench.

The CI set at commit 7ac83a8, with the seven scenarios of the switch
snapshot and the switch rules, ended with ``top: 2041 passed, 0 failed``
(38 scenarios and the self-test, 135 s on three cores), and at commit
cdabb6b, after the merge of the identification and the TAG_OFFSET
procedure, with ``top: 2248 passed, 0 failed`` (230 s). Each snapshot
readback found all 1024 words of its channel in the model's history, with
the stop at turn E + D, the record's labels and turn counts and the switch
state equal to the model's. The figures of the table below were not measured
again in that run.

===================================  =============================================  ======================
Figure                               Measured                                       Limit
===================================  =============================================  ======================
Board's instant less the lock error  −0.001 to +0.857 clocks                        1.5 clocks
Tag lock error at the switch turn    −3.05 to +3.31 clocks, 90 to 120 µs after      (reported)
                                     the lock
Straddling step, demodulating and    0.0002° to 0.0542° (h 30 to 77 at 200 kHz,     0.0013° to 0.2390°
remodulating phase                   bound 0.0678°), 0.0200° remodulating in the
                                     200 kHz/s sweep
Prediction against t_n of sample 0   −0.0001 to +0.0021 clocks                      (reported)
Drive carrier outside the switch     0.013° to 0.097°                               1.6° to 12.6°
Drive carrier within the switch      0.5° (Δh = 1) to 56.0° (Δh = 21, T_ext = 0)    see the misses
t_s − t_p seen by the drive,         +1.47 to +1.53 clocks in every run             (reported)
less the bundle's figure
One-turn delay after the restart     −0.008 to +0.095 ns, mid-sweep within the      1 ns, 2 ns
turn                                 same range
Carrier phase against the loop       −0.103° to −0.005°                             1.6° to 11.1°
phase in force
Pass-through SNR                     81.65 to 84.04 dB                              72 dB
Direct path, pin to pin              912.64 to 912.67 ns                            1200 ns
Worst 16-sample residual             −68.3 dBc                                      −50 dBc
Mid-scale after the unarmed flag     0.134 µs                                       10 µs
First flagged word taken after its   5.5 to 6.3 clocks                              (reported)
end at the link pins
===================================  =============================================  ======================

The lead window was also scanned in steps of 4 to 8 clocks with h 50 to 51,
and the board switched on turn N for the leads below.

=====================  ======================================  ==================================
f_rev and T_ext        Leads on turn N, clocks                 Harmonic change section, with the
                                                               run's lock error
=====================  ======================================  ==================================
150 kHz, 3 µs          128 to 652                              125.1 to 657.4
175 kHz, 3 µs          128 to 582, the highest tried           126.8 to 583.0
195 kHz, 3 µs          120 to 128, the leads tried             from 127.4
200 kHz, 3 µs          108 to 504                              126.7 to 525.7
200 kHz, 0             124 to 516                              124.3 to 523.3
=====================  ======================================  ==================================

These runs, on the RTL of commit 04a282d, found three departures from the
harmonic change section. All three were fixed afterwards (design review HD1,
HD2 and HD6): the section's TAG_OFFSET figure was corrected, d_P is derived
from a traced sample as 5.512 clocks (`Probe path trace`_), where the drive
had shown 5.5, and the turn rule is stated on the read
clock with the margin that the engine needs and tests. The figures below are
those of the runs that found them, and the release run record gives the
figures after the fixes.

===================================  =========================================================================
Miss                                 Found by
===================================  =========================================================================
TAG_OFFSET's simplified figure       The section's own derivation, d_p + d_P + 63 − 2.5 − LATENCY, is
                                     T_ext + 57.5 clocks and not T_ext + 47.5. With the simplified figure
                                     the board switched 9.4 clocks early (``full/switch_tag_offset``, and
                                     one turn late with the low lead, because the window moves by as
                                     much). The bench uses the derivation.
The probe's switch reaches the       The drive's carrier within the switch gives t_s − t_p 1.47 to 1.53
mixer 1.5 clocks before d_P = 7      clocks larger than the bundle's instant against t_p + 7 clocks, up and
puts it                              down and at every T_ext, so d_P is about 5.5 clocks or t_n lies 1.5
                                     clocks late. This takes the drive past its limit in
                                     ``full/switch_175_text0`` (h 51 to 30, 56.0° against 44.0°),
                                     ``full/switch_sweep_text0`` (h 41 to 30, 41.06° against 41.00°) and
                                     with a settled lock in ``full/sweep_switches`` (below). The trace
                                     found the 1.5 clocks: the 12.5 clocks to ``adc_valid`` ran to the
                                     edge that ends its clock, and the launch wait does not occur.
Turn choice at high f_rev and        With T_ext = 3 µs the window lies about 20 clocks below the
large T_ext                          section's at 200 kHz and about 10 at 195 kHz, and not at 150 kHz,
                                     175 kHz or with T_ext = 0. The high lead of 516.8 clocks switched
                                     one turn early in ``full/switch_200`` (h 76 to 77). The timing
                                     engine section evaluates the rule on the read clock and states that
                                     the outcome is the same when a fire labelled 0 falls before the
                                     results. When a turn is shorter than T_x + M plus the 65 clocks
                                     and the distance from t_s to the fire, it is not.
===================================  =========================================================================

The short switch scenarios of ``tests/cases/top/full/`` ended with 517 checks
passed and 4 failed. The failures are the misses above, the turn and drive
checks of ``full/switch_200`` and the drive checks of
``full/switch_175_text0`` and ``full/switch_sweep_text0``, and both negative
runs failed their named checks.

``full/sweep_switches`` ran at commit 04a282d with 40,002 checks passed and
2 failed. Every one of its 80,087,204 DAC words and 20,021,801 bundle clocks
equalled the model, and all 43,801 turns held 64 grid samples. Its four
switches came with a settled lock, 0.11 to 0.46 clocks of lock error, and
the board's instant lay +0.51 clocks from the machine's by the bundle, and
0.05 to 0.86 clocks with the lock error taken off. The drive showed
t_s − t_p = +1.90 to +2.05 clocks instead, and its two large steps fail the
drive check on that account (h 31 to 77, 70.3° against 68.9°, and h 76 to
30, 78.4° against 67.3°). The phases stayed within 0.0515° (bound 0.205°),
the one-turn error within +0.051 to +0.096 ns mid-sweep, the carrier phase
within −0.105° to −0.007°, the worst 16-sample residual at −63.5 dBc and the
direct path at 912.64 to 912.66 ns.

Every new check was seen to fail: the turn and drive checks in the negative
runs, the phase check in ``switch_lead_below`` before the prediction's span
was fixed and with ``switch_phase``, the no-switch checks in
``full/switch_expect_none``, the harmonic status and TURN_COUNT reads with
``host_data``, the post-mortem fields with ``postmortem_record`` and
``postmortem_turn``, the trip count with ``trip_count``, and ``switch armed``
against the first release's register file, which answered bad-address.

Each switch scenario of 300 to 720 µs runs in about 5 s. The CI run took
95 s, 83 s of it for the scenarios in parallel on 15 cores, about what it
took before. The 0.25 s sweep took 46.6 minutes alone on one core.

Runs with the derived d_P
~~~~~~~~~~~~~~~~~~~~~~~~~

With d_P = 5.512 clocks in the rule, the eleven switch scenarios of the CI
set and of ``make sweep`` (``switch_*`` and ``full/switch_*`` but the
settled ones) and the four settled-lock scenarios ran at commit f142a49 on
the bench of ``make sweep``, three at a time, in 891 s. They ended with
1,605 checks passed and 10 failed, the self-test included. All 10 failures
belong to ``full/switch_settled_200_reference`` (below). The four negative
runs failed their named checks. The settled-lock scenarios took 405 to
532 s each at a fixed frequency and about 890 s mid-sweep. The CI set of
``tests/cases/top/`` at commit 362ff28 ended with 1,683 checks passed and
0 failed, and each of its 11 scenarios that set TAG_OFFSET by the rule
passed the d_P check.

====================================  =============================  ===========================  ===================
Figure                                14 switches 90 to 120 µs       6 switches 5,120 turns or    Limit
                                      after the lock                 more after the lock
====================================  =============================  ===========================  ===================
Board's instant less the lock error   −0.513 to +0.345 clocks        −0.513 to −0.094 clocks      1.5 clocks
Tag lock error at the switch turn     −2.319 to +3.025 clocks        −0.008 to +0.372 clocks      (reported)
Drive's t_s − t_p less the bundle's   within 0.11 clocks, not        within 0.12 clocks           (reported)
                                      measured on 2 switches with
                                      T_ext = 0
Drive carrier outside the switch      0.013° to 0.093°               0.015° to 0.102°             1.6° to 9.6°
Drive carrier within the switch       0.60° to 54.13°, at most       0.09° to 5.61°, at most      per switch
                                      0.72 of the switch's limit     0.094 of the switch's limit
Steps and phases about the            up to 0.042°, at most 0.86     up to 0.043°, at most 0.85   per switch
predicted instant                     of the bound                   of the bound
One-turn delay after the restart      −0.014 to +0.117 ns            +0.048 to +0.087 ns          1 ns, 2 ns mid-sweep
Carrier phase against the loop phase  −0.104° to −0.005°             −0.108° to −0.005°           1.6° to 11.1°
Grid samples per turn                 exactly 64                     exactly 64 in 5,166, 5,167   exactly 64
                                                                     and 5,190 turns
DAC words against the model           every word equal               every word equal (30.1       exact
                                                                     million)
Trips after the first clear           none                           none                         none
d_P of the rule from the ADC latency  5.5120 clocks                  5.5120 clocks                5.512 ± 0.01
====================================  =============================  ===========================  ===================

The drive's carrier now gives the bundle's instant to within 0.12 clocks on
every switch where a window falls inside the switch, with TAG_OFFSET set by
the derived d_P, so the drive check stays in with no fitted figure. With a
settled lock the board's instant lay 0.18 clocks (150 kHz) and 0.52 clocks
(200 kHz) before the machine's, and 0.51 clocks before it at both with the
lock error taken off. That is the tag's first sampling edge on its pin edge
at those switch turns, half a clock below its average, and 0.012 clocks of
TAG_OFFSET's rounding.

Until release 2.1, ``full/switch_settled_200_reference`` expected what
``full/switch_settled_200`` expects, no trip and both switches on the
machine's turn, and it failed 10 checks in the release 2.1 run. A reference
55 ppm fast lies beyond the tag trim's range of ±49.6 ppm of T_g (timing
engine section, Tag lock), as ``full/reference_offset_long`` shows without a
switch. The trim reached its limit, the tag left its window at 14.55 ms and
the drives tripped. The fault cleared and came back nine times, lasting 15
to 215 µs each time, until 16.60 ms, and stayed from then on. The first
switch still came on the machine's turn, 16.9 clocks early with the lock
error of −16.9 clocks, the second one turn late. The run's DAC words
equalled the model, all 5,167 turns held 64 grid samples, the phases stayed
within their bound and d_P read 5.5112 clocks.

==============================================  ===================================================
Failed check                                    Figure
==============================================  ===================================================
Figures measured, channels 0, 1, 2, 5, 6 and 7  no record, the drives tripped from 14.55 ms
Drive carrier through both switches             no window, the drives tripped
Switch on the machine's turn, h 77 to 76        +383.1 clocks, one turn late, lock error −16.5
                                                clocks
No trip but those expected                      1 trip after the first accepted clear
==============================================  ===================================================

That is the outcome that the specification gives beyond the trim's range,
so the scenario now checks it instead (harmonic change section, Armed,
committed and done). It expects one trip and measures its figures before
the trip, from 5,000 to 5,390 µs. ``expect_window_fault`` takes the first
tag fault after the lock and requires the lock error of its tag at the
window's edge, within one clock of 2 grid samples, with the tag before it
inside. A late grid has the tag judged bad, and the fault must follow its
delayed tag by 42 clocks. An early grid closes the window at the fire of the
sample labelled 2 before the delayed tag arrives, and the fault must follow
the close by 2 clocks. The same check requires the drives at mid-scale
within the specification's 10 µs of that tag at the pins and within 107 ns
of the fault, and RF-off raised within 57 ns of it. A clear at 20 ms must
be refused, RF-off must be held then and at the end, and
``expect_midscale_held`` requires every drive at mid-scale without a break
from the trip to the end of the run. Each switch must complete on the turn
that the lead window gives once the lock error is added to the flag's lead,
within 1.5 clocks of its instant less the lock error, and the drives must
stay at mid-scale through it in place of the drive's carrier check. The
bench applies this rule to a switch whose tag edge follows two turns or
more of a present tag fault, and the machine's turn otherwise. The high
lead keeps the machine's turn and the low lead, 6 clocks inside the window,
falls a turn late.

``full/switch_settled_200_plus_45`` and ``full/switch_settled_200_minus_45``
run the switches of ``full/switch_settled_200`` with the reference 45 ppm
fast and slow, inside the trim's range, and must pass every check of the
release 2.0 switches, with no trip.

The three scenarios ran at commit 4f4b3ab on the bench of ``make sweep``,
side by side, each in 10 to 11 minutes, and passed every check:
``full/switch_settled_200_reference`` 208, and the two 45 ppm scenarios 265
each. The negative ``full/tag_step_window`` failed its named check, with a
lock error of −18.0 clocks against the 14.706-clock window, and
``OTFB_TB_PLANT=lock_lost`` on ``full/switch_settled_200_reference`` failed
the six checks that the plant names (mid-scale 13.818 µs after the tag,
mid-scale not held, both switches 400 clocks from the rule's turn, and the
drives not at mid-scale through either switch), with 202 others passed.

=========================================  =========================  =========================  ===============================
Figure                                     45 ppm fast                45 ppm slow                55 ppm fast
=========================================  =========================  =========================  ===============================
Tag fault                                  none after the lock        none after the lock        14,550.256 µs, 2.0 clocks after
                                                                                                 the window closed, lock error
                                                                                                 −13.0 clocks (window 12.5),
                                                                                                 −12.0 at the tag before
Mid-scale after the tag                    --                         --                         3.818 µs from the tag at the
                                                                                                 pins, 69 ns from the fault,
                                                                                                 RF-off 33 ns after it
Trips after the first clear                0                          0                          1, the clear at 20 ms refused,
                                                                                                 mid-scale held to the end
Switch 76 to 77 (high lead)                −0.398 clocks less the     +0.373 clocks less the     machine's turn, −0.039 clocks
                                           lock error of +1.006       lock error of −1.022       less the lock error of −16.854
Switch 77 to 76 (low lead)                 +0.313 clocks less +0.292  −0.340 clocks less −0.309  one turn late as the rule
                                                                                                 gives, −0.413 clocks less the
                                                                                                 lock error of −16.494
Drive carrier outside / within the switch  0.212° / 0.300° and        0.253° / 0.298° and        drives at mid-scale through
                                           0.715° (limits 5.47° and   0.794° (limits 5.47° and   both switches
                                           7.08° to 7.73°)            7.10° to 7.74°)
Steps and phases about the instant         up to 0.0012°, bound       up to 0.0010°, bound       up to 0.0004°, bound 0.0014°
                                           0.0014°                    0.0014°
One-turn delay                             −0.021 to −0.012 ns (52)   +0.116 to +0.128 ns (52)   −0.038 to −0.029 ns (38), from
                                                                                                 5,000 to 5,390 µs
Carrier phase against the loop phase       +0.474° to +0.482°         −0.523° to −0.514°         +0.583° to +0.585°
Pass-through SNR, worst                    82.51 dB                   81.27 dB                   82.37 dB
Grid samples per turn                      5,167 turns of 64          5,167 turns of 64          5,167 turns of 64
DAC words against the model                8,273,180, all equal       8,272,432, all equal       8,273,260, all equal
d_P from the ADC latency                   5.5114 clocks              5.5126 clocks              5.5112 clocks
=========================================  =========================  =========================  ===============================

Not covered
~~~~~~~~~~~

Every switch of the CI set falls 90 to 120 µs after the tag lock, so the
lock's error (up to half a grid sample, settling with 1024 turns) moves the
instant, and the turn check takes it off. The settled-lock scenarios of
``make sweep`` and the 0.25 s sweep switch with a settled lock, the former
at T_ext = 3 µs only, with the reference 45 ppm fast and slow as the only
offsets inside the trim's range and none of the link. Beyond the range only
the reference 55 ppm fast at 200 kHz is run, so the turn rule of a switch
with a lost lock is seen to move a switch only at the low lead. The instant's limit of 1.5 clocks holds half a clock for a launch
wait of d_P that the top level does not have. The tag's sampling phase and
TAG_OFFSET's rounding take up 1.0 clock, and every switch run lay within
0.52 clocks, but the limit was not tightened. The window ends are tested 6 clocks inside, not at the
clock. The drive's error within the switch wraps at 360°, and with
T_ext = 0 only one to three windows fall inside it. The bench plants its
faults in its own measurements, and the negative runs change the stimulus;
no fault is planted in the RTL here (the unit tests of the timing engine
and the harmonic change do that). HARMONIC_STATUS is checked only where a
scenario gives the value, and the requests that meet on one clock are left
to the unit tests.

TAG_OFFSET procedure
--------------------

The bench runs the procedure of the TAG_OFFSET procedure section on the top
level. Channel 0 carries the machine's RF at the carrier, 0.9 of full scale,
with its gains at zero, so its loop is open. Channel 7 is the direct channel
whose drive ``carrier_track`` follows. The machine makes the four test
switches, the bench arms each one and the snapshot over RGMII, reads the
snapshot into a dump, runs ``scripts/tag_offset.py`` on the four dumps,
checks its setting and writes it. A switch with the loop closed on channel 7
follows.

Probe path
~~~~~~~~~~

Three scenario keys put a commissioning probe path in front of the ADC of
every channel (``tb/top/probe_path.cpp``).

=========================  ==========================================================================
Key                        Meaning
=========================  ==========================================================================
``probe_delay_clocks X``   the probe reaches the ADC X clocks later than T_ext puts it, so its switch
                           at the pins is at t_N + T_ext + X and d_p = T_ext + X
``converter_snr_db S``     Gaussian noise added before the rounding, so that the rounded samples of a
                           full-scale sine have an SNR of S dB
``resonator Q H``          every line of the probe multiplied by 1/(1 + jQ(f/f₀ − f₀/f)) at its
                           frequency, with f₀ = H·f_rev at the start
=========================  ==========================================================================

The scenarios use 73 dB, an assumed figure for the converter, whose data
sheet was not read. The resonator acts on each line's steady state at its
instantaneous frequency, so its transient of 2Q/ω (0.2 to 0.35 µs) after a
switch is left out. The self-test checks the resonator's phase at h = 31
and 40 (−18.16° and −71.08° against −18.2° and −71.1°), the delay across a
switch (0 LSB worst), and the noise (73.09 dB measured against 73 dB, and
84.79 dB without the noise, which the same check must fail).

With a path delay the bench takes the machine's turn at the mixer as
t_N + T_ext + X + d_P and fits the drive to the probe's carrier at
t + T_ext − X. A switch line with ``test`` is a test switch: it is armed
before the procedure has set TAG_OFFSET, so its turn check allows
\|X\| and the offset's departure from the rule beyond the 1.5 clocks, and its
drive is not checked.

Actions and checks
~~~~~~~~~~~~~~~~~~

=================================================  ===========================================================
Action                                             Meaning
=================================================  ===========================================================
``snapshot_arm D``                                 SNAPSHOT_CONTROL arm with D turns, and SNAPSHOT_STATE in the
                                                   same request, which must read 1
``snapshot_read C NAME``                           SNAPSHOT_STATE polled every 2 µs until it reads 3 (200 µs at
                                                   most), then CAPTURE_CHANNEL = C, the record, TAG_OFFSET and
                                                   the 2,048 window registers in 33 requests, the dump written
                                                   to ``build/top/bench/procedure/SET/SCENARIO/NAME.txt``, and
                                                   a resume
``tag_procedure [OPTIONS] NAME...``                ``scripts/tag_offset.py`` on the named dumps and its setting
                                                   checked. The options are ``write`` (write the setting),
                                                   ``settled`` (run with ``--settled``) and ``resonator``
                                                   (expect the refusal and check the bias)
=================================================  ===========================================================

A read of the 2,060 registers takes 810 µs of simulated time, so the test
switches are 940 µs apart.

=======================================  ==============================================  ======================
Check                                    Method                                          Pass limit
=======================================  ==============================================  ======================
Snapshot read                            every access of the read answers ok, the dump   all
                                         is written and the resume is accepted
Snapshot equals the model                the 1,024 words, in the record's order, form a  exact
                                         run of the model's comb input; the harmonics,
                                         frequency, e, judgement and trim equal the
                                         model's switch record
Snapshot lock fields as the bench sees   e against the bench's own e of the tag before   0.02 clocks and
the lock                                 the switch turn (label-0 fire in the bundle     10⁻⁵ clocks
                                         against E + 2 + TAG_OFFSET + LATENCY), the
                                         trim against T_g less a 64th of that turn's
                                         span
TAG_OFFSET procedure within one clock    exit status 0 and the setting against the       1 clock
of the ideal                             ideal T_ext + X + d_P + 63 − 2.5 − LATENCY,
                                         with the derived d_P = 5.512
TAG_OFFSET procedure's fractional        the procedure's unrounded setting against the   0.05 clocks
setting                                  ideal less the tag's sampling phase
                                         E − T − 0.5 (E from the tag flop, T the tag
                                         edge) of the judged tags, or its mean over 64
                                         turns with ``settled``
TAG_OFFSET from the procedure written    the write answers ok and reads back             exact
TAG_OFFSET procedure refuses a           (``resonator``) exit status 1 and no setting    refused
resonant probe path
Resonator bias of each step size         (``resonator``) the timing error of each        1.5 clocks
                                         \|Δh\|, less the setting's own error, against
                                         arg(H(h₂)/H(h₁))/(2π·Δh·f_rev·12.5 ns) of the
                                         test switches
=======================================  ==============================================  ======================

The switch after the procedure has the usual checks of a switch (`Harmonic
switches`_), among them the drive's carrier through it.

================================  ======================================================================
Scenario                          What it runs
================================  ======================================================================
full/tag_procedure_minus_2p6      175 kHz, T_ext = 3 µs, X = −2.6, test switches 50 ↔ 51 and 50 ↔ 60,
                                  then 50 to 55
tag_procedure_plus_0p4            150 kHz, T_ext = 1.5 µs, X = +0.4, 40 ↔ 41 and 40 ↔ 50, then 40 to 60
full/tag_procedure_plus_2p3       200 kHz, T_ext = 0, X = +2.3, 60 ↔ 61 and 60 ↔ 70, then 60 to 50
full/tag_procedure_resonator      175 kHz, T_ext = 3 µs, X = 0, the cavity of Q 5 at 30·f_rev in the
                                  path, 30 ↔ 31 and 30 ↔ 40: the bias and the refusal
full/tag_procedure_after_change   200 kHz, T_ext = 2 µs, X = −1.7, TAG_OFFSET written one clock above
                                  the rule at 160 µs, test switches 45 ↔ 46 and 45 ↔ 55 from 80 µs
                                  after it, then 45 to 46
full/tag_procedure_settled        150 kHz, T_ext = 3 µs, X = +1.6, test switches 35 ↔ 36 and 35 ↔ 45
                                  from 24.9 ms, 3,700 turns after the lock, ``--settled``, then 35 to 34
================================  ======================================================================

Every scenario runs with the converter at 73 dB and starts from the rule's
TAG_OFFSET. The CI scenarios make their first test switch 100 µs (17 to 20
turns) after the tag lock, while its error is still up to 3.6 clocks.

Results
~~~~~~~

The CI set (``tb/top/run``) and the two scenarios of ``make sweep`` with the
seven short switch scenarios of ``tests/cases/top/full/`` ran at commit
1ffa385. The CI set ended with 1,888 checks passed and 0 failed in 224 s on
three processes, each procedure scenario taking about 55 s for 4.2 ms. The
sweep scenarios and the short switch scenarios ended with 669 passed and 0
failed, ``full/tag_procedure_settled`` taking 394 s for 28.9 ms. The rest of
``make sweep`` was not run.

=================================  =======  =======  ======  =========  ======  ========  =========  ============  ==================
Scenario                           Setting  Ideal    Error   Unrounded  Tag     Δt        Δt         Next switch,  Drive within the
                                                                        phase   measured  corrected  less lock     next switch, limit
=================================  =======  =======  ======  =========  ======  ========  =========  ============  ==================
tag_procedure_minus_2p6            294      293.412  +0.588  293.698    −0.286  +2.101    +2.302     +0.373        9.45° of 17.03°
tag_procedure_plus_0p4             177      176.412  +0.588  176.579    −0.167  +1.726    −0.579     +0.088        0.52° of 23.09°
tag_procedure_plus_2p3             59       58.312   +0.688  58.812     −0.500  −2.010    −2.812     +0.187        23.73° of 43.08°
full/tag_procedure_after_change    215      214.312  +0.688  214.812    −0.500  +3.835    +2.188     +0.188        1.96° of 6.36°
full/tag_procedure_settled         298      297.612  +0.388  297.780    −0.167  −1.780    −1.780     −0.113        1.18° of 3.94°
=================================  =======  =======  ======  =========  ======  ========  =========  ============  ==================

All figures are in clocks unless marked. The unrounded setting equals the
ideal less the tag's sampling phase to within 0.001 clocks in every run, and
the two step sizes agree to 0.004 clocks. The drive outside each switch
stayed within 0.013° to 0.027°. All 24 snapshots read over RGMII equalled
the model's comb input and switch record, and their e equalled the bench's
own to 0.0001 clocks and their trim to 2.3·10⁻⁶ clocks.

The lock correction matters. In ``tag_procedure_plus_0p4`` the test switches
came with lock errors of +3.56 to +1.18 clocks, and the uncorrected readings
ran from +2.982 to +0.602 clocks while the corrected ones stayed at −0.579
(±0.001). Their uncorrected mean would have given 174, 2.4 clocks from the
ideal, and that of ``full/tag_procedure_after_change`` 213, 1.3 clocks from
it. The uncorrected reading of every test switch equals the bundle's
instant against t_p + 5.512 clocks within 0.002 clocks, so the demodulated
probe shows the derived d_P as well.

In ``tag_procedure_resonator`` the procedure read −23.34 clocks at
\|Δh\| = 1 and −9.31 clocks at \|Δh\| = 10, less the setting's own error,
against −23.06 and −9.03 from the resonator alone, the tag's sampling phase
being left in, and it refused with the step sizes 14.03 clocks apart.

Each check was seen to fail. ``OTFB_TB_PLANT=procedure_setting`` adds 2
clocks to the setting and its unrounded figure: in
``tag_procedure_minus_2p6`` both procedure checks failed, and so did the
turn check of the next switch (+2.374 clocks against 1.5), its drive (9.71°
against 9.40°) and the trip count, because the planted setting equalled the
rule and re-armed nothing. ``resonator_bias`` adds 2 clocks to the reading
at \|Δh\| = 1, and the bias check failed (−21.34 against −23.06). The refusal
check failed when ``tag_procedure_minus_2p6`` was run with the
``resonator`` option and no resonator, because its procedure gave a
setting. These three runs were made at the same commit.

Not covered
~~~~~~~~~~~

The probe path is the bench's own model: the converter has no pipeline
latency, its noise is white at an assumed 73 dB, and the resonator has no
transient. The tag has no jitter, so the sampling phase repeats with the beat
of the tag against the clock, and the test switches of each scenario fall at
one or two phases of it. Only channel 0 is measured, and only one run waits
for a settled lock. The drive of a test switch is not checked, because its
TAG_OFFSET is not yet set. The snapshot is read at one switch at a time,
810 µs each, so no scenario switches faster than every 940 µs.


Line coverage
-------------

The release needs the top-level testbench to reach 90% of the RTL's lines.
You measure it with ``tb/top/run_coverage``, which builds a second bench
into ``build/coverage/bench`` with Verilator's ``--coverage-line`` (line and
branch points, no toggle points), runs the CI scenarios of
``tests/cases/top/`` on it and merges the data of every scenario with
``verilator_coverage``. Give it scenario files as arguments to measure
another set. The normal build in ``build/top/bench`` is not changed. Each
scenario writes its data from a final block bound into ``tb_top``, so a
scenario that crashes leaves no data file, and the run fails.

``scripts/coverage_report.py`` reads the merged data and prints the figure
per file and in total. A line counts when it belongs to at least one line or
branch point of a file in ``rtl/``, and it is reached when any of those
points, in any instance, counted at least once. The script fails below the
limit, and it also fails on data it cannot parse, on data without any point
in ``rtl/`` and on a build folder in which it finds no point. Run on an empty
file, a file of text and a file cut off in mid-line, it failed each time.

======================================  =====================================================
Output                                  Contents
======================================  =====================================================
``build/coverage/report.txt``           the table per file and the total
``build/coverage/uncovered.txt``        every line that counts and was never reached, and
                                        every line left out as uncounted, with its source
``build/coverage/annotated/``           the sources annotated by ``verilator_coverage``
``build/coverage/merged.info``          the same data in lcov format
======================================  =====================================================

Three kinds of line are left out of the figure.

* The simulation models in ``sim/ecp5/`` and the bench in ``tb/``, because
  they are not part of the design.
* Lines between ```ifndef SYNTHESIS`` and its ```endif``, which hold the
  units' own simulation checkers (41 lines).
* Lines whose points the generated model never increments (76 lines). The
  script finds them in the C++ of the coverage build. They are the constant
  functions that size the shift-and-add networks and the Farrow bank, which
  run only at elaboration, and the taken branch of an ``if (...) return``
  inside a function. Verilator 5.046 places that branch's increment after the
  jump out of the function, so it can never count. The saturating returns of
  ``comb``, ``direct_path`` and ``remodulator`` are of this kind, and the
  figure says nothing about whether saturation was exercised.

Points in packages (the functions of ``bridge_pkg``, ``farrow_pkg`` and
``otfb_pkg``) are declared in the generated model but never written to the
data, so they are neither counted nor left out.

Result
~~~~~~

At commit f4b9742 the 16 CI scenarios reach 2096 of 2128 lines, which is
98.5% against the specification's 90%. The run takes about 20 s after a
60 s build on 15 cores.

====================================  =======  =====  =======
Files                                 Reached  Lines  Percent
====================================  =======  =====  =======
``bridge_*.sv``, ``host_bridge.sv``   737      760    97.0
Rest of ``rtl/``                      1359     1368   99.3
Total                                 2096     2128   98.5
====================================  =======  =====  =======

Before the host went through the bridge, at commit fd49943, the same files
reached 348 and 1329 lines (78.7% in total). These 32 lines are not reached.

====================================  ==================================================
Lines                                 Reason
====================================  ==================================================
``bridge_parse`` 401, 402,            The default branch of a state case. Unreachable,
``bridge_request`` 389, 390,          because the unused encodings are never entered.
``adc_fifo`` 215, ``postmortem`` 85,
``register_file`` 237
``bridge_parse`` 437 to 452           The skid buffer, which fills only when the request
                                      engine stops taking bytes in the middle of a
                                      datagram. Three copies of a request sent back to
                                      back did not make it stop. The bridge's own
                                      testbench reaches it with random back-pressure.
``bridge_transmit`` 208 to 218        Reply bytes drained because they have no frame.
                                      Not provoked at the top level.
``bridge_transmit`` 235               A header that already fills the 60-byte minimum
                                      without payload. Unreachable, because every frame
                                      that the bridge builds is shorter than that before
                                      its payload or padding.
``bridge_transmit`` 243, 244          A reply whose data stops before the frame is
                                      complete, which only an Ethernet reset during an
                                      echo or request reply on the wire can cause. No
                                      scenario resets a domain while a reply is sent.
``host_bridge`` 213                   The PHY reset release, 2,097,152 eth_tx clocks
                                      (16.8 ms) after start-up. Reached by
                                      ``full/reference_offset_long``.
``postmortem`` 82                     A new freeze in the few eth_tx clocks in which a
                                      release waits for its acknowledge to be withdrawn.
``postmortem`` 107                    A write while the lock is lost. The store is
                                      frozen whenever the tag is not locked, and only a
                                      change of ``tag_offset`` unlocks without a dsp
                                      reset, which no scenario does.
``constant_multiplier`` 43, 45, 46    Elaboration functions that Verilator keeps as
                                      run-time code but never calls with these values.
                                      They build no logic.
``timing_engine`` 315                 The lock integral at its negative limit, which
                                      takes a frequency error beyond 50 ppm held for
                                      several milliseconds. Reached by
                                      ``full/reference_offset_long``.
====================================  ==================================================

Three short scenarios were added to the CI set for lines that it did not
reach. Their fault times are tuned to windows of a few hundred nanoseconds,
so run ``tb/top/run_coverage`` again after a change of the ADC crossing's or
the guard's timing, and retune them if ``adc_fifo`` or ``guard`` lose lines.

====================  ==============================================================
Scenario              What it adds
====================  ==============================================================
adc_starts            The bit clock stops while the crossing is armed for its first
                      start (the start is abandoned), and again just before the fill
                      check of a restart (the check fails and is retried, and
                      ``ADC_STATUS`` reports one retry).
reference_switch      The reference is lost again 126.6 µs after its first return,
                      while the guard waits after selecting the PLL. The guard
                      leaves, keeps the dsp domain in reset, and the image runs
                      normally after the second return.
tag_late              A tag 1.9 grid samples late is good. One 2.6 samples late is a
                      tag fault, a clear is refused until the next good tag and
                      accepted after it.
====================  ==============================================================

``full/reference_offset_long`` runs the reference 55 ppm fast for 19 ms, which
is beyond the lock's trim range of 49.6 ppm. The integral and the trim reach
their limits, the one-turn figures still pass at 10 ms, and at 17.5 ms the tag
leaves its window and RF-off is raised, as the trim range predicts. It is not
part of the CI set, takes about 4 minutes with coverage, and reaches the two
lines marked above.

Host client cases
-----------------

A client case runs the host client's own program against ``otfb_top``. The
bench opens a UDP socket on 127.0.0.1, the gateway, and turns every datagram
that the client sends to it into a request frame on the RGMII pins. Each
reply frame of the bridge goes back to the client as a datagram. The client
therefore meets the real bridge, its sequence rules and its timing, and every
check of the bench (the DAC words against the model, the protection, the
reply frames) still runs and decides the result.

Gateway
~~~~~~~

The gateway binds the port that the scenario's ``udp_port`` gives, or the
command line's ``+udp_port=PORT``, which takes precedence. Port 0 picks a
free port. The bench prints ``gateway: bound 127.0.0.1 port N`` when it
starts, and ``gateway: serving on 127.0.0.1 port N`` when it begins to
forward, which is the line that the runner waits for.

Each datagram becomes the UDP payload of an Ethernet, IPv4 and UDP frame
from the bench's host (the MAC and IPv4 address of the host table) to port
20308 of the bridge, with a UDP checksum. Each client address gets a source
port of its own, from 50124 up, so replies reach the right program. Every
run of a client program binds a new address, so after 1024 addresses the
oldest port is given to the next one. The frames queue on the host's line
behind the bench's own frames, with the usual gap of 12 bytes. A datagram
longer than 1472 bytes does not fit a frame, and it is dropped and counted.

A frame from the bridge to one of these ports must equal the frame that the
bench builds from its payload, as every reply to the bench's host must. Its
payload is then sent to the client's address. ARP, echo and the bench's own
requests are handled as before.

The gateway reads the socket every 1 µs of simulated time. The bench runs
about 33 µs of simulated time per second of wall clock, so a poll every
1,000 dsp clocks (12.5 µs) would add 0.2 s to the average request, while a
poll costs only one system call.

The fault injector draws from a generator seeded by the scenario. It drops
a datagram with the scenario's probability, and it sends a copy of a
datagram that it passes with the duplicate probability, back to back or
after the scenario's delay. It acts in both directions, to the board and to
the client, and it counts what it did in each.

Serve mode
~~~~~~~~~~

The action ``at T serve`` starts serve mode. The script first waits until
its own host has no request outstanding and its line is idle. It then
forwards until the stop, which is either the datagram ``otfb-gateway-stop``
(17 bytes, exactly) on the gateway's socket or SIGTERM or SIGINT. The stop
datagram is never forwarded or subject to the injector. The bench's host
sends nothing while the gateway serves, because the bridge serves one host
at a time. After the stop it resyncs before its next request, because the
client has moved the bridge's last number on. Actions timed after ``serve``
run once the stop has come, at once when their time has passed.

The time spent serving is added to the scenario's duration, so the
simulation runs on for as long as the client needs. If no stop comes within
the scenario's wall-clock time-out, the bench ends serve mode and fails the
run. A signal outside serve mode ends the run at once and fails it, and the
bench still prints its checks and its summary.

The bench keeps no account of the client's writes. A read by the bench's
host after the stop of a register that the client wrote can be reported as
a mismatch, so a case leaves such reads out.

At the end the bench prints two lines with the injector's counts,

::

  gateway: to the board 72 datagrams, 7 dropped, 7 duplicated, 72 sent
  gateway: to the client 72 replies, 10 dropped, 5 duplicated, 67 sent

and adds one check, which passes when serve mode ended by the stop datagram
or a signal and at least one datagram came from a client. A copy counts once
as duplicated and once as sent.

=================================  ======================================================
Key                                Meaning
=================================  ======================================================
``udp_port N``                     the gateway's port, 0 for a free one. A scenario with
                                   it must have a ``serve`` action
``udp_poll_us T``                  time between polls of the socket, 1 µs unless given
``udp_drop P [Q]``                 probability of a drop, to the board (P) and to the
                                   client (Q, equal to P unless given)
``udp_duplicate P [Q]``            probability of a copy, in the same way
``udp_duplicate_delay_us T``       delay of each copy, 0 (back to back) unless given
``udp_seed S``                     seed of the injector, 1 unless given
``udp_timeout_s T``                wall-clock time-out of serve mode, 600 s unless given
``at T serve``                     serve mode from T
=================================  ======================================================

Runner
~~~~~~

``tb/top/run_client CASE...`` runs client cases, each named by its folder
in ``tests/cases/client/`` or by a path, and ``--list FILE`` adds the cases
of a list, one name a line. ``--jobs N`` runs up to N cases side by side,
each on a bench of its own with its own port, and shows each case's lines
whole when it ends. It builds the bench with ``tb/top/build.sh`` in
the folder that ``OTFB_TB_BENCH`` gives (``build/top/bench`` unless set),
as the scenario runners do, and takes the build identifier from the line
that the build prints. It checks that the package ``otfb_client`` imports
from ``client/`` (or from ``OTFB_CLIENT_PATH``). For each case it then

#. starts the bench on the case's ``scenario.scn`` and waits for its port
   line,
#. runs the case's ``steps`` with ``bash`` from the repository root, in a
   process group of its own, printing their output as it comes,
#. sends the stop datagram and waits for the bench to print its summary and
   exit,
#. runs the case's ``check`` script, if it has one, with ``bash`` from the
   repository root, with ``OTFB_TRUTH`` naming the truth file that the bench
   wrote at its end and ``OTFB_OUT`` the steps' folder.

A case passes only when the steps exit with status 0, the bench exits
with status 0 after a result line with no failure, and the check, if there
is one, exits with status 0. A missing truth file fails the check, because
the checker cannot read it. A bench that exits
without serving, a port line that does not come, steps that run too long
and a bench that does not end after the stop each fail the case, and the
runner ends every process that it started. It prints
``client cases: P passed, F failed`` at the end and exits with status 0
only when no case failed and at least one passed.

=============================  ==============  ==============================================
Variable                       Default         Meaning
=============================  ==============  ==============================================
``OTFB_CLIENT_START_TIMEOUT``  180 s           from the start of the bench to its port line
``OTFB_CLIENT_TIMEOUT``        300 s           for the steps of a case
``OTFB_CLIENT_STOP_TIMEOUT``   120 s           from the stop to the end of the bench
``OTFB_CLIENT_CHECK_TIMEOUT``  300 s           for the check of a case
``OTFB_CLIENT_PATH``           ``client``      folder that holds ``otfb_client``
=============================  ==============  ==============================================

The logs of case NAME are ``bench.log``, ``steps.log`` and ``check.log`` in
``build/top/bench/logs/client/NAME/``, with the truth file ``NAME.truth.json``
of a plant scenario, and the steps write their files into ``output/`` beside
them.

``make client-top`` runs the cases of ``tests/cases/client/ci.list``, two at
a time. It is part of ``make test`` and runs after ``make top``, so that both
use the same bench, which is built once. ``make sweep`` runs the cases of
``tests/cases/client/full.list`` after its scenarios, three at a time, on its
own bench and with a time-out of 3600 s for the steps.

Case format
~~~~~~~~~~~

A case is a folder with two files and an optional third. ``scenario.scn``
is a scenario of the bench with the keys above, and the bench names it after
the folder. ``steps`` is a bash script of client commands, which runs with ``set -e``
so that the first command or test that fails ends it with that status. Each
step is a block that begins with a short comment and an ``echo "step: ..."``
line, so a step is added by appending a block. The steps get this
environment.

======================  ======================================================
Variable                Value
======================  ======================================================
``OTFB_HOST``           127.0.0.1
``OTFB_PORT``           the gateway's port
``OTFB_OUT``            folder for the files that the steps write
``OTFB_BUILD_ID``       BUILD_ID of the bench's build, 8 hexadecimal digits
``OTFB_BUILD_FLAGS``    BUILD_FLAGS of the build, a decimal number
``PYTHONPATH``          the folder of ``otfb_client``
======================  ======================================================

A client program runs in seconds of wall clock, during which the bench
simulates about 33 µs for each second, so a step waits on the simulated
board as it would on a real one. Pass ``--timeout`` to the client above the
wall-clock time of its longest request: a request of 64 reads takes about
25 µs of simulated time, close to one second. Pass ``--point-timeout`` to
``sweep`` as well, because its default of 5 s is wall clock and a point of
81 µs took up to 8 s with three benches side by side.

``check``, the optional third file, is a bash script that checks the files
of the steps against the bench's truth file. It runs with ``set -e`` and gets
``OTFB_TRUTH``, ``OTFB_OUT`` and ``PYTHONPATH``.

=====================  ========  ======================================================================
Case                   List      What it runs
=====================  ========  ======================================================================
basic                  ci        With 10 % of the datagrams dropped and 10 % duplicated each way, the
                                 copies 20 µs late: ``identify``, whose BUILD_ID and BUILD_FLAGS must
                                 equal the build's, a write of LOOP_PHASE of channel 7 and its read
                                 back, HOST_TRIP set, GUARD_STATUS tripped, HOST_TRIP cleared,
                                 ``clear``, which must name the trip count read before plus one, and
                                 GUARD_STATUS untripped, then ``dump snapshot`` of channel 0, frozen
                                 4 turns after the bench's switch from h = 50 to 51, and
                                 ``scripts/tag_offset.py --single`` on the dump, which must accept it,
                                 then a response sweep of channel 1 at m = ±4 and ±8 with k = 8, whose
                                 every point must be DONE with 256 detection and 512 drive samples,
                                 no flag and no saturated launch, and ``status``, which must show the
                                 unit IDLE after the sweep's abort with channel 1 and k = 8. The bench
                                 must count exactly one trip after its own clear.
plant_open_ci          ci        The open-loop sweep of channel 0 through a plant, in `Plant from the
                                 DAC pins to the ADC pins`_.
lossy                  full      With 30 % dropped and 20 % duplicated each way, the copies 50 µs late:
                                 ``identify``, HOST_TRIP set, ``dump postmortem`` of channel 0 with
                                 all 12,296 registers, ``clear`` and the snapshot dump as in basic.
negative_step          negative  A step that requires IDENT to read zero. It must fail.
negative_no_serve      negative  A ``udp_port`` without a ``serve`` action, so the bench stops at its
                                 start. It must fail.
plant_*                full      The cases through a plant and response_saturation, in `Plant from the
                                 DAC pins to the ADC pins`_.
=====================  ========  ======================================================================

Results
~~~~~~~

The runs below took the client package at its commit ee2e92c through
``OTFB_CLIENT_PATH``, on 3 cores, with the bench of commit da1a0c2.
``tb/top/run_client --list tests/cases/client/ci.list``, which is what
``make client-top`` runs, took 76 s with the bench already built: 13 s to
check the build, 7 s to the port line and 55 s of steps. A build after a
change of the bench's C++ adds about 25 s, and a full build about 95 s on 3
cores. ``make client-top`` itself was not run, because it runs ``make top``
first.

======================================  ====================  ====================
Figure                                  basic                 lossy
======================================  ====================  ====================
Datagrams from the client               72                    484
Dropped to the board                    7                     143
Duplicated to the board                 7                     68
Replies from the bridge                 72                    409
Dropped to the client                   10                    114
Duplicated to the client                5                     57
Datagrams sent to the client            67                    352
Client retransmissions                  16                    236
Simulated time served                   2,402 µs              20,688 µs
Steps                                   55 s                  496 s
Case, from the start of the bench       63 s                  503 s
DAC words compared, mismatches          818,212, 0            6,669,732, 0
Bench checks                            28 passed, 0 failed   28 passed, 0 failed
``scripts/tag_offset.py --single``      write 217             write 217
======================================  ====================  ====================

Both cases passed. With the response sweep and ``status`` added to basic and
plant_open_ci in the list, ``tb/top/run_client --jobs 2 --list
tests/cases/client/ci.list`` took 125 s at commit b20937b on 15 shared
cores, the bench's build check included: basic 100 s (89 s of steps, 106
datagrams from the client, 2,381 µs served) and plant_open_ci 38 s beside
it. The list took 116 s at c3b4352. ``make client-top`` itself was not run,
because its ``make top`` runs every scenario at once.

The client's copies of a request were answered from the
cache when the first copy had run, and the late copies of requests and
replies were discarded as stale. Three runs of basic gave the same counts.
The injector's draws follow the order of the datagrams, which depends on
the client's wall-clock time-outs, so the counts can change from run to
run. An earlier run of lossy dropped 142 and 115 datagrams and duplicated
67 and 58.

The runner was seen to fail on each bad input below, each run ending with
``client cases: 0 passed, N failed`` and status 1.

===================================  ====================================  =========================================================
Bad input                            Run                                   Runner's verdict
===================================  ====================================  =========================================================
A step that fails                    ``negative_step``                     ``FAIL  steps status 1, bench status 0``
A bench that never prints its port   ``negative_no_serve``                 ``FAIL  the bench ended without serving``
A port line that comes too late      ``negative_step`` with                ``FAIL  no port line from the bench within 3 s``, and the
                                     ``OTFB_CLIENT_START_TIMEOUT=3``       bench, ended by SIGTERM, printed its checks with
                                                                           ``stopped by a signal outside serve mode``
Steps that run too long              ``basic`` with                        ``steps timed out after 15 s`` and
                                     ``OTFB_CLIENT_TIMEOUT=15``            ``FAIL  steps status 124, bench status 0``
No client package                    ``basic`` with                        ``the package otfb_client does not import``
                                     ``OTFB_CLIENT_PATH=/nonexistent``
===================================  ====================================  =========================================================

The bench's own time-out was seen to fail on a copy of ``negative_step``
with ``udp_timeout_s 2``, run without a client: ``gateway stopped within its
time-out FAIL no stop within 2 s of wall clock``, and the gateway's check
failed with it. The same scenario, sent one resync datagram and then
SIGTERM while serving, ended serve mode by the signal and passed with
14 checks.

Not covered
~~~~~~~~~~~

The post-mortem dump of lossy is checked for its
length only, because its words are compared with the model by the bench's
own readback in the scenarios. The client cases do not run in the line
coverage build, and the gateway serves IPv4 on the loopback address only.

Not covered
-----------

The bench does not replay the traces of ``tests/cases/host`` at the top
level, does not reset an Ethernet domain while a reply is on the wire, and
reads at most 96 words of a channel's store per readback, never the whole
6144. A forced guard reset is used only while the reference is lost, because
the guard is reset only at power-on in the device, and a guard reset in
normal operation switches the processing clock before the dsp reset is
asserted. The simulation models have no I/O or routing delays and no
metastability, so the synchronizers always resolve on the first flop and
the data eye check only shows the clock placement of the design. Verilator
is two-state, so unknown values are looked for in the four-state run below. The long scenarios of ``tests/cases/top/full/``
take about 70 minutes each for the 0.25 s sweeps, are not part of CI and
were not run again with the host on the bridge.

Netlist runs
------------

The smoke test below checks the synthesized design rather than its source.
It reads the netlist that ``make synth`` leaves in ``build/synth/otfb_top.json``,
write it out with ``write_verilog -noattr`` as module ``otfb_top_netlist``,
and simulate it with the fabric cell models of Yosys (``common_sim.vh`` and
``ccu2c_sim.vh`` from its ``ecp5`` data directory, read in place) and the
project's primitive models in ``sim/ecp5/``. The Yosys file ``cells_sim.v``
is not read, because it only adds a black box of DP16KD to those two files,
and that would clash with the project's model. The one Yosys internal cell
left in the netlist, the tristate buffer of ``mdio``, is modelled in
``tb/netlist/tribuf.v``.

Block RAM model
~~~~~~~~~~~~~~~

``sim/ecp5/DP16KD.v`` holds the block as 1024 rows of 18 bits, loaded from
INITVAL. It covers the settings that the image uses and stops the simulation
with ``$fatal`` on widths, modes and multiplexer settings that it does not
model. Its header lists both.

=============================  =========  =====================  ===============================  ==========
Use in the image               Blocks     Widths A/B             Write modes A/B                  REGMODE
=============================  =========  =====================  ===============================  ==========
Cosine tables                  16         18/18, read only       READBEFOREWRITE/READBEFOREWRITE  NOREG
Turn buffers                   8          18/18                  NORMAL/READBEFOREWRITE           NOREG
Post-mortem store              96         36/36 pseudo-dual      none                             OUTREG
Set memories of the return     16         36/36 pseudo-dual      none                             NOREG
resamplers
Request buffer of the bridge   3          36/36 pseudo-dual      none                             NOREG
Receive FIFO of the bridge     1          9/9                    READBEFOREWRITE/READBEFOREWRITE  NOREG
=============================  =========  =====================  ===============================  ==========

The table lists every DP16KD in ``build/synth/otfb_top.json`` after
``make synth``, 140 in all. The post-mortem blocks are instantiated directly,
with both output clock enables tied high. Synthesis maps every other block.
Every block runs with RESETMODE ASYNC, both resets tied low, the chip select
pins tied low against CSDECODE 0b000 and non-inverted clocks, and only the
cosine tables have non-zero INITVAL.

``tb/unit/ecp5_models/run`` checks the model in two ways. First,
``tb_dp16kd_modes.sv`` drives the model directly in each use of the table
and in three settings around them, with random clock enables, byte enables,
output clock enables, chip selects and resets, on two clocks that never share
an edge. It compares every output on every clock with expected values that
follow the rules below for the EBR-based true dual-port and pseudo
dual-port RAM. They are the behaviour that the ECP5 and ECP5-5G Memory Usage
Guide gives in its section Memory Modules as far as the project knows it.
The guide itself was not available when the test was written:

* A read loads the output latch on the clock edge. With OUTREG, the output
  register takes the latch on every edge with OCE high, so data appears one
  clock later.
* A write stores the enabled bytes and leaves the latch unchanged (NORMAL),
  loads it with the new word (WRITETHROUGH) or with the old word
  (READBEFOREWRITE).
* With CE low, or the chip select pins not equal to CSDECODE, the port
  neither reads nor writes.
* RST clears the latch and the output register, not the contents, at once in
  ASYNC mode and on the edge in SYNC mode.
* INITVAL_xx holds rows 16·xx to 16·xx + 15 in 20-bit slots, data in the low
  18 bits, and a 36-bit word w is rows 2w (DOA) and 2w + 1 (DOB).

====================================  =====  =======  ====================  ====================
Case                                  Width  REGMODE  RST                   Chip select
====================================  =====  =======  ====================  ====================
turn buffer, NORMAL/READBEFOREWRITE   18     NOREG    tied low (ASYNC)      0b000
receive FIFO, READBEFOREWRITE         9      NOREG    tied low (ASYNC)      0b000
cosine table, preloaded, read only    18     NOREG    tied low (ASYNC)      0b000
post-mortem block                     36     OUTREG   tied low (ASYNC)      0b000
set memory, request buffer            36     NOREG    tied low (ASYNC)      0b000
WRITETHROUGH on both ports            18     OUTREG   pulsed, SYNC          0b101 and 0b011
WRITETHROUGH/NORMAL                   9      NOREG    pulsed, ASYNC         0b110 on port A
preloaded 36-bit block                36     OUTREG   pulsed, ASYNC         0b000
====================================  =====  =======  ====================  ====================

Every case drives CE and OCE at random, and byte enables too, except the
post-mortem block, which writes whole words as the store does. Each case
runs 4,000 clocks of each port, in Verilator and in Icarus. Eight
faults planted in copies of the model (output register bypassed,
WRITETHROUGH taken as NORMAL, READBEFOREWRITE taken as WRITETHROUGH, OCE
ignored, CE ignored, chip select ignored, asynchronous reset acting on the
edge, INITVAL slots of 18 bits) must each fail it. The rules above have not
been checked against the guide's text and waveforms, and the INITVAL layout
is the one that Yosys writes and nextpnr packs.

Second, the run synthesizes ``ram_netlist_dut.sv``, which holds the shapes
that synth_ecp5 maps, and compares the netlist with its source on every
clock for 8,192 clocks of random traffic on two unrelated clocks, in Icarus
and in Verilator. Four faults planted in copies of the model (the 9-bit lane
select inverted, the halves of a 36-bit word swapped, NORMAL taken as
READBEFOREWRITE, a byte enable moved) must each fail that comparison, and
four settings outside the model must each stop the simulation. The whole
run reports ``ecp5_models: 213 passed, 0 failed``, of which the mode check
gives 8 cases in each simulator and 8 caught faults, with 57,146 output
comparisons in Verilator and 57,147 in Icarus.

The following remain unchecked.

* Nothing was compared with the silicon.
* A collision of the two ports on one word, which the block leaves undefined.
  The model returns the old word.
* A write while the port's reset is held. The model blocks it on a true
  dual-port block in both reset modes, but on the write port of a 36-bit
  block only in SYNC mode, and the test never writes during a reset.
* OCEA and RSTA of a 36-bit block, which the model ignores, and the 9-bit
  INITVAL layout.
* Widths of 1, 2 and 4 bits and mixed widths (refused), inverted clocks,
  GSR, ASYNC_RESET_RELEASE and the block's timing.

I/O register models
~~~~~~~~~~~~~~~~~~~

``sim/ecp5/IFS1P3DX.v`` models the input register with its asynchronous
clear and ``sim/ecp5/OFS1P3BX.v`` the output register with its asynchronous
preset. Each starts at its reset value at configuration. Yosys maps both
onto a TRELLIS_FF that nextpnr must place in the I/O logic of the pin.
``tb/unit/ecp5_models/run`` synthesizes ``io_register_dut.sv`` and compares
the netlist with its source in Icarus after every clock, clear and preset
of 4,000 clocks of random data and enables, with 0 differences in 4,507
comparisons. An output preset of 0 and an input register that ignores its
enable, planted in copies of the models, each fail the comparison. With
these checks the test reports 193 passed, 0 failed.

Smoke test on the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/netlist/run`` builds one Verilator simulation that holds the source
``otfb_top`` and ``otfb_top_netlist`` side by side on the same input pins. The
reference, ADC, link and tag sources are those of the top-level bench
(``tb/top/sources.cpp``) at 175 kHz with the link at +20 ppm, and every
channel's probe is a multitone. The host reaches the registers only through
the RGMII pins, with UDP requests laid out as in the host protocol section.

==============  ====================================================================
Time            Host action
==============  ====================================================================
5 µs            resync, sent again every 20 µs until the bridge answers
then            RELEASE, INTERFACE_REVISION, BUILD_ID and BUILD_FLAGS in one request
after that      GUARD_STATUS read every 5 µs until the dsp domain is no longer held
dsp running     one request of 35 writes (h = 50, T_ext 0, tag offset 120, and per
                channel direct gain 0.5 and up, comb feedback 0.5, comb gain 0.75,
                a loop phase of c/8 turn) and three read-backs
then            FAULT_PRESENT and TRIP_COUNT every 5 µs until no fault is present,
                then TRIP_CLEAR with that count and a read of TAG_STATUS
lock            HARMONIC_STATUS every 1 µs until the grid has settled, then
                SNAPSHOT_CONTROL arm with D = 1, HARMONIC_NEXT = 51 and a read of
                SNAPSHOT_STATE, with the flag in the link words that start from
                15 µs to 25 µs later
7 turns         FREQUENCY and TAG_STATUS read every 5 µs, then HARMONIC and
                HARMONIC_STATUS
switch done     the link clock and its words stop from 2 µs to 12 µs later;
                FAULT_PRESENT and TRIP_COUNT every 1 µs until the link fault shows
link back       FAULT_PRESENT and TRIP_COUNT every 2 µs from 2 µs after the stop
                until no fault is present, then TRIP_CLEAR with that count and a
                read of GUARD_STATUS, and FAULT_PRESENT 5 µs later
then            SNAPSHOT_STATE until frozen, CAPTURE_CHANNEL = 2 and the ten record
                registers of the snapshot page, the newest word and the first two
                words of the switch turn, then a resume, and the run ends
==============  ====================================================================

The 74 output pin values of the two designs (rf_off, the four DAC buses with
their clocks and selects, the RGMII transmit pins, mdc, phy_reset_n and
mdio) are compared 1 ps after every edge of the source's dsp_clk, eth_tx_clk,
eth_tx_clk90 and guard clock, from time zero to the end. The run also
decodes every reply frame from the source's transmit pins, and checks what
the source shows at its pins and in its replies.

=====================================  =========================================  ============================
Check                                  Method                                     Pass limit
=====================================  =========================================  ============================
Every output pin equal on every edge   source against netlist at each compare     no difference
Resync, writes, read-backs, clear      reply kind and per-operation status        executed, status ok, values
                                                                                  read back as written
Identification                         RELEASE and INTERFACE_REVISION, BUILD_ID   0x0203 and 4, and the values
                                       and BUILD_FLAGS against the run script's   of ``tb/top/git_build_id``
                                       values from git
Tag locked and stays locked            TAG_STATUS after the clear and every 5 µs  0
Grid settled, then armed               HARMONIC_STATUS bit 5; the arm's           set; ok, SNAPSHOT_STATE 1
                                       statuses and SNAPSHOT_STATE
rf_off low after the clear             source pin after the compare window        0
DAC A to D carry signal                codes off mid-scale in the compare window  more than 1,000, span above
                                                                                  200 codes
Switch done                            HARMONIC and HARMONIC_STATUS               51, done set
Link loss trips                        FAULT_PRESENT, source pin                  bit 3 within the stop,
                                                                                  ``rf_off`` high
RF-off held                            FAULT_PRESENT, TRIP_COUNT, source pin      no fault, the count stepped,
                                       once the link is back                      ``rf_off`` still high
Clear accepted                         status, GUARD_STATUS, FAULT_PRESENT and    ok, no trip, no fault,
                                       source pin 5 µs later                      ``rf_off`` low
Snapshot read                          SNAPSHOT_STATE, the record registers and   frozen; status 1, event turn
                                       six window reads, resume status            the switch's, D = 1, switch
                                                                                  trigger, h 50 to 51; ok and
                                                                                  not all zero; ok
Replies with a good FCS                CRC-32 of every frame                      no bad frame
=====================================  =========================================  ============================

The source is built with the identifier that synthesis gave the netlist
(``build/synth/build_id.tcl``), so its pins can equal the netlist's. The
identification check reads the source's replies, and the pin comparison
carries the check over to the netlist. A planted copy of the tree takes its
identifier from its own files against the repository's commit, so its
identification check fails beside the pin check.

The run ends with ``netlist: N passed, N failed`` and exits non-zero on any
failure, a missing tool, file or model, a build failure, a run without a
result line or a time-out (7,200 s for the build and for the run).
``NETLIST_JOBS`` sets the jobs of the Verilator build (every core unless
given). A build with another value starts Verilator again from the
beginning. The run at commit 55c9341, before the identification registers
existed, gave these results.

======================================================  ==========================
Step                                                    Time
======================================================  ==========================
``make synth``, when its inputs have changed            about 8 minutes
``write_verilog`` (71 MB netlist)                       7 s
Verilator, source and netlist, with two jobs            819 s
Run, 241 µs of simulated time                           34 s
======================================================  ==========================

=====================================  ==============================================
Figure                                 Measured
=====================================  ==============================================
Pin comparisons                        183,806, no difference
Resync accepted                        at 29 µs, the first copy sent before the
                                       eth_tx domain ran was lost
dsp domain running                     132 µs
Trip clear accepted, tag locked        156 µs
Grid settled, snapshot and switch      159 µs and 163 µs
armed
Compare window after the lock          40 µs, 7 turns at 175 kHz
DAC codes in the window                1,288 to 15,063, about 31,000 words per bus
                                       off mid-scale
Switch done                            by 199 µs, turn count 11, HARMONIC 51,
                                       HARMONIC_STATUS 000b0024
Link stop                              201 to 211 µs; link fault and ``rf_off``
                                       high seen at 208 µs
Link back                              no fault and ``rf_off`` still high at
                                       216 µs, trip count 2
Clear accepted                         219 µs, ``rf_off`` low and no fault at
                                       224 µs
Snapshot                               frozen; pointer 643, index 448, labelled
                                       448, event turn 11, D = 1, switch trigger,
                                       h 50 to 51; six nonzero window words;
                                       resumed at 241 µs
Reply frames                           45, all with a good FCS
Result                                 26 passed, 0 failed
=====================================  ==============================================

The smoke test has not been run on a netlist with the identification
registers. The identification step was run at commit fff509a on a build
that holds the source twice, the second copy renamed in place of the
netlist and left at the default identifier. The identification check passed
(BUILD_ID ae462fd3 and BUILD_FLAGS 0, equal to git's), and the pin check
failed with 48 differences on ``rgmii_txd`` from 32.03 µs, the reply that
carried the two identifiers. The run ended with 15 passed and 1 failed.
``NETLIST_PLANT=build_id`` flips bit 0 of the BUILD_ID read, and on the same
build the identification check failed (BUILD_ID ae462fd2 against ae462fd3).

The faults below were planted to see the run fail. ``NETLIST_PLANT=NAME``
sets a bench fault in the built simulation, and ``tb/netlist/run --plant
NAME`` copies the tree with an RTL fault, synthesizes the copy and compares
its netlist with the clean source.

==========================================  ==================================================
Plant                                       Checks that failed
==========================================  ==================================================
``NETLIST_PLANT=pin``, one comparison 2 µs  the pin check (shown on a build in which the
after the lock counted as a difference      netlist module wraps the source)
``--plant remodulator_rounding``, half the  the pin check, 17,852 differences, the DAC pins
remodulator's rounding constant             first at 153.75 µs (a run of about 41 minutes)
``NETLIST_PLANT=link_running``, the link    link loss trips, ``rf_off`` high on the link
is not stopped                              loss, trip count stepped, RF-off held
``NETLIST_PLANT=missing_clear``, the clear  clear accepted (GUARD_STATUS 17), ``rf_off`` low
after the link loss is left out             after the clear
``NETLIST_PLANT=no_snapshot_arm``, the      armed (status 3, SNAPSHOT_STATE 0), frozen,
snapshot command is sent as a read          record, words (6 refused) and resume (refused)
``NETLIST_PLANT=settle_unwaited``,          grid settled (HARMONIC_STATUS 0), armed
TAG_OFFSET written again before an arm      (HARMONIC_NEXT refused), and every later step
that does not wait                          through the harmonic fault that the flag raises
==========================================  ==================================================

The bench plants ran on the build of commit 55c9341. The result of
``remodulator_rounding`` comes from an earlier build, before the switch was
added, and that plant was not run again.

The run checks pin equality, and the replies and pins of the source, for
this one scenario. Both designs use the same zero-delay primitive models, so
a fault in a model that both share (the clock, I/O and multiplier models,
and DP16KD for the netlist alone) is not found here, and no timing is
simulated. Verilator is two-state, so the netlist's unknown constants read
as zero. The ADC, dsp and Ethernet resets are released once only, the link
domain's reset once more after the stop, the only fault is the link loss,
and the post-mortem store is not read.

Four-state run
--------------

The specification asks for a short four-state simulation that shows no
unknown control output after reset. ``tb/fourstate/run`` (``make fourstate``,
part of ``make test``) compiles the RTL of ``otfb_top`` with the primitive
models of ``sim/ecp5/`` and ``tb/fourstate/tb_fourstate.sv`` in Icarus
(``iverilog -g2012``) and runs it from power-up. Every RTL flip-flop and
memory without an initial value starts at X. The flip-flops that the RTL
declares with an initial value (the reset synchronizer chains, the clock
monitor dividers and the post-mortem record) start at it, as the device
loads it at configuration.

The primitive models start as the device does after configuration.

=================================  ==================================  ==============================================
Primitive                          Start in the model                  Reason
=================================  ==================================  ==============================================
IDDRX1F, ODDRX1F, IDDR71B          registers at 0                      I/O registers are cleared by GSR at
                                                                       configuration.
EHXPLLL                            outputs low, LOCK low               The PLL starts unlocked and locks on the
                                                                       reference (10 µs in the model).
OSCG                               running from time zero              The oscillator runs from configuration.
DCSC, DCCA, ECLKSYNCB              select and gate flops at 0          Defined after configuration. The DCSC runs
                                                                       unsynchronized, so its flops are not used.
CLKDIVF                            stopped, starts on the first edge   The silicon starts at an arbitrary phase,
                                                                       which the top-level restarts cover.
ECLKBRIDGECS                       no state
=================================  ==================================  ==============================================

The post-mortem and snapshot stores instantiate DP16KD, so the run uses its
model there, which starts with the INITVAL contents (zero) as the device
does. MULT18X18D is not instantiated in the RTL. Note that the RTL memories
that Yosys maps onto block RAM and LUT RAM start at X, while the device
clears them at configuration, so the run is stricter than the device there.

The bench drives the reference at 40 MHz and the ADC as in the top-level
bench (140 MHz DDR bit clock, frame 6.1 ns after each reference edge, frame
lane 1111000, a ramp on each channel). The link runs at 100 MHz with one
valid word per microsecond at 175 kHz and the tag once per turn, so that the
timing engine runs and the grid and return streams carry samples. The bench
sets the switch flag (bit 31 of f_rev) in the words that it sends while the
script asks for it. ``mdio`` is pulled up.

A host written in SystemVerilog (``tb/fourstate/fourstate_host.sv``) sits on
the RGMII pins, with the station addresses of the top-level bench and none
of its C++ code. It drives the receive clock at 125 MHz with each nibble a
quarter period ahead of its edge and at least 12 idle bytes between frames,
and sends every request of the host protocol in a UDP datagram with its IPv4
header checksum and FCS (the UDP checksum is zero). It takes each reply
frame from ``rgmii_txd`` and ``rgmii_tx_ctl`` on the edges of ``rgmii_txc``,
and counts it only with the exact preamble and SFD, a good FCS and the
sequence number of the request. A request without a reply is sent again
every 20 µs, eight times at most. The host script runs these steps, and a
step that does not find what the table gives fails the run.

===========================  ==================================================================
Step                         What must be seen
===========================  ==================================================================
eth_tx released, 2 µs later  a resync accepted; IDENT reads 0x4F544642; GUARD_STATUS shows
                             the dsp domain held, the trip and RF-off; a HARMONIC write
                             answers error-in-reset
GUARD_STATUS every 5 µs      the guard releases the dsp domain
settings                     the 35 writes of the netlist smoke test answer ok, and
                             HARMONIC, TAG_OFFSET and one COMB_GAIN read back as written
FAULT_PRESENT every 5 µs     every fault goes; the clear with TRIP_COUNT is accepted,
                             GUARD_STATUS shows no trip and ``rf_off`` is low 0.5 µs later
arm                          HARMONIC_NEXT = 51 answers ok, HARMONIC_STATUS reads armed
flag                         ten link words carry the flag
switch                       HARMONIC_STATUS reads done with the switch's turn count and no
                             other bit, HARMONIC reads 51, no fault is present and
                             ``rf_off`` stays low
host trip                    1 µs after HOST_TRIP = 1, ``rf_off`` is high and every DAC bus
                             reads mid-scale, and more than half of the DAC A words were off
                             mid-scale before it; a clear is refused while bit 7 of
                             FAULT_PRESENT is set; 2 µs after HOST_TRIP = 0, ``rf_off`` is
                             still high; the clear with the new count is accepted and
                             ``rf_off`` is low 0.5 µs later
dsp reset                    RESET_CONTROL = 1 while the link runs; 2 µs later HARMONIC
                             answers error-in-reset, GUARD_STATUS shows the trip,
                             FAULT_PRESENT the heartbeat fault, every DAC bus reads mid-scale
                             with its select low, and ``rf_off`` is high
release                      after RESET_CONTROL = 0, HARMONIC and HARMONIC_STATUS read zero
settings and clear again     as after power-up, and more than half of the DAC A words are
                             off mid-scale in the 5 µs after the clear
end                          every request got an executed reply (or a cached one for a copy
                             sent again) with one entry per operation, and no reply frame
                             was bad
===========================  ==================================================================

Each control signal below is checked from the release of its domain's
reset, and each data pin from the third rising edge of its clock after
configuration, the point from which the protection and Ethernet sections
require it to be known. Each is checked at that point, on every change and
once a microsecond. The first unknown (X or Z) value of each signal is
printed with its hierarchical name and time, and the run fails.

============================================================  ===================
Signals                                                       Checked from
============================================================  ===================
``dac_a_clk`` to ``dac_d_clk``, ``dac_a_select`` to           dsp release
``dac_d_select``
``rf_off``                                                    guard release
``rgmii_tx_ctl``, ``rgmii_txc``, ``mdc``, ``phy_reset_n``,    eth_tx release
``mdio``
per channel under ``channel_slice[c].channel_unit``:          dsp release
``mixed_valid``, ``decimated.valid``, ``grid.valid``,
``comb_out.valid``, ``comb_path.valid`` (return),
``direct.valid``, ``dac_valid``
``dac_a_data`` to ``dac_d_data``                              third ``dsp_clk``
                                                              edge
``rgmii_txd``                                                 third
                                                              ``eth_tx_clk``
                                                              edge
============================================================  ===================

A second dsp reset changes nothing in these checks, so every signal stays
checked through it. A flag that stays at one level proves little, so the
run also fails when a stream flag never rises in some channel or a DAC clock
or select never rises after the release. It fails when a reset is not
released or the host script has not ended by 600 µs, when a reset leaves X
for 0 without having been asserted, on a message of the RTL's own
simulation checks, on a crash, without a result line, or after 600 s of
build or 1,800 s of run. The run ends 20 µs after the last release and
5 µs after the script, whichever comes later.

Reading the RTL in Icarus
~~~~~~~~~~~~~~~~~~~~~~~~~

Icarus 13 did not read five constructs, which were rewritten so that
Verilator, the Yosys slang front end and Icarus read the same files.

==================================================  ==========================================
Construct                                           Rewritten as
==================================================  ==========================================
Unpacked array parameters of the filter package     a constant function per table, one ``if``
                                                    per entry (filters section)
Assignment pattern with member names for an         concatenation
``iq_t`` output (``decimator``, ``direct_path``)
``'{default: '0}`` on an unpacked array             a loop
(``direct_path``)
Member of an element of an unpacked array of        a select of the bits by position
structures (``postmortem``, an assertion failure
in Icarus)
Variable index into the outer dimension of a        one process per channel
packed array on the left (``register_file``
settings, ``postmortem`` block selects)
==================================================  ==========================================

The functions use ``if`` and not ``case`` because the Yosys slang front end
drops a case statement in a function that an initial block calls. With a
case per entry, the cosine tables synthesized to zero without a warning and
16 DP16KD disappeared from the image.

Icarus still warns that constant selects in ``always_*`` processes make the
process sensitive to the whole vector and that ``$error`` in an
``always_ff`` cannot be synthesized. Neither changes a result.

After the rewrite ``make synth`` gives the same numbers of flip-flops,
carry cells, block RAMs, multipliers and I/O cells as before, but not the
same LUT count, because the mapping in ABC depends on the order and names
of the netlist.

==================  ======  ========================  ===========
Cell                Before  Register file and store   All changes
                            as before
==================  ======  ========================  ===========
TRELLIS_FF          51,292  51,292                    51,292
CCU2C               13,690  13,690                    13,690
DP16KD              140     140                       140
MULT18X18D          129     129                       129
LUT4                14,635  14,620                    14,640
PFUMX               868     847                       877
L6MUX21             12      12                        10
==================  ======  ========================  ===========

Out of context, the decimator, the direct path, the oscillator, the grid
resampler and the return set unit map to exactly the cells they did before.
The register file and the post-mortem store do not, so both were compared
with their previous versions by a Yosys equivalence check (``equiv_make``,
``equiv_simple -seq 3``, ``equiv_induct -seq 3``), run outside the flow with
the store's memory blocks replaced by a simple stand-in on both sides. It
proved all 2,437 and 1,640 points equal, and it failed on copies with one
planted difference each (a wrong field width and a block select held off
for one channel).

Results
~~~~~~~

The run at commit 0f3bac5, and again at 9a01069 after the merge of the
identification registers with the same log line for line, found no unknown
control value after any release and no unknown data pin after its third
clock edge, and every step of the host script passed, so no reset had to be
added.

====================================  ==============================================
Figure                                Measured
====================================  ==============================================
Resets released                       guard 0.040 µs, eth_rx 0.122 µs, link
                                      0.145 µs, adc 0.186 µs, eth_tx 11.204 µs,
                                      dsp 127.438 µs, and dsp again at 219.488 µs
                                      after the host's reset from 211.847 µs
Run                                   258 µs of simulated time, 38.5 µs past the
                                      last release
Checks                                70 control signals at 135,982 changes and
                                      samples and 60 data pins, no unknown value
Host                                  41 requests, each answered at its first copy,
                                      0 bad frames, 36 host checks passed
Switch                                armed at 158.3 µs on a settled grid, done by
                                      171.4 µs with turn count 8, HARMONIC 51
Snapshot                              frozen by 173.8 µs; record pointer 451,
                                      index 320, labelled 320, event turn 8,
                                      D = 1, trigger 1 (switch), lock good, h 50
                                      to 51, f_rev word 716,800,000; words 450,
                                      386 and 387 of channel 2 read, nonzero and
                                      sign-extended; the window refused after the
                                      resume
Fewest rises of a stream flag in any  decimated 2,440, grid 1,346, comb output
channel after the dsp release         1,089, return 4,766, direct 4,874, DAC valid
                                      4,908
DAC clock and select rises            10,445 and 14,742 on each bus
Build and run time                    2 s and 118 to 120 s
====================================  ==============================================

``mixed_valid`` rose twice, once after each dsp release, and stayed high.
The DAC select rises more often than the DAC clock because the ODDRX1F model
passes the previous bit for zero time at the falling edge, a glitch that the
check also sees. The same glitch at the second falling edge of a clock after
configuration is why the data pins are checked from the third rising edge.
Before the third edge, the first DAC and RGMII data values are unknown in
this run (from 8.1 ns and from 1.19 µs), because the flops that feed them
have no initial value and take their reset on the first clock edge (see the
protection and Ethernet sections).

The CI set, ``make -j3 --output-sync=target test`` at commit 0f3bac5 on a
15-core machine shared with other jobs, passed every stage in 11 minutes
52 s, of which the four-state run took 146 s beside the unit testbenches and
the synthesis. ``make -j4`` was not timed.

Each check was seen to fail on a planted fault or a bad input.
``tb/fourstate/run --plant NAME`` applies the fault to a copy of the RTL or
passes it to the bench, and passes only when the run fails. The plants ran
on commit 2321d87, ``trip_not_latched`` with the text of 0f3bac5 and
``short_wait`` on the commit that adds it, and each was caught.

======================  ==============================================  ==============================================
Plant                   What it does                                    Checks that failed
======================  ==============================================  ==============================================
``dac_select_reset``    the DAC select flop loses its reset             ``dac_a_select`` to ``dac_d_select`` unknown
                                                                        at the dsp release, 127.438 µs
``reset_power_on``      the reset synchronizers lose their initial      four resets leave X without being asserted;
                        value                                           the host gets no reply before 195 µs
``stream_unknown``      one grid slot of channel 5 fires with an        ``grid.valid`` of channel 5 unknown at
                        unknown value 5 µs after the dsp release        132.537 µs, and the post-mortem and snapshot
                                                                        stores' own checks report it
``short_run``           the run ends at 20 µs                           the dsp reset is never released, and no
                                                                        stream flag or DAC pin rises
``dac_unknown``         an unknown bit in the ``dac_b_data[5]``         ``dac_b_data[5]`` unknown at 155.314 µs
                        register for one clock, 3 µs after the first
                        clear
``txd_unknown``         an unknown bit in the ``rgmii_txd[2]``          ``rgmii_txd[2]`` unknown at 154.333 µs; the
                        register for one clock inside a reply           reply fails its FCS, the copy sent again is
                                                                        answered from the cache, and one bad frame
                                                                        fails the last step
``bad_mac``             every request goes to another MAC address       no reply to the resync or any request; the
                                                                        script does not end by 600 µs
``short_wait``          the host polls GUARD_STATUS only twice          the dsp domain is still held by the guard
``tag_offset_read``     TAG_OFFSET reads back with its low bit flipped  the settings read back 121, after power-up and
                        (RTL)                                           after the dsp reset
``no_tag``              no tag is sent                                  the tag fault stays, the clear is refused,
                                                                        ``rf_off`` stays high, the grid never settles
                                                                        and the arm is refused
``trip_not_latched``    the trip follows the faults without a latch     the HARMONIC write of the settings is refused
                        (RTL)                                           (the trip has gone), and ``rf_off`` falls
                                                                        when the host trip is released
``arm_out_of_range``    HARMONIC_NEXT = 78                              the arm is refused, the flag raises the
                                                                        harmonic fault, ``rf_off`` rises and the
                                                                        snapshot never freezes
``no_flag``             no link word carries the flag                   no switch, and the snapshot stays armed
``no_snapshot_arm``     the snapshot is not armed                       SNAPSHOT_STATE reads 0, and the store never
                                                                        freezes
``no_resume``           the snapshot is not resumed                     the store stays frozen and its window
                                                                        answers ok
``no_host_trip``        HOST_TRIP is written 0                          ``rf_off`` low and the drives live, the clear
                                                                        accepted, ``rf_off`` not held
``early_release``       HOST_TRIP is released before the first clear    that clear is accepted and ``rf_off`` is low
                                                                        2 µs after the release
``missing_clear``       no clear after the host trip                    ``rf_off`` high after the host trip's clear
``zero_gains``          the settings write zero direct and comb gains   the DAC A words stay at mid-scale before the
                                                                        host trip and after the dsp reset
``no_dsp_reset``        RESET_CONTROL is never written                  block 1 answers ok, no heartbeat fault, live
                                                                        drives, HARMONIC still 51, and the HARMONIC
                                                                        write of the settings is refused
======================  ==============================================  ==============================================

Not covered
~~~~~~~~~~~

The run makes one power-up with one divider phase, one switch, one snapshot,
one host trip and one dsp reset from the host. The reference, link and tag
are never lost, the guard is never reset, the DCSC never switches back to
the oscillator, and the PHY reset release (16.8 ms) is not reached. The
post-mortem store is not read, no request meets a reset, and the snapshot
is read in three of its 8,192 words. The models have no delays, so an unknown
value that lasts less than a clock in the device is shown for zero time or
not at all. The unit tests of the link receiver, the timing engine, the host
bridge, the bridge request engine and the ADC capture have four-state runs
of their own, and the other units have none.

Plant from the DAC pins to the ADC pins
---------------------------------------

A scenario can close every loop through a plant of the bench
(``tb/top/plant.cpp``). The ADC samples then come from the DAC words that the
bench latches at the pins instead of from the probe waveform alone, so the
response unit, the host client and the closed loop meet the path outside the
FPGA as they would on a board.

Each DAC channel s has its own path. The DAC holds each word, (code − 8192)/8191
of full scale, for 25 ns from its word time, the latching edge of the odd
word of its pair. The held level starts τ_s later, is multiplied by a real
gain g_s of either sign and passes a resonator of centre f_r and loaded Q,

  H(s) = (ω_r/Q)·s / (s² + (ω_r/Q)·s + ω_r²),

which has unity gain at f_r, or no resonator. ADC input j takes the output of
DAC channel wiring[j] times 8191 LSB, so g = 1 maps DAC full scale to ADC full
scale. The converter's noise follows the probe path's convention (the stated
SNR for a full-scale sine holds after rounding), and the scenario's probe
waveform can be added at any input. The sample is rounded and clamped to
14 bits.

The resonator is simulated in modal form, z' = p·z + r·u with y = 2·Re z, and
propagated in closed form from one input step (word time + τ_s) or ADC sample
instant to the next, so every sample equals the continuous plant's. The bench
takes a DAC word 1 ps after its latching edge and evaluates a frame at its
first bit, so τ_s must be at least 2 ps. A shorter delay stops the scenario
when it is read, and the check of late words fails a run in which a word
arrives after a sample that needed it.

Response
~~~~~~~~

A DAC tone at the RF frequency f, with words at t_n, gives ADC samples at t_k
that are H_d(f) times the tone at t_k:

  H_d(f) = Σ_m g·R(f_m)·e^{−j2π·f_m·τ}·Z(f_m)·e^{j2π·m·δ/25 ns},
  f_m = f + m·40 MHz,  Z(f) = e^{−jπ·f·25 ns}·sinc(f·25 ns),

with R(−f) = conj R(f) and δ = (t_k − t_n) mod 25 ns the sample offset. The
last factor is needed because the ADC does not sample at the DAC word times.
δ was 12.35 ns in every run here (24.85 ns for the first 125 ns after the
DAC words start), and the truth file records every change of it. The bench
evaluates H_d in its closed form from the modes, which is the limit of the
sum. With a resonator, 400 images come within 3·10⁻⁸ of it, and without one
the sum converges only as 1/m (1.8·10⁻⁵ at 400 images). Note that the images
matter: δ moved the ideal loop phases of the plant sets below by up to 0.5°,
so the bench computes its ideal settings after the DAC words start.

The self-test drives the plant with DAC tones of 4.5 to 15.5 MHz (Q from 10 to
80, gains of both signs, δ of 0 to 18 ns, one path without resonator) and
fits the sampled output. Every fit lies within 6·10⁻¹¹ of the image sum and
within 3·10⁻¹³ of the closed form (limit 10⁻⁶), except the path without
resonator, which lies 8.9·10⁻⁷ from its sum of 10⁵ images. The same
simulations lie 0.35 to 1.2 off a sum whose hold leaves out the half sample
and 0.003 to 0.05 off a sum with R(−f) = R(f), and both are caught.

Ideal settings
~~~~~~~~~~~~~~

Each channel's outside delay is τ_s + 12.5 ns, because EXTERNAL_DELAY counts
from the DAC word time and the hold delays the envelope by half a sample. For
an EXTERNAL_DELAY T_ext and the carrier f_c = h·f_rev the channel needs the
loop phase

  ψ_s = −arg H_d(f_c) − 2π·f_c·T_ext   (mod 2π),

which makes the loop's carrier phase zero. The FPGA's own carrier delays
cancel through the carrier advance: a DAC word at t_w carries the carrier of
t_w + T_ext + d_P, and the sample at t_a is demodulated with that of
t_a + d_P, so d_P drops out and P at f_x = 0 is H_d(f_c)·e^{j(ψ + 2π·f_c·T_ext)}
whenever CARRIER_DELAY equals d_P + LATENCY + 3.5 clocks, which the probe path
trace confirms to 0.001 clocks. In ``plant_loop_150`` and ``plant_loop_200``
the loop's carrier phase came out at −0.107° to +0.128° on all sixteen loops,
the figure of the one-turn runs. The phase factor of the Loop response
measurement section (Using the result) holds this only when its H_ext leaves
out the carrier delay τ_c: written with H_ext = H_d it counts e^{−j2π·f_c·τ_c}
twice.

Keywords
~~~~~~~~

A plant needs ``plant_channel`` for all eight DAC channels. ``converter_snr_db``
sets the plant's noise, and ``probe_delay_clocks`` and ``resonator`` cannot be
used with a plant.

============================================  ================================================================
Keyword                                       Meaning
============================================  ================================================================
``plant_channel S DELAY_NS GAIN [F_MHZ Q]``   DAC channel S: τ in ns, real gain, and a resonator of centre
                                              F_MHZ and loaded Q (above 0.5), none without
``plant_wiring W0 ... W7``                    ADC input j takes DAC channel Wj
``plant_probe J ... | all``                   adds the scenario's probe waveform at these inputs
``plant_loop open | closed``                  the settings write zero gains on every channel (open, the
                                              default) or those of ``loop_gains``
``loop_gains A B D``                          COMB_FEEDBACK, COMB_GAIN and DIRECT_GAIN of every channel
``plant_settings ideal | scenario``           EXTERNAL_DELAY (the mean outside delay in its 1/256-clock step)
                                              and every LOOP_PHASE from the plant when they are sent, or
                                              ``external_delay_us`` and ``loop_phase_turns``
``plant_phase_error_deg X``                   adds X to every ideal loop phase, for negative runs
``plant_response_khz FROM TO STEP``           tabulates H_d at these offsets from the carrier in the truth file
``channel C PATH harmonics N AMPLITUDE``      probe lines at the revolution harmonics h − N to h + N, which
                                              follow a sweep
``check plant_range``, ``loop_lines``         no ADC sample clipped; the closed-loop lines below
============================================  ================================================================

Truth file
~~~~~~~~~~

The bench writes ``NAME.truth.json`` at the end of every plant scenario, in
``OTFB_TB_TRUTH_DIR`` (the run's log folder with ``tb/top/run``), with
``"format": "otfb plant truth 1"``.

====================================  =============================================================
Field                                 Contents
====================================  =============================================================
``converter_snr_db``,                 the converter's SNR and its noise in LSB rms
``noise_rms_lsb``
``wiring``, ``probe_added``           as the keywords give them
``sample_offsets``, ``offset_ns``     every change of δ with its time, and δ at the end
``revolution_hz``, ``harmonic``,      at the end of the run
``carrier_hz``
``late_words``, ``clipped_samples``   the plant's own counts
``channels``                          per DAC channel: ``delay_ns``, ``gain``, ``centre_hz`` and
                                      ``quality`` (null without resonator), ``outside_delay_ns``,
                                      ``response_at_carrier``, the ideal loop phase in turns for
                                      ``ideal_external_delay_ns`` and for the EXTERNAL_DELAY in
                                      force, and H_d (``re``, ``im``) at ``frequency_hz``, the
                                      requested offsets and every revolution harmonic within ±1 MHz
``settings``                          EXTERNAL_DELAY, loop phases and gains in force, by the bench's
                                      account of the registers
``loop_lines``                        every closed-loop line: input, n, time, frequency, measured and
                                      predicted loop gain, and ε_n (``comb_offset_turns``)
====================================  =============================================================

Closed loop in the bench
~~~~~~~~~~~~~~~~~~~~~~~~

With the loop closed and lines at the revolution harmonics on every probe,
each ADC input holds x = p/(1 − L) at each line, so the bench fits the lines
in 50 µs blocks and takes L = 1 − p/x. It predicts L at the line's frequency
f = (h + n)·f_rev from the settings in force and from the design's own
oscillator and grid:

  L = H_d(f)·e^{j(ψ + 2π·f_o·T_ext)}·[g_d·e^{−j2π·f_x·912.65 ns}
      + b·z·e^{j2π·f_x·T_ext} / (1 − a·z)],   z = e^{−j2π·ε_n},

with f_o the oscillator's frequency, f_x = f − f_o, 912.65 ns the bench's
direct path from pin to pin and ε_n the part of a turn by which line n moves
against its comb tooth in one turn of the grid:

  ε_n = (h + n)·N_m − N_o − n.

N_o is the oscillator's turns over the grid's 64 samples and N_m the
machine's turns over the same span, taken at the ADC pins d_P earlier. The
bench reads both from the timing bundle (each grid fire with its fraction,
the oscillator as the sum of its launch steps) and averages them over the
grid turns that end in the block. With ε_n = 0 and f_o = h·f_rev the
formula is the steady-state response of a comb whose teeth lie on the
machine's harmonics.

The design's teeth do not lie there exactly. The oscillator and the grid
follow the link words, and a word carries the f_rev of its first bit, ends
0.64 µs later, sets INC 40 clocks after its read and holds it for a
microsecond. In a ramp the design therefore trails the machine by about
1.6 µs. The grid's turn also follows the tag lock, which pulls in over
thousands of turns after the reset. The comb raises each offset by
1/(1 − a), which is 8 at the verification gains:

=====================  ===========  ======================================  ==========================
Scenario               ε_0, turns   ε_n − ε_0 per n, turns                  Lines with ε_n = 0
=====================  ===========  ======================================  ==========================
plant_loop_150         2.5·10⁻⁹     +1.19·10⁻⁵ (a grid turn 0.08 ns long)   0.36 % to 0.47 %
full/plant_loop_200    1.9·10⁻⁸     −4.6·10⁻⁶ (0.023 ns short)              0.15 % to 0.39 %
full/plant_loop_sweep  1.68·10⁻⁴    +1.12·10⁻⁵                              1.22 % to 1.32 %
=====================  ===========  ======================================  ==========================

The last column gives the worst lines of the bench of commit 7c95012, which
predicted with ε_n = 0. In the sweep ε_0 is h·ḟ_rev·T_rev times a lag of
1.64 µs and turns every line by about 0.6°. It equals 0.015 ns of one-turn
delay at the carrier, far inside the specification's one-turn limits, so
only a prediction on the machine's harmonics misses. The client's
closed-loop cases never met it, because their tone comes from the design's
own oscillator and their points take f_rev from the FREQUENCY words.

Lines whose predicted \|L\| is below 0.05 are not compared. The limit of
1 % of \|L\| covers the FPGA's carrier phase (0.11°, 0.2 %), its filters and
gain (0.1 %), the variation of the grid's turn within a block (7 ps rms of
one-turn delay, 0.04 % at 1 MHz through the comb's 1/(1 − a)) and the fit
(0.01 %). In a sweep the comb returns the input of 1/(1 − a) turns earlier,
whose closed-loop response 1/(1 − L) was that of a lower frequency, so the
plant's relative slope \|dM/df\|/\|M\| times the carrier's move over those
turns is added. L moves by \|L/(1 − L)\| times that share, which is at most
0.83 in ``full/plant_loop_sweep``. ``tb/top/loop_lines.py`` estimates this
move line by line from a truth file. The loop's carrier phase (the line
n = 0) must lie within the specification's 360°·f_c·1 ns of zero with the
ideal settings at a fixed f_rev, and otherwise within 360°·f_c·2 ns of the
prediction.

Checker of the client's sweeps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/top/response_check.py`` reads a truth file, the client's sweep tables
and the output of its ``fit``. The expected path of a point is

  P = H_d(f_c + f_x)·e^{j(ψ + 2π·f_c·T_ext)}·e^{−j2π·f_x·T_ref}

for the DAC channel wired to the detection channel (zero when none is), with
T_ref = 59.012 clocks. The noise of each component of P is
σ_P = σ·√(2/2N)/A, with σ² the converter's noise power plus the DAC's
rounding (\|H_d\|²/12), 2N ADC samples in the window and A = a·U²/2³⁷ the tone's
DAC amplitude in codes. At 70 dB, a = 4096 and k = 10 this is 1.1·10⁻⁴.

=====================================  ==========================================================
Check                                  Pass limit
=====================================  ==========================================================
Points against the analytic response   0.5 % of \|P\| (the FPGA's carrier phase, filters, gain and
                                       T_ref's 0.001 clocks) plus 5·√2·σ_P, at least 9 points,
                                       from −0.5 MHz or below to +0.5 MHz or above, two beside
                                       revolution harmonics
Fitted delay                           within 0.25 ns of τ_s + 12.5 ns
Proposed loop phase                    within 1° of ψ_s at the sweep's f_rev and the proposed
                                       EXTERNAL_DELAY
Residual beyond the tolerance          reported exactly when \|τ_s + 12.5 ns − T_ext\| exceeds the
                                       fit's tolerance, either verdict within 0.25 ns of it
Unexcited detection channel            every \|P\| below 5·√2·σ_P
Cables                                 each excited channel strongest at the input its cable
                                       reaches, from at least two detection channels
Closed loop at the harmonics           the measured loop gain within 2 % of the expected P at the
                                       point's own carrier and the table's settings times the
                                       controller, with T_D = 912.65 ns − T_ref, and no saturated
                                       launch
Repeated points                        each point within 10·σ_P of the same m in the first table,
                                       the 5·√2·σ_P above times √2 for the difference of two
                                       measurements
=====================================  ==========================================================

``tb/top/response_check_test.py`` runs the checker on synthetic sweeps of a
plant set at 70 dB and on one bad input for each check (a point 1 % off, a
delay 0.4 ns off, a loop phase 1.5° off, a residual not reported, an excited
channel taken as unexcited, a swapped pair against straight wiring, a closed
loop 5 % off, a repeated point 0.2 % off, a truth file whose offset
disagrees with its table, a missing table). All 12 cases give the expected
verdict, and ``tb/top/run`` runs it.

The closed-loop check takes the expected path rather than the open-loop
point, because the closed-loop cases write the settings that the client
proposes, and a sweep during the ramp meets each harmonic at another
carrier. Both only rotate P or move it along the analytic response.

Plant sets and stability
~~~~~~~~~~~~~~~~~~~~~~~~

Three plant sets are used, each with delays a few ns apart, resonators
detuned differently and gains of both signs. Set A lies near 9.6 MHz
(τ 1486.2 to 1494.6 ns, h 64 at 150 kHz, h 48 at 200 kHz), set B near
6.0 MHz (τ 2307.1 to 2315.7 ns, h 40 and 30) and set C near 11.55 MHz
(τ 876.4 to 884.9 ns, h 77 and 58).

``tb/top/loop_stability.py`` evaluates each loop at a = 0.875, b = −0.375,
g_d = −0.125 with the ideal settings. At each revolution harmonic the comb's
per-turn pole is z = a + b·M/(1 − M·D), with M the plant seen through the
settings and D the direct path, both taken constant across the harmonic.
Every loop of every set is stable:

=====  =======  ===================  =========================  ==================
Set    f_rev    Worst pole           Where                      Settles to 10⁻³
=====  =======  ===================  =========================  ==================
A      150 kHz  0.872 to 0.922       channel 2, n = −2          569 µs
A      200 kHz  0.873 to 0.917       channel 2, n = −2          398 µs
B      150 kHz  0.872 to 0.957       channel 7, n = +2          1,038 µs
B      200 kHz  0.873 to 0.962       channel 7, n = +1          886 µs
C      150 kHz  0.874 to 0.918       channel 5, n = +2          538 µs
C      200 kHz  0.877 to 0.949       channel 1, n = −1          661 µs
=====  =======  ===================  =========================  ==================

The measurement windows start after the settling time, counted from the
trip clear at about 152 µs. The lines of a window that starts earlier carry
the transient (1.75 % at 475 µs on set A's channel 2, 0.37 % at 625 µs).

Scenarios and results
~~~~~~~~~~~~~~~~~~~~~

=============================  ==================================================================
Scenario                       What it runs
=============================  ==================================================================
plant_loop_150                 set A at 150 kHz, h 64, all eight loops closed at the verification
                               gains with the ideal settings, lines at n = −6 to +6 (0.02 of full
                               scale each), windows from 760 µs to 1 ms
full/plant_loop_200            set B at 200 kHz, h 30, n = −4 to +4, windows from 1.1 to 1.5 ms
full/plant_loop_sweep          set C from 150 kHz at 200 kHz/s, h 77, windows from 0.9 to 1.3 ms
full/plant_phase_error         negative: set A with every loop phase 5° off, the loop carrier
                               phase must fail
=============================  ==================================================================

At commit 204da14, each in under a minute on one core (the sweep in 39 s):

==========================  ================  ===================  ==================================
Scenario                    Lines, worst      Carrier phase        Result
==========================  ================  ===================  ==================================
plant_loop_150              0.14 % to 0.23 %  −0.107° to −0.050°   33 passed, 0 failed
full/plant_loop_200         0.15 % to 0.31 %  +0.045° to +0.128°   33 passed, 0 failed
full/plant_loop_sweep       0.38 % to 0.90 %  −0.51° to −0.12°     33 passed, 0 failed
full/plant_phase_error      (not compared)    +4.92° to +4.96°     fails as it must, 1 passed
==========================  ================  ===================  ==================================

Every DAC word equalled the model (279,204 to 439,204 words), and so did
the timing bundle that the prediction reads, in every cycle compared. No
word came late and no ADC sample clipped. The sweep's worst lines lie beside
the carrier (n = −1 to +1), where the resonators are steepest, against
limits of 1.35 to 2.11 %. There ``tb/top/loop_lines.py`` puts the memory
share at 0.31 to 0.82 % and the lines within 0.13 to 0.23 % of it, close to
the accuracy at a fixed f_rev. The lines at \|n\| ≥ 2 lie within 0.36 %
(0.12 % at n = ±6).

The checks were seen to fail at the same commit: the plant's late-word check
and the range check with ``OTFB_TB_PLANT=plant_late`` (every word handed
over 30 ns before its sample needs it), the line and carrier phase checks
with ``loop_line`` (each measured line turned by 5°, worst 8.7 to 8.8 % and
+4.93° to +4.97° in ``plant_loop_150``; mid-sweep the carrier phase stays
within its 8.33°), the line check with ``plant_gain`` (every simulated path
2 % stronger than the plant that the bench predicts with, 2.02 to 2.08 % in
``plant_loop_150`` and the sweep), with ``grid_turns`` (no grid fire kept,
so no block has a grid turn) and in the sweep with ``machine_teeth``
(ε_n = 0 and f_o = h·f_rev, 1.22 to 1.32 % against 1.07 to 1.10 %), and the
carrier phase against zero in ``full/plant_phase_error``.

Client cases
~~~~~~~~~~~~

The client cases in ``tests/cases/client/plant_*`` run the client through the
UDP gateway against a plant, and each case's ``check`` passes the tables and
the fit to the checker once the bench has ended. The bench runs at about
28 µs of simulated time per second with three cases side by side. An
open-loop point with a settle count of 600 and k = 10 (81 µs) therefore takes
about 4 s, and a sweep of ten points on eight channels about 5 minutes. The
settle count covers the resonators' decay (Q/(π·f_r) up to 3.2 µs) and the
path's 3 µs several times over. The ten points per channel are m = ±48, ±30,
±15 and ±8, ±7 at k = 10 (±0.94, ±0.59, ±0.29 MHz and both sides of ±f_rev
at 150 kHz), or ±11, ±10 in place of ±8, ±7 at 200 kHz. The tone's amplitude
is 16,384 (2,048 DAC codes), so that σ_P is 2.8·10⁻⁵ at 70 dB and the fit's
standard error of the delay stays below 0.06 ns. At 4,096 its largest came
to 0.12 to 0.23 ns per plant set in a synthetic run of the same plans, and
``fit`` then fails its own three standard errors.

A closed-loop point must settle for the loop's settling time above, so the
closed-loop cases sweep only channel 0's points beside the harmonics, one
beside each harmonic n = ±1 to ±6 (±1 to ±5 at 200 kHz), with a settle count
of 12,000 (600 µs) for set A, 18,000 (900 µs) for set B and 14,000 (700 µs)
for set C. The cases that need an event inside a window time it by
WORDS_ACCEPTED, which counts one link word a microsecond and, in
``plant_window_flags``, read 33 at 162.4 µs.

==============================  ========================================================================
Case                            Steps and checks
==============================  ========================================================================
plant_open_ci                   Set A at 150 kHz, channel 0 only, k = 8, m = ±4, ±5, ±6, ±8, ±10, ±12:
                                sweep, fit, and the checker's points, delay, loop phase and residual.
plant_open_150_a to _200_c      Sets A, B and C at 150 and 200 kHz: every channel swept with the loop
                                open and 70 dB converter noise, the fit, and the checker's points,
                                delays, loop phases and residuals.
plant_unexcited                 Channel 0 excited, channel 1 detected: every \|P\| below the noise bound.
plant_swapped                   Cables 0 and 1 swapped: channels 0 and 1 each detected on 0 and 1, the
                                points against the analytic response and the cable check.
plant_open_ramp                 Set A during the ramp at 200 kHz/s from 150 kHz: channels 0 and 4 swept,
                                every window with f_rev moved, fitted with each point's own carrier,
                                and the checker's points, delays and loop phases at the table's mean
                                f_rev. No point moves far enough to be refused (Δφ below 0.01 rad).
plant_carrier                   Set A at 150 kHz with a line at the carrier of 0.3 of full scale added
                                at input 0, 14 to 34 dB above the swept response (amplitude 4,096,
                                k = 11): a plan with \|m\| = 3 refused with status 2, then twelve
                                points with \|m\| from 8 to 96, the checker's points, delay and loop
                                phase.
plant_window_flags              Set A at 150 kHz: a clean sweep of ten points (k = 12), then one point
                                across the machine's switch from h = 64 to 65 at 3,402 µs, armed by
                                the client, which must read DONE with bit 3, harmonic-changed and h 64
                                to 65, and one point across a link stop at 4,200 µs, which must end
                                the sweep with status 5 and read bit 2, tripped. A tone-on write must
                                then be refused (status 5, bit 5 of RESPONSE_STATUS) until ``clear``.
                                ``fit`` on the clean sweep with either flagged point appended must
                                name it refused. The bench checks the switch on the machine's turn and
                                exactly one trip.
plant_response_reset            Set A at 150 kHz: one point left in DONE by the unit's own registers
                                (1,024 detection samples), RESET_CONTROL's dsp reset, then every one of
                                the twenty registers of the unit must read zero, a tone-on write and a
                                start must be refused, HARMONIC and EXTERNAL_DELAY are restored, the
                                trip cleared and ten points swept within the checker's limits.
plant_repeat                    Set A at 150 kHz: channel 0's ten points swept, again after an adc
                                restart and again after a dsp restart through RESET_CONTROL with the
                                settings restored. Every sweep must meet the point limits and every
                                repeated point must lie within 10·σ_P of the first sweep's.
response_saturation             No plant, 175 kHz: channel 0's probe is a line at the carrier of 0.5 of
                                full scale and the client sets its direct gain to 1.8, so that the
                                drive comes near full scale before the tone (16,384) is added. Every
                                point of a closed sweep (k = 8) must count between 1 and 512 saturated
                                launches, ``fit`` must refuse all of them, and at a gain of 0.9 no
                                launch may saturate.
plant_closed_150, _200, _sweep  Set A at 150 kHz (h = 64), set B at 200 kHz (h = 30) and set C from
                                150 kHz at 200 kHz/s (h = 77): every channel swept open and fitted, the
                                proposed EXTERNAL_DELAY and every loop phase written, all eight loops
                                closed at a = 0.875, b = −0.375, g_d = −0.125, and channel 0 swept
                                closed. ``predict`` must match the measured loop gain at the
                                harmonics within 2 %, the checker's closed-loop check must pass with
                                no saturated launch, GUARD_STATUS must show no trip, and the bench
                                checks every DAC word and that no trip occurred.
==============================  ========================================================================

The prediction's limit of 2 % is the checker's closed-loop limit. The
prediction takes P from the fitted model, whose points lie within a few
tenths of the checker's 0.5 % of the plant. The controller's delays are known
to 0.001 clocks, and a point's loop transient has decayed to 10⁻³ at its
settle count.

Results
~~~~~~~

Every case below passed, run by ``tb/top/run_client`` three at a time on 15
shared cores, and plant_open_ci two at a time with basic. plant_open_ci ran
at commit b20937b, the other open-loop cases at 34f8da2, plant_window_flags
at f3410cc, plant_response_reset at 90d3a77, plant_repeat at 1f32e0a,
plant_open_ramp at 45ef4ef, the three closed-loop cases at 20963f3,
response_saturation at 78cf231 and plant_carrier at 9b195c2. The later
commits add cases, lists and documents, and change only the runner's start
of the steps log and the names that the checker gives repeated tables. Every
bench check passed, every DAC word equalled the model, no word came late and
no ADC sample clipped.

====================  =========  =====  ===================  ===================  ==========================
Case                  Simulated  Steps  Fitted delay         Proposed loop phase  Points, worst
                      served            against the plant    against the plant    of their limit
====================  =========  =====  ===================  ===================  ==========================
plant_open_ci         700 µs     30 s   −0.024 ns            −0.022°              0.149
plant_open_150_a      8,454 µs   300 s  −0.029 to +0.017 ns  +0.007 to +0.018°    0.114
plant_open_200_a      8,598 µs   300 s  −0.003 to +0.030 ns  +0.002 to +0.016°    0.103
plant_open_150_b      8,429 µs   303 s  −0.021 to +0.057 ns  −0.000 to +0.020°    0.131
plant_open_200_b      8,346 µs   346 s  −0.021 to +0.013 ns  +0.004 to +0.025°    0.122
plant_open_150_c      8,409 µs   316 s  −0.041 to +0.023 ns  +0.013 to +0.020°    0.121
plant_open_200_c      8,460 µs   355 s  −0.018 to +0.033 ns  +0.011 to +0.026°    0.137
plant_unexcited       1,032 µs   38 s   --                   --                   \|P\| 7.9·10⁻⁵ of 2.0·10⁻⁴
plant_swapped         4,079 µs   132 s  --                   --                   0.379
plant_open_ramp       2,245 µs   72 s   +0.067, +0.006 ns    +0.010, +0.011°      0.101
plant_carrier         1,998 µs   80 s   −0.031 ns            +0.016°              0.116
plant_window_flags    4,652 µs   180 s  --                   --                   0.065
plant_response_reset  3,206 µs   117 s  --                   --                   0.064
plant_repeat          3,920 µs   124 s  --                   --                   0.108
response_saturation   573 µs     27 s   --                   --                   --
plant_closed_150      18,479 µs  666 s  −0.016 to +0.022 ns  +0.006 to +0.013°    0.117
plant_closed_200      19,656 µs  682 s  −0.012 to +0.097 ns  +0.000 to +0.016°    0.229
plant_closed_sweep    19,665 µs  661 s  −0.015 to +0.017 ns  +0.006 to +0.021°    0.115
====================  =========  =====  ===================  ===================  ==========================

==================  ===============  ================================  ==========
Closed-loop case    ``predict``,     Checker, worst against the plant  Saturated
                    worst                                              launches
==================  ===============  ================================  ==========
plant_closed_150    0.04 % (n = +4)  0.05 % (n = +4)                   0
plant_closed_200    0.05 % (n = −3)  0.05 % (n = −5)                   0
plant_closed_sweep  0.16 % (n = −4)  0.17 % (n = −4)                   0
==================  ===============  ================================  ==========

In plant_window_flags the switch point read status 27 (DONE, bit 3, tone on)
with h 64 at its first sample and 65 at its last, and the trip point read
status 7 with \|P\| 0.081 where the clean sweep gave 0.343, because the trip
switched the tone off within the window. In plant_repeat the points after the
adc restart lay within 0.468 and those after the dsp restart within 0.449 of
the limit of two measurements. In response_saturation the four points at a
gain of 1.8 counted 52 to 60 saturated launches of 512, and none at 0.9. Set
A and set C spread their delays over 8.4 and 8.5 ns, so ``fit`` proposes a
cable trim on six or seven channels in every full case and exits with status
1, which the steps accept. The residual check found every verdict right. In
plant_open_ramp both residuals lay within 0.25 ns of the tolerance, where
either verdict is accepted.

The client's first fit on these sweeps missed plant set A's delay by 675 ns in
plant_open_ci, because the phase unwrap of its start lost whole turns across
the plan's gaps, and a synthetic run of the full cases' plans missed by up to
2.6 µs. With 13 images the fitted delays were biased by up to 0.11 ns. The
fit's section in the host client describes the start and the image count
that replaced them.

The checks were seen to fail: the runner's check hook on plant_open_ci with
the first fit (``FAIL  steps status 0, bench status 0, check status 1``) and
on plant_open_ramp with a table missing (``inputs read FAIL``), the status
checks of plant_window_flags on the switch point before its mask took bit 3
into account, its trip check when the wait ended too late for the trip to
fall in the window (the sweep's start refused, no table), and the awk check
of plant_open_ramp, which read the second table's header as a point.

Not run: the client cases against a netlist and in the line coverage build.
The closed-loop cases close every loop but sweep channel 0 only, and no case
sweeps between the harmonics with the loop closed.

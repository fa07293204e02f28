Revolution link
===============

The revolution frequency arrives on three LVDS pairs from the machine's
timing system: ``link_clk`` at 100 MHz, ``link_data`` and ``link_frame``. Data
and frame are single data rate, MSB first, and are sampled on the rising edge
of ``link_clk``. One 64-bit word is sent every microsecond (100 bit periods),
and ``link_frame`` is high for exactly the 64 bit periods of the word.

``link_receiver`` runs in the link domain. It checks every frame and passes
the accepted words to ``link_crossing``, a small asynchronous FIFO that
delivers them to the timing engine in the dsp domain. The crossing also
carries the receiver's error counters into the dsp domain.

Word
----

==========  ==============================================================
Bits        Field
==========  ==============================================================
[63:48]     sequence count, incremented by one per word, wrapping
[47]        harmonic switch flag
[46:16]     f_rev, unsigned, in units of 2⁻¹² Hz
[15:0]      CRC-16/CCITT-FALSE of bits [63:16], sent MSB first
==========  ==============================================================

The flag is bit 31 of the 32-bit f_rev field that the receiver passes on, and
the timing engine acts on it (harmonic change section). Every f_rev in range
has bits 30 and 31 clear.

The CRC has the polynomial 0x1021, the initial value 0xFFFF, no reflection
and no final XOR. Its check value for the ASCII string "123456789" is 0x29B1.
The receiver runs the CRC register over all 64 bits of the frame and accepts
a final value of zero, which for this CRC is the same as comparing bits
[15:0] with the CRC of bits [63:16].

Rules
-----

The receiver judges every frame once ``link_frame`` falls, in this order.
Each discarded frame counts in exactly one counter.

1. A frame whose length is not 64 bits, or whose CRC is wrong, is discarded
   and counts in ``crc_errors``.
2. While the write side of the crossing is in reset (a dsp reset, or a link
   reset until it is released), a frame that passes rule 1 is dropped and
   counts in ``dropped_words``, and the next frame is treated as the first.
3. The first frame after a link or dsp reset passes this rule whatever its
   count. For every later frame, with d = (sequence − last) mod 2¹⁶ and last
   the count of the last accepted word, a frame with d = 0 or d ≥ 0x8000 is
   discarded and counts in ``sequence_errors``.
4. A frame whose f_rev, with the flag taken as zero, lies outside
   606 208 000 to 827 392 000 (148 kHz to 202 kHz, both included) is discarded
   and counts in ``range_errors``. The range keeps the grid period inside the
   budget of the timing engine. A set bit 30 is out of range.
5. Any other frame is accepted. If it is not the first and 2 ≤ d ≤ 0x7FFF, it
   also counts in ``sequence_gaps``, because every word carries an absolute
   frequency and a lost word does no harm.

A frame discarded by rule 4 does not update last, so the word after it
counts as a gap. The five counters, the four above and ``dropped_words``, are
16 bits wide, saturate at 0xFFFF and are cleared only by a link reset.
Reading them never clears them.

After a reset the receiver waits until ``link_frame`` is low before it
starts a frame, so a frame that the reset cut is ignored and not counted. A
frame longer than 127 bits is counted like any other long frame.

Receiver
--------

``link_data`` and ``link_frame`` are first registered, so that the two
flip-flops can be placed in the I/O cells. The link reset clears neither of
them, so the wait for a low ``link_frame`` after a reset sees the pin and
not a value that the reset left. If the last bit of a frame is sampled on
link clock edge k, the receiver's ``word_valid`` is high in the clock that
starts with edge k + 3.

``dropped_words`` steps for a frame that rule 2 drops, and for a word whose
``word_valid`` clock finds ``write_full`` high or ``write_ready`` low. The
second case also covers a dsp reset that begins between the acceptance of a
word and its write, so every frame that passes rule 1 is either written into
the FIFO or counted in ``sequence_errors``, ``range_errors`` or
``dropped_words``.

=====================  ===  =====  =================================================
Port                   Dir  Width  Function
=====================  ===  =====  =================================================
``clk``, ``rst``       in   1      link clock and its reset
``link_data``          in   1      data pair, after its input buffer
``link_frame``         in   1      frame pair, after its input buffer
``write_ready``        in   1      write side of the crossing out of reset
``write_full``         in   1      the crossing's FIFO is full
``word_valid``         out  1      one clock per accepted word
``word_sequence``      out  16     its count, valid with ``word_valid``
``word_frequency``     out  32     its f_rev with the flag, valid with ``word_valid``
``crc_errors``         out  16     counters, link domain
``sequence_errors``
``sequence_gaps``
``range_errors``
``dropped_words``
=====================  ===  =====  =================================================

Crossing
--------

``link_crossing`` stores accepted words (count and f_rev, 48 bits) in a
4-word FIFO in LUT RAM, written in the link domain. The write and read
pointers are 3-bit Gray counters, each passed to the other domain through
two flip-flops. The dsp side shows the oldest word with ``word_valid`` and
takes it in the clock in which ``word_read`` is also high. A word written
into the FIFO is visible in the dsp domain two to three dsp clocks after the
link clock edge that writes it, so a word reaches the timing engine 65 to
80 ns after the edge that samples its last bit.

At one word per microsecond the FIFO never holds more than one word. The
timing engine takes a word every 64 dsp clocks at most (0.8 µs). A sender
that sends frames back to back, 65 bit periods apart, could fill the FIFO
over many words, and a word that finds the FIFO full is dropped and counted
in ``dropped_words``. A word that ends while the write side is held by a dsp
reset is counted there too.

The five counters cross as Gray codes. A link-domain register holds each
counter's Gray code, two dsp flip-flops synchronize it and a third register
holds the decoded value. Each counter moves by at most one step per frame,
that is at most once in 65 link clocks, so the synchronizer never sees more
than one changing bit. A link reset clears the counters in one step that
changes many bits, so the dsp copies are cleared asynchronously by the same
reset and released only after the counters are zero. A counter value appears
in the dsp domain within one link clock and three dsp clocks (48 ns).

=====================  ===  ===================  ===========================================
Port                   Dir  Width                Function
=====================  ===  ===================  ===========================================
``link_clk``,          in   1                    link clock and its reset
``link_rst``
``dsp_clk``,           in   1                    dsp clock and its reset
``dsp_rst``
``write_ready``        out  1                    link domain, write side out of reset
``write_full``         out  1                    link domain, the FIFO is full
``write_valid``        in   1                    link domain, accepted word
``write_sequence``     in   16                   link domain
``write_frequency``    in   32                   link domain
``crc_errors`` and     in   16 each              link domain, binary counters
four more counters
``word_valid``         out  1                    dsp domain, the FIFO holds a word
``word_sequence``      out  16                   dsp domain, oldest word
``word_frequency``     out  32                   dsp domain, oldest word
``word_read``          in   1                    dsp domain, takes the oldest word
``link_status``        out  ``timing_status_t``  dsp domain, the five counters, other fields
                                                 zero
=====================  ===  ===================  ===========================================

Resets
------

A reset of either domain resets both pointer sets of the FIFO. Each side is
asserted at once by either reset and released by two flip-flops of its own
clock, so neither side can accept a transfer while the logic behind it is in
reset. Words still in the FIFO are lost and are not counted.

==============  ==================================================================
Reset           Effect
==============  ==================================================================
link alone      The receiver stops and its counters clear. The FIFO empties and
                the dsp copies of the counters read zero. A frame in progress is
                ignored, and the first frame after the release is accepted
                whatever its count.
dsp alone       The FIFO empties and its write side holds ``write_ready`` low
                until the dsp reset has been released, so frames ending in that
                time are dropped after their CRC check and counted in
                ``dropped_words``, and the next frame is treated as the first.
                The link counters keep counting and reach the dsp domain again
                five dsp clocks after the release.
==============  ==================================================================

Resources and timing
--------------------

Each module was synthesized alone with ``yosys -p "read_slang <files> --top
<module>; synth_ecp5 -top <module> -json <module>.json"`` and placed and
routed with ``nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --freq 107 --placer static``.

==================  =====================================  =====  ====  ==========
Module              Fmax (MHz)                             LUT4   FFs   Other
==================  =====================================  =====  ====  ==========
``link_receiver``   179.9                                  101    288   75 CCU2C
``link_crossing``   376.2 link, 345.1 dsp                  264    346   12 DPR16X4
==================  =====================================  =====  ====  ==========

Verification
------------

``tb/unit/link_receiver/run`` runs the receiver and the crossing together in
Verilator with a 100 MHz link clock and an 80 MHz dsp clock 150 ppm fast, and
compares the receiver with ``model/link_receiver`` on every link clock. It
sends good words across the count wrap, a flipped data bit and a flipped
CRC bit, frames of 1, 63, 65 and 130 bits, repeated and behind counts
(including a distance of exactly 0x8000), gaps of 2 and 0x7FFF, f_rev just
outside and exactly on both limits, back-to-back frames with one idle bit, a
link reset in the middle of a word, a dsp reset over the end of a word,
3000 random frames of every kind, and 66 000 short frames to saturate
``crc_errors``. A word-level implementation of the rules above, with a
bytewise CRC, predicts the counters and the accepted words. The testbench
requires every accepted word to come out of the crossing in order and no
other, and every counter value seen in the dsp domain to be one that the
link side held within the last 150 ns. An Icarus run checks that no control
output is unknown after either reset.

The dropped words are tested with the dsp side of the crossing reading in
three ways: at random, not at all, and at the timing engine's fastest pace
of one word per 64 dsp clocks. Flagged words are sent at both ends of the
range and just above it, with bit 30 set, and with both bits set: the four in
range come out with all 32 bits and the others count as range errors.

For every accepted word that finds the crossing empty the testbench measures
the time from the end of the word at the pins, where ``link_frame`` falls, to
the start of the first dsp clock that offers it with ``word_valid``. Over 2324
words this took 47.5 to 60.0 ns, and the testbench requires 45 to 65 ns. It is
the first part of the timing engine's L_w.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Requirement and result
   * - 12 words 65 bit periods apart, reader stopped
     - The first 4 words come out and ``dropped_words`` steps by 8.
   * - 300 words 65 to 73 bit periods apart, read at the timing engine's pace
     - The words that come out are the accepted words in order, and
       ``dropped_words`` steps by the accepted words less those that came out
       (16 of 300).
   * - dsp reset over the end of one word, and over the ends of five words
     - Each word is counted as the word-level rules predict.
   * - dsp reset asserted on each link clock from 4 before to 12 after the end
       of a word, at five phases of the dsp clock (85 words)
     - Each word steps either the crossing's write pointer or
       ``dropped_words``, exactly once, and at least one word meets the reset
       between its acceptance and its write. Of the 85 words, 31 were dropped
       before acceptance, 6 after it, 27 came out and 21 were lost in the FIFO.
   * - 65 600 words 65 bit periods apart, reader stopped
     - ``dropped_words`` saturates at 0xFFFF on both sides of the crossing.

Every check was seen to fail on a planted fault (``run --plants``). Eleven
faults are planted in the testbench, among them a reader as fast as the
dsp clock, a reset sweep that stops before the end of the word, a reference
that keeps the flag in the range check and a latency 20 ns longer, and an
unknown data bit in the Icarus run. Six more are planted in copies of the
RTL: a full FIFO not counted, a frame dropped by rule 2 not counted, a reset
between acceptance and write not counted, ``dropped_words`` not saturating,
its Gray code crossing with the lowest bit inverted, and a FIFO that
overwrites its oldest word when full.

The saturation of ``sequence_errors``, ``sequence_gaps`` and
``range_errors`` at 0xFFFF was not run, because each needs 65 535 full frames.
It uses the same logic as ``crc_errors`` and ``dropped_words``.

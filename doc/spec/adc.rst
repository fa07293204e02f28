ADC capture and crossing
========================

``adc_capture`` receives the octal 14-bit ADC on 16 LVDS data lanes and a
frame lane, deserializes every lane 7:1 in an IDDR71B behind a fixed input
delay, aligns the words to the frame lane with the divider's ALIGNWD slips,
and hands one 112-bit word per sample to ``adc_fifo``. The FIFO carries the words from adc_sclk into the
dsp domain, starts on a marker derived from the 40 MHz reference, and checks
its fill at the start, so the time from the ADC pins to ``adc_valid`` is the
same after every start of either domain.

Lane format
-----------

Each lane carries 7 bits per 25 ns frame at 280 Mb/s, most significant bit
first, on both edges of the 140 MHz bit clock. The frame lane is deserialized
like a data lane and carries the pattern 1111000, so its rising edge marks the
first bit of every sample.

===================  ================================
Lane                 Bits
===================  ================================
``adc_data[2k]``     channel k, sample bits 13 to 7
``adc_data[2k+1]``   channel k, sample bits 6 to 0
``adc_frame``        1111000
===================  ================================

Samples are two's complement. Word bit 14k+13 to 14k of the FIFO word is
channel k, and ``adc_sample[k]`` gives it as ``adc_sample_t``.

Clocks and deserializers
------------------------

The bit clock enters on PCLKT6_1 in bank 6. Channel 7 sits in bank 7, so the
bit clock passes ECLKBRIDGECS and then one ECLKSYNCB, whose output
(``adc_eclk``) nextpnr-ecp5 routes to the edge clocks of both banks. CLKDIVF
with DIV "3.5" divides it to ``adc_sclk``, 40 MHz. All 17 IDDR71B share
``adc_eclk``, ``adc_sclk`` and one ALIGNWD. With ``BRIDGED`` cleared the
bridge is left out for a pinout that keeps all lanes in one bank.

The IDDR71B outputs are taken with Q0 as the first bit in time, so Q0 of lane
2k is sample bit 13. This order is the one the simulation model uses and has
not been checked on a board. Each IDDR71B word is registered once in fabric
before use.

The divider is never reset and ECLKSYNCB is never stopped. After the bit
clock stops and returns, the divider resumes at an arbitrary word phase, and
the alignment below finds the frame again.

Word alignment
--------------

The alignment runs in adc_sclk after ``adc_rst`` ends. It waits 4 words,
then compares the frame word with 1111000. On a mismatch it pulses ALIGNWD
for one adc_sclk cycle, which makes CLKDIVF hold for one adc_eclk period, so
the word boundary moves by two bits, and it waits 4 words again. Seven slips
visit all seven boundaries. Eight matching frame words in a row make the
capture aligned. A mismatched frame word while aligned drops the alignment at
once, stops the FIFO writes and restarts the search without a slip on the
first word.

The alignment slips the divider instead of shifting words in fabric because
a slip moves ``adc_sclk`` itself. After every alignment the adc_sclk edge
sits at the same place in the frame, which is fixed to the reference, so the
crossing into dsp sees the same phase after every start. A barrel shift would
leave adc_sclk at one of seven phases and move the crossing by up to 21.4 ns.
The number of slips since ``adc_rst`` ends is kept (saturating at 15). A
restart that needed s slips had started (5·s) mod 7 bits off the frame.

Crossing FIFO
-------------

The FIFO holds 8 words of 112 bits in LUT RAM (28 TRELLIS_DPR16X4), written
on adc_sclk and read asynchronously by the dsp side. Both pointers are 4-bit
Gray counters. The write pointer passes two dsp flops. The read side makes
its decisions in the clocks with ``timing_common.phase[0] == 1``, so
``adc_valid`` is high in the clocks with ``phase[0] == 0``, one clock in two.

The read side owns a request level. While it is low, the write pointer and
its request synchronizer are held cleared through their asynchronous reset,
so a reset of either domain clears both pointer sets, and each side releases
in its own clock. The sequence of a start is:

1. The read side waits in its clear state for at least 15 clocks and until
   the write side reports aligned through two flops.
2. In a marker clock whose ``phase[0]`` equals ``MARKER_PARITY``, it raises
   the request. A marker clock with the other parity is refused and sets the
   phase mismatch status.
3. The write side sees the request after two adc_sclk edges and writes every
   word whose frame word matches from then on.
4. ``START_DELAY`` clocks after the marker, in the next decision clock, the
   read side compares the write pointer it sees with ``EXPECTED_FILL``. If
   they are equal it reads the first word in that clock and runs. Otherwise
   it drops the request, counts a retry and starts again from step 1.

While running, the read side reads one word in every decision clock. A fill
of 0 (underflow) or above ``EXPECTED_FILL`` + 2 (overflow) in a decision
clock is a slip: it counts, raises ``adc_fault`` and re-centres through the
same start. The write side reporting not aligned also re-centres, without
counting a slip. ``adc_fault`` is high in every clock in which the FIFO does
not deliver samples, so it covers a start in progress, an adc restart and a
slip.

At the default fill of 2, a word waits in the FIFO until the next word has
crossed too: 45.7 ns from its write to the read decision at the test board
delay below, and between 38.3 and 61.8 ns over all board delays. A fill of 1 would halve the wait
but leaves no margin against a pointer crossing that resolves late once,
which would then read as an underflow.

The marker
~~~~~~~~~~

``reference_marker`` is a flop toggled by every rising edge of the reference,
a 50 ns period square wave. The read side samples it on the falling edge of
``dsp_clk`` first, then on two rising edges. Both clocks come from the
reference, so the marker changes within a few ns of a rising dsp edge, and
the falling-edge sample keeps 6.25 ns from it. The rising edge of the
resynchronized marker is ``reference_strobe``, one clock in four, which is an
output for the dsp reset release described below.

Deterministic latency
---------------------

The time from the pins to ``adc_valid`` is fixed when three things repeat at
every start: the adc_sclk edge in the frame, the clock in which the read side
starts, and the word that the read side reads first.

* The alignment puts adc_sclk at the same place in the frame after every
  start of the adc domain.
* The read side starts only in a marker clock of the right parity, and both
  the request crossing into adc_sclk and the pointer crossing into dsp are
  between clocks with a fixed phase. So the write side starts on the same
  word, and the read side sees the same fill, at every start.
* A crossing that sits on a sampling edge can resolve one clock early or
  late. That changes the fill seen at the check, and the start is retried
  until the fill is the expected one, so no start goes ahead with a word
  more or less in the FIFO.

Two requirements follow for the rest of the image.

* ``timing_common.phase`` must be aligned with the reference. The read slots
  are the clocks with ``phase[0] == 0``, and a slot one clock later moves
  every sample by 12.5 ns, which the one-turn path would see. The timing
  engine counts its phase from the end of the dsp reset, so the dsp reset
  must end on the clock after a ``reference_strobe``. Then the marker clocks
  have ``phase == 3`` and ``MARKER_PARITY`` is 1. If the phase is not aligned
  this way, the FIFO never starts, and ``adc_fault`` and the phase mismatch
  status stay set.
* The two crossings can only resolve late together, without a change of
  fill, if their routed delays add up to about 12.5 ns. Keep the request path
  (``request`` to the write side's synchronizer) and the Gray pointer path
  each below 5 ns. The unit alone routes them in 1.8 to 2.3 ns and 1.0 to
  1.2 ns.

The fill at the check depends on the board's phase between the ADC clock and
the reference. In simulation, with zero wire delay, it is 2 for every board
delay, and the latency steps by one word at one board delay. With real
delays, the two crossings step at board delays about their delay sum apart,
and between the two steps the fill is 1 or 3. Set ``EXPECTED_FILL`` to the
start fill that ``ADC_STATUS`` reports on the first boards.

Latency measured in the unit testbench, from the start of a sample's first
bit at the pins to the rising dsp edge that begins the clock with that
sample's ``adc_valid``:

===========  ===========  ===========  ===========
Board delay  Latency      Board delay  Latency
===========  ===========  ===========  ===========
0 ns         137.5 ns     13.5 ns      124.0 ns
3.0 ns       134.5 ns     15.0 ns      147.5 ns
6.1 ns       131.4 ns     18.0 ns      144.5 ns
9.0 ns       128.5 ns     21.0 ns      141.5 ns
12.0 ns      125.5 ns     24.0 ns      138.5 ns
===========  ===========  ===========  ===========

The board delay is the time from a rising reference edge at the pin to the
start of a frame at the ADC pins, taken with the dsp clock edges on the
reference edges. At 6.1 ns the 131.4 ns are made of 23.2 ns from the first
bit to the adc_sclk edge that takes the word, two adc_sclk registers
(50.0 ns, the fabric word register and the FIFO write), the pointer crossing
and the wait for a second word (45.7 ns) and the output register (12.5 ns).
The simulation models carry no I/O or routing delay, so the figure for the
board adds the input buffer and the routed clock insertion.

The unit testbench's reference rises 12.5 ns after time zero, while its
serializer counts the board delay from time zero, so the delays in the table
run from a falling reference edge. From a rising edge, as defined above, each
is 12.5 ns larger, modulo 25 ns. The top-level testbench's 6.1 ns runs from a
rising edge and gives 143.9 ns, 45.7 ns to the clock in which the following
word is seen and one clock more to the decision. A top-level trace at 18.6 ns
gives the table's 131.4 ns (harmonic change section, Probe path to the mixer).

Reset of one domain alone
-------------------------

==========  ===================================================================
Reset       Effect
==========  ===================================================================
adc         Alignment and write side clear. The read side sees not aligned
            within three dsp clocks, drops the request, raises ``adc_fault``
            and starts again once aligned. Words already written are read
            until then, and they are genuine samples in order.
dsp         Read side and all status counters clear, the request drops, so the
            write pointer clears at once. ``adc_valid`` is low and
            ``adc_fault`` high from the first clock after the reset ends
            until the next start.
alignment   As an adc reset, without clearing the alignment slip count.
==========  ===================================================================

No sample is read while either side is in reset or clearing, and no sample
is ever repeated, because the read pointer restarts at the cleared write
pointer.

Ports and parameters
--------------------

==========================  ===  =====================  ==========================================
Port                        Dir  Type                   Function
==========================  ===  =====================  ==========================================
``adc_bit_clk``             in   1                      bit clock pin, 140 MHz DDR
``adc_frame``               in   1                      frame lane pin
``adc_data``                in   16                     data lane pins
``adc_eclk``                out  1                      edge clock, 140 MHz
``adc_sclk``                out  1                      word clock, 40 MHz
``adc_rst``                 in   1                      adc domain reset, released on adc_sclk
``dsp_clk``, ``dsp_rst``    in   1                      dsp clock and reset
``timing_common``           in   ``timing_t``           only ``phase`` is used
``reference_marker``        in   1                      reference/2 toggle, reference domain
``reference_strobe``        out  1                      dsp, one clock in four, not reset
``adc_valid``               out  1                      dsp, high in clocks with ``phase[0] == 0``
``adc_sample``              out  ``adc_sample_t`` × 8   dsp, valid with ``adc_valid``
``adc_fault``               out  1                      dsp, no samples flowing
``adc_status``              out  32                     dsp, see below
==========================  ===  =====================  ==========================================

=================  =======  ===============================================================
Parameter          Default  Meaning
=================  =======  ===============================================================
``BRIDGED``        1        lanes span banks 6 and 7, use ECLKBRIDGECS
``EXPECTED_FILL``  2        fill at the start check for this board, 1 to 4
``START_DELAY``    10       dsp clocks from the marker clock to the start check, 4 to 63
``MARKER_PARITY``  1        ``phase[0]`` expected in a marker clock
=================  =======  ===============================================================

=======  =====================  ==============================================================
Bits     Field                  Meaning
=======  =====================  ==============================================================
0        running                samples flow, the inverse of ``adc_fault``
1        aligned                write side aligned, seen through two flops
2        phase mismatch         the last marker clock had the wrong ``phase[0]``
3        zero
7:4      fill                   fill in the last decision clock, before the read
11:8     start fill             fill at the last start check
15:12    expected fill          ``EXPECTED_FILL``
19:16    alignment slips        ALIGNWD pulses since the adc reset ended, copied when aligned
27:20    retries                start checks with the wrong fill, saturating
31:28    slips                  underflows and overflows, saturating
=======  =====================  ==============================================================

The counters clear with the dsp reset and never on read.

I/O timing budget
-----------------

Each lane passes a DELAYG in the ECLKBRIDGE_CENTERED mode before its
IDDR71B, so that the data path matches the bit clock's longer path through
the bridge, the synchronizer and the edge clock tree. The lane budget and its
margins are worked in the I/O timing section, ADC lanes. nextpnr-ecp5 does
not time the IDDR71B gearbox, so the margin is not checked by the place and
route.

Verification
------------

``tb/unit/adc_capture/run`` builds the unit with the ECP5 models under
Verilator and runs a serializer that derives the bit clock, frame and lanes
from the same reference as the processing PLL model. Every sample carries its
index in channel 0 and a hash of it in the other channels, with the extreme
codes mixed in, so each word at ``adc_valid`` is checked bit for bit and its
latency computed from the time its first bit left the pins. The main run, at
a board delay of 6.1 ns:

* at least 24 restarts of the adc domain alone, three of four with the bit
  clock stopped for 1 to 40 bits and the clock-lost level raised, until all
  seven divider phases were seen, and one of four from the reset request;
* 24 restarts of the dsp domain alone, released on the clock after a
  reference strobe, with a check of ``adc_valid`` and ``adc_fault`` in the
  first clock after each release;
* 12 dsp releases on any clock, where a start must either happen with the
  same latency or be refused with the phase mismatch set, and both must
  occur;
* the sample clock 4000 ppm slow and then 4000 ppm fast, where the FIFO must
  slip, count and raise ``adc_fault``.

Every sample must match, have the first start's latency exactly, and follow
its predecessor by one index, so no word is stale, repeated or skipped. Two
more Verilator runs use board delays of 0 and 18 ns, and a shorter Icarus run
at 11.3 ns checks that no output is unknown once the dsp reset has ended.
All 286 checks pass. Each check was seen to fail on a planted fault: lanes
swapped at the serializer (``ADC_PLANT=1``), and copies of the RTL given by
``ADC_RTL_DIR`` with the marker, the parity test, the write-side clear, the
slip test or the frame test removed, the channel halves swapped, the read
slot inverted or the expected fill off by one.

Timing of the unit alone
------------------------

IDDR71B must be driven from a pin, so the unit cannot be placed out of
context. ``tb/unit/adc_capture/timing`` places it in a wrapper on the board's
ADC pins, with the dsp clock on the reference pin at 107 MHz and adc_sclk
constrained to 53.3 MHz, a third above 40 MHz. With the static placer:

====  ==================  =================  ===================  ===================
Seed  dsp                 adc_sclk           dsp to adc_sclk      adc_sclk to dsp
====  ==================  =================  ===================  ===================
1     229.2 MHz           276.8 MHz          1.83 ns              1.11 ns
2     227.3 MHz           280.1 MHz          1.91 ns              0.98 ns
3     218.3 MHz           242.0 MHz          2.32 ns              1.15 ns
====  ==================  =================  ===================  ===================

Synthesized alone, the unit takes 123 LUT4, 7 CCU2C, 28 TRELLIS_DPR16X4,
307 flip-flops, 17 IDDR71B, one ECLKBRIDGECS, one ECLKSYNCB and one CLKDIVF,
well inside the 1,200 LUTs of the plan. The path from a LUT RAM write to the
dsp word register crosses from adc_sclk to dsp. It has more than 25 ns,
because the write pointer passes two dsp flops after the write edge before
the read side can use the word, and the read takes one more clock. The
12.5 ns routed-delay bound of the clock crossing table therefore covers it.

ECP5 simulation models
----------------------

``sim/ecp5/`` holds behavioural models of the primitives that Yosys gives
only as black boxes. They use ```timescale 1ps/1ps`` and run under Verilator
with ``--timing`` and under Icarus. Yosys's own ``cells_sim.v`` covers the
rest. Compile it with ``NO_INCLUDES`` defined, because both it and
``common_sim.vh`` include the flip-flop wrappers.

================  =============================================  ==============================================
Model             Does                                           Does not model
================  =============================================  ==============================================
MULT18X18D        signed or unsigned 18 × 18 product by          cascade shift modes other than SRIA/SRIB
                  SIGNEDA/SIGNEDB, input, pipeline and output    feed, CLKx_DIV, HIGHSPEED_CLK, MULT_BYPASS
                  registers with CE and RST selection and SYNC   and SOURCEB_MODE other than B_SHIFT (the
                  or ASYNC reset, ROA/ROB/ROC, SIGNEDP. An open  last three stop the simulation), GSR. Under
                  CE counts as asserted in a four-state          Verilator an open CE reads as low.
                  simulator. synth_ecp5 maps ``$mul`` to it
                  with every register off.
IDDR71B           samples D on both ECLK edges, publishes the    its own ALIGNWD (the slip comes from CLKDIVF),
                  last seven bits at each SCLK rising edge,      GSR, input delay, setup and hold
                  Q0 oldest, asynchronous RST
ECLKSYNCB         passes ECLKI, STOP taken on two falling        the exact STOP latency of the silicon
                  edges so the output stops low without runts
ECLKBRIDGECS      selects CLK0 or CLK1 by SEL                    glitch behaviour and delay
DELAYG            passes A to Z                                  the delay of its mode
CLKDIVF           DIV "3.5" (high 4 half periods, low 3) and     DIV values other than 2.0 and 3.5 (they stop
                  "2.0" (starts on a rising edge), RST, ALIGNWD  the simulation), GSR. The output follows its
                  rising edge holds the output for one input     input by 1 ps so that a primitive clocked by
                  period. Test hook ``start_phase``: −1 starts   both sees the input edge first.
                  at the first edge after reset, 0 to 6 (0 to 3
                  for 2.0) at the first edge whose count since
                  time zero matches.
EHXPLLL           outputs from the input period, CLKI_DIV,       dynamic phase shift, ENCLKx, STDBY modes,
                  CLKFB_DIV and the feedback output's divider;   trim, USERCLOCK feedback and divider bypass
                  the feedback output's rising edges on the      (the last two stop the simulation), the CLKFB
                  phase detector edges; each output delayed by   pin (the feedback is taken as wired), exact
                  CPHASE + FPHASE/8 VCO periods against the      duty cycle of odd dividers (50 % here)
                  feedback output; LOCK after ``lock_delay``
                  (test hook, 10 µs) of steady input; lock lost
                  and outputs stopped without input or in RST;
                  VCO outside 400 to 800 MHz stops the
                  simulation
DCSC              POS and NEG glitchless switching held low or   SEL1 (tie it low), switch-over latency of the
                  high, MODESEL high selects directly,           silicon
                  CLK0/CLK1 buffers, the four single-clock
                  gates, LOW and HIGH. SEL0 high selects CLK1.
OSCG              310 MHz / DIV, DIV 2 to 128, test hook         temperature and supply drift
                  ``frequency_offset`` (relative)
ODDRX1F           takes D0 and D1 on the rising edge, sends D0   output delay, GSR
                  in the high half and D1 in the low half
IDDRX1F           Q0 from the rising edge, Q1 from the falling   input delay, GSR
                  edge after it, both on the next rising edge
DCCA              CE at each rising edge passes or stops that    anything beyond the gate
                  whole high phase
================  =============================================  ==============================================

``tb/unit/ecp5_models/run`` checks every model under Verilator and Icarus:
4144 products including the signed extremes in all four sign modes, the
registered multiplier's latency, enable and reset, the IDDR71B word against
the serial stream at all seven divider start phases, two-bit slips, the
divider periods and duty, ECLKSYNCB stop and restart without runts, the PLL
periods, phases and lock behaviour, every DCSC mode including a switch away
from a stopped clock, the OSCG period and offset, and the DDR cell and clock
gate orders. It then synthesizes a block with three multipliers through
``synth_ecp5`` and compares the netlist, simulated with ``cells_sim.v`` and
these models, against its source for 2997 clocks, under both simulators.
All 170 checks pass. Each was seen to fail on a planted fault in a copy of
the models given by ``ECP5_MODEL_DIR``.

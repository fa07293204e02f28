DAC interface and protection
============================

DAC interface
-------------

Four dual DACs take the eight drives. Each bus carries two channels
interleaved at 80 MHz: channel 2k while the select line is low and channel
2k+1 while it is high.

====  ======================================  ==========  ===========
Bus   Pins                                    Channels    Bank
====  ======================================  ==========  ===========
A     dac_a_data, dac_a_clk, dac_a_select     0 and 1     top, 1
B     dac_b_data, dac_b_clk, dac_b_select     2 and 3     top, 1
C     dac_c_data, dac_c_clk, dac_c_select     4 and 5     right, 2
D     dac_d_data, dac_d_clk, dac_d_select     6 and 7     right, 2
====  ======================================  ==========  ===========

The codes are 14-bit offset binary, and mid-scale (8192) is zero drive.

=============  =========  ===============  ==========================================
Port           Direction  Width            Meaning
=============  =========  ===============  ==========================================
clk, rst       in         1                dsp clock and reset
trip           in         1                trip level from the guard domain
dac_valid      in         1 per channel    a new code, every second clock
dac_code       in         14 per channel   offset binary code
bus_data       out        14 per bus       to the pins through the I/O registers
bus_clk        out        1 per bus        forwarded clock
bus_select     out        1 per bus        low for the even channel
=============  =========  ===============  ==========================================

A new set of eight codes is taken on every clock on which ``dac_valid[0]`` is
high. Call that clock n. The I/O register loads the even word of each bus at
the end of clock n+1 with the select low, and the odd word at the end of
clock n+2 with the select high. A channel whose own ``dac_valid`` is low on
clock n gets mid-scale for that pair. If no valid codes arrive, the select
line keeps toggling on every clock and the words are mid-scale, so the DACs
always see a regular select pattern.

The data pins must hold a known code from the third rising edge of dsp_clk
after configuration on, through every later reset and trip: mid-scale while
the dsp domain is in reset or the drives are tripped, and the channel codes
otherwise. The dsp clock runs on the oscillator from configuration, so that
edge comes about 40 ns after it. Before it the pins hold the configuration
value of their I/O registers (zero) in the device, and in a four-state
simulation they are unknown, because the dsp reset's release flops have no
initial value and take their preset only on the first clock edge. The runt
pulse of the clock switch (below) is the one exception in the device.

The last register of every data, select and clock pin is an ODDRX1F in the
I/O cell. Data and select drive both of its inputs with the same value. The
forwarded clock drives D0 low and D1 high, so the DAC's rising clock edge
comes at the falling edge of dsp_clk, half a clock after the data change and
half a clock before the next one. Packing the design for the device places
all 64 of these registers in the I/O logic of their pins (IOLOGIC on the
right side, SIOLOGIC on the top), as the nextpnr pack log lists.

Data, select and clock leave through identical registers and buffers in one
bank, so only their skews, the clock's jitter and its duty cycle eat into the
half period. The budget and its margins are worked in the I/O timing
section, DAC buses.

In simulation, note that the project's ODDRX1F model changes its output in
the same time step as the forwarded clock rises, so a testbench must sample
the data a little before that edge to see what the DAC latches.

Protection
----------

The guard runs on its own clock, the internal oscillator (OSCG with DIV 5,
310 MHz / 5 = 62 MHz nominal), and is reset only at power-on, from the
initial values of its reset synchronizer. It watches the sources below,
latches a trip on any fault, drives RF-off high from a register, forces
mid-scale codes at the last DAC register, and freezes the post-mortem store.
RF-off holds until you clear the trip through TRIP_CLEAR, and the clear is
refused while any fault is present (see the register map).

The oscillator frequency is assumed to lie within ±15 % of nominal, 52.7 to
71.3 MHz. This tolerance is assumed and must be confirmed against the
device data sheet. Every threshold below is a count of guard clocks chosen
so that the specification's limit holds at 52.7 MHz and no false fault can
occur at 71.3 MHz. The pin file constrains guard_clk at 72 MHz for the same
reason.

Fault sources
~~~~~~~~~~~~~

Each source is synchronized into the guard domain with two flops. A toggle
source is watched by an edge watchdog: a third flop detects an edge, which
restarts a counter, and the source is lost when the counter reaches its
timeout. A watchdog starts timed out at power-on, so a source counts as lost
until its first edge.

===  ==================  ========================================  =======  ==================
Bit  Source              Fault when                                Timeout  Declared after
===  ==================  ========================================  =======  ==================
0    reference           no edge of the reference/4 toggle         48       0.67 to 0.97 µs
1    dsp PLL lock        LOCK low                                  level    2 to 3 clocks
2    dsp heartbeat       no edge of the dsp/16 heartbeat           48       0.67 to 0.97 µs
3    link                no edge of the accepted-word toggle       200      2.81 to 3.85 µs
4    tag                 timing engine tag fault high              level    2 to 3 clocks
5    ADC crossing        ADC FIFO fault high                       level    2 to 3 clocks
6    ADC clock           no edge of the adc_sclk/8 toggle          16       0.22 to 0.36 µs
7    host trip           HOST_TRIP set                             level    1 clock
8    harmonic            timing engine harmonic fault high         level    2 to 3 clocks
===  ==================  ========================================  =======  ==================

The times in the last column run from the last edge (or the level change)
at the source to the fault, at 71.3 and at 52.7 MHz, and include the three
flops of the edge detector. The shortest timeouts still leave wide margins
over the normal edge spacing: the reference toggle changes every 50 ns, the
heartbeat every 100 ns (every 8 dsp clocks at 80 MHz), and the ADC clock
toggle every 100 ns. The link sends a word every microsecond, so the link
watchdog rides through one lost word (a 2 µs gap) and declares a stop
within 3.85 µs of the last accepted word, inside the specification's 4 µs.

The heartbeat stops while the dsp domain is in reset, so every dsp reset,
whatever its cause, raises a trip. The harmonic fault rises when a switch
flag in the revolution link finds no switch armed, and it stays until an
accepted HARMONIC write or a dsp reset (see the harmonic change section).
Like the tag fault, its synchronizer resets to faulted. The timing engine holds its tag fault
high until the grid is locked to the tag, so a board without a tag stays
tripped, and a clear is refused.

Trip, RF-off and mid-scale
~~~~~~~~~~~~~~~~~~~~~~~~~~

On the guard clock after a fault appears, the trip latch and the RF-off
register are set. RF-off is an OFS1P3BX in the output register of its pin,
with the same next state as the trip latch and preset by the guard reset.
Because it is an instance of its own, synthesis cannot merge it with the
trip latch, and the nextpnr pack log lists it in the I/O logic
(``IOLOGIC component protection.rf_off_register connected to PIO Bel
X126/Y77/PIOA``). Its output reaches only the pad, so GUARD_STATUS reports
RF-off from the trip latch. Both are set at configuration, and the pin has a
pull-up, so RF is off from configuration until the first accepted clear.

The trip level reaches the DAC interface through two dsp flops. The
interface then loads mid-scale (8192, zero drive) into the output register
in the I/O cell on the next dsp clock. The synchronizer resets to tripped,
so a dsp reset forces mid-scale too, and mid-scale codes keep being clocked
into the DACs while the dsp domain runs on the internal oscillator.

=====================================  ================  ==============================
Path                                   Bound             Measured in the guard test
=====================================  ================  ==============================
level fault to RF-off                  3 guard clocks,   9 to 48 ns
                                       57 ns
trip to mid-scale at the DAC register  4 dsp clocks,     --
                                       50 ns
level fault to mid-scale at the pins   107 ns            11 to 87 ns
=====================================  ================  ==============================

The specification asks for every drive to reach zero within 10 µs of a lost
reference, link or tag. The tag is the longest case. The timing engine
declares a missing tag T_rev plus 4 grid samples after the last good tag,
7.1 µs at 150 kHz (see the timing section). Adding 0.11 µs for the guard
and the DAC pipeline gives 7.2 µs. A stopped link gives at most 3.85 µs plus
the link receiver's latency plus 0.11 µs. A harmonic fault is a level fault
that the timing engine raises when it reads the flagged link word, so the
drives reach mid-scale within 107 ns of that. A lost reference is covered
in the next section and takes about 1.1 µs. The trip also goes to the post-mortem
store as a level, which freezes the stored history.

Processing clock sequence
~~~~~~~~~~~~~~~~~~~~~~~~~

The processing clock dsp_clk comes from a DCSC that selects either the PLL
output (80 MHz from the reference) or the internal oscillator. The guard
drives the DCSC select and a hold on the dsp reset, and sequences them so
that the dsp domain never runs out of reset on the oscillator.

======  ===============  ==========  =======================================
State   PLL request      dsp hold    Leaves when
======  ===============  ==========  =======================================
HOLD    off              set         reference and lock good for 7,200
                                     guard clocks (101 to 137 µs), to SWITCH
SWITCH  on               set         64 guard clocks (0.90 to 1.23 µs) later,
                                     to RUN, or at once to HOLD if the
                                     reference or the lock fails
RUN     on               released    the reference or the lock fails, to
                                     HOLD, setting the hold
======  ===============  ==========  =======================================

The DCSC select is the PLL request delayed by four guard clocks (56 to
76 ns) in a chain of flops. Every move of the select therefore comes four
guard clocks after the hold was set, and the select reaches the PLL 61
guard clocks before the hold is released. The chain has no reset and starts
on the oscillator at configuration. A guard reset sets the hold
asynchronously and clears the request, and the select follows four guard
clocks later, so the order also holds for a guard reset during operation,
although the image resets the guard only at power-on.

The guard starts in HOLD at power-on. The 100 µs wait restarts whenever the
reference watchdog or the lock fails, so a glitch during the wait costs a
full wait. The dsp reset is the OR of the guard's hold, the PLL's LOCK being
low, and the host's RESET_CONTROL bit, so a lock loss resets the dsp domain
at once, before the guard has seen it.

The DCSC runs in its unsynchronized mode (MODESEL high), because a
glitchless switch waits for an edge of the clock it leaves, which never
comes when the reference is lost. The switch may therefore produce one runt
clock pulse. It always happens with the dsp reset asserted, so the only
flops it can disturb are the DAC output registers, which then hold one
undefined code for one clock before mid-scale, and a post-mortem write that
is still pending when the PLL clock stops (see the post-mortem section). The
DCSC is driven with SEL0 high to select the PLL (CLK1) and SEL1 low. This
select convention is assumed, matches the project's DCSC simulation model,
and must be confirmed against the device's clock user guide.

On a reference loss the PLL lock drops within a few reference periods and
asserts the dsp reset. The DAC registers see no clock until the DCSC
switches, so the last code stays on the pins until then. The guard declares
the loss within 0.97 µs, switches 4 guard clocks later, and mid-scale
reaches the pins within 3 oscillator clocks after that: about 1.1 µs in all.

Clock monitors
~~~~~~~~~~~~~~

The same watchdogs hold the adc, link and eth_rx domains in reset while
their clocks are absent, with a timeout of 16 guard clocks (0.22 to
0.36 µs). Free-running dividers in each domain give a toggle every 4
adc_sclk clocks (100 ns), every 8 link clocks (80 ns) and every 8 eth_rx
clocks (64 ns). Only the ADC clock is also a fault, because the link is
already covered by the word watchdog and the Ethernet receiver carries no
drive. The eth_tx domain is reset by its own PLL's lock.

What was run
~~~~~~~~~~~~

``tb/unit/guard/run`` builds the clock and reset block, the guard, the DAC
interface and the register file with the project's models of the PLL,
oscillator, DCSC and I/O registers, and runs at the nominal oscillator and
at both ends of the assumed tolerance. It checks the power-on state, the startup sequence and
its 100 µs wait, every fault source with its detection time, mid-scale at
the DAC pins, the refusal of a clear while the fault is present and of a
stale clear, the accepted clear, the harmonic fault as bit 8 of
FAULT_PRESENT and FAULT_LATCHED read through the register file, one lost
link word, the domain resets of
the clock monitors, a reference loss of 100 µs with the order of hold and
switch and the DAC clocks running on the oscillator, and a reference glitch
during the stable wait. It then forces a guard reset alone while the dsp
domain runs and the bench reads the guard block back to back through the
register file. It checks that the hold and the dsp reset are asserted
within 1 ns, that RF-off is set at once, that accesses during the reset are
answered in reset, that an access offered on the first eth_tx clock after
the reset ends succeeds within four tries, and that the select returns to
the PLL with the dsp reset held. A monitor fails the run on any dsp clock
edge on which the dsp domain is out of reset while the DCSC selects the
oscillator, and another on any move of the select less than 10 ns after the
dsp reset was asserted or while it is released. The dsp reset leads every
move by at least 55 ns. The run ends with ``guard: 450 passed, 0 failed``
over the three oscillator frequencies (405 before the harmonic fault). Eight
planted faults (set with ``PLANT``) are each caught, among them
``harmonic_ignored``, which ties the harmonic fault's synchronizer low, and
``select_with_reset``, which gives the select chain the
guard reset. The guard as it was before the chain fails the select monitor
at all three oscillator frequencies. Nothing here has run on a board.

``tb/unit/dac_interface/run`` drives random codes into the DAC interface and
checks, at the pins, every pair of words that each DAC latches on its
forwarded clock for 200 pairs per bus, the alternating select, the position
of the clock edge in the middle of the data eye, mid-scale during a gap in
the valid codes, mid-scale on the fourth DAC clock after a trip and on the
second after a reset, and normal codes again afterwards. Three planted
faults are each caught.

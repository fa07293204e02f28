Switch snapshot
===============

The snapshot store (``rtl/snapshot.sv``) keeps the last 16 turns of every
channel's comb input, like the post-mortem store, but it stops on a harmonic
switch or on your trigger instead of on a trip. You arm it for the next
switch, and it stops a set number of turns after the switch turn's sample 0,
so that it holds turns on both sides of the switch. You then read it through
the capture page over RGMII and resume it. It is separate from the
post-mortem store, so a snapshot never costs the history of a trip, and a
trip neither stops it nor changes what it holds.

Each channel has 1,024 words (``rtl/snapshot_channel.sv``), 16 turns of 64
grid samples, in two DP16KD blocks in their 512 × 36 mode. A word holds I in
bits 35:18 and Q in bits 17:0, as in the post-mortem store. Port A writes on
the dsp clock and port B reads on the eth_tx clock. The eight channels use 16
blocks and no multiplier.

Ports
-----

======================  ===  ======================  ======================================
Port                    Dir  Type                    Meaning
======================  ===  ======================  ======================================
``clk``                 in   logic                   dsp clock, 80 MHz
``rst``                 in   logic                   dsp reset
``timing``              in   ``timing_t``            timing bundle, only ``locked`` is used
``comb_input``          in   ``iq_t`` [8]            comb input of every channel
``comb_index``          in   9 bits                  grid index of the words in
                                                     ``comb_input``
``harmonic``            in   ``harmonic_status_t``   harmonic state of the timing engine
``switch_record``       in   ``switch_record_t``     switch state latched at the last switch
``live_record``         in   ``switch_record_t``     switch state of this clock
``request``             in   ``snapshot_request_t``  commands from the register file
``state``               out  ``snapshot_state_t``    state, read by the register file
``eth_clk``             in   logic                   eth_tx clock, 125 MHz
``eth_rst``             in   logic                   eth_tx reset
``read_enable``         in   logic                   read request, one per clock at most
``read_channel``        in   3 bits                  channel to read
``read_address``        in   10 bits                 word within the channel, 0 to 1023
``read_valid``          out  logic                   answer to a request
``read_error``          out  logic                   the request was refused
``read_data``           out  36 bits                 I in 35:18, Q in 17:0
``frozen``              out  logic                   the read window is open
``record``              out  ``snapshot_record_t``   record of the last freeze
======================  ===  ======================  ======================================

The store writes all eight channels at one address with the strobe of
``comb_input[0].valid`` and samples ``comb_index`` with it, as the
post-mortem store does.

States
------

==============  =====  ==================================================================
State           Hold   Writes, and leaves when
==============  =====  ==================================================================
RUNNING (0)     0      writes every word; leaves on an accepted arm (to ARMED) or
                       trigger (to STOPPING)
ARMED (1)       0      writes every word; leaves at the event word of the next switch
                       (to STOPPING), or on an accepted trigger (to STOPPING)
STOPPING (2)    0      writes every word up to the stop word; leaves at the stop word
                       (to FROZEN)
FROZEN (3)      1      writes nothing; leaves on an accepted resume when the eth_tx
                       side acknowledges (to RELEASING)
RELEASING (4)   0      writes nothing; leaves when the acknowledge has fallen (to
                       RUNNING)
==============  =====  ==================================================================

The event word is a word whose index is a multiple of 64. For a switch it is
the switch turn's sample 0, the first such word whose turn count, sampled
with it, equals ``switch_turn`` after the bank has flipped since the arm. For
a trigger it is the first such word after the trigger is executed. Its turn
count is the event turn E. With D the turns set in the command, the stop
word is the word whose index is a multiple of 64 and whose turn count is
E + D. The stop word is not written, so the newest stored word is grid
sample 63 of turn E + D − 1, and the store holds turns E + D − 16 to
E + D − 1. With D = 0 the event word is also the stop word, and the store
holds the 16 turns before the event turn.

A second switch, a harmonic fault or a cancel changes nothing in the store.
A switch that the store sees in STOPPING or FROZEN is not recorded, and the
store keeps the first. A trip changes nothing either.

Record
------

The record is taken in the dsp domain and is constant from FROZEN until the
next resume. Its fields are copied to the eth_tx side while the read window
is open, as in the post-mortem store, and the copy holds its last value
while the window is closed. All fields read zero before the first freeze.

==================  =========  =============================================================
Field               Width      Content
==================  =========  =============================================================
``pointer``         10 bits    address of the oldest word, which is the next address to
                               write
``first_index``     9 bits     grid index of the oldest word, (X + 1) mod 512 for the
                               index X of the newest word
``labelled``        11 bits    newest words with continuous locked labels, at most 1,024,
                               counted as L is in the post-mortem store
``first_turn``      16 bits    turn count of the oldest word's turn, the turn count of the
                               newest stored turn start less 15, less one more when
                               ``first_index`` is not a multiple of 64
``event_turn``      16 bits    E
``turns``           5 bits     D
``trigger``         2 bits     1 for a switch, 2 for a trigger
``state``           101 bits   ``switch_record`` for a switch, taken at the event word;
                               ``live_record`` of the event word's clock for a trigger
==================  =========  =============================================================

``first_index`` and ``first_turn`` describe the oldest word only when
``labelled`` reads 1,024. The word at address a is then the
((a − pointer) mod 1024)-th word from the oldest, with grid index
(``first_index`` + (a − pointer)) mod 512.

``switch_record`` is latched by the timing engine on the clock on which it
switches. It holds the harmonic numbers before and after the switch, the
last accepted f_rev word, the error e of the last tag judged before that
clock (timing engine section, Tag lock) in 2⁻²⁴ clocks with its judgement,
and the trim in force. ``live_record`` holds the same for the current clock,
with both harmonic numbers equal to h in force.

Commands
--------

You control the store through SNAPSHOT_CONTROL in the dsp block (register
map). The register file decides each command on the dsp clock on which the
access runs, from ``state`` on that clock, and passes an accepted command to
the store as a one-clock strobe on the next clock.

===========  ======================================  ===================================
Command      Accepted when                           Effect
===========  ======================================  ===================================
arm          RUNNING, and D is 0 to 16               to ARMED
trigger      RUNNING or ARMED, and D is 0 to 16      to STOPPING with the next turn
                                                     start as the event
resume       FROZEN                                  the window closes, then RUNNING
===========  ======================================  ===================================

Any other command, or a D above 16, is refused, answers error-refused and
changes nothing. A trigger that meets the switch's event word on the clock
on which it executes leaves the store stopping for the switch.

Resets
------

A dsp reset returns an armed or stopping store to RUNNING, so a snapshot
armed before a dsp reset is lost, as the armed switch is. A frozen store
stays frozen and a releasing store completes its release, because the
handshake and the record carry no reset. No word is written while the dsp
reset is held, and ``labelled`` restarts after it. An eth_tx reset drops the
requests in flight and clears the eth_tx status outputs, like the
post-mortem store's read side. At configuration the store is RUNNING with
the record at zero.

Clock crossings
---------------

==========================  ========  ========  ============================================
Signal                      From      To        Method
==========================  ========  ========  ============================================
hold flag                   dsp       eth_tx    two flops, no reset
acknowledge                 eth_tx    dsp       two flops, no reset
record (170 bits)           dsp       eth_tx    stable while the window is open, routed
                                                delay at most 8 ns
memories                    dsp       eth_tx    independent port clocks, no write while
                                                the window is open
==========================  ========  ========  ============================================

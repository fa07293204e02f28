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

The top level feeds every input of the store through one register stage of
its own, so the store sees the same sequence of inputs one dsp clock later
than the post-mortem store does. Its words, record and states are those of
the store described here; only their timing against the rest of the image
moves by that clock. The stage keeps the two stores' grid index decode
apart, which synthesis had shared, so that the store's event logic no longer
starts at channel 0's grid index (every seed's worst dsp path of the first
integrated place and route, 11.7 to 13.0 ns).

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
holds the 16 turns before the event turn. The store then goes to FROZEN at
the event word without a clock in STOPPING.

After a trigger the store is in STOPPING before its event word has come. The
event word of a trigger is written when D is above 0, like every word before
the stop word. The store sees the word of each clock before the command
strobe of that clock, so a word presented on the clock on which a trigger
executes is never its event word.

The stop word is the first word that the store does not write. The previous
word was presented at least six clocks earlier, so its write has reached its
block when the state becomes FROZEN. The hold follows the state one clock
later, as in the post-mortem store.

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
the store as a one-clock strobe on the next clock. In the image the strobe
reaches the store one clock later still, through the top level's input
stage (Ports), so the store takes a command two dsp clocks after the access.
Only a switch can change the state in those clocks without a command: a
trigger decided in ARMED that reaches the store stopping for the switch
changes nothing, as a trigger strobe after the event word does.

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
on which it executes leaves the store stopping for the switch, with the D
of the arm, and the record shows a switch (``trigger`` 1). A resume that
arrives before the eth_tx side has acknowledged the hold is kept, and the
store releases as soon as the acknowledge is seen.

Resets
------

A dsp reset returns an armed or stopping store to RUNNING, so a snapshot
armed before a dsp reset is lost, as the armed switch is. A frozen store
stays frozen and a releasing store completes its release, because the
handshake and the record carry no reset. No word is written while the dsp
reset is held or in the two clocks after it, and ``labelled`` restarts with
the first word written after it. An eth_tx reset drops the requests in
flight and clears ``frozen``, ``read_valid``, ``read_error`` and the record
copy, like the post-mortem store's read side. The copy is taken again on the
next clock on which the window is open. At configuration the store is
RUNNING with the record at zero.

The state machine reads a registered copy of the blocked level that the dsp
reset sets, and only the write strobe reads the level itself. The level
rises asynchronously with the reset, and a state of three bits that sampled
it directly could split on that edge.

Reading
-------

A request is one clock of ``read_enable`` with ``read_channel`` and
``read_address``. ``read_valid`` is high in the 8th clock after the clock of
the request, for every request, and a new request can be made on every
clock. A request is refused (``read_error`` high, ``read_data`` zero) when
the read window is closed. Every address from 0 to 1023 exists, so no
request is refused for its address.

The request is first taken into arrival flops of the store, so that the
bridge's request flops each drive one load and no net runs from the bridge's
region to the eight channels; in the first integrated place and route that
net reached 8.28 ns, channel 6's address copy, on one seed. The request is
then registered once for each channel, together with that channel's own copy
of the address, loaded only for its own reads. The
channel then registers its block select and word address beside its two
blocks, reads the selected block with its clock enable and holds the word in
the block's output register (REGMODE OUTREG). A register of the channel
takes the word of the block that was read, picked with the selects of two
clocks before, or zero when neither was read. The channels are merged in two
halves of four into registers, and the halves into ``read_data``. The
acknowledge is built from the registered request and one flop that stands
for the block selects, as in the post-mortem store.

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

Resources and timing
--------------------

The store (eight channels) was synthesized alone with
``yosys -p "read_slang dp16kd_interface.v rtl/otfb_pkg.sv rtl/bit_sync.sv
rtl/snapshot_channel.sv rtl/snapshot.sv --top snapshot; setattr -set keep 1
a:keep %ci1 c:* %i; synth_ecp5 -top snapshot -json snapshot.json"``, with the
DP16KD interface that ``flow/synth.tcl`` writes, and placed and routed alone
with ``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context
--freq 167 --placer static --threads 1 --seed N`` and a pre-pack script that
constrains ``clk`` to 107 MHz. Both clocks are thereby a third above their
own (80 and 125 MHz). The runs do not use ``--timing-allow-fail``. The
figures come from commit c471b0d, which has the arrival flops, seeds 1 to 3
run side by side, each in less than 30 s; the figures of commit ae03c6b,
before the arrival flops, are given beside them.

==========  =======  =======  ===============================================================
Cell        ae03c6b  c471b0d  Note
==========  =======  =======  ===============================================================
DP16KD      16       16       two per channel, 36 bits on both ports, OUTREG
MULT18X18D  0        0
LUT4        716      716
PFUMX       41       38
L6MUX21     14       15
CCU2C       32       32       pointer, label count, index and turn counts
TRELLIS_FF  1,854    1,869    the record on both sides (340 flops) and the 15 arrival
                              flops among them
==========  =======  =======  ===============================================================

=======  =====  ==========  ============  ===============================  ===========  ===========
Commit   Seed   ``clk``     ``eth_clk``   Critical eth_tx path             dsp to       eth_tx to
                                                                           eth_tx       dsp
=======  =====  ==========  ============  ===============================  ===========  ===========
ae03c6b  1      169.1 MHz   364.2 MHz     2.75 ns, 1.85 ns of it routing   1.16 ns      0.92 ns
ae03c6b  2      173.7 MHz   370.1 MHz     2.70 ns, 1.78 ns of it routing   1.19 ns      0.77 ns
c471b0d  1      177.9 MHz   340.4 MHz     2.94 ns, 2.00 ns of it routing   1.13 ns      0.91 ns
c471b0d  2      184.4 MHz   348.0 MHz     2.87 ns, 1.94 ns of it routing   1.16 ns      0.94 ns
c471b0d  3      183.4 MHz   348.8 MHz     2.87 ns, 1.93 ns of it routing   1.18 ns      0.94 ns
=======  =====  ==========  ============  ===============================  ===========  ===========

At ae03c6b the critical eth_tx path runs from a block's output register
(0.72 to 0.74 ns from clock to output) through the channel's pick, one LUT,
into the channel's read register. At c471b0d it runs from an arrival flop
(the enable or a channel bit) through the channel decode into a channel's
``taken`` flop. The critical dsp path is the label count, from the newest
index through the index comparison into the count's flops or the record
(5.42 to 5.91 ns). The cross-domain paths are the record copy and the
acknowledge synchronizer, far below the 8 ns bound. Out of context the store
is compact; its read request nets from the bridge appear only in the full
image, whose place and route is the check of them.

Smoke test
----------

``tb/unit/snapshot_smoke/run`` builds the store with Verilator
(``--timing``) and runs it outside CI with the dsp clock at 80 MHz and the
eth_tx clock at 125 MHz. It presents a word every seven clocks and follows
the rules above to know which words must be stored. It triggers with D = 3,
triggers with D = 0 after a relabel that lands on the event word, arms with
D = 2 and D = 16 and switches, triggers with D = 5 on the clock of a
switch's event word with D = 2 armed, and resets the dsp domain while armed
and while frozen. It holds the switch turn count without a bank flip for five
turns while armed. After every freeze it checks the record and reads back
the words of one to eight channels with random idle clocks, checking the
data and the latency of every answer, and it checks that reads are refused
while the store runs. The run at commit 5f94000 ends with
``snapshot_smoke: 47193 passed, 0 failed``.

``PLANT`` builds the store with one of seven faults, and each made the run
fail: a stop word that is written, a switch taken without the bank flip, an
oldest turn count that ignores a partial turn, a trigger that replaces the
switch whose event word it meets, a read answer one clock early, a dsp reset that leaves the store armed, and a channel register that
takes a block output that was not read. The testbench does not cover an
eth_tx reset, a resume before the window opens, a slow or stopped eth_tx
clock, or turn counts that wrap.

Verification
------------

``tb/unit/snapshot/run`` builds the store with Verilator (``--timing``) and
runs ``tb_snapshot.sv`` twice, with the dsp clock at 80 MHz and the eth_tx
clock at 125 MHz and at 25 MHz. It is part of ``make unit``. Commands, words
and resets change between clock edges. The testbench steps a reference of
the states above on every dsp clock from the words, the command strobes and
the dsp reset, and it knows from it which words are stored, at which
address and with which label, and what the record must hold. The release
out of FROZEN has no edge timing in this section, so the reference takes
RELEASING and RUNNING from the ``state`` port once a resume has been sent.
The store's internal write strobes, block selects, read window and dsp-side
record are named in ``tb/unit/snapshot/probes.svh``.

========================  ================================================================
Check                     Requirement
========================  ================================================================
Stop turn                 D = 0, 1, 8 and 16, each by a switch and by a trigger; every
                          word of the eight channels read back equal to the word
                          presented; all record fields and the switch state equal to the
                          reference; every labelled word placed from ``pointer`` and
                          ``first_index`` as the host does, and the oldest word's turn
                          equal to ``first_turn``
State                     the ``state`` port equal to the reference on every dsp clock
                          outside a dsp reset and its first three clocks, so a word or a
                          command changes it on the edge that takes it
Commands                  arm in RUNNING, trigger in RUNNING and in ARMED, resume in
                          FROZEN; a trigger on a turn start's clock takes the next turn
                          start; a trigger on the clock of a switch's event word leaves
                          the switch and the arm's D; a trigger strobe on the clock after
                          the event word (D = 0 and 5) changes nothing; a resume sent
                          before the read window opens is kept
Switches                  a switch while STOPPING after a trigger and after a switch and
                          a switch while FROZEN change nothing; an arm between a switch
                          and its event word waits for the next switch. The harmonic
                          fault, the armed, committed, done and settled bits and the
                          armed h change at random, and ``live_record`` changes on every
                          clock
Resets                    a dsp reset while ARMED, STOPPING, FROZEN (with 8,192 reads in
                          flight) and RELEASING, each with a word on the four clocks after
                          it; a dsp reset that leaves the grid locked and its labels
                          continuous must still restart ``labelled``; an eth_tx reset with
                          400 reads in flight, with ``frozen`` and the record copy zero in
                          it; a read in the first clock after each reset
Relabel                   a relabel onto the stop word gives a ``first_index`` inside a
                          turn and a ``first_turn`` one lower
Reads                     refused while not frozen, answered in the 8th clock, and read on
                          every eth_tx clock across twelve resumes and twelve freezes with
                          a word on every dsp clock
Read window               no block written while the window is open, no block read within
                          8 ns of a write, and no block read while the ``state`` port shows
                          RUNNING, ARMED or STOPPING; the dsp-side record unchanged while
                          the window is open; the record copy unchanged while ``frozen`` is
                          high, held while the window is closed and zero before the first
                          freeze
========================  ================================================================

At commit 7ac83a8 the run ends with ``snapshot: 1660 passed, 0 failed``
(830 checks at each eth_tx clock, 34 freezes each). Each clock's run takes
about 1.5 s after a build of about 20 s. The last block read came at least 33.5 ns before writing resumed
at 125 MHz and 66.8 ns at 25 MHz.

``PLANT`` builds the store with one of 26 faults, and each made the run fail.
``BAD_INPUT=+late_eth_reset`` moves the eth_tx reset after the reads, which
fails the check that requests were made in the reset and in flight. Planted
fault 9 of ``tests/cases/faults/table.tsv`` (an arm that takes a switch from
before it) is part of ``make faults`` and is caught as well.

==============================  ==================================================
Fault                           First failing check
==============================  ==================================================
``stop_late``                   state against the reference, freeze at D = 1
``stop_word_stored``            words read back after the first freeze
``trigger_own_clock``           state against the reference, trigger on a turn
                                start's clock
``switch_without_flip``         state against the reference, arm between a switch
                                and its event word
``live_for_switch``             switch state of every switch freeze
``live_late``                   switch state of every trigger freeze
``trigger_beats_switch``        state against the reference, trigger on the event
                                word's clock
``write_while_frozen``          words read back after the first freeze
``reset_keeps_arm``             state against the reference after the reset while
                                armed
``reset_unfreezes``             still frozen after the dsp reset while frozen
``labels_kept_in_reset``        ``labelled`` after the reset that keeps the lock
``first_turn_off``              ``first_turn`` after the relabel onto the stop word
``arm_late``                    armed on the clock after the strobe
``release_without_handshake``   resume before the window opens, writes in the
                                window
``reads_in_flight``             block read while writing, at 25 MHz only
``no_read_gate``                reads refused while running
``gate_on_status``              first read after an eth_tx reset
``status_kept_in_reset``        status outputs zero in the eth_tx reset
``record_late``                 record copy unchanged while frozen
``record_cleared``              record copy held while closed
``request_not_reset``           latency of the answers after the eth_tx reset
``block_swapped``               words read back from the upper block
``unmasked_output``             words read back after the first freeze
``short_pipeline``              latency of every answer
``write_after_reset``           pointer of the freeze after a dsp reset
``resume_dropped``              the window closes after an early resume
==============================  ==================================================

``reads_in_flight`` lets the acknowledge fall with the read window. At
125 MHz a read still in flight reaches its block before the dsp side can
write again, so only the 25 MHz run catches it.

Not run here: a trip, which is not an input of the store (the top-level
testbench checks that a snapshot keeps through one), turn counts that wrap
past 2¹⁶, the extra edge that a synchronizer can take in the device, a
stopped eth_tx clock, a four-state run and the netlist.

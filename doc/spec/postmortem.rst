Post-mortem store
=================

The post-mortem store (``rtl/postmortem.sv``) keeps the comb input of every
channel for the last 96 turns. It writes one word per grid sample in the dsp
domain and stops when the guard trips, so that after a trip you can read the
history that led to it through the Ethernet bridge in the eth_tx domain.

Each channel has its own memory of 6144 words (``rtl/postmortem_channel.sv``).
A turn has 64 grid samples, so 96 turns take 96 × 64 = 6144 words. A word
holds I in bits 35:18 and Q in bits 17:0, both 18-bit two's complement as they
leave the comb. The 6144 × 36 = 221,184 bits fill exactly twelve DP16KD blocks
in their 512 × 36 mode (18,432 bits each), with port A writing on the dsp
clock and port B reading on the eth_tx clock. The eight channels use 96 of the
208 blocks.

Ports
-----

======================  ===  =====================  ======================================
Port                    Dir  Type                   Meaning
======================  ===  =====================  ======================================
``clk``                 in   logic                  dsp clock, 80 MHz
``rst``                 in   logic                  dsp reset
``timing``              in   ``timing_t``           timing bundle, only ``locked`` is used
``comb_input``          in   ``iq_t`` [8]           comb input of every channel
``comb_index``          in   9 bits                 grid index of the words in
                                                    ``comb_input``
``harmonic``            in   ``harmonic_status_t``  harmonic state of the timing engine,
                                                    of which the harmonic number and both
                                                    turn counts are used
``trip``                in   logic                  the guard's trip level, guard domain
``eth_clk``             in   logic                  eth_tx clock, 125 MHz
``eth_rst``             in   logic                  eth_tx reset
``read_enable``         in   logic                  read request, one per clock at most
``read_channel``        in   3 bits                 channel to read
``read_address``        in   13 bits                word within the channel, 0 to 6143
``read_valid``          out  logic                  answer to a request
``read_error``          out  logic                  the request was refused
``read_data``           out  36 bits                I in 35:18, Q in 17:0
``frozen``              out  logic                  reads are answered with data
``frozen_pointer``      out  13 bits                record P, valid while ``frozen``
``frozen_index``        out  9 bits                 record X, valid while ``frozen``
``frozen_labelled``     out  13 bits                record L, valid while ``frozen``
``frozen_harmonic``     out  7 bits                 record H, valid while ``frozen``
``frozen_turn``         out  16 bits                record N, valid while ``frozen``
``frozen_switch_turn``  out  16 bits                record S, valid while ``frozen``
======================  ===  =====================  ======================================

The eth_tx ports are registered in the eth_tx domain, and the dsp ports are
sampled in the dsp domain. ``trip`` is asynchronous and passes through a
two-flop synchronizer inside the store.

All eight channels share one grid, so the store takes its write strobe from
``comb_input[0].valid`` and writes all channels at the same address. A
simulation check reports any clock on which another channel's valid differs.
``comb_index`` must hold the grid index of the words in ``comb_input`` on
every clock in which they are valid. In the channel this is the comb's
``in_index`` (the grid resampler's ``out_index``), which holds its value for
at least six clocks after each grid sample and therefore still matches when
the comb's registered copy appears one clock later.

Writing
-------

A word is accepted on a dsp edge when ``comb_input[0].valid`` is high, the
store is in the WRITING state and the synchronized trip is low. It is written
into all eight memories at address P on the next edge, and P then advances by
one, wrapping from 6143 to 0. P starts at 0 at configuration, so the k-th word
accepted since configuration (counting from 0) sits at address k mod 6144.

The store keeps a record of registers beside P, which is enough to place
every turn without storing a label in each word and to tell which turns were
taken at which harmonic:

=====  ========  ===============================================================
Name   Width     Content
=====  ========  ===============================================================
P      13 bits   next address to write, which holds the oldest word once 6144
                 words have been written
X      9 bits    grid index of the newest word (at P − 1)
L      13 bits   number of the newest words that carry continuous locked
                 labels, at most 6144
H      7 bits    harmonic number in force when the store froze
N      16 bits   TURN_COUNT of the turn of the newest word whose index is a
                 multiple of 64, taken when that word is written
S      16 bits   turn count of the last switch, 0 if none since the dsp reset
=====  ========  ===============================================================

L follows each accepted word as below, where ``locked`` and the index are
those sampled with the word.

* When ``locked`` is low, L becomes 0.
* When ``locked`` is high and L is not 0 and the index equals X + 1 modulo 512,
  L increases by one and stops at 6144.
* Otherwise L becomes 1.

X then takes the new index. A tag relabel, or grid samples missed during a
freeze or a dsp reset, leave a jump in the indices, so L restarts after it.

N takes the turn count that was sampled with a word whose index is a
multiple of 64, on the edge that writes it. H and S follow the timing
engine on every dsp edge on which the store could accept a word (WRITING
with the synchronized trip low), so they hold the values of the last such
edge. The synchronized trip rises as soon as a dsp reset is asserted, so the
zeros to which the reset clears the timing engine never enter H, N or S.

Finding the turns
~~~~~~~~~~~~~~~~~

Read P, X and L while ``frozen`` is high. The word at address a has the age
k = (P − 1 − a) mod 6144, where age 0 is the newest word. For k < L its grid
index is (X − k) mod 512, and the word is grid sample (X − k) mod 64 of its
turn. A turn starts at every such address whose index is a multiple of 64, and
successive turn starts lie 64 addresses apart. Words of age L and more were
written before the lock or before a gap, so their position in the turn is not
known. The memories hold zeros at configuration, so until 6144 words have
been written the oldest addresses read as zero.

A turn start that lies k turn starts before the newest one has the turn count
N − k (modulo 2¹⁶). Turns whose count is at least S, in modulo-2¹⁶ order,
were taken at the harmonic H, and earlier ones at the harmonic before the
switch, which you know from your own arm. When a freeze lost the start of
the newest turn, N still belongs to the newest turn start that was stored.

Freeze and release
------------------

The store has three states. The top bit of the state is the hold flag, which
is registered once more and then sent to the eth_tx side, where it opens the
read window. The extra register matches the copy of the write in each block
group (see Reading), which lands every word one dsp clock after its strobe.

===========  =====  ==============================================================
State        Hold   Leaves when
===========  =====  ==============================================================
WRITING      0      the synchronized trip is high, to FROZEN
FROZEN       1      the trip is low and the eth_tx side acknowledges, to RELEASING
RELEASING    0      the acknowledge has fallen, to FROZEN if the trip is high
                    again, or else to WRITING
===========  =====  ==============================================================

The eth_tx side synchronizes the hold flag with two flops, and the result is
the read window. It returns an acknowledge that is high while the window is
open and while an accepted read has not yet reached its block, and the dsp
side synchronizes the acknowledge with two flops. This loop is a four-phase
handshake and contains no reset, so neither reset can fake an acknowledge.

Timing is counted in edges of each clock after the event. In the device each
synchronizer can take one edge more than stated here, when its first flop
resolves late.

==============================  ================================================
Event                           Effect
==============================  ================================================
trip rises                      The last accepted word is the one presented on
                                the 2nd dsp edge after the rise. Grid samples
                                are at least 6 clocks apart, so at most one
                                sample after the trip is stored. The state
                                becomes FROZEN on the 3rd dsp edge, and the
                                hold rises on the 4th, which is also the edge
                                that writes that last word.
hold rises                      The read window opens on the 2nd eth_tx edge,
                                reads are taken from the 3rd, and ``frozen``
                                rises on the 3rd.
trip falls                      The state becomes RELEASING on the 3rd dsp edge
                                and the hold falls on the 4th.
hold falls                      The read window closes on the 2nd eth_tx edge
                                (f2), which still takes a read, and ``frozen``
                                falls on the 3rd.
acknowledge falls               on the first eth_tx edge after f2 that is at
                                least 3 edges after the last read taken.
acknowledge seen                Let d1 be the first dsp edge after the
                                acknowledge falls. The state becomes WRITING on
                                d1 + 2, and the first word accepted is the one
                                presented on d1 + 3.
==============================  ================================================

From trip falling to the first stored word this is at most 8 dsp clocks and
3 eth_tx clocks (124 ns at 80 and 125 MHz), or 8 dsp and 5 eth_tx clocks
(140 ns) when reads run up to the close. When all three synchronizers take
their extra edge, 33 ns are added. Reading is safe for the following reasons.

* No word is written while the read window is open. The window only opens
  after the hold has risen, and the last word is written on the edge on which
  the hold rises. Writing resumes only after the acknowledge has fallen, which
  needs the window closed, and after RELEASING the hold stays low, so the
  window cannot open again before the next FROZEN.
* A read taken on eth_tx edge E reads its block on edge E + 2, and the
  acknowledge stays high up to E + 3. The first write comes at least four dsp
  edges (50 ns) after the acknowledge falls, whatever the ratio of the two
  clocks.
* P, X, L and N change only with a write, and H and S only on edges that
  could accept one, so the record is constant while the window is open. The
  eth_tx side copies it into the ``frozen_*`` outputs on every edge while the
  window is open. The first copy is made more than two eth_tx periods after
  the last change. The routed delay of the record must stay below 8 ns, one
  eth_tx period, which leaves a period of margin.

The release depends on the eth_tx clock. While that clock is stopped the
store stays frozen, which is safe, and it resumes once the clock returns.

Reading
-------

A request is one clock of ``read_enable`` with ``read_channel`` and
``read_address``. ``read_valid`` is high in the 8th clock after the clock of
the request, for every request, and a new request can be made on every clock.

=================================================  ===========  =============
Request                                            read_error   read_data
=================================================  ===========  =============
read window open, address 0 to 6143                0            the word
read window closed (the store writes or releases)  1            0
address 6144 to 8191                               1            0
=================================================  ===========  =============

The pipeline registers the request, and each channel takes its own copy of
the grant (the read enable for its channel while the read window is open),
the block number and the word address. On the next clock the group
of three blocks that holds the word decodes its block and loads its own copy
of the word address. The block is then read with its clock enable, and the
word is held in the block's own output register (REGMODE OUTREG) on the next
clock. Each group then registers the word of the
block that was read, or zero when none of its three blocks was, merges the
four groups of a channel with an OR into a register, merges the channels in
two halves of four into registers, and merges the halves into ``read_data``.
Only the selected block is enabled, so no block is read while words are
written.

The output register of a block that was not read still holds its last word,
so the group picks its block with a 3:1 multiplexer from the selects of two
clocks before and clears its register through the flop's synchronous reset
when none was read. The blocks are instantiated directly as DP16KD, because
Yosys does not infer the output register. Port A writes all four bytes of a
word on the dsp clock, and port B reads on the eth_tx clock with its output
register always enabled and both resets tied low.

The twelve blocks of a channel form four groups of three. Each group has its
own copy of the write strobe, address and word, loaded only for writes to its
own blocks, and its own copy of the read word address, loaded only for reads
of its own blocks, so the copies differ and synthesis keeps them apart. No net
then fans out to, or gathers from, more than three blocks. The first place and
route of the full image without the write copies showed the post-mortem nets
as the most congested of the design, around the block rows. With one read
word address per channel, the release 2.0 run met eth_tx_clk by 0.38 ns on
one seed, on an address net of 7.05 ns from that register to the blocks.

Resets
------

=============  ==================================================================
Reset          What it does to the store
=============  ==================================================================
dsp            The trip synchronizer is set, so the store enters FROZEN on the
               first dsp edge and accepts no word while the reset is held. The
               memories, the record and the state keep their values, because they
               have no reset. Reads are answered with data throughout. When the
               reset ends with the trip low, the store releases as after a trip
               clear, counting the edge on which the reset ends as the edge
               before the trip falls. In the image the guard raises the trip
               with every dsp reset, so the store stays frozen until you clear
               the trip.
eth_tx         Requests in flight are dropped and no request is taken while the
               reset is held. The first request in the first clock after the
               reset ends is answered. The status outputs read zero during the
               reset and return one clock after it. The read window itself
               keeps its state, so the handshake is not disturbed.
=============  ==================================================================

The write strobe has no reset either. A dsp reset asserted between two edges
therefore cannot let the pointer advance without the memory being written, or
the reverse. The store's state machine runs on the dsp clock during the reset.
When the guard switches the clock to the internal oscillator, the state
machine only sees the forced freeze, and no word is accepted.

At configuration the state is FROZEN, the record is 0 and the memories hold
zeros. Nothing else clears the store or its record. Only an accepted trip
clear releases it, and writing then overwrites the oldest words first.

Reference loss
~~~~~~~~~~~~~~

A lost reference stops both PLLs. The dsp PLL's LOCK falls within a few
reference periods and resets the dsp domain, which freezes the store as in
the table above. Within 0.97 µs the guard declares the loss, latches the
trip, holds the dsp reset and moves dsp_clk to the internal oscillator. The
Ethernet transmit PLL runs from the same reference, so the eth_tx domain is
reset too, and its clock can stop.

The store then holds the last 6144 words accepted before it froze, which is at
the dsp reset or at the trip, whichever reaches it first. If an earlier trip
has not been cleared, it still holds the words from before that trip. P, X,
L, the hold and the memories have no reset and do not change while the
store is frozen, and the guard keeps the trip until you clear it, so the
store stays frozen after both resets have ended.

=================================  ============================================================
Phase                              What the host sees
=================================  ============================================================
Reference missing                  No reply to any frame, ARP and echo requests included. A
                                   request sent now is never executed.
eth_tx reset ends                  The bridge has drawn a new session and is not synchronized.
                                   A request of the old session gets an out-of-sequence reply
                                   with the synchronized bit clear, so you must resync (see the
                                   host protocol). CAPTURE_CHANNEL reads 0.
After the resync                   CAPTURE_STATUS reads 1. The six record registers and every
                                   window word read as they were at
                                   the freeze, and they read the same before and after the dsp
                                   reset ends. Window reads are answered with data while the
                                   guard still holds the dsp reset, because the store's read
                                   side is in the eth_tx domain.
                                   FAULT_LATCHED has bit 0 (reference) set, and other bits can
                                   be set as well by the consequences of the outage.
                                   TRIP_COUNT has advanced by at least one. GUARD_STATUS shows
                                   the trip and RF-off, and a trip clear is refused while a
                                   fault remains.
Trip clear accepted                The store releases and writes again from P, so read every
                                   word that you need before you clear the trip.
=================================  ============================================================

The dsp PLL may stop its clock before LOCK falls. If that happens within two
clocks after a word is accepted, the pointer update and the block write of
that word are still pending when the DCSC switches to the oscillator, and
the runt pulse that the unsynchronized switch can produce then reaches flops
whose next state differs from their state. The record and the newest word can
then be wrong. A grid sample is accepted about once every 7.3 dsp clocks, so
a write is pending in about a quarter of such stops. The simulation models
produce no runt pulses, so this case is not simulated.

Clock crossings
---------------

==============================  ========  ========  ===========================================
Signal                          From      To        Method
==============================  ========  ========  ===========================================
``trip``                        guard     dsp       two flops, set by the dsp reset
hold flag                       dsp       eth_tx    two flops, no reset
acknowledge                     eth_tx    dsp       two flops, no reset
P, X, L, H, N and S (74 bits)   dsp       eth_tx    stable while the window is open, routed
                                                    delay at most 8 ns
memories                        dsp       eth_tx    independent port clocks, no write while
                                                    the window is open
==============================  ========  ========  ===========================================

Resources and timing
--------------------

The whole store (eight channels) is synthesized alone, with the DP16KD
interface that ``flow/synth.tcl`` writes into ``build/synth``, by
``yosys -p "read_slang build/synth/dp16kd_interface.v rtl/otfb_pkg.sv rtl/bit_sync.sv rtl/postmortem_channel.sv rtl/postmortem.sv --top postmortem; setattr -set keep 1 a:keep %ci1 c:* %i; synth_ecp5 -top postmortem -json postmortem.json"``.
The ``setattr`` step keeps the flops of the ``(* keep *)`` copies apart, as
``flow/synth.tcl`` does for the image. The store is then placed and routed
alone with ``nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --freq 167 --placer static --threads 1 --seed N
--pre-pack clock.py``, where ``clock.py`` holds the one line
``ctx.addClock("clk", 107)``. That constrains ``clk`` to 107 MHz, a third
above its 80 MHz, and ``eth_clk`` keeps the 167 MHz of ``--freq``, a third
above 125 MHz. The runs do not use ``--timing-allow-fail``.

The figures are from commit f918a3f, whose grants take the read window
into their flops, on seeds 1 to 3, beside those of commit 3e10cb6 (grant
gated with a window copy) and commit ba8eb00 (one read word address per
channel). All three have H, N and S in the record. Cells are Yosys's
counts, and TRELLIS_COMB is nextpnr's.

============  =======  =======  =======  ===================================================
Cell          ba8eb00  3e10cb6  f918a3f  Note
============  =======  =======  =======  ===================================================
DP16KD        96       96       96       twelve per channel, 36 bits on both ports, OUTREG
LUT4          3,114    3,142    3,131
PFUMX         1,186    1,189    1,181    mostly one per bit of each group multiplexer
L6MUX21       7        6        5
CCU2C         19       19       19       pointer and label count
TRELLIS_FF    4,051    4,335    4,327    288 group read addresses, 8 window copies (none
                                         at f918a3f), and the channel copies of the
                                         request in place of the shared request word
TRELLIS_COMB  3,166    3,194    3,183
============  =======  =======  =======  ===================================================

====  =======  =======  =======  ===========  ===========  ===========
Seed  ``clk``  ``clk``  ``clk``  ``eth_clk``  ``eth_clk``  ``eth_clk``
      ba8eb00  3e10cb6  f918a3f  ba8eb00      3e10cb6      f918a3f
====  =======  =======  =======  ===========  ===========  ===========
1     162.1    162.3    166.8    264.1        249.4        245.5
2     174.8    147.7    150.9    233.5        265.8        249.6
3     181.8    177.5    171.7    261.5        243.4        250.8
====  =======  =======  =======  ===========  ===========  ===========

Frequencies are in MHz. Every run meets both clocks and finished in less
than 2 minutes. At f918a3f the critical eth_tx path runs from a channel's
grant to the clock enable of a group's read word address (3.99 to 4.07 ns,
3.05 to 3.14 ns of it routing), at 3e10cb6 from a channel's grant or window
copy to the same enable (3.76 to 4.11 ns), and at ba8eb00 from the read
window to a channel's grant (3.79 to 4.28 ns). The dsp path is the label
count into its own flops or its synchronous reset (5.64 to 6.77 ns). The
cross-domain paths are the record copy (1.14 to 2.02 ns) and the
acknowledge synchronizer (0.76 to 0.94 ns), far below the 8 ns bound.

Out of context the store is compact, so its nets are short either way. The
long read address net of the release run appears only in the full image,
where each channel's twelve blocks are spread over two block rows of its
strip, so the place and route of the full image remains the check of the
store's eth_tx timing.

Verification
------------

``tb/unit/postmortem/run`` builds the store with Verilator (``--timing``) and
runs ``tb_postmortem.sv`` twice, with the eth_tx clock at 125 MHz and at
25 MHz. The dsp clock runs at 80 MHz, and the trip and the resets change
between clock edges. From the timing rules above the testbench derives which
words must be stored and which reads must be answered with data, and it checks
the following.

* It writes 150 unlocked words and then more than 96 turns of locked words,
  with a tag relabel two words after the lock. It freezes mid-turn with a word
  on every dsp clock and a read on every eth_tx clock around the trip, and
  then reads back all 8 × 6144 words in address order with random idle
  clocks. Every answer, P, X and L, the labels derived from the record and the
  read latency are checked.
* It resets the dsp domain while frozen with reads in flight, resets the
  eth_tx domain with reads in flight, and reads in the first clock after each
  reset ends. Reads during the dsp reset must return data, requests during
  the eth_tx reset must get no answer, and the contents must be unchanged.
* It checks that reads return an error while the store writes and for
  addresses of 6144 and above.
* It clears the trip with reads on every eth_tx clock and a word on every dsp
  clock, finds the first word read back, and checks that it was presented
  within the bound above (104 ns measured at 125 MHz, 254 ns at 25 MHz). It
  then writes about 16 turns, freezes and checks everything again.
* It resets the dsp domain while the store writes, checks that the store
  freezes during the reset, and checks the contents after writing resumes.
* It loses the reference twice, first while the store writes and then while
  it is frozen. The dsp reset is asserted between two edges and the dsp
  clock stops one edge later, with the last word still on its way to its
  block. The eth_tx domain is reset and its clock stops, the trip rises, the
  dsp clock returns, then the eth_tx clock, and the eth_tx reset ends while
  the dsp reset is still held. Both clocks restart on their own grid of
  edges. Requests made in the eth_tx reset must get no answer and the status
  must read zero. All 8 × 6144 words, P, X, L and the turn starts must then
  read as stored at the freeze, while the dsp reset is held, and again after
  the second loss.
* It drives the harmonic state as the timing engine would: the turn count
  steps with every word whose index is a multiple of 64, the harmonic and
  the switch turn change at random every 1 to 5 µs between edges, and every
  dsp reset clears all three. At every record check it requires H and S to
  be the values of the last edge on which a word could be stored and N the
  turn count of the newest stored turn start, and at every turn-start check
  it requires the turn counts N − k to match those presented. One freeze is
  placed four words before a turn start and released after it, so that the
  newest stored words belong to a turn whose start was lost.
* Throughout, it checks that no word is written while the read window is
  open, that no block is read within 8 ns of a write, that the record does
  not change while the window is open, and that the status outputs do not
  change while ``frozen`` is high.

The run ends with ``postmortem: 314 passed, 0 failed`` (157 checks at each
eth_tx clock, 121 before the record gained H, N and S). ``PLANT`` builds the
store with one of 25 faults (a late stop,
a release without the handshake, a slow release, an acknowledge that ignores
reads in flight, writes while frozen, a pointer or state reset by the dsp
reset, a synchronizer that clears in reset, label and index errors, a short
read pipeline, a missing read or range gate, a wrong block decode, requests
taken in the eth_tx reset, a release that never comes, an ignored trip,
reads gated by the status flag, a group register that takes unread blocks,
a group pick one clock early, a group read address loaded only for reads
of the group's first block, a status flag kept through the eth_tx reset, a turn count taken with every word, a harmonic followed while
frozen, and a harmonic taken on the edge that the dsp reset clears).
``BAD_INPUT=+late_eth_reset`` moves the eth_tx reset after the
reads, and ``BAD_INPUT=+quiet_outage`` makes no request during a reference
loss. The 27 checks that existed before the reference loss was added each
failed for at least one of the first 18 faults when they were written. After
the output register and the reference loss were added, the faults below were
run again, and each made the run fail.

==============================  ==================================================
Fault or bad input              First failing checks
==============================  ==================================================
``unmasked_group``              reads across the freeze, every read-back
``early_pick``                  reads across the freeze, every read-back
``group_address_first_block``   reads across the freeze, every read-back
``write_while_frozen``          record after every dsp reset, every read-back
``status_kept_in_reset``        status reads zero in the eth_tx reset
``freeze_clears_in_reset``      power-up freeze, then the freeze, contents and
                                record after the reference loss
``pointer_reset``               record after every dsp reset, the reference loss
                                included
``short_pipeline``              latency of every answer
``reads_in_flight``             record of the second freeze
``+late_eth_reset``             requests made in the eth_tx reset and in flight
``+quiet_outage``               requests made in the eth_tx reset of a reference
                                loss
``turn_every_word``             turn count of the freeze after a lost turn start
``harmonic_while_frozen``       harmonic and switch turn of every freeze, record
                                and status unchanged while frozen
``harmonic_in_reset``           harmonic and switch turn after each reference
                                loss
==============================  ==================================================

The following were not run. The store has no C++ model, because the
testbench checks it against the words it presented. The synchronizers
resolve in one clock in simulation, so the extra edge allowed above is not
exercised, and neither is a runt pulse from the clock switch during a dsp
reset, as the reference loss section explains. The oscillator's period is
not simulated either, because the dsp clock restarts at 80 MHz. No
four-state run was made of this unit alone. The four-state run of
``otfb_top`` includes it but checks only pins and stream flags. The
top-level testbench reads at most 96 words of a channel in scenario
``host_access`` and the whole store of channel 0 after a reference loss in
scenario ``postmortem_reference``, and nothing was run on hardware.
